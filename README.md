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

**Status: SIGNOFF PASS on the current layout, r23; not yet reproduced by one `make
signoff` from a clean checkout, and four of the project's own targets miss.** The full
`signoff run` on r23's GDS at ab1bfee (run `r23_pass`) ended `SIGNOFF PASS laager_bie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Sign-off
extracts parasitics with the seven-metal rules that the platform script derives from the
kit's, as the flow does (`signoff/laager_bie.toml`, corners). Setup is met by 2.0 ps at SS
and hold by 1.8 ps at FF, and the worst slew pin is 0.6 ps under its limit: thin margins.
Static IR drop is 2.79% (VDD) and 2.62% (VSS) at 63.4 mW. The project's own checks on r23:
scan shift 8 of 8 chains, four-state reset 23 of 23, SLVT 10.6%; the placed cell count
(102,573 against the plan's 50,000), the own vectorless IR estimate, the mclk clock skew
(44.3 ps at FF after the tree, 103.2 ps routed, against the project's 40 ps) and the grid's track shares miss, each in a pending
row of `signoff/pending`.

r23 was made one round at a time: r14's flow to the first ECO round, rounds 2 to 4 with the
scripts of their day on the database of the round before (r15, r17, r19), the threshold swap
(r20, then r21 on the seven-metal rules), and a fifth ECO round with the swap after it
(r23, `runs/r23_eco_round5.rst`). `make` runs the same stages in a row (five ECO rounds,
then the swap), but a clean run of it has not yet reached the end: run r22
(`runs/r22_clean_rebuild.rst`) follows the four-round flow of eed0df1 and had routed its
first round and repaired its second. So `make` is not yet shown to rebuild a passing
design. The RTL is frozen at e88c3e5.

The picture above is r23's routed layout (`6_final`, drawn by `flow/scripts/layout_image.py`).
The hand-off views (timing models for SS and FF, one corner a session, the abstract LEF,
the netlist, the GDS and the SDC) were written from r23's final database by
`flow/scripts/views.tcl`, the script of `make views`; they are build results, not committed.

## Closed and open

Closed, by the runs named above: the specification, interface and review table; the two
Murphi models (`make model`: no error in 1,561,548 and 15,861,269 states); the full-size RTL
with every macro; the self-checking testbench (12 of 12 runs pass, and `signoff` passes
design, bench, coverage and mutants); the seven-metal platform; the SDC of both modes;
synthesis and the placement stages, with `signoff run --early` and the floorplan and scan
check (119 items, with the grid's track shares as 3 listed misses) passing on the placed database; scan chains per clock domain, shifted
through every bit in simulation; the four-state reset check on RTL and netlist; clock trees
for mclk and fclk (sign-off's clock checks pass; the project's own skew target does not, see
below); a global route with no overflow; static IR drop within 3% in sign-off (r23: 2.79%
and 2.62%); routed timing on the seven-metal rules (r23: setup +2.0 ps, hold +1.8 ps); and
the full sign-off, SIGNOFF PASS on r23's GDS (run r23_pass, ab1bfee; 29 checks pass, 5 not applicable).

RTL freeze: the RTL is frozen at e88c3e5. Its last changes came from this pass's reports and
tests: the clock-gate enables that the clock tree could not meet (r09), and a stale line
forwarded to an accelerator read behind a clean writeback (bench, bi_flows). A later RTL
change needs a reason from a report, a review or a failing test.

Open:

- Reproduction from a clean checkout. r23 was made round by round (see the status above),
  and one `make signoff` from a clean checkout has not yet reached the end. The fourth
  round's fixes are hand moves named by r17's database (the IR buffer and `out_valid`'s
  clock, listed in `flow/scripts/eco.tcl`). The names come from the clock tree, which a
  rebuild makes again (both stand in the clock tree stage's database of r14), but the
  earlier rounds of a rebuild differ from r14 to r17, so whether the moves still help there
  is not known. Run r22 (`runs/r22_clean_rebuild.rst`, the four-round flow of eed0df1):
  its placement equals r14's, its clock tree differs slightly, it routed to setup
  -211.5 ps on the flow's extraction (r14: -172.6 ps), its first round routed to -120.8 ps
  with hold -18.4 ps at FF, and its second round's repair reached -1.4 ps on the global-route
  estimate. The large early rounds lose much on routing (r22's first: -42.4 ps estimated,
  -120.8 ps routed), the small late ones little (r23's fifth: +1.8 and -1.9 ps).
- Margins. r23 meets setup by 2.0 ps and hold by 1.8 ps, and its worst slew pin
  (`_080503_/A2`) reads 319.4 ps against 320 ps at SS. Any change to the layout, the
  extraction rules or the libraries needs sign-off again.
- Extraction rules (`runs/r20_r21_seven_metal_rules.rst`). Sign-off and the flow extract
  with the derived seven-metal rules. The kit's own rules, with which sign-off passed r20
  (+4.1 ps at SS) where the derived rules read -34.8 ps, give the same resistance and 6.8%
  less capacitance on the same wiring (183.0 against 195.5 pF), up to 37% less on nets with
  no wire above M5. The derived file's tables equal the kit's where both have them, and why
  OpenRCX reads more capacitance from it has not been found. OpenRCX also reads the kit's M8
  and M9 tables with no shape on those layers (with them emptied: 167.6 pF), so which file
  is right for the seven-metal stack is open; sign-off follows the requirements' definition
  of the technology, which is also the most pessimistic of the three.
- The routed tree's skew over all mclk registers (103.2 ps at SS in r23's sign-off, 89.8 ps
  on r19's own extraction) stays far over the project's 40 ps target, while sign-off's
  port-register skew passes (46.8 ps against 62.5 ps at SS). The ECO rounds' clock moves
  and capture-delay buffers add to it on purpose; the rest builds up in the upper levels of
  a tree up to 16 buffers deep, and its cause has not been found.
- Each ECO round adds hold buffers after its clock changes: r19's repair timed a clock net
  that lost a 76 um branch on its old extraction, and 108 hold cells went in after the global
  route showed hold down to -24.0 ps at FF; whether all are needed once routed has not been
  checked. Clock nets opened by an ECO come back longer with more vias (r16).
- The hand-off views were written for r23 (one corner a session, 2 threads each) on the
  flow's own extraction (the derived rules above), with the model SDC that leaves out
  `set_driving_cell`, since the driver's delay would enter every arc: the SS session reads
  setup +2.01 ps and hold +1.12 ps, the FF session setup +250.83 ps and hold +5.67 ps.
  r20's views had read hold -7.61 ps at FF on the input port path from `acc_req_data[61]`,
  timed with no driver at the port; which of r23's changes moved that path was not traced.
  A block that uses these views at the top times its ports with its own drivers.
- The ECO's round summary (`eco: round 1 setup ... hold ...`) read the first path group's
  slack, not the worst, and printed +67.2 ps in r14 where the stage report reads -102.8 ps.
  It now takes the worst over all groups (on r13's final database: -185.1 ps, where the first
  group alone gave +113.9 ps). The script is hashed by every stage from the clock tree on,
  so r14's databases were made before the fix.
- The review of the grid change (design review, GR-1 to GR-7) found two high faults. The
  west and east feed points now lie on the die edge as M7 landings (GR-3, in r14's layout).
  The grid's margin against 3% at the specification's load (GR-1) is still open: r19 reads
  2.75% on VDD in sign-off after one buffer moved off a rail end, where r17 read 3.06%.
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
- Size. 102,573 placed cells on r23's routed database against the plan's 50,000 (pending
  row `placed_cells`); the tree, hold repair, scan and five ECO rounds add about 20,000
  cells to the 82,167 placed before the tree.
- Clock skew: after r14's tree and repair, the mclk register skew at FF is 44.3 ps against
  the project's 40 ps (pending row `clock_skew`), while every SRAM clock pin is now inside
  its window. The tree is balanced at SS only. Routed, with the ECO rounds' clock moves,
  the skew is 103.2 ps at SS (r23's sign-off), although sign-off's clocks check passes.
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
| `make signoff` | every stage to GDS (the ECO in five rounds: `make eco`, `eco-route`, `eco2`, `eco2-route` and so on to `eco5`, `eco5-route`, then the threshold swap, `final`) and the hand-off views, the full `signoff run`, then the project's own checks of the final database (clock skew, SLVT share, cell count, scan shift, four-state reset) |
| `make scan-shift`, `make xcheck-netlist` | the scan shift simulation and the four-state reset check on a database (`GLS_DB=`, the placed one by default) |

The documents are in `doc/`: the specification (`specification.rst`), the ports and registers
(`interface.rst`), the review table (`design_review.rst`), the protocol models
(`protocol_models.rst`) and the test plan (`verification.rst`). The runs table and run records
are in `runs/`.
