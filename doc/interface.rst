Rangpur-PFB interface
=====================

This document gives what is seen at the block's ports and registers, fully
enough to verify the block from. The arithmetic behind the sample and
calibration outputs is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - southwest corner
     - sample clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - southwest corner
     - ``clk`` domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - sample valid
   * - ``in_data``
     - in
     - 16
     - ``clk``
     - west
     - I in [15:8], Q in [7:0], signed
   * - ``in_frame``
     - in
     - 1
     - ``clk``
     - west
     - first sample (X, position 0) of a frame
   * - ``in_flag``
     - in
     - 1
     - ``clk``
     - west
     - sample rejected upstream; not read in this revision
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - output word valid
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - east
     - I in [31:16], Q in [15:0], signed
   * - ``out_chan``
     - out
     - 6
     - ``clk``
     - east
     - channel of the pair
   * - ``out_frame``
     - out
     - 1
     - ``clk``
     - east
     - X word of a frame's first pair
   * - ``diode_on``
     - out
     - 1
     - ``clk``
     - north
     - noise diode switch, to a pad
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, 25 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - ``reg_clk`` domain reset, active low
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - access request
   * - ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write
   * - ``csr_addr``
     - in
     - 8
     - ``reg_clk``
     - north
     - word address
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - access acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid with ``csr_ack``
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 in the shift mode; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable; test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``reg_clk`` for bit 7
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``reg_clk`` for bit 7
     - south
     - chain outputs, 0 until the chains are stitched

In the functional mode ``scan_mode`` and ``scan_en`` are held at 0.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``in_*``
     - input delay 2.9 ns on ``clk``
   * - ``out_*``
     - output delay 3.6 ns on ``clk``
   * - ``diode_on``
     - output delay 3.9 ns on ``clk``
   * - ``csr_*``
     - 18 ns each way on ``reg_clk``
   * - ``scan_*``
     - 8 ns each way in the shift mode

Sample stream
-------------

A sample is taken on each rising edge of ``clk`` with ``in_valid`` high,
once the ``clk`` domain is ready (from edge 68 after ``rst_n`` rises). X and
Y samples alternate, 128 to a frame, and ``in_frame`` marks the X sample of
position 0. Gaps of any length are allowed between samples, including
between the X and Y samples of one time index. What a misplaced or missing
strobe does is in the specification.

Output pairs leave X' then Y' on consecutive clocks, whatever gaps the input
had. A frame is 64 pairs in bit-reversed channel order (0, 32, 16, 48, ...),
and ``out_frame`` marks the X word of channel 0. Pairs of one frame can be
separated by idle clocks when the input has gaps. At the full input rate
one pair leaves every two clocks. Outputs start with the first complete
frame after a reset or a restart, and ``OUT_EN`` switches them on or off at
frame boundaries.

``diode_on`` changes at a frame boundary at the correlator input, which is
a fixed number of clocks after the corresponding pair leaves at ``out_*``.

Register port
-------------

Each access is a four-phase handshake on ``reg_clk``:

1. The host raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
   ``csr_wdata`` stable.
2. The block raises ``csr_ack``. For a read, ``csr_rdata`` is valid while
   ``csr_ack`` is high.
3. The host drops ``csr_req``.
4. The block drops ``csr_ack``. The host may raise the next request once it
   sees ``csr_ack`` low.

``csr_rdata`` is 0 whenever ``csr_ack`` is low, and for writes. A read
ignores ``csr_wdata`` and changes no register.

An access to a register of the ``reg_clk`` domain is acknowledged within 3
cycles of ``reg_clk``. An access marked ``clk`` in the map crosses to the
``clk`` domain and is acknowledged within 16 cycles of ``reg_clk`` while the
``clk`` domain is ready. While the ``clk`` domain is in reset such an access
waits, and it is completed once on the reset state when the domain is ready.
No request is taken while ``reg_rst_n`` is low, and the host must drop a
request while ``reg_rst_n`` is low. A request raised in the first cycle after
``reg_rst_n`` rises is held by the host and served as soon as the
synchronizer has released the domain. An access that needs ``clk`` then waits
two more cycles while the crossing settles. Writes to the read-only
counters and to ``SUM_DATA``, reads of ``SWAP`` and every access to an
unmapped address are served in the ``reg_clk`` domain and never wait for
``clk``. The acknowledge of a ``SWAP`` write does not wait for the
swap itself.

