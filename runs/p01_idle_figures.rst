p01: two idle figures of r14, and its clock tree by branch
==========================================================

Release 1.1 gave two idle shares for the same layout r14: 14.7% (7.90 of 53.70 mW at TT) from ``make
check-idle-power`` with the extraction of s11, quoted in the README and the own checks, and 14.6% (7.72
of 52.85 mW) in the power report with the extraction of s12. We ran both scripts on r14 rebuilt from
1de3eb5, with one fresh extraction (``signoff run signoff/dte.toml --only parasitics``, version 1.6d, 3
of 3 items passed) and one pair of SAIF files from the check's netlist runs.

Cause
-----

The two sessions differ only in how they read the constraints. The check (``scripts/power_figure.tcl``)
read the functional SDC before the parasitics, without ``::clock_tree_built``, and never propagated
``core_clk``, so OpenSTA took the clock as ideal. The power report reads the parasitics first, marks the
tree built, reads the SDC and propagates the clock. With the ideal clock the internal power of the clock
buffers, clock gates and registers came out higher. Switching and leakage power agree within 0.01%, and
so do the Combinational and Macro groups. The activity windows, the SAIF, the netlist, the extraction,
the corner and the cells counted are the same in both, since both take the Sequential, Combinational and
Clock groups of OpenSTA's own report. The extraction played no part: the check gave s11's figure and the
report s12's figure on this one extraction.

.. list-table::
   :header-rows: 1

   * - Run on r14, one extraction, one SAIF pair
     - Clock
     - Idle (mW)
     - Full load (mW)
     - Share
   * - ``make check-idle-power`` at 4dbcdce
     - ideal
     - 7.898
     - 53.696
     - 14.71%
   * - ``scripts/report_power.tcl`` at 4dbcdce
     - propagated
     - 7.723
     - 52.848
     - 14.61%
   * - ``make check-idle-power`` at 3f28435
     - propagated
     - 7.723
     - 52.848
     - 14.61%

At idle the Clock group read 6.350 mW against 6.221 mW and the Sequential group 1.338 mW against 1.291
mW, with Combinational at 0.211 mW in both. To separate order from propagation we also read the layout
four times with OpenSTA's default activity: the check's order gave 224.69 mW in all, and the same order
with ``set_propagated_clock``, the report's order, and the report's order without that command each gave
223.51 mW.

Fix
---

The check now reads the parasitics first, sets ``::clock_tree_built``, reads the SDC and propagates the
clock, as the report does (5697a7f). Each power report starts with a line that names the clock and
whether it is propagated, and ``scripts/check_idle_power.tcl`` fails on an ideal clock or a report
without that line. ``make check-idle-power-case`` now also runs it on
``tests/cases/power_idle_ideal.rpt``, an idle report at 12.0% with an ideal clock, which fails with
``FAIL idle: clock core_clk is ideal`` (3f28435). The fixed check ends::

   idle standard cells     7.7225 mW (macros 1.9335 mW left out)
   workload standard cells 52.8480 mW (macros 37.0842 mW left out)
   idle share 14.61%, limit 15%
   CHECK idle_power PASS 14.6%

The right idle share of r14 is therefore 14.6% (7.72 of 52.85 mW). The README's target table and the
results of the own checks still give 14.7% and need the new figure.

Clock tree above the coarse gates by branch
-------------------------------------------

The power report now splits the 352 buffers and inverters above the coarse gates of r14 by branch
(``scripts/power_branches.tcl``). r14 has no branch gates, so a cell belongs to a branch when every
register and macro behind it is in that branch's units (banks by index into the four corner groups,
``u_req_xbar`` and ``u_ack_xbar``, ``u_flush`` and ``u_events``), to the band ends and centre when all
of them are elsewhere, and is shared otherwise. The column of the shared split divides each shared cell
between its branches by the loads that it drives at the coarse gates (the gates themselves, free-running
registers and macros). On a layout with branch gates, each gate and the buffers below it down to the
coarse gates go to the gate's branch. Figures of ``scripts/report_power.tcl`` at 869c83b on the fixed
check's activity, at TT, in mW:

.. list-table::
   :header-rows: 1

   * - Branch
     - Cells
     - Idle, own cells
     - Idle, shared split
     - Loads at the coarse gates
   * - bank group 0, north-west
     - 10
     - 0.133
     - 0.339
     - 132
   * - bank group 1, north-east
     - 11
     - 0.147
     - 0.347
     - 132
   * - bank group 2, south-west
     - 9
     - 0.125
     - 0.339
     - 132
   * - bank group 3, south-east
     - 12
     - 0.167
     - 0.357
     - 132
   * - crossbars
     - 18
     - 0.206
     - 0.454
     - 200
   * - south spine
     - 10
     - 0.144
     - 0.249
     - 118
   * - band ends and centre
     - 175
     - 2.970
     - 3.432
     - 838
   * - shared by several branches
     - 107
     - 1.624
     - -
     - -
   * - total
     - 352
     - 5.516
     - 5.516
     - 1,684

The tree above the coarse gates draws the same at full load, since it toggles every cycle. The six
branches that release 1.2 gates hold 846 of the 1,684 loads and, with the shared cells split by loads,
2.08 mW of the 5.52 mW. The band ends and the centre keep 3.43 mW, because they hang 507 clock gates and
331 registers directly on this tree (248 of those registers in the eight ingress units). So on r14's
tree the branch gates would stop less than the half of 5.52 mW that the design plan expects. The clock
pins of the coarse gates and free-running registers of the six branches would stop as well, and they are
not in this table.

New RTL and the idle-power check
--------------------------------

The new RTL was not at hand, so we built a stand-in: r14's netlist with six ICG cells named as the
branch gates (``u_branch_group[0].gate.u_icg`` and so on), each on the clock root's net with its own
enable flop (``group_open[0]`` and so on, held open), and every load of a shared clock net that leads to
one branch moved onto that branch's gate (252 pins). On it, ``scripts/report_branches.tcl`` found one
gate for each branch and no register behind the wrong gate, and the power report took each gate and the
buffers below it into its branch (358 cells above the coarse gates, 67 of them shared). ``make
check-idle-power`` with r14's TT extraction built the netlist run, recorded both windows at their RTL
times with no bench error, split the registers into 24,820 behind a coarse gate, 72 behind a branch gate
only and 581 free-running, and judged the share (15.3%, a fail). That figure says nothing of release
1.2, since the stand-in's gates never close, its new nets have no parasitics and 504 pins of the
extraction no longer match their nets.

The check needs no change of its limit or flow for the branch gates. Two things can still stop it on the
real RTL. A bench file that binds a checker into RTL-only names (``dte_clock_gate`` instances, the
enable registers) does not compile against the layout's netlist, and the check then fails at its build,
as would sign-off's gate-level runs. And the branch gates must keep the wrapper's ``u_icg`` name through
synthesis and the layout, or the report and the register split take them for coarse gates.

Not run
-------

For the rest of the power report we ran the sign-off command's power and IR checks alone on r14
(``--only power,ir``, both passed, 114.97 mW as in s11 and s12), and ``scripts/report_power.py`` then
ended ``POWER PASS idle share 14.6%``. ``reports/power.rst`` was not regenerated, and the whole sign-off
was not run. No layout with the real branch gates exists yet, so the branch walk by gates was seen only
on the stand-in above and on ``tests/cases/branch_gates.v``.
