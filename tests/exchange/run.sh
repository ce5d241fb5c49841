#!/usr/bin/env bash
# Configuration crossing sweep in Verilator: tests/exchange/run.sh [exchange RTL file]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
exchange=$(realpath -e "${1:-$root/rtl/gfd_config_exchange.sv}") || { echo "exchange: FAIL no RTL file ${1:-}"; exit 1; }
work=${EXCHANGE_WORK:-$root/build/exchange}
rm -rf "$work"
mkdir -p "$work"

rtl=$root/rtl
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module exchange_sweep_tb -Mdir "$work/obj" -j 4 \
  "$rtl/gfd_pkg.sv" "$rtl/gfd_sync.sv" "$rtl/gfd_reset_sync.sv" "$rtl/gfd_icg.sv" "$exchange" \
  "$root/scripts/checks/scan_cells.v" "$root/tests/exchange/exchange_sweep_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "exchange: FAIL build"; exit 1; }

status=0
"$work/obj/Vexchange_sweep_tb" > "$work/simulate.log" 2>&1 || status=$?
grep -m 20 '^ERROR' "$work/simulate.log" || true
grep '^exchange:' "$work/simulate.log" || true
if [ $status -ne 0 ] || ! grep -q '^exchange: [0-9]* cases, 0 errors, ' "$work/simulate.log"; then
  echo "exchange: FAIL (exit $status), see $work/simulate.log"
  exit 1
fi
echo "exchange: PASS"
