#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")"
out=${1:-../../build/mutants}
mkdir -p "$out"

prove() {
  local name=$1 source=$2 top=$3 command=$4
  yosys -q -l "$out/$name.log" -p "read_verilog -sv $source; prep -top $top; async2sync; $command" > /dev/null 2>&1
}

# GROUP STEP AND STRIPE STEP
status=0
prove group group_split.sv group_split "sat -prove ok 1 -verify" || { echo "FAIL group step: see $out/group.log"; status=1; }
prove stripe stripe_verdict.sv stripe_verdict "sat -tempinduct -prove ok 1 -set-init-zero -verify" || { echo "FAIL stripe step: see $out/stripe.log"; status=1; }
[ $status -eq 0 ] && echo "PASS the z_zeros mutant is equivalent at the localizer's results"

# BAD INPUTS
sed 's/^  assign ok = .*/  assign ok = (split == split_m);/' group_split.sv > "$out/group_bad.sv"
sed 's/^  assign legal = .*/  assign legal = 1'"'"'b1;/' stripe_verdict.sv > "$out/stripe_bad.sv"
if prove group_bad "$out/group_bad.sv" group_split "sat -prove ok 1 -verify"; then
  echo "FAIL the group proof passed without its assumption"; status=1
else
  echo "PASS the group proof fails without its assumption"
fi
if prove stripe_bad "$out/stripe_bad.sv" stripe_verdict "sat -tempinduct -prove ok 1 -set-init-zero -verify"; then
  echo "FAIL the stripe proof passed without the group lemma"; status=1
else
  echo "PASS the stripe proof fails without the group lemma"
fi
exit $status
