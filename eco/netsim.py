"""Bit-parallel simulation of a flat gate netlist, for finding an ECO's points of change.

Every register output, input port and macro output takes a random word of W bits (one bit a
pattern); the combinational cells are evaluated from the kit's Liberty functions. A net whose
word equals that of a function of register states, over enough patterns, is taken as that
function's net, and the ECO's equivalence check proves the result.
"""
import gzip
import random
import re
import sys


def read_liberty_functions(paths):
    """cell -> {'out': {pin: expr}, 'in': [pins], 'seq': bool}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as f:
            cell = pin = None
            direction = None
            for line in f:
                line = line.strip()
                m = re.match(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if m:
                    cell = cells.setdefault(m.group(1), {'out': {}, 'in': [], 'seq': False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r'(ff|latch|statetable)\s*\(', line):
                    cell['seq'] = True
                    continue
                m = re.match(r'pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if m:
                    pin = m.group(1)
                    direction = None
                    continue
                m = re.match(r'direction\s*:\s*"?(\w+)"?', line)
                if m and pin:
                    direction = m.group(1)
                    if direction == 'input' and pin not in cell['in']:
                        cell['in'].append(pin)
                    continue
                m = re.match(r'function\s*:\s*"([^"]*)"', line)
                if m and pin and direction == 'output':
                    cell['out'][pin] = m.group(1)
    return cells


def compile_function(expr):
    """Liberty boolean expression to a Python expression over a dict v and a mask M"""
    e = expr.replace('!', '~').replace('*', '&').replace('+', '|')
    e = re.sub(r"\(([^()]*)\)'", r'~(\1)', e)
    e = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)'", r'~\1', e)
    e = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', e)
    e = re.sub(r'(?<![\w"])1(?![\w"])', 'M', e)
    e = re.sub(r'(?<![\w"])0(?![\w"])', '0', e)
    return compile('(' + e + ') & M', expr, 'eval')


def read_netlist(path):
    """flat structural Verilog: ports, instances (cell, name, {pin: net}), assigns"""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    inputs, outputs = [], []
    for kind, rng, names in re.findall(r'\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text):
        for n in names.split(','):
            n = n.strip()
            if rng:
                hi, lo = map(int, rng[1:-1].split(':'))
                bits = [f'{n}[{i}]' for i in range(min(hi, lo), max(hi, lo) + 1)]
            else:
                bits = [n]
            (inputs if kind == 'input' else outputs).extend(bits)
    insts = []
    body = text[text.index(';') + 1:]
    for m in re.finditer(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*?)\);', body, re.M | re.S):
        cell, name, conns = m.groups()
        if cell in ('input', 'output', 'wire', 'module', 'assign', 'endmodule'):
            continue
        pins = {}
        for pm in re.finditer(r'\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)', conns):
            pin, net = pm.group(1), pm.group(2)
            if net:
                pins[pin] = norm(net)
        insts.append((cell, norm(name), pins))
    assigns = [(norm(a), norm(b)) for a, b in re.findall(r'assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;', body)]
    return inputs, outputs, insts, assigns


def norm(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


class Sim:
    def __init__(self, netlist, liberty, width=4096, seed=1):
        self.inputs, self.outputs, self.insts, self.assigns = read_netlist(netlist)
        self.lib = read_liberty_functions(liberty)
        self.W = width
        self.M = (1 << width) - 1
        self.rng = random.Random(seed)
        self.driver = {}
        self.registers = {}
        self.comb = []
        for cell, name, pins in self.insts:
            info = self.lib.get(cell)
            if info is None:
                raise SystemExit(f'netsim: no Liberty function for {cell} ({name})')
            for pin, net in pins.items():
                if pin in info['out'] or (pin not in info['in']):
                    self.driver[net] = (cell, name, pin)
            if info['seq'] or not info['out'] or cell.startswith(('ICG', 'fakeram')):
                self.registers[name] = (cell, pins)
            else:
                self.comb.append((cell, name, pins))
        self.code = {}
        for cell, info in self.lib.items():
            self.code[cell] = {pin: compile_function(f) for pin, f in info['out'].items()}

    def run(self, state=None, ports=None):
        """state: register name -> word of its stored value; ports: input -> word. Returns net -> word."""
        state = state or {}
        ports = ports or {}
        M = self.M
        value = {}
        for p in self.inputs:
            value[p] = ports[p] if p in ports else self.rng.getrandbits(self.W)
        self.stored = {}
        for name, (cell, pins) in self.registers.items():
            if cell.startswith(('SDFH', 'DFFHQN')):
                s = state[name] if name in state else self.rng.getrandbits(self.W)
                self.stored[name] = s
                if 'QN' in pins:
                    value[pins['QN']] = ~s & M
                if 'Q' in pins:
                    value[pins['Q']] = s
            else:
                info = self.lib[cell]
                for pin, net in pins.items():
                    if pin not in info['in']:
                        value[net] = self.rng.getrandbits(self.W)
        pending = list(self.comb)
        for a, b in self.assigns:
            pending.append(('=', a, {'A': b, 'Y': a}))
        # evaluate in dependency order
        order = self._order(pending, value)
        for cell, name, pins in order:
            if cell == '=':
                value[pins['Y']] = value.get(pins['A'], 0)
                continue
            info = self.lib[cell]
            v = {pin: value.get(pins.get(pin), 0) for pin in info['in']}
            for pin, code in self.code[cell].items():
                if pin in pins:
                    value[pins[pin]] = eval(code, {'M': M}, {'v': v, 'M': M})
        self.value = value
        return value

    def _order(self, pending, known):
        if hasattr(self, '_cached_order'):
            return self._cached_order
        producers = {}
        for item in pending:
            cell, name, pins = item
            outs = [pins['Y']] if cell == '=' else [pins[p] for p in self.lib[cell]['out'] if p in pins]
            for n in outs:
                producers[n] = item
        done = set()
        order = []
        sys.setrecursionlimit(1000000)
        for item in pending:
            stack = [(item, False)]
            while stack:
                it, expanded = stack.pop()
                key = id(it)
                if key in done:
                    continue
                if expanded:
                    done.add(key)
                    order.append(it)
                    continue
                stack.append((it, True))
                cell, name, pins = it
                ins = [pins['A']] if cell == '=' else [pins[p] for p in self.lib[cell]['in'] if p in pins]
                for n in ins:
                    p = producers.get(n)
                    if p is not None and id(p) not in done:
                        stack.append((p, False))
        self._cached_order = order
        return order
