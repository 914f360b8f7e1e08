r16 and r17: a third ECO round on r15's routed database
=====================================================

Both runs take r15's final database (``6_final`` of r15, routed with 0 markers) as the
routed result of a second ECO round (``6_4_eco_route``) and repair it once more on the SS
and FF extraction that sign-off wrote for r15. ``make`` now runs the ECO in three rounds
(``eco_rounds`` in ``flow/scripts/backend.tcl``; stages ``6_1_eco`` to ``6_5_eco`` and
``6_final``). A ``make`` from the start runs rounds 1 and 2 with these scripts too, so it
does not repeat r14's and r15's rounds exactly.

r15's sign-off failed ``clocks`` on three register clock pins (141.3 ps against 60 ps at
TT) and left ``ir`` open at 3.054% on VDD, at ``clkbuf_5_17_0_mclk_regs`` (52.866,
180.9 um). Reading the final database there showed why that buffer, 41.3 uW in sign-off's
power, sits at the worst point: its row starts at x = 52.27 um beside ``g_bank[1]``'s
halo, and the VDD rail's first M2-M5 stack is at x = 56.71 um. The M5 strap at
52.19 to 52.59 um, which the row's start overlaps, has no stack on that rail, so the buffer
draws its current along 4 um of M1 and M2 rail from one side. The next worst drop (2.77%,
``balance_buf24231``) sits the same way at a row end 5.4 um lower.

r16: round 3 with clock buffers moved off rail ends
----------------------------------------------------

Scripts of 8a13602. ``eco.tcl`` round 3, in order:

1. Sign-off's extraction of r15 is read; the resizer's parasitics source is ``placement``.
2. 5 buffers more than 25 um off their way go back to the midpoint of driver and loads.
3. 23 logic cells on the worst setup paths go to their SLVT twins.
4. The three registers whose clock pin reads over 60 ps at SS on the extraction
   (``u_host_port.u_req.out_valid`` 113.6 ps, ``u_host_port.u_rwd.out_valid`` 106.4 ps,
   ``u_host_tracker.replay_addr[3]`` 163.2 ps) get a BUFx4f clock buffer of their own,
   next to the register.
5. The launch-clock step (one buffer up) moved no register: the one failing startpoint that
   it looked at, ``u_bi_tracker.ard_addr[7]``, has 151.9 ps of slew at its leaf buffer's
   input, over the step's 50 ps limit.
6. ``repair_design`` (1 net), ``repair_timing`` (setup, then 380 hold buffers) and the scan
   hold cells.
7. After the repair, 72 tree buffers (BUFx12f) that stood more than 2.4 um from the nearest
   stack of their rails moved at most 3.66 um along their row, to between a VDD and a VSS
   stack.

The round's repair reached -63.1 ps (54 endpoints, TNS -1,885 ps) at SS from -66.6 ps
(54, -1,708 ps), hold +1.7 ps at FF. 527 cells were new or resized, 399 changed only their
threshold flavour, and 1,000 nets were opened.

The round's global route left two of the three new clock-pin nets without guides (buffer and
register in one gcell), so ``grt::have_routes`` was false and ``eco_route.tcl`` stopped at
once. The step that gives such nets local guides (``guide_local_nets`` in
``flow/scripts/backend.tcl``, called by ``eco.tcl`` after the global route) was written
then and run once by hand on the written ``6_5_eco`` database; r17 runs it inside the
stage.

The routing (1,496 nets with the scan-enable nets) reached 0 markers at the 7th
iteration; detailed routing took 50 min 0 s on 8 threads with a peak of 36.6 GB:

.. code-block:: text

   13880  1413  761  42  4  4  0

On the stage's own extraction the result was far worse than r15's:

.. list-table::
   :header-rows: 1

   * - Figure (own extraction)
     - r15 ``6_final``
     - r16 ``6_final``
   * - mclk setup WNS / TNS at SS (ps)
     - -98.2 / -4,063 (104)
     - -159.3 / -14,326 (301)
   * - mclk hold WNS at FF (ps)
     - +1.8
     - -66.2 (595)
   * - mclk register skew SS / FF (ps)
     - 92.2 / 82.5
     - 134.5 / 110.0

