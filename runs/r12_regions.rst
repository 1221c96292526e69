r12: placement regions for the band
===================================

In r11 the east copy of the settings stood at the west end beside the configuration registers, and about
a third of each mesh ingress lay west of the centre line. r12 holds the ingress, its settings copy, the
configuration registers and the counter in regions at their planned places. It was built from a fresh
clone of commit c468b43 in an empty build folder (``make final handoff``, 8 threads, about 5 minutes to
the hand-off views).

Cause
-----

We counted r11 from its final DEF with ``scripts/unit_sides.py`` (registers and clock gates by their RTL
names) and followed the nets of the settings copies through buffers to the cells that use them, with
every other cell given a unit by ``scripts/report_units.py``.

- Each bit of a settings copy drives the window comparators of the four ingress units of its edge. The
  328 nets of ``settings_east`` reach 3,263 cells, 3,125 of them comparator gates of the mesh ingress
  (AO32, OA22, OA332, AO22). Those cells stood at a mean x of 58.8 um, next to the copy (mean x 43.3 um).
- The copy's only other nets come from the configuration registers (mean x 52.1 um), whose 458 output
  nets go mostly to the two copies. The comparators' only ties to their own ingress are the 46 line
  address bits and four result bits of each port. So the configuration registers, both copies and all
  comparators form one cluster whose wire length does not depend on which end of the band it takes.
  It settled at the west end, where the DMA ingress already pulls ``settings_west``.
- The mesh ingress units followed it part of the way: their input registers feed the comparators, and
  their send and acknowledge buffers feed the crossbars at the centre and in the north spine. Of the
  13,174 cells of the mesh ingress and its copy, 535 lay at x below 40 um, 2,789 from 40 to 80, 3,091
  from 80 to 120, 3,589 from 120 to 160, 624 from 160 to 200 and 2,455 above 200.
- That left the east end of the band mostly free, so the logic of the east banks spread into it from
  their channels (2,999 bank registers east of x = 171.7 um, against 1,381 in the west end).

Nothing in the flow held a unit to a place, so the placer was free to do this, and timing passed.

Fix
---

``flow/regions.tcl`` (the hook before global placement) makes three regions from the plan's geometry,
each holding all cells of its units as ``scripts/report_units.py`` assigns them on the synthesized
netlist, with every clock gate in the unit of most of the registers that it clocks:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um)
     - Cells
   * - ``band_west``
     - DMA ingress and ``settings_west``
     - 17.4 to 72.2 by 88.2 to 155.7
     - 11,733
   * - ``band_east``
     - mesh ingress and ``settings_east``
     - 171.7 to 225.6 by 88.2 to 155.7
     - 11,377
   * - ``band_centre``
     - group detector, configuration registers and counter
     - 115.2 to 128.7 by 88.2 to 155.7
     - 2,618

Each box is sized for its cells at 55% density, the full height of the band. The placer keeps every other
cell out of a region (although the regions are written as inclusive), and repair buffers join the region
of the net they buffer. ``make check-floorplan`` now holds every register and clock gate of each ingress,
settings copy, the configuration unit and the counter to its part of the band. On r11's placed DEF it
failed with 10 of the 12 units out of place::

   FAIL units: 328 of settings_east's 328 registers lie outside the east end of the band, such as settings_east[0]$_DFFE_PP_ at 44.9 141.5
   FAIL units: 440 of u_config's 460 registers lie outside the centre of the band, such as u_config.armed$_DFFE_PP_ at 59.2 139.9
   FAIL units: 612 of u_ingress_mesh0's 612 registers lie outside the east end of the band, such as u_ingress_mesh0.accepted$_DFF_P_ at 113.0 149.8

and on r12 it passes (``ok units: 12 units in their places``).

Trials at global placement
--------------------------

Each trial ran synthesis of r11 through the placement stage (figures from the flow's detailed placement
report and from ``report_checks`` on the placed database with placement parasitics).

.. list-table::
   :header-rows: 1

   * - Trial
     - Regions
     - Worst setup slack
     - Total negative slack
     - Placement HPWL
   * - r11
     - none
     - +17.3 ps
     - 0
     - 0.97 m
   * - a
     - registers and clock gates alone, whole band ends and centre
     - -287 ps
     - -65.8 ns
     - 1.83 m
   * - b
     - all cells, whole band ends, configuration at the south middle
     - -126 ps (590 endpoints)
     - -16.3 ns
     - 1.37 m
   * - c
     - ingress at the pin edge, acknowledge crossbar in the centre box
     - -206 ps (122)
     - -4.1 ns
     - 1.32 m
   * - d
     - ingress at the inner edge, acknowledge crossbar in the centre box
     - -150 ps (24)
     - -1.1 ns
     - 1.27 m
   * - f
     - ingress at the pin edge, crossbars free
     - -96 ps (71)
     - -1.7 ns
     - 1.31 m
   * - g (r12)
     - ingress at the inner edge, crossbars free
     - -40 ps (12)
     - -0.15 ns
     - 1.26 m
   * - h
     - as g at 70% density
     - -38 ps (34)
     - -0.50 ns
     - 1.22 m

