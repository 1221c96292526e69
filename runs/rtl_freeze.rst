RTL freeze
==========

The RTL is frozen at commit bdf9ec9 (12 banks, 72 scan chains), the RTL of every layout from r02 on.
From here an RTL change needs a reason from a report, a review or a failing test, and is recorded
with it. The outline is frozen with it and is now set in the flow's settings instead of being sized
from the synthesized area:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 243.857
     - 243.857
     - 59,466
   * - core, from (2.052, 2.160) to (241.812, 241.650)
     - 239.760
     - 239.490
     - 57,420

A floorplan from the fixed outline has the same rows as the r05 layout, row for row.

Change after the freeze: same-cycle groups
------------------------------------------

The requirement that a DMA write and a CPU write to one line accepted in one cycle give exactly one
newly-dirty result was missed by the frozen RTL. The strict collide run (bench of commit 8aab83b) on
the frozen RTL as of 23a3ad5 failed with 32 errors:

.. code-block:: text

   split groups with two or more newly-dirty results: 11 of 12
   ERROR cycle 1047: port 1 tag 036: second newly-dirty result of 2 writes to one granule accepted at cycle 1029 (line 00fbdf75e7cd)
   ERROR cycle 6610: port 0 tag 149: status 0000, expected 001_ (line 00fbdff55351, accepted cycle 6535)
   BENCH FAIL (32 errors)

Three of four pairs, and every group of three and of eight, gave two newly-dirty results when a
write of another line of the same set reached the bank between its members, with the log port ready or
stalled. A disarm written while a member still waited in its input FIFO had that member and the
writes behind it decoded disarmed.

The RTL was changed at 572a618 (same-cycle groups granted together, and the drain before a control or
granularity write), with a comment corrected at c05b0e7. The same bench passes every run on it, with
219 same-edge groups in the collide run and none with two newly-dirty results. The outline stays as
frozen, and the trial layout r10 of the new RTL fits it (run record r10).

Change after the freeze: branch clock gates
-------------------------------------------

Release 1.1 met the idle target of 15% with little room: 14.6% at TT on r14 (7.72 of 52.85 mW in its
power report), of which 5.52 mW was the clock tree above the coarse gates, the trunks from the root to
the bank groups, the crossbars and the south spine that toggle at every edge of the quiet run. The
requirements name this as a known risk of the block (clock power with the ports quiet).

The RTL was changed at 0b8767b. ``rtl/dte.sv`` gains six branch clock gates next to the root, one for
each bank group, one for both crossbars and one for the flush and event units, with registered enables
and their wake terms (Angrboda-DTE design plan, Branch clock gates). Both crossbars and the flush and
event units gain an ``idle`` output, the ingress a ``lookup_held`` output, the configuration unit the
loads of ``sweep_start`` and of the register-read event and its close state, and the counter the load of
the threshold event. The function at the pins, the ports and the outline do not change. Synthesis gives
76,634 cells and 25,473 registers (76,412 before). The locked testbench passes every run on the new RTL.
