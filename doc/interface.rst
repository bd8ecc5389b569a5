Interface of hemstitch_rrs
==========================

hemstitch_rrs is the read-response scheduler of one 400 GbE port. It takes NVMe read data from the host DMA engine as messages of 512-bit beats, cuts each message into packets of the queue pair's MTU, keeps every packet in a 128 KB payload buffer until it is acknowledged, and sends packets to the transmit pipeline under deficit round-robin and DCQCN rate control for 1,024 queue pairs (QPs). This note gives what is seen at the ports and in the registers. Every number that a testbench needs is here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz (A0). Every port except ``timer_clk`` and ``timer_rst_n`` is sampled or driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Minimum length 4 ``clk`` cycles with ``clk`` running.
   * - ``timer_clk``
     - in
     - Timer clock, 156.25 MHz, asynchronous to ``clk``.
   * - ``timer_rst_n``
     - in
     - Timer reset, active low. Minimum length 4 ``timer_clk`` cycles with ``timer_clk`` running.

A cycle is one period of ``clk``. Cycle numbers below count rising edges of ``clk``, and "in cycle n" means sampled at the edge that ends cycle n.

Time. The block measures time in ticks of 6.4 ns. Each edge of a toggle flop clocked by ``timer_clk`` is one tick. The tick count (``TIME``) lives in the core domain. Every rate, timer and timeout in the registers is in ticks.

Clock ratio. The function holds for every ``clk`` period up to 4.8 ns, three quarters of the ``timer_clk`` period. The layout is timed at 1.0 ns (A0) and 0.952 ns (B0), and nothing in the function sets a shorter limit. Tick counting sets the longest period. The other limits come from the sweeps that compare stored times with ``TIME``, because a stored time wraps and a sweep that steps over the units before the wrap misses its event:

.. list-table::
   :header-rows: 1

   * - Limit
     - How it arises
     - Longest ``clk`` period
   * - Tick counting
     - ``clk`` samples the toggle through a two-flop synchronizer and counts each change, so every level of the toggle (6.4 ns) must be sampled by at least one ``clk`` edge outside the flops' setup and hold window.
     - below 6.4 ns
   * - Timeouts
     - The send time is kept in units of 128 ticks modulo 1,024 units. At the largest ``RTO`` (65,535 ticks) the wait is 513 units, so a sweep visit must fall in the 511 units (65,408 ticks) between the end of the wait and the wrap, and a busy slice visits each QP every 2,048 cycles (65,408 x 6.4 ns / 2,048).
     - 204 ns
   * - Rate increases and alpha decay
     - The last event is kept in units of 64 ticks modulo 1,024 units. With ``TIMER_PERIOD`` and ``ALPHA_PERIOD`` at most 64,000 ticks, a visit must fall within a window of 24 units (1,536 ticks), and the token sweep visits each QP every 512 cycles.
     - 19.2 ns
   * - Token refill
     - The refill is the rate times the ticks since the QP's last operation, taken from a 16-bit stamp, so every QP must be visited within 65,536 ticks.
     - 819 ns

The token sweep and the slice sweep take longer in cycles while other operations hold their read ports, and the figures above assume an engine that is not held for more than one sweep. One 64-byte beat leaves per cycle, so the south port carries 409.6 / P bytes per tick at a period of P ns, and line rate (320 bytes per tick) needs a period of at most 1.28 ns. At longer periods every rate above that is capped by the port, not by the engines.

Resets
~~~~~~

Core reset (``rst_n`` low) clears the whole core domain: every QP's state, every page, the configuration registers (back to the defaults below) and the counters. While ``rst_n`` is low, and from the instant it falls, ``dma_tready``, ``rx_evt_ready``, ``tx_tvalid`` and ``rx_rsp_valid`` are low, so no transfer is accepted in the cycle that a reset starts. After ``rst_n`` rises, the block initializes every QP's state. This takes 131 cycles (2 for the reset synchronizer, 129 for the initialization sweep). ``dma_tready`` and ``rx_evt_ready`` first rise at the latest in cycle 135 after the first ``clk`` edge that samples ``rst_n`` high, and a transfer in their first high cycle is accepted normally.

