# Rangpur-PFB

Rangpur-PFB is a dual-polarization 64-channel polyphase channelizer with
noise-diode polarization calibration, one of eight in a phased-array-feed
receiver chip. X and Y samples arrive interleaved, one per clock (70 MS/s
each), pass a three-tap polyphase FIR and a 64-point FFT, and each channel pair is
corrected by a 2x2 complex Jones matrix before it leaves for the beamformer.
A correlator integrates the corrected noise-diode signal, and a CORDIC solver
updates the Jones coefficients once per diode period. The block is flat, in
IHP SG13G2, with about 60,000 standard cells and ten SRAM macros, at 140 MHz
at the slow corner. It comes in two revisions: the base, `rangpur_pfb`, and
the ECO revision, `rangpur_pfb_eco`, which uses the `in_flag` input to veto
accumulation of frames with flagged samples and is made on the base's routed
layout.

![Final layout](runs/rangpur_pfb_final.png)

Final database of the base revision's release build (run so-6), cells by
unit: FIR red, FFT green, Jones blue, output orange, correlator purple,
solver cyan, register file magenta, input brown, other cells olive, macros
grey.

## Status

Release 1.1 is the state of main at commit a794118 (flow, ECO, checks and
records); the commits after it change only documents and records. Its
figures come from one `make signoff SIGNOFF_FLAGS=--record` in a clean
clone of main at that commit, run once from synthesis to the ECO level's
sign-off with nothing changed in the clone while it ran (runs so-6 and eco-2, recorded in
`runs/signoff-6.rst` and `runs/eco-2.rst`). Release 1.0 (commit 1a2752d,
runs so-5 and eco-1) had left the clock report's register skew at slow
open; release 1.1 closes it with a clock tree for each macro channel
(`runs/run-8.rst`).

* `rangpur_pfb` is **signed off**: SIGNOFF PASS, 28 checks in both modes at
  every corner. Every own check passes in the release run: the scan shift,
  the four-state simulations of the RTL and the final netlist, the clock
  report at every corner, the floorplan check, TopMetal2 and the CORDIC
  loop.
* `rangpur_pfb_eco` is **signed off**: SIGNOFF PASS, 29 checks, the frozen
  outline, pins and clock tree included. It was built in the same make run
  by the scripted ECO on the base's final database, with 86 cells changed,
  and every own check passes, the cell count included.

| Target | Limit | Base (so-6) | ECO (eco-2) |
|---|---|---|---|
| Clock `clk`, slow corner, after routing | 7.1428 ns | setup +0.275 ns (sign-off) | setup +0.275 ns (sign-off) |
| Hold, every corner | positive | +0.053 ns (fast) | +0.053 ns (fast) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over at any corner | no pin over at any corner |
| Insertion delay (own clock report) | 3.0 ns | 2.29 / 1.54 / 1.05 ns (slow, typ, fast) | same tree: 2.29 / 1.54 / 1.05 ns |
| Skew over `clk` registers (own clock report) | 0.6 ns | 0.435 ns at slow, 0.324 typ, 0.234 fast | 0.434 ns at slow, 0.322 typ, 0.232 fast |
| Port skew (sign-off) | 0.5 ns | 0.145 ns | 0.142 ns |
| Macro clock lead (own clock report) | 0.2 to 0.3 ns at fast, at most 0.6 ns elsewhere | 0.215 to 0.257 ns at fast, at most 0.583 ns at slow | 0.216 to 0.258 ns at fast, at most 0.583 ns at slow |
| CORDIC loop slack | positive | +0.376 ns | +0.372 ns |
| Throughput | at most 2.0 cycles per pair | 2.0 | 2.0 |
| Swap latency | at most 2,048 cycles | 1,914 | 1,914 |
| Outline | 2574.72 x 1287.36 um, 3.31 to 3.32 mm2 | 3.3146 mm2, 52.3% used | same outline, 52.3% used |
| Bench on RTL and netlists | every run passes | 11 of 11; gatesim 22 of 22 | 12 of 12 (flags run added); gatesim 24 of 24 |
| Coverage | 90% lines and branches | 99.16% and 99.09% | 99.17% and 99.10% |
| Mutants | 85% of all, 70% of control | 30 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| Equivalence | proved | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6 against the ECO synthesis, rtl 7 of 7 |
| Scan shift, eight chains | every chain shifts | 8 of 8 | 8 of 8, chains 0, 5 and 6 longer by 6, 1 and 1 |
| Four-state simulation | no unknown control output after reset | pass on RTL and final netlist | pass on RTL and final netlist |
| DRC, LVS | clean | 0 markers; 12 of 12 | 0 markers; 12 of 12 |
| TopMetal2 | no shape | none | none |
| Power on the workload | | 114.9 mW at 140 MHz, typical corner | 115.0 mW |
| Static IR drop | 2% a rail | 0.31% (3.74 mV) | 0.31% (3.75 mV) |
| ECO cells added, removed, moved or resized | at most 150 | | 86 (68 added, 18 removed, none moved or resized) |

