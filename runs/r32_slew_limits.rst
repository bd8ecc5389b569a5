r32: long nets across the pick cluster split for the slew limit
===============================================================

The one check that failed in the unfinished whole run on r30 was max slew. The sign-off command read 12 pins over
Liberty's 320 ps at SS, 7 at TT and 6 at FF in each mode, the worst ``wire514652/A`` at 378.7 ps
(``runs/r30_signoff.txt``), and the flow's own report on the route stage read 25 pins, the worst
``wire514591/A`` at 409.7 ps. Each of them is the load of a net that crosses the fenced pick cluster:

.. code-block:: text

   wire514591/A slew 409.65 net366436 wire 163.7 um fanout 1 driver load_slew514802 (BUFx5, x 374.2 um) load x 475.7 um
   wire514652/A slew 405.66 net366470 wire 167.4 um fanout 9 driver load_slew514836 (BUFx8, x 374.5 um) load x 476.7 um
   wire514613/A slew 394.51 net366448 wire 159.2 um fanout 1 driver load_slew514814 (BUFx4, x 373.8 um) load x 477.4 um

The cluster runs from x = 373.4 to 476.6 um. Repair buffers join no group, so legalization keeps them out of
the fence, and the route stage's repair could only put buffers at its two edges. The wire between them is
130 to 200 um long, and at M2's and M3's resistance its far end is slow whatever the driver.

Layers or buffers
-----------------

Two ways were tried as studies on r30's database, with the flow's slow and fast corners on extracted wires:

- Nets routed again on M6 and M7 only (about a quarter of M2's resistance), with the study script
  ``tools/studies/r32_layers.tcl``. On the route stage, 220 nets with a load over 288 ps (run r32t1): -51.2 ps
  setup against -49.2 ps before, hold +8.8 ps. On the skew stage, 185 nets of 100 um or more with at most four
  loads (run r32t2): setup fell from +0.7 to -77.6 ps and 18 pins stayed over. The
  promoted nets took the upper tracks over the cluster from other nets that cross it, and those came back
  longer: the worst path after it, ``u_context.u_slice_gen[6].u_slice.c2_q[1]`` to
  ``u_context.grant_word_q[51]``, has two such wires of 101 and 138 ps.
- A buffer halfway between each such net's driver and its loads, placed inside the fence where the middle
  lies there and added to the cluster's group. This leaves the other nets where they are.

.. list-table:: Splits on r30's skew stage (flow, slow corner; ps)
   :header-rows: 1

   * - Run
     - Nets split
     - Sizing after
     - Cells changed
     - Pins over
     - Setup
     - Hold
     - Pick loop
   * - r30 (before)
     - 0
     - none
     - 0
     - 25
     - +0.7
     - +10.0
     - +0.7
   * - r32t3
     - 121 (load over 300 ps)
     - none
     - 121
     - 0
     - -1.2
     - +10.0
     - -1.2
   * - r32t4
     - 121 (load over 300 ps)
     - few cells, 3 ps aim
     - 139
     - 0
     - -2.8
     - +9.9
     - -2.8
   * - r32t5
     - 23 (load over the limit)
     - none
     - 23
     - 0
     - +0.6
     - +10.0
     - +0.6
   * - r32
     - 23 (load over the limit)
     - few cells, 3 ps aim
     - 44
     - 0
     - +1.2
     - +10.0
     - +1.2

The 121 splits cost the pick loop 1.9 ps although none lies on it, because the router moved wires beside the
new buffers inside the cluster. Splitting only the nets that break the limit, 23 of them, leaves the loop
where it was, and the sizing steps that follow take it to +1.2 ps. The sign-off command reads these pins lower
than the flow (378.7 against 405.7 ps on ``wire514652/A``), so the limit itself serves as the aim. The
``limits`` stage between the skew and finish stages does this (``flow/hemstitch_rrs/limits.tcl``), and r32
is the build of commit 002c392 from r30's skew stage at 8 threads. The trials ran earlier forms of the stage's
script: r32t5 at 4 threads without the sizing, r32t4 at 8 threads and r32t3 at 8 threads without the sizing,
both with every load over 300 ps taken as over. ``runs/r32_limits_aim.patch`` gives the stage those settings
(``SLEW_AIM=300``, and ``SIZING_MARGIN=-1000`` for no sizing); the trials were not run again with it. Every
run ended with 0 router markers and 0 wiring faults.

.. code-block:: text

   limits: setup 0.7 ps, hold 10.0 ps before
   limits: 23 nets of 80.0 um or more with a load over its slew limit
   limits: setup 0.9 ps, hold 10.0 ps after the splits
   limits: 21 cells resized, 62 nets to route again
   limits: 44 cells added or resized
   limits: 0 pins over their slew limit, setup 1.2 ps, hold 10.0 ps after the edits

r32 has 247,201 cells, 24 more than r30, in the same die of 851.31 x 216.27 um.

B0 on r32
---------

``make eco`` ran its five rounds on r32 at 4 threads (commit 8b42053), then ``make eco-measure``, ``make
eco-budget`` and ``make eco-equiv``:

.. code-block:: text

   stage         setup_wns_ps    setup_tns_ps   setup_failing  hold_wns_ss_ps  hold_wns_ff_ps    pick_loop_ps           cells
   a0                   -46.8          -22469            1144            26.8            10.0           -46.8          247201
   round1               -46.8          -22469            1144            26.8            10.0           -46.8          247201
   round2               -46.8          -22469            1144            26.8            10.0           -46.8          247201
   round3               -46.8          -22492            1145            26.8            10.2           -46.8          248325
   round4               -45.2          -20379            1126            26.8            10.2           -39.7          248325
   round5               -45.2          -20379            1126            26.8            10.2           -39.7          248325

The bulk sizing of rounds 1 and 2 changed no cell on r32, where on r30 it had gained 2 ps, round 3 added
1,124 delay cells for hold, and round 4's few-cell steps gained 1.6 ps. ``make eco-budget`` counts 1,328 cells
changed of 247,201 (0.54%): 1,124 added, 197 resized and 7 moved, with 2,267 SLVT cells (0.91%). The
equivalence check proved round 5's netlist equivalent to the RTL (exit 0). The failing endpoints lie in every
unit, the worst in the context's lookup (-45.2 ps), the pick loop (281 endpoints, -39.7 ps), the rate engines
(-38.5 ps) and the slices' write-back (-38.2 ps), so B0 misses 952 ps on r32 as on r30. No sign-off run was made
on it.

Own checks on r32 (``make -o build/hemstitch_rrs/final.gds own-checks OWN_STAGE=final``): scan shift, four-state
reset, SLVT (2,097 cells, 0.8%) and port-register skew (38.7 ps from a mean of 479.6 ps over 2,079 registers)
pass, the pick loop reads +3.0 ps at 1.000 ns and -45.0 ps at 0.952 ns, and utilization fails at 47.5%, as
listed.

Sign-off
--------

The sign-off command's whole run on r32 (``runs/r32_signoff.txt``) had not ended 3 h 55 min in, when the
record was written. Every check that it had ended passed, electrical among them (13 of 13 items, no pin over
its slew limit at any corner), with setup +6.8 ps at SS and hold +8.0 ps at FF. Its routing check had reported
7, 28 and 54 markers in the first three strips of the die, on nets that the limits stage did not change, where
the router's own rule check reads none, so the listed electrical miss of r30 is replaced by an open routing item
whose cause has not been found.
