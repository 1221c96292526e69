r06: scan chains in clock order
===============================

The flow of commit a6c4a87 took the placed database of r05 (RTL of commit bdf9ec9) to the final
layout again, with one change after the clock tree: the scan chains are walked again by clock
leaf before the SRAM clocks are hung and timing is repaired.

Cause
-----

In r05, 4,314 of the 10,983 hold buffers drove a scan input directly, and most of the rest stood
in the chains before them. Every one of those padded shift paths ran between flops on different
leaf nets of the tree. The chains were stitched by place after the first global placement, when
no tree existed, so a chain's neighbours often hang on different gates, up to about 100 ps apart
by the timer with derates. A shift path is one wire from QN to SI, and the scan input's hold
time is under 1 ps, so two flops on one leaf need no padding.

Fix
---

``flow/scan_order.tcl`` traces each chain from its scan input through the buffers and inverter
pairs that repair put in. It keeps the chain's flops and its first and last flop, and walks the
inner flops again, leaf net by leaf net, nearest leaf first and nearest flop first within it.
Flops behind the fine gates of one leaf count as that leaf's. Every shift path is then a plain
wire from QN, and the 158 buffers and inverters that fed only scan inputs are removed::

   [INFO FLW-0933] 72 chains in clock order: shift paths between leaf nets 9533 before, 2233 after; 158 idle buffers removed

Grouping by the flop's own clock net alone left 5,265 such paths and 5,399 hold buffers at the
tree stage. Counting the fine gates with their leaf took that to 2,233 and 4,678.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - hold buffers after the tree, after global routing
     - 8,589, 10,986
     - 4,678, 6,714
   * - hold buffers that drive a scan input
     - 4,314
     - 1,226
   * - cells (without fill, taps and macros)
     - 91,936
     - 87,345
   * - standard-cell area (um2)
     - 16,502
     - 16,136
   * - utilization
     - 59%
     - 59%
   * - setup WNS at SS, flow (ps)
     - +23.5
     - +16.3
   * - hold WNS at SS, flow (ps)
     - +19.2
     - +21.5
   * - hold WNS at FF, flow (ps)
     - +6.6 (after one ECO buffer)
     - +9.5 (no ECO change)
   * - router violations, overflow
     - 0, 0
     - 0, 0
   * - SLVT share
     - 6.5%
     - 6.0%

The worst setup path at SS is inside mesh ingress 1, from the input FIFO to the send buffer
(16.3 ps early). The ECO round found no end under its margins and left the routed layout as it
was.

Sign-off (``--only slack,electrical,clocks`` on the final DEF) passes its electrical items (13)
and its slack items (36) in both modes: setup +24.4 ps at SS, hold +18.4 ps at SS, +11.1 ps at TT
and +4.1 ps at FF, against the flow's +16.3, +21.5 and +9.5 ps.

Clock slew at the gates
-----------------------

On the flow's extraction with the typical libraries, every register clock pin stays under the
60 ps limit, but 20 clock-gate pins do not (63 to 85 ps)::

   85.1  u_bank[11].bank.u_gate.u_icg/CLK
   78.6  clockgate$_1041/CLK
   77.4  u_bank[9].bank.u_gate.u_icg/CLK

The tree builder bounds the slew at register pins only. Its nets to the gates run up to 60 um
(u_bank[11]'s gate hangs 63 um from its BUFx12 with seven other gates on the net). Two tries on
a scratch copy failed and are not kept. Buffering every clock wire over 30 um put 412 buffers
into 159 nets, moved those branches, and left setup at -52 ps after repair. The largest cell
for the 6 drivers whose gate pins read over 70 ps at SS, with the double-width rule on every net
that reaches no register, left 12 pins at 66 to 74 ps and setup at -24 ps after routing.

The registers on port paths (1,509) see 437.3 to 489.5 ps at SS, midway between early and late,
against a mean of 464.2 ps over all registers, so all lie within 30 ps of it. These figures come
from an openroad session on the final DEF and SPEF, not from sign-off, whose clocks check had not
finished after 30 minutes.

Checks
------

``make check-scan NETLIST=build/dte/final/dte.v`` passes on the routed netlist: 72 chains, the
longest 336, 7,318 shifted bits compared with no mismatch. ``make check-slvt`` passes at 6.03%.
``make equivalence EQ_LAYOUT_DB=build/dte/layout/work/results/asap7/dte/base/6_final.odb`` proves the
routed netlist (filler and tap cells taken off) equal to the RTL. The 86,268 decap cells are
dropped there, since they have no function.
