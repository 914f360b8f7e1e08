Protocol models
===============

The back-invalidate protocol of the engine and the pipeline that carries it are checked in
two Murphi models, with the Rumur model checker, before the tracker and bank RTL is written.
The message model (``model/murphi/bie_messages.m``) checks the CXL messages between the host,
the engine and the memory controller, with every engine step taken as one atomic action.
The pipeline model (``model/murphi/bie_pipeline.m``) checks the engine cycle by cycle, with
its lanes, bank stages, deferred filter writes and both trackers. Both are run at the
smallest size at which requests collide on one line and one set.

Running the models
------------------

Run both models with ``make model``, or with the script directly::

   model/run_models.sh                    # both models
   model/run_models.sh bie_pipeline       # one model
   model/run_models.sh --seed BUG_NO_FORWARD bie_pipeline

The script generates each verifier with ``rumur``, compiles it with ``gcc -O2 -mcx16``, and
runs it with four threads and a limit of 300 s (``MODEL_TIMEOUT`` and ``THREADS`` override
them, with at most four threads). Build files and logs go to ``build/model/``. Each run ends
with a ``PASS`` or ``FAIL`` line, and the script exits non-zero if either model finds an
error, fails to build or does not finish within its limit. A counterexample trace is left
in ``build/model/<model>.log``.

``--seed NAME`` switches one of the seeded fault constants (``BUG_*``, listed below) to
true in a copy of the model under ``build/model/``. Each seeded run must fail.

Properties
----------

Both models check the same four properties.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - What is checked
   * - Ownership
     - The host holds no copy of a line when an accelerator write to it is accepted on
       ``mc_awr``, and never E or M while that write is in flight. One line never has two
       back-invalidate entries. Every line that the host holds is covered by the filter (S
       for a shared copy, E or BI for an exclusive one) or by a live back-invalidate entry.
   * - Data
     - A host fill, an accelerator read from memory and a line forwarded to the
       accelerator carry the latest value of the line. The message model uses a version
       number per line (0 to 2), the pipeline model records where the latest value is
       (memory, host cache or a writeback in flight). A writeback never puts an older value
       over a newer one in memory.
   * - Order
     - NDR ``BIConflictAck`` never arrives ahead of the ``Cmp`` of a host request that
       passed the race check before the BIConflict. At the memory controller, no request
       to a line is accepted ahead of an older write (``mc_hwr`` or ``mc_awr``) to the same
       line.
   * - Deadlock
     - In the message model, the idle state (no message, entry or request in flight) can be
       reached from every state (a Rumur ``liveness`` property), and no state is stuck.
       In the pipeline model, no state has a clock as its only move while work is left.

A message that the receiving state does not expect stops the check with an error. Examples
are a second BISnp to a line whose snoop is still open, a ``Cmp-S`` without a matching
read, a BIRsp or BIConflict for no live entry, and a second writeback attached to one entry.

Message model
-------------

The model contains the host M2S Req channel (``MemRd SnpData``, ``MemRd SnpInv``, ``MemInv``
as a clean drop), M2S RwD (``MemWr`` with metavalue I or S, ``BIConflict``), M2S BIRsp
(``BIRspI``, ``BIRspS``), S2M BISnp (``BISnpData``, ``BISnpInv``), and S2M NDR (``Cmp``,
``Cmp-S``, ``Cmp-E``, ``BIConflictAck``) as ordered queues. The accelerator issues one read or
write at a time. The four memory-controller channels are one register each, and the memory
controller may accept them in any order, subject to the engine's hold of requests behind an
older accelerator write to their line.

The host agent follows the back-invalidate rules of CXL. It reads from I, may drop a clean
line silently or with ``MemInv``, stores to an E or M line, and writes back a modified line
with metavalue I or S. A BISnp to a line with its own request in flight is answered with
``BIConflict``. If ``BIConflictAck`` arrives before the request's completion, the host answers
the snoop from its state before the request. If the completion arrives first, the host
completes the request and then answers. A host that holds the line modified sends its
``MemWr`` and waits for the RwD handshake before it sends the BIRsp. Host read data returns
from the memory controller when ``mc_hrd`` is accepted, unordered with NDR.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Size
   * - Lines
     - 2, in one set of one way, so a host miss evicts the other line
   * - Back-invalidate entries
     - 2
   * - Host tracker
     - one request and one writeback per line
   * - Queues
     - 2 messages on Req, RwD, BISnp and BIRsp, 4 on NDR
   * - Writes per line
     - 2 (version numbers 0 to 2)

Pipeline model
--------------