Register map
------------

Addresses are word addresses. Reads of unmapped addresses return 0, and
writes to them and to read-only registers are acknowledged and ignored.
Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - ``reg_clk``
     - 0x52504642
     - block identity
   * - 0x01
     - ``VERSION``
     - RO
     - ``reg_clk``
     - 0x00010000
     - revision
   * - 0x02
     - ``CONTROL``
     - RW
     - ``reg_clk``
     - 0
     - [0] ``OUT_EN``, [1] ``CORR_EN``, [2] ``SOLVER_EN``, [3] ``HOLD``
   * - 0x03
     - ``STATUS``
     - RO, W1C
     - ``clk``
     - 0
     - sticky bits [5:0] and live bits [19:16], below
   * - 0x04
     - ``RESET_STATUS``
     - RO
     - ``reg_clk``
     - 1
     - [0] ``CLK_IN_RESET``
   * - 0x05
     - ``BLANK_FRAMES``
     - RW
     - ``reg_clk``
     - 16
     - [7:0] blanked frames a half, 16 to 255
   * - 0x06
     - ``ACCUM_FRAMES``
     - RW
     - ``reg_clk``
     - 64
     - [15:0] accumulated frames a half, 1 to 65,535
   * - 0x07
     - ``REQ_SHIFT``
     - RW
     - ``reg_clk``
     - 6
     - [3:0] requantization shift, within the operating range that the
       specification gives under Requantization and products
   * - 0x08
     - ``MU_SHIFT``
     - RW
     - ``reg_clk``
     - 3
     - [3:0] update step, mu = 2^-MU_SHIFT, 1 to 15
   * - 0x09
     - ``SOLVER_MIN``
     - RW
     - ``reg_clk``
     - 1
     - [30:0] smallest Sxx and Syy that a channel is solved with
   * - 0x0A
     - ``PERIOD_COUNT``
     - RO
     - ``clk``
     - 0
     - [15:0] closed diode periods, wrapping
   * - 0x0B
     - ``SOLVE_COUNTS``
     - RO
     - ``clk``
     - 0
     - [6:0] skipped and [22:16] saturated channels of the last solve.
       During a solve it counts that solve's channels so far, from 0 in a
       read taken at edge 1 (see Swap)
   * - 0x0C
     - ``SOLVE_LATENCY``
     - RO
     - ``clk``
     - 0
     - [11:0] cycles from the last pair of the last solved period to its
       swap, held at 4,095
   * - 0x10
     - ``COEF_ADDR``
     - RW
     - ``reg_clk``
     - 0
     - [5:0] channel, [6] column, [7] row, [8] bank
   * - 0x11
     - ``COEF_DATA``
     - RW
     - ``clk``
     - identity
     - [31:16] real and [15:0] imaginary part of the addressed coefficient
   * - 0x12
     - ``SUM_ADDR``
     - RW
     - ``reg_clk``
     - 0
     - [5:0] channel, [7:6] sum: 0 Sxx, 1 Syy, 2 Sxy.re, 3 Sxy.im
   * - 0x13
     - ``SUM_DATA``
     - RO
     - ``clk``
     - not reset
     - the addressed sum
   * - 0x14
     - ``SWAP``
     - WO
     - ``clk``
     -
     - a write with [0] set requests a bank swap

