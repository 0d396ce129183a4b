# Bomura-SVC

Bomura-SVC is the surround-view compositor of an automotive camera-hub SoC. It reads one lookup entry
per output pixel on a 128-bit AXI4-Stream, fetches the bilinear footprint of two cameras from a tile
cache of eight 256 x 32 two-port SRAMs filled over an AXI4 read master, filters, colour-corrects and
blends both sources, and sends one 10:10:10 RGB pixel per entry on a 32-bit AXI4-Stream. It is one hard
macro on IHP SG13G2 (level and top module `svc`), clocked at 148.5 MHz.

![Placed svc, TILE_SLOTS = 8, run place-fanout](doc/images/svc_place.png)

The picture shows the placed design of run place-fanout: the two source streets between their bank rows,
the west column at the left and the east column at the right. The design is not signed off. CI takes
it through placement. Scan stitching, the clock tree and global routing have been run outside CI
(runs cts-5 and grt-3); detailed routing, GDS, the hand-off views and the full sign-off run have not.

## Targets

Figures at the slow corner (1.08 V, 125 C) unless stated. Runs are listed in `runs/runs.rst`.

| Target (the specification's) | Measured | Run, commit | State |
|---|---|---|---|
| Clock 148.5 MHz (6.734 ns), setup uncertainty 0.2 ns, 5% OCV | WNS 0.00 ns, TNS 0.00 ns at placement, ideal clocks | place-fanout, fe33e9f | open: no clock tree yet |
| Hold uncertainty 50 ps, slow and fast | worst hold -0.66 ns at placement (SRAM inputs), not repaired | place-fanout, fe33e9f | open: hold waits for the tree |
| Scan shift mode at 25 MHz | constraints pass the early sign-off; not timed in the flow | place-8, 43e9c29 | open |
| Port budgets 2.7 ns (LUT, pixel, BIST, status), 3.4 ns (read master) | constrained; sdc and constrained checks of the early sign-off pass | place-8, 43e9c29 | open: not timed after the tree |
| Outline 1.5:1, west to east, 53% starting utilization | core 2126.4 x 1417.5 um, 53.05% | place-fanout, fe33e9f | met at floorplan |
| Pin edges (LUT and read master west, pixel east, BIST north) | floorplan check passes | place-fanout, fe33e9f | met at placement |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | signals Metal2 to Metal5 with Metal1 rails; grid as specified | place-8, 43e9c29 | met at placement |
| Static IR drop 3% per rail | not measured | | open |
| Hit latency at most 20 cycles, constant | 17 cycles in every run that measures it, spread 0 | bench, 13fff87 | met on RTL |
| Sustained run within 40,960 cycles | 38,745 cycles | bench run test=sustained_workload, 13fff87 | met on RTL |
| No datapath register drives more than 24 sinks after placement | worst datapath register 21 sinks (`scripts/check_fanout.tcl`) | place-fanout, fe33e9f | met at placement |
| About 32,000 standard cells (estimate) | 49,835 cells at the first synthesis (TILE_SLOTS = 8) | synthesis-slots | over the estimate, see runs/ |
| Full scan and clock gating | 6,429 flops replaced by scan flops, 171 clock gates; chains not stitched | place-fanout, fe33e9f | open |

The test command (`make test`, that is `signoff run signoff/svc.toml --only lock,design,bench,mutants`)
passes at 13fff87: all twelve bench runs end BENCH PASS, and 29 of 30 mutants over all modules and 19
of 20 in control logic are caught. The two survivors change nothing at the ports (`runs/mutants.rst`).
Coverage reads 99.63% of lines and 98.80% of branches at ceb44bf. CI (`.ci/run`) also runs the flow
through placement with its checks, the early sign-off, the four-state reset check, the floorplan check
and the fanout check; from a clean checkout of 1265126 it took 6 minutes 13 seconds on 6 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model package |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | floorplan check and its fault demonstration |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout, `jq`, and the
IHP SG13G2 PDK at `$PDK_ROOT`. `.ci/run` installs `jq` when it is missing.

## Make targets

| Target | Does |
|---|---|
| `make test` | the test command: `signoff run signoff/svc.toml --only lock,design,bench,mutants` |
| `make bench` | lock, design and bench checks only |
| `make synth` | ORFS synthesis to `build/svc/synth/svc.v` |
| `make floorplan` | outline, macros, pins, scan replacement and power grid |
| `make place` | global and detailed placement with repair and reports |
| `make place-checks` | fails on an unmatched constraint, an unconstrained endpoint, a misplaced macro or an open supply |
| `make check-fanout` | fails if a datapath register drives more than 24 sinks after placement |
| `make x-check` | four-state Icarus reset check on the synthesized netlist, with its failing counterpart |
| `make early` | `signoff run signoff/svc.toml --early build/svc/place/svc.odb` |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make check-floorplan-fault` | shows that check rejecting a bank turned the wrong way |

Set `NUM_CORES` (default 8) to pin the thread count. A stage reruns only when the checksums of its
inputs change. `build/` may be a link to a cache folder.
