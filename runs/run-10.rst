Run 10: spare cells in the base
===============================

Release 1.3 places 86 groups of spare cells after global placement
(specification, Spare cells) and makes the flag ECO and a metal-only
revision on them. The first builds with spares were made in clean clones
of main at 8 threads, the synthesis and floorplan taken from release 1.2's
identical stages by content hash.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Change
     - Result
   * - 10a
     - 9c4d325
     - spares with their reset pins on a ``tiehi``, release 1.2's tree
     - placement utilization 51.1% (50.8% without spares), setup +0.094 ns
       and global-route trial -0.510 ns, both as in release 1.2; routed; the
       first post-route round stopped on DRT-1231 (no access point on
       ``u_jones.JONES_Y0.u_macro/A_BM[16]``, a net the round had not
       touched); the same round with the retry of 7c88005 routed that
       net again and went on
   * - 10b
     - af8113a, post-route rounds at 7c88005
     - spare flops on their domain's reset tree (trees built after the
       spares), release 1.2's tree
     - routed and finished: setup +0.159 ns, hold +0.021 ns after the
       second post-route round; the clock report on the final database
       fails the Jones X pair at slow (0.619 ns against 0.6), every other
       item passes (skew 0.292 / 0.191 / 0.118 ns)
   * - 10c
     - ad13b81
     - 10b's placement with the macro rows judged on a global route in the
       tree stage
     - global route stopped on 14 gcells of overflow inside the FIR_D1
       macro: a split buffer above the macro drove a stray leaf below it
   * - 10d
     - 4a37a85
     - 10c with split groups kept within a channel or the open core
     - tree stage margins 0.022 to 0.039 ns on its global route; global
       route without overflow, setup +0.008 ns and hold +0.037 ns after
       the stage's repair; with the 615 Metal2 keep-outs above spare outputs
       (f44b899) detailed routing converged slowly: 21,178, 6,673, 6,422,
       2,363 and 2,197 markers after iterations 0 to 4, 50 minutes in;
       stopped
   * - 10e
     - 4a37a85, keep-outs removed
     - 10d's global-route database with the keep-outs deleted, detailed
       route only
     - 18,673, 4,500, 3,965, 36 and 0 markers after iterations 0 to 4; the
       keep-outs were taken out of the flow again. Routed and extracted,
       before the post-route rounds: router 0, setup +0.138 ns, hold
       -0.053 ns (the rounds repair hold); the own clock report on this
       database passes every item at slow and fast
   * - 10b ECO
     - 4a37a85 and later
     - the flag ECO on 10b
     - first try stopped on RSZ-3006 (the resizer cannot buffer a reset leaf
       with a ``dont_touch`` spare flop on it); with the spare flops freed
       during the ECO's repairs: 56 new cells (8 registers), 16 removed,
       14 repair cells, router 0, the stage's electrical check passes
       (widest fanout 8), loop +0.669 ns, utilization 52.5%
   * - 10b metal
     - 4a37a85 and later
     - the metal-only revision on 10b's ECO
     - the mapping first failed its own check on 9 registers (ABC dropped
       inversions for trial kinds without an inverter); with each trial
       proved: 20 logic cells and 4 flops on spares, none added. The layout
       stage first stopped on ODB-0370 (spares ``dont_touch``); freed, its
       route kept 6 shorts for 50 iterations, each where a base wire on
       Metal2 ran over a spare output pin. The run was stopped; 10d's base
       holds Metal2 clear above the spare outputs.

Sign-off of 10b's base
----------------------

``signoff run signoff/rangpur_pfb.toml`` on 10b's final database: 28 checks
pass, DRC 0, LVS 12 of 12, equiv 6 of 6, crossings 9 of 9, power 92.36 mW,
setup +0.159 ns, hold +0.021 ns, IR 0.27%. ``record`` fails on one figure:

::

    fail excepted_endpoints: 1928, recorded as 1858 (within 0.02)

The spare flops' scan paths are the added exceptions. The own clock report
on the same database fails only the Jones X lead at slow:

::

    FAIL macro offset JONES_X0                 -0.619 ns   limit -0.6 to -0.0 ns from the mean

On 10e's routed database, with the tree change and the split fix, every
pair passes at slow and fast before the post-route rounds:

.. list-table::
   :header-rows: 1

   * - Pair
     - Slow lead (ns)
     - Fast lead (ns)
     - Margin (ns)
   * - COR_C
     - 0.531
     - 0.231
     - 0.031
   * - FFT_D
     - 0.520
     - 0.213
     - 0.013
   * - FIR_D
     - 0.592
     - 0.245
     - 0.008
   * - JONES_X
     - 0.508
     - 0.218
     - 0.018
   * - JONES_Y
     - 0.547
     - 0.237
     - 0.037

Skew 0.310 ns at slow and 0.140 ns at fast, insertion 2.395 and 1.047 ns,
clock pins 121 and 46 ps. The FIR pair at slow and the FFT pair at fast
are thin and not yet centred.

This is the case that the tree change of ad13b81 addresses: on release
1.2's placement, with the change, Jones X routed at 0.562 ns at slow and
0.244 ns at fast (margin 0.038 ns), and every pair passed.

Not run: the sign-off of 10b's ECO, and any level of 10d or 10e past
detailed routing. A metal-only change still has no way into a spare output
that the base's Metal2 runs over (10b metal); the next step is to choose
spares whose output can be reached, or to route into them with the base's
Metal2 and Metal3 wires on that pin's track freed, in the mapping or the
layout stage.
