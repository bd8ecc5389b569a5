// Simulation model of the ASAP7 ICGx1_ASAP7_75t_R integrated clock gate.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  // ENABLE LATCH
  // Transparent while CLK is low, as the cell's state table gives it.
  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
