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
.. Written by flow/scripts/integration_tables.py from the final database of run r37 (commit 5fd1627).
.. Rerun make integration-tables instead of editing this section.

Build figures
=============

The tables in this section are written by ``flow/scripts/integration_tables.py`` (``make
integration-tables``) from the reports of the final database of run r37, built at commit
5fd1627. Its sign-off ended SIGNOFF PASS.

.. list-table:: Status (run r37, commit 5fd1627)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Sign-off verdict
     - SIGNOFF PASS
   * - Failing checks
     - none
   * - Sign-off worst setup slack, SS (ps)
     - 12.8
   * - Sign-off worst hold slack, FF (ps)
     - 3.8
   * - Check sessions with the functional constraints, worst setup at SS and hold at FF (ps)
     - 12.8 and 5.5

Outline and pins
----------------

.. list-table:: Outline (run r37, commit 5fd1627)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die (um)
     - 179.118 x 286.470, aspect 1.599
   * - Die area (um2)
     - 51,312
   * - Core (um)
     - 171.126 x 278.370
   * - Core offset from the die corner (um)
     - 3.996, 4.050
   * - Signal pins
     - 2,463
   * - Supply pins, VDD and VSS
     - 172 and 172

.. list-table:: Pin groups (run r37, commit 5fd1627)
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
     - y 143.4 to 274.9
     - 0.50 to 0.96
     - 0.261
   * - ``rr_in_*``
     - west
     - 273
     - y 34.5 to 120.2
     - 0.12 to 0.42
     - 0.315
   * - ``mc_*``
     - east
     - 706
     - y 143.3 to 274.9
     - 0.50 to 0.96
     - 0.187
   * - ``rr_out_*``
     - east
     - 273
     - y 34.5 to 120.2
     - 0.12 to 0.42
     - 0.315
   * - ``acc_*``
     - north
     - 578
     - x 9.1 to 170.0
     - 0.05 to 0.95
     - 0.279
   * - ``ahb_*``
     - south
     - 106
     - x 9.3 to 78.5
     - 0.05 to 0.44
     - 0.659
   * - ``mclk``, ``fclk``
     - south
     - 2
     - x 87.8 to 91.4
     - 0.49 to 0.51
     - 3.600
   * - ``scan_*``, ``test_mode``, ``mrst_n``, ``frst_n``
     - south
     - 20
     - x 102.1 to 168.4
     - 0.57 to 0.94
     - 3.491

.. list-table:: Supply feed points (run r37, commit 5fd1627)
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
     - 38
     - 0.544
     - 4.480
     - 7.632
     - 173.392
   * - North
     - VSS
     - M7
     - 38
     - 0.544
     - 4.480
     - 6.992
     - 172.752
   * - East
     - VDD
     - M7
     - 48
     - 0.544
     - 5.760
     - 6.690
     - 277.410
   * - East
     - VSS
     - M7
     - 48
     - 0.544
     - 5.760
     - 6.050
     - 276.770
   * - South
     - VDD
     - M7
     - 38
     - 0.544
     - 4.480
     - 7.632
     - 173.392
   * - South
     - VSS
     - M7
     - 38
     - 0.544
     - 4.480
     - 6.992
     - 172.752
   * - West
     - VDD
     - M7
     - 48
     - 0.544
     - 5.760
     - 6.690
     - 277.410
   * - West
     - VSS
     - M7
     - 48
     - 0.544
     - 5.760
     - 6.050
     - 276.770

IR drop
-------

.. list-table:: Static IR drop at 65.0 mW (run r37, commit 5fd1627, sign-off report)
   :header-rows: 1
   :widths: 10 24 30 14 22

   * - Rail
     - Block
     - Worst point
     - Limit
     - Left for the top level
   * - VDD
     - 2.62% (18.3 mV)
     - ``u_host_tracker.u_payload.u_macro (78.532, 234.672)``
     - 3% (21 mV)
     - 0.38 points (2.7 mV)
   * - VSS
     - 2.55% (17.9 mV)
     - ``u_bi_tracker.u_payload.u_macro (100.618, 234.672)``
     - 3% (21 mV)
     - 0.45 points (3.2 mV)

