`timescale 1ns/1ps

module hemstitch_rrs_tb;
  import rrs_tb_pkg::*;

  localparam int SCAN_CHAINS = 32;

  typedef enum int { TX_ALWAYS, TX_STRETCH, TX_RANDOM, TX_LOW } tx_mode_t;
  typedef enum int { RSP_ALWAYS, RSP_RANDOM, RSP_LOW } rsp_mode_t;
  typedef enum int { IN_TURN, AT_RANDOM, NO_REPEAT } order_t;

  typedef struct {
    int unsigned qp;
    int unsigned length;
    int unsigned serial;
    int unsigned packets;
    int unsigned pause_at;     // beat held back until dma_release, 0 for none
    bit          noisy;        // random reserved bits, and sof on inner beats
    bit          stray;        // one beat with sof = 0
  } dma_item_t;

  typedef struct {
    logic [63:0] value;
    int unsigned tag;
    bit          receiver;     // an ACK from the receiver model
  } event_item_t;

  // CLOCKS AND RESETS
  real  clk_period    = 1.0;
  real  timer_period  = 6.4;
  logic clk           = 1'b0;
  logic timer_clk     = 1'b0;
  logic rst_n         = 1'b1;
  logic timer_rst_n   = 1'b1;
  bit   timer_running = 1'b1;

  // PORTS
  logic                   dma_tvalid   = 1'b0;
  logic                   dma_tready;
  logic [511:0]           dma_tdata    = '0;
  logic [63:0]            dma_tkeep    = '0;
  logic                   dma_tlast    = 1'b0;
  logic [63:0]            dma_tuser    = '0;
  logic                   tx_tvalid;
  logic                   tx_tready    = 1'b0;
  logic [511:0]           tx_tdata;
  logic [63:0]            tx_tkeep;
  logic                   tx_tlast;
  logic [63:0]            tx_tuser;
  logic                   rx_evt_valid = 1'b0;
  logic                   rx_evt_ready;
  logic [63:0]            rx_evt_data  = '0;
  logic                   rx_rsp_valid;
  logic                   rx_rsp_ready = 1'b0;
  logic [63:0]            rx_rsp_data;
  logic                   scan_en      = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in      = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hemstitch_rrs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .timer_clk    (timer_clk),
    .timer_rst_n  (timer_rst_n),
    .dma_tvalid   (dma_tvalid),
    .dma_tready   (dma_tready),
    .dma_tdata    (dma_tdata),
    .dma_tkeep    (dma_tkeep),
    .dma_tlast    (dma_tlast),
    .dma_tuser    (dma_tuser),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (tx_tready),
    .tx_tdata     (tx_tdata),
    .tx_tkeep     (tx_tkeep),
    .tx_tlast     (tx_tlast),
    .tx_tuser     (tx_tuser),
    .rx_evt_valid (rx_evt_valid),
    .rx_evt_ready (rx_evt_ready),
    .rx_evt_data  (rx_evt_data),
    .rx_rsp_valid (rx_rsp_valid),
    .rx_rsp_ready (rx_rsp_ready),
    .rx_rsp_data  (rx_rsp_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH STATE
  rrs_model    model;
  rrs_random   rng;
  string       test_name = "workload";
  longint      seed = 1;
  longint      cycle = 0;
  longint      ticks = 0;
  longint      watchdog_cycles = 80000;
  int unsigned tb_errors = 0;
  bit          storm = 0;
  bit          judge_reset = 0;

  // north
  dma_item_t   dma_queue [$];
  dma_item_t   dma_item;
  bit          dma_busy = 0;
  bit          dma_release = 0;
  int unsigned dma_beat = 0;
  int unsigned dma_gap_percent = 0;
  int unsigned next_serial = 1;
  int          pending_packets [NUM_QP];
  longint      dma_accepted = 0;

  // south
  tx_mode_t    tx_mode = TX_ALWAYS;
  int unsigned tx_low_percent = 0;
  int unsigned tx_stretch_permille = 0;
  int unsigned tx_stretch_max = 8;
  int unsigned tx_stretch_left = 0;
  bit          tx_hold = 0;
  bit          tx_hold_reset = 0;
  logic [511:0] held_tdata;
  logic [63:0]  held_tkeep;
  logic [63:0]  held_tuser;
  logic         held_tlast;

  // west
  event_item_t event_queue [$];
  event_item_t evt_item;
  bit          evt_busy = 0;
  bit          access_open = 0;
  longint      accepted_at [int unsigned];
  rsp_mode_t   rsp_mode = RSP_ALWAYS;
  bit          rsp_hold = 0;
  logic [63:0] held_rsp;

  // resets
  bit          release_watch = 0;
  bit          release_started = 0;
  longint      release_edges = 0;
  longint      dma_ready_edge = -1;
  longint      evt_ready_edge = -1;
  longint      dma_accept_edge = -1;
  longint      evt_accept_edge = -1;
  longint      release_tick = 0;

  // meters
  bit          meter_on = 0;
  longint      meter_dma_valid = 0;
  longint      meter_dma_beats = 0;
  longint      meter_tx_ready = 0;
  longint      meter_tx_beats = 0;
  longint      meter_tx_bubbles = 0;

  int unsigned active_qps [$];
  longint      cnp_worst = -1;
  int unsigned sweep_cycles = TOKEN_SWEEP_CYCLES;
  bit          feed_on = 0;
  bit          ack_stream_on = 0;

  // CLOCKS
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      clk_period = value;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever begin
        #(timer_period / 2.0);
        if (timer_running)
          timer_clk = ~timer_clk;
      end
    join
  end

  always @(posedge timer_clk)
    if (timer_rst_n)
      ticks <= ticks + 1;

  // REPORTING
  task automatic tb_error(string message);
    tb_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic wait_failed(string message);
    tb_error(message);
    finish_run();
  endtask

  task automatic finish_run();
    int unsigned total;
    if (model.expected_replies.size() != 0)
      tb_error($sformatf("%0d replies never came", model.expected_replies.size()));
    total = tb_errors + model.errors;
    $display("run %s seed %0d: %0d cycles, %0d ticks, %0d errors", test_name, seed, cycle, ticks,
             total);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", total);
    end
  endtask

  // PORT PROCESS
  always @(posedge clk) begin
    cycle = cycle + 1;
    model.set_time(cycle, ticks);
    if (cycle > watchdog_cycles) begin
      tb_error("watchdog: run did not finish");
      finish_run();
    end
    if (tb_errors + model.errors > 30) begin
      tb_error("too many errors");
      finish_run();
    end
    if (rst_n === 1'b0 && judge_reset)
      check_reset_outputs("during core reset");
    watch_release();
    reply_port();
    event_port();
    south_port();
    north_port();
    if (cycle % 16 == 0 && !storm)
      model.watch_timeouts();
  end

  task automatic check_reset_outputs(string when);
    if (dma_tready !== 1'b0 || rx_evt_ready !== 1'b0 || tx_tvalid !== 1'b0 ||
        rx_rsp_valid !== 1'b0)
      tb_error($sformatf("%s: dma_tready %b rx_evt_ready %b tx_tvalid %b rx_rsp_valid %b", when,
                         dma_tready, rx_evt_ready, tx_tvalid, rx_rsp_valid));
  endtask

  task automatic watch_release();
    if (rst_n !== 1'b1)
      return;
    if (!release_started) begin
      if (!release_watch)
        return;
      release_started = 1;
      release_edges   = 0;
      release_tick    = ticks;
    end
    else begin
      release_edges++;
    end
    if (!release_watch)
      return;
    if (dma_tready === 1'b1 && dma_ready_edge < 0)
      dma_ready_edge = release_edges;
    if (rx_evt_ready === 1'b1 && evt_ready_edge < 0)
      evt_ready_edge = release_edges;
    if (dma_ready_edge >= 0 && evt_ready_edge >= 0) begin
      release_watch = 0;
    end
    else if (release_edges > longint'(READY_BOUND)) begin
      tb_error($sformatf("readys not up %0d cycles after reset (dma %0d, rx_evt %0d)",
                         READY_BOUND, dma_ready_edge, evt_ready_edge));
      release_watch = 0;
    end
  endtask

  // WEST PORT
  task automatic reply_port();
    if (rsp_hold && !storm && rst_n === 1'b1 && (rx_rsp_valid !== 1'b1 || rx_rsp_data !== held_rsp))
      tb_error("rx_rsp changed while rx_rsp_ready was low");
    rsp_hold = rx_rsp_valid === 1'b1 && rx_rsp_ready === 1'b0;
    held_rsp = rx_rsp_data;
    if (rx_rsp_valid === 1'b1 && rx_rsp_ready === 1'b1 && !storm) begin
      model.reply_seen(rx_rsp_data);
      access_open = 0;
    end
    case (rsp_mode)
      RSP_ALWAYS: rx_rsp_ready <= 1'b1;
      RSP_RANDOM: rx_rsp_ready <= !rng.chance(40);
      default:    rx_rsp_ready <= 1'b0;
    endcase
    if (storm)
      rx_rsp_ready <= rng.chance(50);
  endtask

  task automatic event_port();
    ack_t ack;
    if (rx_evt_valid === 1'b1 && rx_evt_ready === 1'b1) begin
      if (!storm) begin
        if (access_open)
          tb_error($sformatf("event %h taken while an access waits for its reply", rx_evt_data));
        model.apply_event(rx_evt_data);
        if (int'(rx_evt_data[63:60]) == EVT_WRITE || int'(rx_evt_data[63:60]) == EVT_READ)
          access_open = 1;
        if (evt_item.tag != 0)
          accepted_at[evt_item.tag] = cycle;
        if (evt_accept_edge < 0 && release_started)
          evt_accept_edge = release_edges;
      end
      evt_busy = 0;
    end

    if (storm) begin
      logic [63:0] value = rng.next64();
      if (rng.chance(60))
        value[63:60] = 4'(rng.range(1, 5));
      if (int'(value[63:60]) == EVT_WRITE && int'(value[59:54]) == REG_QP_ENABLE)
        value[0] = 1'b1;
      rx_evt_valid <= rng.chance(50);
      rx_evt_data  <= value;
      return;
    end

    if (!evt_busy) begin
      if (event_queue.size() != 0) begin
        evt_item = event_queue.pop_front();
        evt_busy = 1;
      end
      else if (model.ack_queue.size() != 0 && model.ack_queue[0].due <= cycle) begin
        ack = model.ack_queue.pop_front();
        evt_item.value    = make_event(EVT_ACK, 0, ack.qp, ack.psn);
        evt_item.tag      = 0;
        evt_item.receiver = 1;
        evt_busy = 1;
      end
    end
    rx_evt_valid <= evt_busy;
    rx_evt_data  <= evt_busy ? evt_item.value : 64'd0;
  endtask

  // SOUTH PORT
  task automatic south_port();
    bit next_ready;
    if (tx_hold && !storm && !tx_hold_reset &&
        (tx_tvalid !== 1'b1 || tx_tdata !== held_tdata || tx_tkeep !== held_tkeep ||
         tx_tuser !== held_tuser || tx_tlast !== held_tlast))
      tb_error("tx outputs changed while tx_tready was low");
    tx_hold_reset = 0;
    tx_hold    = tx_tvalid === 1'b1 && tx_tready === 1'b0;
    held_tdata = tx_tdata;
    held_tkeep = tx_tkeep;
    held_tuser = tx_tuser;
    held_tlast = tx_tlast;

    if (meter_on) begin
      meter_tx_ready += tx_tready;
      if (tx_tready === 1'b1 && tx_tvalid !== 1'b1)
        meter_tx_bubbles++;
    end
    if (tx_tvalid === 1'b1 && tx_tready === 1'b1 && !storm) begin
      model.egress_beat(tx_tdata, tx_tkeep, tx_tlast, tx_tuser);
      if (meter_on)
        meter_tx_beats++;
    end

    case (tx_mode)
      TX_ALWAYS: next_ready = 1'b1;
      TX_RANDOM: next_ready = !rng.chance(tx_low_percent);
      TX_STRETCH:
        if (tx_stretch_left != 0) begin
          tx_stretch_left--;
          next_ready = 1'b0;
        end
        else if (rng.below(1000) < tx_stretch_permille) begin
          tx_stretch_left = rng.range(1, tx_stretch_max) - 1;
          next_ready = 1'b0;
        end
        else begin
          next_ready = 1'b1;
        end
      default: next_ready = 1'b0;
    endcase
    if (storm)
      next_ready = rng.chance(50);
    tx_tready <= next_ready;
  endtask

  // NORTH PORT
  function automatic void beat_fields(input dma_item_t item, input int unsigned beat,
                                      output logic [511:0] data, output logic [63:0] keep,
                                      output logic last, output logic [63:0] user);
    int unsigned     beats = (item.length + 63) / 64;
    longint unsigned noise = mix64({item.serial, beat} ^ 64'h5DEE_CE66_D1CE_0000);
    data = beat_data(item.serial, beat);
    last = beat + 1 == beats;
    keep = last ? keep_of(item.length - (beats - 1) * 64) : '1;
    user = '0;
    if (item.stray) begin
      user     = noise;
      user[63] = 1'b0;
      last     = noise[0];
      keep     = '1;
    end
    else if (beat == 0) begin
      if (item.noisy)
        user[62:10] = noise[52:0];
      user[63]  = 1'b1;
      user[9:0] = 10'(item.qp);
    end
    else if (item.noisy) begin
      user = noise;
    end
  endfunction

  task automatic north_port();
    logic [511:0] data;
    logic [63:0]  keep;
    logic [63:0]  user;
    logic         last;
    bit           offered;
    int unsigned  beats;

    if (storm) begin
      for (int w = 0; w < 8; w++)
        data[w*64 +: 64] = rng.next64();
      dma_tvalid <= rng.chance(50);
      dma_tdata  <= data;
      dma_tkeep  <= rng.chance(70) ? '1 : rng.next64();
      dma_tlast  <= rng.chance(25);
      dma_tuser  <= rng.next64();
      return;
    end

    offered = dma_tvalid === 1'b1;
    if (dma_tvalid === 1'b1 && dma_tready === 1'b1) begin
      offered = 0;
      model.ingress_beat(dma_item.serial, dma_beat, dma_tuser, dma_tkeep, dma_tlast);
      dma_accepted++;
      if (meter_on)
        meter_dma_beats++;
      if (dma_accept_edge < 0 && release_started)
        dma_accept_edge = release_edges;
      beats = dma_item.stray ? 1 : (dma_item.length + 63) / 64;
      if (dma_beat + 1 == beats) begin
        if (!dma_item.stray)
          pending_packets[dma_item.qp] -= dma_item.packets;
        dma_busy    = 0;
        dma_release = 0;
      end
      else begin
        dma_beat++;
      end
    end
    if (meter_on && dma_tvalid === 1'b1)
      meter_dma_valid++;

    if (!dma_busy && dma_queue.size() != 0) begin
      dma_item = dma_queue.pop_front();
      dma_beat = 0;
      dma_busy = 1;
    end
    if (dma_busy && (offered || (!rng.chance(dma_gap_percent) &&
                                 (dma_item.pause_at == 0 || dma_beat != dma_item.pause_at ||
                                  dma_release)))) begin
      beat_fields(dma_item, dma_beat, data, keep, last, user);
      dma_tvalid <= 1'b1;
      dma_tdata  <= data;
      dma_tkeep  <= keep;
      dma_tlast  <= last;
      dma_tuser  <= user;
    end
    else begin
      dma_tvalid <= 1'b0;
    end
  endtask

  // STIMULUS HELPERS
  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int unsigned packets_of(int unsigned q, int unsigned length);
    int unsigned mtu = mtu_bytes(model.mtu_code[q]);
    return (length + mtu - 1) / mtu;
  endfunction

  function automatic void push_message(int unsigned q, int unsigned length, bit noisy = 0,
                                       int unsigned pause_at = 0);
    dma_item_t item;
    item.qp       = q;
    item.length   = length;
    item.serial   = next_serial++;
    item.packets  = packets_of(q, length);
    item.pause_at = pause_at;
    item.noisy    = noisy;
    item.stray    = 0;
    pending_packets[q] += item.packets;
    dma_queue.push_back(item);
  endfunction

  function automatic void push_stray();
    dma_item_t item;
    item.qp       = 0;
    item.length   = 64;
    item.serial   = next_serial++;
    item.packets  = 0;
    item.pause_at = 0;
    item.noisy    = 0;
    item.stray    = 1;
    dma_queue.push_back(item);
  endfunction

  function automatic int backlog(int unsigned q);
    return model.queued(q) + pending_packets[q];
  endfunction

  function automatic void send_event(logic [63:0] value, int unsigned tag = 0);
    event_item_t item;
    item.value    = value;
    item.tag      = tag;
    item.receiver = 0;
    event_queue.push_back(item);
  endfunction

  function automatic void cfg_write(int unsigned reg_number, int unsigned q, int unsigned data,
                                    int unsigned tag = 0);
    send_event(make_event(EVT_WRITE, reg_number, q, data), tag);
  endfunction

  function automatic void cfg_read(int unsigned reg_number, int unsigned q);
    send_event(make_event(EVT_READ, reg_number, q, 0));
  endfunction

  function automatic void send_ack(int unsigned q, int unsigned psn, int unsigned tag = 0);
    send_event(make_event(EVT_ACK, 0, q, psn & PSN_MASK), tag);
  endfunction

  function automatic void send_nak(int unsigned q, int unsigned psn, int unsigned tag = 0);
    send_event(make_event(EVT_NAK, 0, q, psn & PSN_MASK), tag);
  endfunction

  function automatic void send_cnp(int unsigned q, int unsigned tag = 0);
    send_event(make_event(EVT_CNP, 0, q, 0), tag);
  endfunction

  task automatic cfg_sync(int unsigned limit = 20000);
    int unsigned waited = 0;
    while (event_queue.size() != 0 || evt_busy || model.expected_replies.size() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        wait_failed("configuration accesses never answered");
        return;
      end
    end
  endtask

  task automatic cfg_get(int unsigned reg_number, int unsigned q, output int unsigned value);
    cfg_sync();
    model.captured.delete();
    cfg_read(reg_number, q);
    cfg_sync();
    value = model.captured.size() != 0 ? model.captured.pop_front() : 0;
  endtask

  function automatic bit is_active(int unsigned q);
    foreach (active_qps[i])
      if (active_qps[i] == q)
        return 1;
    return 0;
  endfunction

  function automatic void add_active(int unsigned q);
    if (!is_active(q))
      active_qps.push_back(q);
  endfunction

  function automatic void setup_qp(int unsigned q, int unsigned mtu_code = 2, bit ack = 1,
                                   bit enabled = 1);
    if (mtu_code != 2)
      cfg_write(REG_QP_MTU, q, mtu_code);
    if (enabled)
      cfg_write(REG_QP_ENABLE, q, 1);
    model.auto_ack[q] = ack;
    add_active(q);
  endfunction

  task automatic wait_arrived(int unsigned limit = 40000);
    int unsigned waited = 0;
    while (dma_queue.size() != 0 || dma_busy) begin
      @(posedge clk);
      if (++waited > limit) begin
        wait_failed("ingress never took the queued messages");
        return;
      end
    end
  endtask

  task automatic wait_sent(int unsigned q, longint unsigned count, int unsigned limit = 20000);
    int unsigned waited = 0;
    while (model.sent_packets[q] < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        wait_failed($sformatf("QP %0d sent %0d packets, expected %0d", q,
                              model.sent_packets[q], count));
        return;
      end
    end
  endtask

  task automatic wait_all_sent(int unsigned q, int unsigned limit = 20000);
    int unsigned waited = 0;
    while (model.send_next[q] != model.ready[q] || model.arriving[q] || model.in_packet) begin
      @(posedge clk);
      if (++waited > limit) begin
        wait_failed($sformatf("QP %0d: packets %06h to %06h never sent", q,
                              model.send_next[q], model.ready[q]));
        return;
      end
    end
  endtask

  function automatic bit all_settled();
    foreach (active_qps[i])
      if (!model.settled(active_qps[i]))
        return 0;
    return 1;
  endfunction

  task automatic wait_settled(int unsigned limit = 60000);
    int unsigned waited = 0;
    int unsigned quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (dma_queue.size() == 0 && !dma_busy && model.ack_queue.size() == 0 && !evt_busy &&
          event_queue.size() == 0 && !model.in_packet && tx_tvalid !== 1'b1 && all_settled())
        quiet++;
      else
        quiet = 0;
      if (++waited > limit) begin
        foreach (active_qps[i])
          if (!model.settled(active_qps[i]))
            tb_error($sformatf("QP %0d never settled: una %06h next %06h ready %06h", active_qps[i],
                               model.una[active_qps[i]], model.send_next[active_qps[i]],
                               model.ready[active_qps[i]]));
        wait_failed("traffic never settled");
        return;
      end
    end
  endtask

  task automatic final_checks();
    wait_settled();
    cfg_read(REG_CNT_DROP_EVT, 0);
    cfg_read(REG_CNT_DROP_BEAT, 0);
    foreach (active_qps[i]) begin
      cfg_read(REG_QP_PSN, active_qps[i]);
      cfg_read(REG_QP_NEXT, active_qps[i]);
    end
    cfg_sync();
  endtask

  task automatic meter_start();
    meter_dma_valid  = 0;
    meter_dma_beats  = 0;
    meter_tx_ready   = 0;
    meter_tx_beats   = 0;
    meter_tx_bubbles = 0;
    meter_on = 1;
  endtask

  function automatic longint per_kcycle(longint count, longint cycles);
    return cycles == 0 ? 0 : count * 1000 / cycles;
  endfunction

  // RESETS
  task automatic core_reset_begin();
    model.core_reset();
    foreach (pending_packets[q])
      pending_packets[q] = 0;
    active_qps.delete();
    access_open     = 0;
    tx_hold_reset   = 1;
    rsp_hold        = 0;
    release_watch   = 1;
    release_started = 0;
    dma_ready_edge  = -1;
    evt_ready_edge  = -1;
    dma_accept_edge = -1;
    evt_accept_edge = -1;
  endtask

  task automatic release_core();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  // rst_n falls 0.3 cycles after an edge, so exactly `length` edges sample it low.
  task automatic core_reset_pulse(int unsigned length = CORE_RESET_CYCLES);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    core_reset_begin();
    #0.05;
    check_reset_outputs("at the fall of rst_n");
    repeat (length - 1) @(posedge clk);
    release_core();
  endtask

  task automatic timer_reset_pulse(int unsigned length = TIMER_RESET_CYCLES, real phase = 0.0);
    @(posedge timer_clk);
    if (phase > 0.0)
      #(phase);
    timer_rst_n = 1'b0;
    #(timer_period * length);
    timer_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    @(posedge timer_clk);
    #(timer_period * 0.3);
    rst_n       = 1'b0;
    timer_rst_n = 1'b0;
    core_reset_begin();
    #0.05;
    check_reset_outputs("at the fall of both resets");
    #(timer_period * TIMER_RESET_CYCLES);
    timer_rst_n = 1'b1;
    rst_n       = 1'b1;
  endtask

  task automatic wait_ready();
    int unsigned waited = 0;
    while (release_watch) begin
      @(posedge clk);
      if (++waited > READY_BOUND + 20) begin
        wait_failed("readys never rose after reset");
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic check_first_accepts(bit north, bit west);
    if (north && dma_accept_edge != dma_ready_edge)
      tb_error($sformatf("north beat offered from release taken in cycle %0d, ready in %0d",
                         dma_accept_edge, dma_ready_edge));
    if (west && evt_accept_edge != evt_ready_edge)
      tb_error($sformatf("event offered from release taken in cycle %0d, ready in %0d",
                         evt_accept_edge, evt_ready_edge));
  endtask

  // Both resets start high and fall at time 0, so that their asynchronous paths see an edge
  // before the first clock edge, whatever state the simulator starts in.
  task automatic power_up();
    rst_n       = 1'b0;
    timer_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    judge_reset = 1;
    core_reset_begin();
    repeat (TIMER_RESET_CYCLES) @(posedge timer_clk);
    #(timer_period * 0.3);
    timer_rst_n = 1'b1;
    release_core();
  endtask

  function automatic void stop_drivers();
    dma_queue.delete();
    dma_busy    = 0;
    dma_release = 0;
    event_queue.delete();
    evt_busy    = 0;
  endfunction

  // TIME CHECKS
  task automatic read_time(output int unsigned value, output longint bench_ticks);
    cfg_get(REG_TIME, 0, value);
    bench_ticks = ticks;
  endtask

  task automatic check_time_delta(int unsigned first, longint first_ticks, int unsigned second,
                                  longint second_ticks, int unsigned slack, string where);
    longint dut_delta   = longint'(second) - longint'(first);
    longint bench_delta = second_ticks - first_ticks;
    if (dut_delta > bench_delta + 2 || dut_delta + longint'(slack) < bench_delta)
      tb_error($sformatf("%s: TIME moved %0d ticks while the timer ran %0d", where, dut_delta,
                         bench_delta));
  endtask

  // FEEDERS
  task automatic feed_workload(int unsigned qps [$]);
    int unsigned q;
    int unsigned mtu;
    int unsigned length;
    while (feed_on) begin
      if (dma_queue.size() < 4) begin
        if (rng.chance(12)) begin
          repeat (rng.range(8, 24))
            push_message(qps[rng.below(qps.size())], rng.chance(80) ? 64 : rng.range(1, 64));
        end
        else begin
          q      = qps[rng.below(qps.size())];
          mtu    = mtu_bytes(model.mtu_code[q]);
          length = rng.range(1, 3) * mtu;
          if (length > 8192)
            length = 8192;
          if (rng.chance(30))
            length -= rng.below(mtu);
          push_message(q, length);
        end
      end
      @(posedge clk);
    end
  endtask

  // Tops up the QP with the smallest backlog, so that no QP starves at ingress.
  task automatic feed_backlog(int unsigned qps [$], int unsigned lengths [$], int depth);
    int lowest;
    while (feed_on) begin
      if (dma_queue.size() < 2) begin
        lowest = -1;
        foreach (qps[i])
          if (backlog(qps[i]) < depth && (lowest < 0 || backlog(qps[i]) < backlog(qps[lowest])))
            lowest = i;
        if (lowest >= 0)
          push_message(qps[lowest], lengths[lowest]);
      end
      @(posedge clk);
    end
  endtask

  task automatic feed_one_beat(int unsigned q);
    while (feed_on) begin
      if (dma_queue.size() < 4)
        push_message(q, 64);
      @(posedge clk);
    end
  endtask

  task automatic feed_random(int unsigned qps [$], int unsigned max_length, int unsigned spacing);
    while (feed_on) begin
      if (dma_queue.size() < 2)
        push_message(qps[rng.below(qps.size())], rng.range(1, max_length));
      wait_cycles(rng.range(1, spacing));
    end
  endtask

  // WORKLOAD
  // MTU messages of 48 QPs with runs of one-beat messages, every packet acknowledged
  // model.ack_delay cycles after its last beat, and short stretches of tx_tready low.
  task automatic test_workload();
    int unsigned qps [$];
    int unsigned q;
    longint      ingress;
    longint      egress;
    power_up();
    wait_ready();
    for (int i = 0; i < 48; i++) begin
      q = (i * 167 + 5) % NUM_QP;
      qps.push_back(q);
      setup_qp(q, (i % 8 == 0) ? 4 : (i % 8 == 1) ? 0 : 2);
    end
    cfg_sync();
    model.ack_delay = 40;

    feed_on = 1;
    fork
      feed_workload(qps);
    join_none

    // backlog first, so the window starts with data in the buffer
    tx_mode = TX_LOW;
    wait_cycles(300);
    tx_mode             = TX_STRETCH;
    tx_stretch_permille = 8;
    tx_stretch_max      = 8;
    wait_cycles(1000);

    meter_start();
    wait_cycles(4000);
    meter_on = 0;
    feed_on  = 0;
    if (meter_dma_valid < 4000)
      tb_error($sformatf("bench: DMA offered beats in only %0d of 4000 cycles", meter_dma_valid));
    ingress = per_kcycle(meter_dma_beats, meter_dma_valid);
    egress  = per_kcycle(meter_tx_beats, meter_tx_ready);
    $display("workload window: %0d beats in, %0d out, %0d cycles with tx_tready high and no beat",
             meter_dma_beats, meter_tx_beats, meter_tx_bubbles);
    $display("FIGURE ingress_beats_per_kcycle %0d", ingress);
    $display("FIGURE egress_beats_per_kcycle %0d", egress);

    tx_mode = TX_ALWAYS;
    final_checks();
  endtask

  // ONE QP OF ONE-BEAT MESSAGES
  // RATE_LINE and QP_RATE go to 65535 (80 bytes per tick), because one 64-byte beat per cycle
  // is above the default line rate of 50 bytes per cycle. The feed is left running.
  task automatic one_beat_stream(int unsigned q, int unsigned window);
    longint ingress;
    longint egress;
    feed_on = 1;
    fork
      feed_one_beat(q);
    join_none
    wait_cycles(500);

    meter_start();
    wait_cycles(window);
    meter_on = 0;
    ingress = per_kcycle(meter_dma_beats, meter_dma_valid);
    egress  = per_kcycle(meter_tx_beats, meter_tx_ready);
    $display("single QP %0d ingress_beats_per_kcycle %0d", q, ingress);
    $display("single QP %0d egress_beats_per_kcycle %0d", q, egress);
    if (ingress < 1000 || egress < 1000)
      tb_error($sformatf("one-beat messages on QP %0d: %0d in and %0d out per kcycle, below 1000",
                         q, ingress, egress));
  endtask

  // The receiver's ACKs keep the event port busy, so only the bench's own events are waited for.
  task automatic wait_events();
    int unsigned waited = 0;
    while (event_queue.size() != 0 || (evt_busy && !evt_item.receiver) ||
           model.expected_replies.size() != 0) begin
      @(posedge clk);
      if (++waited > 4000) begin
        wait_failed("events never taken");
        return;
      end
    end
  endtask

  task automatic wait_jump(int unsigned q, string what);
    int unsigned waited = 0;
    wait_events();
    while (model.jump_pending[q]) begin
      @(posedge clk);
      if (++waited > 4000) begin
        wait_failed($sformatf("QP %0d: no resend after %s", q, what));
        return;
      end
    end
    $display("QP %0d: %s followed after %0d packets", q, what, model.jump_misses[q]);
  endtask

  task automatic wait_outstanding(int unsigned q, int unsigned count);
    int unsigned waited = 0;
    while (model.outstanding(q) < count || model.jump_pending[q]) begin
      @(posedge clk);
      if (++waited > 4000) begin
        wait_failed($sformatf("QP %0d never had %0d packets outstanding", q, count));
        return;
      end
    end
  endtask

  // QP q is granted in every cycle, so an ACK of q rides with a grant, and every other window
  // operation of its slice waits 4 cycles and then takes the slice from a grant. ACKs come 60
  // cycles after each packet here, which keeps about 70 packets outstanding.
  task automatic window_on_stream(int unsigned q);
    int unsigned other = q + 8;
    int unsigned base;
    setup_qp(other, 2, 0);
    wait_events();
    model.ack_delay = 60;
    push_message(other, 64);
    push_message(other, 64);
    wait_cycles(300);

    // stale and duplicate ACKs of the granted QP
    for (int k = 0; k < 4; k++) begin
      send_ack(q, model.una[q] - 1 - k);
      wait_cycles(k + 1);
    end
    wait_events();

    // another QP of the slice
    wait_sent(other, 2);
    send_ack(other, model.una[other]);
    wait_events();
    wait_cycles(3);
    send_nak(other, model.una[other]);
    send_ack(other, model.una[other] - 1);
    wait_events();
    wait_retries(model.retry_packets + 1);
    send_ack(other, model.ready[other] - 1);
    wait_events();

    // NAK of the newest packets
    for (int k = 0; k < 6; k++) begin
      wait_outstanding(q, 48);
      if (k >= 3) begin
        tx_mode        = TX_RANDOM;
        tx_low_percent = 10 * (k - 2);
      end
      send_nak(q, model.sent_max[q] - 2 - k % 3);
      wait_jump(q, "a NAK");
    end
    tx_mode = TX_ALWAYS;

    // a NAK and three late ACKs that each move the send pointer on
    for (int gap = 0; gap < 4; gap++) begin
      wait_outstanding(q, 48);
      base = model.una[q];
      send_nak(q, base + 4);
      wait_cycles(gap);
      send_ack(q, base + 20);
      send_ack(q, base + 30);
      send_ack(q, base + 40);
      wait_jump(q, "a NAK and late ACKs");
    end
    feed_on = 0;
    model.ack_delay = 16;
  endtask

  // SHORT MESSAGES OVER SLICES
  // dma_tvalid is high in every cycle, and every beat offered in the window must be taken, or with a
  // floor, the rate must reach it. The messages go to each QP of the set in turn, to a random one, or
  // to a random one other than the QP of the message before.
  task automatic ingress_over_slices(int unsigned qps [$], int unsigned beats, order_t order,
                                     int unsigned window, int unsigned warm_up = 400, real floor = 0.0);
    int unsigned next = 0;
    int unsigned pick = 0;
    real         rate;
    string       label;
    bit          slices [8];
    int unsigned slice_count = 0;
    foreach (qps[i])
      slices[qps[i] % 8] = 1;
    foreach (slices[s])
      slice_count += slices[s];
    if (slice_count == qps.size())
      label = $sformatf("%0d-beat messages over %0d slices", beats, slice_count);
    else
      label = $sformatf("%0d-beat messages over %0d QPs in %0d slices", beats, qps.size(), slice_count);
    if (order == NO_REPEAT)
      label = {label, " in random order"};
    else if (order == AT_RANDOM && slice_count != qps.size())
      label = {label, " at random"};
    feed_on = 1;
    fork
      while (feed_on) begin
        if (dma_queue.size() < 4) begin
          case (order)
            IN_TURN:   pick = next;
            AT_RANDOM: pick = rng.below(qps.size());
            default:   pick = (pick + 1 + rng.below(qps.size() - 1)) % qps.size();
          endcase
          push_message(qps[pick], 64 * beats);
          next = (next + 1) % qps.size();
        end
        @(posedge clk);
      end
    join_none
    wait_cycles(warm_up);

    meter_start();
    wait_cycles(window);
    meter_on = 0;
    feed_on  = 0;
    rate = real'(meter_dma_beats) * 1000.0 / real'(meter_dma_valid);
    $display("%s: ingress %0.1f beats per kcycle", label, rate);
    if (meter_dma_valid != window)
      tb_error($sformatf("bench: DMA offered beats in only %0d of %0d cycles", meter_dma_valid,
                         window));
    if (floor != 0.0) begin
      if (rate < floor)
        tb_error($sformatf("%s: %0.1f beats per kcycle, below %0.1f", label, rate, floor));
    end else if (meter_dma_beats < meter_dma_valid)
      tb_error($sformatf("%s: %0d beats taken in %0d cycles", label, meter_dma_beats,
                         meter_dma_valid));
    wait_settled();
  endtask

  // The receiver's ACK falls due ack_delay cycles after the beat leaves, and the event port
  // drives it in the next cycle. Counted from the grant, which is GRANT_TO_BEAT cycles before the
  // beat, the ACK is then accepted the given number of cycles after it.
  function automatic int unsigned ack_after_grant(int unsigned cycles);
    return cycles - GRANT_TO_BEAT - 1;
  endfunction

  // One-beat messages over four and over eight slices, each packet acknowledged a fixed time
  // after its grant. Then messages of 2 to 5 beats, the receiver acknowledging every fourth
  // packet and each message end 10 to 40 cycles after the packet leaves.
  task automatic short_messages();
    int unsigned qps [$];
    for (int s = 0; s < 8; s++) begin
      qps.push_back(200 + s);
      setup_qp(200 + s);
    end
    cfg_sync();

    // The beat leaves GRANT_TO_BEAT cycles after its grant plus at most GRANT_LIMIT beats queued
    // ahead of it at egress, so 76 cycles keeps the round trip within the 88 of one-beat messages.
    model.ack_delay = ack_after_grant(60);
    ingress_over_slices(qps[0:3], 1, IN_TURN, 4000);
    model.ack_delay = ack_after_grant(76);
    ingress_over_slices(qps, 1, IN_TURN, 4000);

    model.ack_random    = rng;
    model.ack_every     = 4;
    model.ack_delay     = 10;
    model.ack_delay_max = 40;
    for (int beats = 2; beats <= 5; beats++)
      ingress_over_slices(qps, beats, AT_RANDOM, 2000);
    model.ack_every     = 1;
    model.ack_delay_max = 0;
    model.ack_delay     = 16;
  endtask

  // Two-beat messages to four QPs in each slice, drawn at random, every packet acknowledged 88 cycles after
  // its grant. The slices' update queue may stall such messages, and they must still reach 919 beats per
  // kcycle, as the random_order run's longer case of the same kind must.
  task automatic two_beat_over_shared_slices();
    int unsigned qps [$];
    int unsigned q;
    string       names = "";
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < 4; j++) begin
        do
          q = 8 * rng.below(NUM_QP / 8) + s;
        while (is_active(q));
        qps.push_back(q);
        setup_qp(q);
        names = {names, $sformatf(" %0d", q)};
      end
    cfg_sync();
    watchdog_cycles += 10000;
    $display("QPs%s, each packet acknowledged 88 cycles after its grant", names);
    model.ack_delay = ack_after_grant(88);
    ingress_over_slices(qps, 2, AT_RANDOM, 6000, 2000, 919.0);
    model.ack_delay = 16;
  endtask

  // One-beat messages in random order over one QP of each slice, never the same QP twice in a
  // row, at the longest round trip of full rate (88 cycles) and at 60. QPs 200 to 207 are the
  // first set, and each further set draws one unused QP of every slice.
  task automatic random_order_over_slices(int unsigned draws);
    int unsigned sets [$];
    int unsigned q;
    int unsigned round_trips [2] = '{88, 60};
    string       names;

    for (int d = 0; d < draws; d++)
      for (int s = 0; s < 8; s++) begin
        q = 200 + s;
        if (d != 0)
          do
            q = 8 * rng.below(NUM_QP / 8) + s;
          while (is_active(q));
        sets.push_back(q);
        setup_qp(q);
      end
    cfg_sync();
    watchdog_cycles += 2 * draws * 24000;

    foreach (round_trips[r])
      for (int d = 0; d < draws; d++) begin
        names = "";
        for (int i = 8 * d; i < 8 * d + 8; i++)
          names = {names, $sformatf(" %0d", sets[i])};
        $display("QPs%s, each packet acknowledged %0d cycles after its grant", names,
                 round_trips[r]);
        model.ack_delay = ack_after_grant(round_trips[r]);
        ingress_over_slices(sets[8 * d : 8 * d + 7], 1, NO_REPEAT, 16000, 4000);
      end
    model.ack_delay = 16;
  endtask

  // Messages to several QPs of each slice, each message to a QP of the set drawn at random, every packet
  // acknowledged 88 cycles after its grant: one-beat messages to two QPs in each of the eight slices and to
  // two QPs in each of four slices, which must be taken at one beat per cycle, and two-beat messages to four
  // QPs in each of the eight slices, which must reach 919 beats per kcycle (925.2 to 931.3 on the RTL of
  // commit 0eb7b85 with seed 1). Each case draws its QPs anew, three times.
  task automatic several_qps_per_slice();
    int unsigned per_slice    [3] = '{2, 2, 4};
    int unsigned slice_counts [3] = '{8, 4, 8};
    int unsigned beat_counts  [3] = '{1, 1, 2};
    real         floors       [3] = '{0.0, 0.0, 919.0};
    int unsigned first_slice;
    int unsigned q;

    model.ack_delay = ack_after_grant(88);
    foreach (per_slice[c])
      for (int d = 0; d < 3; d++) begin
        int unsigned qps [$];
        string       names = "";
        first_slice = rng.below(8);
        for (int k = 0; k < slice_counts[c]; k++)
          for (int j = 0; j < per_slice[c]; j++) begin
            do
              q = 8 * rng.below(NUM_QP / 8) + (first_slice + k) % 8;
            while (is_active(q));
            qps.push_back(q);
            setup_qp(q);
            names = {names, $sformatf(" %0d", q)};
          end
        cfg_sync();
        watchdog_cycles += 24000;
        $display("QPs%s, each packet acknowledged 88 cycles after its grant", names);
        ingress_over_slices(qps, beat_counts[c], AT_RANDOM, 16000, 4000, floors[c]);
      end
    model.ack_delay = 16;
  endtask

  // Every QP not yet set up, alone in the scheduler: enabled at default rate, it gets a burst of two one-beat
  // messages and then one of eight, and each burst's packets must leave in consecutive cycles, since one QP
  // can be granted in consecutive cycles. This reaches the map, the count and the pick at each QP's own bits.
  task automatic burst_alone(int unsigned q, int unsigned count);
    longint sends [$];
    model.send_log.delete();
    for (int i = 0; i < count; i++)
      push_message(q, 64);
    wait_arrived();
    wait_all_sent(q);
    wait_cycles(2);
    sends_of(q, sends);
    if (sends.size() != count)
      tb_error($sformatf("QP %0d alone: %0d of its %0d packets left", q, sends.size(), count));
    else if (sends[count - 1] - sends[0] != count - 1)
      tb_error($sformatf("QP %0d alone: its %0d packets left over %0d cycles", q, count,
                         sends[count - 1] - sends[0] + 1));
  endtask

  task automatic every_qp_alone();
    int unsigned tried = 0;
    watchdog_cycles += NUM_QP * 400;
    model.log_sends = 1;
    for (int q = 0; q < NUM_QP; q++) begin
      if (is_active(q))
        continue;
      cfg_write(REG_QP_ENABLE, q, 1);
      model.auto_ack[q] = 1;
      cfg_sync();
      burst_alone(q, 2);
      burst_alone(q, 8);
      for (int waited = 0; !model.settled(q); waited++) begin
        if (waited > 2000) begin
          wait_failed($sformatf("QP %0d alone: its packets were never acknowledged", q));
          return;
        end
        @(posedge clk);
      end
      tried++;
    end
    model.log_sends = 0;
    $display("%0d QPs alone: bursts of 2 and 8 one-beat packets checked", tried);
  endtask

  // QP 46 sits at slot 14 of group 1, so the round restart of a lone QP is also checked away
  // from slot 0 of group 0.
  task automatic test_single_qp();
    power_up();
    wait_ready();
    cfg_write(REG_RATE_LINE, 0, 65535);
    cfg_write(REG_QP_RATE, 0, 65535);
    setup_qp(0);
    cfg_sync();
    model.ack_delay = 16;
    one_beat_stream(0, 3000);
    window_on_stream(0);
    wait_settled();

    cfg_write(REG_QP_RATE, 46, 65535);
    setup_qp(46);
    cfg_sync();
    one_beat_stream(46, 2000);
    feed_on = 0;
    wait_settled();
    short_messages();
    two_beat_over_shared_slices();
    every_qp_alone();
    final_checks();
  endtask

  // The line rate is raised as in single_qp, so that the cases differ from its one-beat cases in their
  // order alone.
  task automatic test_random_order();
    power_up();
    wait_ready();
    cfg_write(REG_RATE_LINE, 0, 65535);
    random_order_over_slices(4);
    several_qps_per_slice();
    final_checks();
  endtask

  // CNP
  function automatic void sends_of(int unsigned q, ref longint cycles [$]);
    cycles.delete();
    foreach (model.send_log[i])
      if (model.send_log[i].qp == q)
        cycles.push_back(model.send_log[i].cycle);
  endfunction

  task automatic note_cnp_to_grant(int unsigned q, longint cycles, string what);
    if (cycles > cnp_worst)
      cnp_worst = cycles;
    if (cycles > CNP_TO_GRANT)
      tb_error($sformatf("QP %0d first granted %0d cycles after %s, more than %0d", q, cycles,
                         what, CNP_TO_GRANT));
  endtask

  // CNP_BURST is 1 byte, so the first grant after the cut leaves the tokens near -1 KB. The
  // second packet is offered after that debit has landed and must wait for 1 KB at the cut
  // rate. A first grant taken from the old state would leave positive tokens behind it, and
  // the second packet would go at once.
  task automatic cnp_latency(int unsigned q, int unsigned cnps, int unsigned apart);
    int unsigned rate = 2048;
    longint      sends [$];
    longint      cnp_cycle;
    longint      grant;
    longint      gap;
    real         cut;
    real         expected_gap;

    cfg_write(REG_QP_RATE, q, rate);
    setup_qp(q, 2, 1, 0);
    cfg_sync();
    push_message(q, 1024);
    wait_arrived();
    wait_cycles(100);
    model.send_log.delete();

    send_cnp(q, 1000 + q);
    for (int i = 1; i < cnps; i++) begin
      for (int k = 1; k < apart; k++)
        send_cnp(q + 100 * k);
      send_cnp(q, 1000 + q + i);
    end
    cfg_write(REG_QP_ENABLE, q, 1);
    cfg_sync();
    wait_sent(q, 1, 4000);
    wait_cycles(100);
    push_message(q, 1024);
    wait_sent(q, 2, 8000);
    sends_of(q, sends);

    cnp_cycle = accepted_at[1000 + q + cnps - 1];
    grant     = sends[0] - longint'(GRANT_TO_BEAT);
    note_cnp_to_grant(q, grant - cnp_cycle, "its CNP");
    if (cnps == 1)
      $display("CNP on idle QP %0d: grant %0d cycles after it", q, grant - cnp_cycle);
    else
      $display("CNP pair %0d cycles apart on QP %0d: second CNP to grant %0d cycles",
               accepted_at[1000 + q + 1] - accepted_at[1000 + q], q, grant - cnp_cycle);
    if (grant < cnp_cycle + 2)
      tb_error($sformatf("QP %0d granted in cycle %0d, before its CNP of cycle %0d could stop it",
                         q, grant, cnp_cycle));

    cut          = real'(rate) / real'(1 << cnps);
    expected_gap = 1024.0 / (cut / 128.0) * timer_period / clk_period;
    gap          = sends[1] - sends[0];
    $display("QP %0d after %0d CNPs: grants %0d cycles apart, %0.0f expected at the cut rate", q,
             cnps, gap, expected_gap);
    if (real'(gap) < 0.75 * expected_gap || real'(gap) > 1.25 * expected_gap + 700.0)
      tb_error($sformatf("QP %0d: grants %0d cycles apart after the cut, expected %0.0f", q, gap,
                         expected_gap));
    cfg_read(REG_QP_RATE, q);
    cfg_sync();
  endtask

  // Bursts of CNPs on QPs 0, 8, ..., 1016 (engine 0 for every engine count), descending and
  // ascending, so that one CNP of each burst meets the token sweep on its QP.
  task automatic cnp_sweep_collisions();
    int unsigned index;
    for (int burst = 0; burst < 4; burst++) begin
      for (int k = 0; k < 128; k++) begin
        index = (burst % 2 == 0) ? 127 - k : k;
        send_cnp(index * 8);
      end
      cfg_sync();
      wait_cycles(40 + burst);
      for (int k = 0; k < 128; k++)
        cfg_read(REG_QP_RATE, k * 8);
      cfg_sync();
    end
  endtask

  // A CNP on a busy port. The QP's packets that start after the CNP are the ones granted
  // ahead (at most GRANT_LIMIT), plus four: a grant in the CNP's own cycle, a packet already
  // started at egress but not yet on the port, the one grant that the cut leaves tokens for,
  // and one more granted before that grant's debit reaches the engine.
  task automatic cnp_busy_port();
    int unsigned d = 60;
    int unsigned e = 61;
    longint      sends [$];
    longint      cnp_cycle;
    int unsigned after = 0;

    // RC of 0 with RATE_MIN of 0, so that no refill pays for a packet after the cut at any
    // clk period, and the tokens left are the BURST of the QP_RATE write
    cfg_write(REG_RATE_MIN, 0, 0);
    cfg_write(REG_QP_RATE, d, 0);
    setup_qp(d, 0);
    setup_qp(e, 2);
    cfg_sync();
    tx_mode = TX_LOW;
    repeat (8) push_message(d, 1024);
    repeat (4) push_message(e, 4096);
    wait_arrived();
    wait_cycles(200);
    model.send_log.delete();

    send_cnp(d, 3000);
    cfg_sync();
    cnp_cycle = accepted_at[3000];
    wait_cycles(2);
    tx_mode        = TX_RANDOM;
    tx_low_percent = 50;
    wait_cycles(1200);
    sends_of(d, sends);
    foreach (sends[i])
      if (sends[i] > cnp_cycle)
        after++;
    $display("CNP on a busy port: %0d packets of QP %0d started after it", after, d);
    if (after > GRANT_LIMIT + 4)
      tb_error($sformatf("QP %0d sent %0d packets after its CNP, more than %0d granted ahead", d,
                         after, GRANT_LIMIT + 4));

    cfg_write(REG_RATE_MIN, 0, 128);
    cfg_write(REG_QP_RATE, d, 40960);
    tx_mode = TX_ALWAYS;
    wait_settled();
  endtask

  // CNPs on a QP that is granted every few cycles, at 24 phases, so that some CNP meets a token
  // debit of the same QP in its engine. Each CNP must halve the rate that QP_RATE has just set.
  // The read waits 16 cycles after the CNP, because a read right behind it reaches the engine
  // first over the shorter configuration path and returns the rate before the cut.
  task automatic cnp_against_debits(int unsigned q);
    setup_qp(q, 0);
    cfg_sync();
    feed_on = 1;
    fork
      feed_backlog('{q}, '{1024}, 12);
    join_none
    wait_cycles(300);
    for (int k = 0; k < 24; k++) begin
      cfg_write(REG_QP_RATE, q, 40960);
      cfg_sync();
      wait_cycles(20 + k);
      send_cnp(q);
      cfg_sync();
      wait_cycles(16);
      cfg_read(REG_QP_RATE, q);
      cfg_sync();
    end
    feed_on = 0;
    cfg_write(REG_QP_RATE, q, 40960);
    wait_settled();
  endtask

  // Four QPs of engine 0, a quarter of its QPs apart, spend a BURST of 1 KB at RC 0 and RATE_MIN
  // of 0, which leaves exactly 0 tokens, and wait disabled with a fifth packet. Bursts of 256 CNPs
  // on other QPs of engine 0 hold its read port for the first half of every 512 cycles, so a token
  // sweep takes 1,024 cycles. RATE_MIN is 1 byte per tick for four bursts, two such sweeps, and
  // every QP keeps that RC after it returns to 0, so each must be granted once enabled.
  // The bursts recur at the period of an unheld sweep, so a sweep that stepped on in CNP cycles
  // would pass over the same QPs in every burst and leave them at RC 0. The QPs stay disabled
  // through the bursts, since a debit that waits behind a burst would stop such a sweep for the
  // rest of that burst and move the set of QPs that it passes over.
  task automatic refill_beside_cnp_bursts();
    int unsigned dry [$] = '{8, 264, 520, 776};
    int unsigned targets [$];
    int unsigned next = 0;
    longint      first [$];
    longint      sends [$];

    // tokens at exactly 0
    cfg_write(REG_RATE_MIN, 0, 0);
    cfg_write(REG_BURST, 0, 1024);
    foreach (dry[i]) begin
      setup_qp(dry[i], 0);
      cfg_write(REG_QP_RATE, dry[i], 0);
    end
    cfg_sync();
    foreach (dry[i]) begin
      first.push_back(longint'(model.sent_packets[dry[i]]));
      push_message(dry[i], 1024);
    end
    foreach (dry[i])
      wait_sent(dry[i], first[i] + 4, 2000);
    foreach (dry[i]) begin
      cfg_write(REG_QP_ENABLE, dry[i], 0);
      push_message(dry[i], 256);
    end
    cfg_sync();
    wait_arrived();

    // CNP bursts, RATE_MIN raised for the first four
    for (int q = 0; q < NUM_QP; q += 8)
      if (!(q inside {dry}))
        targets.push_back(q);
    for (int period = 0; period < 5; period++) begin
      if (period == 0)
        cfg_write(REG_RATE_MIN, 0, 128);
      if (period == 4)
        cfg_write(REG_RATE_MIN, 0, 0);
      repeat (256) begin
        send_cnp(targets[next]);
        next = (next + 1) % targets.size();
      end
      wait_cycles(TOKEN_SWEEP_CYCLES);
    end

    // one grant each
    foreach (dry[i])
      cfg_write(REG_QP_ENABLE, dry[i], 1, 4000 + i);
    cfg_sync();
    wait_cycles(2 * TOKEN_SWEEP_CYCLES);
    foreach (dry[i]) begin
      sends_of(dry[i], sends);
      if (model.sent_packets[dry[i]] != first[i] + 5)
        tb_error($sformatf("QP %0d not granted in %0d cycles after QP_ENABLE, no refill at RATE_MIN",
                           dry[i], cycle - accepted_at[4000 + i]));
      else
        $display("QP %0d granted %0d cycles after QP_ENABLE, refilled at RATE_MIN beside CNP bursts",
                 dry[i], sends[$] - longint'(GRANT_TO_BEAT) - accepted_at[4000 + i]);
    end

    cfg_write(REG_RATE_MIN, 0, 128);
    cfg_write(REG_BURST, 0, 8192);
    foreach (dry[i])
      cfg_write(REG_QP_RATE, dry[i], 40960);
    wait_settled();
  endtask

  // The model has no rate increase or alpha decay, so both periods go to their largest while
  // a test reads back cut rates. At 4.8 ns both would otherwise come within the test.
  task automatic hold_rate_timers(bit hold);
    cfg_write(REG_TIMER_PERIOD, 0, hold ? 64000 : 8594);
    cfg_write(REG_ALPHA_PERIOD, 0, hold ? 64000 : 8594);
    cfg_sync();
  endtask

  // n CNPs in consecutive cycles on an idle QP at alpha 1, so each must halve RC, also where
  // several of them wait in the engine together.
  task automatic cnp_runs_on_idle(int unsigned q);
    for (int n = 1; n <= 8; n++) begin
      cfg_write(REG_QP_RATE, q, 64000);
      cfg_sync();
      for (int k = 0; k < n; k++)
        send_cnp(q, 6000 + k);
      cfg_sync();
      $display("%0d CNPs on idle QP %0d in cycles %0d to %0d, QP_RATE of %0.0f expected", n, q,
               accepted_at[6000], accepted_at[6000 + n - 1], model.rate_rc[q]);
      wait_cycles(100);
      cfg_read(REG_QP_RATE, q);
      cfg_sync();
    end
  endtask

  // QP q is granted in every cycle, so its own token debits meet its CNP in the engine. Every
  // third trial adds a second CNP 1 to 12 cycles after the first, behind dropped events of
  // unknown type. The stop shows as a gap in the QP's beats, and egress drains during it, so the
  // first beat after the gap comes exactly GRANT_TO_BEAT cycles after its grant.
  task automatic cnp_on_backlog(int unsigned q, int unsigned trials);
    longint      sends [$];
    longint      first;
    longint      last;
    longint      grant;
    int unsigned tag;
    int unsigned streak;
    for (int trial = 0; trial < trials; trial++) begin
      cfg_write(REG_QP_RATE, q, 65535);
      wait_events();
      wait_cycles(rng.range(200, 250));
      model.send_log.delete();
      tag = 5000;
      send_cnp(q, tag);
      if (trial % 3 == 2) begin
        repeat (rng.range(0, 11))
          send_event(make_event(0, 0, 0, 0));
        tag = 5001;
        send_cnp(q, tag);
      end
      wait_events();
      wait_cycles(40);
      first = accepted_at[5000];
      last  = accepted_at[tag];
      sends_of(q, sends);

      // one beat a cycle up to the stop
      streak = 0;
      foreach (sends[i])
        if (sends[i] > first && sends[i] <= first + longint'(GRANT_TO_BEAT))
          streak++;
      if (streak != GRANT_TO_BEAT)
        tb_error($sformatf("bench: QP %0d sent %0d beats in the %0d cycles after its CNP", q,
                           streak, GRANT_TO_BEAT));

      grant = -1;
      for (int i = 1; i < sends.size() && grant < 0; i++)
        if (sends[i] - longint'(GRANT_TO_BEAT) > last + 2 && sends[i - 1] != sends[i] - 1)
          grant = sends[i] - longint'(GRANT_TO_BEAT);
      if (grant < 0) begin
        tb_error($sformatf("QP %0d: no stop and new grant within 40 cycles of its CNP", q));
        continue;
      end
      if (tag == 5000)
        $display("CNP on backlogged QP %0d: grant %0d cycles after it", q, grant - last);
      else
        $display("CNPs on backlogged QP %0d %0d cycles apart: grant %0d cycles after the second",
                 q, last - first, grant - last);
      note_cnp_to_grant(q, grant - last, tag == 5000 ? "its CNP" : "its second CNP");
    end
  endtask

  // Two CNPs in consecutive cycles on QP q while it is granted in every cycle, at a new phase
  // against its debits in each trial. Both must cut, from 40000 to 10000.
  task automatic cnp_pair_on_backlog(int unsigned q, int unsigned trials);
    for (int k = 0; k < trials; k++) begin
      cfg_write(REG_QP_RATE, q, 40000);
      wait_events();
      wait_cycles(rng.range(10, 40));
      send_cnp(q, 5100);
      send_cnp(q, 5101);
      wait_events();
      if (accepted_at[5101] != accepted_at[5100] + 1)
        $display("CNP pair on QP %0d taken %0d cycles apart", q,
                 accepted_at[5101] - accepted_at[5100]);
      wait_cycles(16);
      cfg_read(REG_QP_RATE, q);
      wait_events();
    end
  endtask

  // QP q is granted in every cycle while duplicate ACKs of QP q + 8, in the same slice, come at
  // one a cycle. Each such ACK waits for a gap in the grants, so the window takes one in about
  // five cycles and the event port holds the ACKs behind it. A CNP of q queued behind them must
  // still stop q's grants from c + 3 and give the first grant after the cut by c + 12.
  task automatic cnp_behind_ack_flood(int unsigned q, int unsigned trials);
    int unsigned other = q + 8;
    longint      sends [$];
    longint      cnp_cycle;
    longint      grant;
    longint      previous;
    setup_qp(other, 2, 0);
    cfg_sync();
    push_message(other, 64);
    wait_sent(other, model.sent_packets[other] + 1);

    for (int trial = 0; trial < trials; trial++) begin
      cfg_write(REG_QP_RATE, q, 65535);
      wait_events();
      ack_stream_on = 1;
      fork
        while (ack_stream_on) begin
          if (event_queue.size() < 4)
            send_ack(other, model.una[other] - 1);
          @(posedge clk);
        end
      join_none
      wait_cycles(rng.range(40, 60));
      model.send_log.delete();
      accepted_at.delete(5200);
      send_cnp(q, 5200);
      while (!accepted_at.exists(5200))
        @(posedge clk);
      wait_cycles(60);
      ack_stream_on = 0;
      cnp_cycle = accepted_at[5200];
      sends_of(q, sends);

      // the cut grant follows a gap of at least two cycles, an ACK leaves only one
      grant    = -1;
      previous = -1;
      for (int i = 1; i < sends.size() && grant < 0; i++)
        if (sends[i] - longint'(GRANT_TO_BEAT) > cnp_cycle + 2 && sends[i - 1] < sends[i] - 2) begin
          grant    = sends[i] - longint'(GRANT_TO_BEAT);
          previous = sends[i - 1] - longint'(GRANT_TO_BEAT);
        end
      if (grant < 0) begin
        tb_error($sformatf("QP %0d: no stop and new grant within 60 cycles of its CNP behind ACKs",
                           q));
        continue;
      end
      $display("CNP on QP %0d behind duplicate ACKs of QP %0d: last grant c + %0d, next c + %0d", q,
               other, previous - cnp_cycle, grant - cnp_cycle);
      if (previous > cnp_cycle + 2)
        tb_error($sformatf("QP %0d granted in cycle c + %0d after its CNP of cycle c behind ACKs",
                           q, previous - cnp_cycle));
      note_cnp_to_grant(q, grant - cnp_cycle, "its CNP behind duplicate ACKs");
    end

    cfg_read(REG_CNT_DROP_EVT, 0);
    wait_events();
    send_ack(other, model.una[other]);
    wait_events();
  endtask

  // RATE_LINE, CNP_BURST and QP_RATE at 65535, so the backlogged QP runs at one beat a cycle
  // before and after a cut at every clk period that the bench runs.
  task automatic cnp_beside_traffic(int unsigned q);
    hold_rate_timers(1);
    cfg_write(REG_RATE_LINE, 0, 65535);
    cfg_write(REG_CNP_BURST, 0, 65535);
    cfg_sync();
    cnp_runs_on_idle(q + 2);

    setup_qp(q);
    cfg_sync();
    model.ack_delay = 16;
    feed_on = 1;
    fork
      feed_one_beat(q);
    join_none
    wait_cycles(300);
    cnp_on_backlog(q, 24);
    cnp_pair_on_backlog(q, 160);
    cnp_behind_ack_flood(q, 1);
    feed_on = 0;
    cfg_write(REG_QP_RATE, q, 40960);
    wait_settled();
    cfg_write(REG_RATE_LINE, 0, 40960);
    cfg_write(REG_CNP_BURST, 0, 1);
    hold_rate_timers(0);
    cfg_sync();
    model.ack_delay = 40;
  endtask

  // Four QPs of engine 1 in different slices are granted in turn, one a cycle, from a backlog built
  // with tx_tready low. Four CNPs on idle QPs of that engine take its read port while the grants go
  // on, so its debit queue reaches four entries and the next four CNPs wait in its CNP queue. The
  // last of them arrives with the other three in every entry that can hold a CNP beside an arriving
  // one, since the port takes no fifth. Every QP must show one cut, and each waiting QP, disabled
  // with a packet, must be granted once enabled.
  task automatic cnp_behind_debits();
    int unsigned granted [4] = '{881, 883, 885, 887};
    int unsigned idle [4]    = '{891, 893, 895, 897};
    int unsigned waiting [4] = '{901, 903, 905, 907};
    longint      sends [$];
    longint      last_cnp;
    longint      next_event;
    int unsigned held = 0;

    hold_rate_timers(1);
    foreach (granted[i])
      setup_qp(granted[i]);
    foreach (idle[i])
      cfg_write(REG_QP_RATE, idle[i], 40960);
    foreach (waiting[i]) begin
      cfg_write(REG_QP_RATE, waiting[i], 40960);
      setup_qp(waiting[i], 2, 1, 0);
      push_message(waiting[i], 64);
    end
    cfg_sync();
    tx_mode = TX_LOW;
    repeat (16)
      foreach (granted[i])
        push_message(granted[i], 64);
    wait_arrived();
    wait_cycles(20);
    model.send_log.delete();

    // CNPs and reads while the grants go on
    tx_mode = TX_ALWAYS;
    wait_cycles(8);
    foreach (idle[i])
      send_cnp(idle[i]);
    foreach (waiting[i])
      send_cnp(waiting[i], 9100 + i);
    send_event(make_event(EVT_READ, REG_QP_RATE, idle[0], 0), 9104);
    for (int i = 1; i < 4; i++)
      cfg_read(REG_QP_RATE, idle[i]);
    foreach (waiting[i])
      cfg_read(REG_QP_RATE, waiting[i]);
    cfg_sync();
    hold_rate_timers(0);

    // Had one of the waiting CNPs been applied before the last reached its engine, its credit
    // would have let the port take the read from CNP_CREDIT_RETURN after the last CNP.
    last_cnp   = accepted_at[9103];
    next_event = accepted_at[9104];
    $display("CNPs on QPs %0d to %0d behind grants of QPs %0d to %0d in cycles %0d to %0d, next event %0d later",
             waiting[0], waiting[3], granted[0], granted[3], accepted_at[9100], last_cnp, next_event - last_cnp);
    if (next_event < last_cnp + longint'(CNP_CREDIT_RETURN))
      tb_error($sformatf("bench: event taken %0d cycles after the CNP of QP %0d, the CNPs did not wait together",
                         next_event - last_cnp, waiting[3]));

    foreach (waiting[i])
      cfg_write(REG_QP_ENABLE, waiting[i], 1, 9110 + i);
    cfg_sync();
    wait_cycles(CNP_TO_GRANT + GRANT_TO_BEAT);
    foreach (waiting[i]) begin
      sends_of(waiting[i], sends);
      if (sends.size() == 0) begin
        held++;
        tb_error($sformatf("QP %0d not granted %0d cycles after QP_ENABLE, its CNP waited behind debits",
                           waiting[i], cycle - accepted_at[9110 + i]));
      end
    end

    // a held QP never settles
    if (held != 0)
      finish_run();
    wait_settled();
  endtask

  // CNPs for QPs a, a and b of one engine in consecutive cycles, both QPs disabled with a packet
  // waiting. The second CNP of a waits in the engine's CNP queue, because a was issued in the cycle
  // before, and the CNP of b arrives beside it. Each QP must show its own cuts and be granted once
  // enabled.
  task automatic cnp_beside_waiting(int unsigned a, int unsigned b);
    int unsigned qps [2] = '{a, b};
    longint      sends [$];
    int unsigned held = 0;

    hold_rate_timers(1);
    foreach (qps[i]) begin
      cfg_write(REG_QP_RATE, qps[i], 40960);
      setup_qp(qps[i], 2, 1, 0);
      push_message(qps[i], 64);
    end
    cfg_sync();
    wait_arrived();
    wait_cycles(20);
    model.send_log.delete();

    send_cnp(a, 9000);
    send_cnp(a, 9001);
    send_cnp(b, 9002);
    cfg_sync();
    $display("CNPs on QPs %0d, %0d and %0d in cycles %0d to %0d", a, a, b, accepted_at[9000],
             accepted_at[9002]);
    if (accepted_at[9002] - accepted_at[9000] != 2)
      tb_error($sformatf("CNPs on QPs %0d and %0d not accepted in consecutive cycles", a, b));
    wait_cycles(20);
    foreach (qps[i])
      cfg_read(REG_QP_RATE, qps[i]);
    hold_rate_timers(0);

    foreach (qps[i])
      cfg_write(REG_QP_ENABLE, qps[i], 1, 9010 + i);
    cfg_sync();
    wait_cycles(CNP_TO_GRANT + GRANT_TO_BEAT);
    foreach (qps[i]) begin
      sends_of(qps[i], sends);
      if (sends.size() == 0) begin
        held++;
        tb_error($sformatf("QP %0d not granted %0d cycles after QP_ENABLE, CNPs on QPs %0d, %0d, %0d",
                           qps[i], cycle - accepted_at[9010 + i], a, a, b));
      end
    end

    // a held QP never settles
    if (held != 0)
      finish_run();
    wait_settled();
  endtask

  // CNPs at one a cycle on QPs that share an engine at every engine count, each waiting disabled
  // with a one-beat packet. Every ninth CNP is for the QP four CNPs before it, so it waits for
  // that QP's own CNP in the engine, and the others are for QPs with no other CNP. Every CNP must
  // cut its QP's rate, and every QP must then be granted within CNP_TO_GRANT cycles of its
  // QP_ENABLE write.
  task automatic cnp_flood(int unsigned count);
    int unsigned order [$];
    int unsigned qps [$];
    longint      sends [$];
    longint      grant;
    longint      slowest = 0;
    int unsigned held = 0;
    int unsigned q;

    q = 2;
    for (int t = 0; t < count; t++) begin
      if (t % 9 == 1 && t >= 4) begin
        order.push_back(order[t - 4]);
      end
      else begin
        while (model.enable[q] || model.sent_packets[q] != 0)
          q += 8;
        order.push_back(q);
        qps.push_back(q);
        q += 8;
      end
    end
    hold_rate_timers(1);
    foreach (qps[i]) begin
      cfg_write(REG_QP_RATE, qps[i], 40960);
      model.auto_ack[qps[i]] = 1;
      add_active(qps[i]);
      push_message(qps[i], 64);
    end
    cfg_sync();
    wait_arrived();
    wait_cycles(20);
    model.send_log.delete();

    foreach (order[t])
      send_cnp(order[t], 7000 + t);
    cfg_sync();
    $display("%0d CNPs on %0d QPs of one engine in cycles %0d to %0d", count, qps.size(),
             accepted_at[7000], accepted_at[7000 + count - 1]);
    wait_cycles(20);
    foreach (qps[i])
      cfg_read(REG_QP_RATE, qps[i]);
    hold_rate_timers(0);

    foreach (qps[i])
      cfg_write(REG_QP_ENABLE, qps[i], 1, 8000 + i);
    cfg_sync();
    wait_cycles(CNP_TO_GRANT + GRANT_TO_BEAT);
    foreach (qps[i]) begin
      sends_of(qps[i], sends);
      if (sends.size() == 0) begin
        held++;
        tb_error($sformatf("QP %0d not granted %0d cycles after QP_ENABLE, CNPs ended in cycle %0d",
                           qps[i], cycle - accepted_at[8000 + i], accepted_at[7000 + count - 1]));
        continue;
      end
      grant = sends[0] - longint'(GRANT_TO_BEAT);
      if (grant - accepted_at[8000 + i] > slowest)
        slowest = grant - accepted_at[8000 + i];
      if (grant - accepted_at[8000 + i] > CNP_TO_GRANT)
        tb_error($sformatf("QP %0d granted %0d cycles after QP_ENABLE, behind a flood of CNPs",
                           qps[i], grant - accepted_at[8000 + i]));
    end
    $display("after the CNPs, %0d of %0d QPs granted, at most %0d cycles after QP_ENABLE",
             qps.size() - held, qps.size(), slowest);

    // a held QP never settles
    if (held != 0)
      finish_run();
    wait_settled();
  endtask

  // With ALPHA_PERIOD at 0 every visit of the token sweep decays alpha, so after a wait of some sweeps the CNPs
  // on idle QP q must cut by the alpha that the visits of the wait leave. Depending on where the sweep stands,
  // the wait can hold one visit more or one fewer than its count of sweeps.
  task automatic alpha_decay(int unsigned q, int unsigned g, int unsigned rate, int unsigned sweeps,
                             int unsigned cnps = 1);
    int unsigned value;
    int unsigned bounds [2];
    int unsigned alpha_now;
    real         expected;

    cfg_write(REG_DCQCN_G, 0, g);
    cfg_write(REG_QP_RATE, q, rate);
    cfg_sync();
    cfg_write(REG_ALPHA_PERIOD, 0, 0);
    cfg_sync();
    watchdog_cycles += sweeps * sweep_cycles;
    wait_cycles(sweeps * sweep_cycles);
    cfg_write(REG_ALPHA_PERIOD, 0, 64000);
    cfg_sync();

    // fewest visits first, which leave the largest alpha and the lowest rate
    foreach (bounds[i]) begin
      alpha_now = model.decayed_alpha(1024, sweeps - 1 + 2 * i);
      expected  = real'(rate);
      repeat (cnps) begin
        expected  = model.cut_rate(expected, alpha_now);
        alpha_now = model.raised_alpha(alpha_now);
      end
      bounds[i] = int'(expected);
    end
    model.alpha[q] = model.decayed_alpha(1024, sweeps);
    repeat (cnps)
      send_cnp(q);
    cfg_sync();
    wait_cycles(40);
    cfg_get(REG_QP_RATE, q, value);
    $display("alpha decay at DCQCN_G %0d for %0d sweeps from QP_RATE %0d, CNPs %0d: %0d, expected %0d to %0d",
             g, sweeps, rate, cnps, value, bounds[0], bounds[1]);
    if (value < bounds[0] || value > bounds[1])
      tb_error($sformatf("QP %0d: QP_RATE %0d after alpha decay at DCQCN_G %0d, expected %0d to %0d",
                         q, value, g, bounds[0], bounds[1]));
  endtask

  task automatic alpha_decay_cases();
    cfg_write(REG_RATE_LINE, 0, 65535);
    cfg_write(REG_RATE_MIN, 0, 1);
    cfg_write(REG_TIMER_PERIOD, 0, 64000);
    cfg_write(REG_BYTE_COUNT, 0, 65535);
    cfg_write(REG_ALPHA_PERIOD, 0, 64000);
    alpha_decay(600, 3, 60000, 200);
    alpha_decay(600, 5, 60000, 200);
    alpha_decay(600, 10, 60000, 100);
    alpha_decay(600, 1, 30000, 40);
    alpha_decay(600, 12, 60000, 100, 2);
    cfg_write(REG_DCQCN_G, 0, 4);
    cfg_write(REG_RATE_LINE, 0, 40960);
    cfg_write(REG_RATE_MIN, 0, 128);
    cfg_write(REG_TIMER_PERIOD, 0, 8594);
    cfg_write(REG_BYTE_COUNT, 0, 10240);
    cfg_write(REG_ALPHA_PERIOD, 0, 8594);
    cfg_write(REG_QP_RATE, 600, 40960);
    cfg_sync();
  endtask

  task automatic test_cnp();
    power_up();
    wait_ready();
    model.log_sends = 1;
    cfg_write(REG_CNP_BURST, 0, 1);
    cnp_latency(41, 1, 1);
    cnp_latency(43, 2, 3);
    cnp_latency(45, 2, 1);
    cnp_latency(47, 2, 7);
    cnp_latency(49, 2, 8);
    cnp_sweep_collisions();
    cnp_beside_traffic(71);
    $display("FIGURE cnp_to_grant_cycles %0d", cnp_worst);
    cnp_busy_port();
    cnp_against_debits(66);
    refill_beside_cnp_bursts();
    cnp_behind_debits();
    cnp_beside_waiting(501, 503);
    cnp_flood(90);
    alpha_decay_cases();
    final_checks();
  endtask

  // RATE
  // A QP that has run dry may hold the refill of one token sweep, which can be more than BURST.
  task automatic check_rate(int unsigned q, int unsigned rate, longint bytes, longint span,
                            int unsigned mtu, int unsigned burst);
    real sweep     = real'(TOKEN_SWEEP_CYCLES) * clk_period / timer_period;
    real expected  = real'(rate) / 128.0 * real'(span);
    real tolerance = real'(burst) + 2.0 * mtu + real'(rate) / 128.0 * sweep;
    $display("rate of QP %0d: %0d bytes in %0d ticks, %0.0f expected at %0d", q, bytes, span,
             expected, rate);
    if (real'(bytes) < expected - tolerance || real'(bytes) > expected + tolerance)
      tb_error($sformatf("QP %0d sent %0d bytes in %0d ticks, expected %0.0f within %0.0f", q,
                         bytes, span, expected, tolerance));
  endtask

  // RATE_MIN and QP_RATE are 0, so no tokens come back and a QP_RATE write leaves exactly BURST
  // bytes. Four 256-byte packets, each offered after the debit of the one before has landed,
  // spend 1 KB to exactly 0, and the fifth must wait for the next QP_RATE write.
  task automatic exact_tokens(int unsigned q);
    longint first;
    setup_qp(q, 0);
    cfg_write(REG_RATE_MIN, 0, 0);
    cfg_write(REG_BURST, 0, 1024);
    cfg_write(REG_QP_RATE, q, 0);
    cfg_sync();
    first = model.sent_packets[q];
    for (int i = 1; i <= 4; i++) begin
      push_message(q, 256);
      wait_sent(q, first + i, 400);
      wait_cycles(40);
    end

    // longer than two token sweeps at any engine count
    push_message(q, 256);
    wait_cycles(1500);
    $display("QP %0d at rate 0: %0d packets of 256 bytes from a burst of 1 KB", q,
             model.sent_packets[q] - first);
    if (model.sent_packets[q] != first + 4)
      tb_error($sformatf("QP %0d sent %0d packets of 256 bytes on 1 KB of tokens", q,
                         model.sent_packets[q] - first));
    cfg_write(REG_QP_RATE, q, 0);
    cfg_sync();
    wait_sent(q, first + 5, 400);
  endtask

  // A QP_RATE read or write at each of 32 phases around the token debit of a 1 KB packet, with
  // RC at 0 and BURST of 1 KB, so the debit leaves exactly 0 tokens. Whatever the order of the
  // access and the debit, the next QP_RATE write refills the bucket and the next packet must go.
  // An access that worked on the state from before the debit would put the spent tokens back
  // without token_ok, or miss the change of token_ok, and the QP would never be granted again.
  task automatic access_against_debit(int unsigned q);
    longint sent;
    setup_qp(q);
    cfg_write(REG_RATE_MIN, 0, 0);
    cfg_write(REG_BURST, 0, 1024);
    cfg_sync();
    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase < 32; phase++) begin
        cfg_write(REG_QP_RATE, q, 0);
        cfg_sync();
        sent = model.sent_packets[q];
        push_message(q, 1024);
        wait_arrived();
        wait_cycles(phase);
        if (write)
          cfg_write(REG_QP_RATE, q, 0);
        else
          cfg_read(REG_QP_RATE, q);
        wait_sent(q, sent + 1, 400);
        cfg_sync();
        wait_cycles(30);
      end
    end
    cfg_write(REG_QP_RATE, q, 0);
    cfg_sync();
    sent = model.sent_packets[q];
    push_message(q, 1024);
    wait_sent(q, sent + 1, 400);
  endtask

  task automatic test_rate();
    int unsigned slow  = 100;
    int unsigned slower = 205;
    int unsigned fast  = 333;
    longint      slow_bytes;
    longint      slower_bytes;
    longint      start_tick;
    power_up();
    wait_ready();
    cfg_write(REG_BURST, 0, 2048);
    cfg_write(REG_QP_RATE, slow, 5120);
    cfg_write(REG_QP_RATE, slower, 1280);
    setup_qp(slow);
    setup_qp(slower, 0);
    setup_qp(fast);
    cfg_sync();

    feed_on = 1;
    fork
      feed_backlog('{slow, slower, fast}, '{1024, 256, 1024}, 6);
    join_none
    tx_mode        = TX_RANDOM;
    tx_low_percent = 5;
    wait_cycles(2000);

    slow_bytes   = model.sent_bytes[slow];
    slower_bytes = model.sent_bytes[slower];
    start_tick   = ticks;
    wait_cycles(16000);
    check_rate(slow, 5120, model.sent_bytes[slow] - slow_bytes, ticks - start_tick, 1024, 2048);
    check_rate(slower, 1280, model.sent_bytes[slower] - slower_bytes, ticks - start_tick, 256, 2048);

    // BURST of 1 KB, which one token sweep refills about three times over at 40 bytes per tick.
    // Both QPs run dry between visits and must still get their rates. The 256-byte packets keep
    // the overdraw of the slower QP small, so tokens cut at BURST would show as a loss of a third.
    cfg_write(REG_BURST, 0, 1024);
    cfg_write(REG_QP_RATE, slower, 5120);
    wait_cycles(2000);
    slow_bytes   = model.sent_bytes[slow];
    slower_bytes = model.sent_bytes[slower];
    start_tick   = ticks;
    wait_cycles(8000);
    check_rate(slow, 5120, model.sent_bytes[slow] - slow_bytes, ticks - start_tick, 1024, 1024);
    check_rate(slower, 5120, model.sent_bytes[slower] - slower_bytes, ticks - start_tick, 256, 1024);

    feed_on = 0;
    tx_mode = TX_ALWAYS;
    cfg_write(REG_QP_RATE, slow, 40960);
    cfg_write(REG_QP_RATE, slower, 40960);
    wait_settled();

    // QPs 96 and 104 are in engine 0 at every engine count
    exact_tokens(96);
    access_against_debit(104);
    cfg_write(REG_QP_RATE, 96, 40960);
    cfg_write(REG_QP_RATE, 104, 40960);
    cfg_write(REG_RATE_MIN, 0, 128);
    cfg_write(REG_BURST, 0, 8192);
    final_checks();
  endtask

  // DRR
  // QP c has a quantum of one MTU and sends exactly one packet a round, so its grants mark the
  // rounds. Over ROUNDS rounds each QP must send ROUNDS x quantum bytes within one MTU. The
  // backlog counts packets not yet on the port, and up to GRANT_LIMIT of them may already be
  // granted, so it is kept above that plus one round of the largest quantum.
  task automatic test_drr();
    localparam int ROUNDS = 40;
    int unsigned a = 3;
    int unsigned b = 130;
    int unsigned c = 517;
    int unsigned d = 700;
    int unsigned rounds;
    longint      taken;
    int unsigned quanta [3] = '{4096, 1536, 1024};
    int unsigned qps [3];
    longint      bytes [3];
    int          marks [$];
    power_up();
    wait_ready();
    qps = '{a, b, c};
    cfg_write(REG_QP_QUANTUM, b, quanta[1]);
    cfg_write(REG_QP_QUANTUM, c, quanta[2]);
    setup_qp(a);
    setup_qp(b);
    setup_qp(c);
    cfg_sync();
    model.log_sends = 1;

    feed_on = 1;
    fork
      feed_backlog('{a, b, c}, '{1024, 1024, 1024}, GRANT_LIMIT + 8);
    join_none
    // egress a little slower than ingress, so the backlogs fill and stay full
    tx_mode = TX_LOW;
    wait_cycles(800);
    tx_mode        = TX_RANDOM;
    tx_low_percent = 10;
    wait_cycles(400);
    model.send_log.delete();
    wait_sent(c, model.sent_packets[c] + longint'(ROUNDS) + 4, 40000);
    tx_mode = TX_ALWAYS;
    feed_on = 0;
    $display("DRR: %0d, %0d and %0d packets sent", model.sent_packets[a], model.sent_packets[b],
             model.sent_packets[c]);

    foreach (model.send_log[i])
      if (model.send_log[i].qp == c)
        marks.push_back(i);
    if (marks.size() < ROUNDS + 2) begin
      tb_error("DRR: too few rounds seen");
    end
    else begin
      bytes = '{0, 0, 0};
      for (int i = marks[1] + 1; i <= marks[1 + ROUNDS]; i++)
        for (int k = 0; k < 3; k++)
          if (model.send_log[i].qp == qps[k])
            bytes[k] += longint'(model.send_log[i].length);
      for (int k = 0; k < 3; k++) begin
        $display("DRR QP %0d quantum %0d: %0d bytes in %0d rounds, %0d expected", qps[k], quanta[k],
                 bytes[k], ROUNDS, ROUNDS * quanta[k]);
        if (bytes[k] > ROUNDS * quanta[k] + 1024 || bytes[k] + 1024 < ROUNDS * quanta[k])
          tb_error($sformatf("DRR share of QP %0d: %0d bytes, expected %0d within one MTU",
                             qps[k], bytes[k], ROUNDS * quanta[k]));
      end
    end

    // A QP that keeps leaving a round with credit left must not bank it. QP d sends one packet
    // now and then, then turns backlogged, and may take at most one quantum a round.
    feed_on = 1;
    fork
      feed_backlog('{a, b, c}, '{1024, 1024, 1024}, GRANT_LIMIT + 8);
    join_none
    tx_mode = TX_RANDOM;
    setup_qp(d);
    cfg_sync();
    for (int i = 0; i < 20; i++) begin
      push_message(d, 1024);
      wait_sent(d, longint'(i) + 1, 4000);
      wait_cycles(150);
    end
    feed_on = 0;
    wait_cycles(2);
    feed_on = 1;
    model.send_log.delete();
    fork
      feed_backlog('{a, b, c, d}, '{1024, 1024, 1024, 1024}, GRANT_LIMIT + 8);
    join_none
    wait_sent(d, model.sent_packets[d] + 24, 20000);
    feed_on = 0;
    tx_mode = TX_ALWAYS;
    rounds = 0;
    taken  = 0;
    foreach (model.send_log[i]) begin
      if (model.send_log[i].qp == d)
        taken += longint'(model.send_log[i].length);
      if (model.send_log[i].qp == c && taken != 0)
        rounds++;
      if (taken >= 16384)
        break;
    end
    $display("DRR QP %0d: 16 KB sent over %0d rounds once backlogged", d, rounds);
    if (rounds < 3)
      tb_error($sformatf("QP %0d sent 16 KB in %0d rounds with a quantum of 4 KB", d, rounds));
    final_checks();
  endtask

  // WINDOW
  task automatic wait_retries(longint unsigned count, int unsigned limit = 8000);
    int unsigned waited = 0;
    while (model.retry_packets < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        wait_failed($sformatf("%0d packets resent, expected %0d", model.retry_packets, count));
        return;
      end
    end
  endtask

  // una = 100 and nxt = 110, the receiver has all ten, and its ACK comes after the timeout has
  // rewound nxt to 100. tx_tready is held low once the ten are out, so the resend of PSN 100
  // shows on the port without being taken and the grant-ahead limit keeps nxt below 110. The
  // ACK is then sent, so a window bounded by nxt would drop it.
  task automatic late_ack(int unsigned q);
    int unsigned rto = 200;
    longint      sent;
    longint      idle;
    int unsigned waited = 0;
    cfg_write(REG_RTO, 0, rto);
    cfg_write(REG_QP_PSN, q, 100);
    setup_qp(q, 2, 0, 1);
    cfg_sync();
    repeat (10) push_message(q, 1024);
    wait_arrived();
    wait_all_sent(q);
    tx_mode = TX_LOW;
    while (!(tx_tvalid === 1'b1 && tx_tuser[62] && tx_tuser[61] && int'(tx_tuser[9:0]) == q &&
             tx_tuser[39:16] == 100)) begin
      @(posedge clk);
      if (++waited > 8000) begin
        wait_failed($sformatf("QP %0d: no resend after its timeout", q));
        return;
      end
    end
    idle = ticks - model.last_send_tick[q];
    $display("QP %0d: resend of PSN 100 on the port %0d ticks after the last send, RTO is %0d", q,
             idle, rto);
    if (idle + longint'(TIMEOUT_EARLY) < longint'(rto) ||
        idle > longint'(rto) + model.timeout_late)
      tb_error($sformatf("QP %0d: timeout taken %0d ticks after the last send, RTO is %0d", q,
                         idle, rto));
    wait_cycles(50);

    send_ack(q, 109);
    cfg_sync();
    sent = model.sent_packets[q];
    tx_mode = TX_ALWAYS;
    wait_cycles(int'(3.0 * rto * timer_period / clk_period));
    if (model.sent_packets[q] - sent > longint'(GRANT_LIMIT) + 2)
      tb_error($sformatf("QP %0d sent %0d more packets after the late ACK", q,
                         model.sent_packets[q] - sent));
    cfg_read(REG_QP_PSN, q);
    cfg_read(REG_QP_NEXT, q);
    cfg_read(REG_CNT_DROP_EVT, 0);
    cfg_sync();

    push_message(q, 1024);
    wait_arrived();
    wait_all_sent(q);
    send_ack(q, 110);
    cfg_sync();
    cfg_write(REG_RTO, 0, 15625);
    cfg_sync();
  endtask

  // After each NAK the slice of QP q takes the search for the resend position, while a read of
  // QP q + 8, in the same slice, arrives a few cycles later.
  task automatic nak_beside_config(int unsigned q);
    for (int delay = 0; delay < 16; delay++) begin
      push_message(q, 1024);
      wait_arrived();
      wait_all_sent(q);
      send_nak(q, model.una[q]);
      wait_cycles(delay);
      cfg_read(REG_QP_QUANTUM, q + 8);
      cfg_sync();
      wait_retries(model.retry_packets + psn_dist(model.ready[q], model.una[q]));
    end
    wait_all_sent(q);
    send_ack(q, (model.ready[q] - 1) & PSN_MASK);
    cfg_sync();
  endtask

  // QP q is set back to PSN 0x300 before each message, and a NAK of 0x300 makes the slice search
  // for it. Two one-beat messages of a disabled QP then take the page on offer and the page of the
  // search, so every search for the same PSN finds it in a different page. A search result taken
  // from an older entry of the result queue would resend the disabled QP's data under PSN 0x300.
  task automatic nak_reused_psn(int unsigned q, int unsigned holder);
    int unsigned psn = 'h300;
    setup_qp(q, 2, 0, 1);
    for (int phase = 0; phase < 6; phase++) begin
      setup_qp(holder + phase, 2, 1, 0);
      cfg_write(REG_QP_PSN, q, psn);
      cfg_sync();
      push_message(q, 1024);
      wait_arrived();
      wait_all_sent(q);
      wait_cycles(phase);
      send_nak(q, psn);
      cfg_sync();
      wait_retries(model.retry_packets + 1);
      send_ack(q, psn);
      cfg_sync();
      wait_cycles(40);
      push_message(holder + phase, 64);
      push_message(holder + phase, 64);
      wait_arrived();
      wait_cycles(20);
    end
    for (int phase = 0; phase < 6; phase++)
      cfg_write(REG_QP_ENABLE, holder + phase, 1);
    wait_settled();
  endtask

  // QPs a and b are never acknowledged, and b sends half an RTO after a, so their timeouts take
  // turns in the window's request queue. Each resend must come at least RTO after the last send
  // of its own QP. A request taken from an older queue entry would repeat a timeout of the other
  // QP and rewind it early.
  task automatic staggered_timeouts(int unsigned a, int unsigned b);
    int unsigned rto = 256;
    longint      resent;
    cfg_write(REG_RTO, 0, rto);
    setup_qp(a, 2, 0, 1);
    setup_qp(b, 2, 0, 1);
    cfg_sync();
    model.timeout_watch[a] = 1;
    model.timeout_watch[b] = 1;
    resent = model.retry_packets;
    push_message(a, 1024);
    wait_all_sent(a);
    wait_cycles(int'(rto / 2 * timer_period / clk_period));
    push_message(b, 1024);
    wait_all_sent(b);
    wait_retries(resent + 6, 40000);
    $display("QPs %0d and %0d: %0d timeouts, each RTO or later after its own last send", a, b,
             model.retry_packets - resent);

    model.timeout_watch[a] = 0;
    model.timeout_watch[b] = 0;
    send_ack(a, (model.ready[a] - 1) & PSN_MASK);
    send_ack(b, (model.ready[b] - 1) & PSN_MASK);
    cfg_write(REG_RTO, 0, 15625);
    cfg_sync();
    wait_settled();
  endtask

  // At the largest RTO, duplicate ACKs of QP b at one per cycle keep its slice busy, so the
  // slice's sweep takes one step in 16 cycles, and QP t of the same slice must time out
  // twice in a row, each time within the specification's bound. Grants are left out, because a
  // QP granted in every cycle delays timeouts beyond that bound, as the specification says.
  // This takes about 180,000 cycles at 4.8 ns and about 850,000 at 1.0 ns, so the run
  // makes it only at clk periods of 4 ns and more.
  task automatic timeout_on_busy_slice(int unsigned t, int unsigned b);
    int unsigned rto = 64000;
    longint      resent;
    longint      limit;
    cfg_write(REG_RTO, 0, rto);
    setup_qp(t, 2, 0, 1);
    cfg_sync();
    model.timeout_watch[t] = 1;
    resent = model.retry_packets;
    push_message(t, 1024);
    wait_arrived();
    wait_all_sent(t);

    limit = longint'(2.0 * real'(rto + model.timeout_late + 100) * timer_period / clk_period);
    watchdog_cycles += limit;
    ack_stream_on = 1;
    fork
      while (ack_stream_on) begin
        if (event_queue.size() < 4)
          send_ack(b, PSN_MASK);
        @(posedge clk);
      end
    join_none
    wait_retries(resent + 2, int'(limit));
    ack_stream_on = 0;
    $display("QP %0d: %0d timeouts at RTO %0d beside duplicate ACKs of QP %0d", t,
             model.retry_packets - resent, rto, b);

    model.timeout_watch[t] = 0;
    send_ack(t, (model.ready[t] - 1) & PSN_MASK);
    cfg_write(REG_RTO, 0, 15625);
    cfg_read(REG_CNT_DROP_EVT, 0);
    cfg_sync();
    wait_settled();
  endtask

  // Reads TIME and gives the bench's tick count less TIME. The read samples the count between its
  // acceptance and its reply, so the middle of the two is taken.
  task automatic time_offset(output real offset);
    int unsigned value;
    longint      accepted;
    cfg_sync();
    model.captured.delete();
    cfg_read(REG_TIME, 0);
    while (!access_open)
      @(posedge clk);
    accepted = ticks;
    cfg_sync();
    value  = model.captured.size() != 0 ? model.captured.pop_front() : 0;
    offset = real'(accepted + ticks) / 2.0 - real'(value);
    $display("TIME read: %0d, bench ticks %0d to %0d", value, accepted, ticks);
  endtask

  // At the largest RTO a send late in its 128-tick unit is the one that a short wait times out
  // early. One-beat messages of QP t, on an otherwise idle block, are aimed so that each grant
  // falls at 118 to 121 of TIME modulo 128, from a TIME read and the latency from push to grant of
  // a first message, and a grant seen outside 116 to 125 fails. The aim stays clear of the unit's
  // end, because the design can take its send time a few ticks after the grant. Each must be sent
  // again RTO or more after it left and within the specification's bound, and both sends trail
  // their grants by the same idle egress. This takes about 90,000 cycles a message at 4.8 ns, so it
  // runs beside the busy-slice case.
  task automatic timeout_late_in_unit(int unsigned t);
    int unsigned rto = 64000;
    real         offset;
    real         grant_ticks;
    longint      pushed;
    longint      shift;
    longint      resent;
    longint      sent;
    longint      idle;
    longint      limit;
    int unsigned target;
    int unsigned phase;
    cfg_write(REG_RTO, 0, rto);
    setup_qp(t, 2, 0, 1);
    cfg_sync();
    time_offset(offset);

    // push to grant
    model.send_log.delete();
    model.log_sends = 1;
    pushed = cycle;
    push_message(t, 64);
    wait_arrived();
    wait_all_sent(t);
    model.log_sends = 0;
    grant_ticks = real'(model.send_log[0].cycle - pushed - longint'(GRANT_TO_BEAT)) * clk_period
                  / timer_period;
    shift = longint'($floor(grant_ticks - offset));
    send_ack(t, (model.ready[t] - 1) & PSN_MASK);
    cfg_sync();
    wait_settled();

    model.timeout_watch[t] = 1;
    limit = longint'(real'(rto + model.timeout_late + 100) * timer_period / clk_period);
    for (int n = 0; n < 3; n++) begin
      target = rng.range(118, 121);
      while ((ticks + shift) % 128 != longint'(target))
        @(posedge clk);
      resent = model.retry_packets;
      push_message(t, 64);
      wait_arrived();
      wait_all_sent(t);
      sent  = model.last_send_tick[t];
      phase = int'(longint'($floor(real'(sent) - offset
                                   - real'(GRANT_TO_BEAT) * clk_period / timer_period)) % 128);
      if (phase < 116 || phase > 125)
        tb_error($sformatf("QP %0d: grant placed at TIME %0d modulo 128, aimed at %0d", t, phase,
                           target));

      watchdog_cycles += limit;
      wait_retries(resent + 1, int'(limit));
      idle = model.last_send_tick[t] - sent;
      $display("QP %0d: grant at TIME %0d modulo 128, resent %0d ticks after its send, RTO %0d", t,
               phase, idle, rto);
      if (idle < longint'(rto) || idle > longint'(rto) + model.timeout_late)
        tb_error($sformatf("QP %0d: resent %0d ticks after a send at TIME %0d modulo 128, RTO %0d",
                           t, idle, phase, rto));
      send_ack(t, (model.ready[t] - 1) & PSN_MASK);
      cfg_sync();
      wait_settled();
    end

    model.timeout_watch[t] = 0;
    cfg_write(REG_RTO, 0, 15625);
    cfg_sync();
  endtask

  // Right after a core reset every slice sweeps in step, so four QPs at the same four slots of all
  // eight slices, sent together and never acknowledged, are reported expired in the same few cycles.
  // The window takes one request a cycle and drops the rest until the sweep comes back to them. Once
  // the first resend shows, stale ACKs to QP quiet, in slice 7, keep that slice busy, so its sweep
  // slows to one visit every 16 cycles. While timeouts are pending, each resend of the group must
  // follow the one before within DROP_DELAY.
  task automatic timeout_storm(int unsigned base, int unsigned quiet);
    int unsigned rto = 512;
    int unsigned group [$];
    longint      resent [int unsigned];
    longint      times [$];
    longint      widest = 0;
    int unsigned waited = 0;
    int unsigned seen = 0;
    bit          busy = 0;
    core_reset_pulse();
    wait_ready();
    cfg_write(REG_RTO, 0, rto);
    for (int slot = 0; slot < 4; slot++)
      for (int s = 0; s < 8; s++) begin
        group.push_back(base + 8 * slot + s);
        setup_qp(base + 8 * slot + s, 2, 0, 1);
      end
    cfg_sync();

    // Sends start just after a 128-tick boundary, to put every timeout in one sweep visit.
    while (ticks % 128 != 8)
      @(posedge clk);
    model.send_log.delete();
    model.log_sends = 1;
    foreach (group[i])
      push_message(group[i], 64);
    wait_arrived();
    foreach (group[i])
      wait_all_sent(group[i]);

    while (resent.size() < group.size()) begin
      @(posedge clk);
      for (; seen < model.send_log.size(); seen++)
        if (model.send_log[seen].retry && !resent.exists(model.send_log[seen].qp)) begin
          resent[model.send_log[seen].qp] = model.send_log[seen].cycle;
          busy = 1;
        end
      if (busy && event_queue.size() < 2)
        send_ack(quiet, 0);
      if (++waited > 40000) begin
        wait_failed($sformatf("%0d of %0d storm QPs resent", resent.size(), group.size()));
        return;
      end
    end
    model.log_sends = 0;

    foreach (resent[q])
      times.push_back(resent[q]);
    times.sort();
    for (int i = 1; i < times.size(); i++)
      if (times[i] - times[i - 1] > widest)
        widest = times[i] - times[i - 1];
    $display("Timeout storm: %0d QPs resent over %0d cycles, widest gap %0d cycles, slice 7 last at +%0d",
             group.size(), times[times.size() - 1] - times[0], widest,
             resent[base + 31] - times[0]);
    if (widest > longint'(DROP_DELAY))
      tb_error($sformatf("timeout storm: %0d cycles between resends, more than %0d", widest, DROP_DELAY));

    cfg_sync();
    foreach (group[i])
      send_ack(group[i], (model.ready[group[i]] - 1) & PSN_MASK);
    cfg_write(REG_RTO, 0, 15625);
    cfg_sync();
    wait_settled();
  endtask

  // After a core reset, duplicate ACKs of QPs 1 to 7 (16 for each slice step) take sweep cycles from
  // their slices and so set the sweeps apart. QPs base to base + 47, in six slots of every slice,
  // are then sent together just after a 128-tick boundary and never acknowledged, so their timeouts
  // fall due together. As the first resend shows, each of them gets a new message, and some are
  // granted after a sweep visit has found them due and before the rewind that it asked for. That
  // rewind must not happen.
  task automatic timeout_behind_send(int unsigned base);
    int unsigned rto = 128;
    int unsigned group [$];
    longint      resent;
    core_reset_pulse();
    wait_ready();
    for (int s = 1; s < 8; s++)
      repeat (16 * s) send_ack(s, PSN_MASK);
    cfg_write(REG_RTO, 0, rto);
    for (int q = base; q < base + 48; q++) begin
      group.push_back(q);
      setup_qp(q, 2, 0, 1);
    end
    cfg_sync();

    while (ticks % 128 != 8)
      @(posedge clk);
    foreach (group[i])
      push_message(group[i], 64);
    wait_arrived();
    foreach (group[i])
      wait_all_sent(group[i]);

    resent = model.retry_packets;
    wait_retries(resent + 1,
                 int'(4.0 * real'(rto + model.timeout_late) * timer_period / clk_period));
    foreach (group[i])
      push_message(group[i], 64);
    wait_arrived();
    foreach (group[i])
      wait_all_sent(group[i]);
    $display("QPs %0d to %0d: %0d resends beside new messages", base, base + 47,
             model.retry_packets - resent);

    foreach (group[i])
      send_ack(group[i], (model.ready[group[i]] - 1) & PSN_MASK);
    cfg_write(REG_RTO, 0, 15625);
    cfg_sync();
    wait_settled();
  endtask

  // Duplicate ACKs of QP a at one per cycle keep a window operation waiting for the slice of a in
  // every cycle. One message of QP b, in that slice, and 20 of QP c, in another slice, follow. Each
  // packet of c must be granted within ACK_FLOOD_GRANT_BOUND cycles of its acceptance. The
  // specification gives no bound for b, which must go once the duplicates stop.
  task automatic duplicates_beside_messages(int unsigned a, int unsigned b, int unsigned c);
    longint      sent;
    longint      late;
    longint      longest = 0;
    int unsigned waited = 0;
    setup_qp(a, 2, 0, 1);
    setup_qp(b, 2, 1, 1);
    setup_qp(c, 2, 1, 1);
    cfg_sync();
    push_message(a, 64);
    wait_arrived();
    wait_all_sent(a);

    ack_stream_on = 1;
    fork
      while (ack_stream_on) begin
        if (event_queue.size() < 4)
          send_ack(a, model.una[a] - 1);
        @(posedge clk);
      end
    join_none
    wait_cycles(20);
    sent = model.sent_packets[c];
    push_message(b, 64);
    repeat (20) push_message(c, 64);
    while (model.sent_packets[c] < sent + 20) begin
      @(posedge clk);
      if (model.queued(c) != 0) begin
        late = cycle - model.store[model.key(c, model.send_next[c])].formed;
        if (late > longest)
          longest = late;
        if (late > longint'(ACK_FLOOD_GRANT_BOUND + GRANT_TO_BEAT)) begin
          tb_error($sformatf("QP %0d: PSN %06h not sent %0d cycles after its beat was taken, %s %0d",
                             c, model.send_next[c], late, "beside duplicate ACKs of QP", a));
          break;
        end
      end
      if (++waited > 2000) begin
        tb_error($sformatf("QP %0d: %0d of 20 packets sent beside duplicate ACKs of QP %0d", c,
                           model.sent_packets[c] - sent, a));
        break;
      end
    end
    $display("QP %0d: %0d packets beside duplicate ACKs of QP %0d, at most %0d cycles from beat to port",
             c, model.sent_packets[c] - sent, a, longest);
    ack_stream_on = 0;
    cfg_read(REG_CNT_DROP_EVT, 0);
    cfg_sync();
    wait_all_sent(b);
    send_ack(a, model.una[a]);
    cfg_sync();
    wait_settled();
  endtask

  // One-beat messages of a disabled QP fill every page in turn, so the pages hold consecutive
  // PSNs from first, and each NAK of a PSN with bit 3 set from offset skip on must find it. A page
  // of a PSN with bit 3 clear lies below the page of the PSN eight above, where the search must not
  // stop. Only the first page offered may come out of turn.
  task automatic naks_into_pages(int unsigned q, int unsigned first, int unsigned skip);
    cfg_write(REG_QP_ENABLE, q, 0);
    setup_qp(q, 2, 0, 0);
    cfg_write(REG_QP_PSN, q, first);
    cfg_sync();

    // pages are freed one a cycle after the last ACK
    wait_cycles(2 * NUM_PAGES);
    repeat (NUM_PAGES) push_message(q, 64);
    wait_arrived();
    cfg_write(REG_QP_ENABLE, q, 1);
    cfg_sync();
    wait_all_sent(q);

    for (int k = skip; k < NUM_PAGES; k++) begin
      if (((first + k) & 8) == 0)
        continue;
      send_nak(q, first + k);
      cfg_sync();
      wait_retries(model.retry_packets + NUM_PAGES - k, 2000);
      wait_all_sent(q);
    end
    wait_all_sent(q);
    send_ack(q, first + NUM_PAGES - 1);
    wait_settled();
  endtask

  task automatic test_window();
    int unsigned w = 77;
    power_up();
    wait_ready();

    // PSN wrap
    cfg_write(REG_QP_PSN, w, 'hFF_FFF8);
    setup_qp(w, 2, 0, 1);
    cfg_read(REG_QP_PSN, w);
    cfg_read(REG_QP_NEXT, w);
    cfg_sync();
    repeat (4) push_message(w, 4096);
    wait_arrived();
    wait_all_sent(w);
    wait_cycles(50);

    // ACKs, NAKs and unknown events around the window
    send_ack(w, 'hFF_FFFB);
    send_ack(w, 'hFF_FFFB);
    send_ack(w, 'hFF_FFF9);
    send_ack(w, 'h00_0010);
    send_ack(w, 'h00_0008);
    send_ack(w, 'h00_0001);
    send_nak(w, 'h00_0000);
    send_nak(w, 'h00_0008);
    cfg_read(REG_QP_PSN, w);
    cfg_read(REG_CNT_DROP_EVT, 0);
    cfg_sync();

    send_nak(w, 'h00_0005);
    cfg_sync();
    wait_retries(3);
    wait_all_sent(w);
    cfg_read(REG_QP_PSN, w);
    cfg_read(REG_QP_NEXT, w);
    send_ack(w, 'h00_0007);
    send_nak(w, 'h00_0008);
    send_event(make_event(0, 0, w, 0));
    send_event(make_event(6, 0, w, 0));
    send_event(make_event(15, 0, w, 0));
    cfg_read(REG_CNT_DROP_EVT, 0);
    cfg_sync();

    // NAK at una resends the whole window
    repeat (2) push_message(w, 4096);
    wait_arrived();
    wait_all_sent(w);
    send_nak(w, 'h00_0008);
    cfg_sync();
    wait_retries(model.retry_packets + 8);
    wait_all_sent(w);
    send_ack(w, 'h00_000F);
    cfg_sync();

    nak_beside_config(w);
    late_ack(78);
    nak_reused_psn(80, 600);
    staggered_timeouts(81, 82);
    if (clk_period >= 4.0) begin
      timeout_on_busy_slice(83, 91);
      timeout_late_in_unit(84);
    end
    timeout_behind_send(704);
    duplicates_beside_messages(100, 108, 101);

    timeout_storm(256, 7);
    naks_into_pages(120, 'h208, 0);
    naks_into_pages(120, 'h300, 120);
    final_checks();
  endtask

  // PAGES
  // Counts the one-beat messages that ingress takes on a disabled QP before it stalls.
  task automatic fill_pages(int unsigned q, output int unsigned taken);
    int unsigned start;
    longint      seen;
    int unsigned quiet = 0;
    cfg_write(REG_QP_ENABLE, q, 0);
    setup_qp(q, 2, 1, 0);
    cfg_sync();
    start = model.ready[q];
    repeat (NUM_PAGES + 8) push_message(q, 64);

    // reads of a QP of the same slice wait behind the ingress updates queued for it
    for (int i = 0; i < 4; i++) begin
      wait_cycles(30);
      cfg_read(REG_QP_QUANTUM, q ^ 8);
      cfg_sync();
    end

    seen = dma_accepted;
    while (quiet < 400) begin
      @(posedge clk);
      quiet = (dma_accepted == seen) ? quiet + 1 : 0;
      seen  = dma_accepted;
    end
    taken = psn_dist(model.ready[q], start);
    if (dma_tready !== 1'b0)
      tb_error("dma_tready high with every page full");
    cfg_write(REG_QP_ENABLE, q, 1);
    cfg_sync();
    wait_arrived();
    wait_settled();
  endtask

  // Request and response traffic: each message is acknowledged as the next one starts, with
  // the ACK from 8 cycles before to 8 cycles after the next message's first beat.
  task automatic request_response(int unsigned q, int unsigned rounds);
    int unsigned last;
    int          offset;
    setup_qp(q, 2, 0, 1);
    cfg_sync();
    push_message(q, rng.range(1, 2200));
    for (int i = 0; i < rounds; i++) begin
      wait_arrived();
      wait_all_sent(q);
      last   = (model.ready[q] - 1) & PSN_MASK;
      offset = i % 17 - 8;
      if (offset < 0) begin
        push_message(q, rng.range(1, 2200));
        wait_cycles(-offset);
        send_ack(q, last);
      end
      else begin
        send_ack(q, last);
        wait_cycles(offset);
        push_message(q, rng.range(1, 2200));
      end
    end
    wait_arrived();
    wait_all_sent(q);
    send_ack(q, (model.ready[q] - 1) & PSN_MASK);
    wait_settled();
  endtask

  // One-beat pages that share a start bank, read back to back while a long message is written
  // across every bank. Each held page of QPs 200 to 231 is followed by seven filler pages that
  // are sent and freed at once, so the 32 held pages take one bank of a rotating start.
  task automatic bank_pressure();
    int unsigned held   = 200;
    int unsigned filler = 240;
    int unsigned writer = 250;
    int unsigned waited;
    for (int k = 0; k < 32; k++)
      setup_qp(held + k, 2, 1, 0);
    for (int f = 0; f < 7; f++)
      setup_qp(filler + f);
    setup_qp(writer);
    cfg_sync();
    for (int round = 0; round < 3; round++) begin
      tx_mode = TX_ALWAYS;
      for (int k = 0; k < 32; k++) begin
        push_message(held + k, 64);
        for (int f = 0; f < 7; f++)
          push_message(filler + f, 64);
        while (dma_queue.size() > 8)
          @(posedge clk);
      end
      wait_arrived();
      waited = 0;
      for (int f = 0; f < 7; f++)
        while (!model.settled(filler + f) && waited < 4000) begin
          @(posedge clk);
          waited++;
        end

      tx_mode = TX_LOW;
      for (int k = 0; k < 32; k++)
        cfg_write(REG_QP_ENABLE, held + k, 1);
      cfg_sync();
      wait_cycles(20);
      if (round < 2) begin
        push_message(writer, 8192);
        while (!(dma_busy && dma_item.qp == writer && dma_beat > 8))
          @(posedge clk);
        tx_mode = TX_ALWAYS;
        wait_cycles(60);
        tx_mode        = TX_RANDOM;
        tx_low_percent = 10;
      end
      else begin
        // The next page starts in the held pages' bank. Its one beat waits in that bank's write
        // buffer while the held pages are read, and its packet is granted right behind the held
        // page of the same QP, so its read finds the beat still in the buffer.
        tx_mode = TX_ALWAYS;
        push_message(held + 16, 64);
      end
      wait_arrived();
      wait_settled();
      for (int k = 0; k < 32; k++)
        cfg_write(REG_QP_ENABLE, held + k, 0);
      cfg_sync();
    end
    tx_mode = TX_ALWAYS;
  endtask

  // The second message arrives in each cycle around the grant that empties the QP.
  task automatic append_against_grant(int unsigned q, int unsigned length);
    setup_qp(q);
    cfg_sync();
    for (int delay = 0; delay < 24; delay++) begin
      wait_settled();
      push_message(q, length);
      wait_arrived();
      wait_cycles(delay);
      push_message(q, length);
      wait_arrived();
      wait_all_sent(q, 400);
    end
  endtask

  // 58 messages of four 512-byte packets on a QP without ACKs hold pages 0 to 115, since a free
  // page is always the lowest free one. Every even page holds only packets that run on into the
  // next page. The grants then read the stride and geometry of every record, and NAKs into pages
  // 64, 100, 107 and 110 search the high records.
  task automatic deep_pages(int unsigned q);
    int unsigned first;
    int unsigned naks [4] = '{129, 201, 214, 221};
    setup_qp(q, 1, 0, 0);
    cfg_sync();
    first = model.ready[q];
    repeat (58) push_message(q, 2048);
    wait_arrived();
    cfg_write(REG_QP_ENABLE, q, 1);
    cfg_sync();
    wait_all_sent(q);
    foreach (naks[i]) begin
      send_nak(q, first + naks[i]);
      cfg_sync();
      wait_retries(model.retry_packets + 232 - naks[i]);
      wait_all_sent(q);
    end
    send_ack(q, first + 231);
    wait_settled();
  endtask

  task automatic test_pages();
    int unsigned first_fill;
    int unsigned second_fill;
    int unsigned last_fill;
    power_up();
    wait_ready();
    fill_pages(9, first_fill);
    $display("pages: %0d one-beat messages taken before ingress stalled", first_fill);
    if (first_fill < NUM_PAGES || first_fill > NUM_PAGES + 2)
      tb_error($sformatf("%0d pages usable after reset", first_fill));
    request_response(12, 60);
    fill_pages(9, second_fill);
    $display("pages: %0d taken after the page list was drained and refilled", second_fill);
    if (second_fill != first_fill)
      tb_error($sformatf("%0d pages usable after request traffic, %0d before", second_fill,
                         first_fill));
    bank_pressure();
    append_against_grant(30, 64);
    append_against_grant(31, 256);
    deep_pages(40);

    // no page is lost to read locks, rewinds or the bank stalls above
    fill_pages(9, last_fill);
    $display("pages: %0d taken at the end of the run", last_fill);
    if (last_fill != first_fill)
      tb_error($sformatf("%0d pages usable at the end of the run, %0d after reset", last_fill,
                         first_fill));
    final_checks();
  endtask

  // SEGMENTATION
  task automatic back_to_back(int unsigned q, int unsigned mtu_code, int unsigned messages,
                              int unsigned length);
    longint      sends [$];
    longint      span;
    int unsigned beats;
    setup_qp(q, mtu_code, 0, 0);
    cfg_sync();
    repeat (messages) push_message(q, length);
    wait_arrived();
    wait_cycles(60);
    model.send_log.delete();
    cfg_write(REG_QP_ENABLE, q, 1);
    cfg_sync();
    wait_all_sent(q);
    send_ack(q, (model.ready[q] - 1) & PSN_MASK);
    sends_of(q, sends);
    beats = 0;
    for (int i = 0; i + 1 < model.send_log.size(); i++)
      beats += (model.send_log[i].length + 63) / 64;
    span = sends[sends.size() - 1] - sends[0];
    $display("QP %0d: %0d packets of %0d bytes, first beats %0d cycles apart for %0d beats", q,
             sends.size(), model.send_log[0].length, span, beats);
    if (span != longint'(beats))
      tb_error($sformatf("QP %0d: gaps between back-to-back packets (%0d cycles for %0d beats)",
                         q, span, beats));
  endtask

  task automatic many_eligible(int unsigned base, int unsigned count);
    longint span;
    for (int i = 0; i < count; i++)
      setup_qp(base + i);
    cfg_sync();
    tx_mode = TX_LOW;
    for (int i = 0; i < count; i++)
      push_message(base + i, 64);
    wait_arrived();
    wait_cycles(60);
    model.send_log.delete();
    tx_mode = TX_ALWAYS;
    wait_settled();
    span = model.send_log[model.send_log.size() - 1].cycle - model.send_log[0].cycle;
    $display("%0d eligible QPs: %0d one-beat packets sent over %0d cycles", count,
             model.send_log.size(), span + 1);
    if (model.send_log.size() != count || span != longint'(count) - 1)
      tb_error($sformatf("%0d one-beat packets of %0d QPs took %0d cycles", model.send_log.size(),
                         count, span + 1));
  endtask

  task automatic test_segment();
    int unsigned lengths [$];
    int unsigned q;
    int unsigned mtu;
    int unsigned codes [5] = '{4, 0, 3, 1, 2};
    power_up();
    wait_ready();

    // Every QP here runs at line rate with no CNP, so increases leave its rate alone. Short timer
    // and alpha periods with g = 1 let every stage count run to its limit, and let each engine
    // settle and sleep between the bursts of traffic.
    cfg_write(REG_DCQCN_G, 0, 0);
    cfg_write(REG_TIMER_PERIOD, 0, 64);
    cfg_write(REG_ALPHA_PERIOD, 0, 64);
    for (int code = 0; code < 5; code++)
      setup_qp(50 + 129 * code, code);
    cfg_sync();
    tx_mode             = TX_STRETCH;
    tx_stretch_permille = 20;
    tx_stretch_max      = 6;
    dma_gap_percent     = 10;

    // every MTU, lengths around 64 B, the MTU and page boundaries
    for (int index = 0; index < 19; index++) begin
      for (int code = 0; code < 5; code++) begin
        q   = 50 + 129 * code;
        mtu = mtu_bytes(code);
        lengths = '{1, 63, 64, 65, 127, 129, 255, 256, 257, mtu - 1, mtu, mtu + 1, mtu + 63,
                    2 * mtu - 1, 2 * mtu + 65, 1000, 4196, 4097, 3 * mtu + 17};
        push_message(q, lengths[index], rng.chance(30));
      end
      if (index % 6 == 5)
        push_stray();
      while (dma_queue.size() > 6)
        @(posedge clk);
    end
    wait_arrived();
    wait_settled();

    // one QP through every MTU, each change made between its messages
    q = 700;
    setup_qp(q);
    foreach (codes[i]) begin
      cfg_write(REG_QP_MTU, q, codes[i]);
      cfg_sync();
      wait_cycles(4);
      push_message(q, 5000);
      push_message(q, 777, 1);
      push_message(q, 64 * 17 + 3);
      wait_arrived();
    end
    wait_settled();

    // back-to-back grants of one QP, and of many
    model.log_sends = 1;
    dma_gap_percent = 0;
    tx_mode         = TX_ALWAYS;
    back_to_back(801, 2, 48, 64);
    back_to_back(802, 0, 8, 1024);
    many_eligible(900, 64);
    final_checks();
  endtask

  // CONFIGURATION
  function automatic int unsigned probe_value(int unsigned reg_number);
    int unsigned value = (32'h5A3C_96E1 >> (reg_number % 7)) & model.global_mask(reg_number);
    return value == model.global_reg[reg_number] ? value ^ 1 : value;
  endfunction

  function automatic bit register_known(int unsigned reg_number);
    return reg_number <= REG_QP_NEXT || model.is_global(reg_number) ||
           (reg_number >= REG_CNT_DROP_EVT && reg_number <= REG_TIME);
  endfunction

  task automatic read_defaults(int unsigned qps [$]);
    int unsigned value;
    longint      bench_ticks;
    foreach (qps[i])
      for (int r = REG_QP_ENABLE; r <= REG_QP_NEXT; r++)
        cfg_read(r, qps[i]);
    for (int r = REG_DCQCN_G; r <= REG_CNT_DROP_BEAT; r++)
      if (register_known(r))
        cfg_read(r, 0);
    cfg_sync();
    read_time(value, bench_ticks);
    if (longint'(value) > bench_ticks - release_tick + 2 ||
        longint'(value) + 8 < bench_ticks - release_tick)
      tb_error($sformatf("TIME %0d, %0d ticks after the reset ended", value,
                         bench_ticks - release_tick));
  endtask

  // The enable map is written by rows of 32 QPs (qp[9:5]) and columns (qp[4:0]). Every QP of row 0
  // and of column 15 is enabled, then one QP of column 7 in every row is disabled, so a write that
  // reaches a neighbour in its row or column shows in the read-back.
  task automatic enable_map();
    for (int q = 0; q < 32; q++)
      cfg_write(REG_QP_ENABLE, q, 1);
    for (int row = 1; row < 32; row++)
      cfg_write(REG_QP_ENABLE, row * 32 + 15, 1);
    for (int row = 0; row < 32; row++)
      cfg_write(REG_QP_ENABLE, row * 32 + 7, 0);
    for (int q = 0; q < 32; q++)
      cfg_read(REG_QP_ENABLE, q);
    for (int row = 1; row < 32; row++) begin
      cfg_read(REG_QP_ENABLE, row * 32 + 15);
      cfg_read(REG_QP_ENABLE, row * 32 + 7);
    end
    for (int q = 0; q < 32; q++)
      cfg_write(REG_QP_ENABLE, q, 0);
    cfg_sync();
  endtask

  // QP q has two one-beat messages taken at ingress while the disabled QP holder holds every page,
  // so they wait before the page manager and the QP's state. A QP_PSN write must be refused, and
  // the two packets must leave with the PSNs from before it.
  task automatic psn_behind_full_buffer(int unsigned holder, int unsigned q);
    int unsigned psn = 'h45_6700;
    longint      seen;
    int unsigned quiet = 0;
    setup_qp(holder, 2, 1, 0);
    setup_qp(q, 2, 1, 1);
    cfg_write(REG_QP_PSN, q, psn);
    cfg_sync();
    repeat (NUM_PAGES) push_message(holder, 64);
    repeat (2) push_message(q, 64);
    seen = dma_accepted;
    while (quiet < 50) begin
      @(posedge clk);
      quiet = (dma_accepted == seen) ? quiet + 1 : 0;
      seen  = dma_accepted;
    end
    $display("QP %0d: %0d one-beat messages taken at ingress with every page held", q,
             psn_dist(model.ready[q], psn));
    if (psn_dist(model.ready[q], psn) != 2)
      tb_error($sformatf("QP %0d: %0d one-beat messages taken with every page held, not the 2 of the input buffer",
                         q, psn_dist(model.ready[q], psn)));
    cfg_write(REG_QP_PSN, q, psn + 'h1000);
    cfg_read(REG_QP_PSN, q);
    cfg_read(REG_QP_NEXT, q);
    cfg_sync();
    cfg_write(REG_QP_ENABLE, holder, 1);
    wait_arrived();
    wait_settled();
  endtask

  task automatic test_config();
    int unsigned value;
    int unsigned qps [$];
    power_up();
    wait_ready();
    rsp_mode = RSP_RANDOM;

    // reset values
    read_defaults('{0, 1, 517, 1023});

    // global registers
    for (int r = REG_DCQCN_G; r <= REG_RTO; r++) begin
      value = model.global_reg[r];
      cfg_write(r, 0, probe_value(r));
      cfg_read(r, 0);
      cfg_write(r, 0, value);
      cfg_read(r, 0);
    end
    cfg_sync();

    // per-QP registers
    qps = '{0, 3, 1023};
    foreach (qps[i]) begin
      cfg_write(REG_QP_ENABLE, qps[i], 1);
      cfg_read(REG_QP_ENABLE, qps[i]);
      cfg_write(REG_QP_ENABLE, qps[i], 0);
      cfg_read(REG_QP_ENABLE, qps[i]);
      for (int code = 0; code < 8; code++) begin
        cfg_write(REG_QP_MTU, qps[i], code);
        cfg_read(REG_QP_MTU, qps[i]);
      end
      cfg_write(REG_QP_QUANTUM, qps[i], 65535);
      cfg_read(REG_QP_QUANTUM, qps[i]);
      cfg_write(REG_QP_QUANTUM, qps[i], 4096);
      cfg_read(REG_QP_QUANTUM, qps[i]);
      cfg_write(REG_QP_MTU, qps[i], 2);
      cfg_write(REG_QP_RATE, qps[i], 12345);
      cfg_read(REG_QP_RATE, qps[i]);
      cfg_write(REG_QP_RATE, qps[i], 40960);
      cfg_write(REG_QP_PSN, qps[i], 'hAB_CDEF);
      cfg_read(REG_QP_PSN, qps[i]);
      cfg_read(REG_QP_NEXT, qps[i]);
      cfg_write(REG_QP_PSN, qps[i], 0);
    end
    cfg_read(REG_QP_MTU, 4);
    cfg_read(REG_QP_QUANTUM, 2);
    cfg_read(REG_QP_PSN, 1022);
    cfg_write(REG_RTO, 0, 65535);
    cfg_read(REG_RTO, 0);
    cfg_write(REG_RTO, 0, 15625);
    cfg_sync();

    enable_map();

    // read-only registers, unknown registers and unknown event types
    cfg_write(REG_QP_NEXT, 3, 77);
    cfg_write(REG_CNT_DROP_EVT, 0, 77);
    cfg_write(REG_CNT_DROP_BEAT, 0, 77);
    cfg_write(REG_TIME, 0, 77);
    cfg_read(REG_QP_NEXT, 3);
    cfg_read(REG_CNT_DROP_EVT, 0);
    cfg_read(REG_CNT_DROP_BEAT, 0);
    for (int r = 0; r < 64; r++)
      if (!register_known(r)) begin
        cfg_write(r, r * 16, 32'hFFFF_FFFF);
        cfg_read(r, r * 16);
      end
    send_event(make_event(0, 0, 0, 0));
    for (int kind = 6; kind < 16; kind++)
      send_event(make_event(kind, REG_QP_ENABLE, 3, 1));
    cfg_read(REG_CNT_DROP_EVT, 0);
    cfg_read(REG_QP_ENABLE, 3);
    cfg_sync();

    // QP_PSN refused while the QP holds a page, and while a message of it is arriving
    setup_qp(3, 2, 1, 0);
    setup_qp(4, 2, 1, 0);
    push_message(3, 1024);
    push_message(4, 2048, 0, 10);
    wait_cycles(60);
    cfg_write(REG_QP_PSN, 3, 5);
    cfg_write(REG_QP_PSN, 4, 7);
    cfg_read(REG_QP_PSN, 3);
    cfg_read(REG_QP_PSN, 4);
    cfg_sync();
    dma_release = 1;
    wait_arrived();
    cfg_write(REG_QP_ENABLE, 3, 1);
    cfg_write(REG_QP_ENABLE, 4, 1);
    wait_settled();
    wait_cycles(100);
    cfg_write(REG_QP_PSN, 4, 'h12_3456);
    cfg_read(REG_QP_PSN, 4);
    cfg_read(REG_QP_NEXT, 4);
    cfg_sync();
    push_message(4, 300);
    wait_arrived();
    wait_settled();
    psn_behind_full_buffer(20, 21);

    // beats outside a message
    repeat (5) push_stray();
    wait_arrived();
    wait_cycles(20);
    cfg_read(REG_CNT_DROP_BEAT, 0);
    cfg_sync();
    rsp_mode = RSP_ALWAYS;
    final_checks();
  endtask

  // CORE RESET
  task automatic test_reset_core();
    int unsigned value;
    longint      bench_ticks;
    longint      waited;
    int unsigned beats;

    // power-up with a clean 4-beat message of QP 5 and its enable offered from the release
    push_message(5, 256);
    cfg_write(REG_QP_ENABLE, 5, 1);
    power_up();
    model.auto_ack[5] = 1;
    add_active(5);
    wait_ready();
    check_first_accepts(1, 1);
    wait_sent(5, 1, 2000);

    // traffic, with registers away from their reset values
    setup_qp(5);
    setup_qp(7);
    setup_qp(9);
    setup_qp(11, 3);
    cfg_write(REG_RTO, 0, 1000);
    cfg_write(REG_QP_QUANTUM, 9, 9999);
    cfg_sync();
    tx_mode             = TX_STRETCH;
    tx_stretch_permille = 20;
    tx_stretch_max      = 6;
    feed_on = 1;
    fork
      feed_random('{7, 9, 11}, 3000, 6);
    join_none
    wait_cycles(600);

    // reset in mid-message, mid-packet and mid-access
    rsp_mode = RSP_LOW;
    cfg_read(REG_QP_MTU, 11);
    cfg_write(REG_QP_ENABLE, 5, 1);
    feed_on = 0;
    push_message(7, 2560);
    waited = 0;
    do begin
      @(posedge clk);
      beats = (dma_item.length + 63) / 64;
      waited++;
    end while (waited < 8000 &&
               !(access_open && rx_rsp_valid === 1'b1 && evt_busy && dma_busy && !dma_item.stray &&
                 dma_beat > 0 && dma_beat + 4 < beats && model.in_packet && model.packet_beat > 0 &&
                 tx_tvalid === 1'b1));
    if (waited >= 8000)
      tb_error("bench: never found a message, a packet and an access all in flight");
    $display("core reset at beat %0d of a %0d-beat message and beat %0d of a packet",
             dma_beat, beats, model.packet_beat);
    fork
      core_reset_pulse();
      begin
        wait (rst_n === 1'b0);
        rsp_mode = RSP_ALWAYS;
      end
    join
    wait_ready();
    check_first_accepts(1, 1);
    cfg_read(REG_RTO, 0);
    cfg_read(REG_QP_QUANTUM, 9);
    cfg_read(REG_QP_MTU, 11);
    cfg_read(REG_QP_ENABLE, 7);
    cfg_sync();
    wait_arrived();
    setup_qp(5);
    setup_qp(7);
    setup_qp(9);
    setup_qp(11);
    cfg_sync();
    wait_settled();
    if (model.drop_beat == 0)
      tb_error("bench: no beat was cut by the reset");
    cfg_read(REG_CNT_DROP_BEAT, 0);
    cfg_sync();

    // reset between messages, then a clean 4-beat message of QP 5
    fork
      core_reset_pulse();
      begin
        wait (rst_n === 1'b0);
        push_message(5, 256);
        cfg_write(REG_QP_ENABLE, 5, 1);
        model.auto_ack[5] = 1;
        add_active(5);
      end
    join
    wait_ready();
    check_first_accepts(1, 1);
    wait_sent(5, 1, 2000);
    cfg_read(REG_CNT_DROP_BEAT, 0);
    cfg_sync();

    // both resets together in mid-traffic
    setup_qp(7);
    setup_qp(9);
    cfg_sync();
    feed_on = 1;
    fork
      feed_random('{7, 9}, 3000, 4);
    join_none
    wait_cycles(500);
    fork
      both_reset_pulse();
      begin
        wait (rst_n === 1'b0);
        feed_on = 0;
        push_message(7, 640);
        cfg_write(REG_QP_ENABLE, 7, 1);
        model.auto_ack[7] = 1;
        add_active(7);
      end
    join
    wait_ready();
    check_first_accepts(1, 1);
    read_time(value, bench_ticks);
    if (longint'(value) > bench_ticks - release_tick + 2)
      tb_error($sformatf("TIME %0d after both resets, %0d ticks after the release", value,
                         bench_ticks - release_tick));
    wait_arrived();
    setup_qp(7);
    setup_qp(9);
    cfg_sync();
    final_checks();
  endtask

  // TIMER RESET
  task automatic test_reset_timer();
    int unsigned first;
    int unsigned second;
    longint      first_ticks;
    longint      second_ticks;
    longint      sent;
    int unsigned rto = 300;
    int unsigned x = 17;
    int unsigned y = 18;
    real         phase;

    power_up();
    wait_ready();
    cfg_write(REG_RTO, 0, rto);
    setup_qp(14);
    setup_qp(15);
    setup_qp(16);
    setup_qp(x, 2, 0, 1);
    setup_qp(y, 2, 0, 1);
    cfg_sync();
    for (int q = 14; q <= 18; q++)
      model.timeout_watch[q] = 1;
    tx_mode        = TX_RANDOM;
    tx_low_percent = 10;
    feed_on = 1;
    fork
      feed_random('{14, 15, 16}, 1500, 40);
    join_none

    // a timeout across two timer resets, one at the minimum length
    read_time(first, first_ticks);
    push_message(x, 2048);
    wait_arrived();
    wait_all_sent(x);
    wait_cycles(640);
    timer_reset_pulse();
    wait_cycles(300);
    timer_reset_pulse(60);
    wait_sent(x, 3, 8000);
    send_ack(x, (model.ready[x] - 1) & PSN_MASK);
    cfg_sync();
    sent = model.sent_packets[x];
    wait_cycles(int'(2.0 * rto * timer_period / clk_period));
    if (model.sent_packets[x] - sent > longint'(GRANT_LIMIT))
      tb_error($sformatf("QP %0d resent after its ACK", x));
    read_time(second, second_ticks);
    check_time_delta(first, first_ticks, second, second_ticks, 9, "two timer resets");

    // release swept over one timer_clk period
    for (int i = 0; i < 16; i++) begin
      phase = timer_period * i / 16.0;
      read_time(first, first_ticks);
      timer_reset_pulse(TIMER_RESET_CYCLES, phase);
      wait_cycles(100);
      read_time(second, second_ticks);
      check_time_delta(first, first_ticks, second, second_ticks, 4,
                       $sformatf("timer reset released %0.1f ns after a timer_clk edge", phase));
    end

    // timer_clk stopped with a timeout pending
    push_message(y, 1024);
    wait_arrived();
    wait_all_sent(y);
    wait_cycles(300);
    @(negedge timer_clk);
    timer_running = 0;
    wait_cycles(100);
    read_time(first, first_ticks);
    wait_cycles(1500);
    read_time(second, second_ticks);
    if (second != first)
      tb_error($sformatf("TIME moved from %0d to %0d with timer_clk stopped", first, second));
    wait_cycles(400);
    timer_running = 1;
    wait_sent(y, 2, 8000);
    send_ack(y, (model.ready[y] - 1) & PSN_MASK);
    cfg_sync();
    if (model.timeouts_seen != 2)
      tb_error($sformatf("%0d timeouts seen, expected one each on QPs %0d and %0d",
                         model.timeouts_seen, x, y));
    feed_on = 0;
    tx_mode = TX_ALWAYS;
    wait_settled();

    // core reset released in different phases of timer_clk
    for (int i = 0; i < 6; i++) begin
      @(posedge timer_clk);
      if (i != 0)
        #(timer_period * i / 6.0);
      core_reset_pulse();
      wait_ready();
      read_time(first, first_ticks);
      if (longint'(first) > first_ticks - release_tick + 2)
        tb_error($sformatf("TIME %0d, %0d ticks after the core reset", first,
                           first_ticks - release_tick));
      wait_cycles(300);
      read_time(second, second_ticks);
      check_time_delta(first, first_ticks, second, second_ticks, 3, "after a core reset");
    end

    setup_qp(14);
    setup_qp(15);
    cfg_sync();
    feed_on = 1;
    fork
      feed_random('{14, 15}, 2000, 20);
    join_none
    wait_cycles(1000);
    feed_on = 0;
    final_checks();
  endtask

  // RANDOM START
  task automatic short_traffic();
    int unsigned qps [3];
    foreach (qps[i]) begin
      qps[i] = rng.below(NUM_QP);
      setup_qp(qps[i], rng.below(5));
    end
    cfg_sync();
    repeat (20) push_message(qps[rng.below(3)], rng.range(1, 5000));
    wait_arrived();
    wait_settled();
  endtask

  // The storm stops at the fall of the reset, and a clean message and an event wait for the
  // first cycle after it.
  task automatic end_storm();
    wait (rst_n === 1'b0);
    storm = 0;
    stop_drivers();
    push_message(5, 256);
    cfg_write(REG_QP_ENABLE, 5, 1);
    model.auto_ack[5] = 1;
    add_active(5);
  endtask

  task automatic after_storm();
    cfg_sync();
    wait_sent(5, 1, 2000);
  endtask

  task automatic test_random_start();
    // both resets from time 0, whatever state the simulator starts in, with random inputs
    rst_n       = 1'b0;
    timer_rst_n = 1'b0;
    storm       = 1;
    core_reset_begin();
    repeat (3) @(posedge clk);
    judge_reset = 1;
    repeat (TIMER_RESET_CYCLES) @(posedge timer_clk);
    storm = 0;
    stop_drivers();
    push_message(5, 256);
    cfg_write(REG_QP_ENABLE, 5, 1);
    model.auto_ack[5] = 1;
    add_active(5);
    @(posedge timer_clk);
    #(timer_period * 0.3);
    timer_rst_n = 1'b1;
    release_core();
    wait_ready();
    check_first_accepts(1, 1);
    after_storm();
    read_defaults('{0, rng.below(NUM_QP), 1023});
    short_traffic();

    // random inputs while running, then a core reset alone
    storm = 1;
    wait_cycles(1500);
    fork
      core_reset_pulse();
      end_storm();
    join
    wait_ready();
    check_first_accepts(1, 1);
    after_storm();
    read_defaults('{rng.below(NUM_QP), rng.below(NUM_QP)});
    short_traffic();

    // random inputs while running, then both resets
    storm = 1;
    wait_cycles(1500);
    fork
      both_reset_pulse();
      end_storm();
    join
    wait_ready();
    check_first_accepts(1, 1);
    after_storm();
    read_defaults('{rng.below(NUM_QP)});
    short_traffic();
    final_checks();
  endtask

  // MAIN
  initial begin
    real         period = clk_period;
    int unsigned engines;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("engines=%d", engines))
      sweep_cycles = NUM_QP / engines;
    rng   = new(seed);
    model = new(period / timer_period);
    foreach (pending_packets[q])
      pending_packets[q] = 0;
    $display("run %s seed %0d, clk %0.3f ns, timer_clk %0.3f ns", test_name, seed, clk_period,
             timer_period);
    case (test_name)
      "workload":     test_workload();
      "single_qp":    test_single_qp();
      "random_order": test_random_order();
      "cnp":          test_cnp();
      "reset_core":   test_reset_core();
      "reset_timer":  test_reset_timer();
      "random_start": test_random_start();
      "rate":         test_rate();
      "drr":          test_drr();
      "window":       test_window();
      "pages":        test_pages();
      "segment":      test_segment();
      "config":       test_config();
      default:        tb_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
