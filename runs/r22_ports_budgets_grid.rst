r22: late port handshakes off the enables, port budgets from the built tree, a denser M7 and M8 grid
===================================================================================================

Run r22 is the flow's defaults at commit 017c4f0 (RTL at e0e72a9), built with
``make finish picture check BUILD_DIR=build/r22 THREADS=8``. Its three changes each answer a finding of the
whole sign-off run on r21 (``runs/r21_signoff_partial.txt``).

Causes
------

Setup at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off timed r21 at -77.8 ps at SS. Grouped by start and end from its SS report of the functional mode
(``timing/func/SS/sta.tsv``), the endpoints within 30 ps of failing were:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints within 30 ps
     - Worst (ps)
   * - ``rx_evt_valid``
     - ``u_event_rx.head_q``
     - 44
     - -77.8
   * - ``rx_evt_valid``
     - ``u_event_rx.tail_q``
     - 44
     - -44.4
   * - ``tx_tready``
     - ``u_egress.out_data_q``
     - 220
     - -20.6
   * - ``dma_tvalid``
     - ``u_ingress.skid1_q``, ``skid0_q``
     - 100
     - -18.3
   * - ``tx_tready``
     - ``u_egress.head_q``
     - 10
     - -11.3
   * - ``u_context`` slices
     - ``u_context.lookup_q``
     - 18
     - -2.5

Every large group is a late handshake input that enables a wide register. ``rx_evt_valid`` enabled the 52-bit
head and tail entries of ``u_event_rx`` (16 cells from the port's buffer to an entry's D pin in r21's route
stage, most of them a buffer tree); ``dma_tvalid`` enabled the two 588-bit skid entries of ``u_ingress``; ``tx_tready`` selected the
512-bit data of egress's output register between the skid and the landing beat. A west port leaves 500 ps
inside the block and a north or south port 600 ps, and a tree to several hundred enables takes most of it.

The flow read these paths 23 to 26 ps better than sign-off. Port budgets count from the mean clock arrival at
the registers, and the SDC picks the register that stands at that mean from whatever parasitics are loaded
when it is read. Every stage read the SDC before estimating a wire, so the flow's reference was a register
clocked 443.6 ps after the edge at SS, against 467.1 ps for sign-off's on the extracted layout (both from the
path of ``rx_evt_valid`` to ``head_q[11]``). A probe on r21's routed database showed the move: with wires
extracted, the reference chosen at the start sat at 452.9 ps, and reading the SDC again chose one at 472.6 ps.

Static IR drop
~~~~~~~~~~~~~~

