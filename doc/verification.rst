Angrboda-DTE verification
=========================

The DTE is checked at its pins by one self-checking testbench, ``dte_tb``, which drives all eight
request ports and the three consumers (acknowledge, log and event) of the top ``dte``, and by a
transaction-level reference model, the class ``dte_model`` in the package ``dte_ref``. Both were written
from the Angrboda-DTE interface specification alone. The bench does not look inside the design and
does not override its parameters. It reads the bank count from ``dte_pkg::DEFAULT_NUM_BANKS``, so it
follows the design at 12 or 16 banks.

The bench runs in the simulator once per run below, each a plusarg ``+test=NAME`` (``random`` also
takes ``+seed=N``), and ends with ``BENCH PASS`` or ``BENCH FAIL``. The sign-off command builds and
runs it on the RTL and on the netlists. ``make bench`` builds it in Verilator as the sign-off command
does, with the kit's own model of the clock-gate cell, and runs every run of the design description,
printing each run's time and last line. ``+trace`` prints every transfer with its cycle. The sign-off
command takes twelve runs at most, so ``sweep_latency`` and ``reset_edges`` are not in the design
description. Their phases run at the end of ``latency`` and ``reset``, and each can be run alone with
its name.

How the bench checks
--------------------

Everything is decided at the falling clock edge for the rising edge that follows. At that point the
bench knows which transfers will take place (valid and ready are both stable), so the model sees every
accepted descriptor in the order of the edges that accepted it, and in port order within one edge. A
configuration packet goes to the model after the writes of its own edge, since those writes are decoded
under the old configuration.

A directed case that needs several writes taken at one edge sends them as a bundle. The bench presents a
bundle only at an edge at which every port of the bundle is ready and free to send, so that all of its
descriptors are accepted together and the edge is known.

The model keeps the state that every outcome depends on: the registers, the epoch, the newly-dirty
count, and one bitmap line for each bank and set, with its region, granularity code and 64-bit bitmap.
For every accepted descriptor it predicts the acknowledge status. For every write it also predicts any
eviction record and any downgrade event, and for every epoch close it predicts one harvest record for
each valid line. The outputs are then checked as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Check
   * - acknowledge
     - matched by port and source tag, since acknowledges of one port may return in any order. The
       bench keeps source tags unique among the descriptors of a port in flight. The protected,
       error and reserved bits must equal the prediction, and so must the newly-dirty bit, except
       where several ports write one granule (below). No port may hold more than 16 acknowledges
       owed. Every same-cycle group gives at most one newly-dirty acknowledge, with no exception.
   * - log record
     - must be one of the records owed for its epoch (a multiset). When the close event of an epoch
       arrives, no record of that epoch may still be owed, the union of the epoch's bitmaps must equal
       the set of granules written in it, and the set bits over its records must add up to its count.
   * - downgrade event
     - must be one of the downgrades owed (a multiset of page numbers). All must have arrived by the
       end of the run.
   * - register-read event
     - matched by source tag. The data must equal the register's value when the read was accepted.
   * - threshold event
     - at most one per epoch, only after the count has reached the threshold, with a count between
       the threshold and the epoch's final count. It must come before the epoch's close event, and it
       must come at all when the count reached a non-zero threshold.
   * - epoch-close event
     - must belong to the epoch that is closing and carry its final count. The newly-dirty
       acknowledges of the epoch must add up to the same count, and for every granule the number of
       its newly-dirty acknowledges must equal the number of the epoch's records that hold it.
   * - any valid output
     - once valid and not taken, it must stay valid with the same data until it is taken.

Where the specification leaves an outcome free, the bench checks what is fixed and avoids what is not:

* Bank-bound writes of several ports to one granule accepted at one edge form a same-cycle group
  (interface specification, Same-cycle groups). The model names each group by its edge and granule,
  whatever the set, and fails the run as soon as a second member is newly dirty. When its granule was
  clean the group must give exactly one newly-dirty acknowledge, and when it was dirty none. The model
  predicts that directly, except in a free set (below). There it still asks for exactly one when no write
  to the granule came before the group in its epoch or arrived while the group was in flight. Against
  writes of other edges the group takes part in the rule that follows.
* Writes of several ports to one granule meet in any order at the bank, whatever their acceptance
  cycles. A write that finds its granule set by a write still in flight joins that write's group,
  and the group stays open while any of its writes is in flight. Exactly one write of a group must
  be newly dirty, and a write that follows one of its own port in the group must not be, since the
  writes of one port to one line reach the bank in order. A write to a granule that no write of
  another port holds in flight is predicted exactly. Every residency of a granule ends in an
  eviction or harvest record, so once an epoch is closed and all its acknowledges are in, the
  per-granule check on the close event ties the newly-dirty results to the records in any order.
* An accepted close takes effect in the model at the first falling edge at which the bench sees
  every ``req_ready`` low. Writes accepted before it, also after the close packet, belong to the old
  epoch. From then on the bench holds writes back until the close is acknowledged, since a write
  accepted after that sees the new epoch, and holds configuration writes and reads of ``COUNT`` and
  ``STATUS`` until the close has taken effect and been acknowledged. Where a stalled consumer has
  already stopped every port, that edge may come before the close's own, but then no write is
  accepted between the two. A register read sent behind a close is carried out after it and returns
  the new epoch.
* Events of different kinds are checked each against its own expectation, so their order between
  kinds is free. Only the threshold event is held to come before its epoch's close event.
* A write of ``CTRL`` or ``GRANULARITY`` is carried out after a drain, so every write accepted before
  it, also one at its own edge, is decoded under the old value. The model applies such a write at its
  acceptance, after the writes of its edge. Writes accepted after the packet but before every
  ``req_ready`` falls would also see the old value, and for other registers the order is free until the
  acknowledge. The bench therefore holds new writes back while a configuration write (other than a
  close) or a read of ``COUNT`` or ``STATUS`` is waiting or in flight, and sends such a packet only
  while no write is in flight. Two ``collide`` cases break this on purpose: writes at the edge of a
  ``CTRL`` write, and ``CTRL`` and ``GRANULARITY`` writes while an earlier write still waits.
* The order in which a bank handles writes of two different lines of one set is not stated, and it
  decides which line is evicted. The bench never lets a write join a bank set while writes of
  another line of that set are in flight, except in a few sets that a run marks free for the rest of
  the epoch. There the bench predicts only the protected bit, and takes any record of the set whose
  granules were written in its epoch. The per-granule check, the union of bitmaps, the count and
  the sum of newly-dirty acknowledges then cover the set.
* A second close is only sent once its outcome is fixed at the pins: it must be refused while records
  of the closing epoch are owed or within 200 cycles of the previous close (a sweep needs at least
  256 SRAM cycles), and it must be accepted once the previous close event has arrived.

Every run places its lines at a high tag (near line address 2^40), so that the upper address bits,
the page numbers above 2^32 and the upper window registers all take part. The ``random`` run moves
that origin at random between phases, and the ``granularity`` run also writes lines anywhere in the
46-bit address space.

