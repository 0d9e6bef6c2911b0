#!/usr/bin/env bash
# Flat sta sessions of lir_top
#   scripts/checks/flat_timing.sh timing|skew LOG_NAME [CASE]
set -uo pipefail

check=$1
name=$2
case_file=${3:-}
case $check in
  timing) script=scripts/checks/flat_timing.tcl; title="flat timing"; sessions=${SESSIONS:-"ss:func ss:shift ff:func ff:shift"} ;;
  skew) script=scripts/checks/skew.tcl; title="skew"; sessions=${SESSIONS:-"ss:func ff:func"} ;;
  *) echo "unknown check '$check'"; exit 2 ;;
esac

: "${PIPE_OUT:?}" "${TOP_OUT:?}" "${TOP_NETLIST:?}" "${TOP_SPEF:?}"
threads=${STA_THREADS:-3}
logs=$TOP_OUT/checks
mkdir -p "$logs"

run_sessions() {
  local failed=0 count=0
  for session in $sessions; do
    local corner=${session%%:*} mode=${session#*:}
    local log=$logs/${name}_${corner}_${mode}.log
    count=$((count + 1))
    echo "-- $title $corner $mode: sta on $threads threads, log $log"

    # Run one corner and mode alone, so that generated clock latencies stay apart
    local start=$(date +%s)
    CORNER=$corner MODE=$mode CASE=$case_file TOP_NETLIST=$TOP_NETLIST TOP_SPEF=$TOP_SPEF \
      PIPE_NETLIST=$PIPE_OUT/final/lir_pipe.v PIPE_SPEF=$PIPE_OUT/final/lir_pipe.spef \
      sta -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1
    local status=$?
    grep -E "^(note|Case|Clocks|Clock gates|Endpoints|Port|Register|Parasitics|Worst|  |FAIL|$title $corner)" "$log"

    # Pass only on a clean exit with a result line and no failure
    if [ $status -ne 0 ] || grep -q -E '^FAIL|; FAIL$' "$log"; then
      failed=$((failed + 1))
      grep -q -E "^$title $corner" "$log" || { tail -n 5 "$log"; echo "$title $corner $mode: FAIL, no result (exit $status)"; }
    elif ! grep -q -E "^$title $corner.*PASS$" "$log"; then
      failed=$((failed + 1))
      echo "$title $corner $mode: FAIL, no result line"
    fi
    echo "-- $title $corner $mode: done in $(( $(date +%s) - start )) s"
  done

  if [ $failed -gt 0 ]; then
    echo "$title: FAIL, $failed of $count sessions"
    return 1
  fi
  echo "$title: PASS, $count sessions"
}

run_sessions | tee "$logs/$name.log"
exit "${PIPESTATUS[0]}"