The worst hold path ran into ``u_bi_tracker.g_line[13].value[21]``, whose clock passed
``clkbuf_leaf_4_mclk`` 125.7 ps after its input at FF. That buffer did not move, but its
input net did change: ``clknet_2_0_0_mclk`` (8 pins, driven by ``balance_buf24207``) was
opened because ``clkbuf_leaf_2_mclk`` on it moved, and came back 321 um long with 191 vias
against 272 um with 73 vias in r15 (188 against 90 um on M5, 8 against 66 um on M3). The
slew at ``clkbuf_leaf_4_mclk``'s input went from 153.0 to 317.8 ps. 110 clock nets were
opened in the round, most of them by the moves. r16 was not taken to sign-off, and the
rail-end moves are out of the scripts (7c1589a); the IR hotspot needs a change at the
supply grid instead.

r17: round 3 without the moves
------------------------------

Scripts of 7c1589a (the run's copy named four rounds, so its routing wrote
``6_6_eco_route``, copied to ``6_final`` for sign-off; the scripts had no other
difference but the capture-delay step, which is off in both). Steps 1 to 6 as in r16, with
the same result: -63.1 ps (54 endpoints), hold +1.7 ps at FF; 455 cells new or resized,
399 threshold swaps only, 896 nets opened; the two local nets got their guides in the
stage.

A capture-clock step (a small clock buffer in front of failing endpoint registers whose
launched paths and input hold have room) was written for this round. Its first attempt
stopped the stage with a segmentation fault (a timing path read after a later query had
freed it). Mended, it was tried on r15's database with sign-off's extraction without
routing: every failing endpoint had 300 to 960 ps of slack on the paths it launches but
only 9 to 25 ps of hold at its inputs, scan inputs among them, against the step's 25 ps
margin, so it would move none. It stays off.

Routing of r17
~~~~~~~~~~~~~~

``eco_route.tcl`` routed the 896 opened nets and the 496 scan-enable nets in one attempt (no
DRT-1231) and reached 0 markers at the 7th iteration; detailed routing took 44 min 46 s on
8 threads with a peak of 35.6 GB:

.. code-block:: text

   12679  1419  705  18  4  4  0

The three upper-level nets that lost a register to its new clock buffer came back about as
long as before with more vias (``clknet_5_16_0_mclk_regs`` 156.9 um and 74 vias to
148.0 um and 127, ``clknet_5_17_0`` 117.6 um and 74 to 117.3 um and 76, ``clknet_5_21_0``
93.1 um and 77 to 92.8 um and 101).

.. list-table:: On each stage's own extraction (OpenRCX)
   :header-rows: 1

   * - Figure
     - r15 ``6_final``
     - r16 ``6_final``
     - r17 ``6_final``
   * - mclk setup WNS / TNS at SS (ps)
     - -98.2 / -4,063 (104)
     - -159.3 / -14,326 (301)
     - -91.3 / -4,204 (117)
   * - mclk hold WNS at FF (ps)
     - +1.8
     - -66.2 (595)
     - -5.8 (1)
   * - Scan-shift hold at FF (ps)
     - +6.0
     - +4.5
     - +7.7
   * - mclk register skew SS / FF (ps)
     - 92.2 / 82.5
     - 134.5 / 110.0
     - 89.5 / 83.0
   * - Router markers
     - 0
     - 0
     - 0

