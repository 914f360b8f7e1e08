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
synthesized netlist for a starting utilization of 52%, with the core 4 um inside the die on
every side. The table Outline under Build figures gives the die, the core and the number of
pins of the build. The flow has sized the die this way since commit d6ad4fd. Before that
commit the core, not the die, was 1.6 times taller than wide, so the layout of run r23 has a
die of 176.904 x 278.370 um (aspect 1.574).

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
edges are on M5. Each pin is 0.3 um deep and sits on a track of its layer. Positions are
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
.. Written by flow/scripts/integration_tables.py from the final database of run r32 (commit b95234e).
.. Rerun make integration-tables instead of editing this section.

Build figures
=============

The tables in this section are written by ``flow/scripts/integration_tables.py`` (``make
integration-tables``) from the reports of the final database of run r32, built at commit
b95234e. Its sign-off ended SIGNOFF FAIL, failing the checks listed in the table Status, so
its figures are not signed off.

.. list-table:: Status (run r32, commit b95234e)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Sign-off verdict
     - SIGNOFF FAIL
   * - Failing checks
     - ir, record, slack
   * - Sign-off worst setup slack, SS (ps)
     - -3.5
   * - Sign-off worst hold slack, FF (ps)
     - -6.0
   * - Check sessions with the functional constraints, worst setup at SS and hold at FF (ps)
     - -3.5 and -6.0

Outline and pins
----------------

.. list-table:: Outline (run r32, commit b95234e)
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

.. list-table:: Pin groups (run r32, commit b95234e)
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

.. list-table:: Supply feed points (run r32, commit b95234e)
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

.. list-table:: Static IR drop at 63.6 mW (run r32, commit b95234e, sign-off report)
   :header-rows: 1
   :widths: 10 24 30 14 22

   * - Rail
     - Block
     - Worst point
     - Limit
     - Left for the top level
   * - VDD
     - 3.03% (21.2 mV)
     - ``clkbuf_3_2_0_mclk_regs (90.504, 100.98)``
     - 3% (21 mV)
     - none, the block is 0.03 points over
   * - VSS
     - 2.58% (18.1 mV)
     - ``balance_buf25657 (92.61, 224.91)``
     - 3% (21 mV)
     - 0.42 points (3.0 mV)

Clocks
------

.. list-table:: Clock latency in ps, min / mean / max, and skew (run r32, commit b95234e)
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
     - 418.4 / 450.1 / 498.5
     - 80.1
     - 258.2 / 274.8 / 306.2
     - 48.1
   * - ``cxl_*`` port registers
     - mclk
     - 966
     - 435.0 / 453.4 / 479.2
     - 44.1
     - 262.4 / 279.2 / 293.2
     - 30.7
   * - ``mc_*`` port registers
     - mclk
     - 984
     - 436.6 / 451.1 / 480.9
     - 44.3
     - 265.9 / 276.9 / 297.4
     - 31.4
   * - ``acc_*`` port registers
     - mclk
     - 890
     - 435.1 / 455.8 / 466.2
     - 31.1
     - 262.5 / 277.1 / 286.2
     - 23.7
   * - All fclk registers
     - fclk
     - 412
     - 172.8 / 180.4 / 208.0
     - 35.2
     - 104.0 / 114.1 / 121.3
     - 17.2
   * - ``ahb_*`` port registers
     - fclk
     - 54
     - 177.3 / 180.9 / 187.1
     - 9.8
     - 109.8 / 115.2 / 117.4
     - 7.7
   * - ``rr_*`` port registers
     - fclk
     - 273
     - 172.8 / 180.0 / 208.0
     - 35.2
     - 104.0 / 114.4 / 121.3
     - 17.2

.. list-table:: Every port register of a clock, ps (run r32, commit b95234e)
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
     - 45.9
     - 30.8
     - 34.9
     - 22.6
     - 30.8 and 22.6 (at most 62.5, 2,842 registers)
   * - fclk
     - 327
     - 35.2
     - 27.6
     - 17.2
     - 10.1
     - 27.6 and 10.0 (at most 100, 327 registers)

