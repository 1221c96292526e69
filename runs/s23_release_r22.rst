s23: release run of release 1.6 on r22, SIGNOFF PASS
====================================================

In a fresh clone of 7d76502 with an empty build folder, ``make final handoff LAYOUT_CORES=8`` rebuilt
the layout, whose DEF is byte for byte that of r22 in s20 and s22, and ``signoff run signoff/dte.toml
--release -j 8 --out build/signoff/dte`` then ran on it (version 1.6d, from about 16:39 to 17:43, with
the continuous-integration run of the same commit beside it). It ended::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` as s20 wrote it and s22 left it.
The DRC deck ran on its default draw of 125 of the 625 windows, and the other windows were not checked.

The continuous-integration run (``.ci/run`` with an empty HOME) in another fresh clone of 7d76502 passed
all 17 steps in 3,443 s beside it (``ci: 17 passed, 0 failed``).
