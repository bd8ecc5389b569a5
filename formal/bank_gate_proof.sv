// Proof harness: the payload bank against a copy whose clock gate of write-buffer entry 1 has a changed enable.
// Both copies start in the same state, including their macros, and see the same inputs. The claims are that their
// outputs and every macro access agree in every cycle, from any state, through any number of resets.
module bank_gate_proof #(
  parameter bit INVARIANTS = 1'b1   // 0: the claims at the ports and macros alone, for the trace of a bad copy
) (
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [511:0] write_data,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  input  logic [511:0] read_bus_in
);

  // CLOCK
  // The clock gates are latches, so the proof runs on a global clock at twice the core clock's rate.
  (* gclk *) logic formal_clock;
  logic            clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

  // THE TWO COPIES
  logic [1:0]   pending_a, pending_b;
  logic         blocked_a, blocked_b;
  logic [511:0] bus_a, bus_b;

  rrs_payload_bank bank_a (
    .clk, .rst_core_n, .scan_en, .write_valid, .write_address, .write_data, .write_pending (pending_a),
    .read_valid, .read_address, .read_blocked (blocked_a), .read_bus_in, .read_bus_out (bus_a)
  );

  rrs_payload_bank_mutant bank_b (
    .clk, .rst_core_n, .scan_en, .write_valid, .write_address, .write_data, .write_pending (pending_b),
    .read_valid, .read_address, .read_blocked (blocked_b), .read_bus_in, .read_bus_out (bus_b)
  );

  // SAME START
  logic first = 1'b1;

  always_ff @(posedge formal_clock) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (bank_a.count_q == bank_b.count_q);
      assume (bank_a.oldest_q == bank_b.oldest_q);
      assume (bank_a.free_q == bank_b.free_q);
      assume (bank_a.read_done_q == bank_b.read_done_q);
      assume (bank_a.read_valid_q == bank_b.read_valid_q);
      assume (bank_a.read_select_q == bank_b.read_select_q);
      assume (bank_a.read_q == bank_b.read_q);
      assume (bank_a.entry0_address_q == bank_b.entry0_address_q);
      assume (bank_a.entry0_data_q == bank_b.entry0_data_q);
      assume (bank_a.entry1_address_q == bank_b.entry1_address_q);
      assume (bank_a.entry1_data_q == bank_b.entry1_data_q);
      assume (bank_a.u_gate_entry0.u_icg.open_q == bank_b.u_gate_entry0.u_icg.open_q);
      assume (bank_a.u_gate_entry1.u_icg.open_q == bank_b.u_gate_entry1.u_icg.open_q);
      assume (bank_a.u_gate_read.u_icg.open_q == bank_b.u_gate_read.u_icg.open_q);
    end
  end

  // MACROS
  // The macros are cut, so their read data are free. Both copies' macros start with the same contents and, by
  // the access claims below, see the same accesses up to every clock edge; the read data that they give after an
  // edge are therefore the same. That is taken as an assumption here, and rests only on claims of earlier cycles.
  always_comb begin
    assume (bank_a.macro_read_data == bank_b.macro_read_data);
  end

  // ENVIRONMENT
  // Ingress never writes into a full buffer that cannot retire: the bank's own check, taken as given.
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assume (!(write_valid && bank_a.count_q == 2'd2 && !bank_a.retire));
    end
  end

  // CLAIMS AT THE PORTS AND AT THE MACROS
  always_comb begin
    assert (pending_a == pending_b);
    assert (blocked_a == blocked_b);
    assert (bus_a == bus_b);
    assert (bank_a.macro_enable == bank_b.macro_enable);
    if (bank_a.macro_enable) begin
      assert (bank_a.retire == bank_b.retire);
      assert (bank_a.macro_address == bank_b.macro_address);
      if (bank_a.retire) begin
        assert (bank_a.macro_write_data == bank_b.macro_write_data);
      end
    end
  end

  // INDUCTION INVARIANTS
  // Every flop and gate latch but entry 1's agree, and the copy's entry-1 gate opens only where the bank's does.
  // Entry 1 may differ only where the buffer does not count it as holding a write and its pointers agree with its
  // count, as they do from the first reset on; a write into entry 1 then loads both copies alike.
  logic entry1_held;
  logic entry1_same;
  logic pointers_consistent;
  assign entry1_held = bank_a.count_q == 2'd2 || (bank_a.count_q == 2'd1 && bank_a.oldest_q);
  assign entry1_same = bank_a.entry1_address_q == bank_b.entry1_address_q
                       && bank_a.entry1_data_q == bank_b.entry1_data_q;
  assign pointers_consistent = bank_a.count_q != 2'd3 && bank_a.free_q == (bank_a.oldest_q ^ bank_a.count_q[0]);

  always_comb begin
    if (INVARIANTS) begin
      assert (bank_a.count_q == bank_b.count_q);
      assert (bank_a.oldest_q == bank_b.oldest_q);
      assert (bank_a.free_q == bank_b.free_q);
      assert (bank_a.read_done_q == bank_b.read_done_q);
      assert (bank_a.read_valid_q == bank_b.read_valid_q);
      assert (bank_a.read_select_q == bank_b.read_select_q);
      assert (bank_a.read_q == bank_b.read_q);
      assert (bank_a.entry0_address_q == bank_b.entry0_address_q);
      assert (bank_a.entry0_data_q == bank_b.entry0_data_q);
      assert (bank_a.u_gate_entry0.u_icg.open_q == bank_b.u_gate_entry0.u_icg.open_q);
      assert (bank_a.u_gate_read.u_icg.open_q == bank_b.u_gate_read.u_icg.open_q);
      assert (!bank_b.u_gate_entry1.u_icg.open_q || bank_a.u_gate_entry1.u_icg.open_q);
      assert (entry1_same || (!entry1_held && pointers_consistent));
    end
  end

  // REACH
  // The proof is not empty: after a reset, a read hits entry 1 while entry 1 is written to the macros.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (reset_seen && rst_core_n && read_valid && bank_a.hit1 && bank_a.macro_enable && bank_a.retire
           && bank_a.oldest_q);
  end

endmodule
