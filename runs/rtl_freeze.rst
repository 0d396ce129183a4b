RTL freeze
==========

The RTL is frozen at commit fe33e9f, the last commit that changed ``rtl/``. The back-end runs after it
(grt-3 to grt-blend and the routed runs) called for no RTL change: every timing miss that they showed
was closed in the flow, and no review finding or failing test is open against the RTL. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test, named in its commit and in
a run record.

The front end of sign-off was run again on the frozen RTL during the session that declared the freeze
(``signoff run signoff/svc.toml``, which ended in errors on the back-end checks because no routed
database existed yet) and gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bench runs
     - 12 of 12 pass
   * - Sustained run
     - 38,745 cycles (limit 40,960)
   * - Hit latency
     - 17 cycles in every run, spread 0
   * - Mutants caught, all modules
     - 29 of 30 (96.7%)
   * - Mutants caught, control logic
     - 19 of 20 (95%)
   * - Synthesized cells
     - 51,892, of which 49,268 logic cells

``signoff run signoff/svc.toml --only coverage`` passed on the same RTL in 31 s, with 99.64% of lines
and 98.84% of branches. From the freeze on, CI runs coverage with the test command (``make test``).

Change after the freeze: per-frame read error status
----------------------------------------------------

Release 1.3 changed the function of ``status_rd_err`` (Bomura-SVC Interface, Read error status): the
flag shows for a whole frame whether an error beat was counted to the frame before it, instead of
holding until reset. Release 1.3 made the change in metal on release 1.2's spare cells, with the RTL
and bench change kept as a patch. The patch is now part of ``rtl/`` and ``tb/`` for the base-layer
spin of release 1.4, unchanged, so the RTL equals release 1.3's patched copy.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/refill_unit.sv``
     - new input ``frame_start``, the register ``frame_rd_err`` of the frame in progress, and
       ``status_rd_err`` loaded from it at each frame start
   * - ``rtl/svc.sv``
     - ``frame_start`` of ``u_lut_input`` connected to ``u_refill``
   * - ``tb/svc_tb.sv``
     - the expected flag per frame, the frame edges seen at the ports and the planned error beats

Change after the freeze: sideband loads at the 165 MHz grade
------------------------------------------------------------

Release 1.5 signs the layout off at 6.06 ns too. On release 1.4's final database and sign-off parasitics
at that period (run grade-read), the stall reached the clock gates of the first sideband stages as well
as those of the entry and address registers:

.. code-block:: text

   u_sideband_hweights/g_stage[1].u_gate/u_icg_street_a_3_0/GATE   -0.39 ns
   u_sideband_hweights/g_stage[1].u_gate/u_icg/GATE                -0.33 ns

and the same gate copy opened the repair after the tree of run grade-1 at -1.119 ns. The first stage of
``u_sideband_read`` and of ``u_sideband_hweights`` now loads on every lookup, stalled or not, so the
stall leaves their clock gates. The valid flags still take the stall. A stalled entry's copy stands in
the first stage as a bubble, which no later stage loads, and the entry loads again when it passes, so
the ports see the same transfers in every cycle.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/pipe_delay.sv``
     - new input ``load_in``, the enable of the first stage's clock gate
   * - ``rtl/svc.sv``
     - ``load_in`` is ``lookup_valid`` for ``u_sideband_read`` and ``u_sideband_hweights``, and the
       stage's own valid for the other delay lines

The front end on this RTL (run front-1.5, ``signoff run signoff/svc.toml --only
lock,design,bench,mutants,coverage``): 12 of 12 bench runs pass, the sustained run takes 38,745 cycles,
hits take 17 cycles, mutants 29 of 30 and 19 of 20 are caught (the survivors of release 1.4), and
coverage reads 100% of 560 lines and 177 branches.

Change after the freeze: BIST read-back select at the 165 MHz grade
-------------------------------------------------------------------

After the second repair round of run main-1.5, timed at 6.06 ns on sign-off's slow extraction, the
worst path of the block was the BIST read-back of port A:

.. code-block:: text

   u_mbist/select_captured[2] CLK->Q              3.156
   fanout15678 .. place13534 (6 buffers)          5.569   select bit to 64 read-back muxes
   u_mbist/_1372_ (sg13g2_nand2b_1)               5.785
   u_mbist/place12979 (sg13g2_buf_4, 562 fF)      6.163   across the macro row
   u_mbist/_1373_ (sg13g2_nand3_1, 0.573 ns in)   7.245
   ... mux tree                                    8.394   u_mbist/mbist_a_dout[28] D
   slack                                          -0.711 ns

