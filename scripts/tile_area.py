#!/usr/bin/env python3
# ============================================================================
# tile_area.py : standard-cell area of a level by class and module
# ============================================================================
import argparse
import json
import re
import sys

STAGES = ("synthesis", "floorplan", "routed")

CLASSES = (
    "flops",
    "scan flops",
    "clock gates",
    "lockup latches",
    "combinational logic",
    "synthesis buffers and inverters",
    "timing-repair buffers",
    "port buffers",
    "hold buffers",
    "clock-tree buffers",
    "tie cells",
    "taps",
    "antenna diodes",
    "fill",
)
SEQUENTIAL = ("flops", "scan flops", "clock gates", "lockup latches")

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FLOP = re.compile(r"^sg13g2_df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
LATCH = re.compile(r"^sg13g2_dl[hl]")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")

# Names the layout gives to the cells it adds
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clkgate)_")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$|^scan_out_buffer_\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|remap|clone|gate_clone)\d+$")

TOP = "top level"


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path}:{number}: size not read: {line.strip()}")
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    base = pin.split("[")[0]
                    masters[name]["pins"][pin] = words[1]
                    masters[name]["pins"][base] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if masters[name]["area"] is None:
                            raise ParseError(f"{path}:{number}: {name} has no size")
                        name = None
    return masters


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def verilog_names(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def expand(token, vectors):
    token = re.sub(r"\s+", "", token)
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", token)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{plain(base)}[{i}]" for i in range(high, low + step, step)]
    if plain(token) in vectors:
        high, low = vectors[plain(token)]
        step = -1 if high >= low else 1
        return [f"{plain(token)}[{i}]" for i in range(high, low + step, step)]
    return [plain(token)]


def read_verilog(path, masters):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(3)
    if not modules:
        raise ParseError(f"{path}: no module")
    used = set()
    for body in modules.values():
        used.update(re.findall(r"^\s*(\S+)\s+\S+\s*\(", body, re.M))
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"{path}: no single top module ({', '.join(tops)})")

    design = {"cells": {}, "nets": {}, "ports": {}, "hierarchical": len(modules) > 1}
    flatten(path, modules, tops[0], "", design, masters)
    return design


def flatten(path, modules, module, prefix, design, masters):
    vectors = {}
    for statement in modules[module].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            rest = words[1] if len(words) > 1 else ""
            bounds = re.match(r"\[(\d+):(\d+)\]\s*", rest)
            if bounds:
                rest = rest[bounds.end():]
            for name in (plain(n.strip()) for n in rest.split(",")):
                if bounds:
                    vectors[name] = (int(bounds.group(1)), int(bounds.group(2)))
                if not prefix and words[0] != "wire":
                    for bit in expand(name, vectors):
                        design["ports"][bit] = words[0].upper()
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise ParseError(f"{path}: statement not read in {module}: {statement[:80]}")
        master, name, body = match.group(1), prefix + plain(match.group(2)), match.group(3)
        if master in modules:
            flatten(path, modules, master, name + ".", design, masters)
            continue
        if master not in masters:
            raise ParseError(f"{path}: {name} is of unknown master {master}")
        design["cells"][name] = master
        connection = r"\s*\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)"
        if re.sub(connection, "", body, flags=re.S).strip():
            raise ParseError(f"{path}: connections of {name} not read")
        for pin, value in re.findall(connection, body, re.S):
            if not value:
                continue
            if value.startswith("{"):
                tokens = [t for t in verilog_names(value.strip("{} ")) if t != ","]
            else:
                tokens = [value]
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise ParseError(f"{path}: {master} has no pin {pin}")
            for token in tokens:
                if re.fullmatch(r"\d+'[bBhHdD]\w+", token):
                    continue
                for net in expand(token, vectors):
                    design["nets"].setdefault(prefix + net if prefix else net, []).append((name, pin, direction))


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters):
    design = {"cells": {}, "nets": {}, "ports": {}, "hierarchical": False}
    section = None
    statement = []
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise ParseError(f"{path}:{number}: entry not read: {' '.join(statement[:6])}")
            name = unescape(statement[1])
            if section == "COMPONENTS":
                if statement[2] not in masters:
                    raise ParseError(f"{path}:{number}: {name} is of unknown master {statement[2]}")
                design["cells"][name] = statement[2]
            elif section == "PINS":
                if "DIRECTION" in statement and "SPECIAL" not in statement:
                    net = unescape(statement[statement.index("NET") + 1])
                    design["ports"][net] = statement[statement.index("DIRECTION") + 1]
            else:
                read_def_net(path, number, name, statement, design, masters)
            statement = []
    if not design["cells"]:
        raise ParseError(f"{path}: no components")
    return design


