=========================
Bomura-SVC Specification
=========================

Design
======

Bomura-SVC is the surround-view compositor of the camera-hub SoC. It warps
and stitches four cameras into one 1280 x 720 bird's-eye view at 60 Hz for
the head unit. A lookup (LUT) stream gives one entry per output pixel. For
each entry the block fetches the bilinear footprint of two source cameras
from a tile cache, filters and color-corrects both sources, blends them, and
sends one 10:10:10 RGB pixel. Tiles that are not in the cache are fetched
over an AXI4 read master.

The block is one hard macro on IHP SG13G2, signed off as the single level
``svc`` (top module ``svc``). It runs on one clock ``clk`` at 148.5 MHz
(6.734 ns), which is twice the display pixel clock of 74.25 MHz. On hits it
accepts one entry per cycle, and each hit leaves the block a fixed number of
cycles after it was accepted, because the display mixer downstream has sized
its overlay alignment for that latency. Tiles are held in eight two-port SRAM
macros (``RM_IHPSG13_2P_256x32_c2_bm_bist``), four banks for each source. The
chip's memory test controller reaches them through a BIST port.

Ports, beat formats, reset values and the behaviour seen at the ports are
specified in the Bomura-SVC Interface document. This document describes how
the block is built.

Data formats
============

Coordinates are unsigned 11.5 fixed point. For a coordinate x, the texel
column is x0 = x[15:5] (0 to 2047) and the fraction is fx = x[4:0] in 32nds,
and y is split into y0 and fy in the same way. An entry carries the
coordinates of source A and source B, the camera of each source and the blend
weight w (0 to 255), which is the weight of source A in 256ths.

A configuration beat is either a color beat or a base beat. A color beat
loads the gain g (u2.8, 256 = 1.0) and the 3 x 3 matrix m (s2.8, 11-bit two's
complement) of one camera. Row i of the matrix gives the output channel R, G
or B for i = 0, 1, 2, and column j weighs the input channel in the same order.
A base beat loads the frame base address of one camera. Base bits [7:0] are
ignored. All bursts are then 256-byte aligned and none crosses a 4 KiB
boundary.

Texels and pixels are 32 bits wide with R in [29:20], G in [19:10] and
B in [9:0]. A frame is stored in blocks of 8 x 8 texels (4 x 4 quads of 2 x 2
texels, 256 bytes). One 16-byte beat carries one quad, that is one texel for
each bank, where the texel at (x, y) is held by bank b = 2 (y mod 2) + (x mod
2). The memory format does not depend on TILE_SLOTS.

Arithmetic
==========

Footprint and weights
---------------------

If x0 = 2047 the fraction fx is forced to 0, and if y0 = 2047 the fraction fy
is forced to 0. This clamps the footprint to the edge texel and keeps all
lookups inside the texel space.

The footprint is the four texels (x0 + dx, y0 + dy) with dx and dy in
{0, 1}, and each of them lies in a different bank. Bank b, with px = b & 1 and
py = b >> 1, holds the footprint texel (xb, yb)::

    xb = ((x0 & 1) == px) ? x0 : x0 + 1
    yb = ((y0 & 1) == py) ? y0 : y0 + 1

Its horizontal weight is hw_b = 32 - fx when xb = x0 and fx otherwise. The
vertical weight of its row is vw_b = 32 - fy when yb = y0 and fy otherwise.
The weight of the row held by banks 0 and 1 is called vw_even, that of banks
2 and 3 vw_odd.

A bank is needed when hw_b and vw_b are both nonzero and, for source A, w is
nonzero. A bank that is not needed is not looked up and causes no miss. When
fx = 0 the banks at x0 + 1 are not needed, so x0 + 1 = 2048 is never looked
up at the frame edge.

Steps
-----

All steps round half up, by adding half of the weight of the dropped bits
before the shift. Operations apply to R, G and B separately, where Tb is the
texel read from bank b.

.. list-table::
   :header-rows: 1
   :widths: 10 18 52 20

   * - Edges
     - Step
     - Operation
     - Result
   * - 6, 7
     - Horizontal lerp
     - H_even = (T0 hw_0 + T1 hw_1 + 16) >> 5,
       H_odd = (T2 hw_2 + T3 hw_3 + 16) >> 5
     - 10 bits
   * - 8, 9
     - Vertical lerp
     - V = (H_even vw_even + H_odd vw_odd + 16) >> 5
     - 10 bits
   * - 10
     - Gain
     - c = (V g + 128) >> 8
     - 12 bits, not saturated
   * - 11, 12
     - Matrix
     - out_i = (m_i0 c_0 + m_i1 c_1 + m_i2 c_2 + 128) >>> 8, arithmetic shift
     - saturated to 0 to 1023
   * - 14, 15
     - Blend
     - P = (A w + B (256 - w) + 128) >> 8
     - 10 bits

Only the matrix saturates. The largest gain result is (1023 x 1023 + 128) >> 8
= 4088, which fits 12 bits.

Swizzle on the weights
----------------------

The quad swizzle is applied to the weights rather than to the texels. Each
bank's texel is multiplied by the weight of the footprint position that it
holds, and the two products of a row are summed. Because the sums do not
depend on the order of their terms, the result equals the footprint-ordered
formula (T(x0, y0) (32 - fx) + T(x0 + 1, y0) fx + 16) >> 5 bit for bit, and
the same holds for the vertical step. No 4:1 data mux sits behind the read
data registers.

The read data register of a bank is reset to 0 and loads only for a read.
The data of a bank that is not needed is therefore the last word read by that
bank, which is finite, and it is multiplied by a weight of 0 (or, for source A
with w = 0, the whole source is blended with a weight of 0). No unwritten SRAM
word reaches the arithmetic.

Units
=====

Each module has a file of its name, ``rtl/<module>.sv``. SRAMs, clock gates
and the reset synchronizer are used only through their wrappers. The cell
figures in the table are the estimates of the plan. The measured counts are
given in section Cells by setting.

.. list-table::
   :header-rows: 1
   :widths: 18 26 44 12

   * - Module
     - Instances in svc
     - Function
     - Estimated cells
   * - ``lut_input``
     - ``u_lut_input``
     - skid buffer, registered ready, beat decode, entry register, credit
       check, configuration hold
     - 300
   * - ``config_regs``
     - ``u_config``
     - gain, matrix and base of four cameras
     - 900
   * - ``address_unit``
     - ``u_address``
     - edge 1 address registers of both sources: tiles, quads, needed banks,
       weights
     - 1,200
   * - ``tag_unit``
     - ``u_tag_a``, ``u_tag_b``
     - tags in flops, per-bank compare, victim choice, tag-stage register
     - 3,500 each
   * - ``refill_unit``
     - ``u_refill``
     - miss arbitration, AR and R channels, SRAM write requests, tag update,
       ``status_rd_err``
     - 1,500
   * - ``sram_bank``
     - ``u_bank_a0`` to ``u_bank_a3``, ``u_bank_b0`` to ``u_bank_b3``
     - read address register, write registers, macro wrapper, read data
       register, BIST capture registers
     - 500 each
   * - ``sram_2p_256x32``
     - ``u_sram`` in each bank
     - wrapper of the SRAM macro (instance ``u_macro``), DLY pins tied to 1
     -
   * - ``bilinear``
     - ``u_bilinear_a``, ``u_bilinear_b``
     - edges 6 to 9
     - 5,000 each
   * - ``color_correct``
     - ``u_color_a``, ``u_color_b``
     - edges 9 to 12: coefficient select, gain, matrix
     - 4,500 each
   * - ``blend``
     - ``u_blend``
     - edges 13 to 15
     - 1,200
   * - ``output_fifo``
     - ``u_output``
     - credit counter, output FIFO, pixel register
     - 1,800
   * - ``mbist_port``
     - ``u_mbist``
     - BIST input registers, mode sequence, read-back mux
     - 800
   * - ``pipe_delay``
     - in svc
     - valid-qualified delay lines for sidebands (weights, camera, w, tuser,
       tlast)
     -
   * - ``clock_gate``
     - in all units
     - wrapper of ``sg13g2_slgcp_1``
     -
   * - ``reset_sync``
     - ``u_reset_sync``
     - two-flop reset synchronizer with test bypass
     -

The estimates add up to about 38,000 cells with about 4,900 flops. The first
synthesis, recorded in runs/, gave 49,835 cells and 6,175 flops at the chosen
setting of 8 slots. A further 500 to 700 hold delay cells are expected on the
SRAM inputs, whose hold times at the slow corner are 0.85 ns on the address
and 1.03 ns on the data. The macro of
source A bank 2 is ``u_bank_a2.u_sram.u_macro``, and the floorplan finds the
macros by these names.

Pipeline
========

Edge n is the rising clock edge n cycles after the edge that loads an entry
into the entry register (edge 0). Cycle n is the clock period that begins at
edge n.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - 0
     - entry register, loaded from the port or from the skid buffer
   * - 1
     - address registers, per source and bank: tile, quad, needed, weights
   * - 2
     - tag-stage register, per bank: slot, read enable, quad. A miss loads a
       bubble here.
   * - 3
     - read address register beside each SRAM (port A)
   * - 4
     - SRAM captures the read address (macro clock edge)
   * - 5
     - read data register beside DOUT
   * - 6, 7
     - horizontal lerp, products then sums
   * - 8, 9
     - vertical lerp, products then sum. The gain of the entry's camera is
       selected into the pipeline at edge 9.
   * - 10
     - gain. The matrix of the camera held at edge 9 is selected at the
       same edge.
   * - 11, 12
     - matrix products, then sum, round and saturation
   * - 13
     - both sources' results registered beside the blend (east column)
   * - 14, 15
     - blend products, then sum and round
   * - 16
     - output FIFO write
   * - 17
     - pixel register (``m_axis_pix_tvalid``, ``_tdata``, ``_tuser``,
       ``_tlast``)

An entry that hits is presented on the pixel port from edge 17. The hit
latency is therefore 17 cycles against the specification's limit of 20. It
does not vary between hits. The bench runs ``test=hit_latency`` and
``test=sustained_workload`` measure 17 cycles with no spread (``FIGURE
hit_latency_cycles``). The exact conditions under which it is guaranteed at
the ports are given in the Interface document, section Hit latency.

