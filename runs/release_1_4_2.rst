Release 1.4.2
=============

Release 1.4.2 is release 1.4.1 with bank rows 2 and 3 set 2.52 um apart. In the GDS of release 1.4.1
the two rows stood back to back with no gap, at y = 720.09 um, and the kit's main deck finds NW.b and
M2.b markers all along that seam. The RTL, the constraints, the die, the pins and the LEF are those of
release 1.4.1.

The fault
---------

The NWell of a bank reaches its non-pin edge, and about a thousand Metal2 shapes along that edge end
0.03 um from it. Abutted, the mirrored banks of rows 2 and 3 leave notches of NWell under the 0.62 um of
NW.b and Metal2 shapes 0.06 um apart, under the 0.21 um of M2.b. Sign-off's drc took the
kit's SRAM as a black box and passed. The floorplan check required the rows to touch.

A layout of two macros placed as rows 2 and 3 (R0 below, MX above, the same x) was checked with
``scripts/check_macro_drc.py`` as it stood at commit 66efc31, which counted the markers within 12 um of
a bank edge:

.. list-table::
   :header-rows: 1

   * - Seam
     - Main deck
     - Maximal deck
   * - 0 (release 1.4.1)
     - 76 M2.b, 2 NW.b, among them (416.91, 200.00) and (285.94, 200.00), 416.9 um and 285.9 um from the
       west edge as the markers at x = 880.65 um and 1492.74 um of the release 1.4.1 layout
     - 0
   * - 2.52 um
     - 0
     - 0

In both layouts the maximal deck in deep mode, the kit's default, also gives 6 M2.c1 markers (Metal2
end-cap enclosure of Via1) inside the kit's row decoder cell ``RM_IHPSG13_2P_ROWDEC6``, about 55 um
from the nearest bank edge, where an R0 bank stands with an MX bank above it. A lone bank in either
orientation gives none, nor do two banks of one orientation, and a flat run of the same layout gives
none either. The markers come from the deck's hierarchical mode, not from the layout.

The fix
-------

Each row moves 1.26 um (three Metal2 tracks) away from the middle of the core, so the seam is 2.52 um:
over the 1.8 um of NW.b1, six Metal2 tracks wide, and narrower than a cell row (3.78 um), so no row is
left in it (``macro_seam`` in ``flow/settings.tcl``, commit f2a626e). Each street loses 1.26 um, from
434.8 um to 433.6 um. ``scripts/check_floorplan.tcl`` holds the seam to the setting, and its fault run
also closes the seam of banks b0 and b2.

``make macro-drc`` runs the kit's main and maximal decks on six windows that hold whole banks and 15 um
around them, and fails on every marker in the windows, inside a bank too, apart from those within
1.5 um of a window edge, which the cut makes. A deck that gives markers runs again in flat mode on
clips 20 um around them, and a marker that the flat run does not give is printed as the deck's and
not counted. ``make macro-drc-inside-fault`` draws a Metal2 box of the block's own 0.1 um from a bank's
Metal2 shape 67.84 um inside the bank, and the check must fail with M2.b. ``make
macro-drc-fault`` moves the banks of row 2 down against row 3 in a copy of the GDS and must fail with
NW.b. ``signoff/svc.toml`` sets ``extra_rules``, so that sign-off runs the kit's extra rules on the
whole block as well.

Run main-1.4.2
--------------

Run main-1.4.2 is ``make views NUM_CORES=12`` at commit f2a626e with an empty ``build/``. The macro stage
reports streets of 433.6 um, and the floorplan check passes with the seam at 2.52 um; its fault run now
reports ``source A banks 1 and 3 stand 0.000 um from source B banks 0 and 2, not 2.52 um back to
back``. Between 00:22 and 01:20 up to eight threads of deck runs on the two-macro layouts ran beside it,
and from 02:48 on the two probes below took three more, so its stage times are not those of a quiet
machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 1.2
   * - floorplan, macros, pins, scan, grid, spares
     - 0.6
   * - placement
     - 6.5
   * - scan stitching
     - 1.3
   * - clock tree
     - 5.9
   * - global route
     - 6.6
   * - detailed route, with three rounds of antenna repair
     - 112.8
   * - first repair round, with the extraction of its input
     - 95.0
   * - second repair round
     - 49.4
   * - third repair round
     - 50.7
   * - last repair round
     - 64.8
   * - GDS and views
     - 6.3

