#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : slack of two timing sessions side by side
# ============================================================================
"""Usage: handoff_compare.py TITLE NAME_A FILE_A NAME_B FILE_B [--margin FILE] [--skip PORT ...]

Each file holds lines KIND NAME SETUP HOLD, KIND being clock or a port's
direction. Ports are grouped by bus. Each row gives the worst slack of both
sessions and the range of B - A over the group's members. With --margin,
every port whose slack is larger in B than in A goes to FILE with the
excess, and the report gives the largest excess of each group."""

import math
import re
import sys


def read_table(path):
    table = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 4:
                sys.exit(f"handoff_compare: {path}:{number}: expected four fields: {line.strip()}")
            kind, name, setup, hold = words
            try:
                table[(kind, name)] = (float(setup), float(hold))
            except ValueError:
                sys.exit(f"handoff_compare: {path}:{number}: slack is no number: {line.strip()}")
    if not table:
        sys.exit(f"handoff_compare: {path} is empty")
    return table


def group_of(kind, name):
    if kind == "clock":
        return ("clock", name)
    return (kind, re.sub(r"\[\d+\]$", "", name))


def shown(value):
    return "--" if math.isinf(value) else f"{value:+.3f}"


def spread(values):
    if not values:
        return "--"
    low, high = min(values), max(values)
    if abs(high - low) < 0.0005:
        return f"{low:+.3f}"
    return f"{low:+.3f} .. {high:+.3f}"


arguments = sys.argv[1:]
skip = []
if "--skip" in arguments:
    at = arguments.index("--skip")
    skip = arguments[at + 1:]
    arguments = arguments[:at]
margin_file = None
if "--margin" in arguments:
    at = arguments.index("--margin")
    if at + 1 >= len(arguments):
        sys.exit(__doc__)
    margin_file = arguments[at + 1]
    del arguments[at:at + 2]
if len(arguments) != 5:
    sys.exit(__doc__)
title, name_a, file_a, name_b, file_b = arguments
table_a = read_table(file_a)
table_b = read_table(file_b)

if set(table_a) != set(table_b):
    missing = sorted(set(table_a) ^ set(table_b))
    sys.exit(f"handoff_compare: {file_a} and {file_b} differ in what they list: {missing[:5]}")

groups = {}
for key in table_a:
    if key[1] in skip:
        continue
    groups.setdefault(group_of(*key), []).append(key)

untimed = []
rows = []
largest = [0.0, 0.0]
# Ports where B reads more slack than A, by 0.5 ps or more
excess = []
for group in sorted(groups, key=lambda g: (g[0] != "clock", g[1])):
    members = groups[group]
    worst_a = [min(table_a[key][side] for key in members) for side in (0, 1)]
    worst_b = [min(table_b[key][side] for key in members) for side in (0, 1)]
    if all(math.isinf(value) for value in worst_a + worst_b):
        untimed.append(group[1])
        continue
    differences = []
    for side in (0, 1):
        values = []
        for key in members:
            a, b = table_a[key][side], table_b[key][side]
            if math.isinf(a) and math.isinf(b):
                continue
            if math.isinf(a) or math.isinf(b):
                sys.exit(f"handoff_compare: {key[1]} is timed in one session only")
            values.append(b - a)
            largest[side] = max(largest[side], abs(b - a))
            if b - a >= 0.0005:
                excess.append((group, ("setup", "hold")[side], key, a, b))
        differences.append(spread(values))
    label = group[1] if group[0] == "clock" else f"{group[1]} ({group[0]}, {len(members)})"
    rows.append([label if group[0] != "clock" else f"clock {group[1]}",
                 shown(worst_a[0]), shown(worst_b[0]), differences[0],
                 shown(worst_a[1]), shown(worst_b[1]), differences[1]])

header = ["Group", f"Setup {name_a}", f"Setup {name_b}", "Setup B-A",
          f"Hold {name_a}", f"Hold {name_b}", "Hold B-A"]
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
print(title)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
if untimed:
    print(f"untimed in both: {' '.join(untimed)}")
if skip:
    print(f"left out: {' '.join(skip)}")
print(f"largest |B-A|: setup {largest[0]:.3f} ns, hold {largest[1]:.3f} ns")

if margin_file is not None:
    by_group = {}
    for group, check, key, a, b in excess:
        by_group.setdefault((group, check), []).append((b - a, key[1]))
    print(f"{name_b} above {name_a}: {len(excess)} port checks" + (", largest of each group:" if excess else ""))
    for (group, check), members in sorted(by_group.items(), key=lambda item: -max(item[1])[0]):
        worst, port = max(members)
        print(f"  {check:<5}  {group[1]:<16}  {worst:+.3f} at {port} ({len(members)} of {len(groups[group])})")
    with open(margin_file, "w") as file:
        file.write(f"# {title}\n# generated by handoff_compare.py: check, port, {name_a}, {name_b}, excess (ns)\n")
        for group, check, key, a, b in sorted(excess, key=lambda item: (item[1], item[0][1], -(item[4] - item[3]))):
            file.write(f"{check}\t{key[1]}\t{a:.4f}\t{b:.4f}\t{b - a:+.4f}\n")
