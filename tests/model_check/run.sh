#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-${BUILD:-$root/build/model_check}}")
cases=${CASES:-"part_steady part_buffer part_restart part_lock"}
cd "$root"
mkdir -p "$build"

# CASES
python3 model/make_cases.py --out "$build"
for name in $cases; do
  cmp -s "$build/$name.txt" "tests/cases/$name.txt" || { echo "tests/cases/$name.txt is stale, rerun model/make_cases.py"; exit 1; }
done

# COMPARER CHECK
# The comparer must pass the model against itself and fail on one corrupted frame count.
python3 model/run_case.py tests/cases/part_steady.txt "$build/check.expected"
cut -d' ' -f1-10 "$build/check.expected" > "$build/check.same"
python3 tests/model_check/compare.py --quiet "$build/check.expected" "$build/check.same"
awk 'NR > 1000 && $4 == "1" && !done { $5 = "1fff"; done = 1 } { print }' "$build/check.same" > "$build/check.corrupt"
if python3 tests/model_check/compare.py --quiet "$build/check.expected" "$build/check.corrupt"; then
  echo "comparer passed a corrupted result"
  exit 1
fi

# HARNESS
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fxm_part.json"))["files"]))')
# The SRAM output after a cycle without a read is X in the kit model and a pseudo-random value
# here, so a block taken from a stale output shows up as a mismatch.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique \
  --top-module fxm_part_replay --Mdir "$build/obj" -o fxm_part_replay \
  $files tests/models/fakeram7_256x34.v tests/models/ICGx1_ASAP7_75t_L.v \
  tests/model_check/fxm_part_replay.sv \
  > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

# REPLAY AND COMPARE
for name in $cases; do
  python3 model/run_case.py "tests/cases/$name.txt" "$build/$name.expected"
  "$build/obj/fxm_part_replay" +verilator+seed+7 +stimulus="tests/cases/$name.txt" +result="$build/$name.actual" > "$build/$name.log"
  python3 tests/model_check/compare.py "$build/$name.expected" "$build/$name.actual"
done
