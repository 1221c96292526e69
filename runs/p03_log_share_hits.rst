p03: hits behind the records of their bank at the log-port share
================================================================

Every lookup needs a free entry in its bank's two-entry lookup record buffer before it reads, because
the bank learns only from the read whether the write makes a record. That holds for a hit as well. The
draws of p02 send only copy-on-touch writes, and at the interface specification's share of eight in any
12 cycles they never showed a write held up by the buffer. We added draws in which part of the writes
are hits, which make no record and do not count towards the share, so that a bank takes writes more
often than its records alone would allow.

The runs are ``make bench-log-share`` at e1ec8dc (RTL of release 1.5, unchanged since), at 12 banks and
with ``LOG_SHARE_BANKS=16``, 200 seeds a case, side by side on 7 threads each. They took 6.7 and 8.0
minutes and both ended with ``log share: PASS``. The cases of p02 gave the same figures as there, write
for write, since their draws are unchanged.

What the draws show
-------------------

::

   NUM_BANKS 12, seeds 1 to 200
   case                                                              copies  over worst   hits  over worst  runs  port
   +test=share_random ... +percent=100 +length=1000 +hit_percent=6   133779     0     9  60637     3    10     3     2
   +test=share_random ... +percent=100 +length=1000 +hit_percent=10  133583     1    11  91549     5    12     5     3
   +test=share_random ... +percent=100 +length=1000 +hit_percent=15  133381     0     9 123556     2    11     2     2
   +test=share_random ... +percent=100 +length=1000 +hit_percent=50  126023     0     9 243590     0     9     0     0
   +test=share_random ... +percent=70 ... +hit_percent=15 +port_spacing=2  133615  0  9 137875     1    10     1     0
   +test=share_random ... +percent=100 ... +hit_percent=33 +port_spacing=1  132746 265 11 409318   756    12   194     0

``over`` counts writes acknowledged after more than 9 cycles, ``runs`` the draws with a hit over 9, and
``port`` the writes over 9 cycles plus one for each acknowledge of their own port sampled while they
waited. At 16 banks the same cases gave 2, 0 and 1 hits over 9 at 6%, 10% and 15% (worst 10, two of
them beyond the port allowance), none at 50%, one hit at 10 cycles with ports every 2 cycles (within
the allowance), and with ports writing in consecutive cycles up to 12 cycles, every one within the
allowance.

With hits at 6% to 15% and ports every 4 cycles the buffer held writes up in 10 of 600 draws at 12
banks, among them one copy-on-touch write at 11 cycles. With half the writes hits no write took more
than 9 cycles, because fewer writes then make records on any one bank.

One draw traced
---------------

Seed 5 of the 10% case at 12 banks has a hit from ``mesh0`` to bank 6, set 219, acknowledged after 12
cycles, 597 cycles into the draw. A build that printed bank 6's record signals (not kept; the same draw
cut at 700 cycles) shows the sequence. ``AHEAD`` gives the count of lookup records taken ahead of the
waiting sweep record before each pop, ``TURN`` a sweep record taken while a lookup record waited, and
``RECWAIT`` a cycle in which the FIFO head could read but for the record buffer (``v`` is the two entries'
valid bits). Times are simulation time, 1,000 units a cycle:

::

   AHEAD 1332000 bank 6 5
   AHEAD 1336000 bank 6 6
   TURN 1343000 bank 6 v 10
   RECWAIT 1345000 bank 6 v 11 stage 0 ahead 0 srec 0 wb 0
   RECWAIT 1346000 bank 6 v 11 stage 0 ahead 0 srec 0 wb 0
   RECWAIT 1347000 bank 6 v 11 stage 0 ahead 0 srec 0 wb 0
   RECWAIT 1348000 bank 6 v 11 stage 0 ahead 0 srec 0 wb 0
   AHEAD 1350000 bank 6 0

The count reached seven at 1336. At 1343 the bank's grant came with one lookup record waiting, and the
sweep record took it. The next write's record filled the second entry, and the hit waited in the FIFO
with both entries full until the bank's next grant at 1350, seven cycles after the one that took the
sweep record. The interface specification counts such a write as contended (Acknowledge).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Draws at 8 in 12 cycles
     - Worst, 12 banks
     - Worst, 16 banks
   * - copy-on-touch writes only (p02)
     - 9
     - 9
   * - with 6% to 15% hits, ports every 4 cycles
     - 12
     - 10

Checks of the check
-------------------

The table script read with the ``SHARE copies`` line removed from one log of a ``hits`` case fails with
``no count of hits`` and ``log share: FAIL, 1 problems``.

Not done
--------

The waits show in a few draws of 200, so the worst figures are no bound, and other draws can take
longer. The hits go to the line that the bank copied last. Evictions were not drawn, and neither were
writes that make records with no harvest running. The trace build was a scratch copy and is not kept.
