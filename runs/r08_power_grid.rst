r08: power grid and feed points
===============================

The whole sign-off of r05 (run record s01) failed static IR drop on both rails. This run rebuilds
the grid above M5 and the feed points. The flow of commit 88e3827, with ``flow/pdn.tcl`` and
``flow/power_sources.py`` of commit ceb4fb3, took the synthesized netlist of r07 from the
floorplan to the final layout, and sign-off's ir, grid and power checks judged it.

Cause
-----

Sign-off put the worst points of r05 on clock buffers::

   fail drop/VDD: 7.4797 % (at most 3), 52.4 mV at clkbuf_leaf_171_clock_root13831 (116.694, 179.01)
   fail drop/VSS: 9.2563 % (at most 3), 64.8 mV at clkbuf_3_5__f__025873_ (103.518, 188.46)

The drop did not follow the bumps. In 10 um bins of the voltage files it was lowest along y = 20,
125 and 235 um and highest around y = 85 and 180 um, a period of 108 um, which is the common
multiple of the M6 pitch (10.8 um) and the M8 pitch (12 um). Only 7 of the 23 M6 straps of each
rail had via stacks to M9, 160 stacks a rail. A stack's M8 landing runs 2 um alongside the 2 um M8
straps, where the M8 spacing table asks for 1.0 um, so pdngen leaves out every stack that would
land closer than that. That leaves a 4 um window in each 12 um, and M6 fell into it three times in
ten. In the bands between, the cells' current ran up to 43 um along the 0.12 um M5 straps
(3.9 ohm/um) and along M6 to a connected strap. The largest currents on VDD were 1.6 mA in an M5
strap and 3.1 mA in an M6 strap, against 0.3 and 0.7 mA on the new grid.

The feed points were uneven. The VDD lattice began 25 um and the VSS lattice 50 um from the die's
corner, so the 243.9 um die held 25 VDD bumps and only 16 VSS bumps. A 16 um pad also crossed one
or two M9 straps, depending on where it fell on the 12 um pitch, which gave 120 points on VDD and
60 on VSS.

The same stacks, 2 um wide, failed the deck at sign-off (74 of M7.W.2 and 1,002 of V6.S.1-2-3 in
s01), because their M7 landing is wider than 640 nm and their V6 bars stood 34 nm apart.

Fix
---

M6, M8 and M9 now share one 10 um pitch. Each M8 pair (VSS and VDD, 2 um wide and 2 um apart)
leaves a 4 um gap, and the M6 pair runs in its middle, 1.3 um from the nearest M8 strap, so every
M6 strap gets a stack at every M9 strap of its rail, 576 a rail. The stacks are two columns of cuts
wide with the columns 340 nm apart. Their M7 landing is 0.628 um wide and their V6 bars stand
52 nm apart. A first try with one column gave M8 landings 54 nm wide, which break M8.W.2. The M1
and M2 rails, the M5 straps (0.12 um every 10.8 um) and the SRAM grid are unchanged.

The M9 straps alternate VSS and VDD 5 um apart. We take flip-chip micro-bumps on a 50 um pitch
for each rail, the VDD and VSS lattices offset by half a pitch in both directions (35 um between
neighbouring bumps of opposite rails), with a 16 um pad under each. The lattices are centred on the
die, so each rail gets 25 bumps. Since 10 um is a fifth of the bump pitch, every pad has two straps
of its rail under it, 5 um either side of its centre, and each rail gets 150 feed points. The
generator now stops if the two rails get different counts.

The pitch follows from the kit's thin M9 (0.4 ohm a square at sign-off). With 2 um straps every
10 um the mesh is about 2 ohm a square in each direction. A bump then feeds about 6 mA at
1.8 W/mm2, and the spreading drop around it, roughly I Rs / 2 pi ln(P / a) with a = 8 um, is
about 4 mV. A C4 pitch of 150 um would put about 58 mA on each bump and some 55 mV (8%) into the
mesh alone, whatever the lower grid.

