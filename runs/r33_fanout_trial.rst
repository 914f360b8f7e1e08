r33: a fanout limit in the route stage (trial)
==============================================

r32's correlation (``runs/r31_r32_rebuild.rst``) put most of its 74 ps between the global-route
estimate and the extraction on one 75-pin net whose routed tree reached its far pins through
about twice the estimate's Elmore delay. r33 tried the remedy that it pointed to: a fanout
limit of 32 (``set_max_fanout``, the flow's own) ahead of the route stage's
``repair_design``, so that wide nets get a buffer tree before the two setup repair passes
(5ee941e, ``flow/scripts/route.tcl``).

Run: ``make signoff`` of 4c4b799 in a clean clone whose build folder held copies of r32's
stages up to the tree (``4_cts``, same inputs by their hashes), so that make started at the
global route; the detailed route ran on 12 threads at the lowest priority beside r32's ECO
routing. Stopped after the detailed route and its finish stage, since it routed worse than r32.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Route stage, mclk at SS (own estimate)
     - r32 (af1db76)
     - r33 (4c4b799, fanout limit 32)
   * - ``repair_design``
     - 16 buffers in 8 nets (slew)
     - 565 buffers in 392 nets (384 fanout, 8 slew)
   * - Setup after pass 1 / pass 2 (endpoints)
     - -16.6 / +9.8 ps (0)
     - -109.5 / -38.5 ps (126)
   * - Hold at FF after the global route (endpoints)
     - -28.3 ps (868)
     - -26.4 ps (820)
   * - Routed, own extraction: setup (endpoints)
     - -64.3 ps (63)
     - -86.2 ps (174)
   * - Routed: hold at FF (endpoints), shift hold
     - -35.8 ps (1,103), -21.6 ps
     - -37.6 ps (1,116), -20.2 ps
   * - Routed: skew SS / FF
     - 53.8 / 39.5 ps
     - 53.9 / 40.2 ps
   * - Loss from the global-route estimate to the extraction
     - 74.1 ps
     - 47.7 ps
   * - Detailed route: markers, time, peak memory
     - 0, about 38 min alone, 15.7 GB
     - 0, 39 min beside another routing, 15.1 GB

The limit narrowed the gap between the estimate and the extraction (74 to 48 ps) but cost more
than it gained: the buffers that ``repair_design`` put on the wide nets go in without regard to
timing, and the two setup passes ended 48 ps lower on the estimate, so the routed result is
22 ps worse than r32's. The remaining 48 ps were not split. The route stage stays without the
limit (7a6fe66). A limit that only splits the nets on failing paths, or a fanout limit at
placement, where the timing-driven stages follow, was not tried.
