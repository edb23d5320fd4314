#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

DELAY_MASTERS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
CLASSES = ["SRAM inputs", "modulator ports", "other ports", "scan paths", "register to register", "other"]
SRAM_MASTER = re.compile(r"^RM_IHPSG13_2P_")
MODULATOR_PORT = re.compile(r"^in_")
REPEATER_FUNCTION = re.compile(r"^\(?\s*(!?)\s*(\w+)\s*\)?\s*('?)$")
STANDARD_CELLS = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LEFS = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
PASSING = {"delay", "repeater", "assign"}

HELP = """Counts the delay cells of a routed netlist by the class of path that each serves.

A delay cell's chain runs forward from its output through buffers, inverters, further delay cells and
assigns, and backward from its input through the same, so that a run of delay cells and buffers is one
chain and each of its delay cells is counted in the chain's class. Forward, the chain ends at a
flip-flop pin, an SRAM pin, a clock gate pin, a top-level output port or the input of any other logic
gate. At a logic gate the chain's ends are the first flip-flop, SRAM, clock gate or port pins of the
gate's output cone, found through all combinational cells. Backward, the chain starts at a flip-flop
output, a top-level input port, an SRAM output, a tie cell or the output of a logic gate, whose input
cone is followed back in the same way to its flip-flops, ports, SRAMs and tie cells. A chain that fans
out has all the ends of its branches.

Each cell goes to the first class in this order whose rule its chain meets.
  SRAM inputs           some end is an SRAM input pin
  modulator ports       every start is an input port in_* and every end a flip-flop pin
  other ports           every start is an input port, or some end is an output port
  scan paths            some end is a flip-flop's scan data input (SCD)
  register to register  every start is a flip-flop and every end a flip-flop's data input (D)
  other                 anything else, named by its starts and ends
A chain whose ends are shared, such as a register that feeds an SRAM's data input and the next
register's scan input, counts in the first class and the list below the table names what else it
feeds.

The run fails on a statement it cannot parse, a master or pin that neither the Liberty nor the LEF
files give, a chain with a net that has no driver or no load, a chain that loops, a chain without
starts or ends, and a netlist without delay cells."""


class Fault(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;', re.S)


def read_liberty(path):
    masters = {}
    stack = []
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(open(path).read()):
        group, argument, close, attribute, value = match.groups()
        if group:
            stack.append(group)
            name = argument.strip().strip('"')
            if group == "cell" and len(stack) == 2:
                cell = masters[name] = {"pins": {}, "functions": {}, "sequential": False, "clock_gate": False}
            elif group == "pin" and len(stack) == 3 and cell is not None:
                pin = name
                cell["pins"][pin] = None
            elif group in ("ff", "latch", "statetable") and len(stack) == 3 and cell is not None:
                cell["sequential"] = True
        elif close:
            if not stack:
                raise Fault(f"{path}: a closing brace without a group")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group == "pin" and len(stack) == 2:
                pin = None
        elif attribute and cell is not None:
            value = value.strip().strip('"')
            if len(stack) == 3 and stack[-1] == "pin" and pin is not None:
                if attribute == "direction":
                    cell["pins"][pin] = value
                elif attribute == "function":
                    cell["functions"][pin] = value
            elif len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
    if stack:
        raise Fault(f"{path}: {len(stack)} groups left open")
    for name, cell in masters.items():
        cell["kind"] = kind_of(name, cell)
    return masters


def kind_of(name, cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["clock_gate"]:
        return "clock gate"
    if cell["sequential"]:
        return "flip-flop"
    if not inputs and outputs and all(cell["functions"].get(pin) in ("0", "1") for pin in outputs):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        match = REPEATER_FUNCTION.match(cell["functions"].get(outputs[0], ""))
        if match and match.group(2) == inputs[0]:
            return "delay" if name in DELAY_MASTERS else "repeater"
    return "logic"


# LEF
def read_lef(path, masters):
    macro = pin = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = masters[words[1]] = {"pins": {}, "functions": {}, "kind": "macro"}
        elif macro is None:
            continue
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            macro["pins"][pin] = None
        elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
            macro["pins"][pin] = words[1].lower()
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                macro = None


# NETLIST
NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][\w]+|\d+)|([()\[\]{},;.:=])",
                           re.S)


