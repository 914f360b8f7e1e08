r31 and r32: rebuilds with the reworked flow
============================================

Two builds from clean clones took the flow's changes of this pass through the stages, each in
an empty build folder of its own, on 4 threads.

- r31 is a trial of 59faea8: the 31-entry netlist, the 1.6 die, the thinned rail vias, the
  fitted layer RC, the resistance-aware global route with two setup repair passes, and the
  old clock tree. It was cloned at ccd00ea and updated to 75f21d2 (the M5 offset choice)
  and 59faea8 (the repair passes) between stages, so its floorplan-to-placement stages ran
  the scripts of 75f21d2 and its tree and route stages those of 59faea8. It was run with
  ``make grt``, then routed in detail by ``droute.tcl`` on 8 threads and finished by
  ``finish.tcl``, outside make.
- r32 is ``make signoff`` of af1db76, which adds the new clock tree without the trunk width
  rule and with the clock gate cells fixed (design review CT-1, CT-2). Its build folder was
  created empty at b054521, and make was restarted at af1db76 after the review; the
  platform and the synthesis of the first start were kept, because their inputs did not
  change.

Stage figures
-------------

Setup at SS and hold at FF, each on the stage's own estimate (the tree stages on the Steiner
estimate, the route stage on the global route). Skew is over all mclk registers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - r22 (eed0df1)
     - r31 (59faea8, old tree)
     - r32 (af1db76, new tree)
   * - Placement, mclk setup (ideal clocks)
     - -31.0 ps
     - -19.9 ps
     - -19.9 ps
   * - Tree balanced: skew SS / FF
     - 19.3 / 44.2 ps
     - 28.5 / 38.2 ps
     - 26.4 / 32.5 ps
   * - After the tree's repair: setup, hold FF (endpoints)
     - -40.5 ps, -32.7 ps (1,230)
     - -55.8 ps, -29.1 ps (1,126)
     - -65.6 ps, -36.3 ps (946)
   * - After the tree's repair: skew SS / FF, mean latency SS
     - 31.5 / 44.3 ps, 421.7 ps
     - 45.2 / 37.2 ps, 422.2 ps
     - 39.9 / 42.3 ps, 432.3 ps
   * - Global route: setup (endpoints)
     - -151.5 ps (510)
     - +8.2 ps (0)
     - +9.8 ps (0)
   * - Global route: hold FF (endpoints), shift hold
     - -39.1 ps (1,854)
     - -18.3 ps (1,020), -7.7 ps
     - -28.3 ps (868), -16.1 ps
   * - Global route: skew SS / FF, mean latency SS
     - 62.4 / 53.2 ps, 422.9 ps
     - 53.5 / 26.8 ps, 419.2 ps
     - 45.8 / 28.1 ps, 441.5 ps
   * - Global route stage time
     - 1,210 s
     - 2,652 s
     - 2,269 s
   * - Instances after the global route
     - 106,016
     - 106,840
     - 105,477

The route stage's two repair passes on global-route parasitics read, in r31, -4.6 ps at the
end of the first pass, -28.1 ps after its reroute and +8.2 ps after the second; in r32,
-16.6 ps and +9.8 ps after each pass's reroute. The setup that r22 carried into detailed
routing (-151.5 ps on this estimate) is gone, on the estimate. The tree stage's repair
reads worse than r22's because its placement wire now carries the fitted RC (r24).

The new tree's global-route skew (45.8 ps at SS, 28.1 ps at FF) is over the 40 ps target at
SS, as r27's figures without the width rule pointed to, and hold at FF still misses on 868
endpoints for the ECO to repair. The shift-mode hold misses on 15 scan paths by up to
16.1 ps in r32 (7.7 ps on 3 in r31); the tree's repair met shift hold on its own estimate
in r31 (+4.2 ps) but not in r32 (-16.1 ps on 15), and this was not traced.

Detailed routing of r31
-----------------------

r31's detailed route ran on 8 threads beside r32's stages (``droute.tcl`` of 59faea8, 6,544 s,
peak 28.2 GB). Its first iteration took 22 minutes and peaked at 25.1 GB (r22: 18.5 minutes
and 33.1 GB on the same thread count), with 48,040 markers after it (r22: 35,064), more of
them on M5 to M7, where the resistance-aware route puts the critical nets. The markers fell
to 230 by the 15th iteration and to 0 by the 19th, with 0 antenna violations.

