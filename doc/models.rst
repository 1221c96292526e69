Angrboda-DTE models
===================

The credit protocol, the bank pipeline and the same-cycle groups are checked
with small Murphi models. ``model/credits.m`` covers every credited hop from
the port pins to the acknowledge buffers, with the record and event traffic
and the epoch close that share those hops. ``model/bank.m`` covers one bank
edge by edge: the SRAM port, the write-back register and its bypass, eviction,
copy on touch, the sweep and the epoch close. ``model/groups.m`` covers the
gang grant at the request crossbar: groups marked at acceptance, the send
stage, the crossbar slots, each bank's arbiter with its readiness and
members-still-to-grant registers, the bank FIFO credits, evictions, a stalled
log port and the close. ``model/masks.m`` covers one port's ingress cycle by
cycle with its four group mask indices, the group detector's write at A1, the
send stage and the drain before an arming or granularity write. Each is the
smallest size at which requests collide, with every depth that matters to the
property kept at its design value or reduced for a reason given below.

``make model`` runs them. It needs the Debian package ``rumur`` and installs
nothing. For each run it generates the verifier's C into ``build/model/``,
compiles it with ``-O2 -mcx16``, runs it with 8 threads (``MODEL_THREADS``)
and fails on any violated property, on any cover point that is never reached
and on a run longer than five minutes. ``groups.m`` runs twice, at two ports
and at three (``groups-three``, with the constants ``PORTS``, ``SEND_DEPTH``
and ``CLOSES`` changed in a copy). Five more runs put a protocol variant into a
copy through the constant ``PROTOCOL`` and must fail with the named
counterexample (see Protocol variants). A variant that stops failing, or fails
for another reason, fails ``make model``. The target is not part of CI.

Results
-------

Measured with ``make model MODEL_THREADS=4`` on the project's build machine
(15 cores, other jobs running beside it, a load of 12 to 15). With the
default 8 threads ``credits.m`` took 61 s and ``bank.m`` 97 to 133 s.

===============  ===========  =======  ======
run              states       time     result
===============  ===========  =======  ======
credits          17,419,992   159 s    pass
bank             27,016,518   267 s    pass
groups           7,871,552    141 s    pass
groups-three     3,969,712    113 s    pass
masks            2,881,960    150 s    pass
===============  ===========  =======  ======

Every cover point listed in each section below was reached in these runs, so
no property passed because its case never occurred. ``bank.m`` is the closest
to the limit on four threads.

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

Same-cycle group model
----------------------

``model/groups.m`` follows writes from acceptance to their bank. A write is
accepted into its port's send buffer, which stands for the input FIFO and the
decode (``model/masks.m`` covers those), and carries its group mask. Writes of
two or more ports to one line at one edge form a group, and each member's mask
names every member. Every hop is an atomic rule, as in the credit model, so
every relative timing of the ports, the arbiters and the banks is covered.

Each bank's arbiter moves one edge at a time. At an edge it may grant one
slot, chosen freely, which includes round robin, and it loads its readiness
register from the slots that stay occupied through that edge. An edge with no
grant possible only reloads the register. The register of members still to
grant, once loaded by the grant of a marked slot, names the only slots the
arbiter may grant until it is empty. The bank takes the head of its FIFO as an
atomic test and set. The bank model shows that back-to-back lookups see each
other's bits through the bypass, so one atomic step per lookup is enough here.
A lookup is read only when the log has a free place, so one stalled log port
stops both banks for as long as it lasts. A close drains every accepted write,
turns the banks' lines into lines of the old epoch and starts a sweep step in
each bank, which may fall anywhere between two lookups, also between the
members of a group.

=======================  ================  ==================================
item                     design            model
=======================  ================  ==================================
ports                    8                 2 (3 in ``groups-three``)
banks                    12 to 16          2
lines of a bank's set    1 of many tags    bank 0: 1 of 2 tags, bank 1: 1
bits in a line           64                1, a line is one granule
send buffer              2                 2 on port 0, 1 on the others
                                           (1 in ``groups-three``)
crossbar slot            1                 1
bank FIFO                3                 1
groups in flight         not bounded       2
log queue and records    64 and 2          one place for both banks
=======================  ================  ==================================

Port 0 writes all three lines, port 1 the two lines of bank 0's set and port 2
only line 0, so one port can queue a write of another line of the set before or
after its member. A bank FIFO of one entry puts a credit pause after every
grant that the bank has not yet taken, the case the members-still-to-grant
register is for. Two groups in flight are enough for two back-to-back groups of
the same ports. The three-port run shows a group of three beside a write of
the other line and two groups that share only some of their ports. To stay
within the time limit it gives every port a one-entry send buffer and leaves
out the close, which the two-port run covers together with the send stage's
lookahead.

