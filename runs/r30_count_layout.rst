r30: the map's packet count in the layout of record
===================================================

The scheduler of commit 438148a keeps a packet count per QP in the map (none, one, or two or more) and leaves
the QP being issued out of the pick when it is the only eligible one and holds one packet
(``runs/r29_map_counts.rst``). It brings two-beat messages to four QPs in each slice from 883.9 to 891.4 beats
per kcycle to 953.4 to 954.8 (run ``random_order``, seed 1), and a short case of the same kind in run
``single_qp`` reads 891.2 on the RTL of commit b3fbd97 and 952.5 on 438148a. Its only routed layout so far,
r29d, needed 43% utilization and a die 5.8% larger than r27's. Run r30 routes it at the flow's 45% utilization.

Floorplan
---------

The count adds 8,491 synthesized cells (159,829), most of them in the fenced pick cluster, and the floorplan's
cell area, counted with every flop as its scan twin, came out at 27,107 um2 and the core at 846.99 x
211.95 um, against r27's 842.40 x 210.60 um. At the flow's defaults the cluster was 123.9 x 87.8 um at 45% density, and global routing overflowed by
24,318 tracks along the fence's west edge, where the wider cluster narrows the channel to the west register
files (run r29b). At 55% density with the same height the overflow moved inside the cluster, 18,205 tracks
(run r29c). So the cluster needs more room without more width, which a taller row channel gives, since the
cluster spans the south band and the row channel. The north band gives the height back, from about 39 um to 29
um (its minimum is 25 um). Three trials to global routing at 4 threads, same netlist and core:

.. list-table:: Global routing, slow corner (ps)
   :header-rows: 1

   * - Run
     - Row channel, cluster density
     - Cluster (um)
     - Setup, pick loop
     - Overflow
   * - r29b
     - 55 um, 45%
     - 123.9 x 87.8
     - -330.2, -185.8
     - 24,318
   * - r30t1
     - 62 um, 45%
     - 114.8 x 94.8
     - -273.5, -151.2
     - 19,387
   * - r30t2
     - 68 um, 45%
     - 107.9 x 100.7
     - -151.4, -123.1
     - 17,335
   * - r30t3
     - 65 um, 50%
     - 100.1 x 97.7
     - -231.8, -127.5
     - 11,718
   * - r30t4
     - 62 um, 50%
     - 103.2 x 94.8
     - -229.0, -176.2
     - 18,820

In r30t1 and r30t2 most of the overflow stays in the cluster's south half (x = 350 to 450 um, y below 75 um),
12,000 to 13,000 tracks by a 50 x 25 um count of the congestion report. In r30t3 that part falls to about
8,750, and about 1,900 tracks lie in the north band over banks 2 and 3, which the 29 um band costs. r30t4, with
more north band, overflowed by 18,820. We took r30t3's settings into the flow (``row_channel`` 65,
``pick_density`` 0.50), and r30 is the build of commit f6cbf3a from synthesis at 8 threads. Its stages match
r30t3's at place, clock tree and global route to the tenth of a ps.

Closing
-------

Detailed routing ended with 0 markers and 0 wiring faults in 198 s, and the route stage at -49.2 ps setup. The
closing stage's sizing left -7.7 ps on seven endpoints, all on one context lookup path from slice 1's W stage to
``u_context.lookup_q[10]``, behind an 82.6 ps wire stage and a chain of eight x11 inverters, every cell already
SLVT. Two changes followed, both in the flow:

- The closing stage prices area as the other repairs do (20% of area for 1% of period) and, when the bulk step
  leaves the clock missed, goes on with timed steps of a few cells and then with buffers. The few-cell steps
  took the path to -4.1 ps. The buffering step found nothing that paid.
- The lookup register's own paths out keep 189.5 ps (to ``u_context.grant_word_q[53]``), and the next worst,
  ``u_context.credit_w[17]`` at -0.7 ps, keeps 206.5 ps on its paths out. So the skew stage now also sizes
  down, one step at a time, a clock buffer above the register of the worst setup path, among the buffers that
  clock at most 512 registers, and keeps a step when it raises the worst setup slack by 0.1 ps or more, keeps
  the flow's 10 ps hold margin and leaves every port register within 42.6 ps of the mean.