``6_final.gds`` was streamed with 0 errors and no shape on M8, M9, V7 or V8. The routed
layout is ``layout_routed.png`` (r17). The project's own checks on r17's ``6_final``, run by
hand: the scan shift simulation passes all 8 chains (``scan_shift.py``), the four-state
reset check passes 23 of 23 control outputs (``xcheck_reset.py``), the SLVT share is 10.1%
(pass), and the placed-cell count of 102,149 fails against the plan's 50,000 (pending row
``placed_cells``). Hand-off views were written from it, one corner a session, with the
model SDC: SS worst setup -91.30 ps, hold +13.40 ps; FF worst setup +267.47 ps, hold
-7.50 ps (on the views' own extraction). The FF hold miss is the input port path from
``acc_req_data[37]`` to ``u_accel_port.u_req.out_data[38]``, timed with no driver at the
port (the model SDC leaves out ``set_driving_cell``), as in r13's and r15's views.

Sign-off of r17
~~~~~~~~~~~~~~~

``signoff run signoff/laager_bie.toml -j 12 --record --out build/signoff/r17_final`` on
r17's ``6_final``, with the pending rows of r15 less the two for ``clocks`` and
``electrical``, ran for about 66 minutes and ended:

.. code-block:: text

   SIGNOFF OPEN laager_bie (not signed off): 26 passed; open: ir, slack; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv`` (27 figures).

.. list-table::
   :header-rows: 1

   * - Check
     - r15 ``6_final``
     - r17 ``6_final``
   * - slack
     - open: setup -66.6 ps (54 endpoints, 1.708 ns in all); hold met
     - open: setup -66.1 ps (58 endpoints, 1.69 ns in all, worst from
       ``u_host_port.u_req.out_valid`` to ``u_host_lane.late_idx[5][4]``); hold -4.0 ps at FF
       on one scan input (``u_bi_tracker.ard_addr[7]`` to
       ``u_host_port.u_req.out_data[18]/SI``), func and shift
   * - clocks
     - **fail**: 3 register clock pins over 60 ps at TT (worst 141.3 ps)
     - pass: worst register clock pin 49.11 ps at TT
       (``u_accel_lane.g_queue[0].value[53]``)
   * - electrical
     - open: 5 slew pins at SS (worst 0.377 ns)
     - pass: worst slew 0.3147 ns at SS (``_080503_/A2``), worst capacitance 12.07 fF
   * - ir
     - open: VDD 3.054%, VSS passes, 63.1 mW
     - open: VDD 3.060% (21.4 mV at ``clkbuf_5_17_0_mclk_regs``), VSS 2.978%, 63.1 mW
   * - rtl
     - pass
     - pass: 1,380 of 1,380 outputs and 13,408 of 14,447 registers' next states proved
       equal to the RTL; no difference in 64 random runs of 20,000 cycles
   * - routing, drc, lvs, equiv, gatesim, crossings, structure, grid, macros, power,
       corners, parasitics, placement, size, design, bench, coverage, mutants, sdc,
       constrained, exceptions, goals, lock
     - pass
     - pass

Of the 58 failing endpoints, the worst path into 38 starts at
``u_host_port.u_req.out_valid``, 15 at ``u_bi_tracker.g_line[21].value[26]`` and 4 at
``u_bi_tracker.kind[30][1]``; one is the input port ``cxl_s2m_bisnp_ready``.
``u_host_port.u_req.out_valid`` now takes its clock through ``clock_pin_buf38718`` at
431.3 ps, against 365.7 ps at ``u_host_lane.late_idx[5][4]``; in r15 it was the third
startpoint, with its worst endpoint at -39.3 ps. The buffer stands next to the register,
75 um from ``balance_buf24231``, the driver of its input net. ``u_host_port.u_req.out_data[31]``,
r15's worst startpoint, launches no failing path now. The hold miss is at a scan input
that the round's own extraction showed at -5.8 ps at FF and its repair had met on the
estimates; the ECO's scan hold cells act on its estimates only.

What next
---------

- The launch of ``u_host_port.u_req.out_valid``: a clock from a nearer branch of the
  register tree, or the register placed nearer its clock, instead of a buffer at the end of
  a 75 um branch.
- The capture-clock step with a hold check on the functional inputs alone (scan inputs get
  their own hold cells), tried on r17's database.
- One hold cell at ``u_host_port.u_req.out_data[18]/SI``.
- The IR hotspot: a rail stack at the first M5 strap of the rows that start beside a macro
  halo, in the supply grid of a new layout.
- Each round inserts about 400 hold buffers after clock changes that it times on placement
  estimates of the changed clock nets; whether they are needed once routed has not been
  checked.

Each of these is a further ECO round (about 15 minutes of repair, 45 to 50 of routing and
66 of sign-off) or a new layout; none was started in this pass.
