r12: renaming synthesis and edge-fed grid, to global route
==========================================================

Branch ``next`` at af1436b carries three changes over r11: synthesis that keeps the RTL's
register names, the grid's west and east supply pins as M7 landings on the die edge
(review finding GR-3) with the M5 offset clear of the bank edges (GR-4), and two flow fixes
found on this run. It was placed (a0b786e) and taken through the clock tree and global route.
The RTL is unchanged (e88c3e5).

Clock tree
----------

The scan ports now get a buffer each ahead of the tree (15 added; ``scan_in[0]`` already
had one). Balancing took eight rounds and 593 buffers. The first repair then swapped 14 tree
buffers and 2 clock gates to SLVT for setup, which took the head gate of
``u_host_port.u_req`` 40 ps ahead of the rest and doubled the skew. Timing repair now leaves
the trees' cells alone, and the stage was run again.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Tree built
     - Balanced
     - Repaired, tree free
     - Repaired, tree held
     - Global route
   * - mclk setup WNS (ps)
     - -196.8
     - -113.9
     - -34.3
     - -34.3
     - -659.8
   * - mclk setup TNS (ps)
     - -60,525
     - -12,673
     - -2,015
     - -1,982
     - -242,819
   * - mclk hold WNS at FF (ps)
     - -117.3
     - -51.1
     - -33.7
     - -33.1
     - -81.6
   * - mclk skew SS / FF (ps)
     - 175.2 / 137.2
     - 34.7 / 43.5
     - 67.7 / 52.3
     - 33.9 / 43.6
     - 111.8 / 101.3
   * - Instances
     - 95,262
     - 95,852
     - 106,167
     - 106,040
     - 106,271

Global route
------------

Global routing ended with no overflow after 21 extra iterations (r10: 8), and 1,231,685 um
of wire (r10: 1,122,390), with M5 to M7 carrying 11 to 40% more than in r10. On its
parasitics mclk misses setup by 659.8 ps. The worst path runs from
``u_host_port.u_req.out_data[15]`` to ``u_host_tracker.free_count[3]``, and 625.6 ps of it
is the net ``net20255`` (a ten-load buffer output), routed over 525 um against a bounding
box of about 100 um. Its guides climb from the loads at y = 136 to 213 um up to y = 247 um
in stair steps on M2 to M4, through the north-west corner that is also the busiest region
of r11's routing density map. A repair buffer on a neighbouring net was placed at
(63, 231) um, on the detour. At global route the latest mclk registers arrive 82 ps after
the mean (skew 111.8 ps); where they sit was not looked at.

The cause is not settled. Two in-memory global routes of the clock-tree database were
started, one as built and one without the 576 edge-landing shapes of the grid, both without
the stage's pin-access step. The one without landings ended after 61 extra iterations
with 146 overflows spread over M2 to M7 and 1,232,806 um of wire, about what the stage
itself routed, so the landings alone do not explain the congestion. The one as built was
stopped at its 61st extra iteration to free the machine for the ECO of r13, so the two
were not compared. The pass was not taken to detailed routing, because an ECO cannot
recover 660 ps.

Not run on this branch: detailed routing, the ECO, GDS and sign-off.
