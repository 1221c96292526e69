Model checking
==============

The credit protocol and the bank pipeline are checked with two small Murphi
models before the RTL is written. ``model/credits.m`` covers every credited
hop from the port pins to the acknowledge buffers, with the record and event
traffic and the epoch close that share those hops. ``model/bank.m`` covers one
bank edge by edge: the SRAM port, the write-back register and its bypass,
eviction, copy on touch, the sweep and the epoch close. Each is the smallest
size at which requests collide, with every depth that matters to the property
kept at its design value or reduced for a reason given below.

``make model`` runs both. It needs the Debian package ``rumur`` and installs
nothing. For each model it generates the verifier's C into ``build/model/``,
compiles it with ``-O2 -mcx16``, runs it with 8 threads and fails on any
violated property, on any cover point that is never reached and on a run
longer than five minutes. The target is not part of CI.

Results
-------

Measured with ``make model`` on the project's build machine (15 cores, 8
threads per verifier, other jobs running beside it).

============  ===========  ============  ======
model         states       time          result
============  ===========  ============  ======
credits.m     17,419,992   61 s          pass
bank.m        27,016,518   97 to 133 s   pass
============  ===========  ============  ======

Every cover point listed in each section below was reached in these runs, so
no property passed because its case never occurred.

Credit protocol model
---------------------

Requests are accepted at the pins, decoded, sent from the send buffer into a
crossbar slot, granted into the bank FIFO, read, and their acknowledges land in
the bank's landing FIFO and move to the port's acknowledge buffer. Every hop is
an atomic rule, and the rules fire in any order, so every relative timing of
the units is covered. The bank alone moves one edge at a time: at each edge
the read latched at the last edge delivers its result (plain, eviction record,
copy-on-touch record or downgrade) and a new lookup read or a sweep step may
be latched. Consumers of acknowledges, log records and events may stall for
any time but never refuse forever.

=========================  ==========  ============
buffer                     design      model
=========================  ==========  ============
ports, banks               8, 16       2, 2
input FIFO                 2           2 (port 0: 1)
send buffer                2           2
crossbar slot              1           1
bank FIFO                  3           3
landing FIFO               6           2
acknowledge buffer         16          3 (port 0: 1)
lookup record entries      1           1
downgrade entries          not fixed   1
log queue                  64          2
event queue                32          1
sets swept per bank        256         1
=========================  ==========  ============

Port 1 stands for mesh port 0 and also carries the close write and register
reads. The reduced depths set throughput only. A credit check is the same at
any depth, and each reduced buffer still fills (see the cover points). Port 1
keeps three acknowledge entries and two input FIFO entries, because finding
F2 needs a close in progress, a second configuration packet and a lookup
behind it, all holding entries at once. With two entries the deadlock is out
of reach. Port 0 only has to make requests collide with port 1's at a bank,
and one request in flight does that.

Properties:

- No buffer overflows (an assertion at every push).
- Every request is acknowledged exactly once. An acknowledge must find an
  entry reserved for it, and the drain counters must match the lookups
  actually in flight when the epoch changes.
- No deadlock. A ghost switch lets the ports stop accepting at any point,
  after which every rule moves work toward the pins. A state in which no
  rule can fire is a deadlock unless the block is quiet, so every request
  completes and every queue drains from every reachable state.
- No record of the old epoch leaves the log port after its close event, and
  the close event is queued only when no old-epoch record remains in a bank
  or in the log queue.

Cover points: bank FIFO full, landing FIFO full, acknowledge buffer fully
reserved, record entries full, log queue full, event queue full, a close
arriving during a drain, a copy-on-touch record waiting beside a sweep
record, and a new-epoch record ahead of an old one in the log queue.

Left out: reset and bank initialization (no request is accepted then), the
credit return delays (the model returns a credit at once, which only lets a
sender send earlier), the content of requests and records, the four-window
check, local error acknowledges other than a refused close, threshold events,
configuration writes other than the close, and fairness of the arbiters
(every arbiter is a free choice, which includes round robin). Starvation under
a fair but unlucky schedule is therefore not checked.

Bank pipeline model
-------------------

One bank is modelled cycle by cycle as the plan states. At each edge the
write-back register, if it was loaded at the last edge, writes the SRAM and
takes the port. Otherwise the port may latch a lookup read from either port's
slot, or a sweep read. The read latched at the last edge delivers its result
with the bypass from the write-back register when the sets match, and the
result loads the write-back register and the record entries. One record may
leave the bank at each edge. Lines, records and the write-back register hold
the full line: valid, tag, epoch parity and bitmap.

====================  ==========  ==========================
item                  design      model
====================  ==========  ==========================
sets                  256         2
tag values            many        2 (symmetric)
bitmap bits           64          2, one 4 KB page
ports into the bank   8           2
lookup record         1           2 entries (see finding F1)
sweep record          1           1
====================  ==========  ==========================

