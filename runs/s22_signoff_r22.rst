s22: whole sign-off of r22 for release 1.6, SIGNOFF PASS
========================================================

Release 1.6 changes only the interface specification's rule for writes that share the log port, the
documents that quote it, and a bench probe that runs outside the sign-off (run record p02). The RTL,
constraints and flow are those of release 1.5. ``make signoff SIGNOFF_ARGS=--record LAYOUT_CORES=8
SIGNOFF_JOBS=8`` ran in a fresh clone of 74ed5d2, the last commit before that change. ``make final``
rebuilt the layout, whose DEF is byte for byte that of r22 in s20 and s21, and the command (version
1.6d) then ran from about 15:05 to 16:12 beside the probe's simulations on 6 to 7 threads. It ended::

   SIGNOFF PASS dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the report equals s20's (run record s20): setup +25.8 ps at SS, hold +3.7 ps at FF,
clock slew 48.4 ps at TT, port skew 25.2 ps, IR drop 2.27% and 2.23%, 117.1 mW on the workload,
coverage 100% and 99.5%, mutants 29 of 30 and 20 of 20. The record it wrote left ``runs/signoff.csv``
unchanged. The DRC deck ran on its default draw of 125 of the 625 windows, and the other windows were
not checked.

The project's checks at the end of ``make signoff`` passed with the same figures as on s20::

   CHECK xprop PASS
   CHECK slvt PASS 12.28%
   CHECK latency PASS 9
   CHECK idle_power PASS 8.1%
   CHECK scan PASS longest=354
   CHECK clock_tree PASS skew=544.5ps
   check_floorplan: all rules hold
   bench-gates: 0 failed
