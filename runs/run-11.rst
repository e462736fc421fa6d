Run 11: the metal-only layout stage on a real ECO database
==========================================================

Run-10 left the metal-only revision unrouted: on 10b's ECO database the
route of the changed nets kept 6 shorts for 50 iterations, each where a
held base wire on Metal2 ran over a spare's pin, and Metal2 keep-outs in
the base stopped the base's own detailed route from converging (10d). This
run changes only the mapping and the layout stage, and tries each step on
10b's ECO database (release 1.2's tree), read by the layout stage of the
commit named, at 4 threads. The stage's sessions were run by hand with the
stage's environment (``METAL_STEP``, ``METAL_START``, ``METAL_PATCH``) into
scratch folders; ``METAL_ROUTE_ITERATIONS`` was set to 20 or 30.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Router
     - Own electrical check (slow)
     - Setup / hold at slow
   * - 11a
     - run-10's mapping, router with ``-min_access_points 12``
     - 2 markers after 20 iterations (5 after 62 with the default), both
       at ``spare_corr_9_inv_1_0/Y`` under a reset-tree wire
     - not run
     -
   * - 11b
     - mapping leaves out spares whose pins to join have no Metal2 crossing
       that a via reaches past other nets' Metal2 and Metal3 (98 of 2,036
       pins; 65 once the spare's own ties are not counted, since the stage
       prunes them)
     - 0 markers
     - fails: 1.209 ns on ``flag_event`` (a new load 704 um from the net's
       pins) and ``metal_net_12`` (an ``o21ai_1`` driving 415 um)
     - +0.146 / +0.021 ns
   * - 11c
     - spare buffers and multiplexers with a tied select as repeaters, each
       halving the longest run, wherever they stand
     - 0 markers
     - fails: 0.988 ns on ``metal_net_12`` (the ``o21ai_1`` now drives 337
       um to a repeater)
     - -0.681 / +0.021 ns (the repeater lies off the way)
   * - 11d
     - runs beyond the reach weigh four times in the placement of mapped
       cells; a weak gate hands its run to a repeater
     - 0 markers
     - fails: 0.815 ns on ``metal_net_12``
     - -0.566 / +0.021 ns
   * - 11e (722a6fc)
     - a repeater must lie within a fifth of the run off the way; two
       inverting spares of one group in series serve as a repeater
     - 0 markers
     - passes: worst 0.649 ns, capacitance 0.140 pF, fanout 8
     - +0.159 / +0.021 ns (the base's own +0.159)

11e's stage passes every own check: no cell added, removed, moved or
resized; 75 changed nets connected; only Metal1, Metal2, Metal3, Via1 and
Via2 differ; no held wire changed; no antenna over its ratio. Its mapping
uses 20 logic cells and 4 flops as in run-10, with repeaters on
``metal_net_12`` (two ``nand2_1`` pairs), ``metal_net_3`` (a ``nand2_1``
and ``o21ai_1`` pair and a ``mux2_1``) and one ``buf_2``: ``buf_2`` 2,
``inv_1`` 6, ``mux2_1`` 4, ``nand2_1`` 10, ``nor2_1`` 2, ``o21ai_1`` 5,
``sdfrbpq_1`` 4, 0 cells added, proved against the metal synthesis on
29,952 patterns with each trial mapping.

What it showed
--------------

* The router takes access points per cell master, blind to held wires.
  More points a pin let it find the free ones; the listing makes sure one
  exists.
* The spares near ``u_corr.stage0_valid_reg`` offer no buffer or
  multiplexer that a via can reach, and the veto's gate must be fed from
  the correlator's sequencer 330 um away. Inverting pairs, which every
  group has, carry that run within the slew limit and without a detour.
* 11c and 11d lost 0.7 ns of setup on the correlator's valid path through
  repeaters off the way: a repeater's detour counts as much as its slew.

None of these steps was signed off; 10b's ECO has release 1.2's tree. The
layout stage of 722a6fc is the one that release 1.3's builds run.
