Sign-off 8: release 1.3, record run
===================================

Release 1.3 puts 86 groups of spare cells into the base, makes the flag ECO
again on it, and adds the metal-only revision ``rangpur_pfb_metal``. This
record run is one clean clone of main with the locked files beside it and
its build folder outside the clone, built at eight threads for the flow
and four for the checks.

Base and ECO (so-8, commit 2fcca2c)
-----------------------------------

``make gds`` ran from synthesis at 3b63ca5, whose base stages equal those
of 2fcca2c by content hash, and ``make signoff SIGNOFF_FLAGS=--record`` at
2fcca2c found them up to date. The flow took 62 minutes to the GDS
(placement 298 s, tree 426 s, global route 528 s, detailed route 1,400 s,
post-route rounds 538 and 806 s). The base's checks ran beside the ECO's
layout stage, and the ECO's beside the metal-only stage.

::

    signoff-run   passed  2411 s  SIGNOFF PASS rangpur_pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-run   passed  2641 s  SIGNOFF PASS rangpur_pfb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS eco_count: 87 cells changed (added 70, removed 16, moved 1, resized 1), limit 150

Every own check passed at both levels (scan shift, four-state RTL and final
netlist, clock report, floorplan check, TopMetal2, CORDIC loop, gate check
and, at the ECO level, the cell count). The last post-route round of the
base read setup +0.164 ns and hold +0.021 ns at slow, +0.022 ns at fast,
and the sign-off the same (+0.164189 ns, +0.020965 ns in the shift mode).

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ECO
   * - setup at slow (sign-off)
     - +0.164 ns
     - +0.122 ns
   * - hold, worst / at fast
     - +0.021 / +0.022 ns
     - +0.019 / +0.022 ns
   * - power on the workload
     - 92.38 mW
     - 92.44 mW
   * - skew (own report, slow / typ / fast)
     - 0.332 / 0.222 / 0.138 ns
     - 0.331 / 0.222 / 0.138 ns
   * - macro leads at slow, least to most
     - 0.507 (Jones Y) to 0.585 ns (FIR)
     - the same
   * - macro leads at fast
     - 0.221 (FFT) to 0.246 ns (correlator)
     - the same
   * - CORDIC loop
     - +0.639 ns
     - +0.640 ns
   * - utilization (own check, at most 52.5%)
     - 52.4%
     - 52.5%
   * - IR drop
     - 0.27%
     - 0.27%

The metal-only level of the same ``make signoff`` stopped before its
layout stage: with the metal folder as ``FLOW_OUT``, ``flow.mk``'s
final-stage rules added a missing ``metal.odb`` to the stage's targets
(fixed in e7e3363).

Metal-only level
----------------

The metal-only level's record is in progress at 6a5b112.
