Project checks
==============

The sign-off command does not measure everything that the specification asks for. Six short checks
cover the rest. Each writes its report under ``build/checks/`` and ends with a line
``CHECK <name> PASS`` or ``CHECK <name> FAIL <figure>``. A check that cannot run fails: a missing file,
a simulator error, a run that stops early or a report line that cannot be read never passes. Every
check has a make target that runs it on a bad input from ``tests/cases/`` and requires the failure
(``make check-cases`` runs them all).

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Limit
   * - ``check-xprop``
     - RTL, and the netlist or DEF in ``XPROP_NETLIST``
     - no unknown control output after reset
   * - ``check-slvt``
     - netlist or DEF in ``NETLIST``
     - SLVT at most 35% of cells
   * - ``check-latency``
     - the testbench's latency run, or ``LATENCY_LOG``
     - ``ack_latency_cycles`` at most 9
   * - ``check-idle-power``
     - layout netlist in ``NETLIST`` and its parasitics in ``SPEF``
     - idle power at most 15% of full load
   * - ``check-scan``
     - stitched netlist or DEF in ``NETLIST``
     - every chain shifts, at most 400 flops
   * - ``check-clock-tree``
     - layout after the clock tree in ``DEF``, optional ``CLOCK_SPEF``
     - reports only

Without a netlist argument the checks take the final DEF when it exists and the placed DEF otherwise.

Unknown outputs after reset
---------------------------

``tests/xcheck_tb.sv`` runs the block in the four-state simulator. Reset is held for eight cycles. It
then arms tracking with a ``CTRL`` write on ``mesh0``, sends three writes from every port, reads
``STATUS`` and closes the epoch, so that acknowledges, log records and events all appear. From the
fourth cycle of reset on, every ``req_ready``, ``ack_valid``, ``log_valid`` and ``evt_valid`` is
sampled at each falling edge, where it holds the value that the next rising edge takes. The check fails
on any X or Z, on a simulator error, on missing acknowledges or log records, and when the run does not
print its last line. Data outputs are not checked. A netlist starts from X with the kit's cell models.

The bad case defines ``XCHECK_EARLY_RELEASE``, which releases reset before the first edge. Every control
output then stays unknown and the check fails.

SLVT share
----------

Every instance of a kit cell with logic counts, by its flavour suffix (R, L or SL). Macros are left out,
and so are taps, fillers and decaps, which would only dilute the share. An instance of any other cell
fails the check. The bad case ``tests/cases/slvt_over.v`` holds five logic cells, two of them SLVT, and a
tap. It gives 40% and fails.

Acknowledge latency
-------------------

The testbench is built with Verilator as the sign-off command builds it and run with ``+test=latency``
at the clock period of the design description. The check reads ``FIGURE ack_latency_cycles`` and also
requires the run to end with ``BENCH PASS``. The figure is the worst over all ports and banks, quiet and
during a harvest sweep. The bad cases are a log without the figure and one with 10 cycles.

Idle power
----------

The specification limits standard-cell power at idle to 15% of full load. Full load is the testbench's
``workload`` run over its steady window (``workload_from_ns`` to ``workload_to_ns``), and idle is the
10,000 quiet cycles of the ``idle`` run with tracking armed (``idle_from_ns`` to ``idle_to_ns``). Both
windows are printed by the runs themselves, so a short RTL run of each finds them first.

Each run is then simulated on the layout's netlist in the simulator's two-state build, which takes
Verilator's options, with ``tests/activity_top.sv`` on top. It records the toggles of ``dut`` as SAIF
from the start of the window to its end and then stops the run. A window of the final netlist takes
about a minute. The kit's Verilog models stand for the cells, with two exceptions. Every clock gate takes ``tests/icg_model.sv``, and the
scan flops take a plain register model. The kit's scan flop changes its output at once on its clock
edge, so in a simulation without delays a flop at the end of a short clock branch overwrites data that
flops on longer branches have not yet taken. With the kit's model the workload run failed its first
acknowledges. The netlist run must print its window at exactly the time of the RTL run and must end it
with no testbench error, or the check fails.

The simulator counts the time before the recording starts as time at 0 on every net. That time is taken
off ``T0`` and ``DURATION`` of each SAIF file before it is read, so toggle rates are those of the window.

OpenROAD then reads the typical Liberty of all three threshold flavours, the macros, the netlist, the
functional constraints and the extracted parasitics, annotates both SAIF files under
``activity_top/bench/dut`` and reports power. Standard cells are the Sequential, Combinational and Clock
groups of the report. The Macro group is left out, and so is every figure that rests on the macros'
typical-only models. The parasitics are read before the constraints, and the clock is propagated
through the built tree. Each power report names its clock's mode, and a report made with an ideal clock
fails the check, because that overstates the clock pins' internal power (release 1.1's 14.7% was such a
figure, and the propagated clock gives 14.6%, run record p01). Registers are also split into those
behind a coarse gate, those behind a branch gate only and those on the free-running tree
(``idle.registers``, ``workload.registers``).

