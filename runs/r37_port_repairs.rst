r37: the layout of all eleven port repairs, in the outline sized at 52%
=======================================================================

r37 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 7934c50, the one
layout of the RTL with all eleven port repairs (``BI_DEPTH`` 32, ``HOST_DEPTH`` 24). Three
changes of the flow and limits go into it with the RTL:

- The limits no longer hold a die-area goal, so the floorplan stage sizes the outline from
  the cell area of the netlist that it lays out, at the requirements' 52%. The netlist has
  89,523 cells with 11,851 um2 of cells and 12,928 um2 of macros, and the die is
  179.118 x 286.470 um (aspect 1.5993, 51,312 um2) around a core of 171.126 x 278.370 um.
- The pin stage puts on M4 every west or east M6 pin that would lie within two M6 pitches of
  an M6 supply strap (224 of 877), and fails if one is left::

     pins: 224 west and east pins moved from M6 to M4 out of the supply rows

  In r36d the grid's M6 straps stopped 0.072 um short of such pins, and about 300 router
  markers stood on them from the 10th to the 19th iteration of detailed routing.
- The stale-message counter counts registered flags. A floorplan-to-placement trial of the
  larger outline (before this change) read -78.8 ps at placement on the 16 bits of
  ``u_status.stale_count``, at the end of a 30-level path from the RwD output register
  through the BIConflict match; the next worst endpoint was -16 ps::

     mclk setup WNS -78.8 ps, TNS -1795.9 ps, 83 failing endpoints

  With the flags registered, r37 reads -12.5 ps on 50 endpoints at placement.

Stages
------

Setup at SS and hold at FF on each stage's own estimate; skew over all 14,904 mclk
registers. Times are wall-clock on 8 threads (detailed and ECO routing on 12).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage of r37
     - Setup SS (ps, endpoints)
     - Hold FF (ps, endpoints)
     - Skew SS / FF (ps)
   * - Synthesis (7 min with the platform)
     -
     -
     -
   * - Floorplan to placement (25 min)
     - -12.5 (50)
     -
     -
   * - Tree, before its balancing (4_1_cts_tree)
     - -113.1 (995)
     - -100.9 (5,050)
     - 173.1 / 117.3
   * - Tree balanced (4_1_cts, 14 min in all)
     - -114.2 (872)
     - -49.8 (4,811)
     - 23.3 / 40.2
   * - Tree and its repair (4_cts, 39 min)
     - -36.6 (251)
     - -35.9 (1,145); shift +7.0
     - 28.9 / 40.0

r36d (the first seven repairs in the frozen outline, at the same density of 0.68) had
-52.2 ps on 307 endpoints after the tree's repair, and 40.0 ps of skew at SS on its balanced
tree. Which of r37's changes gives its better figures was not separated.

Not yet run
-----------

The global route and its repair, detailed routing, the two ECO rounds, the threshold swap,
the views and the full sign-off run were still to come when this record was written.
