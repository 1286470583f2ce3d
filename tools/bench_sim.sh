#!/bin/bash
# runs every bench run of design.json in Poppy, four states, with the kit's models read in place
# usage: tools/bench_sim.sh OUTPUT_FOLDER
set -u
out=$1
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mapfile -t files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  status=0
  # shellcheck disable=SC2086
  timeout 300 poppy sim --top "$top" --seed "${seed:-1}" -DFUNCTIONAL \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${files[@]}" $run +period_ns=8.3166 > "$out/$name.log" 2>&1 || status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^\s*$' "$out/$name.log" | grep -c '^BENCH PASS')" -ge 1 ] \
     && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    echo "PASS $run"
  else
    echo "FAIL $run (see $out/$name.log)"
    failed=$((failed + 1))
  fi
done
echo "bench in the simulator: $(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
