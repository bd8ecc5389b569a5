r16: the read bus in the layout, register-file pin access, and the outline that routes
======================================================================================

With the 62% outline out of reach (run r15), we looked for the smallest outline that routes clean, starting
from the settings of study S6 (run r12) at r11's outline, and fixed two causes on the way. All runs used four
threads and a router limit of 15 minutes, and each was judged at global route before its detailed route.

Register-file pin access
------------------------

Run 35a added one tie cell per register file for its 64 mask pins (the synthesized netlist tied each pin on its
own, so 2,048 tie cells stood in the pin channels). Detailed routing still left 2,958 markers, 2,897 of them
within 1 um of a register file, on M4 at the pins themselves (metal spacing, end of line and end-of-line
keep-out against the macro's own M4 supply stripes, 24 nm behind each pin). They sat at seven macros only,
with a marker at nearly every pin of each, and none at the other 25. The M5 straps were not the cause (no
correlation with their distance to the pin edge). The cause is where the pins fall on the M3 and M5 track
grids: taking each pin's x modulo 144 nm (the common period of the 36 nm M3 and 48 nm M5 pitches), the
macros at 18 (west-facing) and 10 or 106 (east-facing) routed clean in every run, and the east-facing ones at
58 failed in every run but one, with 70 to 226 markers each (runs 35d and 35e). A first fix on the M5 grid
alone (35d) cleared the west-facing failures and left the 58 class.

The floorplan now moves each back-to-back pair east by less than 144 nm, so that every west-facing pin sits at
18 and every east-facing pin at 10 (commit 9054ee0). Run 45b, the first with it, has no marker at a register
file.

The read bus kept through synthesis
-----------------------------------

Synthesis of commit 3f4b626 merged the eight banks' AND-OR stages of the distributed read bus (run r13) into
one tree per bit, so runs 35a to 35d still gathered the read data in one place. Commit 0190f5b holds the
chain's nets in synthesis, which costs 4,334 cells (136,145 in all) for one AND-OR per bank and bit. At r11's
outline global-route overflow fell from 10,384 tracks (35d) to 1,926 (35e), and at 45% from 60,069 (45a) to
4,616 (45b).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Change
     - GR overflow
     - Router markers
     - Setup / hold / pick loop at route (ps)
   * - 35a
     - 956.0 x 239.5
     - S6 settings, mask ties
     - 13,317
     - 2,958 (17 wiring faults)
     - -310.8 / -22.3 / -29.8
   * - 35b
     - 956.0 x 239.5
     - row channel 60 um
     - 13,643
     - not routed
     - -149.4 / -10.0 / -87.4 at global route
   * - 35d
     - 956.0 x 239.5
     - 35b, pick density 0.45, pins on the M5 grid
     - 10,384
     - 264
     - +1.6 / +10.1 / +2.3
   * - 35e
     - 957.2 x 239.5
     - 35d, read bus kept as a chain
     - 1,926
     - 609, all at four east-facing macros of the 58 class
     - +6.4 / +10.1 / +15.5
   * - 45a
     - 831.0 x 208.2
     - 45% at 4:1, row channel 55 um, read bus merged
     - 60,069
     - not routed
     - -674.0 / -58.1 / -118.6 at global route
   * - 45b
     - 831.9 x 208.4
     - 45a with the read bus kept and the pins on both grids
     - 4,616
     - 4 (0 wiring faults)
     - -120.8 / +5.4 / -77.6
   * - 55a
     - 798.6 x 177.7
     - 55% at 4.5:1, row channel 40 um
     - 27,472
     - 834 after the first detailed route, 74 to 182 in the repair rounds (stopped after round 4)
     - -352.5 / -41.7 / n/a at round 4

The router's markers were counted from its report (route stage's ``drc`` figure); the timing figures are the
flow's, on its own extraction after the routed repair, and are not yet correlated with the sign-off command.

Outcome
-------

