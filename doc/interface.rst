=====================
Bomura-SVC Interface
=====================

``svc`` takes LUT entries and configuration beats on an AXI4-Stream slave,
reads frame tiles through an AXI4 read master, and sends one pixel per entry
on an AXI4-Stream master. A BIST port gives the chip's memory test controller
access to the eight SRAM macros. All ports except ``rst_n`` are synchronous
to ``clk``.

All outputs are driven by flops, apart from the constants ``m_axi_arlen``,
``m_axi_arsize`` and ``m_axi_arburst``. No path runs combinationally from an
input to an output. Each data input is captured by the first register of its
channel, behind at most a select (the LUT beat chooses between the port and
the skid buffer) or a compare (``m_axi_rresp`` against 0). The handshake
inputs (``s_axis_lut_tvalid``, ``m_axi_arready``, ``m_axi_rvalid`` and
``m_axis_pix_tready``) also drive the load enables and the valid and pointer
flops of their own channel, because AXI requires a transfer to take effect at
its edge. None of them reaches the tag compare or the stall logic.

Edge n is a rising edge of ``clk``, and cycle n is the clock period that
begins at edge n. ``clk`` runs at 148.5 MHz (6.734 ns), or at 165 MHz
(6.06 ns) in the faster speed grade of the same macro. The behaviour at the
ports is the same at both, cycle for cycle, and every figure in cycles in this
document holds for both. A transfer on a channel takes place at edge n when valid
and ready are both high in cycle n - 1.

Ports
=====

Budgets are the external input and output delays in mode ``func``, the same
in ns at both speed grades. In mode
``shift`` all ports have 10 ns (25% of the 40 ns period). Inputs are driven
by ``sg13g2_buf_4`` and outputs are loaded with 10 fF. The reset value is
the value while the block is in reset.

.. list-table::
   :header-rows: 1
   :widths: 27 6 7 8 8 10 10

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Reset
     - Budget
   * - ``clk``
     - in
     - 1
     - west
     -
     -
     -
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     -
     -
   * - ``s_axis_lut_tvalid``
     - in
     - 1
     - west
     - ``clk``
     -
     - 2.7 ns
   * - ``s_axis_lut_tready``
     - out
     - 1
     - west
     - ``clk``
     - 0
     - 2.7 ns
   * - ``s_axis_lut_tdata``
     - in
     - 128
     - west
     - ``clk``
     -
     - 2.7 ns
   * - ``s_axis_lut_tuser``
     - in
     - 2
     - west
     - ``clk``
     -
     - 2.7 ns
   * - ``s_axis_lut_tlast``
     - in
     - 1
     - west
     - ``clk``
     -
     - 2.7 ns
   * - ``m_axi_arvalid``
     - out
     - 1
     - west
     - ``clk``
     - 0
     - 3.4 ns
   * - ``m_axi_arready``
     - in
     - 1
     - west
     - ``clk``
     -
     - 3.4 ns
   * - ``m_axi_araddr``
     - out
     - 32
     - west
     - ``clk``
     - 0
     - 3.4 ns
   * - ``m_axi_arlen``
     - out
     - 8
     - west
     - const
     - 15 (7 at 32 slots)
     - 3.4 ns
   * - ``m_axi_arsize``
     - out
     - 3
     - west
     - const
     - 4
     - 3.4 ns
   * - ``m_axi_arburst``
     - out
     - 2
     - west
     - const
     - 1
     - 3.4 ns
   * - ``m_axi_rvalid``
     - in
     - 1
     - west
     - ``clk``
     -
     - 3.4 ns
   * - ``m_axi_rready``
     - out
     - 1
     - west
     - ``clk``
     - 0
     - 3.4 ns
   * - ``m_axi_rdata``
     - in
     - 128
     - west
     - ``clk``
     -
     - 3.4 ns
   * - ``m_axi_rresp``
     - in
     - 2
     - west
     - ``clk``
     -
     - 3.4 ns
   * - ``m_axi_rlast``
     - in
     - 1
     - west
     - ``clk``
     -
     - 3.4 ns
   * - ``status_rd_err``
     - out
     - 1
     - west
     - ``clk``
     - 0
     - 2.7 ns
   * - ``m_axis_pix_tvalid``
     - out
     - 1
     - east
     - ``clk``
     - 0
     - 2.7 ns
   * - ``m_axis_pix_tready``
     - in
     - 1
     - east
     - ``clk``
     -
     - 2.7 ns
   * - ``m_axis_pix_tdata``
     - out
     - 32
     - east
     - ``clk``
     - 0
     - 2.7 ns
   * - ``m_axis_pix_tuser``
     - out
     - 1
     - east
     - ``clk``
     - 0
     - 2.7 ns
   * - ``m_axis_pix_tlast``
     - out
     - 1
     - east
     - ``clk``
     - 0
     - 2.7 ns
   * - ``mbist_en``
     - in
     - 1
     - north
     - ``clk``
     -
     - 2.7 ns
   * - ``mbist_ready``
     - out
     - 1
     - north
     - ``clk``
     - 0
     - 2.7 ns
   * - ``mbist_sel``
     - in
     - 3
     - north
     - ``clk``
     -
     - 2.7 ns
   * - ``mbist_a_men``, ``mbist_a_wen``, ``mbist_a_ren``
     - in
     - 1 each
     - north
     - ``clk``
     -
     - 2.7 ns
   * - ``mbist_a_addr``
     - in
     - 8
     - north
     - ``clk``
     -
     - 2.7 ns
   * - ``mbist_a_din``
     - in
     - 32
     - north
     - ``clk``
     -
     - 2.7 ns
   * - ``mbist_a_bm``
     - in
     - 32
     - north
     - ``clk``
     -
     - 2.7 ns
   * - ``mbist_a_dout``
     - out
     - 32
     - north
     - ``clk``
     - 0
     - 2.7 ns
   * - ``mbist_b_men``, ``mbist_b_wen``, ``mbist_b_ren``
     - in
     - 1 each
     - north
     - ``clk``
     -
     - 2.7 ns
   * - ``mbist_b_addr``
     - in
     - 8
     - north
     - ``clk``
     -
     - 2.7 ns
   * - ``mbist_b_din``
     - in
     - 32
     - north
     - ``clk``
     -
     - 2.7 ns
   * - ``mbist_b_bm``
     - in
     - 32
     - north
     - ``clk``
     -
     - 2.7 ns
   * - ``mbist_b_dout``
     - out
     - 32
     - north
     - ``clk``
     - 0
     - 2.7 ns
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk``
     -
     - 2.7 ns
   * - ``test_mode``
     - in
     - 1
     - south
     - ``clk``
     -
     - 2.7 ns
   * - ``scan_in``
     - in
     - 8
     - south
     - ``clk``
     -
     - 2.7 ns
   * - ``scan_out``
     - out
     - 8
     - south
     - ``clk``
     - 0
     - 2.7 ns

