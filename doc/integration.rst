Angrboda-DTE integration notes
==============================

The DTE is delivered as one hard block, 243.857 um square, laid out flat on ASAP7 with its supply on an
M8 and M9 mesh and its signals on M1 to M7. The I/O die places four of them, one for each root-complex
quadrant. These notes collect what the chip needs from the block and what it must give it.

They describe the final layout r22, judged by the whole sign-off run s20, of the release named in the
README's table of releases. Release 1.0 (commit 6248456) was the layout r11 with the runs s08 and s09,
release 1.1 (commit 1de3eb5) the layout r14 with the runs s11 and s12, release 1.2 (commit de48ca4) the
layout r18 with the runs s13 and s14, release 1.3 (commit ea66dd0) the layout r19 with the runs s15
and s16, and release 1.4 (commit c6afda6) the layout r21 with the runs s18 and s19. r22 has the RTL in
which a bank's sweep record waits behind up to seven of its lookup records and the flush unit grants
banks with a lookup record waiting first, giving a bank with only a sweep record the eighth grant in a
row.

The tables and pictures included from ``reports/`` are written by ``make reports RUN_NAME=...`` from
the final layout (``LAYOUT``, by default ``build/dte/final``) and its sign-off run (``SIGNOFF_RUN``, by
default ``build/signoff/dte``). Each file names its generator, the run and the commit it came from, and
the text here quotes none of their figures, so a new layout only needs the reports made again.

Views
-----

``make handoff`` writes the views into ``build/dte/handoff/`` from the final layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``dte.gds``, ``dte.def``
     - the SRAM macros are empty in the GDS and must be merged from their own layouts
   * - abstract
     - ``dte.lef``
     - pins, and obstructions over the occupied layers
   * - timing
     - ``dte_slow.lib``, ``dte_typical.lib``, ``dte_fast.lib``
     - written one corner at a time from the extracted layout, without driving cells on the inputs
   * - netlist and parasitics
     - ``dte.v``, ``dte.spef``
     - for flat timing of the chip
   * - constraints
     - ``dte_func.sdc``, ``dte_shift.sdc``, ``dte_environment.sdc``
     - the block's own constraints, which the timing views were written from; their port budgets are
       worked out by a script of the sign-off command against the mean clock arrival
   * - constraints, resolved
     - ``dte_func_slow.sdc``, ``dte_func_typical.sdc``, ``dte_func_fast.sdc``, ``dte_shift_slow.sdc``,
       ``dte_shift_typical.sdc``, ``dte_shift_fast.sdc``
     - the constraints of each mode as the timer holds them at each corner, with the port budgets as
       plain numbers against a register's clock pin, for a chip flow without that script

Each view is read back by the tool that consumes it. The abstract and the Liberty model of each corner
are read into OpenROAD with the block as a macro in a wrapper, and every port must have a pin shape and
its timing arcs. The netlist is timed with its own SPEF and each resolved SDC at SS, FF and TT beside
the sign-off run. Those SDCs are read in a session without the sign-off command's script, and one that
sources a file or calls its clock-arrival helper fails the check.

.. include:: ../reports/views.rst

Pins
----

Pins lie on the edges that face their neighbours: the DMA ports on the west edge, the mesh ports on the
east edge, the log and event ports on the south edge, and clock, reset and scan on the north edge. Each
port keeps its request and acknowledge signals together. In the table the order runs from north to south
on the west and east edges and from west to east on the north and south edges. ``reports/pins.csv``
lists every pin in that order with its port, bit, layer and position, and the pin report fails when the
abstract of the hand-off does not hold the same pins at the same positions on the same layers.

.. include:: ../reports/pins.rst

Bit 3 of every ``ack_data`` is the reserved status bit, which is always 0 (see the interface
specification, Acknowledge). A tie cell drives it, so the Liberty models give it no arc.

Bank placement
--------------

The placement follows the data flow. Descriptors enter at the ingress units, the DMA ports at the west
end and the mesh ports at the east end of a horizontal band across the middle of the die. Both sides
meet in the request crossbar at the centre, which sends each lookup to one of the twelve banks, and the
acknowledge crossbar next to it brings the results back to the ports. Every bank therefore talks to the
centre and to nothing else on the request path, so the banks stand as close to the centre as the band
allows: four groups of three, one group in each corner, flush with the north or south core edge. The
corner bank is the farthest, and its links still have to be one register-to-register hop, since the
acknowledge latency of 9 cycles has no cycle for a wire stage.

