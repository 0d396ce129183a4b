Release 1.3
===========

Release 1.3 is the first change of function made in metal alone. ``status_rd_err`` now reports, for a
whole frame, whether a read beat of the frame before had an error response, where release 1.2 held it
from the first error until reset (Bomura-SVC Interface, Read error status). The change is made on the
final database of release 1.2 (run clean-1.2c) with five cells of spare group 55 and new wires on
Metal1 to Metal5, and no cell is added, removed, resized or moved. It is signed off: run clean-1.3b,
``make signoff SIGNOFF_ARGS=--record`` at 12 threads from a clean checkout of commit 16f2774 with
release 1.2's stages in ``build/``, ended SIGNOFF PASS on both configurations with every project check
passing, and ``signoff run signoff/svc_eco.toml --release`` on the fixed database ended SIGNOFF PASS
(run release-1.3). The RTL, bench and flow scripts of release 1.2 are unchanged, so ``make`` still
builds release 1.2's database. The change of
function is ``eco/svc.patch``, applied to a copy, and the fix is ``eco/fix.tcl``. The plan is in the
Bomura-SVC Specification (Read error status; Change in metal of release 1.3), its review in the
Bomura-SVC Design Review (Read error status in metal), and the procedure in the Bomura-SVC Integration
Notes (Spare cells and metal-only changes).

Release 1.3 against release 1.2
-------------------------------

