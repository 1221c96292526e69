Angrboda-DTE interface
======================

The DTE sees write descriptors on eight observation ports, marks one bit of a dirty bitmap for each,
and answers each descriptor with a 16-bit acknowledge. Dirty bitmaps leave on the log port as 128-bit
records, and notifications for the hypervisor leave on the event port. Everything in this document is
seen at the block's pins, and it is complete enough to build a reference model from.

Clock and reset
---------------

``core_clk`` is the only clock (1.1 GHz, 909 ps). ``core_rst_n`` is synchronous and active low. Every
input is sampled on the rising edge of ``core_clk`` and every output changes only after that edge.

Ports
-----

Every channel is valid/ready. A transfer takes place at a rising edge where valid and ready are both
high. The block's outputs keep valid high and their data stable until the transfer. The block places no
such rule on its inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - north
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 72
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 72
     - north
     - scan chain outputs (0 in the RTL, connected when the chains are stitched)
   * - ``dmaN_req_valid``, ``meshN_req_valid``
     - in
     - 1
     - west, east
     - descriptor valid (N = 0 to 3)
   * - ``dmaN_req_ready``, ``meshN_req_ready``
     - out
     - 1
     - west, east
     - descriptor accepted when high
   * - ``dmaN_req_desc``, ``meshN_req_desc``
     - in
     - 64
     - west, east
     - write descriptor
   * - ``dmaN_ack_valid``, ``meshN_ack_valid``
     - out
     - 1
     - west, east
     - acknowledge valid
   * - ``dmaN_ack_ready``, ``meshN_ack_ready``
     - in
     - 1
     - west, east
     - acknowledge taken when high
   * - ``dmaN_ack_data``, ``meshN_ack_data``
     - out
     - 16
     - west, east
     - acknowledge
   * - ``log_valid``, ``log_ready``, ``log_record``
     - out, in, out
     - 1, 1, 128
     - south
     - log record channel
   * - ``evt_valid``, ``evt_ready``, ``evt_record``
     - out, in, out
     - 1, 1, 46
     - south
     - event channel

The DMA ports face the root complex and the mesh ports face the coherent-mesh write snoop. They behave
alike, except that only ``mesh0`` takes configuration packets. In the text below port numbers 0 to 3
are ``dma0`` to ``dma3`` and 4 to 7 are ``mesh0`` to ``mesh3``.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [45:0]
     - line address, in 64-byte lines (52-bit physical address space)
   * - [57:46]
     - source tag, returned in the acknowledge
   * - [59:58]
     - type: 0 write, 1 configuration write, 2 configuration read, 3 reserved
   * - [63:60]
     - must be zero

A configuration packet (type 1 or 2) carries the register number in [7:0] and the write data in
[39:8]. Bits [45:40] of a configuration packet are ignored.

Acknowledge
-----------

Each accepted descriptor gets exactly one acknowledge on its own port. ``ack_data[15:4]`` is the source
tag and ``ack_data[3:0]`` the status.

.. list-table::
   :header-rows: 1

   * - Bit
     - Status
     - Set when
   * - 0
     - newly dirty
     - the write changed its bitmap bit from 0 to 1
   * - 1
     - protected
     - the write's 4 KB page lies in an enabled protected window
   * - 2
     - error
     - the descriptor was refused (see below); nothing else was done
   * - 3
     - reserved
     - always 0

A descriptor is refused with the error bit when its type is 3, when bits [63:60] are not zero, when it
is a configuration packet on any port but ``mesh0``, when it addresses a register that does not exist,
and in the configuration cases listed under Registers. A write while tracking is disarmed is
acknowledged with status 0 and changes nothing. A configuration write or read that is carried out is
acknowledged with status 0.

Acknowledges of one port may return in any order. Each port keeps 16 acknowledge entries, and a
descriptor is accepted only while one of them is free, so a slow acknowledge consumer stalls only its own
port. A port whose acknowledge consumer stalls therefore accepts 16 descriptors and then stops. Each bank
takes the ports that wait for it in round-robin order.

