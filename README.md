# Laager-BIE

Laager-BIE is the back-invalidate coherence engine behind one x16 CXL port of a shared-memory
accelerator. It keeps an inclusive snoop filter of the device lines that the host has cached
(eight banks of 256 sets by four ways), orders host CXL.mem requests and accelerator requests to
one line, and sends S2M BISnp when the accelerator or a filter eviction needs a line back. Dirty
lines written back by the host pass through a 32-line buffer to the memory controller and to a
waiting accelerator. The block is closed flat on ASAP7's seven-metal stack (M1 to M7, nothing on
M8, M9, V7 or V8) at mclk 800 MHz, with 11 SRAM macros. Configuration sits behind an AHB-Lite
port on fclk (500 MHz), and a 272-bit fabric read-return bus crosses the block on fclk with one
register stage.

![routed layout](runs/layout_routed.png)

**Status: not signed off.** The RTL is frozen at e88c3e5. The current layout is run r14
(flow of e8628d8, in main since 924f74b): synthesis that keeps the RTL's register names,
the edge-fed grid with two-cut rail stacks, and routability-driven placement. It routed with
no marker, and so did its ECO. The full `signoff run --record` on the ECO's routed GDS
(`6_final`) ended `SIGNOFF FAIL` with 25 checks passing, `rtl`, `lvs`, `routing` and `drc`
among them. It failed `record` only on that check's stale pending row (the run wrote
`runs/signoff.csv`, and the row is removed), so three items stay open, each with its row in
`signoff/pending`: mclk setup -161.3 ps at SS (243 endpoints) and hold -1.5 ps at FF on one
scan input (`slack`), 11 slew pins (`electrical`), and static IR drop on VDD at 3.04%
against 3% (`ir`). The scan
shift simulation and the four-state reset check pass on its netlist. The picture above is
the routed layout of r14 ahead of the ECO (`5_3_finish`, drawn by
`flow/scripts/layout_image.py`). See `runs/r14_routability.rst`.

## Targets and results

Figures name the run in `runs/` that made them and the commit of its inputs. Slacks are at
the slow corner (SS) with 5% derates and the SDC's uncertainties, hold at the fast corner
(FF). Before the clock tree they use ideal clocks, and every figure that rests on the SRAM
macros has only their typical view behind it, so it is an estimate. Nothing below is signed
off.

