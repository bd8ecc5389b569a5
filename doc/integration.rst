Integration notes
=================

hemstitch_rrs is one flat hard block in ASAP7 with its own clock tree and power grid. The chip places it between the host DMA engine on its north edge and the transmit pipeline on its south edge, joins its M9 supply straps to the chip grid, and times it either as a cell from its Liberty models or flat from its netlist, SPEF and SDC. This note gives what chip integration needs for both.

The A0 layout is still being closed, and its outline and floorplan will change. Every figure below that comes from a layout names its run. Most come from the finished study layout S6 of run r12 (record "r12: opening the south band"), which has the outline of run r11, and are not figures of the closed A0 block. The design is not signed off.

Views
-----

``make handoff`` builds the views from the finish stage's layout into ``build/hemstitch_rrs/handoff/``. None is committed. ``HANDOFF_FROM`` names another layout folder (the B0 ECO's, for one) that holds the finish stage's ``final.odb``, ``final.gds`` and ``final.spef``, and ``HANDOFF_SDC_DIR`` another folder of mode constraints. The views are then written under ``HANDOFF_FROM/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Corner and mode
     - Use
   * - ``hemstitch_rrs.gds``
     - all
     - Layout for the chip's GDS merge. The 48 macro cells are empty, because the kit has abstract views of ``fakeram7_256x256`` and ``fakeregfile_128x64`` only.
   * - ``hemstitch_rrs.lef``
     - all
     - Abstract for placement and routing: pins, the VDD and VSS straps on M9, and every layer from M1 to M9 blocked over the die.
   * - ``hemstitch_rrs.v``, ``hemstitch_rrs_pg.v``
     - all
     - Final netlist without and with supply connections, for timing and equivalence, and for LVS and power-aware simulation.
   * - ``hemstitch_rrs_pins.txt``
     - all
     - Each port with its side, layer and position.
   * - ``hemstitch_rrs_ss.spef``, ``_tt``, ``_ff``
     - one corner each
     - Parasitics for flat timing (``read_spef -path`` on the block's instance). The kit has one set of extraction rules, so the three files hold the same extraction.
   * - ``hemstitch_rrs_func.sdc``, ``hemstitch_rrs_shift.sdc``
     - one mode each
     - The block's constraints as its slow-corner session read them, without input drivers, for flat timing of the block in the chip.
   * - ``hemstitch_rrs_func_ss.lib`` and the other five
     - one mode and corner each
     - Timing model of the block as one cell, for timing the chip with the block as a black box.

Each model is written in a session of its own, with one corner's libraries and SPEF loaded, from the mode's constraints without their ``set_driving_cell`` lines. Some timers give a fast model the slow clock-to-output when several corners are loaded, and count an input's driving cell into every arc. Our router did neither on the S6 study layout (tools notes, section Traps met), but the views do not rely on that. The library's comment names the layout (with its SHA-256), the SPEF, the mode and the corner. The macros have typical views only, which every corner reads with a 10% derate, so every figure that rests on them (the minimum period, the register-file and payload paths) is an estimate.

The setup and hold checks of a model already hold the block's 5% derates, and its output arcs do not. The chip applies its own 5% derates to the block's cell as to any other, and the model then gives the flat timing at the ports within the check's tolerance.

Model check
~~~~~~~~~~~

``make handoff`` ends with ``handoff-check``, which compares every model with flat timing of the block on the same SPEF. Each timing-view session writes, next to the model, four figures for every port from flat timing: the latest and earliest input arrival that meet setup and hold, and the latest and earliest output arrival. All count from the clock edge at the clock port. A second session instantiates the model under a top with the same ports, gives every port a zero delay on its clock with the flat session's clocks, uncertainty, case analysis, loads and design-wide derates, and writes the same four figures. A figure that differs by more than 5 ps (``MODEL_TOLERANCE_PS``), that has another clock, or that exists on one side only fails the check. We chose 5 ps because it is below the 8 ps hold uncertainty. The comparison is made at zero input slew and 5 fF loads, so other slews and loads rest on the model's tables unchecked.

The resets' timing bounds are path-delay exceptions, which a model cannot hold, so these two figures are not compared. Ports with no timed path on either side (unread reserved bits, constant outputs, ``scan_en``) are counted on neither side.

``make handoff-bad-model`` copies the functional slow-corner model with the setup arc of ``dma_tvalid`` moved by 20 ps, and expects the check to fail on it. On the S6 study layout it failed with ``1 of 2706 port figures over 5 ps``.

.. list-table:: Model check on the S6 study layout (``make handoff THREADS=3`` with ``HANDOFF_FROM`` at a copy of its finished layout, commit 7126d06)
   :header-rows: 1

   * - Mode
     - Corner
     - Figures compared
     - Largest difference
   * - func
     - SS
     - 2,706
     - -2.60 ps (input setup)
   * - func
     - TT
     - 2,706
     - -2.18 ps (input setup)
   * - func
     - FF
     - 2,706
     - -1.23 ps (earliest output)
   * - shift
     - SS
     - 2,770
     - -2.60 ps (input setup)
   * - shift
     - TT
     - 2,770
     - -2.18 ps (input setup)
   * - shift
     - FF
     - 2,770
     - -1.23 ps (earliest output)

The six models and the check took 4 minutes on three threads. A timing-view session (func, SS) peaked at 2.3 GB.

On the layout of record, run r21 (``make handoff HANDOFF_FROM=build/r21 THREADS=8``, commit 4d5825e), the functional models pass at all three corners, within 1.01 ps of flat timing, and the shift-mode models fail on one port: ``dma_tvalid``'s latest and earliest input arrivals differ from flat timing by -11.18 and +12.85 ps at SS, -8.57 and +8.98 ps at TT and -6.08 and +7.24 ps at FF. Every other shift-mode figure is within 1.01 ps. Since r21 every port has a buffer of its own, and ``dma_tvalid``'s fans out through a tree, which the S6 layout did not have; the cause of the mismatch in shift mode alone has not been found, so the shift-mode models are a listed miss (``signoff/pending``, ``own_handoff_shift``).

Outline and pins
----------------

The block is a strip with its long edges north and south. The layout of record, run r21, has a die of 836.24 x 212.76 um (177,900 um2) with a core of 831.92 x 208.44 um; the layout of run r11 and the S6 study, from which the figures below come unless a run is named, have a die of 960.17 x 243.54 um (233,840 um2) with a core of 955.85 x 239.22 um. The specification's 62% starting utilization asks for a die of at most 133,400 um2 (about 807 x 165 um), which has not routed yet (run r08), so the outline will shrink.

The floorplan script puts each group of ports on its side, and the pin placer spreads them within a range. The ranges below are those of the S6 study layout, in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Layer
     - Range
   * - North
     - ``dma_tdata[511:0]``, ``dma_tkeep[63:0]``, ``dma_tuser[63:0]``, ``dma_tvalid``, ``dma_tlast``, ``dma_tready``
     - M5
     - x = 378.2 to 612.0
   * - North
     - ``clk``, ``rst_n``
     - M7
     - x = 480.08 and 481.36, the middle of the edge
   * - South
     - ``tx_tdata[511:0]``, ``tx_tkeep[63:0]``, ``tx_tuser[63:0]``, ``tx_tvalid``, ``tx_tlast``, ``tx_tready``
     - M5
     - x = 317.8 to 587.7
   * - West
     - ``rx_evt_data[63:0]``, ``rx_evt_valid``, ``rx_evt_ready``, ``rx_rsp_data[63:0]``, ``rx_rsp_valid``, ``rx_rsp_ready``
     - M4
     - y = 41.0 to 242.8
   * - West
     - ``timer_clk``, ``timer_rst_n``
     - M4
     - y = 36.8 and 37.0
   * - West
     - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - M4
     - y = 0.7 to 3.7 (``scan_in``), 99.5 (``scan_en``), 116.3 to 127.2 (``scan_out``)

Signal routing inside the block uses M2 to M7, and the abstract blocks M1 to M9 over the whole die, so the chip routes around the block and not across it.

Supply
------

The block has one supply, VDD and VSS. The grid has M1 and M2 rails, M5 and M6 straps, and a mesh of M8 and M9 straps. Its top layer is M9, whose straps are the block's supply pins: 45 straps of each net, vertical, 1.6 um wide at a pitch of 21.6 um, each VSS strap 3.2 um west of a VDD strap, from y = 2.15 to 241.39 um (S6 study layout). The chip connects to them on M9.

The sign-off command's bar for static IR drop is 5% of the supply on each net. The block's own limit is 3% (the specification's), measured with the block fed at its M9 pins, so the chip's grid and bumps down to those pins may drop the remaining 2% at most. At the typical corner's 0.70 V that is 21 mV inside the block and 14 mV above it. The block's drop has not been computed yet: the sign-off run on r11 could not count four ``scan_out`` buffers whose supply pins were on no net, and the flow has connected them since.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off command's power check on the routed layout of run r11 ran the testbench's workload (7,929.5 ns at 1.0 GHz) on the final netlist at the typical corner. The figures are estimates, since the macros' own power comes from their typical views and the specification's 8 mW per payload macro and 2 mW per register file (192 mW in all) are added to it.

.. list-table:: Power of run r11 at the workload (TT)
   :header-rows: 1

   * - Group
     - mW
   * - Macros (48)
     - 416.9
   * - Clock network
     - 20.1
   * - Registers
     - 27.5
   * - Logic
     - 17.0
   * - Total
     - 481.6

Leakage is 6.3 mW of the total, and the workload took 3,818.6 nJ.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source and use
   * - ``clk``
     - 1.000 ns (A0), 0.952 ns (B0), 10 ns in shift
     - The core clock. It enters on M7 at the middle of the north edge and reaches every register and macro but the timer domain's through the block's own tree.
   * - ``timer_clk``
     - 6.4 ns (156.25 MHz), 10 ns in shift
     - Asynchronous to ``clk``. It enters on M4 at the west edge and clocks the timer toggle flop and the timer reset's synchronizer.
   * - ``rst_n``
     - none
     - Core reset, active low, asserted asynchronously and released through a two-flop synchronizer on ``clk``. At least 4 ``clk`` cycles with ``clk`` running.
   * - ``timer_rst_n``
     - none
     - Timer reset, active low, released through its own synchronizer on ``timer_clk``. At least 4 ``timer_clk`` cycles with ``timer_clk`` running.

The minimum lengths, and what each reset clears, are in the interface specification (section Clocks and resets). Each reset input must arrive within one period of its clock, with clock latency ignored, and has no hold check. A model cannot hold that bound, so the chip keeps it in its own constraints. The models show a setup arc on each reset instead, which comes from the recovery check of the synchronizer's flops.

The block's tree delays the clock to its registers. The chip balances its own tree against the latency that the models give (the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``), because every port budget counts from the mean arrival at the block's registers.

.. list-table:: ``clk`` insertion delay at zero input slew, rising edge (models of the S6 study layout)
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Latest register (ps)
     - Mean, sign-off on r11 (ps)
   * - SS
     - 428.5
     - 559.5
     - 509.3
   * - TT
     - 333.4
     - 443.8
     - 400.9
   * - FF
     - 278.5
     - 377.5
     - 338.5

Port budgets
------------

Each port budget is the delay outside the block, counted from the mean ``clk`` (or ``timer_clk``) arrival at the block's registers. Every minimum delay is 0. The block is closed with a ``BUFx2_ASAP7_75t_R`` driving every input and a 5 fF load on every output, as the specification's limits ask. The models and the hand-off SDC leave the driver out, so the chip's own drivers count.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - ``dma_*`` (north)
     - func
     - ``clk``
     - 400
     - 400
   * - ``tx_*`` (south)
     - func
     - ``clk``
     - 400
     - 400
   * - ``rx_*`` (west)
     - func
     - ``clk``
     - 500
     - 500
   * - ``scan_en``, ``scan_in[30:0]``, ``scan_out[30:0]``
     - func
     - ``clk``
     - 400
     - 400
   * - ``scan_in[31]``, ``scan_out[31]``
     - func
     - ``timer_clk``
     - 2,560
     - 2,560
   * - every port but clocks and resets
     - shift
     - ``clk``, and ``timer_clk`` for chain 31
     - 4,000
     - 4,000

Note that ``scan_en`` is held by case analysis in both modes, so no model has an arc on it. It changes only between shift and capture, and the block's flow times it as a multicycle path of 10 core cycles. The chip must deliver it within that.

Scan
----

Every flop but the four reset-synchronizer flops is a scan flop on one of 32 chains. Chains 0 to 30 are clocked by ``clk`` and hold 1,281 or 1,282 flops each (39,733 in all, S6 study layout). Chain 31 holds the timer toggle flop, the only scan flop on ``timer_clk``. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``, and no chain mixes clocks.

To shift, the tester holds ``scan_en`` high and runs ``clk`` and ``timer_clk`` at the shift period of 10 ns (the ``shift`` mode). Each bit enters at ``scan_in`` on a rising edge, and after a chain of N flops it appears at ``scan_out`` N - 1 edges later. The kit's scan flops have only an inverted output, so ``scan_out`` shows the bit inverted when N is odd. ``scan_out`` is the last flop ANDed with ``scan_en``, so it is low whenever ``scan_en`` is low. Capture uses the functional clocks with ``scan_en`` low and is timed by the ``func`` mode. The block's own scan shift simulation covers every chain (own check ``own-scan-shift``).

Timing of the S6 study layout
-----------------------------

The timing-view sessions report the flat worst slack of each mode and corner on the study layout. They show the open timing that the chip will see through the models, whose minimum ``clk`` period at SS is 1,393.8 ps.

.. list-table:: Flat worst slack of the S6 study layout, from the timing-view sessions (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -393.8
     - -43.1
     - -26.8
     - -34.4
     - -43.5
     - -49.0
   * - shift
     - 751.4
     - 836.8
     - 882.6
     - -34.4
     - -43.5
     - -49.0

Open items
----------

- The block is not signed off, and the A0 layout is not closed. The views above come from a study layout, on which no sign-off run was made. Its outline, pin ranges, chain lengths and timing will change.
- Setup at SS and hold at every corner are not met (table above), and the router left markers and shorts (``signoff/pending``).
- The block's static IR drop has not been computed.
- The macro views are typical only, and the GDS holds no macro layout.
- The resets' bounds and ``scan_en`` are not in the models and stay with the chip's constraints.
- The model check covers zero input slew and 5 fF loads only. The sign-off command does not judge a block's Liberty against its layout.
- The B0 views are not built, since the B0 ECO is not started.
