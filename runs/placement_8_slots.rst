Placement at 8 slots
====================

With TILE_SLOTS = 8 the flow ran from a clean checkout of commit 43e9c29 in 5 minutes 16 seconds on
4 threads (synthesis, floorplan, macros, pins, scan replacement, power grid, placement, placement
checks, early sign-off and floorplan check).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area with scan flops (um2)
     - 816,240
   * - Core (um)
     - 2120.6 x 1413.7
   * - Die (um)
     - 2140.8 x 1436.4
   * - Utilization at the start of placement
     - 52.91%
   * - Utilization after placement
     - 55%
   * - WNS, TNS (ns)
     - -0.09, -0.84
   * - Worst hold (ns)
     - -0.68

The worst setup path is again the matrix sum of ``u_color_a``::

    Startpoint: u_color_a/g_row[2].product_low[8]$_DFF_PN0_
    Endpoint: u_color_a/g_row[2].result[3]$_DFF_PN0_

The early sign-off passed its sdc (20 items), constrained (19) and exceptions (3) checks, and the
floorplan check passed. Hold repair, scan stitching, the clock tree, routing and every later check
were not run at this setting.
