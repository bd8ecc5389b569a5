r29: a packet count in the map, and the last QP left out of the pick
=====================================================================

The bench's ``random_order`` run (``make bench-open``) still fails on the RTL of commit b3fbd97. Its one-beat
cases lose grant slots to null grants, picks of a QP whose last packet is already granted, and its two-beat
case with four QPs in each slice loses slice cycles to the same picks (``runs/r28_pick_counts.rst``). We built
a scheduler that keeps a packet count per QP in the map, measured it and several smaller forms on the bench,
and took the count form through layout. With the flow's defaults it overflowed global routing by 24,318
tracks along the pick cluster's fence. At 43% utilization, which makes the die 24 um wider and 6 um taller,
it routed clean and closed at +7.2 ps setup and +10.1 ps hold (run r29d). The smaller forms fail other bench runs. None of it is in
the RTL yet: the change is kept as ``runs/r29_count_form.patch`` against the RTL of b3fbd97.

Count form
----------

- The map keeps two bits per QP: no packet, one, or two or more packets that no grant has taken.
- Each slice's update from W carries the QP's count (0 to 7) instead of one bit: the packets that no grant
  behind it in D, C1 or C2 takes, 0 while the send position is searched. The map loads it less the grant of the
  QP in D, plus the packet append issued a cycle earlier, less the grant being issued.
- Without an update, the append issued adds one and the grant being issued takes one from a count of one, but
  nothing from "two or more", so the map never hides a packet. The clear from D goes.
