# Bomura-SVC

Bomura-SVC is the surround-view compositor of an automotive camera-hub SoC. It reads one lookup entry
per output pixel on a 128-bit AXI4-Stream, fetches the bilinear footprint of two cameras from a tile
cache of eight 256 x 32 two-port SRAMs filled over an AXI4 read master, filters, colour-corrects and
blends both sources, and sends one 10:10:10 RGB pixel per entry on a 32-bit AXI4-Stream. It is one hard
macro on IHP SG13G2 (level and top module `svc`), clocked at 148.5 MHz, or at 165 MHz in the faster
speed grade of the same layout.

![Run main-1.4.2b: cells by unit, macros and the clock trunk](doc/images/svc_units.png)

The picture (drawn by `flow/picture_layout.py`, `make pictures`) shows the final layout of run
main-1.4.2b: the eight banks in two pairs of rows with the 2.52 um seam between rows 2 and 3, the two
source streets between them, the west column at the left and the east column at the right, the
standard cells coloured by unit and the clock trunk in black. `doc/images/svc_clock.png` shows the
clock tree alone and `doc/images/svc_spares.png` the 120 spare cell groups and the decap in the rows.

**Release 1.4.2 mends a DRC fault of release 1.4.1 and is not signed off: its clock tree takes
20.244 mW against the bound of 20.2 mW.** In the GDS of release 1.4.1 bank rows 2 and 3 stand back to
back with no gap, at y = 720.09 um, and the kit's main deck finds NW.b and M2.b markers along the seam,
which sign-off's drc does not see because it takes the kit's SRAM as a black box. Release 1.4.2 sets
the two rows 2.52 um apart (commit f2a626e), checks windows around the banks with the kit's main and
maximal decks in `make macro-drc`, counting markers inside the banks too, and has sign-off run the
kit's extra rules on the whole block. Run main-1.4.2b (`make views NUM_CORES=12` at commit 4b181e2,
the repair rounds rebuilt in the folder of run main-1.4.2) has its views committed at a6ca5be, with the
LEF and pin order of release 1.4.1. `signoff run signoff/svc.toml -j 14 --record` on it ended SIGNOFF
OPEN: 30 checks pass, drc with the extra rules among them, and the one open item is the clock tree
power, listed in `signoff/pending`. Every own check passes on it (`runs/release_1_4_2.rst`). The table below gives its figures.

**Release 1.4.1 passed sign-off, whose DRC does not look inside the SRAMs, but its GDS breaks NW.b and M2.b, and the 165 MHz grade of release 1.5 is not signed off.**
Release 1.4.1 is a new spin of the base layers at 148.5 MHz with the die, pins, pin order and LEF of
release 1.4. Its RTL takes a configuration beat from the LUT port into the entry register without a
credit, as the specification's credit rule states; release 1.4 put such a beat, taken just as the
credits ran out, into the skid buffer, so that one more LUT beat was taken while it waited and, with
`mbist_en` behind it, it took effect only after BIST mode (no pixel value was wrong). The locked bench
holds the case in run `test=config`, which fails on release 1.4's RTL and passes now (runs
front-1.4.1-pre and front-1.4.1). Run main-1.4.1b built the layout at commit 02afb5d (`make views
NUM_CORES=12`, after run main-1.4.1 in the same folder), its views are committed at 2d0269d, and
`signoff run signoff/svc.toml --record` on it ended SIGNOFF PASS with 31 checks, followed by all 22
project checks passing, and `signoff run signoff/svc.toml --release` passed with 32 checks (run
release-1.4.1, `runs/release_1_4_1.rst`). Main builds release 1.4.1 by default: `FLOW_GRADE=svc`
makes the flow constraints and synthesis take 6.734 ns, and `make signoff` judges `svc`. Commits
680f6dd, 03c8b9b, 2e2a3b7, 16f2774 and 3a8787f build releases 1.0 to 1.4, and release 1.4 stays
buildable from its commit. The build of release 1.4.1 is not one uninterrupted `make signoff` from an
empty `build/`: the stages came from `make views` runs in one folder, and sign-off and the own checks
ran after the views were committed.

