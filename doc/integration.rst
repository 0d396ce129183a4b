==============================
Bomura-SVC Integration Notes
==============================

``svc`` is a hard macro on IHP SG13G2 with one clock, one reset and eight
two-port SRAM macros inside. The LUT stream and the AXI4 read master enter
on the west edge, the pixel stream leaves on the east edge, and the chip's
memory test controller reaches the SRAMs through the BIST port on the north
edge. The behaviour at every port is specified in the Bomura-SVC Interface
document. The block has been routed, but it is not signed off yet. The open
items are listed in ``signoff/pending``.

Outline
=======

The figures come from run grt-blend at TILE_SLOTS = 8, recorded in runs/
(Global route closed by clock layers and register placement). The derivation
is given in the Bomura-SVC Specification, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 2,146.56 x 1,440.18 um
   * - Core
     - 2,126.4 x 1,417.5 um, at 10.08 um (x) and 11.34 um (y) from the die
       edge
   * - Utilization
     - 53.05% at the start of placement, 55% after it, 60% routed
   * - Signal layers inside the block
     - Metal2 to Metal5
   * - Power grid layers
     - Metal1, Metal5, TopMetal1, TopMetal2

Signals inside the block use Metal2 to Metal5, and the grid covers the whole
outline on TopMetal1 and TopMetal2, so chip-level signals must not be routed
across the block.

Pins
====

All signal pins are 0.2 x 1.0 um, on Metal3 on the west and east edges and on
Metal2 on the north and south edges. Within a bus, bit 0 comes first in the
direction given below.

.. list-table::
   :header-rows: 1
   :widths: 10 8 24 58

   * - Edge
     - Pins
     - Direction of order
     - Place and pitch
   * - west
     - 316
     - north to south
     - full edge, see West-edge order
   * - north
     - 219
     - west to east
     - 429.8 um above the west column, ending 10 um short of macro
       ``u_bank_a0``, at 1.97 um
   * - east
     - 36
     - north to south
     - 144 um centred on the middle of the edge, at 4.11 um
   * - south
     - 18
     - west to east
     - 72 um from 10 um inside the west core edge, at 4.24 um

The north edge carries ``mbist_en``, ``mbist_ready`` and ``mbist_sel[2:0]``,
then ``mbist_a_men``, ``_wen``, ``_ren``, ``_addr``, ``_din``, ``_bm`` and
``_dout``, then the same pins of port b. The east edge carries
``m_axis_pix_tvalid``, ``_tready``, ``_tuser``, ``_tlast`` and then
``_tdata[31:0]``. The south edge carries ``scan_en``, ``test_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]``.

West-edge order
---------------

The LUT fetcher and the memory bridge must match the west-edge order. The
Bomura-SVC West-Edge Pin Order document lists every west-edge pin from north
to south with its layer and the y coordinate of its centre. It is generated
from the database by ``make pin-order``. The pin script places the groups as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Group, north to south
     - Pins in order
     - Span and pitch
   * - LUT stream
     - ``s_axis_lut_tvalid``, ``s_axis_lut_tready``,
       ``s_axis_lut_tuser[0]``, ``[1]``, ``s_axis_lut_tlast``,
       ``s_axis_lut_tdata[0]`` to ``[127]``
     - from 10 um below the top of the core to 10 um above the middle, at
       5.20 um
   * - Clock and reset
     - ``clk``, ``rst_n``
     - 2 um above and 2 um below the middle
   * - Read master and status
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_araddr[0]`` to
       ``[31]``, ``m_axi_arlen[0]`` to ``[7]``, ``m_axi_arsize[0]`` to
       ``[2]``, ``m_axi_arburst[0]``, ``[1]``, ``m_axi_rvalid``,
       ``m_axi_rready``, ``m_axi_rresp[0]``, ``[1]``, ``m_axi_rlast``,
       ``m_axi_rdata[0]`` to ``[127]``, ``status_rd_err``
     - from 10 um below the middle to 10 um above the bottom of the core, at
       3.82 um

The positions follow the core height, so they move when the outline changes,
and the document must then be generated again.

Clock and reset
===============

``clk`` is the only clock. It runs at 148.5 MHz (6.734 ns) in function and at
40 ns in scan shift, and the SRAMs, their BIST ports and the BIST port
registers all run on it. The memory test controller, the LUT fetcher, the
memory bridge and the pixel sink must therefore be synchronous to ``clk``.
The port budgets of the Bomura-SVC Interface document (2.7 ns for the LUT
stream, pixel stream, BIST port and status, 3.4 ns for the read master) are
external delays against the mean arrival of ``clk`` at the block's registers.
The insertion delay of the tree inside the block, about 2.0 ns at the slow
corner and 0.84 ns at the fast corner before routing, is carried by the
Liberty models. The tree is described in the Bomura-SVC Specification,
section Clock tree.

``rst_n`` is active low. Its assertion is asynchronous and clears every flop,
and its release is synchronized by two flops inside. The block leaves reset
at the second rising ``clk`` edge after ``rst_n`` rises, and
``s_axis_lut_tready`` is 1 from the edge after that. The requirements on
the reset are:

* ``rst_n`` must stay low for at least 2 ``clk`` cycles with ``clk``
  running.
* The memory bridge must be reset together with the block. AXI cannot cancel
  a burst, and R beats of a burst issued before the reset would be taken as
  data of the next refill.
