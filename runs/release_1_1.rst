Release 1.1
===========

Release 1.1 was to take 25% of the clock tree's power back and give the copied clock gates setup
margin, while keeping every other figure of release 1.0 (commit 680f6dd). Its candidate is commit
8b7fe0b on branch ``release-1.1``, which makes ``CLOCK_TREE=sized`` the default. The flow of that
commit is the flow of the current commit with ``CLOCK_TREE=sized``.

Run clean-1.1 is ``make signoff SIGNOFF_ARGS=--record`` at commit 8b7fe0b, from a clean checkout with
an empty ``build/``, at the default of 12 threads. Its clock tree, global route and repair databases
up to the third round are bit for bit those of run sized. The last round resized fanout15361 for its
antenna ratio, as in the trial of `Clock tree power`_, and routed it clean::

    antenna: fanout15361/A at 1.50 times the limit, sg13g2_buf_1 to sg13g2_buf_8
    [INFO ANT-0002] Found 0 net violations.

Its sign-off ended::

    PASS  drc          3 of 3 items passed, 2001 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS svc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to judge, because sign-off finds the locked files from the project's own
folder and the clean checkout lay elsewhere. The record check only wrote the run's figures. The
project's own checks then ended::

    PASS  scan-sim
    PASS  x-check
    PASS  check-fanout
    PASS  check-floorplan
    PASS  check-floorplan-fault
    FAIL  clock-report, see build/svc/own_checks/clock-report.log
    PASS  clock-report-fault
    PASS  utilization
    PASS  utilization-fault

The clock report fails on the register spread, 0.455 ns against 0.40 ns at the slow corner
(`Clock tree power`_, Register spread).

``signoff run signoff/svc.toml --release -D layout=c12 -j 8`` was run from the working copy on the
final database of run clean-1.1, while run clean-1.1 was still in its own sign-off. Its record check
compared against the figures of release 1.0 in ``runs/signoff.csv``::

    PASS  antenna      1 of 1 items passed, 127 s
    PASS  slack        39 of 39 items passed, 260 s
    PASS  power        3 of 3 items passed, 625 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  lvs          10 of 10 items passed, 747 s
    FAIL  record       14 of 18 items passed, 0 s
            fail cell_area_um2: 1.0246e+06, recorded as 1.0818e+06 (within 2.16e+04)
            fail excepted_endpoints: 12864, recorded as 12872 (within 0.02)
            fail power_mw: 64.122, recorded as 81.742 (within 1.63)
            fail setup_slack_ns: 0.21878, recorded as 0.000909 (within 0.135)
    SIGNOFF FAIL svc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The candidate meets the two aims of the release. It misses three bounds that it was to keep from
release 1.0: the register spread, the hold delay cells and the cells without fill. None of them had
three attempts, so the candidate is not released, release 1.0 stays the release, and the default
stays ``CLOCK_TREE=trunk``. The misses stand in ``signoff/pending`` under the candidate's name.

Release 1.0 against the candidate
---------------------------------

Release 1.0 is run rounds and the candidate run clean-1.1. Power is sign-off's, on the sustained
workload at the typical corner from the same bench run and window. Timing is sign-off's. The clock
figures are those of ``make clock-report`` on extracted parasitics, the cells those of ``make
utilization``, and the clock tree by kind and by level that of ``scripts/clock_power.tcl`` with
sign-off's power of each instance.

.. list-table:: Power (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Candidate
   * - Clock tree
     - 36.70
     - 19.12
   * - Sequential
     - 22.32
     - 22.29
   * - Combinational
     - 12.52
     - 12.52
   * - SRAM macros (estimate)
     - 10.20
     - 10.19
   * - Total
     - 81.74
     - 64.12

.. list-table:: Timing and clock
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Candidate
   * - Setup WNS, slow corner, ``func``
     - +0.001 ns, clock gating check of ``u_sideband_hweights/g_stage[1].u_gate/u_icg_street_a_3_0``
     - +0.219 ns, clock gating check of ``u_address/u_gate_address/u_icg_street_b_0_1``
   * - Setup WNS, slow corner, ``shift``
     - +26.293 ns
     - +26.448 ns
   * - Hold WNS, fast and slow corner
     - +0.056 and +0.067 ns
     - +0.061 and +0.073 ns
   * - Register clock arrival, slow corner, min, mean and max
     - 2.149, 2.313, 2.666 ns (three skewed registers included)
     - 2.280, 2.486, 2.734 ns (five skewed registers apart)
   * - Register spread, slow corner, skewed registers apart
     - 0.364 ns
     - 0.455 ns
   * - Register clock arrival, fast corner, min to max
     - 0.975 to 1.235 ns
     - 0.999 to 1.268 ns
   * - SRAM clock lead, slow corner
     - 0.381 to 0.428 ns
     - 0.274 to 0.481 ns
   * - Worst clock pin slew, typical corner
     - 58.0 ps
     - 67.2 ps
   * - Cells from the clock port to the deepest register, clock tree cells included
     - 15
     - 16

.. list-table:: Cells by kind (``make utilization``)
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Candidate
   * - Logic
     - 42,676
     - 42,676
   * - Flops
     - 6,429
     - 6,429
   * - Clock gates
     - 562
     - 562
   * - Clock buffers
     - 3,571
     - 3,496
   * - Hold delay cells
     - 870
     - 1,185
   * - Repair buffers
     - 8,117
     - 8,220
   * - Tie cells
     - 824
     - 824
   * - Antenna diodes
     - 3,743
     - 3,950
   * - Cells without tap and fill
     - 66,792
     - 67,342

Clock tree of the candidate by kind, from sign-off's power of each instance (``make clock-power``
output on the release run's database)::

    kind            cells  internal mW  wire mW  pins mW  total mW  wire pF  pin pF  masters
    antenna diode      36       -0.000    0.000    0.000    -0.000     0.00    0.00  antennanp 36
    delay buffer     1096        2.398    0.385    0.817     3.600     2.27    5.48  buf_2 1096
    gate              171        0.512    0.031    0.058     0.601     0.49    1.03  slgcp_1 171
    gate copy         391        1.194    0.070    0.114     1.378     1.08    1.58  slgcp_1 391
    inner buffer      803        3.057    1.473    1.271     5.800    13.05   11.74  buf_16 37 buf_2 343 buf_4 215 buf_8 208
    leaf driver      1531        3.851    1.344    1.336     6.531    23.40   18.98  buf_16 44 buf_2 318 buf_4 418 buf_8 751
    sram tap            8        0.088    0.057    0.034     0.178     0.27    0.16  buf_8 8
    tap buffer         39        0.114    0.078    0.050     0.242     0.37    0.23  buf_2 39
    trunk              13        0.289    0.442    0.045     0.776     2.06    0.21  buf_16 13
    useful skew         6        0.009    0.002    0.002     0.013     0.02    0.02  buf_2 6
    total            4094       11.512    3.881    3.727    19.120    43.01   39.42

The die, the macro positions and the pins are those of release 1.0, since the stages up to
placement are unchanged, and the LEF outline and ``doc/pin_order.rst`` stay valid. The Liberty
models of the candidate differ in their clock latency, since its registers see the clock 0.17 ns
later on average at the slow corner (2.486 against 2.313 ns).
