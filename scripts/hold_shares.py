#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_SRAM = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MODELS = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
          "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
DUT = "trace_top.tb.dut"
CLOCKS = {"clk": "rst_n", "ring_clk": "ring_rst_n"}

# The kit's clock gate model delays its pins through a specify block, which Verilator drops, so
# its clock would stay undriven. The wrapper carries a behavioral model of the same function.
WRAPPER = """module trace_top;
  sfb_tb tb ();
  initial begin
    $dumpfile("{trace}");
    $dumpvars(0, tb.dut);
  end
endmodule

module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

CONFIG = """`verilator_config
tracing_off -file "{kit}/*"
"""


class Fault(Exception):
    pass


# RTL PARSING
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced_end(text, start, opener="(", closer=")"):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opener:
            depth += 1
        elif text[index] == closer:
            depth -= 1
            if depth == 0:
                return index + 1
    raise Fault(f"unbalanced {opener}{closer} at offset {start}")


def block_end(text, start):
    match = re.compile(r"\s*begin\b").match(text, start)
    if not match:
        return text.index(";", start) + 1
    depth = 0
    for token in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return token.end()
    raise Fault(f"no end for the begin at offset {start}")


def drop_conditions(body):
    out = []
    position = 0
    for keyword in re.finditer(r"\b(if|case|casez|for|while)\s*\(", body):
        if keyword.start() < position:
            continue
        out.append(body[position:keyword.end() - 1])
        position = balanced_end(body, keyword.end() - 1)
    out.append(body[position:])
    return " ".join(out)


def assigned_names(body):
    body = drop_conditions(body)
    names = set()
    for match in re.finditer(r"(\{[^{}]*\}|\b[A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)<=", body):
        target = match.group(1)
        if target.startswith("{"):
            names.update(re.findall(r"\b([A-Za-z_]\w*)\b", re.sub(r"\[[^\]]*\]", "", target)))
        else:
            names.add(target)
    return names


def parse_modules(paths, source):
    modules = {}
    for path in paths:
        text = strip_comments(open(os.path.join(source, path)).read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = module.group(1), module.group(2)
            registers = {}
            for always in re.finditer(r"\balways_ff\s*@\s*\(", body):
                sensitivity_end = balanced_end(body, always.end() - 1)
                sensitivity = body[always.end():sensitivity_end - 1]
                edge = re.match(r"\s*posedge\s+(\w+(?:\s*\[[^\]]*\])?)", sensitivity)
                if not edge:
                    raise Fault(f"{path}: module {name}: no rising clock in @({sensitivity})")
                clock = re.sub(r"\s+", "", edge.group(1))
                for variable in assigned_names(body[sensitivity_end:block_end(body, sensitivity_end)]):
                    if registers.get(variable, clock) != clock:
                        raise Fault(f"{path}: {name}.{variable} is assigned under two clocks")
                    registers[variable] = clock
            instances = {}
            for instance in re.finditer(r"^[ \t]*(\w+)[ \t]*(#\s*\()?", body, flags=re.M):
                kind = instance.group(1)
                position = instance.end()
                if instance.group(2):
                    position = balanced_end(body, instance.end() - 1)
                label = re.compile(r"\s*(\w+)\s*\(").match(body, position)
                if label and kind not in ("if", "for", "case", "always_ff", "always_comb", "assign", "begin",
                                          "end", "else", "return", "function", "logic", "module"):
                    instances[label.group(1)] = kind
            genvars = dict((block, variable) for variable, block in re.findall(
                r"\bfor\s*\(\s*genvar\s+(\w+)[^)]*\)\s*begin\s*:\s*(\w+)", body))
            modules[name] = {"registers": registers, "instances": instances, "genvars": genvars}
    return modules


# BUILD AND RUN
def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def export(revision, paths, folder):
    for path in paths:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        result = subprocess.run(["git", "show", f"{revision}:{path}"], cwd=ROOT, capture_output=True)
        if result.returncode != 0:
            raise Fault(f"cannot read {path} at {revision}: {result.stderr.decode().strip()}")
        with open(target, "wb") as handle:
            handle.write(result.stdout)


def build_and_run(design, source, work, threads, plusargs):
    os.makedirs(work, exist_ok=True)
    trace = os.path.join(work, "trace.vcd")
    wrapper = os.path.join(work, "trace_top.sv")
    config = os.path.join(work, "trace.vlt")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER.format(trace=trace))
    with open(config, "w") as handle:
        handle.write(CONFIG.format(kit=KIT_SRAM))
    bench = design["bench"]
    sources = ([os.path.join(KIT_SRAM, model) for model in MODELS]
               + [os.path.join(source, path) for path in design["files"] + bench["files"]] + [wrapper])
    includes = [f"-I{os.path.join(source, folder)}" for folder in design.get("inc", []) + bench.get("inc", [])]
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-max-array", "4096",
               "--trace-max-width", "4096", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads), "--build-jobs",
               str(threads), "--Mdir", os.path.join(work, "obj"), "--top-module", "trace_top", "-o",
               "sim"] + includes + [config] + sources
    if run(command, os.path.join(work, "build.log")) != 0:
        raise Fault(f"the build failed, see {os.path.join(work, 'build.log')}")

    if os.path.exists(trace):
        os.remove(trace)
    log = os.path.join(work, "run.log")
    command = [os.path.join(work, "obj", "sim"), "+verilator+seed+1"] + plusargs
    status = run(command, log)
    text = open(log).read()
    if status != 0 or not re.search(r"^BENCH PASS$", text, flags=re.M):
        raise Fault(f"the bench did not print BENCH PASS (exit {status}), see {log}")
    for argument in plusargs:
        key, value = argument.lstrip("+").split("=", 1)
        if key in ("test", "case") and not re.search(rf"\b{key} {re.escape(value)}\b", text):
            raise Fault(f"the bench did not take {argument}, see {log}")
    return trace


# TRACE
def read_header(handle):
    scopes = []
    signals = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            path = ".".join(scopes + [words[4]])
            signals[path] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            return signals
    raise Fault("the trace has no end of definitions")


def read_changes(handle, codes):
    changes = {code: [] for code in codes}
    time = 0
    for line in handle:
        first = line[0]
        if first == "#":
            time = int(line[1:])
        elif first == "b":
            value, code = line[1:].split()
            if code in changes:
                changes[code].append((time, value))
        elif first in "01xz":
            code = line[1:].strip()
            if code in changes:
                changes[code].append((time, first))
    return changes


def settle(history):
    # Keep the last value of each time step and only the steps that change the value.
    settled = []
    for time, value in history:
        if settled and settled[-1][0] == time:
            settled[-1] = (time, value)
        else:
            settled.append((time, value))
    out = []
    for time, value in settled:
        if not out or int(value.replace("x", "0").replace("z", "0"), 2) != out[-1][2]:
            out.append((time, value, int(value.replace("x", "0").replace("z", "0"), 2)))
    return out


def rising_edges(history, start):
    edges = []
    previous = 0
    for time, _, value in settle(history):
        if value and not previous and time > start:
            edges.append(time)
        previous = value
    return edges


def release_time(history):
    low = False
    for time, _, value in settle(history):
        if not value:
            low = True
        elif low:
            return time
    raise Fault("a reset is never released in the trace")


# GROUPS
def walk(modules, kind, path, signals, groups, bindings):
    if re.match(r"^(sg13g2_|RM_IHPSG13_)", kind):
        return
    module = modules.get(kind)
    if module is None:
        raise Fault(f"module {kind} of {path} is not in the RTL")
    children = {name: child for name, child in module["instances"].items()}
    prefix = path + "."
    scopes = set()
    for name in signals:
        if name.startswith(prefix):
            parts = name[len(prefix):].split(".")[:-1]
            scopes.update(".".join(parts[:end]) for end in range(1, len(parts) + 1))
    for variable, clock in module["registers"].items():
        found = []
        for name, (code, width) in signals.items():
            if not name.startswith(prefix):
                continue
            local = name[len(prefix):]
            parts = local.split(".")
            base = re.sub(r"\[.*$", "", parts[-1])
            inside = parts[:-1]
            # Only generate blocks lie between the instance and its own variables.
            if base != variable or any(not re.match(r"^(g_\w+(\[\d+\])?|unnamedblk\d+)$", p) for p in inside):
                continue
            found.append((local, code, width, inside))
        if not found:
            raise Fault(f"register {path}.{variable} ({kind}) is not in the trace")
        for local, code, width, inside in found:
            values = dict(bindings)
            for block in inside:
                match = re.match(r"^(\w+)\[(\d+)\]$", block)
                if match and match.group(1) in module["genvars"]:
                    values[module["genvars"][match.group(1)]] = int(match.group(2))
            groups.append({"path": path, "name": local, "code": code, "width": width,
                           "clock_expression": clock, "inside": inside, "genvars": values})
    for scope in sorted(scopes):
        parts = scope.split(".")
        last = re.sub(r"\[\d+\]$", "", parts[-1])
        if last in children and all(re.match(r"^(g_\w+(\[\d+\])?|unnamedblk\d+)$", p) for p in parts[:-1]):
            walk(modules, children[last], f"{path}.{scope}", signals, groups, bindings)


def clock_signal(group, signals):
    expression = group["clock_expression"]
    match = re.match(r"^(\w+)(?:\[(.+)\])?$", expression)
    name, index = match.group(1), match.group(2)
    bit = None
    if index is not None:
        text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: str(group["genvars"][m.group(1)])
                      if m.group(1) in group["genvars"] else m.group(1), index).replace("/", "//")
        if not re.match(r"^[\d\s+\-*/()]+$", text):
            raise Fault(f"cannot evaluate the clock {expression} of {group['path']}.{group['name']}")
        bit = eval(text)
    inside = list(group["inside"])
    while True:
        candidate = ".".join([group["path"]] + inside + [name])
        if candidate in signals:
            break
        if bit is not None and f"{candidate}[{bit}]" in signals:
            candidate, bit = f"{candidate}[{bit}]", None
            break
        if not inside:
            raise Fault(f"the clock {expression} of {group['path']}.{group['name']} is not in the trace")
        inside.pop()
    return candidate, bit


def main():
    parser = argparse.ArgumentParser(description="Share of its clock's rising edges at which each register "
                                     "group of the RTL holds its value, from a traced bench run.")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--period-ns", default="8.333")
    parser.add_argument("--out", default="build/estimate")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--revision", default="v1.0",
                        help="revision whose RTL and bench are built, or 'worktree' for the files as they are")
    parser.add_argument("--trace", help="read this trace instead of building and running the bench")
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= 4:
        print("FAIL  --threads must be 1 to 4")
        return 1

    try:
        out = os.path.join(ROOT, arguments.out)
        source = ROOT
        if arguments.revision != "worktree":
            source = os.path.join(out, "sim", "source")
            export(arguments.revision, ["design.json"], source)
        design = json.load(open(os.path.join(source, "design.json")))
        if arguments.revision != "worktree":
            listed = subprocess.run(["git", "ls-tree", "-r", "--name-only", arguments.revision, "--"]
                                    + design.get("inc", []) + design["bench"].get("inc", []),
                                    cwd=ROOT, capture_output=True, text=True).stdout.split()
            export(arguments.revision, sorted(set(design["files"] + design["bench"]["files"] + listed)), source)
        modules = parse_modules(design["files"], source)
        plusargs = [f"+test={arguments.test}", f"+case={arguments.case}", f"+period_ns={arguments.period_ns}"]
        trace = arguments.trace or build_and_run(design, source, os.path.join(out, "sim"), arguments.threads,
                                                       plusargs)

        with open(trace) as handle:
            signals = read_header(handle)
            groups = []
            walk(modules, design["top"], DUT, signals, groups, {})
            clocks = {}
            for group in groups:
                group["clock"], group["bit"] = clock_signal(group, signals)
            wanted = {group["code"] for group in groups}
            wanted |= {signals[group["clock"]][0] for group in groups}
            for port in list(CLOCKS) + list(CLOCKS.values()):
                if f"{DUT}.{port}" not in signals:
                    raise Fault(f"port {port} is not in the trace")
                wanted.add(signals[f"{DUT}.{port}"][0])
            changes = read_changes(handle, wanted)

        # EDGES AFTER RESET
        roots = {}
        for port, reset in CLOCKS.items():
            start = release_time(changes[signals[f"{DUT}.{reset}"][0]])
            edges = rising_edges(changes[signals[f"{DUT}.{port}"][0]], start)
            if not edges:
                raise Fault(f"the trace has no rising edge of {port} after its reset")
            roots[port] = (start, edges)
        edge_cache = {}
        for group in groups:
            key = (group["clock"], group["bit"])
            if key not in edge_cache:
                history = changes[signals[group["clock"]][0]]
                if group["bit"] is not None:
                    width = signals[group["clock"]][1]
                    history = [(time, value.zfill(width)[width - 1 - group["bit"]]) for time, value in history]
                label = None
                for port, (start, root_edges) in roots.items():
                    edges = rising_edges(history, start)
                    members = set(root_edges)
                    if edges and all(edge in members for edge in edges):
                        label = (port, "no" if len(edges) == len(root_edges) else "yes")
                        break
                if label is None:
                    raise Fault(f"clock {group['clock']} has no rising edge after reset, or edges of no port")
                edge_cache[key] = (label, edges)
            (group["root"], group["gated"]), edges = edge_cache[key]
            group["edges"] = len(edges)
            moves = {time for time, _, _ in settle(changes[group["code"]])}
            group["held"] = sum(1 for edge in edges if edge not in moves)
            if not changes[group["code"]]:
                raise Fault(f"register {group['path']}.{group['name']} has no value in the trace")
    except Fault as fault:
        print(f"FAIL  {fault}")
        return 1
    except OSError as error:
        print(f"FAIL  {error}")
        return 1

    # TABLE
    os.makedirs(out, exist_ok=True)
    table = os.path.join(out, "hold_shares.tsv")
    rows = sorted(groups, key=lambda group: (group["path"], group["name"]))
    with open(table, "w") as handle:
        handle.write("group\tmodule_instance\tclock\tclock_net\tgated\twidth\tedges\theld\thold_share\n")
        for group in rows:
            name = f"{group['path'][len(DUT) + 1:]}.{group['name']}".lstrip(".")
            net = group["clock"][len(DUT) + 1:] + (f"[{group['bit']}]" if group["bit"] is not None else "")
            share = group["held"] / group["edges"]
            instance = group["path"][len(DUT) + 1:] or "(top)"
            handle.write(f"{name}\t{instance}\t{group['root']}\t{net}\t{group['gated']}\t{group['width']}\t"
                         f"{group['edges']}\t"
                         f"{group['held']}\t{share:.4f}\n")

    # SUMMARY
    bits = sum(group["width"] for group in rows)
    print(f"{len(rows)} register groups, {bits} bits, in {trace}")
    for port, (start, edges) in roots.items():
        print(f"{port}: {len(edges)} rising edges after the reset release at {start} ps")
    by_module = defaultdict(lambda: [0, 0])
    for group in rows:
        if group["width"] >= 8 and group["held"] >= 0.25 * group["edges"] and group["gated"] == "no":
            module = group["path"][len(DUT) + 1:].split(".")[0] or "(top)"
            by_module[module][0] += 1
            by_module[module][1] += group["width"]
    print("ungated groups of 8 bits or more that hold in at least 25% of their clock's edges")
    for module, (count, width) in sorted(by_module.items()):
        print(f"  {module:12} {count:4d} groups {width:5d} bits")
    print(f"table {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
