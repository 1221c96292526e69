r13 and r14: late port registers moved up the clock tree
========================================================

Sign-off s10 failed r12 on one port register of the DMA ingress clocked 59.8 ps after the mean of the
registers at SS, over the 45.5 ps limit (``runs/s10_signoff_r12.rst``). Its clock passes the ingress's
coarse gate, two buffers of the gated tree and a fine clock gate. The fix moves the fine gate (or the
register, where no gate drives it) up to the net one clock buffer nearer the root, which carries the
same gated clock, so the logic is unchanged. ``flow/port_clocks.tcl`` finds the port registers the way
sign-off counts them (1,548, the start points of paths to outputs and the end points of paths from
inputs) and the mean arrival over all 25,482 register clock pins.

r13 (flow of f9cdb29) did the moves only in the ECO round on the routed layout. The round found 6 port
registers over 30 ps after its mean and moved each gate up one buffer, but it timed them on parasitics
that no longer matched the moved pins. After the nets were routed again the flow's final report read
hold at -0.3 ps at FF, and s10 had read fast-corner hold 6.4 ps worse than that report. r13 was not
signed off.

r14 (flow of 7ef5834, a fresh clone in an empty build folder, 8 threads, about 5 minutes) does the moves
right after the clock tree, within 25 ps of the mean on placement parasitics, before the repair that
follows the tree, and keeps the ECO round's check as a guard at 30 ps. The ECO round also keeps 12 ps
of hold in hand instead of 6. The tree's step moved 7 gates one buffer each::

   [INFO FLW-0946] mean clock arrival 480.8 ps at 25482 registers, 7 of 1548 port registers over 25 ps after it
   [INFO FLW-0947] u_ingress_dma0.send_entry_bank[3]$_DFFE_PP_ clocked at 483.0 ps after 1 moves

and the ECO round one more::

   [INFO FLW-0946] mean clock arrival 491.8 ps at 25482 registers, 1 of 1548 port registers over 30 ps after it
   [INFO FLW-0947] u_ingress_dma2.store_count[3]$_DFF_P_ clocked at 494.2 ps after 1 moves
   [INFO FLW-0943] after the repair, fast: setup 223.5 ps, hold 12.1 ps
   [INFO FLW-0942] 179 nets routed again

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
     - r14
   * - setup slack at SS, flow's final report
     - +17.9 ps
     - +3.3 ps
     - +18.4 ps
   * - hold slack at FF, flow's final report
     - +6.7 ps
     - -0.3 ps
     - +12.1 ps
   * - port registers over the ECO's bound (30 ps)
     - 7 (not checked then)
     - 6 moved in the ECO
     - 7 moved after the tree, 1 in the ECO
   * - hold buffers
     - 6,836
     -
     - 6,637
   * - cells after routing (with taps)
     - 106,042
     -
     - 106,055
   * - global route overflow
     - 2,440 tracks on 2,348 gcell edges
     -
     - 2,270 tracks on 2,216 gcell edges
   * - router violations
     - 0
     -
     - 0

The placement of r14 is that of r12 up to the clock tree, so the units stand where r12 put them. The
whole sign-off s11 judges r14.
