s20: whole sign-off of the r22 layout, SIGNOFF PASS
===================================================

``make signoff SIGNOFF_ARGS=--record LAYOUT_CORES=8 SIGNOFF_JOBS=8`` ran in a fresh clone of dde3adf,
whose layout r22 (run record r22) had been built there by ``make final`` on 8 threads in about 11
minutes, so ``make signoff`` found it up to date. The command (version 1.6d) ran from 05:33 to 06:55,
82 minutes, beside scratch simulations of the bench on 3 to 6 threads. It ended::

   SIGNOFF PASS dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

   slack setup/func/SS 0.02577 ns (at least 0), dma2_req_valid to u_ingress_dma2.accepted_member$_DFF_P_/D
   slack hold/func/FF 0.00366 ns (at least 0), u_bank[5].bank.wb_tag[23]$_DFF_P_/QN to u_bank[5].bank.u_sram.u_ram/wd_in[87]
   slack setup/shift/SS 4.4549 ns (at least 0), scan_en to clockgate$_784/SE
   clocks slew/func/TT 48.355 ps (at most 60), u_bank[0].bank.wb_old_bitmap[60]$_DFF_P_/CLK; 0 of 25480 pins over
   clocks port_skew/func/SS/core_clk 0.025214 ns (at most 0.04545); 0 of 1554 port registers over
   ir drop/VDD 2.27 % (at most 3); drop/VSS 2.2321 %
   power total 117.1 mW on the run test=workload, mode func, corner TT
   coverage lines 100 % (854 of 854), branches 99.495 % (394 of 396)
   mutants all 96.667 % (29 of 30), control 100 % (20 of 20)
           note: survivor 11 (all): rtl/dte_clock_gate.sv:9: u_ack_xbar.slice[0].u_gate.test_enable inverted at pin SE of u_ack_xbar.slice[10].u_gate.u_icg
   drc pass, 125 of the die's 625 windows

.. list-table::
   :header-rows: 1

   * - Figure
     - s18 (r21)
     - s20 (r22)
   * - setup slack, func, SS
     - +21.4 ps
     - +25.8 ps (``dma2_req_valid`` to a DMA ingress register)
   * - hold slack, FF
     - +6.3 ps
     - +3.7 ps (bank 5's write-back register to its SRAM's write data)
   * - setup of ``scan_en``, shift, SS
     - +4.43 ns
     - +4.45 ns
   * - clock slew at registers, TT
     - 59.5 ps
     - 48.4 ps
   * - port skew, func, SS
     - 31.0 ps
     - 25.2 ps
   * - static IR drop, VDD / VSS
     - 2.23% / 1.89%
     - 2.27% / 2.23%
   * - power on the workload, TT, with the macros
     - 111.3 mW
     - 117.1 mW
   * - clock power in that figure
     - 21.8 mW
     - 27.3 mW
   * - synthesized cells / registers
     - 76,297 / 25,454
     - 76,657 / 25,480

The clock tree of r22 is larger than r21's
------------------------------------------

The tree builder made 2,518 clock buffers against 1,711 on r21 (path depth 11 to 14 against 9 to 12),
with the same settings. The mean clock arrival at the registers rose from 573.1 to 604.9 ps at SS (412.4
to 439.1 ps at TT, the project's clock tree check on the flow's extraction). The latest branch below the
crossbar gate has one more buffer level above and one more below its slice gate: the latest crossbar
register at TT is clocked at 456.5 ps through 9 tree cells after the branch gate, against 425.6 ps through
7 on r21. The crossbar slices' registers lie wider apart on r22 (the middle 80% of slice 7 spans 122 um in
x against 80 um on r21). The builder balances every branch to one insertion delay, so the bank groups and
the south spine were padded to the later crossbar: most of the new buffers are leaf buffers in front of
fine clock gates (1,160 against 650), and in bank 10, for example, 77 buffers drive its 107 fine gates
against 18 on r21. Clock power on the workload rose by 5.5 mW, and with it the standard-cell power at full
load (project check below). The placement change that widened the slices was not traced further, and no
change to the tree was tried.

The project's checks at the end of ``make signoff`` pass (``doc/checks.rst``, Results): idle power 8.1%
(4.43 of 54.46 mW), so the idle share meets its limit of 15% and release 1.2's aim of 10%, but the
standard-cell power at full load, 54.46 mW against 48.77 mW on r21, is over release 1.2's aim of no more
than release 1.1's 52.85 mW.

The hold slack at FF fell to +3.7 ps, again on a bank's write-back register into its SRAM's write data,
where the SRAM clock leads the bank's registers by design. The DRC deck ran on the default draw only, and
the other 500 windows were not checked on r22.

The record renews ``runs/signoff.csv``, the reference of the release run.
