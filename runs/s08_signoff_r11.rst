s08: whole sign-off of the r11 layout, SIGNOFF PASS
====================================================

``make BUILD=build/s05 SIGNOFF_DIR=build/s05/signoff/s08 signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``
judged the final layout r11 (RTL of c05b0e7, flow of 98d3e8a, bench of 80b6988 and b5fbb46; the
checkout at commit 7c131d0, with nothing uncommitted but the open-items file, see below). The layout
is the one of s05, built in a clean build folder; ``make final handoff`` had nothing to do. The command
(version 1.6d) ran from 01:39 to 03:49 (130 minutes) with nothing else on the machine but one DRC draw
(seed 4, below), and ended::

   SIGNOFF PASS dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three runs before it on r11 (s05, s06, s07) each lost the ``rtl`` check or the command itself to the
kernel's out-of-memory killer: the check's netlist reader (up to 19.9 GB in this run) and the command's
own process (23.3 GB) need more than the machine's 47 GB when they meet. For s08 the machine was given
a swap file of 32 GB; the memory log of the run (available memory and swap every 20 s) shows at least
7.9 GB available throughout and no page of swap used, so the run did not need it, and no
setting of the design or of the command was changed. The ``rtl`` check passed (6 of 6 items, 4,325 s).

The open-items file still listed ``dte:rtl`` under a ``tool:`` reason when the run started; the check's
note says that nothing fails under that row. The row is removed with this record, and
``signoff/pending`` is empty.

Lines from the report::

   PASS  rtl          6 of 6 items passed, 4325 s
   PASS  slack        36 of 36 items passed, 1395 s
   PASS  ir           2 of 2 items passed, 5229 s
           pass drop/VDD: 1.3633 % (at most 3), 9.54 mV at clkbuf_leaf_0__027207_ (93.366, 147.69)
           pass drop/VSS: 1.3573 % (at most 3), 9.5 mV at clockgate$_3215 (75.6, 133.92)
   PASS  gatesim      24 of 24 items passed, 6051 s
   PASS  clocks       10 of 10 items passed, 7268 s
           pass port_skew/func/SS/core_clk: 0.031919 ns (at most 0.04545); 0 of 1548 port registers over
           pass slew/func/TT: 47.036 ps (at most 60); 0 of 25467 pins over
   PASS  drc          3 of 3 items passed, 7664 s
           note: the deck ran on 125 of the die's 625 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 7768 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        3 of 3 items passed, 0 s

Every figure equals the one of s05 on the same layout: setup slack +21.6 ps (func, SS), hold slack
+5.6 ps (FF, both modes), IR drop 1.36% on each rail, clock slew 47.0 ps (TT), port skew 31.9 ps (SS),
power 106.9 mW on the workload (TT, SRAMs included), lookups 7.000 a cycle, acknowledge latency 9 cycles
(8 without a sweep step, 8 after idle), line and branch coverage 100% and 99.2%, 76,412 cells after
synthesis. The survivor among the mutants is again the inverted test enable of one acknowledge crossbar
clock gate, which the project's clock-gate check (``make bench-gates``) catches; unlike s05, the
command's equivalence attempt on it finished and did not prove it equivalent.

The run wrote its 23 figures to ``runs/signoff.csv``, which is committed with this record and is the
reference of the release run.

DRC: a fourth draw
------------------

``signoff run signoff/dte.toml --only drc --seed 4 -j 2 -D build=build/s05 --out build/s05/signoff/drc_seed4``
ran beside s08 (4,451 s) and passed, 0 violations (50,952 markers in the 14 rules that stock blocks
break too, not judged). With s05 (the same default draw as s08) and seeds 2 and 3, four draws of 125 of
the die's 625 windows have passed on r11. Draws may overlap, so at most 500 windows were checked; the
rest of the die was not checked by the deck.
