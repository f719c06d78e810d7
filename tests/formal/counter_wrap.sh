#!/usr/bin/env bash
# Usage: counter_wrap.sh RTL_FOLDER OUT_FOLDER
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" && pwd) || exit 1
out=$2

command -v sby > /dev/null || { echo "FAIL counter wrap: sby is not installed"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
cp "$here/counter_wrap.sby" "$here/counter_wrap.sv" "$out/"
ln -s "$rtl" "$out/rtl"

# The proof and the cover must both pass. A failed, undecided or timed-out
# task gives sby a nonzero status.
cd "$out"
sby -f counter_wrap.sby > sby.log 2>&1
status=$?
grep -E 'Assert failed|failed assertion|DONE|unreached|timeout' sby.log
if [ $status -ne 0 ]; then
  echo "FAIL counter wrap: sby status $status, see $out/sby.log"
  exit 1
fi
echo "PASS counter wrap: every counter wraps from its largest value, proved by induction"
