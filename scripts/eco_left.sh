#!/bin/bash
# What an ECO pass left for a further one: reads the pass_N.left line that
# flow/eco.tcl writes ("setup S hold H slew N capacitance N", slacks in ns
# at the ECO's extraction, counts of slew and capacitance violations).
# Exit 0: no negative slack and no violation, so no further pass is needed.
# Exit 1: a further pass should run.
# Exit 2: the file is missing, or is not exactly one such line.
left=$1
number='^-?[0-9]+(\.[0-9]+)?$'
count='^[0-9]+$'
if ! awk -v number="$number" -v count="$count" '
  NF == 8 && $1 == "setup" && $3 == "hold" && $5 == "slew" && $7 == "capacitance" &&
    $2 ~ number && $4 ~ number && $6 ~ count && $8 ~ count { ok++ }
  END { exit !(ok == 1 && NR == 1) }' "$left" 2>/dev/null; then
  echo "eco: $left is missing or is not one line 'setup S hold H slew N capacitance N'"
  exit 2
fi
if awk '{ exit !($2 >= 0 && $4 >= 0 && $6 == 0 && $8 == 0) }' "$left"; then
  echo "eco: $left: $(cat "$left"): nothing left for a further pass"
  exit 0
fi
echo "eco: $left: $(cat "$left"): a further pass runs"
exit 1
