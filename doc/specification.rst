==========================
Laager-BIE specification
==========================

Laager-BIE is the back-invalidate engine behind one x16 CXL port of the shared-memory
accelerator. It keeps an inclusive snoop filter of the device-memory lines that the host has
cached, orders host and accelerator requests to one line, and sends S2M BISnp when the
accelerator or a filter eviction needs a line back. The block is closed flat on ASAP7 with
the seven-metal stack (M1 to M7) at mclk 800 MHz, with 11 SRAM macros. The plan allows about
50,000 placed cells, and the build is larger (see `Size`_).

What you see at the ports and registers, and the outcome wherever requests meet, is
given in the Laager-BIE interface document. This document describes how the block is built
to meet it.

Function
========

Eight filter banks track the host's lines. A bank holds 256 sets of four 32-bit entries in
one 256x128 macro, so the filter covers 8,192 lines. An entry holds a 29-bit tag, a 2-bit host
state (I, S, E, BI) and an even parity bit. The bank of a line is ``addr[2:0]``, so consecutive
lines go to different banks.

Four inputs reach the banks through a crossbar:

* the host lane carries M2S Req, and replays of blocked requests,
* the RwD lane carries the metavalue updates of ``MemWr``, and is never blocked,
* the accelerator lane carries accelerator reads and writes,
* the back-invalidate tracker sends the lookup that ends an accelerator entry.

A host read that misses the filter is given a way, and a full set evicts a victim by
back-invalidate. An accelerator access to a line that the host holds takes a back-invalidate
entry. Conflicting requests wait rather than being retried. A host request that matches a
back-invalidate entry is parked in the host tracker until the entry ends. An accelerator
request that matches either tracker holds the accelerator lane until its match ends.

Dirty lines written back by the host pass through a 32-line buffer on their way to the
memory controller and, for an accelerator read that waits for them, to ``acc_rsp``.
Every accelerator write line is written into the same buffer on arrival and is read from it
for ``mc_awr``, whether it waits for a back-invalidate or not.

Units
=====

The RTL is one module per file, and each macro, clock gate and synchronizer sits behind a
wrapper.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``bie_bi_tracker``
     - 32 back-invalidate entries (``BI_DEPTH``, 24 to 32), line addresses in flops, payload
       in a 32x46 macro. Issues BISnp, takes BIRsp, resolves BIConflict. Holds the one-cycle
       race check for M2S Req and the match ports of the RwD and accelerator lanes.
   * - ``bie_host_tracker``
     - 24 host-request entries (``HOST_DEPTH``, 24 to 32), addresses in flops, payload in a
       32x46 macro. Blocks accelerator requests to a line with a host request in flight, and
       holds blocked host requests until their back-invalidate ends.
   * - ``bie_filter_bank`` (8)
     - One 256x128 macro. Lookup, tag compare, way and victim choice, whole-set update
       from one pending-write register, forwarding, sweep after reset, parity check.
   * - ``bie_crossbar``
     - Routes the four inputs to banks by ``addr[2:0]``, arbitrates each bank, returns
       results, runs the sweep and arms parity injection.
   * - ``bie_host_lane``, ``bie_rwd_lane``, ``bie_accel_lane``
     - The three request lanes, each with its queue in acceptance order, its stage-5
       decision and its completion pushes.
   * - ``bie_host_port``
     - M2S Req, RwD and BIRsp input stages, BISnp and NDR output queues.
   * - ``bie_accel_port``
     - Accelerator request input with write data, completion output.
   * - ``bie_line_buffer``
     - One 64x256 macro holding 32 lines of two beats.
   * - ``bie_mc_port``
     - The four memory-controller channels, their queues, the line-buffer read engine and
       the per-line ordering.
   * - ``bie_queue``, ``bie_encoder``, ``bie_status``
     - Queue with a registered head, priority encoder, status counters.
   * - ``bie_read_return``
     - The 272-bit through-bus register on fclk.
   * - ``bie_config``
     - AHB-Lite slave and registers on fclk, with the settings and status handshakes.
   * - Wrappers
     - ``bie_sram_256x128``, ``bie_sram_32x46``, ``bie_sram_64x256``, ``bie_clock_gate``
       (ICGx1 with test enable), ``bie_sync`` (two-flop synchronizer), ``bie_reset_sync``.

Pipeline
========

All lanes have the same six stages, so that the banks see one request shape. A stage is one
mclk cycle. Each lane input is a two-entry queue whose head is a register, and that head
register is stage 1. A request that leaves stage 1 enters its lane queue (six entries, in
acceptance order), which issues to the crossbar. A request that cannot complete at stage 5
rewinds its lane to that request, so that the lane issues again from it in order.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Stage
     - Host lane
     - RwD lane
     - Accelerator lane
   * - 1
     - Input head register, placed at the centre of the race-check cluster. Race check
       against all live back-invalidate entries, pass or block. Host-tracker allocation.
     - Input head register for one beat. BIConflict decoded here.
     - Input head register. Write beats go into the line buffer.
   * - 2
     - Lane queue issue, bank arbitration
     - Match against the back-invalidate tracker (attach or BIConflict). Host-tracker
       allocation, any free entry with the reserved pair first. The line straight into the
       ``mc_hwr`` register when that is empty as the header is taken, else both beats into
       the line buffer. Bank arbitration for the metavalue update.
     - Lane queue issue, bank arbitration
   * - 3
     - SRAM read issued
     - Same, for the metavalue update
     - Same
   * - 4
     - SRAM data, forwarding of the write in progress, tag compare, hit, free way and
       victim
     - Same
     - Same, and the match against both trackers and the host-tracker entries allocated
       in the same cycle
   * - 5
     - Decision: park (marked request or way in BI), retry (set changed), stall (no way
       or no entry), or commit with the eviction entry allocated and NDR and ``mc_hrd``
       pushed
     - Update committed
     - Decision: wait (tracker match, way in BI, set changed, no entry or no slot), or
       commit with the back-invalidate entry allocated, or ``mc_ard`` or ``mc_awr`` pushed
   * - 6
     - ``mc_hrd`` queue head register, NDR queued
     - NDR ``Cmp`` queued once ``mc_hwr`` accepted beat 1
     - ``mc_ard`` or ``mc_awr`` queue head register, completion queued

Race check in one cycle
-----------------------

The race check compares the 40-bit line address in the host input head register with all 32
back-invalidate addresses. All these addresses come from registers, so the compares start at
the clock edge. The 32 comparators, the match reduction and the host-tracker allocation are
placed as one cluster in the north band, fed from the host input head register at its
centre. The check runs for a new request and for a replay in the same cycle slot, and the
two alternate when both are waiting.

An entry that ends in the same cycle no longer matches. A request that matches only an entry
that ends in that cycle passes, because a request blocked on it would never be released. The
protocol models found both this and the end condition in the interface's back-invalidate
rules (an entry does not end while a ``MemWr`` to its line is in RwD stages 1 and 2).

