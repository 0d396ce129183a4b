==============================
Bomura-SVC Integration Notes
==============================

``svc`` is a hard macro on IHP SG13G2 with one clock, one reset and eight
two-port SRAM macros inside. The LUT stream and the AXI4 read master enter on
the west edge, the pixel stream leaves on the east edge, the chip's memory
test controller reaches the SRAMs through the BIST port on the north edge, and
the scan ports are on the south edge. The behaviour at every port is
specified in the Bomura-SVC Interface document.

No release of this block is signed off. Release 1.4.1 passed every check
of the sign-off command, but its GDS breaks rules NW.b and M2.b of the kit's
main deck along the seam between bank rows 2 and 3 (y = 720.09 um), where
the two rows abut. Sign-off's DRC takes the kit's SRAM as a black box, so it
does not see these markers. Release 1.4.1 takes a configuration beat from
the LUT port into the entry register without a credit (Bomura-SVC
Specification, Credit rule) and keeps the die, pins, pin order and LEF of
release 1.4. In run main-1.4.1b the worst setup slack is +0.215 ns at the
slow corner, on ``u_address/vweights_b[10]``, the worst clock gating check
has +0.362 ns, and the worst hold slack is +0.061 ns at the fast corner and
+0.124 ns at the slow corner. No pin is over its slew, capacitance or fanout
limit, sign-off's DRC shows no marker outside the SRAMs, and LVS, the
antenna check and the IR drop check (0.202%) pass. The 165 MHz grade is not
signed off (see Speed grades).

Release 1.4.2 sets rows 2 and 3 of the banks 2.52 um apart and keeps the
die, pins, pin order and LEF. Its layout, run main-1.4.2b, passes every
sign-off check but one: the clock tree takes 20.244 mW against 20.2 mW. The
kit's main and maximal decks find no marker in the windows around the banks
(``make macro-drc``). Release 1.4.2 is therefore not signed off, and no GDS
of this block is fit for tape-out yet. ``views/`` holds the views of run
main-1.4.2b, whose spare list has 120 groups and 2,160 cells. The tables of
this document give the figures of release 1.4.1, whose views are those of
commit 2d0269d.

Every figure names the run that gave it. Runs are listed in the Runs
document. Run main-1.4.1b built the layout with ``make views`` at 12 threads
at commit 02afb5d, in the folder of run main-1.4.1, and the sign-off command
and the project's own checks ran on it once its views were committed (Release
1.4.1 record). Each release keeps the floorplan and the pins of release 1.0,
so the outline, pin and layer figures of run rounds below hold for each, and
the LEF of release 1.4.1 is the same file, byte for byte, as that of releases
1.3 and 1.4. A table that names an earlier run gives that run's figures.
Figures marked (estimate) rest on the SRAM's typical or abstract view. Slow is
1.08 V and 125 C, typical 1.20 V and 25 C, and fast 1.32 V and -40 C.

Outline and pins
================

The outline is derived in the Bomura-SVC Specification, section Sizes.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Value
     - Run
   * - Die, origin at the south-west corner
     - 2,146.56 x 1,440.18 um
     - rounds
   * - Core
     - 2,126.4 x 1,417.5 um, 10.08 um (x) and 11.34 um (y) inside the die
     - rounds
   * - Utilization
     - 53.05% at the floorplan, 60.12% routed without decap and fill
     - rounds, clean-1.2c

Every signal pin is one rectangle that starts at its edge, 1.0 um deep and
0.2 um wide. The pins are placed on the routing tracks, so their pitch varies
by one track around the mean given below. Within a bus, bit 0 comes first in
the order of the table.

.. list-table:: Pin edges, run rounds
   :header-rows: 1
   :widths: 10 8 10 22 50

   * - Edge
     - Pins
     - Layer
     - Order
     - Span of the pin centres and mean pitch
   * - west
     - 316
     - Metal3
     - north to south
     - y = 21.42 to 1,418.76 um. LUT stream at 5.22 um in the north half,
       ``clk`` and ``rst_n`` in the middle, read master and
       ``status_rd_err`` at 3.83 um in the south half
   * - north
     - 219
     - Metal2
     - west to east
     - x = 20.16 to 453.60 um, at 1.99 um
   * - east
     - 36
     - Metal3
     - north to south
     - y = 648.06 to 792.12 um, at 4.12 um
   * - south
     - 18
     - Metal2
     - west to east
     - x = 20.16 to 92.16 um, at 4.24 um

