#!/bin/sh
# Proof that the line hold mutant of link_packer matches the RTL at its ports when the RTL gets no
# line-start entry in the 2 edges that only the mutant's hold covers, in $1 (emptied first). $2 picks
# the tasks: prove (default), short or bad. Exit 0 only when every task passes, 1 on a
# counterexample, 2 when a task ends without a result.
set -eu
root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/formal/mutant_link_packer"
ungate="$root/formal/mutant_event_valid/ungate.py"
work="$1"
mode="${2:-prove}"

case "$mode" in
  prove|short|bad) tasks="$mode" ;;
  *)               echo "prove.sh: unknown mode $mode" >&2; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work"

# Mutant from the RTL, both with clock enables in place of the clock gates
cp "$here/link_packer_miter.sv" "$here/link_packer.sby" "$work/"
python3 "$ungate" "$root/rtl/link_packer.sv" "$work/link_packer.sv" 7 > "$work/ungate.log"
sed -f "$here/line_hold.sed" "$root/rtl/link_packer.sv" > "$work/mutant.tmp"
python3 "$ungate" "$work/mutant.tmp" "$work/line_hold.sv" 7 >> "$work/ungate.log"
rm "$work/mutant.tmp"
grep -q '^module link_packer_mutant (' "$work/line_hold.sv"
test "$(grep -c "^          hold_next       = 2'd1;$" "$work/link_packer.sv")" -eq 2
test "$(grep -c "^          hold_next       = 2'd1;$" "$work/line_hold.sv")" -eq 1
test "$(grep -c "^          hold_next       = 2'd3;$" "$work/line_hold.sv")" -eq 1
grep -A 2 '^        if (line_ends) begin$' "$work/line_hold.sv" | grep -q "^          hold_next       = 2'd3;$"

# Proof
cd "$work"
start=$(date +%s)
sby_status=0
sby -f link_packer.sby $tasks > sby.log 2>&1 || sby_status=$?

result=0
for task in $tasks; do
  status=$(cut -d' ' -f1 "link_packer_$task/status" 2>/dev/null || true)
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
