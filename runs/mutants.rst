Mutant runs on the RTL bench
============================

The first mutant run passed its bars (26 of 30 over all modules and 14 of 20
in control logic) but left nine survivors. Each got a better test in the
bench, except where the mutant changes no port under any input that the
specification allows. The record below is from ``signoff run --only
mutants`` at the commit that added the tests.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - seed 1, before
     - 30 of 30
     - 14 of 20
     - 9
   * - seed 1, after
     - 30 of 30
     - 17 of 20
     - 98, 100, 105
   * - seed 2, after
     - 30 of 30
     - 18 of 20
     - 103, 110

Coverage at the same commit was 99.1% of lines and 99.1% of branches.

New checks
----------

* Saturation counted on the wrong product (11): the solver case has a
  channel whose imaginary part alone clamps, and ``SOLVE_COUNTS`` must count
  it.
* A read that writes (13, 101): every read-write register is written with a
  distinct value and read with junk on ``csr_wdata``, then read again.
* Bit 7 of a square inverted (17): the error cancels over a whole period, so
  a period is cut in its on half and its partial sums are compared.
* A register swap landing in the cycles before a period's last pair (96): a
  sweep of 0 to 12 idle cycles before the next frame reaches the Jones
  stage.
* One row of a bank written through the other (106): a row is written and
  the other row of the same channel read back, with each bank as the
  shadow.
* ``MU_SHIFT`` left out of the configuration capture (108): ``MU_SHIFT`` is
  the only write before the second solve.

Survivors
---------

The survivors below come from ``signoff run --only mutants`` at commit
550a465, with seed 1 and seed 2, after the join-window trials, the capture
check and the proofs described here were added. Numbers follow the RTL, so
the same change has carried other numbers in earlier draws (98, 99 and 103
for the skip flag, 105 and 107 for ``jon_first``, 100 and 102 for the
configuration request, 110 for the continuous handshake).

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - seed 1
     - 30 of 30
     - 17 of 20
     - 99, 103, 108
   * - seed 2
     - 30 of 30
     - 17 of 20, and 98 proved equivalent
     - 94, 103, 109

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 99 (seed 1)
     - next value of the solver's skip flag inverted (``pfb_solver.sv:238``)
     - proved, no change at the solver's ports
   * - 103 (seed 2)
     - skip flag stored inverted (``pfb_solver.sv:236``)
     - proved, no change at the solver's ports
   * - 108 (seed 1)
     - next value of ``jon_first`` inverted (``pfb_jones.sv:480``)
     - proved, no change at the block's ports
   * - 103 (seed 1)
     - configuration request no longer waits for a low acknowledge
       (``pfb_csr_reg_side.sv:261``)
     - survives, loses a word only with ``clk`` slower than ``reg_clk``
   * - 109 (seed 2)
     - configuration handshake runs continuously
       (``pfb_csr_reg_side.sv:261``)
     - survives, changes only when a word is captured, within the limit
   * - 94 (seed 2)
     - ``coef_read_stage`` loses its reset (``pfb_jones.sv:365``)
     - proved, no change at the Jones stage's ports with a reset of at
       least one ``clk`` cycle

Proofs
~~~~~~

``make formal-mutants`` runs ``tests/formal/prove_mutants.sh``. Each check
builds a miter in Yosys from a unit and a copy changed by a committed patch
or a ``sed`` mask, turns the SRAM wrappers into ports that both copies
share, starts every register at zero, as the sign-off command's own proof
does, and lets ABC decide it (``&scorr`` and ``dprove``). A plain miter of
the solver and the skip mutant stayed undecided after 5 minutes, so the
proof is split in two.

* The update takes the skip flag only in cycle 0 of a channel's update.
  ``pfb_solver_update`` is proved equal to a copy in which ``skip_in`` is
  free in every other cycle.
* In the miter of the solver and each mutant, only ``skip_seen`` is
  compared, the flag in that cycle and 0 otherwise. ABC proves it with an
  invariant of 44 clauses for 99 and 42 for 103.

