s09: release run of the r11 layout, SIGNOFF PASS with the release bars
======================================================================

``signoff run signoff/dte.toml --release -j 4 -D build=build/s05 --out build/s05/signoff/rel1``
(version 1.6d) judged the final layout r11 at commit 6248456, the commit that carries the record of
s08 in ``runs/signoff.csv`` and an empty ``signoff/pending``, with nothing uncommitted. The layout is
the one of s05 and s08, built in the clean build folder ``build/s05``. The run went from 04:02 to 06:12
(130 minutes), with nothing else on the machine but the project's own checks of s08 in its first 20
minutes, and ended::

   SIGNOFF PASS dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars add the ``record`` check, which compares the run's main figures with
``runs/signoff.csv`` (at most 2% apart; a slack at most 2% of the period)::

   PASS  record       25 of 25 items passed, 0 s

Every figure equals the one of s08: setup slack +21.6 ps and hold slack +5.6 ps, power 106.92 mW,
lookups 7.000 a cycle, acknowledge latency 9 cycles (8 quiet), 76,412 cells after synthesis, 17,072 um2
of cells, 1.0772 m of wire, 113,298 timed endpoints, 2 exceptions with no endpoint excepted. Lines from
the report::

   PASS  rtl          6 of 6 items passed, 3015 s
   PASS  ir           2 of 2 items passed, 4307 s
   PASS  gatesim      24 of 24 items passed, 5565 s
   PASS  clocks       10 of 10 items passed, 7014 s
   PASS  drc          3 of 3 items passed, 7719 s
   PASS  mutants      2 of 2 items passed, 7825 s
   PASS  goals        3 of 3 items passed, 0 s

The DRC check took the same default draw of 125 windows as s05 and s08. The command's own process
reached 23.2 GB and a netlist reader up to 19.9 GB; the available memory fell to 1.0 GB at its lowest
(memory log every 20 s), and the machine's swap file of 32 GB was not used.

Release 1.0 is commit 6248456, named by commit in the README's table of releases. The commits after it
change only records and documents.