Stall
-----

The tag compare runs combinationally on the address registers and the tags.
In a cycle in which any needed bank of the entry in the address registers
misses, the entry register and the address registers hold (their clock-gate
enables are off) and the tag-stage register loads a bubble. Entries already
past edge 2 continue, and no stage after the tag stage can stall, the pixel
side included. The entries ahead of a miss therefore leave the compare and
read their SRAM words within two cycles, and a miss adds bubbles, never
stages.

Valid flags are never clock-gated, because a bubble must clear the stage
that it enters. Only data registers sit behind clock gates, enabled by their
stage's incoming valid or by a write enable.

Skid buffer and ready
---------------------

``s_axis_lut_tready`` is a flop. It is 1 in cycle t + 1 only if, in cycle t,
the entry register is free (empty, or its content leaves at edge t + 1), no
BIST request is pending and a credit is available, and the skid buffer is
empty at t + 1. A beat that is handshaken while the entry register cannot
take it goes into the one-entry skid buffer, and it leaves the skid buffer
before any newer beat. The entry register is held by a tag miss, by a
configuration beat waiting at edge 0 and by reset, and it is not loaded with
an entry while the credits are used up. BIST entry and BIST mode also stop
the entry register from loading, but an entry already in it goes on (see
BIST mode).

Credit rule
-----------

An entry is outstanding from the edge that loads it into the entry register
until the edge of its pixel handshake. The output FIFO keeps a count C of
outstanding entries, updated at each edge. A pixel-producing entry may be
loaded into the entry register at an edge only if C, as it stood after the
previous edge, is below K = 19 (``CREDITS`` in ``output_fifo``). The output
FIFO has 19 words of storage in front of the pixel register. Configuration
beats take no credit.

The load flag reaches the output FIFO through a register, one cycle after the
load, to keep the stall logic off the long wire to the east column. The
counter register therefore lags by one load, and the check adds the flag back
in, so C is exact.

K follows from the occupancy of the pipeline at one entry per cycle. With
``m_axis_pix_tready`` high, the entry loaded at edge n is presented from edge
n + 17 and handed off at edge n + 18. After each edge m the entries
loaded at edges m - 17 to m are outstanding, and C = 18 in steady state. The
check cannot see the handshake that happens at the same edge as the load,
because the count is a flop, and so K must be 18 + 1 = 19 to let one entry in
at each edge.

A larger K breaks the constant latency. Let K = 19 + e. A stall of the pixel
port lets C grow to K while the pipeline keeps writing the FIFO. When the port
runs again, pixels leave at one a cycle and entries arrive at one a cycle, so
C stays at 18 + e and the e extra entries stay in the FIFO for good. All later
hits wait behind them and their latency becomes 17 + e. With K = 19, C returns
to 18 after the stall. The first entry loaded after that, at edge n, has 17
older entries ahead of it, which leave at edges n + 1 to n + 17, and its pixel
is in the pixel register at edge n + 17 again.

Tile cache
==========

Tile shapes
-----------

The parameter TILE_SLOTS (8, 16 or 32) sets the number of slots of each
source. It was planned at 16 and is set to 8, the default of ``svc``. Each
source has TILE_SLOTS fully associative slots with tags in flops and four
SRAM banks. A tag is {valid, camera[1:0], ty, tx}. Bank b of a source holds
the bank b texels of all slots of that source, and in each setting TILE_SLOTS
times the quads per tile is 256, the depth of one macro.

.. list-table::
   :header-rows: 1
   :widths: 10 24 9 23 8 26

   * - TILE_SLOTS
     - Tile (texels)
     - Quads
     - Tile x, tile y
     - Tag bits
     - SRAM word address
   * - 16
     - 8 x 8, one block
     - 16
     - tx = x >> 3 (8 b), ty = y >> 3 (8 b)
     - 19
     - {slot[3:0], quad[3:0]}
   * - 8
     - 16 x 8, blocks 2 tx and 2 tx + 1
     - 32
     - tx = x >> 4 (7 b), ty = y >> 3 (8 b)
     - 18
     - {slot[2:0], half, quad[3:0]}
   * - 32
     - 8 x 4, upper or lower half of a block
     - 8
     - tx = x >> 3 (8 b), ty = y >> 2 (9 b)
     - 20
     - {slot[4:0], quad[2:0]}

For the texel (xb, yb) of bank b, the quad inside the tile is {yb[2:1],
xb[2:1]} with 16 and 8 slots, and half = xb[3] with 8 slots. With 32 slots the
quad is {yb[1], xb[2:1]}. Beat k of a refill writes quad k of the tile. With 8
slots the first burst fetches block 2 tx with half = 0 and the second burst
block 2 tx + 1 with half = 1. With 32 slots one 8-beat burst fetches the upper
half of the block (ty even) or the lower half (ty odd).

Cells by setting
----------------

The setting was chosen at the first synthesis, recorded in runs/, as the one
whose cell count comes nearest the planned 32,000 cells. The tag flops of both
sources follow from the table above. The counts were taken from the
hierarchical synthesis mapped to the slow corner, without the buffers that
abc inserts, without the eight macros and before scan replacement.

.. list-table:: Cells by TILE_SLOTS setting, first synthesis
   :header-rows: 1
   :widths: 14 22 14 18 14 18

   * - TILE_SLOTS
     - Tag flops, both sources
     - Cells
     - Cell area (um2)
     - Flops
     - Clock gates
   * - 8
     - 2 x 8 x 18 = 288
     - 49,835
     - 720,781
     - 6,175
     - 148
   * - 16
     - 2 x 16 x 19 = 608
     - 51,425
     - 754,282
     - 6,530
     - 164
   * - 32
     - 2 x 32 x 20 = 1,280
     - 56,483
     - 832,911
     - 7,271
     - 196

TILE_SLOTS = 8 is nearest 32,000 cells and was chosen. Every setting is well
above the plan because of the datapath, which was estimated at 20,200 cells.
In the synthesis report of the 8-slot setting, the two bilinear filters, the
two color-correction pipelines and the blend alone take 43,044 cells,
buffers included.

Lookup and refill
=================

Tag compare and miss
--------------------

Each of the four banks of a source compares the tile of its texel {camera, ty,
tx} against all valid slots of its source. A needed bank without a hit is a
miss, and an entry with any miss stalls. A footprint that straddles tile edges
needs up to four tiles in each source.

Refill order
------------

The refill unit takes the first missing bank in the order source A banks 0 to
3, then source B banks 0 to 3, and fetches the tile of that bank into the same
source. Only one refill is outstanding at a time. The compare is repeated each
cycle, and banks that share the refilled tile hit once its valid bit is set. A
tile needed by both sources is fetched once for each source, because the
sources have separate tags and banks.

Victim
------

Each source has a round-robin pointer p, reset to 0. The candidates are the
slots that no needed bank of that source in the stalled entry hits. The
victim is the first invalid candidate at or after p (cyclically), or, if all
candidates are valid, the first candidate at or after p. Then p becomes the
victim plus 1. A candidate always exists, because at most three slots of a
source are hit by the stalled entry and TILE_SLOTS is at least 8.

The refill runs in three steps. Let the miss be seen in cycle t. The miss
pattern of the entry is captured at edge t + 1, the first missing bank and its
tile are registered at edge t + 2, and the victim is allocated at edge
t + 3. At that edge the victim's valid bit is cleared, its tag is written
with the new tile, and ``m_axi_arvalid`` and ``m_axi_rready`` rise with the
burst address. The valid bit is set again at the edge at which the macros
write the last word of the tile.

A victim is never read after it has been chosen. The entry ahead of the miss
passed its compare in cycle t - 1 and entered the tag-stage register at edge
t. Its read address register loads at edge t + 1 and its SRAM captures the
read at edge t + 2, and older entries have read earlier. The stalled entry
does not use the victim, and no later entry reaches the compare before the
refill ends. The first SRAM write of the refill lands at edge t + 7 at the
earliest, because the AR handshake is at edge t + 4 at the earliest, the
first R beat follows it, and the beat then passes the R input register and
the write registers beside the macro. An assertion in ``svc`` checks that a
read and a refill write never address one slot of a bank at the same macro
edge, and the testbench compares every pixel bit for bit with the reference
model.

The AR is held until ``m_axi_arready``. With 8 slots ``m_axi_arvalid`` stays
high after the first handshake and presents the second burst from the edge
of that handshake, before any data of the first burst. ``m_axi_rready``
stays high until one cycle after the last beat of the refill. This is harmless, because no
other burst is outstanding then.

Frame start, configuration and base beats
=========================================

An entry with ``tuser[0]`` = 1 clears the valid bits of all slots of both
sources at the edge that moves it into the address registers. Its lookup and
all later ones then fetch the new image. This is needed because a camera can
write each new image into the same buffer, where an unchanged base address
does not mean unchanged data. No refill can be outstanding at that edge,
because an entry leaves the address registers only once all its banks hit.

A configuration beat waits in the entry register until the address registers
are empty, 15 cycles have passed since the last entry left them, and no refill
is outstanding. The last entry has then passed the output FIFO write at edge
16, so no entry is in edges 1 to 16. The beat writes its registers and
leaves the entry register at the next edge, in stream order. It takes no
credit and produces no pixel. Gains, matrices and bases are therefore stable
while any entry is in flight, and the gain select at edge 9 and the matrix
select at edge 10 need no copy per entry. A base beat also invalidates all
slots of its camera in both sources. A configuration beat right behind an
entry that hits is written 17 cycles after it entered the entry register.

Read error status
=================

An R beat with an error response is written like any other beat, and its
refill completes. From release 1.3 the beat counts to the frame of the entry
whose miss started the refill, and ``status_rd_err`` shows for a whole frame
whether the frame before it had such a beat. The chip's error handler samples
the flag once a frame, at its own frame interrupt, and cannot reset the block
while the display runs, so a flag held until reset, as in release 1.2, told it
neither which frame was hit nor whether the errors had stopped.

