ECO rounds on sign-off's parasitics
===================================

Run trunk repaired its routed database on placement parasitics, and sign-off then found setup at
-1.114 ns, 18 pins over their slew limit and 4 over their capacitance limit (`ECO stage with
buffering`_). The trial trunk-eco-4 showed that extracted parasitics on every unchanged net remove
most of that gap. This record covers the runs that made that the committed ECO stage.

The stage
---------

``flow/eco.tcl`` is now one round of repair, from the stage ``SVC_ECO_FROM`` to ``SVC_ECO_TO``. A
round reads the slow and fast SPEF that ``signoff run signoff/svc.toml --only parasitics`` extracted
from its input, runs a fresh global route, estimates placement parasitics and then reads the SPEF
again, so that every net keeps sign-off's extracted RC until the repair changes it, and only changed
nets carry estimates. The Makefile runs four rounds: ``eco1`` from the routed stage and ``eco2``
from ``eco1``, both with buffering and sizing, ``eco3`` from ``eco2`` with sizing and pin swaps only
(``SVC_ECO_MOVES=sizing``), and ``final`` from ``eco3`` (``flow/eco_last.tcl``), which sizes only,
reads sign-off's SPEF again after each setup pass and delays the clock of three blend product
registers. Each round also:

- runs ``repair_design`` with 10% slew and capacitance margins;
- keeps registers and clock gates at their masters, and uses no ``sg13g2_buf_1``;
- puts a ``sg13g2_buf_4`` in front of each SRAM input whose slew is above 85% of the SRAM's
  0.595 ns limit, and a ``sg13g2_buf_8`` at each driver that is still over its capacitance limit;
- lists each cell that legalization moves by more than 20 um.

Diagnosis
---------

The flow's timer with sign-off's SPEF read the same worst path as sign-off to the picosecond (run h2,
``u_blend/b_hold[11]`` to ``u_blend/product_low[28]``, -0.397 ns in both). What differs between a
round's view and sign-off is therefore only the nets that the round itself creates or moves.

- ``repair_design`` judges a net on its own Steiner estimate, not on the routed wire. Net
  ``net13916``, which feeds the port enable gates of banks b0 and b1, runs from x = 832 um west to
  x = 336 um and back around the macros, 463 fF nominal and 518 fF at the slow corner on a
  ``sg13g2_buf_4``, so the ``sg13g2_nor2_2`` beside bank b1 is fed at 1.35 ns and drives A_MEN at
  0.653 ns against 0.595 ns. ``repair_design`` counted that violation and left the net unchanged
  (run trunk, routed stage, sign-off parasitics).
- Legalization moves new and resized cells far, because the rows at the SRAM pins and in the streets
  are full: in the first round of run h2, 116 cells by more than 20 um, up to 137.3 um
  (``u_blend/wire17738``, a ``sg13g2_buf_16``). An upsized
  read data register, ``u_bank_b0/bist_b_dout[0]``, went 111 um from its clock gate copy, and that
  leaf reached 155.68 ps of clock slew at the typical corner against 150 ps (run hybrid-1).
- A ``sg13g2_buf_1`` that setup repair put on a net estimated short drove 358 fF once routed,
  1.62 ns (run hybrid-1, ``rebuffer17744`` on ``u_blend/g_weight[1].weight_copy[3]`` to
  ``u_blend/product_low[28]``, -1.595 ns).
- In the second round of run h2 the repair read +0.084 ns after its changes, and the routed result was
  -0.397 ns on a path through the new ``u_blend/rebuffer17858``.

Runs
----

Run hybrid-1 was ``make eco NUM_CORES=12`` with the first form of the two-round stage (hybrid
parasitics and margins, without the SRAM input buffers and with free register sizes). Its first round
wrote its database and then stopped in its report section, because the script was edited while it
ran; that database was judged by ``signoff run signoff/svc.toml -D layout=r1a --only
parasitics,slack,clocks,electrical``. Run h2 was ``make eco NUM_CORES=12`` with two rounds, the SRAM
input buffers, fixed register sizes and no ``sg13g2_buf_1``, judged the same way (``-D layout=h2``).
Neither was checked for DRC or LVS; the router ended each round with 0 violations.

