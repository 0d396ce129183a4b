Release 1.4
===========

Release 1.4 is a new spin of the base layers. The per-frame read error status that release 1.3 made in
metal is now in ``rtl/`` and ``tb/`` (``runs/rtl_freeze.rst``), and the whole flow builds the layout
again from it, on the floorplan, pins, grid and spare lattice of release 1.2. The plan is in the
Bomura-SVC Specification (Release 1.4), and its review in the Bomura-SVC Design Review (Base-layer spin
of release 1.4).

Release 1.4 is not signed off yet. The sections below record the runs made so far.

Front end
---------

Run front-1.4 is ``signoff run signoff/svc.toml --only lock,design,bench,mutants,coverage`` on the
RTL with the change taken in (commit 7fe101b). All twelve bench runs pass, the sustained run takes
38,745 cycles and every hit 17 cycles. 29 of 30 mutants over all modules and 19 of 20 in control logic
are caught, with the same two survivors as in release 1.3 (``runs/mutants.rst``), and coverage is 100%
of 560 lines and 177 branches.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 195 s
   mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
   mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Ends of the tree stage's delay chains
-------------------------------------

The leaf balance of the tree stage puts chains of ``sg13g2_buf_2`` in front of early register groups
and subtrees. In run tree-1.4a each chain's last buffer was sized to 0.06 ns of output slew as it went
in, and the balance then needed 1,234 delay buffers, against 1,005 without the sizing (run tree-1.4b,
the same database and script without the sizing, in a folder of its own). The ends are therefore sized
after the balance: in run main-1.4, 18 ends took ``sg13g2_buf_4`` and the registers moved from 2.064 to
2.221 ns to 2.067 to 2.225 ns.

.. code-block:: text

   tree-1.4a  leaf balance: registers 2.056 to 2.278, delay buffers 1234
   tree-1.4b  leaf balance: registers 2.064 to 2.221, delay buffers 1005
   main-1.4   chain ends resized: sg13g2_buf_4 18, registers 2.067 to 2.225

Ends of the last round's balance chains
---------------------------------------

Runs ends-1.4a to ends-1.4f ran the last repair round alone on the third-round database of run
clean-1.3 (release 1.2's, with its sign-off parasitics), each in a folder of its own at 3 or 4 threads,
to size the ends of the balance chains. Runs ends-1.4b and ends-1.4e were routed and extracted, and
their clock pin slews read at the typical corner on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Ends (buf_2, buf_4, buf_8)
     - Result
   * - ends-1.4a
     - 0.06 ns at the output, as each chain went in
     - 35, 38, 54
     - 54 ``sg13g2_buf_8`` ends cost about 0.5 mW against the clock power bound (finding S2)
   * - ends-1.4b
     - 0.10 ns at the output, as each chain went in
     - 95, 31, 1
     - worst clock pin 81.8 ps at the typical corner, an end of three registers far apart whose net
       read 0.102 ns on placement estimates once placed
   * - ends-1.4c, ends-1.4d
     - 0.08 ns at the output or at the clock pins, after the chains, on the re-read parasitics
     - 127, 0, 0
     - the new nets read slews below their placement estimates
   * - ends-1.4e
     - 0.08 ns at the clock pins, after the chains, on placement estimates alone
     - 60, 57, 10
     - the repair after it stopped with EST-0104, since the estimator held the sized nets as changed
   * - ends-1.4f
     - as ends-1.4e, with the estimates made again before the parasitics are read
     - 60, 57, 10
     - not routed when this record was written

In run ends-1.4a the clock pin slew step of the last round also resized two ``sg13g2_buf_8`` drivers
of gate copies without a change in their slew, which was read after the parasitics were estimated and
read again. A test with the step's bound at 0.095 ns on the same database showed that the read after
the resize gives the right figure (three drivers from up to 0.104 ns to 0.066 ns as ``sg13g2_buf_16``),
so the step now reads the slews at once and bounds the registers' clock pins alone, as sign-off does.
The message of commit c8c5615 gives the earlier reading, that the leaf wire set those slews, which was
wrong.

Run main-1.4
------------

Run main-1.4 builds release 1.4 in the working checkout from an empty ``build/`` at 12 threads, stage
by stage, each stage started once the commit that sets its inputs had landed or with the same content.
The tree stage ran three times as its script changed (runs tree-1.4a, then the end sizing after the
balance, once more for a comment). Its third and fourth repair rounds are described above.

Not run or not met
------------------

Sign-off has not run on release 1.4 yet.