A write to ``BLANK_FRAMES``, ``ACCUM_FRAMES`` or ``MU_SHIFT`` with a value
outside its range is not applied and sets ``RANGE_ERROR``. Bits of a write
outside a register's fields are ignored. The ``clk`` domain holds a copy of
every configuration word, captured within 16 cycles of ``reg_clk`` after the
write is acknowledged.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set by
   * - 0
     - ``FRAME_ERROR``
     - sticky
     - a misplaced or missing ``in_frame``
   * - 1
     - ``DEADLINE_MISS``
     - sticky
     - a swap more than 2,048 cycles after its period's last pair
   * - 2
     - ``RANGE_ERROR``
     - sticky
     - a configuration write out of range
   * - 3
     - ``ACCESS_REFUSED``
     - sticky
     - a refused coefficient, sum or swap access
   * - 4
     - ``COEF_SATURATED``
     - sticky
     - a solve that clamped a coefficient
   * - 5
     - reserved
     - sticky
     - reads 0 in this revision
   * - 16
     - ``SOLVER_BUSY``
     - live
     - a solve is running. It reads 1 in a read taken at edge 1 to 1814 of
       a solve (see Swap)
   * - 17
     - ``ACTIVE_BANK``
     - live
     - the bank that the Jones stage reads
   * - 18
     - ``HELD``
     - live
     - the sequencer has stopped for ``HOLD``
   * - 19
     - ``SWAP_PENDING``
     - live
     - a swap waits for a frame boundary

Writing 1 to a sticky bit clears it. A ``STATUS`` write taken at edge T
clears its bits on edge T + 1, and an event that sets a bit on that edge
wins, so the bit stays set.

Coefficient access
~~~~~~~~~~~~~~~~~~

``COEF_ADDR`` selects one coefficient: row 0 is the X row (J11, J12) and row 1
the Y row (J21, J22), column 0 the first and column 1 the second of the row,
and bank 0 the shadow bank and 1 the active bank. The bank is named by role,
so the same address reaches the other macro after a swap.

* A read of ``COEF_DATA`` returns the coefficient.
* A write of ``COEF_DATA`` writes the coefficient into the shadow bank and
  leaves the rest of the row unchanged. A write with the bank bit set is
  refused.
* A coefficient access taken at edge 1 to 1814 of a solve (see Swap) is
  refused, and one taken at 1815 or later is served.
* A coefficient access taken in the three edges before the edge of a swap
  can reach the banks in either role. Earlier ones reach the old roles and
  later ones the new.

A refused access is acknowledged, has no effect, returns 0 and sets
``ACCESS_REFUSED``.

Sum access
~~~~~~~~~~

A read of ``SUM_DATA`` returns the addressed 32-bit sum while ``HELD`` is
set, or while ``CORR_EN`` is clear and no period runs (from the frame
boundary at which a clear of ``CORR_EN`` stops the sequencer, or from the
close or drop of a period that ends before it), once the sums of the last
accumulated pair are written (a read taken at edge 5 after that pair or
later), and only while the solver is idle. At any other time, including
while the sequencer waits for the solve and swap that ``HOLD`` asked for,
it is refused in the same way.

Swap
~~~~

A write of ``SWAP`` with bit 0 set asks for a swap at the next frame
boundary at the Jones input. While the solver is busy it is refused. A
second request while one is pending has no further effect. If the swap takes
effect after the current period's first accumulated frame, up to and
including the frame right after its last accumulated frame, that period is
dropped without a solve, and a new one starts with the first frame that uses
the new bank.

