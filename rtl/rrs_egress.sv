// South port: packet read sequencing, read bus merge and output register.
module rrs_egress
  import rrs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              scan_en,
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
  input  logic [511:0]      read_bus_west,
  input  logic [511:0]      read_bus_east,
  output logic              tx_tvalid,
  input  logic              tx_tready,
  output logic [511:0]      tx_tdata,
  output logic [63:0]       tx_tkeep,
  output logic              tx_tlast,
  output logic [63:0]       tx_tuser
);

  // A read reaches the output register four cycles after it is issued, and a credit comes back in the
  // cycle its beat leaves the port, so four credits keep one beat a cycle and three of them can land
  // while the port is stalled.
  localparam int SKID_DEPTH = 3;
  localparam int CREDITS    = SKID_DEPTH + 1;
  localparam int TAG_DEPTH  = CREDITS;           // packets started whose first beat has not reached the port

  // The four opcodes differ in their two low bits, so only those are kept.
  typedef struct packed {
    qp_t        qp;
    psn_t       psn;
    logic [1:0] opcode;
    len_t       length;
    logic       retry;
  } tag_t;

  typedef struct packed {
    tag_t       tag;
    page_t      page;
    logic [3:0] beat;
  } queued_t;

  typedef struct packed {
    page_t      page;
    logic [3:0] beat;
    logic       last;                            // one beat only
  } head_t;

  typedef struct packed {
    logic [7:0] bank;                            // one-hot, zero when idle
    logic [7:0] address;
    page_t      first_page;
    logic       first;
    logic       last;
  } read_t;

  function automatic head_t head_of(queued_t entry);
    return '{page: entry.page, beat: entry.beat, last: entry.tag.length <= len_t'(64)};
  endfunction

  function automatic logic [7:0] opcode_of(logic [1:0] code);
    case (code)
      OP_READ_FIRST[1:0]:  return OP_READ_FIRST;
      OP_READ_MIDDLE[1:0]: return OP_READ_MIDDLE;
      OP_READ_LAST[1:0]:   return OP_READ_LAST;
      default:             return OP_READ_ONLY;
    endcase
  endfunction

  // DESCRIPTOR QUEUE
  queued_t [GRANT_LIMIT-1:0] queue_entry;
  logic [2:0]                queue_read_q;
  logic [2:0]                queue_write_q;
  logic [3:0]                queue_count_q;
  logic [GRANT_LIMIT-1:0]    queue_clk;
  queued_t                   incoming;
  tag_t                      candidate;
  head_t                     head_q;            // early copy of the oldest entry's read fields
  head_t                     candidate_head;
  logic                      candidate_valid;
  logic                      start;
  logic                      queue_pop;
  logic                      queue_push;

  assign incoming.tag.qp     = desc.qp;
  assign incoming.tag.psn    = desc.psn;
  assign incoming.tag.opcode = desc.opcode[1:0];
  assign incoming.tag.length = desc.length;
  assign incoming.tag.retry  = desc.retry;
  assign incoming.page       = desc.page;
  assign incoming.beat       = desc.beat;

  assign candidate = queue_count_q != 4'd0 ? queue_entry[queue_read_q].tag : incoming.tag;
  assign candidate_head = queue_count_q != 4'd0 ? head_q : head_of(incoming);
  assign candidate_valid = queue_count_q != 4'd0 || desc_valid;
  assign queue_pop = start && queue_count_q != 4'd0;
  assign queue_push = desc_valid && !(start && queue_count_q == 4'd0);

  // The write slot takes every descriptor, also one that bypasses the queue, since start and with it
  // tx_tready come too late for the clock gates. The slot is free then (the queue is empty), and a
  // full queue takes a descriptor only while it pops its head from that slot (assertion below).
  for (genvar slot = 0; slot < GRANT_LIMIT; slot++) begin : u_queue_gen
    queued_t entry_q;

    rrs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((desc_valid && queue_write_q == 3'(slot)) || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[slot])
    );

    always_ff @(posedge queue_clk[slot]) begin
      entry_q <= incoming;
    end

    assign queue_entry[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      queue_read_q <= queue_read_q + {2'd0, queue_pop};
      queue_write_q <= queue_write_q + {2'd0, queue_push};
      queue_count_q <= queue_count_q + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  // The pop depends on tx_tready, so both possible heads are read out before it.
  head_t head_kept;
  head_t head_after_pop;

  assign head_kept = queue_count_q == 4'd0 ? head_of(incoming) : head_of(queue_entry[queue_read_q]);
  assign head_after_pop = queue_count_q == 4'd1 ? head_of(incoming) : head_of(queue_entry[queue_read_q + 3'd1]);

  always_ff @(posedge clk) begin
    head_q <= queue_pop ? head_after_pop : head_kept;
  end

  // READ SEQUENCER
  logic        packet_active_q;
  page_t       packet_page_q;                    // page of the next read
  logic [3:0]  packet_beat_q;
  logic [5:0]  packet_more_q;                    // beats after the next read
  page_t       packet_first_page_q;

  logic [2:0]  admitted_q;                       // beats issued and not yet sent
  logic        out_valid_q;
  logic        send;
  logic        room;
  logic        replay;
  logic        link_wait;
  logic        issue;
  logic [5:0]  candidate_more;
  page_t       source_page;
  logic [3:0]  source_beat;
  logic        source_last;
  page_t       source_next;
  logic        source_next_valid;
  bank_t       source_bank;
  read_t       new_read;

  read_t       t0_q;                             // on the bank ports now
  logic        t0_valid_q;
  read_t       t1_q;                             // in the macros
  logic        t1_valid_q;
  logic        t1_blocked_q;
  logic        t1_cancelled_q;
  read_t       slot_q;
  logic        slot_valid_q;

  assign lookup_page[0] = candidate_head.page;
  assign lookup_page[1] = packet_page_q;

  // A packet of L bytes has (L - 1) / 64 beats after its first one.
  assign candidate_more = 6'((candidate.length - len_t'(65)) >> 6);

  assign source_page = packet_active_q ? packet_page_q : candidate_head.page;
  assign source_beat = packet_active_q ? packet_beat_q : candidate_head.beat;
  assign source_last = packet_active_q ? packet_more_q == 6'd0 : candidate_head.last;
  assign source_next = packet_active_q ? lookup_next[1] : lookup_next[0];
  assign source_next_valid = packet_active_q ? lookup_next_valid[1] : lookup_next_valid[0];
  assign source_bank = packet_active_q ? lookup_bank[1] : lookup_bank[0];

  // A read that found its word still in a write buffer is sent again two cycles later, together with the
  // read issued behind it, because the blocked flag comes back registered.
  assign replay = t1_valid_q && t1_blocked_q && !t1_cancelled_q;
  assign send = out_valid_q && tx_tready;
  assign room = admitted_q != 3'(CREDITS) || send;
  assign link_wait = source_beat == 4'd15 && !source_last && !source_next_valid;
  assign issue = !replay && !slot_valid_q && room && (packet_active_q || candidate_valid) && !link_wait;
  assign start = issue && !packet_active_q;

  // Beat b of a page goes to bank (start + b) mod 8. The compare is written against the early beat so that
  // the late start bank from the page records passes one equality only.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      new_read.bank[b] = source_bank == bank_t'(b) - source_beat[2:0];
    end
    new_read.address = {source_page, source_beat[3]};
    new_read.first_page = packet_active_q ? packet_first_page_q : candidate_head.page;
    new_read.first = !packet_active_q;
    new_read.last = source_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      packet_active_q <= 1'b0;
    end else if (issue) begin
      packet_active_q <= !source_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      packet_page_q <= source_beat == 4'd15 ? source_next : source_page;
      packet_beat_q <= source_beat + 4'd1;
      packet_more_q <= packet_active_q ? packet_more_q - 6'd1 : candidate_more;
      packet_first_page_q <= new_read.first_page;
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
      unlock_valid <= t1_done && t1_q.last;
    end
  end

  always_ff @(posedge clk) begin
    unlock_page <= t1_q.first_page;
  end

  // PACKET TAGS
  // The port fields of a packet are kept once, from its first read until its first beat is loaded.
  tag_t [TAG_DEPTH-1:0]  tag_entry;
  logic [1:0]            tag_read_q;
  logic [1:0]            tag_write_q;
  logic [2:0]            tag_count_q;
  logic [TAG_DEPTH-1:0]  tag_entry_clk;
  logic                  tag_pop;
  tag_t                  tag_head;

  assign tag_head = tag_entry[tag_read_q];

  // The write slot takes the candidate in every cycle without an active packet, also one that does not
  // start, since start comes too late for the clock gates. The slot is free then: four tags mean four first
  // beats issued and not loaded, which hold every credit, so nothing starts while the queue is full.
  for (genvar slot = 0; slot < TAG_DEPTH; slot++) begin : u_tag_gen
    tag_t entry_q;

    rrs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((candidate_valid && !packet_active_q && tag_count_q != 3'(TAG_DEPTH)
                     && tag_write_q == 2'(slot)) || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (tag_entry_clk[slot])
    );

    always_ff @(posedge tag_entry_clk[slot]) begin
      entry_q <= candidate;
    end

    assign tag_entry[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tag_read_q <= '0;
      tag_write_q <= '0;
      tag_count_q <= '0;
    end else begin
      tag_read_q <= tag_read_q + {1'b0, tag_pop};
      tag_write_q <= tag_write_q + {1'b0, start};
      tag_count_q <= tag_count_q + {2'd0, start} - {2'd0, tag_pop};
    end
  end

  // READ BUS
  // Each bank ORs its read register onto its chain in the cycle that this pipeline holds the read in t2, and
  // only one bank is read at a time, so the two chains together carry the landing beat.
  logic         t2_valid_q;
  logic         t2_first_q;
  logic         t2_last_q;
  logic [511:0] landing;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      t2_valid_q <= 1'b0;
    end else begin
      t2_valid_q <= t1_done;
    end
  end

  always_ff @(posedge clk) begin
    t2_first_q <= t1_q.first;
    t2_last_q <= t1_q.last;
  end

  assign landing = read_bus_west | read_bus_east;

  // SKID BUFFER
  logic [SKID_DEPTH-1:0][511:0] skid_data;
  logic [SKID_DEPTH-1:0]        skid_first;
  logic [SKID_DEPTH-1:0]        skid_last;
  logic [SKID_DEPTH-1:0]        skid_read_q;      // one-hot
  logic [SKID_DEPTH-1:0]        skid_write_q;     // one-hot
  logic [1:0]                   skid_count_q;
  logic [SKID_DEPTH-1:0]        skid_clk;
  logic                         skid_head_first;
  logic                         skid_head_last;
  logic                         skid_empty;
  logic                         out_load;
  logic                         from_skid;
  logic                         to_skid;
  logic                         out_fill;

  assign skid_empty = skid_count_q == 2'd0;
  assign out_load = !out_valid_q || send;
  assign from_skid = out_load && !skid_empty;
  assign to_skid = t2_valid_q && !(out_load && skid_empty);
  assign out_fill = out_load && (!skid_empty || t2_valid_q);

  // The write slot takes every landing beat, also one that goes straight to the output registers, since
  // tx_tready comes too late for the clock gates. The skid is empty then, so the slot is free.
  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : u_skid_gen
    logic [511:0] data_q;
    logic         first_q;
    logic         last_q;

    rrs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((t2_valid_q && skid_write_q[slot]) || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[slot])
    );

    always_ff @(posedge skid_clk[slot]) begin
      data_q <= landing;
      first_q <= t2_first_q;
      last_q <= t2_last_q;
    end

    assign skid_data[slot] = data_q;
    assign skid_first[slot] = first_q;
    assign skid_last[slot] = last_q;
  end

  assign skid_head_first = |(skid_first & skid_read_q);
  assign skid_head_last = |(skid_last & skid_read_q);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      skid_read_q <= SKID_DEPTH'(1);
      skid_write_q <= SKID_DEPTH'(1);
      skid_count_q <= '0;
    end else begin
      if (from_skid) begin
        skid_read_q <= {skid_read_q[SKID_DEPTH-2:0], skid_read_q[SKID_DEPTH-1]};
      end
      if (to_skid) begin
        skid_write_q <= {skid_write_q[SKID_DEPTH-2:0], skid_write_q[SKID_DEPTH-1]};
      end
      skid_count_q <= skid_count_q + {1'b0, to_skid} - {1'b0, from_skid};
    end
  end

  // OUTPUT REGISTER
  // tx_tready arrives late, so the byte enables of both possible next beats are formed ahead of it and
  // it only picks between them.
  logic [63:0]  skid_keep;
  logic [63:0]  landing_keep;
  logic         tag_load;
  logic [511:0] next_data;
  logic         out_clk;
  logic         out_tag_clk;
  logic [511:0] out_data_q;
  logic         out_first_q;
  logic         out_last_q;
  logic [63:0]  out_keep_q;
  tag_t         out_tag_q;
  logic         out_only_q;                      // opcode bit 4
  logic         out_upper_q;                     // opcode bits 3 and 2

  function automatic logic [63:0] keep_of(logic last, logic [5:0] length);
    logic [5:0] last_index;
    last_index = length - 6'd1;
    for (int i = 0; i < 64; i++) begin
      keep_of[i] = !last || 6'(i) <= last_index;
    end
  endfunction

  assign skid_keep = keep_of(skid_head_last, skid_head_first ? tag_head.length[5:0] : out_tag_q.length[5:0]);
  assign landing_keep = keep_of(t2_last_q, t2_first_q ? tag_head.length[5:0] : out_tag_q.length[5:0]);
  // The output registers load only through out_fill, which implies out_load, and then from_skid is
  // !skid_empty. So their data and the tag's load select on the skid count alone, and tx_tready reaches
  // only the two clock gates and the counters.
  assign tag_load = out_fill && (!skid_empty ? skid_head_first : t2_first_q);
  assign tag_pop = tag_load;

  always_comb begin
    next_data = landing & {512{skid_empty}};
    for (int slot = 0; slot < SKID_DEPTH; slot++) begin
      next_data = next_data | (skid_data[slot] & {512{!skid_empty && skid_read_q[slot]}});
    end
  end

  rrs_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_fill || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  rrs_clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (tag_load || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (out_tag_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= next_data;
    if (!rst_core_n) begin
      out_first_q <= 1'b0;
      out_last_q <= 1'b0;
      out_keep_q <= '0;
    end else begin
      out_first_q <= !skid_empty ? skid_head_first : t2_first_q;
      out_last_q <= !skid_empty ? skid_head_last : t2_last_q;
      out_keep_q <= !skid_empty ? skid_keep : landing_keep;
    end
  end

  // The opcode is decoded ahead of the register, so that every bit of tx_tuser comes from a flop or a tie.
  always_ff @(posedge out_tag_clk) begin
    if (!rst_core_n) begin
      out_tag_q <= '0;
      out_only_q <= 1'b0;
      out_upper_q <= 1'b0;
    end else begin
      out_tag_q <= tag_head;
      out_only_q <= opcode_of(tag_head.opcode) == OP_READ_ONLY;
      out_upper_q <= opcode_of(tag_head.opcode) != OP_READ_ONLY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid_q <= 1'b0;
      admitted_q <= '0;
    end else begin
      if (out_load) begin
        out_valid_q <= out_fill;
      end
      admitted_q <= admitted_q + {2'd0, issue} - {2'd0, send};
    end
  end

  // SOUTH PORT
  assign tx_tvalid = out_valid_q && rst_core_n;
  assign tx_tdata = out_data_q;
  assign tx_tkeep = out_keep_q;
  assign tx_tlast = out_last_q;
  assign tx_tuser = {1'b0, out_first_q, out_tag_q.retry, out_tag_q.length, 3'd0, out_only_q, out_upper_q,
                     out_upper_q, out_tag_q.opcode, out_tag_q.psn, 6'd0, out_tag_q.qp};

  // CHECKS
  // The queues cannot overflow while the scheduler keeps its grant limit and the credits hold. The
  // descriptor's beat count and opcode must agree with what is kept of it, and the opcode bits at the port
  // must match the package's opcodes.
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(queue_push && !queue_pop && queue_count_q == 4'(GRANT_LIMIT)));
      assert (!(start && tag_count_q == 3'(TAG_DEPTH)));
      assert (!(to_skid && !from_skid && skid_count_q == 2'(SKID_DEPTH)));
      assert (!tx_tvalid || tx_tuser[47:40] == opcode_of(out_tag_q.opcode));
      if (desc_valid) begin
        assert (desc.length != '0 && desc.length <= len_t'(4096));
        assert (desc.beats == 7'((desc.length - len_t'(1)) >> 6) + 7'd1);
        assert (desc.last_bytes == {1'b0, desc.length[5:0] - 6'd1} + 7'd1);
        assert (desc.opcode == opcode_of(desc.opcode[1:0]));
      end
    end
  end

endmodule
