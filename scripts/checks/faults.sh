#!/usr/bin/env bash
# ============================================================================
# faults.sh : each target check run once on a bad input
# ============================================================================
# Run from the project root after make and the whole sign-off runs:
#   scripts/checks/faults.sh [OUT_DIR]
# Every check must fail on its bad input. A check that passes there, or that
# cannot build its bad input, is reported as MISSED and the script exits 1.
set -uo pipefail

out=${1:-build/checks/faults}
platform=${CHECKS_PLATFORM:-build/platform/asap7}
timer=${CHECKS_TIMER:-openroad -exit -no_init -threads 4}
rm -rf "$out"
mkdir -p "$out"
missed=0

# verdict NAME STATUS LOG: a check is caught when it exits non-zero and its
# last CHECK line reads FAIL
verdict() {
    local name=$1 status=$2 log=$3 line
    line=$(grep '^CHECK ' "$log" | tail -n 1)
    if [ "$status" -ne 0 ] && [[ "$line" == *" FAIL "* ]]; then
        echo "FAULT $name CAUGHT ${line#CHECK }"
    else
        echo "FAULT $name MISSED exit $status, ${line:-no CHECK line}"
        missed=1
    fi
}

# item_verdict NAME ITEM LOG: caught when the named item of a check reads FAIL
item_verdict() {
    local name=$1 item=$2 log=$3 line
    line=$(grep -E "^  $item +" "$log" | head -n 1)
    if [[ "$line" =~ ^\ +$item\ +FAIL ]]; then
        echo "FAULT $name CAUGHT $(echo $line)"
    else
        echo "FAULT $name MISSED ${line:-no $item item}"
        missed=1
    fi
}

cannot_build() {
    echo "FAULT $1 MISSED the bad input could not be made: $2"
    missed=1
}

# ============================================================================
# Floorplan: one tile macro turned by 180 degrees
# ============================================================================
def=$out/tile_macro_turned.def
python3 - build/irc_tile/6_final.def "$def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(fakeram7_128x64 \+ FIXED \( -?\d+ -?\d+ \) )(N|FN)( ;)")
text, count = pattern.subn(r"\1S\3", text, count=1)
sys.exit(0 if count == 1 and open(sys.argv[2], "w").write(text) else 1)
EOF
if [ $? -eq 0 ]; then
    CHECK_DEF=$def PLATFORM_DIR=$platform CHECK_LEFS="" \
      $timer scripts/checks/floorplan_check.tcl > "$out/floorplan.log" 2>&1
    verdict floorplan_macro_orientation $? "$out/floorplan.log"
else
    cannot_build floorplan_macro_orientation "no tile macro in N or FN"
fi

# ============================================================================
# Channel: tile 1 moved 4 um east
# ============================================================================
def=$out/cluster_channel_wide.def
python3 - build/irc_cluster/6_final.def "$def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(- u_tile1 irc_tile \+ FIXED \( )(-?\d+)( -?\d+ \))")
text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + 4000) + m.group(3), text, count=1)
sys.exit(0 if count == 1 and open(sys.argv[2], "w").write(text) else 1)
EOF
if [ $? -eq 0 ]; then
    CHECK_DEF=$def PLATFORM_DIR=$platform CHECK_LEFS=build/irc_tile/abstract/irc_tile.lef \
      $timer scripts/checks/floorplan_check.tcl > "$out/channel.log" 2>&1
    widest=$(awk '/^  tile_channel_/ { if ($3 > w) w = $3 } END { print w }' "$out/channel.log")
    if awk -v w="${widest:-0}" 'BEGIN { exit !(w > 12.0) }'; then
        echo "FAULT channel_width CAUGHT widest channel $widest um, limit 12.0"
    else
        echo "FAULT channel_width MISSED widest channel ${widest:-none}"
        missed=1
    fi
else
    cannot_build channel_width "no placement of u_tile1"
fi