The frame edge is the edge at which a frame's first entry moves from the entry
register into the address registers, which is the edge ``frame_start`` of
``lut_input`` that invalidates every tile. The refill unit holds two bits,
both cleared by its reset:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Next state
   * - ``frame_rd_err``
     - ``rd_err_seen`` and not ``frame_start``, where ``rd_err_seen`` is
       ``frame_rd_err`` or a registered beat with an error response
       (``beat_valid`` and ``beat_error``)
   * - ``status_rd_err``
     - ``rd_err_seen`` at a frame edge, else held

An entry leaves the address registers only when all its banks hit, so every
refill that an entry starts ends before the next entry moves, and every beat
taken between two frame edges belongs to an entry of the frame that the
first edge began. No refill is outstanding at a frame edge, so no beat can
arrive at one. A beat there would belong to a refill that the ending frame
started, and the logic counts it there. The entries accepted after reset and
ahead of the first entry with ``tuser[0]`` = 1 form a frame of their own,
since a LUT stream may start in mid-frame, and its errors are shown during
the first frame. BIST mode moves no beat and holds both bits, and leaving it
invalidates the tiles without a frame edge, since the memory test runs
between frames and changes no frame's record. A first entry that waits in
the entry register when ``mbist_en`` rises moves once the entry ahead of it
has hit, because BIST entry waits for the pipeline to drain, so that frame
begins before BIST mode. The Bomura-SVC Interface (Read error status) gives
the behaviour at the ports.

Release 1.3 made the change in metal on release 1.2's layout, with a patch of
the RTL applied to a copy. From release 1.4 the change is part of the RTL, and
the layout is built again from it (section Release 1.4).

BIST mode
=========

The ``mbist_*`` inputs are registered once at the north edge, and
``mbist_port`` runs the mode sequence. While ``mbist_ready`` is 0, the BIST
MEN inputs of all macros are forced low. In the tables, s is the edge that
samples ``mbist_en`` high, d (at least s + 1) is the first cycle in which the
block is drained, and x is the edge that samples ``mbist_en`` low.

.. list-table:: Entry into BIST mode
   :header-rows: 1
   :widths: 14 86

   * - Time
     - Action
   * - s + 1
     - ``bist_request`` rises. The entry register takes no beat after this
       edge, and ``s_axis_lut_tready`` is 0 from edge s + 2. A beat
       handshaken at edge s + 2 goes into the skid buffer and waits there
       until BIST mode has been left.
   * - d
     - The block is drained. The entry and address registers are empty, at
       least 4 cycles have passed since the last entry left the address
       registers, and no refill is outstanding. No entry is then in edges 0
       to 5. Entries past edge 5 and the pixel port are not waited for.
   * - d + 1
     - All functional MEN inputs are forced low (``func_block``).
   * - d + 2
     - BIST_EN of all 16 macro ports rises.
   * - d + 4
     - ``mbist_ready`` rises, after the guard cycle d + 3 with all MEN
       inputs low.

.. list-table:: Exit from BIST mode
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - x + 1
     - ``mbist_ready`` falls and the BIST MEN inputs are forced low.
   * - x + 2
     - BIST_EN falls.
   * - x + 4
     - ``invalidate_all`` is high for one cycle, after the guard cycle
       x + 3. The valid bits of all slots of both sources are cleared at
       edge x + 5.
   * - x + 5
     - ``bist_request`` and ``func_block`` fall. A beat waiting in the skid
       buffer is loaded at edge x + 6, and ``s_axis_lut_tready`` can be 1
       from the same edge.

The datasheet forbids any read or write in the cycle before and the cycle
after a change of BIST_EN, and the sequence keeps every MEN input low from
cycle d + 1 to d + 3 and from cycle x + 1 to x + 4. An assertion in
``sram_bank`` checks this at each macro. While ``mbist_ready`` is 1, macro
``mbist_sel`` gets ``mbist_a_men``, ``_wen`` and ``_ren`` on its A BIST port
and ``mbist_b_*`` on its B BIST port. Address, data and bit mask are
broadcast to all macros, and the other macros get MEN = 0. Macro m = 4 x
source + bank, with source A = 0. No tag may survive BIST mode, because the
March test overwrites the tiles.

If ``mbist_en`` falls before the block is drained, ``bist_request`` falls
again, nothing is switched and no slot is invalidated. Once the drain is
complete, the entry sequence runs to ``mbist_ready`` and the exit follows at
once.

A read on a BIST port is captured beside its macro, selected with
``mbist_sel`` delayed to match, and registered at the north edge. A long wire
from DOUT to a mux in the west column would fail setup and load the
functional read path, and the extra cycle of latency avoids both. A read
whose MEN, REN and ``mbist_sel`` are sampled at edge n reaches the macro at
edge n + 1, its DOUT is captured beside the macro at edge n + 2, and the
selected word is registered at the north edge at edge n + 3. The read
latency is therefore 3 cycles. The capture registers beside a macro load only
in the cycle after a BIST read on their own port, which keeps a DOUT that the
macro has not driven out of the read-back path. The word stays on
``mbist_x_dout`` until the next BIST read on that port, and a later change of
``mbist_sel`` does not change it.

Reset
=====

``rst_n`` low clears all flops asynchronously, data registers included. Its
release is synchronized by the two flops of ``reset_sync``, and the block
leaves reset at the second rising ``clk`` edge after ``rst_n`` rises. While it
is in reset, ``s_axis_lut_tready``, ``m_axi_arvalid``, ``m_axi_rready``,
``m_axis_pix_tvalid``, ``mbist_ready`` and ``status_rd_err`` are low, so no
port accepts a transfer and no request is made. All tags are invalid after
reset. The SRAM contents are not cleared, and the read data registers, reset
to 0, keep unwritten words away from the arithmetic.

The minimum low time of ``rst_n`` is 2 ``clk`` cycles with ``clk`` running.
The clear needs no clock and no pipeline has to be flushed, because all flops
have an asynchronous reset. The minimum is set by the synchronizer. Held low
for two cycles, ``rst_n`` is seen low by both synchronizer flops at a clock
edge, and the internal reset stays asserted across at least two rising edges
before the release starts, whatever the phase of ``rst_n`` against ``clk``.
A much shorter pulse could also fade on the buffered reset tree before it
reaches distant flops. The block has one clock and one reset, so no transfer
between clocks exists, and a reset of ``svc`` resets all of it.

The memory bridge must be reset together with the block. AXI cannot cancel a
burst, and R beats of a burst started before the reset would be taken as data
of the next refill.

In ``test_mode`` the synchronizer is bypassed and the internal reset is
``rst_n`` itself, so the tester controls reset directly.

Reset cases in the bench
------------------------

The bench run ``test=reset`` holds ``rst_n`` low for exactly the minimum of
2 cycles in every case below. ``rst_n`` falls 0, 0.15, 0.35, 0.65 or 0.85 of
a period after a falling edge of ``clk``, that is on either side of a rising
edge, and rises at the same phase two periods later.

At every reset of every bench run, each output must hold its reset value from
the Interface document 50 ps after ``rst_n`` falls, before any clock edge, and
at every falling edge of ``clk`` until the block leaves reset at r2 (while
``rst_n`` is low in ``test_mode``). ``scan_out`` is held to its reset value
only while ``rst_n`` is low, because a scan chain of the netlists can end on a
flop of ``reset_sync``, which rises at r1 or r2. Chain 2 of the final netlist
of run street ends on ``u_reset_sync/stable``.

In ``test=reset``, unless another reset, BIST mode or ``test_mode`` follows at
once, a LUT entry waits on the port as the block leaves reset. The run then
fails unless ``s_axis_lut_tready`` and ``s_axis_lut_tvalid`` are both 1 in
cycle r2 + 1, so that the entry is accepted at edge r2 + 2, and its pixel and
all later ones are compared with the reference model.

Most resets are followed by no frame start, and then by a new memory image or,
in BIST mode, by writes over the cached tiles. A tile that survived the reset
would then give a wrong pixel. Colors and bases are written before several of
the resets, and the pixels and read addresses after them must follow the reset
values.

The block has no port for the reset of the memory bridge, and the Interface
document (section Requests that meet) requires the bridge to be reset with the
block when a burst is outstanding. Except in the resets of the block alone,
the bench resets its memory model, the LUT source and the pixel sink with the
block, and the memory model drops every outstanding burst. The block is reset
alone only with no burst outstanding. The LUT source then keeps its beat on
the port through the reset, and ``m_axis_pix_tready`` and ``m_axi_arready``
stay high, so the block must not make a transfer while it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 56 20 24

   * - State when ``rst_n`` falls
     - Bridge, source and sink
     - Run
   * - Entries in flight and a refill with R beats due, reset in a chosen
       beat of the burst (three resets) or at a random cycle (three resets)
     - reset with the block
     - ``test=reset``
   * - Hits in flight with the pixel port ready half of the time, no refill
       outstanding and a LUT beat on the port, reset at 0, 0.15 and 0.35 of a
       period after a falling edge
     - running
     - ``test=reset``
   * - Soon after a first reset, 1, 2 or 3 cycles after it rose, that is
       before its edge r2, between r2 and r2 + 1, and between r2 + 1 and
       r2 + 2, before the waiting entry is accepted
     - reset with the block
     - ``test=reset``
   * - Pixel port stalled, with at least two pixels waiting in the output
       FIFO by the count of the bench
     - reset with the block
     - ``test=reset``
   * - BIST mode, with writes on both BIST ports in the cycle of the reset
     - reset with the block
     - ``test=reset``
   * - BIST mode after writes on both BIST ports. BIST mode is entered again
       from idle after the reset, and the words read back must be unchanged.
     - reset with the block
     - ``test=reset``
   * - Random traffic of random length with random gaps and memory latency,
       two of five resets after ``mbist_en`` was high for 1 to 60 cycles
     - reset with the block
     - ``test=reset``
   * - ``test_mode`` high, where ``s_axis_lut_tready`` must be 1 from edge r1
     - reset with the block
     - ``test=reset``
   * - ``status_rd_err`` set by an error response
     - reset with the block
     - ``test=error``
   * - Random traffic late in a random run, reset at a falling edge
     - reset with the block
     - ``test=random +seed=1``
   * - Random start state of all flops, SRAMs and bench variables, reset at
       the start of every run
     - reset with the block
     - gatesim check of sign-off, on the synthesized and the final netlist,
       from three random starts and from all ones