``jon_first`` is not equal at the Jones stage's own port, because the
mutant toggles it in cycles without ``jon_valid``. The miter with every
port compared fails in frame 1. With ``jon_first`` replaced by
``jon_valid && jon_first`` and every other port compared, it is proved, and
``pfb_output`` and ``pfb_corr`` are proved equal to copies in which
``jon_first`` is free while ``jon_valid`` is 0. These are its only readers
in ``rangpur_pfb``.

Mutant 94 (seed 2) leaves ``coef_read_stage`` without a reset, so the flop
takes ``coef_read_issue`` at every edge of ``clk``. That is 0 while
``rst_n`` is low, because ``coef_pending`` is reset, so the first edge
inside a reset clears the flop. The specification holds ``rst_n`` low for
at least 4 cycles with the clock running. The miter takes the reset at the
clock, so every reset in it spans at least one edge, and it compares every
port of ``pfb_jones`` in every cycle. The same change on ``init_done``
keeps the identity load from running after a second reset, and its miter
fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - solver, mutant 99
     - proved, 29 s
   * - solver, mutant 103
     - proved, 30 s
   * - solver, flag loaded inverted (changes the ports)
     - fails, frame 35
   * - update reads ``skip_in`` only in cycle 0
     - proved
   * - Jones stage, mutant 108
     - proved, 10 s
   * - Jones stage, ``jon_first`` loaded inverted (changes the ports)
     - fails, frame 29
   * - Jones stage, mutant 108 with ``jon_first`` compared in every cycle
     - fails, frame 1
   * - output and correlator read ``jon_first`` only with ``jon_valid``
     - proved, both
   * - output and correlator with the mask inverted
     - fail, both
   * - Jones stage, mutant 94 (seed 2)
     - proved, 18 s
   * - Jones stage, ``init_done`` without a reset (changes the ports)
     - fails, frame 66

All 13 checks give the expected result, and the target takes 2 min 58 s.

Configuration request and handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants change ``config_req`` at the port of ``pfb_csr_reg_side``, so
neither is equal at its unit. At the block's ports they change only the
cycle in which a word is captured. Mutant 103 (seed 1) starts the next round
while the old acknowledge is still high and then drops the request a cycle
later. The ``clk`` side still takes the word if it sees that one-cycle pulse
of ``reg_clk``. Mutant 109 loads the word anew whenever the handshake is
idle, so a write can wait for a round already in flight.

A unit simulation of ``pfb_csr``, which was not committed, made 200 pairs of
back-to-back writes to ``BLANK_FRAMES`` at ``clk`` periods from 7.14 to
50 ns. The RTL and mutant 109 captured every final word at every period
that was run. Mutant 103 captured every word up to a ``clk`` period of
40 ns, the period of ``reg_clk``, and lost 10 to 80 of the 200 at half
periods of 20.5 to 25 ns (none at 21.5 ns). So the word is lost only with ``clk`` slower than
``reg_clk``, and not at twice ``reg_clk`` as we had assumed. The
specification requires ``clk`` at least twice as fast as ``reg_clk``.

What the specification allows is now tested in the config run. After two
``CONTROL`` writes 0 to 2 cycles apart, a ``SUM_DATA`` read whose request is
sampled 16 ``reg_clk`` cycles after the second acknowledge must be served
when that write cleared ``CORR_EN`` and refused when it set it, at the
bench's clock and with ``clk`` at twice the rate of ``reg_clk``. The whole
bench passes on the RTL and on copies with mutant 103 (seed 1) and 109, and
the config run fails with five such lines on a copy whose ``clk`` side
takes a word only once in 256 clocks::

    BENCH FAIL t=140592.489 ns cycle 19686: SUM_DATA was refused 16 reg_clk
    cycles after CORR_EN was cleared at the bench's clock, 0 cycles after it
    was set

