s13: whole sign-off of the r18 layout, SIGNOFF PASS
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 16cbadd, which built the layout r18
(run record r18) in an empty build folder on 8 threads in about 5 minutes, and then ran the command
(version 1.6d) from 01:36 to 02:46, 70 minutes, with the continuous-integration run of the same commit
and the DRC draws of seeds 2 and 3 beside it. It ended::

   SIGNOFF PASS dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

   PASS  slack        36 of 36 items passed, 1049 s
           setup/func/SS 0.01966 ns (at least 0), u_ingress_dma1.input_read_index$_DFFE_PP_/QN to u_ingress_dma1.send_entry_bank[3]$_DFFE_PP_/D
           hold/func/FF 0.003153 ns (at least 0), u_req_xbar.slice[1].slot[4][55]$_DFFE_PP_/QN to u_bank[1].bank.fifo_entry[0][55]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed, 3326 s
           drop/VDD: 2.2381 % (at most 3), 15.7 mV at clkbuf_leaf_137_clock_root17635 (114.696, 156.33)
           drop/VSS: 2.2556 % (at most 3), 15.8 mV at clkbuf_leaf_147_clock_root17635 (113.778, 156.06)
   PASS  clocks       10 of 10 items passed, 3596 s
           port_skew/func/SS/core_clk: 0.02541 ns (at most 0.04545), u_ingress_dma3.input_desc[120]$_DFFE_PP_/CLK at 0.5257, mean 0.5511; 0 of 1554 port registers over
           slew/func/TT: 46.26 ps (at most 60), u_bank[4].bank.wb_old_bitmap[7]$_DFF_P_/CLK; 0 of 25473 pins over
   PASS  gatesim      24 of 24 items passed, 3287 s
   PASS  coverage     3 of 3 items passed, 1170 s
           lines 100 % (850 of 850), branches 99.235 % (389 of 392)
   PASS  mutants      2 of 2 items passed, 4206 s
           all: 96.667 % (at least 85), 29 of 30 caught; control: 100 % (at least 70), 20 of 20 caught
           note: survivor 11 (all): rtl/dte_clock_gate.sv:9: u_ack_xbar.slice[0].u_gate.test_enable inverted at pin SE of u_ack_xbar.slice[10].u_gate.u_icg
   PASS  power        3 of 3 items passed, 2446 s
           total: 112.9 mW on the run test=workload, mode func, corner TT (60.9 mW of it in the macros)
   PASS  drc          3 of 3 items passed, 4181 s
           note: the deck ran on 125 of the die's 625 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - s11 (r14)
     - s13 (r18)
   * - setup slack, func, SS
     - +33.1 ps
     - +19.7 ps (a DMA ingress input read index to a send entry)
   * - hold slack, FF
     - +6.0 ps
     - +3.2 ps (a request crossbar slot to a bank FIFO entry)
   * - port skew, SS
     - 27.4 ps
     - 25.4 ps
   * - clock slew at registers, TT
     - 47.5 ps
     - 46.3 ps
   * - static IR drop, VDD / VSS
     - 2.51% / 2.31%
     - 2.24% / 2.26%
   * - power on the workload, TT, with the macros
     - 115.0 mW
     - 112.9 mW
   * - wire (the command's figure)
     - 1.323 m
     - 1.228 m
   * - synthesized cells
     - 76,412
     - 76,619

The worst hold path runs from a request crossbar slot, behind the crossbar's branch gate, to bank 1's
input FIFO, behind group 0's branch gate. It is a path between two branches whose gates and extra
levels are not common to both ends, which is the class of hold path that the branch gates were expected
to cost, and it has 3.2 ps in hand.

The record renews ``runs/signoff.csv``, the reference of the release run.
