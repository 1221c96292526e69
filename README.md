# Angrboda-DTE

The DTE is the dirty-tracking engine of a server I/O die. It watches eight streams of write descriptors,
four from the root-complex DMA path and four from the coherent-mesh write snoop, and marks each written
granule (256 B to 4 KB) in a dirty bitmap held in twelve banks of SRAM. Newly dirty granules are counted
per epoch, writes into write-protected windows raise permission-downgrade events, and the bitmaps leave
the block as 128-bit log records when lines are evicted or harvested at an epoch close. Writes to one
granule accepted in one cycle on several ports give exactly one newly-dirty result. It is laid out flat on
ASAP7 at 1.1 GHz, with 12 bank SRAMs and three queue register files.

![Units of the final layout r22: cells coloured by unit, SRAM macros and pins](reports/dte_units.png)

## Releases

A release is a commit on `main` that passed `make signoff` and the release run
(`signoff run signoff/dte.toml --release`) on a layout built from that commit. Releases are named by
commit. The repository carries no tags.

| Version | Commit | Layout | Sign-off run | Release run | What changed |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 6248456 | r11 | s08 (`runs/s08_signoff_r11.rst`) | s09 (`runs/s09_release_r11.rst`) | first release: same-cycle groups, scan enable tree repaired in the ECO round |
| 1.1 | 1de3eb5 | r14 | s11 (`runs/s11_signoff_r14.rst`) | s12 (`runs/s12_release_r14.rst`) | the ingress units, their settings copies and the configuration registers placed where the design plan puts them, held by the floorplan check; late port registers moved up the clock tree; the same-cycle case F5 in the bench; releases named by commit |
| 1.2 | de48ca4 | r18 | s13 (`runs/s13_signoff_r18.rst`) | s14 (`runs/s14_release_r18.rst`) | power recovery: branch clock gates at the root for the bank groups, the crossbars and the south spine, with the suppressed-edge checker, the forced-open comparison and the directed wake-up bench; the band's regions derived from a table of cuts; clock tree leaves sized by load; the idle-power check times the propagated clock |
| 1.3 | ea66dd0 | r19 | s15 (`runs/s15_signoff_r19.rst`) | s16 (`runs/s16_release_r19.rst`) | the event queue stands in the queue row east of the log queue, out of the south spine's crossing, and the global route ends with no gcell edge over capacity; `make grt-figures` reads the overflow of the stage's last route |
| 1.4 | c6afda6 | r21 | s18 (`runs/s18_signoff_r21.rst`) | s19 (`runs/s19_release_r21.rst`) | lookup records ahead of sweep records at the bank and the flush grant, so uncontended writes keep 9 cycles while every bank sweeps; `req_ready` low after reset edge R2; `scan_en` timed in the shift mode with its hold met in the ECO round; resolved shift constraints in the hand-off; the ECO round moves a register over the clock slew limit onto a nearby clock buffer |
| 1.5 | ca9b3d9 | r22 | s20 (`runs/s20_signoff_r22.rst`) | s21 (`runs/s21_release_r22.rst`) | a bank's sweep record waits behind up to seven of its lookup records, and a bank with only a sweep record takes the grant after seven urgent grants in a row, so writes on several banks keep 9 cycles during a harvest; the latency run ends with such writes on four and eight banks and in streams |
| 1.6 | 7d76502 | r22 | s22 (`runs/s22_signoff_r22.rst`) | s23 (`runs/s23_release_r22.rst`) | the interface specification counts writes that make a record as uncontended only up to eight in any 12 cycles (two thirds of the log port), and the documents give that share instead of three quarters; `make bench-log-share` measures the share and the shares around it (run record p02); RTL, constraints and layout of 1.5 |
| 1.7 | 51a9f84 | r22 | s25 (`runs/s25_signoff_r22.rst`) | s26 (`runs/s26_release_r22.rst`) | continuous integration runs two interleaved groups at the first edge after an arming drain (`make bench-resume`) and requires them to fail on a copy of the RTL whose settings copies load late (`make bench-resume-fault`); RTL, constraints and layout of 1.5 |
| 1.8 | 329f63d | r22 | s27 (`runs/s27_signoff_r22.rst`) | s28 (`runs/s28_release_r22.rst`) | a write that waits for a free entry in its bank's lookup record buffer, a hit too, is contended whatever holds the entry, also within the log-port share; `make bench-log-share` draws the share with hits mixed in (run record p03); RTL, constraints and layout of 1.5 |

