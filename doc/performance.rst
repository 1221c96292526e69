Angrboda-DTE performance
========================

The block must sustain 6.0 lookups a cycle at 16 banks, with every port saturated, uniform addresses
that hit and 20% of lookups newly dirty, and it must acknowledge a lookup within 9 cycles of its
acceptance. Every hop of the request path is credited, so the depth of each credited buffer against the
length of its credit loop decides how much a bank can complete. We size those buffers with a cycle
model of the request path (``model/cycle_model.py``) and check the address map with
``model/address_map.py``. Both are plain Python, seeded, and finish in about ten seconds, so a run
repeats exactly. ``make model-cycle`` and ``make model-address-map`` run them, and each target also runs
a bad case from ``tests/cases`` that must fail.

Cycle model
-----------

The model moves every request through the edges A0 to A8 of the request pipeline (Angrboda-DTE design
plan, Request pipeline) and keeps every credit counter. A port accepts into its 2-entry input FIFO,
decodes into its 2-entry send buffer, and sends either of the two oldest requests to its crossbar slot
for the bank, never passing an older request to the same bank. Each bank's round-robin arbiter moves one
slot a cycle into the bank input FIFO. The bank latches a lookup read only when no write-back holds its
SRAM port and a landing credit is free. A newly-dirty lookup loads the write-back register one edge
after its read and writes at the next edge, so it costs the bank one slot, and a bank completes
1 / 1.2 = 0.83 lookups a cycle. Each port's round-robin arbiter takes one landing FIFO head a cycle into
the port's acknowledge buffer, and the consumer takes it at the next edge.

The credited hops and their loops, counted from the edge at which a credit is spent to the first edge at
which it can be spent again:

.. list-table::
   :header-rows: 1

   * - Hop
     - Credits
     - Loop
   * - send buffer to crossbar slot (port, bank)
     - 1
     - 3 cycles (sent at A2, taken at A3, free to send at A5)
   * - crossbar slot to bank input FIFO
     - 3
     - 3 cycles (written at A3, popped at A4, free at A6)
   * - SRAM read to landing FIFO
     - 6
     - 5 cycles and the wait at the port arbiter (read at A4, landed at A6, taken at A7, free at A9)
   * - acceptance to acknowledge taken
     - 16
     - 10 cycles (reserved at A0, taken at A8, free to accept at A10)

The model rests on these assumptions, which the RTL must keep or the figures below must be run again:

* Every decision at an edge uses the values that the registers held before that edge.
* A credit freed at edge E passes through one return register, reaches the sender's counter at E+1 and
  can be spent at E+2. This holds for the crossbar slots, the bank FIFO, the landing FIFO and the
  acknowledge buffer entries.
* ``req_ready`` is a register. It is low after an edge that leaves the input FIFO full or all 16
  acknowledge entries reserved.
* Decode may refill a send buffer entry that a send empties at the same edge, since both are in the
  ingress.
* The lookup record entry and the downgrade buffer are always free, because every lookup hits and no
  protected window is set. The flush unit takes a sweep record one edge after it is made. When writes
  on several banks make records during a harvest, up to the interface specification's share of eight
  in any 12 cycles, a lookup record goes ahead of sweep records at the bank and at the flush grant
  until a sweep record has waited behind seven of them. A write can still find both entries full when
  that sweep record's turn comes between two records of its bank (see Latency).
* Acknowledge consumers are always ready.

The workload keeps ``req_valid`` high on all 8 ports. Each descriptor carries a random 46-bit line
address, mapped to its bank at 256 B granularity, and is newly dirty with probability 0.2. Every row is
20,000 cycles after 500 cycles of warm-up, with seed 1.

Throughput
----------

Lookups a cycle with one arbiter for each port, as the plan first had it, for each bank count and each
pair of bank FIFO and landing FIFO depths (``python3 model/cycle_model.py --port-arbiters 1``):

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - 2 / 2
     - 3 / 2
     - 2 / 6
     - 3 / 6
   * - 12
     - 3.83
     - 3.86
     - 5.74
     - 5.90
   * - 13
     - 4.05
     - 4.09
     - 5.98
     - 6.08
   * - 14
     - 4.29
     - 4.27
     - 6.15
     - 6.26
   * - 15
     - 4.51
     - 4.54
     - 6.34
     - 6.39
   * - 16
     - 4.72
     - 4.74
     - 6.51
     - 6.56

