Integration notes
=================

hemstitch_rrs is one flat hard block in ASAP7 with its own clock tree and power grid. The chip places it between the host DMA engine on its north edge and the transmit pipeline on its south edge, joins its M9 supply straps to the chip grid, and times it either as a cell from its Liberty models or flat from its netlist, SPEF and SDC. This note gives what chip integration needs for both.

Every figure below that comes from a layout names its run. The layout of record is run r32 (``runs/r32_slew_limits.rst``). It is run r30, on the RTL of commit 438148a (``runs/r30_count_layout.rst``), with the limits stage added after the skew stage, and was built by ``make`` at commit 002c392 at 8 threads. Its views come from ``make -o build/hemstitch_rrs/final.gds handoff handoff-bad-model THREADS=4`` at commit 8b42053, whose flow and RTL are those of 002c392. The sign-off command's whole run on r32 has no verdict, so power, static IR drop and the sign-off results below are still those of run r27. Run r27 holds the RTL of commit b3fbd97 and was built by ``make`` at commit 38c19a4 (``runs/r27_clock_gates.rst``). Its whole sign-off run is ``signoff run signoff/hemstitch_rrs.toml --record`` from a checkout of commit f9c8a3d. The design is not signed off, and what is open stands in ``signoff/pending`` and in the section Open items below.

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

``make handoff`` ends with ``handoff-check``, which compares every model with flat timing of the block on the same SPEF. Each timing-view session writes, next to the model, four figures for every port from flat timing: the latest and earliest input arrival that meet setup and hold, and the latest and earliest output arrival. All count from the clock edge at the clock port. The output arrivals are read with every output at a zero delay on its clock. The constraints' output delays refer to one register's clock pin, so reconvergence pessimism gives each launching register its own requirement, and the output path with the least slack need not have the earliest or latest arrival. A second session instantiates the model under a top with the same ports, gives every port a zero delay on its clock with the flat session's clocks, uncertainty, case analysis, loads and design-wide derates, and writes the same four figures. A figure that differs by more than 5 ps (``MODEL_TOLERANCE_PS``), that has another clock, or that exists on one side only fails the check. We chose 5 ps because it is below the 8 ps hold uncertainty. The comparison is made at zero input slew and 5 fF loads, so other slews and loads rest on the model's tables unchecked.

The resets' timing bounds are path-delay exceptions, which a model cannot hold, so these two figures are not compared. Ports with no timed path on either side (unread reserved bits, constant outputs, ``scan_en``) are counted on neither side.

``make handoff-bad-model`` copies the functional slow-corner model with the setup arc of ``dma_tvalid`` moved by 20 ps, and expects the check to fail on it. On run r32 it failed with ``1 of 2706 port figures over 5 ps`` (latest input arrival -20.00 ps), as it should.

.. list-table:: Model check on run r32 (``make -o build/hemstitch_rrs/final.gds handoff handoff-bad-model THREADS=4`` at commit 8b42053)
   :header-rows: 1

   * - Mode
     - Corner
     - Figures compared
     - Largest difference
   * - func
     - SS
     - 2,706
     - +0.95 ps (latest output)
   * - func
     - TT
     - 2,706
     - +1.07 ps (latest output)
   * - func
     - FF
     - 2,706
     - +0.92 ps (latest output)
   * - shift
     - SS
     - 2,770
     - +0.95 ps (latest output)
   * - shift
     - TT
     - 2,770
     - +1.07 ps (latest output)
   * - shift
     - FF
     - 2,770
     - +0.92 ps (latest output)

All six models pass. On r32 the views and both checks took about 3 minutes on four threads. ``-o`` keeps make from rebuilding the layout, which was built at an earlier commit. The check has failed once on a real layout: on run r21 the shift-mode models of ``dma_tvalid`` differed from flat timing by up to 12.85 ps at SS, while that input still drove the ingress skid enables through a buffer tree, which run r22 removed.

Outline and pins
----------------

The block is a strip with its long edges north and south. Run r32 has a die of 851.31 x 216.27 um (184,113 um2) with a core of 846.99 x 211.95 um. The specification's 62% starting utilization asks for a die of at most 133,400 um2 (about 807 x 165 um), which did not route (runs r08 and r15). That miss is listed (``signoff/pending``).

