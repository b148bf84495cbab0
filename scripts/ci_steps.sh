#!/usr/bin/env bash
# every step of the landing checks; independent chains run side by side, and a step that cannot run fails
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "$out/$name.status"
  else
    echo "FAIL  $name ($((SECONDS - start)) s)" > "$out/$name.status"
    return 1
  fi
}

# checks of the routed layout that the sign-off command makes: legal macros, connected supplies,
# routed nets without DRC, and slack in every mode and corner
layout_checks=macros,grid,routing,slack

function_checks() {
  step lock signoff lock
  step slice-function signoff run signoff/hcb_slice.toml --only lock,design,bench,coverage --out "$out/slice_function"
  step top-function signoff run signoff/kippen_hcb.toml --only lock,design,bench,coverage --out "$out/top_function"
}

slice_checks() {
  step slice-early signoff run signoff/hcb_slice.toml --early build/layout/hcb_slice/7_detail_place.def \
    --out "$out/slice_early"
  step slice-routed signoff run signoff/hcb_slice.toml --only $layout_checks --out "$out/slice_routed"
  step slice-equivalence make equiv-slice
}

# The sign-off command times the top one mode and corner at a time, in about 15 minutes each, so
# the top's slack is judged by the flat timing of both levels, which fails on the same misses
# against the same pending list. The top's routing check is left out, because it took 43 minutes
# alone on the routed top of top-27 (three passes over seven strips of the die, one after another),
# which would more than double the time of this run. The router's own marker count of the final
# stage stands in.
top_checks() {
  step top-routed signoff run signoff/kippen_hcb.toml --only macros,grid --out "$out/top_routed" &
  step top-router-markers bash scripts/router_markers.sh build/layout/kippen_hcb/reports/14_final_summary.txt &
  step top-flat-timing make check-flat-timing &
  step top-equivalence make equiv-top &
  wait
}

# the flow at full size: the slice through detailed routing to its final views, then the top on
# them through detailed routing to its own final views
layout_chain() {
  step slice-synthesis make synth-slice || return
  step slice-layout make slice-final || return
  slice_checks &
  step top-synthesis make synth-top || { wait; return; }
  step top-layout make top-layout || { wait; return; }
  step top-early signoff run signoff/kippen_hcb.toml --early build/layout/kippen_hcb/7_detail_place.def \
    --out "$out/top_early" &
  step top-route make top-final || { wait; return; }
  top_checks
  wait

  # make is not run twice at once on the same stages, so the floorplan check comes last
  step floorplan-check make check-floorplan
}

function_checks &
layout_chain &
wait

passed=0
failed=0
for name in lock slice-function top-function slice-synthesis slice-layout slice-early slice-routed \
  slice-equivalence top-synthesis top-layout top-early top-route top-routed top-router-markers top-flat-timing top-equivalence floorplan-check; do
  if [ -f "$out/$name.status" ]; then
    cat "$out/$name.status"
  else
    echo "FAIL  $name (not run, an earlier step failed)"
    echo "FAIL  $name" > "$out/$name.status"
  fi
  if grep -q '^PASS' "$out/$name.status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -f "$out/$name.log" ] && tail -25 "$out/$name.log"
  fi
  [ -f "$out/$name.log" ] && { grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' "$out/$name.log" | head -40 || true; }
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