Reset follows the specification's count of reset edges R1, R2 and R3. Every ``req_ready`` must be low
after R2 while reset lasts, so a descriptor taken at R3 or later fails the run. A descriptor taken at R1
or R2 is counted as lost and must never be acknowledged. ``ack_valid``, ``log_valid`` and ``evt_valid``
must be low after R3, and outputs taken at R1 are counted as delivered. Outputs at R2 and R3 are taken and not judged, because they
may repeat what was already taken. Nothing is judged before the first reset has acted, so netlists can start from any state.
After reset every ``req_ready`` must stay low for at least 250 cycles and rise within 400.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - What it does
     - Checks and figures
   * - ``workload``
     - Warms 512 lines (one bit each), then drives all eight ports flat out for 4,500 cycles with
       writes to uniform random lines, all hits, 20% of them to a clean granule. Every consumer is
       always ready. The last 4,000 cycles are measured.
     - ``lookups_per_cycle`` (accepted writes per cycle), at least 6.0; ``workload_from_ns`` and
       ``workload_to_ns`` bound the steady state for power.
   * - ``latency``
     - One write at a time from every port to every bank. Same-cycle groups of two to eight ports in
       the idle block, each on a clean granule and again on the same, now dirty, granule. Then 1,536
       lines are filled and the epoch is closed, and while the sweep reads and writes every bank, each
       port writes to every bank in rounds of eight writes to eight different banks. Last, each bank
       in turn holds 128 lines alone when the epoch closes, so that its sweep has the log port to
       itself and keeps the SRAM busy, and gets 32 single writes, four from each port with 0 to 3
       idle cycles after each. Then it gets a stream of 32 more from the ports in turn, accepted 4 to
       7 cycles apart without waiting for their acknowledges (see Streams during a sweep).
     - ``ack_latency_cycles``, the worst over all uncontended writes, at most 9, counted from the
       accepting edge to the edge at which the consumer takes the acknowledge;
       ``ack_latency_quiet_cycles`` for the first pass. One line
       ``LATENCY port P bank B quiet Q sweep S`` for every port and bank, with the worst of the first
       pass and of the passes during a sweep. Each group's acknowledges, in order, at most 9, 10 and one
       more each after that, plus one from the third on when the granule was clean (interface
       specification, Same-cycle groups). The run fails if a sweep ends before its writes do. It ends
       with the phases of ``sweep_latency``.
   * - ``sweep_latency``
     - At granularity code 0 with every consumer ready, one line in every set of every bank, then a
       close, so that every bank sweeps and the harvest records keep the log queue full. Writes to old
       lines from set 255 down, each the line's first write in the close (copy on touch), from the
       ports in turn: ten to each of four banks, one at a time, each accepted 12 cycles after the
       previous one and after its acknowledge was taken, with a hit that makes no record after the
       third and the seventh write of each bank. The same at 16 cycles on four other banks. Then the
       lines again, a second close, and 16 such writes to the last bank and 16 to bank 0, accepted 4
       cycles apart without waiting for acknowledges. Then, in a close of their own each, such writes on several banks
       at once: ``dma0`` to ``dma3`` each on a bank of their own in 40 rounds 12 cycles apart, all eight
       ports on eight banks in 40 rounds 12 and then 16 cycles apart (a round starts after the previous
       one's acknowledges), and two and three ports each streaming 24 writes to a bank of their own 4,
       6 and 8 cycles apart. The writes' records then take from a third to three quarters of the log
       port. Three streams 4 cycles apart are beyond the interface specification's share, and that case
       passes for the ports and banks of this phase only (see Writes that share the log port).
     - every acknowledge at most 9 cycles after its acceptance edge; a line for each case with its
       latencies, the number over 9 and the worst write. ``sweep_ack_latency_cycles``, the worst of
       all. The run fails if a sweep ends before its writes do.
   * - ``idle``
     - 10,000 quiet cycles with tracking armed and a window enabled, then one write from every port to
       every bank, each after a gap of 12 to 200 cycles.
     - latency at most 9 after the idle time; ``idle_from_ns`` and ``idle_to_ns`` bound the quiet
       window for idle power.
   * - ``reset``
     - A write held on every port from reset on; the first armed write after initialization; a reset
       asserted at an edge where descriptors are being taken, with acknowledge, log and event
       consumers stalling; again a write held on every port through initialization; a reset while a
       sweep runs; register reads after each reset.
     - every ``req_ready`` low after R2 and the other outputs after R3; descriptors taken at R1 and
       R2 are lost and never acknowledged (the run fails if none was taken); nothing from before the
       reset appears after it; held writes acknowledged within 9 cycles; epoch and registers back at
       their reset values. The run ends with the trials of ``reset_edges``.
   * - ``reset_edges``
     - Every port holds ``req_valid`` high with three writes queued to a line of its own bank while
       ``core_rst_n`` is low for 4, 5, 6, 7 and 8 cycles, each length once with the block idle and
       once in mid-traffic, with the acknowledge, log and event consumers stalling before the reset.
       From R4 on each port holds one write through initialization.
     - no descriptor taken at R3 or later; those taken at R1 and R2 never acknowledged (the run fails
       if none was taken); the held writes accepted after initialization and acknowledged within 9
       cycles. ``reset_transfers_after_r2`` counts the descriptors taken at R3 or later.
   * - ``collide``
     - The bypass pair: one clean granule of a protected page from a DMA port and a mesh port in one
       edge, for every such pair. All eight ports on one granule and on eight granules of one page;
       one line back to back from one port and from ports in turn; one bank loaded by every port on
       one line; a write held in its port behind writes to a busy bank against a later write of
       another port. Then the same-cycle group cases of the table below. Pairs just before and just
       after a close of 576 lines, writes accepted after the close packet, and random collisions
       while the sweep runs.
     - exactly one newly dirty per group, none on a dirty granule, one downgrade per pair; every
       split group's granule in an eviction record; the harvest, copy on touch and the close count
       against the model. The run fails if a bank meant to stall does not, or if the sweep ends
       before the collisions.
   * - ``granularity``
     - For each code 0 to 4: a granularity write while armed (refused), a code above 4 (refused), a
       write while disarmed, the new code, then random writes under it onto the sets and region
       numbers of lines of the old code, and 100 cycles of writes to lines anywhere in the address
       space from every port. One close in the middle, one at the end.
     - every eviction and harvest record carries its line's code and region, so a write sent to the
       wrong bank shows; refused writes change nothing.
   * - ``backpressure``
     - Log port stalled under eviction traffic, then event port stalled under downgrade traffic,
       1,700 cycles each; both stalled together under writes that each need a record and an event,
       until every ``req_ready`` has been low for 100 cycles, then both released. 96 writes that
       each evict in one bank with the log port stalled, and the same granules again as hits; two
       lines of one set written in turn by one port with the log port stalled. Then the
       acknowledge consumers of ``dma0`` and ``mesh1`` stalled while the other ports keep writing;
       then every consumer stalling at random, gaps on the ports and 15% refused descriptors.
     - acceptance stops on every port while the log or event port is stalled, and nothing is lost;
       every port stops with both stalled; the stalled ports take nothing more while the other six
       take at least 2,000 writes in 800 cycles. ``bank_hit_lookups_per_cycle`` is printed for
       information.
   * - ``counter``
     - No threshold; a threshold of 43 reached in an edge where up to eight banks count; the threshold
       lowered after it fired; a threshold written at the current count; a threshold never reached;
       ``COUNT`` and ``STATUS`` reads in between.
     - one threshold event per epoch with a count in range, ahead of the close event; ``COUNT`` exact.
   * - ``harvest``
     - 768 lines and a close with the log port stalled, then in every bank one write to each old line
       in set order, each bank at its own pace, so that the writes meet the sweep just before and
       just after it reaches their sets. Then 768 lines again, a close with the log port stalling
       60% of the time, writes during the sweep (copy on touch and new lines), ``STATUS`` and
       ``EPOCH`` reads during and after the sweep, and a close with the event port stalling. Last,
       each bank in turn kept busy through a close: all eight ports write one hit line each in that
       bank until the close event arrives, with every consumer ready.
     - every record of an epoch, copy on touch included, before its close event, and its count equal
       to the records' set bits; ``STATUS`` bits for sweep and pending close; each busy-bank close
       event between 1,470 and 1,682 + n cycles after the close packet (see Close with a busy bank),
       and a run that gets none by then fails. ``busy_close_min_cycles`` and
       ``busy_close_max_cycles``.
   * - ``close_stall``
     - A close with the log port held stalled, then eight more closes over 1,100 cycles; an empty
       epoch closed twice within 100 cycles; a close after 300 cycles of a stalled log port. Last, on
       ``mesh0`` back to back, a close, then a second close or an ``EPOCH`` read, then a write,
       with writes outstanding on the other seven ports.
     - each later close refused with the error bit until the previous close event has arrived; then
       accepted; every close event arrives; the read returns the new epoch and the write is
       acknowledged.
   * - ``evict_recount``
     - 256 B granules: granule G in a protected page, a line of the same bank and set that evicts it,
       G again, G a third time. Then the same at 4 KB, with two lines of one set written in turn three
       times each. Last, at every granularity, in every bank and for every bit i of the line, a line
       on which granule i is written first, then i with each page bit flipped in turn, and a
       neighbour of i in its own page (22,272 writes).
     - count 3 (then 6), one downgrade per residency, set bits over the epoch's records equal to the
       count; a downgrade for every first dirty bit of a page and none for the neighbour.
   * - ``random``
     - 16 phases from a seed: random configuration (arm, granularity, windows, threshold), closes,
       register reads, refused descriptors of every kind, random address pools, and random stalls on
       every consumer and gaps on every port.
     - everything above.

Close with a busy bank
----------------------

The last phase of ``harvest`` checks the bound that the interface specification (section Epochs) puts
on a close while writes keep one bank busy. For each bank in turn, every port writes one line of that
bank (sets 128 to 240, one granule each) for 40 cycles, then ``mesh0`` sends the close while all eight
ports keep writing the same granules, and the writes stop when the close event arrives. After its first
write every line is a hit, and the bank has a lookup waiting in every cycle of its sweep except the first
three.

Under lookups the sweep reads as its hold-off count allows (Angrboda-DTE bitmap bank, sections Issue and
Epoch sweep). The slot right after a sweep read never counts, because the read in flight may still fill
the sweep's record register. The count therefore starts one slot later, and the next read takes the slot
after four held-off ones, which makes one read in six cycles. Write-back slots and slots in which the
sweep's record register is full come on top of that.

We count from the edge that accepts the close packet to the edge at which the bench takes the close
event. In the table, n is the number of writes owed an acknowledge when every ``req_ready`` fell, d the
newly-dirty writes to the busy bank while the close runs, and r the records of the closing epoch.

.. list-table::
   :header-rows: 1
   :widths: 20 9 17 9 45

   * - Step
     - Lower
     - Upper
     - RTL
     - Reason
   * - close packet to ports stopped
     - 1
     - 20
     - 8
     - The packet can wait in ``mesh0`` behind writes for the busy bank, which the bank's arbiter
       serves once in eight moves. The rest is a few register stages.
   * - ports stopped to sweep start
     - 1
     - n + 8
     - n + 1
     - Every owed write is a hit and takes one slot. Its acknowledge then needs four edges to reach its
       buffer, and the epoch steps. The lower bound counts none of this.
   * - sweep start to first read
     - 1
     - 5
     - 1
     - At most four held-off slots.
   * - first read to last read
     - 1,498
     - 1,530 + d + 3r
     - 1,533
     - Lower: up to 8 reads every other cycle in the first 16 cycles, before the first writes after the
       close reach the bank, then 247 reads six cycles apart. Upper: 255 gaps of six, one write-back
       slot for each newly-dirty write and for each record of the sweep, two slots for each such record
       while its grant is made, and one for each record of another bank granted ahead of it.
   * - last read to close event
     - 3
     - 15 + r
     - 11
     - ``sweep_busy`` falls, the flush unit marks its newest record, and the event goes through the
       event queue. Each record still queued costs one cycle at the log port.
   * - total
     - 1,504
     - 1,578 + n + d + 4r
     - 1,554 + n
     -

The interface specification rounds the fixed parts to 1,500 and 1,580. The bench holds its writes until
the close is acknowledged, and on the RTL the bank then has no lookup waiting for 3 cycles, in which
the sweep reads twice. In the phase d is at most 8, since each busy line is installed once more after its
harvest, and r at most 16 (the eight busy lines and the eight of the previous busy bank), so the upper
bound is 1,652 + n. The bench leaves 30 cycles (2%) of margin on each side. A close event earlier than
1,470 cycles fails the run, and when none has come by 1,682 + n cycles the bench stops the writes and
fails the run. On the RTL every close takes 1,595 cycles with 41 writes owed, against bounds of 1,470
and 1,723. On copies of the RTL with a hold-off limit of three slots instead of four, every close took
1,340 cycles, and with a limit of five no close event came by 1,723, so the phase fails on both. Those
two copies were made from the RTL before lookup records went ahead of sweep records, and have not been
built again.

Streams during a sweep
----------------------

The interface specification (Acknowledge) holds a write to 9 cycles only while it never waits for
another lookup. A newly-dirty write takes the SRAM a second time two edges after its read, so a write
accepted 3 cycles after an earlier one to its bank finds that write-back in its first read slot whenever
the earlier write lost its spare cycle to the sweep. The stream of the ``latency`` run therefore keeps
its writes at least 4 cycles apart. It cycles through gaps of 4, 5, 6 and 7 and starts each round of
eight one gap later, so that the writes fall at every phase of the sweep's steps, and it runs while the
sweep still has old lines to copy and clear. The acknowledges are not waited for, so several writes of
the stream are in flight at once, but each of them reaches an empty bank FIFO after the previous write
has read and written back.

On the RTL, 171 of the 384 stream writes meet a sweep step and take 9 cycles, and none takes more.
During bank 0's stream the sweep is at sets 80 to 105, among the old lines, and the hold-off count never
reaches four, since at most two slots in a row are held off.

Writes 3 cycles apart are contended and the bench holds them to no bound. We measured them in a scratch
copy of the bench, not kept, that repeats the last phase of ``latency`` with every write accepted exactly
3 cycles after the one before. Each bank in turn holds 128 lines when the epoch closes, and while its
sweep runs it gets three streams of 32 newly-dirty writes that install new lines, then 24 copy-on-touch
writes to its old lines, from the ports in turn. Every stream ends before the sweep does. The same phase
at 16 banks ran on a copy of the RTL with ``DEFAULT_NUM_BANKS`` at 16.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Acknowledge latency, writes 3 cycles apart
     - 12 banks
     - 16 banks
   * - 8 cycles
     - 480
     - 640
   * - 9 cycles
     - 708
     - 944
   * - 10 cycles
     - 252
     - 336
   * - writes
     - 1,440
     - 1,920

No write takes more than 10 cycles, copy-on-touch writes included (72 of their 288 at 10 cycles at 12
banks, 96 of 384 at 16). Once a stream has settled, the latencies repeat every six writes as 8, 8, 9, 9, 9, 10, and the
sweep reads twice in those 18 cycles. With the epoch left open, so that no sweep runs, every write of the
same streams takes 8 cycles. The table follows a write at 10 cycles in bank 0, in a build that printed
the bank's issue signals. A is the edge that accepts the write. Uncontended, the write would read at A+3
and its acknowledge would be taken at A+8.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Bank 0, ``mesh0`` write of a stream 3 cycles apart
     - Why
   * - A+2
     - sweep read while the write waits in its crossbar slot
     - four slots held off by the earlier writes of the stream
   * - A+3
     - write-back of the previous write (``dma3``)
     - that write read one edge late, after the write-back of the write before it
   * - A+4
     - write-back of the sweep's harvest step
     - the line read at A+2 was an old one
   * - A+5
     - the write reads, and its acknowledge is taken at A+10
     -

The held-off sweep read is reached only by queues of lookups, as in the last phase of ``harvest``, and by
contended streams such as these.

Writes that share the log port
------------------------------

The interface specification (Acknowledge) counts writes that make a record as uncontended only while at
most eight of them are accepted in any 12 consecutive cycles. ``make bench-log-share`` measures that
share and the shares around it. It builds a copy of the bench with the tasks of
``tests/log_share_phases.sv`` added (the locked bench file stays as it is) and runs each case of
``tests/cases/log_share_runs.txt`` for seeds 1 to 200, at 12 banks or, with ``LOG_SHARE_BANKS=16``, on a
copy of the RTL at 16. Every case writes one line in every set of every bank, closes the epoch and then
sends copy-on-touch writes to old lines from set 255 down, while every bank sweeps and the log queue stays
full, with every consumer ready. The run fails when a write of a case of the class ``within`` is
acknowledged after more than 9 cycles, or when a run is missing, ends without its result line, accepts a
write late or ends its sweep before its writes. The other classes are measured.

- ``share`` draws distinct ports and banks from the seed, one bank for each port, and sends 24 writes
  from each port at the same edges, a given number of cycles apart, without waiting for acknowledges.
- ``share_random`` runs for 1,000 or 400 cycles. At each edge every port, in a seeded order, sends a
  write with a given chance to a bank drawn from those free, while no bank takes a write within 4
  cycles of its last one, no port sends one within ``port_spacing`` cycles of its last one (4 unless
  the case sets it), no two writes of one edge go to one bank, and at most ``limit`` writes are accepted
  in any ``window`` consecutive cycles. In the class ``hits`` a share of the writes (``hit_percent``)
  are hits on the bank's last copied line, which make no record and do not count towards ``limit``.
  Those runs also count, for copies and hits apart, the writes over 9 cycles and the writes over 9
  cycles plus one for each acknowledge of their port sampled while they waited.

Results of ``make bench-log-share`` on the RTL of release 1.5, 200 seeds each (run record p02):

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Class
     - Case (share of the log port)
     - Writes, 12 banks
     - Worst, 12 banks
     - Writes, 16 banks
     - Worst, 16 banks
   * - within
     - random, 8 in 12 cycles, 1,000 cycles, chance 100% and 70%, and 30% with ports writing every 2
       cycles
     - 400,277
     - 9
     - 400,288
     - 9
   * - within
     - random, 4 in 6 cycles and 2 in 3 cycles
     - 107,198
     - 9
     - 107,197
     - 9
   * - within
     - 8 streams 12 apart, 4 streams 6 apart (2/3)
     - 57,600
     - 9
     - 57,600
     - 9
   * - beyond
     - 6 streams 9 apart (2/3), 5 streams 7 apart (0.71), 8 streams 11 apart (0.73), 6 streams 8 apart
       (3/4)
     - 120,000
     - 9
     - 120,000
     - 9
   * - beyond
     - 3 streams 4 apart (3/4)
     - 14,400
     - 10 (60 writes in 28 runs)
     - 14,400
     - 10 (20 writes in 10 runs)
   * - beyond
     - 4 streams 5 apart (4/5)
     - 19,200
     - 12 (992 writes in 187 runs)
     - 19,200
     - 12 (1,385 writes in 198 runs)
   * - beyond
     - random, 16 in 24 cycles (2/3 in bursts of up to 16)
     - 54,400
     - 15 (52 writes in 43 runs)
     - 54,400
     - 16 (22 writes in 18 runs)
   * - beyond
     - random, 3 in 4 cycles
     - 60,000
     - 10 (22 writes in 16 runs)
     - 60,000
     - 10 (17 writes in 11 runs)
   * - contended
     - 1 stream 3 apart
     - 4,800
     - 10 (200 writes)
     - 4,800
     - 10 (210 writes)
   * - contended
     - 2 streams 3 apart, each on its own bank
     - 9,600
     - 12 (735 writes)
     - 9,600
     - 12 (531 writes)
   * - contended
     - random, 8 in 12 cycles, chance 30%, ports writing in consecutive cycles
     - 132,307
     - 11 (225 writes in 130 runs)
     - 132,254
     - 10 (179 writes in 122 runs)

A share of two thirds is not enough by itself. With up to 16 writes in any 24 cycles the draws make
bursts of up to 16 writes, and some writes then took 15 and 16 cycles (not traced further). The window of
12 cycles holds a burst to eight writes. A port that writes in consecutive cycles is contended in the
interface specification's terms whenever a sweep step delays one of its writes, because that write's
acknowledge then reaches the port with the next one's and one of them waits. At 12 banks every one of the
225 writes over 9 cycles in that case had a write of its port one cycle before or after it (run record
p02). Three streams 4 cycles apart pass in the bench's own phase, whose ports and banks are fixed, and
take 10 cycles for some other draws (see the performance document, Latency). With
``tests/cases/log_share_too_many.txt``, which puts that case in the class ``within``, the run fails (seed
12 of 20, two writes at 10 cycles).

The cases above send only copy-on-touch writes, and they rarely put a write behind two records of its
bank. Every lookup needs a free lookup record entry before its read, a hit too, so a hit that follows two
records of its bank after the bank's grant went to its sweep record waits, and the interface
specification counts it as contended. The ``hits`` cases measure this at the share (run record p03):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Case, 8 in 12 cycles, 1,000 cycles, 200 seeds
     - Over 9, 12 banks
     - Worst, 12 banks
     - Over 9, 16 banks
     - Worst, 16 banks
   * - hits 6%, 10% and 15%, ports every 4 cycles
     - 11 writes in 10 runs (7 beyond the port allowance)
     - 12 (hit), 11 (copy)
     - 3 writes in 3 runs (2 beyond)
     - 10
   * - hits 50%, ports every 4 cycles
     - none
     - 9
     - none
     - 9
   * - hits 15%, chance 70%, ports every 2 cycles
     - 1 write (none beyond)
     - 10
     - 1 write (none beyond)
     - 10
   * - hits 33%, ports writing in consecutive cycles
     - 1,021 writes in 199 runs (none beyond)
     - 12
     - 1,737 writes in 200 runs (none beyond)
     - 12

The port allowance is one cycle for each acknowledge of the write's own port sampled while it waited.
These waits show in a few runs of 200, so the worst figures are no bound.

Same-cycle groups
-----------------

The interface specification (Tracking, Same-cycle groups) gives every group exactly one newly-dirty
acknowledge on a clean granule and none on a dirty one. A write of another line that reaches the bank
between the members is no exception, because the members pass the bank back to back. The model checks
every group that any run makes, and ``collide`` adds the directed cases below. Each case sends its
members as a bundle, so they are accepted at one edge.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Case
     - How
     - Checked
   * - split groups
     - Twelve trials: four pairs, four groups of three and four of all eight ports. A DMA member first
       has three or four writes queued for a busy bank, and a mesh member sends a write of another line
       of the group's set right after its own. Every other trial holds ``log_ready`` low for 120 cycles
       once the members are taken. The set is free, so the model predicts no single result in it.
     - exactly one newly-dirty acknowledge for the group's granule, and the granule in an eviction
       record
   * - refused member and arming edge
     - A group of three with one member refused for bits [63:60], and one with two refused. A group
       taken at the edge of a ``CTRL`` write that arms, and one at the edge of a ``CTRL`` write that
       disarms.
     - error bit for the refused members and one result for the rest; nothing set at the arming edge,
       so a later write of the granule is newly dirty; one result at the disarming edge
   * - held member
     - Bank 5 stalled (below). ``dma1`` puts a write into its slot for bank 5, then a pair with
       ``mesh2`` whose member waits in send entry 0, then six writes to six other banks, which pass it
       through entry 1.
     - the six acknowledged while the member waits, then one result for the pair
   * - back-to-back groups
     - Bank 9 stalled. Four groups of ``dma1``, ``mesh1`` and ``mesh2`` on two granules of one line,
       the first evicting the set's old line, then ``log_ready`` low 60% of the time for 300 cycles,
       so that the bank has no FIFO credit in the middle of a group.
     - one result for the first group on each granule, none for the second
   * - late second member
     - Bank 11 stalled. Two trials, ``dma1`` with ``mesh1`` on bank 10 and ``mesh2`` with ``dma2`` on
       bank 8, each two groups of the same two ports on one granule. Between the groups the late port
       (``mesh1``, ``dma2``) writes another line of the set (trial 0, a free set) or another set of the
       bank (trial 1), then three writes to bank 11. ``log_ready`` rises once the first groups and the
       writes between them are acknowledged. Then the same two pairs on bank 2 in its credit pauses,
       each with a write of another line of the set between its groups.
     - the first group newly dirty, the second held until the release, then newly dirty again after
       the eviction (trial 0) or not at all (trial 1); the granule in an eviction record (trial 0). In
       the credit pauses one or two results for the two groups
   * - late member after a credit gap
     - Bank 3 idle, its last grant to ``mesh3``. At one edge ``dma0`` to ``dma3`` send newly-dirty hits
       on four sets of the bank and ``mesh0`` and ``mesh1`` a pair on a clean granule. Then ``mesh1``
       writes another set of the bank, and the same pair follows.
     - one result for the first pair and none for the second; every write acknowledged within 300
       cycles
   * - groups at the end of a drain
     - Disarmed, a ``CTRL`` write that arms and a group of three behind it, held until every
       ``req_ready`` has fallen and taken at the first edge at which the ports accept again. Then
       disarmed, granularity 2, and the same with a pair on lines base + 1 and base + 13, which share a
       granule only at granularity 2.
     - the group taken at that edge; one newly-dirty result for each group
   * - groups around a close
     - A close on ``mesh0`` and behind it 24 groups of three ports on one granule and 24 pairs on
       another, one at every edge at which the ports take them.
     - in each epoch one result for the first group on each granule and none for the later ones
   * - configuration under a waiting member
     - Bank 7 stalled. ``dma2`` has three writes for it, then a pair with ``mesh1``, whose ``dma2``
       member waits in its input FIFO while ``mesh0`` disarms, writes granularity 2 and arms again.
       ``log_ready`` rises 100 cycles later.
     - the member decoded under the arming and granularity of its own edge: status as predicted at
       acceptance, one result for the pair

The late second member follows finding F5 of the models, where the second group's member on one port
reaches its slot at least one edge after the first group's last grant while the other port's member
already waits in its slot. The bench cannot see the slots, so the case makes the gap long and shows it at
the pins. Behind the write between the groups, the late port sends three writes to the stalled bank. The
first takes the port's slot for that bank and the other two fill both send entries, so the late member
waits in its input FIFO and cannot reach bank 10 or 8 until bank 11 takes a lookup again. Before
``log_ready`` rises the bench requires both members of each first group and the write between them
acknowledged, and the writes to bank 11 and both members of each second group still owed. The first
group's last grant therefore came before the late member left its port, while the early port had
nothing ahead of its second member. The write between the groups takes the late port's slot first, as in
the models' counterexample, where a readiness register loaded before the edge's grant starts the second
group with that write or an empty slot in place of its member. In trial 0 the write between is acknowledged before the second group
can reach the bank, so it has evicted the line and the second group must be newly dirty again.

The long hold leaves the early port's second member out of its slot until after the first group has
gone, so the edge that grants the first group's last member is left to the second part of the case. Bank
2 is stalled while both groups and the write between are taken, and then runs with ``log_ready`` low 60%
of the time, as in the back-to-back groups. A credit pause after the first group's first grant lets the
early port's second member fill its slot before the last grant, while the late port's slot refills with
the write between. Whether the write between passes the bank before or after the second group is free,
so the bench asks for one or two results over both groups, and the model holds each group to at most
one. Whether a credit pause falls between the first group's members at that edge cannot be seen at the
pins, and a copy of the RTL with the fault of finding F5 passes both parts.

The credit-gap case reaches that edge at a known cycle, using the bank's write-backs in place of the log
port. A newly-dirty lookup takes the SRAM again two edges after its read, so a bank that reads two of
them on consecutive edges is then held for two edges. Its FIFO credits come back in pairs, with two
edges between pairs. All six writes of the first edge reach their slots together. The arbiter starts at
``dma0``, so the hits take the three free credits and the first of the first returned pair, and
``mesh0``'s member takes the second. ``mesh1``'s member then waits for the next pair. Counted from the
first grant at edge g, the grants on the RTL and on a copy whose readiness register is loaded from the
slots before the edge's grant (the fault of finding F5, ``tests/cases/early_ready.sed``) are as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - RTL
     - Faulty copy
   * - g to g+3
     - the four hits
     - the same
   * - g+4
     - ``mesh0``'s first member
     - the same
   * - g+5, g+6
     - no credit, and ``mesh0``'s second member enters its slot at g+6
     - the same
   * - g+7
     - ``mesh1``'s first member, the last of the first group
     - the same, and the readiness register marks both ``mesh0`` and ``mesh1`` ready
   * - g+8
     - nothing ready
     - ``mesh0``'s second member starts the second group, with ``mesh1`` still to grant and its slot
       empty
   * - g+10, g+11
     - the write between (g+10), granted alone
     - the write between (g+11), granted as the second group's ``mesh1`` member
   * - g+14, g+15
     - the second group
     - nothing. ``mesh1``'s second member waits in its slot for a ``mesh0`` member that never comes.

At the pins the faulty copy acknowledges ``mesh0``'s second member ahead of the write between, which is
still a free order, and never acknowledges ``mesh1``'s second member. The case fails the run when one of
its writes is still owed 300 cycles after they were queued. Moved to any other of the 12 banks, it
catches the fault in the same way. Whether the write between passes the bank before or after the second
group does not change the result, since it writes another set.

The drain case holds its group until the bench has seen every ``req_ready`` low after the ``CTRL``
packet, and then sends it as a bundle, which goes at the first edge at which its ports are ready again.
The group is therefore the first write accepted after acceptance resumes, decoded under the new arming
and granularity (interface specification, Registers). A group decoded under the old state would give no result when disarmed, or
two results on two granules at granularity 0.

That group is alone in its set, so its writes give one result even when they join no group, because the
bank takes them one after another on one line. ``make bench-resume`` runs the case that tells the two
apart. It builds a copy of the bench with ``tests/resume_phases.sv`` added and runs ``resume``, in which,
four times, a ``CTRL`` write arms the block and two groups on two lines of one free set follow it, taken
at the first accepting edge. The members of the two groups alternate in port order (``dma0``, ``dma2``,
``mesh1`` and ``mesh3`` on one line against ``dma1``, ``dma3`` and ``mesh2`` on the other in bank 0, the
reverse in bank 11, and pairs in banks 5 and 10). The bank's round-robin arbiter would interleave them as
single writes, and each would then evict the other line. On the RTL each line gets one newly-dirty
result and the run sends eight records, one eviction and one harvest record for each set.

A port takes a write into a group at acceptance, under the arming of its settings copy, so this case
shows the copies loading at S+1 (Angrboda-DTE units, Configuration unit). On a copy of the RTL whose
settings copies load in every cycle except the one after a register write
(``tests/cases/settings_write_inverted.sed``), the first writes after the drain are decoded armed, since
decode comes a cycle later, but they join no group. Every one of them is newly dirty and evicts the
other line, and ``make bench-resume-fault`` requires the run to fail::

  ERROR cycle 305: port 2 tag 000: second newly-dirty result of 4 writes to one granule accepted at cycle 293 (line 00fbdf7398d8)
  ERROR cycle 313: resume pair bank 0 set 230: 4 and 3 newly-dirty results for two groups
  settings copies loaded out of turn: BENCH FAIL (12 errors)

That copy also loads the windows, their enables and the granularity one cycle late after a write. No
output can show this. Those fields are read at decode, at least one cycle after acceptance, and the
interface specification leaves the order free for writes accepted before the configuration write's
acknowledge is taken. The acknowledge leaves ``mesh0`` at the earliest one cycle after the copy loads,
so a write accepted after it is decoded at least a cycle after even the late copy has loaded. After a disarming write the late copy puts the first writes into groups, but they are
acknowledged at decode as disarmed and never reach a bank, and the group detector writes a port's mask
entry at every acceptance, so no stale mask remains.

A bank is stalled by holding ``log_ready`` low while four other ports send 96 writes that each evict a
line of the bank (sets 0 to 95). The log queue and then the bank's record entries fill, and the bank takes
no further lookup. The bench waits until writes to the bank are owed and none has been acknowledged for
40 cycles, and fails the run when that has not happened within 400 cycles.

On the RTL before the gang grant, 11 of the 12 split groups gave two newly-dirty results (all but the
first pair), and the configuration case failed. There the ``CTRL`` write took effect at once, so the
waiting member and four writes of the stalling ports, still in their input FIFOs, were decoded disarmed
and acknowledged with status 0 instead of their predicted protected and newly-dirty bits. The other
cases passed on that RTL, since it had no mask table to wrap and no group register to mix. On the RTL
with the gang grant every case passes, and none of the run's 237 same-cycle groups gives a second
result.

Directed tests from the model checks
------------------------------------

Each counterexample of the Angrboda-DTE models (section Directed tests) stands in one of the runs.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Case
     - Run
     - How
   * - bypass
     - ``collide``
     - Two ports write one clean granule of a protected page in one edge, for all 16 pairs of a
       DMA and a mesh port. One is newly dirty, one downgrade arrives, and the bit is in the
       harvest record at the close.
   * - F4
     - ``collide``
     - A DMA port with three or four writes waiting for a busy bank and a mesh port write granule g in
       one edge, and the mesh port then writes another line of g's set. Now one of the split groups of
       Same-cycle groups below: exactly one of the two is newly dirty, and g is in an eviction record.
   * - F1
     - ``backpressure``
     - 96 writes that each evict in one bank, and two lines of one set written in turn by one port,
       both with ``log_ready`` low, then released: no record lost or doubled. One bank then finishes
       0.92 hit lookups a cycle (``bank_hit_lookups_per_cycle``), which only a bank that reads on
       consecutive edges can reach, and the ``workload`` run's 7.0 lookups a cycle over 12 banks
       also needs it.
   * - F3
     - ``harvest``
     - A close with ``log_ready`` low, then writes to the old lines in set order at twelve paces, one
       for each bank, so that some meet the sweep just before it reaches their set. Every
       copy-on-touch record arrives before the close event, and the event's count equals the set
       bits of the epoch's records.
   * - F2
     - ``close_stall``
     - A close, a second close and a write back to back on ``mesh0``, then a close, an ``EPOCH`` read
       and a write, with writes outstanding on the other ports. The second close is refused, the read
       returns the new epoch and the write is acknowledged.
   * - credits
     - ``backpressure``
     - ``log_ready`` and ``evt_ready`` low while all ports write until every ``req_ready`` has been
       low for 100 cycles (144 writes were taken), then released. Every request is acknowledged once
       and no record or event is lost.
   * - F5
     - ``collide``
     - The late second member and the late member after a credit gap of Same-cycle groups below: two
       groups of the same two ports, the second group's member on one port held in its input FIFO until
       the first group is acknowledged, or held in the send buffer behind a write of its own port while
       the other port's member fills its slot in a gap of the bank's credits. The second case fails on
       a copy of the RTL with the fault (``make bench-early-ready-fault``).
   * - drain
     - ``collide``
     - The groups at the end of a drain of Same-cycle groups below, after an arming write and after a
       granularity change; two interleaved groups on one set after an arming write (``make
       bench-resume``), which fail on a copy of the RTL whose settings copies load late (``make
       bench-resume-fault``).

Design review coverage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Finding
     - Run
     - How
   * - DR1
     - ``workload``
     - measures ``lookups_per_cycle`` on the RTL, at least 6.0
   * - DR2
     - ``reset``
     - a write held from the first cycle after reset on every port, acknowledged within 9 cycles of
       its acceptance, after both resets
   * - DR3
     - ``collide``
     - same-granule pairs just before and after a close, and collisions during the sweep
   * - DR4
     - ``granularity``
     - every code with lines of another code present; every record checked
   * - DR5
     - ``idle``
     - single writes to every bank from every port after 10,000 quiet cycles and after gaps
   * - DR6
     - ``latency``, ``sweep_latency``; ``make bench-log-share``
     - the latency figure includes writes to every bank during a harvest sweep; copy-on-touch writes
       and hits 12, 16 and 4 cycles apart while every bank sweeps with the log queue full, alone and on
       four and eight banks at once, and streams on two and three banks; seeded draws at and around the
       interface specification's share of the log port (outside CI)
   * - DR7
     - ``reset``, ``reset_edges``
     - descriptors taken at R1 and R2 are never acknowledged and none is taken at R3 or later, for
       resets of 4 to 8 cycles, idle and in mid-traffic
   * - DR8
     - (address-map model); ``evict_recount``
     - the page test uses all 256 sets of every bank at 12 banks
   * - DR9
     - ``backpressure``
     - log and event ports stalled until every port stops, with nothing lost
   * - DR10
     - ``counter``
     - threshold met inside a step of several increments, once per epoch
   * - DR11
     - ``harvest``
     - no record of an epoch may follow its close event
   * - R2-1
     - ``close_stall``
     - closes refused while the previous close event is held up by the log port
   * - R2-2
     - ``evict_recount``
     - count and downgrade per residency, and the count equal to the records' set bits
   * - M1
     - ``backpressure``, ``workload``
     - evicting writes with ``log_ready`` low lose no record; ``lookups_per_cycle`` 7.0 needs reads on
       consecutive edges
   * - M2
     - ``close_stall``
     - a close, a second close or a register read, and a write back to back on ``mesh0``
   * - M3
     - ``harvest``
     - copy-on-touch records of a sweep held up by the log port arrive before the close event
   * - M4, G0
     - ``collide``
     - split groups of two, three and eight ports with another line of their set between the members,
       half of them with ``log_ready`` low: exactly one newly-dirty result each; every other group of
       every run is held to the same
   * - G1
     - ``collide``
     - a member held in send entry 0 while six later writes of its port pass it
   * - G2
     - ``collide``
     - a disarm, a granularity write and an arm while a member waits in its input FIFO
   * - G4
     - ``collide``
     - back-to-back groups of the same three ports while their bank has no FIFO credit, and of two
       ports with the second group's member late on one port; the late member after a credit gap,
       which fails on an arbiter whose readiness register is loaded before the grant

Results
-------

On the RTL at 12 banks every run passes, and so do ``sweep_latency`` and ``reset_edges`` run alone by
name. The times are wall-clock seconds of one ``make bench`` built with 5 threads on the build machine
at a load of about 8, 9.1 seconds for all twelve, and of the two runs alone. The phases with writes on
several banks, which ``latency`` and ``sweep_latency`` end with, take about 3 of those seconds. The sign-off command's bench check (``--only
bench``) passed all 15 items, with 5.2 seconds of simulation for the same runs at a load of about 10.
The RTL freeze record shows both new phases failing on the RTL before lookup records were put ahead of
sweep records and ``req_ready`` was cleared with the first reset stage. The phases with writes on several banks fail on
the RTL in which a bank's sweep record took every second pop and the flush unit alternated its grants
(worst 15 cycles with four banks, 31 with eight, 71 with three streams 4 apart, at 12 and at 16 banks).

