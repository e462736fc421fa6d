Post-route repair
=================

Route-1 met setup at global route (-0.031 ns after the antenna diodes) and
missed it by 2.16 ns once extracted. We looked for the cause in the
parasitics before adding a repair stage after detailed routing, and tried
that stage on the route-1 database (runs rep-1 to rep-3, commit 697df15
with the working scripts of the next commit).

Estimates against extraction
----------------------------

Sign-off extracts with the kit's rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``), sets the cut
resistances of the technology LEF (20 ohm a cut; the platform's RC script
sets 2) and scales capacitance by 1.12 at the slow corner and 0.88 at the
fast one. The flow now extracts the same way (``extract_corners``), and on
route-1 its SPEF equals sign-off's net for net (capacitance ratio 1.00).

Against that extraction, the global-route estimate of route-1 read:

.. list-table::
   :header-rows: 1

   * - Estimated net capacitance
     - Nets
     - Extracted over estimated, median
     - 90th percentile
   * - under 0.02 pF
     - 21,984
     - 0.71
     - 0.98
   * - 0.04 to 0.06 pF
     - 929
     - 0.94
     - 1.45
   * - 0.08 to 0.10 pF
     - 186
     - 1.28
     - 1.97
   * - 0.16 to 0.18 pF
     - 65
     - 1.52
     - 2.04

Long nets read up to twice their estimate, which is where the Jones address
and FFT paths lost their slack (``u_jones._1136_/Y``, 0.086 pF estimated,
0.170 pF extracted). We tried raising the slow corner's wire capacitance by
1.4 for the estimates. At placement it turned +0.096 ns into -0.371 ns and
the global-route trial into -7.19 ns, because the short nets, most of the
design, then read high. We dropped it and left the long nets to the repair
on extracted parasitics.

The clock tree's placement estimates were further off. Extracted at the
fast corner, the trunk had 0.34 of its estimated resistance and 0.65 of its
capacitance, the macro branches 0.40 and 0.79, and the leaf nets 1.18 and
0.88. The clock report on the routed route-1 layout found the macro lead at
the fast corner 0.127 ns for the FFT pair and 0.167 ns for the Jones Y pair,
against the 0.26 to 0.28 ns that the tree stage had measured. The clock
wires are now estimated at 0.4 of the platform's resistance and 0.75 of its
capacitance. The tree stage then chose four buffers for the FFT and Jones Y
branches where it had chosen eight.

Repair stage
------------

The stage reads the routed database and the routing stage's extraction,
repairs slew and capacitance, setup and hold, legalizes, and routes again.

.. list-table::
   :header-rows: 1

   * - Try
     - Routing after the repair
     - Outcome
   * - rep-1
     - wires of the changed nets removed, incremental route
     - the detailed router stopped on DRT-1010 (a non-orthogonal wire)
       at macro pins and ports
   * - rep-2
     - as rep-1, and the nets of every macro pin and port
     - 393,504 violations after the first pass, 392,038 after the second;
       stopped
   * - rep-3
     - every signal wire removed, full route from the global routes
     - 0 violations, no antenna; setup -1.642 ns, TNS -107 ns, hold
       +0.016 ns, CORDIC loop -0.324 ns
   * - rep-4
     - as rep-1, with the routing stage's extraction read back instead of
       extracting in the same session
     - 1,751 nets routed again, 0 violations, no antenna; setup -0.016 ns,
       TNS -0.031 ns (two endpoints), hold +0.034 ns slow and +0.019 ns
       fast, CORDIC loop +0.337 ns

The resizer itself did its part in every try. On route-1's extraction it
took setup from -2.161 ns to +0.053 ns by resizing 30 cells, and hold from
-0.138 ns to +0.020 ns with 53 buffers.

The routing failures of rep-1 and rep-2 had one cause. Those tries
extracted in the same session before routing, and extraction drops the
router's patches from the database, so the router found its own wires
broken. A plain detailed route of the unchanged route-1 database started
from 21 violations, and one with the wires of 3,096 macro and port nets
removed from 1,133, converging in both cases. Rep-3 routed cleanly but threw
away the routing that the repair had judged: the new routes put 0.371 pF
behind a ``capture_y`` flop of the Jones stage and moved the clock arrivals
by up to 0.5 ns, and setup was worse than before. The stage now reads the
routing stage's SPEF files and routes only the changed nets again.

Rep-4 is the stage as committed, with a setup margin of 0.05 ns. Routing
the changed nets again cost up to 0.07 ns, so the two endpoints of
``u_corr.operand_c0`` ended 16 ps short, and the margin is now 0.15 ns.

.. code-block:: text

   routed, extracted:
     slow  setup WNS  -2.161 ns, TNS   -25.134 ns, hold WNS  -0.133 ns
     fast  setup WNS   2.676 ns, TNS     0.000 ns, hold WNS  -0.109 ns
   instances changed or added: 354, removed: 0, nets rerouted: 1751
   router violations: 0
   antenna repair rounds: 2
   nets over the antenna ratio: 0
   repaired, extracted:
     slow  setup WNS  -0.016 ns, TNS    -0.031 ns, hold WNS   0.034 ns
     fast  setup WNS   2.680 ns, TNS     0.000 ns, hold WNS   0.019 ns

Not checked on the rep runs: sign-off itself, the clock report and the
scan shift. They were judged on the next full run.