Release 1.0 was built in the working checkout with nothing uncommitted, in a clean build folder. Releases
1.1 to 1.8 were built from fresh clones. For 1.2, `make signoff` of s13 ran in a fresh clone of 16cbadd,
and the release run s14 in a fresh clone of de48ca4, which rebuilt the same layout. For 1.3, `make
signoff` of s15 ran in a fresh clone of 606a18c, and the release run s16 in a fresh clone of ea66dd0,
which rebuilt the same layout. For 1.4, `make signoff` of s18 ran in a fresh clone of 74febd3, and the
release run s19 in a fresh clone of c6afda6, which rebuilt the same layout. For 1.5, `make signoff` of
s20 ran in a fresh clone of dde3adf, and the release run s21 in a fresh clone of ca9b3d9, which rebuilt
the same layout. For 1.6, `make signoff` of s22 ran in a fresh clone of 74ed5d2, and the release run s23
in a fresh clone of 7d76502, which rebuilt the same layout. For 1.7, `make signoff` of s25 ran in a fresh
clone of 7014943, and the release run s26 in a fresh clone of 51a9f84, which rebuilt the same layout. For
1.8, `make signoff` of s27 ran in a fresh clone of 039956f, and the release run s28 in a fresh clone of
329f63d, which rebuilt the same layout. The commits between 16cbadd and de48ca4, between 606a18c and
ea66dd0, between 74febd3 and c6afda6, and between dde3adf and ca9b3d9 change only records, documents and
the generated reports. Those between 74ed5d2 and 7d76502 change records, documents and the bench probe
`make bench-log-share`, which the sign-off does not run. Those between 7014943 and 51a9f84, and those
between 039956f and 329f63d, change only the README and a run record. After c6afda6 the timing report's
generator also changed, to find register paths in the shift mode, and the reports were made again with
it.

## Status

