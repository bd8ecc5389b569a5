r33: a faster pick loop, as a patch
===================================

B0 needs the pick over the full map to finish in one cycle at 0.952 ns, and on r30 the own check reads the loop
at -44.7 ps there. We read the loop's paths on r30's placement (ideal clocks, the flow's placement estimate) to
find where its time goes. By startpoint, at 1.000 ns:

.. code-block:: text

   has_data_q -84.3   rate_ok_q -82.4   enabled_q -76.0   group_current_q -45.2
   credit_q   -35.1   multi_q    -9.7   pick_qp_q  -9.3

So the worst paths start at the map, not at the pointer. The has_data_q path has 23 cells, and its first three
(a buffer, an OR3 and an OR2) form ``eligible`` and drive its fanout, about 156 ps. Masks decoded from the
pointer would only have shortened the pointer's own paths.

Change
------

``runs/r33_pick_loop.patch`` (run r33t2) applies to the RTL of 438148a:

- ``eligible_q``, a flop per QP, is loaded with the AND of the next values of ``has_data_q``, ``rate_ok_q``,
  ``enabled_q`` and ``credit_q``. Only the pick tree reads it.
- ``group_after_q``, 32 flops, marks the groups above the pointer's group and loads with ``group_current_q``. It
  replaces the tree's compare of each group with the pointer's group.
- The pointer loads on ``any_eligible && ready_enable && below_limit_q`` rather than on ``pick_now``, so the
  enable no longer waits for ``found``. The two differ only when ``skip_last`` leaves out the last QP as the only
  eligible one, and then the search returns the pointer itself.

A first form, r33t1 (``runs/r33t1_pick_copies.patch``), also kept four copies of ``group_current_q`` and let
every reader of ``eligible`` take ``eligible_q``. Those flops came out small and drove 7 to 10 loads each, and
the final select took about 470 ps against r30's 287 ps, so it was slower than r30 at the clock tree.

Checks on the patched RTL: ``make lint`` (no warnings), ``make bench`` (12 of 12 runs), ``make bench-periods``
(12 runs at 0.952 ns, 11 at 4.8 ns) and ``make equiv`` on r33t2's synthesized netlist (equivalent) passed. The
twelve runs at 1.0 and 0.952 ns gave the same pick and round in every cycle with a pick on both RTLs (24 pairs of
traces, by a monitor bound to ``u_drr`` outside the tree). ``runs/r33_pick_proof/run`` (about 4 minutes) exposes the
flops of ``u_drr`` in both forms and proves with ABC that a reset from any two states gives an invariant between
them and that the invariant holds the unit's ports equal and carries to the next cycle, for every input. So the
ports are equal in every cycle after the first reset cycle. Two faults planted in the new form (the group mask
with >= for >, and the pointer load without ``any_eligible``) are caught, and with ``BREAK=1`` the script
fails. The proof covers ``u_drr`` at two engines, on copies without its assertion block and with
``recent_cnp_q`` written as a packed array. The synthesized netlist against the RTL of 438148a had no answer within the equivalence
check's budget of 600 s.

Layout trials
-------------

Both trials ran ``make groute`` at 4 threads on their own build folders, with the flow of commit 9a1fdeb.

.. list-table:: Flow figures at the slow corner, 1.000 ns (ps)
   :header-rows: 1

   * - Stage
     - Figure
     - r30
     - r33t1
     - r33t2
   * - Synthesis
     - cells
     - 159,829
     - 165,451
     - 164,276
   * - Placement
     - setup, pick loop
     - -97.5, -78.7
     - -55.8, -48.8
     - -0.8, +10.8
   * - Clock tree
     - setup, pick loop
     - -138.0, -26.5
     - -85.4, -50.0
     - +2.2, +2.2
   * - Global route
     - setup, pick loop
     - -231.8, -127.5
     - -153.6, -103.0
     - -199.5, -85.7
   * - Global route
     - overflow (tracks)
     - 11,718
     - 14,581
     - 12,540

At the clock tree r33t2's pick loop is the worst path of the design, and the repair stops once it reaches 0 ps,
so the gain of 28.7 ps there is a floor. A timing script on each stage's database, which reads 3 to 6 ps below
the flow, gives the loop at 0.952 ns as -77.2 ps on r30 and -50.1 ps on r33t2 at the clock tree. r33t2's worst
loop path now starts at ``group_current_q`` and runs through the last group's select, with about 113 ps of clock
skew between the map and the pointer.

Costs: 4,447 more synthesized cells and 1,056 more flops, a pick cluster 15.5 um wider and a die of 854.44 x
217.35 um, 0.9% more area than r30's. The extra overflow lies outside the cluster (3,008 against 2,195 markers
by a count of the congestion report). The paths into ``eligible_q`` and ``has_data_q`` from
``u_context.ingress_d`` fall to -51.3 and -44.9 ps at 0.952 ns at the clock tree (r30: +30.8 ps into
``has_data_q``), and the one into ``below_limit_q`` to -12.9 ps (r30: +28.6 ps).

Routed trial
------------

r33t3 took r33t2's global route on through the flow of commit e8116f6 (the limits stage included), at 4
threads:

.. list-table:: r33t3 against r30 and r32 at the flow's slow corner, 1.000 ns (ps)
   :header-rows: 1

   * - Stage
     - r30 or r32: setup, pick loop, markers
     - r33t3: setup, pick loop, markers
   * - Route
     - -49.2, -12.7, 0
     - -32.6, -11.4, 72
   * - Close and skew
     - +0.7, +0.7, 0 (r30)
     - -11.3, +8.9, 300

The route stage's repair ran out of its time at 4 threads and left 72 router markers, and the closing stage's
reroute left 300. On that layout the limits stage found 155 nets over their slew limit, against 23 on r30, and
its splits left setup at -109.4 ps and hold at -145.4 ps, so the run was stopped there. On the routed layout the
loop reads about 8 ps better than r30's, where B0 needs about 45 ps, and the rest of the design is slower.
Nothing here was timed at 0.952 ns on a routed layout, and no own check or sign-off run was made on these
trials. Each form was laid out once, and placement varies between netlists by more than the RTL explains. The
patch is not in the RTL.
