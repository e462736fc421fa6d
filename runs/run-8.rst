Run-8: a clock tree for each macro channel
==========================================

The release build so-5 met every sign-off check but failed the clock
report's skew between ``clk`` registers at the slow corner, 0.657 ns against
0.6 ns. Run-8 rebuilds the tree so that no clock net crosses a macro, and
takes the chains of ``rebuffer`` cells out at global route. Its trials ran
on so-5's scan database in a scratch build of their own. The release run
so-6 then built the block from a clean clone (``signoff-6.rst``).

Cause
-----

The SRAMs block Metal2 to Metal4, and Metal5 runs east and west, so no wire
can cross a macro northward. The tree builder clusters sinks by distance
and joined registers on both sides of the Jones macros. The router then
took those nets round the west end of the column. We compared the routed
length of every clock net in so-5's final DEF with its span:

.. code-block:: text

   clknet_5_23_0_clknet_trunk_4_regs    pins 3  hpwl 281.4 um  routed 1175.2 um  ratio 4.18
   clknet_6_46__leaf_clknet_trunk_4_regs pins 7 hpwl 527.2 um  routed 1411.6 um  ratio 2.68
   clknet_3_5_0_clknet_trunk_4_regs     pins 5  hpwl 561.0 um  routed 1428.9 um  ratio 2.55

Against the tree stage's estimate, 727 registers came out more than
0.15 ns late, all behind such nets. In the Jones Y channel the registers
fed from within the channel arrived at 1.84 to 1.90 ns and those fed round
the column at 2.20 to 2.54 ns, so both ends of the skew sat in one channel.
Where no net crossed a macro, the estimate held (the west area read a mean
of 1.972 ns estimated and 1.980 ns extracted).

Fix
---

* The tree stage finds the channels from the macro positions: the gap
  between two stacked macros that overlap by most of their width, at least
  50 um tall. Five channels hold registers: correlator (145), FFT (7),
  FIR (57), Jones X (376) and Jones Y (648).
* Each channel's registers hang on a tree of their own under a buffer 30 um
  outside the channel's open end. The tree builder moves that buffer to the
  middle of the channel, so it is put back. A row of buffers from the
  trunk's end feeds it, turning where no leg runs north or south over a
  macro. Rows into a channel, such as the macro branches, go to its mouth
  first and then along it.
* The latest branch at the slow corner sets the target. The main tree gets
  two buffers ahead of its root, and each feed adds buffers until its mean
  register arrival reaches the target (feeds of 6, 9, 7, 5 and 5 buffers).
* The trunk's end then drove eleven rows and is split like any other clock
  net over eight loads.
* The macro branches keep their window (0.2 to 0.3 ns ahead at fast, at
  most 0.6 ns at slow), but a whole buffer moves the fast lead by 35 ps in a
  window of about 30 ps. The last buffer of a row may now be a weaker one,
  and each pair takes the row with the widest margin to the three bounds,
  judged on the tree stage's estimate with the drift that 8a and 8b showed
  after routing (fast lead 0.006 to 0.023 ns more, slow lead from 0.057 ns
  less to 0.004 ns more). A weaker buffer is taken only where the macros'
  clock pins keep within 150 ps at slow on the estimate: the first release
  attempt (commit 8b39c0d) ended the FIR row with a ``buf_4``, 202 ps on the
  estimate and 150.4 ps once routed, over the clock report's 150 ps, and
  was stopped after routing.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route after repair, WNS / TNS (ns)
     - Routed, extracted, WNS / TNS (ns)
     - Skew at slow, routed (ns)
     - Macro leads, routed
   * - so-5
     - (release)
     - -0.253 / -0.577
     - -0.121 / -0.140
     - 0.657
     - pass
   * - 8a
     - channel trees, whole-buffer macro rows
     - -0.058 / -0.111
     - -0.155 / -0.155
     - 0.434 (fast 0.237)
     - Jones Y 0.198 ns at fast, below 0.2
   * - 8b
     - macro rows by margin, chains removed at global route
     - -0.008 / -0.009
     - -0.959 / -1.062
     - 0.414 after the first repair round (fast 0.230)
     - pass, 0.211 to 0.257 ns at fast, at most 0.582 ns at slow

The global-route stage now reports the spread of the late clock arrival at
the registers on the global routes. It read 0.468 ns on 8a, which the
extraction then put at 0.434 ns.

Chains of rebuffer cells
------------------------

so-5's final database held 236 ``rebuffer`` cells, 74 of them in chains,
the longest six ``buf_1`` cells within 8 um after
``u_solver.u_update._1879_`` (0.60 ns on a path with 0.13 ns of slack). The
repair after the tree made 26 of the chained cells, the repair at global
route 44 and the first post-route round 4. The global-route stage now
removes every chained cell after its repair and repairs again:

* ``remove_buffers`` crashed the router after a setup repair on
  global-route parasitics, and after an incremental route the merged nets
  had no wires, so the removal runs on placement parasitics and the design
  is routed again in full.
* On 8b the merged nets left weak gates on long wires (an ``o21ai_1``
  driving 0.17 pF with a 2.6 ns slew) that met timing on the global routes
  and missed by 0.96 ns once extracted. Slew and capacitance are now
  repaired after the removal, before timing.
* A cell goes only where the merged net stays within eight loads.

In so-6 the stage removed 52 chained cells, global-route setup after
repair read -0.072 ns (TNS -0.089 ns), and the final database holds 122
``rebuffer`` cells, 22 of them in chains of at most two.

Fanout after the post-route rounds
----------------------------------

8b ended its second post-route round with two slew pins on the
``o21ai_1`` above and, in the flow's report, drivers over the fanout limit
of eight (``fanout24462/X`` with 12, ``fanout24463/X`` with 10). so-5's
routed database had the same kind of drivers, and its first round happened
to mend them. Counted by cell, most of those loads are antenna diodes:
``place13744`` drove four gates and six ``sg13g2_antennanp`` cells, put in
by the antenna repairs after the resizer's own fanout repair had run.
OpenSTA counts a diode as a load, while the sign-off command leaves antenna
diodes out of the fanout. The post-route rounds now split every signal
driver with more than eight input pins behind buffers of their own before
the timing repair, which no longer removes buffers (commit 8b39c0d).

That split counts the diodes and constant nets, which neither OpenSTA's
report nor the sign-off command judges, so it splits more than the limit
needs. Both rounds were run again with it on 8b's routed database, in a
scratch folder. The first round added 12 buffers, four on each of three
FFT nets of 27 loads driven by an ``inv_16`` whose input is tied low, and
the second none. A round's own antenna repair can still push a driver's
pin count over eight with diodes (that trial's second round: 12 and 11),
which the flow's report lists and the sign-off command does not count. In
so-6 the second round's fanout repair mended the two such drivers that the
first round left, and its report lists none. The split was not narrowed
before the release run.

Result
------

so-6 (``signoff-6.rst``) is SIGNOFF PASS with every own check passing.
The skew between ``clk`` registers reads 0.435 ns at slow, 0.324 ns at
typical and 0.234 ns at fast (so-5: 0.657, 0.549 and 0.391 ns), and every
macro lead keeps its window.
