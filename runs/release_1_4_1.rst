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

Run main-1.4.1b is ``make views NUM_CORES=12`` in the same folder at commit 02afb5d, which builds every
stage again from the floorplan on the fixed outline (synthesis unchanged). It was running when this
record was written.