In ``sweep_latency`` at 12 banks, with every consumer ready and the log port taking 569 records in 573
cycles, 3 of the 48 copy-on-touch writes accepted 12 cycles apart take 9 cycles and the rest 8. At 16
cycles apart 1 of 48 takes 9, and 1 of the 32 writes of the two streams 4 cycles apart. With writes on
several banks the log port stays full (473 records in 477 cycles with eight banks 12 cycles apart), and
every write takes 8 cycles with four and eight banks in rounds; 1 of the 48 writes of two streams 6
apart takes 9, and 3 of 72 of three streams 4 and 6 apart, the rest 8. At 16 banks (the same bench on a
copy of the RTL with ``DEFAULT_NUM_BANKS`` at 16) the run also passes, with at most 9 cycles in every
phase (38 of the 320 writes of eight banks 16 cycles apart at 9, the most in one phase). In ``reset_edges`` every ``req_ready`` is low after R2 and no
descriptor is taken at R3 or later, at 12 and at 16 banks. At 12 banks 150 descriptors are taken at R1
and R2 over the ten resets, none of them is acknowledged, and the ports are ready again 261 cycles after
each reset.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Run
     - Result
     - Time (s)
     - Figures and notes
   * - ``workload``
     - pass
     - 0.51
     - ``lookups_per_cycle`` 7.0 (7.000)
   * - ``latency``
     - pass
     - 3.96
     - ``ack_latency_cycles`` 9, and 8 without a sweep (``ack_latency_quiet_cycles``); every port and
       bank 8 quiet and 9 during a sweep; 171 of the 384 stream writes at 9, the rest at 8; groups of
       two to eight at 9, 10 and one more each, with the extra cycle from the third member on a clean
       granule, as the specification gives; the phases of ``sweep_latency`` at 9 at most
   * - ``sweep_latency``
     - pass
     - 2.30
     - ``sweep_ack_latency_cycles`` 9 (see above)
   * - ``idle``
     - pass
     - 0.21
     - ``ack_latency_after_idle_cycles`` 8
   * - ``reset``
     - pass
     - 0.23
     - every ``req_ready`` low after R2; ``reset_transfers_after_r2`` 0, and 152 descriptors taken at R1
       and R2 over the ten resets of its trials, none acknowledged
   * - ``reset_edges``
     - pass
     - 0.13
     - ``reset_transfers_after_r2`` 0 (see above)
   * - ``collide``
     - pass
     - 0.26
     - 192 contended granules and 237 same-cycle groups, none with a second newly-dirty result, the 12
       split groups included
   * - ``granularity``
     - pass
     - 0.24
     -
   * - ``backpressure``
     - pass
     - 0.52
     - every port stopped after 144 writes with both ports stalled; ``bank_hit_lookups_per_cycle`` 0.92
   * - ``counter``
     - pass
     - 0.08
     -
   * - ``harvest``
     - pass
     - 1.01
     - every busy-bank close event 1,595 cycles after the close packet, with 41 writes owed (bounds
       1,470 and 1,723)
   * - ``close_stall``
     - pass
     - 0.11
     -
   * - ``evict_recount``
     - pass
     - 1.41
     - 22,282 writes
   * - ``random``
     - pass
     - 0.53
     - also passes with seeds 2 to 40

