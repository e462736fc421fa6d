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

Survivors that change no port
-----------------------------

* 98 and 103 invert the next value of the solver's skip flag, which is
  loaded 28 clocks before the update reads it and toggles on each of the 27
  clocks in between, so the value read is unchanged. The slot schedule is
  fixed once a solve starts. A scratch monitor saw all 1,024 reads 28 clocks
  after their load.
* 105 inverts the next value of ``jon_first``, which is read only with
  ``jon_valid``, two clocks after its load. Pairs are at least two clocks
  apart, so one toggle falls in between. A scratch monitor saw no exception
  on 101,931 valid cycles.
* 100 holds the configuration request's wait for a low acknowledge. At the
  specified rates ``clk`` sees every low phase of the request and still
  captures the word, so only a ``clk`` slower than about twice ``reg_clk``
  could lose one.
* 110 keeps the configuration handshake running continuously, which costs
  activity only; every write is still captured within the 16 cycles that
  the interface allows.

None of these five is proved equivalent. The evidence is the reasoning above
and the monitors, which were not committed.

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

The collisions run now places this case, which the table of requests that
meet in the interface specification lists and which no run placed before. A
tone in channel 63 stands in for the diode. Each trial holds the input
before the sample that releases the period's last pair, raises a swap
request, and releases that sample a swept number of clocks later. It then
holds the next frame back so that its boundary comes 1,816 clocks after the
last pair. A first trial without a request calibrates that gap from
``SOLVE_LATENCY``. A bisection on the delay finds a request that joins, and
the run then checks exactly one swap, ``PERIOD_COUNT``, a ``SOLVE_LATENCY``
of 1,816, the four coefficients of channel 63 in the new shadow bank
against the active bank read before the close, and that the solve did
change channel 63's Y row.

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

At the bench's clock period the sweep takes five trials, the calibration
included, and joins at a delay of 44. At clock periods of 6.9 to 7.4 ns it
takes five or six trials, joins at 42 to 46, passes on the RTL and fails on
the mutant. The collisions run grows from 700 to 937 us of simulated time,
and the eleven runs take about 1.4 s (34 s with the build). The mutant draw
of ``signoff`` has not been run again with the new test.
