// State pipeline of one context slice, holding the QPs whose qp[2:0] equals SLICE.
module rrs_context_slice
  import rrs_pkg::*;
  import rrs_queue_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic               clk,
  input  logic               rst_core_n,
  output logic               init_done,
  input  logic [TIMER_W-1:0] time_units,   // tick count bits 16:7
  input  logic [ROUND_W-1:0] round,

  input  slice_issue_t       issue,
  output logic               sweep_urgent,

  output logic               read_enable,
  output address_t           read_address,
  input  logic [STATE_W-1:0] read_data,
  output logic               write_enable,
  output address_t           write_address,
  output logic [STATE_W-1:0] write_data,

  output position_t          c1_position,
  output qp_state_t          c2_state,
  input  qp_state_t          grant_word,   // registered next state of the grant in W
  input  logic               grant_blocked, // the grant in C2 gave way to its merged ACK

  input  append_op_t         c2_append,
  input  window_op_t         c2_window,
  input  psn_t               c2_target,     // ACK: PSN + 1, else PSN
  input  config_op_t         c2_config,

  output page_append_t       append_write,
  output logic               mtu_answer_valid,
  output logic [2:0]         mtu_answer,
  output window_result_t     window_result,
  output cfg_rsp_t           config_response,
  output sweep_report_t      sweep_report,

  output count_update_t      has_data_update
);

  localparam logic [2:0] SLICE_INDEX = 3'(SLICE);

  localparam qp_state_t RESET_STATE = '{
    una:        '0,
    nxt:        '0,
    max:        '0,
    ready:      '0,
    tail:       '0,
    tail_valid: 1'b0,
    msg_done:   1'b1,
    timer:      '0,
    deficit:    '0,
    stamp:      '0,
    stale:      1'b1,
    quantum:    16'd4096,
    mtu:        3'd2,
    pos_page:   '0,
    pos_beat:   '0,
    pos_state:  POS_NONE
  };

  typedef struct packed {
    logic        valid;
    slice_kind_t kind;
    address_t    address;
    logic        merged;
    logic        merged_ack;
    logic        taking;                 // a grant that takes a packet its state does not bring
    logic        adding;                 // an ingress update that brings a packet
    logic        use_grant;              // W only: write the grant computation's word
    logic        hit;                    // forward from the write-back stage
    logic        hit_landed;             // D only: forward the word written in the read cycle
  } stage_t;

  stage_t    d_q;
  stage_t    c1_q;
  stage_t    c2_q;
  stage_t    w_q;
  qp_state_t c1_word;
  qp_state_t c2_word;
  qp_state_t w_word;
  qp_state_t w_result;
  qp_state_t landed_word;

  address_t   init_count;
  address_t   sweep_pointer;
  logic [3:0] starve_count;

  // ISSUE
  slice_kind_t r_kind;
  address_t    r_address;
  logic        r_valid;

  always_comb begin
    r_kind    = issue.kind;
    r_address = issue.address;
    if (issue.kind == SLICE_IDLE && init_done) begin
      r_kind    = SLICE_SWEEP;
      r_address = sweep_pointer;
    end
    r_valid = r_kind != SLICE_IDLE;
  end

  // An idle slice runs its sweep, so after the initialization every cycle reads.
  assign read_enable  = init_done;
  assign read_address = r_address;
  assign sweep_urgent = &starve_count;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      init_count    <= '0;
      init_done     <= 1'b0;
      sweep_pointer <= '0;
      starve_count  <= '0;
    end else begin
      if (!init_done) begin
        init_count <= init_count + 1'b1;
        if (&init_count) begin
          init_done <= 1'b1;
        end
      end

      if (r_kind == SLICE_SWEEP) begin
        sweep_pointer <= sweep_pointer + 1'b1;
        starve_count  <= '0;
      end else if (init_done && !sweep_urgent) begin
        starve_count <= starve_count + 1'b1;
      end
    end
  end

  // PIPELINE
  // Every stage compares its address with the operation in C2, whose result
  // is in the write-back register one cycle later. D also takes the word
  // written in its read cycle, because the macro read is undefined then.
  qp_state_t d_forward;
  qp_state_t c1_forward;
  qp_state_t c2_forward;
  qp_state_t next_state;

  // A grant's result is built and registered by the grant computation, and is
  // taken here in W, so no path runs from that computation back into C2.
  assign w_result = w_q.use_grant ? grant_word : w_word;

  assign d_forward  = d_q.hit ? w_result : (d_q.hit_landed ? landed_word : qp_state_t'(read_data));
  assign c1_forward = c1_q.hit ? w_result : c1_word;
  assign c2_forward = c2_q.hit ? w_result : c2_word;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      d_q      <= '0;
      c1_q     <= '0;
      c2_q     <= '0;
      w_q      <= '0;
    end else begin
      d_q.valid      <= r_valid;
      d_q.kind       <= r_kind;
      d_q.address    <= r_address;
      d_q.merged     <= issue.merged;
      d_q.merged_ack <= issue.merged_ack;
      d_q.taking     <= r_kind == SLICE_GRANT && (!issue.merged || issue.merged_start);
      d_q.adding     <= r_kind == SLICE_INGRESS && issue.adds;
      d_q.use_grant  <= 1'b0;
      d_q.hit        <= r_valid && c2_q.valid && r_address == c2_q.address;
      d_q.hit_landed <= r_valid && w_q.valid && r_address == w_q.address;

      c1_q     <= d_q;
      c1_q.hit <= d_q.valid && c2_q.valid && d_q.address == c2_q.address;

      c2_q     <= c1_q;
      c2_q.hit <= c1_q.valid && c2_q.valid && c1_q.address == c2_q.address;

      if (!init_done) begin
        w_q.valid     <= 1'b1;
        w_q.kind      <= SLICE_IDLE;
        w_q.address   <= init_count;
        w_q.use_grant <= 1'b0;
      end else begin
        w_q           <= c2_q;
        w_q.use_grant <= c2_q.kind == SLICE_GRANT && !grant_blocked;
      end
    end
  end

  always_ff @(posedge clk) begin
    c1_word     <= d_forward;
    c2_word     <= c1_forward;
    w_word      <= init_done ? next_state : RESET_STATE;
    landed_word <= w_result;
  end

  assign write_enable  = w_q.valid;
  assign write_address = w_q.address;
  assign write_data    = w_result;

  assign c1_position.state        = c1_forward.pos_state;
  assign c1_position.page         = c1_forward.pos_page;
  assign c1_position.beat         = c1_forward.pos_beat;
  assign c1_position.behind_grant = c1_q.valid && c2_q.valid && c2_q.kind == SLICE_GRANT && c1_q.address == c2_q.address;

  // The grant computation takes a grant ahead of the same QP from its own
  // register, so the state it reads leaves out grant_word.
  assign c2_state = c2_q.hit ? w_word : c2_word;

  // INGRESS OPERATIONS
  qp_t       c2_qp;
  logic      ingress_here;
  logic      packet_here;
  qp_state_t after_ingress;

  assign c2_qp        = {c2_q.address, SLICE_INDEX};
  assign ingress_here = c2_q.valid && (c2_q.kind == SLICE_INGRESS || (c2_q.kind == SLICE_GRANT && c2_q.merged));
  assign packet_here  = ingress_here && c2_append.kind == APPEND_PACKET;

  always_comb begin
    after_ingress = c2_forward;
    if (packet_here) begin
      after_ingress.ready      = c2_forward.ready + 1'b1;
      after_ingress.tail       = c2_append.end_page;
      after_ingress.tail_valid = 1'b1;
      after_ingress.msg_done   = c2_append.last;
      if (c2_forward.pos_state == POS_NONE) begin
        after_ingress.pos_page  = c2_append.page;
        after_ingress.pos_beat  = c2_append.beat;
        after_ingress.pos_state = POS_VALID;
      end
    end
  end

  always_comb begin
    append_write            = '0;
    append_write.valid      = packet_here;
    append_write.page       = c2_append.page;
    append_write.psn        = c2_forward.una[LOW_W-1:0] + c2_forward.ready;
    append_write.beat       = c2_append.beat;
    append_write.beats      = c2_append.beats;
    append_write.last_bytes = c2_append.last_bytes;
    append_write.last       = c2_append.last;
    append_write.end_page   = c2_append.end_page;
    append_write.link       = c2_append.first && c2_forward.tail_valid;
    append_write.link_from  = c2_forward.tail;
  end

  assign mtu_answer_valid = ingress_here && c2_append.kind == APPEND_MSG_START;
  assign mtu_answer       = c2_forward.mtu;

  // ACK, NAK, TIMEOUT AND SEARCH
  logic      window_here;
  psn_t      distance;
  offset_t   step;
  logic      near;
  logic      ack_ok;
  logic      nak_ok;
  logic      passed;
  offset_t   ready_left;
  psn_low_t  nxt_low;
  qp_state_t after_window;

  // An ACK merged into a grant is applied after the grant's append and before the grant itself, so it
  // works on after_ingress. The grant computation shifts its own result by the ACK, and gives way to
  // it when the ACK moves the send position or drains the QP. An ACK merged into an append alone is
  // applied after it in the same way.
  assign window_here = c2_q.valid && (c2_q.kind == SLICE_WINDOW || c2_q.merged_ack);
  assign distance    = c2_target - after_ingress.una;
  assign step        = distance[OFFSET_W-1:0];
  assign near        = distance[PSN_W-1:OFFSET_W] == '0;
  assign ack_ok      = near && step != '0 && step <= after_ingress.max;
  assign nak_ok      = near && step < after_ingress.max;
  assign passed      = after_ingress.nxt < step;
  assign ready_left  = after_ingress.ready - step;
  assign nxt_low     = after_ingress.una[LOW_W-1:0] + after_ingress.nxt;

  always_comb begin
    after_window  = after_ingress;
    window_result = '0;
    window_result.valid      = window_here;
    window_result.from_event = c2_window.kind == WINDOW_ACK || c2_window.kind == WINDOW_NAK;
    window_result.query.qp   = c2_qp;

    unique case (c2_window.kind)
      WINDOW_ACK: begin
        window_result.drop = !ack_ok;
        if (ack_ok) begin
          after_window.una   = c2_target;
          after_window.max   = after_ingress.max - step;
          after_window.ready = ready_left;
          after_window.nxt   = passed ? '0 : after_ingress.nxt - step;
          window_result.query.mark = 1'b1;
          window_result.query.psn  = c2_target[LOW_W-1:0];
          if (ready_left == '0) begin
            after_window.pos_state = POS_NONE;
            if (after_ingress.msg_done && after_ingress.tail_valid) begin
              after_window.tail_valid = 1'b0;
              window_result.query.release_tail = 1'b1;
              window_result.query.release_page = after_ingress.tail;
            end
          end else if (passed) begin
            after_window.pos_state     = POS_WAIT;
            window_result.query.search = 1'b1;
          end
        end
      end

      WINDOW_NAK: begin
        window_result.drop = !nak_ok;
        if (nak_ok) begin
          after_window.una       = c2_target;
          after_window.max       = after_ingress.max - step;
          after_window.ready     = ready_left;
          after_window.nxt       = '0;
          after_window.pos_state = POS_WAIT;
          window_result.query.mark   = 1'b1;
          window_result.query.search = 1'b1;
          window_result.query.psn    = c2_target[LOW_W-1:0];
        end
      end

      // The timeout was judged from the timer that the sweep read, and its request can wait in the
      // window and for a slice cycle. Every grant and rewind sets the timer, so the QP is rewound
      // only if its timer is still the one judged.
      WINDOW_TIMEOUT: begin
        if (after_ingress.max != '0 && after_ingress.timer == c2_window.timer) begin
          after_window.nxt       = '0;
          after_window.pos_state = POS_WAIT;
          after_window.timer     = time_units;
          window_result.query.search = 1'b1;
          window_result.query.psn    = after_ingress.una[LOW_W-1:0];
        end
      end

      WINDOW_SEARCH: begin
        if (after_ingress.pos_state == POS_WAIT) begin
          window_result.query.search = 1'b1;
          window_result.query.psn    = nxt_low;
        end
      end

      WINDOW_FOUND: begin
        if (after_ingress.pos_state == POS_WAIT && nxt_low == c2_window.psn[LOW_W-1:0]) begin
          after_window.pos_page  = c2_window.page;
          after_window.pos_beat  = c2_window.beat;
          after_window.pos_state = POS_VALID;
        end
      end

      WINDOW_CHECK: begin
        window_result.query.check = 1'b1;
      end

      default: begin
      end
    endcase

    window_result.query.valid = window_here && (window_result.query.mark || window_result.query.search
                                                || window_result.query.check || window_result.query.release_tail);
    if (!window_here) begin
      window_result = '0;
    end
  end

  // CONFIGURATION
  logic      config_here;
  qp_state_t after_config;
  psn_t      nxt_psn;

  assign config_here = c2_q.valid && c2_q.kind == SLICE_CONFIG;
  assign nxt_psn     = c2_forward.una + psn_t'(c2_forward.nxt);

  always_comb begin
    after_config    = c2_forward;
    config_response = '0;
    config_response.valid = config_here;

    unique case (c2_config.register_number)
      REG_QP_MTU: begin
        if (c2_config.write) begin
          if (c2_config.data[2:0] <= 3'd4) begin
            after_config.mtu = c2_config.data[2:0];
          end else begin
            config_response.error = 1'b1;
          end
        end else begin
          config_response.data = {29'd0, c2_forward.mtu};
        end
      end

      REG_QP_QUANTUM: begin
        if (c2_config.write) begin
          after_config.quantum = c2_config.data[15:0];
        end else begin
          config_response.data = {16'd0, c2_forward.quantum};
        end
      end

      REG_QP_PSN: begin
        if (c2_config.write) begin
          if (!c2_config.in_use && !c2_forward.tail_valid && c2_forward.ready == '0) begin
            after_config.una       = c2_config.data[PSN_W-1:0];
            after_config.nxt       = '0;
            after_config.max       = '0;
            after_config.ready     = '0;
            after_config.pos_state = POS_NONE;
          end else begin
            config_response.error = 1'b1;
          end
        end else begin
          config_response.data = {8'd0, c2_forward.una};
        end
      end

      default: begin
        if (c2_config.write) begin
          config_response.error = 1'b1;
        end else begin
          config_response.data = {8'd0, nxt_psn};
        end
      end
    endcase

    if (!config_here) begin
      config_response = '0;
    end
  end

  // SWEEP
  // A stamp one round behind is left alone, because a grant picked in that
  // round can still be in the pipeline and must not be given a new quantum.
  logic               sweep_here;
  logic [ROUND_W-1:0] round_age;
  qp_state_t          after_sweep;

  assign sweep_here = c2_q.valid && c2_q.kind == SLICE_SWEEP;
  assign round_age  = round - c2_forward.stamp;

  always_comb begin
    after_sweep = c2_forward;
    if (round_age > ROUND_W'(1)) begin
      after_sweep.stale = 1'b1;
    end
  end

  always_comb begin
    sweep_report         = '0;
    sweep_report.valid   = sweep_here;
    sweep_report.qp      = c2_qp;
    sweep_report.timer   = c2_forward.timer;
    sweep_report.sent    = c2_forward.max != '0;
    sweep_report.waiting = c2_forward.pos_state == POS_WAIT;
  end

  // WRITE-BACK
  always_comb begin
    unique case (c2_q.kind)
      SLICE_INGRESS: next_state = c2_q.merged_ack ? after_window : after_ingress;
      SLICE_GRANT:   next_state = after_window;
      SLICE_WINDOW:  next_state = after_window;
      SLICE_CONFIG:  next_state = after_config;
      SLICE_SWEEP:   next_state = after_sweep;
      default:       next_state = c2_forward;
    endcase
  end

  // MAP UPDATES
  // The update of each operation from W counts the packets of its QP that no grant behind it in D, C1 or C2
  // takes, with the appends behind it, so that it undoes none of them. The map subtracts the grants that are
  // younger still.
  logic [1:0] grants_behind;
  logic [1:0] appends_behind;
  offset_t    packets_left;
  offset_t    untaken;

  assign grants_behind  = 2'(c2_q.hit && c2_q.taking) + 2'(c1_q.hit && c1_q.taking) + 2'(d_q.hit && d_q.taking);
  assign appends_behind = 2'(c2_q.hit && c2_q.adding) + 2'(c1_q.hit && c1_q.adding) + 2'(d_q.hit && d_q.adding);
  assign packets_left   = w_result.ready - w_result.nxt + offset_t'(appends_behind);
  assign untaken        = packets_left - offset_t'(grants_behind);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      has_data_update <= '0;
    end else begin
      has_data_update.valid <= w_q.valid && w_q.kind != SLICE_SWEEP && w_q.kind != SLICE_IDLE;
      has_data_update.qp    <= {w_q.address, SLICE_INDEX};
      if (w_result.pos_state == POS_WAIT || packets_left <= offset_t'(grants_behind)) begin
        has_data_update.count <= '0;
      end else if (untaken > offset_t'(7)) begin
        has_data_update.count <= 3'd7;
      end else begin
        has_data_update.count <= untaken[2:0];
      end
    end
  end

endmodule