Uncontended, the acknowledge of a write is sampled by the consumer at most 9 cycles after the acceptance
edge, from every port to every bank, also while a harvest sweep runs. The design gives 8. A write is
uncontended when it never waits for another lookup or acknowledge: no lookup of its bank is ahead of it
in the crossbar or the bank's input FIFO, no other lookup's write-back takes the SRAM in a cycle in which
it could read, and no other acknowledge of its port is ahead of it at the port's acknowledge output. A
refused descriptor and a write while disarmed are answered at their port and are sampled within the same
9 cycles when no other acknowledge of the port is ahead of them. A newly-dirty write keeps the SRAM for a
second cycle, so writes of one bank that reach it three cycles apart are contended.
The members of a same-cycle group (see Tracking) are contended, and their latency is given there.

Writes that make a record (an eviction or a copy on touch) share the log port, which takes one record a
cycle while ``log_ready`` is high, and while a harvest runs they share it with the sweeps' records. Such
writes are uncontended only while at most eight of them, over all ports and banks, are accepted in any 12
consecutive cycles. That is two every three cycles, for example eight ports on eight banks, each port
writing every 12 cycles. Every write, a hit too, waits for a place in its bank's record buffer before
its read, because the bank learns whether a write makes a record only from the read. A write that waits
there is contended, whatever holds the place: writes above that share, ``log_ready`` low, or, while a
harvest runs, the records of earlier writes of its bank after the bank's grant went to its sweep record.

Address mapping
---------------

The granularity code G (0 to 4) selects a granule of 256 B, 512 B, 1 KB, 2 KB or 4 KB. For a line
address L:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - granule number
     - L >> (2 + G)
   * - bit in the bitmap line
     - granule[5:0]
   * - region number (38 bits)
     - granule >> 6
   * - 4 KB page number (40 bits)
     - L >> 6
   * - bank
     - region mod NUM_BANKS
   * - set
     - region[S+7:S], where 2^S is the largest power of two that divides NUM_BANKS (S = 4 at 16 banks, 2 at 12)
   * - tag
     - region >> (S + 8)

A bitmap line covers 64 granules, so it always holds whole 4 KB pages (4 of them at 256 B, 64 at 4 KB).

Tracking
--------

While tracking is armed, a write tests and sets its granule's bit. The bit is newly dirty when it was 0.
Each bank is a direct-mapped cache of bitmap lines. A write whose line is not in its bank installs the
line with only its own bit set, which is always newly dirty. When that displaces a valid line of the
current epoch, the displaced line leaves as an eviction record. An eviction returns its granules to
clean, so a granule written again after its line was evicted is newly dirty again, and counts again.

A newly-dirty write in an enabled protected window whose 4 KB page had no dirty bit in the line before
the write also emits one downgrade event with the page number. After an eviction the page is clean
again, so it can be downgraded again in the same epoch.

A write is bank-bound when it is a type-0 descriptor with bits [63:60] zero and is accepted while tracking
is armed. Only bank-bound writes reach a bank. A refused descriptor, a write while disarmed and a
configuration packet are answered at their port and never meet another write.

Writes to one granule from several ports give exactly one newly-dirty acknowledge while the granule's
line stays in its bank. Which of them gets it is free, whatever their acceptance cycles, because each
port queues its writes on its own and a write held behind a busy bank can reach its bank after a later
write of another port. Writes of one port to one line reach the bank in acceptance order, so the first
of them is the newly-dirty one. Where writes to one granule were accepted at different edges and a write
of another line to the same set reaches the bank between them and evicts the line, the later write starts
a new residency and is newly dirty too. Each residency then gives one newly-dirty result, and each is
recorded and counted.

Same-cycle groups
~~~~~~~~~~~~~~~~~

