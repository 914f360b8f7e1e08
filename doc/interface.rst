=====================
Laager-BIE interface
=====================

Laager-BIE sits between one x16 CXL port and the device memory behind it. It keeps an
inclusive snoop filter of the lines that the host has cached, orders host and accelerator
requests to one line, and takes a line back from the host with S2M BISnp when the
accelerator or a filter eviction needs it. This document gives everything that you can see at
the ports and registers of ``laager_bie``, fully enough to verify the block from. The
internal structure is described in the Laager-BIE specification.

Conventions
===========

A line is 64 bytes. Each address port carries a 40-bit line address (byte address bits 45
to 6). "Line X" below means one value of that 40-bit address. The filter bank of a line is
line address bits [2:0], its set is bits [10:3] and its tag is bits [39:11].

Channels are valid/ready unless stated otherwise. A transfer (beat) takes place on a
rising clock edge at which valid and ready are both high. The following rules hold for all
channels in both directions:

* The sender holds valid high and the payload stable from the first cycle that valid is high
  until the transfer. A sender does not withdraw valid.
* The sender does not wait for ready before it asserts valid.
* Ready may be high while valid is low, and it may fall without a transfer.
* All outputs of the block, ready included, are driven straight from registers.
  No output depends combinationally on an input.
* A partner's ready must not wait for any ready or valid of this block on another channel.
  The memory-controller, S2M and ``acc_rsp`` channels must each make progress alone.

Two-beat transfers
------------------

A line of data moves as two 256-bit beats. Beat 0 carries bytes 0 to 31 and beat 1
carries bytes 32 to 63. The ``*_last`` signal is low on beat 0 and high on beat 1. The header
fields (opcode, tag, address, metavalue) are identical on both beats. Idle cycles between
the two beats are allowed in both directions, but no other transfer takes place on that
channel between the two beats of one line.

Single-beat messages (a host BIConflict, an accelerator read, an accelerator ``Cmp``) carry
``*_last`` high. The engine ignores ``cxl_m2s_rwd_last`` for BIConflict and ``acc_req_last``
for a read.

Clocks, resets and test ports
=============================

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mclk``
     - in
     - 1
     - Memory-controller clock, 800 MHz. Clocks all ports except ``ahb_*`` and ``rr_*``.
   * - ``fclk``
     - in
     - 1
     - Fabric clock, 500 MHz, asynchronous to ``mclk``. Clocks ``ahb_*`` and ``rr_*``.
   * - ``mrst_n``
     - in
     - 1
     - Reset of the mclk domain, active low, may be asserted asynchronously.
   * - ``frst_n``
     - in
     - 1
     - Reset of the fclk domain, active low, may be asserted asynchronously.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Scan test mode. Low in functional mode. When high, the reset pins drive the
       internal resets directly.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs. Chains 0 to 6 are on ``mclk``, chain 7 is on ``fclk``.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, tied low in the RTL until scan is inserted.

CXL host interface
==================

The host side is on ``mclk`` at the west edge. Each tag is the host's tag and is
returned unchanged. The engine does not check tags for uniqueness.

.. list-table:: M2S Req (host requests, one beat)
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cxl_m2s_req_valid``
     - in
     - 1
     - Request valid
   * - ``cxl_m2s_req_ready``
     - out
     - 1
     - Engine accepts a request
   * - ``cxl_m2s_req_opcode``
     - in
     - 4
     - ``MemInv`` (0x0), ``MemRd`` (0x1), other values as in `Host requests`_
   * - ``cxl_m2s_req_snptype``
     - in
     - 3
     - ``SnpNoOp`` (0), ``SnpData`` (1), ``SnpCur`` (2), ``SnpInv`` (3). Values 4 to 7 must
       not be sent.
   * - ``cxl_m2s_req_tag``
     - in
     - 16
     - Host tag, returned on NDR and ``mc_hrd_tag``
   * - ``cxl_m2s_req_addr``
     - in
     - 40
     - Line address

.. list-table:: M2S RwD (writebacks in two beats, BIConflict in one)
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cxl_m2s_rwd_valid``
     - in
     - 1
     - Beat valid
   * - ``cxl_m2s_rwd_ready``
     - out
     - 1
     - Engine accepts a beat
   * - ``cxl_m2s_rwd_opcode``
     - in
     - 4
     - ``MemWr`` (0x1) or ``BIConflict`` (0x4). Other values must not be sent.
   * - ``cxl_m2s_rwd_metavalue``
     - in
     - 2
     - Host state after a ``MemWr``, as CXL's Meta0-State: Invalid (00), Any (10, the line
       becomes E) or Shared (11). 01 must not be sent. Ignored for BIConflict.
   * - ``cxl_m2s_rwd_tag``
     - in
     - 16
     - Host tag, returned on the NDR ``Cmp`` or ``BIConflictAck``
   * - ``cxl_m2s_rwd_addr``
     - in
     - 40
     - Line address
   * - ``cxl_m2s_rwd_data``
     - in
     - 256
     - Line data, one beat
   * - ``cxl_m2s_rwd_last``
     - in
     - 1
     - High on beat 1 of a ``MemWr`` and on a BIConflict

