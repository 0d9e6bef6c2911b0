#!/usr/bin/env bash
# Pipe bench fault check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${TB_OUT:-build/tb}/fault
mkdir -p "$out"

# The real pipe under another name, so that the wrapper takes its place
sed 's/^module lir_pipe$/module lir_pipe_real/; s/^module lir_pipe (/module lir_pipe_real (/' \
  rtl/lir_pipe.sv > "$out/lir_pipe_real.sv"
if ! grep -q "^module lir_pipe_real" "$out/lir_pipe_real.sv"; then
  echo "fault: could not rename the pipe module"
  echo "0 passed, 1 failed"
  exit 1
fi

sources=(rtl/*_pkg.sv)
for file in rtl/*.sv rtl/macros/*.sv; do
  case "$file" in *_pkg.sv|rtl/lir_pipe.sv) ;; *) sources+=("$file") ;; esac
done

echo "fault: building the pipe bench around the faulty wrapper"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itb \
  --top-module lir_pipe_tb --Mdir "$out/obj" -o lir_pipe_tb \
  tb/lir_tb_pkg.sv "${sources[@]}" "$out/lir_pipe_real.sv" tb/lir_pipe_fault.sv tb/lir_pipe_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "fault: build failed"; exit 1; }

# Each fault must make its bench test report BENCH FAIL, and the run without a fault must pass
passed=0
failed=0
run() {
  local fault=$1 expect=$2
  shift 2
  local log="$out/$fault.log"
  "$out/obj/lir_pipe_tb" "+fault=$fault" "$@" +period_ns=1.2 > "$log" 2>&1
  local last
  last=$(grep -v '^- ' "$log" | tail -1)
  local verdict=fail
  [ "$last" = "BENCH PASS" ] && verdict=pass
  if [ "$verdict" = "$expect" ]; then
    passed=$((passed + 1))
    printf "fault %-13s %-34s %s as expected  %s\n" "$fault" "$*" "$verdict" \
      "$(grep -m1 '^MISMATCH' "$log" | cut -c1-90)"
  else
    failed=$((failed + 1))
    printf "fault %-13s %-34s %s, expected %s\n" "$fault" "$*" "$verdict" "$expect"
  fi
}

run none pass +test=lookup
run drop fail +test=workload
run flip fail +test=workload
run hit fail +test=vectors +cases=pipe_lookup
run late fail +test=lookup
run tick fail +test=vectors +cases=pipe_police
run ring_drop fail +test=ring
run ring_flip fail +test=lookup
run ring_extra fail +test=lookup
run reset_late fail +test=resets
run no_ring_reset fail +test=resets

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
