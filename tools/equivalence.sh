#!/bin/sh
# Proves a layout netlist equal to the RTL with eqcheck, scan held off
# Usage: equivalence.sh TOP "RTL FILES" NETLIST STAGES WORK_DIR "MACROS"
set -eu

top=$1
files=$2
netlist=$3
stages=$4
work=$5
macros=$6

platform=$(realpath "$PLATFORM_DIR")
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $macros; do
  libs="$libs $platform/lib/${macro}_slow_1p08V_125C.lib"
done
lib_options=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

gatesyn ref --top "$top" $lib_options --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_fast', 'clk_half', 'clk_quarter']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: 1500
report_json: report.json
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: eqcheck ended with $status (only 0 is a proof)" >&2
  exit 1
fi
