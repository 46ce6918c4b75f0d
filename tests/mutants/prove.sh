#!/bin/bash
# Sequential equivalence of the bank core against a patched copy of the RTL.
# Usage: prove.sh NAME PATCH RESET_CYCLES EXPECT OUT_DIR, with EXPECT "equal" or "differ".
set -euo pipefail

name=$1
patch_file=$(realpath "$2")
reset_cycles=$3
expect=$4
out=$(realpath -m "$5")/$name
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
seconds=${PROOF_SECONDS:-1800}

rm -rf "$out"
mkdir -p "$out/gate"
cp -r "$repo/rtl" "$out/gate/"
patch -s -p1 -d "$out/gate" < "$patch_file"

export TMPDIR=/tmp
GOLD_DIR=$repo/rtl GATE_DIR=$out/gate/rtl CORE=$here/bank_core.sv RESET_CYCLES=$reset_cycles AIGER=$out/miter.aig \
  yosys -q -l "$out/yosys.log" -c "$here/proof.tcl" > /dev/null

# Registers that stay equal are merged first, then PDR takes what is left
yosys-abc -c "read_aiger $out/miter.aig; strash; &get; &scorr; &put; print_stats; pdr -T $seconds" > "$out/abc.log" 2>&1 || true

if grep -q "Property proved" "$out/abc.log"; then
  result=equal
elif grep -q "was asserted in frame" "$out/abc.log"; then
  result=differ
else
  result=undecided
fi

grep -E "Property proved|was asserted in frame|Reached|timeout|i/o =" "$out/abc.log" | sed "s/^/$name: /" || true
if [ "$result" = "$expect" ]; then
  echo "PASS $name: $result, reset low for $reset_cycles cycles, as expected"
else
  echo "FAIL $name: $result, expected $expect"
  exit 1
fi
