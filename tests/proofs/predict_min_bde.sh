#!/usr/bin/env bash
# ============================================================================
# predict_min_bde.sh
# Equivalence proof of a surviving mutant in dsc_predict
# ============================================================================
#
# The mutants check leaves '!b_below_d' stuck at 1 in the middle arm of
# min_bde alive. The order signs come from exact differences of the same
# three values, so when the first arm fails and b is below d, e is at most b
# and d_below_e is false: the term never changes the result. This script
# proves that with a SAT miter for both component widths, and proves that a
# control mutant on the same line ('d_below_e' stuck at 1) is not
# equivalent. It exits non-zero unless all four outcomes are as stated.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$repo/build/proofs/predict_min_bde}
rm -rf "$work" && mkdir -p "$work"

original='(!b_below_d \&\& d_below_e) ? blend\[2\]'
grep -q "$original" "$repo/rtl/dsc_predict.sv" || { echo "FAIL predict_min_bde: the mutated line is not in rtl/dsc_predict.sv"; exit 1; }

variant() {
  local name=$1 replacement=$2 bits=$3
  sed -e "s/module dsc_predict #(/module dsc_predict_mutant #(/" \
      -e "s/$original/$replacement ? blend[2]/" \
      -e "s/parameter int BITS = 8/parameter int BITS = $bits/" \
      "$repo/rtl/dsc_predict.sv" > "$work/$name.sv"
  sed -e "s/parameter int BITS = 8/parameter int BITS = $bits/" "$repo/rtl/dsc_predict.sv" > "$work/original_$bits.sv"
  cat > "$work/$name.ys" <<SCRIPT
read_slang $work/original_$bits.sv $work/$name.sv
proc
opt_clean
miter -equiv -make_outputs -ignore_gold_x dsc_predict dsc_predict_mutant miter
hierarchy -top miter
flatten
opt
sat -verify -prove trigger 0 -show-ports miter
SCRIPT
  if yosys -q -l "$work/$name.log" "$work/$name.ys" > /dev/null 2>&1; then
    grep -q "SAT proof finished - no model found: SUCCESS" "$work/$name.log" && echo equivalent && return
  elif grep -q "SAT proof finished - model found: FAIL" "$work/$name.log"; then
    echo different && return
  fi
  echo undecided
}

failed=0
for bits in 8 9; do
  mutant=$(variant mutant_$bits "(d_below_e)" $bits)
  control=$(variant control_$bits "(!b_below_d)" $bits)
  echo "bits $bits: mutant $mutant, control $control"
  [[ $mutant == equivalent && $control == different ]] || failed=1
done

if (( failed )); then
  echo "FAIL predict_min_bde: see $work"
  exit 1
fi
echo "PASS predict_min_bde: the mutant is equivalent at 8 and 9 bits, and the control mutant is not"
