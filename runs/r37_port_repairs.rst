r37: the layout of all eleven port repairs, in the outline sized at 52%
=======================================================================

r37 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 7934c50, the one
layout of the RTL with all eleven port repairs (``BI_DEPTH`` 32, ``HOST_DEPTH`` 24). The same
clone, moved to 5fd1627 after the first full sign-off run, added the net split after the
ECO rounds and ended SIGNOFF PASS (below). Three changes of the flow and limits go into it
with the RTL:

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
   * - ECO round 1 routed (6_2_eco_route, 44 min)
     - -80.0 (59)
     - -4.7 (11); shift -4.7 (3)
     - 93.2 / 50.9
   * - ECO round 2, its estimate (6_3_eco, 39 min)
     - +13.1
     - +5.1; shift +5.3
     - 124.1 / 68.4
   * - ECO round 2 routed (6_4_eco_route, 27 min)
     - -32.4 (13)
     - +5.3; shift +8.0
     - 130.3 / 71.9
   * - Net split, its estimate (6_5_split, 7 min; 5fd1627)
     - +12.8
     - +5.3; shift +8.0
     - 130.3 / 71.9
   * - Net split routed (6_6_split_route, 25 min)
     - +12.8
     - +5.3; shift +8.0
     - 130.4 / 71.9
   * - Threshold swap (6_final, 20 min, 0 swaps); sign-off
     - +12.8; sign-off +12.8
     - +5.3; sign-off +3.8 (all groups)
     - 130.4 / 71.9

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

ECO round 1's routing, round 2 and the threshold swap
------------------------------------------------------

Routed and extracted, the first round reads -80.0 ps on 59 endpoints at SS (hold -4.7 ps at
FF on 11, shift -4.7 ps on 3; skew 93.2 and 50.9 ps), 87 ps below its own estimate, with 0
router markers (``6_2_eco_route``, 44 minutes). The second round repairs that result on its
extraction to +13.1 ps on its estimate (550 new or resized cells, 80 late hold cells, 42
registers with a delayed clock, 1,216 nets rerouted; 39 minutes), and its routing reads
-32.4 ps on 13 endpoints, hold +5.3 ps at FF and +8.0 ps in shift (``6_4_eco_route``, 27
minutes, 0 markers). The threshold swap then reads -27.4 ps on 8 endpoints (48 swaps, hold
+1.2 ps at FF; 21 minutes).

The two rounds' routing loses 87 and 45 ps against their estimates. In both rounds the
incremental global route gave no route to many of the nets that the round opened, and
``guide_local_nets`` then gave each of them a box of M1 to M3 guides: 3,519 of 7,278 nets in
round 1 (197 boxes over 10 um on a side) and 544 of 1,092 in round 2 (41 over 10 um). Those
nets are routed on the three lowest layers only. How much of the loss this accounts for has
not been measured; the rounds put their cells in before the incremental global route opens
(``flow/scripts/eco.tcl`` gives the reason: with the repair inside it, r18's repair_timing
stopped on GRT-0703), and changing that reruns the flow from the first round.

The first full sign-off run
---------------------------

``make signoff`` went on to the GDS, the views and ``signoff run signoff/laager_bie.toml -j 8
--record`` on that ``6_final``. It had reported 19 checks when the run was stopped,
and left no verdict and no record; routing, macros and IR had not reported. Every reported
check passed but two::

   FAIL  electrical   7 of 13 items passed, 1022 s
        fail slew/func/SS: 28 pins over; worst clone38555/A 0.368 ns (at most 0.32), place24672/A 0.3678 ns (at most 0.32)
        fail slew/func/FF: 33 pins over; worst clone38555/A 0.3858 ns (at most 0.32), place24672/A 0.3857 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 1024 s
        fail setup/func/SS: -0.02736 ns (at least 0), u_host_port.u_req.out_valid$_SDFFE_PN0P_/QN to u_host_tracker.free_count[3]$_SDFF_PN0_/D; 8 of 32218 endpoints miss, by 0.1081 ns in all

Passed: size, structure, bench (16 of 16), placement, design, equiv, coverage, crossings,
lvs, gatesim (24 of 24), mutants, parasitics, corners, grid, power, drc and rtl. The flow's
own timing of ``6_final`` on its extraction read the same -27.36 ps on the same 8 endpoints.