The block is **signed off**: the whole sign-off run s20 (`runs/s20_signoff_r22.rst`) ended `SIGNOFF
PASS` (28 checks passed) on the final layout r22 (`runs/r22_record_share.rst`), with `signoff/pending`
empty, and the release run s21 (`runs/s21_release_r22.rst`) passed all 29 checks with the release bars
on the same layout rebuilt from ca9b3d9. The project's own checks pass on r22 with the extraction of s20
(`doc/checks.rst`, Results). The figures below come from s20 at commit dde3adf (RTL dde3adf, flow
74febd3 unchanged), and the hand-off reports in `reports/` come from r22 with the extraction of s20.
Release 1.4 (c6afda6, layout r21) was signed off by s18 and s19. For release 1.6, whose design is that of
1.5, `make signoff` ran again as s22 (`runs/s22_signoff_r22.rst`) and rebuilt the same layout with the
same figures, for release 1.7 as s25 (`runs/s25_signoff_r22.rst`) and for release 1.8 as s27
(`runs/s27_signoff_r22.rst`), each time again with the same figures.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| setup slack at SS, 909 ps, both modes | >= 0 | +25.8 ps (`dma2_req_valid` to a DMA ingress register) | s20 |
| `scan_en` in the shift mode, setup and hold | >= 0 | setup +4.45 ns at SS; hold inside both modes' worst +3.7 ps | s20 |
| hold slack at SS, TT and FF, both modes | >= 0 | +3.7 ps (FF, bank 5's write-back register to its SRAM's write data) | s20 |
| slew, capacitance and fanout | >= 0 margin | pass | s20 |
| lookups a cycle, all ports saturated, 20% newly dirty | >= 6.0 | 7.000 at 12 banks (7.594 at 16 in the bench, 7.59 in the cycle model) | bench `workload`, s20 goals |
| acknowledge latency, uncontended, every port to every bank | <= 9 cycles | 9 with a sweep running, also while every bank sweeps with the log queue full and writes that make records come at up to eight in any 12 cycles, the interface specification's share, in draws that send only such writes (9 at 12 and 16 banks); with hits mixed in, a write that finds its bank's record buffer full is contended and took up to 12 (12 banks) and 10 (16 banks); 8 without a sweep, 8 for the first write after 10,000 quiet cycles | bench `latency` with the phases `sweep_latency`, `wake_latency`, s20 goals; `make bench-log-share` |
| same-cycle writes to one granule | exactly one newly-dirty result | every group of 2 to 8 ports in the strict `collide` run and every pair to an idle bank in `wake_pair`, none split | bench `collide`, `wake_pair`, s20 |
| standard-cell idle power, share of full load | <= 15% (release 1.2 aims at 10%) | 8.1% (4.43 of 54.46 mW, TT) | `make check-idle-power`, r22 with s20 extraction |
| standard-cell power at full load, TT | no higher than release 1.1's 52.85 mW | **54.46 mW, over** (48.77 on r21; see the open items) | `make check-idle-power`, r22 with s20 extraction |
| SLVT share of cells | <= 35% | 12.28% | `make check-slvt`, r22 |
| static IR drop on each rail | <= 3% | VDD 2.27%, VSS 2.23% | s20 |
| DRC (ASAP7: no rule beyond a stock block's) | none | none in the default draw, 125 of the 625 windows | s20 |
| clock slew at register pins, TT | <= 60 ps | 48.4 ps (bank 0's `wb_old_bitmap[60]`) | s20 |
| clock skew at port registers | <= 5% of the period (45.5 ps) | 25.2 ps (SS) | s20 |
| routing, LVS, equivalence with the synthesized netlist | clean | clean | s20 |
| final netlist against the RTL (`rtl` check) | proved | proved (6 of 6 items) | s20 |
| gate-level bench, synthesized and final netlists | every run | 24 of 24 | s20 |
| die area | <= 59,500 um2 | 59,466 um2 (frozen outline) | s20 goals |
| standard cells | about 50,000 (estimate) | 76,657 after synthesis at 12 banks, planned 75,000 to 80,000 | s20 |
| scan chains | <= 400 flops | 72 chains of at most 354, every chain shifts | `make check-scan`, r22 |
| line and branch coverage | >= 90% | 100% and 99.5% | s20 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor is caught by `make bench-gates`) | s20 |
| branch gates: no suppressed edge that changes a register or enables an SRAM, pins equal with every enable forced to 1 | every run | 20 of 20 runs (12 of the locked bench, 8 of `wake_tb`) | `make bench-branches` |
| power on the workload, TT | (reported) | 117.1 mW with the SRAMs (see below) | s20, `reports/power.rst` |

The bank count is 12, the setting of 12 to 16 nearest the requirement's estimate of about 50,000 cells.
The planned size is about 75,000 to 80,000 cells after synthesis, set by the storage that the plan
gives the crossbar slots and acknowledge buffers (design plan, Bank count). The RTL synthesizes to
76,657 cells, and the layout r22 holds 109,433 with the clock tree, taps and repair buffers. The outline
is frozen at die 243.857 um square, core 239.76 x 239.49 um.

Release 1.2 is a power release. Six branch clock gates beside the clock root stop the trunks to the four
bank groups, the crossbars and the south spine while nothing below them is busy (design plan, Branch
clock gates), and the clock tree's leaves are sized by their load. Idle standard-cell power fell from
7.72 mW (14.6%) on r14 to 4.91 mW (9.7%) on r18, and full load from 52.85 to 50.50 mW. The band's
placement regions now hold only the input FIFO at each end and the configuration, counter, group
detector and settings copies at the centre, as a table of the nets between the ingress stages and the
units decides (run record r15). Signal wire at global route fell from 1.467 m on r14 to 1.360 m, and
the overflow from 2,216 gcell edges to 4.

Release 1.3 moves the event queue from above the right log-queue half into the queue row east of it,
with its pins facing east (run record r19). Over the queue only M6 runs horizontally, and it stood in the
middle of the south spine, where the east banks' records cross to the flush unit. The global route of
r19 ends with no gcell edge over capacity, after the first route and after the repairs, and the
sign-off margins grew (setup +32.0 against +19.7 ps, hold +7.8 against +3.2 ps). The RTL is that of
release 1.2.

Release 1.4 changed the RTL in two places and the constraints and flow in three (run records r20, r21,
s17 and s18). A bank's eviction and copy-on-touch records went ahead of its sweep's harvest records, at
the bank and at the flush unit's grant. Before, while every bank swept and the log queue was full, a
write that made a record waited for up to 23 cycles (31 at 16 banks). Every `req_ready` is loaded from
the first reset stage as well, so it is low after reset edge R2 and no descriptor is taken at R3, when
the ingress is already in reset. The shift mode now leaves `scan_en` free and times it with the north
edge's budget, and the ECO round meets its hold and buffers its pin. The hand-off writes both modes'
constraints resolved into plain numbers at each corner. The ECO round also moves a register whose clock
slew is over the limit onto a nearby clock buffer of its own net, which one register of r20 needed.

Release 1.5 changes the RTL in two places and adds bench phases, with the constraints and flow of
release 1.4 (run records RTL freeze, r22 and s20). A bank's sweep record now waits behind up to seven of
its lookup records, and the flush unit gives a bank that offers only a sweep record the grant after
seven urgent grants in a row. In release 1.4 both alternated, and while every bank swept, writes on two
or more banks took up to 15 cycles (four banks, 12 cycles apart), 31 (eight banks) and 71 (three streams
4 cycles apart). The latency run now ends with those cases, and every write stays within 9 cycles at 12
and at 16 banks. The new layout's clock tree came out larger than r21's, which costs 5.7 mW at full load
(see below).

Release 1.6 changes no RTL, constraint or layout script. The interface specification now counts writes
that make a record as uncontended only up to eight in any 12 cycles over all banks, two thirds of the
log port, which the design meets in every draw that sends only such writes. Release 1.5's documents
claimed 9 cycles up to three quarters, and there some draws take 10 (run record p02). `make
bench-log-share` runs the draws.

Release 1.7 changes no RTL, constraint or layout script. Continuous integration now runs `make
bench-resume`, in which two groups on two lines of one set, their members alternating in port order,
are taken at the first edge after an arming drain, and `make bench-resume-fault`, which requires that
case to fail on a copy of the RTL whose settings copies at the port edges load late (verification plan,
Same-cycle groups). The bench's own drain case could not see that fault, because its group is alone in
its set.

Release 1.8 changes no RTL, constraint or layout script. Every write, a hit too, needs a free entry in its
bank's lookup record buffer before its read, and the interface specification now counts a write that
waits there as contended whatever holds the entry, also the records of earlier writes of its bank after
the bank's grant went to its sweep record. Within the log-port share such a write took up to 12 cycles
at 12 banks and 10 at 16 in draws with hits mixed in, which `make bench-log-share` now runs (run record
p03). The 9-cycle figure at the share comes from draws that send only writes that make a record.

What the figures rest on, and what stays open:

- The SRAM views are typical only, so every timing and power figure that involves the macros is an
  estimate. The kit's views charge the same energy on every edge of a macro's clock pin. The sign-off
  run's power adds the specification's 1.8 mW for each bank SRAM and 0.6 mW for each queue SRAM to
  those views, so it counts the macros twice and its IR drop was taken at that larger power. The chip
  should budget the macros at the power report's figure (`reports/power.rst`).
- The sign-off DRC deck checks sampled windows. On r22 only the default draw ran (125 of the 625
  windows, in s20 and s21), and the rest were not checked. On r19 seeds 2, 3 and 4 also passed.
- The sign-off command counts one surviving mutant, the inverted test enable of one acknowledge
  crossbar clock gate, which no run at the pins can see. The project's clock-gate check
  (`make bench-gates`) catches it.
- Writes that make a record are uncontended in the interface specification's terms only up to eight in
  any 12 cycles over all banks, two thirds of the log port. In draws that send only such writes, no
  write within that share took more than 9 cycles among about 565,000 at each of 12 and 16 banks.
  Within the share a write can still find its bank's record buffer full, a hit too, when the bank's
  sweep record took a grant between two records of the bank, and such a write is contended. In draws at
  the share with hits mixed in, writes took up to 12 cycles at 12 banks and 10 at 16, in a few draws
  of 200, so the figure is no bound (run record p03). Above the share writes that make a record can
  take 10 cycles or more while every bank sweeps: three streams 4 cycles apart (three quarters of the
  port) took 10 in 28 of 200 draws of ports and banks at 12 banks and in 10 of 200 at 16, and four
  streams 5 cycles apart up to 12 (`make bench-log-share`; performance document, Latency). The bench's
  own phase of three streams 4 cycles apart passes for its fixed ports and banks. Newly-dirty writes to
  one bank three cycles apart are contended too, and take up to 10 cycles with the bank's sweep busy, 12
  when two banks take such streams at once (integration notes, Open items).
- While writes make records, a bank's sweep record waits behind up to seven of its lookup records, and
  banks that offer only a sweep record get at least one grant in eight, so writes slow a sweep but never
  stop it. That bound is argued from the RTL (bank and units documents), and no bench run holds every
  bank's lookup records waiting for a whole sweep. The bench's busy-bank closes, whose writes hit, keep
  the interface specification's close-event bounds. Closes in which every write evicts a line were
  measured only in a scratch copy of the bench (at most 2,387 cycles against a bound of at least 3,202,
  run record RTL freeze).
- The shift mode times `scan_en` and capture at the 100 MHz shift clock. Capture at speed is not
  constrained.
- Two aims of the band's regions are missed at global route on r22: signal wire is 16.3% over r11's
  (1.408 against 1.211 m, the aim was 10%), and it has 12,003 repair buffers against r11's 8,234 (run
  records r15 and r22). The global route ends with no gcell edge over capacity.
