Speed grade
===========

These runs read the 165 MHz grade (6.06 ns) before the flow of release 1.5 was settled. The plan that
they led to is in the Bomura-SVC Specification (Speed grade), and its review in the Bomura-SVC Design
Review (Speed grade of release 1.5). Every figure is at the slow corner with the specification's
uncertainty and 5% derate. The flow runs used 8 or 12 threads and the trials 2 to 4.

Release 1.4 at 6.06 ns
----------------------

Run grade-read times release 1.4's final database (run clean-1.4b) in OpenROAD at 6.06 ns, on the
parasitics that sign-off extracted from it, with ``constraints/svc_func_165.sdc``. 249 endpoints miss,
with a worst slack of -0.64 ns and a total of -44.6 ns.

.. code-block:: text

   u_color_b/matrix[34] -> u_color_b/g_row[1].product_high[14]     -0.64
   u_lut_input/entry_beat[57] -> u_address/needed_b[1]              -0.63
   u_blend/b_hold[1] -> u_blend/product_high[12]                    -0.56
   u_bilinear_a/rgb_out[10] -> u_color_a/g_row[0].corrected[21]     -0.48
   u_address/camera_b[1] -> u_lut_input/u_gate_entry/u_icg/GATE     -0.46

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ns)
     - Total (ns)
   * - ``u_color_a``
     - 101
     - -0.48
     - -16.41
   * - ``u_color_b``
     - 86
     - -0.64
     - -14.23
   * - ``u_address``
     - 29
     - -0.63
     - -6.38
   * - ``u_blend``
     - 15
     - -0.56
     - -3.75
   * - ``u_lut_input``
     - 8
     - -0.46
     - -2.28
   * - ``u_sideband_hweights``
     - 2
     - -0.39
     - -0.72
   * - ``u_bank_a2``, ``u_bank_a3``
     - 3
     - -0.20
     - -0.55
   * - ``u_mbist``
     - 4
     - -0.10
     - -0.20
   * - ``u_refill``
     - 1
     - -0.09
     - -0.09

The worst path spends 0.78 ns from the clock pin of ``u_color_b/matrix[34]`` to its Q, which drives
0.10 pF, and 0.45 ns of setup at a product register whose D pin sees 0.42 ns of slew. The path to
``u_address/needed_b[1]`` passes an ``sg13g2_o21ai_1`` that drives 0.116 pF at 1.74 ns of slew. Both
are sizing and buffering left undone by a repair that aimed at 6.734 ns.

The same database was timed once more with the clock paths underated. On the ten worst paths the 5%
derate of the clock paths takes 0.10 to 0.23 ns, 0.222 ns of the worst path's -0.638 ns. The registers
see the clock 2.2 to 2.6 ns after the pin, and on these paths only ``clock_input`` is common.

Synthesis at 6.06 ns
--------------------

Run grade-synth synthesized the RTL of release 1.4 with the flow's settings at a target of 6,060 ps,
and with Yosys's Booth multipliers, and timed each netlist in OpenSTA without wires, on ideal clocks,
with the grade's constraints and the reset and scan enable nets ideal. Worst slack by class (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Flow settings
     - Booth, every unit
     - Booth, colour and blend
   * - Gain (``corrected``)
     - +1.33
     - +1.17
     - +1.09
   * - Matrix products
     - +1.48
     - +1.27
     - +1.19
   * - Matrix sum (``result``)
     - +1.52
     - +1.31
     - +1.24
   * - Blend products
     - +1.76
     - +1.29
     - +1.21
   * - Lerp products
     - +2.61
     - +2.05
     - +2.61
   * - Cells
     - 51,908
     - 56,343
     - 52,031

Booth multipliers are slower on every product and larger, so they are not used. Targets of 5,000 and
4,000 ps gave the same netlist as 6,060 ps, because the area script of ABC does not read the target.
``synth -arith_tree`` was slower as well, +0.96 to +1.26 ns on the colour classes, with 53,722 cells. The RTL of release
1.5 gives 51,908 cells at 6,060 ps, as release 1.4's does.

Run grade-1
-----------

Run grade-1 is ``make global-route`` at commit 2eb9c25 with the flow's period at 6.06 ns, at 8 threads,
followed by ``make eco`` at 12 threads, which was stopped during the detailed route to give the cores to
run grade-2.

.. code-block:: text

   place   repair_timing final  WNS -0.038  (ideal clocks, 769 endpoints left, SRAM read)
   cts     repair_timing  start WNS -1.119  u_sideband_hweights/g_stage[1].u_gate/u_icg_street_a_3_0/GATE
   cts     repair_timing  final WNS +0.033
   grt     repair_timing  start WNS -0.764, final -0.416, 998 buffers inserted
   grt     summary              WNS -1.67   u_color_b/g_row[1].product_low[42]/SCD

The last path runs from ``u_color_b/g_row[1].product_low[25]`` through 51 ``sg13g2_buf_1`` named
``rebuffer*`` to the scan data pin of the next flop of its chain. The setup repair of global routing had
put one buffer behind another on this side load of a critical net. The library times the scan data pin
in ``func`` too, so sign-off would see it. The global route database held 1,018 rebuffer cells, against
119 in release 1.4, and chains of 2 to 51 of them. Cutting every chain of three or more back to its last
cell removed 170 cells and took the worst slack on placement estimates from -1.21 to -0.24 ns in a trial
on the same database. That step is now part of the global route stage and of every repair round.

The cell counts after global route were 67,135 (legalizer count) against 66,236 in run clean-1.4.

