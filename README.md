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

The picture is the placed database of run r36d (`3_3_place`), the current RTL in the frozen
outline, with the standard cells coloured by top-level unit and the SRAM macros named.
`runs/layout_clock.png` and `runs/layout_routed.png` are still r34's clock tree and routed M5
to M7 wiring, of the RTL before the repairs. All three are drawn by `flow/scripts/layout_views.py`
(`make pictures`).

## Status

**Not signed off.** The RTL now carries repairs of seven faults at the ports (below), each
with a testbench check that fails on the RTL before the repair, and the back-invalidate
tracker is built at its planned depth of 32, which carries the sustained rates at the
specification's host. The testbench passes 12 of 12 runs on it, and sign-off's `design`,
`bench`, `coverage` and `mutants` checks pass (mutants 28 of 30 and 18 of 20 in control logic).
No layout of this RTL has been signed off yet. Run r36d, `make signoff THREADS=8` (begun at
d9656e0 and taken on at 6ae4b7e, whose flow and RTL are the same), has routed the current RTL
with 0 DRC markers and 0 antenna violations (setup -50.5 ps on 43 endpoints at SS, hold
-33.0 ps at FF, skew 74.7 and 43.5 ps), and its first ECO round repaired that to -3.2 ps on
2 endpoints at SS and +5.0 ps of hold at FF on its own estimate (4,163 new or resized cells,
723 hold cells). The run stops with this landing in the routing of that round, so the
second ECO round, the threshold swap, the views and the sign-off run are still to run. Its
finished stages are kept in its build folder outside the repository
(`runs/r36_placement_density.rst`). CI (`.ci/run` with an empty HOME) passed in a fresh
clone of 3a07c48.

The last finished layout, r34 (`make signoff` of a3ad85d, the RTL before the repairs at
`BI_DEPTH` 31), ended `SIGNOFF FAIL` on `record` only, with every layout check passing
(setup +10.0 ps at SS, hold +1.2 ps at FF, static IR drop 2.62% on VDD); its database is not
kept, and its figures below describe that RTL, not the current one. The clock and routed pictures are
r34's.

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

The repairs and the depth of 32 add 9.5% of cell area (89,583 cells at synthesis, run r36).
The outline stays the one that the frozen netlist sized, so the die stays within the
specification's 49,300 um2 and the starting utilization rises to 54.2%, a listed miss.

## Targets and results

