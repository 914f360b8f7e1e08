r11: routed pass and first sign-off run on it
=============================================

The layout of r10 (RTL e88c3e5) was taken on from its global route. Detailed routing ran from
``droute.tcl`` with ten iterations at most and 8 threads. The first attempt was killed by the
kernel's OOM killer in its first iteration, because another job on the machine took 19 GB
next to the router's 30 GB. The second attempt converged.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Violations
     - 46,024
     - 14,192
     - 13,471
     - 1,496
     - 337
     - 135
     - 97
     - 62
     - 60
     - 56

The 56 markers left are all on M3, each between a signal net and VDD or VSS (32 metal
spacing, 23 shorts, 1 corner spacing), at the M3 landings of the grid's via stacks. Antenna
check: 0 violations. Peak memory 36.7 GB.

Finishing and timing on the routed parasitics
---------------------------------------------

The finishing stage was first killed at 49 GB, because a fresh ``drt::check_drc`` loaded the
router next to the extracted parasitics. It now counts the router's last markers. On the
extracted database (``5_3_finish``):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (r10)
     - Routed, 5_3_finish
     - After ECO repair, 6_1_eco (old parasitics)
   * - mclk setup WNS / TNS (SS)
     - -45.6 / -1,088 ps
     - -162.6 / -21,078 ps (505)
     - -78.0 / -9,566 ps (331)
   * - mclk hold WNS (FF)
     - -36.2 ps (890)
     - -33.5 ps (896)
     - 0.0 ps
   * - mclk skew SS / FF
     - 32.3 / 37.7 ps
     - 72.3 / 61.9 ps
     -
   * - Instances
     - 101,864
     - 105,127 with the ECO's cells
     -

The worst routed path runs from ``u_host_port.u_req.out_valid`` through 28 levels to
``u_host_lane.late_idx[1][2]`` (1,313 ps of data), with its capture clock 64 ps earlier than
its launch clock. The tree was balanced on an M5 wire estimate, and on routed parasitics its
skew doubled.

ECO
---

``eco.tcl`` ran one repair round on the routed database with its SPEF, then gave each SI pin
that still missed hold a delay cell (52 in one round), and opened 8,046 nets: those of 3,850
new or resized cells and 53 nets of the router's markers. Its routing session stopped in the
first iteration::

   [ERROR DRT-1231] Pin u_bi_tracker.g_line\[4\].value\[31\]$_DFF_P_/SE does not have access point

The pin's cell and net were not touched by the ECO. No final database was written, so the
sign-off run below is on ``5_3_finish``, the routed database ahead of the ECO.

Sign-off
--------

``signoff run signoff/laager_bie.toml -D stage=5_3_finish -j 12`` was started on the
routed GDS of ``5_3_finish`` (streamed by ``gds.py``, 0 errors, no shape on M8, M9, V7 or V8).
Ahead of it, the logic checks were run on the clock-tree database. They found 6 constant
outputs, 36 unread inputs and a crossing named by a net in place of its register, and those
are now listed with reasons (structure and crossings pass). The ``rtl`` check failed, with
10,375 of 14,090 next states different, because synthesis renamed the registers of unpacked
arrays (``u_crossbar.s5_lane[7][0]`` became ``s5_lane[0][7]``-style names with another
meaning) and recoded state machines. With the RTL's names kept in synthesis, ``rtl`` and
``equiv`` pass on an unplaced netlist; that change waits for the next layout. ``gatesim``
passed on the synthesized netlist and on the clock-tree netlist (24 of 24 items).

