Row ends beside the macros
==========================

Run street had 150 DRC markers of NW.b1 (PWell width between NWell regions of different nets under
1.8 um), all at x = 1205.04 to 1206.80 um, beside the west side of the east banks. The rows of the
channel ended 2.0 um short of the macros, the cells' NWell reaches 0.24 um past the row end
(``sg13g2_fill_1`` spans -0.24 to 0.72 um on NWell for a 0.48 um cell), and the banks' NWell starts
at their edge, so 1.76 um of PWell remained.

The rows now end five sites (2.40 um) short of every macro side (``cut_rows -halo_width_x 2.4``).
Read back from the floorplan database, the rows of the middle street end at x = 461.28 um and
1204.32 um and start again at 1169.28 um and 1912.32 um, against macro edges at 463.76, 1166.59,
1206.80 and 1909.63 um, so at least 2.24 um of PWell remain beside every macro once the 0.24 um of
NWell is counted.

Sign-off's DRC of run trunk (the kit's KLayout deck, 862 rules, 1,686 s) found no marker of any rule,
against 150 markers of NW.b1 in run street, with no waiver. LVS passed its 10 items and the antenna
check passed in the same run. The DRC check still failed on its pending row for NW.b1, which sign-off
reports as stale when nothing fails under it, and the row has been removed.
