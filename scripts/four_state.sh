#!/bin/sh
# usage: scripts/four_state.sh rtl|NETLIST WORK [PLUSARG...]
set -eu

source=$1
work=$2
shift 2
mkdir -p "$work"

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$libs/sg13g2_sram/verilog
cells=$libs/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v"

fail() {
  echo "FOUR STATE FAIL: $1"
  exit 1
}

# DESIGN
if [ "$source" = rtl ]; then
  # Icarus 13 takes neither the array parameter nor the function output
  # arguments of the CORDIC step, so Yosys turns that one combinational
  # module into plain Verilog. Every other module is simulated from its RTL.
  # A revision's patched copy names its own files in its design.json.
  listing=${FOUR_STATE_DESIGN:-design.json}
  [ -f "$listing" ] || fail "no design listing $listing"
  cordic=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"]
    if f.endswith("/pfb_cordic_step.sv")))' "$listing")
  [ -f "$cordic" ] || fail "$listing names no pfb_cordic_step.sv"
  yosys -q -l "$work/cordic_step.log" -p "read_slang $cordic --top pfb_cordic_step;
    proc; opt_clean; write_verilog -noattr $work/pfb_cordic_step.v" > /dev/null \
    || fail "Yosys could not read $cordic, see $work/cordic_step.log"
  design="$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"]
    if not f.endswith("/pfb_cordic_step.sv")))' "$listing") $work/pfb_cordic_step.v"
  cell_models=$cells/sg13g2_stdcell.v
else
  [ -f "$source" ] || fail "no netlist $source"
  # The kit's flops switch Q with no delay, and so does every buffer of the
  # clock tree. A flop nearer the root could then change before a deeper one
  # has sampled it, so each flop gets 10 ps from clock to Q in a copy of the
  # models.
  cell_models=$work/sg13g2_stdcell_clock_to_q.v
  sed 's/^\(\s*ihp_dff[a-z0-9_]*\) (/\1 #0.01 (/' "$cells/sg13g2_stdcell.v" > "$cell_models"
  delayed=$(grep -c 'ihp_dff[a-z0-9_]* #0.01 (' "$cell_models" || true)
  [ "$delayed" -gt 0 ] || fail "no flop found in $cells/sg13g2_stdcell.v to give a clock-to-Q delay"
  design=$source
fi

# BUILD
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  tb/four_state_tb.sv $models $cell_models $design > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry' "$work/compile.log" | tail -20; fail "the testbench did not compile, see $work/compile.log"; }
echo "compiled in $(( $(date +%s) - start )) s"

# SIMULATION
start=$(date +%s)
vvp -n "$work/four_state.vvp" "$@" > "$work/simulation.log" 2>&1 || true
echo "simulated in $(( $(date +%s) - start )) s"
grep -v 'finish called' "$work/simulation.log"
result=$(grep '^FOUR STATE ' "$work/simulation.log" | tail -n 1)
case "$result" in
  "FOUR STATE PASS") ;;
  "FOUR STATE FAIL"*) exit 1 ;;
  *) fail "the simulation stopped without a result, see $work/simulation.log" ;;
esac