.. list-table:: M2S BIRsp (host answers to BISnp)
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cxl_m2s_birsp_valid``
     - in
     - 1
     - Response valid
   * - ``cxl_m2s_birsp_ready``
     - out
     - 1
     - Engine accepts a response
   * - ``cxl_m2s_birsp_opcode``
     - in
     - 4
     - ``BIRspI`` (0x0) or ``BIRspS`` (0x1), the host state after the snoop. Other values
       must not be sent.
   * - ``cxl_m2s_birsp_bitag``
     - in
     - 12
     - BITag copied from the BISnp that is answered

.. list-table:: S2M BISnp (back-invalidate snoops)
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cxl_s2m_bisnp_valid``
     - out
     - 1
     - Snoop valid
   * - ``cxl_s2m_bisnp_ready``
     - in
     - 1
     - Host accepts a snoop
   * - ``cxl_s2m_bisnp_opcode``
     - out
     - 4
     - ``BISnpData`` (0x1) or ``BISnpInv`` (0x2)
   * - ``cxl_s2m_bisnp_bitag``
     - out
     - 12
     - BITag: ``{generation[6:0], entry[4:0]}``
   * - ``cxl_s2m_bisnp_addr``
     - out
     - 40
     - Line address

.. list-table:: S2M NDR (completions, two message slots a cycle)
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cxl_s2m_ndr_valid``
     - out
     - 2
     - Slot valid. Bit 1 is never high without bit 0.
   * - ``cxl_s2m_ndr_ready``
     - in
     - 1
     - Host accepts all valid slots of the cycle
   * - ``cxl_s2m_ndr_opcode``
     - out
     - 8
     - Slot 0 in [3:0], slot 1 in [7:4]: ``Cmp`` (0x0), ``Cmp-S`` (0x1), ``Cmp-E`` (0x2),
       ``BIConflictAck`` (0x4)
   * - ``cxl_s2m_ndr_tag``
     - out
     - 32
     - Slot 0 in [15:0], slot 1 in [31:16]

Slot 0 is older than slot 1. Where this document orders two NDR messages, a message in
slot 0 comes before one in slot 1 of the same transfer. The payload of a slot that is not
valid is don't-care. While ``cxl_s2m_ndr_ready`` is low, both slots keep their messages, and
slot 1 does not become valid.

Accelerator interface
=====================

The accelerator side is on ``mclk`` at the north edge.

.. list-table:: Accelerator requests and completions
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``acc_req_valid``
     - in
     - 1
     - Beat valid
   * - ``acc_req_ready``
     - out
     - 1
     - Engine accepts a beat
   * - ``acc_req_opcode``
     - in
     - 2
     - ``Read`` (0) in one beat, ``Write`` (1) in two beats. Values 2 and 3 must not be sent.
   * - ``acc_req_tag``
     - in
     - 8
     - Accelerator tag, returned on ``acc_rsp_tag`` and ``mc_ard_tag``
   * - ``acc_req_addr``
     - in
     - 40
     - Line address
   * - ``acc_req_data``
     - in
     - 256
     - Write data, one beat
   * - ``acc_req_last``
     - in
     - 1
     - High on beat 1 of a write
   * - ``acc_rsp_valid``
     - out
     - 1
     - Completion beat valid
   * - ``acc_rsp_ready``
     - in
     - 1
     - Accelerator accepts a beat
   * - ``acc_rsp_opcode``
     - out
     - 2
     - ``Cmp`` (0) in one beat for a write, ``Data`` (1) in two beats for a forwarded line
   * - ``acc_rsp_tag``
     - out
     - 8
     - Tag of the request
   * - ``acc_rsp_data``
     - out
     - 256
     - Forwarded line data. Don't-care for ``Cmp``.
   * - ``acc_rsp_last``
     - out
     - 1
     - High on a ``Cmp`` and on beat 1 of ``Data``

An accelerator read normally gets its data from the memory controller outside this block,
under ``mc_ard_tag``, and gets no ``acc_rsp``. Only a read whose line the host wrote back
during a back-invalidate is answered on ``acc_rsp`` with ``Data``.

Memory-controller interface
===========================

The memory-controller side is on ``mclk`` at the east edge. Reads carry a tag, writes carry
none and are complete, from the engine's point of view, when beat 1 is accepted.

.. list-table:: Memory-controller channels
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mc_hrd_valid`` / ``mc_hrd_ready``
     - out / in
     - 1 / 1
     - Host read request
   * - ``mc_hrd_addr``
     - out
     - 40
     - Line address
   * - ``mc_hrd_tag``
     - out
     - 16
     - ``cxl_m2s_req_tag`` of the request, used by the controller to return data to the
       host
   * - ``mc_hwr_valid`` / ``mc_hwr_ready``
     - out / in
     - 1 / 1
     - Host write beat (writebacks)
   * - ``mc_hwr_addr``
     - out
     - 40
     - Line address
   * - ``mc_hwr_data``
     - out
     - 256
     - One beat
   * - ``mc_hwr_last``
     - out
     - 1
     - High on beat 1
   * - ``mc_ard_valid`` / ``mc_ard_ready``
     - out / in
     - 1 / 1
     - Accelerator read request
   * - ``mc_ard_addr``
     - out
     - 40
     - Line address
   * - ``mc_ard_tag``
     - out
     - 8
     - ``acc_req_tag`` of the request, used by the controller to return data to the
       accelerator
   * - ``mc_awr_valid`` / ``mc_awr_ready``
     - out / in
     - 1 / 1
     - Accelerator write beat
   * - ``mc_awr_addr``
     - out
     - 40
     - Line address
   * - ``mc_awr_data``
     - out
     - 256
     - One beat
   * - ``mc_awr_last``
     - out
     - 1
     - High on beat 1

