Release 1.4.1
=============

Release 1.4.1 is a new spin of the base layers at 148.5 MHz (configuration ``svc``). Its RTL takes a
configuration beat from the LUT port into the entry register without a credit, as the Bomura-SVC
Specification (Credit rule) states; release 1.4 held such a beat to the credit count and put it into
the skid buffer once the count had reached K (record RTL freeze, the change of function after the
freeze). The RTL also holds the changes for timing alone of the 165 MHz grade work (record Release
1.5), and the flow of that work builds it with ``FLOW_GRADE=svc``, at 6.734 ns. The plan and its
targets are in the Bomura-SVC Specification (Release 1.4.1).

Front end
---------

The bench is the locked one, which holds run ``test=config``: a colour beat behind a stream of hits,
with the pixel port stalled for one to three cycles at an offset swept across its arrival.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - front-1.4.1-pre
     - 9fffbec (the RTL before the change) with the locked bench
     - run ``test=config`` fails: a LUT beat accepted 2 edges after a configuration beat that waits in
       the entry register, at cycle 15,843
   * - front-1.4.1-bench
     - 19be1ab
     - 15 of 15 bench items, 37 s at 3 threads
   * - front-1.4.1
     - 19be1ab
     - 15 of 15 bench items, 38,745 cycles sustained and 17 on every hit; mutants 29 of 30 (one more
       proved equivalent) and 19 of 20, with the survivors ``rtl/tag_unit.sv:166`` and
       ``rtl/refill_unit.sv:193`` of run front-1.5e; coverage 100% of 571 lines and 179 branches

.. code-block:: text

   front-1.4.1  PASS  bench        15 of 15 items passed, 103 s
   front-1.4.1  PASS  coverage     3 of 3 items passed, 104 s
   front-1.4.1  PASS  mutants      2 of 2 items passed, 192 s
   front-1.4.1  mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
   front-1.4.1  mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Run main-1.4.1: the outline moved
---------------------------------

Run main-1.4.1 is ``make views NUM_CORES=12`` in the working checkout with an empty ``build/``, from
commit fd6cb08 (the last repair round's output buffers of 4ccdf0b were taken in before that round
started). Synthesis at 6.734 ns gave 53,890 cells, against release 1.4's 51,900 at the same target. The
floorplan derived the outline from this netlist and gave a core of 2137.4 x 1425.1 um and a die of
2157.6 x 1447.74 um, 3,123,642 um2 against the specification's 3,100,000 um2, with every pin moved, so
its LEF was not release 1.4's. ``make views`` then stopped at the check of the grade's SDC view, which
``scripts/check_views.tcl`` did not know. Both are mended in commit 02afb5d: the floorplan sets the core
of the frozen netlist, 2126.4 x 1417.5 um, and the view check knows ``sdc_func_165``. With the view
check mended the views of main-1.4.1 passed every check and every fault run but the LEF's checksum.

