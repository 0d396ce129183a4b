Release 1.2
===========

Release 1.2 readies the layout for the chip's base-layer freeze. It places 124 groups of spare cells
for fixes in metal alone and fills the free sites of the rows with decap before detailed routing, and
must keep every figure of release 1.1 (commit 03c8b9b) within its bound. It is not signed off yet: its
candidate, commit a54f0ab on the branch ``release-1.2``, which makes the new steps the default and
removes the make variable that selects them, missed the register spread in run clean-1.2. On main the
steps stay behind ``make SPARES=yes``, and release 1.1 is still built by default. The plan is in the
Bomura-SVC Specification (Spare cells and decap), and its review in the Bomura-SVC Design Review
(Spare cells and decap).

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

``doc/images/decap_map_1_2.png`` shows both maps, and ``doc/images/svc_spares_1_2.png`` the final layout
with the spare groups ringed and the decap drawn.

The spare slots left the clock tree as it was in kind: the tree stage put the registers within 0.219 ns
(2.059 to 2.278 ns) on placement estimates, against 0.254 ns in release 1.1, and the final database holds
the same 855 hold delay cells. The decap placed before routing took the router no longer to converge,
and the clock tree's own buffers are not changed by either.

Final balance
-------------

The last repair round now balances the early registers on the extracted wires of the third round
(commit a8e2508 on the candidate branch, c5c8021 on main behind ``SPARES=yes``). Every register more than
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

A release needs a clean run of the fixed candidate (commit 79c99ec on the branch ``release-1.2``, which is
a8e2508 with the path fix of 7e0a2f8) from an empty ``build/``, and its release run. Neither has been made, and the clean run takes about three and a
half hours at 12 threads.

Not run
-------

``signoff run signoff/svc.toml --release`` was run once, in the folder of run clean-1.2b on its final
database and GDS, with the figures that run had recorded (run release-1.2b). It ended SIGNOFF PASS with
29 checks passed, the record check among them, and DRC without the kit's extra rules and density, as
sign-off notes for a release of over 10,000 cells. The lock check had nothing to judge outside the
project's folder. It is not the release run of a clean candidate, since that candidate has no clean
run yet. ``make clock-power``
was not run on run clean-1.2, so the clock tree by kind and level is not recorded for it.

Known weaknesses of the new checks: ``check-spares`` finds a missing group by a gap in the group
numbers, so the loss of the highest-numbered group shows only in its reach item, and it finds a moved
cell by repeating the layout rule of ``flow/spares.tcl``, which it must follow if that rule changes.
