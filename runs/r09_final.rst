r09: the frozen RTL on the 10 um grid, with idle power
=====================================================

This is the layout that the whole sign-off s02 judges. It is the frozen RTL (bdf9ec9) through the
flow of commit 48db4db, from a clean build folder: the clock-gate buffers of r07 are out again
(3de4642) and the power grid is that of r08. Every stage ran in one ``make final`` with 8 threads, in
about ten minutes from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (s01)
     - r08
     - r09
   * - standard cells after routing (with taps)
     - 91,936
     - 86,925
     - 94,816
   * - cell area
     - 16,502 um2
     - 16,136 um2
     - 16,406 um2 (41.0% of the core)
   * - setup slack at SS, flow's final report
     - +23.5 ps
     - +27.2 ps
     - +19.8 ps
   * - hold slack at FF, flow's final report
     - +6.6 ps
     - +6.5 ps
     - +10.4 ps
   * - global route
     - no overflow
     - no overflow
     - 6 gcell edges over the adjusted capacity, none short of tracks
   * - router violations
     - 0
     - 0
     - 0 after 8 passes (7,541 in the first)
   * - SLVT share (``make check-slvt``)
     - 6.5%
     - 4.91%
     - 4.51%

The tree builder and its repair put in 4,977 hold buffers after the tree and 98 more at global
route, which accounts for most of the difference to r08. The ECO round found no violation on the
routed database and left it as it was::

   [INFO FLW-0940] before the ECO, slow: setup 19.8 ps (TNS 0.0), hold 21.8 ps (TNS 0.0)
   [INFO FLW-0940] before the ECO, fast: setup 227.8 ps (TNS 0.0), hold 10.4 ps (TNS 0.0)
   [INFO FLW-0941] no violations, the routed layout stays as it is

Idle power
----------

``make check-idle-power SPEF=...`` ran on the final netlist with the typical extraction that the
sign-off run s02 wrote. Both windows ran on the netlist with no testbench error, and 394 of
378,635 pins had no activity in the SAIF (clock ports and unconnected outputs)::

   idle standard cells     5.9518 mW (macros 1.9335 mW left out)
   workload standard cells 44.8862 mW (macros 37.0707 mW left out)
   idle clock network 4.5980 mW, registers 1.2784 mW, logic 0.0755 mW, of which leakage 0.0832 mW
   idle share 13.26%, limit 15%
   CHECK idle_power PASS 13.3%

At idle, three quarters of the standard-cell power is the clock network above the clock gates.
The 606 registers on the free-running tree take 0.86 mW of internal power, against 0.41 mW for the
23,540 registers behind gates. The margin to the limit is 1.7 points, so a change that adds
free-running registers or moves gates away from their loads should be checked here again.

The first try stopped in the power script on an option of ``report_power`` that this OpenROAD does
not have (``-highest_power_instances``). The instance list was dropped, and the check was run
again.