The floorplan script puts each group of ports on its side, and the pin placer spreads them within a range. The ranges below are those of run r32 (``hemstitch_rrs_pins.txt``), in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Layer
     - Range
   * - North
     - ``dma_tdata[511:0]``, ``dma_tkeep[63:0]``, ``dma_tuser[63:0]``, ``dma_tvalid``, ``dma_tlast``, ``dma_tready``
     - M5
     - x = 378.2 to 503.1
   * - North
     - ``clk``, ``rst_n``
     - M7
     - x = 425.68 (``clk``) and 426.96 (``rst_n``), the middle of the edge
   * - South
     - ``tx_tdata[511:0]``, ``tx_tkeep[63:0]``, ``tx_tuser[63:0]``, ``tx_tvalid``, ``tx_tlast``, ``tx_tready``
     - M5
     - x = 287.3 to 554.8
   * - West
     - ``rx_evt_data[63:0]``, ``rx_evt_valid``, ``rx_evt_ready``, ``rx_rsp_data[63:0]``, ``rx_rsp_valid``, ``rx_rsp_ready``
     - M4
     - y = 46.3 to 215.5
   * - West
     - ``timer_clk``, ``timer_rst_n``
     - M4
     - y = 70.04 (``timer_clk``) and 70.24 (``timer_rst_n``)
   * - West
     - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - M4
     - y = 0.7 to 0.8 and 209.8 to 213.6 (``scan_in``), 91.4 (``scan_en``), 103.5 to 113.9 (``scan_out``)

Signal routing inside the block uses M2 to M7, and the abstract blocks M1 to M9 over the whole die, so the chip routes around the block and not across it.

Supply
------

The block has one supply, VDD and VSS. The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 and M8 straps at 7.2 um, and M9 straps at 21.6 um. Its top layer is M9, whose straps are the block's supply pins. They are vertical, 1.6 um wide at a pitch of 21.6 um and run from y = 2.15 to 214.12 um. On run r32 there are 39 VDD straps, each with a VSS strap 3.2 um west of it, and a 40th VSS strap near the east edge. The chip connects to them on M9.

