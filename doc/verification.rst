=========================
Laager-BIE verification
=========================

The testbench ``laager_bie_tb`` checks ``laager_bie`` at its ports against the Laager-BIE
interface document. It was written from that document and not from the RTL. It contains one
instance of the design (``dut``) and models of everything around it:

* a CXL host cache agent that keeps its own copy of every line, obeys the host obligations,
  answers each BISnp after a set latency (20 mclk cycles unless a run changes it) and sends
  BIConflict when a snoop meets one of its own requests. Its ``MemWr`` metavalue follows the
  Meta0-State field of CXL.mem (00 Invalid, 10 Any, 11 Shared). After Any it keeps the line
  exclusive and clean, and after Shared it keeps a shared copy,
* an accelerator that issues reads and writes and accepts every completion,
* a memory controller with ready patterns on each of its four channels, which holds the
  memory content and applies writes in the order that it accepts them,
* an AHB-Lite master on ``fclk``, and a driver and checker for the through bus.

The bench files are ``tb/bie_tb_pkg.sv`` (the models and the scoreboard) and
``tb/laager_bie_tb.sv`` (clocks, resets, drivers, port checks and the runs). You can build
the bench and run every run with ``make bench``, which calls ``tb/run_bench.sh``. The script
builds once with Verilator under ``build/tb``, runs each entry of the bench's plusargs list
from ``design.json`` with ``+period_ns=1.25`` added, prints each result and its figures, and
exits with an error if any run fails. A run passes when its last line is ``BENCH PASS``.
To repeat one run, call the binary ``build/tb/obj/Vlaager_bie_tb`` with its plusargs and
``+period_ns=1.25``. Add ``+trace`` to print every transfer at the ports.

The bench's parameters ``BI_DEPTH`` (default 32) and ``HOST_DEPTH`` (default 24) are the
depths that its checks expect. The design instance keeps the design's own parameters,
because sign-off fails a bench that overrides them. To run at another depth with ``rtl/``
unchanged, set ``BI_DEPTH``, ``HOST_DEPTH`` or both in the environment of
``tb/run_bench.sh``. It then writes a copy of the bench under a folder of its own, such as
``build/tb_bi24_host32``, whose design instance takes those depths, and builds it there.
Runs given on its command line replace the list, for example
``BI_DEPTH=24 bash tb/run_bench.sh '+test=workload +seed=1'``.

To start every variable of the design from a random value instead of zero, set
``X_INITIAL=unique`` and, optionally, ``SEED_INIT`` (default 1). The script then builds with
``--x-initial unique`` in ``build/tb_xunique`` and passes ``+verilator+rand+reset+2`` and
``+verilator+seed+`` with that seed to every run. The bench's own stimulus still follows
``+seed``.

Checks
======

