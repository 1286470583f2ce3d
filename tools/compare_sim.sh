#!/bin/bash
# runs tests/release_compare_tb.sv in Poppy, four states, against the RTL of an earlier release taken from git
# usage: tools/compare_sim.sh OUTPUT_FOLDER [REVISION] [--negative]
set -u
if [ $# -lt 1 ]; then
  echo "usage: tools/compare_sim.sh OUTPUT_FOLDER [REVISION] [--negative]" >&2
  exit 2
fi
out=$1
revision=${2:-132eea0}
negative=0
[ "${3:-}" = "--negative" ] && negative=1
POPPY=${POPPY:-poppy}
suffix=_r111
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$(dirname "$0")/.."

# old rtl from git, every module renamed
if ! old_json=$(git show "$revision:design.json" 2> "$out/git.log"); then
  echo "FAIL no design.json at $revision (see $out/git.log)"
  exit 2
fi
mapfile -t old_files < <(echo "$old_json" | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))')
if [ ${#old_files[@]} -eq 0 ]; then
  echo "FAIL design.json at $revision lists no files"
  exit 2
fi
renamed=()
for file in "${old_files[@]}"; do
  if ! git show "$revision:$file" > "$out/$(basename "$file")" 2>> "$out/git.log"; then
    echo "FAIL $file not in $revision (see $out/git.log)"
    exit 2
  fi
  renamed+=("$out/$(basename "$file")")
done
mapfile -t modules < <(sed -n -E 's/^\s*module\s+(iguana_acf|acf_[A-Za-z0-9_]+)\b.*/\1/p' "${renamed[@]}" | sort -u)
if [ ${#modules[@]} -eq 0 ]; then
  echo "FAIL no modules found in the RTL of $revision"
  exit 2
fi
pattern=$(IFS='|'; echo "${modules[*]}")
sed -i -E "s/\b($pattern)\b/\1$suffix/g" "${renamed[@]}"

# a name left bare would bind the old text to a current module
if grep -n -w -E "$pattern" "${renamed[@]}"; then
  echo "FAIL module names left unrenamed in $out"
  exit 2
fi
if ! grep -q -E "^\s*module\s+iguana_acf$suffix\b" "${renamed[@]}"; then
  echo "FAIL no iguana_acf$suffix in $out"
  exit 2
fi

# negative: the old copy inverts the accelerator bit of every valid first candidate
if [ $negative -eq 1 ]; then
  target=$out/acf_trigger.sv
  before=$(md5sum < "$target")
  sed -i 's/cand_first <= first;/cand_first <= first ^ {3'"'"'b0, first[15], 12'"'"'b0};/' "$target"
  if [ "$before" = "$(md5sum < "$target")" ]; then
    echo "FAIL the negative's edit did not apply to $target"
    exit 2
  fi
  echo "negative: $(grep -n 'cand_first <= first ^' "$target")"
fi

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# seed, main hit density per mille, crossings, accepts per mille
runs=(
  "1 10 40000 40"
  "2 50 40000 30"
  "3 200 30000 60"
  "4 50 40000 120"
)

failed=0
for run in "${runs[@]}"; do
  read -r seed density crossings accepts <<< "$run"
  name=seed$seed
  plusargs=(+seed=$seed +density=$density +crossings=$crossings +accepts=$accepts +period_ns=8.3166)
  start=$(date +%s.%N)
  status=0
  timeout 300 "$POPPY" sim --top release_compare_tb --seed "$seed" -DFUNCTIONAL --threads 1 --build-threads 1 \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${files[@]}" "${renamed[@]}" tests/acf_bench_pkg.sv tests/release_compare_tb.sv "${plusargs[@]}" > "$out/$name.log" 2>&1 || status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  last=$(grep -v '^\s*$' "$out/$name.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    printf 'PASS %s (%.0f s)\n' "${plusargs[*]}" "$seconds"
  else
    printf 'FAIL %s (%.0f s, see %s)\n' "${plusargs[*]}" "$seconds" "$out/$name.log"
    grep -m 1 'BENCH FAIL' "$out/$name.log"
    failed=$((failed + 1))
  fi
done
echo "release comparison against $revision: $(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
