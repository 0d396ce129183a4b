# Bomura-SVC

Bomura-SVC is the surround-view compositor of an automotive camera-hub SoC. It reads one lookup entry
per output pixel on a 128-bit AXI4-Stream, fetches the bilinear footprint of two cameras from a tile
cache of eight 256 x 32 two-port SRAMs filled over an AXI4 read master, filters, colour-corrects and
blends both sources, and sends one 10:10:10 RGB pixel per entry on a 32-bit AXI4-Stream. It is one hard
macro on IHP SG13G2 (level and top module `svc`), clocked at 148.5 MHz.

![Run rounds: cells by unit, macros and the clock trunk](doc/images/svc_units.png)

The picture (drawn by `flow/picture_layout.py`, `make pictures`) shows the final layout of run rounds:
the eight banks in two pairs of rows, the two source streets between them, the west column at the left
and the east column at the right, the standard cells coloured by unit and the clock trunk in black.
`doc/images/svc_clock.png` shows the clock tree alone.

**The design is signed off, and release 1.0 (commit 680f6dd) is the release.** Run rounds (`make
signoff NUM_CORES=12 SIGNOFF_ARGS=--record` at commit 3395ccf, rebuilt from the repair of the routed
database) ends SIGNOFF PASS for `svc`, and every project check passes. `signoff run
signoff/svc.toml --release` on the same database also ends SIGNOFF PASS (30 checks,
`runs/release_1_0.rst`). Setup is met by 0.001 ns at the slow corner, on the clock gating check of a
copied `u_sideband_hweights` gate, so the block holds no setup margin beyond the specification's
uncertainty. `runs/signoff.csv` holds the figures of run rounds.

### Release 1.1 candidate

