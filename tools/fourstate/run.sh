#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd -P)
cd "$root"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${FOURSTATE_WORK:-build/fourstate}
seed=${FOURSTATE_SEED:-1}
threads=${SIM_THREADS:-2}
rtl=${RTL:-rtl/me_pkg.sv $(ls rtl/common/*.sv rtl/top/*.sv rtl/search/*.sv | sort | tr '\n' ' ')}
mkdir -p "$work"

# MODELS
# The SRAMs run their functional model and the clock gate its kit cell,
# without timing, so that every register starts unknown.
models=(
  +define+FUNCTIONAL
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# RUNS
# Idle inputs are held at zero in the first run and unknown in the second.
status=0
for run in zero unknown; do
  plusargs=()
  [ "$run" = unknown ] && plusargs=(+idle_unknown)
  start=$(date +%s)
  result=0
  poppy sim -nospecify --threads "$threads" --build-threads "$threads" --seed "$seed" --top fourstate_tb "${models[@]}" $rtl tests/fourstate/*.sv \
    "${plusargs[@]}" ${FOURSTATE_ARGS:-} > "$work/$run.log" 2>&1 || result=$?
  grep -i -E "^(PHASE|FOURSTATE|error|fatal)" "$work/$run.log" | head -40
  echo "FOURSTATE run $run exit $result, $(( $(date +%s) - start )) s, log $work/$run.log"
  [ $result -eq 0 ] && grep -q "^FOURSTATE PASS" "$work/$run.log" || status=1
done
exit $status
