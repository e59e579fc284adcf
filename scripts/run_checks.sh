#!/usr/bin/env bash
# Landing checks: each step runs with its own log, then a tally.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/checks
rm -rf "$logs"
mkdir -p "$logs"
threads=${CHECK_THREADS:-4}

# step NAME COMMAND...: run in the background, result in $logs/NAME.status
step() {
  local name=$1
  shift
  ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.status" ) &
}

# signoff groups that need only the sources
step models make -s test-models
step flow_checks make -s test-flow-checks
step bench_slice signoff run signoff/rwb_slice.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/signoff/rwb_slice.bench
step bench_top signoff run signoff/rwb_top.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/signoff/rwb_top.bench

# slice flow through placement with its spare cells, then its early sign-off, the floorplan
# targets and the spare check on good and spoilt copies of the placed slice; the top is held to
# its SDC on its synthesized netlist, since CI places only the slice, and its power grid to the
# committed bump feed points
step flow bash -c "make -s place-slice slice-views synth-top FLOW_THREADS=$threads \
  && make -s early check-floorplan bump-sources-check FLOW_THREADS=$threads EARLY_TOP_INPUT=build/flow/rwb_top/1_synth.v FLOORPLAN_LEVELS=rwb_slice \
  && make -s test-spare-check"
wait

passed=0
failed=0
for status in "$logs"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (last lines of $logs/$name.log)"
    tail -15 "$logs/$name.log" | sed 's/^/  /'
  fi
done
grep -h -E "^(SIGNOFF|placed_cells|spare_cells|FIGURE)" "$logs"/*.log || true

# a step that never reported is a failure too
expected=5
if [ $((passed + failed)) -ne $expected ]; then
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
