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

**Status: not signed off.** The RTL is frozen at e88c3e5. The design is placed, has its clock
trees, is detail-routed (r11) and has been through the ECO (r13). The latest full `signoff
run`, with `--record`, on the ECO's routed GDS (scripts of 5e23ee6) ended `SIGNOFF OPEN`:
23 checks pass, among them DRC, IR drop, clocks, hold in both modes at every corner, and the
constraint checks. Open, each with its row in `signoff/pending`: mclk setup at SS (-156.0 ps,
343 endpoints), one slew pin (0.345 ns), 50 router markers on M3 with two supply shorts at
the grid's via-stack landings, and `rtl`, which fails on synthesis's register names until the
renaming synthesis (r12, branch `next`) is routed. The picture above is the routed layout of
r11. See "Closed and open" below, `runs/r11_routed_pass.rst` and `runs/r13_eco.rst`.

## Targets and results

Figures name the run in `runs/` that made them and the commit of its inputs. Slacks are at
the slow corner (SS) with 5% derates and the SDC's uncertainties, hold at the fast corner
(FF). Before the clock tree they use ideal clocks, and every figure that rests on the SRAM
macros has only their typical view behind it, so it is an estimate. Nothing below is signed
off.

| target | specification | measured | run, commit |
|---|---|---|---|
| mclk | 800 MHz, setup uncertainty 40 ps, hold 8 ps | placed WNS -5.7 ps, TNS -32.7 ps (ideal clocks); after the tree and repair WNS -45.6 ps, TNS -1,088 ps (61 endpoints); at global route WNS -93.7 ps, TNS -11.1 ns (no repair there) | r10, e88c3e5 |
| mclk hold | 8 ps uncertainty, FF | after the tree and repair -36.2 ps (890 endpoints, scan inputs in the functional mode); shift mode -5.0 ps | r10, e88c3e5 |
| fclk | 500 MHz, setup uncertainty 60 ps, hold 8 ps | after the tree WNS +252.1 ps, hold +7.4 ps | r10, e88c3e5 |
| clock skew (project target) | mclk 40 ps, fclk 60 ps | mclk 32.3 ps SS, 37.7 ps FF; fclk 39.3 / 39.8 ps; 59.5 ps on global-route parasitics | r10, e88c3e5 |
| port budgets, modes func and shift | as locked | `signoff --early`: sdc, constrained, exceptions pass in both modes | r10, e88c3e5 |
| outline | 1.6 times taller than wide, 52% starting utilization | core 168.588 x 269.730 um (1.600), 52.0% at floorplan, 55.84% placed | r10, e88c3e5 |
| layers | M1 to M7, nothing on M8, M9, V7, V8 | derived platform holds none; placed database and settings checked; signals M2 to M7, clocks M4 to M7 | r10, a5fd064 |
| SLVT share | at most 25% of cells | 14.2% of the synthesized cells | r10, e88c3e5 |
| placed cells | about 50,000 | 82,167 before the tree (over the plan, not met) | r10, e88c3e5 |
| tracker depth | 24 to 32 | back-invalidate 32, host 24 | r01 |
| host, accelerator, dirty rates | 100% each | 100.0, 100.0, 100.0 | bench workload, e88c3e5 |
| host miss to east pins | at most 7 mclk cycles | 6 | bench latency, e88c3e5 |
| through bus | one register stage | 1 fclk cycle | bench latency, e88c3e5 |
| static IR drop | at most 3% per rail | sign-off on the routed GDS: 2.64% VDD, 2.53% VSS at 62.0 mW (met); the project's own estimate on the placed design of r08 read 4.15% and 4.00% | r11, 11e9bac; r08, 5223fb0 |
| global route | no overflow | 0 overflow, 33.4% usage; on M2 to M6 alone it did not converge in 66 extra iterations | r10, c5fafce and ce17068 |
| scan | chains per clock, shift at 100 MHz | 8 chains (7 x 1,983 mclk, 412 fclk), shift simulation passes every bit | r10, d058bfb |
| reset, four-state | no control output unknown after reset | 23 of 23 on the RTL and on the placed netlist | r10, d058bfb |
| coverage | 90% of lines and branches | pass; two unreachable default arms uncovered | signoff run, e88c3e5 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff run, e88c3e5 |
| routed timing | sign-off | mclk setup -162.6 ps, TNS -21.1 ns (505), hold FF -33.5 ps (896), skew 72.3 / 61.9 ps, on the routed database ahead of the ECO | r11, 13b0cdb |
| routing | no marker | 56 router markers on M3 (signal against supply) in r11, 50 after the ECO of r13; 0 antenna violations | r11, 8cdc34b; r13, 5e23ee6 |
| equivalence, crossings, structure, gatesim | sign-off | pass on the clock-tree database; `rtl` fails on register names (10,375 next states) until the renaming synthesis of the next pass | r11, 4f48739 |
| sign-off on the routed GDS | SIGNOFF PASS | SIGNOFF FAIL, full run on 5_3_finish: 21 checks pass (drc, gatesim, equiv, crossings, structure, coverage, mutants, bench, design, grid, macros, power, parasitics, corners, sdc, constrained, exceptions, goals among them); open: routing and lvs (56 M3 markers, 2 supply shorts), slack (setup -133.6 ps, 377 endpoints; hold FF -31.1 ps, 856), electrical (31 slew pins, 10 scan ports unbuffered), rtl (register names); failed: ir and clocks only on stale pending rows (removed since), record (no `--record` run yet) | r11, 11e9bac |
| sign-off after the ECO | SIGNOFF PASS | SIGNOFF OPEN on 6_final: 23 checks pass (hold, clocks, ir, drc, sdc, constrained and exceptions among them); open: slack (setup -156.0 ps, 343 endpoints), electrical (1 slew pin, 0.345 ns), routing and lvs (50 M3 markers, 2 supply shorts), rtl (register names); figures in runs/signoff.csv | r13, 5e23ee6 |

