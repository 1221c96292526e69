s18: whole sign-off of the r21 layout, SIGNOFF PASS
===================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of 74febd3, which built the
layout r21 (run record r21) in an empty build folder on 8 threads in about 10 minutes, and then ran the
command (version 1.6d) from about 01:37 to 02:25, 51 minutes, with nothing else beside it. It ended::

   SIGNOFF PASS dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

   slack setup/func/SS 0.021374 ns (at least 0), dma0_req_desc[61] to u_ingress_dma0.accepted_member$_SDFF_PP0_/D
   slack hold/func/FF 0.006291 ns (at least 0), u_bank[4].bank.wb_old_bitmap[22]$_DFF_P_/QN to u_bank[4].bank.u_sram.u_ram/wd_in[22]
   slack setup/shift/SS 4.4293 ns (at least 0), scan_en to u_ingress_mesh2.u_gate.u_icg/SE
   clocks slew/func/TT 59.48 ps (at most 60), u_bank[4].bank.wb_tag[28]$_DFF_P_/CLK; 0 of 25454 pins over
   clocks port_skew/func/SS/core_clk 0.030981 ns (at most 0.04545); 0 of 1545 port registers over
   ir drop/VDD 2.2324 % (at most 3); drop/VSS 1.8866 %
   power total 111.3 mW on the run test=workload, mode func, corner TT
   coverage lines 100 % (851 of 851), branches 99.239 % (391 of 394)
   mutants all 96.667 % (29 of 30), control 100 % (20 of 20)
           note: survivor 11 (all): rtl/dte_clock_gate.sv:9: u_ack_xbar.slice[0].u_gate.test_enable inverted at pin SE of u_ack_xbar.slice[10].u_gate.u_icg
   drc pass, 125 of the die's 625 windows

.. list-table::
   :header-rows: 1

   * - Figure
     - s15 (r19)
     - s17 (r20)
     - s18 (r21)
   * - setup slack, func, SS
     - +32.0 ps
     - +23.7 ps
     - +21.4 ps (``dma0_req_desc[61]`` to a DMA ingress register)
   * - hold slack, FF
     - +7.8 ps
     - +6.3 ps
     - +6.3 ps (bank 4's write-back register to its SRAM's write data)
   * - setup of ``scan_en``, shift, SS
     - (not timed)
     - +4.43 ns
     - +4.43 ns
   * - clock slew at registers, TT
     - 31.4 ps
     - 79.4 ps (fail)
     - 59.5 ps
   * - port skew, worst corner
     - 31.6 ps (TT)
     - 33.7 ps (SS)
     - 31.0 ps (SS)
   * - static IR drop, VDD / VSS
     - 2.13% / 2.15%
     - 2.23% / 1.89%
     - 2.23% / 1.89%
   * - power on the workload, TT, with the macros
     - 112.8 mW
     - 111.3 mW
     - 111.3 mW

The clock slew at bank 4's ``wb_tag[28]`` is 59.48 ps, as on r20, 0.5 ps under the limit. The
``scan_en`` paths are timed in the shift mode for the first time; their worst hold is not among the
worst five paths of the shift mode at any corner, and the ECO round's own figure is +17.6 ps at FF.
The DRC deck ran on the default draw only, and the other 500 windows were not checked on r21.

The record renews ``runs/signoff.csv``, the reference of the release run.
