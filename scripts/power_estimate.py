#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import CLASSES, CLOCK_GATE, REGISTER, TOLERANCE, classify, read_table  # noqa: E402

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
VOLTAGE = 1.2
PERIODS_NS = {"clk": 8.333, "ring_clk": 40.0}
GOAL_MW = 50.0
NEW_TRANSITION_NS = 0.15
LEAF_CELL = "sg13g2_buf_2"
MIDDLE_CELL = "sg13g2_buf_8"
LEAF_BUFFERS = 540
MIDDLE_BUFFERS = 140
LEAF_FANOUT = 8
GATE = "sg13g2_slgcp_1"
WIDTH_BAR = 8
HOLD_BAR = 0.25
DAC_WIRE_MM = (21.7, 24.0)
DAC_PORTS = re.compile(r"^(out_data\[\d+\]|out_valid)$")

# Cells of the old tree that the new one keeps: trunk, H-tree, its balance and gate feeds, and the
# SRAM clock buffers with their delay cells. All other tree buffers belong to the leaf trees.
KEPT_TREE = re.compile(r"^(clk_trunk_\d+|clk_h\d+_\d+(_a_\d+|_b_\d+|_balance\d+|_gates_\d+)?|ring_clk_tap|clk_sram_.*)$")


class Fault(Exception):
    pass


# LIBERTY
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(tokens, index):
    items = []
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return items, index + 1
        if token == ";":
            index += 1
            continue
        index += 1
        if tokens[index] == ":":
            items.append((token, tokens[index + 1].strip('"'), None))
            index += 2
        elif tokens[index] == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 1:close] if word != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = parse_group(tokens, index + 1)
                items.append((token, arguments, body))
            else:
                items.append((token, arguments, None))
        else:
            raise Fault(f"Liberty: unexpected token {tokens[index]!r} after {token!r}")
    return items, index


