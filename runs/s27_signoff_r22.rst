s27: whole sign-off of r22 for release 1.8, SIGNOFF PASS
========================================================

Release 1.8 changes the interface specification's definition of a contended write, the documents that
give the acknowledge latency at the log-port share, and the bench probe ``make bench-log-share``, which
gains draws with hits mixed in (run record p03). The RTL, constraints and flow are those of release 1.5.
``make signoff SIGNOFF_ARGS=--record LAYOUT_CORES=8 SIGNOFF_JOBS=8`` ran in a fresh clone of 039956f,
with the 32 GB swap file in place, and ``make final`` rebuilt the layout with the DEF of r22 byte for
byte (MD5 8c9393ec3cd6e5e9447121e131167d4d).

The run started at 01:44 and the layout was built by 01:48. The command (version 1.6d) ran from about
01:49 to 02:56, beside scratch bench runs on up to 6 threads for its first 20 minutes. It ended::

   PASS  exceptions   3 of 3 items passed, 3985 s
   PASS  clocks       10 of 10 items passed, 3988 s
   SIGNOFF PASS dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Up to 10.1 GB of swap was in use (memory log every 30 s). Every figure of the report equals s20's (run
record s20): setup +25.8 ps at SS, hold +3.7 ps at FF, clock slew 48.4 ps at TT, port skew 25.2 ps
(functional mode, SS), IR drop 2.27% and 2.23%, 117.1 mW on the workload, 7.0 lookups a cycle, latency
9 cycles, gate-level bench 24 of 24, coverage 100% and 99.5%, mutants 29 of 30 and 20 of 20 (survivor
11, control mutant 107 set aside and redrawn). The record it wrote left ``runs/signoff.csv`` unchanged.
The DRC deck ran on its default draw of 125 of the 625 windows, and the other windows were not checked.

The project's checks at the end of ``make signoff`` passed with the same figures as on s20::

   CHECK xprop PASS
   CHECK slvt PASS 12.28%
   CHECK latency PASS 9
   CHECK idle_power PASS 8.1%
   CHECK scan PASS longest=354
   CHECK clock_tree PASS skew=544.5ps
   check_floorplan: all rules hold
   bench-gates: 0 failed

``make signoff`` exited with 0 at about 03:19. ``make bench-log-share`` is outside the sign-off and ran
separately (run record p03).
