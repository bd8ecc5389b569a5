r23: leaf clusters of at most 25 um for clock-pin slew
======================================================

Run r23 is the flow's defaults at commit 3bcbe4a (RTL unchanged since e0e72a9), built with
``make finish picture check BUILD_DIR=build/r23 THREADS=8``. Synthesis, floorplan and placement are those of
r22 (same netlist of 138,121 cells, same placement summary), and the one change is in the clock tree.

Cause
-----

The whole sign-off run on r22 (``runs/r22_signoff.txt``) failed one check on its merits: clock-pin slew at TT
reached 62.3 ps against 60 ps on 65 of 39,746 clock pins, in both modes. Every one sits at a leaf of the pick
cluster on the south edge. The worst leaf, ``clknet_leaf_387_clk``, was a BUFx16f driving 26 registers spread
along a long route, and the route stage's extraction read 59.8 ps there at TT, with 26 pins above 57 ps. The
tree aims at 45 ps at SS from placement estimates, so a wide leaf whose routed wire comes out longer than
estimated has no margin left, and no later stage repairs clock slew.

Two ways were tried on r22's placement. A tree aimed at 35 ps read 56.1 ps at worst but lost 10.7 ps of setup at
the route stage (-3.2 ps), so it was not taken. Bounding the span of each leaf cluster at 25 um, with the 45 ps
aim kept, gave the figures below.

Change
------

- The clock-tree hook takes a bound on the span of a leaf cluster (``tools/``, commit 52bbbcc).
- ``flow/hemstitch_rrs/cts.tcl`` sets it to 25 um (``clock_cluster_span``, commit 3bcbe4a). The builder then
  makes more, smaller leaves, so each leaf net stays short.

Results
-------

Flow figures at SS and 1.000 ns (``build/r23/runs.txt``), clock-pin slew at TT on the route stage's extraction
(a one-off query of every register clock pin, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - Clock tree stage: setup, hold (ps)
     - -3.4, +9.4
     - -13.5, +10.0
   * - Clock tree stage run time (s)
     - 187
     - 588
   * - Global route: setup (ps), overflow
     - -0.5, 3,914
     - -2.3, 4,011
   * - Route: setup, hold (ps)
     - +7.5, +10.4
     - +6.4, +12.9
   * - Router markers, wiring faults, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - Pick loop at the route stage (ps)
     - +53.9
     - +51.9
   * - Cells, buffers after routing
     - 196,228, 48,305
     - 202,459, 53,778
   * - Clock buffers (leaf, all)
     - 2,256, 3,250
     - 2,950, 3,876
   * - Utilization after routing (%)
     - 48.0
     - 48.3
   * - Worst clock-pin slew at TT (ps)
     - 59.8
     - 48.7
   * - Clock pins above 57 ps at TT
     - 26
     - 0
   * - Clock latency at SS, min to max (ps)
     - 230.9 to 545.4
     - 242.8 to 542.7

The worst clock pin of r23 is ``u_drr.rate_ok_q[381]``, again in the pick cluster, 11.3 ps under the limit. The
smaller leaves cost 694 clock buffers and 6,200 cells in all, and the tree stage takes three times as long.
Setup at the route stage is 1.1 ps worse. The layout picture (``doc/images/final.png``) shows the same floorplan
as r22.

Own checks on r23 (``make own-checks BUILD_DIR=build/r23 OWN_DIR=build/own_r23``): scan shift and the reset
X-check on the final netlist pass, SLVT 0%, port registers within 32.9 ps of the mean insertion delay of 436.0
ps at SS (bound 50 ps; 24.8 ps on r22), pick loop +51.9 ps at 1.000 ns and +3.9 ps at 0.952 ns. Utilization
at the first placement stays 46.6% against 62%, the listed miss.

Sign-off
--------

The whole run with ``--record`` on r23 (``runs/r23_signoff.txt``, 2 h 58 min at ``-j 4``) ended in SIGNOFF OPEN:
27 checks passed, and the only open item is the die-area goal of the 62% outline, listed in ``signoff/pending``.
The clocks check passed, with the worst clock pin at TT at 49.3 ps (``u_drr.rate_ok_q[381]``, 0 of 39,746 pins
over 60 ps), 0.6 ps above the route stage's reading.

.. list-table:: Sign-off figures, r22 against r23 (items of ``report.json``)
   :header-rows: 1

   * - Item
     - r22
     - r23
   * - Clock-pin slew at TT (ps, at most 60)
     - 62.3, 65 pins over
     - 49.3, 0 pins over
   * - Setup at SS, TT, FF (ps)
     - +6.5, +149.7, +227.4
     - +4.6, +147.3, +231.3
   * - Hold at SS, TT, FF (ps)
     - +28.1, +19.8, +8.4
     - +36.2, +20.2, +10.9
   * - Port-register skew at SS (ps, at most 50)
     - 31.3 (mean 433.3)
     - 35.3 (mean 439.4)
   * - Static IR drop, VDD and VSS (%)
     - 1.89, 1.98
     - 1.89, 1.98
   * - Power at the workload, TT (mW)
     - 477.7
     - 478.6
   * - Wire length (m)
     - 3.235
     - 3.255

The worst setup path at SS is ``tx_tready`` into the enable of egress's tag clock gate (``u_egress.u_tag_gen[0]``),
a port path whose budget counts from the mean clock arrival. DRC ran on 370 of the die's 1,848 windows and
passed; 285,295 markers in 16 rules that stock blocks break too are not judged. LVS, routing, electrical,
equivalence, the RTL check, gate-level simulation, power, mutants and coverage passed on their merits.
