bench_probes: the bench from random initial values and at HOST_DEPTH 32
=========================================================================

The twelve runs of ``design.json`` were repeated on the RTL with its repairs (0ad21b9,
unchanged at 0b73197) from random initial values and at other tracker depths.
``tb/run_bench.sh`` gained two settings for this, in the style of ``BI_DEPTH``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Setting
     - Effect
   * - ``HOST_DEPTH=N``
     - Sets the bench's ``HOST_DEPTH`` and, in a copy of the bench, the design instance's.
       It can be given together with ``BI_DEPTH``.
   * - ``X_INITIAL=unique``
     - Builds with ``--x-initial unique`` and runs every entry with
       ``+verilator+rand+reset+2 +verilator+seed+N``, where N is ``SEED_INIT`` (default 1).

Each combination builds in a folder of its own under the build folder, for example
``tb_bi24_host32`` or ``tb_xunique``. Every run used seed 1 of the bench, as listed in
``design.json``, with Verilator 5.046 and four threads for the build. A build took about
3 minutes and the twelve runs about 10 s.

Random initial values
---------------------

Verilator 5.046 already builds with ``--x-initial unique`` by default, and the generated
model is the same with or without the option. A variable still starts at zero unless the run
is given ``+verilator+rand+reset+2``, so the script passes it with the seed. The runs were::

   X_INITIAL=unique SEED_INIT=N THREADS=4 BUILD=<build> bash tb/run_bench.sh

Seeds 1 to 5 were run with the bench of 258bab2 and seeds 1 to 3 again with the bench of
78b62b2. All twelve runs passed at every seed (12 passed, 0 failed, five and three times).
Apart from the wall time, every log is the same as the log of the run from zeros, figures
included, so no random start reached the ports after the first reset. The bench's own
stimulus does not depend on ``+verilator+seed``, because it seeds ``$urandom`` from
``+seed``.

The bench cannot see the initial values, because it stays at the ports. To confirm that the
option reaches the design, a copy of the bench outside the repository printed the valid bits
of both trackers 0.1 ns into ``latency`` and 1 us after ``mrst_n`` rose::

   (no option)      XPROBE t0 bi_valid 00000000 host_valid 000000
   SEED_INIT 1      XPROBE t0 bi_valid 5713c22b host_valid be0e76
   SEED_INIT 2      XPROBE t0 bi_valid 6ab06057 host_valid 9b08e1
   every start      XPROBE after reset bi_valid 80000000 host_valid 000000

The RTL contains no ``'x`` assignment, so ``--x-assign`` was left at its default.

Host-tracker depth
------------------

Four places in the bench depend on the host-tracker depth. Each takes the bench's
``HOST_DEPTH`` or has room for 32 entries, and none of them holds 24 as a number.

* The RwD check lets a ``MemWr`` wait while ``HOST_DEPTH`` host-tracker entries are in use.
* ``full`` expects exactly ``HOST_DEPTH`` + 1 RwD handshakes of 40 writebacks with
  ``mc_hwr`` held. At 32 entries it saw 33, from idle and between beats.
* ``bi_flows`` sweeps the upgrade behind other NDRs over 0 to ``HOST_DEPTH`` - 5 blocked
  reads, 0 to 27 at 32 entries.
* ``full`` fills the host tracker from 30 lines, enough for ``HOST_DEPTH`` - 2 M2S Req
  entries up to 32, and saw 30 reads blocked at 32 entries.

The probes at ``BI_DEPTH`` 24 with ``HOST_DEPTH`` 32 found three bench faults, in which a
case did not follow ``BI_DEPTH`` or checked nothing. They were mended in 44f88ce and 78b62b2.

The ``bi_flows`` sweep blocks each read behind an accelerator write that holds a
back-invalidate entry, and the miss that evicts W then needs one more entry. With 24 entries
and 24 to 27 blocked reads that miss waited for an entry, as the interface's tracker limits
state, and the case failed::

   ERROR bi_flows cycle 33945: miss behind the upgrade with 24 blocked reads did not evict the upgraded line
   ERROR bi_flows cycle 36275: miss behind the upgrade with 25 blocked reads did not evict the upgraded line
   ERROR bi_flows cycle 38607: miss behind the upgrade with 26 blocked reads did not evict the upgraded line
   ERROR bi_flows cycle 40940: miss behind the upgrade with 27 blocked reads did not evict the upgraded line

The sweep now also stops at ``BI_DEPTH`` - 1, which is 23 at 24 entries. It still runs to 19
at the design's depths and to 27 at ``BI_DEPTH`` 32 with ``HOST_DEPTH`` 32.

In ``full``, the check that no further M2S Req is accepted while blocked reads hold the
``HOST_DEPTH`` - 2 entries could not fail at any depth. It read ``tags[30]`` from the
writeback sweep before it, whose requests had completed and were no longer listed. At 24
back-invalidate entries only 24 of the 30 reads were blocked, and the further read was
taken at cycle 1904 and completed at 1911 without an error. With the right tag, and with a
completed request counted as accepted, the check failed there::

   ERROR full cycle 2018: an M2S Req was accepted with HOST_DEPTH-2 entries held by blocked reads

