// Assertions on the bank selects of the payload read bus, bound into the RTL.
`timescale 1ns/1ps
module rrs_read_bus_checks (
  input logic       clk,
  input logic       rst_core_n,
  input logic [7:0] read_select,                  // read_select_q of banks 7 to 0
  input logic [7:0] read_bank,                    // egress t1_q.bank
  input logic       landing_valid                 // egress t2_valid_q
);

  logic [7:0] mux_select_q;

  // The mux before the read bus took t1_q.bank one cycle late as its select, so every bank's select must
  // equal that bit in every cycle.
  always_ff @(posedge clk) begin
    mux_select_q <= read_bank;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!$isunknown(read_select))
        else $error("read bus: bank selects unknown (%b)", read_select);
      assert (read_select == mux_select_q)
        else $error("read bus: bank selects %b, mux select %b", read_select, mux_select_q);
      assert ($onehot0(read_select))
        else $error("read bus: more than one bank selected (%b)", read_select);
      assert (!landing_valid || $onehot(read_select))
        else $error("read bus: egress lands a beat with bank selects %b", read_select);
    end
  end

endmodule

// The hierarchical names exist only in the RTL, so this file is left out of every netlist run.
bind hemstitch_rrs rrs_read_bus_checks u_read_bus_checks (
  .clk           (clk),
  .rst_core_n    (rst_core_n),
  .read_select   ({u_bank_gen[7].u_bank.read_select_q, u_bank_gen[6].u_bank.read_select_q,
                   u_bank_gen[5].u_bank.read_select_q, u_bank_gen[4].u_bank.read_select_q,
                   u_bank_gen[3].u_bank.read_select_q, u_bank_gen[2].u_bank.read_select_q,
                   u_bank_gen[1].u_bank.read_select_q, u_bank_gen[0].u_bank.read_select_q}),
  .read_bank     (u_egress.t1_q.bank),
  .landing_valid (u_egress.t2_valid_q)
);
