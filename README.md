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

![placed layout, cells coloured by unit](runs/layout_placed.png)

The picture is the placed database of run r37 (`3_3_place`, 7934c50), the current RTL in
the outline sized at 52%, with the standard cells coloured by top-level unit and the SRAM
macros named. `runs/layout_clock.png` is r37's clock tree after its repair (`4_cts`), and
`runs/layout_routed.png` the routed M5 to M7 wiring of its signed-off final database (`6_final`,
5fd1627). All three are drawn by
`flow/scripts/layout_views.py` (`make pictures`).

## Status

**Signed off: SIGNOFF PASS** on run r37, `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a
clone at 5fd1627 (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record
not applicable). The RTL carries repairs of eleven faults at the ports (below), each with a
testbench check that fails on the RTL before its repair, and the back-invalidate tracker is
built at its planned depth of 32. The outline is sized at the requirements' 52% starting
utilization from the netlist that is laid out (die 179.118 x 286.470 um, 51,312 um2), and
the west and east pins that faced the grid's M6 strap ends sit on M4.

On r37's final database sign-off reads setup +12.8 ps at SS, hold +3.8 ps at FF, 64.99 mW on
the workload and static IR drop of 2.62% on VDD and 2.55% on VSS; bench 16 of 16, gatesim 24
of 24, mutants 28 of 30 and 18 of 20 in control logic, DRC and LVS pass with nothing on M8,
M9, V7 or V8. The stages up to the second ECO round's routing were built by the same make
from 7934c50, whose RTL, limits and stage inputs 5fd1627 keeps; 5fd1627 adds the net split
after the last ECO round (`flow/scripts/eco_split.tcl`), which mended the first full sign-off
run's two misses on that database (slew 0.386 ns against 0.32 on 33 loads of one net, and
setup -27.4 ps on 8 endpoints). A `make signoff` from an empty build at 5fd1627 was not run.
The project's own checks leave three targets open (pending rows, below): 111,327 placed
cells against about 50,000, mclk skew of 130.4 and 71.9 ps at SS and FF against 40 ps with
the latest register clock at 552.6 ps against 500 ps, and the grid's track share. No
`signoff run --release` has been made. The run record is `runs/r37_port_repairs.rst`, and
the integration notes' tables are written from r37's final database. CI (`.ci/run` with an
empty HOME, `make ci THREADS=8`) passed in a fresh clone of a0af40e in 39 minutes (122
passed, 3 listed misses); the later commits change documents only.

The earlier layouts r36d (the first seven repairs, in the frozen outline) and r34 (the RTL
before the repairs) are not kept; their figures below describe those designs, not the
current one. r34 ended `SIGNOFF FAIL` on `record` only, with every layout check passing.

RTL repairs in this design, with the interface rule that each restores:

| Fault | Repair |
|---|---|
| An accelerator read could overtake a host writeback whose header waited in the RwD input | the waiting header counts as a pending writeback for the accelerator lane's match |
| The MemWr metavalue did not follow CXL's Meta0-State | 00 leaves I, 11 leaves S, 10 (Any) leaves E |
| An accelerator entry could wait without bound for the finish sequencer | finishing picks are round robin; a read reaches `mc_ard` within 14 + 15 (`BI_DEPTH` - 1) cycles of its BIRsp when nothing else of its line is in flight |
| A BIConflictAck could wait for an upgrade held behind a request that needed an entry | a request marked by an entry started after its race check counts as blocked for the ack order |
| An accelerator entry gave its way up before it ended | the end-of-entry filter write follows the transfer to the memory controller |
| Only two writebacks were taken while `mc_hwr` stalled | a MemWr takes any free host-tracker entry, the reserved pair as a floor, and a line goes straight to `mc_hwr` only when its register is empty |
| A lane that waited for a back-invalidate entry woke only at an entry's end | a lane waiting for an entry wakes when the tracker offers one, also after a `bi_limit` raise |
| A host read replayed from the last free request entry read another line | a request entry takes a writeback's line only when a MemWr takes the entry |
| A second writeback attached to an accelerator write entry was not waited for | an attach clears the entry's record of an earlier writeback, so the entry waits for the last one |
| A BISnp could wait without bound behind entries of lower index | BISnps go out round robin, each within `BI_DEPTH` - 1 BISnps of other entries once due |
| A finishing accelerator write could wait without bound for the `mc_awr` queue | a refused finishing write shows the accelerator lane a full queue until it gets in |

The status counter of stale messages now counts from registered flags, one cycle later,
which cut a 30-level path that read -78.8 ps at placement in the larger outline.

## Targets and results

Figures of the current design name run r37 (its stages to the second ECO round's routing
built at 7934c50, the net split, threshold swap and sign-off at 5fd1627) or the bench and
sign-off checks of 7934c50; figures marked r34 are of the RTL before the repairs, and r36d of the first seven
repairs in the frozen outline. Slacks at SS with 5% derates and the SDC's uncertainties, hold
at FF. Figures that rest on the SRAM macros have only their typical view behind them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (27 passed, 7 not applicable) | r37, 5fd1627 |
| mclk setup | 800 MHz, 40 ps uncertainty | r37 sign-off: +12.8 ps at SS; on the way: -12.5 ps (50) at placement, -36.6 ps (251) after the tree's repair, -25.5 ps (27) after the global route's repair, -71.5 ps (141) routed, -80.0 ps (59) after the first ECO round's routing, -32.4 ps (13) after the second's, +12.8 ps after the net split's | r37, 5fd1627 |
| mclk hold | 8 ps uncertainty | r37 sign-off: +3.8 ps at FF (func and shift), +7.1 ps at SS; -35.9 ps at FF after the tree's repair, -20.9 ps (1,161) routed | r37, 5fd1627 |
| Static IR drop | at most 3% per rail at the workload's power | r37 sign-off: 2.62% VDD (18.3 mV), 2.55% VSS (17.9 mV) at 64.99 mW | r37, 5fd1627 |
| mclk skew over all registers | 40 ps (project) | r37: 28.9 and 40.0 ps at SS and FF after the tree's repair, 52.4 and 29.8 ps routed, 130.4 and 71.9 ps on the final database (not met) | r37, 5fd1627 |
| Clock insertion delay | 500 ps (project) | r37: 470.8 ps at SS after the tree's repair, 552.6 ps on the final database (not met: the ECO rounds' delayed captures) | r37, 5fd1627 |
| Outline | die 1.6 times taller than wide, 52% start | die 179.118 x 286.470 um (1.5993), 51,312 um2, starting utilization 52.0% | r37, 7934c50 |
| Layers | M1 to M7 only | nothing on M8, M9, V7, V8 (GDS check, DRC and LVS pass) | r37, 5fd1627 |
| Placed cells | about 50,000 | 89,523 synthesized, 95,052 placed (56.5% placed utilization), 111,327 on the final database (not met; see the specification's Size) | r37, 5fd1627 |
| SLVT share | at most 25% (project) | 9.5% | r37, 5fd1627 |
| Tracker depth | 24 to 32 | back-invalidate 32, host 24 | bench, 7934c50 |
| Host, accelerator, dirty rates | 100% each, at the specification's host (BIRsp 24 cycles after the BISnp) | 100.0, 100.0, 100.0 at `BI_DEPTH` 32; 31 entries leave no spare entry | bench `workload`, 7934c50 |
| Host miss to east pins | at most 7 mclk cycles | 6 | bench `latency`, 7934c50 |
| Through bus | one register stage | 1 fclk cycle | bench `latency`, 7934c50 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 in control | lines 99.4%, branches 99.0%; mutants 28 of 30, 18 of 20 in control (2 more proved equivalent; 17 of 20 at 7934c50) | sign-off's `coverage` and `mutants`, r37 at 5fd1627 |

## Closed and open

Closed: the specification, interface and review table; the two Murphi models (`make model`);
the full-size RTL with every macro and the eleven repairs above; the self-checking testbench
(12 of 12 runs, with port checks for each repaired rule, `runs/bench_rtl_repairs.rst`, and
12 of 12 from random initial values and with 32 host-tracker entries, `runs/bench_probes.rst`); the
seven-metal platform; the SDC of both modes; scan chains per clock domain; the four-state
reset check; the ECO's SRAM clock step (r35, r34); the outline at 52% starting utilization;
the west and east pins clear of the M6 supply straps (r37 routed clean after 18 iterations,
with no markers held at the edge pins).

Closed as well: the layout of the current RTL with SIGNOFF PASS (r37, 5fd1627).

Open:

- Pending rows in `signoff/pending`: `placed_cells`, `clock_skew` (skew and insertion
  delay), `grid_tracks`. No `signoff run --release` has been made, and no release tagged.
- A `make signoff` within 6 hours, and one from an empty build at 5fd1627: r37's stages add up
  to about 9 hours (below), and were run in two parts in one build folder.
- The loss between the global-route estimate and the routed extraction: 66 ps in r34, 46 ps
  in r36d and 46 ps in r37. The aim of 20 ps is not met.
- The ECO rounds' routing loses against their own estimates (r37: 87 ps in the first round,
  45 in the second). In both, the incremental global route left many of the opened nets
  without a route (3,519 of 7,278 and 544 of 1,092), and those were routed on M1 to M3 only
  from box guides; the net split opens its route before its buffers go in, and all its nets
  got routes. How much of the rounds' loss this explains is not measured
  (`runs/r37_port_repairs.rst`).
- Hold at FF is +3.8 ps at sign-off, a small margin for flat timing at the top level.
- The ECO times a new SRAM clock net without extraction (r34: 10 to 31 ps later at FF once
  routed). The SRAM clocks are not joined early at the tree stage (design review CT-3).
- The view check's sessions with the functional constraints read hold +5.5 ps at FF where
  sign-off reads +3.8 ps (r37; r34: -5.8 against +1.2); the difference is not traced.
- Synthesis writes the source file's path into the netlist (`src` attributes), so a build in
  another folder runs every stage again.
- Known deviations and weaknesses of the RTL are listed in the specification.

## Run time

r34's stages, on 4 threads with detailed and ECO routing on 12: synthesis 3 minutes,
floorplan to placement 17, the clock tree 8 and its repair 34, the global route with its
repair 41, detailed routing 45 (19.3 GB peak), finish 4, the first ECO round 59 and its
routing from the guides 51, the second round 38 and its routing among the old wires 21, the
threshold swap 22, the GDS and views 5, then the full sign-off run on 8 jobs (77 minutes),
about 7 hours 10 minutes in all. r36 and r36d run on 8 threads: synthesis of the repaired
RTL took 11 minutes, floorplan to placement 33, the clock tree 16 and its repair 47, the
global route with its repair 85, detailed routing on 12 threads 103 (20.8 GB peak), and the
first ECO round 98. r37 runs on 8 threads with detailed routing on 12: synthesis 7 minutes
with the platform, floorplan to placement 25, the clock tree 14 and its repair 39, the
global route with its repair 51, detailed routing 46 (20.8 GB peak), the first ECO
round 70, its routing 44, the second round 39 and its routing 27, the net split 7 and
its routing 25, the threshold swap 20, the GDS and views 6, and the sign-off run 111 minutes
on 8 jobs: about 9 hours in all.

## Using the repository

You need the tools of this machine image: the installed `signoff` command (the project's
sign-off; only SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, OpenROAD, OpenSTA, Yosys with read_slang, Verilator and Icarus Verilog.
`make model` also needs Debian's `rumur`. Everything is rebuilt from the committed files
under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | the testbench's twelve runs in Verilator (`BI_DEPTH=N` or `HOST_DEPTH=N bash tb/run_bench.sh` builds it at other depths, `X_INITIAL=unique` from random initial values) |
| `make model` | model-checks the two Murphi protocol models |
| `make platform`, `make synth`, `make place` | the seven-metal platform, synthesis, and the project's stages to placement |
| `make grt`, `make route`, `make final` | global route, detailed route, the ECO rounds (two, set in `flow/scripts/eco_rounds.tcl`), the net split of nets over the slew limit (`flow/scripts/eco_split.tcl`) with its routing, and the threshold swap |
| `make signoff` | every stage to GDS, the hand-off views, the full `signoff run`, then the project's own checks (clock skew, SLVT share, cell count, scan shift, four-state reset); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves its figures |
| `make views` | GDS, abstract LEF, Liberty at SS and FF (one corner a session), netlist, SPEF and SDC |
| `make view-check` | the hand-off timing models against the block's own port timing, and the clock latency and skew at the port registers, one corner and one port group a session (`make -j4` runs four side by side) |
| `make pictures`, `make pin-table` | the layout pictures, and the pin order and feed points for the integration notes |
| `make integration-tables RUN=r COMMIT=c` | the integration notes' tables of the final database (pin order, feed points, IR drop, clock latency, models against the block), in `build/pnr/integration_tables.rst`; `INTEGRATION_DOC=doc/integration.rst` also puts them into the notes |
| `make pnr-groute`, `make pnr-ir` | a global-route estimate of the placed design, and the flow's own IR estimate |
| `make scan-shift`, `make xcheck-netlist` | the scan shift simulation and the four-state reset check (`GLS_DB=` names the database) |

The documents are in `doc/`: the specification, the interface, the design review, the
protocol models, the test plan and the integration notes. The runs table and run records are
in `runs/`.
