# Rangpur-PFB

Rangpur-PFB is a dual-polarization 64-channel polyphase channelizer with
noise-diode polarization calibration, one of eight in a phased-array-feed
receiver chip. X and Y samples arrive interleaved, one per clock (70 MS/s
each), pass a three-tap polyphase FIR and a 64-point FFT, and each channel pair is
corrected by a 2x2 complex Jones matrix before it leaves for the beamformer.
A correlator integrates the corrected noise-diode signal, and a CORDIC solver
updates the Jones coefficients once per diode period. The block is flat, in
IHP SG13G2, with about 60,000 standard cells and ten SRAM macros, at 140 MHz
at the slow corner.

![Placed layout](runs/rangpur_pfb_place.png)

Placed layout of run-5 (commit 9e38d40, the placement that so-4 signs off): FIR red, FFT green, Jones blue,
output orange, correlator purple, solver cyan, register file magenta, macros
grey.

## Status

The block is **not signed off**. The RTL is frozen (after commit 35a5a25)
and so is the outline. The whole flow runs from synthesis to GDS, and every
sign-off check has run on the routed layout in both modes at every corner
(run so-4, commit 5113326, and before it so-3). DRC, LVS, equivalence, the
RTL proof, gate-level benches, crossings, power and drop pass. Setup at the
slow corner (-0.378 ns, 11 endpoints) and the slew and capacitance limits
miss after one post-route repair round; these misses stand in
`signoff/pending` with their figures, as does the macro clock lead of the
Jones Y pair at the slow corner, which the project's own clock report
fails. `make signoff` on run-5 gave FAIL: the sign-off command's FAIL and
the clock report; the other own checks pass.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock `clk`, slow corner, after routing | 7.1428 ns | WNS -0.378 ns, 11 of 10,130 endpoints, TNS -0.674 ns (sign-off) | so-4, 5113326 |
| Hold, slow and fast, after routing | positive | +0.039 ns | so-4, 5113326 |
| Insertion delay | 3.0 ns | 2.25 / 1.58 / 1.05 ns (slow, typ, fast) | so-4, 5113326 |
| Skew over `clk` registers | 0.6 ns | 0.52 ns (sign-off), 0.518 ns (own check) | so-4, 5113326 |
| Macro clock lead at the fast corner | 0.2 to 0.3 ns | 0.233 to 0.289 ns at fast; Jones Y 0.626 ns at slow, over the own check's 0.6 ns | so-4, 5113326 |
| CORDIC loop slack | positive | +0.386 ns | so-4, 5113326 |
| Throughput | at most 2.0 cycles per pair | 2.0 | sign-off `goals`, so-4 |
| Swap latency | at most 2,048 cycles | 1,914 | sign-off `goals`, so-4 |
| Outline | 2:1, 52% utilization | 2574.72 x 1287.36 um, 51.8% | so-4, 5113326 |
| Bench on RTL and netlists | every run passes | 11 of 11; gatesim 22 of 22 | so-4, 5113326 |
| Coverage | 90% lines and branches | 99.16% and 99.09% | so-4, 5113326 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | so-4, 5113326 |
| Scan shift, eight chains | every chain shifts | 8 of 8 | so-4, 5113326 |
| Four-state simulation | no unknown control output after reset | pass on RTL and final netlist | so-4, 5113326 |
| DRC, LVS | clean | 0 markers; LVS 12 of 12 | so-4, 5113326 |
| Antennas | none | 0 nets | so-4, 5113326 |
| TopMetal2 | no shape | none | so-4, 5113326 |
| Power on the workload | | 112.4 mW at 140 MHz, typical corner | so-4, 5113326 |
| Static IR drop | 2% a rail | 0.28% (3.37 mV), fed at both ends of each TopMetal1 stripe | so-4, 5113326 |
| Slew and capacitance | Liberty's limits | slow: 11 pins over slew, 39 over capacitance; fast: one SRAM address slew, one SRAM output load | so-4, 5113326 |

Closed: specification, interface and review table; reference model; RTL of
every unit, frozen; the self-checking bench with eleven runs; coverage and
mutants; constraints for both modes; synthesis, floorplan, grid,
placement, scan stitching, clock tree, routing, post-route repair and the
GDS as scripted stages; `make signoff` and `make handoff`, both run on the
run-5 build.

Open: setup and the electrical limits after routing (the remaining paths
are in the correlator's products, see `runs/signoff-4.rst`), a second
post-route repair round, which stops on a resizer error (RSZ-0074), the
wording of the window in which a register swap joins the solver's swap
(the specification says the two cycles after a period's last pair, the
interface specification the cycle of the last pair or the cycle after; the
bench classifies each trial by its outcome, so it does not rest on either),
and the ECO revision. The figures in this table come from the runs named, recorded
in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `rangpur_pfb` |
| `model/` | reference model and the generators of the ROMs and bench cases |
| `tb/` | the self-checking top-level bench and the four-state bench |
| `tests/` | generated bench cases, a bad floorplan case, unit tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, feed points and the locked limits |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as
signed off.

## Use

    make cases          # regenerate the bench cases from the model
    make place          # synthesis, floorplan, grid and placement
    make gds            # the whole flow to the GDS
    make signoff        # the flow, signoff run and the project's own checks
    make handoff        # GDS, LEF, netlist, SPEF, Liberty and SDC views
    make ci             # the test command that CI runs

`make ci` runs `signoff run signoff/rangpur_pfb.toml --only
lock,design,bench,mutants,coverage`, the flow through placement, the early
sign-off and the floorplan check, and ends with a line of passed and failed
steps. `make signoff-self-tests` shows each own check failing on a bad
input.