Repair tables of run h2 (setup, the repair's own view on hybrid parasitics)::

    round 1   0* | ... |   -1.764 |     -341.5 |      -19.1 |     54 | u_sideband_hweights/g_stage\[1\].u_gate/u_icg_street_a_3_0/GATE
            final | ... |    0.058 |      -86.7 |        0.0 |      3 | u_sideband_hweights/g_stage\[1\].u_gate/u_icg_street_a_3_0/GATE
    round 2   0* | ... |   -0.422 |      -92.7 |       -4.0 |     37 | u_sideband_hweights/g_stage\[1\].u_gate/u_icg_street_a_3_1/GATE
            final | ... |    0.084 |      -86.6 |        0.0 |      1 | u_sideband_hweights/g_stage\[1\].u_gate/u_icg_street_a_3_1/GATE

Sign-off's figures (slow corner, mode ``func``, except where a corner is named):

.. list-table::
   :header-rows: 1

   * - Figure
     - trunk
     - hybrid-1
     - h2
     - h3
   * - Setup WNS (ns)
     - -1.114
     - -1.595
     - -0.397
     - -0.228
   * - Setup misses, TNS (ns)
     - 59, -16.17
     - 36, -15.44
     - 18, -1.60
     - 2, -0.37
   * - Hold WNS, fast corner (ns)
     - -0.034
     - +0.055
     - +0.061
     - +0.062
   * - Pins over their slew limit
     - 18
     - 18 (worst ``u_address/_221_/A`` 2.78 ns against 2.507), 1 SRAM pin at the typical and fast corners
     - 0 at every corner
     - 0 at every corner
   * - Pins over their capacitance limit
     - 4
     - 2 (worst ``fanout17733/X`` 425.9 fF)
     - 2 (``u_bank_b0/bist_b_dout[30]`` Q 387.7 fF, ``u_bank_b2/bist_a_dout[2]`` Q 363.8 fF)
     - 0
   * - Clock checks
     - pass
     - fail, clock slew 155.68 ps at the typical corner
     - pass
     - pass

Run h3 was ``make eco NUM_CORES=12`` at commit 16e9df9, three rounds with the driver buffers, the
last one sizing only, judged the same way (``-D layout=h3``). Its third round read -0.344 ns on its
input and +0.063 ns after four resized cells and six pin swaps, and sign-off then read -0.228 ns on
the same blend path. A resized cell's nets lose their extracted parasitics to placement estimates,
so even a round without new nets misjudges the nets around each cell that it sizes. The last round
(``flow/eco_last.tcl``, run on the database of run h3's third round, kept as stage ``eco3``)
therefore reads sign-off's parasitics again after each pass of setup repair and repairs again.

Run h4 added that round with sizing only. Its passes read, on re-read parasitics::

    0* | ... |   -0.436 | ... |      7 | u_sideband_hweights/g_stage\[1\].u_gate/u_icg_street_a_3_0/GATE
    setup repair on re-read parasitics, pass 1
    worst slack max -0.205
    setup repair on re-read parasitics, pass 2
    worst slack max -0.090
    setup repair on re-read parasitics, pass 3
    worst slack max -0.084

The later passes made pin swaps only, which the estimates of the swapped nets favoured, and sign-off
read -0.150 ns on two endpoints (``u_blend/product_low[28]`` and ``[27]``) with every other check of
the partial run passing. The path runs through three ``sg13g2_xnor2_1`` and one ``sg13g2_xor2_1``,
which the library offers in no larger size, so sizing alone cannot close it.

Run h5 let the later passes buffer as well, without pin swaps and with 0.2 ns of margin. The
re-read then read worse after each pass (-0.205, -0.321, -0.167 and -0.289 ns), because the SPEF of
a net that a buffer splits still holds the old net's wires and loads. The run was stopped during its
detailed route. The last round therefore sizes and swaps only, and the two endpoints get useful skew
instead: the paths that start at ``u_blend/product_low[27]`` and ``[28]`` had 4.06 and 4.16 ns of
setup slack and their data inputs 0.61 and 0.66 ns of hold slack (run h4), so three
``sg13g2_buf_2`` delay each clock pin. In a trial session on the database of run h4, two stages
raised the setup slack of bit 28 from -0.150 to +0.034 ns and left its hold slack at +0.574 ns.

Run h6 was that round with three stages at bits 27 and 28. Its re-read passes read +0.019, +0.011
and +0.019 ns, and sign-off read +0.008 ns of setup (bit 26 of the same path) with hold, electrical
and clock checks passing. Its parasitics check failed on the five new clock nets::

    fail slow_1p08V_125C: 5 of 63465 loaded nets have no or partial parasitics (unrouted or open?):
        u_blend/clock_skew_27_117866, u_blend/clock_skew_27_217867, ...

The nets were routed, but each had the name of the buffer that drives it, and the SPEF reader took
``u_blend/clock_skew_27_117866:16``, a node of the net, for a pin of the instance. The nets are now
named apart from the buffers, and bit 26 gets the same delay.

Run h7 was the round with skew at bits 26 to 28 and the nets renamed. Its parasitics, electrical and
clock checks passed and hold read +0.056 ns, but setup read -0.002 ns on one endpoint, the clock
gating check of ``u_sideband_hweights/g_stage[1].u_gate/u_icg_street_a_3_0`` behind the stall
enable (finding K3 of the Bomura-SVC Design Review), which the last re-read had put at +0.039 ns::

     2  351.2511    0.2369    0.2639    7.6912 ^ wire17348/X (sg13g2_buf_8)
                    0.5308    0.2530    7.9443 ^ u_sideband_hweights/g_stage[1].u_gate/u_icg_street_a_3_0/GATE (sg13g2_slgcp_1)
                                       -0.0023   slack (VIOLATED)

Legalization and routing after the last pass cost 0.041 ns here and 0.066 ns in run h4. The passes
after the first now aim at 0.2 ns of setup slack and swap no pins.

Run h8, the stage as committed, read +0.045, +0.171, +0.151 and finally +0.210 ns on re-read
parasitics. Partial sign-off read setup +0.001 ns (the same gating check), hold +0.056 ns, and no
electrical, clock or parasitics miss. It is the database of run rounds, the full sign-off below.
The gating check keeps almost no margin: the passes saw it at 0.21 ns or more, and routing took that
away, so finding K3 is closed at sign-off but not with margin.

Run h2 closed the slew class and the clock slew that hybrid-1 had opened, and cut the setup misses
from 59 to 18. Its remaining setup misses are the blend product path above and the gating checks of
the copied clock gates behind ``u_address/lookup_valid`` (-0.170 ns). The two capacitance misses
are the scan outputs that the driver buffer now takes over, and the third round sizes only, so that
its changes keep their routes.

Run rounds
----------

Run rounds was ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at commit 3395ccf. The stages up
to routing were those of run trunk (inputs unchanged), the four ECO rounds were those of run h8, and
the GDS, the views, the full sign-off run and the project's own checks were made afresh::

    PASS  slack        39 of 39 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 129 s
    PASS  drc          3 of 3 items passed, 1717 s
    figures: ... power_mw=81.742 period_ns=6.734 setup_slack_ns=0.000909 hold_slack_ns=0.055551 ...
    SIGNOFF PASS svc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scan shift simulation, the four-state reset check, the fanout, floorplan, clock report and
utilization checks and their fault runs all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - trunk
     - rounds
   * - Setup WNS, slow corner (ns)
     - -1.114 on 59 endpoints
     - +0.001
   * - Hold WNS, fast corner (ns)
     - -0.034
     - +0.056
   * - Pins over a slew or capacitance limit
     - 22
     - 0
   * - Register clock arrivals, slow corner (ns)
     - 2.132 to 2.518
     - 2.149 to 2.666, 2.149 to 2.513 without the three registers with useful skew
   * - Cells without fill
     - 66,587
     - 66,792
   * - Hold delay cells
     - 851
     - 870
   * - Repair buffers
     - 7,995
     - 8,117
   * - Power on the sustained workload (mW)
     - 81.6
     - 81.7

Two items are weaker than the figures suggest. The setup slack of +0.001 ns sits on a clock gating
check of a copied gate (finding K3), so any change of the routed database can reopen it. The three
``sg13g2_buf_2`` stages delay the blend product registers by about 0.5 ns at the slow corner, not
the 0.28 ns that the comment in ``flow/eco_last.tcl`` gives, so those three registers lie 0.13 to
0.15 ns past the latest other register, and the project's clock spread target of 0.40 ns reads
0.517 ns with them and 0.364 ns without them. The comment is left as it is, because a change of the
file would make ``make signoff`` repeat the last round.
