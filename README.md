# Bomura-SVC

Bomura-SVC is the surround-view compositor of an automotive camera-hub SoC. It reads one lookup entry
per output pixel on a 128-bit AXI4-Stream, fetches the bilinear footprint of two cameras from a tile
cache of eight 256 x 32 two-port SRAMs filled over an AXI4 read master, filters, colour-corrects and
blends both sources, and sends one 10:10:10 RGB pixel per entry on a 32-bit AXI4-Stream. It is one hard
macro on IHP SG13G2 (level and top module `svc`), clocked at 148.5 MHz.

![Run clean-1.2c: cells by unit, macros and the clock trunk](doc/images/svc_units.png)

The picture (drawn by `flow/picture_layout.py`, `make pictures`) shows the final layout of run
clean-1.2c: the eight banks in two pairs of rows, the two source streets between them, the west
column at the left and the east column at the right, the standard cells coloured by unit and the
clock trunk in black. `doc/images/svc_clock.png` shows the clock tree alone, and
`doc/images/svc_spares_1_2.png` the 124 spare cell groups and the decap in the rows.

**The design is signed off, and release 1.2 (commit 2e2a3b7) is the release.** Run clean-1.2c,
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of that commit with an empty `build/`,
ends SIGNOFF PASS for `svc` (28 checks; the lock check has nothing to judge outside the project's
folder), and every project check passes. `signoff run signoff/svc.toml --release` on its final
database also ends SIGNOFF PASS with 29 checks, the record included (run release-1.2c). `runs/signoff.csv` holds the figures of run
clean-1.2c. Release 1.2 keeps release 1.1 and adds 124 groups of spare cells for fixes in metal
alone, and decap in the free row sites before each detailed route; `runs/release_1_2.rst` has the
record. Commit 680f6dd builds release 1.0 and commit 03c8b9b release 1.1.

| Release 1.2 target | Release 1.1 (clean-1.1b) | Release 1.2 (clean-1.2c) | State |
|---|---|---|---|
| SIGNOFF PASS, DRC 0, LVS, antenna, IR drop, hold at both corners, no slew, capacitance or fanout miss | met | met; IR drop 0.218%, hold +0.060 ns fast, +0.071 ns slow | met |
| Setup WNS at least 0 and TNS 0 in both modes | +0.170 ns, +26.387 ns | +0.277 ns in `func`, +26.332 ns in `shift` | met |
| Every clock gating check at +0.05 ns or more (`func`) | +0.417 ns | +0.419 ns (`u_address/u_gate_address/u_icg_street_b_0_1`) | met |
| Every logic cell within 150 um of a complete spare group (`make check-spares`) | no spares | worst 144.9 um (`bank_buffer_1026`, group 17), 124 groups of 18 cells | met |
| Decap at least 40% of the row area free of other cells (`make check-spares`) | no decap | 93.4% (84,143 cells, 2.44 nF by `make decap-map`) | met |
| Register spread at most 0.40 ns at the slow corner (`make clock-report`) | 0.393 ns | 0.342 ns (2.383 to 2.725 ns) | met |
| Clock pin slew at most 150 ps (typical) | 69.3 ps | 120.0 ps | met |
| Clock tree power at most 27.5 mW, total at most 73 mW (typical, sustained workload, decap and spare leakage included) | 19.3, 64.1 mW | 19.8, 64.7 mW | met |
| Hold delay cells at most 870 (`make utilization`) | 855 | 855 | met |
| Cells other than spare, decap, tie and fill at most 66,792 (`make utilization`) | 66,191 | 66,039 | met |
| Same die, macros and pins | 2146.56 x 1440.18 um | same die, macros and pins; the LEF is the same file | met |

