// DCQCN rate engine and token buckets of the queue pairs with qp mod N_ENGINES = ENGINE.
module rrs_rate_engine
  import rrs_pkg::*;
#(
  parameter int ENGINE    = 0,
  parameter int N_ENGINES = 8,
  parameter int CNP_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              scan_en,
  output logic              init_done,
  input  logic [TIME_W-1:0] now,
  input  cfg_global_t       cfg_global,
  input  qp_event_t         cnp,
  input  token_debit_t      token_debit,
  output engine_update_t    update,
  output logic              cnp_applied,
  input  cfg_req_t          cfg_req,
  output cfg_rsp_t          cfg_rsp
);

  // SIZES
  localparam int ENGINE_W    = (N_ENGINES == 8) ? 3 : (N_ENGINES == 4) ? 2 : 1;
  localparam int INDEX_W     = QP_W - ENGINE_W;
  localparam int LAST_INDEX  = NUM_QP / N_ENGINES - 1;
  localparam int BANKS       = NUM_QP / N_ENGINES / 128;
  localparam int MACROS      = 2 * BANKS;
  localparam int CNP_COUNT_W = $clog2(CNP_DEPTH + 1);
  localparam int DEBIT_DEPTH = 8;
  localparam int DEBIT_FIRST = DEBIT_DEPTH - 4;

  typedef logic [INDEX_W-1:0] index_t;

  // STATE WORD
  // Word 0 (macro 2b) holds the rates, alpha and tokens, word 1 (macro 2b+1) the stamps and counters.
  typedef struct packed {
    logic [21:0] byte_count;           // 16-byte units since the last increase
    logic [2:0]  byte_stage;
    logic [2:0]  timer_stage;
    logic [9:0]  alpha_stamp;          // now[15:6]
    logic [9:0]  timer_stamp;          // now[15:6]
    stamp_t      token_stamp;          // now[15:0]
    logic [20:0] tokens;               // signed, 1/8 byte
    logic [10:0] alpha;                // 1.0 = 1024
    rate_t       target_rate;
    rate_t       current_rate;
  } rate_state_t;

  typedef enum logic [1:0] {
    KIND_SWEEP  = 2'd0,
    KIND_DEBIT  = 2'd1,
    KIND_CNP    = 2'd2,
    KIND_CONFIG = 2'd3
  } kind_t;

  typedef struct packed {
    logic        valid;
    kind_t       kind;
    logic        write;                // configuration write
    index_t      index;
    logic [15:0] value;                // debit bytes or configuration value
    logic        pass_end;             // last QP of a sweep pass
  } operation_t;

  typedef struct packed {
    logic        valid;
    kind_t       kind;
    logic        write;
    index_t      index;
    logic        pass_end;
  } write_back_t;

  typedef struct packed {
    logic                   valid;
    index_t                 index;
    logic [CNP_COUNT_W-1:0] count;     // CNPs of the QP not yet issued
  } cnp_entry_t;

  typedef struct packed {
    logic        valid;
    index_t      index;
    logic [15:0] bytes;
  } debit_entry_t;

  function automatic logic [1:0] bank_of(input index_t index);
    return 2'(index >> 7);
  endfunction

  function automatic logic token_positive(input logic [20:0] tokens);
    return !tokens[20] && |tokens;
  endfunction

  function automatic logic [2:0] stage_step(input logic [2:0] stage);
    return (stage == 3'd7) ? stage : stage + 3'd1;
  endfunction

  // CONFIGURATION COPY
  // The globals are registered at the engine input and read only from here, because they come from the event
  // unit across the strip. A write still lands ahead of any later event, which takes two register hops to
  // reach the engine. The copy is on the free-running clock so that it stays current while the engine sleeps.
  cfg_global_t cfg_global_q;

  always_ff @(posedge clk) begin
    cfg_global_q <= cfg_global;
  end

  // CLOCK GATE
  logic gate_enable;
  logic pipe_clk;

  rrs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // INITIALIZATION
  logic       init_done_q;
  logic [6:0] init_address_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      init_done_q    <= 1'b0;
      init_address_q <= '0;
    end else if (!init_done_q) begin
      init_address_q <= init_address_q + 7'd1;
      if (init_address_q == 7'd127) begin
        init_done_q <= 1'b1;
      end
    end
  end

  rate_state_t init_state;

  always_comb begin
    init_state              = '0;
    init_state.current_rate = cfg_global_q.rate_line;
    init_state.target_rate  = cfg_global_q.rate_line;
    init_state.alpha        = 11'd1024;
    init_state.tokens       = {2'b00, cfg_global_q.burst, 3'b000};
    init_state.token_stamp  = now[15:0];
    init_state.timer_stamp  = now[15:6];
    init_state.alpha_stamp  = now[15:6];
  end

  // PIPELINE REGISTERS
  operation_t  r_op;
  operation_t  d_op;
  operation_t  x1_op;
  operation_t  x2_op;
  write_back_t w_op;
  rate_state_t x1_state_q;
  rate_state_t x2_state_q;
  rate_state_t w_state;
  logic        x1_forward_q;
  logic        x2_token_ok_q;

  // INPUTS
  index_t cnp_index;
  index_t debit_index;
  logic   cfg_mine;

  assign cnp_index   = cnp.qp[QP_W-1:ENGINE_W];
  assign debit_index = token_debit.qp[QP_W-1:ENGINE_W];
  assign cfg_mine    = cfg_req.valid && cfg_req.register == REG_QP_RATE
                       && cfg_req.qp[ENGINE_W-1:0] == ENGINE_W'(ENGINE);

  operation_t cfg_pending_q;

  // CNP AND DEBIT QUEUES
  cnp_entry_t   cnp_queue   [CNP_DEPTH];
  debit_entry_t debit_queue [DEBIT_DEPTH];
  debit_entry_t debit_retry_q;
  debit_entry_t debit_head;
  logic         cnp_full;
  logic         debit_full;

  assign debit_head = debit_retry_q.valid ? debit_retry_q
                      : debit_queue[0].valid ? debit_queue[0]
                      : '{valid: token_debit.valid, index: debit_index, bytes: 16'(token_debit.length)};
  assign cnp_full   = cnp_queue[CNP_DEPTH-1].valid;
  assign debit_full = debit_queue[DEBIT_DEPTH-1].valid;

  // SWEEP
  logic   asleep_q;
  logic   sweep_active;
  index_t sweep_index_q;

  assign sweep_active = init_done_q && !asleep_q;

  // READ PORT ARBITRATION
  // An operation waits a cycle when its QP was issued in the cycle before, because it would reach X1 before
  // that one has a result. A CNP does not wait for a sweep visit or a debit of its QP issued just before.
  // That operation is dropped from R instead, since every operation also does the visit's refill and
  // increases, and a dropped debit is issued again from debit_retry_q.
  logic                 take_cfg;
  logic                 take_cnp;
  logic                 take_debit;
  logic                 take_sweep;
  logic                 debit_first;
  logic                 cfg_ready;
  logic                 cfg_behind_cnp;
  logic                 debit_ready;
  logic [CNP_DEPTH-1:0] cnp_join;
  logic [CNP_DEPTH-1:0] cnp_ready;
  logic [CNP_DEPTH-1:0] cnp_single;
  logic [CNP_DEPTH-1:0] cnp_pick;
  logic                 cnp_input_ready;
  logic                 cnp_input_pick;
  logic                 cnp_picked;
  index_t               cnp_pick_index;
  logic                 squash;
  logic                 squash_debit;
  operation_t           issue;

  function automatic logic r_holds(input operation_t issued, input index_t index);
    return issued.valid && issued.kind != KIND_SWEEP && issued.index == index;
  endfunction

  function automatic logic r_holds_cnp(input operation_t issued, input index_t index);
    return issued.valid && (issued.kind == KIND_CNP || issued.kind == KIND_CONFIG) && issued.index == index;
  endfunction

  // CNP choice
  // Entries with a single CNP go first, then the arriving CNP, then entries with several. A QP with several
  // CNPs waiting issues only every other cycle, and this order keeps it from holding the queue full.
  always_comb begin
    cfg_behind_cnp = cnp.valid && cnp_index == cfg_pending_q.index;
    for (int j = 0; j < CNP_DEPTH; j++) begin
      cnp_join[j]   = cnp.valid && cnp_queue[j].valid && cnp_queue[j].index == cnp_index;
      cnp_ready[j]  = cnp_queue[j].valid && !r_holds_cnp(r_op, cnp_queue[j].index);
      cnp_single[j] = cnp_ready[j] && cnp_queue[j].count == CNP_COUNT_W'(1);
      if (cnp_queue[j].valid && cnp_queue[j].index == cfg_pending_q.index) begin
        cfg_behind_cnp = 1'b1;
      end
    end
    cnp_input_ready = cnp.valid && !(|cnp_join) && !r_holds_cnp(r_op, cnp_index);

    cnp_pick       = '0;
    cnp_input_pick = 1'b0;
    for (int j = CNP_DEPTH - 1; j >= 0; j--) begin
      if (cnp_single[j]) begin
        cnp_pick = CNP_DEPTH'(1) << j;
      end
    end
    if (!(|cnp_single)) begin
      if (cnp_input_ready) begin
        cnp_input_pick = 1'b1;
      end else begin
        for (int j = CNP_DEPTH - 1; j >= 0; j--) begin
          if (cnp_ready[j]) begin
            cnp_pick = CNP_DEPTH'(1) << j;
          end
        end
      end
    end
    cnp_picked     = cnp_input_pick || |cnp_pick;
    cnp_pick_index = cnp_index;
    for (int j = 0; j < CNP_DEPTH; j++) begin
      if (cnp_pick[j]) begin
        cnp_pick_index = cnp_queue[j].index;
      end
    end
  end

  // A QP_RATE access waits for the CNPs of its QP that are already in the engine, so that it sees them.
  // From DEBIT_FIRST entries on, the debit queue takes every cycle it can, ahead of QP_RATE accesses and
  // CNPs, because debits arrive at up to one a cycle and cannot be held back. The four entries above cover
  // the three cycles in which no debit leaves after a CNP has dropped one from R: the retried debit waits
  // behind the CNP, issues without popping the queue, and the head can then wait behind it.
  assign cfg_ready   = cfg_pending_q.valid && !cfg_behind_cnp && !r_holds(r_op, cfg_pending_q.index);
  assign debit_ready = debit_head.valid && !r_holds(r_op, debit_head.index);
  assign debit_first = debit_queue[DEBIT_FIRST-1].valid;

  always_comb begin
    take_cfg   = 1'b0;
    take_cnp   = 1'b0;
    take_debit = 1'b0;
    take_sweep = 1'b0;
    if (init_done_q) begin
      if (debit_first) begin
        if (debit_ready) begin
          take_debit = 1'b1;
        end else if (sweep_active && !r_holds(r_op, sweep_index_q)) begin
          take_sweep = 1'b1;
        end
      end else if (cfg_ready) begin
        take_cfg = 1'b1;
      end else if (cnp_picked) begin
        take_cnp = 1'b1;
      end else if (debit_ready) begin
        take_debit = 1'b1;
      end else if (sweep_active && !r_holds(r_op, sweep_index_q)) begin
        take_sweep = 1'b1;
      end
    end

    issue = '0;
    if (take_cfg) begin
      issue       = cfg_pending_q;
    end else if (take_cnp) begin
      issue.valid = 1'b1;
      issue.kind  = KIND_CNP;
      issue.index = cnp_pick_index;
    end else if (take_debit) begin
      issue.valid = 1'b1;
      issue.kind  = KIND_DEBIT;
      issue.index = debit_head.index;
      issue.value = debit_head.bytes;
    end else if (take_sweep) begin
      issue.valid    = 1'b1;
      issue.kind     = KIND_SWEEP;
      issue.index    = sweep_index_q;
      issue.pass_end = sweep_index_q == index_t'(LAST_INDEX);
    end

    squash_debit = r_op.valid && r_op.kind == KIND_DEBIT && take_cnp && cnp_pick_index == r_op.index;
    squash       = squash_debit
                   || (r_op.valid && r_op.kind == KIND_SWEEP && issue.valid && issue.kind != KIND_SWEEP
                       && issue.index == r_op.index);
  end

  // QUEUE UPDATE
  // A CNP that finds its QP waiting adds one to that entry's count, and each issue takes one, so every CNP
  // is applied. A debit that finds its QP waiting adds its bytes. The event unit sends a CNP only while the
  // engine holds fewer than CNP_DEPTH CNPs from the hops on, counted by cnp_applied, so the CNP queue
  // always has room.
  logic                 cnp_push;
  logic [CNP_DEPTH-1:0] cnp_issued;
  logic [CNP_DEPTH-1:0] cnp_leave;
  logic                 debit_pop;
  logic                 debit_push;
  logic [DEBIT_DEPTH-1:0] debit_hit;
  cnp_entry_t           cnp_queue_kept   [CNP_DEPTH];
  cnp_entry_t           cnp_queue_next   [CNP_DEPTH];
  debit_entry_t         debit_queue_next [DEBIT_DEPTH];
  logic                 cnp_placed;
  logic                 debit_placed;
  logic [16:0]          merged_bytes;

  always_comb begin
    for (int j = 0; j < CNP_DEPTH; j++) begin
      cnp_issued[j]     = take_cnp && cnp_pick[j];
      cnp_leave[j]      = cnp_issued[j] && cnp_queue[j].count == CNP_COUNT_W'(1) && !cnp_join[j];
      cnp_queue_kept[j] = cnp_queue[j];
      if (cnp_join[j] && !cnp_issued[j]) begin
        cnp_queue_kept[j].count = cnp_queue[j].count + 1'b1;
      end else if (cnp_issued[j] && !cnp_join[j]) begin
        cnp_queue_kept[j].count = cnp_queue[j].count - 1'b1;
      end
    end
    cnp_push = cnp.valid && !(|cnp_join) && !(take_cnp && cnp_input_pick);

    for (int j = 0; j < CNP_DEPTH; j++) begin
      cnp_queue_next[j] = cnp_queue_kept[j];
      if (|(cnp_leave & CNP_DEPTH'((2 << j) - 1))) begin
        cnp_queue_next[j] = (j == CNP_DEPTH - 1) ? '0 : cnp_queue_kept[(j + 1) % CNP_DEPTH];
      end
    end
    cnp_placed = 1'b0;
    for (int j = 0; j < CNP_DEPTH; j++) begin
      if (cnp_push && !cnp_placed && !cnp_queue_next[j].valid) begin
        cnp_queue_next[j] = '{valid: 1'b1, index: cnp_index, count: CNP_COUNT_W'(1)};
        cnp_placed = 1'b1;
      end
    end
  end

  always_comb begin
    debit_pop = take_debit && !debit_retry_q.valid && debit_queue[0].valid;
    for (int j = 0; j < DEBIT_DEPTH; j++) begin
      debit_hit[j] = token_debit.valid && debit_queue[j].valid && debit_queue[j].index == debit_index
                     && !(j == 0 && debit_pop);
    end
    debit_push = token_debit.valid && !(|debit_hit)
                 && !(take_debit && !debit_retry_q.valid && !debit_queue[0].valid);

    debit_queue_next = debit_queue;
    for (int j = 0; j < DEBIT_DEPTH; j++) begin
      merged_bytes = {1'b0, debit_queue[j].bytes} + 17'(token_debit.length);
      if (debit_hit[j]) begin
        debit_queue_next[j].bytes = merged_bytes[16] ? 16'hFFFF : merged_bytes[15:0];
      end
    end
    if (debit_pop) begin
      for (int j = 0; j < DEBIT_DEPTH - 1; j++) begin
        debit_queue_next[j] = debit_queue_next[j + 1];
      end
      debit_queue_next[DEBIT_DEPTH-1] = '0;
    end
    debit_placed = 1'b0;
    for (int j = 0; j < DEBIT_DEPTH; j++) begin
      if (debit_push && !debit_placed && !debit_queue_next[j].valid) begin
        debit_queue_next[j] = '{valid: 1'b1, index: debit_index, bytes: 16'(token_debit.length)};
        debit_placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int j = 0; j < CNP_DEPTH; j++) begin
        cnp_queue[j] <= '0;
      end
      for (int j = 0; j < DEBIT_DEPTH; j++) begin
        debit_queue[j] <= '0;
      end
      debit_retry_q <= '0;
      cfg_pending_q <= '0;
    end else begin
      cnp_queue   <= cnp_queue_next;
      debit_queue <= debit_queue_next;
      if (squash_debit) begin
        debit_retry_q <= '{valid: 1'b1, index: r_op.index, bytes: r_op.value};
      end else if (take_debit) begin
        debit_retry_q.valid <= 1'b0;
      end
      if (cfg_mine) begin
        cfg_pending_q.valid <= 1'b1;
        cfg_pending_q.kind  <= KIND_CONFIG;
        cfg_pending_q.write <= cfg_req.write;
        cfg_pending_q.index <= cfg_req.qp[QP_W-1:ENGINE_W];
        cfg_pending_q.value <= cfg_req.data[15:0];
      end else if (take_cfg) begin
        cfg_pending_q.valid <= 1'b0;
      end
    end
  end

  // R: READ
  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      r_op          <= '0;
      sweep_index_q <= '0;
    end else begin
      r_op <= issue;
      if (take_sweep) begin
        sweep_index_q <= (sweep_index_q == index_t'(LAST_INDEX)) ? '0 : sweep_index_q + 1'b1;
      end
    end
  end

  // STATE MACROS
  logic [63:0] macro_read_data [MACROS];

  for (genvar k = 0; k < MACROS; k++) begin : u_state_gen
    logic        write_here;
    rate_state_t write_state;

    assign write_here  = !init_done_q || (w_op.valid && bank_of(w_op.index) == 2'(k / 2));
    assign write_state = init_done_q ? w_state : init_state;

    rrs_sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .read_enable   (r_op.valid && bank_of(r_op.index) == 2'(k / 2)),
      .read_address  (r_op.index[6:0]),
      .read_data     (macro_read_data[k]),
      .write_enable  (write_here),
      .write_address (init_done_q ? w_op.index[6:0] : init_address_q),
      .write_data    ((k % 2 == 1) ? write_state[127:64] : write_state[63:0])
    );
  end

  // D: READ DATA AND FORWARDING
  // The read misses the write-backs of the three operations ahead of it. The one that W wrote in the read
  // cycle is taken from written_state_q, because a read of the word being written returns undefined data.
  // The one in W is taken here, and the one now in X2 is taken from W in the next cycle. Its stamps are
  // already known in X2, so the elapsed times and the timer and alpha events are computed here, off the
  // multiplier's path in X1.
  rate_state_t d_state;
  rate_state_t x2_result;
  rate_state_t written_state_q;
  logic        read_meets_write;
  logic        d_written_q;
  logic        d_behind_x2;
  stamp_t      token_stamp;
  logic [9:0]  timer_stamp;
  logic [9:0]  alpha_stamp;

  assign read_meets_write = r_op.valid && w_op.valid && r_op.index == w_op.index;

  always_ff @(posedge pipe_clk) begin
    if (read_meets_write) begin
      written_state_q <= w_state;
    end
  end

  always_comb begin
    d_state = {macro_read_data[2 * bank_of(d_op.index) + 1], macro_read_data[2 * bank_of(d_op.index)]};
    if (d_written_q) begin
      d_state = written_state_q;
    end
    if (w_op.valid && w_op.index == d_op.index) begin
      d_state = w_state;
    end

    d_behind_x2 = x2_op.valid && x2_op.index == d_op.index;
    token_stamp = d_behind_x2 ? x2_result.token_stamp : d_state.token_stamp;
    timer_stamp = d_behind_x2 ? x2_result.timer_stamp : d_state.timer_stamp;
    alpha_stamp = d_behind_x2 ? x2_result.alpha_stamp : d_state.alpha_stamp;
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      d_op        <= '0;
      d_written_q <= 1'b0;
      x1_op       <= '0;
    end else begin
      d_op        <= squash ? '0 : r_op;
      d_written_q <= read_meets_write && !squash;
      x1_op       <= d_op;
    end
  end

  stamp_t x1_now_q;
  stamp_t x1_elapsed_q;
  logic   x1_timer_event_q;
  logic   x1_alpha_event_q;

  always_ff @(posedge pipe_clk) begin
    x1_state_q       <= d_state;
    x1_forward_q     <= d_behind_x2;
    x1_now_q         <= now[15:0];
    x1_elapsed_q     <= now[15:0] - token_stamp;
    x1_timer_event_q <= 10'(now[15:6] - timer_stamp) >= cfg_global_q.timer_period[15:6];
    x1_alpha_event_q <= 10'(now[15:6] - alpha_stamp) >= cfg_global_q.alpha_period[15:6];
  end

  // X1: PRODUCTS AND INCREASE
  rate_state_t x1_state;
  logic [27:0] refill_product;       // 1/8 byte
  logic [21:0] refill;
  rate_t       cut;
  logic        byte_event;
  logic [2:0]  timer_stage_next;
  logic [2:0]  byte_stage_next;
  logic        fast_recovery;
  logic        hyper_increase;
  logic [16:0] target_ai;
  logic [16:0] target_hai;
  rate_t       target_next;
  logic [15:0] cap;
  logic [12:0] debit_units;
  logic        alpha_remainder;
  logic [10:0] alpha_step;

  assign x1_state = x1_forward_q ? w_state : x1_state_q;

  always_comb begin
    refill_product = 28'(32'(x1_state.current_rate * x1_elapsed_q) >> 4);
    refill         = (|refill_product[27:22]) ? '1 : refill_product[21:0];
    cut            = 16'(27'(x1_state.current_rate * x1_state.alpha) >> 11);
    byte_event     = x1_state.byte_count >= {cfg_global_q.byte_count, 6'd0};

    // A timer and a byte event in one visit both count as stages but give a single increase, so that a timer
    // period shorter than the sweep cannot hold byte increases back for ever.
    timer_stage_next = x1_timer_event_q ? stage_step(x1_state.timer_stage) : x1_state.timer_stage;
    byte_stage_next  = byte_event ? stage_step(x1_state.byte_stage) : x1_state.byte_stage;
    fast_recovery    = timer_stage_next < cfg_global_q.fast_stages && byte_stage_next < cfg_global_q.fast_stages;
    hyper_increase   = timer_stage_next >= cfg_global_q.fast_stages && byte_stage_next >= cfg_global_q.fast_stages;

    // both raised targets, so that the stage decision only picks one
    target_ai  = {1'b0, x1_state.target_rate} + {1'b0, cfg_global_q.rate_ai};
    target_hai = {1'b0, x1_state.target_rate} + {1'b0, cfg_global_q.rate_hai};
    if (target_ai > {1'b0, cfg_global_q.rate_line}) begin
      target_ai = {1'b0, cfg_global_q.rate_line};
    end
    if (target_hai > {1'b0, cfg_global_q.rate_line}) begin
      target_hai = {1'b0, cfg_global_q.rate_line};
    end
    if (fast_recovery) begin
      target_next = x1_state.target_rate;
    end else if (hyper_increase) begin
      target_next = target_hai[15:0];
    end else begin
      target_next = target_ai[15:0];
    end

    cap = cfg_global_q.burst;
    if (x1_op.kind == KIND_CNP && cfg_global_q.cnp_burst < cfg_global_q.burst) begin
      cap = cfg_global_q.cnp_burst;
    end
    debit_units = (x1_op.kind == KIND_DEBIT) ? 13'(({1'b0, x1_op.value} + 17'd15) >> 4) : 13'd0;

    // alpha step
    // Truncating (1 - g) x alpha takes one unit more than alpha >> DCQCN_G off whenever the bits shifted out are
    // not all zero. The step carries that unit, so X2 forms every new alpha with one sum. A CNP adds
    // 1024 >> DCQCN_G less the unit, which is 1023 >> DCQCN_G, and so nothing from DCQCN_G 11 on.
    alpha_remainder = |(x1_state.alpha & ~11'(11'h7FF << cfg_global_q.dcqcn_g));
    if (x1_op.kind == KIND_CNP) begin
      alpha_step = alpha_remainder ? 11'h3FF >> cfg_global_q.dcqcn_g : 11'h400 >> cfg_global_q.dcqcn_g;
    end else begin
      alpha_step = alpha_remainder ? 11'h7FF : 11'h000;
    end
  end

  logic [21:0] x2_refill_q;
  logic [15:0] x2_cut_q;
  logic        x2_timer_event_q;
  logic        x2_alpha_event_q;
  logic        x2_byte_event_q;
  logic [2:0]  x2_timer_stage_q;
  logic [2:0]  x2_byte_stage_q;
  rate_t       x2_target_q;
  logic [10:0] x2_alpha_shift_q;
  logic [10:0] x2_alpha_step_q;
  logic [15:0] x2_cap_q;
  logic [12:0] x2_debit_units_q;
  stamp_t      x2_now_q;

  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      x2_op <= '0;
    end else begin
      x2_op <= x1_op;
    end
  end

  always_ff @(posedge pipe_clk) begin
    x2_state_q       <= x1_state;
    x2_token_ok_q    <= token_positive(x1_state.tokens);
    x2_refill_q      <= refill;
    x2_cut_q         <= cut;
    x2_timer_event_q <= x1_timer_event_q;
    x2_alpha_event_q <= x1_alpha_event_q;
    x2_byte_event_q  <= byte_event;
    x2_timer_stage_q <= timer_stage_next;
    x2_byte_stage_q  <= byte_stage_next;
    x2_target_q      <= target_next;
    x2_alpha_shift_q <= x1_state.alpha >> cfg_global_q.dcqcn_g;
    x2_alpha_step_q  <= alpha_step;
    x2_cap_q         <= cap;
    x2_debit_units_q <= debit_units;
    x2_now_q         <= x1_now_q;
  end

  // X2: NEW STATE
  logic signed [23:0] tokens_before;
  logic signed [23:0] tokens_start;
  logic signed [23:0] tokens_cap;
  logic signed [23:0] tokens_debit;
  logic signed [23:0] tokens_less_debit;
  logic signed [23:0] tokens_over_cap;
  logic signed [23:0] tokens_result;
  logic               tokens_above_cap;
  logic               token_capped;
  rate_t              rate_mean;
  logic        [22:0] byte_sum;
  logic        [21:0] byte_base;
  rate_t              current_next;
  rate_t              target_rate_next;
  logic               increase;
  logic        [10:0] alpha_next;

  always_comb begin
    tokens_before     = 24'(signed'(x2_state_q.tokens));
    tokens_start      = tokens_before + signed'(24'(x2_refill_q));
    tokens_cap        = signed'(24'({x2_cap_q, 3'b000}));
    tokens_debit      = signed'(24'({x2_op.value, 3'b000}));
    if (x2_op.kind != KIND_DEBIT) begin
      tokens_debit = '0;
    end
    tokens_less_debit = tokens_start - tokens_debit;
    tokens_over_cap   = tokens_start - tokens_cap;

    // Refill past BURST is kept where the QP could not spend it. An operation that finds no positive tokens
    // ends a wait in which the QP could not be granted, and a debit that finds more than BURST is spending
    // what such a visit left. Cutting these held a QP below its rate whenever one sweep refills more than
    // BURST. A CNP always clamps, and the next sweep visit trims whatever is left above BURST.
    tokens_above_cap  = tokens_before > tokens_cap;
    token_capped      = (tokens_over_cap >= 0)
                        && (x2_op.kind == KIND_CNP
                            || (x2_token_ok_q && !(x2_op.kind == KIND_DEBIT && tokens_above_cap)));
    tokens_result     = token_capped ? tokens_cap - tokens_debit : tokens_less_debit;

    increase  = x2_timer_event_q || x2_byte_event_q;
    // Rounding up lets the current rate reach the target, which a truncated mean stops one step short of.
    rate_mean = 16'(({1'b0, x2_target_q} + {1'b0, x2_state_q.current_rate} + 17'd1) >> 1);
    byte_base = x2_state_q.byte_count;
    if (x2_byte_event_q) begin
      byte_base = x2_state_q.byte_count - {cfg_global_q.byte_count, 6'd0};
    end

    byte_sum  = {1'b0, byte_base} + 23'(x2_debit_units_q);

    alpha_next = x2_state_q.alpha - x2_alpha_shift_q + x2_alpha_step_q;

    x2_result             = x2_state_q;
    x2_result.token_stamp = x2_now_q;
    x2_result.tokens      = (tokens_result < -24'sd1048576) ? 21'h100000
                            : (tokens_result > 24'sd1048575) ? 21'h0FFFFF : tokens_result[20:0];

    current_next     = x2_state_q.current_rate;
    target_rate_next = x2_state_q.target_rate;

    case (x2_op.kind)
      KIND_CNP: begin
        target_rate_next      = x2_state_q.current_rate;
        current_next          = x2_state_q.current_rate - x2_cut_q;
        x2_result.alpha       = alpha_next;
        x2_result.timer_stamp = x2_now_q[15:6];
        x2_result.alpha_stamp = x2_now_q[15:6];
        x2_result.timer_stage = '0;
        x2_result.byte_stage  = '0;
        x2_result.byte_count  = '0;
      end
      default: begin
        if (increase) begin
          target_rate_next = x2_target_q;
          current_next     = rate_mean;
        end
        if (x2_alpha_event_q) begin
          x2_result.alpha       = alpha_next;
          x2_result.alpha_stamp = x2_now_q[15:6];
        end
        if (x2_timer_event_q) begin
          x2_result.timer_stamp = x2_now_q[15:6];
        end
        x2_result.timer_stage = x2_timer_stage_q;
        x2_result.byte_stage  = x2_byte_stage_q;
        x2_result.byte_count  = byte_sum[22] ? '1 : byte_sum[21:0];
      end
    endcase

    // QP_RATE write
    if (x2_op.kind == KIND_CONFIG && x2_op.write) begin
      target_rate_next      = x2_op.value;
      current_next          = x2_op.value;
      x2_result.alpha       = 11'd1024;
      x2_result.tokens      = {2'b00, cfg_global_q.burst, 3'b000};
      x2_result.timer_stamp = x2_now_q[15:6];
      x2_result.alpha_stamp = x2_now_q[15:6];
      x2_result.timer_stage = '0;
      x2_result.byte_stage  = '0;
      x2_result.byte_count  = '0;
    end

    // rate limits
    if (current_next < cfg_global_q.rate_min) begin
      current_next = cfg_global_q.rate_min;
    end
    if (current_next > cfg_global_q.rate_line) begin
      current_next = cfg_global_q.rate_line;
    end
    if (target_rate_next > cfg_global_q.rate_line) begin
      target_rate_next = cfg_global_q.rate_line;
    end
    x2_result.current_rate = current_next;
    x2_result.target_rate  = target_rate_next;
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      w_op <= '0;
    end else begin
      w_op <= '{valid: x2_op.valid, kind: x2_op.kind, write: x2_op.write, index: x2_op.index,
                pass_end: x2_op.pass_end};
    end
  end

  always_ff @(posedge pipe_clk) begin
    w_state <= x2_result;
  end

  // UPDATE
  // The update leaves from X2, one cycle ahead of the write-back, because the CNP budget has no cycle to spare.
  // No update is sent while a later CNP of the QP is behind X2, from the engine input on, because the map
  // keeps token_ok and hold in one bit. That CNP's own update carries the tokens, and the map covers the CNPs
  // that have not reached the input yet.
  logic later_cnp;
  logic token_ok_now;
  logic send_update;

  always_comb begin
    later_cnp = cnp.valid && cnp_index == x2_op.index;
    for (int j = 0; j < CNP_DEPTH; j++) begin
      if (cnp_queue[j].valid && cnp_queue[j].index == x2_op.index) begin
        later_cnp = 1'b1;
      end
    end
    // X1 never holds the QP of X2, because the arbitration keeps one cycle between two issues of a QP.
    if ((r_op.valid && r_op.kind == KIND_CNP && r_op.index == x2_op.index)
        || (d_op.valid && d_op.kind == KIND_CNP && d_op.index == x2_op.index)) begin
      later_cnp = 1'b1;
    end
    token_ok_now = token_positive(x2_result.tokens);
    send_update  = x2_op.valid && (x2_op.kind == KIND_CNP || token_ok_now != x2_token_ok_q) && !later_cnp;
  end

  engine_update_t update_q;
  logic           cnp_applied_q;
  logic           rsp_valid_q;
  rate_t          rsp_rate_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      update_q      <= '0;
      cnp_applied_q <= 1'b0;
      rsp_valid_q   <= 1'b0;
      rsp_rate_q    <= '0;
    end else begin
      cnp_applied_q         <= take_cnp;
      update_q.valid        <= send_update;
      update_q.qp           <= {x2_op.index, ENGINE_W'(ENGINE)};
      update_q.token_ok     <= send_update && token_ok_now;
      update_q.release_hold <= send_update && x2_op.kind == KIND_CNP;
      rsp_valid_q           <= w_op.valid && w_op.kind == KIND_CONFIG;
      rsp_rate_q            <= (w_op.valid && w_op.kind == KIND_CONFIG && !w_op.write) ? w_state.current_rate : '0;
    end
  end

  // SLEEP
  // After a whole pass in which every visit found its QP at line rate, with full tokens, an alpha that no
  // longer decays and no byte increase due, and nothing but visits ran, no visit can change any QP until a
  // CNP, debit or configuration arrives. The sweep then stops and the clock gate closes.
  logic settled;
  logic other_work;
  logic dirty_q;
  logic w_dirty;

  always_comb begin
    settled = w_state.tokens == {2'b00, cfg_global_q.burst, 3'b000}
              && w_state.current_rate == cfg_global_q.rate_line
              && w_state.target_rate == cfg_global_q.rate_line
              && w_state.alpha == '0
              && w_state.byte_count < {cfg_global_q.byte_count, 6'd0};
    w_dirty = w_op.valid && (w_op.kind != KIND_SWEEP || !settled);
    other_work = cfg_mine || cfg_pending_q.valid || cnp.valid || token_debit.valid
                 || cnp_queue[0].valid || debit_queue[0].valid || debit_retry_q.valid
                 || (r_op.valid && r_op.kind != KIND_SWEEP)
                 || (d_op.valid && d_op.kind != KIND_SWEEP)
                 || (x1_op.valid && x1_op.kind != KIND_SWEEP)
                 || (x2_op.valid && x2_op.kind != KIND_SWEEP);
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      asleep_q <= 1'b0;
      dirty_q  <= 1'b0;
    end else begin
      if (other_work) begin
        asleep_q <= 1'b0;
      end else if (w_op.valid && w_op.pass_end && !dirty_q && !w_dirty) begin
        asleep_q <= 1'b1;
      end
      if (w_op.valid && w_op.pass_end) begin
        dirty_q <= 1'b0;
      end else if (w_dirty) begin
        dirty_q <= 1'b1;
      end
    end
  end

  assign gate_enable = !rst_core_n || sweep_active || other_work
                       || r_op.valid || d_op.valid || x1_op.valid || x2_op.valid || w_op.valid;

  // OUTPUTS
  // The top ORs every owner's response, so the data stays zero outside a response.
  assign init_done   = init_done_q;
  assign update      = update_q;
  assign cnp_applied = cnp_applied_q;
  assign cfg_rsp     = '{valid: rsp_valid_q, error: 1'b0, data: {16'd0, rsp_rate_q}};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!cnp.valid || cnp.qp[ENGINE_W-1:0] == ENGINE_W'(ENGINE));
      assert (!token_debit.valid || token_debit.qp[ENGINE_W-1:0] == ENGINE_W'(ENGINE));
      assert (!(cnp_push && cnp_full));
      for (int j = 0; j < CNP_DEPTH; j++) begin
        assert (!(cnp_join[j] && cnp_queue[j].count >= CNP_COUNT_W'(CNP_DEPTH)));
      end
      assert (!(squash_debit && debit_retry_q.valid));
      assert (!(debit_push && debit_full));
      assert (!(cfg_mine && cfg_pending_q.valid));
      assert (!(x1_op.valid && x2_op.valid && x1_op.kind != KIND_SWEEP && x1_op.index == x2_op.index));
    end
  end

endmodule