Every slew miss is a load of one net, ``net24672``: ``place24673`` (BUFx10) drives 65 loads
over 21 x 35 um with 156 um of wire, 74 um of it on M2 and M3. Its driver's slew is 26.8 ps
and its loads' 336 to 386 ps, and its 229 ps of wire delay set the worst setup paths::

     65   70.8446    0.0268    0.0374    0.7691 v place24673/Y (BUFx10_ASAP7_75t_SL)
      1    0.8484    0.0358    0.2294    0.9985 v _105031_/Y (OA211x2_ASAP7_75t_SL)

The net was routed in round 1 and kept its wires through round 2, whose estimate read
+13.1 ps; why that estimate did not see this net's delay was not traced.

The net split
-------------

``flow/scripts/eco_split.tcl`` (stage ``6_5_split``) follows the last round's routing: each
signal net with a load within 5% of the 320 ps limit on that routing's extraction gets its
loads grouped by place (16 a group, at least two groups) and a BUFx6f at each group's centre,
with the incremental global route opened before the buffers go in, and
``flow/scripts/eco_split_route.tcl`` (``6_6_split_route``) routes the opened nets among the
kept wires. A first trial with the buffers put in before the route opened, as the rounds do,
left all 27 new nets of that trial without a global route. On r37 the stage finds one net,
``net24672``, and splits it by 5 buffers (4 to 22 loads each); on its estimate setup at SS
goes from -32.4 to +12.8 ps with hold unchanged, and no load is over 304 ps::

   eco_split: 1 nets split by 5 buffers, 0 nets left
   eco_split: 0 of 6 split nets without global routes:
   eco_split: 0 loads over 304.0 ps after the split (estimate)

Routed and extracted, the split holds: ``6_6_split_route`` routed the 6 opened nets and the
536 scan-enable nets among the kept wires with 0 markers and 0 antenna violations (25
minutes) and reads +12.8 ps of setup at SS, hold +5.3 ps at FF and +8.0 ps in shift, with
mclk skew 130.4 and 71.9 ps at SS and FF. The threshold swap then found nothing to swap
(``6_final``, 0 swaps, 20 minutes).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the same clone, moved to 5fd1627, ran
again only the stages whose inputs changed (the split, its routing, the threshold swap, the
GDS, the views and the sign-off run). 5fd1627 keeps 7934c50's RTL, limits and every input of
the earlier stages, so a clean ``make signoff`` at 5fd1627 has the same inputs for them; it
was not run from empty. The sign-off run took 111 minutes on 8 jobs, most of it in the
timing audit of the slow corner, and ends::

   PASS  electrical   13 of 13 items passed, 1422 s
   PASS  slack        36 of 36 items passed, 1425 s
   PASS  ir           2 of 2 items passed, 6496 s
   PASS  routing      7 of 7 items passed, 6670 s
   SIGNOFF PASS laager_bie: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked limits beside it; ``signoff run
signoff/laager_bie.toml --only lock`` in the project passes (2 of 2) at the same limits.

.. list-table:: r37's final database at sign-off (worst over all paths)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup, func
     - +12.8 ps at SS, +155.3 ps at TT, +230.5 ps at FF
   * - Hold, func and shift
     - +7.1 ps at SS, +8.7 ps at TT, +3.8 ps at FF
   * - Power on the workload (TT)
     - 64.99 mW
   * - Static IR drop
     - 2.62% on VDD (18.3 mV), 2.55% on VSS (17.9 mV)
   * - Cell area, die
     - 15,427 um2; 51,311.9 um2
   * - Wire
     - 1.076 million um
   * - Timed endpoints
     - 67,192

The project's own checks after it: the clock check of the tree stage, the SLVT share (9.5%
of 111,327 cells) and the unplaced-cell count pass; the placed-cell count fails at 111,327
against the requirements' 50,000 (pending row ``placed_cells``). On the final stage report
``scripts/check_clocks.py`` reads mclk skew 130.4 and 71.9 ps at SS and FF against the
40 ps target and the latest mclk register at 552.6 ps at SS against the project's 500 ps
(pending row ``clock_skew``); the SRAM clock pins stay within their window.
The scan shift simulation passes all 8 chains (15,316 scan flops, the longest 2,130) and the
four-state reset check of the final netlist passes 23 of 23. ``make signoff`` exits with an
error because the placed-cell check fails; sign-off's verdict stands apart from it.
