r06 and r07: two path fixes that made placement worse
=====================================================

After r05 the two worst paths were ``tx_tready`` into egress's queue head (-122.7 ps) and a context slice's forwarded position into ``u_context.lookup_q`` (-118.8 ps). We tried one RTL change for each, both on top of commit feaa599, and kept neither.

- Egress: ``tx_tready`` registered at its entry, with a fifth credit and a four-entry skid buffer so that the port still sends one beat a cycle. In unit synthesis the paths from ``tx_tready`` went from -52.3 ps to +158.1 ps, for 519 more flops (the fourth 512-bit skid entry).
- Context: each slice registers, one stage early, the position that the grant lookup would forward from it, and flags the grant case so that ``u_context`` takes the position from its own ``grant_word_q``. In unit synthesis the slice part of the path gained about 83 ps.

Both kept the testbench's results (eleven of twelve runs, figures 923, 1,000 and 11) and ``GRANT_TO_BEAT``. After placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (df07db8)
     - r06 (both changes)
     - r07 (egress only)
   * - WNS (ps)
     - -122.7
     - -197.4
     - -222.8
   * - TNS (ns)
     - -14.4
     - -22.4
     - -32.7
   * - Pick loop (ps)
     - +22.4
     - +17.6
     - -46.7
   * - Placed cells
     - 162,803
     - 165,648
     - 164,803

::

  r06  u_context.lookup_q[1] -> u_context.lookup_q[8]                     -197.37
  r06  u_page_manager.found_q[124] -> u_page_manager.page_found[13]       -190.01
  r07  u_context.u_slice_gen[7].u_slice.c2_q[7] -> u_context.lookup_q[10] -222.77

The ``tx_tready`` path left the list in both runs, but the context's lookup paths and the page manager's search result got worse, and in r07 the pick loop lost 69 ps. The extra flops moved the placement of the context and page manager, whose paths cross about 280 um between the slices at the strip's ends and the lookup logic in the middle. We read this as the placement being limited by the context's floorplan, not by the two paths alone. The next step is a fence for the grant computation and the page manager's lookup beside the slices, before either RTL change is tried again.
