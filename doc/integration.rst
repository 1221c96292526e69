Angrboda-DTE integration notes
==============================

The DTE is delivered as one hard block, 243.857 um square, laid out flat on ASAP7 with its supply on an
M8 and M9 mesh and its signals on M1 to M7. The I/O die places four of them, one for each root-complex
quadrant. These notes collect what the chip needs from the block and what it must give it. The figures
are those of the signed-off layout (run r09 and sign-off run s03 in ``runs/``).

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
     - the block's own constraints, which the timing views were written from

Pins
----

Pins lie on the edges that face their neighbours, in groups that keep a port's request and acknowledge
together. Port 0 of each side is the northernmost.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Position on the final layout (um)
   * - ``dma0`` to ``dma3``, 84 pins each
     - west, M4
     - y 139.8 to 147.8, 126.3 to 134.2, 113.9 to 121.8 and 96.0 to 104.0
   * - ``mesh0`` to ``mesh3``, 84 pins each
     - east, M4
     - the same heights as the DMA ports (``mesh1`` 126.0 to 133.9)
   * - ``log_valid``, ``log_ready``, ``log_record``
     - south, M5
     - x 109.5 to 121.8
   * - ``evt_valid``, ``evt_ready``, ``evt_record``
     - south, M5
     - x 124.9 to 129.4
   * - ``scan_in``, then ``scan_en``, ``core_rst_n``, ``core_clk``, then ``scan_out``
     - north, M5
     - x 102.6 to 109.5, 110.2 to 110.4 and 134.4 to 141.2

Within a port the order is ``req_valid``, ``req_ready``, ``req_desc[63:0]``, ``ack_valid``,
``ack_ready`` and ``ack_data[15:0]``, and the placer keeps that order along the edge.

Bank placement
--------------

The twelve bank SRAMs stand in four groups of three, one in each corner of the core, and the log and
event queues stand in the south spine in front of their pins. Each group has a mirrored pair whose pin
edges face a shared channel, and a third bank nearer the centre. No bank is rotated, because their pins
are on M4. The block uses M1 to M7 for its signals and M8 and M9 for its supply mesh, so chip signals
should not be routed over it. The corner banks are
about 170 um from the die centre, which the nine-cycle acknowledge budget already contains, so the
position of the block on the die does not change its latency.

Timing
------

Every port is registered on both sides of the boundary inside the block. The block was closed with the
outside delays of the specification (DMA 450 ps, mesh 320 ps, log 500 ps, events and the north pins
400 ps), each port driven as from a BUFx4 and loaded with 4 fF. Port budgets count from the mean clock
arrival at the block's registers, which is 469 ps after ``core_clk`` at SS, 339 ps at TT and 264 ps at
FF, and the port registers lie within 20.4 ps of that mean. The chip's clock tree should deliver
``core_clk`` to the pin with those insertion delays in mind.

.. list-table::
   :header-rows: 1

   * - Check (s03)
     - Result
   * - worst setup slack, SS, 909 ps
     - +31.2 ps
   * - worst hold slack, SS, TT and FF
     - +8.7 ps (FF)
   * - clock slew at register pins, TT
     - 38.5 ps
   * - acknowledge latency, uncontended
     - 9 cycles with a harvest sweep running, 8 without

The reset ``core_rst_n`` is synchronous and passes through two register stages, at the north edge and
at each unit, so the block enters and leaves reset two edges after the pin. A descriptor whose transfer
completes at one of the first three edges at which the pin is sampled low is lost and never acknowledged
(see the interface specification, Reset and initialization). Scan shift runs at 100 MHz with ``scan_en`` high, through 72 chains of at most
336 flops from ``scan_in`` to ``scan_out``.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure (TT)
     - Value
   * - full load, sustained workload, with the SRAMs
     - 106.5 mW
   * - standard cells at full load
     - 44.9 mW
   * - standard cells at idle, tracking armed
     - 5.95 mW (13.3% of full load)
   * - static IR drop inside the block, VDD and VSS
     - 1.44% and 1.38% of 0.7 V

The drop was taken with feed points on the M9 straps under micro-bumps 50 um apart for each rail, the
VDD and VSS lattices offset by half a pitch, with a 16 um pad on each. A package with a coarser bump
pitch gives a larger drop in the block. The limit of 3% is shared between the block and the chip's own
grid, so the chip has about 1.5% left for itself. Power and drop through the SRAMs rest on their
typical-only views and on 1.8 mW per bank SRAM and 0.6 mW per queue SRAM, so they are estimates.

Open items
----------

A same-cycle pair of writes to one granule that an eviction of its line separates gives two newly-dirty
results (design review, M4). The epoch count still equals the bits of its records. The block holds
69,852 cells after synthesis, about 40% more than the 50,000 planned.
