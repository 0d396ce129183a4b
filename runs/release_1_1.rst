Release 1.1
===========

Release 1.1 takes 47% of the clock tree's power back and gives the copied clock gates setup margin,
while keeping every other figure of release 1.0 (commit 680f6dd) within its bound. It is commit
03c8b9b, which makes ``CLOCK_TREE=sized`` the default, and its figures come from run clean-1.1b,
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of that commit with an empty ``build/``
at the default of 12 threads. ``CLOCK_TREE=trunk`` selects the flow of release 1.0 (see Not run
below).

First candidate
---------------

The first candidate, commit 8b7fe0b (branch ``release-1.1``), sized the tree's buffers by load
(`Clock tree power`_). Its run clean-1.1 ended SIGNOFF PASS with 19.1 mW in the tree and +0.219 ns
of setup, and missed three bounds of release 1.0: the register spread (0.455 ns against 0.40 ns),
the hold delay cells (1,185 against 870) and the cells without fill (67,342 against 66,792). It was
not released.

Routed tree
-----------

The three misses had one main cause. The tree is balanced at the clock tree stage on placement
estimates, and routing moved its taps unevenly. Against that estimate, the tap buffers of run
clean-1.1 switched later at the slow corner by these amounts, on sign-off's parasitics of the final
database:

.. list-table::
   :header-rows: 1

   * - Taps
     - Later than the tree stage's estimate (ns)
   * - 12 west column taps
     - 0.477 on average, 0.449 to 0.514
   * - 12 street a taps
     - 0.343
   * - 12 street b taps
     - 0.347
   * - 3 east column taps
     - 0.352

By tap, the mean register arrivals ran from 2.42 to 2.73 ns. The trunk to the west column
(``clock_net_root_west``) leaves the channel between the macro columns, where Metal4 runs only
upright and Metal5 carries the power grid, and the global route stage of run clean-1.1 put 894 um
of it on Metal3 and 217 um on Metal2, although the clock nets were given Metal4 and Metal5. The
west branches then read 0.44 to 0.47 ns later than at the tree stage, against 0.12 to 0.21 ns for
the others, so hold repair at global route gave the input ports a second
``sg13g2_dlygate4sd3_1``: port paths held 310 delay cells after the tree stage and 645 after global
route, against 325 in the final database of release 1.0. At sign-off the west branches came out
about 0.15 ns earlier, against the other branches, than the global route had estimated, so most of
the second cells were not needed there. Release 1.0 had the same trunk.

The cell count had a second cause: 800 of the 824 tie cells each held a single SRAM pin (bit masks,
unused write data, ``A_DLY`` and ``B_DLY``).

Fix
---

The first repair round of the sized tree now runs ``flow/eco_first.tcl`` before it routes the design
globally again, on sign-off's parasitics of the routed database and placement estimates for the
nets that it changes:

- the clock balance takes the 0.34 ns window of register arrivals at the slow corner that holds the
  most registers, removes, for each register after it, the delay buffer nearest to the register
  whose whole subtree stays in the window, and puts one buffer, sized for 0.06 ns of slew, in front
  of each leaf group that arrives before it;
- each hold delay cell goes whose hold slack, less 1.2 times its own delay at the fast corner, keeps
  the 0.06 ns margin of hold repair;
- the SRAM pins of one macro that are tied to the same value share one tie cell, in groups of eight
  neighbours.

The first trial, run balance-1 on the routed database of run clean-1.1, ran the balance after
``global_route -start_incremental`` and stopped at the first removal::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The incremental router cannot follow a removed buffer, so the step moved ahead of the round's
global route (commit 9033640).

Run clean-1.1b
--------------

The first round of run clean-1.1b logged::

    clock balance before: registers 2.339 to 2.845, spread 0.506 ns
    clock balance window 2.389 to 2.729 ns
    clock balance: 18 delay buffers removed, 48 early register groups
    clock balance: 48 delay buffers inserted
    clock balance after: registers 2.389 to 2.764, spread 0.375 ns
    surplus delay cells removed: 334 of 1154
    tie cells removed at the SRAM pins: 688

These figures include the late derate of 5%, and the changed nets are estimates. The round routed
1,134 nets again. Its detailed route started from 12,366 markers and ended with none after its
seventh pass, and its antenna repair added 104 diodes. On sign-off's parasitics the setup WNS
entering the second, third and last rounds was -0.57, -0.24 and 0.00 ns, against -0.32, -0.24 and
-0.13 ns in run clean-1.1. Sign-off ended::

    PASS  lvs          10 of 10 items passed, 520 s
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS svc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to judge, since sign-off finds the locked files from the project's own
folder, and the record check wrote the run's figures to ``runs/signoff.csv``. Every project check
passed::

    PASS  scan-sim
    PASS  x-check
    PASS  check-fanout
    PASS  check-floorplan
    PASS  check-floorplan-fault
    PASS  clock-report
    PASS  clock-report-fault
    PASS  utilization
    PASS  utilization-fault

