#!/usr/bin/env bash
# Faulty copy of the top netlist for the isolation check

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 GOOD.v BAD.v" >&2
  exit 2
fi
good=$1
bad=$2
mkdir -p "$(dirname "$bad")"

# Remove a clamp of partition 3, make an AND clamp of partition 1 an OR and
# enable a clamp of partition 2 from scan_en. Each edit takes the first clamp
# whose data pin still carries the clamp's own input net, so that the data and
# enable pins are told apart after the router's pin swaps.
awk -v RS=';' -v ORS='' '
  function data_pin(statement, name,    input) {
    input = name
    sub(/\.u_clamp$/, ".in", input)
    input = "\\" input " "
    if (index(statement, ".A(" input ")")) return "A"
    if (index(statement, ".B(" input ")")) return "B"
    return ""
  }
  function pin_net(statement, pin,    rest) {
    rest = substr(statement, index(statement, "." pin "(") + length(pin) + 2)
    return substr(rest, 1, index(rest, ")") - 1)
  }
  {
    statement = $0
    if (NR > 1 && !skip) print ";"
    skip = 0
    if (match(statement, /\\u_iso\.g_part\[[0-9]\]\.g_(port|report)\[[0-9]+\]\.u_clamp\.u_clamp /)) {
      name = substr(statement, RSTART + 1, RLENGTH - 2)
      pin = data_pin(statement, name)
      if (!removed && pin != "" && name ~ /^u_iso\.g_part\[3\]\.g_port\[/) {
        removed = name
        bypass = " assign " pin_net(statement, "Y") " = " pin_net(statement, pin) ";\n"
        skip = 1
        next
      }
      if (!swapped && pin != "" && name ~ /^u_iso\.g_part\[1\]\.g_port\[/ && statement ~ /AND2x/) {
        swapped = name
        sub(/AND2x/, "OR2x", statement)
      }
      if (!rewired && pin != "" && name ~ /^u_iso\.g_part\[2\]\.g_port\[/) {
        rewired = name
        enable = (pin == "A") ? "B" : "A"
        old = "." enable "(" pin_net(statement, enable) ")"
        at = index(statement, old)
        statement = substr(statement, 1, at - 1) "." enable "(scan_en)" substr(statement, at + length(old))
      }
    }
    if (statement ~ /endmodule/ && bypass != "") {
      sub(/endmodule/, bypass "endmodule", statement)
      bypass = ""
    }
    print statement
  }
  END {
    printf "removed %s\nswapped %s to OR\nenabled %s from scan_en\n", removed, swapped, rewired > "/dev/stderr"
    if (!removed || !swapped || !rewired) exit 1
  }
' "$good" > "$bad.tmp"
mv "$bad.tmp" "$bad"
echo "wrote $bad"