The two mutants still survive, because no port shows them under the
conditions that the specification allows.

Later draw
----------

The CI check of commit 12a934b (seed 1, after the long-wire re-registering
moved the solver's shadow write a cycle earlier at its port) passed with
30 of 30 and 16 of 20 and four survivors: 94, 99, 102 and 107. 99, 102
and 107 are the skip flag, the configuration request and ``jon_first``
above under new numbers.

94 inverts the solver's write-enable decode (``slot_cycle == WRITE_CYCLE -
2``). The shadow rows are then written in every update cycle except the
right one. Every row still ends correct, because the last two writes of an
update carry the finished row, but for channel 63 those two writes come in
the cycle in which the solve ends and the cycle after, where the correct
write comes in the cycle before. A register swap accepted just after a
period's last pair joins the solver's swap and is already pending when the
solve ends, so it can take effect at a frame boundary in that very cycle
(``SOLVE_LATENCY`` 1,816). The late write then lands in the bank that has
just become the shadow, and channel 63's Y row there holds the updated
coefficients instead of the ones that were active. Nothing else shows the
mutant. Register accesses are refused during the solve and reach the banks
after the late writes, and without a pending register swap the first
boundary that a swap can take comes a cycle later.

The collisions run places this case, which the table of requests that
meet in the interface specification lists. A tone in channel 63 stands in
for the diode. Each trial holds the input before the sample that releases
the period's last pair, raises a swap request, and releases that sample so
that the last pair comes a chosen number of ``clk`` edges after the ``clk``
side takes the request. The interface specification gives that edge, the
third rising edge of ``clk`` after the ``reg_clk`` edge that first samples
``csr_req``. The bench predicts it from the two clocks' measured periods
and then checks that the request was sampled where predicted and that the
last pair left at the edge that the trial chose. The next frame is held
back so that its boundary comes 1,816 clocks after the last pair, and a
first trial without a request calibrates that gap from ``SOLVE_LATENCY``.

Requests are then taken at edges -3 to 1 of the last pair. Edge -3 must drop
the period, edges -2 to 0 must join the solver's swap and edge 1 must be
refused, each with exactly one swap. The joined trials check a
``SOLVE_LATENCY`` of 1,816 and ``PERIOD_COUNT``, the four coefficients of
channel 63 in the new shadow bank against the active bank read before the
close, and that the solve did change channel 63's Y row.

We applied the mutant by hand (``==`` made ``!=``) to a copy of the RTL and
ran the whole bench on it and on the RTL.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL with mutant 94
     - RTL
   * - before
     - all 11 runs pass
     - all 11 runs pass
   * - after
     - collisions fails, 10 pass
     - all 11 runs pass

The failing line on the mutant::

    BENCH FAIL t=936030.795 ns cycle 131061: shadow bank after a swap in the
    cycle in which the solve ended: coefficient 0ff reads 3a99d928, expected
    403fe134

With the window trials the mutant fails the coefficient check in all three
joined trials, at clock periods of 6.9, 7.0, 7.1428, 7.2, 7.3 and 7.4 ns,
and the RTL passes at each. Copies of the RTL with the window moved by a
cycle fail one trial each of the collisions run: with the register request
reaching the Jones stage a cycle later, edge -3 joins, and with the refusal
reading ``SOLVER_BUSY`` a cycle late, edge 1 joins. The collisions run of
the bench before the window trials passed on both copies. The collisions run takes 981 us of simulated
time, and the eleven runs take about 1.2 s (34 to 37 s with the build).

ECO revision
------------

