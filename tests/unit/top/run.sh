#!/bin/sh
# ============================================================================
# run.sh : build and run the top smoke test in Verilator
# ============================================================================
# Usage: run.sh STUB_DIR   (stand-ins for units not yet in rtl/, may be empty)
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
stubs=${1:-}
work=$root/build/top/smoke
mkdir -p "$work"

files="$root/rtl/irc_pkg.sv"
for unit in sync reset_sync sram_256x128 xb_store pnl_in update bcast norm res_out \
            ctrl ring_node regs ring clock_gate fp64_add fma64_lzc f64_to_f32 cluster; do
  if [ -f "$root/rtl/irc_$unit.sv" ]; then
    files="$files $root/rtl/irc_$unit.sv"
  fi
done
files="$files $root/models/fakeram_256x128.sv $root/tests/unit/top/tb_top_smoke.sv"
if [ -n "$stubs" ]; then
  files="$files $(ls "$stubs"/*.sv)"
fi

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top_smoke -Mdir "$work/obj" $files -o tb_top_smoke > "$work/build.log" 2>&1 ||
  { tail -n 40 "$work/build.log"; exit 1; }
"$work/obj/tb_top_smoke"
