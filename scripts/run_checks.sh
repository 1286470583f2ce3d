#!/bin/bash
# runs each named make target in turn and tallies the outcome; a target that fails or cannot run counts as failed
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_names=""
mkdir -p build/checks

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/checks/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_names="$failed_names $target"
  fi
  echo "$result $target ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -n 40 "build/checks/$target.log" | sed 's/^/    /'
  fi
done

[ -n "$failed_names" ] && echo "failed:$failed_names"
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
