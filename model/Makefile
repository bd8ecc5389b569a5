BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16

MODELS := go_back_n context_pipeline engine_pipeline

# VARIANTS THAT MUST FAIL
# Each one edits one or two constants and must stop with its own message.
# A map count that falls short can stop at either of two messages, depending
# on which state the threads reach first, so those variants take both.
SHORT := has_data lost while its QP has a packet to send|map count below the packets its QP has to send

ack_limit_nxt.model := go_back_n
ack_limit_nxt.edit := s/^  ACK_LIMIT_IS_MAX: true;/  ACK_LIMIT_IS_MAX: false;/
ack_limit_nxt.expect := ACK decision differs from the unwrapped one

window_over_half.model := go_back_n
window_over_half.edit := s/^  PAGES: 4;/  PAGES: 5;/
window_over_half.expect := packet taken as behind is ahead

context_forward_short.model := context_pipeline
context_forward_short.edit := s/^  FORWARD_DEPTH: 3;/  FORWARD_DEPTH: 2;/
context_forward_short.expect := read data taken from a word written in the read cycle

context_d_grant_ignored.model := context_pipeline
context_d_grant_ignored.edit := s/^  TAKE_IN_D: true; /  TAKE_IN_D: false; /
context_d_grant_ignored.expect := has_data still set after the grant of the last packet

context_issued_grant_ignored.model := context_pipeline
context_issued_grant_ignored.edit := s/^  TAKE_ISSUED: true; /  TAKE_ISSUED: false; /
context_issued_grant_ignored.expect := has_data still set after the grant of the last packet

context_append_ignored.model := context_pipeline
context_append_ignored.edit := s/^  ADD_ISSUED: true; /  ADD_ISSUED: false; /
context_append_ignored.expect := $(SHORT)

context_same_qp.model := context_pipeline
context_same_qp.edit := s/^  SAME_QP_HOLDS: true; /  SAME_QP_HOLDS: false; /
context_same_qp.expect := has_data lost while its QP has a packet to send

# With two packets "two or more" is exact, so the take needs a third to go wrong.
context_take_from_multi.model := context_pipeline
context_take_from_multi.edit := s/^  STICKY: true; /  STICKY: false; /; s/^  PAGES: 2;/  PAGES: 3;/
context_take_from_multi.expect := $(SHORT)

context_skip_multi.model := context_pipeline
context_skip_multi.edit := s/^  SKIP_SINGLE: true; /  SKIP_SINGLE: false; /
context_skip_multi.expect := the picker skips a QP with a packet left

# Either failure of the two variants below can be met first.
context_uncounted.model := context_pipeline
context_uncounted.edit := s/^  COUNT_APPENDS: true; /  COUNT_APPENDS: false; /; s/^  COUNT_GRANTS: true; /  COUNT_GRANTS: false; /
context_uncounted.expect := $(SHORT)|has_data still set after the grant of the last packet

context_appends_uncounted.model := context_pipeline
context_appends_uncounted.edit := s/^  COUNT_APPENDS: true; /  COUNT_APPENDS: false; /
context_appends_uncounted.expect := $(SHORT)

context_grants_uncounted.model := context_pipeline
context_grants_uncounted.edit := s/^  COUNT_GRANTS: true; /  COUNT_GRANTS: false; /
context_grants_uncounted.expect := has_data still set after the grant of the last packet

context_wait_ignored.model := context_pipeline
context_wait_ignored.edit := s/^  WAIT_CLEARS: true; /  WAIT_CLEARS: false; /
context_wait_ignored.expect := has_data matches the context once the QP is idle

# This one fails on the design as built (design review, row D3): the update
# from W takes a null grant behind it as taking a packet.
context_null_grant.model := context_pipeline
context_null_grant.edit := s/^  NULL_TAKES: true; /  NULL_TAKES: false; /
context_null_grant.expect := $(SHORT)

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

VARIANTS := ack_limit_nxt window_over_half context_forward_short context_d_grant_ignored \
  context_issued_grant_ignored context_append_ignored context_same_qp context_take_from_multi \
  context_skip_multi context_uncounted context_appends_uncounted context_grants_uncounted \
  context_wait_ignored context_null_grant \
  engine_forward_w engine_forward_x2 engine_interlock_r engine_forward_written \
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
	grep -qE '$($(1).expect)' $(BUILD)/$(1).log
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