Allocation must not search for a free entry in this cycle. The free entry is chosen one cycle
ahead and held as a register, so the allocation is an AND with the pass or block result. A
blocked request waits in a park register until the host payload macro takes its opcode, snoop
type and tag.

Late match by marking
---------------------

A victim is known only in stage 4, and an accelerator entry only in stage 5, so a host
request can pass the race check while an entry for its line is being allocated. The lane
closes this window by marking. In every cycle, each host lane queue entry compares its line
with the eviction entry and the accelerator entry allocated in that cycle, and a match marks
it with that entry index. A request that is written into the queue in the same cycle as an
allocation for its line is compared with its own address, so it is marked too. At stage 5 a
marked request, or one that finds its way in state BI, is parked in the host tracker as if
the race check had matched. The mark clears when the entry ends.

The accelerator lane needs no marking. A victim and an accelerator entry both lie in the set
that is being looked up, so an accelerator lookup of that set in stages 3 and 4 sees the set
change at stage 5, is retried and meets the new entry in its tracker match.


Miss latency
------------

The latency of a host filter miss is counted from the cycle of the ``cxl_m2s_req`` handshake
(cycle 0) to the first cycle with ``mc_hrd_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Stage
     - Host miss without contention
   * - 0
     - pins
     - Valid and ready high at the west pins
   * - 1
     - 1
     - Request in the host input head register, race check passes, host-tracker entry
       allocated
   * - 2
     - 2
     - Request issued from the lane queue, bank granted
   * - 3
     - 3
     - SRAM read issued
   * - 4
     - 4
     - SRAM data, tag compare, miss, free way found
   * - 5
     - 5
     - Decision, update committed, ``mc_hrd`` and NDR pushed
   * - 6
     - 6
     - Request in the ``mc_hrd`` queue head register, ``mc_hrd_valid`` high

The build takes six cycles against the limit of seven, and the workload run measures 6. A
hit takes the same path and the same time.

Macro access schedules
======================

Each macro is single-ported, with one read or one write in a cycle. Read data appears in the
cycle after the access.

Filter banks
------------

A bank macro does one of the following in a cycle: a lookup (read of one set), an update
(write of one whole set), or a step of the sweep. Because the macro has no bit mask, an update
writes all four ways, taken from the lookup that caused it with the change applied.

Each bank holds one pending write. A lookup that changes its set commits at stage 5 and
writes the whole set from a stage-6 register in the next cycle. The write slot is reserved
from stage 5, so the arbiter issues no read in a cycle in which the stage-5 op may write. The
arbiter of each bank grants one input in this order:

#. nothing while the sweep runs or while the stage-5 op may write,
#. the end-of-entry lookup of the back-invalidate tracker,
#. a RwD metavalue update that was refused in the previous cycle,
#. host or accelerator lookup, round-robin between the two lanes,
#. a RwD metavalue update.

A RwD or end-of-entry lookup is held one cycle when the bank's stage 3 holds a lookup of the
same set, so that these updates never read a set whose write is still to come. Host and
accelerator lookups are not held.

The end of an accelerator entry changes its way from BI to S or I. It reads its set through a
fourth crossbar input of its own, and commits like any other update. The entry changes nothing
if the way no longer holds its line in state BI (for example after a parity error).

The tracker finishes accelerator entries one at a time, picked round robin from the last
entry served. The end-of-entry lookup runs only once the entry's transfer is done, so that
its way stays BI until then. For a read without a writeback that is when the read has been
taken for ``mc_ard``, for a forwarded read when ``mc_hwr`` has accepted beat 1, and for a
write when ``mc_awr`` has accepted beat 1. The entry ends four cycles after its lookup is
granted, once its set has been written. A finishing read that the ``mc_ard`` queue refuses
makes that queue look full to the accelerator lane until it gets in, so the lane stops
issuing reads for about 4 cycles while the read is handed off. A finishing write that the
``mc_awr`` queue refuses does the same to that queue, so the lane issues no new write until
the lines ahead of it have drained far enough to leave room for it.

A second ``MemWr`` that attaches to an entry after the first has reached ``mc_hwr`` clears
the entry's record of the first, so the entry waits for the later writeback before its
transfer and its end.

Stage 4 uses the set being written in the same cycle in place of the macro data when the sets
are equal, and a way written in that cycle is never chosen as a victim. A lookup whose set is
written while it is in stage 5 (it read the set before that write) returns a stale result. Its
lane does not commit it and issues it again. With no bank taking more than one miss in two
cycles, a lookup is not refused for the write slot often enough to lower the rates.

Tracker payload macros
----------------------

Host tag, opcode and snoop type ride in the lane queue from stage 1 to stage 6. The host
payload macro is written only when a request is parked, from the race check or from stage
5, and read only to replay it. A park has priority over a replay read, and the replay waits.
Released requests are replayed lowest entry index first. The ``MemWr`` tag waits in flops of its host-tracker entry until
its ``Cmp``.

The back-invalidate payload macro holds the accelerator tag, opcode and line-buffer slot of
an accelerator entry. It is written at allocation and read when the entry ends. An eviction
entry needs no payload and is marked by a flop, so evictions at one a cycle do not touch the
macro. An accelerator entry costs two port cycles, so accelerator requests that need a
back-invalidate run at most at one in two cycles.

Line buffer
-----------

The line buffer holds one 256-bit beat per word, two words per line. A writeback whose header
is taken while the ``mc_hwr`` channel register is empty, and whose line is not forwarded,
goes straight into that register with both beats and costs no port cycle. Otherwise both
beats are written to the buffer and read later, and buffered writebacks leave in the order
in which they arrived. The port cost per line is as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Line
     - Port cycles
     - Note
   * - Writeback, ``mc_hwr`` register empty
     - 0
     - Both beats go straight to ``mc_hwr``
   * - Writeback, ``mc_hwr`` stalled
     - 4
     - Two writes, two reads
   * - Writeback attached to an accelerator read entry
     - 4
     - Each read feeds ``acc_rsp`` and ``mc_hwr`` together
   * - Accelerator write, waiting or not
     - 4
     - Two writes on arrival, two reads to ``mc_awr``

An accelerator read entry reads its forwarded line only once both beats of the attached
``MemWr`` are in the buffer. For a clean line the BIRsp can come first, and the ``MemWr`` can
then attach in the cycle in which the tracker picks the entry to finish. The tracker then
puts the entry back and picks it again after beat 1 has been written.

Reads have priority over writes, then RwD beats over accelerator beats. A read is the only
way to free a slot, so giving it priority keeps the buffer from filling while arrivals wait.
An arriving beat that is refused waits in its input head register. At one dirty line every
four cycles the writebacks take at most half the port, and the rest carries one accelerator
write every eight cycles at the same time. A buffered line is read at about one beat every 1
to 3 cycles, depending on the other traffic.

