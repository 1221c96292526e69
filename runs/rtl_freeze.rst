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
