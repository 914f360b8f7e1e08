r19 and r20: the fourth ECO round, and the threshold swap on its routed database
=================================================================================

Run r19 takes r17's routed database (``6_6_eco_route``) and repairs it with sign-off's
extraction of r17 (``build/signoff/laager_bie/parasitics``), in the fourth ECO round of the
flow (``flow/scripts/eco.tcl``, ``ECO_ROUND=4``), then routes the changed nets
(``eco_route.tcl``, 8 threads) and writes ``6_final``.

What the round changes
----------------------

Read off sign-off's reports of r17 (run ``r17_final``):

- IR drop. Sign-off's ``ir`` read 3.060% on VDD only at ``clkbuf_5_17_0_mclk_regs`` and
  the row-end fillers beside it (52.3 to 52.9 um, 180.9 um), 9 nodes in all under
  0.679 V. Along that row the M1 rail falls by 5.6 mV over the 4 um from the nearest rail
  stack (0.6842 V at 57 um, 0.6786 V at 52.9 um), the drop of one buffer's current at the
  far end of the rail. Every other node read 2.77% or less (``balance_buf24231``, 53.6,
  175.5 um). The round moves that one buffer 4 um east and legalizes it there.
- Setup. ``u_host_port.u_req.out_valid`` launched 38 of the 58 failing endpoints, with its
  clock at 431.3 ps (SS) through ``clock_pin_buf38718``, a buffer of its own at the end of
  a 76 um branch of ``clknet_5_16_0_mclk_regs`` from ``balance_buf24231`` (at 53.6,
  175.5 um; the register stands at 7.9, 145.5 um). The capturing registers
  (``u_host_lane.late_idx``, ``late_hit``, ``u_host_tracker.free_count``) clock at about
  366 ps. The leaf net ``clknet_leaf_254_mclk_regs`` of the same free-running tree reaches
  its registers at 407.1 ps (12.8 ps slew) with its buffer 11.9 um away; the register goes
  onto it and its own buffer goes. Its worst hold slack through its outputs at FF was
  +51.7 ps.
- The round's general steps then ran as before: 30 SLVT swaps, the clock of 6 launching
  registers advanced one level (``u_host_port.u_req.out_data[7]``, ``[25]``,
  ``u_host_port.u_rwd.out_data[265]``, ``[275]``, ``[279]``, ``[296]``), the clock of 34
  capturing registers delayed through 11 BUFx4f buffers (``late_idx``, ``late_hit[4]``,
  ``free_count``, ``u_status.stale_count``), and one repair pass.

How the stage was made to pass
------------------------------

r18's three attempts stopped in ``repair_timing`` with GRT-0703 inside the incremental global
route. In r19 the repair runs first (the resizer times changed nets from their Steiner trees
either way), and the incremental global route opens after the legalization.

1. First attempt: the ECO stage passed (setup +6.6 ps and hold +8.0 ps at the repair's end;
   +1.4 ps and -24.0 ps at FF, 38 endpoints, on the global-route estimate). The detailed
   router stopped at its end with DRT-0206: ``net24022`` (from ``rebuffer24023``), on no new
   or resized cell, kept its old route and left a pin unreached. The repair pass had made 8
   pin swaps, which change connections without changing any master, and with the global
   route opened after the repair nothing marked such a net; which swap touched
   ``net24022`` was not traced. The stage
   now compares every net's connections before and after and reroutes each that changed
   (29 nets).
2. Second attempt: with the connections compared, 273 nets were first taken (each cell
   whose connections changed gave all its nets, clock nets too) and the stage stopped on its
   own check before the local guides were made; the comparison is per net, and the check
   follows the local guides.
3. Third attempt: the stage passed. The hold misses that the global route showed come from
   ``clknet_5_16_0_mclk_regs``: without the 76 um branch its load fell from 52.4 to 22.4 fF,
   and the ten leaf buffers below ``balance_buf24231`` came about 20 ps earlier at FF,
   while the repair had timed the net on its old extraction. A step after the global route
   gave 97 endpoints under a 5 ps margin a hold cell of their own (HB2xp67 or HB4xp67, where
   setup had 60 ps to spare), in a second incremental global route; that left 7 endpoints
   at down to -14.6 ps (``u_bi_tracker.g_line[31].value[22]/SI``), timed again only after
   the second route. The sessions now repeat, up to three, until one finds no endpoint under
   the margin.
4. Fourth attempt (scripts of 368c48f): two sessions gave 97 and 11 hold cells and a third
   found none; the stage ended at setup +2.4 ps (SS) and hold +5.2 ps (FF) on the global-route
   estimate, 88 new or resized cells, 108 late hold cells, 43 threshold-only swaps, 400 nets
   opened, 111,598 instances before fill.

Routing
-------

The fourth attempt's routing (``eco_route.tcl``, 8 threads, one attempt, 47 minutes) ended with
0 markers. On the stage's own extraction: setup -42.2 ps at SS (89 endpoints, TNS
-1,551.8 ps), hold +1.8 ps at FF and +2.1 ps in shift; mclk skew 89.8 ps at SS and 83.0 ps at
FF. The own extraction reads setup about 25 ps worse than sign-off's, as in r17 (-91.3 against
-66.1 ps).

Sign-off
--------

``signoff run signoff/laager_bie.toml -j 12 --record`` on the routed GDS (run ``r19_final``):