Clocks
------

.. list-table:: Clock latency in ps, min / mean / max, and skew (run r37, commit 5fd1627)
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
     - 14,904
     - 422.3 / 463.6 / 552.6
     - 130.4
     - 267.7 / 282.8 / 339.6
     - 71.9
   * - ``cxl_*`` port registers
     - mclk
     - 975
     - 439.3 / 468.8 / 480.1
     - 40.8
     - 269.6 / 287.5 / 300.1
     - 30.5
   * - ``mc_*`` port registers
     - mclk
     - 1,008
     - 422.9 / 460.7 / 477.2
     - 54.3
     - 268.9 / 283.2 / 295.8
     - 26.9
   * - ``acc_*`` port registers
     - mclk
     - 890
     - 457.7 / 466.8 / 483.4
     - 25.7
     - 277.2 / 284.8 / 296.6
     - 19.4
   * - All fclk registers
     - fclk
     - 412
     - 148.1 / 164.5 / 188.9
     - 40.7
     - 93.5 / 106.7 / 126.2
     - 32.7
   * - ``ahb_*`` port registers
     - fclk
     - 54
     - 148.1 / 150.6 / 161.4
     - 13.3
     - 93.5 / 95.8 / 102.2
     - 8.7
   * - ``rr_*`` port registers
     - fclk
     - 273
     - 152.4 / 171.0 / 188.9
     - 36.4
     - 94.5 / 111.5 / 126.2
     - 31.7

.. list-table:: Every port register of a clock, ps (run r37, commit 5fd1627)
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
     - 2,873
     - 60.5
     - 40.7
     - 31.2
     - 17.3
     - 40.7 and 17.2 (at most 62.5, 2,875 registers)
   * - fclk
     - 327
     - 40.7
     - 24.4
     - 32.7
     - 19.5
     - 24.3 and 19.5 (at most 100, 327 registers)

.. list-table:: Mean register clock arrival, SS and FF, ps (run r37, commit 5fd1627)
   :header-rows: 1
   :widths: 8 18 18 18 16 22

   * - Clock
     - With the constraints' driver
     - Final stage report
     - Ideal edge (models)
     - Driver's share
     - Models' clock tree path arcs (rise)
   * - mclk
     - 463.6 and 282.8
     - 463.6 and 282.8
     - 448.0 and 276.0
     - 15.6 and 6.8
     - 361.7 to 547.1, 229.7 to 337.7
   * - fclk
     - 164.5 and 106.7
     - 164.5 and 106.7
     - 146.2 and 98.8
     - 18.3 and 7.9
     - 125.6 to 175.5, 83.3 to 121.4

.. list-table:: Clock lines of the final stage report, ps (run r37, commit 5fd1627)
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
     - 14,904
     - 422.3
     - 463.6
     - 552.6
     - 130.4
   * - mclk
     - FF
     - 14,904
     - 267.7
     - 282.8
     - 339.6
     - 71.9
   * - fclk
     - SS
     - 412
     - 148.1
     - 164.5
     - 188.9
     - 40.7
   * - fclk
     - FF
     - 412
     - 93.5
     - 106.7
     - 126.2
     - 32.7

Timing models
-------------

.. list-table:: Worst slack in the check sessions, ps (run r37, commit 5fd1627)
   :header-rows: 1
   :widths: 44 12 22 22

   * - Constraints
     - Corner
     - Setup
     - Hold
   * - Model constraints (ideal edges)
     - SS
     - 12.8
     - -0.0
   * - Model constraints (ideal edges)
     - FF
     - 232.1
     - 5.5
   * - Functional constraints
     - SS
     - 12.8
     - 7.1
   * - Functional constraints
     - FF
     - 222.8
     - 5.5

