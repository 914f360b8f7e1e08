r15: a second ECO round on r14's routed ECO database
====================================================

Run r15 takes r14's ECO database (``6_final`` of r14, routed with 0 markers; sign-off
setup -161.3 ps at SS on 243 endpoints) as the routed result of a first ECO round
(``6_2_eco_route``), and repairs it once more with the ECO scripts of f2718ae: ``make``
now runs the ECO in two rounds (``6_1_eco``, ``6_2_eco_route``, ``6_3_eco``, ``6_final``).
Round 2 read sign-off's extraction of r14's final database (its SS and FF SPEF, placed
where ``eco_signoff_dir`` points). A ``make`` from the start runs round 1 with these
scripts too, so it does not repeat r14's first round exactly.

What the reports showed
-----------------------

Three readings of r14's own logs and databases decided the round.

- The first round's resizer ran without a parasitics source. Both ``repair_design`` and
  ``repair_timing`` warned ``EST-0027 no estimated parasitics. Using wire load models``,
  so every net that they changed was timed with no wire. On the worst path, from
  ``u_host_port.u_rwd.out_valid`` to ``u_status.stale_count[11]``, a wire buffer that
  ``repair_design`` had added (``wire33714``) then drove 54 fF and reached the next cell
  196 ps later. The repair's -102.8 ps came back as -185.6 ps once routed.
- Of the 243 failing endpoints, the worst path into each started at one of only four
  registers: ``u_host_port.u_rwd.out_valid`` (115 endpoints), ``u_host_port.u_req.out_data``
  (29), ``g_bank[6].u_bank.s6_set[0]`` (24) and ``u_host_tracker.replay_addr[3]`` (20). The
  first one's clock came 54 ps after the capturing registers' (0.4227 against
  0.3687 ns, late), while its own D input had +252.6 ps.
- 119 signal buffers stood more than 25 um off the way between their driver and their
  loads, most of them wire buffers of the first round legalized onto a macro's edge.
  ``wire33713`` on the worst path sat at 59.6, 124.7 um, between a driver at 7.1,
  216.3 um and loads at about 12, 154 um: 153.6 um out of the way.

Tree and routed clock arrivals were compared as well (each register's SS arrival, midway
between early and late, on ``4_cts`` with placement estimates and on ``5_3_finish`` with
its extraction). The routed arrivals fell into two groups, one 20 to 30 ps earlier than
the tree's estimate (about 7,300 registers) and one within 10 ps (about 6,500), while the
wire delay of each leaf net changed by under 1 ps on average: the difference builds up in
the upper levels of a tree that is up to 16 buffers deep. Routed skew was 70.9 ps against
31.5 ps after the tree. No change was made from this reading in r15.

The round
---------

``eco.tcl`` round 2, in order (each step is commented in the script):

1. Sign-off's extraction is read, and the resizer is given ``placement`` as its parasitics
   source, so it estimates every net that it changes from its Steiner tree. With
   ``detailed_routing`` as the source it stopped in ``repair_design`` (RSZ-0074, a guide
   that reached 1 of a net's 4 pins).
2. 121 buffers more than 25 um off their way go to the midpoint between driver and loads,
   to be legalized with the new cells.
3. 526 logic cells on the worst path into each endpoint within 5 ps of failing go to their
   SLVT twins (same footprint and pins, no new wiring).
4. In four rounds, 20 registers that launch the worst paths take their clock from the
   input of their leaf buffer instead of its output (one buffer up the same branch, so
   gating and sense stay), where their own D input keeps 20 ps after the step. 27 clock
   nets are opened for that.
5. ``repair_design``, ``repair_timing`` (40 iterations; with 100 it stopped twice between
   the 50th and 60th in the incremental global route, GRT-0703), hold repair and the scan
   hold cells, as in round 1.
6. Only new, resized and moved cells are legalized; a cell that only changed its threshold
   flavour keeps its wiring and stays off the reroute list.

.. list-table:: Round 2 on sign-off's extraction (the round's own report, ahead of routing)
   :header-rows: 1

   * - Figure
     - start
     - steps 1, 3, 5 only
     - steps 1, 3, 4, 5
     - every step (the run)
   * - mclk setup WNS / TNS at SS (ps)
     - -161.3 / -10,066 (243)
     - -132.7 / -4,403 (90)
     - -99.6 / -2,301 (59)
     - -46.4 / -666 (34)
   * - mclk hold WNS at FF (ps)
     - -1.5 (3)
     - +7.0
     - +7.0
     - +6.2
   * - mclk register arrival SS, earliest to latest (ps)
     - 374.4 to 440.7
     - 374.4 to 440.7
     - 316.2 to 440.7
     - 316.2 to 440.7
   * - cells changed / threshold swaps only / nets opened
     -
     - 425 / 1,033 / 856
     - 536 / 950 / 1,102
     - 567 / 829 / 1,147

