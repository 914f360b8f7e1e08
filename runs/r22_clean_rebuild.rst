r22: make signoff from a clean checkout
=======================================

r20 and r21 were made by running each ECO round with the scripts of its day on the routed
database of the round before. The design counts as signed off only when one ``make signoff``
from a clean checkout passes, so r22 is that run: a checkout with an empty build folder, the
full flow from synthesis, four ECO rounds timed on the flow's own (seven-metal) extraction,
the threshold swap, the views and sign-off.

How it ran
----------

``make finish`` started at 23:13 UTC on e8d4c7a. While the detailed route ran, the checkout
moved to 31a8509, whose changes (the threshold swap, sign-off's corners, documents) are no
input of the stages before the ECO. ``make signoff`` then began at 02:01 on 31a8509 and kept
every stage through ``5_3_finish``: the log names only the ECO stages and ``6_final`` as
changed.

Results so far
--------------

- Synthesis and placement: the placed DEF is identical to r14's.
- Clock tree: not bit for bit. After the tree's repair, hold TNS at FF reads -10,896.2 ps
  where r14 read -10,896.4 ps, and after the global route there are 106,016 instances
  against 105,990. A rerun of r22's two clock tree stages on its placed database, at 4
  threads with the scripts of eed0df1 (same content as r22's), wrote databases
  (``4_1_cts.odb``, ``4_cts.odb``) equal byte for byte to r22's, so the stages repeat
  exactly at a fixed thread count. r14 ran them with the scripts of e8628d8, which differ
  from r22's only in ECO procedures of ``backend.tcl``; r14's thread count is not recorded,
  and the cause of the difference is not known.
- Detailed route: 0 violations after 1 h 29 min on 8 threads (peak 35.7 GB), against r14's
  1 h 52 min.
- Routed (``5_3_finish``, own extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r14
   * - setup mclk SS
     - -211.5 ps (565)
     - -172.6 ps (540)
   * - setup TNS mclk SS
     - -29,264 ps
     - -32,426 ps
   * - hold mclk FF
     - -46.5 ps (1,541)
     - -54.6 ps (1,472)
   * - mclk skew SS / FF
     - 67.9 / 68.5 ps
     - 70.9 / 73.9 ps

- ECO round 1 (``6_1_eco``, 64 minutes): 5,236 cells added or changed, 2,050 threshold swaps
  and 881 late hold cells; on the stage's global-route estimate setup -42.4 ps (60 endpoints)
  and hold +5.0 ps at FF. Its routing (``6_2_eco_route``, 74 minutes, 0 violations) reads on
  the stage's extraction setup -120.8 ps on 154 endpoints (TNS -6,572 ps), hold -18.4 ps at
  FF on 119 endpoints, and mclk skew 98.4 ps at SS. The estimate's gap to the routed result
  is the one seen since r14 (-102.8 ps estimated, -185.6 ps routed in r14's first round).
- ECO round 2 (``6_3_eco``, 46 minutes, started again on eed0df1, whose only change is to
  the CI target): 644 cells added or changed, 360 threshold swaps and 61 late hold cells; on
  its global-route estimate setup -1.4 ps (2 endpoints), hold +5.1 ps at FF and +5.5 ps in
  shift, mclk skew 129.5 ps at SS. Its routing waited while r23's routing and sign-off
  used the machine's memory.
- From ab1bfee the flow runs five ECO rounds. That commit changes ``backend.tcl``, which
  every stage from the clock tree hashes, so a checkout of it would start again from the
  clock tree; r22 stays on eed0df1 and tests the four-round flow.

What this does not show yet
---------------------------

The run had not reached the later ECO rounds, the threshold swap, the views or sign-off,
so there is no verdict. The figures above are the flow's own, on the seven-metal rules.
Because r14 to r17 were made by earlier versions of ``eco.tcl``, r22's ECO rounds differ
from theirs, and its result will not equal r20 or r21.
