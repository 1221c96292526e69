r07: a clock buffer in front of each slow clock gate
====================================================

The flow of commit 88e3827 repeats r06 with one step after the scan order: every clock gate whose
clock pin reads over 60 ps at SS on placement estimates gets a BUFx12 of its own beside it (28
gates). On the flow's extraction with the typical libraries no clock pin is then over 60 ps (the
worst is u_flush.u_logq.u_low/rclk at 43.1 ps), where r06 had 20 gate pins at 63 to 85 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - clock pins over 60 ps at TT (flow's extraction)
     - 20 (worst 85.1 ps)
     - 0 (worst 43.1 ps)
   * - setup WNS at SS, flow / sign-off (ps)
     - +16.3 / +24.4
     - +23.3 / +30.7
   * - hold WNS at SS, flow / sign-off (ps)
     - +21.5 / +18.4
     - +21.9 / +22.8
   * - hold WNS at FF, flow / sign-off (ps)
     - +9.5 / +4.1
     - +6.3 after one ECO buffer / +3.4
   * - sign-off slack, electrical
     - pass, pass
     - pass, fail (4 data pins)
   * - registers on port paths over 30 / 45 ps from the mean at SS
     - 0 / 0
     - 34 / 4
   * - router violations, overflow
     - 0, 0
     - 0, 0
   * - SLVT share
     - 6.0%
     - 6.05%

The buffers make the branches behind those gates about 20 ps later. Four registers on port paths
then lie over 45 ps from the mean arrival (the worst u_bank[11].bank.sweep_set[6] at 51 ps), all of
them chain ends that the scan ports reach, behind bank gates. The port-register figures come from
an openroad session on the final DEF and SPEF at SS, midway between early and late arrival.

Sign-off's electrical check fails on four data pins at SS that the flow's repair left just under
the limit on its own extraction::

   fail slew/func/SS: 4 pins over; worst rebuffer10523/A 0.3246 ns (at most 0.32), rebuffer1817/A 0.3232 ns (at most 0.32)

An ECO round with ``repair_design -slew_margin 5`` saw no pin over 95% of its limit on the flow's
extraction and changed nothing, so the two extractions differ by more than 5% on these nets.
Moving the slow gates onto copies of their drivers placed among them (no new level) left 2 gate
pins over 60 ps, 6 port registers over 45 ps and hold at FF at -6.3 ps, and is not kept.

``make check-clock-tree`` with the final SPEF reports, at SS with late derates, register clock pins
at 458.4 to 565.2 ps (mean 503.9 ps), SRAM clock pins at 463.6 to 524.7 ps (mean 488.4 ps) and
gate clock pins from 210.6 ps. ``make check-scan`` passes on the routed netlist (72 chains, longest 336) and ``make check-slvt`` at
6.05%. Sign-off's clocks check did not finish within the session on any of the runs.
