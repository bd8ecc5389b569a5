Implementation plan
===================

hemstitch_rrs is the read-response scheduler of one 400 GbE port, built flat in ASAP7 at 1.0 GHz (A0) and brought to 1.05 GHz (B0) by a timing ECO on the routed A0 database. Its behaviour at the ports is in the interface specification, and its units and latencies in the microarchitecture note. This note gives the clocks, modes, budgets, floorplan, power grid and scan, with the sizes and margins derived.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 1.000 ns (A0), 0.952 ns (B0)
     - port at the middle of the north edge
     - everything but one flop
   * - ``timer_clk``
     - 6.400 ns, asynchronous to ``clk``
     - port on the west edge
     - the toggle flop ``u_timer.toggle_q``

No clock is divided or muxed. Clock gates (``rrs_clock_gate``, the kit's ICG cell) gate the payload banks' write buffers and read registers and the rate engines' pipelines. Their test enable is ``scan_en``, and the synchronized reset is ORed into every enable, so gated flops see clock edges during reset.

The only crossing is the timer toggle, which enters ``clk`` through the two-flop synchronizer ``u_timer.u_sync`` and an edge detector. Each level of the toggle lasts 6.4 ns, which is six core cycles at B0, so no edge is lost. Time is counted in the core domain, so a timer reset or a stopped ``timer_clk`` only pauses it. Nothing crosses from ``clk`` to ``timer_clk``.

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain (``u_reset_sync_core``, ``u_reset_sync_timer``). Core logic has a synchronous reset from the synchronizer, because the kit's scan flops have no asynchronous reset. Each minimum reset length is the synchronizer's two stages plus two cycles of the domain's clock, so 4 cycles of each clock.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``timer_clk``
     - Constraints
   * - ``func``
     - 0
     - 1.000 ns
     - 6.400 ns
     - ``flow/constraints/func.sdc``
   * - ``shift``
     - 1
     - 10 ns
     - 10 ns
     - ``flow/constraints/shift.sdc``

Both modes are timed at the slow corner (SS, 0.63 V, 100 C, maximum RC) and the fast corner (FF, minimum RC), with 5% derates early and late on cells and nets, and 10% on the two macros, whose views are typical only. Every figure that rests on a macro view is therefore an estimate.

Timing budget
-------------

At 1,000 ps the setup uncertainty is 30 ps, so 970 ps remain for clock-to-output, logic, wire and setup. With a flop's clock-to-output of about 50 ps and setup of about 25 ps, both derated by 5%, about 890 ps are left for logic and wire on a register-to-register path. A register-file read takes 218 ps at the typical corner, 240 ps with the 10% derate, which leaves about 700 ps to the next flop.

Port budgets count from the mean clock arrival at the registers. The flow reads the SDC again at each stage once its wires are estimated or extracted, so that the mean is that of the tree as built; read before any wire, it counted from a register 23 ps ahead of sign-off's mean (run r21). North and south ports get 40% of the period outside the block, so 600 ps inside, and west ports get 50%, so 500 ps inside. Every output is driven from a register and every ready is a register behind a skid buffer, so only a flop's clock-to-output and the wire to the pin sit in each port path. No input valid or ready enables a wide register: in run r21 ``rx_evt_valid`` fanned out to the 104 enables of ``u_event_rx``'s two entries and missed by 77.8 ps at sign-off, and ``tx_tready`` and ``dma_tvalid`` missed by about 20 ps the same way, so since run r22 free entries take the port's data in every cycle (microarchitecture, Conventions).

The one-cycle pick is the critical loop: 5,120 map flops, a two-level 32 x 32 priority tree and the pointer. It is budgeted at 550 ps of logic, which leaves 100 to 145 ps at the slow corner for its 160 um of wire. At B0 the register-to-register budget falls to 952 - 30 = 922 ps before clock-to-output and setup, about 750 ps of logic and wire, so the loop must be placed compactly from A0 on. Synthesis, placement and the clock tree use LVT and RVT cells alone, so that the ECO can still swap the loop's cells. From detailed routing on, A0's repairs may swap a cell on a late path to SLVT: on run r26 the route stage ended 20.9 ps short without them and 35.8 ps ahead with 1,381 SLVT cells (0.6%).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Payload, 8 banks x 2
     - ``fakeram7_256x256``
     - 16
     - 33.25 x 84.0
     - 44,688
   * - QP context, 8 slices x 2
     - ``fakeregfile_128x64``
     - 16
     - 8.36 x 33.6
     - 4,494
   * - Rate state
     - ``fakeregfile_128x64``
     - 16
     - 8.36 x 33.6
     - 4,494

The macros take 53,677 um2. The register file's ``wmask_in`` is tied high, since every write is a whole word.

Size and engine count
---------------------

The engine count ``N_ENGINES`` is the design's sizing parameter, in {2, 4, 8}. The architecture planned 8 engines and about 85,000 placed cells, an estimate made before any synthesis. The first synthesis gave about 180,000 cells at 8 engines and about 154,000 at 2 (run r01), so ``N_ENGINES`` is 2, the value nearest that estimate, and the plan is sized from the design as measured at two engines. Each engine then owns 512 QPs and sweeps them in 512 cycles (80 ticks), and each owns eight register files.

At the frozen RTL (commit d25a131) the design has about 131,000 cells after synthesis and 173,000 after placement and the clock tree (run r11):

- 130,701 standard cells after synthesis, 39,738 of them registers, and the 48 macros (130,749 cells in all).
- 172,942 standard cells after the clock tree, tap cells aside. Placement and the tree add about 26,600 buffers of timing and electrical repair, 11,900 hold buffers (4,000 of them in front of macro inputs), 3,200 clock buffers and 2,000 tie cells, one for each register-file mask input, while repair takes out about 1,600 synthesized gates. These figures are counted by instance name and cell in the clock-tree netlist.
- 27,834 um2 of standard cells and 53,677 um2 of macros.

.. list-table:: Cells by unit, run r11
   :header-rows: 1

   * - Unit
     - Synthesized
     - Registers
     - After the clock tree
   * - ``u_context``
     - 30,022
     - 6,388
     - 39,443
   * - ``u_page_manager``
     - 25,337
     - 8,017
     - 28,975
   * - ``u_drr``
     - 22,003
     - 4,198
     - 24,902
   * - ``u_bank_gen``, 8 banks
     - 17,729 (2,216 each)
     - 12,456
     - 30,260 (3,783 each)
   * - ``u_engine_gen``, 2 engines
     - 13,938 (6,969 each)
     - 2,222
     - 18,271 (9,136 each)
   * - ``u_egress``
     - 10,454
     - 3,023
     - 13,743
   * - ``u_ingress``
     - 7,000
     - 2,306
     - 8,973
   * - ``u_window``
     - 1,829
     - 480
     - 2,055
   * - ``u_event_rx``
     - 1,812
     - 504
     - 2,329
   * - ``u_timer``, reset synchronizers, top-level hops, constant outputs
     - 577
     - 144
     - 800
   * - Clock tree
     -
     -
     - 3,191
   * - Total
     - 130,701
     - 39,738
     - 172,942

The counts come from ``scripts/unit_cells`` on run r11's synthesized and clock-tree netlists (``synth.v`` and ``cts.v``) with the kit's cell and macro LEFs. Registers, clock gates and macros are counted by their instance names, which is exact. Gates are counted with the unit whose registers or macros they feed, so the split of a gate that feeds several units is approximate, but the totals are exact.

Registers make up 30% of the synthesized cells, and half of them are the banks' write buffers and read registers (1,557 per bank) and the page manager's 128 page records. The three largest units are the context, with its eight slice pipelines, their forwarding and the grant computation, the page manager, with the search and locks over its page records, and the scheduler, with the 4,096-bit eligibility map and the one-cycle pick. Every unit has its full function at these counts.

Floorplan
---------

The outline is a strip with the host DMA engine on the north long edge and the transmit pipeline on the south one. The floorplan script sizes it from the synthesized netlist, with every flop already counted as its scan twin, for a set utilization and aspect ratio, then snaps the core height to the row pitch (0.27 um) and the width to the site (0.054 um). The core must also hold the register files (33.6 um), a row channel, the payload row (84 um) and a north band of at least 25 um, and eight payload banks (8 x 86.5 um) with a west end of at least 30 um.

The specification asks for 62% at the first placement. At that utilization, as a 5:1 strip of about 790 x 160 um of core, the design does not route. Five attempts overflowed global routing by 540,000 tracks or more, with M6, the only horizontal layer over the macros, at 96 to 107% of its capacity (run r15). The wiring, not the cell area, sets the outline. We size the outline at 45% of the synthesized netlist with an aspect ratio of 4, the smallest that routed nearly clean (run r16). For the netlist of run r17 this gives a core of 831.9 x 208.4 um in a die of 836.2 x 212.8 um (177,900 um2), 46.4% full at the first placement, against the specification's limit of 133,400 um2.

- Payload row: banks 0 to 3 from the west strip eastwards and banks 4 to 7 flush with the east edge, above the row channel, with a column of about 110 um open between them over egress and the ``tx_*`` pins. Each bank is a mirrored pair (``u_sram_lo`` MY, ``u_sram_hi`` R0) about a 20 um channel that holds its write buffer, read register and its stage of the read bus, so the macros' M4 pins face the channel. The two read chains run from the ends of the row towards the column.
- South band: the 32 register files in eight groups of four, each group two mirrored pairs about a 16 um pin channel. Each engine reads all eight of its state macros, so engine 0's state fills groups 0 and 1 at the west end and engine 1's groups 6 and 7 at the east end. Context slices 0 to 3 take groups 2 and 3, and slices 4 to 7 groups 4 and 5, next to the middle where the central context logic is placed. Where the open column is narrower than the 170 um that the middle needs, the halves stay at the core's edges.
- Register-file pins: each back-to-back pair is moved east by less than 144 nm so that its west-facing pins sit 9 nm past an M3 track and 6 nm past an M5 track. The router left a marker at nearly every pin of the macros that sat at one other offset (run r16). Each register file's 64 mask pins are driven by one tie cell in front of them, held against placement's repair, in place of 64 tie cells in the pin channel.
- Row channel: 65 um of cell rows between the register files and the payload row, which leaves the north band about 29 um in the current outline. Every wire that leaves a register-file channel turns here, since the macros above and below leave only M5 to M7, and the traffic out of the inner edge of each half is the limit of the outline (section Routing track budget).
- North band: ingress registers and steering along the ``dma_*`` pins, which sit over the open column. The write bus reaches the banks over the macros on the upper layers.
- West end: event decode, configuration, replies and the timer, next to the ``rx_*``, ``timer_*`` and ``scan_*`` pins.
- Pick cluster: ``u_drr`` and the logic that feeds only it are fenced in the middle, over the south band and the row channel (about 100 x 98 um) at 50% density. The egress pins stay clear of it. The map's packet count made the cluster 123.9 um wide at 45% density with the 55 um row channel of earlier runs, and global routing then overflowed by 24,318 tracks along the fence's west edge (run r29b). Taller and at 50%, with the same core, it overflowed by 11,718 (run r30t3).
- Placement is routability-driven at a target density of 0.5. After global placement every switching port gets a ``BUFx2`` of its own, which the repairs keep, since sign-off's electrical check asks for a buffer at each port (run r19 found 215 ports meeting logic directly).
- Density cap: global placement keeps cells at 35% density over context slices 2 and 3 and the row channel above them (from 25 um west of slice 2's first register file to 46 um east of slice 3's last, about 191 to 311 um). Without it the page manager's search and the slices' logic packed there, and global routing overflowed by 15,000 tracks, nearly all horizontal and nearly all in that box (run r18); with it the overflow was 6,550 tracks (run r19).
- Every macro has a 1 um halo. A row piece shorter than 14 um gets no tap cell, so it is closed to cells by a placement blockage.
- Pins: ``dma_*`` on the north edge over the open column, ``tx_*`` on the south edge between the register-file halves, ``rx_*``, ``timer_*`` and ``scan_*`` on the west edge, ``clk`` and ``rst_n`` on M7 at the middle of the north edge. Signal pins are on M4 (horizontal edges) and M5 (vertical edges).
- Signal routing uses M2 to M7.

Payload read bus
----------------

Egress used to take the read registers of all eight banks and select one beat with an AND-OR. Up to 4,096 read wires therefore ended at egress, up to 2,048 from each side, next to the 512-bit write bus. We replace that mux with a read bus that is distributed along the payload row:

- Each bank gates its read register with its own select and ORs the result into a 512-bit bus that enters and leaves through its pin channel.
- There are two chains, one from each end of the row. Banks 0 to 3 form the west chain (bank 0 starts it) and banks 7 to 4 the east chain (bank 7 starts it).
- Egress ORs the two chains into the beat that it used to take from the mux. Only one select is high in a cycle, so the result is the same beat.

The select is exactly the mux's old select (``t2_bank_q``), which is the bank's ``read_valid`` two cycles earlier. Each bank registers its own ``read_valid`` twice and uses that flop as its select. Sending ``t2_bank_q`` out from egress would put the wire from egress to the far bank and the bus back again into one cycle, about 1,060 um of wire at the outline of run r11. A copy of ``t1_q.bank`` registered in the bank would also time, but it needs eight more wires, and ``read_valid`` already reaches the bank. Each bank gets two flops and egress loses the eight of ``t2_bank_q``.

The ports of the block, the latencies and ``GRANT_TO_BEAT`` stay as they are, so the interface specification and the reference model do not change.

Timing of the far bank
~~~~~~~~~~~~~~~~~~~~~~

The bus keeps one cycle from the read register to egress's skid and output registers, as the mux did. The longest path starts at the bank at the far end of a chain. The row is 8 x 86.5 = 692 um long. At the outline of run r11 egress is in the middle of the strip, bank 7's channel is 435 um east of it and the middle of the row about 95 um above it, so the wire is about 530 um. At the specification's 62% outline it is about 420 um. We take 550 um.

For buffered wire we used the kit's OpenROAD layer RC (M5 19.3 ohm/um and 0.172 fF/um, M7 12.5 ohm/um and 0.147 fF/um) and the LVT buffers of the kit's SS Liberty, with Elmore delay on each segment and the buffer delay read from its table at the segment's load and slew. ``scripts/wire_delay`` (commit 5e0dc6b) prints the best repeater spacing and the delay it gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Buffer
     - Spacing (um)
     - Delay (ps/um)
   * - M5
     - ``BUFx8``
     - 110
     - 0.69
   * - M5
     - ``BUFx12f``
     - 100
     - 0.57
   * - M7
     - ``BUFx8``
     - 150
     - 0.53
   * - M7
     - ``BUFx12f``
     - 130
     - 0.43

The bus runs horizontally, so it uses M4 and M6, whose RC lies between those of M5 and M7 (M6 with ``BUFx8`` gives 0.58 ps/um). We use the M5 figure with ``BUFx8``, 0.69 ps/um, with the 5% derate 0.72 ps/um.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock to output of the read register, derated
     - 53
   * - 550 um of buffered wire at 0.72 ps/um
     - 398
   * - Seven gates (``AO21x1`` at SS about 40 ps each), derated
     - 294
   * - Setup, derated
     - 26
   * - Setup uncertainty
     - 30
   * - Clock skew allowed at the clock tree
     - 30
   * - Derate of the clock branches to the far bank and to egress
     - 20
   * - Total
     - 851

The seven gates are those of the RTL path from bank 7's read register (``read_q``) to egress's output register (``out_data_q``). They are the AND with bank 7's ``read_select_q``, the OR into the bus in banks 6, 5 and 4, the OR of the two chains in egress (``landing``), and two levels for the choice between ``landing`` and the three skid entries. The skid registers take ``landing`` directly, so their path is two gates shorter, and the west chain from bank 0 has the same count. The clock derate is 5% of the tree on each of the two branches after their common point, which we take as 100 to 200 ps each, so it costs 10 to 20 ps and the table takes 20.

This leaves 149 ps at 1.000 ns and 101 ps at 0.952 ns (199 and 151 ps before the skew and the clock derate). At 0.952 ns the 101 ps pay for another 140 um of wire, so the wire can grow to about 690 um before B0 needs a pipeline register. The 550 um that we take and the 530 um at the outline of run r11 are below that, so we add none.

The budget holds for the chain as written in the RTL, with each bank's AND-OR in its own channel. Left free, synthesis merged the eight read registers of each bit into one tree of gates (commit 29ee634; for bit 100 the first gate took banks 2, 6 and 7), which gathers the read data in one place again. Since commit 0190f5b synthesis holds the chain's nets, so each bank and bit keeps one AND-OR (``AO21``), for 4,334 more cells. In run r17 the far bank of the west chain misses setup by 185.7 ps at the route stage (259 endpoints), so the budget above does not hold in that layout.

Routing tracks
~~~~~~~~~~~~~~

We count the horizontal tracks at a cut across the 62% outline (core height 160.9 um). M2 has six tracks in each 0.27 um row, M4 a 48 nm pitch and M6 a 64 nm pitch. Over the macros only M6 is free. The M6 straps take 13.6% of M6, and global routing keeps a quarter of every layer back.

.. list-table::
   :header-rows: 1

   * - Cut
     - Free for signals
     - Mux and write bus, at most
     - Read bus and write bus
   * - Payload row only (84 um of macros)
     - 4,112
     - 2,560 (62%)
     - 1,024 (25%)
   * - Payload row and register files (117.6 um of macros)
     - 3,027
     - 2,560 (85%)
     - 1,024 (34%)

The read bus takes 512 tracks at every cut instead of up to 2,048, so egress now ends 1,024 read wires instead of 4,096. At the outline of run r11 the row is flush with the east edge, so bank 3's channel lies 89 um east of egress and the west chain doubles back over that stretch, where 1,536 read wires cross.

RTL freeze
----------

The RTL is frozen at commit d25a131. Later RTL changes need a reason from a timing report, the sign-off report, a review or a failing test, and each is recorded in ``runs/``. The distributed payload read bus (run r13) is the first such change, made for the routing congestion of runs r08 and r11. The outline that gives the specification's 62% at the first placement is a core of 802.9 x 160.9 um (129,207 um2, run r08), which does not route. The layout is built on the outline above, 955.9 x 239.2 um of core (228,659 um2).

Clock tree
----------

The tree is built from ``clk`` at the middle of the north edge, with LVT buffers of x4 to x16 under an x24 root, no inverters, a skew limit of 30 ps and a slew aim of 45 ps at the registers at the slow corner, and leaf clusters of at most 25 um. The aim alone did not keep the typical corner under the 60 ps that sign-off allows: wide leaves of the pick cluster, whose routed wires came out longer than estimated, reached 62.3 ps (run r22). With the span bound the worst clock pin reads 48.7 ps at TT after routing, for about 700 more leaf buffers (run r23). Clock estimates before routing use M5's resistance, since the platform's default is far above it. The tree builder gives every macro clock pin a leaf of its own, balanced with the registers, so the macros hang on the register tree. Clock gates sit near the root of their branches and so see the clock about 200 to 250 ps before their registers, which costs setup on the paths into their enables. Letting the tree builder copy clock gates beside their registers took 1,047 to 1,331 copies and gained 40 to 80 ps at global route (run r18), but the equivalence check could not prove a netlist with the copies within its budget, so the flow makes none. After the tree the functional SDC is read again with propagated clocks, and setup and hold are repaired at the slow and fast corners with a hold margin of 10 ps. The kit's delay cells (``HB*xp67``) are allowed for hold, because every macro input needs 50 ps of hold at every corner.

Before routing, placement, the tree and global routing estimate wires with the kit's extraction rules, repairs price 1% of the period at 20% of cell area, close every end within reach at high effort with rebuilt logic kept to each cone's own leaves, and no wire runs unbuffered for more than 120 um (run r18).

Routing
-------

Global routing keeps a quarter of each layer's tracks back. Its routes read setup far worse than placement's estimates (run r17: -53.7 ps after the tree, -405.2 ps on the global routes), because the long wires between units are longer and more resistive than their estimates, so slew, load, setup and hold are repaired again on the global routes and the routes of what changed are redone (run r18). Detailed routing runs on M2 to M7 with a time limit of 40 minutes, then setup and hold are repaired on extracted wires, and fillers and decaps of both threshold flavours fill the rows. The kit's technology LEF has no antenna rules, so the antenna count can only be zero. The router's DRC count, the wiring faults and the slack are read by ``make route-check`` against ``signoff/pending``.

Routing track budget
--------------------

The wide buses run along the strip, so each band of the floorplan must hold their horizontal tracks on M2, M4 and M6. We count supply and demand for the specification's 62% outline, a core of 802.9 x 160.9 um (596 rows) in a die of 807.3 x 165.2 um (run r08), with the bands that the floorplan script builds:

- South band, 33.75 um (125 rows), with the register files (33.6 um tall) along the core's south edge.
- Row channel, 18.09 um (67 rows).
- Payload row, 84 um, at y = 51.84 to 135.84 um above the core's south edge.
- North band, 25.08 um.

The register files and the payload row leave 43.2 um of this core for the row channel and the north band. We give the north band its minimum of 25 um and the row channel the rest. Note that the script's default row channel of 35 um does not fit this height.

Supply
~~~~~~

A band's supply is the number of horizontal tracks that cross a vertical cut through it, after the power grid and the global router's reserve of a quarter of each layer (Routing). Both macros obstruct M1 to M4 over their whole outline, so over a macro only M6 is left.

.. list-table:: Horizontal tracks per um of band height
   :header-rows: 1

   * - Layer
     - Tracks
     - Power grid
     - Free
     - After the reserve
   * - M2
     - 7 per 0.270 um row (25.9 per um)
     - the rail on every row edge takes one track
     - 22.2
     - 16.7
   * - M4
     - 0.048 um pitch (20.8 per um)
     - none in the rows
     - 20.8
     - 15.6
   * - M6
     - 0.064 um pitch (15.6 per um)
     - about 13.25 of the 84.4 tracks in each 5.4 um
     - 13.2
     - 9.9

The M6 straps come in pairs, 0.288 um wide and 0.096 um apart, at a pitch of 5.4 um. With the kit's spacing of 0.072 um next to wide metal, each pair closes 0.848 um of track centres. A band of cell rows therefore offers 42.2 tracks per um and a band over macros 9.9.

.. list-table:: Supply at a cut, 62% outline
   :header-rows: 1

   * - Band
     - Cut through
     - M2
     - M4
     - M6
     - Tracks
   * - South band
     - a register file
     - 0
     - 0
     - 332
     - 332
   * - South band
     - the middle, between the register-file halves
     - 563
     - 527
     - 333
     - 1,423
   * - Row channel
     - cell rows
     - 302
     - 283
     - 179
     - 763
   * - Payload row
     - a payload macro
     - 0
     - 0
     - 830
     - 830
   * - North band
     - cell rows
     - 418
     - 392
     - 248
     - 1,058

M2 is counted in full. The scan flops' own M2 wiring takes three of the six M2 tracks of a row over most of their width, and M2 also carries every cell's pin access, so the figures for cell rows are an upper bound.

Demand
~~~~~~

Demand is counted in nets, from the port widths of the RTL, and each net crosses a cut once. The macros stand where the floorplan script's rules put them at this outline, computed from the script rather than from a run, and measured from the core's west edge:

- Bank channels at x = 144.2 + 86.5 b um for bank b, each 20 um wide. The row starts 111 um from the west edge and ends flush with the east edge.
- Register-file groups at 16.0 to 261.8 um (groups 0 to 3) and 541.2 to 787.0 um (groups 4 to 7), each group 49.4 um wide at a pitch of 65.4 um. Engine 0's state is in groups 0 and 1, context slices 0 to 3 in groups 2 and 3, slices 4 to 7 in groups 4 and 5, and engine 1's state in groups 6 and 7.
- The pick fence at 311.7 to 491.3 um in the middle of the south band, sized as in run r11 (3,334 um2 at 55%).

The placer decides where the logic goes, and we take the places that it chose in run r11, read from its placed DEF. Ingress lies near the middle of the north band, egress and the grant computation lie in the middle of the strip, the context slices' pipelines lie next to the grant computation, and each engine lies at the inner edge of its two groups. Three cuts are the worst below the payload row:

- Cut E, beside egress. Wherever egress stands, at least four banks' read buses reach it from one side. With egress between the grant computation and the east half, the same cut also carries the four east slices' context nets and engine 1's traffic.
- Cut H, at the inner edge of a register-file half (x = 541.2 um on the east side). All traffic between the four slices and the engine of that half and the middle crosses it, over register files where the south band has only M6.
- Cut R, at the inner edge of an engine's groups (x = 672.1 um for engine 1). The engine's state nets cross it, and so do the read bus of bank 7 and the high half of bank 6, whose pins lie east of it.

.. list-table:: Buses along the strip
   :header-rows: 1

   * - Bus
     - Nets
     - Band
     - Nets at its worst cut
   * - Payload write: data, address, and per bank a valid and two pending bits
     - 512 + 8 + 3 per bank
     - north band
     - 532 beside ingress, four banks beyond
   * - Read data, gathered: eight 512-bit buses into egress, the read address, and per bank a valid and a blocked bit
     - 4,096 + 8 + 16
     - row channel
     - 2,064 at cut E, 1,550 at cut H, 780 at cut R
   * - Read data, distributed: each bank ORs its gated read register into a 512-bit chain that runs through the bank channels from each end of the row, and egress merges the two chains
     - 2 x 512 + 8 + 16
     - payload row between banks, row channel for the last hop and the control
     - 512 in the payload row, 528 at cut E, 14 at cut H, 12 at cut R
   * - Context words: per slice 128 read and 128 write data, two 7-bit addresses and two enables
     - 272 per slice
     - south band and row channel
     - 1,088 at cuts E and H
   * - Engine traffic: CNP, token debit, map update, configuration answer and reset done, and the broadcast time, configuration request and globals
     - 83 + 249 per engine
     - south band and row channel
     - 332 at cuts E and H
   * - Rate state: per engine 512 read and 128 write data, two 7-bit addresses and eight enables
     - 662 per engine
     - south band and row channel
     - 662 at cut R
   * - Descriptors from the grant computation to egress
     - 82
     - row channel
     - 82 between the two, neither at cut E nor at cut H

An engine reads only part of the configuration globals, so its traffic is somewhat lower than its port widths. A slice's pipeline exchanges 628 nets with the grant computation (302 from the slice, 13 to it and 313 sent to every slice), more than its 272 macro nets. In run r11 the placer put the pipelines of slices 4 to 7 next to the grant computation, so their macro nets make the crossing. With the pipelines beside their macros cut H would carry 1,573 context nets instead of 1,088. The ports' pins are placed next to their registers (``tx_tdata`` spans 75 um in run r11), so their wires are not counted.

Result
~~~~~~

.. list-table:: Demand against supply, 62% outline
   :header-rows: 1

   * - Band and cut
     - Supply
     - Gathered read data
     - Distributed read bus
   * - North band, beside ingress
     - 1,058
     - 532 (50%)
     - 532 (50%)
   * - Payload row, over a bank
     - 830
     - 0
     - 512 (62%)
   * - South band and row channel, cut E
     - 2,186
     - 3,484 (159%)
     - 1,948 (89%)
   * - South band over a register file and row channel, cut H
     - 1,095
     - 2,970 (271%)
     - 1,434 (131%)
   * - South band over a register file and row channel, cut R
     - 1,095
     - 1,442 (132%)
     - 674 (62%)

With the gathered read data the row channel is over at all three cuts. Even with every M6 track over the payload row added, cut E would stand at 116% and cut H at 154%, so the gather cannot be routed at the 62% outline. With the distributed read bus, cut E and the payload row are under, but the row channel stays over at cut H, where the context nets and the engine traffic of one half leave the register files. The 318 M6 tracks that the chain leaves free over the payload row would bring cut H down to 102%, still over. The north band is under with either read bus, and so is cut R with the distributed bus. On the west side cut H counts 224% with the gather, since only banks 0 and 1 lie west of it, and 131% with the distributed bus. Cut E also runs through the pick fence, whose own loop wiring fills the middle of the south band and is not counted here.

The same count at the outline of run r11, with its 35.1 um row channel, gives 164% at cut H with the gathered read data. That is where run r11's global route was tightest, beside group 4's pin channel, just above the register files (141% of the tracks there).

Power grid
----------

The grid has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um pitch), M7 straps (0.288 um, 7.2 um pitch), M8 straps (1.6 um, 7.2 um pitch) and M9 straps (1.6 um, 21.6 um pitch), whose M9 straps are the block's supply pins. The grid builder joins M6 to M8 only through metal on M7, so the M7 straps run under each M9 strap and twice between. Until run r21 M7 and M8 ran at the 21.6 um pitch of M9, and sign-off's static drop reached 4.7% on VDD and 6.5% on VSS, worst at the register files on the south edge, where each 21.6 um of strip was fed through one M7 strap a net up to 10.8 um from an M8 strap (runs/r22). The payload macros' M4 supply pins are reached by the M5 straps that cross them. Vias between M6 and M7 and between M8 and M9 use a widened cut pitch to meet the kit's cut spacing.

The static IR drop limit is 3% of the supply on each rail, taking 8 mW per payload macro and 2 mW per register file (192 mW for all 48).

Scan
----

Every flop is a scan flop on a chain, except the four reset-synchronizer flops, whose asynchronous reset the kit's scan flops lack. Flops are swapped to their scan twins after the floorplan and stitched by location after global placement. The chain count is ``SCAN_CHAINS`` (32), so that no chain exceeds 1,500 flops. The one timer-domain flop has a chain of its own, so that no chain mixes clocks, and no chain ends on a synchronizer's first stage. ``scan_en`` has its own buffer tree. The ``scan_in`` and ``scan_out`` ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched.
