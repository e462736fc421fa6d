#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/solver}
mkdir -p "$build"
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

python3 "$here/solver_cases.py" --out "$build/cases" "$@"

verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-UNUSEDSIGNAL \
  -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module tb_pfb_solver --Mdir "$build/obj" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$root/rtl/pfb_clock_gate.sv" \
  "$root/rtl/pfb_solver.sv" "$root/rtl/pfb_solver_normalize.sv" "$root/rtl/pfb_solver_update.sv" \
  "$root/rtl/pfb_cordic_step.sv" "$here/tb_pfb_solver.sv" > "$build/verilator.log"

"$build/obj/Vtb_pfb_solver" +cases="$build/cases" | tee "$build/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"
