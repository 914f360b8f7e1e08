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

**Status: not signed off.** The RTL is frozen at e88c3e5. The current layout is run r17:
r15's routed database repaired in a third ECO round with the scripts of 7c1589a, which
`make` now runs as three rounds. The round opened 896 nets and routed with no marker. The
full `signoff run --record` on its GDS (`6_final`) ended `SIGNOFF OPEN` with 26 checks
passing and none failed.
Open, each with its row in `signoff/pending`: mclk setup -66.1 ps at SS on 58 endpoints and
hold -4.0 ps at FF on one scan input (`slack`), and static IR drop on VDD at 3.06% against 3%
(`ir`). r15's slew misses are closed: `electrical` passes, and `clocks` passes (worst register
clock pin 49.1 ps against 60 ps at TT), since the three register clock pins that r15 had moved
onto upper-level clock nets now each have a clock buffer of their own.
Run r16, the same round with 72 clock buffers moved off supply-rail ends for IR drop, routed
far worse (setup -159.3 ps on its own extraction), because the clock nets that it reopened
came back longer and with more vias; it was not signed off. The scan shift simulation and
the four-state reset check pass on r17's netlist. The picture above is r17's routed layout
(`6_final`, drawn by `flow/scripts/layout_image.py`). See `runs/r16_r17_eco_round3.rst`.

## Targets and results

Figures name the run in `runs/` that made them and the commit of its inputs. Slacks are at
the slow corner (SS) with 5% derates and the SDC's uncertainties, hold at the fast corner
(FF). Before the clock tree they use ideal clocks, and every figure that rests on the SRAM
macros has only their typical view behind it, so it is an estimate. Nothing below is signed
off.