def read_def_net(path, number, name, statement, design, masters):
    pins = []
    position = 2
    while position < len(statement) and statement[position] == "(":
        if position + 3 >= len(statement) or statement[position + 3] != ")":
            raise ParseError(f"{path}:{number}: connection of {name} not read")
        cell, pin = unescape(statement[position + 1]), statement[position + 2]
        if cell == "PIN":
            pins.append((None, pin, None))
        else:
            if cell not in design["cells"]:
                raise ParseError(f"{path}:{number}: net {name} names no cell {cell}")
            direction = masters[design["cells"][cell]]["pins"].get(pin)
            if direction is None:
                raise ParseError(f"{path}:{number}: {design['cells'][cell]} has no pin {pin}")
            pins.append((cell, pin, direction))
        position += 4
    if statement[position] not in ("+", ";"):
        raise ParseError(f"{path}:{number}: net {name} not read at {statement[position]}")
    design["nets"][name] = [(c, p, d) for c, p, d in pins if c is not None]


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A cell that is not in the synthesized netlist must carry one of the names
# that the layout gives, so that no added cell is counted as logic
def cell_class(name, master, view, synthesized):
    kind = view["class"]
    if kind == "BLOCK":
        return "macro"
    if kind == "CORE SPACER":
        return "fill"
    if kind == "CORE ANTENNACELL":
        return "antenna diodes"
    if kind == "CORE WELLTAP":
        return "taps"
    if SCAN_FLOP.match(master):
        return "scan flops"
    if FLOP.match(master):
        return "flops"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if LATCH.match(master):
        return "lockup latches"
    if TIE.match(master):
        return "tie cells"
    if synthesized is None or name in synthesized:
        return "synthesis buffers and inverters" if BUFFER.match(master) else "combinational logic"
    if CLOCK_TREE_NAME.match(name):
        return "clock-tree buffers"
    if HOLD_NAME.match(name):
        return "hold buffers"
    if PORT_NAME.match(name):
        return "port buffers"
    if REPAIR_NAME.match(name):
        return "timing-repair buffers" if BUFFER.match(master) else "combinational logic"
    raise ParseError(f"{name} ({master}) is neither in the synthesized netlist nor named as a layout cell")


def named_module(name):
    return name.split(".")[0] if "." in name and name.startswith("u_") else TOP


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
# Registers, clock gates and macros carry their module in their names. Any
# other cell goes to the modules of the registers, macros and outputs that
# its fan-out cone reaches, in proportion to how many of them it reaches. In
# a netlist that keeps its modules, every cell goes by its instance path.
def module_shares(design, classes):
    cells = design["cells"]
    if design["hierarchical"]:
        return {name: {named_module(name): 1.0} for name in cells}, 0

    is_sink = {name: classes[name] in SEQUENTIAL or classes[name] == "macro" for name in cells}
    sinks = [name for name in cells if is_sink[name]]
    outputs = [port for port, direction in design["ports"].items() if direction == "OUTPUT"]
    bit = {name: 1 << i for i, name in enumerate(sinks + [("port", p) for p in outputs])}
    owner = {}
    for name in sinks:
        owner.setdefault(named_module(name), 0)
        owner[named_module(name)] |= bit[name]
    for port in outputs:
        owner.setdefault(TOP, 0)
        owner[TOP] |= bit[("port", port)]

    loads = {}
    drives = {}
    for net, pins in design["nets"].items():
        for cell, pin, direction in pins:
            if direction == "OUTPUT":
                drives.setdefault(cell, []).append(net)
            else:
                loads.setdefault(net, []).append(cell)
    port_mask = {port: bit[("port", port)] for port in outputs}

    def net_mask(net):
        mask = port_mask.get(net, 0)
        for load in loads.get(net, ()):
            mask |= bit[load] if is_sink[load] else cone[load]
        return mask

    # Fan-out cones, walked without recursion
    cone = {}
    for start in cells:
        if start in cone or is_sink[start]:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            cell, done = stack.pop()
            if done:
                on_path.discard(cell)
                cone[cell] = 0
                for net in drives.get(cell, ()):
                    cone[cell] |= net_mask(net)
                continue
            if cell in cone:
                continue
            if cell in on_path:
                raise ParseError(f"combinational loop through {cell}")
            on_path.add(cell)
            stack.append((cell, True))
            for net in drives.get(cell, ()):
                stack.extend((load, False) for load in loads.get(net, ())
                             if not is_sink[load] and load not in cone)

    # Cells without outputs (diodes) take the loads of their net
    for net, pins in design["nets"].items():
        mask = None
        for cell, pin, direction in pins:
            if cell not in drives and not is_sink[cell]:
                mask = net_mask(net) if mask is None else mask
                cone[cell] = cone.get(cell, 0) | mask

    shares = {}
    unreached = 0
    for name in cells:
        if is_sink[name] or classes[name] == "fill":
            shares[name] = {named_module(name): 1.0}
            continue
        mask = cone.get(name, 0)
        total = mask.bit_count()
        if total == 0:
            shares[name] = {TOP: 1.0}
            unreached += 1
            continue
        shares[name] = {module: (mask & bits).bit_count() / total
                        for module, bits in owner.items() if mask & bits}
    return shares, unreached


