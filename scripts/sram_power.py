#!/usr/bin/env python3
# ============================================================================
# sram_power.py : SRAM power correction from counted accesses
# ============================================================================
import argparse
import collections
import itertools
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.0005
CORNER = "typ_1p20V_25C"

# Tile SRAM instances, their macros and ports, in the monitor's names
INSTANCES = {
    "SYN": ("RM_IHPSG13_1P_512x64_c2_bm_bist", ["A"]),
    "RB0": ("RM_IHPSG13_2P_512x32_c2_bm_bist", ["A", "B"]),
    "RB1": ("RM_IHPSG13_2P_512x32_c2_bm_bist", ["A", "B"]),
    "NS":  ("RM_IHPSG13_2P_256x32_c2_bm_bist", ["A", "B"]),
    "PT":  ("RM_IHPSG13_1P_256x48_c2_bm_bist", ["A"]),
}

# Enable pins (MEN, WEN, REN) of a port in each counted state
STATES = {
    "read":  (1, 0, 1),
    "write": (1, 1, 0),
    "idle":  (0, 0, 0),
}


PowerGroup = collections.namedtuple("PowerGroup", "when function pins energy")


def fail(message):
    print(f"SRAM-POWER FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        string, punctuation, word = match.groups()
        if string is not None:
            result.append(("value", string[1:-1]))
        elif punctuation is not None:
            result.append((punctuation, punctuation))
        else:
            result.append(("value", word))
    if text[position:].strip():
        raise ValueError(f"unreadable text at character {position}")
    return result


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def parse_statements(items, position, group):
    while position < len(items) and items[position][0] != "}":
        kind, name = items[position]
        if kind != "value":
            raise ValueError(f"statement starts with '{name}'")
        position += 1
        if items[position][0] == ":":
            value = items[position + 1][1]
            position += 2
            if position < len(items) and items[position][0] == ";":
                position += 1
            group.attributes[name] = value
            continue
        if items[position][0] != "(":
            raise ValueError(f"'{name}' is followed by '{items[position][1]}'")
        position += 1
        arguments = []
        while items[position][0] != ")":
            if items[position][0] == "value":
                arguments.append(items[position][1])
            position += 1
        position += 1
        if position < len(items) and items[position][0] == "{":
            child = Group(name, arguments)
            position = parse_statements(items, position + 1, child)
            if position >= len(items) or items[position][0] != "}":
                raise ValueError(f"group {name} ({', '.join(arguments)}) is not closed")
            position += 1
            group.groups.append(child)
        else:
            if position < len(items) and items[position][0] == ";":
                position += 1
            group.complex[name] = arguments
    return position


def read_liberty(path):
    try:
        with open(path) as handle:
            items = tokens(handle.read())
        top = Group("file", [])
        position = parse_statements(items, 0, top)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    if position != len(items):
        fail(f"{path} has text after its last group")
    return top


# ----------------------------------------------------------------------------
# Conditions of internal power groups
# ----------------------------------------------------------------------------
# Operators ! & | and parentheses, which is all the kit's SRAM tables use
def condition(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!&|()]|\S", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take() if peek() else None
        if item == "!":
            operand = primary()
            return lambda pins: not operand(pins)
        if item == "(":
            inner = alternatives()
            if take() != ")":
                raise ValueError("unbalanced parentheses")
            return inner
        if item and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*", item):
            return lambda pins: bool(pins[item])
        raise ValueError(f"unexpected '{item}'")

    def terms():
        operands = [primary()]
        while peek() == "&":
            take()
            operands.append(primary())
        return lambda pins: all(operand(pins) for operand in operands)

    def alternatives():
        operands = [terms()]
        while peek() == "|":
            take()
            operands.append(terms())
        return lambda pins: any(operand(pins) for operand in operands)

    function = alternatives()
    if peek() is not None:
        raise ValueError(f"unexpected '{peek()}'")
    names = sorted(set(item for item in items if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*", item)))
    return function, names


def scalar_energy(group, kind, where):
    tables = group.find(kind)
    if len(tables) != 1:
        fail(f"{where} has {len(tables)} {kind} tables")
    table = tables[0]
    values = table.complex.get("values")
    if table.arguments != ["scalar"] or not values or len(values) != 1:
        fail(f"{where} has a {kind} table that is not scalar")
    try:
        return float(values[0])
    except ValueError:
        fail(f"{where} has {kind} value '{values[0]}'")


def clock_groups(liberty_dir, macro, side):
    path = os.path.join(liberty_dir, f"{macro}_{CORNER}.lib")
    if not os.path.isfile(path):
        fail(f"no typical Liberty {path}")
    libraries = read_liberty(path).find("library")
    cells = [cell for library in libraries for cell in library.find("cell", macro)]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells named {macro}")
    pins = cells[0].find("pin", f"{side}_CLK")
    if len(pins) != 1:
        fail(f"{path} has no pin {side}_CLK in {macro}")
    groups = []
    for group in pins[0].find("internal_power"):
        where = f"{macro} {side}_CLK internal_power"
        when = group.attributes.get("when")
        if when is None:
            fail(f"{where} has a group without a when condition, which this method does not price")
        where = f"{where} when \"{when}\""
        try:
            function, names = condition(when)
        except (ValueError, IndexError) as error:
            fail(f"{where}: {error}")
        unknown = [name for name in names if name not in (f"{side}_MEN", f"{side}_WEN", f"{side}_REN")]
        if unknown:
            fail(f"{where} depends on {', '.join(unknown)}, which the counts do not give")
        energy = scalar_energy(group, "rise_power", where) + scalar_energy(group, "fall_power", where)
        groups.append(PowerGroup(when, function, names, energy))
    if not groups:
        fail(f"{path} has no internal_power group on {side}_CLK")
    return groups


# ============================================================================
# Counts
# ============================================================================
def read_counts(path, window_ps):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the count log: {error}")
    if any(line.startswith("BENCH FAIL") for line in lines) or "BENCH PASS" not in lines:
        fail(f"the workload run in {path} did not end with BENCH PASS")
    count_lines = [line for line in lines if line.startswith("SRAM-COUNT ")]
    if len(count_lines) != 1:
        fail(f"{path} holds {len(count_lines)} SRAM-COUNT lines, not one")
    counts = {}
    for field in count_lines[0].split()[1:]:
        key, equals, value = field.partition("=")
        if not equals or not value.isdigit() or key in counts:
            fail(f"unreadable field '{field}' in the SRAM-COUNT line")
        counts[key] = int(value)
    needed = ["from_ps", "to_ps", "clk_edges"] + [
        f"{instance}.{side}.{what}" for instance, (_, sides) in INSTANCES.items()
        for side in sides for what in ("edges", "read", "write", "other")]
    missing = [key for key in needed if key not in counts]
    if missing:
        fail(f"the SRAM-COUNT line lacks {', '.join(missing)}")
    if (counts["from_ps"], counts["to_ps"]) != window_ps:
        fail(f"the count covers {counts['from_ps']} to {counts['to_ps']} ps, "
             f"not the configured window {window_ps[0]} to {window_ps[1]} ps")
    return counts


# ============================================================================
# Configuration
# ============================================================================
def read_window(config, design):
    try:
        with open(config, "rb") as handle:
            power = tomllib.load(handle)["power"]
        from_ns, to_ns = float(power["from_ns"]), float(power["to_ns"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no [power] window in {config}: {error}")
    if "workload" in power:
        fail(f"{config} names its own [power] workload, which the monitor does not take")
    try:
        with open(design) as handle:
            description = json.load(handle)
        period_ns = float(description["clocks"][0]["period_ns"])
        runs = [entry for entry in description["bench"]["plusargs"] if "workload" in entry]
    except (OSError, KeyError, IndexError, ValueError) as error:
        fail(f"no clock period or bench runs in {design}: {error}")
    if not runs:
        fail(f"{design} has no workload run")
    return power, from_ns, to_ns, period_ns, runs[0]


# Only the value on each macro_mw line is rewritten, so the comments stay
def update(path, values):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    section = None
    written = set()
    for number, line in enumerate(lines):
        header = re.match(r"\s*\[+\s*([^\]]+?)\s*\]+", line)
        if header:
            section = header.group(1)
            continue
        match = re.match(r"(\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*)([-+0-9.eE]+)(.*)", line, re.S)
        if section == "power" and match:
            macro = match.group(2)
            if macro not in values or macro in written:
                fail(f"{path} line {number + 1}: macro_mw for {macro} is unknown or repeated")
            lines[number] = f"{match.group(1)}{values[macro]:.3f}{match.group(4)}"
            written.add(macro)
    missing = sorted(set(values) - written)
    if missing:
        fail(f"{path} has no macro_mw line for {', '.join(missing)} to write")
    with open(path, "w") as handle:
        handle.write("".join(lines))
    with open(path, "rb") as handle:
        check = tomllib.load(handle)["power"]["macro_mw"]
    if any(abs(check[macro] - value) > TOLERANCE_MW for macro, value in values.items()):
        fail(f"{path} does not read back the values written")
    print(f"SRAM-POWER UPDATED: macro_mw in {path} written from the counts")


# ============================================================================
# Power
# ============================================================================
def independent_probability(function, names, duties):
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(names)):
        pins = dict(zip(names, values))
        if function(pins):
            weight = 1.0
            for name, value in pins.items():
                weight *= duties[name] if value else 1.0 - duties[name]
            total += weight
    return total


def main():
    parser = argparse.ArgumentParser(description="SRAM power correction of the tile from counted accesses")
    parser.add_argument("counts", nargs="?", help="log of the monitor's workload run")
    parser.add_argument("--config", default="signoff/snn_tile.toml")
    parser.add_argument("--design", default="designs/snn_tile.json")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                             "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--plusargs", action="store_true", help="print the monitor run's plusargs and stop")
    parser.add_argument("--update", action="store_true", help="write the recomputed macro_mw into the configuration")
    arguments = parser.parse_args()

    # Window and period. With no seed given the testbench takes its own
    # default, as sign-off's activity run does.
    power, from_ns, to_ns, period_ns, workload = read_window(arguments.config, arguments.design)
    configured = dict(power.get("macro_mw", {}))
    if arguments.plusargs:
        print(f"{workload} +period_ns={period_ns:g} +window_from_ps={round(from_ns * 1000)} "
              f"+window_to_ps={round(to_ns * 1000)}")
        return
    if not arguments.counts:
        fail("no count log given")
    window_ns = to_ns - from_ns
    periods = window_ns / period_ns
    if window_ns <= 0 or abs(periods - round(periods)) > 1e-6:
        fail(f"the window {from_ns} to {to_ns} ns is not a whole number of {period_ns} ns periods")
    edges = round(periods)

    counts = read_counts(arguments.counts, (round(from_ns * 1000), round(to_ns * 1000)))
    if counts["clk_edges"] != edges:
        fail(f"the run had {counts['clk_edges']} clk edges in the window, not {edges} of {period_ns} ns")

    # Counted and independent power of each instance
    instance_power = {}
    rows = []
    for instance, (macro, sides) in INSTANCES.items():
        counted = independent = 0.0
        for side in sides:
            port = f"{instance}.{side}"
            reads, writes, other = (counts[f"{port}.{what}"] for what in ("read", "write", "other"))
            if counts[f"{port}.edges"] != edges:
                fail(f"{port} was clocked on {counts[port + '.edges']} of the window's {edges} edges")
            if other:
                fail(f"{port} had {other} edges with enables neither idle, a read nor a write")
            if reads + writes > edges:
                fail(f"{port} counts {reads + writes} accesses in {edges} edges")
            groups = clock_groups(arguments.liberty_dir, macro, side)

            # Counted: each edge priced at the pin state that it had
            energy = 0.0
            for state, number in (("read", reads), ("write", writes), ("idle", edges - reads - writes)):
                pins = dict(zip((f"{side}_MEN", f"{side}_WEN", f"{side}_REN"), STATES[state]))
                matching = [group for group in groups if group.function(pins)]
                if state != "idle" and not matching:
                    fail(f"{macro} {side}_CLK has no internal_power group for a {state}")
                energy += number * sum(group.energy for group in matching)
            port_counted = energy / window_ns

            # Independent: each group at the product of its pins' duties
            duties = {f"{side}_MEN": (reads + writes) / edges, f"{side}_WEN": writes / edges,
                      f"{side}_REN": reads / edges}
            energy = sum(independent_probability(group.function, group.pins, duties) * group.energy
                         for group in groups)
            port_independent = energy * edges / window_ns

            rows.append((port, macro, reads, writes, port_counted, port_independent))
            counted += port_counted
            independent += port_independent
        instance_power[instance] = (counted, independent)

    # Mean over the instances of each macro
    recomputed = {}
    for macro in dict.fromkeys(macro for macro, _ in INSTANCES.values()):
        names = [instance for instance, (cell, _) in INSTANCES.items() if cell == macro]
        difference = sum(instance_power[name][0] - instance_power[name][1] for name in names) / len(names)
        recomputed[macro] = (names, difference, float(f"{difference:.3f}"))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    print(f"Tile 0 SRAM accesses, workload at {period_ns} ns, window {from_ns} to {to_ns} ns ({edges} clk edges)")
    print(f"Liberty: {arguments.liberty_dir}, {CORNER}")
    print()
    print(f"{'Port':<7} {'Macro':<33} {'Reads':>7} {'Writes':>7} {'Counted':>9} {'Independent':>12}")
    print(f"{'':<7} {'':<33} {'':>7} {'':>7} {'(mW)':>9} {'(mW)':>12}")
    for port, macro, reads, writes, counted, independent in rows:
        print(f"{port:<7} {macro:<33} {reads:>7} {writes:>7} {counted:>9.4f} {independent:>12.4f}")
    print()
    print(f"{'Macro':<33} {'Instances':<9} {'Counted less':>13} {'macro_mw':>9} {'Configured':>11}")
    print(f"{'':<33} {'':<9} {'independent':>13} {'':>9} {'':>11}")
    failures = []
    for macro, (names, difference, value) in recomputed.items():
        old = configured.get(macro)
        shown = f"{old:.3f}" if isinstance(old, (int, float)) else "none"
        print(f"{macro:<33} {' '.join(names):<9} {difference:>13.4f} {value:>9.3f} {shown:>11}")
        if not isinstance(old, (int, float)) or abs(old - value) > TOLERANCE_MW:
            failures.append(macro)
    extra = sorted(set(configured) - set(recomputed))
    if extra:
        fail(f"{arguments.config} has macro_mw for {', '.join(extra)}, which the tile does not hold")

    if arguments.update:
        update(arguments.config, {macro: value for macro, (_, _, value) in recomputed.items()})
        return
    if failures:
        fail(f"macro_mw of {', '.join(failures)} in {arguments.config} differs from the recomputed value "
             f"by more than {TOLERANCE_MW} mW (make sram-power-update writes them)")
    print(f"SRAM-POWER PASS: macro_mw in {arguments.config} equals the recomputed values within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
