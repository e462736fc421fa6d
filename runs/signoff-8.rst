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

The metal-only level was then made by ``make metal-signoff
SIGNOFF_FLAGS=--record`` in the same clone on the same base and ECO builds.
Each attempt below stopped on a fault of the layout stage, fixed in the
next commit:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped on
     - Fix
   * - e7e3363
     - the route step: the kept wire of ``u_corr.eco_net_39``, whose new
       load hangs on a net that reaches its old load through Metal4, had no
       Metal2 or Metal3 segment with room for a 1.6 um window
     - 52da2f1: a branch may start on a Via3 whose Metal3 stub was pruned
   * - 52da2f1
     - the stage's layers check on Metal4: the pruning had split a Metal4
       segment at a Via1 below it into two rectangles covering the same metal
     - 0a32f4c: a segment is split only at vias on its own layer, never
       above the plan
   * - 0a32f4c
     - sign-off ``routing`` (13 markers) and ``lvs`` (5 shorts), with the
       stage's router at 0: the wire path iterator skips RECT patches, so the
       router never saw the held nets' 116,693 patches; two of the markers
       were bare Via3 pads under the Metal3 minimum area
     - 1fdeb8c: patches held from the DEF; a Via3 that the pruning bares
       keeps 0.62 um of its Metal3 segment
   * - 1fdeb8c
     - the route step again (the kept stub left no bare Via3), and, tried in
       a scratch folder, the stage's antenna check with the branch at the
       far Via3, where the wire reaches its driver only through Metal4
     - 1443341: a branch starts where the kept wire reaches its driver below
       Metal4, with a window narrowed to 0.72 um if need be
   * - 1443341, with the bench trial of d24c586
     - sign-off ``routing``, 1 marker: a Metal2 notch within
       ``u_corr.eco_net_39`` between the branch's jog and a Via2 pad inside
       the narrowed window
     - 6a5b112: a patch as wide as a via pad over a narrowed window
   * - f56d1a7
     - the own floorplan check (below)
     - 64cc1e6

::

    PASS router: 0 violations
    PASS cells: 0 added, 0 removed, 0 moved, 0 resized
    PASS connected: 77 changed nets, 0 without wire, 0 open
    PASS layers: layers changed outside Metal1, Metal2, Metal3, Via1, Via2: 0
    PASS held_wires: other nets with changed wiring: 0
    PASS electrical: worst on the changed nets: slew 0.646 (limit 0.7), capacitance 0.139 (limit 0.3), fanout 8 (limit 8); 0 over
    PASS antennas: changed nets over the antenna ratio: 0
    signoff-run   passed  2305 s  SIGNOFF PASS rangpur_pfb_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL spares   spare_corr_0: spare_corr_0_inv_1_0 is not dont_touch; ...

The mapping used 20 logic cells, 4 flops and 6 repeaters (``inv_1`` 7,
``nand2_1`` 9, ``o21ai_1`` 5, ``mux2_1`` 5, ``nor2_1`` 2, ``buf_2`` 2,
``sdfrbpq_1`` 4), 93 pins reconnected, 30 new nets, longest new wire 278
um. The stage rerouted 68 nets and kept 9 with their wires, 6 of them with
a branch. Setup +0.122 ns and hold +0.019 ns, as at the ECO level; frozen
13 of 13 (base layers, ports, pins, pin order, outline, Metal4 to
TopMetal2 and Via3 to TopVia2 with 0 changes).

Every own check passed but the floorplan check, whose ``spares`` item found
no spare dont_touch: the stage's final database is read from DEF, which
carries no dont_touch. 64cc1e6 lists the flags in the patch step and sets
them again in the finish; on this layout the check then passes 13 of 13.
No recorded figure reads the flag, so the recorded figures of f56d1a7 stand
for 64cc1e6.

``make handoff`` and ``make signoff-self-tests`` are not part of ``make
signoff``; they ran afterwards on the same build folder. The hand-off wrote
11 views for each level. The self-tests at 64cc1e6 failed the metal-only
stage's connected and cells cases, whose folders lacked the patch step's
new dont_touch list, so the finish stopped before it judged the bad
input; 9fc518e copies the list, and both cases then fail on their bad
inputs. ``make signoff-self-tests`` at 9fc518e then passed 12 of 12 steps.

The release run without ``--record`` was started at 64cc1e6 and stopped
in the base's post-route repair, before any level was judged.