Properties:

- One result per group. Every member after the first that the bank takes
  finds its granule's bit set, so a group gives exactly one newly-dirty result
  on a clean granule and none on a dirty one.
- Per-port order. A write reaches its bank only when no earlier write of its
  port to the same line is still in flight.
- A group in progress holds its members: every port in the register of
  members still to grant has its slot occupied.
- No deadlock. A ghost switch lets the ports stop accepting at any point, after
  which every rule moves work toward the banks, as in the credit model. A
  state in which no rule can fire is a deadlock unless every write has been
  acknowledged and the close is over, so every group completes and every close
  drain ends.

Cover points: a group of three started, two groups that share only some of
their ports waiting at one bank, a write of the set's other line in a slot
beside a waiting member, send entry 1 able to pass a member in entry 0,
a group waiting for a credit while a slot already holds the next group of the
same ports, a group in progress with the log port stalled, a group waiting
through a close drain, and a group reaching its bank while the sweep is due.

Left out: the input FIFO, the mask table and the decode (``masks.m``), arming
and the granularity (writes while disarmed never reach a bank, and the
granularity changes only after a drain, which ``masks.m`` shows), sets, bits
and the bank pipeline (``bank.m``), the landing FIFOs and acknowledge buffers
(``credits.m``), the sweep's hold-off, groups of more than three ports and
groups on disjoint ports at one bank (which need four), and fairness. The
design plan (Same-cycle groups) argues that the oldest waiting group always
completes for any number of ports. Starvation under a fair but unlucky
schedule is not checked.

Mask index model
----------------

``model/masks.m`` follows one DMA port's ingress clock edge by clock edge, as
the ingress is specified (Angrboda-DTE units, Ingress). At each edge the
neighbours choose freely: whether a descriptor is offered, and which (a write
of either line, a write that the group detector will find a partner for, or a
refused descriptor), whether the crossbar grants each bank's slot and whether
a lookup past a slot is acknowledged. Every decision of the edge is taken from
the registers before it, and the registers then load together: the registered
``req_ready`` from the input FIFO entries left after the edge, the decode of
the FIFO head at A1, the send stage with its slot credits, the free list with
an index released at an edge free to be taken at that edge, the detector's
write of the mask at A1, and the slot's read of it at A2. The configuration
unit on mesh port 0 is modelled with the timing of the drain (Angrboda-DTE
units, Drain and epoch close): ``accept_enable`` falls at the drain's first
edge D, the port may still accept at D+1, the unit waits two cycles and then
for the registered ``quiet`` of every port, changes the register at S, and
the copies of the settings at the edge load at S+1. The detector compares
under the centre register and the decoder reads the copy, as in the RTL.

================================  ==========  =====
item                              design      model
================================  ==========  =====
input FIFO                        2           2
send buffer                       2           2
mask indices                      4           4
banks                             12 to 16    2
lookups of a bank past its slot   many        1
================================  ==========  =====

A granularity change moves each of the two lines to the other bank, so a write
decoded under the wrong granularity goes to another bank than its partners.
The other ports appear only through their ``quiet`` registers, which may hold
a drain for any time while the ports accept and are high once they stop.

Properties:

- The free list is never empty at acceptance.
- A mask index is never taken while a waiting descriptor holds it, and the
  busy bits equal the set of indices held.
- A lookup entering its slot reads a mask that the detector has written, and
  it is its own (a group mask for a member, empty otherwise).
- The detector compares a member under the granularity its decode will use.
- A write is decoded under the arming and granularity of its acceptance edge.
- The arming and granularity change only with no write of the port in flight.
- Every drain ends. With the ports stopped the neighbours grant, acknowledge
  and report quiet at every edge they can, and a state that only repeats
  itself with work left is reported as a deadlock.

Cover points: all four indices held at once, a member in send entry 0 held
by its bank's slot with a later lookup to the other bank behind it, a member
waiting in the input FIFO and one in the send buffer during a drain, the
granularity changed, and a descriptor taken at the drain's first edge.

Left out: the other ports' pipelines, the crossbar and the banks (they appear
as free grants and acknowledges), the detector's compare (a member flag chosen
at acceptance stands for its output), the acknowledge places, which only stop
acceptance, the close (its drain is the same), register reads and the
windows.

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
#. A close in progress must not hold mesh port 0's input FIFO, because the
   drain waits for lookups queued behind it. The ingress meets this by
   accepting nothing on mesh port 0 from a configuration packet's acceptance
   to its acknowledge, so nothing ever waits behind one. The credit model
   lets descriptors queue behind a configuration packet, which includes that
   case.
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

