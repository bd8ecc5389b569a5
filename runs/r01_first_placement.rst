r01: first synthesis and placement, engine count
================================================

The first full run took the RTL as it stood before it was first committed (the tree behind commit 51e29aa, at eight engines) through synthesis, floorplan, scan swap and placement. It decided the engine count and showed that the design is about twice its planned size.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (8 engines)
     - r02 (2 engines)
   * - Synthesized cells
     - 179,730
     - 142,257
   * - Flops
     - 47,026
     - about 41,300
   * - Placed cells (taps aside)
     - 233,806
     - 195,139
   * - Die (um)
     - 828.95 x 169.56
     - 801.79 x 164.16
   * - Utilization after placement
     - 65.2%
     - 65.2%
   * - WNS at SS, ideal clocks
     - -734 ps
     - -802 ps

Synthesis at two engines gave about 154,000 cells and at four about 169,000, so every engine count in the range {2, 4, 8} is far above the planned 85,000 placed cells. We set ``N_ENGINES`` to 2, the value nearest the plan, and r02 repeated the run with it.

Synthesis of each unit alone showed where the cells go (slow corner, registers kept):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``rrs_drr``
     - 29,000
     - 15,000
   * - ``rrs_page_manager``
     - 28,600
     - 8,000
   * - ``rrs_context``
     - 21,700
     - 5,000
   * - ``rrs_egress``
     - 15,800
     - 7,000
   * - ``rrs_rate_engine``, each
     - 5,600
     - 3,500
   * - ``rrs_payload_bank``, each
     - 2,660
     - 2,500
   * - ``rrs_ingress``
     - 6,700
     - 6,000

The worst placed paths were the context slices' last grant stage fanning out to every slice's write word (-800 ps) and egress logic after the descriptor register (-750 ps). The next runs cut the map and egress area and registered the grant's write word (r03).

Not checked in r01 and r02: hold, routing, the fast corner. Neither tree was committed as run, so the figures cannot be repeated exactly.
