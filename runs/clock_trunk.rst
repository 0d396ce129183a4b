Clock trunk and balanced leaves
===============================

The stock tree of run street reached the registers at 2.204 to 3.921 ns at the slow corner once routed
(5% to 95%: 2.279 to 2.995 ns), against 1.693 to 2.487 ns at the clock tree stage. Hold repair paid for
that spread with 2,004 delay cells, six of them (4.2 ns) on the failing setup path in ``u_color_b``.
The tree took 29.2 of the 74.7 mW. Three causes were read from the tree of run street:

- one clock gate served every register of its enable, up to 1,000 um and both streets apart, so the
  leaves below a gate crossed the middle macro rows;
- the builder balanced gated branches against free ones only coarsely;
- the later splits and moves by street changed the tree after it was balanced.

Structure
---------

The clock tree stage now builds the distribution from the floorplan, in the order of the Clock tree
section of the Bomura-SVC Specification. The core is cut into 42 leaf regions, every clock gate is
copied into each region that holds its registers (391 copies, 562 gates), and each region gets one
``sg13g2_buf_16`` tap at the centre of its sinks (39 taps; three regions hold no sinks). A trunk of
four ``sg13g2_buf_16`` stages (input, one root per street and column, eight branches) feeds the taps
and is routed on Metal4 and Metal5 at twice the width and spacing. The tree builder builds only
below the taps and the gates (``clock_tree_synthesis -clk_nets`` with the 39 tap nets and all gated
nets).

Run cts-roots-8 had one root per branch. It gave 1.118 to 1.952 ns at the clock tree stage, with
placement parasitics, but launch and capture in the two halves of a street shared only the input
buffer, so the derate applied to the whole trunk (finding K5 of the Bomura-SVC Design Review). Run
cts-roots-4 has one root per street and column and gave 1.085 to 1.951 ns. Its tap outputs were at
0.77 to 1.00 ns and its leaves spread 0.87 ns::

    clock_tap_east_0_3               A 0.658 X 0.766
    clock_tap_street_a_0_0           A 0.697 X 0.851
    clock_tap_west_0_3               A 0.838 X 1.002
    1.086 n  3 clknet_1_0__leaf_clock_tap_net_east_0_3_regs <- clkbuf_1_0__f_clock_tap_net_east_0_3_regs
    1.950 n  6 clknet_4_4_0_u_color_a\/product_clk <- clkbuf_4_4_0_u_color_a\/product_clk

The earliest registers hung on the first builder level below a tap, the latest sat four buffer levels
below the copy of the ``u_color_a`` product gate.

Leaf balance
------------

After the builder, each subtree is padded with ``sg13g2_buf_2`` stages at its input by the margin of
its latest register group to the mean of the latest group in the die, as high in the tree as that
margin allows, in three passes. The first version rounded to the nearest stage and took the
registers from 1.085 to 1.852 to 2.048 ns with 706 buffers. Its overshoot came from the last stage,
which drives a whole register group and takes about 0.2 ns against 0.12 ns inside a chain, and is
now counted apart. A version with ``sg13g2_buf_4`` overshot further (1.855 to 2.140 ns, stage
0.137 ns). One version padded subtrees without registers (dummy loads) by the full eight stages in
every pass and was stopped at 6,625 buffers.

In the first flow run with the balance, the SRAM clock taps picked nets inside delay chains, whose
arrival was nearest their target. A ``sg13g2_buf_2`` then drove the tap across 400 um, and the
registers behind it reached 2.266 ns. The taps now take only tree buffers (``sg13g2_buf_8`` and
``sg13g2_buf_16``), and a net that already has 8 loads counts 0.1 ns worse, because the repair splits
it (finding K6).

Results
-------

Run trunk is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at commit a4c4a5d, rebuilt from the
clock tree stage. At the clock tree stage, with placement parasitics, the leaves read::

    leaf balance pass 1: target 1.955, registers 1.086 to 1.955, delay buffers 0 of 0.120 ns
    leaf balance pass 2: target 1.955, registers 1.721 to 2.008, delay buffers 441 of 0.114 ns
    leaf balance pass 3: target 1.955, registers 1.828 to 2.026, delay buffers 620 of 0.114 ns
    leaf balance: registers 1.867 to 2.027, delay buffers 660

The project's clock report (``make clock-report``, extracted parasitics) on the final database, and
sign-off's clock and power checks of the same run, give:

.. list-table::
   :header-rows: 1

   * - Figure
     - street (stock tree)
     - trunk
   * - Register arrival, slow corner, min to max (ns)
     - 2.204 to 3.921
     - 2.132 to 2.518
   * - Spread, slow corner, max - min (ns)
     - 1.717
     - 0.386
   * - Register arrival, slow corner, 5% to 95% (ns)
     - 2.279 to 2.995
     - 2.197 to 2.436
   * - Mean insertion delay, slow corner (ns)
     - 2.615
     - 2.303
   * - Register arrival, fast corner, min to max (ns)
     - 0.958 to 1.922
     - 0.968 to 1.220
   * - Spread, fast corner, max - min (ns)
     - 0.964
     - 0.252
   * - SRAM clock lead, slow corner (ns)
     - 0.364 to 0.442
     - 0.382 to 0.425
   * - Worst clock pin slew, typical corner (ps)
     - 198 (6 pins over 150)
     - 57.4
   * - Clock gates
     - 171
     - 562
   * - Clock buffers (``make cell-kinds``), in trunk with 508 dummy loads
     - 2,248
     - 3,562
   * - Hold delay cells in the final database
     - 2,004
     - 851
   * - Clock tree power of total power (mW)
     - 29.2 of 74.7
     - 36.7 of 81.6

The spread target of 0.40 ns at the slow corner is met and no clock pin is near the 150 ps limit.
Hold repair needs 851 delay cells instead of 2,004. The tree costs 7.5 mW more than the stock tree,
from the 391 gate copies and 660 delay buffers, and the 508 dummy loads that the builder adds to
balance its leaves. No attempt was made to take power back, for example by smaller leaf buffers
(the builder chose ``sg13g2_buf_16`` for leaves of three to six registers).

The copied gates open the class that finding K3 of the Bomura-SVC Design Review foresaw. A copy is
clocked at its region's tap, about 0.8 ns ahead of the registers below it, while its enable crosses
the die from the address and tag logic. Sign-off reads -1.114 ns on 59 such endpoints in run trunk
(see the record of the ECO stage), so setup is open. Where a gated subtree has delay buffers below its gate,
moving them above the gate would reduce that lead without changing the register arrivals. That has
not been tried.