In the ``latency`` run a write meets a harvest step only in a narrow window: the sweep must have
issued a read of a valid line at the edge at which the write enters its crossbar slot, so that the
line's write-back takes the write's SRAM cycle. Rounds of writes to every bank while all banks sweep
met it for 6 of the 96 port and bank pairs. The pass with one bank sweeping alone, and writes to it with
0 to 3 idle cycles between them, meets it on every pair, nearly always after 2 idle cycles.

The design lets a write held behind a busy bank lose its newly-dirty result to a later write of another
port, and counts writes accepted until ``req_ready`` falls in the old epoch. The interface specification
(sections Tracking, Epochs and Where requests meet) states both outcomes, and the bench checks them as
described above. No disagreement with the RTL is left.

Together the runs reach 100% of the RTL's lines (833) and 99.2% of its branches (385 of 388), in the
sign-off command's coverage check on the RTL with the same-cycle groups. The three branches left are the
saturation of the newly-dirty count, one arm of the flush unit's sequence compare, and the configuration
unit's default arm for a register number below the window registers, which no write that is carried
out reaches.

These coverage figures and the mutant counts below were taken before the late member after a credit
gap was added to ``collide``, and before the RTL put lookup records ahead of sweep records and cleared
``req_ready`` with the first reset stage. They have not been measured again since.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic. The bench
catches 29 of the 30 (85% needed) and all 20 in control logic (70% needed), in the whole sign-off run
s03. On the RTL with the same-cycle groups the draw moves, and the strict bench again catches 29 of 30
and 20 of 20. Its one survivor, number 11, is the fault of mutant 10 below on another slice's gate. Before the busy-bank phase of ``harvest`` it caught 17 of the 20. That phase fails on each of 93,
105 and 109 in the sign-off command's own mutated design, where each change sits in one bank, and on
copies of the RTL with the change made in every bank, and it passes with no mutant on.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Test
   * - 15
     - a step of the bank residue (region mod 12) in ``mesh2``'s ingress
     - caught by ``granularity``, whose writes to lines anywhere in the address space make every bit
       of the region choose the bank; a write sent to the wrong bank comes back with the wrong
       region in its record
   * - 19
     - the slot of ``dma0``'s acknowledge store when two acknowledges enter it in one cycle
     - caught by ``backpressure``, whose last phase mixes refused descriptors into the writes of every
       port while its acknowledge consumer stalls, so that a local and a bank acknowledge enter the
       store in one cycle at every position
   * - 22, 28
     - one bit of the clean-page mask in one bank (bit 37 against bit 5, and bit 38 against bit 36 at
       2 KB and 4 KB granules)
     - caught by ``evict_recount``, whose page test covers every bit of the line with every page bit
       at every granularity in every bank; the earlier test tried one random bit for each bank
   * - 10
     - the test enable of the clock gate of one acknowledge-crossbar slice, inverted
     - survives in the sign-off count, and is caught by the clock-gate check below. With ``scan_en``
       low the gate then stays open, which costs idle power and changes nothing at the pins, and with
       ``scan_en`` high it gates as in function, which changes nothing either, since ``scan_out`` is
       tied low in the RTL. No run that reads only the pins can see it.
   * - 93, 109
     - ``issue_sweep`` stuck at 1 or inverted where one bank forms ``sweep_held_off``, so its hold-off
       count never advances (control)
     - caught by ``harvest``, whose busy-bank phase gets no close event within 1,682 + n cycles,
       because that bank's sweep never reads while its lookups wait
   * - 105
     - bit 1 of the hold-off count's increment stuck at 1 in one bank (control)
     - caught by ``harvest`` in the same way. The count runs 0, 3, 6, 7, 2, 3 and never reaches 4, so
       the sweep starves instead of reading sooner.

