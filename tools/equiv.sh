#!/bin/bash
# usage: tools/equiv.sh FOLDER NETLIST STAGES KEYS THREADS RTL...
set -euo pipefail
# a failure before the proof exits 5, as eqcheck does when it cannot run, so it never reads as a found difference
trap 'exit 5' ERR
folder=$1
netlist=$2
stages=$3
keys=$4
threads=$5
shift 5

pdk=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck takes no path through a link and no input in its own folder, so it runs in the
# real folder with every input one level below
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir "$folder/in"
cp "$netlist" "$folder/in/netlist.v"
cp -r "$stages" "$folder/in/stages"

# reference
# The RTL ties the scan outputs low until the chains are stitched, so they come off here too.
gatesyn ref --top iguana_acf -G KEYS="$keys" --lib "$cells" --lib "$sram" --remove-port scan_out \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 5; }

# Both clocks are listed, so crossings and glitches go unchecked (control_rule off), and scan_en is
# held low, so every scan flop takes its functional input.
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'iguana_acf'
verilog_design2_top: 'iguana_acf'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -15 eqcheck.log
echo "eqcheck exit $status"
exit $status