The model advances the engine by one ``clock`` rule per mclk cycle, and lets the host, the
accelerator and the memory controller act between cycles. Every input reaches the engine
through a stage 1 register, so every arrival time relative to the pipeline is covered.

.. list-table:: Pipeline model stages
   :header-rows: 1
   :widths: 10 30 30 30

   * - Stage
     - Host Req lane
     - RwD lane
     - Accelerator lane
   * - 1
     - input register
     - input register
     - input register
   * - 2
     - race check against live entries, including any allocated or ended in this cycle,
       host-tracker allocation, replay of released requests first
     - back-invalidate match, attach of a matching ``MemWr`` or ``BIConflict``, any free
       host-tracker entry for every ``MemWr``, which waits here while none is free
     - host-tracker and back-invalidate match, wait on a match or on a ``MemWr`` of the
       line that has no host-tracker entry yet
   * - 3
     - bank arbitration (a pending write first, then RwD, host, accelerator)
     - same
     - same
   * - 4
     - set image from the macro, newest pending whole-set write forwarded
     - same
     - same
   * - 5
     - hit or victim on the forwarded set, update queued, eviction entry allocated
     - filter way set to I
     - both tracker matches repeated, back-invalidate allocated and way set to BI, or issue
   * - 6
     - NDR ``Cmp-S`` or ``Cmp-E`` and ``mc_hrd``
     - ``mc_hwr``
     - ``mc_ard`` or ``mc_awr``

The bank is one single-ported macro. A pending whole-set write takes the port for a cycle
with no lookup, and stages 4 and 5 take the newest pending set image in place of the data
that they read. A way named by a pending write, or in state BI, is never chosen as a victim.
A request that finds no way or no free back-invalidate entry stays in stage 5, and the bank
stops behind it. The back-invalidate tracker sends one BISnp a cycle, takes one BIRsp a
cycle, and queues a ``BIConflictAck`` once no host request to its line is between stage 3
and its NDR slot.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - Item
     - Size
   * - Lines
     - 3, in one bank and one set of two ways
   * - Back-invalidate entries
     - 2
   * - Host tracker
     - 3 entries, of which M2S Req hold at most one
   * - Requests
     - up to 2 host reads in flight and one accelerator request, offered in episodes of 3
       host reads and 2 accelerator requests that start again whenever the engine is idle
   * - Queues
     - one BISnp, one BIRsp, 3 NDR messages

Results
-------

The results below were taken with ``model/run_models.sh`` on two threads, with
``MODEL_TIMEOUT=900``, because on two threads the pipeline model runs past the default limit.
On four threads it finishes within the limit (192 s at 70d214e).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - ``bie_messages``
     - 1,561,548
     - 59 s
     - no error, liveness proved
   * - ``bie_pipeline``
     - 15,377,702
     - 431 s
     - no error

Each seeded fault makes its model fail. The run is ``model/run_models.sh --seed NAME MODEL``.
The state count at the first error changes from run to run, because four threads share the
search.

