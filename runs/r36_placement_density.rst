r36: the repaired RTL in the frozen outline, and the placement density
=======================================================================

r36 is ``make signoff THREADS=8`` in a clean clone of 87179ec, the first layout of the RTL
with the seven port repairs and ``BI_DEPTH`` 32. Synthesis gives 89,583 cells with 11,839.4
um2 of cells, 9.5% more cell area than the frozen netlist of run r10 (10,808 um2). Sized at
the specification's 52% from this netlist, the die would be 179.064 x 286.470 um (51,297 um2),
over the specification's 49,300 um2. The floorplan stage now sizes the outline from the
frozen netlist's cell area instead, so the die stays 175.446 x 280.800 um (49,265 um2) and the
starting utilization is 54.2% (pending row ``starting_utilization``).

Cause
-----

At placement r36 read -185.2 ps of setup on 946 endpoints, against about -20 ps for the RTL
before the repairs (r32), and the tree's repair left -213.7 ps on 2,157 endpoints::

   [INFO GPL-0059] Movable instances area:      18685.200 um^2 (+0.00%)
   [INFO GPL-0058] White space area:            29526.016 um^2 (+0.00%)
   [INFO GPL-0063] New Target Density:             0.6328
   mclk setup WNS -185.2 ps, TNS -60321.5 ps, 946 failing endpoints
   report: setup mclk SS wns   -213.7 tns  -124752.3 violators   2157

The failing paths were spread over the whole design, not over the repaired logic: 67 groups
of start and end registers, the worst being the race check into ``u_host_lane.late_idx``,
the ``mc_ard`` queue from the accelerator lane and the replay of the host tracker. The
movable cells need 63.3% of the free area, above the flow's target density of 0.60, so the
placer raised the target to that floor and spread the cells evenly, which left the timing
drive no room to pull critical cells together. r34's netlist needed less than 0.60 of its
free area, so the same setting served there.

Two trials from r36's netlist, each to placement:

- r36e, the outline sized at 52% from the repaired netlist, density 0.60: the floor is again
  about 0.63 and placement reads -97.4 ps on 407 endpoints.
- r36d, the frozen outline with a target density of 0.68: the placer ends at 0.71 with its
  routability inflation, and placement reads -8.2 ps on 19 endpoints.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Die (um)
     - Target density
     - Placement, mclk setup (endpoints)
   * - r36
     - 175.446 x 280.800
     - 0.60 (raised to 0.633)
     - -185.2 ps (946), HPWL 1.017e6 um
   * - r36e
     - 179.064 x 286.470
     - 0.60 (raised to 0.631)
     - -97.4 ps (407), HPWL 0.963e6 um
   * - r36d
     - 175.446 x 280.800
     - 0.68 (0.712 with inflation)
     - -8.2 ps (19), HPWL 0.943e6 um

Fix
---

The placement density is 0.68 (d9656e0). r36 was stopped in its global route. r36d's build
folder, whose floorplan and placement equal what d9656e0 builds, was then taken on by
``make signoff THREADS=8`` at d9656e0, which kept its finished stages by their input hashes
and started at the clock tree (20:40 UTC). The clone was later moved to 43ecf61, whose changes
from d9656e0 are in the bench, the documents and the run records only, so that its sign-off
run would use the bench with every new check.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage of r36d
     - Setup SS (ps, endpoints)
     - Hold FF (ps, endpoints)
     - Skew SS / FF (ps)
   * - Placement
     - -8.2 (19)
     -
     -
   * - Tree, before its repair (4_1_cts)
     - -100.7 (1,507)
     - -54.7 (5,266)
     - 40.0 / 32.6
   * - Tree and its repair (4_cts, 60 min)
     - -52.2 (307)
     - -38.6 (1,209)
     - 40.8 / 32.7
   * - Global route and its repair (5_1_grt, 85 min)
     - -4.2 (2)
     - -31.4 (1,082)
     - 54.6 / 37.7
   * - Detailed route (5_2_route, 103 min with extraction, 20.8 GB peak)
     - -50.5 (43)
     - -33.0 (1,375); shift -24.8 (9)
     - 74.7 / 43.5
   * - ECO round 1, its estimate (6_1_eco, 98 min)
     - -3.2 (2)
     - +5.0; SS +7.2; shift +5.5
     - 74.7 / 47.2

The global route at density 0.68 had overflow at first and was clean after 8 extra
iterations (14 minutes), with 1,327,693 um of wire and at most 50.9% usage (M3)::

   Total          4990895       1935610           38.78%             0 /  0 /  0

The run was stopped in the global route's repair when one working session ended, with its
databases up to the tree's repair kept in its build folder. In the next session
``make signoff THREADS=8`` took it on again at 6ae4b7e (bench, documents and run records
changed since d9656e0), and it started at the global route, whose database had not been
written.

The global route's repair left -4.2 ps on two endpoints at SS, the worst being the first
stage of the ``mrst_n`` synchronizer on its 1.25 ns bound from the port, and hold at FF for
the ECO. Its database holds 118,063 instances (cell area 15,274 um2, 62.4% of the core).

Detailed routing ended with 0 markers after its 22nd iteration and 0 antenna violations.
The markers stood near 300 from the 10th to the 19th iteration (8,281, 7,142, 682, 449, ...,
354, 340, 336, 333, 330, 302, 290, 348, 328, 325, then 21, 21, 0). All 149 nets with markers
in the 18th iteration's report were M6 signal pins of the west and east edges in the supply
rows. The grid's M6 straps run on to M7 landings at the die edge and stop 0.072 um short of
the pins of their row, so such a pin faces the strap end head on. 163 of the 877 M6 pins
on those edges lie inside a supply row. The router cleared them in the end, but they cost
about ten iterations (15 to 20 minutes). The first ECO round (finish stage, then 6_1_eco) moved the SRAM macros' clocks up a level
(13 clock nets), gave 32 registers a delayed clock, and made 4,163 new or resized cells and
217 threshold swaps, then 723 hold cells in its late hold sessions, with 9,289 nets to
reroute (122,771 instances, 15,629 um2). Its routing (6_2_eco_route) was running when the
working session ended, and the run stops with it.

A pin stage that puts each such pin on M4 was run
once on r36d's grid database: it moved 232 pins, and no M6 pin was left within two M6
pitches of a supply row. It was not laid out, and the flow's pin stage is unchanged.

Not checked: r36e was not taken past placement, and no density other than 0.60 and 0.68 was
tried.
