Run 9: sized clock tree and clock gates
=======================================

Release 1.1 drew 114.95 mW on the workload, 28.6 mW of it in the clock
tree, where 996 of 1,000 buffers were ``sg13g2_buf_16``, and 35.0 mW in
registers clocked every cycle. The trials below were judged on the clock
tree's database with ``scripts/power_estimate.tcl``: the workload's
activity from the sign-off's simulation of that database's netlist, and the
placement estimate of the wires. On release 1.1's tree the estimate read
116.16 mW, against the sign-off's 114.95 mW on the routed design.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist
     - Change
     - Result
   * - 9a
     - release 1.1
     - every tree buffer sized from ``buf_2`` up, edges 120 ps at leaves and
       150 ps above
     - 442 ``buf_2``; register arrival at slow rose by 0.87 ns (target
       2.877 ns against 2.009), macro leads 0.31 ns at fast against 0.92 ns
       at slow; stopped
   * - 9b
     - release 1.1
     - leaves ``buf_4`` and up, other buffers ``buf_8`` and up, 100 ps
     - target 2.099 ns; 665 ``buf_4``, 257 ``buf_8``; estimate 101.99 mW
       (tree 28.89 to 15.00)
   * - 9b routed
     - release 1.1
     - 9b through the post-route rounds (flow libraries of release 1.1)
     - skew 0.439 / 0.308 / 0.199 ns, insertion 2.333 ns, clock pins
       118 ps at slow; fast macro offsets of the correlator and Jones X pairs
       0.197 and 0.195 ns, under the 0.2 ns bound
   * - 9c
     - 18 gates
     - gates left to the tree builder
     - register arrivals at slow 1.75 to 2.90 ns on the estimate; gates in
       the channels drove their first buffer in the channel's middle, with
       GCLK edges of 0.23 to 0.46 ns; the builder hung the other gates on
       its leaves
   * - 9d
     - 18 gates
     - every gate a branch root: channel gates beside the mouth, the others
       on rows from the trunk's end, one buffer beside each gate
     - arrivals 2.21 to 2.43 ns, target 2.205 ns; estimate 92.77 mW; loop
       +0.286 ns at the tree
   * - 9e
     - 18 gates
     - 9d with macro rows of ``buf_8``
     - lead ratio slow to fast 2.7 to 2.45; best margins to the three bounds
       0.02 to 0.04 ns; loop +0.286 ns

In 9c the FFT gates, which the placer had put between the FFT macros, were
also taken into the FFT channel's mouth tree, so the channel's balance
counted the FFT pipeline's 1,764 registers as its own. Gates are kept out of
every mouth's sinks since 9d.

Power estimate by kind
----------------------

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Release 1.1 tree
     - 9d
   * - clock tree
     - 28.89 (1,000 buffers)
     - 12.92 (1,195 buffers)
   * - registers
     - 35.13
     - 28.01
   * - clock gates
     - 0.02
     - 0.08
   * - macros
     - 32.02
     - 32.02
   * - other logic
     - 20.10
     - 19.74
   * - total
     - 116.16
     - 92.77

By unit, registers and logic (mW): the solver 4.75 to 2.29, the correlator
4.17 to 1.88, the register file 1.24 to 0.37, the Jones stage 16.84 to
15.22; the FFT (39.65 to 39.54) and the FIR (16.06 to 16.18) keep their
free clocks.

Not checked here
----------------

The gated netlist was not routed in these trials; its routed figures are
those of the release run. The estimate leaves out what the routing adds to
the clock nets, which on release 1.1 was within 1.1% of the total.
