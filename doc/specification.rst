Rangpur-PFB specification
=========================

Rangpur-PFB channelizes one dual-polarized element of a phased-array feed.
Samples of the X and Y polarizations arrive interleaved, one per clock, pass
a three-tap polyphase FIR and a 64-point FFT, and every channel pair is
corrected by a 2x2 complex Jones matrix before it leaves for the beamformer.
A correlator integrates the corrected signal while a noise diode is switched
on and off, and a solver turns the integrated sums into a fractional update
of the Jones coefficients once per diode period. The receiver chip carries
eight of these blocks.

The block is flat, in IHP SG13G2, with ten SRAM macros, and runs at 140 MHz at
the slow corner (1.08 V, 125 C). Ports and registers are given in the
interface specification. This document gives the function, the arithmetic
exactly enough to build a bit-exact model from, the calibration loop and its
cycle budget, resets, the floorplan and the clocking.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Rate
     - Contents
   * - ``clk``
     - 140 MHz (7.1428 ns)
     - sample pipeline, correlator, solver, every SRAM
   * - ``reg_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - register port and register file

Both clocks must run while their resets are asserted and afterwards. The
register crossings assume that ``clk`` runs at least twice as fast as
``reg_clk``, which the rates above give with a wide margin.

The block has two modes. In ``func`` both clocks run at their rates. In
``shift`` both clocks run at 25 MHz from their own ports, ``scan_mode`` and
``scan_en`` are 1, and eight scan chains shift. Capture is not a signed-off
mode.

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are active low, asserted asynchronously and released through a
two-flop reset synchronizer in their own domain. While ``scan_mode`` is 1
the synchronizers are bypassed and the port drives the reset directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 4 cycles of ``clk``
     - the whole ``clk`` domain: input, FIR, FFT, Jones bank select,
       correlator sequencer, solver, status, counters and the ``clk`` side
       of both crossings
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - the register file, the ``reg_clk`` side of both crossings and the
       register port

After ``rst_n`` rises, the ``clk`` domain loads identity matrices into both
Jones banks, one channel a cycle for 64 cycles. The ``clk`` domain counts as
in reset until that load has ended. Counting the first rising edge of ``clk``
after ``rst_n`` rises as edge 1, a sample presented at edge 68 or later is
accepted, and every earlier one is dropped. The ``clk`` side of the register
crossing stays in its reset state until the same edge, and so does the live
bit ``CLK_IN_RESET``, so no acknowledged coefficient write can be overwritten
by the identity load.

Each reset can be asserted alone.

* ``rst_n`` alone: the register file keeps its contents. When the ``clk``
  domain is ready again it captures every configuration word anew, so the
  programmed enables and parameters apply without a register write. An
  access that needs the ``clk`` domain and is waiting or in flight is
  completed once, on the reset state, after the ``clk`` domain is ready.
  An access that the ``clk`` side completed less than one ``reg_clk`` cycle
  before ``rst_n`` falls is either acknowledged within 3 edges of
  ``reg_clk``, its effect cleared by the reset, or performed again on the
  reset state and acknowledged when the ``clk`` domain is ready. The host
  sees one acknowledge in both cases.
* ``reg_rst_n`` alone: the register file returns to its reset values and the
  ``clk`` domain captures them, exactly as after a write. ``RANGE_ERROR``,
  which is kept in the ``reg_clk`` domain, clears, and the other sticky bits
  of ``STATUS`` survive. The sample pipeline
  keeps running. An access that was in flight when ``reg_rst_n`` fell was not
  acknowledged, and it has been performed at most once.

Sample path
-----------

All arithmetic is in two's complement. ``>>>`` is an arithmetic shift right
that rounds toward minus infinity. ``sat16(v)`` clamps v to
[-32768, 32767]. Rounding "half up" adds half an LSB before the shift.

Input
~~~~~

A sample is accepted on each clock on which ``in_valid`` is 1 and the
``clk`` domain is ready. ``in_data`` holds I in [15:8] and Q in [7:0], both
signed 8-bit. Samples alternate X, Y, X, Y, and a frame is 128 samples, 64 of
each polarization. Position p (0 to 127) counts the samples of a frame,
polarization is p[0] (0 for X), and the time index within the frame is
n = p >> 1.

``in_frame`` is read only with ``in_valid``. It must be 1 on position 0 and
0 elsewhere.

* After a reset, samples are dropped until the first sample with
  ``in_frame`` set, which starts frame 0. This is not an error.
* A strobe on a position other than 0 sets ``FRAME_ERROR``. That sample
  becomes position 0 of a new frame and the pipeline restarts.
* A missing strobe on position 0 sets ``FRAME_ERROR``. The sample and all
  that follow are dropped until the next strobe, at which the pipeline
  restarts.

A restart realigns the block to the new strobe as after ``rst_n``, but keeps
the Jones banks, the bank select, the register contents, the status and the
counters. The FIR treats its history as zero, the diode sequencer starts a
new period, and the first frame that starts at the restart is the next one
delivered whole. The FFT delivers word r of a frame together with the 138th
sample after that frame's sample r (sample r + 10 of the next frame), and a
restart drops every word that was not delivered before it. So the frame
before the restart, and after a missing strobe also the one before that,
leave only their leading pairs or none. A solve in progress completes.

``in_flag`` is not read in this revision.

Polyphase FIR
~~~~~~~~~~~~~

The FIR has T taps, set by the parameter ``TAPS`` to 3 or 4, and the block is
built with three. With four taps, trial synthesis counted about 62,000 cells
against the planned 33,000, so we took the smaller count, which comes
nearest.

Each tap count has its own window of N = 64 T coefficients H[k], 12-bit
signed::

    w[k] = sinc((k + 0.5 - N/2) / 64) * sin^2(pi * (k + 0.5) / N),   k = 0..N-1
    H[k] = round_half_away_from_zero(2047 * w[k] / max(w))

with sinc(x) = sin(pi x) / (pi x). The window is symmetric, and its two
centre coefficients H[N/2 - 1] and H[N/2] are 2047 (H[95] and H[96] for three
taps). Note that the three-tap window is computed for its own length and is
not the four-tap window with one tap left out.

For frame m, polarization P and time index n, with x_m[n] the 8-bit I or Q
component of that sample and the T most recent frames of the same
position::

    acc  = sum over t = 0..T-1 of  H[64 * (T - 1 - t) + n] * x_(m-t)[n]
    y    = (acc + 8) >>> 4

I and Q are filtered alike. A frame older than the last restart or reset
counts as zero, so the first T - 1 frames after either use fewer taps.

The FIR output is 16 bits a component and cannot overflow. With three taps
the coefficient magnitudes of one time index add up to at most 2,099, so the
magnitude of acc stays within 2,099 * 128 = 268,672 and y within -16,790 to
16,663. Four taps give 2,352 and y within -18,808 to 18,677.

The delayed samples of each position are kept in FIR_D1 (the previous frame,
16 bits) and FIR_D23 (the two frames before it, 32 bits, the nearer one in the
upper half). Each accepted sample reads its position's delayed samples and
writes the shifted set back. With three taps the lower half of FIR_D23 is
written with zeros and never used. Both macros stay, so the floorplan does
not depend on the tap count.

FFT
~~~

Each polarization's frame of 64 complex FIR outputs is transformed by a
64-point radix-2 squared decimation-in-frequency FFT. The two polarizations
share the hardware sample by sample, so every delay in the pipeline is twice
the textbook length (64, 32, 16, 8, 4, 2). The FFT advances only on accepted
samples, so a frame leaves only as the next frame's first ten samples come
in.

The transform is defined on an array a[0..63] of complex values with 16-bit
components, a[n] = y[n], in three radix-2 squared stages of size
L = 64, 16 and 4. Each stage works on every block of L consecutive entries
(offset o) with h = L/2 and q = L/4:

