RTL freeze
==========

The RTL is frozen at commit fe33e9f, the last commit that changed ``rtl/``. The back-end runs after it
(grt-3 to grt-blend and the routed runs) called for no RTL change: every timing miss that they showed
was closed in the flow, and no review finding or failing test is open against the RTL. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test, named in its commit and in
a run record.

The front end of sign-off was run again on the frozen RTL during the session that declared the freeze
(``signoff run signoff/svc.toml``, which ended in errors on the back-end checks because no routed
database existed yet) and gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bench runs
     - 12 of 12 pass
   * - Sustained run
     - 38,745 cycles (limit 40,960)
   * - Hit latency
     - 17 cycles in every run, spread 0
   * - Mutants caught, all modules
     - 29 of 30 (96.7%)
   * - Mutants caught, control logic
     - 19 of 20 (95%)
   * - Synthesized cells
     - 51,892, of which 49,268 logic cells

``signoff run signoff/svc.toml --only coverage`` passed on the same RTL in 31 s, with 99.64% of lines
and 98.84% of branches. From the freeze on, CI runs coverage with the test command (``make test``).

Change after the freeze: per-frame read error status
----------------------------------------------------

Release 1.3 changed the function of ``status_rd_err`` (Bomura-SVC Interface, Read error status): the
flag shows for a whole frame whether an error beat was counted to the frame before it, instead of
holding until reset. Release 1.3 made the change in metal on release 1.2's spare cells, with the RTL
and bench change kept as a patch. The patch is now part of ``rtl/`` and ``tb/`` for the base-layer
spin of release 1.4, unchanged, so the RTL equals release 1.3's patched copy.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/refill_unit.sv``
     - new input ``frame_start``, the register ``frame_rd_err`` of the frame in progress, and
       ``status_rd_err`` loaded from it at each frame start
   * - ``rtl/svc.sv``
     - ``frame_start`` of ``u_lut_input`` connected to ``u_refill``
   * - ``tb/svc_tb.sv``
     - the expected flag per frame, the frame edges seen at the ports and the planned error beats
