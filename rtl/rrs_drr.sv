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
  input  count_update_t  [NUM_SLICES-1:0] has_data_update,
  input  qp_event_t                       packet_issued,
  input  qp_event_t                       grant_take,
  input  credit_clear_t  [NUM_SLICES-1:0] credit_clear,
  input  logic                            null_retire,
  input  logic                            packet_started,
  input  engine_update_t [N_ENGINES-1:0]  engine_update,
  input  qp_event_t                       cnp_hold,
  input  cfg_req_t                        cfg_req,
  output cfg_rsp_t                        cfg_rsp
);

  localparam int COUNT_W    = 4;
  localparam int SLICE_W    = $clog2(NUM_SLICES);
  localparam int ENGINE_W   = $clog2(N_ENGINES);
  localparam int SLICE_QPS  = NUM_QP / NUM_SLICES;
  localparam int ENGINE_QPS = NUM_QP / N_ENGINES;

  // HOLD WINDOW
  // An engine update is ignored when its QP had a cnp_hold in this cycle or in the three before, because that
  // CNP had not reached the engine input when the update left. A CNP's own update comes seven or more cycles
  // after its cnp_hold.
  localparam int HOLD_WINDOW = 3;

  // MAP
  // rate_ok is token_ok and not hold in one bit. A CNP clears it, and no engine update of a QP with a CNP in
  // flight reaches it, so only the last CNP's update sets it again.
  logic [NUM_QP-1:0] has_data_q;
  logic [NUM_QP-1:0] multi_q;          // two or more packets, or more than a grant since the last update took
  logic [NUM_QP-1:0] rate_ok_q;
  logic [NUM_QP-1:0] credit_q;
  logic [NUM_QP-1:0] enabled_q;

  logic [NUM_QP-1:0] eligible;
  logic [NUM_QP-1:0] waiting;          // eligible but for credit

  assign waiting  = has_data_q & rate_ok_q & enabled_q;
  assign eligible = waiting & credit_q;

  // PICK
  // The grant being issued takes a packet of the last QP. If that was its only packet, the QP is still in the
  // map for this cycle, so the tree leaves it out when no other QP is eligible. With no eligible QP holding two
  // or more packets, the last QP, if it is the only one, holds one.
  logic               any_multi;
  logic               skip_last;

  assign any_multi = |(eligible & multi_q);
  assign skip_last = grant_take.valid && !any_multi;

  logic               found;
  qp_t                next_pick;
  logic               pick_now;
  logic               pick_valid_q;
  qp_t                pick_qp_q;       // also the round-robin pointer
  logic [31:0]        group_current_q; // group of pick_qp_q, one-hot
  logic [31:0]        group_current_next;
  logic [COUNT_W-1:0] ahead_q;
  logic               below_limit_q;   // ahead_q < GRANT_LIMIT

  rrs_pick_tree u_pick_tree (
    .eligible      (eligible),
    .last          (pick_qp_q),
    .group_current (group_current_q),
    .skip_last     (skip_last),
    .found         (found),
    .pick          (next_pick)
  );

  assign pick_now = found && ready_enable && below_limit_q;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      group_current_next[i] = 5'(i) == next_pick[9:5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pick_valid_q    <= 1'b0;
      pick_qp_q       <= qp_t'(NUM_QP - 1);
      group_current_q <= 32'h8000_0000;
    end else begin
      pick_valid_q <= pick_now;
      if (pick_now) begin
        pick_qp_q       <= next_pick;
        group_current_q <= group_current_next;
      end
    end
  end

  // GRANT-AHEAD COUNT
  // The limit compare is made for both outcomes of the pick and registered, so that the pick loop sees one flop.
  logic [COUNT_W-1:0] ahead_base;
  logic               below_if_pick;
  logic               below_if_idle;

  assign ahead_base    = ahead_q - COUNT_W'(null_retire) - COUNT_W'(packet_started);
  assign below_if_pick = ahead_base + 1'b1 < COUNT_W'(GRANT_LIMIT);
  assign below_if_idle = ahead_base < COUNT_W'(GRANT_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ahead_q       <= '0;
      below_limit_q <= 1'b1;
    end else begin
      ahead_q       <= ahead_base + COUNT_W'(pick_now);
      below_limit_q <= pick_now ? below_if_pick : below_if_idle;
    end
  end

  // ROUNDS
  // A round that waited for the last credit clear to land would lose a cycle without a pick before the
  // refill. So the round starts in the cycle that the credit of the last eligible QP is being cleared, and
  // the refill wins over the clear. A grant clears at most one credit a cycle, so masking that clear is enough.
  // A QP whose clear lands while a CNP or its tokens hold it also starts the round, so that it has credit
  // again as soon as it is released and a CNP's stop gains no cycle.
  logic [NUM_QP-1:0]  clearing;
  logic               held_clearing;
  logic               new_round;
  logic [ROUND_W-1:0] round_q;

  assign held_clearing = |(clearing & has_data_q & enabled_q);
  assign new_round     = (|waiting || held_clearing) && !(|(eligible & ~clearing));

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
        recent_cnp_q[i].valid <= 1'b0;
      end
    end else begin
      recent_cnp_q[0].valid <= cnp_hold.valid;
      for (int i = 1; i < HOLD_WINDOW; i++) begin
        recent_cnp_q[i].valid <= recent_cnp_q[i - 1].valid;
      end
    end
    recent_cnp_q[0].qp <= cnp_hold.qp;
    for (int i = 1; i < HOLD_WINDOW; i++) begin
      recent_cnp_q[i].qp <= recent_cnp_q[i - 1].qp;
    end
  end

  logic [N_ENGINES-1:0] update_ok;

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      update_ok[e] = engine_update[e].valid;
      if (cnp_hold.valid && cnp_hold.qp == engine_update[e].qp) begin
        update_ok[e] = 1'b0;
      end
      for (int i = 0; i < HOLD_WINDOW; i++) begin
        if (recent_cnp_q[i].valid && recent_cnp_q[i].qp == engine_update[e].qp) begin
          update_ok[e] = 1'b0;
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

  // WRITE SELECTS
  // Each writer decodes its QP into row and column lines, with the written value folded into the columns.
  // The reset drives every row and the reset value, so that no map bit has a reset gate of its own.
  localparam int SLICE_COL_W  = $clog2(SLICE_QPS) / 2;
  localparam int SLICE_COLS   = 2 ** SLICE_COL_W;
  localparam int SLICE_ROWS   = SLICE_QPS / SLICE_COLS;
  localparam int ENGINE_COL_W = $clog2(ENGINE_QPS) / 2;
  localparam int ENGINE_COLS  = 2 ** ENGINE_COL_W;
  localparam int ENGINE_ROWS  = ENGINE_QPS / ENGINE_COLS;
  localparam int QP_COL_W     = QP_W / 2;
  localparam int QP_COLS      = 2 ** QP_COL_W;
  localparam int QP_ROWS      = NUM_QP / QP_COLS;

  logic reset;

  assign reset = !rst_core_n;

  function automatic logic write_bit(input logic current, input logic row, input logic set, input logic clear);
    return (row && set) || (current && !(row && clear));
  endfunction

  logic [NUM_SLICES-1:0][SLICE_ROWS-1:0]  data_row;
  logic [NUM_SLICES-1:0][SLICE_COLS-1:0]  data_column;
  logic [NUM_SLICES-1:0]                  data_has;
  logic [NUM_SLICES-1:0]                  data_multi;
  logic [NUM_SLICES-1:0][SLICE_ROWS-1:0]  credit_row;
  logic [NUM_SLICES-1:0][SLICE_COLS-1:0]  credit_clear_column;
  logic [N_ENGINES-1:0][ENGINE_ROWS-1:0]  rate_row;
  logic [N_ENGINES-1:0][ENGINE_COLS-1:0]  rate_set;
  logic [N_ENGINES-1:0][ENGINE_COLS-1:0]  rate_clear;
  logic [QP_ROWS-1:0]                     enable_row;
  logic [QP_COLS-1:0]                     enable_set;
  logic [QP_COLS-1:0]                     enable_clear;
  logic [QP_ROWS-1:0]                     cnp_row;
  logic [QP_COLS-1:0]                     cnp_column;
  logic [QP_ROWS-1:0]                     issued_row;
  logic [QP_COLS-1:0]                     issued_column;
  logic [QP_ROWS-1:0]                     take_row;
  logic [QP_COLS-1:0]                     take_column;
  qp_event_t                              take_d_q;
  logic                                   credit_fill;
  logic                                   same_qp;            // the append and the grant issued meet

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [$clog2(SLICE_QPS)-1:0] data_index;
      logic [$clog2(SLICE_QPS)-1:0] clear_index;
      logic                         clear_now;
      logic [2:0]                   lane_count;
      logic       lane_qp_added;
      logic       lane_qp_taken;

      // The grant in D is younger than the slice's count, and the append and the grant issued in this cycle
      // are younger still, so the lane applies each to its QP.
      data_index    = has_data_update[s].qp[QP_W-1:SLICE_W];
      lane_count    = has_data_update[s].count;
      lane_qp_added = packet_issued.valid && packet_issued.qp == has_data_update[s].qp;
      lane_qp_taken = grant_take.valid && grant_take.qp == has_data_update[s].qp;
      if (take_d_q.valid && take_d_q.qp == has_data_update[s].qp && lane_count != '0) begin
        lane_count = lane_count - 1'b1;
      end
      if (lane_qp_added && !lane_qp_taken) begin
        data_has[s]   = 1'b1;
        data_multi[s] = lane_count != '0;
      end else if (lane_qp_taken && !lane_qp_added) begin
        data_has[s]   = lane_count > 3'd1;
        data_multi[s] = lane_count > 3'd2;
      end else begin
        data_has[s]   = lane_count != '0;
        data_multi[s] = lane_count > 3'd1;
      end
      if (reset) begin
        data_has[s]   = 1'b0;
        data_multi[s] = 1'b0;
      end
      clear_index = credit_clear[s].qp[QP_W-1:SLICE_W];
      clear_now   = credit_clear[s].valid && credit_clear[s].round == round_q;
      for (int r = 0; r < SLICE_ROWS; r++) begin
        data_row[s][r]   = reset
                           || (has_data_update[s].valid && int'(data_index[$bits(data_index)-1:SLICE_COL_W]) == r);
        credit_row[s][r] = clear_now && int'(clear_index[$bits(clear_index)-1:SLICE_COL_W]) == r;
      end
      for (int c = 0; c < SLICE_COLS; c++) begin
        data_column[s][c]         = reset || int'(data_index[SLICE_COL_W-1:0]) == c;
        credit_clear_column[s][c] = int'(clear_index[SLICE_COL_W-1:0]) == c;
      end
    end

    for (int e = 0; e < N_ENGINES; e++) begin
      logic [$clog2(ENGINE_QPS)-1:0] engine_index;

      engine_index = engine_update[e].qp[QP_W-1:ENGINE_W];
      for (int r = 0; r < ENGINE_ROWS; r++) begin
        rate_row[e][r] = reset
                         || (update_ok[e] && int'(engine_index[$bits(engine_index)-1:ENGINE_COL_W]) == r);
      end
      for (int c = 0; c < ENGINE_COLS; c++) begin
        rate_set[e][c]   = reset || (engine_update[e].token_ok && int'(engine_index[ENGINE_COL_W-1:0]) == c);
        rate_clear[e][c] = !reset && !engine_update[e].token_ok && int'(engine_index[ENGINE_COL_W-1:0]) == c;
      end
    end

    same_qp = packet_issued.valid && grant_take.valid && packet_issued.qp == grant_take.qp;
    for (int r = 0; r < QP_ROWS; r++) begin
      enable_row[r] = reset || (enable_write && int'(cfg_qp_q[QP_W-1:QP_COL_W]) == r);
      cnp_row[r]    = !reset && cnp_hold.valid && int'(cnp_hold.qp[QP_W-1:QP_COL_W]) == r;
      issued_row[r] = !reset && !same_qp && packet_issued.valid && int'(packet_issued.qp[QP_W-1:QP_COL_W]) == r;
      take_row[r]   = !reset && !same_qp && grant_take.valid && int'(grant_take.qp[QP_W-1:QP_COL_W]) == r;
    end
    for (int c = 0; c < QP_COLS; c++) begin
      enable_set[c]   = !reset && cfg_value_q && int'(cfg_qp_q[QP_COL_W-1:0]) == c;
      enable_clear[c] = reset || (!cfg_value_q && int'(cfg_qp_q[QP_COL_W-1:0]) == c);
      cnp_column[c]   = int'(cnp_hold.qp[QP_COL_W-1:0]) == c;
      issued_column[c] = int'(packet_issued.qp[QP_COL_W-1:0]) == c;
      take_column[c]   = int'(grant_take.qp[QP_COL_W-1:0]) == c;
    end

    credit_fill = new_round || reset;
  end

  // MAP UPDATES
  // Every update comes from a register of its sender, so none of them is in the pick loop.
  for (genvar q = 0; q < NUM_QP; q++) begin : u_map_gen
    localparam int SLICE      = q % NUM_SLICES;
    localparam int SLICE_ROW  = q / NUM_SLICES / SLICE_COLS;
    localparam int SLICE_COL  = q / NUM_SLICES % SLICE_COLS;
    localparam int ENGINE     = q % N_ENGINES;
    localparam int ENGINE_ROW = q / N_ENGINES / ENGINE_COLS;
    localparam int ENGINE_COL = q / N_ENGINES % ENGINE_COLS;
    localparam int QP_ROW     = q / QP_COLS;
    localparam int QP_COL     = q % QP_COLS;

    assign clearing[q] = credit_row[SLICE][SLICE_ROW] && credit_clear_column[SLICE][SLICE_COL];

    // PACKET COUNT
    // has_data_q and multi_q hold 0, 1 or 2 meaning two or more packets that no grant has taken. The slice's
    // update loads them with the younger appends and grants of its QP applied. Otherwise the append issued
    // in this cycle adds one and the grant issued takes one, except that a grant takes nothing from "two or
    // more": only the updates that follow every grant bring it down, so the map never hides a packet. An
    // append and a grant of one QP in the same cycle leave it as it is.
    logic loaded;
    logic added;
    logic taken;

    assign loaded = data_row[SLICE][SLICE_ROW] && data_column[SLICE][SLICE_COL];
    assign added  = issued_row[QP_ROW] && issued_column[QP_COL];
    assign taken  = take_row[QP_ROW] && take_column[QP_COL];

    always_ff @(posedge clk) begin
      has_data_q[q] <= loaded ? data_has[SLICE]
                              : (has_data_q[q] && (multi_q[q] || !taken)) || (!has_data_q[q] && added);
      multi_q[q]    <= loaded ? data_multi[SLICE] : has_data_q[q] && (multi_q[q] || added);
      credit_q[q]   <= credit_fill || write_bit(credit_q[q], credit_row[SLICE][SLICE_ROW], 1'b0,
                                                credit_clear_column[SLICE][SLICE_COL]);
      rate_ok_q[q]  <= !(cnp_row[QP_ROW] && cnp_column[QP_COL])
                       && write_bit(rate_ok_q[q], rate_row[ENGINE][ENGINE_ROW], rate_set[ENGINE][ENGINE_COL],
                                    rate_clear[ENGINE][ENGINE_COL]);
      enabled_q[q]  <= write_bit(enabled_q[q], enable_row[QP_ROW], enable_set[QP_COL], enable_clear[QP_COL]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      take_d_q <= '0;
    end else begin
      take_d_q <= grant_take;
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
      for (int s = 0; s < NUM_SLICES; s++) begin
        assert (!has_data_update[s].valid || has_data_update[s].qp[SLICE_W-1:0] == SLICE_W'(s));
        assert (!credit_clear[s].valid || credit_clear[s].qp[SLICE_W-1:0] == SLICE_W'(s));
      end
      for (int e = 0; e < N_ENGINES; e++) begin
        assert (!engine_update[e].valid || int'(engine_update[e].qp) % N_ENGINES == e);
      end
    end
  end

endmodule