Accelerator lines hold at most ``acc_slot_limit`` slots (at most 30), so at least two slots are
left to writebacks. A writeback slot is freed through ``mc_hwr`` alone, or through ``mc_hwr`` and
``acc_rsp`` for a forwarded line, and does not wait for a back-invalidate.

Clocks and resets
=================

mclk clocks everything except the AHB-Lite slave, its registers and the through-bus
register, which are on fclk. Settings cross from fclk to mclk, and status from mclk to fclk,
by toggle handshakes through ``bie_sync``, with the data held stable while a toggle is in
flight. The only other signal that crosses is given below.

Registers reset synchronously from their domain's ``bie_reset_sync`` output, so that
any flip-flop can become a scan flip-flop. Each clock gate is open while its domain is in
reset, because a synchronous reset needs a clock edge. Four kinds of register have no reset:

* the 7-bit generation count, which steps by one each time the mclk reset ends,
* the through-bus register including its valid bit, which copies its input on every fclk
  edge so that no beat is lost while ``frst_n`` is released,
* data arrays qualified by a valid bit that is reset (tracker payload fields, channel data,
  queue data), to save area,
* the two words held for the handshakes (``send_settings`` on fclk and ``send_status`` on
  mclk), so that a reset of one side never changes a word that the other side may be
  capturing.

Besides the two toggles and their acknowledges, one more signal crosses: the mclk internal
reset level, synchronized into fclk, so that the fclk side knows when to send the settings
word again.

Clock tree
----------

