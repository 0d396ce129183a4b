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
clock trunk in black. Release 1.3 has the same cells in the same places. `doc/images/svc_clock.png`
shows the clock tree alone, `doc/images/svc_spares_1_2.png` the 124 spare cell groups and the decap in
the rows, and `doc/images/svc_eco_1_3.png` the change in metal of release 1.3.

**Release 1.3 (commit 16f2774) is the release.** It changed `status_rd_err` to report, for a whole frame,
whether the frame before it had a read error (Bomura-SVC Interface, Read error status), in metal alone on
release 1.2's final database with five cells of spare group 55, and was signed off in runs clean-1.3b and
release-1.3 (`runs/release_1_3.rst`). Commits 680f6dd, 03c8b9b, 2e2a3b7 and 16f2774 build releases 1.0,
1.1, 1.2 and 1.3.

Main builds release 1.4, a new spin of the base layers: the per-frame read error status is in the RTL,
the whole flow builds the layout again from it on the same die, pins and floorplan, the spare groups are
all unused again, the ends of the clock balance chains are sized to their load, decap fills the rows in
front of the bank pins, and the hand-off views are kept in `views/` (Bomura-SVC Specification, Release
1.4). Release 1.4 is not signed off yet; `runs/release_1_4.rst` records its runs.

| Release 1.3 target | Release 1.2 (clean-1.2c) | Release 1.3 (clean-1.3b) | State |
|---|---|---|---|
| Base layers kept: `frozen` with `base_layers`, `pins`, `pin_order`, `outline`, TopVia1 to TopMetal2 | | 0 changes; cells added, removed, resized, moved 0; 17 nets rerouted | met |
| Start database is release 1.2's, and `signoff/svc.toml` passes on it | | checksum equal to run clean-1.2c's final database; SIGNOFF PASS | met |
| `equiv` against the resynthesized patched RTL, `rtl` against the patched RTL | | both pass (`svc-eco`) | met |
| Bench covers the new behaviour, fails on release 1.2's RTL, passes on the patched RTL and the fixed netlist from random starts and all ones | | 3 runs fail on release 1.2's RTL; bench and gatesim pass | met |
| A mutant of the new logic caught; mutants and coverage at release 1.2's figures or better | 29 of 30, 19 of 20; 100% of 555 lines and 173 branches | three faults in the new logic caught; 29 of 30, 19 of 20; 100% of 560 lines and 177 branches | met |
| Full scan holds: 6,430 scan flops, shift simulation through all eight chains, chain order written again | 6,429 | 6,430, chain 2 at 804; `eco-scan-sim` passes; `svc_scan_chains.txt` in the views | met |
| SIGNOFF PASS, setup WNS at least 0 and TNS 0 in both modes | +0.277 / +26.332 ns | +0.277 ns `func`, +26.331 ns `shift` | met |
| Every clock gating check at +0.05 ns or more (`func`) | +0.419 ns | +0.419 ns | met |
| Hold at both corners, no slew, capacitance or fanout miss, DRC 0, LVS and antenna, IR drop, port budgets, register fanout | met | met; hold +0.060 ns fast, +0.071 ns slow; IR 0.218% | met |
| Register spread at most 0.40 ns, slow | 0.342 ns | 0.342 ns (6,430 registers) | met |
| Clock pin slew at most 150 ps (typical) | 120.0 ps | 120.0 ps; 30.8 ps at the new flop | met |
| Clock tree at most 27.5 mW, total at most 73 mW | 19.8, 64.7 mW | 19.8, 64.7 mW | met |
| LEF byte-identical, West-Edge Pin Order unchanged | | `make lef-unchanged`, `pin-order-unchanged` pass | met |
| Only the kinds that the fix used exceed 150 um from an unused spare of their kind | 144.9 um to a complete group | `sg13g2_a21oi_1` 186.2 um, `sg13g2_mux2_1` 185.3 um, `sg13g2_sdfrbpq_1` 186.2 um; every other kind 137.0 um at most | met |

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
extraction and timing of the fixed database of release 1.3 (configuration `svc-eco`) in run
clean-1.3b at commit 16f2774, except where another run is named. Release 1.2's figures (run clean-1.2c)
are the same unless the release tables above say otherwise. Runs are listed in `runs/runs.rst`.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Clock 148.5 MHz (6.734 ns), setup uncertainty 0.2 ns, 5% OCV, slow corner | setup WNS +0.277 ns, TNS 0; typical and fast corners met | clean-1.3b | met |
| Hold uncertainty 50 ps, slow and fast corners | +0.071 ns at the slow corner, +0.060 ns at the fast corner | clean-1.3b | met |
| Scan shift mode at 25 MHz | setup met in mode `shift` (+26.3 ns), hold as in `func`; scan shift simulation passes through all eight chains of the fixed netlist | clean-1.3b | met |
| Port budgets 2.7 ns (LUT, pixel, BIST, status), 3.4 ns (read master) | sdc, constrained and port skew checks pass, port registers within 0.107 ns of the mean clock arrival | clean-1.3b | met |
| Outline 1.5:1, die at most 3,100,000 um2 | die 2146.56 x 1440.18 um (3,091,433 um2), 60.1% utilization without decap and fill | clean-1.3b | met |
| Pin edges (LUT and read master west, pixel east, BIST north) | floorplan check passes | clean-1.3b | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routing check passes, no net above Metal5 or TopMetal2 | clean-1.3b | met |
| Static IR drop 3% per rail | 0.218% (2.61 mV) on VDD, 0.192% (2.31 mV) on VSS, fed over the 57 TopMetal2 pin shapes of each rail (estimate, SRAM abstract) | clean-1.3b | met |
| Hit latency at most 20 cycles, constant | 17 cycles in every run, spread 0 | clean-1.3b (bench on the patched RTL) | met |
| Sustained run within 40,960 cycles | 38,745 cycles | clean-1.3b (bench on the patched RTL) | met |
| No datapath register drives more than 24 sinks after placement | check-fanout passes | clean-1.3b | met |
| About 32,000 standard cells (estimate) | 51,900 cells at synthesis of the patched RTL (49,274 logic cells), 66,039 in the final database without spare, decap, tie and fill cells | clean-1.3b | over the estimate, `runs/cell_kinds.rst` |
| Full scan and clock gating | 6,430 scan flops in eight chains, 171 clock gates, copied to 556 | clean-1.3b | met |
| Clock: register spread at most 0.40 ns routed, slow corner, registers with deliberate skew listed apart (project target) | 2.383 to 2.725 ns (0.342 ns), no register with deliberate skew; fast: 1.042 to 1.241 ns | clean-1.3b, `make eco-clock-report` | met |
| Clock pin slew at most 150 ps (typical) | worst 120.0 ps | clean-1.3b | met |
| Slew, capacitance and fanout limits | no pin over a limit at any corner, in both modes | clean-1.3b | met |
| DRC and LVS, no waiver | 0 DRC markers, LVS passes, antenna passes (the release run left out the kit's extra rules and density, as sign-off notes) | clean-1.3b, release-1.3 | met |

Power on the sustained workload is 64.7 mW, of which 19.8 mW in the clock tree, 10.2 mW in the
SRAMs and 0.07 mW of leakage, 0.05 mW of it in the decap (run clean-1.3b, typical corner, estimate on
the SRAM's typical view). The gate-level bench passes on the synthesized and the final netlist from
three random starts and from all ones, and equivalence and the RTL comparison of the final netlist
pass.

### Closed and open

Closed in release 1.3, against release 1.2: `status_rd_err` reports read errors per frame, made in
metal alone with every figure of release 1.2 held; the spare check now fails on the loss of the
highest-numbered group (on release 1.2's check that loss passed outright, since every logic cell still
had a complete group within 144.9 um), tells used spare cells from unused ones and bounds the reach of
each unused kind.

Open, with reasons: the balance chains of release 1.2 end on an `sg13g2_buf_2` that drives up to seven
clock pins, which keeps the worst clock pin slew at 120.0 ps against the bound of 150 ps; a metal change
cannot resize it, so a larger last stage waits for the next release that may change the base layers.
After the change the nearest unused `sg13g2_a21oi_1`, `sg13g2_mux2_1` and `sg13g2_sdfrbpq_1` are up to
186.2, 185.3 and 186.2 um from a logic cell near group 55, and a complete group up to 200.1 um. Tile
(8, 5) of the decap map, at bank b0's pin row, holds no decap. `runs/release_1_3.rst` lists the other
weaknesses found. No item of `signoff/pending` is left.

## Verification

The test command is `make test`, that is `signoff run signoff/svc.toml --only
lock,design,bench,mutants,coverage`. All twelve bench runs pass, 29 of 30 mutants over all modules and
19 of 20 in control logic are caught (the two survivors change nothing at the ports, `runs/mutants.rst`),
and coverage reads 100% of 560 lines and 177 branches (run front-1.4). CI (`.ci/run`) also runs the flow
through placement with its checks, the early sign-off, the four-state reset check, the floorplan check
with its fault run and the fanout check.

The RTL is frozen at commit fe33e9f (`runs/rtl_freeze.rst`). From then on an RTL change needs a reason
from a report, a review or a failing test. The one change since, the per-frame read error status of
release 1.3, is recorded there.

`make signoff` rebuilds every stage whose inputs changed, the GDS and the views, runs `signoff run
signoff/svc.toml` in full and then the project's own checks: the scan shift simulation through all eight
chains, the four-state reset check, the register fanout, the floorplan check, the clock report, the
count of delay and balance buffers, the utilization with its bounds, the spare cell check, the decap map,
the chain trace and the comparison of the LEF and the pin order with release 1.3's, each with its fault
run. Open items stand in `signoff/pending`. `make -n signoff` only prints what it would run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model package |
| `tb/` | self-checking testbench |
| `tests/` | four-state reset bench and scan shift bench for the netlists, and the deliberate faults of the read error status (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the own OpenROAD stages and the view scripts |
| `scripts/` | the project's own checks and the pin order generator |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `views/` | hand-off views copied from `build/svc/views` by `make views-commit` (generated files), and the checksum of release 1.3's LEF |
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
| `make signoff` | everything above, the full sign-off run and the project's own checks |
| `make place-checks` | fails on an unmatched constraint, an unconstrained endpoint, a misplaced macro or an open supply |
| `make check-fanout` | fails if a datapath register drives more than 24 sinks after placement |
| `make check-floorplan` | holds the placed design to the floorplan targets (`check-floorplan-fault` shows it failing) |
| `make x-check` | four-state Icarus reset check on the synthesized netlist, with its failing counterpart |
| `make scan-sim` | scan shift simulation through all eight chains of the final netlist, with a fault run |
| `make trace-chains` | chain order traced from the final database, equal to the stitched order (`trace-chains-fault` shows it failing) |
| `make clock-report` | insertion delay, register spread (at most 0.40 ns at the slow corner, with the deliberately skewed registers listed apart with their reason) and SRAM clock lead per corner (`clock-report-fault` shows it failing) |
| `make clock-power` | clock tree power by kind of cell and by level from the last sign-off run, and the delay and balance buffers against 1,259 (`clock-power-fault` shows it failing) |
| `make utilization` | area and cell counts by kind, with at most 870 hold delay cells and 66,792 cells without spare, decap, tie and fill (`utilization-fault` shows it failing) |
| `make check-spares` | fails when a logic cell has no complete spare group within 150 um or a spare kind beyond 150 um, when a spare cell is missing, moved, resized, not fixed, or not tied within its group, or when decap covers under 40% of the free row area (`check-spares-fault` shows it failing) |
| `make decap-map` | decap capacitance in total and per 100 um tile beside the tile's switching power, from the last sign-off run, with a picture; fails on a tile above 0.1 mW without decap (`decap-map-fault` shows it failing) |
| `make lef-unchanged`, `pin-order-unchanged` | the LEF against the checksum of release 1.3's, and the pin order against `doc/pin_order.rst`, each with a fault run |
| `make cell-kinds` | cells and area by kind at every stage, from each stage's database |
| `make pictures` | the layout pictures of the final database (units, clock tree, spare groups and decap) |
| `make early` | `signoff run signoff/svc.toml --early build/svc/place/svc.odb` |

Set `NUM_CORES` (default 12, the count at which the releases were built) to pin the thread count;
another count gives other figures. A stage reruns only when the checksums of its inputs change.
`build/` may be a link to a cache folder.