A packet that is being sent when the core reset starts is cut: ``tx_tvalid`` falls and the packet ends without ``tx_tlast``. The transmit pipeline discards a packet that has no ``tx_tlast`` when the next beat it sees has ``tx_tuser`` start-of-packet set, or when it is reset itself. After a core reset the first beat sent always has start-of-packet set.

The DMA engine may be in mid-message when a core reset ends. After every core reset, ingress discards beats until a beat with start-of-message set (``dma_tuser[63]``) arrives, and counts the discarded beats in ``CNT_DROP_BEAT``. A message that starts after the reset is taken whole.

Timer reset (``timer_rst_n`` low) clears only the timer domain. Time stops while the timer is in reset, up to the second ``timer_clk`` edge after ``timer_rst_n`` rises, or while ``timer_clk`` is stopped, and continues afterwards. ``TIME`` can gain one tick when the timer reset starts, because the reset returns the toggle flop to 0. No timeout or rate increase is lost or caused by it, they are only delayed. The core domain is not reset by it, and no port is affected.

Both resets together behave as a core reset.

North port: payload in
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dma_tvalid``
     - in
     - Beat valid
   * - ``dma_tready``
     - out
     - Beat accepted when both are high
   * - ``dma_tdata[511:0]``
     - in
     - Payload, byte 0 in bits 7:0
   * - ``dma_tkeep[63:0]``
     - in
     - Byte enables, all ones except on the last beat of a message
   * - ``dma_tlast``
     - in
     - Last beat of a message
   * - ``dma_tuser[63:0]``
     - in
     - Message descriptor, read on the first beat only

The message descriptor on the first beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63
     - ``sof``
     - 1 on the first beat of a message, 0 on every other beat
   * - 62:10
     - reserved
     - Ignored
   * - 9:0
     - ``qp``
     - Queue pair

A message is a run of beats from a beat with ``sof`` = 1 to the next beat with ``dma_tlast`` = 1 (a one-beat message has both). Its last beat has ``dma_tkeep`` contiguous from bit 0, with at least one bit set, so a message of L bytes has ceil(L/64) beats. Messages of one QP are numbered in arrival order. There is no limit on a message's length other than the PSN space.

When ingress is between messages (and after a reset), a beat with ``sof`` = 0 is accepted and discarded, and counted in ``CNT_DROP_BEAT``. It is counted when ingress reaches it, which can be long after its acceptance while beats wait for a page. Inside a message ``sof`` is not looked at.

Segmentation. Ingress cuts a message into packets of the QP's MTU (register ``QP_MTU``, as it was when the message's first beat was accepted). Every packet but the last carries MTU bytes, the last carries the rest. Each packet gets the QP's next PSN, counting by one modulo 2^24.

Ingress stalls. ``dma_tready`` is low during a core reset and the initialization after it. Otherwise the list below gives why the oldest beat waits in ingress's two-entry input buffer, and ``dma_tready`` falls once that beat and the beat behind it are in the buffer:

- when the write buffer of the bank that the next beat goes to is full (two beats). This needs egress to read one bank in at least three cycles out of the last few while ingress writes it, which runs of one-beat packets whose pages share a start bank can cause;
- when a beat needs a new page and none is free (all 128 pages hold unacknowledged data);
- when the queue of updates from ingress to the QP state slices is full (8 entries, shared by all slices). A one-beat message takes one update. A longer message takes a message-start update and one update per packet. Each slice takes one operation a cycle, and a grant takes an update of its own QP with it, so the queue fills only when several QPs of one slice (QPs equal modulo 8) send runs of short messages while other QPs of that slice are granted.