The two trial columns were runs of the same round stopped before routing while the steps
were added; their databases were not routed. The earliest arrival of 316.2 ps is a moved
register timed at its new driver's output with no wire, since the moved pin is not in the
extraction; routing adds a short branch back to it.

Routing of round 2
------------------

``eco_route.tcl`` (round 2) stopped once with DRT-1231 on the SI pin of
``u_bi_tracker.g_line[6].value[20]``, which the round had not touched; the retry opened that
pin's net as well (1,644 nets in all, the 496 scan-enable nets included) and reached 0
markers at the 7th iteration, in 44 min 36 s on 8 threads with a peak of 35.2 GB:

.. code-block:: text

   17794  1798  973  17  9  9  0

.. list-table:: On each stage's own extraction (OpenRCX)
   :header-rows: 1

   * - Figure
     - r14 ``6_final``
     - r15 ``6_final``
   * - mclk setup WNS / TNS at SS (ps)
     - -185.6 / -17,340 (344)
     - -98.2 / -4,063 (104)
   * - mclk hold WNS at FF (ps)
     - -2.5 (2)
     - +1.8
   * - Scan-shift hold at FF (ps)
     - +7.9
     - +6.0
   * - mclk register skew SS / FF (ps)
     - 72.4 / 74.9
     - 92.2 / 82.5
   * - Router markers
     - 0
     - 0

The routed setup came back 52 ps from the round's -46.4 ps, against 83 ps in round 1, on
an extraction that read 24 ps worse than sign-off's on r14. The worst path now starts at
``u_host_port.u_req.out_data[31]`` (clock at 448.6 ps, late, through the request queue's
head-register clock gate) and ends at ``u_host_tracker.free_count[3]`` (clock at
371.7 ps): 77 ps of the 98 are the clocks' difference. That register was not among the 20
moved, since the four rounds stopped while it still had +359 ps at its D input. The
skew figure grew with the moved registers, which are now the earliest sinks by design.

``6_final.gds`` was streamed with 0 errors and no shape on M8, M9, V7 or V8. The routed
layout is ``layout_routed.png``. The project's own checks on ``6_final``: SLVT share 9.8%
(pass), placed cells 101,709 (fail, pending row ``placed_cells``).

Sign-off
--------

``signoff run signoff/laager_bie.toml -j 12 --record --out build/signoff/r15_final`` on r15's
``6_final``, with the pending rows of f2718ae, ran for about 66 minutes (its last check ended at
3,977 s) and ended:

.. code-block:: text

   SIGNOFF FAIL laager_bie (not signed off): 24 passed; failed: clocks; open: ir, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv`` (27 figures).

