// Shift test of every scan chain of a stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int  CHAINS   = 32;
  localparam int  MAX_LEN  = 4096;
  localparam int  PATTERN  = 160;     // bits seen behind the longest chain
  localparam real PERIOD   = 10.0;    // shift clock, 100 MHz

  // PORTS
  logic         clk = 1'b0;
  logic         timer_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         timer_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;
  wire          dma_tready;
  wire          tx_tvalid;
  wire          tx_tlast;
  wire  [511:0] tx_tdata;
  wire  [63:0]  tx_tkeep;
  wire  [63:0]  tx_tuser;
  wire          rx_evt_ready;
  wire          rx_rsp_valid;
  wire  [63:0]  rx_rsp_data;

  hemstitch_rrs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .timer_clk    (timer_clk),
    .timer_rst_n  (timer_rst_n),
    .dma_tvalid   (1'b0),
    .dma_tready   (dma_tready),
    .dma_tdata    ('0),
    .dma_tkeep    ('0),
    .dma_tlast    (1'b0),
    .dma_tuser    ('0),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (1'b1),
    .tx_tdata     (tx_tdata),
    .tx_tkeep     (tx_tkeep),
    .tx_tlast     (tx_tlast),
    .tx_tuser     (tx_tuser),
    .rx_evt_valid (1'b0),
    .rx_evt_ready (rx_evt_ready),
    .rx_evt_data  ('0),
    .rx_rsp_valid (rx_rsp_valid),
    .rx_rsp_ready (1'b1),
    .rx_rsp_data  (rx_rsp_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN PLAN
  int length [CHAINS];
  int on_timer [CHAINS];               // 1 where timer_clk shifts the chain
  int listed [CHAINS];
  bit history [CHAINS][MAX_LEN + PATTERN];
  int errors = 0;
  int checked = 0;

  // Alternating bits, then a walking one at a place of its own for each chain, then pseudo-random bits.
  function automatic bit pattern(int chain, int step);
    logic [31:0] mixed;
    if (step < 32) return bit'((step ^ chain) & 1);
    if (step < 96) return step - 32 == 2 * chain;
    mixed = (step * 32'h9E37_79B1) ^ (chain * 32'h85EB_CA77);
    mixed = mixed ^ (mixed >> 15);
    return ^(mixed & 32'h0F0F_3C3C);
  endfunction

  task automatic read_plan(string file);
    int handle;
    int chain;
    int count;
    string clock_name;
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "scan shift: cannot open plan %s", file);
    while ($fscanf(handle, "%d %s %d", chain, clock_name, count) == 3) begin
      if (chain < 0 || chain >= CHAINS || count < 1 || count > MAX_LEN) $fatal(1, "scan shift: bad plan line for chain %0d", chain);
      length[chain] = count;
      on_timer[chain] = clock_name == "timer_clk";
      listed[chain] += 1;
    end
    $fclose(handle);
    foreach (listed[chain]) begin
      if (listed[chain] != 1) $fatal(1, "scan shift: chain %0d is listed %0d times", chain, listed[chain]);
    end
  endtask

  // SHIFT ONE DOMAIN
  // The other clock stays low throughout, so a flop of the wrong domain breaks its chain.
  task automatic shift_domain(int timer);
    int longest = 0;
    int steps;
    foreach (length[chain]) begin
      if (on_timer[chain] == timer && length[chain] > longest) longest = length[chain];
    end
    if (longest == 0) return;
    steps = longest + PATTERN;
    for (int step = 0; step < steps; step++) begin
      foreach (length[chain]) begin
        if (on_timer[chain] == timer) begin
          history[chain][step] = pattern(chain, step);
          scan_in[chain] = history[chain][step];
        end
      end
      #(PERIOD / 2);
      if (timer) timer_clk = 1'b1;
      else clk = 1'b1;
      #(PERIOD / 4);

      // Each flop stores its scan input and passes on QN, so a chain of odd length inverts.
      foreach (length[chain]) begin
        if (on_timer[chain] == timer && step >= length[chain] - 1) begin
          logic expected;
          expected = history[chain][step - length[chain] + 1] ^ length[chain][0];
          checked += 1;
          if (scan_out[chain] !== expected) begin
            errors += 1;
            if (errors <= 10) $display("scan shift: chain %0d step %0d scan_out %b, expected %b", chain, step, scan_out[chain], expected);
          end
        end
      end
      #(PERIOD / 4);
      if (timer) timer_clk = 1'b0;
      else clk = 1'b0;
    end
  endtask

  // RUN
  initial begin
    string plan;
    if (!$value$plusargs("plan=%s", plan)) $fatal(1, "scan shift: no +plan= file");
    read_plan(plan);
    #(PERIOD);
    shift_domain(0);
    shift_domain(1);
    if (errors == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d scan_out bits checked", CHAINS, checked);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d scan_out bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
