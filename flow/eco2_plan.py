#!/usr/bin/env python3
"""Nets, spares and pin connections of ECO 2 on the final layout of release 1.2, each net proved by the solver."""

import argparse
import itertools
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import z3

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scripts'))
import eco_cones  # noqa: E402
from spare_map import KINDS, SUFFIX, read_spare_map, read_lef, kit_lefs, plain, InputError  # noqa: E402

# Registers and functions
# IRQ_STATUS is at offset 0x00C, word 3 of the AXI address bits [11:2].
RESET_FLOP = 'cfg_rst_q$_DFF_P_'
CTRL_FLOPS = [f'u_cfg_regs.ctrl_q[{bit}]$_DFF_P_' for bit in range(3)]
IRQ_FLOP = 'u_cfg_regs.irq_q$_DFF_P_'
IRQ_STATUS_WORD = 3
PROOF_SECONDS = 60
OPTIONS_KEPT = 16

# Ways to build each gate from one group's spares. Pins name the old D
# net (old), the source net (source), a net inside the gate (inner) and
# the new D net (new).
WAYS = {
    'or': [
        [('OR2x2', {'A': 'old', 'B': 'source', 'Y': 'new'})],
        [('NOR2x1', {'A': 'old', 'B': 'source', 'Y': 'inner'}), ('INVx2', {'A': 'inner', 'Y': 'new'})],
    ],
    'and_not': [
        [('INVx2', {'A': 'old', 'Y': 'inner'}), ('NOR2x1', {'A': 'inner', 'B': 'source', 'Y': 'new'})],
        [('INVx2', {'A': 'source', 'Y': 'inner'}), ('AND2x2', {'A': 'old', 'B': 'inner', 'Y': 'new'})],
    ],
}
SINGLE = {kind for kind, count in KINDS.items() if count == 1}


def fail(message):
    print(f'eco2_plan: FAIL: {message}')
    sys.exit(1)


# Layout

def read_places(def_path, lef):
    """Centre in microns of every placed component."""
    text = Path(def_path).read_text()
    units = int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    head = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;', text, re.M)
    section = text[head.end():text.index('END COMPONENTS', head.end())]
    places = {}
    for name, master, x, y, orient in re.findall(
            r'-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)[^;]*;', section):
        width, height = lef.sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        places[plain(name)] = (int(x) / units + width / 2, int(y) / units + height / 2)
    if len(places) != int(head.group(1)):
        fail(f'{def_path}: COMPONENTS says {head.group(1)}, {len(places)} placed')
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Proofs

def prove(first, second, what):
    solver = z3.Solver()
    solver.set('timeout', PROOF_SECONDS * 1000)
    solver.add(z3.Xor(first, second))
    verdict = solver.check()
    if verdict == z3.unknown:
        fail(f'{what}: the proof is undecided')
    return verdict == z3.unsat


