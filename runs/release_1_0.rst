Release 1.0
===========

Release 1.0 is commit 680f6dd. Its flow, constraints, RTL and sign-off configuration are those of
commit 3395ccf, at which run rounds (``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``) ended
SIGNOFF PASS for ``svc`` with every project check passing. The commits after 3395ccf change only
records and documents.

``signoff run signoff/svc.toml --release -j 12`` was then run on the final database of run rounds::

    PASS  slack        39 of 39 items passed, 105 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=81.742 period_ns=6.734 setup_slack_ns=0.000909 hold_slack_ns=0.055551 ...
    SIGNOFF PASS svc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Setup WNS, slow corner, mode ``func``
     - +0.001 ns
   * - Hold WNS, fast corner
     - +0.056 ns
   * - Pins over a slew, capacitance or fanout limit
     - 0
   * - DRC markers, LVS, antenna
     - 0, pass, pass
   * - Static IR drop, VDD and VSS
     - 0.225% and 0.154% (estimate, SRAM abstract)
   * - Power on the sustained workload, typical corner
     - 81.7 mW (estimate, SRAM typical view)
   * - Die
     - 2146.56 x 1440.18 um, 3,091,433 um2
   * - Mutants caught, coverage
     - 29 of 30, 100% of lines and branches

Sign-off notes that the release run checked 590 KLayout rules, left out the kit's extra rules for a
design of over 10,000 cells and did not check density, and that the SRAM macros are black boxes in
DRC and LVS. The setup slack is on the enable of a copied clock gate and holds no margin, and three
blend product registers lie 0.13 to 0.15 ns past the project's clock spread target because of their
useful skew (`ECO rounds on sign-off's parasitics`_).
