#!/bin/bash
# Usage: tests/bench_period/run.sh OUT_DIR PERIOD_NS [PERIOD_NS ...]
# SEEDS="1 2 3" repeats every run with +verilator+seed+N, which moves the ring
# clock's starting phase. PROBE=1 runs a copy of the bench with the probes of
# probe.py, and TIMESCALE=1ns/1fs lets a period such as 0.9090909 hold.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=$1
shift
mkdir -p "$out"

# BENCH SOURCE
bench=tb/scrb_tb.sv
if [ "${PROBE:-0}" = 1 ]; then
  python3 tests/bench_period/probe.py tb/scrb_tb.sv "$out/scrb_tb_probed.sv"
  bench=$out/scrb_tb_probed.sv
fi

# BUILD
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ ! -x "$out/obj/bench" ]; then
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale "${TIMESCALE:-1ns/1ps}" \
    --top-module scrb_tb -j 2 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$out/obj" -o bench \
    tb/models/fakeram_256x128.sv /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $rtl "$bench" > "$out/build.log" 2>&1
fi

# RUNS
tests=${TESTS:-$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')}
mapfile -t entries <<< "$tests"
status=0
for period in "$@"; do
  for seed in ${SEEDS:-0}; do
    for entry in "${entries[@]}"; do
      name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
      log="$out/p${period}_s${seed}_${name}.log"
      seed_arg=()
      if [ "$seed" != 0 ]; then
        seed_arg=("+verilator+seed+$seed")
      fi
      # shellcheck disable=SC2086
      timeout 300 "$out/obj/bench" "${seed_arg[@]}" $entry "+period_ns=$period" > "$log" 2>&1 || true

      # Verilator's closing report lines start with "- " and are not the bench's.
      last=$(grep -v "^- " "$log" | tail -n 1)
      if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        verdict=PASS
      else
        verdict=FAIL
        status=1
      fi
      printf '%-10s %-5s %-18s %s %s\n' "$period" "$seed" "$name" "$verdict" \
        "$(grep -m1 -h "BENCH FAIL\|%Error" "$log" | cut -c1-120 || true)"
    done
  done
done
exit $status