def strobe_term(old_term):
    """A write to IRQ_STATUS with wstrb[0] set, accepted at this edge."""
    terms = [old_term('axi_awready'), old_term('axi_awvalid'), old_term('axi_wvalid'), old_term('axi_wstrb[0]')]
    for bit in range(2, 12):
        address = old_term(f'axi_awaddr[{bit}]')
        terms.append(address if (IRQ_STATUS_WORD >> (bit - 2)) & 1 else z3.Not(address))
    return z3.And(*terms)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='final netlist of release 1.2')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL of 1.3')
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of release 1.2')
    parser.add_argument('--map', required=True, help='spare map of release 1.2')
    parser.add_argument('--lib', action='append', required=True, help='Liberty files of the cells')
    parser.add_argument('--expect', required=True, help='registers that the ECO changes')
    parser.add_argument('--out', required=True, help='folder for the connection list and the candidate map')
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    functions = eco_cones.parse_functions(args.lib)
    old = eco_cones.Design(args.old, functions)
    new = eco_cones.Design(args.new, functions)

    # Registers that change, on random patterns
    values = eco_cones.leaf_values('diaspore eco 2')
    old_value = old.simulate(values)
    new_value = new.simulate(values)
    registers = sorted(set(old.registers()) & set(new.registers()))
    if set(new.registers()) - set(old.registers()):
        fail('the patched netlist has registers that 1.2 lacks')
    changed = [name for name in registers
               if any(old_value(old.cells[name][1][pin]) != new_value(new.cells[name][1][pin])
                      for pin in new.data_pins(name))]
    expected = [line.split('#')[0].strip() for line in Path(args.expect).read_text().splitlines()]
    expected = sorted(line for line in expected if line)
    if changed != expected:
        fail(f'registers changed: {", ".join(changed)}; expected: {", ".join(expected)}')
    for port, direction in new.ports.items():
        if direction == 'output' and not port.startswith('scan_out') and old_value(port) != new_value(port):
            fail(f'output {port} changed')
    print(f'eco2_plan: {len(changed)} registers change: {", ".join(changed)}')

    old_term = eco_cones.symbolic(old)
    new_term = eco_cones.symbolic(new)

    # The registered cfg reset
    # The reset flop takes the inverted pin, so its QN carries the reset
    # low. The reset function is proved from the flop's D.
    reset_pins = old.cells[RESET_FLOP][1]
    if not prove(old_term(reset_pins['D']), z3.Not(old_term('cfg_rst_n')), 'reset flop D'):
        fail(f'{RESET_FLOP} does not take the inverted cfg_rst_n')
    reset = z3.Not(old_term(reset_pins['QN']))
    reset_value = eco_cones.MASK ^ old_value(reset_pins['QN'])
    strobe = strobe_term(old_term)

    def nets_of(term, value, what):
        found = []
        for net, name, pin in sorted(old.combinational_drivers()):
            if old_value(net) == value and prove(old_term(net), term, f'{what} on {net}'):
                found.append(net)
        if not found:
            fail(f'no net of 1.2 carries {what}')
        return found

    reset_nets = nets_of(reset, reset_value, 'the cfg reset')
    print(f'eco2_plan: the cfg reset is proved on {len(reset_nets)} nets: {", ".join(reset_nets)}')

    # The strobe is rare on random patterns, so every net of the
    # irq_status cone is a candidate, and each is proved.
    cone = set()
    stack = [old.cells[f'u_cfg_regs.irq_status_q[{bit}]$_DFF_P_'][1]['D'] for bit in range(3)]
    while stack:
        net = stack.pop()
        if net in cone or old.leaf(net) is not None:
            continue
        cone.add(net)
        name, _ = old.driver[net]
        master, pins = old.cells[name]
        stack.extend(value for pin, value in pins.items() if not old.is_output(master, pin))
    strobe_nets = sorted(net for net in cone if prove(old_term(net), strobe, f'the write strobe on {net}'))
    if not strobe_nets:
        fail('no net of the irq_status cone carries the write strobe')
    print(f'eco2_plan: the write strobe is proved on {len(strobe_nets)} nets: {", ".join(strobe_nets)}')

    # Target functions of the changed registers
    jobs = []
    for name in CTRL_FLOPS:
        jobs.append((name, 'or', reset_nets, 'cfg reset'))
    jobs.append((IRQ_FLOP, 'and_not', strobe_nets, 'write strobe'))
    for name, way, sources, _ in jobs:
        old_d = old_term(old.cells[name][1]['D'])
        source = reset if way == 'or' else strobe
        wanted = z3.Or(old_d, source) if way == 'or' else z3.And(old_d, z3.Not(source))
        if not prove(wanted, new_term(new.cells[name][1]['D']), f'next state of {name}'):
            fail(f'{way} of the old D of {name} is not its next state in the patched netlist')
    print('eco2_plan: OR(old D, cfg reset) is proved for the CTRL flops and AND(old D, NOT strobe) for irq')

    # Spares
    try:
        lef = read_lef(kit_lefs())
        spare_map = read_spare_map(args.map)
    except InputError as error:
        fail(str(error))
    places = read_places(args.def_file, lef)
    west = min(x for x, _ in spare_map.points.values())
    west_groups = {group for group, (x, _) in spare_map.points.items() if abs(x - west) < 0.01}
    by_group = {}
    for cell in spare_map.cells.values():
        by_group.setdefault(cell.group, []).append(cell)

    def pin_places(net):
        members = [old.driver[net]] if net in old.driver else []
        members += old.loads.get(net, [])
        return [places[name] for name, _ in members if name in places]

    def box(points):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def span(net, spot, leaving=None):
        members = ([old.driver[net]] if net in old.driver else []) + old.loads.get(net, [])
        return box([places[name] for name, pin in members if (name, pin) != leaving and name in places] + [spot])

    # Options of each gate: a group, a way and its spares, with the wire
    # that it routes (every changed net is routed whole, so the boxes of
    # the old D net without the flop, of the source net and of the new
    # nets), cheapest first
    options = []
    for name, way, sources, source_text in jobs:
        flop = places[name]
        old_net = old.cells[name][1]['D']
        found = []
        for group, cells in sorted(by_group.items()):
            for choice in WAYS[way]:
                picked = []
                for kind, _ in choice:
                    free = sorted((cell for cell in cells if cell.kind == kind and cell not in picked),
                                  key=lambda cell: distance(places[cell.name], flop))
                    if not free:
                        break
                    picked.append(free[0])
                if len(picked) != len(choice):
                    continue
                spots = [places[cell.name] for cell in picked]
                takes_old = [index for index, (_, pins) in enumerate(choice) if 'old' in pins.values()][0]
                takes_source = [index for index, (_, pins) in enumerate(choice) if 'source' in pins.values()][0]
                source = min(sources, key=lambda net: span(net, spots[takes_source]))
                cost = span(old_net, spots[takes_old], (name, 'D')) + span(source, spots[takes_source]) \
                    + box([spots[-1], flop])
                if len(spots) > 1:
                    cost += box(spots)
                found.append((cost, group, choice, picked, source))
        found.sort(key=lambda option: option[0])
        options.append(found[:OPTIONS_KEPT])

    # The cheapest set of options that the rules allow: a spare is used
    # once, a west-column group gives no kind that it holds once and at
    # most one of each pair.
    def allowed(combination):
        taken = Counter()
        names = set()
        for cost, group, choice, picked, source in combination:
            for (kind, _), cell in zip(choice, picked):
                taken[(group, kind)] += 1
                names.add(cell.name)
        if len(names) != sum(len(option[3]) for option in combination):
            return False
        return all(group not in west_groups or (kind not in SINGLE and count <= 1)
                   for (group, kind), count in taken.items())

    best = None
    for combination in itertools.product(*options):
        cost = sum(option[0] for option in combination)
        if (best is None or cost < best[0]) and allowed(combination):
            best = (cost, combination)
    if best is None:
        fail('no set of spares satisfies the rules')
    used = {}
    plan = []
    for (name, way, sources, source_text), (cost, group, choice, picked, source) in zip(jobs, best[1]):
        for cell in picked:
            used[cell.name] = name
        plan.append((name, way, source_text, group, choice, picked, old.cells[name][1]['D'], source, cost))
        print(f'eco2_plan: {name}: {" + ".join(kind for kind, _ in choice)} of group {group}, '
              f'source {source}, about {cost:.1f} um of new wire')

    # Connection list
    lines = ['# Pin connections of ECO 2 on the final layout of release 1.2, written by flow/eco2_plan.py',
             '# use INSTANCE FUNCTION: a spare and what it does in 1.3',
             '# connect INSTANCE PIN NET: the pin leaves its old net for NET (a net named eco2_* is new)',
             '# An input of a spare leaves its tie net, and a flop D leaves its old D net, which keeps its',
             '# other pins and gains the spare input.']
    for name, way, source_text, group, choice, picked, old_net, source, cost in plan:
        register = re.sub(r'^u_cfg_regs\.|\$_DFF_P_$', '', name)
        token = re.sub(r'\W+', '_', register).strip('_')
        nets = {'old': old_net, 'source': source, 'inner': f'eco2_{token}_inner', 'new': f'eco2_{token}_d'}
        text = 'OR of its old D and the cfg reset' if way == 'or' else 'AND of its old D and NOT the write strobe'
        lines.append('')
        lines.append(f'# {register}: {text} ({source_text} from {source})')
        for index, cell in enumerate(picked):
            role = 'the gate' if len(picked) == 1 else ('first stage', 'second stage')[index]
            lines.append(f'use\t{cell.name}\t{register} next state, {role}')
        for (kind, pins), cell in zip(choice, picked):
            for pin, role in pins.items():
                lines.append(f'connect\t{cell.name}\t{pin}\t{nets[role]}')
        lines.append(f'connect\t{name}\tD\t{nets["new"]}')
    (out / 'connections.tsv').write_text('\n'.join(lines) + '\n')

    # Candidate map: the map of 1.2 with the used spares marked
    map_lines = Path(args.map).read_text().splitlines()
    map_lines.insert(0, '# used instance function: a spare that the candidate list of ECO 2 takes')
    for name, way, source_text, group, choice, picked, *_ in plan:
        register = re.sub(r'^u_cfg_regs\.|\$_DFF_P_$', '', name)
        for cell in picked:
            map_lines.append(f'used\t{cell.name}\t{register} next state')
    (out / 'candidate_map.tsv').write_text('\n'.join(map_lines) + '\n')
    print(f'eco2_plan: {len(used)} spares in {len({p[3] for p in plan})} groups, list in {out / "connections.tsv"}')


if __name__ == '__main__':
    main()
