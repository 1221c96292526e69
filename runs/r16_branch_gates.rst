r16a to r16e: branch clock gates at the clock root
==================================================

The RTL of 0b8767b puts each bank group, the two crossbars and the flush and event units behind a
branch clock gate, whose enable is registered on the free-running clock. The flow now places the six
gates at the clock root and their enable registers beside them (``flow/branch_gates.tcl``, sourced by
the clock tree plan), and the tree builder balances the gated branches against the free-running
rest. The five builds below ran from one synthesis and placement of 0b8767b, in one build folder with
4 threads, from the clock tree to the final layout and the hand-off views. r16e is the result.

Tree and gates
--------------

In the first trial the tree builder moved the branch gates towards their loads as it does the coarse
gates, and resized them: the south gate went from 8 um beside the root to 90 um south of it, and the
crossbar gate about 57 um north. The gate is now held with ``setDoNotTouch`` once placed.

With the gates held, the builder's own skew left the DMA ingress 15 ps after the mean of all registers
on average at placement estimates, and 142 port registers over 25 ps after it (368 in the first
trial). The move of late port registers after the tree (``flow/port_clocks.tcl``) was written for a
handful of them. Moving 368 fine gates up one buffer each overloaded the upper nets of the
free-running tree (two leaf buffers drove 174 and 181 fF at up to 278 ps of slew), and the repair
after the tree ended at -380 ps. With ``-useful_skew 0`` the builder spends no skew on data paths, and
15 port registers were over 25 ps, for about 37 ps more insertion delay. The insertion delay also
grows by the branch gate itself, which every gated register now passes as well as its coarse and
fine gates.

The centre's placement region ends at the root, and the legalizer keeps cells that are not members
of a region out of it. In r16a the gates were legalized to the region's east edge, next to the root,
and two enable registers to its west edge, 15 um from their gates. From r16b the gates are legalized
first, and each enable register and its inverter go one and two rows beside the legalized gate. In
r16c the legalizing after the tree still pushed the south enable register 10 um away, so from r16d
the enable registers and inverters are fixed. r16e's tree step reports::

   [INFO FLW-0955] u_branch_group\[0\].gate.u_icg 3.5 um from the root, enable register group_open\[0\]$_DFF_P_ 0.6 um from the gate
   [INFO FLW-0955] u_branch_south.u_icg 8.1 um from the root, enable register south_open$_DFF_P_ 0.6 um from the gate

Port skew and the port paths
----------------------------

In r16b the move after the tree took the fine gate of six mesh input registers one buffer up, from
over 25 ps late to 50 ps early, since below the branch gates one buffer is about 75 ps. The final
report read::

   port registers against the mean clock arrival 567.0 ps (slow): latest +29.0 ps, earliest -54.6 ps

which is outside the 45.5 ps that sign-off allows. A hop is now kept only where it brings the register
nearer the mean, so in r16c those registers stayed 25.9 ps late after the tree, and the final report
read -33.6 to +26.5 ps.

In r16d setup at SS missed by 6.8 ps on an input path, ``mesh1_req_desc[58]`` to
``u_ingress_mesh1.accepted_member``, which carries 13 hold buffers. The tree step had left that
register between 20 and 25 ps late, the hold repair padded its input paths against that clock, and
the ECO round then moved it one buffer earlier (with six other mesh port registers). The tree step
now moves port registers from 20 ps late, so that the repair sees their final clocks, and in r16e the
ECO round moved two. r16e's final report reads::

   slow  setup WNS     18.8 ps  TNS        0.0 ps  hold WNS     22.3 ps  TNS        0.0 ps
   fast  setup WNS    209.8 ps  TNS        0.0 ps  hold WNS     11.3 ps  TNS        0.0 ps
   port registers against the mean clock arrival 562.7 ps (slow): latest +28.4 ps, earliest -34.0 ps

Its worst setup path is again a DMA input to ``u_ingress_dma2.accepted_member``, and its worst hold
path a DMA descriptor input to its register, as in r14.

Insertion delay by branch
-------------------------

The figures come from ``make check-clock-tree`` on the final DEF with the flow's extraction
(``6_final.spef``, both corners, late arrivals at SS and early ones at FF). r14 has no branch gates, so
its registers are counted to the branch that their unit has in r16e. The offset is the branch's mean
less the mean of all flops.

.. list-table::
   :header-rows: 1

   * - Branch
     - Flops (r14 / r16e)
     - SS r14
     - SS r16e
     - FF r14
     - FF r16e
   * - bank group 0 (north-west)
     - 2,520
     - 492.0 (52.5, -0.2)
     - 562.8 (50.6, +0.1)
     - 236.8 (34.7, +1.4)
     - 270.7 (44.7, +2.4)
   * - bank group 1 (north-east)
     - 2,520
     - 492.1 (55.0, -0.2)
     - 567.3 (58.9, +4.7)
     - 236.5 (36.6, +1.1)
     - 271.5 (47.3, +3.2)
   * - bank group 2 (south-west)
     - 2,520
     - 489.0 (53.3, -3.3)
     - 568.3 (53.0, +5.6)
     - 233.3 (33.9, -2.1)
     - 270.4 (32.9, +2.1)
   * - bank group 3 (south-east)
     - 2,520
     - 489.3 (46.5, -3.0)
     - 560.0 (62.1, -2.6)
     - 235.1 (33.1, -0.3)
     - 268.5 (29.9, +0.2)
   * - crossbars
     - 8,568
     - 489.7 (47.3, -2.6)
     - 556.5 (49.7, -6.1)
     - 233.3 (27.6, -2.1)
     - 262.2 (29.6, -6.1)
   * - flush and events
     - 805
     - 489.5 (35.5, -2.7)
     - 557.6 (27.5, -5.1)
     - 235.7 (18.4, +0.4)
     - 267.3 (16.1, -1.0)
   * - free-running rest
     - 6,014 / 6,020
     - 499.1 (96.8, +6.8)
     - 568.8 (109.8, +6.2)
     - 238.3 (47.6, +2.9)
     - 273.7 (51.6, +5.5)
   * - all flops
     - 25,467 / 25,473
     - 492.3 (96.9)
     - 562.6 (109.8)
     - 235.4 (47.6)
     - 268.3 (59.1)