- The clock tree of r22 has 2,518 buffers against r21's 1,711, with the same settings, and its mean
  insertion delay is 32 ps longer at SS (run record s20). The crossbar's registers lie wider apart on
  r22, its branch got two more buffer levels, and the tree builder padded the other branches to it.
  Clock power on the workload rose by 5.5 mW, and standard-cell power at full load is 54.46 mW, over
  release 1.2's aim of no more than release 1.1's 52.85 mW (48.77 mW on r21). The idle share, 8.1%,
  still meets its limit and that release's aim of 10%. The placement change behind it was not traced,
  and no change to the tree was tried.
- The idle share of 8.1% leaves 1.9 points to release 1.2's aim of 10%. The free-running tree to the
  band ends and the centre is most of what is left: 507 fine clock gates and 457 registers that clock at
  every edge, of which the configuration, the settings copies and the group detector hold about 260
  gates that a coarse gate of their own could stop (run record r18).
- Hold at FF has 3.7 ps in hand at sign-off, from bank 5's write-back register to its SRAM's write
  data. Between branches the worst hold at FF is 11.5 ps (bank group 0 to the crossbars), and 275
  endpoints between branches have less than 20 ps (`make check-clock-tree` at FF on r22).
- The suppressed-edge checker and the forced-open comparison run on the RTL only, at 12 banks, with
  `scan_en` low. The branch gates add about 70 ps of clock insertion delay (run record r16).