The north edge carries ``mbist_en``, ``mbist_ready`` and ``mbist_sel[2:0]``,
then ``mbist_a_men``, ``_wen``, ``_ren``, ``_addr``, ``_din``, ``_bm`` and
``_dout``, then the same pins of port b. The east edge carries
``m_axis_pix_tvalid``, ``_tready``, ``_tuser``, ``_tlast`` and ``_tdata``.
The south edge carries ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``.

The LUT fetcher and the memory bridge must match the west edge pin for pin.
The Bomura-SVC West-Edge Pin Order document lists every west-edge pin from
north to south with its layer and the y coordinate of its centre. It is
generated from the final database by ``make pin-order`` and must be generated
again whenever the outline changes.

Layers
======

The block uses all seven metal layers, and the abstract blocks each of them
over the whole outline. The chip can therefore route neither signals nor its
grid across the block. Chip signals reach the block only at its pins, from
outside the outline, and the chip grid joins the supply pins on TopMetal2.

.. list-table:: Layers inside the block, run rounds
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - Metal1
     - standard cell rails
   * - Metal2 to Metal5
     - signals and clock nets, SRAM signal pins (Metal2) and supply pins
       (Metal4), the clock trunk on Metal4 and Metal5, Metal5 supply straps
       over the SRAMs every 10 um
   * - TopMetal1
     - supply straps north to south, 2.2 um wide, every 75.6 um
   * - TopMetal2
     - supply straps west to east, 2.2 um wide, every 75.6 um, which are the
       supply pins

Supply pins and IR drop
=======================

The block has one supply net ``VDD`` and one ground net ``VSS``. The SRAM
pins ``VDD!`` and ``VDDARRAY!`` are connected to ``VDD`` inside the block,
and ``VSS!`` to ``VSS``. Each net has 19 TopMetal2 straps that run across the
whole width of the block. The first ``VSS`` strap starts at y = 23.84 um and
the first ``VDD`` strap at y = 61.64 um, and the straps of each net repeat
every 75.6 um, so ``VDD`` and ``VSS`` alternate every 37.8 um. In the abstract
each strap is a pin shape together with a 2 um stub at each end, 57 shapes a
net (run rounds). The database also holds the ends of the TopMetal1
straps at the north and south edges as supply pin shapes. The abstract leaves
them out, so that the supply pins are on TopMetal2 alone.

The specification's limit of 3% static IR drop per rail covers the whole path
from the chip's supply to the cells. The block's share is 1% (12 mV at
1.20 V), which is the plan's estimate of 0.7% with margin, and the chip grid
up to the block's TopMetal2 pins has the other 2%.

.. list-table:: Static IR drop of the block, run clean-1.2c (estimate)
   :header-rows: 1
   :widths: 16 24 60

   * - Rail
     - Drop
     - Worst point
   * - ``VDD``
     - 0.218% (2.61 mV)
     - ``clock_delay15715`` at (1,185.19, 718.48) um
   * - ``VSS``
     - 0.192% (2.31 mV)
     - ``decap_80721`` at (1,180.79, 722.36) um

The drop was computed at the typical corner with the 64.7 mW of the sustained
workload, with every one of the 57 TopMetal2 pin shapes of a rail held at the
ideal supply. The SRAM currents enter at the macro pins of the abstract, so
the drop inside the macros is not included. A chip grid that feeds the
straps only at their ends adds the drop along 2.1 mm of 2.2 um TopMetal2,
which must then be counted in the chip's 2%.

Speed grades
============

One GDS, one LEF and one netlist are planned to serve two speed grades, with
the function, the pins, the pin order, the hit latency of 17 cycles and every
other figure in cycles the same at both. Only the 148.5 MHz grade is signed
off. No layout has closed 6.06 ns yet, so ``views/svc_func_165.sdc`` is not
delivered and the chip must clock ``clk`` at 148.5 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 26 22

   * - Grade
     - ``clk``
     - SDC of ``func``
     - Liberty
     - Sign-off configuration
   * - 148.5 MHz
     - 6.734 ns
     - ``views/svc_func.sdc``
     - ``views/svc_slow.lib``, ``views/svc_fast.lib``
     - ``signoff/svc.toml``
   * - 165 MHz
     - 6.06 ns
     - ``views/svc_func_165.sdc``
     - the same models
     - ``signoff/svc_165.toml``

The Liberty models give the block's arcs from its ``clk`` pin, which do not
depend on the period, so one pair serves both grades and the chip's own
constraints set the period. ``views/svc_shift.sdc`` serves both grades. The
port budgets are the same in ns at both grades, so at 165 MHz the chip's logic
on the far side of each port has 0.674 ns less of the cycle than at
148.5 MHz.

