#!/usr/bin/env python3
import argparse
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock network", "registers", "combinational", "SRAMs"]
TOLERANCE = 0.001

# Cell families of the kit's standard cell library
CLOCK_TREE_NAME = re.compile(r"^(ring_)?clk_")
CLOCK_TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dlhq|dlhrq?|dllrq?)_\d+$")
LOGIC = re.compile(r"^sg13g2_(a21oi?|a221oi|a22oi|and[234]|buf|dlygate4sd[123]|ebufn|einvn|inv|mux[24]|"
                   r"nand[234]b?|nor[234]b?|o21ai|or[234]|xnor2|xor2)_\d+$|^sg13g2_(sighold|tiehi|tielo)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_\d+$|^sg13g2_antennanp$")
SRAM = re.compile(r"^RM_IHPSG13_")


def classify(instance, cell):
    if CLOCK_GATE.match(cell):
        return "clock network"
    if CLOCK_TREE_NAME.match(instance):
        # A cell named like the tree that is not a buffer was put there by something else.
        return "clock network" if CLOCK_TREE_CELL.match(cell) else None
    if REGISTER.match(cell):
        return "registers"
    if LOGIC.match(cell) or PHYSICAL.match(cell):
        return "combinational"
    if SRAM.match(cell):
        return "SRAMs"
    return None


def read_table(path, faults):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            faults.append(f"{path}: header is {header}, not {COLUMNS}")
            return rows
        for number, line in enumerate(table, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(COLUMNS):
                faults.append(f"line {number}: {len(words)} columns, not {len(COLUMNS)}")
                continue
            row = dict(zip(COLUMNS, words))
            try:
                values = {part: float(row[part]) for part in PARTS}
            except ValueError:
                faults.append(f"line {number}: a power that is not a number in {line.strip()!r}")
                continue
            if not all(math.isfinite(value) for value in values.values()):
                faults.append(f"line {number}: a power that is not finite in {line.strip()!r}")
                continue
            row.update(values)
            row["line"] = number
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Splits the power of every instance into the clock network, "
                                     "registers, combinational logic and SRAMs.")
    parser.add_argument("table", help="per-instance power table of the sign-off power run")
    arguments = parser.parse_args()

    faults = []
    try:
        rows = read_table(arguments.table, faults)
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL  cannot read {arguments.table}: {error}")
        return 1
    if not rows and not faults:
        faults.append(f"{arguments.table}: no instances")

    sums = {name: dict.fromkeys(PARTS, 0.0) for name in CLASSES}
    counts = dict.fromkeys(CLASSES, 0)
    physical = {"cells": 0, "total_w": 0.0}
    for row in rows:
        name = classify(row["instance"], row["cell"])
        if name is None:
            faults.append(f"line {row['line']}: cannot class {row['instance']} ({row['cell']})")
            continue
        if PHYSICAL.match(row["cell"]):
            physical["cells"] += 1
            physical["total_w"] += row["total_w"]
        else:
            counts[name] += 1
        for part in PARTS:
            sums[name][part] += row[part]

    # SPLIT
    table_total = sum(row["total_w"] for row in rows)
    print(f"{'part':15} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7}")
    print(f"{'':15} {'':>7} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7}")
    for name in CLASSES:
        values = sums[name]
        share = 100.0 * values["total_w"] / table_total if table_total else float("nan")
        print(f"{name:15} {counts[name]:7d} " + " ".join(f"{1e3 * values[part]:10.3f}" for part in PARTS)
              + f" {share:7.1f}")
    split = {part: sum(sums[name][part] for name in CLASSES) for part in PARTS}
    print(f"{'sum':15} {sum(counts.values()):7d} " + " ".join(f"{1e3 * split[part]:10.3f}" for part in PARTS)
          + f" {100.0:7.1f}")
    print(f"table total {1e3 * table_total:.3f} mW over {len(rows)} rows, of which {physical['cells']} fill, "
          f"decap and antenna cells with {1e3 * physical['total_w']:.3f} mW are counted as combinational")

    # SUMS
    # The parts of the split must give the table's total, both by its total column and by the sum of
    # the internal, switching and leakage columns.
    parts_total = split["internal_w"] + split["switching_w"] + split["leakage_w"]
    for label, value in (("total column", split["total_w"]), ("internal, switching and leakage", parts_total)):
        if table_total <= 0 or abs(value - table_total) > TOLERANCE * table_total:
            faults.append(f"the split's {label} gives {1e3 * value:.4f} mW against the table's total of "
                          f"{1e3 * table_total:.4f} mW")

    for fault in faults:
        print(f"FAIL  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
