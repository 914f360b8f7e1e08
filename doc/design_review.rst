=========================
Laager-BIE design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete
cases through it. Every fault below was shown with a failing case, and the plan was fixed
before the RTL was written. Findings DR-1 to DR-12 come from the first review. Findings R5-1
to R5-6 come from a second reading of the fixed plan, in which nothing was run.

Each finding names what covers it: a testbench run by its plusarg (``+test=NAME``, for
example ``+test=bi_flows``) and the case inside it, a seeded fault of the protocol models
(``make model``), a sign-off check, a run record, or a check script of the flow. Where
nothing covers a finding, the table says so and gives the reason. The reference model's
self-test (``python3 model/bie_ref.py --selftest``) holds a directed case named after the
finding (for example ``dr4_victim_distance``) wherever the outcome is a sequence of
transactions.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The accelerator reads a line that the host holds modified. The host's writeback on
       RwD is blocked by the race check behind the entry that waits for it, and so is a
       BIConflict. Deadlock, or a stale read if BIRsp comes first.
     - RwD is never blocked. A matching ``MemWr`` attaches to the entry. BIConflict goes to
       the tracker without a host-tracker entry or buffer slot.
     - ``bi_flows`` (reads and writes against S, E and modified lines, a read of a modified
       line forwarded, BIConflict with the host read blocked and with it looked up),
       ``full`` (host tracker full of blocked reads, writebacks still complete), ``model``
       (a ``MemWr`` with metavalue S during the entry, a BIRsp right after the ``MemWr``),
       message model (``BUG_BLOCK_RWD`` deadlocks)
   * - DR-2
     - high
     - 32 accelerator write lines waiting for back-invalidates fill the line buffer. Host
       writebacks find no slot, RwD stops, no back-invalidate ends.
     - Accelerator lines hold at most 30 slots. BIConflict is decoded at the RwD input and
       takes no slot.
     - ``full`` (32 accelerator writes to modified lines with ``mc_awr`` held, every host
       writeback must complete). A BIConflict while the buffer is full is not run
   * - DR-3
     - high
     - A host read every cycle and a dirty line every four cycles need 1.25 NDR messages and
       1.25 race-check lookups a cycle through a path that carries one.
     - NDR has two slots a cycle. RwD has its own lane, tracker match port and crossbar
       input.
     - ``workload`` (all three rates at 100% and 1.25 NDR messages a cycle)
   * - DR-4
     - high
     - A host miss evicts a modified victim. An accelerator read of the victim misses the
       filter, checks only the host tracker and reads stale memory, or starts a second
       back-invalidate of the line.
     - Accelerator requests also match the back-invalidate tracker, including same-cycle
       allocations and victims in flight, and wait. Waiters are released after the
       writeback is accepted.
     - ``evictions`` (reads, then writes, of every line of the set at distances 0 to 10
       after the evicting miss), ``model`` (an eviction decided from 4 cycles before to 2
       cycles after accelerator writes to the set), pipeline model
       (``BUG_NO_STAGE5_BI_MATCH``)
   * - DR-5
     - high
     - Two host misses to one set, one cycle apart. The second reads the set before the
       first's deferred write, picks the same way, and drops a line that the host holds.
     - Pending updates are forwarded by set index into stages 4 and 5 of every lane. A way
       with an update pending is never a victim.
     - ``evictions`` (one set from each pair of lanes in one cycle and one cycle apart, and
       in each bank a miss that looks up its set while the way taken two cycles ahead is
       written), ``model`` (back-to-back lookups of one set), pipeline model
       (``BUG_NO_FORWARD``)
   * - DR-6
     - high
     - Clock-gated tracker entries get no edge in a synchronous reset. A valid entry survives
       ``mrst_n``, and from an all-ones start the first back-invalidate hangs.
     - Every clock gate is open while its domain is in reset.
     - Sign-off's ``gatesim`` from all ones (passed in runs r23_pass and r32), ``reset_mclk``
       (back-invalidate right after a reset taken with entries live)
   * - DR-7
     - high
     - ``mrst_n`` alone in mid-traffic sweeps the filter while the host holds lines, and a
       late BIRsp for an old snoop ends a new entry with the same BITag. A RwD line is cut
       between its beats.
     - The host's obligation before an mclk reset is specified. BITag carries a generation.
       Messages for no live entry are dropped and counted.
     - ``reset_mclk`` (mid-traffic, a RwD line cut between beats, late BIRsp and
       BIConflict), ``reset_fclk``, ``reset_min``
   * - DR-8
     - high
     - The single-ported tracker payload macros are written every cycle and read for NDR and
       for evictions. The rates fall to 50%.
     - Host tag and opcode ride in pipeline registers. The host payload macro is read only
       for replay. Eviction entries are marked by a flop. Each macro's schedule is specified.
     - ``workload`` (rates at 100%), ``full`` (blocked requests replayed during full-rate
       traffic)
   * - DR-9
     - high
     - At one eviction a cycle, 32 entries hold only a 28-cycle BIRsp round trip, so the host
       rate measures the testbench host's latency.
     - The workload's mix, bank pattern and host are specified (BIRsp handshake 24 cycles
       after the BISnp handshake), and ``BI_DEPTH`` is derived from them.
     - ``workload``, ``rates`` (host answering after 60 cycles, 47.9% at 32 entries in run
       bench_rtl_repairs), run r26 (workload at 24 to 32 entries), the specification's
       Throughput section (workload at 24 to 32 entries on the repaired RTL, full rate at 32
       under every order of the host's BIRsps that was tried)
   * - DR-10
     - medium
     - The line-buffer port is booked at exactly 100% (two writes and two reads a line). A
       stall of ``mc_hwr`` is never recovered.
     - A beat goes straight into the ``mc_hwr`` register when it is free, so a dirty line
       normally costs at most two port cycles.
     - ``full`` (accelerator writes to host-held lines during dirty traffic, ``mc_hwr_ready``
       toggling)
   * - DR-11
     - medium
     - Host misses to new lines in one bank need a lookup and a whole-set write each, so one
       bank gives 50%. The spread workload does not show it.
     - The bank condition for full rate is specified (no bank takes more than one miss in two
       cycles).
     - ``rates`` (host misses to one bank, 50.0%)
   * - DR-12
     - medium
     - After ``mrst_n`` alone with an even number of settings writes, mclk runs on defaults
       while AHB reads the programmed value. The same after ``frst_n`` alone. A write
       during an mclk reset stalls AHB.
     - The settings word is sent again after either domain leaves reset, from a holding
       register. An AHB write never waits for the handshake.
     - ``ahb`` (settings after each reset alone, a write during an mclk reset),
       ``reset_min``
   * - R5-1
     - high
     - A host read to a line overtakes an accelerator write to it that is held at
       ``mc_awr``, and reads the old data.
     - The memory-controller port holds every request behind earlier looked-up accelerator
       writes to its line. An entry ends only after its own waiting accelerator write was
       accepted.
     - ``bi_flows`` and ``model`` (host read behind a held accelerator write), message model
       (``BUG_NO_AWR_HOLD``)
   * - R5-2
     - high
     - An eviction chooses a victim whose line already has a back-invalidate for the
       accelerator, and starts a second one.
     - The host state BI marks a way owned by an entry. It is never a victim, and it is
       cleared when the entry ends.
     - ``evictions`` (ways in state BI are not chosen, and a miss to a full set beside a
       live accelerator write entry and read entry evicts another line)
   * - R5-3
     - high
     - An accelerator read passes the host-tracker check before the host's writeback of the
       line arrives, and reads memory while the line is still in the buffer.
     - The host-tracker match is repeated at stage 5 and on release. A ``MemWr`` keeps its
       host-tracker entry until ``mc_hwr`` accepted the line.
     - ``bi_flows`` (accelerator read behind a held writeback, a held writeback against an
       accelerator read and write at every offset from -4 to 4, and an accelerator read 0
       to 20 cycles after beat 0 of a ``MemWr`` that waits in the RwD input), ``model`` (an
       accelerator read from 1 cycle before to 3 cycles after a held writeback), pipeline
       model (``BUG_NO_STAGE5_MATCH``)
   * - R5-4
     - high
     - Blocked host requests take every host-tracker entry, so a ``MemWr`` finds none, RwD
       stops and the back-invalidate that blocks them never ends.
     - Two host-tracker entries are reserved for ``MemWr``.
     - ``full`` (host reads to 30 lines under back-invalidate, of which 22 hold every
       host-tracker entry that M2S Req may take, a further M2S Req is not accepted, four
       writebacks complete, and 40 writebacks with ``mc_hwr_ready`` low, of which RwD must
       take exactly ``HOST_DEPTH`` + 1 before it waits)
   * - R5-5
     - medium
     - With a one-bit generation, a BIRsp that arrives late across two mclk resets matches a
       new entry.
     - The generation is a 7-bit count that no reset clears.
     - ``reset_mclk`` (BIRsp of one, two and three resets ago with the index of a live
       entry)
   * - R5-6
     - medium
     - The through-bus register, reset with ``frst_n``, drops beats while the reset is
       released, so the bus is not at its latency.
     - The through-bus register has no reset.
     - ``reset_fclk``, ``reset_min`` (the through bus is checked at every fclk edge of
       every run)

Changes in the RTL
==================

The RTL meets four findings in a different way from the fixed plan. These changes have had
no review of their own. The protocol models follow the plan, not these changes, so only the
bench covers them.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Id
     - Fix as built
     - Effect
     - Covered by
   * - DR-5
     - One pending write per bank, with its slot reserved from stage 5. Stage 4 forwards the
       set being written, and a lookup that read a set written in the meantime is retried.
     - Same outcome. A lookup can be refused or retried, which the bank condition for full
       rate covers.
     - ``evictions`` (the way being written is not the victim, in each bank), ``rates``
       (host misses to one bank)
   * - DR-4
     - Host lane queue entries are marked when an entry for their line is allocated after
       their race check, and parked at stage 5. The accelerator lane is retried by the set
       change instead of a same-cycle compare.
     - Same outcome, without a three-cycle window of compares.
     - ``evictions`` (distances 0 to 10), ``bi_flows`` (a host read blocked at its lookup
       in each cycle around two reads blocked at the race check)
   * - DR-10
     - Line-buffer reads have priority over writes, and every accelerator write line goes
       into the buffer.
     - Accelerator writes cost four port cycles each. The workload has no accelerator
       writes, and ``full`` runs them during dirty traffic.
     - ``full`` (accelerator writes during dirty traffic with ``mc_hwr_ready`` toggling).
       No run measures the dirty rate with accelerator writes
   * - R5-4
     - A ``MemWr`` takes any free host-tracker entry, the two reserved ones first, so the
       pair is a floor for writebacks and not their ceiling. A line goes straight to the
       ``mc_hwr`` register only while that register is empty.
     - While ``mc_hwr`` stalls, RwD takes writebacks as long as an entry and a line-buffer
       slot are free (24 at ``HOST_DEPTH`` 24), where the plan's pair took two.
     - ``full`` (40 writebacks with ``mc_hwr_ready`` low, from idle and between the beats
       of a line), run bench_rtl_repairs

Later change to the plan: the power grid
========================================

The power grid now takes more of M5, M6 and M7 than the plan's budgets of about 10%, 15%
and 20% (M5 straps 0.408 um wide at 4.32 um, M6 0.544 um at 5.76 um, M7 0.544 um at
4.48 um, with supply pins on M7 along all four edges). It was chosen from the IR study of run
r08. The change was reviewed in the same way as the plan, from the requirements, the plan, the
specification, the run records of r08 and r10, the grid script and the generated floorplan
facts, with small calculations and no tool runs. None of the fixes was in the layout of r11.
The fixes of GR-3 and GR-4 are in the grid of r12, which every later layout uses, and the
track count of GR-5 was corrected. The last column names what covers each finding now.

.. list-table::
   :header-rows: 1
   :widths: 7 8 37 26 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GR-1
     - high
     - At the specification's own accounting (26.6 mW of logic on the workload and 14.8 mW
       for the macros, 41.4 mW) the grid drops 3.12% on VDD before the clock tree, which
       is 0.528 mV per mW, so 3% holds only up to 39.8 mW. The tree adds 15 to 25%, which
       gives 3.4 to 3.6%. Gating the bank macros' clocks removes only the macro views' own
       clock power, which this accounting leaves out, so it cannot close this case.
     - Choose the grid and any load reduction against the 41.4 mW case at its worst node,
       with the tree's load taken from the clock tree database.
     - Sign-off's ``ir`` on the routed GDS of r23, with the clock tree and the macros as
       sign-off counts them: 2.79% on VDD (worst node ``balance_buf24316``) and 2.62% on
       VSS at 63.4 mW. Sign-off's ``ir`` on r32, with the thinned rail vias of r29, failed
       at 3.03% on VDD (2.58% on VSS) at 63.6 mW. The grid is back at r23's rail via pitch
       and has not been measured on a layout since. Not covered at the specification's
       macro powers alone, because no run since r08 has used them
   * - GR-2
     - medium
     - The finding that more metal barely helps (4.15% to 4.12%) rests on readings whose
       worst node is at the tracker macros, whose straps the heavier grid leaves unchanged.
       The sheet model, which matched the step from the plan's grid to the chosen one
       (29% predicted and measured), predicts 18% less drop in the cell area for the heavier
       grid. The heavier grid was never run at 41.4 mW.
     - Run the heavier grid and one between it and the chosen grid at the specification's
       load, and treat the trackers' joins locally.
     - Not covered. The r08 table was never completed (the heavier grid and a grid between
       were not run at 41.4 mW), because the grid was changed instead (GR-3, GR-4, two-cut
       rail stacks in r14) and sign-off's ``ir`` passes on it
   * - GR-3
     - high
     - The VSS feed points on the west and east edges cannot be reached on M7. The VDD ring
       strap lies outside them on M7 (x 2.212 to 2.756 um against 2.852 to 3.396 um on the
       west edge, mirrored on the east) and runs from y 2.3 to 275.6 um, past all 94 VSS
       pins. There is no layer above M7. The west and east edges carry about 54% of each
       rail's current in the sheet model, so VSS fed from the north and south alone drops
       about 1.9 times as much (an estimate). Sign-off takes the same pins as sources, so it
       does not see this.
     - Put both nets' west and east pins on the die boundary, or break the outer ring strap
       where the inner net's pins pass.
     - ``scripts/check_floorplan.py`` fails unless every VDD and VSS pin is on M7 and
       touches the die edge, on every edge. The pins are on the edge from r12 on (run r12).
       No IR run with reachable sources only was made, and no run record lists this check's
       items since r10
   * - GR-4
     - medium
     - Banks 2 and 3 each lose one VDD M4-M5 join column. The grid stage's log (PDN-0195)
       shows 218 four-cut vias removed at x 83.143 um along the banks' east edge at
       83.302 um, 109 per bank, while check_power_grid still reports VDD connected. Bank 3
       is among the worst points of r08.
     - Offset the M5 straps so that none straddles a bank edge, and stop the grid stage on
       PDN-0195.
     - The grid stage (``flow/scripts/pdn.tcl``) counts each macro's M4 pin crossings with
       M5 straps of its net and stops on any crossing without a via. The M5 offset is
       clear of the bank edges from r12 on (run r12), and sign-off's ``ir`` passes on r23
   * - GR-5
     - medium
     - The specification's formula (width plus spacing over pitch) gives 20 tracks per
       strap pair, 22.2% of M5 and M6 and 28.6% of M7, above the floorplan check's caps of
       22, 22 and 28%. The specification's table says 18 a pair, and the global route's M7
       adjustment credits about 4 more free tracks a pair than the grid leaves.
     - Correct the table and the check's count, with wide-wire spacing from the width table,
       and raise the global-route adjustments per layer.
     - The specification's track table now counts wide-wire spacing (22.0, 21.0 and 20.8
       tracks a pair), and ``scripts/check_floorplan.py`` counts the same way. The grid
       misses its budgets (24.6%, 23.2% and 29.7% on r32's placed database), which stands
       as the pending row ``grid_tracks``. The routing stage sets its adjustment per layer
   * - GR-6
     - low
     - The through bus's share of M6 (273 of 3,917 tracks, 7%) uses an old core height and
       leaves out the grid. Over the bank stack it is 13% of the free tracks, and inside the
       ``rr_`` pin window 27%.
     - State the margin per region.
     - Covered in part by run r11's routing density map (M6 at most 61.8% in a 5 um tile,
       19.4% on average). The margin per region was not stated, and the specification
       still gives the share over the whole core height
   * - GR-7
     - medium
     - The requirements share the IR limit between levels because their drops add. The
       specification gives the block the whole 3%, so any drop at the top level puts the
       cells over 3%.
     - Agree the split between block and top with the customer. The locked limit stays as
       it is.
     - Not covered. No split was agreed with the customer. The integration notes (IR drop)
       tell the top level that the drops add and that it must budget its own drop on top
       of the block's 3%

