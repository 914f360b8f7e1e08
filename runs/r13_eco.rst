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
20 minutes, so the fourth run opens all 485 scan-enable nets ahead of the router.
