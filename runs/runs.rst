Runs
====

One row a run that decided something. Slacks are at the slow corner (SS) with 5% derates,
the SDC's uncertainties and, before the clock tree, ideal clocks. Every figure that rests on
the SRAM macros' timing rests on their typical-only view and is an estimate. Each run has a
record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 10 10 9 8 19

   * - Run
     - Design
     - Stage reached
     - mclk WNS (ps)
     - mclk TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, cell area
   * - r01
     - RTL before 817b290, 32/32
     - synthesis
     - +201
     - 0
     - -14 (ports)
     - not run
     - not run
     - 88,280, 11,508 um2
   * - r02
     - netlist of 19:08 (RTL of 817b290 with fixes), 32/24
     - placement
     - -4.1
     - -34.2
     - -3.1 (ideal)
     - 0 (estimate)
     - not run
     - 85,233, 12,465 um2
   * - r03
     - 52d4815
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 23 of 30 caught
   * - r04
     - b26d812
     - placement
     - -4.2
     - -49.0
     - -2.8 (ideal)
     - 0 (estimate)
     - not run
     - 79,692, 11,895 um2
   * - r05
     - 533b9ac
     - mutants
     -
     -
     -
     -
     -
     - 27 of 30 caught
   * - r06
     - 2869af1
     - placement
     - -16.2
     - -29.0
     - -5.1 (ideal)
     - 0 (estimate)
     - not run
     - 81,997, 12,208 um2
   * - r07
     - r02's placement
     - clock tree (stopped)
     - -153.6
     - 
     - did not converge
     - not run
     - not run
     - 85,233 plus tree and repair
   * - r08
     - b368363's placement
     - IR study, global route
     - -55.4 (global route)
     - -2,311
     -
     - 0
     - not run
     - 81,997, 12,208 um2
   * - r09
     - b368363's and 1bc5c3d's placements
     - clock-tree trials, no repair
     - -91.4 (trial 5)
     -
     -
     - not run
     - not run
     -
   * - r10
     - e88c3e5 (scan gate of d058bfb), scripts of c5fafce to a5fd064
     - clock tree and repair; global route; detailed route stopped at 13,471 violations
     - -45.6
     - -1,088
     - -36.2 (FF)
     - 0 (global route)
     - not yet
     - 82,167 placed; 101,864 instances after the tree and repair (taps and hold cells included), 13,369 um2
   * - r11
     - e88c3e5, scripts of 13b0cdb
     - detailed route (56 markers), finish, ECO repair; ECO routing stopped (DRT-1231)
     - -162.6 routed; -78.0 after ECO repair
     - -21,078 routed; -9,566 after ECO repair
     - -33.5 (FF) routed; 0.0 after ECO repair
     - 0 (global route)
     - 56 (router)
     - 105,127 instances after the ECO's repair, 13,612 um2
   * - r12
     - e88c3e5, renaming synthesis and edge-fed grid (af1436b, branch next)
     - clock tree and repair; global route (not taken further)
     - -34.3 after the tree; -659.8 at global route
     - -1,982; -242,819
     - -33.1 (FF) after the tree
     - 0 (global route, 21 extra iterations)
     - not run
     - 106,271 instances at global route, 13,820 um2
   * - r13
     - e88c3e5, r11's routed database, ECO scripts of 5e23ee6
     - ECO repair and routing (50 markers), GDS; sign-off started
     - -185.1 routed; -34.7 after ECO repair
     - -21,561 routed; -1,787 after ECO repair
     - +0.1 (FF)
     - -
     - 50 (router)
     - 105,002 instances, 13,603 um2
   * - r14
     - e88c3e5, renaming synthesis, two-cut rail stacks, routability-driven placement (scripts of e8628d8)
     - every stage to GDS, ECO included (0 markers both times); full sign-off: 25 pass, slack, electrical and ir open
     - -40.5 after the tree; -109.5 at global route; -172.6 routed; -185.6 after the ECO (sign-off -161.3)
     - -2,284; -20,693; -32,426; -17,340
     - -32.7 (FF) after the tree; -54.6 (FF) routed; -2.5 (FF) after the ECO (sign-off -1.5)
     - 0 (global route, 10 extra iterations)
     - 0 (router)
     - 101,269 placed cells after the ECO, 14,114 um2
   * - r15
     - e88c3e5, r14's ECO database, ECO scripts of f2718ae (second round)
     - ECO round 2 and its routing (0 markers), GDS; full sign-off: 24 pass, clocks fails (3 clock pins' slew), slack, electrical and ir open
     - -46.4 after the round's repair (sign-off parasitics); -98.2 routed (own extraction); sign-off -66.6 (54)
     - -666; -4,063; sign-off -1,708
     - +6.2 (FF) after repair; +1.8 (FF) routed
     - -
     - 0 (router)
     - 101,709 placed cells, 14,147 um2
   * - r16
     - e88c3e5, r15's routed database, ECO scripts of 8a13602 (third round)
     - ECO round 3 and its routing (0 markers); not signed off: its own extraction showed the rerouted clock nets worse
     - -63.1 after the round's repair (sign-off parasitics); -159.3 (301) routed (own extraction)
     - -1,885; -14,326
     - +1.7 (FF) after repair; -66.2 (595, FF) routed
     - -
     - 0 (router)
     - 102,149 placed cells, 14,181 um2
   * - r17
     - e88c3e5, r15's routed database, ECO scripts of 7c1589a (third round, no clock buffer moves)
     - ECO round 3 and its routing (0 markers), GDS; full sign-off OPEN: 26 pass, none fails; slack and ir open
     - -63.1 after the round's repair (sign-off parasitics); -91.3 (117) routed (own extraction); sign-off -66.1 (58)
     - -1,885; -4,204; sign-off -1,690
     - +1.7 (FF) after repair; -5.8 (1, FF) routed; sign-off -4.0 (1, FF)
     - -
     - 0 (router)
     - 102,149 placed cells, 14,181 um2
   * - r18
     - e88c3e5, r17's routed database, ECO scripts of 9eab388 and d1a4ae9 (fourth round, capture-clock step)
     - ECO round 4 stopped three times in repair_timing (GRT-0703); not routed
     - -66.1 at the round's start; -49.1 after the capture-clock step alone; -23.9 to -29.7 at the resizer's start (sign-off parasitics)
     - -
     - -4.0 (FF) at the round's start
     - -
     - -
     - -
   * - r19
     - e88c3e5, r17's routed database, ECO scripts of 368c48f (fourth round, repair ahead of the incremental global route, named IR and clock moves, late hold cells)
     - ECO round 4 (fourth attempt) and its routing (0 markers), GDS; full sign-off: slack open (setup only), ir passes its figures (2.75%, 2.58%)
     - +6.6 after the round's repair, +2.4 on the global-route estimate (sign-off parasitics); -42.2 (89) routed (own extraction); sign-off -19.2 (29)
     - -1,552 routed; sign-off -246
     - +5.2 (FF) on the global-route estimate; +1.8 (FF) routed; sign-off met
     - -
     - 0 (router)
     - 102,337 placed cells, 14,195 um2
   * - r20
     - e88c3e5, r19's routed database, threshold swap of vt_swap.tcl (59319f9)
     - threshold swap (75 cells to SLVT, 1 taken back for hold), GDS; full sign-off SIGNOFF PASS: 28 pass, 6 not applicable
     - +4.1 after the swap (sign-off parasitics of r19, wiring unchanged); sign-off +4.1
     - 0
     - +0.8 (FF) after the swap; sign-off +0.8 (FF)
     - -
     - 0 (wiring of r19)
     - 102,337 placed cells, 14,195 um2
   * - r20_rcx7
     - r20's final database; sign-off with the seven-metal extraction rules
     - sign-off timing group only: slack and electrical fail, parasitics and corners pass
     - -34.8 (83) in sign-off, as the flow's own extraction
     - sign-off -1,099
     - met (FF)
     - -
     - 0 (wiring of r19)
     - 102,337 placed cells, 14,195 um2
   * - r21
     - e88c3e5, r20's final database, vt_swap.tcl of 31a8509 (slew step, narrower hold take-back), seven-metal extraction
     - threshold swap (309 to SLVT, 7 taken back for hold; 1 register swapped for slew), GDS; full sign-off: slack open, electrical failed only on its stale pending row, every other check passes, IR 2.79%
     - -16.9 after the swaps, -28.5 (38) after the take-back (own extraction); sign-off -28.5 (38)
     - -378.4 (own extraction); sign-off -378
     - +1.5 (FF, own extraction); sign-off +1.1 (SS), +1.5 (FF)
     - -
     - 0 (wiring of r19)
     - 102,337 placed cells
   * - r22
     - 31a8509 (stages to the route from e8d4c7a, same inputs), ``make signoff`` from a clean checkout and an empty build folder
     - routed (0 markers); ECO round 1 and its routing (0 markers); ECO round 2 (not yet routed)
     - -211.5 (565) routed (own extraction; r14 -172.6); round 1 routed -120.8 (154); round 2 -1.4 (2) on its global-route estimate
     - -29,264 routed; round 1 routed -6,572
     - -46.5 (FF) routed; round 1 routed -18.4 (FF, 119)
     - -
     - 0 (router)
     - 106,016 instances after the global route (r14 105,990)
   * - r23
     - e88c3e5, r21's final database, a fifth ECO round and the threshold swap (scripts of eed0df1 with five rounds, committed in ab1bfee), seven-metal extraction
     - ECO round 5 and its routing (0 markers), threshold swap (34 cells, none taken back), GDS; full sign-off (r23_final): slack failed only on its stale pending row, every other check passes; with the row removed, the second full run (r23_pass) ends SIGNOFF PASS, 29 checks pass; with the release bars (r23_release) SIGNOFF PASS too
     - +1.8 on the global-route estimate; -1.9 (4) routed; +2.0 after the swap (own extraction); sign-off +2.0
     - -6.9 routed; 0 after the swap
     - +5.5 (FF) routed; sign-off +1.8 (FF)
     - -
     - 0 (router)
     - 102,573 placed cells, 14,213 um2
   * - r25
     - r20's final DEF, and a test layout of straight 40 um wires on M1 to M7 (flow/tech/rcx_wire_test.py)
     - extraction only: the derived rules give 195.5 pF, the same SPEF as the kit's rules on the kit's nine-metal LEF; the kit's rules on the seven-metal LEF read wrong OVERUNDER tables (183.0 pF)
     - not run
     - not run
     - not run
     - -
     - -
     - -
   * - r26
     - RTL of 4d04a90, bench of d1d9ab9 at ``BI_DEPTH`` 24 to 32
     - bench workload, seeds 1 to 5 at each depth
     -
     -
     -
     -
     -
     - all three rates 100% from 31 entries, host 73.7% at 24 and 84.1% at 28
   * - r26b
     - RTL of 4d04a90 and a copy without the accelerator read hold of 2869af1, bench of d1d9ab9
     - bench, all twelve runs
     -
     -
     -
     -
     -
     - copy 11 of 12 (``bi_flows`` fails), committed RTL 12 of 12
   * - r24
     - r22's databases (no stage run again), ``correlate.tcl`` of this run
     - timing correlation of placement, tree, global route and routed database on the 200 worst mclk endpoints; two trial global routes of ``4_cts`` (in memory)
     - global-route estimate -151.5 with the platform's RC, -205.5 with ``layer_rc.tcl``, routed -211.5; trial routes -149.0, and -80.9 resistance-aware (estimates); ECO round 1 on global-route parasitics -119.5 with ``layer_rc.tcl`` against -120.8 routed; setup repair at global route (in memory) -111.4 in 40 iterations, -75.1 in 200
     - -19,587 and -25,347 estimated, -29,264 routed
     - -
     - -
     - -
     - -
   * - r28
     - frozen netlist (BI_DEPTH 32), floorplan of d6ad4fd: die 1.6 times taller than wide
     - placement
     - -6.4 (ideal clocks)
     - -75.8
     - -
     - -
     - -
     - die 175.446 x 280.800 um, 56.4% placed
   * - r29
     - r22's global-route database, supply vias removed in memory; grid of d6ad4fd (V1 every 1.08 um)
     - first detailed-route iteration to 30%, memory only; placement and own IR estimate for the grid
     - -
     - -
     - -
     - -
     - -
     - router memory at 30%: 24.9 GB (r22), 14.1 GB without the rail vias; own IR estimate 6.70% to 6.99% at 153 mW
   * - r30
     - r22's tree database (eed0df1), route stage of a7ab5f9
     - global route with setup repair (one pass)
     - -62.0 (estimate)
     - -2,998
     - -61.2 (FF, estimate)
     - 0
     - not run
     - 1,198 cells resized, 4 buffers
   * - r27
     - r22's placed database, scripts of 4d04a90 with r27's clock tree (gates at their registers, clock wires split at 60 um, trunks on M5 to M7 and twice as wide over 40 um)
     - clock tree, its repair (4_cts) and the global route stage (5_1_grt); compared with r22's stages
     - -98.0 on the tree's estimate, -189.8 (650) at its global route (r22's tree -337.1); -27.4 (172) after repair (r22 -40.5); -183.2 (591) at 5_1_grt (r22 -151.5)
     - -10,297; -27,905 (r22's tree -111,728); -1,915 after repair; -32,872 at 5_1_grt (r22 -19,592)
     - before repair -43.5 (FF, 3,980) at global route (r22's tree -121.5, 6,069); -33.5 (FF, 813) at 5_1_grt (r22 -39.1, 1,854)
     - 0 (global route)
     - not run
     - 105,135 instances at 5_1_grt, 13,714 um2
   * - r31
     - clean clone, 59faea8 (old clock tree)
     - global route; detailed route by droute.tcl on 8 threads
     - +8.2 (global-route estimate); -27.0 routed (54)
     - -851.6 routed
     - -24.2 (FF) routed, 907 endpoints
     - 0
     - 0 (router)
     - 106,840 instances
   * - r32
     - make signoff in a build folder begun empty at b054521, make started again at af1db76 (new clock tree), 7a6fe66 (ECO routing from the guides) and b95234e (macro clock step), each time only changed stages run
     - detailed route (12 threads, about 38 minutes alone, 15.7 GB peak); one ECO round, its routing from the guides (0 markers), threshold swap, GDS, views, full sign-off: SIGNOFF FAIL on slack and ir (VDD 3.03%)
     - +9.8 (global-route estimate); -64.3 routed (63); ECO -15.8 estimated, -26.4 routed (11), -3.5 (1) after the swap; sign-off -3.5
     - -1,816.5 routed; -3.5 final
     - -35.8 (FF) routed, 1,103 endpoints; -14.1 (96) after the ECO; -6.0 (23) final and in sign-off
     - 0
     - 0 (router and sign-off)
     - 105,477 instances after the global route, 109,061 after the ECO
   * - r32b
     - r32's routed first ECO round, second round by the scripts of 3beb878 and 3712097, run by hand outside make (trial)
     - second ECO round, its routing from the guides (0 markers), threshold swap; sign-off not run
     - +6.1 on its estimate; -11.8 (6) routed and after the swap
     - -25.8 routed
     - -8.3 (FF, 110) routed; -2.6 (7) after the swap
     - 0
     - 0 (router)
     - 109,778 instances after the round
   * - r33
     - 4c4b799 (r32's stages to the tree, same inputs; fanout limit of 32 in the route stage), trial
     - detailed route (0 markers, 39 minutes beside another routing); stopped
     - -38.5 (126) on the global-route estimate; -86.2 (174) routed
     - -4,465.7 routed
     - -37.6 (FF) routed, 1,116 endpoints
     - 0
     - 0 (router)
     - 106,008 instances (565 fanout buffers)
   * - r35a
     - r32's first ECO round (b95234e), routed again with the untouched nets' wires kept, by hand; trial
     - ECO routing, three attempts (DRT-1231 on an SE pin, then on a D pin), 0 markers
     - -15.8 on the ECO's estimate; -38.9 (6) routed
     - -154.2 routed
     - -12.9 (FF, 147) routed
     - 0
     - 0 (router)
     - 109,061 instances
   * - r35b
     - r32b's second ECO round, routed again with the untouched nets' wires kept, by hand; trial
     - ECO routing, one attempt, 0 markers, 22 minutes
     - +6.1 on the ECO's estimate; -13.8 (3) routed
     - -21.7 routed
     - -10.3 (FF, 137) routed, 130 of them below one tree buffer slowed by a macro's clock wire
     - 0
     - 0 (router)
     - 109,778 instances
   * - r34
     - make signoff THREADS=4 in a build folder begun empty in the previous session, make started again at 698ca74 (before the floorplan), ff5b3c4 (first ECO round), a3ad85d (second round, with the first round's stamps renewed by hand) and for the sign-off with THREADS=8
     - two ECO rounds (the second among the old wires, 0 markers), threshold swap, GDS, views, full sign-off: SIGNOFF FAIL on record only (wire length against r23's recorded figure), 27 checks pass
     - -4.4 (global-route estimate); -70.4 routed (64); round 1 -13.2 estimated, -19.1 routed (3); round 2 +4.6 estimated, -1.1 routed (1); +10.0 after the swap; sign-off +10.0
     - -1,917.2 routed; 0 final
     - -26.1 (FF) routed, 1,016 endpoints; -14.9 (87) after round 1; +1.2 after round 2 and the swap; sign-off +1.2 (FF)
     - 0
     - 0 (router); sign-off 0
     - 85,509 placed cells; 100,445 after the ECO
   * - bench_war
     - RTL of c3628b3 and a copy without the accelerator read hold, bench of c15a3cb (port check for a write behind an earlier read)
     - bench, all twelve runs
     -
     -
     -
     -
     -
     - copy 10 of 12 (``bi_flows``, and ``evictions`` by the port check alone), committed RTL 12 of 12 with unchanged figures
   * - bench_rtl_repairs
     - bench with the port checks of the seven repairs, on the RTL of 4943f63 (``BI_DEPTH`` 31) and on the repaired RTL (``BI_DEPTH`` 32)
     - bench, all twelve runs
     -
     -
     -
     -
     -
     - before 7 of 12 (``latency``, ``bi_flows``, ``evictions``, ``full``, ``ahb`` fail on the new checks), after 12 of 12
   * - bench_probes
     - bench from random initial values (seeds 1 to 5) and at ``BI_DEPTH`` 32 and 24 with ``HOST_DEPTH`` 32, RTL of 0b73197
     - bench, all twelve runs
     -
     -
     -
     -
     -
     - random starts 12 of 12 at every seed; 32 with 32 12 of 12; 24 with 32 11 of 12 (``workload`` rates 72.7, 96.9, 73.0%, as the depth table expects); three bench faults found and mended
   * - r36
     - make signoff THREADS=8 in a clean clone of 87179ec (repaired RTL, ``BI_DEPTH`` 32, frozen outline), placement density 0.60; stopped
     - global route (stopped)
     - -185.2 (946) at placement; -213.7 (2,157) after the tree's repair
     - -60,321.5 at placement
     - -46.9 (FF, 1,836) after the tree's repair
     -
     -
     - 89,583 synthesized, 11,839 um2; placement at the density floor of 0.633
   * - r36e
     - r36's netlist in an outline sized at 52% (179.064 x 286.470 um), density 0.60; trial
     - placement
     - -97.4 (407)
     - -11,137.8
     -
     -
     -
     - 56.9% placed utilization
   * - r36d
     - r36's netlist in the frozen outline, density 0.68; taken on by make signoff THREADS=8 at d9656e0
     - placement; then make signoff: tree and its repair, global route (0 overflow after 8 extra iterations, 1,327,693 um) and its repair, detailed route, first ECO round (stopped in its routing)
     - -8.2 (19) at placement; -100.7 (1,507) after the tree; -52.2 (307) after its repair; -4.2 (2) after the global route's repair; -50.5 (43) routed; -3.2 (2) on the first ECO round's estimate
     - -41.8 at placement; -725.5 routed
     - -54.7 (FF, 5,266) after the tree; -38.6 (FF, 1,209) after its repair; -31.4 (FF, 1,082) at global route; -33.0 (FF, 1,375) routed; +5.0 (FF) on the first ECO round's estimate
     - 0 (global route)
     - 0 markers, 0 antenna (routed)
     - 59.3% placed utilization; 118,063 instances, 15,274 um2 routed
   * - r37
     - make signoff THREADS=8 SIGNOFF_ARGS=--record in a clean clone of 7934c50 (all eleven port repairs, outline sized at 52%, edge pins clear of the M6 straps) to the second ECO round's routing; the same clone at 5fd1627 adds the net split, and make reruns only the stages after it
     - SIGNOFF PASS (27 passed; lock passes in the project); tree and its repair, global route (0 overflow after 9 extra iterations, 1,259,050 um) and its repair, detailed route (0 markers after 18 iterations), two ECO rounds, net split of one net (5 buffers), threshold swap (0 swaps)
     - -12.5 (50) at placement; -114.2 (872) after the tree; -36.6 (251) after its repair; -25.5 (27) after the global route's repair; -71.5 (141) routed; -80.0 (59) after the first ECO round's routing; -32.4 (13) after the second's; -27.4 (8) at the first sign-off run (7934c50); +12.8 at sign-off (5fd1627)
     - -95.6 at placement; -3,512.4 after the tree's repair; -2,786.5 routed; 0 at sign-off
     - -49.8 (FF, 4,811) after the tree; -35.9 (FF, 1,145) after its repair; -19.1 (FF, 878) at global route; -20.9 (FF, 1,161) routed; +3.8 (FF) at sign-off
     - 0 (global route)
     - 0 markers, 0 antenna (each routing); sign-off DRC and LVS pass
     - 89,523 synthesized, 11,851 um2; 95,052 placed, 56.5% placed utilization; 111,327 cells, 15,427 um2 final

The global route estimates (in memory, not saved) had no overflow: r02 at 29.8% usage with
mclk WNS -58.2 ps on its own parasitics, r04 at 27.2% usage (1,034,238 um) with mclk WNS
-84.5 ps, TNS -4,113.8 ps, r06 at 28.5% usage (1,093,538 um) with mclk WNS -49.5 ps, TNS
-1,823.8 ps. r05 is recorded in the test plan's mutant section.