The three-bit select ``select_captured`` chose one of the eight macros' read-back words in 64 muxes
per port, which stand between the macros' capture registers and the north edge. The select is now
decoded when it is captured: ``selected_captured`` holds one bit per macro, in four copies (port A and
B, low and high half word), each behind its own clock gate and loaded on a read of its port, so that
synthesis cannot merge them and each bit drives 16 AND gates. The read-back
word is the OR of the eight gated words. After reset the copies select macro 0, as the three-bit
select did, and each port's output register still loads only on a read of that port, so the ports see
the same words in the same cycles.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/mbist_port.sv``
     - ``select_captured`` (3 bits, one gate) replaced by ``selected_captured`` (one-hot, 4 x 8 bits,
       four gates), and the read-back mux by an AND-OR over the macros

The front end on this RTL (run front-1.5b, the same command as run front-1.5): the bench check passed
all 15 of its items, the twelve runs among them, with 38,745 cycles for the sustained run and 17 for a
hit; mutants 29 of 30 and 19 of 20 are caught (the same two survivors); coverage reads 100% of 569
lines and 177 branches.

The one-hot select alone did not shorten the path. After the detailed route of run main-1.5b (commit
484b56a), timed the same way, the read-back was still the worst path:

.. code-block:: text

   u_mbist/selected_captured[20] CLK->Q           3.103
   u_mbist/place13850 (sg13g2_buf_2, 319 fF)      3.757   (891, 922)
   u_mbist/_0880_ (sg13g2_inv_1)                  4.847   (877, 491)
   u_mbist/_0883_, place11884                     5.592   (770, 518)
   u_mbist/_0884_ (sg13g2_a221oi_1)               6.416   (1193, 522)
   u_mbist/wire15579, place11732, wire19389       7.745   (1033, 518) (859, 533) (298, 605)
   u_mbist/_0885_, place11646                     8.809   (860, 922) (671, 1183)
   slack, u_mbist/mbist_b_dout[15]               -0.967 ns

ABC had joined the eight gated words in an order of its own, and the placer put each gate at the
macro of its inputs, so the path went from macro to macro across both halves of the macro rows (cell
positions in um). The words now join in two chains, one per half of the macro rows (a0, a1, b0 and b1
in the west half, a2, a3, b2 and b3 in the east half, Bomura-SVC Specification, Macro rows), each from
its southern macro north to the BIST registers, and the two chains meet at the output register. Each
stage is an instance of the new module ``mbist_readback`` (``rtl/mbist_readback.sv``), which synthesis
keeps as a level of hierarchy, so that the chain keeps its order. The first stage of a chain has no
chain input.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/mbist_readback.sv``
     - new: one stage, the chain word OR this macro's word gated by its select bits
   * - ``rtl/mbist_port.sv``
     - the AND-OR over the macros replaced by two chains of four ``mbist_readback`` stages per port
   * - ``design.json``
     - ``rtl/mbist_readback.sv`` added before ``rtl/mbist_port.sv``

The front end on this RTL (run front-1.5c, commit fde7746): the bench check passed all 15 of its items
with 38,745 and 17 cycles, mutants 29 of 30 and 19 of 20 are caught (the same two survivors), and
coverage reads 100% of 563 lines and 177 branches. The synthesized netlist (trial clone of the same
files) keeps the sixteen stages as modules.

