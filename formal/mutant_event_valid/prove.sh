#!/bin/sh
# Proof that the event_valid mutants of rx_timing match the RTL at its ports, in $1 (emptied first).
# $2 picks the tasks: prove (default), one_edge, scan or bad. Exit 0 only when every task passes,
# 1 on a counterexample, 2 when a task ends without a result.
set -eu
root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/formal/mutant_event_valid"
work="$1"
mode="${2:-prove}"

case "$mode" in
  prove)     tasks="prove_hold prove_unreset" ;;
  one_edge)  tasks="one_edge_hold one_edge_unreset" ;;
  scan)      tasks="scan_hold scan_unreset" ;;
  bad)       tasks="bad" ;;
  *)         echo "prove.sh: unknown mode $mode" >&2; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work"

# Mutants from the RTL, all with clock enables in place of the clock gates
cp "$here/event_valid_miter.sv" "$here/event_valid.sby" "$work/"
python3 "$here/ungate.py" "$root/rtl/rx_timing.sv" "$work/rx_timing.sv" 11 > "$work/ungate.log"
for edit in hold unreset inverted; do
  sed -f "$here/event_valid_$edit.sed" "$root/rtl/rx_timing.sv" > "$work/mutant.tmp"
  python3 "$here/ungate.py" "$work/mutant.tmp" "$work/event_valid_$edit.sv" 11 >> "$work/ungate.log"
  grep -q '^module rx_timing_mutant (' "$work/event_valid_$edit.sv"
done
rm "$work/mutant.tmp"
grep -q "^      event_valid      <= 1'b0;$" "$work/rx_timing.sv"
if grep -q "event_valid      <= 1'b0;" "$work/event_valid_hold.sv"; then exit 2; fi
grep -q "^    event_valid <= in_valid_q;$" "$work/event_valid_unreset.sv"
grep -q "^      event_valid      <= !in_valid_q;$" "$work/event_valid_inverted.sv"

# Proof
cd "$work"
start=$(date +%s)
sby_status=0
sby -f event_valid.sby $tasks > sby.log 2>&1 || sby_status=$?

result=0
for task in $tasks; do
  status=$(cut -d' ' -f1 "event_valid_$task/status" 2>/dev/null || true)
  echo "$task ${status:-NO_STATUS}"
  case "$status" in
    PASS) ;;
    FAIL) [ $result -eq 2 ] || result=1 ;;
    *)    result=2 ;;
  esac
done > summary.txt
grep -h "summary: engine_0 (abc pdr) returned\|failed assertion\|summary: Elapsed" sby.log >> summary.txt || true
echo "sby exit $sby_status after $(( $(date +%s) - start )) s" >> summary.txt
cat summary.txt
exit $result
