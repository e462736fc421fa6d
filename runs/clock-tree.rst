Scan stitching and clock tree
=============================

Run cts-1 built commit 12a934b from synthesis through the scan and
clock-tree stages (``make cts``, then ``make clock-report`` and ``make
scan-shift``). Timing is from placement parasitics; nothing was
routed in this run.

Scan
----

All 4,650 flops are rising-edge scan flops. Eight chains are stitched by
location, each unit as a serpentine over its own region and the sequence cut
into equal lengths:

.. code-block:: text

   chain  clock      flops   wire_um  units
   0      clk          629     24988  u_clk_reset u_fft u_fir u_input
   1      clk          629     20834  u_fft
   2      clk          629     16983  u_fft
   3      clk          630     20107  u_fft u_jones
   4      clk          629     24367  u_jones u_output
   5      clk          629     24309  u_corr u_output u_solver
   6      clk          630     22153  u_csr u_solver
   7      reg_clk      245      9506  u_csr u_reg_reset

Every synchronizer's first stage is followed in its chain by its own second
stage. The shift simulation of the stitched netlist (Verilator, cells from
Liberty, both clocks at 25 MHz) compared 200 to 585 bits on each chain with
no mismatch and printed ``SCAN SHIFT PASS``. With the tenth flop of chain 0
skipped it fails (108 of 201 bits wrong), which ``make scan-shift-bad``
repeats.

With the chains in place, the functional SDC's 8 ns budgets on the clk scan
ports could not be met at a 7.14 ns period (the first flop of a chain is a
functional register that ``scan_in`` still reaches, and the last drives
``scan_out``). The functional mode now gives those ports the sample ports'
budgets of 2.9 and 3.6 ns. The shift mode keeps 8 ns.

Clock tree
----------

Five ``buf_16`` carry the clock from the southwest corner along the west edge
and east to the middle of the sinks. The tree builder balances the registers
below that point with at most eight sinks a buffer, and the leaves that
drive the input stage, the accumulate enable and the status registers are
cut to six sinks. Each macro pair hangs on a branch of its own from the trunk
end, lengthened until it leads the registers by 0.25 ns at the fast corner.
``reg_clk`` has its own tree.

.. code-block:: text

   corner  insertion clk  skew    macro lead       clock-pin slew
   slow    2.503 ns       0.403   0.365-0.515 ns   73 ps
   typ     1.876 ns       0.403   0.307-0.366 ns   59 ps
   fast    1.503 ns       0.407   0.259-0.283 ns   51 ps

The limits are 3.0 ns, 0.6 ns, 0.2 to 0.3 ns at the fast corner (the hold of
the SRAM inputs binds there; at the other corners the macros only have to
lead, since cell delays scale about twice from fast to slow) and 150 ps.
932 clock buffers, 13 levels from the port to the farthest sink, the largest
fanout 8.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (place-2)
     - After the tree (cts-1)
   * - slow setup WNS (ns)
     - +0.096
     - +0.043
   * - slow hold WNS (ns)
     - -0.718 (ideal clocks)
     - +0.031
   * - fast setup WNS (ns)
     -
     - +1.854
   * - fast hold WNS (ns)
     -
     - +0.031
   * - hold buffers
     -
     - 251
   * - CORDIC loop slack (ns)
     - +0.585
     - +0.184

The loop lost 0.4 ns: its launch and capture registers sit on leaves of
different first-level subtrees, so about 0.8 ns of their clock paths is not
shared, and one of its output nets carries repeaters left by placement's
repair. Placing the loop's registers on one subtree is the next step for
the loop.

Not checked in this run: routing, extracted parasitics, the shift mode's
timing after the tree, and capture.