Two changes to the colour gain stage were synthesized in trial clones of commit 484b56a and not taken
(netlist timing at 6.06 ns with ideal wires, slow corner; the base is run main-1.5's synthesis):

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst slack of ``u_color_a`` corrected (ns)
     - Cells of one colour unit
   * - base (one gain copy per channel, multipliers shared by the three rows)
     - +1.325
     - 12,377
   * - radix-4 gain product, 3 x gain formed at edge 9
     - +1.200
     - 12,135
   * - a gain copy per row and channel, each row with its own multipliers
     - not timed
     - 15,876
   * - both
     - not timed
     - 14,975

The radix-4 product is slower after ABC's mapping. A gain copy per row and channel ends the sharing of
one multiplier by the three rows, whose output drives three corrected registers up to 650 um apart
(``u_color_a/place10882``, 182 fF, in run main-1.5), but adds about 3,500 cells per colour unit, more
than the room under the cell bound of 69,400 (release 1.4: 66,100).

Change after the freeze: stall last in the clock gate enables
-------------------------------------------------------------

After the detailed route of run main-1.5c (commit fde7746), timed at 6.06 ns on sign-off's slow
extraction, the skid and entry gates missed their gating checks:

.. code-block:: text

   u_address/tile_x_b[2] CLK->Q                    3.246
   u_tag_b compare, hit and miss                    6.047
   _09_ (sg13g2_or2_1), stall                       6.298
   place10356 (sg13g2_buf_8)                        6.509
   u_lut_input/_316_ .. _325_ (7 gates)             7.843   u_lut_input/u_gate_skid/u_icg/GATE
   slack                                           -0.33 ns  (u_gate_entry: -0.31 ns)

The stall enters the enables only through ``entry_move``, and seven gates of the entry and skid
decisions followed it. Each of the three enables (skid buffer, entry register, address registers) is
now formed for both values of the stall from the early signals, and an instance of the new module
``late_select`` (``rtl/late_select.sv``), which synthesis keeps, takes the stall as its select, the last
gate before the clock gate. Three assertions in ``rtl/lut_input.sv`` hold each new enable equal to the
expression it replaces. The valid flags, ready and the data registers keep their logic.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/late_select.sv``
     - new: a kept two-way select
   * - ``rtl/lut_input.sv``
     - the skid and entry gate enables from two ``late_select`` instances, and the new output
       ``address_enable`` from a third
   * - ``rtl/address_unit.sv``, ``rtl/svc.sv``
     - the address gate takes ``address_enable`` instead of ``entry_move``
   * - ``design.json``
     - ``rtl/late_select.sv`` added

At the clock tree stage of a trial clone at 3 threads (placement estimates, built tree), the worst
gating slack of the entry gate was +0.330 ns and of the skid gate +0.451 ns, against +0.021 and
+0.108 ns at the same stage of run main-1.5c; the address gate read +0.073 against +0.220 ns, within
the spread that the placement of another thread count gives. The front end (run front-1.5d, commit
27c46a3): 15 of 15 bench items, mutants 29 of 30 and 19 of 20, coverage 100% of 564 lines and 179
branches.

Change after the freeze: colour gain product
--------------------------------------------

The colour gain was the worst class on the global routes of run main-1.5c (-0.89 ns at
``u_color_a/g_row[0].corrected[34]``, 6.06 ns) and the worst path that the first repair round of that
run could not repair (-0.358 ns in its own timing). Synthesis had mapped ``rgb * gain`` as rows of
adders ending in a carry chain of 16 gates (Speed grade record, trials gain-csa to gain-select). The
new module ``gain_product`` (``rtl/gain_product.sv``) forms ``(colour * gain + 128) >> 8`` from the ten
partial products and the rounding constant, reduced three rows to two in five levels, and the kept
module ``row_adder`` (``rtl/row_adder.sv``) adds the last two rows. One product per channel serves the
three rows, as the merged multipliers did. The product equals the old expression on all 1,048,576
inputs (Verilator, exhaustive, outside the bench).

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/gain_product.sv``, ``rtl/row_adder.sv``
     - new
   * - ``rtl/color_correct.sv``
     - three ``gain_product`` instances; each row's corrected register loads their outputs
   * - ``design.json``
     - the two files added

On the synthesized netlist at 6.06 ns without wires the worst gain path rose from +1.325 to +1.952 ns,
and the design has 53,928 cells, 1,604 more. The front end (run front-1.5e, commit 76a5fb5): 15 of 15
bench items with 38,745 and 17 cycles, mutants 29 of 30 (one more mutant proved equivalent) and 19 of
20, coverage 100% of 571 lines and 179 branches.

Change of function after the freeze: credit of a configuration beat from the port
--------------------------------------------------------------------------------

The Bomura-SVC Specification (Credit rule) lets a pixel-producing entry into the entry register only
while the credit count C is below K = 19, and takes no credit for a configuration beat. The skid
buffer's load terms exempted a configuration beat, and the port's did not. A colour beat handshaken
in the cycle after C reached 19, while the entry ahead of it left the entry register, therefore went
into the skid buffer and entered the entry register one edge late. ``s_axis_lut_tready`` rose again
for one cycle, one more LUT beat was taken while the colour beat waited, and a beat waiting in the skid
buffer when ``mbist_en`` was sampled high took effect only after BIST mode. No pixel value was wrong.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/lut_input.sv``
     - ``load_from_port`` and its two copies by stall value take a beat with ``tuser[1]`` = 1 without
       ``credit_available``, as ``load_from_skid`` does

The locked bench holds the case in run ``test=config``: a colour beat behind a stream of hits, with
the pixel port stalled for one to three cycles at an offset swept across its arrival. On the RTL
before the change that run fails (run front-1.4.1-pre, commit 9fffbec with the locked bench: a LUT
beat accepted 2 edges after a configuration beat that waits in the entry register, at cycle 15,843),
and with the change all 15 bench runs pass (run front-1.4.1, commit 19be1ab): 38,745 cycles sustained,
17 cycles on every hit, mutants 29 of 30 and 19 of 20 with the survivors of run front-1.5e
(``rtl/tag_unit.sv:166``, ``rtl/refill_unit.sv:193``), coverage 100% of 571 lines and 179 branches.
Synthesis at 6.734 ns gives 53,890 cells (run main-1.4.1).