| target | specification | measured | run, commit |
|---|---|---|---|
| mclk | 800 MHz, setup uncertainty 40 ps, hold 8 ps | r14: placed WNS -31.0 ps (ideal clocks); after the tree and repair -40.5 ps (203 endpoints); global route -109.5 ps; routed -132.2 ps in sign-off; after the first ECO round -161.3 ps (243). r15, the second round: -66.6 ps (54) in sign-off. r17, the third round: -63.1 ps after its repair on sign-off's extraction, -91.3 ps routed on its own extraction, **-66.1 ps (58 endpoints) in sign-off** | r14, e8628d8; r15, f2718ae; r17, 7c1589a |
| mclk hold | 8 ps uncertainty, FF | r14 routed -50.2 ps (1,371) in sign-off; r15 met in sign-off; **r17: -4.0 ps at FF in sign-off on one scan input** (`u_host_port.u_req.out_data[18]/SI`, func and shift), met elsewhere | r15, f2718ae; r17, 7c1589a |
| fclk | 500 MHz, setup uncertainty 60 ps, hold 8 ps | after the tree and repair WNS +286.4 ps, hold +8.1 ps (FF); routed +293.0 ps, hold +5.1 ps | r14, e8628d8 |
| clock skew (project target) | mclk 40 ps, fclk 60 ps | after r14's tree and repair mclk 31.5 ps SS, 44.3 ps FF (not met at FF); fclk 35.8 / 40.6 ps; every SRAM clock pin inside its window; routed 70.9 / 73.9 ps; with the ECO rounds' moved registers, r15 92.2 / 82.5 ps and r17 89.5 / 83.0 ps (own extraction) | r14, e8628d8; r17, 7c1589a |
| port budgets, modes func and shift | as locked | `signoff --early`: sdc, constrained, exceptions pass in both modes | r10, e88c3e5 |
| outline | 1.6 times taller than wide, 52% starting utilization | core 168.912 x 270.270 um (1.600), 56.38% placed, 59.1% routed | r14, e8628d8 |
| layers | M1 to M7, nothing on M8, M9, V7, V8 | derived platform holds none; placed database and settings checked; signals M2 to M7, clocks M4 to M7 | r10, a5fd064 |
| SLVT share | at most 25% of cells | 10.1% of r17's routed cells (10,333) | r17, 7c1589a |
| placed cells | about 50,000 | 102,149 on r17's final database, 82,167 before the tree in r10 (over the plan, not met) | r17, 7c1589a |
| tracker depth | 24 to 32 | back-invalidate 32, host 24 | r01 |
| host, accelerator, dirty rates | 100% each | 100.0, 100.0, 100.0 | bench workload, e88c3e5 |
| host miss to east pins | at most 7 mclk cycles | 6 | bench latency, e88c3e5 |
| through bus | one register stage | 1 fclk cycle | bench latency, e88c3e5 |
| static IR drop | at most 3% per rail | sign-off on r17's GDS: 3.06% VDD at `clkbuf_5_17_0_mclk_regs` (not met), VSS passes; r15 3.05%, r14 3.04% and 2.96%, r13 2.64% and 2.53%; the project's own vectorless estimate reads 7.31% and 7.18% at 174 mW on r13 | r17, 7c1589a; r13, 5e23ee6 |
| global route | no overflow | 0 overflow after 10 extra iterations, 36.5% usage, 1,235,968 um | r14, e8628d8 |
| scan | chains per clock, shift at 100 MHz | 8 chains (7 x 1,983 mclk, 412 fclk), shift simulation passes every bit | r10, d058bfb |
| reset, four-state | no control output unknown after reset | 23 of 23 on the RTL and on the placed netlist | r10, d058bfb |
| coverage | 90% of lines and branches | pass; two unreachable default arms uncovered | signoff run, e88c3e5 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff run, e88c3e5 |
| routed timing | sign-off | r17: setup -66.1 ps (58 endpoints, 1.69 ns in all) at SS, hold -4.0 ps (1, FF), no slew or capacitance pin over its limit; r15: -66.6 ps (54), hold met, 5 slew pins at SS | r17, 7c1589a; r15, f2718ae |
| routing | no marker | 0 router markers after each ECO round (r14, r15, r16, r17); 0 antenna violations in r14's detailed route | r17, 7c1589a; r14, e8628d8 |
| equivalence, crossings, structure, gatesim, rtl | sign-off | pass on the routed database of r17 (and of r15, r14); `rtl` proves 1,380 of 1,380 outputs and 13,408 of 14,447 registers' next states equal to the RTL and finds no difference in 64 random runs of 20,000 cycles | r17, 7c1589a |
| sign-off on the routed GDS | SIGNOFF PASS | SIGNOFF FAIL ahead of the ECO: 22 checks pass and rtl, routing and lvs pass too (failed only on their stale pending rows, removed since); open or failed: ir (3.05%), slack, electrical (23 slew pins), record (r13's figures) | r14, e8628d8 |
| sign-off after the ECO | SIGNOFF PASS | SIGNOFF OPEN on r17's `6_final` (third ECO round): 26 checks pass (clocks, electrical, rtl, lvs, routing, drc, equiv, gatesim among them), none fails; open: slack (setup -66.1 ps, 58 endpoints; hold -4.0 ps, 1), ir (3.06% VDD at 63.1 mW); figures in runs/signoff.csv. r15's `6_final`: 24 pass; failed clocks (3 clock pins); open slack (-66.6 ps), electrical (5 slew pins), ir (3.054%) | r17, 7c1589a; r15, f2718ae |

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

- Timing on r17 (`runs/r16_r17_eco_round3.rst`): setup -66.1 ps at SS on 58 endpoints in
  sign-off. 38 of them are launched by `u_host_port.u_req.out_valid`, whose clock now
  reaches it through its own clock buffer at 431.3 ps against about 366 ps at the capturing
  `u_host_lane.late_idx` and `u_host_tracker.free_count` registers. The buffer fixed its
  clock slew (113.6 ps at SS in r15) but made its clock later, and the register stands
  75 um from the net that drives the buffer. The capture-clock step (a delay buffer in front
  of failing endpoints) is in the scripts but off: on r15's database every failing
  endpoint had 9 to 25 ps of hold at its inputs, scan inputs among them. Hold misses by
  4.0 ps at FF on one scan input (`u_host_port.u_req.out_data[18]/SI`), which the ECO's
  own extraction did not show. The routed tree's skew also grows from about 31 ps after
  the tree to 71 ps on r14's routed database without any move; the difference builds up
  in the upper levels of a tree up to 16 buffers deep, and its cause has not been found.
- Clock nets opened by an ECO come back worse: in r16 `clknet_2_0_0_mclk` went from 272 um
  and 73 vias to 321 um and 191 vias, and r16's routed skew to 134.5 ps. The scripts now
  move no clock buffer, but a clock buffer inserted on a register pin still opens its
  parent net (three such nets in r17, about as long as before and with more vias). Each
  round also inserts about 400 hold buffers (r15 434, r17 380) after clock changes that it
  times on placement estimates; whether they are needed once routed has not been checked.
- Static IR drop on r17: VDD 3.06% against 3% (pending row `laager_bie:ir`), VSS passes.
  The worst node, `clkbuf_5_17_0_mclk_regs` (41.3 uW in r15's sign-off power), stands at
  the west end of a row that starts beside `g_bank[1]`'s halo, where the first M5 strap
  has no rail stack; its current runs 4 um along M1 and M2 from the nearest stack. Moving
  such buffers in the ECO (r16) reopened their clock nets and cost far more timing; r16 was
  not signed off, so its IR drop was not measured. A rail stack at the first strap
  of such rows, or three-cut stacks, needs a change to the supply grid and a new layout.
- The hand-off views of r17 were written (one corner a session). The FF view session, with
  the model SDC that leaves out `set_driving_cell`, reads hold -7.50 ps on the input port
  path from `acc_req_data[37]` to `u_accel_port.u_req.out_data[38]`, timed with no driver at
  the port, as in r13's and r15's views; sign-off, with the SDC's driving cells, finds no
  input-port hold miss.
- The ECO's round summary (`eco: round 1 setup ... hold ...`) read the first path group's
  slack, not the worst, and printed +67.2 ps in r14 where the stage report reads -102.8 ps.
  It now takes the worst over all groups (on r13's final database: -185.1 ps, where the first
  group alone gave +113.9 ps). The script is hashed by every stage from the clock tree on,
  so r14's databases were made before the fix.
- The review of the grid change (design review, GR-1 to GR-7) found two high faults. The
  west and east feed points now lie on the die edge as M7 landings (GR-3, in r14's layout).
  The grid's margin against 3% at the specification's load (GR-1) is still open, and r17
  reads 3.06% on VDD in sign-off.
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
- Size. 102,149 placed cells on r17's routed database against the plan's 50,000 (pending
  row `placed_cells`); the tree, hold repair, scan and three ECO rounds add about 20,000
  cells to the 82,167 placed before the tree.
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
| `make signoff` | every stage to GDS (the ECO in three rounds: `make eco`, `eco-route`, `eco2`, `eco2-route`, `eco3`, `final`) and the hand-off views, the full `signoff run`, then the project's own checks of the final database (clock skew, SLVT share, cell count, scan shift, four-state reset) |
| `make scan-shift`, `make xcheck-netlist` | the scan shift simulation and the four-state reset check on a database (`GLS_DB=`, the placed one by default) |

The documents are in `doc/`: the specification (`specification.rst`), the ports and registers
(`interface.rst`), the review table (`design_review.rst`), the protocol models
(`protocol_models.rst`) and the test plan (`verification.rst`). The runs table and run records
are in `runs/`.
