// Simulation model of the ASAP7 fakeregfile_128x64 register file with the pins of its LEF.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [128];
  logic        write_address_known;
  logic        read_address_known;

  // Unknowns are found by comparing with 0 and 1 only, which a two-state simulator also evaluates correctly.
  assign write_address_known = ^waddr_in === 1'b0 || ^waddr_in === 1'b1;
  assign read_address_known = ^raddr_in === 1'b0 || ^raddr_in === 1'b1;

  // WRITE PORT
  // An unknown enable or address spoils every word, so that a write from unknown control is never lost quietly.
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in === 1'b1 && write_address_known) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        for (int word = 0; word < 128; word++) begin
          memory[word] <= 'x;
        end
      end
    end
  end

  // READ PORT
  // The Liberty view has only the rclk arc to rdata_out, so data changes after the edge and holds between reads.
  // A read of the word being written at the same edge is not defined by the view and returns X.
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || !read_address_known) begin
        rdata_out <= 'x;
      end else if (wen_in !== 1'b0 && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
