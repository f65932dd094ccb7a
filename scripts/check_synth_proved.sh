#!/bin/bash
# Stand-in for sign-off's rtl check while that check is a tool: row in
# signoff/pending. The synthesized netlist, source attributes aside, must be
# the one recorded from run 8, whose final netlist the rtl check proved equal
# to the RTL; sign-off's equiv check proves each final netlist equal to it.
#
#   check_synth_proved.sh NETLIST RECORD            check
#   check_synth_proved.sh --record NETLIST RECORD   write RECORD from NETLIST
set -euo pipefail

record_mode=0
if [ "${1:-}" = "--record" ]; then
  record_mode=1
  shift
fi
netlist=${1:?netlist}
record=${2:?record}

if [ ! -s "$netlist" ]; then
  echo "check_synth_proved: no netlist $netlist"
  exit 1
fi
digest=$(grep -v -E '^[[:space:]]*\(\* src = "[^"]*" \*\)[[:space:]]*$' "$netlist" | sha256sum | cut -d' ' -f1)

if [ $record_mode -eq 1 ]; then
  {
    echo "# Written by scripts/check_synth_proved.sh --record: SHA-256 of the synthesized"
    echo "# netlist without its source attributes. Source: run 8 (RTL of abaca28), whose"
    echo "# final netlist sign-off's rtl check proved equal to the RTL (12,647 of 12,647"
    echo "# registers, 2,464 of 2,464 macro inputs)."
    echo "$digest"
  } > "$record"
  echo "check_synth_proved: recorded $digest"
  exit 0
fi

expected=$(grep -v -E '^#|^[[:space:]]*$' "$record" | head -1)
if [ -z "$expected" ]; then
  echo "check_synth_proved: no digest in $record"
  exit 1
fi
if [ "$digest" != "$expected" ]; then
  echo "FAIL synthesized netlist $netlist differs from the one proved in run 8 ($digest, recorded $expected)"
  exit 1
fi
echo "check_synth_proved: PASS, $netlist is the netlist proved in run 8"