def tokens_of(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            raise Fault(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = next((group for group in match.groups() if group is not None), None)
        if word is not None:
            tokens.append((word[1:] if word.startswith("\\") else word, line, match.lastindex))
        line += text.count("\n", position, match.end())
        position = match.end()
    return tokens


def statements_of(tokens):
    statement = []
    for token in tokens:
        if not statement and token[0] == "endmodule":
            yield [token]
            continue
        statement.append(token)
        if token[0] == ";" and token[2] == 4:
            yield statement
            statement = []
    if statement:
        yield statement


class Reader:
    def __init__(self, statement):
        self.words = [token[0] if token[2] == 4 else (token[0], token[2]) for token in statement]
        self.index = 0

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise ValueError(f"expected {expected or 'more'}, found {word}")
        self.index += 1
        return word

    def name(self):
        word = self.take()
        if not isinstance(word, tuple) or word[1] not in (1, 2):
            raise ValueError(f"expected a name, found {word}")
        return word[0]

    def number(self):
        word = self.take()
        if not isinstance(word, tuple) or word[1] != 3 or not word[0].isdigit():
            raise ValueError(f"expected a number, found {word}")
        return int(word[0])

    def done(self):
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()}")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}

    def bits(self, name):
        if name in self.buses:
            first, last = self.buses[name]
            step = 1 if last >= first else -1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]


def net_reference(reader, netlist):
    if isinstance(reader.peek(), tuple) and reader.peek()[1] == 3:
        return [reader.take()[0]]
    name = reader.name()
    if reader.peek() == "[":
        reader.take("[")
        bit = reader.number()
        reader.take("]")
        return [f"{name}[{bit}]"]
    return netlist.bits(name)


def expression(reader, netlist):
    if reader.peek() == ")":
        return []
    if reader.peek() == "{":
        reader.take("{")
        nets = net_reference(reader, netlist)
        while reader.peek() == ",":
            reader.take(",")
            nets += net_reference(reader, netlist)
        reader.take("}")
        return nets
    return net_reference(reader, netlist)


def read_netlist(path, faults):
    netlist = Netlist()
    assigns = 0
    for statement in statements_of(tokens_of(open(path).read())):
        line = statement[0][1]
        reader = Reader(statement)
        try:
            head = reader.peek()
            if head == ("endmodule", 2):
                reader.take()
            elif head == ("module", 2):
                reader.take()
                netlist.module = reader.name()
                reader.take("(")
                reader.name()
                while reader.peek() == ",":
                    reader.take(",")
                    reader.name()
                reader.take(")")
                reader.take(";")
            elif head in (("input", 2), ("output", 2), ("inout", 2), ("wire", 2)):
                kind = reader.take()[0]
                bus = None
                if reader.peek() == "[":
                    reader.take("[")
                    first = reader.number()
                    reader.take(":")
                    bus = (first, reader.number())
                    reader.take("]")
                names = [reader.name()]
                while reader.peek() == ",":
                    reader.take(",")
                    names.append(reader.name())
                reader.take(";")
                for name in names:
                    if bus:
                        netlist.buses[name] = bus
                    if kind != "wire":
                        for bit in netlist.bits(name):
                            netlist.ports[bit] = kind
            elif head == ("assign", 2):
                reader.take()
                target = net_reference(reader, netlist)
                reader.take("=")
                source = net_reference(reader, netlist)
                reader.take(";")
                if len(target) != len(source):
                    raise ValueError(f"assign of {len(source)} bits to {len(target)}")
                for target_bit, source_bit in zip(target, source):
                    assigns += 1
                    netlist.instances[f"assign {target_bit}"] = ("assign", {"A": [source_bit], "X": [target_bit]}, line)
            else:
                master = reader.name()
                instance = reader.name()
                reader.take("(")
                connections = {}
                while reader.peek() == ".":
                    reader.take(".")
                    pin = reader.name()
                    if pin in connections:
                        raise ValueError(f"pin {pin} connected twice")
                    reader.take("(")
                    connections[pin] = expression(reader, netlist)
                    reader.take(")")
                    if reader.peek() != ",":
                        break
                    reader.take(",")
                reader.take(")")
                reader.take(";")
                if instance in netlist.instances:
                    raise ValueError(f"second instance named {instance}")
                netlist.instances[instance] = (master, connections, line)
            reader.done()
        except ValueError as error:
            text = " ".join(str(word[0] if isinstance(word, tuple) else word) for word in reader.words[:8])
            faults.append(f"line {line}: cannot parse statement '{text} ...': {error}")
    return netlist