The last round put 607 balance chains in front of 2,561 early registers (release 1.4.1: 192 chains in
front of 745), which left the registers at 2.278 to 2.723 ns of insertion delay at the slow corner,
gave one register an output buffer and routed 1,562 nets again, with two rounds of antenna repair. On
the flow's own extraction it ends at 0.00 ns of setup slack and +0.04 ns of hold, in a design area of
1,833,088 um2. ``make views`` passed every view check, every fault run rejected its damaged copy, and
``svc.lef`` and the West-Edge Pin Order are unchanged (views committed at 6ce4b42).



Two probes ran on its routed database, streamed with ``make build/svc/route/svc.gds``:

.. code-block:: text

   macro-drc-route  macro-drc: 8 macros in 6 windows, bands of +-12 um along their edges
   macro-drc-route  macro-drc: main deck, 0 markers in the bands, 10521 on window edges, 705 s
   macro-drc-route  macro-drc: maximal deck, 0 markers in the bands, 2512 on window edges, 1767 s
   macro-drc-route  macro-drc: maximal deck M2.c1: 6 markers inside a macro, beyond the bands, not counted
   drc-route        PASS  drc          3 of 3 items passed, 8792 s
   drc-route                note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

Run drc-route is ``signoff run signoff/svc.toml -D layout=route --only drc -j 2`` with ``extra_rules``
set. At two threads sign-off runs the extra rules as one deck on one core, which took 140 minutes.

Sign-off and own checks
-----------------------

