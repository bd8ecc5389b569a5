// One cycle of the DRR unit in its current and its r33 form, side by side, for a combinational proof.
module step_miter #(
  parameter bit BASE = 1'b0              // 1: reset case, 0: step case
) (
  input  logic          clk,
  input  logic          rst_core_n,
  input  logic          ready_enable,
  input  logic [111:0]  has_data_update,
  input  logic [10:0]   packet_issued,
  input  logic [10:0]   grant_take,
  input  logic [135:0]  credit_clear,
  input  logic          null_retire,
  input  logic          packet_started,
  input  logic [25:0]   engine_update,   // two engines
  input  logic [10:0]   cnp_hold,
  input  logic [49:0]   cfg_req,

  // OLD STATE
  input  logic [1023:0] old_has_data,
  input  logic [1023:0] old_multi,
  input  logic [1023:0] old_rate_ok,
  input  logic [1023:0] old_credit,
  input  logic [1023:0] old_enabled,
  input  logic          old_pick_valid,
  input  logic [9:0]    old_pick_qp,
  input  logic [31:0]   old_group_current,
  input  logic [3:0]    old_ahead,
  input  logic          old_below_limit,
  input  logic [5:0]    old_round,
  input  logic [32:0]   old_recent_cnp,
  input  logic          old_cfg_valid,
  input  logic          old_cfg_write,
  input  logic [9:0]    old_cfg_qp,
  input  logic          old_cfg_value,
  input  logic          old_rsp_valid,
  input  logic          old_rsp_value,
  input  logic [10:0]   old_take_d,

  // FREE STATE
  // The whole new state in the reset case. In the step case only the bits that the invariant leaves open.
  input  logic [1023:0] free_has_data,
  input  logic [1023:0] free_multi,
  input  logic [1023:0] free_rate_ok,
  input  logic [1023:0] free_credit,
  input  logic [1023:0] free_enabled,
  input  logic [1023:0] free_eligible,
  input  logic          free_pick_valid,
  input  logic [9:0]    free_pick_qp,
  input  logic [31:0]   free_group_current,
  input  logic [31:0]   free_group_after,
  input  logic [3:0]    free_ahead,
  input  logic          free_below_limit,
  input  logic [5:0]    free_round,
  input  logic [32:0]   free_recent_cnp,
  input  logic          free_cfg_valid,
  input  logic          free_cfg_write,
  input  logic [9:0]    free_cfg_qp,
  input  logic          free_cfg_value,
  input  logic          free_rsp_valid,
  input  logic          free_rsp_value,
  input  logic [10:0]   free_take_d
);

  localparam int ENTRY_W = 11;           // recent CNP entry, {valid, qp}

  // NEW STATE
  logic [1023:0] new_has_data;
  logic [1023:0] new_multi;
  logic [1023:0] new_rate_ok;
  logic [1023:0] new_credit;
  logic [1023:0] new_enabled;
  logic [1023:0] new_eligible;
  logic          new_pick_valid;
  logic [9:0]    new_pick_qp;
  logic [31:0]   new_group_current;
  logic [31:0]   new_group_after;
  logic [3:0]    new_ahead;
  logic          new_below_limit;
  logic [5:0]    new_round;
  logic [32:0]   new_recent_cnp;
  logic          new_cfg_valid;
  logic          new_cfg_write;
  logic [9:0]    new_cfg_qp;
  logic          new_cfg_value;
  logic          new_rsp_valid;
  logic          new_rsp_value;
  logic [10:0]   new_take_d;

  // In the step case the new state is written as the function of the old state that the invariant below
  // allows, rather than as free bits under an assumption, so that ABC can merge the two copies' logic.
  if (BASE) begin : reset_case
    assign new_has_data      = free_has_data;
    assign new_multi         = free_multi;
    assign new_rate_ok       = free_rate_ok;
    assign new_credit        = free_credit;
    assign new_enabled       = free_enabled;
    assign new_eligible      = free_eligible;
    assign new_pick_valid    = free_pick_valid;
    assign new_pick_qp       = free_pick_qp;
    assign new_group_current = free_group_current;
    assign new_group_after   = free_group_after;
    assign new_ahead         = free_ahead;
    assign new_below_limit   = free_below_limit;
    assign new_round         = free_round;
    assign new_recent_cnp    = free_recent_cnp;
    assign new_cfg_valid     = free_cfg_valid;
    assign new_cfg_write     = free_cfg_write;
    assign new_cfg_qp        = free_cfg_qp;
    assign new_cfg_value     = free_cfg_value;
    assign new_rsp_valid     = free_rsp_valid;
    assign new_rsp_value     = free_rsp_value;
    assign new_take_d        = free_take_d;
  end else begin : step_case
    assign new_has_data      = old_has_data;
    assign new_multi         = old_multi;
    assign new_rate_ok       = old_rate_ok;
    assign new_credit        = old_credit;
    assign new_enabled       = old_enabled;
    assign new_eligible      = old_has_data & old_rate_ok & old_enabled & old_credit;
    assign new_pick_valid    = old_pick_valid;
    assign new_pick_qp       = old_pick_qp;
    assign new_group_current = old_group_current;
    assign new_ahead         = old_ahead;
    assign new_below_limit   = old_below_limit;
    assign new_round         = old_round;
    assign new_cfg_valid     = old_cfg_valid;
    assign new_cfg_write     = old_cfg_valid ? old_cfg_write : free_cfg_write;
    assign new_cfg_qp        = old_cfg_valid ? old_cfg_qp : free_cfg_qp;
    assign new_cfg_value     = old_cfg_valid ? old_cfg_value : free_cfg_value;
    assign new_rsp_valid     = old_rsp_valid;
    assign new_rsp_value     = old_rsp_value;
    assign new_take_d        = old_take_d;

    for (genvar g = 0; g < 32; g++) begin : group_gen
      assign new_group_after[g] = g > old_pick_qp[9:5];
    end

    for (genvar i = 0; i < 3; i++) begin : recent_gen
      logic valid;

      assign valid = old_recent_cnp[ENTRY_W * i + 10];
      assign new_recent_cnp[ENTRY_W * i + 10]   = valid;
      assign new_recent_cnp[ENTRY_W * i +: 10] = valid ? old_recent_cnp[ENTRY_W * i +: 10]
                                                       : free_recent_cnp[ENTRY_W * i +: 10];
    end
  end

  // OLD COPY
  logic [1023:0] old_next_has_data;
  logic [1023:0] old_next_multi;
  logic [1023:0] old_next_rate_ok;
  logic [1023:0] old_next_credit;
  logic [1023:0] old_next_enabled;
  logic          old_next_pick_valid;
  logic [9:0]    old_next_pick_qp;
  logic [31:0]   old_next_group_current;
  logic [3:0]    old_next_ahead;
  logic          old_next_below_limit;
  logic [5:0]    old_next_round;
  logic [32:0]   old_next_recent_cnp;
  logic          old_next_cfg_valid;
  logic          old_next_cfg_write;
  logic [9:0]    old_next_cfg_qp;
  logic          old_next_cfg_value;
  logic          old_next_rsp_valid;
  logic          old_next_rsp_value;
  logic [10:0]   old_next_take_d;
  logic          old_pick_valid_port;
  logic [9:0]    old_pick_qp_port;
  logic [5:0]    old_round_port;
  logic [33:0]   old_cfg_rsp_port;

  step_old u_old (
    .clk                    (clk),
    .rst_core_n             (rst_core_n),
    .ready_enable           (ready_enable),
    .has_data_update        (has_data_update),
    .packet_issued          (packet_issued),
    .grant_take             (grant_take),
    .credit_clear           (credit_clear),
    .null_retire            (null_retire),
    .packet_started         (packet_started),
    .engine_update          (engine_update),
    .cnp_hold               (cnp_hold),
    .cfg_req                (cfg_req),
    .pick_valid             (old_pick_valid_port),
    .pick_qp                (old_pick_qp_port),
    .round                  (old_round_port),
    .cfg_rsp                (old_cfg_rsp_port),
    .\has_data_q.q          (old_has_data),
    .\multi_q.q             (old_multi),
    .\rate_ok_q.q           (old_rate_ok),
    .\credit_q.q            (old_credit),
    .\enabled_q.q           (old_enabled),
    .\pick_valid.q          (old_pick_valid),
    .\pick_qp.q             (old_pick_qp),
    .\group_current_q.q     (old_group_current),
    .\ahead_q.q             (old_ahead),
    .\below_limit_q.q       (old_below_limit),
    .\round.q               (old_round),
    .\recent_cnp_q.q        (old_recent_cnp),
    .\cfg_valid_q.q         (old_cfg_valid),
    .\cfg_write_q.q         (old_cfg_write),
    .\cfg_qp_q.q            (old_cfg_qp),
    .\cfg_value_q.q         (old_cfg_value),
    .\rsp_valid_q.q         (old_rsp_valid),
    .\rsp_value_q.q         (old_rsp_value),
    .\take_d_q.q            (old_take_d),
    .\has_data_q.d          (old_next_has_data),
    .\multi_q.d             (old_next_multi),
    .\rate_ok_q.d           (old_next_rate_ok),
    .\credit_q.d            (old_next_credit),
    .\enabled_q.d           (old_next_enabled),
    .\pick_valid.d          (old_next_pick_valid),
    .\pick_qp.d             (old_next_pick_qp),
    .\group_current_q.d     (old_next_group_current),
    .\ahead_q.d             (old_next_ahead),
    .\below_limit_q.d       (old_next_below_limit),
    .\round.d               (old_next_round),
    .\recent_cnp_q.d        (old_next_recent_cnp),
    .\cfg_valid_q.d         (old_next_cfg_valid),
    .\cfg_write_q.d         (old_next_cfg_write),
    .\cfg_qp_q.d            (old_next_cfg_qp),
    .\cfg_value_q.d         (old_next_cfg_value),
    .\rsp_valid_q.d         (old_next_rsp_valid),
    .\rsp_value_q.d         (old_next_rsp_value),
    .\take_d_q.d            (old_next_take_d)
  );

  // NEW COPY
  logic [1023:0] new_next_has_data;
  logic [1023:0] new_next_multi;
  logic [1023:0] new_next_rate_ok;
  logic [1023:0] new_next_credit;
  logic [1023:0] new_next_enabled;
  logic [1023:0] new_next_eligible;
  logic          new_next_pick_valid;
  logic [9:0]    new_next_pick_qp;
  logic [31:0]   new_next_group_current;
  logic [31:0]   new_next_group_after;
  logic [3:0]    new_next_ahead;
  logic          new_next_below_limit;
  logic [5:0]    new_next_round;
  logic [32:0]   new_next_recent_cnp;
  logic          new_next_cfg_valid;
  logic          new_next_cfg_write;
  logic [9:0]    new_next_cfg_qp;
  logic          new_next_cfg_value;
  logic          new_next_rsp_valid;
  logic          new_next_rsp_value;
  logic [10:0]   new_next_take_d;
  logic          new_pick_valid_port;
  logic [9:0]    new_pick_qp_port;
  logic [5:0]    new_round_port;
  logic [33:0]   new_cfg_rsp_port;

  step_new u_new (
    .clk                    (clk),
    .rst_core_n             (rst_core_n),
    .ready_enable           (ready_enable),
    .has_data_update        (has_data_update),
    .packet_issued          (packet_issued),
    .grant_take             (grant_take),
    .credit_clear           (credit_clear),
    .null_retire            (null_retire),
    .packet_started         (packet_started),
    .engine_update          (engine_update),
    .cnp_hold               (cnp_hold),
    .cfg_req                (cfg_req),
    .pick_valid             (new_pick_valid_port),
    .pick_qp                (new_pick_qp_port),
    .round                  (new_round_port),
    .cfg_rsp                (new_cfg_rsp_port),
    .\has_data_q.q          (new_has_data),
    .\multi_q.q             (new_multi),
    .\rate_ok_q.q           (new_rate_ok),
    .\credit_q.q            (new_credit),
    .\enabled_q.q           (new_enabled),
    .\eligible_q.q          (new_eligible),
    .\pick_valid.q          (new_pick_valid),
    .\pick_qp.q             (new_pick_qp),
    .\group_current_q.q     (new_group_current),
    .\group_after_q.q       (new_group_after),
    .\ahead_q.q             (new_ahead),
    .\below_limit_q.q       (new_below_limit),
    .\round.q               (new_round),
    .\recent_cnp_q.q        (new_recent_cnp),
    .\cfg_valid_q.q         (new_cfg_valid),
    .\cfg_write_q.q         (new_cfg_write),
    .\cfg_qp_q.q            (new_cfg_qp),
    .\cfg_value_q.q         (new_cfg_value),
    .\rsp_valid_q.q         (new_rsp_valid),
    .\rsp_value_q.q         (new_rsp_value),
    .\take_d_q.q            (new_take_d),
    .\has_data_q.d          (new_next_has_data),
    .\multi_q.d             (new_next_multi),
    .\rate_ok_q.d           (new_next_rate_ok),
    .\credit_q.d            (new_next_credit),
    .\enabled_q.d           (new_next_enabled),
    .\eligible_q.d          (new_next_eligible),
    .\pick_valid.d          (new_next_pick_valid),
    .\pick_qp.d             (new_next_pick_qp),
    .\group_current_q.d     (new_next_group_current),
    .\group_after_q.d       (new_next_group_after),
    .\ahead_q.d             (new_next_ahead),
    .\below_limit_q.d       (new_next_below_limit),
    .\round.d               (new_next_round),
    .\recent_cnp_q.d        (new_next_recent_cnp),
    .\cfg_valid_q.d         (new_next_cfg_valid),
    .\cfg_write_q.d         (new_next_cfg_write),
    .\cfg_qp_q.d            (new_next_cfg_qp),
    .\cfg_value_q.d         (new_next_cfg_value),
    .\rsp_valid_q.d         (new_next_rsp_valid),
    .\rsp_value_q.d         (new_next_rsp_value),
    .\take_d_q.d            (new_next_take_d)
  );

  // INVARIANT ON THE NEXT STATES
  // The recent CNP QPs and the held configuration request are compared only while their valid is set, because
  // nothing reads them otherwise and the two forms may hold different values there.
  logic [31:0] pointer_group;            // one-hot of the current pointer's group
  logic [31:0] next_group_after;
  logic [31:0] next_group_current;
  logic        recent_agree;
  logic        cfg_agree;
  logic        next_agree;
  logic        ports_agree;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      pointer_group[g]      = g == old_pick_qp[9:5];
      next_group_after[g]   = g > new_next_pick_qp[9:5];
      next_group_current[g] = g == old_next_pick_qp[9:5];
    end
  end

  always_comb begin
    recent_agree = 1'b1;
    for (int i = 0; i < 3; i++) begin
      if (old_next_recent_cnp[ENTRY_W * i + 10] != new_next_recent_cnp[ENTRY_W * i + 10]) begin
        recent_agree = 1'b0;
      end
      if (old_next_recent_cnp[ENTRY_W * i + 10]
          && old_next_recent_cnp[ENTRY_W * i +: 10] != new_next_recent_cnp[ENTRY_W * i +: 10]) begin
        recent_agree = 1'b0;
      end
    end
  end

  assign cfg_agree = old_next_cfg_valid == new_next_cfg_valid
                     && (!old_next_cfg_valid
                         || {old_next_cfg_write, old_next_cfg_qp, old_next_cfg_value}
                            == {new_next_cfg_write, new_next_cfg_qp, new_next_cfg_value});

  assign next_agree = old_next_has_data == new_next_has_data
                      && old_next_multi == new_next_multi
                      && old_next_rate_ok == new_next_rate_ok
                      && old_next_credit == new_next_credit
                      && old_next_enabled == new_next_enabled
                      && old_next_pick_valid == new_next_pick_valid
                      && old_next_pick_qp == new_next_pick_qp
                      && old_next_group_current == new_next_group_current
                      && old_next_ahead == new_next_ahead
                      && old_next_below_limit == new_next_below_limit
                      && old_next_round == new_next_round
                      && old_next_rsp_valid == new_next_rsp_valid
                      && old_next_rsp_value == new_next_rsp_value
                      && old_next_take_d == new_next_take_d
                      && recent_agree
                      && cfg_agree
                      && new_next_eligible == (new_next_has_data & new_next_rate_ok & new_next_enabled
                                               & new_next_credit)
                      && new_next_group_after == next_group_after
                      && old_next_group_current == next_group_current;

  assign ports_agree = old_pick_valid_port == new_pick_valid_port
                       && old_pick_qp_port == new_pick_qp_port
                       && old_round_port == new_round_port
                       && old_cfg_rsp_port == new_cfg_rsp_port;

  // CLAIM
  // The reset case starts from any two states and leaves the ports out, because they show the state from
  // before the reset. The step case assumes the old pointer's one-hot, which the invariant carries.
  always_comb begin
    if (BASE ? !rst_core_n : old_group_current == pointer_group) begin
      assert (next_agree && (BASE || ports_agree));
    end
  end

endmodule
