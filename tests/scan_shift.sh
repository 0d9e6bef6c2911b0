#!/usr/bin/env bash
# Scan shift simulation
# Usage: tests/scan_shift.sh lir_pipe|lir_top [case.tcl]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${1:?level: lir_pipe or lir_top}
case_file=${2:-}
pipe_out=${PIPE_OUT:-build/lir_pipe}
top_out=${TOP_OUT:-build/lir_top}
stage=${STAGE:-final}
fail() { echo "scan_shift: $*"; echo "scan_shift: FAIL"; exit 1; }

case "$level" in
  lir_pipe) out=$pipe_out; defines=() ;;
  lir_top) out=$top_out; defines=(-DTOP_LEVEL) ;;
  *) fail "unknown level $level" ;;
esac
work=$out/scan_shift${case_file:+_case}
mkdir -p "$work"

# Find the netlists and chain lists: the routed ones by default, or those of a stage
stage_file() { if [ "$stage" = final ]; then echo "$1/final/$2.$3"; else echo "$1/$stage.$3"; fi; }
netlists=("$(stage_file "$out" "$level" v)")
[ "$level" = lir_top ] && netlists+=("$(stage_file "$pipe_out" lir_pipe v)")
database=$(stage_file "$out" "$level" odb)
for file in "${netlists[@]}" "$out/reports/scan_chains.txt"; do
  [ -s "$file" ] || fail "missing $file"
done
[ "$level" = lir_top ] && { [ -s "$pipe_out/reports/scan_chains.txt" ] || fail "missing $pipe_out/reports/scan_chains.txt"; }

# Apply the case to a copy of the level's netlist
if [ -n "$case_file" ]; then
  [ -s "$case_file" ] || fail "missing $case_file"
  [ -s "$database" ] || fail "missing $database"
  echo "scan_shift: applying $case_file to $database"
  if ! CHECKPOINT="$database" CASE="$case_file" NETLIST="$work/case.v" \
      openroad -no_init -exit tests/scan_shift_case.tcl > "$work/case.log" 2>&1; then
    tail -5 "$work/case.log"
    fail "case script failed"
  fi
  grep '^Case:' "$work/case.log"
  netlists[0]=$work/case.v
fi

# Write the chain lengths: own chains from the level's list, the partitions' through their ports
if ! python3 - "$level" "$out/reports/scan_chains.txt" "$pipe_out/reports/scan_chains.txt" \
    > "$work/chains.svh" <<'EOF'
import sys

def read(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[3].isdigit():
            sys.exit(f"{path}: cannot read line: {line.strip()}")
        chains[int(fields[0])] = int(fields[3])
    return chains

level, own_path, pipe_path = sys.argv[1:]
lengths = read(own_path)
if level == "lir_top":
    pipe = read(pipe_path)
    if sorted(pipe) != list(range(6)):
        sys.exit(f"{pipe_path}: expected chains 0 to 5")
    for index in range(48):
        lengths[index] = pipe[index % 6]
if sorted(lengths) != list(range(len(lengths))):
    sys.exit(f"{own_path}: chain numbers are not 0 to {len(lengths) - 1}")
ordered = [lengths[index] for index in range(len(lengths))]
print(f"localparam int CHAINS = {len(ordered)};")
print(f"localparam int MAX_LENGTH = {max(ordered)};")
print(f"localparam logic [CHAINS*16-1:0] LENGTHS = {{" + ", ".join(f"16'd{length}" for length in reversed(ordered)) + "};")
EOF
then
  fail "cannot read the chain lists"
fi
echo "scan_shift: $level, $(grep -o 'CHAINS = [0-9]*' "$work/chains.svh"), netlists ${netlists[*]}"

# Copy the kit's RVT models and physical-only stubs once for each flavor in use. Each flop's
# output gets 50 ps, so that flops behind a clock gate, whose edge comes a step later in a
# model without delays, still sample the previous stage's old value. The project's own clock
# gate model replaces the kit's. The primitives' include guards are renamed with them, or the
# second flavor's primitives are skipped.
models=$work/models
mkdir -p "$models"
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
for flavor in L SL; do
  prefix=$([ "$flavor" = L ] && echo altos || echo altos_sl)
  for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$kit"/empty.v; do
    [ -s "$file" ] || fail "missing kit model $file"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e "s/\baltos_/${prefix}_/g" -e "s/_udp_def_altos_/_udp_def_${prefix}_/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' "$file"
  done | python3 -c '
import re, sys
text = sys.stdin.read()
# Drop the kit clock gates, which the project models
text = re.sub(r"`timescale[^\n]*\n`celldefine\nmodule ICG.*?endmodule\n`endcelldefine\n", "", text, flags=re.S)
sys.stdout.write(text)' > "$models/cells_$flavor.v"
done
grep -q 'module ICG' "$models"/cells_*.v && fail "kit clock gate models were not removed"
grep -q 'buf #0.05 (QN' "$models/cells_L.v" || fail "flop output delay was not applied"

# Compile
echo "scan_shift: compiling with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" "${defines[@]}" \
    "$models/cells_L.v" "$models/cells_SL.v" rtl/macros/*.sv "${netlists[@]}" tests/scan_shift_tb.sv \
    > "$work/compile.log" 2>&1; then
  grep -v -i 'warning' "$work/compile.log" | head -20
  fail "compile failed, log $work/compile.log"
fi

# Shift
echo "scan_shift: shifting"
start=$(date +%s)
vvp -n "$work/scan_shift.vvp" > "$work/shift.log" 2>&1
status=$?
grep -E '^(scan_shift_tb|chain|SCAN)' "$work/shift.log" | grep -v ' pass$' | head -40
echo "scan_shift: $(grep -c ' pass$' "$work/shift.log") chains passed, $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "simulator stopped with status $status, log $work/shift.log"
grep -q '^SCAN SHIFT PASS' "$work/shift.log" || fail "log $work/shift.log"
echo "scan_shift: PASS"