.. list-table::
   :header-rows: 1

   * - Check
     - r14 ``6_final``
     - r15 ``6_final``
   * - slack
     - open: setup -161.3 ps (243 endpoints, 10.06 ns in all); hold -1.5 ps (1)
     - open: setup -66.6 ps (54 endpoints, 1.708 ns in all, from
       ``u_host_port.u_req.out_data[31]`` to ``u_host_tracker.free_count[3]``, launch clock
       433.5 ps against capture 362.0 ps); hold met at every corner and mode
   * - electrical
     - open: 11 slew pins at SS (worst 0.325 ns), 16 at FF
     - open: 5 slew pins at SS in each mode (worst ``place18148/A``, 0.377 ns), none at FF
   * - ir
     - open: VDD 3.04%, VSS 2.96% at 63.0 mW
     - open: VDD 3.054% (21.4 mV at ``clkbuf_5_17_0_mclk_regs``), VSS passes, at 63.1 mW
   * - clocks
     - pass
     - **fail**: 3 register clock pins over the 60 ps slew limit at TT (worst
       ``u_host_tracker.replay_addr[3]/CLK``, 141.3 ps)
   * - routing, drc, lvs, rtl, equiv, gatesim, crossings, structure, grid, macros, power,
       corners, parasitics, placement, size, design, bench, coverage, mutants, sdc,
       constrained, exceptions, goals
     - pass
     - pass

The clocks failure comes from step 4. The three pins belong to registers that it moved
onto upper-level nets (``clknet_5_17_0``, ``clknet_5_16_0`` and ``clknet_5_21_0_mclk_regs``),
which drive leaf buffers spread over the area and so carry slow edges: on the stage's own
extraction at SS these three clock pins read 164.7, 120.2 and 110.2 ps, the next moved
register 59.1 ps and the other 16 under 47 ps. The step checked the data slack at the
register's input but not the slew of the net that it moved to. It needs that check (the
slew at the leaf buffer's input against the limit) before it is used again; the scripts
of f2718ae do not have it. A new pending row (``laager_bie:clocks``) lists the miss.

The project's own checks on ``6_final`` (run by hand): the scan shift simulation passes all
8 chains (``scan_shift.py``), the four-state reset check passes 23 of 23 control outputs
(``xcheck_reset.py``), the SLVT share is 9.8%, and the placed-cell count of 101,709 fails
against the plan's 50,000 (pending row ``placed_cells``).

Hand-off views were written from ``6_final``, one corner a session (``views.tcl`` with the
model SDC that leaves out ``set_driving_cell``): SS worst setup -95.03 ps, hold +12.64 ps;
FF worst setup +267.53 ps, hold -7.18 ps, on the input port path from ``acc_req_data[30]``
to ``u_accel_port.u_req.out_data[31]``, timed with no driver at the port.

After sign-off: a slew check for the clock step
-----------------------------------------------

The step now leaves a register where it is when the slew at its leaf buffer's input, at
SS, is over 50 ps (``advance_slew_limit``; sign-off's limit is 60 ps at TT). On r14's ECO
database with sign-off's extraction, the leaf buffers that the three failing registers
were moved over read 160.9, 108.7 and 103.4 ps there, so the check turns all three down,
and also the one at 51.3 ps (``clkbuf_leaf_46_mclk_regs``, whose three registers passed
sign-off at 59 ps SS); two others read 45.2 ps and under. The check came after r15, which
was made without it.

A trial of the round with the check, on r15's ``6_final`` and sign-off's extraction of it,
written to a scratch folder and not routed, moved 16 more registers (no candidate was
turned down by the slew check) and repaired setup to -21.6 ps on 14 endpoints in its own
report, with hold at +7.1 ps. It does not move the three registers of r15 that fail the
clock slew limit, since they no longer launch failing paths.

Next steps
----------

- A round that also takes back, or moves down to a leaf, the registers whose clock pins
  are over the slew limit, and then the trial above routed.
- The remaining slew pins and the IR hotspot: ``repair_design`` on sign-off's extraction
  for the first; for the second a new layout (three-cut rail stacks, or balance buffers
  smaller than BUFx12f beside the leaf buffers).