Bank-bound writes accepted at one edge on different ports form a group when two or more of them have the
same granule number, that is, equal line address bits [45:2+G] under the granularity in force. A group
holds two to eight writes, and one edge can carry several groups. A group gets exactly one newly-dirty
acknowledge when its granule was clean as the group reached its bank (no line of the current epoch held
its bit), and none when it was already dirty. Which member gets it is free. The members reach the bank
one after another with no other write of that bank between them, so a write of another line to the same
set cannot split a group. Against writes to its granule accepted at other edges a group counts as one
write in the rules above.

For example, at G = 0 ``dma1`` and ``mesh2`` write line 0x40 and ``mesh3`` writes line 0x41 at one edge.
All three are in granule 0x10 and form one group. At the next edge ``dma0`` writes a line of another region
that maps to the same bank and set. That write reaches the bank before or after the whole group, never
between two members, so exactly one member is newly dirty when granule 0x10 was clean. When ``dma0``'s
write comes after the group, its eviction record holds bit 16 of region 0.

Because the members pass the bank one after another, their acknowledges come later than that of a single
write. With the block otherwise idle and no sweep running, the consumers sample the group's earliest
acknowledge 9 cycles after the acceptance edge and each further one a cycle after the one before. When the
granule was clean, the newly-dirty member's write-back takes one more bank cycle, which delays the third
and later acknowledges by one cycle. A group of two thus gives 9 and 10 cycles, and a group of eight gives
9 to 16 on a dirty granule and 9, 10 and 12 to 17 on a clean one. A sweep running in the bank can add
cycles.

Epochs
------

The epoch number (12 bits, 0 after reset, wrapping) counts epoch closes. Every line belongs to the epoch
in which it was installed. A configuration write to ``EPOCH_CLOSE`` closes the current epoch:

1. Every ``req_ready`` goes low at one edge, the third after the edge that accepted the close packet on
   ``mesh0`` when the packet finds the port's input FIFO empty (an earlier descriptor of ``mesh0`` that
   waits for a crossbar slot delays it). It stays low until every write accepted before that edge has its
   acknowledge in its port's acknowledge buffer, at most 12 cycles when those writes are uncontended.
   This is the drain, which writes of ``CTRL`` and ``GRANULARITY`` also go through (see Registers). Every
   write accepted before that edge belongs to the old epoch, also one accepted after the close packet,
   and every write accepted after acceptance resumes belongs to the new one.
2. The epoch number increments, the newly-dirty count of the old epoch is kept for its event and the
   count restarts at 0, and acceptance resumes.
3. Every bank sweeps its lines. A line of the old epoch leaves as a harvest record and is cleared. A write
   that finds a line of the old epoch before the sweep does sends that line as a harvest record first
   (copy on touch), and then sets its bit in a fresh line.
4. Once every bank has finished its sweep and every record of the old epoch has left the log port, the
   epoch-close event (old epoch and its final count) enters the event queue.

Writes can slow a sweep down but never stop it. While writes keep the lookups of one bank waiting, that
bank's sweep still reads one set in every six cycles, apart from cycles in which the bank writes back a
line or the sweep's record waits for the log port. With the log and event ports ready, the close event of
such a close is taken at the event port no earlier than 1,500 cycles and no later than 1,580 cycles after
the edge that accepted the close packet. The later bound grows by one cycle for each write owed an
acknowledge at the edge at which every ``req_ready`` fell, by one for each newly-dirty write that reaches
the busy bank while the close runs, and by four for each record of the closing epoch. The earlier bound
holds when writes reach the busy bank again within 16 cycles of acceptance resuming.

A close is refused with the error bit while a sweep runs, while the previous close event has not yet
entered the event queue, and before initialization has finished. The newly-dirty count of an epoch equals
the number of set bits over all log records of that epoch.

Registers
---------