Checked without a fault: the sheet model's figures (0.294 mV per mW for the chosen grid and
0.460 for the first one), the power sums, the feed-point counts (168 pins a net), the north
and south pins (3.45 um deep, touching the edge), east-west track supply at global route
(no overflow at 31.3% on M6 and 35.0% on M5), pin access (no standard-cell or macro pin
without an access point over 317,304 pins), and the grid stage's stop on any supply shape
above M7. Pin current (about 0.6 mA a pin at 71 mW) was not judged, because the kit has no
electromigration rule.

Later change to the plan: the clock tree
========================================

The clock tree of run r27 changes the plan in four places. Each clock gate is moved to the
centre of its registers, every clock wire over 60 um is split by a buffer, the trunks are
routed on M5 to M7 and drawn at twice the minimum width where they span more than 40 um,
and the tree is built and balanced with the mean RC of M5 and M6. The change was reviewed in
the same way as the plan, from the requirements, the plan, the specification (Clocks and
resets, Clock tree, Track budgets, Timing budgets with its Stage guard bands, SRAM read path
and Port budgets), the run records of r24 and r27, the scripts that build, balance and
repair the tree (``flow/scripts/cts.tcl``, ``clock_balance.tcl``, ``cts_repair.tcl``,
``repair.tcl``, ``route_layers.tcl`` and the clock settings of ``backend.tcl``), and the
trial's stage reports and global-route measurements, with small calculations and no tool
runs. The technology LEF of the seven-metal platform and the flow's KLayout deck were read
for the width rule. The trial was not routed in detail, so every routed figure below is a
global route of every net.

