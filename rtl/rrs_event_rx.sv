// West port: event decode, global registers, configuration sequencing and replies.
module rrs_event_rx
  import rrs_pkg::*;
#(
  parameter int N_ENGINES   = 2,
  parameter int CNP_CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        ready_enable,

  input  logic        rx_evt_valid,
  output logic        rx_evt_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rx_evt_data,     // bits 43:32 are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        rx_rsp_valid,
  input  logic        rx_rsp_ready,
  output logic [63:0] rx_rsp_data,

  output logic        ack_valid,
  output ack_event_t  ack_event,
  input  logic        ack_ready,

  output qp_event_t   cnp_event,
  input  logic [N_ENGINES-1:0] cnp_applied,  // one pulse per CNP issued by each engine

  output cfg_req_t    cfg_req,
  input  cfg_rsp_t    cfg_rsp,
  output cfg_global_t cfg_global,

  input  logic        drop_event,
  input  logic        ack_done,
  input  logic        drop_beat,
  input  logic [31:0] now
);

  typedef struct packed {
    logic [3:0]  kind;
    logic [5:0]  address;
    qp_t         qp;
    logic [31:0] data;
  } west_event_t;

  localparam cfg_global_t GLOBAL_RESET = '{
    dcqcn_g:      4'd4,
    rate_ai:      16'd640,
    rate_hai:     16'd6400,
    rate_min:     16'd128,
    rate_line:    16'd40960,
    timer_period: 16'd8594,
    byte_count:   16'd10240,
    alpha_period: 16'd8594,
    fast_stages:  3'd5,
    burst:        16'd8192,
    cnp_burst:    16'd4096,
    rto:          16'd15625
  };

  // EVENT BUFFER
  west_event_t incoming;
  west_event_t head_q;
  west_event_t tail_q;
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic        ready_q;
  logic        hold_q;                 // a configuration access waits for its reply
  logic        hold_next;
  logic        push;
  logic        pop;
  logic        pass;                   // the tail CNP leaves past a head ACK or NAK that waits
  logic        config_push;
  logic        reply_taken;
  logic        reply_valid_q;
  logic        credit_room;

  assign incoming.kind     = rx_evt_data[63:60];
  assign incoming.address  = rx_evt_data[59:54];
  assign incoming.qp       = rx_evt_data[53:44];
  assign incoming.data     = rx_evt_data[31:0];

  assign rx_evt_ready = ready_q & ready_enable & rst_core_n;

  assign push        = rx_evt_valid & ready_q & ready_enable;
  assign config_push = push & (incoming.kind == EVT_WRITE | incoming.kind == EVT_READ);
  assign reply_taken = reply_valid_q & rx_rsp_ready;

  always_comb begin
    count_next = count_q;
    if (push & !(pop | pass)) begin
      count_next = count_q + 2'd1;
    end else if (!push & (pop | pass)) begin
      count_next = count_q - 2'd1;
    end
  end

  // A configuration access closes the port from the cycle after its handshake until its
  // reply is taken, so no later event can overtake its effect.
  assign hold_next = config_push | (hold_q & !reply_taken);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      count_q <= 2'd0;
      hold_q  <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      count_q <= count_next;
      hold_q  <= hold_next;
      ready_q <= (count_next != 2'd2) & !hold_next & credit_room;
    end
  end

  // The port is closed while both entries are full, so a push always finds the head free or leaving.
  // rx_evt_valid arrives late in the cycle, so it enables neither entry: an entry that is free after this
  // cycle takes the port's data whether or not an event is pushed, and it is read only once the count
  // says that it holds one.
  always_ff @(posedge clk) begin
    if (pop & count_q == 2'd2) begin
      head_q <= tail_q;
    end else if (count_q == 2'd0 | pop) begin
      head_q <= incoming;
    end
    if (count_q == 2'd1 & !pop) begin
      tail_q <= incoming;
    end
  end

  // DECODE
  localparam int ENGINE_W = (N_ENGINES == 8) ? 3 : (N_ENGINES == 4) ? 2 : 1;
  localparam int CREDIT_W = $clog2(CNP_CREDITS + 1);

  logic                 head_valid;
  logic                 head_ack;
  logic                 head_cnp;
  logic                 head_config;
  logic                 head_unknown;
  logic                 head_write;
  logic                 head_outside;  // answered by a QP state owner
  logic [ENGINE_W-1:0]  head_engine;
  logic                 ack_valid_q;

  assign head_valid   = count_q != 2'd0;
  assign head_ack     = head_q.kind == EVT_ACK | head_q.kind == EVT_NAK;
  assign head_cnp     = head_q.kind == EVT_CNP;
  assign head_config  = head_q.kind == EVT_WRITE | head_q.kind == EVT_READ;
  assign head_unknown = !(head_ack | head_cnp | head_config);
  assign head_write   = head_q.kind == EVT_WRITE;
  assign head_engine  = head_q.qp[ENGINE_W-1:0];

  // QP_NEXT is read-only, so a write to it is refused here and never reaches its owner.
  assign head_outside = (head_q.address <= REG_QP_NEXT) & !(head_write & head_q.address == REG_QP_NEXT);

  // A configuration access waits until every ACK and NAK handed to the window has its
  // verdict in the drop counter and the QP state, so a read never overtakes an earlier event.
  logic       acks_open;
  logic [3:0] acks_open_q;             // handed over and not yet done
  logic       ack_done_q;

  assign acks_open = ack_valid_q | acks_open_q != 4'd0;
  assign pop       = head_valid & !(head_ack & ack_valid_q & !ack_ready) & !(head_config & acks_open);

  // A CNP behind an ACK or NAK that waits for the window leaves first, because the two act on different
  // state and a CNP must reach its engine in fixed time. The port is closed while both entries are full, so
  // no push meets the pass, and the head stays where it is.
  assign pass      = count_q == 2'd2 & head_ack & ack_valid_q & !ack_ready & tail_q.kind == EVT_CNP;

  // ACK AND NAK
  ack_event_t ack_event_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ack_valid_q <= 1'b0;
    end else if (pop & head_ack) begin
      ack_valid_q <= 1'b1;
    end else if (ack_ready) begin
      ack_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & head_ack) begin
      ack_event_q.nak <= head_q.kind == EVT_NAK;
      ack_event_q.qp  <= head_q.qp;
      ack_event_q.psn <= head_q.data[PSN_W-1:0];
    end
  end

  assign ack_valid = ack_valid_q;
  assign ack_event = ack_event_q;

  // The done pulse is registered here like drop_event, so the count closes in the
  // cycle after the drop counter has taken the verdict.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ack_done_q  <= 1'b0;
      acks_open_q <= '0;
    end else begin
      ack_done_q  <= ack_done;
      acks_open_q <= acks_open_q + 4'(ack_valid_q & ack_ready) - 4'(ack_done_q);
    end
  end

  // CNP CREDITS
  // Each engine has CNP_CREDITS credits, one for each entry of its CNP queue. A CNP takes one when it leaves
  // the buffer and the engine returns it with cnp_applied once the CNP has issued, so the CNPs in the three
  // hops and in the queue never outnumber the entries.
  logic [CREDIT_W-1:0]  cnp_credits_q [N_ENGINES];
  logic [CREDIT_W-1:0]  cnp_credits_next [N_ENGINES];
  logic [N_ENGINES-1:0] cnp_spent;

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      cnp_spent[e]        = (pop & head_cnp & head_engine == ENGINE_W'(e))
                            | (pass & tail_q.qp[ENGINE_W-1:0] == ENGINE_W'(e));
      cnp_credits_next[e] = cnp_credits_q[e] + CREDIT_W'(cnp_applied[e]) - CREDIT_W'(cnp_spent[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int e = 0; e < N_ENGINES; e++) begin
        cnp_credits_q[e] <= CREDIT_W'(CNP_CREDITS);
      end
    end else begin
      cnp_credits_q <= cnp_credits_next;
    end
  end

  // The port takes an event only while every engine has a credit for each buffered event and one more, as
  // if all of them were its CNPs. A CNP then never waits in the buffer for a credit, so its stop and its
  // cut keep their latencies from acceptance.
  always_comb begin
    credit_room = 1'b1;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (cnp_credits_next[e] <= CREDIT_W'(count_next)) begin
        credit_room = 1'b0;
      end
    end
  end

  // CNP
  logic cnp_valid_q;
  qp_t  cnp_qp_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cnp_valid_q <= 1'b0;
    end else begin
      cnp_valid_q <= (pop & head_cnp) | pass;
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      cnp_qp_q <= tail_q.qp;
    end else if (pop & head_cnp) begin
      cnp_qp_q <= head_q.qp;
    end
  end

  assign cnp_event.valid = cnp_valid_q;
  assign cnp_event.qp    = cnp_qp_q;

  // DROP COUNTERS
  logic        unknown_drop;
  logic        drop_event_q;
  logic        drop_beat_q;
  logic [31:0] drop_event_count_q;
  logic [31:0] drop_beat_count_q;
  logic [32:0] drop_event_sum;

  assign unknown_drop   = pop & head_unknown;
  assign drop_event_sum = {1'b0, drop_event_count_q} + {31'd0, unknown_drop} + {31'd0, drop_event_q};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      drop_event_q       <= 1'b0;
      drop_beat_q        <= 1'b0;
      drop_event_count_q <= '0;
      drop_beat_count_q  <= '0;
    end else begin
      drop_event_q <= drop_event;
      drop_beat_q  <= drop_beat;
      drop_event_count_q <= drop_event_sum[32] ? '1 : drop_event_sum[31:0];
      if (drop_beat_q & drop_beat_count_q != '1) begin
        drop_beat_count_q <= drop_beat_count_q + 32'd1;
      end
    end
  end

  // GLOBAL REGISTERS
  cfg_global_t global_q;
  logic        local_write;

  assign local_write = pop & head_config & head_write;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      global_q <= GLOBAL_RESET;
    end else if (local_write) begin
      case (head_q.address)
        REG_DCQCN_G:      global_q.dcqcn_g      <= head_q.data[3:0];
        REG_RATE_AI:      global_q.rate_ai      <= head_q.data[RATE_W-1:0];
        REG_RATE_HAI:     global_q.rate_hai     <= head_q.data[RATE_W-1:0];
        REG_RATE_MIN:     global_q.rate_min     <= head_q.data[RATE_W-1:0];
        REG_RATE_LINE:    global_q.rate_line    <= head_q.data[RATE_W-1:0];
        REG_TIMER_PERIOD: global_q.timer_period <= head_q.data[15:0];
        REG_BYTE_COUNT:   global_q.byte_count   <= head_q.data[15:0];
        REG_ALPHA_PERIOD: global_q.alpha_period <= head_q.data[15:0];
        REG_FAST_STAGES:  global_q.fast_stages  <= head_q.data[2:0];
        REG_BURST:        global_q.burst        <= head_q.data[15:0];
        REG_CNP_BURST:    global_q.cnp_burst    <= head_q.data[15:0];
        REG_RTO:          global_q.rto          <= head_q.data[15:0];
        default:          ;
      endcase
    end
  end

  assign cfg_global = global_q;

  // LOCAL ANSWER
  logic [31:0] local_value;
  logic        local_error;

  always_comb begin
    local_value = '0;
    local_error = 1'b0;
    case (head_q.address)
      REG_DCQCN_G:       local_value = {28'd0, global_q.dcqcn_g};
      REG_RATE_AI:       local_value = {16'd0, global_q.rate_ai};
      REG_RATE_HAI:      local_value = {16'd0, global_q.rate_hai};
      REG_RATE_MIN:      local_value = {16'd0, global_q.rate_min};
      REG_RATE_LINE:     local_value = {16'd0, global_q.rate_line};
      REG_TIMER_PERIOD:  local_value = {16'd0, global_q.timer_period};
      REG_BYTE_COUNT:    local_value = {16'd0, global_q.byte_count};
      REG_ALPHA_PERIOD:  local_value = {16'd0, global_q.alpha_period};
      REG_FAST_STAGES:   local_value = {29'd0, global_q.fast_stages};
      REG_BURST:         local_value = {16'd0, global_q.burst};
      REG_CNP_BURST:     local_value = {16'd0, global_q.cnp_burst};
      REG_RTO:           local_value = {16'd0, global_q.rto};
      REG_CNT_DROP_EVT: begin
        local_value = drop_event_count_q;
        local_error = head_write;
      end
      REG_CNT_DROP_BEAT: begin
        local_value = drop_beat_count_q;
        local_error = head_write;
      end
      REG_TIME: begin
        local_value = now;
        local_error = head_write;
      end
      REG_QP_NEXT:       local_error = head_write;
      default:           local_error = 1'b1;
    endcase
  end

  // OWNER REQUEST
  cfg_req_t request_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      request_q.valid <= 1'b0;
    end else begin
      request_q.valid <= pop & head_config & head_outside;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & head_config) begin
      request_q.write    <= head_write;
      request_q.register <= head_q.address;
      request_q.qp       <= head_q.qp;
      request_q.data     <= head_q.data;
    end
  end

  assign cfg_req = request_q;

  // The owners sit along the whole strip, so their answer is registered before the reply is built.
  logic        owner_valid_q;
  logic        owner_error_q;
  logic [31:0] owner_data_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      owner_valid_q <= 1'b0;
    end else begin
      owner_valid_q <= cfg_rsp.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rsp.valid) begin
      owner_error_q <= cfg_rsp.error;
      owner_data_q  <= cfg_rsp.data;
    end
  end

  // REPLY
  logic        reply_read_q;
  logic [5:0]  reply_address_q;
  qp_t         reply_qp_q;
  logic        reply_error_q;
  logic [31:0] reply_data_q;
  logic        local_reply;

  assign local_reply = pop & head_config & !head_outside;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reply_valid_q <= 1'b0;
    end else if (local_reply | owner_valid_q) begin
      reply_valid_q <= 1'b1;
    end else if (rx_rsp_ready) begin
      reply_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reply) begin
      reply_read_q     <= !head_write;
      reply_address_q  <= head_q.address;
      reply_qp_q       <= head_q.qp;
      reply_error_q    <= local_error;
      reply_data_q     <= head_write ? '0 : local_value;
    end else if (owner_valid_q) begin
      reply_read_q     <= !request_q.write;
      reply_address_q  <= request_q.register;
      reply_qp_q       <= request_q.qp;
      reply_error_q    <= owner_error_q;
      reply_data_q     <= request_q.write ? '0 : owner_data_q;
    end
  end

  assign rx_rsp_valid = reply_valid_q & rst_core_n;
  assign rx_rsp_data  = {3'b010, reply_read_q, reply_address_q, reply_qp_q, 11'd0, reply_error_q, reply_data_q};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(pop && head_cnp && cnp_credits_q[head_engine] == '0));
      assert (!(pass && cnp_credits_q[tail_q.qp[ENGINE_W-1:0]] == '0));
      for (int e = 0; e < N_ENGINES; e++) begin
        assert (cnp_credits_next[e] <= CREDIT_W'(CNP_CREDITS));
      end
    end
  end

endmodule
