#!/usr/bin/env python3
import argparse
import re
import sys

RESIZED = "u_coarse.coarse_data[0]$_DFF_P_"
RECONNECTED = "u_coarse.coarse_data[10]$_DFF_P_"
REMOVED_GATE = "u_engine.g_pair[0].u_operand_gate.u_cell"
ADDED_LATCH = "eco_spare_latch"
MOVED_CELLS = 1500


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def replace_once(pattern, replacement, text, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"break_eco: {what} not found")
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of the ECO layout with sequential changes and too many moves.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-netlist", required=True)
    arguments = parser.parse_args()

    # DEF
    # The flow's repair may have sized the flop up, so it is set to another size than it has.
    layout = open(arguments.def_path).read()
    placed = re.search(rf"^\s+- {re.escape(def_name(RESIZED))} (sg13g2_sdfrbpq_\d+) ", layout, flags=re.M)
    if placed is None:
        sys.exit(f"break_eco: {RESIZED} not found")
    size = placed.group(1)
    new_size = "sg13g2_sdfrbpq_2" if size == "sg13g2_sdfrbpq_1" else "sg13g2_sdfrbpq_1"
    layout = replace_once(rf"^(\s+- {re.escape(def_name(RESIZED))} ){size} ", rf"\g<1>{new_size} ", layout, RESIZED)
    layout = replace_once(rf"^\s+- {re.escape(def_name(REMOVED_GATE))} sg13g2_slgcp_1 [^;]*;\n",
                          f"    - {ADDED_LATCH} sg13g2_dllrq_1 + PLACED ( 1807200 1077300 ) N ;\n", layout, REMOVED_GATE)
    moved = 0

    def shift(match):
        nonlocal moved
        if moved >= MOVED_CELLS or not re.match(r"sg13g2_(nand|nor|inv|xor|xnor|a2|o2)", match.group(2)):
            return match.group(0)
        moved += 1
        return f"{match.group(1)}{match.group(2)} + PLACED ( {int(match.group(3)) + 480} {match.group(4)} )"

    layout = re.sub(r"^(\s+- \S+ )(\S+) \+ PLACED \( (\d+) (\d+) \)", shift, layout, flags=re.M)
    if moved != MOVED_CELLS:
        sys.exit(f"break_eco: only {moved} cells to move")
    open(arguments.out_def, "w").write(layout)

    # NETLIST
    netlist = open(arguments.netlist).read()
    netlist = replace_once(rf"^ {size} ({re.escape(chr(92) + RESIZED)} )", rf" {new_size} \1", netlist, RESIZED)
    netlist = replace_once(rf"^ sg13g2_slgcp_1 {re.escape(chr(92) + REMOVED_GATE)} [^;]*;",
                           f" sg13g2_dllrq_1 {ADDED_LATCH} (.D(net1411), .GATE_N(clk), .RESET_B(rst_n), .Q());",
                           netlist, REMOVED_GATE)
    netlist = replace_once(rf"^( sg13g2_sdfrbpq_\d+ {re.escape(chr(92) + RECONNECTED)} [^;]*?\.D\()[^)]*\)",
                           r"\1net1411)", netlist, RECONNECTED)
    open(arguments.out_netlist, "w").write(netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
