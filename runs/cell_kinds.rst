Cells by kind at every stage
============================

Run street routed 64,896 cells against 51,892 synthesized. ``make cell-kinds`` now reports the cells
and their area by kind at synthesis, floorplan, placement, clock tree, global route, route and final,
from each stage's database, with the name prefixes that tell which step added them. The same kinds
are written by ``make utilization`` for one database. The table below is run trunk (cells without
tap and fill, and the fill itself), with the final database of run rounds, whose stages up to routing
are those of run trunk, in the last column:

.. list-table::
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placement
     - Clock tree
     - Global route
     - Final
     - Final, rounds
   * - Logic
     - 42,668
     - 42,668
     - 42,676
     - 42,676
     - 42,676
     - 42,676
   * - Flops
     - 6,429
     - 6,429
     - 6,429
     - 6,429
     - 6,429
     - 6,429
   * - Clock gates
     - 171
     - 171
     - 562
     - 562
     - 562
     - 562
   * - Clock buffers
     - 0
     - 0
     - 3,562
     - 3,562
     - 3,562
     - 3,571
   * - Hold delay cells
     - 0
     - 0
     - 789
     - 847
     - 851
     - 870
   * - Repair buffers
     - 2,595
     - 6,263
     - 7,681
     - 7,959
     - 7,995
     - 8,117
   * - Tie cells
     - 29
     - 832
     - 824
     - 824
     - 824
     - 824
   * - Antenna diodes
     - 0
     - 0
     - 0
     - 3,477
     - 3,688
     - 3,743
   * - Total without fill
     - 51,892
     - 56,363
     - 62,523
     - 66,336
     - 66,587
     - 66,792
   * - Fill
     - 0
     - 0
     - 0
     - 0
     - 90,999
     - 90,799

Synthesis counts its buffers as repair buffers, and the floorplan removes them. At placement 1,160
of the repair buffers are the per-bank buffers of the SRAM pin nets (``bank_buffer_*``) and 4,129 the
placer's timing buffers (``place*``). The clock tree stage adds 391 gate copies, 52 trunk and tap
buffers, 660 delay buffers of the leaf balance, 8 SRAM taps, 2,334 builder buffers and 508 builder
dummy loads. 3,232 of the antenna diodes sit beside the macro pins (``macro_diode_*``). The 800 tie
cells that the floorplan adds carry the prefix of the macros (``u_macro``) and hold SRAM pins at fixed
levels.