ARID and RID are not ports, because the read master uses one ID. The RTL ties
``scan_out`` to 0. The scan chains are stitched after placement and then drive
it. In mode ``func``, ``scan_en`` and ``test_mode`` are 0.

LUT stream
==========

Each beat is a LUT entry when ``tuser[1]`` = 0 and a configuration beat when
``tuser[1]`` = 1. Reserved bits are ignored.

.. list-table:: LUT entry beat
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - ``tdata[15:0]``
     - source A x, unsigned 11.5 fixed point
   * - ``tdata[31:16]``
     - source A y
   * - ``tdata[47:32]``
     - source B x
   * - ``tdata[63:48]``
     - source B y
   * - ``tdata[71:64]``
     - blend weight w of source A, 0 to 255 (in 256ths)
   * - ``tdata[73:72]``
     - camera of source A
   * - ``tdata[75:74]``
     - camera of source B
   * - ``tdata[127:76]``
     - reserved
   * - ``tuser[0]``
     - first entry of a frame
   * - ``tlast``
     - last entry of a LUT line

A configuration beat is a color beat when ``tdata[127]`` = 0 and a base beat
when ``tdata[127]`` = 1. Its ``tuser[0]`` and ``tlast`` are ignored, and it
produces no pixel.

.. list-table:: Color beat (``tdata[127]`` = 0)
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - ``tdata[9:0]``
     - gain g, u2.8 (256 = 1.0)
   * - ``tdata[20:10]``
     - m00, R from R
   * - ``tdata[31:21]``
     - m01, R from G
   * - ``tdata[42:32]``
     - m02, R from B
   * - ``tdata[53:43]``
     - m10, G from R
   * - ``tdata[64:54]``
     - m11, G from G
   * - ``tdata[75:65]``
     - m12, G from B
   * - ``tdata[86:76]``
     - m20, B from R
   * - ``tdata[97:87]``
     - m21, B from G
   * - ``tdata[108:98]``
     - m22, B from B
   * - ``tdata[119:109]``
     - reserved
   * - ``tdata[121:120]``
     - camera, 0 to 3
   * - ``tdata[126:122]``
     - reserved

