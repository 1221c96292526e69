Angrboda-DTE bitmap bank
========================

A bank (``dte_bank``) is a direct-mapped cache of bitmap lines. It holds 256 lines in one single-port
256x128 SRAM (``fakeram_256x128`` behind ``dte_bank_sram``), takes lookups from the request crossbar,
tests and sets one bit for each, and answers into its landing FIFO in the acknowledge crossbar. Lines that
leave the bank, by eviction, copy on touch or the epoch sweep, go to the flush unit as log records, and the
first dirty bit of a clean protected page goes to the event unit as a downgrade. The request path and its
edges A0 to A8 are those of the design plan (Angrboda-DTE design plan, Request pipeline). The bank owns
the edges A3 to A5.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - clock, synchronous reset (active low), test enable of the bank's clock gate
   * - ``req_valid``, ``req_lookup``
     - in
     - one lookup enters the input FIFO at this edge (A3)
   * - ``req_credit``
     - out
     - registered pulse, one FIFO entry freed; the crossbar starts with 3 credits
   * - ``req_pending``
     - in
     - one of the bank's crossbar slots is occupied
   * - ``ack_valid``, ``ack``
     - out
     - registered pulse with the acknowledge (A5), written into the landing FIFO at A6
   * - ``ack_credit``
     - in
     - one landing FIFO entry freed; the bank starts with 6 credits
   * - ``newly_dirty``
     - out
     - registered pulse, high with ``ack_valid`` when the lookup was newly dirty
   * - ``rec_valid``, ``rec``, ``rec_ready``
     - out, out, in
     - log record, taken at an edge where both valid and ready are high
   * - ``rec_urgent``
     - out
     - level, a lookup record waits; the flush unit grants such banks first
   * - ``dg_valid``, ``dg_page``, ``dg_ready``
     - out, out, in
     - downgrade with its 4 KB page number, taken like a record
   * - ``epoch``, ``sweep_start``
     - in
     - current epoch number, and a one-cycle pulse in the first cycle of a new epoch
   * - ``init_done``, ``sweep_busy``, ``idle``
     - out
     - levels, see Initialization, Epoch sweep and Clock gating

The parameters are ``NUM_BANKS`` (12 to 16) and ``BANK_INDEX``. With 2^S the largest power of two that
divides ``NUM_BANKS``, every region that reaches the bank has its low S bits equal to ``BANK_INDEX`` mod
2^S, so the bank rebuilds a region as {tag, set, ``BANK_INDEX`` mod 2^S}. That holds for every bank count
from 12 to 16, since the bank is the region mod ``NUM_BANKS`` and 2^S divides it.

Pipeline
--------

The SRAM port does one thing at each edge: a write-back, an initialization write, a sweep read or a
lookup read. A lookup moves through these registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
     - Work in the cycle before the edge
   * - A3
     - input FIFO entry (3 entries, free-running clock)
     - the crossbar's arbiter picks the slot
   * - A4
     - SRAM read address, read stage (request and same-set flag)
     - issue: the FIFO head may read if the port is free and its places are sure
   * - A5
     - result (``ack_valid``, ``newly_dirty``), write-back register, record and downgrade buffers
     - read and test: the SRAM data returns (218 ps, 240 ps derated) and is tested
   * - A6
     - SRAM write of the changed line
     - the write-back register merges the new bitmap

A line that the lookup did not change (a hit on a bit that was already set) loads nothing into the
write-back register, so it costs no write.

In the example below, lookup A sets a new bit in set 5, lookup B follows it at once in set 5, and lookup C
finds its bit already set in set 9. All three wait in the FIFO at edge E.

.. list-table::
   :header-rows: 1

   * - Edge
     - SRAM port
     - Result register
     - Write-back register
   * - E
     - read A (set 5)
     -
     -
   * - E+1
     - read B (set 5)
     - A, newly dirty
     - A's line
   * - E+2
     - write A's line
     - B, tested on A's line through the bypass
     - B's line, holding A's bit and B's bit
   * - E+3
     - write B's line
     -
     -
   * - E+4
     - read C (set 9)
     -
     -
   * - E+5
     - free for the next read
     - C, not newly dirty
     - nothing

A bank therefore takes one slot for each lookup and one more for each newly-dirty lookup, which gives
1 / 1.2 = 0.83 lookups a cycle at 20% newly dirty.

Issue
-----

In the cycle before each edge the bank chooses the port's work in this order:

1. The write-back register, when it holds a line. It always wins.
2. A sweep read, when the sweep has priority (see Epoch sweep) and its record register is free.
3. A lookup read of the FIFO head, when a landing credit is free, the lookup record buffer has a place for
   this lookup and the one being tested, and, for a request in a protected window, the downgrade buffer
   has a place on the same terms.