On the RTL with the branch clock gates (``signoff run signoff/dte.toml --only mutants``) the locked bench
again catches 29 of 30 and 20 of 20, and one control mutant (106, ``wb_valid`` stuck at 1 in one bank's
SRAM enable) was set aside by the command's rule and redrawn. Two of the mutants sit in the new wake logic
and one in a bank's idle output, and all three are caught:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Change
     - Caught by
   * - 7
     - ``bank_sent`` stuck at 0 (a lookup leaving a send buffer no longer wakes its group)
     - ``idle``
   * - 104
     - ``&bank_idle`` inverted in ``south_wake``
     - ``reset``
   * - 23
     - ``init_done`` inverted in bank 8's ``idle``
     - ``reset``

The survivor is again the inverted test enable of an acknowledge-crossbar slice gate, now number 11,
which only the clock-gate check sees.

Clock gates
-----------

"Clock gating throughout" and the idle-power limit need every gate to hold its clock while its enable is
low and ``scan_en`` is low. That is not visible at the pins, so ``make bench-gates`` builds the bench
together with ``tests/gate_watch.sv`` and runs every run of the design description. The file binds a
watcher to every clock-gate cell of the kit, ``ICGx1`` to ``ICGx8DC`` in the R, L, SL and SRAM flavours.
The RTL instantiates ``ICGx1_ASAP7_75t_R`` in ``dte_clock_gate``, and the netlists hold the same cells
at other sizes, so the watcher follows each gate into them. A cell name that the design does not use
binds nothing, and a netlist without these cells has no watcher.

