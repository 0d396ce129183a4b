Global route closed by clock layers and register placement
==========================================================

The first pass (run grt-3) ended global routing at -1.64 ns of setup and -0.43 ns of hold, and its
detailed route did not converge. The paths of that database were read with the global-route
parasitics, and three causes were found.

The tree nets were slower once routed than the tree builder had estimated. The clock tap of bank b0
hung on ``clknet_5_17_0_clk_regs``, a 1.2 mm net, whose wire took 1.05 ns at the slow corner, so the
macro was clocked 0.95 ns after its read data registers instead of 0.29 ns before them::

     6    0.135    0.109    1.046    3.675 ^ clkbuf_5_17_0_clk_regs/X (sg13g2_buf_16)
     8    0.082    0.086    0.279    3.954 ^ u_bank_b0/sram_clock_tap/X (sg13g2_buf_8)
                   0.115    0.006    3.960 ^ u_bank_b0/u_sram/u_macro/A_CLK
    ...
                   0.037    0.003    9.743 ^ u_bank_b0/bist_a_dout[3]$_DFF_PN0_/CLK
                                    -0.578   slack (VIOLATED)

On Metal2 and Metal3 the router detours around the macro rows, and those layers have four times the
resistance per micrometre of Metal4 and Metal5. Clock nets are now routed on Metal4 and Metal5
(``set_routing_layers -clock``), and the tree is built with the wire model of those layers.

The BIST read-back missed by 1.65 ns through a ``sg13g2_nand2b_1`` that drove the select mux output
2 mm across the die with 2.56 ns of delay and a slew far above 1 ns, yet within the library's limit of
2.5 ns. The flow constraints now set a maximum transition of 1 ns, so repair buffers such nets.

With those two changes (run grt-clock) global routing read -1.45 ns after repair. The worst paths ran
from the blend's transport registers ``u_blend/a_hold`` and ``b_hold`` to the blend products. The
placer had left those 60 registers in the streets, 400 to 700 um west of their loads and 430 um from
each other, so the leaf of their clock gate crossed the middle macro rows::

    NET clknet_4_0__leaf_u_blend/hold_clk
       clkbuf_4_0__f_u_blend/hold_clk X 1264800 914760
       u_blend/b_hold[14]$_DFF_PN0_ CLK 1273440 495180
       ...
     5    0.414    0.061    0.132    2.362 ^ clkbuf_4_0__f_u_blend/hold_clk/X (sg13g2_buf_16)
                   1.247    0.658    3.020 ^ u_blend/b_hold[18]$_DFF_PN0_/CLK

A fence region for the blend and the output FIFO in the east column failed in the global placer
(GPL-0301, 168% utilization, most of the column counted as blocked), and moving every cell of both
units into the column took placement to -2.57 ns, so both were dropped. The transport registers are
now moved to the centre of their loads after global placement. The run with that change stopped in
antenna repair with ``GRT-0183`` (heap underflow on ``clknet_0_u_blend/product_clk``), which the
closing notes of the sign-off command tie to the tree's non-default rule. The tree now routes on the
default rule. Run grt-blend then closed global routing to within 0.03 ns, with no overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Area (um2)
   * - grt-3 (13fff87)
     - global route and repair
     - -1.64
     - -59.28
     - -0.43
     - 0
     - 1,817,361
   * - grt-clock (a90a845)
     - global route and repair
     - -1.45
     - -26.91
     - -0.45
     - 0
     - 1,823,991
   * - grt-blend (d5b62c5), clock tree
     - clock tree and repair
     - 0.00
     - 0.00
     - 0.05
     - not routed
     - 1,763,312
   * - grt-blend (d5b62c5)
     - global route and repair
     - -0.02
     - -0.03
     - -0.11
     - 0
     - 1,810,976

In grt-blend the tree's insertion delay is 1.72 to 2.26 ns at the slow corner (mean 2.00 ns, against
2.74 ns in grt-3), and every SRAM clock leads its read data registers by 0.32 to 0.46 ns. Metal2 and
Metal3 are 43% used and Metal4 15%. Of the slews, 114 pins are still over a limit at global route,
among them SRAM BIST inputs at the fast corner's 0.38 ns and the clock pins behind one leaf of
``g_hweights[2].u_sideband_channel`` (1.43 ns). Those are left to the ECO stage after routing.