# CONNECTIVITY
ASSIGN = {"pins": {"A": "input", "X": "output"}, "kind": "assign"}


def bus_pins(pin, width, master):
    if width == 1 and pin in master["pins"]:
        return [pin]
    indices = sorted((int(match.group(1)) for name in master["pins"]
                      for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if match), reverse=True)
    if len(indices) != width:
        return None
    return [f"{pin}[{index}]" for index in indices]


def connect(netlist, masters, faults):
    drivers = {}
    loads = defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for instance, (master_name, connections, line) in netlist.instances.items():
        master = ASSIGN if master_name == "assign" else masters.get(master_name)
        if master is None:
            faults.append(f"line {line}: {instance} is of master {master_name}, which no Liberty or LEF file gives")
            continue
        for pin, nets in connections.items():
            if not nets:
                continue
            pins = bus_pins(pin, len(nets), master)
            if pins is None:
                width = "" if len(nets) == 1 else f" of {len(nets)} bits"
                faults.append(f"line {line}: {instance} connects pin {pin}{width}, which {master_name} does not have")
                continue
            for bit_pin, net in zip(pins, nets):
                direction = master["pins"][bit_pin]
                if direction == "input":
                    loads[net].append((instance, bit_pin))
                elif direction == "output":
                    if net in drivers:
                        faults.append(f"line {line}: net {net} has a second driver {instance}/{bit_pin}")
                    drivers[net] = (instance, bit_pin)
                elif direction != "inout":
                    faults.append(f"line {line}: no direction for pin {bit_pin} of {master_name}")
    return drivers, loads


# TRACING
class Tracer:
    def __init__(self, netlist, masters, drivers, loads):
        self.netlist = netlist
        self.masters = masters
        self.drivers = drivers
        self.loads = loads

    def master(self, instance):
        name = self.netlist.instances[instance][0]
        if name == "assign":
            return ASSIGN
        if name not in self.masters:
            raise Fault(f"{instance} in its chain is of the unknown master {name}")
        return self.masters[name]

    def kind(self, instance):
        return self.master(instance)["kind"]

    def pins(self, instance, direction):
        master = self.master(instance)
        connections = self.netlist.instances[instance][1]
        nets = []
        for pin, connected in connections.items():
            pins = bus_pins(pin, len(connected), master) or []
            nets += [net for bit_pin, net in zip(pins, connected) if master["pins"].get(bit_pin) == direction]
        return nets

    def end_of_load(self, instance, pin):
        if instance == "port":
            return ("output port", pin)
        kind = self.kind(instance)
        master = self.netlist.instances[instance][0]
        if kind == "flip-flop":
            return ("flip-flop", pin)
        if kind == "macro":
            return ("SRAM" if SRAM_MASTER.match(master) else "macro", re.sub(r"\[\d+\]$", "", pin))
        if kind == "clock gate":
            return ("clock gate", pin)
        return None

    def start_of_driver(self, instance, pin):
        if instance == "port":
            return ("input port", pin)
        kind = self.kind(instance)
        if kind == "flip-flop":
            return ("flip-flop", pin)
        if kind == "macro":
            return ("SRAM output" if SRAM_MASTER.match(self.netlist.instances[instance][0]) else "macro output",
                    re.sub(r"\[\d+\]$", "", pin))
        if kind == "clock gate":
            return ("clock gate", pin)
        if kind == "tie":
            return ("tie", self.netlist.instances[instance][0])
        return None

    def forward(self, cell):
        chain = [cell]
        direct = set()
        gates = []
        nets = self.pins(cell, "output")
        seen = set(nets)
        while nets:
            net = nets.pop()
            if not self.loads.get(net):
                raise Fault(f"net {net} of its chain has no load")
            for instance, pin in self.loads[net]:
                end = self.end_of_load(instance, pin)
                if end:
                    direct.add(end)
                elif self.kind(instance) in PASSING:
                    chain.append(instance)
                    for output in self.pins(instance, "output"):
                        if output in seen:
                            raise Fault(f"its chain loops through {instance}")
                        seen.add(output)
                        nets.append(output)
                else:
                    direct.add(("logic", self.netlist.instances[instance][0]))
                    gates.append(instance)
        return chain, direct, self.cone(gates, forward=True)

    def backward(self, cell):
        chain = []
        instance = cell
        while True:
            inputs = self.pins(instance, "input")
            if len(inputs) != 1:
                raise Fault(f"{instance} in its chain has {len(inputs)} connected inputs")
            net = inputs[0]
            if net not in self.drivers:
                raise Fault(f"net {net} of its chain has no driver")
            driver, pin = self.drivers[net]
            start = self.start_of_driver(driver, pin)
            if start:
                return chain, start, set()
            if self.kind(driver) in PASSING:
                if driver in chain or driver == cell:
                    raise Fault(f"its chain loops through {driver}")
                chain.append(driver)
                instance = driver
                continue
            return chain, ("logic", self.netlist.instances[driver][0]), self.cone([driver], forward=False)

    def cone(self, gates, forward):
        ends = set()
        seen = set(gates)
        work = list(gates)
        while work:
            instance = work.pop()
            for net in self.pins(instance, "output" if forward else "input"):
                if forward:
                    neighbours = self.loads.get(net, [])
                else:
                    neighbours = [self.drivers[net]] if net in self.drivers else []
                if not neighbours:
                    raise Fault(f"net {net} in the logic {'after' if forward else 'before'} its chain has no "
                                f"{'load' if forward else 'driver'}")
                for other, pin in neighbours:
                    end = self.end_of_load(other, pin) if forward else self.start_of_driver(other, pin)
                    if end:
                        ends.add(end)
                    elif other not in seen:
                        seen.add(other)
                        work.append(other)
        return ends


