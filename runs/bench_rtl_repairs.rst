bench_rtl_repairs: the bench with its new checks before and after the RTL repairs
==================================================================================

The bench gained checks and cases for host writebacks, the metavalue, live entries, the
finish of accelerator entries and the wait for an entry (Laager-BIE verification, sections
Checks, Finish of entries and waiting for an entry, and Writebacks at the ports). The
host model's ``MemWr`` metavalue now follows CXL's Meta0-State. The same twelve runs were
made on the RTL before its repairs and on the RTL with them, with seed 1 and Verilator
5.046.

Before the repairs
------------------

The bench of dd297ad was built against the RTL of 4943f63 at ``BI_DEPTH`` 31, the design's
depth at that commit, in a copy of the tree outside the repository::

   BI_DEPTH=31 BUILD=<copy>/b bash tb/run_bench.sh

This bench held the finish to 16 x ``BI_DEPTH`` cycles, 496 at 31 entries. Seven runs passed
and five failed::

   test=latency,seed=1          FAIL    0.1 s
   ERROR latency cycle 782: write after MemWr S with the shared copy kept: 0  BISnpInv to line 008000b973, expected 1
   ERROR latency cycle 809: read after MemWr Any with the exclusive copy kept: 0 BISnpData to line 008000c17b, expected 1
   test=bi_flows,seed=1         FAIL    0.4 s
   ERROR bi_flows cycle 2526: RwD held a MemWr of line 0080019234 for 32 cycles with 3 of 24 host-tracker entries and at most 4 of 32 line-buffer slots in use
   ERROR bi_flows cycle 11705: accelerator read tag 00000013 of line 008007d4e3 offered on mc_ard before mc_hwr took beat 1 of the earlier host writeback tag 000001ec
   ERROR bi_flows cycle 11705: accelerator read tag 00000013 of line 008007d4e3 (cycles 11618 to 11705) returned stale value 0, overwritten by value 182 in cycles 11598 to 11598
   test=evictions,seed=1        FAIL    0.5 s
   ERROR evictions cycle 3879: miss to a full set of bank 7 evicted 0 lines beside the live entry of way 0, expected 1
   ERROR evictions cycle 4790: line of the live entry: 1  BISnpInv to line 008006b907, expected 0
   test=full,seed=1             FAIL    0.5 s
   ERROR full cycle 1254: RwD took 2 writebacks with mc_hwr held idle, expected 24, one for each host-tracker entry
   ERROR full cycle 4971: last 2 reads back to back: 30 BISnp and bi_busy 30 for 31 reads of exclusive lines
   ERROR full cycle 9607: accelerator read tag 0000003c of line 00800b24ca not offered to the memory controller 496 cycles after its BIRsp
   test=ahb,seed=1              FAIL    2.4 s
   ERROR ahb cycle 2561: accelerator lane: bi_busy 1 80 ns after bi_limit went from 1 to 3, expected 3
   ERROR ahb cycle 3340: host lane: bi_busy 1 80 ns after bi_limit went from 1 to 3, expected 2
   7 passed, 5 failed

``bi_flows`` stops at its limit of 25 errors in the case of a read behind a ``MemWr`` that
waits in the RwD input, so its last case, the upgrade behind a miss that waits for an
entry, did not run here. With the bench of 2bf8294, which added that case and has the same
RTL, the case hung at offsets 1, 2 and 3::

   ERROR bi_flows cycle 23613: upgrade 1 cycles behind a miss that waits for an entry did not drain in 3000 cycles (host txns 3, snoops 1, acc txns 0)

.. list-table:: RTL of 4943f63, bench of dd297ad, ``BI_DEPTH`` 31
   :header-rows: 1
   :widths: 16 10 74

   * - Run
     - Errors
     - Fault shown
   * - ``latency``
     - 10
     - The RTL reads 10 as S and every other metavalue as I, so Shared (11) leaves the
       line in I and Any (10) in S. A line kept shared or exclusive after a ``MemWr`` is
       then not snooped by a later accelerator request.
   * - ``bi_flows``
     - 25 (limit)
     - RwD waits with free entries. An accelerator read behind a ``MemWr`` that waits in
       the RwD input is snooped and reads stale memory at offsets 2, 3, 6 and 7.
   * - ``evictions``
     - 17
     - An accelerator entry gives its way up before it ends, so the miss evicts nothing
       beside it and its line is snooped a second time. In the random mix, 10 accelerator
       writes complete while the host still holds an older copy.
   * - ``full``
     - 25 (limit)
     - RwD takes 2 of 40 writebacks with ``mc_hwr`` held. 30 of 31 entries taken with two
       reads after the pause. Reads of the 700 lines not offered 496 cycles after their
       BIRsp.
   * - ``ahb``
     - 3
     - Neither lane takes an entry when ``bi_limit`` is raised under it.

