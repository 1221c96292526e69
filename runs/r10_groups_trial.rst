r10: trial layout of the RTL with same-cycle groups
===================================================

The gang grant (commit 572a618) changes the ingress, the request crossbar and the configuration unit
and adds the group detector at the centre, so the frozen outline had to take more logic. This run took
that RTL through the unchanged flow of the r09 layout (``make BUILD=build/r10 final``, 8 threads, 10.6
minutes from synthesis to GDS), to see what regresses before the sign-off layout is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (no groups)
     - r10
   * - cells after synthesis
     - 69,867
     - 76,427
   * - registers
     - 24,146
     - 25,467
   * - synthesis estimate at 909 ps (wires by fan-out, before repair)
     - -234 ps
     - -184 ps
   * - standard cells after routing (with taps)
     - 94,816
     - 100,179
   * - cell area
     - 16,406 um2
     - 17,276 um2 (utilization 60.4%)
   * - setup slack at SS, flow's final report
     - +19.8 ps
     - +10.3 ps
   * - hold slack at FF, flow's final report
     - +10.4 ps
     - +8.3 ps
   * - global route
     - 6 gcell edges over the adjusted capacity
     - 40 gcell edges over the adjusted capacity (4 at most on one), none short of tracks
   * - router violations
     - 0 after 8 passes
     - 0 after 11 passes (8,395 in the first)

The group logic costs 6,560 cells at synthesis, inside the 5,000 to 9,000 that the plan estimated, and
1,321 registers (96 slot masks of 8 bits, the eligibility and members-to-grant registers of twelve
arbiters, 32 mask table entries of 8 bits, and the ports' indices).

The worst setup paths are still the ingress decode (input FIFO read index to the send entry's bank,
+10.3 ps), as in r09. The new logic does not reach the worst twenty: the arbiter's path from the
members-to-grant register of bank 0 through the slot multiplexer to the bank's input FIFO has +20.3 ps,
and no path into the group detector's mask table is among them. The worst hold path (+8.3 ps at FF) runs
inside bank 8, from a record entry to the stage register, and is not new logic::

   Startpoint: u_bank[8].bank.lookup_record_entry[0][73]$_DFFE_PP_
   Endpoint: u_bank[8].bank.stage_request[23]$_DFF_P_
             8.3   slack (MET)

The ECO round found no violation and left the routed database as it was. The equivalence proof of the
placed netlist against the RTL (``make BUILD=build/r10 equivalence``) found no difference. Since nothing
fails, the flow stays as it is for the sign-off layout, which is built again from a clean build folder.
The SLVT share is 6.93% (``make BUILD=build/r10 check-slvt``). Not run on r10: the sign-off command and the
project's other checks.
