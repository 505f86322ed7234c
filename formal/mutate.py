#!/usr/bin/env python3
# ============================================================================
# mutate.py : mutated unit copies for the equivalence miters
# ============================================================================
import argparse
import pathlib
import re
import sys

# Each change is an exact text match in the source, so a changed RTL line
# stops the run instead of silently proving something else. A mutant that
# changes several lines gives its matches and replacements as tuples.
LZC_PAIR = "group_zero[group] = group_zero[2*group+1] & group_zero[2*group];"
LZC_INPUT = "group_zero[bit_index]  = ~value[bit_index];"
NORM_MAX = "max_norm  <= (pair_q[1] > pair_q[0]) ? pair_q[1] : pair_q[0];"
HEAD_LAST = "assign resid_head_last = head_last[current_tile_q];"
LAST_BEAT = "beat_last                 = resid_head_last && (current_tile_q == 2'(TILES - 1));"
CYCLES_STEP = "cycles <= cycles + 32'd1;"
CYCLES_CLEAR = "end else if (op_accept) begin\n      cycles <= 32'd0;"
CYCLES_RESET = "if (!rst_n) begin\n      cycles <= 32'd0;\n    end else if (op_accept) begin"
CYCLES_READ = "INDEX_CYCLES:            read_value = cycles;"
CYCLES_BUSY = "end else if (busy) begin\n      cycles <= cycles + 32'd1;"
CYCLES_NODE = "((command_addr_q == REG_CYCLES) && !command_write_q);"
CYCLES_FULL = "assign cycles_full = &cycles;"
CYCLES_GATE = "end else if (busy && !cycles_full) begin"
HANDSHAKE_SET = "if (!handshake_rst_n || access) begin\n      ack_q <= 1'b1;"
HANDSHAKE_ACK = "assign ack = ack_q || !handshake_rst_n;"
NODE_RAISE = "core_register && ack_seen_q && !ack_sync;"
ID_REV2 = "ID_VALUE = 32'h4952_4302;"
ID_REV3 = "ID_VALUE = 32'h4952_4303;"

MUTANTS = {
    # Level-0 zero flag of value bits 59:58 with bit 59 taken as zero
    "lzc_pair59": ("irc_fma64_lzc.sv", LZC_PAIR,
                   "group_zero[group] = ((level == 0 && group == 29) ? 1'b1 : group_zero[2*group+1])"
                   " & group_zero[2*group];"),
    # Level-0 zero flag of value bits 41:40 inverted
    "lzc_pair40": ("irc_fma64_lzc.sv", LZC_PAIR,
                   "group_zero[group] = (level == 0 && group == 20) ?"
                   " ~(group_zero[2*group+1] & group_zero[2*group]) :"
                   " (group_zero[2*group+1] & group_zero[2*group]);"),
    # Input zero flag of value bit 116 stuck at 0
    "lzc_bit116": ("irc_fma64_lzc.sv", LZC_INPUT,
                   "group_zero[bit_index]  = (bit_index == 116) ? 1'b0 : ~value[bit_index];"),
    # Tile 3's done reaches the norm outside RESID (gating in the miter)
    "norm_done3": ("irc_norm.sv", None, None),
    # Bit 26 of the max-norm register stuck at 1
    "norm_bit26": ("irc_norm.sv", NORM_MAX,
                   "max_norm  <= ((pair_q[1] > pair_q[0]) ? pair_q[1] : pair_q[0]) | (63'(1) << 26);"),
    # RESID head last flag read from tile current_tile_q ^ 2
    "head_last_tile": ("irc_res_out.sv", HEAD_LAST,
                       "assign resid_head_last = head_last[current_tile_q ^ 2'b10];"),
    # RESID final beat marked on tile 2's last result
    "last_beat_tile2": ("irc_res_out.sv", LAST_BEAT,
                        "beat_last                 = resid_head_last && current_tile_q[1];"),
    # The CYCLES mutants take the patched RTL of the ECO level (--rtl).
    # CYCLES carry into bit 20 lost
    "cycles_carry20": ("irc_regs.sv", CYCLES_STEP,
                       "cycles <= {cycles[31:20], cycles[19:0] + 20'd1};"),
    # CYCLES stops at 0xFFFFFFFF instead of wrapping
    "cycles_saturate": ("irc_regs.sv", CYCLES_STEP,
                        "cycles <= (&cycles) ? cycles : cycles + 32'd1;"),
    # CYCLES kept on an accepted OP write
    "cycles_no_clear": ("irc_regs.sv", CYCLES_CLEAR,
                        "end else if (op_accept) begin\n      cycles <= cycles;"),
    # CYCLES kept through a core reset
    "cycles_no_reset": ("irc_regs.sv", CYCLES_RESET, "if (op_accept) begin"),
    # CYCLES counts idle cycles as well
    "cycles_free_run": ("irc_regs.sv", CYCLES_BUSY, "end else begin\n      cycles <= cycles + 32'd1;"),
    # CYCLES read returns bits 16:0 alone
    "cycles_read17": ("irc_regs.sv", CYCLES_READ,
                      "INDEX_CYCLES:            read_value = {15'd0, cycles[16:0]};"),
    # Ring node hands CYCLES writes to the core
    "cycles_node_write": ("irc_ring_node.sv", CYCLES_NODE, "(command_addr_q == REG_CYCLES);"),
    # Ring reset clears ack instead of setting it
    "handshake_ack_clear": ("irc_regs.sv", (HANDSHAKE_SET, HANDSHAKE_ACK),
                            ("if (!handshake_rst_n) begin\n      ack_q <= 1'b0;\n"
                             "    end else if (access) begin\n      ack_q <= 1'b1;",
                             "assign ack = ack_q;")),
    # Ring reset leaves ack to ack_q, which a slow clk sets late
    "handshake_ack_unforced": ("irc_regs.sv", HANDSHAKE_ACK, "assign ack = ack_q;"),
    # Node raises its first request after a reset without waiting for ack
    "node_no_wait": ("irc_ring_node.sv", NODE_RAISE, "core_register && !ack_sync;"),
    # ID left at revision 1
    "id_rev1": ("irc_pkg.sv", ID_REV2, "ID_VALUE = 32'h4952_4301;"),
    # The next mutants take the patched RTL of the fix level.
    # CYCLES wraps as in revision 2
    "cycles_wrapping": ("irc_regs.sv", CYCLES_GATE, "end else if (busy) begin"),
    # CYCLES stops at 0xFFFFFFFE
    "cycles_stop_fffe": ("irc_regs.sv", CYCLES_FULL, "assign cycles_full = &cycles[31:1];"),
    # CYCLES kept at 0xFFFFFFFF on an accepted OP write
    "cycles_clear_full": ("irc_regs.sv", CYCLES_CLEAR,
                          "end else if (op_accept && !cycles_full) begin\n      cycles <= 32'd0;"),
    # CYCLES counts idle cycles as well, up to all ones
    "cycles_free_run_full": ("irc_regs.sv", CYCLES_GATE, "end else if (!cycles_full) begin"),
    # ID left at revision 2
    "id_rev2": ("irc_pkg.sv", ID_REV3, "ID_VALUE = 32'h4952_4302;"),
}

