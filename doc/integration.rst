Integration notes
=================

Rangpur-PFB is delivered as a hard block for the phased-array-feed receiver
chip, which carries eight copies, one per dual-polarized element, between the
down-converters and the beamformer. It comes in three revisions that take
the same slot: the base, the ECO revision and the metal-only revision. These
notes give what chip integration needs beyond the interface specification.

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
  (``make signoff``, clock report of release 1.3's record run, so-8).
  Release 1.3's tree is built after the spare cells and chooses its macro
  rows on a global route, so these figures replace release 1.2's (2.37 /
  1.55 / 1.05 ns insertion, 2.23 / 1.44 / 0.96 ns mean). The ECO and
  metal-only revisions keep the base's tree.

  .. list-table::
     :header-rows: 1

     * - Clock
       - Insertion delay, slow / typical / fast (ns)
       - Mean register arrival, slow / typical / fast (ns)
     * - ``clk``
       - 2.42 / 1.58 / 1.05 (latest sink)
       - 2.24 / 1.42 / 0.97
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

Metal-only revision
-------------------

The metal-only revision ``rangpur_pfb_metal`` is the ECO revision with a
second late change, made in metal only on the spare cells of the base
(Spare cells, below). Every cell of the ECO revision keeps its place and
size, fill included, and the grid, the clock tree and the scan chains are
unchanged. Only wires and vias on Metal1 to Metal3 differ. The outline,
pins, macros and port budgets are those of the ECO revision, so the chip
places it in the same slot as the other two. Its differences at the pins
are those of the interface specification's Metal-only revision section:

* ``CONTROL`` bit 4 (``FLAG_IGNORE``) can be written and read back. While
  it is in effect, flagged samples veto no frame and do not set
  ``FLAGGED``, and the correlator accumulates as in the base revision. The
  bit is reset by ``reg_rst_n``, kept through ``rst_n`` alone, and takes
  effect at the next frame boundary at the correlator input.
* ``VERSION`` reads 0x00010002.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``VERSION``
     - ``in_flag``
     - ``CONTROL`` bit 4
   * - ``rangpur_pfb``
     - 0x00010000
     - ignored
     - reads 0, writes ignored
   * - ``rangpur_pfb_eco``
     - 0x00010001
     - vetoes accumulation and sets ``FLAGGED``
     - reads 0, writes ignored
   * - ``rangpur_pfb_metal``
     - 0x00010002
     - as in the ECO revision while ``FLAG_IGNORE`` is 0
     - ``FLAG_IGNORE``

Because the older revisions ignore bit 4, software may write it on any
revision and read ``VERSION`` to learn whether it acts.

The revision has the same set of views as the ECO revision, with the same
files, corners and modes. They are written from its own final layout,
because the rerouted nets and the loads that they add to nets of the ECO
revision change its timing. The chip times against the views of the
revision that it carries, as for the other two.

Spare cells
-----------