Every run starts with a reset of the minimum length, so the gatesim check
applies that reset to each random start state. A pulse shorter than the
minimum, ``mbist_en`` held high across a reset, a reset of the block alone
during a burst and a reset of the memory bridge alone are not specified and
are not tested. The reset of the block alone with running partners shows
only that no transfer is made in reset: its outputs fall asynchronously, so
the LUT source and the pixel sink must be reset with the block or hold
``s_axis_lut_tvalid`` and ``m_axis_pix_tready`` low (Bomura-SVC Interface,
Reset).

Clocking
========

``clk`` is the only clock. Each register group sits behind an explicit
``clock_gate`` instance, a wrapper of ``sg13g2_slgcp_1`` with GATE as the
enable and SCE as the test enable. The enable is the stage's valid or the
group's write enable, and ``scan_en`` drives all test enables so that the
gated clocks run during scan shift.

The SRAM clock pins, BIST clock pins included, hang on the register tree and
receive the clock earlier than the registers beside them by a designed
amount. The early clock helps both the read data setup and the large hold
times of the SRAM inputs.

Clock tree
----------

The clock is distributed in three levels, a trunk that the flow builds from
the floorplan, one tap for each leaf region, and leaf trees that OpenROAD's
tree builder builds below the taps and below the clock gates.

The core is cut into 42 leaf regions of about 230 x 220 um. Each street has
six columns and two rows of regions between its bank rows, the west column
two columns and six rows, and the east column one column and six rows. A
register or clock gate belongs to the region that holds it, and one in the
channel between the bank pairs or in a keep-out belongs to the nearest region.

Synthesis gives one clock gate to each enable, and the registers of one
enable can spread over 1,000 um and both streets. Each clock gate is
therefore copied into every region that holds some of its registers, and each
copy drives only that region's registers. The copies share the enable and the
test enable of their gate, so every copy opens in the same cycle.

Each region has one ``sg13g2_buf_16`` tap at the centre of its sinks, which
are its free-running registers and its clock gates. The trunk feeds every tap
through the same four stages of ``sg13g2_buf_16``:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Stage
     - Instances
     - Place and load
   * - Input
     - ``clock_input``
     - at the ``clk`` pin, drives the four root buffers
   * - Root
     - ``clock_root_<a, b, west, east>``
     - together in the channel between the bank pairs, at the height where the
       middle macro rows meet, each drives the two branches of one street or
       one column
   * - Branch
     - ``clock_branch_<branch>``
     - at the centre of its taps, drives the taps of one half street or one
       half column (west, east, north or south), three to six of them
   * - Tap
     - ``clock_tap_<region>``
     - at the centre of its region's sinks, root of that region's leaf tree

The two halves of a street, which the vertical lerp joins, thus share their
clock path down to the root buffer, and on-chip variation applies only to the
branches and leaves below it. The root stands 353 um from the centre of each
street and 835 um and 948 um from the centres of the east and west column,
so the nets from the roots to the street branches are about 360 um long and
those to the column branches 1,190 to 1,300 um. The reach to the columns costs
about 30 ps more wire delay than to the streets. Trunk nets are given Metal4
and Metal5 at twice the minimum width and spacing at the clock tree stage.
The global route stage takes the wider rule off again, since it stopped the
incremental router in antenna repair (GRT-0183). Metal5 runs west to east and
crosses the macros between their power straps, and Metal4 runs north to south
in the columns and the channel. The router does not keep every trunk net on
those layers: in run clean-1.1 it put 894 um of the root net of the west
column on Metal3 and 217 um on Metal2, along the street below bank b0.

Below the taps and the clock gates the tree builder builds the leaves, with
at most 8 sinks a leaf, which is the library's fanout limit, clusters of at
most 50 um, and ``sg13g2_buf_8`` and ``sg13g2_buf_16``. Clock nets are
given Metal4 and Metal5 in routing, whose resistance per micrometre is a
quarter of Metal2's, because the detours around the macro rows made tree nets
on the lower layers up to 1 ns slower than estimated. The router still puts
the leaf nets partly on Metal2 and Metal3 (about 142 of the 249 mm of
clock wire in run trunk), and the tree is built with the wire model of Metal4
and Metal5.

A gated register sits one gate and up to two buffer levels deeper than a
free-running one, and the east taps are nearer the root than the west ones,
so the leaves spread over 0.87 ns at the slow corner as the builder leaves
them. The leaves are then balanced by delay. The target is the mean arrival
of the latest register group (the registers of one leaf net), and each
subtree gets a chain of ``sg13g2_buf_2`` at its input for the margin that its
latest group has to that target, as high in the tree as the margin allows. A
chain stage takes about 0.12 ns, and the last stage before a register group
about 0.2 ns. Three passes are made, each on the arrivals the last one left.

The target on the routed database at the slow corner is a spread of at most
0.40 ns from the earliest to the latest register clock arrival, SRAM clock pins
excepted, and no clock pin over the 150 ps slew limit at the typical corner.

Each macro then gets its own ``sg13g2_buf_8`` beside its clock pins. Its
input is the free-running tree net within 400 um and on the same side of the
middle macro rows whose arrival comes nearest 0.4 ns before the mean arrival
at the macro's read data registers. The lead
is chosen from the read path and the SRAM input hold times. At the slow
corner the SRAM needs 5.25 to 5.57 ns from clock to DOUT with load, and a
read data register needs about 0.35 ns of setup, so the 6.734 ns period
leaves almost nothing for wire once 0.2 ns of uncertainty and 5% of derate
are taken. Every picosecond of lead is added to that path. The same lead is
taken off the 0.85 ns address and 1.03 ns data hold times at the SRAM inputs,
whose drivers are clocked with the registers. A larger lead would eat into the
hold margin of the DOUT paths, where clock to DOUT is at least 1.78 ns at the
fast corner, and into the setup of the SRAM inputs. The tree offers few nets
near a macro, so the lead lands within about 0.15 ns of its target.

Hold repair runs after the tree with a setup margin of 0.1 ns, so that no
delay cell takes a path below that setup slack.

Three registers get useful skew in the last repair round of the routed
database. Bits 26 to 28 of ``u_blend/product_low`` end the deepest path of
the blend product, through ``sg13g2_xnor2_1`` and ``sg13g2_xor2_1`` cells that
the library has in no larger size, while their own outputs have more than
3.7 ns of setup slack. Each of their clock pins is delayed by three
``sg13g2_buf_2`` (``clock_skew_*``), about 0.5 ns at the slow corner, which
puts them 0.13 to 0.15 ns after the latest other register at the slow corner
(2.638 to 2.666 ns against 2.513 ns in run rounds).

The figures below are those of run rounds, whose clock tree stage is that of
run trunk. The clock tree stage uses placement parasitics, and the final
database the project's clock report (``make clock-report``) on extracted
parasitics. Arrivals are at the clock pins of all 6,429 registers, the three
with useful skew included. Without them the registers span 2.149 to 2.513 ns
at the slow corner, a spread of 0.364 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Clock tree, slow (ns)
     - Final, slow (ns)
     - Final, fast (ns)
   * - Insertion delay, min to max
     - 1.862 to 2.096
     - 2.149 to 2.666
     - 0.975 to 1.235
   * - Insertion delay, mean
     - 1.961
     - 2.313
     - 1.082
   * - Insertion delay, 5% to 95%
     - 1.895 to 2.034
     - 2.212 to 2.443
     - 1.006 to 1.202
   * - SRAM clock lead over its read data registers
     - 0.386 to 0.424
     - 0.381 to 0.428
     - 0.148 to 0.166

Sign-off reads a mean arrival of 2.27 ns at the slow corner and 1.09 ns at
the fast corner in run rounds, with the port registers within 0.134 ns of the
mean at the slow corner, and the worst clock pin slew at 58.0 ps at the
typical corner.

Sized tree
----------

Release 1.1 keeps the trunk, the taps, the gate copies, the builder's topology and the leaf balance
above, and changes the following.

- The builder adds no dummy loads.
- Each buffer that the builder places, and each tap, takes the smallest of
  ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``
  whose output slew at the slow corner stays within 0.06 ns on placement
  parasitics, sized from the latest buffers up. The builder puts
  ``sg13g2_buf_16`` on every level, and a ``sg13g2_buf_16`` takes about eight
  times the internal energy of a ``sg13g2_buf_2`` per edge.
- In the last repair round the clock pins of the gates carry 0.2 ns more
  setup uncertainty than the specification's, so that the clock gating
  checks, whose enables cross the die and are routed again after the round,
  are aimed 0.2 ns higher than the other paths.
- The first repair round balances the routed tree on the parasitics that
  sign-off extracts from it, since routing moves the taps unevenly: in run
  clean-1.1 the registers of the west column arrived 0.48 ns later than the
  tree stage had estimated, those of the streets and the east column about
  0.34 ns later. The round takes the 0.34 ns window of arrivals at the slow
  corner that holds the most registers. A register after the window loses
  the delay buffer nearest to it whose whole subtree stays in the window, and
  the registers of one leaf net that arrive before it get one buffer, sized
  as above, in front of their clock pins. The arrivals include the late
  derate of 5%, so the window is about 0.32 ns without it, against the
  target of 0.40 ns, which leaves room for the nets that the round routes
  again.
- The same round removes each hold delay cell whose hold slack, less 1.2
  times its own delay at the fast corner, keeps the 0.06 ns margin of hold
  repair, and lets the SRAM pins of one macro that are tied to the same value
  share one tie cell in groups of eight neighbours.
- The useful skew of the blend product is decided by rule. A bit of
  ``u_blend/product_low`` whose setup slack is still under 0.2 ns after the
  first sizing pass gets one ``sg13g2_buf_2`` in front of its clock pin for
  each 0.12 ns that it lacks, at most four, when the paths that it launches
  keep 0.5 ns of setup beyond that delay and its inputs keep 0.05 ns of hold
  beyond 0.07 ns a stage. The buffer at the clock pin records the reason,
  which the clock report prints.

