Sign-off 9: release 1.3, release run
====================================

This is release 1.3's release run: one ``make signoff`` without
``--record`` in a fresh clone of main at 69fbe3d, with the locked files
beside the clone and the build folder outside it, eight threads for the
flow and four for the checks. Nothing in the clone changed while it ran.
All three levels were built from synthesis in this one run, and ``record``
compared each with the figures that so-8 recorded in ``signoff.csv``.

The machine was slower than so-8's: the base flow took 129 minutes to the
GDS (placement 515 s, tree 654 s, global route 844 s, detailed route
2,790 s, post-route rounds 976 and 1,625 s) against 62 minutes, and the
whole run 4 h 14 min. Each figure in the table below equals so-8's, and
``record`` found every recorded figure within its bound at each level.

::

    signoff-run   passed  4056 s  SIGNOFF PASS rangpur_pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-run   passed  3929 s  SIGNOFF PASS rangpur_pfb_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff-run   passed  3683 s  SIGNOFF PASS rangpur_pfb_metal: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s      (each level)
    PASS eco_count: 87 cells changed (added 70, removed 16, moved 1, resized 1), limit 150

Every own check passed at every level: scan shift, four-state RTL and
final netlist, clock report at every corner, floorplan check (13 items
with the spares' count, spread and reach, ``dont_touch`` included at the
metal-only level), TopMetal2, CORDIC loop and gate check, with the cell
count at the ECO level and the seven checks of the metal-only stage.
``make signoff`` ended with ``make signoff PASS: SIGNOFF PASS, and every
own check passed`` for each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ECO
     - metal-only
   * - setup at slow (sign-off)
     - +0.164 ns
     - +0.122 ns
     - +0.122 ns
   * - hold, worst
     - +0.021 ns
     - +0.019 ns
     - +0.019 ns
   * - power on the workload
     - 92.38 mW
     - 92.44 mW
     - 92.45 mW
   * - skew (own report, slow / typ / fast)
     - 0.332 / 0.222 / 0.138 ns
     - 0.331 / 0.222 / 0.138 ns
     - 0.334 / 0.224 / 0.139 ns
   * - macro leads at slow, least to most
     - 0.507 (Jones Y) to 0.585 ns (FIR)
     - the same
     - the same
   * - macro leads at fast
     - 0.221 (FFT) to 0.246 ns (correlator)
     - the same
     - the same
   * - CORDIC loop
     - +0.639 ns
     - +0.640 ns
     - +0.640 ns
   * - utilization (own check, at most 52.5%)
     - 52.4%
     - 52.5%
     - 52.5%

The metal-only stage mapped the change onto the same spares as so-8
(``inv_1`` 7, ``nand2_1`` 9, ``o21ai_1`` 5, ``mux2_1`` 5, ``nor2_1`` 2,
``buf_2`` 2, ``sdfrbpq_1`` 4; 93 pins reconnected, 30 new nets, longest
new wire 278 um), and its own checks read:

::

    PASS router: 0 violations
    PASS cells: 0 added, 0 removed, 0 moved, 0 resized
    PASS connected: 77 changed nets, 0 without wire, 0 open
    PASS layers: layers changed outside Metal1, Metal2, Metal3, Via1, Via2: 0
    PASS held_wires: other nets with changed wiring: 0
    PASS electrical: worst on the changed nets: slew 0.646 (limit 0.7), capacitance 0.139 (limit 0.3), fanout 8 (limit 8); 0 over
    PASS antennas: changed nets over the antenna ratio: 0

The floorplan check's ``spares`` item, which failed at the metal-only
level in so-8 before 64cc1e6, passed here in a whole run.

``make handoff`` and ``make signoff-self-tests``, which are not part of
``make signoff``, ran afterwards on the same build folder at 69fbe3d. The
hand-off wrote 11 views for each of the three levels, and the self-tests
passed 12 of 12 steps, every own check failing on its bad input
(``signoff-self-tests: 0 of 12 failed``).
