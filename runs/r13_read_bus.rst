r13: distributed payload read bus
=================================

Cause
-----

Egress gathered the read registers of all eight banks into one AND-OR (``bank_read_data[7:0][511:0]``), so up to 4,096 read wires ended at egress, 2,048 from each side, next to the 512-bit write bus. At the specification's 62% outline (die 807.3 x 165.2 um, core 802.9 x 160.9 um, run r08) the core is about 161 um tall, and M1 to M4 are blocked over 117 um of it by the payload macros and the register files. The gathered read data alone then takes most of the horizontal tracks that the power grid and the router's reserve leave. Run r08 at that outline stopped with about 1.2 million router markers, and the global route of run r11 had 45,056 of its 46,935 overflowing tracks horizontal, in the south band.

Change
------

The mux is replaced by a read bus that runs along the payload row (plan, section Payload read bus):

- Each bank registers its ``read_valid`` twice and uses the second flop, ``read_select_q``, as its select. It is the same signal as the mux's old select ``t2_bank_q``, taken two cycles after ``read_valid`` in egress.
- Each bank ORs its read register, ANDed with the select, into the bus that passes through its pin channel. Banks 0 to 3 form a chain from the west end and banks 7 to 4 a chain from the east end.
- Egress ORs the two chain outputs into the landing beat. Nothing else in egress changes, and the ports, ``GRANT_TO_BEAT`` and every latency stay as they were.

The far bank's path still fits in one cycle. The plan derives about 851 ps for 550 um of buffered wire with the seven gates of the path, the clock skew and the clock derate, which leaves 149 ps at 1.000 ns and 101 ps at 0.952 ns, so no pipeline register was added. At every cut across the strip the read data now takes 512 horizontal tracks instead of up to 2,048.

Results
-------

Synthesis ran with ``make synth THREADS=4`` on commit 3f4b626, and on commit 45ac50f for the figures before. The unit figures come from the same synthesis script with ``SYNTH_TOP`` set to ``rrs_egress`` or ``rrs_payload_bank``, on the same two commits, at two threads and without port constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (45ac50f)
     - After (3f4b626)
   * - Synthesized cells
     - 130,749
     - 131,811 (+1,062)
   * - Registers
     - 39,738
     - 39,746 (+8)
   * - Area with macros (um2)
     - 74,005.3
     - 74,105.2
   * - ``rrs_egress`` alone, cells (registers)
     - 8,544 (3,023)
     - 7,009 (3,015)
   * - ``rrs_payload_bank`` alone, cells (registers)
     - 2,668 (1,557)
     - 3,179 (1,559)
   * - Read wires into egress
     - 4,096
     - 1,024

Egress loses the 8:1 mux and gains one 512-bit OR (-1,535 cells alone), and each bank gains one AND-OR stage of 512 bits (+511 cells alone). In the flat design the end banks see a constant zero on their bus input, and the whole design grows by 1,062 cells, 0.8%.

Checks on commit 3f4b626:

- ``make lint``: clean.
- ``make bench``: the twelve runs pass, with 1,000 beats per kcycle in and out and 11 cycles from CNP to grant. The same runs with seed 2, and with seed 1 at 0.952 ns, pass too.
- ``make fourstate``: passes.
- The sign-off command's lock, design, bench, mutants and coverage groups (``-j 4``): all pass. Coverage is 99.6% of lines and 98.7% of branches, and 28 of 30 mutants and 20 of 20 control mutants are caught. Both survivors are equivalent at the ports (testbench notes, Coverage and mutants).
- ``make equiv`` on the synthesized netlist: equivalent, 10,934 compare points with the 48 macros compared at their pins.

Two faults planted in copies of the RTL show that the testbench sees the bus. With each bank's select taken one cycle early (``read_valid_q``), and with the east chain cut at bank 5, all twelve runs fail on the payload bytes at the port.

Not measured
------------

Placement, the clock tree and routing were first run on this RTL in runs r15 and r16. Synthesis merged the chains there until commit 0190f5b kept them; with the chains kept, global-route overflow fell from 10,384 to 1,926 tracks at r11's outline and from 60,069 to 4,616 at 45% (``runs/r16_routable_outline.rst``).

.. list-table::
   :header-rows: 1

   * - Layout figure
     - Before
     - After
   * - Router markers at the 62% outline
     - 1,204,110, router stopped (run r08)
     - not yet measured
   * - Global-route overflow at the outline of run r11
     - 107,155 tracks (run r11)
     - not yet measured
   * - Horizontal share of the overflowing tracks
     - 45,056 of 46,935 (run r11)
     - not yet measured
   * - Router markers at the outline of run r11
     - 8,513 (run r11)
     - not yet measured
