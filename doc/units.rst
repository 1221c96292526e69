Angrboda-DTE units
==================

This document describes the units around the banks: the eight ingress ports, the group detector, the two
crossbars, the configuration unit, the newly-dirty counter, the flush unit and the event unit. It gives each
unit's job, its buffers and credits, the drain and the epoch close cycle by cycle and the clock gating, and
it lists the choices that the interface specification leaves open. The request path and its edges A0 to A7
are those of the design plan (section Request pipeline).

Every link between units is register to register. A unit that lends credits counts them in a register on
the free-running clock, and every valid/ready output at the pins comes from a register that the consumer's
ready only steers.

Ingress (``dte_ingress``)
-------------------------

Each port has one ingress, placed at its pins. The descriptor is written into a 2-entry input FIFO at the
acceptance edge (A0). ``req_ready`` is a register, computed at each edge for the next cycle both with and
without a transfer at that edge, and the pin's transfer picks one of the two. It is high only when:

- the configuration unit allows acceptance (initialization finished and no close drain),
- the input FIFO will have a free entry,
- fewer than 16 acknowledge places will be held (input FIFO entries plus decoded descriptors whose
  acknowledge has not been taken),
- on mesh port 0, no configuration packet is in the port or being carried out,
- the first reset stage is high.

The ingress itself is reset by the second reset stage, at reset edge R3. Its ``req_ready`` is also cleared
by the first stage and is low after R2, so no descriptor is taken at the edge that clears the input FIFO.

The decoder takes the FIFO head at A1. It checks the type and the zero bits, maps the line address with the
current granularity code to the bit, region, bank, set and tag, and compares the 4 KB page with the four
windows. A write while disarmed and a refused descriptor get their acknowledge here. On mesh port 0 a
configuration packet goes to the configuration unit and the port waits for its acknowledge. Lookups enter a
2-entry send buffer.

The bank is the region modulo NUM_BANKS. At 16 banks that is the region's low four bits. For other counts
each 4-bit digit of the region is weighted by 16^i mod NUM_BANKS, and the sum is reduced by conditional
subtraction. That logic is much deeper than the power-of-two case, so the decode cycle must be timed again
if synthesis settles on a count below 16.

The send buffer offers its older entry when that entry's slot credit is free, and otherwise its younger
entry when the slot credit is free and it goes to another bank. A younger request therefore never passes an
older one to the same bank. There is one credit for each crossbar slot (port, bank), held as a flag that a
send clears and the crossbar's returned credit sets again.

Every accepted descriptor also takes a group mask index (0 to 3) at A0, the lowest one free, and carries it
through the input FIFO and the send buffer. The index is released when the lookup enters its crossbar slot,
or when the decoder takes a descriptor that does not become a lookup (refused, disarmed or a configuration
packet). An index released at an edge can be taken again at that edge. When a descriptor is accepted, at
most one input FIFO entry and the two send entries hold indices, so four always leave one free. The index
has to be a free list and not a sequence number: a lookup waiting in send entry 0 for a busy bank can be
passed by any number of later lookups to other banks, and a wrapped number would land on its table entry.

In the cycle after A0 the ingress shows the group detector the descriptor it has just taken: the line
address and the index from the FIFO entry, and a member bit that is set when the descriptor is bank-bound.
The member bit is the decoder's own test (type 0, bits [63:60] zero, tracking armed), made on the
descriptor at the pins with the port's ``armed`` copy. Arming changes only after a drain, so the decoder
sees the same ``armed`` and the two tests cannot disagree. A member that the decoder refused would leave
its partners waiting for ever.

.. list-table:: Ingress registers of the group rule
   :header-rows: 1

   * - Register
     - Bits
     - Loaded
     - Holds
   * - ``input_mask_index``
     - 2 x 2
     - at acceptance, with its FIFO entry
     - index of each input FIFO entry
   * - ``send_entry_index``
     - 2 x 2
     - with its send entry
     - index of each send entry, sent with the lookup (``send_index``)
   * - ``index_busy``
     - 4
     - every edge
     - indices held
   * - ``accepted``, ``accepted_member``
     - 1, 1
     - every edge
     - a descriptor was taken at the last edge, and it is bank-bound

The acknowledge buffer holds 16 places: the output register that drives ``ack_valid`` and ``ack_data``, a
skid register behind it, and a 14-entry store. Up to four acknowledges arrive in one cycle (one from the
even banks, one from the odd banks, one local and, on mesh port 0, one from the configuration unit). When
the store and the skid register are empty the first arrival goes straight to the output pair, so a landed
acknowledge shows on ``ack_valid`` at A7. Because every accepted descriptor holds a place, the store never
overflows and no acknowledge waits in the crossbar for a slow consumer.

