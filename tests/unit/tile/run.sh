#!/bin/sh
# ============================================================================
# run.sh : build and run the tile smoke test in Verilator
# ============================================================================
# Modules are found by name in rtl/ and models/, the clock-gate cell in the
# kit's sequential cell models. MODEL_DIR, when set, is searched first.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK_DIR:-$root/build/tile/verilator}
cells=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

if [ ! -f "$cells" ]; then
  echo "FAIL: no cell models at $cells" >&2
  exit 1
fi
mkdir -p "$work"

search=""
if [ -n "$MODEL_DIR" ]; then
  search="-y $MODEL_DIR"
fi

verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -j 0 \
  --top-module tb_irc_tile --Mdir "$work" -o tb_irc_tile \
  $search -y "$root/rtl" -y "$root/models" -v "$cells" \
  "$root/rtl/irc_pkg.sv" "$root/tests/unit/tile/tb_irc_tile.sv"

"$work/tb_irc_tile" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q '^PASS$' "$work/run.log"