- The tree leaves the QP being issued out when it is the only eligible QP, its grant takes a packet, and no
  eligible QP holds two or more (``skip_last``, found beside the search from the pointer's group and the other
  groups' summaries).

All twelve bench runs passed on it (seed 1, 1 ns).

.. list-table:: Bench run ``random_order``, seed 1, beats per kcycle, ACK 88 cycles after the grant unless noted
   :header-rows: 1

   * - Case
     - b3fbd97
     - Count form
   * - One-beat, one QP of each slice in random order (4 sets)
     - 977.1 to 986.2
     - 990.1 to 993.8
   * - The same at 60 cycles
     - 987.2 to 988.1
     - 995.4 to 997.2
   * - One-beat, 16 QPs over 8 slices (3 draws)
     - 888.3 to 890.7
     - 890.1 to 893.9
   * - One-beat, 8 QPs over 4 slices (3 draws)
     - 794.2 to 798.2
     - 804.9 to 806.7
   * - Two-beat, 32 QPs over 8 slices (3 draws, floor 919)
     - 883.9 to 891.4
     - 953.4 to 954.8

So the count form meets the two-beat floor and passes 0eb7b85's 925.2 to 931.3 on the same draws, and raises
the random-order case, but none of the one-beat cases reaches 1,000.

Other forms
-----------

Each was built from the same RTL and run on ``random_order`` and on ``segment``, ``single_qp`` and ``drr``.

.. list-table:: Bench run ``random_order``, seed 1, beats per kcycle
   :header-rows: 1

   * - Form
     - Random order, 88 / 60
     - 16 over 8
     - 8 over 4
     - Two-beat
     - Failed runs
   * - Count, without the skip of the last QP
     - 993.9 to 994.9 / 996.6 to 997.1
     - 885.8 to 887.4
     - 783.2 to 787.4
     - 894.9 to 896.6
     -
   * - Count form, "two or more" taken down by a grant
     - 990.4 to 993.4 / 995.5 to 996.7
     - 892.4 to 896.1
     - 801.1 to 807.5
     - 954.8 to 956.9
     - ``segment``
   * - Count form, and a grant that empties its QP clears its credit
     - 979.8 to 980.9 / 990.0 to 990.9
     - 890.0 to 891.6
     - 799.7 to 802.5
     - 954.4 to 954.7
     - ``single_qp`` (3,985 beats of 4,000 to the QPs of 8 slices in turn)
   * - b3fbd97's map, the last QP left out unless its slice's update shows a packet after the grant
     - 980.2 to 983.4 / 983.8 to 989.1
     - 888.4 to 892.1
     - 806.4 to 814.1
     - 928.3 to 930.9
     - ``segment``, ``single_qp``
   * - The same, also while the QP's grant is in D or its clear from D is on the way
     - 980.6 to 983.2 / 985.1 to 989.5
     - 888.5 to 893.4
     - 808.9 to 812.8
     - 930.4 to 933.0
     - ``segment``

Without the count, the skip of the last QP cannot tell a QP with one packet from one with two, and leaves gaps
in a lone QP's stream. A credit clear at every emptying grant ends deficit rounds so often that their turns
cost more than the null grants did, and loses beats to QPs in turn.

Where the one-beat cases still lose
-----------------------------------

A probe (the count form with counters, built outside the repository) read the same run.

- Random order over one QP of each slice: null grants fell to 120 in 160,000 cycles, and every ingress stall
  was a wait for a free page. In 14,241 cycles a QP with packets had no credit, 876 of them with no pick. With
  ``QP_QUANTUM`` = 65535 for the eight QPs of each set, ingress read 999.1 to 1,000.0 at 88 cycles and 1,000.0
  at 60, and such cycles fell to 1,639 (190 with no pick). So the rest of the loss is the turn of the deficit
  rounds, as the ideal pick of ``runs/r27_random_order.rst`` found.
- Several QPs in each slice: the head of the update queue waited for its slice in 1,020 to 1,068 cycles of
  each 20,000 behind a grant of another QP of that slice with 16 QPs over 8 slices, and 1,822 to 1,896 with 8
  over 4. Window operations waited in 2,166 and 3,834 to 3,928 such cycles, behind grants and updates of other
  QPs. Grants, updates and ACKs each run at one a cycle here and a slice takes one operation a cycle, so every
  such cycle is lost for good, and ingress stalls for pages in about as many cycles (2,144 to 2,150 and 3,810
  to 3,900 of 20,000). A pick that avoids the update's slice, or a second update or ACK issued in one cycle,
  would be needed to reach 1,000, and neither was tried.

Layout trials
-------------

We synthesized the count form and ran it to global routing with ``make groute`` (8 threads), once with the
flow's defaults, once with the first form of the map logic, and twice with settings that give the pick cluster
more room (``PICK_DENSITY=0.55``, ``UTILIZATION=0.43`` on make's command line). The fence takes the map's new
logic, so the cluster grows with it. The patch applied to commit 9ed03a4 is the RTL of r29b, r29c and r29d, with one
long line of ``rrs_drr.sv`` wrapped after the runs.

.. list-table:: Slow corner at each stage (ps) and global routing's overflow
   :header-rows: 1

   * - Build
     - Synthesized cells
     - Cluster width (um)
     - Placement: setup, pick loop
     - Clock tree: setup, pick loop
     - Global route: setup, pick loop, overflow
   * - r26 and r27 (b3fbd97)
     - 151,338
     -
     - +5.6, +15.4 (r26)
     - +3.4, +3.8
     - -62.3, -1.3, 10,325
   * - r29a, first form of the map logic
     - 166,257
     - 145.0
     - -36.1, +2.3
     - -73.6, +8.0
     - -356.5, -87.2, 36,631
   * - r29b, count form
     - 159,829
     - 123.9
     - -87.0, -85.6
     - -95.2, -10.2
     - -330.2, -185.8, 24,318
   * - r29c, count form, cluster at 55% local density
     - 159,829
     - 101.4
     - -49.0, -31.7
     - -22.5, -14.3
     - -122.3, -72.3, 18,205
   * - r29d, count form, 43% utilization
     - 159,829
     - 123.9
     - -54.2, +1.6
     - -10.3, -5.0
     - -167.1, -83.2, 12,378

In r29a and r29b nearly all the overflow lies along the west edge of the fence, where the wider cluster narrows
the channel between it and the west register files. At 55% it moves inside the cluster, as on r27, at nearly
twice r27's amount. At 43% utilization the core grows from 846.99 x 211.95 um to 866.54 x 216.81 um, the open
column of the payload row from 124.9 to 144.5 um, and the 123.9 um cluster keeps r27's channels. We then ran
r29d on through ``make skew``. Its route stage's summary:

.. code-block:: text

   die_um           870.86 x 221.13
   cells            239214
   slvt_pct         0.5
   wiring_faults    0
   drc              0
   setup_wns_ps     -3.7
   hold_wns_ps      10.1
   pick_loop_ps     7.1
   runtime_s        1580

The closing and skew stages took it to +7.2 ps setup, +10.1 ps hold, +12.3 ps on the pick loop and 0.6% SLVT
cells, with every port register of ``clk`` within 45.6 ps of the mean arrival (531.2 ps). r27 reads +11.1 ps,
+6.4 ps and 38.4 ps on a die of 846.72 x 214.92 um, so r29d's die is 5.8% larger (192,571 against 181,977 um2),
further from the specification's outline, which r27 already misses.

Protocol model
--------------

``runs/r29_count_model.patch`` brings the context pipeline's Murphi model (``model/``) to the count rule: the
two map bits with the RTL's own equations, the lane load with its three corrections, no clear from D, and the
skip of the last QP. One run of ``make model`` with it passed all three models (10,893,447 states for the
context pipeline, 297 s at 4 threads), and each of its 12 context variants stopped with its own message, among
them a take from "two or more", a lane that ignores the grant in D or the append issued, and a skip without the
"two or more" condition. The model still shows the design review's D3 case: a null grant counted as taking a
packet lets an update hide an unsent packet for one cycle, until that grant's own update lands. A variant that
takes one from "two or more" fails only with three pages in the model, and the correct rule at three pages
passed once outside ``make model`` (58,486,356 states, 1,909 s).

What is open
------------

- Landing the count form needs the scheduler's notes in the microarchitecture document, the mutants and coverage checks on it, the bench at
  0.952 and 4.8 ns, the utilization in the flow's settings, a layout of record with its sign-off, and B0 on it.
  None of that was run on r29d beyond the twelve bench runs at 1 ns and the flow's own summaries.
- The one-beat cases of ``random_order`` stay below 1,000 on the count form as well (above).
- The two-beat case on the current RTL (883.9 to 891.4), which the count form mends.
- The probes were read, not checked in CI, and their counters are not in the repository.
