r18 and r19: repair on global routes, and a density cap over context slices 2 and 3
=====================================================================================

Cause
-----

Run r17 read -53.7 ps of setup after the clock tree and -405.2 ps on its global routes, and the flow repaired
nothing between the two: the route stage's repair on extracted wires then found the wires too crowded to gain,
and r17 ended at -341.0 ps. Three things stood behind the step from the tree to the global routes:

- Estimates. On one read-bus path of a study run (p1 below), placement's estimate gave +151.0 ps and the
  global routes -198.3 ps on the same cells: the chain's nets between banks carried 2.5 to 4.5 times the
  estimated capacitance on their global routes (8.0 fF against 23.9 fF at one net, 5.6 against 25.1 at the
  next), so the routes ran far longer than the estimate's trees.
- No repair on the routes. The setup, slew and hold misses of the routes went to detailed routing unrepaired.
- Crowding. r17 overflowed global routing by 13,911 tracks, most of them horizontal in one box over the
  register files of context slices 2 and 3 and the rows above them (x 200 to 300 um, y 0 to 100 um, summed
  from ``groute_congestion.rpt`` in 50 x 25 um bins). A net-by-net count of the box's overflowing gcell edges
  found mostly short nets of the slices and the page manager, not traffic passing through.

A second, smaller cause was a context register file's read wire left unbuffered: in r17 and in several study
runs slice 0's logic stood 320 um from its register file at x = 149 um, and the 327 um net from the macro pin
to its first gate took 840 to 893 ps at SS, since no repair buffered it.

Changes
-------

Commit b4f904b, with the procedures of commits 105ea25 and f3d08f5:

- The global-route stage repairs slew, load, setup and hold on the global routes and reroutes what changed
  (incremental global routing).
- Placement, the tree and global routing estimate wires with the kit's extraction rules.
- Repairs price 1% of the period at 20% of cell area (the die has room: 78,500 um2 free at global route),
  close every end within reach, and run at high effort with rebuilt logic kept to each cone's own leaves.
- No wire runs unbuffered for more than 120 um before routing.
- Global placement keeps cells at 35% density over context slices 2 and 3 and the row channel above them
  (191 to 311 um by 2 to 91 um in r19); the cap is taken off before legalization, since taps under it are fixed.
- ``scripts/route_overflow`` sums the overflow over the stage's last congestion report, since the repair reroutes
  after the first route's table; the first route's total is kept as ``overflow_first``.

Study at global route
---------------------

