#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones, cut at nets the layout has
# ============================================================================
"""Plans a functional ECO from a routed netlist and a new synthesized one.

Both netlists are simulated on the same random words, with every register
output, port and macro output a free input named alike in both. Registers
whose next state differs are the changed ones. Each changed register's
fan-in cone is taken from the new netlist and cut at every net whose word
the routed netlist already computes, so that only the differing logic is
copied. Gates of the routed netlist that are left without loads are swept.
The plan is written as Tcl lists for the layout script.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty and LEF
# ----------------------------------------------------------------------------


def read_liberty(path):
    """Cell name -> {'inputs': [...], 'outputs': {pin: function}, 'kind': ...}"""
    cells = {}
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    cell_depth = None
    kind = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and cell_depth is None:
                cell = {'inputs': [], 'outputs': {}, 'kind': 'comb', 'directions': {}}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                if re.match(r'(ff|ff_bank)\s*\(', text):
                    cell['kind'] = 'seq'
                elif re.match(r'(latch|latch_bank)\s*\(', text):
                    cell['kind'] = 'seq'
                elif re.match(r'statetable\s*\(', text):
                    cell['kind'] = 'seq'
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)', text)
                if match and pin_depth is None:
                    pin = match.group(2)
                    pin_depth = depth
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cell['directions'][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell['outputs'][pin] = match.group(1)
            depth += text.count('{') - text.count('}')
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                cell_depth = None
    for cell in cells.values():
        cell['inputs'] = [p for p, d in cell['directions'].items() if d == 'input']
        for pin, direction in cell['directions'].items():
            if direction == 'output' and pin not in cell['outputs']:
                cell['outputs'][pin] = None
    return cells


def read_lef_pins(paths):
    """Macro name -> {pin bit name: direction}"""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    macros[macro][pin] = words[1].lower()
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


def compile_function(text, inputs):
    """Liberty function -> Python expression over the input names"""
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r"([\w]+)'", r'~\1', expression)
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r'\b%s\b' % re.escape(name), 'v[%r]' % name, expression)
    return compile(expression, '<liberty>', 'eval')


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<escaped>\\\S+) |
    (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+) |
    (?P<name>[A-Za-z_][\w$]*) |
    (?P<symbol>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        value = match.group(kind)
        if kind == 'escaped':
            value = value[1:]
            kind = 'name'
        yield kind, value


class Netlist:
    def __init__(self, path, top=None):
        self.ports = {}       # bit name -> direction
        self.buses = {}       # name -> (msb, lsb)
        self.insts = {}       # name -> (master, {pin bit: net})
        self.assigns = []     # (lhs net, rhs net or constant)
        with open(path) as handle:
            text = handle.read()
        self.parse(list(tokens(text)), top)

    def parse(self, toks, top):
        position = 0
        count = len(toks)
        in_module = False
        while position < count:
            kind, value = toks[position]
            if value == 'module':
                name = toks[position + 1][1]
                in_module = top is None or name == top
                while toks[position][1] != ';':
                    position += 1
                position += 1
                continue
            if value == 'endmodule':
                if in_module:
                    return
                position += 1
                continue
            if not in_module:
                position += 1
                continue
            end = position
            while toks[end][1] != ';':
                end += 1
            statement = toks[position:end]
            position = end + 1
            head = statement[0][1]
            if head in ('input', 'output', 'inout', 'wire'):
                self.declare(head, statement[1:])
            elif head == 'assign':
                self.assign(statement[1:])
            else:
                self.instance(statement)

    def declare(self, direction, statement):
        msb = lsb = None
        rest = statement
        if rest and rest[0][1] == '[':
            msb = int(rest[1][1])
            lsb = int(rest[3][1])
            rest = rest[5:]
        names = [v for k, v in rest if k == 'name']
        for name in names:
            if msb is not None:
                self.buses[name] = (msb, lsb)
            if direction == 'wire':
                continue
            if msb is None:
                self.ports[name] = direction
            else:
                step = -1 if msb >= lsb else 1
                for bit in range(msb, lsb + step, step):
                    self.ports['%s[%d]' % (name, bit)] = direction

    def expression(self, toks):
        """Bits of a connection, most significant first"""
        bits = []
        position = 0
        while position < len(toks):
            kind, value = toks[position]
            if value in ('{', '}', ','):
                position += 1
                continue
            if kind == 'number':
                match = re.match(r"(\d+)'[bB]([01xXzZ_]+)", value)
                if match:
                    digits = match.group(2).replace('_', '')
                    width = int(match.group(1))
                    digits = digits.rjust(width, '0')
                    bits.extend('1\'b' + d for d in digits)
                else:
                    raise ValueError('unsupported constant %s' % value)
                position += 1
                continue
            name = value
            if position + 1 < len(toks) and toks[position + 1][1] == '[':
                index = int(toks[position + 2][1])
                if toks[position + 3][1] == ':':
                    low = int(toks[position + 4][1])
                    step = -1 if index >= low else 1
                    bits.extend('%s[%d]' % (name, b) for b in range(index, low + step, step))
                    position += 6
                else:
                    bits.append('%s[%d]' % (name, index))
                    position += 4
                continue
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                bits.extend('%s[%d]' % (name, b) for b in range(msb, lsb + step, step))
            else:
                bits.append(name)
            position += 1
        return bits

    def assign(self, statement):
        split = [i for i, t in enumerate(statement) if t[1] == '='][0]
        left = self.expression(statement[:split])
        right = self.expression(statement[split + 1:])
        for lhs, rhs in zip(left, right):
            self.assigns.append((lhs, rhs))

    def instance(self, statement):
        master = statement[0][1]
        position = 1
        if statement[position][1] == '#':
            depth = 0
            while True:
                if statement[position][1] == '(':
                    depth += 1
                elif statement[position][1] == ')':
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        name = statement[position][1]
        position += 1
        if statement[position][1] == '[':
            name += '[%s]' % statement[position + 1][1]
            position += 3
        pins = {}
        body = statement[position + 1:-1]
        index = 0
        while index < len(body):
            if body[index][1] == '.':
                pin = body[index + 1][1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    if body[end][1] == '(':
                        depth += 1
                    elif body[end][1] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self.expression(body[start + 1:end])
                index = end + 1
            else:
                index += 1
        self.insts[name] = (master, pins)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
CONSTANT_0 = "1'b0"
CONSTANT_1 = "1'b1"


class Design:
    """Drivers, loads and words of one netlist"""

    def __init__(self, netlist, cells, macros, held):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.alias = {}
        for lhs, rhs in netlist.assigns:
            self.alias[lhs] = rhs
        self.driver = {}               # net -> ('port', name) | ('cell', inst, pin) | ('const', v)
        self.loads = defaultdict(set)  # net -> {(inst, pin)} and ('port', name)
        self.pin_net = {}              # (inst, pin) -> net
        self.kind = {}                 # inst -> comb, seq, macro, tie, other
        for name, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
        for name, (master, pins) in netlist.insts.items():
            bits = self.pin_bits(master, pins)
            cell = cells.get(master)
            if cell is None:
                kind = 'macro' if master in macros else 'other'
            elif cell['kind'] == 'seq':
                kind = 'seq'
            elif any(f in ('0', '1') for f in cell['outputs'].values() if f):
                kind = 'tie'
            elif cell['outputs']:
                kind = 'comb'
            else:
                kind = 'other'
            self.kind[name] = kind
            for pin, net in bits.items():
                net = self.resolve(net)
                self.pin_net[(name, pin)] = net
                if self.is_output(master, pin):
                    self.driver[net] = ('cell', name, pin)
                else:
                    self.loads[net].add((name, pin))
        for name, direction in netlist.ports.items():
            if direction == 'output':
                self.loads[self.resolve(name)].add(('port', name))
        for net, value in list(self.alias.items()):
            if value in (CONSTANT_0, CONSTANT_1):
                self.driver[net] = ('const', value)
        for name in held:
            self.driver[name] = ('const', held[name])

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is not None:
            return cell['directions'].get(pin) == 'output'
        return self.macros.get(master, {}).get(pin) == 'output'

    def pin_bits(self, master, pins):
        bits = {}
        for pin, nets in pins.items():
            if len(nets) == 1 and (master in self.cells or pin in self.macros.get(master, {})):
                bits[pin] = nets[0]
                continue
            width = len(nets)
            for position, net in enumerate(nets):
                bits['%s[%d]' % (pin, width - 1 - position)] = net
        return bits

    def order(self):
        """Combinational instances in topological order"""
        pending = {}
        users = defaultdict(list)
        for name, kind in self.kind.items():
            if kind not in ('comb', 'tie'):
                continue
            master = self.netlist.insts[name][0]
            count = 0
            for pin in self.cells[master]['inputs']:
                net = self.pin_net.get((name, pin))
                if net is None:
                    continue
                source = self.driver.get(net)
                if source and source[0] == 'cell' and self.kind[source[1]] in ('comb', 'tie'):
                    users[source[1]].append(name)
                    count += 1
            pending[name] = count
        ready = [n for n, c in pending.items() if c == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise SystemExit('eco_cones: combinational loop in %s' % self.netlist)
        return order


# ----------------------------------------------------------------------------
# Random words
# ----------------------------------------------------------------------------
SEGMENT = 512
BIASES = [1, 1, 2, -2, 3, -3, 5, -5, 8, -8]   # ones in 2**-n, or zeros for -n
MIXED = 8


def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    generator = random.Random(seed)
    word = 0
    shift = 0
    for bias in BIASES:
        depth = abs(bias)
        part = generator.getrandbits(SEGMENT)
        for _ in range(depth - 1):
            part &= generator.getrandbits(SEGMENT)
        if bias < 0:
            part = ~part & ((1 << SEGMENT) - 1)
        word |= part << shift
        shift += SEGMENT
    for _ in range(MIXED):
        depth = generator.choice([1, 5, -5])
        part = generator.getrandbits(SEGMENT)
        for _ in range(abs(depth) - 1):
            part &= generator.getrandbits(SEGMENT)
        if depth < 0:
            part = ~part & ((1 << SEGMENT) - 1)
        word |= part << shift
        shift += SEGMENT
    return word


WIDTH = SEGMENT * (len(BIASES) + MIXED)
MASK = (1 << WIDTH) - 1


def simulate(design, compiled):
    words = {}
    for net, source in design.driver.items():
        if source[0] == 'port':
            words[net] = random_word('port:' + source[1])
        elif source[0] == 'const':
            words[net] = MASK if source[1] == CONSTANT_1 else 0
        elif design.kind[source[1]] in ('seq', 'macro', 'other'):
            words[net] = random_word('cell:%s/%s' % (source[1], source[2]))
    for name in design.order():
        master, _ = design.netlist.insts[name]
        cell = design.cells[master]
        values = {}
        for pin in cell['inputs']:
            net = design.pin_net.get((name, pin))
            values[pin] = words.get(net, 0) if net is not None else 0
        for pin, function in cell['outputs'].items():
            net = design.pin_net.get((name, pin))
            if net is None or function is None:
                continue
            words[net] = eval(compiled[(master, pin)], {}, {'v': values}) & MASK
    return words


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Random words miss logic that acts only under a rare decode, such as a
# clear that needs one address of one region, so every cut and every
# change is proved by an SMT solver before it is used.


def smt_function(text, names):
    """Liberty function -> SMT-LIB term, input pins replaced by names[pin]"""
    symbols = re.findall(r"[A-Za-z_][\w]*|[!*+^()']|\d", text)
    position = [0]

    def peek():
        return symbols[position[0]] if position[0] < len(symbols) else None

    def take():
        position[0] += 1
        return symbols[position[0] - 1]

    def primary():
        symbol = take()
        if symbol == '!':
            return '(not %s)' % primary()
        if symbol == '(':
            term = disjunction()
            take()
        elif symbol == '1':
            term = 'true'
        elif symbol == '0':
            term = 'false'
        else:
            term = names[symbol]
        while peek() == "'":
            take()
            term = '(not %s)' % term
        return term

    def conjunction():
        terms = [primary()]
        while peek() == '*' or (peek() not in (None, '+', '^', ')') and peek() != "'"):
            if peek() == '*':
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else '(and %s)' % ' '.join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = '(xor %s %s)' % (term, other)
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() == '+':
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(or %s)' % ' '.join(terms)

    return disjunction()


class Prover:
    """One solver session for both netlists"""

    def __init__(self, designs, cells, log):
        self.designs = designs
        self.cells = cells
        self.defined = set()
        self.log = open(log, 'w')
        self.solver = subprocess.Popen(['z3', '-in'], stdin=subprocess.PIPE,
                                       stdout=subprocess.PIPE, text=True, bufsize=1)
        self.proofs = 0
        self.send('(set-option :timeout 60000)')

    def send(self, text):
        self.log.write(text + '\n')
        self.solver.stdin.write(text + '\n')

    def symbol(self, side, net):
        return '|%s:%s|' % (side, net.replace('|', '_').replace('\\', '_'))

    def define(self, side, net):
        design = self.designs[side]
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.symbol(side, current)
            if name in self.defined:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                term = None
                self.send('(declare-const %s Bool)' % name)
            elif source[0] == 'port':
                variable = '|v:port:%s|' % source[1]
                if variable not in self.defined:
                    self.send('(declare-const %s Bool)' % variable)
                    self.defined.add(variable)
                self.send('(define-fun %s () Bool %s)' % (name, variable))
            elif source[0] == 'const':
                self.send('(define-fun %s () Bool %s)' % (name, 'true' if source[1] == CONSTANT_1 else 'false'))
            elif design.kind[source[1]] not in ('comb', 'tie'):
                variable = '|v:cell:%s/%s|' % (source[1], source[2])
                if variable not in self.defined:
                    self.send('(declare-const %s Bool)' % variable)
                    self.defined.add(variable)
                self.send('(define-fun %s () Bool %s)' % (name, variable))
            else:
                inst, pin = source[1], source[2]
                master = design.netlist.insts[inst][0]
                cell = self.cells[master]
                waiting = []
                names = {}
                for input_pin in cell['inputs']:
                    input_net = design.pin_net.get((inst, input_pin))
                    if input_net is None:
                        names[input_pin] = 'false'
                        continue
                    names[input_pin] = self.symbol(side, input_net)
                    if names[input_pin] not in self.defined:
                        waiting.append(input_net)
                if waiting:
                    stack.extend(waiting)
                    continue
                self.send('(define-fun %s () Bool %s)' % (name, smt_function(cell['outputs'][pin], names)))
            self.defined.add(name)
            stack.pop()

    def equal(self, first, second, inverted=False):
        """first and second are (side, net); True only when proved"""
        self.define(*first)
        self.define(*second)
        left = self.symbol(*first)
        right = self.symbol(*second)
        if inverted:
            right = '(not %s)' % right
        self.send('(push)')
        self.send('(assert (not (= %s %s)))' % (left, right))
        self.send('(check-sat)')
        self.send('(pop)')
        answer = self.solver.stdout.readline().strip()
        self.log.write('; %s\n' % answer)
        self.proofs += 1
        if answer not in ('sat', 'unsat', 'unknown'):
            raise SystemExit('eco_cones: the solver answered %r' % answer)
        return answer == 'unsat'

    def holds(self, term, nets):
        """True only when term is proved for every input; nets are (side, net)"""
        for side, net in nets:
            self.define(side, net)
        self.send('(push)')
        self.send('(assert (not %s))' % term)
        self.send('(check-sat)')
        self.send('(pop)')
        answer = self.solver.stdout.readline().strip()
        self.log.write('; %s\n' % answer)
        self.proofs += 1
        return answer == 'unsat'

    def differ(self, first, second):
        """True only when proved different"""
        self.define(*first)
        self.define(*second)
        self.send('(push)')
        self.send('(assert (not (= %s %s)))' % (self.symbol(*first), self.symbol(*second)))
        self.send('(check-sat)')
        self.send('(pop)')
        answer = self.solver.stdout.readline().strip()
        self.log.write('; %s\n' % answer)
        self.proofs += 1
        if answer == 'unknown':
            raise SystemExit('eco_cones: no answer on %s against %s' % (first, second))
        return answer == 'sat'


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------


def read_def_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside:
                continue
            match = re.search(r'^\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=0|1 held in the functional mode')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--inverter', default='sg13g2_inv_1')
    parser.add_argument('--buffer', default='sg13g2_buf_1')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--tie-low', default='sg13g2_tielo')
    parser.add_argument('--tie-high', default='sg13g2_tiehi')
    parser.add_argument('--registers', nargs='*', default=[],
                        help='register patterns whose next state is proved, changed or not')
    parser.add_argument('--plan', required=True, help='Tcl plan to write')
    parser.add_argument('--report', required=True)
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    macros = read_lef_pins(options.lef)
    compiled = {}
    for master, cell in cells.items():
        for pin, function in cell['outputs'].items():
            if function:
                compiled[(master, pin)] = compile_function(function, cell['inputs'])
    held = {}
    for item in options.hold:
        port, value = item.split('=')
        held[port] = CONSTANT_1 if value == '1' else CONSTANT_0

    routed = Design(Netlist(options.routed, options.top), cells, macros, held)
    new = Design(Netlist(options.new, options.top), cells, macros, held)
    routed_words = simulate(routed, compiled)
    new_words = simulate(new, compiled)
    places = read_def_places(options.def_file)
    prover = Prover({'r': routed, 'n': new}, cells, options.report + '.smt2')
    report = []

    # ------------------------------------------------------------------
    # Changed registers and other compared points
    # ------------------------------------------------------------------
    def point_word(design, words, inst, pin):
        net = design.pin_net.get((inst, pin))
        if net is None:
            return None
        return words.get(net, 0)

    changed = []
    missing = []
    unloaded = []
    differing_other = []
    compared = 0
    for name, (master, _) in new.netlist.insts.items():
        kind = new.kind[name]
        if kind not in ('seq', 'macro'):
            continue
        if name not in routed.netlist.insts:
            outputs_used = [new.loads.get(net) for (inst, pin), net in new.pin_net.items()
                            if inst == name and new.is_output(master, pin)]
            if any(outputs_used):
                missing.append(name)
            else:
                unloaded.append(name)
            continue
        routed_master = routed.netlist.insts[name][0]
        pins = [p for (i, p) in new.pin_net if i == name and not new.is_output(master, p)]
        for pin in pins:
            if pin in ('CLK', 'A_CLK', 'B_CLK'):
                continue
            if (name, pin) not in routed.pin_net:
                continue
            compared += 1
            differs = point_word(new, new_words, name, pin) != point_word(routed, routed_words, name, pin)
            listed = kind == 'seq' and pin == 'D' and any(fnmatch.fnmatchcase(name, p) for p in options.registers)
            if listed and not differs:
                differs = prover.differ(('n', new.pin_net[(name, pin)]), ('r', routed.pin_net[(name, pin)]))
            if differs:
                if kind == 'seq' and pin == 'D':
                    changed.append(name)
                else:
                    differing_other.append('%s/%s (%s)' % (name, pin, routed_master))
    for port, direction in new.netlist.ports.items():
        if direction != 'output' or port.startswith('scan_out'):
            continue
        compared += 1
        if new_words.get(new.resolve(port), 0) != routed_words.get(routed.resolve(port), 0):
            differing_other.append('port ' + port)

    report.append('compared points       %d' % compared)
    report.append('changed registers     %d' % len(changed))
    report.append('registers not routed  %d' % len(missing))
    report.append('other points changed  %d' % len(differing_other))
    report.append('unloaded, not routed  %d' % len(unloaded))
    for item in unloaded:
        report.append('  %s drives nothing' % item)
    for item in missing[:20]:
        report.append('  new register %s' % item)
    for item in differing_other[:40]:
        report.append('  differs %s' % item)

    # ------------------------------------------------------------------
    # Cones, cut at routed nets with the same word
    # ------------------------------------------------------------------
    index = defaultdict(list)
    for net, word in routed_words.items():
        source = routed.driver.get(net)
        if source is None:
            continue
        if source[0] == 'const':
            continue
        if word in (0, MASK):
            continue
        if source[0] == 'cell' and routed.kind[source[1]] == 'seq' and source[2] not in ('Q',):
            continue
        index[word].append(net)

    def net_place(net):
        source = routed.driver.get(net)
        if source and source[0] == 'cell':
            return places.get(source[1])
        return None

    def ranked(candidates, target, count=4):
        """The nearest few candidates, fewest loads first among equals"""
        costs = []
        for net in candidates:
            place = net_place(net)
            if place is None or target is None:
                distance = 10 ** 9
            else:
                distance = abs(place[0] - target[0]) + abs(place[1] - target[1])
            costs.append((distance, len(routed.loads.get(net, ())), net))
        return [net for _, _, net in sorted(costs)[:count]]

    new_cells = []     # (name, master, {pin: net})
    new_nets = []
    mapped = {}        # (new net, target register) -> routed or new net name
    cuts = 0
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return '%s%s_%d' % (options.prefix, kind, counter[0])

    def map_net(net, target):
        key = net
        if key in mapped:
            return mapped[key]
        word = new_words.get(net, 0)
        source = new.driver.get(net)
        if source and source[0] == 'const':
            tie_net = fresh('net')
            master = options.tie_high if word == MASK else options.tie_low
            pin = 'L_HI' if word == MASK else 'L_LO'
            new_nets.append(tie_net)
            new_cells.append((fresh('tie'), master, {pin: tie_net}))
            mapped[key] = tie_net
            return tie_net
        for candidate in ranked(index.get(word, []), target):
            if prover.equal(('n', net), ('r', candidate)):
                nonlocal_cut()
                mapped[key] = candidate
                return candidate
        inverse = ~word & MASK
        if source and source[0] == 'cell' and new.kind[source[1]] == 'comb':
            for candidate in ranked(index.get(inverse, []), target):
                if prover.equal(('n', net), ('r', candidate), inverted=True):
                    nonlocal_cut()
                    result = fresh('net')
                    new_nets.append(result)
                    new_cells.append((fresh('inv'), options.inverter, {'A': candidate, 'Y': result}))
                    mapped[key] = result
                    return result
        if not source or source[0] != 'cell' or new.kind[source[1]] != 'comb':
            raise SystemExit('eco_cones: %s has no routed equal and no gate to copy' % net)
        inst = source[1]
        master, _ = new.netlist.insts[inst]
        result = fresh('net')
        new_nets.append(result)
        mapped[key] = result
        pins = {}
        for pin in cells[master]['inputs']:
            input_net = new.pin_net.get((inst, pin))
            if input_net is None:
                continue
            pins[pin] = map_net(input_net, target)
        for pin in cells[master]['outputs']:
            if new.pin_net.get((inst, pin)) == net:
                pins[pin] = result
        new_cells.append((fresh('cell'), master, pins))
        return result

    def nonlocal_cut():
        nonlocal cuts
        cuts += 1

    # ------------------------------------------------------------------
    # Patches on the old next state
    # ------------------------------------------------------------------
    # Most changes keep the old next state under some condition g and
    # force a constant or another net under the other. Such a register
    # gets one gate on its old D net, and the condition's logic is shared
    # by every register that uses it. The rest take their whole cone.
    def cone_nets(net, depth):
        found = []
        seen = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                source = new.driver.get(current)
                if not source or source[0] != 'cell' or new.kind[source[1]] != 'comb':
                    continue
                master = new.netlist.insts[source[1]][0]
                for pin in cells[master]['inputs']:
                    input_net = new.pin_net.get((source[1], pin))
                    if input_net is not None and input_net not in seen:
                        seen.add(input_net)
                        following.append(input_net)
                        found.append(input_net)
            frontier = following
        return found

    conditions = []
    patched = defaultdict(int)

    def patch_register(register, target):
        new_d = new.pin_net[(register, 'D')]
        old_d = routed.pin_net[(register, 'D')]
        dn = prover.symbol('n', new_d)
        do = prover.symbol('r', old_d)
        nearby = cone_nets(new_d, 6)
        for condition in conditions + [c for c in nearby if c not in conditions]:
            g = prover.symbol('n', condition)
            needed = [('n', new_d), ('r', old_d), ('n', condition)]
            for keep_when in ('(not %s)' % g, g):
                other = g if keep_when != g else '(not %s)' % g
                if not prover.holds('(=> %s (= %s %s))' % (keep_when, dn, do), needed):
                    continue
                if prover.holds('(=> %s (not %s))' % (other, dn), needed):
                    form = ('low', None)
                elif prover.holds('(=> %s %s)' % (other, dn), needed):
                    form = ('high', None)
                else:
                    form = None
                    for value in nearby:
                        if value == condition:
                            continue
                        h = prover.symbol('n', value)
                        if prover.holds('(=> %s (= %s %s))' % (other, dn, h), needed + [('n', value)]):
                            form = ('net', value)
                            break
                    if form is None:
                        continue
                if condition not in conditions:
                    conditions.insert(0, condition)
                g_net = map_net(condition, target)
                result = fresh('net')
                new_nets.append(result)
                forced_when_high = keep_when != g
                if form[0] == 'low':
                    cell = ('sg13g2_nor2b_1', {'A': g_net, 'B_N': old_d, 'Y': result}) if forced_when_high \
                        else ('sg13g2_and2_1', {'A': g_net, 'B': old_d, 'X': result})
                elif form[0] == 'high':
                    cell = ('sg13g2_or2_1', {'A': g_net, 'B': old_d, 'X': result}) if forced_when_high \
                        else ('sg13g2_nand2b_1', {'A_N': old_d, 'B': g_net, 'Y': result})
                else:
                    h_net = map_net(form[1], target)
                    pins = {'S': g_net, 'X': result}
                    pins.update({'A0': old_d, 'A1': h_net} if forced_when_high else {'A0': h_net, 'A1': old_d})
                    cell = ('sg13g2_mux2_1', pins)
                new_cells.append((fresh('cell'), cell[0], cell[1]))
                patched[form[0]] += 1
                return result
        return None

    sys.setrecursionlimit(100000)
    reconnect = []
    for register in sorted(changed):
        target = places.get(register)
        routed_net = patch_register(register, target)
        if routed_net is None:
            patched['cone'] += 1
            routed_net = map_net(new.pin_net[(register, 'D')], target)
        reconnect.append((register, 'D', routed_net, routed.pin_net[(register, 'D')]))

    # ------------------------------------------------------------------
    # Taps: a routed net that the new cells would load past the fanout
    # limit feeds them through one buffer of its own, so that the repair
    # never has to split a routed net and change its timing
    # ------------------------------------------------------------------
    new_loads = defaultdict(list)
    for index, (name, master, pins) in enumerate(new_cells):
        for pin, net in pins.items():
            if pin in cells[master]['inputs'] and net in routed.driver:
                new_loads[net].append((index, pin))
    taps = 0
    for net, users in sorted(new_loads.items()):
        kept = len(routed.loads.get(net, ())) - sum(1 for _, _, _, old in reconnect if old == net)
        if len(users) < 2 or kept + len(users) <= options.max_fanout:
            continue
        tapped = fresh('net')
        new_nets.append(tapped)
        new_cells.append((fresh('tap'), options.buffer, {'A': net, 'X': tapped}))
        for index, pin in users:
            new_cells[index][2][pin] = tapped
        taps += 1

    # ------------------------------------------------------------------
    # Sweep of the gates left without loads
    # ------------------------------------------------------------------
    loads = defaultdict(set)
    for net, members in routed.loads.items():
        loads[net] = set(members)
    for name, master, pins in new_cells:
        for pin, net in pins.items():
            if pin in cells[master]['inputs']:
                loads[net].add((name, pin))
    for register, pin, net, old in reconnect:
        loads[old].discard((register, pin))
        loads[net].add((register, pin))
    removed = []
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for (inst, pin), net in routed.pin_net.items():
        master = routed.netlist.insts[inst][0]
        if routed.is_output(master, pin):
            outputs[inst].append(net)
        else:
            inputs[inst].append((pin, net))
    work = [old for _, _, _, old in reconnect]
    dead = set()
    while work:
        net = work.pop()
        if loads.get(net):
            continue
        source = routed.driver.get(net)
        if not source or source[0] != 'cell':
            continue
        inst = source[1]
        if inst in dead or routed.kind[inst] not in ('comb', 'tie'):
            continue
        if any(loads.get(n) for n in outputs[inst]):
            continue
        dead.add(inst)
        removed.append(inst)
        for pin, input_net in inputs[inst]:
            loads[input_net].discard((inst, pin))
            work.append(input_net)

    # ------------------------------------------------------------------
    # Places: each new cell at the mean of what it connects to
    # ------------------------------------------------------------------
    where = {}
    members = defaultdict(list)
    for name, master, pins in new_cells:
        for pin, net in pins.items():
            members[net].append(name)
    for register, pin, net, _ in reconnect:
        members[net].append(register)
    for _ in range(8):
        for name, master, pins in new_cells:
            points = []
            for net in pins.values():
                source = routed.driver.get(net)
                if source and source[0] == 'cell' and source[1] in places:
                    points.append(places[source[1]])
                for member in members[net]:
                    if member == name:
                        continue
                    point = where.get(member) or places.get(member)
                    if point:
                        points.append(point)
            if points:
                where[name] = (sum(p[0] for p in points) // len(points),
                               sum(p[1] for p in points) // len(points))

    # ------------------------------------------------------------------
    # Plan and report
    # ------------------------------------------------------------------
    masters = defaultdict(int)
    for _, master, _ in new_cells:
        masters[master] += 1
    removed_masters = defaultdict(int)
    for inst in removed:
        removed_masters[routed.netlist.insts[inst][0]] += 1
    report.append('cut points            %d' % cuts)
    report.append('solver proofs         %d' % prover.proofs)
    report.append('registers by form     %s' % ', '.join('%s %d' % item for item in sorted(patched.items())))
    report.append('routed nets tapped    %d' % taps)
    report.append('cells to add          %d' % len(new_cells))
    report.append('cells to sweep        %d' % len(removed))
    report.append('register pins moved   %d' % len(reconnect))
    report.append('added by master')
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        report.append('  %-24s %5d' % (master, count))
    report.append('swept by master')
    for master, count in sorted(removed_masters.items(), key=lambda item: -item[1]):
        report.append('  %-24s %5d' % (master, count))
    report.append('changed registers')
    for register in sorted(changed):
        report.append('  ' + register)

    def tcl(word):
        return '{' + word + '}'

    with open(options.plan, 'w') as handle:
        handle.write('# Generated by scripts/eco_cones.py from %s and %s\n' % (options.routed, options.new))
        handle.write('set eco_nets [list \\\n')
        for net in new_nets:
            handle.write('  %s \\\n' % tcl(net))
        handle.write(']\n')
        handle.write('set eco_cells [list \\\n')
        for name, master, pins in new_cells:
            x, y = where.get(name, (0, 0))
            connections = ' '.join('%s %s' % (tcl(p), tcl(n)) for p, n in sorted(pins.items()))
            handle.write('  [list %s %s %d %d [list %s]] \\\n' % (tcl(name), master, x, y, connections))
        handle.write(']\n')
        handle.write('set eco_moves [list \\\n')
        for register, pin, net, old in reconnect:
            handle.write('  [list %s %s %s %s] \\\n' % (tcl(register), pin, tcl(net), tcl(old)))
        handle.write(']\n')
        handle.write('set eco_removed [list \\\n')
        for inst in removed:
            handle.write('  %s \\\n' % tcl(inst))
        handle.write(']\n')

    with open(options.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:8]))
    if missing or differing_other:
        print('eco_cones: the new netlist differs beyond register next states', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
