Own sign-off checks
===================

The sign-off command judges most of the block, but a few targets of the specification and of the plan are measured by our own scripts. Each check is one make target, reads one stage of the layout flow (``OWN_STAGE``, default ``final``) from ``BUILD_DIR``, and prints one ``PASS`` or ``FAIL`` line with its figure. A check that cannot run, because a file is missing, the simulator or the timer stops early or the verdict line is not found, prints ``FAIL`` and exits non-zero. ``make own-checks`` runs all of them, and each miss is listed in ``signoff/pending`` under a key that starts with ``own_``.

.. code-block:: sh

   make own-checks                                  # the final layout
   make own-checks OWN_STAGE=place                  # the placed design, while later stages are missing
   make own-bad-inputs OWN_STAGE=place              # every check on a planted fault, which it must catch

Outputs go to ``build/own/STAGE/``.

Scan shift
----------

``own-scan-shift`` shifts every chain of the stage's netlist in the simulator, four-state, with the kit's cell models and the project's macro and clock-gate models. The chain list written by the scan stitch (``scan_chains.txt``) gives each chain's clock and length, and the testbench (``tb/scan_shift_tb.sv``) takes both from it. ``scan_en`` is held high at the shift period of 10 ns.

The chains of ``clk`` are shifted first with ``timer_clk`` stopped, then the ``timer_clk`` chain with ``clk`` stopped, so a flop of the wrong domain breaks its chain. Each domain is shifted for the length of its longest chain plus 160 bits. The first 32 bits alternate, the next 64 hold a single one at a place of the chain's own (bit 2c of chain c), and the rest are pseudo-random. After each edge, the last flop of a chain of N flops holds the bit that entered N - 1 edges earlier, and ``scan_out`` must show it inverted when N is odd, because the kit's scan flops have only a QN output. Every ``scan_out`` bit after the chain has filled is compared, and the bar is no mismatch and no unknown bit.

Note that alternating bits alone can miss a chain that is one flop longer or shorter than listed, since the inversion of the extra stage cancels the one-bit shift. The walking one catches it.

Four-state reset
----------------

``own-reset-xcheck`` covers review finding R8 (flops behind clock gates never see reset). The synthesized netlist and the stage's netlist each start from all unknown, run three ``timer_clk`` cycles with both resets high, and then have ``rst_n`` and ``timer_rst_n`` asserted together for 4 ``timer_clk`` cycles, which is longer than the minimum length of either reset in the interface specification (section Clocks and resets). The inputs are idle (valids low, readies high, data zero) and ``scan_en`` is low. From the first ``clk`` edge inside the reset to 300 cycles after its release, these outputs are sampled at every falling edge of ``clk`` and must never be unknown:

- ``dma_tready``, ``tx_tvalid``, ``tx_tlast``, ``rx_evt_ready`` and ``rx_rsp_valid``;
- ``scan_out``, which shows the last flop of each chain while ``scan_en`` is low.

``tx_tdata``, ``tx_tkeep``, ``tx_tuser`` and ``rx_rsp_data`` are data qualified by their valids. ``rx_rsp_data`` is counted and reported in a ``note:`` line, but is not judged.

Clock-tree slew
---------------

Neither ``func.sdc`` nor ``shift.sdc`` sets ``set_max_transition`` on clock paths or on the clocks, so we have no own clock-slew limit to measure. The sign-off command's clocks check holds the clock-pin slew at the typical corner to 60 ps.

Layout figures
--------------

``own-layout`` runs ``scripts/own_checks/layout_figures.tcl`` in OpenROAD on the DEF of the stage, with the kit's LEF of every Vt, the SS Liberty of every Vt and the functional SDC. Parasitics are read from ``STAGE.spef`` when it exists. Otherwise they are estimated from placement, and the script says so in a ``note:`` line and in every timing figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Reads
     - Bar
   * - ``own_utilization``
     - ``place.def``, whatever the stage
     - cells, taps and macros over the core within 4 points of the specification's 62%
   * - ``own_slvt``
     - the stage's DEF, without taps, fill and macros
     - at most 25% SLVT, by count and by area
   * - ``own_clock_skew``
     - the stage at SS, clocks propagated
     - every ``clk`` register on a port path within 50 ps of the mean insertion delay
   * - ``own_pick_loop_a0``
     - the stage at SS
     - slack from the registers of ``u_drr`` into ``u_drr.pick_qp_q`` not negative at 1.000 ns
   * - ``own_pick_loop_b0``
     - the same, with ``clk`` redefined at 0.952 ns
     - not negative at 0.952 ns

