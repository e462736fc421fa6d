Sign-off 7: release 1.2
=======================

Release 1.2 brings the block's power on the workload under 95 mW with a
sized clock tree and 18 clock gates (``run-9.rst``), holds data edges to
0.70 ns, builds the resets as sized trees, and reads the flow's timing with
the standard-cell views that sign-off reads (``correlation.rst``). Each
build below is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of main, with its build folder inside the clone.

First build (so-7a, commit aab14c9)
-----------------------------------

The flow took 48 minutes from synthesis to the GDS at eight threads (global
route 532 s, detailed route 851 s, the two post-route rounds 420 and
387 s). Its last round read setup +0.139 ns at slow and hold +0.025 ns at
slow and +0.027 ns at fast, and the sign-off read the same to the
picosecond (setup +0.139443 ns, hold +0.025127 ns). The sign-off passed 27
checks, DRC and LVS included, and failed one::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 271.87 ps (at most 150), u_jones.row_write_x[62]_reg/CLK; 1 of 4736 pins over

Power on the workload was 92.14 mW against 114.95 mW for release 1.1.

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - so-6
     - so-7a
   * - clock tree
     - 28.63
     - 12.50
   * - registers
     - 35.04
     - 27.52
   * - clock gates
     - 0.01
     - 0.08
   * - macros
     - 32.06
     - 32.06
   * - other logic
     - 19.20
     - 19.99
   * - total
     - 114.95
     - 92.14

Three own checks failed, and the ECO level was stopped:

* The clock report read the same register at 364 / 303 / 213 ps (slow,
  typical, fast). The placer had put ``u_jones.row_write_x[62]_reg`` in the
  Jones Y channel and its group's tree in the Jones X channel, so its leaf
  wire ran round the macros. Fixed in 1509fe9: a register in another region
  than its leaf gets a leaf of its own.
* The Jones X macro pair led the registers by 0.195 ns at the fast corner,
  under the 0.2 ns bound. Its row read 0.019 ns short of the tree stage's
  estimate at the fast corner and 0.099 ns short at the slow one, while the
  other rows read 0.002 to 0.031 ns long. The rows are now judged on each
  pair's drift from this build (1509fe9).
* The floorplan check found 949 um2 free round the accumulate ECO site,
  against the 1,000 um2 that the flag ECO needs: the reserved square sat
  partly in the correlator pair's halo. The squares now keep clear of the
  halos (4339bbb).
* The ECO stage changed 231 cells (127 added, 104 removed, limit 150) and
  read setup -0.273 ns at slow. The correlator's 70 input registers loaded
  on the accumulate decision, which the ECO changes, so the netlist patch
  rebuilt every one of their load muxes, driven from the veto logic through
  a chain of small buffers. They now load whenever their gate is open
  (519c6a2). The ECO level's sign-off was stopped.

Starts that were stopped
------------------------

Four later starts were stopped during the flow, before any sign-off. The
start at 1509fe9 was stopped in synthesis when the first build's floorplan
check showed the reserve square in the halo (fixed in 4339bbb). The start
at 4339bbb was stopped at the tree when the first build's ECO result
showed the correlator's input registers (fixed in 519c6a2). The start at
519c6a2 was stopped after the tree, when CI's floorplan check on the same
placement failed::

    FAIL eco_density_accumulate_status 1645 um2 free in the two overlapping windows, 2000 um2 needed

The accumulate and status sites had fallen 50 um apart and each had a
square of its own, side by side, so no window held both. Sites whose
windows would overlap now share one square sized for all their cells
(5212fbb). On that placement, run again by hand, the check read 3,008 um2
in the two windows. The start at 5212fbb stopped in the tree stage, where
OpenROAD's ``repair_design`` crashed with signal 11 in the slew repair
added after the tree for this release. That repair was taken out again
(281260d); the global-route stage repairs the same nets.

Release build (so-7 and eco-3)
------------------------------

The release build ran at 281260d. The flow took 49 minutes from synthesis
to the GDS. The accumulate and status ECO sites shared one 45 um square,
and the macro rows took the per-pair drifts::

    ECO sites accumulate and status at (1548, 1028): 45 um square kept free at (1514, 1005)
    clock branches: target 2.213 ns at the slow corner, main 4, c0.0 3, ..., g7 8
    macro clock branches: JONES_Y 7 (sg13g2_buf_8 last), JONES_X 5 (sg13g2_buf_4 last), FIR_D 7 (sg13g2_buf_8 last), FFT_D 8 (sg13g2_buf_8 last), COR_C 6 (sg13g2_buf_4 last)
    clk registers at the slow corner: 4491, arrival 2.439 ns (u_fft.ring_step\[4\]_reg) to 2.674 ns (u_solver.cordic_y\[7\]_reg), spread 0.235 ns

Global route ended at -0.041 ns at slow, and the first post-route round at
+0.204 ns, with hold +0.039 ns at slow and +0.022 ns at fast. The sign-off
read the same::

    SIGNOFF PASS rangpur_pfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - so-6 (release 1.1)
     - so-7
   * - setup at slow, sign-off
     - +0.275 ns
     - +0.204 ns
   * - hold at fast, sign-off
     - +0.053 ns
     - +0.022 ns
   * - power on the workload
     - 114.95 mW
     - 92.07 mW
   * - clock tree / registers / macros / logic
     - 28.63 / 35.04 / 32.06 / 19.20 mW
     - 12.37 / 27.62 / 32.06 / 19.94 mW
   * - register skew, slow / typ / fast
     - 0.435 / 0.324 / 0.234 ns
     - 0.254 / 0.181 / 0.141 ns
   * - insertion delay, slow / typ / fast
     - 2.29 / 1.54 / 1.05 ns
     - 2.37 / 1.55 / 1.05 ns
   * - macro leads at fast; largest at slow
     - 0.215 to 0.257 ns; 0.583 ns
     - 0.231 to 0.262 ns; 0.600 ns (Jones X)
   * - clock pin slew, slow
     - 125 ps
     - 107 ps
   * - CORDIC loop
     - +0.376 ns
     - +0.733 ns
   * - IR drop
     - 0.31%
     - 0.26%
   * - cell area
     - 0.946 mm2
     - 0.941 mm2

Every own check passed: scan shift (8 chains, 0 mismatches), four-state on
the RTL and the final netlist, the clock report at every corner, the
floorplan check, TopMetal2, the CORDIC loop and the gate check. The Jones X
pair's lead at slow passed to the picosecond (0.600 ns against 0.6).

``make handoff`` in the clone of eco-3 wrote the eleven views of each
revision. The base's extraction views now hold 519.9 / 464.2 / 408.5 pF in
all (slow, typical, fast), the nominal capacitance and 1.12 and 0.88 of it;
release 1.1's typical view had held 1.136 of nominal, above its slow one.