.. list-table:: Seeded faults
   :header-rows: 1
   :widths: 25 15 35 25

   * - Constant
     - Model
     - Fault
     - Result
   * - ``BUG_BLOCK_RWD``
     - messages
     - a ``MemWr`` that matches a live entry is blocked (the design review's first fault)
     - deadlock, 23,803 states
   * - ``BUG_NO_AWR_HOLD``
     - messages
     - requests are not held behind an older accelerator write to their line
     - memory controller reorders one line, 129 states
   * - ``BUG_BLOCK_RWD``
     - pipeline
     - as above, at stage 2 of the RwD lane
     - deadlock, 131,646 states
   * - ``BUG_NO_FORWARD``
     - pipeline
     - stages 4 and 5 use the macro data without pending writes
     - entry way lost its BI code, 3,785 states
   * - ``BUG_NO_SAME_CYCLE``
     - pipeline
     - the stage 2 matches use the tracker as it was at the start of the cycle
     - deadlock, 33,680 states
   * - ``BUG_NO_STAGE5_MATCH``
     - pipeline
     - no host-tracker match at accelerator stage 5
     - accelerator read of a stale line, 5,516 states
   * - ``BUG_NO_STAGE5_BI_MATCH``
     - pipeline
     - no back-invalidate match at accelerator stage 5
     - accelerator write while the host holds the line, 50,073 states
   * - ``BUG_BIRSP_FIRST``
     - pipeline
     - an entry may end while a ``MemWr`` to its line is in RwD stage 1 or 2
     - accelerator read of a stale line, 7,674 states

With ``BUG_NO_SAME_CYCLE``, the first failure is not a missed allocation but a lost release.
A host request reaches the race check in the cycle in which its entry ends, is blocked on
the old copy of the tracker, and is never replayed because the entry has already released
its waiters. The race check must therefore see both the allocations and the ends of the
same cycle.

Findings
--------

Each finding has a directed case in ``tests/cases/``.

**BIRsp right behind its MemWr.** The host may send BIRsp in the cycle after the RwD
handshake of its ``MemWr``. The BIRsp reaches its entry at once, while the ``MemWr`` is still
in RwD stage 1 or 2 and not yet attached. The entry then ends without its writeback, and an
accelerator read of the line is sent to ``mc_ard`` and returns stale data. The model keeps
the entry from ending while a ``MemWr`` to its line is in RwD stage 1 or 2. BIRsp itself is
taken at once, so ``cxl_m2s_birsp_ready`` still waits on no other channel. The case is
``model_birsp_behind_memwr.txt``.

**Eviction ahead of an accelerator request.** An accelerator write passes its stage 2
match, and a host miss that is ahead of it in the bank then evicts the same line in stage 5.
At its own stage 5 the write finds the line gone from the filter and goes to ``mc_awr``
while the host still holds the line. A late match against entries allocated since stage 2,
made at accelerator stage 5, closes the window. The case is
``model_eviction_ahead_of_acc.txt``.

**A writeback may pass an older accelerator read.** An accelerator read that missed the
filter can wait at ``mc_ard`` while the host reads the line, modifies it and writes it back.
The memory controller may accept ``mc_hwr`` first, and the read then returns the newer line.
The engine holds requests only behind older accelerator writes, so this order is free, and
the read is still correct. The case is ``model_writeback_passes_acc_read.txt``.

The seeded faults also give directed cases: ``model_memwr_during_bi.txt``,
``model_host_read_behind_acc_write.txt``, ``model_same_set_forwarding.txt``,
``model_release_same_cycle.txt`` and ``model_acc_read_behind_host_req.txt``.

Decisions in the models
-----------------------

The following points were not fixed by the plan, and the models take them as stated.

* Every ``MemWr`` takes a host-tracker entry, any free one, also when it attaches to a
  back-invalidate, and M2S Req hold at most ``HOST_DEPTH - 2`` entries. The entry ends when
  ``mc_hwr`` has accepted the line, and the NDR ``Cmp`` is sent then.
* An accelerator request waits while a ``MemWr`` to its line is in RwD stage 1, or in stage 2
  without a host-tracker entry.
* A read back-invalidate without a writeback ends when its read is issued to ``mc_ard``.
  With a writeback, it ends when ``mc_hwr`` has accepted the line, and the line is then
  forwarded. A write back-invalidate ends only when ``mc_awr`` has accepted its write.
* An accelerator request that matches at stage 5 returns to stage 2 and waits there.
* Stage 5 recomputes hit and victim on the forwarded set image rather than trusting the
  stage 4 result. The first free way is taken before a victim.
* A released host request enters stage 2 ahead of new requests, and goes through the race
  check again.
* A host read waits at stage 6 while an accelerator write to its line is at stage 6 or in
  the ``mc_awr`` register.
* An entry's final filter update is queued as a pending whole-set write, like a stage 5
  update.

What the models leave out
-------------------------

The models leave out the following.

* Resets, the BITag generation and stale messages, because no reset is modelled.
* Data beats, the line buffer and its slot limits (``acc_slot_limit``), and the two NDR
  slots a cycle. A line is one message, and NDR is one ordered queue.
* More than one bank, the crossbar, parity, and the settings (``bi_limit``).
* ``MemRd`` with ``SnpNoOp`` or ``SnpCur``, ``MemInv SnpInv`` and the other opcodes.
* Full tracker depths. Exhaustion is covered with 2 back-invalidate entries and 3
  host-tracker entries.
* In the pipeline model, silent drops by the host and writebacks with metavalue S, which
  were removed to keep the run within five minutes. Without silent drops a host request
  always misses the filter, so the host lane's own stage 5 late match is never exercised.
* In the pipeline model, a host request whose line gets an entry after its race check is
  never parked, so the model cannot show the order of a ``BIConflictAck`` against such a
  request, although its rule for the ack still counts such requests.
* In the message model, a host that keeps a line in E after its ``MemWr`` (metavalue Any).
* In the pipeline model, livelock. The deadlock check finds a stuck engine, but not an
  engine that cycles without progress, because Rumur's liveness proof did not finish within
  five minutes at this size (12 million states left after 300 s).
