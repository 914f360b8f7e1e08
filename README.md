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

The picture is the placed database of the signed-off layout r23 (`3_3_place`, shared with
r14 and r22), with the standard cells coloured by top-level unit and the SRAM macros named.
`runs/layout_clock.png` shows its clock tree and `runs/layout_routed.png` its routed M5 to M7
wiring. All three are drawn by `flow/scripts/layout_views.py` (`make pictures`).

## Status

**Not signed off at the current design.** The layout r23 is signed off (`SIGNOFF PASS`,
run `r23_pass` at ab1bfee), but it holds the RTL at `BI_DEPTH` 32 and the flow of that
time, and was made one ECO round at a time. The current design (`BI_DEPTH` 31, the 1.6 die,
the reworked flow) has been built end to end once by `make signoff` (r32) and fails sign-off
on three checks, two of them by a few picoseconds or hundredths of a point:

- r32: `make signoff` in a build folder begun empty at b054521, with make started again at
  af1db76, 7a6fe66 and b95234e as the flow changed; each time only the stages whose inputs
  changed by content hash ran again (the ECO and its routing). Its sign-off run (in its own
  clone, so the lock comparison reads N/A there; `signoff lock` in this repository passes)
  ends `SIGNOFF FAIL laager_bie (not signed off): 25 passed; failed: ir, slack, record; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults`. `slack` fails 3 of 36 items,
  `ir` fails on VDD (3.03% against 3%, VSS 2.58%), and `record` fails 4 of 29 because
  `runs/signoff.csv` still holds r23's figures at `BI_DEPTH` 32 (the slow-host bench's live
  maximum 32 and rate 47.8% now read 31 and 46%, and two new bench figures are unrecorded);
  the signed-off run's `--record` writes them. DRC, LVS, routing, clocks, electrical, power,
  gate-level simulation, mutants and the rest pass. The project's own checks that make runs
  after it: scan shift 8 of 8 chains and the four-state reset check 23 of 23 on the final
  database pass; the tree stage's skew at FF (42.3 ps against 40 ps) is a listed miss.
  The flow's own figures on its final database: setup -3.5 ps at SS
  (1 endpoint), hold -6.0 ps at FF (23), scan-shift hold -3.6 ps (1), mclk skew 80.1 ps at SS.
- The IR miss comes from the thinned rail vias (a V1 cut every 1.08 um, run r29), which the
  flow's own estimate put at about 2.91%; the grid is back at the minimum cut pitch
  (698ca74), which r23 passed at 2.79%, not yet measured on a new layout.
- r32b: a second ECO round by the committed scripts (3beb878, 3712097) on r32's routed first
  round, run by hand outside make: its estimate of +6.1 ps setup and +5.0 ps hold routed at
  -11.8 and -8.3 ps, because routing every net again from its guides moves the figures by
  more than the guard bands (`runs/r31_r32_rebuild.rst`).
- r34: `make signoff` of 698ca74 (minimum-pitch rail vias, two ECO rounds) was started in a
  clean clone at the end of this pass and had not finished.

What changed since r23, each with its run in `runs/`:

- `BI_DEPTH` is 31, the smallest depth at which the workload keeps all three rates at 100%
  (r26). The die, not the core, is 1.6 times taller than wide (r28).
- Every stage times with layer RC fitted on the seven-metal extraction, the global route
  puts the critical nets on the low-resistance layers and repairs setup before detailed
  routing (r24, r30): the tree database reaches the global route at +9.8 ps where r22 read
  -151.5 ps, and routes at -64.3 ps where r22 routed at -211.5 ps.
- The clock tree places each gate with its registers and splits clock wires at 60 um (r27,
  design review CT-1 to CT-4).
- The ECO picks its cells by query, steps an SRAM macro whose inputs miss hold one clock
  level up, and routes every net again from its guides; the final threshold swap also slows
  hold paths by threshold (r32).

## Targets and results

