#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import defaultdict


# liberty

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|\b(direction|function|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*("[^"]*"|[^;\s]+)\s*;')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if close:
            if stack:
                stack.pop()
            continue
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == 'cell' and len(stack) == 2:
                cells[stack[-1][1]] = {'pins': {}, 'sequential': False}
            elif group in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable') and len(stack) == 3:
                cells[stack[1][1]]['sequential'] = True
            continue
        if len(stack) != 3 or stack[0][0] != 'library' or stack[1][0] != 'cell' \
                or stack[2][0] not in ('pin', 'bus'):
            continue
        pin = cells[stack[1][1]]['pins'].setdefault(stack[2][1], {})
        pin[attribute] = value.strip('"')


class Cell:
    def __init__(self, name, view):
        self.name = name
        pins = view['pins']
        self.sequential = view['sequential']
        self.inputs = [pin for pin, data in pins.items() if data.get('direction') == 'input']
        self.outputs = [pin for pin, data in pins.items() if data.get('direction') == 'output']
        self.functions = {pin: pins[pin].get('function') for pin in self.outputs}
        self.clock_pin = next((pin for pin, data in pins.items()
                               if data.get('clock_gate_clock_pin') == 'true'), None)
        self.is_clock_gate = self.clock_pin is not None


# boolean functions of liberty, with ! and ' for not, * & and space for and, + | for or, ^ for xor

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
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
            node = ('not', primary())
        elif token == '(':
            node = expression()
            if take() != ')':
                raise ValueError(f'unbalanced function "{text}"')
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor():
        node = product()
        while peek() == '^':
            take()
            node = ('xor', node, product())
        return node

    def expression():
        node = xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f'unparsed function "{text}"')
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


# netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)


def net_name(tokens, index):
    """One net reference at tokens[index]: a name, an escaped name or a bit of a bus."""
    name = tokens[index]
    if name.startswith('\\'):
        name = name[1:]
    index += 1
    if index < len(tokens) and tokens[index] == '[':
        name += '[' + tokens[index + 1] + ']'
        if tokens[index + 2] != ']':
            raise ValueError(f'part select at {name}')
        index += 3
    return name, index


def read_netlist(path, cells):
    with open(path) as handle:
        tokens = [token for token in NETLIST_TOKEN.findall(handle.read())
                  if not token.startswith(('//', '/*'))]
    netlist = Netlist()
    unknown = set()
    index = 0
    end = len(tokens)
    while index < end:
        token = tokens[index]
        if token == 'module':
            if netlist.module is not None:
                raise ValueError('more than one module in the netlist')
            netlist.module = tokens[index + 1].lstrip('\\')
            index = tokens.index(';', index) + 1
        elif token in ('input', 'output', 'inout'):
            stop = tokens.index(';', index)
            words = tokens[index + 1:stop]
            low = high = None
            if words[0] == '[':
                high, low = int(words[1]), int(words[3])
                words = words[5:]
            for word in words:
                if word == ',':
                    continue
                name = word.lstrip('\\')
                if low is None:
                    netlist.ports[name] = token
                else:
                    for bit in range(min(low, high), max(low, high) + 1):
                        netlist.ports[f'{name}[{bit}]'] = token
            index = stop + 1
        elif token in ('wire', 'supply0', 'supply1', 'tri'):
            index = tokens.index(';', index) + 1
        elif token == 'assign':
            raise ValueError('assign statements are not traced')
        elif token == 'endmodule':
            index += 1
        else:
            master = token
            instance, index = tokens[index + 1].lstrip('\\'), index + 2
            if tokens[index] != '(':
                raise ValueError(f'instance {instance} of {master}: parameters or arrays are not traced')
            index += 1
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
            pins = {}
            while tokens[index] != ')':
                if tokens[index] == ',':
                    index += 1
                    continue
                if tokens[index] != '.':
                    raise ValueError(f'instance {instance}: positional connections are not traced')
                pin = tokens[index + 1].lstrip('\\')
                index += 3
                nets = []
                if tokens[index] == '{':
                    index += 1
                    while tokens[index] != '}':
                        if tokens[index] == ',':
                            index += 1
                            continue
                        if "'" in tokens[index]:
                            nets.append(None)
                            index += 1
                        else:
                            net, index = net_name(tokens, index)
                            nets.append(net)
                    index += 1
                elif tokens[index] != ')':
                    if "'" in tokens[index]:
                        nets.append(None)
                        index += 1
                    else:
                        net, index = net_name(tokens, index)
                        nets.append(net)
                if tokens[index] != ')':
                    raise ValueError(f'instance {instance} pin {pin}: unexpected "{tokens[index]}"')
                index += 1
                pins[pin] = nets
                output = cell is not None and pin in cell.outputs
                for net in nets:
                    if net is None:
                        continue
                    if output:
                        if net in netlist.drivers:
                            raise ValueError(f'net {net} has two drivers')
                        netlist.drivers[net] = (instance, pin)
                    else:
                        netlist.loads[net].append((instance, pin))
            if tokens[index + 1] != ';':
                raise ValueError(f'instance {instance}: missing ";"')
            index += 2
            netlist.instances[instance] = (master, {pin: nets[0] if len(nets) == 1 else nets
                                                    for pin, nets in pins.items()})
    if netlist.module is None:
        raise ValueError('no module in the netlist')
    if unknown:
        raise ValueError('cells without a liberty view: ' + ' '.join(sorted(unknown)))
    for name, direction in netlist.ports.items():
        if direction == 'input':
            netlist.drivers[name] = (None, name)
        else:
            netlist.port_loads[name].append(name)
    return netlist