``workload``, ``parity``, ``reset_mclk``, ``reset_fclk``, ``reset_min``, ``rates`` and
``model`` passed, with the figures of the bench before the new checks (``slow_host_rate_pct``
46.0 with 31 entries live).

After the repairs
-----------------

The bench of 0ad21b9, with the finish bound at the interface's 14 + 15 (``BI_DEPTH`` - 1)
cycles, was built with ``tb/run_bench.sh`` against the RTL of the same commit at the
design's depth of 32. All twelve runs passed::

   test=workload,seed=1         PASS    0.7 s
   test=latency,seed=1          PASS    0.1 s
   test=bi_flows,seed=1         PASS    1.3 s
   test=evictions,seed=1        PASS    0.6 s
   test=full,seed=1             PASS    1.0 s
   test=parity,seed=1           PASS    0.1 s
   test=ahb,seed=1              PASS    2.4 s
   test=reset_mclk,seed=1       PASS    0.1 s
   test=reset_fclk,seed=1       PASS    0.1 s
   test=reset_min,seed=1        PASS    0.7 s
   test=rates,seed=1            PASS    0.6 s
   test=model,seed=1            PASS    0.1 s
   12 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (4943f63, 31 entries)
     - After (0ad21b9, 32 entries)
   * - Runs passed
     - 7 of 12
     - 12 of 12
   * - ``host_rate_pct``, ``accel_rate_pct``, ``dirty_rate_pct``
     - 100.0, 100.0, 100.0
     - 100.0, 100.0, 100.0
   * - ``bi_live_max``, ``bi_busy_max``
     - 22, 30
     - 22, 30
   * - ``miss_latency_cycles``, ``rr_latency_cycles``
     - 6, 1
     - 6, 1
   * - ``slow_host_rate_pct``, ``slow_host_bi_live_max``
     - 46.0, 31
     - 47.9, 32
   * - Writebacks taken by RwD with ``mc_hwr`` held (``full``)
     - 2 of 40
     - 25 of 40 (24 with entries)
   * - Longest wait from a BIRsp to its request's offer
     - over 496 cycles (``full``)
     - 172 cycles (``full``), bound 479

The workload run was repeated at other depths on the same RTL, each built in a copy of its
own with two threads (``BI_DEPTH=N THREADS=2 bash tb/run_bench.sh '+test=workload +seed=1'``).
These figures fill the depth table of the specification's Throughput section.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - ``BI_DEPTH``
     - Result
     - ``host_rate_pct``
     - ``accel_rate_pct``
     - ``dirty_rate_pct``
     - ``bi_busy_max``
   * - 24
     - fail
     - 72.7
     - 96.9
     - 73.0
     - 24
   * - 30
     - fail
     - 88.5
     - 99.7
     - 88.8
     - 30
   * - 31
     - pass
     - 100.0
     - 100.0
     - 100.0
     - 30
   * - 32
     - pass
     - 100.0
     - 100.0
     - 100.0
     - 30

Seeds 2 to 5 of the eleven runs other than ``workload``, which makes no random choice, were
run on a second build of the same commit with two threads, and all 44 passed::

   THREADS=2 BUILD=<build> bash tb/run_bench.sh '+test=latency +seed=2' ... '+test=model +seed=5'
   44 passed, 0 failed

Their longest finish wait was 180 cycles (``full``, seed 4), and ``slow_host_rate_pct`` read
47.9 or 48.1.

Not run
-------

The committed bench runs each case with seed 1 only, and the seeds above were not run on the
RTL before the repairs. The bench sets ``BI_DEPTH`` alone, so
``HOST_DEPTH`` 32 was not run, and the writeback checks have been seen only with 24
host-tracker entries. Sign-off's bench, coverage and mutant checks were not run on the new
bench or the repaired RTL, and neither were random initial values (Verilator
``--x-initial unique``).
