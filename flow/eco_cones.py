#!/usr/bin/env python3
"""Find the registers that a functional ECO adds or changes, and the logic cones to copy for them."""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

import z3

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|fake)')
MACRO = re.compile(r'^fake')
CLOCK_GATE = re.compile(r'^ICG')
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


# netlists

def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return text


def parse_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, flags=re.M):
        for name in names.split(','):
            name = net_name(name)
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    cells = {}
    instance = re.compile(r'^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);', re.M | re.S)
    for master, name, body in instance.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body, flags=re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith('{'):
                bits = [net_name(bit) for bit in re.findall(r'\\\S+\s|[^,{}\s]+', value[1:-1])]
                bits = [bit for bit in bits if bit]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            else:
                pins[pin] = net_name(value)
        cells[net_name(name)] = (master, pins)
    if re.search(r'^\s*assign\b', text, flags=re.M):
        sys.exit(f'eco_cones: {path} has assign statements, which this script does not read')
    return ports, cells


# cell functions from Liberty

def parse_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell_starts = [(match.start(), match.group(1))
                       for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, (start, cell) in enumerate(cell_starts):
            end = cell_starts[index + 1][0] if index + 1 < len(cell_starts) else len(text)
            body = text[start:end]
            pin_starts = [(match.end(), match.group(1))
                          for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)]
            pins = {}
            for pin_index, (pin_start, pin) in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
                segment = body[pin_start:pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
                pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
            functions.setdefault(re.sub(r'_ASAP7_75t_\w+$', '', cell), pins)
    return functions


def tokenize(expression):
    return re.findall(r'\w+|[!*+()^&|\']', expression)


def compile_function(expression):
    """Turn a Liberty function into a Python lambda over a dict of bit vectors."""
    tokens = tokenize(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(MASK ^ {primary()})'
        if token == '(':
            inner = expr_or()
            take()
            return inner
        if token == '0':
            return '0'
        if token == '1':
            return 'MASK'
        return f'v[{token!r}]'

    def expr_and():
        left = primary()
        while peek() in ('*', '&') or (peek() not in (None, '+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            left = f'({left} & {primary()})'
        return left

    def expr_xor():
        left = expr_and()
        while peek() == '^':
            take()
            left = f'({left} ^ {expr_and()})'
        return left

    def expr_or():
        left = expr_xor()
        while peek() in ('+', '|'):
            take()
            left = f'({left} | {expr_xor()})'
        return left

    code = expr_or()
    return eval(f'lambda v: {code}', {'MASK': MASK})


# the design as a graph

class Design:
    def __init__(self, path, functions):
        self.ports, self.cells = parse_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def base(self, master):
        return re.sub(r'_ASAP7_75t_\w+$', '', master)

    def is_output(self, master, pin):
        # The SRAM macros name their read data rd_out or rdata_out.
        if MACRO.match(master):
            return re.match(r'\w+_out(\[|$)', pin) is not None
        info = self.functions.get(self.base(master), {}).get(pin)
        if info is None:
            sys.exit(f'eco_cones: no Liberty pin {pin} on {master}')
        return info[0] == 'output'

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def leaf(self, net):
        """The leaf that a net starts from, or None for a combinational net."""
        if net in self.ports and self.ports[net] == 'input':
            return ('port', net)
        if net not in self.driver:
            return ('undriven', net)
        name, pin = self.driver[net]
        if self.sequential(name):
            return ('macro' if MACRO.match(self.cells[name][0]) else 'reg', name, pin)
        return None

    def registers(self):
        return [name for name in self.cells if self.sequential(name) and not MACRO.match(self.cells[name][0])]

    def data_pins(self, name):
        """Functional inputs: the scan pins of a stitched flop are left out."""
        master, pins = self.cells[name]
        if CLOCK_GATE.match(master):
            return [pin for pin in ('ENA', 'SE') if pin in pins]
        return ['D']

    def combinational_drivers(self):
        """Nets driven by a combinational cell, each with its driver."""
        for net, (name, pin) in self.driver.items():
            if not self.sequential(name):
                yield net, name, pin

    def clock_source(self, name):
        """The clock gate or port behind a register's clock pin, through buffers."""
        net = self.cells[name][1]['CLK']
        while True:
            if net in self.ports:
                return f'port:{net}'
            driver = self.driver.get(net)
            if driver is None:
                return f'undriven:{net}'
            master, pins = self.cells[driver[0]]
            if CLOCK_GATE.match(master):
                return f'gate:{driver[0]}'
            if not self.base(master).startswith('BUF'):
                return f'logic:{driver[0]}'
            net = pins['A']

    def simulate(self, values_of_leaf):
        """Bit-parallel values of every net, from random leaf values."""
        values = {}
        compiled = {}

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                kind = self.leaf(current)
                if kind is not None:
                    values[current] = values_of_leaf(kind)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                missing = [pins[input_pin] for input_pin in pins
                           if not self.is_output(master, input_pin) and pins[input_pin] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (self.base(master), pin)
                if key not in compiled:
                    function = self.functions[key[0]][pin][1]
                    if function is None:
                        sys.exit(f'eco_cones: {master} pin {pin} has no function')
                    compiled[key] = compile_function(function)
                inputs = {input_pin: values[pins[input_pin]] for input_pin in pins
                          if not self.is_output(master, input_pin)}
                values[current] = compiled[key](inputs) & MASK
                stack.pop()
            return values[net]

        return evaluate


def z3_function(expression):
    """Turn a Liberty function into a Python lambda over a dict of z3 terms."""
    tokens = tokenize(expression)
    text = []
    previous = None
    for token in tokens:
        if previous is not None and (previous not in ('!', '*', '&', '+', '|', '^', '(')) and \
                token not in ('*', '&', '+', '|', '^', ')'):
            text.append(' & ')
        if token in ('*', '&'):
            text.append(' & ')
        elif token in ('+', '|'):
            text.append(' | ')
        elif token == '^':
            text.append(' ^ ')
        elif token == '!':
            text.append('~')
        elif token in ('(', ')'):
            text.append(token)
        elif token == '0':
            text.append('FALSE')
        elif token == '1':
            text.append('TRUE')
        else:
            text.append(f'v[{token!r}]')
        previous = token
    return eval('lambda v: ' + ''.join(text), {'FALSE': Bits(z3.BoolVal(False)), 'TRUE': Bits(z3.BoolVal(True))})


class Bits:
    """A z3 Boolean with the bitwise operators that the Liberty lambdas use."""

    def __init__(self, term):
        self.term = term

    def __and__(self, other):
        return Bits(z3.And(self.term, other.term))

    def __or__(self, other):
        return Bits(z3.Or(self.term, other.term))

    def __xor__(self, other):
        return Bits(z3.Xor(self.term, other.term))

    def __invert__(self):
        return Bits(z3.Not(self.term))


def symbolic(design):
    """z3 terms of nets, with one variable for each leaf."""
    terms = {}
    compiled = {}

    def term(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in terms:
                stack.pop()
                continue
            kind = design.leaf(current)
            if kind is not None:
                terms[current] = Bits(z3.Bool(':'.join(kind)))
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, pins = design.cells[name]
            inputs = [input_pin for input_pin in pins if not design.is_output(master, input_pin)]
            missing = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in terms]
            if missing:
                stack.extend(missing)
                continue
            key = (design.base(master), pin)
            if key not in compiled:
                compiled[key] = z3_function(design.functions[key[0]][pin][1])
            terms[current] = compiled[key]({input_pin: terms[pins[input_pin]] for input_pin in inputs})
            stack.pop()
        return terms[net].term

    return term


def proved_equal(first, second, seconds=20):
    solver = z3.Solver()
    solver.set('timeout', seconds * 1000)
    solver.add(z3.Xor(first, second))
    return solver.check() == z3.unsat


def leaf_values(seed):
    cache = {}

    def value(kind):
        if kind not in cache:
            generator = random.Random(f'{seed}:{kind}')
            cache[kind] = generator.getrandbits(PATTERNS)
        return cache[kind]

    return value


# the ECO

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='final netlist of the release layout')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--lib', action='append', required=True, help='Liberty files of the cells')
    parser.add_argument('--expect', required=True, help='file of the registers expected to change')
    parser.add_argument('--out', required=True, help='edit list to write')
    arguments = parser.parse_args()

    functions = parse_functions(arguments.lib)
    old = Design(arguments.old, functions)
    new = Design(arguments.new, functions)
    values = leaf_values('diaspore eco')
    old_value = old.simulate(values)
    new_value = new.simulate(values)

    # registers added, removed and changed
    old_registers = set(old.registers())
    new_registers = set(new.registers())
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        sys.exit(f'eco_cones: the patched netlist lost registers: {", ".join(removed[:10])}')
    changed = []
    for name in sorted(old_registers & new_registers):
        if bool(CLOCK_GATE.match(old.cells[name][0])) != bool(CLOCK_GATE.match(new.cells[name][0])):
            sys.exit(f'eco_cones: {name} changed its kind')
        if old.clock_source(name) != new.clock_source(name):
            sys.exit(f'eco_cones: {name} moved from clock {old.clock_source(name)} to {new.clock_source(name)}')
        pins = new.data_pins(name)
        if any(old_value(old.cells[name][1][pin]) != new_value(new.cells[name][1][pin]) for pin in pins):
            changed.append(name)

    # outputs must stay as they are, the scan outputs aside
    for port, direction in new.ports.items():
        if direction == 'output' and not port.startswith('scan_out') and old_value(port) != new_value(port):
            sys.exit(f'eco_cones: output {port} changed, which this ECO does not allow')

    expected = []
    for line in Path(arguments.expect).read_text().splitlines():
        line = line.split('#')[0].strip()
        if line:
            expected.append(line)
    patterns = [re.compile(re.escape(entry).replace(r'\*', '.*')) for entry in expected]
    unexpected = [name for name in changed if not any(pattern.fullmatch(name) for pattern in patterns)]
    if unexpected:
        sys.exit(f'eco_cones: registers changed that the ECO does not expect: {", ".join(unexpected[:20])}')

    # Nets of the release that the cones can take as they are
    # A net of the new cone whose values equal those of a net that a gate of
    # the release drives, on the random patterns and then by a proof, is
    # taken from that gate, and its cone is not copied. Random patterns alone
    # can pair two nets that differ only on a rare address decode, so a net
    # whose proof fails or times out is copied. Constant nets are copied.
    reusable = {}
    for net, name, pin in old.combinational_drivers():
        value = old_value(net)
        if value in (0, MASK):
            continue
        master = old.base(old.cells[name][0])
        rank = (master.startswith('BUF'), len(old.loads.get(net, [])))
        if value not in reusable or rank < reusable[value][0]:
            reusable[value] = (rank, name, pin)

    # cones to copy
    roots = [(name, pin) for name in added + changed for pin in new.data_pins(name)]
    copied = set()
    leaves = {}
    refused = 0
    new_term = symbolic(new)
    old_term = symbolic(old)
    stack = [new.cells[name][1][pin] for name, pin in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        kind = new.leaf(net)
        if kind is not None:
            if kind[0] == 'undriven':
                sys.exit(f'eco_cones: net {net} in a copied cone has no driver')
            leaves[net] = kind
            continue
        match = reusable.get(new_value(net))
        if match is not None:
            old_net = old.cells[match[1]][1][match[2]]
            if proved_equal(new_term(net), old_term(old_net)):
                leaves[net] = ('reuse', match[1], match[2])
                continue
            refused += 1
        name, _ = new.driver[net]
        if name in copied:
            continue
        copied.add(name)
        master, pins = new.cells[name]
        for pin, input_net in pins.items():
            if not new.is_output(master, pin):
                stack.append(input_net)

    # edit list
    with open(arguments.out, 'w') as out:
        out.write(f'# ECO edit list written by flow/eco_cones.py from {arguments.old} and {arguments.new}\n')
        for net, kind in sorted(leaves.items()):
            out.write('leaf\t' + net + '\t' + '\t'.join(kind) + '\n')
        for name in sorted(copied):
            master, pins = new.cells[name]
            out.write(f'cell\t{name}\t{master}\n')
            for pin, net in sorted(pins.items()):
                out.write(f'pin\t{name}\t{pin}\t{net}\n')
        for name in added:
            master, pins = new.cells[name]
            kind = 'gate' if CLOCK_GATE.match(master) else 'flop'
            out.write(f'{kind}\t{name}\t{master}\t{new.clock_source(name)}\n')
            for pin, net in sorted(pins.items()):
                if pin != 'CLK':
                    out.write(f'pin\t{name}\t{pin}\t{net}\n')
        for name in changed:
            for pin in new.data_pins(name):
                out.write(f'reconnect\t{name}\t{pin}\t{new.cells[name][1][pin]}\n')

    flops = [name for name in added if not CLOCK_GATE.match(new.cells[name][0])]
    gates = [name for name in added if CLOCK_GATE.match(new.cells[name][0])]
    reused = sum(1 for kind in leaves.values() if kind[0] == 'reuse')
    print(f'eco_cones: {len(flops)} flops and {len(gates)} clock gates added, {len(changed)} registers changed, '
          f'{len(copied)} cells copied into their cones, {len(leaves)} leaf nets, {reused} of them reused, '
          f'{refused} matches not proved')
    for name in changed:
        print(f'eco_cones: changed {name}')


if __name__ == '__main__':
    main()
