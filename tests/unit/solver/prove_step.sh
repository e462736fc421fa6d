#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/solver}/prove
mkdir -p "$build"

# A copy of the step with one carry selection reversed must fail, which shows
# that the check can fail.
sed 's/x_step = y_dropped ? x_up : x_up_one;/x_step = y_dropped ? x_up_one : x_up;/' \
  "$root/rtl/pfb_cordic_step.sv" > "$build/broken_step.sv"
if cmp -s "$build/broken_step.sv" "$root/rtl/pfb_cordic_step.sv"; then
  echo "the broken copy of the step is not broken"
  exit 1
fi

# Each mode and shift pair is one combinational miter, proved by ABC.
prove() {
  step=$1 mode=$2 pair=$3 name=$4
  yosys -q -l "$build/$name.log" -p "
    read_slang $step $here/cordic_step_plain.sv $here/cordic_step_equivalence.sv --top cordic_step_equivalence -G MODE=$mode -G PAIR=$pair
    prep -top cordic_step_equivalence
    flatten
    chformal -lower
    setundef -anyseq
    techmap
    opt -fast
    aigmap
    opt_clean
    write_aiger -zinit $build/$name.aig" > /dev/null 2>&1
  yosys-abc -c "read_aiger $build/$name.aig; iprove" > "$build/$name.abc" 2>&1
  if grep -q '^UNSATISFIABLE' "$build/$name.abc"; then
    echo proved
  elif grep -q '^SATISFIABLE' "$build/$name.abc"; then
    echo failed
  else
    echo undecided
  fi
}

passed=0
failed=0
for mode in 0 1 2; do
  name=$(echo "vector linear rotate" | cut -d' ' -f$((mode + 1)))
  for pair in 0 1 2 3 4 5 6 7; do
    result=$(prove "$root/rtl/pfb_cordic_step.sv" $mode $pair ${name}_$pair)
    echo "$name pair $pair: $result"
    if [ "$result" = proved ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done
done

result=$(prove "$build/broken_step.sv" 0 3 broken)
echo "broken step: $result (must fail)"
if [ "$result" = failed ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
