#!/bin/bash
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/tb}
THREADS=${THREADS:-4}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $BUILD

# RTL from design.json once it exists
if [ -n "${RTL:-}" ]; then
  read -r -a rtl <<< "$RTL"
elif [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
else
  rtl=(rtl/me_pkg.sv rtl/common/*.sv rtl/search/*.sv rtl/top/*.sv)
fi

# Kit models: the SRAMs in use and the cells, of which only the clock gate is used
models=(
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $CELLS/sg13g2_stdcell.v
  $CELLS/sg13g2_udp.v
)
[ -n "${NO_MODELS:-}" ] && models=()

# Bench files and runs from design.json, or as first written
bench=(tb/ganges_me_tb.sv tb/tb_first_encoder.sv tb/tb_frame_store.sv tb/tb_memory_controller.sv
       tb/tb_current_source.sv tb/tb_result_checker.sv tb/tb_ring_master.sv)
runs=("+test=workload" "+test=singles" "+test=edges" "+test=odd" "+test=bias" "+test=ties"
      "+test=frames" "+test=backpressure" "+test=core_reset" "+test=ring_reset" "+test=core_config")
if [ -f design.json ]; then
  mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
  mapfile -t runs < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["plusargs"]]')
fi
# The memory tests with faults reach into the SRAM models, which sign-off's
# bench may not do, so only this script runs them. It also runs the bias
# case alone, which sign-off's runs search as the first frame of core_config,
# and the row-count gate's runs after a reset, for which sign-off's twelve
# runs have no room.
if [ -n "${RUNS:-}" ]; then
  IFS=";" read -r -a runs <<< "$RUNS"
else
  runs+=("+test=bias" "+test=memory_faults" "+test=memory_last" "+test=memory_bits"
         "+test=one_row" "+test=one_row_reset" "+test=complete_reset")
fi

# The bank-read checker, the memory port monitors and the fault injector bind
# into the macros and the partitions, which sign-off's bench may not do, so
# they are added here and every run must show their notes.
bench+=(tb/tb_bank_reads.sv tb/tb_memory_ports.sv tb/tb_sram_faults.sv)

echo "building"
if ! verilator --binary --timing -j $THREADS --threads 1 -O2 -Wno-fatal -Wno-lint -Wno-style ${VERILATOR_EXTRA:-} \
     -DFUNCTIONAL --top-module ganges_me_tb --Mdir $BUILD/obj -o ganges_me_tb \
     "${rtl[@]}" "${models[@]}" "${bench[@]}" > $BUILD/build.log 2>&1; then
  tail -30 $BUILD/build.log
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9,_-]/_/g')
  log=$BUILD/$name.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout ${RUN_SECONDS:-300} $BUILD/obj/ganges_me_tb $run +period_ns=6.25 > "$log" 2>&1
  milliseconds=$((($(date +%s%N) - start) / 1000000))

  # Verilator's own closing report follows the bench's last line
  last=$(grep -v "^- " "$log" | tail -1)
  printf '%-28s %3d.%01d s  %s\n' "$run" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) "$last"
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log" \
     && grep -q "^NOTE bank reads: all 16 banks" "$log" \
     && grep -q "^NOTE memory ports: monitors on all 20 SRAMs" "$log" \
     && grep -q "^NOTE memory ports: monitors on all 4 partitions" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
