r27: clock gates placed beside their registers
==============================================

Run r26 (``runs/r26_port_defects.rst``) left 630 of the 2,080 port registers of ``clk`` more than 50 ps from
the mean insertion delay at SS, the worst, ``u_egress.out_data_q[168]``, 172.0 ps late (own check
``own-layout``). The late registers were egress's output registers behind ``u_egress.u_gate_out``. The path
from the root to them on r26 and on r24 (SS, extracted wires):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - r24 (ps)
     - r26 (ps)
   * - Root to the leaf buffer above the gate
     - 291
     - 343
   * - Clock gate
     - 19
     - 132
   * - The gate's own tree, four levels
     - 152
     - 192
   * - Arrival at the register
     - 463
     - 668

The placer had put the gate near the logic of its enable: on r26 it stood at x = 473.7 um, 104 um east of the
leaf buffer that drives it (x = 370.0 um) and of the first branch of its own tree (x = 369.3 um), while its
512 registers span x = 316 to 553 um. The leaf's long wire gave the gate a slow input, and the gated tree
ran back west. On r26's placement 156 clock gates of 16 or more registers stood more than 20 um from the
centroid of their registers: 113 page append gates of the page manager, the 24 gates of the payload banks
(bank 0's write gates more than 400 um away), 17 of egress and 2 of the rate engines.
The skew stage sizes only buffers between a gate and its registers, and it gained 5.4 ps.

Fix
---

Before the tree is built, each clock gate of 16 or more registers that stands more than 20 um from their
centroid is moved to it and legalized, with every other cell left in place (``flow/lib/clock_gates.tcl``, in
the clock-tree stage). The gate's enable then has the longer wire, which the timing repairs after the tree
see.

Run r27 is the build of commit 38c19a4 (the RTL of commit b3fbd97), from run r26's placement, which the fix
does not touch. The same stages were first run as a study with the move in a script outside the repository,
and r27 was built again from the committed flow, in a build folder of its own that held r26's synthesis and
placement: its clock tree, global route, routed, closed and final layouts, GDS and SPEF came out byte for byte
the same as the study's.

.. list-table:: Stages of r26 and r27 at the flow's slow corner
   :header-rows: 1

   * - Stage
     - r26
     - r27
   * - Clock tree: setup, pick loop (ps)
     - +1.7, +7.1
     - +3.4, +3.8
   * - Global route: setup (ps), overflow
     - -190.6, 11,242
     - -62.3, 10,325
   * - Detailed route: setup, hold (ps)
     - +35.8, +10.8
     - +9.5, +6.4
   * - Closing and skew stages: setup, hold, pick loop (ps)
     - +35.8, +10.8, +50.6
     - +11.1, +6.4, +48.1
   * - Cells after routing (buffers), SLVT
     - 235,476 (71,686), 0.6%
     - 221,682 (57,398), 0.4%
   * - Port registers of ``clk`` beyond 42.6 ps from the mean (skew stage), worst
     - 736, +177.5 ps from 543.7 ps
     - 0, +38.4 ps from 462.3 ps

The clock tree has 14,000 fewer buffers, the mean insertion delay falls by 81 ps, and the skew stage finds
nothing to size. Setup at the flow's slow corner is 24.7 ps less than on r26, because the gates' enables
now have long wires.

Own checks on r27 (``make own-layout``): every port register of ``clk`` within 38.4 ps of the mean insertion
delay of 462.3 ps at SS (bound 50 ps, the worst ``u_egress.out_data_q[18]``), 99.9 ps of skew over all 41,509
registers, 924 SLVT cells (0.4%), the pick loop at +49.6 ps at 1.000 ns (+1.6 ps at 0.952 ns before B0), and
the utilization at the first placement unchanged at 46.7%. The routed netlist is equivalent to the RTL
(``make equiv-route``).

B0 on r27
---------

``make eco`` on r27 (commit 38c19a4, five rounds):

.. list-table:: A0 and B0's rounds at 952 ps (``make eco-measure``, extracted wires, SS and FF)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Failing
     - Hold SS / FF (ps)
     - Pick loop (ps)
     - SLVT
   * - A0
     - -36.9
     - 32
     - +28.4 / +6.4
     - +0.1
     - 0.4%
   * - round 1
     - -1.2
     - 7
     - +28.5 / +6.3
     - -0.1
     - 0.4%
   * - round 2
     - -0.1
     - 2
     - +28.4 / +6.3
     - -0.1
     - 0.4%
   * - round 3
     - -0.1
     - 4
     - +29.9 / +6.3
     - -0.1
     - 0.4%
   * - round 4
     - -2.0
     - 2
     - +23.3 / +7.3
     - +11.7
     - 0.7%
   * - round 5
     - +7.5
     - 0
     - +23.3 / +7.2
     - +11.5
     - 0.7%

The own budget check (``make own-checks-b0``) counts 2,913 cells changed against A0's 221,682 (1.31%: 1,973
added, 904 resized, 36 moved), at most 0.90% in a round (round 3's hold buffers), and 1,594 SLVT cells (0.71%).
The pick loop keeps +11.7 ps at 0.952 ns on B0's extracted layout. B0's netlist is equivalent to the RTL
(``make eco-equiv``).

Sign-off
--------

No whole run of the sign-off command has been made on r27 or on its B0. The partial runs and their lines
are in ``runs/r27_signoff_partial.txt``. On r27, structure, equivalence, placement, grid, gate-level
simulation, macros, electrical, parasitics, corners, slack, power and LVS passed. Its timing reports read setup
+36.8 ps at SS, +161.8 ps at TT and +221.2 ps at FF and hold +27.9, +19.7 and +2.6 ps. On B0, the frozen check
passed, and its timing reports read setup +8.3, +136.5 and +191.0 ps and hold +23.4, +15.5 and +3.4 ps at
952 ps, and its corners, parasitics, slack and electrical checks passed. The other checks of those runs
(clocks, sdc, constrained, exceptions and IR drop on A0, DRC on r27 and clocks on B0) were stopped before
their end, so the port-register skew of r27 rests on the own check above.

A run of CI's flow steps (synthesis to the routed netlist's equivalence, with the router's limit of 600 s)
from a clean clone of commit ab696b1 passed every step, with the closing stage at +24.0 ps setup and +6.2 ps
hold: the shorter limit changes the routed result, as it did before.
