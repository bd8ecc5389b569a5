r11: the first routed layout and its whole sign-off run
=======================================================

Run r11 is the RTL of commit d25a131 through every stage, on the outline chosen in ``runs/r08_routing_study.rst`` (4:1, 34% of the synthesized netlist, engines' state in the outer register-file groups, a 35 um row channel). It was built with ``make groute route UTILIZATION=0.34 ASPECT=4 ROW_CHANNEL=35 THREADS=5``, the settings that commit ae1c0fe made the defaults, and the finish stage of commit a9b6820. Placement is repeatable across thread counts here: a second placement at 8 threads gave the same summary and the same scan chains. The whole sign-off run used ``signoff run signoff/hemstitch_rrs.toml -j 2`` on the final DEF and GDS.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Other
   * - place
     - 158,086
     - +13.6
     - 0
     - +16.2
     - 35.1% utilization, pick loop +46.8 ps (ideal clocks)
   * - cts
     - 172,942
     - -63.1
     - -1.7
     - +9.8
     - latency 293 to 607 ps, port registers within 27.3 ps of the mean
   * - groute
     - 172,942
     - -708.6
     - -630.6
     - -41.0
     - overflow 107,155 tracks, 9.6% of the die above capacity (estimates on congested routes)
   * - route
     - 172,942
     - -518.0
     - -298.6
     - -14.5
     - 8,513 router markers, 23 wiring faults, no antenna rule in the kit
   * - finish
     - 172,942
     - -19.2
     - -0.019
     - -43.4
     - extraction with the layout's shorts allowed

The detailed router went from 97,308 markers after its first iteration to 10,183 after nine minutes, then stopped and named obstructions, pins and supply wires as the places where markers do not move. Its lines are quoted in ``tools/README.rst`` (Traps met).

Of the 8,506 markers in the router's report after the repair step's reroute, 7,284 lie in the south band beside the register files (y below 36 um), 4,760 of them on M4 at the macros' pin edges, next to the macros' own M4 supply shapes. 1,627 are shorts, the rest spacing and end-of-line rules on M2, M4 and M6. No timing repair ran on the routed layout, since the router did not close.

The two timing readings of the routed layout differ widely. The route stage's reading for timing took nets with shorts as they were, and the finish stage's full extraction gives -19.2 ps, with the pick loop at +123.4 ps. Our own layout figures, timed by OpenROAD on the finish stage's SPEF, read the pick loop at -198.9 ps. Neither reading is sign-off's, which extracts the layout afresh.

Sign-off
--------

The run took the final DEF and GDS in both modes at the slow, typical and fast corners, with ``-j 2`` to stay within this machine's memory (about 24 GB in use on the machine at its peak, other runs included). That first run was stopped in its DRC check, which splits the GDS into 485 windows and checks two at a time at ``-j 2``. A second whole run at ``-j 6``, with the reserved port bits listed under ``[[allow]]`` (commit b44038e), ended after 15,994 s in SIGNOFF FAIL. Its DRC check took 74 minutes and its routing check about 2.6 hours. ``runs/r11_signoff.txt`` holds every check's line.

- Passed: lock, size, design, bench (16 items), coverage, equiv (final netlist against the synthesized one), rtl (124 of 128,807 compare points by 20,000 random cycles), crossings, gatesim (24 runs on both netlists), placement, parasitics, corners, macros, power.
- Passed in the second run too: structure, mutants, exceptions, constrained, clocks, sdc and goals. Record errored, since the run was not made with ``--record``.
- Failed in the second run: routing (the router's markers by the LEF's rules, 1,570 shorts) and drc (452 markers in 7 rules, such as 286 of M4.S.2, at the same places).
- Failed in the first run, before the reserved bits were listed: structure (24 constant outputs and 73 unread inputs).
- Failed in both: lvs (661 shorts from the router's markers), grid (8 supply pins of four ``scan_out`` buffers on no net), electrical (670 pins over the slew limit at SS, 3 over capacitance), slack (setup -470 ps at SS on 2,777 endpoints, a context register-file read into its slice; hold -18.9 ps at FF on 290 shift paths in egress).
- Error: ir, which cannot count the current of the four buffers whose supply pins are on no net.

Each failing item stands in ``signoff/pending`` with its figure. The unconnected buffers came from the scan stitch, which ran after the floorplan's global connection; the placement stage now connects new cells (commit c4c4a33).

Own checks
----------

``make own-checks OWN_STAGE=final`` on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``own_scan_shift``
     - pass: 32 chains, 5,161 ``scan_out`` bits, none wrong
   * - ``own_reset_xcheck``
     - pass on ``synth.v``; fail on ``final.v``, where chains 17 to 21 and 23 end on flops without a reset
   * - ``own_utilization``
     - 35.1% at the first placement, against the specification's 62%
   * - ``own_slvt``
     - pass: no SLVT cell
   * - ``own_clock_skew``
     - pass: 2,107 port registers within 27.3 ps of the mean insertion delay of 504.9 ps
   * - ``own_pick_loop_a0``, ``own_pick_loop_b0``
     - fail: -198.9 ps at 1.000 ns and -246.9 ps at 0.952 ns

The equivalence check of the routed netlist against the RTL (``make equiv-route``) passed.

After this run the flow gates every ``scan_out`` with ``scan_en`` (commit a9b6820). On a placement of that flow the reset check passes and the early sign-off run finds every endpoint constrained, but no routed layout of it has been signed yet.

What is open
------------

- The router's markers and shorts, which also fail the sign-off command's routing and LVS items. The register-file pin edges need room: a wider halo on the pin side, or the pins' channel kept free of cells.
- The outline: the design routes at 35% utilization, not at the specification's 62%. The west end of the payload row's band is empty in this floorplan (``doc/images/final.png``), so a centred payload row would give back area.
- Setup and hold on the routed layout, which no repair has touched yet.
