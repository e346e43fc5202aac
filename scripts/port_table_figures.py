#!/usr/bin/env python3
# ============================================================================
# port_table_figures.py : cell counts and areas for the port table
# ============================================================================
import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

IHP_LIBERTY = [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
] + [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_{macro}_c2_bm_bist_typ_1p20V_25C.lib"
    for macro in ("1P_512x64", "1P_256x48", "2P_512x32", "2P_256x32")
]
SKY130_LIBERTY = [
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
] + [
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_{macro}_TT_1p8V_25C.lib"
    for macro in ("1kbyte_1rw1r_32x256_8", "2kbyte_1rw1r_32x512_8")
]

BUILD = os.path.join(ROOT, "build")
TILE_BASE = f"{BUILD}/pnr/snn_tile/results/ihp-sg13g2/snn_tile/base"
CLUSTER_BASE = f"{BUILD}/pnr/snn_cluster/results/ihp-sg13g2/snn_cluster/base"

MACRO = re.compile(r"^(RM_IHPSG13_|sky130_sram_)")
PARTITION = "snn_tile"
CLOCK_GATE = re.compile(r"^(sg13g2_slgcp_|sky130_fd_sc_hd__sdlclkp_)")
SYNCHRONIZER = re.compile(
    r"^(u_tile\d\.)?(u_ring\.u_(request|acknowledge|core_up)_sync\.(q|stage1)"
    r"|u_(core|ring)_reset\.stage[12])\$_DFF_\w+_$")
