Trial placement
===============

The whole block was placed at full size on the plan's floorplan: the five
macro pairs with their lower macros mirrored, pins by edge, a die of
2565.12 x 1282.56 um sized for 52% utilization from the synthesized area,
the scan flops, an 18% allowance for the tree and repair, and the macros.

place-1 (commit 61ccbb6)
------------------------

Setup missed by 0.573 ns. Every failing endpoint was in the solver's
coefficient update, from the slot counter through the operand decode into
the shared 16x20 multiplier:

.. code-block:: text

   Startpoint: u_solver.slot_cycle[2]_reg
   Endpoint: u_solver.u_update.product[35]_reg
      0.539    0.539 ^ u_solver.slot_cycle[2]_reg/Q (sg13g2_sdfrbpq_1)
      ...
      0.358    2.991 v place13312/X (sg13g2_buf_1)
      ...
      0.224    7.130 ^ u_solver.u_update._2658_/Y (sg13g2_nor3_1)
     -0.385    6.557   library setup time
     -0.573   slack (VIOLATED)

About 2.5 ns of select decoding and buffering came before a 4 ns multiply.
The fix registers the multiplier's operands a cycle earlier and holds the
rounded sum before saturation, inside the 16-cycle update window, so no
shadow write moves (commit 5a719b3).

place-2 (commit 5a719b3)
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - WNS (ns)
     - -0.573
     - +0.067
   * - TNS (ns)
     - -9.81
     - 0
   * - worst path
     - solver update
     - FFT twiddle multiplier, 23 levels
   * - CORDIC loop slack (ns)
     - +0.601
     - +0.516
   * - standard cells
     - 70,495
     - 69,446
   * - utilization
     - 50.1%
     - 49.9%
   * - global-route overflow
     - 0
     - 0
   * - WNS at the global-route trial (ns)
     - -1.578
     - -1.883

The global-route trial used 18% of the routing resources (Metal2 41.5%,
Metal3 31.6%) with no overflow. Its timing reads worse than placement
because the wires are estimated from the routes. Four groups of long-wire
paths fail there and are being re-registered in the RTL:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at the trial (ns)
     - Cause
   * - ``u_corr`` stage3_valid to the COR write path
     - -1.88
     - the valid bit also selects the 32-bit read-modify-write add
   * - ``u_jones`` group sums to ``jon_x``, ``jon_y``
     - -1.24
     - one register drives both the east output and the north-east
       correlator
   * - ``u_jones`` ``jon_valid`` to the COR macro enables
     - -1.12
     - control from the Jones stage to the correlator macros
   * - ``u_solver`` ``row_wr_en`` to JONES_X0
     - -1.00
     - the north-middle solver writes the east Jones macros

Hold with ideal clocks is -0.714 ns, at the SRAM address and data inputs,
which the clock tree's early macro clock must cover.

The picture (``rangpur_pfb_place.png``) colours cells by unit: FIR red, FFT
green, Jones blue, output orange, correlator purple, solver cyan, register
file magenta, other cells yellow, macros grey. The placer left the FIR and
Jones X channels mostly empty and put the Jones multipliers south of the
centre, away from their macros, which is where the long wires come from.
No fence or region was used. This is not yet the plan's arrangement, in
which the Jones multipliers sit in the Jones channels.

Not checked at this stage: the clock tree, hold after the tree, routing,
the grid's drop on the workload's power, and the shift mode's timing.
