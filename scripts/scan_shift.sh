#!/bin/sh
# usage: scripts/scan_shift.sh DATABASE CHAINS WORK [skip]
set -eu

database=$1
chains=$2
work=$3
threads=${THREADS:-4}
mkdir -p "$work"

# NETLIST
# "skip" takes one flop out of chain 0, which must make the test fail.
if [ "${4:-}" = skip ]; then
  export SCAN_SKIP=1
fi
SCAN_DB=$database SCAN_NETLIST=$work/netlist.v openroad -no_init -threads "$threads" -exit scripts/scan_shift.tcl > "$work/netlist.log" 2>&1 \
  || { cat "$work/netlist.log"; exit 1; }

# Every scan flop of the netlist must sit in a chain of the stitch record.
flops=$(grep -c '^ *sg13g2_sdf' "$work/netlist.v")
stitched=$(awk '{ total += $3 } END { print total }' "$chains")
if [ "$flops" -ne "$stitched" ]; then
  echo "SCAN SHIFT FAIL: $flops scan flops in the netlist, $stitched in the chains of $chains"
  exit 1
fi

# CELL MODELS
# Cells come from the Liberty. The clock gate, which Yosys leaves out, is
# modelled in the testbench, and the SRAMs are empty shells, since nothing
# of theirs is in a chain.
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $work/cells.v
  design -reset
  read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes $work/macros.v"

# SIMULATION
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift \
  --Mdir "$work/obj" -o scan_shift scripts/scan_shift.sv "$work/cells.v" "$work/macros.v" "$work/netlist.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
plusargs=$(awk '{ printf "+length%d=%d ", $1, $3 }' "$chains")
"$work/obj/scan_shift" $plusargs | tee "$work/simulation.log"
grep -q '^SCAN SHIFT PASS' "$work/simulation.log"
