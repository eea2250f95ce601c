#!/bin/bash
set -euo pipefail

# ARGUMENTS: OUT PATCH MITER DEPTH pass|fail [multiclock]
out=$(realpath -m "$1")
patch=$(realpath "$2")
miter=$(realpath "$3")
depth=$4
expect=$5
clocks=${6:-}

root=$(cd "$(dirname "$0")/../.." && pwd)
name=$(basename "$patch" .patch)
top=$(basename "$miter" .sv)
work=$out/$top/$name
rm -rf "$work"
mkdir -p "$work/copy"

# MUTATED COPY
file=$(sed -n 's|^+++ b/||p' "$patch")
module=$(basename "$file" .sv)
cp -r "$root/rtl" "$work/copy/rtl"
patch -s -d "$work/copy" -p1 < "$patch"
cp "$root/$file" "$work/original.sv"
sed "s/^module $module\b/module ${module}_mutant/" "$work/copy/$file" > "$work/mutant.sv"
cp "$root/rtl/lib/fxm_pkg.sv" "$root/rtl/lib/fxm_sync.sv" "$root/rtl/lib/fxm_sram_256x34.sv" "$miter" "$work/"
cp "$root/tests/models/fakeram7_256x34.v" "$work/fakeram7_256x34.sv"

# A miter may hold frozen modules beside the mutated one.
for frozen in rtl/part/fxm_bank.sv rtl/part/fxm_oh_lock.sv rtl/top/fxm_align.sv; do
  if [ "$frozen" = "$file" ]; then
    : > "$work/$(basename "$frozen")"
  else
    cp "$root/$frozen" "$work/"
  fi
done

# The failing case runs without the strengthening assertions, so that its counterexample ends
# on an output.
defines="-D FORMAL"
if [ "$expect" = fail ]; then
  defines="$defines -D NO_STRENGTHENING"
fi

# A miter with two clocks runs them as inputs of one global clock, each step an edge of either,
# both or neither.
multiclock=off
if [ "$clocks" = multiclock ]; then
  multiclock=on
fi

# Every flip-flop of both copies starts at zero, so a difference can only come from the mutant.
cat > "$work/$name.sby" <<SBY
[options]
mode prove
depth $depth
multiclock $multiclock

[engines]
smtbmc z3

[script]
read_slang $defines fxm_pkg.sv fxm_sync.sv fakeram7_256x34.sv fxm_sram_256x34.sv fxm_bank.sv fxm_oh_lock.sv fxm_align.sv original.sv mutant.sv $top.sv --top $top
prep -top $top
setundef -zero -init

[files]
fxm_pkg.sv
fxm_sync.sv
fakeram7_256x34.sv
fxm_sram_256x34.sv
fxm_bank.sv
fxm_oh_lock.sv
fxm_align.sv
original.sv
mutant.sv
$top.sv
SBY

# PROOF
cd "$work"
status=0
sby -f "$name.sby" > sby.log 2>&1 || status=$?
grep -h "successful proof\|failed assertion\|returned FAIL\|DONE" sby.log | sed "s/^SBY [0-9:]* \[$name\] /$name: /"
result=$(cat "$name/status" 2> /dev/null | cut -d' ' -f1 || true)
if [ "$expect" = pass ] && [ "$result" = PASS ] && [ $status = 0 ]; then
  exit 0
fi
if [ "$expect" = fail ] && [ "$result" = FAIL ] && grep -q "returned FAIL for basecase" sby.log; then
  echo "$name: fails as expected"
  exit 0
fi
echo "$name: expected $expect, got ${result:-no result} (sby exit $status)"
exit 1
