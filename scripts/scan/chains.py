#!/usr/bin/env python3
# Scan chain trace and shift comparison
import argparse
import json
import random
import re
import sys

import netlist


class Design:
    """A flattened netlist: leaf instances and the nets between them."""

    def __init__(self, modules, top, roles):
        self.roles = roles
        self.parent = {}
        self.instances = []
        self.physical = set()
        self.unknown = {}
        self.top = modules[top]
        self.modules = modules
        self.flatten(self.top, '', {})
        self.drivers = {}
        self.loads = {}
        for index, (name, cell, pins) in enumerate(self.instances):
            role = roles[cell]
            for pin, net in pins.items():
                root = self.find(net)
                direction = role['ports'][pin.split('[')[0]]['direction']
                if direction == 'output':
                    self.drivers.setdefault(root, []).append((index, pin))
                else:
                    self.loads.setdefault(root, []).append((index, pin))
        for port in self.top.ports:
            for bit in self.top.bits(port):
                root = self.find(bit)
                if self.top.direction[port] == 'input':
                    self.drivers.setdefault(root, []).append((None, bit))
                else:
                    self.loads.setdefault(root, []).append((None, bit))

    def find(self, net):
        path = []
        while net in self.parent:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Keep constants, then the name nearest the top, as the representative
        def rank(net):
            return (0 if net.startswith("1'b") else 1, net.count('/'))

        if rank(second) < rank(first):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, prefix, port_map):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return port_map.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.union(net(left), net(right))
        for cell, name, connections in module.instances:
            if cell in self.modules:
                inner = self.modules[cell]
                inner_map = {}
                for pin, bits in connections.items():
                    names = inner.bits(pin)
                    if len(names) != len(bits):
                        raise ValueError(f'{prefix}{name}: pin {pin} has {len(bits)} bits for {len(names)}')
                    for inner_bit, outer_bit in zip(names, bits):
                        inner_map[inner_bit] = net(outer_bit)
                self.flatten(inner, f'{prefix}{name}/', inner_map)
                continue
            if cell not in self.roles:
                if not any(connections.values()):
                    self.physical.add(cell)
                else:
                    self.unknown[cell] = self.unknown.get(cell, 0) + 1
                continue
            ports = self.roles[cell]['ports']
            pins = {}
            for pin, bits in connections.items():
                if pin not in ports:
                    raise ValueError(f'{prefix}{name}: {cell} has no pin {pin}')
                span = ports[pin]['range']
                if span:
                    step = -1 if span[0] >= span[1] else 1
                    names = [f'{pin}[{index}]' for index in range(span[0], span[1] + step, step)]
                else:
                    names = [pin]
                for pin_bit, bit in zip(names, bits):
                    pins[pin_bit] = net(bit)
            self.instances.append((prefix + name, cell, pins))

    def role(self, index):
        return self.roles[self.instances[index][1]]

    def net_of(self, index, pin):
        net = self.instances[index][2].get(pin)
        return self.find(net) if net else None

    def forward(self, net, scan_out):
        """Scan inputs and scan output ports that a net reaches through buffers, with their inversion."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            for index, pin in self.loads.get(current, []):
                if index is None:
                    if pin.split('[')[0] == scan_out:
                        found.append((None, pin, parity))
                    continue
                role = self.role(index)
                if role['kind'] == 'buffer':
                    output = self.net_of(index, role['output'])
                    if output:
                        stack.append((output, parity ^ role['inverting']))
                elif role['kind'] == 'scan_flop' and pin == role['scan_in']:
                    found.append((index, pin, parity))
        return found

    def backward(self, net, through_gates=False):
        """The input port behind a net, through buffers (and clock gates), with its inversion."""
        parity = 0
        for _ in range(256):
            if net is None or net.startswith("1'b"):
                return net, parity
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, parity
            index, pin = drivers[0]
            if index is None:
                return pin, parity
            role = self.role(index)
            if role['kind'] == 'buffer':
                parity ^= role['inverting']
                net = self.net_of(index, role['input'])
            elif through_gates and role['kind'] == 'clock_gate':
                net = self.net_of(index, role['clock'])
            else:
                return self.instances[index][0] + '/' + pin, parity
        return None, parity


def read_sdc(path):
    with open(path) as handle:
        text = handle.read()
    clocks = {}
    for match in re.finditer(r'create_clock\s[^\n]*', text):
        line = match.group(0)
        period = re.search(r'-period\s+([\d.]+)', line)
        port = re.search(r'get_ports\s+\{?([\w\[\]]+)\}?\]', line)
        if period and port:
            clocks[port.group(1)] = float(period.group(1))
    cases = {}
    for match in re.finditer(r'set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]', text):
        cases[match.group(2)] = match.group(1)
    return clocks, cases


def trace(arguments):
    with open(arguments.roles) as handle:
        roles = json.load(handle)
    modules = netlist.read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f'chains: module {arguments.top} not found in {" ".join(arguments.netlist)}')
    design = Design(modules, arguments.top, roles)
    top = design.top
    problems = []
    if design.unknown:
        problems.append('cells without a model: ' + ', '.join(f'{cell} ({count})' for cell, count in design.unknown.items()))
    scan_flops = [index for index in range(len(design.instances)) if design.role(index)['kind'] == 'scan_flop']
    plain_flops = [index for index in range(len(design.instances)) if design.role(index)['kind'] in ('flop', 'latch')]
    print(f'chains: {len(design.instances)} leaf cells, {len(scan_flops)} scan flops, '
          f'{len(plain_flops)} other sequential cells, {len(design.physical)} physical-only cell types')
    boxes = {}
    for name, cell, pins in design.instances:
        if roles[cell]['kind'] == 'blackbox':
            boxes[cell] = boxes.get(cell, 0) + 1
    for cell, count in sorted(boxes.items()):
        print(f'chains: {count} {cell} as black boxes, outputs tied low')

    # Follow each scan input to its scan output
    for port, direction in ((arguments.scan_in, 'input'), (arguments.scan_out, 'output'), (arguments.scan_enable, 'input')):
        if top.direction.get(port) != direction:
            sys.exit(f'chains: {arguments.top} has no {direction} port {port}')
    scan_inputs = top.bits(arguments.scan_in)
    enable_port = arguments.scan_enable
    chains = []
    chained = set()
    for start in reversed(scan_inputs):
        position = re.search(r'\[(\d+)\]$', start)
        chain_index = int(position.group(1)) if position else 0
        chain = {'index': chain_index, 'scan_in': start, 'flops': 0, 'inversions': 0, 'clocks': [], 'error': None}
        net = design.find(start)
        where = start
        parity = 0
        clocks = set()
        while True:
            found = design.forward(net, arguments.scan_out)
            if len(found) != 1:
                targets = ', '.join(design.instances[index][0] if index is not None else pin for index, pin, _ in found)
                chain['error'] = (f'after {chain["flops"]} flops, {where} reaches '
                                  + (f'{len(found)} scan inputs ({targets[:200]})' if found else 'no scan input or scan output'))
                break
            index, pin, step = found[0]
            parity ^= step
            if index is None:
                chain['scan_out'] = pin
                break
            if index in chained:
                chain['error'] = f'after {chain["flops"]} flops, {design.instances[index][0]} is reached a second time'
                break
            chained.add(index)
            role = design.role(index)
            name = design.instances[index][0]
            enable, enable_parity = design.backward(design.net_of(index, role['enable']))
            if enable != enable_port or enable_parity:
                chain['error'] = f'{name} has its scan enable from {enable} ({"inverted" if enable_parity else "direct"})'
                break
            clock, clock_parity = design.backward(design.net_of(index, role['clock']), through_gates=True)
            clocks.add(f'{"~" if clock_parity else ""}{clock}')
            outputs = [(output, polarity) for output, polarity in role['outputs'].items()
                       if design.net_of(index, output)]
            if len(outputs) != 1:
                chain['error'] = f'{name} drives {len(outputs)} outputs, so the chain cannot be followed'
                break
            output, polarity = outputs[0]
            parity ^= polarity
            chain['flops'] += 1
            where = f'{name}/{output}'
            net = design.net_of(index, output)
        chain['inversions'] = parity
        chain['clocks'] = sorted(clocks)
        if chain['error'] is None:
            expected = re.sub(r'^' + re.escape(arguments.scan_in), arguments.scan_out, start)
            if chain['scan_out'] != expected:
                chain['error'] = f'{start} reaches {chain["scan_out"]}, not {expected}'
            elif len(clocks) > 1:
                chain['error'] = f'flops on {len(clocks)} clocks: {", ".join(chain["clocks"])}'
            elif clocks and next(iter(clocks)).startswith('~'):
                chain['error'] = f'flops clocked on the inverted {next(iter(clocks))[1:]}'
        chains.append(chain)
        state = f'ERROR {chain["error"]}' if chain['error'] else f'to {chain["scan_out"]}'
        print(f'chains: chain {chain_index} from {start}, {chain["flops"]} flops, clock {",".join(chain["clocks"]) or "-"}, '
              f'{"inverting" if parity else "non-inverting"}, {state}')

    # Check that scan_en opens every clock gate
    gates = [index for index in range(len(design.instances)) if design.role(index)['kind'] == 'clock_gate']
    closed = []
    for index in gates:
        test = design.role(index)['test']
        source, inverted = design.backward(design.net_of(index, test)) if test else (None, 0)
        if source != enable_port or inverted:
            closed.append(f'{design.instances[index][0]} ({source})')
    print(f'chains: {len(gates)} clock gates, {len(gates) - len(closed)} with their test enable on {enable_port}')
    if closed:
        problems.append(f'{len(closed)} clock gates without {enable_port} on their test enable, first {closed[0]}')
    unchained = [design.instances[index][0] for index in scan_flops if index not in chained]
    if unchained:
        problems.append(f'{len(unchained)} scan flops on no chain, first {unchained[0]}')

    # Write the trace and the shift testbench
    clocks, cases = read_sdc(arguments.sdc)
    if not clocks:
        problems.append(f'no create_clock on a port in {arguments.sdc}')
    if len(set(clocks.values())) > 1:
        problems.append('shift clocks differ in period, but the chains are shifted in lock-step')
    for port in clocks:
        if port not in top.direction:
            problems.append(f'shift clock port {port} is not a port of {arguments.top}')
    if cases.get(enable_port) != '1':
        problems.append(f'{arguments.sdc} does not hold {enable_port} at 1')
    lengths = [chain['flops'] for chain in chains]
    longest = max(lengths + [1])
    cycles = 3 * longest + 16
    result = {'top': arguments.top, 'chains': chains, 'problems': problems, 'cycles': cycles,
              'clocks': clocks, 'cases': cases, 'scan_flops': len(scan_flops),
              'other_sequential': len(plain_flops), 'physical': sorted(design.physical)}
    with open(arguments.out + '/chains.json', 'w') as handle:
        json.dump(result, handle, indent=1)
    write_testbench(arguments, top, clocks, cases, len(scan_inputs), cycles)
    with open(arguments.out + '/physical.v', 'w') as handle:
        handle.write('// Generated by scripts/scan/chains.py: physical-only cells, which have no pins\n')
        for cell in sorted(design.physical):
            handle.write(f'module {cell};\nendmodule\n')
    for problem in problems:
        print(f'chains: ERROR {problem}')
    print(f'chains: {len(chains)} chains, longest {longest} flops, {cycles} shift cycles')


def write_testbench(arguments, top, clocks, cases, width, cycles):
    random.seed(arguments.seed)
    patterns = [[random.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    with open(arguments.out + '/pattern.mem', 'w') as handle:
        for cycle in range(cycles):
            handle.write(''.join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + '\n')
    period = int(round(next(iter(clocks.values()), 10000)))
    declarations = []
    connections = []
    fixed = []
    varying = []
    for port in top.ports:
        span = top.ranges.get(port)
        size = f'[{span[0]}:{span[1]}] ' if span else ''
        direction = top.direction[port]
        declarations.append(f'  {"logic" if direction == "input" else "wire"} {size}{port};')
        connections.append(f'    .{port}({port})')
        if direction != 'input' or port == arguments.scan_in:
            continue
        if port in clocks:
            fixed.append(f'    {port} = 1\'b0;')
        elif port in cases:
            fixed.append(f"    {port} = {'{'}$bits({port}){'{'}1'b{cases[port]}{'}}'};")
        elif re.search(r'rst_n$|reset_n$', port):
            fixed.append(f"    {port} = '1;")
        elif re.search(r'rst$|reset$', port):
            fixed.append(f"    {port} = '0;")
        else:
            words = (abs(span[0] - span[1]) + 32) // 32 if span else 1
            value = '$urandom' if words == 1 else '{' + ', '.join(['$urandom'] * words) + '}'
            varying.append(f'      {port} = {value};')
    clock_edges = ' '.join(f'{port} = ~{port};' for port in clocks)
    lines = [
        '// Generated by scripts/scan/chains.py: shift testbench',
        '`timescale 1ps/1ps',
        'module scan_shift_tb;',
        *declarations,
        f'  logic [{width - 1}:0] pattern [0:{cycles - 1}];',
        '  integer cycle;',
        '  integer trace_file;',
        f'  {arguments.top} dut (',
        ',\n'.join(connections),
        '  );',
        '  initial begin',
        *fixed,
        f'    {arguments.scan_in} = \'0;',
        f'    $readmemb("{arguments.out}/pattern.mem", pattern);',
        f'    trace_file = $fopen("{arguments.out}/observed.txt", "w");',
        f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
        f'      {arguments.scan_in} = pattern[cycle];',
        *varying,
        f'      #{period * 2 // 5};',
        f'      $fwrite(trace_file, "%b\\n", {arguments.scan_out});',
        f'      #{period // 10};',
        f'      {clock_edges}',
        f'      #{period // 2};',
        f'      {clock_edges}',
        '    end',
        '    $fclose(trace_file);',
        f'    $display("scan_shift_tb: %0d shift cycles done", {cycles});',
        '    $finish;',
        '  end',
        'endmodule',
        '']
    with open(arguments.out + '/scan_shift_tb.sv', 'w') as handle:
        handle.write('\n'.join(lines))


def check(arguments):
    with open(arguments.out + '/chains.json') as handle:
        traced = json.load(handle)
    with open(arguments.out + '/pattern.mem') as handle:
        pattern = [line.strip() for line in handle if line.strip()]
    try:
        with open(arguments.out + '/observed.txt') as handle:
            observed = [line.strip() for line in handle if line.strip()]
    except OSError:
        sys.exit('chains: no observed.txt from the simulation')
    cycles = traced['cycles']
    if len(observed) != cycles:
        print(f'chains: ERROR the simulation recorded {len(observed)} of {cycles} cycles')
        return 1
    width = len(pattern[0])
    failures = len(traced['problems'])
    print(f'{"chain":>5}  {"flops":>6}  {"inverting":>9}  {"clock":<10}  {"compared":>8}  {"mismatches":>10}  result')

    def bits(rows, chain):
        return [row[width - 1 - chain] for row in rows]

    for chain in traced['chains']:
        index = chain['index']
        sent = [int(bit) for bit in bits(pattern, index)]
        seen = bits(observed, index)
        length = chain['flops']
        inverted = chain['inversions']
        compared = cycles - length
        mismatches = sum(1 for cycle in range(length, cycles)
                         if seen[cycle] != str(sent[cycle - length] ^ inverted))
        result = 'PASS'
        if chain['error'] or mismatches:
            result = 'FAIL'
            failures += 1
            # Find the shift that the chain shows instead
            best = None
            for lag in range(0, cycles // 2):
                for polarity in (0, 1):
                    wrong = sum(1 for cycle in range(lag, cycles) if seen[cycle] != str(sent[cycle - lag] ^ polarity))
                    if wrong == 0:
                        best = (lag, polarity)
                        break
                if best:
                    break
            if best:
                result += f' (shifts as {best[0]} flops, {"inverting" if best[1] else "non-inverting"})'
            else:
                constant = set(seen[length:])
                result += f' (output stuck at {constant.pop()})' if len(constant) == 1 else ' (no shift of the pattern matches)'
            if chain['error']:
                result += f'; trace: {chain["error"]}'
        print(f'{index:>5}  {length:>6}  {"yes" if inverted else "no":>9}  {",".join(chain["clocks"]) or "-":<10}  '
              f'{compared:>8}  {mismatches:>10}  {result}')
    for problem in traced['problems']:
        print(f'chains: ERROR {problem}')
    lengths = [chain['flops'] for chain in traced['chains']]
    print(f'summary: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops in all, '
          f'{failures} failures')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description='Trace scan chains and compare a shift simulation')
    parser.add_argument('command', choices=['trace', 'check'])
    parser.add_argument('--out', required=True)
    parser.add_argument('--roles')
    parser.add_argument('--top')
    parser.add_argument('--sdc')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('netlist', nargs='*')
    arguments = parser.parse_intermixed_args()
    if arguments.command == 'trace':
        trace(arguments)
        return 0
    return check(arguments)


if __name__ == '__main__':
    sys.exit(main())