The mclk tree starts at the mclk pin in the middle of the south edge. Each clock gate is
placed at the centre of the registers that it drives, and each clock and each clock gate
gets a tree of its own from the tree builder, which puts the gates on a shallow branch, so
the registers spread over about 140 ps before balancing. After the tree is built, every
clock net longer than 60 um is split by a buffer. The trunks, which drive only clock buffers
and gates, are routed on M5 to M7 at the minimum width, with no rule of their own. Twice the
width was tried (run r27), but it is no width of the technology's width table, and the
deck's W.3 rules forbid it on short pieces (design review CT-2). Only the synthesized clock
gate cell (ICGx1 in RVT) is allowed in every stage, so that no repair resizes or swaps a
gate and moves its branch against the balance (design review CT-1).
The tree is built and balanced with the mean RC of M5 and M6. It is then balanced in rounds
at the slow corner. Every part of the tree whose latest register is early by more than 20 ps
(mclk) or 40 ps (fclk) is delayed at its own top: a whole early branch by a chain of
buffers, one for each 25 ps, and early registers or clock gates on a net with later loads by
one buffer ahead of their clock pins. A gate is therefore delayed together with its
registers, and keeps only its own lead on the registers that launch its enable. Enables that
arrive late in the cycle do not drive clock gates (see the memory controller's read queues
and the banks' update gate).

The SRAM clock pins are taken off the clock nets before the tree is built, and are joined
afterwards to the net one level above the nearest register leaf. A macro is then clocked 15 to
80 ps ahead of the register mean at the slow corner, which helps its 50 ps of hold at the
inputs and its read path, and costs time only on the paths into it. The project's clock
check holds each macro between 80 ps ahead of the register mean and 40 ps after it.

Inputs that feed registers directly get a hold cell each where the port's minimum delay of 0
leaves them short of hold, because timing repair leaves paths that start at a port.

The tree must hold the mclk skew over all registers to 40 ps at SS and at FF once routed,
and the routed skew should stay within 10 ps of the skew that the tree stage measures. The
first layouts met 40 ps only on the tree stage's estimate. The plan was changed as follows,
and the Laager-BIE run record of the clock tree trial gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - Item
     - Earlier plan
     - Plan now
     - Reason
   * - Clock gates
     - left where the placer put them, beside their enable logic
     - moved to the centre of their registers before the tree is built
     - the long wires to and from a distant gate were the slowest in the global route
   * - Long clock wires
     - as the tree builder made them
     - split by a buffer beyond 60 um
     - a long wire routed through the channels took more than twice its estimated delay
   * - Trunk layers
     - M4 to M7
     - M5 to M7
     - off M4 the routed skew at SS fell from 55.6 to 47.3 ps
   * - Trunk width
     - the tree builder's double spacing near each root
     - minimum width and spacing (r27 tried twice the width, which the deck forbids)
     - double spacing as well left the global route with overflow; twice the width breaks
       the W.3 rules
   * - Clock gate cells
     - free for the repairs
     - ICGx1 in RVT only
     - a gate swapped to SLVT by the repair moved its branch by about 13 ps once routed
   * - Clock wire RC for the tree
     - M5 (19 ohm/um)
     - mean of M5 and M6
     - the layers that the trunks use
   * - Trees, balancing, SRAM clock pins
     - a tree for each clock and gate, balancing rounds at SS, SRAMs one level above their
       nearest register leaf
     - unchanged
     - the tree builder's own level balancing gave the same routed skew at 44 ps more
       insertion delay

Handshake timing
----------------

A toggle launched on fclk is seen on mclk after at most three mclk edges, and the answer
takes at most three fclk edges to come back. One round trip is at most 2.0 + 3 x 1.25 + 1.25 +
3 x 2.0 = 13.0 ns. A new settings value may wait for one round trip in flight and then needs
one forward trip (2.0 + 3.75 + 1.25 = 7.0 ns), so it is in effect within 20 ns. The status word
is sampled once a round trip, so a copy on the fclk side is at most 13.0 + 9.25 = 22.25 ns old.
The interface document gives 40 ns for both, which leaves margin for the clock-gate and
register stages on each side.

Reset of one domain
-------------------

A reset of mclk alone clears the filter (by the sweep), both trackers, the line buffer state,
the queues and the status counters, and steps the generation. Everything in flight is
lost, and the host must meet the obligation given in the interface document before it
asserts ``mrst_n``. The fclk side keeps ``SETTINGS`` and sends it again when the mclk side
leaves reset, so that mclk runs on the value that AHB reads back. The sweep writes one set of
each bank per cycle for 256 cycles, and no mclk port is ready until it has ended.

A reset of fclk alone returns the AHB registers and the settings holding register to their
defaults and sends the default word to mclk. The mclk traffic goes on. The through bus is not
reset and keeps its one-cycle latency.

Minimum reset length
--------------------

Each reset must be long enough to assert its domain's synchronizer, clear all registers,
and let one handshake that was in flight settle before the domain leaves reset. All
pipeline stages reset at the same edge, so the pipeline depth adds one edge, not seven.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - mclk domain
     - fclk domain
   * - Reset synchronizer, two flops and the first reset edge
     - 3 x 1.25 = 3.75 ns
     - 3 x 2.0 = 6.0 ns
   * - All registers cleared (one edge, gates open)
     - 1.25 ns
     - 2.0 ns
   * - One handshake toggle in flight, the longer direction (one mclk launch and three fclk
       synchronizer edges)
     - 1.25 + 3 x 2.0 = 7.25 ns
     - 7.25 ns
   * - Total
     - 12.25 ns
     - 15.25 ns

Both resets are specified with one minimum of 20 ns (16 mclk cycles, 10 fclk cycles), which
covers the larger total with 4.75 ns of margin.

Floorplan
=========

The outline is the die, a rectangle 1.6 times taller than wide, because the die is the
boundary that the abstract gives the top level. The core sits 4 um inside it on every side,
and the outline is sized for a starting utilization of 52% (cells and macros over the core).
The figures below rest on a first estimate of the cell area, which the synthesized netlist
replaces (see below).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Area (um2)
     - Derivation
   * - Filter banks
     - 11,236
     - 8 x 16.72 x 84.0
   * - Tracker payload macros
     - 136
     - 2 x 6.08 x 11.2
   * - Line buffer
     - 1,556
     - 33.25 x 46.8
   * - Macros
     - 12,928
     -
   * - Standard cells (estimate)
     - 7,500
     - about 50,000 cells
   * - Core
     - 39,290
     - (7,500 + 12,928) / 0.52

With height = 1.6 x width, the width is sqrt(39,290 / 1.6) = 156.7 um and the height is
250.7 um. You will get about 157 x 251 um (929 rows of 0.27 um).

The floorplan stage solves (W - 2m)(1.6 W - 2m) = (cells + macros) / 0.52 for the die width
W with the margin m of 4 um, then puts the core on the site and row grid. The cell area in
this sum is measured on the netlist that the stage lays out, so the outline follows the RTL
and every layout starts at 52%. Run r37 (commit 7934c50) measures 11,851 um2 of cells in
89,523 cells and 12,928 um2 of macros. It gives a die of 179.118 x 286.470 um (aspect
1.5993, 51,312 um2) around a core of 171.126 x 278.370 um, at 52.0%. After placement the
cells, taps and macros fill 56.5% of the core. The placer's target density is 0.68. At 0.60
the placer raises the target to a floor of about 63% and spreads the cells evenly, which
cost 177 ps of setup at placement in the smaller outline of run r36 and left -97.4 ps in an
outline sized at 52% (run r36e). Up to r23 the core, not the die, was 1.6 times taller than
wide (core 168.912 x 270.270 um in a die of 176.904 x 278.370 um, aspect 1.574). The regions
below keep their order and scale with the core.

Regions
-------

The floorplan follows the data flow. Host traffic enters at the west, memory traffic leaves at the
east, the accelerator is at the north, and the banks fill the centre and south. Extents are
given from the south-west corner of the core and are first estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Region
     - Extent (um)
     - Contents
   * - Bank field
     - x 24 to 133, y 16 to 188
     - The eight banks as two face-to-face pairs of columns, two banks high: MY bank,
       channel, R0 bank, then the same again. Each channel (about 16 um) holds the pipelines
       of its four banks and carries their requests north. A gap of about 10 um between the
       pairs holds the through-bus repeaters.
   * - North band
     - y 188 to 251
     - Accelerator pins along the north edge, both trackers and the race-check cluster,
       the two tracker payload macros next to their trackers, the crossbar at the mouths of
       the channels. The line buffer is placed towards the north-east, at least 8 um in from
       the north and east edges, so that pins keep their access.
   * - West strip
     - x 0 to 24
     - Host input and output stages. Host pins in the upper part of the west edge,
       ``rr_in_*`` in the lower part.
   * - East strip
     - x 133 to 157
     - Memory-controller channel registers, with their pins in the upper part of the east
       edge. The through-bus register, with ``rr_out_*`` in the lower part, level with
       ``rr_in_*``.
   * - South band
     - y 0 to 16
     - AHB-Lite slave, registers, synchronizers and test ports, with ``ahb_*`` pins on the
       south edge.

Each macro blocks M1 to M4 and is placed R0 or MY so that its pins face the logic that
drives it. The bank macros have their pins on the left edge on M4, so a bank west of its
channel is placed MY and a bank east of it R0. Macros keep a halo of 1.5 um.

Above the macros only M5 to M7 are open, and M6 is the only horizontal layer there. The
through bus crosses the bank field on M6. Host data and the crossbar stay in the north band
and the channels, where M2 and M4 are free.

Power grid
==========

M1 and M2 follow the rows as rails, joined by V1 cuts at the minimum pitch, about 3.1
million cuts. A cut every 1.08 um would leave about 104,000 cuts and lower the detailed
router's peak from 19.3 GB to 15.7 GB (runs r34 and r32). It costs about 0.24 points of
static drop on VDD under sign-off's load (3.03% in r32 against 2.79% in r23), which is over
the 3% limit and twice the 0.12 points that the flow's own IR estimate gives. M5 straps run
north to south across cells and macros and join the macros' M4 supply pins. M6 straps run
east to west and M7 straps north to south. A tracker macro is only 6 um wide, so the core's
M5 straps would cross it once or not at all. It is given its own M5 straps at a 1.44 um
pitch, joined to its M4 pins and to M6. The core's M5 straps start 0.394 um from the core's
west edge, or at the nearest offset (in steps of 0.072 um) at which no strap straddles the
edge of a bank or of the line buffer, because a strap over a macro edge loses its vias to
the macro's M4 pins. The bank field is centred in the core, so its edges move against the
straps whenever the core's width changes. The grid stage counts those vias per macro and net
for each offset it tries, and stops when none joins every macro. The rails join the M5
straps through M2-M5 via stacks two cuts wide. At the strap's full width a stack's M3 and M4
landings covered 11 M3 tracks and sat off the M3 grid, and the router's last markers in the
first layouts were all against them. A stack carries a few microamperes on average. Still,
the routed layout of r14 read about 0.4 points more static drop than r13, and the narrower
stacks are the likely cause. The supply pins are on M7 along all four edges. The north and
south edges use the ends of the M7 straps. The west and east edges have an M7 ring pair that
joins the M6 straps, and their pins are M7 landings at the die edge on the ends of the M6
straps.

Track budgets
-------------

A track is taken by the grid wherever a signal wire of the layer's minimum width on it
would come closer to a strap than the spacing table allows. For every strap width here the
table asks 0.072 um, so a pair of width P (both straps and the gap between them) takes the
tracks whose centres lie within P + 2 x 0.072 um plus one minimum width. Pitches, spacings
and widths are those of the ASAP7 technology LEF. Each pair is one VDD and one VSS strap.
The shares below are counted by the floorplan check on the placed database, over the core.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 20 20

   * - Layer
     - Track pitch (um)
     - Strap width (um)
     - Pair pitch (um)
     - Tracks per pair
     - Share used
   * - M5
     - 0.048
     - 0.408
     - 4.32
     - 22.0 of 90
     - 24.5%
   * - M6
     - 0.064
     - 0.544
     - 5.76
     - 21.0 of 90
     - 23.4%
   * - M7
     - 0.064
     - 0.544
     - 4.48
     - 20.8 of 70
     - 29.7%

The plan allowed about 10% of M5, 15% of M6 and 20% of M7. Within those budgets the grid
holds 3% only up to about 48 mW of evenly spread load, and the load that sign-off measures
is larger and gathers in the middle of the core (see below). Every layer is therefore above
its plan budget. M6 matters most, because it is the only horizontal layer over the bank
field and also carries the through bus (273 of the 3,917 tracks across the height, 7%). The
grid leaves 77% of M6 to signals, and the global route of the IR study below has no
overflow with it. The floorplan check holds the grid to 22% of M5 and M6 and 28% of M7, so
this grid fails it on every layer.

IR drop
-------

The static drop must stay within 3% of the supply on each rail, which is 21 mV at the typical
0.7 V. In a hierarchy the drops of the levels add, so this is the block's own share, measured
from its supply pins. The top level must deliver the supply to the pins within its own share.

Sign-off judges the drop at the power of the ``workload`` run on the final netlist at the
typical corner. It adds the specification's macro powers (1.5 mW a bank, 2 mW the line
buffer, 0.4 mW a tracker macro) to the power that each macro's Liberty view gives, so the
macros count twice over what the limits list.

