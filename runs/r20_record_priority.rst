r20: record priority, req_ready in reset, scan_en timed
=======================================================

r20 is the first layout of the RTL with lookup records ahead of sweep records (8092b4b) and with
``req_ready`` loaded from the first reset stage (d01111b), with the shift mode timing ``scan_en``
(33c13d0) and the hand-off writing resolved shift constraints (b3a22df). The floorplan, regions, clock
tree settings and routing reserves are those of r19. It was built as trial t20 at b3a22df and rebuilt
by ``make signoff`` in a fresh clone of 24df4a0 (sign-off run s17), whose DEF and netlist are byte for
byte those of t20.

Clock tree stage stopped
------------------------

The first build of t20 stopped in the clock tree stage::

   [ERROR FLW-0953] u_branch_group\[1\].gate.u_icg: enable comes from _082718_ (INVx1_ASAP7_75t_R), not from a register

The branch-gate script moves each gate's enable register and inverter next to the gate, and requires
every net between them to serve that chain alone. The register ``group_open[1]`` also feeds the next
scan input of its chain, a DMA ingress flop at the west edge, since the placer had put the register
near the DMA ports that drive its wake terms. Repair during placement rebuffered that long scan
connection and hung it on the gate's enable net behind an inverter of its own. A first fix kept only
the enable net from repair, and repair then put a buffer between the register and the inverter
instead (``enable comes from rebuffer2842 (BUFx3_ASAP7_75t_R)``). ``flow/scan_stitch.tcl`` now marks
every net from each branch gate's enable back to its register as do-not-touch after stitching, and
``flow/branch_gates.tcl`` releases them once the chains stand against their gates (FLW-0955: every
enable register 0.5 to 1.1 um from its gate). With the RTL of r19 the placement repair left these nets
alone.

scan_en in the ECO round
------------------------

With ``scan_en`` timed in the shift mode, the ECO round found its hold short on r20 before repair and
met it with scan_en free (hold buffers 64, and a BUFx4 at the ``scan_en`` pin, which drove 4 pins)::

   [INFO FLW-0948] before the ECO, slow: scan_en hold -84.7 ps
   [INFO FLW-0948] before the ECO, fast: scan_en hold -45.5 ps
   [INFO FLW-0949] after the repair, slow: scan_en hold 52.6 ps
   [INFO FLW-0949] after the repair, fast: scan_en hold 17.6 ps

Result
------

At global route (``make grt-figures`` on t20):

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - gcell edges over capacity, first route / after repair
     - 0 / 0
     - 1 / 0
   * - signal wire (m)
     - 1.355
     - 1.400
   * - repair buffers (rebuffer and load slew)
     - 11,241
     - 12,104
   * - hold buffers
     - 7,996
     - 9,425
   * - worst setup, register to register (ps)
     - +17.7
     - +13.7
   * - worst setup, DMA / mesh / south inputs (ps)
     - +18.3 / +29.4 / +19.4
     - +24.9 / +29.4 / +36.8

The first route kept one edge one track over capacity from its 6th extra iteration and stopped after
the 13th, at the inner edge of the mesh input FIFO's region (175.0, 100.3 um, capacity 16, usage 17),
where r19's margin was already thin. The incremental route after the stage's repairs ended with no edge
over capacity, so detailed routing started with none, and it ended with no violation. The 1,429 more
hold buffers and 4.5 mm more signal wire were not traced to a cause.

The routed t20, measured by ``signoff run --only slack,electrical``, passed both: setup +23.7 ps at SS
and hold +6.3 ps at FF in both modes (r19 in s15: +32.0 and +7.8 ps). The sign-off figures of r20 are in
run record s17.