CLOCK_PINS = {"CLK", "CLK_N", "clk0", "clk1"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

STATEMENT = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"PORT-TABLE FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_liberty(paths):
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        text = open(path).read()
        cells = list(re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", text[cell.end():end])
            if area:
                areas[cell.group(1)] = float(area.group(1))
    return areas


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    if text.count("endmodule") != 1:
        fail(f"{path} holds {text.count('endmodule')} modules, one expected")
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in KEYWORDS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = dict(CONNECTION.findall(body))
        instances.append((cell, name, pins))
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def area_of(cell, areas, path):
    if cell not in areas:
        fail(f"{path}: cell {cell} has no Liberty area")
    return areas[cell]


def summary(instances, areas, path):
    figures = collections.Counter()
    for cell, name, pins in instances:
        if cell == PARTITION:
            figures["partitions"] += 1
            continue
        area = area_of(cell, areas, path)
        kind = "macro" if MACRO.match(cell) else "std"
        figures[f"{kind} cells"] += 1
        figures[f"{kind} area"] += area
    return figures


def by_cell(instances, areas, path, keep):
    table = collections.defaultdict(lambda: [0, 0.0])
    for cell, name, pins in instances:
        if keep(cell, name):
            table[cell][0] += 1
            table[cell][1] += area_of(cell, areas, path)
    return table


def clock_tree(instances, areas, path):
    figures = collections.Counter()
    for cell, name, pins in instances:
        if not name.startswith("clkbuf_"):
            continue
        figures["cells"] += 1
        figures["area"] += area_of(cell, areas, path)
        if "_buf_" in cell:
            figures["buffers"] += 1
        elif "_inv_" in cell:
            figures["inverters"] += 1
        else:
            fail(f"{path}: clock tree cell {name} is a {cell}")
    return figures


def sky130_clocks(instances):
    loads = collections.defaultdict(list)
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK"):
                loads[net].append((cell, pin))

    # Clock pins per net, gate outputs apart
    clock_nets = {"clk", "ring_clk"}
    gate_outputs = {pins["GCLK"] for cell, name, pins in instances if CLOCK_GATE.match(cell)}
    rows = []
    for net in ("clk", "ring_clk"):
        pins = collections.Counter(pin for cell, pin in loads[net])
        rows.append((net, sum(pins.values()), dict(pins)))
    gated = sum(1 for net in gate_outputs for cell, pin in loads[net] if pin in CLOCK_PINS)
    clock_nets |= gate_outputs

    # Clock buffers and inverters that synthesis placed on data nets
    clock_cells = collections.Counter()
    on_clock = 0
    for cell, name, pins in instances:
        kind = re.match(r"^sky130_fd_sc_hd__(clkbuf|clkinv)_", cell)
        if not kind:
            continue
        clock_cells[kind.group(1)] += 1
        output = pins.get("X", pins.get("Y"))
        if pins.get("A") in clock_nets or any(pin in CLOCK_PINS for load, pin in loads[output]):
            on_clock += 1
    return rows, len(gate_outputs), gated, clock_cells, on_clock


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-routed", default=f"{TILE_BASE}/6_final.v")
    parser.add_argument("--top-routed", default=f"{CLUSTER_BASE}/6_final.v")
    parser.add_argument("--tile-synth", default=f"{BUILD}/synth/snn_tile/netlist.v")
    parser.add_argument("--top-synth", default=f"{BUILD}/synth/snn_cluster/netlist.v")
    parser.add_argument("--sky130", default=f"{BUILD}/synth/snn_cluster_sky130/netlist.v")
    args = parser.parse_args()

    ihp_areas = read_liberty(IHP_LIBERTY)
    sky130_areas = read_liberty(SKY130_LIBERTY)
    netlists = {
        "IHP tile, routed": (args.tile_routed, ihp_areas),
        "IHP top, routed": (args.top_routed, ihp_areas),
        "IHP tile, synthesized": (args.tile_synth, ihp_areas),
        "IHP top, synthesized": (args.top_synth, ihp_areas),
        "sky130 cluster, synthesized": (args.sky130, sky130_areas),
    }
    read = {label: read_netlist(path) for label, (path, areas) in netlists.items()}

    # Cells and areas
    print(f"{'netlist':30s} {'std cells':>10s} {'std um2':>13s} {'macros':>7s} {'macro um2':>13s} {'total um2':>13s}")
    totals = {}
    for label, (path, areas) in netlists.items():
        figures = summary(read[label], areas, path)
        totals[label] = figures
        if "top" in label:
            tile = totals[label.replace("top", "tile")]
            count = figures["partitions"]
            if count != 4:
                fail(f"{path} holds {count} tiles, four expected")
            cluster = collections.Counter()
            for key in ("std cells", "std area", "macro cells", "macro area"):
                cluster[key] = figures[key] + count * tile[key]
            totals[label.replace("top", "cluster")] = cluster
    for label, figures in totals.items():
        print(f"{label:30s} {figures['std cells']:10d} {figures['std area']:13.1f} {figures['macro cells']:7d} "
              f"{figures['macro area']:13.1f} {figures['std area'] + figures['macro area']:13.1f}")

    # Clock gates and synchronizers
    for title, keep in (("clock gates", lambda cell, name: CLOCK_GATE.match(cell)),
                        ("synchronizer flip-flops", lambda cell, name: SYNCHRONIZER.match(name))):
        print(f"\n{title}")
        for label, (path, areas) in netlists.items():
            for cell, (count, area) in sorted(by_cell(read[label], areas, path, keep).items()):
                print(f"  {label:30s} {cell:30s} {count:6d} {area / count:9.3f} {area:10.1f}")

    # Clock trees of the routed netlists
    print(f"\nclock tree cells (clkbuf_*)\n  {'level':28s} {'cells':>6s} {'buffers':>8s} {'inverters':>10s} {'um2':>10s}")
    trees = {}
    for level, label in (("tile", "IHP tile, routed"), ("top", "IHP top, routed")):
        path, areas = netlists[label]
        trees[level] = clock_tree(read[label], areas, path)
    trees["cluster, 4 tiles and top"] = collections.Counter(
        {key: trees["top"][key] + 4 * trees["tile"][key] for key in ("cells", "buffers", "inverters", "area")})
    for level, figures in trees.items():
        print(f"  {level:28s} {figures['cells']:6d} {figures['buffers']:8d} {figures['inverters']:10d} {figures['area']:10.1f}")

    # sky130 clock pins and clock cells
    rows, gates, gated, clock_cells, on_clock = sky130_clocks(read["sky130 cluster, synthesized"])
    print("\nsky130 clock pins")
    for net, count, pins in rows:
        print(f"  {net:10s} {count:6d}  {pins}")
    print(f"  {gates} gate outputs drive {gated} clock pins")
    print(f"  clkbuf {clock_cells['clkbuf']}, clkinv {clock_cells['clkinv']}, on a clock net {on_clock}")


if __name__ == "__main__":
    main()