Edge 0 is the edge of ``clk`` at which the correlator takes a period's last
pair, the same edge that launches that pair's X word at ``out_*``. The
``clk`` side takes a register request at the third rising edge of ``clk``
after the edge of ``reg_clk`` that first samples ``csr_req`` high. A swap
request taken at edge -3 is still pending at the last pair, so the period is
dropped and the swap takes the next frame boundary by itself. A request
taken at edge 1 to 1814 of the solve is refused, and one taken at 1815 or
later is served. One taken at edge -2, -1 or 0 is held through the solve
and joins the solver's swap.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register write to the shadow bank during a solve
     - refused, ``ACCESS_REFUSED``
   * - register read of either bank during a solve
     - refused, ``ACCESS_REFUSED``
   * - swap request during a solve
     - refused, ``ACCESS_REFUSED``
   * - swap request while the solver's swap is pending
     - one swap
   * - swap request during accumulation
     - the period is dropped when the swap takes effect
   * - swap request taken at edge -2, -1 or 0 of a period's last pair (see
       Swap)
     - held through the solve; one swap together with the solver's, at the
       first frame boundary after the solve, recorded in ``SOLVE_LATENCY``
   * - sum read during a period, before the sums of the last accumulated
       pair are written, while the sequencer waits for the solve and swap
       that ``HOLD`` asked for, or during a solve
     - refused, returns 0, ``ACCESS_REFUSED``
   * - write of ``BLANK_FRAMES``, ``ACCUM_FRAMES`` or ``REQ_SHIFT`` during a
       period
     - applies from the next period
   * - write of ``MU_SHIFT`` or ``SOLVER_MIN`` during a solve
     - applies from the next solve
   * - write of ``CONTROL.OUT_EN``
     - applies from the next frame at the output
   * - clearing ``CORR_EN`` during a period
     - the period is dropped at the next frame boundary
   * - setting ``HOLD`` during a period
     - the period, its solve and its swap complete, then the sequencer stops
   * - sticky event and its W1C clear in one cycle
     - the bit stays set
   * - register read of the active bank while the Jones stage reads it
     - the order is free; both are served within the access time
   * - ``rst_n`` during a register access that needs ``clk``
     - completed once on the reset state when ``clk`` is ready. An access
       that the ``clk`` side completed less than one ``reg_clk`` cycle
       before ``rst_n`` falls is either acknowledged within 3 edges of
       ``reg_clk``, its effect cleared by the reset, or performed again on
       the reset state and acknowledged when the ``clk`` domain is ready.
       The host sees one acknowledge in both cases
   * - ``reg_rst_n`` during any register access
     - not acknowledged; performed at most once

ECO revision
------------

The ECO revision ``rangpur_pfb_eco`` has the same pins, port budgets,
addresses, reset values and access times as the base revision. It differs
in the function of ``in_flag`` and in bit 5 of ``STATUS``. ``VERSION``
reads 0x00010001 instead of 0x00010000, and every other register, ``ID``
included, reads as in the base revision.
What a flag does to the correlator sums and the diode sequence is in the
specification.

Flag input
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``in_flag``
     - in
     - 1
     - ``clk``
     - west
     - the sample is rejected upstream, read with ``in_valid``

``in_flag`` belongs to the sample on the same edge. It is sampled on the
rising edge of ``clk`` together with ``in_valid``, ``in_data`` and
``in_frame``, within the input delay of 2.9 ns, and only on edges on which
the block accepts a sample into a frame. On every other edge its value is
free. Frames are counted from the first strobe after a reset or restart,
and frame k at ``in_*`` is frame k at ``out_*`` and at the correlator.

STATUS bit 5
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set by
   * - 5
     - ``FLAGGED``
     - sticky
     - an accepted sample with ``in_flag`` set

``FLAGGED`` is cleared by writing 1 to bit 5 of ``STATUS``, by ``rst_n`` and
at no other time. It is kept through ``reg_rst_n`` alone. The bit is set on
the second rising edge of ``clk`` after the edge that accepts the flagged
sample. Seen from the register port:

.. list-table::
   :header-rows: 1

   * - Flagged sample accepted
     - A ``STATUS`` read
     - A ``STATUS`` write with bit 5 set
   * - before ``csr_req`` rises
     - returns ``FLAGGED`` = 1
     - clears it
   * - after ``csr_req`` rises and before ``csr_ack`` rises
     - either value; the order is free
     - either outcome; the order is free
   * - after ``csr_ack`` rises
     - does not show it; the next read does
     - does not clear it; the bit reads 1 afterwards

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - flagged sample and the clear of ``FLAGGED`` in one ``clk`` cycle
     - the bit stays set
   * - a flagged sample on every clock during a write that clears bit 5
     - the bit stays set
   * - flagged sample while the correlator is disabled, blanking or held
     - ``FLAGGED`` is set, no sum changes
   * - register swap while the period has only blanked and vetoed frames
       behind it
     - the period is not dropped
   * - flagged sample and a misplaced strobe on one sample
     - ``FRAME_ERROR`` and ``FLAGGED`` are both set