Grid load
^^^^^^^^^

The grid is held to the workload's power as sign-off counts it. That is the power of the
``workload`` run's activity on the final netlist at the typical corner, with the
specification's macro powers added to each macro's Liberty power. The requirements set the
limit at the workload's power, and the workload is the sustained traffic that the block is
specified for (one host and one accelerator request a cycle and one dirty line every four
cycles), so no steady operating case draws more. On r23's layout this load is 63.4 mW, and
sign-off reads 2.79% on VDD and 2.62% on VSS. The margin at this load is therefore 0.21
points on VDD (1.5 mV) and 0.38 points on VSS (2.7 mV). The worst node's drop scales with the
load, so 3% holds up to about 68 mW of the same spread, 7% above the workload.

The flow's own estimate (``make pnr-ir``) takes an input activity of 0.2 on every input.
It gives 174 mW on r13's routed database, 2.8 times the workload, because it toggles logic
that the workload leaves idle. It is no operating case, so it is not held to 3%. It serves to
compare grids on one placement.

Sheet model
^^^^^^^^^^^

Each layer is treated as a sheet of R_sq x (pair pitch) / (strap width) for each net, with
R_sq from the platform's RC settings (0.46, 0.38 and 0.40 ohm per square for M5, M6 and
M7). This gives 4.90, 4.02 and 3.30 ohm per square. M5 and M7 conduct north to south in
parallel (1.97 ohm per square) and M6 east to west. A sheet of width L fed on both sides
drops J x R x L^2 / 8 in the middle for a current density J. With the core of 168.6 x 269.7
um fed on all four edges, the exact solution for an even load gives 0.29 mV per mW, so 3%
holds to 71 mW. The first layout's grid gave 0.46 mV per mW (45 mW).

The workload does not load the core evenly. The bank macros, their channels and the
crossbar sit in the middle. With the grid above, the analysis of the placed design gives
0.44 mV per mW under sign-off's load and 0.53 mV per mW with the specification's macro
powers alone, 1.5 to 1.8 times the even-load figure.

Workload power
^^^^^^^^^^^^^^

The activity comes from the ``workload`` run (``+seed=1``), over its measured window of
2,000 mclk cycles (10,814 to 13,314 ns). Register outputs, clock-gate outputs, macro outputs
and input ports take the toggle rate and duty of their RTL signal, and the timer propagates
activity through the logic. This covers 14,088 of the 14,293 registers (98.6%), all 133
clock gates and all 1,372 macro outputs, and every other pin takes propagated activity.
Sign-off instead simulates the netlist, so its figure will differ. The clock tree is not
built yet, and it will add about 15 to 25% to the logic power.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part (typical corner, 0.7 V, placed, ideal clocks)
     - Power (mW)
   * - Standard cells, workload activity
     - 26.6
   * - Macros, Liberty views, workload activity
     - 25.2
   * - Macros, specification's powers
     - 14.8
   * - Total as sign-off counts it
     - 66.6
   * - Standard cells, vectorless (input activity 0.2)
     - 110.6

IR study on the placement of b368363
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid was rebuilt on a copy of the placed database and analyzed from its M7 pins with
``analyze_power_grid``, as ``flow/scripts/ir_drop.tcl`` does. The first row is the first
layout as committed. In the second, the north and south pins reach over the M6 ring.
Before that change they held no grid node, so the analysis dropped them as sources without
a warning, while sign-off moves such a source along its strap to the nearest node.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - Grid
     - Load
     - Power (mW)
     - VDD
     - VSS
   * - First layout, pins 1 um deep
     - Workload, specification's macro powers
     - 41.4
     - 5.24%
     - 4.88%
   * - First layout
     - Workload, macros as sign-off counts them
     - 66.6
     - 6.96%
     - 7.34%
   * - First layout, pins 1 um deep
     - Vectorless, specification's macro powers
     - 125
     - 9.17%
     - 9.01%
   * - Within the plan budgets (M5 10%, M6 15%, M7 20%)
     - Workload, macros as sign-off counts them
     - 66.6
     - 5.82%
     - 5.78%
   * - This grid
     - Workload, specification's macro powers
     - 41.4
     - 3.12%
     - 2.71%
   * - This grid
     - Workload, macros as sign-off counts them
     - 66.6
     - 4.15%
     - 4.00%
   * - This grid
     - Vectorless, specification's macro powers
     - 125
     - 5.82%
     - 5.40%

The same netlist was placed again with this grid (``make place`` and ``make pnr-groute`` in
a build folder of its own). Placement did not change (mclk WNS -16.2 ps before the tree),
and the global route with the flow's adjustment of 0.25 still has no overflow. The denser
M5 straps bring more via stacks down to the rails, which costs M3 10% of its resource.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route
     - First layout
     - This grid
   * - Usage, all layers
     - 28.5%
     - 31.0%
   * - Usage of M3, M5, M6, M7
     - 42.2%, 26.9%, 28.6%, 8.7%
     - 44.5%, 31.6%, 31.1%, 13.3%
   * - Overflow
     - 0
     - 0
   * - mclk WNS, TNS (ps)
     - -49.5, -1,824
     - -55.4, -2,311

``make pnr-ir`` on that placement, with vectorless activity and the macros counted as
sign-off counts them (151 mW), reads 6.84% on VDD and 6.57% on VSS.

A heavier grid (M5 21.7%, M6 25.7%, M7 30%) read 4.12% and 3.95% under sign-off's load, so
the drop no longer follows the straps. Under sign-off's load the worst points of this grid
are the two tracker macros (28.6 and 28.8 mV) and the two upper banks beside the middle
channel (24.6 mV), where the load is densest. The trackers' own M5 straps did not lower
their drop, but they keep the trackers joined wherever the core straps fall. With the
specification's macro powers alone, the worst point is the end of a row in the middle
channel beside bank 5 (21.8 mV).