# ============================================================================
# Aspect: the cluster drawn 20 um wider
# ============================================================================
def=$out/cluster_wide.def
python3 - build/irc_cluster/6_final.def "$def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", re.M)
text, count = pattern.subn(lambda m: "DIEAREA ( 0 0 ) ( %d %s ) ;" % (int(m.group(1)) + 20000, m.group(2)), text, count=1)
sys.exit(0 if count == 1 and open(sys.argv[2], "w").write(text) else 1)
EOF
if [ $? -eq 0 ]; then
    CHECK_DEF=$def PLATFORM_DIR=$platform CHECK_LEFS=build/irc_tile/abstract/irc_tile.lef \
      $timer scripts/checks/floorplan_check.tcl > "$out/aspect.log" 2>&1
    item_verdict aspect_ratio aspect_ratio "$out/aspect.log"
else
    cannot_build aspect_ratio "no DIEAREA in the cluster DEF"
fi

# ============================================================================
# Macro clock: one bank macro's clock buffer moved 150 um away
# ============================================================================
def=$out/tile_macro_clock_late.def
python3 - build/irc_tile/6_final.def "$def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
name = re.escape(r"u_bank\[0\].u_unit.g_macro\[0\].u_sram.u_macro_clkbuf")
pattern = re.compile(r"(- " + name + r" \S+ \+ \w+ \( )(-?\d+) (-?\d+)( \))")
text, count = pattern.subn(lambda m: "%s%d %s%s" % (m.group(1), int(m.group(2)) + 150000, m.group(3), m.group(4)), text, count=1)
sys.exit(0 if count == 1 and open(sys.argv[2], "w").write(text) else 1)
EOF
if [ $? -eq 0 ]; then
    CHECK_DEF=$def PLATFORM_DIR=$platform CHECK_LEVEL=irc_tile \
      $timer scripts/checks/clock_check.tcl > "$out/macro_clock.log" 2>&1
    item_verdict macro_clock_late macro_clock_late "$out/macro_clock.log"
else
    cannot_build macro_clock_late "no clock buffer of bank 0's low macro in the tile"
fi

# ============================================================================
# Clock: the first tile clock buffer of the fourth level or below, moved
# 150 um away from its sinks
# ============================================================================
def=$out/tile_clock_buffer_moved.def
python3 - build/irc_tile/6_final.def "$def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(- clkbuf_[4-9]_\d+_\S*clk \S+ \+ SOURCE TIMING \+ PLACED \( )(-?\d+) (-?\d+)( \))")
def moved(m):
    x = int(m.group(2))
    x = x - 150000 if x > 150000 else x + 150000
    return "%s%d %s%s" % (m.group(1), x, m.group(3), m.group(4))
text, count = pattern.subn(moved, text, count=1)
sys.exit(0 if count == 1 and open(sys.argv[2], "w").write(text) else 1)
EOF
if [ $? -eq 0 ]; then
    CHECK_DEF=$def PLATFORM_DIR=$platform CHECK_LEVEL=irc_tile \
      $timer scripts/checks/clock_check.tcl > "$out/clock.log" 2>&1
    verdict clock_skew $? "$out/clock.log"
else
    cannot_build clock_skew "no clock buffer of the fourth level or below in the tile"
fi

# ============================================================================
# Threshold mix: every RVT cell taken as SLVT
# ============================================================================
def=$out/tile_all_slvt.def
sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/irc_tile/6_final.def > "$def"
python3 scripts/checks/vt_check.py "$def" > "$out/vt.log" 2>&1
verdict vt_slvt_share $? "$out/vt.log"

# ============================================================================
# Withdrawn macro: one 128x64 instance named as the 256x64 macro
# ============================================================================
netlist=$out/tile_with_256x64.v
sed '0,/^ *fakeram7_128x64 /s//  fakeram_256x64 /' build/irc_tile/6_final.v > "$netlist"
scripts/check_no_256x64.sh "$netlist" > "$out/no_256x64.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    echo "CHECK no_256x64 FAIL 1 0" >> "$out/no_256x64.log"
fi
verdict no_256x64 $status "$out/no_256x64.log"