.. list-table:: Models against the block, sample ports, ps (run r37, commit 5fd1627)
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
     - -231.7
     - -200.5
     - -171.4
     - -153.6
   * -
     - Hold
     - 336.4
     - 365.2
     - 217.1
     - 234.5
   * - ``cxl_s2m_ndr_ready``
     - Setup
     - 20.3
     - 52.1
     - -36.9
     - -17.3
   * -
     - Hold
     - 304.7
     - 334.9
     - 202.5
     - 220.5
   * - ``cxl_s2m_ndr_valid[0]``
     - Clock to output, latest
     - 692.0
     - 730.7
     - 400.4
     - 422.2
   * -
     - Clock to output, earliest
     - 683.9
     - 622.4
     - 398.9
     - 365.4
   * - ``mc_hwr_ready``
     - Setup
     - 83.9
     - 126.8
     - 40.9
     - 69.6
   * -
     - Hold
     - 311.0
     - 340.5
     - 213.0
     - 231.1
   * - ``mc_hwr_data[5]``
     - Clock to output, latest
     - 608.1
     - 612.0
     - 351.1
     - 356.4
   * -
     - Clock to output, earliest
     - 598.7
     - 521.4
     - 350.2
     - 309.6
   * - ``acc_req_data[61]``
     - Setup
     - -142.9
     - -107.0
     - -126.4
     - -105.7
   * -
     - Hold
     - 294.1
     - 326.4
     - 200.0
     - 219.6
   * - ``acc_rsp_ready``
     - Setup
     - 20.0
     - 43.5
     - -16.1
     - -2.0
   * -
     - Hold
     - 281.3
     - 313.0
     - 197.6
     - 216.3
   * - ``acc_req_ready``
     - Clock to output, latest
     - 632.9
     - 638.2
     - 366.3
     - 372.5
   * -
     - Clock to output, earliest
     - 619.9
     - 544.4
     - 365.5
     - 325.4
   * - ``ahb_haddr[4]``
     - Setup
     - 311.9
     - 338.5
     - 137.4
     - 151.9
   * -
     - Hold
     - -22.7
     - -7.9
     - 5.8
     - 14.6
   * - ``ahb_hreadyout``
     - Clock to output, latest
     - 404.1
     - 403.4
     - 222.5
     - 222.6
   * -
     - Clock to output, earliest
     - 397.8
     - 273.3
     - 221.9
     - 156.3
   * - ``rr_in_data[135]``
     - Setup
     - 9.1
     - 24.2
     - -31.1
     - -22.3
   * -
     - Hold
     - 43.3
     - 57.2
     - 54.2
     - 63.1
   * - ``rr_out_data[135]``
     - Clock to output, latest
     - 467.0
     - 463.1
     - 264.9
     - 265.6
   * -
     - Clock to output, earliest
     - 452.6
     - 395.7
     - 258.5
     - 227.3

.. list-table:: Block less model over all ports, ps, SS and FF (run r37, commit 5fd1627)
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
     - 22.7 to 43.7, 13.5 to 24.9
     - 26.2 to 33.0, 16.0 to 20.1
     - 3.7 to 38.7, 5.6 to 21.8
     - -84.4 to -61.5, -45.5 to -33.5
   * - ``mc_*``
     - 4, 702
     - 39.0 to 44.9, 23.4 to 28.7
     - 28.8 to 30.4, 17.4 to 18.6
     - 3.5 to 36.2, 5.0 to 21.1
     - -88.3 to -52.9, -46.9 to -29.6
   * - ``acc_*``
     - 308, 268
     - 23.5 to 37.4, 13.9 to 21.2
     - 27.1 to 36.2, 16.6 to 21.0
     - 3.0 to 28.3, 5.0 to 15.8
     - -88.7 to -60.4, -44.8 to -31.5
   * - ``ahb_*``
     - 37, 34
     - 13.8 to 28.6, 7.8 to 15.7
     - 10.9 to 16.9, 6.6 to 9.9
     - -12.2 to 4.6, -4.2 to 3.7
     - -124.5 to -35.1, -65.6 to -19.1
   * - ``rr_*``
     - 273, 273
     - 12.2 to 19.4, 6.9 to 10.9
     - 11.1 to 17.1, 7.0 to 10.3
     - -5.7 to -0.5, -0.8 to 2.4
     - -59.9 to -51.2, -33.2 to -26.9

