r14: two-cut rail stacks and routability-driven placement
=========================================================

Run r14 is the renaming synthesis of r12 (RTL e88c3e5) laid out again from the floorplan,
with three changes from r11 to r13:

- The M2-M5 stacks from the rails to the M5 straps are two cuts wide (``add_pdn_connect
  -max_columns 2``). At the strap's full width (1 x 11 V2 cuts) each stack's M3 and M4
  landings were 0.39 um wide, so they covered 11 M3 tracks at every other row under each
  strap, and both neighbouring tracks too, because the landings sit off the M3 grid. Every
  marker that the router left in r11 and r13 was an M3 shape against such a landing. A
  landing is now 80 nm wide. A stack carries a few microamperes, so the extra via
  resistance is negligible.
- Global placement is routability-driven as well as timing-driven. In r12 the north-west
  region, where the host tracker's match logic sits, needed 21 extra global-route
  iterations and long detours.
- Detailed and ECO routing run to 40 iterations instead of 10. The last markers of r11 and
  r13 were still falling at the tenth iteration, and such an iteration takes under half a
  minute.

Placement
---------

The routability passes cut the placer's weighted congestion from 1.234 to 1.121 in nine
iterations, without reaching its target of 1.01. The wirelength estimate grew by 6.7%
(HPWL 749.2 to 799.5 mm in the placer's units). Global placement took 5 minutes.

.. code-block:: text

   mclk setup WNS -31.0 ps, TNS -818.2 ps, 85 failing endpoints
   fclk setup WNS 319.6 ps, TNS 0.0 ps, 0 failing endpoints
   core 168.912 x 270.270 um, utilization 56.38% (cells, taps and macros over the core)

On the placed database the floorplan and scan check passed 119 items with 3 listed misses
(the grid's track shares, pending row ``grid_tracks``), the placement check passed 17 items,
and ``signoff run --early`` passed its 5 checks. The global-route estimate
(``groute_estimate.tcl``) needed 6 extra iterations for no overflow, with 1,187,364 um of
wire and mclk setup -63.1 ps on its parasitics.

After the merge into main (924f74b), ``.ci/run`` passed from a fresh clone with an empty
``HOME`` in 25 min 19 s, sharing the machine with this run's sign-off, and reproduced the
placement exactly (legalized HPWL 880,949.8 um, mclk WNS -31.0 ps, 85 endpoints).

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10, r11 (main)
     - r12 (next)
     - r14
   * - After the tree and repair: mclk setup WNS at SS (ps)
     - -45.6
     - -34.3
     - -40.5 (203)
   * - After the tree and repair: mclk hold WNS at FF (ps)
     - -36.2
     - -33.1 (1,351)
     - -32.7 (1,230)
   * - After the tree: mclk skew SS / FF (ps)
     - 32.3 / 37.7
     - 33.9 / 43.6
     - 31.5 / 44.3
   * - Global route: extra iterations, overflow
     - 8, 0
     - 21, 0
     - 10, 0
   * - Global route: wirelength (um)
     - 1,122,390
     - 1,231,685
     - 1,235,968
   * - Global route: mclk setup WNS / TNS at SS (ps)
     - -126.1 / -11,557 (366)
     - -659.8 / -242,819 (954)
     - -109.5 / -20,693 (451)
   * - Global route: mclk skew SS / FF (ps)
     - 76.2 / 61.9
     - 111.8 / 101.3
     - 51.8 / 58.7

The long detours of r12 are gone: the worst path at global route is 109.5 ps short, against
659.8 ps in r12. The wire is still 10% longer than in r11, whose synthesis merged the
unpacked arrays' words. The clock check of the tree stage passes the SRAM windows and fails
only the fast-corner register skew (44.3 ps against 40).

Detailed route
--------------

The router reached 0 violations at its 22nd iteration (counted from 0) and left no antenna
violation, in 1 h 52 min on 8 threads with a peak of 36.0 GB. Violations after each
iteration:

.. code-block:: text

   35755  6738  6131  655  470  455  448  445  441  434  339
   326  319  316  311  262  260  349  305  294  10  10  0

No marker was on M3 at any point that was read (the 15th iteration's report had none), so
the two-cut stacks removed the cause of r11's and r13's markers. From the 3rd iteration on,
the markers were M6 signal pins on the west and east edges in the rows of the M6 supply
straps, which run on to their edge landings (every one of the 262 at the 15th iteration lay
within 0.3 um of a strap). A pin change that moved such pins to M4 was written and
committed while the router was at that point, and withdrawn once the router cleared them
itself, so the flow keeps the scripts that made this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 ``5_2_route``
     - r14 ``5_2_route``
   * - Router markers, antenna violations
     - 56, 0
     - 0, 0
   * - mclk setup WNS / TNS at SS (ps)
     - -162.6 / -21,078 (505)
     - -172.6 / -32,426 (540)
   * - mclk hold WNS at FF (ps)
     - -33.5 (896)
     - -54.6 (1,472)
   * - Scan-shift hold at FF (ps)
     -
     - -14.8 (15)
   * - mclk skew SS / FF (ps)
     - 72.3 / 61.9
     - 70.9 / 73.9

Timing is repaired in the ECO stage. The finishing stage filled every empty site, and
``gds.py`` streamed ``5_3_finish.gds`` with 0 errors and no shape on M8, M9, V7 or V8. The
routing density map of the finished DEF is ``r14_routing_density.png``.

Sign-off on the routed database
-------------------------------

``signoff run signoff/laager_bie.toml -D stage=5_3_finish -j 8 --out build/signoff/r14_routed``
ran on the finished database ahead of the ECO, in about an hour, and ended:

.. code-block:: text

   SIGNOFF FAIL laager_bie (not signed off): 22 passed; failed: rtl, routing, ir, lvs, record;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - r13 (``6_final``)
     - r14 (``5_3_finish``)
   * - rtl
     - open: register names (10,375 next states)
     - pass; its pending row must go ("nothing fails under the pending row"). 1,043 of
       46,058 compare points rest on 20,000 random cycles, not on a proof
   * - routing
     - open: 50 M3 markers
     - pass; pending row to go
   * - lvs
     - open: 2 supply shorts
     - pass; pending row to go
   * - ir
     - pass: 2.64% VDD, 2.53% VSS at 62.1 mW
     - fail: 3.05% VDD (21.4 mV at ``clkbuf_5_17_0_mclk_regs``, 52.866 um, 180.9 um), 2.97%
       VSS, at 62.8 mW
   * - slack
     - open: setup -156.0 ps (343), hold met
     - open: setup -132.2 ps (406, from ``u_host_port.u_rwd.out_valid`` to
       ``u_status.stale_count[11]``), hold at FF -50.2 ps (1,371, mostly scan inputs)
   * - electrical
     - open: 1 slew pin
     - open: 23 slew pins at SS (worst 0.343 ns), 32 at FF (worst 0.346 ns)
   * - record
     - written by that run
     - fail: hold slack and wire length differ from r13's record, as they must on a new layout

Every other check passed, DRC, equivalence, crossings, gatesim, clocks and the constraint
checks among them. The placed-cell count is 96,729 (pending row ``placed_cells``) and the
SLVT share 7.9%.

The drop rose by about 0.4 points on both rails against r13. The two-cut rail stacks are
the main change in the grid, so they are the likely cause. The worst node sits in a cluster
of nine ``BUFx12f`` clock buffers (leaf, balance and trunk buffers) within 8 um, which no
run has yet separated from the stacks' share. The drop map of sign-off's VDD node voltages (``r14_ir_vdd.png``,
``r14_ir_vss.png``, drawn by ``scripts/route_maps.py ir`` in 2 um tiles) shows a smooth rise
towards the middle of the bank field, with a few single hot tiles on top. Only one tile of
7,994 is over 3% on VDD, the one at the buffer cluster, and none on VSS (worst 20.78 mV at
52.866 um, 180.630 um). Spreading that cluster, or three cuts a stack, are the next things
to try.

ECO
---

The ECO's repair (``make eco``) on the stage's own extraction took mclk setup from -172.6 to
-102.8 ps (319 endpoints) and met hold everywhere, with 4,057 hold buffers, 219 scan-input
hold cells and 6,034 new or resized cells, and opened 12,039 nets. Its routing (``make final``) stopped once with DRT-1231 on the SI pin of
``u_bi_tracker.g_line[14].value[22]``, which the ECO had not touched. The retry opened that
pin's net and the 496 scan-enable nets as well (12,536 nets in all) and reached 0 markers at
the 7th iteration, in 1 h 7 min on 8 threads with a peak of 35.8 GB:

.. code-block:: text

   26038  3014  2003  119  47  40  40  0

.. list-table::
   :header-rows: 1

   * - Figure (stage's own extraction)
     - ``5_3_finish``
     - ECO repair (old parasitics)
     - ``6_final``
   * - mclk setup WNS / TNS at SS (ps)
     - -172.6 / -32,426 (540)
     - -102.8 / -10,373 (319)
     - -185.6 / -17,340 (344)
   * - mclk hold WNS at FF (ps)
     - -54.6 (1,472)
     - 0.0
     - -2.5 (2)
   * - Scan-shift hold at FF (ps)
     - -14.8 (15)
     - +8.0
     - +7.9
   * - mclk skew SS / FF (ps)
     - 70.9 / 73.9
     - 70.9 / 73.9
     - 72.4 / 74.9
   * - Router markers
     - 0
     -
     - 0

As in r13, the repair's setup gain was lost once the opened nets were routed again: the
worst slack came back 83 ps below the repaired figure, while TNS kept about half of its
gain. An ECO that opens 12,000 nets is close to a new route, and the next round should
repair with a margin or open fewer nets. ``6_final.gds`` was streamed with 0 errors. On
``6_final`` the placed-cell count is 101,269 (pending row ``placed_cells``), the SLVT share
9.0%, and the clock check of the tree stage still fails only the FF skew (44.3 ps). The round's log line
``eco: round 1 setup 67.2 ps hold 8.0 ps`` does not agree with the stage report (-102.8 ps),
so the summary line reads another mode or group and is not to be trusted.

Sign-off after the ECO
----------------------

``signoff run signoff/laager_bie.toml -j 12 --record --out build/signoff/r14_final`` on
``6_final``, with the pending rows of 2c72fcd, ran in 3,701 s and ended:

.. code-block:: text

   SIGNOFF FAIL laager_bie (not signed off): 25 passed; failed: record; open: ir, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed only because its pending row still stood while the run wrote the record
(``runs/signoff.csv``, 27 figures); the row is removed. ``routing`` passed (7 of 7 items).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lvs, rtl, drc, equiv, gatesim, crossings, structure, grid, macros, power, corners,
       parasitics, placement, size, design, bench, coverage, mutants
     - pass; ``rtl`` rests on 20,000 random cycles for 1,015 of 46,058 compare points, not
       on a proof, and ``drc`` ran its deck on 101 of the die's 504 windows
   * - slack
     - open: setup -161.3 ps at SS (243 endpoints, 10.06 ns in all, from
       ``u_host_port.u_rwd.out_valid`` to ``u_status.stale_count[11]``), hold -1.5 ps at FF
       on one scan input (``u_bi_tracker.g_line[0].value[34]``/SI), in both modes
   * - electrical
     - open: 11 slew pins at SS (worst 0.325 ns), 16 at FF (worst 0.342 ns)
   * - ir
     - open: VDD 3.04% (21.3 mV at the same clock-buffer cluster), VSS 2.96%, at 63.0 mW

The project's own checks on ``6_final`` (``scan_shift.py`` and ``xcheck_reset.py`` with
``--db build/pnr/6_final.odb``, run by hand): the scan shift simulation passes all 8 chains,
and the four-state reset check passes 23 of 23 control outputs.

Trial: rebalancing the routed tree
----------------------------------

Before this run, the balancing of ``clock_balance.tcl`` was tried on r13's routed database
with its own extraction, in a session that wrote nothing back. Three rounds added 44, 162
and 348 buffers and took the mclk skew from 72.5 to 41.7 ps at SS, but only from 61.9 to
54.5 ps at FF. Setup moved from -185.1 to -178.6 ps, and the worst hold fell from +0.1 to -17.4 ps. The
rounds grew because the new buffers' nets had no parasitics, so the ECO does not rebalance.