The group models add the following. Most of them are already in the units
document (Ingress, Request crossbar, Drain and epoch close), and the models
show that each is needed or enough.

10. A bank's readiness register is loaded at every edge from the slots that
    stay occupied through that edge. A slot granted at the edge counts as
    empty and a slot filled at the edge is judged one edge later. Loading it
    from the slots as they were before the edge's grant lets the last member
    of one group make the first member of the next group of the same ports
    look ready (finding F5).
11. A group in progress is granted from the register of members still to
    grant and never from the masks (G4). The grant of a port named in that
    register needs no further test, because a member cannot leave its slot
    before it is granted, which the invariant of the group model checks.
12. A marked slot is ready when every other port of its mask holds a request
    for this bank whose mask names the slot's port. Equal masks are not
    needed, because the requests of one port reach one bank in acceptance
    order. Two slots that name each other hold members of one group, except
    while a group is in progress: its members still to grant can be named by
    the first member of the next group of the same ports, which can then look
    ready. The register of members still to grant therefore takes precedence
    over readiness, and decision 10 clears that readiness at the edge that
    grants the last of them.
13. The members of a group may be granted in any order, lowest port first or
    round robin. The model lets the arbiter choose freely.
14. A descriptor that does not become a lookup (refused, disarmed or a
    configuration packet) frees its mask index when it leaves the input FIFO,
    even though a configuration packet is acknowledged only after its drain.
15. At acceptance at most one input FIFO entry and the two send entries hold
    an index, because ``req_ready`` needs a free FIFO entry after the edge
    before. Four indices are therefore enough and three are not. An index
    freed at an edge may be taken again at that edge or only from the next.
    The model passes either way and follows the RTL, which takes it again.
16. The detector writes the mask at A1 and the slot reads it at A2 at the
    earliest. No path may send a lookup at A1. An index freed at decode and
    taken again at the same edge gets the new descriptor's mask at the next
    edge, after the freed descriptor's own write.
17. Acceptance resumes after a drain only once the copies of the settings at
    the edges hold the new arming and granularity. The register changes at
    S, the copies load at S+1, and ``req_ready`` rises for an acceptance at
    S+2. One edge earlier, a write is accepted and marked under the old
    copies and decoded under the new ones (seeded fault below).
18. The detector compares granules under the centre granularity register,
    and the decoder maps under the copy at its edge. The drain and decision
    17 keep the two equal for every write, so a change of either timing must
    be checked again in ``masks.m``.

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
oldest requests does not do. The design now does the latter with the gang
grant (Angrboda-DTE design plan, Same-cycle groups). The bank model keeps its
exception, since it has no crossbar, and the group model checks exactly one
result per group with no exception.

F5. A readiness register loaded from the slots as they stand before the
edge's grant lets two back-to-back groups of the same ports mix. At the edge
that grants the last member of group A, the first member of group B already
in its slot still sees A's last member in the partner slot, and both masks
name each other. B is then started one edge later while B's other member has
not yet reached its slot, and the register of members still to grant names an
empty slot (counterexample below). The arbiter would move that slot, with A's
old lookup in it, into the bank FIFO, or, where the partner port has a write
of another line queued ahead of its B member, grant that write as B's member
and split B. Decision 10 removes it, and the RTL's arbiter already loads the
register from the slots that stay.

Protocol variants
-----------------

Each variant is a value of the constant ``PROTOCOL`` in a copy of the model,
and ``make model`` runs it and requires the named failure. With several
threads the number of states explored before the first error varies from run
to run. The figures are from the run of the Results table.

.. list-table::
   :header-rows: 1

   * - run
     - variant
     - first check to fail
     - states
   * - ``groups-any-slot``
     - no marking: the arbiter grants any occupied slot in turn, the protocol
       before the gang grant (design review G0)
     - group member after the first newly dirty
     - 339,248
   * - ``groups-mask-grant``
     - a group in progress goes on with the slots whose mask equals its own,
       instead of the register of members still to grant (G4)
     - deadlock
     - 191,469
   * - ``groups-early-ready``
     - readiness loaded from the slots before the edge's grant (F5)
     - a group in progress holds its members
     - 139,810
   * - ``masks-sequence``
     - a 2-bit sequence number of the port as the mask index, no free list
       (G1)
     - mask table entry overwritten while in use
     - 193,604
   * - ``masks-undrained``
     - arming and granularity writes carried out at once, without the drain
       (G2)
     - write decoded under another state than it was accepted under
     - 207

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
   * - ``req_ready`` rises at S+1 after a drain, one edge early
     - masks.m
     - write decoded under another state than it was accepted under
     - 137
   * - three mask indices a port
     - masks.m
     - no free mask index at acceptance
     - 2,613