Clock
=====

``clk`` is the only clock. It runs at 148.5 MHz (6.734 ns) in mode ``func``,
or at 165 MHz (6.06 ns) in the 165 MHz speed grade of the same macro, and at
25 MHz (40 ns) in mode ``shift``. The SRAMs, their BIST ports and the
BIST port registers all run on it, so the memory test controller, the LUT
fetcher, the memory bridge and the pixel sink must be synchronous to
``clk``.

From the ``clk`` pin a placed trunk of ``sg13g2_buf_16`` stages (an input
buffer, one root per street and column, and eight branches) runs to 39 taps,
each at the centre of the registers of its leaf region. Every clock gate is
copied into each region that holds its registers, and the tree builder adds
buffers only below the taps and the gates, each sized by its load. Delay
buffers at the inputs of the early subtrees then balance the leaves, the first
and the last repair round balance them again on the routed wires, and the
last round puts chains of buffers, each ending on a buffer sized to its clock
pins, in front of the registers that are still more than 0.34 ns early. In run
clean-1.4 the routed registers see ``clk`` at 2.309 to 2.653 ns at the slow
corner (a spread of 0.344 ns) and at 0.990 to 1.216 ns at the fast corner, and
the worst clock pin slew is 69.2 ps at the typical corner. The tree is
described in full in the Bomura-SVC Specification, section Clock tree. No
register gets useful skew. The spare flops have their clock pins tied low and
are not clocked.

The port budgets of the Bomura-SVC Interface document are external delays
against the mean arrival of ``clk`` at the block's registers, and the port
registers lie within 0.161 ns of that mean at the slow corner (run
clean-1.4).
The clock report and sign-off time ``clk`` from an ``sg13g2_buf_4``, as the
constraints set it. The Liberty models time it from an ideal edge at the pin,
so the chip counts its own clock driver once.

.. list-table:: Clock figures
   :header-rows: 1
   :widths: 40 17 17 26

   * - Figure
     - Slow (ns)
     - Fast (ns)
     - Run
   * - Insertion delay at the 6,430 register clock pins, min, mean and max
     - 2.309, 2.454, 2.653
     - 0.990, 1.082, 1.216
     - clean-1.4, ``make clock-report``
   * - Mean arrival at the registers, as sign-off reads it
     - 2.42
     - 1.09
     - clean-1.4
   * - Lead of each SRAM clock over its read data registers
     - 0.301 to 0.488
     - 0.120 to 0.188
     - clean-1.4, ``make clock-report``
   * - Liberty clock tree path of ``clk``, min (rise, fall)
     - 1.793, 1.735
     - 0.873, 0.845
     - clean-1.4
   * - Liberty clock tree path of ``clk``, max (rise, fall)
     - 2.474, 2.383
     - 1.260, 1.217
     - clean-1.4
   * - Liberty clock to output, 1 fF to 300 fF of load
     - 2.744 to 4.772
     - 1.352 to 2.174
     - clean-1.4

The clock tree path of a model is the latency that the chip's tree builder
balances the block's ``clk`` pin with. At the slow corner its minimum is the
earliest SRAM clock pin and its maximum the latest register, both without the
5% derate. The ``clk`` pin loads the chip's clock net with 18.1 fF at the
slow corner and 20.5 fF at the fast corner (run clean-1.4), which is mostly the
input of the first trunk buffer.

Each SRAM takes its clock from its own ``sg13g2_buf_8``, earlier than the
registers beside it by the lead in the table. The lead adds to the read path
from the SRAM to its read data registers and is taken off the hold times of
the SRAM inputs. It is internal to the block, and the models include it.

Reset
=====

``rst_n`` is active low. Its assertion is asynchronous and clears every flop,
data registers included. Its release is synchronized by two flops inside. Let
r1 and r2 be the first and second rising ``clk`` edges after ``rst_n`` rises.
The block leaves reset at r2 and ``s_axis_lut_tready`` is 1 from edge
r2 + 1. While the block is in reset, ``s_axis_lut_tready``,
``m_axi_arvalid``, ``m_axi_rready``, ``m_axis_pix_tvalid``, ``mbist_ready``
and ``status_rd_err`` are 0. After a reset every cached tile is invalid, the
camera registers hold their reset values and ``status_rd_err`` is cleared.
The SRAM contents are not cleared.

The requirements on the reset are the following.

* ``rst_n`` must stay low for at least 2 ``clk`` cycles with ``clk``
  running.
