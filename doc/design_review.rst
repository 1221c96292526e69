Design review
=============

The architecture plan was reviewed against the requirements before any design work, by readers who
worked concrete cases through it. A second reading of the plan added cases R2-1 and R2-2, and the model
checks (Angrboda-DTE models) added M1 to M4. M4 turned out to miss the requirement, and its fix, the gang
grant (Angrboda-DTE design plan, Same-cycle groups), was read against the requirements and the design in
the same way. G0 restates the case that called for it, and G1 to G4 are what that reading found. Each row
gives the failing case, its severity, the fix taken and the test or run that covers it. Test names are runs
of the top-level testbench (Angrboda-DTE verification) or models (Angrboda-DTE models, Angrboda-DTE
performance).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR1
     - Credit loops were shallower than their round trips. A 2-entry landing FIFO with a 5-cycle loop
       lets a bank finish 0.4 lookups a cycle, so 16 banks could not reach 6.0 lookups a cycle.
     - serious
     - Bank FIFO of 3 entries and landing FIFO of 6. A cycle model holds every credit hop.
     - cycle model; bench run ``workload`` (figure ``lookups_per_cycle``)
   * - DR2
     - An access accepted in the first cycle after reset waited for the 256-line initialization.
     - serious
     - Every ``req_ready`` stays low until all banks have finished initialization.
     - bench run ``reset``
   * - DR3
     - A DMA write and a mesh write to one granule, accepted in one cycle, could fall on both sides of a
       harvest step and both be newly dirty.
     - serious
     - The epoch close drains accepted lookups first. Lines carry their epoch parity, copy on touch and
       the sweep clear old lines through the same pipeline and bypass.
     - bank model; bench run ``collide``
   * - DR4
     - A granularity change with valid lines mapped new writes onto old lines.
     - serious
     - Granularity is written only while disarmed. Requests and lines carry their code, a mismatch
       evicts, and a record takes the line's code.
     - bench run ``granularity``
   * - DR5
     - Coarse clock gates lost work that arrived without warning, and a credit returned to a gated bank
       was missed.
     - serious
     - Port input registers, ready registers and credit counters are never gated. A gate stays open
       while a credit it lent is outstanding.
     - bench run ``idle`` on the RTL and the netlists
   * - DR6
     - During a harvest an idle block could hold a lookup for up to 16 cycles. With the sweep's own
       record register, sweep records still took the log port ahead of lookup records: while every
       bank swept and the log queue was full, a copy-on-touch record waited about 2 x NUM_BANKS grants,
       the bank's two lookup record entries filled, and writes 12 cycles apart took up to 23 cycles.
       When the sweep then took every second pop of a bank and every second grant, writes on four
       banks 12 cycles apart took up to 15 cycles, on eight banks 31, and three streams 4 cycles apart
       up to 71.
     - serious
     - The sweep has its own record register and reads only when no lookup for the bank waits. A
       lookup record goes ahead of the sweep record at the bank's output, and the flush unit grants
       banks with a lookup record waiting first. A sweep record takes the pop after seven lookup
       records of its bank, and banks with only a sweep record take the grant after seven urgent
       grants in a row, so a sweep is slowed but never stopped.
     - bench runs ``latency`` and ``sweep_latency``; ``make bench-log-share`` at the interface
       specification's share of the log port
   * - DR7
     - A transfer on the first reset edges is lost. ``req_ready`` was cleared by the second reset
       stage, so it was still high before R3 and a descriptor was taken into an ingress already in
       reset.
     - minor
     - ``req_ready`` also takes the first reset stage and is low after R2. The interface specification
       lists transfers at R1 and R2 among what reset loses.
     - bench runs ``reset`` and ``reset_edges``
   * - DR8
     - At 12 banks, set bits [7:0] used only a quarter of the sets.
     - minor
     - The set comes from the region bits above the power-of-two factor of NUM_BANKS.
     - address-map model check
   * - DR9
     - A stalled log or event port stops every request port once the buffers fill.
     - minor
     - The claim of independent ports is limited to acknowledge consumers.
     - bench run ``backpressure``
   * - DR10
     - With up to 16 increments a cycle, an equality test steps past the threshold.
     - minor
     - The count saturates and the event fires when the count first reaches the threshold.
     - bench run ``counter``
   * - DR11
     - The close event could be read before the epoch's last records left the log port.
     - minor
     - The event is queued only after the last record of the epoch has left.
     - bench run ``harvest``
   * - R2-1
     - With the log port stalled, a second close was accepted once the sweep ended, although the first
       close event still waited, and its epoch and count had no storage.
     - serious
     - A close is refused until the previous close event is in the event queue.
     - bench run ``close_stall``
   * - R2-2
     - After an eviction the same granule counted again and its page was downgraded again, while a model
       of the dirty set expected one.
     - minor
     - The count and the downgrade are defined per residency: an eviction returns its granules to clean,
       and the count of an epoch equals the set bits of its records.
     - bench run ``evict_recount``
   * - M1
     - With one lookup record entry, either the entry overflows (the read in flight is not counted) or a
       bank can never read on two edges in a row and completes 0.5 lookups a cycle.
     - serious
     - Two record entries and two downgrade entries, with the read in flight counted against them.
     - bank model; bench run ``workload``
   * - M2
     - A close, then a second close or a register read, then a write on ``mesh0``: the configuration unit
       held the port while the close drained, and the drain waited for the write behind it.
     - serious
     - ``mesh0`` accepts nothing while a configuration packet is in the port or being carried out, and
       the drain counts lookups only.
     - credit model; bench run ``close_stall``
   * - M3
     - A bank reported its sweep done while a copy-on-touch record of the old epoch still sat in its
       lookup record entries, so the close event could leave early with a short count.
     - serious
     - A bank's sweep ends only when no record of the old epoch is left anywhere in it.
     - bank model; bench run ``harvest``
   * - M4
     - Two writes to one granule accepted in one cycle are both newly dirty when a write of another line
       to the same set reaches the bank between them and evicts the line.
     - serious
     - Closed. It was first rated minor and left open with counting per residency, but it misses the
       requirement's "exactly one". Fixed by the gang grant (G0).
     - bench run ``collide``, strict: exactly one result for every same-edge group, no free case
   * - G0
     - M4 in the built design: in the ``collide`` run 6 of 8 same-edge pairs gave two newly-dirty results
       when a write of another line of their set was sent between them.
     - serious
     - Gang grant. Bank-bound writes to one granule accepted at one edge are marked with their port mask,
       and the bank's arbiter grants them only when all wait in their slots, back to back.
     - ``collide``: another line of the set between members, groups of 3 and 8, log port stalled, a
       refused member or a disarm at the edge, a group at a close; group model
   * - G1
     - A per-port sequence number for the mask table wraps. A member waits in send entry 0 for a busy
       bank while four later lookups to other banks pass it, and the fifth overwrites its mask. It is
       granted alone and its partner waits for ever, and so does the next close drain.
     - serious
     - Four mask indices per port from a free list, taken at acceptance, carried with the descriptor,
       freed at slot entry or at a local acknowledge.
     - ``collide``: a member held in send entry 0 while later lookups pass it; group model with the send
       stage's lookahead
   * - G2
     - A member waits in its input FIFO while ``mesh0`` disarms and changes the granularity. Decoded under
       the new code it goes to another bank than its partner and both wait for ever, or it misses on the
       code in the same bank and is newly dirty too.
     - serious
     - A write of ``CTRL`` or ``GRANULARITY`` is carried out after the drain of an epoch close.
     - ``collide``: a disarm and a granularity write while a member waits; group model with both writes
       between acceptance and decode; ``make bench-resume``: two interleaved groups at the first edge
       after an arming drain, which join their groups under the new arming
   * - G3
     - The cost estimate counted only the compares and left out the slot masks (96 x 8 bits), the mask
       tables, the free lists and the arbiters' registers.
     - minor
     - Restated as 5,000 to 9,000 cells, to be set by a trial synthesis.
     - trial synthesis: 6,560 cells and 1,321 registers (run record r10)
   * - G4
     - While a group waits for bank FIFO credits, a granted member's slot refills with the next group of
       the same ports, so a grant that follows the masks mixes the two groups.
     - minor
     - A started group follows a register of the members still to grant. Readiness counts only slots
       that stay through the edge, and a slot's own mask bit is its marked bit.
     - ``collide``: two back-to-back groups of the same ports in a credit pause, and the late member
       after a credit gap, which fails on readiness loaded before the grant (``make
       bench-early-ready-fault``); group model; routed timing of the arbiter's cycle (members register
       to the bank FIFO, +20.3 ps at SS in r10)

