CORDIC loop
===========

The solver's CORDIC step is a recurrence: its x, y and z registers feed
themselves through one step's adders in one ``clk`` cycle, so no repair
can add a register to it. The flow records its worst slack at the slow
corner after every stage (``scripts/loop_slack.tcl`` writes the rows
under the build's folder, and ``make loop-table`` copies them into
``loop_slack.tsv``), and ``make signoff`` checks it on the final
database of each level. The table gives every run since route-1 whose
build folder was kept, by the hash of its synthesis inputs in the file.
Release 1.3's development runs and its record run so-8 are not in it
(``README.rst`` says where their figures are).

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis inputs
     - Floorplan
     - Placement
     - Tree
     - Global route
     - Routed
     - Repaired
     - Final
   * - route-1
     - a75adc00056c
     - -0.220
     - +0.585
     - +0.184
     - +0.015
     - +0.576
     -
     -
   * - run-5 (so-3, so-4)
     - 487a7894865d
     - -0.220
     - +0.507
     - +0.270
     - -0.016
     - +0.362
     - +0.386
     - +0.386
   * - run-6
     - dd5e9f850ac7
     - -0.220
     - +0.623 (+0.457 region trial)
     - +0.176
     - +0.074
     - +0.399
     -
     -
   * - run-7
     - 752d53548f3c
     - -0.220
     - +0.285
     - +0.237
     - +0.011
     - +0.398
     - +0.399
     -
   * - release, base (so-5)
     - 752d53548f3c
     - -0.220
     - +0.285
     - +0.237
     - +0.011
     - +0.340
     - +0.339
     - +0.339
   * - ECO trial on run-5
     - 487a7894865d
     -
     -
     -
     -
     - +0.387
     -
     -
   * - release, ECO (eco-1)
     - 27eee12c1aa5
     -
     -
     -
     -
     - +0.336 (both tries)
     -
     - +0.336
   * - release, base (so-6)
     - 752d53548f3c
     - -0.220
     - +0.285
     - +0.110
     - +0.044
     - +0.379
     - +0.368, +0.376
     - +0.376
   * - release, ECO (eco-2)
     - 27eee12c1aa5
     -
     -
     -
     -
     - +0.372
     -
     - +0.372
   * - release 1.2 first build, base (so-7a)
     - bdb9f3aff8ae
     - +0.352
     - +0.832
     - +0.690
     - +0.290
     - +0.611
     - +0.611, +0.611
     - +0.611
   * - release 1.2, base (so-7)
     - a34ebb34d638
     - +0.352
     - +0.788
     - +0.542
     - +0.185
     - +0.735
     - +0.733, +0.733
     - +0.733
   * - release 1.2, ECO (eco-3)
     - 66be70344a82
     -
     -
     -
     -
     - +0.733
     -
     - +0.733
   * - release 1.3, base (so-9)
     - a34ebb34d638
     - +0.352
     - +0.788
     - +0.542
     - +0.213
     - +0.641
     - +0.639, +0.639
     - +0.639
   * - release 1.3, ECO (so-9)
     - 66be70344a82
     -
     -
     -
     -
     - +0.640
     -
     - +0.640
   * - release 1.3, metal-only (so-9)
     - 3871a8488ee6
     -
     -
     -
     -
     -
     -
     - +0.640

The floorplan's figure has no wires and no clock tree, and its -0.220 ns
is the step's cells at the slow corner with ideal clocks; placement's
repair sizes them up. The loop closes at every routed stage since run-5,
with about 0.34 to 0.40 ns to spare. so-6's channel trees cut its margin
at the tree stage (+0.110 ns against +0.237 ns) but not once routed. The global-route estimate reads it
within 0.02 ns of zero in every run, and the fitted wire values of run-6
onwards did not change that, because the loop's nets are short and the
estimate's gcell lengths read them high. The ECO revision leaves the
solver untouched, and its loop slack stays within 4 ps of the base's on
the final databases (+0.336 against +0.339 ns in release 1.0, +0.372
against +0.376 ns in release 1.1).

In release 1.2 the floorplan figure reads +0.352 ns instead of -0.220 ns,
because the flow now times with the views that sign-off reads
(``correlation.rst``).
The gated solver clock and the sized tree leave the routed loop at +0.733
ns in so-7, about twice release 1.1's margin.

Release 1.3 keeps the synthesis inputs of release 1.2 at the base and ECO
levels, because the spare cells are placed after synthesis. The loop reads
as in so-7 up to the tree stage, and +0.639 ns against +0.733 ns once
routed. The ECO and the metal-only change leave the solver alone, and both
final databases read +0.640 ns. The metal-only level writes a row only for
its final database.
