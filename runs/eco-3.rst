ECO revision on release 1.2 (eco-3)
===================================

The flag ECO is made again by its script on the base database of release
1.2 (so-7), with its RTL patch applied to the gated RTL, which it fits with
line offsets only. The stage and its rules are those of ``eco-1.rst``.

First attempt (eco-3a)
----------------------

Run eco-3a is the ECO level of the release build's make run (281260d),
in the same clean clone as so-7. The stage changed 87 cells (71 added, 16
removed), every own check passed, the cell count included, and setup read
+0.204 ns at slow. The sign-off failed on one net::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_corr.eco_40/A 0.8 ns (at most 0.7), u_corr._1537_/Y 0.7999 ns (at most 0.7)

``u_corr._1537_`` is a base gate whose net gained the new ``u_corr.eco_40``
as a load. The stage's timing repair reads the base's extraction for every
base net, so it saw this net without the new wire and left its driver
alone; once routed the edge took 0.80 ns. The stage's own limits report
listed both pins, but the stage does not stop on it. The repair now leaves
the extraction of every base net that the ECO touched out, so that those
nets take the placement estimate like the new ones (7a32dc1)::

    base nets estimated again for the repair: 59 of 116 touched

Release ECO (eco-3)
-------------------

Run eco-3 made the ECO level again at 7a32dc1 with ``make eco-signoff
SIGNOFF_FLAGS=--record`` in a clean clone, into which the base's build
folder of so-7 was copied. The base's stages were not run again: the
content hashes of their inputs were unchanged, since 7a32dc1 touches only
``flow/eco.tcl``, which no base stage reads. Everything from the patched
copy on was built in that clone.

The stage, with the touched nets estimated again::

    base nets estimated again for the repair: 59 of 116 touched
    timing repair: 15 cells added or resized
    new cells: 56, of which registers: 8; removed: 16; nets rerouted: 133
    router violations: 0
    slow  setup WNS   0.204 ns, TNS     0.000 ns, hold WNS   0.039 ns
    fast  setup WNS   2.562 ns, TNS     0.000 ns, hold WNS   0.022 ns

``u_corr._1537_/Y`` now reads 0.42 ns at slow on the stage's extraction.
The sign-off and every own check passed::

    SIGNOFF PASS rangpur_pfb_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS eco_count: 88 cells changed (added 71, removed 16, moved 1, resized 1), limit 150
    make signoff PASS: SIGNOFF PASS, and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-2 (release 1.1)
     - eco-3
   * - setup at slow / hold at fast, sign-off
     - +0.275 / +0.053 ns
     - +0.204 / +0.022 ns
   * - power on the workload
     - 115.01 mW
     - 92.13 mW
   * - cells changed (limit 150)
     - 86
     - 88
   * - register skew, slow / typ / fast
     - 0.434 / 0.322 / 0.232 ns
     - 0.249 / 0.181 / 0.141 ns
   * - macro leads at fast; largest at slow
     - 0.216 to 0.258 ns; 0.583 ns
     - 0.231 to 0.262 ns; 0.600 ns
   * - CORDIC loop
     - +0.372 ns
     - +0.733 ns
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The mutant run lists survivor 13 (``u_input.flag_event`` never reset, a
listed miss of ``make formal-mutants``), 99 and 103 (the base's 100 and
104, covered there by proofs) and a new control survivor, 109 in
``pfb_jones.sv`` (the value after ``if (multiply_stage[1])`` inverted, in
the logic of ``u_jones.jon_first``), for which no proof or test was
written. The hand-off views of both revisions were built by ``make
handoff`` in the same clone.