Coefficient m_ij is at ``tdata[10 + 11 (3 i + j) +: 11]``, s2.8 in 11-bit
two's complement (256 = 1.0).

.. list-table:: Base beat (``tdata[127]`` = 1)
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - ``tdata[7:0]``
     - ignored, taken as 0
   * - ``tdata[31:8]``
     - frame base address bits [31:8]
   * - ``tdata[119:32]``
     - reserved
   * - ``tdata[121:120]``
     - camera, 0 to 3
   * - ``tdata[126:122]``
     - reserved

After reset each camera has g = 256, the identity matrix (m_ii = 256, other
coefficients 0) and base 0.

``s_axis_lut_tready`` is a flop. It is 0 while the entry register is held or
the skid buffer is occupied, so it falls one cycle after the hold begins, and
the one beat that can be handshaken in that cycle is kept in the skid buffer.
Beats are processed in the order of their handshakes. The entry register is
held while an entry misses in the cache, while a configuration beat waits,
while the credit limit is reached for an entry (see Pixel stream; a
configuration beat takes no credit and is loaded at the edge of its handshake
when the entry register is free), during
BIST entry and BIST mode, and in reset.

Pixel stream
============

.. list-table:: Texel and pixel
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - ``[9:0]``
     - B
   * - ``[19:10]``
     - G
   * - ``[29:20]``
     - R
   * - ``[31:30]``
     - ignored in a texel, 0 in a pixel

Each LUT entry produces exactly one pixel, in entry order, and a configuration
beat produces none. ``m_axis_pix_tuser`` is the entry's ``tuser[0]`` and
``m_axis_pix_tlast`` its ``tlast``. The pixel value is given in section Pixel
value and is bit-exact with the reference model. While ``m_axis_pix_tvalid``
is 1 and ``m_axis_pix_tready`` is 0, the pixel and its sidebands do not
change.

The pipeline never stalls for the pixel port. An entry counts as outstanding
from the edge that loads it into the entry register until the edge of its
pixel handshake, and a pixel-producing entry is loaded only at an edge where
the count after the previous edge is below 19. A stall of the pixel port
therefore reaches the LUT port as a low ``s_axis_lut_tready``.

Pixel value
===========

For each source, with coordinate (x, y) and camera c, x0 = x[15:5],
fx = x[4:0], y0 = y[15:5] and fy = y[4:0]. If x0 = 2047 then fx is taken as 0,
and if y0 = 2047 then fy is taken as 0. T(u, v) is the texel at (u, v) in the
frame of camera c. Each channel is computed separately, and all shifts of
unsigned values truncate::

    H0 = (T(x0, y0)     * (32 - fx) + T(x0 + 1, y0)     * fx + 16) >> 5
    H1 = (T(x0, y0 + 1) * (32 - fx) + T(x0 + 1, y0 + 1) * fx + 16) >> 5
    V  = (H0 * (32 - fy) + H1 * fy + 16) >> 5
    c  = (V * g + 128) >> 8
    o  = min(max((m_i0 * c_0 + m_i1 * c_1 + m_i2 * c_2 + 128) >>> 8, 0), 1023)

Here g and m are the gain and matrix of camera c, and o is output channel i,
computed from the three channels c_0, c_1 and c_2 (R, G, B) of c. With A and
B the results o of source A and source B, the pixel channel is::

    P = (A * w + B * (256 - w) + 128) >> 8

A texel whose weight is 0 is not read, so it causes no AR and its value does
not matter. This covers the texels at x0 + 1 when fx = 0, at y0 + 1 when
fy = 0, and all of source A when w = 0. A frame in memory must not change
while entries use it, because fetched tiles stay in the cache until the next
frame start, base beat for that camera, or BIST exit.

Hit latency
===========

For each entry whose lookup hits, whose LUT handshake is at edge n, with
``s_axis_lut_tready`` high in cycles n and n + 1, and with
``m_axis_pix_tready`` high in all cycles from n - 1 through n + 17, its pixel
is presented (``m_axis_pix_tvalid`` high with its data) from edge n + 17. The
latency is 17 cycles at both speed grades, and it is the same after an output
stall as before it.
Misses add bubbles between pixels and do not lengthen the latency of a hit.

