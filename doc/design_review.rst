Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. Each finding below is a concrete case that broke the plan, with the fix taken into the specification and the test or run that now covers it. A second reading of the plan added the cases S1 to S3. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Grants never reduce a QP's tokens, so a QP cut to 10 Gb/s refills and is then granted at line rate.
     - high
     - Each grant sends a token debit (QP, length) to the owning engine, which takes the read port after CNPs and before the sweep. Tokens refill by elapsed time from a stamp.
     - Bench run ``rate``
   * - R2
     - Rounds restart while a QP with credit is in flight, so quanta of 4 KB and 1 KB alternate 1:1 and the larger deficit grows without bound.
     - high
     - A round starts only when no eligible-but-for-credit QP holds credit. The quantum is added as min(deficit, 0) + quantum. Round stamps are compared modulo their width.
     - Bench run ``drr``
   * - R3
     - A one-entry bank write buffer overflows when many one-beat pages share a start bank and egress reads that bank.
     - high
     - Two-entry write buffers, start bank from a rotating counter (since run r24 the bank after the last beat written), ``dma_tready`` falls when the next beat's buffer is full.
     - Bench runs ``pages`` (one-beat pages sharing a start bank) and ``workload``
   * - R4
     - The rate sweep writes back pre-CNP state, undoing a cut, and the first hold release clears a second CNP's hold.
     - high
     - Every read-modify-write pipeline forwards the newest state from every operation whose write-back has not landed. A hold is released only when no later CNP for the QP is in flight.
     - Engine protocol model, bench run ``cnp``
   * - R5
     - A reset of either domain alone breaks retransmit timeouts, because the time count crossed the clock boundary.
     - high
     - The timer domain holds one toggle flop. Time is counted in the core domain, so a timer reset only pauses time.
     - Bench run ``reset_timer``
   * - R6
     - A core reset accepts a beat in the edge that starts it, and after release a data beat's ``tuser`` is taken as a descriptor.
     - high
     - Each ready is ANDed with the asynchronously asserted reset. After a core reset ingress drops beats to the next start of message (see S1).
     - Bench run ``reset_core``
   * - R7
     - Stale and wrapped PSNs free unacknowledged pages.
     - medium
     - Every PSN comparison is modulo 2^24. An ACK is accepted only inside the sent window, a NAK only inside the unacknowledged one. Others are dropped and counted.
     - Go-back-N protocol model, bench run ``window``
   * - R8
     - Flops behind clock gates never see reset, so outputs are unknown after release.
     - medium
     - The synchronized reset is ORed into every clock gate's enable. Minimum reset lengths are stated.
     - Four-state simulation of the testbench (``make fourstate``), and the own check ``own-reset-xcheck`` on the synthesized and final netlists
   * - R9
     - The pick cluster cannot be 60 um wide, and the loop misses 1.05 GHz.
     - high
     - 550 ps logic budget with the wire, LVT in the loop, register-file groups at both ends of the strip leaving the middle for the cluster.
     - Pick-loop slack at 1.000 and 0.952 ns on the routed layout (own check ``own-layout``, run r11)
   * - R10
     - Bands too short for the register files beside the payload row.
     - medium
     - Payload row at about y = 40 to 124 um, with a 40 um south band and a 25 um north band.
     - Floorplan check script (``make check``), and the routing study of runs r08 to r11, which added a row channel above the register files
   * - R11
     - Cell count low once hold buffers on macro inputs are counted.
     - medium
     - ``wmask_in`` tied high. ``N_ENGINES`` set from the first placement's count.
     - Synthesis, placement and routed cell counts in ``runs/runs.csv``
   * - R12
     - A five-cycle in-flight mask caps one QP of short packets.
     - medium
     - No in-flight mask. The grant pipeline forwards a QP's state between back-to-back grants, and a pick that finds no packet is a null grant.
     - Bench run ``segment`` (one-beat and 4-beat QPs back to back)
   * - R13
     - Ingress and the window both write a QP's list word without an interlock, cutting pages out of the list.
     - high
     - One read-modify-write pipeline per context slice for every client, with same-QP forwarding.
     - Context protocol model, bench run ``pages`` (a list drained and refilled 60 times)
   * - R14
     - ``has_data`` is lost when an append lands between a grant's read and its clear.
     - high
     - The slice pipeline writes ``has_data`` in the order of the operations that compute it, from forwarded state. Since run r30 the map keeps a count of none, one, or two or more packets for each QP, which an append's issue and a grant's issue also change, and each update from W carries the packets that no grant behind it takes, with the younger grants and appends applied in the map (rows D1 to D4).
     - Context protocol model, bench run ``pages`` (a message in each of 24 cycles around the grant that empties the QP)
   * - R15
     - Nothing limits grants ahead of egress, so decisions run 2 us ahead and a CNP cannot reach them.
     - high
     - At most 8 granted packets not yet started at egress.
     - Bench run ``cnp`` (a CNP on a busy port)
   * - R16
     - Per-page metadata (start bank, last-beat byte count, message boundaries) is stored nowhere.
     - medium
     - Page records hold them.
     - Bench run ``segment``
   * - R17
     - One page per packet caps one-beat traffic at a 2 us ACK round trip.
     - medium
     - Pages per message, packets following each other in a page. The specification gives the round trip for full rate by message length.
     - Bench run ``workload`` with its stated ACK delay (40 cycles)
   * - S1
     - After power-up or a reset between messages, the first complete message is discarded, because ingress drops beats to the next ``tlast``.
     - high
     - ``dma_tuser[63]`` marks a message's first beat. After reset ingress drops beats only until one with it set.
     - Bench run ``reset_core``
   * - S2
     - After a timeout rewind, a late ACK fails the test against the rewound send PSN, so a slow QP can retransmit forever.
     - high
     - ACKs and NAKs are bounded by ``max`` (one past the highest PSN sent). An accepted ACK past ``nxt`` moves ``nxt`` up.
     - Go-back-N protocol model, bench run ``window``
   * - S3
     - One context pipeline per slice halves the rate of back-to-back one-beat packets of one QP, since each needs an append and a grant.
     - medium
     - A one-beat message takes a single operation. An append and the window's ACK of the QP being granted are merged into the grant's operation.
     - Bench run ``single_qp`` (1,000 beats per kcycle in and out) and the context pipeline model