# tracing

class Tracer:
    def __init__(self, netlist, cells, scan_enable, flop_pattern):
        self.netlist = netlist
        self.cells = cells
        self.flop_pattern = re.compile(flop_pattern)
        self.functions = {}
        self.constants = self.shift_constants(scan_enable)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master].functions.get(pin)
            self.functions[key] = parse_function(text) if text else None
        return self.functions[key]

    def is_flop(self, master):
        return self.flop_pattern.match(master) is not None

    def shift_constants(self, scan_enable):
        """Nets held in shift mode: scan_en at 1 and tie cells, through buffers and inverters."""
        constants = {}
        pending = []
        if scan_enable not in self.netlist.ports:
            raise ValueError(f'no port {scan_enable}')
        constants[scan_enable] = 1
        pending.append(scan_enable)
        for instance, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if not cell.inputs and len(cell.outputs) == 1:
                tree = self.function(master, cell.outputs[0])
                net = pins.get(cell.outputs[0])
                if tree is not None and tree[0] == 'const' and isinstance(net, str):
                    constants[net] = tree[1]
                    pending.append(net)
        while pending:
            net = pending.pop()
            for instance, pin in self.netlist.loads.get(net, ()):
                master, pins = self.netlist.instances[instance]
                cell = self.cells[master]
                if len(cell.inputs) != 1 or len(cell.outputs) != 1:
                    continue
                tree = self.function(master, cell.outputs[0])
                output = pins.get(cell.outputs[0])
                if tree is None or not isinstance(output, str) or output in constants:
                    continue
                constants[output] = evaluate(tree, {pin: constants[net]})
                pending.append(output)
        return constants

    def sensitized(self, instance, pin):
        """The output net of a cell and its inversion when all its other inputs are held, or None."""
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        if len(cell.outputs) != 1 or cell.is_clock_gate or self.is_flop(master):
            return None
        tree = self.function(master, cell.outputs[0])
        output = pins.get(cell.outputs[0])
        if tree is None or not isinstance(output, str):
            return None
        values = {}
        for other in cell.inputs:
            if other == pin:
                continue
            net = pins.get(other)
            if not isinstance(net, str) or net not in self.constants:
                return None
            values[other] = self.constants[net]
        low = evaluate(tree, dict(values, **{pin: 0}))
        high = evaluate(tree, dict(values, **{pin: 1}))
        if low == high:
            return None
        return output, low

    def forward(self, net, inversion):
        """Scan inputs and output ports that a net reaches through held cells, with the inversions."""
        ends = []
        seen = set()
        pending = [(net, inversion, 0)]
        while pending:
            net, inversion, count = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.netlist.port_loads.get(net, ()):
                ends.append(('port', port, inversion, count))
            for instance, pin in self.netlist.loads.get(net, ()):
                master = self.netlist.instances[instance][0]
                if self.is_flop(master):
                    if pin == 'SI':
                        ends.append(('flop', instance, inversion, count))
                    continue
                step = self.sensitized(instance, pin)
                if step is not None:
                    output, flips = step
                    pending.append((output, inversion ^ flips, count + flips))
        return ends

    def clock_of(self, instance):
        """The clock port behind a flop, whether its edge is inverted, and the first unheld clock gate."""
        net = self.netlist.instances[instance][1].get('CLK')
        inversion = 0
        blocked = None
        for _ in range(256):
            if not isinstance(net, str) or net not in self.netlist.drivers:
                return None, inversion, blocked
            source, pin = self.netlist.drivers[net]
            if source is None:
                return pin, inversion, blocked
            master, pins = self.netlist.instances[source]
            cell = self.cells[master]
            if cell.is_clock_gate:
                if self.constants.get(pins.get('SE')) != 1 and self.constants.get(pins.get('ENA')) != 1:
                    blocked = blocked or source
                net = pins.get(cell.clock_pin)
                continue
            tree = self.function(master, cell.outputs[0]) if len(cell.outputs) == 1 else None
            if len(cell.inputs) != 1 or tree is None:
                return None, inversion, blocked
            inversion ^= evaluate(tree, {cell.inputs[0]: 0})
            net = pins.get(cell.inputs[0])
        return None, inversion, blocked