Configuration interface
=======================

The configuration port is an AHB-Lite slave on ``fclk`` at the south edge. It answers
with zero wait states.

.. list-table:: AHB-Lite slave
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 32
     - Byte address. Bits [11:0] are decoded, the rest are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE and BUSY are answered OKAY without an access. NONSEQ and SEQ access a
       register.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - Must be word (010). Any other size gets an ERROR response.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - Slave ready. Low while the fclk domain is in reset and in the first cycle of an
       ERROR response.
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR (1) or OKAY (0)
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, in the data phase

An access to an offset that is not in the register map, to an address with bits [1:0] not
zero, or with a size other than word gets the two-cycle ERROR response and has no effect.
Writes to read-only registers are ignored and answered OKAY. A read that directly follows a
write to the same register returns the written value.

Registers
---------

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 14 8 16 52

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4C42_0100
     - Block identifier
   * - 0x004
     - ``SETTINGS``
     - RW
     - 0x0001_1E20
     - Settings, see below
   * - 0x008
     - ``STATUS0``
     - RO
     - 0
     - Error counters
   * - 0x00C
     - ``STATUS1``
     - RO
     - 0
     - Engine state

.. list-table:: ``SETTINGS`` fields
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``bi_limit``
     - Most back-invalidate entries in flight. 0, or a value above ``BI_DEPTH``, means
       ``BI_DEPTH``. Reset 32, which means all ``BI_DEPTH`` entries.
   * - [15:8]
     - ``acc_slot_limit``
     - Most line-buffer slots held by accelerator write lines. 0, or a value above 30,
       means 30. Reset 30.
   * - [16]
     - ``parity_check_enable``
     - Check filter parity on every lookup. Reset 1.
   * - [17]
     - ``parity_inject``
     - Write bad parity into the way written by the next filter write. Reset 0.
   * - [31:18]
     - reserved
     - Written values are ignored, read 0.

``SETTINGS`` reads back the value that was written, before any limiting. The mclk side
applies the limits above. Each settings word that reaches the mclk side with
``parity_inject`` set arms the injection. The arm is a flag, so several such words before
the next filter write give one injection. The mclk side then clears its copy of the bit,
while ``SETTINGS`` still reads 1. To avoid a second injection, write
``parity_inject`` as 0 whenever you change another field, and clear it before you reset
either domain, because the settings word is sent again after each reset.

A lower ``bi_limit`` or ``acc_slot_limit`` does not end entries or slots that are already in
use. New ones are taken only while the count is below the new limit.

.. list-table:: ``STATUS0`` and ``STATUS1`` fields
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - STATUS0 [15:0]
     - ``stale_count``
     - BIRsp that named no live entry, plus BIConflict that matched no entry. Saturates at
       0xFFFF.
   * - STATUS0 [31:16]
     - ``parity_count``
     - Filter lookups that found a way with bad parity while checking was enabled.
       Saturates at 0xFFFF.
   * - STATUS1 [10:0]
     - ``parity_where``
     - ``{bank[2:0], set[7:0]}`` of the latest parity error
   * - STATUS1 [11]
     - ``sweep_done``
     - The filter sweep after the last mclk reset has ended
   * - STATUS1 [18:12]
     - ``generation``
     - Generation that new BITags carry
   * - STATUS1 [24:19]
     - ``bi_busy``
     - Back-invalidate entries in flight, 0 to 32
   * - STATUS1 [31:25]
     - reserved
     - Read 0

Status is kept on the mclk side and cleared only by an mclk reset. It is copied to the
fclk side continuously as one 64-bit word (STATUS0 in bits [31:0], STATUS1 in bits
[63:32]). A read returns a copy that is at most 40 ns old while both domains are out of
reset.

Settings written on AHB are in effect on the mclk side at most 40 ns after the data phase
of the write. An AHB write does not wait for the mclk side. After a write that raises
``bi_limit`` above the number of live entries, a request that waits for an entry (see
`Tracker limits`_) takes one within 40 ns of the data phase, and its BISnp follows about 2
cycles later. This assumes that its bank is free and that its lane has room in its
memory-controller and NDR queues.

Through bus
===========

.. list-table:: Read-return through bus (fclk)
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rr_in_valid``
     - in
     - 1
     - Beat valid, west edge
   * - ``rr_in_data``
     - in
     - 272
     - Beat data, west edge
   * - ``rr_out_valid``
     - out
     - 1
     - ``rr_in_valid`` one fclk cycle later, east edge
   * - ``rr_out_data``
     - out
     - 272
     - ``rr_in_data`` one fclk cycle later, east edge

The through bus has no ready and no reset. ``rr_out_*`` equals ``rr_in_*`` one fclk cycle
later at every edge, also while ``frst_n`` or ``mrst_n`` is low. Its content is unknown
until one fclk edge has passed after power-up.