Release 1.5 adds a 165 MHz speed grade of the same hard macro: one GDS, one LEF and one pin order,
signed off both at 148.5 MHz (`signoff/svc.toml`) and at 165 MHz, 6.06 ns (`signoff/svc_165.toml`, the
specification's limits in `signoff/svc_165.limits.toml`). `make signoff FLOW_GRADE=svc_165` builds its
flow at the grade and judges both configurations. Release 1.4.1 carries its changes: the first sideband
stages load on every lookup; the BIST read-back joins the macros' words in two chains north along the
macro rows; the gate enables of the skid, entry and address registers take the stall last; the colour
gain product is reduced in carry-save form before one adder; the global route ends with a third
electrical pass; and the repair rounds cut back rebuffer chains, do not rebuffer, and route again the
nets of every cell sized in place (Bomura-SVC Specification, Speed grade; `runs/rtl_freeze.rst`,
`runs/speed_grade.rst`, `runs/release_1_5.rst`). The grade does not close yet: no run of the flow has
reached its views at 6.06 ns without setup misses. The state of each target of release 1.5 is in the
table below, with the run that gave each figure.

| Release 1.5 target | Release 1.4 (clean-1.4b) | Release 1.5, best run | State |
|---|---|---|---|
| Locked limits of `svc_165` copied, configuration `svc_165` judging the layout files of `svc` | none | `signoff lock` passes; `signoff/svc_165.toml` and the shared `signoff/svc_layout.toml` | met |
| RTL changes for timing only, each with its path report, recorded | | sideband loads, BIST read-back chains, stall-last gate enables, colour gain product; `runs/rtl_freeze.rst`, with the path reports of runs grade-read, grade-1, main-1.5, main-1.5b and main-1.5c | met |
| Bench on the RTL in all runs, mutants at least 29 of 30 and 19 of 20, coverage 100% | 12 of 12; 29 of 30, 19 of 20; 100% | 12 of 12; 29 of 30, 19 of 20; 100% of 571 lines and 179 branches (run front-1.5e) | met |
| Hit latency 17 cycles, sustained run at most 40,960 cycles, at both grades | 17, 38,745 | 17 (spread 0), 38,745 at both periods (runs front-1.5 and the bench of `svc_165`) | met |
| Plan by path class with the fix at cause and its cost, reviewed before the first full run | | Specification, Speed grade; review G1 to G9 in the design review | met |
| Placed timing of the grade within 5% of 6.06 ns before the first detailed route | | run grade-2: 0.00 ns on placement estimates at global route, -0.80 ns on the global routes | met on placement estimates |
| SIGNOFF PASS for `svc_165` and `svc`, setup WNS at least 0 and TNS 0, gating checks at +0.05 ns | SIGNOFF PASS at 6.734 ns; +0.036 ns; gating +0.215 ns | no sign-off run yet; after the first repair round of run main-1.5d, -0.66 ns and -3.19 ns TNS at 22 endpoints at 6.06 ns on sign-off's extraction (address gate enable -0.66, colour row sum -0.17, all others above -0.12 ns) | open |
| Power at most 75.0 mW (clock tree 22.5 mW) at 6.06 ns and 67.5 mW (20.2 mW) at 6.734 ns | 64.35 mW, 19.45 mW at 6.734 ns | estimate 71.6 mW and 21.6 mW at 6.06 ns, scaled from release 1.4 | open |
| Hold, slew, DRC, LVS, antenna, IR drop, fanout, hold delay cells at most 900, cells at most 69,400, spares, decap, clock slew and spread, buffers at most 1,259 | met (hold delay cells 860, cells 66,100) | bounds in `make utilization`, `make check-gating`, `make clock-report` ready | open |
| Same die, pins and LEF as release 1.4, pin order unchanged; views committed for both grades | met | `views/release_1_4_lef.sha256`; `views/svc_func_165.sdc` is written by `make views` | open |
| One uninterrupted `make signoff` from a clean checkout with an empty `build/`, and `--release` for both configurations | stitched build (clean-1.4, clean-1.4b) | not run | open |

The figures below are those of release 1.4.2's sign-off, run main-1.4.2b.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless stated, and come from the sign-off command's own
extraction and timing of the final database of run main-1.4.2b, except where another run is named. Runs
are listed in `runs/runs.rst`, and release 1.4.1's figures in `runs/release_1_4_1.rst`.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Clock 148.5 MHz (6.734 ns), setup uncertainty 0.2 ns, 5% OCV, slow corner | setup WNS +0.077 ns, TNS 0; typical (+1.734 ns) and fast (+2.320 ns) corners met; every clock gating check at +0.077 ns or more | main-1.4.2b | met |
| Hold uncertainty 50 ps, slow and fast corners | +0.168 ns at the slow corner, +0.063 ns at the fast corner | main-1.4.2b | met |
| Scan shift mode at 25 MHz | setup met in mode `shift` (+26.4 ns), hold as in `func`; scan shift simulation passes through all eight chains of the final netlist | main-1.4.2b | met |
| Port budgets 2.7 ns (LUT, pixel, BIST, status), 3.4 ns (read master) | sdc, constrained and port skew checks pass, port registers within 0.153 ns of the mean clock arrival | main-1.4.2b | met |
| Outline 1.5:1, die at most 3,100,000 um2 | die 2146.56 x 1440.18 um (3,091,433 um2), release 1.4's; 60.6% utilization without decap and fill | main-1.4.2b | met |
| Pin edges (LUT and read master west, pixel east, BIST north) | floorplan check passes; LEF and pin order equal to release 1.4's | main-1.4.2b | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routing check passes, no net above Metal5 or TopMetal2 | main-1.4.2b | met |
| Static IR drop 3% per rail | 0.209% (2.51 mV), fed over the TopMetal2 pin shapes of each rail (estimate, SRAM abstract) | main-1.4.2b | met |
| Hit latency at most 20 cycles, constant | 17 cycles in every run, spread 0 | main-1.4.2b | met |
| Sustained run within 40,960 cycles | 38,745 cycles | main-1.4.2b | met |
| No datapath register drives more than 24 sinks after placement | check-fanout passes | main-1.4.2b | met |
| About 32,000 standard cells (estimate) | 53,882 cells at synthesis (51,406 logic cells), 67,856 in the final database without spare, decap, tie and fill cells | main-1.4.2b | over the estimate, `runs/cell_kinds.rst` |
| Full scan and clock gating | 6,459 scan flops in eight chains, 575 clock gate cells | main-1.4.2b | met |
| Slew, capacitance and fanout limits | no pin over a limit at any corner, in both modes; worst clock pin slew 64.6 ps at the typical corner | main-1.4.2b | met |
| DRC and LVS, no waiver | sign-off's DRC with the extra rules finds 0 markers; `make macro-drc` finds 0 in the windows around the banks from the kit's main and maximal decks; LVS and antenna pass | main-1.4.2b | met |
| Power at most 67.5 mW, clock tree at most 20.2 mW (typical, sustained workload) | 65.62 mW, of which 20.244 mW in the clock tree | main-1.4.2b | not met (clock tree) |

Power on the sustained workload is 65.62 mW, of which 20.244 mW in the clock tree, 10.19 mW in the SRAMs
and 0.08 mW of leakage (run main-1.4.2b, typical corner, estimate on the SRAM's typical view). The
gate-level bench passes on the synthesized and the final netlist, and equivalence and the RTL
comparison of the final netlist pass.

### Open

Release 1.4.2 is not signed off. On run main-1.4.2b the clock tree takes 20.244 mW against the bound
of 20.2 mW, listed in `signoff/pending`: 1,165 delay buffers of the tree stage take 3.939 mW and the
leaf drivers 6.363 mW, while the last round's balance buffers, which broke the bound in run main-1.4.2
(21.754 mW), now take 0.347 mW. `signoff run --release` has not run. The GDS of release 1.4.1 breaks NW.b and M2.b
of the kit's main deck between bank rows 2 and 3, so no GDS of this block is fit for tape-out.

Release 1.4.1, not met as written: the build is not one uninterrupted `make signoff` from an empty
`build/`. Run main-1.4.1 built every stage in the working checkout's cache folder, run main-1.4.1b built
them again from the floorplan on in the same folder once the outline was fixed, and sign-off and the own
checks ran there after the views of main-1.4.1b were committed, as `signoff run signoff/svc.toml
--record` and one `make` call for each own check, the commands that `make signoff` runs after the views.

Release 1.5: the grade does not close. After the first repair round of run main-1.5d at 6.06 ns it
missed at 22 endpoints by up to -0.66 ns (-3.19 ns TNS) on sign-off's extraction, at the address gate
enable, the colour row sum and a few others (`runs/release_1_5.rst`, with the next steps). Release
1.4.1 carries the RTL and flow of that work at 6.734 ns.

## Verification

The test command is `make test`, that is `signoff run signoff/svc.toml --only
lock,design,bench,mutants,coverage`. All 15 bench items pass, `test=config` among them, 29 of 30 mutants
over all modules and 19 of 20 in control logic are caught (the two survivors change nothing at the ports,
`runs/mutants.rst`), and coverage reads 100% of 571 lines and 179 branches (run front-1.4.1). CI
(`.ci/run`) also runs the flow through placement with its checks, the early sign-off of the configuration
that the flow closes, the four-state reset check, the floorplan check with its fault run and the fanout
check (runs ci-1.4.1 and ci-1.4.1b: 7 passed, 0 failed).

The RTL is frozen at commit fe33e9f (`runs/rtl_freeze.rst`). From then on an RTL change needs a reason
from a report, a review or a failing test. The changes since, the per-frame read error status of
release 1.3, the sideband loads, the BIST read-back, the stall-last gate enables and the colour gain
product of the grade work, and the credit of a configuration beat of release 1.4.1, are recorded there.

`make signoff` rebuilds every stage whose inputs changed, the GDS and the views, runs `signoff run
signoff/svc.toml` in full, and `signoff run signoff/svc_165.toml` too with `FLOW_GRADE=svc_165`, and then
the project's own checks: the
scan shift simulation through all eight chains, the four-state reset check, the register fanout, the
floorplan check, the clock gating margin, the clock report, the count of delay and balance buffers, the
utilization with its bounds, the spare cell check, the decap map, the chain trace, the comparison of
the LEF and the pin order with release 1.4's, and the kit's decks along the bank edges, each with its
fault run. Open items stand in `signoff/pending`. `make -n signoff` only prints what it would run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model package |
| `tb/` | self-checking testbench |
| `tests/` | four-state reset bench and scan shift bench for the netlists, and the deliberate faults of the read error status (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift`, and the 165 MHz grade's `func` (`svc_func_165.sdc`) |
| `flow/` | ORFS synthesis settings, the own OpenROAD stages and the view scripts |
| `scripts/` | the project's own checks and the pin order generator |
| `signoff/` | sign-off configurations `svc` and `svc_165` with their shared layout file, the specification's limits and the open items |
| `views/` | hand-off views copied from `build/svc/views` by `make views-commit` (generated files), and the checksum of release 1.4's LEF |
| `doc/` | specification, interface, integration notes, pin order (generated), design review |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), `jq`, and the IHP SG13G2 PDK at `$PDK_ROOT`. `.ci/run` installs `jq` and `patch`
when they are missing.

## Make targets

| Target | Does |
|---|---|
| `make test` | the test command |
| `make bench` | lock, design and bench checks only |
| `make synth` | ORFS synthesis to `build/svc/synth/svc.v` |
| `make floorplan` | outline, macros, pins, scan replacement and power grid |
| `make place` | the spare cell groups, then global and detailed placement with repair and reports |
| `make stitch`, `cts`, `global-route`, `route` | scan chains, clock tree, global routing, decap and detailed routing |
| `make eco` | four rounds of repair of the routed database, each on the parasitics that sign-off extracts from its input, to `build/svc/eco1`, `eco2`, `eco3` and `final` |
| `make gds` | GDS of the final database, written without date records |
| `make views` | hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, spare list, scan chain order, pin order, checksums) with their checks and fault runs |
| `make views-commit` | copies the small views into `views/` and the pin order into `doc/pin_order.rst` |
| `make pin-order` | the west-edge pin order document from the database |
| `make signoff` | everything above, the full sign-off run of `svc` (and of `svc_165` with `FLOW_GRADE=svc_165`) and the project's own checks |
| `make place-checks` | fails on an unmatched constraint, an unconstrained endpoint, a misplaced macro or an open supply |
| `make check-fanout` | fails if a datapath register drives more than 24 sinks after placement |
| `make check-floorplan` | holds the placed design to the floorplan targets (`check-floorplan-fault` shows it failing) |
| `make x-check` | four-state Icarus reset check on the synthesized netlist, with its failing counterpart |
| `make scan-sim` | scan shift simulation through all eight chains of the final netlist, with a fault run |
| `make trace-chains` | chain order traced from the final database, equal to the stitched order (`trace-chains-fault` shows it failing) |
| `make clock-report` | insertion delay, register spread (at most 0.40 ns at the slow corner, with the deliberately skewed registers listed apart with their reason), and per corner each bank's SRAM clock lead beside the read and input slacks that it trades at 6.06 ns (`clock-report-fault` shows it failing) |
| `make grade-timing GRADE_STAGE=route` | setup timing of a routed stage at 6.06 ns by endpoint class, on the parasitics that sign-off extracted from it (`build/svc/<stage>/grade_timing.rpt`); an analysis report, not a check |
| `make clock-power` | clock tree power by kind of cell and by level from the last sign-off run, and the delay and balance buffers against 1,259 (`clock-power-fault` shows it failing) |
| `make utilization` | area and cell counts by kind, with at most 900 hold delay cells and 69,400 cells without spare, decap, tie and fill (`utilization-fault` shows it failing) |
| `make check-spares` | fails when a logic cell has no complete spare group within 150 um or a spare kind beyond 150 um, when a spare cell is missing, moved, resized, not fixed, or not tied within its group, or when decap covers under 40% of the free row area (`check-spares-fault` shows it failing) |
| `make decap-map` | decap capacitance in total and per 100 um tile beside the tile's switching power, from the last sign-off run, with a picture; fails on a tile above 0.1 mW without decap (`decap-map-fault` shows it failing) |
| `make lef-unchanged`, `pin-order-unchanged` | the LEF against the checksum of release 1.4's, and the pin order against `doc/pin_order.rst`, each with a fault run |
| `make macro-drc` | the kit's main and maximal decks on windows around the eight banks, which sign-off takes as black boxes, failing on any marker in the windows, inside a bank too, apart from those on a window edge and those that a flat run of the deck shows to come from its deep mode (`macro-drc-fault` shows it failing on a copy with rows 2 and 3 abutted, `macro-drc-inside-fault` on a copy with a Metal2 shape 0.1 um from a bank shape deep inside the bank) |
| `make check-gating` | every clock gating check of `func` at +0.05 ns or more in each configuration that `make signoff` judges, from sign-off's timing tables (`check-gating-fault` shows it failing) |
| `make cell-kinds` | cells and area by kind at every stage, from each stage's database |
| `make pictures` | the layout pictures of the final database (units, clock tree, spare groups and decap) |
| `make early` | `signoff run --early build/svc/place/svc.odb` for each configuration that `make signoff` judges |

Set `FLOW_GRADE` (default `svc`, 6.734 ns; `svc_165` for the 165 MHz grade's flow) to choose the period
that the flow closes. Set `NUM_CORES` (default 12, the count at which the releases were built) to pin the thread count;
another count gives other figures. A stage reruns only when the checksums of its inputs change.
`build/` may be a link to a cache folder.