Once the views were copied, ``signoff run signoff/svc.toml -j 12 --record`` ran in the folder of the
run, and beside it the own checks that need no sign-off report, at six threads (``macro-drc`` runs each
deck at three). Sign-off ended after 3,426 s:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 248 s
   PASS  power        3 of 3 items passed, 520 s
   PASS  lvs          10 of 10 items passed, 1134 s
   PASS  routing      6 of 6 items passed, 2206 s
   PASS  drc          3 of 3 items passed, 3339 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail clock_power_mw: 21.754 (at most 20.2)
   SIGNOFF FAIL svc (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, record

Setup slack is +0.043 ns, hold +0.057 ns and power 67.119 mW. Of the own checks ``scan-sim``,
``x-check``, ``check-fanout``, ``check-floorplan``, ``clock-report-fault``, ``utilization``,
``macro-drc``, ``check-spares``, ``trace-chains``, ``lef-unchanged``, ``pin-order-unchanged``,
``decap-map`` and the fault runs of each passed. Three failed:

.. code-block:: text

   clock-report   insertion delay, min 2.212 ns, max 2.622 ns
                  FAIL register spread 0.410 ns exceeds 0.40 ns
   clock-power    balance buffer    675   1.337  0.621  0.682   2.640 mW
                  delay buffer     1168   2.705  0.418  0.856   3.979 mW
                  total            4830  13.441  4.216  4.096  21.752 mW
                  delay and balance buffers: 1843, bound 1259
   check-gating   FAIL svc: u_address/u_gate_address/u_icg_street_b_1_1/GATE has +0.043 ns, under +0.05 ns
                  FAIL svc: u_address/u_gate_address/u_icg_street_b_2_1/GATE has +0.048 ns, under +0.05 ns

The balance buffers take 1.75 mW more than in release 1.4.1 (0.886 mW in 210), which is the whole
excess over the bound. The last round balances every register more than 0.34 ns before the latest
one, and on the third round's wires the latest were the read address registers of bank a0 at
2.723 ns and the registers of pixel words 13 and 14 at 2.67 to 2.69 ns, while the first balance of
the round had set its window at 2.262 to 2.602 ns. Each of these groups hangs below a delay buffer that
the tree stage put inside the hierarchy of its clock gate:

.. code-block:: text

   clkbuf_1_1__f_u_bank_a0/read_address_clk       sg13g2_buf_4    in 2.515 out 2.720 fanout 4
   clkbuf_0_u_bank_a0/read_address_clk            sg13g2_buf_2    in 2.280 out 2.512 fanout 2
   u_bank_a0/u_gate_read_address/u_icg            sg13g2_slgcp_1          out 2.278 fanout 1
   u_bank_a0/u_gate_read_address/clock_delay15251 sg13g2_buf_2    in 1.872 out 2.021 fanout 1
   u_bank_a0/u_gate_read_address/clock_delay15702 sg13g2_buf_2    in 1.754 out 1.872 fanout 1

The balance found delay buffers by the pattern ``clock_delay*``, which misses the 82 of 1,168 whose
names carry a hierarchy, so it could not take these groups into the window. The last round then
balanced against 2.723 ns: 2,730 early registers on 649 nets, 607 chains. With ``*clock_delay*``
the same balance on the third round's database removes 9 buffers instead of 4 and leaves the registers
at 2.261 to 2.623 ns (run balance-probe). Removing the three buffers in the pixel word gates also
needed the timer's objects, since ``remove_buffers`` escapes a database name's brackets once more
(STA-0349). Both fixes are in ``flow/eco_first.tcl``, which the first and last rounds use, so run
main-1.4.2b builds again from the first repair round.

The gating checks lie on the path from ``u_address/lookup_valid`` through the tag compare and the stall
to the address enable, whose launch clock passes seven delay buffers below ``clock_tap_west_0_3``.
In the last round the flow aims these checks 0.2 ns higher and read -0.152 ns against that aim, so
sizing alone could not reach it.

Run main-1.4.2b
---------------

Run main-1.4.2b is ``make views NUM_CORES=12`` at commit 4b181e2, run in a worktree whose ``build/`` is
the folder of run main-1.4.2. The stages up to the route were unchanged and kept. The four repair
rounds, the GDS and the views were built again, since ``flow/eco_first.tcl`` is an input of the first
round. Until 11:00 the bank check of each fault run and a CI dry run ran beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - first repair round, with the extraction of its input
     - 81
   * - second repair round
     - 68
   * - third repair round
     - 74
   * - last repair round
     - 59
   * - GDS and views
     - 11

The first round now removes 41 delay buffers, the three in the pixel word gates and the one in the read
address gate of bank a0 among them, and leaves the registers at 2.228 to 2.588 ns on its view (main-1.4.2:
2.228 to 2.664 ns). The last round reads:

.. code-block:: text

   clock balance before: registers 2.252 to 2.629, spread 0.377 ns
   clock balance: 3 delay buffers removed, 14 early register groups
   clock balance after: registers 2.268 to 2.621, spread 0.353 ns
   final clock balance: latest 2.621 ns, window from 2.281 ns, 70 early registers on 15 nets
   final clock balance: 65 registers behind 14 new buffer chains, chain ends sg13g2_buf_2 6 sg13g2_buf_8 2 sg13g2_buf_4 6
   final clock balance after: registers 2.276 to 2.621 ns
   registers with an output buffer: 0

On the flow's own extraction it ends at 0.00 ns of setup slack and +0.05 ns of hold, in a design area
of 1,825,417 um2. ``make views`` passed every view check and fault run. ``svc.lef``, the spare list,
the scan chain order and the West-Edge Pin Order are unchanged, and the views are committed at a6ca5be.

.. figure:: ../doc/images/svc_units.png

   Final layout of run main-1.4.2b (``make pictures``, ``flow/picture_layout.py``), with the seam
   between banks a1, a3 and b0, b2.

Markers inside the banks
------------------------

Up to commit 66efc31 ``make macro-drc`` counted only the markers within 12 um of a bank edge and passed
any marker deeper in a bank as the kit's. A copy of main-1.4.2's final GDS with a Metal2 box 0.1 um from
a bank shape, 67.84 um inside bank a1 (``scripts/macro_drc_inside_fault.py``), passed that check:

.. code-block:: text

   macro-drc: main deck M2.b: 1 markers inside a macro, beyond the bands, not counted
   macro-drc passed: the kit's main and maximal decks find no fault along the macro edges

The check now counts every marker in its windows and settles the deep-mode markers by a flat run
(run macro-drc-1.4.2, each deck at one thread, on main-1.4.2's final GDS):

.. code-block:: text

   macro-drc: main deck in deep mode, 0 markers in the windows, 10540 on window edges, 615 s at 1 thread
   macro-drc: maximal deck in deep mode, 6 markers in the windows, 2531 on window edges, 1889 s at 1 thread
   macro-drc: maximal deck in flat mode, 1123 markers in 2 clips around those, 22 s at 1 thread
   macro-drc: maximal deck M2.c1 at (805.090, 88.175): deep 1, flat 0, the deck's hierarchical mode
   macro-drc passed: the kit's main and maximal decks find no fault in the windows around the macros

Every marker of the flat run lies on a clip edge. ``macro-drc-inside-fault`` fails the check with
``main deck M2.b: 1 markers, at (815.175, 650.545)``, and ``macro-drc-fault`` with 2,068 M2.b and 8 NW.b
markers of the main deck along the closed seam. In both fault runs the same six M2.c1 markers are
settled as the deck's.

Sign-off of run main-1.4.2b
---------------------------

``signoff run signoff/svc.toml -j 14 --record`` ran once the views were committed and took 3,816 s:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 263 s
   PASS  power        3 of 3 items passed, 603 s
   PASS  lvs          10 of 10 items passed, 1182 s
   PASS  routing      6 of 6 items passed, 2512 s
   PASS  drc          3 of 3 items passed, 3727 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail clock_power_mw: 20.244 (at most 20.2)
   SIGNOFF OPEN svc (not signed off): 30 passed; open: goals; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - main-1.4.2
     - main-1.4.2b
   * - Setup WNS, slow (ns)
     - +0.043
     - +0.077
   * - Hold, fast / slow (ns)
     - +0.057 / +0.181
     - +0.063 / +0.168
   * - Worst clock gating check (ns, ``make check-gating``)
     - +0.043
     - +0.077
   * - Register spread, slow (ns, ``make clock-report``)
     - 0.410
     - 0.320
   * - Balance buffers of the last round
     - 675, 2.640 mW
     - 66, 0.347 mW
   * - Delay and balance buffers (``make clock-power``, bound 1,259)
     - 1,843
     - 1,231
   * - Clock tree power (mW, bound 20.2)
     - 21.754
     - 20.244
   * - Total power (mW, bound 67.5)
     - 67.119
     - 65.616
   * - IR drop
     - 0.211%
     - 0.209%

Every own check passed on main-1.4.2b: ``scan-sim``, ``x-check``, ``check-fanout``, ``check-floorplan``,
``clock-report``, ``clock-power``, ``check-gating``, ``utilization``, ``check-spares``, ``decap-map``,
``trace-chains``, ``lef-unchanged``, ``pin-order-unchanged``, ``macro-drc``, ``macro-drc-fault`` and
``macro-drc-inside-fault``, with the fault run of each where it has one. ``macro-drc-fault`` first stopped
before its check, because it and ``macro-drc-inside-fault`` were started side by side and both wrote the
flow constraints. Run again alone at four threads a deck, it failed the check with 8 NW.b markers of
the main deck along the closed seam, as it must (1,641 s). ``macro-drc`` read 0 markers in the windows from the main
deck (10,546 on window edges, 667 s) and settled the six M2.c1 markers of the maximal deck by its flat
run. The clock tree misses its bound by 0.044 mW. The balance that broke it in main-1.4.2 now takes
0.347 mW, and the rest lies in the 1,165 delay buffers that the tree stage put in (3.939 mW) and in the
leaf drivers (6.363 mW), which this release did not change.

Not run or not met
------------------

- Release 1.4.2 is not signed off. Its clock tree takes 20.244 mW against 20.2 mW (run main-1.4.2b),
  listed in ``signoff/pending``. Two layouts were judged: main-1.4.2 (21.754 mW) and main-1.4.2b.
- ``signoff run --release`` has not run on release 1.4.2.
- Run main-1.4.2b is not one uninterrupted ``make signoff`` from an empty ``build/``: its repair rounds
  were rebuilt in the folder of run main-1.4.2, whose stages up to the route were kept.
- The Integration Notes still give the figures of release 1.4.1 in their tables.
