Angrboda-DTE design plan
========================

The DTE (dirty-tracking engine) tells the hypervisor which memory a guest has written during live
migration. Eight observation ports see write descriptors, four from the root-complex DMA path and four
from the coherent-mesh write snoop. Each descriptor's line address is mapped to one bit of a dirty
bitmap, and that bit is tested and set in one of NUM_BANKS bitmap banks (12 in this implementation, see
Bank count). A 0-to-1 change is newly dirty:
it is written back, counted for the epoch, and may raise a permission-downgrade event. Bitmap lines leave
the block as 128-bit log records when they are evicted or when the epoch harvest copies and clears them.
The block is laid out flat on ASAP7 at 1.1 GHz, and the I/O die carries four of them, one for each
root-complex quadrant.

This document is the specification of the design's structure. What the block does at its pins is in
the interface specification (Angrboda-DTE interface), and the units have documents of their own.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Job
   * - ``dte_ingress``
     - 8
     - 2-entry input FIFO, decode, granularity map, four-window check, 2-entry send buffer, credits for
       its NUM_BANKS crossbar slots, 16-entry acknowledge buffer, local acknowledges (errors, disarmed),
       four group mask indices
   * - ``dte_group``
     - 1
     - compares the bank-bound writes accepted at one edge, and keeps four group masks for each port
   * - ``dte_req_xbar``
     - 1
     - one request slot with its group mask for each port and bank (96 at 12 banks), a round-robin arbiter
       for each bank that grants a same-cycle group's members back to back, credits for each bank's input
       FIFO
   * - ``dte_bank``
     - NUM_BANKS
     - 3-entry input FIFO, SRAM issue, read and test, bypass, write-back, record and downgrade buffers,
       initialization and harvest sweeps
   * - ``dte_ack_xbar``
     - 1
     - a 6-entry landing FIFO for each bank, two round-robin arbiters for each port (even and odd banks)
   * - ``dte_flush``
     - 1
     - collects eviction and harvest records, 64-entry log queue in two 64x64 SRAMs, log port
   * - ``dte_events``
     - 1
     - collects downgrade, register-read, threshold and epoch-close events, 32-entry event queue in the
       32x46 SRAM, event port
   * - ``dte_config``
     - 1
     - registers, arm, granularity and window state, drain before a change of arming or granularity,
       epoch close sequence
   * - ``dte_counter``
     - 1
     - newly-dirty count of the epoch, threshold event
   * - ``dte_bank_sram``, ``dte_logq_sram``, ``dte_evtq_sram``, ``dte_clock_gate``
     -
     - wrappers around the SRAM macros and the ASAP7 integrated clock gate

Bank count
----------

The requirement estimates about 50,000 standard cells. The trial synthesis at 909 ps counted 81,658 cells
(29,301 registers) at 16 banks and 69,867 (24,146 registers) at 12, so NUM_BANKS is 12, the setting nearest
the estimate. Most of the rest is storage that this plan sets: at 12 banks the 96 crossbar slots hold about
6,000 flops, the eight 16-entry acknowledge buffers 2,000, and each bank about 840 (FIFO, write-back,
result, record and downgrade buffers), so the registers alone come near half the estimate. The planned
size is therefore about 75,000 to 80,000 cells after synthesis, same-cycle groups included. The RTL with
the groups synthesizes to 76,427 cells (25,467 registers), 6,560 more than without them, and the layout
adds the clock tree, hold and repair buffers to about 93,000 (see the run records). No logic was added or
removed to reach a size. Throughput scales with the bank count, and the cycle model gives 7.0 lookups a
cycle at 12 banks, above the required 6.0 (see Angrboda-DTE performance).

Request pipeline
----------------

Every long link is register to register and flow-controlled by credits, so no combinational path crosses
the die. A bank issues an SRAM read only when its acknowledge and any record or event it may make are
sure of a place, so nothing stalls after the read. The path, counted in edges from the acceptance edge A0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
     - Where
   * - A0
     - input FIFO entry
     - at the port's pins
   * - A1
     - decoded request in the send buffer
     - ingress
   * - A2
     - crossbar slot (port, bank)
     - centre
   * - A3
     - bank input FIFO, chosen by the bank's arbiter
     - at the bank
   * - A4
     - SRAM latches the read address
     - bank
   * - A5
     - result register and write-back register
     - bank
   * - A6
     - landing FIFO of the bank
     - centre
   * - A7
     - acknowledge buffer head, ``ack_valid`` rises
     - at the port's pins