The skew bound is the larger of 5% of the period and 30 ps, the figure that the sign-off command gives for ASAP7. A clock pin's arrival is taken midway between its early and late values, and the mean is over every rising-edge register of ``clk`` but the macros. Registers on port paths are the endpoints of timed paths from the inputs and the startpoints of the paths to the outputs. Before the clock tree is built a clock port drives register clock pins directly, and the item fails with that count. Note that the sign-off command judges the same skew at every corner of both modes on the final layout. This item gives the figure at the clock-tree and routing stages before sign-off runs.

The pick loop at 0.952 ns is the B0 target, which the ECO must reach. On the A0 layout it is a figure to track, and its miss stands in ``signoff/pending`` until the ECO closes it.

B0 change budget and SLVT share
-------------------------------

The B0 ECO may change at most 5% of A0's cells in each round and in all, and keep SLVT within 25% of cells. The sign-off command's frozen check compares B0's layout with A0's only, and it gives no figure for threshold voltages, so both bars are also our own checks (``make own-checks-b0``, run by ``make signoff``).

- ``own_b0_budget_roundN`` and ``own_b0_budget_total`` (``scripts/eco_budget``) read the COMPONENTS of two DEFs, the round's start and its result, or A0's and B0's final layouts. Taps, fill and macros are left out on both sides. A cell is added or removed by its name, resized when its master differs and moved when its origin or orientation differs, and a cell that is both resized and moved counts twice. The bar is the sum of the four counts, at most 5% of the start's cells.
- ``own_slvt`` is the layout item above, on B0's final DEF.
- ``own_pick_loop_b0`` is the same item on B0's final layout.

``make own-bad-inputs-b0`` moves every tenth standard cell of A0's final DEF one site east (``bad_input move-cells``) and expects ``own_b0_budget_bad`` to fail. On the study layout of the B0 record (``runs/b0_eco.rst``) it reported 18,950 moved of 189,507 cells (10.00%) and failed, as it should.

Throughput and CNP bound
------------------------

The ingress and egress rates and the CNP-to-grant bound are the testbench's ``FIGURE`` lines. The sign-off command takes them as goals, so we do not measure them again.

Faults planted
--------------

``own-bad-inputs`` builds four bad inputs in ``build/own/STAGE/bad/`` with ``scripts/own_checks/bad_input`` and expects each check to print its own ``FAIL`` line and exit non-zero. The target fails if any check passes its bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Seen on the placed design
   * - ``own_scan_shift``
     - the scan inputs of flop 100 of chain 0 and flop 600 of chain 1 crossed in a copy of the netlist
     - 250 of 5,172 bits wrong
   * - ``own_scan_shift``
     - the last flop of chain 0 left out of a copy of the chain list
     - 105 of 5,173 bits wrong (the first unknown, then the walking one and the random bits)
   * - ``own_reset_xcheck``
     - the enable of ``u_egress.u_gate_out.u_icg`` left open in a copy of the synthesized netlist
     - ``tx_tlast`` unknown in all 324 samples
   * - ``own_slvt``
     - every cell of a copy of ``place.def`` swapped to its SLVT twin
     - 100% SLVT

Results on the routed layout
----------------------------

Run r11, the first routed layout (``runs/r11_first_routed_layout.rst``), with ``make own-checks OWN_STAGE=final``. The layout items took about a minute, the simulations a few seconds each.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``own_scan_shift``
     - pass
     - 32 chains, 5,161 bits compared, none wrong
   * - ``own_reset_xcheck`` on ``synth.v``
     - pass
     - no control output unknown in 324 samples
   * - ``own_reset_xcheck`` on ``final.v``
     - fail
     - ``scan_out`` of chains 17 to 21 and 23 unknown 300 cycles after reset
   * - ``own_utilization``
     - fail
     - 35.1% at the first placement
   * - ``own_slvt``
     - pass
     - 0 of 172,942 cells
   * - ``own_clock_skew``
     - pass
     - 2,107 port registers within 27.3 ps of the mean insertion delay of 504.9 ps
   * - ``own_pick_loop_a0``
     - fail
     - -198.9 ps, extracted parasitics
   * - ``own_pick_loop_b0``
     - fail
     - -246.9 ps, extracted parasitics

In run r11 the chains ended on flops without a reset, so ``scan_out`` showed unknowns in the functional mode. The scan stitch now drives each ``scan_out`` through an AND gate with ``scan_en``, as the RTL ties it low outside shift. On a placement of that flow the reset check passes on every output. The utilization item judged the flow's own setting until run r11, and now judges the specification's 62%.

Netlist simulation
------------------

The kit ships behavioural Verilog for its RVT cells only. The simulated copy of a netlist names the RVT cell in place of each LVT and SLVT one, since the flavours share their function, and the models are read from the kit at run time. Their timing blocks are turned off, so the netlist runs with zero delay, and the testbenches sample outputs a quarter period after the active edge.