.. code-block:: text

   drc_violations 0
   antenna_violations 0
   setup mclk SS wns    -27.0 tns     -851.6 violators     54
   hold  mclk FF wns    -24.2 tns    -4778.5 violators    907
   hold  mclk FF shift wns     -6.6 tns      -22.7 violators     10
   clock mclk SS sinks 13801 min 376.5 max 425.7 mean 402.0 skew 49.2
   clock mclk FF sinks 13801 min 235.1 max 268.2 mean 250.8 skew 33.1

On its own extraction (the derived seven-metal rules) r31 routes at -27.0 ps of setup at
SS, where r22 routed at -211.5 ps, so the routed database ahead of the ECO is within about
30 ps of closing. The gap to the global-route estimate (+8.2 ps) is 35 ps, over the aim of
20 ps; which nets carry it was not traced. Hold at FF misses by 24.2 ps on 907 endpoints,
for the ECO. The ECO and sign-off were not run on r31.

ECO round on r31
----------------

The ECO round of 59faea8 (one round, cells chosen by query, guard bands of 10 ps setup and
8 ps hold) ran on r31's finished database, outside make, on 3 threads (2,762 s). It moved two
launching registers one clock level up, gave 46 capturing registers a delayed clock, repaired
setup and hold on the extraction, and added 356 late hold cells after its global route: 3,867
cells more in all (110,707 instances) and 7,895 nets to reroute.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - r31's ECO round
     - Setup SS
     - Hold FF
     - Skew SS / FF
   * - Routed input (extraction)
     - -27.0 ps (54)
     - -24.2 ps (907)
     - 49.2 / 33.1 ps
   * - After the repair (extraction, changed nets on the Steiner estimate)
     - -29.8 ps (38)
     - +0.9 ps
     - 69.1 / 43.6 ps
   * - After its global route (the stage's report)
     - +1.2 ps
     - +5.0 ps
     - 65.4 / 43.6 ps

The round's estimate is the mixed one that r24 found short by about 78 ps on r22's first
round, so +1.2 ps is not expected to hold once routed. Its routing was started after this
was written.

Detailed routing of r32
-----------------------

r32's detailed route ran in make on 12 threads, held with SIGSTOP while r31's ran (the two
would not have fitted in memory together) from 15:15 to 15:58, and alone after it. Its
runtime of 4,801 s includes those 43 minutes, so it routed and extracted in about 38
minutes, and it peaked at 15.7 GB, with 0 markers and 0 antenna violations.

.. code-block:: text

   setup mclk SS wns    -64.3 tns    -1816.5 violators     63
   hold  mclk FF wns    -35.8 tns    -7877.0 violators   1103
   hold  mclk FF shift wns    -21.6 tns     -108.9 violators     18
   clock mclk SS sinks 13801 min 418.6 max 472.3 mean 447.6 skew 53.8
   clock mclk FF sinks 13801 min 257.9 max 297.3 mean 273.3 skew 39.5

With the new clock tree the routed setup is -64.3 ps, 74 ps below its global-route estimate
of +9.8 ps, where r31 with the old tree lost 35 ps and routed at -27.0 ps. The routed skew is
53.8 ps at SS and 39.5 ps at FF (40 ps target). Why the new tree's database loses more
between the global route and the extraction was not traced; r24's correlation scripts can
split it. The ECO round of r32 started after this; its result and sign-off were not in when
this record was written.

r32's ECO round (make's stage ``6_1_eco``) repaired the extraction to -5.5 ps of setup at SS
on 1 endpoint and -5.7 ps of hold at FF on 2, with the changed nets on the Steiner estimate,
and took the mclk skew to 71.8 ps at SS with its clock moves. After its global route the
stage's report reads -0.4 ps of setup at SS on 2 endpoints and +5.0 ps of hold at FF, with
skew 62.4 ps at SS and 41.3 ps at FF, 109,830 instances and 8,684 nets to reroute (3,085 s).
Its routing was held while r31's ECO routing ran, which was in its second iteration (20,228
markers after the first) at the end of this pass; neither reached a routed result.

Where r32 lost 74 ps between the global route and the extraction
-----------------------------------------------------------------

