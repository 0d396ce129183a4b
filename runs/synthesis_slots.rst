Synthesis at each TILE_SLOTS setting
====================================

The full RTL was synthesized by the ORFS synthesis step of ``flow/config.mk`` (slang front end,
hierarchical, ``ABC_AREA = 1``, slow-corner library) once at each setting, with the top's parameter
changed in a copy of the configuration. The counts leave out the abc buffers, which the floorplan stage
removes, and the eight macros. They are taken before scan replacement.

.. list-table::
   :header-rows: 1

   * - TILE_SLOTS
     - Cells
     - Cell area (um2)
     - Flops
     - Clock gates
     - abc buffers
   * - 8
     - 49,835
     - 720,781
     - 6,175
     - 148
     - 2,876
   * - 16
     - 51,425
     - 754,282
     - 6,530
     - 164
     - 2,937
   * - 32
     - 56,483
     - 832,911
     - 7,271
     - 196
     - 3,217

Every setting is far above the planned 32,000 cells. The datapath alone (two bilinear filters, two
colour-correction pipelines and the blend) counts 43,044 cells in the 8-slot netlist, buffers included,
against about 20,200 in the plan,
because each source has twelve 10 x 6 texel products, nine 12 x 11 matrix products and a 10 x 10 gain
product. Nothing was padded or cut. TILE_SLOTS = 8 comes nearest 32,000 and was chosen (commit
43e9c29). The bench's sustained run then takes 38,745 cycles against the specification's 40,960, a
margin of 5.4%. Copies of the design with 16 and 32 slots took 33,625 and 31,065 cycles in the same
run.
