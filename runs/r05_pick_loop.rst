r05: pick loop closed at placement
==================================

r04 left the pick loop at -163 ps after placement. Its 23 logic levels began with a 32:1 indexed read that picks the pointer's group, and ended with the grant-ahead compare ``ahead_q < GRANT_LIMIT``. Commit df07db8 keeps the pointer's group also as a registered one-hot, which the priority tree uses as an AND-OR select, and makes the limit check one flop computed from the next count. The first attempt, with every mask registered, moved the decode to the loop's end and gained only 2 ps in unit synthesis, so we kept the smaller change. The same commit copies the configuration globals into a register at each engine and gives each ready port its own copy of the enable register.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (4448fea)
     - r05 (df07db8)
   * - WNS (ps)
     - -163.0
     - -122.7
   * - TNS (ns)
     - -20.1
     - -14.4
   * - Pick loop at 1.000 ns (ps)
     - -163.0
     - +22.4
   * - Worst hold, ideal clocks (ps)
     - +23.2
     - +24.7
   * - Synthesized cells
     - 131,964
     - 128,189
   * - Placed cells
     - 165,219
     - 162,803

The pick loop at 0.952 ns was not measured in r05. Taking the 48 ps shorter period alone, it would read about -26 ps, which the B0 ECO must recover by sizing and placement.

The worst paths now:

::

  tx_tready (input port clocked by clk) -> u_egress.head_q[2]           -122.65  VIOLATED
  u_context.u_slice_gen[1].u_slice.w_q[11] -> u_context.lookup_q[19]    -118.76  VIOLATED

``tx_tready`` arrives 400 ps into the cycle at the middle of the south edge and feeds egress's queue head logic directly. The planned fix is a register on ``tx_tready`` at the port, with the output skid buffer deep enough to cover the extra cycle. The context path is r04's slice-to-lookup path, whose fix is to register each slice's lookup request before the 8:1 selection.

The testbench gave eleven of twelve runs as before (``single_qp`` fails and is listed), and ``make ci`` from a clean clone of commit 174550c passed all nine steps in 8 min 51 s.

A clean clone of commit 0c17e2c, which has the same RTL and flow as df07db8, repeated r05's placement figures exactly in ``make ci`` (9 passed, 0 failed, 8 min 11 s).
