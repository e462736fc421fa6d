#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$root/rtl
build=${BUILD_DIR:-$root/build/formal}
mkdir -p "$build"

# ONE MITER
# Both copies are flattened, the SRAM wrappers turn into ports that the copies
# share, and ABC compares the outputs left after the selection step from a
# start of zeros. A proof that runs out of time counts as undecided.
# With clocks set to gated, the clock gates keep their latch model and
# clk2fflogic turns clk into an input that both copies share, so a gated
# register loads only on the edges that its gate passes. The plain miter
# takes every register as loading on every clock.
prove() {
  name=$1 top=$2 gold=$3 gate=$4 files=$5 select=$6 clocks=${7:-plain}
  timing="async2sync; dffunmap"
  if [ "$clocks" = gated ]; then
    files="$files $rtl/pfb_clock_gate.sv $here/clock_gate_cell.sv"
    timing="clk2fflogic"
  fi
  if ! yosys -q -l "$build/$name.log" -p "
    read_slang $gold $files --top $top --empty-blackboxes
    proc; flatten; expose -evert t:pfb_sram*; rename $top gold; design -stash gold
    read_slang $gate $files --top $top --empty-blackboxes
    proc; flatten; expose -evert t:pfb_sram*; rename $top gate; design -stash gate
    design -copy-from gold -as gold gold
    design -copy-from gate -as gate gate
    $select
    miter -equiv -flatten gold gate miter
    hierarchy -top miter
    memory -nomap
    memory_map
    $timing
    setundef -undriven -anyseq
    setundef -zero -init
    techmap
    aigmap
    opt_clean
    write_aiger -zinit $build/$name.aig" > /dev/null 2>&1; then
    echo "yosys error"
    return
  fi
  (cd "$build" && timeout 900 yosys-abc -c "read_aiger $name.aig; &get; &scorr; &put; dprove" > "$name.abc" 2>&1) || true
  if grep -q -e '^Networks are equivalent' -e '^UNSATISFIABLE' "$build/$name.abc"; then
    echo proved
  elif grep -q -i -e 'networks are not equivalent' -e 'was asserted' "$build/$name.abc"; then
    echo failed
  else
    echo undecided
  fi
}

# ONE HARNESS
# The harness drives its clocks from tick, and its output flags a broken
# property under the clock assumption that it states. Its reachability
# search gets 10 minutes instead of ABC's default of 60 s.
holds() {
  name=$1 reg_side=$2 slow=$3
  if ! yosys -q -l "$build/$name.log" -p "
    read_slang $here/config_crossing.sv $reg_side $rtl/pfb_csr_clk_side.sv $rtl/pfb_sync.sv \
      $rtl/pfb_clock_gate.sv $here/clock_gate_cell.sv --top config_crossing -G SLOW_CLK=$slow
    proc; flatten; opt_clean
    clk2fflogic
    setundef -undriven -anyseq
    setundef -zero -init
    techmap
    aigmap
    opt_clean
    write_aiger -zinit $build/$name.aig" > /dev/null 2>&1; then
    echo "yosys error"
    return
  fi
  (cd "$build" && timeout 900 yosys-abc -c "read_aiger $name.aig; &get; &scorr; &put; dprove -T 600" > "$name.abc" 2>&1) || true
  if grep -q -e '^Networks are equivalent' -e '^UNSATISFIABLE' "$build/$name.abc"; then
    echo proved
  elif grep -q -i -e 'networks are not equivalent' -e 'was asserted' "$build/$name.abc"; then
    echo failed
  else
    echo undecided
  fi
}

# One output of a harness, with its clocks driven from tick, must stay 0.
# The reachability search gets 10 minutes, as in the harness above.
never() {
  name=$1 top=$2 files=$3 output=$4
  if ! yosys -q -l "$build/$name.log" -p "
    read_slang $files $rtl/pfb_clock_gate.sv $here/clock_gate_cell.sv --top $top --empty-blackboxes
    proc; flatten
    delete -port $top/o:*; expose $top/w:$output
    opt_clean
    clk2fflogic
    setundef -undriven -anyseq
    setundef -zero -init
    techmap
    aigmap
    opt_clean
    write_aiger -zinit $build/$name.aig" > /dev/null 2>&1; then
    echo "yosys error"
    return
  fi
  (cd "$build" && timeout 900 yosys-abc -c "read_aiger $name.aig; &get; &scorr; &put; dprove -T 600" > "$name.abc" 2>&1) || true
  if grep -q -e '^Networks are equivalent' -e '^UNSATISFIABLE' "$build/$name.abc"; then
    echo proved
  elif grep -q -i -e 'networks are not equivalent' -e 'was asserted' "$build/$name.abc"; then
    echo failed
  else
    echo undecided
  fi
}