For finding F1, an assertion that no lookup read is latched on the edge after
another was added to a copy of the bank model. With two record entries it
fails after 129 states. With one entry it holds over all 4,428,804 states, so
one entry never lets a bank read lookups on consecutive edges.

For decision 15, a copy of the mask index model in which an index freed at an
edge can be taken only from the next edge passes over all 3,069,956 states,
so either choice keeps the free list from running empty.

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

The traces of the protocol variants below come from one run of each. With
several threads another run can find another trace of the same kind.

Any occupied slot granted (G0, ``groups-any-slot``). Port 0 writes line 0 of
bank 0 alone, and port 1 writes line 1, the other line of the same set, into
its slot. Then both ports write line 0 at one edge. The bank takes port 0's
single write, which installs line 0 and is newly dirty, and then port 0's
member, which finds the bit set. Port 1's write of line 1 is granted next and
evicts line 0 while the log port takes the record. Port 1's member then
misses, installs line 0 again and is newly dirty, although the granule was
dirty when the group reached the bank.

Members followed by mask (G4, ``groups-mask-grant``). Ports 0 and 1 write
line 0 at one edge (group A) and again at a later edge (group B). The arbiter
grants A's port 0 member and notes the mask {0, 1} with one member to come.
Port 0's B member enters the slot just freed, carries the same mask and is
granted as that member, which ends the group. A's port 1 member stays in its
slot, waiting for a port 0 request that names it, and B's port 1 member waits
behind it in the send buffer. Once the ports stop, no rule can fire, so a
close drain would never end.

Readiness loaded before the grant (F5, ``groups-early-ready``). Groups A and
B as above. A's port 0 member is granted and B's port 0 member fills that
slot. At the edge that grants A's port 1 member, the register is loaded from
the slots before the grant, in which B's port 0 member names port 1 and port
1's slot, still holding A's member, names port 0. B is started at the next
edge with port 1 still to grant, while B's port 1 member is still in the send
buffer and port 1's slot is empty.

Sequence number as mask index (G1, ``masks-sequence``). A member takes
number 0 and is sent to bank 1's slot at A2. A write to the same bank taken
at the next edge (number 1) is decoded and waits in send entry 0, since the
member still holds the slot credit. Four refused descriptors follow at four
edges, each acknowledged at decode, and take numbers 2, 3, 0 and 1. The last
lands on the waiting write's entry, and the detector would overwrite its mask
at the next edge. Later lookups to another bank passing through send entry 1
wrap the number the same way, only with more cycles.

No drain before an arming write (G2, ``masks-undrained``). Port 0 takes a
write at edge 1. A disarm is carried out at edge 2. The copies at the edge
load the new arming at edge 3, so a write taken at edge 3 is accepted armed,
and would be marked as a member, but is decoded disarmed at edge 4 and
acknowledged there, while its partners go to their bank and wait for it.

Acceptance resumed one edge early (seeded, decision 17). A disarm is accepted
with a write behind it, the drain waits for the write's acknowledge and
changes the register at S. With ``req_ready`` rising for S+1, a write is
taken at S+1 under the old copy and decoded at S+2 under the new one.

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
          bank. Expect exactly one newly-dirty acknowledge for the pair,
          with g in the eviction record.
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
G0        A group with a write of another line of its set queued on a
          member's port before or after its member, with and without
          ``log_ready`` low, for groups of two, three and eight ports. Expect
          exactly one newly-dirty acknowledge on a clean granule and none on
          a dirty one.
G1        One port's member held in send entry 0 by its bank's slot while
          later lookups to other banks and refused descriptors pass it.
          Expect every passing descriptor acknowledged and one result for
          the group.
G2        A member waiting in its input FIFO while ``mesh0`` disarms, writes
          the granularity and arms again. Expect the member decoded under the
          state of its own edge and one result for the group.
G4        Two groups of the same ports back to back on one bank with no bank
          FIFO credit between the first group's members. Expect one result
          for the first group and the second group kept whole.
F5        As G4, with the second group's member on one port reaching its slot
          at least one edge after the first group's last grant, while the
          other port's member is already in its slot. Expect both groups kept
          whole and no lookup that was never sent.
drain     A group held at the pins through the drain of an arming write and
          taken at the first edge after it. Expect the group decoded and
          marked under the new arming.
========  ==================================================================

In the testbench's ``collide`` run (Angrboda-DTE verification, Same-cycle
groups) G0 is the case split groups, with the stalled log port, G1 held
member, G2 configuration under a waiting member, G4 and F5 back-to-back
groups, and the drain case belongs with refused member and arming edge. A
group during a close, which the group model covers with the sweep falling
between members, is the case groups around a close.
