ECO revision on the release build (eco-2)
=========================================

Run eco-2 is the ECO level of the release ``make signoff
SIGNOFF_FLAGS=--record`` (so-6, commit a794118), in the same clean clone
and the same make run: the patched copy, its synthesis, the netlist patch,
the ECO stage on so-6's final database, fill and GDS, the sign-off command
with every check on ``rangpur_pfb_eco``, and every own check with the cell
count. The stage and its rules are those of ``eco-1.rst``; only the base
database is new.

Layout
------

The new registers took leaves of their neighbours' trees, which are now
the FIR channel's tree for the input stage:

.. code-block:: text

   register u_corr.frame_vetoed_reg on clock leaf clknet_leaf_102_clknet_trunk_4_regs (7 sinks), 33 um from its buffer
   register u_csr.u_clk_side.status_flagged_reg on clock leaf clknet_leaf_53_clknet_trunk_4_regs (7 sinks), 71 um from its buffer
   register u_input.port_flag_reg on clock leaf clknet_4_15__leaf_clknet_mouth_2 (5 sinks), 10 um from its buffer
   register u_input.flag_history\[2\]_reg on clock leaf clknet_4_8__leaf_clknet_mouth_2 (7 sinks), 26 um from its buffer
   (and four more)
   timing repair: 6 cells added or resized
   new cells: 56, of which registers: 8; removed: 18; nets rerouted: 126
   router violations: 0
   antenna repair rounds: 1
   nets over the antenna ratio: 0
   slow  setup WNS   0.121 ns, TNS     0.000 ns, hold WNS   0.099 ns
   fast  setup WNS   2.677 ns, TNS     0.000 ns, hold WNS   0.022 ns

``scripts/eco_count.py`` compared the two final databases, fill aside:

.. code-block:: text

   PASS eco_count: 86 cells changed (added 68, removed 18, moved 0, resized 0), limit 150

The 68 added are the 56 of the patch, 6 antenna diodes and the 6 cells of
the timing repair.

Sign-off
--------

The sign-off command ran every check on ``rangpur_pfb_eco``, in both modes
at every corner, in 1,917 s:

.. code-block:: text

   SIGNOFF PASS rangpur_pfb_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: bench_cycles_per_pair=2 bench_swap_latency_cycles=1914 synth_cells=60625
   die_area_um2=3.3146e+06 core_area_um2=3.2252e+06 cell_area_um2=9.4689e+05
   wire_length_um=2.895e+06 power_mw=115.01 period_ns=7.1428 setup_slack_ns=0.27507
   hold_slack_ns=0.053075 timed_endpoints=21971 exceptions=20 excepted_endpoints=1884 max_delays_ns=7

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (so-6)
     - ECO (eco-2)
   * - Setup at slow (ns)
     - +0.275
     - +0.275 (the same path, ``u_jones.coef_column_reg`` to ``coef_rdata[1]``)
   * - Hold at fast (ns)
     - +0.053
     - +0.053
   * - Electrical
     - no pin over
     - no pin over
   * - Port skew at slow (ns)
     - 0.145
     - 0.142
   * - Power on the workload (mW)
     - 114.9
     - 115.0
   * - IR drop
     - 0.31%
     - 0.31%
   * - Utilization
     - 52.30%
     - 52.33%
   * - DRC, LVS
     - 0 markers, 12 of 12
     - 0 markers, 12 of 12
   * - Bench, gate simulation
     - 15 of 15, 22 of 22
     - 16 of 16 (twelve runs), 24 of 24
   * - Coverage
     - 99.16% lines, 99.09% branches
     - 99.17% lines, 99.10% branches
   * - Mutants
     - 30 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Equivalence
     - equiv 6 of 6, rtl 7 of 7
     - equiv 6 of 6 (4,734 of 4,734 next states against the ECO synthesis), rtl 7 of 7
   * - Frozen
     -
     - 5 of 5: pins, pin order, outline, clock tree with the eight new registers excepted

The ECO draw's survivors are 13 (``u_input.flag_event`` never reset) and
the base's skip flag, configuration request and ``jon_first`` under the
numbers 98, 102 and 107, as in eco-1 (``mutants.rst``).

Own checks
----------

.. code-block:: text

   gds                      passed     782 s
   signoff-run              passed    1917 s  SIGNOFF PASS rangpur_pfb_eco: 29 passed; ...
   scan-shift-final         passed      44 s
   four-state-rtl           passed       1 s
   four-state-final         passed      18 s
   clock-report-final       passed      96 s
   check-floorplan-final    passed       8 s
   check-topmetal2          passed       3 s
   loop-slack-final         passed      18 s
   eco-count                passed       6 s
   make signoff PASS: SIGNOFF PASS, and every own check passed

The scan chains 0, 5 and 6 grow by 6, 1 and 1 to 646, 641 and 642 flops
and shift without a mismatch. The clock report reads a skew of 0.434 ns at
slow, 0.322 ns at typical and 0.232 ns at fast over 4,489 registers, macro
leads of 0.216 to 0.258 ns at fast and at most 0.583 ns at slow, and at
most 7 sinks on an ECO leaf. The CORDIC loop has +0.372 ns.

Hand-off
--------

``make handoff`` in the same clone built the eleven views of each revision
(GDS, abstract LEF, netlist, SPEF at slow, typical and fast, Liberty at the
same three corners, SDC of ``func`` and ``shift``), and its check found all
of them present and named ``rangpur_pfb``. Each Liberty view is written in
a session that holds only its own corner. The base's views give
``out_data[0]`` a clock-to-output delay of 2.581, 1.683 and 1.118 ns at the
smallest load of their tables at slow, typical and fast, so the fast view
carries the fast corner's delays.
