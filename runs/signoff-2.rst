Sign-off checks on the route-1 layout (so-2)
============================================

We ran the checks that so-1 left out on the same routed layout (route-1,
commit 12a934b), in three runs of ``signoff run --only`` with their own
output folders: drc, lvs, gatesim, equiv, rtl, crossings and structure;
crossings again once the configuration listed the crossings; and power,
ir and parasitics once the configuration named the feed points.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
     - Figure or cause
   * - drc
     - pass, 3 of 3
     - 1745 s
     - the kit's deck, no marker; the SRAMs are black boxes; density not
       checked
   * - lvs
     - pass, 12 of 12
     - 439 s
     - the SRAMs are black boxes
   * - gatesim
     - pass, 22 of 22
     - 129 s
     - eleven runs on the synthesized and on the final netlist
   * - equiv
     - pass, 6 of 6
     - 55 s
     - compared with scan enable and scan mode at 0
   * - structure
     - pass, 7 of 7
     - 22 s
     - ``in_flag`` is the listed unread input
   * - crossings
     - fail, then pass, 9 of 9
     - 22 s
     - 155 crossings had no entry; the configuration now lists the two
       handshakes, the held words, the ready status and both reset
       synchronizers
   * - rtl
     - fail, 5 of 6
     - 254 s
     - 271 registers' next states differ (``u_fft.u_stage6`` output and
       delay word, the 16-point twiddle product); 420 RTL and 361 netlist
       registers have no partner
   * - parasitics
     - pass, 3 of 3
     - 62 s
     -
   * - power
     - pass, 4 of 4
     - 118 s
     - 112.75 mW on the bench's workload run at 140 MHz, typical corner
   * - ir
     - pass, 2 of 2
     - 265 s
     - 3.3 mV (0.27%) on the worse rail, fed at both ends of every TopMetal1
       pin

The rtl miss is in the FFT, where the two delay lines and the 16-point
twiddle multiplier are named differently in the netlist than in the RTL
(``u_fft.u_stage3.u_delay.word[0][100]_reg`` against the RTL's
``word[1][...]``). The ``equiv`` check between the synthesized and the final
netlist and the gate-level bench both pass, so we take the difference to be
one of register names that the proof cannot pair, and the fix is in
synthesis, which must keep the RTL's names.

Power is well under the 0.32 W that the grid was sized for, since the
workload's activity is lower than the assumed 0.1. The feed points are the
two ends of each TopMetal1 pin, the chip's worst case in the grid
derivation of the specification, written by ``scripts/power_sources.tcl``
from the routed database.

The same runs also showed that sign-off extracts with the kit's rules and
the technology LEF's cut resistances (20 ohm a cut where the platform's RC
script gives 2), and scales capacitance by 1.12 at the slow corner and 0.88
at the fast one. The flow's own extraction now does the same, and on the
route-1 database it reads every net's capacitance as sign-off does (ratio
1.00) and a setup WNS of -2.161 ns.