- The continuous-integration run takes 43 minutes alone against the aim of 20: at d0746ac it passed all
  17 steps in a fresh clone with an empty HOME in 2,604 s with nothing beside it. At c6afda6 it passed
  all 17 steps in 3,299 s beside the release run s19 and the report generation, at ca9b3d9 in
  3,241 s beside the release run s21, and at 7d76502 in 3,443 s beside the release run s23. At 51a9f84
  it passed all 19 steps, the two new bench steps among them, in 3,818 s beside the release run s26, and
  at 329f63d in 5,505 s beside the release run s28, with memory full and the swap file in use.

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

The whole sign-off with eight jobs needs more memory than the 47 GB of the build machine, because its RTL
read (about 16 GB) can meet the equivalence proof's read and the command itself. The machine therefore
carries a swap file of 32 GB. Without it the kernel stopped the RTL read in s24 (run record s25).

| command | what it does |
| --- | --- |
| `make ci` | the checks of every landing (what `.ci/run` calls): the specification checks, bench, coverage and mutants; synthesis, floorplan and global placement with their constraint checks; the equivalence proof of the placed netlist; the early sign-off; the floorplan check; the own checks' and reports' failing cases; the bench's `collide` run on a copy of the RTL with a faulty bank arbiter, which must fail; two interleaved groups at the first edge after an arming drain, also on a copy of the RTL whose settings copies load late, which must fail; the directed wake-up bench and every bench run under the suppressed-edge checker and the forced-open comparison, with the copies of the RTL whose wake terms lack the lookup, `sweep_start` and threshold terms, which must fail; the cycle and address-map models |
| `make synth floorplan place` | the flow through global placement |
| `make route final` | clock tree, routing, ECO round, fill, final DEF and GDS |
| `make handoff` | the hand-off views in `build/dte/handoff`: GDS, DEF, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, the SDC of both modes, and both modes' SDC resolved at each corner into plain numbers |
| `make reports RUN_NAME=...` | the hand-off reports in `reports/`: pin order, bank placement, timing, power and IR, gate-level latency, views read back, pictures |
| `make power-sources` | the supply feed points for the sign-off configuration, from the final DEF |
| `make bench`, `make bench-gates` | every bench run in Verilator; the same runs with the clock-gate watcher |
| `make bench-log-share` | writes that make records during a harvest at the interface specification's share of the log port and at the shares around it, some with hits mixed in, 200 seeds a case, in a copy of the bench (`LOG_SHARE_BANKS=16` for 16 banks; outside CI) |
| `make bench-resume`, `make bench-resume-fault` | two interleaved groups at the first edge after an arming drain, in a copy of the bench; the same on a copy of the RTL whose settings copies load in every cycle but the one after a register write, which must fail |
| `make bench-wake`, `make bench-branches` | the directed wake-up bench `wake_tb`; every run of both benches with the suppressed-edge checker and the forced-open comparison |
| `make checks` | the own checks (four-state run, SLVT share, latency, idle power, scan shift) |
| `make model` | the Murphi models (outside CI, needs the Debian package rumur) |
| `make signoff` | the layout to GDS, the hand-off views, the whole sign-off command and then the own checks on that layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `signoff run signoff/dte.toml` | the whole sign-off alone, on `build/dte/final` (`-D build=...` for another build folder) |
