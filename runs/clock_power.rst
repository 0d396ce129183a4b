Clock tree power
================

Release 1.0 spends 36.7 of its 81.7 mW in the clock tree. The table below breaks that figure down
by kind of cell, from sign-off's own power of each instance in the release run of release 1.0 (the
final database of run rounds, typical corner, activity of the sustained workload), with the tree
read from the clock port down by ``scripts/clock_power.tcl`` on the same database and the typical
SPEF that sign-off extracted. ``scripts/clock_power.py`` splits each cell's switching power between
the wire and the pins of its output net by their capacitance::

    kind            cells  internal mW  wire mW  pins mW  total mW  wire pF  pin pF  masters
    delay buffer      660        1.813    0.411    0.930     3.154     2.03    4.88  buf_2 660
    dummy load        508        0.396    0.000    0.000     0.396     0.00    0.00  buf_16 13 buf_8 3 inv_1 473 inv_2 18 inv_4 1
    gate              171        0.517    0.031    0.203     0.751     0.51    3.03  slgcp_1 171
    gate copy         391        1.205    0.068    0.455     1.729     1.19    6.28  slgcp_1 391
    inner buffer      798        9.520    1.579    3.042    14.141    13.72   31.08  buf_16 798
    leaf driver      1536       11.530    1.432    1.442    14.405    24.49   20.42  buf_16 1536
    antenna diode      34        0.000    0.000    0.000     0.000     0.00    0.00  antennanp 34
    sram tap            8        0.089    0.058    0.034     0.180     0.27    0.16  buf_8 8
    tap buffer         39        0.834    0.083    0.153     1.070     0.39    0.72  buf_16 39
    trunk              13        0.294    0.452    0.105     0.851     2.11    0.49  buf_16 13
    useful skew         9        0.014    0.003    0.003     0.019     0.03    0.02  buf_2 9
    total            4167       26.212    4.118    6.366    36.696    44.72   67.09

By level, counted in cells from the clock port (level 1 is ``clock_input``, levels 2 to 4 hold the
trunk, its delay buffers and the taps)::

    level  cells  internal mW  wire mW  pins mW  total mW
    1          1        0.023    0.059    0.012     0.094
    2          4        0.072    0.128    0.017     0.217
    3          7        0.099    0.155    0.050     0.305
    4         29        0.283    0.133    0.097     0.513
    5         44        0.554    0.074    0.150     0.778
    6         65        0.860    0.148    0.217     1.226
    7        112        1.217    0.240    0.293     1.750
    8        196        1.621    0.346    0.549     2.516
    9        360        2.728    0.541    0.663     3.932
    10       633        2.598    0.401    0.999     3.998
    11       928        4.902    0.593    1.508     7.003
    12      1037        7.003    0.789    1.251     9.043
    13       604        3.398    0.391    0.470     4.259
    14       129        0.715    0.093    0.078     0.885
    15        16        0.137    0.026    0.012     0.176
    16         2        0.001    0.000    0.000     0.001

Internal power is 26.2 mW, and 21.1 mW of it is in the 2,334 ``sg13g2_buf_16`` that the tree builder
put on every level below the taps. Per edge, the typical Liberty gives a ``sg13g2_buf_16`` about
0.080 pJ of internal energy, a ``sg13g2_buf_8`` 0.040 pJ, a ``sg13g2_buf_4`` 0.019 pJ and a
``sg13g2_buf_2`` 0.010 pJ, while a leaf of five registers with its wire switches about 37 fF, or
0.027 pJ per edge. The wires of the whole tree take 4.1 mW, and the pins 6.4 mW, of which the
registers' clock pins are about a third. Dummy loads take little power (0.4 mW), but they are 508
cells. No net of the tree shows coupling worth a spacing rule, since wire switching is 11% of the
tree.

Sized tree
----------

The sized tree (``CLOCK_TREE=sized``) keeps the trunk, the taps, the gate copies, the builder's
topology and the leaf balance of release 1.0, and changes three things, all in the clock tree stage:

