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
runs it on the RTL and on the netlists. ``+trace`` prints every transfer with its cycle, which is how
the findings below were traced.

How the bench checks
--------------------

Everything is decided at the falling clock edge for the rising edge that follows. At that point the
bench knows which transfers will take place (valid and ready are both stable), so the model sees every
accepted descriptor in the order of the edges that accepted it, and in port order within one edge.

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
       bench keeps source tags unique among the descriptors of a port in flight. The status must
       equal the prediction. No port may hold more than 16 acknowledges owed.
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
       acknowledges of the epoch must add up to the same count.
   * - any valid output
     - once valid and not taken, it must stay valid with the same data until it is taken.

Where the specification leaves an outcome free, the bench checks what is fixed and avoids what is not:

* Two or more writes to one granule accepted in the same edge form a group. Exactly one of them must
  be newly dirty when the bit was clean, and all other status bits are checked one by one.
* Events of different kinds are checked each against its own expectation, so their order between
  kinds is free. Only the threshold event is held to come before its epoch's close event.
* Writes accepted before a configuration write's acknowledge may see the old or the new value. The
  bench therefore holds writes back while a configuration write (other than a close) or a read of
  ``COUNT`` or ``STATUS`` is waiting or in flight.
* The order in which a bank handles writes of two different lines of one set, accepted from two
  ports, is not stated, and it decides which line is evicted. The bench never lets a write join a
  bank set while writes of another line of that set are in flight.
* The epoch of a write accepted at the same edge as an epoch close is not stated. The bench sends no
  write at the edge where it sends a close, and keeps writing from the next edge on.
* A second close is only sent once its outcome is fixed at the pins: it must be refused while records
  of the closing epoch are owed or within 200 cycles of the previous close (a sweep needs at least
  256 SRAM cycles), and it must be accepted once the previous close event has arrived.

Every run places its lines at a high tag (near line address 2^40), so that the upper address bits,
the page numbers above 2^32 and the upper window registers all take part. The ``random`` run moves
that origin at random between phases.

Reset follows the specification's count of reset edges R1, R2 and R3. Outputs are judged low from R3
on, a descriptor taken at R1, R2 or R3 is counted as lost, and outputs taken at R1 are counted as
delivered. Outputs at R2 and R3 are taken and not judged, because they may repeat what was already
taken. Nothing is judged before the first reset has acted, so netlists can start from any state.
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
     - One write at a time from every port to every bank. Then 1,536 lines are filled and the epoch
       is closed, and while the sweep reads and writes every bank, each port writes to every bank in
       rounds of eight writes to eight different banks.
     - ``ack_latency_cycles``, the worst over both passes, at most 9, counted from the accepting edge
       to the edge at which the consumer takes the acknowledge; ``ack_latency_quiet_cycles`` for the
       first pass. The run fails if the sweep ends before the second pass does.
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
     - outputs low from R3; descriptors taken at R1 to R3 are lost and never acknowledged (the run
       fails if none was taken); nothing from before the reset appears after it; held writes
       acknowledged within 9 cycles; epoch and registers back at their reset values.
   * - ``collide``
     - The same granule from a DMA port and a mesh port in one edge, for every pair; all eight ports
       on one granule and on eight granules of one page; one line back to back from one port and from
       ports in turn; one bank loaded by every port on one line; a write held in its port behind
       writes to a busy bank against a later write of another port; pairs just before and just after a
       close of 576 lines, and random collisions while the sweep runs.
     - exactly one newly dirty per group; a later write sees an earlier one; the harvest, copy on touch
       and the close count against the model. The run fails if the sweep ends before the collisions.
   * - ``granularity``
     - For each code 0 to 4: a granularity write while armed (refused), a code above 4 (refused), a
       write while disarmed, the new code, then random writes under it onto the sets and region
       numbers of lines of the old code. One close in the middle, one at the end.
     - every eviction and harvest record carries its line's code; refused writes change nothing.
   * - ``backpressure``
     - Log port stalled under eviction traffic, then event port stalled under downgrade traffic,
       1,700 cycles each; then the acknowledge consumers of ``dma0`` and ``mesh1`` stalled while the
       other ports keep writing; then every consumer stalling at random and gaps on the ports.
     - acceptance stops on every port while the log or event port is stalled, and nothing is lost;
       the stalled ports take nothing more while the other six take at least 2,000 writes in 800
       cycles.
   * - ``counter``
     - No threshold; a threshold of 43 reached in an edge where up to eight banks count; the threshold
       lowered after it fired; a threshold written at the current count; a threshold never reached;
       ``COUNT`` and ``STATUS`` reads in between.
     - one threshold event per epoch with a count in range, ahead of the close event; ``COUNT`` exact.
   * - ``harvest``
     - 768 lines, a close with the log port stalling 60% of the time, writes during the sweep (copy on
       touch and new lines), ``STATUS`` and ``EPOCH`` reads during and after the sweep, and a second
       close with the event port stalling.
     - every record of an epoch before its close event; ``STATUS`` bits for sweep and pending close.
   * - ``close_stall``
     - A close with the log port held stalled, then eight more closes over 1,100 cycles; an empty
       epoch closed twice within 100 cycles; a close after 300 cycles of a stalled log port.
     - each later close refused with the error bit until the previous close event has arrived; then
       accepted; every close event arrives.
   * - ``evict_recount``
     - 256 B granules: granule G in a protected page, a line of the same bank and set that evicts it,
       G again, G a third time. Then the same at 4 KB, with two lines of one set written in turn three
       times each. Last, at every granularity and in every bank, a granule x and then one granule in
       each page whose number differs from the page of x in one bit, and a neighbour of x in its page.
     - count 3 (then 6), one downgrade per residency, set bits over the epoch's records equal to the
       count; a downgrade for every first dirty bit of a page and none for the neighbour.
   * - ``random``
     - 16 phases from a seed: random configuration (arm, granularity, windows, threshold), closes,
       register reads, refused descriptors of every kind, random address pools, and random stalls on
       every consumer and gaps on every port.
     - everything above.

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
     - ``latency``
     - the latency figure includes writes to every bank during a harvest sweep
   * - DR7
     - ``reset``
     - descriptors taken at the first reset edges are never acknowledged
   * - DR8
     - (address-map model)
     - the bench itself uses sets 0 to 211 of every bank at 12 banks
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