Each study run started from r17's placement or tree (g, c) or from the current floorplan (p, d), used four
threads (three for d1 and d2), and was judged at global route after its repair. Figures are the stage's own:
setup WNS and TNS at SS, hold at SS and FF, the pick loop at 1.000 ns, and overflow in tracks. Runs c2, c3, g3,
p2 and p6 are left out: a study setting was read before its default was set, so they ran without it (c3 and g3
gave g2's figures exactly), or they were stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Settings
     - Setup WNS before repair (ps)
     - WNS / TNS after (ps)
     - Hold (ps)
     - Pick loop (ps)
     - Overflow
     - Cells
   * - g1
     - r17 tree
     - repair on global routes
     - -405.2
     - -190.9 / -18,089
     - +4.8
     - -101.6
     - 12,862
     - 194,820
   * - g2
     - r17 tree
     - g1, price of area set to its default of 1.2% explicitly
     - -405.2
     - -161.0 / -20,466
     - +4.4
     - -89.3
     - 13,542
     - 194,745
   * - g4
     - r17 tree
     - g2, estimates by the extraction rules
     - -412.7
     - -131.9 / -8,347
     - +8.9
     - -55.2
     - 13,142
     - 190,664
   * - g5
     - r17 tree
     - g4, price 20%, reachable ends closed, high effort
     - -412.7
     - -127.0 / -5,023
     - +10.0
     - -90.0
     - 13,607
     - 190,360
   * - c1
     - r17 placement
     - g1, clock gates copied by the tree builder (1,331 copies)
     - -320.4
     - -149.0 / -19,644
     - +10.3
     - -108.1
     - 12,583
     - 193,518
   * - c4
     - r17 placement
     - g4 with copied clock gates (1,047 copies)
     - -245.1
     - -87.9 / -8,552
     - +9.5
     - -21.1
     - 12,726
     - 186,883
   * - c5
     - r17 placement
     - c4 with g5's repair settings
     - -188.6
     - -49.6 / -1,380
     - +10.6
     - +5.0
     - 13,135
     - 187,691
   * - c6
     - r17 placement
     - c4, wires of at most 120 um
     - -245.1
     - -128.1 / -12,471
     - +10.2
     - -33.0
     - 12,480
     - 189,479
   * - p1
     - floorplan
     - g1
     - -466.2
     - -167.5 / -32,539
     - +6.0
     - -123.5
     - 12,464
     - 197,408
   * - p3
     - floorplan
     - c4
     - -366.3
     - -212.6 / -9,449
     - +10.4
     - -5.8
     - 10,113
     - 190,786
   * - p4
     - floorplan
     - c5
     - -135.0
     - -103.1 / -1,535
     - +10.2
     - +7.4
     - 14,198
     - 188,004
   * - p5
     - floorplan
     - p3, wires of at most 120 um
     - -399.9
     - -124.7 / -24,010
     - +10.1
     - -60.5
     - 11,701
     - 191,322
   * - r18
     - synthesis
     - g5 with wires of at most 120 um (the flow's defaults then)
     - n/a
     - -198.9 / -4,937
     - +7.3
     - -41.6
     - 15,000
     - 195,089
   * - d1
     - r18's floorplan
     - r18, density cap of 35% over slices 2 and 3
     - n/a
     - -32.4 / -1,701
     - +10.2
     - +3.1
     - 3,345
     - 198,928
   * - d2
     - r18's floorplan
     - r18, density cap of 25%
     - n/a
     - -26.4 / -204
     - +10.1
     - -9.1
     - 5,633
     - 200,107
   * - r19
     - synthesis
     - d1 (the flow's defaults since commit b4f904b)
     - n/a
     - -37.6 / -977
     - +10.6
     - -15.5
     - 6,550
     - 194,871

What the study shows:

- The repair on global routes is the largest single gain (g1: -405.2 to -190.9 ps), and estimates by the
  extraction rules and the harder repair each add to it.
- Draws differ by 50 to 100 ps at equal settings (p1 against g1, p3 against c4), so only differences beyond that
  are read as real.
- The density cap cut overflow from 15,000 to 3,345 to 6,550 tracks and moved what remained east of the box,
  and took WNS at global route from -198.9 to between -26.4 and -37.6 ps.

Copied clock gates
------------------

The tree builder may copy clock gates beside their registers (the change that the plan asks for on the gates'
enable paths), and the copies gained 40 to 80 ps at global route (c1 against g1, c4 against g4). The
equivalence check (``make equiv-route``'s job, ten-minute budget) proved g5's netlist in about a minute, but
left 20,346 compare points of p4's netlist and 25,200 of c4's undecided when its budget ran out, with no
relation found between the registers; both had the copies. The flow therefore makes no copies, and the clock
gates still see the clock about 200 to 250 ps before their registers. r18's netlist at global route, without
copies, was proved equal to the RTL.

Routed results
--------------

r18 (``make route``, eight threads, with the files of commits b4f904b and f3d08f5 less the density cap) ended its route stage at
-14.8 ps of setup (TNS -121 ps, 10 endpoints in egress), hold +10.1 ps, the pick loop +12.0 ps, 87 router
markers (58 shorts) and no wiring fault, in 2,697 s. The repair on extracted wires kept two of nine rounds
(-25.1 ps after round 1, -14.5 ps after round 6). r17 ended at -341.0 ps with 44 markers.

r19 (``make finish BUILD_DIR=build/r19``, commit b4f904b) routed in 394 s with 4 router markers and no wiring
fault, at -13.0 ps of setup (TNS -99 ps), +10.0 ps of hold and +2.0 ps on the pick loop at the route stage. The
four markers were the M7 pins of ``clk`` and ``rst_n``, drawn 0.064 um wide, a width that M7's width table does
not allow; commit 6b2e0b6 draws them at 0.032 um. ``signoff run --only slack,electrical -D build=build/r19``
read setup -23.9 ps at SS on 41 of 86,706 endpoints (TNS -0.37 ns, ``rx_evt_valid`` into ``u_event_rx``), hold
+5.4 ps, no output port over its budget and no pin over a slew or load limit, 11 ps from the route stage's
setup. Its electrical check found 215 ports that meet logic with no buffer between (``dma_tdata`` and others):
the flow had never put buffers on ports, and commit 4d5825e does.

r20 (commit 6b2e0b6) routed with no marker and no wiring fault, at -13.0 ps (14 endpoints, ``rx_evt_valid``),
hold +10.5 ps and the pick loop +3.0 ps. Its own checks passed scan shift, the four-state reset on both
netlists, SLVT (0%), port-register skew (16.3 ps against 50) and the pick loop at 1.000 ns (+3.1 ps on the
extracted layout); the pick loop at 0.952 ns read -44.9 ps. A whole sign-off run on r20 stopped early: the
netlist that sign-off writes from the layout could not be read by its rtl, structure, crossings and equiv checks,
since each register file's mask tie and its net had one name. Commit 854e7dd names them apart.

r21 (commit 4d5825e, ``make finish picture check BUILD_DIR=build/r21``) is the layout of record. It routed in
424 s with no router marker and no wiring fault, at -52.1 ps of setup at the route stage (TNS -1.705 ns), hold
+10.1 ps and the pick loop +5.7 ps, with 212,000 cells (48.8% of the core) after routing. The port buffers cost the
west ports: the worst paths are ``rx_evt_valid`` into 68 of ``u_event_rx``'s head registers (-52.1 ps) and 8 of
its reply registers to ``rx_rsp_data`` (-34.0 ps). On the first, the port's budget leaves 500 ps of the period,
and the valid then fans out through 16 stages of inverters, gates and buffers (436 ps) to the enables of the
whole head register. Everything else is within 11 ps. The floorplan check passed 13 of 13.

A whole sign-off run with ``--record`` on r21 (``-j 4``, started 03:03 UTC) was stopped before it finished:
its drc check runs window by window at about 4 minutes a window, 370 windows in all. By 04:10 UTC it had passed
its RTL, netlist, equivalence, power, parasitics, macro and corner checks, met every slew and load limit and every
port's buffer, and read setup -77.8 ps at SS on 192 endpoints (25.7 ps worse than the route stage, on the same
``rx_evt_valid`` paths), met at TT and FF, with hold met. Its ir check failed: static drop of 4.713% on VDD and
6.506% on VSS against 3%, both worst at register files along the south edge. The lines are in
``r21_signoff_partial.txt``.