With ACKs returning in time, beats are accepted at one per cycle for messages of any length spread over QPs of several slices. A single QP of back-to-back one-beat messages is accepted and sent at one beat per cycle, because each cycle's grant of that QP takes its packet update and an ACK of the QP in the same operation. While one QP is granted in every cycle, its slice runs no timeout sweep, so a timeout of another QP of that slice can fire later than stated below, once those grants pause. A message of B beats holds ceil(B/16) pages, each for the round trip from the packet's first grant to its ACK. Full rate therefore holds while that round trip, in cycles, is at most 128 x B / ceil(B/16) - 40:

.. list-table::
   :header-rows: 1

   * - Message length
     - Pages per message
     - Longest round trip for one beat per cycle
   * - 1 beat (64 B)
     - 1
     - 88 cycles
   * - 4 beats (256 B)
     - 1
     - 472 cycles
   * - 16 beats (1 KB)
     - 1
     - 2,008 cycles
   * - 64 beats (4 KB)
     - 4
     - 2,008 cycles

South port: payload out
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tx_tvalid``
     - out
     - Beat valid
   * - ``tx_tready``
     - in
     - Beat taken when both are high
   * - ``tx_tdata[511:0]``
     - out
     - Payload
   * - ``tx_tkeep[63:0]``
     - out
     - Byte enables, all ones except on a packet's last beat
   * - ``tx_tlast``
     - out
     - Last beat of a packet
   * - ``tx_tuser[63:0]``
     - out
     - Packet descriptor, the same on every beat of a packet except ``sop``

The packet descriptor:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63
     - reserved
     - 0
   * - 62
     - ``sop``
     - 1 on the first beat of a packet
   * - 61
     - ``retry``
     - 1 if this PSN was sent before (after a NAK or a timeout)
   * - 60:48
     - ``length``
     - Payload bytes, 1 to 4,096
   * - 47:40
     - ``opcode``
     - RDMA READ response: 0x0D first, 0x0E middle, 0x0F last, 0x10 only
   * - 39:16
     - ``psn``
     - Packet sequence number
   * - 15:10
     - reserved
     - 0
   * - 9:0
     - ``qp``
     - Queue pair

A packet's opcode is ``only`` when the message has one packet, else ``first`` for its first packet, ``last`` for its last and ``middle`` between. A packet's data and ``tx_tkeep`` are the message's bytes at offset (PSN - message's first PSN) x MTU. The block sends a packet's beats back to back while ``tx_tready`` is high, and holds every output while ``tx_tvalid`` is high and ``tx_tready`` is low.

Grant latency. A grant is the scheduler's decision to send one packet. With no other packet queued for egress and ``tx_tready`` high, the packet's first beat is on ``tx_tdata`` with ``tx_tvalid`` high exactly ``GRANT_TO_BEAT`` cycles after its grant. ``GRANT_TO_BEAT`` is 9. The testbench uses this figure to see grants at the port. Packets leave in grant order.

West port: events and replies
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rx_evt_valid``
     - in
     - Event valid
   * - ``rx_evt_ready``
     - out
     - Event accepted when both are high
   * - ``rx_evt_data[63:0]``
     - in
     - Event
   * - ``rx_rsp_valid``
     - out
     - Reply valid
   * - ``rx_rsp_ready``
     - in
     - Reply taken when both are high
   * - ``rx_rsp_data[63:0]``
     - out
     - Reply

Events:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:60
     - ``type``
     - 1 ACK, 2 NAK, 3 CNP, 4 configuration write, 5 configuration read. Any other type is dropped and counted in ``CNT_DROP_EVT``.
   * - 59:54
     - ``reg``
     - Register (configuration only)
   * - 53:44
     - ``qp``
     - Queue pair
   * - 43:32
     - reserved
     - Ignored
   * - 31:0
     - ``data``
     - ACK, NAK: PSN in bits 23:0. Configuration write: the value.

