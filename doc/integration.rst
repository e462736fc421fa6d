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
on TopMetal2 or TopVia2, the SRAM layouts included, which ``make signoff``
checks on the final GDS. The chip's TopMetal2 straps over the block
therefore only need the kit's own TopMetal2 rules among themselves,
including TM2.bR (5 um between lines wider than 5 um that run side by side
for over 50 um), and TopVia2 only where they land on the block's TopMetal1
stripes. The block's static drop is judged with each TopMetal1 stripe
fed only at its two ends on the north and south edges, so the chip must
connect every stripe at least there. Any further connection along a stripe
only lowers the drop.

Clocks and resets
-----------------

* ``clk`` must be balanced against the beamformer's clock. The block's port
  budgets count from the mean clock arrival at its registers, so the chip's
  tree should meet the block's clock pin early by the block's insertion delay
  (at most 3.0 ns at every corner). The release build measures the figures
  below at the clock pins, from the final layout with its own extraction
  (``make signoff``, clock report of release 1.2, run so-7). Release 1.2
  sized the tree's buffers and added clock gates, so these figures replace
  release 1.1's (2.29 / 1.54 / 1.05 ns insertion, 2.05 / 1.35 / 0.91 ns
  mean). The ECO revision keeps the same tree.

  .. list-table::
     :header-rows: 1

     * - Clock
       - Insertion delay, slow / typical / fast (ns)
       - Mean register arrival, slow / typical / fast (ns)
     * - ``clk``
       - 2.37 / 1.55 / 1.05 (latest sink)
       - 2.23 / 1.44 / 0.96
     * - ``reg_clk``
       - 0.65 / 0.42 / 0.26 (latest sink)
       -

* The port budgets are those of the interface specification (input delay
  2.9 ns on ``in_*``, output delay 3.6 ns on ``out_*`` and 3.9 ns on
  ``diode_on``, 18 ns each way on ``csr_*``), all counted from the mean
  register arrival above. The written SDC of the hand-off holds each budget
  referred to a register clock pin near that mean.
* ``reg_clk`` is asynchronous to ``clk``. No phase relation is assumed.
* Both resets are asynchronous and active low. Hold ``rst_n`` low for at
  least 4 cycles of ``clk`` and ``reg_rst_n`` for at least 4 cycles of
  ``reg_clk``, with both clocks running. The order of release is free.
* After ``rst_n`` the block loads identity coefficients and is ready 68
  cycles of ``clk`` later. ``RESET_STATUS.CLK_IN_RESET`` shows it.
* The register port is a four-phase handshake on ``reg_clk`` (interface
  specification, Register port). The chip's register bus must hold
  ``csr_we``, ``csr_addr`` and ``csr_wdata`` while ``csr_req`` is high, wait
  for ``csr_ack`` low before the next request, and drop a request while
  ``reg_rst_n`` is low. An access to a ``clk`` register takes up to 16
  cycles of ``reg_clk``, so a bus with a time-out must allow at least that.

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

ECO revision
------------

The ECO revision ``rangpur_pfb_eco`` is the base layout with a late
functional change, made on the routed database. It has the same outline,
pins, macros, grid and clock tree, so the chip places either revision in
the same slot. Its differences at the pins are those of the interface
specification's ECO section:

* ``in_flag`` is read. A flagged sample vetoes accumulation of every output
  frame that it contributes to, in both polarizations. The output stream to
  the beamformer is unchanged.
* ``STATUS`` bit 5 (``FLAGGED``) is a sticky record of flagged samples,
  cleared by writing 1. It reads 0 in the base revision.
* ``VERSION`` reads 0x00010001 (0x00010000 in the base revision), so
  software can tell the revisions apart.

Both revisions have the same port budgets. Each has its own views, made
from its own final layout, and the chip times against those of the
revision that it carries.

Hand-off views
--------------

``make handoff`` writes the views of both revisions, each into ``handoff/``
in its own build folder (``build/rangpur_pfb`` and ``build/rangpur_pfb_eco``),
from the final database and layout of that revision, and then checks that
every view is present, is not empty and names the block ``rangpur_pfb``.
Both revisions keep the cell name ``rangpur_pfb``.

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
   * - ``rangpur_pfb_typ.spef``
     - parasitics extracted with the kit's rules, nominal capacitance
     - typical
   * - ``rangpur_pfb_fast.spef``
     - parasitics extracted with the kit's rules, capacitance -12%
     - fast
   * - ``rangpur_pfb_slow.lib``
     - timing model of the functional mode
     - slow (1.08 V, 125 C)
   * - ``rangpur_pfb_typ.lib``
     - timing model of the functional mode
     - typical (1.20 V, 25 C)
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
