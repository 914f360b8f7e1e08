==============================
Laager-BIE integration notes
==============================

``laager_bie`` is a hard block, closed flat on ASAP7 with a seven-metal stack. The die is
sized from the core utilization, so it changes slightly with the netlist: 176.580 x 277.830 um
in the routed layout of r11 and r13, and 176.904 x 278.370 um from r14 on. The core is set in
by about 4 um on each side.
Every signal pin is on the die edge, and the supply pins are on M7 along all four edges.
These notes give what you need to place the block in the top level. The ports and their
behaviour are given in the Laager-BIE interface document, and the design in the Laager-BIE
specification.

Hand-off views
==============

``make views`` writes the views under ``build/pnr/views`` from the finished database. The
technology script is part of the repository and derives the stack from the installed kit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``laager_bie.gds``
     - Layout, with the kit's standard-cell layouts merged. The SRAM macros are black
       boxes, because the kit ships no layout for them.
   * - ``laager_bie.lef``
     - Abstract with pins, and obstructions on every layer that the block uses
   * - ``laager_bie_SS.lib``, ``laager_bie_FF.lib``
     - Timing models at the slow corner (SS, 0.63 V, 100 C) and at the fast corner, each
       written in a session of its own
   * - ``laager_bie.v``
     - Netlist without fill cells
   * - ``laager_bie_SS.spef``, ``laager_bie_FF.spef``
     - Extracted parasitics at each corner
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/common.sdc``
     - Constraints of the functional and scan-shift modes
   * - ``flow/tech/derive_platform.py``
     - Technology script that removes M8, M9, V7 and V8 from the kit's technology LEF, RC
       data and layer set, and adds nothing

The timing models are written from a copy of the SDC without ``set_driving_cell``, so that
the driver of the block's own constraints does not enter every arc. Every macro has only a
typical timing view, so timing through a macro is an estimate at both corners.

Metal stack
===========

The block uses M1 to M7 for signals and supplies. It has no shape on M8, M9, V7 or V8, so
the top level can route over it on M8 and M9 if its own stack has them. Above the SRAM
macros only M5 to M7 are open inside the block, and M6 is the only horizontal layer there.

Pins
====

Each group of ports is spread evenly along its part of an edge, in dictionary order of the
port names, so that the bits of a bus stay in sequence (``addr[2]`` before ``addr[10]``).
Pins on the west and east edges alternate between M4 and M6, and pins on the north and south
edges are on M5. Each pin is 0.3 um deep and sits on a track of its layer. Positions are
measured from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 22 24

   * - Group
     - Edge
     - Pins
     - Span (um)
     - Pitch (um)
   * - ``cxl_*``
     - west
     - 505
     - y 139.6 to 268.0
     - 0.254
   * - ``rr_in_*``
     - west
     - 273
     - y 33.5 to 117.3
     - 0.307
   * - ``mc_*``
     - east
     - 706
     - y 139.6 to 268.0
     - 0.182
   * - ``rr_out_*``
     - east
     - 273
     - y 33.5 to 117.3
     - 0.307
   * - ``acc_*``
     - north
     - 578
     - x 8.9 to 168.6
     - 0.276
   * - ``ahb_*``
     - south
     - 106
     - x 8.9 to 78.1
     - 0.653
   * - ``mclk``, ``fclk``
     - south
     - 2
     - x 85.2 to 92.3
     - 3.549
   * - ``scan_*``, ``test_mode``, ``mrst_n``, ``frst_n``
     - south
     - 20
     - x 99.4 to 168.6
     - 3.460

The groups are placed by fractions of the edge length, so they move with the outline. The
host and memory-controller groups take 0.50 to 0.96 of the height, and the through bus 0.12
to 0.42, so that ``rr_out_*`` is level with ``rr_in_*``. Place the CXL controller to the
west, the memory controller to the east, the accelerator to the north and the AHB-Lite
fabric to the south.

The clocks enter at the middle of the south edge, under the column between the two bank
pairs, where the tree trunks run north on free lower layers. Keep the clock sources of the
top level close to that point.

Supplies
========

VDD and VSS are fed on M7 along all four edges. On the north and south edges a pin sits on
the end of every M7 strap and reaches 3.45 um into the block, over the M6 ring. On the west
and east edges a pin sits on the M7 edge strap where each M6 strap of the net joins it. The
feed-point list is written by the power-grid stage to ``build/pnr/feed_points.txt``, one
point a line (net, layer, x and y in um, at the middle of the pin), and the same points are
given to sign-off as the supply sources.