Figures are sign-off's (``report.json`` of the configurations ``svc`` and ``svc-eco`` in run
clean-1.3b) unless a project check is named. Times are in ns at the slow corner unless stated, power in
mW at the typical corner on the sustained workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (clean-1.2c)
     - Release 1.3 (clean-1.3b)
   * - ``frozen``: base layers, pins, pin order, outline, TopVia1 to TopMetal2
     - not judged
     - 0 changes each
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - not judged
     - 0, 0, 0, 0; 17 (5 of them new)
   * - Cells by kind (``make utilization``)
     - 66,039 without spare, decap, tie and fill; 2,232 spare; 84,143 decap; 21,852 fill
     - the same; the used spare cells still count as spare cells
   * - Synthesized cells (``size``)
     - 51,892
     - 51,900, the patched RTL
   * - Scan flops, chain 2 (``make trace-chains``, ``eco-scan-sim``)
     - 6,429, 803
     - 6,430, 804; the other seven chains unchanged
   * - Setup WNS, ``func`` / ``shift``; TNS
     - +0.277 / +26.332; 0
     - +0.277 / +26.331; 0
   * - Worst clock gating check, ``func`` (``make eco-paths``)
     - +0.419 (``u_address/u_gate_address/u_icg_street_b_0_1``)
     - +0.419, the same check
   * - Hold, fast / slow
     - +0.060 / +0.071
     - +0.060 / +0.071
   * - Register spread, slow / fast (``make clock-report``, ``eco-clock-report``)
     - 0.342 / 0.199, 6,429 registers
     - 0.342 / 0.199, 6,430 registers
   * - Mean clock arrival, slow (sign-off's clocks check)
     - 2.4874
     - 2.4875
   * - Clock pin slew, typical (ps)
     - 120.0
     - 120.0; 30.8 at the new flop
   * - Power: clock tree / sequential / combinational / SRAMs
     - 19.80 / 22.29 / 12.42 / 10.19
     - 19.81 / 22.29 / 12.42 / 10.19
   * - Power: internal / switching / leakage / total
     - 46.06 / 18.58 / 0.070 / 64.70
     - 46.06 / 18.58 / 0.070 / 64.71
   * - IR drop, VDD
     - 0.218%
     - 0.218%
   * - Wire length (um), vias
     - 4,609,044, 478,299
     - 4,609,895, 478,322
   * - DRC, LVS, antenna
     - 0, pass, pass
     - 0, pass, pass
   * - Mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 100% of 555 / 100% of 173
     - 100% of 560 / 100% of 177
   * - LEF, SDC views, West-Edge Pin Order
     - 
     - the same files (``make lef-unchanged``, ``pin-order-unchanged``)
   * - Run time of the layout stages
     - about 3 h 18 min for ``make signoff`` from an empty ``build/`` (run clean-1.2c)
     - 8 min 9 s for ``make metal-fix`` at 12 threads

Spare cells used
----------------

Synthesis of the patched RTL maps the refill unit anew (775 cells in release 1.2, 783 after the patch),
so the fix follows the difference of the next-state functions, register by register: the new register
``frame_rd_err`` and the next state of ``status_rd_err``, whose gates in the resynthesized netlist are
``u_refill/_1015_``, ``_1016_``, ``_1054_`` and ``_1055_``. Every other register keeps its next state,
which sign-off's ``equiv`` check proves against the resynthesized netlist. All five cells come from
group 55, 75 um from the status register. ``eco/spares_used.csv`` lists them
with their functions, and ``make eco-check-spares`` and the spare list of the views check the list
against the database.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Function
     - Inputs taken from the tie nets
   * - ``spare_55_aoi``
     - ``sg13g2_a21oi_1``
     - ``rd_err_seen_n``: not (``beat_valid`` and ``beat_error``, or ``frame_rd_err``)
     - 3
   * - ``spare_55_nor_0``
     - ``sg13g2_nor2_1``
     - next state of ``frame_rd_err``: ``rd_err_seen`` and not ``frame_start``
     - 2
   * - ``spare_55_inv_0``
     - ``sg13g2_inv_2``
     - ``rd_err_seen``
     - 1
   * - ``spare_55_mux``
     - ``sg13g2_mux2_1``
     - next state of ``status_rd_err``: ``rd_err_seen`` at ``frame_start``, else held
     - 3
   * - ``spare_55_flop``
     - ``sg13g2_sdfrbpq_1``
     - the register ``frame_rd_err``
     - 5

The nets tapped are ``u_refill/beat_valid`` and ``u_refill/beat_error`` (the registered R beat),
``net1363`` (the output of ``u_refill/status_rd_err$_DFF_PN0_``), ``frame_start`` (the ``sg13g2_and2_1``
``u_lut_input/_337_``), the reset net ``u_refill/net10556`` and scan enable net ``u_refill/net14590`` of
the refill registers, and the ungated clock leaf ``clknet_2_0__leaf_clock_tap_net_west_0_2_regs``, which
now drives 8 clock pins. The status register's ``D`` and the scan input of ``u_refill/wr_data[8]`` moved
to new nets. The former next-state gate ``u_refill/_1004_`` keeps its inputs and drives nothing. Of the
17 nets whose wires were destroyed and routed again, five are new, seven are the nets joined
(``frame_start``, ``net1363``, ``u_refill/beat_valid``, ``u_refill/beat_error``, ``u_refill/net10556``,
``u_refill/net14590`` and the clock leaf), four are the tie nets of group 55, and one is
``u_refill/_0001_``, the former input of the status register. ``frozen`` counts the same 17 nets as
rerouted, so the router moved no wire of another net.

Paths of the change
-------------------

``make eco-paths`` reads the paths through the joined nets and to the pins that the fix drives with
OpenSTA, one corner and mode a session, on the parasitics that sign-off extracted (run clean-1.3b,
``constraints/svc_func.sdc`` with its derates and uncertainty), and the same paths on release 1.2.
Slacks in ns, mode ``func``:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow, 1.2 / 1.3
     - Setup, fast, 1.2 / 1.3
     - Hold, slow, 1.2 / 1.3
     - Hold, fast, 1.2 / 1.3
   * - through ``frame_start``
     - +0.984 / +0.517
     - +4.368 / +4.214
     - +1.179 / +1.070
     - +0.417 / +0.364
   * - through ``u_refill/beat_valid``
     - +0.625 / +0.474
     - +3.334 / +3.289
     - +0.933 / +1.040
     - +0.376 / +0.410
   * - through ``net1363`` (status register output)
     - +2.797 / +2.860
     - +3.373 / +3.391
     - +0.545 / +0.604
     - +0.184 / +0.210
   * - to ``spare_55_flop/D``
     - new / +1.232
     - new / +4.496
     - new / +0.794
     - new / +0.277
   * - to ``spare_55_flop/SCD``
     - new / +5.727
     - new / +6.215
     - new / +0.604
     - new / +0.210
   * - to the status register's ``D``
     - +5.035 / +0.972
     - +5.981 / +4.395
     - +0.605 / +0.834
     - +0.208 / +0.299
   * - to ``wr_data[8]/SCD``
     - +5.598 / +5.673
     - +6.165 / +6.191
     - +0.545 / +0.481
     - +0.184 / +0.163

The path through ``frame_start`` into the tag valid registers lost 0.467 ns at the slow corner, from the
420 um wire that its ``sg13g2_and2_1`` now drives to group 55, and the write clock gate of bank a2,
reached through ``beat_valid``, lost 0.151 ns. Both keep more than the worst path of the design
(+0.277 ns) and the gating target of +0.05 ns. In mode ``shift`` every setup slack of the table is
above +28 ns and every hold slack is that of ``func``. The new flop's clock pin sees 30.8 ps of slew at
the typical corner, and the leaf's other seven pins 31 ps, against the 120.0 ps of the worst clock pin
of the design.

Reach of the unused spares
--------------------------

``make eco-check-spares`` measures, for each kind of spare cell, the worst distance from a logic cell to
the nearest unused spare of that kind. The kinds that the fix used may exceed 150 um, the others may not.

.. list-table::
   :header-rows: 1

   * - Kind
     - Worst um, release 1.2
     - Worst um, release 1.3
     - Logic cells beyond 150 um
   * - ``sg13g2_a21oi_1`` (used)
     - 132.2
     - 186.2
     - 131
   * - ``sg13g2_mux2_1`` (used)
     - 131.0
     - 185.3
     - 113
   * - ``sg13g2_sdfrbpq_1`` (used)
     - 132.4
     - 186.2
     - 127
   * - ``sg13g2_inv_2`` (used, the second of group 55 is free)
     - 131.3
     - 131.3
     - 0
   * - ``sg13g2_nor2_1`` (used, the second of group 55 is free)
     - 129.4
     - 129.4
     - 0
   * - ``sg13g2_nand2_1``, ``o21ai_1``, ``xor2_1``, ``xnor2_1``, ``buf_8``, ``antennanp``
     - 137.0 at most
     - the same
     - 0
   * - complete group
     - 144.9
     - 200.1
     - 204

The logic cells that lost their nearest ``a21oi_1``, ``mux2_1`` or flop lie around group 55. The worst
is ``u_color_b/fanout14607``, 186.2 um from the ``a21oi_1`` of group 59, and the worst cell without a
complete group is ``u_color_b/fanout14606``, 200.1 um from group 35. A second change near the status
register would take these kinds from groups 34, 35 or 59. Every unused spare keeps its ties and its
open output (``connections`` item of the check).

Bench
-----

The change of function began with failing tests. The bench of the patch checks the new rule in every
run that gives an error response: each error beat is counted to the frame of the entry whose miss
started the refill, by the bench's own prediction of the misses, and the flag is checked in every cycle
against the frame edges. The frame edge comes from the ports, three edges before the first AR of the
frame's first entry, and an idle start must put it one edge after the entry is accepted. ``test=error``
holds the new cases: an error in one frame and none in the next, errors in frames in a row, an error on
the last beat of a frame's last refill with the next first entry right behind it, an error on the first
refill of a frame, BIST entry during a failing refill, BIST between frames with and without an error,
a reset while the flag is 1, an error before the first frame start after a reset, and a frame start
while BIST entry waits (review finding E2). ``test=reset`` adds a reset in the middle of a failing
refill at its end. On the RTL of release 1.2 the bench fails:

.. code-block:: text

    FAIL  bench        12 of 15 items passed, 36 s
    BENCH FAIL test=error cycle=2102 status_rd_err 1 in frame 1, which follows a frame with no read error
    BENCH FAIL test=reset cycle=17139 status_rd_err 1 in frame 1, which follows a frame with no read error
    BENCH FAIL test=random cycle=22837 status_rd_err 1 in frame 3, which follows a frame with no read error

Run one case at a time, the error run of release 1.2's RTL also fails with ``status_rd_err set in the
frame of its error`` (cycle 3170), ``status_rd_err 1 at cycle 11856, expected 0, with frame 5 starting
at edge 11914`` and ``status_rd_err set before the first frame start after reset`` (cycle 22495).

Checks of the bench that changed with the behaviour:

- The monitor that held the flag sticky from the first error until reset (``status_rd_err set without
  an error response`` and ``status_rd_err not set by the end of the erroneous refill, or not kept``) is
  replaced by the per-frame monitor, which also checks that no R beat of a frame arrives after the next
  frame has started and that every planned error response was given.
- ``test_error`` starts a frame before its decode-error traffic, since the first error would otherwise
  never show, and resets the block while the flag is 1. Its checks ``set before any error``, ``no error
  response was given``, ``not cleared by reset`` and ``set after reset without an error`` are kept word
  for word.
- The error responses of ``test=random`` and ``test=reset`` are judged by the new monitor.

Three deliberate faults in the new logic, listed under ``[[fault]]`` in ``signoff/svc_eco.toml``, must
each fail the bench: ``frame_rd_err`` not cleared at a frame start, ``status_rd_err`` loaded every
cycle, and ``status_rd_err`` cleared at every frame start. The faults check of ``svc-eco`` caught all
three in run clean-1.3b.

Runs
----

A first run of ``make metal-fix``, started before the review, was stopped in its first pass of the
detailed route, and wrote no database. Run eco-grt took the fix through the incremental global route, wrote the database with the new nets
unrouted, and ran sign-off's structure, crossings, equiv, rtl and frozen checks on it. All passed, so
the mapping onto the spare cells was proved against the resynthesized patched RTL before any route.
Its timing read on the incremental global routes gave +2.384 ns through ``frame_start`` and +0.229 ns
of hold at ``wr_data[8]``; the review (finding E1) showed that these routes exist only for the changed
nets, so every other net had no wire and the clock insertion read 1.51 ns against 2.71 ns at sign-off.
The fix now reads placement estimates on every net before and after the change in one session. On that
basis the path through ``frame_start`` into the tag valid registers lost 0.538 ns, from the new 420 um
load on its ``sg13g2_and2_1``, which left about +0.45 ns at sign-off against +0.984 ns before.

Run eco-1 routed the fix (``make metal-fix`` at 12 threads, 8 min 9 s) and ran ``signoff run
signoff/svc_eco.toml -j 12``. Every check passed but the record, which had no row for ``svc-eco`` yet.
A ``make -n signoff`` during that run started both sign-off runs as well, since the recipe line of
``signoff`` holds ``$(MAKE)`` and make runs such lines even with ``-n``. The sign-off of ``svc.toml``
on release 1.2's final database that it started ended SIGNOFF PASS; the second run of ``svc_eco.toml``
was stopped.

Run clean-1.3a was ``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` from a clean checkout of commit
2cca2e3 whose ``build/`` held the stage folders of run clean-1.2c (synthesis to ``final``, with their
input checksums), so that the stages of release 1.2 were reused and the rest was built afresh. Every
release 1.2 stage reported ``inputs unchanged``, the fix passed the checksum of its start database, and
its database equalled run eco-1's byte for byte (``a61f2b0f...``). ``svc`` ended SIGNOFF PASS, but
``svc-eco`` failed ``size``, ``equiv`` and ``gatesim``, since the rule ``signoff`` did not build the
resynthesized netlist, and ``x-check`` failed on a variable that referred to itself:

.. code-block:: text

    SIGNOFF PASS svc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL svc-eco (not signed off): 27 passed; failed: gatesim, size, equiv; not applicable: lock, rebuilt, levels, record
    Makefile:396: *** Recursive variable 'XCHECK_DIR' references itself (eventually).  Stop.

Commit 16f2774 mended both. Run clean-1.3b repeated clean-1.3a at that commit in the same folder, in
1 h 7 min, and passed:

.. code-block:: text

    SIGNOFF PASS svc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS svc-eco: 30 passed; not applicable: lock, rebuilt, levels, record
    PASS  scan-sim ... PASS  trace-chains  PASS  trace-chains-fault  PASS  eco-scan-sim  PASS  eco-x-check
    PASS  eco-clock-report  PASS  eco-utilization  PASS  eco-check-spares  PASS  lef-unchanged
    PASS  pin-order-unchanged

All 21 project checks passed. ``runs/signoff.csv`` holds its figures of both configurations. Run
release-1.3, ``signoff run signoff/svc_eco.toml --release -j 12`` on the same build, ended ``SIGNOFF PASS
svc-eco: 31 passed; not applicable: lock, rebuilt, levels`` in 15 min 38 s, the record included. Its DRC
left out the kit's extra rules and the density, as sign-off notes for a release of over 10,000 cells.

Run clean-1.3 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 2cca2e3 with an
empty ``build/``, at 12 threads and the lowest priority beside the other runs. Every database it wrote
equals run clean-1.2c's byte for byte, from placement to ``final`` (``d4fe01ee...``, which the fix
stage checked), and its fix database equals that of runs eco-1 and clean-1.3b (``a61f2b0f...``). The
GDS files differ only in their time stamps. When this record was written its sign-off had not run. At
that commit its sign-off of ``svc-eco`` would fail as run clean-1.3a did, so release 1.3's sign-off
rests on run clean-1.3b, whose databases are the same files.

Weaknesses and open items
-------------------------

- The clock pin slew stays at 120.0 ps against 150 ps, because the last round's balance chains of
  release 1.2 end on an ``sg13g2_buf_2`` that drives up to seven pins. A metal change cannot resize it,
  so a larger last stage is left to the next release that may change the base layers. The new flop
  went on a leaf driven by an ``sg13g2_buf_16``, with 31 ps of slew.
- Tile (8, 5) of the decap map, at bank b0's pin row, holds no decap, as in release 1.2.
- In ``eco/fix.tcl`` the lines ``whole design`` of the timing reads take the first path that
  ``find_timing_paths`` returns without ``-sort_by_slack``, which is the worst path of one path group,
  not of the design. The stop rule of the fix rests on the paths of the change, and sign-off's slack
  check judges the design. ``eco/report_paths.tcl`` sorts by slack.
- ``check-spares`` repeats the group placement of the spare stage to know the expected groups, so a
  change of ``flow/spares.tcl`` must be made in the check too. Its checks of a used spare are
  structural: the function, timing and scan order of the used cells rest on equiv, rtl, slack and the
  scan shift simulation. With used spares the bound on a complete group is not checked, only the
  bound on each unused kind.
- The bench takes each frame edge from the first AR of the frame's first entry, three edges later, so
  a change of the refill latency would move every edge that it checks. The check that an idle start
  puts the edge one edge after acceptance would then fail. Cases 2 and 3 of ``test=error`` cannot fail
  on their own on release 1.2's RTL, whose flag is already 1 in those frames; the faults and the exact
  edge check exercise them. The random run shows a frame with an error once, and the frame start during
  BIST entry is tried at one timing only.
- The new behaviour shows an error one frame late, loses the record of the last frame before a reset,
  shows nothing during a long idle or BIST until the next frame starts, and a handler that samples
  less than once a frame can miss an error, since the flag no longer holds.
- The frozen check cannot hold Metal5, which carries both signal wires and the straps over the SRAMs.
  Sign-off's grid and IR drop checks judge the straps.
- The timing models move by up to 119 ps at ``scan_out[2]`` and 52 ps at ``status_rd_err`` (slow
  corner), whose drivers now also drive the new gates. The integration notes list the view changes.
- ``make -n signoff`` runs both sign-off runs and every project check, since the recipe line holds
  ``$(MAKE)``. Use ``make -n`` on the stage targets instead.
- signoff/pending is empty.
