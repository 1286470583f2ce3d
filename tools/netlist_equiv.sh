#!/bin/bash
# usage: tools/netlist_equiv.sh FOLDER GOLDEN CANDIDATE THREADS
set -euo pipefail
trap 'exit 5' ERR
folder=$1
golden=$2
candidate=$3
threads=$4

pdk=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"

# Both netlists come from the same layout writer with the same registers, so they are compared
# register by register. Two clocks need control_rule off, as in the RTL proof.
cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'iguana_acf'
verilog_design2_top: 'iguana_acf'
liberty_files: ['$cells', '$sram']
registers: paired
clock: ['core_clk', 'fabric_clk']
control_rule: off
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