.. list-table:: Mean register clock arrival, SS and FF, ps (run r32, commit b95234e)
   :header-rows: 1
   :widths: 8 18 18 18 16 22

   * - Clock
     - With the constraints' driver
     - Final stage report
     - Ideal edge (models)
     - Driver's share
     - Models' clock tree path arcs (rise)
   * - mclk
     - 450.1 and 274.8
     - 450.1 and 274.8
     - 432.6 and 267.3
     - 17.5 and 7.5
     - 314.7 to 489.3, 203.0 to 303.1
   * - fclk
     - 180.4 and 114.1
     - 180.4 and 114.1
     - 166.3 and 107.7
     - 14.1 and 6.4
     - 154.2 to 196.4, 96.1 to 117.7

.. list-table:: Clock lines of the final stage report, ps (run r32, commit b95234e)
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
     - 418.4
     - 450.1
     - 498.5
     - 80.1
   * - mclk
     - FF
     - 13,801
     - 258.2
     - 274.8
     - 306.2
     - 48.1
   * - fclk
     - SS
     - 412
     - 172.8
     - 180.4
     - 208.0
     - 35.2
   * - fclk
     - FF
     - 412
     - 104.0
     - 114.1
     - 121.3
     - 17.2

Timing models
-------------

.. list-table:: Worst slack in the check sessions, ps (run r32, commit b95234e)
   :header-rows: 1
   :widths: 44 12 22 22

   * - Constraints
     - Corner
     - Setup
     - Hold
   * - Model constraints (ideal edges)
     - SS
     - -3.5
     - 2.7
   * - Model constraints (ideal edges)
     - FF
     - 252.9
     - -6.7
   * - Functional constraints
     - SS
     - -3.5
     - 5.1
   * - Functional constraints
     - FF
     - 241.9
     - -6.0

.. list-table:: Models against the block, sample ports, ps (run r32, commit b95234e)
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
     - -249.4
     - -220.1
     - -178.0
     - -161.2
   * -
     - Hold
     - 333.4
     - 359.7
     - 212.9
     - 228.9
   * - ``cxl_s2m_ndr_ready``
     - Setup
     - 91.5
     - 126.7
     - -12.7
     - 8.6
   * -
     - Hold
     - 265.8
     - 296.9
     - 193.6
     - 212.0
   * - ``cxl_s2m_ndr_valid[0]``
     - Clock to output, latest
     - 714.5
     - 722.8
     - 415.8
     - 424.6
   * -
     - Clock to output, earliest
     - 704.1
     - 617.1
     - 415.0
     - 367.4
   * - ``mc_hwr_ready``
     - Setup
     - 103.5
     - 150.2
     - 18.9
     - 45.0
   * -
     - Hold
     - 311.7
     - 340.2
     - 207.9
     - 225.2
   * - ``mc_hwr_data[5]``
     - Clock to output, latest
     - 587.9
     - 590.9
     - 340.2
     - 345.0
   * -
     - Clock to output, earliest
     - 578.4
     - 505.3
     - 339.5
     - 300.9
   * - ``acc_req_data[61]``
     - Setup
     - -203.1
     - -172.6
     - -152.8
     - -135.1
   * -
     - Hold
     - 333.4
     - 362.5
     - 219.2
     - 236.4
   * - ``acc_rsp_ready``
     - Setup
     - 53.2
     - 79.8
     - -7.5
     - 8.1
   * -
     - Hold
     - 267.0
     - 297.5
     - 188.0
     - 205.8
   * - ``acc_req_ready``
     - Clock to output, latest
     - 609.2
     - 621.0
     - 349.9
     - 358.8
   * -
     - Clock to output, earliest
     - 594.9
     - 529.6
     - 348.6
     - 313.1
   * - ``ahb_haddr[4]``
     - Setup
     - 344.6
     - 376.3
     - 139.7
     - 156.7
   * -
     - Hold
     - 1.8
     - 19.0
     - 33.7
     - 43.6
   * - ``ahb_hreadyout``
     - Clock to output, latest
     - 443.2
     - 443.3
     - 238.1
     - 238.5
   * -
     - Clock to output, earliest
     - 436.2
     - 295.8
     - 235.4
     - 172.1
   * - ``rr_in_data[135]``
     - Setup
     - -14.3
     - -0.8
     - -35.6
     - -27.9
   * -
     - Hold
     - 62.2
     - 74.7
     - 57.5
     - 65.4
   * - ``rr_out_data[135]``
     - Clock to output, latest
     - 477.3
     - 474.2
     - 266.3
     - 267.2
   * -
     - Clock to output, earliest
     - 461.6
     - 405.2
     - 258.7
     - 228.6