In run clean-1.1b the tree takes 19.3 mW on the sustained workload, against
36.7 mW in run rounds, the worst clock gating check has +0.417 ns of setup,
and bits 27, 28 and 42 to 44 of the blend product are skewed. Its other
registers span 2.329 to 2.721 ns at the slow corner, 0.393 ns. Without the
balance of the first repair round, in run clean-1.1, they spanned 0.455 ns.

Final balance
-------------

Release 1.2 places the logic around the spare groups, which moves the leaves.
In its first clean run, clean-1.2, the registers spanned 0.419 ns after the
third repair round: the first round's balance can make a late register earlier
only by removing a delay buffer above it, and the late leaves in front of bank
a0 and in ``u_output`` hold none. The last repair round therefore balances the
early registers once more, on the parasitics that sign-off extracts from the
third round's wires. Every register more than 0.34 ns before the latest one
gets one ``sg13g2_buf_2`` for each 0.1 ns that it lacks, at most three, in
front of its clock pin, one chain for the early registers of each leaf net,
when the paths that it launches keep 0.2 ns of setup beyond that delay and its
data inputs keep 0.05 ns of hold beyond 0.07 ns a stage at the fast corner.
The spare flops are left out. In run clean-1.2c the step put 505 registers
behind 127 chains, and the registers span 2.383 to 2.725 ns at the slow
corner, 0.342 ns. No bit of the blend product was under 0.2 ns of setup after
the first sizing pass, so release 1.2 has no useful skew. The chains end on
an ``sg13g2_buf_2`` that drives up to seven clock pins, which raised the worst
clock pin slew from 67.4 ps (run clean-1.2) to 120.0 ps, against the bound of
150 ps. Release 1.4 sizes those chain ends and runs the first round's balance
in the last round before this step (section Release 1.4).

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 42

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 6.734 ns
     - 0
     - 0
     - function and BIST
   * - ``shift``
     - 40 ns
     - 1
     - 1
     - scan shift

All flops are muxed scan flops. Eight chains, from ``scan_in[i]`` to
``scan_out[i]``, are stitched by location after placement. The RTL ties
``scan_out`` to 0 until the stitching rewires it.

In ``test_mode`` the scan enable of the read data registers is held high, so
they capture their scan input instead of the SRAM output. This keeps a test
mux off the read path, which has little margin. The SRAMs are covered by
BIST instead. The reset synchronizer is bypassed in ``test_mode``.

Floorplan
=========

Macro rows
----------

The eight macros (702.83 x 136.97 um each) have all pins on one long edge, on
Metal2, and block Metal1 to Metal4. Data moves from west to east, so each
source has a horizontal street with its four banks facing it.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Row, north to south
     - Macros, west and east
     - Orientation
   * - 1, flush with the north core edge
     - A bank 0, A bank 2
     - R0, pins down
   * - street A
     -
     -
   * - 2
     - A bank 1, A bank 3
     - MX, pins up
   * - 3, back to back with row 2, 2.52 um below it
     - B bank 0, B bank 2
     - R0, pins down
   * - street B
     -
     -
   * - 4, flush with the south core edge
     - B bank 1, B bank 3
     - MX, pins up

The horizontal lerp combines banks 0 and 1 (even row) or banks 2 and 3 (odd
row). Each pair faces across its street at the same x, so bit k of both
texels meets at one x position. The even row is filtered in the west half of
the street and the odd row in the east half, and the vertical lerp, gain and
matrix join them. A west column holds the skid buffer, the address and tag
units, the refill unit and the configuration and BIST registers. An east
column holds the blend, the output FIFO and the pixel register. The macros are
placed by script from their instance names, with a 40 um keep-out on each pin
edge. The script sets the west and east macros of a row 40 um apart, and
``place_macro`` then moves each bank onto the track grid, so in the macro
stage of run trunk the west banks start at x = 463.76 um and the east banks
at x = 1206.80 um, 40.21 um east of the west ones. Soft blockages keep logic
out of these channels, so they stay free for buffers and for the routes
between the streets.

Cell rows end five sites (2.40 um) short of each macro side. The NWell of a
cell reaches 0.24 um past its boundary and the NWell of a bank starts at its
edge, so the 2.0 um gap of run street left 1.76 um of PWell, under the 1.8 um
of rule NW.b1, and gave 150 markers. With the rows on the site grid, the
nearest row end in the macro stage of run trunk lies 2.48 um from a macro
side, which leaves at least 2.24 um of PWell. Sign-off's DRC of run trunk
found no NW.b1 marker, nor any other.

Rows 2 and 3 turn their non-pin edges to each other and stand 2.52 um
apart. The NWell of a bank reaches that edge, so abutted banks leave notches
of NWell under the 0.62 um of rule NW.b all along the seam. The seam is wider
than the 1.8 um of rule NW.b1, six Metal2 tracks (0.42 um) wide, and narrower
than a cell row, so no row is left in it. Each row moves 1.26 um from the
middle of the core, and each street loses 1.26 um.

Sign-off's DRC takes the kit's SRAM as a black box, so it does not see a
fault between a bank's own shapes and those beside it. ``make macro-drc``
runs the kit's main and maximal decks in deep mode on windows that hold
whole banks and 15 um around them. Every marker in a window counts, inside a
bank too, except one within 1.5 um of a window edge, which comes from the
cut. The deep mode of a deck can give markers that a flat run of the same
layout does not, such as the six M2.c1 markers that the maximal deck gives
in the row decoders (``RM_IHPSG13_2P_ROWDEC6``) of the final layout. When
a deck gives markers, the check runs it again in flat mode on clips of the
window that reach 20 um past each marker. A marker that the flat run does
not give is the deck's, so it is printed with the flat result and not
counted. A flat run that does not finish fails the check. Sign-off runs
the kit's extra rules on the whole block too (``extra_rules`` in
``signoff/svc.toml``), which it would otherwise leave out on a block of this
size.

Each BIST input register drives the same pin of all eight macros, and the
pins of banks 0 to 3 of source A face street A while those of source B face
street B. Before global placement, the placement script gives every net that
reaches several banks one ``sg13g2_buf_4`` at the centre of each bank's pins
(``bank_buffer_*``). These buffers, the registers that capture DOUT and the
drivers of the other SRAM input pins are placed in the rows just outside the
keep-out in front of their pins, and held there while global placement
spreads the rest. The placement stage of run trunk placed 3,176 such cells,
1,160 of them bank buffers. Timing-driven global placement leaves the nets
that feed the bank buffers unbuffered, because it would buffer each of them
as one tree across the die, and the repair after legalization buffers them.

Pins and power
--------------

The LUT stream, the read master, ``clk``, ``rst_n`` and ``status_rd_err`` are
on the west edge, with the clock and reset in the middle. The pixel stream is
in the middle of the east edge. The BIST port is on the north edge above the
west column, because the north macro row is flush with that edge. The test
ports are on the south edge at its west end. West and east pins are on
Metal3, north and south pins on Metal2.

The power grid has Metal1 rails, TopMetal1 straps running north to south and
TopMetal2 straps running west to east, 2.2 um wide at a pitch of 75.6 um. The
supply pins ``VDD`` and ``VSS`` cover the TopMetal2 straps, with short pins at
the north and south ends of the TopMetal1 straps. Metal5 straps, 2.0 um wide
at a pitch of 10 um, cross the Metal4 pins ``VDD!``, ``VDDARRAY!`` and
``VSS!`` of each macro. Signals are routed on Metal2 to Metal5, which lies
within the specification's Metal1 to Metal5, and Metal1 carries the cell
rails. These figures were read back from the placed database of run trunk.

Sizes
-----

The outline was derived from the frozen netlist. Each flop counts at the
area of its scan twin, because scan replacement follows, and the core is
sized for the specification's 53% starting utilization at 1.5:1, rounded to
whole rows (3.78 um) and sites (0.48 um). The margins to the die are 10 um
rounded up to whole sites and rows. The floorplan script now sets that core,
2,126.4 x 1,417.5 um, and no longer derives it, because the chip's view of
the block is fixed: the RTL of run main-1.4.1 would have given a core of
2,137.4 x 1,425.1 um and a die of 3,123,642 um2, over the specification's
3,100,000 um2, with every pin moved. The script prints the utilization of
the netlist that it places and the outline that this netlist alone would
give. The figures below are
those of run trunk, whose floorplan, macro, pin and placement stages run
rounds and release 1.0 reuse. A result marked with a stage is printed in
that stage's log, and the others are worked out from those.

.. list-table:: Outline, run trunk
   :header-rows: 1
   :widths: 30 46 24

   * - Figure
     - Arithmetic or stage
     - Result
   * - Macro area
     - 8 x 702.83 x 136.97 (floorplan stage)
     - 770,133 um2
   * - Cell area, 6,429 flops at scan area
     - floorplan stage
     - 829,014 um2
   * - Cells and macros
     - 829,014 + 770,133
     - 1,599,147 um2
   * - Core at 53% utilization
     - 1,599,147 / 0.53
     - 3.02 mm2
   * - Core at 1.5:1
     - H = sqrt(A / 1.5) in whole rows, W = 1.5 H in whole sites
       (floorplan stage, 375 rows of 4,430 sites)
     - 2,126.4 x 1,417.5 um
   * - Starting utilization
     - 1,599,147 / (2,126.4 x 1,417.5) (floorplan stage)
     - 53.05%
   * - Die
     - core + 2 x 10.08 um and + 2 x 11.34 um (floorplan stage)
     - 2,146.56 x 1,440.18 um
   * - Street height between macro rows
     - (1,417.5 - 4 x 136.97 - 2.52) / 2 (macro stage of run main-1.4.2)
     - 433.6 um
   * - Street height free for cells
     - 433.55 - 2 x 40
     - 353.6 um
   * - Both columns
     - 2,126.4 - 2 x 702.83 - 40
     - 680.7 um
   * - West column
     - two thirds of the columns, on the site grid (macro stage)
     - 453.6 um
   * - East column
     - 680.74 - 453.60 (macro stage)
     - 227.1 um
   * - Cell density outside macros and keep-outs
     - 829,014 / (3,014,172 - 770,133 - 8 x 702.83 x 40)
     - 41%

