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
import os
import re
import subprocess
import sys
import tempfile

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


def layout_masters(path):
    """Instance to master in a netlist written by the router, which puts the first pin on the cell's line."""
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*(\w+)\s+(\\?\S+)\s+\(', line)
            if match and match.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
                masters[unescape(match.group(2))] = match.group(1)
    if not masters:
        sys.exit(f'no cells read from {path}')
    return masters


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
                    EXPRESSIONS.setdefault(cell, {})[pin] = expression
    return functions


# the same functions as text, for the cell models of the proof
EXPRESSIONS = {}


class Miter:
    """A proof, by a SAT solver in Yosys, that endpoints of the frozen netlist with some nets driven from the
    patched netlist equal the same endpoints of the patched netlist, for every value at the cones' inputs.

    Random patterns seldom meet a decode such as an address compare, so a new driver that they accept is
    proved before it is taken.
    """

    def __init__(self, frozen, patched):
        self.frozen = frozen
        self.patched = patched
        self.pins = {}
        for netlist in (frozen, patched):
            for master, pins in netlist.cells.values():
                self.pins.setdefault(master, set()).update(p for p in pins if not netlist.is_output(master, p))

    def cone(self, netlist, nets, stop):
        gates = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in stop:
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == 'PORT':
                continue
            master, pins = netlist.cells[driver[0]]
            if netlist.is_boundary(master) or driver[0] in seen:
                continue
            seen.add(driver[0])
            gates.append(driver[0])
            stack.extend(n for p, n in pins.items() if not netlist.is_output(master, p))
        return gates

    def proves(self, overrides, frozen_points, patched_points):
        """overrides: frozen net -> patched net; the points: endpoint -> net on each side."""
        names = {}
        inputs = {}

        def source(netlist, net):
            if net in ("1'b0", "1'h0"):
                return "1'b0"
            if net in ("1'b1", "1'h1"):
                return "1'b1"
            driver = netlist.driver.get(net)
            key = 'undriven:' + net if driver is None else (
                'port:' + driver[1] if driver[0] == 'PORT' else f'cell:{driver[0]}/{driver[1]}')
            return inputs.setdefault(key, f'i{len(inputs)}')

        def wire(side, netlist, net, stop=()):
            if side == 'f' and net in overrides:
                return wire('p', self.patched, overrides[net])
            driver = netlist.driver.get(net)
            if net.startswith("1'") or driver is None or driver[0] == 'PORT' \
                    or netlist.is_boundary(netlist.cells[driver[0]][0]):
                return source(netlist, net)
            return names.setdefault((side, net), f'{side}{len(names)}')

        lines = []
        masters = set()
        for side, netlist, points, stop in (('f', self.frozen, frozen_points, set(overrides)),
                                            ('p', self.patched, patched_points, set())):
            nets = list(points.values()) + (list(overrides.values()) if side == 'p' else [])
            for index, gate in enumerate(self.cone(netlist, nets, stop)):
                master, pins = netlist.cells[gate]
                if master not in EXPRESSIONS:
                    return False
                masters.add(master)
                connections = ', '.join(f'.{pin}({wire(side, netlist, net)})' for pin, net in sorted(pins.items()))
                lines.append(f'  {master} {side}g{index} ({connections});')
        checks = [f'({wire("f", self.frozen, frozen_points[point])} == {wire("p", self.patched, patched_points[point])})'
                  for point in sorted(frozen_points)]
        text = []
        for master in sorted(masters):
            pins = sorted(self.pins[master])
            outputs = sorted(EXPRESSIONS[master])
            ports = ', '.join(pins + outputs)
            text.append(f'module {master} ({ports});')
            text.extend(f'  input {pin};' for pin in pins)
            text.extend(f'  output {pin};' for pin in outputs)
            text.extend(f'  assign {pin} = {EXPRESSIONS[master][pin]};' for pin in outputs)
            text.append('endmodule')
        wires = sorted(set(names.values()))
        text.append(f'module miter ({", ".join(sorted(set(inputs.values())))}{", " if inputs else ""}ok);')
        text.extend(f'  input {name};' for name in sorted(set(inputs.values())))
        text.append('  output ok;')
        text.extend(f'  wire {name};' for name in wires)
        text.extend(lines)
        every = ' & '.join(checks) if checks else "1'b1"
        text.append(f'  assign ok = {every};')
        text.append('endmodule')
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, 'miter.v')
            with open(path, 'w') as handle:
                handle.write('\n'.join(text) + '\n')
            result = subprocess.run(['yosys', '-q', '-p', f'read_verilog {path}; hierarchy -top miter; flatten; '
                                     'opt_clean; sat -prove ok 1 -verify'], capture_output=True, text=True)
        return result.returncode == 0


