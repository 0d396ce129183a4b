Mutants and coverage
====================

``signoff run signoff/svc.toml --only mutants,coverage`` at commit 43e9c29 passed its bars with three
survivors. One was caught by a better test (commit ceb44bf), and the run then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - 43e9c29
     - ceb44bf
   * - Mutants caught, all modules
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - Line coverage
     - 99.6%
     - 99.63%
   * - Branch coverage
     - 98.8%
     - 98.80%

Survivor 97 (``rtl/lut_input.sv:142``, the quiet-cycle count restarts at 1) ended the configuration wait
one cycle early. The ``config`` run now checks that the pixel after a configuration beat follows the
pixel before it by exactly 17 cycles plus the number of beats, and fails on the mutant::

    BENCH FAIL test=config cycle=7116 entry 1441 behind 1 configuration beats presented 17 cycles after entry 1440, expected 18

Two survivors remain, and no test at the ports can catch them:

- Survivor 5 (``rtl/tag_unit.sv:166``, a bit of the victim priority search stuck at 0) also selects
  slot 0 when it is invalid and the pointer lies above it. The encoded victim, the pointer and the fill
  slot stay the same, and slot 0 only gets a new tag with its valid bit still 0. In a comparison of
  every port in every cycle of all twelve runs, the mutant took effect 139 times and the traces equalled
  the clean design's.
- Survivor 105 (``rtl/refill_unit.sv:192``, the burst address enable stuck at 1) steps
  ``m_axi_araddr`` once more after the second AR handshake of an 8-slot refill, while ``m_axi_arvalid``
  is low. AXI leaves the address free then, and the next refill reloads it before ``m_axi_arvalid``
  rises. With ``m_axi_araddr`` compared only while ``m_axi_arvalid`` is high, the traces were equal.

From a start of all ones the RTL assertion on refills and invalidations (``rtl/svc.sv``) fires at the
first edge, before reset, because the synchronized reset also starts high. The sign-off bench starts
from zeros and netlists carry no assertions, so no check is affected.