With the old 2-entry buffers 16 banks reach only 4.72, short of the required 6.0, as the design review
found (DR1). The landing FIFO loop is the one that binds: a third bank FIFO entry alone adds almost
nothing, while 6 landing entries lift the figure by 1.8. The check asks for 6.6 at 16 banks, 10% over
the requirement, scaled with the bank count below 16. With one arbiter for each port, 3 and 6 entries
give 6.56, which meets the requirement but not that margin (seeds 1 to 5 give 6.55 to 6.57,
``python3 model/cycle_model.py --banks 16 --port-arbiters 1 --compare none --seed N``).

The shortfall is not in the credit loops but in head-of-line blocking at the landing FIFOs. A landing
FIFO head waits while its port's arbiter serves another bank, and every acknowledge behind it waits too,
holding the bank's landing credits. Deeper landing FIFOs level off near 6.7 (8 entries give 6.62, 10
give 6.65 and 12 give 6.67 at 16 banks). So the design has two arbiters for each port, one over the even
banks and one over the odd banks, each writing the acknowledge buffer through its own write port. This
is the model's default and the RTL's structure, and it removes most of the blocking
(``make model-cycle``, which runs ``python3 model/cycle_model.py``):

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - 2 / 2
     - 3 / 2
     - 2 / 6
     - 3 / 6
   * - 12
     - 4.06
     - 4.11
     - 6.03
     - 7.02
   * - 13
     - 4.32
     - 4.42
     - 6.36
     - 7.23
   * - 14
     - 4.64
     - 4.67
     - 6.63
     - 7.39
   * - 15
     - 4.90
     - 4.95
     - 6.89
     - 7.51
   * - 16
     - 5.15
     - 5.24
     - 7.08
     - 7.59

The bad case ``tests/cases/cycle_model_old_buffers.args`` (2 and 2 entries at 16 banks) gives 4.72
against the target of 6.60, and the model exits with ``cycle model: FAIL``.

Latency
-------

The model sends one lookup at a time from every port to every bank, four times over with varying gaps,
and counts from the acceptance edge A0 to the edge at which the consumer samples ``ack_valid``. With
the block otherwise idle the latency is exactly 8 cycles for every port and bank at every bank count
from 12 to 16. With a sweep running in every bank, and every swept line of the old epoch so that each
sweep read is followed by a write-back, the worst case is 9 cycles (``make model-cycle``). It happens
when the sweep reads at the edge at which the lookup enters its crossbar slot, because the sweep cannot
see the lookup yet. The sweep's write-back then takes the edge A4, and the lookup reads one edge late.

The model leaves out the log queue. The bench run ``sweep_latency`` covers a harvest in which every bank
sweeps and the harvest records keep the log queue full, with copy-on-touch writes that each make a
record. They come one at a time 12 and 16 cycles apart, in a stream 4 cycles apart, from four ports on
four banks and from eight ports on eight banks in rounds 12 and 16 cycles apart, and from two and three
ports each streaming to a bank of its own 4, 6 and 8 cycles apart. The worst acknowledge is 9 cycles, at
12 and at 16 banks.

Those writes' records take up to three quarters of the log port, but the interface specification
(Acknowledge) counts such writes as uncontended only up to eight in any 12 cycles, which is two thirds.
``make bench-log-share`` runs that share with seeded draws of ports, banks and edges, and the shares
around it (verification plan, Writes that share the log port; run records p02 and p03). In the draws
that send only copy-on-touch writes, no write within the share took more than 9 cycles at 12 and at 16
banks, among about 565,000 at each bank count. Above it such writes can take 10 cycles or more:

.. list-table::
   :header-rows: 1

   * - Copy-on-touch writes while every bank sweeps, 200 draws each
     - Worst at 12 banks
     - Worst at 16 banks
   * - up to 8 in any 12 cycles (2/3)
     - 9
     - 9
   * - 3 streams 4 cycles apart (3/4)
     - 10, in 28 draws
     - 10, in 10 draws
   * - 4 streams 5 cycles apart (4/5)
     - 12, in 187 draws
     - 12, in 198 draws
   * - up to 16 in any 24 cycles (2/3 in bursts)
     - 15, in 43 draws
     - 16, in 18 draws