# ----------------------------------------------------------------------------
# Report of one stage
# ----------------------------------------------------------------------------
def register_group(name):
    local = name.split(".", 1)[1] if named_module(name) != TOP else name
    return re.split(r"[\[$]", local)[0]


def stage_report(design, masters, synthesized):
    classes = {name: cell_class(name, master, masters[master], synthesized)
               for name, master in design["cells"].items()}
    shares, unreached = module_shares(design, classes)
    by_class = dict.fromkeys(CLASSES, 0.0)
    by_module = {}
    matrix = {}
    registers = {}
    macros = 0.0
    for name, master in design["cells"].items():
        area = masters[master]["area"]
        kind = classes[name]
        if kind == "macro":
            macros += area
            continue
        by_class[kind] += area
        if kind == "fill":
            continue
        if kind in SEQUENTIAL:
            key = f"{named_module(name)}|{register_group(name)}"
            registers[key] = registers.get(key, 0.0) + area
        for module, share in shares[name].items():
            by_module[module] = by_module.get(module, 0.0) + share * area
            key = f"{module}|{kind}"
            matrix[key] = matrix.get(key, 0.0) + share * area
    counted = sum(area for kind, area in by_class.items() if kind != "fill")
    sequential = sum(1 for kind in classes.values() if kind in SEQUENTIAL)
    return {"classes": by_class, "modules": by_module, "matrix": matrix, "registers": registers,
            "macros": macros, "counted": counted, "cells": len(design["cells"]),
            "sequential": sequential, "unreached": unreached}


# ----------------------------------------------------------------------------
# Flow figures
# ----------------------------------------------------------------------------
def flow_figure(path, pattern):
    figures = []
    with open(path) as log:
        for line in log:
            match = re.search(pattern, line)
            if match:
                figures.append(float(match.group(1)))
    if not figures:
        raise ParseError(f"{path}: no line matches {pattern}")
    return figures[-1]


# The flow prints its design area in whole um2
FLOW_CHECKS = {
    "synthesis": ("2_1_floorplan.log", r"Total instances area:\s+([\d.]+)", 0.01),
    "floorplan": ("2_4_floorplan_pdn.log", r"^Design area ([\d.]+) um", 1.0),
    "routed": ("6_report.log", r"^Design area ([\d.]+) um", 1.0),
}