In each group a mirrored pair faces its pin edges into a shared channel, where the logic of both banks
and their hold buffers are placed, and the third bank stands nearer the centre with its pins towards the
spine. No bank is rotated, because their pins are on M4. Records leave every bank for the flush unit,
whose log queue and the event queue stand in the south spine in front of the log and event pins. The
clock enters on the north edge and its root is at the centre of the die. Soft placement blockages keep
the placer out of the mouths of the bank channels.

The tables below give the distance from each port group to each bank along the routing directions, the
request and acknowledge links of the farthest and the nearest bank with their routed length and worst
setup slack, the channels, the blockages, and the clock tap of every SRAM.

.. include:: ../reports/floorplan.rst

``reports/bank_distances.csv`` holds the distance from each port to each bank. The picture shows the
cells coloured by unit, the banks by number and the blockages outlined, without the supply mesh and the
wires.

.. figure:: ../reports/floorplan.png
   :width: 100%

   Units of the final layout.

Clock
-----

Every port is registered on both sides of the boundary inside the block. The block was closed with the
outside delays of the specification (DMA 450 ps, mesh 320 ps, log 500 ps, events and the north pins
400 ps), each port driven as from a BUFx4 and loaded with 4 fF. Those budgets count from the mean clock
arrival at the block's registers, not from ``core_clk`` at the pin. The chip's clock tree must
therefore deliver ``core_clk`` to the pin early by the block's insertion delay below, so that the
block's registers and the neighbour's registers see the same edge. An edge that arrives late by some
amount takes that amount from the outputs' budget and gives it to the inputs.

.. include:: ../reports/integration.rst
   :start-after: .. section clock
   :end-before: .. end of clock

The worst paths of every class, in both modes at SS and FF, and the insertion delay by kind of sink are
in ``reports/timing.rst``, with the paths themselves in ``reports/timing_paths.txt``.

Reset
-----

The reset ``core_rst_n`` is synchronous and must be held low for at least four cycles. It passes through
two register stages, at the north edge and next to each unit, so the block enters and leaves reset two
edges after the pin. Counting the edges at which the pin is sampled low as R1, R2 and so on:

.. list-table::
   :header-rows: 1

   * - Transfer completing at
     - Outcome
   * - R1 or R2, descriptor accepted by the block
     - lost and never acknowledged
   * - R3 or later, while reset lasts, descriptor
     - none is accepted, since every ``req_ready`` is low after R2
   * - R1, R2 or R3, acknowledge, log record or event taken by the chip
     - delivered; the same output may stay valid up to R3
   * - after R3, while reset lasts
     - none takes place, since every ``ack_valid``, ``log_valid`` and ``evt_valid`` is low
   * - after the pin rises
     - ``req_ready`` stays low while the banks clear their lines (interface specification, Reset and
       initialization)

A descriptor held valid from the first cycle after reset is accepted once initialization ends. The
interface specification (Reset and initialization) gives the whole behaviour.

Scan
----

Scan shift runs at 100 MHz through ``core_clk`` with ``scan_en`` high. Each chain runs from one bit of
``scan_in`` to the same bit of ``scan_out``, and no chain holds more than 400 flops. ``scan_en`` must be
low in functional operation, where the block's constraints hold it at 0.

Capture runs at the shift clock too. The shift mode leaves ``scan_en`` free and gives it the budget of
``scan_in`` at the north edge (4 ns of the 10 ns period, and 0 for hold, from the mean clock arrival),
so its change between the last shift edge and the capture edge is timed at every scan flop and clock
gate. The chip's test wiring must deliver ``scan_en`` within that budget.

.. include:: ../reports/integration.rst
   :start-after: .. section scan
   :end-before: .. end of scan

Power and IR drop
-----------------

The power at TT, full load and idle, split by kind of cell and by unit, and the IR drop map are in
``reports/power.rst``. The static IR drop of the sign-off run was taken with the supply fed at points on
the M9 straps under micro-bumps 50 um apart for each rail, the VDD and VSS lattices offset by half a pitch
and each bump with a 16 um pad. A package with a coarser bump pitch gives a larger drop in the block.
The limit of 3% is shared between the block and the chip's own grid and package, whose drops add.

.. include:: ../reports/integration.rst
   :start-after: .. section ir
   :end-before: .. end of ir

SRAM views
----------

The SRAM macros have typical views only. Their timing is derated by 10% instead of the cells' 5%. Their
power in the power report comes from the kit's Liberty on the workload's activity, which charges the same
energy on every edge of a macro's clock pin, whatever the macro does. The sign-off run adds the
requirement's 1.8 mW for each bank SRAM and 0.6 mW for each queue SRAM to that power, so its macro figure
counts each macro twice, and its IR drop was taken at that larger power. The chip should budget the
macros at the power report's figure, which counts each macro once and lies above the requirement's
figures, until views of the real SRAMs replace the kit's. Every figure that involves a macro is an
estimate: the SRAM read paths, the hold checks at the SRAM inputs, the clock arrival at the SRAM pins, the
macro power and the IR drop.

