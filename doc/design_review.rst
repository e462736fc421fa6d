Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second review of the
plan followed, with the R cases below, and the power plan of release 1.2
was reviewed in the same way, with the P cases. Release 1.3's plan for the
spare cells and the metal-only revision was reviewed in the same way, with
the S and M cases. Each row gives the failing case, its severity, the fix now
in the specification, and the bench run or flow run that covers it. Where the
plan does not yet answer an S or M case, the fix is marked as proposed, and a
test or check that does not exist yet is marked as to be added. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - O1
     - One flagged sample vetoes four off frames, so the halves accumulate
       unequal counts and the Y gain of every channel drops by 7.8% in one
       period.
     - serious
     - Each half ends after ``ACCUM_FRAMES`` frames actually accumulated, and
       the first accumulated frame of a period writes.
     - base: ``solver`` compares the per-half counts and sums with the model;
       the ECO revision's ``flags`` run, with flagged samples in both halves
       and each half checked against the model's counted frames
   * - O2
     - An FFT delay ring over all 256 rows delays by 255 samples and every
       bin is wrong.
     - minor
     - Each ring wraps at its delay length.
     - ``fft`` (impulse and a tone in every bin)
   * - O3
     - A phase of 170 degrees reads as 99.9 degrees, and without gain
       compensation a converged channel saturates in two periods.
     - minor
     - Sxy is folded into the right half-plane during normalize; the CORDIC
       gain is compensated in the scaling of Syy and of the rotation's
       start vector.
     - ``solver`` (phases near +/-170 degrees, a converged channel) and the
       solver's unit test, cycle by cycle against the model
   * - L1
     - After ``rst_n`` alone the ``clk`` copies of the configuration return
       to defaults while the registers read back as programmed.
     - serious
     - The ``clk`` side captures every configuration word again when either
       domain leaves reset.
     - ``clk_reset``, ``reg_reset``
   * - L2
     - A half length changed mid-period gives unequal halves, and a blank
       count as long as the half gives a period with no accumulated frame.
     - serious
     - ``BLANK_FRAMES`` (16 to 255) and ``ACCUM_FRAMES`` (1 to 65,535) are
       separate and range-checked, loaded at period start; ``MU_SHIFT`` and
       ``SOLVER_MIN`` are loaded at solve start.
     - ``config``
   * - L3
     - An input gap right after the last accumulated frame stalls the
       correlator's drain, and the solver reads channels without their last
       products.
     - serious
     - From the FFT output onward every stage carries valid bits and
       advances on every clock; the drain and the solver run on every clock.
     - ``gaps`` (2,000-cycle gap after a period's last frame)
   * - L4
     - A sum read issued during accumulation has no memory port for almost a
       whole period and blocks every other access.
     - serious
     - Sum access is served only while the sequencer is stopped and the
       solver is idle; otherwise it returns 0 with ``ACCESS_REFUSED``.
     - ``sums`` (refused read, full dump while held)
   * - L5
     - The ECO's new flops cannot join clock leaves that already carry eight
       sinks, and the reserved status bit is removed by synthesis.
     - serious
     - Leaves at the input stage, the accumulate enable and the status
       register carry at most six sinks, with density held for about 50 new
       cells each; the ECO adds the status bit's logic.
     - floorplan and scan check script; the ECO run's frozen check
   * - L6
     - The bit that says the ``clk`` domain is in reset could never be read
       as 1.
     - minor
     - ``CLK_IN_RESET`` is synchronized into ``reg_clk`` and read without
       the handshake.
     - ``clk_reset``
   * - L7
     - J22 at 1.999 times c = 1.031 leaves the coefficient range and flips
       sign.
     - minor
     - The update saturates and is counted; the model does the same.
     - ``solver`` and the solver's unit test
   * - B1
     - ``diode_on`` and ``out_*`` would miss by 0.6 and 0.3 ns if the budgets
       counted from the clock port.
     - none
     - Not a fault: the budgets count from the mean clock arrival at the
       registers. Port registers must sit near the mean arrival.
     - sign-off timing (port skew and slack)
   * - B2
     - Three pairs and the solver in one 784 um column need 1,201 um against
       a 1,177 um core.
     - serious
     - Pairs spread over the north and south edges, at most two in a row; the
       solver in the north middle; channels sized from trial counts.
     - trial placement run with its congestion map and picture
   * - B3
     - At half input rate the swap needs 2,079 cycles, and if the input
       stops the drain never ends.
     - serious
     - The drain and the solver run on every clock and end within 1,816
       cycles; the swap waits for the next frame boundary, which at full rate
       comes within 2,048 cycles.
     - ``workload`` (``FIGURE swap_latency_cycles``) and ``gaps``
   * - B4
     - SRAM address and data need 0.3 to 0.42 ns of hold at the fast corner
       against about 0.2 ns of clock-to-output.
     - minor
     - Macro clock pins are scheduled 0.2 to 0.3 ns early.
     - fast-corner hold report and hold-buffer count after the tree
   * - B5
     - SRAM read slack is about 1.0 ns, not 1.3 ns.
     - minor
     - Capture flops at the macro pins and the early macro clock of B4.
     - slow-corner read-path report after placement and after the tree
   * - B6
     - The three-column floorplan did not fit the plan's own outline.
     - minor
     - The arrangement of B2.
     - trial placement run
   * - R1
     - A register swap during a period mixes two banks in one period's sums,
       so the sky power does not cancel and the solver applies a false
       ratio. A change of the requantization shift between halves does the
       same.
     - serious
     - A register swap that takes effect after the period's first
       accumulated frame drops the period without a solve. ``REQ_SHIFT`` is
       loaded at period start.
     - ``config``
   * - R2
     - With 10 fractional bits, an update below half an LSB rounds to
       nothing, so a gain error under 1.6% at ``MU_SHIFT`` = 5 is never
       corrected.
     - serious
     - Coefficients are stored with 14 fractional bits in the 16-bit fields
       of each row; the Jones multipliers use the upper 12 bits and the
       solver updates all 16.
     - ``solver`` and the solver's unit test
   * - R3
     - A coefficient write waiting across ``rst_n`` is acknowledged and then
       overwritten by the identity load.
     - serious
     - The ``clk`` side of the crossing and ``CLK_IN_RESET`` stay in reset
       until the identity load has ended, so the write lands after it.
     - ``clk_reset`` (write to channel 40 during ``rst_n``)
   * - R4
     - A sum read while the solver still reads the correlator memories gives
       one of them the other's word.
     - serious
     - Sum access is refused unless the sequencer is stopped and the solver
       is idle.
     - ``sums`` (read during a solve after ``CORR_EN`` is cleared)
   * - R5
     - After a misplaced frame strobe the plan does not say whether the
       counters run on or restart, and either reading delivers wrong frames.
     - serious
     - The block realigns to the new strobe as after ``rst_n``: zero FIR
       history, no output until a complete new frame, a new diode period;
       the Jones banks are kept.
     - ``framing``
   * - P1
     - At the low end of each estimate the plan reaches 95.45 mW, and the
       gating estimate rests on how rarely outputs change rather than on how
       often each enable is open.
     - serious
     - Each step is measured on the clock tree's database with the workload's
       activity of that netlist, before routing is started.
     - the estimate on the gated netlist's tree (92.8 mW, run-9); sign-off
       power at both levels (so-7, eco-3)
   * - P2
     - An enable taken from a flop opens a cycle late, so the first load of a
       burst, or the last stage of a pipeline behind the group, is lost.
     - serious
     - Each enable covers every cycle in which its group can load, with enable
       flops forced open while ``rst_n`` is low; the solver update's gate stays
       open two cycles past the solve for its multiplier pipeline.
     - ``make gate-check``: shadows of every gated group as release 1.1 loaded
       them, in all bench runs; it found that pipeline and a closed gate during
       reset, both fixed, and fails with one gate forced closed
   * - P3
     - Flops added by the ECO on a gated leaf miss flags while the gate is
       closed.
     - serious
     - The registers at the ECO sites (input stage, accumulate enable, status
       bits) stay on the free clock, so their leaves are ungated.
     - the clock report's ECO leaf items; the ECO bench's ``flags`` run and
       the ECO sign-off (eco-3). No flow check names the gate above an ECO
       leaf.
   * - P4
     - Sizing and gating move the mean register arrival against the macro
       rows, and the fast window is only 0.1 ns wide.
     - serious
     - The tree step chooses the macro rows after sizing and balancing, and
       the rows are of ``sg13g2_buf_8`` so that their delay scales with the
       sized tree's between corners.
     - the clock report's macro offsets at every corner on the final database
       (so-7)
   * - P5
     - Gates added on the latest sinks raise the insertion delay toward 3.0 ns.
     - moderate
     - Every gate is a branch root fed from the trunk's end or the channel's
       feed, and the balance counts it as a branch.
     - the clock report's insertion delay at every corner (so-7)
   * - P6
     - The slew rule is set on the placement estimate only, and the gate's own
       output is not covered.
     - moderate
     - Each gate drives one buffer beside it; the clock report holds every
       clock pin to 150 ps on the final database at every corner.
     - the clock report's clock pin slew (so-7)
   * - P7
     - Hold at the fast corner changes with sizing and gating, in both modes,
       and downsizing after routing can break limits.
     - moderate
     - Hold is repaired after the tree with scan enable free; the downsizing
       step is left off (0.14 mW, and 0.44 ns of setup lost after rerouting).
     - sign-off hold in both modes at every corner; the scan shift of every
       chain on the final netlist (so-7)
   * - P8
     - The sign-off power could give the gated nets the full clock activity.
     - moderate
     - The sign-off simulates the final netlist, gates included; the estimate
       uses the same simulation on the stage's netlist.
     - sign-off power at both levels (so-7, eco-3): registers against release
       1.1 in the power table
   * - P9
     - The plan lists no registers that must never be gated.
     - moderate
     - Synchronizers, reset synchronizers, the ``reg_clk`` domain, the ECO
       sites and the port registers stay on the free clock (specification,
       Power).
     - sign-off crossings and port budgets (so-7)
   * - P10
     - A suppressed SRAM read can leave stale data in use, and the macro model
       may show no saving.
     - moderate
     - No access was removed: every read and write found feeds a register
       that loads it.
     - not applicable
   * - S1
     - Every input of the change taps an existing net, and a metal-only
       change cannot resize that net's driver, but the reach rule covers only
       the net that a spare drives. A net that the post-route repair left at
       0.63 ns on an X1 driver has about 13 fF to spare (``sg13g2_inv_1``
       rises in 0.63 ns at 87.7 fF and in 0.70 ns at 100.8 fF at the slow
       corner), and a 100 um branch with one pin adds about 20 fF. The flag
       ECO met this case on ``u_corr._1537_`` (0.80 ns in eco-3a), and only a
       change of cells mended it. A used spare flop's output is such a net
       too, because it already drives its chain step, and the scan repair
       upsized two of the 29 spare flops for long steps on the first build.
     - serious
     - Proposed: the metal stage reads the edge and load of every net that it
       taps on the ECO revision's routed database, with the new branch
       estimated, before it chooses the tap. Where the branch would take the
       net past 0.63 ns, the tap goes through a spare ``sg13g2_buf_2`` or an
       inverter pair of the group (``inv_1`` and a ``nand2_1`` with one input
       tied high) placed at the tap. The stage stops on a pin over the limit
       instead of listing it. Adopted in part: the metal-only stage stops on
       any changed net over the slew, capacitance or fanout limit on its own
       extraction, and the mapping gives a tap at the fanout limit to a
       spare ``buf_2``. A new load beyond the 178 um reach of its net's
       other pins now gets a repeater (a spare buffer, a multiplexer with a
       tied select, or an inverting pair of one group) within a fifth of the
       run off the way (run-11). Taps are still not chosen by the tapped
       net's own slew before the branch; the stage's check after the route
       is what stops such a case.
     - the metal-only stage's electrical check (``make metal-self-tests``
       fails it on a bad input) and sign-off slew at the metal level
   * - S2
     - Three of the four new flops need a reset (``FLAG_IGNORE`` from
       ``reg_rst_n``, the copy and the in-effect register from ``rst_n``),
       but every spare flop has its reset on a ``tiehi`` and no spare serves
       as a reset buffer. The reset trees are built at eight loads a buffer.
       On a routed ECO-level layout of release 1.2, 62 of the 70 nets of the
       ``rst_n`` tree and 10 of the 21 of the ``reg_rst_n`` tree carry eight
       loads, so the change must put a ninth load on a leaf, over the kit's
       fanout limit, or run a long wire from a leaf with room.
     - moderate
     - Adopted (specification, Spare cells): the reset pin of every spare
       flop joins its domain's reset tree, which is built after the spares
       are placed, so the tree counts it among its loads. Its data input
       stays on the ``tiehi``. A register without a reset (bit 67 of the held
       word) takes a spare whose reset pin moves to the group's ``tiehi``.
     - sign-off fanout, slew and recovery at the base and metal levels; the
       four-state simulation of the metal level's RTL and final netlist
       (``make metal-signoff``)
   * - S3
     - The spares take 8,852 um2 against about 9,700 um2 left under the
       floorplan check's 52.5% at the ECO level, which leaves about 820 um2
       (0.03% of the core). The base moved by 0.2% of the core (about
       6,450 um2) between releases 1.1 and 1.2, and the number of groups
       follows the placement (points dropped, groups added for reach) rather
       than a budget. A base whose repair and tree come out as release 1.1's
       did puts the ECO level over 52.5% with the outline frozen.
     - moderate
     - Proposed: the spare stage takes its budget from the measured headroom
       with a stated margin, stops adding plain groups at the budget and
       reports the figure, and the floorplan check fails when the spares
       exceed it.
     - the floorplan check's utilization and ``spares`` items on the final
       database of the base and ECO levels
   * - S4
     - The base is placed again with 842 spare cells and 29 more clock sinks,
       so release 1.2's margins do not carry over. The Jones X pair led the
       registers by 0.600 ns at slow against 0.6 ns, hold at fast stood at
       +0.022 ns, and the macro rows were chosen on so-7a's drift.
     - minor
     - The sinks at the ECO sites are answered: the tree's six-sink rule
       counts every sink, spares included. Proposed: the macro rows are chosen
       again on the drift of this base's first build, and the base signs off
       in full before the flag ECO and the metal revision are made on it.
     - the clock report's macro offsets and ECO leaf items, and sign-off hold,
       on the base's final database
   * - M1
     - Nothing checks that the revision is metal-only. Its sign-off
       configuration has no ``[frozen]`` table, and the plan names no
       comparison of the layers outside Metal1 to Metal3, Via1 and Via2 with
       the ECO revision's. A plain reroute also moves neighbouring wires on
       Metal4 and Metal5, and a stage built like the flag ECO's removes and
       inserts fill and repairs antennas with diodes. Each of these passes
       DRC, LVS and timing and leaves a revision that needs new base masks.
     - serious
     - Adopted: the metal level's ``[frozen]`` table starts from the ECO
       revision's final database and keeps ``base_layers`` (master, place and
       orientation of every cell, fill included), ports, pins, pin order and
       outline, with Metal4, Metal5, TopMetal1, TopMetal2 and their vias held.
       The clock tree is not kept by name, because the used spare flops take
       their registers' names; the layout stage fails on any held wire that
       changes.
     - the metal level's frozen check; the layout stage's cells, layers and
       held-wire checks (``make metal-self-tests``)
   * - M2
     - ``FLAGGED`` is gated by the in-effect register, which follows the copy
       only at frame starts at the correlator, about 153 edges behind the
       input, while flags are judged per sample. After ``rst_n`` with the bit
       set, flagged samples set ``FLAGGED`` until the first frame reaches the
       correlator (edge 220 at full rate, later with gaps), although no frame
       is vetoed. After a set, flags taken between the capture and the next
       start edge set ``FLAGGED`` and veto nothing, so writing the bit,
       clearing ``FLAGGED`` and reading it back can return 1. After a clear,
       flags in the same window veto frames and never set ``FLAGGED``.
     - moderate
     - Proposed: the set term is gated by the copy, which sits beside the
       status register, and the in-effect register goes. ``FLAGGED`` then
       follows the bit from the capture (edge 69 after ``rst_n``), and no flag
       that it ignores after a set can veto a frame, because every frame that
       such a flag reaches starts later with the copy at 1. Flags taken before
       a clear can still veto frames after it, and the interface says so. It
       also tells software to clear ``FLAGGED`` no sooner than 16 cycles of
       ``reg_clk`` after the ``CONTROL`` write, because a configuration round
       that waits behind another can reach ``clk`` after a later access.
     - metal bench runs that set and clear the bit and pulse ``rst_n`` with
       flagged samples, to be added (the ECO's ``flags`` run has no
       ``FLAG_IGNORE`` case)
   * - M3
     - Bit 67 of the held word will be a spare flop that keeps its spare name,
       because renaming it would change a sink that the frozen clock tree
       names. The crossing list and the functional SDC find the held word by
       ``u_csr.u_reg_side.config_word*``, so the crossings check reports the
       path into the copy as unlisted, and the timer checks it as a plain
       ``reg_clk`` to ``clk`` path without its hold false path. Hold then
       fails by roughly 0.5 ns at fast, where ``clk`` reaches its registers
       about 0.96 ns after its port and ``reg_clk`` its latest sink after
       0.26 ns.
     - moderate
     - Adopted otherwise: a used spare flop is renamed in place to its
       register's name, so the crossing list and the SDC's exceptions find
       it as they find the other bits of the held word. On a development
       database the crossings check failed with the spare names and passed
       with the renames.
     - sign-off crossings and hold at the metal level
   * - M4
     - The named masks leave no antenna repair. The flag ECO needed two
       antenna rounds on its 131 rerouted nets (eco-1), and the routed
       layouts carry the repair's diodes, but a metal-only change can neither
       add a diode nor move a wire up to Metal4, and the mix holds no
       ``sg13g2_antennanp``. A new branch on Metal2 or Metal3 that joins a
       piece of an existing net reaching its driver only through Metal4 is
       left without a diode through the Metal2 and Metal3 etches.
     - moderate
     - Proposed: every group holds one ``sg13g2_antennanp`` (5.44 um2, about
       470 um2 for 86 groups, within the budget of S3) with its pin open, so
       that a new branch can take a diode in Metal1. The metal stage starts
       each new branch where the net reaches its driver on Metal3 or below.
       Adopted in part: the layout stage starts each new branch where the
       kept wire reaches its driver below Metal4 whenever such a segment has
       room for it (on so-8's ECO database a branch at the far end of a wire joined to its
       driver only through Metal4 failed the stage's antenna check), and it
       fails on a changed net over the antenna ratio. No spare diode is
       placed, so a change that needs one stops there.
     - the layout stage's antenna check and sign-off antenna at the metal
       level
   * - M5
     - The plan ends at sign-off. Neither the integration notes nor the
       hand-off views cover the metal revision, and CI, ``make signoff`` and
       ``make handoff`` run two levels. The chip team is not told which of its
       masks change (the block's Metal1 to Metal3, Via1 and Via2), or that the
       change applies only to a chip that carries release 1.3's ECO revision,
       whose base layers differ from release 1.2's because the base was placed
       again with spares. Its timing views differ on every changed net.
     - moderate
     - Proposed: an integration section for the metal revision (slot, masks,
       views, ``VERSION``, and when to set ``FLAG_IGNORE`` at bring-up), its
       views from ``make handoff``, and the level in CI (early sign-off on its
       synthesized netlist, bench, mutants) and in ``make signoff``, as the
       requirements ask for every level.
       Adopted: the integration notes' metal-only sections, ``make handoff``
       and ``make signoff`` over three levels, and CI's lock, design, bench and
       mutant groups on the metal level's copy.
     - the view check of ``make handoff`` and CI's ``metal-ci-signoff``
   * - M6
     - Some outcomes are not stated exactly enough to verify from. The
       interface says that the first frame starting after the bit reaches
       ``clk`` is accumulated, which holds only where the sequencer
       accumulates. It defines the start edge by the launch at ``out_*``,
       which does not happen while ``OUT_EN`` is clear. The ECO's table for
       ``FLAGGED`` at the register port has no exception for the bit. A
       restart is not listed. After ``reg_rst_n`` the copy is said to keep
       the last word sent, but a round that the reset cuts off may or may not
       have been captured.
     - minor
     - Proposed: the frame is handled as one without flags. The start edge is
       the edge at which the correlator takes the frame's first pair, whatever
       ``OUT_EN`` is. The ``FLAGGED`` table excepts samples taken with the bit
       in effect. A restart clears the history and keeps the copy. Until the
       capture after ``reg_rst_n`` the copy holds the old or the new value,
       and the order is free.
     - metal bench runs with ``OUT_EN`` clear, a restart, and ``reg_rst_n``
       in each cycle of the ``CONTROL`` round, to be added
