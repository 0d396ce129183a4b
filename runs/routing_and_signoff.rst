Detailed routing, repair and the first full sign-off
====================================================

Run route-blend took the grt-blend database (d5b62c5) through detailed routing with 12 threads. The
router reached no violation in its fifth iteration, where the first pass (grt-3) had stalled at 390,
and antenna repair left no violation::

    [INFO DRT-0199]   Number of violations = 32655.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off on that database (``signoff run signoff/svc.toml -D layout=route``, without the decks and
the function checks) failed four checks. Setup read -0.69 ns and hold -0.26 ns (396 endpoints at the
fast corner) with sign-off's own extraction, whose via resistances and maximum and minimum RC the
flow's nominal extraction does not have. 191 clock pins were over 150 ps of slew at the typical
corner, the worst at 716 ps behind one leaf of ``g_hweights[2].u_sideband_channel``. That leaf's
buffer stood 500 um from its registers, on the far side of the middle macro rows::

    NET clknet_3_1__leaf_g_hweights[2].u_sideband_channel/g_stage[1].stage_clk
       g_hweights[2].u_sideband_channel/data_out[11]$_DFF_PN0_ CLK 1097760 378000
       ...
       clkbuf_3_1__f_g_hweights[2].u_sideband_channel/g_stage[1].stage_clk X 1472640 899640

The tree builder puts its branch points on a grid, and a point that falls on the middle macro rows is
legalized into a street. The clock tree stage now moves every leaf buffer that drives registers alone
to their centre when it lies more than 100 um from it (210 buffers). With that change (runs grt-leaf
and route-leaf, dd9f144) global routing read -0.03 ns, -0.05 ns and +0.03 ns of hold, the detailed
route again reached no violation, and sign-off on the routed database (stopped before the decks)
read setup -0.86 ns on 42 endpoints, hold -0.24 ns on 236 endpoints at the fast corner and 37 clock
pins over 150 ps (worst 665 ps).

The ECO stage (``flow/eco.tcl``) reads sign-off's parasitics of the routed database at each corner,
repairs, legalizes with every unchanged cell locked, removes the wires of the nets whose pins changed
and routes them again. Its first run stopped at ``RSZ-0060`` (maximum buffer count) with 1% allowed
for hold, and its second, without locking, left 6,524 nets to route, whose detailed route stalled at
about 400 violations. With locking (run eco-leaf) 1,287 nets were routed again and the router reached
no violation. The repair read setup +0.024 ns and hold +0.030 ns on sign-off's parasitics.

Sign-off on eco-leaf showed that its electrical repair had made the BIST nets worse. The BIST inputs
are registered once and then go to all eight macros, so each net runs from street A to street B
across the middle macro rows. ``repair_design`` sized its buffers on straight wires over the macros,
the router took them around, and one buffer ended with 861 fF and 8.2 ns of slew at the SRAM pins.
The ECO stage now leaves electrical repair out (run eco-leaf-2, f410aeb). Its repair read setup
+0.024 ns and hold +0.030 ns on sign-off's parasitics with 144 hold buffers, 1,009 nets were routed
again, the router reached no violation and five antenna rounds left none.

The full sign-off run on eco-leaf-2 (``signoff run signoff/svc.toml -j 13 --record``) ended::

    SIGNOFF FAIL svc (not signed off): 25 passed; failed: drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup misses by 0.28 ns on 10 endpoints, all from the LUT entry register into the address unit,
whose wires were routed again by the ECO. Hold misses by 0.011 ns on one read master input. The
DRC finds 150 markers of NW.b1 (PWell width between NWell regions under 1.8 um), all at x = 1205.92 um,
the east edge of the channel between the west and east macros, as in eco-leaf. The
electrical misses are the BIST nets described above, and the clock slew misses are 37 pins behind
leaves that still cross a macro row. Bench, gate-level simulation, equivalence, the RTL comparison,
coverage, mutants, crossings, structure, placement, grid, routing, antennas, LVS, power (74.9 mW)
and IR drop (0.35%) pass. The mean clock arrival is 2.61 ns at the slow corner and the port registers
lie within 0.29 ns of it. Each miss stands in ``signoff/pending``. The project's own scan shift simulation, four-state
reset check, fanout, floorplan and utilization checks pass, and its clock report stops on a
parasitic check of its own, which is also listed there.

The next fixes follow from these reports: a BIST input register or buffer tree for each street, so
that no BIST net crosses the middle macro rows, leaf clusters that keep to one side of a macro row,
and setup and hold margins at global route that stand for the 12% capacitance and via resistance of
sign-off's extraction, so that the ECO has less to mend.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup misses
     - Hold WNS (ns)
     - Hold misses (fast)
     - Clock pins over 150 ps
     - Router violations
   * - route-blend
     - -0.69
     - 79
     - -0.26
     - 396
     - 191
     - 0
   * - route-leaf
     - -0.86
     - 42
     - -0.24
     - 236
     - 37
     - 0
   * - eco-leaf
     - -8.50
     - 31
     - -0.05
     - 3
     - 37
     - 0
   * - eco-leaf-2
     - -0.28
     - 10
     - -0.011
     - 1
     - 37
     - 0

All figures in this table are sign-off's, at the slow corner for setup and the fast corner for hold.