Each ingress also counts its lookups whose acknowledge has not landed. Its ``quiet`` register is high when
that count is zero and no write waits in the input FIFO. The drain uses it.

Group detector (``dte_group``)
------------------------------

The group detector sits at the centre beside the request crossbar. In the cycle after an acceptance edge it
compares the lines of the bank-bound writes taken at that edge, pair by pair (28 compares). Two lines are
in one granule when bits [45:6] are equal and bits [5:2] are equal from bit 2 + G upwards. Bits [1:0] never
count. The detector takes G from the central granularity register, which changes only at the end of a
drain, so it is the code under which the decoder will map every write that the detector sees. Granule
equality is transitive, so every member of a group gets the same mask: the set of the group's ports, its
own included. A write without a partner, and a descriptor that is not bank-bound, gets an empty mask.

At A1 the detector writes the mask of every descriptor taken at A0 into its port's mask table, at the
index that the descriptor carries. An empty mask is written too, so a table entry is never read stale. A
lookup's mask is read from the table in the cycle in which the ingress sends it, and its slot loads it at
A2. A lookup decoded at A1 can be sent in the next cycle, and its mask is already in the table then.

.. list-table:: Group detector registers
   :header-rows: 1

   * - Register
     - Bits
     - Loaded
     - Holds
   * - ``table_mask``
     - 8 ports x 4 entries x 8
     - at A1, for each descriptor taken at A0
     - group mask of each index of each port

Request crossbar (``dte_req_xbar``)
-----------------------------------

The crossbar holds one slot register for each port and bank (128 at 16 banks). Each bank has a round-robin
arbiter over its eight slots, which moves one slot into the bank's input FIFO per cycle (A3) while the bank
has a FIFO credit. The crossbar starts with 3 FIFO credits for each bank and gets one back each time the
bank pops its FIFO. Moving a slot returns that slot's credit to its port as a registered pulse.
``req_pending`` tells a bank that one of its slots is occupied, which holds its sweep off.

Each slot also holds its lookup's group mask. A slot's own bit in its mask is set exactly when the lookup
belongs to a group, and it serves as the slot's marked bit. An unmarked slot is eligible whenever it is
occupied, as before. A marked slot is eligible when its bit in the bank's eligibility register
(``group_ready``) is set. That register is loaded at every edge from the slots that stay occupied through the
edge: a slot's bit is set when the slot stays and every other port in its mask has a slot for this bank that
also stays and whose mask names the slot's port. Slots granted at the edge do not count, so the last member
of a group never makes the next group of the same ports look complete at the next edge, and a slot filled at
the edge is judged one edge later. A group is therefore granted no earlier than one edge after its last
member enters its slot.

The arbiter picks among eligible slots in round-robin order. When it grants a marked slot it loads the rest
of that slot's mask into the register of members still to grant (``remaining``). While that register is not
empty only the slots it names compete, each is granted when the bank FIFO has a credit and leaves the
register as it is granted, and nothing else is granted for this bank. Other banks do not wait. The register,
and not the masks, says which members are still to come, because while a group waits for a credit, a slot
already granted can refill with a member of the next group of the same ports.

For example, ``dma0`` and ``dma1`` write granule g at edge 10 and granule h of the same bank at edge 11,
while the bank's FIFO is full because the log port is stalled. The g members enter their slots at edge 12
and ``group_ready`` is set for them at edge 13. Say ``dma0`` is granted first, at the next free credit, and
``remaining`` holds ``dma1``. When the next credit takes three edges or more, ``dma0``'s slot already holds
its h member, whose mask names ``dma1`` as well, but the arbiter still serves only ``dma1``'s g member. At
the edge that grants it, ``dma1``'s slot does not count for ``group_ready``, so ``dma0``'s h member becomes
eligible only once ``dma1``'s h member is in its slot.

.. list-table:: Request crossbar registers of the group rule, for each bank
   :header-rows: 1

   * - Register
     - Bits
     - Loaded
     - Holds
   * - ``slot_mask``
     - 8 x 8
     - with its slot
     - group mask of the slot's lookup, own bit as the marked bit
   * - ``group_ready``
     - 8
     - every edge
     - marked slots whose group is complete in its slots
   * - ``remaining``
     - 8
     - at every grant
     - members of the group in progress still to grant

Why a waiting group cannot deadlock the crossbar is explained in the design plan (Same-cycle groups).

Acknowledge crossbar (``dte_ack_xbar``)
---------------------------------------

