# Bomura-SVC

Bomura-SVC is the surround-view compositor of an automotive camera-hub SoC. It reads one lookup entry
per output pixel on a 128-bit AXI4-Stream, fetches the bilinear footprint of two cameras from a tile
cache of eight 256 x 32 two-port SRAMs filled over an AXI4 read master, filters, colour-corrects and
blends both sources, and sends one 10:10:10 RGB pixel per entry on a 32-bit AXI4-Stream. It is one hard
macro on IHP SG13G2 (level and top module `svc`), clocked at 148.5 MHz.

![Routed svc, run route-leaf](doc/images/svc_route.png)

The picture shows the routed design of run route-leaf: the two source streets between their bank rows,
the west column at the left and the east column at the right. The design is routed and repaired (run
eco-leaf-2, flow of commit f410aeb), and its full sign-off run ends SIGNOFF FAIL, so it is not signed
off. Every failing item stands in `signoff/pending` with its figure and cause. The largest are the
BIST nets, which each go from one register to all eight macros across the middle macro rows and break
the SRAM pins' slew limits, and 37 clock pins over 150 ps of slew. The project's own clock report
stops on its parasitic check on the final database, and is listed there too.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless stated, and come from the sign-off command's own
extraction and timing. Runs are listed in `runs/runs.rst`.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Clock 148.5 MHz (6.734 ns), setup uncertainty 0.2 ns, 5% OCV, slow corner | setup WNS -0.279 ns on 10 of 14,646 endpoints, TNS -1.68 ns | eco-leaf-2 | open |
| Hold uncertainty 50 ps, slow and fast corners | hold WNS -0.011 ns on 1 endpoint at the fast corner, met at slow and typical | eco-leaf-2 | open |
| Scan shift mode at 25 MHz | setup and hold met in mode `shift` except the same hold endpoint as `func`; scan shift simulation passes through all eight chains of the final netlist | eco-leaf-2 | open |
| Port budgets 2.7 ns (LUT, pixel, BIST, status), 3.4 ns (read master) | sdc, constrained and port skew checks pass | eco-leaf-2 | met |
| Outline 1.5:1, west to east, 53% starting utilization | core 2126.4 x 1417.5 um, 53.05% at the floorplan, 60.36% routed without fill | eco-leaf-2 | met |
| Pin edges (LUT and read master west, pixel east, BIST north) | floorplan check passes | eco-leaf-2 | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routing check passes with Metal5 as top signal layer and TopMetal2 as top supply layer | eco-leaf-2 | met |
| Static IR drop 3% per rail | 0.35% (4.2 mV), fed over the 57 TopMetal2 pin shapes of each rail | eco-leaf-2 | met |
| Hit latency at most 20 cycles, constant | 17 cycles in every run, spread 0 | eco-leaf-2 (bench on RTL) | met |
| Sustained run within 40,960 cycles | 38,745 cycles | eco-leaf-2 (bench on RTL) | met |
| No datapath register drives more than 24 sinks after placement | worst datapath register 21 sinks | grt-leaf placement | met |
| About 32,000 standard cells (estimate) | 51,892 cells at synthesis (49,268 logic cells), 65,641 routed without fill | eco-leaf-2 | over the estimate, see runs/ |
| Full scan and clock gating | 6,429 scan flops in eight chains of 803 or 804, 171 clock gates | eco-leaf-2 | met |
| Slew, capacitance and fanout limits | 88 pins over their slew limit (SRAM BIST pins), 11 over their capacitance limit | eco-leaf-2 | open |
| Clock pin slew at most 150 ps (typical) | 37 of 6,429 pins over, worst 664 ps | eco-leaf-2 | open |
| DRC and LVS, no waiver | 150 markers of one rule (NW.b1) along x = 1205.92 um; LVS passes | eco-leaf-2 | open |

Power on the sustained workload is 74.9 mW, of which 29.3 mW in the clock tree and 10.3 mW in the SRAMs (run eco-leaf-2). The gate-level bench passes on the
synthesized and the final netlist from three random starts and from all ones, and equivalence and
the RTL comparison of the final netlist pass.

## Verification

The test command is `make test`, that is `signoff run signoff/svc.toml --only
lock,design,bench,mutants,coverage`. All twelve bench runs pass, 29 of 30 mutants over all modules and
19 of 20 in control logic are caught (the two survivors change nothing at the ports,
`runs/mutants.rst`), and coverage reads 99.64% of lines and 98.84% of branches (run rtl-freeze). CI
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
| `make eco` | repair of the routed database on sign-off's parasitics, to `build/svc/final` |
| `make gds` | GDS of the final database |
| `make views` | hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC) with their checks |
| `make pin-order` | the west-edge pin order document from the database |
| `make signoff` | everything above, the full sign-off run and the project's own checks |
| `make place-checks` | fails on an unmatched constraint, an unconstrained endpoint, a misplaced macro or an open supply |
| `make check-fanout` | fails if a datapath register drives more than 24 sinks after placement |
| `make check-floorplan` | holds the placed design to the floorplan targets (`check-floorplan-fault` shows it failing) |
| `make x-check` | four-state Icarus reset check on the synthesized netlist, with its failing counterpart |
| `make scan-sim` | scan shift simulation through all eight chains of the final netlist, with a fault run |
| `make clock-report` | insertion delay, skew and SRAM clock lead per corner (`clock-report-fault` shows it failing) |
| `make utilization` | area and cell counts by kind (`utilization-fault` shows it failing) |
| `make early` | `signoff run signoff/svc.toml --early build/svc/place/svc.odb` |

Set `NUM_CORES` (default 8) to pin the thread count. A stage reruns only when the checksums of its
inputs change. `build/` may be a link to a cache folder.
