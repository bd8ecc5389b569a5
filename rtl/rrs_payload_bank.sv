// One payload bank of two macros with its write buffer, read register and stage of the read bus.
module rrs_payload_bank (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [511:0] write_data,
  output logic [1:0]   write_pending,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic         read_blocked,
  input  logic [511:0] read_bus_in,
  output logic [511:0] read_bus_out
);

  logic [1:0]   count_q;
  logic         oldest_q;                         // entry that retires next
  logic         free_q;                           // entry that takes the next write
  logic [7:0]   entry0_address_q;
  logic [511:0] entry0_data_q;
  logic [7:0]   entry1_address_q;
  logic [511:0] entry1_data_q;
  logic         read_done_q;                      // macro output holds a read
  logic [511:0] read_q;
  logic         read_valid_q;
  logic         read_select_q;                    // read register drives the bus

  logic         hit0;
  logic         hit1;
  logic         read_go;
  logic         retire;
  logic         load0;
  logic         load1;
  logic         entry0_clk;
  logic         entry1_clk;
  logic         read_clk;

  logic         macro_enable;
  logic [7:0]   macro_address;
  logic [511:0] macro_write_data;
  logic [511:0] macro_read_data;

  // ACCESS CHOICE
  // Every write goes through the buffer, so the write bus from ingress ends at flops and the macro write
  // data needs only the choice between the two entries.
  assign hit0 = (count_q == 2'd2 || (count_q == 2'd1 && !oldest_q)) && entry0_address_q == read_address;
  assign hit1 = (count_q == 2'd2 || (count_q == 2'd1 && oldest_q)) && entry1_address_q == read_address;
  assign read_blocked = read_valid && (hit0 || hit1);
  assign read_go = read_valid && !read_blocked;
  assign retire = !read_go && count_q != 2'd0;
  assign load0 = write_valid && !free_q;
  assign load1 = write_valid && free_q;

  // MACROS
  assign macro_enable = read_go || retire;
  assign macro_address = read_go ? read_address : (oldest_q ? entry1_address_q : entry0_address_q);
  assign macro_write_data = oldest_q ? entry1_data_q : entry0_data_q;

  rrs_sram_sp_256x256 u_sram_lo (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (retire),
    .address    (macro_address),
    .write_data (macro_write_data[255:0]),
    .read_data  (macro_read_data[255:0])
  );

  rrs_sram_sp_256x256 u_sram_hi (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (retire),
    .address    (macro_address),
    .write_data (macro_write_data[511:256]),
    .read_data  (macro_read_data[511:256])
  );

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      count_q <= 2'd0;
      oldest_q <= 1'b0;
      free_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      count_q <= count_q - {1'b0, retire} + {1'b0, write_valid};
      oldest_q <= oldest_q ^ retire;
      free_q <= free_q ^ write_valid;
      read_done_q <= read_go;
    end
  end

  assign write_pending = count_q;

  // WRITE BUFFER
  rrs_clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      (load0 || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  rrs_clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      (load1 || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_address_q <= write_address;
    entry0_data_q <= write_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_address_q <= write_address;
    entry1_data_q <= write_data;
  end

  // READ REGISTER
  rrs_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_done_q || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= macro_read_data;
  end

  // READ BUS
  // Egress lands a read two cycles after it offers read_valid, whether or not the read was blocked, so the
  // select is read_valid delayed twice. It is kept here so that the bus path starts at a local flop.
  always_ff @(posedge clk) begin
    read_valid_q <= read_valid;
    read_select_q <= read_valid_q;
  end

  assign read_bus_out = read_bus_in | (read_q & {512{read_select_q}});

  // CHECKS
  // Ingress counts its own writes in flight, so a write never meets a full buffer that cannot retire.
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(write_valid && count_q == 2'd2 && !retire));
    end
  end

endmodule