.. list-table:: Own wire on the outputs at SS, latest clock to output in ps (run r37, commit 5fd1627)
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Outputs with an arc
     - 1,374
   * - Outputs with more than 5 fF of their own wire
     - 108
   * - ``cxl_s2m_ndr_valid[0]``, own wire 11.50 fF
     - model 692.0 at 10 fF and 721.2 at 21.50 fF, block 730.7
   * - ``mc_hrd_tag[14]``, own wire 11.15 fF
     - model 661.7 at 10 fF and 690.1 at 21.15 fF, block 697.9
   * - ``mc_hrd_tag[10]``, own wire 10.97 fF
     - model 652.5 at 10 fF and 680.5 at 20.97 fF, block 687.8

.. list-table:: Block figures with ideal edges and with the constraints' drivers, ps (run r37, commit 5fd1627)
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
     - 365.2
     - 374.8
     - 234.5
     - 238.5
   * - ``cxl_s2m_ndr_ready``
     - Hold
     - 334.9
     - 337.1
     - 220.5
     - 221.5
   * - ``cxl_s2m_ndr_valid[0]``
     - Clock to output, latest
     - 730.7
     - 747.3
     - 422.2
     - 429.5
   * - ``mc_hwr_ready``
     - Hold
     - 340.5
     - 350.7
     - 231.1
     - 235.5
   * - ``mc_hwr_data[5]``
     - Clock to output, latest
     - 612.0
     - 628.5
     - 356.4
     - 363.6
   * - ``acc_req_data[61]``
     - Hold
     - 326.4
     - 317.2
     - 219.6
     - 216.7
   * - ``acc_rsp_ready``
     - Hold
     - 313.0
     - 317.0
     - 216.3
     - 217.6
   * - ``acc_req_ready``
     - Clock to output, latest
     - 638.2
     - 654.8
     - 372.5
     - 379.7
   * - ``ahb_haddr[4]``
     - Hold
     - -7.9
     - 7.0
     - 14.6
     - 20.8
   * - ``ahb_hreadyout``
     - Clock to output, latest
     - 403.4
     - 423.0
     - 222.6
     - 231.0
   * - ``rr_in_data[135]``
     - Hold
     - 57.2
     - 71.7
     - 63.1
     - 69.0
   * - ``rr_out_data[135]``
     - Clock to output, latest
     - 463.1
     - 482.7
     - 265.6
     - 273.9

.. list-table:: Ports without an arc in the models (run r37, commit 5fd1627)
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

.. list-table:: North edge, west to east, x in um (run r37, commit 5fd1627)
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
     - 9.084 to 19.980
     - 0.279
   * - ``acc_req_data[0:255]``
     - 256
     - M5
     - 20.268 to 91.356
     - 0.279
   * - ``acc_req_last``
     - 1
     - M5
     - 91.644
     -
   * - ``acc_req_opcode[0:1]``
     - 2
     - M5
     - 91.932 to 92.220
     - 0.288
   * - ``acc_req_ready``
     - 1
     - M5
     - 92.508
     -
   * - ``acc_req_tag[0:7]``
     - 8
     - M5
     - 92.748 to 94.716
     - 0.281
   * - ``acc_req_valid``
     - 1
     - M5
     - 95.004
     -
   * - ``acc_rsp_data[0:255]``
     - 256
     - M5
     - 95.292 to 166.380
     - 0.279
   * - ``acc_rsp_last``
     - 1
     - M5
     - 166.668
     -
   * - ``acc_rsp_opcode[0:1]``
     - 2
     - M5
     - 166.956 to 167.244
     - 0.288
   * - ``acc_rsp_ready``
     - 1
     - M5
     - 167.532
     -
   * - ``acc_rsp_tag[0:7]``
     - 8
     - M5
     - 167.772 to 169.740
     - 0.281
   * - ``acc_rsp_valid``
     - 1
     - M5
     - 170.028
     -