def read_cells(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not match:
            raise Fault(f"Liberty: no cell {name} in {path}")
        tokens = tokenize(text[match.end():match.end() + 600000])
        body, _ = parse_group(tokens, 0)
        cells[name] = body
    return cells


def attributes(body):
    return {name: value for name, value, group in body if group is None and isinstance(value, str)}


def table(group):
    fields = {name: value for name, value, _ in group}
    axis1 = [float(x) for x in " ".join(fields.get("index_1", ["0"])).replace(",", " ").split()]
    axis2 = [float(x) for x in " ".join(fields.get("index_2", ["0"])).replace(",", " ").split()]
    rows = [[float(x) for x in row.replace(",", " ").split()] for row in fields["values"]]
    if len(rows) == 1 and len(axis1) > 1 and len(rows[0]) == len(axis1):
        rows = [[value] for value in rows[0]]
    return axis1, axis2, rows


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[position - 1], axis[position]
    return position - 1, position, (value - low) / (high - low)


def lookup(group, transition, load=0.0):
    axis1, axis2, rows = table(group)
    i0, i1, a = interpolate(axis1, transition)
    j0, j1, b = interpolate(axis2, load)
    top = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * b
    bottom = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * b
    return top + (bottom - top) * a


def pin(cell, name):
    for kind, arguments, body in cell:
        if kind == "pin" and arguments[0] == name:
            return body
    raise Fault(f"Liberty: no pin {name}")


def powers(pin_body, related=None):
    found = []
    for kind, _, body in pin_body:
        if kind == "internal_power":
            fields = attributes(body)
            if fields.get("related_pin") == related:
                groups = {name: group for name, _, group in body if group is not None}
                found.append((fields.get("when"), groups))
    return found


def cycle_energy(groups, transition, load=0.0):
    # One rise and one fall per clock cycle, in pJ
    return sum(lookup(groups[edge], transition, load) for edge in ("rise_power", "fall_power"))


def held_flop_energy(cells, transition):
    energies = []
    for when, groups in powers(pin(cells["sg13g2_sdfrbpq_1"], "CLK")):
        if when is None:
            continue
        terms = set(re.findall(r"!?\w+", when))
        if "RESET_B" in terms and "!SCE" in terms and ({"D", "Q"} <= terms or {"!D", "!Q"} <= terms):
            energies.append(cycle_energy(groups, transition))
    if len(energies) != 2:
        raise Fault(f"Liberty: {len(energies)} held-data clock pin tables of sg13g2_sdfrbpq_1, not 2")
    return sum(energies) / 2


def output_energy(cells, name, output, related, transition, load):
    found = [groups for when, groups in powers(pin(cells[name], output), related) if when is None]
    if not found:
        raise Fault(f"Liberty: no internal power of {name}/{output} from {related}")
    return cycle_energy(found[0], transition, load)


def output_transition(cells, name, output, transition, load):
    for kind, _, body in pin(cells[name], output):
        if kind == "timing":
            groups = {group_name: group for group_name, _, group in body if group is not None}
            if "rise_transition" in groups:
                return max(lookup(groups[edge], transition, load) for edge in ("rise_transition", "fall_transition"))
    raise Fault(f"Liberty: no transition table of {name}/{output}")


def capacitance(cells, name, pin_name):
    return float(attributes(pin(cells[name], pin_name))["capacitance"])


# NETLIST
def read_netlist(path):
    text = open(path).read()
    drivers = {}
    loads = defaultdict(list)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", text, flags=re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin_name, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\")
            if not net:
                continue
            if pin_name in ("X", "Y", "Q", "Q_N", "GCLK") or pin_name.endswith("DOUT"):
                drivers[name] = drivers.get(name, []) + [net]
            else:
                loads[net].append((name, pin_name))
    if not cells:
        raise Fault(f"no cells in {path}")
    return cells, drivers, loads


# HOLD SHARES
def read_shares(path):
    groups = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        need = ["group", "clock", "gated", "width", "edges", "held", "hold_share"]
        if any(column not in header for column in need):
            raise Fault(f"{path}: header {header} lacks one of {need}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise Fault(f"{path} line {number}: {len(words)} columns, not {len(header)}")
            row = dict(zip(header, words))
            try:
                row["width"] = int(row["width"])
                row["edges"] = int(row["edges"])
                row["held"] = int(row["held"])
                row["hold_share"] = float(row["hold_share"])
            except ValueError:
                raise Fault(f"{path} line {number}: a number that does not read in {line.strip()!r}")
            if row["clock"] not in PERIODS_NS or row["edges"] <= 0 or not 0 <= row["held"] <= row["edges"]:
                raise Fault(f"{path} line {number}: clock or edge counts out of range in {line.strip()!r}")
            groups[row["group"]] = row
    if not groups:
        raise Fault(f"{path}: no groups")
    return groups


def group_of(flop, groups):
    name = re.sub(r"\$.*$", "", flop)
    while name:
        if name in groups:
            return name
        if not name.endswith("]"):
            return None
        name = name[:name.rindex("[")]
    return None


# REPORT
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Release 1.1 power estimate from the release 1.0 power table, "
                                     "the register hold shares and the kit's typical Liberty.")
    parser.add_argument("--table", default="/var/cache/woad-sfb/r11/base10/signoff-full/power/instances.tsv")
    parser.add_argument("--netlist", help="routed netlist of the same run (default: layout/final.v beside it)")
    parser.add_argument("--shares", default="build/estimate/hold_shares.tsv")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--out", default="build/estimate/estimate.rst")
    arguments = parser.parse_args()
    netlist = arguments.netlist or os.path.join(os.path.dirname(os.path.dirname(arguments.table)), "layout", "final.v")

    try:
        return estimate(arguments, netlist)
    except Fault as fault:
        print(f"FAIL  {fault}")
        return 1
    except (OSError, UnicodeDecodeError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        return 1


def estimate(arguments, netlist):
    faults = []
    rows = read_table(arguments.table, faults)
    if faults:
        raise Fault("; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))
    if not rows:
        raise Fault(f"{arguments.table}: no instances")
    shares = read_shares(arguments.shares)
    cells, drivers, loads = read_netlist(netlist)
    library = read_cells(arguments.liberty, ["sg13g2_sdfrbpq_1", GATE, "sg13g2_buf_2", "sg13g2_buf_4",
                                             "sg13g2_buf_8", "sg13g2_buf_16"])
    frequency = {clock: 1e9 / period for clock, period in PERIODS_NS.items()}
    volts2 = VOLTAGE * VOLTAGE

    # BASE SPLIT
    base = {name: 0.0 for name in CLASSES}
    by_instance = {}
    for row in rows:
        part = classify(row["instance"], row["cell"])
        if part is None:
            raise Fault(f"line {row['line']}: cannot class {row['instance']} ({row['cell']})")
        base[part] += row["total_w"]
        by_instance[row["instance"]] = row
    total = sum(row["total_w"] for row in rows)
    if abs(sum(base.values()) - total) > TOLERANCE * total:
        raise Fault(f"the parts give {1e3 * sum(base.values()):.4f} mW against the table's {1e3 * total:.4f} mW")

    # FLOPS AND THEIR GROUPS
    flops = [row for row in rows if REGISTER.match(row["cell"])]
    flop_group = {}
    unmatched = []
    for row in flops:
        name = group_of(row["instance"], shares)
        if name is None:
            unmatched.append(row["instance"])
        flop_group[row["instance"]] = name
    if len(unmatched) > 0.02 * len(flops):
        raise Fault(f"{len(unmatched)} of {len(flops)} flip-flops match no register group, such as {unmatched[:3]}")
    bits_in_netlist = Counter(name for name in flop_group.values() if name)

    # OLD LEAF NETS
    clock_pin = capacitance(library, "sg13g2_sdfrbpq_1", "CLK")
    leaf_rows = []
    old_wire = []
    inner_loads = []
    for row in rows:
        if classify(row["instance"], row["cell"]) != "clock network" or CLOCK_GATE.match(row["cell"]):
            continue
        if row["instance"] not in drivers:
            raise Fault(f"clock cell {row['instance']} is not in the netlist {netlist}")
        net = drivers[row["instance"]][0]
        sinks = [name for name, _ in loads[net] if REGISTER.match(cells.get(name, ""))]
        if sinks:
            clock = "ring_clk" if row["instance"].startswith("ring_") else "clk"
            load = row["switching_w"] / (volts2 * frequency[clock]) * 1e12
            old_wire.append((load - clock_pin * len(sinks), len(sinks)))
            leaf_rows.append((row, load, len(sinks)))
        elif not KEPT_TREE.match(row["instance"]):
            clock = "ring_clk" if row["instance"].startswith("ring_") else "clk"
            inner_loads.append(row["switching_w"] / (volts2 * frequency[clock]) * 1e12)
    if not leaf_rows:
        raise Fault("no clock buffer of the old tree drives a flip-flop")
    wire_per_sink = sum(wire for wire, _ in old_wire) / sum(count for _, count in old_wire)
    old_leaf_load = sum(load for _, load, _ in leaf_rows) / len(leaf_rows)
    old_leaf_cells = Counter(row["cell"] for row, _, _ in leaf_rows)
    old_leaf_cell = old_leaf_cells.most_common(1)[0][0]
    old_transition = output_transition(library, old_leaf_cell, "X", 0.1, old_leaf_load)

    # LIBERTY FIGURES
    flop_old = held_flop_energy(library, old_transition)
    flop_new = held_flop_energy(library, NEW_TRANSITION_NS)
    gate_closed = cycle_energy([groups for when, groups in powers(pin(library[GATE], "CLK")) if when is None][0],
                               NEW_TRANSITION_NS)
    leaf_load = LEAF_FANOUT * (clock_pin + wire_per_sink)
    leaf_energy = output_energy(library, LEAF_CELL, "X", "A", NEW_TRANSITION_NS, leaf_load)
    leaf_transition = output_transition(library, LEAF_CELL, "X", NEW_TRANSITION_NS, leaf_load)
    gate_open = gate_closed + output_energy(library, GATE, "GCLK", "CLK", NEW_TRANSITION_NS, leaf_load)
    # The buffers above the leaves see the mean load of the old leaf trees' inner nets, whose wires
    # span a similar area.
    middle_load = sum(inner_loads) / len(inner_loads)
    middle_energy = output_energy(library, MIDDLE_CELL, "X", "A", NEW_TRANSITION_NS, middle_load)
    figures = [
        ("sg13g2_sdfrbpq_1 CLK pin, data held", f"{old_transition:.3f} ns (old)", "", f"{flop_old:.5f}"),
        ("sg13g2_sdfrbpq_1 CLK pin, data held", f"{NEW_TRANSITION_NS:.3f} ns (new)", "", f"{flop_new:.5f}"),
        ("sg13g2_slgcp_1 CLK pin, enable low", f"{NEW_TRANSITION_NS:.3f} ns", "", f"{gate_closed:.5f}"),
        ("sg13g2_slgcp_1 CLK pin and GCLK, enable high", f"{NEW_TRANSITION_NS:.3f} ns", f"{leaf_load:.4f} pF",
         f"{gate_open:.5f}"),
    ]
    for name in ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"):
        for load in (leaf_load, middle_load):
            figures.append((f"{name} A to X", f"{NEW_TRANSITION_NS:.3f} ns", f"{load:.4f} pF",
                            f"{output_energy(library, name, 'X', 'A', NEW_TRANSITION_NS, load):.5f}"))

    # CLOCK RATES OF THE FLOPS
    domain = {}
    rate = {}
    for row in flops:
        group = shares.get(flop_group[row["instance"]])
        domain[row["instance"]] = group["clock"] if group else "clk"
        rate[row["instance"]] = group["edges"] / max(g["edges"] for g in shares.values()
                                                     if g["clock"] == group["clock"]) if group else 1.0
    root_edges = {clock: max(g["edges"] for g in shares.values() if g["clock"] == clock) for clock in PERIODS_NS}

    # NEW TREE
    kept = sum(row["total_w"] for row in rows if classify(row["instance"], row["cell"]) == "clock network"
               and (KEPT_TREE.match(row["instance"]) or CLOCK_GATE.match(row["cell"])))
    replaced = base["clock network"] - kept
    leaf_per_flop = (leaf_energy + leaf_load * volts2) / LEAF_FANOUT
    middle_per_flop = (middle_energy + middle_load * volts2) * MIDDLE_BUFFERS / len(flops)
    new_leaf_trees = sum((leaf_per_flop + middle_per_flop) * 1e-12 * frequency[domain[name]] * rate[name]
                         for name in domain)
    tree_clock = kept + new_leaf_trees
    transition_delta = sum((flop_new - flop_old) * 1e-12 * frequency[domain[name]] * rate[name] for name in domain)
    tree_registers = base["registers"] + transition_delta

    # GATING
    gating = []
    below = []
    for name, group in shares.items():
        if group["gated"] != "no":
            continue
        share = group["hold_share"]
        over = group["width"] >= WIDTH_BAR and share >= HOLD_BAR
        near = ((group["width"] == WIDTH_BAR - 1 and share >= HOLD_BAR)
                or (group["width"] >= WIDTH_BAR and 0.20 <= share < HOLD_BAR))
        if not (over or near):
            continue
        bits = bits_in_netlist.get(name, 0)
        f = frequency[group["clock"]]
        flop_saving = bits * flop_new * share * f * 1e-12
        leaf_saving = bits * leaf_per_flop * share * f * 1e-12
        buffers = 0 if bits <= LEAF_FANOUT else math.ceil(bits / LEAF_FANOUT)
        gate_load = leaf_load if buffers == 0 else buffers * (capacitance(library, LEAF_CELL, "A") + wire_per_sink)
        gate_energy = (gate_closed + (1 - share) * output_energy(library, GATE, "GCLK", "CLK", NEW_TRANSITION_NS,
                                                                 gate_load))
        if buffers:
            gate_energy += (1 - share) * gate_load * volts2
        gate_power = gate_energy * f * 1e-12
        entry = {"name": name, "width": group["width"], "bits": bits, "share": share, "clock": group["clock"],
                 "saving": flop_saving + leaf_saving, "gate": gate_power, "buffers": buffers,
                 "net": flop_saving + leaf_saving - gate_power, "flop_saving": flop_saving, "leaf_saving": leaf_saving}
        (gating if over else below).append(entry)
    gating.sort(key=lambda entry: -entry["net"])
    below.sort(key=lambda entry: -entry["net"])
    taken = [entry for entry in gating if entry["net"] > 0]
    gated_clock = tree_clock - sum(entry["leaf_saving"] - entry["gate"] for entry in taken)
    gated_registers = tree_registers - sum(entry["flop_saving"] for entry in taken)

    # ECO REVISION
    dac = [by_instance[name] for name, outputs in drivers.items() if any(DAC_PORTS.match(net) for net in outputs)]
    if len(dac) != 33:
        raise Fault(f"{len(dac)} cells drive the DAC bus ports, not 33")
    feeding = {name for row in dac for net, sinks in loads.items() if (row["instance"], "A") in sinks
               for name, outputs in drivers.items() if net in outputs}
    dac_switching = sum(row["switching_w"] for row in dac) + sum(by_instance[name]["switching_w"] for name in feeding)
    eco_extra = dac_switching * (DAC_WIRE_MM[1] / DAC_WIRE_MM[0] - 1)

    # TABLES
    parts = {
        "release 1.0": dict(base),
        "new tree": {**base, "clock network": tree_clock, "registers": tree_registers},
        "new tree and gating": {**base, "clock network": gated_clock, "registers": gated_registers},
    }
    parts["ECO revision"] = {**parts["new tree and gating"],
                             "combinational": parts["new tree and gating"]["combinational"] + eco_extra}
    for label, values in parts.items():
        if any(not math.isfinite(value) or value < 0 for value in values.values()):
            raise Fault(f"the {label} estimate has a part that is negative or not finite")
    columns = list(parts)
    estimate_rows = [[name] + [f"{1e3 * parts[label][name]:.2f}" for label in columns] for name in CLASSES]
    totals = {label: sum(values.values()) for label, values in parts.items()}
    estimate_rows.append(["total"] + [f"{1e3 * totals[label]:.2f}" for label in columns])
    estimate_rows.append(["below 50 mW"] + [f"{GOAL_MW - 1e3 * totals[label]:.2f}" for label in columns])

    def gating_rows(entries):
        return [[entry["name"], entry["width"], entry["bits"], entry["clock"], f"{100 * entry['share']:.1f}",
                 f"{1e6 * entry['saving']:.1f}", entry["buffers"], f"{1e6 * entry['gate']:.1f}",
                 f"{1e6 * entry['net']:.1f}"] for entry in entries]

    gating_header = ["group", "width", "flops", "clock", "hold %", "saving uW", "buffers", "gate uW", "net uW"]
    modules = defaultdict(lambda: [0, 0])
    for entry in gating:
        module = entry["name"].split(".")[0]
        modules[module][0] += 1
        modules[module][1] += entry["width"]
    text = "\n".join([
        list_table("Estimate by part (mW, typical corner, workload)", ["part"] + columns, estimate_rows),
        list_table("Gating of ungated groups of 8 bits or more that hold in at least 25% of their clock's edges",
                   gating_header, gating_rows(gating)),
        list_table("Groups just under the bars (7 bits, or 20% to 25% hold)", gating_header, gating_rows(below)),
        list_table("Groups and bits over the bars by module", ["module", "groups", "bits"],
                   [[module, count, bits] for module, (count, bits) in sorted(modules.items())]),
        list_table("Figures from the typical Liberty (pJ per clock cycle, a rise and a fall)",
                   ["cell and condition", "input transition", "load", "energy pJ"], [list(f) for f in figures]),
        list_table("Tree figures", ["figure", "value"], [
            ["old leaf buffers (most common cell)", f"{len(leaf_rows)} ({old_leaf_cell})"],
            ["old leaf load, mean", f"{old_leaf_load:.4f} pF"],
            ["wire per flip-flop on the old leaf nets", f"{wire_per_sink:.4f} pF"],
            ["old transition at the flip-flops", f"{old_transition:.3f} ns"],
            [f"{LEAF_CELL} transition at a leaf of {LEAF_FANOUT}", f"{leaf_transition:.3f} ns"],
            ["old tree cells kept", f"{1e3 * kept:.2f} mW"],
            ["old leaf trees replaced", f"{1e3 * replaced:.2f} mW"],
            [f"new leaf trees ({LEAF_BUFFERS} {LEAF_CELL}, {MIDDLE_BUFFERS} {MIDDLE_CELL})",
             f"{1e3 * new_leaf_trees:.2f} mW"],
            ["flip-flop clock pins, new minus old transition", f"{1e3 * transition_delta:.3f} mW"],
            ["DAC bus port buffers and their drivers, switching", f"{1e3 * dac_switching:.3f} mW"],
            ["ECO revision extra", f"{1e3 * eco_extra:.3f} mW"],
            ["flip-flops without a group", f"{len(unmatched)}"],
        ]),
    ])
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)

    # SUMMARY
    print(f"{'part':15}" + "".join(f"{label:>22}" for label in columns))
    for row in estimate_rows:
        print(f"{row[0]:15}" + "".join(f"{cell:>22}" for cell in row[1:]))
    print(f"{len(gating)} groups over the bars, {sum(entry['width'] for entry in gating)} bits; "
          f"{len(taken)} gated with a net saving of {1e3 * sum(entry['net'] for entry in taken):.3f} mW")
    print(f"tables {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
