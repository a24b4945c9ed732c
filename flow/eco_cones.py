#!/usr/bin/env python3
"""Revision B's changed logic, as edits of revision A's routed netlist."""

import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

WIDTH = 512
MASK = (1 << WIDTH) - 1


def read_liberty(path):
    """Cell name -> {'pins': {pin: [direction, function]}, 'state': bool}."""
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {'pins': {}, 'state': False})
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = cell['pins'].setdefault(match.group(1), ['', ''])
            continue
        if re.match(r'\s*(ff|latch)\s*\(|\s*(clock_gating_integrated_cell|statetable)\b', line):
            cell['state'] = True
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin is not None:
            pin[0] = match.group(1)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin is not None:
            pin[1] = match.group(1)
    return cells


FUNCTIONS = {}


def cell_function(cells, master, pin):
    """Compiled Liberty function of an output pin, on integers with MASK in scope."""
    if (master, pin) not in FUNCTIONS:
        text = cells[master]['pins'][pin][1]
        expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
        if not re.fullmatch(r'[\w\s~&|^()]+', expression):
            raise SystemExit('unread Liberty function %r of %s/%s' % (text, master, pin))
        FUNCTIONS[(master, pin)] = compile('(%s) & MASK' % expression, text, 'eval')
    return FUNCTIONS[(master, pin)]