* The memory bridge must be reset together with the block. AXI cannot cancel
  a burst, and R beats of a burst issued before the reset would be taken as
  data of the next refill.
* The LUT source and the pixel sink must be reset with the block as well, or
  hold ``s_axis_lut_tvalid`` and ``m_axis_pix_tready`` low while ``rst_n``
  falls, because the outputs fall asynchronously. A reset drops every beat,
  entry and pixel that the block holds.
* ``rst_n`` has no clocked budget. Inside the block its path to the flops is
  held within 3.3 ns in mode ``func`` and 30 ns in mode ``shift``.
* ``scan_en`` and ``test_mode`` must be 0 in function. In ``test_mode`` the
  synchronizer is bypassed and the block is in reset while ``rst_n`` is low.

Read master
===========

The read master fetches one tile at a time into the tile cache, and the
bridge can rely on the following.

* One ID is used, so the block has no ARID or RID. It has no ARLOCK, ARCACHE,
  ARPROT or ARQOS either, and the bridge drives its own defaults for them.
* One refill is outstanding at a time. A refill is two bursts to adjacent
  256-byte blocks. ``m_axi_arvalid`` stays high after the first AR handshake
  and presents the second burst from the edge of that handshake, before any
  data.
* Every burst is INCR (ARBURST 1) with 16-byte beats (ARSIZE 4) and 16 beats
  (ARLEN 15), 256-byte aligned, and never crosses a 4 KiB boundary.
* Every address lies in the 16 MiB frame of its camera.
* ``m_axi_rready`` rises with the first AR of a refill and stays high until
  one cycle after its last beat. ``m_axi_rlast`` is not used, because the
  block counts beats.

The bridge must return the beats of the two bursts of a refill in order and
must never send a beat that was not requested. An error response
(``m_axi_rresp`` other than 0) still completes the refill and is shown on
``status_rd_err`` for the whole of the next frame (Bomura-SVC Interface, Read
error status), so the chip samples it once a frame. The chip should route
``status_rd_err`` to a status or interrupt register.

BIST
====

The memory test controller uses the north-edge port as follows. Its inputs
are registered once at the edge, and ``mbist_ready`` is a flop.

#. Raise ``mbist_en`` and hold both MEN inputs (``mbist_a_men``,
   ``mbist_b_men``) low.
#. Wait for ``mbist_ready``. The block first drains its pipeline and any
   refill, so the wait depends on the traffic. From an idle block
   ``mbist_ready`` rises at the fifth edge after the edge that samples
   ``mbist_en`` high. ``mbist_en`` must stay high and both MEN inputs low
   until ``mbist_ready`` has been seen high.
#. While ``mbist_ready`` is 1, ``mbist_sel`` selects the macro (0 to 3 for
   source A banks 0 to 3, 4 to 7 for source B banks 0 to 3). The
   ``mbist_a_*`` pins drive its A BIST port and the ``mbist_b_*`` pins its B
   BIST port. Address, data and bit mask go to all macros, and bits with a
   mask of 1 are written.
#. A read whose MEN, REN and ``mbist_sel`` are sampled at edge n reaches the
   macro at edge n + 1, and its data are on ``mbist_x_dout`` from edge n + 3
   (read latency 3 cycles). They stay there until the next read on that port.
#. Drive both MEN inputs low, then lower ``mbist_en``. ``mbist_ready`` falls
   at the next edge. ``mbist_en`` must not rise again before
   ``s_axis_lut_tready`` has returned to 1.

The two ports of one macro must not address the same word in one cycle with a
write involved, because the result of that case is undefined. Leaving BIST
mode invalidates the tile cache, so function resumes with every tile fetched
again.

Scan
====

All 6,459 flops are muxed scan flops in eight chains, each from
``scan_in[i]`` to ``scan_out[i]``, stitched by location after placement. The
tester sets the mode with two static inputs.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 16 14 14 42

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 6.734 ns, 6.06 ns at the 165 MHz grade
     - 0
     - 0
     - function and BIST
   * - ``shift``
     - 40 ns
     - 1
     - 1
     - scan shift, with every clock gate open and the reset synchronizer
       bypassed

The constraints of both modes are delivered, and they time only these two
modes. In mode ``shift`` every port has a budget of 10 ns (25% of the
period). In ``test_mode`` the read data registers beside the SRAMs capture
their scan input instead of the SRAM output, and the SRAMs are covered by
BIST.

