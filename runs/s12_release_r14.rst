s12: release run of the r14 layout, SIGNOFF PASS with the release bars
======================================================================

We cloned 1de3eb5 afresh, the commit that carries the record of s11 in ``runs/signoff.csv`` and an
empty ``signoff/pending``, and built the layout with ``make final handoff`` in an empty build folder at
8 threads. The commits between 7ef5834 (the clone of s11) and 1de3eb5 change only records and
documents, and the build gave r14 again: 106,055 cells with taps, the flow's final report at +18.41 ps
of setup at SS. Then, with nothing uncommitted::

   signoff run signoff/dte.toml --release -j 4 -D build=build --out build/signoff/rel

(version 1.6d) ran from 19:18 to 20:14 (56 minutes), with the DRC draws of seeds 4 and 2 beside it,
and ended::

   SIGNOFF PASS dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars add the ``record`` check, which compares the run's main figures with
``runs/signoff.csv`` (at most 2% apart; a slack at most 2% of the period)::

   PASS  record       25 of 25 items passed, 0 s

Every figure equals the one of s11: setup slack +33.1 ps and hold slack +6.0 ps, power 114.97 mW,
lookups 7.000 a cycle, acknowledge latency 9 cycles (8 quiet), 76,412 cells after synthesis, 18,001 um2
of cells, 1.3234 m of wire, about 113,300 timed endpoints, 2 exceptions with no endpoint excepted. Lines from
the report::

   PASS  slack        36 of 36 items passed, 943 s
   PASS  ir           2 of 2 items passed, 1486 s
           pass drop/VDD: 2.5051 % (at most 3), 17.5 mV at clkbuf_2_1__f__027205_ (31.968, 156.33)
   PASS  rtl          6 of 6 items passed, 1597 s
   PASS  gatesim      24 of 24 items passed, 2566 s
   PASS  clocks       10 of 10 items passed, 2824 s
           pass port_skew/func/SS/core_clk: 0.02739 ns (at most 0.04545), 0 of 1548 port registers over
   PASS  drc          3 of 3 items passed, 3154 s
   PASS  mutants      2 of 2 items passed, 3213 s
   PASS  goals        3 of 3 items passed, 0 s

The DRC check took the default draw of 125 of the 625 windows, the one of s11. The available memory fell
to 261 MB at its lowest and 9.2 GB of the 32 GB swap file was used at most (memory log every 30 s),
while the rtl check and the DRC draw of seed 4 ran together.

The DRC draws ``signoff run signoff/dte.toml --only drc --seed N -j 2`` for seeds 4, 2 and 3, each
with its own ``--out``, ran on the same GDS and each ended with the drc check passed (125 windows a
draw, markers only in the 14 rules that stock blocks break too). With the default draw of s11 and s12
that makes four draws, so at most 500 of the die's 625 windows were checked and the rest were not. The
project's own checks then ran on this build with the extraction of s12 and passed as on s11::

   CHECK xprop PASS
   CHECK slvt PASS 12.53%
   CHECK latency PASS 9
   CHECK idle_power PASS 14.7%
   CHECK scan PASS longest=354
   check_floorplan: all rules hold
   bench-gates: 0 failed

Release 1.1 is commit 1de3eb5, named by commit in the README's table of releases.