.. list-table:: Feed points
   :header-rows: 1
   :widths: 20 16 16 48

   * - Edges
     - Pitch (um)
     - Points a net
     - Rule
   * - North, south
     - 4.48
     - 39 north, 37 south
     - End of every M7 strap, and on the north edge also the ends of the two edge straps
   * - West, east
     - 5.76
     - 46 on each edge
     - Every M6 strap of the net at the edge pair

There are 168 pins on each net. Your top-level grid should reach every pin, because the
block's drop is computed with all of them held at the supply.

IR drop
-------

The block's static drop must stay within 3% of the supply on each rail, measured from its
own supply pins. In a hierarchy the drops of the levels add, so your top-level grid must
budget its own drop to the block's pins on top of the block's 3%.

The estimate on the placed database of run r02 is not within that limit. With the grid at
its track budgets (M5 9.6%, M6 14.8%, M7 19.5%), vectorless activity of 0.2 at the typical
corner (0.70 V) and the specification's macro powers, it reports 128 mW and a worst drop of
61.9 mV on VDD (8.85%) and 61.0 mV on VSS (8.71%). Fed along the edges only, this core drops
about 0.07% per mW, so the limit holds to about 43 mW. The figure rests on a default
activity, not on the workload, and on macros with only a typical view, so it is an estimate.

Clocks and resets
=================

``mclk`` (800 MHz) and ``fclk`` (500 MHz) are asynchronous to each other. The only paths
between them are the settings and status handshakes and the mclk reset level, and the
constraints bound them to one period of the faster clock without a hold check. You need not
balance the two clocks against each other at the top level.

``mrst_n`` and ``frst_n`` are active low, may be asserted asynchronously and are released
through a synchronizer of their own domain. Each must be held low for at least 20 ns. A reset
of one domain alone leaves the other running. After ``mrst_n`` rises, the mclk ports stay
not ready for at most 264 mclk cycles while the filter is swept. The through bus has no
reset. The full behaviour is given in the Laager-BIE interface document, section Resets.

In scan shift both clock ports run at 100 MHz, and ``test_mode`` high takes the reset pins
straight to the internal resets.

Port timing
===========

The budgets are those of the specification's limits. Each is the external delay at the
block's pin, for inputs and outputs, with a minimum of 0 ps for hold. The time left to the
top level is the external delay itself.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 18 30

   * - Ports
     - Edge
     - Clock
     - External (ps)
     - Inside the block (ps)
   * - ``cxl_*``
     - west
     - mclk
     - 560
     - 650
   * - ``mc_*``
     - east
     - mclk
     - 500
     - 710
   * - ``acc_*``
     - north
     - mclk
     - 625
     - 585
   * - ``ahb_*``
     - south
     - fclk
     - 1,100
     - 840
   * - ``rr_in_*``, ``rr_out_*``
     - west, east
     - fclk
     - 900
     - 1,040

``scan_en`` and ``test_mode`` take 55% of the period in the functional mode. In scan shift
every port has 2.5 ns. The constraints drive every input with ``BUFx4_ASAP7_75t_L`` and load
every output with 10 fF. Your drivers should be no weaker and your loads no larger.

Every output, ready included, comes from a register. The mclk ready inputs
(``cxl_s2m_*_ready``, ``mc_*_ready``, ``acc_rsp_ready``) drive the pop logic of their output
queues, so they must arrive by their budget like any other input.

Status
======

The routed layout of r23 is signed off: the full sign-off run on its GDS (run r23_pass)
ends SIGNOFF PASS, with setup met by 2.0 ps at the slow corner, hold by 1.8 ps at the fast
corner, and static IR drop at 2.79% at 63.4 mW. The margins are thin. The layout was made
one ECO round at a time, and a rebuild from a clean checkout has not yet been shown to reach
it. The README, under Closed and open, lists these points with the project's own targets that
the block misses (placed cells, the own IR estimate, clock skew and the grid's track shares).

The views under ``build/pnr/views`` were written from r23's final database. Read on their
own extraction with the model SDC, which leaves out the driving cell, the slow view's
session shows setup +2.01 ps and hold +1.12 ps, and the fast view's hold +5.67 ps. Give the
block's inputs a driver at least as strong as ``BUFx4_ASAP7_75t_L``, as the constraints
assume.
