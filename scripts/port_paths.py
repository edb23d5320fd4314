import json
import re

NS = 1e9

GROUPS = [
    ("modulator bus inputs", r"in_(valid|superframe|data\[\d+\]|bin\[\d+\])"),
    ("credit outputs", r"in_credit\[\d+\]"),
    ("DAC bus outputs", r"out_(valid|data\[\d+\])"),
    ("ring ports", r"ring_(in|out)_\w+"),
    ("scan ports", r"scan_\w+(\[\d+\])?"),
    ("resets", r"(ring_)?rst_n"),
]
OTHER = "other ports"


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return OTHER


def read_reports(path):
    """{(port, delay): (direction, [path, ...])}; a report that isn't JSON or 'No paths' raises."""
    reports = {}
    with open(path) as handle:
        text = handle.read()
    if "# PORT " not in text:
        raise ValueError(f"{path}: no port reports")
    for chunk in text.split("# PORT ")[1:]:
        head, _, body = chunk.partition("\n")
        fields = head.split()
        if len(fields) != 3:
            raise ValueError(f"{path}: unreadable report head '{head}'")
        port, direction, delay = fields
        start = body.find('{"checks"')
        if start >= 0:
            paths = json.JSONDecoder().raw_decode(body[start:])[0]["checks"]
        elif "No paths found" in body:
            paths = []
        else:
            raise ValueError(f"{path}: report of {port} {delay} is neither paths nor 'No paths found'")
        reports[(port, delay)] = (direction, paths)
    return reports


def launch_time(path):
    points = path.get("source_clock_path") or path["source_path"]
    return points[0]["arrival"]


def capture_latency(path):
    points = path.get("target_clock_path")
    if not points:
        return 0.0
    return points[-1]["arrival"] - points[0]["arrival"]


def figure(direction, delay, path):
    """The figure that a model's arc stands for, in ns, and the kind of path end it came from."""
    kind = path["type"]
    if direction == "input":
        data = path["data_arrival_time"] - path["source_path"][0]["arrival"]
        if kind == "path_delay":
            # A bound from the port counts no clock latency.
            return (data + path["margin"]) * NS, kind
        if delay == "max":
            return (data - capture_latency(path) + path["margin"]) * NS, kind
        # The report gives a hold check's margin with the library's sign turned.
        return (capture_latency(path) - data - path["margin"]) * NS, kind
    return (path["data_arrival_time"] - launch_time(path)) * NS, kind


def port_figures(path):
    """{port: {check: (value, kind)}} with the worst figure of each check at each port.

    Inputs get 'setup' and 'hold' (largest), outputs 'clock to output max' (largest) and
    'clock to output min' (smallest).
    """
    figures = {}
    for (port, delay), (direction, paths) in read_reports(path).items():
        entry = figures.setdefault(port, {})
        if direction == "input":
            check = "setup" if delay == "max" else "hold"
        else:
            check = "clock to output max" if delay == "max" else "clock to output min"
        values = [figure(direction, delay, item) for item in paths]
        if not values:
            continue
        pick = min if check == "clock to output min" else max
        entry[check] = pick(values, key=lambda value: value[0])
    return figures


def port_slacks(path):
    """{port: {'max': ns, 'min': ns}}, the worst slack of each side that has a path."""
    slacks = {}
    for (port, delay), (_, paths) in read_reports(path).items():
        entry = slacks.setdefault(port, {})
        if paths:
            entry[delay] = min(item["slack"] for item in paths) * NS
    return slacks
