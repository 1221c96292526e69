s21: release run of release 1.5 on r22, SIGNOFF PASS
====================================================

In a fresh clone of ca9b3d9 with an empty build folder, ``make final handoff LAYOUT_CORES=8`` rebuilt
the layout, whose DEF is byte for byte that of r22 in s20, and ``signoff run signoff/dte.toml --release
-j 8 --out build/signoff/dte`` then ran on it (version 1.6d, from about 07:50 to 08:42, with the
continuous-integration run of the same commit beside it). It ended::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` as s20 wrote it. The DRC deck
ran on its default draw of 125 of the 625 windows, as in s20, and the other windows were not checked.
