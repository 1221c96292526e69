r22: sweep records behind up to seven lookup records
====================================================

r22 is the first layout of the RTL of dde3adf, in which a bank's sweep record waits behind up to seven
of its lookup records and the flush unit gives banks with only a sweep record the grant after seven
urgent grants in a row (run record RTL freeze, last section). The floorplan, regions, clock tree
settings, routing reserves and ECO round are those of r21. It was built by ``make final`` in a fresh
clone of dde3adf on 8 threads, and ``make signoff`` then ran on it in the same clone (sign-off run s20).

The change adds two 3-bit counters (one in each bank, one in the flush unit) and removes two 1-bit
registers. At global route (``make grt-figures``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r22
   * - gcell edges over capacity, first route / after repair
     - 1 / 0
     - 0 / 0
   * - signal wire (m)
     - 1.400
     - 1.408
   * - repair buffers (rebuffer and load slew)
     - 12,104
     - 12,003
   * - hold buffers
     - 9,425
     - 10,175
   * - worst setup, register to register (ps)
     - +13.7
     - +11.6
   * - worst setup, DMA / mesh / south inputs (ps)
     - +24.9 / +29.4 / +36.8
     - +15.5 / +28.2 / +15.7

The register-to-register path at global route is inside the DMA ingress (``send_entry_bank[5]`` to
``req_ready`` of ``dma2``), and the worst south input is the log port's skid register, neither of them
touched by the change. The first route needs no overflow repair this time. The 750 more hold buffers
were not traced to a cause.

The ECO round on the routed database::

   [INFO FLW-0940] before the ECO, slow: setup 21.6 ps (TNS 0.0), hold 18.7 ps (TNS 0.0)
   [INFO FLW-0940] before the ECO, fast: setup 204.0 ps (TNS 0.0), hold 3.1 ps (TNS 0.0)
   [INFO FLW-0957] before the ECO, slow: 0 register clock pins over 77 ps of slew
   [INFO FLW-0948] before the ECO, slow: scan_en hold -78.3 ps
   [INFO FLW-0948] before the ECO, fast: scan_en hold -41.9 ps
   [INFO FLW-0949] after the repair, slow: scan_en hold 40.5 ps
   [INFO FLW-0949] after the repair, fast: scan_en hold 14.5 ps
   [INFO FLW-0943] after the repair, slow: setup 21.6 ps, hold 18.7 ps
   [INFO FLW-0943] after the repair, fast: setup 204.0 ps, hold 12.1 ps
   [INFO FLW-0942] 142 nets routed again

No register needed a clock move. The project's clock tree check at TT on the layout's own extraction
(``make check-clock-tree CLOCK_CORNER=TT`` with the final SPEF of the flow) reads 45.4 ps at most, at
``u_bank[0].bank.wb_old_bitmap[60]``, against 59.7 ps on r21. Detailed routing ended with no violation,
and after the ECO round's route with none.

At the end of the flow (6_report, the flow's own extraction): setup +21.6 ps at the slow corner, hold
+12.1 ps at the fast corner. The sign-off figures are in run record s20.
