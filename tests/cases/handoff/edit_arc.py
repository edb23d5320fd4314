#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a Liberty model with every value of one arc moved.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--add-ns", type=float, required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")
    pin = f'pin("{arguments.pin}")'
    inside_pin = inside_arc = False
    depth = arc_depth = 0
    edited = 0
    for number, line in enumerate(lines):
        if line.strip().startswith(pin):
            inside_pin = True
        if inside_pin and f"timing_type : {arguments.timing_type};" in line:
            inside_arc, arc_depth = True, depth
        if inside_arc and ("values(" in line or line.lstrip().startswith('"')):
            lines[number] = re.sub(r"-?\d+\.\d+(e-?\d+)?",
                                   lambda value: f"{float(value.group(0)) + arguments.add_ns:.5f}", line)
            edited += 1
        depth += line.count("{") - line.count("}")
        if inside_arc and depth < arc_depth:
            break
    if not edited:
        sys.exit(f"no {arguments.timing_type} arc at {arguments.pin} in {arguments.source}")
    with open(arguments.target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"moved {edited} lines of the {arguments.timing_type} arc at {arguments.pin} by {arguments.add_ns} ns")


if __name__ == "__main__":
    main()