Events are taken in order, except that a CNP can pass an ACK or NAK that waits for the window's queue, since the two act on different state. An ACK, NAK or CNP is accepted at up to one per cycle. A configuration access holds ``rx_evt_ready`` low until its reply has been accepted at the reply port, so accesses and their replies never overlap and every event after an access sees its effect. An access sees the effect of every ACK and NAK accepted before it. While ``rx_rsp_ready`` is high, the reply comes within a bound counted from the access's acceptance, or from the cycle in which the last ACK or NAK accepted before it has taken effect if that is later: 16 cycles for a register without the QP column and for ``QP_ENABLE``, 24 for ``QP_RATE``, unless its engine's debit queue goes first as stated below, and 40 for the other QP registers. An access to one of those waits for a cycle in which its QP's state slice has no grant, so it can take one cycle more for each grant of that slice (QPs equal modulo 8) while it waits.

An ACK or NAK has taken effect once its verdict is in the QP's state and in ``CNT_DROP_EVT``. One accepted in cycle c has taken effect by cycle c + 11 when the window holds no other operation and the QP's slice is free. This grows by its own wait for its slice, and by one cycle plus the wait of each operation ahead of it in the window. A window operation waits at most 5 cycles for its slice: up to 4 while the slice takes grants or ingress updates, and one more for the slice's sweep. An ACK of the QP that is being granted, or whose ingress update takes the slice, goes with that operation and does not wait. Timeouts, position searches and search results go ahead of ACKs and NAKs in the window, also of those that came before them, so while timeouts and searches keep coming, an ACK or NAK and any access behind it can wait without bound.

A rate engine (QPs with equal qp mod ``N_ENGINES``) holds at most four CNPs that it has not yet applied. ``rx_evt_ready`` is low in any cycle in which the event could be a fifth CNP for some engine, counting every event not yet passed on as a possible CNP, and every kind of event then waits. An engine applies a CNP at the earliest in cycle c + 4 after the CNP is accepted in cycle c, and the port can take a CNP in its place from c + 7. CNPs offered in every cycle to different idle QPs of one engine are therefore accepted four in every seven cycles: ``rx_evt_ready`` falls after the fourth and stays low for three cycles. CNPs to a single QP are taken one in two cycles, since an engine applies at most one CNP of a QP in two cycles. An engine whose debit queue holds four or more debits applies no CNPs until it has fewer. Grants of its QPs in every cycle can keep the queue at four for as long as they go on, and its CNPs and ``QP_RATE`` accesses then wait as long, while the port stops once four CNPs for it are waiting.

Replies (one for every configuration write and read, in order):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:60
     - ``type``
     - 4 or 5, as in the request
   * - 59:54
     - ``reg``
     - As in the request
   * - 53:44
     - ``qp``
     - As in the request
   * - 43:33
     - reserved
     - 0
   * - 32
     - ``error``
     - 1 if the register does not exist, is read-only on a write, or refused the write
   * - 31:0
     - ``data``
     - Read value. 0 for a write.

Acknowledgement and go-back-N
-----------------------------

Each QP keeps four PSNs, all modulo 2^24: ``una`` (the oldest unacknowledged PSN), ``nxt`` (the next PSN to send), ``max`` (one past the highest PSN ever sent) and ``ready`` (one past the last complete packet). In normal operation una <= nxt <= max <= ready, compared as distances from ``una``. At most 512 packets of a QP can be unacknowledged (128 pages, at most four packets a page), so distances modulo 2^24 are never ambiguous.

