s15: whole sign-off of the r19 layout, SIGNOFF PASS
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 606a18c, which built the layout r19
(run record r19) in an empty build folder on 8 threads in about 6 minutes, and then ran the command
(version 1.6d) from about 06:06 to 07:33, 87 minutes, with the continuous-integration run of the same
commit and the DRC draw of seed 2 beside it. It ended::

   SIGNOFF PASS dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

   PASS  slack        36 of 36 items passed, 1410 s
           setup/func/SS 0.031965 ns (at least 0), log_ready to u_flush.skid_valid$_DFFE_PP_/D
           hold/func/FF 0.007772 ns (at least 0), u_ingress_dma2.head_ack[4]$_DFFE_PP_/QN to u_bank[1].bank.fifo_entry[0][6]$_DFFE_PP_/SI
   PASS  ir           2 of 2 items passed, 2777 s
           drop/VDD: 2.1317 % (at most 3), 14.9 mV at clkbuf_leaf_145_clock_root17347 (116.802, 87.75)
           drop/VSS: 2.1516 % (at most 3), 15.1 mV at _110161_ (114.048, 156.06)
   PASS  clocks       10 of 10 items passed, 5218 s
           port_skew/func/TT/core_clk: 0.031601 ns (at most 0.04545), u_bank[3].bank.lookup_record_entry[1][60]$_DFFE_PP_/CLK at 0.3427, mean 0.3743; 0 of 1554 port registers over
           slew/func/TT: 31.371 ps (at most 60), u_ingress_dma0.store[8][8]$_DFFE_PP_/CLK; 0 of 25473 pins over
   PASS  gatesim      24 of 24 items passed, 3520 s
   PASS  coverage     3 of 3 items passed, 1498 s
           lines 100 % (850 of 850), branches 99.235 % (389 of 392)
   PASS  mutants      2 of 2 items passed, 5244 s
           all: 96.667 % (at least 85), 29 of 30 caught; control: 100 % (at least 70), 20 of 20 caught
           note: survivor 11 (all): rtl/dte_clock_gate.sv:9: u_ack_xbar.slice[0].u_gate.test_enable inverted at pin SE of u_ack_xbar.slice[10].u_gate.u_icg
   PASS  power        3 of 3 items passed, 2061 s
           total: 112.8 mW on the run test=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed, 5082 s
           note: the deck ran on 125 of the die's 625 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - s13 (r18)
     - s15 (r19)
   * - setup slack, func, SS
     - +19.7 ps
     - +32.0 ps (``log_ready`` to the flush unit's skid register)
   * - hold slack, FF
     - +3.2 ps
     - +7.8 ps (a DMA ingress register to bank 1's input FIFO, on the scan input)
   * - port skew, worst corner
     - 25.4 ps (SS)
     - 31.6 ps (TT)
   * - clock slew at registers, TT
     - 46.3 ps
     - 31.4 ps
   * - static IR drop, VDD / VSS
     - 2.24% / 2.26%
     - 2.13% / 2.15%
   * - power on the workload, TT, with the macros
     - 112.9 mW (60.9 in the macros)
     - 112.8 mW (60.9 in the macros)
   * - wire (the command's figure)
     - 1.228 m
     - 1.222 m

The worst hold path now runs from the free-running tree to group 0's branch, through the scan input of
a bank FIFO register. The project's clock tree check at FF on the same extraction reads +7.8 ps for the
worst path between branches, with 238 endpoints under 20 ps (r18: 272).

The record renews ``runs/signoff.csv``, the reference of the release run.

DRC draws on the same GDS, each ``signoff run signoff/dte.toml --only drc --seed N -j 2`` in the same
clone:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
   * - default (s15)
     - pass, 3 of 3 items
   * - ``--seed 2``
     - pass, 3 of 3 items, 2775 s
   * - ``--seed 3``
     - pass, 3 of 3 items, 2924 s
   * - ``--seed 4``
     - pass, 3 of 3 items, 3018 s

Each draw covers 125 of the die's 625 windows, so at most 500 were checked, fewer where draws overlap,
and the rest were not.