Port timing
===========

.. list-table:: Input and output delay budgets
   :header-rows: 1
   :widths: 20 12 12 56

   * - Ports
     - Edge
     - Clock
     - External delay, inputs and outputs
   * - ``cxl_*``
     - west
     - mclk
     - 560 ps
   * - ``mc_*``
     - east
     - mclk
     - 500 ps
   * - ``acc_*``
     - north
     - mclk
     - 625 ps
   * - ``ahb_*``
     - south
     - fclk
     - 1.1 ns
   * - ``rr_in_*``, ``rr_out_*``
     - west, east
     - fclk
     - 900 ps

Transactions
============

The filter holds one host state for each tracked line. The states are I (not held), S
(shared), E (the host may hold the line modified) and BI (a back-invalidate entry owns the
line, see `Back-invalidate entries`_). A line that is not in the filter is in state I.

Host requests
-------------

Each M2S Req takes a host-tracker entry and goes through the race check (see `Host request
against a back-invalidate entry`_). A request that passes is looked up in the filter and
produces the following.

.. list-table:: Outcome of an M2S Req that is not blocked
   :header-rows: 1
   :widths: 18 16 22 16 28

   * - Opcode
     - Snoop type
     - Filter state after
     - NDR
     - Memory controller
   * - ``MemRd``
     - ``SnpData``
     - S, or E if it was E
     - ``Cmp-S``
     - ``mc_hrd``
   * - ``MemRd``
     - ``SnpInv``
     - E
     - ``Cmp-E``
     - ``mc_hrd``
   * - ``MemRd``
     - ``SnpNoOp``, ``SnpCur``
     - unchanged
     - ``Cmp``
     - ``mc_hrd``
   * - ``MemInv``
     - ``SnpInv``
     - E
     - ``Cmp-E``
     - none
   * - ``MemInv``
     - other
     - I
     - ``Cmp``
     - none
   * - any other
     - any
     - unchanged
     - ``Cmp``
     - none

The NDR message of a host request carries its ``cxl_m2s_req_tag``.

The block is built with ``BI_DEPTH`` = 32 and ``HOST_DEPTH`` = 24 (the top's parameter
defaults). M2S Req hold at most ``HOST_DEPTH - 2`` host-tracker entries (22), and
``cxl_m2s_req_ready`` stays low while no entry is free for one. A ``MemWr`` can take any
free entry (see `Host writebacks`_), so writebacks always get through while blocked reads
fill the tracker. When a waiting ``MemWr`` and an M2S Req are offered the last free entry in
the same cycle, the ``MemWr`` takes it. The M2S Req, which may already have been accepted,
then waits in the M2S Req input stage.

Way choice
----------

When a request must put a line that is not in the filter into S or E, the way is chosen as
follows:

#. The lowest-numbered free way is taken. A way is free when its state is I or its parity
   is bad (see `Parity`_).
#. When the set is full, a victim is chosen among the ways in state S or E that have no
   update pending (see `Two lanes on one bank set`_). Each bank keeps a 2-bit victim
   pointer, cleared by the mclk reset. The victim is the first such way at or after the
   pointer, counting cyclically, and the pointer is then set to the way after the victim. An
   eviction sets the pointer when its set is written, so a miss of another set of the bank
   that is looked up one cycle behind it takes its victim by the pointer from before that
   eviction.
#. The victim line is back-invalidated with ``BISnpInv`` (an eviction entry), and its way is
   given to the new line at once.

If no way can be chosen, or no back-invalidate entry may be taken (tracker full or
``bi_limit`` reached), the request waits in the engine and later host requests wait behind
it. The host does not see a retry.

The choice of free index for a back-invalidate entry is free, and no index is reused while
its entry is live.

The filter is written only when a way changes its tag or state, and for every metavalue
update of a ``MemWr`` to a line in S or E. Such an update writes its set, and takes a bank
cycle, even when the metavalue leaves the line's state as it was (Shared for a line in S, Any
for a line in E). Any other lookup that leaves its set as it was writes nothing.

Host writebacks
---------------

A ``MemWr`` is a writeback of a line that the host held in E. The metavalue is the host
state afterwards. If the line is in the filter in S or E, its state becomes I, S or E as the
metavalue says. A line in state BI keeps it, and a line that is not in the filter stays
out of it.

The line is written on ``mc_hwr`` (both beats, same data). The ``MemWr`` is answered with
NDR ``Cmp`` (its ``cxl_m2s_rwd_tag``) after ``mc_hwr`` has accepted beat 1. With nothing
ahead of it on NDR and ``cxl_s2m_ndr_ready`` high, the ``Cmp`` is valid 4 cycles after that
handshake. The order between the ``Cmp`` messages of different ``MemWr`` is free.

A ``MemWr`` is accepted when its beat 0 is accepted. It takes a host-tracker entry when its
header leaves the RwD input stage, and holds the entry until its ``Cmp`` has been accepted.
It can take any free entry, the two that M2S Req cannot hold first, so up to ``HOST_DEPTH``
writebacks, less the entries that M2S Req hold, have entries at once. One more ``MemWr`` can
wait in the RwD input stage without an entry (see `Line buffer and slot limits`_).