The ECO level's draw in the release sign-off (eco-1) caught 29 of 30 and
17 of 20 in control logic. Its control survivors are the base's skip flag
(98 in that draw) and configuration request (102) under new numbers. The
new survivor is 13, ``u_input.flag_event`` never reset.
``make formal-mutants`` proves that every port of the ECO ``pfb_input`` is
unchanged by it in every cycle, except ``flag_event`` in the cycle in
which ``rst_n`` falls, where the RTL clears it at once and the mutant
holds it to the next ``clk`` edge (the proof over every cycle fails in
frame 2, and a control copy with ``aligned`` never reset fails both
proofs). Its only reader, ``status_flagged``, is reset by the same
``rst_n``, so we expect no block port to show the mutant, but that rests
on the RTL and was not proved. The every-cycle check stays in as a listed
miss, so ``make formal-mutants`` ends with 16 passed and 1 failed. The ECO bench's own mutant trials (23
copies of the ECO RTL, 22 caught) left the veto history that a restart
does not clear, which no port can show, since a restart always begins a
period with at least 16 blanked frames and the veto reaches at most four.

Clock-gated RTL
---------------

The draw on the RTL with the 18 clock gates (``signoff run --only
mutants``, seed 1) caught 30 of 30 over all modules and 18 of 20 in control
logic. Both control survivors are changes that survived release 1.1 under
other numbers. No bench run can catch either, so the proofs below answer
them, and the sign-off command still lists both as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Release 1.1
     - Outcome
   * - 100
     - next value of the solver's skip flag inverted (``pfb_solver.sv:279``)
     - 99 (seed 1)
     - proved, no change at the solver's ports
   * - 104
     - configuration request no longer waits for a low acknowledge
       (``pfb_csr_reg_side.sv:261``)
     - 103 (seed 1)
     - proved, no word taken early and none lost with ``clk`` at least
       twice as fast as ``reg_clk``

Skip flag
~~~~~~~~~

The sign-off command applies 100 as ``skip <= !(op_shift ? skip_channel :
skip)``, so the flag inverts at every edge of ``solve_clk`` that does not
load it. The flag is still read, as ``skip_in`` of the update, which takes
it only in cycle 0 of the next slot. That is 28 edges after the load,
counting the load's own edge, so the update always reads it after an even
number of inversions. ``solve_active`` is high from the launch to the end of
the last update, so the gate passes every one of those edges. The gate
neither hides the mutant nor shows it. It only stops the toggling between
solves, where nothing reads the flag. No input of the block can show the
mutant, and the bench cannot catch it.

We applied the change by hand to a copy of release 1.1's ``pfb_solver.sv``
and to a copy of the gated RTL, and ran the whole bench on each. All 11 runs
passed on both. The sign-off command's own proof of 100 reached its limit of
8 frames without a decision.

Configuration request
~~~~~~~~~~~~~~~~~~~~~

``pfb_csr_reg_side.sv`` has not changed since release 1.1, so 104 is the
same change as 103 (seed 1) there. The ``clk`` side now captures the word
behind ``u_config_gate``, whose enable contains ``config_req_sync``, so the
word is still taken in the same cycles.

When a write arrives during a round, the mutant starts the next round
while the old acknowledge is still high, so the request drops for a single
``reg_clk`` cycle and the word changes at the edge where it rises again. The register file's unit bench (``tests/unit/csr``) was run with
the mutant at several ``clk`` periods against a ``reg_clk`` period of
40.02 ns. Its check that a held word stays still for a ``clk`` period
around its capture fails from a ``clk`` period of 21 ns::

    ERROR 526984.251 ns [config_stress] held configuration changed right after its capture

.. list-table::
   :header-rows: 1

   * - ``clk`` period (ns)
     - RTL
     - RTL with mutant 104
   * - 7.1428, 14, 19, 20
     - passes
     - passes
   * - 21, 22.5, 25
     - passes
     - fails (15, 40 and 55 errors)

So the mutant shows only with ``clk`` less than twice as fast as
``reg_clk``, which the specification excludes, and not only with ``clk``
slower than ``reg_clk`` as the release 1.1 record has it. No port shows it
within the specification's clocks, and the bench cannot catch it.

