// Eligibility map, one-cycle round-robin pick, credit rounds and grant-ahead count.
module rrs_drr
  import rrs_pkg::*;
#(
  parameter int N_ENGINES = 8
) (
  input  logic                            clk,
  input  logic                            rst_core_n,
  input  logic                            ready_enable,
  output logic                            pick_valid,
  output qp_t                             pick_qp,
  output logic [ROUND_W-1:0]              round,
  input  bit_update_t    [NUM_SLICES-1:0] has_data_update,
  input  credit_clear_t  [NUM_SLICES-1:0] credit_clear,
  input  logic                            null_retire,
  input  logic                            packet_started,
  input  engine_update_t [N_ENGINES-1:0]  engine_update,
  input  qp_event_t                       cnp_hold,
  input  cfg_req_t                        cfg_req,
  output cfg_rsp_t                        cfg_rsp
);

  localparam int COUNT_W = 4;

  // HOLD RELEASE WINDOW
  // The engine drops a release when a later CNP of the QP is anywhere between its input and the stage that
  // sends the update. A CNP reaches this map two cycles before it reaches the engine, and the release takes two
  // cycles back, so a release is ignored when its QP had a cnp_hold in this cycle or in any of the three
  // before. That covers every CNP that the engine could not see. A CNP's own release comes at least seven
  // cycles after its cnp_hold, so it is never ignored because of itself.
  localparam int HOLD_WINDOW = 3;

  // MAP
  logic [NUM_QP-1:0] has_data_q;
  logic [NUM_QP-1:0] token_ok_q;
  logic [NUM_QP-1:0] credit_q;
  logic [NUM_QP-1:0] enabled_q;
  logic [NUM_QP-1:0] hold_q;

  logic [NUM_QP-1:0] eligible;
  logic [NUM_QP-1:0] waiting;         // eligible but for credit

  assign waiting  = has_data_q & token_ok_q & enabled_q & ~hold_q;
  assign eligible = waiting & credit_q;

  // PICK
  logic              found;
  qp_t               next_pick;
  logic              pick_now;
  logic              pick_valid_q;
  qp_t               pick_qp_q;       // also the round-robin pointer
  logic [COUNT_W-1:0] ahead_q;

  rrs_pick_tree u_pick_tree (
    .eligible (eligible),
    .last     (pick_qp_q),
    .found    (found),
    .pick     (next_pick)
  );

  assign pick_now = found && ready_enable && ahead_q < COUNT_W'(GRANT_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pick_valid_q <= 1'b0;
      pick_qp_q    <= qp_t'(NUM_QP - 1);
    end else begin
      pick_valid_q <= pick_now;
      if (pick_now) begin
        pick_qp_q <= next_pick;
      end
    end
  end

  // GRANT-AHEAD COUNT
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ahead_q <= '0;
    end else begin
      ahead_q <= ahead_q + COUNT_W'(pick_now) - COUNT_W'(null_retire) - COUNT_W'(packet_started);
    end
  end

  // ROUNDS
  logic               new_round;
  logic [ROUND_W-1:0] round_q;

  assign new_round = |waiting && !(|eligible);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      round_q <= '0;
    end else if (new_round) begin
      round_q <= round_q + 1'b1;
    end
  end

  // RECENT CNPS
  qp_event_t recent_cnp_q [HOLD_WINDOW];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int i = 0; i < HOLD_WINDOW; i++) begin
        recent_cnp_q[i] <= '0;
      end
    end else begin
      recent_cnp_q[0] <= cnp_hold;
      for (int i = 1; i < HOLD_WINDOW; i++) begin
        recent_cnp_q[i] <= recent_cnp_q[i - 1];
      end
    end
  end

  logic [N_ENGINES-1:0] release_ok;

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      release_ok[e] = engine_update[e].valid && engine_update[e].release_hold;
      if (cnp_hold.valid && cnp_hold.qp == engine_update[e].qp) begin
        release_ok[e] = 1'b0;
      end
      for (int i = 0; i < HOLD_WINDOW; i++) begin
        if (recent_cnp_q[i].valid && recent_cnp_q[i].qp == engine_update[e].qp) begin
          release_ok[e] = 1'b0;
        end
      end
    end
  end

  // CONFIGURATION
  logic cfg_valid_q;
  logic cfg_write_q;
  qp_t  cfg_qp_q;
  logic cfg_value_q;
  logic enable_write;
  logic rsp_valid_q;
  logic rsp_value_q;

  assign enable_write = cfg_valid_q && cfg_write_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cfg_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_value_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_req.valid && cfg_req.register == REG_QP_ENABLE;
      rsp_valid_q <= cfg_valid_q;
      rsp_value_q <= cfg_valid_q && !cfg_write_q && enabled_q[cfg_qp_q];
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_req.write;
    cfg_qp_q    <= cfg_req.qp;
    cfg_value_q <= cfg_req.data[0];
  end

  // MAP UPDATES
  // Every update comes from a register of its sender, so none of them is in the pick loop.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      has_data_q <= '0;
      token_ok_q <= '1;
      credit_q   <= '1;
      enabled_q  <= '0;
      hold_q     <= '0;
    end else begin
      for (int q = 0; q < NUM_QP; q++) begin
        if (has_data_update[q % NUM_SLICES].valid && has_data_update[q % NUM_SLICES].qp == qp_t'(q)) begin
          has_data_q[q] <= has_data_update[q % NUM_SLICES].value;
        end

        if (new_round) begin
          credit_q[q] <= 1'b1;
        end else if (credit_clear[q % NUM_SLICES].valid && credit_clear[q % NUM_SLICES].qp == qp_t'(q)
                     && credit_clear[q % NUM_SLICES].round == round_q) begin
          credit_q[q] <= 1'b0;
        end

        if (engine_update[q % N_ENGINES].valid && engine_update[q % N_ENGINES].qp == qp_t'(q)) begin
          token_ok_q[q] <= engine_update[q % N_ENGINES].token_ok;
        end

        if (enable_write && cfg_qp_q == qp_t'(q)) begin
          enabled_q[q] <= cfg_value_q;
        end

        if (cnp_hold.valid && cnp_hold.qp == qp_t'(q)) begin
          hold_q[q] <= 1'b1;
        end else if (release_ok[q % N_ENGINES] && engine_update[q % N_ENGINES].qp == qp_t'(q)) begin
          hold_q[q] <= 1'b0;
        end
      end
    end
  end

  // OUTPUTS
  assign pick_valid = pick_valid_q;
  assign pick_qp    = pick_qp_q;
  assign round      = round_q;
  assign cfg_rsp    = '{valid: rsp_valid_q, error: 1'b0, data: {31'd0, rsp_value_q}};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (ahead_q <= COUNT_W'(GRANT_LIMIT));
      assert (ahead_q + COUNT_W'(pick_now) >= COUNT_W'(null_retire) + COUNT_W'(packet_started));
    end
  end

endmodule