This is the design's correct behaviour, because 6 entries were free. The case can block
only one read for each back-invalidate entry, so the check is made when ``BI_DEPTH`` is at
least ``HOST_DEPTH`` - 2, and otherwise the run notes that the further read is not judged.
The check now passes at the design's depths and at 32 with 32.

In ``bi_flows``, the forward held behind NDR took its entry behind 29 filler reads. At 24
entries the fillers took every entry, and the forward's BISnp went out at cycle 3778, about
300 cycles after NDR had been released, so the case passed without the condition that it
was written for. It now uses ``BI_DEPTH`` - 3 fillers, 29 at 32 entries. At 24 entries the
forward's BISnp goes out at cycle 3408 while NDR is held, and its line follows at 3448.

Results
-------

The depth runs were made with the bench of 78b62b2::

   THREADS=4 BUILD=<build> bash tb/run_bench.sh
   BI_DEPTH=32 HOST_DEPTH=32 THREADS=4 BUILD=<build> bash tb/run_bench.sh
   BI_DEPTH=24 HOST_DEPTH=32 THREADS=4 BUILD=<build> bash tb/run_bench.sh
   BI_DEPTH=24 THREADS=4 BUILD=<build> bash tb/run_bench.sh

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - 32, 24
     - 32, 24 random start
     - 32, 32
     - 24, 32 before
     - 24, 32
     - 24, 24
   * - ``workload``
     - pass
     - pass
     - pass
     - fail
     - fail
     - fail
   * - ``latency``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``bi_flows``
     - pass
     - pass
     - pass
     - fail
     - pass
     - pass
   * - ``evictions``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``full``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``parity``, ``ahb``, ``reset_mclk``, ``reset_fclk``, ``reset_min``, ``rates``,
       ``model``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Runs passed
     - 12
     - 12 at each seed
     - 12
     - 10
     - 11
     - 11

The columns give ``BI_DEPTH`` and ``HOST_DEPTH``. The column "before" is the bench of
258bab2, and the random starts are seeds 1 to 3 with the bench of 78b62b2. The workload's
figures and the other depth figures were:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 32, 24 and 32, 32
     - 24, 32
     - 24, 24
   * - ``host_rate_pct``, ``accel_rate_pct``, ``dirty_rate_pct``
     - 100.0, 100.0, 100.0
     - 72.7, 96.9, 73.0
     - 72.7, 96.9, 73.0
   * - ``ndr_messages_per_cycle``, ``ndr_occupancy_pct``
     - 1.250, 62.5
     - 0.908, 45.4
     - 0.908, 45.4
   * - ``bi_live_max``, ``bi_busy_max``
     - 22, 30
     - 21, 24
     - 21, 24
   * - ``miss_latency_cycles``, ``rr_latency_cycles``
     - 6, 1
     - 6, 1
     - 6, 1
   * - ``waiting_bank_host_rate_pct``, ``single_bank_host_rate_pct``
     - 100.0, 50.0
     - 100.0, 50.0
     - 100.0, 50.0
   * - ``slow_host_rate_pct``, ``slow_host_bi_live_max``
     - 47.9, 32
     - 36.0, 24
     - 36.0, 24
   * - RwD handshakes of 40 writebacks with ``mc_hwr`` held (``full``)
     - 25 at 24 entries, 33 at 32
     - 33
     - 25
   * - Host reads acknowledged as blocked (``full``)
     - 22 at 24 entries, 30 at 32
     - 24
     - 22
   * - Blocked reads in the upgrade sweep (``bi_flows``)
     - 0 to 19 at 24 entries, 0 to 27 at 32
     - 0 to 23
     - 0 to 19
   * - Longest finish wait (``full``), bound
     - 172 and 174 cycles, 479
     - 131 cycles, 359
     - 136 cycles, 359

The two configurations at 32 back-invalidate entries give the same workload figures. At
``BI_DEPTH`` 24 the workload fails on its rates with either host-tracker depth::

   ERROR workload cycle 10654: sustained rates below the specification: host 72.7%, accelerator 96.9%, dirty 73.0%

These are the figures of the specification's depth table for 24 entries. They are a
property of the depth and not a fault of the RTL, because the workload keeps 30 entries busy
at one eviction a cycle. The host-tracker depth does not move them. The 24 entries are all
busy (``bi_busy_max`` 24), and the slow host's rate falls from 47.9% to 36.0%, close to
the depth divided by the lifetime.

Not run
-------

The random starts were run at the design's depths only, and the depth probes from zeros
only. Every run used seed 1 of the bench. An all-ones start (``+verilator+rand+reset+1``)
was not run. At ``BI_DEPTH`` 24 with ``HOST_DEPTH`` 32, ``full`` does not fill the host
tracker with blocked reads and does not judge the further read, and the upgrade sweep
reaches host-tracker entries 2 to 25 only. The number of reads acknowledged as blocked in
``full`` is printed but not checked. Sign-off's bench, coverage and mutant checks were not
run on the bench of 78b62b2.