A writeback can be attached to a back-invalidate entry of its line, and is then the line
that the back-invalidate waits for (see `RwD against a back-invalidate entry`_ and
`Back-invalidate entries`_).

Accelerator requests
--------------------

An accelerator request is first ordered against host requests and back-invalidates (see
`Accelerator request against a host request`_). It then has the following outcome.

.. list-table:: Outcome of an accelerator request
   :header-rows: 1
   :widths: 10 18 32 40

   * - Request
     - Filter state
     - Back-invalidate
     - Result
   * - Read
     - I or S
     - none
     - ``mc_ard``, filter unchanged, no ``acc_rsp``
   * - Read
     - E
     - ``BISnpData``, state BI until the entry ends
     - With a host writeback: ``acc_rsp`` ``Data`` and ``mc_hwr`` carry that line.
       Without: ``mc_ard``. State afterwards is S for ``BIRspS`` or I for ``BIRspI``.
   * - Write
     - I
     - none
     - ``mc_awr``, then ``acc_rsp`` ``Cmp`` after beat 1 is accepted. Filter unchanged.
   * - Write
     - S or E
     - ``BISnpInv``, state BI until the entry ends
     - The write line waits in the line buffer. After the entry ends, ``mc_awr``, then
       ``acc_rsp`` ``Cmp`` after beat 1 is accepted. State afterwards is I.

A forwarded line goes out on ``acc_rsp`` and on ``mc_hwr`` with the same two beats, both
equal to the host's ``MemWr`` data. The order between the two channels is free. The
accelerator must accept ``acc_rsp`` without waiting for ``mc_hwr``, because the line is read
from the buffer once for both and ``mc_hwr`` may wait for ``acc_rsp``.

Back-invalidate entries
-----------------------

A back-invalidate entry is taken by an accelerator request to a line in S or E as above,
and by an eviction. The entry sends one BISnp with BITag ``{generation, entry}`` and
waits for exactly one BIRsp with that BITag.

An entry is allocated 5 cycles after the handshake of the request that takes it, if that
request does not wait (beat 1 for an accelerator write). While ``cxl_s2m_bisnp_ready`` is
high and no other BISnp waits, its BISnp is accepted 2 or 3 cycles after the allocation.
Waiting BISnp go out one a cycle, round robin by entry index from the entry whose BISnp
was accepted last. A waiting BISnp is therefore accepted before ``BI_DEPTH`` - 1 BISnp of other
entries have been accepted after it became due.

The host must answer as follows. If the host holds the line modified, it first sends a
``MemWr`` for the line and has beat 1 accepted, and only then sends the BIRsp. If it writes
back a line that it held clean, beat 0 of the ``MemWr`` must be accepted no later than the
BIRsp, and beat 1 may follow it. The host must not wait for the ``MemWr``'s NDR ``Cmp``
before it sends the BIRsp. A ``BISnpInv`` is answered
with ``BIRspI``. The engine takes a ``BIRspS`` to a ``BISnpInv`` as ``BIRspI``.

An entry ends when its BIRsp has arrived and each of the following has happened:

* its attached writeback, if any, has been accepted on ``mc_hwr`` (beat 1),
* for an accelerator read entry, its read has been handed on toward ``mc_ard``, or its line
  has been forwarded,
* for an accelerator write entry, the waiting write line has been accepted on ``mc_awr``
  (beat 1),
* no ``MemWr`` to its line is still between the RwD input and the point where it attaches
  (RwD stages 1 and 2).

The last condition matters because the host may send the BIRsp in the cycle after beat 1 of
its ``MemWr`` was accepted. The BIRsp is still accepted at once, and the entry only waits to
end until the ``MemWr`` has attached, so that an accelerator read never ends its entry
without the writeback and reads stale memory.

For an accelerator read entry with an attached writeback, the line is read from the buffer
once the BIRsp has arrived, and goes to ``acc_rsp`` and ``mc_hwr`` together. For an eviction
entry or an accelerator write entry, the attached writeback goes to ``mc_hwr`` as soon as it
has arrived, without waiting for the BIRsp. An accelerator write line goes to ``mc_awr`` only
after the BIRsp has arrived and any attached writeback has been accepted on ``mc_hwr``.

When an entry ends, the filter state of an accelerator entry's line becomes S or I as
described above. The filter is not changed when an eviction entry ends, because the way
already belongs to the new line. Requests that wait on the entry are released only when it
ends.

Accelerator entries are finished one at a time. Take an accelerator read entry whose BIRsp
handshake is in cycle R, with nothing else of its line in flight. Without contention its
read is valid on ``mc_ard`` in cycle R + 7, and the entry ends in cycle R + 13. The longest
times below hold while ``mc_ard``, ``mc_awr``, ``mc_hwr`` and ``acc_rsp`` are ready in every
cycle, no ``MemWr`` is on RwD, and the other accelerator entries are reads without a
writeback.

.. list-table:: Longest time from an accelerator read entry's BIRsp
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Cycles after the BIRsp
     - At ``BI_DEPTH`` 32
   * - Read valid on ``mc_ard``
     - 14 + 15 (``BI_DEPTH`` - 1)
     - 479
   * - Entry ends
     - 21 + 16 (``BI_DEPTH`` - 1)
     - 517

