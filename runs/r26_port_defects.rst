r26: second round of port-level defects, and the layout of the fixed RTL
=========================================================================

Three defects were found by driving the ports of the RTL of commit 0eb7b85 (runs r24 and r24s) at two and
eight engines, each against a rule of the interface specification. With them came the open item of short
messages in random order over slices. This record gives the cause of each, the fix, the bench check that
fails on 0eb7b85, and run r26, the layout of the fixed RTL.

Defects, causes and fixes
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Defect
     - Cause
     - Fix
   * - Alpha stops decaying at (2^``DCQCN_G`` - 1)/1024, and from ``DCQCN_G`` 10 it does not decay at all
     - The engine took alpha >> ``DCQCN_G`` off at each decay and at each CNP, which rounds (1 - g) x alpha
       up, so alpha stayed put once it was below 2^``DCQCN_G`` units.
     - X1 registers a step beside the shift: when the bits shifted out are not all zero, a decay takes one
       unit more and a CNP adds one unit less, so X2's one sum gives alpha - ceil(alpha / 2^G) for a decay and
       alpha + floor((1024 - alpha) / 2^G) for a CNP. Both equal the truncated update for every alpha from 0
       to 1024 and every G from 0 to 15. The engine sleeps only once alpha is 0.
   * - At the largest ``RTO``, a send late in its 128-tick unit times out up to 127 ticks before ``RTO``
       (design review C4), and a timeout request dropped there waits 512 units (C3)
     - The send time was kept in 9 bits of 128-tick units and the wait capped at 500 units, where
       ``RTO`` = 64,000 needs 501. A due QP stayed due only for the 12 units before the stored time wrapped.
     - The send time is kept in 10 bits (tick count bits 16:7). The wait is (``RTO`` + 254) / 128 with no
       cap, and a due QP stays due for 523 units. The state word has no spare bit, so each slice keeps the
       timer's top bit in a 128 x 1 flop array written and read like its two register files.
   * - One-beat messages in random order over one QP of each slice stay below one beat per cycle (930.7 to
       947.4 beats per kcycle at a round trip of 88 cycles)
     - About 5% of picks were null grants: a QP kept ``has_data`` for six cycles after the grant of its last
       packet and was picked again in that time, so grants ran at 0.95 a cycle and pages ran out.
     - Two shortcuts into the map (microarchitecture notes, Scheduler). A packet append sets its QP's
       ``has_data`` the cycle after it is issued, and a grant in D that takes the QP's last packet clears it
       three cycles after the pick, where the slice's update took six. Each slice update counts the grants and
       appends of its QP behind it in the pipeline, so that it undoes neither.

The third fix does not reach the specification's 1,000 beats per kcycle: the QP can still be picked in the
three cycles before the clear lands. A map bit per QP that says whether one packet is left would clear
``has_data`` in the cycle after the pick. It was tried (one flop and its write logic per QP in the fenced pick
cluster): the cluster grew by 6,500 cells, global routing overflowed by 13,995 tracks against 6,773, and setup
read -113.8 ps at global route, with the payload read bus detouring round the cluster. It was not kept.

Bench checks
------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Defect
     - Run
     - On 0eb7b85
     - On the fixed RTL
   * - Alpha decay
     - ``cnp``
     - ``QP_RATE`` 59,795, 59,092, 30,030 and 29,986 (``DCQCN_G`` 3, 5 and 10 from 60,000, 1 from 30,000),
       and 15,000 for two CNPs at ``DCQCN_G`` 12
     - 60,000, 60,000, 32,930, 30,000 and 18,073, inside the model's ranges
   * - Timeout at the largest ``RTO``
     - ``window`` at 4.8 ns
     - resends 63,924, 63,968 and 63,981 ticks after the send (seed 1), 63,921 to 63,981 (seed 2)
     - 64,077 to 64,116 ticks
   * - One-beat messages in random order
     - ``random_order``
     - 940.8, 941.2, 937.0 and 946.0 beats per kcycle at 88 cycles, 972.3 to 976.4 at 60 (four sets of QPs,
       seed 1)
     - 977.1, 982.1, 983.4 and 986.2 at 88 cycles, 987.2 to 988.1 at 60: still below 1,000

The sign-off command takes at most twelve bench runs, and all twelve are in use, so the random-order cases
form a thirteenth run, ``random_order``, which ``design.json`` does not list. ``make bench-open`` runs it, and
it fails on the fixed RTL. The C3 fix has no bench case that fails without it: the drop must fall on the one
sweep visit of a busy slice in the last 12 units before the wrap, which the bench cannot place from the ports.

A probe at the ports (a copy of the bench outside the repository, seed 1, messages to a random QP of the set,
each ACK 88 cycles after its grant) read the cases with several QPs in a slice before and after the third fix.
Neither meets 1,000, and two-beat messages lost 33 beats per kcycle:

.. list-table::
   :header-rows: 1

   * - Messages
     - 0eb7b85
     - Fixed RTL
   * - One-beat, 16 QPs over 8 slices
     - 897.2
     - 896.3
   * - One-beat, 8 QPs over 4 slices
     - 812.8
     - 802.5
   * - Two-beat, 32 QPs over 8 slices
     - 921.9
     - 889.1

Layout
------

Run r26 is the build of commit b56b580 (the RTL of commit b3fbd97) in an empty build folder, at the flow's
defaults. The stages up to global route ran before the flow change below, which does not touch their inputs,
and the later stages ran again after it. The first try of those, r26a, used the flow as it stood, with LVT
and RVT cells alone:

.. list-table:: Flow stages of r26a and r26 at the slow corner (ps)
   :header-rows: 1

   * - Stage
     - r24
     - r26a
     - r26
   * - Placement (setup, pick loop)
     - +5.2, +14.7
     - +5.6, +15.4
     - same as r26a
   * - Clock tree (setup, pick loop)
     - +3.5, +5.0
     - +1.7, +7.1
     - same as r26a
   * - Global route (setup, overflow)
     - -38.8, 6,773
     - -190.6, 11,242
     - same as r26a
   * - Detailed route (setup, hold)
     - -0.3 before closing
     - -17.3, +10.6
     - +35.8, +10.8
   * - Closing stage (setup)
     - +6.5
     - -20.9
     - +35.8 (nothing to size)

Global routing overflowed by two thirds more than on r24, almost all of it in the south band between x = 400
and 450 um, under the fenced pick cluster and round egress and the transmit pins. The worst paths there at
global route were the core reset into egress's clock gates and into the map, and the slices' C2 word into the
window result (-165 ps), which the route stage's repair brought back. r26a ended 20.9 ps short at the flow's
slow corner on the context's grant lookup (``grant_word_q`` to ``lookup_q``, 25 cells deep) and on the pick
into the window's operation register. The sign-off command's slack check read it at -13.1 ps at SS (from
``u_drr.pick_qp_q`` to ``u_window.window_op[44]``, a run with ``--only corners,parasitics,slack`` stopped after
the slow and fast corners). These are logic-depth paths, which sizing on the routed layout could not mend
(the closing stage sized 15 cells).

The routed stages may now swap cells on late paths to SLVT (``flow/lib/slvt.tcl``): detailed routing, closing,
skew and finish read the SLVT views, and the routed netlist's equivalence takes the SLVT library. Synthesis,
placement and the clock tree keep LVT and RVT, so B0 still has the SLVT swaps in hand. From r26a's global
route, the route stage's repair then ended at +35.8 ps setup and +10.8 ps hold with 1,401 SLVT cells (0.6%).
The routed netlist is equivalent to the RTL (``make equiv-route``), with 0 router markers and 0 wiring faults.

The clock tree misses the port-register bound. The skew stage reads 736 of the 2,080 port registers of ``clk``
more than 42.6 ps from the mean insertion delay of 543.7 ps at SS (480.7 ps on r24), the worst 177.5 ps late
(``u_egress.out_data_q[0]``), and its sizing of two buffers gains 5.4 ps. The late registers are egress's output
registers behind ``u_egress.u_gate_out``. That gate was placed 104 um east of the leaf buffer that drives it
(and of the gated tree's first branch, back in the west), so the leaf's long wire gives the gate a slow input,
the gate adds 132 ps where it added 19 ps on r24, and the gated tree adds 192 ps against 152. The skew stage
sizes only buffers between a gate and its registers. Run r27 moves the clock gates before the tree is built.

B0
--

``make eco`` on r26 (commit b56b580, five rounds), before the layout of record moved to run r27:

.. list-table:: A0 and B0's rounds at 952 ps (``make eco-measure``, extracted wires, SS and FF)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Failing
     - Hold SS / FF (ps)
     - Pick loop (ps)
     - SLVT
   * - A0
     - -12.2
     - 34
     - +29.4 / +10.8
     - +2.6
     - 0.6%
   * - round 1
     - -1.8
     - 7
     - +29.4 / +10.8
     - +2.1
     - 0.6%
   * - round 2
     - -0.0
     - 2
     - +29.4 / +10.8
     - +2.1
     - 0.6%
   * - round 3
     - -4.0
     - 11
     - +29.4 / +10.8
     - +1.6
     - 0.6%
   * - round 4
     - -0.9
     - 1
     - +26.5 / +5.4
     - +10.1
     - 0.9%
   * - round 5
     - +8.9
     - 0
     - +26.5 / +5.4
     - +10.4
     - 0.9%

The own budget check (``make own-checks-b0``) counts 2,407 cells changed against A0's 235,476 (1.02%: 995
added, 1,370 resized, 42 moved), at most 0.53% in a round, and 2,180 SLVT cells (0.92%). The pick loop keeps
+13.7 ps at 0.952 ns on B0's extracted layout. B0's netlist is equivalent to the RTL (``make eco-equiv``). B0
keeps A0's clock tree, so it inherits the port-register skew above. The sign-off command's frozen check passed
on it (4 of 4 items), and its slack check read +7.8 ps setup at SS at 952 ps before the run was stopped for
the layout of r27.

The clock tree's miss is mended in run r27 (``runs/r27_clock_gates.rst``), the layout of record.

Sign-off
--------

The sign-off command's whole run on r26 (``signoff run signoff/hemstitch_rrs.toml --record``, 6 jobs, from a
clean checkout of commit 396ac0f, whose tree is that of b56b580) passed lock, size, design, structure,
equivalence, placement, bench (16 of 16 items), coverage, gate-level simulation (24 of 24), rtl, mutants and
DRC (3 of 3) before the machine ran out of memory at 5,568 s, with other runs beside it, and the kernel stopped
it. Its lines are in ``runs/r27_signoff_partial.txt``. The checks after DRC, among them timing, clocks, LVS,
power and IR drop, did not run on r26, and no figure of it went into ``runs/signoff.csv``.