4. A sweep read, when no lookup waits (``req_pending`` low and the FIFO empty) and the sweep record
   register is free and not about to be filled.

A read is issued only when every place that its results may need is already sure, so nothing stalls after
the read. Initialization runs before any lookup can arrive and uses the write-back register alone.

Bypass
------

A read at edge E always follows an edge E-1 at which the port did not write, so the SRAM data of that read
holds every write up to E-1. The only newer line is the one that the write-back register loaded at E,
from the read at E-1, and it writes at E+1. When that register is valid and the two reads share a set,
its line replaces the SRAM data in the test. The set compare of the two reads is taken at the issue edge
into a flag of the read stage, so the select of the bypass is the AND of two register bits and settles
well before the SRAM data.

Same-cycle groups
-----------------

The bank knows nothing of groups. The request crossbar writes a group's members into the bank FIFO on
consecutive grants with no other lookup between them, and the bank takes its FIFO in order, so the members
are read one after another. The first member tests the granule and, when it was clean, sets the bit and
installs or updates the line. A member read at the next edge sees that bit through the bypass, and a
member read later finds it in the SRAM, because the first member's write-back takes the port at the edge
in between. Only one member is newly dirty, whichever came first.

A sweep read is the only other SRAM work that can fall between two members, once lookups have held the
sweep off for four slots. It cannot clear the first member's bit. The sweep copies and clears only lines
of the old epoch, and the first member has already made the line one of the current epoch, either by
setting its bit in a current line or by installing a fresh line (after copying an old one on touch or
evicting another tag).

In the example below three members m1 to m3 of a group write a clean granule in set 5, and all wait in
the FIFO at edge E.

.. list-table::
   :header-rows: 1

   * - Edge
     - SRAM port
     - Result register
     - Write-back register
   * - E
     - read m1 (set 5)
     -
     -
   * - E+1
     - read m2 (set 5)
     - m1, newly dirty
     - m1's line
   * - E+2
     - write m1's line
     - m2, bit found set through the bypass
     - nothing
   * - E+3
     - read m3 (set 5)
     -
     -
   * - E+4
     - free for the next read
     - m3, bit found set in the SRAM
     - nothing

Read and test
-------------

The line is valid, or invalid. A valid line carries a tag, a granularity code, the parity of its epoch
and a bitmap that is never zero. The test compares the line with the request and the current epoch
parity:

.. list-table::
   :header-rows: 1

   * - Line found
     - New line
     - Newly dirty
     - Record
   * - valid, same tag, code and parity
     - old bitmap with the bit set; unchanged if the bit was set
     - when the bit was 0
     - none
   * - valid, other parity
     - only this bit
     - yes
     - harvest record of the previous epoch (copy on touch)
   * - valid, same parity, other tag or code
     - only this bit
     - yes
     - eviction record of the current epoch
   * - invalid
     - only this bit
     - yes
     - none

A newly-dirty lookup in a protected window downgrades its 4 KB page when that page's group of bits in the
line was all zero before the write. A freshly installed line counts as all zero. The group is 16 bits at
256 B granularity, 8 at 512 B, 4 at 1 KB, 2 at 2 KB and 1 at 4 KB. The page number is ({region, bit} >>
(4 - G)), built from the request alone.

To keep the logic after the SRAM output shallow, the bit mask, the page mask and the page number are
decoded from the read stage while the SRAM reads, and the write-back register keeps the old bitmap, the
hit and the bit number and merges the new bitmap in its own cycle. After the SRAM output there remain the
bypass multiplexer, the tag and code compare (33 bits), the parity compare, the bit test and the
clean-page test (64-bit AND and OR trees), and the few gates that combine them into the next state of
``newly_dirty``, the write-back valid bit and the buffer valid bits. That is about eight gate levels with
no wide fanout. It has been estimated, not yet timed by the flow.

Records
-------

Evictions and copies on touch go into a 2-entry lookup record buffer. Two entries are needed because a
lookup may issue while the previous one is still being tested, and either may make a record. The sweep
fills its own record register, so a sweep never takes a place that a lookup counts on. Both feed
``rec`` through one multiplexer.

Every lookup read needs a place in the lookup record buffer, also one that will hit, so a record that
waits there holds up the bank's writes. The buffer therefore goes first:

- A waiting lookup record is offered ahead of the sweep record, and ``rec_urgent`` is high while one
  waits, so that the flush unit grants the bank ahead of banks that offer only sweep records.
