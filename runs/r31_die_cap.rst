r31: r30's layout in the die of runs r26 and r27
=================================================

Run r30 has a core of 846.99 x 211.95 um, 1.2% more than r27's 842.40 x 210.60 um, because the map's packet
count of commit 438148a adds cell area and the floorplan sizes the core from it at 45% utilization. With the
floorplan's margin of eight rows (2.16 um) on each side, r30's die is 851.31 x 216.27 um (184,113 um2) against
r27's 846.72 x 214.92 um (181,977 um2). Two trials tried to keep r30's layout within r27's die, with the change
in ``runs/r31_die_cap.patch`` (it applies to commit ca79acc): a cap on the die area, 181,977 um2, under which the
floorplan shrinks its core target in steps of 0.1% until the die fits, and a margin of four rows in place of
eight. Both were built from synthesis at 8 threads, with r30's netlist (159,829 cells).

.. list-table:: Trials at the flow's slow corner (ps; overflow in tracks)
   :header-rows: 1

   * - Run
     - Outline
     - Placement: setup, pick loop
     - Clock tree
     - Global route: setup, hold, overflow, pick loop
     - After skew: setup, pick loop
   * - r30
     - core 846.99 x 211.95, margin 8 rows, die 184,113 um2
     - -97.5, -78.7
     - -138.0, -26.5
     - -231.8, +10.0, 11,718, -127.5
     - +0.7, +0.7
   * - r31t1
     - core 842.29 x 210.60, margin 8 rows, die 181,953 um2
     - -30.6, -18.8
     - -93.6, -38.6
     - -232.7, -25.0, 22,936, -223.6
     - (stopped in detailed routing)
   * - r31
     - core 846.99 x 211.95, margin 4 rows, die 849.15 x 214.11 um (181,811 um2)
     - -81.6, -51.0
     - -114.2, +9.7
     - -306.1, +9.5, 16,905, -135.9
     - -19.0, -19.0

In r31t1 the core lost 4.7 um of width, all of it from the open column that holds the pick cluster, and 1.35 um
of height from the north band. By a 50 x 25 um count of the congestion report, its overflow doubled in the
cluster's south half (x = 350 to 450 um, y below 75 um: 17,251 tracks against 7,180 on r30). Its detailed
routing reached 0 markers; it was stopped in the route stage's repairs, because a second run had been started
in the same build folder, so it has no timed result after routing.

r31 keeps r30's core and moves it 1.08 um towards the die's origin, with every port on the new die edge. Its
placement and clock tree read better than r30's, but global routing overflowed by 16,905 tracks, again mostly in
the cluster's south half (11,614), and after the route stage it read -24.3 ps setup and -19.5 ps on the pick
loop. The closing stage changed one cell (-20.7 ps): its sizing found no step that paid at its price of 20% of
area for 1% of period, with 80,962 um2 free. At a price of 60% (r31a, the closing stage alone on r31's route
stage at 3 threads) it changed 33 cells and ended at -21.4 ps, with the pick loop at -12.2 ps; the price cannot
be set above 100. The worst paths then lie in several units: the context's lookup (-21.4 ps), a slice's word
read (-14.2 ps), rate engine 1 (-13.6 ps) and the page manager's search (-12.7 ps). After the skew stage r31
reads -19.0 ps setup and -19.0 ps on the pick loop, hold +9.9 ps, and port skew 51.0 ps, over the 50 ps
bound, and the floorplan check fails its register-file item: it finds no register file's lower edge on the
core's lower edge, which was not looked into.

So neither trial keeps r30's timing in r27's die. r30 and r31 have the same core and cells and differ by a
1.08 um shift, so their spread (+0.7 against -19.0 ps after the skew stage) is that of the build's sensitivity to
placement (README, Open items), not of the die. The layout of record stays r30, with its die 1.2% above r27's.

Slew misses of the route stage (study r30s)
--------------------------------------------

The whole sign-off run on r30 fails the electrical check on max slew at every corner. The flow's own report
after the route stage lists the same pins: 25 inputs of buffers that the route stage's repair on extracted wires
added, up to 89.7 ps over Liberty's 320 ps at SS (``wire514591/A``, 409.7 ps). The sign-off command's SS timing
reads the worst at ``wire514652/A``, 378.7 ps; at TT it reads 373.9 ps and at FF 377.0 ps, so these are
resistive wires, not weak drivers. A slew and load repair with a margin of 5% of each limit, ahead of the
closing stage's sizing (``tools/studies/r30s_close_limits.patch``), was run on r30's route stage: it changed or
added 351 cells, and after the new nets were routed 60 pins were over the limit (worst 528.2 ps), setup fell to
-110.3 ps and hold to +2.9 ps. The repair times new nets by estimate, and the routed wires came out longer. So
the misses stay open (``signoff/pending``); a repair that routes and times its own new nets, as the route stage's
repair does, with a slew margin, is the next thing to try and was not run.

A margin for the route stage's own repair (study r30m, ``tools/studies/r30m_route_margin.patch``) asks it for
10% of each slew and load limit in hand. Run on r30's global route with the route, closing and skew stages at 4
threads in place of 8, the repair again stopped with limits broken: 22 buffer inputs over 320 ps after the route
stage, worst ``wire515227/A`` at 376.4 ps in the flow's SS timing. Its timing came out far from r30's: +11.2 ps
setup, +10.1 ps hold and +18.7 ps on the pick loop after the route stage, where neither the closing stage nor
the skew stage changed a cell, with port registers within 36.2 ps of the mean. The margin and the thread count
changed together, so the run does not tell which one moved the timing; it adds to the build's spread of about
20 ps seen between r30 and r31. No sign-off run was made on it.