1. Butterfly I: for j in 0..h-1, with u = a[o+j] and v = a[o+j+h], set
   a[o+j] = half(u + v) and a[o+j+h] = half(u - v).
2. Butterfly II: for each half b in {0, 1} and j in 0..q-1, with
   u = a[o+b*h+j] and v = a[o+b*h+j+q], replace v by -j*v when b = 1
   (that is (v.im, -v.re)), then set a[o+b*h+j] = half(u + v) and
   a[o+b*h+j+q] = half(u - v).
3. Twiddle, for L = 64 and L = 16 only: the entry at r = o + b*h + g*q + j
   (b, g in {0, 1}, j in 0..q-1) is multiplied by W_L^(j * (b + 2g)).

``half`` works on each component at full precision, half(s) =
sat16((s + 1) >>> 1). The twiddle W_L^m = exp(-2 pi i m / L) is stored as
``wr = round_half_away_from_zero(16384 * cos(2 pi m / L))`` and
``wi = round_half_away_from_zero(-16384 * sin(2 pi m / L))``. A twiddle
multiplication of (xr, xi) gives::

    re = sat16((xr * wr - xi * wi + 8192) >>> 14)
    im = sat16((xr * wi + xi * wr + 8192) >>> 14)

After the last stage, entry r holds channel k = bitreverse6(r). The FFT
delivers the entries in order r = 0..63, X then Y for each r, so channels
leave in bit-reversed order. The scaling by one half in every butterfly
divides the transform by 64 and keeps every stage within 16 bits.

The stage 1 delay (64 samples) is in FFT_D64 and the stage 2 delay (32
samples) in FFT_D32, each a ring that wraps at its delay length. The shorter
delays are registers.

Jones stage
~~~~~~~~~~~

Each channel k has a 2x2 complex matrix J. A coefficient is stored as 16-bit
real and imaginary parts with 14 fractional bits (range -2 to just under 2).
The multipliers use the upper 12 bits, c = J >>> 4, with 10 fractional bits.
For the pair (X, Y) of channel k::

    X' = J11 X + J12 Y
    Y' = J21 X + J22 Y

Each output component is the exact integer sum of the products of the
truncated coefficients and the 16-bit FFT outputs, then
``sat16((sum + 512) >>> 10)``.

Bank b holds J11 and J12 in JONES_Xb and J21 and J22 in JONES_Yb, one 64-bit
row for each channel, laid out as (J11.re, J11.im, J12.re, J12.im) from bit
63 down for the X macro and (J21.re, J21.im, J22.re, J22.im) for the Y macro.
One bank is active and is read by the Jones stage. The other, the shadow
bank, is written by the solver and the register port. A swap exchanges them
at a frame boundary at the Jones input, so every channel of a frame uses one
bank. A frame whose first word reached the Jones input before a restart
dropped its second word still makes a frame boundary there, at which a
pending swap takes effect, although no pair of it leaves. Identity is
J11 = J22 = 16384 and J12 = J21 = 0. After ``rst_n`` both banks hold
identity and bank 0 is active.

Output
~~~~~~

Each pair leaves on two consecutive clocks, X' then Y', with ``out_valid``
high on both, I in ``out_data[31:16]`` and Q in ``out_data[15:0]``.
``out_chan`` carries the pair's channel on both words and ``out_frame``
marks the X word of channel 0, the first pair of a frame. While
``out_valid`` is low, ``out_data``, ``out_chan`` and ``out_frame`` are 0.

``OUT_EN`` gates the output at frame boundaries: a change takes effect at the
next pair that starts a frame, so the beamformer sees whole frames only.

At the full input rate the block delivers one pair every two clocks.

Calibration loop
----------------

Requantization and products
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every component of X' and Y' is requantized with the shift s = REQ_SHIFT::

    q = clamp((v + 2^(s-1)) >>> s, -7, 7)    for s >= 1
    q = clamp(v, -7, 7)                       for s = 0

The products of a channel pair are::

    XX   = qXr^2 + qXi^2
    YY   = qYr^2 + qYi^2
    XYre = qXr * qYr + qXi * qYi
    XYim = qXi * qYr - qXr * qYi

that is XX*, YY* and XY*. Each lies within -98 to 98.

``REQ_SHIFT`` must keep the rms of each requantized component with the
diode on at or below about 3, so that few samples clamp. Heavier clamping
lowers Syy faster than the magnitude of Sxy once Y' grows past X', so
Sxy / Syy overstates a/b. The loop then feeds on its own error and can run
to the coefficient limit, where it stays with ``COEF_SATURATED`` set.

Sums
~~~~

Each channel has four 32-bit signed sums. COR_C0 holds Sxx at row 2k and
Syy at row 2k+1, and COR_C1 holds Sxy.re at 2k and Sxy.im at 2k+1. A frame
that the sequencer accumulates adds its products while the diode is on and
subtracts them while it is off. The first frame that a period accumulates
writes its products instead of adding them. With at most 65,535 frames a
half and products of at most 98, no sum can overflow.

Diode sequencer
~~~~~~~~~~~~~~~

The sequencer works on frames at the correlator input. A period has two
halves, on and then off. Each half is ``BLANK_FRAMES`` blanked frames
followed by ``ACCUM_FRAMES`` accumulated frames. ``diode_on`` is 1 for the
whole on half and 0 otherwise. It changes only at frame boundaries at the
correlator input, in the cycle in which that frame's first pair leaves at
``out_*``, and keeps its value from a restart to the next frame boundary. The sequencer loads ``BLANK_FRAMES``,
``ACCUM_FRAMES`` and ``REQ_SHIFT`` at the start of a period, so a register
write never splits one.

* A period starts at a frame boundary when ``CORR_EN`` is 1 and the
  sequencer is neither stopped by ``HOLD`` nor waiting for a solve that
  ``HOLD`` asked to finish.
* A period closes with its last accumulated off frame. The next period then
  starts at the following frame boundary.
* When ``CORR_EN`` is cleared, the sequencer stops at the next frame
  boundary, ``diode_on`` falls and the period is dropped without a solve.
  The sums keep the frames accumulated before the drop. The sequencer reads
  ``CORR_EN`` at each frame boundary, so a clear that is undone before the
  next boundary has no effect.
* When ``HOLD`` is set, the sequencer completes the current period, waits
  for its solve and swap, and then stops with ``HELD`` set. ``HELD`` rises
  on the second edge after the swap that completes the period, or after the
  period's last pair when ``SOLVER_EN`` is 0, and stays set while ``HOLD``
  is set, whatever ``CORR_EN`` does. It falls on the edge after the ``clk``
  domain captures the clear of ``HOLD``, and a period starts at the next
  frame boundary even if ``HOLD`` is set again before it.
* A period that closes before the boundary at which a clear of ``CORR_EN``
  would drop it is solved and counted, and the sequencer stops at the close,
  or with ``HOLD`` set waits and holds as usual. One that a restart, or a
  swap at its last pair, drops before that boundary stops the sequencer at
  the drop.
* A register swap that takes effect after the period's first accumulated
  frame and before its last drops the period at once, and the new period
  starts with the first frame that uses the new bank. One still pending at
  the period's last pair, or taking effect on the frame right after it,
  drops the period there instead of closing it. Otherwise the solve would
  apply sums measured with one bank to the rows of the other. A dropped
  period is not counted in ``PERIOD_COUNT``, leaves ``SOLVE_LATENCY`` and
  ``SOLVE_COUNTS`` as they were, and does not count as completed for
  ``HOLD``, so the sequencer stops after the next period that closes.