- A counter (``lookup_records_ahead``) counts the lookup records taken while the sweep record waited.
  Once it reaches seven, the sweep record is offered at the next grant, and taking it clears the count.
  Writes therefore slow the sweep but never stop it.

The sweep record gets one pop in eight so that the lookup records keep up when writes on several banks
make records at the interface specification's share (at most eight such writes in any 12 cycles, two
thirds of the log port) while every bank sweeps. The writing banks' own sweep records then take about a
tenth of the port, and the banks that only sweep share the rest. A write can still find both entries
full within that share. When the bank's grant goes to its sweep record while one lookup record waits,
the next write's record fills the second entry, and the following write of the bank, a hit too, cannot
read until a later grant frees an entry. Above the share this happens more often (performance document,
Latency).

The flush unit takes whatever record is on offer in the cycle of its registered grant, and ``rec_valid``
never falls before a record is taken, so the offer may change from one cycle to the next without a
hold.

A record holds the line's parity instead of its epoch number. Its epoch is formed at the output, as the
current epoch when the parity matches and the previous one otherwise. That stays right while a record of
the old epoch waits across the epoch step, and it cannot wait across two steps, since a second close waits
for every record of the old epoch to leave the log port. The region is rebuilt from the tag and set as
above.

Downgrades wait in a 2-entry buffer that works in the same way, and only lookups in a protected window
reserve a place in it.

Initialization
--------------

Reset starts the initialization, which loads the write-back register with an invalid line for set 0 to
255, one per edge, so the SRAM writes them at the next 256 edges. ``init_done`` rises at the edge of the
last write, 257 edges after reset ends. The SRAM contents are unknown until then.

Epoch sweep
-----------

``sweep_start`` is high in the first cycle of the new epoch, and the sweep starts at the next edge
(S+1), together with ``sweep_busy``. The sweep reads sets 0 to 255 in order. A valid line of the other
parity is copied into the sweep record register as a harvest record and written back invalid through the
write-back register. Other lines are left alone. Because the sweep's reads and write-backs go through the
same port and bypass as lookups, a lookup before the sweep reaches its set copies the line itself, and a
lookup after it finds the line invalid.

The sweep waits while a lookup waits, also a group member that waits in the crossbar for the rest of its
group. To avoid starving it, the bank counts the slots in which the sweep could have read but a lookup
held it off, and after four such slots the sweep takes the next one. The count clears when the sweep
reads. A sweep read that is already in the SRAM when a lookup arrives can delay that lookup by one edge,
which is the spare cycle of the latency budget.

``sweep_busy`` falls one edge after the last of these is gone: the sweep's last read, its record register
and every old-epoch record in the lookup record buffer. When it falls no record of the old epoch is held in
the bank, so the flush unit can mark its newest record.

Clock gating
------------

The bank's coarse gate (``dte_clock_gate``) clocks the SRAM and every bank register except the input FIFO,
``req_credit`` and the landing credit counter, which run on the free-running clock because their work can
arrive without warning. The gate is open in reset, in a cycle with ``req_valid``, ``req_pending`` or
``sweep_start``, and whenever the bank is not idle.

``idle`` is high when the FIFO is empty, no read, write-back, acknowledge, record or downgrade is held,
initialization is done, ``sweep_busy`` is low and all six landing credits are back. The last condition keeps
the gate open while a credit that the bank has used is still out. ``idle`` is formed from register bits
without a register of its own, so it never lags the FIFO.

Choices not stated in the specification
---------------------------------------

- The lookup record buffer and the downgrade buffer have two entries each. With one, a lookup could never
  issue behind another, and the bank would complete half a lookup a cycle.
- Only a lookup in a protected window needs a downgrade place, so a full downgrade buffer holds back only
  protected lookups.
- A record's epoch is formed from its parity at the output (see Records).
- A waiting lookup record is offered first and asks for an early grant, and the sweep record takes the
  grant after seven lookup records have left ahead of it (see Records).
- The sweep hold-off counts slots held off by lookups, not strictly consecutive ones, and clears when the
  sweep reads.
- ``sweep_busy`` rises at S+1 and falls one edge after the bank holds no old-epoch record.
- ``idle`` includes the landing credits, so it is high only when every acknowledge of the bank has left its
  landing FIFO.
- A sweep that starts while another runs would continue from the current set. The configuration unit
  refuses that close, so it never happens.
- The SRAM model gives unknown read data after any edge that is not a read, so a use of stale data shows
  up in four-state simulation.
- The read stage, write-back and acknowledge data registers load at every gated edge, since only their
  valid bits are read when they hold nothing.
