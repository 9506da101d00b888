#!/bin/sh
# Builds and runs the unit benches in Verilator: tb/unit/run.sh BUILD_DIR
set -u

build=${1:?usage: tb/unit/run.sh BUILD_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
status=0

run_bench() {
  top=$1
  shift
  log="$build/$top.log"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top "$top" -Mdir "$build/$top" "$@" \
       > "$log" 2>&1; then
    echo "$top: build failed, see $log"
    status=1
    return
  fi
  (cd "$root" && "$build/$top/V$top") >> "$log" 2>&1
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  echo "$top: ${result:-no result, see $log}"
  [ "$result" = "BENCH PASS" ] || status=1
}

run_bench me_search_queue_tb "$root/rtl/me_search_queue.sv" "$root/tb/unit/me_search_queue_tb.sv"
run_bench me_bank_arb_tb "$root/rtl/me_clock_gate.sv" "$root/rtl/me_bank_arb.sv" "$cells" \
  "$root/tb/unit/me_bank_arb_tb.sv"

exit $status