| target | specification | measured | run, commit |
|---|---|---|---|
| mclk | 800 MHz, setup uncertainty 40 ps, hold 8 ps | placed WNS -31.0 ps, TNS -818 ps (ideal clocks); after the tree and repair -40.5 ps (203 endpoints); global route -109.5 ps; routed, in sign-off ahead of the ECO, -132.2 ps (406 endpoints); ECO repair -102.8 ps on the stage's own extraction, not yet routed | r14, e8628d8 |
| mclk hold | 8 ps uncertainty, FF | after the tree and repair -32.7 ps (1,230 endpoints, scan inputs in the functional mode); routed, in sign-off, -50.2 ps (1,371); met after the ECO's repair on the old parasitics | r14, e8628d8 |
| fclk | 500 MHz, setup uncertainty 60 ps, hold 8 ps | after the tree and repair WNS +286.4 ps, hold +8.1 ps (FF); routed +293.0 ps, hold +5.1 ps | r14, e8628d8 |
| clock skew (project target) | mclk 40 ps, fclk 60 ps | after the tree and repair mclk 31.5 ps SS, 44.3 ps FF (not met at FF); fclk 35.8 / 40.6 ps; every SRAM clock pin inside its window; routed 70.9 / 73.9 ps | r14, e8628d8 |
| port budgets, modes func and shift | as locked | `signoff --early`: sdc, constrained, exceptions pass in both modes | r10, e88c3e5 |
| outline | 1.6 times taller than wide, 52% starting utilization | core 168.912 x 270.270 um (1.600), 56.38% placed, 59.1% routed | r14, e8628d8 |
| layers | M1 to M7, nothing on M8, M9, V7, V8 | derived platform holds none; placed database and settings checked; signals M2 to M7, clocks M4 to M7 | r10, a5fd064 |
| SLVT share | at most 25% of cells | 7.9% of the routed cells (7,611) | r14, e8628d8 |
| placed cells | about 50,000 | 96,729 on the routed database, 82,167 before the tree in r10 (over the plan, not met) | r14, e8628d8 |
| tracker depth | 24 to 32 | back-invalidate 32, host 24 | r01 |
| host, accelerator, dirty rates | 100% each | 100.0, 100.0, 100.0 | bench workload, e88c3e5 |
| host miss to east pins | at most 7 mclk cycles | 6 | bench latency, e88c3e5 |
| through bus | one register stage | 1 fclk cycle | bench latency, e88c3e5 |
| static IR drop | at most 3% per rail | sign-off on the ECO's routed GDS: 3.04% VDD (one 2 um tile over 3%), 2.96% VSS at 63.0 mW (not met); r13 read 2.64% and 2.53%; the project's own vectorless estimate reads 7.31% and 7.18% at 174 mW on r13 | r14, e8628d8; r13, 5e23ee6 |
| global route | no overflow | 0 overflow after 10 extra iterations, 36.5% usage, 1,235,968 um | r14, e8628d8 |
| scan | chains per clock, shift at 100 MHz | 8 chains (7 x 1,983 mclk, 412 fclk), shift simulation passes every bit | r10, d058bfb |
| reset, four-state | no control output unknown after reset | 23 of 23 on the RTL and on the placed netlist | r10, d058bfb |
| coverage | 90% of lines and branches | pass; two unreachable default arms uncovered | signoff run, e88c3e5 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff run, e88c3e5 |
| routed timing | sign-off | after the ECO: setup -161.3 ps (243), hold FF -1.5 ps (1), 11 slew pins at SS; ahead of it setup -132.2 ps (406), hold FF -50.2 ps (1,371) | r14, e8628d8 |
| routing | no marker | 0 router markers and 0 antenna violations (r14); 50 M3 markers after the ECO of r13 | r14, e8628d8; r13, 5e23ee6 |
| equivalence, crossings, structure, gatesim, rtl | sign-off | pass on the routed database; `rtl` rests on 20,000 random cycles for 1,043 of 46,058 compare points | r14, e8628d8 |
| sign-off on the routed GDS | SIGNOFF PASS | SIGNOFF FAIL ahead of the ECO: 22 checks pass and rtl, routing and lvs pass too (failed only on their stale pending rows, removed since); open or failed: ir (3.05%), slack, electrical (23 slew pins), record (r13's figures) | r14, e8628d8 |
| sign-off after the ECO | SIGNOFF PASS | SIGNOFF FAIL on r14's `6_final`: 25 checks pass (rtl, lvs, routing, drc, equiv, gatesim, clocks among them); open: slack (setup -161.3 ps, 243 endpoints; hold -1.5 ps, 1), electrical (11 slew pins, worst 0.325 ns), ir (3.04% VDD, 2.96% VSS); record failed only on its stale pending row; figures in runs/signoff.csv | r14, e8628d8 |

## Closed and open

Closed, by the runs named above: the specification, interface and review table; the two
Murphi models (`make model`: no error in 1,561,548 and 15,861,269 states); the full-size RTL
with every macro; the self-checking testbench (12 of 12 runs pass, and `signoff` passes
design, bench, coverage and mutants); the seven-metal platform; the SDC of both modes;
synthesis and the placement stages, with `signoff run --early` and the floorplan and scan
check (119 items, with the grid's track shares as 3 listed misses) passing on the placed database; scan chains per clock domain, shifted
through every bit in simulation; the four-state reset check on RTL and netlist; clock trees
for mclk and fclk within the project's skew target after repair; a global route with no
overflow.

RTL freeze: the RTL is frozen at e88c3e5. Its last changes came from this pass's reports and
tests: the clock-gate enables that the clock tree could not meet (r09), and a stale line
forwarded to an accelerator read behind a clean writeback (bench, bi_flows). A later RTL
change needs a reason from a report, a review or a failing test.

Open:

- Run r14 (see the status above and `runs/r14_routability.rst`). Its hand-off views have
  not been written. The ECO's repair reached setup -102.8 ps on the old parasitics, and the
  reroute of the 12,536 nets that it opened took it back to -185.6 ps on the stage's own
  extraction (-161.3 ps in sign-off), as in r13. The next round should repair with a margin
  or open fewer nets.
- Static IR drop on r14: VDD 3.05% and VSS 2.97% at 62.8 mW, against 2.64% and 2.53% on
  r13 (pending row `laager_bie:ir`). The two-cut rail stacks are the main change and the
  likely cause of the general rise; the worst node lies in a cluster of nine clock buffers,
  and only that one 2 um tile of 7,994 is over 3% (`runs/r14_ir_vdd.png`).
- Timing on r14: setup -132.2 ps and hold -50.2 ps at FF in sign-off ahead of the ECO, and
  -161.3 ps and -1.5 ps after it. The
  worst setup paths run through the host port and the host lane (`prefer_replay`,
  `out_valid`) and lose about 70 ps to clock skew, which grows from about 31 ps after the
  tree to 71 ps once routed. A trial that rebalanced r13's routed tree took the skew at SS
  from 72.5 to 41.7 ps but setup only from -185.1 to -178.6 ps, so it was not adopted.
- Run r13 (`runs/r13_eco.rst`) stays the last layout through the ECO: SIGNOFF OPEN with
  setup -156.0 ps, one slew pin, 50 M3 markers, two supply shorts and `rtl` open.
- The ECO's round summary (`eco: round 1 setup ... hold ...`) read the first path group's
  slack, not the worst, and printed +67.2 ps in r14 where the stage report reads -102.8 ps.
  It now takes the worst over all groups (on r13's final database: -185.1 ps, where the first
  group alone gave +113.9 ps). The script is hashed by every stage from the clock tree on,
  so r14's databases were made before the fix.
- The review of the grid change (design review, GR-1 to GR-7) found two high faults. The
  west and east feed points now lie on the die edge as M7 landings (GR-3, in r14's layout).
  The grid's margin against 3% at the specification's load (GR-1) is still open, and r14
  reads 3.05% on VDD in sign-off.
- Detailed routing crashed at the start of track assignment (signal 11 in
  `drt::FlexTAWorker::initFixedObjs`). With M8 and M9 removed, the cut layer above M7 (V9)
  has no via, and the router crashes on any shape or guide on M7. The routing scripts now make
  a design via from M7 through V9 to Pad before detailed routing, which let a small design
  route cleanly with M7 in use. It is never placed, but it stands in the database and the DEF;
  sign-off's routing, drc and lvs checks raised nothing about it on the routed GDS of r11.
- Static IR drop: sign-off's ir passes on the routed GDS of r11 and r13 (2.64% and 2.53% at
  62.1 mW). The project's own vectorless estimate fails: 4.15% on the placed design of r08,
  and 7.31% (VDD) and 7.18% (VSS) at 174 mW on the routed database of r13
  (`make pnr-ir IR_STAGE=6_final`, pending row `ir_drop_estimate`). Its input activity of
  0.2 gives 2.8 times sign-off's power. Sign-off adds the
  specification's macro powers to the fakeram views' own clock power, which counts the
  macros' power twice against the requirement's figure. The grid already takes more of M5
  to M7 than the plan's budgets; that change to the plan has not had a review of its own.
- Size. 96,729 placed cells on r14's routed database against the plan's 50,000 (pending row
  `placed_cells`); the tree, hold repair and scan add about 14,000 cells to the 82,167 placed
  before the tree.
- Clock skew: after r14's tree and repair, the mclk register skew at FF is 44.3 ps against
  the project's 40 ps (pending row `clock_skew`), while every SRAM clock pin is now inside
  its window. The tree is balanced at SS only. On routed parasitics the skew is 70.9 ps at
  SS, although sign-off's clocks check passes.
- Known deviations and weaknesses of the RTL are listed in the specification. Three mutants
  survive that change nothing at the ports, and two in control logic (see the test plan).

## Using the repository

You need the tools of this machine image: the installed `signoff` command (the project's
sign-off; only SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, OpenSTA, Yosys with read_slang, Verilator and Icarus Verilog. `make
model` also needs Debian's `rumur`. Everything is rebuilt from the committed files under
`build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make model` | model-checks the two Murphi protocol models (outside CI) |
| `make platform` | derives the seven-metal platform from the installed ASAP7 platform |
| `make synth`, `make place` | synthesis in ORFS, then the project's own Tcl stages to placement |
| `make pnr-groute`, `make pnr-ir` | a global-route estimate of the placed design, and the project's own static IR estimate (of a later stage with `IR_STAGE`, such as `6_final`) |
| `make signoff` | every stage to GDS and the hand-off views, the full `signoff run`, then the project's own checks of the final database (clock skew, SLVT share, cell count, scan shift, four-state reset) |
| `make scan-shift`, `make xcheck-netlist` | the scan shift simulation and the four-state reset check on a database (`GLS_DB=`, the placed one by default) |

The documents are in `doc/`: the specification (`specification.rst`), the ports and registers
(`interface.rst`), the review table (`design_review.rst`), the protocol models
(`protocol_models.rst`) and the test plan (`verification.rst`). The runs table and run records
are in `runs/`.
