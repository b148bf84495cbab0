#!/usr/bin/env bash
# equiv.sh LEVEL NETLIST WORK
# Proves a level's layout netlist equal to its RTL with eqcheck, scan held off.
# Only exit 0 of eqcheck passes; a missing input, a refusal or no answer fails.
set -euo pipefail

level=$1
netlist=$2
work=$3
root=$(pwd)

[ -s "$netlist" ] || { echo "FAIL equivalence $level: no netlist at $netlist"; exit 1; }

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

case $level in
  hcb_slice)
    design=designs/hcb_slice.json
    macro_libs="$LIB_DIR/fakeram_256x64.lib"
    ;;
  kippen_hcb)
    design=design.json
    macro_libs="$LIB_DIR/fakeram7_256x256.lib $SLICE_LIB"
    ;;
  *)
    echo "FAIL equivalence: unknown level $level"
    exit 1
    ;;
esac

libs=""
for flavour in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs="$libs $(ls $LIB_DIR/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*)"
  done
done
libs="$libs $(realpath $macro_libs)"
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done

# rtl files of the level; the top takes the slice from its timing view
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design)
if [ "$level" = kippen_hcb ]; then
  files=$(for file in $files; do case $file in rtl/slice/*) ;; *) echo $file ;; esac; done)
fi

# reference without the scan outputs, which the rtl ties off
$SYNTH ref --top $level $lib_args --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "FAIL equivalence $level: reference not written"; exit 1; }

# the netlist's scan outputs become internal wires
python3 tools/cut_port.py scan_out "$netlist" "$work/in/net.v"

# synthesis hints of the level
cp -r "$STAGES" "$work/in/stages"

python3 - "$work" $level $libs <<'PY'
import sys
work, level, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{level}'",
    f"verilog_design2_top: '{level}'",
    "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: ['clk']",
    "constants: {scan_en: 0}",
    "hints: ['in/stages']",
    "budget_wall_s: 1800",
    "threads: 4",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
open(f"{work}/job.yaml", "w").write("\n".join(lines) + "\n")
PY

cd "$work"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | sed 's/^.*\[eqcheck\] //' | cut -c1-300
cd "$root"
if [ $status -ne 0 ]; then
  echo "FAIL equivalence $level: eqcheck exit $status"
  exit 1
fi
echo "PASS equivalence $level"
