#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def outline(lines):
    for line in lines:
        words = line.replace(";", " ").split()
        if len(words) == 4 and words[0] == "SIZE" and words[2] == "BY":
            return Decimal(words[1]), Decimal(words[3])
    sys.exit("no SIZE in the abstract")


def edge_axis(rectangles, width, height):
    """0 to move along x for a pin on the south or north edge, 1 along y for the west or east edge."""
    for x0, y0, x1, y1 in rectangles:
        if y0 == 0 or y1 == height:
            return 0
        if x0 == 0 or x1 == width:
            return 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Copies an abstract with one pin moved along its edge.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--distance", type=Decimal, required=True, help="um along the edge, east or north if positive")
    arguments = parser.parse_args()

    try:
        with open(arguments.source) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        sys.exit(f"cannot read the abstract: {error}")
    width, height = outline(lines)

    # RECTANGLES OF THE PIN
    inside = False
    found = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif inside and words[:2] == ["END", arguments.pin]:
            break
        elif inside and words and words[0] == "RECT":
            found[number] = [Decimal(word) for word in words[1:5]]
    if not found:
        sys.exit(f"no pin {arguments.pin} with rectangles in {arguments.source}")
    axis = edge_axis(found.values(), width, height)
    if axis is None:
        sys.exit(f"pin {arguments.pin} lies on no edge of the outline")

    # MOVE
    limit = width if axis == 0 else height
    for number, corners in found.items():
        corners[axis] += arguments.distance
        corners[axis + 2] += arguments.distance
        if corners[axis] < 0 or corners[axis + 2] > limit:
            sys.exit(f"pin {arguments.pin} moved by {arguments.distance} um leaves the outline")
        indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
        lines[number] = f"{indent}RECT  {' '.join(show(value) for value in corners)} ;"
    with open(arguments.target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"moved pin {arguments.pin} by {arguments.distance} um along {'x' if axis == 0 else 'y'} "
          f"in {len(found)} rectangles")


if __name__ == "__main__":
    main()