Run grade-3
-----------

Run grade-3 took run grade-2's stages up to the spare cells and moved the matrix and gain registers of
both colour units to the centre of their loads after global placement, as the blend input registers are.
The placer had left those of ``u_color_b`` up to 600 um north of their products. At global route the
worst slack on placement estimates was -0.16 ns against 0.00 ns in run grade-2, and -0.86 ns against
-0.80 ns on the global routes, so the move was not taken into the flow.

Gain product structure (trials gain-csa and gain-prefix)
--------------------------------------------------------

After the detailed route and global route of runs main-1.5b and main-1.5c, the colour gain path
(``u_bilinear_a/rgb_out`` or a gain copy to ``u_color_a/g_row[*].corrected``) is the deepest path of the
grade: -0.40 and -0.89 ns on the global routes of the two runs, with the same netlist of the colour
units. On the synthesized netlist of commit 532deea, timed at 6.06 ns without wires, the path is a
carry-save part of about eight XOR levels followed by a carry chain of 16 ``sg13g2_nand2`` and
``sg13g2_nand3`` gates (1.34 ns of the 4.33 ns arrival); on main-1.5c's global routes the same chain
takes 2.6 ns. ABC's area script, which the flow uses, maps the final adder of the product as one carry
chain. The speed script (``ABC_AREA = 0``) was slower on the same netlist (+0.795 ns against +1.325 ns
on the gain) and added 10,005 cells, so it is not a way out.

Two gain products written out in the RTL were synthesized in trial clones of 532deea. Each computes
``(colour * gain + 128) >> 8`` from ten partial products and the rounding constant, reduced three rows to
two in five levels, with a Kogge-Stone adder for the last two rows; one product serves the three rows of
a colour unit, as the merged multipliers of synthesis do now. Both equal the RTL's expression on all
1,048,576 inputs (Verilator, exhaustive). Netlist timing at 6.06 ns without wires, slow corner:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst slack of ``u_color_a`` corrected (ns)
     - Cells of the design
   * - base (532deea)
     - +1.325
     - 52,324
   * - gain-csa: reduction and adder in one kept module
     - +1.835
     - 53,778 (+1,454)
   * - gain-prefix: each level of the adder a kept module
     - +2.128
     - 56,670 (+4,346)

In trial gain-csa ABC again mapped the adder as a chain of 17 gates, so its gain comes from the
reduction. Trial gain-prefix keeps the adder's five levels, but the ports of the level modules cost 1,050
inverters and 378 buffers, and its cells would take the design past the specification's bound of 69,400
(release 1.4: 66,100). Neither is in the RTL. A carry-select or two-level lookahead adder over the upper
twelve bits, kept in fewer modules, is the next candidate.

A carry-select adder (trial gain-select) in place of the Kogge-Stone adder of trial gain-csa, with the
two six-bit blocks of bits 8 to 19 each in a kept module per carry in, gave +1.659 ns with 53,142 cells
(+818) on the same netlist timing: its blocks were again mapped as carry chains, 0.9 ns for six bits.

Clock gate copies at the leaves (trial gate-leaf)
-------------------------------------------------

A clock gating check is timed at the gate's clock pin, which the tree reaches 0.5 to 0.9 ns before the
registers below the gate (run main-1.5b). Trial gate-leaf cut each region's registers of a gate in
halves along their longer side until a group held at most 8, and gave each group a gate copy of its
own, so that no buffer stands below a gate. It ran the clock tree stage of run main-1.5b's stitched
database again at 3 threads. The gating checks were timed on placement estimates with the built tree:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - main-1.5b
     - gate-leaf
   * - Gate copies
     - 367
     - 962
   * - Clock buffers of the builder (sizes 2, 4, 8, 16)
     - 2,364
     - 3,809
   * - Delay buffers of the leaf balance
     - 1,132
     - 1,271
   * - Balance target (slow corner)
     - 2.178 ns
     - 2.031 ns
   * - ``u_lut_input/u_gate_entry``: copies, worst gating slack
     - 2, +0.259 ns
     - 16, +0.103 ns
   * - ``u_lut_input/u_gate_skid``
     - 3, +0.093 ns
     - 19, +0.049 ns
   * - ``u_address/u_gate_address``
     - 11, +0.153 ns
     - 29, +0.057 ns

The tree's latency fell by 0.15 ns only, and the enable of each critical gate reached 16 to 29 copies
instead of 2 to 11, so every stall gate lost slack. The copies stay by region.

Matrix row sum (trial matrix-sum)
---------------------------------

On the global routes of run main-1.5d the worst class is the edge 12 sum of ``u_color_b`` and
``u_color_a`` row 2 (-0.43 ns at ``u_color_b/g_row[2].result[6]``): the carry-save part of the six
partial products runs to 5.62 ns and a carry chain of 16 gates to 7.64 ns, before the saturation
select. A kept module that reduces the seven rows (six partial products and the offset) three to two in
four levels before one ``row_adder`` (equal to the RTL's sum on 2,000,000 random inputs and the sign
corners, Verilator) was synthesized in a trial clone of 770fa29: the worst sum path read +1.284 ns
against +1.350 ns without it, with 56,546 cells against 53,928. The sum is already reduced in carry-save
form by synthesis, so the trial is not taken; the carry chain of its last adder is what is left.

OpenROAD's ``restructure -target timing`` (slack threshold 1.6 ns, on run main-1.5d's synthesized
netlist with the grade's constraints) stopped with signal 11 after its first cone searches, so logic
restructuring of the carry chains by the tool was not measured.
