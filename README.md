# Angrboda-DTE

The DTE is the dirty-tracking engine of a server I/O die. It watches eight streams of write descriptors,
four from the root-complex DMA path and four from the coherent-mesh write snoop, and marks each written
granule (256 B to 4 KB) in a dirty bitmap held in twelve banks of SRAM. Newly dirty granules are counted
per epoch, writes into write-protected windows raise permission-downgrade events, and the bitmaps leave
the block as 128-bit log records when lines are evicted or harvested at an epoch close. It is laid out
flat on ASAP7 at 1.1 GHz, with 12 bank SRAMs and three queue register files.

![Units of the final layout: cells coloured by unit, SRAM macros and pins](reports/dte_units.png)

## Status

The block is **signed off**: the whole sign-off run s03 on the r09 layout ended `SIGNOFF PASS dte: 28
passed` (`runs/s03_signoff_r09.rst`), and the project's own checks pass on the same layout. The figures
below stand as of commit 280c7b4: the RTL of bdf9ec9 (frozen, `runs/rtl_freeze.rst`), laid out by
the flow of 48db4db as run r09 (`runs/r09_final.rst`), judged by s03 and by the run
`bench_b8e84b3` of the committed bench. Two items of the project's own stay open in
`signoff/pending`: the cell count, and a same-cycle pair of writes split by an eviction (below).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| setup slack at SS, 909 ps, both modes | >= 0 | +31.2 ps | s03 |
| hold slack at SS, TT and FF, both modes | >= 0 | +8.7 ps (FF) | s03 |
| lookups a cycle, all ports saturated, 20% newly dirty | >= 6.0 | 6.995 at 12 banks (7.59 at 16 in the cycle model) | bench `workload`, s03 goals |
| acknowledge latency, uncontended, every port to every bank | <= 9 cycles | 9 with a sweep running, 8 without | bench `latency`, s03 goals, `make check-latency` |
| standard-cell idle power, share of full load | <= 15% | 13.3% (5.95 of 44.89 mW, TT) | `make check-idle-power`, r09 |
| SLVT share of cells | <= 35% | 4.5% | `make check-slvt`, r09 |
| static IR drop on each rail | <= 3% | VDD 1.44%, VSS 1.38% | s03 |
| DRC (ASAP7: no rule beyond a stock block's) | none | none in two draws of 125 of the 625 windows | s03, and s03 with seed 2 |
| clock slew at register pins, TT | <= 60 ps | 38.5 ps | s03 |
| clock skew at port registers | <= 5% of the period (45.5 ps) | 20.4 ps (SS) | s03 |
| routing, LVS, equivalence with the RTL | clean | clean, 24,160 registers proved | s03 |
| gate-level bench, synthesized and final netlists | every run | 24 of 24 | s03 |
| standard cells | about 50,000 | 69,852 after synthesis at 12 banks (81,658 at 16) | r01, r02; open |
| scan chains | <= 400 flops | 72 chains of at most 336, every chain shifts | `make check-scan`, r09 |
| line and branch coverage | >= 90% | 100% and 99.4% | s03, CI |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | s03 |
| power on the workload, TT | (reported) | 106.5 mW with the SRAMs | s03 |

The bank count is 12, the count of 12 to 16 nearest the planned 50,000 cells. The design remains about
40% over that figure because of the storage that the plan sets (see the design plan, Bank count), and
this is listed as open. The outline is frozen at die 243.857 um square, core 239.76 x 239.49 um.

The SRAM views are typical only, so every timing and power figure that involves the macros is an
estimate. The sign-off DRC checks sampled windows, two draws of a fifth of the die each. A pair of same-cycle writes to one granule that
an eviction splits gives two newly-dirty results, where the requirement reads "exactly one"; the
interface specification defines this case, and the design review lists it as open (M4).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the design plan, the interface specification, the units, the bank, verification, models, performance, own checks, the design review and the integration notes (reStructuredText) |
| `rtl/` | the SystemVerilog RTL, one module per file; `macros/` holds the SRAM simulation models |
| `tb/` | the self-checking testbench and its reference model (every run passes, so there is no `tb/pending`) |
| `model/` | the cycle model, the address-map check and the two Murphi models (`make model`) |
| `constraints/` | the `func` and `shift` SDC |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO and final-stage scripts, by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/`, `tests/` | the project's own checks, their benches and their failing cases (`tests/cases/`) |
| `signoff/` | the sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys, Verilator,
Python 3, the tools named in `tools/README.rst` (synthesis, layout, simulation and equivalence), and
the sign-off command `signoff`, which is the project's sign-off and is required. `build/` may be a link to a scratch folder.

| command | what it does |
| --- | --- |
| `make ci` | the checks of every landing (what `.ci/run` calls): the specification checks, bench, coverage and mutants; synthesis, floorplan and global placement with their constraint checks; the equivalence proof of the placed netlist; the early sign-off; the floorplan check; the own checks' failing cases; the cycle and address-map models |
| `make synth floorplan place` | the flow through global placement |
| `make route final` | clock tree, routing, ECO round, fill, final DEF and GDS |
| `make handoff` | the hand-off views in `build/dte/handoff`: GDS, DEF, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, and the SDC of both modes |
| `make power-sources` | the supply feed points for the sign-off configuration, from the final DEF |
| `make bench` | every bench run in Verilator |
| `make checks` | the own checks (four-state run, SLVT share, latency, idle power, scan shift) |
| `make model` | the Murphi models (outside CI, needs the Debian package rumur) |
| `make signoff` | the layout to GDS, the hand-off views, the whole sign-off command and then the own checks on that layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `signoff run signoff/dte.toml` | the whole sign-off alone, on `build/dte/final` |
