"""Finds the nets of the frozen partition netlist that the class-7 ECO taps and cuts, and writes
them as a Tcl table for flow/eco/part_eco.tcl.

Synthesis spread the class choice over the gates that read it, so no one net carries
class_choice to all its readers. The ECO therefore masks the waiting bits of classes 0 to 6, and
class_round, where they enter that logic, and keeps the unmasked class_round for the
s2_class_round register. Nets are named by the synthesis counter (_00762_ and so on), so each one
is found by its function: every register output, macro output and input port gets random values
over 4,096 patterns at once, and a net is taken when its values equal the RTL signal's on every
pattern. A net that is not found stops the script.

usage: class7_nets.py NETLIST.v LIBERTY... > class7_nets.tcl
"""
import collections
import gzip
import random
import re
import sys

PATTERNS = 4096
PORTS = 4
CLASSES = 8
# class 7's owed flag and deficit in the packed class state of dqs_port_sched (69 bits a class)
CLASS7_VALUE_BITS = range(7 * 69 + 50, 8 * 69)
SEQUENTIAL = re.compile(r'^(SDFH|DFFHQN|ICG)')


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        for line in opener(path, 'rt'):
            found = re.match(r'\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_[A-Z]+"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if found and cell:
                expression = found.group(1).replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
                functions[(cell, pin)] = compile(expression.strip(), cell, 'eval')
    return functions


# NETLIST
class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.functions = functions
        self.cells = []
        for found in re.finditer(r'^\s*(\w+?)_ASAP7_75t_(?:L|R|SL)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
            pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^\s\)]+)\s*\)', found.group(3))}
            self.cells.append((found.group(1), found.group(2).strip(), pins))
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for index, (cell, name, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                if (cell, pin) in functions or pin in ('QN', 'GCLK') or (cell, pin) == ('TIELOx1', 'L'):
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        self.index = {name: index for index, (cell, name, pins) in enumerate(self.cells)}
        self.flops = {name: pins for cell, name, pins in self.cells if SEQUENTIAL.match(cell) and 'QN' in pins}
        self.mask = (1 << PATTERNS) - 1
        self.random = random.Random(1)
        self.values = {}
        for cell, name, pins in self.cells:
            if cell == 'TIELOx1':
                self.values[pins['L']] = 0
            elif SEQUENTIAL.match(cell):
                for pin in ('QN', 'GCLK'):
                    if pin in pins:
                        self.values[pins[pin]] = self.random.getrandbits(PATTERNS)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.driver:
                self.values[top] = self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            index, pin = self.driver[top]
            cell, name, pins = self.cells[index]
            code = self.functions[(cell, pin)]
            missing = [pins[name] for name in code.co_names if pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = eval(code, {}, {name: self.values[pins[name]] for name in code.co_names}) & self.mask
            stack.pop()
        return self.values[net]

    def flop(self, name):
        for full, pins in self.flops.items():
            if full == name or full.startswith(name + '$'):
                return full, pins
        raise SystemExit('no register %s in the netlist' % name)

    def state(self, name):
        return ~self.value(self.flop(name)[1]['QN']) & self.mask

    def moves(self, net, keep):
        """pins to move from a net to its masked copy: every load but those that keep accepts. A
        buffer goes along when all loads behind it go, else its loads go one by one."""
        moves = []
        whole = True
        for index, pin in self.loads[net]:
            cell, name, pins = self.cells[index]
            if cell.startswith('BUF'):
                behind, all_go = self.moves(pins['Y'], keep)
                if all_go:
                    moves.append((name, pin))
                else:
                    moves.extend(behind)
                    whole = False
            elif keep(index, pin):
                whole = False
            else:
                moves.append((name, pin))
        return moves, whole

    def root(self, net):
        while net in self.driver and self.cells[self.driver[net][0]][0].startswith('BUF'):
            net = self.cells[self.driver[net][0]][2]['A']
        return net

    def cone(self, net):
        cells = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top not in self.driver:
                continue
            index, out = self.driver[top]
            cell, name, pins = self.cells[index]
            if SEQUENTIAL.match(cell) or index in cells:
                continue
            cells.add(index)
            stack.extend(other for pin, other in pins.items() if pin != out)
        return cells


# SEARCH
def find_port(netlist, by_value, port, reset_low):
    mask = netlist.mask
    prefix = '\\g_port[%d].u_port/' % port

    def named(value, local=True):
        nets = [net for net in by_value.get(value, []) if not local or net.startswith(prefix)]
        return [net for net in nets if netlist.root(net) == net or netlist.root(net) not in nets]

    active = [netlist.state(prefix + 'class_active[%d]' % index) for index in range(CLASSES)]
    spent = [netlist.state(prefix + 'class_spent[%d]' % index) for index in range(CLASSES)]
    s2_class = [netlist.state(prefix + 's2_class[%d]' % b) for b in range(3)]
    pause = [netlist.state('\\pause_held[%d]' % (CLASSES * port + index)) for index in range(CLASSES)]
    head = [netlist.value(prefix + 'head_classes[%d]' % index) for index in range(CLASSES)]
    lock = netlist.state(prefix + 'lock_valid')
    waiting = [(active[index] | head[index]) & ~pause[index] & mask for index in range(CLASSES)]
    eligible = [waiting[index] & ~spent[index] & mask for index in range(CLASSES)]
    class_round = mask
    for value in eligible:
        class_round &= ~value
    port_entry = {'port': port}

    # class7_waiting from the QN outputs of its three registers
    registers = [prefix + 'class_active[7]', prefix + 'u_events/head_classes[7]',
                 '\\pause_held[%d]' % (CLASSES * port + 7)]
    active_n, head_n, pause_n = [netlist.flop(name)[1]['QN'] for name in registers]
    values = [netlist.value(net) for net in (active_n, head_n, pause_n)]
    if ((values[0] & values[1]) | (~values[2] & mask)) != ~waiting[7] & mask:
        raise SystemExit('port %d: class7_waiting is not (class_active | head_classes) & ~pause of its registers' % port)
    port_entry['waiting7_inputs'] = (active_n, head_n, pause_n)

    # class_round: the inputs of the s2_class_round register's D gate other than the lock. Each
    # input is a term that is high with class_round (an AND of terms), or one that is high while
    # some class is eligible (a NOR of OR trees). The masked copy goes to the choice, but not to
    # the request terms of classes 0 to 6 (class_round or not spent, in either polarity), which
    # their masked waiting bits already clear. Nets equal to a term, such as a gate clone's, give
    # up their loads to the same copy.
    d_net = netlist.flop(prefix + 's2_class_round')[1]['D']
    d_index, d_out = netlist.driver[d_net]
    d_cell, d_name, d_pins = netlist.cells[d_index]
    spent_values = set(spent[index] for index in range(CLASSES - 1)) | \
        set(~spent[index] & mask for index in range(CLASSES - 1))
    spent7_values = {~spent[7] & mask: 'high', spent[7]: 'low'}

    def round_keep(index, pin):
        cell, name, pins = netlist.cells[index]
        if index == d_index:
            return True
        others = [net for other, net in pins.items() if other != pin and (cell, other) not in netlist.functions]
        return any(netlist.value(net) in spent_values for net in others)

    # Class 7's own request term takes class7_waiting in place of not spent, which is off the
    # class_round path.
    terms = []
    not_spent7 = {}
    high_product = mask
    low_sum = 0
    for pin, net in d_pins.items():
        if pin == d_out or netlist.value(net) in (lock, ~lock & mask):
            continue
        value = netlist.value(net)
        if value & class_round == class_round:
            polarity = 'high'
            high_product &= value
        elif value & class_round == 0:
            polarity = 'low'
            low_sum |= value
        else:
            raise SystemExit('port %d: input %s of the s2_class_round D gate is not a class_round term' % (port, pin))
        if value in [term[2] for term in terms]:
            continue
        root = netlist.root(net)
        equal = [root] + sorted(set(netlist.root(other) for other in by_value[value]) - {root})
        moves = []
        for copy in equal:
            for name, load_pin in netlist.moves(copy, round_keep)[0]:
                index = netlist.index[name]
                cell, _, pins = netlist.cells[index]
                spent7_pins = [other for other, other_net in pins.items() if other != load_pin and
                               (cell, other) not in netlist.functions and netlist.value(other_net) in spent7_values]
                if spent7_pins and not cell.startswith('BUF'):
                    spent7_net = pins[spent7_pins[0]]
                    not_spent7.setdefault(spent7_net, set()).add((name, spent7_pins[0]))
                else:
                    moves.append((name, load_pin))
        terms.append((root, moves, value, polarity))
    if high_product & ~low_sum & mask != class_round:
        raise SystemExit('port %d: the D gate of s2_class_round is not class_round and the lock' % port)

    # A reader that inverts class_round from its high terms alone is replaced by a NOR of the
    # terms and class7_waiting, which adds no gate to the class_round path.
    roots = [term[0] for term in terms]
    inverters = {}
    if all(term[3] == 'high' for term in terms):
        for root, moves, value, polarity in terms:
            for name, load_pin in moves:
                cell, _, pins = netlist.cells[netlist.index[name]]
                inputs = [netlist.root(net) for other, net in pins.items() if (cell, other) not in netlist.functions]
                output = [net for other, net in pins.items() if (cell, other) in netlist.functions]
                if sorted(inputs) == sorted(roots) and netlist.value(output[0]) == ~class_round & mask:
                    inverters[name] = output[0]
    terms = [(root, [move for move in moves if move[0] not in inverters], polarity)
             for root, moves, value, polarity in terms]
    port_entry['class_round'] = [term for term in terms if term[1]]
    port_entry['class_round_terms'] = roots
    port_entry['class_round_inverters'] = sorted(inverters.values())
    port_entry['not_spent7'] = [(net, sorted(pins), spent7_values[netlist.value(net)])
                                for net, pins in not_spent7.items()]
    round_cone = netlist.cone(d_net)

    # waiting bits of classes 0 to 6, and their inverses where a gate of their own makes them
    port_entry['waiting'] = []
    for index in range(CLASSES - 1):
        nets = [(net, 'high') for net in named(waiting[index])] + \
               [(net, 'low') for net in named(~waiting[index] & mask)]
        nets = [(net, polarity) for net, polarity in nets
                if not netlist.cells[netlist.driver[net][0]][0].startswith('INV')]
        if not nets:
            raise SystemExit('port %d class %d: no net carries the waiting bit' % (port, index))
        pause_n = netlist.flop('\\pause_held[%d]' % (CLASSES * port + index))[1]['QN']
        for net, polarity in nets:
            driver, out = netlist.driver[net]
            cell, name, pins = netlist.cells[driver]
            pause_pins = [(pin, 'high' if netlist.value(other) == pause[index] else 'low')
                          for pin, other in pins.items() if pin != out and
                          netlist.value(other) in (pause[index], ~pause[index] & mask)]
            if len(pause_pins) != 1:
                raise SystemExit('port %d class %d: %s has no single pause pin' % (port, index, name))
            moves = []
            if driver in round_cone:
                moves = netlist.moves(net, lambda load, pin: load in round_cone)[0]
            port_entry['waiting'].append((name, cell, pause_pins[0][0], pause_pins[0][1], index, pause_n, moves))

    # s2_class == 7 from two nets whose AND it is
    pairs = [(s2_class[2], s2_class[0] & s2_class[1]), (s2_class[0], s2_class[1] & s2_class[2]),
             (s2_class[1], s2_class[0] & s2_class[2])]
    port_entry['s2_class7'] = None
    for first, second in pairs:
        if named(first, False) and named(second, False):
            port_entry['s2_class7'] = (named(first, False)[0], named(second, False)[0])
            break
    if port_entry['s2_class7'] is None:
        raise SystemExit('port %d: no pair of nets gives s2_class == 7' % port)

    local = [net for net in reset_low if net.startswith(prefix)]
    port_entry['reset_low'] = (local or reset_low)[0]
    port_entry['pointer'] = [netlist.flop(prefix + 'class_pointer[%d]' % b) for b in range(3)]
    port_entry['spent7'] = netlist.flop(prefix + 'class_spent[7]')
    port_entry['s2_valid_n'] = netlist.flop(prefix + 's2_valid')[1]['QN']
    port_entry['s2_class_round_n'] = netlist.flop(prefix + 's2_class_round')[1]['QN']
    port_entry['class7_values'] = [netlist.flop(prefix + 'class_view[%d]' % bit)[0] for bit in CLASS7_VALUE_BITS]
    return port_entry


# TCL TABLE
def odb_name(name):
    name = name[1:] if name.startswith('\\') else name
    return '{' + name.replace('[', '\\[').replace(']', '\\]') + '}'


def write_table(entries):
    lines = ['set class7_ports {']
    for entry in entries:
        lines.append('  {')
        lines.append('    port %d' % entry['port'])
        lines.append('    waiting7_inputs {%s}' % ' '.join(odb_name(net) for net in entry['waiting7_inputs']))
        lines.append('    class_round {')
        for root, moves, polarity in entry['class_round']:
            moved = ' '.join('{%s %s}' % (odb_name(load), pin) for load, pin in moves)
            lines.append('      {%s %s {%s}}' % (odb_name(root), polarity, moved))
        lines.append('    }')
        lines.append('    class_round_terms {%s}' % ' '.join(odb_name(net) for net in entry['class_round_terms']))
        lines.append('    class_round_inverters {%s}' % ' '.join(odb_name(net) for net in entry['class_round_inverters']))
        lines.append('    not_spent7 {')
        for net, moves, polarity in entry['not_spent7']:
            moved = ' '.join('{%s %s}' % (odb_name(load), pin) for load, pin in moves)
            lines.append('      {%s %s {%s}}' % (odb_name(net), polarity, moved))
        lines.append('    }')
        lines.append('    waiting {')
        for name, cell, pin, polarity, index, pause_n, moves in entry['waiting']:
            moved = ' '.join('{%s %s}' % (odb_name(load), load_pin) for load, load_pin in moves)
            lines.append('      {%s %s %s %s %d %s {%s}}' % (odb_name(name), cell, pin, polarity, index,
                                                          odb_name(pause_n), moved))
        lines.append('    }')
        lines.append('    s2_class7 {%s %s}' % tuple(odb_name(net) for net in entry['s2_class7']))
        lines.append('    reset_low %s' % odb_name(entry['reset_low']))
        lines.append('    pointer {%s}' % ' '.join('{%s %s}' % (odb_name(name), odb_name(pins['QN'])) for name, pins in entry['pointer']))
        lines.append('    spent7 {%s %s}' % (odb_name(entry['spent7'][0]), odb_name(entry['spent7'][1]['QN'])))
        lines.append('    s2_valid_n %s' % odb_name(entry['s2_valid_n']))
        lines.append('    s2_class_round_n %s' % odb_name(entry['s2_class_round_n']))
        lines.append('    class7_values {')
        for name in entry['class7_values']:
            lines.append('      %s' % odb_name(name))
        lines.append('    }')
        lines.append('  }')
    lines.append('}')
    return '\n'.join(lines)


def main():
    netlist = Netlist(sys.argv[1], read_functions(sys.argv[2:]))
    by_value = collections.defaultdict(list)
    for net in netlist.driver:
        by_value[netlist.value(net)].append(net)
    reset_low = by_value.get(~netlist.value('rst_n') & netlist.mask, [])
    if not reset_low:
        raise SystemExit('no net carries the inverted reset')
    entries = [find_port(netlist, by_value, port, reset_low) for port in range(PORTS)]
    print(write_table(entries))


if __name__ == '__main__':
    main()
