// South port: packet read sequencing, bank read mux and output buffer.
module rrs_egress
  import rrs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              desc_valid,
  input  packet_desc_t      desc,
  output logic              packet_started,
  output page_t [1:0]       lookup_page,
  input  page_t [1:0]       lookup_next,
  input  logic [1:0]        lookup_next_valid,
  input  bank_t [1:0]       lookup_bank,
  output logic              unlock_valid,
  output page_t             unlock_page,
  output logic [7:0]        bank_read_valid,
  output logic [7:0]        bank_read_address,
  input  logic [7:0]        bank_read_blocked,
  input  logic [7:0][511:0] bank_read_data,
  output logic              tx_tvalid,
  input  logic              tx_tready,
  output logic [511:0]      tx_tdata,
  output logic [63:0]       tx_tkeep,
  output logic              tx_tlast,
  output logic [63:0]       tx_tuser
);

  // Beats between their first read and the port. Reads land four cycles after they are chosen, so five
  // places keep one beat a cycle without looking at tx_tready.
  localparam int OUT_PLACES = 5;
  localparam int FIFO_DEPTH = OUT_PLACES - 1;

  typedef struct packed {
    qp_t        qp;
    psn_t       psn;
    logic [7:0] opcode;
    len_t       length;
    logic       retry;
  } user_t;

  typedef struct packed {
    user_t      user;
    logic [6:0] last_bytes;
  } packet_tag_t;

  typedef struct packed {
    packet_tag_t packet;
    logic        first;
    logic        last;
  } beat_tag_t;

  typedef struct packed {
    logic [7:0] bank;                             // one-hot, zero when idle
    logic [7:0] address;
    page_t      first_page;
    beat_tag_t  tag;
  } read_t;

  typedef struct packed {
    logic [511:0] data;
    beat_tag_t    tag;
  } beat_t;

  // DESCRIPTOR QUEUE
  packet_desc_t desc_q [GRANT_LIMIT];
  packet_desc_t desc_d [GRANT_LIMIT];
  logic [3:0]   desc_count_q;
  packet_desc_t candidate;
  logic         candidate_valid;
  logic         start;
  logic         queue_pop;
  logic         queue_push;
  logic [3:0]   queue_slot;

  assign candidate = desc_count_q != 4'd0 ? desc_q[0] : desc;
  assign candidate_valid = desc_count_q != 4'd0 || desc_valid;
  assign queue_pop = start && desc_count_q != 4'd0;
  assign queue_push = desc_valid && !(start && desc_count_q == 4'd0);
  assign queue_slot = desc_count_q - {3'd0, queue_pop};

  always_comb begin
    for (int i = 0; i < GRANT_LIMIT; i++) begin
      desc_d[i] = desc_q[i];
    end
    if (queue_pop) begin
      for (int i = 0; i < GRANT_LIMIT - 1; i++) begin
        desc_d[i] = desc_q[i + 1];
      end
    end
    if (queue_push) begin
      desc_d[queue_slot[2:0]] = desc;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < GRANT_LIMIT; i++) begin
      desc_q[i] <= desc_d[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      desc_count_q <= '0;
    end else begin
      desc_count_q <= queue_slot + {3'd0, queue_push};
    end
  end

  // READ SEQUENCER
  logic        packet_active_q;
  page_t       packet_page_q;                     // page of the next read
  logic [3:0]  packet_beat_q;
  logic [6:0]  packet_left_q;                     // beats still to read, the next included
  page_t       packet_first_page_q;
  packet_tag_t packet_tag_q;

  logic [2:0]  admitted_q;                        // beats read or being read and not yet sent
  logic        room;
  logic        replay;
  logic        link_wait;
  logic        issue;
  page_t       source_page;
  logic [3:0]  source_beat;
  logic [6:0]  source_left;
  page_t       source_next;
  logic        source_next_valid;
  bank_t       source_bank;
  packet_tag_t start_tag;
  read_t       new_read;

  read_t       t0_q;                              // on the bank ports now
  logic        t0_valid_q;
  read_t       t1_q;                              // in the macros
  logic        t1_valid_q;
  logic        t1_blocked_q;
  logic        t1_cancelled_q;
  read_t       slot_q;
  logic        slot_valid_q;

  assign lookup_page[0] = candidate.page;
  assign lookup_page[1] = packet_page_q;

  assign source_page = packet_active_q ? packet_page_q : candidate.page;
  assign source_beat = packet_active_q ? packet_beat_q : candidate.beat;
  assign source_left = packet_active_q ? packet_left_q : candidate.beats;
  assign source_next = packet_active_q ? lookup_next[1] : lookup_next[0];
  assign source_next_valid = packet_active_q ? lookup_next_valid[1] : lookup_next_valid[0];
  assign source_bank = (packet_active_q ? lookup_bank[1] : lookup_bank[0]) + source_beat[2:0];

  // A read that found its word still in a write buffer is sent again two cycles later, together with the
  // read issued behind it, because the blocked flag comes back registered.
  assign replay = t1_valid_q && t1_blocked_q && !t1_cancelled_q;
  assign room = admitted_q < 3'(OUT_PLACES);
  assign link_wait = source_beat == 4'd15 && source_left != 7'd1 && !source_next_valid;
  assign issue = !replay && !slot_valid_q && room && (packet_active_q || candidate_valid) && !link_wait;
  assign start = issue && !packet_active_q;

  assign start_tag.user.qp = candidate.qp;
  assign start_tag.user.psn = candidate.psn;
  assign start_tag.user.opcode = candidate.opcode;
  assign start_tag.user.length = candidate.length;
  assign start_tag.user.retry = candidate.retry;
  assign start_tag.last_bytes = candidate.last_bytes;

  always_comb begin
    new_read.bank = 8'd0;
    new_read.bank[source_bank] = 1'b1;
    new_read.address = {source_page, source_beat[3]};
    new_read.first_page = packet_active_q ? packet_first_page_q : candidate.page;
    new_read.tag.packet = packet_active_q ? packet_tag_q : start_tag;
    new_read.tag.first = !packet_active_q;
    new_read.tag.last = source_left == 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      packet_active_q <= 1'b0;
    end else if (issue) begin
      packet_active_q <= source_left != 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      packet_page_q <= source_beat == 4'd15 ? source_next : source_page;
      packet_beat_q <= source_beat + 4'd1;
      packet_left_q <= source_left - 7'd1;
      packet_first_page_q <= new_read.first_page;
      packet_tag_q <= new_read.tag.packet;
    end
  end

  // BANK READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      t0_valid_q <= 1'b0;
      t0_q.bank <= 8'd0;
      t1_valid_q <= 1'b0;
      t1_blocked_q <= 1'b0;
      t1_cancelled_q <= 1'b0;
      slot_valid_q <= 1'b0;
      packet_started <= 1'b0;
    end else begin
      t0_valid_q <= replay || slot_valid_q || issue;
      if (replay) begin
        t0_q <= t1_q;
      end else if (slot_valid_q) begin
        t0_q <= slot_q;
      end else if (issue) begin
        t0_q <= new_read;
      end else begin
        t0_q.bank <= 8'd0;
      end
      t1_valid_q <= t0_valid_q;
      t1_blocked_q <= |bank_read_blocked;
      t1_cancelled_q <= replay;
      slot_valid_q <= replay && t0_valid_q;
      packet_started <= start;
    end
  end

  always_ff @(posedge clk) begin
    t1_q <= t0_q;
    if (replay) begin
      slot_q <= t0_q;
    end
  end

  assign bank_read_valid = t0_q.bank;
  assign bank_read_address = t0_q.address;

  // UNLOCK
  logic t1_done;

  assign t1_done = t1_valid_q && !t1_blocked_q && !t1_cancelled_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      unlock_valid <= 1'b0;
    end else begin
      unlock_valid <= t1_done && t1_q.tag.last;
    end
  end

  always_ff @(posedge clk) begin
    unlock_page <= t1_q.first_page;
  end

  // BANK READ MUX
  logic       t2_valid_q;
  logic [7:0] t2_bank_q;
  beat_tag_t  t2_tag_q;
  beat_t      landing;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      t2_valid_q <= 1'b0;
    end else begin
      t2_valid_q <= t1_done;
    end
  end

  always_ff @(posedge clk) begin
    t2_bank_q <= t1_q.bank;
    t2_tag_q <= t1_q.tag;
  end

  always_comb begin
    landing.data = '0;
    for (int b = 0; b < 8; b++) begin
      landing.data = landing.data | (bank_read_data[b] & {512{t2_bank_q[b]}});
    end
    landing.tag = t2_tag_q;
  end

  // OUTPUT BUFFER
  beat_t        fifo_q [FIFO_DEPTH];
  logic [1:0]   fifo_write_q;
  logic [1:0]   fifo_read_q;
  logic [2:0]   fifo_count_q;
  logic         out_valid_q;
  logic [511:0] out_data_q;
  user_t        out_user_q;
  logic         out_first_q;
  logic         out_last_q;
  logic [63:0]  out_keep_q;
  logic         send;
  logic         out_load;
  logic         from_fifo;
  logic         to_fifo;
  logic         out_fill;
  beat_t        out_next;
  logic [63:0]  keep_next;

  assign send = out_valid_q && tx_tready;
  assign out_load = !out_valid_q || send;
  assign from_fifo = out_load && fifo_count_q != 3'd0;
  assign to_fifo = t2_valid_q && !(out_load && fifo_count_q == 3'd0);
  assign out_fill = out_load && (fifo_count_q != 3'd0 || t2_valid_q);
  assign out_next = from_fifo ? fifo_q[fifo_read_q] : landing;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      keep_next[i] = !out_next.tag.last || 7'(i) < out_next.tag.packet.last_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (to_fifo) begin
      fifo_q[fifo_write_q] <= landing;
    end
  end

  always_ff @(posedge clk) begin
    if (out_fill) begin
      out_data_q <= out_next.data;
    end
    if (!rst_core_n) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
      out_valid_q <= 1'b0;
      out_user_q <= '0;
      out_first_q <= 1'b0;
      out_last_q <= 1'b0;
      out_keep_q <= '0;
      admitted_q <= '0;
    end else begin
      if (to_fifo) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (from_fifo) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + {2'd0, to_fifo} - {2'd0, from_fifo};
      if (out_load) begin
        out_valid_q <= out_fill;
      end
      if (out_fill) begin
        out_user_q <= out_next.tag.packet.user;
        out_first_q <= out_next.tag.first;
        out_last_q <= out_next.tag.last;
        out_keep_q <= keep_next;
      end
      admitted_q <= admitted_q + {2'd0, issue} - {2'd0, send};
    end
  end

  // SOUTH PORT
  assign tx_tvalid = out_valid_q && rst_core_n;
  assign tx_tdata = out_data_q;
  assign tx_tkeep = out_keep_q;
  assign tx_tlast = out_last_q;
  assign tx_tuser = {1'b0, out_first_q, out_user_q.retry, out_user_q.length, out_user_q.opcode,
                     out_user_q.psn, 6'd0, out_user_q.qp};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(queue_push && queue_slot == 4'(GRANT_LIMIT)));
      assert (!(to_fifo && fifo_count_q == 3'(FIFO_DEPTH) && !from_fifo));
    end
  end

endmodule