.. code-block:: text

   skew: clkbuf_10_12_0_clk BUFx8_ASAP7_75t_L to BUFx4_ASAP7_75t_L above u_context.lookup_q[10]$_DFF_P_/CLK, setup -4.0 ps to -0.7 ps
   skew: clkbuf_leaf_884_clk BUFx12_ASAP7_75t_L to BUFx8_ASAP7_75t_L above u_context.credit_w[17]$_SDFF_PP0_/CLK, setup -0.7 ps to 0.7 ps
   skew: no step of a buffer above u_drr.pick_qp_q[0]$_SDFFE_PP1P_/CLK gains setup, 0.7 ps left
   skew: setup 0.7 ps, hold 10.0 ps after the edits

The leaf buffer above the lookup register could not step down (it is the smallest size), so the first step
took a buffer one level up. The worst path is then the pick loop, which a clock step cannot help, because it
starts and ends at the pointer's registers.

.. list-table:: r30 at the flow's slow corner
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Pick loop (ps)
   * - Placement
     - -97.5
     - +35.2
     - -78.7
   * - Clock tree
     - -138.0
     - +10.0
     - -26.5
   * - Global route (overflow 11,718)
     - -231.8
     - +10.0
     - -127.5
   * - Route (0 markers)
     - -49.2
     - +10.2
     - -12.7
   * - Close
     - -4.1
     - +10.2
     - +0.7
   * - Skew
     - +0.7
     - +10.0
     - +0.7

After the skew stage: 247,177 cells, 0.8% SLVT, 49.8% of the core, every port register of ``clk`` within 38.8
ps of the mean arrival of 479.7 ps (bound 50 ps for A0, 47.6 ps for B0), die 851.31 x 216.27 um (184,113
um2), 1.2% larger than r27's 846.72 x 214.92 um (181,977 um2). r27 reads +11.1 ps setup, +6.4 ps hold and
+48.1 ps on the pick loop, so the count costs the loop about 47 ps. Run r31 tried r30's core in r27's die and
missed setup (``runs/r31_die_cap.rst``).

r30 was built twice from commit ca79acc at 8 threads, on 2026-12-29 and, after the build folder was lost, on
2027-01-01 on a new machine, from an empty build folder. Every stage's summary came out the same to the tenth
of a ps and to the cell, and the B0 rounds below as well. The figures in this record, the sign-off run and the
pictures are of the second build.

The sign-off command's whole run on r30 (``make signoff-record`` at commit 3cb4434, 4 jobs) had not ended when
this record was committed, 3 h 18 min in, and has no verdict (``runs/r30_signoff.txt``). It had passed lock,
size, design, structure, equiv, placement, bench, coverage, gatesim, rtl, mutants (two survivors), grid,
parasitics, slack (setup +6.8 ps at SS, hold +8.0 ps at FF), macros, corners, lvs and power, and was in its drc
check. Its electrical check is open, as listed, on max slew over Liberty's 320 ps at 12 pins at SS, 7 at TT and 6
at FF in each mode, the worst ``wire514652/A`` at 378.7, 373.9 and 377.0 ps, all inputs of buffers that the route stage's repair added (``runs/r31_die_cap.rst``, study r30s). An
earlier run of the electrical check alone on r30, stopped before its verdict, read the same pins.

B0 on r30
---------

``make eco`` ran its five rounds on r30. At 952 ps A0 reads -47.3 ps on 1,145 endpoints, against -36.9 ps on
32 for r27, so r30 has far more paths between 952 and 1,000 ps. The rounds (``make eco-measure``):

.. code-block:: text

   stage         setup_wns_ps    setup_tns_ps   setup_failing  hold_wns_ss_ps  hold_wns_ff_ps    hold_failing    pick_loop_ps           cells
   a0                   -47.3          -22603            1145            26.8            10.0               0           -47.3          247177
   round1               -45.1          -20360            1127            26.8             9.9               0           -38.2          247178
   round2               -46.1          -19624            1112            26.8             9.9               0           -35.3          247178
   round3               -46.1          -19644            1112            26.8             9.9               0           -35.3          248358
   round4               -45.5          -19641            1112            26.8             9.9               0           -35.3          248358
   round5               -45.5          -19641            1112            26.8             9.9               0           -35.3          248358

