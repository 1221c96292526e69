r04 and r05: clock tree, routing and the final layout
=====================================================

The placed database of the RTL of commit bdf9ec9 was taken through the clock tree, global and
detailed routing, the ECO round and the final stage (filler cells, extraction, GDS) with the
flow of commit 90fb405 (r04), and again with the SRAM clock taps and the ECO hold margin of
commit 3ad88de (r05). The stages after placement take about three minutes on 8 threads.
Timing below is the flow's own on its extracted parasitics, at SS for setup and at SS and FF for
hold, and the sign-off command's (``--only slack,electrical,clocks``) on the final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - cells (without fill, taps and macros)
     - 93,044
     - 91,936
   * - standard-cell area (um2)
     - 16,605
     - 16,502
   * - utilization (cells, taps and macros over the core)
     - 60%
     - 59%
   * - clock latency at SS, tree builder (ps)
     - 453 to 503
     - 453 to 503
   * - clock buffers, hold buffers
     - 1,688, 12,475
     - 1,688, 10,983
   * - SRAM clock ahead of its registers' mean (ps)
     - -33 to +23 (a fixed tap)
     - 0 to 40
   * - global route overflow
     - 0 (5 gcell edges over the adjusted capacity, with free tracks)
     - 0 (the same)
   * - router violations
     - 0
     - 0
   * - setup WNS at SS, flow / sign-off (ps)
     - +21.4 / +36.4
     - +23.5 / +30.0 (before the ECO hold margin)
   * - hold WNS at SS, flow / sign-off (ps)
     - +18.6 / +18.0
     - +19.2 / +12.5
   * - hold WNS at FF, flow / sign-off (ps)
     - +3.9 / +1.0
     - +6.6 after the ECO round / -0.6 before it
   * - SLVT share
     - 4.0%
     - 6.5%

Clock tree
----------

The clock port's wire ends in a BUFx16f at the centre of the die (122.1, 121.8 um), and the tree
builder grows an RVT BUFx12 tree below it, ten levels deep. Each unit's coarse gate is moved to
the centre of the clock pins it drives before the tree is built, so it stands at its branch
point, and the builder sizes it up (bank gates ended as ICGx2 to ICGx8DC). Trunk nets (415 in
r04) route on M5 and M6 with double width and spacing, and the leaf nets on the signal layers.
The builder's report::

   [INFO CTS-0901]  Latency 453.5 - 502.8 ps, skew 49.3 ps, largest slew at a register 61.5 ps, wire 59229 um
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 294.1 ps before its last register.

With the extracted parasitics and late derates, the register clock pins see 470.6 to 544.8 ps at
SS (mean 506.5 ps) and the SRAM clock pins 467.6 to 510.6 ps (mean 481.4 ps).

The SRAM clock pins leave the clock before the tree is built and are hung on their bank's gated
tree after it. In r04 each pin went straight onto a net one buffer above the leaves. Two
faults showed. The pins load 25 fF each, so the flush gate drove the four log-queue pins with
a slew of 276 ps. And the tap, picked by distance alone, clocked bank 0 and the log queue 27 to
33 ps after their registers, against the plan's small lead::

   [INFO FLW-0931] u_bank\[0\].bank.u_sram.u_ram/clk on clknet_4_0__f__025868_, 157 um from its driver
   15  132.0  276.5  74.7 1292.4 ^ u_flush.u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_R)

In r05 each SRAM has a BUFx12 of its own beside its pin edge, and every net of the bank's gated
tree is timed as its tap. The one that puts the SRAM nearest 25 ps before its registers' mean
is kept, and a buffer that legalizing moves over 15 ps off chooses again. Thirteen of the 15
SRAMs then lead by 12 to 40 ps, the event queue by 8 ps and bank 4 by 0.2 ps, since its tree has
no net between those arrivals.

Timing
------

Repair after the tree, against the SDC sourced again with the built tree, met setup with 10 ps
in hand and hold with 5 ps. Global routing then added 139 buffers for setup and 2,397 for hold.
The worst setup path at SS runs inside mesh ingress 2, from the input FIFO's read index to the
send buffer (arrival 1298.0 ps, 23.5 ps early).

Sign-off read hold at FF 3 to 5 ps below the flow, and in r05 one port path missed::

   fail hold/func/FF: -0.000568 ns (at least 0), scan_in[56] to u_ack_xbar.slice[10].body_data[1][8]$_DFFE_PP_/SI

Its input delay counts from the register nearest the mean arrival, which sign-off picks at each
corner alone, while the flow picks one for both corners together. The ECO round now pads every
end whose hold at either corner is under 6 ps: on r05 that was this one end, which took one
hold buffer and two rerouted nets, with no router violation after.

Of the 10,983 hold buffers, 4,314 drive a scan input directly and most of the rest sit in the
chains before them. The chains were stitched by location before the tree existed, so
neighbouring flops often hang on different gates, up to about 100 ps apart by the timer with
derates, and every such hop needs padding. Ordering each chain by clock leaf after the tree is
the fix we expect to remove most of them, and r06 makes it.

Checks
------

``make check-slvt`` passes (4.01% on r04, 6.54% on r05). ``make check-clock-tree`` passes, but its
figures are not the tree's: on r05 it prints flop arrivals of 204.7 to 379.8 ps, because it reads
the macros' views (in ns and pF) before the cell libraries, so the SDC's ps and fF are read as ns
and pF. With ``CLOCK_SPEF`` it stops with a segmentation fault in ``get_property`` on the first
pin, since nothing has timed the design after ``read_spef``. A scratch copy with the cell
libraries read first and one report after ``read_spef`` gave the extracted figures above.

Sign-off's electrical and slack checks pass on r04 (13 and 36 items). The clocks check of r04 was
stopped after 19 minutes in its audit step, to make room for the run on r05.

The picture ``runs/dte_routed.png`` is made from the final DEF of r05 by ``make routed-picture``.

What was not run
----------------

The whole sign-off (DRC, LVS, power, IR drop, equivalence of the routed netlist), the scan shift
simulation on the routed netlist, and metal fill, for which the platform has no rules. Static IR
needs the bump feed points of ``make power-sources`` in the sign-off configuration.
