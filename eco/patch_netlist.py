#!/usr/bin/env python3
"""Functional patch of a routed database from a resynthesized netlist.

Both netlists are simulated on the same random values at their registers, ports and
macro outputs. Register, gate and macro pins whose nets differ are the changed endpoints.
Their fan-in cones are copied from the new netlist into the database, down to nets that
the database already carries with the same values. New registers are created. The result
is a Tcl file of calls to the procedures of eco/eco.tcl.

usage: patch_netlist.py LIBERTY DATABASE_DUMP SYNTH_DUMP PATCH_TCL REPORT PREFIX...

Pins of registers whose names start with a PREFIX (the units that the rtl change touches)
and every reused net are proved by an SMT solver; elsewhere equal values stand, and the
equivalence check of the patched netlist covers them.
"""
import hashlib
import os
import subprocess
import random
import re
import sys

SEGMENT = 1 << 14
# values in five segments with ones at 1/2, 1/8, 7/8, 1/32 and 31/32, so that wide
# comparisons and rare enables are also exercised
DENSITIES = [(1, False), (3, False), (3, True), (5, False), (5, True)]
WIDTH = SEGMENT * len(DENSITIES)
MASK = (1 << WIDTH) - 1
# a net is reused only where it takes each value often enough to be told apart
RELIABLE = WIDTH // 256
# clock pins of registers, gates, banks and partitions, which the tree drives in the database
CLOCK_PINS = {'CLK', 'A_CLK', 'A_BIST_CLK', 'clk_core'}
SOLVER_MS = 5000


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block(text, match.end() - 1)
        kind = 'comb'
        if re.search(r'\b(ff|latch|ff_bank|statetable)\s*\(', body):
            kind = 'seq'
        if 'clock_gating_integrated_cell' in body:
            kind = 'gate'
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin.end() - 1)
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                  function.group(1) if function else None)
        cells[match.group(1)] = (kind, pins)
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError('unbalanced liberty group')


def compile_function(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^01]", function)
    out = []
    names = []
    for token in tokens:
        if token == '!':
            out.append('~')
        elif token in '*&':
            out.append('&')
        elif token in '+|':
            out.append('|')
        elif token in '^()':
            out.append(token)
        elif token == '1':
            out.append('MASK')
        elif token == '0':
            out.append('0')
        elif token == "'":
            raise ValueError('postfix negation in ' + function)
        else:
            out.append('v[%r]' % token)
            names.append(token)
    code = compile('(' + ' '.join(out) + ') & MASK', function, 'eval')
    return code, names


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.masters = {}
        self.location = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'port':
                name, direction, net = fields[1:4]
                self.ports[name] = (direction, net)
                if net != '-':
                    if direction == 'INPUT':
                        self.driver[net] = ('port', name)
                    else:
                        self.loads.setdefault(net, []).append(('port', name))
            elif fields[0] == 'inst':
                self.masters[fields[1]] = fields[2]
                self.location[fields[1]] = (int(fields[3]), int(fields[4]))
                self.pins[fields[1]] = {}
            elif fields[0] == 'pin':
                inst, pin, direction, net = fields[1:5]
                self.pins[inst][pin] = (direction, net)
                if net == '-':
                    continue
                if direction == 'OUTPUT':
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    generator = random.Random(seed)
    value = 0
    for index, (ands, invert) in enumerate(DENSITIES):
        part = (1 << SEGMENT) - 1
        for _ in range(ands):
            part &= generator.getrandbits(SEGMENT)
        if invert:
            part ^= (1 << SEGMENT) - 1
        value |= part << (index * SEGMENT)
    return value


def simulate(netlist, cells):
    values = {}
    compiled = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                raise ValueError('undriven net ' + current)
            inst, pin = source
            if inst == 'port':
                values[current] = source_value('port:' + pin)
                stack.pop()
                continue
            master = netlist.masters[inst]
            kind, pins = cells.get(master, ('macro', {}))
            if kind == 'macro':
                values[current] = source_value('macro:%s:%s' % (inst, pin))
                stack.pop()
                continue
            function = pins[pin][1]
            if kind == 'gate':
                values[current] = source_value('clock:' + inst)
                stack.pop()
                continue
            if kind == 'seq':
                key = source_value('register:' + inst)
                if function in ('IQ', None) or not function.startswith(('IQN', '!')):
                    values[current] = key
                else:
                    values[current] = key ^ MASK
                stack.pop()
                continue
            if (master, pin) not in compiled:
                compiled[(master, pin)] = compile_function(function)
            code, names = compiled[(master, pin)]
            missing = []
            inputs = {}
            for name in names:
                input_net = netlist.pins[inst].get(name, (None, '-'))[1]
                if input_net == '-':
                    raise ValueError('%s/%s unconnected' % (inst, name))
                if input_net in values:
                    inputs[name] = values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise ValueError('combinational loop near ' + current)
                continue
            values[current] = eval(code, {'MASK': MASK}, {'v': inputs})
            stack.pop()
        return values[net]

    return evaluate


