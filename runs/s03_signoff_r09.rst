s03: whole sign-off of the r09 layout, SIGNOFF PASS
===================================================

``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off (version 1.6d, ``-j 4``) on the r09
layout, with the configuration of commit 5f10deb (patience 6), after s02 had left seven checks unrun. The run took about 108 minutes and ended::

   SIGNOFF PASS dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench changed while the run went on. The bench and coverage checks compiled it before the
busy-bank phase of ``harvest`` was complete, and gatesim and mutants built it with that phase, as
committed in b8e84b3. Design, bench and coverage were run again on b8e84b3 with ``--only`` (run
``bench_b8e84b3``, below), so every check has now passed on the committed bench.

Lines from the report::

   PASS  slack        36 of 36 items passed, 2668 s
   PASS  ir           2 of 2 items passed, 2893 s
           pass drop/VDD: 1.4409 % (at most 3), 10.1 mV at clkbuf_6_3__f_clock_root13831 (169.02, 82.35)
           pass drop/VSS: 1.3753 % (at most 3), 9.63 mV at clkbuf_6_3__f_clock_root13831 (169.02, 82.62)
   PASS  clocks       10 of 10 items passed, 6118 s
           pass slew/func/TT: 38.478 ps (at most 60); 0 of 24146 pins over
           pass port_skew/func/SS/core_clk: 0.020389 ns (at most 0.04545); 0 of 1509 port registers over
   PASS  drc          3 of 3 items passed, 6167 s
           note: the deck ran on 125 of the die's 625 windows; --seed draws others
           note: 52307 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6307 s
           pass all: 96.667 % (at least 85), 29 of 30 caught
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Figure
     - s02
     - s03
   * - worst setup slack (func, SS)
     - +31.2 ps
     - +31.2 ps (``u_ingress_mesh3.input_desc[8]`` to ``send_entry[1][44]``)
   * - worst hold slack (FF, both modes)
     - +8.7 ps
     - +8.7 ps (``scan_in[56]`` to a scan input in ``u_ack_xbar.slice[10]``)
   * - static IR drop, VDD and VSS
     - not run
     - 1.44% and 1.38%
   * - power on the workload, TT
     - not run
     - 106.5 mW (macros included)
   * - gate-level bench, synthesized and final netlists
     - not run
     - 24 of 24 runs, from three random starts and from all ones
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 20 of 20

Survivor 10 inverts the test enable of one clock gate, which no run at the pins can see (see the
verification plan, Mutants). DRC ran on a sample of 125 windows, a fifth of the die, as the command
does, so the rest of the die was not checked by the deck. Timing and power through the SRAMs rest on
their typical-only views and are estimates. The figures were written to ``runs/signoff.csv``.

The project's own checks then ran on the same layout with this run's TT and SS extraction (see the
table of ``doc/checks.rst``, Results).

The run ``bench_b8e84b3`` (``signoff run signoff/dte.toml --only design,bench,coverage --record``)
passed all three checks on the committed bench and added the busy-bank close figures to the record::

   SIGNOFF PARTIAL dte (not signed off): 3 passed; not applicable: record; not run: ...
   figures: ... bench_busy_close_min_cycles=1595 bench_busy_close_max_cycles=1595

A second draw of DRC windows (``signoff run signoff/dte.toml --only drc --seed 2 -j 8``) also passed on
the same layout, in 27 minutes. The two draws of 125 windows each may overlap, so together they checked
at most 250 of the die's 625 windows::

   PASS  drc          3 of 3 items passed, 1642 s
           note: the deck ran on 125 of the die's 625 windows; --seed draws others
           note: 52964 markers lie in 14 rules that stock blocks break too, and are not judged