.. list-table:: Chain lengths, run main-1.4.1b (``views/svc_scan_chains.txt``)
   :header-rows: 1
   :widths: 50 50

   * - Chains
     - Flops
   * - 0, 1, 3, 4, 6
     - 807 each
   * - 2, 5, 7
     - 808 each

Spare cells and metal-only changes
==================================

From release 1.2 the layout holds 124 groups of spare cells, so that a functional fix after
the chip's base layers are frozen can be made on Metal1 to Metal5 and Via1 to
Via4 alone. Every logic cell has a complete group within 150 um (Manhattan,
centre to centre). A group holds two ``sg13g2_inv_2``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an ``sg13g2_a21oi_1``, an
``sg13g2_o21ai_1``, an ``sg13g2_mux2_1``, an ``sg13g2_xor2_1``, an
``sg13g2_xnor2_1``, an ``sg13g2_buf_8``, an ``sg13g2_sdfrbpq_1`` and an
``sg13g2_antennanp``, and four ``sg13g2_tielo`` that hold every input of the
group low. The outputs are open, the flop is in no scan chain and its clock
pin is tied low. The Bomura-SVC Specification (Spare cells and decap) gives
the reasons for the mix.

``make views`` writes the list of spare cells as ``svc_spares.csv``, one row
per cell with its group, instance, cell, lower-left corner in um,
orientation, nets (the tie net of each input, or a tie cell's own output
net), whether it is used, and for a used cell the function that it took.
Every spare instance, tie cells included, is named ``spare_G_SUFFIX``.

A metal-only change is a script on the final database of the release, run as
a stage of its own. It must not move, add, remove or resize any cell, fill
and decap included, and it changes no layer below Metal1 and no layer of the
power grid (TopMetal1, TopMetal2 and the Metal5 straps over the SRAMs). The
steps below are those of release 1.3, whose script ``eco/fix.tcl`` at commit
16f2774 can serve as the pattern for the next change. The files of release
1.3 named in this section are those of that commit, which builds it.

#. Check that the start database is the release's own. Release 1.3's stage
   compared its checksum with ``eco/release_1_2.sha256`` before it ran, and
   the database repeats byte for byte at 12 threads.
#. Read the database and the constraints, and set every instance FIRM
   (OpenDB's name for FIXED), so that no step can legalize a cell. Keep each
   instance's status and restore it before the database is written.
#. Read the timing on placement estimates of every net: the worst path
   through each net that the change joins or splits, at each pin that it
   drives, and at every sink of the clock leaf that it loads, at both
   corners.
#. Start the incremental global route (``global_route
   -start_incremental``).
#. Take the gates from the nearest group. The spare cells and their tie nets
   are ``dont_touch``, so each connection clears the mark on the cell and on
   both nets and sets it again afterwards. Each used input is disconnected
   from its tie net and connected to its new net, and an unused input stays
   on its tie net. A used output is connected to its load net.
#. A used spare flop needs its ``CLK`` on an ungated leaf net of the clock
   tree with room (every leaf net of the release drives at most 7 loads
   against the fanout limit of 8), its ``RESET_B`` on the reset net of the
   registers that it joins, its ``SCE`` on their scan enable net, and its
   ``SCD`` and ``Q`` spliced into a scan chain. The chains of the changed
   netlist are traced again for the tester (``svc_scan_chains.txt``, by
   ``scripts/trace_chains.tcl``).
#. Destroy the wires of every net whose pins changed
   (``odb::dbWire_destroy``), tie nets and the former input net of a
   rewired pin included, and end the incremental global route (``global_route
   -end_incremental``).
#. Read the same timing again on the same estimates and stop if a path
   misses. Judge an existing path by its change, since placement estimates
   read the whole design about 2.5 ns better than sign-off does. Do not judge
   on the incremental global routes, which exist only for the changed nets
   when the database is read from disk and leave every other net without a
   wire.
#. Run ``detailed_route`` and ``check_antennas``. A gate whose new wire
   breaks an antenna rule takes the group's ``sg13g2_antennanp``, moved from
   its tie net to the gate's net, since no diode can be added.
#. Write the database, its DEF and netlist, extract, and read the same paths
   and the whole design once more, each read sorted by slack. Stream the GDS
   with the release's rule, as ``make build/svc/metal_fix/svc.gds`` did for
   release 1.3.
#. Run sign-off with the same limits and a ``[frozen]`` table that compares
   the database with the release's final database, keeping ``base_layers``,
   ``pins``, ``pin_order`` and ``outline`` and the layers TopVia1 to
   TopMetal2, with goals of 0 cells added, removed, resized and moved. The
   used spare cells need no ``except`` entry, since each stays the same cell
   in the same place. Run ``check-spares`` and the view checks with the list
   of used spares (``SPARES_USED``), which the change commits beside its
   script.