The grid therefore does not hold 3% under sign-off's load. It holds 3% up to about 48 mW
spread as sign-off's load is spread, and that load with the clock tree comes to about 71 mW.
With the specification's macro powers alone it is at 3.1% before the clock tree. The rest
must come from the load. Most of the macros' Liberty power is their clock pins (1.35 pJ an
edge for a bank, 2.15 mW at 800 MHz), so clock-gating each bank macro in the cycles when it
is not accessed is the largest single step.

Feed points
-----------

The north and south edges are fed at the end of every M7 strap, a feed-point pitch of 4.48 um
for each net. Each of these pins reaches from the die edge over the M6 ring, so that it holds
the strap's via to the ring. The west and east edges are fed at the end of every M6 strap, a
pitch of 5.76 um for each net. The strap runs on under the ring pair to an M7 landing of
0.544 x 0.544 um at the die edge, joined to it by V6. The kit's deck allows no M7 shape
wider than 0.64 um (M7.W.2), so M7 cannot run east to west past the ring, and a landing at
the edge is the only M7 shape that a top-level wire can reach without crossing the other
net. The strap ends 0.372 um from the edge (the 0.3 um signal pin length
and 0.072 um of spacing). An M6 signal pin in such a row would face the strap end, and in
run r36d 163 of them held about 300 router markers for ten detailed-routing iterations. The
pin stage therefore puts every west and east pin that would lie within two M6 pitches
(0.128 um) of an M6 strap on M4, and stops on any M6 pin left there. Every pin touches the die
edge and holds a via of its own net. The pitches and the feed-point list are given for the
top level in the Laager-BIE integration notes, and the same points are given to sign-off as
the supply sources.

Timing budgets
==============

The clock periods, uncertainties and port budgets are those of the specification's limits. At
mclk, a path between registers has 1,250 - 40 = 1,210 ps at the slow corner. The macros have
only a typical timing view, so any figure that includes a macro is an estimate.

Stage guard bands
-----------------

Sign-off is passed with room, so that a rebuild that differs by a few cells keeps its
verdict. The aim at sign-off is a setup slack of at least +10 ps at the slow corner, a hold
slack of at least +5 ps at the fast corner, and every slew and capacitance at least 5% under
its limit. The SDC's uncertainties and derates are not changed for this. r23 passed with
+2.0 ps, +1.8 ps and 0.2%, and an ECO round of 219 cells on it moved the worst setup slack
by 4 ps.

