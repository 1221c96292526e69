s11: whole sign-off of the r14 layout, SIGNOFF PASS
====================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` ran in a fresh clone of 7ef5834 with the layout r14
built in its own empty build folder (version 1.6d of the command). ``make final handoff`` had nothing to
do. The command took 81 minutes, with the DRC draws of seeds 2 and 3 beside it, and ended::

   SIGNOFF PASS dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

   PASS  rtl          6 of 6 items passed, 1835 s
   PASS  slack        36 of 36 items passed, 1776 s
   PASS  ir           2 of 2 items passed, 3831 s
           pass drop/VDD: 2.5051 % (at most 3), 17.5 mV at clkbuf_2_1__f__027205_ (31.968, 156.33)
           pass drop/VSS: 2.3059 % (at most 3), 16.1 mV at clkbuf_2_1__f__027205_ (31.968, 156.06)
   PASS  gatesim      24 of 24 items passed, 3565 s
   PASS  clocks       10 of 10 items passed, 4400 s
           pass port_skew/func/SS/core_clk: 0.02739 ns (at most 0.04545), u_ingress_dma3.input_desc[60]$_DFFE_PP_/CLK at 0.4266, mean 0.454; 0 of 1548 port registers over
           pass slew/func/TT: 47.508 ps (at most 60), u_ingress_dma3.lookup_count[4]$_DFF_P_/CLK; 0 of 25467 pins over
   PASS  drc          3 of 3 items passed, 4766 s
   PASS  mutants      2 of 2 items passed, 4878 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Figure
     - s08 (r11)
     - s10 (r12)
     - s11 (r14)
   * - setup slack, func, SS
     - +21.6 ps
     - +20.2 ps
     - +33.1 ps (DMA ingress input read index to a send entry)
   * - hold slack, FF
     - +5.6 ps
     - +0.24 ps
     - +6.0 ps (a DMA descriptor input to its register)
   * - port skew at SS
     - 31.9 ps
     - 59.8 ps
     - 27.4 ps
   * - clock slew at TT
     - 47.0 ps
     - 39.8 ps
     - 47.5 ps
   * - static IR drop, VDD and VSS
     - 1.36% and 1.36%
     - 2.67% and 2.40%
     - 2.51% and 2.31%
   * - power on the workload, TT (macros)
     - 106.9 mW (60.8)
     - 114.8 mW (60.9)
     - 115.0 mW (60.8)
   * - cell area
     - 17,072 um2
     - 17,967 um2
     - 18,001 um2
   * - wire length
     - 1.077 m
     - 1.321 m
     - 1.323 m
   * - line and branch coverage
     - 100% and 99.2%
     - 100% and 99.2%
     - 100% and 99.2%

The survivor among the mutants is again the inverted test enable of one acknowledge crossbar clock gate,
which the project's clock-gate check catches. The worst IR drop of both rails lies at a clock buffer at
the top edge of the west ingress region, 2.5% against the limit of 3%, where r11 had 1.36%. The macro
figure of 60.8 mW holds the specification's 23.4 mW for IR analysis on top of the kit's SRAM views
(power report). The memory log (every 20 s) showed 570 MB available at its lowest and at most 1.3 GB
of the swap file used.

The run wrote its 23 figures to ``runs/signoff.csv``, which is committed with this record and is the
reference of the release run.
