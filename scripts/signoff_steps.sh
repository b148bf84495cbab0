#!/usr/bin/env bash
# the full rebuild to GDS at both levels, the sign-off command at each, then the project's own checks
set -u
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
failed=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed="$failed $name"
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -15 "$out/$name.log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' "$out/$name.log" | head -60 || true
}

# slice first, then the top on the slice's final views
step slice-build make synth-slice slice-final
step slice-signoff signoff run signoff/hcb_slice.toml --out "$out/hcb_slice"
step top-build make synth-top top-final
step top-signoff signoff run signoff/kippen_hcb.toml --out "$out/kippen_hcb"

# checks that the sign-off command does not make
step own-checks make -k own-checks BENCH_LOG="$out/kippen_hcb/bench/run.test=latency.log"

echo "failed steps:${failed:- none}"
[ -z "$failed" ]