- 45b's settings are the flow's defaults (commit f570c61): 45% of the synthesized netlist at 4:1, a 55 um row
  channel, the payload row open in the middle, a tall pick cluster at 45% density and routability-driven
  placement at 0.5. Its die is about 836 x 213 um (177,900 um2), against the specification's limit of
  133,400 um2, so the outline stays a listed miss.
- The routed repair could not close setup at 45% (it kept 43 resizes and four buffers and gave up, finding
  the wires crowded). The failing paths are in egress (a read of ``head_q`` into a queue slot's clock-gate
  enable, -120.8 ps), the page manager (-94.8), a reset-synchronizer output to ``rx_rsp_valid`` (-81.7), the
  context (-79.0) and the pick loop (-77.6). At r11's outline (35d, 35e) the same flow met setup.
- 55a, at 55% (a die of about 803 x 182 um, still over the limit), neither routed clean nor came near setup,
  so no outline between 45% and 62% was tried further.

Run r17: the defaults from a clean build
----------------------------------------

Run r17 is ``make finish`` at commit f570c61 with eight threads, from synthesis on (136,956 cells, the rate
engine's refill fix included). It did not repeat 45b: placement of the new netlist left 13,911 tracks of
global-route overflow (45b: 4,616), gathered at the inner edge of the west register-file half (x = 200 to
280 um) from the south band up to the payload row. The first detailed route left 637 markers and the routed
repair's reroutes brought them to 44, then ran for 52 minutes in all, which led to the repair's time limit of
commit 9ba7220 (the route stage of r17 ran before it).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Pick loop (ps)
     - Note
   * - Clock tree
     - -53.7
     - +9.8
     - -19.3
     - estimated wires
   * - Global route
     - -405.2
     - n/a
     - -143.8
     - 13,911 tracks of overflow
   * - Route, after the repair
     - -341.0
     - +0.1
     - -93.6
     - router's extraction, 44 markers, 0 wiring faults
   * - Finish
     - +18.2
     - -56.2
     - +134.0
     - extraction despite shorts, see below

The finish stage's extraction reads 359 ps better than the route stage's on the same wires. It is the
extraction that tolerates the layout's shorts, and it was already optimistic on study S6 (+76.8 ps against
-393.8 ps). No figure of the finish stage is quoted as closure.

The worst paths at the route stage are a page-manager search (``found_q`` to ``page_found``, -341.0 ps), a
context register-file read into its slice (-280.5 ps) and the read bus from bank 0 to egress (-185.7 ps on
259 endpoints, the far bank of the west chain, whose budget in the plan left 149 ps).

The track shifts of the register-file pairs narrowed eight channels of r17 to 15.97 um, under the 16 um that
the floorplan check asks for (their rows, 13.97 um long, were closed to cells). Commit 874f31a gives each
channel 144 nm more, so r17's layout is not what the flow of that commit builds. The CI run of that commit
places and routes it.

Correlation with the sign-off command
-------------------------------------

``signoff run --only slack,electrical`` on r17's finished layout (``runs/r17_slack.txt``) reads setup -325.0 ps
at SS, 16 ps better than the route stage's -341.0 ps with the same worst path (a page-manager search), and hold
-1.2 ps at FF against the route stage's +0.1 ps. The finish stage's +18.2 ps is 343 ps off, so only the route
stage's extraction is a flow figure to close by. The 10 ps that the two should agree within is not yet met.
The command also shows what the flow's reports did not: a context register-file read of slice 0 that misses
by 239 ps at TT and 217 ps at FF, so its delay is wire, and 9 outputs of ``u_event_rx`` over the west port's
budget by up to 74 ps.

CI's flow of commit 874f31a, on a clean clone with the router's 10 minutes for the first route and 10 for the
repair's reroutes, reached 16,898 tracks of overflow, 126 router markers, 18 wiring faults, setup -455.8 ps and
hold -45.6 ps at the route stage (904 s), and its routed netlist was proved equal to the RTL. Those figures
stand in ``signoff/pending`` beside r17's.
