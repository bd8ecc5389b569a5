// Tick source from the timer clock and the core-domain tick count.
module rrs_timer
  import rrs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              timer_clk,
  input  logic              timer_rst_sync_n,
  output logic              tick,
  output logic [TIME_W-1:0] now
);

  // TIMER DOMAIN
  // A timer reset holds the toggle at 0, so at most the one edge that the running clock would have made anyway
  // reaches the core, and time only pauses.
  logic toggle_q;

  always_ff @(posedge timer_clk) begin
    if (!timer_rst_sync_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= !toggle_q;
    end
  end

  // CORE DOMAIN
  // The synchronizer is left out of the core reset and the edge flop follows it during reset, so that the
  // toggle level found at the end of a core reset does not count as a tick.
  logic toggle_sync;
  logic toggle_seen_q;
  logic tick_q;
  logic [TIME_W-1:0] now_q;

  rrs_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (toggle_q),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      toggle_seen_q <= toggle_sync;
      tick_q        <= 1'b0;
      now_q         <= '0;
    end else begin
      toggle_seen_q <= toggle_sync;
      tick_q        <= toggle_sync ^ toggle_seen_q;
      if (toggle_sync ^ toggle_seen_q) begin
        now_q <= now_q + 1'b1;
      end
    end
  end

  assign tick = tick_q;
  assign now  = now_q;

endmodule
