Flow and sign-off timing on one database
========================================

On so-6's final database the flow's last round reads setup +0.122 ns at
slow (``u_jones.u_dot.code_y_im[16]_reg`` to
``u_jones.u_dot.u_real.group_sum_q[2][11]_reg``) and sign-off reads
+0.275 ns (``u_jones.coef_column_reg`` to ``u_jones.coef_rdata[1]_reg``).
We timed ``8_final.odb`` in our own OpenROAD sessions, one thread each,
with the parasitics, libraries and settings of each side exchanged one at a
time, to find what the flow must change for its slack to predict
sign-off's.

Cause
-----

The two sides read different standard-cell Liberty files. The flow
(``read_kit_timing``) reads the PDK's ``libs.ref/sg13g2_stdcell/lib``
views, revision 0.1.4. Sign-off reads the platform's copies under
``platforms/ihp-sg13g2/lib``, revision 0.1.3. The SRAM views are the same
files on both sides. The timing tables of the two revisions differ only in
the fifth digit, but 0.1.4 gives every input pin a capacitance range
(the upper end is on average 1.28 times the lower), and in 0.1.3 each range
is collapsed onto the nominal value. OpenSTA takes the upper end for late
arrivals and the lower end for early ones. In the flow the launch clock and
the data path therefore drive heavier loads, and the capture clock drives
lighter ones, than in sign-off. Nothing else in the flow's settings moves a
register path.

With the library exchanged and everything else kept, each side gives the
other's figures to 0.1 ps on every path that neither starts nor ends at a
port. Sign-off's session with the flow's library
reads +0.122 ns, and the flow's session with sign-off's library reads
+0.275 ns on the same path that sign-off reports. With the ranges deleted
from a copy of the PDK's view (session g), every endpoint is within 1.2 ps
of its slack under sign-off's library, so the ranges account for the gap
and the tables for at most 1.2 ps of it.

How much a path loses depends on how much of its load is pin capacitance.
The flow's worst path runs through short nets between small gates and
loses 0.225 ns in its data path. The sign-off's worst path is dominated by
two long nets (238 fF and 154 fF) and loses only 0.062 ns. Over the 9,818
endpoints of ``clk`` the flow reads 0.002 to 0.356 ns less than sign-off,
and over the 371 with less than 1 ns at sign-off it reads 0.030 to 0.330 ns
less (mean 0.236 ns). A fixed margin cannot cover a spread like this.
Downsizing a cell also changes its input pin's range, so the flow's slack
moves differently from sign-off's, path by path.

Things that are the same
------------------------

- Parasitics at slow. The flow's ``7_2_repair_slow.spef`` and sign-off's
  slow SPEF contain the same resistances, and once sign-off's ``*C_UNIT
  1.12 PF`` is applied, the same capacitance. Both total 506.619 pF, and
  no net differs by more than 1 aF. Exchanging the two files changes no
  slack (sessions a and b).