* The banks never change while the solver is busy. Edge 0 is the edge of
  ``clk`` at which the correlator takes a period's last pair, the same edge
  that launches that pair's X word at ``out_*``. The ``clk`` side takes a
  register request at the third rising edge of ``clk`` after the edge of
  ``reg_clk`` that first samples ``csr_req`` high. A swap request taken at
  edge -3 is still pending at the last pair, so the period is dropped and
  the swap takes the next frame boundary by itself. One taken at edge 1 to
  1814 of the solve is refused, and one taken at 1815 or later is served.
  One taken at edge -2, -1 or 0 is held through the solve and joins the
  solver's swap.
  Such a pending swap takes the first frame boundary at which the solver is
  no longer busy, which can fall in the cycle in which the solve ends
  (S+1808, ``SOLVE_LATENCY`` 1816). The solver's own request is pending
  from the cycle after, so without a register swap the banks change at a
  later boundary.
* A restart reaches the sequencer on the second edge after the edge that
  takes the strobe that restarts the pipeline, and drops the period there
  without a solve. A frame that it cuts short is not counted, and the new
  period starts with the first frame whose first pair reaches the
  correlator after that edge.

Blanking covers the FIR's memory of three frames, the pipeline and the
diode's settling, so ``BLANK_FRAMES`` is at least 16.

Solver
~~~~~~

When a period closes, the solver starts 8 cycles after the period's last
pair enters the correlator, once the read-modify-write pipeline has drained.
If ``SOLVER_EN`` is 0 no solve runs and no swap follows. The solver loads
``MU_SHIFT`` and ``SOLVER_MIN`` at its start. Because the blanking of the
next period (at least 16 frames, 2,048 cycles) is longer than a solve, the
solver has the correlator memories to itself.

For channel k the solver reads Sxx, Syy and Sxy. With the diode seen as
X' = a d and Y' = b d, the ratio a/b = Sxy / Syy = g e^(j phi), and the
solver multiplies the Y row of the active bank by::

    c = (1 + mu (g - 1)) e^(j mu phi),    mu = 2^-MU_SHIFT

The channel is skipped, and both rows are copied unchanged, when Sxx or Syy
is zero or negative or below ``SOLVER_MIN``.

The arithmetic is fixed as follows. Values x, y and z are 20-bit two's
complement registers, and z wraps modulo 2^20.

1. Normalize. Let bitlen(v) be the bit length of v for v >= 0 and of -v-1
   for v < 0 (zero for 0 and -1). With A the largest bitlen of Sxy.re,
   Sxy.im and Syy and s = A - 16, shift all three by s, right arithmetically
   for s >= 0 and left for s < 0, giving Sr, Si and Syn in [-2^16, 2^16).
   If Sr < 0, set (x, y) = (-Sr, -Si) and z = -2^19 (an angle of pi),
   otherwise (x, y) = (Sr, Si) and z = 0. Also form
   SyyK = (Syn * 26981) >>> 14, which is Syn times the CORDIC gain
   K = 1.6467602 with 14 fractional bits.
2. Circular vectoring, i = 0..15: d = +1 if y < 0, else -1;
   x, y, z = x - d (y >>> i), y + d (x >>> i), z - d ATAN[i]. Then
   phi = z and M = x (the magnitude of Sxy times K, in the normalized scale). Angles count
   2^20 units a turn, and ATAN[i] = round(atan(2^-i) * 2^20 / (2 pi)):
   131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81,
   41, 20, 10, 5.
3. Linear vectoring, i = 0..15, from x = SyyK, y = M, z = 0:
   d = +1 if y < 0, else -1; y = y + d (x >>> i); z = z - d 2^(16-i).
   Then g = z with 16 fractional bits, limited by the iteration to just
   under 2.
4. Prepare the rotation: m = 2^16 + ((g - 2^16) >>> MU_SHIFT),
   x = (m * 39797) >>> 16 (m divided by K), y = 0,
   z = phi >>> MU_SHIFT.
5. Circular rotation, i = 0..15: d = -1 if z < 0, else +1;
   x, y, z = x - d (y >>> i), y + d (x >>> i), z - d ATAN[i].
   Then c = (x, y) with 16 fractional bits.
6. Update: for each of J21 and J22 of the active bank's Y row,
   re = sat16((J.re c.re - J.im c.im + 2^15) >>> 16) and
   im = sat16((J.re c.im + J.im c.re + 2^15) >>> 16). A channel with any of
   its four components clamped counts as saturated. The new Y row and the
   unchanged X row are written to the shadow bank.

In step 2 and step 5 every shifted operand is taken from the values before
the micro-rotation. All three registers wrap modulo 2^20, although x and y
never need to for any 32-bit sums.

The linear iteration adds or subtracts every power from 2^16 down to 2, so g
is always 2 modulo 4 and never exactly 1. A converged channel therefore gets
c within a few LSB of 1, and its coefficient moves by at most one LSB (6e-5)
a period until the loop measures that step and turns it back. When the magnitude of Sxy is
far below Syy, the common shift leaves few bits in Sxy and the phase is
coarse. Neither matters at the diode powers that the loop is built for.

Each clock performs two micro-rotations, i and i+1, and the direction of
i+1 is the sign of the result of i. This recurrence is the block's hardest
path, and the model is exact to it cycle by cycle. The schedule of a solve
that starts at cycle S is fixed. Cycle S + n is the cycle that ends at edge
S + n of ``clk``, and S is edge 8 when edges are counted from the period's
last pair as in Diode sequencer.

.. list-table::
   :header-rows: 1

   * - Cycles of channel k, from S + 28k
     - Work
   * - 0 to 1
     - normalize
   * - 2 to 9
     - circular vectoring, micro-rotations 2c and 2c+1 in cycle 2+c
   * - 10 to 17
     - linear vectoring
   * - 18 to 19
     - rotation set-up
   * - 20 to 27
     - circular rotation
   * - 28 to 43
     - read of the active rows, update and shadow write (overlaps channel
       k+1)

The sums of channel k are read ahead, during the previous channel's cycles
or, for channel 0, from the third of the 8 drain cycles, once the last pair
has read the correlator memories. At the end of each cycle of a slot
the registers x, y and z hold:

.. list-table::
   :header-rows: 1

   * - Cycle
     - x, y, z
   * - 0
     - Sr, Si, 0 (shifted, not yet folded)
   * - 1
     - the folded start vector of step 2 and its z
   * - 2 to 9
     - the state after micro-rotations 2(c-2) and 2(c-2)+1
   * - 10 to 17
     - SyyK, and y and z after micro-rotations 2(c-10) and 2(c-10)+1
   * - 18
     - m, 0, phi >>> MU_SHIFT
   * - 19
     - (m * 39797) >>> 16, 0, phi >>> MU_SHIFT
   * - 20 to 27
     - the state after micro-rotations 2(c-20) and 2(c-20)+1, so cycle 27
       holds c

A skipped channel runs the same schedule, and only its update copies the
rows. The shadow write of channel k is made
in cycle S + 28k + 43, and the solve ends at S + 1808, when the solver asks
for a swap.

.. list-table::
   :header-rows: 1

   * - Step after the period's last pair enters the correlator
     - Cycles
   * - drain of the read-modify-write pipeline
     - 8
   * - 64 channels at 28 cycles
     - 1,792
   * - last channel's update and shadow write
     - 16
   * - wait for the next frame boundary at the Jones input, full rate
     - at most 127
   * - worst case
     - 1,943 of 2,048

The drain and the solver run on every clock, whatever the input does, so
the solve ends 1,816 cycles after the last pair. The swap waits for the next
frame boundary at the Jones input, which at the full input rate comes
within 2,048 cycles of the last pair. With gaps in the input a frame
boundary can come later, and the swap waits for it. ``SOLVE_LATENCY``
records the cycles from the last pair to the swap, and ``DEADLINE_MISS`` is
set when it exceeds 2,048.

Skipped and saturated channels of the last solve are counted in
``SOLVE_COUNTS``.

Register crossings
------------------

