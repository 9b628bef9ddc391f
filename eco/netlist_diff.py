#!/usr/bin/env python3
"""Compare the synthesized netlist of the frozen RTL with that of the patched RTL.

Both netlists are simulated on the same random patterns, given by name at
register and macro outputs, input ports and constants. An endpoint (a register
or macro input pin, or an output port) whose values differ is one of the ECO's
changes, and its cone in the patched netlist is the logic to build. Endpoints
that agree on every pattern are left as they are; the equivalence check of the
final netlist against the patched netlist then proves the whole.
"""

import argparse
import gzip
import hashlib
import json
import re
import sys

CELL_RE = re.compile(r'^  (\S+) (\\?\S+)\s+\($')
PIN_RE = re.compile(r'^\s+\.(\w+)\((.*)\),?$')
PORT_RE = re.compile(r'^  (input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$')

# output pins of the cells in use; every other pin is an input
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L', 'GCLK'}


# function of a master: drive strength and threshold flavour dropped
FUNCTION_RE = re.compile(r'^(.*?)x\d+\w*?_ASAP7_75t_\w+$')


def function(master):
    match = FUNCTION_RE.match(master)
    return match.group(1) if match else master


def unescape(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        self.cells = {}          # instance -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}         # net -> (instance, pin) or ('PORT', name)
        self.loads = {}          # net -> [(instance, pin)]
        self._read(path)

    def _read(self, path):
        current = None
        with open(path) as handle:
            for line in handle:
                line = line.rstrip('\n')
                match = PORT_RE.match(line)
                if match:
                    direction, _, msb, lsb, name = match.groups()
                    names = [name] if msb is None else [
                        f'{name}[{bit}]' for bit in range(int(lsb), int(msb) + 1)]
                    (self.inputs if direction == 'input' else self.outputs).update(names)
                    continue
                match = CELL_RE.match(line)
                if match:
                    current = unescape(match.group(2))
                    self.cells[current] = (match.group(1), {})
                    continue
                if current is not None:
                    match = PIN_RE.match(line)
                    if match:
                        pin, value = match.groups()
                        value = value.strip()
                        if value.startswith('{'):
                            # a bus, most significant bit first
                            nets = [unescape(n.strip()) for n in value.strip('{} ').split(',')]
                            for bit, net in enumerate(reversed(nets)):
                                self.cells[current][1][f'{pin}[{bit}]'] = net
                        else:
                            self.cells[current][1][pin] = unescape(value)
                    elif line.strip() == ');':
                        current = None
        for port in self.inputs:
            self.driver[port] = ('PORT', port)
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    @staticmethod
    def is_output(master, pin):
        if master.startswith('fakeram'):
            return pin.startswith('rd_out')
        return pin in OUTPUT_PINS

    @staticmethod
    def is_boundary(master):
        return master.startswith(('DFF', 'SDF', 'fakeram', 'ICG', 'DHL', 'DLL'))

    def endpoints(self):
        """Register and macro input pins, and output ports, with the net at each."""
        points = {}
        for instance, (master, pins) in self.cells.items():
            if self.is_boundary(master):
                for pin, net in pins.items():
                    if not self.is_output(master, pin):
                        points[f'{instance}/{pin}'] = net
        for port in self.outputs:
            points[port] = port
        return points


def liberty_functions(paths):
    """Output pin functions of every cell in the Liberty files, as Python expressions over the input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    functions[cell][pin] = compile(expression, f'{cell}/{pin}', 'eval')
    return functions


class Simulation:
    """Values of every net on the same random patterns at the cones' inputs in both netlists."""

    WIDTH = 4096
    MASK = (1 << WIDTH) - 1

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def source(self, key):
        digest = hashlib.shake_256(key.encode()).digest(self.WIDTH // 8)
        return int.from_bytes(digest, 'little')

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.memo[top] = 0
                stack.pop()
                continue
            if top in ("1'b1", "1'h1"):
                self.memo[top] = self.MASK
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                self.memo[top] = self.source('undriven:' + top)
                stack.pop()
                continue
            instance, pin = driver
            if instance == 'PORT':
                self.memo[top] = self.source('port:' + pin)
                stack.pop()
                continue
            master, pins = self.netlist.cells[instance]
            if self.netlist.is_boundary(master):
                self.memo[top] = self.source(f'cell:{instance}/{pin}')
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not self.netlist.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f'no function for {master}/{pin}')
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[top] = eval(function, {}, values) & self.MASK
            stack.pop()
        return self.memo[net]

    def cone(self, net):
        """Gates of the fan-in cone of net, up to the boundary."""
        gates = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == 'PORT':
                continue
            instance, _ = driver
            master, pins = self.netlist.cells[instance]
            if self.netlist.is_boundary(master) or instance in seen:
                continue
            seen.add(instance)
            gates.append(instance)
            stack.extend(n for p, n in pins.items() if not self.netlist.is_output(master, p))
        return gates


def braced(items):
    return ' '.join('{' + item + '}' for item in items)


def write_tcl(path, change, patched):
    """Lists for the ECO stage: cells to build, cone inputs, endpoints and removed registers."""
    with open(path, 'w') as handle:
        handle.write('# generated by eco/netlist_diff.py from the two synthesized netlists\n')
        handle.write('set eco_cells {\n')
        for cell in change['build']:
            pins = braced(f'{pin} {net}' for pin, net in sorted(cell['pins'].items()))
            handle.write(f"  {{{{{cell['instance']}}} {cell['master']} {{{pins}}}}}\n")
        handle.write('}\n')
        handle.write('set eco_sources {\n')
        for net, source in sorted(change['sources'].items()):
            if 'port' in source:
                handle.write(f"  {{{{{net}}} port {{{source['port']}}}}}\n")
            else:
                handle.write(f"  {{{{{net}}} cell {{{source['instance']}}} {source['pin']}}}\n")
        handle.write('}\n')
        handle.write('set eco_endpoints {\n')
        for point, net in sorted(change['changed_endpoints'].items()):
            handle.write(f'  {{{{{point}}} {{{net}}}}}\n')
        handle.write('}\n')
        handle.write(f"set eco_removed {{{braced(change['removed_registers'])}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True, help='netlist synthesized from the frozen RTL')
    parser.add_argument('--patched', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files that give the cells\' functions')
    parser.add_argument('--out', required=True, help='change list (JSON)')
    parser.add_argument('--tcl', required=True, help='the same change as Tcl lists, for the ECO stage')
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        sys.exit('the patched netlist has other ports; this stage changes no port')
    functions = liberty_functions(args.liberty)
    old_sig = Simulation(frozen, functions)
    new_sig = Simulation(patched, functions)

    old_points = frozen.endpoints()
    new_points = patched.endpoints()
    changed = sorted(point for point, net in new_points.items()
                     if point not in old_points or new_sig.of(net) != old_sig.of(old_points[point]))
    removed_points = sorted(set(old_points) - set(new_points))

    boundary = lambda netlist: {i for i, (m, _) in netlist.cells.items() if netlist.is_boundary(m)}
    old_registers = boundary(frozen)
    new_registers = boundary(patched)
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    for instance in sorted(old_registers & new_registers):
        if function(frozen.cells[instance][0]) != function(patched.cells[instance][0]):
            sys.exit(f'{instance} changes its function; this stage keeps every register as it is')

    # gates to build: the patched cones of the changed endpoints
    gates = set()
    for point in changed:
        gates.update(new_sig.cone(new_points[point]))
    for register in added:
        for pin, net in patched.cells[register][1].items():
            if not patched.is_output(patched.cells[register][0], pin):
                gates.update(new_sig.cone(net))

    # cells of each build, with the nets they connect
    build = []
    for instance in sorted(gates):
        master, pins = patched.cells[instance]
        build.append({'instance': instance, 'master': master, 'pins': pins})
    for register in added:
        master, pins = patched.cells[register]
        build.append({'instance': register, 'master': master, 'pins': pins, 'register': True})

    # nets at the cones' inputs, named by what drives them
    built_nets = {net for cell in build for pin, net in cell['pins'].items()
                  if patched.is_output(cell['master'], pin)}
    sources = {}
    for cell in build:
        for pin, net in cell['pins'].items():
            if patched.is_output(cell['master'], pin) or net in built_nets:
                continue
            driver = patched.driver.get(net)
            if driver is None:
                sys.exit(f'{net} has no driver in the patched netlist')
            sources[net] = {'port': driver[1]} if driver[0] == 'PORT' else {'instance': driver[0], 'pin': driver[1]}

    change = {
        'changed_endpoints': {point: new_points[point] for point in changed},
        'removed_endpoints': removed_points,
        'removed_registers': removed,
        'added_registers': added,
        'build': build,
        'sources': sources,
        'frozen_gates': len(frozen.cells),
        'patched_gates': len(patched.cells),
    }
    with open(args.out, 'w') as handle:
        json.dump(change, handle, indent=1, sort_keys=True)
    write_tcl(args.tcl, change, patched)
    print(f'changed endpoints {len(changed)}, removed registers {len(removed)}, added registers {len(added)}, '
          f'cells to build {len(build)}, cone inputs {len(sources)}')
    for point in changed:
        print(f'  changed {point}')
    for register in removed:
        print(f'  removed {register}')


if __name__ == '__main__':
    main()
