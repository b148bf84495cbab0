#!/usr/bin/env bash
# every step of the landing checks, in order; a step that cannot run fails
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' "$log" | head -40 || true
}

# sign-off's function checks at each level
step lock signoff lock
step slice-function signoff run signoff/hcb_slice.toml --only lock,design,bench --out "$out/slice_function"
step top-function signoff run signoff/kippen_hcb.toml --only lock,design,bench --out "$out/top_function"

# the flow at full size, slice first, then the top on the slice's views
step slice-synthesis make synth-slice
step slice-layout make slice-layout
step slice-early signoff run signoff/hcb_slice.toml --early build/layout/hcb_slice/7_detail_place.def --out "$out/slice_early"
step top-synthesis make synth-top
step top-layout make top-layout
step top-early signoff run signoff/kippen_hcb.toml --early build/layout/kippen_hcb/7_detail_place.def --out "$out/top_early"

# floorplan and scan targets on the placed layouts
step floorplan-check make check-floorplan

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
