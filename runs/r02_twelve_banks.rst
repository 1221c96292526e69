r02: twelve banks, 72 chains
============================

The RTL of commit bdf9ec9 sets NUM_BANKS to 12, registers the reset at the pin and at each unit,
keeps copies of the window settings next to each edge's ports and brings 72 scan chains. The flow
of commit 9075392 took it from synthesis through global placement, with the floorplan of groups
of three banks (a mirrored pair around a channel, and a third bank facing the spine across a
channel of its own).

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (16 banks)
     - r02 (12 banks)
   * - cells after synthesis
     - 81,658
     - 69,867
   * - registers
     - 29,301
     - 24,146
   * - clock gates
     - 4,307
     - 3,666
   * - standard-cell area after synthesis (um2)
     - 14,812
     - 12,492
   * - synthesis estimate at 909 ps (ps)
     - -60
     - -2
   * - core (um)
     - 269.0 x 268.9
     - 239.8 x 239.5
   * - placed cells (without taps and macros)
     - 100,661
     - 79,998
   * - placed utilization
     - 57.0%
     - 56.8%
   * - worst setup slack after placement, SS (ps)
     - -184.3
     - +8.0
   * - total negative slack (ps)
     - -615.5
     - 0
   * - placement overflow
     - 0.099
     - 0.100
   * - SLVT share after placement
     - 5.7%
     - 8.6%
   * - scan chains
     - 64 of up to 458 (over 400)
     - 72 of up to 336

The worst path after placement stays inside bank 4, from ``wb_valid`` to the downgrade buffer's
write pointer (arrival 837.6 ps against 845.6 required). Timing here is the flow's own at SS with
ideal clocks and estimated wires.

Checks
------

``make check-floorplan`` passes every rule: outline 239.8 x 239.5 um at aspect 1.001, 15 macros R0
or MY and fixed, no cell within 2 um of a macro and 8 soft blockages at the channel mouths, 999
pins on their edges, signals on M1 to M7, 24,146 scan flops on 72 chains, and SE of every scan flop
and clock gate from ``scan_en``. ``make ci-flow`` finds both modes' constraints clean (no query
that matches nothing, no unconstrained endpoint) and both supplies connected. ``make equivalence``
proves the placed netlist equal to the RTL in 46 s (exit 0).

The early sign-off run on the placed DEF passes lock, placement (taps), exceptions and constrained
in both modes, and fails 8 of the 20 sdc items::

   fail driver/func: core_clk, core_rst_n, dma0_ack_ready and 601 more: driven by BUFx4_ASAP7_75t_R,
     and no [[timing.port]] gives its driver
   fail input_delay/shift: ... no [[timing.port]] gives input_ns

The constraints set a driver, a load and a delay on every port in both modes, but the sign-off
configuration has port entries only for the four interfaces in the functional mode. With one more
entry for every port (``name = "*"``, 0 to 0.32 ns in and out, driver BUFx4_ASAP7_75t_R, 4 fF) in a
scratch copy of the configuration, the same run passes all 20 items (SIGNOFF PARTIAL, 5 of 5
groups).

What was not run
----------------

Clock tree, routing, hold, DRC and the sign-off timing checks.