The watcher reads only the cell's ``CLK``, ``ENA`` and ``GCLK`` pins and the bench's ``scan_en``. It keeps
its own copy of the cell's latch with ``scan_en`` in place of the ``SE`` pin, and counts every gated clock
edge at which that copy is closed. Gates are judged from the third reset edge on, as outputs are. Each
run ends with a line such as ``GATES 52 clock gates, 233062 gated edges, 0 with enable and scan_en low``,
and the target fails on any run that does not pass or whose count is not 0.

The watcher cannot sit in the bench that the sign-off command runs, because that command counts a
``bind`` as reaching inside the design (``bench/inside``, 40 places). Mutant 10 therefore stays a
survivor there. Before the branch clock gates, the command's own bench run with the same watcher bound
passed all 15 items with 46 gates watched. That run has not been repeated.

On the RTL every run shows no such edge. On a copy whose acknowledge crossbar has the inverted test
enable of mutant 10, the bench itself still passes every run, and the check fails every run from the
first cycle after reset on. ``idle`` then counts 19,676 of its 39,770 gated edges with enable and
``scan_en`` low, and ``workload`` 22,903 of 255,965.

On the final netlist of the r09 layout, built with the project's clock-gate model under every size and
flavour, ``idle`` and ``workload`` pass and watch all 3,666 gates (sizes x1 to x8DC), with no gated edge
while disabled. That netlist predates the same-cycle groups, so only these two runs were taken on it.

Branch clock gates
------------------

Release 1.2 stops the clock trunks near the root while their loads are idle. A branch gate stands in
front of each bank group (banks 0 to 2, 3 to 5, 6 to 8 and 9 to 11), one in front of both crossbars and
one in front of the flush and event units (the south branch), each driven by a registered enable
(``group_open``, ``crossbar_open``, ``south_open``). A wake term that comes one edge late loses work
silently, and the block hangs or repeats an output much later. The runs of ``dte_tb`` rarely meet a
closed branch, so a second testbench, ``wake_tb`` in ``tests/wake_tb.sv``, drives work into an idle block
on purpose.

``wake_tb`` has its own top with the instance ``dut`` and the port signal names of ``dte_tb``, so that
checkers can be bound into it by those names. It uses the same falling-edge engine, the same
reference model and the specification's bank mapping, and checks every acknowledge, record and event
as ``dte_tb`` does. It also reads the three enables, so it stays out of the sign-off command's bench and
runs only through ``make bench-wake`` (``tb/wake.mk``), which builds it as ``make bench`` builds
``dte_tb`` and runs the runs listed in ``WAKE_RUNS``.

Only the pins time the stimulus. An access that must find the block asleep is sent 16 cycles after the
pins went quiet (nothing owed and no output valid). At the edge that accepts it the bench requires all
six enables low and fails otherwise. The RTL closes every branch within two cycles of quiet pins. A run
with ``+branches_forced`` skips the enable checks, so a run with the enables forced to 1 drives the same
pins. With the three enables forced in a copy of the bench, every run passed and gave the same
transfers at the same cycles as the normal run.

.. list-table::
   :header-rows: 1
   :widths: 14 50 28 8

   * - Run
     - What it does
     - Checks
     - Finding
   * - ``wake_latency``
     - For each port, 10,000 quiet cycles with tracking armed, then one write to each of the 12 banks,
       the later ones 16 to 55 cycles after quiet pins.
     - every branch closed before each write, latency at most 9, ``wake_latency_cycles``
     - P1, P3
   * - ``wake_reset``
     - A reset of 4 cycles (the shortest allowed), then of 20, each asserted with every branch closed.
       Writes on seven ports and a ``CTRL`` read on ``mesh0`` held from the first cycle after reset,
       then ``STATUS`` read, tracking armed and the first armed write on every port at one edge.
     - outputs low and every branch open from the third reset edge on, ports ready 256 to 400 cycles
       after reset, held writes acknowledged within 9 cycles of acceptance, and the lines written
       before the reset newly dirty again
     - none (reset)
   * - ``wake_close``
     - 25 lines, a threshold reached by one write, a close with lines, reads of ``EPOCH``, ``STATUS`` and
       ``THRESHOLD``, a close of an empty epoch, a close with a line in every bank, reads of ``COUNT`` and
       ``EPOCH``, each from idle.
     - threshold event within 100 cycles, one harvest record per line, every close event with its
       count, and every later close accepted
     - P4
   * - ``wake_threshold``
     - Three epochs of 12 fresh lines each, one per bank. ``THRESHOLD`` is written at the count from idle
       and then at 1 in the same epoch, 5 below the count in the second epoch, and one above the count
       in the third, where one more write from idle reaches it. A close follows each epoch.
     - every branch closed at each non-zero ``THRESHOLD`` write, exactly one threshold event per
       epoch carrying the epoch and the count of newly-dirty acknowledges, and no event for the second
       write or for the threshold above the count
     - none
   * - ``wake_hold``
     - ``log_ready`` or ``evt_ready`` held low for 200 cycles over an eviction record (once per bank
       group), a register-read response, a downgrade, all three at once, and a close event; then each
       port's acknowledge held the same way.
     - each output stable while held and taken exactly once, groups and crossbar closed at the
       release, the south branch open while it holds an output, and every branch closed under a held
       acknowledge
     - P5
   * - ``wake_credits``
     - 16 isolated writes to each bank from the ports in turn (new bits, hits, one eviction), each
       after quiet pins, then a close.
     - latency at most 9 on every write (a bank has 6 landing credits), each downgrade once, and a
       close that drains
     - P3
   * - ``wake_pair``
     - In every bank, four DMA and mesh pairs on clean granules of an idle bank (all 16 pairs of ports
       over the run), each pair again on the now dirty granule, and a group of all eight ports, then
       a close.
     - one newly-dirty result on a clean granule and none on a dirty one, every member acknowledged,
       at 9 and 10 cycles (9, 10 and 12 to 17 for eight)
     - P2
   * - ``wake_ports``
     - From every port, writes to banks in turn 3 to 20 cycles apart, which meet the branches at every
       point of closing, then 0 to 3 cycles after quiet pins, then once asleep. Refused descriptors, a
       register write and a read from idle, then a close.
     - latency at most 9, every branch closed before the last write of each port and before each
       refused descriptor and configuration packet, and a close that drains
     - P1

