#!/usr/bin/env python3
# ============================================================================
# power_report.py : workload activity and power breakdown of a level
# ============================================================================
import argparse
import collections
import json
import math
import re
import sys
import tomllib

GROUPS = ["sram", "clock", "register", "logic"]
GROUP_TITLES = {
    "sram": "SRAMs",
    "clock": "clock tree and gates",
    "register": "registers",
    "logic": "combinational logic",
    "block": "hardened blocks",
}
PARTS = ["internal", "switching", "leakage"]
OWN = "(level's own)"
UNATTRIBUTED = "(unattributed)"


def fail(text):
    print(f"POWER-BREAKDOWN FAIL: {text}")
    sys.exit(1)


def read_lines(path, what):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"{what}: {error}")
    if not lines:
        fail(f"{what}: {path} is empty")
    return lines


def read_table(path, what, columns, kinds):
    rows = []
    for number, line in enumerate(read_lines(path, what), 1):
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{what}: {path} line {number} cannot be read: '{line[:120]}'")
        try:
            rows.append([kind(field) for kind, field in zip(kinds, fields)])
        except ValueError:
            fail(f"{what}: {path} line {number} cannot be read: '{line[:120]}'")
    return rows


# ============================================================================
# Activity from the simulator's SAIF
# ============================================================================
def saif_tokens(text):
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char.isspace():
            index += 1
        elif char in "()":
            yield char
            index += 1
        elif char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise ValueError("a quoted string is not closed")
            yield text[index:end + 1]
            index = end + 1
        else:
            start = index
            while index < length and not text[index].isspace() and text[index] not in "()":
                index += 2 if text[index] == "\\" else 1
            yield text[start:index]


def saif_tree(text):
    stack = [[]]
    for token in saif_tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ValueError("a list is closed that was never opened")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError(f"the file ends inside {len(stack) - 1} open lists (truncated)")
    return stack[0]


TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
HEADER_KEYS = {"SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION", "DIVIDER"}
STATE_KEYS = {"T0", "T1", "TX", "TZ", "TB", "TC", "IG", "TGC"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def activity(arguments):
    try:
        with open(arguments.saif) as file:
            text = file.read()
    except OSError as error:
        fail(f"activity: {error}")
    if not text.strip():
        fail(f"activity: {arguments.saif} is empty")
    try:
        tree = saif_tree(text)
    except ValueError as error:
        fail(f"activity: {arguments.saif}: {error}")
    if len(tree) != 1 or not isinstance(tree[0], list) or not tree[0] or tree[0][0] != "SAIFILE":
        fail(f"activity: {arguments.saif} is not one SAIFILE")

    # Header
    scale = None
    duration = None
    top = []
    for item in tree[0][1:]:
        if not isinstance(item, list) or not item:
            fail(f"activity: unexpected item {item!r} in the header")
        key = item[0]
        if key in HEADER_KEYS:
            continue
        if key == "TIMESCALE":
            words = "".join(item[1:])
            match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", words)
            if not match:
                fail(f"activity: timescale {words!r} cannot be read")
            scale = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif key == "DURATION":
            duration = int(item[1])
        elif key == "INSTANCE":
            top.append(item)
        else:
            fail(f"activity: unexpected header item {key}")
    if scale is None or duration is None:
        fail("activity: the file gives no timescale or duration")

    # The window, in ps
    window_ps = (arguments.to_ns - arguments.from_ns) * 1000.0
    duration_ps = duration * scale
    if abs(duration_ps - window_ps) > scale:
        fail(f"activity: {duration_ps / 1000:.1f} ns recorded, the window is {window_ps / 1000:.1f} ns")

    # Down the scope's instances
    items = top
    scope = None
    for name in arguments.scope.split("."):
        found = [item for item in items if len(item) > 1 and unescape(item[1]) == name]
        if len(found) != 1:
            fail(f"activity: scope {arguments.scope} is not in the file (at {name})")
        scope = found[0]
        items = [item for item in scope[2:] if isinstance(item, list) and item and item[0] == "INSTANCE"]

    rows = []
    for item in scope[2:]:
        if not isinstance(item, list) or not item:
            fail(f"activity: unexpected item {item!r} in {arguments.scope}")
        if item[0] == "INSTANCE":
            continue
        if item[0] not in ("NET", "PORT"):
            fail(f"activity: unexpected section {item[0]} in {arguments.scope}")
        for entry in item[1:]:
            if not isinstance(entry, list) or len(entry) < 2 or isinstance(entry[0], list):
                fail(f"activity: a {item[0]} entry cannot be read: {entry!r}")
            states = {}
            for state in entry[1:]:
                if (not isinstance(state, list) or len(state) != 2 or state[0] not in STATE_KEYS
                        or not state[1].isdigit()):
                    fail(f"activity: {entry[0]}: state {state!r} cannot be read")
                states[state[0]] = int(state[1])
            if "T0" not in states or "T1" not in states or "TC" not in states:
                fail(f"activity: {entry[0]} lacks T0, T1 or TC")
            spent = sum(states.get(key, 0) for key in ("T0", "T1", "TX", "TZ", "TB"))
            if spent != duration:
                fail(f"activity: {entry[0]} spends {spent} of {duration} ticks in known states")
            density = states["TC"] / (duration_ps / 1000.0)
            duty = states["T1"] / duration
            rows.append(f"{unescape(entry[0])}\t{density:.9g}\t{duty:.9g}")
    if not rows:
        fail(f"activity: {arguments.scope} holds no nets")

    with open(arguments.out, "w") as file:
        file.write("\n".join(rows) + "\n")
    print(f"POWER-ACTIVITY {len(rows)} nets of {arguments.scope} over {duration_ps / 1000:.1f} ns")


# ============================================================================
# Tables of the analysis
# ============================================================================
class Cell:
    __slots__ = ("name", "master", "kind", "clock_out", "power", "x", "y", "group", "unit", "rule")

    def __init__(self, row):
        self.name, self.master, self.kind = row[0], row[1], row[2]
        self.clock_out = row[3] == 1
        self.power = {"internal": row[4], "switching": row[5], "leakage": row[6]}
        self.x, self.y = row[7], row[8]
        self.group = None
        self.unit = None
        self.rule = "name"

    def total(self):
        return sum(self.power.values())


def read_annotation(path, minimum):
    counts = {}
    for line in read_lines(path, "annotation"):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            fail(f"annotation: '{line}' cannot be read")
        counts[match.group(1)] = int(match.group(2))
    pins = sum(counts.values())
    if pins == 0:
        fail("annotation: no pins counted")
    annotated = pins - counts.get("unannotated", 0)
    share = 100.0 * annotated / pins
    if share < minimum:
        fail(f"annotation: activity on {share:.1f} % of {pins} pins, below {minimum:g} %")
    return pins, annotated, share


def read_tool_totals(path):
    totals = {}
    rows = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
    for line in read_lines(path, "power report"):
        words = line.split()
        if words and words[0] in rows and len(words) >= 5:
            try:
                totals[words[0]] = [float(word) for word in words[1:5]]
            except ValueError:
                fail(f"power report: '{line}' cannot be read")
    if set(totals) != set(rows):
        fail(f"power report: rows {sorted(set(rows) - set(totals))} are missing")
    return totals


def unit_of(name):
    if not name.startswith(("u_", "g_")):
        return None
    return name.split(".", 1)[0]


def register_group(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", base)


def popcount(value):
    return bin(value).count("1")


# ============================================================================
# Breakdown
# ============================================================================
def report(arguments):
    folder = arguments.dir
    read_lines(f"{folder}/complete.txt", "analysis")

    with open(arguments.config, "rb") as file:
        config = tomllib.load(file)
    power_config = config.get("power")
    if not power_config or "from_ns" not in power_config or "to_ns" not in power_config:
        fail(f"{arguments.config} has no [power] window")
    window_ns = power_config["to_ns"] - power_config["from_ns"]
    macro_mw = power_config.get("macro_mw", {})

    # Activity
    net_activity = {}
    for name, density, duty in read_table(arguments.activity, "activity", 3, (str, float, float)):
        net_activity[name] = (density, duty)
    pins_counted, pins_annotated, annotated_share = read_annotation(f"{folder}/annotation.rpt", arguments.min_annotated)
    missing_lines = read_lines(f"{folder}/nets_missing.txt", "net match")
    if not missing_lines[0].startswith("matched "):
        fail(f"net match: '{missing_lines[0]}' cannot be read")
    nets_matched = int(missing_lines[0].split()[1])
    nets_missing = []
    for line in missing_lines[1:]:
        if not line.startswith("missing "):
            fail(f"net match: '{line}' cannot be read")
        nets_missing.append(line.split(" ", 1)[1])

    # Clocks
    clocks = {}
    for name, period, sources in read_table(f"{folder}/clocks.tsv", "clocks", 3, (str, float, str)):
        clocks[name] = (period, sources.split())
    if not clocks:
        fail("no clocks")
    core_clock = min(clocks, key=lambda name: clocks[name][0])
    cycles = window_ns / clocks[core_clock][0]

    # Cells
    kinds = (str, str, str, int, float, float, float, float, float)
    cells = {}
    for row in read_table(f"{folder}/cells.tsv", "cells", 9, kinds):
        if row[2] not in ("macro", "clock_gate", "register", "logic"):
            fail(f"cells: kind {row[2]} of {row[0]}")
        if any(math.isnan(value) for value in row[4:7]):
            fail(f"cells: {row[0]} has no power")
        cells[row[0]] = Cell(row)

    # Connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    cell_pins = collections.defaultdict(dict)
    for net, instance, pin, direction in read_table(f"{folder}/pins.tsv", "pins", 4, (str, str, str, str)):
        if direction not in ("input", "output", "bidirect", "inout", "internal"):
            fail(f"pins: direction {direction} of {instance}/{pin}")
        port = instance == ""
        # A top input port drives its net; an output port loads it
        drives = (direction == "input") if port else (direction == "output")
        end = ("port", pin) if port else (instance, pin)
        if drives:
            drivers[net] = end
        else:
            loads[net].append(end)
        if not port:
            cell_pins[instance][pin] = net
    nets = {}
    for name, clock, length in read_table(f"{folder}/nets.tsv", "nets", 3, (str, int, float)):
        nets[name] = (clock == 1, length)

    clock_pin_power = {}
    for name, internal in read_table(f"{folder}/clock_pins.tsv", "clock pins", 2, (str, float)):
        clock_pin_power[name] = internal

    tool_totals = read_tool_totals(f"{folder}/power.rpt")

    # ------------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------------
    blocks = dict(item.split("=", 1) for item in arguments.block)
    for cell in cells.values():
        if cell.master in blocks:
            cell.group = "block"
        elif cell.kind == "macro":
            cell.group = "sram"
        elif cell.kind == "clock_gate" or cell.master.startswith("sg13g2_slgcp_"):
            cell.group = "clock"
        elif cell.kind == "register":
            cell.group = "register"
        elif cell.clock_out:
            cell.group = "clock"
        else:
            cell.group = "logic"

    # Hardened blocks take their own level's total, as sign-off adds it
    block_mw = {}
    for master, path in blocks.items():
        try:
            with open(path) as file:
                block_mw[master] = json.load(file)["total_mw"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"block {master}: {path}: {error}")
        if not block_mw[master] > 0:
            fail(f"block {master}: total of {block_mw[master]} mW")

    correction = collections.Counter()
    for cell in cells.values():
        if cell.master in macro_mw:
            correction[cell.master] += macro_mw[cell.master]
    unknown_macros = {cell.master for cell in cells.values() if cell.group == "sram"} - set(macro_mw)
    if macro_mw and unknown_macros:
        fail(f"no macro_mw for {sorted(unknown_macros)} in {arguments.config}")

    sums = {group: dict.fromkeys(PARTS, 0.0) for group in GROUPS}
    for cell in cells.values():
        if cell.group in sums:
            for part in PARTS:
                sums[cell.group][part] += cell.power[part] * 1e3
    own_mw = sum(sum(values.values()) for values in sums.values())
    block_lines = [(cell.name, cell.master, block_mw[cell.master]) for cell in cells.values() if cell.group == "block"]
    blocks_total = sum(line[2] for line in block_lines)
    correction_mw = sum(correction.values())
    total_without = own_mw + blocks_total
    total_with = total_without + correction_mw

    tool_own = tool_totals["Total"][3] * 1e3
    if abs(tool_own - own_mw) > max(0.001 * tool_own, 1e-4):
        fail(f"the cells add up to {own_mw:.4f} mW, the tool's total is {tool_own:.4f} mW")
    if not total_with > 0:
        fail("the total is zero")
    required = ["clock", "register", "logic"] + (["sram"] if macro_mw else [])
    for group in required:
        if not sum(sums[group].values()) > 0:
            fail(f"the {GROUP_TITLES[group]} draw nothing")

    # Drivers whose nets toggle in the simulation while the analysis gives
    # them no switching power
    silent = sorted({driver[0] for net, driver in drivers.items()
                     if driver[0] in cells and net_activity.get(net, (0.0, 0.0))[0] > 0
                     and cells[driver[0]].power["switching"] == 0})
    silent_macros = [name for name in silent if cells[name].kind == "macro"]

    # ------------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------------
    # A cell without a unit prefix goes to the unit holding most of the
    # registers, SRAMs and named cells that it reaches through other such
    # cells; the level's own registers count as a unit of their own
    successors = collections.defaultdict(set)
    for net, driver in drivers.items():
        if driver[0] == "port":
            continue
        for instance, pin in loads.get(net, []):
            if instance != "port" and instance in cells:
                successors[driver[0]].add(instance)

    sink_index = {}
    for cell in cells.values():
        unit = unit_of(cell.name)
        if unit is not None:
            cell.unit = unit
        elif cell.group in ("register", "sram", "block"):
            cell.unit = OWN
        if cell.unit is not None:
            sink_index[cell.name] = len(sink_index)
    unit_masks = collections.defaultdict(int)
    for name, index in sink_index.items():
        unit_masks[cells[name].unit] |= 1 << index

    reach = {}
    for start in cells:
        if start in sink_index or start in reach:
            continue
        stack = [(start, iter(successors.get(start, ())))]
        reach[start] = 0
        while stack:
            name, pending = stack[-1]
            advanced = False
            for successor in pending:
                if successor in sink_index:
                    reach[name] |= 1 << sink_index[successor]
                elif successor in reach:
                    reach[name] |= reach[successor]
                else:
                    reach[successor] = 0
                    stack.append((successor, iter(successors.get(successor, ()))))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                if stack:
                    reach[stack[-1][0]] |= reach[name]

    for name, mask in reach.items():
        cell = cells[name]
        best = None
        if mask:
            counts = sorted(((popcount(mask & unit_mask), unit) for unit, unit_mask in unit_masks.items()),
                            key=lambda item: (-item[0], item[1]))
            if counts[0][0] > 0:
                best = counts[0][1]
        cell.unit = best if best is not None else UNATTRIBUTED
        cell.rule = "fanout" if best is not None else "none"

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------
    def net_wire(net):
        """Wire capacitance in fF and the half perimeter of the pins in um."""
        points = []
        for end in loads.get(net, []) + ([drivers[net]] if net in drivers else []):
            if end[0] in cells:
                points.append((cells[end[0]].x, cells[end[0]].y))
        length = 0.0
        if len(points) > 1:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            length = (max(xs) - min(xs)) + (max(ys) - min(ys))
        return nets.get(net, (False, 0.0))[1], length

    def output_nets(name):
        return [net for net in cell_pins.get(name, {}).values() if drivers.get(net, (None,))[0] == name]

    tree_cells = {name for name, cell in cells.items() if cell.group == "clock"}
    gates = sorted(name for name in tree_cells
                   if cells[name].kind == "clock_gate" or cells[name].master.startswith("sg13g2_slgcp_"))
    level_of = {}
    clock_of = {}
    below_gate = {}
    root_wires = {}
    for clock, (period, sources) in sorted(clocks.items()):
        frontier = []
        for source in sources:
            for net, driver in drivers.items():
                if driver == ("port", source):
                    root_wires[clock] = net_wire(net)
                    frontier += [(instance, 1, None) for instance, pin in loads.get(net, [])
                                 if instance in tree_cells]
        while frontier:
            following = []
            for name, level, gate in frontier:
                if name in level_of:
                    continue
                level_of[name] = level
                clock_of[name] = clock
                below_gate[name] = gate
                below = name if name in gates else gate
                for net in output_nets(name):
                    following += [(instance, level + 1, below) for instance, pin in loads.get(net, [])
                                  if instance in tree_cells]
            frontier = following
    unreached = sorted(tree_cells - set(level_of))

    # Registers and SRAMs under each gate or on the ungated trunk
    def clock_source(name):
        """The gate that clocks a sink, '' when none does, None when no clock reaches it."""
        for pin, net in cell_pins.get(name, {}).items():
            if not nets.get(net, (False, 0))[0]:
                continue
            driver = drivers.get(net)
            if driver is None or driver[0] == name:
                continue
            if driver[0] == "port":
                return ""
            if driver[0] in gates:
                return driver[0]
            if driver[0] in level_of:
                return below_gate[driver[0]] or ""
        return None

    sinks_of_gate = collections.Counter()
    register_gate = {}
    for name, cell in cells.items():
        if cell.group in ("register", "sram"):
            source = clock_source(name)
            register_gate[name] = source
            if source:
                sinks_of_gate[source] += 1

    # ------------------------------------------------------------------------
    # Register groups off every gate
    # ------------------------------------------------------------------------
    groups = collections.OrderedDict()
    unclocked = []
    for name, cell in sorted(cells.items()):
        if cell.group != "register":
            continue
        source = register_gate.get(name)
        if source is None:
            unclocked.append(name)
            continue
        if source:
            continue
        key = register_group(name)
        entry = groups.setdefault(key, {"bits": 0, "clock_pin": 0.0, "total": 0.0, "load": 0.0})
        entry["bits"] += 1
        if name not in clock_pin_power:
            fail(f"clock pin power of {name} is missing")
        entry["clock_pin"] += clock_pin_power[name] * 1e6
        entry["total"] += cell.total() * 1e6
        toggles = 0.0
        for pin, net in cell_pins.get(name, {}).items():
            if drivers.get(net, (None,))[0] == name and net in net_activity:
                toggles = max(toggles, net_activity[net][0] * window_ns)
        entry["load"] = max(entry["load"], toggles / cycles)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    lines = []
    add = lines.append
    rule = "=" * 78
    thin = "-" * 78

    def title(text):
        add("")
        add(rule)
        add(text)
        add(rule)

    def mw(value):
        return f"{value:9.3f}"

    add(rule)
    add(f"Power breakdown of {arguments.level}, {arguments.stage} stage, {arguments.run}")
    add(rule)
    add(f"layout       {arguments.layout}")
    add(f"sources      RTL, testbench and model of {arguments.sources}")
    add(f"activity     {arguments.saif_name}, {window_ns:.1f} ns from {power_config['from_ns']:.1f} ns, "
        f"{cycles:.0f} cycles of {core_clock} at {clocks[core_clock][0]:g} ns")
    add(f"annotated    {annotated_share:.2f} % of {pins_counted} pins (at least {arguments.min_annotated:g} %), "
        f"{nets_matched} nets matched, {len(nets_missing)} without activity")
    add(f"parasitics   {arguments.parasitics}")
    for item in arguments.times:
        key, value = item.split("=", 1)
        add(f"{key:<12} {value} s")

    title("1 Groups (mW)")
    add(f"{'group':<28} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    add(thin)
    for group in GROUPS:
        values = sums[group]
        total = sum(values.values())
        if group == "sram" and total == 0 and not macro_mw:
            continue
        add(f"{GROUP_TITLES[group]:<28} {mw(values['internal'])} {mw(values['switching'])} "
            f"{mw(values['leakage'])} {mw(total)} {100 * total / total_with:6.1f}%")
    if correction_mw:
        add(f"{'SRAM correction':<28} {'':>9} {'':>9} {'':>9} {mw(correction_mw)} {100 * correction_mw / total_with:6.1f}%")
    for name, master, value in sorted(block_lines):
        add(f"{name + ' (' + master + ')':<28} {'':>9} {'':>9} {'':>9} {mw(value)} {100 * value / total_with:6.1f}%")
    add(thin)
    internal = sum(values["internal"] for values in sums.values())
    switching = sum(values["switching"] for values in sums.values())
    leakage = sum(values["leakage"] for values in sums.values())
    add(f"{'own cells':<28} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(own_mw)}")
    add(f"{'total without correction':<28} {'':>9} {'':>9} {'':>9} {mw(total_without)}")
    add(f"{'total':<28} {'':>9} {'':>9} {'':>9} {mw(total_with)}")
    add("")
    add("The tool's own grouping of the same cells (mW):")
    for key in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        add(f"  {key:<14} {mw(tool_totals[key][3] * 1e3)}")
    if correction:
        add("")
        add("SRAM correction of the sign-off configuration, added to each instance:")
        for master, value in sorted(correction.items()):
            count = sum(1 for cell in cells.values() if cell.master == master)
            add(f"  {master:<36} {count} x {macro_mw[master]:.3f} = {value:.3f} mW")

    verdict = "no sign-off figure given"
    difference = None
    if arguments.signoff_mw is not None:
        difference = 100.0 * (total_with - arguments.signoff_mw) / arguments.signoff_mw
        passed = abs(difference) <= arguments.tolerance
        verdict = (f"{total_with:.3f} mW against sign-off's {arguments.signoff_mw:.3f} mW, "
                   f"{difference:+.2f} % (tolerance {arguments.tolerance:g} %): {'PASS' if passed else 'FAIL'}")
    add("")
    add(f"sign-off     {verdict}")
    if silent:
        add(f"silent       {len(silent)} cells drive toggling nets but draw no switching power, "
            f"{len(silent_macros)} of them macros;")
        add("             the analysis carries no activity from a macro's outputs")

    title("2 Units (mW)")
    add("A unit is the first name of an instance path (u_ or g_). Cells without one go")
    add("to the unit that holds most of the registers, SRAMs and named cells in their")
    add("fanout, counted through other such cells.")
    add("")
    add(f"{'unit':<22} {'cells':>6} {'by fanout':>9} {'SRAM':>8} {'clock':>8} {'register':>8} {'logic':>8} {'total':>8} {'share':>6}")
    add(thin)
    unit_rows = collections.defaultdict(lambda: {"cells": 0, "fanout": 0, **{group: 0.0 for group in GROUPS}})
    physical = 0
    for cell in cells.values():
        if cell.group == "block":
            continue
        if cell.name not in cell_pins:
            physical += 1
            continue
        row = unit_rows[cell.unit]
        row["cells"] += 1
        row["fanout"] += cell.rule == "fanout"
        row[cell.group] += cell.total() * 1e3
    for unit, correction_value in ((cells[name].unit, macro_mw[cells[name].master])
                                   for name in cells if cells[name].master in macro_mw):
        unit_rows[unit]["sram"] += correction_value
    ordered = sorted(unit_rows.items(), key=lambda item: -sum(item[1][group] for group in GROUPS))
    for unit, row in ordered:
        total = sum(row[group] for group in GROUPS)
        add(f"{unit:<22} {row['cells']:>6} {row['fanout']:>9} {row['sram']:8.3f} {row['clock']:8.3f} "
            f"{row['register']:8.3f} {row['logic']:8.3f} {total:8.3f} {100 * total / total_with:5.1f}%")
    for name, master, value in sorted(block_lines):
        add(f"{name + ' block':<22} {'':>6} {'':>9} {'':>8} {'':>8} {'':>8} {'':>8} {value:8.3f} {100 * value / total_with:5.1f}%")
    if correction_mw:
        add("The SRAM column holds each macro's correction.")
    add(f"{physical} cells without signal pins (fill, decap, tap) are left out.")

    title("3 Clock tree by level")
    add("Level 1 is driven by the clock port. Wire is the capacitance of each cell's")
    add(f"output nets ({arguments.parasitics}) and the half perimeter of the cells on them.")
    tree_total = sum(cells[name].total() for name in tree_cells) * 1e3

    def wires(names):
        values = [net_wire(net) for name in names for net in output_nets(name)]
        return sum(value[0] for value in values), sum(value[1] for value in values)

    for clock in sorted(clocks):
        members = [name for name in level_of if clock_of[name] == clock]
        if not members:
            continue
        add("")
        add(f"{clock}: {len(members)} cells; the port's own net {root_wires.get(clock, (0.0, 0.0))[0]:.1f} fF")
        add(f"{'level':>5} {'cells':>6} {'gates':>6} {'below gate':>10} {'internal':>9} {'switching':>9} "
            f"{'total mW':>9} {'wire fF':>8} {'wire um':>8}")
        by_level = collections.defaultdict(list)
        for name in members:
            by_level[level_of[name]].append(name)
        for level in sorted(by_level):
            names = by_level[level]
            internal_level = sum(cells[name].power["internal"] for name in names) * 1e3
            switching_level = sum(cells[name].power["switching"] for name in names) * 1e3
            total_level = sum(cells[name].total() for name in names) * 1e3
            capacitance, length = wires(names)
            add(f"{level:>5} {len(names):>6} {sum(name in gates for name in names):>6} "
                f"{sum(bool(below_gate[name]) for name in names):>10} {internal_level:9.3f} {switching_level:9.3f} "
                f"{total_level:9.3f} {capacitance:8.0f} {length:8.0f}")

    trunk = [name for name in level_of if name not in gates and not below_gate[name]]
    under = [name for name in level_of if below_gate[name]]
    parts = (("trunk above every gate", trunk), ("clock gates", gates), ("below gates", under))
    all_capacitance, all_length = wires(list(level_of))
    add("")
    add(f"{'part of the tree':<24} {'cells':>6} {'total mW':>9} {'share':>7} {'wire fF':>8} {'share':>7} {'wire um':>8} {'share':>7}")
    for label, names in parts:
        power = sum(cells[name].total() for name in names) * 1e3
        capacitance, length = wires(names)
        add(f"{label:<24} {len(names):>6} {power:9.3f} {100 * power / tree_total:6.1f}% "
            f"{capacitance:8.0f} {100 * capacitance / all_capacitance:6.1f}% "
            f"{length:8.0f} {100 * length / all_length:6.1f}%")
    if unreached:
        add(f"{len(unreached)} clock cells are not reached from a clock port: {', '.join(unreached[:5])}")

    title("4 Clock gates")
    add("Enable is the share of the window in which the gate's enable input is high,")
    add("which equals its share of cycles for an enable that changes on the clock.")
    add("")
    width = max([len(gate) for gate in gates] + [4])
    add(f"{'gate':<{width}} {'unit':<16} {'enable':>7} {'sinks':>6} {'gate uW':>8} {'tree uW':>8}")
    add(thin)
    gate_rows = []
    for gate in gates:
        enable_net = cell_pins.get(gate, {}).get("GATE")
        if enable_net is None or enable_net not in net_activity:
            fail(f"gate {gate} has no enable activity")
        subtree = sum(cells[name].total() for name in under if below_gate[name] == gate) * 1e6
        gate_rows.append((gate, cells[gate].unit, net_activity[enable_net][1], sinks_of_gate[gate],
                          cells[gate].total() * 1e6, subtree))
    for gate, unit, enable, sinks, power, subtree in gate_rows:
        add(f"{gate:<{width}} {unit:<16} {100 * enable:6.1f}% {sinks:>6} {power:8.2f} {subtree:8.2f}")

    title("5 Register groups off every clock gate")
    add("Bits of one name with the bit index taken off. Clock pin is the internal power")
    add("of the group's clock pins alone. Load is the largest share of window cycles in")
    add("which one bit's output toggled, a lower bound of the share in which it loads.")
    add("")
    width = max([len(key) for key in groups] + [5])
    add(f"{'group':<{width}} {'bits':>5} {'clock pin uW':>12} {'total uW':>9} {'load':>7}")
    add(thin)
    ordered_groups = sorted(groups.items(), key=lambda item: -item[1]["clock_pin"])
    for key, entry in ordered_groups:
        add(f"{key:<{width}} {entry['bits']:>5} {entry['clock_pin']:12.2f} {entry['total']:9.2f} {100 * entry['load']:6.2f}%")
    add(thin)
    ungated_bits = sum(entry["bits"] for entry in groups.values())
    add(f"{len(groups)} groups, {ungated_bits} bits, "
        f"{sum(entry['clock_pin'] for entry in groups.values()) / 1e3:.3f} mW at their clock pins; "
        f"{sum(1 for entry in groups.values() if entry['bits'] >= 2)} groups of two bits or more")
    if unclocked:
        add(f"{len(unclocked)} registers have no clock: {', '.join(unclocked[:5])}")

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as file:
        file.write(text)

    summary = {
        "level": arguments.level,
        "stage": arguments.stage,
        "run": arguments.run,
        "total_mw": total_with,
        "total_without_correction_mw": total_without,
        "correction_mw": correction_mw,
        "groups_mw": {group: sums[group] for group in GROUPS},
        "blocks_mw": blocks_total,
        "annotated_pct": annotated_share,
        "signoff_mw": arguments.signoff_mw,
        "difference_pct": difference,
        "clock_tree_mw": tree_total,
        "trunk_mw": sum(cells[name].total() for name in trunk) * 1e3,
        "gates": len(gates),
        "silent_cells": len(silent),
        "ungated_groups": len(groups),
        "ungated_bits": ungated_bits,
    }
    with open(arguments.summary, "w") as file:
        json.dump(summary, file, indent=1)

    print(f"POWER-BREAKDOWN {arguments.level} {arguments.stage}: {total_with:.3f} mW "
          f"({total_without:.3f} mW without the SRAM correction), {verdict}")
    print(f"POWER-BREAKDOWN report {arguments.out}")
    if difference is not None and abs(difference) > arguments.tolerance:
        fail(f"{difference:+.2f} % from sign-off's {arguments.signoff_mw:.3f} mW, beyond {arguments.tolerance:g} %")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("activity")
    command.add_argument("--saif", required=True)
    command.add_argument("--scope", required=True)
    command.add_argument("--from-ns", type=float, required=True)
    command.add_argument("--to-ns", type=float, required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("report")
    command.add_argument("--dir", required=True)
    command.add_argument("--activity", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--stage", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--sources", required=True)
    command.add_argument("--saif-name", required=True)
    command.add_argument("--parasitics", required=True)
    command.add_argument("--block", action="append", default=[])
    command.add_argument("--signoff-mw", type=float)
    command.add_argument("--tolerance", type=float, default=3.0)
    command.add_argument("--min-annotated", type=float, default=95.0)
    command.add_argument("--times", action="append", default=[])
    command.add_argument("--out", required=True)
    command.add_argument("--summary", required=True)

    arguments = parser.parse_args()
    if arguments.command == "activity":
        activity(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