- ``slack`` open: setup -19.2 ps at SS in func on 29 of 30,080 endpoints, 0.246 ns in all,
  the worst from ``u_host_port.u_req.out_valid`` (clock at 409.0 ps through
  ``clkbuf_leaf_254_mclk_regs``, against 431.3 ps in r17) to
  ``u_host_lane.late_idx[5][4]`` (clock at 399.7 ps through two capture-delay buffers,
  against 365.7 ps in r17). Hold passes in both modes at both corners.
- ``ir`` passes its figures: VDD 2.75% (19.3 mV), VSS 2.58% (18.1 mV), at 63.1 mW. The
  check reads FAIL only because the pending row ``laager_bie:ir`` no longer covers a miss,
  and the row is removed.
- Every other check passes: lock, size, structure, placement, bench, crossings, design,
  equiv, coverage, grid, lvs, gatesim, power, mutants, macros, drc, parasitics, electrical,
  corners, rtl, exceptions, clocks, constrained, sdc, routing, goals (26 in all). Not
  applicable: rebuilt, frozen, antenna, levels, faults, record (27 figures written to
  ``runs/signoff.csv``, since replaced by r20's).
- Verdict: ``SIGNOFF FAIL laager_bie (not signed off): 26 passed; failed: ir; open: slack``.

The project's own checks on the routed database: scan shift 8 of 8 chains, the four-state
reset check 23 of 23, SLVT 10.1%, placed cells 102,337 against the plan's 50,000 (fails, as
listed).

r20: the threshold swap
-----------------------

Run r20 takes r19's routed database (``6_8_eco_route``, r19's ``6_final``) with sign-off's
extraction of r19 and runs the flow's new last stage, ``flow/scripts/vt_swap.tcl`` (59319f9;
4 threads). A cell's three threshold flavours share footprint and pins, so the stage moves
no cell and opens no wire, and the extraction that it times on is the one that sign-off made
of the same wiring: at its start it read setup -19.2 ps on 29 endpoints and hold +0.8 ps at
FF, as sign-off did.

- A first attempt swapped only combinational cells: four rounds took setup to -8.5 ps with
  19 swaps, and the worst paths then started at LVT and RVT registers. It was stopped before
  it wrote anything.
- The stage as committed counts registers outside the clock trees too: eight rounds swapped
  75 cells and registers to SLVT (setup -4.2, -3.4, -1.1, +0.2, +2.1, +2.1, +2.1, +4.1 ps),
  and one swap was taken back where a hold path then missed. It ended at setup +4.1 ps at SS
  and hold +0.8 ps at FF, +2.0 ps in shift. The stage's own extraction of the same wiring,
  made afterwards for its report, reads setup -34.8 ps at SS (83 endpoints) and hold
  +1.8 ps at FF; the difference is the extraction rules file, traced in
  ``r20_r21_seven_metal_rules.rst``.

The GDS was streamed again from the new DEF (``gds.py``, 0 errors). The project's own checks
on r20's database: scan shift 8 of 8 chains, the four-state reset check 23 of 23, SLVT 10.2%
(10,449 cells), placed cells 102,337 (fails against the plan's 50,000, as listed).

Sign-off of r20
~~~~~~~~~~~~~~~

``signoff run signoff/laager_bie.toml -j 12 --record`` on r20's GDS (run ``r20_final``,
from 21:30 to 22:23 UTC, while r19's run finished its timing audits):

- ``slack`` passes 36 of 36 items: setup +4.1 ps at SS, hold +0.8 ps at FF (0.000758 ns),
  62,916 timed endpoints. Both margins are thin, and they rest on sign-off's extraction.
- ``ir`` passes: VDD 2.75%, VSS 2.58%, at 63.1 mW.
- Every other check passes: lock, size, structure, bench, placement, design, crossings,
  coverage, equiv, grid, lvs, gatesim, macros, power, electrical, parasitics, corners,
  mutants, drc, rtl, exceptions, constrained, clocks, sdc, routing, goals (28 in all with
  slack and ir). Not applicable: frozen, antenna, rebuilt, levels, faults, record (27
  figures written to ``runs/signoff.csv``).
- Verdict: ``SIGNOFF PASS laager_bie: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record``.

The pending rows ``laager_bie:slack`` and ``laager_bie:ir`` are removed. The hand-off views
of r20 were written, one corner a session, on the flow's own extraction and the model SDC
without driving cells: the SS session reads setup -31.62 ps, the FF session hold -7.61 ps;
the SS figure is the rules difference of ``r20_r21_seven_metal_rules.rst``, and the FF
figure is the input port path from ``acc_req_data[61]`` to
``u_accel_port.u_req.g_store.g_entry[0].value[62]``, timed with no driver at the port.

What this does not show
~~~~~~~~~~~~~~~~~~~~~~~

- The two hand moves of round 4 are named by r17's database. The names come from the clock
  tree, which a rebuild makes again, but ``make`` from an empty build folder runs today's
  scripts in every earlier round, so it does not reproduce r19 or r20, and whether the
  moves help there is not known.
- The margins are thin: +4.1 ps setup and +0.8 ps hold, on the typical-only SRAM timing
  views.
- Placed cells (102,337 against 50,000), the routed clock skew (89.8 ps at SS on r19's own
  extraction against the project's 40 ps) and the project's own vectorless IR estimate stay
  open, with their pending rows.
