==============================
Laager-BIE integration notes
==============================

``laager_bie`` is a hard block, closed flat on ASAP7's seven-metal stack (M1 to M7). It
runs on two asynchronous clocks, ``mclk`` at 800 MHz and ``fclk`` at 500 MHz. Every
signal pin is on the die edge, and the supply pins are on M7 along all four edges. The
ports and their behaviour are given in the Laager-BIE interface document, and the design in
the Laager-BIE specification. These notes give what you need to place, supply, clock and
time the block in the top level. The figures that change from build to build are collected
under Build figures at the end, and every table there names the run and the commit that
built its database.

Outline
=======

The die is a rectangle 1.6 times taller than wide. The floorplan stage sizes it from the
cell area of the netlist that it lays out, for a starting utilization of 52%, with the core
4 um inside the die on every side, so the outline follows the RTL. For the current RTL, run
r37 (commit 7934c50) gives a die of 179.118 x 286.470 um (51,312 um2) around a core of
171.126 x 278.370 um. The
table Outline under Build figures gives the die, the core and the number of pins of the
build that it names. The die has been 1.6 times taller than wide since commit d6ad4fd.
Before that commit the core, not the die, was 1.6 times taller than wide, so the layout of
run r23 has a die of 176.904 x 278.370 um (aspect 1.574).

The signal pins keep their order from build to build, and each group keeps its fraction of
its edge, so the positions scale with the edge. Take every position from the LEF of the
build that you integrate, or from the tables under Build figures, which ``make
integration-tables`` writes from the same database.

Hand-off views
==============

``make views`` writes the views under ``build/pnr/views`` from the final database
``build/pnr/6_final.odb`` and its GDS. The figures under Build figures are measured on the
same database and its views.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Content
   * - ``laager_bie.gds``
     - Layout, with the kit's standard-cell layouts merged. The SRAM macros are black
       boxes, because the kit ships no layout for them.
   * - ``laager_bie.lef``
     - Abstract with the signal and supply pins, and an obstruction of M1 to M7 over the
       whole die
   * - ``laager_bie_SS.lib``, ``laager_bie_FF.lib``
     - Timing models at the slow corner (SS, 0.63 V, 100 C) and at the fast corner, each
       written in a session of its own
   * - ``laager_bie.v``
     - Netlist without fill cells
   * - ``laager_bie_SS.spef``, ``laager_bie_FF.spef``
     - Parasitics extracted with the seven-metal rules. ASAP7 has one set of rules, so both
       files hold the same values.
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/common.sdc``
     - Constraints of the functional and scan-shift modes
   * - ``flow/tech/derive_platform.py``
     - Technology script, described below

Each timing model is written from the database, its extraction and a copy of the SDC
without ``set_driving_cell``, so that the constraints' own driver does not enter every
arc. Every macro has only a typical timing view, so timing through a macro is an estimate at
both corners. ``sdc/common.sdc`` measures the mean clock arrival with the sign-off command's
``sdc.tcl``, which it sources from ``/opt/signoff``. Your timing sessions need that file to
read the constraints.

Technology
==========

The block is built and signed off on a platform that ``flow/tech/derive_platform.py``
derives from the installed ASAP7 platform of OpenROAD-flow-scripts. Run the same script in
your own build, so that the top level and the block share one stack:

.. code-block:: text

   python3 flow/tech/derive_platform.py --kit $FLOW_HOME/platforms/asap7 --out BUILD/platform/asap7_7m
   python3 flow/tech/derive_platform.py --check --kit $FLOW_HOME/platforms/asap7 --out BUILD/platform/asap7_7m

