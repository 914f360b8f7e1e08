r13: ECO on the routed database of r11
======================================

The routed database of r11 (``5_3_finish``, RTL e88c3e5) was taken through the ECO stage
again, with sign-off's parasitics of the r11 full run. Three changes came from r11 and r12:
the scan ports get a buffer each (sign-off's electrical check found ten without one), the
clock trees' buffers are held out of timing repair (r12 showed repair swapping them to
SLVT), and the routing session is retried when the router stops with DRT-1231.

Repair
------

The first attempt stopped at once in ``repair_design`` with RSZ-3006: with the clock gates
held too, the resizer could not buffer a gate's enable. Only the trees' buffers (1,978) are
held now. One repair round and one round of scan hold cells (31 SI pins) then gave, on
r11's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 routed (sign-off's parasitics)
     - r11 ECO repair
     - r13 ECO repair
   * - mclk setup WNS / TNS at SS (ps)
     - -133.6 / -13,582 (377)
     - -78.0 / -9,566 (331)
     - -34.7 / -1,787 (145)
   * - mclk hold WNS at FF (ps)
     - -31.1 (855)
     - 0.0
     - +0.1
   * - mclk hold WNS at SS (ps)
     - -10.4 (42)
     -
     - +9.0
   * - Shift-mode hold at FF (ps)
     - -14.7 (26)
     -
     - +8.0
   * - New or resized cells, nets opened
     - -
     - 3,850, 8,046
     - 3,950, 8,187 (52 of them from router markers)

The clock skew stays at 68.9 ps (SS) and 58.4 ps (FF), because the ECO does not rebalance
the trees.

Routing
-------

Three routing attempts stopped with DRT-1231 in the first iteration, each on the SE pin of
a scan flop that the ECO had not touched: the first two (one before the retry's exit status
was read correctly) on ``u_bi_tracker.g_line[4].value[31]``, the third, 17 minutes in, on
``u_line_buffer.used[26]``. The retry opened each pin's net, but an attempt costs about
20 minutes, so the fourth run opens all 485 scan-enable nets ahead of the router. A fourth retry with
both pins' nets open was stopped by hand in its first iteration in favour of that run.

With the scan-enable nets open (8,672 nets in all), the routing session ran without a stop
in 5,372 s, with a peak of about 35 GB on 8 threads. Violations after each iteration:

.. code-block:: text

   16407  3202  2666  315  101  64  54  52  51  50

The 50 left are all on M3 between a signal net and VDD or VSS (37 metal spacing, 13 shorts),
at the grid's via-stack landings, as in r11 (56). Rerouting the 52 nets of r11's markers from
scratch moved the problem rather than removing it. ``gds.py`` streamed ``6_final.gds`` with
0 errors and no shape on M8, M9, V7 or V8.

Timing on the stage's own extraction (``6_final``)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 ``5_3_finish``
     - r13 ECO repair (r11 parasitics)
     - r13 ``6_final``
   * - mclk setup WNS / TNS at SS (ps)
     - -162.6 / -21,078 (505)
     - -34.7 / -1,787 (145)
     - -185.1 / -21,561 (467)
   * - mclk hold WNS at FF (ps)
     - -33.5 (896)
     - +0.1
     - +0.1
   * - mclk skew SS / FF (ps)
     - 72.3 / 61.9
     - 68.9 / 58.4
     - 72.5 / 61.9

Hold is met in both modes at every corner. Setup came back worse than before the ECO: the
repair was judged on the old wires, and the 8,672 nets it opened were routed again, longer
in the busy north-west region. The worst path runs from ``u_host_lane.prefer_replay`` to
``u_host_lane.late_idx[1][2]``. In r11 the stage's own extraction read 29 ps worse than
sign-off's (-162.6 against -133.6 ps).

Sign-off
--------

``signoff run signoff/laager_bie.toml -j 12 --record --out build/signoff/r13`` ran on
``6_final`` in 3,423 s and ended ``SIGNOFF OPEN laager_bie (not signed off): 23 passed;
open: rtl, routing, lvs, slack, electrical``. Everything that fails is on the pending list.
Its figures are in ``runs/signoff.csv``, which the run wrote.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, crossings, coverage, placement, equiv, grid, gatesim, macros, power, mutants, parasitics, corners, drc, ir, exceptions, clocks, constrained, sdc, goals
     - pass
   * - slack
     - open: setup func SS -156.0 ps (343 of 30,124 endpoints, 13.33 ns in all), from
       ``u_host_lane.prefer_replay`` to ``u_host_tracker.free_count[2]``; every hold item
       passes, in both modes and at every corner (r11: -31.1 ps at FF)
   * - electrical
     - open: one pin over the 0.32 ns slew limit at SS, ``port_buf_scan_out_0_/A`` at
       0.345 ns (r11: 31 pins); the port-buffer item now passes
   * - routing
     - open: the 50 M3 markers of the router (37 metal spacing, 13 shorts), signal against
       VDD or VSS at via-stack landings
   * - lvs
     - open: 2 shorts, VDD to _035517_, _055636_, net20745 and VSS to _004041_, _025753_,
       _029140_
   * - rtl
     - open: register names, as in r11
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable (record, because this run writes the record)

The project's own checks on ``6_final`` (``make scan-shift xcheck-netlist
GLS_DB=build/pnr/6_final.odb``): the scan shift simulation passes all 8 chains, and the
four-state reset check passes 23 of 23 control outputs.

``make backend-checks`` stopped at its first script, because the clock check of the tree
stage fails on bank 3's SRAM clock (-91.2 ps from the register mean at SS, window -80 to
+40 ps; pending row ``clock_skew``). Its two other scripts were run by hand on ``6_final``:
the SLVT share is 7.9% (7,608 cells, limit 25%), and 95,751 placed cells are 91.5% over
the plan's 50,000 (pending row ``placed_cells``).

Not run on ``6_final``: the hand-off views.