On the RTL all eight runs pass (``make bench-wake``, 1.1 seconds for the eight on the build machine at a
load of about 5). Every write, the first after 10,000 quiet cycles included, is acknowledged 8 cycles
after acceptance. Each run prints how many enables were low at each checked access (6 of 6 at every one)
and the worst delay from quiet pins to every branch closed (1 or 2 cycles). In ``wake_ports``, writes 3
to 9 cycles apart find two to four branches closed and writes 10 or more apart find all six closed, so
the sweep crosses the edges at which the crossbar, south and group branches close.

``make bench-wake-fault`` builds the bench on a copy of the RTL edited by
``tests/cases/wake_crossbar_lookup.sed``, whose crossbar branch loses the wake term of a lookup held in an
ingress input FIFO or send buffer (the fault of finding P1), and runs ``wake_ports``. The target fails
when the edit does not apply and when the run does not end with ``BENCH FAIL``. On that copy the first
write from idle reaches the stopped crossbar and is never acknowledged, and neither is any later write of
that port::

  ERROR cycle 2489: dma0 descriptor 0000030000000000 accepted at cycle 321: no acknowledge after 2000 cycles
  ERROR cycle 2489: dma0 descriptor 000046000006010c accepted at cycle 324: no acknowledge after 2000 cycles
  ERROR cycle 2489: dma0 descriptor 0000830000000210 accepted at cycle 328: no acknowledge after 2000 cycles
  crossbar without the lookup term: BENCH FAIL

The reference model accepts any threshold event count between ``THRESHOLD`` and the count, so
``wake_threshold`` checks the contents exactly. On a copy of the RTL whose counter puts ``THRESHOLD`` in
the event instead of the count, run once by hand, ``wake_close`` passes and ``wake_threshold`` fails::

  ERROR cycle 1783: threshold below the count: threshold event 200100000007, expected 20010000000c

Other copies of the RTL, each with one wake term dropped, were run once by hand on the seven runs
before ``wake_threshold``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 40

   * - Copy of the RTL
     - Finding
     - Runs that fail
     - First error
   * - crossbar branch without the lookup held in an ingress
     - P1
     - all seven
     - the first write from idle is never acknowledged
   * - group branch without a slot that holds a request for its banks
     - P2
     - ``wake_pair``
     - the first pair is never fully acknowledged
   * - group branch without its banks' own idle terms
     - P3
     - all seven
     - the first write from idle is lost, or a stale acknowledge or downgrade appears
   * - group branches without the loads of ``sweep_start``
     - P4
     - the five with a close
     - close event ahead of the epoch's harvest records
   * - south branch without the loads of ``sweep_start``
     - P4
     - the five with a close
     - no close event
   * - south branch without the close not yet reported
     - P4
     - the five with a close
     - no close event
   * - flush unit idle with ``log_valid`` high
     - P5
     - ``wake_hold``
     - south branch closed at the release, then the same eviction record taken at every edge
   * - event unit idle with ``evt_valid`` high
     - P5
     - ``wake_hold``
     - south branch closed at the release, then the same register-read event taken at every edge
   * - south branch without the load of a register-read event
     -
     - none
     - the register-read event and its acknowledge leave one cycle later, which the specification
       does not bound
   * - south branch without the load of the threshold event
     -
     - none
     - no change at the pins in these seven runs. In ``wake_threshold`` the threshold event written
       from idle leaves one cycle later, which the specification does not bound
   * - acknowledge crossbar idle with landing credits out
     -
     - none
     - no change at the pins, since a bank with landing credits out is not idle and that term also
       holds the crossbar branch

The last three leave the pins as they were or delay an output whose timing the specification leaves
free, so only the suppressed-edge checker and the forced-open comparison can see them.

The bench does not check that a suppressed edge would have changed nothing, and does not compare a
forced-open run with a normal one. Both are bound into it separately. It runs on the RTL alone, at 12
banks, with ``scan_en`` low. The 10,000 quiet cycles come before the first write of each port only (8 of
the 96 port and bank pairs), since 96 such gaps would take about 6 seconds.

Suppressed-edge checker and forced-open comparison
--------------------------------------------------

A branch gate (Angrboda-DTE design plan, Branch clock gates) is correct only if no edge that it
suppresses would have changed a register or enabled an SRAM behind it. No run that reads the pins can
show that, because a lost edge often changes nothing until much later. ``make bench-branches`` therefore
builds each bench inside ``tests/branch_top.sv``, which adds a second copy of ``dte``, ``shadow``, fed
from the inputs of the bench's ``dut``. In the copy ``group_open``, ``crossbar_open`` and ``south_open``
are forced to 1, so its branches never stop. The copy is the reference for what each edge would have done.
The bench itself is unchanged and only drives ``dut``. The define ``BRANCH_BENCH`` names the bench, and
the target builds the top twice: around ``dte_tb`` for the 12 runs of the design description, and around
``wake_tb`` for the runs that ``tb/wake.mk`` lists in ``WAKE_RUNS``. It fails when either bench or its list
of runs is missing.

``tests/branch_watch.sv`` compares the two copies after every rising edge, at the falling edge that
follows, so that the last edge of a run is judged as well. The branches are numbered group 0 to 3,
crossbar and south, and a branch is closed at an edge when its enable flop and ``scan_en`` are both low
just before it. Three checks make up the checker:

* At every edge at which a branch is closed, every register of the copy below that branch must keep its
  value, and the copy's SRAM enables below it (``sram_enable`` of each bank, the write and read enables
  of the log and event queues) must be low. Each failure prints the cycle, the branch and the register
  or enable, with the old and new value.
* At every edge, every register and every port of the units below the gates must be equal in both copies.
* Every gated clock of ``dut`` must pass exactly the edges that its enable flop allows, so that the count
  of suppressed edges is the gate's own.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Branch
     - Compared
   * - ``dte_bank``
     - its group
     - every port; the input FIFO and its credits, read stage, write-back, acknowledge, record and
       downgrade buffers, initialization and sweep registers, the local epoch; the SRAM's pins and its
       read data register
   * - ``dte_req_xbar``
     - crossbar
     - every port; each slice's slots, masks, valid bits, pointer, group registers and FIFO credits;
       ``bank_pending`` and the slot credits
   * - ``dte_ack_xbar``
     - crossbar
     - every port; each landing FIFO's head and body entries, indices and count; each port arbiter's
       pointer; the landing credits
   * - ``dte_flush``
     - south
     - every port; grant, intake, queue indices and count, read stage, output register and skid, the
       close sequence; the queue's read enables, write enables and read data registers
   * - ``dte_events``
     - south
     - every port; the same registers as the flush unit apart from the close sequence

The latches of the coarse clock gates are not compared, and neither are the macro arrays, which stay
equal while every access to them is. The units on the free-running clock (ingress, configuration,
counter, group detector) are compared only through the pins and through the unit ports above.

The forced-open comparison runs in the same simulation. Every output pin of ``dut`` must equal the same
pin of the copy in every cycle. A difference in ``ack_data``, ``log_record`` or ``evt_record`` while its
valid is low is still a difference, and it is counted apart so that it shows. Judging starts at the third
reset edge, as the bench's own does, because the enable flops have no reset and the copies may differ
until reset has acted.

Each run ends with one line per branch, one on the differences, and a verdict for each check::

  BRANCH group0   13435 of 14480 edges suppressed, 0 would change a register, 0 would enable an SRAM
  BRANCH 0 differences from the forced-open copy
  BRANCH PASS
  PINS 14480 cycles, 0 pin differences, 0 of them on data while its valid is low
  PINS PASS

``make bench-branches`` prints one line for each run with the three verdicts and the edges suppressed
per branch, and fails unless the bench, the checker and the comparison all pass in every run. It also
fails when a branch never closes in ``idle``, since every branch is expected to stop there. The results
on the RTL, as suppressed edges out of the edges judged:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10

   * - Run
     - group 0
     - group 1
     - group 2
     - group 3
     - crossbar
     - south
     - judged
   * - ``workload``
     - 35
     - 36
     - 31
     - 46
     - 27
     - 25
     - 5,848
   * - ``latency``
     - 6,303
     - 6,236
     - 6,242
     - 6,409
     - 623
     - 854
     - 24,811
   * - ``idle``
     - 13,435
     - 13,429
     - 13,424
     - 13,426
     - 12,815
     - 13,069
     - 14,480
   * - ``reset``
     - 535
     - 520
     - 546
     - 565
     - 473
     - 512
     - 6,097
   * - ``collide``
     - 5,125
     - 4,921
     - 4,969
     - 4,622
     - 1,366
     - 835
     - 9,205
   * - ``granularity``
     - 501
     - 438
     - 511
     - 493
     - 286
     - 281
     - 5,387
   * - ``backpressure``
     - 1,256
     - 449
     - 1,247
     - 1,239
     - 303
     - 69
     - 11,505
   * - ``counter``
     - 257
     - 241
     - 295
     - 363
     - 200
     - 202
     - 3,632
   * - ``harvest``
     - 11,474
     - 11,584
     - 11,452
     - 11,375
     - 645
     - 635
     - 29,273
   * - ``close_stall``
     - 141
     - 127
     - 113
     - 163
     - 107
     - 53
     - 5,388
   * - ``evict_recount``
     - 407
     - 361
     - 322
     - 408
     - 228
     - 250
     - 23,427
   * - ``random``
     - 389
     - 1,130
     - 2,347
     - 3,840
     - 273
     - 198
     - 10,227
   * - ``wake_latency``
     - 83,949
     - 83,949
     - 83,949
     - 83,951
     - 83,345
     - 83,591
     - 84,382
   * - ``wake_reset``
     - 531
     - 526
     - 526
     - 533
     - 437
     - 465
     - 1,364
   * - ``wake_close``
     - 1,304
     - 1,304
     - 1,293
     - 1,301
     - 1,057
     - 1,110
     - 3,184
   * - ``wake_threshold``
     - 1,522
     - 1,522
     - 1,514
     - 1,522
     - 1,278
     - 1,342
     - 3,404
   * - ``wake_hold``
     - 4,475
     - 4,474
     - 4,475
     - 4,474
     - 4,351
     - 2,775
     - 5,292
   * - ``wake_credits``
     - 5,075
     - 5,074
     - 5,072
     - 5,070
     - 3,865
     - 4,367
     - 6,195
   * - ``wake_pair``
     - 3,071
     - 3,070
     - 3,068
     - 3,066
     - 2,161
     - 2,591
     - 4,139
   * - ``wake_ports``
     - 2,587
     - 2,571
     - 2,584
     - 2,586
     - 1,463
     - 1,874
     - 3,777

