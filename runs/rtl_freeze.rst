RTL freeze
==========

The RTL is frozen at commit bdf9ec9 (12 banks, 72 scan chains), the RTL of every layout from r02 on.
From here an RTL change needs a reason from a report, a review or a failing test, and is recorded
with it. The outline is frozen with it and is now set in the flow's settings instead of being sized
from the synthesized area:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 243.857
     - 243.857
     - 59,466
   * - core, from (2.052, 2.160) to (241.812, 241.650)
     - 239.760
     - 239.490
     - 57,420

A floorplan from the fixed outline has the same rows as the r05 layout, row for row.

Change after the freeze: same-cycle groups
------------------------------------------

The requirement that a DMA write and a CPU write to one line accepted in one cycle give exactly one
newly-dirty result was missed by the frozen RTL. The strict collide run (bench of commit 8aab83b) on
the frozen RTL as of 23a3ad5 failed with 32 errors:

.. code-block:: text

   split groups with two or more newly-dirty results: 11 of 12
   ERROR cycle 1047: port 1 tag 036: second newly-dirty result of 2 writes to one granule accepted at cycle 1029 (line 00fbdf75e7cd)
   ERROR cycle 6610: port 0 tag 149: status 0000, expected 001_ (line 00fbdff55351, accepted cycle 6535)
   BENCH FAIL (32 errors)

Three of four pairs, and every group of three and of eight, gave two newly-dirty results when a
write of another line of the same set reached the bank between its members, with the log port ready or
stalled. A disarm written while a member still waited in its input FIFO had that member and the
writes behind it decoded disarmed.

The RTL was changed at 572a618 (same-cycle groups granted together, and the drain before a control or
granularity write), with a comment corrected at c05b0e7. The same bench passes every run on it, with
219 same-edge groups in the collide run and none with two newly-dirty results. The outline stays as
frozen, and the trial layout r10 of the new RTL fits it (run record r10).

Change after the freeze: branch clock gates
-------------------------------------------

Release 1.1 met the idle target of 15% with little room: 14.6% at TT on r14 (7.72 of 52.85 mW in its
power report), of which 5.52 mW was the clock tree above the coarse gates, the trunks from the root to
the bank groups, the crossbars and the south spine that toggle at every edge of the quiet run. The
requirements name this as a known risk of the block (clock power with the ports quiet).

The RTL was changed at 0b8767b. ``rtl/dte.sv`` gains six branch clock gates next to the root, one for
each bank group, one for both crossbars and one for the flush and event units, with registered enables
and their wake terms (Angrboda-DTE design plan, Branch clock gates). Both crossbars and the flush and
event units gain an ``idle`` output, the ingress a ``lookup_held`` output, the configuration unit the
loads of ``sweep_start`` and of the register-read event and its close state, and the counter the load of
the threshold event. The function at the pins, the ports and the outline do not change. Synthesis gives
76,634 cells and 25,473 registers (76,412 before). The locked testbench passes every run on the new RTL.

Change after the freeze: lookup records during a harvest
--------------------------------------------------------

The requirements ask for every uncontended write to be acknowledged within 9 cycles, and the interface
specification (Acknowledge) keeps that bound while a harvest sweep runs. A bank issues a lookup only
while its 2-entry lookup record buffer has a place, also for a lookup that will hit. During a harvest the
bank's record output kept an offered sweep record selected until it was taken, and the flush unit granted
the banks in plain round robin. With every bank sweeping, the log queue stays full, so a copy-on-touch
record waited about 2 x NUM_BANKS grants, both entries filled, and the bank stopped taking lookups.

We measured it with a scratch run of the bench, not committed: every line of every bank written, a close,
and then 40 copy-on-touch writes to one bank while every bank sweeps, each accepted a fixed number of
cycles after the previous one and after its acknowledge, then a stream to one bank 4 cycles apart. On the
RTL as of 712c995:

.. code-block:: text

   isolated copy-on-touch gap 12 bank 1   over9 37/40 worst   23   (12 banks)
   isolated copy-on-touch gap 12 bank 1   over9 38/40 worst   31   (16 banks)
   stream 4 apart bank 7                  over9 38/40 worst 1058   (16 banks)

The RTL was changed at 8092b4b. The bank offers a waiting lookup record first and raises ``rec_urgent``
while one waits, and its sweep record takes every second turn while both wait. The hold of an offered
record is gone, since the flush unit takes whatever is on offer in the cycle of its registered grant. The
flush unit grants urgent banks first, in a round-robin order of their own, and alternates with the other
banks when both kinds request (Angrboda-DTE bitmap bank, Records, and the units document, Flush unit).

Writes over 9 cycles of 40, and the worst latency in cycles:

.. list-table::
   :header-rows: 1

   * - Writes while every bank sweeps
     - 12 banks before
     - 12 banks after
     - 16 banks before
     - 16 banks after
   * - isolated, 12 cycles apart
     - 37, 23
     - 0, 9
     - 38, 31
     - 0, 8
   * - isolated, 16 cycles apart
     - 36, 23
     - 0, 8
     - 37, 31
     - 0, 9
   * - isolated, 24 cycles apart
     - 0, 8
     - 0, 8
     - 34, 31
     - 0, 9
   * - isolated, 40 cycles apart
     - 0, 8
     - 0, 9
     - 0, 8
     - 0, 9
   * - stream to one bank, 4 apart
     - 38, 753
     - 0, 8
     - 38, 1053
     - 0, 8
   * - stream of copy then hit, 4 apart
     - 37, 306
     - 0, 8
     - 37, 458
     - 0, 8

The close events keep their bounds. The busy-bank closes of the harvest run take 1,595 cycles for every
bank at 12 and 16 banks, before and after, and the closes of the close_stall run are unchanged. A close
that harvests every line of every bank with the log port ready, with the writes above, took 3,131 to
3,170 cycles at 12 banks before and 3,091 to 3,156 after (4,155 to 4,190 and 4,115 at 16 banks), since
the log port sends one record a cycle either way. The workload run gives 7.000 lookups a cycle at 12
banks and 7.594 at 16, and the latency run 8 cycles quiet and 9 during sweeps, as before.

Change after the freeze: req_ready at reset edge R3
---------------------------------------------------

The requirements allow no transfer into logic that is in reset. The ingress is reset by the second reset
stage, at edge R3, and its registered ``req_ready`` was cleared only by that stage, so a descriptor could
be taken at R3 and was cleared from the input FIFO at the same edge. The bench's reset run, with
``req_ready`` checked after R2, failed on the RTL as of 712c995:

.. code-block:: text

   ERROR cycle 665: req_ready 11111111 after the second reset edge
   ERROR cycle 1496: req_ready 11111111 after the second reset edge
   BENCH FAIL (2 errors)

The RTL was changed at d01111b. Every ingress also takes the first reset stage and loads ``req_ready``
with it, so every ``req_ready`` is low after R2. The same check passes in the reset and random runs, and
nothing else changes at the pins.
