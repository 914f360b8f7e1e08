r35: ECO routing among the old wires, and the macro clock step
===============================================================

r32 and r32b lost 10 to 20 ps of setup and 13 to 19 ps of hold between the ECO's own
estimate and its routed extraction. Routing every net again from its guides was suspected,
so both rounds were routed again with the untouched nets' wires kept, by the committed
scripts of that time with ``flow/scripts/eco_route.tcl`` changed to keep wires, 12 threads
for the first round and 8 for the second, outside make.

Routing among the old wires
---------------------------

r35a routed r32's first round (``6_1_eco`` of b95234e, 7,230 ECO nets). Its first attempt
stopped on DRT-1231 in the second iteration at the SE pin of an untouched scan flop
(``u_mc_port.u_hwr.g_store.g_entry[1].value[195]``). With every scan-enable net opened as
well, the next attempt stopped on ``g_bank[4].u_bank.s4_op[24]/D``, the same pin that
stopped r32's own attempt, and the third routed clean: 16,939, 1,453, 781, 59, 38, 38 and 0
markers in 18 minutes, after two attempts of about 12 minutes that stopped. Times here include
the extraction and reports of the stage.

r35b routed r32b's second round (``6_3_eco``, 1,433 ECO nets and the 497 scan-enable nets)
clean in one attempt: 8,518, 848, 328, 20, 5, 5 and 0 markers, 22 minutes with its extraction,
against 40 for the full reroute.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Round, routing
     - Setup SS (ps)
     - Hold FF (ps)
     - mclk skew SS/FF (ps)
     - Routing time
   * - r32 round 1, ECO estimate
     - -15.8 (4)
     - +5.0
     - 
     - 
   * - r32 round 1, every net from its guides
     - -26.4 (11)
     - -14.1 (96)
     - 80.1 / 48.1
     - 38 min
   * - r35a, old wires kept
     - -38.9 (6)
     - -12.9 (147)
     - 81.4 / 51.1
     - 18 min, after two stopped attempts of about 12
   * - r32b round 2, ECO estimate
     - +6.1
     - +5.0
     - 75.6 / 49.4
     - 
   * - r32b round 2, every net from its guides
     - -11.8 (6)
     - -8.3 (110)
     - 
     - 40 min
   * - r35b, old wires kept
     - -13.8 (3)
     - -10.3 (137)
     - 79.3 / 49.5
     - 22 min

Keeping the wires did not narrow the gap, so the loss does not come from rerouting the
untouched nets.

Cause of the hold loss
----------------------

Of r35b's 137 hold misses at FF, 130 had more than 8 ps of hold on r32's routed first round,
109 of them in ``u_mc_port``, all at SI pins. Their capture registers all hang below
``clkbuf_3_3_0_mclk_regs``. The second round had stepped the clock of
``g_bank[0].u_bank.u_sram.u_macro`` up onto ``balance_net26077``, the net that drives that
buffer, and the macro's long clock wire slowed it (FF, full expanded clock path to
``u_mc_port.u_ard.g_store.g_entry[3].value[51]/SI``):

::

   round 1 routed:                                   round 2 routed (r35b):
   2  17.5 14.0 11.3 207.0 ^ balance_buf26077/Y       3  43.0 26.9 11.8 207.5 ^ balance_buf26077/Y
   1   2.8  5.5 19.1 226.2 ^ clkbuf_3_3_0_mclk_regs   1   2.8  6.9 36.2 243.8 ^ clkbuf_3_3_0_mclk_regs
                      7.7 slack (MET)                                   -10.3 slack (VIOLATED)

The ECO timed the moved pin on the old extraction of that net, which has no wire to the
macro, so its estimate did not show the 17 ps. The first round's steps of six macros onto
``clknet_3_*`` nets and ``balance_net25744`` load the tree the same way.

Fix
---

A stepped macro now takes its clock through a BUFx12f of its own, placed on the tap net at
the buffer that it steps over, so that the tree net sees one input pin and the macro's wire
hangs on the new buffer. The step climbs the tree until the gain, less 25 ps for the new
buffer and its unextracted wire, covers the macro's hold miss, within the setup and slew
limits of the old step (6289350). The ECO's start on r32's finished database, run up to the
step, chose the same taps and read these estimates (the new nets not extracted):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Macro
     - Input hold before (ps)
     - Step (ps, SS)
     - Input hold after (ps, FF)
   * - ``g_bank[0]``
     - -5.4
     - 26.4
     - +20.7
   * - ``g_bank[3]``
     - +5.1
     - 51.6
     - +45.9
   * - ``g_bank[4]``
     - +1.8
     - 28.6
     - +19.5
   * - ``g_bank[5]``
     - +1.6
     - 37.4
     - +31.5
   * - ``g_bank[6]``
     - +1.1
     - 20.8
     - +16.5
   * - ``u_line_buffer``
     - -35.8
     - 58.4
     - +19.8

The register skew on that estimate stayed at 53.8 ps (SS) and 40.2 ps (FF). ECO rounds after
the first keep the old wires (22 minutes in r35b), with the scan-enable nets
opened and a retry with the named pin's net opened on DRT-1231, up to six attempts. The first
round still routes every net from its guides.

Result in r34
-------------

r34 took both changes from its first ECO round on (``runs/r34_make_signoff.rst``). Its first
round stepped seven macros behind buffers of their own and routed at -19.1 ps setup against
its estimate of -13.2 ps (r32: -26.4 against -15.8), and at -14.9 ps hold at FF against
+5.0 ps. The hold loss now sat at the macros themselves: the new clock nets, timed without
wire, came 10 to 31 ps later at FF once routed (the line buffer's 38.6 ps of wire behind
``macro_clock_buf_1_7``, with an 87.9 ps slew at its clock pin):

::

   1  32.8   6.1  11.1 247.7 ^ macro_clock_buf_1_7/Y (BUFx12f_ASAP7_75t_L)
            87.9  38.6 286.3 ^ u_line_buffer.u_sram.u_macro/clk (fakeram7_64x256)
                  50.0 339.6   library hold time
                       -14.9   slack (VIOLATED)

A second step of such a macro would be judged on the same missing wire, so a macro that an
earlier round stepped is now left alone and its inputs take hold cells from the repair,
timed on the routed extraction (a3ad85d). r34's second round changed 637 cells and 106 late
hold cells and routed among the old wires, 1,962 nets, clean in one attempt of 21 minutes:
-1.1 ps setup (1 endpoint) and +1.2 ps hold at FF against its estimate of +4.6 and +5.1 ps.
