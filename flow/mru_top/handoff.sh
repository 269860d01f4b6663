#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${HANDOFF_DIR:?HANDOFF_DIR is not set}
top=${TOP_BUILD:?TOP_BUILD is not set}
port=${PORT_BUILD:?PORT_BUILD is not set}
: "${FLOW_HOME:?FLOW_HOME is not set}" "${ASAP7_USE_VT:?ASAP7_USE_VT is not set}"
export FLOW_HOME ASAP7_USE_VT
openroad_run=${HANDOFF_OPENROAD:-nice openroad -no_init -no_splash -threads 4 -exit}
corners="SS TT FF"
modes="func shift"

inputs=("$top/8_final.odb" "$top/final.gds" "$top/final.v" "$port/8_final.odb" "$port/final.gds" "$port/final.v"
        "$port/mru_port.lef")
for corner in $corners; do
  inputs+=("$port/mru_port_$corner.lib")
done
for input in "${inputs[@]}"; do
  if [[ ! -s $input ]]; then
    echo "handoff: input $input is missing or empty" >&2
    exit 2
  fi
done

rm -rf -- "$out/mru_top" "$out/mru_port" "$out/logs" "$out/MANIFEST"
mkdir -p "$out/mru_top/sdc" "$out/mru_port" "$out/logs"
manifest=()

# layout, netlists and pin order
cp "$top/final.gds" "$out/mru_top/mru_top.gds"
cp "$top/final.v" "$out/mru_top/mru_top.v"
cp "$root/flow/mru_top/pin_order.txt" "$out/mru_top/mru_top.pin_order.txt"
cp "$port/final.gds" "$out/mru_port/mru_port.gds"
cp "$port/final.v" "$out/mru_port/mru_port.v"
cp "$root/flow/mru_port/pin_order.txt" "$out/mru_port/mru_port.pin_order.txt"
manifest+=("mru_top/mru_top.gds layout all all"
           "mru_top/mru_top.v netlist all all"
           "mru_top/mru_top.pin_order.txt pin_order all all"
           "mru_port/mru_port.gds layout all all"
           "mru_port/mru_port.v netlist all all"
           "mru_port/mru_port.pin_order.txt pin_order all all")

# constraints, with the files that they source
for file in func shift clocks environment ports; do
  cp "$root/constraints/mru_top.$file.sdc" "$out/mru_top/sdc/"
done
manifest+=("mru_top/sdc/mru_top.func.sdc constraints func all"
           "mru_top/sdc/mru_top.shift.sdc constraints shift all"
           "mru_top/sdc/mru_top.clocks.sdc constraints func all"
           "mru_top/sdc/mru_top.environment.sdc constraints all all"
           "mru_top/sdc/mru_top.ports.sdc constraints func all")

# parasitics
for level in mru_top mru_port; do
  build=$top
  if [[ $level == mru_port ]]; then
    build=$port
  fi
  SPEF_DB=$build/8_final.odb SPEF_CORNERS=$corners SPEF_PREFIX=$out/$level/$level \
    $openroad_run "$root/flow/common/spef.tcl" > "$out/logs/spef_$level.log" 2>&1 \
    || { echo "handoff: extraction of $level failed, see $out/logs/spef_$level.log" >&2; exit 1; }
  for corner in $corners; do
    manifest+=("$level/${level}_$corner.spef parasitics all $corner")
  done
done

# the partition's abstract and timing models, written by its views stage with the scan ports free
cp "$port/mru_port.lef" "$out/mru_port/"
manifest+=("mru_port/mru_port.lef abstract all all")
for corner in $corners; do
  cp "$port/mru_port_$corner.lib" "$out/mru_port/"
  manifest+=("mru_port/mru_port_$corner.lib timing_model all $corner")
done

# the top's abstract and timing models, one mode and corner a session
for mode in $modes; do
  for corner in $corners; do
    lef=""
    if [[ $mode == func && $corner == SS ]]; then
      lef=$out/mru_top/mru_top.lef
      manifest+=("mru_top/mru_top.lef abstract all all")
    fi
    VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_OUT=$out/mru_top VIEW_DB=$top/8_final.odb \
      VIEW_SPEF=$out/mru_top/mru_top_$corner.spef VIEW_SDC=$root/constraints/mru_top.${mode}_views.sdc \
      VIEW_LEF=$lef PORT_LIB=$port/mru_port_SS.lib \
      $openroad_run "$root/flow/mru_top/views.tcl" > "$out/logs/views_${mode}_$corner.log" 2>&1 \
      || { echo "handoff: views of $mode $corner failed, see $out/logs/views_${mode}_$corner.log" >&2; exit 1; }
    manifest+=("mru_top/mru_top_${mode}_$corner.lib timing_model $mode $corner")
  done
done

# every file present and not empty, and every timing model read by OpenSTA
libraries=()
for entry in "${manifest[@]}"; do
  file=${entry%% *}
  if [[ ! -s $out/$file ]]; then
    echo "handoff: $out/$file is missing or empty" >&2
    exit 1
  fi
  if [[ $file == *.lib ]]; then
    libraries+=("$out/$file")
  fi
done

# a session a model: OpenSTA takes equal cell names in one session for corners of one cell and compares their arcs
for library in "${libraries[@]}"; do
  name=$(basename "$library" .lib)
  echo "read_liberty $library" > "$out/logs/read_$name.tcl"
  if ! sta -no_init -no_splash -exit "$out/logs/read_$name.tcl" > "$out/logs/read_$name.log" 2>&1 \
    || grep -q "Error\|Warning" "$out/logs/read_$name.log"; then
    echo "handoff: OpenSTA did not read $library cleanly, see $out/logs/read_$name.log" >&2
    exit 1
  fi
done

{
  echo "# Araucaria-MRU hand-off views from commit $(git -C "$root" describe --always --dirty 2>/dev/null || echo unknown)"
  if [[ -n ${HANDOFF_RELEASE:-} ]]; then
    echo "# $HANDOFF_RELEASE"
  fi
  echo "# top from $top, partition from $port"
  echo "# The three SPEF files of a level carry the same parasitics, since the kit has one extraction rule set."
  echo "# The timing models count from their mode's clock pin (clk_core, or scan_clk in shift), reach the clk_cfg and"
  echo "# clk_cell registers through the dividers' gates and include the 5% derates. The top's shift models leave"
  echo "# scan_mode free, and the partition's models leave scan_mode and scan_en free and serve both modes."
  echo "# The memories' cells in the GDS are empty, since the kit's memories have no layout."
  echo "# mru_top.ports.sdc and mru_top.shift.sdc source the installed sign-off's /opt/signoff/sdc.tcl (at_mean_arrival)."
  printf '%-36s %-13s %-6s %s\n' file view mode corner
  for entry in "${manifest[@]}"; do
    printf '%-36s %-13s %-6s %s\n' $entry
  done
} > "$out/MANIFEST"
echo "handoff: ${#manifest[@]} files in $out, listed in $out/MANIFEST"