Each entry is the mean clock arrival in ps, then the spread of the branch and its offset from the mean
of all flops. The gates' own clock pins arrive at 155 to 270 ps at SS in r16e, the south gate last,
since the builder pads above a gate whose branch has fewer levels below it.

Hold between branches
---------------------

Every path between two branches, one of them gated, now shares only the root. Most of the data flow
crosses branches (ingress to request crossbar, crossbar to banks, banks to acknowledge crossbar, the
group detector to the slot masks), so the whole uncommon part of the tree, about 400 ps at SS,
carries the 5% derates on both sides. The class reads, at FF:

.. list-table::
   :header-rows: 1

   * - Layout
     - Parasitics
     - Worst hold between branches (ps)
     - Ends under 20 ps
     - Hold buffers on them
     - Hold buffers in the layout
   * - r14, after global route
     - placement estimate
     - +0.2 (group 3 to group 1, a shift path)
     - 253
     - 135
     - 6,570
   * - r16e, after global route
     - placement estimate
     - -3.9 (group 2 to group 0, a shift path)
     - 296
     - 250
     - 7,909
   * - r14, final
     - flow extraction
     - +12.9 (free to group 1, a shift path)
     - 86
     - 41
     - 6,637
   * - r16e, final
     - flow extraction
     - +13.0 (crossbar to group 3, a shift path)
     - 117
     - 69
     - 7,993

The global-route rows are the check's placement estimates of the routed-stage netlist, not the
router's own parasitics that the flow repaired against, so their negative slack is no miss. The
worst final paths are scan paths (SI) between neighbours in a chain that sit on different branches.
The timing report gives the same figures for r16e's layout (``branch_hold`` at +13.0 ps, 117 ends,
69 buffers). Across the layout, hold repair put in 1,356 more buffers than in r14 (7,993 against
6,637). That is the price of gating at the root: with the split there, ingress to crossbar,
crossbar to bank and the group detector to the slot masks all time their whole clock path as
uncommon.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r16e
   * - setup slack at SS, flow final report
     - +18.4 ps
     - +18.8 ps
   * - hold slack at FF, flow final report
     - +12.1 ps
     - +11.3 ps
   * - port registers against the mean arrival at SS (flow extraction)
     - 27.4 ps in sign-off s11
     - -34.0 to +28.4 ps
   * - mean insertion delay of the flops at SS
     - 492.3 ps
     - 562.6 ps
   * - spread of the branch means at SS
     - 10.1 ps
     - 12.3 ps
   * - largest clock slew at a flop at TT
     - 46.8 ps
     - 42.1 ps
   * - branch gates from the root, enable registers from their gate
     - none
     - 3.6 to 8.1 um, 0.5 to 0.9 um
   * - clock buffers
     - 1,724
     - 1,753
   * - hold buffers
     - 6,637
     - 7,993
   * - standard cells with taps, area
     - 106,055, 18,205 um2
     - 108,169, 18,368 um2
   * - global route overflow
     - 2,216 gcell edges
     - 1,022 gcell edges
   * - router violations
     - 0
     - 0
   * - SLVT share
     - 12.53%
     - 13.41%

The builds between them, in order:

.. list-table::
   :header-rows: 1

   * - Build
     - What changed
     - Final report (setup SS, hold FF, port registers)
   * - r16a
     - gates held, no skew spent by the builder
     - +3.4, +12.0, -36.9 to +28.7 ps; two enable registers 15 um from their gates
   * - r16b
     - enable registers beside the legalized gate
     - +8.5, +11.8, -54.6 to +29.0 ps
   * - r16c
     - a hop kept only where it brings a register nearer the mean
     - +7.3, +11.8, -33.6 to +26.5 ps; south enable register 10 um from its gate
   * - r16d
     - enable registers fixed
     - -6.8, +7.7, -30.9 to +35.4 ps
   * - r16e
     - port registers moved after the tree from 20 ps late
     - +18.8, +11.3, -34.0 to +28.4 ps

What was not checked
--------------------

The sign-off command was not run on r16e, so its extraction, clock slew at TT by its own rules, port
skew and DRC remain to be seen there. Every figure here rests on the flow's own extraction. Idle and full-load power, the bench on the final netlist, scan
shift through the chains (the enable registers moved to the root after the chains were stitched, and
the scan order after the tree re-stitched them) and equivalence were not run. The clock tree check
of r16b failed to run, because its script changed while it ran, and r16a to r16d are kept only for
their final reports and the causes above. The hold class counts hold buffers on the worst path to each end under 20 ps, not every hold
buffer that such paths pass.