Registers are 32 bits wide and are reached by configuration packets on ``mesh0``. A read returns its
value in a register-read event, and its acknowledge is sent once that event is in the event queue.
Configuration packets are carried out one at a time, in order.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - read, write
     - 0
     - [0] armed
   * - 0x01
     - ``GRANULARITY``
     - read, write
     - 0
     - [2:0] granularity code, 0 to 4
   * - 0x02
     - ``EPOCH_CLOSE``
     - write
     - 0
     - any write closes the epoch; reads as 0
   * - 0x03
     - ``EPOCH``
     - read
     - 0
     - [11:0] current epoch
   * - 0x04
     - ``THRESHOLD``
     - read, write
     - 0
     - [31:0] newly-dirty threshold, 0 turns the threshold event off
   * - 0x05
     - ``COUNT``
     - read
     - 0
     - [31:0] newly-dirty count of the current epoch
   * - 0x06
     - ``STATUS``
     - read
     - 0
     - [0] initialization done, [1] sweep running, [2] close event pending, from the epoch step until the
       close event enters the event queue, [3] armed
   * - 0x07
     - ``WINDOW_ENABLE``
     - read, write
     - 0
     - [3:0] one enable for each protected window
   * - 0x08 + 4n
     - ``WINDOWn_BASE_LO``
     - read, write
     - 0
     - [31:0] first 4 KB page of window n, bits [31:0]
   * - 0x09 + 4n
     - ``WINDOWn_BASE_HI``
     - read, write
     - 0
     - [7:0] first page, bits [39:32]
   * - 0x0A + 4n
     - ``WINDOWn_LIMIT_LO``
     - read, write
     - 0
     - [31:0] last 4 KB page of window n (inclusive), bits [31:0]
   * - 0x0B + 4n
     - ``WINDOWn_LIMIT_HI``
     - read, write
     - 0
     - [7:0] last page, bits [39:32]

Unused bits read as 0 and are ignored on writes. A write to ``GRANULARITY`` while armed, or with a code
above 4, is refused with the error bit. A write to a read-only register is refused with the error bit.
A page is in window n when the window is enabled and base <= page <= limit.

A write to ``CTRL`` or ``GRANULARITY`` that is not refused is carried out after the drain of an epoch close
(Epochs, step 1). Once every write accepted before ``req_ready`` fell has its acknowledge in its port's
buffer, the register changes, the configuration write is acknowledged and the ports accept again. A write
accepted before every ``req_ready`` falls, also one accepted after the configuration packet, is decoded
under the old arming and granularity, and a write accepted after acceptance resumes under the new. The
drain happens whether or not the value changes. Writes to the other registers take effect without it.

The newly-dirty count saturates at 0xFFFFFFFF. The threshold event fires once in an epoch, at the first
cycle in which ``THRESHOLD`` is not 0, the count is at or above it, and no earlier threshold event still
waits to enter the event queue, and carries the count of that cycle.

Log record
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - bitmap, bit i for granule (region << 6) + i
   * - [101:64]
     - region number
   * - [104:102]
     - granularity code of the line
   * - [116:105]
     - epoch of the line
   * - [117]
     - kind: 0 eviction, 1 harvest
   * - [127:118]
     - zero

The byte address of bit i is ((region << 6) + i) << (8 + G). A record takes its granularity from its
line, not from the current setting. Records wait in a 64-entry log queue. When the queue and a bank's
record buffer are full, the bank stops issuing lookups, hits too, because each lookup needs a place for
the record that it may make. The ports stop accepting once the crossbar is full, since no record may be
lost.

Event record
------------

.. list-table::
   :header-rows: 1

   * - Kind [45:44]
     - Event
     - Payload [43:0]
   * - 0
     - downgrade
     - [39:0] 4 KB page number, [43:40] zero
   * - 1
     - register read
     - [43:32] source tag, [31:0] data
   * - 2
     - threshold
     - [43:32] epoch, [31:0] count
   * - 3
     - epoch close
     - [43:32] epoch, [31:0] final count

