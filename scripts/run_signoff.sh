#!/usr/bin/env bash
# Whole sign-off: both levels from the sources to GDS, sign-off of each, and the project's own checks.
# Independent work runs side by side: the top's synthesis and placement beside the slice's layout,
# the slice's sign-off beside the top's layout, and the own checks beside the top's sign-off.
# Each OpenROAD stage keeps its own pinned thread count, so the results do not depend on this order.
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
  echo "== $name $(date -u +%H:%M)"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (last lines of $logs/$name.log)"
    tail -15 "$logs/$name.log" | sed 's/^/  /'
    failed+=("$name")
  fi
}

# verdict LEVEL STATUS: a level signs off only on exit 0 and SIGNOFF PASS (OPEN exits 0)
verdict() {
  local level=$1 status=$2 line
  line=$(grep -E "^SIGNOFF " "$logs/signoff_$level.log" | tail -1)
  echo "${line:-no verdict from signoff_$level}"
  if [ "$status" -ne 0 ] || [[ "$line" != "SIGNOFF PASS"* ]]; then
    failed+=("signoff_$level")
  fi
}

# The slice's layout, and the top's synthesis and placement (which need only the placed
# slice's views), in one make so that no key file is written twice at once.
step layout_slice make -j2 backend-slice place-top FLOW_THREADS="$threads"

# The slice's sign-off beside the top's layout. The top's levels check reads the slice's
# run, so the top's sign-off waits for it.
echo "== signoff_slice $(date -u +%H:%M) (beside layout_top)"
signoff run signoff/rwb_slice.toml -j 3 --out build/signoff/rwb_slice > "$logs/signoff_slice.log" 2>&1 &
slice_job=$!
step layout_top make backend-top FLOW_THREADS="$threads"
wait $slice_job
verdict slice $?

# The top's sign-off beside the own checks that read only the layouts
echo "== signoff_top $(date -u +%H:%M) (beside flat_timing, clock_targets and the gate-level runs)"
signoff run signoff/rwb_top.toml -j 10 --out build/signoff/rwb_top > "$logs/signoff_top.log" 2>&1 &
top_job=$!
step flat_timing make -j3 flat-timing
step clock_targets make -j3 clock-targets
step gate_reset make gate-reset
step gate_bist make gate-bist
step gate_scan_shift make gate-scan-shift
step gate_capture make gate-capture
step gate_atspeed make gate-atspeed
wait $top_job
verdict top $?

# check-targets reads both sign-off reports
step check_targets make check-targets

if [ ${#failed[@]} -gt 0 ]; then
  echo "not signed off: ${failed[*]}"
  exit 1
fi
echo "signed off: both levels and every own check"
