// Four-state check that no control output of a netlist is unknown once both resets have acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CLK_PERIOD   = 1.0;
  localparam real TIMER_PERIOD = 6.4;
  localparam int  RESET_CYCLES = 4;    // the specification's minimum length of each reset
  localparam int  AFTER_CYCLES = 300;  // past the 135 cycles to the first ready

  // PORTS
  logic         clk = 1'b0;
  logic         timer_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         timer_rst_n = 1'b1;
  wire          dma_tready;
  wire          tx_tvalid;
  wire          tx_tlast;
  wire  [511:0] tx_tdata;
  wire  [63:0]  tx_tkeep;
  wire  [63:0]  tx_tuser;
  wire          rx_evt_ready;
  wire          rx_rsp_valid;
  wire  [63:0]  rx_rsp_data;
  wire  [31:0]  scan_out;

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
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TIMER_PERIOD / 2) timer_clk = !timer_clk;

  // CONTROL OUTPUTS
  // tx_tdata, tx_tkeep, tx_tuser and rx_rsp_data are data, qualified by their valids, so rx_rsp_data is only
  // reported. scan_out shows the last flop of each chain while scan_en is low, and is judged with the controls.
  int unknown [string];
  int errors = 0;
  int checked = 0;

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) count += 1;
    end
    return count;
  endfunction

  // Counts an unknown sample of one output, and returns 1 where that output is a control.
  function automatic bit judge(string name, logic [63:0] value, int width, bit control);
    int bits;
    bits = unknown_bits(value, width);
    if (!unknown.exists(name)) unknown[name] = 0;
    if (bits == 0) return 0;
    unknown[name] += 1;
    if (control && errors < 10) $display("reset x-check: %0.1f ns: %s has %0d unknown bits", $realtime, name, bits);
    return control;
  endfunction

  task automatic judge_outputs();
    bit bad = 0;
    checked += 1;
    bad |= judge("dma_tready", 64'(dma_tready), 1, 1);
    bad |= judge("tx_tvalid", 64'(tx_tvalid), 1, 1);
    bad |= judge("tx_tlast", 64'(tx_tlast), 1, 1);
    bad |= judge("rx_evt_ready", 64'(rx_evt_ready), 1, 1);
    bad |= judge("rx_rsp_valid", 64'(rx_rsp_valid), 1, 1);
    bad |= judge("scan_out", 64'(scan_out), 32, 1);
    void'(judge("rx_rsp_data", rx_rsp_data, 64, 0));
    errors += bad;
  endtask

  function automatic string summary();
    string text = "";
    foreach (unknown[name]) begin
      if (unknown[name] > 0) text = {text, $sformatf(" %s in %0d", name, unknown[name])};
    end
    return text == "" ? " none" : text;
  endfunction

  // RUN
  // The design starts unknown and runs a few cycles with both resets high, then both are asserted for their
  // minimum length. Outputs are judged from the first clk edge inside the reset to the end of the run.
  initial begin
    repeat (3) @(posedge timer_clk);
    @(negedge clk);
    rst_n = 1'b0;
    timer_rst_n = 1'b0;
    fork
      repeat (RESET_CYCLES) @(posedge timer_clk);
      begin
        @(posedge clk);
        forever begin
          @(negedge clk);
          judge_outputs();
        end
      end
    join_any
    disable fork;
    @(negedge clk);
    rst_n = 1'b1;
    timer_rst_n = 1'b1;
    repeat (AFTER_CYCLES) begin
      @(negedge clk);
      judge_outputs();
    end
    $display("reset x-check note: samples with unknown bits, by output:%s", summary());
    if (errors == 0 && checked > 0) begin
      $display("RESET XCHECK PASS: no control output unknown in %0d samples through reset and %0d cycles after it", checked, AFTER_CYCLES);
    end else begin
      $error("RESET XCHECK FAIL: control outputs unknown in %0d of %0d samples, scan_out at the end %b", errors, checked, scan_out);
    end
    $finish;
  end

endmodule