The west column takes two thirds of the width beside the macro rows
(``west_share`` in the flow settings). The column widths are those that the
macro stage sets aside, before ``place_macro`` moves the west banks by 0.08 um
and the east banks by 0.21 um. After the placement stage of run trunk the
design area is 1,666,169 um2, 55% of the core, with the port, bank and repair
buffers. With ideal clocks in mode ``func`` that placement has no setup
violation at the slow corner, and its worst path, from
``u_lut_input/entry_beat[25]`` to ``u_address/needed_a[0]``, has 0.178 ns of
slack. The worst hold slack is -0.63 ns at the slow corner, on the write data
inputs of the SRAMs, which are left to the clock tree and hold repair.

.. list-table:: Pin edges, pin stage of run trunk
   :header-rows: 1
   :widths: 12 10 48 30

   * - Edge
     - Pins
     - Span
     - Pitch
   * - west
     - 316
     - LUT stream in the north half and read master with ``status_rd_err``
       in the south half, each over 688.8 um, ``clk`` and ``rst_n`` 3.78 um
       apart in the middle
     - 5.22 um (LUT), 3.83 um (read master)
   * - north
     - 219
     - 433.4 um above the west column, from 10 um inside the core to 10 um
       short of bank a0
     - 1.99 um
   * - east
     - 36
     - 144.1 um around the middle of the edge
     - 4.12 um
   * - south
     - 18
     - 72.0 um from 10 um inside the west core edge
     - 4.24 um

Spans run between the centres of the first and last pin of a group as
placed, and pitches are the mean over a group, because each pin is snapped to
a routing track. The pin script stops with an error when a group would need a
pitch below 0.48 um.

Spare cells and decap
=====================

From release 1.2 the layout holds groups of spare cells for fixes in metal
alone, and decap cells in the free sites of the rows. Both steps are part
of the default flow.

Spare groups
------------

Once the chip's base layers are frozen, a functional fix in ``svc`` must be
made on Metal1 to Metal5 and their vias. A fix takes its gates from the
nearest spare group, whose inputs are cut from their tie cells and whose
outputs are joined to the logic in metal. Every group has the same mix,
chosen from the kinds that the synthesized netlist uses most (``nand2_1``
10,828 times, ``xnor2_1`` 6,099, ``inv_1`` 4,334, ``nor2_1`` 4,232,
``xor2_1`` 4,061, ``a21oi_1`` 2,602, ``o21ai_1`` 1,514) and from the usual
metal fixes.

.. list-table::
   :header-rows: 1

   * - Instance suffix
     - Cell
     - Use in a fix
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_2``
     - inversion, one size up from the netlist's, to drive a detour
   * - ``nand_0``, ``nand_1``
     - ``sg13g2_nand2_1``
     - two-input NAND
   * - ``nor_0``, ``nor_1``
     - ``sg13g2_nor2_1``
     - two-input NOR
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - and-or-invert, a gated term added to a condition
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - or-and-invert, its dual
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 2:1 select, a bypass or a changed default
   * - ``xor``, ``xnor``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - inversion under control, a parity or compare bit
   * - ``buffer``
     - ``sg13g2_buf_8``
     - a long net, or a rebuffered fanout
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - a state bit, the same scan flop with asynchronous reset as the design's
   * - ``diode``
     - ``sg13g2_antennanp``
     - a diode for a gate whose new wire breaks an antenna rule, since a metal
       change cannot add one
   * - ``tie_0`` to ``tie_3``
     - ``sg13g2_tielo``
     - the constant on every input of the group, at most 8 pins each

The 30 inputs of a group, the diode's included, are tied low through its four
tie cells, which the Liberty fanout limit of 8 sets, and the outputs are left
open. A group is two rows of 30.72 um and holds 18 cells. The instances are named
``spare_G_SUFFIX`` and the tie nets ``spare_G_tie_N_net``, where G numbers
the groups from the south-west corner, so the prefix ``spare_`` selects
every spare cell and nothing else.

The spare flops are tied off, with ``CLK``, ``RESET_B``, ``D``, ``SCD`` and
``SCE`` low, and are in no scan chain. A tied flop switches no clock, whereas
124 more leaf loads would add clock power and leaf buffers and move the
register spread, which holds by 7 ps in release 1.1. A spare flop's clock pin
is then a constant from ``sg13g2_tielo``, which the timing checks accept for
a register. An open clock pin is not accepted: with ``CLK`` unconnected the
structure check failed on 118 undriven pins and the constrained check on the
same registers. With ``CLK`` tied, sign-off's structure, equiv, crossings,
clocks and constrained checks passed on the final database of release 1.1 with the groups added (run
spare-logic), since a cell whose output is open is neither compared nor a
constant output. The full-scan target
covers the design's registers, which all stay in the eight chains. A fix
that uses a spare flop joins its ``CLK`` to the nearest leaf net and its
``SCD`` and ``SCE`` into a chain in the same metal change, so the chains of
the changed layout must be traced again.

Groups stand on a checkerboard lattice of 125 um. Every point within 125 um
of a group's centre is then within 150 um of all its cells, which leaves
the group's own extent of 15.4 um by 3.8 um inside the specification's
150 um. A lattice point that falls on a macro, a hard keep-out or the 45 um
in front of an SRAM pin row, where placement packs the pin registers and bank
buffers up to 42 um deep, moves to the nearest free place. The channels between the banks
take groups, since the bottom of a channel is farther than 150 um from any
place outside it. The spare stage then samples every row every 8 um and at its
last site, outside the macros and hard keep-outs, and adds a group wherever
a sample is more than 146 um from the farthest cell of every group. On the
floorplan of release 1.1 the lattice gives 98 groups and the coverage pass
26 more, 124 groups and 2,232 cells in all. With the seam of release 1.4.2
the rows beside the four middle banks change, and the coverage pass adds 22,
so release 1.4.2 has 120 groups and 2,160 cells (run main-1.4.2).

The groups are placed after the power grid and before global placement, so
the logic is placed around them. Each spare cell is FIRM, which the placer,
the legalizer and the antenna repair treat as fixed, and the cells and tie
nets are ``dont_touch``, which repair, sizing and buffer removal respect. The
scan stitch and the clock tree's register lists leave out the prefix
``spare_``, and the clock report leaves out a spare flop whose clock pin is
tied. The check ``check-spares`` reads the final database and repeats the
group placement of the spare stage from the floorplan alone, so it knows the
groups without reading them. It fails when a group is missing or stands
off its place, when a group lacks a cell or has a cell moved, resized or not
FIRM, when a spare input is not on a tie cell of its own group, when a spare
output is connected, or when a logic cell has no complete group within
150 um. After a change in metal it takes the list of used spare cells: a
listed cell must have an input off its tie nets and an output with a load,
every other spare must stay tied and open, and the worst distance from a
logic cell to an unused spare of each kind must stay within 150 um for the
kinds that the change did not use. ``make views`` writes the list of spare
cells (group, instance, cell, location, orientation, nets, use and function)
as ``svc_spares.csv`` and checks it against the database and the list of
used cells.

Decap
-----

The rows hold ``sg13g2_decap_8`` and ``sg13g2_decap_4``, whose gates are
joined to ``VDD`` and ``VSS``. They go in at the start of the route stage,
after the clock tree and every placement repair of the global route stage,
and before the first detailed route, so that the router draws every wire
around them. Each free span of a row takes the combination of the two cells
that covers most of its sites, from its west end. Spans narrower than four
sites, 1.92 um, take plain fill.

Later steps legalize new and resized cells on a routed database: the antenna
repair of the route stage and of each repair round, and the legalization of
each repair round. Before each of them every decap cell is lifted, and
afterwards each is put back at its place if no cell has taken its sites. A
decap cell is therefore only ever in a place where it stood when the wires
around it were routed, and no decap cell is added after the first detailed
route. The sites that the repairs take, for buffers, delay cells, resized
cells and diodes, stay with them, and the rest is plain fill.

In the final database at least 40% of the row area that no logic, clock
tree, spare, tie or antenna cell covers must be decap. With every free span
filled, the repair rounds of release 1.1 would take a few percent of it.
``make decap-map`` writes the decap capacitance in total and for each
100 x 100 um tile beside the switching power of the tile's cells, from
sign-off's power of each instance on the sustained workload, with a picture.
The capacitance of a cell comes from a small-signal AC analysis in ngspice
of the kit's netlist with its typical models at 1.20 V and 25 C, which gives
35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``, about
three quarters of the oxide capacitance times the gate area. Sign-off's power
counts the decap cells, and ``make decap-map`` takes their leakage from it,
or from the typical Liberty view (791 pW for ``sg13g2_decap_8``, 396 pW for
``sg13g2_decap_4``) for a cell without a row.

The hand-off netlist holds the spare cells and the decap cells, since the
chip's LVS extracts their devices, and leaves out only the plain fill.

Release 1.2 adds 124 x 225 um2 of spare cell area, 2.8% of release 1.1's
standard cell area, which is more than the 2% that sign-off's record check
allows against the recorded figures. The clean run of release 1.2 therefore
records its own figures with ``SIGNOFF_ARGS=--record`` before the release
run, as release 1.1 did.

Release 1.4
-----------

