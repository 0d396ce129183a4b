ECO stage with buffering
========================

In run street the ECO stage's setup repair with buffering stopped on the routed database (run
eco-street)::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_color_b/_12758_/Y' and net
    'u_color_b/_04489_' at grid (990000, 356400): found route to 1 pins, expected 2

and without buffering the buffer removal crashed in ``rsz::Resizer::stitchTrees`` (run eco-street-2),
so the ECO stage repaired setup by sizing only. Rebuffering builds its trees from the global routes
that the database holds. Those were the guides of the global route stage, from before detailed
placement moved cells and antenna repair added diodes, so some guides no longer reached every pin
of their net.

The ECO stage now removes the fill, runs a fresh full ``global_route`` with the same layer
adjustments as the global route stage, and only then starts the incremental mode, so that every
repair reads guides of the routed placement. It then runs ``repair_design``, setup repair with
buffering (``-setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -max_buffer_percent 1``) and hold
repair with a setup margin, as one scripted stage.

Run eco-trial applied that stage to the routed database of run street (4 threads, its own build
folder). No RSZ-0074 came, and the stage ran to a routed database without violations::

    [INFO RSZ-0034] Found 130 slew violations.
    [INFO RSZ-0035] Found 3 fanout violations.
    [INFO RSZ-0036] Found 14 capacitance violations.
    [INFO RSZ-0039] Resized 97 instances.
    [INFO RSZ-0038] Inserted 12 buffers in 147 nets.
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_tag_a/_1151_/Y
        final |       0 |      20 |        0 |      0 |    15 |    +0.0% |    0.081 |      -93.6 |        0.0 |      1 | u_lut_input/u_gate_entry/u_icg/GATE
    [INFO RSZ-0032] Inserted 441 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

Rebuffering was still refused on some drivers (RSZ-0075, 17 lines on 8 drivers), without stopping the
stage. The flow's own final report of that trial read -0.782 ns on the clock gating check of
``u_lut_input/u_gate_entry/u_icg``, whose gate sat 1.26 ns ahead of its launching register in the
stock tree of run street. The repair's table did not count that check as a violation, and the trial
was not taken further, because the tree it ran on has been replaced.

On the routed database of run trunk the same stage took three attempts, which differ only in the
parasitics that the repair reads for the nets it creates. Before repair, on sign-off's parasitics,
the worst path was the stall enable of the copied clock gates (finding K3 of the Bomura-SVC Design
Review) at -1.031 ns::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.031 |     -141.8 |      -12.0 |     53 | u_sideband_hweights/g_stage\[1\].u_gate/u_icg_street_a_3_0/GATE

Run trunk-eco-1 repaired on sign-off's SPEF alone. A net made by the repair had no parasitics::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

so ``repair_design`` split the stall enable with ``sg13g2_buf_1`` on wires of about 1 mm, which took
1.5 and 2.4 ns once routed, and the flow's final report read -3.97 ns::

       1.542    7.889 ^ fanout17690/X (sg13g2_buf_1)
       2.421   10.310 ^ fanout17689/X (sg13g2_buf_1)
       0.988   11.299 ^ u_sideband_hweights/g_stage[1].u_gate/u_icg_street_a_3_1/GATE (sg13g2_slgcp_1)

Run trunk-eco-2 estimated the parasitics from the fresh global routes. ``repair_design`` then stopped
on a net whose global route reached two of its three pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_color_b/rebuffer17589/X' and net 'u_color_b/net17589' at grid (925200, 457200): found route to 2 pins, expected 3

Run trunk-eco-3, the stage as committed, estimates from placement. It ran to a routed database with
no router violation, but placement parasitics leave out the detours of long nets, so it saw 3 slew
violations where sign-off's parasitics had shown 215, and stopped repairing the stall enable short of
its routed delay. Its figures are those of run trunk below.

Run trunk-eco-4 repeated the stage once more on the final database of run trunk, in a build folder of
its own with 3 threads, with one change: after ``estimate_parasitics -placement`` the flow's own
extracted SPEF of that database was read again, so that every unchanged net kept its extracted
parasitics and only the nets that the repair touched were estimated. Before its repair it read the
stall enable at -0.500 ns on the nominal SPEF, and after it::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.500 |      -97.5 |       -1.5 |     18 | u_sideband_hweights/g_stage\[1\].u_gate/u_icg_street_a_3_0/GATE
    final |       0 |      10 |        5 |      0 |     6 |    +0.0% |    0.101 |      -85.4 |        0.0 |      0 | u_tag_b/tag_valid\[5\]$_DFF_PN0_/D
    nets to route again: 340

The router ended without violations. Sign-off's parasitics, slack, clocks and electrical checks on
that database (``signoff run signoff/svc.toml -D layout=eco2 --only parasitics,slack,clocks,electrical``)
read:

.. list-table::
   :header-rows: 1

   * - Figure
     - trunk (trunk-eco-3)
     - trunk-eco-4
   * - Setup WNS, slow corner (ns)
     - -1.114
     - -0.401
   * - Setup misses, TNS (ns)
     - 59, -16.17
     - 40, -5.50
   * - Hold WNS, fast corner (ns)
     - -0.034
     - met
   * - Pins over their slew limit, slow corner
     - 18
     - 15, worst ``u_bank_b0`` A_BIST_WEN 0.946 ns
   * - Pins over their capacitance limit
     - 4
     - 0
   * - Clock checks
     - pass
     - pass

The worst path is now the BIST read-back (``u_mbist/select_captured[2]`` to
``u_mbist/mbist_a_dout[6]``), and the clock gating checks no longer lead. This confirms the parasitics
of the repair as the main cause, but the trial is a second ECO round on a database that ``make
signoff`` does not rebuild, its DRC, LVS and antenna checks were not run, and the stage is not part of
the committed flow. The next step is to make the ECO stage read its parasitics this way from the start.