* ``rst_n`` has no clocked budget. Inside the block its path to the flops is
  held within 4.0 ns in mode ``func``.
* ``scan_en`` and ``test_mode`` must be 0 in function. In ``test_mode`` the
  synchronizer is bypassed and ``rst_n`` reaches the flops directly.

Read master
===========

The read master fetches one tile at a time into the tile cache. The block
guarantees the following:

* One ID is used, so the block has no ARID or RID. It has no ARLOCK, ARCACHE,
  ARPROT or ARQOS either, and the bridge drives its own defaults for them.
* Only one refill is outstanding. At TILE_SLOTS = 8 a refill is two bursts
  to adjacent 256-byte blocks, and the second AR follows the first on the
  next edge, before any data. At most two bursts are then outstanding.
* Every burst is INCR (ARBURST 1) with 16-byte beats (ARSIZE 4) and 16 beats
  (ARLEN 15). These outputs are constant.
* Every burst is 256-byte aligned, because bits [7:0] of a camera base are
  ignored, and none crosses a 4 KiB boundary.
* Every address lies in the 16 MiB frame of its camera, from the base to
  base + 16 MiB - 1.
* ``m_axi_rready`` rises with the first AR of a refill and stays high until
  one cycle after its last beat. ``m_axi_rlast`` is not used, because the
  block counts beats.

The bridge must return the beats of the two bursts of a refill in order and
must never send a beat that was not requested. An error response
(``m_axi_rresp`` other than 0) still completes the refill with the returned
data and sets ``status_rd_err``, which stays 1 until reset. The chip should
route ``status_rd_err`` to a status or interrupt register.

BIST controller
===============

The memory test controller uses the north-edge port as follows. Its inputs
are registered once at the edge, and ``mbist_ready`` is a flop.

#. Raise ``mbist_en`` and hold every MEN input (``mbist_a_men``,
   ``mbist_b_men``) low.
#. Wait for ``mbist_ready``. The block first drains its pipeline and any
   refill, so the wait depends on the traffic. From an idle block
   ``mbist_ready`` rises at the fifth edge after the edge that samples
   ``mbist_en`` high. ``mbist_en`` must stay high until ``mbist_ready`` has
   been seen high.
#. While ``mbist_ready`` is 1, ``mbist_sel`` selects the macro (0 to 3 for
   source A banks 0 to 3, 4 to 7 for source B banks 0 to 3). The
   ``mbist_a_*`` pins drive its A BIST port and the ``mbist_b_*`` pins its B
   BIST port. Address, data and bit mask go to all macros, and bits with a
   mask of 1 are written.
#. A read whose MEN, REN and ``mbist_sel`` are sampled at edge n reaches the
   macro at edge n + 1, and its data are on ``mbist_x_dout`` from edge n + 3
   (read latency 3 cycles). They stay there until the next read on that port.
#. Drive every MEN input low, then lower ``mbist_en``. ``mbist_ready`` falls
   at the next edge. ``mbist_en`` must not rise again before
   ``s_axis_lut_tready`` has returned to 1.

The two ports of one macro must not address the same word in one cycle with a
write involved, because the result of that case is undefined. Leaving BIST
mode invalidates the tile cache, so function resumes with every tile fetched
again.

Power
=====

The block has one supply net ``VDD`` and one ground net ``VSS``. The SRAM
pins ``VDD!`` and ``VDDARRAY!`` are both connected to ``VDD`` inside the
block, and ``VSS!`` to ``VSS``. The supply pins are the TopMetal2 straps,
2.2 um wide, running west to east across the whole block and repeating every
75.6 um. TopMetal1 straps of the same width and pitch run north to south
below them, and Metal5 straps every 10 um connect the SRAM pins. The
specification's limit of 3% static IR drop per rail is the block's share,
taken from its TopMetal2 pins. Sign-off reads 0.24% (2.84 mV) with the
block fed over those pins and 74.7 mW on the sustained workload (run
street).

Hand-off views
==============

``make views`` builds the views below from the final database into
``build/svc/views/``, and checks each of them against the netlist's ports.
``make pin-order`` writes the west-edge pin order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - ``svc.gds``
     - routed layout with the standard cells and the SRAM macros merged
   * - ``svc.lef``
     - abstract with the signal pins, the ``VDD`` and ``VSS`` pins and
       obstructions over the whole outline on every layer that the block uses
   * - ``svc_slow.lib``, ``svc_fast.lib``
     - timing models at 1.08 V, 125 C and at 1.32 V, -40 C, each written in
       a session with only its own corner loaded, without a driving cell on
       the inputs
   * - ``svc.v``
     - routed netlist with the scan chains stitched, without fill cells and
       supply pins
   * - ``svc.spef``
     - parasitics extracted with the platform's rules, which hold one model,
       so one file serves both corners
   * - ``svc.sdc``
     - the functional constraints as read on the routed block, with the port
       budgets fixed against its mean clock arrival
   * - West-edge pin order
     - the Bomura-SVC West-Edge Pin Order document

The timing models leave out the port delays, the 5% derates and the scan
mode, and their setup and hold figures are single values. Constant outputs
(``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``, ``m_axi_araddr[7:0]``
and ``m_axis_pix_tdata[31:30]``) and unread inputs have no arcs.