- every builder buffer and every tap buffer takes the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and
  ``_16`` whose output slew at the slow corner stays within 0.06 ns, from the latest buffers up;
- the builder adds no dummy loads;
- the SRAM taps take their clock only from tree nets that a ``sg13g2_buf_8`` or ``sg13g2_buf_16``
  drives, so that no driver has to be resized after the balance.

Trials at the clock tree stage, from the placed database of release 1.0 at 4 threads with placement
parasitics, judged the slew bound by the power estimate of ``scripts/clock_power.tcl`` (the workload
activity of release 1.0, a new buffer taking the activity of its driver), the worst clock gating
check and the cells:

.. list-table::
   :header-rows: 1

   * - Trial
     - Slew bound (ns)
     - Tree power (mW)
     - Worst gating check (ns)
     - Registers, slow (ns)
     - Delay buffers
     - Cells
   * - release 1.0 (run trunk)
     -
     - 35.8
     - +0.100
     - 1.862 to 2.096
     - 660
     - 62,531
   * - b
     - 0.10
     - 15.1
     - +0.214
     - 2.136 to 2.386
     - 1,119
     - 62,464
   * - c
     - 0.08
     - 16.7
     - +0.306
     - 2.117 to 2.375
     - 1,386
     - 62,719
   * - d
     - 0.06
     - 18.8
     - +0.188
     - 1.995 to 2.253
     - 1,096
     - 62,448

Cells include the eight macros. With 0.10 ns most leaves took a ``sg13g2_buf_2``, and the latest
register group came 0.3 ns later than in release 1.0. Trial a, the same as b but with the SRAM taps
choosing from every builder buffer, found few nets near its target for banks a2 and b1 and led them
by 1.2 ns. The gating figure at this stage did not follow the slew bound, and the bound of 0.06 ns
was kept for its lower insertion delay and its cell count, with the tree still under
20 mW against the target of 27.5 mW.

Run sized
---------

Run sized is ``make signoff CLOCK_TREE=sized NUM_CORES=12 SIGNOFF_ARGS=--record`` at commit e4d8232,
rebuilt from the clock tree stage, since the stages before it were unchanged. The clock tree stage
at 12 threads gave the buffer sizes and the leaf balance of trial d, and its databases of the clock
tree, global route and first repair stages are bit for bit those of run clean-1.1 (`Release 1.1`_)::

    clock buffer sizes: sg13g2_buf_8 959 sg13g2_buf_4 633 sg13g2_buf_16 81 sg13g2_buf_2 700
    leaf balance: registers 1.991 to 2.161, delay buffers 1096

The clock tree set a better start for the routed repair than in release 1.0. Sign-off's timing of the
routed database read -0.53 ns of setup (TNS -7.52 ns) and -0.06 ns of hold, against -1.114 ns
(-16.17 ns) and -0.034 ns in run trunk. The last round gave useful skew to five bits of the blend
product and ended its passes at +0.124 ns on the re-read parasitics, with the gates' clock pins
carrying the extra 0.2 ns::

    useful skew at u_blend/product_low[27]$_DFF_PN0_: 1 stages, setup 0.195 ns, launched paths 3.816 ns, hold 0.241 ns
    useful skew at u_blend/product_low[28]$_DFF_PN0_: 1 stages, setup 0.129 ns, launched paths 3.919 ns, hold 0.276 ns
    useful skew at u_blend/product_low[42]$_DFF_PN0_: 1 stages, setup 0.159 ns, launched paths 2.646 ns, hold 0.228 ns
    useful skew at u_blend/product_low[43]$_DFF_PN0_: 1 stages, setup 0.125 ns, launched paths 2.932 ns, hold 0.280 ns
    useful skew at u_blend/product_low[44]$_DFF_PN0_: 2 stages, setup 0.076 ns, launched paths 3.073 ns, hold 0.233 ns

