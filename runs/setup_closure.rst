Setup on the trunk
==================

Run trunk ends with setup at -1.114 ns on 59 endpoints (TNS -16.17 ns) at the slow corner in both
modes, against -0.180 ns on 2 endpoints in run street. The 20 worst endpoints were read with
sign-off's slow-corner SPEF of the final database in OpenSTA (``report_checks -format end``), which
gave the same worst slack and TNS as sign-off::

    u_sideband_hweights/g_stage[1].u_gate/u_icg_street_a_3_0/GATE (sg13g2_slgcp_1)    7.920    9.033   -1.114 (VIOLATED)
    u_sideband_hweights/g_stage[1].u_gate/u_icg_street_a_2_0/GATE (sg13g2_slgcp_1)    7.972    9.030   -1.057 (VIOLATED)
    u_mbist/mbist_b_dout[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.250    9.229   -0.980 (VIOLATED)
    u_mbist/mbist_a_dout[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.370    9.037   -0.667 (VIOLATED)
    u_tag_b/tag_valid[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.420    8.810   -0.390 (VIOLATED)

They fall into three groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Of the worst 20
     - Worst (ns)
     - Cause
   * - Clock gating checks of the copied gates of ``u_sideband_hweights`` and ``u_sideband_read``
     - 9
     - -1.114
     - The stall enable leaves ``u_tag_a`` and fans out across the die to every copy of the gate
       through six buffers (2.2 ns in the flow's extraction), and a copy is clocked at its tap, 0.8 ns ahead of the registers
       that launch the enable.
   * - BIST read-back registers ``u_mbist/mbist_*_dout``
     - 4
     - -0.980
     - The paths start at the captured bank select ``u_mbist/select_captured``, which chooses among
       the read data of eight banks across the die. The path itself was not read in detail.
   * - ``u_tag_b/tag_valid``
     - 7
     - -0.390
     - The paths start at ``u_address/tile_x_a[0]``, like the worst group, and share its stall
       logic. They were not read in detail.

The ECO stage read the same paths before its repair and took them to +0.098 ns on placement
parasitics (run trunk-eco-3). Once routed and extracted, the long nets it had buffered were slower
than estimated. None of the three groups was fixed at its cause in this run: the enable logic and
the copied gates were not moved, and no gate was placed nearer its enable. A fix at the clock, by
moving the delay buffers below a gate to above it, is described in the record of the clock trunk and
has not been tried. Setup stays open in ``signoff/pending``.

A second ECO round with extracted parasitics on every unchanged net (run trunk-eco-4, a trial outside
the committed flow, see the record of the ECO stage) took sign-off's setup to -0.401 ns on 40
endpoints, with the BIST read-back now the worst path.