The bank FIFO and the arbiter are folded into the choice of slot at each
read. That allows every order that the FIFO can deliver and lets a read be
latched at every edge. Single lookups arrive through port 0, because the bank
cannot tell ports apart. Port 1 carries the second half of a same-cycle pair.

One granule is watched through every record. The start state picks it, and
tag and bit symmetry make two start states cover all eight granules. At most
one same-cycle pair is in flight at a time, and it targets the watched
granule.

Properties:

- No lost write. For each epoch parity, the watched granule was written in
  that epoch exactly when it is set in the newest copy of its line (the
  write-back register if it holds that set, else the SRAM) with that parity,
  or has been put in a record of that epoch.
- Count per residency. For each epoch parity, the newly-dirty count less the
  bits of the records already sent equals the bits set in live lines of that
  parity plus the bits in records still in the bank. At the close event the
  old epoch's remainder must be zero, so each epoch's count equals the set
  bits of its records.
- Same-cycle pair. Of two lookups to one granule accepted in the same cycle,
  at most one is newly dirty, unless the line was evicted between them
  (finding F4). The pair may be accepted just before a close.
- Close order. The close event comes only after the sweep has passed every
  set and every old-epoch record has left the bank, no old-parity line is
  left, and no old-epoch record is made afterwards.
- One downgrade per residency of a page.
- No overflow of the record entries or the sweep record register.

Cover points: a pair meeting an epoch close, copy on touch while the sweep
runs, the bypass in use, record entries full, and a pair split by an
eviction.

Left out: the flush unit's queue (a record leaves the bank straight through
the log port here, and the queue's order is checked in the credit model),
the write-protected windows (every request counts as protected),
granularity codes (fixed while armed), the downgrade buffer's depth (its
reservation is the same as the record entries' and is checked in the credit
model), initialization after reset, the landing-FIFO credit (a stall at any
edge covers it), and the sweep's four-slot hold-off (the sweep and the
lookups take the port in any order, which includes it).

Decisions taken while writing the models
----------------------------------------

These resolve points that the plan and the design decisions leave open. The
specification and the RTL must take each of them up.

#. A read in flight keeps its reservation of a record entry and a downgrade
   entry until its result has settled, because the result is not known when
   the next read is latched. "Free" at the read means not holding a record
   and not reserved by the read in flight.
#. A bank reports its sweep finished only when the sweep has passed every set
   and no old-epoch record is left in the bank, including a copy-on-touch
   record in the lookup record entries. The sweep record register alone is
   not enough.
#. The flush unit decides that every old-epoch record has left the log port
   from a count of old-epoch records in the log queue, not from an empty
   queue. An empty queue may never be seen while evictions of the new epoch
   keep arriving.
#. The configuration registers take a refused close and a register read even
   while a drain is under way. A close in progress must not hold mesh port
   0's input FIFO, because the drain waits for lookups queued behind it.
#. The drain waits for accepted lookups only. Configuration packets are not
   counted, because the close's own acknowledge entry would otherwise never
   be released.
#. The close is acknowledged when the epoch number changes. A refused close
   is acknowledged at once with the error status.
#. Lookups accepted after the close write but before ``req_ready`` falls
   belong to the old epoch. All ports drop ``req_ready`` on the same edge, so
   two writes accepted in one cycle still fall in one epoch.
#. ``req_ready`` is computed with the current cycle's acceptance and release
   already counted, so a port never accepts past its last free acknowledge
   entry.
#. A record carries the parity of the line it came from, so a copy-on-touch
   or sweep record is of the previous epoch and an eviction record of the
   current one.

Findings
--------

F1. A single lookup record entry cannot serve back-to-back lookups. The read
latched at edge E may need the entry at E+1, and the read at E+1 must be
admitted before that is known. If the read in flight is not counted, two
evictions in a row with ``log_ready`` low overflow the entry (counterexample
below). If it is counted, no two lookup reads are ever latched on consecutive
edges, so a bank completes at most 0.5 lookups a cycle, not the 0.83 the
throughput plan assumes. With two entries and the read in flight counted,
lookups are latched on consecutive edges and nothing overflows. The same holds
for the downgrade buffer. The bank model uses two lookup record entries, and
the specification must state two record entries and two downgrade entries per
bank. The credit model keeps one entry of each with the read in flight
counted, which is safe at the lower rate and leaves the credit loops
unchanged.

F2. A configuration unit that holds mesh port 0's input FIFO while a close
drains deadlocks the block. A second close (or a register read) queued ahead
of a lookup on mesh port 0 waits for the first close to finish, while the
drain waits for that lookup. Decision 4 removes the deadlock.

