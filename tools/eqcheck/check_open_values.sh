#!/usr/bin/env bash
# Compare the open values named in the findings of gatesyn ref with the accepted list
set -euo pipefail
findings=$1
accepted=$2

# Kinds that leave a value of the reference open, and reads past an end, without paths and lines
found=$(grep -E '^(x|z|undriven|full_case|parallel_case) |can pass the end' "$findings" \
  | sed -E -e 's|^warning .*/([^/:]+):[0-9]+: |warning \1: |' -e 's|: simulation gives.*||' | sort || true)
expected=$(grep -v '^#' "$accepted" | sort)

if [ "$found" != "$expected" ]; then
  echo "open values of the reference differ from $accepted (< found, > accepted):"
  diff <(echo "$found") <(echo "$expected") || true
  exit 1
fi