Each bank has a 6-entry landing FIFO here (A6), and the bank starts with 6 landing credits. The FIFO's head
is a register of its own that holds the port already decoded, so the arbiters start from flops and the
five entries behind it refill it. Each port has two round-robin arbiters, one over the even banks and one over the odd banks, and each takes one landing FIFO
head addressed to that port per cycle (A7). A popped FIFO returns one credit to its bank. With one arbiter
for each port, landing FIFO heads for a busy port block the acknowledges behind them, and the RTL gave 6.5
lookups a cycle with saturated ports and all hits; with two arbiters it gives 7.6, as the cycle model does.

Configuration unit (``dte_config``)
-----------------------------------

The configuration unit holds the registers of the interface specification and carries out one packet at a
time. A write of ``CTRL``, ``GRANULARITY`` or ``EPOCH_CLOSE`` that is not refused starts a drain (see
Drain and epoch close). Any other write updates its register and is acknowledged in the next cycle. A
read puts a register-read event in front of the event unit and is acknowledged once the event unit has
taken it, since from then on the event is sure to enter the event queue. A refused packet is acknowledged
with the error bit. Register numbers above 0x17 do not exist, ``EPOCH_CLOSE`` reads as 0, and the
granularity code is taken from data bits [2:0].

The unit also registers the AND of the banks' ``init_done`` and the OR of their ``sweep_busy``, which the
close refusal and the ``STATUS`` register use. It drives ``accept_enable``, ``armed``, the granularity and
the windows to every ingress, the granularity to the group detector, and the epoch and ``sweep_start`` to
every bank. The ingress ports read copies of the settings at the west and east edges, which load one cycle
after a register changes.

Newly-dirty counter (``dte_counter``)
-------------------------------------

The banks send one ``newly_dirty`` pulse for each newly-dirty lookup. A first stage registers the number of
pulses in the cycle, and a second adds it to the count, which saturates at 0xFFFFFFFF. At ``sweep_start``
the count, with any pulses still in the first stage, becomes the old epoch's final count, and the count
restarts at 0. The threshold event fires in the first cycle in which ``THRESHOLD`` is not 0 and the count is
at or above it, once an epoch, and waits in a register until the event unit takes it.

Flush unit (``dte_flush``)
--------------------------

The flush unit grants one bank at a time with a registered ``rec_ready``, so no ready signal crosses the
die and comes back in one cycle. A bank raises ``rec_urgent`` while a lookup record waits in it, since a
full lookup record buffer stops that bank's writes (Angrboda-DTE bitmap bank, Records). Those banks are
granted first, in a round-robin order of their own, and the banks that offer only sweep records take
their turn in a second round-robin order. A 3-bit count (``urgent_run``) of urgent grants made in a row
while a bank with only a sweep record waited lets such a bank have the eighth grant, so the sweeps still
get at least one grant in eight while writes make records on many banks. The extra logic in front of the
grant register is an AND with ``rec_urgent``, a second priority pick in parallel with the first, the
count compare and a two-way select. A granted bank is
skipped in the next grant, because its ``rec_valid`` in the granted cycle still shows the record being
taken. A grant is given only while the log queue has room for it, counting the record in the intake
register and the one the current grant may bring.
A record goes from the intake register into the 64-entry log queue, whose low and high halves are the two
64x64 regfiles.

The regfile returns read data in the cycle after the read edge. To hide that, reads are issued one cycle
ahead into a three-place output stage: a read register, the skid register and the ``log_valid`` register. A
read is issued while at most two of those places, counting a read in flight, are taken, which keeps the port
at one record a cycle while ``log_ready`` stays high. When the queue is empty and no read is in flight, the
intake register goes straight to the output stage.

Event unit (``dte_events``)
---------------------------

The event unit is built like the flush unit, with a 32-entry queue in one 32x46 regfile. Its sources are
the banks' downgrade buffers, the register-read and close events of the configuration unit, and the
threshold event of the counter. A registered round-robin grant takes one source a cycle. Each source keeps
its own order, so the downgrades of one bank stay in order while those of different banks leave in grant
order, and the close event is offered only after its threshold event has been taken.

Drain and epoch close
---------------------

A close, and a write of ``CTRL`` or ``GRANULARITY``, are carried out after a drain of every accepted
lookup. For the close that puts every write of one acceptance edge into one epoch. For the two settings it
makes sure that every write is decoded, and compared by the group detector, under the arming and
granularity in force when it was accepted. Without the drain, a member waiting in its input FIFO while
``mesh0`` disarms and changes the granularity would be decoded to another bank than its partner, and both
would wait for ever.

