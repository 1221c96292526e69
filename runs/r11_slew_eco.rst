r11: the sign-off layout, r10 with the scan enable tree repaired in the ECO round
================================================================================

The layout was built from a clean build folder (``make BUILD=build/s05 final handoff``, 8 threads, 7
minutes) by the flow of 6886faf, whose ECO round found 8 pins over 304 ps of slew with ``scan_en``
still held by case analysis and repaired two nets, none on the tree that s04 failed. With the ECO round
of 98d3e8a, which takes the case analysis off for its slew check and design repair, only that stage and
the ones after it ran again (2 minutes)::

   [INFO FLW-0940] before the ECO, slow: setup 10.3 ps (TNS 0.0), hold 22.9 ps (TNS 0.0)
   [INFO FLW-0940] before the ECO, fast: setup 221.3 ps (TNS 0.0), hold 8.3 ps (TNS 0.0)
   [INFO FLW-0944] before the ECO, slow: 42 pins over 304 ps of slew
   [INFO FLW-0943] after the repair, slow: setup 10.3 ps, hold 22.9 ps
   [INFO FLW-0943] after the repair, fast: setup 221.3 ps, hold 8.3 ps
   [INFO FLW-0945] after the repair, slow: 0 pins over 304 ps of slew
   [INFO FLW-0942] 4 nets routed again

The router finished the four nets with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - standard cells after routing (with taps)
     - 100,179
     - 100,180
   * - cell area
     - 17,276 um2
     - 17,276 um2 (utilization 60.4%)
   * - setup slack at SS, flow's final report
     - +10.3 ps
     - +10.6 ps
   * - hold slack at FF, flow's final report
     - +8.3 ps
     - +8.3 ps
   * - pins over 304 ps of slew at SS, scan_en free
     - 42
     - 0
   * - router violations
     - 0
     - 0

The whole sign-off s05 judges this layout.
