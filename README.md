# Rangpur-PFB

Rangpur-PFB is a dual-polarization 64-channel polyphase channelizer with
noise-diode polarization calibration, one of eight in a phased-array-feed
receiver chip. X and Y samples arrive interleaved, one per clock (70 MS/s
each), pass a three-tap polyphase FIR and a 64-point FFT, and each channel pair is
corrected by a 2x2 complex Jones matrix before it leaves for the beamformer.
A correlator integrates the corrected noise-diode signal, and a CORDIC solver
updates the Jones coefficients once per diode period. The block is flat, in
IHP SG13G2, with about 60,000 standard cells and ten SRAM macros, at 140 MHz
at the slow corner. It comes in three revisions: the base, `rangpur_pfb`;
the ECO revision, `rangpur_pfb_eco`, which uses the `in_flag` input to veto
accumulation of frames with flagged samples and is made on the base's routed
layout; and, from release 1.3, the metal-only revision `rangpur_pfb_metal`,
which lets software switch the veto off (`CONTROL` bit 4, `FLAG_IGNORE`)
and is made on the ECO revision's layout in Metal1 to Metal3 only, on spare
cells placed in the base.

![Final layout](runs/rangpur_pfb_final.png)

Final database of the base revision in release 1.3's record run (so-8), cells by
unit: FIR red, FFT green, Jones blue, output orange, correlator purple,
solver cyan, register file magenta, input brown, other cells olive, macros
grey.

## Status

Release 1.3 is the state of main at commit 69fbe3d (RTL, flow, ECO, checks
and records); the commits after it change only documents and records. It
adds 86 groups of spare cells to the base (specification, Spare cells),
makes the flag ECO again on that base, and adds the metal-only revision
`rangpur_pfb_metal` (`CONTROL` bit 4 `FLAG_IGNORE`, `VERSION` 0x00010002),
which maps its change onto the spares and routes only the changed nets on
Metal1 to Metal3.

Release 1.3 is **signed off** at all three levels in its release run so-9
(`runs/signoff-9.rst`): one `make signoff`, without `--record`, in a fresh
clone of main at 69fbe3d with the locked files beside it, which built every
level from synthesis and ended `make signoff: every level passed`. The
sign-off's `record` check passed at each level against the figures that the
record run so-8 (`runs/signoff-8.rst`) committed in `runs/signoff.csv`, and
so-9 repeats so-8's figures at every level. The figures below are so-9's.