class Simulation:
    """Values of every net on the same random patterns at the cones' inputs in both netlists."""

    WIDTH = 16384
    MASK = (1 << WIDTH) - 1

    def __init__(self, netlist, functions, override=None):
        self.netlist = netlist
        self.functions = functions
        self.memo = dict(override or {})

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


    def cone_inputs(self, net):
        """Nets at the boundary of the fan-in cone of net: register, macro and port outputs."""
        inputs = set()
        for gate in self.cone(net):
            master, pins = self.netlist.cells[gate]
            for pin, pin_net in pins.items():
                if self.netlist.is_output(master, pin):
                    continue
                driver = self.netlist.driver.get(pin_net)
                if driver is None or driver[0] == 'PORT' or self.netlist.is_boundary(self.netlist.cells[driver[0]][0]):
                    inputs.add(pin_net)
        driver = self.netlist.driver.get(net)
        if driver is not None and driver[0] != 'PORT' and self.netlist.is_boundary(self.netlist.cells[driver[0]][0]):
            inputs.add(net)
        return inputs

    def cone_nets(self, net):
        """Nets driven by the gates of the fan-in cone of net, net included when a gate drives it."""
        return {pin_net for gate in self.cone(net)
                for pin, pin_net in self.netlist.cells[gate][1].items()
                if self.netlist.is_output(self.netlist.cells[gate][0], pin)}


def fed_endpoints(netlist, net):
    """Endpoints in the fan-out of net, through gates up to the boundary."""
    points = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs:
            points.add(current)
        for instance, pin in netlist.loads.get(current, []):
            master, pins = netlist.cells[instance]
            if netlist.is_boundary(master):
                points.add(f'{instance}/{pin}')
                continue
            stack.extend(n for p, n in pins.items() if netlist.is_output(master, p))
    return points


