BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16

MODELS := go_back_n context_pipeline engine_pipeline

# VARIANTS THAT MUST FAIL
# Each one edits a single constant and must stop with its own message.

ack_limit_nxt.model := go_back_n
ack_limit_nxt.edit := s/^  ACK_LIMIT_IS_MAX: true;/  ACK_LIMIT_IS_MAX: false;/
ack_limit_nxt.expect := ACK decision differs from the unwrapped one

window_over_half.model := go_back_n
window_over_half.edit := s/^  PAGES: 4;/  PAGES: 5;/
window_over_half.expect := packet taken as behind is ahead

context_forward_short.model := context_pipeline
context_forward_short.edit := s/^  FORWARD_DEPTH: 3;/  FORWARD_DEPTH: 2;/
context_forward_short.expect := read data taken from a word written in the read cycle

context_set_early.model := context_pipeline
context_set_early.edit := s/^  SET_STAGE: 3;/  SET_STAGE: 1;/
context_set_early.expect := has_data matches the context once the QP is idle

context_clear_wins.model := context_pipeline
context_clear_wins.edit := s/^  SET_STAGE: 3;/  SET_STAGE: 2;/; s/^  SET_WINS: true;/  SET_WINS: false;/
context_clear_wins.expect := has_data matches the context once the QP is idle

engine_forward_w.model := engine_pipeline
engine_forward_w.edit := s/^  FORWARD_W: true;/  FORWARD_W: false;/
engine_forward_w.expect := operation computed from stale rate state

engine_forward_x2.model := engine_pipeline
engine_forward_x2.edit := s/^  FORWARD_X2: true;/  FORWARD_X2: false;/
engine_forward_x2.expect := operation computed from stale rate state

engine_interlock_r.model := engine_pipeline
engine_interlock_r.edit := s/^  BLOCK_R: true;/  BLOCK_R: false;/
engine_interlock_r.expect := operation computed from stale rate state

engine_forward_written.model := engine_pipeline
engine_forward_written.edit := s/^  FORWARD_WRITTEN: true;/  FORWARD_WRITTEN: false;/
engine_forward_written.expect := read data taken from a word written in the read cycle

engine_join_uncounted.model := engine_pipeline
engine_join_uncounted.edit := s/^  COUNT_JOINS: true;/  COUNT_JOINS: false;/
engine_join_uncounted.expect := every CNP is applied

engine_window_short.model := engine_pipeline
engine_window_short.edit := s/^  MAP_LOOKBACK: 3;/  MAP_LOOKBACK: 2;/
engine_window_short.expect := rate_ok stays clear while a CNP is in flight

engine_later_input.model := engine_pipeline
engine_later_input.edit := s/^  LATER_AT_INPUT: true;/  LATER_AT_INPUT: false;/
engine_later_input.expect := rate_ok stays clear while a CNP is in flight

VARIANTS := ack_limit_nxt window_over_half context_forward_short context_set_early \
  context_clear_wins engine_forward_w engine_forward_x2 engine_interlock_r engine_forward_written \
  engine_join_uncounted engine_window_short engine_later_input

.PHONY: all models variants summary clean
.SECONDARY:

all: models variants
	@$(MAKE) --no-print-directory summary

models: $(MODELS:%=$(BUILD)/%.pass)
variants: $(VARIANTS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# SOURCES

$(MODELS:%=$(BUILD)/%.m): $(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

define VARIANT_SOURCE
$(BUILD)/$(1).m: $($(1).model).m | $(BUILD)
	sed '$($(1).edit)' $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach v,$(VARIANTS),$(eval $(call VARIANT_SOURCE,$(v))))

# VERIFIERS

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS

$(BUILD)/%.pass: $(BUILD)/%.verifier
	$< > $(BUILD)/$*.log 2>&1 || { grep -E 'failed|undefined|violated|deadlock|found|states,' $(BUILD)/$*.log; echo 'trace in $(BUILD)/$*.log'; exit 1; }
	touch $@

# A variant passes only by failing with its own message.
define VARIANT_RUN
$(BUILD)/$(1).fail: $(BUILD)/$(1).verifier
	$$< > $(BUILD)/$(1).log 2>&1; test $$$$? -eq 1
	grep -qF '$($(1).expect)' $(BUILD)/$(1).log
	touch $$@
endef
$(foreach v,$(VARIANTS),$(eval $(call VARIANT_RUN,$(v))))

summary:
	@for name in $(MODELS) $(VARIANTS); do \
	  awk -v name=$$name '/ states, .* rules fired in / { states = $$1; time = $$NF; sub(/\.$$/, "", time) } \
	    /No error found/ { result = "pass" } /error\(s\) found/ { result = "fails" } \
	    END { printf "%-28s %-6s %10s states %6s\n", name, result, states, time }' $(BUILD)/$$name.log; \
	done

clean:
	rm -rf $(BUILD)
