s25: whole sign-off of r22 for release 1.7, SIGNOFF PASS
========================================================

Release 1.7 adds a bench case and its fault case to continuous integration (``make bench-resume`` and
``make bench-resume-fault``, verification plan, Same-cycle groups). The RTL, constraints and flow are
those of release 1.5. ``make signoff SIGNOFF_ARGS=--record LAYOUT_CORES=8 SIGNOFF_JOBS=8`` ran twice,
each time in a fresh clone of 7014943, and each time ``make final`` rebuilt the layout with the DEF of
r22 byte for byte.

The first run (s24, from about 19:03 to 20:36) failed one check. The machine was new and had no swap
file, and the kernel stopped the ``rtl`` check's reader while the other checks ran beside it::

   ERROR rtl          0 of 1 items passed, 296 s
           error run: read_slang: yosys exited with -9: no output
   Out of memory: Killed process 18504 (yosys.bin) total-vm:17773804kB, anon-rss:15543304kB
   SIGNOFF FAIL dte (not signed off): 27 passed; failed: rtl

Every other check passed with the figures of s20, and so did the project's checks. A swap file of 32 GB
was then added, as on the earlier build machines (run record s08).

The second run (s25) started at 20:29. The layout was built by 20:34, and the command (version 1.6d)
ran from about 20:35 to 21:46 with nothing else on the machine. It ended::

   PASS  rtl          6 of 6 items passed, 1447 s
   SIGNOFF PASS dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Available memory fell to 124 MB at 20:42, and up to 11.2 GB of swap was in use (memory log every 30 s),
so the run needed the swap file. Every figure of the report equals s20's (run record s20): setup
+25.8 ps at SS, hold +3.7 ps at FF, clock slew 48.4 ps at TT, port skew 25.2 ps, IR drop 2.27% and
2.23%, 117.1 mW on the workload, 7.0 lookups a cycle, latency 9 cycles, gate-level bench 24 of 24,
coverage 100% and 99.5%, mutants 29 of 30 and 20 of 20 (survivor 11, control mutant 107 set aside and
redrawn). The record it wrote left ``runs/signoff.csv`` unchanged. The DRC deck ran on its default draw
of 125 of the 625 windows, and the other windows were not checked.

The project's checks at the end of ``make signoff`` passed with the same figures as on s20::

   CHECK xprop PASS
   CHECK slvt PASS 12.28%
   CHECK latency PASS 9
   CHECK idle_power PASS 8.1%
   CHECK scan PASS longest=354
   CHECK clock_tree PASS skew=544.5ps
   check_floorplan: all rules hold
   bench-gates: 0 failed
