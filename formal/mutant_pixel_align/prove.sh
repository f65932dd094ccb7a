#!/bin/sh
# Proof that the countdown mutant of rx_pixel_align matches the RTL at its ports but for one blank
# line start after a fall of the stream valid, and that the receive chain drops the stream valid only
# after a lock or deskew loss, in $1 (emptied first). $2 picks the tasks: prove (default), visible,
# scan or bad.
# Exit 0 only when every task passes, 1 on a counterexample, 2 when a task ends without a result.
set -eu
root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/formal/mutant_pixel_align"
ungate="$root/formal/mutant_event_valid/ungate.py"
work="$1"
mode="${2:-prove}"

case "$mode" in
  prove)   tasks="prove spaced loss" ;;
  visible) tasks="visible cut" ;;
  scan)    tasks="scan" ;;
  bad)     tasks="bad loss_early" ;;
  *) echo "prove.sh: unknown mode $mode" >&2; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work"

# Mutants from the RTL, all with clock enables in place of the clock gates
cp "$here/pixel_align_miter.sv" "$here/stream_loss.sv" "$here/pixel_align.sby" "$work/"
cp "$root/rtl/rx_align.sv" "$root/rtl/rx_decode.sv" "$root/rtl/rx_descramble.sv" "$root/rtl/rx_period.sv" "$work/"
sed -f "$here/deskew_ungated.sed" "$root/rtl/rx_deskew.sv" > "$work/rx_deskew.sv"
grep -q '^      if (delay_clk_enable) delay <= delay_next;$' "$work/rx_deskew.sv"
if grep -q 'clock_gate\|delay_clk\b' "$work/rx_deskew.sv"; then exit 2; fi
python3 "$ungate" "$root/rtl/rx_pixel_align.sv" "$work/rx_pixel_align.sv" 4 > "$work/ungate.log"
for edit in countdown_valid countdown_armed_kept; do
  sed -f "$here/$edit.sed" "$root/rtl/rx_pixel_align.sv" > "$work/mutant.tmp"
  python3 "$ungate" "$work/mutant.tmp" "$work/$edit.sv" 4 >> "$work/ungate.log"
  grep -q '^module rx_pixel_align_mutant (' "$work/$edit.sv"
  grep -q "^                                     : (1'b1 && pixel_armed && pixel_countdown == 14'd0);$" "$work/$edit.sv"
done
rm "$work/mutant.tmp"

# Each hold must follow the reset branch of its own flops
for file in rx_pixel_align countdown_valid countdown_armed_kept; do
  holds=$(grep -A1 -e "^      pixel_shift    <= '0;$" -e "^      pixel_countdown <= '0;$" \
    -e "^      line_index <= '0;$" -e "^      word <= '0;$" "$work/$file.sv" |
    grep -c "^    end else if (!\(shift\|countdown\|index\|word\)_clk_enable) begin$" || true)
  test "$holds" -eq 4
done
grep -q "^                                     : (in_valid && pixel_armed && pixel_countdown == 14'd0);$" "$work/rx_pixel_align.sv"
test "$(grep -c "^        pixel_armed    <= 1'b0;$" "$work/countdown_valid.sv")" -eq 1
test "$(grep -c "^        pixel_armed    <= 1'b0;$" "$work/countdown_armed_kept.sv")" -eq 0

# Proof
cd "$work"
start=$(date +%s)
sby_status=0
sby -f pixel_align.sby $tasks > sby.log 2>&1 || sby_status=$?

result=0
for task in $tasks; do
  status=$(cut -d' ' -f1 "pixel_align_$task/status" 2>/dev/null || true)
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
