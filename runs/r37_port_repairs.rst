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
   * - Global route and its repair (5_1_grt, 51 min)
     - -25.5 (27)
     - -19.1 (878); shift -7.8 (23)
     - 45.2 / 26.4
   * - Detailed route (5_2_route, 46 min with extraction, 20.8 GB peak, 12 threads)
     - -71.5 (141)
     - -20.9 (1,161); shift -3.9 (8)
     - 52.4 / 29.8
   * - ECO round 1, its estimate (6_1_eco, 70 min)
     - +7.0
     - +4.5; SS +6.7; shift +5.0
     - 83.5 / 52.0

r36d (the first seven repairs in the frozen outline, at the same density of 0.68) had
-52.2 ps on 307 endpoints after the tree's repair, and 40.0 ps of skew at SS on its balanced
tree. Which of r37's changes gives its better figures there was not separated.

Global and detailed route
-------------------------

The global route had no overflow after 9 extra iterations, with 1,259,050 um of wire and
34.9% usage (r36d: 1,327,693 um, 38.8%)::

   Total          5240074       1825980           34.85%             0 /  0 /  0

Its repair reached -2.9 ps on its own estimate in each of its two passes, and the reroute of
the changed nets read -25.2 and -25.5 ps::

   final |  0 |  570 |  8 |  1 | 16 | +0.0% |  -2.948 |  -48495.3 |  -2.9 |  28 | u_host_tracker.free_count\[3\]$_SDFF_PN0_/D
   route: repair pass 2, mclk setup -25.5 ps

Detailed routing ended with 0 markers after 18 optimization iterations and 0 antenna
violations, in 34 minutes of routing (46 with extraction and reports, against 103 for r36d).
The markers fell 54,314, 7,611, 6,586, 343, 43, 21 and then stayed at 19 or fewer. In r36d
they stood near 300 from the 10th to the 19th iteration on the M6 edge pins in supply rows,
so the pins on M4 removed that hold-up. The routed wire is 1,067,514 um with 1,342,104 vias.

The extraction reads -71.5 ps on 141 endpoints at SS, 46 ps below the global route's
-25.5 ps (r36d lost 46 ps as well, from -4.2 to -50.5). The worst path runs from
``u_host_port.u_req.out_valid`` into ``u_host_tracker.free_count``. Hold is -20.9 ps at FF on
1,161 endpoints, and mclk skew 52.4 and 29.8 ps at SS and FF.

IR estimate
-----------

The flow's own vectorless estimate (``flow/scripts/ir_drop.tcl`` on ``5_2_route``, input
activity 0.2) reads 7.23% on VDD and 7.11% on VSS at 167 mW::

   Total power      : 1.67e-01 W
   Worstcase IR drop: 5.06e-02 V
   Percentage drop  : 7.23 %

On the same grid, r29's placed database read 6.70% on VDD at 153 mW with this estimate, and
r34 signed off 2.62% on VDD with the workload's activity at 63.6 mW. Sign-off's own power and
IR checks on the routed database before the ECO (``signoff run --only power,ir -D
stage=5_3_finish``, 26 minutes on 4 jobs) pass with the workload's activity::

   power total pass 64.78 mW on the run test=workload,seed=1, mode func, corner TT
   ir drop/VDD pass 2.6071 % (at most 3), 18.2 mV at u_host_tracker.u_payload.u_macro (78.532, 234.672)
   ir drop/VSS pass 2.5433 % (at most 3), 17.8 mV at u_bi_tracker.u_payload.u_macro (100.618, 234.672)

The ECO rounds add cells, so the final database is judged again by the full sign-off run.

Early sign-off checks on the routed database
--------------------------------------------

``signoff run --only placement,macros,grid,routing,antenna,electrical -D stage=5_3_finish``
(4 jobs) passes placement, macros, grid and routing, and fails electrical on slew only, at 8
pins of two placement buffers that the ECO round then works on::

   fail slew/func/SS: 8 pins over; worst place22767/A 0.3422 ns (at most 0.32), place22768/A 0.3415 ns (at most 0.32)

Antenna is not applicable, since the kit has no antenna rules.

ECO round 1
-----------

The first round ends on its own estimate at +7.0 ps of setup at SS and +4.5 ps of hold at FF
(SS +6.7, shift +5.0), with 120,109 instances and 15,379 um2 of cells, and 7,907 nets to
reroute. It moved the clocks of 18 macro nets up a level and gave 41 registers a delayed
clock, so mclk skew rises to 83.5 ps at SS and 52.0 ps at FF (pending row ``clock_skew``).

Not yet run
-----------

The routing of the first ECO round was running when this record was written. The second
round, the threshold swap, the views and the full sign-off run with ``--record`` are still to
run, from the saved ``6_1_eco`` database.
