Release 1.2
===========

Release 1.2 readies the layout for the chip's base-layer freeze. It places 124 groups of spare cells
for fixes in metal alone and fills the free sites of the rows with decap before each detailed route,
and keeps every figure of release 1.1 (commit 03c8b9b, run clean-1.1b) within its bound. It is signed
off: run clean-1.2c, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 2e2a3b7
with an empty ``build/`` at 12 threads, ended SIGNOFF PASS with every project check passing and every
target met, and ``signoff run signoff/svc.toml --release`` on its final database ended SIGNOFF PASS
(run release-1.2c). The plan is in the Bomura-SVC Specification (Spare cells and decap; Clock tree,
Final balance), and its review in the Bomura-SVC Design Review (Spare cells and decap). The sections
after the table tell how the release got there.

Release 1.2 against release 1.1
-------------------------------

Figures are sign-off's (``report.json`` of each run) unless a project check is named. Areas are in
um2, times in ns at the slow corner unless stated, power in mW at the typical corner on the sustained
workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (clean-1.1b)
     - Release 1.2 (clean-1.2c)
   * - Logic cells (``make utilization``: cells, area)
     - 42,676, 410,511.6
     - 42,676, 410,393.7
   * - Flops
     - 6,429, 409,110.9
     - 6,429, 409,067.4
   * - Clock gates
     - 562, 17,334.8
     - 556, 17,149.7
   * - Clock buffers
     - 3,526, 53,178.2
     - 3,651, 54,785.8
   * - Hold delay cells
     - 855, 13,961.8
     - 855, 13,961.8
   * - Repair buffers
     - 8,192, 87,864.1
     - 8,056, 86,345.5
   * - Antenna diodes
     - 3,951, 21,506.1
     - 3,816, 20,771.3
   * - Cells other than spare, decap, tie and fill
     - 66,191, 1,013,467.6
     - 66,039, 1,012,475.1
   * - Tie cells
     - 136, 987.0
     - 136, 987.0
   * - Spare cells with their tie cells (groups)
     - 0
     - 2,232, 28,573.2 (124)
   * - Decap cells
     - 0
     - 84,143, 898,643.3
   * - Plain fill cells
     - 97,993, 989,550.2
     - 21,852, 63,326.2
   * - Utilization without decap and fill
     - 59.21%
     - 60.12%
   * - Power: clock tree / sequential / combinational / SRAMs
     - 19.27 / 22.29 / 12.37 / 10.19
     - 19.80 / 22.29 / 12.42 / 10.19
   * - Power: internal / switching / leakage / total
     - 45.75 / 18.35 / 0.015 / 64.12
     - 46.06 / 18.58 / 0.070 / 64.70
   * - Setup WNS, ``func`` / ``shift``; TNS
     - +0.170 / +26.387; 0
     - +0.277 / +26.332; 0
   * - Worst clock gating check, ``func``
     - +0.417
     - +0.419 (``u_address/u_gate_address/u_icg_street_b_0_1``)
   * - Hold, fast / slow
     - +0.060 / +0.073
     - +0.060 / +0.071
   * - Insertion delay at the registers, min / mean / max (``make clock-report``)
     - 2.329 / 2.498 / 2.721
     - 2.383 / 2.521 / 2.725
   * - Register spread, slow / fast (``make clock-report``)
     - 0.393 / 0.252, five skewed registers apart
     - 0.342 / 0.199, no skewed register
   * - Mean clock arrival, slow / fast (sign-off's clocks check)
     - 2.467 / 1.130
     - 2.487 / 1.138
   * - Clock pin slew, typical (ps)
     - 69.3
     - 120.0
   * - Clock tree cells, levels, delay buffers (``make clock-power``)
     - 4,124, 16, 1,078
     - 4,247, 17, 1,074
   * - Decap capacitance (``make decap-map``)
     - 0
     - 2.44 nF
   * - IR drop, VDD / VSS
     - 0.230% / 0.182%
     - 0.218% / 0.192%
   * - Wire length (um), vias
     - 4,574,824, 469,082
     - 4,609,044, 478,299

Trials
------

Run spares-1 took the spare stage through global route at 8 threads, with 118 groups of 13 cells kept
25 um from the SRAM pin keep-outs. Against the same stages of release 1.1 (run clean-1.1b) the placed
wire length rose 0.8% (2,937,272 against 2,914,018 um of HPWL), the spread of the register clock
arrivals at the tree stage was 0.268 ns against 0.254 ns, and global route gave no overflow, -0.10 ns
of setup (-0.14 ns) and 1,170 delay cells (1,154). The review then added a diode to each group, kept
the groups 45 um from the pin keep-outs and sampled the row ends, which gave 124 groups.

Run spare-logic ran sign-off's structure, equiv, crossings, clocks and constrained checks on the final
database of release 1.1 with 118 groups added on top. A first try with the spare flops' ``CLK`` open
failed the structure check:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 20 s
           fail undriven: 118 undriven nets and pins not listed under [[allow]] what = "undriven":
           spare_0_flop.CLK, spare_100_flop.CLK, ...

With ``CLK`` tied low like the other inputs all five checks passed, so the spare flops are tied off
and need no entry in the sign-off configuration.

First candidate
---------------

Run clean-1.2-first, from a clean checkout of commit 5d01444, stopped after an hour at the fill step of
the route stage:

.. code-block:: text

   [INFO DPL-0001] Placed 96123 filler instances.
   [WARNING DPL-0005] Overlap check failed (85380).
   [ERROR DPL-0033] detailed placement checks failed.

The antenna repair legalizes its diodes with the decap lifted, and the legalizer keeps the cell list
of that run. The decap cells that were put back afterwards were therefore unknown to the fill step,
which placed fill over each of them. The decap steps now end with ``check_placement``, which reads the
database again (commit a54f0ab). Up to that point the run had routed clean: the first detailed route
with 85,627 decap cells in the rows went from 34,314 markers to none in six passes, against seven
passes from 33,180 in release 1.1.

Register spread
---------------

Run clean-1.2, the clean run of commit a54f0ab, built every stage and then stopped in ``make views``
on its own netlist check, which still rejected the decap cells that the hand-off netlist keeps since
the review (S1):

.. code-block:: text

   FAIL netlist: 52963 instances of sg13g2_decap_8
   FAIL netlist: 31353 instances of sg13g2_decap_4

The check now passes decap and still fails on fill (commit aa317d5), and ``make signoff`` was run
again in the run's folder at commit aa317d5. Every stage up to the final database was reported
unchanged and not rebuilt, so views, sign-off and the project's checks ran on the databases that run
clean-1.2 had built from an empty ``build/``, at 4 threads for the sign-off tools.

The spread of the register clock arrivals at the slow corner missed its bound. The new placement
moved the leaves, and the routed tree reached its registers from 2.319 to 2.905 ns at the route stage
(sign-off's parasitics), against 2.339 to 2.845 ns in release 1.1. The latest were the read data and
address registers in front of bank a0 and the output words of ``u_output``, the earliest the street b
leaves of ``u_bilinear_b`` and ``g_hweights[1]``. The first round's balance removed 16 delay buffers and
put 61 buffers in front of early leaf groups, but it can make a late register earlier only by removing
a delay buffer above it, and the leaves of ``u_bank_b2`` and ``u_output`` that then set the late end
hold none. It read 2.344 to 2.777 ns (0.433 ns) on its own estimates:

.. code-block:: text

   clock balance before: registers 2.319 to 2.905, spread 0.586 ns
   clock balance window 2.406 to 2.746 ns
   clock balance: 16 delay buffers removed, 57 early register groups
   clock balance after: registers 2.344 to 2.777, spread 0.433 ns

On the extracted wires the spread was 0.438 ns after the first round and 0.441 ns after the third,
against 0.40 ns.

Run clean-1.2
-------------

Apart from the spread, run clean-1.2 met every target of release 1.2. Sign-off ended SIGNOFF PASS
with 28 checks passed (the lock check has nothing to judge outside the project's folder), DRC with no
marker, on a layout whose rows hold 84,316 decap cells, and LVS passed with them. A sign-off DRC of the
route stage's layout of the same run, before any repair round, had passed as well (1,826 s). Figures are
sign-off's unless a project check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (clean-1.1b)
     - Release 1.2 candidate (clean-1.2)
   * - Setup WNS, ``func`` slow / ``shift`` slow (ns)
     - +0.170 / +26.387
     - +0.288 / +26.342
   * - Worst clock gating check, ``func`` slow (ns)
     - +0.417
     - +0.414 (``u_bank_a2/u_gate_write/u_icg``)
   * - Hold, fast / slow (ns)
     - +0.060 / +0.073
     - +0.062 / +0.069
   * - Register spread, slow (``make clock-report``, ns)
     - 0.393 (2.329 to 2.721)
     - 0.419 (2.306 to 2.725), missed
   * - Mean clock arrival, slow / fast (sign-off's clocks check, ns)
     - 2.467 / 1.130
     - 2.475 / 1.132
   * - Clock pin slew, typical (ps)
     - 69.3
     - 67.4
   * - Power, total / clock tree / SRAMs (mW)
     - 64.12 / 19.27 / 10.19
     - 64.44 / 19.52 / 10.19
   * - Leakage (mW)
     - 0.015
     - 0.070, of which 0.054 in decap
   * - IR drop, VDD (%)
     - 0.230
     - 0.217
   * - Hold delay cells (``make utilization``)
     - 855
     - 855
   * - Cells other than spare, decap, tie and fill
     - 66,191
     - 65,915
   * - Spare cells with their tie cells (groups)
     - 0
     - 2,232 (124), 28,573 um2
   * - Decap cells, area, capacitance
     - 0
     - 84,316, 900,220 um2, 2.44 nF
   * - Plain fill cells, area
     - all free sites
     - 21,712, 62,902 um2
   * - Antenna diodes
     - 3,951
     - 3,820
   * - Design area without decap and fill (um2)
     - 1,014,455
     - 1,040,883

``make check-spares`` passed on the final database: 124 complete groups, every spare input on a tie
net of its group and every output open, the worst logic cell (``bank_buffer_1026``) 144.9 um from
group 17 and none beyond 150 um, and decap on 93.5% of the 963,234 um2 of row area that no logic,
clock tree, spare, tie or antenna cell covers. Of the rest, 62,902 um2 is plain fill in spans
narrower than a ``sg13g2_decap_4`` and in the sites that the repair rounds took and left, and 112 um2 is
empty. The repair rounds took 1,311 of the 85,627 decap cells that the route stage had put in, for
repair buffers, delay cells, resized cells and diodes. Its fault run rejected the copy without group
1, with a moved flop and with a connected output. ``make views`` wrote and checked the list of spare
cells and rejected the damaged list.

``make decap-map`` failed in the run on a relative path to its SPICE deck, and was run again with the
path fixed (commit 7e0a2f8) on the run's sign-off database and power. Each ``sg13g2_decap_8`` holds 35.5
fF and each ``sg13g2_decap_4`` 17.9 fF (ngspice ac analysis of the kit's netlist with its typical models at
1.20 V and 25 C, about three quarters of the oxide capacitance times the gate area), 2.44 nF in all.
Sign-off's power counts every decap cell (54.3 uW of leakage). The tiles beside the middle macro rows
hold the least decap for their switching power, since the logic there leaves few free sites:

.. code-block:: text

   tiles with the least capacitance per mW of switching power, of those above 0.1 mW
   column  row    x0 um    y0 um  total mW  switching mW  decap cells  decap pF    pF/mW
        8    5    800.0    500.0    0.4679        0.1435            0     0.000     0.00
        5    5    500.0    500.0    0.3316        0.1250            7     0.143     1.14
        8    9    800.0    900.0    0.7621        0.2679          111     2.375     8.87
   median of those tiles: 45.91 pF/mW

The spare slots left the clock tree as it was in kind: the tree stage put the registers within 0.219 ns
(2.059 to 2.278 ns) on placement estimates, against 0.254 ns in release 1.1, and the final database holds
the same 855 hold delay cells. The decap placed before routing took the router no longer to converge,
and the clock tree's own buffers are not changed by either.

Final balance
-------------

The last repair round now balances the early registers on the extracted wires of the third round
(commit a8e2508 on the candidate branch, and c5c8021 on main, where the steps of release 1.2 were then
behind ``make SPARES=yes``). Every register more than
0.34 ns before the latest one gets one ``sg13g2_buf_2`` for each 0.1 ns that it lacks, at most three, in
front of its clock pin, by its clock net, when its launched paths keep 0.2 ns of setup beyond that
delay and its data inputs keep hold. On the final round's start of run clean-1.2 it put 518
registers behind 127 buffer chains and left 24 registers whose launched paths had no room, and read
2.453 to 2.825 ns (0.372 ns) on its own estimates. Run clean-1.2b, ``make signoff SIGNOFF_ARGS=--record`` at
commit a8e2508 in a copy of the folder of run clean-1.2, rebuilt the last round, the GDS and the views
and ran sign-off at 12 threads. Its stages up to the third round are those of run clean-1.2, which make
reported unchanged in content and did not rebuild. It ended SIGNOFF PASS (28 checks), and every project
check passed but ``decap-map``, which failed on the same relative path as in run clean-1.2 because
commit a8e2508 predates the fix; run again with the fixed script on the run's sign-off database it gave
84,143 decap cells and 2.44 nF.

.. code-block:: text

   final clock balance: 505 registers behind 127 new buffer chains
   final clock balance after: registers 2.453 to 2.825 ns
   FAIL register spread 0.419 ns exceeds 0.40 ns      (clean-1.2, make clock-report)
   skew, max - min                     0.342 ns       (clean-1.2b, make clock-report)

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1.2
     - clean-1.2b
   * - Register spread, slow (ns)
     - 0.419 (2.306 to 2.725)
     - 0.342 (2.383 to 2.725)
   * - Register spread, fast (ns)
     - 0.224
     - 0.199
   * - Setup WNS, ``func`` / ``shift`` (ns)
     - +0.288 / +26.342
     - +0.277 / +26.332
   * - Worst clock gating check (ns)
     - +0.414
     - +0.419
   * - Hold, fast / slow (ns)
     - +0.062 / +0.069
     - +0.060 / +0.071
   * - Clock pin slew, typical (ps)
     - 67.4
     - 120.0
   * - Power, total / clock tree (mW)
     - 64.44 / 19.52
     - 64.70 / 19.80
   * - Clock buffers (``make utilization``)
     - 3,523
     - 3,651
   * - Hold delay cells
     - 855
     - 855
   * - Cells other than spare, decap, tie and fill
     - 65,915
     - 66,039
   * - Decap share of the free row area, cells
     - 93.5%, 84,316
     - 93.4%, 84,143

The clock pin slew rose to 120.0 ps, since a ``sg13g2_buf_2`` drives up to seven registers at the end of
each new chain. It stays under the 150 ps bound, but a larger last stage would keep more margin.

Clean run
---------

Commit 2e2a3b7 is main with the steps of release 1.2 made the only flow and the make variable
``SPARES`` removed. Its Makefile, flow, scripts, constraints, sign-off configuration, RTL and bench
are those of commit 79c99ec, which is commit a8e2508 with the path fix of commit 7e0a2f8. Run
clean-1.2c is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` from a clean checkout of commit
2e2a3b7 with an empty ``build/``. It built every stage from synthesis to the views and ran sign-off
and every project check, from 23:01 to 02:19 UTC, 3 hours 18 minutes.

Every database from the placement to the third repair round is the same file, byte for byte, as
that of run clean-1.2 (checksums of the ``svc.odb`` of each stage), and the final database and its DEF
are those of run clean-1.2b. Every figure of sign-off's report equals that of run clean-1.2b but the
bench's run time, and so do the clock report, the utilization and the spare check, file for file. The
table at the top therefore holds for all three runs from the stage where each began. The sign-off
summary and the project's checks, from the run's log:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 85 s
   PASS  clocks       10 of 10 items passed, 205 s
   PASS  power        3 of 3 items passed, 246 s
   PASS  ir           2 of 2 items passed, 393 s
   PASS  lvs          10 of 10 items passed, 490 s
   PASS  routing      6 of 6 items passed, 764 s
   PASS  drc          3 of 3 items passed, 1409 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS svc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  scan-sim
   PASS  x-check
   PASS  check-fanout
   PASS  check-floorplan
   PASS  check-floorplan-fault
   PASS  clock-report
   PASS  clock-report-fault
   PASS  utilization
   PASS  utilization-fault
   PASS  check-spares
   PASS  check-spares-fault
   PASS  decap-map

``make check-spares`` read 124 complete groups and 2,232 spare cells, 3,720 spare inputs on 496 tie
nets of their own groups and 1,612 outputs open, the worst logic cell ``bank_buffer_1026`` at 144.90 um
from group 17, and decap on 93.41% of the 962,081 um2 of row area that no logic, clock tree, spare,
tie or antenna cell covers. Of the rest, 63,326 um2 is plain fill, in spans narrower than an
``sg13g2_decap_4`` and in the sites that the repair rounds took and left, and 112 um2 is empty.

``make decap-map`` read 84,143 decap cells (52,904 ``sg13g2_decap_8``, 31,239 ``sg13g2_decap_4``), 2.44 nF
and 54.2 uW of leakage, and these tiles with the least decap for their switching power:

.. code-block:: text

   tiles with the least capacitance per mW of switching power, of those above 0.1 mW
   column  row    x0 um    y0 um  total mW  switching mW  decap cells  decap pF    pF/mW
        8    5    800.0    500.0    0.4679        0.1434            0     0.000     0.00
        5    5    500.0    500.0    0.3313        0.1248            7     0.143     1.15
        8    9    800.0    900.0    0.7622        0.2680          111     2.375     8.86
   median of those tiles: 44.93 pF/mW

Tile (8, 5) lies at the south edge of bank b0, in front of its pin row, where the pin registers and
bank buffers leave no free site. ``doc/images/decap_map_1_2.png`` shows both maps and ``doc/images/svc_spares_1_2.png``
the final layout with the spare groups ringed and the decap drawn, both from run clean-1.2c.
``make pin-order`` on the final database wrote the Bomura-SVC West-Edge Pin Order unchanged.

Release run
-----------

Run release-1.2c is ``signoff run signoff/svc.toml --release -j 12`` in the folder of run clean-1.2c,
on its final database and GDS, with the figures that run clean-1.2c had written to ``runs/signoff.csv``
(the file now in the repository). It took 14 minutes and ended SIGNOFF PASS with 29 checks passed,
the record check among them. DRC ran without the kit's extra rules and density, as sign-off notes for
a release of over 10,000 cells, and the lock check had nothing to judge outside the project's folder.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 561 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 770 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS svc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Clock tree
----------

``make clock-power`` on the sign-off database and power of each run gives the tree by kind of cell.
Neither the spare slots nor the decap changed how the tree is built: the decap goes in at the route
stage, after the tree and the global route, and the tree builder, the sizing by load and the first
round's balance are those of release 1.1. The spare slots changed the placement, and with it the leaf
clusters: 1,381 leaf drivers against 1,483 and 951 inner buffers against 851. The delay buffers at
the early subtrees are 1,074 against 1,078, 3.47 mW against 3.54 mW. The new balance of the last repair
round adds 128 ``sg13g2_buf_2`` (127 chains, one of them of two stages) and one level, 17 against 16,
and with the 57 buffers of the first round's balance it raises the balance buffers from 48 (0.25 mW)
to 185 (0.85 mW).

.. code-block:: text

   kind            cells  total mW   (clean-1.1b)      kind            cells  total mW   (clean-1.2c)
   balance buffer     48     0.253                     balance buffer    185     0.846
   delay buffer     1078     3.541                     delay buffer     1074     3.466
   gate copy         391     1.378                     gate copy         385     1.361
   inner buffer      851     6.037                     inner buffer      951     6.674
   leaf driver      1483     6.250                     leaf driver      1381     5.630
   useful skew         6     0.013                     useful skew         0     0.000
   total            4124    19.271                     total            4247    19.801

Views
-----

The views of run clean-1.2c against those of run clean-1.1b are listed in the Bomura-SVC Integration
Notes (Hand-off views, Changes in the views against release 1.1). The LEF is the same file, byte for
byte; the netlist adds the spare and decap cells; the list of spare cells is new; the SDC files differ
only in the reference register of the port budgets; the Liberty models follow the new tree.

Not run
-------

``make clock-power``, ``make pictures`` and ``make pin-order`` are not part of ``make signoff``; they ran
in the folder of run clean-1.2c after it, beside the release run. The spare picture was drawn by the
picture script of the commit after 2e2a3b7, whose legend has a wider column; the layout it reads is
the same. The lock check had nothing to judge outside the project's folder
in runs clean-1.2c and release-1.2c.

Known weaknesses of the new checks: ``check-spares`` finds a missing group by a gap in the group
numbers, so the loss of the highest-numbered group shows only in its reach item, and it finds a moved
cell by repeating the layout rule of ``flow/spares.tcl``, which it must follow if that rule changes.
The balance chains of the last repair round end on an ``sg13g2_buf_2`` that drives up to seven clock
pins, so the clock pin slew keeps 30 ps to its bound; a larger last stage would keep more.
