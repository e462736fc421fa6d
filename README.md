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
the flow are complete at full size, and a first routed layout and GDS exist
(run route-1). Sign-off's checks on that layout (run so-1) pass placement,
grid, macros, routing, clocks and constraints, and miss setup by 2.08 ns,
hold by 0.105 ns, slew and capacitance in the Jones stage, and one antenna
ratio; these misses stand in `signoff/pending` with their figures. DRC, LVS,
power and drop have not been run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock `clk`, slow corner, after routing | 7.1428 ns | WNS -2.081 ns, 58 endpoints (sign-off); -1.359 ns (flow's extraction) | so-1 and route-1, 12a934b |
| Clock `clk`, slow corner, after the tree | 7.1428 ns | WNS +0.043 ns, TNS 0 | cts-1, 12a934b |
| Hold, slow and fast, after the tree | positive | +0.031 ns | cts-1, 12a934b |
| Hold after routing | positive | -0.105 ns slow, -0.075 ns fast (sign-off) | so-1, 12a934b |
| Insertion delay | 3.0 ns | 2.50 / 1.88 / 1.50 ns (slow, typ, fast) | cts-1, 12a934b |
| Skew over `clk` registers | 0.6 ns | 0.40 ns | cts-1, 12a934b |
| Macro clock lead at the fast corner | 0.2 to 0.3 ns | 0.26 to 0.28 ns | cts-1, 12a934b |
| CORDIC loop slack | positive | +0.184 ns after the tree | cts-1, 12a934b |
| Throughput | at most 2.0 cycles per pair | 2.0 | bench workload, 5a719b3 |
| Swap latency | at most 2,048 cycles | 1,914 | bench workload, 5a719b3 |
| Outline | 2:1, 52% utilization | 2574.72 x 1287.36 um, 51.6% after the tree | cts-1, 12a934b |
| Bench on RTL | every run passes | 11 of 11 | sign-off `bench`, 12a934b |
| Coverage | 90% lines and branches | 99.1% and 99.1% | sign-off `coverage`, 3726b3d |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | sign-off `mutants`, 3726b3d |
| Scan shift, eight chains | every chain shifts | 8 of 8 | cts-1, 12a934b |
| Router violations | 0 | 0 | route-1, 12a934b |
| TopMetal2 | no shape | none | route-1, 12a934b |
| Static IR drop | 2% a rail | 1.13% (own estimate at 0.30 W, not the workload) | place-2, 5a719b3 |
| Slew and capacitance | Liberty's limits | 58 and 49 pins over at slow, in the Jones stage | so-1, 12a934b |
| Antennas | none | 1 net, at a macro input | so-1, 12a934b |
| Placement, grid, macros, routing, clocks, constraints | pass | pass | so-1, 12a934b |
| DRC, LVS, power, drop on the workload | clean | not run yet | open |

Closed: specification, interface and review table; reference model; RTL of
every unit; the self-checking bench with eleven runs; coverage and mutants
on the RTL; constraints for both modes; synthesis, floorplan, grid,
placement, scan stitching, clock tree, routing and the GDS as scripted
stages.

Open: setup and hold after routing (`runs/first-route.rst` gives the paths
and the next steps), the full `signoff run` with DRC and LVS, the RTL freeze
and the ECO revision. The figures in this table come from the runs named,
recorded in `runs/`.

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