The packet is accepted at A0 and decoded at A1, and the configuration unit sees it in the next cycle. In
the table, D is the edge at which the unit accepts the packet and S the edge at which the drain ends.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - D
     - A close is checked (no sweep running, no close event pending, initialization done). The unit
       clears ``accept_enable``, notes in ``drain_close`` whether the drain is for a close, and waits two
       cycles.
   * - D+1
     - Every ``req_ready`` falls. A descriptor can still be accepted at this edge, since the ready register
       was high in the cycle before.
   * - D+2
     - The ``quiet`` registers now include every descriptor accepted up to D+1.
   * - S, at D+3 or later
     - The first such edge at which every ``quiet`` register is high. For a close the epoch increments
       and ``sweep_start`` rises for one cycle. For ``CTRL`` or ``GRANULARITY`` the register takes the
       packet's data, which ``mesh0``'s configuration registers still hold. ``accept_enable`` is set again
       and the packet is acknowledged.
   * - S+1
     - The settings copies at the edges load the new arming and granularity. After a close the banks
       start their sweeps and raise ``sweep_busy``, and the counter keeps the final count and restarts.
       ``req_ready`` rises again, so a descriptor after the drain is accepted at S+2 or later and sees
       the new copies.
   * - S+5 and later
     - After a close the flush unit waits until no bank is busy and then marks the newest record it has
       taken.
   * - later
     - Once the log port has sent the marked record, the flush unit reports it. The configuration unit then
       offers the close event (old epoch and final count) as soon as no threshold event waits, and clears
       its pending close when the event unit takes it.

The last lookup of the old epoch lands its acknowledge at A7 and its newly-dirty pulse is in the count at
A7 as well, so the step at S never loses a pulse. When nothing is in flight, the ports are held for three
cycles.

The mark is the newest record taken, not the last record of the old epoch, so the close event can also
wait for a few new-epoch records that entered between them. That is simpler than searching the queue for
epochs and is never early.

.. list-table:: Drain registers of the configuration unit
   :header-rows: 1

   * - Register
     - Bits
     - Holds
   * - ``state``
     - 2
     - idle, read waiting for the event unit, or drain
   * - ``drain_wait``
     - 2
     - the two cycles after D in which ``quiet`` is not yet complete
   * - ``drain_close``
     - 1
     - the drain is for a close (else for ``CTRL`` or ``GRANULARITY``)
   * - ``accept_enable``
     - 1
     - low from D to S, and before initialization has finished

Clock gating
------------

Each unit below has one coarse gate (``dte_clock_gate``) whose test enable is ``scan_en``. The enable is
computed from registers in the cycle before the work, so each gate opens one cycle before its registers
load. Every gate is also open in reset, so that the synchronous reset reaches the registers behind it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Behind the gate
     - Free-running
     - Gate open while
   * - ingress
     - send buffer with its mask indices, configuration packet, lookup count, acknowledge store
     - input FIFO with its mask indices, ``index_busy``, ``accepted``, ``accepted_member``, ``req_ready``,
       slot credits, place count, ``quiet``, output pair
     - a descriptor is in the input FIFO, the send buffer holds a lookup, a lookup has no landed
       acknowledge, a configuration packet is out, or the store is not empty
   * - request crossbar, one gate for each bank
     - slots, slot masks, slot valid bits, arbiter pointer, ``group_ready``, ``remaining``
     - FIFO credits, credit pulses, ``req_pending``
     - a port sends to this bank or one of its slots is occupied
   * - acknowledge crossbar, one gate for each bank
     - landing FIFO
     - credit pulses, port arbiter pointers
     - the bank writes an acknowledge or the FIFO is not empty
   * - flush and events
     - intake register, queue pointers, read register, regfile clocks
     - grants (``rec_ready``, ``dg_ready``), close tracking, output pair
     - a grant is out, the intake register is full, the queue is not empty or a read is in flight or held

The crossbar gates stay open while a slot is occupied, which is the time their port's credit is lent, so
``group_ready`` is cleared at the edge at which the last slot empties, before the gate closes. ``remaining``
is never left set with the gate closed, since it names only occupied slots. The counter and the
configuration unit are small and run on the free-running clock. So does the group detector, whose mask
table loads only for an accepted descriptor. Synthesis infers fine gates below the coarse ones.

Choices not stated in the interface specification
-------------------------------------------------

- Mesh port 0 stops accepting while a configuration packet is in the port or being carried out. Without
  that, a write accepted behind two configuration packets would be held in the input FIFO during a close
  drain that waits for it.
- A register read is acknowledged once the event unit has taken its event, a close once the epoch has
  stepped.
- The reserved acknowledge status bit 3 is not stored and leaves the block as 0.
- Within a group the arbiter grants the members in its round-robin order, from the member it picked
  first. Which member is newly dirty therefore depends on the arbiter's pointer.
- The bank's ``idle`` output is not used by these units.
