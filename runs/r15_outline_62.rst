r15: the specification's 62% outline
====================================

The specification asks for 62% utilization at the first placement, as a strip of about 5:1. At that size the
core is about 790 x 159 um, and the payload row and the register files block M1 to M4 over 117.6 um of its
height. Run r08 stopped there with 1.2 million router markers. We made four attempts at this outline, each
judged at global route and each aimed at the cause that the one before showed. None came near routing, so the
outline is a listed miss and the layout is closed on a larger one (run r16).

Every run used four threads, tall pick cluster, routability-driven placement and a placement density of 0.55.
The synthesized netlists are those of commit d25a131 (62a, 62b) and of the read bus, commit 3f4b626 (62c to 62e).

Attempts
--------

- 62a is the baseline: the flow of commit 45ac50f with a row channel of 18 um and a north band of 20 um, so
  that the outline keeps its 5:1 shape.
- 62b adds one tie cell per register file for the 64 mask pins. It changes the pin channels only, and the
  global figure moved with placement noise.
- 62c takes the distributed read bus (run r13), which cuts the read wires at egress from 4,096 to 1,024.
- 62d widens the row channel to 26 um and narrows the north band to 17 um, the split that the track budget in
  the plan (section Routing track budget) gives for the traffic out of the register-file halves.
- 62e opens a 58 um column in the payload row so that the two read chains meet over egress, and lowers the
  pick cluster's density to 0.40, since 62a to 62d had their worst gcells inside the cluster.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - GR overflow
     - Die over 100%
     - M2 / M4 / M6 demand
     - Worst gcell
     - WNS at CTS (ps)
   * - 62a
     - 791.2 x 158.5
     - 978,380
     - 63.9%
     - 79 / 86 / 106%
     - 580% (413.8, 54.7)
     - -363.3
   * - 62b
     - 791.2 x 158.5
     - 1,095,822
     - 68.3%
     - 84 / 90 / 112%
     - n/a
     - n/a
   * - 62c
     - 792.2 x 158.5
     - 893,067
     - 60.9%
     - 76 / 84 / 104%
     - 520% (392.2, 66.1)
     - -391.9
   * - 62d
     - 780.3 x 160.9
     - 737,286
     - 59.1%
     - 74 / 82 / 102%
     - 382% (403.6, 66.1)
     - -361.7
   * - 62e
     - 780.3 x 160.9
     - 756,933
     - 63.6%
     - 83 / 89 / 107%
     - 306% (490.2, 87.8)
     - -269.7

Cause
-----

The horizontal layers are short everywhere, not in a few gcells. M6 is the only horizontal layer left over the
macros, and its demand stays above its whole derated capacity in every attempt (101 to 107%), with M2 and M4
at 74 to 90%. The vertical layers sit at 54 to 64%. In a 5:1 strip most wiring runs east and west, and with
117.6 um of the 159 um blocked below M5 the bands above and below the macros carry it. The overflow map
(40 x 10 um bins of the congestion report) is empty over the payload row and in the west and east ends, and
full in the south band and row channel from the pick cluster to the inner edges of the register-file halves,
and in the north band east of the middle. Each attempt removed a share of the demand (the read bus about 9%,
the wider row channel another 17%), but the overflow stayed above 700,000 tracks and 59% of the die. No
placement of this netlist fits the strip's horizontal tracks.

What was not tried
------------------

- A lower aspect ratio. The single payload row needs 722 um of width (eight banks of 86.5 um and the west
  strip), so at 62% the core cannot be narrower than that, and 4.2:1 is the lowest ratio that keeps the row.
  Two payload rows would need a new floorplan and were not attempted.
- Cutting the traffic between the halves in the RTL, for example the 167 configuration bits and the 50-bit
  configuration request that cross the strip (plan, section Routing track budget). On its own that gives back
  about a fifth of the overflow at the inner edge of a half.

The figures are in ``runs.csv`` as r15-62a to r15-62e. Detailed routing was not started at this outline.