``correlate.tcl`` of af1db76 read r32's ``5_3_finish`` (its extraction, which picks the 200
worst mclk endpoints at SS) and ``5_1_grt`` (``estimate_parasitics -global_routing``), and
``correlate_summary.py`` split the paths (3 threads each, beside the ECO's routing):

.. code-block:: text

   stage   slack        launch       capture      crpr       clock      cell           wire   (mean / median, ps)
   grt     41.3 / 38.1  477.4 / 480.4 408.0 / 410.3 25.8 / 28.6 43.6 / 39.6 1036.1 / 1049.9 65.7 / 61.0
   route    1.3 / 11.7  487.3 / 484.7 413.5 / 414.8 28.0 / 28.9 45.9 / 42.3 1019.6 / 1015.6 119.8 / 131.7
   grt to route: slack -39.9, clock +2.3, cell -16.5, wire +54.0

The loss is in the wire, not the clock tree. 99 of the 200 routed worst paths, the worst two
endpoints among them (``u_host_port.u_req.g_head_gate.u_gate.u_icg/ENA``, -64.3 ps, and
``u_host_lane.late_idx[4][2]``, -52.4 ps, both launched by ``u_host_lane.prefer_replay``),
run through one net: ``net21586``, 75 pins, driven by ``place21587`` (BUFx10) with 78.0 fF of
load, 108.6 ps of wire delay to its worst pin once routed, and a slow edge after it
(``_094656_``, OA211x2, 122.2 ps). None of the 200 worst paths on the global-route estimate
goes through it. ``flow/scripts/net_elmore.py`` on the two SPEF files (the global route's
written by ``correlate.tcl``, the extraction of ``5_3_finish``) gives the same wire in both
and a different tree:

.. code-block:: text

   net net21586: 74 sinks
   grt: wire capacitance 30.9 fF, resistance 10130 ohm
   route: wire capacitance 35.4 fF, resistance 9911 ohm
   sink          grt ps  route ps   (wire-only Elmore delay)
   place21585:A  22.7    43.8
   _094901_:B    22.6    43.7

The global route's guides put the net on M5 to M7 (26.8, 46.2 and 62.7 um of guide); the
detailed router laid it as 11.4 um of M2, 27.0 um of M3, 22.0 um of M4, 17.1 um of M5, 7.5 um
of M6 and 28.7 um of M7 (read from ``5_3_finish.def``), reaching its many pins through the
resistive lower layers. Of the 752 other nets on the fixed start-to-end paths, the largest
rise in wire delay from the estimate to the extraction is 19.1 ps (``net18169``); they add
little beside this one. 1,133 signal nets have more than 24 pins, 715 of them 32 or more.

Fix, in the route stage of 5ee941e: a fanout limit of 32 (``set_max_fanout``, the flow's own,
not the sign-off constraints') ahead of its ``repair_design``, so that such nets get a
buffer tree and each routed tree stays local. Its rebuild is r33.

r32's ECO routing (this pass)
-----------------------------

``make signoff`` of af1db76 was resumed at ``6_2_eco_route`` in the same build folder (the
earlier stages' inputs unchanged by their hashes). The stage then routed the 8,684 nets that
the ECO had opened among the old wires: the first attempt stopped after about 10 minutes with
DRT-1231 on a pin of an untouched net (``g_bank[4].u_bank.s4_op[24]$_DFF_P_/D``), and the
second stood at 26,486, 8,343, 6,762, 5,949, 5,500, 5,346 and 5,328 markers after its first
iterations, about 8 minutes each with 2.4 of its 12 threads busy. It was stopped, and the
stage changed to route every net again from its guides, as the detailed route stage does
(4c4b799; the sign-off command's help on closing reports a whole-block reroute from guides after
an ECO within 7 ps of the ECO's slack). That run (make at 7a6fe66, whose flow differs from
af1db76 only in the ECO routing) fell from 56,895 markers to 8,213 in three iterations and
then stood: 7,797, 7,561, 7,440, 7,394 and 7,258 by its ninth.

The markers were in one place. Of the 7,394 in the ninth iteration's report, 6,713 lay in
x 110 to 120 um, y 230 to 270 um, the channel between the back-invalidate tracker's payload
macro and the line buffer macro, at the line buffer's pin edge (its pins are all on its left
side). In that 14 by 44 um box the routed database held 2,072 cells (705 hold cells), and the
ECO's database 2,715 (1,227 hold cells, 85 late hold cells). Following each hold cell's chain
to its end: 256 ended at the line buffer's inputs before the ECO and 511 after, 295 and 527 at
the AOI21 cells ahead of them, 120 and 199 at scan registers. The line buffer's inputs need
50 ps of hold at every corner, and its clock came 13.2 ps after the mean register at FF (a
balance buffer in front of its leaf), so each of its 256 data inputs took one more hold cell
once routed, and the channel no longer routed.

Fix (b95234e, ``eco.tcl``): an SRAM macro whose inputs miss hold takes its clock from the
input of its leaf buffer, one level up, where its inputs' setup leaves room for the step. The
macros' outputs come 218 ps after their clock at every corner, so their own hold keeps room.
The ECO round run again with it (make at b95234e) moved the line buffer (input hold -35.8 ps,
input setup 211.0 ps) and five bank macros up a level, 47 to 83 ps earlier at SS on the
estimate, which counts no wire on the new branch; it added 3,306 cells and 369 late hold
cells (3,994 and 452 before), and the channel held 2,226 cells with 786 hold cells. Its
report after its global route: setup -15.8 ps at SS on 4 endpoints (the first run of the
round read -0.4 ps), hold +5.0 ps at FF, skew 62.3 ps at SS and 35.6 ps at FF, 109,061
instances, 7,230 nets to reroute.

r32's routing, threshold swap and sign-off
------------------------------------------

The ECO round's routing from the guides (make at b95234e, 12 threads, 2,294 s with its
extraction, peak 15.4 GB) fell from 45,964 markers after its first iteration to 0, with 0
antenna violations. On its own extraction:

.. code-block:: text

   setup mclk SS wns    -26.4 tns     -109.9 violators     11
   hold  mclk FF wns    -14.1 tns     -446.9 violators     96
   hold  mclk FF shift wns    -14.1 tns      -84.7 violators     24
   clock mclk SS sinks 13801 min 418.4 max 498.5 mean 450.1 skew 80.1
   clock mclk FF sinks 13801 min 258.2 max 306.2 mean 274.8 skew 48.1

The round's estimate (-15.8 ps setup, +5.0 ps hold) lost 10.6 ps of setup and 19.1 ps of hold
once routed. The final threshold swap (``6_final``, 891 s) swapped 86 cells to SLVT (one
taken back for hold) and slowed 134 cells on hold paths by threshold, with 40 ps of setup
room asked of each: setup -3.5 ps at SS (1 endpoint), hold -6.0 ps at FF (23), shift hold
-3.6 ps (1). The hold paths left had no cell with that room; the room is 20 ps from
3712097.

Sign-off (``signoff run``, 4 cores, in r32's clone, 3,354 s): ``SIGNOFF FAIL laager_bie (not
signed off): 25 passed; failed: ir, slack, record; not applicable: lock, frozen, antenna,
rebuilt, levels, faults``. ``record`` fails 4 of 29 items because ``runs/signoff.csv`` holds
r23's figures at ``BI_DEPTH`` 32 (``bench_slow_host_bi_live_max`` 31 against 32,
``bench_slow_host_rate_pct`` 46 against 47.8, and ``bench_bi_busy_max`` and ``bench_bi_depth``
not recorded); a ``--record`` run on the signed-off layout writes them. ``slack`` fails 3 of
36 items: setup -3.5 ps at SS and hold -6.0 ps at FF, the same figures as the flow's own
extraction. ``ir`` fails one of two: VDD drops 3.03% (21.2 mV worst, 7.8 mV average) at
63.6 mW, over the requirement's 3%; VSS 2.58%. r23 read 2.79% and 2.62% at 63.4 mW with the
rail vias at the minimum pitch, so the thinned rail vias of r29 (one every 1.08 um) cost
about 0.24 points on VDD, twice the 0.12 points that the flow's own estimate pointed to.
The grid is back at the minimum pitch (698ca74). ``drc``, ``lvs``, ``electrical``,
``parasitics``, ``corners``, ``power``, ``macros``, ``grid``, ``gatesim``, ``equiv``,
``rtl``, ``mutants``, ``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``goals`` and the RTL groups pass; the lock comparison reads N/A in a clone
(``signoff lock`` in the repository passes).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r22 (eed0df1, clean make)
     - r23 (signed off, ab1bfee)
     - r32 (make signoff, b95234e)
   * - Placement, mclk setup (ideal clocks)
     - -31.0 ps
     - as r22 (same placement)
     - -19.9 ps
   * - After the tree's repair: setup / hold FF
     - -40.5 / -32.7 ps
     - r14's tree
     - -65.6 / -36.3 ps
   * - Global route (estimate): setup / hold FF
     - -151.5 / -39.1 ps
     - -
     - +9.8 / -28.3 ps
   * - Routed before the ECO: setup / hold FF
     - -211.5 / -46.5 ps
     - -
     - -64.3 / -35.8 ps
   * - Routed skew SS / FF before the ECO; mean latency at SS
     - 67.9 / 68.5 ps
     - -
     - 53.8 / 39.5 ps; 447.6 ps
   * - ECO rounds; cells added or changed
     - 2 (5,236 and 644), then r23's rounds
     - 5 rounds in all (round 5: 219)
     - 1 (3,306 and 369 late hold cells)
   * - After the ECO: setup / hold FF (own extraction)
     - round 1 -120.8 / -18.4 ps
     - +2.0 / +1.8 ps (sign-off)
     - -26.4 / -14.1 ps; -3.5 / -6.0 ps after the swap (sign-off the same)
   * - Skew after the ECO SS / FF
     - 98.4 ps at SS (round 1)
     - 103.2 / 83.4 ps
     - 80.1 / 48.1 ps
   * - Cells: placed; after the ECO
     - 85,549; 106,016 after the global route
     - 102,573 placed cells (final)
     - 85,561; 109,061 instances before fill
   * - Detailed route: time, peak memory
     - 89 min on 8 threads, 35.7 GB
     - -
     - 38 min on 12 threads, 15.7 GB (thinned rail vias)
   * - ECO routing
     - 74 min (opened nets only)
     - -
     - 38 min, every net from its guides, 15.4 GB
   * - Whole run
     - not finished in one session
     - one round at a time over several sessions
     - about 5 hours of stages for one ECO round, in several make starts
   * - Sign-off
     - not reached
     - SIGNOFF PASS (r23_pass)
     - SIGNOFF FAIL: slack (-3.5 / -6.0 ps), ir (VDD 3.03%)