.. list-table:: East edge, south to north, y in um (run r37, commit 5fd1627)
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
     - 34.524 to 119.824
     - 0.315
   * - ``rr_out_valid``
     - 1
     - M4
     - 120.156
     -
   * - ``mc_ard_addr[0:39]``
     - 40
     - M4, M6
     - 143.340 to 150.588
     - 0.186
   * - ``mc_ard_ready``
     - 1
     - M4
     - 150.780
     -
   * - ``mc_ard_tag[0:7]``
     - 8
     - M4, M6
     - 150.972 to 152.268
     - 0.185
   * - ``mc_ard_valid``
     - 1
     - M6
     - 152.464
     -
   * - ``mc_awr_addr[0:39]``
     - 40
     - M4, M6
     - 152.652 to 159.952
     - 0.187
   * - ``mc_awr_data[0:255]``
     - 256
     - M4, M6
     - 160.140 to 207.708
     - 0.187
   * - ``mc_awr_last``
     - 1
     - M4
     - 207.900
     -
   * - ``mc_awr_ready``
     - 1
     - M4
     - 208.092
     -
   * - ``mc_awr_valid``
     - 1
     - M4
     - 208.284
     -
   * - ``mc_hrd_addr[0:39]``
     - 40
     - M4, M6
     - 208.476 to 215.772
     - 0.187
   * - ``mc_hrd_ready``
     - 1
     - M6
     - 215.952
     -
   * - ``mc_hrd_tag[0:15]``
     - 16
     - M4, M6
     - 216.108 to 218.940
     - 0.189
   * - ``mc_hrd_valid``
     - 1
     - M4
     - 219.132
     -
   * - ``mc_hwr_addr[0:39]``
     - 40
     - M4, M6
     - 219.276 to 226.572
     - 0.187
   * - ``mc_hwr_data[0:255]``
     - 256
     - M4, M6
     - 226.768 to 274.380
     - 0.187
   * - ``mc_hwr_last``
     - 1
     - M6
     - 274.576
     -
   * - ``mc_hwr_ready``
     - 1
     - M4
     - 274.716
     -
   * - ``mc_hwr_valid``
     - 1
     - M6
     - 274.896
     -

.. list-table:: South edge, west to east, x in um (run r37, commit 5fd1627)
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
     - 9.276 to 29.724
     - 0.660
   * - ``ahb_hrdata[0:31]``
     - 32
     - M5
     - 30.396 to 50.796
     - 0.658
   * - ``ahb_hready``
     - 1
     - M5
     - 51.468
     -
   * - ``ahb_hreadyout``
     - 1
     - M5
     - 52.140
     -
   * - ``ahb_hresp``
     - 1
     - M5
     - 52.764
     -
   * - ``ahb_hsel``
     - 1
     - M5
     - 53.436
     -
   * - ``ahb_hsize[0:2]``
     - 3
     - M5
     - 54.108 to 55.404
     - 0.648
   * - ``ahb_htrans[0:1]``
     - 2
     - M5
     - 56.076 to 56.748
     - 0.672
   * - ``ahb_hwdata[0:31]``
     - 32
     - M5
     - 57.372 to 77.820
     - 0.660
   * - ``ahb_hwrite``
     - 1
     - M5
     - 78.492
     -
   * - ``fclk``
     - 1
     - M5
     - 87.756
     -
   * - ``mclk``
     - 1
     - M5
     - 91.356
     -
   * - ``frst_n``
     - 1
     - M5
     - 102.060
     -
   * - ``mrst_n``
     - 1
     - M5
     - 105.564
     -
   * - ``scan_en``
     - 1
     - M5
     - 109.020
     -
   * - ``scan_in[0:7]``
     - 8
     - M5
     - 112.524 to 137.004
     - 3.497
   * - ``scan_out[0:7]``
     - 8
     - M5
     - 140.460 to 164.940
     - 3.497
   * - ``test_mode``
     - 1
     - M5
     - 168.396
     -

