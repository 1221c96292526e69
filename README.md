# Angrboda-DTE

The DTE is the dirty-tracking engine of a server I/O die. It watches eight streams of write descriptors,
four from the root-complex DMA path and four from the coherent-mesh write snoop, and marks each written
granule (256 B to 4 KB) in a dirty bitmap held in twelve banks of SRAM. Newly dirty granules are counted
per epoch, writes into write-protected windows raise permission-downgrade events, and the bitmaps leave
the block as 128-bit log records when lines are evicted or harvested at an epoch close. Writes to one
granule accepted in one cycle on several ports give exactly one newly-dirty result. It is laid out flat on
ASAP7 at 1.1 GHz, with 12 bank SRAMs and three queue register files.

![Units of the final layout r14: cells coloured by unit, SRAM macros and pins](reports/dte_units.png)

## Releases

A release is a commit on `main` that passed `make signoff` and the release run
(`signoff run signoff/dte.toml --release`) on a layout built from that commit. Releases are named by
commit. The repository carries no tags.

| Version | Commit | Layout | Sign-off run | Release run | What changed |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 6248456 | r11 | s08 (`runs/s08_signoff_r11.rst`) | s09 (`runs/s09_release_r11.rst`) | first release: same-cycle groups, scan enable tree repaired in the ECO round |
| 1.1 | 1de3eb5 | r14 | s11 (`runs/s11_signoff_r14.rst`) | s12 (`runs/s12_release_r14.rst`) | the ingress units, their settings copies and the configuration registers placed where the design plan puts them, held by the floorplan check; late port registers moved up the clock tree; the same-cycle case F5 in the bench; releases named by commit |

Release 1.0 was built in the working checkout with nothing uncommitted, in a clean build folder.
Release 1.1 was built from fresh clones: `make signoff` of s11 ran in a fresh clone of 7ef5834, and the
release run s12 in a fresh clone of 1de3eb5, which rebuilt the same layout. The commits between them,
and those after 1de3eb5, change only records, documents and the generated reports.

## Status

The block is **signed off**: the whole sign-off run s11 (`runs/s11_signoff_r14.rst`) ended
`SIGNOFF PASS` (28 checks passed) on the final layout r14 (`runs/r14_port_clocks.rst`), with
`signoff/pending` empty, and the release run s12 (`runs/s12_release_r14.rst`) passed all 29 checks with
the release bars on the same layout. The project's own checks pass on r14 with the extractions of s11 and of s12
(`doc/checks.rst`, Results). The figures below come from s11 at commit 7ef5834 (RTL c05b0e7, flow
7ef5834) and were repeated exactly by s12 at 1de3eb5, and the hand-off reports in `reports/` come from
r14 with the extraction of s12.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| setup slack at SS, 909 ps, both modes | >= 0 | +33.1 ps (a DMA ingress read index to a send entry) | s11 |
| hold slack at SS, TT and FF, both modes | >= 0 | +6.0 ps (FF, a DMA descriptor input to its register) | s11 |
| slew, capacitance and fanout | >= 0 margin | pass | s11 |
| lookups a cycle, all ports saturated, 20% newly dirty | >= 6.0 | 7.000 at 12 banks (7.59 at 16 in the cycle model) | bench `workload`, s11 goals |
| acknowledge latency, uncontended, every port to every bank | <= 9 cycles | 9 with a sweep running, 8 without; the same on the final netlist of r14, farthest bank included | bench `latency`, s11 goals, `reports/latency.rst` |
| same-cycle writes to one granule | exactly one newly-dirty result | every group of 2 to 8 ports in the strict `collide` run, none split | bench `collide`, s11 |
| standard-cell idle power, share of full load | <= 15% | 14.7% (7.90 of 53.70 mW, TT) | `make check-idle-power`, r14 with s11 extraction |
| SLVT share of cells | <= 35% | 12.53% | `make check-slvt`, r14 |
| static IR drop on each rail | <= 3% | VDD 2.51%, VSS 2.31% | s11 |
| DRC (ASAP7: no rule beyond a stock block's) | none | none in four draws of 125 of the 625 windows | s11 and s12, seeds 2, 3 and 4 |
| clock slew at register pins, TT | <= 60 ps | 47.5 ps | s11 |
| clock skew at port registers | <= 5% of the period (45.5 ps) | 27.4 ps (SS) | s11 |
| routing, LVS, equivalence with the synthesized netlist | clean | clean | s11 |
| final netlist against the RTL (`rtl` check) | proved | proved (6 of 6 items) | s11 |
| gate-level bench, synthesized and final netlists | every run | 24 of 24 | s11 |
| die area | <= 59,500 um2 | 59,466 um2 (frozen outline) | s11 goals |
| standard cells | about 50,000 (estimate) | 76,412 after synthesis at 12 banks, planned 75,000 to 80,000 | s11 |
| scan chains | <= 400 flops | 72 chains of at most 354, every chain shifts | `make check-scan`, r14 |
| line and branch coverage | >= 90% | 100% and 99.2% | s11 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor is caught by `make bench-gates`) | s11 |
| power on the workload, TT | (reported) | 115.0 mW with the SRAMs (60.8 mW of it in the macros, see below) | s11, `reports/power.rst` |

