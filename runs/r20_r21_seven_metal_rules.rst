r20_rcx7 and r21: sign-off on the seven-metal extraction rules
===============================================================

Sign-off passed r20 with setup +4.1 ps at SS, while the flow's own extraction of the same
wiring read -34.8 ps on 83 endpoints. This record traces that difference, moves sign-off to
the seven-metal extraction rules, and gives r20 and a threshold swap on it (r21) against
them.

Where the difference comes from
-------------------------------

Sign-off extracts the final layout with the kit's own rules file, which still holds the
tables for M8 and M9. The flow extracts with the copy that the platform script derives
from it, in which every table that names M8 or M9 is dropped and the pad layer renumbered.
Both read the same via resistances (V1 to V3 17.2 ohms, V4 and V5 11.8, V6 8.2). Four timing
sessions on r20's final database, the same libraries and SDC, and either extraction:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - SDC alone
     - SDC and the flow's derates
   * - sign-off's (kit rules)
     - +4.1 ps
     - +4.1 ps
   * - the flow's (derived rules)
     - -34.8 ps
     - -34.8 ps

The flow's extraction with the kit's rules gives sign-off's parasitics net for net. The
derived rules give the same resistance but 195.5 pF of capacitance in all, against 183.0 pF
(+6.8%). By the highest layer that a net uses, the median ratio is 1.018 for nets on M1 to
M3, 1.037 to M4, 1.098 to M5, 1.031 to M6 and 1.041 to M7; a few nets with no wire above M5
read up to 37% more (``net21605``: 24.2 against 17.7 fF). The derived file's tables equal the
kit's where both have them (checked for M4 under M7, and by structure for every layer).
Why OpenRCX reads more capacitance from it has not been found. Extraction with
``DIAGMODEL OFF`` stopped with a crash in both files, so the diagonal model was not ruled
out. OpenRCX does read the kit's M8 and M9 tables although the layout has no shape there:
the kit's file with every table that names M8 or M9 emptied (count 0) gave 167.6 pF, less
than either file, with a median ratio of 1.078 to the kit's per net. The extraction of the
seven-metal layout thus depends on tables for layers that it does not have, and of the
three files the derived one reads the most capacitance.

The decision
------------

The requirements define the technology as the kit without M8, M9, V7 and V8, in the
technology LEF, the RC data and the layer set, and the flow has always timed and repaired on
those rules. Sign-off now reads them too (``[[corner]]`` entries SS, TT and FF with
``rcx`` in ``signoff/laager_bie.toml``), which is the stricter of the two.

``signoff run signoff/laager_bie.toml --only timing`` with these corners on r20 (run
``r20_rcx7``):

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _108063_/A 0.3249 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.034791 ns (at least 0), u_host_port.u_req.out_data[11]$_DFF_P_/QN
            to u_host_tracker.free_count[2]$_SDFF_PN0_/D; 83 of 30080 endpoints miss, by 1.099 ns in all
    PASS  corners      14 of 14 items passed
            note: SS takes the project's own build/platform/asap7_7m/rcx_patterns.rules as given

Hold passes at FF. The worst path runs 30 cells from the request queue's head to the host
tracker's free count, 1.13 ns from clock to data. The slew pin is the XNOR input
``_108063_/A``, 57 um from the SDFHx1 register ``u_bi_tracker.g_line[17].value[18]`` that
drives six loads. ``signoff/pending`` holds both (``laager_bie:slack`` and
``laager_bie:electrical``). The rest of sign-off (power, IR drop, the decks, function) was
not run again with these rules on r20.

r21: the threshold swap on the seven-metal extraction
-----------------------------------------------------

``vt_swap.tcl`` ran on r20's final database with the flow's own extraction, first as
committed, then with two changes: drivers of pins over their slew limit go to their SLVT
twin, and the hold check takes back only the swapped cell nearest the endpoint of each
failing path.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Endpoints
     - Hold at FF
   * - r20, start
     - -34.8 ps
     - 83
     - +1.8 ps
   * - eight swap rounds (316 cells)
     - -16.9 ps
     -
     -
   * - seven swaps taken back for hold
     - -28.5 ps
     - 38
     - +1.5 ps

The two variants of the hold check took back the same seven cells, and they held 11.6 ps of
the 17.9 ps that the swaps had gained. The slew step swapped the register named above and
left no pin over its limit. The swap cannot close the rest: the remaining paths are long
(the free-count path has 30 cells) and already mostly SLVT.

Sign-off of r21
~~~~~~~~~~~~~~~

``signoff run signoff/laager_bie.toml -j 8 --record`` on r21's GDS (run ``r21_final``, the
seven-metal rules, 01:58 to 02:55 UTC):

- ``slack`` open: setup -28.5 ps at SS on 38 of 30,080 endpoints, 0.378 ns in all, worst
  ``u_host_port.u_req.out_data[15]`` to ``u_host_tracker.free_count[2]``; the same figure as
  the flow's own extraction. Hold +1.1 ps (SS) and +1.5 ps (FF).
- ``electrical`` failed only on its pending row: no pin is over its slew limit now, and the
  row is removed.
- ``ir`` passes: 2.79% (19.5 mV) at 63.4 mW. ``power``, ``drc``, ``lvs``, ``gatesim``,
  ``equiv``, ``rtl``, ``clocks``, ``routing`` and the rest pass (26 in all).
- Verdict: ``SIGNOFF FAIL laager_bie (not signed off): 26 passed; failed: electrical; open:
  slack``. Its 27 figures replace r20's in ``runs/signoff.csv``.

The project's own checks on r21's database: scan shift 8 of 8 chains, the four-state reset
check 23 of 23, SLVT 10.5% (10,759 cells), placed cells 102,337 (fails against the plan's
50,000, as listed). Of the 38 failing endpoints, 20 are ``u_host_lane.late_idx``, 11
``u_status.stale_count``, 4 the host tracker's free count and 3 ``u_host_lane.late_hit``;
in r20_rcx7's 83 there were also 12 bits of ``u_mc_port.u_ard.out_data``, which the swap
cleared.

What this does not show
-----------------------

- Which rules file is right for the seven-metal stack. The choice follows the requirements
  and is the more pessimistic one; with the kit's rules r20 passes.
- ``make`` does not repeat the clock tree stage bit for bit: a rebuild of this commit from an
  empty build folder gave hold TNS -10,896.2 ps after the tree's repair where r14's
  database read -10,896.4 ps, and 106,016 instances after the global route against 105,990.
  The placement before it was identical (same DEF). r14's database was made with the
  scripts of e8628d8, whose differences to this commit lie in procedures that only the ECO
  and the threshold swap call, so the repair's own run to run variation is the likely
  cause; it was not tested by a second rebuild.