Read master
===========

A refill fetches one tile of one source. Only one refill is outstanding at a
time, and its bursts are issued in address order. ARSIZE is always 4 (16
bytes) and ARBURST 1 (INCR). ``m_axi_arvalid`` stays high with its address
until ``m_axi_arready``. In the table, base is the base of the camera of the
refilled source with bits [7:0] cleared, and (x, y) is the texel whose bank
missed.

.. list-table::
   :header-rows: 1
   :widths: 11 22 11 42 14

   * - TILE_SLOTS
     - Tile
     - Bursts
     - ARADDR
     - ARLEN
   * - 16
     - tx = x >> 3, ty = y >> 3
     - one
     - base + ty x 65,536 + tx x 256
     - 15
   * - 8
     - tx = x >> 4, ty = y >> 3
     - two
     - base + ty x 65,536 + 2 tx x 256, then the same + 256. The second AR
       is issued right after the first, before its data.
     - 15 each
   * - 32
     - tx = x >> 3, ty = y >> 2
     - one
     - base + (ty >> 1) x 65,536 + tx x 256 + (ty & 1) x 128
     - 7

``m_axi_arvalid`` rises at the third edge after the cycle in which the miss
is seen. With 8 slots it stays high after the first AR handshake and presents
the second burst from the edge of that handshake. ``m_axi_rready`` rises together with the
first ``m_axi_arvalid`` of a refill and falls one cycle after the last R beat
of the refill, so it is also 1 in the cycle after that beat. It is 0 at all
other times. R beats are counted. Beat k of a burst carries quad k of the
tile, and bank b of the refilled source takes ``rdata[32b+31:32b]``.
``m_axi_rlast`` is not used and a mismatch is not checked. The bridge must
return the beats of the two bursts of an 8-slot refill in order, as AXI
requires for one ID, and must not send beats that were not requested.

No burst leaves the frame. Edge clamping keeps all lookups inside the
2048 x 2048 texel space, so all addresses lie between base and
base + 16 MiB - 1. base + 16 MiB must not exceed 2^32. Each burst is aligned to its length and does not cross a
4 KiB boundary.

An R beat with ``m_axi_rresp`` other than 0 is taken like any other beat.
The refill completes, the data are written as returned, and the tile becomes
valid. The beat is reported on ``status_rd_err`` as the next section states.

Read error status
=================

From release 1.3 ``status_rd_err`` reports, for a whole frame, whether an R
beat with an error response was counted to the frame before it. The chip's
error handler can sample it once a frame, at its own frame interrupt, and
learns from it which frame was hit and whether the errors have stopped.

The frame edge E(k) is the ``clk`` edge at which the first entry of frame k,
an entry beat with ``tuser[0]`` = 1, moves from the entry register into the
address registers. All cached tiles are invalidated at the same edge. An
entry accepted at edge n into an empty entry register moves at edge n + 1
unless the entry ahead of it still waits for a refill. It then moves at the
first edge after that entry has hit. The first entry of a frame always
misses, since every tile has just been invalidated and source B always has a
weight of at least 1, so ``m_axi_arvalid`` of its first refill rises at edge
E(k) + 3.

An error beat counts to the frame of the entry whose miss started its
refill. That entry stays in the address registers until all its refills are
complete, so every beat accepted between E(k) and E(k + 1) counts to frame k.
``status_rd_err`` changes only at frame edges. From edge E(k + 1) to edge
E(k + 2) it is 1 exactly when an error beat counted to frame k, so a receiver
that samples it at an edge n with E(k + 1) < n <= E(k + 2) sees frame k's
record.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - ``status_rd_err`` and the errors counted to the frame in progress
   * - Reset
     - Both are cleared. ``status_rd_err`` is 0 until E(1), the first frame
       edge after reset.
   * - Entries before the first frame start
     - The entries accepted after reset and before the first entry with
       ``tuser[0]`` = 1 form frame 0, since a LUT stream can start in
       mid-frame. Their error beats are shown after E(1), for the whole of
       frame 1.
   * - An error beat at a frame edge
     - Does not occur, because no refill is outstanding when a first entry
       moves and its own first AR follows three edges later. Such a beat would
       count to the ending frame, whose entries started every refill that
       could deliver it.
   * - BIST entry
     - A refill in progress completes before BIST mode, and its error beats
       count to the frame in progress. A first entry that already waits in
       the entry register when ``mbist_en`` rises still moves, once the entry
       ahead of it has hit, so the frame edge can fall while BIST entry waits.
       That entry's refills complete and count to the new frame, and BIST
       mode then begins inside it.
   * - BIST mode and BIST exit
     - Both hold. No R beat is taken in BIST mode. Leaving BIST mode
       invalidates all cached tiles but is not a frame edge, so the frame in
       progress continues until the next first entry.
   * - Configuration and base beats
     - No effect.

