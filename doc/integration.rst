Integration notes
=================

Rangpur-PFB is delivered as a hard block for the phased-array-feed receiver
chip, which carries eight copies, one per dual-polarized element, between the
down-converters and the beamformer. These notes give what chip integration
needs beyond the interface specification.

Placement and pins
------------------

Samples enter on the west edge, so the block abuts its down-converter there.
Output pairs leave on the east edge toward the beamformer. The register port,
``reg_clk``, ``reg_rst_n`` and ``diode_on`` are on the north edge, the scan
ports on the south edge at the west end, and ``clk`` and ``rst_n`` at the
southwest corner. Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. Its supply pins are TopMetal1 stripes (VDD and VSS). TopMetal2 is left
to the chip, which connects the block from it. Nothing of the block is drawn
on TopMetal2. The block's static drop is judged with each TopMetal1 stripe
fed only at its two ends on the north and south edges, so the chip must
connect every stripe at least there. Any further connection along a stripe
only lowers the drop.

Clocks and resets
-----------------

* ``clk`` must be balanced against the beamformer's clock. The block's port
  budgets count from the mean clock arrival at its registers, so the chip's
  tree should meet the block's clock pin early by the block's insertion delay
  (at most 3.0 ns at every corner).
* ``reg_clk`` is asynchronous to ``clk``. No phase relation is assumed.
* Both resets are asynchronous and active low. Hold ``rst_n`` low for at
  least 4 cycles of ``clk`` and ``reg_rst_n`` for at least 4 cycles of
  ``reg_clk``, with both clocks running. The order of release is free.
* After ``rst_n`` the block loads identity coefficients and is ready 68
  cycles of ``clk`` later. ``RESET_STATUS.CLK_IN_RESET`` shows it.

Bring-up sequence
-----------------

1. Release both resets and wait until ``CLK_IN_RESET`` reads 0.
2. Write ``BLANK_FRAMES``, ``ACCUM_FRAMES``, ``REQ_SHIFT``, ``MU_SHIFT`` and
   ``SOLVER_MIN``, and optionally load starting coefficients into the shadow
   bank through ``COEF_ADDR`` and ``COEF_DATA``, followed by a ``SWAP``.
3. Start the sample stream with ``in_frame`` on the first X sample.
4. Set ``CONTROL.OUT_EN``. Output starts with the next complete frame.
5. Set ``CORR_EN`` and ``SOLVER_EN`` to run the calibration loop. Watch
   ``STATUS`` for ``DEADLINE_MISS`` and ``COEF_SATURATED`` and read
   ``SOLVE_COUNTS`` after each period.
6. To read the correlator sums, set ``HOLD``, wait for ``HELD``, and read
   ``SUM_DATA`` for each address.

Scan
----

In the shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. Chains 0 to 6 shift on ``clk`` and chain 7 on ``reg_clk``, each from
``scan_in[i]`` to ``scan_out[i]``. The reset synchronizers are bypassed while
``scan_mode`` is 1, so ``rst_n`` and ``reg_rst_n`` reach the flops directly.
In the functional mode both scan controls must be held at 0.

Hand-off views
--------------

``make handoff`` writes the views into ``handoff/`` in the build folder, from
the final database and layout of the routed build, and then checks that
every view is present, is not empty and names the block ``rangpur_pfb``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
   * - ``rangpur_pfb.gds``
     - complete layout, with the kit's cell and SRAM layouts in it
     -
   * - ``rangpur_pfb.lef``
     - abstract with the signal pins on Metal2 and Metal3, VDD and VSS as
       pins on TopMetal1, and obstructions over the whole block on Metal1 to
       TopMetal1
     -
   * - ``rangpur_pfb.v``
     - final netlist without fill cells and without supply pins
     -
   * - ``rangpur_pfb_slow.spef``
     - parasitics extracted with the kit's rules, capacitance +12%
     - slow
   * - ``rangpur_pfb_fast.spef``
     - parasitics extracted with the kit's rules, capacitance -12%
     - fast
   * - ``rangpur_pfb_slow.lib``
     - timing model of the functional mode
     - slow (1.08 V, 125 C)
   * - ``rangpur_pfb_fast.lib``
     - timing model of the functional mode
     - fast (1.32 V, -40 C)
   * - ``rangpur_pfb.func.sdc``
     - constraints of the functional mode with the clocks propagated
     - both
   * - ``rangpur_pfb.shift.sdc``
     - constraints of the shift mode with the clocks propagated
     - both

The netlist has no supply pins because the kit's cell models have none, so
it simulates with those models and times with either SPEF file, whose net
names it shares. The supplies reach the chip through the TopMetal1 pins of
the LEF and the GDS.

Each timing model is written in a session that holds only its own corner's
libraries and parasitics. With both corners loaded, the fast model took the
slow clock-to-output delays, which would hide hold misses at the chip. The
arcs count from the block's clock pins and include its clock tree, whose
insertion delay the models give as the minimum and maximum clock tree path.
The clock ports carry no driving cell in the models, because the chip's own
tree drives them. The block's derates are left out of the models, so the
chip applies its own.

The constraints are written by the timing engine after it has read the final
database, the parasitics of both corners and the block's own SDC, rather
than copied. The block's SDC computes each port budget's reference from the
routed clock tree with a library of the sign-off tools, which the chip does
not have. The written files hold the result as plain SDC: both clocks
propagated, each port delay referred to the clock pin of the register
nearest the mean clock arrival (``-reference_pin``), and the exceptions of
the crossings between ``clk`` and ``reg_clk`` on the final cell names. They
apply with the netlist and SPEF when the block is timed flat in the chip.