The router may move wires of nets beside the changed ones, since it repairs
spacing where the new wires pass, so the change is judged on the whole
layout by sign-off. The Metal5 straps over the SRAMs share Metal5 with the
signal wires, so the frozen check cannot hold Metal5 alone. Sign-off's grid
and IR drop checks judge the straps instead.

Release 1.3 as an example
-------------------------

Release 1.3 changed ``status_rd_err`` to a per-frame report (Bomura-SVC
Interface, Read error status). The change in function was ``eco/svc.patch``,
applied to a copy of the RTL and bench under ``build/svc/eco_src``, and
``make eco-synth`` synthesized the copy with the release's flow. The gates of
the resynthesized netlist that differed from release 1.2's were a new register
``frame_rd_err``, its next-state logic and an enable on ``status_rd_err``.
They were mapped onto five cells of group 55, the nearest group to the status
register (75 um), listed in ``eco/spares_used.csv`` with their functions. No
cell was added, removed, resized or moved.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Instance
     - Cell
     - Connections
   * - ``spare_55_aoi``
     - ``sg13g2_a21oi_1``
     - ``beat_valid`` and ``beat_error`` on A1 and A2, ``frame_rd_err`` on B1,
       giving ``rd_err_seen_n``
   * - ``spare_55_nor_0``
     - ``sg13g2_nor2_1``
     - ``rd_err_seen_n`` and ``frame_start``, giving the next state of
       ``frame_rd_err``
   * - ``spare_55_inv_0``
     - ``sg13g2_inv_2``
     - ``rd_err_seen_n``, giving ``rd_err_seen``
   * - ``spare_55_mux``
     - ``sg13g2_mux2_1``
     - ``status_rd_err`` on A0, ``rd_err_seen`` on A1, ``frame_start`` on S,
       giving the next state of ``status_rd_err``
   * - ``spare_55_flop``
     - ``sg13g2_sdfrbpq_1``
     - the ``frame_rd_err`` register, on the status register's clock leaf,
       reset and scan enable, spliced into chain 2

The new register took the status register's ungated clock leaf,
``clknet_2_0__leaf_clock_tap_net_west_0_2_regs``, which then drove 8 clock
pins against the Liberty fanout limit of 8. A gated leaf could not serve,
since the register must take every edge. It joined chain 2 between the
status register and ``wr_data[8]``, which made chain 2 804 flops long. The
former next-state gate of ``status_rd_err`` kept its inputs and drove
nothing. ``frame_start`` ran about 420 um to group 55, which took the path
through it into the tag valid registers from +0.984 ns to +0.517 ns at the
slow corner. The nearest unused ``a21oi_1``, ``mux2_1`` and flop were then
up to 186 um from a logic cell.

``make metal-fix`` ran the change in about 8 minutes at 12 threads, against
about 3 h 20 min for the full flow. Of the release's 63,804 routed signal
nets, 17 had their wires destroyed and routed again, 5 of them new.
Release 1.4 takes the change into the RTL and builds the layout again, so
its spare groups are all unused (Bomura-SVC Specification, Release 1.4).

Power
=====

Sign-off reads 64.35 mW on the sustained workload at the typical corner (run
clean-1.4, estimate), of which the clock tree takes 19.45 mW. Release 1.3 read
64.71 mW (run clean-1.3b). The activity comes from the final netlist, simulated
without cell delays through the 261 us of the bench run
``test=sustained_workload`` (16 lines of 1,280 entries, one tile miss per 64
entries, 20 cycles of memory latency) at 6.734 ns, so glitch power is left
out. The SRAM power comes from the SRAM's typical view. The figures include
the leakage of the decap cells and of the spare cells, which do not switch.

.. list-table:: Power on the sustained workload, run clean-1.4 (estimate)
   :header-rows: 1
   :widths: 50 50

   * - Part
     - mW
   * - Clock tree
     - 19.45
   * - Sequential cells
     - 22.28
   * - Combinational logic
     - 12.42
   * - SRAM macros
     - 10.19
   * - Total (internal 45.90, switching 18.36, leakage 0.08)
     - 64.35

Hand-off views
==============