The bank count is 12, the setting of 12 to 16 nearest the requirement's estimate of about 50,000 cells.
The planned size is about 75,000 to 80,000 cells after synthesis, set by the storage that the plan
gives the crossbar slots and acknowledge buffers (design plan, Bank count). The RTL synthesizes to
76,412 cells, and the layout r14 holds 106,055 with the clock tree, taps and repair buffers. The outline
is frozen at die 243.857 um square, core 239.76 x 239.49 um.

Placement regions hold the DMA ingress and its settings copy at the west end of the band, the mesh
ingress and its copy at the east end, and the group detector, configuration registers and counter at
the centre, as the design plan (Floorplan) places them, and `make check-floorplan` holds them there.
Against r11, where the placer was free, that costs 24% more signal wire (1.305 m against 1.051 m),
about 5,900 more cells, most of them repair and hold buffers, 8 mW more power on the workload at TT
(115.0 mW in s11 against 106.9 mW in s08), and a global route that ends over capacity on 2,216 gcell
edges between the west ingress and the centre, which the router finished with no violation
(`runs/r12_regions.rst`).

What the figures rest on, and what stays open:

- The SRAM views are typical only, so every timing and power figure that involves the macros is an
  estimate. The kit's views charge the same energy on every edge of a macro's clock pin. The sign-off
  run's power adds the specification's 1.8 mW for each bank SRAM and 0.6 mW for each queue SRAM to
  those views, so it counts the macros twice and its IR drop was taken at that larger power. The chip
  should budget the macros at the power report's figure (`reports/power.rst`).
- The sign-off DRC deck checks sampled windows. Four draws of 125 of the die's 625 windows passed on
  r14 (the default draw of s11 and s12, and seeds 2, 3 and 4), so at most 500 windows were checked and
  the rest were not.
- The sign-off command counts one surviving mutant, the inverted test enable of one acknowledge
  crossbar clock gate, which no run at the pins can see. The project's clock-gate check
  (`make bench-gates`) catches it.
- A stream of newly-dirty writes to one bank three cycles apart is contended in the interface
  specification's terms, and with the bank's sweep busy such writes were seen at 10 cycles. Writes four
  or more cycles apart stay within 9 (integration notes, Open items).
- The plan's places leave less margin on two targets than r11 had: the idle share is 14.7% against
  15% (13.0% on r11), and the worst static IR drop is 2.51% against 3% (1.36% on r11), at a clock buffer
  at the top edge of the west ingress region. Hold at FF has 6.0 ps in hand at sign-off.
- The global route of r14 ends with 2,270 tracks over capacity on 2,216 gcell edges between the west
  ingress region and the centre. The detailed router finished with no violation, but a change that adds
  wires there may not route.
- r13, the first layout with the late port registers moved in the ECO round alone, was not signed off
  (`runs/r14_port_clocks.rst`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the design plan, the interface specification, the units, the bank, verification, models, performance, own checks, the design review and the integration notes (reStructuredText) |
| `rtl/` | the SystemVerilog RTL, one module per file; `macros/` holds the SRAM simulation models |
| `tb/` | the self-checking testbench and its reference model (every run passes, so there is no `tb/pending`) |
| `model/` | the cycle model, the address-map check and the Murphi models (`make model`) |
| `constraints/` | the `func` and `shift` SDC |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO and final-stage scripts, by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/`, `tests/` | the project's own checks, the report generators, their benches and their failing cases (`tests/cases/`) |
| `reports/` | hand-off reports of the final layout (generated by `make reports`, each names its run and commit) |
| `signoff/` | the sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys, Verilator,
Python 3, the tools named in `tools/README.rst` (synthesis, layout, simulation and equivalence), and
the sign-off command `signoff`, which is the project's sign-off and is required. `build/` may be a link
to a scratch folder, and `BUILD=...` builds into another folder.

| command | what it does |
| --- | --- |
| `make ci` | the checks of every landing (what `.ci/run` calls): the specification checks, bench, coverage and mutants; synthesis, floorplan and global placement with their constraint checks; the equivalence proof of the placed netlist; the early sign-off; the floorplan check; the own checks' and reports' failing cases; the bench's `collide` run on a copy of the RTL with a faulty bank arbiter, which must fail; the cycle and address-map models |
| `make synth floorplan place` | the flow through global placement |
| `make route final` | clock tree, routing, ECO round, fill, final DEF and GDS |
| `make handoff` | the hand-off views in `build/dte/handoff`: GDS, DEF, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, the SDC of both modes and the func SDC resolved at each corner |
| `make reports RUN_NAME=...` | the hand-off reports in `reports/`: pin order, bank placement, timing, power and IR, gate-level latency, views read back, pictures |
| `make power-sources` | the supply feed points for the sign-off configuration, from the final DEF |
| `make bench`, `make bench-gates` | every bench run in Verilator; the same runs with the clock-gate watcher |
| `make checks` | the own checks (four-state run, SLVT share, latency, idle power, scan shift) |
| `make model` | the Murphi models (outside CI, needs the Debian package rumur) |
| `make signoff` | the layout to GDS, the hand-off views, the whole sign-off command and then the own checks on that layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `signoff run signoff/dte.toml` | the whole sign-off alone, on `build/dte/final` (`-D build=...` for another build folder) |
