s14: release run of r18, SIGNOFF PASS
=====================================

``signoff run signoff/dte.toml --release -j 4`` (version 1.6d) ran in a fresh clone of de48ca4, after
``make final handoff`` had rebuilt r18 in an empty build folder on 8 threads. The rebuilt DEF and
netlist are byte for byte those of s13; the GDS has the same size, and 1,896 of its bytes differ, the
first at offset 18 in the library header's date (the rest was not compared). The run went from 03:04 to
04:22 (78 minutes), beside the report generation of s13 and the DRC draw of seed 4, and ended::

   SIGNOFF PASS dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures that s13 wrote into ``runs/signoff.csv`` and passed 25 of 25 items.

Lines from the report::

   PASS  slack        36 of 36 items passed, 1450 s
   PASS  clocks       10 of 10 items passed, 4153 s
   PASS  gatesim      24 of 24 items passed, 3898 s
   PASS  drc          3 of 3 items passed, 4745 s
   PASS  mutants      2 of 2 items passed, 4792 s
           note: survivor 11 (all): rtl/dte_clock_gate.sv:9: u_ack_xbar.slice[0].u_gate.test_enable inverted at pin SE of u_ack_xbar.slice[10].u_gate.u_icg
   PASS  record       25 of 25 items passed, 0 s

The own checks were not run again on this build, since its layout is that of s13.

DRC draws
---------

The sign-off DRC deck runs on 125 of the die's 625 windows in each draw. On r18 these draws passed:

.. list-table::
   :header-rows: 1

   * - Draw
     - Run
     - Result
   * - default
     - s13 and s14
     - pass, 3 of 3 items
   * - ``--seed 2``
     - ``signoff run signoff/dte.toml --only drc --seed 2 -j 2`` on s13's build
     - pass, 3 of 3 items, 2295 s
   * - ``--seed 3``
     - the same with seed 3
     - pass, 3 of 3 items, 2510 s
   * - ``--seed 4``
     - the same with seed 4
     - pass, 3 of 3 items, 2551 s

So at most 500 of the 625 windows were checked, fewer where draws overlap, and the rest were not.