Every line of data carries a stamp that names the write it came from, in both beats. The
scoreboard keeps, for each line, every write with the window in which it took place: a host
change from the cycle that the host makes it, and an accelerator write from the acceptance of
beat 0 to its ``Cmp``. Every read is then checked against that history. A read fails when its
value was overwritten by a write that ended before the read began, or when the value was
never written to that line. This covers accelerator reads on ``mc_ard`` (the memory content
at acceptance), forwarded lines on ``acc_rsp`` and host reads. A line that the host still
holds when its data arrives must be the newest value at that moment, and an accelerator write
must not complete while the host holds an older copy of the line. Together these catch a
missed back-invalidate, a stale forward and a request that overtakes a write to its line,
without fixing an order that the interface leaves free. A write that overtakes an earlier
read of its line is not caught this way, because the read then falls inside the write's
window. The memory-controller check below covers that order at the ports.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rule
   * - NDR
     - Exactly one message per M2S Req with its tag and the opcode of the request table, one
       ``Cmp`` per ``MemWr`` after ``mc_hwr`` accepted its beat 1, one ``BIConflictAck``
       per BIConflict. An ack that comes before the NDR of the host's own request to the line
       means the request was blocked, so that NDR must come after the host's BIRsp.
   * - BISnp
     - Opcode ``BISnpData`` or ``BISnpInv``. No second BISnp to a line, and no BITag in use
       twice, before the host has answered. The generation steps by one at each mclk reset
       and matches ``STATUS1``. Directed steps also count the snoops of each line. An
       accelerator request whose stage 5 comes after the stage 2 of a ``MemWr`` to its line
       waits for the writeback and must not snoop the line. Without contention this holds
       for a read accepted at most two cycles before beat 0 of the ``MemWr``, and for a write
       (beat 0) at most three cycles before it. A line gets no second BISnp while its first
       entry is known to be live. That is until ``mc_hwr`` has taken beat 1 of a ``MemWr``
       whose beat 0 was accepted between the first BISnp and its BIRsp, and, when that BISnp
       is a ``BISnpInv`` and the oldest accelerator request to the line at the time was a
       write, until ``mc_awr`` has taken that write. A host request to the line in between
       lifts the second rule, because the write may then take an entry of its own.
   * - Filter inclusion
     - An accelerator read accepted while the host held its line in E or modified, with no
       host request, writeback, snoop or NDR on the line since the host took it, is not offered
       on ``mc_ard`` without a BISnp.
   * - RwD
     - A ``MemWr`` or BIConflict offered on RwD is taken within 32 cycles while fewer than
       ``HOST_DEPTH`` host-tracker entries and fewer than 32 line-buffer slots are in use and
       no BIConflict waits for its ack. Entries are counted from the acceptance of an M2S Req
       to its end, and from beat 0 of a ``MemWr`` to its ``Cmp``. Slots are counted high, one
       for each open writeback and each accelerator read in flight, and one for each
       accelerator write in flight up to 30.
   * - Memory controller
     - Every ``mc_hrd`` and ``mc_ard`` names a request in flight with its tag and line. Every
       write line carries the data of one host writeback or accelerator write in flight,
       beat 0 then beat 1, with the same line. No line is offered on two channels in one
       cycle, nor on another channel between the beats of a write. Beat 0 of an accelerator
       write is not offered on ``mc_awr`` before every accelerator read of its line that
       was accepted on ``acc_req`` ahead of the write has been accepted on ``mc_ard``.
       Accelerator requests are looked up in the order of ``acc_req``. A read is judged
       when it reaches ``mc_ard``, because a read that is answered with a forwarded line
       never goes there. An accelerator request accepted after beat 0 of a host writeback
       of its line is not offered on ``mc_ard`` or ``mc_awr`` before ``mc_hwr`` has taken
       beat 1 of that writeback. Such a read is not snooped with ``BISnpData`` while it is
       the oldest accelerator request to its line and the writeback is open. When a
       ``BISnpInv`` finds an accelerator write as the oldest accelerator request to its
       line, the write is not offered on ``mc_awr`` before ``mc_hwr`` has taken beat 1 of
       the last ``MemWr`` of the line whose beat 0 was accepted between that BISnp and its
       BIRsp.
   * - ``acc_rsp``
     - ``Cmp`` only for a write after ``mc_awr`` accepted its beat 1. ``Data`` in two beats
       of one host writeback of the line, never for a read that went to ``mc_ard``.
   * - Valid and ready
     - Every output channel holds valid and its payload until the transfer. NDR slot 1 is
       never valid without slot 0.
   * - Resets
     - From the fifth edge of a reset, every mclk ready and valid output is low, and
       ``ahb_hreadyout`` is low. Readies stay low for 256 cycles after ``mrst_n`` rises and are
       all high 264 cycles after it. ``ahb_hreadyout`` is high five fclk edges after
       ``frst_n`` rises. No control output is unknown once the first reset has acted.
   * - AHB-Lite
     - Zero wait states for every access that is answered OKAY. ERROR in two cycles, the
       first with ``ahb_hreadyout`` low.
   * - Through bus
     - ``rr_out_*`` equals ``rr_in_*`` of the previous fclk edge at every edge from the
       second one, through every reset.
   * - Finish of entries
     - The oldest accelerator request of a line that was accepted before a BISnp of the line
       and has not been offered yet is offered on ``mc_ard`` or ``mc_awr`` (beat 0), or gets
       ``acc_rsp`` ``Data``, within the interface's longest time from a BIRsp to a read's
       ``mc_ard`` offer (``FINISH_BOUND_CYCLES``, taken at the bench's ``BI_DEPTH``). The
       bound is applied to writes and forwarded reads as well. Cycles in which an output
       channel holds valid with ready low, and cycles in which the host still sends a
       ``MemWr`` of the line, are not counted. Every run prints its longest wait.
   * - Waiting for an entry
     - When no BIRsp has arrived for the bound above and ``SETTINGS`` has not been written for
       40 ns, the oldest accelerator read not yet offered, to a line that the host holds in E
       or modified with no request of the host to it in flight, gets its BISnp within 32
       cycles while fewer than ``bi_limit`` BISnp are unanswered.
   * - Completion
     - Every request completes within a bound of a few thousand cycles, and a watchdog ends a
       run that hangs.

Runs
====

Each run is one plusargs entry. ``+seed=N`` sets the random choices of the models.

.. list-table::
   :header-rows: 1
   :widths: 16 54 16 14

   * - Run
     - Content
     - Findings
     - Figures
   * - ``workload``
     - The workload of the specification's Throughput section. The warm-up fills all 8,192
       ways, then every host read misses and evicts, and the accelerator reads every cycle in
       another bank. The host answers as that section states. The run fails if a BIRsp for
       a victim in S comes at any other distance than 24 cycles from its BISnp handshake,
       and it notes the range of the BIRsps behind a ``MemWr``. Rates are counted over
       2,000 cycles. ``STATUS1`` is read over AHB all through the window, and the largest
       ``bi_busy`` is reported. ``bi_live_max`` counts only snoops that the host has not
       answered. The run gives the activity for the power analysis.
     - DR-3, DR-8, DR-9
     - ``host_rate_pct``, ``accel_rate_pct``, ``dirty_rate_pct``, NDR occupancy,
       ``bi_live_max``, ``bi_busy_max``
   * - ``latency``
     - One filter miss per bank with nothing else in flight. The through-bus latency. Every
       row of the host request table, and the filter state that each row leaves, seen by a
       following accelerator request. ``MemWr`` with metavalue 11 of a modified and of a
       clean line, each followed by an accelerator write. ``MemWr`` with metavalue 10 of a
       clean line followed by a read, and of a line that the host changes afterwards.
     -
     - ``miss_latency_cycles``, ``rr_latency_cycles``
   * - ``bi_flows``
     - Accelerator reads and writes against lines in S, E and modified, with forwarding.
       BIConflict with the host read blocked and with it already looked up. Several waiters
       on one entry. A host read behind an accelerator write held at ``mc_awr``. An
       accelerator write behind an earlier read of its line held at ``mc_ard`` (see
       `Write behind a held read`_). An accelerator read behind a writeback held at
       ``mc_hwr``. Voluntary writebacks that cross a snoop. A clean line written back
       behind another writeback that waits at ``mc_hwr``, with the BIRsp sent before the
       ``MemWr`` has left the RwD input. Two writeback ``Cmp`` messages and a forward held
       behind NDR, with four stale BIConflictAck messages queued ahead and ``stale_count``
       checked, once with the forward's entry taken behind 29 live read entries. A
       writeback held at ``mc_hwr`` against an accelerator read and write at every offset
       from 4 cycles before to 4 cycles after it. A host request blocked at its lookup in
       each cycle around two requests blocked at the race check. An accelerator read 0 to
       20 cycles after beat 0 of a ``MemWr`` that waits in the RwD input behind two
       writebacks held at ``mc_hwr``. Reads of 32 exclusive lines, one in each entry, each
       answered with the BIRsp between the beats of a clean writeback. A random mix on a
       few lines. With ``bi_limit`` 1, a host upgrade of line W accepted 1 to 5 cycles
       behind a miss that waits for the only entry while a miss ahead of both evicts W. The
       host answers the ``BISnpInv`` of W only after its ``BIConflictAck``. An upgrade of W
       whose ``Cmp-E`` waits on NDR behind two other host NDRs while a miss evicts W, with 0
       to 19 blocked reads holding host-tracker entries. An accelerator write entry to
       which the host attaches a second writeback (see `Writebacks at the ports`_).
     - DR-1, R5-1, R5-3
     -
   * - ``evictions``
     - An eviction of a modified victim followed at every distance from 0 to 10 cycles by
       accelerator reads, and then writes, of every line of the set. Ways in state BI are
       never victims, and a set of BI ways makes the miss wait. Two lanes on one set, for
       every pair of lanes, in one cycle and one cycle apart, followed by writes that must
       snoop every line that the host still holds. In each bank, a miss that looks up its
       set while the way taken by the miss two cycles ahead is being written, which must
       evict the next way and not the new line. A miss to a full set while an accelerator
       write entry waits for ``mc_awr``, and while a read entry waits for its writeback on
       ``mc_hwr``. An accelerator read of an exclusive line among evictions at one a
       cycle, from a filter in which the host holds every way (see `Wait for a BISnp`_).
     - DR-4, DR-5, R5-2
     -
   * - ``full``
     - 32 accelerator writes to modified lines with ``mc_awr`` held low. 40 writebacks with
       ``mc_hwr_ready`` low, from idle and between the beats of a line. The host tracker
       full of blocked reads while writebacks complete and a further M2S Req waits. All
       ``BI_DEPTH`` back-invalidate entries live, a miss that needs a victim waits and a
       writeback goes on. Every entry taken by reads of exclusive lines with the snoops
       held, the last one to four reads back to back after a pause. Accelerator writes
       during dirty traffic with ``mc_hwr_ready`` toggling. Blocked requests replayed
       during full-rate traffic. Reads of 700 exclusive lines, one every 2 to 4 cycles,
       with the host answering each snoop within 1 to 4 cycles. Upgrades that hold every
       M2S Req entry, the last one taken while two writebacks are held at ``mc_hwr`` (see
       `Replay from the last request entry`_). A write and a read that finish among 1,500
       accelerator writes with ``mc_awr`` ready in about one cycle in two.
     - DR-1, DR-2, DR-8, DR-10, R5-4
     -
   * - ``parity``
     - Injection with checking enabled: counting per lookup, ``parity_where``, the lost way
       is not snooped, one injection per settings word. Injection with checking disabled.
     -
     -
   * - ``ahb``
     - Register map, reserved bits, read-only writes, every ERROR case, IDLE and BUSY, a
       read straight after a write. ``bi_limit`` and ``acc_slot_limit`` seen as the number
       of back-invalidates live together. ``bi_busy``. ``bi_limit`` raised from 1 to 3 under
       a waiting accelerator read and under a host miss that needs an eviction, with
       ``bi_busy`` read 80 ns after the write. Each reset alone after an odd and an
       even number of settings writes, and a write during an mclk reset. ``stale_count``
       and ``parity_count`` counted exactly to 32,000 and then saturating at 0xFFFF, with
       two stale messages and two lookups of a bad way in each cycle.
     - DR-12
     -
   * - ``reset_mclk``
     - ``mrst_n`` alone with back-invalidates live, accelerator traffic running and a
       ``MemWr`` cut between its beats. Requests offered in the first cycle after the reset.
       Late BIRsp and BIConflict counted as stale. A back-invalidate right after the reset.
       BIRsp of one, two and three resets ago with the index of a live entry. ``mrst_n``
       with ``test_mode`` high, which must quiet the readies one edge after the pin falls
       and release them two edges earlier than in functional mode.
     - DR-6, DR-7, R5-5
     -
   * - ``reset_fclk``
     - ``frst_n`` alone during mclk traffic and AHB reads. An ID read offered in the first
       cycle after it. The settings return to the default on both sides. ``frst_n`` at
       every fclk cycle of a settings write. ``frst_n`` with ``test_mode`` high, checked
       on ``ahb_hreadyout`` as for ``mrst_n``.
     - DR-7, DR-12, R5-6
     -
   * - ``reset_min``
     - Both resets at 20 ns from the power-up state. Each reset alone and both together at
       20 ns, started in each mclk cycle (each fclk cycle for ``frst_n``) of the 30 ns after
       a settings write, checked by the settings in effect and the status.
     - DR-6, DR-12
     -
   * - ``rates``
     - Host hits at one a cycle to a bank in which an accelerator read waits on a
       back-invalidate, which must run at 100%. Host misses all in one bank. The stated
       workload with a host that answers after 60 cycles.
     - DR-9, DR-11
     - ``waiting_bank_host_rate_pct``, ``single_bank_host_rate_pct``,
       ``slow_host_rate_pct``
   * - ``model``
     - The counterexamples of the protocol models as directed cases.
     -
     -

Write behind a held read
------------------------

The interface (Memory-controller channels on one line) holds an accelerator write until
every accelerator read of its line that was looked up earlier has been accepted on
``mc_ard``. In ``bi_flows`` a line is first given a known value by an accelerator write.
With ``mc_ard_ready`` low, the accelerator then reads 0, 1 or 2 other lines, reads the line,
writes it 0 or 3 cycles later and reads it again. The reads of other lines keep the held read
off the head of ``mc_ard``, where the rule of one line on one channel would hold the write
anyway. Each case runs with the line in I and in S (the write then takes a ``BISnpInv``).
After 50 cycles ``mc_ard_ready`` rises. The case fails when:

* ``mc_awr`` offers beat 0 of the line before, or in the cycle of, the acceptance of the first
  read on ``mc_ard``,
* the first read does not return the value from before the write,
* the second read does not return the written value.

The memory-controller check (see `Checks`_) flags the same overtake in every run, whatever
the data. Runs r26b and bench_war show the case and the check failing on a copy of the RTL
without the hold.

Clean writeback behind its snoop answer
---------------------------------------

The host may answer a snoop of a clean line with ``BIRspI`` before beat 1 of its ``MemWr``
is accepted, because the rule to wait for beat 1 applies only to a line that it holds
modified. ``bi_flows`` has the host write such a line back after the ``BISnp``, behind beat
1 of another writeback that waits at ``mc_hwr``, so that the ``MemWr`` is still in the RwD
input when the ``BIRspI`` arrives. The case runs with an accelerator read entry and with a
write entry. The memory-controller and ``acc_rsp`` checks require the line on ``mc_hwr``,
and the read entry's forwarded line, to carry the data of that ``MemWr``.

A second case in ``bi_flows`` puts the answer between the beats of the ``MemWr`` itself. The
accelerator reads 32 lines that the host holds exclusive and clean, so that every
back-invalidate entry is live. The host then answers one snoop at a time. It sends beat 0 of
the ``MemWr``, then the ``BIRspI``, and beat 1 only 16 cycles after the BIRsp handshake. Each
entry must forward the line of its own ``MemWr``, so a read that goes ahead before beat 1 has
reached the line buffer shows a beat from another line on ``acc_rsp`` and ``mc_hwr``.

Finish of entries and waiting for an entry
------------------------------------------

The interface ends an entry once its BIRsp and the listed conditions have arrived, bounds the
time from the BIRsp to the read's offer on ``mc_ard``, and lets a request wait for an entry
only while ``bi_limit`` or all ``BI_DEPTH`` entries are live. Two checks of `Checks`_ hold
the engine to this in every run, and five cases provoke it.

* In ``full``, the accelerator reads 700 exclusive lines faster than entries finish. Each
  read must still be offered within the finish bound.
* In ``full``, ``BI_DEPTH`` reads with the snoops held must take ``BI_DEPTH`` entries, also
  when the last two come back to back after a pause.
* In ``ahb``, ``bi_limit`` is raised from 1 to 3 under a waiting accelerator read, and under
  a host miss that needs an eviction. ``bi_busy`` is read 80 ns after the write and must
  show the new entry.
* In ``bi_flows``, a host upgrade of W that passed the race check waits behind a miss that
  needs the only entry, while W's eviction waits for the BIRsp that the host holds until
  its ``BIConflictAck``. Every request must be answered within 3,000 cycles. After a hang
  the case resets the mclk domain, so that the next offset still runs.
* In ``full``, the host holds W in S and R in E, and ``mc_awr_ready`` is high in about one
  cycle in two. The accelerator then sends 1,500 requests as fast as ``acc_req_ready``
  allows. All are writes of lines that the host does not hold, except the 101st, a write
  of W, and the 201st, a read of R. The host answers each BISnp 1 to 4 cycles after it.
  The case counts the cycles from each BIRsp to the offer of W on ``mc_awr`` and of R on
  ``mc_ard``, leaving out only the cycles in which ``mc_awr`` holds valid with ready low.
  Each count must stay within ``FINISH_BOUND_CYCLES``, however many writes follow.

Wait for a BISnp
----------------

The bench holds the BISnp of an entry to a bound in BISnps of other entries. Once it is
due, it must go out before ``BI_DEPTH`` further BISnps of other entries have been accepted.
Without contention the BISnp of an accelerator entry can be accepted 7 cycles after the
handshake of its request (allocation after 5 cycles and the BISnp 2 cycles later), so the
count starts there. ``evictions`` resets the mclk domain, and the host fills every way
with a line that it keeps in S, except X in bank 0, set 255, which it takes in E. The host
then reads 1,200 new lines at one a cycle, the n-th in bank n mod 8 and set (n div 8) mod
256, so that every read evicts a victim with ``BISnpInv``. About 300 cycles into the
stream the accelerator reads X. The case fails when the ``BISnpData`` of X comes behind
``BI_DEPTH`` or more BISnps of other entries. The run prints the entry that X took, which is
the low part of its BITag.

The host answers each ``BISnpInv`` with ``BIRspI`` ``BI_DEPTH`` - 8 cycles after the BISnp,
which is the 24 cycles of the workload's host at the design's depth. The misses then leave
entries free, so the host lane keeps taking the lowest free entries while X's read takes the
highest (entry 31 at ``BI_DEPTH`` 32 and 23 at 24). Only then can the order of the BISnps
starve an entry. A full tracker frees its entries and takes them again in waves, and each
wave is snooped in one pass, so with 24 cycles at ``BI_DEPTH`` 24 the ``BISnpData`` of X
went out behind 3 other BISnps even when the engine picked the lowest due entry. The case
therefore also fails when the 1,200 misses take more than 1,250 cycles to be sent, which
shows that the tracker filled. They take 1,198 cycles at both depth pairs that were run.

Replay from the last request entry
----------------------------------

M2S Req hold at most ``HOST_DEPTH`` - 2 host-tracker entries, and a blocked request is
replayed with its own line. ``full`` fills all but one of the request entries, has two
writebacks hold the other two entries, and then sends a read that takes the last request
entry and is blocked.

Blocked upgrades fill as many request entries as the back-invalidate entries allow, which is
U, the smaller of ``BI_DEPTH`` - 1 and ``HOST_DEPTH`` - 3. The host reads U + 1 lines and
keeps them in S, and the accelerator writes each of them with the snoops held, so that every
line has an entry. With ``mc_hrd_ready`` low, the host reads ``HOST_DEPTH`` - 3 - U new
lines. Each completes and keeps its entry until ``mc_hrd`` takes it. The host then upgrades
the first U shared lines with ``MemRd SnpInv``, and each is blocked at its race check. With
``mc_hwr_ready`` low, it writes back two modified lines, which take the two entries that M2S
Req cannot hold. The upgrade of the last shared line then takes the last request entry and
is blocked too. A further read must not be accepted within 20 cycles, which shows that no
request entry is left. Then the host answers every BISnp, BIConflict first, and both readies
rise. The memory-controller check requires each replayed read on ``mc_hrd`` to carry its own
line.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``BI_DEPTH``
     - ``HOST_DEPTH``
     - Blocked upgrades
     - Reads held at ``mc_hrd``
   * - 32
     - 24
     - 21
     - 0
   * - 24
     - 32
     - 23
     - 6

Within the depths of 24 to 32, at most 6 reads wait for ``mc_hrd``, which its queue of 5
and the host lane behind it can hold. A request that is not accepted within 200 cycles fails
the case.

Acknowledgement behind a waiting Cmp
------------------------------------

The interface orders a ``BIConflictAck`` after the NDR of a request to its line that was
looked up before the entry was taken. ``bi_flows`` holds such an NDR on the port while other
host NDRs wait ahead of it, so that the acknowledgement could otherwise share a transfer with
an earlier message. Blocked reads first hold the lowest host-tracker entries. With
``cxl_s2m_ndr_ready`` low, the host sends two reads of other lines, an upgrade of a shared
line W, and 6 cycles later a miss to W's full set that evicts W. The first ``Cmp-S`` waits
in the NDR output register and the second one ahead of the upgrade's ``Cmp-E``. The host
answers the ``BISnpInv`` of W with a BIConflict, and NDR is released 40 cycles after the
miss. The case fails when the ``BIConflictAck`` comes before the ``Cmp-E``, or when the miss
does not evict W. It runs with 0 to 19 blocked reads, which places the upgrade in
host-tracker entries 2 to 21 while the engine gives each request the lowest free entry.

Writebacks at the ports
-----------------------

Five cases check host writebacks and the entries that wait on them.

* ``full`` has the host write back 40 modified lines with ``mc_hwr_ready`` low, once from
  idle and once after one beat. RwD must take exactly ``HOST_DEPTH`` + 1 of them, one for
  each host-tracker entry and one in the RwD input stage.
* ``bi_flows`` holds two writebacks at ``mc_hwr``, the first between its beats, so that beat
  0 of a third ``MemWr`` waits in the RwD input. An accelerator read of the third line
  follows 0 to 20 cycles after that beat. From 50 to 53 cycles after the read, ``mc_hwr``
  takes one beat every 20 cycles, because a stale read shows only when ``mc_hwr`` resumes
  in some cycles after the read. The read must not be snooped and must return the line
  that was written back.
* ``latency`` writes a line back with metavalue 11 and keeps it shared, and the accelerator
  then writes it, which must take a ``BISnpInv``. It writes a line back with 10 and keeps it
  exclusive, and the accelerator then reads it, which must take a ``BISnpData``, once with
  the copy clean and once after the host has changed it.
* ``evictions`` fills a set of bank 7 with lines that the host holds. While an accelerator
  write entry of one of them waits with ``mc_awr_ready`` low, and while a read entry waits
  for its writeback with ``mc_hwr_ready`` low, the host reads a new line of the set. Exactly
  one other line must be evicted, and the line of the entry must not be snooped again. The
  entry's way moves by two in each of four passes, and the victim pointer by one with each
  eviction, so that the pointer meets the entry's way in one pass.
* ``bi_flows`` has the accelerator write a line X that the host holds modified, with the
  snoop held. Just before the ``BISnpInv`` goes out, the host writes X back with metavalue
  10 (Any) and keeps it clean in E, and the ``MemWr`` gets its ``Cmp``. ``mc_hwr_ready``
  then falls and three other writebacks wait in the line buffer. The host answers the
  ``BISnpInv`` with a second, clean ``MemWr`` of X (metavalue 00) and ``BIRspI`` after its
  beat 0, and ``mc_hwr_ready`` rises 40 cycles later. Both writebacks attach to the write entry. The
  memory-controller check requires the write on ``mc_awr`` to follow beat 1 of the second
  one on ``mc_hwr``, and the case requires memory to end with the accelerator's line.

The cases of the last two sections, except the second writeback in ``bi_flows``, failed on
the RTL before its repairs. The run record bench_rtl_repairs gives their lines.

Four of the cases above were written for the repairs of d5c8853: the second writeback
attached to a write entry (``bi_flows``), the wait for a BISnp (``evictions``), and the
replay from the last request entry and the write and read that finish among 1,500 writes
(both in ``full``). They were also run on the RTL before those repairs (the ``rtl/`` folder
of c712623). Each fails there at the design's depths and at ``BI_DEPTH`` 24 with
``HOST_DEPTH`` 32, at seeds 1 to 5, and ``bi_flows``, ``evictions`` and ``full`` fail on
nothing else. At seed 1 the first line of each case is, at 32 and 24 entries::

  ERROR bi_flows cycle 2719: accelerator write tag 0000005b of line 008001b8f0 offered on mc_awr before mc_hwr took beat 1 of the writeback tag 0000003e attached to its entry (BITag 03f)
  ERROR evictions cycle 18894: BISnpData of line 02800007f8 for the accelerator read tag 000000f3 went out behind 901 BISnps of other entries once due, at most 31 allowed
  ERROR full cycle 2725: mc_hrd tag 0000016b carries line 0080055d81, the request was to 0080054d75
  ERROR full cycle 13693: finishing accelerator write of line 00802118a2 not offered on mc_awr within 479 cycles of its BIRsp, cycles with mc_awr held not counted

and at 24 and 32 entries::

  ERROR bi_flows cycle 2719: accelerator write tag 0000005b of line 008001b8f0 offered on mc_awr before mc_hwr took beat 1 of the writeback tag 0000003e attached to its entry (BITag 037)
  ERROR evictions cycle 18886: BISnpData of line 02800007f8 for the accelerator read tag 000000f3 went out behind 901 BISnps of other entries once due, at most 23 allowed
  ERROR full cycle 2756: mc_hrd tag 00000177 carries line 0080056d81, the request was to 0080055d77
  ERROR full cycle 12759: finishing accelerator write of line 00802058a2 not offered on mc_awr within 359 cycles of its BIRsp, cycles with mc_awr held not counted

In ``full`` the line on ``mc_hrd`` is that of the second writeback held at ``mc_hwr``, and
the finishing read of the same case misses the bound too. In ``evictions`` the
``BISnpData`` of X goes out 908 cycles after the read's handshake, once the host's reads
have stopped.

Results
=======

The runs below were made with ``tb/run_bench.sh`` on the present RTL (last changed in
0c99805), at the design's depths (``BI_DEPTH`` 32, ``HOST_DEPTH`` 24), with Verilator 5.046.
All twelve pass. The whole set takes about 9 s for 208 us of simulated time, of which
``ahb`` takes 2.5 s for the counter saturation, and the build about two and a half minutes
with four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Run
     - Result
     - Time (s)
     - Figures and notes
   * - ``test=workload,seed=1``
     - pass
     - 0.7
     - ``host_rate_pct`` 100.0, ``accel_rate_pct`` 100.0, ``dirty_rate_pct`` 100.0, 1.25 NDR
       messages a cycle (62.5% of the slots), ``bi_live_max`` 22, ``bi_busy_max`` 30. All
       1,502 BIRsps for a victim in S come 24 cycles after the BISnp, and the 501 behind a
       ``MemWr`` 25 to 29 cycles after it
   * - ``test=latency,seed=1``
     - pass
     - 0.1
     - ``miss_latency_cycles`` 6, ``rr_latency_cycles`` 1
   * - ``test=bi_flows,seed=1``
     - pass
     - 1.7
     - The upgrade is acknowledged before its NDR at every offset. All 32 entries forward a
       line whose beat 1 follows the BIRsp. Longest finish wait 141 cycles
   * - ``test=evictions,seed=1``
     - pass
     - 1.0
     - The ``BISnpData`` of X (entry 31) goes out 8 cycles after the read's handshake,
       behind 1 BISnp of another entry. The 1,200 misses take 1,198 cycles. Longest finish
       wait 46 cycles
   * - ``test=full,seed=1``
     - pass
     - 1.0
     - RwD takes 25 of the 40 writebacks with ``mc_hwr`` held, from idle and between beats.
       22 host reads acknowledged as blocked, one for each host-tracker entry that M2S Req
       may hold. The last request entry is taken beside 21 blocked upgrades. Among 1,500
       writes, W is offered 25 counted cycles after its BIRsp and R 5 cycles after. Longest
       finish wait 173 cycles
   * - ``test=parity,seed=1``
     - pass
     - 0.1
     -
   * - ``test=ahb,seed=1``
     - pass
     - 2.5
     - 66,000 stale messages and 66,000 lookups of a bad way, ``STATUS0`` 0xFFFF_FFFF
   * - ``test=reset_mclk,seed=1``
     - pass
     - 0.1
     - Readies rise 259 edges after ``mrst_n``, 257 in test mode
   * - ``test=reset_fclk,seed=1``
     - pass
     - 0.1
     - ``ahb_hreadyout`` rises 3 edges after ``frst_n``, 1 in test mode
   * - ``test=reset_min,seed=1``
     - pass
     - 1.0
     - 52 resets at 20 ns
   * - ``test=rates,seed=1``
     - pass
     - 0.8
     - ``waiting_bank_host_rate_pct`` 100.0, ``single_bank_host_rate_pct`` 50.0,
       ``slow_host_rate_pct`` 47.9 (32 entries live)
   * - ``test=model,seed=1``
     - pass
     - 0.1
     -

The workload makes no random choice, so its seeds give the same figures. Its rates at other
depths are given in the specification's Throughput section.

Seeds 2 to 5 of ``bi_flows``, ``evictions`` and ``full`` were also run on the present RTL
at both depth pairs, and all pass. The other runs were not repeated at other seeds on this
RTL.

The twelve runs were also made at ``BI_DEPTH`` 24 with ``HOST_DEPTH`` 32 (seed 1, build
``build/tb_bi24_host32``, about three minutes). Eleven pass. ``workload`` misses its rates
with ``host_rate_pct`` 72.7, ``accel_rate_pct`` 96.9 and ``dirty_rate_pct`` 73.0, the figures
that the specification's Throughput section gives for 24 entries, and it is the only failure.
The runs whose figures differ from the table above are these.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Run
     - Result
     - Time (s)
     - Figures and notes
   * - ``test=workload,seed=1``
     - fail
     - 0.7
     - ``host_rate_pct`` 72.7, ``accel_rate_pct`` 96.9, ``dirty_rate_pct`` 73.0, 0.908 NDR
       messages a cycle, ``bi_live_max`` 21, ``bi_busy_max`` 24
   * - ``test=bi_flows,seed=1``
     - pass
     - 1.8
     - Longest finish wait 101 cycles, against a bound of 359
   * - ``test=evictions,seed=1``
     - pass
     - 1.0
     - The ``BISnpData`` of X (entry 23) goes out 16 cycles after the read's handshake,
       behind 9 BISnps of other entries. The 1,200 misses take 1,198 cycles
   * - ``test=full,seed=1``
     - pass
     - 1.2
     - RwD takes 33 of the 40 writebacks with ``mc_hwr`` held. 24 host reads acknowledged
       as blocked. The last request entry is taken beside 23 blocked upgrades and 6 reads
       held at ``mc_hrd``. Among 1,500 writes, W is offered 28 counted cycles after its
       BIRsp and R 3 cycles after. Longest finish wait 134 cycles
   * - ``test=rates,seed=1``
     - pass
     - 0.8
     - ``slow_host_rate_pct`` 36.0 (24 entries live)

Coverage
--------

You can repeat the coverage check with ``signoff run signoff/laager_bie.toml --only
coverage``. On the RTL with all its repairs and the four cases above, all runs together
reach 1,307 of 1,315 lines (99.4%) and 617 of 623 branches (99.0%), against 90% required
(sign-off's ``coverage`` check at 7934c50, and the same at 89dfa08 after the replay and
BISnp-wait cases were changed to run at ``BI_DEPTH`` 24). The branches not reached are
listed below. Four branches were reached only after directed cases were added: the reset
path in test mode (``bie_reset_sync``), the saturation of both ``STATUS0`` counters
(``bie_status``), and the end sequencer of ``bie_bi_tracker`` finding a ``MemWr`` of its
line still in the RwD input (the clean writeback case of ``bi_flows``).

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - Module
     - Line
     - Kind
     - Reason
   * - ``bie_bi_tracker``
     - 461, ``default``
     - case
     - The finish sequencer has five named states in a 3-bit register. Reset and every
       transition give a named state, so the other codes never occur.
   * - ``bie_mc_port``
     - 477, ``default``
     - case
     - The buffer owner has three named states in a 2-bit register, and the fourth code
       never occurs for the same reason.
   * - ``bie_bi_tracker``
     - 286, 444, 498
     - cond_then, if, if
     - The hold of every entry end while a RwD header is undecided, and the finish
       sequencer's return and skip when a writeback of its line is still ahead in the RwD
       input at the read step. No run reaches them, and no case was written for them.
   * - ``bie_host_tracker``
     - 235
     - else
     - A replay that is not taken in the cycle it is offered. No run reaches it, and no
       case was written for it.

Each of the new cases was seen to fail on a copy of the RTL with the branch taken out: the
reset synchronizer without its test-mode path, both counters without saturation, and the
end sequencer without its check of the RwD input. The copies failed ``reset_mclk``,
``reset_fclk``, ``ahb`` and ``bi_flows`` with these lines::

  ERROR reset_mclk cycle 2455: mclk readies high one mclk edge after mrst_n fell in test mode
  ERROR reset_fclk cycle 2142: fclk reset in test mode released after 3 edges, expected 1 (two synchronizer stages fewer)
  ERROR ahb cycle 37259: stale_count 464 after 66000 stale messages
  ERROR bi_flows cycle 2531: accelerator request finished while its line's writeback was held in the RwD input

Mutants
-------

You can repeat the mutant check with ``signoff run signoff/laager_bie.toml --only mutants``.
It needs 26 of the 30 mutants drawn over all modules and 14 of the 20 in control logic. On
the RTL with all its repairs and the four cases above (7934c50, and again at 89dfa08), the
draw over all modules catches 28 and the control draw 17, and the check passes in about 7
minutes with six jobs.
The draw follows the RTL, so mutant 102 is new to it. Five mutants are caught by cases added
for them:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Mutant
     - Changes at the ports
     - Caught by
   * - ``wb_buffered`` of back-invalidate entry 2 stuck at 1 (0)
     - A read entry whose writeback has attached forwards from a stale slot before the
       line is in the buffer
     - BIRsp between the beats of a clean writeback, in ``bi_flows``
   * - ``active`` of host-tracker entry 9 held at 0 (3)
     - A ``BIConflictAck`` no longer waits for the NDR of a request in that entry, so it
       can pass the ``Cmp-E`` of an upgrade that was looked up first
     - Upgrade behind other NDRs with 7 blocked reads, in ``bi_flows``
   * - ``valid`` of host-tracker entry 1 set in every cycle (28)
     - The entry is never free again, so RwD takes one ``MemWr`` fewer with ``mc_hwr``
       held
     - 40 writebacks with ``mc_hwr`` held, in ``full``
   * - ``waiting`` of the accelerator lane held at 0 (95)
     - A waiting request issues a lookup every few cycles, and host hits to its bank drop
       to 75%
     - Host hits beside a waiting accelerator request, in ``rates``
   * - Enable of ``s6_way`` inverted in filter bank 6 (99)
     - The way being written can be chosen as the victim, so a new line is evicted at
       once
     - The way being written is not the victim, in ``evictions``

The survivors change nothing at the ports:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason
   * - Line buffer write enable stuck at 1 (13)
     - It also writes during each read. The macro model returns the old word, and every row
       is read exactly once before its slot is written again.
   * - Chip enable of filter bank 3 stuck at 1 (21)
     - It adds reads in cycles in which stage 4 holds no lookup, and no register takes
       that data.
   * - Hold value of ``direct`` in the RwD lane stuck at 1 (90)
     - It changes ``direct`` only while the lane waits in its header state. The register is
       read only in the beat states and is written on the way out of the header state.
   * - Reset term of the clock gate of entry 10 of the memory-controller job queue held
       at 0 (98)
     - The entry holds data without a reset, and a push always writes it before the queue
       reads it, so the value that it would take in reset is never seen.
   * - ``ok_count == 2'd2`` stuck at 1 in the line write of back-invalidate entry 3 (102)
     - It adds a write of the entry's line in cycles with no allocation, when the low pick
       is entry 3. The low pick is always a free entry, or entry 0 when none is free, so
       entry 3 is then not valid and its line is never matched. The entry's line is written
       again in the cycle that allocates it.

In the sign-off run of r37 (5fd1627) sign-off proved mutant 102 equivalent, with mutant 92
(bit 0 of a constant inverted in the host tracker's replay encoder), and counted 18 of 20
caught in control logic; 90 and 98 survived, as above.

What is not checked
-------------------

The bench checks the exact victim only in the case above and does not check the state of a
way that it cannot see at the ports. A missed back-invalidate is found through the data, so
it shows only when a later read, or a later write that the host would have to see, touches
the line. Scan shift is not run here. The random-start runs of the run record
bench_probes (seeds 1 to 5) ran only at the design's depths, and the depth probes only from
zero. Because the bench stays at the ports, a random start shows only where leftover state
reaches a port after the first reset.

The checks of the ports have the following gaps.

* A way that an accelerator entry gives up before it ends is seen only in the directed case
  of ``evictions``, where a miss to the full set must evict another line.
* The RwD check counts line-buffer slots high, so it does not judge RwD while accelerator
  traffic could hold most of the slots, and it allows 32 cycles for the bank grant of a
  filter update.
* The BISnp rule for a write entry knows the entry only by the oldest accelerator request
  to its line.
* The finish check ties each BISnp only to the oldest request of its line that has not been
  offered, and it does not count any cycle in which an output channel is held, so a finish
  that waits for another channel's ready is not judged.
* The check of the wait for an entry covers accelerator reads only, and it judges only after
  no BIRsp has come for the finish bound.
* The ``bi_flows`` case of an upgrade behind a miss that waits for an entry checks that every
  request completes. It prints whether the ``BIConflictAck`` came before the upgrade's NDR,
  but it does not fail on the other order.
* The case of an upgrade behind other NDRs reaches host-tracker entries 2 to 21 only while
  the engine gives each M2S Req the lowest free entry, which the ports do not show. It never
  places the upgrade in entry 0 or 1.
* The committed runs keep ``HOST_DEPTH`` at 24. The run record bench_probes ran the twelve
  runs with 32 host-tracker entries (12 of 12 pass at ``BI_DEPTH`` 32), but that is not part
  of sign-off's bench.
* When ``BI_DEPTH`` is below ``HOST_DEPTH`` - 2, ``full`` cannot fill the host tracker with
  blocked reads, and it notes that the further M2S Req is not judged. The number of reads
  that it sees blocked is printed, not checked.
* The wait for a BISnp is judged only in the case of ``evictions``, for one accelerator
  read. Its count starts 7 cycles after the read's handshake, so a read that waits longer
  for its entry has BISnps of other entries counted against it, and eviction entries are
  never judged. The case's host answers faster than the workload's at ``BI_DEPTH`` below
  32 (16 cycles at 24), and no case judges the order while the tracker is full.
* The replay from the last request entry was run at two depth pairs only, 32 with 24 and
  24 with 32. At ``BI_DEPTH`` below ``HOST_DEPTH`` - 2 it fills some request entries with
  reads held at ``mc_hrd``, and it places the last upgrade in whichever entry the engine
  leaves free, which the ports do not show.
* The check of a writeback attached to an entry knows a write entry only by the oldest
  accelerator request to its line, and no case attaches a second writeback to an eviction
  entry.
* The bench's model drops a request from its list once it completes, so a check that looks
  for a request that has finished finds none. ``full`` counts such a request as accepted,
  and its 40-writeback count holds only because nothing completes while ``mc_hwr`` is held.