``make views`` builds every view below from the final database into
``build/svc/views``, reads each one back and checks it, and then runs ``make
views-fault``, which must see every check reject a damaged copy. The LEF,
netlist and SPEF are written in one OpenROAD session, each mode's SDC and each
corner's model in a session of its own, and the GDS is the one that ``make
gds`` streams from the same database. The target also writes the Bomura-SVC
West-Edge Pin Order document (``pin_order.rst``) and the scan chain order
traced from the final database (``svc_scan_chains.txt``, one row per flop
with its chain and position from scan in).

From release 1.4 the repository holds the views that are small enough to
keep: ``views/`` holds the LEF, both Liberty models, the SDC files, the spare
list, the scan chain order and ``svc.sha256``, and ``doc/pin_order.rst`` the
pin order. They are generated files, copied from ``build/svc/views`` by ``make
views-commit``, and sign-off's ``rebuilt`` check holds each copy to the view
just built. The GDS, netlist and SPEF stay out of the repository and are
named by their SHA-256 checksums in ``svc.sha256``, which ``make views``
writes and then checks the built files against the committed copy. The GDS is
written without date records and the SPEF with an empty ``*DATE``, so that
one database gives the same checksums in every run. ``views/`` also holds
the checksum of release 1.4's LEF (``release_1_4_lef.sha256``), which is also
release 1.3's, against which ``make lef-unchanged`` compares the LEF.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - View
     - Content
     - Check on reading back
   * - ``svc.gds``
     - routed layout with the standard cells and the SRAM macros merged
     - one top cell ``svc``, outline equal to the LEF's, SRAM cell present
   * - ``svc.lef``
     - abstract with the signal pins, the ``VDD`` and ``VSS`` pins on
       TopMetal2, and obstructions over the whole outline on Metal1 to
       TopMetal2
     - outline equal to the database's die, every pin on its edge and layer
       and equal to the database's shape, supply pins on TopMetal2 alone,
       Metal1 to Metal5 blocked
   * - ``svc.v``
     - routed netlist with the scan chains stitched, the spare cells and the
       decap cells, without fill cells and without supply pins
     - ports equal to the declarations, eight SRAM instances, no fill
   * - ``svc_spares.csv``
     - the spare cells with their group, cell, place, orientation and nets
     - every spare cell of the database listed once, with its cell, place,
       orientation and nets
   * - ``svc.spef``
     - parasitics extracted with the platform's rules, which hold one model,
       so one file serves both corners
     - every driver with a load is annotated
   * - ``svc_func.sdc``, ``svc_func_165.sdc``, ``svc_shift.sdc``
     - the constraints of each mode as read on the routed block, with the
       port budgets fixed against its mean clock arrival, ``func`` once for
       each speed grade
     - period, ``scan_en`` and ``test_mode`` of the mode, read back without
       a warning
   * - ``svc_slow.lib``, ``svc_fast.lib``
     - timing models of mode ``func``, each written in a session with only
       its own corner loaded, from the functional constraints without any
       driving cell
     - pins equal to the netlist's, corner voltage, clock tree path given,
       fast clock to output below slow in every table entry, no driving cell
       in the constraints
   * - ``svc_scan_chains.txt``
     - every scan flop with its chain and position, traced from the final
       netlist
     - equal to the order that the stitching wrote (``make trace-chains``),
       and shifted through every chain by ``make scan-sim``
   * - ``pin_order.rst``
     - the Bomura-SVC West-Edge Pin Order
     - equal to ``doc/pin_order.rst`` (``make pin-order-unchanged``)
   * - ``svc.sha256``
     - SHA-256 checksums of ``svc.gds``, ``svc.v`` and ``svc.spef``
     - the built files against the committed copy in ``views/``

The timing models leave out the port delays, the 5% derates and the scan
mode, and their setup and hold figures are single values. They rest on the
nominal wire capacitance of the SPEF, where sign-off takes 1.12 times that
capacitance at the slow corner and 0.88 times at the fast corner. Constant outputs
(``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``, ``m_axi_araddr[7:0]``
and ``m_axis_pix_tdata[31:30]``), unread inputs and ``scan_en`` and
``test_mode`` have no arcs.

In run main-1.4.1b ``make views`` passed every check and its fault run
rejected every damaged copy.

Changes in the views against release 1.4
----------------------------------------

The views of release 1.4.1 (run main-1.4.1b, ``views/``) against those of
release 1.4 (run clean-1.4):

- ``svc.lef`` is the same file, byte for byte (``make lef-unchanged``), and so
  is the West-Edge Pin Order (``make pin-order-unchanged``).
