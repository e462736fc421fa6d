Sign-off of the release build, base revision (so-6)
===================================================

Run so-6 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
main at commit a794118, run once from synthesis to the ECO level's
sign-off. Nothing in the clone changed while it ran but the files that the
run itself writes. It carries the clock tree of
``run-8.rst`` (a tree per macro channel) and the removal of chained
``rebuffer`` cells. The flow took 3,385 s to the GDS with eight threads,
and the sign-off command 1,953 s, DRC most of it.

Three earlier starts in clean clones were stopped and their builds set
aside. The start at 3c53a42 was stopped in placement, once the trial 8b
had shown the drivers over the fanout limit that 8b39c0d addresses. The start at 8b39c0d
was stopped after routing, on the FIR macros' clock-pin slew of 150.4 ps
at slow that a794118 mends (``run-8.rst``). A start at a794118 without
``SIGNOFF_FLAGS=--record`` was stopped in synthesis and made again with it.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS rangpur_pfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_cycles_per_pair=2 bench_swap_latency_cycles=1914 synth_cells=60006
   die_area_um2=3.3146e+06 core_area_um2=3.2252e+06 cell_area_um2=9.4602e+05
   wire_length_um=2.8872e+06 power_mw=114.95 period_ns=7.1428 setup_slack_ns=0.27506
   hold_slack_ns=0.053075 timed_endpoints=21923 exceptions=20 excepted_endpoints=1868 max_delays_ns=7

``lock`` is not applicable in the clone, which has no locked copy of the
limits beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +0.275 ns at slow (``u_jones.coef_column_reg`` to
       ``coef_rdata[1]``), +2.85 ns typical, +3.19 ns fast; hold +0.053 ns
       at fast, +0.128 ns at slow (``u_fft.ring_step[5]`` to the
       ``FFT_D64`` address); shift mode setup +4.19 ns at slow
   * - electrical
     - 19 of 19: no pin over slew, capacitance or fanout at any corner
       (widest fanout 8, at ``clkbuf_0_clknet_mouth_3``)
   * - clocks
     - port skew 0.145 ns at slow (0.5), clock-pin slew 31.9 ps at typical
       (150)
   * - drc, lvs, routing, antenna
     - 0 markers of 862 KLayout rules; LVS 12 of 12; 0 opens and shorts of
       73,541 nets; no net over an antenna rule
   * - power, ir
     - 114.9 mW on the workload at typical (clock 28.6 mW); drop 0.31%
       (3.74 mV) on VDD, 0.30% on VSS
   * - placement
     - 52.3% utilization, legal, 73,131 placed cells
   * - function
     - bench 15 of 15, gatesim 22 of 22, coverage 99.16% lines and 99.09%
       branches, mutants 30 of 30 and 17 of 20 (survivors 99, 103 and 108,
       as in ``mutants.rst``)
   * - logic
     - equiv 6 of 6, rtl 7 of 7 (4,334 of 4,732 next states proved, the rest
       on random runs), crossings 9 of 9

Compared with so-5, setup went from +0.325 to +0.275 ns and hold from
+0.030 to +0.053 ns, the cell area from 0.944 to 0.946 mm2 and the power
from 113.6 to 114.9 mW. The sign-off figures are in ``signoff.csv``.

Own checks
----------

.. code-block:: text

   gds                      passed    3385 s
   signoff-run              passed    1953 s  SIGNOFF PASS rangpur_pfb: 28 passed; ...
   scan-shift-final         passed      47 s
   four-state-rtl           passed       1 s
   four-state-final         passed      23 s
   clock-report-final       passed      98 s
   check-floorplan-final    passed      14 s
   check-topmetal2          passed       3 s
   loop-slack-final         passed      22 s
   make signoff PASS: SIGNOFF PASS, and every own check passed

The clock report passes every item at every corner:

.. list-table::
   :header-rows: 1

   * - Item
     - Slow
     - Typical
     - Fast
     - Limit
   * - skew between ``clk`` registers
     - 0.435 ns
     - 0.324 ns
     - 0.234 ns
     - 0.6 ns
   * - insertion delay, ``clk`` (latest sink)
     - 2.294 ns
     - 1.539 ns
     - 1.045 ns
     - 3.0 ns
   * - mean register arrival, ``clk``
     - 2.052 ns
     - 1.349 ns
     - 0.908 ns
     -
   * - insertion delay, ``reg_clk``
     - 0.567 ns
     - 0.369 ns
     - 0.238 ns
     - 3.0 ns
   * - macro lead
     - 0.486 to 0.583 ns
     -
     - 0.215 to 0.257 ns
     - at most 0.6 ns; 0.2 to 0.3 ns at fast
   * - clock pin slew
     - 125 ps
     - 82 ps
     - 48 ps
     - 150 ps

The tightest items are the FIR pair's lead at slow (0.583 ns, 17 ps from
its limit) and the correlator pair's lead at fast (0.215 ns, 15 ps from
its limit). The tree has 1,000 clock buffers and 18 levels from the port
to the deepest sink, the widest clock fanout is 8, and every ECO site's
leaf has at most 6 sinks.

The CORDIC loop has +0.376 ns at slow on the final database, and the
final database holds 122 ``rebuffer`` cells, 22 of them in chains of at
most two (so-5: 236, 74 and six).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - tree (placement estimate)
     - +0.046
     - 0
     - +0.030 (fast)
   * - global route, after repair, chain removal and diodes
     - -0.072
     - -0.089
     - +0.030
   * - routed, extracted
     - +0.068
     - 0
     - -0.033 (fast)
   * - first post-route round
     - +0.128
     - 0
     - +0.020 (fast)
   * - second post-route round
     - +0.122
     - 0
     - +0.020 (fast)

The global-route stage removed 52 chained cells. The first post-route
round split three constant FFT nets and added 12 buffers for them (see
``run-8.rst``), and left two drivers whose pin count the antenna diodes
took over eight (6 gates and 11 diodes, 8 gates and 1 diode). The second
round's fanout repair took both, and its report lists no pin over a limit.
