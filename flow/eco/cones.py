#!/usr/bin/env python3
"""Cone difference between two flat gate netlists of one top, register names matching."""
import argparse
import gzip
import hashlib
import json
import os
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;', re.M)


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path, liberty_outputs):
    text = open(path).read()
    start = text.index('module ')
    body = text[start:text.index('endmodule', start)]
    ports = {}
    for direction, width, name in PORT.findall(body):
        name = plain(name)
        if width:
            high, low = map(int, re.findall(r'\d+', width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        connections = {pin: plain(net.strip()) for pin, net in CONNECTION.findall(pins) if net.strip()}
        cells[plain(name)] = (master, connections)
    assigns = {}
    for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
        assigns[plain(left)] = plain(right)
    return ports, cells, assigns


def is_sequential(master):
    return master.startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL'))


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.cells, self.assigns = read_netlist(path, outputs)
        self.outputs = outputs
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def is_output(self, master, pin):
        if master in self.outputs:
            return pin in self.outputs[master]
        return pin in ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN')

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def signature(self, net):
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
            base, digits = net.split("'")[1][0], net.split("'")[1][1:]
            key = f'const {int(digits, 16 if base == "h" else 2)}'
        elif net not in self.driver:
            key = f'port {net}' if net in self.ports else f'open {net}'
        else:
            cell, pin = self.driver[net]
            master, connections = self.cells[cell]
            if is_sequential(master) or master not in self.outputs or master.startswith(('txc_slice', 'fakeregfile')):
                key = f'leaf {cell} {pin}'
            else:
                self.memo[net] = 'cycle'
                parts = [master, pin]
                for input_pin in sorted(connections):
                    if input_pin not in self.outputs[master]:
                        parts.append(f'{input_pin}={self.signature(connections[input_pin])}')
                key = hashlib.sha1(' '.join(parts).encode()).hexdigest()
        self.memo[net] = key
        return key

    def endpoints(self):
        """Sequential, clock-gate and macro input pins and output ports, by name."""
        points = {}
        for name, (master, connections) in self.cells.items():
            combinational = master in self.outputs and not is_sequential(master) \
                and not master.startswith(('txc_slice', 'fakeregfile'))
            if combinational:
                continue
            for pin, net in connections.items():
                if not self.is_output(master, pin):
                    points[f'{name}/{pin}'] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[port] = port
        return points

    def cone(self, net, cells):
        net = self.resolve(net)
        if net not in self.driver:
            return
        cell, pin = self.driver[net]
        master, connections = self.cells[cell]
        if cell in cells or is_sequential(master) or master.startswith(('txc_slice', 'fakeregfile')):
            return
        cells.add(cell)
        for input_pin, input_net in connections.items():
            if not self.is_output(master, input_pin):
                self.cone(input_net, cells)


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        for cell, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1\s*$', open(path).read(), re.S | re.M):
            outputs[cell] = set(re.findall(r'^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+OUTPUT', body, re.M))
    return outputs


def liberty_functions(paths):
    """Output pin functions of every cell, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for cell in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = cell[:cell.index(')')].strip().strip('"')
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', cell, re.S):
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                functions.setdefault(name, {})[pin] = expression
    return functions


class Simulation:
    """Random words on every leaf (register output, port, macro pin, constant), evaluated through the gates."""

    def __init__(self, netlist, functions, bits, seed):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << bits) - 1
        self.bits = bits
        self.seed = seed
        self.memo = {}

    def leaf(self, key):
        digest = hashlib.shake_256(f'{self.seed} {key}'.encode()).digest(self.bits // 8)
        return int.from_bytes(digest, 'little')

    def value(self, net):
        netlist = self.netlist
        net = netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
            result = self.mask if net.endswith('1') else 0
        elif net not in netlist.driver:
            result = self.leaf(f'port {net}')
        else:
            cell, pin = netlist.driver[net]
            master, connections = netlist.cells[cell]
            if master not in self.functions or pin not in self.functions[master]:
                result = self.leaf(f'leaf {cell} {pin}')
            else:
                self.memo[net] = 0
                names = {input_pin: self.value(input_net) for input_pin, input_net in connections.items()
                         if not netlist.is_output(master, input_pin)}
                result = eval(self.functions[master][pin], {}, names) & self.mask
        self.memo[net] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--bits', type=int, default=8192)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    sys.setrecursionlimit(100000)

    functions = liberty_functions(args.liberty)
    sequential = {name for name in functions if is_sequential(name)}
    for name in sequential:
        del functions[name]
    old_values = Simulation(old, functions, args.bits, 1)
    new_values = Simulation(new, functions, args.bits, 1)
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points or old_values.value(old_points[point]) != new_values.value(net):
            changed.append(point)
    removed_points = sorted(set(old_points) - set(new_points))

    old_flops = {name for name, (master, _) in old.cells.items() if is_sequential(master)}
    new_flops = {name for name, (master, _) in new.cells.items() if is_sequential(master)}
    cone = set()
    for point in changed:
        if not point.endswith('/CLK'):
            new.cone(new_points[point], cone)

    # nets of the new cone that equal a net of the old netlist by function
    old_by_signature = {}
    for net in old.driver:
        old_by_signature.setdefault(old.signature(net), net)
    added_flops = sorted(new_flops - old_flops)

    # every net of the new logic: inside it (a new net) or a leaf that the database already has
    nets = {}

    def leaf_or_new(net):
        net = new.resolve(net)
        if net in nets:
            return nets[net]
        if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
            nets[net] = ['const', 1 if net.endswith('1') else 0]
        elif net not in new.driver:
            nets[net] = ['port', net]
        else:
            cell, pin = new.driver[net]
            if cell in cone or cell in added_flops:
                nets[net] = ['new', f'eco_{net}']
            elif is_sequential(new.cells[cell][0]) or cell.startswith('u_slice_'):
                nets[net] = ['pin', cell, pin]
            else:
                raise SystemExit(f'net {net} of the new logic is driven by {cell}, outside the cones')
        return nets[net]

    cells = []
    for cell in sorted(cone):
        master, connections = new.cells[cell]
        cells.append({'name': f'eco_{cell}', 'master': master,
                      'pins': {pin: leaf_or_new(net) for pin, net in connections.items()}})
    registers = []
    for cell in added_flops:
        master, connections = new.cells[cell]
        clock = new.resolve(connections['CLK'])
        sharing = [name for name in new_flops & old_flops
                   if new.resolve(new.cells[name][1].get('CLK', '')) == clock]
        if not sharing:
            raise SystemExit(f'no register of the start shares the clock of {cell}')
        reference = max(sorted(sharing), key=lambda name: len(os.path.commonprefix([name, cell])))
        registers.append({'name': cell, 'master': master, 'clock_like': reference,
                          'pins': {pin: leaf_or_new(net) for pin, net in connections.items() if pin != 'CLK'}})
    endpoints = []
    for point in changed:
        cell, pin = point.rsplit('/', 1) if '/' in point else ('', point)
        if cell in added_flops or pin == 'CLK':
            continue
        endpoints.append({'cell': cell, 'pin': pin, 'net': leaf_or_new(new_points[point])})
    plan = {
        'changed_endpoints': changed,
        'removed_registers': sorted(old_flops - new_flops),
        'new_registers': registers,
        'cells': cells,
        'endpoints': endpoints,
    }
    leaves = sorted({' '.join(map(str, value[:2])) for value in nets.values() if value[0] != 'new'})
    print(f'cones: {len(changed)} changed endpoints, {len(cells)} cells in their cones, '
          f'{len(registers)} new and {len(plan["removed_registers"])} removed registers, {len(leaves)} leaf nets')
    json.dump(plan, open(args.out, 'w'), indent=1)


if __name__ == '__main__':
    main()