Sign-off's drop on r21 was 4.713% on VDD and 6.506% on VSS against 3%, every node over 3% on M1 and all of
them within 40 um of the south edge, at the register files of the engines and the context slices (the worst
at context slice 7's ``u_word_b``, 682.3 um, 18.7 um). The grid fed each 21.6 um of the strip through one M7
strap a net, 0.288 um wide, which reaches M8 only every 21.6 um. A register file (2 mW in 8.4 x 33.6 um, 2.6
times the die's mean density) sits up to 10.8 um along M7 from the nearest M8 strap.

Study
~~~~~

Regridded copies of r21's routed database (the grid builder run again with other M7 and M8 pitches) were timed
with the router's own static drop analysis, fed with the instance powers and M9 source straps that sign-off
used on r21. The router's analysis reads r21's drop differently from sign-off's (VSS 5.65% against 6.51%, VDD
5.82% against 4.71%), so the study ranks grids and the sign-off run on r22 gives the figure. The study's
scripts were scratch work and are not kept.

.. list-table::
   :header-rows: 1

   * - M7 pitch and width (um)
     - M8 pitch (um)
     - VSS drop
     - VDD drop
   * - 21.6, 0.288 (r21)
     - 21.6
     - 5.65%
     - 5.82%
   * - 21.6, 0.288
     - 10.8 (straps added by script)
     - 4.21%
     - 4.32%
   * - 21.6, 0.288
     - 5.4 (straps added by script)
     - 3.81%
     - 3.91%
   * - 21.6, 0.544
     - 7.2
     - 3.94%
     - 4.06%
   * - 10.8, 0.288
     - 10.8
     - 2.85%
     - 2.92%
   * - 10.8, 0.288
     - 7.2
     - 2.62%
     - 2.69%
   * - 7.2, 0.288
     - 7.2
     - 2.32%
     - 2.37%
   * - 5.4, 0.288
     - 7.2
     - 2.30%
     - 2.33%

M8 alone (no signal uses it) halves the excess at best, and the M7 pitch decides the rest; below 7.2 um it
gains nothing more. The grid builder refuses M8 straps of 1.6 um at a pitch under 6.4 um.

Changes
-------

- Commit e0e72a9, RTL. A skid entry that is free after the cycle takes the port's data whether or not a beat
  or an event comes (``u_event_rx``'s head and tail, ``u_ingress``'s two entries); the count alone says whether
  it holds one, and every reader of an entry is gated by that count. Egress's output register selects its data,
  first, last and keep on ``!skid_empty``: it loads only through ``out_fill``, which implies ``out_load``, and
  then ``from_skid`` equals ``!skid_empty``. Egress's descriptor slots are gated on ``desc_valid`` at the write
  pointer: a descriptor that bypasses the queue goes to a free slot (the queue is empty), and a full queue takes
  one only while it pops the slot (the existing assertion on overflow). ``rx_evt_valid``, ``dma_tvalid`` and
  ``tx_tready`` now reach only counts, readies, a few control flops and two clock gates. Port behaviour is
  unchanged.
- Commit 2cf5537, flow and ECO. Each stage reads the SDC again once its wires are estimated or extracted, before
  it repairs or reports (``read_budgets_on_wires``), and every ECO round and measurement does so after its
  extraction.
- Commit 017c4f0, grid. M7 and M8 straps at 7.2 um, a third of the M9 pitch, widths unchanged. M8 carries no
  signal, and the added M7 straps take about 8% of that layer's tracks, of which r21's global routing used 19%.

A first build of these changes without the descriptor-slot gating was stopped after its clock tree, which read
-14.8 ps on ``tx_tready`` into the clock-gate enables of egress's descriptor slots (the rest within 3 ps).

Tests
-----

On the RTL of e0e72a9: ``make bench`` 12 of 12 runs passed; ``make bench-periods`` 11 of 11 at 0.952 ns and
at 4.8 ns; ``make fourstate`` passed; ``make lint`` clean. ``signoff run --only lock,design,bench,mutants,coverage``
passed lock, design, bench and coverage; its mutants result is in the section Sign-off below.

Results
-------

.. list-table:: Flow figures, r21 against r22 (setup and hold at SS and FF on the stage's own estimates)
   :header-rows: 1

   * - Stage
     - r21 setup WNS / TNS
     - r22 setup WNS / TNS
     - r21 hold
     - r22 hold
     - r21 cells
     - r22 cells
   * - place
     - -19.9 ps / -0.360 ns
     - +13.8 ps / 0
     - +35.1 ps
     - +34.3 ps
     - 170,640
     - 166,991
   * - clock tree
     - -85.8 ps / -5.944 ns
     - -3.4 ps / -0.003 ns
     - +10.0 ps
     - +9.4 ps
     - 186,430
     - 181,357
   * - global route
     - -53.4 ps / -3.004 ns
     - -0.5 ps / 0
     - +10.1 ps
     - +11.0 ps
     - 198,535
     - 190,396
   * - route
     - -52.1 ps / -1.705 ns
     - +7.5 ps / 0
     - +10.1 ps
     - +10.4 ps
     - 212,000
     - 196,228

r21's figures count port budgets from the early reference, r22's from the extracted one, which reads the input
paths 20 to 25 ps harder. r22 routes with 0 router markers, 0 wiring faults and no antenna finding, overflowed
global routing by 3,914 tracks (6,895 in r21), and its pick loop reads +53.9 ps at 1.000 ns at the route stage.
The clock tree stage took 187 s (681 s in r21). The worst route-stage paths are an engine's refill into its
update register (+7.5 ps), ``tx_tready`` into egress's output clock gate (+9.0 ps) and the context slices into
``u_context.lookup_q`` (+12.3 ps).

Sign-off
--------

The whole run ``signoff run signoff/hemstitch_rrs.toml -D build=build/r22 -j 4 --record --out build/signoff_r22``
started at 05:47 UTC from commit 017c4f0. Its checks up to the static drop, in the order they finished
(``runs/r22_signoff.txt`` has the run's lines):

- lock, design, size, structure, bench, coverage, grid, equiv, placement, crossings, rtl, power, gatesim, macros,
  electrical, parasitics and corners passed.
- Timing met at every mode and corner. Setup at SS +6.5 ps (``tx_tready`` into egress's output clock gate), at
  TT +149.7 ps and at FF +227.4 ps; hold +28.1 ps at SS, +19.8 ps at TT and +8.4 ps at FF; shift mode +767.3 ps
  of setup at SS. The flow's route stage read +7.5 ps and +10.4 ps, so flow and sign-off now agree within 1 ps of
  setup and 2 ps of hold, against 25.7 ps on r21.
- Static drop 1.89% on VDD and 1.98% on VSS against 3% (6.5% on VSS in r21).
- The drc check stopped early in the whole run: the build disk filled up while its 209th window ran (``deck.drc
  stopped early: no output``), an error of the machine, not of the layout. Its old pending row made the result
  OPEN. Run again on its own with the row removed
  (``signoff run signoff/hemstitch_rrs.toml -D build=build/r22 --only drc -j 6 --record --out build/signoff_r22_drc``,
  36 minutes), it passed 3 of 3 items: the deck ran on 370 of the die's 1,848 windows (a draw; ``--seed`` draws
  others), and its 285,649 markers lie in 16 rules that stock blocks break too, which the command does not judge.
- LVS passed on its merits: its only failing item is the project's pending row for shorts, which nothing fails
  under any longer. The slack, ir, routing and record checks failed the same way, on rows written for r21. These
  rows were read as the run started; they are removed since.
- mutants, exceptions, constrained and sdc passed; levels and faults had nothing to judge.
- clocks failed on its merits: clock-pin slew at TT reaches 62.3 ps against 60 ps on 65 of 39,746 clock pins
  (worst ``u_drr.credit_q[734]``), in both modes. All sit at leaves of the pick cluster on the south edge; the
  worst leaf, ``clknet_leaf_387_clk``, is a BUFx16f driving 26 registers, and reads 59.8 ps at TT on the route
  stage's extraction. The tree aims at 45 ps at SS before routing, and no stage looks at clock slew on the
  routed wires.
- goals: the die area (178,080 um2 against 133,400) stays the listed miss of the 62% outline; the bench goals met.
- The verdict was SIGNOFF FAIL (failed: routing, ir, lvs, slack, clocks, record; open: drc, goals). The run wrote
  16 figures to ``runs/signoff.csv`` (power 477.7 mW at the workload, wire length 3.235 m, setup slack 6.5 ps,
  hold slack 8.4 ps).
- With the stale rows removed, ``signoff run ... --only lvs,slack,ir,record -j 4 --record --out
  build/signoff_r22_rerun`` passed lvs (7 of 7), slack (42 of 42) and ir (2 of 2) in 70 minutes and wrote the same
  three timing figures again. routing and record were not run again; their only failing items were the removed
  rows.

One attempt at the clock slew: the tree built on r22's placement with a slew aim of 35 ps in place of 45 (a study
through a variable that the flow does not keep) read 56.1 ps at worst at TT on the route stage's extraction, but
its route stage lost 10.7 ps of setup (-3.2 ps, against +7.5 ps), so it was not taken. A second attempt kept the
45 ps aim and limited the span of each sink cluster of the tree to 25 um (an option of the tree builder, added by
hand to the clock-tree hook for the study and not committed). On
r22's placement it routed with 0 markers and 0 wiring faults, setup +6.4 ps and hold +12.9 ps at the route stage,
and its worst clock-pin slew at TT was 48.7 ps on the route stage's extraction (59.8 ps on r22's, where sign-off
read 62.3). It has had no sign-off run, so the item stays open with its figure in ``signoff/pending``; the
flow takes the option up once a whole sign-off run can judge the layout that it gives.