We followed one draw of three streams 4 cycles apart at 12 banks (seed 100, ``mesh0`` writing to bank 5)
in a build that printed the bank's record signals (run record p02). Bank 5 got a flush grant about every 4 cycles, the
rate at which its writes made records. Its count of lookup records taken ahead of the sweep record
reached seven while one lookup record waited, so its next grant took the sweep record, the following
write's record filled the second entry, and the write to set 239 could not read until the next grant.
It took 10 cycles, and the write to set 238, behind a sweep read that had been held off four times,
took 10 as well.
At three quarters of the port the writing banks' own sweep records and the eighth grant of the banks
that only sweep leave almost no slack, so whether a write is late depends on where the round-robin
pointers stand. The bench's own phase of three streams fixes its ports and banks and stays within 9
cycles.

Within the share a write can still wait for a lookup record entry, a hit too, because every lookup
needs a free entry before its read and the bank learns only from the read whether it will make a
record. The copy-on-touch draws rarely put a write behind two records of its bank, so we also drew
the share with 6% to 50% of the writes being hits, which make no record and are not counted in the
share (run record p03). With ports writing at most every 2 or 4 cycles, 12 of about 1.32 million writes
took more than 9 cycles at 12 banks, in 11 of 1,000 draws, up to 12 cycles for a hit and 11 for a
copy-on-touch write. At 16 banks 4 writes took 10. Seven of those at 12 banks and two at 16 took more
than 9 cycles plus one for each acknowledge of their port that left while they waited. With ports
writing in consecutive cycles writes took up to 12 cycles at both bank counts, every one within that
allowance.

We followed one of those draws at 12 banks (seed 5, 10% hits) in a build that printed bank 6's record
signals (run record p03). The bank's count of lookup records taken ahead of its sweep record had
reached seven when its next grant came with one lookup record waiting, so that grant took the sweep
record. The next write's record filled the second entry, and a hit from ``mesh0`` waited in the FIFO
with both entries full for four cycles, until the bank's next grant seven cycles after the one that
took the sweep record. It was acknowledged after 12 cycles. The interface specification counts such a
write as contended. The draws find it in a few runs of 200, so their worst is no bound.

A build of the ``sweep_latency`` run that printed each lookup record's wait, from the cycle after its
entry was written to the edge that took it, found at most 9 cycles at 12 banks and 11 at 16, with about
three quarters of the records taken within 4. The bank offers a lookup record ahead of its sweep record,
and the flush unit grants banks with a lookup record waiting first, until a sweep record has waited
behind seven lookup records of its bank or seven urgent grants in a row. In the same run a sweep record
waited at most 57 cycles at 12 banks and 98 at 16.

Newly-dirty writes to one bank 3 cycles apart are contended, because each finds the earlier write's
write-back in its read slot. While the bank's sweep is busy they take up to 10 cycles (verification plan,
Streams during a sweep), and up to 12 when a second bank takes such a stream at the same edges (``make
bench-log-share``).

Address map
-----------

The address map check (``make model-address-map``, which runs ``python3 model/address_map.py``) maps
line addresses through the address mapping of the interface specification (Angrboda-DTE interface,
Address mapping) at every bank count from 12 to 16 and every granularity from 256 B to 4 KB. Bank and set
repeat after NUM_BANKS x 256 regions, so for each case it walks two such periods from region 0, from a
random region and from the top of the region space, and requires every bank to reach all 256 sets
equally often. It then rebuilds the region from bank, set and tag for 20,000 random line addresses and
requires an exact match and a tag that fits its field.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - Set bits of the region
     - Tag bits (256 B to 4 KB)
     - Result at all 5 granularities
   * - 12
     - [9:2]
     - 28 to 24
     - pass
   * - 13
     - [7:0]
     - 30 to 26
     - pass
   * - 14
     - [8:1]
     - 29 to 25
     - pass
   * - 15
     - [7:0]
     - 30 to 26
     - pass
   * - 16
     - [11:4]
     - 26 to 22
     - pass

With the set taken from region bits [7:0] at 12 banks (``tests/cases/address_map_old_sets.args``), the
check fails at every granularity with ``bank 0 reaches 64 of 256 sets``, and the region no longer
rebuilds from bank, set and tag. This is the case of the design review's finding DR8.
