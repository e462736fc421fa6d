First routed run
================

Run route-1 took the clock-tree database of cts-1 (commit 12a934b, with
the routing scripts of commit 814841b and the detailed-route script's later
SPEF read-back) through global route, detailed route, antenna repair,
fill and the GDS, with eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global route
     - 539 s
     - no overflow; Metal2 46.9%, Metal3 37.2% used
   * - repair after global route
     -
     - setup WNS -2.194 to -0.094 ns, hold -0.205 to +0.001 ns
   * - antenna repair
     -
     - 52 diodes; setup -0.031 ns, hold +0.036 ns
   * - detailed route
     - 957 s
     - 0 violations after the stubborn-tiles pass, 0 again after the
       antenna round
   * - fill and GDS
     - 25 s
     - 138,437 fill cells, no decap; no shape on TopMetal2 or TopVia2

The router converged: 14,053 violations after the first pass, 21 after
the third, 0 after the stubborn tiles. One net is reported over the antenna
ratio, ``u_jones.JONES_X0.u_macro/A_ADDR[5]``, where the macro's LEF gives no
gate area.

Timing with the flow's own extraction
-------------------------------------

.. code-block:: text

   with extracted parasitics:
   worst slack max -1.359
   tns max -3.782
   worst slack min -0.169
   tns min -2.508

.. code-block:: text

   Startpoint: u_jones.active_bank_reg
   Endpoint: u_jones.JONES_X0.u_macro
      0.402    2.458 ^ u_jones.active_bank_reg/Q (sg13g2_sdfrbpq_1)
      1.217    3.675 ^ fanout21089/X (sg13g2_buf_1)        8 loads, 0.246 pF
      1.611    5.286 v u_jones._1008_/Y (sg13g2_inv_1)     5 loads, 0.179 pF
      ...
      1.905    8.317 v u_jones._1136_/Y (sg13g2_nand3_1)   0.173 pF
      ...
     -1.359   slack (VIOLATED)

The worst paths are the address selects of the Jones macros, where the bank
select fans out through small cells across long wires to four macros, the
FFT's stage 2 delay words (down to -0.56 ns) and the register block's read
data (down to -0.24 ns). Thirteen endpoints fail setup. Weak drivers on
long routed wires dominate: a ``buf_1`` and an ``inv_1`` each drive about
0.2 pF. The next steps are a scripted ECO stage on the routed database
(repair_design and repair_timing with the extracted parasitics, as the
'closing' notes describe) and, in the RTL, an address register per Jones
macro pair so the bank select does not cross the die in the same cycle.

Not checked in this run: the kit's DRC and LVS, sign-off's own timing on
the final layout, power and drop on the workload, and the shift mode after
routing.
