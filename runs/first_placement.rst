First placement
===============

The first placement with the stock setup repair ended at WNS -2.40 ns (TNS -109.27 ns) at the slow
corner. The worst paths all ran from the round-robin pointer of a tag unit to its victim register::

    Startpoint: u_tag_b/pointer[0]$_DFF_PN0_
    Endpoint: u_tag_b/pointer[2]$_DFF_PN0_
                                        -2.403   slack (VIOLATED)

Before repair the same paths read -1.94 ns. The cyclic search for the first free candidate at or after
the pointer was about 30 gates deep, and ``repair_timing`` strung 30 rebuffer cells along it, which
made it 0.5 ns worse. Two changes followed. The tag unit registers the victim one cycle after the compare
whose hits it excludes (the tags cannot change while the entry stalls), and the placement stage repairs
setup with ``-skip_buffering``. Run place-16 then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-first
     - place-16
   * - WNS (ns)
     - -2.40
     - -0.08
   * - TNS (ns)
     - -109.27
     - -0.10
   * - Setup violators
     - 122
     - 4
   * - Worst hold (ns)
     - -0.71
     - -0.69

The four remaining violators end in the matrix sum of ``u_color_a`` and ``u_color_b`` (round and
saturate, about 34 gate stages and a 0.41 ns scan-flop setup time). The hold misses are all on SRAM
inputs and are left to the clock tree, which makes the SRAM clocks early by design. Hold repair,
the clock tree and routing were not run.
