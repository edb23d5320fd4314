#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a routed DEF with a cell standing where the ECO plan puts its first port buffer.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed base DEF")
    parser.add_argument("--edits", required=True, help="the ECO plan's edits.tcl")
    parser.add_argument("--out", required=True, help="DEF to write")
    arguments = parser.parse_args()

    edits = open(arguments.edits).read()
    place = re.search(r"findInst \{(\S+)\}\]\n(?:.*\n)*?\$inst setLocation (\d+) (\d+)", edits)
    if not place:
        print(f"no port buffer move in {arguments.edits}")
        return 1
    buffer, x, y = place.groups()

    text = open(arguments.def_path).read()
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not header:
        print(f"no COMPONENTS section in {arguments.def_path}")
        return 1
    count = int(header.group(1)) + 1
    blocker = f"    - eco_blocker sg13g2_buf_1 + PLACED ( {x} {y} ) N ;\n"
    text = text[:header.start()] + f"COMPONENTS {count} ;\n" + blocker + text[header.end():]
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"eco_blocker placed at ({x}, {y}), where the plan puts {buffer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