In release 1.2 ``status_rd_err`` was set by the first error beat, was 1 by the
edge at which the refilled tile became valid, and stayed 1 until reset. That
behaviour ends with release 1.3.

Memory layout
=============

A camera frame lies in a 2048 x 2048 texel space of 16 MiB from its base, as
blocks of 8 x 8 texels. The block (bx, by) = (x >> 3, y >> 3) starts at
base + by x 65,536 + bx x 256. Beat k (0 to 15) of a block is quad k in raster
order, with qx = k mod 4 and qy = k div 4, and the texel of bank
b = 2 (y mod 2) + (x mod 2) is in bits [32b+31:32b] of the beat. The byte
address of texel (x, y) is::

    base + (y >> 3) * 65536 + (x >> 3) * 256
         + ((y >> 1) & 3) * 64 + ((x >> 1) & 3) * 16
         + (2 * (y & 1) + (x & 1)) * 4

This layout does not depend on TILE_SLOTS.

Configuration and frame start
=============================

A configuration beat waits in the entry register until no entry is between the
address registers and the output FIFO write, and no refill is outstanding.
This is the case 15 cycles after the last entry left the address registers.
It then takes effect. All entries after it in the stream use the new values,
and no entry before it does. Beats for one camera take effect in stream
order, and the later one wins. A base beat also invalidates all cached tiles
of its camera in both sources.

An entry with ``tuser[0]`` = 1 invalidates all cached tiles of both sources
before its lookup. Its pixel and all later ones are computed from memory
as it stands when their tiles are fetched, even when the base is unchanged.

BIST port
=========

The ``mbist_*`` inputs are registered once at the north edge. ``mbist_sel``
selects the macro whose enables are passed on and whose data is returned.
Address, data and bit mask are broadcast to all macros. Bits with a bit mask
of 1 are written.

.. list-table:: Macro selection
   :header-rows: 1
   :widths: 20 30 50

   * - ``mbist_sel``
     - Macro
     - Instance
   * - 0 to 3
     - source A banks 0 to 3
     - ``u_bank_a0.u_sram.u_macro`` to ``u_bank_a3.u_sram.u_macro``
   * - 4 to 7
     - source B banks 0 to 3
     - ``u_bank_b0.u_sram.u_macro`` to ``u_bank_b3.u_sram.u_macro``

``mbist_a_*`` drive the A BIST port of the selected macro and ``mbist_b_*``
its B BIST port.

When ``mbist_en`` is sampled high, the block stops accepting LUT beats
(``s_axis_lut_tready`` low), lets the entries already in the pipeline pass the
SRAM read, finishes any refill, and switches all macros to BIST mode with a
guard cycle on each side of the change. Only then is ``mbist_ready`` set. The
time from ``mbist_en`` to ``mbist_ready`` depends on the traffic and the
memory latency. From an idle block, ``mbist_ready`` rises at the fifth edge
after the edge that samples ``mbist_en`` high. The pixel port keeps
delivering the pixels of entries already accepted. A request is passed to the
macros when it is sampled at the edge at which ``mbist_ready`` rises or at a
later edge while ``mbist_ready`` stays 1. ``mbist_x_men`` values sampled
earlier are ignored. The memory test controller must keep MEN low until it
has seen ``mbist_ready`` high.

A read or write whose ``mbist_x_men``, ``_wen``, ``_ren``, ``_addr``,
``_din``, ``_bm`` and ``mbist_sel`` are sampled at edge n reaches the macro
at edge n + 1. The read data are on ``mbist_x_dout`` from edge n + 3, a read
latency of 3 cycles, and stay there until the next read on that port. A
write, or a later change of ``mbist_sel``, does not change them. A read
sampled one edge after a write to the same word returns the new data.