def parse_function(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        node = xor_term()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor_term())
        return node

    def xor_term():
        node = and_term()
        while peek() == '^':
            take()
            node = ('xor', node, and_term())
        return node

    def and_term():
        node = factor()
        while peek() in ('*', '&'):
            take()
            node = ('and', node, factor())
        return node

    def factor():
        token = take()
        if token == '!':
            return ('not', factor())
        if token == '(':
            node = expression()
            if take() != ')':
                raise ValueError('unbalanced ' + function)
            return node
        if token in ('0', '1'):
            return ('const', token == '1')
        return ('pin', token)

    node = expression()
    if position[0] != len(tokens):
        raise ValueError('trailing tokens in ' + function)
    return node


class Smt:
    """Both netlists as shared Boolean definitions, for exact checks with an SMT solver."""

    def __init__(self, cells, netlists):
        self.cells = cells
        self.netlists = netlists
        self.lines = ['(set-logic QF_UF)', '(set-option :timeout %d)' % SOLVER_MS]
        self.defined = {}
        self.sources = {}
        self.parsed = {}
        self.undecided = 0

    def source(self, key):
        if key not in self.sources:
            name = 'v%d' % len(self.sources)
            self.sources[key] = name
            self.lines.append('(declare-const %s Bool)' % name)
        return self.sources[key]

    def term(self, node, inst, netlist, prefix):
        if node[0] == 'pin':
            return self.net(netlist, prefix, netlist.pins[inst][node[1]][1])
        if node[0] == 'const':
            return 'true' if node[1] else 'false'
        if node[0] == 'not':
            return '(not %s)' % self.term(node[1], inst, netlist, prefix)
        return '(%s %s %s)' % (node[0], self.term(node[1], inst, netlist, prefix), self.term(node[2], inst, netlist, prefix))

    def net(self, which, prefix, net):
        netlist = which
        key = (prefix, net)
        if key in self.defined:
            return self.defined[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (prefix, current) in self.defined:
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            symbol = '%s%d' % (prefix, len(self.defined))
            if inst == 'port':
                body = self.source('port:' + pin)
            else:
                kind, pins = self.cells.get(netlist.masters[inst], ('macro', {}))
                function = pins.get(pin, (None, None))[1]
                if kind == 'macro':
                    body = self.source('macro:%s:%s' % (inst, pin))
                elif kind == 'gate':
                    body = self.source('clock:' + inst)
                elif kind == 'seq':
                    body = self.source('register:' + inst)
                    if function and function.startswith(('IQN', '!')):
                        body = '(not %s)' % body
                else:
                    if function not in self.parsed:
                        self.parsed[function] = parse_function(function)
                    node = self.parsed[function]
                    missing = [netlist.pins[inst][name][1] for name in pin_names(node)
                               if (prefix, netlist.pins[inst][name][1]) not in self.defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    body = self.term(node, inst, netlist, prefix)
            self.lines.append('(define-fun %s () Bool %s)' % (symbol, body))
            self.defined[(prefix, current)] = symbol
            stack.pop()
        return self.defined[key]

    def differ(self, pairs, path):
        """For each (netlist, net, netlist, net, inverted): True where the two can differ."""
        lines = list(self.lines)
        queries = []
        for first, first_prefix, first_net, second, second_prefix, second_net, inverted in pairs:
            a = self.net(first, first_prefix, first_net)
            b = self.net(second, second_prefix, second_net)
            queries.append((a, b, inverted))
        lines = list(self.lines)
        for a, b, inverted in queries:
            lines.append('(push)(assert (%s %s %s))(check-sat)(pop)' % ('=' if inverted else 'xor', a, b))
        with open(path, 'w') as out:
            out.write('\n'.join(lines) + '\n')
        result = subprocess.run(['z3', '-smt2', path], capture_output=True, text=True)
        answers = result.stdout.split()
        if result.returncode != 0 or len(answers) != len(queries) or any(a not in ('sat', 'unsat', 'unknown') for a in answers):
            raise SystemExit('patch: the solver gave no answer for every check (%s)' % result.stderr.strip()[:200])
        # an undecided check counts as a difference
        self.undecided += answers.count('unknown')
        return [answer != 'unsat' for answer in answers]


def pin_names(node):
    if node[0] == 'pin':
        return [node[1]]
    if node[0] == 'const':
        return []
    return [name for child in node[1:] for name in pin_names(child)]


def reliable(value):
    ones = bin(value).count('1')
    return RELIABLE <= ones <= WIDTH - RELIABLE


def main():
    liberty, db_path, synth_path, patch_path, report_path = sys.argv[1:6]
    prefixes = tuple(sys.argv[6:])
    if not prefixes:
        raise SystemExit('patch: name the units that the change touches')
    work = os.path.dirname(os.path.abspath(patch_path))
    cells = read_liberty(liberty)
    db = Netlist(db_path)
    new = Netlist(synth_path)
    db_value = simulate(db, cells)
    new_value = simulate(new, cells)
    smt = Smt(cells, [db, new])

    def kind(netlist, inst):
        return cells.get(netlist.masters[inst], ('macro', {}))[0]

    def is_buffer(netlist, inst):
        return re.match(r'sg13g2_(buf|dlygate)', netlist.masters[inst]) is not None

    # every data net of the database by value; clock nets and the scan enable stay out
    clock_like = set()
    for inst, pins in db.pins.items():
        if kind(db, inst) in ('seq', 'gate'):
            for pin, (direction, net) in pins.items():
                if pin in ('CLK', 'SCE', 'SCD') and net != '-':
                    clock_like.add(net)
    index = {}
    for net, source in db.driver.items():
        if net in clock_like:
            continue
        inst = source[0]
        if inst != 'port' and kind(db, inst) == 'gate':
            continue
        try:
            value = db_value(net)
        except ValueError:
            continue
        if reliable(value):
            index.setdefault(value, []).append(net)

    def rank(net):
        inst = db.driver[net][0]
        root = inst == 'port' or not is_buffer(db, inst)
        return (0 if root else 1, net)

    # the top's chain outputs are tied low in the rtl and stitched in the layout
    for name, (direction, net) in sorted(new.ports.items()):
        if name.startswith('scan_out') or direction != 'OUTPUT' or net == '-':
            continue
        if new_value(net) != db_value(db.ports[name][1]):
            raise SystemExit('patch: output port %s changes, which this patch does not handle' % name)

    # pins of registers, gates and macros that both netlists hold: a different value is a
    # change, and an equal one is proved equal by the solver
    changed = []
    same = []
    for inst in sorted(new.masters):
        if kind(new, inst) == 'comb' or inst not in db.masters:
            continue
        for pin, (direction, net) in sorted(new.pins[inst].items()):
            if direction != 'INPUT' or net == '-' or pin in CLOCK_PINS:
                continue
            db_net = db.pins[inst].get(pin, (None, '-'))[1]
            if db_net == '-':
                raise SystemExit('patch: %s/%s is not connected in the database' % (inst, pin))
            if new_value(net) != db_value(db_net):
                changed.append((inst, pin, net, db_net))
            elif inst.startswith(prefixes):
                same.append((inst, pin, net, db_net))
    differs = smt.differ([(new, 's', net, db, 'd', db_net, False) for inst, pin, net, db_net in same],
                         os.path.join(work, 'endpoints.smt2'))
    proved = 0
    for entry, differ in zip(same, differs):
        if differ:
            changed.append(entry)
        else:
            proved += 1
    changed.sort()
    print('patch: %d pins changed, %d in the touched units proved unchanged' % (len(changed), proved))

    new_registers = sorted(inst for inst in new.masters if inst not in db.masters and kind(new, inst) == 'seq')
    for inst in new.masters:
        if inst not in db.masters and kind(new, inst) not in ('seq', 'comb'):
            raise SystemExit('patch: new instance %s of %s is neither register nor gate' % (inst, new.masters[inst]))

    # cones of the changed pins, down to nets that the database carries; a reuse that the
    # solver refutes is barred and the cones are built again
    barred = set()
    for attempt in range(20):
        lines, reused, new_cells, report = build_patch(new, db, cells, kind, index, rank, new_value,
                                                       new_registers, changed, barred)
        differs = smt.differ([(new, 's', net, db, 'd', db_net, inverted) for net, db_net, inverted in reused],
                             os.path.join(work, 'reuse.smt2'))
        refuted = [entry for entry, differ in zip(reused, differs) if differ]
        print('patch: round %d, %d cells copied, %d nets reused, %d refuted' % (attempt + 1, len(new_cells), len(reused), len(refuted)))
        if not refuted:
            break
        barred.update(net for net, db_net, inverted in refuted)
    else:
        raise SystemExit('patch: reuse still refuted after 20 rounds')

    with open(patch_path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    with open(report_path, 'w') as out:
        out.write('new registers: %d\n' % len(new_registers))
        out.write('changed pins: %d\n' % len(changed))
        out.write('pins proved unchanged: %d\n' % proved)
        out.write('cells copied: %d\n' % len(new_cells))
        out.write('nets reused: %d (each proved equal)\n' % len(reused))
        out.write('solver checks undecided, taken as differences: %d\n' % smt.undecided)
        out.write('\n'.join(report) + '\n')
    print('patch: %d new registers, %d changed pins, %d cells copied' % (len(new_registers), len(changed), len(new_cells)))


def build_patch(new, db, cells, kind, index, rank, new_value, new_registers, changed, barred):
    lines = []
    report = []
    created_nets = {}
    reused = []
    new_cells = []
    aliased = set()
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return '%s_%d' % (prefix, counter[0])

    # new registers first, so that cones that read them find their outputs
    register_outputs = {}
    for inst in new_registers:
        master = new.masters[inst]
        scan = re.sub(r'^sg13g2_(df\w+)$', r'sg13g2_s\1', master)
        if scan not in cells:
            raise SystemExit('patch: no scan twin of %s' % master)
        clock = new.pins[inst]['CLK'][1]
        lines.append('eco_register {%s} %s {%s}' % (inst, scan, clock))
        for pin, (direction, net) in new.pins[inst].items():
            if direction == 'OUTPUT' and net != '-' and net in new.loads:
                name = fresh('eco_net')
                register_outputs[net] = name
                lines.append('eco_output {%s} %s {%s}' % (inst, pin, name))

    def map_net(net):
        if net in created_nets:
            return created_nets[net]
        if net in register_outputs:
            return register_outputs[net]
        source = new.driver.get(net)
        if source is None:
            raise SystemExit('patch: net %s of the new netlist has no driver' % net)
        inst, pin = source
        if inst == 'port':
            port_net = db.ports[pin][1]
            if port_net == '-':
                raise SystemExit('patch: port %s has no net in the database' % pin)
            created_nets[net] = port_net
            return port_net
        node = kind(new, inst)
        if node in ('seq', 'macro') and inst in db.masters:
            db_net = db.pins[inst].get(pin, (None, '-'))[1]
            if db_net == '-':
                db_net = fresh('eco_net')
                lines.append('eco_output {%s} %s {%s}' % (inst, pin, db_net))
            created_nets[net] = db_net
            return db_net
        if node != 'comb':
            raise SystemExit('patch: cone reaches %s (%s) not in the database' % (inst, new.masters[inst]))
        value = new_value(net)
        if net not in barred and reliable(value) and value in index:
            choices = sorted(index[value], key=rank)
            created_nets[net] = choices[0]
            reused.append((net, choices[0], False))
            if len(choices) > 1 and choices[0] not in aliased:
                aliased.add(choices[0])
                lines.append('eco_alias {%s} {%s}' % (choices[0], '} {'.join(choices[1:])))
            return choices[0]
        if net not in barred and reliable(value) and (value ^ MASK) in index:
            choice = sorted(index[value ^ MASK], key=rank)[0]
            name = fresh('eco_net')
            cell = fresh('eco_inv')
            lines.append('eco_cell %s sg13g2_inv_1' % cell)
            lines.append('eco_connect %s A {%s}' % (cell, choice))
            lines.append('eco_connect %s Y {%s}' % (cell, name))
            new_cells.append(cell)
            reused.append((net, choice, True))
            created_nets[net] = name
            return name
        master = new.masters[inst]
        name = fresh('eco_net')
        cell = fresh('eco_cell')
        created_nets[net] = name
        lines.append('eco_cell %s %s' % (cell, master))
        new_cells.append(cell)
        for input_pin, (direction, input_net) in sorted(new.pins[inst].items()):
            if direction != 'INPUT':
                continue
            if input_net == '-':
                raise SystemExit('patch: %s/%s is unconnected' % (inst, input_pin))
            lines.append('eco_connect %s %s {%s}' % (cell, input_pin, map_net(input_net)))
        lines.append('eco_connect %s %s {%s}' % (cell, pin, name))
        return name

    for inst, pin, net, db_net in changed:
        target = map_net(net)
        targets = [inst]
        if kind(new, inst) == 'gate':
            # the layout's copies of a clock gate carry its name with _copyN
            stem = re.sub(r'[^A-Za-z0-9_]', '_', inst) + '_copy'
            targets += sorted(other for other in db.masters if other.startswith(stem) and kind(db, other) == 'gate')
        for other in targets:
            lines.append('eco_rewire {%s} %s {%s}' % (other, pin, target))
        report.append('changed %s/%s (%d cells)' % (inst, pin, len(targets)))

    for inst in new_registers:
        for pin, (direction, net) in sorted(new.pins[inst].items()):
            if direction == 'INPUT' and pin != 'CLK' and net != '-':
                lines.append('eco_connect {%s} %s {%s}' % (inst, pin, map_net(net)))
    return lines, reused, new_cells, report


if __name__ == '__main__':
    main()