Release 1.4 is a new spin of the base layers. The RTL holds the per-frame
read error status that release 1.3 made in metal, and the whole flow builds
the layout again from it, on the floorplan, pins, grid and spare lattice of
release 1.2. The chip therefore sees the same die, macro places, pins and
abstract, and the LEF is the same file as release 1.3's. The following
changes against release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change and reason
   * - Read error status
     - ``frame_rd_err`` and the enable of ``status_rd_err`` are synthesized
       from ``rtl/refill_unit.sv`` like any other logic. The five cells of
       spare group 55 that release 1.3 used are spares again, so every group
       is complete and unused.
   * - Cells and wires
     - Every cell is placed and every net routed anew, so every figure moves
       by the usual variation between runs. The synthesized netlist has one
       register more than release 1.2's.
   * - Ends of the balance chains
     - A chain of delay buffers ends on the buffer that drives a group of up
       to eight clock pins. The chains of the tree stage and of the last repair
       round ended on ``sg13g2_buf_2``, and in release 1.3 those of the last
       round drove up to seven pins at 120.0 ps at the typical corner. Each
       chain end now takes the smallest of ``sg13g2_buf_2``, ``sg13g2_buf_4``,
       ``sg13g2_buf_8`` and ``sg13g2_buf_16`` that keeps its slew within a
       bound at the slow corner.

       The tree stage uses 0.06 ns of output slew, the rule of the other tree
       buffers, and sizes its chain ends after the leaf balance. Ends sized as
       each chain went in took the balance from 1,005 to 1,234 delay buffers
       (runs tree-1.4a and tree-1.4b).

       The last round sizes each chain end to 0.08 ns at its clock pins, on
       placement estimates alone, once every chain is in. On release 1.2's
       third-round database this gave 60 ``sg13g2_buf_2``, 57 ``sg13g2_buf_4``
       and 10 ``sg13g2_buf_8`` (run ends-1.4e). The other rules tried fail as
       follows. At 0.06 ns, 54 of 127 ends took ``sg13g2_buf_8`` (run
       ends-1.4a), each 9.2 uW more than a ``sg13g2_buf_2`` on the sustained
       workload, which the clock power bound does not allow (review finding
       S2). Sized as they went in, the ends saw no wire on their new nets, and
       at 0.10 ns an end of three registers far apart reached 81.8 ps at the
       typical corner once routed (run ends-1.4b). Sized after the extracted
       parasitics of the other nets were read again, every end stayed
       ``sg13g2_buf_2`` (runs ends-1.4c and ends-1.4d), since the new nets
       then read slews below their placement estimates. In run ends-1.4b the
       routed slews of the chain ends at the typical corner came to 0.65 to
       0.8 times their estimates at the slow corner, so 0.08 ns keeps them
       under about 64 ps.
   * - Balance in the last round
     - The last repair round first runs the balance of the first round again,
       on the third round's extraction: a register after the 0.34 ns window
       that holds the most registers loses the delay buffer nearest to it
       whose subtree stays in the window, and each early leaf group gets one
       buffer. Its own balance of the early registers follows. In run
       main-1.4 the second and third rounds left 15 registers of ``u_output``
       at up to 2.814 ns, 0.1 ns after the rest, and the last round's own
       balance, which only adds buffers, put 406 chains in front of 1,627
       registers and still left 0.431 ns. With the balance run first, 17
       delay buffers came out and 6 went in, and 39 chains followed, for
       2.380 to 2.719 ns on the same parasitics.
   * - Clock pin slew in the last round
     - After its balance, the last repair round gives each tree buffer whose
       slew at a register clock pin exceeds 0.11 ns at the slow corner
       on the extracted parasitics the next size up, in two passes. The slow
       corner's clock pin slew is about 1.6 times the typical corner's, so
       0.11 ns is about 69 ps against the bound of 80 ps. In release 1.3 two
       ``sg13g2_buf_8`` leaf drivers of six and seven gate copies reached
       74 ps besides the chain ends. Those pins were the clock pins of gate
       copies, which sign-off does not bound, so the step leaves the gates out.
       A size that gains less than 5 ps is taken back.
   * - Decap in the pin keep-outs
     - The 40 um keep-outs in front of the bank pins hold the placer off the
       pins. At the route stage each shrinks to the 5 um next to its bank, and
       decap fills the rows that this frees, which puts decap in front of every
       bank's pin row. In release 1.3 tile (8, 5) of the decap map, at bank
       b0's pin row, held none, because the pin registers and bank buffers
       take every free site outside the keep-out. The 5 um strip keeps the
       cells' nwell 4.8 um from the bank's, against the 1.8 um of NW.b1.
       The decap of the freed rows is never lifted for a later legalization,
       so no repair puts logic there, where the spare groups do not reach
       (review finding S1).
   * - Views in the repository
     - ``views/`` holds the LEF, the Liberty models at both corners, the SDC
       of each mode, the spare list, the scan chain order and the checksums
       of the GDS, netlist and SPEF, and ``doc/pin_order.rst`` the pin order.
       ``make views`` writes them and checks the built files against the
       checksums, ``make views-commit`` copies them, and sign-off's ``rebuilt``
       check holds the copies to the built views. The GDS is written without
       date records and the SPEF with an empty date, so that one database
       always gives the same checksums.

The targets of release 1.4 are those of release 1.3 with these changes:
the worst clock pin slew is at most 80 ps at the typical corner, the delay
and balance buffers of the tree number at most 1,259 together (release 1.3:
1,074 and 185), the clock tree takes at most 20.2 mW and the block at most
66.0 mW at the typical corner on the sustained workload, every spare kind lies
within 150 um of every logic cell, and tile (8, 5) of the decap map holds
decap. The LEF is held to the checksum of release 1.3's LEF, and the pin order
to ``doc/pin_order.rst``.

Release 1.4.1
-------------

Release 1.4.1 is a new spin of the base layers at 148.5 MHz. Its RTL takes
a configuration beat from the port into the entry register without a credit,
as the Credit rule above states, where release 1.4 held it to the credit
count and put it into the skid buffer once the count reached K. It also
holds the changes for timing alone that the 165 MHz grade called for
(section Speed grade and the RTL freeze record). The flow of the grade builds
it with ``FLOW_GRADE`` = ``svc``, so that synthesis and every repair aim at
6.734 ns. The chip sees the die, macro places, pins and abstract of release
1.4, and the LEF is held to release 1.4's checksum. The targets are those of
release 1.4, with the bounds that the grade set for a layout at 6.734 ns:
67.5 mW in total and 20.2 mW in the clock tree at the typical corner on the
sustained workload, at most 900 hold delay cells, at most 69,400 cells
without spare, decap, tie and fill, and every clock gating check of
``func`` at +0.05 ns or more.

Release 1.4.2
-------------

Release 1.4.2 is release 1.4.1 with rows 2 and 3 of the banks 2.52 um apart
(section Macro rows). The RTL, the constraints, the die, the pins, the pin
order and the LEF are those of release 1.4.1, and so are its targets. The
kit's main and maximal decks must leave no marker in the windows around the
banks (``make macro-drc``), and sign-off runs the kit's extra rules on the
whole block.

Speed grade
-----------

Release 1.5 signs the same layout off at two clock periods: 6.734 ns
(148.5 MHz, configuration ``svc``) and 6.06 ns (165 MHz, configuration
``svc_165``). The grade changes no port, bank, pipeline edge or cycle count,
so the hit latency stays 17 cycles and the sustained run keeps its cycles.
Only the period of ``clk`` in mode ``func`` differs, and the uncertainty, the
port budgets in ns and the shift mode are those of ``svc``. The flow closes
the grade, since every path that meets 6.06 ns meets 6.734 ns, and both
configurations then judge the same GDS, database and netlist.

The constraints of ``func`` take the period from the Tcl variable
``clock_period``, 6.734 ns unless the grade's file
``constraints/svc_func_165.sdc`` sets it to 6.06 ns first. The flow's own
constraints and the synthesis target (``ABC_CLOCK_PERIOD_IN_PS``) use the
grade's period.

Reading of the grade
~~~~~~~~~~~~~~~~~~~~

Release 1.4's final database, timed at 6.06 ns on the parasitics that
sign-off extracted from it (run grade-read), misses at 249 endpoints, with a
worst slack of -0.64 ns and a total of -44.6 ns at the slow corner. Its
repair aimed at 6.734 ns, and most of these paths had 0.04 to 0.6 ns to spare
there. The synthesized netlist at 6.06 ns, timed without wires on ideal
clocks (run grade-synth), keeps at least +1.3 ns on every one of them, so the
misses come from wires, fanout, the clock tree and derate rather than from
logic depth.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Class
     - grade-read
     - grade-synth
     - Cause and fix
   * - Matrix products and sums (``u_color_a``, ``u_color_b``)
     - -0.64, 222 endpoints
     - +1.48
     - The matrix register of ``u_color_b`` stands at the config registers
       in the west column and drives the products in the street, 0.78 ns
       clock to Q into 0.10 pF, and the product register's D pin sees
       0.42 ns of slew, which costs 0.45 ns of setup. Repair at the grade's
       period from placement on sizes and buffers these nets.
   * - Gain (``corrected``)
     - -0.48
     - +1.33
     - The same, on the gain copies. On the global routes of release 1.5's
       runs the gain became the worst class (-0.40 to -0.89 ns): synthesis
       maps the product as rows of adders ending in a carry chain of 16
       gates. The product is now reduced in carry-save form before one kept
       row adder (RTL freeze record), +1.952 against +1.325 ns without
       wires, for 1,604 cells.
   * - Blend products
     - -0.56, 15 endpoints
     - +1.76
     - ``b_hold`` drives the three channel products of the east column.
       Repair at the grade's period.
   * - Weights and needed banks (``u_address``)
     - -0.63, 29 endpoints
     - above +3
     - An ``sg13g2_o21ai_1`` drives 0.116 pF at 1.74 ns of slew on the way
       from the entry register. Repair at the grade's period.
   * - Stall to the clock-gate enables
     - -0.46 (entry), -0.45 (address copy), -0.39 (sideband copy)
     - +2.45
     - The compare, the stall and its fanout to the gates of the entry,
       skid and address registers and of the first sideband stages. The
       first sideband stages now load on every lookup (RTL freeze record),
       which takes them off the stall, and the entry and address gates must
       keep it by design. The gate enables of the skid, entry and address
       registers now take the stall as their last gate, through a kept
       select (RTL freeze record): seven gates followed it before, and the
       check is timed at the gate's clock pin, 0.5 to 0.9 ns earlier than
       the registers below the gate. The last repair round keeps its 0.2 ns of extra
       uncertainty at the gates' clock pins.
   * - SRAM read
     - +0.08 to +0.14
     - +0.13 (no lead)
     - Clock to DOUT is 5.25 to 5.57 ns at the slow corner, and the 0.4 ns
       lead of the SRAM clock carries the path. The lead stays, because a
       larger one adds its amount to every SRAM input's hold time.
   * - Bank write gates, BIST read-back, ports
     - -0.20, -0.10, -0.18
     - above +2
     - The write enable crosses the street to the bank's gate, the BIST
       select drives 64 read-back muxes at eight banks (now decoded one-hot
       by macro when it is captured, RTL freeze record; -0.71 ns after the
       second repair round of run main-1.5 before the change), and
       ``s_axis_lut_tready`` leaves 3.16 ns inside the block. The path from
       ``m_axis_pix_tready`` to ``u_output/counted`` (-0.14 ns) shares its
       port stem, and a 0.589 ns hold delay cell on it, with the
       hold-critical ``m_axis_pix_tvalid`` (review finding G7). Repair at
       the grade's period.
   * - Tag compare, victim choice, refill
     - no miss
     - above +2
     - None needed.

