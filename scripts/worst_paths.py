#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst timing paths of a sign-off run
# ============================================================================
"""Usage: worst_paths.py RUN_FOLDER [--count N]"""

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
ROLES = ("slow", "typ", "fast")
CHECKS = ("setup", "hold")
NUMBERS = {2: "two", 3: "three", 4: "four", 5: "five"}


def fail(message):
    sys.exit(f"worst_paths: {message}")


# ============================================================================
# Path reports
# ============================================================================
PIN_ROW = re.compile(r"^[\^v] (\S+) \((.+)\)$")


def columns(header):
    names = ("Fanout", "Cap", "Slew", "Delay", "Time")
    ends = [header.index(name) + len(name) for name in names]
    starts = [0] + ends[:-1]
    return list(zip(names, starts, ends)), ends[-1]


def number(text):
    text = text.strip()
    if not text:
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unreadable figure {text!r} in a path report")


def parse_row(line, layout):
    fields, description_start = layout
    row = {name: number(line[start:end]) for name, start, end in fields}
    text = line[description_start:].strip()
    row["text"] = re.sub(r"^[\^v] ", "", text)
    match = PIN_ROW.match(text)
    row["pin"], row["cell"] = (match.group(1), match.group(2)) if match else (None, None)
    return row


def read_paths(report):
    paths = []
    path = None
    layout = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            path = {"group": None, "rows": [], "slack": None}
            paths.append(path)
            layout = None
        elif path is None:
            continue
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Fanout"):
            layout = columns(line)
        elif layout and line.strip() and not line.startswith("-"):
            row = parse_row(line, layout)
            if row["text"].startswith("slack"):
                path["slack"] = row["Time"]
                path = None
            elif row["Time"] is not None:
                path["rows"].append(row)
    for path in paths:
        if path["slack"] is None or path["group"] is None:
            fail(f"{report}: a path without slack or group")
    return paths


def clock_latency(rows):
    """Latency of the first clock pin after the clock edge, or None"""
    edge = next((row for row in rows if row["text"].startswith("clock ")
                 and row["text"].endswith("edge)")), None)
    if edge is None:
        return None
    for row in rows:
        if row["text"] in ("input external delay", "output external delay"):
            break
        if row["pin"] and row["Fanout"] is None:
            return row["Time"] - edge["Time"]
    return None


def split_path(path, report):
    """Clock latencies and data pins of one path"""
    rows = path["rows"]
    arrival = next((i for i, row in enumerate(rows) if row["text"] == "data arrival time"), None)
    if arrival is None:
        fail(f"{report}: a path without data arrival time")
    launch, capture = rows[:arrival], rows[arrival + 1:]

    external = next((i for i, row in enumerate(launch)
                     if row["text"] == "input external delay"), None)
    if external is not None:
        start = external
        latency = clock_latency(launch[:external]) if external > 0 else None
    else:
        start = next((i for i, row in enumerate(launch)
                      if row["pin"] and row["Fanout"] is None), None)
        if start is None:
            fail(f"{report}: no launch point on a path of group {path['group']}")
        latency = clock_latency(launch[:start + 1])
    data = [row for row in launch[start + 1:] if row["pin"]]
    if len(data) < 2:
        fail(f"{report}: a data path of fewer than two pins")
    return {
        "start_time": launch[start]["Time"],
        "launch": latency,
        "capture": clock_latency(capture),
        "data": data,
    }