The harness of ``make formal-mutants`` for it wires the register side, the
three synchronizers of the configuration path and the ``clk`` side as
``pfb_csr`` does, with the access path idle and the register port free.
Both clocks are flops on a common tick that toggle when a free input says
so, and each reset is held for four rising edges of its clock and then
released. Between two edges of ``reg_clk``, ``clk`` must rise and fall at
least once, which every ``clk`` of at least twice the rate of ``reg_clk``
does at 50% duty. The harness checks three things:

* no word is taken at an edge of ``clk`` if it changed after the edge
  before,
* no word changes before the edge of ``clk`` after the one that took it,
* once the handshake has run and all four request and acknowledge levels
  are low, the ``clk`` side holds the last word that the register side
  loaded.

The synchronizers are modelled as plain flops, without metastability.

Proofs
~~~~~~

The gates had broken ``make formal-mutants``. The skip register moved to
``solve_clk``, so the patches of the release 1.1 skip proofs no longer
applied and the script stopped at the first of them. The Jones stage and
the correlator instantiate a clock gate, which their file lists did not
contain. The miters of gated units now keep the gates. The library gate is
replaced by a latch model, and ``clk2fflogic`` turns ``clk`` into an input
that both copies share, so a gated register loads only on the edges that
its gate passes. In the reset checks of the Jones stage ``rst_n`` passes
through a flop on ``clk`` in both copies, so a reset still falls and rises
at an edge of ``clk``, as it did in the plain miter. The ECO input stage has
no gate and keeps the plain miter.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - solver, mutant 100
     - proved, 15 s
   * - solver, skip flag stored inverted
     - proved, 25 s
   * - solver, flag loaded inverted (changes the ports)
     - fails, frame 69
   * - solver, mutant 100 with the gate free to drop edges in both copies
     - fails, frame 69
   * - update reads ``skip_in`` only with ``capture``
     - proved, 3 s
   * - update with ``skip_in`` free while ``capture`` is 1
     - fails, frame 1
   * - Jones stage, ``jon_first`` next value inverted (108 of release 1.1)
     - proved, 36 s
   * - Jones stage, mutant 94 (seed 2 of release 1.1)
     - proved, 39 s
   * - Jones stage, ``init_done`` without a reset
     - fails, frame 133
   * - crossing, RTL, ``clk`` at twice ``reg_clk``
     - proved, 76 s
   * - crossing, RTL, ``clk`` at ``reg_clk``
     - proved, 26 s
   * - crossing, mutant 104, ``clk`` at twice ``reg_clk``
     - proved, 95 s
   * - crossing, mutant 104, ``clk`` at ``reg_clk``
     - fails, frame 81
   * - crossing, word reloaded by every write
     - fails, frame 105

A frame of the gated miters is one step of ``clk2fflogic``, and a ``clk``
cycle takes at least two. In the check that drops edges, ``scan_en`` closes
the solver's gate in both copies instead of opening it. That stands in for
a gate that misses an edge between a load and its use, and mutant 100 then
shows. With ``clk`` allowed down to the rate of ``reg_clk`` (one rising
edge between two rising edges of ``reg_clk``), mutant 104 fails, while the
RTL holds at that ratio too. In a trial with the three checks on separate
outputs, the first to fail was a word taken within a ``clk`` period of its
change. The last check reloads the word at every configuration write and
fails at the specification's ratio. The reachability search of the
crossing checks gets 10 minutes, because the default of 60 s left the RTL
at twice the rate undecided in that trial.

The other checks of the release 1.1 table give the same results as there.
The ECO input stage's every-cycle check still fails, as listed, so the
target ends with 23 passed and 1 failed, after 8 min 49 s.

Note that the register file's unit bench no longer builds as committed,
because its file list has neither the clock-gate wrapper nor a model of the
library gate. The runs above added ``rtl/pfb_clock_gate.sv`` and the gate
model of the sample unit bench to that list, and the RTL passed the eight
seeds and the four clock ratios of that bench.

ECO revision with clock gates
-----------------------------

