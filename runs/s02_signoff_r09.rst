s02: whole sign-off of the r09 layout
=====================================

The whole sign-off (``signoff run signoff/dte.toml --record -j 4``, version 1.6d) judged the r09
layout (RTL bdf9ec9, flow 48db4db, the configuration of fb5fb74) in 103 minutes. It ended
SIGNOFF FAIL with 21 checks passed. The r05 failures are gone: DRC passes on the 10 um grid, and no
check found a fault in the design. The seven checks that failed could not finish.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Next step
   * - gatesim, power, ir
     - could not run: the simulator build of the final netlist ended on signal 15
     - the signal was meant for a scratch simulator build of another job on the machine and reached
       every simulator process
     - run again with nothing else building (s03)
   * - clocks, sdc, constrained, exceptions
     - could not run: the func mode's audit at SS had not finished after 60 minutes
     - the audit is single-threaded and shared the machine with three other jobs; the shift mode's
       audit ended after 59 minutes and the func mode's had listed 1,385 of its port registers
     - ``patience = 6`` in the configuration (s03)

Figures of the run::

   PASS  slack        36 of 36 items passed, 2182 s
   PASS  drc          3 of 3 items passed, 5952 s
           note: the deck ran on 125 of the die's 625 windows; --seed draws others
           note: 52307 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6192 s
   SIGNOFF FAIL dte (not signed off): 21 passed; failed: gatesim, power, ir, clocks, sdc, constrained,
   exceptions

Setup slack is +31.2 ps and hold slack +8.7 ps over both modes and all corners. Lookups a cycle are
6.995 and the worst acknowledge latency 9 cycles (8 without a sweep and 8 after the idle run). Cell
area is 16,202 um2 and signal wire 1.010 m. DRC, LVS, routing, grid, placement, macros, equivalence,
the RTL match, structure, crossings, bench, coverage, mutants and goals passed. Survivors of the
mutants are those of s01 (10, 93, 105 and 109, see the verification plan, Mutants). The figures were
written to ``runs/signoff.csv``.
