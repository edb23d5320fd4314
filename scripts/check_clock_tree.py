#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys

INSERTION_LIMIT_NS = 3.0
SKEW_LIMIT_NS = 0.6
SRAM_WRAPPER = re.compile(r"^(.*\.u_ram)\.")

# Lead of each SRAM over the registers of its wrapper at the slow corner, least and most, by master
SRAM_LEAD_NS = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": (0.30, None),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (0.25, 0.30),
}
# Transition at the SRAM clock pins at the slow corner, against release 1.0's figures, which the
# flow's settings keep. A pin slower than release 1.0's slowest fails; one slower than its own
# SRAM's figure in release 1.0 is listed.
SRAM_TRANSITION = re.compile(r"^\s*set\s+cts\(sram_transition\)\s+\{(.*?)\}", re.S | re.M)
# The cell that drives an SRAM's clock pins is a buffer at least as strong as release 1.0's.
SRAM_BUFFER_LEAST = 8
BUFFER = re.compile(r"^sg13g2_buf_(\d+)$")


def read_transitions(paths):
    """Each SRAM's clock pin transition from the last of the settings files that lists them."""
    transitions = None
    for path in paths:
        match = SRAM_TRANSITION.search(open(path).read())
        if not match:
            continue
        words = match.group(1).split()
        if not words or len(words) % 2:
            raise ValueError(f"{path}: cts(sram_transition) is not a list of SRAMs and transitions")
        transitions = {wrapper: float(value) for wrapper, value in zip(words[::2], words[1::2])}
    if transitions is None:
        raise ValueError(f"{', '.join(paths)}: no cts(sram_transition)")
    return transitions


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            key = (row["clock"], row["corner"])
            arrivals.setdefault(key, []).append({
                "kind": row["kind"],
                "pin": row["pin"],
                "cell": row["cell"],
                "early": float(row["early_ns"]),
                "late": float(row["late_ns"]),
                "slew": None if row["slew_ns"] == "-" else float(row["slew_ns"]),
                "driver": row["driver"],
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


def sram_leads(sinks):
    """Lead of each SRAM over its wrapper's registers, its master, the slowest transition at its pins
    and the masters that drive them."""
    offsets = sram_offsets(sinks)
    leads = {}
    for sink in sinks:
        match = SRAM_WRAPPER.match(sink["pin"])
        if sink["kind"] != "macro" or not match or match.group(1) not in offsets:
            continue
        wrapper = match.group(1)
        _, slew, drivers = leads.get(wrapper, (sink["cell"], 0.0, set()))
        if sink["slew"] is None:
            raise ValueError(f"no transition at {sink['pin']}")
        leads[wrapper] = (sink["cell"], max(slew, sink["slew"]), drivers | {sink["driver"]})
    return {wrapper: (cell, offsets[wrapper], slew, sorted(drivers))
            for wrapper, (cell, slew, drivers) in leads.items()}


def read_cells(path):
    with open(path) as source:
        return {row["master"]: int(row["cells"]) for row in csv.DictReader(source, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description="Holds the clock trees to the insertion and skew limits.")
    parser.add_argument("arrivals", help="table of clock arrivals at every sink and corner")
    parser.add_argument("--verbose", action="store_true", help="list every SRAM's offset")
    parser.add_argument("--cells", help="table of the clock tree's cells by master")
    parser.add_argument("--settings", action="append",
                        help="the flow's settings, then a level's own, with each SRAM's clock pin transition")
    arguments = parser.parse_args()

    settings = arguments.settings or ["flow/settings.tcl"]
    transitions = read_transitions(settings)

    arrivals = read_arrivals(arguments.arrivals)
    checks = 4 + 2 * len(arrivals)
    faults = []
    slower = []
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
        if corner == "slow" and clock == "clk":
            checks += 1
            leads = sram_leads(sinks)
            for wrapper, (cell, lead, slew, drivers) in sorted(leads.items()):
                print(f"    SRAM {wrapper:36} {cell:32} lead {lead:6.3f} ns, pin transition {slew:6.4f} ns, "
                      f"driven by {', '.join(drivers)}")
                checks += 1
                weak = [driver for driver in drivers
                        if not BUFFER.match(driver) or int(BUFFER.match(driver).group(1)) < SRAM_BUFFER_LEAST]
                if weak:
                    faults.append(f"{wrapper} at slow: SRAM clock pins driven by {', '.join(weak)}, "
                                  f"not a buffer of strength {SRAM_BUFFER_LEAST} or more")
                if cell not in SRAM_LEAD_NS:
                    faults.append(f"{wrapper}: no lead window for {cell}")
                    continue
                least, most = SRAM_LEAD_NS[cell]
                checks += 2
                if lead < least or (most is not None and lead > most):
                    window = f"at least {least}" if most is None else f"{least} to {most}"
                    faults.append(f"{wrapper} ({cell}) at slow: lead {lead:.3f} ns outside {window} ns")
                if wrapper not in transitions:
                    faults.append(f"{wrapper}: no release 1.0 clock pin transition in {', '.join(settings)}")
                    continue
                if slew > max(transitions.values()):
                    faults.append(f"{wrapper} at slow: SRAM clock pin transition {slew:.4f} ns over release 1.0's "
                                  f"slowest, {max(transitions.values()):.4f} ns")
                elif slew > transitions[wrapper]:
                    slower.append(f"{wrapper} at slow: SRAM clock pin transition {slew:.4f} ns, "
                                  f"{1000 * (slew - transitions[wrapper]):.1f} ps slower than in release 1.0")
            if not leads:
                faults.append("no SRAM leads at the slow corner")
        if insertion > INSERTION_LIMIT_NS:
            faults.append(f"{clock} at {corner}: insertion {insertion:.3f} ns over {INSERTION_LIMIT_NS} ns")
        if skew > SKEW_LIMIT_NS:
            faults.append(f"{clock} at {corner}: skew {skew:.3f} ns over {SKEW_LIMIT_NS} ns")
    if arguments.cells:
        cells = read_cells(arguments.cells)
        print("clock tree cells: " + ", ".join(f"{master} {count}" for master, count in sorted(cells.items()))
              + f", {sum(cells.values())} in all")
    for line in slower:
        print(f"SLOWER  {line}")
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"{checks - len(faults)} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