The register file lives in the ``reg_clk`` domain. Configuration words reach
``clk`` as held data: the ``clk`` side captures all of them together under a
synchronized request, after every configuration write and after either
domain leaves reset. A captured word is never a mixture of an old and a new
value.

Accesses that need the ``clk`` domain (status, its write-one-to-clear,
counters, coefficients, sums and the swap request) use one four-phase
request and acknowledge pair, each synchronized by two flops, with the
address, write data and read data held while the request is high. Only one
such access is in flight at a time.

The live bit ``CLK_IN_RESET`` is synchronized into ``reg_clk`` and read
without the handshake.

Size
----

The requirements estimate about 33,000 standard cells. Trial synthesis with
three FIR taps counts 60,342 cells and 0.723 mm2, of which 8 are buffers and
63 are ties, so the planned size is corrected to about 60,000 cells. The difference lies mainly in the multipliers, because the kit
has no adder cells, and in the solver, whose recurrence computes both
directions of every second micro-rotation.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
     - Flops
     - Area (um2)
   * - input
     - 300
     - 123
     - 52
     - 3,128
   * - FIR, three taps
     - 5,000
     - 5,801
     - 283
     - 64,584
   * - FFT
     - 13,000
     - 21,205
     - 1,822
     - 263,784
   * - Jones
     - 9,000
     - 15,003
     - 797
     - 170,298
   * - output
     - 200
     - 292
     - 74
     - 5,305
   * - correlator
     - 3,500
     - 4,032
     - 357
     - 50,338
   * - solver
     - 5,000
     - 12,212
     - 607
     - 133,144
   * - registers
     - 2,500
     - 1,662
     - 405
     - 31,809
   * - reset synchronizers
     -
     - 12
     - 4
     - 276
   * - total
     - 38,500
     - 60,342
     - 4,401
     - 722,674

Floorplan
---------

Sizes
~~~~~

The macros take 0.741 mm2.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 5
     - 0.481
   * - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - 1
     - 0.058
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 4
     - 0.202

The outline is set from the placed cell area and 52% utilization, counted as
standard cells and macros over the core, in a rectangle twice as wide as
tall. The floorplan derives it from the scan netlist's cell area with an
allowance of 18% for the clock tree and repair, which the trial placement
measured. The outline is frozen with the RTL at 2574.72 x 1287.36 um (die
3.315 mm2, core 2554.56 x 1262.52 um inside a 10 um margin). The routed
design of run-5 fills 51.7% of that core (0.928 mm2 of standard cells
without fill, and 0.741 mm2 of macros).

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands after commit 35a5a25, the last change to
``rtl/``. From then on an RTL change needs a reason from a report, a review
or a failing test, which its commit and the run records give.

One such change followed. In the sign-off of the routed design (run so-4)
the register file's read data missed setup by up to 0.23 ns on wires from
the Jones coefficient and correlator sum read multiplexers, which sit
across the die from the register file. Each unit now registers the selected
word before it leaves, and a coefficient or sum read completes one ``clk``
cycle later. The access latency stays far inside the 16 ``reg_clk`` cycles
that the interface allows, and the testbench passes unchanged.

A second change followed from the power report of release 1.1 (run so-6),
which read 114.95 mW on the workload against the 95 mW that the block may
draw. Registers took 35.0 mW and the clock tree 28.6 mW, and about 1,700
registers changed in fewer than 2% of the cycles. 1,537 registers of the
``clk`` domain now sit behind 18 clock gates of their own: the solver and
its update (609 registers), the Jones coefficient capture, row-write and
register-access registers (426), the correlator's pin, held, input and
count registers (356) and the ``clk`` side of the register file (146). Each
gate is the clock-gate wrapper with its test enable on ``scan_en``. Its
enable comes from a flop or a small OR of flops and is high in every cycle
in which its group can load, and registers that loaded on every clock take
an enable flop that is forced high while ``rst_n`` is low. Each group lies
within one Jones channel, within the correlator channel, or outside the
channels, so that each gate drives a tree of its own. In the same change
the correlator's input registers load only while their gate is open, so the
requantization and the products hold still through blanked frames. They
keep no load condition of their own, because with the accumulate decision
in it the flag ECO had to rebuild all 70 of them. Apart from those input
registers, every register loads the same values in the same cycles as
before, and the testbench passes unchanged.

Arrangement
~~~~~~~~~~~

Macros sit in pairs that face each other across a channel of logic, with
their pins toward it. Every macro pin is on the bottom edge in Metal2, so a
pair's lower macro is mirrored (MX) and its upper one is R0. Macros are
never rotated, because their Metal4 supply pins must cross the Metal5
stripes.

.. list-table::
   :header-rows: 1

   * - Pair
     - Macros (lower MX, upper R0)
     - Place
   * - FIR
     - FIR_D1, FIR_D23
     - north edge, west end, channel open to the input pins
   * - FFT
     - FFT_D64, FFT_D32
     - south edge, west of middle
   * - Jones X
     - JONES_X1, JONES_X0
     - south edge, east end
   * - Jones Y
     - JONES_Y1, JONES_Y0
     - east edge, above Jones X
   * - correlator
     - COR_C1, COR_C0
     - north edge, east end

The input stage sits at the west edge below the FIR channel, FFT stages 3 to
6 and the twiddle multipliers in the centre, the Jones multipliers in the
Jones channels, the requantization and products between Jones Y and the
correlator, and the output registers at the east edge beside Jones Y. The
solver and the register file are in the north middle, between the FIR and
correlator pairs. The register port pins are on the north edge above the
register file, and ``diode_on`` is on the north edge just west of the
correlator pair. Samples enter on the west edge and leave on the east edge.
The clock enters at the southwest corner.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, Metal5 stripes over the macros and at a coarse
pitch elsewhere, and TopMetal1 stripes that carry the block's power pins.
VDDARRAY! of every macro joins VDD. Nothing is drawn on TopMetal2, which
belongs to the chip. The static drop is at most 2% on each rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch
     - Role
   * - Metal1
     - 0.44
     - every row
     - rails
   * - Metal5, over the macros
     - 2
     - 12 um
     - crosses every VDD!, VDDARRAY! and VSS! pin of the macros
   * - Metal5, elsewhere
     - 1
     - 52 rows (196.6 um), midway between rails
     - ties the rails together
   * - TopMetal1
     - 3
     - 50 um a net, VDD and VSS alternating every 25 um
     - the block's supply pins

The sizes follow from the drop budget. We estimate 0.32 W at the typical
corner (placed design, input activity 0.1, macros 46 mW), so each rail
carries about 0.27 A, and 2% of 1.2 V leaves 24 mV a rail. A Metal1 rail
spans 25 um to the nearest stack at 0.31 ohm/um and about 0.64 uA/um, which
costs under 0.1 mV. A via stack carries about 32 uA and costs at most
2.7 mV with each layer taken as one cut. A TopMetal1 stripe (7 mohm/um) that
collects a 50 um strip costs 6 to 11 mV when the chip feeds it only at its
ends. The total of about 1.1% leaves half the budget to the chip, whose drop
adds to the block's. A Metal5 stripe is kept off the rails because it would
block the rails' stacked vias. OpenROAD's grid analysis at 0.30 W read
13.6 mV (1.13%) on VDD and 12.3 mV (1.03%) on VSS; a 100 um pitch with 4 um
stripes read 3.7% and was rejected. These figures rest on an assumed
activity, and sign-off's drop on the workload's power replaces them.

Spare cells
~~~~~~~~~~~

The base carries groups of spare cells, so that a late change can be made
in metal only, on the masks Metal1 to Metal3 with Via1 and Via2. Metal4,
Metal5, TopMetal1 and the grid stay as the base drew them, and so do the
device and contact layers. We need no exception: a net that a change takes
apart keeps its Metal4 and Metal5 wires and is cut on Metal2 or Metal3.