Results
-------

On the RTL at 12 banks, all twelve runs together take about 2 seconds of simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Result
     - Figures and notes
   * - ``workload``
     - pass
     - ``lookups_per_cycle`` 7.0
   * - ``latency``
     - pass
     - ``ack_latency_cycles`` 9 (8 without a sweep)
   * - ``idle``
     - pass
     - 8 cycles after the idle time
   * - ``reset``
     - pass
     -
   * - ``collide``
     - fail
     - both findings below
   * - ``granularity``
     - pass
     - failed on the first finding with other addresses
   * - ``backpressure``
     - pass
     - failed on the first finding with other addresses
   * - ``counter``
     - pass
     -
   * - ``harvest``
     - pass
     -
   * - ``close_stall``
     - pass
     -
   * - ``evict_recount``
     - pass
     -
   * - ``random``
     - fail
     - first finding below; the second with other addresses

Two findings stand against the specification, and the failing runs are listed as open items:

1. A write can lose its newly-dirty status to a later write of another port. In ``collide``, ``dma0``
   sends five writes to a loaded bank and then a write to granule G of another bank (accepted at
   cycle 911). Three cycles later ``dma3`` writes G (cycle 914). ``dma3`` is acknowledged newly dirty
   after 8 cycles and ``dma0`` is not, after 22 cycles. In ``granularity`` a write of ``mesh0`` waits
   about 200 cycles behind downgrade events and loses the status to a write accepted 112 cycles after
   it. The specification (Tracking) says that a write always sees every write to the same line
   accepted in an earlier cycle. The dirty set and the counts stay right in every case.
2. Writes accepted one and two cycles after an ``EPOCH_CLOSE`` are counted in the old epoch. In
   ``collide`` the close is accepted at cycle 1321, and the writes accepted at cycle 1322 appear in
   harvest records of epoch 0 and in its close count (691 against 689). Another stimulus showed the
   same for writes two cycles after the close. The specification (Epochs) puts every write accepted
   after the close into the new epoch.

The passing runs alone reach 100% of the RTL's lines and 99.2% of its branches. They catch 25 of 30
mutants over all modules and 17 of 20 in control logic. Of the survivors, one inverts a clock gate's
test enable, which leaves the function unchanged, and three slow or hurry the sweep against lookups,
which no statement of the specification bounds. Four more (a bank residue step in one ingress, the
input store position of one ingress, and two bits of the clean-page mask) survived random line
addresses over the whole address space on every port and bank, and a test of every page bit at every
granularity in every bank.

Checking the bench
------------------

The bench was seen to fail on bad input. Two copies of it were built outside the repository, one
that flips the newly-dirty bit of the acknowledges taken in one cycle, and one that flips a bit of the
100th log record before the model sees it. The ``workload`` run then ended with ``BENCH FAIL``, on six
acknowledge statuses in the first copy, and in the second on an unexpected record, a close event ahead
of a record and a union of bitmaps that did not match the written granules. The two real findings
above were also first seen as failures of this bench.

What is not covered
-------------------

* The newly-dirty count saturates at 0xFFFFFFFF. Reaching it takes 2^32 newly-dirty writes, which is
  out of reach in simulation. The model saturates the same way.
* The 12-bit epoch number wraps after 4,096 closes, each at least 256 cycles long. No run closes more
  than six epochs.
* Outcomes that the specification leaves free are avoided as described above: two lines of one set in
  flight at once, writes at the edge of a close, and writes against a configuration write in flight.
  The bench does not change ``THRESHOLD`` while writes are in flight.