def trace(args):
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    cells = {name: Cell(name, view) for name, view in cells.items()}
    netlist = read_netlist(args.netlist, cells)
    tracer = Tracer(netlist, cells, args.scan_enable, args.flop)

    flops = sorted(name for name, (master, _) in netlist.instances.items() if tracer.is_flop(master))
    if not flops:
        raise ValueError(f'no instance of {args.flop} in the netlist')
    expected_clock = {}
    for entry in args.clock:
        span, clock = entry.split('=')
        first, _, last = span.partition('-')
        for chain in range(int(first), int(last or first) + 1):
            expected_clock[chain] = clock
    synchronizer = re.compile(args.synchronizer_first)

    chains = []
    on_chain = {}
    for chain in range(args.chains):
        faults = []
        members = []
        inverters = 0
        port = f'{args.scan_in}[{chain}]'
        clocks = set()
        if port not in netlist.ports:
            faults.append(f'no port {port}')
            chains.append((chain, members, 0, inverters, faults, clocks))
            continue
        ends = tracer.forward(port, 0)
        parity = 0
        while True:
            flop_ends = [end for end in ends if end[0] == 'flop']
            port_ends = [end for end in ends if end[0] == 'port' and end[1].startswith(args.scan_out + '[')]
            if len(flop_ends) + len(port_ends) != 1:
                where = members[-1] if members else port
                names = ', '.join(end[1] for end in flop_ends + port_ends) or 'nothing'
                faults.append(f'after {where} the chain reaches {names}')
                break
            kind, name, inversion, count = (flop_ends + port_ends)[0]
            inverters += count
            parity ^= inversion
            if kind == 'port':
                if name != f'{args.scan_out}[{chain}]':
                    faults.append(f'the chain ends at {name}')
                break
            if name in on_chain:
                faults.append(f'{name} is reached again (from chain {on_chain[name]})')
                break
            on_chain[name] = chain
            members.append(name)
            master, pins = netlist.instances[name]
            if tracer.constants.get(pins.get('SE')) != 1:
                faults.append(f'{name}: SE is not held at 1 in shift mode')
            clock, edge, blocked = tracer.clock_of(name)
            clocks.add((clock, edge))
            if blocked:
                faults.append(f'{name}: clock gate {blocked} is not opened by {args.scan_enable}')
            parity ^= 1
            ends = tracer.forward(pins.get('QN'), 0) if isinstance(pins.get('QN'), str) else []
        if members and synchronizer.search(members[-1]):
            faults.append(f'the chain ends on the synchronizer stage {members[-1]}')
        if len(members) > args.longest:
            faults.append(f'{len(members)} flops, over {args.longest}')
        if len(clocks) > 1:
            faults.append('clocks ' + ', '.join(f'{c}{" falling" if e else ""}' for c, e in sorted(clocks, key=str)))
        elif clocks:
            clock, edge = next(iter(clocks))
            expected = expected_clock.get(chain, clock)
            if clock != expected or edge:
                faults.append(f'clocked by {clock}{" falling" if edge else ""}, not {expected}')
        chains.append((chain, members, parity, inverters, faults, clocks))

    off_chain = [flop for flop in flops if flop not in on_chain]
    off_chain += sorted(name for name, (master, _) in netlist.instances.items()
                        if cells[master].sequential and not cells[master].is_clock_gate
                        and not tracer.is_flop(master))
    return chains, flops, off_chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--longest', type=int, required=True)
    parser.add_argument('--clock', action='append', default=[], help='FIRST[-LAST]=PORT')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--flop', default=r'SDFH')
    parser.add_argument('--synchronizer-first', default=r'sync\.stage1\$')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    # exit 1 on a broken rule, 2 on an input that can't be read
    try:
        chains, flops, off_chain = trace(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        reason = 'the netlist ends inside a statement' if isinstance(error, IndexError) else error
        print(f'scan trace: {reason}', file=sys.stderr)
        with open(args.output, 'w') as handle:
            handle.write('trace failed\n')
        return 2

    faults = sum(len(chain[4]) for chain in chains) + (1 if off_chain else 0)
    with open(args.output, 'w') as handle:
        handle.write(f'chains {len(chains)} flops {len(flops)} off_chain {len(off_chain)} faults {faults}\n')
        for chain, members, parity, inverters, chain_faults, clocks in chains:
            clock = next(iter(clocks))[0] if len(clocks) == 1 else 'mixed' if clocks else 'none'
            handle.write(f'{chain} {len(members)} {parity} {len(chain_faults)} {clock}\n')

    for chain, members, parity, inverters, chain_faults, clocks in chains:
        clock = ', '.join(sorted(str(c) for c, _ in clocks)) or 'none'
        ends = f'{members[0]} .. {members[-1]}' if members else 'no flop'
        print(f'trace: chain {chain:2d} {clock:9s} {len(members):4d} flops {inverters:3d} inverters '
              f'parity {parity}  {ends}')
        for fault in chain_faults:
            print(f'trace: chain {chain:2d} FAULT {fault}')
    print(f'trace: {len(flops)} scan flops, {len(flops) - len(off_chain)} on chains, {len(off_chain)} on none')
    for flop in off_chain[:20]:
        print(f'trace: off chain {flop}')
    if faults:
        print(f'trace: {faults} faults')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
