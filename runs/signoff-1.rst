First sign-off checks on the routed layout
==========================================

Run so-1 ran ``signoff run signoff/rangpur_pfb.toml --only
placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,structure,size``
on the layout of route-1 (commit 12a934b with the routing scripts of
814841b). DRC, LVS, power, drop, the gate-level bench, equivalence and
crossings were not run, because the kit's DRC alone takes longer than the
time left in this pass.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   FAIL  structure    5 of 6 items passed
   PASS  grid         7 of 7 items passed
   FAIL  antenna      0 of 1 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   9 of 19 items passed
   FAIL  slack        32 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  sdc          21 of 23 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   figures: synth_cells=60400 die_area_um2=3.3146e+06 core_area_um2=3.2252e+06
   cell_area_um2=9.3084e+05 wire_length_um=2.8348e+06 setup_slack_ns=-2.0809
   hold_slack_ns=-0.10544

Causes and what followed
------------------------

* structure: ``in_flag`` is unread in this revision by design. It is now
  listed under ``[[allow]]`` with its reason.
* sdc: the scan ports had functional budgets in the SDC but none in the
  configuration. The configuration now gives ``scan_*`` the sample ports'
  budgets in the functional mode.
* slack: setup misses by 2.08 ns at 58 endpoints, led by the Jones macros'
  address selects (``u_jones.active_bank_reg`` to ``JONES_X0/A_ADDR[5]``);
  hold misses by up to 0.105 ns at the SRAM data inputs of COR_C0 and
  JONES_Y1, where the re-registered write data now sits beside the macro.
* electrical: 58 pins over the slew limit and 49 over the capacitance limit
  at the slow corner, all in the Jones stage, where small cells drive long
  routed wires.
* antenna: one net into JONES_X0's address, whose LEF gives no gate area.

The last three share one cause: no repair runs on the routed layout with
extracted parasitics. The next pass adds a scripted post-route ECO stage
(repair_design, repair_timing for setup and hold, and antenna diodes beside
the macro inputs, then an incremental route), and registers the Jones
address per macro pair in the RTL. These misses stand in
``signoff/pending`` with their figures until then.