Here BUILD is your build folder. The script reads the kit's platform folder given by
``--kit``, and ``--tech-lef`` can name another technology LEF to reduce in place of the
kit's. Without options it reads ``$FLOW_HOME/platforms/asap7`` and writes
``build/platform/asap7_7m``, which is what ``make platform`` does. The output is a copy of
the kit's platform with the files below reduced, and a ``README-generated`` that records
what was removed. The script writes it under ``--out`` with ``.tmp`` appended, checks it,
and only then gives it its name. A failed check ends with exit 1 and leaves the ``.tmp``
folder for inspection. ``--check`` runs the same checks on an existing output.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Kit file
     - What the script does to it
   * - ``lef/asap7_tech_1x_201209.lef``
     - Removes the layers V7, M8, V8 and M9, the vias VIA78, VIA89 and VIA9Pad, and the via
       rules M8_M7, M9_M8 and Pad_M9
   * - ``setRC.tcl``
     - Removes the two resistance and capacitance commands of M8 and M9
   * - ``openRoad/make_tracks.tcl``
     - Removes the two track commands of M8 and M9
   * - ``openRoad/pdn/*.tcl``
     - Removes any command that names a removed layer (none in the installed kit)
   * - ``rcx_patterns.rules``
     - Removes the 146 extraction tables that involve M8 or M9 and renumbers the remaining
       levels, so that the layer count matches the reduced LEF
   * - ``KLayout/asap7.lyt``, ``KLayout/asap7.lyp``
     - Removes GDS layers 75, 80, 85 and 90 from the layer map and the layer properties,
       and points the technology at the reduced LEF
   * - ``config.mk``
     - Points ``KLAYOUT_DRC_FILE`` at the kit's own deck
   * - Every other file
     - Copied unchanged. ``drc/`` and ``openlane/`` are not copied.

The script adds nothing. Its check holds every reduced file to the kit's file with lines
only removed, apart from the paths in the KLayout technology and ``config.mk``, and fails
on any M8, M9, V7 or V8 left in a text file or a GDS. The kit's DRC deck is used as
shipped.

Metal stack
===========

The whole device moves to the seven-metal stack, so the chip has no M8 or M9 either, and
no layer is left above the block. The abstract obstructs M1 to M7 over the whole die, so
no top-level wire crosses the block. Route the traffic between the west and east neighbours
around it.

The one signal path that crosses the block is the fabric's read-return bus. It enters on
the west edge (``rr_in_*``), passes through its register inside the block and leaves on the
east edge (``rr_out_*``) one ``fclk`` cycle later. Its budget is given under Port timing.

Pins
====

Each group of ports is spread evenly along its part of an edge, in dictionary order of the
port names, so that the bits of a bus stay in sequence (``addr[2]`` before ``addr[10]``).
Pins on the west and east edges alternate between M4 and M6, and pins on the north and south
edges are on M5. Each pin is 0.3 um deep and sits on a track of its layer. The grid's M6
straps run on to the die edge (see Supplies), so an M6 pin that would lie within two M6
pitches (0.128 um) of a strap is put on M4 at the same place. On the floorplan of the
current RTL that moves 224 of the 1,757 west and east pins, and 653 stay on M6. Positions are
measured from the south-west corner of the die. The table Pin groups under Build figures
gives the pins of each group, the centres of its first and last pin, and its pitch.

The host and memory-controller groups take 0.50 to 0.96 of the height, and the through bus
0.12 to 0.42, so that ``rr_out_*`` is level with ``rr_in_*``. Place the CXL controller to
the west, the memory controller to the east, the accelerator to the north and the AHB-Lite
fabric to the south.

The clocks enter at the middle of the south edge, under the column between the two bank
pairs, where the tree trunks run north on free lower layers. Keep the clock sources of the
top level close to that point.

Every port's position, bus by bus, is given in the pin order tables under Build figures.

Supplies
========

VDD and VSS are fed on M7 along all four edges, at the feed points of the block's grid.
The pitches are those of the grid's straps, derived in the Laager-BIE specification, section
Feed points. On the north and south edges a pin sits on the end of every M7 strap and
reaches 3.45 um into the block, over the M6 ring, so each net repeats at the M7 strap pair
pitch (4.48 um). On the west and east edges a pin is an M7 landing of 0.544 x 0.544 um at
the die edge, on the end of every M6 strap, so each net repeats at the M6 strap pair pitch
(5.76 um). The table Supply feed points under Build figures gives the pins of each edge and
net, with the centres of the first and last.

The power-grid stage also writes the list to ``build/pnr/feed_points.txt``, one point a line
(net, layer, x and y in um), and the same points are given to sign-off as the supply
sources. ``make integration-tables`` fails if that list and the supply pins of the database
disagree. The kit's deck allows no M7 shape wider than 0.64 um (M7.W.2), so each pin is
reached by an M7 wire no wider than that, abutting it from outside the die. Connect every
pin, because the block's drop is computed with all of them held at the supply.

IR drop
-------

The block's static drop is measured by sign-off from its own supply pins at the typical
corner (0.7 V), at the load that the specification holds the grid to, the workload's power
as sign-off counts it (Laager-BIE specification, section Grid load). The table Static IR drop
under Build figures gives the drop on each rail and the power in its title, read from the
sign-off report of the run. The limit of 3% per rail is shared between the levels, because
their drops add. Your grid must therefore deliver the supply to the block's pins within the
rest, with the block drawing that power through them.

The share left to the top level is small, and a rail on which the block alone reaches the
limit leaves none. If your grid cannot hold the share, the split between the levels has to be
agreed again, and a lower block share needs a denser grid in the block.

Clocks and resets
=================

``mclk`` (800 MHz) and ``fclk`` (500 MHz) are asynchronous to each other. The only paths
between them are the settings and status handshakes and the mclk reset level, and the
constraints bound them to one period of the faster clock without a hold check. You need not
balance the two clocks against each other.

Insertion delay and skew
------------------------

The table Clock latency under Build figures gives the clock latency from each clock port to
the register clock pins of the final database, with its extraction, one corner a session.
Each register is taken midway between its early and late arrival (5% derates), as sign-off
measures it, with the constraints' driver (``BUFx4_ASAP7_75t_L``) on the clock port. The port
registers of an interface are the registers that its inputs feed and those that feed its
outputs. Skew is the largest latency less the smallest. ``flow/scripts/view_check.tcl``
measures it in sessions with the functional constraints (``FUNC_SDC`` set to
``flow/constraints/func.sdc``), which ``make integration-tables`` runs.

The table Every port register of a clock gives the skew over all port registers of each
clock, and how far the farthest of them is from the mean of all registers of that clock.
That distance is sign-off's port-skew figure, which must stay within 62.5 ps for ``mclk``
and 100 ps for ``fclk``, and the sign-off report's own figure is shown beside it when the run
has been signed off. The timing models were written with an ideal edge on the clock ports,
and with that edge every latency is lower. The table Mean register clock arrival gives the
mean both ways, and the difference is the share of the driver's slower edge.

The port budgets count from the mean arrival at the block's registers, because the
constraints give every input and output delay the register nearest that mean as its
reference pin. Your tree must therefore clock the neighbours' registers at that mean after
the edge reaches the block's clock pin, which is given in the column With the constraints'
driver of the table Mean register clock arrival, at SS and at FF. Give the block's clock pins
these insertion delays when you build your tree. The final stage report measures the same
mean, and its clock lines are listed for comparison. The timing models also carry
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both clocks, written with the
ideal edge. They bound the tree, but the budgets count from the mean, so balance to the mean.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - Reset
     - Domain
     - Minimum low time
     - Behaviour
   * - ``mrst_n``
     - mclk
     - 20 ns (16 cycles)
     - Active low, may be asserted asynchronously, released through the block's own
       synchronizer. The mclk ports stay not ready for at most 264 mclk cycles after it
       rises, while the filter is swept.
   * - ``frst_n``
     - fclk
     - 20 ns (10 cycles)
     - Active low, may be asserted asynchronously, released through the block's own
       synchronizer. ``ahb_hreadyout`` is low while it is held.

The minimum covers the reset synchronizer, the register clear and one settings or status
handshake in flight. It is derived in the Laager-BIE specification, section Minimum reset
length (12.25 ns for mclk and 15.25 ns for fclk, so 20 ns leaves 4.75 ns). A reset of one
domain alone leaves the other running, and the through bus has no reset. The full behaviour
is given in the Laager-BIE interface document, section Resets. In scan shift both clock
ports run at 100 MHz, and ``test_mode`` high takes the reset pins straight to the internal
resets.

Port timing
===========

The budgets are those of the specification's limits. Each is the external delay at the
block's pin, for inputs and outputs, counted from the mean clock arrival at the block's
registers, with a minimum of 0 ps for hold. The time left inside the block is the period
less the external delay and the setup uncertainty (40 ps for mclk, 60 ps for fclk).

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

Timing models against the block
-------------------------------

``make view-check`` (``flow/scripts/view_check.tcl``) times every port of the final database
with the netlist, extraction and model SDC from which the models were written, one corner
and one port group a session, and reads the models' arcs for the same pins. The tables under
Timing models in Build figures come from these sessions. The table Worst slack in the check
sessions gives the block's worst slack in them. These sessions can read a few ps away from
sign-off, whose figures are in the table Status. In r23, hold at FF read +5.7 ps in them and
+1.8 ps in sign-off, and that difference was not traced.

The block's figures are put in the models' terms. An input's setup is the data delay from the
pin to the capturing register plus the register's setup time, less the capture clock
latency, so that it counts from the clock edge at the block's clock pin. Its hold is the
capture clock latency plus the hold time, less the earliest data delay. Neither includes
the clock uncertainty, which your constraints add. Where an input reaches several registers
or clock-gate enables, the largest requirement is taken. An output's clock-to-output is its
latest and its earliest arrival at the pin with the constraints' 10 fF load, and the
model's is its table at 10 fF.

The table Models against the block, sample ports gives both for a few ports. Over every port
with an arc, the block's figure less the model's lies in the ranges of the table Block less
model. A positive difference on setup, hold or the latest clock-to-output, and a negative one
on the earliest clock-to-output, means that the model is optimistic.

The differences have three causes. The models' setup and hold arcs carry no on-chip
variation derate, while the block is timed with 5% on every cell and wire. Each input's
difference is 5% of its underated data path and capture clock path. In r23, on
``cxl_s2m_ndr_ready`` at SS these were 508.3 ps and 363.4 ps, and 0.05 x (508.3 + 363.4) =
43.6 ps was the whole difference. Add these differences to the models' setup and hold in
your constraints, or time the boundary flat with the block's netlist and SPEF.

The models' output tables are indexed by the total capacitance of the output net, which
includes the block's own wire from its output buffer to the pin, but your tool looks them up
at the capacitance of the top-level net alone. Where an output buffer sits next to its pin,
the model agrees with the block within a few ps. The table Own wire on the outputs counts the
outputs with more than 5 fF of their own wire and gives the three with the most, with the
model read at 10 fF and at 10 fF plus that wire. In r23 the buffer of
``cxl_s2m_ndr_valid[0]`` sat 82 um inside the die, and its model read 578.6 ps at 10 fF
against 621.9 ps in the block. ``make view-check`` lists each output's own wire capacitance,
so that you can add it to your load.

Each model has one table per output arc, written from the latest arrival, so a hold check
at your receiving register sees every output later than the block can drive it. The block's
earliest arrival is ahead of the model's by the amounts in the column Clock to output,
earliest of the table Block less model. This is the largest difference, and it is unsafe.
Check hold at your receivers with the block's netlist and SPEF, or with the block's earliest
arrivals from ``make view-check``.

The arcs count from the edge at the block's clock pin and already include the block's tree,
whose mean is the ideal-edge column of the table Mean register clock arrival, in every
clock-to-output. The port budgets count from the block's mean register arrival instead, so
the models give the block's own slack only when your neighbours are clocked at the block's
mean insertion delay after its pin, as given under Clocks and resets. The models were also
written with ideal edges on the clock and input pins. With the constraints' drivers the
block's hold requirements rise and its outputs are driven later, mostly through the slower
edge on ``mclk``, as the table Block figures with ideal edges and with the constraints'
drivers shows for the sample ports. A model has one value for these arcs whatever edge you
deliver.

Some ports have no arc in either model, and the table Ports without an arc in the models
lists them. The inputs among them are not used by the logic, and the outputs are tied low.
``scan_en``, ``test_mode`` and ``scan_out[7:0]`` have no arc either, because the functional
mode holds them at 0 or gates them by ``scan_en`` and ``test_mode``, and ``make view-check``
does not compare them.

Status
======

The layout of run r23 is the last one signed off. The full sign-off run on its GDS at commit
ab1bfee (run r23_pass) ended SIGNOFF PASS, with setup met by 2.0 ps at the slow corner, hold
by 1.8 ps at the fast corner, and static IR drop at 2.79% at 63.4 mW. The run whose figures
are given under Build figures, and its own sign-off verdict, are named in the table Status
there. The README, under Closed and open, lists what is closed and what is open.

.. integration tables start
.. Written by flow/scripts/integration_tables.py from the final database of run r34 (commit a3ad85d).
.. Rerun make integration-tables instead of editing this section.

Build figures
=============

The tables in this section are written by ``flow/scripts/integration_tables.py`` (``make
integration-tables``) from the reports of the final database of run r34, built at commit
a3ad85d. Its sign-off ended SIGNOFF FAIL, failing the checks listed in the table Status, so
its figures are not signed off.

.. list-table:: Status (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Sign-off verdict
     - SIGNOFF FAIL
   * - Failing checks
     - record
   * - Sign-off worst setup slack, SS (ps)
     - 10.0
   * - Sign-off worst hold slack, FF (ps)
     - 1.2
   * - Check sessions with the functional constraints, worst setup at SS and hold at FF (ps)
     - 10.0 and -5.8

Outline and pins
----------------

.. list-table:: Outline (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die (um)
     - 175.176 x 280.260, aspect 1.600
   * - Die area (um2)
     - 49,095
   * - Core (um)
     - 167.184 x 272.160
   * - Core offset from the die corner (um)
     - 3.996, 4.050
   * - Signal pins
     - 2,463
   * - Supply pins, VDD and VSS
     - 168 and 168

.. list-table:: Pin groups (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 34 8 8 18 16 16

   * - Group
     - Edge
     - Pins
     - First to last pin (um)
     - Share of the edge
     - Pitch (um)
   * - ``cxl_*``
     - west
     - 505
     - y 140.3 to 268.9
     - 0.50 to 0.96
     - 0.255
   * - ``rr_in_*``
     - west
     - 273
     - y 33.8 to 117.6
     - 0.12 to 0.42
     - 0.308
   * - ``mc_*``
     - east
     - 706
     - y 140.2 to 268.9
     - 0.50 to 0.96
     - 0.183
   * - ``rr_out_*``
     - east
     - 273
     - y 33.8 to 117.6
     - 0.12 to 0.42
     - 0.308
   * - ``acc_*``
     - north
     - 578
     - x 8.9 to 166.3
     - 0.05 to 0.95
     - 0.273
   * - ``ahb_*``
     - south
     - 106
     - x 9.1 to 76.8
     - 0.05 to 0.44
     - 0.645
   * - ``mclk``, ``fclk``
     - south
     - 2
     - x 85.8 to 89.3
     - 0.49 to 0.51
     - 3.504
   * - ``scan_*``, ``test_mode``, ``mrst_n``, ``frst_n``
     - south
     - 20
     - x 99.8 to 164.7
     - 0.57 to 0.94
     - 3.416

.. list-table:: Supply feed points (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 10 8 8 8 10 22 12 12

   * - Edge
     - Net
     - Layer
     - Pins
     - Width (um)
     - Pitch (um)
     - First (um)
     - Last (um)
   * - North
     - VDD
     - M7
     - 37
     - 0.544
     - 4.480
     - 7.632
     - 168.912
   * - North
     - VSS
     - M7
     - 37
     - 0.544
     - 4.480
     - 6.992
     - 168.272
   * - East
     - VDD
     - M7
     - 47
     - 0.544
     - 5.760
     - 6.690
     - 271.650
   * - East
     - VSS
     - M7
     - 47
     - 0.544
     - 5.760
     - 6.050
     - 271.010
   * - South
     - VDD
     - M7
     - 37
     - 0.544
     - 4.480
     - 7.632
     - 168.912
   * - South
     - VSS
     - M7
     - 37
     - 0.544
     - 4.480
     - 6.992
     - 168.272
   * - West
     - VDD
     - M7
     - 47
     - 0.544
     - 5.760
     - 6.690
     - 271.650
   * - West
     - VSS
     - M7
     - 47
     - 0.544
     - 5.760
     - 6.050
     - 271.010

IR drop
-------

.. list-table:: Static IR drop at 63.6 mW (run r34, commit a3ad85d, sign-off report)
   :header-rows: 1
   :widths: 10 24 30 14 22

   * - Rail
     - Block
     - Worst point
     - Limit
     - Left for the top level
   * - VDD
     - 2.62% (18.3 mV)
     - ``balance_buf26200 (90.072, 126.9)``
     - 3% (21 mV)
     - 0.38 points (2.7 mV)
   * - VSS
     - 2.53% (17.7 mV)
     - ``u_bi_tracker.u_payload.u_macro (98.62, 231.696)``
     - 3% (21 mV)
     - 0.47 points (3.3 mV)

Clocks
------

.. list-table:: Clock latency in ps, min / mean / max, and skew (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 24 8 10 22 9 22 9

   * - Registers
     - Clock
     - Count
     - SS
     - SS skew
     - FF
     - FF skew
   * - All mclk registers
     - mclk
     - 13,801
     - 413.5 / 448.4 / 495.6
     - 82.2
     - 255.3 / 274.5 / 301.8
     - 46.5
   * - ``cxl_*`` port registers
     - mclk
     - 966
     - 423.0 / 453.7 / 476.3
     - 53.3
     - 260.1 / 280.3 / 291.9
     - 31.8
   * - ``mc_*`` port registers
     - mclk
     - 984
     - 424.3 / 450.3 / 476.6
     - 52.3
     - 263.9 / 277.9 / 292.2
     - 28.3
   * - ``acc_*`` port registers
     - mclk
     - 890
     - 425.1 / 455.3 / 463.5
     - 38.4
     - 260.1 / 278.2 / 286.5
     - 26.4
   * - All fclk registers
     - fclk
     - 412
     - 172.7 / 180.2 / 207.3
     - 34.6
     - 104.6 / 113.4 / 121.4
     - 16.8
   * - ``ahb_*`` port registers
     - fclk
     - 54
     - 175.1 / 179.1 / 188.5
     - 13.5
     - 108.6 / 112.2 / 115.1
     - 6.5
   * - ``rr_*`` port registers
     - fclk
     - 273
     - 172.7 / 180.0 / 207.3
     - 34.6
     - 104.6 / 114.3 / 121.4
     - 16.8

.. list-table:: Every port register of a clock, ps (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 8 12 10 14 10 14 32

   * - Clock
     - Port registers
     - Skew SS
     - From the mean SS
     - Skew FF
     - From the mean FF
     - Sign-off port skew, SS and FF
   * - mclk
     - 2,840
     - 53.6
     - 28.2
     - 32.1
     - 17.7
     - 28.3 and 17.7 (at most 62.5, 2,842 registers)
   * - fclk
     - 327
     - 34.6
     - 27.1
     - 16.8
     - 8.8
     - 27.2 and 8.8 (at most 100, 327 registers)

.. list-table:: Mean register clock arrival, SS and FF, ps (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 8 18 18 18 16 22

   * - Clock
     - With the constraints' driver
     - Final stage report
     - Ideal edge (models)
     - Driver's share
     - Models' clock tree path arcs (rise)
   * - mclk
     - 448.4 and 274.5
     - 448.4 and 274.5
     - 430.1 and 266.8
     - 18.3 and 7.7
     - 337.5 to 487.2, 214.2 to 298.6
   * - fclk
     - 180.2 and 113.4
     - 180.2 and 113.4
     - 167.3 and 107.5
     - 12.9 and 5.9
     - 155.3 to 197.0, 97.2 to 118.2

.. list-table:: Clock lines of the final stage report, ps (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 10 10 12 17 17 17 17

   * - Clock
     - Corner
     - Sinks
     - Min
     - Mean
     - Max
     - Skew
   * - mclk
     - SS
     - 13,801
     - 413.5
     - 448.4
     - 495.6
     - 82.2
   * - mclk
     - FF
     - 13,801
     - 255.3
     - 274.5
     - 301.8
     - 46.5
   * - fclk
     - SS
     - 412
     - 172.7
     - 180.2
     - 207.3
     - 34.6
   * - fclk
     - FF
     - 412
     - 104.6
     - 113.4
     - 121.4
     - 16.8

Timing models
-------------

.. list-table:: Worst slack in the check sessions, ps (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 44 12 22 22

   * - Constraints
     - Corner
     - Setup
     - Hold
   * - Model constraints (ideal edges)
     - SS
     - 10.0
     - 9.8
   * - Model constraints (ideal edges)
     - FF
     - 261.8
     - -12.4
   * - Functional constraints
     - SS
     - 10.0
     - 9.8
   * - Functional constraints
     - FF
     - 250.3
     - -5.8

.. list-table:: Models against the block, sample ports, ps (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - Port
     - Arc
     - SS model
     - SS block
     - FF model
     - FF block
   * - ``cxl_m2s_req_addr[20]``
     - Setup
     - -247.6
     - -218.4
     - -177.1
     - -160.2
   * -
     - Hold
     - 333.3
     - 359.7
     - 214.0
     - 230.1
   * - ``cxl_s2m_ndr_ready``
     - Setup
     - 90.1
     - 125.6
     - -12.5
     - 10.9
   * -
     - Hold
     - 262.8
     - 293.9
     - 189.0
     - 207.3
   * - ``cxl_s2m_ndr_valid[0]``
     - Clock to output, latest
     - 721.6
     - 730.2
     - 416.8
     - 425.6
   * -
     - Clock to output, earliest
     - 711.7
     - 625.7
     - 416.2
     - 369.2
   * - ``mc_hwr_ready``
     - Setup
     - 146.5
     - 192.2
     - 18.7
     - 45.0
   * -
     - Hold
     - 310.1
     - 338.9
     - 207.9
     - 225.3
   * - ``mc_hwr_data[5]``
     - Clock to output, latest
     - 589.5
     - 592.7
     - 343.3
     - 348.3
   * -
     - Clock to output, earliest
     - 580.0
     - 506.7
     - 342.5
     - 303.7
   * - ``acc_req_data[61]``
     - Setup
     - -204.2
     - -173.7
     - -154.6
     - -136.9
   * -
     - Hold
     - 331.9
     - 360.9
     - 221.5
     - 238.8
   * - ``acc_rsp_ready``
     - Setup
     - 37.6
     - 63.4
     - -16.3
     - -0.9
   * -
     - Hold
     - 273.8
     - 304.2
     - 192.2
     - 210.1
   * - ``acc_req_ready``
     - Clock to output, latest
     - 597.8
     - 610.2
     - 346.9
     - 356.2
   * -
     - Clock to output, earliest
     - 583.5
     - 518.8
     - 345.6
     - 310.6
   * - ``ahb_haddr[4]``
     - Setup
     - 340.5
     - 372.0
     - 139.5
     - 156.3
   * -
     - Hold
     - 10.2
     - 26.8
     - 34.5
     - 43.9
   * - ``ahb_hreadyout``
     - Clock to output, latest
     - 450.9
     - 451.3
     - 241.8
     - 242.3
   * -
     - Clock to output, earliest
     - 442.5
     - 295.6
     - 238.9
     - 169.7
   * - ``rr_in_data[135]``
     - Setup
     - -15.9
     - -2.3
     - -36.2
     - -28.5
   * -
     - Hold
     - 63.7
     - 76.3
     - 58.0
     - 66.0
   * - ``rr_out_data[135]``
     - Clock to output, latest
     - 472.6
     - 469.3
     - 261.3
     - 261.9
   * -
     - Clock to output, earliest
     - 456.9
     - 400.9
     - 254.4
     - 224.6

.. list-table:: Block less model over all ports, ps, SS and FF (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - Ports
     - Inputs, outputs
     - Setup
     - Hold
     - Clock to output, latest
     - Clock to output, earliest
   * - ``cxl_*``
     - 403, 97
     - 22.8 to 44.7, 13.5 to 28.0
     - 26.1 to 31.8, 15.9 to 19.3
     - 3.4 to 29.3, 5.6 to 17.7
     - -86.0 to -54.6, -47.0 to -30.0
   * - ``mc_*``
     - 4, 702
     - 38.3 to 45.7, 21.7 to 27.4
     - 27.3 to 29.9, 16.4 to 18.3
     - 2.5 to 40.6, 4.5 to 22.6
     - -88.2 to -56.8, -48.3 to -30.3
   * - ``acc_*``
     - 308, 268
     - 23.9 to 35.9, 13.9 to 20.9
     - 26.3 to 33.9, 15.9 to 19.6
     - 2.7 to 21.7, 4.8 to 12.3
     - -84.8 to -64.7, -43.0 to -35.0
   * - ``ahb_*``
     - 37, 34
     - 14.4 to 31.5, 8.3 to 16.8
     - 11.6 to 16.7, 7.0 to 9.5
     - -11.0 to 0.4, -3.4 to 0.5
     - -146.9 to -46.9, -69.2 to -25.3
   * - ``rr_*``
     - 273, 273
     - 12.7 to 15.2, 7.6 to 9.0
     - 12.4 to 15.1, 7.7 to 9.2
     - -9.5 to 3.6, -2.9 to 3.2
     - -61.1 to -42.2, -33.8 to -22.1

.. list-table:: Own wire on the outputs at SS, latest clock to output in ps (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Outputs with an arc
     - 1,374
   * - Outputs with more than 5 fF of their own wire
     - 79
   * - ``mc_hwr_addr[19]``, own wire 11.20 fF
     - model 661.0 at 10 fF and 689.4 at 21.20 fF, block 697.3
   * - ``mc_hwr_addr[36]``, own wire 11.14 fF
     - model 678.6 at 10 fF and 706.8 at 21.14 fF, block 715.6
   * - ``mc_hwr_addr[38]``, own wire 10.96 fF
     - model 654.7 at 10 fF and 682.6 at 20.96 fF, block 690.1

.. list-table:: Block figures with ideal edges and with the constraints' drivers, ps (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - Port
     - Arc
     - SS ideal
     - SS driven
     - FF ideal
     - FF driven
   * - ``cxl_m2s_req_addr[20]``
     - Hold
     - 359.7
     - 369.0
     - 230.1
     - 233.7
   * - ``cxl_s2m_ndr_ready``
     - Hold
     - 293.9
     - 298.7
     - 207.3
     - 209.4
   * - ``cxl_s2m_ndr_valid[0]``
     - Clock to output, latest
     - 730.2
     - 749.6
     - 425.6
     - 433.7
   * - ``mc_hwr_ready``
     - Hold
     - 338.9
     - 343.4
     - 225.3
     - 228.0
   * - ``mc_hwr_data[5]``
     - Clock to output, latest
     - 592.7
     - 612.1
     - 348.3
     - 356.4
   * - ``acc_req_data[61]``
     - Hold
     - 360.9
     - 362.7
     - 238.8
     - 239.1
   * - ``acc_rsp_ready``
     - Hold
     - 304.2
     - 302.6
     - 210.1
     - 209.4
   * - ``acc_req_ready``
     - Clock to output, latest
     - 610.2
     - 629.6
     - 356.2
     - 364.3
   * - ``ahb_haddr[4]``
     - Hold
     - 26.8
     - 36.0
     - 43.9
     - 48.0
   * - ``ahb_hreadyout``
     - Clock to output, latest
     - 451.3
     - 465.1
     - 242.3
     - 248.6
   * - ``rr_in_data[135]``
     - Hold
     - 76.3
     - 85.1
     - 66.0
     - 69.7
   * - ``rr_out_data[135]``
     - Clock to output, latest
     - 469.3
     - 483.1
     - 261.9
     - 268.1

.. list-table:: Ports without an arc in the models (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 14 86

   * - Direction
     - Ports
   * - Inputs
     - ``acc_req_last``, ``ahb_haddr[31:12]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:18]``
   * - Outputs
     - ``acc_rsp_opcode[1]``, ``cxl_s2m_bisnp_opcode[3:2]``, ``cxl_s2m_ndr_opcode[7]``, ``cxl_s2m_ndr_opcode[5:4]``

Pin order
---------

Positions are pin centres in um from the south-west corner of the die. A bus whose bits sit
next to each other in sequence is one row, and its range gives the bits in the order in
which they are placed along the edge.

.. list-table:: North edge, west to east, x in um (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 44 8 10 24 14

   * - Port
     - Pins
     - Layer
     - Position (um)
     - Pitch (um)
   * - ``acc_req_addr[0:39]``
     - 40
     - M5
     - 8.892 to 19.548
     - 0.273
   * - ``acc_req_data[0:255]``
     - 256
     - M5
     - 19.788 to 89.340
     - 0.273
   * - ``acc_req_last``
     - 1
     - M5
     - 89.628
     -
   * - ``acc_req_opcode[0:1]``
     - 2
     - M5
     - 89.916 to 90.156
     - 0.240
   * - ``acc_req_ready``
     - 1
     - M5
     - 90.444
     -
   * - ``acc_req_tag[0:7]``
     - 8
     - M5
     - 90.732 to 92.652
     - 0.274
   * - ``acc_req_valid``
     - 1
     - M5
     - 92.892
     -
   * - ``acc_rsp_data[0:255]``
     - 256
     - M5
     - 93.180 to 162.732
     - 0.273
   * - ``acc_rsp_last``
     - 1
     - M5
     - 163.020
     -
   * - ``acc_rsp_opcode[0:1]``
     - 2
     - M5
     - 163.260 to 163.548
     - 0.288
   * - ``acc_rsp_ready``
     - 1
     - M5
     - 163.836
     -
   * - ``acc_rsp_tag[0:7]``
     - 8
     - M5
     - 164.076 to 165.996
     - 0.274
   * - ``acc_rsp_valid``
     - 1
     - M5
     - 166.284
     -

.. list-table:: East edge, south to north, y in um (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 44 8 10 24 14

   * - Port
     - Pins
     - Layer
     - Position (um)
     - Pitch (um)
   * - ``rr_out_data[0:271]``
     - 272
     - M4, M6
     - 33.804 to 117.264
     - 0.308
   * - ``rr_out_valid``
     - 1
     - M4
     - 117.564
     -
   * - ``mc_ard_addr[0:39]``
     - 40
     - M4, M6
     - 140.220 to 147.344
     - 0.183
   * - ``mc_ard_ready``
     - 1
     - M4
     - 147.516
     -
   * - ``mc_ard_tag[0:7]``
     - 8
     - M4, M6
     - 147.728 to 149.004
     - 0.182
   * - ``mc_ard_valid``
     - 1
     - M6
     - 149.200
     -
   * - ``mc_awr_addr[0:39]``
     - 40
     - M4, M6
     - 149.340 to 156.496
     - 0.183
   * - ``mc_awr_data[0:255]``
     - 256
     - M4, M6
     - 156.636 to 203.216
     - 0.183
   * - ``mc_awr_last``
     - 1
     - M4
     - 203.388
     -
   * - ``mc_awr_ready``
     - 1
     - M6
     - 203.600
     -
   * - ``mc_awr_valid``
     - 1
     - M4
     - 203.772
     -
   * - ``mc_hrd_addr[0:39]``
     - 40
     - M4, M6
     - 203.920 to 211.068
     - 0.183
   * - ``mc_hrd_ready``
     - 1
     - M6
     - 211.280
     -
   * - ``mc_hrd_tag[0:15]``
     - 16
     - M4, M6
     - 211.452 to 214.160
     - 0.181
   * - ``mc_hrd_valid``
     - 1
     - M4
     - 214.380
     -
   * - ``mc_hwr_addr[0:39]``
     - 40
     - M4, M6
     - 214.544 to 221.676
     - 0.183
   * - ``mc_hwr_data[0:255]``
     - 256
     - M4, M6
     - 221.840 to 268.428
     - 0.183
   * - ``mc_hwr_last``
     - 1
     - M6
     - 268.624
     -
   * - ``mc_hwr_ready``
     - 1
     - M4
     - 268.764
     -
   * - ``mc_hwr_valid``
     - 1
     - M6
     - 268.944
     -

.. list-table:: South edge, west to east, x in um (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 44 8 10 24 14

   * - Port
     - Pins
     - Layer
     - Position (um)
     - Pitch (um)
   * - ``ahb_haddr[0:31]``
     - 32
     - M5
     - 9.084 to 29.052
     - 0.644
   * - ``ahb_hrdata[0:31]``
     - 32
     - M5
     - 29.724 to 49.692
     - 0.644
   * - ``ahb_hready``
     - 1
     - M5
     - 50.316
     -
   * - ``ahb_hreadyout``
     - 1
     - M5
     - 50.988
     -
   * - ``ahb_hresp``
     - 1
     - M5
     - 51.612
     -
   * - ``ahb_hsel``
     - 1
     - M5
     - 52.284
     -
   * - ``ahb_hsize[0:2]``
     - 3
     - M5
     - 52.908 to 54.204
     - 0.648
   * - ``ahb_htrans[0:1]``
     - 2
     - M5
     - 54.828 to 55.500
     - 0.672
   * - ``ahb_hwdata[0:31]``
     - 32
     - M5
     - 56.124 to 76.092
     - 0.644
   * - ``ahb_hwrite``
     - 1
     - M5
     - 76.764
     -
   * - ``fclk``
     - 1
     - M5
     - 85.836
     -
   * - ``mclk``
     - 1
     - M5
     - 89.340
     -
   * - ``frst_n``
     - 1
     - M5
     - 99.804
     -
   * - ``mrst_n``
     - 1
     - M5
     - 103.212
     -
   * - ``scan_en``
     - 1
     - M5
     - 106.620
     -
   * - ``scan_in[0:7]``
     - 8
     - M5
     - 110.076 to 133.980
     - 3.415
   * - ``scan_out[0:7]``
     - 8
     - M5
     - 137.388 to 161.292
     - 3.415
   * - ``test_mode``
     - 1
     - M5
     - 164.700
     -

.. list-table:: West edge, south to north, y in um (run r34, commit a3ad85d)
   :header-rows: 1
   :widths: 44 8 10 24 14

   * - Port
     - Pins
     - Layer
     - Position (um)
     - Pitch (um)
   * - ``rr_in_data[0:271]``
     - 272
     - M4, M6
     - 33.804 to 117.264
     - 0.308
   * - ``rr_in_valid``
     - 1
     - M4
     - 117.564
     -
   * - ``cxl_m2s_birsp_bitag[0:11]``
     - 12
     - M4, M6
     - 140.268 to 143.056
     - 0.253
   * - ``cxl_m2s_birsp_opcode[0:3]``
     - 4
     - M4, M6
     - 143.340 to 144.080
     - 0.247
   * - ``cxl_m2s_birsp_ready``
     - 1
     - M4
     - 144.348
     -
   * - ``cxl_m2s_birsp_valid``
     - 1
     - M6
     - 144.592
     -
   * - ``cxl_m2s_req_addr[0:39]``
     - 40
     - M4, M6
     - 144.876 to 154.832
     - 0.255
   * - ``cxl_m2s_req_opcode[0:3]``
     - 4
     - M4, M6
     - 155.052 to 155.856
     - 0.268
   * - ``cxl_m2s_req_ready``
     - 1
     - M4
     - 156.108
     -
   * - ``cxl_m2s_req_snptype[0:2]``
     - 3
     - M4, M6
     - 156.368 to 156.880
     - 0.256
   * - ``cxl_m2s_req_tag[0:15]``
     - 16
     - M4, M6
     - 157.116 to 160.912
     - 0.253
   * - ``cxl_m2s_req_valid``
     - 1
     - M4
     - 161.196
     -
   * - ``cxl_m2s_rwd_addr[0:39]``
     - 40
     - M4, M6
     - 161.424 to 171.420
     - 0.256
   * - ``cxl_m2s_rwd_data[0:255]``
     - 256
     - M4, M6
     - 171.664 to 236.748
     - 0.255
   * - ``cxl_m2s_rwd_last``
     - 1
     - M6
     - 237.008
     -
   * - ``cxl_m2s_rwd_metavalue[0:1]``
     - 2
     - M4, M6
     - 237.276 to 237.520
     - 0.244
   * - ``cxl_m2s_rwd_opcode[0:3]``
     - 4
     - M4, M6
     - 237.756 to 238.544
     - 0.263
   * - ``cxl_m2s_rwd_ready``
     - 1
     - M4
     - 238.812
     -
   * - ``cxl_m2s_rwd_tag[0:15]``
     - 16
     - M4, M6
     - 239.056 to 242.892
     - 0.256
   * - ``cxl_m2s_rwd_valid``
     - 1
     - M6
     - 243.152
     -
   * - ``cxl_s2m_bisnp_addr[0:39]``
     - 40
     - M4, M6
     - 243.372 to 253.328
     - 0.255
   * - ``cxl_s2m_bisnp_bitag[0:11]``
     - 12
     - M4, M6
     - 253.596 to 256.400
     - 0.255
   * - ``cxl_s2m_bisnp_opcode[0:3]``
     - 4
     - M4, M6
     - 256.668 to 257.424
     - 0.252
   * - ``cxl_s2m_bisnp_ready``
     - 1
     - M4
     - 257.676
     -
   * - ``cxl_s2m_bisnp_valid``
     - 1
     - M6
     - 257.936
     -
   * - ``cxl_s2m_ndr_opcode[0:7]``
     - 8
     - M4, M6
     - 258.204 to 259.984
     - 0.254
   * - ``cxl_s2m_ndr_ready``
     - 1
     - M4
     - 260.220
     -
   * - ``cxl_s2m_ndr_tag[0:31]``
     - 32
     - M4, M6
     - 260.496 to 268.428
     - 0.256
   * - ``cxl_s2m_ndr_valid[0:1]``
     - 2
     - M4, M6
     - 268.688 to 268.908
     - 0.220

.. integration tables end
