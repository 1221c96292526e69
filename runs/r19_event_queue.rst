r19: the event queue out of the south spine's crossing
======================================================

Release 1.2 (r18) closed with 4 gcell edges over capacity after the first global route and 3 after
the repairs of the stage, by one track each. The detailed router finished them, but the design plan
takes a layout to detailed routing only with no edge over capacity. r19 moves the event queue, and its
global route ends with none.

Cause
-----

The global router of r18 left 5 edges over from its 7th extra iteration to its 19th, and stopped at 4.
Its tightest area was over the event queue (133.4, 53.6 to 135.7, 55.9 um, 119% of what detailed routing
can fill), and one of the four edges lay on the queue's pin edge::

   violation type: Horizontal congestion
      srcs: net:_000033_ net:_048870_ net:_073294_ net:net18378 net:net18398
      comment: capacity:4 usage:5 congestion:1
      bbox = (130.5300, 60.4200) - (131.1000, 60.9900) on Layer -

The event queue stood above the right half of the log queue, 6.08 x 16.8 um, with its pins on the
channel between the two log-queue halves. Its LEF blocks M1 to M4 over the whole macro, M5 runs
vertically, so the only horizontal layer across it is M6, and every 10 um an M6 supply strap pair
takes 0.67 um of that. Three of the five nets above cross the queue from east to west. Two feed the
record registers of banks 3 and 11, which the placer put beside the flush unit (107 to 124 um), from
their banks' logic at 145 to 168 um. The flush unit stands over the log-queue channel, and the records
of the six east banks reach it across the spine, so the queue stood in the middle of the spine's widest
horizontal stream. Seven of the 17 edges at or over capacity in the router's report at its 5th iteration lay
around the queue (130.5 to 136.8 um, 55 to 68 um).

The other three edges lay at the inner edge of the mesh input FIFO's region (174 um, 113 to 121 um).
Trials t8 to t11 of r15 had already found the last edges there or at the queue's pin edge.

Fix
---

``flow/macro_place.tcl`` puts the event queue in the queue row, east of the right log-queue half with a
4 um gap (both halos), and mirrors it, so that its pins face east towards the event port's pins on the
south edge. The spine above the queues is free for the crossing records. The spine's width check counts
the queue. Nothing else changed: the RTL, the regions, the clock tree settings and the routing reserves
are those of r18.

``make grt-figures`` read the overflow from the last GRT-9038 line of the log. On a route whose last
extra iteration clears the overflow no such line follows, so it gave 1 track on 1 edge for r19, whose
congestion report reads none. It now takes the first route's figure from the final congestion report
and the stage's figure from the last incremental route, which prints GRT-9010 only when it ends over
capacity. On r18 it gives 4 and 3, as before.

Result
------

At global route (``make grt-figures``; r18 from the build of s13, r19 from trial t4 at 606a18c):

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r18
     - r19
   * - gcell edges over capacity, first route / after repair
     - (not read)
     - 4 / 3
     - 0 / 0
   * - tightest area of the first route
     - (not read)
     - over the event queue, 119%
     - beside bank 10's top corner (185.8, 80.9 um), 118%
   * - signal wire (m)
     - 1.211
     - 1.360
     - 1.355
   * - repair buffers (rebuffer and load slew)
     - 8,234
     - 11,036
     - 11,241
   * - hold buffers
     - (not read)
     - 7,995
     - 7,996
   * - worst setup, register to register (ps)
     - (not read)
     - +13.4
     - +17.7
   * - worst setup, DMA / mesh / south inputs (ps)
     - (not read)
     - +19.0 / +33.1 / +27.3
     - +18.3 / +29.4 / +19.4

The first route of r19 reached one edge over capacity at its 13th extra iteration and cleared it at the
17th. That edge, and every edge over capacity in the router's reports at its 5th, 10th and 15th
iterations, lay in the mesh input FIFO's region (174 to 181 um, 108 to 120 um), so the margin there is
thin, and a change that adds wires across that region may bring the overflow back.

The routed trial t4, measured by ``signoff run --only slack,electrical,clocks``, passed slack and
electrical with +32.0 ps of setup at SS (``log_ready`` to the flush unit's skid register) and +7.8 ps of
hold at FF (r18: +19.7 and +3.2 ps in s13). Its clocks check was stopped after an hour, once the
whole sign-off had started. r19 was then rebuilt by ``make signoff`` in a fresh clone of 606a18c on 8 threads in an empty build
folder (sign-off run s15); its DEF and netlist are byte for byte those of t4.

On r19 with the extraction of s15 (run record s15), against r18 with that of s13:

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (s13)
     - r19 (s15)
   * - setup at SS / hold at FF, sign-off (ps)
     - +19.7 / +3.2
     - +32.0 / +7.8
   * - worst hold between branches at FF, endpoints under 20 ps
     - +3.2 ps, 272
     - +7.8 ps, 238
   * - mean insertion delay of the flops at SS / FF (ps)
     - 592.4 / 284.2
     - 560.6 / 268.4
   * - idle / workload standard-cell power, TT (mW)
     - 4.913 / 50.499 (9.73%)
     - 4.450 / 50.390 (8.83%)
   * - SLVT share of cells
     - 6.47%
     - 10.83%
   * - static IR drop, VDD / VSS
     - 2.24% / 2.26%
     - 2.13% / 2.15%

The SLVT share rose by 4.4 points with the same repair settings. Its cause was not traced, and it
stays far under the limit of 35%.

The aims of the band's regions for signal wire (within 10% of r11's) and repair buffers (no more than
r11's) are still missed, by 11.9% and 3,007 buffers.
