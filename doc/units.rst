Angrboda-DTE units
==================

This document describes the units around the banks: the eight ingress ports, the two crossbars, the
configuration unit, the newly-dirty counter, the flush unit and the event unit. It gives each unit's job,
its buffers and credits, the epoch close cycle by cycle and the clock gating, and it lists the choices that
the interface specification leaves open. The request path and its edges A0 to A7 are those of the design
plan (section Request pipeline).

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
- on mesh port 0, no configuration packet is in the port or being carried out.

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

The acknowledge buffer holds 16 places: the output register that drives ``ack_valid`` and ``ack_data``, a
skid register behind it, and a 14-entry store. Up to four acknowledges arrive in one cycle (one from the
even banks, one from the odd banks, one local and, on mesh port 0, one from the configuration unit). When
the store and the skid register are empty the first arrival goes straight to the output pair, so a landed
acknowledge shows on ``ack_valid`` at A7. Because every accepted descriptor holds a place, the store never
overflows and no acknowledge waits in the crossbar for a slow consumer.

Each ingress also counts its lookups whose acknowledge has not landed. Its ``quiet`` register is high when
that count is zero and no write waits in the input FIFO. The close drain uses it.

Request crossbar (``dte_req_xbar``)
-----------------------------------

The crossbar holds one slot register for each port and bank (128 at 16 banks). Each bank has a round-robin
arbiter over its eight slots, which moves one slot into the bank's input FIFO per cycle (A3) while the bank
has a FIFO credit. The crossbar starts with 3 FIFO credits for each bank and gets one back each time the
bank pops its FIFO. Moving a slot returns that slot's credit to its port as a registered pulse.
``req_pending`` tells a bank that one of its slots is occupied, which holds its sweep off.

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
time. A write updates its register and is acknowledged in the next cycle. A read puts a register-read event
in front of the event unit and is acknowledged once the event unit has taken it, since from then on the
event is sure to enter the event queue. A refused packet is acknowledged with the error bit. Register
numbers above 0x17 do not exist, ``EPOCH_CLOSE`` reads as 0, and the granularity code is taken from data
bits [2:0].

The unit also registers the AND of the banks' ``init_done`` and the OR of their ``sweep_busy``, which the
close refusal and the ``STATUS`` register use. It drives ``accept_enable``, ``armed``, the granularity and
the windows to every ingress, and the epoch and ``sweep_start`` to every bank.

Newly-dirty counter (``dte_counter``)
-------------------------------------

The banks send one ``newly_dirty`` pulse for each newly-dirty lookup. A first stage registers the number of
pulses in the cycle, and a second adds it to the count, which saturates at 0xFFFFFFFF. At ``sweep_start``
the count, with any pulses still in the first stage, becomes the old epoch's final count, and the count
restarts at 0. The threshold event fires in the first cycle in which ``THRESHOLD`` is not 0 and the count is
at or above it, once an epoch, and waits in a register until the event unit takes it.

Flush unit (``dte_flush``)
--------------------------

The flush unit grants one bank at a time with a registered round-robin ``rec_ready``, so no ready signal
crosses the die and comes back in one cycle. A granted bank is skipped in the next grant, because its
``rec_valid`` in the granted cycle still shows the record being taken. A grant is given only while the log
queue has room for it, counting the record in the intake register and the one the current grant may bring.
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
threshold event of the counter. Each source keeps its own order, so events of one kind stay in order, and
the close event is offered only after its threshold event has been taken.

Epoch close
-----------

The close packet is accepted at A0 and decoded at A1, and the configuration unit sees it in the next cycle.
In the table, D is the edge at which the unit accepts the close and S the edge of the epoch step.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - D
     - The close is checked (no sweep running, no close event pending, initialization done). The unit
       clears ``accept_enable`` and waits two cycles.
   * - D+1
     - Every ``req_ready`` falls. A descriptor can still be accepted at this edge, since the ready register
       was high in the cycle before.
   * - D+2
     - The ``quiet`` registers now include every descriptor accepted up to D+1.
   * - S, at D+3 or later
     - The first such edge at which every ``quiet`` register is high. The epoch increments,
       ``sweep_start`` rises for one cycle, ``accept_enable`` is set again and the close is acknowledged.
   * - S+1
     - The banks start their sweeps and raise ``sweep_busy``. The counter keeps the final count and
       restarts. ``req_ready`` rises again.
   * - S+5 and later
     - The flush unit waits until no bank is busy and then marks the newest record it has taken.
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
     - send buffer, configuration packet, lookup count, acknowledge store
     - input FIFO, ``req_ready``, slot credits, place count, ``quiet``, output pair
     - a descriptor is in the input FIFO, the send buffer holds a lookup, a lookup has no landed
       acknowledge, a configuration packet is out, or the store is not empty
   * - request crossbar, one gate for each bank
     - slots, slot valid bits, arbiter pointer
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

The crossbar gates stay open while a slot is occupied, which is the time their port's credit is lent. The
counter and the configuration unit are small and run on the free-running clock. Synthesis infers fine
gates below the coarse ones.

Choices not stated in the interface specification
-------------------------------------------------

- Mesh port 0 stops accepting while a configuration packet is in the port or being carried out. Without
  that, a write accepted behind two configuration packets would be held in the input FIFO during a close
  drain that waits for it.
- A register read is acknowledged once the event unit has taken its event, a close once the epoch has
  stepped.
- When the previous threshold event still waits for the event port at the time a new epoch reaches its
  threshold, the new event fires once the old one has been taken and carries the count of that cycle.
- ``core_rst_n`` goes straight to every register as a synchronous reset, so ``req_ready``, ``ack_valid``,
  ``log_valid`` and ``evt_valid`` are low from the first cycle of reset.
- The reserved acknowledge status bit 3 is not stored and leaves the block as 0.
- The bank's ``idle`` output is not used by these units.
