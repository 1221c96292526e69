s10: whole sign-off of the r12 layout, one port register late
=============================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` ran in a fresh clone of c468b43 with the layout r12
in its own empty build folder (version 1.6d of the command). The command took 68 minutes, with one DRC
draw (seed 2) beside it, and ended::

   SIGNOFF FAIL dte (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing item::

   fail port_skew/func/SS/core_clk: 0.059765 ns (at most 0.04545), u_ingress_dma0.send_entry_bank[3]$_DFFE_PP_/CLK at 0.5135, mean 0.4537; 1 of 1548 port registers over

The same register was 44.0 ps after the mean at TT and 35.4 ps at FF, both within the limit. Its clock
passes the DMA ingress's coarse gate, two buffers of the gated tree (57.5 ps and 57.3 ps at SS) and a
fine clock gate (54.3 ps). With the ingress spread over its region the gated tree below the coarse gate
got a second buffer level, which the tree builder did not balance against the free branches. A
timing session on the same extraction (arrivals with the late derate, mean 489.3 ps over all 25,482
register clock pins) found the same 1,548 port registers as sign-off, and 7 of them more than 30 ps
after the mean: five send-entry registers and one acknowledge buffer register of ``dma0`` and ``dma2``,
and one lookup counter of ``dma3``. The worst was this one at 555.9 ps.

Fix: the ECO round of the flow (``flow/eco.tcl``) now moves the clock gate of a late port register, or the
register itself where no gate drives it, up the tree to the net one clock buffer nearer the root, which
carries the same gated clock, at most two buffers, until the register is within 30 ps of the mean in the
ECO's own timing, and routes those nets again. The layout r13 comes from that flow.

Every other check passed, with the hold margin thin at the fast corner::

   PASS  rtl          6 of 6 items passed, 1103 s
   PASS  slack        36 of 36 items passed, 1252 s
   PASS  ir           2 of 2 items passed, 2096 s
   PASS  gatesim      24 of 24 items passed, 3212 s
   PASS  drc          3 of 3 items passed, 4008 s
   PASS  mutants      2 of 2 items passed, 4084 s

.. list-table::
   :header-rows: 1

   * - Figure
     - s08 (r11)
     - s10 (r12)
   * - setup slack, func, SS
     - +21.6 ps
     - +20.2 ps (mesh0 input read index to its send entry's bank)
   * - hold slack, FF
     - +5.6 ps
     - +0.24 ps (``dma2_req_desc[39]`` to its input register)
   * - port skew at SS
     - 31.9 ps
     - 59.8 ps, over the 45.5 ps limit
   * - clock slew at TT
     - 47.0 ps
     - 39.8 ps
   * - static IR drop, VDD and VSS
     - 1.36% and 1.36%
     - 2.67% and 2.40%
   * - power on the workload, TT
     - 106.9 mW
     - 114.8 mW
   * - cell area
     - 17,072 um2
     - 17,967 um2
   * - wire length
     - 1.077 m
     - 1.321 m
   * - line and branch coverage
     - 100% and 99.2%
     - 100% and 99.2%
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (the survivor is again the acknowledge crossbar's clock-gate test enable)

The IR drop doubled. Its worst places lie at the top edge of the west ingress region (VDD, 18.7 mV at
31.9, 156.3 um) and of the east one (VSS, 16.8 mV at 211.3, 156.6 um), where the ingress and its gated
clock tree now stand at 55% density under the north bank groups' edge. The power rose by 7.9 mW with the
longer wires and the 5,862 added cells.

The run wrote its figures to the clone's ``runs/signoff.csv``; they are not committed, since the run
failed. The project's own checks at the end of ``make signoff`` were stopped after the four-state run
(pass), the SLVT share (12.50%, pass) and the latency run (9, pass), to free the machine for r13. The
DRC draw with seed 2 passed on r12 (0 violations, 61,190 markers in the 14 rules that stock blocks break
too), and one with seed 3 was stopped before it ended.