The consumer samples the acknowledge at A8, so the uncontended latency is 8 cycles from every port to
every bank, one under the limit of 9. The spare cycle covers a harvest step that is already in the bank's
SRAM when a lookup arrives. The sweep's write-back then takes the edge A4 and the lookup reads at A5.

Every descriptor also takes a group mask index at A0, has its mask written at A1, and as a lookup
carries the mask into its slot at A2. For a write that is not in a same-cycle group that changes none of
the edges above. A group's members run later from A3 on (see Same-cycle groups).

Buffer depths follow their credit loops. A credit returns one register stage after the entry is freed,
so the bank FIFO loop is 3 cycles (3 entries) and the landing FIFO loop is 5 cycles plus waiting at the
port arbiter (6 entries). With 2-entry buffers the landing loop alone caps a bank at 0.4 lookups a cycle.
The cycle model (see Angrboda-DTE performance) holds every hop and gives the throughput at each bank count.
With one acknowledge arbiter for each port it gave 6.56 lookups a cycle at 16 banks, short of the 6.6 that
the buffers are sized for, because a landing FIFO head waits while its port serves another bank. Each port
therefore has two arbiters, one over the even banks and one over the odd banks, and the model gives 7.59.

Bank pipeline
-------------

The bank's SRAM has one port, and each edge it does one of: write-back of the previous lookup, an
initialization write, a sweep read, or a lookup read. A write-back always wins. The read returns 218 ps
after the edge (240 ps with the 10% derate on the typical-only view), and the tag compare, bit test,
clean-page test and new line settle in that same cycle. The read latched one edge earlier has not yet
written, so the write-back register bypasses the SRAM data when its set matches. This is the only bypass,
because a read never shares an edge with a write. With 20% newly dirty a bank completes 1 / 1.2 = 0.83
lookups a cycle, so 12 banks can carry 10 lookups a cycle, more than the 8 that the ports can offer.

Newly-dirty count
-----------------

The counter counts on first set, as the tracing unit of "Enhancing State Retention with Energy-Efficient
Memory Tracing in Intermittent Systems" (section IV.B) does: a lookup adds one only when its write changes
a bit from 0 to 1. Up to NUM_BANKS lookups can be newly dirty in one cycle, so the count is a pipelined
sum that saturates, and the threshold event fires once an epoch, when the count first reaches the
threshold, even where one step jumps past it.

Epoch close
-----------

A close drains every accepted lookup before the epoch number changes, so two writes accepted in one
cycle always fall in one epoch. Each line carries the parity of its epoch. Lines of the old epoch leave
either by copy on touch (a lookup finds one) or by the sweep, which reads every set of every bank when no
lookup for that bank waits, or after lookups have held it off for four slots. The sweep has a record
register of its own and never takes the entry that lookups reserve. The close event waits until the
sweep has finished in every bank and the old epoch's last record has left the log port. A second close is
refused until that event is in the event queue, so at most one old epoch exists at a time and one parity
bit is enough.

Same-cycle groups
-----------------

The requirements ask that a DMA write and a CPU write to one line in one cycle give exactly one newly-dirty
result. Serializing such writes at the bank, with the bypass, is not enough. Each port queues its writes on
its own, so two writes accepted at one edge can reach their bank several cycles apart. A write of another
line to the same set that the bank serves between them evicts the line, and the later write installs the
line again and is newly dirty too. Before the fix the bench's ``collide`` run split 6 of 8 such pairs. A
victim register or a pinned line would not bound this either, since the gap between the two writes has no
bound (a stalled log port stops a bank for as long as it lasts).

We therefore act where "one cycle" is known, at acceptance, and grant each such group at its bank as one
unit (gang grant). The interface specification (Tracking) defines a group and its outcome, and the units
document gives the registers. In short:

- A group is two or more bank-bound writes accepted at one edge whose granule numbers are equal. We
  compare granules and not lines, because two lines of one granule share one bit and would split in the
  same way.
- Each port has four group mask indices. An accepted descriptor takes one and carries it, the group
  detector at the centre writes the descriptor's port mask at that index at A1, and the lookup takes the
  mask into its crossbar slot at A2.
- A bank's arbiter grants a marked slot only when every member of its group waits in its slot, and then
  grants the members back to back, following a register of the members still to grant. Unmarked slots are
  served as before, also while a group waits for its members, and other banks are not affected.
- A write of the arming or of the granularity takes effect only after the drain of an epoch close. The
  detector and the decoder then agree on which writes go to a bank and to which bank.

A waiting group cannot deadlock the crossbar. The send buffer never passes an older request to the same
bank and a slot holds one request, so the requests of one port reach one bank in acceptance order. Take the
oldest group that still has a member to grant. If it is being granted, all its members are in their slots
and it completes as the bank FIFO frees credits. Otherwise every request ahead of one of its members was
accepted earlier, and is either a single write, which is always eligible and is granted in its
round-robin turn, or a member of an older group, which has already been granted. Each member therefore
reaches its slot, the group becomes eligible and is granted. The oldest waiting group always completes, and
then the next oldest. The argument needs masks that name exactly the members of one group. A false partner
that never reaches the bank would hold a group for ever, so the detector compares exactly (never a hash),
and the arbiter's eligibility register counts only slots that stay occupied through the edge at which it
loads. It also assumes that the bank keeps draining, which holds as long as the log and event ports do
not stall for ever.

An uncontended single write keeps its 8 cycles (9 with a sweep step), because an unmarked slot is eligible
as before, at the cost of one gate in the arbiter's path. The first member of a group enters the bank FIFO
at A4, one edge after a single write would, since its eligibility is registered, and each further member
follows at the next grant. At the bank a clean granule's write-back delays the third and later members by
one more edge. The interface
specification (Same-cycle groups) gives the resulting acknowledge latencies. A group is contended by
definition, so the 9-cycle limit for uncontended writes does not apply to it.

