// North port: message parsing, packet cutting, page requests and bank write steering.
module rrs_ingress
  import rrs_pkg::*;
(
  input  logic            clk,
  input  logic            rst_core_n,
  input  logic            ready_enable,
  input  logic            dma_tvalid,
  output logic            dma_tready,
  input  logic [511:0]    dma_tdata,
  input  logic [63:0]     dma_tkeep,
  input  logic            dma_tlast,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     dma_tuser,              // bits 62:10 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]      bank_write_valid,
  output logic [7:0]      bank_write_address,
  output logic [511:0]    bank_write_data,
  input  logic [7:0][1:0] bank_write_pending,
  input  logic            free_valid,
  input  page_t           free_page,
  output page_alloc_t     page_alloc,
  output page_link_t      page_link,
  output page_close_t     page_close,
  output logic            append_valid,
  output append_op_t      append_op,
  input  logic [7:0]      append_ready,
  input  logic            mtu_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  qp_t             mtu_qp,                 // answers come back in message order
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]      mtu_code,
  input  logic            config_valid,
  input  qp_t             config_qp,
  output logic            holds_message,          // a message of config_qp waits in the input buffer
  output logic            drop_beat
);

  localparam int LOG_DEPTH = 8;
  localparam int OP_DEPTH = 4;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic         sof;
    qp_t          qp;
  } beat_t;

  typedef struct packed {
    page_t      page;
    qp_t        qp;
    logic [4:0] beats;                            // beats handed to the banks, 1..16
    logic       closed;
    logic       msg_end;
    logic       single;                           // one-beat message, no MTU answer
    logic [6:0] end_bytes;
  } log_entry_t;

  // SKID BUFFER
  beat_t      skid0_q;
  beat_t      skid1_q;
  logic [1:0] skid_count_q;
  logic       ready_q;
  beat_t      incoming;
  beat_t      head;
  logic       head_valid;
  logic       accept;
  logic       pop;
  logic [1:0] skid_after_pop;
  logic [1:0] skid_count_d;

  assign dma_tready = ready_q && rst_core_n && ready_enable;
  assign accept = dma_tvalid && dma_tready;

  assign incoming.data = dma_tdata;
  assign incoming.keep = dma_tkeep;
  assign incoming.last = dma_tlast;
  assign incoming.sof = dma_tuser[63];
  assign incoming.qp = dma_tuser[QP_W-1:0];

  assign head = skid0_q;
  assign head_valid = skid_count_q != 2'd0;
  assign skid_after_pop = skid_count_q - {1'b0, pop};
  assign skid_count_d = skid_after_pop + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      skid_count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_d;
      ready_q <= skid_count_d != 2'd2;
    end
  end

  // dma_tvalid arrives late in the cycle, so it enables neither entry: an entry that is free after this
  // cycle takes the port's beat whether or not one is accepted, and it is read only once the count says
  // that it holds one.
  always_ff @(posedge clk) begin
    if (pop && skid_count_q == 2'd2) begin
      skid0_q <= skid1_q;
    end else if (skid_after_pop == 2'd0) begin
      skid0_q <= incoming;
    end
    if (skid_after_pop == 2'd1) begin
      skid1_q <= incoming;
    end
  end

  // MESSAGE STATE
  logic       in_message_q;
  page_t      page_q;                             // page that takes the next beat
  qp_t        qp_q;
  logic [4:0] page_beat_q;                        // beats already in page_q
  bank_t      next_bank_q;                        // bank of the next beat, also the start of a new page
  logic [7:0] room_q;                             // bank can take a write in the next cycle

  logic       discard;
  logic       need_page;
  logic [3:0] log_count_q;
  logic [2:0] op_count_q;
  logic       cut_valid_q;                        // packet_fields_q waits for the operation queue
  logic       start_room;
  logic       steer;
  logic       take_page;
  logic       single_beat;
  logic       ask_mtu;
  qp_t        message_qp;
  page_t      write_page;
  logic [3:0] write_beat;
  logic       page_ends;
  logic [6:0] keep_bytes;
  logic [7:0] write_onehot;

  assign discard = !in_message_q && !head.sof;
  assign need_page = !in_message_q || page_beat_q == 5'd16;
  assign start_room = op_count_q + {2'd0, cut_valid_q} < 3'(OP_DEPTH);

  // A one-beat message is one packet at every MTU, so it sends no message start and waits for no answer.
  assign single_beat = !in_message_q && head.last;

  // STEER DECISION
  assign steer = head_valid
              && !discard
              && (!need_page || (free_valid && log_count_q != 4'(LOG_DEPTH)))
              && (in_message_q || head.last || start_room)
              && room_q[next_bank_q];
  assign pop = head_valid && (discard || steer);
  assign take_page = steer && need_page;
  assign ask_mtu = steer && !in_message_q && !head.last;

  assign message_qp = in_message_q ? qp_q : head.qp;
  assign write_page = need_page ? free_page : page_q;
  assign write_beat = need_page ? 4'd0 : page_beat_q[3:0];
  assign page_ends = head.last || write_beat == 4'd15;

  always_comb begin
    keep_bytes = 7'd0;
    for (int i = 0; i < 64; i++) begin
      keep_bytes = keep_bytes + {6'd0, head.keep[i]};
    end
  end

  always_comb begin
    write_onehot = 8'd0;
    write_onehot[next_bank_q] = steer;
  end

  assign page_alloc.valid = take_page;
  assign page_alloc.qp = message_qp;
  assign page_alloc.start_bank = next_bank_q;
  assign page_alloc.msg_start = !in_message_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      in_message_q <= 1'b0;
      next_bank_q <= '0;
    end else if (steer) begin
      in_message_q <= !head.last;
      page_q <= write_page;
      qp_q <= message_qp;
      page_beat_q <= {1'b0, write_beat} + 5'd1;
      next_bank_q <= next_bank_q + 3'd1;
    end
  end

  // ARRIVING MESSAGES
  // A message owns no page until its first beat leaves the input buffer, so the QP_PSN check of the
  // context cannot see it. Each configuration request is compared here with the message starts that
  // wait in the buffer. A beat behind the head starts a message only if the head ends one or is dropped.
  logic config_valid_q;
  qp_t  config_qp_q;
  logic head_starts;
  logic second_starts;

  assign head_starts   = head_valid && !in_message_q && head.sof;
  assign second_starts = skid_count_q == 2'd2 && skid1_q.sof && (head.last || discard);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      config_valid_q <= 1'b0;
      holds_message <= 1'b0;
    end else begin
      config_valid_q <= config_valid;
      if (config_valid_q) begin
        holds_message <= (head_starts && head.qp == config_qp_q)
                         || (second_starts && skid1_q.qp == config_qp_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      config_qp_q <= config_qp;
    end
  end

  // BANK WRITES
  // The pending counts arrive a cycle late, so a bank is free for the next write only if its count plus
  // the write now on the bus and the one being steered is at most one.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      bank_write_valid <= 8'd0;
      room_q <= 8'hFF;
    end else begin
      bank_write_valid <= write_onehot;
      for (int b = 0; b < 8; b++) begin
        room_q[b] <= {1'b0, bank_write_pending[b]} + {2'd0, bank_write_valid[b]} + {2'd0, write_onehot[b]} <= 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address <= {write_page, write_beat[3]};
    bank_write_data <= head.data;
  end

  // PAGE RECORDS
  // A close names the page and beat of the write now on the bus, so it reuses the write address flops.
  logic       close_valid_q;
  logic       close_msg_end_q;
  logic [2:0] close_beat_q;
  logic [6:0] close_bytes_q;

  always_ff @(posedge clk) begin
    page_link.from <= page_q;
    page_link.to <= free_page;
    close_msg_end_q <= head.last;
    close_beat_q <= write_beat[2:0];
    close_bytes_q <= keep_bytes;
    if (!rst_core_n) begin
      page_link.valid <= 1'b0;
      close_valid_q <= 1'b0;
      drop_beat <= 1'b0;
    end else begin
      page_link.valid <= take_page && in_message_q;
      close_valid_q <= steer && page_ends;
      drop_beat <= head_valid && discard;
    end
  end

  assign page_close.valid = close_valid_q;
  assign page_close.page = bank_write_address[7:1];
  assign page_close.msg_end = close_msg_end_q;
  assign page_close.end_beat = {bank_write_address[0], close_beat_q};
  assign page_close.end_bytes = close_bytes_q;

  // PAGE LOG
  // Every page of a message waits here until the cutter has passed it, because packets can be cut only
  // after the MTU answer of their message is back.
  log_entry_t log_q [LOG_DEPTH];
  logic [2:0] log_write_q;
  logic [2:0] log_read_q;
  logic [2:0] log_index;
  log_entry_t entry;
  logic       entry_valid;
  logic       log_pop;

  assign log_index = need_page ? log_write_q : log_write_q - 3'd1;

  always_ff @(posedge clk) begin
    if (steer) begin
      log_q[log_index].page <= write_page;
      log_q[log_index].qp <= message_qp;
      log_q[log_index].beats <= {1'b0, write_beat} + 5'd1;
      log_q[log_index].closed <= page_ends;
      log_q[log_index].msg_end <= head.last;
      log_q[log_index].single <= single_beat;
      log_q[log_index].end_bytes <= keep_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      log_write_q <= '0;
      log_read_q <= '0;
      log_count_q <= '0;
    end else begin
      if (take_page) begin
        log_write_q <= log_write_q + 3'd1;
      end
      if (log_pop) begin
        log_read_q <= log_read_q + 3'd1;
      end
      log_count_q <= log_count_q + {3'd0, take_page} - {3'd0, log_pop};
    end
  end

  assign entry = log_q[log_read_q];
  assign entry_valid = log_count_q != 4'd0;

  // MTU ANSWERS
  logic [2:0] mtu_fifo_q [LOG_DEPTH];
  logic [2:0] mtu_write_q;
  logic [2:0] mtu_read_q;
  logic [3:0] mtu_count_q;
  logic       mtu_loaded_q;
  logic [2:0] mtu_loaded_code_q;
  logic       mtu_ready;
  logic [2:0] code;
  logic       mtu_take;

  assign mtu_ready = mtu_loaded_q || mtu_count_q != 4'd0 || entry.single;
  assign code = entry.single ? 3'd0 : (mtu_loaded_q ? mtu_loaded_code_q : mtu_fifo_q[mtu_read_q]);

  always_ff @(posedge clk) begin
    if (mtu_valid) begin
      mtu_fifo_q[mtu_write_q] <= mtu_code;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      mtu_write_q <= '0;
      mtu_read_q <= '0;
      mtu_count_q <= '0;
    end else begin
      if (mtu_valid) begin
        mtu_write_q <= mtu_write_q + 3'd1;
      end
      if (mtu_take) begin
        mtu_read_q <= mtu_read_q + 3'd1;
      end
      mtu_count_q <= mtu_count_q + {3'd0, mtu_valid} - {3'd0, mtu_take};
    end
  end

  // PACKET CUTTER
  logic [4:0] cut_beat_q;                         // next beat of the head page not yet in a packet
  logic       spanning_q;                         // current packet began in an earlier page
  logic [6:0] span_beats_q;                       // its beats in earlier pages
  logic [6:0] span_left_q;                        // beats it still needs
  page_t      span_page_q;
  logic [3:0] span_beat_q;
  logic       first_packet_q;
  logic [$bits(append_op_t)-2:0] packet_fields_q; // append_op_t below its kind bit

  logic [6:0] mtu_beats;
  logic [6:0] need;
  logic [4:0] available;
  logic       complete;
  logic       exact;
  logic       crosses;
  logic       cut_go;
  logic       emit;
  logic       packet_last;
  logic       cut_push;
  logic [$bits(append_op_t)-2:0] packet_fields;

  // A packet ends in the head page when the beats it still needs are no more than the page holds past
  // cut_beat_q. The compare is made on two terms that are formed in parallel, so it waits on no adder chain.
  assign mtu_beats = code[2] ? 7'd64 : 7'd4 << code[1:0];
  assign need = spanning_q ? span_left_q : mtu_beats;
  assign available = entry.beats - cut_beat_q;
  assign complete = need <= {2'd0, available};
  assign exact = need == {2'd0, available};
  assign crosses = entry.closed && !entry.msg_end && !complete;
  assign packet_last = entry.closed && entry.msg_end && (exact || !complete);

  assign cut_push = cut_valid_q && op_count_q < 3'(OP_DEPTH);
  assign cut_go = entry_valid && mtu_ready && (complete || entry.closed) && (crosses || !cut_valid_q || cut_push);
  assign emit = cut_go && !crosses;
  assign log_pop = cut_go && entry.closed && (exact || !complete);
  assign mtu_take = cut_go && !mtu_loaded_q && !entry.single;

  // FIELDS OF APPEND_PACKET
  // These are the fields of append_op_t below its kind, in their order, so the constant kind has no flop.
  assign packet_fields = {entry.qp,
                          spanning_q ? span_page_q : entry.page,
                          spanning_q ? span_beat_q : cut_beat_q[3:0],
                          complete ? mtu_beats : span_beats_q + {2'd0, available},
                          packet_last ? entry.end_bytes : 7'd64,
                          first_packet_q,
                          packet_last,
                          entry.page};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cut_beat_q <= '0;
      spanning_q <= 1'b0;
      span_beats_q <= '0;
      first_packet_q <= 1'b1;
      mtu_loaded_q <= 1'b0;
      cut_valid_q <= 1'b0;
    end else begin
      if (cut_go) begin
        if (crosses) begin
          spanning_q <= 1'b1;
          span_beats_q <= span_beats_q + {2'd0, available};
          cut_beat_q <= '0;
        end else begin
          spanning_q <= 1'b0;
          span_beats_q <= '0;
          first_packet_q <= packet_last;
          cut_beat_q <= log_pop ? 5'd0 : cut_beat_q + need[4:0];
        end
        mtu_loaded_q <= !(emit && packet_last);
      end
      cut_valid_q <= emit || (cut_valid_q && !cut_push);
    end
  end

  always_ff @(posedge clk) begin
    if (mtu_take) begin
      mtu_loaded_code_q <= mtu_fifo_q[mtu_read_q];
    end
    if (cut_go && crosses) begin
      span_left_q <= need - {2'd0, available};
      if (!spanning_q) begin
        span_page_q <= entry.page;
        span_beat_q <= cut_beat_q[3:0];
      end
    end
    if (emit) begin
      packet_fields_q <= packet_fields;
    end
  end

  // OPERATION QUEUE
  // The cutter's packet is older than a message start steered in the same cycle, so it goes in first.
  // A message start is refused while the cutter holds a packet that would take the last place.
  append_op_t op_q [OP_DEPTH];
  append_op_t op_d [OP_DEPTH];
  append_op_t start_op;
  logic       op_pop;
  logic [2:0] op_slot;

  assign start_op.kind = APPEND_MSG_START;
  assign start_op.qp = head.qp;
  assign start_op.page = free_page;
  assign start_op.beat = '0;
  assign start_op.beats = '0;
  assign start_op.last_bytes = '0;
  assign start_op.first = 1'b0;
  assign start_op.last = 1'b0;
  assign start_op.end_page = '0;

  assign op_pop = op_count_q != 3'd0 && append_ready[op_q[0].qp[2:0]];
  assign append_valid = op_pop;
  assign append_op = op_q[0];

  always_comb begin
    for (int i = 0; i < OP_DEPTH; i++) begin
      op_d[i] = op_q[i];
    end
    if (op_pop) begin
      for (int i = 0; i < OP_DEPTH - 1; i++) begin
        op_d[i] = op_q[i + 1];
      end
    end
    op_slot = op_count_q - {2'd0, op_pop};
    if (cut_push) begin
      op_d[op_slot[1:0]] = {APPEND_PACKET, packet_fields_q};
      op_slot = op_slot + 3'd1;
    end
    if (ask_mtu) begin
      op_d[op_slot[1:0]] = start_op;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OP_DEPTH; i++) begin
      op_q[i] <= op_d[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      op_count_q <= '0;
    end else begin
      op_count_q <= op_count_q - {2'd0, op_pop} + {2'd0, cut_push} + {2'd0, ask_mtu};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(mtu_valid && mtu_count_q == 4'(LOG_DEPTH)));
    end
  end

endmodule