Booth multipliers were tried on the synthesized netlist (run grade-synth).
Every product came out slower, by 0.1 to 0.2 ns on the matrix and gain, by
0.5 to 0.6 ns on the blend and by 0.5 ns on the lerps, and on the whole design
they added 4,435 cells. They are not used.

Clock tree at the grade
~~~~~~~~~~~~~~~~~~~~~~~

The tree of release 1.4 reaches the registers 2.2 to 2.6 ns after the clock
pin at the slow corner, and only ``clock_input`` is common to the two ends
of a path between a column and a street. On the ten worst paths of run
grade-read, the 5% derate of the two clock paths takes 0.10 to 0.23 ns of the
slack, 0.22 ns of the worst path's -0.64 ns. A tree of half the insertion
delay would return about half of that, but the delay buffers that make the
insertion delay also hold the register spread within 0.40 ns, and a new tree
is a new risk for that bound and for hold. The tree therefore stays release
1.4's, and repair at the grade's period takes the rest, unless a routed run
of the grade shows that repair cannot.

Changes of the flow
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change and reason
   * - Period of the flow
     - The flow constraints and the synthesis target take the period of the
       configuration that ``FLOW_GRADE`` names: 6.06 ns with ``svc_165``, so
       that every repair from placement to the last round aims at the grade,
       and 6.734 ns with ``svc``, the default while the grade does not close
       (Release 1.4.1).
   * - Rebuffer chains
     - Setup repair with buffering can put one rebuffer cell behind another
       on a side load of a critical net. At the grade it left a chain of 51
       ``sg13g2_buf_1`` in front of a scan data pin at global route (run
       grade-1), whose setup check the library times in ``func`` too, at
       -1.67 ns. After the setup repair of global routing, and at the start
       of every repair round, ahead of its global route, each chain of three
       or more such cells keeps its last cell and loses the others. A round
       removes the chains of the round before it there, because the
       incremental router cannot follow a removed buffer (GRT-0703, review
       finding G1). On the database of run grade-1 this removed 170 cells and
       took the worst slack on placement estimates from -1.21 to -0.24 ns.
   * - Moves of the repair rounds
     - The setup repair of a routed round sizes, swaps pins, clones gates
       and splits loads, but does not rebuffer. Its rebuffer move strung
       chains inside one call: the second round of run main-1.5 inserted 195
       buffers, 123 of them in chains, one of 19 ``sg13g2_buf_2`` (2.3 ns)
       before ``u_color_b/g_row[0].product_low[4]``, which missed 6.06 ns by
       0.49 ns on sign-off's extraction where the repair had seen -0.118 ns.
       The same path had +1.19 ns on the routed database before the rounds.
       Removing the chains inside a round would need a buffer removal in its
       incremental route session (GRT-0703), so the round makes none.
   * - Third electrical pass of the global route
     - After the second pass's incremental routes, one more ``repair_design``
       on the final global routes, ahead of the antenna repair. Run
       main-1.5c's global route ended with 67 pins over their slew limit,
       among them the BIST read-back chain where it crosses the macro rows
       (2.19 ns, 2.79 ns once routed); the pass sized and buffered it and
       left 42 of 103 pins over the limit in a trial on that database.
   * - SRAM taps on the routed tree
     - The first and the last repair round read each bank's SRAM clock lead
       on the extracted parasitics after their register balance. A bank
       whose lead lies more than 0.05 ns under 0.4 ns, or more than 0.2 ns
       over it, takes the tree net nearest its target by the rule of the
       tree stage. Routing moves the SRAM clocks by their own amounts: in run
       grade-2 bank b1's lead fell from 0.339 ns at the tree stage to
       0.187 ns, and its read path missed 6.06 ns by 0.052 ns (review finding
       G3).
   * - Nets of cells sized in place
     - A repair round routes again every net whose cells changed master, as
       well as those whose pins moved. The first round of run grade-2 sized a
       balance driver where it stood, kept the old wire, and left
       ``clock_net_root_east`` open at the new pin.
   * - Registers that drive a long wire
     - The last round, after its last pass, puts an ``sg13g2_buf_8`` at the
       output of each register whose output slew is over 0.4 ns at the slow
       corner and whose launched paths keep less than 0.1 ns of setup and at
       least 0.15 ns of hold. No larger flop with Q exists, and a larger
       first buffer loads the register more: after the second round of run
       main-1.4.1, ``u_color_b/matrix[1]`` drove 268 fF at 0.86 ns of slew,
       to -0.169 ns at 6.734 ns.
   * - Reset bound
     - ``rst_n`` is bounded at 3.3 ns in both grades, which is what a cycle
       of 6.06 ns leaves after the 2.7 ns outside budget (review finding G8).
   * - Reports and checks
     - The placement report and the clock report time the grade's
       constraints. The clock report gives, beside each bank's SRAM clock
       lead, the worst setup slack of its read path and the worst setup and
       hold slack of its inputs. ``make check-gating`` holds every clock
       gating check of ``func`` to +0.05 ns in each configuration that
       ``make signoff`` judges, from the timing tables of sign-off. ``make utilization`` bounds the hold delay
       cells at 900 and the cells without spare, decap, tie and fill at
       69,400.
   * - Views
     - ``views/svc_func_165.sdc`` is the grade's SDC of ``func``, written like
       the others. The LEF and the Liberty models serve both grades.

Cost and power
~~~~~~~~~~~~~~

Repair at the grade's period sizes and buffers more than at 6.734 ns. At
global route, the legalizer of run grade-2 counted 67,135 cells, against
66,236 in run clean-1.4 at the same stage. Power follows the
frequency on the same workload in cycles. Scaled from release 1.4 (64.35 mW,
of which 19.45 mW in the tree), the grade takes about 71.6 mW and 21.6 mW in
the tree at the typical corner, against the bounds of 75.0 and 22.5 mW, and
the repair cells add to that. At 6.734 ns the same layout must stay within
67.5 and 20.2 mW.

Budgets
=======

Timing
------

The usable period in mode ``func`` is 6.734 - 0.2 = 6.534 ns after the setup
uncertainty. The hold uncertainty is 50 ps. All figures are at the slow
corner (1.08 V, 125 C) with 5% OCV derate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - SRAM clock to read data register
     - Clock to DOUT is 5.32 ns in the datasheet and about 5.60 ns with load
       and derate. With the scan flop setup of 0.30 ns, 6.534 - 5.60 - 0.30
       = 0.63 ns is left for wire, plus the early SRAM clock.
   * - Tag compare to clock-gate enables
     - one cycle. The compare across all slots and the hold of the entry and
       address registers are estimated at about 4.4 ns.
   * - LUT, pixel, BIST and status ports
     - 2.7 ns outside, leaving 6.734 - 2.7 - 0.2 = 3.83 ns inside to or
       from the port flop
   * - Read master ports
     - 3.4 ns outside, leaving 6.734 - 3.4 - 0.2 = 3.13 ns inside
   * - Ports in mode ``shift``
     - 25% of 40 ns = 10 ns outside
   * - Streets to east column
     - a separate register stage (edge 13)
   * - Blend
     - products and sum in separate stages (edges 14 and 15)
   * - Fanout of datapath registers
     - at most 24 sinks after placement. The camera select, gain and weight
       registers are copied at their own edge, one copy per channel and five
       camera copies for the matrix select, each behind its own clock gate.
       The cameras travel one-hot from edge 5.

At the 165 MHz grade the usable period is 6.06 - 0.2 = 5.86 ns. The SRAM
read then leaves 5.86 - 5.60 - 0.30 = -0.04 ns before the early SRAM clock,
so the path passes on the clock lead alone (section Speed grade). The ports
keep their outside budgets in ns and leave 6.06 - 2.7 - 0.2 = 3.16 ns and
6.06 - 3.4 - 0.2 = 2.46 ns inside.

Throughput
----------

The sustained run has 16 lines of 1,280 entries (20,480 entries), one tile
miss per 64 entries (320 misses) and a memory latency of 20 cycles. The
memory latency is the number of edges from an AR handshake to the handshake
of its first R beat. It must
finish within the specification's 40,960 cycles. A hit costs one cycle. A
miss costs three cycles to the AR, the 20-cycle latency, one cycle per beat
and three cycles for the last write, the tag update and the repeated compare.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 16 20

   * - TILE_SLOTS
     - Cycles per miss
     - Derived run
     - Measured run
     - Margin, measured
   * - 8
     - 3 + 20 + 32 + 3 = 58
     - 20,480 + 320 x 58 = 39,040
     - 38,745
     - 5.4%
   * - 16
     - 3 + 20 + 16 + 3 = 42
     - 20,480 + 320 x 42 = 33,920
     - 33,625
     - 18%
   * - 32
     - 3 + 20 + 8 + 3 = 34
     - 20,480 + 320 x 34 = 31,360
     - 31,065
     - 24%

The measured figures are printed by the bench run ``test=sustained_workload``
(``FIGURE sustained_cycles``). The 8-slot figure is from the RTL as it
stands. The 16-slot and 32-slot figures come from the same run on a copy of
the RTL with the parameter changed, because the bench cannot override
parameters. At 8 slots the measured run implies (38,745 - 20,480) / 320 = 57
cycles per miss. The margin holds only because the second AR is issued
before the first burst's data returns, which saves a second memory latency of
20 cycles per miss.

Power
-----

Static IR drop is limited to 3% on each rail (VDD and VSS). The plan
estimated about 0.7%. In run main-1.4.1b (release 1.4.1) the worst static
drop is 0.202% (2.43 mV) on VDD and 0.18% (2.13 mV) on VSS, at the typical
corner with the power of the sustained workload and every TopMetal2 pin shape
of a rail held at the ideal supply (an estimate, since the SRAMs are
abstracts).