The compare reads the input FIFO entries at the pins and writes the mask table at the centre, about 400 ps
of the 909 ps cycle by estimate. The arbiter's cycle is the one to watch: the eligibility register now
loads through the round-robin choice, and the slot multiplexer and the link to the corner bank follow it.
We estimated the cost at 5,000 to 9,000 cells (the compares, the mask tables and index free lists, 96 slot
masks of 8 bits and the arbiters' eligibility and group registers). The trial synthesis of this RTL
counted 6,560 cells and 1,321 registers more than the RTL without groups (76,427 against 69,867).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - bitmap bank
     - ``fakeram_256x128``
     - NUM_BANKS
     - 16.72 x 84.0
     - 1404.5 each, 16,854 at 12 banks
   * - log queue
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 234.1 each
   * - event queue
     - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - 102.1

The macros total 17,424 um2 at 12 banks (23,042 at 16). The bank SRAM is single-port without a write mask, so a line is
always written whole. The regfiles are two-port. Their views are typical only, so their timing is derated
by 10% and every figure that rests on them is an estimate. The kit's simulation models of these macros
are wrong (writes are OR-ed, ports differ), so the project keeps its own in ``macros/``.

Clocks and reset
----------------

``core_clk`` is the only clock: 909 ps in the ``func`` mode, where ``scan_en`` is 0, and 10 ns in the
``shift`` mode, which leaves ``scan_en`` free and so times shift, capture and the change between them.
The uncertainty is 30 ps for setup and 8 ps for hold, and every cell and net is derated by 5% early and
late. The reset is synchronous and timed like any other input. It is registered at the north edge and
again next to each unit, so that no path runs from the pin to every register in one cycle. The ports'
``req_ready`` registers also take the north-edge stage, so they are low one edge before the ingress is
in reset.

Clock gating has three levels. Six branch gates next to the clock root stop the trunks to the four bank
groups, to the crossbars and to the south spine (see Branch clock gates). Below them, a coarse gate for
each bank (its registers and its SRAM clock), each ingress, each crossbar slice and the flush and event
units opens one cycle before work arrives and stays open while a credit that the unit lent is
outstanding. Port input registers, ready registers and credit counters are never behind a coarse gate,
because their work can arrive without warning. Synthesis infers fine gates below the coarse ones. The
coarse gates are placed at the branch points of the tree near their loads, and ``scan_en`` drives every
gate's test enable.

The clock root is at the centre of the die. The SRAM clock pins are planned to lead their bank's
registers slightly, which helps both the read-and-test path and the 50 ps hold at the SRAM inputs.

Branch clock gates
------------------

With the ports quiet, most of the standard-cell power in r14 was the clock tree above the coarse gates
(5.52 mW of 7.72 mW idle at TT, ``reports/power.rst`` of release 1.1): the trunks from the root to the
bank groups, the crossbars and the south spine toggle every cycle. The requirements name this as a known
risk of the block. So each trunk that leaves the centre for those units has a gate of its own next to
the root:

.. list-table::
   :header-rows: 1

   * - Gate
     - Branch
     - Enable flop
   * - ``u_branch_group[0]`` to ``[3]``
     - the banks of one corner group (bank index / 3 at 12 banks; 0 north-west, 1 north-east, 2
       south-west, 3 south-east), SRAMs included
     - ``group_open[0]`` to ``[3]``
   * - ``u_branch_crossbar``
     - the request and acknowledge crossbars
     - ``crossbar_open``
   * - ``u_branch_south``
     - the flush and event units with the log and event queues
     - ``south_open``

The trunks to the band ends stay free-running, because the port input, ready and credit registers there
must clock without warning. So do the configuration registers, the settings copies, the counter, the
group detector and the reset registers.

Each gate's enable is a flop on the free-running clock beside the gate, loaded from a wake term. A flop
loaded at edge E sets the gate's latch in the low phase after E, so the gate passes edge E+1. A term that
is true after edge E-1 therefore opens the branch for edge E+1, two edges later, and every branch must
be open at each edge at which a register or SRAM behind it would change. A unit's idle output is true
when every buffer, FIFO, pipeline stage, skid and output register, record and event in it is empty and
every credit it lent or borrowed is home, so an idle unit with quiet inputs changes nothing. The terms,
counted from the acceptance edge A0 of a write (see Request pipeline), from the step S at which
``sweep_start`` is loaded, and from the reset pin's edge P:

.. list-table::
   :header-rows: 1

   * - Branch
     - Wake term
     - True after
     - First edge it must pass
     - Lead
   * - bank group
     - a lookup leaves a send buffer for one of the group's banks (``send_valid`` to that bank)
     - A1
     - A3, the bank FIFO write by the arbiter's grant
     - 2
   * - bank group
     - a slot holds a lookup for one of the group's banks (``bank_req_pending``)
     - A2, and while it waits
     - A4, the read, or the grant of a waiting slot
     - 2
   * - bank group
     - a bank of the group not idle (``idle`` of the bank, landing credits included)
     - A3 to the return of its last landing credit
     - A5 to that return
     - 2
   * - bank group, south
     - ``sweep_load``, the term that loads ``sweep_start``
     - S-1
     - S+1, where the banks start their sweep and the flush unit its close
     - 2
   * - bank group, south
     - ``sweep_start``
     - S
     - S+2, after which the sweep and the close keep the branches open
     - 2
   * - crossbars
     - a descriptor in an ingress input FIFO or a lookup in its send buffer (``lookup_held``)
     - A0
     - A2, the slot write
     - 2
   * - crossbars
     - either crossbar not idle (slots, bank FIFO credits, landing FIFOs, credit returns)
     - A2 to the last credit return
     - A4 to that return
     - 2
   * - crossbars, south
     - any bank not idle
     - from the bank FIFO write A3
     - the landing FIFO write A6, and a record, downgrade or threshold grant
     - 3 or more
   * - south
     - ``read_load``, ``threshold_load``, the loads of a register-read and a threshold event
     - R-1
     - R+1, the event unit's grant
     - 2
   * - south
     - ``read_event_valid``, ``threshold_valid``, and a close not yet reported (``closing``)
     - R, or S to the close event's grant
     - R+2 on
     - 2
   * - south
     - the flush or the event unit not idle, which includes the log and event output registers and skids
     - while a transfer waits for ``log_ready`` or ``evt_ready``
     - every edge until it is taken
     - 2
   * - every branch
     - ``starting``, the reset pin register low or a bank still initializing
     - P+1
     - P+3, the first edge with the units' reset, to the end of initialization
     - 2

The crossbars' first source is the input FIFO, not the send buffer, because the send buffer hands a
lookup to its slot one edge after it is loaded. A bank group stays open while a slot holds a lookup for
one of its banks, because the grant into the bank FIFO can come at any later edge. The crossbars and the
south spine take any busy bank as a source, because a bank's acknowledge, FIFO credit return, record,
downgrade and newly-dirty pulse all come from its pipeline, and the flush and event units take them by a
registered grant one edge after their valid. No gate adds a cycle to any path, so the latency is
unchanged, and the bench's pins are the same with every enable forced to 1.

Reset holds every branch open: ``starting`` is true from the edge after the reset pin is sampled low
until every bank has finished initialization, so every register behind a branch gate sees the
synchronous reset and the 256-line initialization, and the enable flops need no reset of their own.
``scan_en`` drives each branch gate's test enable, and the enable flops are scan flops.

The branch gates and their enable flops are placed within about 15 um of the root buffer, so the enable
path starts and ends near the root and has a whole cycle less the skew between them. The tree below each
branch gate and the free-running branches are balanced to one insertion delay. The gate and its extra
levels are not common to both sides of a path between a gated and a free-running register, so hold on
those paths is reported as a class of its own at FF.

Scan
----

All flops are replaced by scan flops after the floorplan and stitched by location after the first
global placement into 72 chains of at most 400 flops. The trial synthesis at 12 banks gave 24,146 flops, which needs
61 chains and 67 with 10% spare, and 72 keeps chains near 335 flops (see the run records). The scan ports stand in the RTL with ``scan_out`` tied low.

Floorplan
---------

The core is a rectangle of aspect 1.0 to 1.25 whose area is (standard-cell area + macro area) / 0.52. At
the first estimate of 9,000 um2 of cells that is about 61,600 um2, near 250 x 250 um; the trial synthesis
sets the figure (``runs/``), and the outline is fixed at RTL freeze.

- The banks stand in four groups of three, one in each corner, flush with the north or south core edge.
  Each group holds a mirrored pair, the outer bank placed MY and the inner one R0 on the west side, so
  that both pin edges (M4, on the macro's long left edge in R0) face a channel of about 20 um that holds
  both banks' logic and room for hold buffers. The third bank stands nearer the centre with its pin edge
  towards the north or south spine across a channel of its own. The east groups are the mirror image.
  Banks are never rotated, since their pins are on M4. A group is about 80 um wide and 84 um tall.
- A horizontal band between the north and south bank rows, about 80 um tall, holds the DMA ingress at its
  west end, the mesh ingress at its east end, and the crossbars, counter, configuration and flush arbiter
  at the centre.
- A south spine between the two south groups holds the log and event queues and their output registers,
  with the log and event pins on the south edge in front of them. The two log-queue halves face each
  other across a channel at the middle of the spine, and the event queue stands in the same row east of
  them with its pins facing east. The spine above the queues is left free, because the records of the
  east banks cross it to the flush unit, and over a queue only M6 runs horizontally (run record r19).
- A north spine between the two north groups takes the clock, reset and scan ports.
- Soft blockages keep the placer out of the mouths of the bank channels beyond what the bank logic needs.

The crossbars sit at the centre of the band, so every bank is one register-to-register hop from them, and
the corner banks are the farthest. The corner bank lies about 170 um from the centre. A link of that
length, buffered on M4 and M5, fits in one cycle, so the far and the near banks share one latency and no
wire stage is needed. The integration notes (Bank placement) list the routed request and acknowledge links
of the farthest and the nearest bank with their slack at SS, as ``make reports`` measures them on the
final layout.

Placement regions hold what must stand at a fixed place in the band, and leave the rest to the placer.
They are derived from a table of the nets between the stages of each ingress and the units around it,
measured on the routed layouts of release 1.1 (r14) and of r11 (``scripts/cut_table.py``, run record
r15). Per port, the input FIFO has 67 nets to its pins and about 190 towards the centre. The address map
sends 147 nets a port on to the send entries, which have 88 to the request crossbar, and the
acknowledge store and output pair have 65 to the acknowledge crossbar and 17 to the pins. Each settings
copy takes all 328 settings bits from the configuration and feeds its four ports' window comparators,
which send three nets a port on. So the widest ties of every stage but the input FIFO point to the
centre. Release 1.1 held each ingress whole at its end, and its send entries, settings nets and group
detector nets crossed the band, which cost 0.25 m of wire against r11 and left the global route over
capacity between the west ingress and the centre.

.. list-table::
   :header-rows: 1

   * - Region
     - Stages
     - Place
   * - ``band_west``
     - the input FIFO of the DMA ports
     - against the inner edge of the west end, spanning its ports along the edge
   * - ``band_east``
     - the input FIFO of the mesh ports
     - the mirror image at the east end
   * - ``band_centre``
     - the group detector, the configuration registers, the counter, both settings copies and both sets
       of window comparators
     - centred between the groups

The input FIFO takes the descriptor and drives ``req_ready``, so it stays at its end, against the inner
edge since most of its nets go inward. The settings copies and their comparators stand with the
configuration, because a copy has 328 nets to it against 43 a port to the FIFO and send entries of its
edge. The address map, the send entries and the acknowledge buffers are free, and the placer puts the
send entries between the FIFO and the request crossbar and the acknowledge buffers beside the
acknowledge crossbar, as the table suggests. ``make check-floorplan`` holds every input FIFO register to
its end of the band and every register of the configuration, counter, group detector and settings copies
to the centre.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Delay outside (ps)
     - Left in the block (ps)
   * - DMA ports 0 to 3
     - west
     - 4 x 84
     - 450
     - 429
   * - mesh ports 0 to 3
     - east
     - 4 x 84
     - 320
     - 559
   * - log records
     - south
     - 130
     - 500
     - 379
   * - events
     - south
     - 48
     - 400
     - 479
   * - clock, reset, scan
     - north
     - 147
     - 400
     - 479

The budget left in the block is 909 ps less the outside delay and the 30 ps setup uncertainty. The reset
comes from the die's reset register of the quadrant, and the reset and scan ports are given 400 ps
outside, as the event port. Every port is driven as from a BUFx4 and loaded with 4 fF (the neighbour's
BUFx4 input behind about 18 um of M4). Inputs go
straight into a register and outputs come straight from one, so each port path is one wire and one
flop. The west and east edges hold 336 pins each, all on M4 within the central band (96 to 148 um on the final layout).

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps with a macro grid on M5 over the banks' M4 rails, and an
M8 and M9 mesh that is the block's supply. Signals use M1 to M7 only. Static IR drop is judged at the
power of the kit's SRAM views on the workload with the specification's 1.8 mW for each bank and 0.6 mW
for each queue SRAM added to every macro, so it bounds the drop at the specification's figures. The
supply is fed from points on the M9 mesh at the die's bump pitch, and the drop is limited to 3% on each
rail.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - standard cells
     - about 50,000 at 16 banks, counted at trial synthesis, NUM_BANKS then set nearest (12, see Bank count)
   * - SLVT share
     - at most 35% of cells; RVT flops and clock tree, LVT and SLVT only where slack needs them
   * - idle standard-cell power
     - at most 15% of full load; idle is 10,000 quiet cycles with tracking armed
   * - newly-dirty count
     - saturates at 0xFFFFFFFF; the threshold event fires once an epoch
   * - static IR drop
     - at most 3% on each rail at full load
   * - read-and-test path
     - 909 ps less the 240 ps read, 30 ps uncertainty, 5% derate and setup, about 560 ps of logic
   * - SRAM input hold
     - 50 ps at every corner, derated
   * - acknowledge latency
     - 8 cycles uncontended, limit 9
