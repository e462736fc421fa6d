Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second review of the
plan followed, with the R cases below, and the power plan of release 1.2
was reviewed in the same way, with the P cases. Each row gives the failing case, its
severity, the fix now in the specification, and the bench run or flow run
that covers it. Bench runs are named by their ``+test`` argument.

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