| Release 1.1 target | Release 1.0 (rounds) | Release 1.1 (clean-1.1b) | State |
|---|---|---|---|
| Clock tree power at most 27.5 mW (typical corner, sustained workload) | 36.7 mW | 19.3 mW | met |
| Total power at most 73 mW | 81.7 mW | 64.1 mW | met |
| Every clock gating check at +0.05 ns or more (`func`), setup WNS at least 0 and TNS 0 in both modes | +0.001 ns | worst gating check +0.417 ns (OpenSTA on sign-off's database and SPEF), WNS +0.170 ns in `func` and +26.387 ns in `shift`, TNS 0 | met |
| Register spread at most 0.40 ns at the slow corner, skewed registers apart | 0.364 ns | 0.393 ns (2.329 to 2.721 ns), five skewed registers apart | met |
| Hold delay cells at most 870 | 870 | 855 | met |
| Cells without fill at most 66,792 | 66,792 | 66,327 | met |
| SIGNOFF PASS, hold, electrical, DRC, LVS, antenna, IR drop, ports, same die and pins | met | met | met |

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless stated, and come from the sign-off command's own
extraction and timing in run clean-1.2c at commit 2e2a3b7, except where another run is named. Runs
are listed in `runs/runs.rst`.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Clock 148.5 MHz (6.734 ns), setup uncertainty 0.2 ns, 5% OCV, slow corner | setup WNS +0.277 ns, TNS 0; typical and fast corners met | clean-1.2c | met |
| Hold uncertainty 50 ps, slow and fast corners | +0.071 ns at the slow corner, +0.060 ns at the fast corner | clean-1.2c | met |
| Scan shift mode at 25 MHz | setup met in mode `shift` (+26.3 ns), hold as in `func`; scan shift simulation passes through all eight chains of the final netlist | clean-1.2c | met |
| Port budgets 2.7 ns (LUT, pixel, BIST, status), 3.4 ns (read master) | sdc, constrained and port skew checks pass, port registers within 0.107 ns of the mean clock arrival | clean-1.2c | met |
| Outline 1.5:1, die at most 3,100,000 um2 | die 2146.56 x 1440.18 um (3,091,433 um2), 60.1% utilization without decap and fill | clean-1.2c | met |
| Pin edges (LUT and read master west, pixel east, BIST north) | floorplan check passes | clean-1.2c | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routing check passes, no net above Metal5 or TopMetal2 | clean-1.2c | met |
| Static IR drop 3% per rail | 0.218% (2.61 mV) on VDD, 0.192% (2.31 mV) on VSS, fed over the 57 TopMetal2 pin shapes of each rail (estimate, SRAM abstract) | clean-1.2c | met |
| Hit latency at most 20 cycles, constant | 17 cycles in every run, spread 0 | clean-1.2c (bench on RTL) | met |
| Sustained run within 40,960 cycles | 38,745 cycles | clean-1.2c (bench on RTL) | met |
| No datapath register drives more than 24 sinks after placement | check-fanout passes | clean-1.2c | met |
| About 32,000 standard cells (estimate) | 51,892 cells at synthesis (49,268 logic cells), 66,039 in the final database without spare, decap, tie and fill cells | clean-1.2c | over the estimate, `runs/cell_kinds.rst` |
| Full scan and clock gating | 6,429 scan flops in eight chains, 171 clock gates, copied to 556 | clean-1.2c | met |
| Clock: register spread at most 0.40 ns routed, slow corner, registers with deliberate skew listed apart (project target) | 2.383 to 2.725 ns (0.342 ns), no register with deliberate skew; fast: 1.042 to 1.241 ns | clean-1.2c, `make clock-report` | met |
| Clock pin slew at most 150 ps (typical) | worst 120.0 ps | clean-1.2c | met |
| Slew, capacitance and fanout limits | no pin over a limit at any corner, in both modes | clean-1.2c | met |
| DRC and LVS, no waiver | 0 DRC markers, LVS passes, antenna passes (the release run left out the kit's extra rules and density, as sign-off notes) | clean-1.2c, release-1.2c | met |

Power on the sustained workload is 64.7 mW, of which 19.8 mW in the clock tree, 10.2 mW in the
SRAMs and 0.07 mW of leakage, 0.05 mW of it in the decap (run clean-1.2c, typical corner, estimate on
the SRAM's typical view). The gate-level bench passes on the synthesized and the final netlist from
three random starts and from all ones, and equivalence and the RTL comparison of the final netlist
pass.

### Closed and open

Closed in release 1.2, against release 1.1: the layout holds 124 groups of spare cells, every logic
cell within 144.9 um of a complete group, and 84,143 decap cells (2.44 nF) put in before each detailed
route, and every figure of release 1.1 holds; the register spread has more margin (0.393 to
0.342 ns). Closed in run clean-1.2c, against the first clean run of release 1.2 (run clean-1.2): the
register spread (0.419 to 0.342 ns), by the balance of the early registers in the last repair round.

Open, with reasons: the balance chains end on an `sg13g2_buf_2` that drives up to seven clock pins,
which raised the worst clock pin slew from 67.4 ps (run clean-1.2) to 120.0 ps against the bound of
150 ps. `make check-spares` finds a missing group by a gap in the group numbers, so the loss of the
highest-numbered group shows only in its reach item. No item of `signoff/pending` is left.

## Verification

The test command is `make test`, that is `signoff run signoff/svc.toml --only
lock,design,bench,mutants,coverage` followed by the same on `signoff/svc_eco.toml`, the configuration of
release 1.3, whose RTL and bench are the copy patched by `eco/svc.patch`. All twelve bench runs pass, 29 of 30 mutants over all modules and
19 of 20 in control logic are caught (the two survivors change nothing at the ports,
`runs/mutants.rst`), and coverage reads 100% of lines and 100% of branches (run clean-1.2c). CI
(`.ci/run`) also runs the flow through placement with its checks, the early sign-off, the four-state
reset check, the floorplan check with its fault run and the fanout check.

The RTL is frozen at commit fe33e9f (`runs/rtl_freeze.rst`). From then on an RTL change needs a reason
from a report, a review or a failing test.

`make signoff` rebuilds every stage whose inputs changed, up to the repaired routed database, its GDS
and the hand-off views, then runs `signoff run signoff/svc.toml` in full and the project's own checks:
the scan shift simulation through all eight chains, the four-state reset check, the register fanout,
the floorplan check, the clock report, the utilization and the spare cell check, each with its fault
run, and the decap map. Open items stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model package |
| `tb/` | self-checking testbench |
| `tests/` | four-state reset bench and scan shift bench for the netlists |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the own OpenROAD stages and the view scripts |
| `scripts/` | the project's own checks and the pin order generator |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, pin order, design review |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout, `jq`, and the
IHP SG13G2 PDK at `$PDK_ROOT`. `.ci/run` installs `jq` when it is missing.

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
| `make gds` | GDS of the final database |
| `make views` | hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, list of spare cells) with their checks |
| `make pin-order` | the west-edge pin order document from the database |
| `make signoff` | everything above, the full sign-off run and the project's own checks |
| `make place-checks` | fails on an unmatched constraint, an unconstrained endpoint, a misplaced macro or an open supply |
| `make check-fanout` | fails if a datapath register drives more than 24 sinks after placement |
| `make check-floorplan` | holds the placed design to the floorplan targets (`check-floorplan-fault` shows it failing) |
| `make x-check` | four-state Icarus reset check on the synthesized netlist, with its failing counterpart |
| `make scan-sim` | scan shift simulation through all eight chains of the final netlist, with a fault run |
| `make clock-report` | insertion delay, register spread (at most 0.40 ns at the slow corner, with the deliberately skewed registers listed apart with their reason) and SRAM clock lead per corner (`clock-report-fault` shows it failing) |
| `make utilization` | area and cell counts by kind (`utilization-fault` shows it failing) |
| `make check-spares` | fails when a logic cell has no complete spare group within 150 um, when a spare cell is missing, moved, resized, not fixed, or not tied within its group, or when decap covers under 40% of the free row area (`check-spares-fault` shows it failing) |
| `make decap-map` | decap capacitance in total and per 100 um tile beside the tile's switching power, from the last sign-off run, with a picture |
| `make cell-kinds` | cells and area by kind at every stage, from each stage's database |
| `make clock-power` | clock tree power by kind of cell and by level, from the last sign-off run's power of each instance |
| `make pictures` | the layout pictures of the final database (units, clock tree, spare groups and decap) |
| `make early` | `signoff run signoff/svc.toml --early build/svc/place/svc.odb` |
| `make eco-src`, `eco-synth` | release 1.3: the copy of the RTL and bench patched by `eco/svc.patch`, and its synthesis |
| `make metal-fix` | release 1.3: the change in metal on release 1.2's final database (`eco/fix.tcl`), to `build/svc/metal_fix` |
| `make eco-views` | the hand-off views of release 1.3 into `build/svc/views_metal_fix`, with the chain order for the tester |
| `make trace-chains`, `eco-scan-sim` | chain order traced from a database (equal to the stitched order on release 1.2), and the scan shift simulation of release 1.3's netlist |
| `make eco-check-spares`, `eco-clock-report`, `eco-utilization`, `eco-x-check` | the project checks on release 1.3's database or netlist |
| `make lef-unchanged`, `pin-order-unchanged` | release 1.3's LEF and west-edge pin order against release 1.2's |
| `make eco-paths` | setup, hold and clock pin slew of the paths that the change makes, on the last sign-off run's parasitics of `svc-eco` |

Set `NUM_CORES` (default 12, the count at which the releases were built) to pin the thread count;
another count gives other figures. A
stage reruns only when the checksums of its
inputs change. `build/` may be a link to a cache folder.
