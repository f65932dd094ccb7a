#!/bin/sh
# Proof that the ACR crossing with its request synchronizer output inverted matches the RTL
# toward the link side, in $1 (emptied first). $2 picks a task of acr_sync.sby, prove by default.
# Exit 0 only when the task passes, 1 on a counterexample, 2 without a result.
set -eu
root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/formal/mutant_acr_sync"
work="$1"
task="${2:-prove}"

case "$task" in
  prove|settle_1|spacing_5|packet|order|bad|still|still_short) ;;
  *) echo "prove.sh: unknown task $task" >&2; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work"

# Mutant from the RTL
cp "$root/rtl/reset_sync.sv" "$root/rtl/sync_bit.sv" "$root/rtl/sync_handshake.sv" "$root/rtl/clock_gate.sv" "$work/"
cp "$root/formal/rx_pixel_align/clock_gate_model.sv" "$here/acr_sync_miter.sv" "$here/acr_sync.sby" "$work/"
sed -f "$here/req_sync_inverted.sed" "$root/rtl/sync_handshake.sv" > "$work/sync_handshake_mutant.sv"
grep -q '^module sync_handshake_mutant #($' "$work/sync_handshake_mutant.sv"
grep -q '^    \.q     (req_synced_flop)$' "$work/sync_handshake_mutant.sv"
grep -q '^  assign req_synced = ~req_synced_flop;$' "$work/sync_handshake_mutant.sv"

# Proof
cd "$work"
start=$(date +%s)
sby_status=0
sby -f acr_sync.sby "$task" > sby.log 2>&1 || sby_status=$?

status=$(cut -d' ' -f1 "acr_sync_$task/status" 2>/dev/null || true)
echo "$task ${status:-NO_STATUS}" > summary.txt
grep -h "summary: engine_0 (abc pdr) returned\|failed assertion\|summary: Elapsed" sby.log >> summary.txt || true
echo "sby exit $sby_status after $(( $(date +%s) - start )) s" >> summary.txt
cat summary.txt
case "$status" in
  PASS) exit 0 ;;
  FAIL) exit 1 ;;
  *)    exit 2 ;;
esac
