#!/usr/bin/env python3
import argparse
import json
import re
import sys


def drop_kind(layout, netlist, kind):
    """Every spare of one kind leaves the DEF and the netlist, with its pins on the tie nets."""
    pattern = rf"spare_\w+?_{re.escape(kind)}_\d+"
    layout, count = re.subn(rf"^\s+- {pattern} \S+ [^;]*;\n", "", layout, flags=re.M)
    if count == 0:
        sys.exit(f"break_base: no spare of kind {kind} in the DEF")
    layout = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - count} ;",
                    layout, count=1, flags=re.M)
    layout = re.sub(rf" \( {pattern} \S+ \)", "", layout)
    netlist, removed = re.subn(rf"^ \S+ {pattern} \([^;]*;\n", "", netlist, flags=re.M)
    if removed != count:
        sys.exit(f"break_base: {count} spares of kind {kind} in the DEF and {removed} in the netlist")
    return layout, netlist


def drop_cell(layout, netlist, name):
    """One spare leaves the DEF and the netlist, with its pins on the tie nets."""
    layout, count = re.subn(rf"^\s+- {re.escape(name)} \S+ [^;]*;\n", "", layout, flags=re.M)
    if count != 1:
        sys.exit(f"break_base: spare {name} is not in the DEF once")
    layout = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;",
                    layout, count=1, flags=re.M)
    layout = re.sub(rf" \( {re.escape(name)} \S+ \)", "", layout)
    netlist, count = re.subn(rf"^ \S+ {re.escape(name)} \([^;]*;\n", "", netlist, flags=re.M)
    if count != 1:
        sys.exit(f"break_base: spare {name} is not in the netlist once")
    return layout, netlist


def rename_net(layout, netlist, old, new):
    """A kept net takes another name in both views."""
    layout, count = re.subn(rf"^(\s+- ){re.escape(old)}( )", rf"\g<1>{new}\2", layout, flags=re.M)
    if count != 1:
        sys.exit(f"break_base: net {old} is not in the DEF once")
    netlist, count = re.subn(rf"\\{re.escape(old)} ", f"\\\\{new} ", netlist)
    if count == 0:
        sys.exit(f"break_base: net {old} is not in the netlist")
    return layout, netlist


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a routed base that the spare plan must refuse.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--drop-kind", help="spare kind to take out")
    parser.add_argument("--rename-net", nargs=2, metavar=("OLD", "NEW"), help="kept net to rename")
    parser.add_argument("--drop-used", nargs=2, metavar=("PLAN", "ROLE"),
                        help="plan.json and the role whose spare is taken out")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-netlist", required=True)
    arguments = parser.parse_args()

    layout = open(arguments.def_path).read()
    netlist = open(arguments.netlist).read()
    if arguments.drop_kind:
        layout, netlist = drop_kind(layout, netlist, arguments.drop_kind)
    if arguments.rename_net:
        layout, netlist = rename_net(layout, netlist, *arguments.rename_net)
    if arguments.drop_used:
        plan, role = arguments.drop_used
        layout, netlist = drop_cell(layout, netlist, json.load(open(plan))["roles"][role]["cell"])
    open(arguments.out_def, "w").write(layout)
    open(arguments.out_netlist, "w").write(netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
