Clean rebuild, and BIST nets and clock leaves by street
=======================================================

Run clean-80b572a was ``make signoff`` in a fresh clone of commit 80b572a with an empty build folder
and ``NUM_CORES=8``. It rebuilt every stage from synthesis to the repaired routed database, its GDS and
the hand-off views, ran the sign-off command in full and then the project's own checks. It reproduced
run eco-leaf-2 figure for figure (setup -0.2794 ns on 10 endpoints, hold -0.0106 ns on one endpoint,
88 pins over their slew limit, 150 markers of NW.b1) and ended::

    SIGNOFF OPEN svc (not signed off): 25 passed; open: drc, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  scan-sim
    PASS  x-check
    PASS  check-fanout
    PASS  check-floorplan
    PASS  check-floorplan-fault
    OPEN  clock-report (signoff/pending)
    PASS  clock-report-fault
    PASS  utilization
    PASS  utilization-fault

Every open item was already in ``signoff/pending``. The lock check does not apply in such a clone,
because the sign-off command finds no lock beside it.

BIST nets
---------

Each BIST input register drives the same pin of all eight macros. At global route the repair had
built one tree per net, and a buffer in street A drove the pins of bank b0, whose pins face street B
on the far side of the middle macro rows::

    ROOT u_mbist/bist_a_bm\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_2 348.48 1311.66
      place15478 A 466.08 1058.4 sg13g2_buf_1
        place15477 A 472.8 899.64 sg13g2_buf_2
          u_bank_b0/u_sram/u_macro A_BIST_BM[0] 463.76 583.12
          u_bank_a1/u_sram/u_macro A_BIST_BM[0] 463.76 720.09

The placement stage now keeps timing-driven placement off the BIST input nets (it would buffer
each as one tree), then gives each of the 145 nets that reach both sources one ``sg13g2_buf_4`` per
street at the centre of that street's pins before ``repair_design``. The global route stage repairs
a second time on the wires of the first pass, because the buffers of the first pass were sized for
straight wires. Pins over their slew or capacitance limit at global route fell from 86 (grt-leaf) to
49 (grt-street) and 13 (grt-street-2).

Clock leaves
------------

The clock leaves that sign-off found over 150 ps in eco-leaf-2 all held registers on both sides of
the middle macro rows::

    u_sideband_read/data_out[5]$_DFF_PN0_/CLK  0.786 at 1043520 948780 net clknet_3_0__leaf_u_sideband_read\/g_stage\[4\].stage_clk
        drv clkbuf_3_0__f_u_sideband_read\/g_stage\[4\].stage_clk at 1168800 635040 loads 6

The clock tree stage now copies every tree buffer whose loads lie beside the macros on both sides of
the middle rows. The copy takes the southern loads, and each buffer is placed at the centre of its
own loads. Run grt-street split 40 buffers this way.

NW.b1
-----

All 150 markers lay between x = 1205.04 um and 1206.80 um, beside the west edge of the east macros
(x = 1206.80 um). The flow now cuts the rows with an explicit 2 um halo, but the database of
eco-leaf-2 already ended the channel rows at x = 1204.80 um, so the change moved nothing and run
street shows the same 150 markers. The cause is the cells' NWell, which reaches 0.24 um past the
cell boundary (``sg13g2_fill_1`` spans -0.24 to 0.72 um on layer 31/0 for a 0.48 um cell), so only
1.76 um of PWell remain to the macro. The rows must end at least 2.04 um short of the macro sides,
which no run has tried yet.

Parasitics through SPEF
-----------------------

The project's clock report stopped on the final database of eco-leaf-2 because
``report_parasitic_annotation`` counted all 63,181 nets unannotated after ``extract_parasitics``.
Written to a SPEF file and read back, every clock net was annotated, and the report showed that the
clock of bank b0 trailed its read data registers by 0.123 ns at the slow corner. Its tap took a tree
net in street A, across the middle macro rows. The clock report, the route stage and the ECO stage
now read extracted parasitics through a SPEF file, and a SRAM clock tap takes no tree net from the
other side of the middle rows.

Run route-street, on the grt-street-2 database, routed with no violation, but sign-off's parasitics
check failed::

    290 of 61672 loaded nets have no or partial parasitics (unrouted or open?): bist_street_a_4, bist_street_a_5, ...

Each street buffer had the name of its net, so the SPEF node ``bist_street_a_4:12`` read as a pin of
the instance ``bist_street_a_4``. The buffers are now named ``bist_buffer_*``. Run street (bcee93e)
rebuilt from placement with that change and gave the same global route figures as grt-street-2.

ECO and the full run
--------------------

The ECO stage with 0.1 ns of setup margin stopped in its setup repair on the routed database of run
street (run eco-street)::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_color_b/_12758_/Y' and net
    'u_color_b/_04489_' at grid (990000, 356400): found route to 1 pins, expected 2

Without buffering, buffer removal then crashed in ``rsz::Resizer::stitchTrees`` (run eco-street-2).
The ECO stage now repairs setup by sizing, pin swaps and cloning only. It read -0.567 ns (TNS
-4.4 ns, 61 endpoints) on sign-off's parasitics before the repair and +0.028 ns after it, with 24
cells resized and 15 pin swaps, and the hold repair added 430 buffers for +0.060 ns. 939 nets were
routed again, the router reached no violation and antenna repair left none.

``make signoff NUM_CORES=7`` then ran the sign-off command in full and the project's own checks
(run street, bcee93e with the ECO stage above)::

    SIGNOFF FAIL svc (not signed off): 25 passed; failed: slack, record; open: drc, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    PASS  scan-sim
    PASS  x-check
    PASS  check-fanout
    PASS  check-floorplan
    PASS  check-floorplan-fault
    PASS  clock-report
    PASS  clock-report-fault
    PASS  utilization
    PASS  utilization-fault

Hold is met at every corner in both modes (worst +0.006 ns at the fast corner), so the pending row for
hold was stale, which the slack check reports as a failure of its own. The record check failed on the
number of excepted endpoints (12,864 against 12,868 recorded). Both are now in ``signoff/pending`` as
they stand. Setup misses on two endpoints of ``u_color_b``, -0.180 ns, on a path with six hold delay
cells. The electrical misses fell from 88 slew and 11 capacitance pins to 12 and 14, the clock pins
over 150 ps from 37 (664 ps) to 6 (198 ps). IR drop is 0.24% and power 74.7 mW. The own clock report
now completes, and every SRAM clock leads its read data registers by 0.36 to 0.44 ns at the slow
corner and 0.12 to 0.18 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup misses
     - Hold WNS (ns)
     - Slew pins over
     - Capacitance pins over
     - Clock pins over 150 ps
     - NW.b1 markers
   * - eco-leaf-2 and clean-80b572a
     - -0.279
     - 10
     - -0.011
     - 88
     - 11
     - 37
     - 150
   * - street
     - -0.180
     - 2
     - +0.006
     - 12
     - 14
     - 6
     - 150

All figures in this table are sign-off's, at the slow corner except hold (fast) and clock slew
(typical). Not run this session: a sign-off with ``--record``, and any change to the row ends.