Sign-off passed 28 checks and failed one, the antenna check::

    FAIL  antenna      0 of 1 items passed, 90 s
            fail nets: 1 nets break an antenna rule: net18719 on Metal3 at fanout15361/A (ratio 300.18, at most 200.00)
    SIGNOFF FAIL svc (not signed off): 28 passed; failed: antenna; ...

The last round's diode loop had put nine ``sg13g2_antennanp`` on net18719 in five rounds without
lowering the ratio of its 260 um Metal3 wire at the ``sg13g2_buf_1`` input of fanout15361. The last
round now resizes such a gate, here to ``sg13g2_buf_8`` (gate area 0.7254 against 0.1807 um2), and
routes its nets again. Tried on the final database of run sized, the flow's antenna check then found
no violation and the router no marker. The change is confined to the last round, so that the rounds
before it stay those of run sized.

Run sized gave the following figures. Run clean-1.1 repeats its stages up to the last repair round::

    power_mw=64.12 clock_power_mw=19.12 setup_slack_ns=0.218773 hold_slack_ns=0.060074
    setup/func/slow_1p08V_125C pass 0.21877 ns, u_address/camera_a[1]$_DFF_PN0_/Q to u_address/u_gate_address/u_icg_street_b_0_1/GATE
    slew/func/typ_1p20V_25C pass 67.202 ps (at most 150), u_output/g_word[13].word[8]$_DFF_PN0_/CLK

Its own checks were not run, because ``make scan-sim`` began to rebuild the repair rounds on the new
antenna step and was stopped.

Hold delay cells and cells
--------------------------

The clock tree stage left 790 hold delay cells and 62,458 cells with the macros, against 789 and
62,531 in release 1.0. Global route then raised the hold delay cells to 1,154, against 847, and run
sized ended with 1,185 hold delay cells and 67,342 cells without fill, over release 1.0's 870 and
66,792. 318 of the input ports, whose path had one ``sg13g2_dlygate4sd3_1`` after the clock tree
stage as in release 1.0, took a second one at global route. At the typical corner the hold slack of
``s_axis_lut_tdata[5]`` to ``u_lut_input/skid_beat[8]`` is then 0.831 ns, against 0.417 ns in release
1.0. Repair diodes on signal nets rose from 509 to 714. A trial on the global route database of run
sized removed each delay cell whose hold slack exceeds 1.2 times its delay by 0.1 ns, which took out
169 of the 1,154 (985 left, worst hold +0.04 ns on global route parasitics). That alone would not
reach 870, and it was not carried into a flow run. The first repair round of release 1.1 removes such
cells on sign-off's parasitics of the routed database instead, after the clock balance, and shares
tie cells between SRAM pins, which left 855 hold delay cells and 66,327 cells without fill in run
clean-1.1b (`Release 1.1`_).

Register spread
---------------

On the final database of run clean-1.1, ``make clock-report`` fails at the slow corner::

    register clock pins                  6424
    insertion delay, min                2.280 ns
    insertion delay, mean               2.486 ns
    insertion delay, max                2.734 ns
    skew, max - min                     0.455 ns
    skew, 95% - 5%                      0.265 ns
    registers with deliberate skew: 5, not counted above
    FAIL register spread 0.455 ns exceeds 0.40 ns

The latest registers are ``u_color_a/g_select[2].camera_copy[0]`` to ``[3]`` at 2.726 to 2.734 ns,
and the earliest ``u_color_b/g_row[0].product_low`` bits at 2.280 ns; 15 registers lie above
2.68 ns. At the clock tree stage the same tree spread over 0.254 ns (1.999 to 2.253 ns), so routing
added 0.2 ns, against 0.13 ns for the tree of release 1.0, as finding C4 of the Bomura-SVC Design
Review expected for the smaller buffers. The first repair round of release 1.1 balances the routed
tree on sign-off's parasitics, and run clean-1.1b ends at 0.393 ns (`Release 1.1`_).
