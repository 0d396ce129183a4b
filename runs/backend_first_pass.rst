Scan, clock tree and global route
=================================

The stages after placement were run on the placed database of commit 13fff87 with ``make stitch cts
global-route`` (``flow/scan_stitch.tcl``, ``flow/cts.tcl``, ``flow/global_route.tcl``, 8 threads). They
are not part of CI yet, and detailed routing, GDS and the full sign-off had not finished when this
record was written.

Scan stitching builds eight chains by location on the existing scan ports. The SRAM read data
registers get their scan enable from ``scan_en`` or ``test_mode`` through one or2 gate a bank, so in
``test_mode`` they capture their scan input and no mux sits on the read path.

The clock tree leaves the SRAM clock pins off the register tree while it is built and then hangs them
on it at a chosen depth, so that each macro is clocked ahead of the read data registers beside it. Of
the settings tried (buffer distance 100 to 400 um, cluster diameter 50 or 100 um), a distance of 300 um,
a diameter of 50 um and sg13g2_buf_8 and buf_16 gave the least spread. The tree report reads::

    registers 6429, clock buffers 1865
    late arrival, slow corner: min 2.432, mean 2.735, max 3.174, 5% to 95% 2.545 to 3.038 ns
    early arrival, fast corner: min 1.170, mean 1.381, max 1.532, 5% to 95% 1.288 to 1.490 ns

The SRAM clocks lead their read data registers by 0.20 to 0.40 ns at the slow corner and 0.11 to 0.20
ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Area (um2)
   * - clock tree and repair (cts-5)
     - 0.00
     - 0.00
     - 0.05
     - not routed
     - 1,765,001
   * - global route and repair (grt-3)
     - -1.64
     - -59.28
     - -0.43
     - 0
     - 1,817,361

The first global route, with the layer adjustments of 0.65, 0.5, 0.15 and 0.15 that the closing notes
suggest for IHP, still overflowed after 45 of 50 extra iterations and was stopped. With 0.3, 0.25, 0.1
and 0.1 it routed with no overflow (Metal2 42.5%, Metal3 43.8%, 5.89 m of wire), but setup fell from
0.00 ns after the tree to -1.64 ns with global-route parasitics, and hold to -0.43 ns. The cause of
that drop has not been analysed yet. Detailed routing was started on this database against the rule
of starting it only with timing nearly met, so its result is not a closing run.

Detailed routing on the grt-3 database was stopped at iteration 9 with 390 markers left, after 71
minutes, because the count fell only about 3% an iteration::

    40954 -> 16973 -> 15763 -> 1899 -> 718 -> 462 -> 434 -> 401 -> 390

At iteration 5, 327 of the 462 markers were on Metal2, and 350 lay in one 100 um window of the east
column (x about 2000 um, y about 600 um), where the output FIFO (``u_output``) sits at 82% cell density
beside a window at 11%. Global routing showed no overflow there, so the crowding is local pin access
left by placement. Spreading ``u_output`` at placement is the next change to try.

The worst setup paths at global route run into the BIST read-back registers ``u_mbist/mbist_*_dout``
(down to -1.8 ns, one nand2b_1 driving a long net), then from the data out of bank b0 to its read data
and BIST capture registers (-0.58 ns), then the products of ``u_color_b``. The worst hold paths are scan
hops into ``u_sideband_read``, whose clock leaf net reads 0.29 pF and 0.48 ns of slew at the fast
corner, above sign-off's clock slew limit of 150 ps. Thirteen SRAM BIST inputs exceed the macro's
0.6 ns slew limit after the tree (worst 0.84 ns). In these stages the flow constraints also carry a
setup false path from ``scan_en`` and ``test_mode``, which the functional constraints do not have.
No extraction, fill, GDS or sign-off check has run on a routed database.
