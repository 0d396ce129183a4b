Release 1.5
===========

Release 1.5 signs the layout off at two clock periods, 6.734 ns (``svc``) and 6.06 ns (``svc_165``, the
165 MHz grade), with the function, ports, pins, die and cycle counts of release 1.4. The plan is in the
Bomura-SVC Specification (Speed grade), its review in the Bomura-SVC Design Review (Speed grade of
release 1.5), and the readings of the grade that led to it in the record Speed grade.

Release 1.5 is not signed off. Its build of record, one uninterrupted ``make signoff`` from a clean
checkout with an empty ``build/``, has not been run, and release 1.4 (commit 3a8787f) stays the release.
This record gives the state reached and the figures of the runs that were made.

Front end
---------

Run front-1.5 is ``signoff run signoff/svc.toml --only lock,design,bench,mutants,coverage`` on the RTL
with the sideband change (commit 18069a8). All twelve bench runs pass, the sustained run takes 38,745
cycles and every hit 17 cycles. 29 of 30 mutants over all modules and 19 of 20 in control logic are
caught, with the two survivors of release 1.4, and coverage is 100% of 560 lines and 177 branches. The
same bench run with ``signoff/svc_165.toml`` (``--only lock,design,bench``, commit 2eb9c25) passes at
the grade's period.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 107 s
   PASS  bench        15 of 15 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 197 s
   mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
   mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

RTL change
----------

The first stages of ``u_sideband_read`` and ``u_sideband_hweights`` load on every lookup, which takes
the stall off their clock gates. The path report that called for it and the change are in the record RTL
freeze. No pipeline edge, port, bank or ``TILE_SLOTS`` changed, and the synthesized netlist has 51,908
cells at 6,060 ps, as release 1.4's RTL has at that target.

