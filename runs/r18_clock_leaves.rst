r17 and r18: idle power with the branch gates, and the clock tree's leaves
==========================================================================

r17 is the first full layout with both halves of release 1.2: the band's regions from the cut table
(r15) and the branch gates at the clock root (r16). It was built at commit 1230e0d on 6 threads and
measured with the extraction of a partial sign-off run (``make signoff-layout``: slack, electrical and
clocks passed, setup +21.2 ps at SS and hold +8.9 ps at FF) and ``make check-idle-power``::

   idle standard cells     5.2750 mW (macros 1.9335 mW left out)
   workload standard cells 52.7150 mW (macros 37.0842 mW left out)
   idle share 10.01%, limit 15%

Full load is 0.14 mW under r14's 52.85 mW, and idle 10.01% against the release's aim of 10%.

Cause
-----

We split the idle power of r17 by cell with the power report's session (``scripts/report_power.tcl``,
one dump of each clock cell's power added in a scratch copy). The six gated branches are quiet: their
trees draw 0.03 mW together. The tree above the coarse gates that still runs is the free-running one,
to the band ends and the centre, at 3.99 mW of the 4.42 mW of clock network:

.. list-table::
   :header-rows: 1

   * - Cells of the free-running tree, r17, idle at TT
     - Cells
     - mW
   * - leaf buffers, BUFx12
     - 249
     - 3.27
   * - upper levels, BUFx12
     - 63
     - 0.77
   * - root, BUFx16f
     - 1
     - 0.02

The tree builder was given BUFx12 alone, and its leaves drove about three sinks each. Its sinks are
507 fine clock gates (87 in the configuration unit, 64 in the group detector, 109 in the two settings
copies, 28 in each ingress and 14 in the counter) and 457 registers on the free-running clock, so the
leaves were far larger than their loads.

Fix
---

``flow/closing.mk`` gives the builder BUFx4, BUFx6f, BUFx8 and BUFx12, so that it sizes each leaf to
its load, and clusters of up to 32 sinks within 40 um. Trial r18t1 aimed at the old 60 ps of clock
slew. Both the workload and the idle power fell, but the routed tree reached 71.6 ps at a bank
register at TT, over the sign-off limit of 60 ps, because routing added about 10 ps to the builder's
estimate. r18 aims at 48 ps and reads 46.3 ps at TT on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r17
     - r18t1
     - r18
   * - clock tree leaves
     - BUFx12
     - BUFx12
     - BUFx4 to BUFx12, 32 sinks, 60 ps
     - BUFx4 to BUFx12, 32 sinks, 48 ps
   * - setup at SS / hold at FF, flow's final report (ps)
     - +18.4 / +12.1
     - +18.8 / +11.0
     - +27.4 / +11.5
     - +14.8 / +12.0
   * - port registers against the mean arrival at SS (ps)
     - within 27.4
     - +20.1 / -27.4
     - +18.1 / -30.8
     - +24.0 / -31.7
   * - largest clock slew at a flop, TT (ps)
     - 46.8
     - 42.1 (r16e)
     - 71.6
     - 46.3 (46.26 in s13)
   * - worst hold between branches at FF, endpoints under 20 ps
     - +12.9 ps, 86 (r16 record)
     - not measured
     - not measured
     - +3.2 ps, 272 (s13 extraction)
   * - mean insertion delay of the flops at SS / FF (ps)
     - 492.3 / 235.4
     - not measured
     - not measured
     - 592.4 / 284.2
   * - global route over capacity, final (gcell edges)
     - 2,216
     - 161
     - 0
     - 4
   * - idle / workload standard-cell power, TT (mW)
     - 7.72 / 52.85
     - 5.275 / 52.715
     - 4.744 / 47.126
     - 4.913 / 50.499 (s13)
   * - idle share
     - 14.6%
     - 10.01%
     - 10.07%
     - 9.73% (s13)

In r18t1 the free-running tree still drew 3.51 mW at idle, 2.68 mW of it in 161 leaves that stayed
BUFx12, since the sinks of the ingress units now spread from the band ends to the crossbars and the
north spine. The clock pins of the 507 free-running gates took 0.34 mW and the 457 free-running
registers 0.64 mW. Those are what limit the idle figure now: the plan keeps the configuration, the
settings copies, the counter, the group detector and the port side of each ingress on the free-running
clock, and every one of their fine gates toggles at every edge. The next step would be a coarse gate in
front of the configuration registers, the settings copies and the group detector (about 260 fine gates,
which load only on a configuration write or an acceptance). That is an RTL change, and it was not made
for this release.

On r18 with the extraction of the sign-off run s13, ``make check-idle-power`` reads::

   idle standard cells     4.9134 mW (macros 1.9335 mW left out)
   workload standard cells 50.4985 mW (macros 37.0842 mW left out)
   idle clock network 4.1453 mW, registers 0.6545 mW, logic 0.1136 mW, of which leakage 0.1224 mW
   idle share 9.73%, limit 15%

so both aims of the release hold on one layout: idle at most 10% of full load, and full load under
r14's 52.85 mW. r18 draws more than r18t1 at full load, since the tighter slew aim asks for larger
leaves, and the share stays close to the aim.

r18 was built from a fresh clone of 16cbadd on 8 threads in an empty build folder; its DEF and netlist
are byte for byte those of the trial at the same settings. At global route it has 1.360 m of signal
wire (r11 1.211 m, r14 1.467 m), 11,036 repair buffers (r11 8,234) and 7,995 hold buffers, and 4 gcell
edges over capacity by one track each: one beside the event queue's pins (130.5, 60.4 um) and three at
the inner edge of the mesh input FIFO's region (174 um, 113 to 121 um). The detailed router finished
them, but they are the release's miss of "no gcell edge over capacity".

Not checked: other placement draws of r18, and the power of r17b (3518a5b, the corner blockages with the
BUFx12 tree), which was built but not measured.