* `rangpur_pfb` is **signed off**: SIGNOFF PASS, 30 checks, lock and record
  included, and every own check passes (scan shift, four-state RTL and
  final netlist, clock report at every corner, floorplan check with the
  spares' count, spread and reach, TopMetal2, CORDIC loop, gate check).
* `rangpur_pfb_eco` is **signed off**: SIGNOFF PASS, 31 checks, lock, frozen
  and record included, and every own check passes, the cell count included.
* `rangpur_pfb_metal` is **signed off**: SIGNOFF PASS, 31 checks, lock,
  frozen (base layers, ports, pins, pin order, outline, and Metal4 to
  TopMetal2 with their vias unchanged) and record included, and every own
  check passes, the seven checks of the metal-only stage and the floorplan
  check with the spares' `dont_touch` included.

| Target | Limit | 1.2 base (so-7) | 1.2 ECO (eco-3) | 1.3 base (so-9) | 1.3 ECO (so-9) | 1.3 metal-only (so-9) |
|---|---|---|---|---|---|---|
| Clock `clk`, slow corner, after routing | 7.1428 ns | setup +0.204 ns | setup +0.204 ns | setup +0.164 ns | setup +0.122 ns | setup +0.122 ns |
| Hold, every corner | positive | +0.022 ns (fast) | +0.022 ns (fast) | +0.021 ns (slow, shift), +0.022 ns at fast | +0.019 ns (slow, shift), +0.022 ns at fast | +0.019 ns (slow, shift), +0.022 ns at fast |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | no pin over | no pin over at any corner | no pin over at any corner | no pin over at any corner; changed nets at most 0.646 ns |
| Insertion delay (own clock report) | 3.0 ns | 2.37 / 1.55 / 1.05 ns (slow, typ, fast) | 2.37 / 1.55 / 1.05 ns | 2.42 / 1.58 / 1.05 ns | 2.42 / 1.58 / 1.05 ns | 2.42 / 1.58 / 1.05 ns |
| Skew over `clk` registers (own clock report) | 0.6 ns | 0.254 / 0.181 / 0.141 ns | 0.249 / 0.181 / 0.141 ns | 0.332 / 0.222 / 0.138 ns | 0.331 / 0.222 / 0.138 ns | 0.334 / 0.224 / 0.139 ns |
| Clock pin slew (own clock report) | 150 ps at every corner | 107 / 71 / 43 ps | 107 / 71 / 43 ps | 123 / 80 / 46 ps | 123 / 80 / 46 ps | 123 / 80 / 46 ps |
| Port skew (sign-off) | 0.5 ns | 0.102 ns | 0.102 ns | 0.077 ns | 0.077 ns | 0.077 ns |
| Macro clock lead (own clock report) | 0.2 to 0.3 ns at fast, at most 0.6 ns elsewhere | 0.231 to 0.262 ns at fast, at most 0.600 at slow | same | 0.221 to 0.246 ns at fast, 0.507 to 0.585 at slow (Jones X 0.517) | the same | the same |
| CORDIC loop slack | positive | +0.733 ns | +0.733 ns | +0.639 ns | +0.640 ns | +0.640 ns |
| Throughput, swap latency | 2.0 cycles a pair, 2,048 cycles | 2.0, 1,914 | 2.0, 1,914 | 2.0, 1,914 | 2.0, 1,914 | 2.0, 1,914 |
| Outline and use | 2574.72 x 1287.36 um; own check at most 52.5% | 52.1% | 52.2% | 52.4% | 52.5% | 52.5% |
| Bench, gate-level runs | every run passes | 11 of 11; 22 of 22 | 12 of 12; 24 of 24 | 11 of 11; 22 of 22 | 12 of 12; 24 of 24 | 12 of 12; 24 of 24 |
| Coverage, lines and branches | 90% | 99.19%, 99.12% | 99.20%, 99.13% | 99.19%, 99.12% | 99.20%, 99.13% | 99.21%, 99.14% |
| Mutants, all and control | 85%, 70% | 30 of 30, 18 of 20 | 29 of 30, 17 of 20 | 30 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| Equivalence | proved | equiv 6 of 6, rtl 7 of 7 | against the ECO synthesis | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6 against the ECO synthesis, rtl 7 of 7 | equiv 6 of 6 against the metal synthesis, rtl 7 of 7 |
| DRC, LVS | clean | 0; 12 of 12 | 0; 12 of 12 | 0; 12 of 12 | 0; 12 of 12 | 0; 12 of 12 |
| Power on the workload, typical corner | at most 95.0 mW | 92.07 mW | 92.13 mW | 92.38 mW | 92.44 mW | 92.45 mW |
| Static IR drop | 2% a rail | 0.26% | 0.26% | 0.27% (3.30 mV) | 0.27% (3.30 mV) | 0.27% (3.30 mV) |
| Change against the level below | ECO at most 150 cells; metal-only none | | 88 (71 added) | | 87 (70 added, 16 removed, 1 moved, 1 resized) | 0 cells added, removed, moved or resized; 77 nets rerouted, masks Metal1 to Metal3, Via1, Via2 |
| Spare cells | plan: 1 to 2% of cell area | | | 86 groups, 851 cells, 9,094 um2, 32 flops; every register within 145 um | same | used: 4 flops, 20 logic cells, 6 repeaters (`inv_1` 7, `nand2_1` 9, `o21ai_1` 5, `mux2_1` 5, `nor2_1` 2, `buf_2` 2, `sdfrbpq_1` 4) |

The metal-only level's frozen figures read `cells_added` 4 and
`cells_removed` 4: the four spare flops that take the new registers are
renamed to those registers (so that the crossings list and the SDC find
them), in the same place and of the same cell, and the sign-off counts a
renamed cell as one removed and one added. The stage's own check, which
follows the renames, finds no cell added, removed, moved or resized.

The ECO count is the project's own (`scripts/eco_count.py`). The
sign-off's frozen figures read `cells_added` 69 for the same layout, one
less than our 70, as in release 1.2 (71 and 70): our count holds the one
antenna diode (`sg13g2_antennanp`) that the ECO's antenna repair added,
which we take to be the cell that the sign-off's count leaves out, since
its own list is not printed.

Done in release 1.3:

* Spare cells: the plan (mix, spread, reach of 145 um from the slew limit,
  count and area, clock and scan, masks) with its review (S and M cases in
  the review table); `flow/spares.tcl` places them by query after global
  placement; spare flops sit on clock leaves, in the chains and on their
  domain's reset tree; the floorplan check holds their count, spread and
  reach, and its bad case fails.
* Clock tree: macro rows chosen on leads read as the clock report reads them
  and judged on a global route in the tree stage. The Jones X lead at slow
  is 0.517 ns in so-8 and so-9 (0.600 ns in release 1.2), and hold at fast
  +0.022 ns as in release 1.2.
* The flag ECO made again on the new base by its script, 87 cells; the ECO
  stage stops on its own electrical report (`make eco-electrical-bad`).
* Metal-only revision: RTL, model and bench patches in `eco/metal/`; the
  mapping onto spares (`make metal-map`), which leaves out spares whose pins
  no via can reach past the held wires and gives long new loads spare
  repeaters (run-11); the layout stage (`make metal-layout`), which routes
  only the changed nets with every other wire, patch and via held, and
  fails on router markers, changed cells or layers, changed held wires,
  electrical limits and antennas; its `[frozen]` table; `make signoff` and
  `make handoff` over three levels, with each level's checks beside the
  next level's layout; CI on the metal level's copy.
* Mutants: ECO survivor 109 proved to reach no port; the metal copy's
  hand-made survivors m10 and m11 are killed by a new bench trial (both
  resets with `reg_rst_n` held past the next start edge), and `make
  formal-mutants` holds the copy's behaviour (38 passed, 1 failed, the listed
  ECO miss).
