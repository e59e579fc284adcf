#!/usr/bin/env bash
# Whole sign-off: both levels from the sources to GDS, sign-off of each, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"
threads=${SIGNOFF_THREADS:-8}
failed=()

# step NAME COMMAND...: run in the foreground with its own log
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (last lines of $logs/$name.log)"
    tail -15 "$logs/$name.log" | sed 's/^/  /'
    failed+=("$name")
  fi
}

# layout of both levels; the top needs the routed slice's views
step layout_slice make backend-slice FLOW_THREADS="$threads"
step layout_top make backend-top FLOW_THREADS="$threads"

# sign-off of each level, side by side
signoff run signoff/rwb_slice.toml -j $((threads / 2)) --out build/signoff/rwb_slice > "$logs/signoff_slice.log" 2>&1 &
slice_job=$!
signoff run signoff/rwb_top.toml -j $((threads / 2)) --out build/signoff/rwb_top > "$logs/signoff_top.log" 2>&1
top_status=$?
wait $slice_job
slice_status=$?
for level in slice top; do
  status_name=${level}_status
  verdict=$(grep -E "^SIGNOFF " "$logs/signoff_$level.log" | tail -1)
  echo "${verdict:-no verdict from signoff_$level}"
  # OPEN exits 0 but is not a sign-off
  if [ "${!status_name}" -ne 0 ] || [[ "$verdict" != "SIGNOFF PASS"* ]]; then
    failed+=("signoff_$level")
  fi
done

# the project's own checks
step flat_timing make flat-timing
step clock_targets make clock-targets
step check_targets make check-targets
step gate_reset make gate-reset
step gate_bist make gate-bist
step gate_scan_shift make gate-scan-shift
step gate_capture make gate-capture

if [ ${#failed[@]} -gt 0 ]; then
  echo "not signed off: ${failed[*]}"
  exit 1
fi
echo "signed off: both levels and every own check"