F3. A close event that waits only for the sweep and the sweep record register
comes too early. A lookup that touches an old-epoch line just before the
sweep reaches it leaves a copy-on-touch record in the lookup record entries,
and the close event then reports a count larger than the bits of the records
sent before it. Decision 2 removes it.

F4. The requirement that two same-cycle writes to one line give exactly one
newly-dirty result does not hold with counting per residency. The two
requests can reach the bank apart, for example when one waits in its send
buffer. If a write to the same set with another tag reaches the bank between
them, the line is evicted with the first write's bit in the record, and the
second write installs the line again and is newly dirty too. Both results are
then correct for the hypervisor, since the granule is in a record and in the
bank, but two newly-dirty acknowledges go out. The specification must state
this outcome, or the design must keep two same-cycle writes to one line
adjacent at the bank, which the send stage's freedom to send either of its two
oldest requests does not do.

Seeded faults
-------------

Each model was run once with a fault put into a copy of it under
``build/model/``, to see that its checks fail. Each fault was caught, and the
clean model passes.

.. list-table::
   :header-rows: 1

   * - fault
     - model
     - first check to fail
     - states
   * - bypass from the write-back register removed
     - bank.m
     - second downgrade in one residency
     - 417
   * - read in flight not counted against the record entries
     - bank.m
     - lookup record entries overflow
     - 73,294
   * - close event waits only for the sweep and its record register
     - bank.m
     - epoch count differs from the bits of its records
     - 289,107
   * - exactly one newly-dirty result required of a pair, with no exception
     - bank.m
     - same-cycle pair newly dirty twice (F4)
     - 19,831
   * - configuration unit blocked during a drain
     - credits.m
     - deadlock (F2)
     - 7,158
   * - read in flight not counted against the record and downgrade entries
     - credits.m
     - lookup record entries overflow
     - 13,552

For finding F1, an assertion that no lookup read is latched on the edge after
another was added to a copy of the bank model. With two record entries it
fails after 129 states. With one entry it holds over all 4,428,804 states, so
one entry never lets a bank read lookups on consecutive edges.

Counterexamples
---------------

Bypass removed. The pair to granule (set 0, tag 0, bit 0) is accepted in one
cycle. Port 0's lookup is latched at edge 1 and port 1's at edge 2. At edge 2
the first result loads the write-back register with the line holding bit 0.
The second read, without the bypass, sees the old invalid line in the SRAM,
installs the line again and raises a second downgrade for the same page.

Pair split by an eviction (F4). The pair to (set 0, tag 0, bit 0) is
accepted. Port 0's half is read at edge 1. Port 0 then accepts a write to
(set 0, tag 1, bit 0), which is read before port 1's half. It evicts the line
with bit 0 into a record, and port 1's half finds tag 1, evicts again and
installs tag 0 with bit 0, newly dirty a second time.

Record entries not reserved. Lookups alternate between tags 0 and 1 of set 0
with ``log_ready`` low. The first eviction fills one entry. The next two reads
are latched on consecutive edges, the second admitted because one entry is
still empty, and both evict, so the third record finds both entries full.

Close event too early (F3). Granule (set 1, tag 0, bit 0) is written and the
epoch closes. The sweep reads set 0, then a lookup to (set 1, tag 0, bit 1)
is read, then the sweep reads set 1. The lookup finds the old-epoch line and
leaves a copy-on-touch record in the lookup record entries. The sweep's read of
set 1 gets the new line through the bypass and makes no record. The sweep is
done, its record register is empty, and the close event is queued with the
copy-on-touch record still in the bank.

Directed tests
--------------

The testbench turns each counterexample into a directed test.

========  ==================================================================
finding   test
========  ==================================================================
bypass    Two ports write one clean granule in the same cycle. Expect one
          newly-dirty acknowledge, one downgrade event, and the bit in the
          next harvest record.
F4        Two ports write granule g in the same cycle while one of them has
          an older request waiting in its send buffer for a busy bank, and
          the other port then writes another tag in g's set of the same
          bank. Expect the outcome the specification states, with g in the
          eviction record.
F1        Alternate writes to two tags of one set of one bank, so that every
          lookup evicts, with ``log_ready`` low. Expect no lost record, every
          record in order once ``log_ready`` rises, and lookups latched on
          consecutive edges while ``log_ready`` is high.
F3        Write a granule, close the epoch with ``log_ready`` low, and write
          another granule of the same line just before the sweep reaches its
          set. Expect the copy-on-touch record on the log port before the
          close event, and the event's count equal to the set bits of the
          epoch's records.
F2        On mesh port 0 send a close, a second close and a write, back to
          back, with writes outstanding on other ports. Expect the second
          close refused with an error acknowledge, the write acknowledged and
          the epoch changed.
credits   Hold ``log_ready`` and ``evt_ready`` low while all ports write
          until every ``req_ready`` falls, then release them. Expect every
          request acknowledged once, and no record or event lost.
========  ==================================================================