- ``svc_func.sdc`` and ``svc_shift.sdc`` differ only in the register whose
  clock pin is the reference for the port budgets, now
  ``u_color_a/g_row[1].corrected[11]``. The budgets are unchanged.
- ``svc.v`` is the netlist of the new layout, with the credit change of
  ``u_lut_input`` and the changes for timing of the grade work.
- ``svc_spares.csv`` lists the same 2,232 spare cells, all unused.
- ``svc_scan_chains.txt`` holds 6,459 flops in chains of 807 and 808.
- ``svc_slow.lib`` and ``svc_fast.lib`` keep their pins and arcs. Their
  figures follow the new tree, and their area is 2,903,972 um2 against
  2,903,890 um2.
- ``svc.gds``, ``svc.v`` and ``svc.spef`` are named by their checksums in
  ``svc.sha256``.

Changes in the views against release 1.3
----------------------------------------

The views of release 1.4 (run clean-1.4, ``views/``) against those of release
1.3 (run clean-1.3b):

- ``svc.lef`` is the same file, byte for byte (``make lef-unchanged``), and so
  is the West-Edge Pin Order (``make pin-order-unchanged``).
- ``svc_func.sdc`` and ``svc_shift.sdc`` differ only in the register whose
  clock pin is the reference for the port budgets, now
  ``u_color_a/g_row[1].product_high[29]``. The budgets are unchanged.
- ``svc.v`` is the netlist of the new layout. The read error status is
  ordinary logic of ``u_refill``, and no spare cell is used.
- ``svc_spares.csv`` lists all 2,232 spare cells as unused.
- ``svc_scan_chains.txt`` holds 6,430 flops in chains of 803 and 804.
- ``svc_slow.lib`` and ``svc_fast.lib`` keep their pins and arcs. Their figures
  follow the new tree (table Clock figures), and their area, 2,903,890 um2
  against 2,712,847 um2, counts the decap in the rows in front of the bank
  pins.
- ``svc.gds``, ``svc.v`` and ``svc.spef`` are named by their checksums in
  ``svc.sha256``.

Changes in the views against release 1.2
----------------------------------------

The views of release 1.3 (``make eco-views`` at commit 16f2774, into ``build/svc/views_metal_fix``)
against those of release 1.2, both built from the databases of run
clean-1.3b:

- ``svc.lef`` is the same file, byte for byte, and so is the West-Edge Pin
  Order apart from the line that names the database (``make
  lef-unchanged``, ``make pin-order-unchanged``).
- ``svc_func.sdc`` and ``svc_shift.sdc`` are the same files.
- ``svc.v`` has the same instances. The five used spare cells of group 55
  are joined to the logic, five nets are new, and the status register and
  ``wr_data[8]`` take their new inputs.
- ``svc_spares.csv`` gains the columns ``use`` and ``function``, and lists
  five cells as used.
- ``svc_scan_chains.txt`` is new: the chain order traced from the changed
  netlist, with chain 2 at 804 flops.
- ``svc_slow.lib`` and ``svc_fast.lib`` keep their pins and arcs. The
  figures of 54 pins move by more than 1 ps at the slow corner, all at the
  west edge beside the change. The largest moves are the clock to output of
  ``scan_out[2]`` (119 ps slower at the slow corner, 49 ps at the fast
  corner), whose last flop ``beat_valid`` now also drives the new gates, and
  of ``status_rd_err`` (52 ps and 20 ps), whose register now drives the mux
  and the spare flop's scan input.
- ``svc.gds`` and ``svc.spef`` are those of the changed layout.

Changes in the views against release 1.1
----------------------------------------

The views of run clean-1.2c against those of run clean-1.1b:

- ``svc.lef`` is the same file, byte for byte: outline, pins, supply pins
  and obstructions are unchanged, and so is the West-Edge Pin Order.
- ``svc.v`` holds 152,558 instances against 66,335: the 2,232 spare cells
  with their tie cells and the 84,143 decap cells are new, and the logic
  and tree cells changed with the new placement.
- ``svc_spares.csv`` is new.
- ``svc_func.sdc`` and ``svc_shift.sdc`` differ only in the register whose
  clock pin is the reference for the port budgets, which is now
  ``u_output/g_word[15].word[6]``, the register nearest the new mean
  arrival. The budgets are unchanged.
- ``svc_slow.lib`` and ``svc_fast.lib`` keep their pins and arcs. Their
  figures follow the new tree (table Clock figures), and their area,
  2,712,847 um2 against 1,788,398 um2, now counts the decap and spare cells.
- ``svc.gds`` and ``svc.spef`` are those of the new layout.
