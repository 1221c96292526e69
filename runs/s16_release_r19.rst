s16: release run of r19, SIGNOFF PASS
=====================================

``signoff run signoff/dte.toml --release -j 4`` (version 1.6d) ran in a fresh clone of ea66dd0, after
``make final handoff`` had rebuilt the layout there in an empty build folder on 8 threads. The DEF and
netlist are byte for byte those of s15; the GDS has the same size, and 1,902 of its bytes differ, the
first at offset 18 in the library header's date (the rest was not compared). The run went from about
08:07 to 09:17 (70 minutes), beside the report generation of s15, and ended::

   SIGNOFF PASS dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures that s15 wrote into ``runs/signoff.csv`` and passed 25 of 25 items.

Lines from the report::

   PASS  slack        36 of 36 items passed, 1414 s
   PASS  clocks       10 of 10 items passed, 3926 s
   PASS  gatesim      24 of 24 items passed, 3289 s
   PASS  drc          3 of 3 items passed, 4037 s
   PASS  mutants      2 of 2 items passed, 4179 s
   PASS  record       25 of 25 items passed, 0 s

Its figures equal those of s15: setup +32.0 ps at SS, hold +7.8 ps at FF, power 112.8 mW, IR drop
2.15%, port skew 31.6 ps, clock slew 31.4 ps.

A first attempt of the same run stopped in synthesis when the disk filled up (``No space left on
device``), beside the report generation. Old build folders were removed and the run started again in
an emptied build folder.

The DRC draws of seeds 2, 3 and 4 ran on s15's GDS, which differs from this one only in the header's
date (run record s15). Default draw and the three seeds: at most 500 of the 625 windows checked, the
rest not.