Each stage repairs to the aim plus what its own estimate can still lose before sign-off.
The losses come from the stage correlation of run r24, taken with the layer RC that the
flow now uses (``flow/scripts/layer_rc.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Stage
     - Parasitics
     - Setup guard (ps)
     - Derivation
   * - Placement
     - Steiner estimate, ideal clocks
     - 0
     - The clock tree is not built, so the stage only removes the worst misses.
   * - Timing repair after the tree
     - Steiner estimate, propagated clocks
     - 15
     - The aim of 10 plus part of the detours that only the global route shows. The
       global-route stage repairs the rest.
   * - Global route
     - Global-route estimate
     - 20
     - The aim of 10 plus the estimate's gap to the routed extraction, 6 ps at the worst
       endpoint and 14 ps at the median of the 200 worst (r24).
   * - ECO and threshold swap
     - Extraction, as sign-off's
     - 10
     - The aim, since the ECO times on the same extraction as sign-off.

Hold is repaired to +8 ps at both corners after the tree and in the ECO (the aim of 5 plus
3 ps for the wiring of the ECO's own cells). It is not repaired on the global-route
estimate, which moves the clock arrivals of a tree built on the Steiner estimate. The
design-rule repair of the global-route stage and of the ECO keeps 10% of room on every slew
and capacitance limit, twice the aim, because a detailed route lengthens some nets.

SRAM read path
--------------

Stage 4 starts at the macro clock and ends at the stage-5 register. The macro's typical
clock-to-data time is 218 ps, taken as 240 ps with a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Budget (ps)
   * - Macro clock to data, 218 ps plus 10%
     - 240
   * - Wire from the left-edge pins into the channel, and buffers
     - 80
   * - Forwarding multiplexer (select prepared in stage 3)
     - 60
   * - Four 29-bit tag compares and the parity trees, in parallel
     - 250
   * - Hit, free way and victim choice
     - 200
   * - Register setup
     - 30
   * - Margin
     - 350
   * - Total
     - 1,210

The address, chip enable and write enable of the macro must arrive 50 ps before its clock.
They come from the stage-3 arbiter in the channel next to the macro.

Race-check path
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Budget (ps)
   * - Clock to output of the input register at the cluster centre
     - 50
   * - Fan-out of 40 address bits to 32 entries
     - 160
   * - 40-bit compare per entry
     - 150
   * - Reduction of 32 match bits, gated by entry valid
     - 100
   * - Pass or block, and the ready update
     - 60
   * - Allocation (AND with the free-entry register) and entry load enable
     - 80
   * - Clock-gate enable setup
     - 40
   * - Margin
     - 570
   * - Total
     - 1,210

Port budgets
------------

Outputs come straight from registers, and data and valid inputs go straight into registers.
A ready input drives the pop logic of its output queue, which loads the next entry into the
registered head, so a ready input meets a few gates before its registers. The time left
inside the block for the wire and logic between pin and register is the period less the
external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 18 32

   * - Ports
     - Clock
     - External (ps)
     - Inside (ps)
     - Placement of the port registers
   * - ``cxl_*``
     - mclk
     - 560
     - 650
     - West strip, host input register at the race-check cluster
   * - ``mc_*``
     - mclk
     - 500
     - 710
     - East strip
   * - ``acc_*``
     - mclk
     - 625
     - 585
     - North band, close to the north edge
   * - ``ahb_*``
     - fclk
     - 1,100
     - 840
     - South band
   * - ``rr_*``
     - fclk
     - 900
     - 1,040
     - Register in the east strip, so the input side crosses the block

Throughput
==========

Sustained rates are measured by the workload run, after a warm-up that fills the filter.
Each ``*_rate_pct`` figure is 100 times the transfers accepted in a window of at least 2,000
cycles, divided by the number that the stated rate allows (one a cycle for host and
accelerator requests, one every four cycles for dirty lines).

Workload
--------

The warm-up fills all ways of all sets with a line of the host. Ways fill in order from way
0. In bank b, the line that lands in way (b mod 4) is read with ``MemRd SnpInv`` (E, and the
host treats it as modified), and the other three with ``MemRd SnpData`` (S).

In the measured window, in cycle t, with bank b = t mod 8 and set s = (t div 8) mod 256:

* the host offers a ``MemRd`` to a new line in bank b and set s. It uses ``SnpInv`` when
  (s mod 4) equals (b mod 4), and ``SnpData`` otherwise. Every host read misses and evicts
  one victim by ``BISnpInv``,
* the accelerator offers a read to a line that the host does not hold, in bank ((t + 4) mod
  8). Every accelerator read misses the filter and goes to ``mc_ard``,
* the host of the testbench answers each BISnp at a fixed distance from its handshake. For a
  victim in S, the BIRsp handshake comes 24 mclk cycles after the BISnp handshake. For a
  victim in E, the host offers the ``MemWr`` (metavalue I) 20 cycles after the BISnp
  handshake, and offers the BIRsp once beat 1 has been accepted, but not earlier than 24
  cycles after the BISnp handshake.

BIRsp carries one message a cycle. A BIRsp for a victim in S keeps its cycle, and a BIRsp
behind a ``MemWr`` takes the next cycle that no such BIRsp holds, oldest first.

Each bank evicts once in eight cycles, so its victim pointer steps through the four ways and
the victim in set s is way (s mod 4). That way holds an E line only when (s mod 4) equals (b
mod 4), and the read that replaces it takes E again, so one eviction in four is dirty for as
long as the run lasts. The dirty evictions of the banks are staggered, which gives one dirty
line every four cycles on RwD on average, at most two in any five cycles. The RwD lane
accepts the beat 0 of a ``MemWr`` four cycles after the previous one at the earliest, so a
``MemWr`` that follows another closely waits up to three cycles at the RwD input. The
BIRsps behind a ``MemWr`` therefore come 25 to 29 cycles after the BISnp handshake.

Each bank takes one host miss in eight cycles, well within the condition of one miss in two
cycles. A bank is busy for about 3.3 of every 8 cycles (host lookup and update, accelerator lookup, and a quarter of a
``MemWr`` lookup). NDR carries 1.25 messages a cycle (a ``Cmp-S`` or ``Cmp-E`` each cycle and a
``Cmp`` each four cycles) on its two slots.

Back-invalidate tracker depth
-----------------------------

An eviction entry lives from its allocation in stage 5 to its end. The planned figures are
set against those of the workload. The host's step is the stated one for a victim in S, and
the engine's steps are means measured at 32 entries in run r26.

.. list-table::
   :header-rows: 1
   :widths: 56 14 14

   * - Step
     - Planned cycles
     - Workload cycles
   * - Allocation to BISnp handshake (BISnp output register)
     - 1
     - 2
   * - Host of the testbench, BISnp handshake to BIRsp handshake
     - 20
     - 24
   * - BIRsp input register, BITag decode and entry end
     - 2
     - 4
   * - Freed entry seen by the allocation register
     - 1
     - 1
   * - Lifetime
     - 24
     - 31

At one eviction a cycle, the entries in flight equal the lifetime less the cycle in which a
freed entry is not yet seen. The workload therefore keeps 30 entries busy
(``STATUS1.bi_busy`` reads at most 30 in the window). The table gives the rates of the
workload run on the RTL with its repairs at each depth, built with ``BI_DEPTH`` set in the
environment of ``tb/run_bench.sh``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``BI_DEPTH``
     - ``host_rate_pct``
     - ``accel_rate_pct``
     - ``dirty_rate_pct``
   * - 24
     - 72.7
     - 96.9
     - 73.0
   * - 30
     - 88.5
     - 99.7
     - 88.8
   * - 31
     - 100.0
     - 100.0
     - 100.0
   * - 32
     - 100.0
     - 100.0
     - 100.0

The design's depth is 32, the planned depth. At 31 entries the workload keeps 30 busy in
every cycle of the window and has no entry to spare, because the BIRsps behind a ``MemWr``
come up to 5 cycles later than the others (see `Workload`_). It runs at full rate only with
the testbench's order of BIRsps, in which a BIRsp for a victim in S keeps its cycle. A copy of
the testbench whose host gives the BIRsps behind a ``MemWr`` their cycles first measured
88.5%, 99.3% and 88.4% at 31 entries, and 100% at 32 entries under every order that was
tried. With a host that answers exactly 20 cycles after the handshake, the workload runs at
full rate from 27 entries (run r26). A slower host lowers the rate to about the depth
divided by the lifetime, which the ``rates`` run reports as a measured figure (47.9% with a
host that answers after 60 cycles). The payload macro has 32 rows, one for each entry.

The host tracker is built at the lowest acceptable depth of 24 (``HOST_DEPTH``), and the
back-invalidate tracker at 32 (``BI_DEPTH``). The workload's ``bi_live_max`` figure (22 at
32 entries) counts only the snoops that the host has not yet answered, not the entries in
use. The first synthesis gave 88,280 cells at 32 and 32, against the plan's 50,000, and the
two trackers held 33,400 of them. The back-invalidate tracker cannot be cut to 24 without
losing the workload's rate (72.7% at 24 entries). The host tracker has no such limit, so it
is the one that is cut.

The host tracker is not on the critical path of the workload. An M2S Req holds an entry for
about six cycles and a ``MemWr`` for about six, which gives about eight entries in use. The rest
is for requests blocked during back-invalidates.

Runs outside these conditions report their lower rate as a measured figure. Host misses that
all fall in one bank run at about 50%, because each needs a lookup and a whole-set write.

Size
====

The plan's 50,000 cells was an estimate made before the RTL. The RTL with its repairs, at
the design's depth of 32, synthesizes to 89,523 cells (run r37), with 15,316 flip-flops and
169 clock gates, in 11,851 um2 of cells and 12,928 um2 of macros. The frozen RTL of run r10
gave 80,597 cells at the same depth, with 14,271 flip-flops and 121 clock gates. Nothing is
padded and no function is cut to meet a count, so the planned size is corrected to the
measured one below. The block is sized by what it must hold. The trackers' match ports
compare every live entry's line address with three requests a cycle, and the
memory-controller port keeps 256-bit data queues with an order check per line.

The cells of each unit come from the names that flat synthesis keeps. Registers keep their
unit's name, and every other cell is given the unit of most of the cells that it drives
(``flow/scripts/unit_census.py``). The split between units that share logic is therefore
approximate, to about a thousand cells. The census of r36 places 89,582 of its 89,583
cells. The frozen RTL's columns are rounded to hundreds.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Unit
     - Synthesized, r36
     - Synthesized, frozen RTL (r10)
     - Placed, frozen RTL (r22)
     - Main cost
   * - ``bie_mc_port``
     - 20,857
     - 17,800
     - 18,000
     - 256-bit data queues and the per-line order checks
   * - ``bie_bi_tracker``
     - 14,258
     - 13,400
     - 14,500
     - Three 32-entry match ports of 40 bits (race check, accelerator, RwD)
   * - ``bie_host_tracker``
     - 11,812
     - 9,200
     - 6,200
     - 24 line addresses and their match port
   * - ``bie_filter_bank``, 8 together
     - 19,710
     - 20,000
     - 20,500
     - Stage registers of the 128-bit set, compare, parity
   * - Host port and lane, RwD lane
     - 12,096
     - 9,400
     - 14,000
     - Request and RwD registers, late-match marking
   * - Accelerator port and lane
     - 7,219
     - 7,200
     - 8,000
     - Request registers and their match against the trackers
   * - Rest (crossbar, line buffer control, read return, configuration, status)
     - 3,630
     - 3,600
     - 4,400
     -
   * - Total
     - 89,582
     - 80,597
     - 85,549
     -

Each later stage adds cells of its own. The counts below are by the name prefix that each
stage gives its new cells (``flow/scripts/cell_census.tcl``), on the databases of the clean
rebuild r22 and of the signed-off layout r23.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Cells after it
     - What it adds
   * - Synthesis
     - 80,597
     - 66,205 logic cells, 14,271 registers, 121 clock gates
   * - Placement and its repair
     - 85,612
     - 8,670 repair buffers in place of 6,775 synthesis buffers, 2,401 port buffers, 444
       slew buffers
   * - Clock tree
     - 87,641
     - 2,007 clock buffers, 16 scan port buffers
   * - Timing repair after the tree
     - 96,688
     - 7,824 hold cells, 1,223 hold cells behind input ports
   * - Global route
     - 96,755
     - 67 wire buffers
   * - ECO, first round (r22)
     - 102,721
     - 4,698 hold cells, 881 late hold cells, 186 port hold cells, 134 scan hold cells, 46
       clock delay buffers
   * - Five ECO rounds and the swap (r23)
     - 102,573
     - 14,849 hold cells in all (13,000 from repair, 1,498 behind ports, 225 at scan inputs,
       126 late)

Hold cells are the largest addition after placement, about 15,000 in r23. They come from the
clock skew between gated and free branches (up to 85 ps at FF) and from the hold margins. A
tree with less skew is the way to fewer of them.

The corrected plan is therefore about 89,600 cells synthesized with the repairs. The frozen
RTL placed at about 85,600 cells, and the placed count of the repaired RTL comes from r36's
layout. About 2,000 clock buffers and the hold cells come on top. The project's count of the
final database (``scripts/check_cell_count.py``) stays held to the requirements' 50,000
within 20%, and its miss stands in ``signoff/pending`` under ``placed_cells``.

Verification
============

The interface document is the reference for all checks at the ports. The Python reference
model (``model/bie_ref.py``) is its executable form at the transaction level. It keeps the
filter state of each line, both trackers, the line-buffer slots, the generation, the counters
and the settings, and it gives the messages that each request produces on each channel. You
can use it as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``python3 model/bie_ref.py --selftest``
     - Runs the directed cases, prints one line per case and ends with ``N passed, N failed``
   * - ``python3 model/bie_ref.py --selftest --wrong-expectation CASE``
     - Turns the first expectation of CASE around, so that you can see the self-test fail
   * - ``python3 model/bie_ref.py --case FILE``
     - Runs a case file (one transaction a line) and prints the expected messages

The model has no time. Requests take effect in the order in which you give them, which stands
for the order of their filter lookups. Memory-controller and S2M channels accept at once, and
the sweep and the handshakes between the clocks take no time. A way with an update pending is
not excluded as a victim, because no update is pending between two transactions. Where the
interface document leaves an order free, the model gives one of the allowed orders.

The protocol models are described in the Laager-BIE protocol models document.

The testbench is SystemVerilog, run in Verilator. Each finding of the design review is covered
by a named run (``+test=NAME``), listed in the Laager-BIE design review. The workload run
prints the figures ``host_rate_pct``, ``accel_rate_pct``, ``dirty_rate_pct``,
``miss_latency_cycles`` and ``rr_latency_cycles``, and gives the activity for the power
analysis.

Known weaknesses
----------------

The following weaknesses of the build are known and are not fixed.

* Blocked host requests are replayed lowest host-tracker entry first, not in acceptance
  order. This matters only for a host that breaks the rule of one request per line in
  flight.
* A host request that stalls because no way of its set can be chosen wakes only when an
  entry ends. If the ways were unusable only because of pending updates, with no entry
  live, the request could wait without a bound. This has not been seen to arise.
* A forwarded read loses the line-buffer read engine to any writeback that claims the
  ``mc_hwr`` register directly, so steady direct writebacks delay the forward.
* Two ``MemWr`` to one line in flight together, which a host that keeps a line with Any can
  send, can reach ``mc_hwr`` in the wrong order. A line sent straight to ``mc_hwr`` can
  overtake a buffered one that waits while the read engine serves an accelerator line. The
  interface forbids the host a second ``MemWr`` to a line while the first waits for its
  ``Cmp``.
* A BIConflict in the RwD input waits behind a ``MemWr`` that waits for a host-tracker entry
  or a slot. The tracker's BIConflict queue checks only its oldest BIConflict, so a stale one
  (no live entry of its line, for example after an mclk reset) still waits for the NDRs of
  requests to its line that passed the race check, and the queue behind it waits too. If
  such a request waits for a back-invalidate entry while the host holds back its BIRsps
  until its acks arrive, the engine can deadlock.
* A request that is marked by an entry started after its race check counts for the
  ``BIConflictAck`` order one cycle late. If the host sends the BIRsp before the ack, the ack
  can then wait for such a request, an order that the interface leaves free.
* An accelerator read waiting at ``mc_ard`` is checked against older writes by 6-bit
  sequence marks. If 32 or more writes finish while it waits, its mark wraps, which can
  cause a false hold or a stall. The bench does not reach this case.
* The generation count has no reset, so ``cxl_s2m_bisnp_bitag[11:5]`` and
  ``STATUS1.generation`` are unknown from power-up in a four-state chip simulation. The first
  BIRsp to a live entry is then compared against the unknown count, and once later traffic
  reaches the back-invalidate tracker every mclk valid and ready output except
  ``cxl_m2s_birsp_ready`` is unknown. This is simulator pessimism, because the count holds
  some value in silicon. To avoid it, deposit any value into ``u_bi_tracker.generation`` at
  the start of the simulation.
* A buffered line is read at about one beat every 1 to 3 cycles, so a forwarded line or a
  stalled writeback leaves the block more slowly than it arrived.
* The build synthesizes to 89,523 cells against the plan's first estimate of 50,000 (see
  `Size`_), and hold repair adds about 15,000 more after placement.
* The free entries of both trackers and a bank's stage-6 word are written on every offer,
  committed or not, so that their clock gates open on registered enables. Their values are
  read only for live entries and committed words, but the toggling costs power.

Known deviations
----------------

The build differs from the Laager-BIE interface document at the ports as follows. Neither
the document nor the RTL has been changed for them.

#. Host request against a back-invalidate entry. The interface replays requests blocked on
   one entry in acceptance order, and the build replays them by entry index. All such
   requests are to one line, so the difference is seen only when the host breaks the rule of
   one request per line, for which the interface already leaves the order free.
#. Line buffer and slot limits. The interface gives a slot only to an accelerator write that
   waits for a back-invalidate. In the build every accelerator write holds a slot from
   arrival until ``mc_awr`` accepts it, so ``acc_slot_limit`` also holds back writes to lines
   that the host does not hold. Only ``acc_req_ready`` shows it.