# ============================================================================
# Reset: the result valid register left out of reset
# ============================================================================
mkdir -p "$out/reset_override"
python3 - rtl/irc_res_out.sv "$out/reset_override/irc_res_out.sv" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(if \(!rst_n\) begin\n\s*)res_valid <= 1'b0;")
text, count = pattern.subn(r"\1res_valid <= res_valid;", text, count=1)
sys.exit(0 if count == 1 and open(sys.argv[2], "w").write(text) else 1)
EOF
if [ $? -eq 0 ]; then
    make --no-print-directory check-reset-x-cluster RESET_X_OVERRIDE="$out/reset_override" \
      CHECKS_DIR="$(pwd)/$out/checks" > "$out/reset_x.log" 2>&1
    verdict reset_x $? "$out/reset_x.log"
else
    cannot_build reset_x "no reset of res_valid in irc_res_out.sv"
fi

# ============================================================================
# Scan: one scan input of the tile tied low
# ============================================================================
netlist=$out/tile_chain_cut.v
python3 - build/irc_tile/6_final.v "$netlist" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(\.SI\()\s*[^()\s]+\s*(\))")
matches = list(pattern.finditer(text))
if len(matches) < 100:
    sys.exit(1)
cut = matches[len(matches) // 2]
text = text[:cut.start()] + ".SI(1'b0)" + text[cut.end():]
open(sys.argv[2], "w").write(text)
EOF
if [ $? -eq 0 ]; then
    make --no-print-directory check-scan-shift SCAN_NETLIST="$netlist" SCAN_TOP=irc_tile SCAN_NAME=fault_chain_cut \
      CHECKS_DIR="$(pwd)/$out/checks" > "$out/scan.log" 2>&1
    verdict scan_shift $? "$out/scan.log"
else
    cannot_build scan_shift "fewer than 100 scan inputs in the tile netlist"
fi

# ============================================================================
# Scan: one scan flop of the tile with its scan enable tied low
# ============================================================================
# The chain still traces, so only the shift simulation can see that this
# flop captures its data input instead of the chain.
netlist=$out/tile_scan_enable_cut.v
python3 - build/irc_tile/6_final.v "$netlist" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(\.SE\()\s*[^()\s]+\s*(\))")
matches = list(pattern.finditer(text))
if len(matches) < 100:
    sys.exit(1)
cut = matches[len(matches) // 3]
text = text[:cut.start()] + ".SE(1'b0)" + text[cut.end():]
open(sys.argv[2], "w").write(text)
EOF
if [ $? -eq 0 ]; then
    make --no-print-directory check-scan-shift SCAN_NETLIST="$netlist" SCAN_TOP=irc_tile SCAN_NAME=fault_enable_cut \
      CHECKS_DIR="$(pwd)/$out/checks" > "$out/scan_enable.log" 2>&1
    verdict scan_shift_enable $? "$out/scan_enable.log"
else
    cannot_build scan_shift_enable "fewer than 100 scan enables in the tile netlist"
fi

# ============================================================================
# Flat timing: the core clock at 700 ps
# ============================================================================
mkdir -p "$out/constraints"
cp constraints/*.sdc "$out/constraints/"
sed -i 's/create_clock -name clk -period 869.5 /create_clock -name clk -period 700 /' "$out/constraints/"*.sdc
if grep -q 'create_clock -name clk -period 700 ' "$out/constraints/irc_cluster_func.sdc"; then
    make --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=ss FLAT_DIR="$out/flat" \
      FLAT_CONSTRAINTS="$out/constraints" > "$out/flat.log" 2>&1
    verdict flat_timing $? "$out/flat.log"
else
    cannot_build flat_timing "no 869.5 ps clk in the cluster's func constraints"
fi

# ============================================================================
# Top drop: tile pins left whole, as the sign-off command reads them
# ============================================================================
make --no-print-directory checks-top-ir TOP_IR_SPLIT_UM=0 CHECKS_OUT="$out/top_ir" > "$out/top_ir.log" 2>&1
verdict top_ir $? "$out/top_ir.log"

if [ $missed -eq 0 ]; then
    echo "faults: every check failed on its bad input"
else
    echo "faults: a check passed on its bad input, or its input could not be made"
fi
exit $missed