## Closed and open

Closed, by the runs named above: the specification, interface and review table; the two
Murphi models (`make model`: no error in 1,561,548 and 15,861,269 states); the full-size RTL
with every macro; the self-checking testbench (12 of 12 runs pass, and `signoff` passes
design, bench, coverage and mutants); the seven-metal platform; the SDC of both modes;
synthesis and the placement stages, with `signoff run --early` and the floorplan and scan
check (122 items) passing on the placed database; scan chains per clock domain, shifted
through every bit in simulation; the four-state reset check on RTL and netlist; clock trees
for mclk and fclk within the project's skew target after repair; a global route with no
overflow.

RTL freeze: the RTL is frozen at e88c3e5. Its last changes came from this pass's reports and
tests: the clock-gate enables that the clock tree could not meet (r09), and a stale line
forwarded to an accelerator read behind a clean writeback (bench, bi_flows). A later RTL
change needs a reason from a report, a review or a failing test.

Open:

- The full sign-off run on the routed GDS of r11 ended SIGNOFF FAIL (see the table). Run
  r13 took r11's routed database through the ECO again, with the scan ports buffered, the
  clock trees' buffers held out of repair and every scan-enable net opened for routing.
  Repair reached mclk setup -34.7 ps with hold met on the old parasitics, but once routed
  (50 M3 markers left) setup read -185.1 ps on the stage's own extraction, with hold met.
  The full sign-off run on its GDS, with `--record`, ended `SIGNOFF OPEN`: 23 checks pass,
  hold among them, and only setup (-156.0 ps, 343 endpoints), one slew pin (0.345 ns), the
  50 M3 markers with their two supply shorts, and `rtl` stay open. The scan shift
  simulation and the four-state check pass on the routed netlist. See `runs/r13_eco.rst`.
- The `rtl` check fails because synthesis renames the registers of unpacked arrays and
  recodes state machines. The synthesis change that keeps the RTL's names, the grid's west
  and east pins on the die edge (review finding GR-3) and the M5 offset clear of the bank
  edges (GR-4) are on branch `next`. Run r12 took it through the clock tree (skew 33.9 ps, setup -34.3 ps)
  and global route, where mclk misses by 659.8 ps: nets in the north-west corner, the
  busiest region of r11's routing density map, were routed up to five times their
  bounding box. Removing the grid's edge landings did not clear that congestion in a trial
  route. The branch was not taken further.
- The review of the grid change (design review, GR-1 to GR-7) found two high faults, both
  open: the grid misses 3% at the specification's load once the tree is added, and the VSS
  feed points on the west and east edges cannot be reached on M7 in this layout.
- Detailed routing crashed at the start of track assignment (signal 11 in
  `drt::FlexTAWorker::initFixedObjs`). With M8 and M9 removed, the cut layer above M7 (V9)
  has no via, and the router crashes on any shape or guide on M7. The routing scripts now make
  a design via from M7 through V9 to Pad before detailed routing, which let a small design
  route cleanly with M7 in use. It is never placed, but it stands in the database and the DEF;
  sign-off's routing, drc and lvs checks raised nothing about it on the routed GDS of r11.
- Static IR drop: sign-off's ir passes on the routed GDS of r11 (2.64% and 2.53%). The
  project's own estimate on the placed design of r08 read 4.15% against 3% and has not been
  run on a routed database (pending row `ir_drop_estimate`). Sign-off adds the
  specification's macro powers to the fakeram views' own clock power, which counts the
  macros' power twice against the requirement's figure. The grid already takes more of M5
  to M7 than the plan's budgets; that change to the plan has not had a review of its own.
- Size. 82,167 placed cells against the plan's 50,000 (pending row `placed_cells`), and the
  hold repair adds about 8,500 cells (1,229 hold cells on port inputs, about 7,200 buffers,
  most on scan inputs).
- Clock skew on routed parasitics is 68.9 ps at SS in r11 (32.3 ps after the tree), although
  sign-off's clocks check passes. The tree is balanced on an M5 wire estimate, and timing
  repair also swapped tree buffers to SLVT until r12; the share of each cause in r11 was
  not measured.
- Bank 3's SRAM clock arrives 91.2 ps ahead of the register mean at SS, over the project's
  window of 80 ps (pending row `clock_skew`).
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
| `make signoff` | every stage to GDS and the hand-off views, the full `signoff run`, then the project's own checks of the final database (clock skew, SLVT share, cell count, scan shift, four-state reset) |
| `make scan-shift`, `make xcheck-netlist` | the scan shift simulation and the four-state reset check on a database (`GLS_DB=`, the placed one by default) |

The documents are in `doc/`: the specification (`specification.rst`), the ports and registers
(`interface.rst`), the review table (`design_review.rst`), the protocol models
(`protocol_models.rst`) and the test plan (`verification.rst`). The runs table and run records
are in `runs/`.
