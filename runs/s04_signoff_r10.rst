s04: whole sign-off of the r10 layout, slew fails, stopped before its end
========================================================================

``make BUILD=build/s04 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` built the RTL with same-cycle
groups from a clean build folder (the same figures as the trial r10, stage for stage) and ran the whole
sign-off on it, with the bench of commit 18c8719. Every check that ended passed except ``electrical``::

   FAIL  electrical   11 of 13 items passed, 1860 s
           fail slew/func/SS: 34 pins over; worst load_slew21294/A 0.3365 ns (at most 0.32), clockgate$_733/SE 0.3362 ns (at most 0.32)
           fail slew/shift/SS: 34 pins over; worst load_slew21294/A 0.3365 ns (at most 0.32), clockgate$_733/SE 0.3362 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1880 s
   PASS  gatesim      24 of 24 items passed, 3382 s
   PASS  ir           2 of 2 items passed, 3955 s
   PASS  drc          3 of 3 items passed, 4119 s
   PASS  mutants      2 of 2 items passed, 4262 s
           note: survivor 11 (all): rtl/dte_clock_gate.sv:9: u_ack_xbar.slice[0].u_gate.test_enable inverted at pin SE of u_ack_xbar.slice[10].u_gate.u_icg
   PASS  routing      5 of 5 items passed, 4312 s

The 34 pins are the loads of one net of the scan enable tree, ``net1059``, which a BUFx2 that timing
repair had put in (``rebuffer1131``) drives across 33 loads: scan flops and clock gates of the ingress
``mesh2``, two banks and the configuration unit, near (190, 144). The flow's reports and its ECO round
had not seen it. Each mode holds ``scan_en`` constant by case analysis, and the timer then gives the
tree no slew (45 ps at ``load_slew21294/A`` in the flow's session), while sign-off judges it at 336 ps.
With the case analysis taken off, the flow's own extraction gives 348 ps at the same pin.

The fix is in the ECO round on the routed database (commits 6886faf and 98d3e8a; the first judged slew with the case analysis still on and found only 8 pins over 304 ps, none of them on this net): its slew check and
its design repair see ``scan_en`` free and hold every pin to 304 ps at the slow corner, 5% under the
limit. The layout r11 comes from it.

The run was stopped after 112 minutes, once the fix was known, to free memory and cores for the run on
r11. The clock audits of both modes (``clocks``) were still running, and ``goals``, ``faults`` and
``record`` had not been judged, so ``runs/signoff.csv`` was not written by this run.