.. list-table:: Block less model over all ports, ps, SS and FF (run r32, commit b95234e)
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
     - 21.4 to 44.8, 12.7 to 27.8
     - 26.2 to 31.6, 15.9 to 19.2
     - 3.2 to 32.9, 5.5 to 19.5
     - -87.0 to -54.7, -47.6 to -29.8
   * - ``mc_*``
     - 4, 702
     - 40.1 to 46.7, 22.2 to 27.6
     - 27.4 to 29.6, 16.4 to 18.0
     - 2.4 to 40.2, 4.5 to 22.2
     - -88.1 to -56.7, -48.0 to -30.1
   * - ``acc_*``
     - 308, 268
     - 23.4 to 35.6, 13.7 to 20.5
     - 26.3 to 34.0, 15.7 to 19.7
     - 2.9 to 21.3, 4.7 to 12.0
     - -84.8 to -65.3, -43.2 to -35.3
   * - ``ahb_*``
     - 37, 34
     - 14.5 to 31.7, 8.5 to 17.0
     - 12.0 to 17.3, 7.2 to 9.9
     - -10.9 to 0.1, -3.2 to 0.4
     - -140.4 to -47.8, -63.3 to -26.1
   * - ``rr_*``
     - 273, 273
     - 12.6 to 16.0, 7.5 to 9.3
     - 12.4 to 15.7, 7.6 to 9.3
     - -9.6 to 3.5, -3.0 to 3.3
     - -61.6 to -42.2, -33.9 to -22.2

.. list-table:: Own wire on the outputs at SS, latest clock to output in ps (run r32, commit b95234e)
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Outputs with an arc
     - 1,374
   * - Outputs with more than 5 fF of their own wire
     - 81
   * - ``mc_hwr_addr[19]``, own wire 11.04 fF
     - model 657.8 at 10 fF and 685.8 at 21.04 fF, block 693.5
   * - ``mc_hwr_addr[36]``, own wire 11.03 fF
     - model 679.1 at 10 fF and 707.1 at 21.03 fF, block 715.9
   * - ``mc_hwr_addr[38]``, own wire 10.60 fF
     - model 652.7 at 10 fF and 679.7 at 20.60 fF, block 687.0

.. list-table:: Block figures with ideal edges and with the constraints' drivers, ps (run r32, commit b95234e)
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
     - 371.3
     - 228.9
     - 233.4
   * - ``cxl_s2m_ndr_ready``
     - Hold
     - 296.9
     - 301.6
     - 212.0
     - 213.9
   * - ``cxl_s2m_ndr_valid[0]``
     - Clock to output, latest
     - 722.8
     - 741.4
     - 424.6
     - 432.5
   * - ``mc_hwr_ready``
     - Hold
     - 340.2
     - 344.2
     - 225.2
     - 227.8
   * - ``mc_hwr_data[5]``
     - Clock to output, latest
     - 590.9
     - 609.5
     - 345.0
     - 352.9
   * - ``acc_req_data[61]``
     - Hold
     - 362.5
     - 362.5
     - 236.4
     - 236.2
   * - ``acc_rsp_ready``
     - Hold
     - 297.5
     - 298.3
     - 205.8
     - 205.4
   * - ``acc_req_ready``
     - Clock to output, latest
     - 621.0
     - 639.6
     - 358.8
     - 366.7
   * - ``ahb_haddr[4]``
     - Hold
     - 19.0
     - 29.4
     - 43.6
     - 48.2
   * - ``ahb_hreadyout``
     - Clock to output, latest
     - 443.3
     - 458.4
     - 238.5
     - 245.3
   * - ``rr_in_data[135]``
     - Hold
     - 74.7
     - 84.7
     - 65.4
     - 69.7
   * - ``rr_out_data[135]``
     - Clock to output, latest
     - 474.2
     - 489.2
     - 267.2
     - 273.9

.. list-table:: Ports without an arc in the models (run r32, commit b95234e)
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

.. list-table:: North edge, west to east, x in um (run r32, commit b95234e)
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

.. list-table:: East edge, south to north, y in um (run r32, commit b95234e)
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

.. list-table:: South edge, west to east, x in um (run r32, commit b95234e)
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

.. list-table:: West edge, south to north, y in um (run r32, commit b95234e)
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