- Derates, uncertainty and CRPR. Both sides read the project's SDC, so
  cell and net derates are 0.95 and 1.05 and setup uncertainty is 0.2 ns.
  CRPR is on in both (``same_pin``). Its credit differs only because it is
  the late-minus-early difference at the common clock pin, and that
  difference grows with the capacitance spread (0.094 ns against
  0.076 ns on the flow's worst path).
- Analysis mode. Sign-off sets on-chip variation and recovery, removal
  and clock-gating checks explicitly. Without them, the flow's session
  with sign-off's library (session e) gives sign-off's slack on every
  endpoint except the 275 whose worst path starts or ends at a port,
  which are covered below.
- Several corners in one session. At slow the flow's two-corner session
  and a single-corner one agree on all 11,101 endpoints (sessions a and f).

Smaller differences
-------------------

- Port budgets. The flow reads the SDC before the SPEF, so the reference
  register of the port budgets (``at_mean_arrival``) is picked on wire
  estimates. Port paths then differ from sign-off's by up to 18.9 ps. Read
  again after the SPEF, the SDC leaves 5.9 ps at slow and puts the fast
  corner's worst output (``scan_out[4]``) at +2.696 ns against sign-off's
  +2.690 ns. What remains comes from two corners in one session: the flow
  picks one register for both corners (``u_jones.capture_x[23]_reg``) and
  sign-off picks one for each (``code_x_re[15]`` at slow, ``jon_chan[1]``
  at fast). No port path is near critical.
- Fast-corner extraction. ``adjust_rc`` scales the extracted values, not
  the previous adjustment, so the second call in ``extract_corners``
  (0.88 / 1.12) leaves the fast SPEF at 0.786 of nominal, where sign-off
  uses 0.88. The flow's fast SPEF totals 355.41 pF and sign-off's
  398.06 pF. With sign-off's library, this costs the flow 8.5 ps of hold at
  fast (+0.0446 ns against +0.0531 ns). For the same reason the hand-off's
  typical SPEF (1 / 0.88 after the fast one) is at 1.136 of nominal,
  514.02 pF, which is more than the slow SPEF. The hand-off views were not
  timed.

Results
-------

Setup at slow on ``8_final.odb``, in ns. "Flow" is the session of
``flow/kit.tcl`` (both corners, the kit's rules, SDC read before SPEF);
"sign-off" is the session of sign-off's timing script (one corner, SPEF
read before and after the SDC, propagated clocks, on-chip variation).

.. list-table::
   :header-rows: 1

   * - Session
     - Standard-cell Liberty
     - Slow SPEF
     - ``group_sum_q[2][11]``
     - ``coef_rdata[1]``
     - WNS
     - TNS
   * - a: flow
     - PDK 0.1.4
     - flow's
     - +0.1223
     - +0.1986
     - +0.1223
     - 0
   * - b: flow
     - PDK 0.1.4
     - sign-off's
     - +0.1223
     - +0.1986
     - +0.1223
     - 0
   * - c: sign-off
     - platform 0.1.3
     - sign-off's
     - +0.3836
     - +0.2751
     - +0.2751
     - 0
   * - d: sign-off
     - PDK 0.1.4
     - sign-off's
     - +0.1223
     - +0.1986
     - +0.1223
     - 0
   * - e: flow
     - platform 0.1.3
     - flow's
     - +0.3836
     - +0.2751
     - +0.2751
     - 0
   * - f: flow, slow corner only
     - PDK 0.1.4
     - flow's
     - +0.1223
     - +0.1986
     - +0.1223
     - 0
   * - g: flow
     - PDK 0.1.4 without ranges
     - flow's
     - +0.3835
     - +0.2763
     - +0.2763
     - 0
   * - sign-off's own report
     - platform 0.1.3
     - sign-off's
     - +0.3836
     - +0.2751
     - +0.2751
     - 0

Session c reproduces sign-off's ``setup.rpt`` to the last digit. Hold and
the fast corner, in ns:

.. list-table::
   :header-rows: 1

   * - Flow session
     - Slow hold
     - Fast hold
     - Fast setup
   * - PDK library, flow's SPEFs (as the last round)
     - +0.0995
     - +0.0205
     - +2.680
   * - platform library, flow's SPEFs
     - +0.1278
     - +0.0446
     - +2.699
   * - platform library, sign-off's SPEFs
     - +0.1278
     - +0.0531
     - +2.681
   * - the same, SDC read again after the SPEFs
     - +0.1278
     - +0.0531
     - +2.696
   * - sign-off's own report
     - +0.1278
     - +0.0531
     - +2.690

On the flow's worst path the gap builds up as follows (session a against
session c):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Flow
     - Sign-off
     - Slack lost by the flow
   * - launch clock latency
     - 2.0843
     - 2.0586
     - 0.0257
   * - data path
     - 6.4392
     - 6.2139
     - 0.2253
   * - capture clock latency
     - 1.9365
     - 1.9644
     - 0.0279
   * - CRPR credit
     - 0.0942
     - 0.0763
     - -0.0179
   * - setup time
     - 0.3277
     - 0.3274
     - 0.0003
   * - slack
     - +0.1223
     - +0.3836
     - 0.2613

Lines from the reports
----------------------

The two views of ``sg13g2_buf_16``, pin A:

.. code-block:: text

   libs.ref   revision : "$Revision: 0.1.4 $";
              rise_capacitance : 0.0162359;
              rise_capacitance_range (0.0149544, 0.0172776);
   platform   revision : "$Revision: 0.1.3 $";
              rise_capacitance : 0.0162359;
              rise_capacitance_range (0.0162359, 0.0162359);

The clock port's net has one ``buf_16`` load. The flow reads it 1.04 fF
heavier on the launch side and 1.28 fF lighter on the capture side, and
sign-off reads both as nominal:

.. code-block:: text

   flow, launch      1   19.7907    0.0555    0.0270    0.0270 ^ clk (in)
   flow, capture     1   17.4675    0.0524    0.0216    7.1644 ^ clk (in)
   sign-off, both    1   18.7490    0.0541    0.0256    0.0256 ^ clk (in)

A short net on the flow's worst path, and a long one on sign-off's:

.. code-block:: text

   flow      1    4.2069    0.0426    0.0702    4.2022 v u_jones.u_dot.u_real._881_/Y (sg13g2_inv_1)
   sign-off  1    3.9288    0.0405    0.0668    4.1119 v u_jones.u_dot.u_real._881_/Y (sg13g2_inv_1)
   flow      1  154.3360    2.0288    1.6091    7.3145 ^ u_jones._913_/Y (sg13g2_a21oi_1)
   sign-off  1  154.0098    2.0230    1.6058    7.2370 ^ u_jones._913_/Y (sg13g2_a21oi_1)

Total net capacitance of each SPEF:

.. code-block:: text

   flow 7_2_repair_slow.spef    73524 nets   506.6187 pF   (*C_UNIT 1 PF)
   sign-off slow_1p08V_125C     73524 nets   506.6187 pF   (452.3381 x *C_UNIT 1.12 PF)
   flow 7_2_repair_fast.spef    73524 nets   355.4085 pF   (*C_UNIT 1 PF)
   sign-off fast_1p32V_m40C     73524 nets   398.0576 pF   (452.3381 x *C_UNIT 0.88 PF)
   hand-off rangpur_pfb_typ     73524 nets   514.0206 pF   (*C_UNIT 1 PF)

What was not checked
--------------------

- Only the functional mode was timed. The shift mode and the typical
  corner were not.
- No flow stage was run with the platform's library. The repairs, and so
  the database, would come out different, and the resulting slack at
  sign-off is not known.
- Synthesis reads the same ``corner_libs``. Its result with the other
  revision was not tried.
- We matched sign-off and did not judge which revision models the cells
  better.
- The CORDIC loop check (``scripts/loop_slack.tcl``), the ECO level and
  the hand-off Liberty views read the PDK's library and the flow's SPEFs.
  None of them was timed here.