Closed: specification, interface and review table, with the ECO revision's
behavior; reference model; RTL of every unit, frozen, with one change after
the freeze whose reason is in the specification (RTL freeze); the
self-checking bench with eleven runs and the ECO bench with twelve; coverage
and mutants at both levels, with proofs for the survivors that change no
port (`make formal-mutants`); constraints for both modes; synthesis,
floorplan, grid, placement, scan stitching, the clock tree with a tree for
each macro channel, routing with the chained rebuffer cells removed, two
post-route repair rounds and the GDS as scripted stages; the ECO as a
scripted stage on the base's final database; `make signoff` and
`make handoff` for both levels.

Open:

* The ECO draw left mutant 13 (`u_input.flag_event` never reset). It
  changes the input stage's `flag_event` in the cycle in which `rst_n`
  falls, so the proof over every cycle fails (`make formal-mutants`: 16
  passed, 1 failed, the failure listed); outside that cycle it is proved
  equal, and that no block port shows it rests on the RTL. The ECO bench's
  trials left the veto history not cleared on restart, which no port can
  show (`runs/mutants.rst`).
* Two configuration-handshake mutants of the base survive without a proof
  or a catching test, because no port shows them at the clock ratios that
  the specification allows (`runs/mutants.rst`).
* The post-route rounds split every driver with more than eight input
  pins. They count antenna diodes, which the sign-off command leaves out
  of the fanout, and nets held constant, which neither it nor OpenSTA
  judges. In so-6 that added 12 buffers on three FFT nets held constant by
  a tie cell. The rule was not narrowed (`runs/run-8.rst`).
* 22 `rebuffer` cells remain in chains of at most two (so-5: 74, up to
  six); the repair after the chain removal strings them again.
* Two macro clock leads keep little margin in so-6: the FIR pair at slow
  (0.583 ns against 0.6) and the correlator pair at fast (0.215 ns against
  0.2).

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
| `eco/` | the ECO revision: RTL, model and bench patches, netlist patch tool, make rules |
| `scripts/` | the project's own checks and the wire fit |
| `signoff/` | sign-off configurations of both levels, feed points and the locked limits |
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
    make signoff         # both levels: flow, ECO, signoff run and the own checks
    make handoff         # GDS, LEF, netlist, SPEF, Liberty and SDC of both levels
    make eco-src eco-sim # the patched ECO copy and its twelve bench runs
    make eco-compare     # both revisions on one unflagged workload, cycle by cycle
    make formal-mutants  # proofs that the listed surviving mutants change no port
    make ci              # the test command that CI runs

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the
base, the flow through placement, the early sign-off and the floorplan check,
then `--only lock,design,bench,mutants` on the ECO level's patched copy and
the early sign-off on its synthesized netlist, and ends with a line of
passed and failed steps (7 steps, about 15 minutes). `make
signoff-self-tests` shows each own check failing on a bad input, the ECO
cell count included.