def rectify(frozen, patched, functions, old_sig, new_sig, changed, old_points, new_points, layout):
    """Nets of the frozen netlist whose driver can take a net of the patched one.

    Where many changed endpoints share one changed net (the enable of a register bank, say), giving that
    net a new driver mends them all and keeps their own gates, where rebuilding each endpoint's cone would
    copy those gates too. A frozen net n takes the patched net m when every endpoint in the fan-out of n,
    simulated with n set to m's values, equals its patched function, or else is a changed endpoint whose
    own cone is built anyway, so that no unchanged endpoint changes. Only nets whose driving gate stands in
    the routed netlist under the same name and master are tried.
    """
    old_cones = {point: old_sig.cone_nets(old_points[point]) for point in changed if point in old_points}
    counts = {}
    for nets in old_cones.values():
        for net in nets:
            counts[net] = counts.get(net, 0) + 1
    candidates = []
    for net, count in counts.items():
        instance, pin = frozen.driver[net]
        if count < 2 or instance not in layout \
                or function(layout[instance]) != function(frozen.cells[instance][0]):
            continue
        candidates.append((-count, len(old_sig.cone(net)), net))
    patches = []
    fixed = set()
    overrides = {}
    drivers = {}
    miter = Miter(frozen, patched)
    for _, _, net in sorted(candidates):
        group = [point for point, nets in old_cones.items() if point not in fixed and net in nets]
        if len(group) < 2:
            continue
        fanout = sorted((set(fed_endpoints(frozen, net)) & set(new_points)) | fixed)
        shared = {}
        for point in group:
            for new_net in new_sig.cone_nets(new_points[point]):
                shared[new_net] = shared.get(new_net, 0) + 1
        tries = sorted((-count, len(new_sig.cone(m)), m) for m, count in shared.items() if count >= 2)[:60]
        for _, size, new_net in tries:
            # earlier new drivers stay in place, so that the drivers found are right together
            trial = Simulation(frozen, functions, {**overrides, net: new_sig.of(new_net)})
            good = {point for point in fanout if trial.of(old_points[point]) == new_sig.of(new_points[point])}
            missed = set(fanout) - good
            mends = (good & set(changed)) - fixed
            if len(mends) < 2 or not fixed <= good or not missed <= set(changed):
                continue
            if not miter.proves({**drivers, net: new_net}, {point: old_points[point] for point in good},
                                {point: new_points[point] for point in good}):
                print(f'  not proved: {net} driven as {new_net}, which the patterns passed')
                continue
            instance, pin = frozen.driver[net]
            patches.append({'frozen_net': net, 'instance': instance, 'pin': pin, 'patched_net': new_net,
                            'endpoints': sorted(mends), 'cone': size})
            overrides[net] = new_sig.of(new_net)
            drivers[net] = new_net
            fixed |= mends
            break
    return patches, fixed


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
        if change['drivers'] or change['added_registers']:
            handle.write('set eco_drivers {\n')
            for patch in change['drivers']:
                handle.write(f"  {{{{{patch['instance']}}} {patch['pin']} {{{patch['patched_net']}}}}}\n")
            handle.write('}\n')
            handle.write(f"set eco_added {{{braced(change['added_registers'])}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True, help='netlist synthesized from the frozen RTL')
    parser.add_argument('--patched', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files that give the cells\' functions')
    parser.add_argument('--out', required=True, help='change list (JSON)')
    parser.add_argument('--tcl', required=True, help='the same change as Tcl lists, for the ECO stage')
    parser.add_argument('--layout', help='routed netlist of the start layout; with it, changed nets that many '
                        'endpoints share take a new driver where that mends them')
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

    # an endpoint that reads a new register can change with it though random patterns do not show it, since
    # its effect can hide behind a decode that they seldom meet (an address compare, say): such an endpoint
    # stays as it is only where the proof shows it equal
    new_outputs = {net for instance in set(patched.cells) - set(frozen.cells)
                   if patched.is_boundary(patched.cells[instance][0])
                   for pin, net in patched.cells[instance][1].items()
                   if patched.is_output(patched.cells[instance][0], pin)}
    if new_outputs:
        reads_new = [point for point, net in new_points.items() if point not in changed
                     and new_outputs & (new_sig.cone_inputs(net))]
        miter = Miter(frozen, patched)
        unproved = [point for point in reads_new
                    if not miter.proves({}, {point: old_points[point]}, {point: new_points[point]})]
        print(f'{len(reads_new)} endpoints read a new register and agree on the patterns; '
              f'{len(reads_new) - len(unproved)} proved equal, {len(unproved)} taken as changed')
        changed = sorted(set(changed) | set(unproved))
    removed_points = sorted(set(old_points) - set(new_points))

    boundary = lambda netlist: {i for i, (m, _) in netlist.cells.items() if netlist.is_boundary(m)}
    old_registers = boundary(frozen)
    new_registers = boundary(patched)
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    for instance in sorted(old_registers & new_registers):
        if function(frozen.cells[instance][0]) != function(patched.cells[instance][0]):
            sys.exit(f'{instance} changes its function; this stage keeps every register as it is')

    # nets that take a new driver, and the endpoints that this mends
    drivers, mended = [], set()
    if args.layout:
        drivers, mended = rectify(frozen, patched, functions, old_sig, new_sig, changed, old_points, new_points,
                                  layout_masters(args.layout))

    # gates to build: the patched cones of the new drivers and of the other changed endpoints
    gates = set()
    for patch in drivers:
        gates.update(new_sig.cone(patch['patched_net']))
    for point in changed:
        if point not in mended:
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
        'changed_endpoints': {point: new_points[point] for point in changed
                              if point not in mended and point.rsplit('/', 1)[0] not in added},
        'mended_endpoints': sorted(mended),
        'removed_endpoints': removed_points,
        'removed_registers': removed,
        'added_registers': added,
        'drivers': drivers,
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
    for patch in drivers:
        print(f"  new driver for {patch['instance']}/{patch['pin']} ({patch['frozen_net']}): patched net "
              f"{patch['patched_net']}, a cone of {patch['cone']} gates, mends {len(patch['endpoints'])} endpoints")
    for point in changed:
        print(f'  changed {point}')
    for register in removed:
        print(f'  removed {register}')


if __name__ == '__main__':
    main()