In trial a the comparators and the rest of each unit's logic stayed outside the boxes, so paths inside
the ingress crossed the box edge several times. The worst paths of c and d run from a landing FIFO of the
acknowledge crossbar through its port arbiter into the ingress's acknowledge buffer and back into the
arbiter, which pops the landing FIFO in the same cycle: in c that path crossed 90 um twice. Standing the
ingress against the inner edge and leaving the crossbars free removed that class. The 12 endpoints left
in g are inside bank 3, and the tree and repair closed them.

Correction: the message of commit c468b43 says that the failing endpoints fell from 590 "(regions on the
registers alone)" to 12. The 590 endpoints belong to trial b (all cells of each unit, whole band ends);
trial a, the regions on the registers and clock gates alone, ended at -287 ps. The table above is the
record; the commit message can't be changed.

Before and after
----------------

The layout figures come from the final DEF of each layout (``scripts/unit_sides.py``, with ``--wires``
for the routed length of the signal nets by the unit of their driver) and the flow's own reports. r14 is
r12 with the late port registers moved up the clock tree (``runs/r14_port_clocks.rst``), the layout that
was signed off; its placement is r12's.
The slack and power rows come from ``make reports``: r11 with the extraction of s05 (the reports of
release 1.0), r14 with the extraction of the release run s12, which equals that of s11. For r12 only the
sign-off run s10 gave a figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
     - r14
   * - mesh ingress cells with RTL names west of the centre line
     - 806 of 2,292
     - 0
     - 0
   * - ``settings_east`` registers, mean x
     - 328 in the west end, 43.3 um
     - 328 in the east end, 178.9 um
     - the same as r12
   * - configuration registers, mean x
     - 406 of 460 in the west end, 52.1 um
     - 460 at the centre, 120.5 um
     - the same as r12
   * - DMA ingress registers and clock gates outside the west end of the band
     - 1,407 of 2,228 (most in the north spine)
     - 0
     - 0
   * - routed length, ``settings_east`` nets
     - 9,316 um
     - 7,623 um
     - 7,615 um
   * - routed length, ``settings_west`` nets
     - 8,759 um
     - 7,282 um
     - 7,283 um
   * - routed length, nets of the mesh ingress
     - 120,553 um
     - 164,033 um
     - 165,391 um
   * - routed length, nets of the DMA ingress
     - 103,423 um
     - 175,290 um
     - 173,444 um
   * - routed length, all signal nets
     - 1.051 m
     - 1.302 m
     - 1.305 m
   * - cells after routing (with taps)
     - 100,180
     - 106,042
     - 106,055
   * - cell area
     - 17,276 um2
     - 18,171 um2 (utilization 62%)
     - 18,205 um2 (utilization 62%)
   * - repair buffers (rebuffer, load_slew)
     - 8,234
     - 12,264
     - 12,183
   * - hold buffers
     - 5,764
     - 6,836
     - 6,637
   * - clock buffers
     - 1,432
     - 1,708
     - 1,708
   * - global route overflow, after repair
     - 40 tracks on 39 gcell edges
     - 2,440 tracks on 2,348 gcell edges
     - 2,270 tracks on 2,216 gcell edges
   * - router violations
     - 0
     - 0
     - 0
   * - setup slack at SS, flow's final report
     - +10.6 ps
     - +17.9 ps
     - +18.4 ps
   * - hold slack at FF, flow's final report
     - +8.3 ps
     - +6.7 ps
     - +12.1 ps
   * - worst setup slack at SS, mesh ports in and out, sign-off extraction
     - +66.6 and +220.6 ps
     - not reported
     - +98.7 and +198.3 ps
   * - worst setup slack at SS, DMA ports in and out, sign-off extraction
     - +26.1 and +145.6 ps
     - not reported
     - +56.2 and +124.0 ps
   * - worst setup slack at SS, register to register, sign-off extraction
     - +21.6 ps
     - +20.2 ps
     - +33.1 ps
   * - standard-cell power at TT, workload and idle
     - 44.93 and 5.77 mW (12.9%)
     - not reported
     - 52.85 and 7.72 mW (14.6%)
   * - clock tree and clock gates in that, workload and idle
     - 20.59 and 4.39 mW
     - not reported
     - 25.88 and 6.22 mW

The regions do what the plan asks, and the settings nets are 18% shorter. Everything else got longer.
The placer had put the ingress units where their wires to the crossbars, the group detector and the
acknowledge arbiters were short, and the plan's places cost 24% more signal wire, 4,030 more repair
buffers and 1,072 more hold buffers. The mesh ports gained 32 ps of setup slack on the way in and lost
22 ps on the way out, since the acknowledge registers of the mesh ingress (``head_ack``) now stand at the
inner edge of the east region, further from the pins. Standard-cell power rose by 7.9 mW at full
load, two thirds of it in the clock tree, which reaches further into the two ingress regions, and the
idle share rose from 12.9% to 14.6%. The global route overflow lies between the west ingress box and
the centre (x = 60 to 120 um, y = 80 to 140 um), where the DMA ingress's wires to the crossbars and the
banks cross the band. The router finished it with no violation.

What was not checked: the trials ran at 4 threads and r12 at 8. Trial g and r12 gave the same placement
to the last figure.