Figures of the current design name run r36 or the bench of integ's head; figures marked r34
are of the RTL before the repairs. Slacks at SS with 5% derates and the SDC's uncertainties,
hold at FF. Figures that rest on the SRAM macros have only their typical view behind them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not run on the current design; r34 (RTL before the repairs): SIGNOFF FAIL on `record` only | r34, a3ad85d |
| mclk setup | 800 MHz, 40 ps uncertainty | r36d: -8.2 ps at placement, -52.2 ps (307) after the tree's repair, -4.2 ps (2) after the global route's repair, -50.5 ps (43) routed, -3.2 ps (2) on the first ECO round's estimate; r34 (RTL before the repairs): +10.0 ps at SS (sign-off) | r36d, d9656e0 and 6ae4b7e; r34, a3ad85d |
| mclk hold | 8 ps uncertainty | r36d: -33.0 ps at FF routed, +5.0 ps on the first ECO round's estimate; r34: +1.2 ps at FF (sign-off) | r36d, 6ae4b7e; r34, a3ad85d |
| Static IR drop | at most 3% per rail at the workload's power | r34: 2.62% VDD, 2.53% VSS at 63.6 mW | r34, a3ad85d |
| mclk skew over all registers | 40 ps (project) | r36d: 40.0 and 32.6 ps at SS and FF after the tree, 74.7 and 43.5 ps routed, 74.7 and 47.2 ps on the first ECO round's estimate (not met); r34: 82.2 and 46.5 ps after the ECO | r36d, d9656e0 and 6ae4b7e; r34 |
| Outline | die 1.6 times taller than wide, 52% start | die 175.446 x 280.800 um (1.6005), starting utilization 54.2% (not met, listed) | r36d, d9656e0 |
| Die area | at most 49,300 um2 (goal) | 49,265 um2 | r36d, d9656e0 |
| Layers | M1 to M7 only | r34: nothing on M8, M9, V7, V8 (DRC and LVS pass) | r34, a3ad85d |
| Placed cells | about 50,000 | 89,583 synthesized, 59.3% placed utilization (not met; see the specification's Size) | r36d, d9656e0 |
| SLVT share | at most 25% (project) | r34: 9.8% | r34, a3ad85d |
| Tracker depth | 24 to 32 | back-invalidate 32, host 24 | bench, 7f9106a |
| Host, accelerator, dirty rates | 100% each, at the specification's host (BIRsp 24 cycles after the BISnp) | 100.0, 100.0, 100.0 at `BI_DEPTH` 32; 31 entries leave no spare entry | bench `workload`, 7f9106a |
| Host miss to east pins | at most 7 mclk cycles | 6 | bench `latency`, 7f9106a |
| Through bus | one register stage | 1 fclk cycle | bench `latency`, 7f9106a |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 in control | lines 99.4%, branches 99.0%; mutants 28 of 30, 18 of 20 in control | sign-off's `coverage` and `mutants`, 7f9106a |

## Closed and open

Closed: the specification, interface and review table; the two Murphi models (`make model`);
the full-size RTL with every macro and the seven repairs above; the self-checking testbench
(12 of 12 runs, with port checks for each repaired rule, `runs/bench_rtl_repairs.rst`, and
12 of 12 from random initial values and with 32 host-tracker entries, `runs/bench_probes.rst`); the
seven-metal platform; the SDC of both modes; scan chains per clock domain; the four-state
reset check; the ECO's SRAM clock step (r35, r34).

Open:

- A layout of the current RTL and its SIGNOFF PASS: r36d is routed and in its first ECO
  round's routing; the second round, the threshold swap, the views and the sign-off run
  (with `SIGNOFF_ARGS=--record`, since its figures moved from r34's) are to run. Release
  1.0 waits for it.
- The grid's M6 straps run on to the die edge in the rows of M6 signal pins, and 163 of the
  877 M6 pins of the west and east edges face a strap end; in r36d they held about 300
  router markers for ten iterations before the router cleared them. Putting those pins on
  M4 is not yet in the flow.
- Timing of the current RTL in the frozen outline: at the stock placement density of 0.60
  the cells were spread at the placer's floor of 63% and r36 read -185.2 ps at placement; at
  0.68 r36d reads -8.2 ps. Its routability at that density is judged at its global route.
- A `make signoff` within 6 hours: r34 took about 7 hours 10 minutes with its sign-off run.
- Pending rows in `signoff/pending`: `placed_cells`, `clock_skew`, `grid_tracks`,
  `starting_utilization`.
- The loss between the global-route estimate and the routed extraction: 66 ps in r34; the ECO
  rounds recover it. The aim of 20 ps is not met.
- The ECO times a new SRAM clock net without extraction (r34: 10 to 31 ps later at FF once
  routed). The SRAM clocks are not joined early at the tree stage (design review CT-3).
- The view check's session with the functional constraints read hold -5.8 ps at FF at the
  ports where sign-off read +1.2 ps (r34); not traced.
- Synthesis writes the source file's path into the netlist (`src` attributes), so a build in
  another folder runs every stage again.
- Known deviations and weaknesses of the RTL are listed in the specification, among them the
  lowest-index BISnp order and an `mc_awr` hand-off without a reserved place, which share the
  fixed-priority cause of the repaired finish order but have not been shown to hold a request
  without bound.

## Run time

r34's stages, on 4 threads with detailed and ECO routing on 12: synthesis 3 minutes,
floorplan to placement 17, the clock tree 8 and its repair 34, the global route with its
repair 41, detailed routing 45 (19.3 GB peak), finish 4, the first ECO round 59 and its
routing from the guides 51, the second round 38 and its routing among the old wires 21,
the threshold swap 22, the GDS and views 5, then the full sign-off run on 8 jobs
(77 minutes), about 7 hours 10 minutes in all. r36 and r36d run on 8 threads: synthesis of
the repaired RTL took 11 minutes, floorplan to placement 33, the clock tree 16 and its repair
47, the global route with its repair 85, detailed routing on 12 threads 103 (20.8 GB peak),
and the first ECO round 98.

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
| `make grt`, `make route`, `make final` | global route, detailed route, and the ECO rounds (two, set in `flow/scripts/eco_rounds.tcl`) with the threshold swap |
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