def check_flow(stage, report, logs):
    log, pattern, tolerance = FLOW_CHECKS[stage]
    flow = flow_figure(f"{logs}/{log}", pattern) - report["macros"]
    report["flow"] = flow
    if abs(report["counted"] - flow) > tolerance:
        raise ParseError(f"{stage}: {report['counted']:.3f} um2 counted, the flow's {log} gives {flow:.3f}")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(headings, rows):
    widths = [max(len(str(row[i])) for row in [headings] + rows) for i in range(len(headings))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) if i == 0 else h.rjust(w) for i, (h, w) in enumerate(zip(headings, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                               for i, (c, w) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,.0f}"


def signed(value):
    text = f"{value:+,.0f}"
    return "0" if text in ("+0", "-0") else text


def compare(before, after, labels):
    stages = [s for s in STAGES if s in before["stages"] and s in after["stages"]]
    headings = []
    for stage in stages:
        headings += [f"{labels[0]} {stage[:5]}", f"{labels[1]} {stage[:5]}", "diff"]

    def row(label, pick):
        cells = [label]
        for stage in stages:
            a, b = pick(before["stages"][stage]), pick(after["stages"][stage])
            if a is None or b is None:
                cells += ["--", "--", "--"]
            else:
                cells += [number(a), number(b), signed(b - a)]
        return cells

    rows = [row(kind, lambda figures, kind=kind: figures["classes"][kind]) for kind in CLASSES[:-1]]
    rows.append(row("total, fill left out", lambda figures: figures["counted"]))
    rows.append(row("flow's figure", lambda figures: figures.get("flow")))
    rows.append(row("fill", lambda figures: figures["classes"]["fill"]))
    tables = [("Standard-cell area by class, um2", rst_table(["Class"] + headings, rows))]

    modules = sorted(set().union(*(before["stages"][s]["modules"] for s in stages),
                                 *(after["stages"][s]["modules"] for s in stages)),
                     key=lambda m: (m == TOP, m))
    rows = [row(module, lambda figures, module=module: figures["modules"].get(module, 0.0)) for module in modules]
    tables.append(("Standard-cell area by module, um2, fill left out", rst_table(["Module"] + headings, rows)))
    return tables


def delta(columns, rows):
    loaded = {}

    def figures(path):
        if path not in loaded:
            with open(path) as report:
                loaded[path] = json.load(report)["stages"]
        return loaded[path]

    floorplan = [all("floorplan" in figures(files[2 * i]) and "floorplan" in figures(files[2 * i + 1])
                     for _, files in rows) for i in range(len(columns))]
    headings = ["Change", "registers"]
    for column, both in zip(columns, floorplan):
        headings += [f"{column}, synth"] + ([f"{column}, floor"] if both else [])
    table = []
    for label, files in rows:
        if len(files) != 2 * len(columns):
            raise ParseError(f"{label}: {len(columns)} pairs of reports wanted")
        first = figures(files[0])["synthesis"], figures(files[1])["synthesis"]
        cells = [label, signed(first[1]["sequential"] - first[0]["sequential"])]
        for i, both in enumerate(floorplan):
            before, after = figures(files[2 * i]), figures(files[2 * i + 1])
            cells.append(signed(after["synthesis"]["counted"] - before["synthesis"]["counted"]))
            if both:
                cells.append(signed(after["floorplan"]["counted"] - before["floorplan"]["counted"]))
        table.append(cells)
    return rst_table(headings, table)


def largest(report, count):
    stage = report["stages"]["floorplan"] if "floorplan" in report["stages"] else report["stages"]["synthesis"]
    pairs = sorted(stage["matrix"].items(), key=lambda item: -item[1])[:count]
    rows = []
    for key, area in pairs:
        module, kind = key.split("|")
        groups = sorted(((k.split("|")[1], a) for k, a in stage["registers"].items()
                         if k.split("|")[0] == module), key=lambda item: -item[1])
        named = ", ".join(f"{g} {a:,.0f}" for g, a in groups[:3]) if kind in SEQUENTIAL else ""
        rows.append([f"{module} {kind}", number(area), named])
    return rst_table(["Module and class", "um2", "largest registers, um2"], rows)


def plain_report(report):
    for stage, figures in report["stages"].items():
        print(f"{stage}: {figures['cells']} cells, macros {figures['macros']:,.3f} um2, "
              f"counted {figures['counted']:,.3f} um2", end="")
        if "flow" in figures:
            print(f", flow {figures['flow']:,.3f} um2", end="")
        print(f", {figures['unreached']} cells reach no register")
        for kind in CLASSES:
            print(f"  {kind:34s} {figures['classes'][kind]:12,.3f}")
        for module, area in sorted(figures["modules"].items(), key=lambda item: -item[1]):
            print(f"  {module:34s} {area:12,.3f}")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a level by class and module")
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report")
    report.add_argument("--lef", action="append", required=True)
    report.add_argument("--netlist", required=True)
    report.add_argument("--floorplan")
    report.add_argument("--routed")
    report.add_argument("--logs", help="flow logs whose area lines the sums must equal")
    report.add_argument("--json")
    table = commands.add_parser("compare")
    table.add_argument("before")
    table.add_argument("after")
    table.add_argument("--labels", nargs=2, default=("before", "after"))
    table.add_argument("--largest", type=int, default=5)
    changes = commands.add_parser("delta")
    changes.add_argument("--columns", nargs="+", required=True)
    changes.add_argument("--row", nargs="+", action="append", required=True, metavar="LABEL REPORT")
    args = parser.parse_args()

    try:
        if args.command == "report":
            masters = read_lef(args.lef)
            netlist = read_verilog(args.netlist, masters)
            synthesized = set(netlist["cells"])
            result = {"stages": {"synthesis": stage_report(netlist, masters, None)}}
            for stage, path in (("floorplan", args.floorplan), ("routed", args.routed)):
                if path:
                    result["stages"][stage] = stage_report(read_def(path, masters), masters, synthesized)
            if args.logs:
                for stage in result["stages"]:
                    check_flow(stage, result["stages"][stage], args.logs)
            plain_report(result)
            if args.json:
                with open(args.json, "w") as out:
                    json.dump(result, out, indent=1)
        elif args.command == "compare":
            with open(args.before) as a, open(args.after) as b:
                before, after = json.load(a), json.load(b)
            print(f".. Generated by scripts/tile_area.py compare from {args.before} and {args.after}\n")
            for title, text in compare(before, after, args.labels):
                print(f"{title}\n\n{text}\n")
            print(f"Largest contributors of {args.labels[1]}, um2\n\n{largest(after, args.largest)}")
        else:
            print(".. Generated by scripts/tile_area.py delta\n")
            print(delta(args.columns, [(row[0], row[1:]) for row in args.row]))
    except (ParseError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"tile_area: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