* Loop-slack rows go to each build's folder, and `make loop-table` copied
  so-9's rows at all three levels into `runs/loop_slack.tsv`.
* `make ci` in a clean clone with an empty HOME passed at b4cb3eb: 11 steps
  passed, 0 failed (the metal-only stage's later commits are not part of
  CI's steps).
* On so-9's build folder after the release run, at 69fbe3d: `make handoff`
  wrote 11 views for each of the three levels, and `make
  signoff-self-tests` passed 12 of 12 steps, every own check failing on its
  bad input (on so-8's build the same steps had failed two metal-only
  cases before 9fc518e gave their folders the dont_touch list).

Open in release 1.3:

* The solver's product path keeps the setup margin at the base
  (+0.164 ns, release 1.2 +0.204 ns); the sizing of its chain heads
  proposed for it was not applied.
* Taps of the metal-only change are not chosen by the tapped net's own slew
  before the branch (review S1); the stage's check after the route stops
  such a case. No spare antenna diode (review M4): a branch starts where the
  kept wire reaches its driver below Metal4 when it can, and the stage's
  antenna check judges the rest.
* The step from equal copies of `FLAG_IGNORE` to equal ports is argued in
  `runs/mutants.rst`, not proved; m11's earlier capture on a write of
  `FLAG_IGNORE` together with `OUT_EN` has no bench trial (the formal check
  shows it).
* FLAGGED is gated by the in-effect register, so after `FLAG_IGNORE` is set
  a flagged sample can still set it until the next frame start at the
  correlator (review M2; kept as specified).
* Utilization at the ECO level is 52.5%, at the floorplan check's bound.

### Release 1.2

Release 1.2 is the state of main at commit 7a32dc1 (RTL, flow, ECO, checks
and records); the commits after it change only documents and records. The
base revision's figures come from one `make signoff SIGNOFF_FLAGS=--record`
in a clean clone of main at 281260d, run once from synthesis with nothing
changed in the clone while it ran (run so-7, `runs/signoff-7.rst`); 7a32dc1
changes only the ECO stage, and the ECO level's figures come from `make
eco-signoff SIGNOFF_FLAGS=--record` at that commit on so-7's base (run
eco-3, `runs/eco-3.rst`). Release 1.2
brings the power on the workload from 114.95 mW to 92.07 mW with a
clock tree sized for its loads and 18 clock gates on the idle register
groups (`runs/run-9.rst`), holds data edges to 0.70 ns, builds both resets
as sized trees, and times the flow with the standard-cell views that
sign-off reads (`runs/correlation.rst`). Release 1.1 (commit a794118, runs
so-6 and eco-2) stays buildable from its commit, and its figures stand
beside the new ones below.

* `rangpur_pfb` is **signed off** (so-7): SIGNOFF PASS, 28 checks in both
  modes at every corner, power 92.07 mW against the 95.0 mW goal. Every
  own check passes in the release run: the scan shift, the four-state
  simulations of the RTL and the final netlist, the clock report at every
  corner, the floorplan check, TopMetal2, the CORDIC loop and the gate
  check.
* `rangpur_pfb_eco` is **signed off** (eco-3): SIGNOFF PASS, 29 checks, the
  frozen outline, pins and clock tree included, power 92.13 mW, and every
  own check passes, the cell count included (88 cells). The first ECO of
  the release run (eco-3a, at 281260d) failed the sign-off on one net over
  the data slew limit; eco-3 was made again at 7a32dc1, which changes only
  the ECO stage, in a clean clone holding so-7's base build folder, whose
  stages its content hashes left alone (`runs/eco-3.rst`).

| Target | Limit | 1.1 base (so-6) | 1.1 ECO (eco-2) | 1.2 base (so-7) | 1.2 ECO (eco-3) |
|---|---|---|---|---|---|
| Clock `clk`, slow corner, after routing | 7.1428 ns | setup +0.275 ns (sign-off) | setup +0.275 ns | setup +0.204 ns (sign-off) | setup +0.204 ns (sign-off) |
| Hold, every corner | positive | +0.053 ns (fast) | +0.053 ns (fast) | +0.022 ns (fast) | +0.022 ns (fast) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over at any corner | no pin over at any corner | no pin over at any corner, data edges within 0.70 ns | no pin over at any corner (eco-3a had one net at 0.80 ns) |
| Insertion delay (own clock report) | 3.0 ns | 2.29 / 1.54 / 1.05 ns (slow, typ, fast) | same tree | 2.37 / 1.55 / 1.05 ns | 2.37 / 1.55 / 1.05 ns |
| Skew over `clk` registers (own clock report) | 0.6 ns | 0.435 / 0.324 / 0.234 ns | 0.434 / 0.322 / 0.232 ns | 0.254 / 0.181 / 0.141 ns | 0.249 / 0.181 / 0.141 ns |
| Clock pin slew (own clock report) | 150 ps at every corner | | | 107 / 71 / 43 ps | 107 / 71 / 43 ps |
| Port skew (sign-off) | 0.5 ns | 0.145 ns | 0.142 ns | 0.102 ns | 0.102 ns |
| Macro clock lead (own clock report) | 0.2 to 0.3 ns at fast, at most 0.6 ns elsewhere | 0.215 to 0.257 ns at fast, at most 0.583 ns at slow | 0.216 to 0.258 ns at fast, at most 0.583 ns at slow | 0.231 to 0.262 ns at fast, at most 0.600 ns at slow | 0.231 to 0.262 ns at fast, at most 0.600 ns at slow |
| CORDIC loop slack | positive | +0.376 ns | +0.372 ns | +0.733 ns | +0.733 ns |
| Throughput | at most 2.0 cycles per pair | 2.0 | 2.0 | 2.0 | 2.0 |
| Swap latency | at most 2,048 cycles | 1,914 | 1,914 | 1,914 | 1,914 |
| Outline | 2574.72 x 1287.36 um, 3.31 to 3.32 mm2 | 3.3146 mm2, 52.3% used | same outline, 52.3% used | 3.3146 mm2, 52.1% used | same outline, 52.2% used |
| Bench on RTL and netlists | every run passes | 11 of 11; gatesim 22 of 22 | 12 of 12; gatesim 24 of 24 | 11 of 11; gatesim 22 of 22; gate check 11 of 11 | 12 of 12; gatesim 24 of 24; gate check 11 of 11 |
| Coverage | 90% lines and branches | 99.16% and 99.09% | 99.17% and 99.10% | 99.19% and 99.12% | 99.20% and 99.13% |
| Mutants | 85% of all, 70% of control | 30 of 30, 17 of 20 | 29 of 30, 17 of 20 | 30 of 30, 18 of 20 | 29 of 30, 17 of 20 |
| Equivalence | proved | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6 against the ECO synthesis, rtl 7 of 7 |
| Scan shift, eight chains | every chain shifts | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8, chains 0, 5 and 6 longer by 6, 1 and 1 |
| Four-state simulation | no unknown control output after reset | pass on RTL and final netlist | pass | pass on RTL and final netlist | pass on RTL and final netlist |
| DRC, LVS | clean | 0 markers; 12 of 12 | 0 markers; 12 of 12 | 0 markers; 12 of 12 | 0 markers; 12 of 12 |
| TopMetal2 | no shape | none | none | none | none |
| Power on the workload, typical corner | at most 95.0 mW | 114.95 mW | 115.01 mW | 92.07 mW | 92.13 mW |
| Static IR drop | 2% a rail | 0.31% (3.74 mV) | 0.31% (3.75 mV) | 0.26% (3.07 mV) | 0.26% (3.07 mV) |
| ECO cells added, removed, moved or resized | at most 150 | | 86 | | 88 (71 added, 16 removed, 1 moved, 1 resized) |

Power on the workload at the typical corner, from the sign-off's power of
each instance summed by `scripts/power_table.py`:

| Kind (mW) | 1.1 base (so-6) | 1.2 base (so-7) |
|---|---|---|
| clock tree | 28.63 (1,000 buffers) | 12.37 (1,190 buffers) |
| registers | 35.04 | 27.62 |
| clock gates | 0.01 | 0.08 |
| SRAM macros | 32.06 | 32.06 |
| other logic | 19.20 | 19.94 |
| total | 114.95 | 92.07 |

By unit (registers, gates and logic, without the tree and macros): solver
4.68 to 2.20 mW, correlator 3.45 to 1.25, register file 1.24 to 0.38, Jones
stage 11.04 to 9.20; the FFT (24.34 to 23.78) and the FIR (4.72 to 4.68)
keep clocks that run in almost every cycle. Cells made by the flow outside the units (repair, hold and reset-tree buffers) rose from 3.62 to 4.98 mW with the slew limit and the reset trees.

Closed in release 1.2: the power goal at both levels; the power plan and
its review (specification, Power; review table, P cases); the sized tree
with every clock gate balanced as a branch of its own; the clock gates and
`make gate-check`, which compares every gated group with the registers of
release 1.1 in every bench run; the data slew limit and the reset trees;
tie cells for every constant and a synthesis check that fails on a tie
cell driving an inverter or buffer; the fanout split that counts only what
the limit counts; no chained rebuffer cell after global route; the ECO
level's own synthesis rules; the flow's timing, which now reads the
sign-off's setup slack to the picosecond; proofs for both surviving
control mutants (`make formal-mutants`).

Open:

* Downsizing after routing (a step in the second post-route round) is in
  the flow but left off: on release 1.1's routed design it saved 0.14 mW
  and lost 0.44 ns of setup once the resized cells' nets were routed again,
  which no later round repaired. No cell is downsized after routing in
  release 1.2.
* Thin margins in so-7: the Jones X macro pair leads the registers by
  0.600 ns at slow against the 0.6 ns bound (it passes to the picosecond),
  and hold at fast is +0.022 ns. The macro rows are chosen on each pair's
  drift from the routed leads of the first build, so-7a; a placement that
  moves the Jones X row can move that drift too.
* The tree stage repairs timing only: the slew repair added after the tree
  crashed OpenROAD's `repair_design` (signal 11) on one placement and was
  taken out. The global-route stage repairs the same nets.
* The ECO stage lists pins over the slew limit in its report but does not
  stop on them; eco-3a's one such net was found by the sign-off
  (`runs/eco-3.rst`).
* No flow check names the gate above an ECO leaf. The ECO site registers
  stay on the free clock in the RTL, which only the RTL shows.
* The gate check compares the correlator's input registers only after
  accumulated pairs, because they load only while their gate is open
  (operand isolation). All other gated registers load the same values in
  the same cycles as in release 1.1 in all eleven bench runs.
* The ECO level's mutant run has a new control survivor, 109
  (`pfb_jones.sv`: the value after `if (multiply_stage[1])` inverted, in
  the logic of `u_jones.jon_first`), with no proof or catching test yet.
  The ECO level still passes its bars (29 of 30, 17 of 20).
* The sign-off's mutant run still lists two control survivors: 100 (release
  1.1's 99), which `make formal-mutants` proves reaches no output, and 104
  (release 1.1's 103), which holds while `clk` runs at least twice as fast
  as `reg_clk`, the ratio that the specification allows, and shows below it.
* The ECO draw left mutant 13 (`u_input.flag_event` never reset). It
  changes the input stage's `flag_event` in the cycle in which `rst_n`
  falls, so the proof over every cycle fails (`make formal-mutants`: 23
  passed, 1 failed, the failure listed); outside that cycle it is proved
  equal. The ECO bench's trials left the veto history not cleared on
  restart, which no port can show (`runs/mutants.rst`).
* The flow's timing was compared with the sign-off's at slow in the
  functional mode only (`runs/correlation.rst`); the shift mode, the typical
  corner and the hand-off views were not compared.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `rangpur_pfb` |
| `model/` | reference model and the generators of the ROMs and bench cases |
| `tb/` | the self-checking top-level bench and the four-state bench |
| `tests/` | generated bench cases, a bad floorplan case, unit tests, mutant proofs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `eco/` | the ECO revision's RTL, model and bench patches and netlist patch tool; `eco/metal/` the metal-only revision's patches, and the mapping onto spare cells |
| `scripts/` | the project's own checks and the wire fit |
| `signoff/` | sign-off configurations of the three levels, feed points and the locked limits |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as
signed off.

## Use

    make cases           # regenerate the bench cases from the model
    make sim             # the bench's eleven runs on the RTL
    make place           # synthesis, floorplan, grid and placement
    make gds             # the whole base flow to the GDS
    make signoff         # all three levels: flow, ECO, metal-only stage, signoff run and the own checks
    make handoff         # GDS, LEF, netlist, SPEF, Liberty and SDC of all three levels
    make eco-src eco-sim # the patched ECO copy and its twelve bench runs
    make metal-src metal-sim  # the patched metal-only copy and its bench runs
    make metal-map       # the metal-only change mapped onto the spare cells
    make metal-layout    # the ECO level's final database, then the metal-only layout stage
    make eco-compare     # both revisions on one unflagged workload, cycle by cycle
    make formal-mutants  # proofs about the surviving mutants
    make gate-check      # every gated register group against release 1.1's registers, in every bench run
    make ci              # the test command that CI runs

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the
base, the gate check and its bad case, the tie check's bad case, the flow
through placement, the early sign-off and the floorplan check, then
`--only lock,design,bench,mutants` on the ECO level's patched copy and the
early sign-off on its synthesized netlist, then the same four groups on the
metal-only level's patched copy, and ends with a line of passed and failed
steps (11 steps). `make signoff-self-tests` shows each own check failing on
a bad input, the ECO cell count, the ECO stage's electrical check, the
mapping's and the metal-only layout stage's checks included.