- ACK with PSN a (cumulative: the receiver has every PSN up to a). Accepted only if 1 <= (a + 1 - una) mod 2^24 <= (max - una) mod 2^24. Then una = a + 1, and the pages whose packets are all below ``una`` are freed. If ``nxt`` was behind the new ``una`` (after a rewind), ``nxt`` moves up to ``una``. Otherwise the ACK is dropped and counted in ``CNT_DROP_EVT``. A duplicate ACK (a + 1 = una) is dropped the same way.
- NAK with PSN n (the receiver expects n). Accepted only if (n - una) mod 2^24 < (max - una) mod 2^24. Then una = n (the packets before n count as acknowledged) and nxt = n: every packet from n on is sent again, marked ``retry``. Otherwise dropped and counted.
- Timeout. When a QP has a sent, unacknowledged packet and its last send of any packet is ``RTO`` ticks or more in the past, nxt = una and the packets are sent again. The timeout restarts with each send. It fires between ``RTO`` and ``RTO`` + 384 ticks + 2,048 cycles after the last send (``RTO`` + 704 ticks at 1.0 GHz), because the send time is kept in units of 128 ticks and each QP is visited by a sweep that takes up to 2,048 cycles on a busy slice. Each drop of its request adds to this (see Dropped requests below). ``RTO`` takes every value of bits 15:0. When nothing else is granted, the first beat of the resent packet is on ``tx_tdata`` at most 26 cycles after the timeout fires.

Bounding ACKs by ``max`` and not by ``nxt`` means that a late ACK after a rewind is still taken, frees its pages and moves the send pointer on, so a rewound QP cannot repeat its packets forever.

A page is returned to the free list only after every packet in it is acknowledged and egress has finished reading every packet that starts in it.

Dropped requests
~~~~~~~~~~~~~~~~

Timeouts and searches for a QP's send position pass through the window's request queue (8 entries) and its search-result queue (4 entries). The queue takes one request a cycle, and a request or result that finds no room is dropped (see Shared resources and their order). The QP keeps its state, a timeout due or a position being searched, and the sweep of its slice reports it again on its next visit, so every drop is recovered later.

A slice visits its 128 QPs in turn, in every cycle in which it has no other work and at least once in every 16 cycles otherwise, so one round takes at most 128 x 16 = 2,048 cycles (320 ticks at 1.0 GHz). This holds unless the slice is granted in every cycle, as noted under North port. A dropped request is taken again at the next visit, within one round. A dropped search result needs a new search from that visit, which takes 12 cycles to reach the result queue: 4 for the sweep's report to reach the request queue, 2 to reach the slice, 3 through the slice and 3 for the page query. Each drop therefore delays the QP's next packet on ``tx_tdata`` by at most 2,060 cycles, plus any wait behind other requests. A visit's report can itself be dropped, and each further drop adds the same again. The slices report QPs in the same slot in the same cycle when their sweeps are in step, as they are after a reset, and the lower-numbered slice is taken first. When such QPs time out together, the one in slice 7 can be dropped once for each slice before it.

Scheduling
----------

A QP is eligible for a grant when it has a complete unsent packet (``nxt`` != ``ready``), is enabled (``QP_ENABLE``), has positive tokens, holds DRR credit, and has no CNP in progress. Each cycle the scheduler grants the first eligible QP at or after its round-robin pointer over all 1,024 QPs, and moves the pointer past it. One QP can be granted in consecutive cycles.

