s17: whole sign-off of the r20 layout, SIGNOFF FAIL on one clock pin's slew
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 24df4a0, which built the layout r20
(run record r20) in an empty build folder on 8 threads in about 10 minutes, and then ran the command
(version 1.6d) from about 23:49 to 01:07, 78 minutes, with the continuous-integration run of the same
commit and, for its last 40 minutes, the DRC draws of seeds 2 and 3 beside it. It ended::

   SIGNOFF FAIL dte (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing item, in both modes::

   FAIL  clocks       8 of 10 items passed, 4344 s
           fail slew/func/TT: 79.36 ps (at most 60), u_bank[7].bank.epoch_local[3]$_DFF_P_/CLK; 1 of 25454 pins over

The register's clock net is the leaf ``clknet_leaf_4__027171_`` of bank 7's gated tree, a BUFx12 at
(124.5, 40.2 um) with 15 loads and 195 um of wire. The SRAM clock buffer of bank 7's macro, at (35.2,
85.6 um), had taken that leaf as its tap, because the tap is chosen by arrival alone and this leaf's
arrival was nearest the aim. The 90 um of wire to the buffer slowed the edge at the leaf's farthest
register. Every bank's SRAM stands 10 to 180 um from its bank's tree (the macros are at the die's north
and south edges), and two other SRAM buffers had also taken leaf nets, without a pin over the limit.
The project's clock tree check at FF read the same register as the largest clock slew at a flop
(70.4 ps).

Two changes of the SRAM clock taps were tried and dropped, each judged by the project's clock tree
check at TT on the layout's own extraction, which read the failing pin of r20 at 80.0 ps (sign-off
79.4 ps):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change in the clock tree stage
     - Result
   * - t21
     - SRAM clock buffers tap only trunk nets of their bank's tree
     - the wire moved onto the trunks: 224 ps of clock slew at bank 7's registers, 444 ps of skew
   * - t22
     - the buffer stands at its tap's driver and drives the wire to the macro alone
     - SRAM clocks up to 124 ps off their aim, setup -82.3 ps at the slow corner after the ECO round

The fix (74febd3) leaves the tree as it is and lets the ECO round move a register whose clock slew at
its slow corner is over 77 ps (60 ps at TT, scaled by the 1.28 that r20 shows between TT and SS) onto
the nearest clock buffer of its own net. On r20 that is the one register above; the next reads
76.6 ps. The layout r21 and the sign-off run s18 follow from it.

Every other check passed. Lines from the report::

   slack setup/func/SS 0.023692 ns (at least 0), dma0_req_desc[61] to u_ingress_dma0.accepted_member$_SDFF_PP0_/D
   slack hold/func/FF 0.006291 ns (at least 0), u_bank[4].bank.wb_old_bitmap[22]$_DFF_P_/QN to u_bank[4].bank.u_sram.u_ram/wd_in[22]
   slack setup/shift/SS 4.4316 ns (at least 0), scan_en to u_ingress_mesh2.u_gate.u_icg/SE
   clocks port_skew/func/SS/core_clk 0.033662 ns (at most 0.04545); 0 of 1545 port registers over
   ir drop/VDD 2.2326 % (at most 3); drop/VSS 1.8866 %
   power total 111.3 mW on the run test=workload, mode func, corner TT
   coverage lines 100 % (851 of 851), branches 99.239 % (391 of 394)
   mutants all 96.667 % (29 of 30), control 100 % (20 of 20); survivor 11 as before
   drc pass, 125 of the die's 625 windows

The DRC draws of seeds 2 and 3 on this GDS were stopped once the layout was to change, and give no
result.