# CLASSES
def bus_names(names):
    return ", ".join(dict.fromkeys(re.sub(r"\[\d+\]$", "[*]", name) for name in sorted(names)))


def end_names(ends):
    named = ("flip-flop", "SRAM", "output port", "clock gate")
    return ", ".join(sorted({f"{end[0]} {bus_names([end[1]])}" if end[0] in named else end[0] for end in ends}))


def describe(starts, ports):
    kinds = sorted({point[0] for point in starts if point[0] != "input port"})
    if ports:
        kinds.append(bus_names(ports))
    return "from " + ", ".join(kinds)


def class_of(start, start_cone, direct, cone):
    ends = {end for end in direct if end[0] != "logic"} | cone
    starts = start_cone if start[0] == "logic" else {start}
    via = " through logic" if start[0] == "logic" or cone else ""
    if not ends or not starts:
        return None, "no ends" if not ends else "no starts"
    sram = {end for end in ends if end[0] == "SRAM"}
    if sram:
        shared = ends - sram
        also = f", also {end_names(shared)}" if shared else ""
        return "SRAM inputs", f"{bus_names(end[1] for end in sram)}{also}{via}"
    in_ports = {point[1] for point in starts if point[0] == "input port"}
    out_ports = {end[1] for end in ends if end[0] == "output port"}
    if in_ports and in_ports == {point[1] for point in starts} and all(MODULATOR_PORT.match(port) for port in in_ports) \
            and all(end[0] == "flip-flop" for end in ends):
        return "modulator ports", f"{bus_names(in_ports)} to {end_names(ends)}{via}"
    if (in_ports and in_ports == {point[1] for point in starts}) or out_ports:
        return "other ports", f"{describe(starts, in_ports)} to {end_names(ends)}{via}"
    if ("flip-flop", "SCD") in ends:
        shared = ends - {("flip-flop", "SCD")}
        also = f", also {end_names(shared)}" if shared else ""
        return "scan paths", f"{describe(starts, in_ports)} to flip-flop SCD{also}{via}"
    if all(end == ("flip-flop", "D") for end in ends) and all(point[0] == "flip-flop" for point in starts):
        return "register to register", f"from flip-flop to flip-flop D{via}"
    return "other", f"{describe(starts, in_ports)} to {end_names(ends)}{via}"