Events wait in a 32-entry event queue. Downgrade events of one bank keep their order, and those of
different banks may leave in any order. Register-read, threshold and close events each keep their order.
The order between kinds is free, except that an epoch's close event follows its threshold event. A
stalled event port stops the banks that have a downgrade to send and, in turn, every request port.

Reset and initialization
------------------------

``core_rst_n`` passes through two register stages, one at the north edge and one next to each unit, so
the logic enters and leaves reset two edges after the pin. Reset must be held low for at least four
cycles. Reset returns every register to its reset value, disarms tracking, sets the epoch to 0, and
discards everything in flight: accepted descriptors without an acknowledge, acknowledges not yet taken,
records and events not yet sent. The log and event queues are emptied.

Counting the edges at which ``core_rst_n`` is sampled low as R1, R2 and so on, every ``req_ready`` is
low after R2, and ``ack_valid``, ``log_valid`` and ``evt_valid`` are low after R3. All stay low while
reset lasts, so no descriptor is accepted at R3 or later while the ingress is in reset. A descriptor
whose transfer completes at R1 or R2 (``req_ready`` was still high) enters logic that is not yet in
reset, is discarded with everything in flight at R3, and is never acknowledged. An acknowledge, log
record or event whose transfer completes at R1, R2 or R3 counts as delivered, and the consumer may see
the same output still valid up to R3.

After reset every bank clears its 256 lines, one per cycle, and every ``req_ready`` stays low until all
banks are done. It rises 261 edges after the first edge that samples ``core_rst_n`` high, at 12 and at 16
banks. A descriptor held valid from the first cycle after reset is accepted once initialization ends, and
acknowledged within the same 9 cycles as any other.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - bank-bound writes to one granule from two to eight ports at one edge (a group)
     - exactly one newly dirty when the granule was clean, none when it was dirty; which member is free;
       no write of another line reaches the bank between the members, so no eviction splits a group
   * - a group and a refused, disarmed or configuration descriptor at the same edge
     - the other descriptor is not a member and is answered at its port; the rest form a group when two or
       more remain
   * - same granule from two ports at different edges
     - exactly one newly dirty while the line stays in its bank, which one is free, since the ports queue
       on their own; one for each residency when a write of another line to the same set evicts the line
       between them (see Tracking)
   * - same set back to back
     - the second sees the first's bit
   * - write against the harvest of its line
     - the line's old bits leave in a harvest record of the old epoch, the write lands in the new epoch,
       no bit is lost
   * - write on the same line as an earlier write of the same port
     - seen in order
   * - ``CTRL`` or ``GRANULARITY`` write against writes on other ports
     - writes accepted before every ``req_ready`` falls for its drain, also after the configuration
       packet, are decoded under the old value, later ones under the new
   * - write of another register against writes on other ports
     - a write accepted after the configuration write's acknowledge was taken sees the new value; for
       writes accepted before that the order is free
   * - ``COUNT`` read against writes
     - the value counts every newly-dirty write whose acknowledge was taken before the read was accepted,
       and no write accepted after the read's acknowledge was taken; for the writes in between the order is
       free
   * - granularity change
     - only while disarmed; lines of the old code are evicted by the first write of the new code that maps
       to their set, with their own code
   * - epoch close against writes
     - writes accepted before every ``req_ready`` falls for the close, also after the close packet, fall in
       the old epoch, later ones in the new
   * - a group, or any two writes of one edge, around a close
     - all fall in the same epoch, since acceptance stops for the close
   * - second close while the first is still being harvested or its event is pending
     - refused with the error bit
   * - reset in mid-traffic
     - all in flight is lost, see Reset
   * - transfer on the first reset edges
     - a descriptor at R1 or R2 is lost and none is accepted later while reset lasts; an output at R1,
       R2 or R3 counts as delivered
   * - first access after reset
     - held off until initialization ends, then acknowledged within 9 cycles
   * - first access after initialization
     - finds every line invalid and is newly dirty (when armed)
