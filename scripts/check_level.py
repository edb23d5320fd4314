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
    if taps != arguments.taps:
        return [f"{arguments.design_file} selects {taps} taps, the level has {arguments.taps}"]
    return []


def check_netlist(arguments):
    text = open(arguments.summary).read()
    match = re.search(r"\bmacros (\d+)\b", text)
    if not match:
        raise ValueError(f"{arguments.summary}: no macro count")
    srams = int(match.group(1))
    if srams != arguments.srams:
        return [f"the netlist holds {srams} SRAMs, the level has {arguments.srams}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Holds a build to its level's tap count and SRAMs.")
    commands = parser.add_subparsers(dest="command", required=True)
    design = commands.add_parser("design", help="the design file's tap count against the level's")
    design.add_argument("--design-file", required=True)
    design.add_argument("--rtl", required=True, help="the top's RTL, with the default tap count")
    design.add_argument("--taps", type=int, required=True)
    design.add_argument("--level", default="")
    netlist = commands.add_parser("netlist", help="the synthesized netlist's SRAMs against the level's")
    netlist.add_argument("--summary", required=True, help="the synthesis summary")
    netlist.add_argument("--level", required=True)
    netlist.add_argument("--srams", type=int, required=True)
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
