#!/usr/bin/env bash
# Kingussie-LIR bench runner
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
which=${1:?usage: tb/run.sh pipe|top [test ...]}
shift
case "$which" in
  pipe) top=lir_pipe_tb; period=1.2; all=(workload vectors forward wrap resets ring lookup) ;;
  top)  top=lir_top_tb;  period=1.2; all=(workload lookup forward reset_state ring_multi ring_reset core_reset ctrl_rate ring_stream refresh_round wrap) ;;
  *) echo "unknown bench $which" >&2; exit 2 ;;
esac
tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=("${all[@]}")

# XINIT=1 starts every variable at a random value, as the gate-level runs do
base=${TB_OUT:-build/tb}
out=$base/$which
build_flags=()
run_flags=()
if [ "${XINIT:-0}" = 1 ]; then
  out=$base/$which-xinit
  build_flags=(--x-initial unique --x-assign unique)
  run_flags=(+verilator+rand+reset+2 "+verilator+seed+${SEED:-7}")
fi
mkdir -p "$out"

# Packages first, then the rest of the RTL and the macro models
sources=(rtl/*_pkg.sv)
for file in rtl/*.sv rtl/macros/*.sv; do
  case "$file" in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done

echo "build: $top"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itb "${build_flags[@]}" \
  --top-module "$top" --Mdir "$out/obj" -o "$top" \
  tb/lir_tb_pkg.sv "${sources[@]}" "tb/$top.sv" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"; echo "build: failed"; exit 1; }

passed=0
failed=0
for test in "${tests[@]}"; do
  args=("+test=$test")
  [ "$test" = vectors ] && args+=("+cases=${CASES:-pipe_lookup,pipe_discard,pipe_police,pipe_wrap}")
  start=$(date +%s.%N)
  "$out/obj/$top" "${run_flags[@]}" "${args[@]}" "+period_ns=$period" > "$out/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$out/$test.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/$test.log"; then
    passed=$((passed + 1)); verdict=pass
  else
    failed=$((failed + 1)); verdict=FAIL
  fi
  printf "run %-14s %s  %6.2f s  %s\n" "$test" "$verdict" "$seconds" \
    "$(grep -h '^FIGURE' "$out/$test.log" | tr '\n' ' ')"
done
echo "$passed passed, $failed failed"