.. list-table:: West edge, south to north, y in um (run r37, commit 5fd1627)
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
     - 34.524 to 119.824
     - 0.315
   * - ``rr_in_valid``
     - 1
     - M4
     - 120.156
     -
   * - ``cxl_m2s_birsp_bitag[0:11]``
     - 12
     - M4, M6
     - 143.388 to 146.256
     - 0.261
   * - ``cxl_m2s_birsp_opcode[0:3]``
     - 4
     - M4, M6
     - 146.508 to 147.280
     - 0.257
   * - ``cxl_m2s_birsp_ready``
     - 1
     - M4
     - 147.564
     -
   * - ``cxl_m2s_birsp_valid``
     - 1
     - M6
     - 147.792
     -
   * - ``cxl_m2s_req_addr[0:39]``
     - 40
     - M4, M6
     - 148.044 to 158.224
     - 0.261
   * - ``cxl_m2s_req_opcode[0:3]``
     - 4
     - M4, M6
     - 158.508 to 159.312
     - 0.268
   * - ``cxl_m2s_req_ready``
     - 1
     - M4
     - 159.564
     -
   * - ``cxl_m2s_req_snptype[0:2]``
     - 3
     - M4, M6
     - 159.824 to 160.336
     - 0.256
   * - ``cxl_m2s_req_tag[0:15]``
     - 16
     - M4, M6
     - 160.572 to 164.496
     - 0.262
   * - ``cxl_m2s_req_valid``
     - 1
     - M4
     - 164.748
     -
   * - ``cxl_m2s_rwd_addr[0:39]``
     - 40
     - M4, M6
     - 165.008 to 175.212
     - 0.262
   * - ``cxl_m2s_rwd_data[0:255]``
     - 256
     - M4, M6
     - 175.440 to 241.980
     - 0.261
   * - ``cxl_m2s_rwd_last``
     - 1
     - M4
     - 242.268
     -
   * - ``cxl_m2s_rwd_metavalue[0:1]``
     - 2
     - M4
     - 242.508 to 242.796
     - 0.288
   * - ``cxl_m2s_rwd_opcode[0:3]``
     - 4
     - M4, M6
     - 243.036 to 243.856
     - 0.273
   * - ``cxl_m2s_rwd_ready``
     - 1
     - M4
     - 244.092
     -
   * - ``cxl_m2s_rwd_tag[0:15]``
     - 16
     - M4, M6
     - 244.368 to 248.268
     - 0.260
   * - ``cxl_m2s_rwd_valid``
     - 1
     - M4
     - 248.508
     -
   * - ``cxl_s2m_bisnp_addr[0:39]``
     - 40
     - M4, M6
     - 248.796 to 258.960
     - 0.261
   * - ``cxl_s2m_bisnp_bitag[0:11]``
     - 12
     - M4, M6
     - 259.212 to 262.096
     - 0.262
   * - ``cxl_s2m_bisnp_opcode[0:3]``
     - 4
     - M4, M6
     - 262.332 to 263.120
     - 0.263
   * - ``cxl_s2m_bisnp_ready``
     - 1
     - M4
     - 263.388
     -
   * - ``cxl_s2m_bisnp_valid``
     - 1
     - M6
     - 263.632
     -
   * - ``cxl_s2m_ndr_opcode[0:7]``
     - 8
     - M4, M6
     - 263.916 to 265.740
     - 0.261
   * - ``cxl_s2m_ndr_ready``
     - 1
     - M4
     - 266.028
     -
   * - ``cxl_s2m_ndr_tag[0:31]``
     - 32
     - M4, M6
     - 266.268 to 274.380
     - 0.262
   * - ``cxl_s2m_ndr_valid[0:1]``
     - 2
     - M4, M6
     - 274.640 to 274.860
     - 0.220

.. integration tables end
