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

Placed layout of run place-2 (commit 5a719b3): FIR red, FFT green, Jones
blue, output orange, correlator purple, solver cyan, register file magenta,
macros grey.

## Status

The block is **not signed off**. The RTL, its testbench, the constraints and
the flow through placement are complete at full size. The clock tree,
routing, GDS and the full sign-off run are open.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock `clk`, slow corner | 7.1428 ns | placed WNS +0.067 ns, TNS 0 | place-2, 5a719b3 |
| CORDIC loop slack | positive | +0.516 ns placed | place-2, 5a719b3 |
| Throughput | at most 2.0 cycles per pair | 2.0 | bench workload, 5a719b3 |
| Swap latency | at most 2,048 cycles | 1,914 | bench workload, 5a719b3 |
| Outline | 2:1, 52% utilization | 2565.12 x 1282.56 um, 49.9% placed | place-2, 5a719b3 |
| Bench on RTL | every run passes | 11 of 11 | sign-off `bench`, 5a719b3 |
| Coverage | 90% lines and branches | 99.1% and 99.1% | sign-off `coverage`, 3726b3d |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | sign-off `mutants`, 3726b3d |
| Insertion delay, skew | 3.0 ns, 0.6 ns | not measured yet | open |
| Hold at the fast corner | positive | not measured yet | open |
| Static IR drop | 2% a rail | 1.13% (own estimate at 0.30 W, not the workload) | place-2, 5a719b3 |
| DRC, LVS, antennas | clean | not run yet | open |

Closed: specification, interface and review table; reference model; RTL of
every unit; the self-checking bench with eleven runs; coverage and mutants
on the RTL; constraints for both modes; synthesis, floorplan, grid and
placement.

Open: scan stitching and the scan shift simulation, the clock tree, routing,
the GDS, the full `signoff run` and the ECO revision. Four long-wire paths
that fail at the global-route trial are listed in `runs/trial-placement.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `rangpur_pfb` |
| `model/` | reference model and the generators of the ROMs and bench cases |
| `tb/` | the self-checking top-level bench |
| `tests/` | generated bench cases, a bad floorplan case, unit tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Use

    make cases          # regenerate the bench cases from the model
    make place          # synthesis, floorplan, grid and placement
    make early          # sign-off's early checks on the placed database
    make ci             # the test command that CI runs

`make ci` runs `signoff run signoff/rangpur_pfb.toml --only
lock,design,bench,mutants,coverage`, the flow through placement, the early
sign-off and the floorplan check, and ends with a line of passed and failed
steps.