Review of the read bus
----------------------

The distributed payload read bus (plan, section Payload read bus) changed the architecture after the RTL freeze, so the changed plan was reviewed in the same way, by a reader who had only the specification and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With the payload row flush with the east edge (run r11's outline), bank 3's channel lies 89 um east of egress, so the west chain runs out to bank 3 and back over the same stretch, where the east chain also passes: 1,536 read wires cross there instead of 512.
     - medium
     - The payload row is split into two halves with an open column in the middle, over egress and the transmit pins, so that both chains run towards it and every cut carries one chain.
     - Global route and detailed route of run r16
   * - B2
     - The far bank's budget counted six gates where its own list has seven, so the path is about 801 ps, not 757 ps, and the slack at 0.952 ns about 151 ps before the clock skew.
     - low
     - The plan's table and the headroom of the wire are corrected. No pipeline register is needed.
     - Slack of the read-bus paths at SS in the routed layout of run r16
   * - B3
     - The bank's select equals the old mux select only if it follows every read that egress lands, including a replayed one, and sits on an ungated clock. Otherwise a stale beat can be ORed onto the bus.
     - none found
     - The select is ``read_valid`` registered twice on the ungated clock, and a blocked read is replayed and never lands (``t2_valid_q`` is low), so the select matches the old one in every cycle. A testbench assertion holds every cycle's selects to zero or one-hot, and to exactly one when egress lands a beat.
     - Every bench run, with the assertion

Review of the rate engines, the QP_PSN check, timeouts and the context's issue order
------------------------------------------------------------------------------------

Fixes of port-level defects changed these four mechanisms (``runs/r24_port_defects.rst``), so the changed
specification and microarchitecture were reviewed in the same way, by a reader who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Six QPs of one engine take a grant in every cycle, four CNPs to idle QPs of that engine leave its debit queue at four entries, and a CNP for one of the six then waits as long as the grants go on, because a debit queue of four or more goes first and debits arrive as fast as they leave. A ``QP_RATE`` access to that engine waits as long.
     - high
     - None yet. A registered request from the engine would let the scheduler skip one pick, so that the CNP gets a cycle. The bench could not bring an engine to a grant in every cycle at the ports, so no run shows the wait. Listed in the README.
     - Not covered
   * - C2
     - A CNP accepted behind an ACK that waits for the window (duplicate ACKs to another QP of a granted QP's slice) leaves the event buffer four cycles late, so its QP is granted up to c + 7 and first granted after the cut at c + 16.
     - medium
     - A CNP in the event buffer's second entry leaves past a head ACK or NAK that waits for the window.
     - Bench run ``cnp`` (a CNP behind duplicate ACKs in its slice: c + 6 and c + 15 without the fix)
   * - C3
     - At the largest ``RTO`` a QP can be judged due only in the last 12 units before the stored time wraps. At 4.8 ns a busy slice visits each QP once in those units, so one dropped timeout request delays the timeout by 512 units (65,536 ticks), against the specification's delay of one sweep round for each drop.
     - medium
     - The stored send time has 10 bits (tick count bits 16:7), and its top bit is kept in a 128 x 1 flop array per slice beside the register files. At the largest ``RTO`` a QP then stays due for 511 units (65,408 ticks), so a dropped request is taken again at the next visit.
     - Not covered. The bench cannot place a drop at the one visit of a busy slice's sweep within the 12 units, which needs a report of a lower slice, a grant's search or a full request queue in that cycle.
   * - C4
     - With ``RTO`` above 63,873 ticks the wait is capped at 500 units, and a send in the last tick of a unit is judged due 63,873 ticks later, up to 127 ticks before ``RTO``.
     - low
     - With 1,024 units the wait needs no cap, and it is (``RTO`` + 254) / 128 rounded down, 513 units at the largest ``RTO``.
     - Bench run ``window`` at 4.8 ns (three one-beat sends granted at 116 to 125 modulo 128 of ``TIME``, each resent ``RTO`` or more after it left, with seeds 1 and 2: 63,921 to 63,981 ticks without the fix, 64,077 to 64,116 with it)
   * - C5
     - The microarchitecture note still gave a CNP's stop one extra cycle when the QP's credit ran out during it, which the round start on a held QP's clear removed.
     - low
     - The note's round and latency text is corrected.
     - Bench run ``cnp`` (two CNPs one cycle apart on a backlogged QP)

The review found these sound, with its cases worked through: the CNP credits at the west port (four CNPs in seven cycles to one engine, one in two to one QP), the debit queue's bound of seven entries, the retry register, the copy of the state just written, ``QP_RATE`` accesses behind CNPs of their QP (with no margin for one more register hop on the CNP's way), the ``QP_PSN`` check and its order with messages accepted near the write, the timeout recheck, the ingress head ahead of young window work, an ACK riding with an ingress update, a grant taking a link still in flight, the round start, the widths of the new counters, and a core reset in mid-operation.

Review of the alpha update, the timeout's send time and the map shortcuts
--------------------------------------------------------------------------

The fixes of ``runs/r26_port_defects.rst`` changed three mechanisms, which a reader who had no part in them
reviewed against the interface specification, with probes at the ports on a copy of the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A packet append sets ``has_data`` without looking at the QP's state, so a QP whose send position is
       being searched after a NAK or a timeout is eligible for about four cycles after each append and is
       picked for null grants at ``POS_WAIT``, which take grant-ahead slots and the slice ahead of the search
       result. Seen in the ``window`` and ``single_qp`` runs of a probe (7 such null grants on QP 0 in one
       run). Nothing starves, since the result's wait stays within its 5 cycles.
     - low
     - None yet. The set could come from D, registered, and skip a QP at ``POS_WAIT``, at one cycle more.
     - Probe only
   * - D2
     - The interface's order table gave ``has_data`` one writer, and the microarchitecture note made the slice
       its only writer, where the shortcuts add two.
     - medium
     - The table names the three writers and their order, and the note is corrected.
     - Reading
   * - D3
     - The context protocol model still sets ``has_data`` from W and has no clear from D and no update that
       counts the operations behind it, and its recorded counterexample of an early set is the very set the
       RTL now makes, protected only by the counting, which no model checks.
     - medium
     - Mended. Since run r30 the model keeps the map's count of none, one, or two or more packets with the
       RTL's equations: the load from W less the grant in D, the append and the grant issued, no take from two
       or more, and the picker's skip of the last QP. It checks that no QP with a packet to send reads no
       packet once the map knows its appends and grants. Its checks fail with the grant in D, the grant
       issued or the append ignored, with an append and a grant of one QP not cancelled, with a take from two
       or more, with a skip that does not test for two or more, and with either count left out of the update.
       Open: the update from W takes a null grant behind it as taking a packet, so a QP can read no packet for
       one cycle while an append's packet is unsent, until the null grant's own update lands.
     - Context protocol model (``make -C model``) and its variants ``context_d_grant_ignored`` to
       ``context_wait_ignored``, and ``context_null_grant``, which fails on the open case
   * - D4
     - The note gave three cycles of stale picks after the last grant, but D sends no clear when another
       operation of the QP is in C1 or C2, which the usual backlog case makes, and the bit then falls six
       cycles after the pick.
     - low
     - The note states the condition. A clear from D behind a chained grant of the same QP is not made. Since run r30 the map has no clear from D.
     - Reading; a probe of ``single_qp`` counted 2,208 clears from D against 19,122 grants

The review found these sound, with its cases worked through: the alpha update against floor((1 - g) x A) and
floor((1 - g) x A + 1024 g) for every A from 0 to 1024 and every ``DCQCN_G`` from 0 to 15 on the X1 and X2
expressions themselves, and the sleep condition; the wait at ``RTO`` 0, 64,000 and 65,535, the timeout recheck
on 10 bits, and the timer flops' initialization, read address and read of the word being written, with every
read that takes no forwarded word compared with the last word written in every run; and the order of the map
shortcuts against the slice updates, bumped, blocked, null and merged grants, and core resets, with each
QP's ``has_data`` compared with its send position every cycle once no operation of it has been issued for
eight cycles, in 25 probe runs without a mismatch.
