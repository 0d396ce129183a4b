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

Reset cases
-----------

Run reset-cases is the bench with the reset cases of the Bomura-SVC Specification (section Reset
cases in the bench) on the frozen RTL of commit 314ff2f. It was made of three sign-off runs, each
with ``-j 4``: ``--only lock,design,bench``, ``--only mutants,coverage`` and ``--only gatesim``. The
``reset`` run now applies 25 resets of the minimum length in 25,139 cycles, against 9 resets in the
bench of commit 314ff2f, and ``bist`` adds a BIST request that is withdrawn before the drain. The RTL
is the same, so the mutants are the same draw as in run street.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - reset-cases
   * - Bench runs
     - 12 of 12 pass (rtl-freeze)
     - 12 of 12 pass
   * - Mutants caught, all modules
     - 29 of 30 (rtl-freeze)
     - 29 of 30
   * - Mutants caught, control logic
     - 19 of 20 (rtl-freeze)
     - 19 of 20
   * - Line coverage
     - 99.64%, 553 of 555 (rtl-freeze)
     - 100%, 555 of 555
   * - Branch coverage
     - 98.84%, 171 of 173 (rtl-freeze)
     - 100%, 173 of 173
   * - Gate-level bench, synthesized and final netlist
     - passes from three random starts and from all ones (street)
     - 24 of 24 items pass, from three random starts and from all ones

The two lines and two branches gained are the return of the mode sequence from the drain to idle
when ``mbist_en`` falls early (``rtl/mbist_port.sv:70``), now reached by ``bist``, and the
``test_mode`` bypass of the reset synchronizer (``rtl/reset_sync.sv:22``), reached by the
``test_mode`` reset of ``reset``. No coverage exclusion is configured. Sign-off set aside mutants 0
and 11 by its own rule, without a proof, and drew others in their place. Mutant 0 holds REN of one
BIST port of ``u_bank_a0`` at 1 in its pending flag, and mutant 11 holds the enable of a clock gate
of the gain registers in ``u_color_a`` at 1. The note of the run gives the rule as a change of only
a RAM's idle pins, unused reads or order of words, or scan mode.

Each check that the reset cases added was seen to fail once, on a copy of the bench or of the RTL
with one fault switched on by a plusarg and run with ``+test=reset`` or ``+test=bist``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault in the copy
     - First failure
   * - reset synchronizer of one flop
     - outputs not at their reset values at the falling edge after r2
   * - reset synchronizer of three flops
     - ``s_axis_lut_tready`` not 1 at edge r2 + 1
   * - reset synchronizer cleared at the clock edge after ``rst_n`` falls
     - outputs not at their reset values 50 ps after ``rst_n`` fell
   * - no ``test_mode`` bypass
     - ``s_axis_lut_tready`` not 1 at edge r1 of the ``test_mode`` reset
   * - valid bits of the tags kept through reset
     - an AR that the model did not predict
   * - camera bases kept through reset
     - an AR outside the frame at base 0
   * - entries sent four cycles after the reset
     - no beat waiting when ``s_axis_lut_tready`` first rose
   * - bench idle, or no R beat due, at a mid-traffic reset
     - no entry in flight, or no R beat due, at the reset
   * - pixel port running before the FIFO reset
     - 0 pixels in the output FIFO at the reset
   * - BIST mode left before the BIST reset
     - BIST mode not active at the reset
   * - a refill open, or the bench idle, at a reset of the block alone
     - a refill open, or no entry in flight and no beat held, at that reset
   * - one word of the BIST model changed before the reset
     - BIST read on port b differs from the word written
   * - no wait for the last BIST reads
     - BIST reads left unchecked
   * - withdrawn BIST request without a refill, or held for 200 cycles
     - no refill open, or ``mbist_ready`` rose, for the withdrawn request
   * - tiles invalidated at a withdrawn request
     - the RTL assertion on refills and invalidations in ``svc``
   * - another window sent after a withdrawn request
     - tiles fetched again after the withdrawn request

The comparison of ``scan_out`` failed in the first gatesim run below, before it was limited to the
time while ``rst_n`` is low. The RTL ties ``scan_out`` to 0, so no copy of the RTL was made for it.

The first gatesim run of the new bench failed all twelve runs on the final netlist at the first
reset, and passed all twelve on the synthesized netlist::

    BENCH FAIL test=reset cycle=7 outputs 00000000007c4000000000000000000000000008 during reset, reset values 00000000007c4000000000000000000000000000

The bit is ``scan_out[2]`` at the falling edge after r2. Scan chain 2 of the final netlist ends on
``u_reset_sync/stable``, the flop that releases the reset at r2, so the port leaves its reset value at
the edge at which the block leaves reset. Run again with ``+max_errors=100000`` from the first random
start, ``reset`` failed only on this bit, 23 times. The bench had taken the rule of the Interface
document that all flops keep their reset values through r2 to cover the synchronizer flops too, which
cannot hold for them. It now holds ``scan_out`` to its reset value only while ``rst_n`` is low and all
other outputs through r2, and the second gatesim run passed.

Two survivors remain, and no test at the ports can catch them:

- Survivor 6 (``rtl/tag_unit.sv:166``, a bit of the victim priority search stuck at 0) also selects
  slot 0 when it is invalid and the pointer lies above it. The victim number is the OR of the indices
  of the selected slots, so the pointer and the fill slot stay the same, and slot 0 only gets a new
  tag with its valid bit still 0. A tag without its valid bit takes part in no compare, and slot 0 is
  written again when it is chosen itself. In a comparison of every port in every cycle of all twelve
  runs at commit ceb44bf, the mutant took effect 139 times and the traces equalled the clean design's.
- Survivor 105 (``rtl/refill_unit.sv:192``, the burst address enable stuck at 1) steps
  ``m_axi_araddr`` once more after the second AR handshake of an 8-slot refill, while ``m_axi_arvalid``
  is low. The Interface document fixes the address only in reset and while ``m_axi_arvalid`` is high,
  and the next refill reloads it before ``m_axi_arvalid`` rises. A check of ``m_axi_araddr`` while
  ``m_axi_arvalid`` is low would test behaviour that the specification leaves free.

The RTL assertions in ``svc`` are disabled by ``rst_n`` alone, which the bench holds high for the
first three cycles so that the synchronizer output can fall at the first reset. Run by hand on the RTL
with ``+test=reset``, the bench of run reset-cases passed from random starts at seeds 3, 4 and 5
(``+verilator+rand+reset+2``) and stopped at the first edge, before the reset, at seeds 1, 2 and 6 and
from all ones (``+verilator+rand+reset+1``), on the pipeline alignment assertions and on the one on
refills and invalidations (``rtl/svc.sv``). The sign-off bench starts the RTL from zeros and the
netlists carry no assertions, so no sign-off check is affected, and random starts are tested on the
netlists only.
