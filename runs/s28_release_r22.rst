s28: release run of release 1.8 on r22, SIGNOFF PASS
====================================================

In a fresh clone of 329f63d with an empty build folder, ``make final handoff LAYOUT_CORES=8`` rebuilt
the layout, whose DEF is byte for byte that of r22 in s20 and s27, and ``signoff run signoff/dte.toml
--release -j 8 --out build/signoff/dte`` then ran on it (version 1.6d, from about 03:25 to 04:51, with
the continuous-integration run of the same commit beside it). It ended::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` as s20 wrote it and s27 left it.
The DRC deck ran on its default draw of 125 of the 625 windows, and the other windows were not checked.
Memory was full at times and up to 20.2 GB of the swap file was in use (memory log every 30 s), so the
run took about 15 minutes longer than s26.

The continuous-integration run (``.ci/run`` with an empty HOME) in another fresh clone of 329f63d passed
all 19 steps in 5,505 s beside it (``ci: 19 passed, 0 failed``), among them::

   resume pair bank 10 set 233: 2 and 2 writes, 1 and 1 newly-dirty results
   settings copies loaded out of turn: BENCH FAIL (12 errors)

``make bench-log-share`` runs outside continuous integration, and its figures for this release are
those of run record p03.
