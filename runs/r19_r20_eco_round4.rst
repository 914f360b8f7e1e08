r19: the fourth ECO round, with the repair ahead of the incremental global route
================================================================================

Run r19 takes r17's routed database (``6_6_eco_route``) and repairs it with sign-off's
extraction of r17 (``build/signoff/laager_bie/parasitics``), in the fourth ECO round of the
flow (``flow/scripts/eco.tcl``, ``ECO_ROUND=4``), then routes the changed nets
(``eco_route.tcl``, 8 threads) and writes ``6_final``.

What the round changes
----------------------

Read off sign-off's reports of r17 (run ``r17_final``):

- IR drop. Sign-off's ``ir`` read 3.060% on VDD only at ``clkbuf_5_17_0_mclk_regs`` and
  the row-end fillers beside it (52.3 to 52.9 um, 180.9 um), 9 nodes in all under
  0.679 V. Along that row the M1 rail falls by 5.6 mV over the 4 um from the nearest rail
  stack (0.6842 V at 57 um, 0.6786 V at 52.9 um), the drop of one buffer's current at the
  far end of the rail. Every other node read 2.77% or less (``balance_buf24231``, 53.6,
  175.5 um). The round moves that one buffer 4 um east and legalizes it there.
- Setup. ``u_host_port.u_req.out_valid`` launched 38 of the 58 failing endpoints, with its
  clock at 431.3 ps (SS) through ``clock_pin_buf38718``, a buffer of its own at the end of
  a 76 um branch of ``clknet_5_16_0_mclk_regs`` from ``balance_buf24231`` (at 53.6,
  175.5 um; the register stands at 7.9, 145.5 um). The capturing registers
  (``u_host_lane.late_idx``, ``late_hit``, ``u_host_tracker.free_count``) clock at about
  366 ps. The leaf net ``clknet_leaf_254_mclk_regs`` of the same free-running tree reaches
  its registers at 407.1 ps (12.8 ps slew) with its buffer 11.9 um away; the register goes
  onto it and its own buffer goes. Its worst hold slack through its outputs at FF was
  +51.7 ps.
- The round's general steps then ran as before: 30 SLVT swaps, the clock of 6 launching
  registers advanced one level (``u_host_port.u_req.out_data[7]``, ``[25]``,
  ``u_host_port.u_rwd.out_data[265]``, ``[275]``, ``[279]``, ``[296]``), the clock of 34
  capturing registers delayed through 11 BUFx4f buffers (``late_idx``, ``late_hit[4]``,
  ``free_count``, ``u_status.stale_count``), and one repair pass.

How the stage was made to pass
------------------------------

r18's three attempts stopped in ``repair_timing`` with GRT-0703 inside the incremental global
route. In r19 the repair runs first (the resizer times changed nets from their Steiner trees
either way), and the incremental global route opens after the legalization.

1. First attempt: the ECO stage passed (setup +6.6 ps and hold +8.0 ps at the repair's end;
   +1.4 ps and -24.0 ps at FF, 38 endpoints, on the global-route estimate). The detailed
   router stopped at its end with DRT-0206: ``net24022`` (from ``rebuffer24023``) kept its
   old route, since a pin swap of the repair changed its connections without changing any
   master, and with the global route opened after the repair nothing marked it. The stage
   now compares every net's connections before and after and reroutes each that changed
   (29 nets).
2. Second attempt: with the connections compared, 273 nets were first taken (each cell
   whose connections changed gave all its nets, clock nets too) and the stage stopped on its
   own check before the local guides were made; the comparison is per net, and the check
   follows the local guides.
3. Third attempt: the stage passed. The hold misses that the global route showed come from
   ``clknet_5_16_0_mclk_regs``: without the 76 um branch its load fell from 52.4 to 22.4 fF,
   and the ten leaf buffers below ``balance_buf24231`` came about 20 ps earlier at FF,
   while the repair had timed the net on its old extraction. A step after the global route
   gave 97 endpoints under a 5 ps margin a hold cell of their own (HB2xp67 or HB4xp67, where
   setup had 60 ps to spare), in a second incremental global route; that left 7 endpoints
   at down to -14.6 ps (``u_bi_tracker.g_line[31].value[22]/SI``), timed again only after
   the second route. The sessions now repeat, up to three, until one finds no endpoint under
   the margin.
4. Fourth attempt: RESULT-PENDING

Routing
-------

RESULT-PENDING

Sign-off
--------

RESULT-PENDING