.. list-table::
   :header-rows: 1

   * - Argument
     - Default
   * - ``NETLIST``
     - ``build/dte/final/dte.v`` (a DEF is turned into a netlist first)
   * - ``SPEF``
     - ``build/signoff/layout/parasitics/TT.spef``, the typical extraction of ``make signoff-layout``

A missing netlist or SPEF, a failed build or run, a moved window, an empty SAIF, a failed power run and a
report without its groups all fail the check. The bad case is a pair of power reports in
``tests/cases/`` whose idle power is 20% of full load, and a report made with an ideal clock
(``tests/cases/power_idle_ideal.rpt``); ``make check-idle-power-case`` requires both failures.

Scan shift
----------

``scripts/scan_chains.tcl`` follows each ``scan_in[i]`` through buffers, inverters and the ``SI`` pins
of SDFH flops to ``scan_out[i]``. The scan flop has only ``QN``, so each flop inverts the bit, as does
each inverter on the way. The chain lengths and polarities go into ``tests/scan_shift_tb.sv``, which
holds ``scan_en`` high, shifts a pseudo-random pattern into all chains at once for the longest chain
plus 100 cycles, and compares every bit at ``scan_out``. X counts as a mismatch. The check fails on a
chain that does not reach its own ``scan_out``, on a chain of more than 400 flops, and on any mismatch.
Functional inputs are left unconnected, so the shift must not depend on them.

``tests/cases/scan_two_chains.v`` must pass. ``scan_broken_chain.v`` cuts the second chain after its
first flop, and ``scan_gated_clock.v`` ties the test enable of a clock gate low, which stops the shift
clock behind it. Both must fail.

Clock tree
----------

OpenROAD's latency report counts register clock pins only. This check walks ``core_clk`` from its port
through buffers, inverters and clock gates and sorts the sinks into flop clock pins, SRAM clock pins and
clock-gate inputs. For each kind it reports the number of sinks and the minimum, maximum and mean
insertion delay of the rising edge at the slow corner, and their spread as skew. It fails when a sink
has no arrival or when the clock reaches its sinks without a tree. The bad case
``tests/cases/clock_no_tree.def`` is such a layout.

Floorplan and scan targets
--------------------------

``make check-floorplan`` runs in CI on the placed DEF and holds it and ``flow/config.mk`` to the plan.
The outline must be the one frozen with the RTL (die 243.857 um square, core from (2.052, 2.160) to
(241.812, 241.650) um), in the settings and in the DEF, with an aspect ratio of 1.0 to 1.25. Cells and
macros may fill at most 62% of the core after placement. Every macro is placed R0 or MY, fixed and
inside the core, no cell lies within the macro halo, and the bank channels have their soft blockages.
Every register and clock gate of each DMA ingress and of ``settings_west`` must lie in the west end of
the band (between the bank rows, west of the west groups' east edge), those of each mesh ingress and of
``settings_east`` in the east end, and those of the configuration unit and the counter in the centre
between the groups. Pins lie on their planned edges on M1 to M7, signals stay on M1 to M7, every flop is
a scan flop on a chain of at most 400, and the scan enable reaches every scan flop and clock gate. The
bad case ``tests/cases/rotated_bank.def`` has a bank turned R90 and an outline that is not the frozen
one, and ``make check-floorplan-case`` requires the failure. The units rule was seen to fail on the placed
DEF of r11, with 10 of its 12 units out of place (``runs/r12_regions.rst``).

Results
-------

On the final layout of run r22, with the parasitics of the sign-off run s20, at the end of ``make
signoff`` in a fresh clone of dde3adf (the checks run with that run's TT and SS extraction; the clock
tree at FF was run afterwards in the same clone with its FF extraction):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-xprop``
     - pass on the RTL, no unknown output
   * - ``check-slvt``
     - pass, 12.28% of cells
   * - ``check-latency``
     - pass, 9 cycles, on the RTL
   * - ``check-idle-power``
     - pass, 8.1% (idle 4.43 mW against 54.46 mW of standard-cell power at full load, TT); release 1.1
       gave 14.6% on r14 with the clock propagated (run record p01). Full load is over release 1.1's
       52.85 mW, which release 1.2 aimed not to exceed, because the clock tree of r22 is larger (run
       record s20)
   * - ``check-scan``
     - pass, 72 chains, longest 354 flops, no mismatch
   * - ``check-clock-tree``
     - 25,480 flops from 565 to 644 ps (80 ps), 18 SRAM clock pins from 558 to 694 ps, 3,942 clock
       gates, at SS. The six branch gates stand 3.5 to 8.1 um from the root with their enable registers
       0.5 to 0.9 um away, and each branch's mean lies within 17.1 ps of the mean of all flops at SS and
       13.5 ps at FF (bank group 3 is the earliest). At FF the worst hold between branches is +11.5 ps
       (bank group 0 to the crossbars), with 275 endpoints under 20 ps and 271 hold buffers on their
       paths
   * - ``check-floorplan``
     - pass, every rule holds on the placed layout
   * - ``bench-gates``
     - pass, every run of the bench with 52 clock gates watched and no gated edge while enable and
       ``scan_en`` are low