Faults of the flow found at the grade
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What was seen
     - Cause
     - Fix
   * - grade-1
     - ``u_color_b/g_row[1].product_low[42]/SCD`` at -1.67 ns at global route
     - setup repair with buffering strung 51 ``sg13g2_buf_1`` on the scan data side load of a critical
       net
     - rebuffer chains of three or more cells are cut back to their last cell after the global route's
       setup repair and at the start of every repair round (commit 0909f16, moved by 15de578)
   * - review
     - the same removal inside a round's incremental route session stopped with GRT-0703 on release
       1.4's routed database
     - the incremental router cannot follow a removed buffer
     - each round removes the chains of the round before it ahead of its global route (finding G1)
   * - grade-2
     - sign-off's extraction of the first round's database: ``clock_net_root_east`` has no or partial
       parasitics, and the second round stopped
     - the first round's balance removed ``clock_delay16933`` and sized its driver ``clock_delay16934``
       from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` where it stood. The round routes again only the nets
       whose pins moved, so the wire of ``clock_net_root_east`` kept the old pin shape and left the new
       pin open.
     - the nets of a cell sized in place are routed again (commit b2960d9)
   * - grade-2
     - the clock report of the routed database at 6.06 ns: bank b1's SRAM clock leads its read data
       registers by 0.187 ns, and its read path has -0.052 ns of setup
     - the tree stage tapped b1 at 0.339 ns on placement estimates, and its tap net came out slower than
       the others once routed, while the other banks' leads grew to 0.424 to 0.551 ns
     - the first and the last repair round tap a bank again on the extracted parasitics when its lead
       lies more than 0.05 ns under 0.4 ns or 0.2 ns over it (commit 85e237b). On this database the step
       moved b1's tap only, to 0.400 ns on the estimate of its new net (review finding G3).

.. code-block:: text

   clock balance: remove clock_delay16933 (0.160 ns, 485 registers)
   FAIL  parasitics   0 of 3 items passed, 99 s
         fail slow_1p08V_125C: 1 of 65045 loaded nets have no or partial parasitics (unrouted or open?): clock_net_root_east

Release 1.4's fall in setup slack
---------------------------------

Release 1.4's worst setup path, ``u_color_b/matrix[34]`` to ``u_color_b/g_row[1].product_high[14]``, was
timed on the third round's database and on the final one, each on the parasitics that sign-off extracted
from it. The clock arrivals of both ends are the same in both databases (2.454 and 2.448 ns at the
launch, 8.890 ns at the capture), so the last round's balance did not move the path. Its data arrival
grew by 0.241 ns: the last round sized the fanout buffer behind the register from ``sg13g2_buf_4`` to
``sg13g2_buf_8``, legalization moved it, and the register, which the repair rounds never resize, then
drove 0.102 pF instead of 0.039 pF, 0.761 ns from clock to Q instead of 0.487 ns. The fall is therefore
in the matrix product stage's data path, made by the last round's sizing.

.. code-block:: text

   third round  matrix[34]/Q  fanout 2  0.039 pF  0.487 ns   fanout14538 sg13g2_buf_4
   final        matrix[34]/Q  fanout 2  0.102 pF  0.761 ns   fanout14538 sg13g2_buf_8

Runs
----

Run main-1.5 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone of commit cae2e42
with an empty ``build/``. Its databases up to the detailed route are byte-identical to run grade-2's,
whose early stages ran at 3 threads (global route ``2e3eef38``, route ``98179705`` by MD5). Its make was
stopped in the first repair round and started again in the same folder with ``flow/eco.tcl`` of commit
b2960d9 and ``flow/eco_first.tcl`` of commit 85e237b put in, so that from the first repair round on its
flow is that of 85e237b; the stages before it were taken over unchanged by their checksums. It is a
development run: it writes the views that the build of record needs committed beforehand, and it is not
that build.

.. figure:: ../doc/images/svc_route_1_5.png

   The routed database of run main-1.5 before its repair rounds, drawn by ``flow/picture_layout.py``
   (mode ``units``): the floorplan, the trunk and the placement of the units are those of release 1.4.

Run time of main-1.5 by stage, at 12 threads, from the dates of each stage's first input checksum and
its database. Run grade-2 ran its repair rounds beside it from 17:21 to 19:17, so the place to route
stages shared the 15 cores with another run at 12 threads and took longer than they would alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Minutes
   * - synthesis
     - 17:21:05
     - 17:21:56
     - 1
   * - floorplan, macros, pins, scan, power grid, spare cells
     - 17:21:56
     - 17:22:18
     - 0.4
   * - placement with its reports
     - 17:22:18
     - 17:27:08
     - 5
   * - scan stitching and clock tree
     - 17:27:21
     - 17:31:21
     - 4
   * - global route
     - 17:31:21
     - 17:43:22
     - 12
   * - detailed route with decap, antenna rounds and fill
     - 17:43:23
     - 19:00:37
     - 77

State of run main-1.5
---------------------

The first repair round of run main-1.5 moved bank b1's SRAM tap (lead 0.240 ns after the round's
balance, 0.400 ns estimated on the new net) and routed 1,548 nets again. Sign-off's extraction of its
database passed every loaded net, so the open net of run grade-2 is gone. Timed at 6.06 ns on that
extraction with ``constraints/svc_func_165.sdc`` (OpenROAD outside the flow), the database misses by up
to -1.45 ns, with -16.23 ns in total, where release 1.4's first round left -0.78 ns at 6.734 ns:

.. code-block:: text

   first round, sign-off's extraction, 6.06 ns
   u_mbist/mbist_a_dout[*]                          -1.45
   u_color_b/g_row[*].product_low[*]                -0.50
   u_address/u_gate_address/u_icg_street_b_0_1      -0.43
   u_mbist/mbist_b_dout[*]                          -0.40
   u_color_a/g_row[*].corrected[*]                  -0.38
   u_address/u_gate_address/u_icg                   -0.31
   u_color_b/g_row[*].result[*]                     -0.27
   u_lut_input/u_gate_entry/u_icg, u_gate_skid      -0.19, -0.20

The worst path runs from ``u_mbist/select_captured[2]`` through 2.7 ns of fanout buffers that take the
bank select to the 64 read-back muxes, then through an ``sg13g2_buf_2`` that drives 0.563 pF at 1.40 ns
of slew across the die. The second round repairs slew before setup, so this figure is not the last
word, but the structure is the cause: one 3-bit select drives muxes that stand between eight banks and
the north edge. The stall enables of the address gate copies in street b and the entry and skid gates
keep -0.2 to -0.43 ns, against the +0.05 ns that the release asks (review finding G2).

The second round repaired slew and setup with buffering and routed its changes. On the parasitics that
sign-off extracted from its database, the flow's constraints read -0.71 ns and -13.29 ns TNS, with hold
at +0.06 ns (release 1.4: -0.05 ns and -0.08 ns at the same point), and timed at 6.06 ns in ``func``
the database misses at 63 endpoints by up to -0.68 ns, -14.14 ns in total. No clock gating check
misses any more, and the misses are in three classes. The two rounds that follow only size cells; in
release 1.4 they took the worst slack from -0.05 ns to +0.036 ns, so they are not expected to close
0.68 ns:

.. code-block:: text

   second round, sign-off's extraction, 6.06 ns
   u_mbist/mbist_a_dout[*]                          -0.68
   u_color_a/g_row[*].corrected[*]                  -0.57
   u_color_b/g_row[*].product_low[*]                -0.49
   u_color_b/g_row[*].corrected[*]                  -0.10
   u_color_b/g_row[*].result[*]                     -0.07
   u_bank_a0/bist_a_dout[*]                         -0.03

The run went on into its third round when this record was written, and its last rounds, views, sign-off
runs and project checks had not run. What the next runs need, in this order:

- The BIST read-back at its cause: the select decoded and copied beside each bank's capture registers,
  so that the muxes shrink to an OR of eight words, with the Interface's BIST timing unchanged in cycles.
- The gain and matrix products of the colour units: the gain product split across edges 9 and 10, where
  the vertical lerp's sum has slack, and the matrix product's register drive, which the repair rounds
  never size (the cause of release 1.4's fall too).
- The stall enables of the address, entry and skid gates, which the second round brought above zero but
  whose +0.05 ns margin is not yet shown (review finding G2).
- A run of the resulting flow to its views, the views and ``runs/signoff.csv`` committed from it, and
  then the build of record from a clean checkout at that commit.

Repair rounds without rebuffering (trial eco-norebuffer)
--------------------------------------------------------

On run main-1.5's second round, 123 of the 195 buffers that the setup repair inserted stood in chains,
each cell driving only the next; the chain of 19 ``sg13g2_buf_2`` before
``u_color_b/g_row[0].product_low[4]`` took 2.3 ns, and the same endpoint had +1.19 ns on the routed
database before the rounds. Trial eco-norebuffer ran the second round again from main-1.5's first
round (4 threads) with the setup moves limited to ``sizeup,swap,clone,split`` (``flow/eco.tcl`` of
484b56a). Timed at 6.06 ns on sign-off's extraction of each result (same RTL, OpenROAD outside the
flow):

.. list-table::
   :header-rows: 1

   * - Second round
     - Buffers inserted by the setup repair
     - WNS (ns)
     - TNS (ns)
     - Worst ``u_color_b`` product
   * - main-1.5 (with rebuffering)
     - 195
     - -0.68
     - -14.14
     - -0.49
   * - eco-norebuffer
     - 0
     - -0.70
     - -5.63
     - -0.36

The worst path stays the BIST read-back of that RTL; the total falls to 40%. The rounds of the flow
now run without the rebuffer move.

Run main-1.5b
-------------

Run main-1.5b is ``make signoff NUM_CORES=12`` in a clean clone of commit 484b56a (one-hot read-back
select, repair rounds without rebuffering) with an empty ``build/``. It was stopped by its process
group after its first repair round, because its timing called for the read-back chains of fde7746.
Run time at 12 threads: synthesis 0.7 min, floorplan to placement 4 min, scan stitching and clock tree
4 min, global route 8 min, detailed route 56 min, first repair round 37 min.

.. code-block:: text

   6.06 ns, sign-off's extraction           WNS     TNS     hold (fast)
   route (before the first round)          -0.97  -10.97   -0.01
   first round                             -0.90   -7.28   +0.03

   first round, worst endpoints by class
   u_mbist/mbist_b_dout[15]                             -0.90
   u_lut_input/u_gate_entry/u_icg, u_gate_skid/u_icg    -0.29, -0.29
   u_blend/product_high[12]                             -0.25
   u_color_a/g_row[2].corrected[21]                     -0.19
   u_refill/u_gate_capture/u_icg                        -0.19
   u_address/u_gate_address/u_icg_street_b_0_1         -0.16
   u_color_b/g_row[0].product_low[16]                   -0.10

The global route read -0.42 ns on its own parasitics (run grade-2: -0.80 ns), and the detailed route
left no DRC marker. Three findings from its paths:

- The read-back path ran from macro to macro across both halves of the macro rows (RTL freeze record),
  which the chains of fde7746 remove.
- The first round made the entry gate's enable worse, -0.19 to -0.29 ns, although its repair read the
  path above -0.118 ns. Its electrical repair split the net of ``fanout18546``, which drives the tag
  compare from ``u_address/lookup_valid``, and put ``fanout20864`` and ``fanout20863`` (0.65 ns)
  into the path, for the library's fanout limit of 8. Such nets pass that limit only after the
  global route: the antenna diodes that the global and detailed routes add count as loads
  (``fanout18548``: 18 loads after the route). The electrical repair of the rounds does not weigh
  timing, so each round can lengthen a critical path that it buffers for fanout.
- A clock gating check is timed at the gate's clock pin, which the tree reaches 0.5 to 0.9 ns before
  the registers below the gate: ``u_lut_input/u_gate_entry/u_icg`` at 1.763 ns, its launching
  register ``u_address/lookup_valid`` at 2.699 ns (route, slow corner). The stall loop has that much
  less time than a register-to-register path of the same logic. Gate copies nearer the leaves would
  give it back, at the cost of more copies on the enable net.

Run main-1.5c
-------------

Run main-1.5c is the same command in a clean clone of commit fde7746 (read-back chains). It was
stopped by its process group in its first repair round, for the RTL of 27c46a3 and 76a5fb5.

.. code-block:: text

   6.06 ns                                     WNS     TNS
   global route (flow's parasitics)           -0.89  -50.21   u_color_a/g_row[0].corrected[34]
   route, sign-off's extraction               -1.58  -24.07   u_mbist/mbist_a_dout[30]

   route, worst endpoints by class
   u_mbist/mbist_a_dout[30]                             -1.58
   u_color_a/g_row[1].corrected[23]                     -0.55
   u_address/hweights_b[11]                             -0.45
   u_blend/product_low[28]                              -0.40
   u_color_b/g_row[0].product_low[16]                   -0.35
   u_lut_input/u_gate_skid/u_icg, u_gate_entry          -0.33, -0.31
   u_address/u_gate_address/u_icg_street_b_2_1         -0.26

The read-back chain now runs north as planned, but where it crosses the macro rows from street B to
street A an ``sg13g2_inv_1`` of stage 2 (``u_mbist/g_chain_port[0].g_stage[2].u_west/_071_`` at
(1103, 506) um, its load at (1100, 922) um) drove 420 um: 2.19 ns of slew on the global routes after the
second electrical pass, 2.79 ns once routed, 1.85 ns of delay. One more ``repair_design`` on fresh
global routes of that database (trial grt-third-pass, 3 threads) sized the driver to
``sg13g2_inv_2``, buffered the net, and took the pins over the slew limit from 103 to 42; the global
route stage now ends with that pass (2c5428d). The colour gain, at -0.89 ns on the global routes with
the same colour netlist as run main-1.5b's -0.40 ns, led to the gain product of 76a5fb5, and the stall
gates to the stall-last enables of 27c46a3 (RTL freeze record).

Run main-1.5d
-------------

Run main-1.5d is ``make signoff NUM_CORES=12`` in a clean clone of commit 76a5fb5, with
``flow/global_route.tcl`` of 2c5428d pulled in before its global route began; its flow from the global
route on is that of 2c5428d, and the earlier stages do not read that file. Its global route read
-0.43 ns and -14.41 ns TNS on the flow's parasitics (runs main-1.5b and main-1.5c: -0.42 and -0.89 ns),
with 26 lines of electrical violations in its report against 67 in run main-1.5c. The worst class
there is the edge 12 sum of the colour units (``u_color_b/g_row[2].result[6]``, -0.43 ns; trial
matrix-sum in the Speed grade record).

Its detailed route (``make grade-timing GRADE_STAGE=route``, 6.06 ns, sign-off's extraction) misses at
46 endpoints with -7.10 ns in total, against 154 endpoints and -24.07 ns in run main-1.5c:

.. code-block:: text

   -1.793  12  u_mbist/mbist_a_dout[*]/D
   -0.506   1  u_mbist/mbist_b_dout[*]/D
   -0.397   2  u_address/u_gate_address/u_icg*/GATE
   -0.171   8  u_color_a/g_row[*].corrected[*]/D
   -0.139  10  u_color_b/g_row[*].result[*]/D
   -0.101   2  u_address/needed_b[*]/D
   -0.091   2  u_address/hweights_b[*]/D
   -0.070   2  u_blend/product_high[*]/D
   ...      7  classes above -0.04

The skid and entry gates no longer miss, and the gain class fell from -0.55 to -0.17 ns. The read-back
chain is the worst path by 1.3 ns, again where it crosses the macro rows: stage 2 of the east chain
(``u_mbist/g_chain_port[0].g_stage[2].u_east/_144_``, an ``sg13g2_inv_1`` at (1305, 510) um) drives its
load at (1303, 930) um through 0.397 pF, 2.49 ns of slew and 1.73 ns of delay. Between the two points
stand macro rows 2 and 3 of the east half, which block Metal1 to Metal4, so the wire detours to a
channel or to the east column; on the global routes the third electrical pass did not see it over its
limit. The 128 read-back bits that cross the macro rows (B words of both ports in both halves) need a
driver and repeaters sized for the detour that the detailed route takes, planned in the flow like the
bank buffers, rather than left to the repair.

Its first repair round repaired in its own timing to -0.034 ns (``u_bank_b0/rd_data[16]``), inserted 62
buffers for slew and 48 for hold, and routed its changes. On sign-off's extraction of its database
(``make grade-timing GRADE_STAGE=eco1``) it misses at 22 endpoints by up to -0.66 ns, -3.19 ns in total,
with hold at -0.00 ns on the flow's constraints:

.. code-block:: text

   -0.663   6  u_address/u_gate_address/u_icg*/GATE
   -0.165  10  u_color_b/g_row[*].result[*]/D
   -0.112   2  u_address/needed_a[*]/D
   -0.071   2  u_address/vweights_a[*]/D
   -0.040   1  u_mbist/mbist_a_dout[*]/D
   -0.030   1  u_blend/product_high[*]/D

The round's electrical repair buffered the read-back crossing (-1.79 to -0.04 ns). The address gate's
enable, which reaches its copies in both streets, went from -0.40 to -0.66 ns in the same round, as the
entry gate's did in run main-1.5b. Run main-1.5d went on into its second round when this was written;
its last rounds, views, sign-off runs and project checks had not run, so no sign-off figure of release
1.5 exists yet and ``signoff/pending`` holds nothing for it.

What the next runs need
-----------------------

In the order of the classes' misses on the routed databases of runs main-1.5b to main-1.5d (6.06 ns,
sign-off's extraction):

- Carry chains of the arithmetic. ABC's area script maps the last adder of every product and sum as one
  carry chain (16 gates in the colour gain and in the matrix row sum); the speed script is slower and
  larger on this design (Speed grade record), and splitting the adder into kept modules costs more
  cells than the bound leaves (trial gain-prefix). The gain's carry-save reduction is in the RTL; what
  is left is an adder structure that keeps its depth through the area script at a cost of a few hundred
  cells, for the gain, the matrix row sums, the matrix products and the blend.
- The stall gates. The gating check is timed at the gate's clock pin, 0.5 to 0.9 ns before the
  registers below it; the enables now take the stall last, and copies at the leaves were worse (trial
  gate-leaf). The address gate's enable still reaches 10 to 11 copies across both streets.
- Electrical repair inside the repair rounds. The rounds' ``repair_design`` splits nets for the fanout
  limit of 8 that the antenna diodes of the global and detailed routes push over it, and does so on the
  critical enable of the entry gate (run main-1.5b). The diodes belong before the last electrical pass,
  or on jumpers (``repair_antennas -jumper_only``), which add no load.
- Then a run of the resulting flow to its views, the views and ``runs/signoff.csv`` committed from it,
  and the build of record from a clean checkout at that commit, in a session of its own: the flow takes
  about four and a half hours at 12 threads (run main-1.5b: 73 minutes to the end of the detailed route,
  37 minutes per repair round).