The base carries groups of spare cells beside the registers of every unit,
so that a late change can be made on Metal1 to Metal3 alone. They are
placed after global placement and stand in the same places in all three
revisions. Every group holds two ``sg13g2_nand2_1`` and one each of
``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_o21ai_1``, ``sg13g2_nand3_1``
and ``sg13g2_mux2_1``, with a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` for
their inputs. A flop group adds a scan flop (``sg13g2_sdfrbpq_1``) and a
second ``tiehi``, and the flop groups beside the registers that late
changes are likely to touch add a ``sg13g2_buf_2`` as well. Every register
lies within 145 um of a group, so that a spare can drive its new net
within the data slew limit without a buffer. The mix, the reach and the
spread are derived in the specification (Floorplan, Spare cells).

An unused spare does nothing. Its inputs are on a tie cell of its own
group, its output is open, and a spare flop has its data and reset inputs
on a ``tiehi``. Spare flops are leaf sinks of the root clock of their domain
(``clk`` or ``reg_clk``, never behind a clock gate) and links of the scan
chains from the base on, so they shift in the shift mode like every other
register and chain 7 holds the ``reg_clk`` ones. Spare logic, ties and tie
nets are ``dont_touch`` from placement on and the flops from the clock tree
on, so that the repairs of later stages leave them alone.

Names
~~~~~

A group is named by its unit and its number within the unit
(``spare_corr_3``), and each cell by its group, its kind and an index
(``spare_corr_3_nand2_1_0`` and ``spare_corr_3_nand2_1_1``). The ties are
``spare_corr_3_tiehi_0`` and ``spare_corr_3_tielo_0`` on the nets
``spare_corr_3_tiehi_0_net`` and ``spare_corr_3_tielo_0_net``. In a flop
group the flop is ``spare_csr_0_sdfrbpq_1_0`` and the buffer
``spare_csr_0_buf_2_0``, and the flop's data and reset inputs and the
buffer's input are on ``spare_csr_0_tiehi_1``. The
units are ``input``, ``fir``, ``fft``, ``jones``, ``output``, ``corr``,
``solver``, ``csr`` and ``reset`` (the two reset synchronizers). The scan
stage's repair may upsize a spare flop to ``sg13g2_sdfrbpq_2`` before the
tree holds it. The function is the same and the flop keeps its name.

Count and place
~~~~~~~~~~~~~~~

The figures below come from release 1.3's record run (so-8): its floorplan
check, its placement report ``reports/4_place_spares.txt`` in the base's
build folder and, for the flop sizes, the metal-only stage's listing of the
ECO revision's final database. They equal those of the first development
build (commit 9c4d325).

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
     - Flop groups
     - Where the groups stand
   * - input stage
     - 2
     - 2 on ``clk``
     - west edge, beside the input registers
   * - FIR
     - 10
     - 2 on ``clk``
     - west end, below the FIR pair
   * - FFT
     - 26
     - 7 on ``clk``
     - west of middle, from the south edge to the north
   * - Jones stage
     - 15
     - 3 on ``clk``
     - south half, east of middle, round the Jones channels
   * - output stage
     - 2
     - 2 on ``clk``
     - east edge, beside the output registers
   * - correlator
     - 11
     - 5 on ``clk``
     - north east round the correlator pair, and three flop groups beside
       the sequencer and the accumulate-enable register
   * - solver
     - 13
     - 5 on ``clk``
     - centre and north middle
   * - register file
     - 6
     - 4 on ``reg_clk``, 2 on ``clk``
     - north middle, beside ``u_csr.u_reg_side`` and ``u_csr.u_clk_side``
   * - reset synchronizers
     - 1
     -
     - south edge, west end
   * - total
     - 86
     - 32 (28 on ``clk``, 4 on ``reg_clk``)
     -

.. list-table::
   :header-rows: 1

   * - Cell
     - Count (record run so-8)
   * - ``sg13g2_nand2_1``
     - 172
   * - ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_nand3_1``, ``sg13g2_mux2_1``
     - 86 each
   * - ``sg13g2_sdfrbpq_1``
     - 31, and one upsized to ``sg13g2_sdfrbpq_2``
       (``spare_input_1_sdfrbpq_1_0``)
   * - ``sg13g2_buf_2``
     - 13
   * - ``sg13g2_tiehi``
     - 118
   * - ``sg13g2_tielo``
     - 86
   * - all spare cells
     - 851, 9,094 um2

The spare cells take 1.0% of the placed standard-cell area (949,906 um2 in
so-8) and 0.3% of the core. The placement report gives every group's place and
cells.

Masks
~~~~~

A metal-only change may redraw Metal1, Metal2, Metal3, Via1 and Via2, and
no other layer. It connects spare pins and cuts base nets on these layers.
The device and contact layers, Via3, Metal4, Via4, Metal5, TopVia1 and
TopMetal1 stay as the ECO revision drew them, and so do the cells, the
fill cells, the grid and the pins. A base net that a change takes apart
keeps its wires on Metal4 and Metal5 and is cut on Metal2 or Metal3.

Metal-only changes
------------------

A metal-only change is made on the final database of the ECO revision and
uses spare cells and ties alone. No cell is added, removed, moved or
resized, fill included, and only the nets whose pins change are routed
again. The metal-only revision is made this way, and a later change would
follow the same steps:

1. Write the RTL change as patches in ``eco/metal/`` (``rtl.patch``, and
   ``model.patch`` and ``tb.patch`` for the reference model and the
   testbench), made against the ECO revision's copy of the sources
   (``make eco-src``). The released RTL and the ECO revision's patches stay
   as they are. Every new register must sit on the ungated root clock of
   its domain with its enable as logic, because a spare flop is a leaf of
   a root tree and no clock gate's tree can gain a sink in metal.
2. ``make metal-src`` applies the ECO revision's patches and then those in
   ``eco/metal/`` to a copy of the sources in
   ``build/rangpur_pfb_metal/src``, and ``make metal-sim`` runs the
   testbench on that copy.
3. ``make metal-synth`` synthesizes the copy into
   ``build/rangpur_pfb_metal/1_synth.v``. This netlist is never placed. It
   is the input of the mapping and the reference of the equivalence check.
4. ``make build/rangpur_pfb_metal/metal_patch.json`` maps the change. It
   compares the new synthesis with the ECO revision's final netlist, takes
   the new registers and those whose input logic changed, maps the changed
   logic onto the cell kinds that the spares offer, and gives each cell and
   each new register the nearest free spare of its kind, a flop in the
   register's own clock domain. A run beyond a spare's reach of 178 um
   weighs four times in that choice. A spare is left out when one of the
   pins that a change joins (its open output and its tied inputs) has no
   crossing with a Metal2 track or half track that a via can reach past
   the ECO revision's other wires, since those wires are held. A new
   register with a reset takes it from a nearby net of its domain's reset
   tree, and constants go on ties. A new load that still lies beyond that
   reach of its net's other pins is given a repeater: a free spare buffer,
   a multiplexer whose select stays tied, or two inverting spares of one
   group in series. A repeater must stand within a fifth of the run off
   the way, and a gate with series transistors hands such a run to one
   beside it. The patch lists every pin whose net
   changes, the new nets and the spare cells used by kind, repeaters
   included.
5. ``make metal-layout`` applies the patch to the ECO revision's final
   database and routes only the nets whose pin set changed, on Metal1 to
   Metal3, with every other wire and the fill held. It writes
   ``8_final.odb``, ``.def``, ``.v`` and ``.gds`` into
   ``build/rangpur_pfb_metal``. The stage fails unless the router leaves no
   violation, every changed net is connected, no shape of a changed net
   lies outside the five layers, no cell differs from the start, and every
   changed net meets the data slew limit of 0.70 ns, the capacitance limit
   and the fanout limit of 8 at the slow corner. Its report
   (``reports/metal.txt``) gives the nets routed again, the layers with any
   difference and the spare cells used.
6. ``make metal-signoff`` runs the sign-off of the level with the same
   limits as the other two levels. Its equivalence check compares the
   final netlist with the new synthesis. Its frozen check reads the ECO
   revision's final database as the start and keeps the base layers (the
   same cells in the same places, fill too), the pins and the outline, and
   it allows differences on Metal1, Metal2, Metal3, Via1 and Via2 only.
7. ``make handoff`` writes the revision's views with those of the other
   two.

A change fails the procedure when it does not fit the spares or the five
layers:

.. list-table::
   :header-rows: 1

   * - Cause
     - Where it stops
   * - the changed logic needs more cells of one kind than are free
     - mapping
   * - a new register in a clock domain without a free spare flop
     - mapping
   * - a new register behind a clock gate, or one whose clock changes
     - mapping
   * - a cell kind that no spare offers, a constant on a tie without room
       for another load, or a net over the fanout limit without a free
       buffer, any of which would add a cell
     - mapping
   * - a route that needs Metal4, because Metal1 to Metal3 are too full or
       a spare is too far away
     - layout stage (router violations or an unconnected net)
   * - a changed net over the slew, capacitance or fanout limit
     - layout stage
   * - a cell added, removed, moved or resized, or a held wire changed
     - layout stage, and the frozen check of the sign-off

Such a change cannot be made in metal only. It has to be reduced until it
fits the free spares near its registers, or made as an ECO of the usual
kind, which adds cells and changes every layer.

When the procedure passes, a chip that carries the metal-only revision in
place of the ECO revision needs new masks for Metal1, Metal2, Metal3, Via1
and Via2, as long as nothing else on the chip changes. Every other mask,
the device and contact layers included, is that of the chip with the ECO
revision. The abstract has the same pins and obstructions, so the chip's
TopMetal2 over the block is not affected.

Hand-off views
--------------

``make handoff`` writes the views of all three revisions, each into
``handoff/`` in its own build folder (``build/rangpur_pfb``,
``build/rangpur_pfb_eco`` and ``build/rangpur_pfb_metal``), from the final
database and layout of that revision, and then checks that every view is
present, is not empty and names the block ``rangpur_pfb``. All three
revisions keep the cell name ``rangpur_pfb``.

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
