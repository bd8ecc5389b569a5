`timescale 1ns/1ps

package rrs_tb_pkg;

  // INTERFACE FIGURES
  localparam int NUM_QP             = 1024;
  localparam int NUM_PAGES          = 128;
  localparam int PSN_MASK           = 'hFF_FFFF;
  localparam int GRANT_TO_BEAT      = 9;     // grant cycle to first beat on tx_tdata, egress idle
  localparam int GRANT_LIMIT        = 8;     // granted packets not yet started at egress
  localparam int READY_BOUND        = 135;   // first clk edge sampling rst_n high to the readys
  localparam int CORE_RESET_CYCLES  = 4;
  localparam int TIMER_RESET_CYCLES = 4;
  localparam int TOKEN_SWEEP_CYCLES = 512;   // rate engine visits every QP, at the default engine count
  localparam int TIMEOUT_SWEEP_CYCLES = 2048; // timeout sweep of a busy slice
  localparam int TIMEOUT_LATE_TICKS = 384;   // timeout precision, without the sweep
  localparam int CNP_TO_GRANT       = 12;    // CNP accepted to the first grant of its QP
  localparam int CNP_CREDIT_RETURN  = 7;     // CNP accepted to the earliest event taken in its place

  // BENCH TOLERANCES
  // A resend is taken from TIMEOUT_EARLY ticks before to the model's timeout_late ticks after RTO,
  // counted from the last send seen at the port, which trails its grant by the egress queue. The
  // late bound is the specification's timeout precision at the bench's clock periods.
  localparam int TIMEOUT_EARLY = 24;

  // Packets of a QP that may still reach the port after a NAK or a late ACK: those between grant and
  // port at one grant a cycle, and one grant a cycle for the 12 cycles that a CNP may take to stop
  // its QP. The specification gives no figure for the NAK or the ACK itself.
  localparam int JUMP_SLACK    = GRANT_TO_BEAT + 12;

  // A request or search result that the window drops delays its QP by at most one sweep round and
  // one search, the specification's figure for a drop.
  localparam int DROP_DELAY    = 2060;

  // A one-beat page is held 40 cycles beyond the round trip in the specification's table of full
  // rate (128 pages at one beat a cycle, 88-cycle round trip), and the time from the beat's
  // acceptance to its grant lies within them.
  localparam int ACK_FLOOD_GRANT_BOUND = 40;

  // EVENT TYPES
  localparam int EVT_ACK   = 1;
  localparam int EVT_NAK   = 2;
  localparam int EVT_CNP   = 3;
  localparam int EVT_WRITE = 4;
  localparam int EVT_READ  = 5;

  // OPCODES
  localparam logic [7:0] OP_FIRST  = 8'h0D;
  localparam logic [7:0] OP_MIDDLE = 8'h0E;
  localparam logic [7:0] OP_LAST   = 8'h0F;
  localparam logic [7:0] OP_ONLY   = 8'h10;

  // REGISTERS
  localparam int REG_QP_ENABLE     = 'h00;
  localparam int REG_QP_MTU        = 'h01;
  localparam int REG_QP_QUANTUM    = 'h02;
  localparam int REG_QP_RATE       = 'h03;
  localparam int REG_QP_PSN        = 'h04;
  localparam int REG_QP_NEXT       = 'h05;
  localparam int REG_DCQCN_G       = 'h20;
  localparam int REG_RATE_AI       = 'h21;
  localparam int REG_RATE_HAI      = 'h22;
  localparam int REG_RATE_MIN      = 'h23;
  localparam int REG_RATE_LINE     = 'h24;
  localparam int REG_TIMER_PERIOD  = 'h25;
  localparam int REG_BYTE_COUNT    = 'h26;
  localparam int REG_ALPHA_PERIOD  = 'h27;
  localparam int REG_FAST_STAGES   = 'h28;
  localparam int REG_BURST         = 'h29;
  localparam int REG_CNP_BURST     = 'h2A;
  localparam int REG_RTO           = 'h2B;
  localparam int REG_CNT_DROP_EVT  = 'h30;
  localparam int REG_CNT_DROP_BEAT = 'h31;
  localparam int REG_TIME          = 'h32;

  typedef enum int { REPLY_EXACT, REPLY_CAPTURE, REPLY_NEAR } reply_mode_t;

  typedef struct {
    int unsigned kind;
    int unsigned reg_number;
    int unsigned qp;
    bit          error;
    int unsigned data;
    reply_mode_t mode;
  } reply_t;

  typedef struct {
    int unsigned serial;        // message serial given by the north driver
    int unsigned first_beat;    // beat of the message where the packet starts
    int unsigned beats;
    int unsigned length;
    logic [7:0]  opcode;
    logic [63:0] last_keep;
    bit          sent;
    longint      formed;        // cycle that its last beat was accepted
  } packet_t;

  typedef struct {
    longint      due;
    int unsigned qp;
    int unsigned psn;
  } ack_t;

  typedef struct {
    int unsigned qp;
    int unsigned psn;
    int unsigned length;
    bit          retry;
    longint      cycle;
  } send_t;

  typedef struct {
    int unsigned psn;
    longint      cycle;
  } una_mark_t;

  // HELPERS
  function automatic int unsigned psn_dist(int unsigned to, int unsigned from);
    return (to - from) & PSN_MASK;
  endfunction

  function automatic int unsigned mtu_bytes(int unsigned code);
    return 256 << code;
  endfunction

  function automatic longint unsigned mix64(longint unsigned x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Every beat of every message is unique, so a beat from the wrong page, bank or word is caught.
  function automatic logic [511:0] beat_data(int unsigned serial, int unsigned beat);
    logic [511:0] data;
    longint unsigned seed = {serial, beat};
    for (int w = 0; w < 8; w++)
      data[w*64 +: 64] = mix64(seed ^ (longint'(w) << 56));
    return data;
  endfunction

  function automatic logic [63:0] keep_of(int unsigned bytes);
    return (bytes >= 64) ? '1 : ((64'd1 << bytes) - 64'd1);
  endfunction

  function automatic int unsigned keep_bytes(logic [63:0] keep);
    int unsigned count = 0;
    for (int i = 0; i < 64; i++)
      count += keep[i];
    return count;
  endfunction

  function automatic logic [63:0] make_event(int unsigned kind, int unsigned reg_number,
                                             int unsigned qp, int unsigned data);
    logic [63:0] value = '0;
    value[63:60] = kind[3:0];
    value[59:54] = reg_number[5:0];
    value[53:44] = qp[9:0];
    value[31:0]  = data;
    return value;
  endfunction

  // PSEUDO-RANDOM SOURCE
  class rrs_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed) | 64'd1;
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next64() % longint'(limit));
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // REFERENCE MODEL
  class rrs_model;

    // configuration
    bit          enable   [NUM_QP];
    int unsigned mtu_code [NUM_QP];
    int unsigned quantum  [NUM_QP];
    real         rate_rc  [NUM_QP];
    real         rate_rt  [NUM_QP];
    int unsigned alpha    [NUM_QP];   // 1.0 = 1024
    int unsigned global_reg [64];

    // PSN state
    int unsigned una       [NUM_QP];
    int unsigned sent_max  [NUM_QP];   // one past the highest PSN seen at the port
    int unsigned ready     [NUM_QP];
    int unsigned send_next [NUM_QP];   // next PSN expected at the port
    bit          arriving  [NUM_QP];
    una_mark_t   una_history [NUM_QP][$];
    bit          jump_pending [NUM_QP];
    int unsigned jump_target  [NUM_QP];
    int unsigned jump_misses  [NUM_QP];
    longint      jump_start   [NUM_QP];
    bit          nak_pending  [NUM_QP];
    int unsigned nak_target   [NUM_QP];
    longint      last_send_tick [NUM_QP];
    bit          late_reported  [NUM_QP];

    packet_t     store [longint unsigned];

    // ingress
    bit          in_message;
    int unsigned message_qp;
    int unsigned message_serial;
    int unsigned message_base;
    int unsigned message_beat;
    int unsigned message_mtu_beats;
    int unsigned packet_index;
    int unsigned packet_first_beat;

    // egress
    bit          in_packet;
    longint unsigned packet_key;
    int unsigned packet_beat;
    logic [63:0] packet_user;

    // counters and replies
    longint unsigned drop_evt;
    longint unsigned drop_beat;
    reply_t      expected_replies [$];
    int unsigned captured [$];

    // receiver in front of the event port
    bit          auto_ack     [NUM_QP];
    int unsigned receiver_next [NUM_QP];
    int unsigned unacknowledged [NUM_QP];
    int unsigned ack_delay;
    int unsigned ack_delay_max;   // above ack_delay: each ACK waits a random delay up to it
    int unsigned ack_every;       // packets per ACK inside a message
    rrs_random   ack_random;
    ack_t        ack_queue [$];

    // statistics
    longint unsigned sent_bytes   [NUM_QP];
    longint unsigned sent_packets [NUM_QP];
    longint unsigned retry_packets;
    longint unsigned timeouts_seen;
    bit          log_sends;
    send_t       send_log [$];
    bit          timeout_watch [NUM_QP];

    longint      now_cycle;
    longint      now_tick;
    longint      timeout_late;
    int unsigned errors;

    function new(real clk_ticks);
      timeout_late  = TIMEOUT_LATE_TICKS + longint'($ceil(real'(TIMEOUT_SWEEP_CYCLES) * clk_ticks));
      ack_delay     = 40;
      ack_delay_max = 0;
      ack_every     = 1;
      ack_random    = new(1);
      log_sends     = 0;
      errors        = 0;
      core_reset();
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now_cycle, message);
    endfunction

    function void set_time(longint cycle, longint tick);
      now_cycle = cycle;
      now_tick  = tick;
    endfunction

    // RESET
    function void core_reset();
      for (int q = 0; q < NUM_QP; q++) begin
        enable[q]        = 0;
        mtu_code[q]      = 2;
        quantum[q]       = 4096;
        rate_rc[q]       = 40960.0;
        rate_rt[q]       = 40960.0;
        alpha[q]         = 1024;
        set_psn(q, 0);
        arriving[q]      = 0;
        auto_ack[q]      = 0;
        timeout_watch[q] = 0;
      end
      global_reg = '{default: 0};
      global_reg[REG_DCQCN_G]      = 4;
      global_reg[REG_RATE_AI]      = 640;
      global_reg[REG_RATE_HAI]     = 6400;
      global_reg[REG_RATE_MIN]     = 128;
      global_reg[REG_RATE_LINE]    = 40960;
      global_reg[REG_TIMER_PERIOD] = 8594;
      global_reg[REG_BYTE_COUNT]   = 10240;
      global_reg[REG_ALPHA_PERIOD] = 8594;
      global_reg[REG_FAST_STAGES]  = 5;
      global_reg[REG_BURST]        = 8192;
      global_reg[REG_CNP_BURST]    = 4096;
      global_reg[REG_RTO]          = 15625;
      store.delete();
      in_message = 0;
      in_packet  = 0;
      drop_evt   = 0;
      drop_beat  = 0;
      expected_replies.delete();
      captured.delete();
      ack_queue.delete();
      send_log.delete();
    endfunction

    function void set_psn(int unsigned q, int unsigned psn);
      una[q]            = psn;
      sent_max[q]       = psn;
      ready[q]          = psn;
      send_next[q]      = psn;
      receiver_next[q]  = psn;
      unacknowledged[q] = 0;
      jump_pending[q]   = 0;
      nak_pending[q]    = 0;
      last_send_tick[q] = now_tick;
      late_reported[q]  = 0;
      una_history[q].delete();
      note_una(q);
    endfunction

    function void note_una(int unsigned q);
      una_mark_t mark;
      mark.psn   = una[q];
      mark.cycle = now_cycle;
      una_history[q].push_back(mark);
      if (una_history[q].size() > 64)
        void'(una_history[q].pop_front());
    endfunction

    function longint unsigned key(int unsigned q, int unsigned psn);
      return {8'd0, q, 24'd0} | {32'd0, psn & PSN_MASK};
    endfunction

    function int unsigned outstanding(int unsigned q);
      return psn_dist(sent_max[q], una[q]);
    endfunction

    function int unsigned queued(int unsigned q);
      return psn_dist(ready[q], send_next[q]);
    endfunction

    function bit settled(int unsigned q);
      return una[q] == ready[q] && !arriving[q];
    endfunction

    // INGRESS
    function void ingress_beat(int unsigned serial, int unsigned beat, logic [63:0] user,
                               logic [63:0] keep, bit last);
      if (!in_message) begin
        if (!user[63]) begin
          drop_beat++;
          return;
        end
        in_message        = 1;
        message_qp        = int'(user[9:0]);
        message_serial    = serial;
        message_base      = beat;
        message_beat      = 0;
        message_mtu_beats = mtu_bytes(mtu_code[message_qp]) / 64;
        packet_index      = 0;
        packet_first_beat = 0;
        arriving[message_qp] = 1;
      end
      else if (serial != message_serial || beat != message_base + message_beat) begin
        error($sformatf("bench: beat %0d of message %0d inside message %0d", beat, serial,
                        message_serial));
      end

      if (message_beat + 1 - packet_first_beat == message_mtu_beats || last)
        close_packet(keep, last);
      message_beat++;
      if (last) begin
        in_message = 0;
        arriving[message_qp] = 0;
      end
    endfunction

    function void close_packet(logic [63:0] keep, bit last);
      packet_t packet;
      int unsigned q = message_qp;
      packet.serial     = message_serial;
      packet.first_beat = message_base + packet_first_beat;
      packet.beats      = message_beat + 1 - packet_first_beat;
      packet.last_keep  = last ? keep : '1;
      packet.length     = (packet.beats - 1) * 64 + keep_bytes(packet.last_keep);
      packet.sent       = 0;
      packet.formed     = now_cycle;
      if (packet_index == 0)
        packet.opcode = last ? OP_ONLY : OP_FIRST;
      else
        packet.opcode = last ? OP_LAST : OP_MIDDLE;
      store[key(q, ready[q])] = packet;
      ready[q] = (ready[q] + 1) & PSN_MASK;
      packet_index++;
      packet_first_beat = message_beat + 1;
    endfunction

    // EGRESS
    function void egress_beat(logic [511:0] data, logic [63:0] keep, bit last, logic [63:0] user);
      packet_t     packet;
      int unsigned q = int'(user[9:0]);
      int unsigned psn = int'(user[39:16]);
      logic [511:0] expected;
      logic [63:0]  expected_keep;

      if (!in_packet) begin
        if (!user[62]) begin
          error($sformatf("tx beat without start-of-packet outside a packet (tuser %h)", user));
          return;
        end
        if (user[63] || user[15:10] != 0)
          error($sformatf("tx reserved tuser bits set (%h)", user));
        if (!store.exists(key(q, psn))) begin
          error($sformatf("tx packet QP %0d PSN %06h was never formed", q, psn));
          in_packet  = 1;
          packet_key = '1;
          packet_beat = 0;
          packet_user = user;
          return;
        end
        start_packet(q, psn, user);
      end
      else if (user != {packet_user[63], 1'b0, packet_user[61:0]}) begin
        error($sformatf("tx tuser changed inside a packet: %h then %h", packet_user, user));
      end

      if (packet_key == '1) begin
        if (last)
          in_packet = 0;
        return;
      end
      packet = store[packet_key];
      expected = beat_data(packet.serial, packet.first_beat + packet_beat);
      expected_keep = (packet_beat + 1 == packet.beats) ? packet.last_keep : '1;
      if (keep != expected_keep)
        error($sformatf("tx QP %0d PSN %06h beat %0d: tkeep %h, expected %h", q, psn,
                        packet_beat, keep, expected_keep));
      for (int b = 0; b < 64; b++) begin
        if (expected_keep[b] && data[b*8 +: 8] !== expected[b*8 +: 8]) begin
          error($sformatf("tx QP %0d PSN %06h beat %0d: byte %0d is %h, expected %h", q, psn,
                          packet_beat, b, data[b*8 +: 8], expected[b*8 +: 8]));
          break;
        end
      end
      if (last != (packet_beat + 1 == packet.beats))
        error($sformatf("tx QP %0d PSN %06h: tlast on beat %0d of %0d", q, psn, packet_beat,
                        packet.beats));
      packet_beat++;
      if (last || packet_beat == packet.beats) begin
        in_packet = 0;
        packet_done(q, psn);
      end
    endfunction

    function void start_packet(int unsigned q, int unsigned psn, logic [63:0] user);
      packet_t packet = store[key(q, psn)];
      bit      retry  = user[61];

      in_packet   = 1;
      packet_key  = key(q, psn);
      packet_beat = 0;
      packet_user = user;

      if (user[60:48] != packet.length[12:0])
        error($sformatf("tx QP %0d PSN %06h: length %0d, expected %0d", q, psn, user[60:48],
                        packet.length));
      if (user[47:40] != packet.opcode)
        error($sformatf("tx QP %0d PSN %06h: opcode %h, expected %h", q, psn, user[47:40],
                        packet.opcode));
      if (retry != packet.sent)
        error($sformatf("tx QP %0d PSN %06h: retry %0d, expected %0d", q, psn, retry,
                        packet.sent));
      if (!enable[q])
        error($sformatf("tx QP %0d PSN %06h while the QP is disabled", q, psn));
      check_order(q, psn);

      packet.sent = 1;
      store[key(q, psn)] = packet;
      if (psn_dist(psn, una[q]) < psn_dist(ready[q], una[q]) &&
          psn_dist(psn + 1, una[q]) > psn_dist(sent_max[q], una[q]))
        sent_max[q] = (psn + 1) & PSN_MASK;
      send_next[q]      = (psn + 1) & PSN_MASK;
      last_send_tick[q] = now_tick;
      late_reported[q]  = 0;
      sent_bytes[q]    += longint'(packet.length);
      sent_packets[q]++;
      if (retry)
        retry_packets++;
      if (log_sends) begin
        send_t entry;
        entry.qp     = q;
        entry.psn    = psn;
        entry.length = packet.length;
        entry.retry  = retry;
        entry.cycle  = now_cycle;
        send_log.push_back(entry);
      end
    endfunction

    // Per-QP send order: the next PSN, or a jump to a value that una held recently (NAK, timeout,
    // or an ACK that moved the send pointer on). Packets granted before the jump may still appear.
    function void check_order(int unsigned q, int unsigned psn);
      bit known = 0;
      if (psn == send_next[q]) begin
        if (nak_pending[q] && psn == nak_target[q])
          nak_pending[q] = 0;
        if (jump_pending[q] && psn == jump_target[q])
          jump_pending[q] = 0;
        else if (jump_pending[q])
          count_miss(q);
        return;
      end
      for (int i = 0; i < una_history[q].size(); i++)
        if (una_history[q][i].psn == psn && now_cycle - una_history[q][i].cycle < 20000)
          known = 1;
      if (psn == una[q])
        known = 1;
      if (!known) begin
        error($sformatf("tx QP %0d: PSN %06h out of order, expected %06h", q, psn, send_next[q]));
        return;
      end
      if (nak_pending[q] && psn == nak_target[q]) begin
        nak_pending[q] = 0;
      end
      else if (psn_dist(send_next[q], psn) < 24'h80_0000 &&
               !(jump_pending[q] && una_since(q, psn, jump_start[q]))) begin
        timeouts_seen++;
        check_timeout(q, psn);
      end
      if (jump_pending[q] && psn == jump_target[q])
        jump_pending[q] = 0;
      else if (jump_pending[q])
        count_miss(q);
    endfunction

    function bit una_since(int unsigned q, int unsigned psn, longint start);
      foreach (una_history[q][i])
        if (una_history[q][i].psn == psn && una_history[q][i].cycle >= start)
          return 1;
      return 0;
    endfunction

    function void start_jump(int unsigned q);
      if (!jump_pending[q])
        jump_start[q] = now_cycle;
      jump_pending[q] = 1;
      jump_target[q]  = una[q];
      jump_misses[q]  = 0;
    endfunction

    function void count_miss(int unsigned q);
      jump_misses[q]++;
      if (jump_misses[q] == JUMP_SLACK + 1)
        error($sformatf("tx QP %0d: send pointer never moved to %06h", q, jump_target[q]));
    endfunction

    function void check_timeout(int unsigned q, int unsigned psn);
      longint idle = now_tick - last_send_tick[q];
      longint rto  = longint'(global_reg[REG_RTO]);
      if (idle + longint'(TIMEOUT_EARLY) < rto)
        error($sformatf("tx QP %0d PSN %06h: rewind after %0d ticks without a send, RTO is %0d",
                        q, psn, idle, rto));
      else if (late_reported[q])
        $display("QP %0d: resend of PSN %06h came %0d ticks after the last send, RTO is %0d", q,
                 psn, idle, rto);
      else if (timeout_watch[q] && idle > rto + timeout_late)
        error($sformatf("tx QP %0d PSN %06h: rewind after %0d ticks without a send, RTO is %0d",
                        q, psn, idle, rto));
    endfunction

    function void packet_done(int unsigned q, int unsigned psn);
      ack_t ack;
      if (!auto_ack[q])
        return;
      if (psn != receiver_next[q])
        return;
      receiver_next[q] = (psn + 1) & PSN_MASK;

      // one ACK for every ack_every packets and at the end of each message
      unacknowledged[q]++;
      if (unacknowledged[q] < ack_every && store[key(q, psn)].opcode inside {OP_FIRST, OP_MIDDLE})
        return;
      unacknowledged[q] = 0;
      ack.due = now_cycle + longint'(ack_delay);
      if (ack_delay_max > ack_delay)
        ack.due += longint'(ack_random.range(0, ack_delay_max - ack_delay));
      ack.qp  = q;
      ack.psn = psn;
      ack_queue.push_back(ack);
    endfunction

    // Sent packets left unacknowledged past RTO must be sent again.
    function void watch_timeouts();
      longint rto = longint'(global_reg[REG_RTO]);
      for (int q = 0; q < NUM_QP; q++)
        if (timeout_watch[q] && enable[q] && outstanding(q) != 0 && !late_reported[q] &&
            now_tick - last_send_tick[q] > rto + timeout_late) begin
          error($sformatf("QP %0d: no resend %0d ticks after its last send (RTO %0d)", q,
                          now_tick - last_send_tick[q], rto));
          late_reported[q] = 1;
        end
    endfunction

    // EVENTS
    function void apply_event(logic [63:0] value);
      int unsigned kind     = int'(value[63:60]);
      int unsigned reg_number = int'(value[59:54]);
      int unsigned q        = int'(value[53:44]);
      int unsigned data     = value[31:0];
      case (kind)
        EVT_ACK:   apply_ack(q, data & PSN_MASK);
        EVT_NAK:   apply_nak(q, data & PSN_MASK);
        EVT_CNP:   apply_cnp(q);
        EVT_WRITE: apply_write(reg_number, q, data);
        EVT_READ:  apply_read(reg_number, q);
        default:   drop_evt++;
      endcase
    endfunction

    function void apply_ack(int unsigned q, int unsigned psn);
      int unsigned reach = psn_dist(psn + 1, una[q]);
      int unsigned old_una = una[q];
      if (reach > psn_dist(sent_max[q], una[q]) && reach <= psn_dist(ready[q], una[q]))
        error($sformatf("bench: ACK %06h of QP %0d is between the PSNs seen and the PSNs ready",
                        psn, q));
      if (reach < 1 || reach > psn_dist(sent_max[q], una[q])) begin
        drop_evt++;
        return;
      end
      una[q] = (psn + 1) & PSN_MASK;
      note_una(q);

      // A pending jump moves on to the newest una, because the design can take several late ACKs
      // before its first resend. Each una held since the jump began stays a valid resend point,
      // since the design may grant from it before the next ACK lands.
      if (jump_pending[q] || psn_dist(send_next[q], old_una) < reach)
        start_jump(q);
    endfunction

    function void apply_nak(int unsigned q, int unsigned psn);
      int unsigned offset = psn_dist(psn, una[q]);
      if (offset >= psn_dist(sent_max[q], una[q]) && offset < psn_dist(ready[q], una[q]))
        error($sformatf("bench: NAK %06h of QP %0d is between the PSNs seen and the PSNs ready",
                        psn, q));
      if (offset >= psn_dist(sent_max[q], una[q])) begin
        drop_evt++;
        return;
      end
      una[q]          = psn;
      note_una(q);
      nak_pending[q]  = 1;
      nak_target[q]   = psn;
      start_jump(q);
    endfunction

    // alpha truncated at each update
    function void apply_cnp(int unsigned q);
      rate_rt[q] = rate_rc[q];
      rate_rc[q] = cut_rate(rate_rc[q], alpha[q]);
      if (rate_rc[q] < real'(global_reg[REG_RATE_MIN]))
        rate_rc[q] = real'(global_reg[REG_RATE_MIN]);
      alpha[q] = raised_alpha(alpha[q]);
    endfunction

    function real cut_rate(real rate, int unsigned alpha_now);
      return $ceil(rate * (1.0 - real'(alpha_now) / 2048.0));
    endfunction

    function int unsigned raised_alpha(int unsigned alpha_now);
      return alpha_now + ((1024 - alpha_now) >> global_reg[REG_DCQCN_G]);
    endfunction

    function int unsigned decayed_alpha(int unsigned alpha_now, int unsigned decays);
      int unsigned result = alpha_now;
      repeat (decays)
        result -= (result + (1 << global_reg[REG_DCQCN_G]) - 1) >> global_reg[REG_DCQCN_G];
      return result;
    endfunction

    function int unsigned global_mask(int unsigned reg_number);
      case (reg_number)
        REG_DCQCN_G:     return 'hF;
        REG_FAST_STAGES: return 'h7;
        default:         return 'hFFFF;
      endcase
    endfunction

    function bit is_global(int unsigned reg_number);
      return reg_number >= REG_DCQCN_G && reg_number <= REG_RTO;
    endfunction

    function void expect_reply(int unsigned kind, int unsigned reg_number, int unsigned q,
                               bit error_flag, int unsigned data, reply_mode_t mode);
      reply_t reply;
      reply.kind     = kind;
      reply.reg_number = reg_number;
      reply.qp       = q;
      reply.error    = error_flag;
      reply.data     = data;
      reply.mode     = mode;
      expected_replies.push_back(reply);
    endfunction

    function void apply_write(int unsigned reg_number, int unsigned q, int unsigned data);
      bit refused = 0;
      case (reg_number)
        REG_QP_ENABLE:  enable[q] = data[0];
        REG_QP_MTU:
          if (data[2:0] > 4)
            refused = 1;
          else
            mtu_code[q] = data & 'h7;
        REG_QP_QUANTUM: quantum[q] = data & 'hFFFF;
        REG_QP_RATE: begin
          rate_rc[q] = real'(data[15:0]);
          rate_rt[q] = real'(data[15:0]);
          alpha[q]   = 1024;
        end
        REG_QP_PSN:
          if (!settled(q))
            refused = 1;
          else
            set_psn(q, data & PSN_MASK);
        default:
          if (is_global(reg_number))
            global_reg[reg_number] = data & global_mask(reg_number);
          else
            refused = 1;
      endcase
      expect_reply(EVT_WRITE, reg_number, q, refused, 0, REPLY_EXACT);
    endfunction

    function int unsigned next_pointer(int unsigned q);
      if (psn_dist(send_next[q], una[q]) <= psn_dist(sent_max[q], una[q]))
        return send_next[q];
      return una[q];
    endfunction

    function void apply_read(int unsigned reg_number, int unsigned q);
      case (reg_number)
        REG_QP_ENABLE:     expect_reply(EVT_READ, reg_number, q, 0, int'(enable[q]), REPLY_EXACT);
        REG_QP_MTU:        expect_reply(EVT_READ, reg_number, q, 0, mtu_code[q], REPLY_EXACT);
        REG_QP_QUANTUM:    expect_reply(EVT_READ, reg_number, q, 0, quantum[q], REPLY_EXACT);
        REG_QP_RATE:       expect_reply(EVT_READ, reg_number, q, 0, int'(rate_rc[q] + 0.5),
                                        REPLY_NEAR);
        REG_QP_PSN:        expect_reply(EVT_READ, reg_number, q, 0, una[q], REPLY_EXACT);
        REG_QP_NEXT:       expect_reply(EVT_READ, reg_number, q, 0, next_pointer(q), REPLY_EXACT);
        REG_CNT_DROP_EVT:  expect_reply(EVT_READ, reg_number, q, 0, int'(drop_evt), REPLY_EXACT);
        REG_CNT_DROP_BEAT: expect_reply(EVT_READ, reg_number, q, 0, int'(drop_beat), REPLY_EXACT);
        REG_TIME:          expect_reply(EVT_READ, reg_number, q, 0, 0, REPLY_CAPTURE);
        default:
          if (is_global(reg_number))
            expect_reply(EVT_READ, reg_number, q, 0, global_reg[reg_number], REPLY_EXACT);
          else
            expect_reply(EVT_READ, reg_number, q, 1, 0, REPLY_CAPTURE);
      endcase
    endfunction

    // REPLIES
    function void reply_seen(logic [63:0] value);
      reply_t      expected;
      int unsigned data = value[31:0];
      int unsigned slack;
      int unsigned low;
      int unsigned high;
      if (expected_replies.size() == 0) begin
        error($sformatf("reply %h with no access waiting", value));
        return;
      end
      expected = expected_replies.pop_front();
      if (int'(value[63:60]) != expected.kind || int'(value[59:54]) != expected.reg_number ||
          int'(value[53:44]) != expected.qp || value[43:33] != 0 ||
          value[32] != expected.error) begin
        error($sformatf("reply %h: expected type %0d reg %02h QP %0d error %0d", value,
                        expected.kind, expected.reg_number, expected.qp, expected.error));
        return;
      end
      if (expected.kind == EVT_WRITE && data != 0)
        error($sformatf("reply %h: write reply with data", value));
      case (expected.mode)
        REPLY_EXACT:
          if (data != expected.data)
            error($sformatf("read of reg %02h QP %0d: %0d, expected %0d", expected.reg_number,
                            expected.qp, data, expected.data));
        REPLY_NEAR: begin
          slack = expected.data / 100 + 2;
          low   = expected.data > slack ? expected.data - slack : 0;
          high  = expected.data + slack;
          if (data < low || data > high)
            error($sformatf("read of reg %02h QP %0d: %0d, expected %0d within 1%%",
                            expected.reg_number, expected.qp, data, expected.data));
        end
        default: ;
      endcase
      if (expected.kind == EVT_READ)
        captured.push_back(data);
    endfunction

  endclass

endpackage
