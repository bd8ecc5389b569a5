// Per-QP context: eight state slices, their operation issue and the grant computation.
module rrs_context
  import rrs_pkg::*;
  import rrs_queue_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_core_n,
  output logic                       init_done,
  input  logic [31:0]                now,

  input  logic                       pick_valid,
  input  qp_t                        pick_qp,
  input  logic [ROUND_W-1:0]         round,
  output count_update_t [7:0]        has_data_update,
  output qp_event_t                  packet_issued,  // a packet append has taken its slice
  output qp_event_t                  grant_take,     // a grant takes its slice for a packet of its state
  output credit_clear_t [7:0]        credit_clear,
  output logic                       null_retire,
  output logic                       desc_valid,
  output packet_desc_t               desc,
  output token_debit_t               token_debit,

  input  logic                       append_valid,
  input  append_op_t                 append_op,
  output logic [7:0]                 append_ready,
  output logic                       mtu_valid,
  output qp_t                        mtu_qp,
  output logic [2:0]                 mtu_code,

  input  cfg_req_t                   cfg_req,
  output cfg_rsp_t                   cfg_rsp,

  // page manager
  output page_t                      grant_page,
  input  grant_record_t              grant_record,
  output page_append_t               page_append,
  output logic                       lock_valid,
  output page_t                      lock_page,
  input  logic                       holds_valid,
  input  logic                       holds_page,
  input  logic                       holds_message,

  // window
  input  window_op_t                 window_op,
  output logic                       window_take,
  output window_result_t             window_result,
  output sweep_report_t [7:0]        sweep_report,
  output qp_event_t                  grant_search,
  output qp_event_t                  check_request
);

  localparam int INGRESS_DEPTH = 8;

  typedef struct packed {
    logic       valid;
    append_op_t op;
  } ingress_stage_t;

  typedef struct packed {
    logic               valid;
    qp_t                qp;
    logic [ROUND_W-1:0] round;
    logic               merged;
    logic               merged_ack;
    logic               bumped;          // gave its slice to a waiting window operation
  } grant_stage_t;

  typedef struct packed {
    logic        ok;                     // a position was available at the lookup
    page_t       page;
    logic [3:0]  beat;
    logic [11:0] size;                   // length minus one: beats - 1, bytes - 1
    logic        first;
    logic        last;
    logic        stay;                   // the next packet starts in the same page
    logic        crosses;                // the next packet starts at beat 0 of next_page
    logic        open_end;               // it would, but the page has no link yet
    page_t       next_page;
    logic [3:0]  next_beat;
  } geometry_t;

  typedef struct packed {
    logic                        valid;
    qp_t                         qp;
    logic [ROUND_W-1:0]          round;
    logic signed [DEFICIT_W-1:0] deficit;
    logic                        empty;  // a null grant that found nothing to send
  } credit_stage_t;

  // SLICES
  slice_issue_t [7:0]   issue;
  logic [7:0]           sweep_urgent;
  logic [7:0]           slice_init_done;
  position_t [7:0]      c1_position;
  qp_state_t [7:0]      c2_state;
  qp_state_t            grant_word_q;
  page_append_t [7:0]   append_write;
  logic [7:0]           mtu_answer_valid;
  logic [7:0][2:0]      mtu_answer;
  window_result_t [7:0] slice_window_result;
  cfg_rsp_t [7:0]       config_response;
  sweep_report_t [7:0]  slice_sweep_report;

  ingress_stage_t ingress_d;
  ingress_stage_t ingress_c1;
  ingress_stage_t ingress_c2;
  window_op_t     window_d;
  window_op_t     window_c1;
  window_op_t     window_c2;
  psn_t           window_target;
  config_op_t     config_d;
  config_op_t     config_c1;
  config_op_t     config_c2;
  grant_stage_t   grant_d;
  grant_stage_t   grant_c1;
  grant_stage_t   grant_c2;
  logic           grant_blocked;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : u_slice_gen
    logic               read_enable;
    address_t           read_address;
    logic [STATE_W-1:0] read_data;
    logic               write_enable;
    address_t           write_address;
    logic [STATE_W-1:0] write_data;

    rrs_context_slice #(
      .SLICE(s)
    ) u_slice (
      .clk              (clk),
      .rst_core_n       (rst_core_n),
      .init_done        (slice_init_done[s]),
      .time_units       (now[16:7]),
      .round            (round),
      .issue            (issue[s]),
      .sweep_urgent     (sweep_urgent[s]),
      .read_enable      (read_enable),
      .read_address     (read_address),
      .read_data        (read_data),
      .write_enable     (write_enable),
      .write_address    (write_address),
      .write_data       (write_data),
      .c1_position      (c1_position[s]),
      .c2_state         (c2_state[s]),
      .grant_word       (grant_word_q),
      .grant_blocked    (grant_blocked),
      .c2_append        (ingress_c2.op),
      .c2_window        (window_c2),
      .c2_target        (window_target),
      .c2_config        (config_c2),
      .append_write     (append_write[s]),
      .mtu_answer_valid (mtu_answer_valid[s]),
      .mtu_answer       (mtu_answer[s]),
      .window_result    (slice_window_result[s]),
      .config_response  (config_response[s]),
      .sweep_report     (slice_sweep_report[s]),
      .has_data_update  (has_data_update[s])
    );

    rrs_sram_1r1w_128x64 u_word_a (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[63:0]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[63:0])
    );

    rrs_sram_1r1w_128x64 u_word_b (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[127:64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[127:64])
    );

    // TIMER TOP BIT
    // The word has no spare bit for the timer's top bit, so it is kept in flops that are written and
    // read like the macros, with a registered read address.
    logic     timer_top [128];
    address_t timer_read_address;

    always_ff @(posedge clk) begin
      if (write_enable) begin
        timer_top[write_address] <= write_data[STATE_W-1];
      end
      if (read_enable) begin
        timer_read_address <= read_address;
      end
    end

    assign read_data[STATE_W-1] = timer_top[timer_read_address];
  end

  assign init_done = &slice_init_done;

  // INGRESS QUEUE
  // One queue for all slices keeps the MTU answers in the order of the
  // message starts and lets one page record write port serve every append.
  append_op_t ingress_fifo [INGRESS_DEPTH];
  logic [2:0] ingress_read;
  logic [2:0] ingress_write;
  logic [3:0] ingress_count;
  logic [3:0] ingress_count_next;
  logic       ingress_take;
  append_op_t ingress_head;
  logic       ingress_head_valid;
  logic [2:0] ingress_read_next;

  // The head is kept in a register of its own, so that the issue logic in
  // front of the register-file address sees no queue read mux.
  assign ingress_read_next  = ingress_read + 3'(ingress_take);
  assign ingress_head_valid = ingress_count != '0;
  assign ingress_count_next = ingress_count + 4'(append_valid) - 4'(ingress_take);

  always_ff @(posedge clk) begin
    if (append_valid && ingress_write == ingress_read_next) begin
      ingress_head <= append_op;
    end else begin
      ingress_head <= ingress_fifo[ingress_read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ingress_read  <= '0;
      ingress_write <= '0;
      ingress_count <= '0;
      append_ready  <= '0;
    end else begin
      if (append_valid) begin
        ingress_write <= ingress_write + 1'b1;
      end
      if (ingress_take) begin
        ingress_read <= ingress_read + 1'b1;
      end
      ingress_count <= ingress_count_next;
      append_ready  <= {8{init_done && ingress_count_next < 4'(INGRESS_DEPTH)}};
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      ingress_fifo[ingress_write] <= append_op;
    end
  end

  // CONFIGURATION
  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_CHECK,
    CONFIG_ISSUE,
    CONFIG_WAIT
  } config_state_t;

  config_state_t config_state;
  config_op_t    config_q;
  logic [3:0]    drain_count;            // ingress operations queued ahead of the request
  logic          config_owned;
  logic          config_take;
  logic          config_ready;

  assign config_owned = cfg_req.register == REG_QP_MTU || cfg_req.register == REG_QP_QUANTUM
                        || cfg_req.register == REG_QP_PSN || cfg_req.register == REG_QP_NEXT;
  assign config_ready = config_state == CONFIG_ISSUE && drain_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      config_state  <= CONFIG_IDLE;
      config_q      <= '0;
      drain_count   <= '0;
      check_request <= '0;
      cfg_rsp       <= '0;
    end else begin
      check_request <= '0;
      cfg_rsp       <= config_response[config_c2.qp[2:0]];

      if (ingress_take && drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end

      unique case (config_state)
        CONFIG_IDLE: begin
          if (cfg_req.valid && config_owned) begin
            config_q.valid      <= 1'b1;
            config_q.write      <= cfg_req.write;
            config_q.register_number <= cfg_req.register;
            config_q.qp         <= cfg_req.qp;
            config_q.data       <= cfg_req.data;
            config_q.in_use     <= 1'b0;
            drain_count         <= ingress_count - 4'(ingress_take);
            if (cfg_req.write && cfg_req.register == REG_QP_PSN) begin
              check_request.valid <= 1'b1;
              check_request.qp    <= cfg_req.qp;
              config_state        <= CONFIG_CHECK;
            end else begin
              config_state <= CONFIG_ISSUE;
            end
          end
        end
        // Ingress sets holds_message two cycles after the request and keeps it until the next one,
        // long before the page check returns.
        CONFIG_CHECK: begin
          if (holds_valid) begin
            config_q.in_use     <= holds_page || holds_message;
            config_state        <= CONFIG_ISSUE;
          end
        end
        CONFIG_ISSUE: begin
          if (config_take) begin
            config_state <= CONFIG_WAIT;
          end
        end
        CONFIG_WAIT: begin
          if (config_response[config_c2.qp[2:0]].valid) begin
            config_state <= CONFIG_IDLE;
          end
        end
        default: config_state <= CONFIG_IDLE;
      endcase
    end
  end

  // WINDOW WAIT
  // One QP can be granted in every cycle, so a window operation that cannot
  // ride with its grants (NAK, timeout, search, or an ACK of another QP)
  // takes the slice from the grant once it has waited WINDOW_PATIENCE
  // cycles. The grant then retires as a null grant. A starved sweep still
  // goes first, so it also gets its turn this way. The ingress head goes
  // ahead of a window operation that has waited less, because every slice's
  // updates leave through the one ingress queue.
  localparam int WINDOW_PATIENCE = 4;

  logic [2:0] window_wait;

  always_ff @(posedge clk) begin
    if (!rst_core_n || !window_op.valid || window_take) begin
      window_wait <= '0;
    end else if (window_wait != 3'(WINDOW_PATIENCE)) begin
      window_wait <= window_wait + 1'b1;
    end
  end

  // ISSUE
  // A grant takes its slice first and carries an ingress head and a window
  // ACK of the same QP with it. An ingress head without a grant carries the
  // ACK of its QP in the same way. A slice that has not swept for 16 cycles
  // takes its sweep ahead of the ingress head, window and configuration.
  logic [7:0] grant_aimed;
  logic [7:0] bump_here;
  logic [7:0] grant_here;
  logic [7:0] merge_here;
  logic [7:0] ack_merge_here;
  logic [7:0] ack_ride_here;
  logic [7:0] window_here;
  logic [7:0] ingress_here;
  logic [7:0] config_here;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic ingress_aimed;
      logic free;
      grant_aimed[s]  = init_done && pick_valid && pick_qp[2:0] == 3'(s);
      bump_here[s]    = grant_aimed[s] && window_wait == 3'(WINDOW_PATIENCE) && window_op.qp[2:0] == 3'(s);
      grant_here[s]   = grant_aimed[s] && !bump_here[s];
      ingress_aimed   = init_done && ingress_head_valid && ingress_head.qp[2:0] == 3'(s);
      merge_here[s]   = grant_here[s] && ingress_aimed && ingress_head.qp == pick_qp;
      ack_merge_here[s] = grant_here[s] && window_op.valid && window_op.kind == WINDOW_ACK && window_op.qp == pick_qp;
      free            = init_done && !grant_here[s] && !sweep_urgent[s];
      window_here[s]  = free && window_op.valid && window_op.qp[2:0] == 3'(s)
                        && (!ingress_aimed || window_wait == 3'(WINDOW_PATIENCE));
      ingress_here[s] = free && !window_here[s] && ingress_aimed;
      ack_ride_here[s] = ingress_here[s] && window_op.valid && window_op.kind == WINDOW_ACK
                         && window_op.qp == ingress_head.qp;
      config_here[s]  = free && !window_here[s] && !ingress_here[s] && config_ready && config_q.qp[2:0] == 3'(s);

      issue[s].merged     = merge_here[s];
      issue[s].merged_ack = ack_merge_here[s] || ack_ride_here[s];
      issue[s].merged_start = merge_here[s] && ingress_head.kind == APPEND_MSG_START;
      issue[s].adds       = ingress_here[s] && ingress_head.kind == APPEND_PACKET;
      if (grant_here[s]) begin
        issue[s].kind    = SLICE_GRANT;
        issue[s].address = pick_qp[9:3];
      end else if (window_here[s]) begin
        issue[s].kind    = SLICE_WINDOW;
        issue[s].address = window_op.qp[9:3];
      end else if (ingress_here[s]) begin
        issue[s].kind    = SLICE_INGRESS;
        issue[s].address = ingress_head.qp[9:3];
      end else if (config_here[s]) begin
        issue[s].kind    = SLICE_CONFIG;
        issue[s].address = config_q.qp[9:3];
      end else begin
        issue[s].kind    = SLICE_IDLE;
        issue[s].address = '0;
      end
    end
  end

  assign window_take  = |(window_here | ack_merge_here | ack_ride_here);
  assign ingress_take = |(ingress_here | merge_here);
  assign config_take  = |config_here;

  // OPERATION PAYLOADS
  // At most one operation of each client is in a stage, so its payload
  // travels here and the slices keep only kind and address.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ingress_d  <= '0;
      ingress_c1 <= '0;
      ingress_c2 <= '0;
      window_d   <= '0;
      window_c1  <= '0;
      window_c2  <= '0;
      window_target <= '0;
      config_d   <= '0;
      config_c1  <= '0;
      config_c2  <= '0;
      grant_d    <= '0;
      grant_c1   <= '0;
      grant_c2   <= '0;
    end else begin
      ingress_d.valid <= ingress_take;
      ingress_d.op    <= ingress_head;
      ingress_c1      <= ingress_d;
      ingress_c2      <= ingress_c1;

      window_d       <= window_op;
      window_d.valid <= window_take;
      window_c1      <= window_d;
      window_c2      <= window_c1;
      window_target  <= window_c1.psn + psn_t'(window_c1.kind == WINDOW_ACK);

      config_d       <= config_q;
      config_d.valid <= config_take;
      config_c1      <= config_d;
      config_c2      <= config_c1;

      grant_d.valid  <= init_done && pick_valid;
      grant_d.qp     <= pick_qp;
      grant_d.round  <= round;
      grant_d.merged <= |merge_here;
      grant_d.merged_ack <= |ack_merge_here;
      grant_d.bumped <= |bump_here;
      grant_c1       <= grant_d;
      grant_c2       <= grant_c1;
    end
  end

  // MAP COUNTS
  // One ingress update is issued a cycle, and one grant, so each needs one lane. A packet that rides with
  // a grant is taken by it and counts in neither. A grant that gives its slice to a window operation takes
  // nothing.
  assign grant_take.valid = |grant_here && !(|merge_here && ingress_head.kind == APPEND_PACKET);
  assign grant_take.qp    = pick_qp;

  assign packet_issued.valid = ingress_d.valid && ingress_d.op.kind == APPEND_PACKET && !grant_d.merged;
  assign packet_issued.qp    = ingress_d.op.qp;

  // GRANT LOOKUP (C1)
  // Only the page record is fetched here. The packet geometry comes from it
  // in C2, beside the deficit arithmetic, which is the longer path there.
  // Behind a grant of the same QP the state does not yet hold that grant's
  // result, so the lookup takes the position that the grant moves to.
  typedef struct packed {
    logic          ok;                   // a position was available at the lookup
    logic          from_op;              // the packet is the merged append itself
    page_t         page;
    logic [3:0]    beat;
    grant_record_t record;
  } lookup_t;

  logic [7:0]    grant_c1_slice;
  geometry_t     geometry_q;
  position_t     lookup_position;
  logic          c1_packet;
  logic          c1_from_op;
  page_t         lookup_page;
  grant_record_t record;
  lookup_t       lookup_q;

  always_ff @(posedge clk) begin
    grant_c1_slice <= 8'(grant_d.valid) << grant_d.qp[2:0];
  end

  always_comb begin
    lookup_position = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      lookup_position |= grant_c1_slice[s] ? c1_position[s] : '0;
    end
  end

  logic       predicted;
  logic       lookup_ok;
  logic [3:0] lookup_beat;

  // A grant ahead whose own lookup failed is a null grant and moves nothing,
  // so the lookup behind it reads the state. A prediction from it would fail
  // in turn, and a QP picked in every cycle would then never be granted.
  assign predicted   = lookup_position.behind_grant && geometry_q.ok;
  assign c1_packet   = grant_c1.merged && ingress_c1.op.kind == APPEND_PACKET;
  assign c1_from_op  = !predicted && lookup_position.state == POS_NONE && c1_packet;

  always_comb begin
    if (predicted) begin
      lookup_ok   = geometry_q.ok && (geometry_q.stay || geometry_q.crosses);
      lookup_page = geometry_q.stay ? geometry_q.page : geometry_q.next_page;
      lookup_beat = geometry_q.stay ? geometry_q.next_beat : '0;
    end else begin
      lookup_ok   = lookup_position.state == POS_VALID || c1_from_op;
      lookup_page = c1_from_op ? ingress_c1.op.page : lookup_position.page;
      lookup_beat = c1_from_op ? ingress_c1.op.beat : lookup_position.beat;
    end
  end

  assign grant_page = lookup_page;

  // The append registered last cycle lands in the page records only at the
  // end of this one, and a predicted lookup can also need the append merged
  // into the grant ahead, so both are laid over the record here.
  function automatic grant_record_t overlay(grant_record_t base, page_t page, logic [3:0] beat,
                                            logic [5:0] beats, logic [5:0] last_bytes, logic last,
                                            page_t end_page);
    logic [5:0] beats_less;
    overlay    = base;
    beats_less = beats - 6'd1;
    if (last || end_page != page) begin
      overlay.special      = 1'b1;
      overlay.special_slot = beat[3:2];
      overlay.special_size = {beats_less[3:0], last_bytes - 6'd1};
      overlay.special_last = last;
      overlay.span         = 2'(({2'b00, beat} + beats_less) >> 4);
    end else begin
      overlay.stride = beats[4] ? 2'd2 : (beats[3] ? 2'd1 : 2'd0);
    end
  endfunction

  logic c2_merged_packet;

  assign c2_merged_packet = grant_c2.valid && grant_c2.merged && ingress_c2.op.kind == APPEND_PACKET;

  always_comb begin
    record = grant_record;
    if (page_append.valid && page_append.page == lookup_page) begin
      record = overlay(record, page_append.page, page_append.beat, page_append.beats[5:0],
                       page_append.last_bytes[5:0], page_append.last, page_append.end_page);
    end
    if (page_append.valid && page_append.link && page_append.link_from == lookup_page) begin
      record.next       = page_append.page;
      record.next_valid = 1'b1;
    end
    if (predicted && c2_merged_packet && ingress_c2.op.page == lookup_page) begin
      record = overlay(record, ingress_c2.op.page, ingress_c2.op.beat, ingress_c2.op.beats[5:0],
                       ingress_c2.op.last_bytes[5:0], ingress_c2.op.last, ingress_c2.op.end_page);
    end
  end

  always_ff @(posedge clk) begin
    lookup_q.ok      <= lookup_ok;
    lookup_q.from_op <= c1_from_op;
    lookup_q.page    <= lookup_page;
    lookup_q.beat    <= lookup_beat;
    lookup_q.record  <= record;
  end

  // PACKET GEOMETRY (C2)

  always_comb begin
    logic       special_hit;
    logic       spans;
    logic [4:0] stride_beats;
    logic [4:0] next_beat;

    if (lookup_q.from_op) begin
      special_hit      = ingress_c2.op.last || ingress_c2.op.end_page != ingress_c2.op.page;
      spans            = ingress_c2.op.end_page != ingress_c2.op.page;
      stride_beats     = ingress_c2.op.beats[4:0];
      geometry_q.size  = {ingress_c2.op.beats[5:0] - 6'd1, ingress_c2.op.last_bytes[5:0] - 6'd1};
      geometry_q.first = ingress_c2.op.first;
      geometry_q.last  = ingress_c2.op.last;
    end else begin
      special_hit      = lookup_q.record.special && lookup_q.record.special_slot == lookup_q.beat[3:2];
      spans            = special_hit && lookup_q.record.span != '0;
      stride_beats     = 5'd4 << lookup_q.record.stride;
      geometry_q.size  = special_hit ? {lookup_q.record.span, lookup_q.record.special_size}
                                     : {1'b0, stride_beats - 5'd1, 6'h3F};
      geometry_q.first = lookup_q.record.msg_first && lookup_q.beat == '0;
      geometry_q.last  = special_hit && lookup_q.record.special_last;
    end

    next_beat            = {1'b0, lookup_q.beat} + stride_beats;
    geometry_q.ok        = lookup_q.ok;
    geometry_q.page      = lookup_q.page;
    geometry_q.beat      = lookup_q.beat;
    geometry_q.stay      = !special_hit && !next_beat[4];
    geometry_q.crosses   = !geometry_q.stay && !spans && lookup_q.record.next_valid;
    geometry_q.open_end  = !geometry_q.stay && !spans && !lookup_q.record.next_valid;
    geometry_q.next_page = lookup_q.record.next;
    geometry_q.next_beat = next_beat[3:0];
  end

  // GRANT COMPUTATION (C2)
  // A grant right behind a grant of the same QP takes that grant's result
  // from grant_word_q, which the slice has not yet forwarded.
  logic                        chain_q;
  qp_state_t                   state;
  logic                        c2_packet;
  logic                        c2_from_op;
  offset_t                     ready_now;
  pos_state_t                  held_state;
  page_t                       held_page;
  logic [3:0]                  held_beat;
  logic                        granted;
  offset_t                     nxt_next;
  logic                        new_round;
  logic signed [DEFICIT_W:0]   deficit_wide;
  logic signed [DEFICIT_W:0]   refilled;
  logic signed [DEFICIT_W:0]   base;
  logic signed [DEFICIT_W:0]   charged;
  logic signed [DEFICIT_W-1:0] deficit_next;
  len_t                        length;
  pos_state_t                  next_state;
  page_t                       next_page;
  logic [3:0]                  next_beat;
  logic [7:0]                  opcode;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      chain_q <= 1'b0;
    end else begin
      chain_q <= grant_c1.valid && grant_c2.valid && grant_c1.qp == grant_c2.qp && !grant_c2.bumped && !grant_blocked;
    end
  end

  assign state      = chain_q ? grant_word_q : c2_state[grant_c2.qp[2:0]];
  assign c2_packet  = grant_c2.merged && ingress_c2.op.kind == APPEND_PACKET;
  assign c2_from_op = state.pos_state == POS_NONE && c2_packet;
  assign ready_now  = state.ready + offset_t'(c2_packet);
  assign held_state = c2_from_op ? POS_VALID : state.pos_state;
  assign held_page  = c2_from_op ? ingress_c2.op.page : state.pos_page;
  assign held_beat  = c2_from_op ? ingress_c2.op.beat : state.pos_beat;

  // The lookup was made from the state of the stage before, or from a
  // prediction, so the grant goes ahead only if that position and the source
  // of its geometry still hold in the state now. Otherwise it retires as a
  // null grant and the QP is picked again.
  assign granted = grant_c2.valid && geometry_q.ok && held_state == POS_VALID
                   && held_page == geometry_q.page && held_beat == geometry_q.beat
                   && c2_from_op == lookup_q.from_op && !grant_c2.bumped && !grant_blocked;

  // MERGED ACK (C2)
  // The slice applies the ACK after the append and before the grant. An ACK
  // that stays behind nxt and leaves a ready packet changes no decision of the
  // grant, so the grant goes ahead and its word is shifted by the ACK's step.
  // Any other accepted ACK blocks the grant, which retires as a null grant,
  // and the slice writes its own word.
  psn_t    ack_distance;
  offset_t ack_step;
  logic    ack_ok;
  logic    ack_shift;
  offset_t nxt_acked;
  offset_t nxt_next_acked;
  offset_t max_acked;
  offset_t ready_acked;

  assign ack_distance  = window_target - state.una;
  assign ack_step      = ack_distance[OFFSET_W-1:0];
  assign ack_ok        = grant_c2.merged_ack && ack_distance[PSN_W-1:OFFSET_W] == '0
                         && ack_step != '0 && ack_step <= state.max;
  assign ack_shift     = ack_ok && ack_step <= state.nxt && ack_step != ready_now;
  assign grant_blocked = grant_c2.valid && ack_ok && !ack_shift;

  // The shifted offsets are formed beside the ACK checks and only selected by them.
  assign nxt_acked      = state.nxt - ack_step;
  assign nxt_next_acked = nxt_next - ack_step;
  assign max_acked      = state.max - ack_step;
  assign ready_acked    = ready_now - ack_step;

  assign nxt_next  = state.nxt + 1'b1;
  assign new_round = state.stale || state.stamp != grant_c2.round;
  assign deficit_wide = (DEFICIT_W + 1)'(state.deficit);
  assign refilled  = (deficit_wide < 0 ? deficit_wide : (DEFICIT_W + 1)'(0)) + $signed({2'b00, state.quantum});
  assign base      = new_round ? refilled : deficit_wide;
  assign charged   = base - $signed({6'd0, geometry_q.size}) - (DEFICIT_W + 1)'(1);
  assign length    = len_t'(geometry_q.size) + 1'b1;

  // Grants in flight can overdraw past the floor, so the deficit is clamped there.
  assign deficit_next = charged < -(2 ** (DEFICIT_W - 1)) ? DEFICIT_W'(-(2 ** (DEFICIT_W - 1)))
                                                          : DEFICIT_W'(charged);

  // LINK IN FLIGHT (C2)
  // An append that opens the QP's next message links its page behind the
  // tail. One that left C2 a cycle ago is in page_append and not yet in the
  // record that the lookup read, and a merged one is in C2 now. Either gives
  // the next position here, which saves the grant a search.
  logic  link_landing;
  logic  link_merged;
  page_t link_page;

  assign link_landing = page_append.valid && page_append.link && page_append.link_from == geometry_q.page;
  assign link_merged  = c2_packet && ingress_c2.op.first && state.tail_valid && state.tail == geometry_q.page;
  assign link_page    = link_merged ? ingress_c2.op.page : page_append.page;

  always_comb begin
    next_page = geometry_q.page;
    next_beat = geometry_q.next_beat;
    if (nxt_next == ready_now) begin
      next_state = POS_NONE;
    end else if (geometry_q.stay) begin
      next_state = POS_VALID;
    end else if (geometry_q.crosses) begin
      next_state = POS_VALID;
      next_page  = geometry_q.next_page;
      next_beat  = '0;
    end else if (geometry_q.open_end && (link_landing || link_merged)) begin
      next_state = POS_VALID;
      next_page  = link_page;
      next_beat  = '0;
    end else begin
      next_state = POS_WAIT;
    end
  end

  always_comb begin
    if (geometry_q.first && geometry_q.last) begin
      opcode = OP_READ_ONLY;
    end else if (geometry_q.first) begin
      opcode = OP_READ_FIRST;
    end else if (geometry_q.last) begin
      opcode = OP_READ_LAST;
    end else begin
      opcode = OP_READ_MIDDLE;
    end
  end

  qp_state_t grant_word;

  always_comb begin
    grant_word       = state;
    grant_word.ready = ready_now;
    if (ack_shift) begin
      grant_word.una   = window_target;
      grant_word.nxt   = nxt_acked;
      grant_word.max   = max_acked;
      grant_word.ready = ready_acked;
    end
    if (c2_packet) begin
      grant_word.tail       = ingress_c2.op.end_page;
      grant_word.tail_valid = 1'b1;
      grant_word.msg_done   = ingress_c2.op.last;
    end
    grant_word.pos_page  = held_page;
    grant_word.pos_beat  = held_beat;
    grant_word.pos_state = held_state;
    if (granted) begin
      grant_word.nxt       = ack_shift ? nxt_next_acked : nxt_next;
      if (state.nxt == state.max) begin
        grant_word.max = grant_word.nxt;
      end
      grant_word.timer     = now[16:7];
      grant_word.deficit   = deficit_next;
      grant_word.stamp     = grant_c2.round;
      grant_word.stale     = 1'b0;
      grant_word.pos_page  = next_page;
      grant_word.pos_beat  = next_beat;
      grant_word.pos_state = next_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      grant_word_q <= '0;
    end else begin
      grant_word_q <= grant_word;
    end
  end

  // GRANT OUTPUTS
  // A QP keeps has_data for a few cycles after the grant of its last packet, and can be picked again
  // meanwhile. Such a null grant finds nothing to send and clears the QP's credit, because a QP that
  // holds credit keeps the round open while QPs with a backlog and no credit wait for it.
  credit_stage_t credit_w;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      desc_valid   <= 1'b0;
      desc         <= '0;
      token_debit  <= '0;
      null_retire  <= 1'b0;
      lock_valid   <= 1'b0;
      lock_page    <= '0;
      grant_search <= '0;
      credit_w     <= '0;
      credit_clear <= '0;
    end else begin
      desc_valid      <= granted;
      desc.qp         <= grant_c2.qp;
      desc.psn        <= state.una + psn_t'(state.nxt);
      desc.opcode     <= opcode;
      desc.length     <= length;
      desc.retry      <= state.nxt != state.max;
      desc.page       <= geometry_q.page;
      desc.beat       <= geometry_q.beat;
      desc.beats      <= {1'b0, geometry_q.size[11:6]} + 7'd1;
      desc.last_bytes <= {1'b0, geometry_q.size[5:0]} + 7'd1;

      token_debit.valid  <= granted;
      token_debit.qp     <= grant_c2.qp;
      token_debit.length <= length;

      null_retire <= grant_c2.valid && !granted;
      lock_valid  <= granted;
      lock_page   <= geometry_q.page;

      grant_search.valid <= granted && next_state == POS_WAIT;
      grant_search.qp    <= grant_c2.qp;

      credit_w.valid   <= granted || (grant_c2.valid && held_state == POS_NONE);
      credit_w.empty   <= !granted;
      credit_w.qp      <= grant_c2.qp;
      credit_w.round   <= grant_c2.round;
      credit_w.deficit <= deficit_next;

      for (int s = 0; s < NUM_SLICES; s++) begin
        credit_clear[s].valid <= credit_w.valid && credit_w.qp[2:0] == 3'(s)
                                 && (credit_w.deficit <= 0 || credit_w.empty);
        credit_clear[s].qp    <= credit_w.qp;
        credit_clear[s].round <= credit_w.round;
      end
    end
  end

  // SLICE RESULTS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      page_append   <= '0;
      mtu_valid     <= 1'b0;
      mtu_qp        <= '0;
      mtu_code      <= '0;
      window_result <= '0;
      sweep_report  <= '0;
    end else begin
      page_append       <= append_write[ingress_c2.op.qp[2:0]];
      page_append.valid <= ingress_c2.valid && append_write[ingress_c2.op.qp[2:0]].valid;
      mtu_valid         <= ingress_c2.valid && mtu_answer_valid[ingress_c2.op.qp[2:0]];
      mtu_qp            <= ingress_c2.op.qp;
      mtu_code          <= mtu_answer[ingress_c2.op.qp[2:0]];
      window_result     <= slice_window_result[window_c2.qp[2:0]];
      sweep_report      <= slice_sweep_report;
    end
  end

endmodule