.. list-table::
   :header-rows: 1
   :widths: 7 8 37 26 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CT-1
     - high
     - The specification holds the mclk skew to 40 ps at SS and FF once routed. The new
       tree meets it on the global route only before its timing repair (38.7 and 35.2 ps).
       After the repair (``4_cts``) the same route reads 51.1 ps at SS and 46.1 ps at FF.
       The run record puts this down to the host request head gate, which the repair swaps
       to SLVT. That explains the estimate (earliest register 391.8 ps), not the route. On
       the route the earliest register stays at about 401 ps (400.9 ps before the repair
       and 401.4 ps after), while the latest moves from 439.6 to 452.5 ps, which is the
       whole rise. The tree stage times every clock wire with the M5 and M6 RC (about
       15.6 ohm/um), but the global route puts over half of the clock wire on M2 and M3
       (42,798 of 74,146 um of guides, 31 to 37 ohm/um). Into 10 fF of sinks a 60 um leaf
       wire then comes 14 to 17 ps later than estimated and a 25 um one 5 to 6 ps. The
       rule that the routed skew stays within 10 ps of the stage's fails too (18.1 and
       11.0 ps at SS, 13.9 ps at FF after the repair), and the balancing runs at SS alone.
     - Keep every clock gate at its cell through the repair, for example with every
       clock-gate cell but ``ICGx1_ASAP7_75t_R`` set dont_use while ``repair_timing``
       runs. Measure the skew at both corners in the global-route stage, with the layer RC,
       and balance there before detailed routing. Stop that stage when the skew is over
       40 ps at either corner.
     - ``scripts/check_clocks.py`` on the tree stage's report (``4_cts.rpt``) at SS and FF,
       which make runs after the backend. In r32 it failed at FF (39.9 ps at SS and 42.3 ps
       at FF after the repair), and the global route read 45.8 and 28.1 ps, which stands as
       the pending row ``clock_skew``. The script is not run on the global-route report, and
       no stage stops on skew, because only the gate-cell half of the fix is made
   * - CT-2
     - high
     - The trunk rule draws M5 at 0.048 um and M6 and M7 at 0.064 um. Neither width is
       allowed. The technology LEF's width table allows 0.024, 0.12, 0.216 um and so on for
       M5, and 0.032, 0.16, 0.288 um and so on for M6 and M7. The flow's KLayout deck
       forbids an even multiple of the minimum width (M5.W.3, M6.W.3 and M7.W.3) and marks
       any widened piece shorter than 0.481 um, such as a jog between two vias. Sign-off's
       drc judges these rules, because stock blocks do not break them. A wire that wide also
       needs 0.072 um of spacing by the layer's table, so each trunk takes five M5 tracks or
       three M6 or M7 tracks where a minimum wire takes one, on layers where the grid is
       already over its budget (24.5%, 23.4% and 29.7%). No detailed route or deck has been
       run on the 123 widened trunks.
     - Drop the doubled width. Route the long trunks on M6 and M7 at the minimum width,
       whose resistance is about 60% of M5's (11.9 and 12.5 against 19.3 ohm/um), or draw
       them at the first allowed width (0.12 um on M5, 0.16 um on M6 and M7, five tracks
       each) and count those tracks in the specification's track budgets.
     - Run r32, routed with the trunks at the minimum width (9b2a231). Sign-off's ``drc``
       passed on its GDS, and its routed skew was 53.8 ps at SS and 39.5 ps at FF
   * - CT-3
     - medium
     - The balancing never moves an SRAM clock pin on purpose. ``register_arrivals`` leaves
       the macros out and ``delay_early`` skips every load without an arrival, so a macro
       is delayed only when its whole net is. In the trial the balancing delayed the
       registers by 65.4 ps on average (mean 352.8 to 418.2 ps at SS) but the clock pin of
       bank 1 by 15.6 ps, which took it from 33.0 to 82.8 ps ahead of the mean, outside the
       project's 80 ps (82.6 ps on the route, 81.8 ps after the repair). At FF, where hold is
       checked, the line buffer is clocked 11.3 ps after the mean, and the repaired stage's
       worst hold is into it (``u_accel_port.u_req.out_data[167]`` to ``wd_in[166]``,
       -27.0 ps). Its clock comes from ``balance_buf24370`` (17 loads, 88.1 fF) over
       58.2 ps of wire with 131.7 ps of slew at the pin, which on the estimate's RC into
       the macro's 25 fF is a branch of about 100 um. The macros are joined after the
       60 um split, so no macro branch is split, and the stage log gives the distance to
       the nearest leaf (24.7 um here), not to the net that is joined.
     - Join the macros after the balancing, each through a clock buffer of its own beside
       its pin, on the tree net whose arrival puts it a set lead (40 ps, say) ahead of the
       register mean at SS and not after the mean at FF. Stop the tree stage when a macro
       leaves the window at either corner.
     - ``scripts/check_clocks.py`` on ``4_cts.rpt`` at both corners, whose window (80 ps
       ahead of the register mean to 40 ps after it) does not flag a macro clocked after
       the mean at FF. Run r32 met the case (the line buffer 13.2 ps after the mean at FF,
       see below). The join after the balancing is not made
   * - CT-4
     - medium
     - The plan keeps late enables off clock gates, yet the head register of the M2S Req
       input queue is gated by one. On the balanced tree the worst setup path at SS runs
       from ``u_host_tracker.replay_state[0]`` (clock 453.9 ps) to the enable of
       ``u_host_port.u_req.g_head_gate`` (clock 293.2 ps) through 1,085.7 ps of logic,
       against an ICGx1 setup of 69.7 ps, and misses by 98.0 ps. r22's tree had the same
       endpoint at -105.1 ps with the gate beside its logic, so the move neither caused nor
       cured it. The repair meets it by the SLVT swap of CT-1, and with the gate back at
       RVT the enable keeps +12.5 ps, under the tree stage's 15 ps guard band. The budgets
       also leave out each gate's own lead. A gate's clock arrives about 110 ps (this gate)
       to 176 ps (the ``u_mc_port.u_hwr`` head gate) ahead of the register mean, and its setup
       is 69.7 ps where the race-check budget allows 40 ps. So ``mc_hwr_ready``, which pops
       a gated head, has about 460 ps inside the block where the port table gives 710 ps.
     - Give the M2S Req input queue a plain head register with an enable (``GATED`` off, as
       for the memory controller's read queues). Add the gate's lead and the ICG setup to
       every enable budget in the specification, the race check and the ready inputs that
       pop gated heads included.
     - Not covered, because the fix is open (see below). The M2S Req input queue
       (``u_host_port.u_req``) still has the queue's gated head register

Two findings are fixed in the flow since the review (9b2a231): the trunks keep the minimum
width (CT-2), and only ICGx1 in RVT may stand for a clock gate in any stage, so that no repair
swaps or resizes a gate (the first half of CT-1's fix). Balancing again at both corners on
the global route (the rest of CT-1), the SRAM clock pins' join after balancing (CT-3) and the
M2S Req head gate's enable with the gate lead in the budgets (CT-4) are open. The clean
rebuild of the current flow is their first run.

The clean rebuild (r32, ``runs/r31_r32_rebuild.rst``) met CT-3 as the review foresaw. The line
buffer was clocked 13.2 ps after the register mean at FF, its 256 data inputs each took one
more hold cell in the ECO round (705 to 1,227 hold cells in the 14 by 44 um channel at its
pin edge), and that round's routing stalled there at about 7,300 markers. The ECO now steps a
macro whose inputs miss hold one clock level up where its input setup has room (b95234e),
which moved the line buffer 83.4 ps earlier at SS on the estimate and let the round route
with 0 markers; the join at the tree stage that CT-3 asks for is still open, and the ECO's
step takes bank macros up by 47 to 77 ps where a lead of about 40 ps was planned. The same
rebuild showed that the thinned rail vias of r29 cost 0.24 points of static drop on VDD
(3.03% against 3% in sign-off, 2.79% in r23): GR-1's margin is gone at that pitch, and the
grid is back at the minimum cut pitch (698ca74), not yet measured on a layout.

The ECO's step loaded the tree above the macros: hung straight on ``balance_net26077``, a bank
macro's clock wire slowed ``clkbuf_3_3_0_mclk_regs`` by 17 ps at FF, and 130 register inputs
below it missed hold once routed (r35). A stepped macro now takes its clock through a buffer
of its own at the tap (6289350). That buffer's net is timed without wire when the step is
chosen, so in r34 the stepped macros came 10 to 31 ps later at FF once routed than the ECO's
estimate, the line buffer by 31.5 ps behind 38.6 ps of wire. The second round leaves such a
macro alone and repairs its input hold on the routed extraction (a3ad85d). Covered by r34's
routed rounds; the join at the tree stage stays open.

Checked without a fault: the gate placement (the 121 gates were legalized by at most 2.3 um
after the move, so none landed on a macro or its halo, and no enable other than CT-4's is
among the reported worst paths), gates whose registers are spread (the ``u_host_port.u_rwd``
head gate drives 319 registers at an average sink wire of 99.7 um, and they arrive within
408.1 to 422.0 ps on the repaired estimate), the insertion delay (latest 452.5 ps at SS on
the repaired route, under the clock check's 500 ps), sign-off's port-register skew (every
mclk register within 36.4 ps of the mean at SS and 33.2 ps at FF on the repaired route,
under 62.5 ps), hold at FF on registers fed by ports (worst -48.6 ps on the balanced tree,
into ``u_host_port.birsp_opcode[2]``, mended by the port hold cells, and the repaired
stage's worst hold at FF is not a port path), and the fclk tree (39.5 ps on the estimate,
41.3 ps at SS and 35.1 ps at FF routed, against 60 ps, with the through-bus register's hold
from ``rr_in_*`` mended from -34.7 to +11.5 ps at FF). The reset and test-mode behaviour of
the gates (DR-6) is unchanged, because every gate's enable still includes the inverted
domain reset and its test enable is ``scan_en``, and the move and the balancing touch only
the clock side. Every macro stays ahead of the register mean at SS (13.3 to 82.8 ps), so the
SRAM read path gains time against its budget, and none of the stage-3 paths into the macros
is among the reported worst. The global route with the width rule has no overflow (M5
37.3%, M6 35.8% and M7 18.2% used), so the extra tracks of CT-2 fit at r22's density,
although the bank channels and the ``rr_`` pin window were not checked apart. The insertion
delays move with the change (the fclk mean from 141.7 ps in r23 to about 162 ps at SS, the
mclk mean at FF from 264.3 to about 253 ps), so the integration notes must give them again
once the new tree is routed. Three points were seen that do not come from the change.
Scan-shift hold at FF after the repair is +4.6 ps (r22 +2.6 ps), short of the stage's 8 ps.
Sign-off's clock slew bar leaves macro clock pins out, so the slew of CT-3 shows only in
timing. In r22's placement the through-bus register sits at the ``rr_in_*`` pins
(``rr_in_data[242]`` reaches its register through one input buffer, with 1.2 and 0.7 fF
on the two nets),
not in the east strip that the specification gives.

Finding not taken
=================

It was proposed to lock ``cells = 50000`` in place of 100,000, because sign-off lets synthesis
hold 1.5 times the setting. The locked value stays a ceiling at twice the plan's estimate,
because synthesis settings alone move the count by half. The project's own figure of placed
cells is held to the plan's 50,000 instead, and is reported in the README.

Notes without a fault
=====================

Every ready output is driven from a register, because the north budget leaves no time for a
combinational path from an input to an output. The review estimated the static IR drop at
2.3% to 3.2% of the supply for 15 to 35 mW of logic, so the feed-point pitch is chosen from the
first power figure. The specification derives its own estimate in its section Power grid.
