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
`runs/layout_routed.png` its routed M5 to M7 wiring before the ECO rounds (`5_2_route`). All three are drawn by
`flow/scripts/layout_views.py` (`make pictures`).

## Status

**Not signed off.** The RTL carries repairs of eleven faults at the ports (below), each with
a testbench check that fails on the RTL before its repair, and the back-invalidate tracker is
built at its planned depth of 32. The testbench passes 12 of 12 runs, and sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks pass at 7934c50 (mutants 28 of 30 and
17 of 20 in control logic). The outline is now sized at the requirements' 52% starting
utilization from the netlist that is laid out (die 179.118 x 286.470 um for the current RTL,
51,312 um2), since the limits no longer hold a die-area goal, and the west and east pins that
faced the grid's M6 strap ends now sit on M4.

No layout of this RTL has been signed off yet. Run r37, `make signoff THREADS=8
SIGNOFF_ARGS=--record` in a clean clone of 7934c50 (the RTL, flow and limits of this commit;
later commits change documents and the bench only), is the one layout of all eleven repairs.
It has placed the design (-12.5 ps on 50 endpoints at SS), built and repaired its clock tree
(-36.6 ps on 251 endpoints, skew 28.9 and 40.0 ps at SS and FF), and routed it with 0 router
markers after 18 iterations and 0 antenna violations (-71.5 ps on 141 endpoints at SS, hold
-20.9 ps at FF, skew 52.4 and 29.8 ps, 46 minutes of detailed routing against r36d's 103).
Its first ECO round ends at +7.0 ps of setup and +4.5 ps of hold at FF on its own estimate
(skew 83.5 and 52.0 ps), and its routing was running at this landing; the second round, the
threshold swap, the views and the sign-off run are to follow. Sign-off's power, IR,
placement, macros, grid and routing checks pass on the routed database before the ECO, and
its electrical check fails there on the slew of 8 pins (0.342 ns against 0.32). Its finished
stages are kept in its build folder outside the repository (`runs/r37_port_repairs.rst`). CI
(`.ci/run` with an empty HOME, `make ci THREADS=8`) passed in a fresh clone of afba3c7 (48
minutes); the later commits change the bench's cases, documents and run records.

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

Figures of the current design name run r37 (7934c50) or the bench and sign-off checks of
7934c50; figures marked r34 are of the RTL before the repairs, and r36d of the first seven
repairs in the frozen outline. Slacks at SS with 5% derates and the SDC's uncertainties, hold
at FF. Figures that rest on the SRAM macros have only their typical view behind them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not run on the current design; r34 (RTL before the repairs): SIGNOFF FAIL on `record` only | r34, a3ad85d |
| mclk setup | 800 MHz, 40 ps uncertainty | r37: -12.5 ps (50) at placement, -36.6 ps (251) after the tree's repair, -25.5 ps (27) after the global route's repair, -71.5 ps (141) routed, +7.0 ps on the first ECO round's estimate; r34 (RTL before the repairs): +10.0 ps at SS (sign-off) | r37, 7934c50; r34, a3ad85d |
| mclk hold | 8 ps uncertainty | r37: -35.9 ps at FF after the tree's repair, -20.9 ps (1,161) routed, +4.5 ps on the first ECO round's estimate; r34: +1.2 ps at FF (sign-off) | r37, 7934c50; r34, a3ad85d |
| Static IR drop | at most 3% per rail at the workload's power | r37 routed, before its ECO (`signoff run --only power,ir -D stage=5_3_finish`): 2.61% VDD, 2.54% VSS at 64.8 mW; r34: 2.62% VDD, 2.53% VSS at 63.6 mW | r37, 7934c50; r34, a3ad85d |
| mclk skew over all registers | 40 ps (project) | r37: 28.9 and 40.0 ps at SS and FF after the tree's repair, 52.4 and 29.8 ps routed, 83.5 and 52.0 ps on the first ECO round's estimate (not met); r36d: 74.7 and 47.2 ps at SS and FF on its first ECO round's estimate; r34: 82.2 and 46.5 ps after the ECO (not met) | r37, 7934c50; r36d; r34 |
| Outline | die 1.6 times taller than wide, 52% start | die 179.118 x 286.470 um (1.5993), 51,312 um2, starting utilization 52.0% | r37, 7934c50 |
| Layers | M1 to M7 only | r34: nothing on M8, M9, V7, V8 (DRC and LVS pass) | r34, a3ad85d |
| Placed cells | about 50,000 | 89,523 synthesized, 95,052 placed, 56.5% placed utilization (not met; see the specification's Size) | r37, 7934c50 |
| SLVT share | at most 25% (project) | r34: 9.8% | r34, a3ad85d |
| Tracker depth | 24 to 32 | back-invalidate 32, host 24 | bench, 7934c50 |
| Host, accelerator, dirty rates | 100% each, at the specification's host (BIRsp 24 cycles after the BISnp) | 100.0, 100.0, 100.0 at `BI_DEPTH` 32; 31 entries leave no spare entry | bench `workload`, 7934c50 |
| Host miss to east pins | at most 7 mclk cycles | 6 | bench `latency`, 7934c50 |
| Through bus | one register stage | 1 fclk cycle | bench `latency`, 7934c50 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 in control | lines 99.4%, branches 99.0%; mutants 28 of 30, 17 of 20 in control | sign-off's `coverage` and `mutants`, 7934c50 |

## Closed and open

Closed: the specification, interface and review table; the two Murphi models (`make model`);
the full-size RTL with every macro and the eleven repairs above; the self-checking testbench
(12 of 12 runs, with port checks for each repaired rule, `runs/bench_rtl_repairs.rst`, and
12 of 12 from random initial values and with 32 host-tracker entries, `runs/bench_probes.rst`); the
seven-metal platform; the SDC of both modes; scan chains per clock domain; the four-state
reset check; the ECO's SRAM clock step (r35, r34); the outline at 52% starting utilization;
the west and east pins clear of the M6 supply straps (r37 routed clean after 18 iterations,
with no markers held at the edge pins).

Open:

- A layout of the current RTL and its SIGNOFF PASS: r37 is running (above); release 1.0
  waits for it.
- A `make signoff` within 6 hours: r34 took about 7 hours 10 minutes with its sign-off run,
  and r36d's stages to its first ECO round about 8 hours.
- Pending rows in `signoff/pending`: `placed_cells`, `clock_skew`, `grid_tracks`.
- The loss between the global-route estimate and the routed extraction: 66 ps in r34, 46 ps
  in r36d and 46 ps in r37; the ECO rounds recover it. The aim of 20 ps is not met.
- The ECO times a new SRAM clock net without extraction (r34: 10 to 31 ps later at FF once
  routed). The SRAM clocks are not joined early at the tree stage (design review CT-3).
- The view check's session with the functional constraints read hold -5.8 ps at FF at the
  ports where sign-off read +1.2 ps (r34); not traced.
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
global route with its repair 51, and detailed routing 46 (20.8 GB peak), about 3 hours from
a clean clone to the routed database.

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