Branch clock gates
------------------

The branch gates of release 1.2 (Angrboda-DTE design plan, Branch clock gates) were read against the
requirements and the RTL of release 1.1 in the same way, working each wake-up source through the
pipeline edge by edge from the acceptance edge A0. The first draft of the terms missed five sources.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - P1
     - An idle block accepts one write at A0. With the crossbars woken by the send buffer, the branch opens
       at A3, but the free-running ingress hands the lookup to its unclocked slot at A2. The lookup and its
       slot credit are lost, and the next close drains for ever.
     - serious
     - The crossbars' first source is a descriptor in an ingress input FIFO (``lookup_held``).
     - ``wake_ports`` (every port after every branch has closed); suppressed-edge checker and forced-open
       comparison on every run
   * - P2
     - Two writes to an idle bank land in their slots at A2. With only the send buffers as a source, the
       group closes at A4, when the arbiter grants the second write into the unclocked bank FIFO. The write
       and a FIFO credit are lost, and a same-cycle pair loses both members.
     - serious
     - A bank group stays open while a slot holds a lookup for one of its banks (``bank_req_pending``).
     - ``wake_pair`` (a same-cycle pair to an idle bank); suppressed-edge checker
   * - P3
     - After a lookup, its landing credit returns to the bank at A8, when no upstream source holds the
       group open. Six isolated writes to one bank use up its landing credits and the bank never issues
       again. A downgrade left in the bank's buffer is taken again every second cycle.
     - serious
     - A branch stays open while any unit below it is not idle. The bank's ``idle`` (FIFO, read stage,
       write-back, acknowledge, record and downgrade buffers, landing credits) is the pattern, and both
       crossbars and the flush and event units now have one.
     - ``wake_credits`` (12 isolated writes to one bank, each after its branch has closed);
       suppressed-edge checker
   * - P4
     - At an epoch close the drain leaves the banks and the south spine idle. ``sweep_start`` is high for
       one cycle, but the enable flops saw no source, so no bank sweeps, the close event is never queued
       and every later close is refused.
     - serious
     - ``sweep_load`` (the term that loads ``sweep_start``) and ``sweep_start`` open every bank group and
       the south branch, and the south branch stays open until the close event is taken (``closing``).
     - ``wake_close`` (close, harvest and register read from idle); the RTL copy without the
       ``sweep_start`` term fails the checker and the comparison (``make bench-branch-fault``)
   * - P5
     - One eviction record bypasses the empty log queue and ``log_valid`` rises with ``log_ready`` low. The
       south branch closes, and when ``log_ready`` rises the output register is not clocked, so the consumer
       takes the same record at every edge. A register-read response at the event port does the same.
     - serious
     - The flush and event units are not idle while an output register or skid holds a transfer.
     - ``wake_hold`` (log and event transfers held until every branch has closed)
   * - M1
     - The 10% idle aim was argued against about 50 mW of full load, but the band's regions aim to bring
       full load back towards 44.9 mW, where 10% is 4.49 mW, so the estimate showed no margin.
     - minor
     - Both cases are estimated (8.5% and 9.3%), and idle and full load are measured on one layout.
     - ``make check-idle-power`` on the released layout

The same reading found these sound: a lookup reaches the bank FIFO two edges after its send buffer, and
the bank's acknowledge reaches the landing FIFO while the bank is busy; credit returns to the ingress
land on free-running registers; a register read, a threshold event and a close event from idle wake the
south branch two edges before the event unit's registered grant; configuration writes land on
free-running registers; reset and initialization keep every branch open; ``scan_en`` opens every branch
in shift. Hold between gated and free-running branches will cost hold buffers where the common tree is
lost, which is reported as a class of its own.