An accelerator write entry that finishes needs room for two lines in the ``mc_awr`` queue,
which holds 8 lines. While it waits for that room, the accelerator lane starts no new write,
so the write is offered on ``mc_awr`` once the lines ahead of it in the queue, at most 8, have
been accepted. Write entries ahead of a read add that wait to the read's times above, and
forwarded reads ahead of it add their waits for the line buffer. ``MemWr`` traffic on RwD can
delay the end of an entry further.

``STATUS1.bi_busy`` counts entries from their allocation to their end.

Ordering and conflicts
======================

This section gives the outcome wherever requests can meet on one line or one resource.
Where it says that an order is free, the testbench must accept any of the orders, and each
gives a coherent result that the reference model can produce.

Host request against a back-invalidate entry
--------------------------------------------

The race check compares the line of each new M2S Req, in one cycle, with all live
back-invalidate entry and with any entry allocated in the same cycle. A request that
matches is blocked. A request that passed the race check but whose lookup finds that a
back-invalidate for its line was started after its race check (its way is in state BI, or its
line was chosen as a victim in between) is blocked in the same way. From the outside, an
M2S Req is ordered behind all back-invalidates of its line that were started before its
lookup.

A blocked request keeps its host-tracker entry and produces nothing until the entry it
waits on ends. It is then replayed and has the outcome of `Host requests`_ against the
filter state at replay time. Requests blocked on one entry are replayed in the order in
which they were accepted. A replayed request can be blocked again by a back-invalidate of
its line that started after the first one ended.

Blocked requests do not stop the host lane. Later requests to other lines go on and can
complete before the blocked ones.

The host must not have two M2S Req to one line in flight together (from acceptance to its
NDR), and must not send an M2S Req or a ``MemWr`` to a line while its earlier ``MemWr`` to
that line waits for ``Cmp``. If it does, the order between them, the value left in memory
and the final filter state are free.

Host request against an accelerator request
-------------------------------------------

The filter lookups of host and accelerator requests to one line take place one after the
other, and each sees the filter state left by the earlier ones. When both reach the filter
in the same cycle, their order is free. The later request has the outcome that the tables
give for the state that the earlier one left. For example, a host ``MemRd SnpInv`` that is
looked up before an accelerator read makes the line E, so the read takes a back-invalidate
with ``BISnpData``. If the read is looked up first, it goes to ``mc_ard`` and the host read
completes as usual.

Accelerator request against a host request
------------------------------------------

An accelerator request whose line matches a host-tracker entry (an M2S Req or a ``MemWr``
that has not finished, blocked or not) waits until that entry ends. A ``MemWr`` counts from
the acceptance of its beat 0, so an accelerator request to its line waits until the
``MemWr`` has its entry, and then until that entry ends. The match is made at the
request's filter lookup, and again at each lookup after a wait. An M2S Req takes its
host-tracker entry when it leaves the M2S Req input stage, so one that waits there behind a
full host lane can be looked up after a later accelerator request of its line. The outcome
is then the tables' outcome for the accelerator request first. A host-tracker entry ends
when its NDR message has been accepted and its memory-controller transfer, if any, has been
accepted (``mc_hrd``, or beat 1 on ``mc_hwr``). An accelerator read therefore cannot
overtake a host writeback that is still in the engine.

An accelerator request whose line matches a live back-invalidate entry, one allocated in the
same cycle, or a victim that is being evicted, waits until that entry ends. One line
never has two back-invalidate entries at once.

A waiting accelerator request holds the accelerator lane. Later accelerator requests wait
behind it in order, and ``acc_req_ready`` falls once the lane's input stage is full. An
accelerator write that finds the ``mc_awr`` queue full holds the lane in the same way, so
later accelerator requests of any line wait for ``mc_awr``. A read that finds the ``mc_ard``
queue full does the same.

When an entry ends, the host requests blocked on it are replayed first. An accelerator
request that waited on the same entry then matches their host-tracker entries, and waits
until they have ended.

RwD against a back-invalidate entry
-----------------------------------

RwD messages are not blocked by the race check or by a back-invalidate. A ``MemWr`` is
attached only to an entry of its line that is live when its header is matched, which is at
the earliest in the cycle after its beat 0 is accepted. An accelerator entry taken in that
cycle counts as live. The attached ``MemWr`` is handled as described in `Back-invalidate
entries`_. A ``MemWr`` matched before the entry was taken, such as a voluntary writeback
that crosses a new entry, is ordered by its host-tracker entry alone, and the entry can end
before it. A ``MemWr`` that matches no entry is an ordinary writeback.

A BIConflict is a single beat that goes to the back-invalidate tracker by address. It takes
no host-tracker entry and no line-buffer slot. It is answered with NDR ``BIConflictAck``
carrying the BIConflict's ``cxl_m2s_rwd_tag``. A BIConflict that matches no entry is
answered in the same way and counted in ``stale_count``.

NDR order of ``Cmp`` against ``BIConflictAck``
----------------------------------------------

For a BIConflict on line X, consider each M2S Req to line X that was accepted in the same
cycle as the BIConflict or earlier, and whose NDR has not yet been sent:

* if its filter lookup came before the entry of line X was taken, its ``Cmp``, ``Cmp-S`` or
  ``Cmp-E`` comes before the ``BIConflictAck``,
* if the entry of line X was taken before its lookup, the ``BIConflictAck`` comes before its
  NDR message. Such a request is blocked by that entry, either at its race check or, when
  the entry was started after its race check, at its lookup (see `Host request against a
  back-invalidate entry`_). A request that is still in the M2S Req input stage has not been
  looked up and falls under this rule too.

This holds while the host sends the BIRsp of line X only after the ``BIConflictAck``. If the
BIRsp comes first, the order for a request that passed its race check is free.

The order of a ``BIConflictAck`` against NDR messages for other lines is free. The order of
a ``MemWr`` ``Cmp`` against a ``BIConflictAck`` is free. Both messages may go out in one
transfer, in which case the older one is in slot 0.

Two lanes on one bank set
-------------------------

The host, RwD and accelerator lanes share the eight filter banks. Requests to one set are
looked up one at a time, and each lookup sees all updates that earlier lookups of that set
made, even one not yet written to the macro. A request that does not wait is looked up 3
cycles after its handshake, and an update that it makes is pending until its set is written,
6 cycles after the handshake. For an accelerator write both count from beat 1, and the
metavalue update of a ``MemWr`` is looked up 4 and written 7 cycles after beat 0. A way with
an update pending is never chosen as a victim. The order of two lanes' lookups to one bank
in the same cycle is free. This has no visible effect unless the requests are to one line
(see above) or fill one set.

A request waits while its bank is busy. The sustained rates of `Throughput and latency`_
hold while no bank takes more than one filter miss in two cycles. Host misses that all go
to one bank run at about one in two cycles.

Memory-controller channels on one line
--------------------------------------

The memory controller keeps, for each line, the order in which its four channels accepted
requests. A write is ordered by the acceptance of its beat 0. The engine keeps this
contract usable as follows:

* it never offers requests to one line on two channels in the same cycle,
* it never offers a request to a line while a write to that line has beat 0 accepted and
  beat 1 not yet accepted,
* it holds each request until every accelerator write to its line that was looked up
  earlier has been accepted on ``mc_awr``,
* it holds an accelerator write until every accelerator read of its line that was looked
  up earlier and goes to ``mc_ard`` has been accepted there (a read answered with a
  forwarded line does not hold it),
* a back-invalidate entry ends only after its waiting accelerator write was accepted,
* a host writeback attached to an entry is accepted on ``mc_hwr`` before the entry's
  accelerator write is offered on ``mc_awr``, and before a released accelerator read is
  offered on ``mc_ard``,
* a host read that waits in the ``mc_hrd`` queue is accepted on ``mc_hrd`` before an
  accelerator write of its line that is looked up later is offered on ``mc_awr``, because
  the write waits for the read's host-tracker entry.

The resulting order on one line is therefore fixed for all writes. The order between two
reads of one line (``mc_hrd`` and ``mc_ard``) is free. The order between a host read and a
host writeback of one line is free, because the host does not have both in flight (see
above).

Line buffer and slot limits
---------------------------

The line buffer holds 32 lines. A slot is held by an accelerator write line that waits for a
back-invalidate, and by a host writeback that cannot go straight into the ``mc_hwr``
register, until the line has been accepted on all channels that it goes to.

* At most ``acc_slot_limit`` slots (30 at most) are held by accelerator lines. An
  accelerator write that needs a slot when the limit is reached waits, and holds the
  accelerator lane.
* A writeback goes to ``mc_hwr`` without a slot when that channel is empty as its header is
  taken and the line is not forwarded to the accelerator. Otherwise it takes a slot. At
  least two slots are always left to writebacks, and a writeback slot frees itself through
  ``mc_hwr`` alone, so RwD does not wait on a back-invalidate.
* A ``MemWr`` whose header finds no host-tracker entry free to it (see `Host writebacks`_),
  or no slot when it needs one, waits in the RwD input stage, which holds both of its
  beats. ``cxl_m2s_rwd_ready`` then stays low, also for a BIConflict, until the header is
  taken.
  For example, with ``mc_hwr`` stalled, no M2S Req in flight and no accelerator line in the
  buffer, the RwD handshakes of 25 ``MemWr`` complete at ``HOST_DEPTH`` 24. 24 of them hold
  host-tracker entries and the 25th waits in the input stage.
* A BIConflict needs no slot and is accepted while the RwD lane is not inside a
  ``MemWr`` and no ``MemWr`` waits in the RwD input stage.

Tracker limits
--------------

A request that needs a back-invalidate entry when all ``BI_DEPTH`` entries are live, or when
``bi_limit`` entries are live, waits in its lane. The host lane and the accelerator lane stop
behind it, while RwD and BIRsp go on and end entries. ``cxl_m2s_birsp_ready`` does not wait on
any other channel of this block.

The waiting request takes an entry once an entry ends or once ``bi_limit`` is raised above
the live count (see `Registers`_). When the host lane and the accelerator lane both wait and
one entry becomes free, the host lane takes it.

Stale messages
--------------

A BIRsp whose generation is not the current one, or whose entry index names no live entry
that waits for a BIRsp, is accepted, dropped and counted in ``stale_count``. It changes
nothing else. A BIConflict that matches no entry is acknowledged and counted.