# REPORT
def print_table(counts, details, origins):
    width = max(len(name) for name in CLASSES + ["total"])
    print(f"{'class':{width}} " + " ".join(f"{master:>21}" for master in DELAY_MASTERS) + f" {'total':>7}")
    totals = Counter()
    for name in CLASSES:
        row = counts[name]
        totals.update(row)
        print(f"{name:{width}} " + " ".join(f"{row[master]:21d}" for master in DELAY_MASTERS)
              + f" {sum(row.values()):7d}")
    print(f"{'total':{width}} " + " ".join(f"{totals[master]:21d}" for master in DELAY_MASTERS)
          + f" {sum(totals.values()):7d}")

    # CHAINS
    print()
    for name in CLASSES:
        for detail, number in sorted(details[name].items(), key=lambda item: (-item[1], item[0])):
            print(f"{name:{width}} {number:5d}  {detail}")

    # NAMES
    # The hold repair names its cells hold*. Delay cells under other names are port buffers and
    # setup repair buffers that carry a delay master.
    print()
    print("by instance name  " + ", ".join(f"{origin} {number}" for origin, number in origins.most_common()))


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="structural Verilog netlist, one cell instance per statement")
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    parser.add_argument("--liberty", default=flow_home and os.path.join(flow_home, STANDARD_CELLS),
                        help="Liberty file of the standard cells (default: the typical library under $FLOW_HOME)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file of a macro, may be given again (default: the LEF of each SRAM master of the "
                        "netlist under $PDK_ROOT)")
    parser.add_argument("--list", action="store_true", help="print every delay cell with its chain's starts and ends")
    arguments = parser.parse_args()

    faults = []
    try:
        if not arguments.liberty:
            raise Fault("no Liberty file given and FLOW_HOME is not set")
        masters = read_liberty(arguments.liberty)
        netlist = read_netlist(arguments.netlist, faults)
        lefs = list(arguments.lef)
        if not lefs:
            used = sorted({master for master, _, _ in netlist.instances.values() if master.startswith("RM_IHPSG13_")})
            if used and not pdk_root:
                raise Fault("no LEF files given and PDK_ROOT is not set")
            lefs = [os.path.join(pdk_root, SRAM_LEFS, f"{master}.lef") for master in used]
        for lef in lefs:
            read_lef(lef, masters)
        missing = [master for master in DELAY_MASTERS if masters.get(master, {}).get("kind") != "delay"]
        if missing:
            raise Fault(f"{arguments.liberty}: no delay cell {', '.join(missing)} with one input and one output")
    except (OSError, UnicodeDecodeError, Fault) as error:
        print(f"FAIL  {error}")
        return 1

    drivers, loads = connect(netlist, masters, faults)
    tracer = Tracer(netlist, masters, drivers, loads)
    counts = {name: Counter() for name in CLASSES}
    details = {name: Counter() for name in CLASSES}
    origins = Counter()
    spares = 0
    cells = [instance for instance, (master, _, _) in netlist.instances.items() if master in DELAY_MASTERS]
    for cell in cells:
        master = netlist.instances[cell][0]
        try:
            forward_chain, direct, cone = tracer.forward(cell)
            backward_chain, start, start_cone = tracer.backward(cell)
        except Fault as error:
            faults.append(f"{cell} ({master}): cannot trace: {error}")
            continue
        name, detail = class_of(start, start_cone, direct, cone)
        if name is None and detail == "no ends" and cell.startswith("spare_"):
            spares += 1
            continue
        if name is None:
            faults.append(f"{cell} ({master}): cannot class its chain: {detail}")
            continue
        counts[name][master] += 1
        details[name][detail] += 1
        origins[re.sub(r"_?\d+", "", cell)] += 1
        if arguments.list:
            print(f"{cell}  {master}  {name}  {detail}  chain {' '.join(backward_chain[::-1] + forward_chain)}")

    if cells and not faults:
        print(f"{len(cells) - spares} delay cells in {arguments.netlist}, and {spares} spare delay cells that drive nothing")
        print_table(counts, details, origins)
    if not cells:
        faults.append(f"{arguments.netlist}: no delay cells")
    for fault in faults:
        print(f"FAIL  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
