// Proof harness for the bound on the page manager's read-lock table.
module lock_table_proof
  import rrs_pkg::*;
#(
  parameter bit FOLLOW     = 1'b0,   // follow each packet's own entry, else count the table
  parameter int BOUND      = 13,
  parameter int REACH      = 0,     // nonzero: show that this many entries can be held
  parameter int PLACE      = 0      // follow part: the held place whose claim is checked
) (
  input  logic                   rst_n,
  input  logic                   timer_clk,
  input  logic                   timer_rst_n,
  input  logic                   dma_tvalid,
  input  logic [DATA_W-1:0]      dma_tdata,
  input  logic [KEEP_W-1:0]      dma_tkeep,
  input  logic                   dma_tlast,
  input  logic [63:0]            dma_tuser,
  input  logic                   tx_tready,
  input  logic                   rx_evt_valid,
  input  logic [63:0]            rx_evt_data,
  input  logic                   rx_rsp_ready,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  localparam int LOCK_DEPTH = 16;
  localparam int COUNT_W    = 5;

  // CLOCK
  // The clock gates are latches, so the proof runs on a global clock at twice the core clock's rate.
  (* gclk *) logic formal_clock;
  logic            clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

  // DESIGN
  logic                   dma_tready;
  logic                   tx_tvalid;
  logic [DATA_W-1:0]      tx_tdata;
  logic [KEEP_W-1:0]      tx_tkeep;
  logic                   tx_tlast;
  logic [63:0]            tx_tuser;
  logic                   rx_evt_ready;
  logic                   rx_rsp_valid;
  logic [63:0]            rx_rsp_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  hemstitch_rrs dut (.*);

  // FUNCTIONAL MODE
  always_comb begin
    assume (!scan_en);
  end

  // RESET SEEN
  // Nothing is claimed before the first clock edge under core reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!dut.rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  // TABLE EVENTS
  logic lock_lost;
  logic unlock_missed;
  logic lock_lost_q;
  logic unlock_missed_q;

  assign lock_lost     = dut.rst_core_n && dut.u_page_manager.lock_valid && !dut.u_page_manager.lock_cancel
                         && dut.u_page_manager.insert_first == '0;
  assign unlock_missed = dut.rst_core_n && dut.u_page_manager.unlock_valid && !dut.u_page_manager.unlock_found;

  always_ff @(posedge clk) begin
    lock_lost_q     <= reset_seen && lock_lost;
    unlock_missed_q <= reset_seen && unlock_missed;
  end

  // ENTRIES IN USE
  logic [COUNT_W-1:0] entries_total;

  always_comb begin
    entries_total = '0;
    for (int k = 0; k < LOCK_DEPTH; k++) begin
      entries_total += COUNT_W'(dut.u_page_manager.entry_valid[k]);
    end
  end

  // PACKETS BETWEEN LOCK AND UNLOCK
  // A packet is held from the cycle after its lock to the cycle of its unlock: in the descriptor queue, as the
  // packet being read, or as its last read on the way to the unlock. A read that a replay cancels in t1 has its
  // live copy in the retry slot.
  localparam int HELD = GRANT_LIMIT + 5;   // queue slots, the packet being read, t0, t1, retry slot, unlock

  logic [HELD-1:0]      held;
  page_t [HELD-1:0]     held_page;
  logic [COUNT_W-1:0]   packets_total;

  always_comb begin
    for (int slot = 0; slot < GRANT_LIMIT; slot++) begin
      logic [2:0] offset;
      offset          = 3'(slot) - dut.u_egress.queue_read_q;
      held[slot]      = 4'(offset) < dut.u_egress.queue_count_q;
      held_page[slot] = dut.u_egress.queue_entry[slot].page;
    end
    held[GRANT_LIMIT]          = dut.u_egress.packet_active_q;
    held_page[GRANT_LIMIT]     = dut.u_egress.packet_first_page_q;
    held[GRANT_LIMIT + 1]      = dut.u_egress.t0_valid_q && dut.u_egress.t0_q.last;
    held_page[GRANT_LIMIT + 1] = dut.u_egress.t0_q.first_page;
    held[GRANT_LIMIT + 2]      = dut.u_egress.t1_valid_q && !dut.u_egress.t1_cancelled_q && dut.u_egress.t1_q.last;
    held_page[GRANT_LIMIT + 2] = dut.u_egress.t1_q.first_page;
    held[GRANT_LIMIT + 3]      = dut.u_egress.slot_valid_q && dut.u_egress.slot_q.last;
    held_page[GRANT_LIMIT + 3] = dut.u_egress.slot_q.first_page;
    held[GRANT_LIMIT + 4]      = dut.u_egress.unlock_valid;
    held_page[GRANT_LIMIT + 4] = dut.u_egress.unlock_page;

    packets_total = '0;
    for (int h = 0; h < HELD; h++) begin
      packets_total += COUNT_W'(held[h]);
    end
  end

  // OWN ENTRIES
  // Each held packet carries, beside the design, the index of the entry that its lock took. The copies move
  // with egress's own enables. An unlock frees the lowest entry of its page, which may belong to a later
  // packet of that page, so that packet takes over the entry of the unlocked one.
  typedef logic [3:0] index_t;

  function automatic index_t index_of(logic [LOCK_DEPTH-1:0] one_hot);
    index_of = '0;
    for (int k = 0; k < LOCK_DEPTH; k++) begin
      if (one_hot[k]) begin
        index_of = index_t'(k);
      end
    end
  endfunction

  index_t [HELD-1:0] own;
  index_t [HELD-1:0] own_next;
  index_t            taken;
  index_t            candidate_own;
  index_t            freed;

  assign taken         = index_of(dut.u_page_manager.insert_first);
  assign freed         = index_of(dut.u_page_manager.unlock_first);
  assign candidate_own = dut.u_egress.queue_count_q != '0 ? own[dut.u_egress.queue_read_q] : taken;

  always_comb begin
    own_next = own;
    if (dut.u_egress.queue_push) begin
      own_next[dut.u_egress.queue_write_q] = taken;
    end
    if (dut.u_egress.issue && !dut.u_egress.packet_active_q) begin
      own_next[GRANT_LIMIT] = candidate_own;
    end
    if (dut.u_egress.replay) begin
      own_next[GRANT_LIMIT + 1] = own[GRANT_LIMIT + 2];
    end else if (dut.u_egress.slot_valid_q) begin
      own_next[GRANT_LIMIT + 1] = own[GRANT_LIMIT + 3];
    end else if (dut.u_egress.issue) begin
      own_next[GRANT_LIMIT + 1] = dut.u_egress.packet_active_q ? own[GRANT_LIMIT] : candidate_own;
    end
    own_next[GRANT_LIMIT + 2] = own[GRANT_LIMIT + 1];
    if (dut.u_egress.replay) begin
      own_next[GRANT_LIMIT + 3] = own[GRANT_LIMIT + 1];
    end
    own_next[GRANT_LIMIT + 4] = own[GRANT_LIMIT + 2];

    if (dut.u_page_manager.unlock_found && freed != own[GRANT_LIMIT + 4]) begin
      for (int h = 0; h < HELD; h++) begin
        if (own_next[h] == freed) begin
          own_next[h] = own[GRANT_LIMIT + 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    own <= own_next;
  end

  // GRANTS AHEAD
  // Every pick counted by the scheduler is still in the grant pipeline, a descriptor, a retire, queued or just
  // started. A pick that meets the context before its initialization ends is dropped, so this is a bound.
  logic [COUNT_W-1:0] grants_in_flight;

  assign grants_in_flight = COUNT_W'(dut.u_drr.pick_valid_q) + COUNT_W'(dut.u_context.grant_d.valid)
                            + COUNT_W'(dut.u_context.grant_c1.valid) + COUNT_W'(dut.u_context.grant_c2.valid)
                            + COUNT_W'(dut.u_context.desc_valid) + COUNT_W'(dut.u_context.null_retire)
                            + COUNT_W'(dut.u_egress.queue_count_q) + COUNT_W'(dut.u_egress.packet_started);

  logic ahead_ok;

  assign ahead_ok = grants_in_flight <= COUNT_W'(dut.u_drr.ahead_q) && dut.u_drr.ahead_q <= GRANT_LIMIT
                    && dut.u_drr.below_limit_q == (dut.u_drr.ahead_q < GRANT_LIMIT);

  // PIPELINE RELATIONS
  // The lock and the descriptor are registered from the same grant. The queue's write pointer leads its read
  // pointer by the count, and the early head copy holds the oldest entry's page. A retry slot is filled exactly
  // when the read behind a replayed one is cancelled in t1.
  logic queue_room;
  logic pipeline_ok;

  assign queue_room = COUNT_W'(dut.u_egress.queue_count_q) + COUNT_W'(dut.u_context.desc_valid) <= COUNT_W'(GRANT_LIMIT);

  assign pipeline_ok = dut.u_context.lock_valid == dut.u_context.desc_valid
                       && (!dut.u_context.lock_valid || dut.u_context.lock_page == dut.u_context.desc.page)
                       && dut.u_egress.queue_write_q == dut.u_egress.queue_read_q + 3'(dut.u_egress.queue_count_q)
                       && (dut.u_egress.queue_count_q == '0
                           || dut.u_egress.head_q.page == dut.u_egress.queue_entry[dut.u_egress.queue_read_q].page)
                       && dut.u_egress.slot_valid_q == (dut.u_egress.t1_valid_q && dut.u_egress.t1_cancelled_q);

  // OWNERSHIP
  // Every held packet owns a valid entry of its page, and no two own the same entry. The claim is checked
  // one place at a time, because the solvers did not finish the step for all places at once.
  logic [HELD-1:0] owner_ok;
  logic            owner_lost_q;

  always_comb begin
    for (int h = 0; h < HELD; h++) begin
      owner_ok[h] = !held[h] || (dut.u_page_manager.entry_valid[own[h]]
                                 && dut.u_page_manager.entry_page[own[h]] == held_page[h]);
      for (int other = 0; other < HELD; other++) begin
        if (other != h && held[h] && held[other] && own[h] == own[other]) begin
          owner_ok[h] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    owner_lost_q <= reset_seen && !(&owner_ok);
  end

  // PROPERTIES
  // The reach part must fail, with a trace that fills the table to REACH entries under both assumptions.
  // The part that follows each packet's entry assumes that no lock was lost to a full table and that every
  // place kept its entry, and the part that counts the table assumes that no unlock missed its entry, each
  // in the cycles before the one checked. Together they prove every claim, since the first cycle in which
  // one failed would fail the check of the part that makes it.
  if (REACH != 0) begin : g_reach
    always_comb begin
      assume (!lock_lost_q && !unlock_missed_q);
      if (reset_seen) begin
        assert (entries_total < COUNT_W'(REACH));
      end
    end
  end else if (FOLLOW) begin : g_follow
    always_comb begin
      assume (!lock_lost_q && !owner_lost_q);
      if (reset_seen) begin
        assume (queue_room && pipeline_ok);
        assert (owner_ok[PLACE] && (PLACE != HELD - 1 || !unlock_missed));
      end
    end
  end else begin : g_count
    always_comb begin
      assume (!unlock_missed_q);
      if (reset_seen) begin
        assert (ahead_ok && pipeline_ok && entries_total == packets_total && entries_total <= COUNT_W'(BOUND)
                && dut.u_page_manager.entry_valid[LOCK_DEPTH-1:BOUND+1] == '0 && !lock_lost);
      end
    end
  end

endmodule