The ECO level's draw in the release 1.2 sign-off caught 29 of 30 and 17 of
20 in control logic. Survivors 13, 99 and 103 are the ECO input's
``flag_event`` and the base's 100 and 104 above. The new control survivor
is 109, the next value of ``jon_first`` inverted (``pfb_jones.sv:615``).
The sign-off command applies it as ``jon_first <= !(multiply_stage[1] ?
pair_first : jon_first)``, the change of the ``jon_first_next`` patch (108
of release 1.1), and its own proof of 109 was undecided. The base level's
draw in release 1.2 did not take this line.

The ECO correlator reads ``jon_first`` in the veto's accumulate decision,
in ``pair_accumulated`` and in the load of ``accum_enable``. Both reads
are behind ``jon_valid``, the second through ``frame_start``. As in the
base, ``jon_first`` without ``jon_valid`` drives only two gate enables.
The sequencer's counts load only at ``frame_start`` or ``frame_end``. In
cycles without a pair the mutant can open the stage 0 gate where the RTL
keeps it closed, so the input registers take a word that is no pair. That
word reaches the products, but the operand and stage 2 registers take a
product only after a valid pair, on whose edge the gate is open in both.
The ECO does not change ``pfb_jones.sv`` or ``pfb_output.sv``, and its
``rangpur_pfb`` still connects ``jon_first`` to the Jones stage, the output
and the correlator alone.

We applied the mutant by hand to a copy of the ECO RTL made by ``make
eco-src`` and ran the ECO level's bench on it and on the ECO RTL. All 12
runs pass on both, in 59 s and 56 s with the build. The bench does not
catch it, and the proofs below show that no port can.

``make formal-mutants`` now repeats the ``jon_first`` checks on the ECO
copy that it builds with the RTL patch. The last control loads
``accum_enable`` at every ``jon_first``, valid or not, instead of at
``frame_start``, so the accumulate decision reads the flag without
``jon_valid``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Jones stage, ECO, mutant 109
     - proved, 48 s
   * - output, ECO, reads ``jon_first`` only with ``jon_valid``
     - proved, under 1 s
   * - correlator, ECO, reads ``jon_first`` only with ``jon_valid``
     - proved, 22 s
   * - correlator, ECO, with the mask inverted
     - fails, frame 1
   * - correlator, ECO, ``accum_enable`` loaded at every ``jon_first``
     - fails, frame 15

So mutant 109 changes no port of the ECO revision from a start of zeros.
The sign-off command still lists it as a survivor. ``signoff run --only
mutants`` of the ECO level after this change gave 29 of 30 and 17 of 20
again, with survivors 13, 99, 103 and 109, in 160 s. The target ends with
28 passed and 1 failed, the ECO input's every-cycle check as listed, after
12 min 44 s.

Metal-only revision
-------------------

The metal-only bench's own mutant trials left two hand-made survivors in
the clk side's copy of ``FLAG_IGNORE`` (``cfg_flag_ignore`` in
``pfb_csr_clk_side.sv``). They were listed without a proof, on the
argument that the copy is captured again on edge 69 after ``rst_n``, long
before the first frame reaches the correlator at edge 221, and that a
capture without its enable only comes a few edges early.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Patch in ``tests/formal``
     - Outcome
   * - m10
     - the copy is not cleared by ``rst_n``
     - ``metal_copy_unreset``
     - shows at ``STATUS`` after an overlap of the two resets, caught by
       the reset trial below, which is not yet in the bench
   * - m11
     - the copy loads bit 67 of the held word on every edge of ``clk``
     - ``metal_copy_every_edge``
     - shows after the same overlap, and mixes ``FLAG_IGNORE`` with the
       other ``CONTROL`` bits of a write

The argument holds only while ``reg_rst_n`` stays high. The copy feeds only
the correlator, which reads it only at a frame start, both for the veto and
for the in-effect register. So a mutant shows exactly when a frame starts
while its copy differs from the RTL's.