Parity
------

Each filter way carries even parity over its 32 bits. While ``parity_check_enable`` is set,
each lookup checks the four ways of its set. A way with bad parity is treated as invalid:
it is never matched, it may be taken for a new line, and the next update of that set
writes it as invalid. Each lookup that finds at least one bad way adds one to
``parity_count`` and records its bank and set in ``parity_where``.

Note that a line whose way is lost to a parity error is no longer tracked. The engine does
not recover it, so you must treat a parity error as fatal to coherence for that set.

While ``parity_check_enable`` is clear, parity is not checked and ways are used as stored.

When ``parity_inject`` is armed, the next filter write in any bank writes the way that it
changes with its parity bit inverted, or, for a ``MemWr`` that leaves its line's state as it
was, that line's way. The arm is then cleared.

Resets
======

Each domain has a reset synchronizer of two flops. The internal reset of a domain is
asserted from the third rising edge of its clock after its reset pin falls, and is released
from the third rising edge after the pin rises. "In reset" below means this internal reset.
Transfers that complete before the internal reset is asserted belong to the old traffic.

Minimum reset length
--------------------

Each of ``mrst_n`` and ``frst_n`` must be held low for at least 20 ns (16 mclk cycles, 10
fclk cycles). This covers the reset synchronizer, the pipeline stages, and one settings or
status handshake in flight in either direction. The resets can be asserted and released
independently, in any order and at any time, from any state.

mclk reset
----------

While the mclk domain is in reset, all mclk ready and valid outputs are low. No mclk port accepts a transfer.

When the internal reset is released:

* the generation steps by one (it is never cleared, so its value after power-up is
  arbitrary),
* the filter is swept to invalid, which takes 256 cycles, and ``sweep_done`` is set at the
  end,
* the mclk ready outputs stay low until the sweep has ended, and rise at most 264 mclk
  cycles after ``mrst_n`` rises,
* the mclk side runs on the settings word that is sent again from the fclk side, which
  arrives before the sweep ends.

A transfer offered in the first cycle after ``mrst_n`` rises, and held, is accepted when
ready rises and is handled normally.

AHB accesses go on while the mclk domain is in reset, with zero wait states. A ``SETTINGS``
write in that time is applied when the mclk domain leaves reset.

A reset of the mclk domain alone loses everything that is in flight. Requests accepted
before it get no NDR, BISnp, ``acc_rsp`` or memory-controller transfer, and a two-beat
transfer that was cut between its beats is not finished. The filter, both trackers, the
line buffer and the status counters are cleared. The fclk domain goes on. ``SETTINGS``
keeps its value, and the status registers read the last copy until the first status word
after the reset arrives.

Because the engine forgets which lines the host holds, the host must do the following
before ``mrst_n`` is asserted, as for a CXL device reset:

* write back and drop all lines of this device that it holds,
* have no M2S Req or ``MemWr`` outstanding.

A BIRsp that still arrives for the old generation is dropped and counted. A BIConflict that
still arrives is acknowledged and counted. The memory controller and the accelerator are
reset with ``mrst_n`` in the device. If you reset the engine without them, they must drop
their outstanding requests to this engine and discard any write that was cut between its
beats.

fclk reset
----------

While the fclk domain is in reset, ``ahb_hreadyout`` is low and no AHB transfer is
accepted. An AHB transfer in progress when ``frst_n`` falls is lost. When the internal reset
is released, ``ahb_hreadyout`` rises at once, ``SETTINGS`` reads its reset value, and that
value is sent to the mclk side. ``ID`` reads correctly from the first access. ``STATUS0``
and ``STATUS1`` read 0 until the first status word after the reset arrives, at most 40 ns
after ``frst_n`` rises. An AHB transfer whose address phase is in the first cycle with
``ahb_hreadyout`` high is answered normally.

The mclk domain goes on with its traffic and changes to the default settings when they
arrive. The through bus is not affected.

Both resets
-----------

When both resets are asserted together, each domain behaves as described above. The mclk
side starts from the default settings, because the fclk side sends its reset value.

A reset of either domain, or of both, may fall in any cycle of a settings or status transfer
between the clocks. Once both domains have been out of reset for 40 ns, the mclk side runs on
the value that ``SETTINGS`` reads, and the status registers show the mclk state.

Throughput and latency
======================

.. list-table:: Performance at the ports
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Target
     - Condition
   * - Filter miss latency
     - at most 7 mclk cycles
     - From the cycle of the ``cxl_m2s_req`` handshake to the first cycle with
       ``mc_hrd_valid`` high for that request, counted as the difference of the cycle
       numbers, with ``mc_hrd_ready`` high and no contention
   * - Host requests
     - one a cycle
     - Sustained, with no bank taking more than one filter miss in two cycles
   * - Accelerator requests
     - one a cycle
     - Sustained, to a bank other than the host's in the same cycle
   * - Dirty lines on RwD
     - one every four cycles
     - Sustained, together with the two above
   * - Through bus
     - 1 fclk cycle
     - Always

The workload that measures the sustained rates, and the BIRsp latency of the testbench's
host that it assumes, are given in the Laager-BIE specification, section Throughput.