Release run
-----------

``signoff run signoff/svc.toml --release -D layout=c13 -j 12`` ran from the working copy on a copy of
the final database and GDS of run clean-1.1b, with ``runs/signoff.csv`` holding that run's figures.
It ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 100 s
    PASS  power        3 of 3 items passed, 274 s
    PASS  lvs          10 of 10 items passed, 500 s
    PASS  drc          3 of 3 items passed, 518 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS svc: 30 passed; not applicable: frozen, rebuilt, levels, faults

As sign-off notes, its DRC left out the kit's extra rules and density, and neither LVS nor DRC looked
inside the SRAM macros.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run rounds, the first candidate run clean-1.1 and release 1.1 run clean-1.1b. Power is
sign-off's, on the sustained workload at the typical corner from the same bench run and window.
Timing is sign-off's. The clock figures are those of ``make clock-report`` on extracted parasitics,
except the worst gating check, which OpenSTA gave on sign-off's database and slow SPEF with the
functional constraints. The cells are those of ``make utilization``, and the clock tree by kind that
of ``make clock-power``.

.. list-table:: Power (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Candidate
     - Release 1.1
   * - Clock tree
     - 36.70
     - 19.12
     - 19.27
   * - Sequential
     - 22.32
     - 22.29
     - 22.29
   * - Combinational
     - 12.52
     - 12.52
     - 12.37
   * - SRAM macros (estimate)
     - 10.20
     - 10.19
     - 10.19
   * - Total
     - 81.74
     - 64.12
     - 64.12

.. list-table:: Timing and clock
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Candidate
     - Release 1.1
   * - Setup WNS, slow corner, ``func``
     - +0.001 ns, clock gating check of ``u_sideband_hweights/g_stage[1].u_gate/u_icg_street_a_3_0``
     - +0.219 ns, clock gating check of ``u_address/u_gate_address/u_icg_street_b_0_1``
     - +0.170 ns, ``u_color_a/g_row[1].product_low[50]``
   * - Worst clock gating check, slow corner, ``func``
     - +0.001 ns
     - +0.219 ns
     - +0.417 ns, ``u_lut_input/u_gate_skid/u_icg_west_0_5``
   * - Setup WNS, slow corner, ``shift``
     - +26.293 ns
     - +26.448 ns
     - +26.387 ns
   * - Hold WNS, fast and slow corner
     - +0.056 and +0.067 ns
     - +0.061 and +0.073 ns
     - +0.060 and +0.073 ns
   * - Register clock arrival, slow corner, min, mean and max
     - 2.149, 2.313, 2.666 ns (three skewed registers included)
     - 2.280, 2.486, 2.734 ns (five skewed registers apart)
     - 2.329, 2.498, 2.721 ns (five skewed registers apart)
   * - Register spread, slow corner, skewed registers apart
     - 0.364 ns
     - 0.455 ns
     - 0.393 ns
   * - Register clock arrival, fast corner, min to max
     - 0.975 to 1.235 ns
     - 0.999 to 1.268 ns
     - 1.021 to 1.273 ns
   * - SRAM clock lead, slow corner
     - 0.381 to 0.428 ns
     - 0.274 to 0.481 ns
     - 0.272 to 0.489 ns
   * - Worst clock pin slew, typical corner
     - 58.0 ps
     - 67.2 ps
     - 69.3 ps
   * - Cells from the clock port to the deepest register, clock tree cells included
     - 15
     - 16
     - 16

.. list-table:: Cells by kind (``make utilization``)
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Candidate
     - Release 1.1
   * - Logic
     - 42,676
     - 42,676
     - 42,676
   * - Flops
     - 6,429
     - 6,429
     - 6,429
   * - Clock gates
     - 562
     - 562
     - 562
   * - Clock buffers
     - 3,571
     - 3,496
     - 3,526
   * - Hold delay cells
     - 870
     - 1,185
     - 855
   * - Repair buffers
     - 8,117
     - 8,220
     - 8,192
   * - Tie cells
     - 824
     - 824
     - 136
   * - Antenna diodes
     - 3,743
     - 3,950
     - 3,951
   * - Cells without tap and fill
     - 66,792
     - 67,342
     - 66,327

.. list-table:: Clock tree by kind, typical corner, sustained workload (``make clock-power``)
   :header-rows: 1

   * - Kind
     - Release 1.0 cells
     - Release 1.0 mW
     - Release 1.1 cells
     - Release 1.1 mW
   * - Trunk
     - 13
     - 0.851
     - 13
     - 0.778
   * - Tap buffers
     - 39
     - 1.070
     - 39
     - 0.242
   * - SRAM taps
     - 8
     - 0.180
     - 8
     - 0.178
   * - Inner buffers
     - 798
     - 14.141
     - 851
     - 6.037
   * - Leaf drivers
     - 1,536
     - 14.405
     - 1,483
     - 6.250
   * - Delay buffers
     - 660
     - 3.154
     - 1,078
     - 3.541
   * - Balance buffers
     - 0
     - 0.000
     - 48
     - 0.253
   * - Dummy loads
     - 508
     - 0.396
     - 0
     - 0.000
   * - Gates
     - 171
     - 0.751
     - 171
     - 0.601
   * - Gate copies
     - 391
     - 1.729
     - 391
     - 1.378
   * - Useful skew
     - 9
     - 0.019
     - 6
     - 0.013
   * - Antenna diodes
     - 34
     - 0.000
     - 36
     - 0.000
   * - Total
     - 4,167
     - 36.696
     - 4,124
     - 19.271

Release 1.0's figures are those of `Clock tree power`_. The release 1.1 tree by kind in full, with
internal, wire and pin power apart (``make clock-power`` in run clean-1.1b)::

    kind            cells  internal mW  wire mW  pins mW  total mW  wire pF  pin pF  masters
    antenna diode      36       -0.000    0.000    0.000    -0.000     0.00    0.00  antennanp 36
    balance buffer     48        0.150    0.050    0.053     0.253     0.43    0.47  buf_2 19 buf_4 17 buf_8 12
    delay buffer     1078        2.361    0.378    0.802     3.541     2.22    5.39  buf_2 1078
    gate              171        0.512    0.031    0.058     0.601     0.49    1.03  slgcp_1 171
    gate copy         391        1.194    0.070    0.114     1.378     1.08    1.58  slgcp_1 391
    inner buffer      851        3.243    1.487    1.307     6.037    13.15   12.01  buf_16 38 buf_2 362 buf_4 223 buf_8 228
    leaf driver      1483        3.678    1.289    1.283     6.250    22.86   18.51  buf_16 44 buf_2 299 buf_4 409 buf_8 731
    sram tap            8        0.088    0.056    0.034     0.178     0.26    0.16  buf_8 8
    tap buffer         39        0.114    0.078    0.050     0.242     0.37    0.23  buf_2 39
    trunk              13        0.289    0.443    0.045     0.778     2.07    0.21  buf_16 13
    useful skew         6        0.009    0.002    0.002     0.013     0.02    0.02  buf_2 6
    total            4124       11.639    3.885    3.748    19.271    42.96   39.60

Views
-----

The die, the macro positions and the pins are those of release 1.0, since the stages up to placement
are unchanged, so the LEF outline and the Bomura-SVC West-Edge Pin Order stay valid. ``make views``
passed its checks in run clean-1.1b. The Liberty models differ in their clock figures, because the
registers of release 1.1 see the clock 0.19 ns later on average at the slow corner (2.498 against
2.313 ns):

.. list-table:: Liberty clock figures of ``clk`` (ns)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Clock tree path, slow, min (rise, fall)
     - 1.712, 1.733
     - 1.853, 1.839
   * - Clock tree path, slow, max (rise, fall)
     - 2.487, 2.461
     - 2.540, 2.497
   * - Clock tree path, fast, min (rise, fall)
     - 0.890, 0.897
     - 0.928, 0.923
   * - Clock tree path, fast, max (rise, fall)
     - 1.281, 1.261
     - 1.322, 1.290
   * - Clock to output, slow, 1 fF to 300 fF
     - 2.593 to 4.445
     - 2.731 to 4.834
   * - Clock to output, fast, 1 fF to 300 fF
     - 1.290 to 2.134
     - 1.332 to 2.255

The ``clk`` pin loads the chip's clock net with 18.3 fF at the slow corner and 20.7 fF at the fast
corner, as in release 1.0. The netlist holds 688 fewer tie cells, which changes no port.

Not run
-------

``CLOCK_TREE=trunk`` was not rebuilt after the first-round hook was added to ``flow/eco.tcl``. The
hook runs only when ``SVC_ECO_FIRST`` is set, which the Makefile does only for ``sized``, so the
trunk flow executes the same commands as at commit 680f6dd.
