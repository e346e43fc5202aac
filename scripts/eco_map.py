#!/usr/bin/env python3
# ============================================================================
# eco_map.py : maps a planned cone onto free spare cells
# ============================================================================
"""Maps the cone of a plan onto the spare cells alone and binds each gate.

The cone of the plan's new cells is written as truth tables over its cut
nets and mapped by synthesis onto the spare masters. Each master may be
used no more often than it has free spares within reach of the changed
registers; a mapping past a limit is made again with cells barred. Each
mapped gate then takes the nearest free spare of its master. The binding
is written as Tcl lists for the layout script and as a report, and the
script fails on a gate left unbound.
"""

import argparse
import fnmatch
import itertools
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

MAX_INPUTS = 12

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------


def tcl_words(text):
    """Braced or bare words of one Tcl list line"""
    return [a or b for a, b in re.findall(r'\{([^{}]*)\}|([^\s\[\]{}]+)', text)]


def read_plan(path):
    nets, cells, moves = [], [], []
    section = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'set (eco_\w+) \[list', line)
            if match:
                section = match.group(1)
                continue
            if line.startswith(']'):
                section = None
                continue
            if section == 'eco_nets':
                nets.extend(tcl_words(line.replace('\\', '')))
            elif section == 'eco_cells':
                words = tcl_words(line.replace('\\', '').replace('[list', ' '))
                if words:
                    name, master, x, y = words[:4]
                    pins = dict(zip(words[4::2], words[5::2]))
                    cells.append((name, master, pins))
            elif section == 'eco_moves':
                words = tcl_words(line.replace('\\', '').replace('[list', ' '))
                if words:
                    moves.append(tuple(words[:4]))
            elif section == 'eco_removed' and tcl_words(line.replace('\\', '')):
                raise SystemExit('eco_map: the plan sweeps gates; a metal-only change leaves them in place')
    return nets, cells, moves


# ----------------------------------------------------------------------------
# Truth tables
# ----------------------------------------------------------------------------


def input_words(count):
    width = 1 << count
    words = []
    for bit in range(count):
        word = 0
        for row in range(width):
            if row >> bit & 1:
                word |= 1 << row
        words.append(word)
    return words, (1 << width) - 1


def evaluate(cells, compiled, liberty, values, mask):
    """Nets of a cell list from known nets, in any order"""
    values = dict(values)
    pending = list(cells)
    while pending:
        left = []
        for name, master, pins in pending:
            inputs = liberty[master]['inputs']
            if not all(pins.get(pin) in values for pin in inputs if pin in pins):
                left.append((name, master, pins))
                continue
            known = {pin: values[pins[pin]] for pin in inputs if pin in pins}
            for pin, function in liberty[master]['outputs'].items():
                if pin in pins and function:
                    values[pins[pin]] = eval(compiled[(master, pin)], {}, {'v': known}) & mask
        if len(left) == len(pending):
            raise SystemExit('eco_map: the cone has a loop or an undriven net: %s' % left[0][0])
        pending = left
    return values


def write_cone(path, count, tables, width):
    with open(path, 'w') as handle:
        ports = ['input wire in_%d' % k for k in range(count)]
        ports += ['output wire out_%d' % k for k in range(len(tables))]
        handle.write('module eco_cone (%s);\n' % ', '.join(ports))
        index = '{%s}' % ', '.join('in_%d' % k for k in reversed(range(count)))
        for k, table in enumerate(tables):
            handle.write("  localparam [%d:0] TABLE_%d = %d'h%x;\n" % (width - 1, k, width, table))
            handle.write('  assign out_%d = TABLE_%d[%s];\n' % (k, k, index))
        handle.write('endmodule\n')


def read_mapped(path):
    """Gates {name: (master, {pin: net})} and assigns {lhs: rhs}"""
    text = open(path).read()
    gates = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = dict(re.findall(r'\.(\w+)\(\s*([^)\s]+)\s*\)', match.group(3)))
        gates[match.group(2)] = (match.group(1), pins)
    assigns = dict(re.findall(r'^\s*assign\s+(\S+)\s*=\s*([^;\s]+)\s*;', text, re.M))
    return gates, assigns


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------


