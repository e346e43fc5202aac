#!/usr/bin/env python3
# ============================================================================
# spare_report.py : runs/spare_groups.rst from the spare check's reports
# ============================================================================
# Reads the group reports that scripts/check_spares.tcl writes on each
# level's routed database (make check-spares) and writes one table a level:
# each site with its unit, place and the distances of its four groups to
# the nearest register of the unit. Fails on a report that is missing,
# empty or has a line it cannot read.
import argparse
import collections
import sys

FIELDS = ["group", "unit", "kind", "tie", "cells", "x_um", "y_um", "nearest", "centroid"]


def read_groups(path):
    groups = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"spare_report: {error}")
    if not lines or lines[0].split() != FIELDS:
        sys.exit(f"spare_report: {path} has no header")
    for line in lines[1:]:
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != len(FIELDS):
            sys.exit(f"spare_report: {path}: cannot read '{line}'")
        row = dict(zip(FIELDS, words))
        for key in ("cells",):
            row[key] = int(row[key])
        for key in ("x_um", "y_um", "nearest", "centroid"):
            row[key] = float(row[key])
        groups.append(row)
    if not groups:
        sys.exit(f"spare_report: {path} lists no group")
    return groups


def site_of(group):
    # spare_SITE_KIND
    return group["group"].split("_")[1]


def table(level, groups):
    sites = collections.OrderedDict()
    for group in groups:
        sites.setdefault(site_of(group), []).append(group)
    rows = []
    for site, members in sites.items():
        x = sum(g["x_um"] for g in members) / len(members)
        y = sum(g["y_um"] for g in members) / len(members)
        ties = "/".join(f"{g['kind']} {g['tie']}" for g in members)
        rows.append([site, members[0]["unit"], str(sum(g["cells"] for g in members)),
                     f"{x:.0f}", f"{y:.0f}",
                     f"{min(g['nearest'] for g in members):.0f}",
                     f"{max(g['nearest'] for g in members):.0f}", ties])
    header = ["Site", "Unit", "Spares", "x (um)", "y (um)", "Nearest, min", "max", "Kinds and ties"]
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--run", required=True, help="the run that made the reports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile = read_groups(args.tile)
    cluster = read_groups(args.cluster)
    title = "Spare sites and distances (" + args.run + ")"
    text = [
        ".. " + "=" * 75,
        ".. spare_groups.rst : spare sites and their distance to their units",
        ".. " + "=" * 75,
        ".. Written by scripts/spare_report.py from make check-spares; do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "Each site holds four groups of spare cells, one of each kind, two tied",
        "low and two tied high (specification, section 11). The places and",
        "distances come from the spare check on the routed databases of "
        + args.run + ".",
        "A distance is along x plus along y, from a group's middle to the",
        "nearest register of the unit that its site serves; the table gives the",
        "smallest and largest over the site's four groups. Table 1 gives the",
        "tile's sites, Table 2 the top's.",
        "",
        "1 Tile",
        "======",
        "",
    ]
    text += table("tile", tile)
    text += ["", "2 Top", "=====", ""]
    text += table("top", cluster)
    text.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    main()