Its final database, timed by ``signoff run signoff/svc.toml --only parasitics,slack`` in a copy
(3 threads), read +0.042 ns of setup at ``u_color_b/g_row[0].product_high[15]`` and +0.063 ns of hold,
with every clock gating check at +0.137 ns or more. Its run time by stage, at 12 threads, from the
dates of the stage files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - WNS / TNS (ns), hold (ns)
   * - synthesis
     - 0.7
     -
   * - floorplan, macros, pins, scan, grid, spares
     - 0.4
     -
   * - placement
     - 2.1
     - -0.67 / -28.96 at 6.06 ns (the placement report times the grade's constraints)
   * - scan stitching
     - 0.6
     -
   * - clock tree
     - 2.8
     - 0.00 / 0.00, +0.05 (placement estimates)
   * - global route
     - 3.2
     - -0.07 / -0.32, +0.05 (global routes)
   * - detailed route
     - 51.0
     - -0.34 / -0.44, -0.06 (flow); -0.68 / -3.87, -0.05 on sign-off's parasitics
   * - first repair round, with the extraction of its input
     - 40.3
     - -0.30 / -2.97 on sign-off's parasitics of its output
   * - second repair round
     - 33.6
     - -0.17 / -0.70
   * - third repair round
     - 19.5
     - -0.11 / -0.18
   * - last repair round
     - 23.3
     - +0.042, hold +0.063 (sign-off's slack check)

After the second round the worst paths started at registers that drive a long wire:
``u_color_b/matrix[1]`` (``sg13g2_sdfrbpq_2``, the largest scan flop with Q) drove 268 fF at 0.86 ns of
slew and 0.92 ns from its clock, to -0.169 ns, and ``u_address/tile_y_a[8]`` drove the address gate
enables at 0.71 ns, to -0.089 ns. No sizing can help there, so the last round puts a buffer at the
output of such a register when its launched paths are short of setup (commit 4ccdf0b). In the last
round of main-1.4.1 the sizing passes had already lifted the matrix path, and two registers took the
buffer (``u_address/camera_b[1]`` and ``u_address/tile_y_a[8]``).

Run main-1.4.1b
---------------

Run main-1.4.1b is ``make views NUM_CORES=12`` in the same folder at commit 02afb5d, which built every
stage again from the floorplan on the fixed outline; synthesis was unchanged. The floorplan placed the
netlist at 53.63% in the core of 2126.4 x 1417.5 um, and the die is release 1.4's, 2146.56 x 1440.18 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - WNS / TNS (ns), hold (ns)
   * - floorplan, macros, pins, scan, grid, spares
     - 0.4
     -
   * - placement
     - 1.9
     - -0.57 / -29.49 at 6.06 ns (the placement report times the grade's constraints)
   * - scan stitching
     - 0.6
     -
   * - clock tree
     - 3.1
     - 0.00 / 0.00, +0.05 (placement estimates)
   * - global route
     - 2.8
     - -0.01 / -0.01, +0.05 (global routes)
   * - detailed route
     - 49.7
     - -0.18 / -0.79, -0.03 (flow); -0.55 / -5.95, -0.02 on sign-off's parasitics
   * - first repair round, with the extraction of its input
     - 46.9
     - -0.08 / -0.19, +0.03 on sign-off's parasitics of its output; 658 nets routed again
   * - second repair round
     - 28.3
     - -0.18 / -0.20, +0.06 (``u_address/u_gate_address/u_icg_street_b_0_1/GATE`` from
       ``u_address/tile_x_b[6]``, 0.57 ns of output slew); 87 nets routed again
   * - third repair round
     - 19.6
     - +0.014, +0.06; the worst check is the gate enable ``u_icg_street_a_1_0`` from
       ``u_address/lookup_valid``; 14 nets routed again
   * - last repair round
     - 24.5
     - 0.00 / 0.00, +0.07 (flow); +0.215, +0.061 at sign-off; 192 balance chains in front of 745 early
       registers, no register output buffer needed; 601 nets routed again
   * - GDS and views
     - 3.5
     - every view check and fault run passed; the LEF equals release 1.4's

The figures of each repair round are sign-off's timing of the round's output, which the next round reads
before it repairs, except where marked (flow), the flow's own extraction. The last round's passes aimed
at +0.2 ns with the clock gates' setup uncertainty raised by 0.2 ns, and its step for registers that
drive a long wire found none short of setup.

Sign-off
--------

Once ``make views`` of run main-1.4.1b had passed, its small views were committed (commit 2d0269d), and
``signoff run signoff/svc.toml -j 12 --record`` ran in the same folder and wrote its figures to
``runs/signoff.csv``, followed by each of the project's own checks as ``make signoff`` runs them. The
sign-off command took 26 minutes, DRC the longest check (1,495 s).

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  slack        39 of 39 items passed, 126 s
   PASS  power        3 of 3 items passed, 296 s
   PASS  ir           2 of 2 items passed, 495 s
   PASS  lvs          10 of 10 items passed, 508 s
   PASS  routing      6 of 6 items passed, 810 s
   PASS  drc          3 of 3 items passed, 1495 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 45 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS svc: 31 passed; not applicable: frozen, levels, record

All 22 project checks then passed: ``scan-sim`` (eight chains of 807 and 808 flops), ``x-check``,
``check-fanout`` (worst datapath register 23 sinks), ``check-floorplan`` and its fault run,
``check-gating`` (565 gating checks, worst +0.362 ns) and its fault run, ``clock-report`` and its fault
run, ``clock-power`` and its fault run, ``utilization`` and its fault run, ``check-spares`` and its fault
run, ``decap-map`` and its fault run, ``trace-chains`` and its fault run, ``lef-unchanged`` and its
fault run, and ``pin-order-unchanged``.

Run release-1.4.1 is ``signoff run signoff/svc.toml --release -j 12`` in the same folder with its
own output folder, at commit 527bf99, which holds the record of the sign-off run in
``runs/signoff.csv``. It ended SIGNOFF PASS with 32 checks, the record among them.

.. code-block:: text

   release-1.4.1  PASS  record       18 of 18 items passed, 0 s
   release-1.4.1  SIGNOFF PASS svc: 32 passed; not applicable: frozen, levels

Release 1.4 against release 1.4.1
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (clean-1.4, clean-1.4b)
     - Release 1.4.1 (main-1.4.1b)
   * - RTL
     - per-frame read error status
     - credit of a configuration beat from the port; the sideband loads, BIST read-back chains,
       stall-last gate enables and colour gain product of the grade work (record RTL freeze)
   * - Synthesized cells (sign-off's count), at 6.734 ns
     - 51,900
     - 53,882 (51,406 logic cells)
   * - Setup WNS, ``func`` / ``shift``; TNS
     - +0.036 / +26.292; 0
     - +0.215 / +26.389; 0 (``u_address/vweights_b[10]`` from ``u_lut_input/entry_beat[57]``)
   * - Worst clock gating check, ``func``
     - +0.215
     - +0.362 (``u_address/u_gate_address/u_icg_street_b_0_1/GATE``)
   * - Hold, fast / slow
     - +0.038 / +0.095
     - +0.061 / +0.124
   * - Clock pin slew, typical (ps)
     - 69.2
     - 66.4
   * - Register insertion delay, slow, min to max; spread slow (``make clock-report``)
     - 2.309 to 2.653; 0.344
     - 2.328 to 2.677; 0.349
   * - SRAM clock lead over the read data registers, slow
     - 0.301 to 0.488
     - 0.392 to 0.499
   * - Delay and balance buffers (``make clock-power``)
     - 964 and 121, 1,085
     - 1,193 together (192 balance chains of the last round in front of 745 registers)
   * - Power: clock tree / total, typical, sustained workload
     - 19.45 / 64.35
     - 20.02 / 65.30 (bounds 20.2 / 67.5)
   * - IR drop, VDD
     - 0.224%
     - 0.202% (2.43 mV)
   * - Hold delay cells; cells without spare, decap, tie and fill (``make utilization``)
     - 860; 66,100
     - 857; 67,580 (bounds 900; 69,400)
   * - Scan flops in eight chains
     - 6,430
     - 6,459
   * - Spare groups, worst reach of a complete group, worst reach of a kind (``make check-spares``)
     - 124, none used; 144.4 um; 137.0 um
     - 124, none used; 144.9 um; 137.0 um
   * - Decap: share of the free row area, cells, capacitance; tile (8, 5)
     - 94.4%, 99,340, 2.96 nF; 262 cells, 9.28 pF
     - 94.4%, 98,918, 2.94 nF; 269 cells, 9.42 pF
   * - Wire length (um), vias; DRC, LVS, antenna
     - 4,579,267, 476,887; 0, pass, pass
     - 4,415,206, 477,396; 0, pass, pass
   * - Die; LEF, West-Edge Pin Order
     - 2146.56 x 1440.18 um
     - the same die; equal to release 1.4's (``make lef-unchanged``, ``pin-order-unchanged``)

Not run or not met
------------------

- The build is not one uninterrupted ``make signoff`` from an empty ``build/``. Run main-1.4.1 built
  every stage in the working checkout's cache folder; run main-1.4.1b built them again from the
  floorplan in the same folder; sign-off and the own checks ran there once the views were committed,
  as ``signoff run signoff/svc.toml -j 12 --record`` and one ``make`` call for each own check, the
  commands that ``make signoff`` runs after the views, which it would have built a second time.
- The lock check passed in the working checkout, which holds the locked copy beside it.
- The clock tree takes 20.02 mW against the bound of 20.2 mW, 0.57 mW more than release 1.4's. Its 210
  balance buffers, most of them in the 192 chains that the last round put in front of 745 early
  registers, take 0.886 mW (``make clock-power``).
- The configuration ``svc_165`` was not run on this layout, and the 165 MHz grade is not signed off.
