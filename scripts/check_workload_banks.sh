#!/bin/bash
set -u

rtl=${BANKS_RTL:-rtl}
dir=${BANKS_DIR:-build/checks/banks8}
jobs=${BANKS_JOBS:-4}
seeds=16
target=56

# copy of the rtl at eight banks per slice
rm -rf "$dir"
mkdir -p "$dir/rtl"
cp -r "$rtl"/. "$dir/rtl" || { echo "FAIL  workload banks: cannot copy $rtl"; exit 1; }

package=$dir/rtl/common/hcb_pkg.sv
pattern='^\(\s*localparam int BANKS_PER_SLICE\s*=\s*\)[0-9]\+;'
if [ "$(grep -c "$pattern" "$package" 2>/dev/null)" != 1 ]; then
  echo "FAIL  workload banks: BANKS_PER_SLICE not set exactly once in $package"
  exit 1
fi
sed -i "s/$pattern/\18;/" "$package"

# The bench sources carry no timescale, so one is compiled ahead of them.
printf '`timescale 1ns/1ps\n' > "$dir/timescale.sv"

# workload runs, a few at a time
seq 1 $seeds | xargs -P "$jobs" -I {} sh -c \
  "$SIMULATE +test=workload +seed={} > $dir/seed{}.log 2>&1; echo \$? > $dir/seed{}.status"

# per-seed rates and their mean
status=0
rates=
for seed in $(seq 1 $seeds); do
  log=$dir/seed$seed.log
  rate=$(awk '$1 == "FIGURE" && $2 == "llr_per_cycle" {print $3}' "$log")
  if [ "$(cat "$dir/seed$seed.status" 2>/dev/null)" != 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL  seed $seed: run failed, see $log"
    status=1
  elif ! [[ $rate =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL  seed $seed: no rate in $log"
    status=1
  else
    echo "seed $seed  $rate LLRs per cycle"
    rates="$rates $rate"
  fi
done
[ $status = 0 ] || exit 1

echo $rates | awk -v target=$target '{
  for (i = 1; i <= NF; i++) sum += $i
  mean = sum / NF
  verdict = mean >= target ? "PASS" : "FAIL"
  printf "%s  workload at 8 banks: mean %.3f LLRs per cycle over %d seeds, target %d\n", verdict, mean, NF, target
  exit mean < target
}'
