#!/usr/bin/env bash
# Copy a netlist from stdin to stdout with the named outputs turned into plain wires, for a
# check in which the reference lacks those outputs too
set -euo pipefail
awk -v names="$1" '
BEGIN { count = split(names, list, " "); for (i = 1; i <= count; i++) drop[list[i]] = 1 }
/^module / { header = 1 }
header {
  for (name in drop) {
    gsub("[ \t]" name ",", " ")
    gsub(",[ \t]*" name "\\)", ")")
  }
  if ($0 ~ /\);/) header = 0
  print
  next
}
$1 == "output" {
  port = $NF
  sub(";", "", port)
  if (port in drop) {
    sub("output", "wire")
  }
}
{ print }
'