Copy kept through rst_n
~~~~~~~~~~~~~~~~~~~~~~~

The mutant's copy differs from the RTL's only from the fall of ``rst_n`` to
the first capture after its release. With the register side running, that
capture comes on edge 67 after the synchronized reset rises, and the first
pair reaches the correlator on edge 219 (edges 69 and 221 at the port).
With ``reg_rst_n`` low across the release of ``rst_n``, no word is sent
until 5 edges of ``reg_clk`` after ``reg_rst_n`` rises. If that is past the first start edge, the RTL's copy
is 0, since ``rst_n`` cleared it, while the mutant still holds a 1 from
before the resets. The in-effect register then loads 1 at the start edge,
and a flagged sample taken after it does not set ``FLAGGED``, which
survives ``reg_rst_n`` and reads 0 instead of 1. The specification gives
this outcome through its rows for each reset: ``rst_n`` clears the copy and
the in-effect register, and nothing is captured while ``reg_rst_n`` is low.
The bench's only trial with both resets holds each for its minimum, so
``reg_rst_n`` rises about 18 edges of ``clk`` after ``rst_n``, long before
the first start edge.

Copy loaded on every edge
~~~~~~~~~~~~~~~~~~~~~~~~~

The held word has no reset, so after the same overlap the mutant's copy
takes the 1 that the word kept through both resets, and ``FLAGGED`` reads 0
as above.

In normal operation the held word is loaded on the ``reg_clk`` edge that
raises ``config_req``. The mutant takes it on the next edge of ``clk``. The
RTL takes it two edges later, once ``config_req`` has passed the two
synchronizer flops, so the frames that start on those two edges are decided
with the new value by the mutant and with the old one by the RTL. The held
word is loaded one ``reg_clk`` edge after the write's acknowledge at the
earliest. For a write of ``FLAG_IGNORE`` alone the mutant therefore behaves
like a block whose capture comes two edges earlier, which the interface
specification allows, because it only bounds the capture to 16 cycles of
``reg_clk`` after the acknowledge. The specification does not allow it for
a write that changes ``OUT_EN`` too. It takes ``FLAG_IGNORE`` like every
other configuration bit, on the edge that captures the word, and never
captures a mixture of old and new values. ``OUT_EN`` is read on the same
start edge as the copy, so with a start edge in the window the mutant
accumulates a flagged frame as with the new ``CONTROL`` value but delivers
or drops it at ``out_*`` as with the old one. A bench trial for that case
would have to place a start edge on one of two edges of ``clk``. It has
not been written, and the reset trial below already catches the mutant.

Proofs
~~~~~~

``make formal-mutants`` builds the metal-only copy of the RTL from the ECO
copy and ``eco/metal/rtl.patch``, and adds the checks below. The correlator
is proved equal to a copy in which ``flag_ignore`` is free except at
``jon_valid && jon_first``. The other checks use a harness
(``tests/formal/flag_ignore_path.sv``) that puts a second, changed clk side
beside the register file's own, on the same configuration crossing, and
compares the two copies. Both clocks are flops on a common tick. ``clk``
runs at two to eight times the rate of ``reg_clk`` (5.6 at the specified
rates), and each synchronized reset falls at any tick, is held for at
least four edges of its clock and is released at a falling edge.
``clk_ready`` rises on edge 66 after the release of ``rst_n``, as in the
identity load. Without the upper bound on the ratio, ``reg_clk`` could
stop and no word would ever be captured.

* From the first capture after the release of ``rst_n``, with both resets
  free, the two copies are equal.
* From edge 218 after the release, the last before a pair can reach the
  correlator, the two copies are equal, with ``reg_rst_n`` released once
  and kept high.
