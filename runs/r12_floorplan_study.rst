r12: opening the south band
===========================

Run r11's router markers and its global-route overflow sat in the south band, where the register files, the pick cluster and egress share a 34 um strip under a closed payload row. Congestion there was nearly all horizontal (45,056 of 46,935 overflowing tracks in r11's congestion report), and two thirds of the die above the payload row's west end held almost no cells. We tried the changes below on the RTL of commit d25a131 with the synthesized netlist of r11, judging each at global route. Every run used four or six threads with the outline of r11 (955.9 x 239.2 um of core). Placement gave the same global-route figures at four and six threads (S6).

The settings are in ``flow/hemstitch_rrs/setup.tcl`` and can be given on make's command line (``PAYLOAD_SPLIT``, ``PICK_TALL``, ``PIN_KEEPOUT``, ``ROUTABILITY_DRIVEN``, ``PLACE_DENSITY``). They are off by default, so ``make`` still builds r11's floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against r11
     - GR overflow
     - Pick loop at CTS (ps)
     - WNS at CTS (ps)
   * - r11
     - none
     - 107,155
     - n/a
     - -63.1
   * - S1
     - payload banks 0 to 3 moved west, leaving a 234 um column open in the middle
     - 150,753
     - +3.8
     - -5.7
   * - S2
     - routability-driven placement
     - 74,217
     - -3.8
     - -152.5
   * - S3
     - S1 and S2
     - 31,332
     - +6.1
     - -83.6
   * - S4
     - pick cluster over the south band and the row channel (89.5 x 67.8 um), egress pins beside it
     - 57,848
     - +38.9
     - -115.0
   * - S5
     - S3 and S4
     - 18,692
     - -11.9
     - -83.6
   * - S6
     - S5 with a placement density of 0.5
     - 18,461
     - +12.6
     - -9.4
   * - S7
     - S6 with the register-file halves ending at the open column's edges
     - 19,867
     - +35.1
     - -53.3
   * - S8
     - S7 with a 3 um soft keep-out in front of every register file's pins
     - 20,486
     - +32.7
     - -16.6

Alone, the open column made things worse: ingress and its pins moved into the column, and the overflow moved west of it. Together with routability-driven placement it let the central logic spread north, and with the tall pick cluster the overflow fell to a sixth of r11's. What is left lies beside the context slices' register files next to the middle.

Detailed routing
----------------

S6 and S8 went on through detailed routing with the route stage of the flow (router limit 2,400 s). Both stopped improving within ten minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - Wiring faults
     - WNS at route (ps)
     - Hold at route (ps)
   * - r11
     - 8,513
     - 23
     - -518.0
     - -14.5
   * - S6
     - 5,221
     - 11
     - -393.8
     - -37.6
   * - S8
     - 4,606
     - 7
     - -445.2
     - -61.7

In S6 the middle of the die routed without a marker. Of its markers in the south band, 4,941 lie within one micron of a register file's pin edge, most of them corner spacing, end-of-line and shorts on M4 between the pin's wire and the macro's own M4 supply stripes, which end 24 nm from the pins. They gather at a dozen macros (882 at ``u_context.u_slice_gen[3].u_word_b`` alone) while others have none, and their count does not follow the position of the M5 straps over the macros. The soft keep-out of S8 took off about a tenth. Pin access at these edges is the open problem of the layout, and no run here reached the point where the route stage repairs timing on extracted wires.

The finish stage on S6 reads setup +76.8 ps, hold -63.0 ps and the pick loop +161.9 ps on its own extraction, which allows the shorts. No sign-off run was made on S6 or S8.
