# Bomura-SVC

Bomura-SVC is the surround-view compositor of an automotive camera-hub SoC. It reads one lookup entry
per output pixel on a 128-bit AXI4-Stream, fetches the bilinear footprint of two cameras from a tile
cache of eight 256 x 32 two-port SRAMs filled over an AXI4 read master, filters, colour-corrects and
blends both sources, and sends one 10:10:10 RGB pixel per entry on a 32-bit AXI4-Stream. It is one hard
macro on IHP SG13G2 (level and top module `svc`), clocked at 148.5 MHz.

![Routed and repaired svc, run street](doc/images/svc_final.png)

The picture (drawn by `flow/picture.py`) shows the routed and repaired design of run street: the two
source streets between their bank rows, the west column at the left and the east column at the right.
Its full `make signoff` run ends SIGNOFF FAIL, so the design is not signed off. Setup misses by
0.18 ns on two endpoints, 12 SRAM input pins are over their slew limit and 14 SRAM outputs over their
capacitance limit, six clock pins are over 150 ps of slew, and the DRC finds 150 markers of one well
rule beside the east macros. Every miss stands in `signoff/pending` with its figure and cause, and
the project's own checks all pass.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless stated, and come from the sign-off command's own
extraction and timing. Runs are listed in `runs/runs.rst`.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Clock 148.5 MHz (6.734 ns), setup uncertainty 0.2 ns, 5% OCV, slow corner | setup WNS -0.180 ns on 2 of 14,645 endpoints, TNS -0.26 ns | street | open |
| Hold uncertainty 50 ps, slow and fast corners | hold WNS +0.006 ns at the fast corner, +0.075 ns at the slow corner | street | met |
| Scan shift mode at 25 MHz | setup and hold met in mode `shift`; scan shift simulation passes through all eight chains of the final netlist | street | met |
| Port budgets 2.7 ns (LUT, pixel, BIST, status), 3.4 ns (read master) | sdc, constrained and port skew checks pass, port registers within 0.34 ns of the mean clock arrival | street | met |
| Outline 1.5:1, west to east, 53% starting utilization | core 2126.4 x 1417.5 um, 53.05% at the floorplan, 60.20% routed without fill | street | met |
| Pin edges (LUT and read master west, pixel east, BIST north) | floorplan check passes | street | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routing check passes with Metal5 as top signal layer and TopMetal2 as top supply layer | street | met |
| Static IR drop 3% per rail | 0.24% (2.84 mV), fed over the 57 TopMetal2 pin shapes of each rail | street | met |
| Hit latency at most 20 cycles, constant | 17 cycles in every run, spread 0 | street (bench on RTL) | met |
| Sustained run within 40,960 cycles | 38,745 cycles | street (bench on RTL) | met |
| No datapath register drives more than 24 sinks after placement | worst datapath register 21 sinks | street placement | met |
| About 32,000 standard cells (estimate) | 51,892 cells at synthesis (49,268 logic cells), 64,896 routed without fill | street | over the estimate, see runs/ |
| Full scan and clock gating | 6,429 scan flops in eight chains of 803 or 804, 171 clock gates | street | met |
| Slew, capacitance and fanout limits | 12 SRAM input pins over their slew limit, 14 SRAM outputs over their capacitance limit | street | open |
| Clock pin slew at most 150 ps (typical) | 6 of 6,429 pins over, worst 198 ps | street | open |
| DRC and LVS, no waiver | 150 markers of NW.b1 beside the east macros; LVS passes | street | open |

Power on the sustained workload is 74.7 mW, of which 29.2 mW in the clock tree and 10.2 mW in the
SRAMs (run street). The gate-level bench passes on the synthesized and the final netlist from three
random starts and from all ones, and equivalence and the RTL comparison of the final netlist pass.
Run street is `make signoff NUM_CORES=7` at commit bcee93e with the sizing-only ECO stage that followed it,
rebuilt from placement. `make signoff` from a clean clone of commit 80b572a (run clean-80b572a,
`NUM_CORES=8`) rebuilt every stage and reproduced run eco-leaf-2 figure for figure
(`runs/street_split.rst`).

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