The last eight rows are the runs of ``wake_tb``. Every run of both benches passes all three checks, with
no suppressed edge that would change a register or enable an SRAM and no pin difference. ``workload``
keeps every branch open nearly all the time, as expected under full load. The 20 runs take about 23
seconds together at a load of about 6, and the two builds took 3 and 6.5 minutes with 4 threads while
other builds ran.

``make bench-branch-fault`` builds the same top on a copy of the RTL edited by
``tests/cases/no_sweep_wake.sed``, which drops ``sweep_load`` and ``sweep_start`` from the wake terms of
the bank groups and the south branch (review finding P4), and runs ``counter``. The target fails unless
the checker finds suppressed edges that change a register or enable an SRAM and the pin comparison
finds differences, each on its own. On that copy the first close finds the bank groups and the south
branch closed::

  ERROR cycle 308: branch south: suppressed edge would change u_flush.close_state from 0 to 1
  ERROR cycle 308: branch group0: suppressed edge would change u_bank[0].bank.epoch_local from 0 to 1
  ERROR cycle 309: branch group0: suppressed edge would enable u_bank[0].bank.sram_enable
  ERROR cycle 313: pin log_valid is 0 behind the gates and 1 forced open
  no sweep wake: 28202 suppressed edges that change a register or enable an SRAM

The copy's banks sweep and send harvest records, while the gated design never starts the sweep, and the
bench ends on its watchdog for the missing close event. The pin comparison counts 79,486 differences.

``make bench-branch-threshold-fault`` does the same around ``wake_tb`` on a copy edited by
``tests/cases/no_threshold_wake.sed``, which drops ``threshold_load`` from ``south_wake``, and runs
``wake_threshold``. It has the same pass rule. When ``THRESHOLD`` is written at or below the count with
every branch closed, the counter raises its event while the south branch is still closed, so the event
unit misses the grant edge and sends the event one cycle late::

  ERROR cycle 662: branch south: suppressed edge would change u_events.grant_pointer from c to e
  ERROR cycle 662: branch south: suppressed edge would change u_events.source_ready from 0 to 2000
  ERROR cycle 664: pin evt_valid is 0 behind the gates and 1 forced open
  ERROR cycle 664: pin evt_record is c0000002c behind the gates and 20000000000c forced open
  BENCH PASS
  no threshold wake: 4 suppressed edges that change a register or enable an SRAM

The bench itself passes on that copy, because the event still leaves once with the right contents. The
four edges are two for each of the two thresholds written from idle, and the pins differ in 6 cycles.

To see how much of the wake logic the runs reach, we dropped each term of ``group_wake``,
``crossbar_wake`` and ``south_wake`` in turn, in a scratch copy of ``rtl/dte.sv`` whose terms a plusarg
can switch off (the copy is not kept), and ran the 19 runs before ``wake_threshold`` on each. The counts
are runs out of 19 in which the bench fails, the checker fails, and the pins differ. With no term dropped
all 19 pass. ``wake_threshold`` was then run on the copy without ``threshold_load`` only, where the
checker and the pins fail and the bench passes, as shown above. The table was taken on the RTL before
lookup records went ahead of sweep records and ``req_ready`` fell with the first reset stage, and has not
been measured again.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - Term dropped
     - Branch
     - Bench fails
     - Checker fails
     - Pins differ
   * - ``starting``
     - every branch
     - 0
     - 1
     - 1
   * - bank not idle (``bank_wake``)
     - its group
     - 19
     - 19
     - 19
   * - ``bank_req_pending`` (``bank_wake``)
     - its group
     - 8
     - 19
     - 19
   * - ``bank_sent`` (``bank_wake``)
     - its group
     - 18
     - 18
     - 18
   * - ``sweep_load``
     - groups
     - 17
     - 17
     - 17
   * - ``sweep_start``
     - groups
     - 0
     - 17
     - 17
   * - request crossbar not idle
     - crossbar
     - 3
     - 15
     - 3
   * - acknowledge crossbar not idle
     - crossbar
     - 0
     - 0
     - 0
   * - ``lookup_held``
     - crossbar
     - 19
     - 19
     - 19
   * - any bank not idle
     - crossbar
     - 17
     - 17
     - 17
   * - flush unit not idle
     - south
     - 4
     - 6
     - 4
   * - event unit not idle
     - south
     - 16
     - 16
     - 16
   * - any bank not idle
     - south
     - 15
     - 15
     - 15
   * - ``sweep_load``
     - south
     - 17
     - 17
     - 17
   * - ``sweep_start``
     - south
     - 0
     - 0
     - 0
   * - ``closing``
     - south
     - 17
     - 17
     - 17
   * - ``read_load``
     - south
     - 0
     - 10
     - 10
   * - ``read_event_valid``
     - south
     - 10
     - 10
     - 10
   * - ``threshold_load``
     - south
     - 0
     - 0
     - 0
   * - ``threshold_valid``
     - south
     - 2
     - 2
     - 2

The checker fails in every run in which the bench fails, and in more runs for five terms. Two of them
(``sweep_start`` for the groups and ``read_load``) fail no bench run at all, because the branch opens one
edge late and only the timing of a sweep step or an event moves, which the benches leave free.
``threshold_load`` behaves the same way in ``wake_threshold``, the only run that raises a threshold
event from an idle block. Elsewhere the threshold is always met by counting, while the banks that count
keep the south branch open. Two terms are caught by no run:

* The acknowledge crossbar's idle term is implied by the banks' idle terms, since every landing FIFO
  entry and every credit on its way back holds one of its bank's six landing credits, and a bank with a
  credit out is not idle. Dropping it changes nothing.
* ``sweep_start`` in ``south_wake`` is implied by ``closing``, which the same edge sets. Dropping it
  changes nothing.

The checker names the design's internal signals, so it runs on the RTL only and stays out of the bench
that the sign-off command runs. ``scan_en`` stays low in every run, so the test enable of the branch
gates is not exercised here.

Checking the bench
------------------

``make bench-fault`` builds a copy of the bench under ``build/`` whose model flips the newly-dirty bit
of every acknowledge it reads, and runs ``workload`` on it. The run ends with ``BENCH FAIL``, on exact
predictions and on groups of one write with no newly-dirty result, and the target fails unless it
does. A copy that flips bit 7 of the 100th log record before the model sees it fails the same run on an
unexpected record, a close event ahead of a record, a union of bitmaps that misses a written granule,
a count that differs from the records' set bits, and one granule whose newly-dirty acknowledge has no
record.

``make bench-gate-fault`` builds the clock-gate check on a copy of the RTL edited by
``tests/cases/ack_gate_test_enable.sed``, which inverts the test enable of the acknowledge crossbar's
gates as mutant 10 does, and runs ``idle``. The target fails unless the watcher of an acknowledge crossbar
gate reports its clock running with enable and ``scan_en`` low.

``make bench-early-ready-fault`` builds the bench on a copy of the RTL edited by
``tests/cases/early_ready.sed``, whose bank arbiters load the readiness register from the slots before
the edge's grant, and runs ``collide``. The target fails when the edit does not apply and when the run
does not end with ``BENCH FAIL``. On that copy the run fails in the late member after a credit gap, with
``mesh1``'s second member never acknowledged::

  ERROR cycle 5365: credit gap: second group's member on mesh1 not acknowledged
  ERROR cycle 5366: watchdog: credit-gap case not acknowledged
  faulty arbiter: BENCH FAIL (2 errors)

``make bench-resume-fault`` requires the ``resume`` run to fail on a copy of the RTL whose settings
copies load late (Same-cycle groups above).

What is not covered
-------------------

* The newly-dirty count saturates at 0xFFFFFFFF. Reaching it takes 2^32 newly-dirty writes, which is
  out of reach in simulation. The model saturates the same way.
* The 12-bit epoch number wraps after 4,096 closes, each at least 256 cycles long. No run closes more
  than 17 epochs.
* Outcomes that the specification leaves free are avoided as described above: two lines of one set in
  flight at once outside the free sets, writes between the edge at which a close takes effect and its
  acknowledge, and writes against a configuration write in flight. The bench does not change
  ``THRESHOLD`` while writes are in flight, and sets no threshold in an epoch with free sets.
* In a free set the newly-dirty result of each write is not predicted, only its sum over each
  granule, which the records fix. A same-cycle group in a free set must still give at most one, and
  exactly one when nothing else wrote its granule in the epoch.
* ``scan_en`` stays low in every run. Gates that fail to open in shift are left to the scan shift
  simulation, and the clock-gate check does not watch gating built from other cells than the kit's
  clock-gate cells.
* The clock-gate check runs only through ``make bench-gates``, not in the sign-off command's bench or
  its mutant count.
* The branch checker and the forced-open comparison run on the RTL only, through ``make
  bench-branches``, and not on netlists or in the sign-off command's bench.
