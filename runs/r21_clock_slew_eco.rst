r21: one register's clock moved in the ECO round
================================================

r21 is r20 with the ECO round of 74febd3, which moves a register whose clock slew at the slow corner is
over 77 ps onto the nearest clock buffer of its own clock net (run record s17 gives the cause and the
two tree changes that were tried first). Everything before the ECO round is byte for byte r20: the RTL,
the placement, the tree and the global and detailed routes. It was built by ``make signoff`` in a fresh
clone of 74febd3 on 8 threads (sign-off run s18).

The round on r20's routed database::

   [INFO FLW-0957] before the ECO, slow: 1 register clock pins over 77 ps of slew
   [INFO FLW-0958] u_bank[7].bank.epoch_local[3]$_DFF_P_ clocked from clkbuf_leaf_27__027171_, 12.7 um away
   [INFO FLW-0943] after the repair, slow: setup 18.9 ps, hold 28.3 ps
   [INFO FLW-0943] after the repair, fast: setup 208.3 ps, hold 12.1 ps
   [INFO FLW-0942] 153 nets routed again

The new clock buffer is a BUFx6f that the tree had hung on the same leaf net, so the register keeps
bank 7's gated clock. The round also did what it did on r20: 64 hold buffers, the buffer at the
``scan_en`` pin, and 6 buffers against data slew.

The project's clock tree check at TT on the layout's own extraction (``make check-clock-tree
CLOCK_CORNER=TT`` with the final SPEF of the flow), which read r20's failing pin at 80.0 ps against
sign-off's 79.4 ps, now reads 59.7 ps at most, at ``u_bank[4].bank.wb_tag[28]``. Sign-off read that
pin at 59.5 ps on r20, so the margin to the limit of 60 ps is thin there (and at bank 5's ``wb_tag[29]``,
58.3 ps on r20).

At the end of the flow (6_report, the flow's own extraction): setup +18.2 ps at the slow corner, hold
+11.1 ps at the fast corner, as on r20. The sign-off figures are in run record s18.
