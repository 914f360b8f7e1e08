bench_war: port check for a write behind an earlier read
=========================================================

The interface (Memory-controller channels on one line) holds an accelerator write until
every accelerator read of its line that was looked up earlier has been accepted on
``mc_ard``. ``bie_mc_port`` keeps this order since 2869af1, and ``bi_flows`` has had a
directed case for it since 23f2eac ("accelerator write behind an earlier read held at
mc_ard", run r26b). That case watches one line only. The scoreboard does not see the
overtake anywhere else, because a read that is accepted on ``mc_ard`` after the write's
beat 0 lies inside the write's window and may return either value. A write that overtook a
read in any other run therefore went unnoticed.

Change
------

The bench's memory-controller check now marks, whenever beat 0 of an accelerator write is
offered on ``mc_awr``, every accelerator read of that line that was accepted on
``acc_req`` before the write and has not yet gone to the memory controller. Accelerator
requests are looked up in the order of ``acc_req``, so this is the interface's order of
lookup. A marked read fails the run when it is accepted on ``mc_ard``. A marked read that is
answered with a forwarded line on ``acc_rsp`` is dropped, because such a read never goes to
``mc_ard`` and the rule does not hold the write for it. The check runs in every run, and an
mclk reset clears it. The directed case was kept as it is, so the bench still has twelve
runs. The interface's rule now says that only reads which go to ``mc_ard`` hold the write.

Without the hold
----------------

The hold was removed from a copy of the RTL outside the repository, and the bench of
c15a3cb was built against it with three threads::

   S=/var/cache/laager_bie/bench_war_build/revert
   cp -r rtl $S/
   # bie_mc_port.sv, awr_load_ok: the term & ~(earlier_read & ~awr_cand[ADDR_W + DATA_W]) removed
   # design.json copied to $S with every rtl/ file pointed at $S/rtl
   BUILD=$S/build DESIGN_JSON=$S/design.json THREADS=3 bash tb/run_bench.sh

Ten runs passed, and ``bi_flows`` and ``evictions`` failed::

   test=bi_flows,seed=1         FAIL    0.0 s (exit 0, .../run_test=bi_flows,seed=1.log)
   ERROR bi_flows cycle 1409: mc_awr offered line 00800090ad at cycle 1373 while an earlier read of it waits at mc_ard
   ERROR bi_flows cycle 1412: mc_awr offered line 00800090ad (write tag 00000027) at cycle 1373, before the earlier read tag 00000026 was accepted on mc_ard
   ERROR bi_flows cycle 1413: mc_awr offered line 00800090ad at cycle 1373, the earlier read was accepted on mc_ard at 1412
   ERROR bi_flows cycle 1413: read ahead of a write to line 00800090ad returned value 22, expected the old value 21
   test=evictions,seed=1        FAIL    0.2 s (exit 0, .../run_test=evictions,seed=1.log)
   ERROR evictions cycle 6922: mc_awr offered line 0100005801 (write tag 00000066) at cycle 6919, before the earlier read tag 00000065 was accepted on mc_ard
   10 passed, 2 failed

``bi_flows`` stops at its limit of 25 errors in the seventh of the eight combinations that
fail (those with one or two reads of other lines ahead of the held read). A second copy of
the bench with the limit raised (outside the repository, same RTL copy) gave 33 errors in
``bi_flows``: the three checks of the directed case on each of its eight failing
combinations, the port check on the same eight, and the port check once more in the random
mix (cycle 16378, line 0100002801). The failure in ``evictions`` is in its random mix after
the lane pairs. Read tag 65 was accepted on ``acc_req`` at cycle 6879 and write tag 66 at
6896. The write went out on ``mc_awr`` at 6919 and the read was accepted on ``mc_ard`` at
6922, so it returned the new value. The scoreboard passes this read, and the bench of r26b
passed ``evictions`` on its copy.

.. list-table:: Copy without the hold, bench of c15a3cb
   :header-rows: 1
   :widths: 20 20 60

   * - Run
     - Seeds failing
     - Errors
   * - ``bi_flows``
     - 1 to 5
     - 25 (limit) at each seed, 6 of them from the port check
   * - ``evictions``
     - 1, 3, 5
     - 1, 2 and 1, all from the port check. Seeds 2 and 4 pass
   * - ``full``, ``reset_mclk``, ``model``
     - none of 1 to 5
     -

With the hold
-------------

The same bench on the committed RTL (c3628b3), built with ``make bench`` with three threads
and the build folder set to ``/var/cache/laager_bie/bench_war_build``, passed all twelve runs
with the same figures as the bench before the change (main at c3628b3, built and run in the
same way)::

   test=bi_flows,seed=1         PASS    0.4 s
   test=evictions,seed=1        PASS    0.2 s
   ...
   12 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bench of c3628b3
     - Bench of c15a3cb
   * - ``host_rate_pct``, ``accel_rate_pct``, ``dirty_rate_pct``
     - 100.0, 100.0, 100.0
     - 100.0, 100.0, 100.0
   * - NDR messages a cycle, occupancy
     - 1.250, 62.5%
     - 1.250, 62.5%
   * - ``bi_live_max``, ``bi_busy_max`` (``BI_DEPTH`` 31)
     - 24, 30
     - 24, 30
   * - ``miss_latency_cycles``, ``rr_latency_cycles``
     - 6, 1
     - 6, 1
   * - ``waiting_bank_host_rate_pct``, ``single_bank_host_rate_pct``
     - 100.0, 50.0
     - 100.0, 50.0
   * - ``slow_host_rate_pct``, ``slow_host_bi_live_max``
     - 46.0, 31
     - 46.0, 31
   * - Runs passed
     - 12 of 12
     - 12 of 12

Seeds 2 to 10 of ``workload``, ``bi_flows``, ``evictions``, ``full``, ``reset_mclk``,
``rates`` and ``model`` also passed with the new bench, with no error from the port check.
Each bench build took about 80 s with three threads, with Verilator 5.046.

Not run
-------

Sign-off's bench, coverage and mutant checks were not run on the new bench, and neither were
random initial values (Verilator ``--x-initial unique``). The port check takes the order of
``acc_req`` as the order of lookup, which rests on the interface's rule that a waiting
accelerator request holds its lane. It was not seen to fail on an RTL copy that breaks that
rule.
