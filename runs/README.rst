Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) in the functional mode, with scan flops, 5% derates and
0.2 ns of setup uncertainty, from the flow's own timing at the stage named.
Hold before the tree is read with ideal clocks. Area is the standard-cell
area of the stage without the macros (0.741 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-1
     - 1be5a31
     - synthesis, three taps
     -
     -
     -
     -
     -
     - 0.723
     - `trial-synthesis.rst`
   * - place-1
     - 61ccbb6
     - placement, global-route trial
     - -0.573 (-1.578 at the trial)
     - -9.81 (-154.7 at the trial)
     - -0.715
     - 0
     -
     - 0.864
     - `trial-placement.rst`
   * - place-2
     - 5a719b3
     - placement, global-route trial
     - +0.067 (-1.883 at the trial)
     - 0 (-81.3 at the trial)
     - -0.714
     - 0
     -
     - 0.857
     - `trial-placement.rst`
   * - cts-1
     - 12a934b
     - scan stitching and clock tree, placement parasitics
     - +0.043
     - 0
     - +0.031 (slow and fast)
     -
     -
     -
     - `clock-tree.rst`
   * - route-1
     - 12a934b, 814841b
     - detailed route, fill, GDS; own extraction
     - -1.359
     - -3.78
     - -0.169
     - 0
     - 0 (router)
     -
     - `first-route.rst`
   * - so-1
     - 12a934b, 814841b
     - sign-off subset on the routed layout
     - -2.081
     -
     - -0.105
     -
     - not run
     - 0.931
     - `signoff-1.rst`
   * - so-2
     - 12a934b, 814841b
     - sign-off checks that so-1 left out, on the route-1 layout
     -
     -
     -
     -
     - 0 (drc)
     -
     - `signoff-2.rst`
   * - rep-1 to rep-4
     - 697df15
     - post-route repair tries on the route-1 database
     - -0.016 (rep-4)
     - -0.031
     - +0.019
     - 0
     - 0 (router)
     -
     - `post-route-repair.rst`
   * - run-5
     - 9e38d40
     - new synthesis, tree, route; one repair round without buffering
     - -1.976 (-2.367 routed)
     - -3.89 (-109.5 routed)
     - +0.021 (fast)
     - 0
     - 0 (router)
     - 0.928
     - `signoff-3.rst`
   * - so-3
     - 9e38d40
     - every sign-off check, both modes, every corner, on run-5
     - -1.801
     -
     - +0.040
     -
     - 0 (drc)
     - 0.928
     - `signoff-3.rst`
   * - so-4
     - 5113326
     - repair round with buffering on run-5; every sign-off check and make
       signoff's own checks
     - -0.378 (-0.498 flow)
     - -0.674
     - +0.039
     - 0
     - 0 (drc)
     - 0.929
     - `signoff-4.rst`
   * - run-6
     - e73097c
     - fitted wire estimates, macro pin buffers; detailed route; correlator
       placement trials
     - -0.438 routed (-0.065 at global route)
     - -1.559
     - +0.009 (fast)
     - 0
     - 0 (router)
     -
     - `run-6.rst`
   * - run-7
     - 29a3db9
     - read registers at the source, blocked backside gaps; first repair
       round
     - +0.048
     - 0
     - +0.013 (fast)
     - 0
     - 0 (router)
     -
     - `run-7.rst`
   * - so-5
     - clone of f307090 pulled to 3457656
     - release build of the base revision in a clean clone, make signoff
       with every sign-off check and own check
     - +0.325 (sign-off)
     - 0
     - +0.030
     - 0
     - 0 (drc)
     - 0.944
     - `signoff-5.rst`
   * - eco-1
     - 8f939f7
     - ECO revision on the so-5 database, make signoff of the ECO level
     - +0.314 (sign-off)
     - 0
     - +0.030
     - 0
     - 0 (drc)
     - 0.945
     - `eco-1.rst`
   * - run-8a
     - working copy after 528ce86
     - tree per macro channel, whole-buffer macro rows; routed, own clock
       report (skew 0.434 ns at slow)
     - -0.155
     - -0.155
     - -0.011
     - 0
     - 0 (router)
     -
     - `run-8.rst`
   * - run-8b
     - working copy before 3c53a42
     - macro rows by margin, chained rebuffer cells removed; both repair
       rounds (skew 0.414 ns at slow after the first)
     - +0.150
     - 0
     - +0.021 (fast)
     - 0
     - 0 (router)
     -
     - `run-8.rst`
   * - so-6
     - a794118
     - release build of the base revision: one make signoff in a clean
       clone, every sign-off check and own check
     - +0.275 (sign-off)
     - 0
     - +0.053
     - 0
     - 0 (drc)
     - 0.946
     - `signoff-6.rst`
   * - eco-2
     - a794118
     - ECO revision on the so-6 database, in the same make signoff
     - +0.275 (sign-off)
     - 0
     - +0.053
     - 0
     - 0 (drc)
     - 0.947
     - `eco-2.rst`
   * - run-9b
     - 88c5935 with 5fe92f4's sizing (trial)
     - sized tree on release 1.1's netlist, routed through the post-route
       rounds
     - +0.141 (7_1, release 1.1's flow libraries)
     - 0
     - +0.022
     - 0
     - 0 (router)
     -
     - `run-9.rst`
   * - run-9d
     - 5fe92f4 (trial)
     - gated netlist, tree with gate roots; power estimate 92.77 mW
     - +0.106 (5_cts)
     - 0
     - +0.035
     -
     -
     -
     - `run-9.rst`
   * - so-7a
     - aab14c9
     - first build of release 1.2: one make signoff in a clean clone;
       sign-off failed on one clock pin's slew, the clock report on the same
       pin and a Jones X lead, the floorplan check on an ECO reserve; the ECO
       stage changed 231 cells
     - +0.139 (sign-off)
     - 0
     - +0.025
     - 0
     - 0 (drc)
     - 0.944
     - `signoff-7.rst`
   * - so-7
     - 281260d
     - release build of the base revision: one make signoff in a clean
       clone, every sign-off check and own check; power 92.07 mW
     - +0.204 (sign-off)
     - 0
     - +0.022
     - 0
     - 0 (drc)
     - 0.941
     - `signoff-7.rst`
   * - eco-3a
     - 281260d
     - ECO revision on the so-7 database, in the same make signoff; sign-off
       failed on one net over the 0.70 ns data slew limit
     - +0.204 (flow)
     - 0
     - +0.022
     - 0
     -
     -
     - `eco-3.rst`
   * - eco-3
     - 7a32dc1
     - ECO revision made again on the so-7 database with the ECO stage's
       parasitics fixed
     - +0.204 (sign-off)
     - 0
     - +0.022
     - 0
     - 0 (drc)
     - 0.942
     - `eco-3.rst`
   * - 10b
     - af8113a
     - base with spares and release 1.2's tree, routed and signed off but for
       ``record``; own clock report fails the Jones X lead at slow (0.619 ns)
     - +0.159 (sign-off)
     - 0
     - +0.021
     - 0
     - 0 (drc)
     - 0.950
     - `run-10.rst`
   * - 10d
     - 4a37a85
     - base with spares, macro rows judged on a global route, Metal2 clear
       above spare outputs; global route, then a detailed route that did not
       converge (2,197 markers after iteration 4), stopped
     - +0.008 (flow, after repair)
     - 0
     - +0.037
     - 0
     -
     -
     - `run-10.rst`
   * - 10e
     - 4a37a85
     - 10d's global route without the keep-outs, detailed route; every item
       of the own clock report passes at slow and fast
     - +0.138 (flow, routed)
     - 0
     - -0.053 (before the post-route rounds)
     - 0
     - 0 (router)
     -
     - `run-10.rst`
   * - 11e
     - 722a6fc
     - metal-only layout stage on 10b's ECO database: spares with reachable
       pins, repeaters on the long new loads; every own check of the stage
       passes (worst slew on changed nets 0.649 ns)
     - +0.159 (flow)
     - 0
     - +0.021
     - 0
     - 0 (router)
     -
     - `run-11.rst`
   * - so-8
     - 2fcca2c
     - release 1.3's record run, base: SIGNOFF PASS (29 checks), every own
       check passes, power 92.38 mW
     - +0.164 (sign-off)
     - 0
     - +0.021
     - 0
     - 0 (drc)
     - 0.950
     - `signoff-8.rst`
   * - so-8 ECO
     - 2fcca2c
     - flag ECO on so-8's base, 87 cells: SIGNOFF PASS (30 checks), every own
       check passes
     - +0.122 (sign-off)
     - 0
     - +0.019
     - 0
     - 0 (drc)
     - 0.951
     - `signoff-8.rst`
   * - so-8 metal
     - f56d1a7
     - metal-only revision on so-8's ECO: SIGNOFF PASS (30 checks), own
       floorplan check failed on the spares' dont_touch (fixed in 64cc1e6)
     - +0.122 (sign-off)
     - 0
     - +0.019
     - 0
     - 0 (drc)
     - 0.951
     - `signoff-8.rst`
   * - so-9
     - 69fbe3d
     - release 1.3's release run, base: SIGNOFF PASS (30 checks, record
       included), every own check passes
     - +0.164 (sign-off)
     - 0
     - +0.021
     - 0
     - 0 (drc)
     - 0.950
     - `signoff-9.rst`
   * - so-9 ECO
     - 69fbe3d
     - flag ECO on so-9's base, 87 cells: SIGNOFF PASS (31 checks), every own
       check passes
     - +0.122 (sign-off)
     - 0
     - +0.019
     - 0
     - 0 (drc)
     - 0.951
     - `signoff-9.rst`
   * - so-9 metal
     - 69fbe3d
     - metal-only revision on so-9's ECO: SIGNOFF PASS (31 checks), every
       own check passes
     - +0.122 (sign-off)
     - 0
     - +0.019
     - 0
     - 0 (drc)
     - 0.951
     - `signoff-9.rst`

The CORDIC loop's worst slack at every stage of a run is in
``loop_slack.tsv``, into which ``make loop-table`` copies the rows that
each build writes under its own folder, and ``cordic-loop.rst``
gives it by run for every revision. The table holds the runs up to
release 1.2 (so-7 and eco-3) and release 1.3's release run so-9 at all
three levels. The build folders of release 1.3's development runs (run-10,
run-11) and of its record run so-8 no longer exist, so their rows were
never copied. The final loop slack of 10b's ECO and of so-8's three
levels is in their records (``run-10.rst``, ``signoff-8.rst``), and so-8's
equals so-9's at every level. run-11 recorded none. The wire estimates are fitted in
``wire-estimates.rst``. The mutant runs on the RTL bench
are in ``mutants.rst``. The flow's timing is compared with the sign-off's
on one database in ``correlation.rst``.