# ============================================================================
# Extracted parasitics
# ============================================================================
NAME_ENTRY = re.compile(r"^\*(\d+)\s+(\S+)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_units(line, scale):
    value, unit = line.split()[1:3]
    if unit.upper() not in scale:
        fail(f"unknown unit in {line.strip()!r}")
    return float(value) * scale[unit.upper()]


class Net:
    def __init__(self):
        self.pins = {}
        self.driver = None
        self.root = None
        self.caps = defaultdict(float)
        self.edges = defaultdict(list)


def read_spef(path, wanted):
    """Nets of a SPEF file whose driver is in wanted, by driver"""
    names = {}
    nets = {}
    c_unit = r_unit = None
    net = None
    section = None

    def resolve(node):
        head, colon, pin = node.partition(":")
        if head.startswith("*") and head[1:].isdigit():
            head = names.get(head[1:], head)
        return unescape(head) + ("/" + unescape(pin) if colon else "")

    with open(path) as spef:
        for line in spef:
            if section == "names":
                entry = NAME_ENTRY.match(line)
                if entry:
                    names[entry.group(1)] = entry.group(2)
                    continue
                if line.strip():
                    section = None
            if line.startswith("*C_UNIT"):
                c_unit = spef_units(line, {"PF": 1.0, "FF": 1e-3})
            elif line.startswith("*R_UNIT"):
                r_unit = spef_units(line, {"OHM": 1.0, "KOHM": 1e3})
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                net = Net()
                section = "conn"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                if net is not None and net.driver not in wanted:
                    net, section = None, None
                else:
                    section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if net is not None and net.driver in wanted:
                    nets[net.driver] = net
                net, section = None, None
            elif net is None or not line.strip():
                continue
            elif section == "conn" and line[:2] in ("*P", "*I"):
                fields = line.split()
                pin = resolve(fields[1])
                net.pins[fields[1]] = pin
                if (fields[0], fields[2]) in (("*P", "I"), ("*I", "O")):
                    net.driver = pin
                    net.root = fields[1]
            elif section == "cap":
                fields = line.split()
                net.caps[fields[1]] += float(fields[-1])
            elif section == "res":
                _, one, two, ohms = line.split()[:4]
                net.edges[one].append((two, float(ohms)))
                net.edges[two].append((one, float(ohms)))
    if c_unit is None or r_unit is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT")
    return nets, c_unit, r_unit


def elmore(net, load_cell, total_cap_ff, c_unit, r_unit):
    """Largest Elmore delay (ns) from the driver to a pin of load_cell"""
    loads = [node for node, pin in net.pins.items() if node != net.root]
    wire_ff = sum(net.caps.values()) * c_unit * 1e3
    pin_ff = max(0.0, total_cap_ff - wire_ff) / max(1, len(loads)) if total_cap_ff else 0.0
    caps = defaultdict(float)
    for node, value in net.caps.items():
        caps[node] += value * c_unit
    for node in loads:
        caps[node] += pin_ff * 1e-3

    # Tree from the driver, breadth first
    parent = {net.root: (None, 0.0)}
    order = [net.root]
    for node in order:
        for other, ohms in net.edges[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += caps[node]
        above = parent[node][0]
        if above is not None:
            downstream[above] += downstream[node]
    delay = {net.root: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * r_unit * downstream[node] * 1e-3

    targets = [node for node in loads if net.pins[node].rsplit("/", 1)[0] == load_cell]
    if targets and not net.edges:
        return 0.0
    reached = [delay[node] for node in targets if node in delay]
    return max(reached) if reached else None


# ============================================================================
# One run
# ============================================================================
def corner_folders(run):
    timing = run / "timing"
    if not timing.is_dir():
        fail(f"{run}: no timing folder")
    found = {}
    for mode in MODES:
        for role in ROLES:
            folders = sorted(timing.glob(f"{mode}/{role}_*"))
            if len(folders) != 1:
                fail(f"{timing}: expected one {role} corner under {mode}, found {len(folders)}")
            for check in CHECKS:
                if not (folders[0] / f"{check}.rpt").is_file():
                    fail(f"{folders[0]}: no {check}.rpt")
            found[mode, role] = folders[0]
    return found


def worst(paths, count):
    timed = [path for path in paths if path["group"] != "asynchronous"]
    return sorted(timed, key=lambda path: path["slack"])[:count]


def analyse(run, count):
    folders = corner_folders(run)
    summary = run / "report.json"
    if not summary.is_file():
        fail(f"{run}: no report.json")
    figures = json.loads(summary.read_text()).get("figures", {})

    chosen = {}
    for (mode, role), folder in folders.items():
        for check in CHECKS:
            report = folder / f"{check}.rpt"
            paths = worst(read_paths(report), count)
            if not paths:
                fail(f"{report}: no setup or hold path")
            key = f"{check}_slack_{mode}_{folder.name}_ns"
            if key not in figures:
                fail(f"{summary}: no figure {key}")
            if abs(figures[key] - paths[0]["slack"]) > 6e-4:
                fail(f"{report}: worst slack {paths[0]['slack']} against "
                     f"{figures[key]} in report.json")
            chosen[mode, role, check] = [dict(path, **split_path(path, report)) for path in paths]

    # Wire delay of every net between two cells of a chosen path
    for role in ROLES:
        corner = folders[MODES[0], role].name
        spef = run / "parasitics" / f"{corner}.spef"
        if not spef.is_file():
            fail(f"{run}: no parasitics for {corner}")
        wanted = {row["pin"] for (mode, path_role, check), paths in chosen.items()
                  if path_role == role for path in paths for row in path["data"][:-1]}
        nets, c_unit, r_unit = read_spef(spef, wanted)
        for (mode, path_role, check), paths in chosen.items():
            if path_role != role:
                continue
            for path in paths:
                data = path["data"]
                wire = data[-1]["Delay"]
                for driver, load in zip(data[:-2], data[1:-1]):
                    if driver["pin"] not in nets:
                        fail(f"{spef}: no net driven by {driver['pin']}")
                    delay = elmore(nets[driver["pin"]], load["pin"].rsplit("/", 1)[0],
                                   driver["Cap"], c_unit, r_unit)
                    if delay is None:
                        fail(f"{spef}: {load['pin']} not on the net of {driver['pin']}")
                    wire += delay
                path["wire"] = wire
                path["total"] = data[-1]["Time"] - path["start_time"]
    return folders, chosen


# ============================================================================
# Tables
# ============================================================================
def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def latency(value):
    return "--" if value is None else f"{value:.3f}"


def path_row(role, path):
    data = path["data"]
    largest = max(data, key=lambda row: row["Delay"])
    return [
        role,
        f"``{data[0]['pin']}``",
        f"``{data[-1]['pin']}``",
        str(len(data) - 2),
        f"{path['slack']:+.3f}",
        latency(path["launch"]),
        latency(path["capture"]),
        f"{path['total'] - path['wire']:.3f}",
        f"{path['wire']:.3f}",
        f"``{largest['pin']}`` {largest['Delay']:.3f}",
    ]


def main(argv):
    args = list(argv)
    count = 3
    if "--count" in args:
        at = args.index("--count")
        value = args[at + 1] if at + 1 < len(args) else ""
        if not value.isdigit() or int(value) < 1:
            fail("--count takes a whole number of paths")
        count = int(value)
        del args[at:at + 2]
    if len(args) != 1:
        fail("usage: worst_paths.py RUN_FOLDER [--count N]")
    run = Path(args[0])
    folders, chosen = analyse(run, count)

    corners = ", ".join(f"{role} ({folders[MODES[0], role].name})" for role in ROLES)
    print(f"Paths of the run folder {run.resolve().name} at the corners {corners}, times in ns. "
          "Cells counts the cells after the launch point. Launch and capture are the clock "
          "latencies at the two ends, taken at the reference register for a port. Wire adds "
          "the timer's delay into the endpoint to an Elmore estimate of every other net of "
          "the data path on the run's extracted parasitics, and cell is the rest of the data "
          "path. The largest stage is the pin with the largest delay, its input wire included.")
    header = ["Corner", "Start", "End", "Cells", "Slack", "Launch", "Capture", "Cell", "Wire",
              "Largest stage"]
    for mode in MODES:
        for check in CHECKS:
            rows = [path_row(role, path) for role in ROLES for path in chosen[mode, role, check]]
            print()
            if count == 1:
                print(f"The worst {check} path of mode {mode} at each corner is this.")
            else:
                print(f"The {NUMBERS.get(count, count)} worst {check} paths of mode {mode} "
                      "at each corner are these.")
            print()
            print(table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
