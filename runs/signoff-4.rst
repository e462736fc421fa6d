Sign-off after the buffering repair round (so-4)
================================================

Run so-4 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` on run-5 at
commit 5113326: the flow of run-5 with the post-route repair round that
makes a global-route estimate before it reads the extraction, so that it
can buffer. The flow stages were up to date, so make went straight to
``signoff run`` with every check, in both modes at every corner, and then
to the project's own checks.

Repair round
------------

.. code-block:: text

   routed, extracted:
     slow  setup WNS  -2.367 ns, TNS  -109.472 ns, hold WNS   0.081 ns
     fast  setup WNS   2.706 ns, TNS     0.000 ns, hold WNS   0.004 ns
   instances changed or added: 331, removed: 0, nets rerouted: 949
   router violations: 0
   antenna repair rounds: 2
   nets over the antenna ratio: 0
   repaired, extracted:
     slow  setup WNS  -0.498 ns, TNS    -3.554 ns, hold WNS   0.082 ns
     fast  setup WNS   2.700 ns, TNS     0.000 ns, hold WNS   0.023 ns

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL rangpur_pfb (not signed off): 26 passed; failed: antenna, slack;
   open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_cycles_per_pair=2 bench_swap_latency_cycles=1914 synth_cells=59737
   die_area_um2=3.3146e+06 core_area_um2=3.2252e+06 cell_area_um2=9.286e+05
   wire_length_um=2.9183e+06 power_mw=112.44 period_ns=7.1428 setup_slack_ns=-0.37838
   hold_slack_ns=0.038716 timed_endpoints=21640 exceptions=20 excepted_endpoints=1834

The run took 1656 s, DRC most of it. The figures are recorded in
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - fail
     - setup -0.378 ns at slow, 11 of 10,130 endpoints, TNS -0.674 ns;
       hold positive
   * - electrical
     - open
     - slow: 11 pins over the slew limit, 39 over the capacitance limit;
       ``JONES_X1`` ``A_ADDR[0]`` slew 0.395 ns at fast (macro limit 0.38)
       and 0.483 ns at typical (0.476); ``FFT_D32`` ``B_DOUT[18]`` 65.2 fF at
       fast (64)
   * - antenna
     - fail
     - only on the stale pending row of so-1; no net over the ratio
   * - every other check
     - pass
     - lock, design, size, bench, goals, coverage (99.16% lines, 99.09% branches), mutants (30 of 30, 17 of 20), gatesim (22 of 22), equiv, rtl (397 of 16,902 points on random cycles), structure, crossings, placement (51.8%), macros, grid, routing, drc (0 markers), lvs, parasitics, corners, clocks (skew 0.52 ns, port skew 0.11 ns), sdc, constrained, exceptions, power (112.4 mW), ir (0.28%)

Cause of the remaining misses
-----------------------------

The worst path runs through ten ``rebuffer`` cells in series, which the
repair at global route strung on the side path of
``u_corr.stage1_levels[5]``, and then through two weak gates on long wires
between the correlator's products and its operand registers:

.. code-block:: text

   u_corr.stage1_levels[5]_reg/Q                 0.386    2.335
   rebuffer23024/X ... rebuffer23011/X  10 x buf_1        3.598
   u_corr.u_products._485_/Y  nand3_1  0.122 pF  1.334    5.272
   wire22648/X                buf_8    0.199 pF  0.589    5.861
   ...
   -0.498 slack (flow's extraction), -0.378 ns at sign-off

The design holds 66 ``rebuffer`` cells in such chains after the repair
round, 41 of them already after the global-route stage. We tried removing
them in scratch sessions, none of which is in the flow:

* on the repaired database, in a session with incremental global routing,
  ``remove_buffers`` stopped on GRT-0703 (no routing segment at a pin);
* on the global-route database, after the stage's own repair, it crashed
  (signal 11 in ``grt::GlobalRouter::removeNet``);
* on the global-route database in a fresh session, it ran, and a new
  global route then read setup -0.740 ns and hold -0.033 ns against
  -0.390 ns and +0.030 ns with the chains, so removal needs a repair pass
  after it. The
``access_rdata`` paths of the register file miss by up to 0.23 ns on wires
from the Jones and correlator read multiplexers, which lie across the die
from the register file.

A second repair round on the first round's output stopped in
``repair_design`` on RSZ-0074 (a global route that reaches one of a net's two
pins), with the database's guides and again with the global routes made
afresh, so the flow runs one round.

Own checks
----------

``make signoff`` ran every own check after the sign-off command and ended
with ``make signoff FAIL: 2 of 8 steps failed``:

.. code-block:: text

   gds                      passed       0 s
   signoff-run              FAILED    1656 s  SIGNOFF FAIL rangpur_pfb (not signed off)
   scan-shift-final         passed      39 s
   four-state-rtl           passed       0 s
   four-state-final         passed      19 s
   clock-report-final       FAILED      88 s
   check-floorplan-final    passed      11 s
   check-topmetal2          passed       3 s
   loop-slack-final         passed      17 s

The clock report passes insertion delay (2.253, 1.575 and 1.051 ns at
slow, typical and fast), skew (0.518, 0.429 and 0.291 ns) and, at the fast
corner, every macro pair's lead (0.233 to 0.289 ns, where route-1 had
0.127 ns for the FFT pair). It fails the Jones Y pair at the slow corner,
0.626 ns ahead against the check's 0.6 ns. The CORDIC loop has +0.386 ns
and the floorplan check passes 15 of 15 at 51.8% utilization.