The memory test controller drives all MEN inputs low before it lowers
``mbist_en``. When ``mbist_en`` is sampled low, ``mbist_ready`` falls at the
next edge and requests are ignored from then on. The block switches the macros
back with a guard cycle on each side, invalidates all cached tiles of both
sources, and accepts LUT beats again. With x the edge that samples
``mbist_en`` low, the tiles are invalid from edge x + 5, and
``s_axis_lut_tready`` can be 1 from edge x + 6. If ``mbist_en`` falls before
the drain is complete, the block returns to function without switching and
without invalidating the tiles. The memory test controller must keep
``mbist_en`` high until it has seen ``mbist_ready`` high, and must not raise
it again before ``s_axis_lut_tready`` has returned to 1 after the exit.

Reset
=====

``rst_n`` is active low. Its assertion is asynchronous and clears all flops
at once. Let r1 and r2 be the first and second rising ``clk`` edges after
``rst_n`` rises. The block leaves reset at r2, all flops keep their reset
values through r2, and ``s_axis_lut_tready`` is 1 from edge r2 + 1. A beat
offered in the first cycles after reset is accepted at the first edge at
which ``s_axis_lut_tready`` is 1 in the cycle before.

``rst_n`` must stay low for at least 2 ``clk`` cycles with ``clk`` running.
While the block is in reset, ``s_axis_lut_tready``, ``m_axi_arvalid``,
``m_axi_rready``, ``m_axis_pix_tvalid``, ``mbist_ready`` and
``status_rd_err`` are 0, and no port accepts a transfer. All cached tiles
are invalid after reset and the camera registers hold their reset values. SRAM
contents are not cleared.

The memory bridge must be reset together with the block. The LUT source and
the pixel sink must be reset with the block as well, or hold
``s_axis_lut_tvalid`` and ``m_axis_pix_tready`` low while ``rst_n`` falls,
because the outputs fall asynchronously. A reset drops every beat, entry and
pixel that the block holds. In ``test_mode``
the reset synchronizer is bypassed, and the block is in reset while
``rst_n`` is low.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Refill write against reads of the victim slot
     - They do not overlap. The victim is chosen three cycles after the
       cycle in which the miss is seen and is not read after that. The last
       read of an entry that passed the compare before the miss reaches the
       SRAM two cycles after the miss, and the first write of the refill
       seven or more cycles after it. No entry can hit the victim between
       its choice and the end of its refill. An assertion checks that a read
       and a refill write never address one slot of a bank at the same
       edge.
   * - Refill write against reads of other slots in the same macro
     - Order free. The write uses port B and the reads port A, on different
       words.
   * - Two or more missing tiles in one footprint
     - The tiles are fetched one at a time in the order source A banks 0 to
       3, then source B banks 0 to 3. Banks that share a tile are served by
       one refill. A tile needed by both sources is fetched once into each.
       The entry proceeds when all its needed banks hit.
   * - A LUT beat while the entry register is held
     - The beat waits in the skid buffer and is processed before any later
       beat.
   * - A configuration or base beat against entries in flight
     - The beat waits until the entries ahead of it have passed the output
       FIFO write and no refill is outstanding, then applies to later entries
       only.
   * - Two configuration beats for one camera
     - Applied in stream order. The later one wins.
   * - Frame start against entries in flight
     - Entries ahead of the first entry of the frame keep the tiles they have
       already looked up. No refill is outstanding when the tiles are
       invalidated, so none is lost.
   * - BIST entry against traffic and refills
     - At most two beats are accepted after the edge at which ``mbist_en`` is
       sampled high. A beat that enters the entry register goes through the
       pipeline before the switch, and a beat that lands in the skid buffer
       waits there until BIST mode has been left. Entries in the pipeline
       read the SRAMs before the switch, a refill in progress completes, and
       their pixels are delivered normally.
   * - A configuration beat waiting when ``mbist_en`` rises
     - The configuration beat takes effect first, then BIST mode is entered.
   * - BIST exit against traffic
     - All cached tiles are invalidated before the next LUT beat is
       accepted, so the March data do not reach a pixel.
   * - An error response
     - The refill completes with the data as returned, and the tile is valid.
       Pixels from that tile are computed from the returned data. The beat
       counts to the frame of the entry that missed, and ``status_rd_err``
       shows it for the whole of the next frame (section Read error status).
   * - Reset during a burst
     - Not supported unless the memory bridge is reset together with the
       block. Otherwise the remaining R beats of the old burst would be taken
       as data of the next refill.
   * - The two ports of one SRAM on one address
     - Does not occur in function, by the victim rule. In BIST mode the
       datasheet gives no conflict handling, so a read and a write, or two
       writes, on one word in the same cycle have an undefined result. The
       block does not detect this case.
