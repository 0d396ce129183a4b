Register fanout at placement
============================

The fanout check (``scripts/check_fanout.tcl``) on the database of place-8 found 108 datapath
registers over the specification's 24 sinks::

    FAIL datapath  396 sinks  u_color_a/camera\[0\]$_DFF_PN0_
    FAIL datapath   45 sinks  u_blend/weight_hold\[6\]$_DFF_PN0_
    FAIL datapath   41 sinks  u_sideband_select/data_out\[10\]$_DFF_PN0_
    FAIL datapath   30 sinks  u_sideband_read/data_out\[26\]$_DFF_PN0_
    FAIL datapath   28 sinks  u_color_a/g_row\[2\].product_low\[33\]$_DFF_PN0_
    registers: 6175, datapath registers over 24 sinks: 108

Each of these registers fed a multiplier or a wide select on its own. The two camera bits held at edge 9
drove the 4:1 select of all 99 matrix bits, and the camera bits at edge 8 drove the gain select. The
gain, the blend weight, the horizontal weights at edge 5 and ``vweight_row`` each fed the multipliers of
all three channels. The sign bit of a partial product in the matrix sum was repeated into every upper
bit of the 25-bit adder.

The fix keeps every edge and changes no result. The registers are copied at their own edge, one copy per
channel for the gain, the blend weight, the horizontal and the vertical weights, and five copies of the
camera at edge 9 that each select 20 matrix bits. Every copy has its own clock gate, because synthesis
merges equal registers on one gated clock (a ``keep`` attribute on the variable did not reach the flops
through the slang front end). The cameras travel one-hot from edge 5 onwards, so each camera bit drives
one gate input per selected bit. In the matrix sum the sign bit of each partial product enters inverted
and a constant offset replaces the sign extension, which a SAT proof in Yosys showed equal to the old sum
for every input.

.. list-table::
   :header-rows: 1

   * - Registers
     - Sinks, place-8
     - Sinks, place-fanout
   * - camera select of ``u_color_a`` and ``u_color_b``
     - 396
     - 20
   * - gain of ``u_color_a`` and ``u_color_b``
     - 33
     - 11
   * - blend weight
     - 45
     - 17
   * - cameras at edge 8 (``u_sideband_select``)
     - 41
     - 15
   * - horizontal weights at edge 5
     - 30
     - 10
   * - ``vweight_row``
     - 30
     - 10
   * - matrix partial products
     - 28
     - 3
   * - worst datapath register
     - 396
     - 21 (``u_address/lookup_valid``, unchanged)
   * - datapath registers over 24
     - 108
     - 0

The netlist grew by 254 flops and 23 clock gates, and lost 538 other cells, mostly in the matrix sum.
Placement timing improved::

    Startpoint: u_lut_input/entry_beat[41]$_DFF_PN0_
    Endpoint: u_address/needed_b[1]$_DFF_PN0_
                                         0.058   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-8
     - place-fanout
   * - Cells without abc buffers (synthesis)
     - 49,835
     - 49,297
   * - Flops, clock gates
     - 6,175, 148
     - 6,429, 171
   * - WNS, TNS (ns)
     - -0.09, -0.84
     - 0.00, 0.00
   * - Worst hold (ns)
     - -0.68
     - -0.66
   * - Design area (um2)
     - 1,634,435
     - 1,641,783
   * - Core (um), starting utilization
     - 2120.6 x 1413.7, 52.91%
     - 2126.4 x 1417.5, 53.05%

The bench passed all twelve runs with the same figures (sustained run 38,745 cycles, hit latency 17
cycles), the placement checks and the floorplan check passed, and the mutant bars passed (29 of 30 mutants
caught over all modules, 18 of 20 in control logic, with the same three survivors as before). The
fanout of control registers (``u_mbist/select_captured`` with 512 sinks, ``u_lut_input/skid_valid`` with
120) was left as it was. The early sign-off, hold repair, the clock tree and routing were not run.
