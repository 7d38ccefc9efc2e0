#!/usr/bin/env bash
set -euo pipefail

level=${1:?usage: tools/scanflush/run.sh LEVEL [DATABASE_OR_NETLIST]}
root=$(cd "$(dirname "$0")/../.." && pwd -P)
cd "$root"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${SCANFLUSH_WORK:-build/scanflush/$level}
threads=${SIM_THREADS:-2}
mkdir -p "$work"

# The last database of a level: the finished layout, else the placement
latest() {
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "build/$1/$stage.odb" ]; then
      echo "build/$1/$stage.odb"
      return
    fi
  done
  echo "no placed database of $1" >&2
  exit 1
}

# NETLISTS
# A database gives its netlist as the router writes it.
netlist_of() {
  local source=$1 target=$2
  case $source in
    *.odb)
      DB="$source" NETLIST="$target" laypnr -exit tools/write_netlist.tcl > "$target.log" 2>&1 || {
        tail -5 "$target.log"
        exit 1
      }
      ;;
    *)
      cp "$source" "$target"
      ;;
  esac
  echo "$source -> $target"
}

case $level in
  me_search)
    chains=4
    options=(--clock clk --high rst_n --high scan_en)
    netlist_of "${2:-$(latest me_search)}" "$work/me_search.v"
    netlists=("$work/me_search.v")
    macros=(RM_IHPSG13_1P_256x64_c2_bm_bist)
    ;;
  ganges_me)
    chains=20
    options=(--clock clk --clock ring_clk --high rst_n --high ring_rst_n --high scan_en --high scan_mode)
    netlist_of "${2:-$(latest ganges_me)}" "$work/ganges_me.v"
    netlist_of "${PARTITION:-$(latest me_search)}" "$work/me_search.v"
    netlists=("$work/ganges_me.v" "$work/me_search.v")
    macros=(RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist)
    ;;
  *)
    echo "unknown level $level" >&2
    exit 1
    ;;
esac

# CHAINS AND BENCH
status=0
python3 scripts/scan_flush.py --top "$level" --chains $chains "${options[@]}" \
  --bench "$work/scan_flush_tb.sv" --report "$work/chains.json" "${netlists[@]}" || status=1

# SHIFT
# Cells run on the kit's models without timing, from unknown flops.
models=(+define+FUNCTIONAL "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")

start=$(date +%s)
result=0
poppy sim -nospecify --threads "$threads" --build-threads "$threads" --top scan_flush_tb "${models[@]}" "${netlists[@]}" "$work/scan_flush_tb.sv" \
  > "$work/shift.log" 2>&1 || result=$?
grep -E "^SCANFLUSH|ERROR|FATAL" "$work/shift.log" || tail -5 "$work/shift.log"
grep -q "^SCANFLUSH PASS" "$work/shift.log" && [ $result -eq 0 ] || status=1
echo "SCANFLUSH $level $([ $status -eq 0 ] && echo pass || echo fail), shift $(( $(date +%s) - start )) s, in $work"
exit $status
