// Simulation model of the ASAP7 fakeram7_256x256 single-port memory with the pins of its LEF.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];
  logic         address_known;

  assign address_known = ^addr_in === 1'b0 || ^addr_in === 1'b1;

  // ACCESS
  // A write replaces the whole word. The Liberty view defines rd_out only after a read, so a write cycle
  // leaves it unknown, and unknown controls spoil the memory or the read data instead of being ignored.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || !(we_in === 1'b0 || we_in === 1'b1)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        if (address_known) begin
          memory[addr_in] <= wd_in;
        end else begin
          for (int word = 0; word < 256; word++) begin
            memory[word] <= 'x;
          end
        end
        rd_out <= 'x;
      end else begin
        rd_out <= address_known ? memory[addr_in] : 'x;
      end
    end
  end

endmodule
