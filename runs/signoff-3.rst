First full sign-off run (so-3)
==============================

Run so-3 is ``signoff run signoff/rangpur_pfb.toml --record`` with every
check, in both modes at every corner, on run-5: the flow of commit 9e38d40
from synthesis to GDS, with one post-route repair round that could not
buffer (setup -2.367 ns after routing, -1.976 ns after the round). It took
about 50 minutes, of which DRC took 28.

.. code-block:: text

   SIGNOFF FAIL rangpur_pfb (not signed off): 26 passed; failed: antenna, slack;
   open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_cycles_per_pair=2 bench_swap_latency_cycles=1914 synth_cells=59737
   die_area_um2=3.3146e+06 core_area_um2=3.2252e+06 cell_area_um2=9.2788e+05
   wire_length_um=2.9245e+06 power_mw=112.46 period_ns=7.1428 setup_slack_ns=-1.8008
   hold_slack_ns=0.040195 timed_endpoints=21640 exceptions=20 excepted_endpoints=1834

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, bench, goals
     - pass
     - 11 runs; 2.0 cycles a pair, swap latency 1,914 cycles; 59,683 cells
   * - coverage, mutants
     - pass
     - 99.16% lines, 99.09% branches; 30 of 30 and 17 of 20 (survivors 99,
       102, 107, answered in ``mutants.rst``)
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     - rtl proves 4,271 of 4,666 registers and passes the rest on 64 random
       runs of 20,000 cycles
   * - placement, macros, grid, routing
     - pass
     - 51.74% utilization, 2.92 m of signal wire
   * - drc, lvs
     - pass
     - 1672 s and 489 s
   * - parasitics, corners, clocks, sdc, constrained, exceptions
     - pass
     - clock skew 0.532 ns; port skew 0.113 ns; clock slew 53 ps
   * - power, ir
     - pass
     - 112.46 mW; drop within 2%
   * - slack
     - fail
     - setup -1.801 ns at slow, 4 of 10,130 endpoints, all
       ``u_corr.operand_c1``; hold +0.040 ns
   * - electrical
     - open
     - slow: 17 pins over the slew limit and 40 over the capacitance limit;
       fast: ``JONES_X1`` ``A_ADDR[0]`` slew 0.451 ns against the macro's
       0.38 ns, ``FFT_D32`` ``B_DOUT[8]`` 67.5 fF against 64 fF
   * - antenna
     - fail
     - only because the pending row of so-1 no longer fails; no net is over
       the ratio

The misses all come from the one repair round, which found 48 slew and 74
capacitance violations and 141 setup endpoints but inserted only 4 buffers.
The resizer had no estimate to fall back on for the nets that it changed
(EST-0027) and gave up on every buffer (RSZ-0075, 338 times). The worst
path after the round:

.. code-block:: text

   u_corr.stage1_levels[14]_reg/Q  7 loads  0.428 pF  1.188 ns
   u_corr.u_products._485_/Y       nand3_1  0.109 pF  1.207 ns
   u_corr._1444_/Y                 o21ai_1  0.219 pF  2.483 ns
   -1.976 slack (VIOLATED)

The next commit makes the estimate first and reads the extraction over it,
and adds a second round. Not run: the project's own checks on this layout.