Current design: r32's sign-off run on its final database (b95234e) unless marked. Slacks at
SS with 5% derates and the SDC's uncertainties, hold at FF. Figures that rest on the SRAM
macros have only their typical view behind them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, ir, record; 25 checks pass (r23 at `BI_DEPTH` 32: SIGNOFF PASS) | r32, b95234e; r23_pass, ab1bfee |
| mclk setup | 800 MHz, 40 ps uncertainty | -3.5 ps at SS, 1 endpoint (fails); flow after the ECO: -26.4 ps routed, -3.5 ps after the threshold swap | r32, b95234e |
| mclk hold | 8 ps uncertainty | -6.0 ps at FF (fails) | r32, b95234e |
| Static IR drop | at most 3% per rail at the workload's power | 3.03% VDD (fails), 2.58% VSS at 63.6 mW | r32, b95234e |
| mclk skew over all registers | 40 ps (project) | 80.1 ps at SS, 48.1 ps at FF routed after the ECO (not met) | r32, b95234e |
| Outline | die 1.6 times taller than wide, 52% start | die 175.176 x 280.260 um (1.600) | r32, af1db76 |
| Die area | at most 49,300 um2 (goal) | 49,095 um2 | r32, af1db76 |
| Layers | M1 to M7 only | nothing on M8, M9, V7, V8 (DRC and LVS pass) | r32, b95234e |
| Placed cells | about 50,000 | 85,561 placed, 109,061 after the ECO (not met; corrected plan in the specification's Size) | r32 |
| Tracker depth | 24 to 32 | back-invalidate 31, host 24 | r26, 0f13bb1 |
| Host, accelerator, dirty rates | 100% each | 100.0, 100.0, 100.0 at `BI_DEPTH` 31 | r26, 0f13bb1 |
| Host miss to east pins | at most 7 mclk cycles | 6 | bench latency, 0f13bb1 |
| Through bus | one register stage | 1 fclk cycle | bench latency, 0f13bb1 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 in control | pass (sign-off's `coverage` and `mutants`) | r32, b95234e |

## Closed and open

Closed: the specification, interface and review table; the two Murphi models (`make model`);
the full-size RTL with every macro; the self-checking testbench (12 of 12 runs); the
seven-metal platform; the SDC of both modes; scan chains per clock domain; the four-state
reset check; sign-off of the layout r23 (at `BI_DEPTH` 32).

Open:

- Sign-off of the current design: setup and hold by a few picoseconds after one ECO round
  (r32), and static IR drop on VDD (3.03% with the thinned rail vias; the grid is back at
  the minimum pitch, not yet measured).
- A clean `make signoff` that ends SIGNOFF PASS, and its time: one ECO round took about
  5 hours end to end in r32's stages; a second round adds about 80 minutes.
- The loss between the global-route estimate and the routed extraction: 74 ps in r32, most
  of it one wide net whose routed tree has twice the estimate's delay; a fanout limit in
  the route stage (r33) narrowed the gap to 48 ps but routed 22 ps worse, and is not used.
- Clock skew over all registers (80.1 ps at SS after the ECO against 40 ps), and the SRAM
  clocks: the tree balances them with the registers, while their 50 ps input hold and
  218 ps clock-to-output want them early; the ECO now steps them up a level.
- Pending rows in `signoff/pending`: `placed_cells`, `clock_skew`, `grid_tracks`.
- The hand-off views and release 1.0 wait for a signed-off clean run.
- Synthesis writes the source file's path into the netlist (`src` attributes), so a build
  in another folder hashes a different netlist and runs every stage again.
- Known deviations and weaknesses of the RTL are listed in the specification. Three mutants
  survive that change nothing at the ports, and two in control logic (see the test plan).

## Run time

r32's stages, on 4 threads with detailed routing on 12: synthesis about 4 minutes, floorplan
to placement 14, the clock tree 7 and its repair 29, the global route with its repair 38,
detailed routing 38 (15.7 GB), finish 4, the ECO round 41, its routing from the guides 38
(15.4 GB), the threshold swap 15, then the GDS, the views and the full sign-off run (about
56 minutes on 4 cores): about 5 hours in all for one ECO round. The stages did not run in
one unbroken make (see Status).

## Using the repository

You need the tools of this machine image: the installed `signoff` command (the project's
sign-off; only SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, OpenROAD, OpenSTA, Yosys with read_slang, Verilator and Icarus Verilog.
`make model` also needs Debian's `rumur`. Everything is rebuilt from the committed files
under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | the testbench's twelve runs in Verilator (`BI_DEPTH=N bash tb/run_bench.sh` builds it at another depth) |
| `make model` | model-checks the two Murphi protocol models |
| `make platform`, `make synth`, `make place` | the seven-metal platform, synthesis, and the project's stages to placement |
| `make grt`, `make route`, `make final` | global route, detailed route, and the ECO rounds (two, set in `flow/scripts/eco_rounds.tcl`) with the threshold swap |
| `make signoff` | every stage to GDS, the hand-off views, the full `signoff run`, then the project's own checks (clock skew, SLVT share, cell count, scan shift, four-state reset) |
| `make views` | GDS, abstract LEF, Liberty at SS and FF (one corner a session), netlist, SPEF and SDC |
| `make view-check` | the hand-off timing models against the block's own port timing, and the clock latency and skew at the port registers, one corner and one port group a session (`make -j4` runs four side by side) |
| `make pictures`, `make pin-table` | the layout pictures, and the pin order and feed points for the integration notes |
| `make integration-tables RUN=r COMMIT=c` | the integration notes' tables of the final database (pin order, feed points, IR drop, clock latency, models against the block), in `build/pnr/integration_tables.rst`; `INTEGRATION_DOC=doc/integration.rst` also puts them into the notes |
| `make pnr-groute`, `make pnr-ir` | a global-route estimate of the placed design, and the flow's own IR estimate |
| `make scan-shift`, `make xcheck-netlist` | the scan shift simulation and the four-state reset check (`GLS_DB=` names the database) |

The documents are in `doc/`: the specification, the interface, the design review, the
protocol models, the test plan and the integration notes. The runs table and run records are
in `runs/`.