Deficit round-robin. Each QP has a deficit counter in bytes and a quantum (``QP_QUANTUM``, at least the QP's MTU). The first grant of a QP in a new round first sets deficit = min(deficit, 0) + quantum. Each grant subtracts the packet's length. A QP with deficit <= 0 loses its credit, and so does a QP that is picked while it has no complete unsent packet, which it can be for a few cycles after the grant of its last one. A new round starts when no eligible-but-for-credit QP holds credit, and every QP then regains credit. Over many rounds, backlogged QPs get bytes in proportion to their quanta, within one MTU per QP.

Grant-ahead limit. The scheduler grants only while fewer than 8 granted packets have not yet started at egress, so that decisions stay within a few packets of the port. Egress holds up to 4 beats that it has read but not sent, so at most 12 granted packets wait behind a stalled port.

Rate control (DCQCN). Each QP has a current rate RC, a target rate RT, an ``alpha`` and a token bucket. Rates are in bytes per tick with 7 fraction bits (line rate 400 Gb/s is 320 bytes per tick, register value 40,960).

- Tokens. Tokens grow by RC per tick up to ``BURST`` bytes. A grant subtracts its length, and tokens may go negative by the packets granted before the debit reaches the engine. A QP has positive tokens while tokens > 0.
- Token sweep. Each engine brings its QPs' tokens up to date in turn, one QP a cycle, so a QP is visited every 1,024 / ``N_ENGINES`` cycles (512 at the two engines of this design), and also at each of its own debits, CNPs and ``QP_RATE`` accesses. A QP without positive tokens is granted again only after a visit finds them positive. That visit adds the whole refill since the QP's last operation, even past ``BURST``, because the QP could not be granted while it waited. Its debits then spend the tokens above ``BURST`` with their own refill added, and the next visit that finds positive tokens cuts them back to ``BURST``. A backlogged QP therefore gets its rate when one sweep refills at most ``BURST``, and above that as long as the port can give it twice its rate, so that it spends the tokens of a wait before the next visit. A QP may hold more than ``BURST`` until its next visit.
- CNP. RT = RC, RC = RC x (1 - alpha/2) rounded up, alpha = (1 - g) x alpha + g with g = 2^-``DCQCN_G``, tokens = min(tokens, ``CNP_BURST``), the increase stages and the byte counter restart. RC never falls below ``RATE_MIN``.
- Alpha decay. Every ``ALPHA_PERIOD`` ticks without a CNP, alpha = (1 - g) x alpha.
- Alpha resolution. Alpha is kept as A = 1,024 x alpha, an integer from 0 to 1,024, and each update truncates. With G = ``DCQCN_G``, a CNP sets A = A + floor((1,024 - A) / 2^G) and a decay sets A = A - ceil(A / 2^G), so every decay lowers a nonzero A by at least 1 and alpha decays to 0 at every G. From G = 11 on, a CNP leaves A unchanged, so once alpha has decayed to 0 a CNP no longer lowers RC.
- Rate increase, every ``TIMER_PERIOD`` ticks and every ``BYTE_COUNT`` x 1,024 bytes sent since the last increase. With T and B the counts of timer and byte increases since the last CNP, the increase being applied included, and F = ``FAST_STAGES``: fast recovery (max(T, B) < F) sets RC = (RT + RC) / 2; hyper increase (min(T, B) >= F) adds ``RATE_HAI`` to RT, additive increase (otherwise) adds ``RATE_AI`` to RT, and both then set RC = (RT + RC) / 2. Each increase rounds (RT + RC) / 2 up. RC and RT never exceed ``RATE_LINE``. Each visit of the token sweep applies at most one increase, and bytes beyond ``BYTE_COUNT`` KB count towards the next.
- Periods. ``TIMER_PERIOD`` and ``ALPHA_PERIOD`` are compared in whole units of 64 ticks (bits 15:6 of the tick count), so an event can come up to 127 ticks before the period, and a period under 64 ticks gives one at every visit.

A CNP for a QP accepted in cycle c stops the QP's grants from cycle c + 3 until the rate engine has applied it. A later CNP for the same QP that arrives before the first has been applied extends the stop until the later one is applied too. Each CNP is applied with its own cut, and an engine applies at most one CNP of a QP in two cycles. From a CNP accepted in cycle c, the first grant of that QP comes at the latest in cycle c + 12 when the QP is otherwise eligible and nothing else is granted, as long as at most k of the QP's earlier CNPs were accepted in the 2k cycles before c, for every k (CNPs in cycles c - 1 and c are within the bound, and so is a third in c - 3, but not one in c - 2). Otherwise the bound is two cycles after the bound of the QP's CNP before it. A ``QP_RATE`` access sees every CNP of its QP accepted before it.

Registers
---------

Registers with the QP column marked use the event's ``qp`` field. The rest ignore it. Reset values are those after a core reset.

.. list-table::
   :header-rows: 1

   * - reg
     - Name
     - QP
     - Access
     - Reset
     - Description
   * - 0x00
     - ``QP_ENABLE``
     - yes
     - rw
     - 0
     - Bit 0: the QP may be granted
   * - 0x01
     - ``QP_MTU``
     - yes
     - rw
     - 2
     - Bits 2:0: MTU 256, 512, 1,024, 2,048, 4,096 bytes for 0 to 4. Values 5 to 7 are refused. Used by messages whose first beat comes after the write. A message whose first beat is accepted between the write's acceptance and its reply gets either MTU, the same for all its packets.
   * - 0x02
     - ``QP_QUANTUM``
     - yes
     - rw
     - 4096
     - Bits 15:0: DRR quantum in bytes. Must be at least the QP's MTU.
   * - 0x03
     - ``QP_RATE``
     - yes
     - rw
     - 40960
     - Bits 15:0: write sets RC = RT = value, alpha = 1, tokens = ``BURST``, restarts the increase stages. Read returns RC.
   * - 0x04
     - ``QP_PSN``
     - yes
     - rw
     - 0
     - Bits 23:0: write sets una = nxt = max = ready = value. Refused (error) unless the QP holds no page and no message of it is arriving. Read returns ``una``.
   * - 0x05
     - ``QP_NEXT``
     - yes
     - r
     - 0
     - Bits 23:0: ``nxt``
   * - 0x20
     - ``DCQCN_G``
     - no
     - rw
     - 4
     - Bits 3:0: g = 2^-value
   * - 0x21
     - ``RATE_AI``
     - no
     - rw
     - 640
     - Bits 15:0: additive increase (5 Gb/s)
   * - 0x22
     - ``RATE_HAI``
     - no
     - rw
     - 6400
     - Bits 15:0: hyper increase (50 Gb/s)
   * - 0x23
     - ``RATE_MIN``
     - no
     - rw
     - 128
     - Bits 15:0: lowest rate (1 byte per tick, 1.25 Gb/s)
   * - 0x24
     - ``RATE_LINE``
     - no
     - rw
     - 40960
     - Bits 15:0: highest rate (400 Gb/s)
   * - 0x25
     - ``TIMER_PERIOD``
     - no
     - rw
     - 8594
     - Bits 15:0: ticks between timer increases (55 us), at most 64,000
   * - 0x26
     - ``BYTE_COUNT``
     - no
     - rw
     - 10240
     - Bits 15:0: KB between byte-counter increases (10 MB)
   * - 0x27
     - ``ALPHA_PERIOD``
     - no
     - rw
     - 8594
     - Bits 15:0: ticks between alpha decays (55 us), at most 64,000
   * - 0x28
     - ``FAST_STAGES``
     - no
     - rw
     - 5
     - Bits 2:0: F
   * - 0x29
     - ``BURST``
     - no
     - rw
     - 8192
     - Token cap in bytes (bits 15:0)
   * - 0x2A
     - ``CNP_BURST``
     - no
     - rw
     - 4096
     - Bits 15:0: token cap in bytes right after a CNP
   * - 0x2B
     - ``RTO``
     - no
     - rw
     - 15625
     - Bits 15:0: retransmit timeout in ticks (100 us)
   * - 0x30
     - ``CNT_DROP_EVT``
     - no
     - r
     - 0
     - Events dropped: unknown type, ACK or NAK out of the window
   * - 0x31
     - ``CNT_DROP_BEAT``
     - no
     - r
     - 0
     - Beats discarded at ingress
   * - 0x32
     - ``TIME``
     - no
     - r
     - 0
     - Bits 31:0: tick count. A read returns the count at a cycle between the read's acceptance and its reply.

A write ignores the bits above a register's field, and a read returns them as 0. A write or read of any other register number gets a reply with ``error`` set and changes nothing. Counters saturate at 2^32 - 1.

``RTO``, ``TIMER_PERIOD`` and ``ALPHA_PERIOD`` may be 0, and the bounds stated for them hold. A ``RATE_LINE`` of 0 holds every RC at 0, so a QP stops once its tokens are spent. With ``RATE_MIN`` above ``RATE_LINE``, RC is ``RATE_LINE``.

A ``QP_PSN`` write counts as arriving every message of the QP whose first beat was accepted at the north port in or before the cycle in which the write is accepted, also while its beats still wait in ingress. A message whose first beat is accepted after that cycle and before the write's reply is offered (``rx_rsp_valid`` high) may either count, and the write is then refused, or follow the write and be sent from the new PSN. A message whose first beat is accepted later always follows the write.

Shared resources and their order
--------------------------------

Where requests meet on one resource in one cycle, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - A payload bank
     - egress read and ingress write
     - The read goes first. The write waits in the bank's two-entry write buffer and is written in the next cycle the bank is free. A read of a word still in the write buffer waits until it is written, so it returns the new data.
   * - A QP's state slice (QPs equal modulo 8)
     - grant, message start and packet completion from ingress, ACK, NAK, timeout, configuration
     - One operation a cycle. A grant is taken first, together with the next ingress update and the next ACK if they are for the same QP, and these apply in the order update, ACK, grant. An ACK that moves ``nxt`` or acknowledges every ready packet cancels that grant, and the QP is picked again. Any other ACK, NAK or timeout work that has waited 4 cycles for the slice is taken ahead of a grant, which is then cancelled the same way. The others wait in order of arrival per client, and a configuration access waits for the ingress updates queued before it. Every operation sees the result of every operation taken before it, so the order is the order taken.
   * - A rate engine's state (QPs equal modulo the engine count)
     - CNP, token debit of a grant, token sweep, ``QP_RATE`` write
     - One a cycle: configuration, then CNP, then debit, then sweep. While four or more debits are queued, the order is debit, then sweep, and configuration and CNPs wait. Every operation sees the result of the ones before it.
   * - One QP's eligibility
     - has-data from its state slice, tokens and CNP release from its engine, CNP stop from the event port, enable from configuration, credit from grants and new rounds
     - Each bit has one writer, except has-data and credit. Has-data counts the QP's packets that no grant has taken, as none, one, or two or more. Its slice's update loads the count with the QP's later appends and grants applied. Besides, a packet append adds one when it is issued, and a grant takes one from a count of one when it is issued, so the count never shows fewer packets than the QP holds. An append and a grant of one QP in one cycle cancel. A new round sets every credit bit, and a grant's clear of a round that has ended is ignored.
   * - A page
     - ACK that covers it, egress reading it
     - The page is freed only when both the ACK has covered it and egress has finished every packet that starts in it.
   * - The window's request queue
     - a search of a grant, and the timeout and search reports of the eight slices' sweeps
     - One request a cycle: the grant's search, else the report of the lowest-numbered slice. The others of that cycle are dropped, and so is a request that finds the 8 entries full or a search result that finds the 4 result entries full. The sweep reports the QP again, as described under Dropped requests.
   * - The event port
     - a configuration access and later events
     - Strict order. No event is taken while an access waits for its reply.

Throughput and figures
----------------------

One beat enters and one leaves per cycle, with up to one grant per cycle. The testbench reports ``FIGURE ingress_beats_per_kcycle`` (beats accepted per 1,000 cycles in which ``dma_tvalid`` was high), ``FIGURE egress_beats_per_kcycle`` (beats sent per 1,000 cycles in which ``tx_tready`` was high), both over a steady window in which the DMA engine offers a beat in every cycle and the buffer holds data, and ``FIGURE cnp_to_grant_cycles``. The specification's goals are at least 1,000 for both throughput figures and at most 12 for the CNP figure.
