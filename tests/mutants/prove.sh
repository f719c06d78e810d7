#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/mutant_proofs}
python=${PYTHON:-python3}

# SOURCES
mkdir -p "$out"
cp "$root/rtl/scrb_localizer.sv" "$here/localizer_miter.sv" "$here/localizer_proof.sv" "$here/localizer.sby" "$out/"
"$python" "$here/mutate.py" "$root/rtl/scrb_localizer.sv" 6 5 "$out/scrb_localizer_mutant.sv" || exit 1
"$python" "$here/mutate.py" "$root/rtl/scrb_localizer.sv" 0 5 "$out/scrb_localizer_other.sv" || exit 1
patch -s --fuzz=0 -o "$out/localizer_miter_without_split_start.sv" "$out/localizer_miter.sv" \
  < "$here/without_split_start.patch" || { echo "FAIL without_split_start.patch does not apply"; exit 1; }

cd "$out"
status=0

run() {
  local task=$1
  local start=$SECONDS
  sby -f -d "$task" localizer.sby "$task" > "$task.log" 2>&1
  result=$(cat "$task/status" 2>/dev/null | cut -d' ' -f1)
  seconds=$((SECONDS - start))
}

# Print each failed assertion with its source line.
failures() {
  grep -o 'failed assertion .* at [a-z_]*\.sv:[0-9]*.* step [0-9]*' "$1.log" | sort -u |
    while read -r line; do
      file=$(sed -E 's/.* at ([a-z_]*\.sv):.*/\1/' <<< "$line")
      number=$(sed -E 's/.*\.sv:([0-9]+)\..*/\1/' <<< "$line")
      step=$(sed -E 's/.* step ([0-9]+)$/\1/' <<< "$line")
      echo "  step $step: $(sed -n "${number}p" "$file" | sed 's/^ *//')"
    done
}

# PROOF
run equivalent
if [ "$result" = PASS ]; then
  echo "PASS equivalent: the z_zeros mutant gives the same outputs as rtl/scrb_localizer.sv in every cycle ($seconds s)"
else
  echo "FAIL equivalent: sby returned '${result:-nothing}', see $out/equivalent.log"
  failures equivalent || true
  status=1
fi

run reach
if [ "$result" = PASS ]; then
  echo "PASS reach: the two z_split registers can differ ($seconds s)"
else
  echo "FAIL reach: sby returned '${result:-nothing}', see $out/reach.log"
  status=1
fi

# BAD INPUTS
# Each must end in a counterexample on a result, not in a tool error or a
# time-out.
for task in without_split_start other_mutant; do
  run "$task"
  failed=$(failures "$task")
  if [ "$result" = FAIL ] && [ -f "$task/engine_0/trace.vcd" ] && [[ $failed == *res_* ]]; then
    echo "PASS $task: fails with a counterexample as it must ($seconds s)"
  else
    echo "FAIL $task: sby returned '${result:-nothing}' where a counterexample on a result was due, see $out/$task.log"
    status=1
  fi
  [ -n "$failed" ] && echo "$failed"
done

# The substitution must refuse a source that holds the term twice.
cat scrb_localizer.sv scrb_localizer.sv > localizer_twice.sv
if "$python" "$here/mutate.py" localizer_twice.sv 6 5 localizer_twice_mutant.sv 2> mutate_twice.log; then
  echo "FAIL mutate.py accepted a source that holds the term twice"
  status=1
else
  echo "PASS mutate.py refuses a source that holds the term twice"
fi

exit $status