* With every ``CONTROL`` write giving bit 4 the value of bit 0, ``OUT_EN``
  and the copy agree at every frame start after the first capture. The
  harness lets frames start from there on, earlier than the block can.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - correlator reads ``flag_ignore`` only at a frame start
     - proved, 4 s
   * - m10, copies from the first capture, both resets free
     - proved, under 1 s
   * - m11, copies from the first capture
     - fails, frame 401
   * - copy inverted, copies from the first capture
     - fails, frame 327
   * - RTL, ``OUT_EN`` and the copy at every frame start
     - proved, under 1 s
   * - m10, ``OUT_EN`` and the copy at every frame start
     - proved, under 1 s
   * - m11, ``OUT_EN`` and the copy at every frame start
     - fails, frame 401
   * - m10, copies from edge 218, ``reg_rst_n`` released once
     - proved, 121 s, invariant of 1,257 clauses
   * - copy inverted, copies from edge 218, ``reg_rst_n`` released once
     - fails, frame 929
   * - m10, copies from edge 218, both resets free
     - fails, frame 1175

A frame is one tick, and a ``clk`` cycle takes at least two. The lines
of ``make formal-mutants`` for these checks::

    correlator, metal, reads flag_ignore only at a frame start: proved (must be proved)
    metal, metal_copy_unreset, copy after the first capture: proved (must be proved)
    metal, metal_copy_every_edge, copy after the first capture: failed (must be failed)
    metal, metal_copy_inverted, copy after the first capture: failed (must be failed)
    metal, rtl, OUT_EN and the copy at every frame start: proved (must be proved)
    metal, metal_copy_unreset, OUT_EN and the copy at every frame start: proved (must be proved)
    metal, metal_copy_every_edge, OUT_EN and the copy at every frame start: failed (must be failed)
    metal, metal_copy_unreset, copy from edge 218, reg_rst_n released once: proved (must be proved)
    metal, metal_copy_inverted, copy from edge 218, reg_rst_n released once: failed (must be failed)
    metal, metal_copy_unreset, copy from edge 218, both resets free: failed (must be failed)
    38 passed, 1 failed

The failed check is the ECO input's every-cycle check, listed above as a
miss. The target took 26 min 20 s, and the metal-only checks alone take
11 min 11 s.

The proofs compare the copies, not the block's ports. The step from the
copies to the ports rests on the correlator check, on ``rangpur_pfb``
connecting ``cfg_flag_ignore`` to the correlator alone, and on the first
pair after ``rst_n`` coming on edge 221 at the port, and it was not proved
as one miter. A first harness held the register file and the correlator, compared
every port and the in-effect register, and had no upper bound on the
ratio. Its miter for m10 was undecided after 9 minutes, with ABC's default
of 60 s for the reachability search.

Reset trial
~~~~~~~~~~~

The new trial follows the reset trials of the ignore case. With
``FLAG_IGNORE`` in effect and ``FLAGGED`` clear, both resets fall together,
``rst_n`` rises after its minimum of 4 cycles and ``reg_rst_n`` after 100
cycles of ``reg_clk``. A flagged sample is taken one edge after the first
start edge, at edge 85,685 against 85,954 for the rise of ``reg_rst_n``,
and ``FLAGGED`` must then read 1. The model gives the expected value from
the same reset rows. We ran the trial on a copy made by ``make metal-src``,
with the change to ``tb/tb_ignore.svh`` and ``model/gen_cases.py`` made in
that copy, so the committed bench patch does not contain it yet.

.. list-table::
   :header-rows: 1

   * - ``clk`` period (ns)
     - RTL
     - m10
     - m11
   * - 6.9, 7.1428, 7.4
     - ``flags`` passes
     - ``flags`` fails
     - ``flags`` fails

The failing line, the same for both mutants::

    BENCH FAIL t=614838.417 ns cycle 86088: rst_n at the minimum length within
    a reg_rst_n held past the next start edge, flag event 1 edges after the
    next start edge: FLAGGED: address 03 reads 00000000, expected 00000020
    under mask 00000020

The other eleven runs of the metal-only bench pass on the RTL with the
change. ``signoff run --only mutants`` was not run on the metal-only level.
