r01: first placement of the full design
=======================================

The RTL of commit a69472a (16 banks) was synthesized at 909 ps at the slow corner and taken
through floorplan and global placement with the committed flow. Timing is the flow's own report at
SS after detailed placement, with ideal clocks and estimated wires, so hold is not judged yet and
nothing is routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placed
   * - cells (without taps and macros)
     - 81,658
     - 100,661
   * - registers
     - 29,301
     - 29,301 scan flops
   * - clock gates
     - 4,307
     - 4,307
   * - standard-cell area (um2)
     - 14,812
     - 18,226
   * - SLVT share
     - 4.1%
     - 5.7%
   * - worst setup slack (ps)
     - -60 (estimate of the layout)
     - -184.3
   * - total negative slack (ps)
     -
     - -615.5

The core is 269.0 x 268.9 um (die 273.1 um square) at 52.1% starting utilization, with the 19
macros where the plan puts them. Placement overflow ended at 0.099 and the placed utilization is
57.0%. The floorplan check passes outline, utilization, macros, keep-outs, pins and layers.

Scan
----

29,301 flops do not fit 64 chains of 400. The stitch step stops with FLW-0920 (chains of 453
needed). For this record the limit was lifted in a scratch copy of the stitch script to see the
rest of the flow, which gave 64 chains of at most 458, and the floorplan check then fails every
chain. The RTL needs at least 74 scan ports, and 81 with the plan's 10% spare.

Failing paths
-------------

The worst path runs from the window registers of the configuration unit at the centre to the send
buffer of DMA ingress 0 at the west edge::

   u_config.window_base[125] -> 180 ps of wire and fan-out -> 20-cell ripple compare
   -> u_ingress_dma0.send_entry[0][44]      arrival 1034.9 ps, required 850.5 ps

The window check compares 46-bit bounds in a chain of OA332 cells after a long wire. The
synthesis estimate put the worst path on the log port output (u_flush.log_valid), which only
counts there because the estimate adds the clock tree's latency to port paths.

Equivalence
-----------

The first job ended without an answer (exit 2, registers without partner). It lacked the key
``clock_gates: as_enables`` that the synthesis hints ask for, and compared register by register
while the reference holds x where the RTL reads past the end of its 3-, 5- and 14-entry arrays.
With the key, mode ``replace`` and ``golden_x: dont_care`` the same placed netlist was proved
equal to the RTL (exit 0).

Clock gates
-----------

Synthesis ties the test enable of the 4,307 gates that it infers low. In shift mode those gates
would stay shut for idle registers and break the chains. The scan step now puts every gate's SE
on ``scan_en``, and the floorplan check, run again on this placement, fails on all 4,307 gates.

What was not run
----------------

Clock tree, routing, hold, DRC and the sign-off timing checks.