A group is placed into a free part of one unit's region after global
placement and before legalization, and every group sits within reach of
every register near it. Groups are inserted by ``flow/spares.tcl`` and
held by the floorplan check.

*Mix.* The mix follows the changes that this block can expect. The flag ECO
of release 1.2 added 56 logic cells besides its repair buffers and its
diode: ``nand2_1`` 11, ``inv_1`` 10, ``o21ai_1`` 8, flops 8, ``nor2`` 7,
``nand3_1`` 5, ``nand3b_1`` 2 and one each of ``a21oi_1``, ``or2_1``,
``and2_1``, ``nand4_1`` and ``nand2b_1``. A register bit in either clock
domain with its write enable, read path and use (``CONTROL`` bit 4,
``FLAG_IGNORE``) takes about four flops and eight gates, a ``mux2`` among
them. Every group therefore holds the gates below, and some hold a scan
flop as well.

.. list-table::
   :header-rows: 1

   * - Cell
     - Every group
     - Flop groups
     - Area (um2)
   * - ``sg13g2_nand2_1``
     - 2
     - 2
     - 7.26 each
   * - ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 1 each
     - 1 each
     - 7.26, 5.44
   * - ``sg13g2_o21ai_1``, ``sg13g2_nand3_1``
     - 1 each
     - 1 each
     - 9.07 each
   * - ``sg13g2_mux2_1``
     - 1
     - 1
     - 18.14
   * - ``sg13g2_sdfrbpq_1``
     -
     - 1
     - 63.50
   * - ``sg13g2_buf_2``
     -
     - 1 in the priority units
     - 9.07
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - one more ``tiehi``
     - 7.26 each

