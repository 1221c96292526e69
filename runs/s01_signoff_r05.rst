s01: whole sign-off of the r05 layout
=====================================

The whole sign-off (``signoff run signoff/dte.toml -D layout=snap_r05 -j 4``, version 1.6d) judged a
kept copy of the r05 layout (RTL bdf9ec9, flow 3ad88de) in 81 minutes. It ended SIGNOFF FAIL with
23 checks passed. Timing, clocks, electrical rules, gate simulation, equivalence, LVS, routing,
coverage and mutants passed; the misses and their causes are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Next step
   * - ir
     - VDD 7.48% (52.4 mV at 116.7, 179.0), VSS 9.26% (64.8 mV at 103.5, 188.5), limit 3%
     - power grid too weak for 107 mW on 0.058 mm2, and VSS fed at half as many points as VDD
     - a stronger grid and an even feed-point list (run record of the power grid)
   * - drc
     - 74 of M7.W.2 (M7 wider than 640 nm), 1,002 of V6.S.1-2-3 (V6 closer than 45 nm), near (172, 121)
     - the M6 to M9 via stacks of the power grid: their M7 landing pads and V6 arrays
     - a -cut_pitch on that connection and narrower stacks, with the grid fix
   * - bench
     - the two open rows of the bench no longer matched a failure
     - the bench had been brought to the revised interface specification while the run went on
     - rows removed; bench, coverage and mutants pass on the committed bench
   * - structure
     - 8 constant outputs, ``*_ack_data[3]``
     - the reserved status bit, 0 by definition
     - listed under [[allow]]; the check passes (lead-rtl run)
   * - rtl
     - could not run: its Yosys was killed for memory (exit -9) while another run shared the machine
     - machine load
     - run alone (lead-rtl run)
   * - record
     - runs/signoff.csv had no row
     - first whole run
     - record a run once the layout is final

Figures of the run: setup slack 30.0 ps and hold slack 3.4 ps over both modes and all corners,
power 106.8 mW at TT on the workload, lookups per cycle 6.995, worst acknowledge latency 9 cycles,
69,852 synthesized cells, 16,502 um2 of cells, 1.006 m of signal wire. Mutants: 29 of 30 caught over
all modules and 17 of 20 in control logic. Survivor 10 inverts a clock gate's test enable (the gate
stays open, invisible at the pins); 93, 105 and 109 change how the sweep competes with lookups, which
the interface bounds nowhere. The proof that would set some aside was killed for memory.

Lines from the report::

   FAIL  ir           0 of 2 items passed, 2796 s
           fail drop/VDD: 7.4797 % (at most 3), 52.4 mV at clkbuf_leaf_171_clock_root13831 (116.694, 179.01)
           fail drop/VSS: 9.2563 % (at most 3), 64.8 mV at clkbuf_3_5__f__025873_ (103.518, 188.46)
   FAIL  drc          3 of 5 items passed, 4884 s
           fail rule/M7.W.2: 74 of 'Max. horizontal width of M7 : 640nm' ...
           fail rule/V6.S.1-2-3: 1002 of 'Min. spacing between V6 : 45nm' ...
   PASS  slack        36 of 36 items passed, 1161 s
   PASS  clocks       10 of 10 items passed, 4482 s
   PASS  gatesim      24 of 24 items passed, 3677 s