# Unit modules and the modules that instantiate them
PARENTS = {
    "irc_fma64_lzc.sv": ["irc_fma64.sv"],
    "irc_norm.sv": [],
    "irc_res_out.sv": [],
    "irc_regs.sv": [],
    "irc_ring_node.sv": [],
    "irc_pkg.sv": [],
}

# Connection that the norm miter repeats from the top
CLUSTER_NORM_LINE = ".tile_done    (tile_rs_done & {TILES{resid_mode}}),"


def rename(text, own, names):
    if not re.search(r"^module %s\b" % own, text, re.M):
        sys.exit("mutate.py: module %s not found" % own)
    for name in names:
        text = re.sub(r"\b%s\b" % name, name + "_mutant", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    unit_file, original, replacement = MUTANTS[args.mutant]
    files = [unit_file] + PARENTS[unit_file]
    modules = [name[:-3] for name in files]

    unit = (rtl / unit_file).read_text()
    if original is not None:
        if isinstance(original, str):
            original, replacement = (original,), (replacement,)
        for old, new in zip(original, replacement):
            if unit.count(old) != 1:
                sys.exit("mutate.py: %s: expected one match of '%s'" % (unit_file, old))
            unit = unit.replace(old, new)
    # The package keeps its name, so the unchanged units import the copy.
    if unit_file == "irc_pkg.sv":
        if not re.search(r"^package irc_pkg\b", unit, re.M):
            sys.exit("mutate.py: package irc_pkg not found")
    else:
        unit = rename(unit, modules[0], modules)
    (out / ("mutant_" + unit_file)).write_text(unit)

    for parent in PARENTS[unit_file]:
        text = (rtl / parent).read_text()
        (out / ("mutant_" + parent)).write_text(rename(text, parent[:-3], modules))

    if unit_file == "irc_norm.sv" and CLUSTER_NORM_LINE not in (rtl / "irc_cluster.sv").read_text():
        sys.exit("mutate.py: irc_cluster.sv no longer connects the norm as the miter does")

    print("mutate.py: %s -> %s" % (args.mutant, ", ".join("mutant_" + name for name in files)))


if __name__ == "__main__":
    main()
