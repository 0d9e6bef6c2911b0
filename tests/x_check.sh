#!/usr/bin/env bash
# Four-state check of the top's control outputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/tb/x_check
mkdir -p "$out"

# Packages first, then the rest of the RTL and the macro models
sources=(rtl/*_pkg.sv)
for file in rtl/*.sv rtl/macros/*.sv; do
  case "$file" in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done

echo "x_check: compiling with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$out/x_check.vvp" -s x_check "${sources[@]}" tests/x_check.sv \
     > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | tail -20
  echo "x_check: compile failed"
  echo "0 passed, 2 failed"
  exit 1
fi

passed=0
failed=0

# Normal run: every control output known after reset
if vvp -n "$out/x_check.vvp" > "$out/reset.log" 2>&1 && grep -q "^X CHECK PASS$" "$out/reset.log"; then
  echo "x_check: run with reset passed"
  passed=$((passed + 1))
else
  tail -8 "$out/reset.log"
  echo "x_check: run with reset FAILED"
  failed=$((failed + 1))
fi

# Bad input: without a reset the check must see unknown outputs
if vvp -n "$out/x_check.vvp" +no_reset > "$out/no_reset.log" 2>&1; then
  tail -4 "$out/no_reset.log"
  echo "x_check: run without reset was not caught"
  failed=$((failed + 1))
elif grep -q "^X CHECK FAIL$" "$out/no_reset.log"; then
  echo "x_check: run without reset failed as expected"
  passed=$((passed + 1))
else
  tail -8 "$out/no_reset.log"
  echo "x_check: run without reset ended without a verdict"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