Sizing stops in rounds 1 and 2 where a further step gains less than it costs, with 81,000 um2 of room. A sixth
round that buffered the failing endpoints under the change cap, written as a study on the first build, changed no cell: the
repair found no buffer that paid either. The failing endpoints lie in every unit: the context's lookup
(-45.5 ps), the pick loop (253 endpoints, -38.3 ps), the slices' write-back, the rate engines, the credit
clears into the map, egress's output registers and the page manager. So B0 does not meet 952 ps on r30, and
the scripted rounds cannot bring it there. A B0 that meets it needs an A0 with more paths well inside 1,000 ps,
a faster pick loop, or rounds that may rebuild logic, and none of these was tried. ``make eco-budget`` counts
1,513 cells changed of 247,177 (0.61%, within the 5%): 1,181 added, 316 resized and 16 moved, with 2,357 SLVT
cells (0.95%) after round 5. The equivalence check (``make eco-equiv``) proves round 5's netlist equivalent to the RTL, with ``scan_en`` held at 0 and from a reset. No sign-off run was made on this B0.

Round turn
----------

The one-beat cases of ``random_order`` still read below 1,000. Two forms of an earlier deficit-round turn were
measured on the bench on the RTL of 438148a, outside the RTL (``runs/r30_round_turn_a.patch`` and
``runs/r30_round_turn_b.patch``):

- A: the round also starts when the last eligible QP's last packet is being taken (its ``has_data`` flop goes
  to 0), so the refill lands a cycle earlier. 2,370 more synthesized cells.
- B: the round also starts with the pick that takes the last packet of the last eligible QP with credit (at
  most one such QP, none holding two or more packets), so the waiting QPs have credit in the cycle of that
  grant. That grant reads the new round, so its packet is charged to the QP's next quantum. 275 more cells, but
  the start now waits for the pick, which puts the refill of all 1,024 credit flops behind the pick tree.

.. list-table:: Bench run ``random_order``, seed 1, beats per kcycle
   :header-rows: 1

   * - Case
     - 438148a
     - A
     - B
   * - Random order, 88 cycles (4 sets)
     - 990.1 to 993.8
     - 997.7 to 998.0
     - 998.0 to 998.6
   * - Random order, 60 cycles (4 sets)
     - 995.4 to 997.2
     - 999.4 to 1,000.0
     - 999.6 to 1,000.0
   * - 16 QPs over 8 slices (3 draws)
     - 890.1 to 893.9
     - 887.2 to 890.8
     - 888.5 to 893.4
   * - 8 QPs over 4 slices (3 draws)
     - 804.9 to 806.7
     - 798.1 to 804.4
     - 800.3 to 808.2
   * - Two-beat, 32 QPs (3 draws)
     - 953.4 to 954.8
     - 953.4 to 956.3
     - 953.7 to 956.3

Both passed the twelve runs at 1.0 ns, ``drr`` with the same bytes per QP as 438148a. Neither reaches 1,000 at 88
cycles, neither was timed in a layout, and neither went through bench-periods, mutants, coverage or the
protocol model. With either, a round turns whenever a lone QP drains, which with one active QP is nearly
every grant. So neither is in the RTL.

What is open
------------

- B0 on r30 misses 952 ps by 45.5 ps (above).
- The one-beat cases of ``random_order``: 990.1 to 997.2 in random order, 890.1 to 893.9 and 804.9 to 806.7
  with two QPs in each slice, against 1,000.
- The pick loop keeps +0.7 ps at 1.0 ns in the flow's timing, and misses 0.952 ns by 44.7 ps on A0 and 35.3 ps
  on B0.
- The die is 1.2% above r27's (``runs/r31_die_cap.rst``).
- The electrical check's slew misses, and the whole sign-off run, which did not end.
- No sign-off run on B0, and no hand-off views of r30.