The run was started again in full on the same database and GDS, with the configuration of
11e9bac (the power workload named as a bench run), and finished in 3,321 s with 12 jobs
(``-j 12``; the routing check's tiled rule check and the timing audits take most of it).

Verdict: ``SIGNOFF FAIL laager_bie (not signed off): 21 passed; failed: ir, clocks, record;
open: rtl, routing, lvs, slack, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, bench, design, crossings, equiv, coverage, grid, placement, mutants, gatesim, macros, power, parasitics, corners, drc, exceptions, constrained, sdc, goals
     - pass
   * - ir
     - the drop itself passes: 2.64% on VDD and 2.53% on VSS against 3% (static, over the
       242 M7 pin shapes of each rail), at 62.0 mW; the check fails only because the pending
       row ``laager_bie:ir`` has nothing under it, and the row is removed
   * - clocks
     - every clock item passes; the check fails only on the stale pending row
       ``laager_bie:clocks``, which is removed
   * - record
     - error: ``runs/signoff.csv`` has no row for the design; a run with ``--record`` has not
       been made yet
   * - routing
     - open: the router's 56 M3 markers again (32 metal spacing, 23 shorts, 1 corner spacing),
       each a signal against a VDD or VSS via-stack landing
   * - lvs
     - open: 2 shorts, VDD to _004041_, _006943_, _022452_ and VSS to _022106_, _023685_, _025753_
   * - slack
     - open: setup func SS -133.6 ps (377 of 30,124 endpoints, 13.58 ns in all), from
       ``u_host_port.u_req.out_valid`` to ``u_host_lane.late_idx[1][2]``; hold FF -31.1 ps
       (856 endpoints), TT -23.1 ps (339), SS -10.4 ps (43, from ``scan_in[0]``), in both modes
   * - electrical
     - open: 31 pins over the 0.32 ns slew limit at SS (worst ``_074521_/A1``, 0.403 ns) in
       both modes; 10 scan ports meet logic without a buffer (scan_in[0], scan_in[7],
       scan_out[0] to scan_out[7])
   * - rtl
     - open: 10,375 of 14,090 next states, 52 of 1,485 macro inputs and one output
       (acc_rsp_opcode[0]) differ, because synthesis renamed the registers of unpacked arrays
       and recoded state machines, so registers pair with the wrong RTL registers
   * - frozen, rebuilt, antenna, levels, faults
     - not applicable (nothing frozen or rebuilt, no antenna rules in the kit, no hardened
       block, no fault listed)

Figures that the run printed: power 61.993 mW, cell area 13,376 um2, core area 45,473 um2,
die area 49,059 um2, wire length 948,000 um, 79,516 synthesized cells.

Worst paths, routing density and IR drop
----------------------------------------

From the full run's timing reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - setup, func, SS
     - ``u_host_port.u_req.out_valid`` (clock at 405.1 ps)
     - ``u_host_lane.late_idx[1][2]`` (clock at 341.1 ps after the period)
     - -133.6
   * - hold, func, FF
     - ``u_host_port.u_rwd.g_store.g_entry[0].value[176]``
     - ``u_host_port.cxl_s2m_bisnp_addr[18]``, pin SI
     - -31.1
   * - hold, shift, SS
     - ``scan_in[0]``
     - ``u_host_tracker.g_line[6].value[29]``, pin SI
     - -10.4

The setup path's capture clock arrives 64 ps ahead of its launch clock, so skew takes half
of the miss. The hold misses are scan inputs in the functional mode, behind clock gates
whose branches arrive later than the free-running registers that feed them.

``r11_routing_density.png`` shows the routed wire length of each 5 um tile over the track
length that the tile offers, the highest of M2 to M7, from dark blue (0%) to red (100%).
It and the IR maps were drawn by ``scripts/route_maps.py`` from ``5_3_finish.def`` and
from sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of this run:

.. code-block:: text

   layer     wire um    mean     p99     max
   M2         122245    9.4%   28.6%   32.2%
   M3         250525   18.0%   49.3%   52.6%
   M4         178588   17.4%   63.5%   67.0%
   M5         178367   17.2%   53.6%   55.2%
   M6         150466   19.4%   51.6%   61.8%
   M7          67813    8.6%   40.0%   44.0%

The busiest tiles are on M4 north-west of the banks, at (30 to 55, 195 to 240) um, up to
67%. The figure leaves out vias and the tracks that straps and macros block, so tiles next
to them read low.

``r11_ir_vdd.png`` and ``r11_ir_vss.png`` show the worst drop in each 2 um tile, from 0
(dark blue) to the worst drop (red). The worst is 18.48 mV on VDD (2.64% of 0.7 V) at
(85.3, 129.1) um, in the channel between the two middle bank columns, and 17.73 mV on VSS
(2.53%) at the same place. No tile is over 3%.

The routed layout picture is ``layout_routed.png`` (from ``5_3_finish.def``, streamed by
``layout_image.py``).

Not run in this pass: the ECO's routing, the hand-off views, the scan shift simulation and
the four-state check on the routed netlist.
