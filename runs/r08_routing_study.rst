r08 to r11: the first routed pass and the outline it needs
===========================================================

Run r08 took the placed design of r05 on through the clock tree, global routing and detailed routing, at the outline of the plan (62.1% utilization at the first placement, core 802.9 x 160.9 um). It did not route. We then changed the floorplan in three steps, each judged at global routing and in the first iterations of detailed routing, in separate build folders at five threads each.

What r08 showed
---------------

- The clock tree came out at 417 to 461 ps of insertion delay with 45 ps of skew at the slow corner. Each macro clock pin got a leaf of its own, with arrivals of 431 to 476 ps, so the macros hang on the register tree and not on a tree of their own. We first took the macro clock pins off before the tree and joined each to the nearest register leaf afterwards, as is usual with the stock tree builder. Here that left 2.6 ns edges on far leaves, because the east groups have no ungated leaf nearby, so it was dropped.
- Hold repair after the tree added 21,543 buffers, most of them on macro inputs (50 ps hold at every corner). Freeing the kit's delay cells (``HB*xp67``) brought the count down to about 16,000.
- Global routing left 47% of the die over what detailed routing can fill, up to 438% at the exits of the register-file channels in the south band. Repair on the congested global routes then saw -1.3 ns and grew the design to 213,858 cells. The detailed router stopped after its first pass with 1,204,110 violations.

The router's own lines are quoted in ``tools/README.rst`` (Traps met).

The total demand was 67% of the routing resources, with M6 at 90%. Over the macros only M5 to M7 are free, and the register files and the payload row form a wall from y = 2 to 124 um. Every wire between the register-file groups and the middle of the strip therefore runs east and west on M6 or in the thin bands above and below the macros.

Changes
-------

- Global routing no longer repairs timing on congested estimates. Setup and hold are repaired after the clock tree and again on extracted wires after detailed routing.
- Cell rows between the register files and the payload row (``row_channel``), for the traffic that leaves the register-file channels.
- Each engine's eight state macros form the two outer groups of its half, and the context slices take the four groups next to the middle. With two engines each engine used to span four groups, so its 1,136 state wires ran along the whole half.
- A lower utilization and an aspect ratio of 4.

Study
-----

The figures are global-route overflow (tracks), the share of the die above what detailed routing can fill, and the violations after each of the first iterations of detailed routing. Runs before r10 use the RTL of commit df07db8, the later ones that of commit d25a131.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Aspect, row channel
     - Overflow
     - Die over
     - Detailed route violations by iteration
   * - r08
     - 62.1%
     - 5, none
     - 361,369 (after repair)
     - 47%
     - 1,204,110, stopped
   * - r09 u62
     - 64.3%
     - 5, 10 um
     - 469,273
     - 48.8%
     - not run
   * - r09 u50
     - 51.9%
     - 5, 10 um
     - 464,633
     - 36.3%
     - not run
   * - r09 C
     - 52.9%
     - 4, 20 um
     - 320,425
     - 31.8%
     - 845,665, stopped
   * - r09 A
     - 47.6%
     - 5, 20 um
     - 266,035
     - 21.1%
     - 555,040, 320,234, 212,596
   * - r09 B
     - 42.3%
     - 4, 25 um
     - 232,954
     - 19.4%
     - 529,109, 263,794, 119,774, 77,847, 62,610
   * - r10 E
     - 42.2%
     - 4, 35 um
     - 193,074
     - 15.6%
     - 451,920, 183,179, 100,877, 63,169, 55,968
   * - r10 D
     - 38.0%
     - 4, 35 um
     - 171,778
     - 14.2%
     - 431,720, 143,962, 48,230, 32,419, 24,646
   * - r10 G
     - 42.1%
     - 4, 35 um, engines outside
     - 153,940
     - 13.7%
     - 399,025, 154,551, 75,218, 46,113, 38,362, 19,778
   * - r11
     - 35.9%
     - 4, 35 um, engines outside
     - 107,155
     - 9.6%
     - 97,308, 63,809, 11,376, then 10,183 when the router stopped (``runs/r11_first_routed_layout.rst``)

Run r11 took G's floorplan at 34% of the synthesized netlist and is the layout that went on to GDS. Lowering the utilization alone moved the overflow little, since the hot spots stay at the register-file channels. The row channel and the new order of the groups moved it most. Regrouping also took the setup WNS after the clock tree from -124.7 ps (E) to -59.8 ps (G) and cut the wire demand by 6%.

Not checked
-----------

Runs A, B, D, E and G were stopped once the trend was clear, so their last counts are not final. The utilization is that of the first placement for r08 and the two u runs, and that after the clock tree, about one point higher, for the others, whose placement figure was not kept. The study changed one or two settings at a time and covers no other aspect ratio or group order.
