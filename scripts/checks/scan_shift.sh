#!/usr/bin/env bash
# Scan flush through every chain: scripts/checks/scan_shift.sh NETLIST.v|DATABASE.odb CHAINS
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
checks=$root/scripts/checks
work=${CHECK_WORK:-$root/build/checks/scan_shift}
if [ $# -ne 2 ]; then
  echo "scan-shift: FAIL usage: scan_shift.sh NETLIST.v|DATABASE.odb CHAINS"
  exit 1
fi
design=$(realpath -e "$1") || { echo "scan-shift: FAIL cannot read $1"; exit 1; }
chains=$(realpath -e "$2") || { echo "scan-shift: FAIL cannot read $2"; exit 1; }
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
mkdir -p "$work"

# Netlist
netlist=$design
if [[ $design = *.odb ]]; then
  netlist=$work/netlist.v
  rm -f "$netlist"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$design" "$netlist" > "$work/write_netlist.tcl"
  openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -5 "$work/write_netlist.log"; echo "scan-shift: FAIL cannot write a netlist from $design"; exit 1; }
fi

# Chain lengths
# The stitching step prints one line for each chain under "Scan chains" (index, clock,
# flops, wire length, first and last flop), and its stage log is the description.
width=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' "$netlist" | head -1)
[ -n "$width" ] || { echo "scan-shift: FAIL $netlist has no scan_in bus"; exit 1; }
count=$((width + 1))
plusargs=$(python3 - "$chains" "$count" <<'EOF'
import re, sys
path, count = sys.argv[1], int(sys.argv[2])
lines = open(path).read().splitlines()
if "Scan chains" not in lines:
    sys.exit(f"{path} has no 'Scan chains' table")
lengths = {}
for line in lines[lines.index("Scan chains") + 1:]:
    match = re.match(r"\s+(\d+)\s+(\S+)\s+(\d+) flops,", line)
    if not match:
        break
    lengths[int(match.group(1))] = int(match.group(3))
if sorted(lengths) != list(range(count)):
    sys.exit(f"{path} lists chains {sorted(lengths)}, the netlist has {count}")
print("+lengths=" + ",".join(str(length) for _, length in sorted(lengths.items())))
EOF
) || { echo "scan-shift: FAIL chain description"; exit 1; }

# Cell models
# Flops and gates come from the Liberty functions. The clock gates have none, so they
# have their own models, and the SRAMs are empty shells, since no chain passes them.
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
yosys -q -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || { cat "$work/cells.log"; echo "scan-shift: FAIL cell models"; exit 1; }
macros=$(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u | tr -d ' ' || true)
shells=()
for macro in $macros; do
  shells+=("$(realpath -e "$sram/${macro}_typ_1p20V_25C.lib")") || { echo "scan-shift: FAIL no Liberty for $macro"; exit 1; }
done
if [ ${#shells[@]} -gt 0 ]; then
  yosys -q -p "read_liberty -lib ${shells[*]}; write_verilog -blackboxes -noattr $work/macros.v" > "$work/macros.log" 2>&1 \
    || { cat "$work/macros.log"; echo "scan-shift: FAIL macro shells"; exit 1; }
else
  : > "$work/macros.v"
fi

# Simulation
rm -rf "$work/obj"
verilator --binary --timing -j 2 -O1 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --Mdir "$work/obj" -o scan_shift \
  "$checks/scan_shift_tb.sv" "$checks/scan_cells.v" "$work/cells.v" "$work/macros.v" "$netlist" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "scan-shift: FAIL build"; exit 1; }

status=0
# shellcheck disable=SC2086
"$work/obj/scan_shift" $plusargs > "$work/simulate.log" 2>&1 || status=$?
grep '^scan-shift:' "$work/simulate.log" || true
if [ $status -ne 0 ] || ! grep -q '^scan-shift: [0-9]* chains, [0-9]* flops, [0-9]* edges, 0 errors$' "$work/simulate.log"; then
  echo "scan-shift: FAIL (exit $status), see $work/simulate.log"
  exit 1
fi
echo "scan-shift: PASS"