Every input is on a tie cell of its own group, at most eight loads a tie
(the kit's fanout limit), and every output is open. A flop's data input is
on a ``tiehi``, and its reset is a load of its domain's reset tree, which
is built after the spares are placed. Most of the tree's nets carry eight
loads, so a change could not tap one for a new register's reset in metal,
and three of the four registers of ``FLAG_IGNORE`` reset with their
domain. A register without a reset takes a spare flop whose reset pin is
moved to the group's ``tiehi``, which only lightens the tree. Names give
the unit, the group and the cell (``spare_corr_3_nand2_1_0``).

*Reach.* A spare must drive its new net within the data slew limit of
0.70 ns at the slow corner without a buffer. The weakest output of the mix
is the rising edge of ``sg13g2_o21ai_1``, which reaches 0.70 ns at 40.4 fF
with a 0.64 ns input edge (the slow Liberty's transition table). We keep
the post-route repair's margin of 10% (36.4 fF) and allow two input pins of
3.1 fF, which leaves 30.2 fF for the wire. Metal3 extracts at 0.170 fF/um
in the project's wire fit (Metal2 at 0.147), so the wire may be 178 um
long. Its resistance (0.44 ohm/um, 78 ohm) adds about 1 ps and can be
neglected. With a fifth of the length for detours round the base's wires
on Metal2 and Metal3, every register must lie within 145 um of a group by
Manhattan distance.

*Spread.* Groups start on a lattice of points (i p, j p) with i + j even,
which leaves no place farther than p from a point by Manhattan distance.
The step p is 135 um, so a group may move 10 um to a free bin. A point with
no register within reach is dropped, and each group goes to the nearest
30 um bin that is clear of the macro halos, of the ECO reserve squares and
of a 20 um band along the middle of each channel between stacked macros,
where the clock tree's rows run. Its cells may then take at most 85% of the
bin. The bin's unit is the one with most cell area in the 3 x 3 bins round
it. Registers that the moves leave out of reach get a group in the free
bin that serves most of them, and a plain group is removed again where
every register near it has another. Every fourth plain group carries a
``clk`` flop. The register file, the correlator and its sequencer and the
input and output stages get further flop groups with a buffer beside the
registers that late changes touch:

.. list-table::
   :header-rows: 1

   * - Unit
     - Beside
     - Flop groups
   * - register file
     - ``u_csr.u_reg_side`` (``reg_clk``)
     - 4
   * - register file
     - ``u_csr.u_clk_side`` (``clk``)
     - 2
   * - correlator
     - ``u_corr.u_sequencer``
     - 2
   * - correlator
     - ``u_corr.accum_enable``
     - 1
   * - input stage
     - ``u_input``
     - 2
   * - output stage
     - ``u_output``
     - 2

*Count and area.* Spare area is usually 1 to 2% of the standard-cell area.
The outline is frozen, and the floorplan check holds utilization to 52.5%
of the 3,225,180 um2 core. Release 1.2 ended at 52.1% in the base and
52.2% in the ECO revision, which leaves about 9,700 um2 at the ECO level. We
therefore hold the spares under 1% of the 0.94 mm2 of cells: 86 groups
with 851 cells and 9,094 um2 in the first build with four ``reg_clk`` flop
groups (32 scan flops, 13 buffers), about 0.3% of the core. That build
ended at 52.4% in the base and 52.5% in the ECO revision, at the check's
bound.

*Clock and scan.* A spare flop sits on a clock leaf of its domain's root
clock (``clk`` or ``reg_clk``, never behind a clock gate) and in a scan
chain from the base on. Its clock pin is on the root clock's net at
placement, so that the tree builder makes it a leaf sink, and the scan
stage takes it by its place into its unit's serpentine (chain 7 for
``reg_clk``). The alternative, a flop with its clock tied that a change
joins to a leaf and a chain in metal, costs nothing in clock power but
changes the clock tree and the scan chains, which the metal-only revision
must leave as the ECO revision's frozen checks see them. A used spare flop
must also shift through its chain like every other register. The price is
about 5 uW of clock power a flop at 140 MHz, about 0.15 mW for the 28
``clk`` flops, and 32 more sinks for the trees to balance. Because the flops are in the base,
the frozen clock-tree and scan checks of later revisions see them as base
sinks.

Spare logic and ties are ``dont_touch`` from placement on, and so are the
tie nets, so that no repair sizes, buffers or removes them. The flops are
``dont_touch`` only once the tree is built, because the tree builder
cannot connect a ``dont_touch`` sink and the scan stage's repair must still
buffer scan enable to them. That repair may upsize a spare flop whose chain
step is long. Two of 29 became ``sg13g2_sdfrbpq_2`` on the first build,
which has the same function, so the floorplan check counts flops of either
size.
The flag ECO's repairs free the spare flops for their run, because the
resizer cannot buffer a reset leaf that holds a ``dont_touch`` load, and
the stage fails if a spare flop comes out of them resized.
The flag ECO adds cells of its own and treats the spares as base cells that
stay: its patch may neither remove nor reconnect them nor put a new
register after one, apart from moving a spare flop's scan input onto a new
register that enters the chain before it.

Clocking
--------

The ``clk`` tree starts at the southwest corner. Its farthest sinks, in the
correlator, lie about 3.4 mm away by Manhattan distance. A buffered trunk
runs toward the centre of the sinks with a balanced tree below it, and no
buffer drives more than eight sinks. No wire crosses a macro northward,
because the SRAMs block Metal2 to Metal4 and Metal5 runs east and west, so
the registers in each channel between two stacked macros hang on a tree of
their own under a buffer at the channel's open end. Rows of buffers from the
trunk's end feed these trees, and the rows and a short delay ahead of the
main tree bring every tree to the same mean arrival. Insertion delay to every sink stays
under 3.0 ns at each corner, and skew over the registers of ``clk`` under
0.6 ns. Port budgets count from the mean clock arrival at the registers,
because the chip balances this block's insertion delay against the
beamformer's, so the registers on port paths sit near that mean.

An SRAM read takes about 5.3 ns at the slow corner, which leaves about
1.0 ns for the wire to the capture flop at the macro's pins. The SRAM address
and data inputs need 0.3 to 0.4 ns of hold at the fast corner. The macro
clock pins are therefore scheduled 0.2 to 0.3 ns before the mean register
arrival, which gains time on every read and hold margin on every write. The
window binds at the fast corner, where the hold of the SRAM inputs needs
it. Cell delays scale about twice from the fast to the slow corner, so no
tree holds one window at every corner, and at the typical and slow corners
the macros only have to lead, by at most 0.6 ns.
``reg_clk`` has its own small tree at the register file.

Each macro pair has a row of ``sg13g2_buf_8`` of its own from the trunk's
end to the middle of its channel, with a buffer at least every 400 um along
the way. Where no macro is in the way, a row turns north or south halfway
between the trunk's end and the channel's mouth, because every wire that
leaves a channel runs past the ends of its macros and the router detours a
clock row there. A row that
needs more delay takes its other buffers beside its last one, and the last
one may be an ``_4`` or an ``_16``. The lead grows about 2.3 times from the
fast to the slow corner, as the insertion delay does (1.05 and 2.37 ns in
release 1.2), so the three bounds leave fast leads from 0.2 to about
0.6 / 2.3 = 0.26 ns. Its middle, a lead of about 0.24 ns at the fast corner
and 0.56 ns at the slow one, is 0.04 ns from the lower fast bound and from
the slow bound, and each pair takes the row whose smallest margin to the
three bounds is largest. The tree stage reads the leads as the clock report
does, at each corner on its own, and judges them on a global route of the
whole design, because the router's detours moved a lead by up to 0.08 ns
at the slow corner from the placement estimate.

Power
-----

The block is carried eight times on the chip, so its power on the workload
must stay at or below 95 mW at the typical corner, at both levels. Release
1.1 drew 114.95 mW. The table gives where it went, from the sign-off's
power of each instance on the workload, summed by kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - registers
     - 4,726
     - 32.11
     - 2.93
     - 35.04
   * - SRAM macros
     - 10
     - 32.02
     - 0.04
     - 32.06
   * - clock tree buffers
     - 1,000
     - 19.05
     - 9.57
     - 28.63
   * - other logic
     - 67,403
     - 6.47
     - 12.72
     - 19.20
   * - clock gates
     - 2
     - 0.01
     - 0.01
     - 0.01

By unit, the FFT takes 39.0 mW (registers 16.7, macros 14.7), the Jones
stage 16.6, the FIR 15.9, the solver 4.7, the correlator 4.1 and the
register file 1.2. 996 of the tree's buffers were ``sg13g2_buf_16``, which
takes about 21 uW at 140 MHz on its own, where a ``sg13g2_buf_4`` takes 5.3.
A register of ``clk`` takes about 5 uW when its data holds, almost all of it
in its clock pin, and about 1 uW behind a closed gate. Of the 4,726
registers, 1,664 change their output in fewer than 2% of the workload's
cycles: 506 in the solver, 467 in the Jones stage, 261 in the correlator and
405 in the register file, about 250 of them on ``reg_clk``.

The recovery is planned as follows, each figure an estimate from the table
above, to be replaced by the run that measures it.

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimated saving (mW)
   * - every tree buffer sized for its load, leaves mostly ``sg13g2_buf_4``
     - 13
   * - clock gates on the idle register groups of ``clk``, with their leaves
     - 6 to 8
   * - no SRAM access whose data nothing uses
     - 0 to 2
   * - cells with slack made smaller after routing
     - 0.5 to 1
   * - total, from 114.95 mW
     - about 93

Tree buffers are sized on the built tree from the leaves up. Each takes the
smallest size whose edge at its loads stays within 100 ps on the placement
estimate at the slow corner: ``sg13g2_buf_4``, ``_8`` or ``_16`` for a
leaf, ``_8`` or ``_16`` for a buffer that drives buffers. Smaller sizes and
a looser edge were tried first and rejected. With ``sg13g2_buf_2`` allowed
and edges of 120 to 150 ps, the mean register arrival at the slow corner
rose by 0.87 ns, and the register tree's delay grew three times from the
fast to the slow corner, so no macro row met both lead bounds. The trunk,
the channel mouths and the feeds keep the largest size, because they drive
long wires, and leaves at ECO sites keep it so that the flag ECO can add
sinks. The macro rows are of ``sg13g2_buf_8``, so that their delay grows
from the fast to the slow corner about as the sized register tree's does.
The tree's structure stays: a tree for each macro channel, balanced
branches, the macro leads and the port budgets that count from the mean
register arrival.

A clock gate (``sg13g2_slgcp_1`` through ``pfb_clock_gate``) serves a group
of registers that sit in one place, so that its tree stays on one side of
the macros: a group never spans two channels, or a channel and the area
outside it. Its enable is true in every cycle in which any register of the
group can load a new value, and every register keeps its own load
condition, so a gated register loads exactly what it loaded before in
every cycle. The gate's test enable is ``scan_en``, so every gate is open
in the shift mode. Its enable comes from a flop or a small OR of flops,
because the gate sits at the root of its group's tree, where the clock is
about 1 ns earlier than at the registers, and the enable must meet the
gate's setup check at the slow corner. A group is gated only where it has
at least 16 registers and is idle in most cycles. The synchronizers and
reset synchronizers, the ``reg_clk`` domain, the registers at the ECO sites
(the input stage, the correlator's accumulate enable and the status bits)
and the port registers stay on the free clock.

Each gate is the root of its group's tree, and its registers must arrive
with the rest. A gate whose registers lie mostly in a channel is placed
beside the channel's mouth and fed by the channel's row. Every other gate
is fed by a row of its own from the trunk's end. The gate drives a single
buffer beside it, because the gate cell has the kit's weakest drive. The
balance then treats the main tree, each channel's plain tree and each gate
as a branch of its own. A register that the placer put in another channel than the
rest of its leaf, or outside it, gets a leaf of its own beside it, because
the wire to the old leaf would run round the macros.

Each step is judged on the clock tree's database, with the activity that
the workload gives on that database's netlist and the placement estimate of
the wires. On release 1.1 that estimate read 116.2 mW on the database after
the tree, against the sign-off's 114.95 mW on the routed one.

The release build of release 1.2 (run so-7) reads 92.07 mW at sign-off,
against 92.68 mW that the estimate gave on the first build's tree. The
tree went from 28.63 to 12.37 mW and the registers from 35.04 to 27.62 mW.
The macros stay at 32.06 mW, because every access feeds a register that
loads it, and the other logic rose from 19.20 to 19.94 mW with the repair
and reset-tree buffers of the slew limit. Downsizing after routing was
left out: on release 1.1 it saved 0.14 mW and cost 0.44 ns of setup.

Electrical limits
~~~~~~~~~~~~~~~~~

Every data edge is held to 0.70 ns at every corner, about a tenth of the
``clk`` period. The kit's default of 2.5 ns is only the last point of its
Liberty tables, which are characterized at input edges of 0.019, 0.097,
0.174, 0.329, 0.641, 1.263 and 2.507 ns, so above 0.64 ns the timer
interpolates across wide steps. At the slow corner slow edges cost time
and power. An ``sg13g2_inv_1`` driving 23 fF takes 0.29 ns at a 0.33 ns
input edge, 0.39 ns at 0.64 ns, 0.53 ns at 1.26 ns and 0.72 ns at 2.51 ns,
and its energy per transition is flat up to 0.64 ns but rises by 19% at
1.26 ns and by 94% at 2.51 ns, the short-circuit current. The setup time
of a flop grows from 0.19 ns at a sharp edge to about 0.8 ns at 2.51 ns.
The limit therefore sits just above the 0.64 ns table point. An X1 output
reaches it at about 110 fF and an X2 at about 220 fF. Both modes' constraints
set it on the whole design. Placement, scan stitching and global routing
repair to it with a margin of 20%, and the post-route rounds with 10%. The
tree stage repairs timing only, because the slew repair crashed OpenROAD
there on one placement. The clock pins are held to 150 ps by the
clock report.

The resets leave their synchronizers on sized buffer trees of equal depth,
built at placement, with at most eight loads a buffer and an edge under
0.4 ns at the slow corner on the placement estimate.

Scan
----

Eight chains are stitched by location. Chains 0 to 6 hold the ``clk``
domain along the data flow, and chain 7 holds the ``reg_clk`` domain. No
chain crosses a domain or ends on a synchronizer's first stage. Clock gates
take ``scan_en`` on their test enable, and the reset synchronizers are
bypassed while ``scan_mode`` is 1. Until the chains are stitched,
``scan_out`` is tied low in the RTL.

ECO revision
------------

The ECO revision ``rangpur_pfb_eco`` reads ``in_flag``, which marks the
samples that the upstream RFI detector rejects. Every output frame that a
flagged sample contributes to is left out of the correlator sums, in both
polarizations, and a sticky status bit records that flagged samples were
seen. The sample path, the output stream, the solver and the register
crossings are those of the base revision, and this section gives only what
differs. Ports and registers of the ECO revision are given in the interface
specification.

Flagged samples
~~~~~~~~~~~~~~~

A sample is flagged when ``in_flag`` is 1 on the edge that accepts it.
``in_flag`` is read only with ``in_valid``, like ``in_frame``, and only for
samples that the input stage takes into a frame. A flag is therefore ignored
on a clock without ``in_valid``, before the ``clk`` domain is ready, before
the first strobe after a reset and on the samples dropped after a missing
strobe. The sample that carries a misplaced strobe is position 0 of the new
frame, and so is its flag.

Veto reach
~~~~~~~~~~

Frames keep their numbers along the pipeline, so input frame k becomes frame
k at the FFT output, at the Jones stage and at the correlator. The FIR output
of frame m is formed from input frames m - T + 1 to m, so a sample of input
frame k contributes to frames k to k + T - 1. We veto exactly those frames.
Frame m at the correlator is vetoed when any input frame from m - T + 1 to m
holds a flagged sample, counting only frames since the last restart or
``rst_n``, in the same way as the FIR history.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Frames vetoed by a flag in input frame k
     - Frames
   * - 3 (as built)
     - k, k + 1, k + 2
     - 3
   * - 4
     - k to k + 3
     - 4

A frame carries both polarizations and is accumulated or vetoed as a whole,
so a flagged X sample vetoes Y as well, and the reverse. The reaches of
several flags add up to their union. A veto acts only on the sums. The FIR,
FFT and Jones stage are unchanged, and ``out_*`` carries the same words at
the same clocks as with ``in_flag`` held at 0.

The veto of frame m is fixed once frame m + 1 begins at the input. The FFT
delivers the first pair of frame m only after it has taken sample 10 of
frame m + 1, so the veto is known when the frame reaches the correlator.

Counting
~~~~~~~~

A vetoed frame is not counted toward ``ACCUM_FRAMES``, so each half ends
after ``ACCUM_FRAMES`` frames actually accumulated, and both halves still
accumulate the same number of frames. Blanked frames are counted whether
their veto bit is set or not.

.. list-table::
   :header-rows: 1

   * - Frame at the correlator input
     - Veto bit
     - Sums
     - Counted toward
   * - blanked
     - 0 or 1
     - unchanged
     - ``BLANK_FRAMES``
   * - after the half's blanking
     - 0
     - added (diode on) or subtracted (diode off)
     - ``ACCUM_FRAMES``
   * - after the half's blanking
     - 1
     - unchanged (vetoed)
     - nothing
   * - no period running
     - 0 or 1
     - unchanged
     - nothing

Each half is thus ``BLANK_FRAMES`` blanked frames followed by
``ACCUM_FRAMES`` accumulated frames, with any vetoed frames among the
latter. ``diode_on`` keeps the half's value through its vetoed frames and
changes at the boundary after the half's last accumulated frame, where the
next half's blanking begins. A half always ends with an accumulated frame,
and a period closes with its last accumulated off frame, never with a
vetoed one.

The first frame that a period actually accumulates writes its products
instead of adding them. When the first frames after the on half's blanking
are vetoed, the first one that is not writes, so the sums never start from
the previous period's values.

As an example, with ``BLANK_FRAMES`` = 16, ``ACCUM_FRAMES`` = 16, three taps,
a period starting at frame 0 and one flagged sample in frame 20:

.. list-table::
   :header-rows: 1

   * - Frames
     - Diode
     - Sequencer
   * - 0 to 15
     - on
     - blanked
   * - 16 to 19
     - on
     - accumulated, frame 16 writes
   * - 20 to 22
     - on
     - vetoed
   * - 23 to 34
     - on
     - accumulated
   * - 35 to 50
     - off
     - blanked
   * - 51 to 66
     - off
     - accumulated, frame 66 closes the period
   * - 67
     - on
     - first blanked frame of the next period

The solver is unchanged. It starts 8 cycles after the last pair of the
period's last accumulated frame and runs the base schedule, with the same
shadow writes, ``SOLVE_COUNTS``, ``SOLVE_LATENCY`` and ``DEADLINE_MISS`` for
the same sums. ``PERIOD_COUNT`` counts closed periods as before.

A half has no upper bound on its length. While flagged samples keep
arriving at least every T frames, no frame after the blanking is counted and
the period does not close. Clearing ``CORR_EN`` drops such a period as in the
base revision. The solver's deadline is not affected, because it counts from
the last accumulated frame.

Status bit
~~~~~~~~~~

``FLAGGED`` (bit 5 of ``STATUS``) is set by every flagged sample, whatever
the sequencer is doing, so it tells software that the input carried rejected
samples since the bit was last cleared, including while the correlator is
disabled, blanking or held. Writing 1 to bit 5 clears it, and as for every
sticky bit, an event in the same cycle as its clear wins, so the bit stays
set.

We set the bit on the sample rather than on the vetoed frame because that is
what a user reading the status expects, and because the event then comes
from the input stage at a fixed latency. With a flagged sample on every
clock, every cycle carries an event, so the collision with a clear can be
shown at the register port without knowing the cycle of the clear. The bit
is set on the second rising edge of ``clk`` after the edge that accepts the
flagged sample, the same latency as ``FRAME_ERROR`` from a strobe error.

Special cases
~~~~~~~~~~~~~

* Flags in blanked frames. A blanked frame is never accumulated, but the
  reach of its flag can run into the frames after the blanking. With three
  taps a flag in a half's last blanked frame vetoes the first two frames
  after the blanking, one in the frame before that vetoes the first, and
  one earlier vetoes no frame after the blanking. With four taps each reach
  is one frame longer. In the example above, flags in frames 13, 14 and 15
  veto none, one and two of the frames from 16 on.
* Half and period boundaries. A half's last frame is an accumulated frame,
  so the reach of any flag that touches the half's accumulated frames is
  spent within the half, and past its end it falls into the next half's
  blanking or the next period's. Because ``BLANK_FRAMES`` is at least 16 and
  the reach at most 4 frames, no flag vetoes accumulated frames on both
  sides of a half or period boundary. A flag in the frame that would have
  been a half's last accumulated frame vetoes it and the T - 1 frames after
  it, and the half ends with the next frame that is not vetoed.
* No period running. With ``CORR_EN`` clear or while ``HELD`` is set, flags
  still set ``FLAGGED`` and enter the veto history. A period starts with at least 16 blanked frames, so no
  flag from before its start vetoes its accumulated frames.
* ``HOLD``. The sequencer completes the current period, including the frames
  that vetoes add to it, waits for its solve and swap and then sets
  ``HELD``. Flags while held only set ``FLAGGED``.
* Register swap. In the rule that drops a period when a register swap takes
  effect after the period's first accumulated frame, a vetoed frame does not
  count as accumulated. A swap that takes effect while the period has only
  blanked and vetoed frames behind it therefore does not drop the period,
  and its first accumulated frame uses the new bank.
* Restart. A misplaced or missing strobe clears the veto history together
  with the FIR history. A flag taken before the restart vetoes no frame from
  the restart on, because its samples count as zero for those frames. The
  flag of the sample with the misplaced strobe vetoes the first T frames
  from the restart on, which are blanked frames of the new period. The dropped
  period's vetoes have no further effect. ``FRAME_ERROR`` and ``FLAGGED`` are
  set independently.
* ``rst_n``. The veto history and ``FLAGGED`` clear with the rest of the
  ``clk`` domain, so flags taken before or during the reset have no effect
  afterwards.
* ``reg_rst_n`` alone. The veto history and ``FLAGGED`` are in the ``clk``
  domain and are kept, as are the other sticky bits except
  ``RANGE_ERROR``. As in the base revision the register file returns to its
  reset values with ``CORR_EN`` clear, the ``clk`` domain captures them, and
  the period in progress is dropped at the next frame boundary.

Change to the frozen design
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change sits at the three places where the floorplan holds room for it:

* The input stage gains a flop on ``in_flag`` beside the other port
  registers, a flag bit for the frame in progress, a shift register of T
  bits that takes it at each position 0 and clears on a restart, and a
  registered flag event for the status register.
* The OR of the T history bits is the veto of the frame that starts at the
  correlator input. It holds from the first sample of frame m + 1 to the
  first sample of frame m + 2, which brackets the boundary of frame m at the
  correlator. It is captured beside the accumulate-enable register and
  gates the sequencer's accumulate decision for that frame, which sets the
  accumulate enable and, through it, the sequencer's count and the write of
  the first accumulated frame.
* The status register gains the ``FLAGGED`` flop, its clear and its read
  bit.

We estimate eight flops and about twenty gates with three taps, well within
the 150 cells that the ECO may add.

Metal-only revision
-------------------

The metal-only revision ``rangpur_pfb_metal`` adds ``FLAG_IGNORE`` (bit 4
of ``CONTROL``) to the ECO revision. While it is in effect, flagged samples
veto no frame and set no ``FLAGGED``, and the correlator accumulates as in
the base revision. The sample path, the output stream, the Jones stage, the
solver and the register crossings are those of the ECO revision, and this
section gives only what differs. The revision is made on the ECO revision's
routed database: its logic is mapped onto spare cells placed in the base,
only the changed nets are routed, on Metal1 to Metal3, and every other wire
and every base layer stays as in the ECO revision. Ports and registers are
given in the interface specification.

Taking effect
~~~~~~~~~~~~~

``FLAG_IGNORE`` reaches the ``clk`` domain like every other configuration
bit. It is bit 67 of the configuration word, so the 67 bits of the ECO
revision keep their positions. The ``clk`` side's copy changes on the edge
of ``clk`` that captures the word, within 16 cycles of ``reg_clk`` after the
write of ``CONTROL`` is acknowledged.

The copy acts at frame boundaries at the correlator input, much as
``OUT_EN`` acts at the output. The start edge of frame m is the edge of
``clk`` at which the correlator takes the frame's first pair, which is the
edge that launches that pair's X word at ``out_*``. At the full input rate
it comes 153 edges after the edge that takes the frame's strobe. The
accumulate decision for frame m is made on its start edge, with the value
that the copy holds before that edge:

* Frame m is vetoed only when its veto bit is 1 and the copy is 0. With the
  copy at 1 the frame is handled as a frame without flags. It is accumulated
  and counted if the sequencer accumulates it, it writes if it is the
  period's first accumulated frame, and it can end a half or the period.
* An in-effect register is loaded from the copy on every start edge and
  cleared by ``rst_n``. While it is 1, flag events set
  no ``FLAGGED``. A flagged sample taken on edge A sets ``FLAGGED`` on edge
  A + 2, and it is judged by that register's value before edge A + 2. For a
  start edge S that changes the register, samples taken on S - 2 or earlier
  follow the old value and samples taken on S - 1 or later the new one.
* A capture on a start edge applies from the next start edge.

The flag history records flags whatever ``FLAG_IGNORE`` is. Once a clear
of the bit has reached a start edge, frames are vetoed exactly as in the ECO
revision, also by flags taken while the bit was set that are still within T
frames. Writing 1 to bit 5 of ``STATUS``
clears ``FLAGGED`` as before, and with the bit in effect no later flagged
sample sets it again.

Outcomes
~~~~~~~~

Below, the capture edge is the edge of ``clk`` at which the copy changes.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Seen from
   * - the bit is set while a frame that a flag has vetoed is at the
       correlator
     - the frame stays vetoed and is not counted. Every frame whose start
       edge is at or before the capture edge keeps the decision made with
       the old value
     - the first start edge after the capture edge, whose frame is
       accumulated even if its veto bit is 1
   * - a change of the bit while a frame is in progress
     - every pair of the frame keeps the frame's decision
     - the next start edge
   * - a period's last frame
     - a frame that would have been vetoed and starts with the copy at 1 is
       accumulated and counted, so it can be the half's or the period's last
       accumulated frame, and the solve starts 8 cycles after its last pair
     - its start edge
   * - a write during a solve
     - the solver runs the same schedule on the same sums, and the change
       acts on the frames after the solve as on any others
     - the next start edge after the capture edge
   * - ``rst_n``
     - the copy and the in-effect register clear, and ``CONTROL`` keeps the
       bit. The ``reg_clk`` side resends the configuration once the ``clk``
       domain is ready, and the copy is captured again on edge 69 after
       ``rst_n`` rises (counted as in Clocks, modes and resets), before any
       frame reaches the correlator. While the bit is set, no frame after
       the reset is vetoed, and flagged samples set ``FLAGGED`` until the
       first start edge S
     - veto: the first frame after the reset. ``FLAGGED``: samples taken on
       S - 1 or later, which is edge 220 when the first strobe is taken on
       edge 68 at the full rate
   * - ``reg_rst_n`` alone
     - ``FLAG_IGNORE`` returns to 0. The copy keeps the value of the last word
       sent before the reset. The ``clk`` domain takes the reset
       configuration on the third rising edge of ``clk`` after edge 5 of
       ``reg_clk`` (edge 1 the first after ``reg_rst_n`` rises), which is
       before edge 6 at the rated clocks. ``CORR_EN`` is clear in it, so the
       period is dropped at the next frame boundary as in the base revision
     - ``FLAGGED``: samples taken on S - 1 or later, S being the first start
       edge after that capture
   * - either reset at its minimum length or held long
     - the same outcomes, because both captures above are counted from the
       end of the reset
     -

Change to the frozen design
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new flop sits on the ungated root clock of its domain with its enable
as logic, because a spare scan flop on the root tree can take it but no
clock gate's tree can gain a sink in metal.

* The register file gains the ``FLAG_IGNORE`` flop, reset by ``reg_rst_n``
  and loaded on a ``CONTROL`` write beside bits 3 to 0, bit 4 of
  ``CONTROL``'s read data and the new ``VERSION`` constant. Bit 67 of the
  held configuration word is a flop on ``reg_clk`` without reset, loaded
  with the rest of the word.
* The ``clk`` side of the register file gains the copy, a flop on the free
  ``clk`` reset by ``rst_n`` and loaded on the existing capture condition.
  The other copies stay behind the configuration clock gate. The
  ``FLAGGED`` set term gains a gate with the in-effect register.
* The correlator gains the in-effect flop on the free ``clk``, reset by
  ``rst_n`` and loaded at each frame start beside the accumulate-enable
  register, and a gate that passes the veto into the accumulate decision
  only while the copy is 0.

We estimate four flops, their four load multiplexers and about six other
gates. Synthesis of the changed RTL adds exactly these four registers, and
every other register keeps its name and cell.