`CLOCK_TREE=sized` builds a clock tree whose buffers are sized by their load, with the clock gating
checks aimed higher in the last repair round (`runs/clock_power.rst`). Run clean-1.1, `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 8b7fe0b (branch `release-1.1`, where `sized` is
the default; its flow is that of the current commit with `CLOCK_TREE=sized`), ended SIGNOFF PASS for `svc` (28 checks; the lock check had nothing to judge outside the project's folder), and of the project's checks all pass except the clock report, which fails on the register spread.
It meets the two aims of the release, and misses three bounds that it was to keep from release 1.0,
so release 1.0 stays the release and the default stays `trunk` (`runs/release_1_1.rst`):

| Release 1.1 target | Release 1.0 (rounds) | Candidate (clean-1.1) | State |
|---|---|---|---|
| Clock tree power at most 27.5 mW (typical corner, sustained workload) | 36.7 mW | 19.1 mW | met |
| Total power at most 73 mW | 81.7 mW | 64.1 mW | met |
| Every clock gating check at +0.05 ns or more (`func`), setup WNS at least 0 and TNS 0 in both modes | +0.001 ns | +0.219 ns, worst endpoint a gating check | met |
| Register spread at most 0.40 ns at the slow corner, skewed registers apart | 0.364 ns | 0.455 ns (2.280 to 2.734 ns), five skewed registers apart | missed |
| Hold delay cells at most 870 | 870 | 1,185 | missed |
| Cells without fill at most 66,792 | 66,792 | 67,342 | missed |
| SIGNOFF PASS, hold, electrical, DRC, LVS, antenna, IR drop, ports, same die and pins | met | met: run clean-1.1 ends SIGNOFF PASS, and the release run on its database passes 29 checks and fails only the record check against release 1.0's figures | met |

The three misses stand in `signoff/pending` under the candidate's name. Each was tried at most once:
a recovery of delay cells with hold slack to spare, judged at global route, left 985 of its 1,154
delay cells there.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless stated, and come from the sign-off command's own
extraction and timing in run rounds at commit 3395ccf, except where another run is named. Run rounds
rebuilt the repair of the routed database and everything after it; its floorplan, placement, clock
tree and routing stages are those of run trunk. Runs are listed in `runs/runs.rst`.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Clock 148.5 MHz (6.734 ns), setup uncertainty 0.2 ns, 5% OCV, slow corner | setup WNS +0.001 ns, TNS 0, on a clock gating check of a copied gate; typical and fast corners met | rounds | met, without margin |
| Hold uncertainty 50 ps, slow and fast corners | +0.067 ns at the slow corner, +0.056 ns at the fast corner | rounds | met |
| Scan shift mode at 25 MHz | setup met in mode `shift` (+26.3 ns), hold as in `func`; scan shift simulation passes through all eight chains of the final netlist | rounds | met |
| Port budgets 2.7 ns (LUT, pixel, BIST, status), 3.4 ns (read master) | sdc, constrained and port skew checks pass, port registers within 0.134 ns of the mean clock arrival | rounds | met |
| Outline 1.5:1, die at most 3,100,000 um2 | die 2146.56 x 1440.18 um (3,091,433 um2), 61.4% utilization without fill | rounds | met |
| Pin edges (LUT and read master west, pixel east, BIST north) | floorplan check passes | rounds | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routing check passes, no net above Metal5 or TopMetal2 | rounds | met |
| Static IR drop 3% per rail | 0.225% (2.70 mV) on VDD, 0.154% (1.85 mV) on VSS, fed over the 57 TopMetal2 pin shapes of each rail (estimate, SRAM abstract) | rounds | met |
| Hit latency at most 20 cycles, constant | 17 cycles in every run, spread 0 | rounds (bench on RTL) | met |
| Sustained run within 40,960 cycles | 38,745 cycles | rounds (bench on RTL) | met |
| No datapath register drives more than 24 sinks after placement | check-fanout passes | rounds | met |
| About 32,000 standard cells (estimate) | 51,892 cells at synthesis (49,268 logic cells), 66,792 in the final database without fill | rounds | over the estimate, `runs/cell_kinds.rst` |
| Full scan and clock gating | 6,429 scan flops in eight chains, 171 clock gates, copied to 562 | rounds | met |
| Clock: register spread at most 0.40 ns routed, slow corner, registers with deliberate skew listed apart (project target) | 2.149 to 2.513 ns (0.364 ns) without the three registers that get useful skew, which reach 2.666 ns; fast: 0.260 ns with them | rounds, `make clock-report` | met without the deliberate skew; the report now lists such registers apart and fails on one without a recorded reason, which run rounds did not record |
| Clock pin slew at most 150 ps (typical) | worst 58.0 ps | rounds | met |
| Slew, capacitance and fanout limits | no pin over a limit at any corner, in both modes | rounds | met |
| DRC and LVS, no waiver | 0 DRC markers, LVS passes, antenna passes (the release run ran 590 KLayout rules, without the kit's extra rules and without density, as sign-off notes) | rounds, release | met |

Power on the sustained workload is 81.7 mW, of which 36.7 mW in the clock tree and 10.2 mW in the
SRAMs (run rounds, typical corner, estimate on the SRAM's typical view). The gate-level bench passes on the synthesized and the final netlist from three random starts
and from all ones, and equivalence and the RTL comparison of the final netlist pass.

### Closed and open

Closed in run rounds, against run trunk: setup (-1.114 ns on 59 endpoints to +0.001 ns), hold
(-0.034 to +0.056 ns at the fast corner), and every slew and capacitance miss (22 pins to 0),
SRAM enable pins and long scan nets included. The repair of the routed database now runs in four
rounds, each on the parasitics that sign-off extracts from its input, so that only the nets a round
changes carry estimates; the last round re-reads them between its sizing passes and gives three
registers of the blend product useful skew (`runs/hybrid_eco.rst`). Closed in run trunk, against run
street: the clock structure (spread 1.717 to 0.386 ns), the SRAM DOUT capacitance and DRC.

Open, with reasons: the setup slack of +0.001 ns sits on the enable of a copied clock gate that
crosses the die (finding K3 of the Bomura-SVC Design Review), so any change of the routed database
can reopen it; and the useful skew puts three registers 0.13 to 0.15 ns past the project's clock
spread target. No item of `signoff/pending` is left.

## Verification

The test command is `make test`, that is `signoff run signoff/svc.toml --only
lock,design,bench,mutants,coverage`. All twelve bench runs pass, 29 of 30 mutants over all modules and
19 of 20 in control logic are caught (the two survivors change nothing at the ports,
`runs/mutants.rst`), and coverage reads 100% of lines and 100% of branches (release run of release 1.0). CI
(`.ci/run`) also runs the flow through placement with its checks, the early sign-off, the four-state
reset check, the floorplan check with its fault run and the fanout check.

The RTL is frozen at commit fe33e9f (`runs/rtl_freeze.rst`). From then on an RTL change needs a reason
from a report, a review or a failing test.

`make signoff` rebuilds every stage whose inputs changed, up to the repaired routed database, its GDS
and the hand-off views, then runs `signoff run signoff/svc.toml` in full and the project's own checks:
the scan shift simulation through all eight chains, the four-state reset check, the register fanout,
the floorplan check, the clock report and the utilization, each with its fault run. Open items stand in
`signoff/pending`.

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
| `make place` | global and detailed placement with repair and reports |
| `make stitch`, `cts`, `global-route`, `route` | scan chains, clock tree, global and detailed routing |
| `make eco` | four rounds of repair of the routed database, each on the parasitics that sign-off extracts from its input, to `build/svc/eco1`, `eco2`, `eco3` and `final` |
| `make gds` | GDS of the final database |
| `make views` | hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC) with their checks |
| `make pin-order` | the west-edge pin order document from the database |
| `make signoff` | everything above, the full sign-off run and the project's own checks |
| `make place-checks` | fails on an unmatched constraint, an unconstrained endpoint, a misplaced macro or an open supply |
| `make check-fanout` | fails if a datapath register drives more than 24 sinks after placement |
| `make check-floorplan` | holds the placed design to the floorplan targets (`check-floorplan-fault` shows it failing) |
| `make x-check` | four-state Icarus reset check on the synthesized netlist, with its failing counterpart |
| `make scan-sim` | scan shift simulation through all eight chains of the final netlist, with a fault run |
| `make clock-report` | insertion delay, register spread (at most 0.40 ns at the slow corner, with the deliberately skewed registers listed apart with their reason) and SRAM clock lead per corner (`clock-report-fault` shows it failing) |
| `make utilization` | area and cell counts by kind (`utilization-fault` shows it failing) |
| `make cell-kinds` | cells and area by kind at every stage, from each stage's database |
| `make clock-power` | clock tree power by kind of cell and by level, from the last sign-off run's power of each instance |
| `make pictures` | the layout pictures of the final database (units and clock tree) |
| `make early` | `signoff run signoff/svc.toml --early build/svc/place/svc.odb` |

Set `NUM_CORES` (default 12, the count at which the releases were built) to pin the thread count;
another count gives other figures. `CLOCK_TREE` selects the clock tree, `trunk` (default, release
1.0's tree) or `sized` (the release 1.1 candidate). A stage reruns only when the checksums of its
inputs change. `build/` may be a link to a cache folder.
