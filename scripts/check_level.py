#!/usr/bin/env python3
import argparse
import json
import re
import sys


def rtl_default(path):
    match = re.search(r"^\s*`define\s+SFB_TAPS\s+(\d+)", open(path).read(), re.M)
    if not match:
        raise ValueError(f"{path}: no default for SFB_TAPS")
    return int(match.group(1))


def check_design(arguments):
    design = json.load(open(arguments.design_file))
    defines = design.get("defines") or {}
    taps = int(defines["SFB_TAPS"]) if "SFB_TAPS" in defines else rtl_default(arguments.rtl)
    faults = []
    if taps != arguments.taps:
        faults.append(f"{arguments.design_file} selects {taps} taps, the level has {arguments.taps}")
    wanted = dict(item.split("=", 1) for item in arguments.define)
    given = {name: str(value) for name, value in defines.items() if name != "SFB_TAPS"}
    for name in sorted(set(wanted) | set(given)):
        if wanted.get(name) != given.get(name):
            faults.append(f"{arguments.design_file} sets {name} to {given.get(name)}, the level to {wanted.get(name)}")
    return faults


def check_netlist(arguments):
    text = open(arguments.summary).read()
    match = re.search(r"\bmacros (\d+)\b", text)
    if not match:
        raise ValueError(f"{arguments.summary}: no macro count")
    srams = int(match.group(1))
    if srams != arguments.srams:
        return [f"the netlist holds {srams} SRAMs, the level has {arguments.srams}"]
    if arguments.master:
        usage = open(arguments.summary.rsplit("/", 1)[0] + "/cell_usage.txt").read()
        counts = {name: int(count) for count, name in re.findall(r"^\s*(\d+)\s+[\d.]+\s+(RM_\w+)\s*$", usage, re.M)}
        if counts != {arguments.master: srams}:
            listed = ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "none"
            return [f"the netlist's SRAMs are {listed}, the level has {arguments.srams} {arguments.master}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Holds a build to its level's tap count and SRAMs.")
    commands = parser.add_subparsers(dest="command", required=True)
    design = commands.add_parser("design", help="the design file's tap count against the level's")
    design.add_argument("--design-file", required=True)
    design.add_argument("--rtl", required=True, help="the top's RTL, with the default tap count")
    design.add_argument("--taps", type=int, required=True)
    design.add_argument("--level", default="")
    design.add_argument("--define", action="append", default=[], help="the level's RTL option, NAME=VALUE")
    netlist = commands.add_parser("netlist", help="the synthesized netlist's SRAMs against the level's")
    netlist.add_argument("--summary", required=True, help="the synthesis summary")
    netlist.add_argument("--level", required=True)
    netlist.add_argument("--srams", type=int, required=True)
    netlist.add_argument("--master", default="", help="the one master of every SRAM, read from the cell usage")
    arguments = parser.parse_args()

    try:
        faults = check_design(arguments) if arguments.command == "design" else check_netlist(arguments)
    except (OSError, ValueError, KeyError) as error:
        faults = [f"cannot check: {error}"]
    level = arguments.level or arguments.design_file
    for fault in faults:
        print(f"LEVEL FAIL {level}: {fault}")
    if faults:
        sys.exit(1)
    print(f"LEVEL PASS {level}: {arguments.command}")


if __name__ == "__main__":
    main()
