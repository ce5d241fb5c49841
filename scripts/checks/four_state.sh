#!/usr/bin/env bash
# Four-state reset check in Icarus: scripts/checks/four_state.sh [design.json]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
design=$(realpath -e "${1:-$root/design.json}") || { echo "4-state: FAIL no design file ${1:-}"; exit 1; }
design_dir=$(dirname "$design")
work=${CHECK_WORK:-$root/build/checks/four_state}
mkdir -p "$work"

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist"

# Sources
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
mapfile -t sources < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
if [ ${#sources[@]} -eq 0 ]; then
  echo "4-state: FAIL $design lists no files"
  exit 1
fi
rtl=()
for file in "${sources[@]}"; do
  [[ $file = /* ]] || file=$design_dir/$file
  [ -r "$file" ] || { echo "4-state: FAIL cannot read $file"; exit 1; }
  rtl+=("$file")
done

# Elaboration
# Icarus 13 parses neither the named assignment patterns nor the concurrent assertions of
# the RTL, so slang elaborates it and Icarus runs the result. The x that slang puts into
# unreachable branches would turn an unknown select into an unknown output, so those
# constant inputs are removed as synthesis removes them. Flops and SRAMs still start unknown.
libs=()
for macro in $macros; do
  libs+=("$sram/lib/${macro}_typ_1p20V_25C.lib")
done
libs+=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
yosys -q -l "$work/elaborate.log" -p "
  read_liberty -lib ${libs[*]}
  read_slang --ignore-assertions --keep-hierarchy --top $top ${rtl[*]}
  hierarchy -top $top
  proc
  opt_expr -mux_undef -keepdc
  opt_clean
  bwmuxmap
  write_verilog -noattr $work/${top}_elaborated.v
" > /dev/null || { echo "4-state: FAIL elaboration, see $work/elaborate.log"; exit 1; }

# Simulation
models=()
for macro in $macros; do
  models+=("$sram/verilog/$macro.v")
done
models+=("$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
models+=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
# The cell library's specify blocks draw one 'sorry' line each from Icarus, which ignores them.
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  "$root/tests/four_state/four_state_tb.sv" "$work/${top}_elaborated.v" "${models[@]}" \
  > "$work/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$work/compile.log" | head -20; echo "4-state: FAIL compile"; exit 1; }

status=0
vvp -n "$work/four_state.vvp" > "$work/simulate.log" 2>&1 || status=$?
grep '^4-state:' "$work/simulate.log" || true
if [ $status -ne 0 ] || ! grep -q '^4-state: [0-9]* cycles, 0 unknown control outputs$' "$work/simulate.log"; then
  echo "4-state: FAIL (vvp exit $status), see $work/simulate.log"
  exit 1
fi
echo "4-state: PASS"
