Open supplies after repair
==========================

The placement check (``make place-checks``, ``flow/place_checks.tcl``) was first run on the database of
place-16 and failed::

    FAIL supply pin u_color_b/place15355/VSS is not connected
    Error: place_checks.tcl, 68 11025 placement checks failed

The buffers and resized cells that ``repair_design`` and ``repair_timing`` add after the power grid is
built had no supply connections. The placement stage now runs ``global_connect`` before it writes the
database, and the check passed on the next run. The same check also fails on a constraint that
matches nothing, an unconstrained endpoint and a macro that is not fixed inside the core. The 13,060
open scan inputs before stitching are counted and passed over, since the chains are stitched after
placement.
