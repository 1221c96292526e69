s05: whole sign-off of the r11 layout, every check passes but one that was killed
=================================================================================

``make BUILD=build/s05 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` judged the layout r11 (RTL of
c05b0e7, flow of 98d3e8a, bench of 80b6988 and b5fbb46 as committed at 22:17). It took 102 minutes and
ended::

   SIGNOFF FAIL dte (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ERROR rtl          0 of 1 items passed, 472 s
           error run: read_slang: yosys exited with -9: no output; ...

The ``rtl`` check did not judge the design. Its netlist reader was killed by the kernel for lack of
memory (``Out of memory: Killed process ... (yosys.bin) ... anon-rss:14557876kB``), because hand-off
reports, two further DRC draws and a CI trial ran beside the sign-off on the same machine. The same
shortage stopped the equivalence attempt on the surviving mutant. The check had passed on r10 in s04
(``PASS rtl 6 of 6``), and r11 differs from r10 only by the four nets of the ECO round. A whole run
with nothing beside it follows (s06).

Every other check passed. Lines from the report::

   PASS  electrical   13 of 13 items passed, 988 s
   PASS  slack        36 of 36 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 2611 s
           pass drop/VDD: 1.3633 % (at most 3), 9.54 mV at clkbuf_leaf_0__027207_ (93.366, 147.69)
           pass drop/VSS: 1.3573 % (at most 3), 9.5 mV at clockgate$_3215 (75.6, 133.92)
   PASS  gatesim      24 of 24 items passed, 2790 s
   PASS  drc          3 of 3 items passed, 3177 s
           note: the deck ran on 125 of the die's 625 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3192 s
           pass all: 96.667 % (at least 85), 29 of 30 caught
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  clocks       10 of 10 items passed, 6135 s
           pass port_skew/func/SS/core_clk: 0.031919 ns (at most 0.04545); 0 of 1548 port registers over
           pass slew/func/TT: 47.036 ps (at most 60); 0 of 25467 pins over
   PASS  goals        3 of 3 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - s03 (r09, no groups)
     - s05 (r11)
   * - worst setup slack (func, SS)
     - +31.2 ps
     - +21.6 ps
   * - worst hold slack (FF, both modes)
     - +8.7 ps
     - +5.6 ps
   * - slew at SS
     - pass
     - pass (s04 on r10: 34 pins over)
   * - static IR drop, VDD and VSS
     - 1.44% and 1.38%
     - 1.36% and 1.36%
   * - power on the workload, TT
     - 106.5 mW
     - 106.9 mW (macros included)
   * - lookups a cycle (bench ``workload``)
     - 6.995
     - 7.000
   * - acknowledge latency, worst uncontended
     - 9 (8 quiet)
     - 9 (8 quiet)
   * - line and branch coverage
     - 100% and 99.4%
     - 100% and 99.2%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - synthesized cells, registers
     - 69,852, 24,146
     - 76,412, 25,467

The survivor is again the inverted test enable of one acknowledge crossbar clock gate, which the
project's clock-gate check catches. The run wrote its figures to ``runs/signoff.csv``, but a failed run
is no record to keep, so that file was left as committed.

A second whole run on r11 (s06, ``SIGNOFF_JOBS=10``, nothing else on the machine) lost the same check
the same way after 330 s. With ten jobs the ``rtl`` check's reader (14.5 GB) and the equivalence proof's
reader (16 GB) run at once beside the command itself, which is more than the machine's 47 GB. s06 was
stopped, and the next whole run uses four jobs, as s03 did.

Further DRC draws on the same GDS, each a run of its own with 2 cores
(``signoff run signoff/dte.toml --only drc --seed N -D build=build/s05 --out build/s05/signoff/drc_seedN``),
passed with seeds 2 and 3. Each draw takes 125 of the die's 625 windows, and draws may overlap, so the
three draws checked at most 375 windows. The rest of the die was not checked by the deck.

The run with four jobs (s07) passed design, placement, structure, grid, crossings, LVS and the
equivalence proof, and was then stopped after 27 minutes, when the kernel killed the command itself
(22.9 GB) while the ``rtl`` check's reader held 16 GB. A whole run of this design does not fit the
machine's memory whenever those two meet, which was luck in s04 and did not happen in three runs on r11.
``signoff/pending`` lists the check under a ``tool:`` reason, and the check is run alone on r11
(``signoff run signoff/dte.toml --only rtl -D build=build/s05 --out build/s05/signoff/rtl_only``) as its
stand-in.

The stand-in passed on r11 in 21 minutes, with nothing else that needed much memory beside it::

   PASS  rtl          6 of 6 items passed
   SIGNOFF PARTIAL dte (not signed off): 1 passed; not run: lock, design, bench, ...