class Design:
    """One connectivity table: ports, instances and the nets between them."""

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}      # name -> (direction, net, x, y)
        self.insts = {}      # name -> (master, x, y, status, [(pin, dir, net)])
        self.driver = {}     # net -> ('port', name) or (inst, pin)
        self.loads = defaultdict(list)  # net -> [(inst, pin)] or ('port', name)
        for line in open(path):
            words = line.split()
            if words[0] == 'port':
                name, direction, net, x, y = words[1:6]
                self.ports[name] = (direction, net, int(x), int(y))
                if net == '-':
                    continue
                if direction == 'INPUT':
                    self.driver[net] = ('port', name)
                else:
                    self.loads[net].append(('port', name))
            else:
                name, master, x, y, status = words[1:6]
                pins = [tuple(words[i:i + 3]) for i in range(6, len(words), 3)]
                self.insts[name] = (master, int(x), int(y), status, pins)
                for pin, direction, net in pins:
                    if direction == 'o':
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def logic(self, inst):
        """Whether an instance is a combinational cell, rather than a register, clock gate or macro."""
        cell = self.cells.get(self.insts[inst][0])
        return cell is not None and not cell['state']

    def pin_net(self, inst, pin):
        for name, _, net in self.insts[inst][4]:
            if name == pin:
                return net
        return None

    def inputs(self, inst):
        return {pin: net for pin, direction, net in self.insts[inst][4] if direction == 'i'}

    def logic_driver(self, net):
        source = self.driver.get(net)
        if source is None or source[0] == 'port' or not self.logic(source[0]):
            return None
        return source

    def location(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        if source[0] == 'port':
            return self.ports[source[1]][2:4]
        return self.insts[source[0]][1:3]


def leaf_key(design, net):
    """The name by which a net that no logic drives is the same in both designs, and its polarity."""
    source = design.driver.get(net)
    if source is None:
        return None, False
    if source[0] == 'port':
        return 'port ' + source[1], False
    inst, pin = source
    cell = design.cells.get(design.insts[inst][0])
    function = cell['pins'][pin][1] if cell else ''
    if function in ('IQ', 'IQN'):
        return inst + ' IQ', function == 'IQN'
    return inst + ' ' + pin, False


def random_word(key, seed, bias):
    """A word of random bits, mostly 0 (bias 1), mostly 1 (bias 2) or even (bias 0)."""
    def draw(index):
        digest = hashlib.blake2b(('%d/%d/%s' % (seed, index, key)).encode(), digest_size=WIDTH // 8).digest()
        return int.from_bytes(digest, 'little')
    if bias == 3:
        bias = draw(99) % 3
    if bias == 0:
        return draw(0)
    if bias == 1:
        return draw(0) & draw(1) & draw(2)
    return draw(0) | draw(1) | draw(2)


def simulate(design, seed, bias):
    """Words on every net, from random words at ports and leaf outputs."""
    words = {}
    waiting = {}
    readers = defaultdict(list)
    for net in design.driver:
        if design.logic_driver(net) is None:
            key, inverted = leaf_key(design, net)
            words[net] = random_word(key, seed, bias) ^ (MASK if inverted else 0)
    for inst in design.insts:
        if not design.logic(inst):
            continue
        inputs = set(design.inputs(inst).values())
        waiting[inst] = len(inputs)
        for net in inputs:
            readers[net].append(inst)
    for net in readers:
        if net not in design.driver:
            words[net] = 0
    ready = [inst for inst, count in waiting.items() if count == 0]
    for net in list(words):
        for inst in readers.get(net, ()):
            waiting[inst] -= 1
            if waiting[inst] == 0:
                ready.append(inst)
    while ready:
        inst = ready.pop()
        master, _, _, _, pins = design.insts[inst]
        values = {pin: words[net] for pin, direction, net in pins if direction == 'i'}
        values['MASK'] = MASK
        for pin, direction, net in pins:
            if direction != 'o':
                continue
            words[net] = eval(cell_function(design.cells, master, pin), {}, values)
            for reader in readers.get(net, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
    stuck = [inst for inst, count in waiting.items() if count > 0]
    if stuck:
        raise SystemExit('%d cells lie on combinational loops, such as %s' % (len(stuck), stuck[0]))
    return words


class Miter:
    """CNF of two cones over shared leaves, decided by an external SAT solver."""

    def __init__(self, solver):
        self.solver = solver
        self.count = 0
        self.clauses = []
        self.leaves = {}

    def variable(self):
        self.count += 1
        return self.count

    def literal(self, design, net, cache):
        stack = [net]
        while stack:
            item = stack[-1]
            if item in cache:
                stack.pop()
                continue
            source = design.logic_driver(item)
            if source is None:
                key, inverted = leaf_key(design, item)
                if key is None:
                    zero = self.variable()
                    self.clauses.append([-zero])
                    cache[item] = zero
                else:
                    if key not in self.leaves:
                        self.leaves[key] = self.variable()
                    cache[item] = -self.leaves[key] if inverted else self.leaves[key]
                stack.pop()
                continue
            inputs = design.inputs(source[0])
            missing = [other for other in inputs.values() if other not in cache]
            if missing:
                stack.extend(missing)
                continue
            master = design.insts[source[0]][0]
            function = cell_function(design.cells, master, source[1])
            pins = sorted(inputs)
            output = self.variable()
            for row in range(1 << len(pins)):
                values = {pin: (row >> index) & 1 for index, pin in enumerate(pins)}
                values['MASK'] = 1
                value = eval(function, {}, values)
                clause = [-cache[inputs[pin]] if values[pin] else cache[inputs[pin]] for pin in pins]
                clause.append(output if value else -output)
                self.clauses.append(clause)
            cache[item] = output
            stack.pop()
        return cache[net]

    def same(self, first, second, inverted):
        """Whether two literals are equal (or complementary) for every value of the leaves."""
        if inverted:
            second = -second
        clauses = self.clauses + [[first, second], [-first, -second]]
        with tempfile.NamedTemporaryFile('w', suffix='.cnf', delete=False) as handle:
            handle.write('p cnf %d %d\n' % (self.count, len(clauses)))
            for clause in clauses:
                handle.write(' '.join(map(str, clause)) + ' 0\n')
            path = handle.name
        try:
            answer = subprocess.run([self.solver, path], capture_output=True, text=True, check=True).stdout.split()
        finally:
            os.unlink(path)
        if answer[:1] not in (['sat'], ['unsat']):
            raise SystemExit('the SAT solver answered %r' % ' '.join(answer[:5]))
        return answer[0] == 'unsat'


def tcl_word(text):
    return '{%s}' % text


def plain_name(name):
    return name.replace('\\', '')


def new_registers(start, target):
    return [inst for inst in target.insts if not target.logic(inst) and inst not in start.insts]


def write_phantoms(args, cells):
    """A copy of A's synthesized netlist with B's new registers, unread and holding their value."""
    start = Design(args.start, cells)
    target = Design(args.target, cells)
    netlist = open(args.netlist).read()
    end = netlist.rindex('endmodule')
    lines = []
    for index, inst in enumerate(new_registers(start, target)):
        master = target.insts[inst][0]
        clock = target.pin_net(inst, 'CLK')
        if clock not in start.driver or start.driver[clock][0] != 'port':
            raise SystemExit('new register %s is clocked by %s, not by a port' % (inst, clock))
        held = 'phantom_%d' % index
        lines.append('  wire %s;' % held)
        lines.append("  %s \\%s  (.Q(%s), .D(%s), .CLK(%s), .RESET_B(1'b1));" % (master, plain_name(inst), held, held, clock))
    with open(args.output, 'w') as out:
        out.write(netlist[:end] + '\n'.join(lines) + '\n' + netlist[end:])
    print('%d new registers added to a copy of %s' % (len(lines) // 2, args.netlist))


def mask_points(args):
    """A copy of a netlist whose listed register pins no longer differ: data held, clear off."""
    points = defaultdict(set)
    for line in open(args.points):
        name, kind = line.split()
        points[name].add(kind)
    text = open(args.netlist).read()
    masked = 0

    def edit(match):
        nonlocal masked
        header, body = match.group(1), match.group(2)
        name = header.split()[1].lstrip('\\')
        if name not in points:
            return match.group(0)
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
        if 'data' in points[name]:
            body = re.sub(r'\.D\([^()]*\)', lambda _: '.D(%s)' % pins['Q'], body)
        if 'clear' in points[name]:
            body = re.sub(r'\.RESET_B\([^()]*\)', ".RESET_B(1'b1)", body)
        masked += 1
        return header + body
    text = re.sub(r'(\n\s*\w+\s+\\?\S+\s+\()(.*?\);)', edit, text, flags=re.S)
    if masked != len(points):
        raise SystemExit('%d of %d listed registers found in %s' % (masked, len(points), args.netlist))
    with open(args.output, 'w') as out:
        out.write(text)


def plan(args, cells):
    # The equivalence check lists the registers that revision B changes, and
    # the registers that it adds are those that A lacks by name. Each changed
    # pin gets B's cone of logic, built from nets of A wherever A already has
    # the function, so that only the logic that A lacks is added. A net of A
    # stands for one of B when simulation of both designs, with the same
    # values at every register, macro, clock gate and port of the same name,
    # gives the same values, and a SAT proof of the two cones agrees. Logic
    # of A that the rewired pins leave without a load is removed.
    start = Design(args.start, cells)
    target = Design(args.target, cells)
    plain = {plain_name(inst): inst for inst in target.insts}

    # changed pins as the equivalence check lists them, and the new registers
    pin_of = {'data': 'D', 'clear': 'RESET_B'}
    added_registers = new_registers(start, target)
    changed = {}
    for line in open(args.differences):
        words = line.split()
        if len(words) != 2 or words[1] not in pin_of or words[0] not in plain:
            raise SystemExit('%s: unread difference %r' % (args.differences, line.strip()))
        inst = plain[words[0]]
        if inst in added_registers:
            continue
        if inst not in start.insts:
            raise SystemExit('changed register %s is not in revision A' % inst)
        changed[(inst, pin_of[words[1]])] = target.pin_net(inst, pin_of[words[1]])
    lost = [inst for inst, entry in start.insts.items()
            if entry[0] in cells and cells[entry[0]]['state'] and inst not in target.insts]
    if lost:
        raise SystemExit('registers of revision A that revision B lacks: %s' % ' '.join(lost[:10]))

    # words of both designs: even, mostly-0, mostly-1 and mixed rounds
    start_words = defaultdict(tuple)
    target_words = defaultdict(tuple)
    for round_number in range(args.rounds):
        for words, design in ((start_words, start), (target_words, target)):
            for net, word in simulate(design, args.seed + round_number, round_number % 4).items():
                words[net] += (word,)

    # Every pin that simulation finds changed must be on the list.
    missed = []
    for inst in target.insts:
        if target.logic(inst) or inst in added_registers:
            continue
        for pin, net in target.inputs(inst).items():
            if pin == 'CLK' or (inst, pin) in changed:
                continue
            if target_words[net] != start_words[start.pin_net(inst, pin)]:
                missed.append('%s/%s' % (inst, pin))
    for name, (direction, net, _, _) in target.ports.items():
        if direction == 'OUTPUT' and not fnmatch.fnmatch(name, args.skip_ports):
            if target_words[net] != start_words[start.ports[name][1]]:
                missed.append(name)
    if missed:
        raise SystemExit('simulation finds changes that the list lacks: %s' % ' '.join(missed[:10]))

    # Nets of A by their words. Clock nets are no source for logic, and nets
    # that only the scan path or a hold delay serve are taken last.
    clock_nets = set()
    for inst, (master, _, _, _, pins) in start.insts.items():
        for pin, direction, net in pins:
            if (direction == 'i' and pin == 'CLK') or (direction == 'o' and pin == 'GCLK'):
                clock_nets.add(net)

    def scan_only(net):
        source = start.driver.get(net)
        delayed = source is not None and source[0] != 'port' and 'dlygate' in start.insts[source[0]][0]
        loads = start.loads.get(net, [])
        return bool(delayed or (loads and all(pin == 'SCD' for _, pin in loads)))

    by_words = defaultdict(list)
    for net, key in start_words.items():
        if net not in clock_nets:
            by_words[key].append(net)

    miter = Miter(args.solver)
    start_cache = {}
    target_cache = {}
    proofs = [0, 0]

    verdicts = {}

    def proven(start_net, target_net, inverted):
        if (start_net, target_net, inverted) not in verdicts:
            first = miter.literal(start, start_net, start_cache)
            second = miter.literal(target, target_net, target_cache)
            result = miter.same(first, second, inverted)
            proofs[0 if result else 1] += 1
            verdicts[(start_net, target_net, inverted)] = result
        return verdicts[(start_net, target_net, inverted)]

    # Each new load takes the nearest proven net of A that stays within the
    # fanout limit, so that repair need not split the nets of A.
    extra_loads = defaultdict(int)

    def match(net, anchor, inverted):
        key = target_words[net]
        if inverted:
            key = tuple(word ^ MASK for word in key)

        def rank(candidate):
            place = start.location(candidate)
            distance = 0 if place is None else abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            return (scan_only(candidate), distance, candidate)
        fallback = None
        for candidate in sorted(by_words.get(key, []), key=rank)[:args.tries]:
            if not proven(candidate, net, inverted):
                continue
            if len(start.loads.get(candidate, [])) + extra_loads[candidate] < args.fanout_limit:
                fallback = candidate
                break
            fallback = fallback or candidate
        if fallback:
            extra_loads[fallback] += 1
        return fallback

    # anchors: each cone is built from the nets of A nearest the register that it feeds
    new_outputs = {}
    for inst in added_registers:
        for pin, direction, net in target.insts[inst][4]:
            if direction == 'o':
                new_outputs[net] = inst
    # A changed pin keeps the buffers and inverters that drive it alone, with
    # their wires, and the new logic feeds the first of them.
    def repeater_head(inst, pin):
        inverted = False
        net = start.pin_net(inst, pin)
        while len(start.loads.get(net, [])) == 1:
            source = start.logic_driver(net)
            if source is None:
                break
            function = cells[start.insts[source[0]][0]]['pins'][source[1]][1]
            if function not in ('A', '!A'):
                break
            inverted ^= function == '!A'
            inst, pin = source[0], 'A'
            net = start.pin_net(inst, pin)
        return inst, pin, inverted

    heads = {point: repeater_head(*point) for point in changed}
    anchor_of = {net: start.insts[heads[point][0]][1:3] for point, net in changed.items()}
    register_places = defaultdict(list)
    for net, anchor in anchor_of.items():
        seen = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if item in new_outputs:
                register = new_outputs[item]
                register_places[register].append(anchor)
                stack.extend(net for pin, net in target.inputs(register).items() if pin != 'CLK')
                continue
            source = target.logic_driver(item)
            if source:
                stack.extend(target.inputs(source[0]).values())
    register_anchor = {}
    for inst in added_registers:
        places = register_places.get(inst)
        if not places:
            raise SystemExit('new register %s feeds no changed register' % inst)
        register_anchor[inst] = (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))

    # the cones
    count = [0]

    def new_name(kind):
        count[0] += 1
        return '%s_%s_%d' % (args.prefix, kind, count[0])

    taken = set(start.driver) | set(start.loads)
    output_names = {}
    for net in new_outputs:
        output_names[net] = new_name('net') if net in taken else net
    added = []       # (name, master, {pin: net})
    made = {}        # B net -> net of the patched A

    def build(net, anchor):
        """The net of the patched A that gives one more load B's net."""
        if net in made:
            return made[net]
        if net in new_outputs:
            made[net] = output_names[net]
            return made[net]
        found = match(net, anchor, False)
        if found:
            return found
        found = match(net, anchor, True)
        if found:
            made[net] = new_name('net')
            added.append((new_name('cell'), args.inverter, {'A': found, 'Y': made[net]}))
            return made[net]
        source = target.logic_driver(net)
        if source is None:
            raise SystemExit('net %s of revision B has no source in revision A' % net)
        gate = source[0]
        made[net] = new_name('net')
        connections = {}
        for pin, direction, pin_net in target.insts[gate][4]:
            if direction == 'o':
                connections[pin] = made[net] if pin_net == net else new_name('net')
            else:
                connections[pin] = build(pin_net, anchor)
        added.append((new_name('cell'), target.insts[gate][0], connections))
        return made[net]

    def build_complement(net, anchor):
        found = match(net, anchor, True)
        if found:
            return found
        output = new_name('net')
        added.append((new_name('cell'), args.inverter, {'A': build(net, anchor), 'Y': output}))
        return output

    rewired = {}
    for point, net in sorted(changed.items()):
        inst, pin, inverted = heads[point]
        if inverted:
            rewired[(inst, pin)] = build_complement(net, anchor_of[net])
        else:
            rewired[(inst, pin)] = build(net, anchor_of[net])
    registers = []
    for inst in added_registers:
        connections = {}
        for pin, direction, net in target.insts[inst][4]:
            if direction == 'o':
                connections[pin] = output_names[net]
            elif pin != 'CLK':
                connections[pin] = build(net, register_anchor[inst])
        registers.append((inst, connections))

    # A's logic that the rewired pins leave without a load
    loads = {net: len(items) for net, items in start.loads.items()}
    for inst, pin in rewired:
        loads[start.pin_net(inst, pin)] -= 1
    for master, connections in [(m, c) for _, m, c in added] + [(args.scan_cell, c) for _, c in registers]:
        for pin, net in connections.items():
            if cells[master]['pins'][pin][0] == 'input':
                loads[net] = loads.get(net, 0) + 1
    removed = []
    pending = [start.logic_driver(start.pin_net(inst, pin)) for inst, pin in rewired]
    while pending:
        source = pending.pop()
        if source is None or source[0] in removed:
            continue
        inst = source[0]
        outputs = [net for _, direction, net in start.insts[inst][4] if direction == 'o']
        if any(loads.get(net, 0) > 0 for net in outputs):
            continue
        removed.append(inst)
        for net in start.inputs(inst).values():
            loads[net] -= 1
            pending.append(start.logic_driver(net))

    # first places of the new cells, at the mean of the pins that they meet
    fixed = defaultdict(list)
    for net in set(net for _, _, c in added for net in c.values()) | set(net for _, c in registers for net in c.values()):
        if net in start.driver:
            fixed[net].append(start.location(net))
        for inst, pin in start.loads.get(net, []):
            if inst != 'port' and inst not in removed:
                fixed[net].append(start.insts[inst][1:3])
    for (inst, pin), net in rewired.items():
        fixed[net].append(start.insts[inst][1:3])
    members = defaultdict(list)
    for name, _, connections in added:
        for net in connections.values():
            members[net].append(name)
    for name, connections in registers:
        for net in connections.values():
            members[net].append(name)
    nets_of = {name: list(c.values()) for name, _, c in added}
    nets_of.update({name: list(c.values()) for name, c in registers})
    place = {name: register_anchor.get(name) for name in nets_of}
    for _ in range(30):
        for name, nets in nets_of.items():
            points = [p for net in nets for p in fixed.get(net, []) if p is not None]
            points += [place[other] for net in nets for other in members[net] if other != name and place[other]]
            if points:
                place[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # edits for flow/eco.tcl
    nets = set()
    for connections in [c for _, _, c in added] + [c for _, c in registers]:
        nets.update(net for net in connections.values() if net not in taken)
    lines = ['# revision B on revision A: %d cells, %d registers, %d pins rewired, %d cells removed'
             % (len(added), len(registers), len(rewired), len(removed))]
    lines += ['eco_net %s' % tcl_word(net) for net in sorted(nets)]
    for inst, connections in registers:
        lines.append('eco_register %s %s %d %d' % (tcl_word(inst), args.scan_cell, *place[inst]))
        lines += ['eco_connect %s %s %s' % (tcl_word(inst), pin, tcl_word(net)) for pin, net in sorted(connections.items())]
    for name, master, connections in added:
        lines.append('eco_cell %s %s %d %d' % (name, master, *place[name]))
        lines += ['eco_connect %s %s %s' % (name, pin, tcl_word(net)) for pin, net in sorted(connections.items())]
    for (inst, pin), net in sorted(rewired.items()):
        lines.append('eco_connect %s %s %s' % (tcl_word(inst), pin, tcl_word(net)))
    lines += ['eco_remove %s' % tcl_word(inst) for inst in removed]
    with open(args.edits, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    print('revision B: %d changed pins on %d registers, %d new registers' %
          (len(changed), len({inst for inst, _ in changed}), len(added_registers)))
    print('cones: %d cells added, %d loads on %d nets of A proved equal, %d candidates refuted' %
          (len(added), sum(extra_loads.values()), len(extra_loads), proofs[1]))
    print('cells of A left without a load and removed: %d' % len(removed))
    for point in sorted(changed):
        inst, pin, inverted = heads[point]
        fed = '' if (inst, pin) == point else ', fed at %s/%s%s' % (inst, pin, ' inverted' if inverted else '')
        print('changed %s/%s%s' % (point[0], point[1], fed))
    for inst in added_registers:
        print('new %s' % inst)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('action', choices=['phantoms', 'mask', 'plan'])
    parser.add_argument('--start', help="revision A's routed table")
    parser.add_argument('--target', help="revision B's synthesized table")
    parser.add_argument('--liberty')
    parser.add_argument('--netlist', help="phantoms: revision A's synthesized netlist; mask: a netlist")
    parser.add_argument('--points', help='mask: register pins to hold, one "REGISTER data|clear" a line')
    parser.add_argument('--output', help='phantoms, mask: the copy to write')
    parser.add_argument('--differences', help='plan: changed register pins, one "REGISTER data|clear" a line')
    parser.add_argument('--scan-cell', help='plan: master of the new registers')
    parser.add_argument('--skip-ports', default='scan_out*', help='plan: output ports that the layout rewires')
    parser.add_argument('--inverter', default='sg13g2_inv_1')
    parser.add_argument('--prefix', default='revb', help='start of the names of added cells and nets')
    parser.add_argument('--solver', default='yices-sat')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rounds', type=int, default=8, help='simulation rounds of %d patterns' % WIDTH)
    parser.add_argument('--fanout-limit', type=int, default=8, help='plan: loads that a net of A may reach')
    parser.add_argument('--tries', type=int, default=8, help='candidate nets proved for one net of B')
    parser.add_argument('--edits', help='plan: Tcl file of edits to write')
    args = parser.parse_args()
    if args.action == 'mask':
        return mask_points(args)
    cells = read_liberty(args.liberty)
    if args.action == 'phantoms':
        write_phantoms(args, cells)
    else:
        plan(args, cells)


if __name__ == '__main__':
    sys.exit(main())
