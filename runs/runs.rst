====
Runs
====

Each row is one run of the flow or the bench that decided something. WNS and TNS are at the slow
corner and hold at the fast corner in mode ``func``, with ideal clocks up to placement and the built
tree after it, scan flops, clock gates, 5% derates and the specification's uncertainty. Up to global
route they are the flow's own estimates; from detailed routing on they are the sign-off command's,
on its own extraction, except where a figure is marked (flow), the flow's own extraction, or (before
repair), the ECO stage's timing on sign-off's parasitics before it repairs. The DRC column gives the
router's markers, or the KLayout deck's where a full sign-off ran. Area is the design area that
OpenROAD reports, with the eight macros (770,133 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - TILE_SLOTS
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - mutants
     - ceb44bf
     - 8
     - RTL bench
     -
     -
     -
     -
     -
     -
     - `Mutants and coverage`_
   * - synthesis-slots
     - before d538cc7
     - 8, 16, 32
     - synthesis
     -
     -
     -
     -
     -
     - see record
     - `Synthesis at each TILE_SLOTS setting`_
   * - place-first
     - before d538cc7
     - 16
     - placement
     - -2.40
     - -109.27
     - -0.71
     - not run
     - not run
     - 1,675,127
     - `First placement`_
   * - place-16
     - d538cc7
     - 16
     - placement
     - -0.08
     - -0.10
     - -0.69
     - not run
     - not run
     - 1,673,485
     - `First placement`_
   * - place-checks
     - d538cc7
     - 16
     - placement checks
     - -0.08
     - -0.10
     - -0.69
     - not run
     - not run
     - 1,673,485
     - `Open supplies after repair`_
   * - place-8
     - 43e9c29
     - 8
     - placement
     - -0.09
     - -0.84
     - -0.68
     - not run
     - not run
     - 1,634,435
     - `Placement at 8 slots`_
   * - place-fanout
     - fe33e9f
     - 8
     - placement
     - 0.00
     - 0.00
     - -0.66
     - not run
     - not run
     - 1,641,783
     - `Register fanout at placement`_
   * - cts-5
     - 13fff87
     - 8
     - clock tree
     - 0.00
     - 0.00
     - 0.05
     - not run
     - not run
     - 1,765,001
     - `Scan, clock tree and global route`_
   * - grt-3
     - 13fff87
     - 8
     - global route
     - -1.64
     - -59.28
     - -0.43
     - 0
     - not run
     - 1,817,361
     - `Scan, clock tree and global route`_
   * - grt-clock
     - a90a845
     - 8
     - global route
     - -1.45
     - -26.91
     - -0.45
     - 0
     - not run
     - 1,823,991
     - `Global route closed by clock layers and register placement`_
   * - grt-blend
     - d5b62c5
     - 8
     - global route
     - -0.02
     - -0.03
     - -0.11
     - 0
     - not run
     - 1,810,976
     - `Global route closed by clock layers and register placement`_
   * - route-blend
     - d5b62c5
     - 8
     - detailed route
     - -0.69
     - -16.82
     - -0.26
     - 0
     - 0 router
     - 1,811,700
     - `Detailed routing, repair and the first full sign-off`_
   * - grt-leaf
     - dd9f144
     - 8
     - global route
     - -0.03
     - -0.05
     - 0.03
     - 0
     - not run
     - 1,811,363
     - `Detailed routing, repair and the first full sign-off`_
   * - route-leaf
     - dd9f144
     - 8
     - detailed route
     - -0.86
     - -8.01
     - -0.24
     - 0
     - 0 router
     - 1,812,000
     - `Detailed routing, repair and the first full sign-off`_
   * - eco-leaf
     - dd9f144
     - 8
     - ECO and sign-off
     - -8.50
     - -51.81
     - -0.05
     - 0
     - NW.b1 150
     - 1,819,504
     - `Detailed routing, repair and the first full sign-off`_
   * - eco-leaf-2
     - f410aeb
     - 8
     - ECO and sign-off
     - -0.28
     - -1.68
     - -0.011
     - 0
     - NW.b1 150
     - 1,820,667
     - `Detailed routing, repair and the first full sign-off`_

   * - clean-80b572a
     - 80b572a
     - 8
     - make signoff from a clean clone
     - -0.28
     - -1.68
     - -0.011
     - 0
     - NW.b1 150
     - 1,820,667
     - `Clean rebuild, and BIST nets and clock leaves by street`_
   * - grt-street
     - bd709d9 (before the second pass)
     - 8
     - global route
     - -0.02
     - -0.04
     - -0.05
     - 0
     - not run
     - 1,806,016
     - `Clean rebuild, and BIST nets and clock leaves by street`_
   * - grt-street-2
     - bd709d9
     - 8
     - global route
     - -0.02
     - -0.05
     - 0.00
     - 0
     - not run
     - 1,806,613
     - `Clean rebuild, and BIST nets and clock leaves by street`_
   * - route-street
     - bd709d9
     - 8
     - detailed route, sign-off parasitics failed
     - -0.24 (flow)
     - -0.74 (flow)
     - -0.24 (flow)
     - 0
     - 0 router
     - 1,807,288
     - `Clean rebuild, and BIST nets and clock leaves by street`_
   * - eco-street
     - bcee93e
     - 8
     - ECO stopped (RSZ-0074)
     - -0.57 (before repair)
     - -4.44 (before repair)
     - -0.16 (before repair)
     - 0
     - 0 router
     - 1,807,288
     - `Clean rebuild, and BIST nets and clock leaves by street`_
   * - eco-street-2
     - bcee93e
     - 8
     - ECO crashed (stitchTrees)
     - -0.57 (before repair)
     - -4.44 (before repair)
     - -0.16 (before repair)
     - 0
     - 0 router
     - 1,807,288
     - `Clean rebuild, and BIST nets and clock leaves by street`_
   * - street
     - bcee93e, ECO of this record
     - 8
     - make signoff
     - -0.18
     - -0.26
     - 0.006
     - 0
     - NW.b1 150
     - 1,814,523
     - `Clean rebuild, and BIST nets and clock leaves by street`_
   * - cts-roots-8
     - fe33e9f, trunk with 8 roots
     - 8
     - clock tree
     - 0.00 (flow)
     -
     - 0.05 (flow)
     - not run
     - not run
     -
     - `Clock trunk and balanced leaves`_
   * - cts-roots-4
     - fe33e9f, trunk with 4 roots
     - 8
     - global route
     - -0.25
     - -2.18
     - 0.03
     - 0
     - not run
     - 1,841,828
     - `Clock trunk and balanced leaves`_
   * - eco-trial
     - bcee93e route, ECO with buffering
     - 8
     - ECO stage
     - -0.78 (flow)
     - -2.86 (flow)
     - -0.02 (flow)
     - 0
     - 0 router
     - 1,815,280
     - `ECO stage with buffering`_
   * - trunk-grt
     - a4c4a5d
     - 8
     - global route
     - -0.10
     - -0.81
     - 0.05
     - 0
     - not run
     - 1,846,569
     - `Clock trunk and balanced leaves`_
   * - trunk-eco-1
     - ECO on sign-off's SPEF alone
     - 8
     - ECO stage
     - -3.97 (flow)
     - -41.60 (flow)
     - 0.03 (flow)
     - 0
     - 0 router
     - 1,849,407
     - `ECO stage with buffering`_
   * - trunk-eco-2
     - ECO on global route parasitics
     - 8
     - stopped, RSZ-0074
     -
     -
     -
     -
     -
     -
     - `ECO stage with buffering`_
   * - trunk
     - a4c4a5d
     - 8
     - make signoff
     - -1.114
     - -16.17
     - -0.034
     - 0
     - 0
     - 1,848,115
     - `Setup on the trunk`_
   * - reset-cases
     - fe33e9f
     - 8
     - RTL bench, gatesim, mutants
     -
     -
     -
     -
     -
     -
     - `Mutants and coverage`_
   * - views-street
     - 14cf765, final database of run street
     - 8
     - make views
     -
     -
     -
     -
     -
     -
     - see the Bomura-SVC Integration Notes
   * - trunk-eco-4
     - trunk final, second ECO round (trial)
     - 8
     - ECO stage, partial sign-off
     - -0.401
     - -5.50
     - met
     - 0
     - not run
     - 1,849,302
     - `ECO stage with buffering`_
   * - hybrid-1
     - trunk routed database, first ECO round on hybrid parasitics
     - 8
     - ECO stage, partial sign-off
     - -1.595
     - -15.44
     - met
     - 0
     - not run
     - not reported
     - `ECO rounds on sign-off's parasitics`_
   * - h2
     - trunk routed database, two ECO rounds on hybrid parasitics
     - 8
     - ECO stage, partial sign-off
     - -0.397
     - -1.60
     - met
     - 0
     - not run
     - 1,851,584 (flow)
     - `ECO rounds on sign-off's parasitics`_
   * - h3
     - 16e9df9, trunk routed database, three ECO rounds
     - 8
     - ECO stage, partial sign-off
     - -0.228
     - -0.37
     - met
     - 0
     - not run
     - 1,851,635 (flow)
     - `ECO rounds on sign-off's parasitics`_
   * - h4
     - h3 plus a fourth round that sizes on re-read parasitics
     - 8
     - ECO stage, partial sign-off
     - -0.150
     - -0.21
     - met
     - 0
     - not run
     - 1,851,720 (flow)
     - `ECO rounds on sign-off's parasitics`_
   * - h5
     - h4 with buffering in the re-read passes
     - 8
     - ECO stage, stopped in detailed route
     - -0.289 (flow, re-read)
     -
     -
     - 0
     - not run
     -
     - `ECO rounds on sign-off's parasitics`_
   * - h6
     - h4 with useful skew at two blend registers
     - 8
     - ECO stage, partial sign-off
     - +0.008
     - 0
     - met
     - 0
     - not run
     - not reported
     - `ECO rounds on sign-off's parasitics`_
   * - h7
     - h6 with skew at three blend registers
     - 8
     - ECO stage, partial sign-off
     - -0.002
     - -0.002
     - met
     - 0
     - not run
     - not reported
     - `ECO rounds on sign-off's parasitics`_
   * - h8
     - 3395ccf, four ECO rounds
     - 8
     - ECO stage, partial sign-off
     - +0.001
     - 0
     - met
     - 0
     - not run
     - not reported
     - `ECO rounds on sign-off's parasitics`_
   * - rounds
     - 3395ccf
     - 8
     - make signoff, SIGNOFF PASS
     - +0.001
     - 0
     - +0.056
     - 0
     - 0
     - 1,851,885
     - `ECO rounds on sign-off's parasitics`_
   * - release-1.0
     - 3395ccf, final database of run rounds
     - 8
     - signoff --release, SIGNOFF PASS
     - +0.001
     - 0
     - +0.056
     - 0
     - 0
     - 1,851,885
     - `Release 1.0`_
   * - sized-b
     - fe33e9f, sized tree at 0.10 ns with resized SRAM tap drivers, trial at 4 threads
     - 8
     - clock tree
     - 0.00 (flow)
     - 0.00 (flow)
     - 0.05 (flow)
     - not run
     - not run
     - 1,739,783
     - `Clock tree power`_
   * - sized-c
     - fe33e9f, sized tree at 0.08 ns with resized SRAM tap drivers, trial at 4 threads
     - 8
     - clock tree
     - 0.00 (flow)
     - 0.00 (flow)
     - 0.05 (flow)
     - not run
     - not run
     - 1,746,407
     - `Clock tree power`_
   * - sized-d
     - fe33e9f, sized tree at 0.06 ns with resized SRAM tap drivers, trial at 4 threads
     - 8
     - clock tree
     - 0.00 (flow)
     - 0.00 (flow)
     - 0.04 (flow)
     - not run
     - not run
     - 1,755,566
     - `Clock tree power`_
   * - sized
     - e4d8232, ``CLOCK_TREE=sized``, from the clock tree stage
     - 8
     - make signoff, SIGNOFF FAIL (antenna)
     - +0.219
     - 0
     - +0.060
     - 0
     - 0
     - 1,794,757
     - `Clock tree power`_
   * - clean-1.1
     - 8b7fe0b, clean checkout, empty build
     - 8
     - make signoff, SIGNOFF PASS, clock-report FAIL
     - +0.219
     - 0
     - +0.061
     - 0
     - 0
     - 1,794,774
     - `Release 1.1`_
   * - release-1.1
     - 8b7fe0b, final database of run clean-1.1
     - 8
     - signoff --release, SIGNOFF FAIL (record)
     - +0.219
     - 0
     - +0.061
     - 0
     - 0
     - 1,794,774
     - `Release 1.1`_
   * - balance-1
     - 6849191, route database of run clean-1.1, first repair round, trial at 3 threads
     - 8
     - first repair round, stopped by GRT-0703 at the first buffer removal
     - -0.53 (before repair)
     - -7.52 (before repair)
     - -0.06 (before repair)
     -
     -
     -
     - `Release 1.1`_
   * - clean-1.1b
     - 03c8b9b, clean checkout, empty build
     - 8
     - make signoff, SIGNOFF PASS, every project check passes
     - +0.170
     - 0
     - +0.060
     - 0
     - 0
     - 1,784,588
     - `Release 1.1`_
   * - release-1.1b
     - 03c8b9b, final database of run clean-1.1b
     - 8
     - signoff --release, SIGNOFF PASS
     - +0.170
     - 0
     - +0.060
     - 0
     - 0
     - 1,784,588
     - `Release 1.1`_
   * - spare-logic
     - d3f369e, final database of run clean-1.1b with 118 spare groups added, cells overlapping
     - 8
     - signoff --only structure, equiv, crossings, clocks, constrained: all pass
     -
     -
     -
     -
     -
     -
     - `Release 1.2`_
   * - spares-1
     - ced154f with SPARES=yes, trial at 8 threads, 118 groups of 13 cells, 25 um from the pin keep-outs
     - 8
     - global route
     - -0.10
     - -0.51
     - +0.01
     - 0
     -
     - 1,815,209
     - `Release 1.2`_
   * - clean-1.2-first
     - 5d01444, clean checkout, empty build
     - 8
     - route stage, stopped by DPL-0033 at the fill step (85,380 overlaps); global route figures
     - -0.11
     - -0.71
     - -0.11
     - 0
     - 0
     - 1,808,313
     - `Release 1.2`_
   * - clean-1.2
     - a54f0ab, clean checkout, empty build; views, sign-off and project checks again at aa317d5 after the view check stopped
     - 8
     - make signoff, SIGNOFF PASS, every project check passes but clock-report (spread 0.419 ns)
     - +0.288
     - 0
     - +0.062
     - 0
     - 0
     - 1,811,016
     - `Release 1.2`_
   * - clean-1.2b
     - a8e2508, make signoff in a copy of the folder of run clean-1.2, last repair round rebuilt
     - 8
     - make signoff, SIGNOFF PASS, every project check passes but decap-map (path, fixed in 7e0a2f8)
     - +0.277
     - 0
     - +0.060
     - 0
     - 0
     - 1,812,168
     - `Release 1.2`_
   * - release-1.2b
     - a8e2508, final database of run clean-1.2b, in its folder
     - 8
     - signoff --release, SIGNOFF PASS (29 checks, record included)
     - +0.277
     - 0
     - +0.060
     - 0
     - 0
     - 1,812,168
     - `Release 1.2`_
   * - clean-1.2c
     - 2e2a3b7, clean checkout, empty build, 12 threads (the release)
     - 8
     - make signoff, SIGNOFF PASS, every project check passes
     - +0.277
     - 0
     - +0.060
     - 0
     - 0
     - 1,812,168
     - `Release 1.2`_
   * - release-1.2c
     - 2e2a3b7, final database of run clean-1.2c, in its folder
     - 8
     - signoff --release, SIGNOFF PASS (29 checks, record included)
     - +0.277
     - 0
     - +0.060
     - 0
     - 0
     - 1,812,168
     - `Release 1.2`_
   * - eco-grt
     - release 1.2 RTL and final database of run clean-1.2c, patched RTL of the change
     - 8
     - metal fix through incremental global route, unrouted; structure, crossings, equiv, rtl, frozen pass
     - (not timed)
     - 
     - 
     - 0
     - 
     - 
     - `Release 1.3`_
   * - eco-1
     - 2cca2e3 before commit, final database of run clean-1.2c, 12 threads
     - 8
     - make metal-fix (8 min 9 s), signoff svc_eco.toml: 31 checks pass, record has no row
     - +0.277
     - 0
     - +0.060
     - 0
     - 0
     - 1,812,168
     - `Release 1.3`_
   * - clean-1.3a
     - 2cca2e3, clean checkout, release 1.2 stages of run clean-1.2c reused, 12 threads
     - 8
     - make signoff: svc PASS; svc-eco FAIL (size, equiv, gatesim: no resynthesized netlist built); x-check FAIL
     - +0.277
     - 0
     - +0.060
     - 0
     - 0
     - 1,812,168
     - `Release 1.3`_
   * - clean-1.3b
     - 16f2774, clean checkout, release 1.2 stages of run clean-1.2c reused, 12 threads (the release)
     - 8
     - make signoff, SIGNOFF PASS for svc and svc-eco, every project check passes
     - +0.277
     - 0
     - +0.060
     - 0
     - 0
     - 1,812,168
     - `Release 1.3`_
   * - release-1.3
     - 16f2774, fixed database of run clean-1.3b, in its folder
     - 8
     - signoff svc_eco.toml --release, SIGNOFF PASS (31 checks, record included)
     - +0.277
     - 0
     - +0.060
     - 0
     - 0
     - 1,812,168
     - `Release 1.3`_
   * - clean-1.3
     - 2cca2e3, clean checkout, empty build, 12 threads, lowest priority
     - 8
     - through the fix and its views when recorded; every database equal to clean-1.2c's and clean-1.3b's byte for byte; sign-off not run
     - 
     - 
     - 
     - 0
     - 
     - 
     - `Release 1.3`_
   * - front-1.4
     - 7fe101b
     - 8
     - signoff --only lock,design,bench,mutants,coverage: 5 checks pass
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.4`_
   * - tree-1.4a
     - 4c00a4f before commit, working checkout, empty build, 12 threads
     - 8
     - tree stage with the chain ends sized as they went in: 1,234 delay buffers
     - 0.00 (flow)
     - 0
     - +0.06 (flow)
     - 
     - 
     - 1,785,673
     - `Release 1.4`_
   * - tree-1.4b
     - the tree stage of tree-1.4a without the end sizing, own folder, 4 threads
     - 8
     - tree stage: 1,005 delay buffers, registers 2.064 to 2.221 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.4`_
   * - ends-1.4a to ends-1.4f
     - last round alone on clean-1.3's third-round database, own folders, 3 or 4 threads
     - 8
     - chain ends of the last round's balance, see the record
     - 
     - 
     - 
     - 0
     - 
     - 
     - `Release 1.4`_
   * - main-1.4
     - working checkout, empty build, 12 threads, stages started after their commits
     - 8
     - through the third round; the last round's own balance put 406 chains in and left 0.431 ns, stopped
     - -1.06 (before repair of eco1), -0.05 (before repair of the last round)
     - -21.28, -0.08
     - -0.06, +0.06
     - 0
     - 0
     - 1,810,430 (eco1)
     - `Release 1.4`_
   * - preview-1.4
     - 870cada, third-round database of main-1.4, last round at 8 threads outside make
     - 8
     - signoff svc.toml: 30 checks pass; rebuilt (no committed views) and record fail
     - +0.036
     - 0
     - +0.038
     - 0
     - 0
     - 1,813,143
     - `Release 1.4`_
   * - clean-1.4
     - c8c5615 to the route, 870cada from the repair rounds on, clean checkout, empty build, 12 threads
     - 8
     - make gds, make views, make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS (30 checks); 19 of 20 project checks pass, decap-map-fault failed on its own recipe
     - +0.036
     - 0
     - +0.038
     - 0
     - 0
     - 1,813,143
     - `Release 1.4`_
   * - clean-1.4b
     - 3a8787f, the folder of clean-1.4
     - 8
     - make signoff: SIGNOFF PASS (31 checks, record included), 20 of 20 project checks pass
     - +0.036
     - 0
     - +0.038
     - 0
     - 0
     - 1,813,143
     - `Release 1.4`_
   * - release-1.4
     - 3a8787f, final database of clean-1.4, in its folder
     - 8
     - signoff svc.toml --release: SIGNOFF PASS (31 checks)
     - +0.036
     - 0
     - +0.038
     - 0
     - 0
     - 1,813,143
     - `Release 1.4`_
   * - front-1.5
     - 18069a8
     - 8
     - RTL bench, mutants and coverage: 12 of 12 runs, 29 of 30 and 19 of 20, 100% of 560 lines and 177 branches
     -
     -
     -
     -
     -
     -
     - `Release 1.5`_
   * - front-1.5b
     - 484b56a
     - 8
     - RTL bench, mutants and coverage: 15 of 15 bench items, 29 of 30 and 19 of 20, 100% of 569 lines and 177 branches
     -
     -
     -
     -
     -
     -
     - `Release 1.5`_
   * - front-1.5c
     - fde7746
     - 8
     - RTL bench, mutants and coverage: 15 of 15 bench items, 29 of 30 and 19 of 20, 100% of 563 lines and 177 branches
     -
     -
     -
     -
     -
     -
     - `Release 1.5`_
   * - front-1.5d
     - 27c46a3
     - 8
     - RTL bench, mutants and coverage: 15 of 15 bench items, 29 of 30 and 19 of 20, 100% of 564 lines and 179 branches
     -
     -
     -
     -
     -
     -
     - `Release 1.5`_
   * - front-1.5e
     - 76a5fb5
     - 8
     - RTL bench, mutants and coverage: 15 of 15 bench items, 29 of 30 and 19 of 20, 100% of 571 lines and 179 branches
     -
     -
     -
     -
     -
     -
     - `Release 1.5`_
   * - grade-read
     - 3a8787f, final database of clean-1.4b timed at 6.06 ns
     - 8
     - timing on sign-off's parasitics, 249 endpoints missing
     - -0.64
     - -44.61
     -
     -
     -
     - 1,813,143
     - `Speed grade`_
   * - grade-synth
     - 3a8787f and 18069a8, synthesis at 6,060 ps, Booth, arith_tree
     - 8
     - synthesis, netlist timed without wires
     - +1.33 (colour gain)
     -
     -
     -
     -
     - see record
     - `Speed grade`_
   * - grade-1
     - 2eb9c25, 8 threads to global route, 12 after
     - 8
     - global route; stopped in the detailed route
     - -1.67 (global route), -0.24 after the chain removal trial
     - -30.34
     - +0.03 (global route)
     - 0
     - not run
     - 1,824,748
     - `Speed grade`_
   * - grade-2
     - 0909f16 with 18069a8's RTL, 3 threads to global route, 12 after
     - 8
     - first repair round; the second stopped on an open clock net, then the round ran again with b2960d9's fix and was stopped
     - -0.80 (global route), -0.48 (route, flow), -0.95 (before repair of eco1)
     - -35.74, -4.40, -23.63
     - +0.04, -0.03, -0.01
     - 0
     - 0
     - 1,827,910 (route)
     - `Release 1.5`_
   * - grade-3
     - grade-2 with the colour coefficient registers moved to their loads, 3 threads
     - 8
     - global route
     - -0.86 (global route), -0.16 (placement estimates)
     - -41.61
     - +0.04
     - 0
     - not run
     - 1,826,148
     - `Speed grade`_
   * - main-1.5
     - cae2e42 in a clean clone, empty build, 12 threads; eco.tcl of b2960d9 and eco_first.tcl of 85e237b from the first repair round on
     - 8
     - third repair round (running when recorded); route and earlier stages byte-identical to grade-2's
     - -0.95 (before repair of eco1), -0.71 (before repair of eco3), -0.68 at 6.06 ns in ``func`` after eco2
     - -23.63, -13.29, -14.14
     - -0.01, +0.06
     - 0
     - 0
     - 1,830,334 (eco2)
     - `Release 1.5`_
   * - eco-norebuffer
     - cae2e42 as run main-1.5, ``flow/eco.tcl`` of 484b56a, 4 threads
     - 8
     - second repair round again from main-1.5's first, without the rebuffer move
     - -0.70 at 6.06 ns in ``func``
     - -5.63
     -
     -
     -
     -
     - `Release 1.5`_
   * - main-1.5b
     - 484b56a in a clean clone, empty build, 12 threads
     - 8
     - first repair round; stopped by its process group for the RTL of fde7746
     - -0.42 (global route), -0.97 (before repair of eco1), -0.90 after eco1, at 6.06 ns in ``func``
     - -27.13, -10.97, -7.28
     - +0.01, -0.01, +0.03
     - 0
     - 0
     - 1,825,310 (route)
     - `Release 1.5`_
   * - gain-csa, gain-prefix
     - 532deea with the gain product written out, trial clones
     - 8
     - synthesis, netlist timed without wires at 6.06 ns
     - +1.835, +2.128 (colour gain; base +1.325)
     -
     -
     -
     -
     - 53,778 and 56,670 cells (base 52,324)
     - `Speed grade`_
   * - gain-select
     - 532deea with a carry-select gain product, trial clone
     - 8
     - synthesis, netlist timed without wires at 6.06 ns
     - +1.659 (colour gain; base +1.325)
     -
     -
     -
     -
     - 53,142 cells (base 52,324)
     - `Speed grade`_
   * - gate-leaf
     - main-1.5b's stitched database, gate copies of at most 8 registers, 3 threads
     - 8
     - clock tree
     - -0.04 (placement estimates); stall gates +0.049 to +0.103 against +0.093 to +0.259
     - -0.08
     -
     -
     -
     -
     - `Speed grade`_
   * - ci-1.5c
     - 7721023, clean clone, empty HOME, NUM_CORES=3
     - 8
     - ``.ci/run``: 7 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
   * - main-1.5c
     - fde7746 in a clean clone, empty build, 12 threads
     - 8
     - first repair round; stopped by its process group for the RTL of 76a5fb5
     - -0.89 (global route), -1.58 (before repair of eco1) at 6.06 ns in ``func``
     - -50.21, -24.07
     - +0.01, -0.08
     - 0
     - 0
     - 1,826,290 (route)
     - `Release 1.5`_
   * - late-stall
     - 27c46a3 in a trial clone, 3 threads
     - 8
     - clock tree
     - -0.05 (placement estimates); entry and skid gates +0.330 and +0.451
     - -0.17
     -
     -
     -
     -
     - `RTL freeze`_
   * - matrix-sum
     - 770fa29 with a kept carry-save row sum, trial clone
     - 8
     - synthesis, netlist timed without wires at 6.06 ns
     - +1.284 (colour row sum; base +1.350)
     -
     -
     -
     -
     - 56,546 cells (base 53,928)
     - `Speed grade`_
   * - grt-third-pass
     - main-1.5c's global route database, 3 threads
     - 8
     - one more ``repair_design`` on fresh global routes
     - pins over the slew limit 103 before, 42 after; the read-back chain driver sized and buffered
     -
     -
     -
     -
     -
     - `Release 1.5`_
   * - ci-1.5d
     - 24384e9, clean clone, empty HOME, NUM_CORES=3
     - 8
     - ``.ci/run``: 7 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
   * - ci-1.5e
     - a87f5ef, clean clone, empty HOME, NUM_CORES=3
     - 8
     - ``.ci/run``: 7 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
   * - main-1.5d
     - 76a5fb5 in a clean clone, empty build, 12 threads; ``flow/global_route.tcl`` of 2c5428d from the global route on
     - 8
     - second repair round (running when recorded)
     - -0.43 (global route), -1.79 (route), -0.66 after eco1, at 6.06 ns in ``func``
     - -14.41, -7.10, -3.19
     - +0.03, -0.02, -0.00
     - 0
     - 0
     - 1,841,034 (route)
     - `Release 1.5`_
   * - ci-1.5
     - 359e2c5 and 5f37ccf, clean clones, empty HOME, NUM_CORES=3
     - 8
     - ``.ci/run``: 7 passed, 0 failed, at both commits
     -
     -
     -
     -
     -
     -
     -
   * - ci-1.5b
     - 4934170, clean clone, empty HOME, NUM_CORES=3
     - 8
     - ``.ci/run``: 7 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
   * - front-1.4.1-pre
     - 9fffbec with the locked bench that holds run ``test=config``
     - 8
     - RTL bench: run ``test=config`` fails (a LUT beat accepted 2 edges after a configuration beat that waits in the entry register, cycle 15,843)
     -
     -
     -
     -
     -
     -
     - `Release 1.4.1`_
   * - front-1.4.1-bench
     - 19be1ab
     - 8
     - RTL bench: 15 of 15 items, 38,745 cycles sustained, 17 cycles a hit
     -
     -
     -
     -
     -
     -
     - `Release 1.4.1`_
   * - front-1.4.1
     - 19be1ab
     - 8
     - RTL bench, mutants and coverage: 15 of 15 bench items, 29 of 30 and 19 of 20, 100% of 571 lines and 179 branches
     -
     -
     -
     -
     -
     -
     - `Release 1.4.1`_
   * - ci-1.4.1
     - 06fe205, clean clone, empty HOME, NUM_CORES=3
     - 8
     - ``.ci/run``: 7 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
   * - main-1.4.1
     - fd6cb08 with ``flow/eco_final.tcl`` of 4ccdf0b, empty build, 12 threads
     - 8
     - views (outline derived from the netlist: die 2157.6 x 1447.74 um, over the specification's area; not taken)
     - -0.07 (global route), -0.68 (route), +0.042 (last round), at 6.734 ns
     - -0.32, -3.87, 0
     - +0.05, -0.05, +0.063
     - 0
     - 0
     - 1,824,403 (last round, flow)
     - `Release 1.4.1`_
   * - main-1.4.1b
     - 02afb5d, the folder of main-1.4.1, 12 threads, every stage again from the floorplan; views committed at 2d0269d
     - 8
     - SIGNOFF PASS for ``svc`` (31 checks, ``--record``), all 22 project checks pass
     - -0.01 (global route), -0.55 (route), +0.215 (sign-off), at 6.734 ns
     - -0.01, -5.95, 0
     - +0.05, -0.02, +0.061
     - 0
     - 0
     - 1,823,588 (last round, flow)
     - `Release 1.4.1`_
   * - ci-1.4.1b
     - 167d0ee and 2d0269d, clean clones, empty HOME, NUM_CORES=3
     - 8
     - ``.ci/run``: 7 passed, 0 failed, at both commits
     -
     -
     -
     -
     -
     -
     -
   * - release-1.4.1
     - 527bf99, the folder of main-1.4.1b, 12 threads
     - 8
     - ``signoff run signoff/svc.toml --release``: SIGNOFF PASS, 32 checks, record included
     - +0.215
     - 0
     - +0.061
     - 0
     - 0
     -
     - `Release 1.4.1`_
   * - seam-pair
     - two macros as rows 2 and 3, no flow (``scripts/check_macro_drc.py``, 1 thread per deck)
     - 8
     - abutted: 76 M2.b and 2 NW.b markers of the main deck within 12 um of the edges, none of the
       maximal deck; 2.52 um apart: none of either
     -
     -
     -
     -
     - 78, 0
     -
     - `Release 1.4.2`_
   * - main-1.4.2
     - f2a626e, empty build, 12 threads
     - 8
     - views (every view check and fault run passes, LEF unchanged); sign-off SIGNOFF FAIL, clock tree
       21.754 mW against 20.2 mW, every other check passes; clock-report, clock-power and check-gating fail
     - +0.043
     - 0
     - +0.057
     - 0
     - 0
     - 1,833,088 (last round, flow)
     - `Release 1.4.2`_
   * - macro-drc-route
     - main-1.4.2's routed GDS, 66efc31's check, 1 thread per deck
     - 8
     - ``make macro-drc`` passes: 0 markers in the bands from the main and the maximal deck
     -
     -
     -
     -
     - 0
     -
     - `Release 1.4.2`_
   * - drc-route
     - main-1.4.2's routed GDS, ``signoff run -D layout=route --only drc -j 2`` with the extra rules
     - 8
     - drc passes, 3 of 3 items, 8,792 s
     -
     -
     -
     -
     - 0
     -
     - `Release 1.4.2`_
   * - ci-1.4.2
     - 66efc31, clean clone, empty HOME, NUM_CORES=2
     - 8
     - ``.ci/run``: 7 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
   * - macro-drc-1.4.2
     - main-1.4.2's final GDS, the check that counts markers inside the banks, 1 thread per deck
     - 8
     - ``make macro-drc`` passes, 6 M2.c1 markers of the maximal deck settled by a flat run;
       ``macro-drc-fault`` and ``macro-drc-inside-fault`` fail the check as they must
     -
     -
     -
     -
     - 0
     -
     - `Release 1.4.2`_
   * - balance-probe
     - main-1.4.2's third round, its extracted wires, the last round's balance alone (no database written)
     - 8
     - with ``*clock_delay*`` and removal by timer objects: 9 delay buffers removed against 4, and the
       registers at 2.261 to 2.623 ns against 2.261 to 2.723 ns after the balance
     -
     -
     -
     -
     -
     -
     - `Release 1.4.2`_
   * - main-1.4.2b
     - 4b181e2, main-1.4.2's folder, repair rounds rebuilt, 12 threads
     - 8
     - views; sign-off SIGNOFF OPEN, clock tree 20.244 mW against 20.2 mW, every other check passes;
       every own check passes
     - +0.077
     - 0
     - +0.063
     - 0
     - 0
     - 1,825,417 (last round, flow)
     - `Release 1.4.2`_
   * - ci-1.4.2b
     - 17c02d3, clean clone, empty HOME, NUM_CORES=2
     - 8
     - ``.ci/run``: 7 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -

.. include:: mutants.rst
.. include:: synthesis_slots.rst
.. include:: first_placement.rst
.. include:: placement_checks.rst
.. include:: placement_8_slots.rst
.. include:: placement_fanout.rst
.. include:: backend_first_pass.rst
.. include:: backend_second_pass.rst
.. include:: routing_and_signoff.rst
.. include:: street_split.rst
.. include:: rtl_freeze.rst
.. include:: clock_trunk.rst
.. include:: setup_closure.rst
.. include:: sram_pins.rst
.. include:: row_ends.rst
.. include:: eco_buffering.rst
.. include:: cell_kinds.rst
.. include:: hybrid_eco.rst
.. include:: release_1_0.rst
.. include:: clock_power.rst
.. include:: release_1_1.rst
.. include:: release_1_2.rst
.. include:: release_1_3.rst
.. include:: release_1_4.rst
.. include:: speed_grade.rst
.. include:: release_1_5.rst
.. include:: release_1_4_1.rst
.. include:: release_1_4_2.rst