Candidates were compared first on the r05 layout with its supply wiring rebuilt by the script,
through openroad's analyze_power_grid with sign-off's layer resistances, r05's instance powers and
the new feed points. The same script on r05's own database gave sign-off's 7.48% on VDD.

.. list-table::
   :header-rows: 1

   * - Grid on the r05 layout
     - VDD
     - VSS
   * - r05 grid and feed points
     - 7.48%
     -
   * - 10 um pitch, full-width stacks
     - 1.17%
     - 1.18%
   * - one column of cuts
     - 1.42%
     - 1.41%
   * - two columns (kept)
     - 1.29%
     - 1.30%

Results
-------

Sign-off (``--only ir,grid,power``) on the final DEF, with the generator's table in place of
``[power] sources``::

   PASS  grid         7 of 7 items passed, 136 s
   PASS  power        3 of 3 items passed, 687 s
   PASS  ir           2 of 2 items passed, 885 s
           note: static, with ideal supplies: VDD at the 150 points of power.sources; VSS at the 150 points of power.sources
   drop/VDD: 1.3871 % (at most 3), 9.71 mV at clkbuf_6_3__f_clock_root13831 (168.912, 82.35)
   drop/VSS: 1.661 % (at most 3), 11.6 mV at clkbuf_6_3__f_clock_root13831 (168.912, 82.62)

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - r08
   * - static IR drop, VDD (sign-off)
     - 7.48%, 52.4 mV (r05)
     - 1.39%, 9.7 mV
   * - static IR drop, VSS (sign-off)
     - 9.26%, 64.8 mV (r05)
     - 1.66%, 11.6 mV
   * - power at TT on the workload (sign-off)
     - 106.8 mW (r05)
     - 106.6 mW
   * - feed points VDD / VSS
     - 120 / 60
     - 150 / 150
   * - M6 to M9 stacks a rail
     - 160
     - 576
   * - M7 resources after derating, global route
     - 1,082,359 (r07)
     - 1,079,082 (-0.3%)
   * - M7 usage, global route
     - 21.4% (r07)
     - 21.3%
   * - global route overflow, router violations
     - 11 tracks, 0 (r07)
     - 3 tracks, 0
   * - setup WNS at SS, flow (ps)
     - +23.3 (r07)
     - +27.2
   * - hold WNS at SS / FF, flow (ps)
     - +21.9 / +6.3 (r07)
     - +18.0 / +6.5
   * - cells (without fill, taps and macros), area
     - 87,342, 16,145 um2 (r07)
     - 86,925, 16,136 um2
   * - SLVT share
     - 6.05% (r07)
     - 4.91%

The narrower stacks take less of M7 than r05's, although there are 3.6 times as many. The first run
with full-width stacks took 2.7% of M7 and still routed clean at +27.9 ps, and the one-column run
ended at +15.2 ps with more M7 than r07. The setup slack of these three runs moves with placement
and not with the grid. The worst path at SS is again a DMA ingress path into its send buffer
(ingress 1 here, ingress 3 in r07).

The deck's M6 to M9 rules (M7, V6, V7, M8, V8 and M9) ran on two 30 um windows of the final GDS,
(100, 100) and (30, 150). M7.W.2, V6.S.1-2-3 and M8.W.2 are gone. V7.M8.AUX.2 remains, a class
that r05's stacks had too and that s01 passed. The few others lie on the windows' cut edges.

Not checked
-----------

- ``signoff/dte.toml`` still lists r05's feed points, which lie off the new M9 straps. Sign-off ran
  from a copy of it under ``build/`` with ``make power-sources``'s table, and the committed
  configuration needs that table before the next whole run.
- The whole DRC deck and sign-off's slack were not run on this layout.
- The flow's own IR report (``6_report``) fell from 419 and 417 mV in r07 to 81 and 75 mV. It
  rests on the flow's power estimate and supply pins, not on sign-off's, so it is no measure of the
  limit.