# Copy of a unit with its patches applied in order.
patched() {
  out=$1 unit=$2
  shift 2
  cp "$rtl/$unit" "$out"
  for step in "$@"; do
    patch -s "$out" "$here/$step.patch"
  done
}

# Copy of a unit in which every read of input $3 sees a free value while $4 is 0.
# The unit is read from rtl/ unless a source file is given.
masked() {
  out=$1 unit=$2 signal=$3 qualifier=$4 source=${5:-$rtl/$2}
  sed -e "s/\b$signal\b/${signal}_seen/g" \
      -e "s/^\(  input  logic  *\)${signal}_seen,/\1$signal,/" \
      -e "0,/^);\$/s//);\n\n  logic ${signal}_seen;\n  logic ${signal}_free;\n\n  assign ${signal}_seen = $qualifier ? $signal : ${signal}_free;/" \
      "$source" > "$out"
}

# Copy of a unit whose rst_n is taken through a flop on clk, so that a reset
# falls and rises only at rising edges of clk and spans at least one of them.
clocked_reset() {
  out=$1 in=$2
  sed -e "s/^\(  input  logic  *\)rst_n,/\1rst_n_port,/" \
      -e "0,/^);\$/s//);\n\n  logic rst_n;\n\n  always_ff @(posedge clk) rst_n <= rst_n_port;/" \
      "$in" > "$out"
}