r32b: a second ECO round on r32's routed first round
----------------------------------------------------

``eco_rounds.tcl`` (3beb878) sets two rounds for the ECO stages only. Its second round ran
on a copy of r32's build folder by the committed scripts (eco.tcl and eco_route.tcl with
ECO_ROUND=2, then vt_swap.tcl of 3712097), by hand outside make, since the round-one scripts
had changed (they now read ``eco_rounds.tcl``) and make would have run round one again. It is
a trial, not a make run.

- Round two (``6_3_eco``): two more macros stepped up a level (bank 0 and bank 6, 60.2 and
  70.6 ps at SS), 613 new or resized cells and 112 late hold cells, 1,433 nets to reroute;
  on its estimate after its global route setup +6.1 ps at SS, hold +5.0 ps at FF, shift
  +5.1 ps, skew 75.6 / 49.4 ps.
- Its routing from the guides (``6_4_eco_route``, 2,370 s, peak 14.9 GB): 0 markers; setup
  -11.8 ps at SS (6 endpoints), hold -8.3 ps at FF (110), shift -8.3 ps (6), skew 79.0 /
  48.7 ps.
- The threshold swap: 48 cells to SLVT without a gain at the worst endpoint (its cells were
  SLVT already), 159 cells slowed for hold (hold -2.6 ps at FF on 7 endpoints and shift hold
  0.0 ps at its end, from its final report,
  then no cell with 20 ps of room left on the paths).

So routing every net again from its guides moved the round's figures by 18 ps of setup and
13 ps of hold against its estimate, more than the guard bands (10 and 8 ps), and a second
round on those terms does not converge: r32b ends worse in setup than r32's one round
(-11.8 against -3.5 ps). Its sign-off was not run, since its slack and its grid (the same
thinned rail vias) would fail as r32's did. The next step is an ECO routing that keeps the
wires of the nets that it did not change, now that the line buffer's channel is relieved,
or a guard band that covers the reroute's measured spread.