def free_spares(design, places, prefix):
    """Free spares {name: (master, (x, y), tie net)} and the tie of each net"""
    spares = {}
    ties = {}
    for name, (master, _) in design.netlist.insts.items():
        if not name.startswith(prefix):
            continue
        if name.endswith('_tie'):
            ties[name + '_net'] = 'high' if 'tiehi' in master else 'low'
            continue
        stem = name.rsplit('_', 1)[0]
        tie_net = stem + '_tie_net'
        cell = design.cells[master]
        on_tie = all(design.pin_net.get((name, pin)) == tie_net for pin in cell['inputs'])
        open_output = all(not design.loads.get(design.pin_net.get((name, pin)))
                          for pin in cell['outputs'])
        if on_tie and open_output and name in places:
            spares[name] = (master, places[name], tie_net)
    return spares, ties


def distance(a, b):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed database')
    parser.add_argument('--top', required=True)
    parser.add_argument('--plan', required=True, help='plan of the cone planner')
    parser.add_argument('--mapper', required=True, help='command: CONE.v MAPPED.v LIBERTY CELL...')
    parser.add_argument('--reach', type=float, required=True, help='um from the changed registers')
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--net-prefix', default='eco_rc_')
    parser.add_argument('--taken', nargs='*', default=[],
                        help='spares taken away before binding, as a spoiled input')
    parser.add_argument('--work', required=True)
    parser.add_argument('--bind', required=True, help='Tcl binding to write')
    parser.add_argument('--report', required=True, help='binding report (reStructuredText)')
    parser.add_argument('--title', default='')
    options = parser.parse_args()

    liberty = eco_cones.read_liberty(options.liberty)
    macros = eco_cones.read_lef_pins(options.lef)
    compiled = {}
    for master, cell in liberty.items():
        for pin, function in cell['outputs'].items():
            if function:
                compiled[(master, pin)] = eco_cones.compile_function(function, cell['inputs'])
    design = eco_cones.Design(eco_cones.Netlist(options.routed, options.top), liberty, macros, {})
    places = eco_cones.read_def_places(options.def_file)
    os.makedirs(options.work, exist_ok=True)

    # ------------------------------------------------------------------
    # Cone of the plan
    # ------------------------------------------------------------------
    new_nets, cells, moves = read_plan(options.plan)
    new_set = set(new_nets)
    cut = sorted({net for _, master, pins in cells for pin, net in pins.items()
                  if pin in liberty[master]['inputs'] and net not in new_set}
                 | {net for _, _, net, _ in moves if net not in new_set})
    if len(cut) > MAX_INPUTS:
        raise SystemExit('eco_map: %d cut nets, more than %d' % (len(cut), MAX_INPUTS))
    words, mask = input_words(len(cut))
    values = evaluate(cells, compiled, liberty, dict(zip(cut, words)), mask)
    tables = [values[net] for _, _, net, _ in moves]
    width = 1 << len(cut)
    write_cone(os.path.join(options.work, 'cone.v'), len(cut), tables, width)

    registers = [register for register, _, _, _ in moves]
    anchor = (sum(places[r][0] for r in registers) // len(registers),
              sum(places[r][1] for r in registers) // len(registers))
    spares, ties = free_spares(design, places, options.prefix)
    reach = {name: spare for name, spare in spares.items()
             if distance(spare[1], anchor) <= options.reach}
    limits = defaultdict(int)
    for master, _, _ in reach.values():
        limits[master] += 1
    masters = sorted({master for master, _, _ in spares.values()})

    # ------------------------------------------------------------------
    # Mapping within the limits
    # ------------------------------------------------------------------
    attempts = []

    def map_with(barred):
        allowed = [m for m in masters if m not in barred]
        mapped = os.path.join(options.work, 'mapped_%d.v' % len(attempts))
        log = os.path.join(options.work, 'mapped_%d.log' % len(attempts))
        with open(log, 'w') as handle:
            status = subprocess.call(options.mapper.split() + [os.path.join(options.work, 'cone.v'), mapped,
                                     options.liberty] + allowed, stdout=handle, stderr=subprocess.STDOUT)
        if status != 0:
            attempts.append((barred, None, 'the cells cannot make the cone'))
            return None
        gates, assigns = read_mapped(mapped)
        counts = defaultdict(int)
        for master, _ in gates.values():
            counts[master] += 1
        over = sorted(m for m in counts if counts[m] > limits[m])
        attempts.append((barred, counts, 'over the limit: ' + ', '.join(over) if over else 'fits'))
        return (gates, assigns, over)

    chosen = None
    first = map_with(())
    if first and not first[2]:
        chosen = first
    elif first:
        # Exhausted cells first, then the mapping's other cells, one and two at a time
        used = sorted({master for master, _ in first[0].values()})
        orders = [tuple([m]) for m in first[2]] + [tuple([m]) for m in used if m not in first[2]]
        orders += [pair for pair in itertools.combinations(used, 2)]
        for barred in orders:
            result = map_with(barred)
            if result and not result[2]:
                chosen = result
                break

    report = []
    title = options.title or 'ECO binding of %s' % options.top
    report.append('.. Generated by scripts/eco_map.py from %s and %s' % (options.plan, options.routed))
    report.append('')
    report.append('=' * len(title))
    report.append(title)
    report.append('=' * len(title))
    report.append('')
    report.append('Cut nets: %s. Changed registers: %s. Reach: %.0f um from the registers\' mean place '
                  '(%.1f, %.1f um), which holds %d free spares of %d.'
                  % (', '.join('``%s``' % n for n in cut), ', '.join('``%s``' % r for r in registers),
                     options.reach, anchor[0] / 1000.0, anchor[1] / 1000.0, len(reach), len(spares)))
    report.append('')
    report.append('Mapping attempts, each cell counted against its free spares within reach:')
    report.append('')
    rows = []
    for barred, counts, verdict in attempts:
        text = ', '.join('%s %d/%d' % (m.replace('sg13g2_', ''), counts[m], limits[m])
                         for m in sorted(counts)) if counts else '-'
        rows.append([', '.join(m.replace('sg13g2_', '') for m in barred) or 'none', text, verdict])
    report.extend(table(['Barred', 'Cells used / free within reach', 'Result'], rows))

    if chosen is None:
        report.append('No mapping fits the spares within reach.')
        write_report(options.report, report)
        print('\n'.join(report[-3:]))
        return 1
    gates, assigns, _ = chosen

    # Mapped netlist equal to the cone, over every input row
    mapped_values = {'in_%d' % k: word for k, word in enumerate(words)}
    for lhs, rhs in assigns.items():
        if rhs in mapped_values:
            mapped_values[lhs] = mapped_values[rhs]
    mapped_values = evaluate([(n, m, p) for n, (m, p) in gates.items()], compiled, liberty, mapped_values, mask)
    for lhs, rhs in assigns.items():
        mapped_values[lhs] = mapped_values[rhs]
    for k, want in enumerate(tables):
        if mapped_values.get('out_%d' % k) != want:
            raise SystemExit('eco_map: the mapped cone differs from the plan at output %d' % k)

    # ------------------------------------------------------------------
    # Names and places
    # ------------------------------------------------------------------
    names = {'in_%d' % k: net for k, net in enumerate(cut)}
    counter = [0]

    def net_name(net):
        if net not in names:
            counter[0] += 1
            names[net] = '%s%d' % (options.net_prefix, counter[0])
        return names[net]

    for lhs, rhs in assigns.items():
        if lhs.startswith('out_'):
            names[lhs] = names.get(rhs) or net_name(rhs)
    points = {}
    for k, net in enumerate(cut):
        driver = design.driver.get(design.resolve(net))
        if driver and driver[0] == 'cell' and driver[1] in places:
            points['in_%d' % k] = places[driver[1]]
    for k, (register, _, _, _) in enumerate(moves):
        points['out_%d' % k] = places[register]
    where = {name: anchor for name in gates}
    for _ in range(8):
        for name, (master, pins) in gates.items():
            near = []
            for pin, net in pins.items():
                if net in points:
                    near.append(points[net])
                for other, (_, other_pins) in gates.items():
                    if other != name and net in other_pins.values():
                        near.append(where[other])
            if near:
                where[name] = (sum(p[0] for p in near) // len(near), sum(p[1] for p in near) // len(near))

    # ------------------------------------------------------------------
    # Binding
    # ------------------------------------------------------------------
    taken = {name for name in spares if any(fnmatch.fnmatchcase(name, p) for p in options.taken)}
    free = {name: spare for name, spare in reach.items() if name not in taken}
    bound = {}
    order = sorted(gates, key=lambda g: (sum(1 for s in free.values() if s[0] == gates[g][0]), g))
    for gate in order:
        master = gates[gate][0]
        candidates = sorted((distance(spare[1], where[gate]), name)
                            for name, spare in free.items() if spare[0] == master)
        if candidates:
            bound[gate] = candidates[0][1]
            del free[candidates[0][1]]

    rows = []
    for gate in sorted(gates, key=lambda g: (gates[g][0], g)):
        master, pins = gates[gate]
        if gate in bound:
            spare = spares[bound[gate]]
            rows.append([gate, master.replace('sg13g2_', ''), bound[gate],
                         '%.1f' % distance(spare[1], where[gate]), '%.1f' % distance(spare[1], anchor)])
        else:
            rows.append([gate, master.replace('sg13g2_', ''), 'unbound', '-', '-'])
    report.append('Binding of each mapped gate to the nearest free spare of its cell. Distances are '
                  'Manhattan, from the gate\'s place among its drivers and loads and from the registers\' '
                  'mean place:')
    report.append('')
    report.extend(table(['Gate', 'Cell', 'Spare', 'From gate (um)', 'From registers (um)'], rows))

    used_sites = defaultdict(lambda: defaultdict(int))
    for gate, spare in bound.items():
        used_sites[spare.split('_')[1]][gates[gate][0]] += 1
    left = defaultdict(int)
    for name, spare in spares.items():
        if name not in bound.values():
            left[spare[0]] += 1
    report.append('Spares used by site, and spares left free at the level by cell:')
    report.append('')
    rows = [[site, ', '.join('%s %d' % (m.replace('sg13g2_', ''), n) for m, n in sorted(cells.items()))]
            for site, cells in sorted(used_sites.items())]
    report.extend(table(['Site', 'Used'], rows or [['-', 'none']]))
    rows = [[m.replace('sg13g2_', ''), str(left[m])] for m in sorted(left)]
    report.extend(table(['Cell', 'Left free'], rows))

    unbound = [gate for gate in gates if gate not in bound]
    if unbound:
        report.append('Unbound gates: %s. The binding fails.' % ', '.join(sorted(unbound)))
        write_report(options.report, report)
        print(report[-1])
        return 1

    # ------------------------------------------------------------------
    # Tcl binding
    # ------------------------------------------------------------------
    for k in range(len(moves)):
        net_name('out_%d' % k)
    for gate in gates:
        for net in gates[gate][1].values():
            net_name(net)
    with open(options.bind, 'w') as handle:
        handle.write('# Generated by scripts/eco_map.py from %s\n' % options.plan)
        handle.write('set bind_nets [list \\\n')
        for name in sorted({n for n in names.values() if n not in cut}, key=lambda n: int(n.rsplit('_', 1)[1])):
            handle.write('  {%s} \\\n' % name)
        handle.write(']\n')
        handle.write('set bind_cells [list \\\n')
        for gate in sorted(gates):
            master, pins = gates[gate]
            connections = ' '.join('{%s} {%s}' % (pin, net_name(net)) for pin, net in sorted(pins.items()))
            handle.write('  [list {%s} %s {%s} [list %s]] \\\n'
                         % (bound[gate], master, spares[bound[gate]][2], connections))
        handle.write(']\n')
        handle.write('set bind_moves [list \\\n')
        for k, (register, pin, net, old) in enumerate(moves):
            handle.write('  [list {%s} %s {%s} {%s}] \\\n' % (register, pin, names['out_%d' % k], old))
        handle.write(']\n')
    report.append('All %d gates bound: %d spares used, none added.' % (len(gates), len(bound)))
    write_report(options.report, report)
    print(report[-1])
    return 0


def table(header, rows):
    widths = [max(len(str(r[k])) for r in [header] + rows) for k in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    lines = [rule, '  '.join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines += [rule, '']
    return lines


def write_report(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    sys.exit(main())
