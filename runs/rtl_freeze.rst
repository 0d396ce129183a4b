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