The sign-off command's bar for static IR drop is 5% of the supply on each net. The block's own limit is 3% (the specification's), measured with the block fed at its M9 pins, so the chip's grid and bumps down to those pins may drop the remaining 2% at most. At the typical corner's 0.70 V that is 21 mV inside the block and 14 mV above it. On run r27 the sign-off command's whole run, feeding each net over its 39 M9 straps as ideal sources, read a static drop of 1.92% on VDD (13.5 mV) and 1.97% on VSS (13.8 mV), with the specification's 8 mW per payload macro and 2 mW per register file and the workload's activity at TT. The block therefore uses about two thirds of its 3% share. Run r24 read 1.89% and 2.00% (``runs/r24_signoff.txt``). No B0 of the current RTL has been measured. At B0's 952 ps, the whole sign-off run on r23's B0 read 1.96% on VDD (13.7 mV) and 2.05% on VSS (14.3 mV), both at the same engine register file (``runs/release_signoff.rst``).

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The power check of the sign-off command's whole run on run r27 (``signoff run signoff/hemstitch_rrs.toml --record``, from a checkout of commit f9c8a3d) ran the testbench's workload on the final netlist at the typical corner and passed (4 of 4 items), at 486.1 mW. The figures are estimates, since the macros' own power comes from their typical views and the specification's 8 mW per payload macro and 2 mW per register file (192 mW in all) are added to it. The groups below are summed by cell from the check's instance table (``power/instances.tsv``), with the check's own clock group (4,786 clock buffers and clock gates) as the clock network, its 41,464 registers beside the 48 macros, and the 192 mW added to the macros. The command prints its figures only when the whole run ends, so the total is formed as the check forms it, from the table and the 192 mW. The IR-drop check of the same run takes a total of 0.486 W. Run r24, with the RTL of commit 0eb7b85, gave 482.8 mW (``runs/r24_signoff.txt``). Run r23, with the RTL before the fixes, gave 478.6 mW, and the whole sign-off run on its B0 492.7 mW at 952 ps (``runs/release_signoff.rst``). No B0 of the current RTL has been measured.

.. list-table:: Power of run r27 at the workload (TT)
   :header-rows: 1

   * - Group
     - mW
   * - Macros (48)
     - 413.9
   * - Clock network
     - 20.0
   * - Registers
     - 30.5
   * - Logic
     - 21.7
   * - Total
     - 486.1

Leakage is 6.3 mW of the total.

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

.. list-table:: ``clk`` insertion delay at zero input slew, rising edge (models of run r32)
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Latest register (ps)
   * - SS
     - 417.0
     - 665.7
   * - TT
     - 317.0
     - 535.7
   * - FF
     - 256.0
     - 462.0

The mean at SS is 479.6 ps over the 42,496 register clock pins of ``clk`` (own check ``own-layout`` on r32, extracted parasitics), and the 2,079 registers on port paths lie within 38.7 ps of it, inside the bound of 50 ps (47.6 ps at B0's period). The sign-off command's clocks check passed on r27 in its whole run (16 of 16 items).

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

Every flop but the four reset-synchronizer flops is a scan flop on one of 32 chains. Chains 0 to 30 are clocked by ``clk`` and hold 1,369 or 1,370 flops each (42,446 in all, run r32). Chain 31 holds the timer toggle flop, the only scan flop on ``timer_clk``. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``, and no chain mixes clocks.

To shift, the tester holds ``scan_en`` high and runs ``clk`` and ``timer_clk`` at the shift period of 10 ns (the ``shift`` mode). Each bit enters at ``scan_in`` on a rising edge, and after a chain of N flops it appears at ``scan_out`` N - 1 edges later. The kit's scan flops have only an inverted output, so ``scan_out`` shows the bit inverted when N is odd. ``scan_out`` is the last flop ANDed with ``scan_en``, so it is low whenever ``scan_en`` is low. Capture uses the functional clocks with ``scan_en`` low and is timed by the ``func`` mode. The block's own scan shift simulation covers every chain (own check ``own-scan-shift``, passed on r32).

Timing of run r32
-----------------

The timing-view sessions of ``make -o build/hemstitch_rrs/final.gds handoff handoff-bad-model THREADS=4`` (commit 8b42053) report the flat worst slack of each mode and corner on r32's finish-stage SPEF. The models' minimum ``clk`` period is 998.8 ps at SS, 786.4 ps at TT and 692.9 ps at FF. The sign-off command has no verdict on r32. On r27 the sign-off command's corners, parasitics, slack and electrical checks passed in its partial runs, with setup +36.8 ps and hold +2.6 ps at worst (``runs/r27_signoff_partial.txt``), and passed again in its whole run.

.. list-table:: Flat worst slack of run r32, from the timing-view sessions (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +1.2
     - +132.7
     - +189.2
     - +26.8
     - +16.6
     - +10.0
   * - shift
     - +732.7
     - +827.4
     - +877.4
     - +26.8
     - +16.6
     - +10.0

B0 views
--------

The B0 views are built from the ECO's folder with the core period of B0 in both modes' constraints:

.. code-block:: sh

   CLK_PERIOD_PS=952 make -o build/hemstitch_rrs_b0/final.gds handoff HANDOFF_FROM=build/hemstitch_rrs_b0

No B0 views were made of run r32, and no sign-off run was made on its B0. Its five rounds (``make eco`` at 4 threads, commit 8b42053) miss B0's period. The flow's timing at 952 ps (``make eco-measure``) reads setup -45.2 ps on 1,126 endpoints, with the pick loop at -39.7 ps, and hold +26.8 ps at SS and +10.2 ps at FF. ``make eco-budget`` counts 1,328 of 247,201 cells changed (0.54%), and ``make eco-equiv`` proves the last round's netlist equivalent to the RTL. B0 keeps A0's outline, pins, grid and clock tree. On r27's B0 the pin file and abstract were the same bytes as A0's.

Every timing-view session reads the SLVT libraries as well as the LVT and RVT ones, because the route stage's repairs and B0's rounds place SLVT cells (2,097 on r32 and 2,267 on its B0, 0.85% and 0.91%, own check ``own-layout`` and ``make eco-budget``). Views made before commit aa5e8d5 read LVT and RVT only, so no path through an SLVT cell was timed in them.

Open items
----------

- The block is not signed off (``signoff/pending``), and the sign-off command's whole run on r32 has no verdict. The sign-off command's whole run on r27 ended SIGNOFF OPEN, open on the die area alone (``runs/r27_signoff.txt``). Its B0 has partial runs only (``runs/r27_signoff_partial.txt``).
- The outline misses the specification's 62% starting utilization (47.5% at the first placement of run r32, own check ``own-layout``, in a die of 184,113 um2 against 133,400).
- B0 on r32 misses 952 ps by 45.2 ps, with the pick loop at -39.7 ps, and has no views (section B0 views).
- The macro views are typical only, and the GDS holds no macro layout.
- The resets' bounds and ``scan_en`` are not in the models and stay with the chip's constraints.
- The model check covers zero input slew and 5 fF loads only. The sign-off command does not judge a block's Liberty against its layout.
- Release 1.0 has not been made. The whole sign-off runs on run r23 and its B0, with the RTL before the fixes, passed every check but the die-area goal (``runs/r23_signoff.txt``, ``runs/release_signoff.rst``).
