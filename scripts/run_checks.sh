#!/usr/bin/env bash
# Check runner
#   scripts/run_checks.sh NAME=TARGET ...   runs each make target, one log each
set -uo pipefail

logs=build/checks
mkdir -p "$logs"
passed=0
failed=0
failures=()

for entry in "$@"; do
  name=${entry%%=*}
  target=${entry#*=}
  echo "-- $name: make $target"
  start=$(date +%s)
  if make --no-print-directory $target > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "-- $name: PASS in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 "$logs/$name.log"
    echo "-- $name: FAIL in $(( $(date +%s) - start )) s, log $logs/$name.log"
  fi
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
