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

Change after the freeze: a sweep record behind up to seven lookup records
------------------------------------------------------------------------

The change at 8092b4b kept one bank's writes within 9 cycles while every bank swept, but not writes on
two or more banks. A bank whose lookup record and sweep record both waited gave its sweep record every
second pop, also on a grant that its lookup record had won, and the flush unit alternated between the
banks with a lookup record waiting and the others whenever both requested. While every bank swept,
lookup records got at most one grant in four. With four banks each taking a copy-on-touch write every
12 cycles, each bank let a lookup record out about every 16 cycles, both of its entries filled, and
its lookups stopped.

The bench's sweep phases now end with such writes on several banks (1594f69): four ports on four banks
in rounds 12 cycles apart, eight ports on eight banks 12 and 16 apart, and two and three ports each
streaming to a bank of its own 4, 6 and 8 cycles apart. The writes' records ask for a third to three
quarters of the log port. On the RTL of release 1.4 (as of 1594f69) the latency run failed:

.. list-table::
   :header-rows: 1

   * - Writes while every bank sweeps, worst cycles
     - 12 banks before
     - 12 banks after
     - 16 banks before
     - 16 banks after
   * - 4 ports, 12 apart (160 writes)
     - 15 (100 over 9)
     - 8
     - 15 (69 over 9)
     - 8
   * - 8 ports, 12 apart (320 writes)
     - 31 (185 over 9)
     - 8
     - 31 (294 over 9)
     - 8
   * - 8 ports, 16 apart (320 writes)
     - 31 (144 over 9)
     - 8
     - 31 (216 over 9)
     - 9
   * - 2 streams, 4 / 6 / 8 apart (48 writes each)
     - 47 / 13 / 9
     - 8 / 9 / 8
     - 47 / 13 / 9
     - 8 / 8 / 9
   * - 3 streams, 4 / 6 / 8 apart (72 writes each)
     - 71 / 71 / 33
     - 9 / 9 / 8
     - 71 / 71 / 33
     - 9 / 9 / 8

The RTL was changed at dde3adf. A bank offers its lookup record first until seven lookup records have
left while its sweep record waited, and then the sweep record. The flush unit grants banks with a lookup
record waiting first until it has made seven such grants in a row while a bank with only a sweep record
waited, and then grants that bank. Seven fills a 3-bit count. With a limit of three (one sweep pop or
grant in four) a copy still failed eight ports 12 apart (15 cycles, 49 of 320 over 9) and three streams
4 apart (27 cycles, 51 of 72 over 9). Those cases give the writes' records two thirds and three
quarters of the port, and a sweep record for every three lookup records on the busy banks then asks for
more than the port has. Limits of four to six were not tried.

The other runs pass as before, at 12 and 16 banks: 7.000 lookups a cycle, latency 8 quiet and 9 during
sweeps, and 1,595 cycles for every busy-bank close of the harvest run. The collide run's timing moved
(192 contended granules and 237 same-cycle groups against 191 and 232), with no group split.

Three scratch measurements, in copies of the bench that are not kept, check what the change could cost:

- A build that printed each lookup record's wait in the sweep_latency run found at most 9 cycles at 12
  banks and 11 at 16, from the cycle after the entry was written to the edge that took it, and a sweep
  record waited at most 57 and 98 cycles.
- The busy-bank closes of the harvest run, with each port alternating between two lines of one set so
  that every write evicts a line of the new epoch and makes a record (about 650 records in a close),
  took 1,866 to 1,868 cycles before the change and 1,867 to 1,868 after. With all 256 sets of the busy bank holding
  old lines as well, they took 2,259 to 2,297 cycles before and 2,310 to 2,387 after. The interface
  specification's bound for such a close (1,580 + n + d + 4r, section Epochs) was at least 2,288 and
  3,202 cycles there, so every close stayed at least 420 cycles inside it.
- Newly-dirty streams 3 cycles apart into a sweeping bank, which the interface specification counts as
  contended, gave the same latencies before and after at 12 banks (at most 10 cycles, see the
  verification plan, Streams during a sweep).
