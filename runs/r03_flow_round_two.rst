r03 and r04: timing-driven placement, pick fence, registered grant word
=======================================================================

r02 placed the two-engine design with WNS -802 ps at SS with ideal clocks. Its worst paths ran from a context slice's last grant stage to every slice's write word (about -800 ps), and from the descriptor register into egress logic (about -750 ps). The pick loop read -351 ps.

What changed:

- The map decodes each writer into row and column lines and merges ``token_ok`` and ``hold`` into one bit, and egress keeps port fields once per packet (RTL, r03).
- Placement is timing driven with heavier net weights, followed by setup repair (flow, r03).
- The pick cluster (``u_drr`` and its own fan-in) is fenced in 141 x 34 um in the middle of the south band, sized for 70% density: 3,293 um2 / (0.70 x 33.75 um) is 139 um (flow, r04).
- The grant computation registers the QP's next state, and each slice writes that register back (RTL 4448fea, r04).
- Scan chains start and end at the west edge, which removed the failing ``scan_in`` and ``scan_out`` paths in the functional mode (flow, r04).

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
     - r04
   * - WNS (ps)
     - -801.8
     - -283.0
     - -163.0
   * - TNS (ns)
     - -1,321
     - -93.8
     - -20.1
   * - Pick loop at 1.000 ns (ps)
     - -351
     - -183
     - -163
   * - Pick loop at 0.952 ns (ps)
     - -399
     - 
     - -211
   * - Placed cells
     - 195,139
     - 158,363
     - 165,219

The worst paths in r04, with their planned fixes:

- Pick loop, -163 ps. The loop is about 23 logic levels: the binary pointer is decoded into a 32:1 group select before the priority search, and the grant-ahead compare gates the result. Keep the pointer as registered decoded masks and register the compare.
- Context slice stage C2 to the lookup register in ``u_context``, -149 ps, about 280 um of wire. Register each slice's lookup request before the 8:1 selection.
- Inside the engines, -141 and -117 ps: the write-back forwarding and two adders in one stage, and each engine's logic spread over four register-file groups. Register the forwarded state and split the refill arithmetic.
- Egress queue count to its first pipeline register, -116 ps. Register the count flags a cycle earlier.
- Configuration globals in ``u_event_rx`` to the engines, -100 ps. Copy them into a register at each engine.
- ``ready_enable_q`` to ``rx_evt_ready``, -57 ps on the port budget. One copy per port.

A global-route trial on an r03-like placement (before the pick fence) found 65% of the die over capacity, up to 506% near (571, 34) um, so promoting long nets to upper layers cannot help until the cell count or the outline changes. Hold (+23 ps) is with ideal clocks only. No clock tree, routing or fast corner was run.

r04 used the RTL of commit 4448fea with the flow files of commit 96320bc, which were committed after the run.
