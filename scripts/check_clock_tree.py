#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys

INSERTION_LIMIT_NS = 3.0
SKEW_LIMIT_NS = 0.6
SRAM_WRAPPER = re.compile(r"^(.*\.u_ram)\.")


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            key = (row["clock"], row["corner"])
            arrivals.setdefault(key, []).append({
                "kind": row["kind"],
                "pin": row["pin"],
                "early": float(row["early_ns"]),
                "late": float(row["late_ns"]),
            })
    return arrivals


def sram_offsets(sinks):
    """Mean arrival of each SRAM wrapper's registers less that of the SRAM's clock pins."""
    registers = {}
    macros = {}
    for sink in sinks:
        match = SRAM_WRAPPER.match(sink["pin"])
        if not match:
            continue
        middle = (sink["early"] + sink["late"]) / 2
        target = macros if sink["kind"] == "macro" else registers if sink["kind"] == "register" else None
        if target is not None:
            target.setdefault(match.group(1), []).append(middle)
    return {wrapper: statistics.mean(registers[wrapper]) - statistics.mean(times)
            for wrapper, times in macros.items() if wrapper in registers}


def main():
    parser = argparse.ArgumentParser(description="Holds the clock trees to the insertion and skew limits.")
    parser.add_argument("arrivals", help="table of clock arrivals at every sink and corner")
    parser.add_argument("--verbose", action="store_true", help="list every SRAM's offset")
    arguments = parser.parse_args()

    arrivals = read_arrivals(arguments.arrivals)
    checks = 4 + 2 * len(arrivals)
    faults = []
    for clock in ("clk", "ring_clk"):
        for corner in ("slow", "fast"):
            if (clock, corner) not in arrivals:
                faults.append(f"no arrivals of {clock} at the {corner} corner")
    print(f"{'clock':9} {'corner':6} {'sinks':>6} {'insertion':>9} {'skew':>6} {'registers':>9} {'SRAM offset':>15}")
    for (clock, corner), sinks in sorted(arrivals.items()):
        # Clock gates are nodes of the tree, not its sinks.
        sinks = [sink for sink in sinks if sink["kind"] != "gate"]
        middles = [(sink["early"] + sink["late"]) / 2 for sink in sinks]
        registers = [(sink["early"] + sink["late"]) / 2 for sink in sinks if sink["kind"] == "register"]
        insertion = max(sink["late"] for sink in sinks)
        skew = max(middles) - min(middles)
        register_skew = max(registers) - min(registers) if registers else 0.0
        offsets = sram_offsets(sinks)
        offset_text = f"{min(offsets.values()):.3f} to {max(offsets.values()):.3f}" if offsets else "-"
        print(f"{clock:9} {corner:6} {len(sinks):6d} {insertion:9.3f} {skew:6.3f} {register_skew:9.3f} {offset_text:>15}")
        if arguments.verbose:
            for wrapper, offset in sorted(offsets.items()):
                print(f"    {wrapper:40} {offset:6.3f}")
        if insertion > INSERTION_LIMIT_NS:
            faults.append(f"{clock} at {corner}: insertion {insertion:.3f} ns over {INSERTION_LIMIT_NS} ns")
        if skew > SKEW_LIMIT_NS:
            faults.append(f"{clock} at {corner}: skew {skew:.3f} ns over {SKEW_LIMIT_NS} ns")
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"{checks - len(faults)} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
