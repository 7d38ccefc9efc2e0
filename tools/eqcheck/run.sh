#!/usr/bin/env bash
set -euo pipefail

# Without a second word the level's last database is checked, else its
# synthesized netlist. A database (.odb) gives its netlist first. The exit
# status is eqcheck's own, and only 0 passes.
level=${1:?usage: tools/eqcheck/run.sh LEVEL [NETLIST_OR_DATABASE]}
root=$(cd "$(dirname "$0")/../.." && pwd -P)
cd "$root"

# The top's metal-only ECO is the top with its patched RTL, built in its
# own folder
top=$level
folder=build/$level
if [ "$level" = ganges_me_eco2 ]; then
  top=ganges_me
  folder=build/eco2/ganges_me
fi

netlist=${2:-}
if [ -z "$netlist" ]; then
  for stage in 6_final.odb 5_route.odb 4_cts.odb 3_place.odb 1_synth.v; do
    if [ -f "$folder/$stage" ]; then
      netlist=$folder/$stage
      break
    fi
  done
fi
if [ ! -f "$netlist" ]; then
  echo "eqcheck: no netlist of $level" >&2
  exit 5
fi
echo "eqcheck: $level from $netlist"

platform=${PLATFORM:-$FLOW_HOME/platforms/ihp-sg13g2}
threads=${EQCHECK_THREADS:-${THREADS:-8}}
wall=${EQCHECK_WALL_S:-3600}
corner=slow_1p08V_125C

# LEVEL SETTINGS
case $level in
  me_search)
    rtl_default="rtl/me_pkg.sv $(ls rtl/common/*.sv rtl/search/*.sv | sort | tr '\n' ' ')"
    macros="RM_IHPSG13_1P_256x64_c2_bm_bist"
    boxes=""
    clocks="clk"
    constants="{scan_en: 0}"
    ;;
  ganges_me|ganges_me_eco2)
    tree=
    [ "$level" = ganges_me_eco2 ] && tree=build/eco2/tree/
    rtl_default="${tree}rtl/me_pkg.sv $(ls ${tree}rtl/common/*.sv ${tree}rtl/top/*.sv | sort | tr '\n' ' ') ${tree}rtl/search/me_search.sv"
    macros="RM_IHPSG13_1P_64x64_c2_bm_bist"
    boxes="me_search"
    clocks="clk ring_clk"
    constants="{scan_en: 0, scan_mode: 0}"
    ;;
  *)
    echo "eqcheck: unknown level $level" >&2
    exit 4
    ;;
esac
rtl=${RTL:-$rtl_default}
for box in $boxes; do
  case " $rtl " in
    *"/$box.sv "*) ;;
    *) rtl="$rtl $(ls rtl/*/$box.sv)" ;;
  esac
done
stages=${STAGES:-$folder/stages}
# The top's layout is synthesized from its RTL before the row-count gate's
# repair, and the current RTL's synthesis (mk/repair.mk) gives the hints
if [ "$level" = ganges_me ] && [ -z "${STAGES:-}" ]; then
  stages=build/repair/ganges_me/stages
fi

# A layout older than its RTL fails for that reason alone
newer=$(for file in $rtl; do [ "$file" -nt "$netlist" ] && echo "$file"; done || true)
if [ -n "$newer" ]; then
  echo "eqcheck: RTL newer than $netlist:" $newer
fi

# WORK FOLDER
# eqcheck refuses a path through a symbolic link (build is one) and inputs in
# its working folder, so it runs in the real folder with inputs one below.
work=$(realpath -m build)/eqcheck/$level
rm -rf "$work"
mkdir -p "$work/in"

libs=("$platform/lib/sg13g2_stdcell_$corner.lib")
for macro in $macros; do
  libs+=("$platform/lib/${macro}_$corner.lib")
done

# CANDIDATE
case $netlist in
  *.odb)
    DB="$netlist" NETLIST="$work/in/written.v" \
      laypnr -exit tools/write_netlist.tcl > "$work/write_netlist.log" 2>&1
    source_netlist=$work/in/written.v
    ;;
  *)
    source_netlist=$netlist
    ;;
esac
python3 tools/eqcheck/drop_ports.py "$source_netlist" "$work/in/net.v" "$top" scan_out

# REFERENCE
# The scan outputs are constant in the source and stitched in the layout, so
# both sides lose them and scan is held off.
ref_options=(--top "$top" --remove-port scan_out --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for box in $boxes; do
  ref_options+=(--blackbox "$box")
done
gatesyn ref "${ref_options[@]}" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  exit 4
}

# An x of the source (a read past an end, an undriven net) may take any value
# in the netlist, so it is a don't-care wherever the findings name one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: $constants"
  [ -n "$hints" ] && echo "$hints"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# RUN
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
tail -15 run.log
case $status in
  0) verdict=equivalent ;;
  1) verdict="not equivalent" ;;
  2) verdict="no answer" ;;
  *) verdict="refused or could not run" ;;
esac
echo "EQCHECK $level $verdict (exit $status, ${seconds} s, golden_x $golden_x) in $work"
exit $status