passed=0
failed=0
check() {
  what=$1 want=$2 got=$3
  echo "$what: $got (must be $want)"
  if [ "$got" = "$want" ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# SOLVER SKIP FLAG
# The mutants store the flag inverted or invert its next value. The update
# takes the flag only in cycle 0 of a channel's update, where skip_seen
# carries it, so the miter compares skip_seen alone. The flag sits behind
# the solver's clock gate, and a mutant that inverts it on every passed edge
# is equal only because the gate passes every edge from a load to its use,
# so these miters keep the gates.
solver_files="$rtl/pfb_solver_normalize.sv $rtl/pfb_solver_update.sv $rtl/pfb_cordic_step.sv"
solver_select="delete -port gold/o:* gate/o:*; expose gold/w:skip_seen gate/w:skip_seen"
patched "$build/solver_gold.sv" pfb_solver.sv solver_probe
for change in skip_next_gated skip_register_gated skip_load_inverted; do
  patched "$build/solver_$change.sv" pfb_solver.sv $change solver_probe
  want=proved
  [ $change = skip_load_inverted ] && want=failed
  check "solver, $change" $want "$(prove solver_$change pfb_solver "$build/solver_gold.sv" \
    "$build/solver_$change.sv" "$solver_files" "$solver_select" gated)"
done

# Control: scan_en, free in the miter, closes the solver's gate in both
# copies instead of opening it, so that solve_clk can miss edges between a
# load and its use. The mutant then shows.
for copy in gold skip_next_gated; do
  sed -e 's/(solve_enable),/(solve_enable \&\& !scan_en),/' \
      -e '/u_solve_gate/,/gclk/s/(scan_en)/(1'"'"'b0)/' \
    "$build/solver_$copy.sv" > "$build/solver_${copy}_stalled.sv"
done
check "solver, skip_next_gated with edges dropped" failed "$(prove solver_stalled pfb_solver \
  "$build/solver_gold_stalled.sv" "$build/solver_skip_next_gated_stalled.sv" "$solver_files" \
  "$solver_select" gated)"

masked "$build/update_masked.sv" pfb_solver_update.sv skip_in capture
check "update reads skip_in only with capture" proved "$(prove update_masked pfb_solver_update \
  "$rtl/pfb_solver_update.sv" "$build/update_masked.sv" "" "" gated)"
masked "$build/update_wrong.sv" pfb_solver_update.sv skip_in "!capture"
check "update with skip_in free while capture is 1" failed "$(prove update_wrong pfb_solver_update \
  "$rtl/pfb_solver_update.sv" "$build/update_wrong.sv" "" "" gated)"

# JONES FIRST-PAIR FLAG
# jon_first_seen is jon_first while jon_valid is 1 and 0 otherwise. The
# miter compares it and every port except jon_first itself.
jones_files="$rtl/pfb_jones_dot.sv $rtl/pfb_jones_sum.sv $here/sram_boxes.sv"
patched "$build/jones_gold.sv" pfb_jones.sv jones_probe
for change in jon_first_next jon_first_inverted; do
  patched "$build/jones_$change.sv" pfb_jones.sv $change jones_probe
  want=proved
  [ $change = jon_first_inverted ] && want=failed
  check "jones, $change" $want "$(prove jones_$change pfb_jones "$build/jones_gold.sv" \
    "$build/jones_$change.sv" "$jones_files" "delete -port gold/w:jon_first gate/w:jon_first" gated)"
done
check "jones, jon_first_next, with jon_first compared in every cycle" failed \
  "$(prove jones_raw pfb_jones "$build/jones_gold.sv" "$build/jones_jon_first_next.sv" "$jones_files" "" gated)"

masked "$build/output_masked.sv" pfb_output.sv jon_first jon_valid
check "output reads jon_first only with jon_valid" proved "$(prove output_masked pfb_output \
  "$rtl/pfb_output.sv" "$build/output_masked.sv" "" "")"
corr_files="$rtl/pfb_corr_products.sv $rtl/pfb_corr_requant.sv $rtl/pfb_corr_sequencer.sv $here/sram_boxes.sv"
masked "$build/corr_masked.sv" pfb_corr.sv jon_first jon_valid
check "correlator reads jon_first only with jon_valid" proved "$(prove corr_masked pfb_corr \
  "$rtl/pfb_corr.sv" "$build/corr_masked.sv" "$corr_files" "" gated)"
masked "$build/output_wrong.sv" pfb_output.sv jon_first "!jon_valid"
check "output with jon_first free while jon_valid is 1" failed "$(prove output_wrong pfb_output \
  "$rtl/pfb_output.sv" "$build/output_wrong.sv" "" "")"

masked "$build/corr_wrong.sv" pfb_corr.sv jon_first "!jon_valid"
check "correlator with jon_first free while jon_valid is 1" failed "$(prove corr_wrong pfb_corr \
  "$rtl/pfb_corr.sv" "$build/corr_wrong.sv" "$corr_files" "" gated)"

# JONES READ STAGE
# The mutants keep coef_read_stage or init_done out of the reset. Reset is
# taken at the clock, so it lasts at least one clk cycle, and every port of
# the Jones stage is compared in every cycle. coef_read_stage follows
# coef_read_issue, which is 0 while rst_n is low. init_done holds through
# the reset, and the identity load is skipped. With clk an input of the
# gated miter, the reset passes through a flop on clk in both copies.
clocked_reset "$build/jones_reset_gold.sv" "$rtl/pfb_jones.sv"
for change in coef_read_stage_unreset init_done_unreset; do
  patched "$build/jones_$change.sv" pfb_jones.sv $change
  clocked_reset "$build/jones_reset_$change.sv" "$build/jones_$change.sv"
  want=proved
  [ $change = init_done_unreset ] && want=failed
  check "jones, $change" $want "$(prove jones_$change pfb_jones "$build/jones_reset_gold.sv" \
    "$build/jones_reset_$change.sv" "$jones_files" "" gated)"
done

# ECO INPUT FLAG EVENT
# The ECO copy of the RTL is built here from the base. flag_event is left
# out of the reset, and it takes keep, which is 0 while rst_n is low. The
# control leaves aligned out of the reset, which then holds its value
# through the reset. The first pair of checks compares every port of
# pfb_input in every cycle. The second compares flag_event only while
# rst_n is high, through flag_event_seen.
eco=$build/eco
rm -rf "$eco"
mkdir -p "$eco"
cp -R "$rtl" "$eco/rtl"
(cd "$eco" && patch -s -p1 < "$root/eco/rtl.patch")

cp "$eco/rtl/pfb_input.sv" "$build/input_probe.sv"
patch -s "$build/input_probe.sv" "$here/eco_input_probe.patch"
for change in eco_flag_event_unreset eco_aligned_unreset; do
  cp "$eco/rtl/pfb_input.sv" "$build/input_$change.sv"
  patch -s "$build/input_$change.sv" "$here/$change.patch"
  cp "$build/input_$change.sv" "$build/input_${change}_probe.sv"
  patch -s "$build/input_${change}_probe.sv" "$here/eco_input_probe.patch"
  want=proved
  [ $change = eco_aligned_unreset ] && want=failed
  check "input, $change" $want "$(prove input_$change pfb_input "$eco/rtl/pfb_input.sv" \
    "$build/input_$change.sv" "" "")"
  check "input, $change, flag_event compared out of reset" $want "$(prove input_${change}_probe \
    pfb_input "$build/input_probe.sv" "$build/input_${change}_probe.sv" "" \
    "delete -port gold/w:flag_event gate/w:flag_event")"
done

# ECO FIRST-PAIR FLAG
# The same checks on the ECO copy. Its correlator also reads jon_first in the
# veto's accumulate decision. The control takes that decision at every
# jon_first, valid or not, and the masked check must then fail.
cp "$eco/rtl/pfb_jones.sv" "$build/eco_jones_gold.sv"
patch -s "$build/eco_jones_gold.sv" "$here/jones_probe.patch"
cp "$eco/rtl/pfb_jones.sv" "$build/eco_jones_jon_first_next.sv"
patch -s "$build/eco_jones_jon_first_next.sv" "$here/jon_first_next.patch"
patch -s "$build/eco_jones_jon_first_next.sv" "$here/jones_probe.patch"
eco_jones_files="$eco/rtl/pfb_jones_dot.sv $eco/rtl/pfb_jones_sum.sv $here/sram_boxes.sv"
check "jones, ECO, jon_first_next" proved "$(prove eco_jones_jon_first_next pfb_jones \
  "$build/eco_jones_gold.sv" "$build/eco_jones_jon_first_next.sv" "$eco_jones_files" \
  "delete -port gold/w:jon_first gate/w:jon_first" gated)"

masked "$build/eco_output_masked.sv" pfb_output.sv jon_first jon_valid "$eco/rtl/pfb_output.sv"
check "output, ECO, reads jon_first only with jon_valid" proved "$(prove eco_output_masked \
  pfb_output "$eco/rtl/pfb_output.sv" "$build/eco_output_masked.sv" "" "")"

eco_corr_files="$eco/rtl/pfb_corr_products.sv $eco/rtl/pfb_corr_requant.sv $eco/rtl/pfb_corr_sequencer.sv $here/sram_boxes.sv"
masked "$build/eco_corr_masked.sv" pfb_corr.sv jon_first jon_valid "$eco/rtl/pfb_corr.sv"
check "correlator, ECO, reads jon_first only with jon_valid" proved "$(prove eco_corr_masked \
  pfb_corr "$eco/rtl/pfb_corr.sv" "$build/eco_corr_masked.sv" "$eco_corr_files" "" gated)"
masked "$build/eco_corr_wrong.sv" pfb_corr.sv jon_first "!jon_valid" "$eco/rtl/pfb_corr.sv"
check "correlator, ECO, jon_first free while jon_valid is 1" failed "$(prove eco_corr_wrong \
  pfb_corr "$eco/rtl/pfb_corr.sv" "$build/eco_corr_wrong.sv" "$eco_corr_files" "" gated)"

sed -e 's/^      if (frame_start) begin$/      if (jon_first) begin/' \
  "$eco/rtl/pfb_corr.sv" > "$build/eco_corr_decision.sv"
grep -q '^      if (jon_first) begin$' "$build/eco_corr_decision.sv"
masked "$build/eco_corr_decision_masked.sv" pfb_corr.sv jon_first jon_valid "$build/eco_corr_decision.sv"
check "correlator, ECO, accumulate decision at every jon_first" failed "$(prove eco_corr_decision \
  pfb_corr "$build/eco_corr_decision.sv" "$build/eco_corr_decision_masked.sv" "$eco_corr_files" "" gated)"

# CONFIGURATION CROSSING
# Mutant 104 starts a round without waiting for the acknowledge to fall, so
# the register side's request can drop for a single reg_clk cycle. The
# harness checks the handshake of pfb_csr with both clocks free: no word is
# taken within a clk period of a change, and once the handshake is idle the
# clk side holds the last word loaded. With clk at least twice as fast as
# reg_clk the mutant must hold. With clk down to the rate of reg_clk it must
# fail, and the RTL must hold at either ratio.
patched "$build/reg_side_unwaited.sv" pfb_csr_reg_side.sv config_ack_unwaited
sed -e '/^  \/\/ No reset, for the same reason/,/^  end/s/if (config_start)/if (config_start || local_write)/' \
  "$rtl/pfb_csr_reg_side.sv" > "$build/reg_side_reloaded.sv"
check "crossing, RTL, clk at twice reg_clk" proved "$(holds crossing_rtl "$rtl/pfb_csr_reg_side.sv" 0)"
check "crossing, RTL, clk at reg_clk" proved "$(holds crossing_rtl_slow "$rtl/pfb_csr_reg_side.sv" 1)"
check "crossing, mutant 104, clk at twice reg_clk" proved \
  "$(holds crossing_unwaited "$build/reg_side_unwaited.sv" 0)"
check "crossing, mutant 104, clk at reg_clk" failed \
  "$(holds crossing_unwaited_slow "$build/reg_side_unwaited.sv" 1)"
check "crossing, word reloaded by every write, clk at twice reg_clk" failed \
  "$(holds crossing_reloaded "$build/reg_side_reloaded.sv" 0)"

# METAL-ONLY FLAG_IGNORE COPY
# The metal-only copy of the RTL is the ECO copy with its own patch. The
# mutants keep the clk side's copy of FLAG_IGNORE through rst_n, or load it
# from the held word on every edge of clk. The copy feeds only the
# correlator, which reads it only at a frame start.
metal=$build/metal
rm -rf "$metal"
cp -R "$eco" "$metal"
(cd "$metal" && patch -s -p1 < "$root/eco/metal/rtl.patch")

metal_corr_files="$metal/rtl/pfb_corr_products.sv $metal/rtl/pfb_corr_requant.sv $metal/rtl/pfb_corr_sequencer.sv $here/sram_boxes.sv"
masked "$build/metal_corr_masked.sv" pfb_corr.sv flag_ignore 'jon_valid \&\& jon_first' "$metal/rtl/pfb_corr.sv"
check "correlator, metal, reads flag_ignore only at a frame start" proved "$(prove metal_corr_masked \
  pfb_corr "$metal/rtl/pfb_corr.sv" "$build/metal_corr_masked.sv" "$metal_corr_files" "" gated)"

# The harness puts the changed clk side beside the register file's own, on
# the same crossing, with both clocks and both resets free.
metal_files="$metal/rtl/pfb_csr.sv $metal/rtl/pfb_csr_reg_side.sv $metal/rtl/pfb_csr_clk_side.sv \
  $metal/rtl/pfb_sync.sv"
for change in rtl metal_copy_unreset metal_copy_every_edge metal_copy_inverted; do
  cp "$metal/rtl/pfb_csr_clk_side.sv" "$build/clk_side_$change.sv"
  [ $change = rtl ] || patch -s "$build/clk_side_$change.sv" "$here/$change.patch"
  sed -i 's/^module pfb_csr_clk_side /module pfb_csr_clk_side_changed /' "$build/clk_side_$change.sv"
done
sed -e 's/REG_RESET_ONCE = 1.b0/REG_RESET_ONCE = 1'"'"'b1/' \
  "$here/flag_ignore_path.sv" > "$build/flag_ignore_once.sv"
sed -e 's/OUT_EN_IS_IGNORE = 1.b0/OUT_EN_IS_IGNORE = 1'"'"'b1/' \
  "$here/flag_ignore_path.sv" > "$build/flag_ignore_paired.sv"

# From the first capture after rst_n on, the unreset copy equals the RTL's.
# The copy loaded on every edge runs ahead of the RTL's while a word is in
# transit, and the inverted copy differs after every capture.
for change in metal_copy_unreset metal_copy_every_edge metal_copy_inverted; do
  want=failed
  [ $change = metal_copy_unreset ] && want=proved
  check "metal, $change, copy after the first capture" $want "$(never ${change}_captured \
    flag_ignore_path "$here/flag_ignore_path.sv $build/clk_side_$change.sv $metal_files" apart_captured)"
done

# OUT_EN and the copy are taken from one word, so with every CONTROL write
# giving bit 4 the value of bit 0 they agree at every frame start.
for change in rtl metal_copy_unreset metal_copy_every_edge; do
  want=proved
  [ $change = metal_copy_every_edge ] && want=failed
  check "metal, $change, OUT_EN and the copy at every frame start" $want "$(never ${change}_paired \
    flag_ignore_path "$build/flag_ignore_paired.sv $build/clk_side_$change.sv $metal_files" mixed)"
done

# From edge 218 after rst_n on, when pairs can arrive, the unreset copy
# equals the RTL's as long as reg_rst_n, once released, stays high. With
# reg_rst_n free it can be held low past edge 218, so that no word is sent
# and the unreset copy keeps a 1 that the RTL's has cleared.
check "metal, metal_copy_unreset, copy from edge 218, reg_rst_n released once" proved \
  "$(never metal_copy_unreset_late flag_ignore_path \
  "$build/flag_ignore_once.sv $build/clk_side_metal_copy_unreset.sv $metal_files" apart_late)"
check "metal, metal_copy_inverted, copy from edge 218, reg_rst_n released once" failed \
  "$(never metal_copy_inverted_late flag_ignore_path \
  "$build/flag_ignore_once.sv $build/clk_side_metal_copy_inverted.sv $metal_files" apart_late)"
check "metal, metal_copy_unreset, copy from edge 218, both resets free" failed \
  "$(never metal_copy_unreset_late_free flag_ignore_path \
  "$here/flag_ignore_path.sv $build/clk_side_metal_copy_unreset.sv $metal_files" apart_late)"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