Metal-only revision
-------------------

The metal-only revision ``rangpur_pfb_metal`` has the pins, port budgets,
addresses, reset values and access times of the ECO revision. It adds
``FLAG_IGNORE`` in bit 4 of ``CONTROL``, and ``VERSION`` reads 0x00010002.
Every other register reads as in the ECO revision. What the bit does to the
veto and the diode sequence is in the specification.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x01
     - ``VERSION``
     - RO
     - ``reg_clk``
     - 0x00010002
     - revision
   * - 0x02
     - ``CONTROL``
     - RW
     - ``reg_clk``
     - 0
     - [0] ``OUT_EN``, [1] ``CORR_EN``, [2] ``SOLVER_EN``, [3] ``HOLD``,
       [4] ``FLAG_IGNORE``

``FLAG_IGNORE`` is reset by ``reg_rst_n`` and kept through ``rst_n`` alone.
A read of ``CONTROL`` returns it in bit 4. Bits 31 to 5 read 0 and are
ignored on write. Like the other bits it reaches the ``clk`` domain within
16 cycles of ``reg_clk`` after the write is acknowledged, and it takes
effect at the next frame boundary at the correlator input. That boundary
is the edge of ``clk`` that launches the frame's first X word at ``out_*``
(the start edge). From a start edge with the bit in effect:

* a frame that starts there is handled as a frame without flagged samples,
  accumulated and counted if the sequencer accumulates it, and
* a flagged sample taken on that start edge less one, or later, does not
  set ``FLAGGED``.

Clearing the bit undoes both from the next start edge. Flags taken while
the bit was set then veto the frames that they reach, as in the ECO
revision. Writing 1 to bit 5 of ``STATUS`` clears ``FLAGGED`` whatever
``FLAG_IGNORE`` is.

Where a write of FLAG_IGNORE meets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a frame that a flagged sample has already vetoed, at the correlator
       when the bit is set
     - the frame stays vetoed and is not counted. The first frame that
       starts after the bit reaches the ``clk`` domain is accumulated
   * - a frame in progress at the correlator
     - the frame keeps its decision. The change is seen from the next start
       edge
   * - a period's last frame
     - a frame that would have been vetoed and starts with the bit in effect
       is accumulated and counted, so it can be the last accumulated frame
       of its half or of the period, and the solve follows it
   * - a solve
     - the solve is unaffected. The write takes effect at the next start
       edge, like any other
   * - ``rst_n`` with the bit set
     - ``CONTROL`` keeps the bit, and the ``clk`` domain takes it again on
       edge 69 after ``rst_n`` rises, before the first frame reaches the
       correlator. No frame after the reset is vetoed, but flagged samples
       taken before the first start edge less one set ``FLAGGED``
   * - ``reg_rst_n`` with the bit set
     - the bit returns to 0 and ``CORR_EN`` clears. The ``clk`` domain takes
       the reset configuration on the third rising edge of ``clk`` after
       edge 5 of ``reg_clk`` (edge 1 the first after ``reg_rst_n`` rises),
       which is before edge 6 at the rated clocks. The period is dropped at
       the next frame boundary, and flagged samples taken from the next
       start edge less one on set ``FLAGGED`` again
   * - either reset at its minimum length or held long
     - the same outcomes
   * - a write of 1 to bit 5 of ``STATUS`` with the bit in effect
     - ``FLAGGED`` clears, and no later flagged sample sets it while the bit
       is in effect