DRC windows
-----------

The sign-off DRC checks sampled windows of the die rather than the whole layout. The table lists the
runs and how many windows each checked. Draws with different seeds may overlap, and the rest of the die
was not checked by the deck.

.. include:: ../reports/integration.rst
   :start-after: .. section drc
   :end-before: .. end of drc

Reports
-------

.. list-table::
   :header-rows: 1

   * - File in ``reports/``
     - Contents
     - Generator
   * - ``pins.rst``, ``pins.csv``
     - pin order and its check against the abstract
     - ``scripts/report_pins.py``
   * - ``floorplan.rst``, ``bank_distances.csv``, ``floorplan.png``
     - bank placement, links, channels, blockages and SRAM clock taps
     - ``scripts/report_floorplan.tcl``, ``scripts/report_picture.py``
   * - ``timing.rst``, ``timing_paths.txt``
     - worst paths by class, ports against their budgets, clock insertion delay
     - ``scripts/report_timing.tcl``, ``scripts/report_timing.py``
   * - ``power.rst``, ``ir_drop.png``
     - power by kind of cell and by unit, IR drop
     - ``scripts/report_power.tcl``, ``scripts/report_power.py``
   * - ``latency.rst``
     - acknowledge latency of every port to every bank on the layout's netlist
     - ``scripts/report_latency.py``
   * - ``views.rst``
     - hand-off views read back
     - ``scripts/report_views.tcl``, ``scripts/report_views.py``
   * - ``integration.rst``
     - clock, IR, scan, DRC and open-item figures of these notes
     - ``scripts/report_integration.py``
   * - ``dte_units.png``
     - the README's picture
     - ``scripts/report_picture.py``

Open items
----------

The items below are those that ``signoff/pending`` lists for the run, each with its figure.

Apart from that list, integration should know these limits of the block:

- Writes that make a record (evictions and copies on touch) are uncontended in the interface
  specification's terms only up to eight in any 12 cycles over all banks, two thirds of the log port.
  Above that share they can take 10 cycles or more while every bank sweeps: three ports streaming such
  writes 4 cycles apart (three quarters of the port) took 10 cycles in 28 of 200 draws of ports and banks
  at 12 banks and 10 of 200 at 16, and four ports 5 cycles apart took up to 12 (performance document,
  Latency, from ``make bench-log-share``). In the draws that send only such writes, none within the
  share took more than 9 cycles.
- Within that share a write can still find its bank's record buffer full, a hit too, when the bank's
  sweep record took a grant between two records of the bank. Such a write is contended. In draws at the
  share with hits mixed in, writes took up to 12 cycles at 12 banks and 10 at 16 (performance document,
  Latency). The draws find this rarely, so the figure is no bound.
- Newly-dirty writes to one bank three cycles apart are contended too. With the bank's sweep busy they
  take up to 10 cycles, and up to 12 when a second bank takes such a stream at the same time. Whether
  the root complex's ordering queue covers this and the cases above is for the chip's architects to
  confirm.
- The SRAM views are typical only, so every timing and power figure that involves the macros is an
  estimate (derated by 10% in timing).
- The sign-off command's mutant count keeps one survivor, the inverted test enable of one acknowledge
  crossbar clock gate, which no run at the pins can see. The project's clock-gate check
  (``make bench-gates``) catches it.
- Six branch clock gates stand beside the clock root and stop the trunks to the bank groups, the
  crossbars and the south spine while those units are idle (design plan, Branch clock gates). The block's
  clock insertion delay is therefore about 70 ps longer than in release 1.1, and the timing views carry
  it. The port registers stay on the free-running tree.
- Standard-cell power at idle is about 8% of full load, against release 1.2's aim of at most 10%, and
  the free-running tree to the band ends and the centre is most of it (run records r18 and r19). At full
  load it is about 54 mW at TT, over that release's aim of no more than 52.85 mW, because the clock
  tree of r22 came out larger than r21's (run record s20).
- While writes make records faster than the log port takes them, a bank's sweep record waits behind up to
  seven of the bank's lookup records, and banks with only a sweep record get at least one grant in
  eight. A sweep then slows down but never stops. The close-event bounds of the interface specification
  hold in the bench's busy-bank closes. Closes in which every write evicts a line were measured only in
  a scratch copy of the bench (run record RTL freeze).
- The sign-off DRC deck checks a sample of the die's windows. The DRC table above lists the draws and
  how many windows they covered. The rest were not checked.

.. include:: ../reports/integration.rst
   :start-after: .. section open
   :end-before: .. end of open
