#!/usr/bin/env python3
"""Logic patch that turns the base layout's netlist into the function of a
revised netlist.

No tool computes a functional patch, so we find one by simulation. Both
netlists are simulated with the same random values on ports, registers and
memory outputs (register names match, gate and net names do not). Endpoints
whose function differs are mended by rewiring gate pins of the base onto nets
built from the revised netlist, chosen greedily where the rewire removes
mismatching patterns and breaks none. Whatever is left is mended by copying
the endpoint's fan-in cone, and every new gate reuses a base net of the same
function where one exists. Pins onto which revision B's override alone can be
gated are tried before all of this. The result is a candidate only: the equivalence
check of the patched netlist is the proof.

    find_patch.py --base BASE.v --revised NEW.v --liberty LIB... --out PATCH.json
"""

import argparse
import copy
import json
import sys
from collections import Counter

import numpy as np

import netlist as netlist_module
from netlist import (compile_expression, constant, endpoint_pins, endpoints, read_liberty, read_verilog,
                     signature, Simulation)

HELD = {'scan_en': 0}

# Register that records revision B's override, whose input holds that signal
OVERRIDE_REGISTER = 'u_csr.status_level2_priority'


def popcount(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


class Patch:
    def __init__(self, base, revised, base_sim, revised_sim, log):
        self.base = base
        self.revised = revised
        self.base_sim = base_sim
        self.revised_sim = revised_sim
        self.log = log
        self.values = dict(base_sim.values)
        self.order = {name: index for index, name in enumerate(base_sim.order)}
        self.net_rank = {}
        for net, (instance, pin) in base.driver.items():
            self.net_rank[net] = self.order.get(instance, -1)
        self.loads = {net: list(loads) for net, loads in base.loads.items()}
        self.rewires = {}
        self.new_cells = []
        self.new_nets = {}
        self.built = {}
        self.new_flops = []
        self.functions = {}
        self.find_scan_nets()
        self.index_nets()

    # base nets by function, earliest in topological order first
    def index_nets(self):
        self.by_signature = {}
        for net, value in self.values.items():
            if net in self.scan_nets:
                continue
            key = signature(value)
            rank = self.rank_of(net)
            known = self.by_signature.get(key)
            if known is None or rank < self.rank_of(known):
                self.by_signature[key] = net

    # Nets that scan_en reaches through gates are 0 only in functional mode,
    # so no new logic may take them for a constant.
    def find_scan_nets(self):
        self.scan_nets = set()
        stack = [port for port in HELD]
        while stack:
            net = stack.pop()
            if net in self.scan_nets:
                continue
            self.scan_nets.add(net)
            for instance_name, pin in self.base.loads.get(net, []):
                if instance_name == '':
                    continue
                instance = self.base.instances[instance_name]
                if instance.cell.sequential or instance.cell.buses:
                    continue
                for output_pin in instance.cell.outputs:
                    if instance.pins.get(output_pin):
                        stack.append(instance.pins[output_pin])

    def base_value(self, net):
        value = constant(net)
        if value is not None:
            return value
        return self.values.get(net, np.zeros(netlist_module.WORDS, dtype=np.uint64))

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = compile_expression(cell.outputs[pin])
        return self.functions[key]

    def pin_net(self, instance_name, pin):
        if (instance_name, pin) in self.rewires:
            return self.rewires[(instance_name, pin)]
        return self.base.instances[instance_name].pins.get(pin)

    # Cost and leaves of building a revised net in the base
    def plan(self, net, gates, leaves):
        if constant(net) is not None:
            return
        value = self.revised_sim.net(net)
        if signature(value) in self.by_signature:
            leaves.add(self.by_signature[signature(value)])
            return
        if signature(~value) in self.by_signature:
            gates.add(('inverter', net))
            leaves.add(self.by_signature[signature(~value)])
            return
        if net in self.built:
            leaves.add(self.built[net])
            return
        instance_name, pin = self.revised.driver[net]
        instance = self.revised.instances[instance_name]
        if instance.cell.sequential or instance.cell.buses:
            raise KeyError(f'{net} comes from {instance_name}, which the base lacks')
        if instance.cell.outputs[pin] in instance.cell.inputs:
            self.plan(instance.pins[instance.cell.outputs[pin]], gates, leaves)
            return
        if ('gate', net) in gates:
            return
        gates.add(('gate', net))
        for input_pin in instance.cell.inputs:
            if input_pin in instance.pins:
                self.plan(instance.pins[input_pin], gates, leaves)

    def rank_of(self, net):
        if net in self.new_nets:
            return self.new_nets[net]
        return self.net_rank.get(net, -1)

    # Build a revised net in the base and return the base net that carries it
    def build(self, net):
        if constant(net) is not None:
            return net
        value = self.revised_sim.net(net)
        key = signature(value)
        if key in self.by_signature:
            return self.by_signature[key]
        if net in self.built:
            return self.built[net]
        if signature(~value) in self.by_signature:
            source = self.by_signature[signature(~value)]
            output = self.add_cell('sky130_fd_sc_hd__inv_1', {'A': source}, 'Y', value)
            self.built[net] = output
            return output
        instance_name, pin = self.revised.driver[net]
        instance = self.revised.instances[instance_name]
        if instance.cell.outputs[pin] in instance.cell.inputs:
            return self.build(instance.pins[instance.cell.outputs[pin]])
        inputs = {}
        for input_pin in instance.cell.inputs:
            if input_pin in instance.pins:
                inputs[input_pin] = self.build(instance.pins[input_pin])
        output = self.add_cell(instance.cell.name, inputs, pin, value, origin=instance_name)
        self.built[net] = output
        return output

    def add_cell(self, master, inputs, output_pin, value, origin=None):
        # A clock buffer carries data here, so it becomes a plain buffer
        master = master.replace('__clkbuf_', '__buf_').replace('__clkinv_', '__inv_')
        index = len(self.new_cells)
        output = f'eco_net_{index}'
        connections = dict(inputs)
        connections[output_pin] = output
        self.new_cells.append({'name': f'eco_cell_{index}', 'master': master, 'pins': connections,
                               'output': output_pin, 'origin': origin})
        rank = max([self.rank_of(n) for n in inputs.values() if constant(n) is None] + [-1]) + 0.5
        self.new_nets[output] = rank
        self.values[output] = value
        self.by_signature.setdefault(signature(value), output)
        return output

    # Fan-out of a changed pin, re-evaluated as events
    def propagate(self, instance_name, pin, value, commit=False):
        changed = {}
        touched_endpoints = {instance_name} if instance_name else set()
        overlay = {(instance_name, pin): value}
        if instance_name == '':
            return changed, touched_endpoints, overlay
        queue = [(self.order.get(instance_name, 0), instance_name)]
        seen = set()
        import heapq
        heapq.heapify(queue)
        while queue:
            _, name = heapq.heappop(queue)
            if name in seen:
                continue
            seen.add(name)
            instance = self.base.instances[name]
            cell = instance.cell
            if cell.sequential or cell.buses or not cell.outputs:
                touched_endpoints.add(name)
                continue
            pins = {}
            for input_pin in cell.inputs:
                if (name, input_pin) in overlay:
                    pins[input_pin] = overlay[(name, input_pin)]
                    continue
                net = self.pin_net(name, input_pin)
                if net is None:
                    pins[input_pin] = np.zeros(netlist_module.WORDS, dtype=np.uint64)
                else:
                    pins[input_pin] = changed.get(net, self.base_value(net))
            for output_pin in cell.outputs:
                net = instance.pins.get(output_pin)
                if net is None:
                    continue
                result = self.function(cell, output_pin)(pins)
                if not isinstance(result, np.ndarray):
                    result = np.full(netlist_module.WORDS, result, dtype=np.uint64)
                if np.array_equal(result, self.base_value(net)):
                    continue
                changed[net] = result
                for load, load_pin in self.loads.get(net, []):
                    if (load, load_pin) in self.rewires:
                        continue
                    if load == '':
                        touched_endpoints.add(('port', load_pin))
                        continue
                    heapq.heappush(queue, (self.order.get(load, 1 << 30), load))
        return changed, touched_endpoints, overlay


    # The same as propagate, for several pins changed at once
    def propagate_many(self, overlay):
        import heapq
        changed = {}
        touched_endpoints = {name for name, pin in overlay}
        queue = [(self.order.get(name, 0), name) for name, pin in overlay]
        heapq.heapify(queue)
        seen = set()
        while queue:
            _, name = heapq.heappop(queue)
            if name in seen:
                continue
            seen.add(name)
            instance = self.base.instances[name]
            cell = instance.cell
            if cell.sequential or cell.buses or not cell.outputs:
                touched_endpoints.add(name)
                continue
            pins = {}
            for input_pin in cell.inputs:
                if (name, input_pin) in overlay:
                    pins[input_pin] = overlay[(name, input_pin)]
                    continue
                net = self.pin_net(name, input_pin)
                if net is None:
                    pins[input_pin] = np.zeros(netlist_module.WORDS, dtype=np.uint64)
                else:
                    pins[input_pin] = changed.get(net, self.base_value(net))
            for output_pin in cell.outputs:
                net = instance.pins.get(output_pin)
                if net is None:
                    continue
                result = self.function(cell, output_pin)(pins)
                if not isinstance(result, np.ndarray):
                    result = np.full(netlist_module.WORDS, result, dtype=np.uint64)
                if np.array_equal(result, self.base_value(net)):
                    continue
                changed[net] = result
                for load, load_pin in self.loads.get(net, []):
                    if (load, load_pin) in self.rewires or (load, load_pin) in overlay:
                        continue
                    if load == '':
                        touched_endpoints.add(('port', load_pin))
                        continue
                    heapq.heappush(queue, (self.order.get(load, 1 << 30), load))
        return changed, touched_endpoints


def endpoint_value(patch, key, changed, overlay):
    kind, name = key
    base = patch.base
    if kind == 'port':
        return changed.get(name, patch.base_value(name))
    if kind == 'macro':
        instance_name, pin = name.rsplit('/', 1)
        if (instance_name, pin) in overlay:
            return overlay[(instance_name, pin)]
        net = patch.pin_net(instance_name, pin)
        return changed.get(net, patch.base_value(net))
    instance = base.instances[name]
    cell = instance.cell
    pins = {}
    for pin in cell.inputs:
        if (name, pin) in overlay:
            pins[pin] = overlay[(name, pin)]
        else:
            net = patch.pin_net(name, pin)
            pins[pin] = np.zeros(netlist_module.WORDS, dtype=np.uint64) if net is None else changed.get(net, patch.base_value(net))
    if kind == 'enable':
        value = np.zeros(netlist_module.WORDS, dtype=np.uint64)
        for pin in cell.gate_enable:
            value = value | pins[pin]
        return value
    text = {'next': cell.next_state, 'clear': cell.clear, 'preset': cell.preset}[kind]
    return compile_expression(text)(pins)


def keys_of(patch, touched):
    keys = []
    for item in touched:
        if isinstance(item, tuple):
            keys.append(item)
            continue
        cell = patch.base.instances[item].cell
        if cell.next_state is not None:
            keys.append(('next', item))
            if cell.clear:
                keys.append(('clear', item))
            if cell.preset:
                keys.append(('preset', item))
        elif cell.gate_enable is not None:
            keys.append(('enable', item))
        elif cell.buses:
            for pin in patch.base.instances[item].pins:
                keys.append(('macro', f'{item}/{pin}'))
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--revised', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--tcl', help='the patch as Tcl lists for the layout stage')
    parser.add_argument('--rounds', type=int, default=400)
    arguments = parser.parse_args()

    log = sys.stdout
    library = read_liberty(arguments.liberty)
    base = read_verilog(arguments.base, library)
    revised = read_verilog(arguments.revised, library)

    # A patch that fails on fresh values was fitted to too few patterns, so
    # the search starts again with those added.
    # A patch that fails on fresh values was fitted to too few patterns. The
    # endpoints that failed are then mended by copying their cones, whose
    # gates reuse only base nets equal on every pattern, and the search
    # starts again with the fresh patterns added.
    salts = ['', 'search:']
    copied = set()
    for attempt in range(6):
        netlist_module.use_salts(salts)
        print(f'search with {netlist_module.WORDS * 64} patterns', file=log)
        result = search(library, base, revised, arguments.rounds, log, copied)
        if result is None:
            return 1
        checks = [f'check{attempt}.{block}:' for block in range(4)]
        netlist_module.use_salts(checks)
        failures = verify(library, base, revised, result['patch'], result['removed'])
        print(f'check with {netlist_module.WORDS * 64} fresh patterns: {len(failures)} endpoints differ', file=log)
        for key in failures[:20]:
            print(f'  differs: {key}', file=log)
        if not failures:
            break
        salts.extend(checks)
        copied.update(tuple(key.split('/', 1)) for key in failures)
    patch = result.pop('patch')
    result['verified'] = not failures
    json.dump(result, open(arguments.out, 'w'), indent=1)
    if arguments.tcl:
        write_tcl(arguments.tcl, result)
    masters = Counter(c['master'] for c in patch.new_cells)
    print(f'patch: {len(patch.new_cells)} gates, {len(patch.new_flops)} registers, '
          f'{len(patch.rewires)} pins rewired, {len(result["removed"])} gates removed; {dict(masters)}', file=log)
    return 0 if not failures else 1


# Revision B changes the arbiter alone, and the base's synthesis folded its
# grants into the engines, queues and map ports. A changed register then
# differs only while the override is asserted, and most are mended by moving
# pins of a base net X onto X & !override or X | override, when revision B
# holds that function too. These pins are tried first, a whole net or a pin at
# a time, and the general search takes what is left.
def targeted(patch, changed, mismatch, target, current, base_ends, ignored, copied, log):
    import heapq
    base, revised, revised_sim = patch.base, patch.revised, patch.revised_sim

    # override, from the input of the new status register
    names = [name for name in revised.instances if name.startswith(OVERRIDE_REGISTER)]
    if len(names) != 1:
        print('targeted: no status register of the override', file=log)
        return
    flop = revised.instances[names[0]]
    data = revised_sim.net(flop.pins['D'])
    state = revised_sim.net(flop.pins['Q'])
    cone = []
    seen = set()
    stack = [(flop.pins['D'], 0)]
    while stack:
        net, depth = stack.pop()
        if net in seen or constant(net) is not None or depth > 4:
            continue
        seen.add(net)
        cone.append(net)
        driver = revised.driver.get(net)
        if driver is None or driver[0] == '':
            continue
        instance = revised.instances[driver[0]]
        if instance.cell.sequential or instance.cell.buses:
            continue
        for pin in instance.cell.inputs:
            if pin in instance.pins:
                stack.append((instance.pins[pin], depth + 1))
    override = None
    for net in cone:
        value = revised_sim.net(net)
        for inverted, shown in ((False, value), (True, ~value)):
            if net != flop.pins['D'] and popcount(shown) and np.array_equal(shown & ~state, data & ~state) \
                    and not popcount(shown & ~data):
                override = (net, inverted, shown)
                break
        if override:
            break
    if override is None:
        print('targeted: no override net in the status register input', file=log)
        return
    net, inverted, ov = override
    override_net = patch.build(net)
    if inverted:
        override_net = patch.add_cell('sky130_fd_sc_hd__inv_1', {'A': override_net}, 'Y', ov)
    print(f'targeted: override is {"!" if inverted else ""}{net} of revision B, {override_net} in the base, '
          f'{popcount(ov)} patterns, {len(patch.new_cells)} gates', file=log)

    # base cells that feed the override may not take it
    output_of = {cell['pins'][cell['output']]: cell for cell in patch.new_cells}
    forbidden = set()
    stack = [override_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or constant(net) is not None:
            continue
        seen.add(net)
        if net in output_of:
            cell = output_of[net]
            stack.extend(n for p, n in cell['pins'].items() if p != cell['output'])
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] == '':
            continue
        instance = base.instances[driver[0]]
        forbidden.add(driver[0])
        if instance.cell.sequential or instance.cell.buses:
            continue
        stack.extend(instance.pins[p] for p in instance.cell.inputs if p in instance.pins)

    # pins in the fan-in of mismatching endpoints, by net
    region = {}
    seen = set()
    stack = []
    for key in sorted(changed):
        if mismatch.get(key, 0) == 0:
            continue
        for instance_name, pin, net in endpoint_pins(base, key):
            stack.append((instance_name, pin))
    while stack:
        item = stack.pop()
        if item in seen:
            continue
        seen.add(item)
        net = patch.pin_net(*item) if item[0] else item[1]
        if net is None or constant(net) is not None:
            continue
        if item[0] and item[0] not in forbidden:
            region.setdefault(net, []).append(item)
        driver = base.driver.get(net)
        if driver is None or driver[0] == '':
            continue
        instance = base.instances[driver[0]]
        if instance.cell.sequential or instance.cell.buses:
            continue
        for pin in instance.cell.inputs:
            stack.append((driver[0], pin))

    revised_keys = {hash(signature(value)) for value in revised_sim.values.values()}

    def moved(value, operation):
        return value & ~ov if operation == 'and' else value | ov

    # candidates: the pins of a net together, each pin alone, and the pins of
    # every net of equal value
    candidates = []
    groups = {}
    for net, pins in region.items():
        if net in patch.scan_nets:
            continue
        value = patch.base_value(net)
        for operation in ('and', 'or'):
            new_value = moved(value, operation)
            if np.array_equal(new_value, value) or (hash(signature(new_value)) not in revised_keys
                                                     and hash(signature(~new_value)) not in revised_keys):
                continue
            candidates.append((operation, tuple(sorted(pins))))
            if len(pins) > 1:
                candidates.extend((operation, (pin,)) for pin in pins)
            groups.setdefault((signature(value), operation), []).extend(pins)
    for (key, operation), pins in groups.items():
        if len(pins) > len(region.get(patch.pin_net(*pins[0]), [])):
            candidates.append((operation, tuple(sorted(set(pins)))))
    candidates = list(dict.fromkeys(candidates))
    print(f'targeted: {len(region)} nets in the fan-in, {len(candidates)} candidates', file=log)

    def evaluate(operation, pins):
        pins = [pin for pin in pins if pin not in patch.rewires]
        if not pins:
            return 0, None
        nets = {patch.pin_net(*pin) for pin in pins}
        values = [patch.base_value(net) for net in nets]
        if any(not np.array_equal(values[0], value) for value in values[1:]):
            return 0, None
        new_value = moved(values[0], operation)
        overlay = {pin: new_value for pin in pins}
        changed_nets, touched = patch.propagate_many(overlay)
        gain = 0
        for key in keys_of(patch, touched):
            if ignored(key) or key in copied:
                continue
            after = endpoint_value(patch, key, changed_nets, overlay)
            if key in mismatch:
                after_bits = popcount(after ^ target[key])
                if after_bits > mismatch[key]:
                    return 0, None
                gain += mismatch[key] - after_bits
            elif key in base_ends and not np.array_equal(after, base_ends[key]):
                return 0, None
        return gain, (pins, values[0], new_value, changed_nets, touched)

    # A candidate is taken when its fresh gain still tops every other's last
    # one, so that few are evaluated again after each move.
    heap = []
    for index, (operation, pins) in enumerate(candidates):
        gain, _ = evaluate(operation, pins)
        if gain > 0:
            heap.append((-gain, -len(pins), index))
    heapq.heapify(heap)
    made = {}
    applied = 0
    while heap:
        _, _, index = heapq.heappop(heap)
        operation, pins = candidates[index]
        gain, result = evaluate(operation, pins)
        if gain <= 0:
            continue
        if heap and gain < -heap[0][0]:
            heapq.heappush(heap, (-gain, -len(pins), index))
            continue
        pins, value, new_value, changed_nets, touched = result
        # The earliest of the nets is the gate's input, since a pin of a
        # buffer that drives a later copy would close a loop.
        source = min({patch.pin_net(*pin) for pin in pins}, key=lambda net: (patch.rank_of(net), net))
        key = (source, operation)
        if key not in made:
            if operation == 'and':
                made[key] = patch.add_cell('sky130_fd_sc_hd__and2b_1', {'A_N': override_net, 'B': source}, 'X',
                                           new_value)
            else:
                made[key] = patch.add_cell('sky130_fd_sc_hd__or2_1', {'A': source, 'B': override_net}, 'X',
                                           new_value)
        new_net = made[key]
        for instance_name, pin in pins:
            net_before = patch.pin_net(instance_name, pin)
            patch.rewires[(instance_name, pin)] = new_net
            patch.loads[net_before] = [l for l in patch.loads.get(net_before, []) if l != (instance_name, pin)]
            patch.loads.setdefault(new_net, []).append((instance_name, pin))
        for net, changed_value in changed_nets.items():
            patch.values[net] = changed_value
        for endpoint in keys_of(patch, touched):
            if endpoint in mismatch:
                current[endpoint] = endpoint_value(patch, endpoint, {}, {})
                mismatch[endpoint] = popcount(current[endpoint] ^ target[endpoint])
        applied += 1
        print(f'targeted {applied}: {len(pins)} pins of {source} onto {new_net} '
              f'({operation}), {gain} patterns mended, {sum(mismatch.values())} left', file=log)
    prune_literals(patch, made, override_net, ov, log)
    reorder(patch)
    patch.index_nets()
    print(f'targeted: {len(patch.new_cells)} gates, {len(patch.rewires)} pins rewired, '
          f'{sum(1 for k in mismatch if mismatch[k])} endpoints left', file=log)


# The override is an AND of terms, and the gated nets often carry one of them
# (X | override, where a term is !X, equals X | the other terms). The level-3
# request is such a term and arrives last, so a gate that takes the terms
# without it keeps the request's path one gate long. Terms are found by
# flattening the override's gates, each gate's truth table read from its
# Liberty function; a term is dropped from a gated net only where the gated
# value stays the same in every simulated pattern, and the equivalence check
# of the result is the proof.
ANDS = {
    # (positive literals, negative literals): master and its pins in order
    (2, 0): ('and2_1', ['A', 'B'], []), (1, 1): ('and2b_1', ['B'], ['A_N']), (0, 2): ('nor2_1', [], ['A', 'B']),
    (3, 0): ('and3_1', ['A', 'B', 'C'], []), (2, 1): ('and3b_1', ['B', 'C'], ['A_N']),
    (1, 2): ('nor3b_1', ['C_N'], ['A', 'B']), (0, 3): ('nor3_1', [], ['A', 'B', 'C']),
    (4, 0): ('and4_1', ['A', 'B', 'C', 'D'], []), (3, 1): ('and4b_1', ['B', 'C', 'D'], ['A_N']),
    (2, 2): ('and4bb_1', ['C', 'D'], ['A_N', 'B_N']), (1, 3): ('nor4b_1', ['D_N'], ['A', 'B', 'C']),
    (0, 4): ('nor4_1', [], ['A', 'B', 'C', 'D']),
}


def cube_of(function, inputs, polarity):
    """Inputs and values whose AND gives the output (polarity 1) or its
    inverse (polarity 0), or None where the output is no such AND."""
    count = len(inputs)
    if count == 0 or count > 5:
        return None
    pins = {}
    for index, pin in enumerate(inputs):
        word = 0
        for row in range(1 << count):
            if row >> index & 1:
                word |= 1 << row
        pins[pin] = np.array([word], dtype=np.uint64)
    table = int(np.asarray(function(pins)).reshape(-1)[0]) & ((1 << (1 << count)) - 1)
    if not polarity:
        table = ~table & ((1 << (1 << count)) - 1)
    rows = [row for row in range(1 << count) if table >> row & 1]
    if not rows:
        return None
    fixed = {}
    for index, pin in enumerate(inputs):
        values = {row >> index & 1 for row in rows}
        if len(values) == 1:
            fixed[pin] = values.pop()
    if len(rows) != 1 << (count - len(fixed)):
        return None
    return fixed


def override_terms(patch, net, polarity, depth, output_of):
    """Literals (net, value) whose AND equals net == polarity."""
    if depth == 0 or constant(net) is not None:
        return [(net, polarity)]
    if net in output_of:
        cell = output_of[net]
        master = patch.library[cell['master']]
        output_pin = cell['output']
        inputs = [pin for pin in master.inputs if pin in cell['pins']]
        nets = {pin: cell['pins'][pin] for pin in inputs}
    else:
        driver = patch.base.driver.get(net)
        if driver is None or driver[0] == '':
            return [(net, polarity)]
        instance = patch.base.instances[driver[0]]
        master = instance.cell
        if master.sequential or master.buses:
            return [(net, polarity)]
        output_pin = driver[1]
        inputs = [pin for pin in master.inputs if patch.pin_net(driver[0], pin) is not None]
        nets = {pin: patch.pin_net(driver[0], pin) for pin in inputs}
    if len(inputs) != len(master.inputs):
        return [(net, polarity)]
    fixed = cube_of(patch.function(master, output_pin), inputs, polarity)
    if fixed is None:
        return [(net, polarity)]
    terms = []
    for pin in inputs:
        if pin in fixed:
            terms.extend(override_terms(patch, nets[pin], fixed[pin], depth - 1, output_of))
    return terms


def prune_literals(patch, made, override_net, ov, log):
    output_of = {cell['pins'][cell['output']]: cell for cell in patch.new_cells}
    terms = list(dict.fromkeys(override_terms(patch, override_net, 1, 6, output_of)))

    def term_value(term):
        net, value = term
        bits = patch.base_value(net)
        return bits if value else ~bits

    def and_of(chosen):
        result = np.full(netlist_module.WORDS, netlist_module.ONES, dtype=np.uint64)
        for term in chosen:
            result = result & term_value(term)
        return result

    if not np.array_equal(and_of(terms), ov):
        print(f"targeted: the override's {len(terms)} terms do not give it; no term is dropped", file=log)
        return
    print(f'targeted: override = AND of {len(terms)} terms: '
          + ', '.join(("" if value else "!") + net for net, value in terms), file=log)
    def existing(value):
        if signature(value) in patch.by_signature:
            return patch.by_signature[signature(value)]
        if signature(~value) in patch.by_signature:
            return patch.add_cell('sky130_fd_sc_hd__inv_1', {'A': patch.by_signature[signature(~value)]}, 'Y', value)
        return None

    # AND of terms as a net: an existing net of that value, or the latest
    # term (by topological rank) into a two-input gate on its fastest pin, a
    # NOR where the term is inverted, behind a wide AND of the others
    def build_and(chosen):
        value = and_of(chosen)
        net = existing(value)
        if net is not None:
            return net
        chosen = sorted(chosen, key=lambda t: (patch.rank_of(t[0]), t[0]))
        (late, polarity), rest = chosen[-1], chosen[:-1]
        rest_value = and_of(rest)
        if polarity:
            return patch.add_cell('sky130_fd_sc_hd__and2_1', {'A': build_wide(rest), 'B': late}, 'X', value)
        inverse = existing(~rest_value)
        if inverse is None:
            inverse = patch.add_cell('sky130_fd_sc_hd__inv_1', {'A': build_wide(rest)}, 'Y', ~rest_value)
        return patch.add_cell('sky130_fd_sc_hd__nor2_1', {'A': late, 'B': inverse}, 'Y', value)

    # AND of terms as one gate of up to four inputs, or a tree of them
    def build_wide(chosen):
        value = and_of(chosen)
        net = existing(value)
        if net is not None:
            return net
        chosen = sorted(chosen, key=lambda t: (patch.rank_of(t[0]), t[0]))
        if len(chosen) > 4:
            chosen = [(build_wide(chosen[:-3]), 1)] + chosen[-3:]
        positive = [net for net, v in chosen if v]
        negative = [net for net, v in chosen if not v]
        master, positive_pins, negative_pins = ANDS[(len(positive), len(negative))]
        inputs = dict(zip(positive_pins, positive))
        inputs.update(zip(negative_pins, negative))
        output = 'Y' if master.startswith('nor') else 'X'
        return patch.add_cell('sky130_fd_sc_hd__' + master, inputs, output, value)

    built = {}
    for (source, operation), new_net in sorted(made.items()):
        cell = next(c for c in patch.new_cells if c['pins'][c['output']] == new_net)
        value = patch.base_value(source)
        wanted = value & ~ov if operation == 'and' else value | ov
        kept = list(terms)
        # latest terms first, by topological rank
        for term in sorted(terms, key=lambda t: (-patch.rank_of(t[0]), t[0])):
            trial = [t for t in kept if t != term]
            if not trial:
                continue
            gate = and_of(trial)
            result = value & ~gate if operation == 'and' else value | gate
            if np.array_equal(result, wanted):
                kept = trial
        if len(kept) == len(terms):
            continue
        key = tuple(sorted(kept))
        if key not in built:
            built[key] = build_and(kept)
        gate_net = built[key]
        for pin, net in list(cell['pins'].items()):
            if net == override_net:
                cell['pins'][pin] = gate_net
        dropped = [t for t in terms if t not in kept]
        print(f'targeted: {new_net} ({operation} of {source}) takes {len(kept)} of the override terms, '
              f'without ' + ', '.join(("" if v else "!") + n for n, v in dropped), file=log)


# Topological order of the patched gates. Pins moved onto the override's gates
# break the base's order, which the general search takes for a loop check.
def reorder(patch):
    base = patch.base
    cells = {cell['name']: cell for cell in patch.new_cells}
    driver_of = {}
    for name in patch.order:
        instance = base.instances[name]
        for pin in instance.cell.outputs:
            if instance.pins.get(pin):
                driver_of[instance.pins[pin]] = name
    for cell in patch.new_cells:
        driver_of[cell['pins'][cell['output']]] = cell['name']

    def inputs(node):
        if node in cells:
            return [net for pin, net in cells[node]['pins'].items() if pin != cells[node]['output']]
        return [patch.pin_net(node, pin) for pin in base.instances[node].cell.inputs]

    nodes = list(patch.order) + list(cells)
    users = {}
    pending = {}
    for node in nodes:
        sources = {driver_of[net] for net in inputs(node) if net in driver_of}
        pending[node] = len(sources)
        for source in sorted(sources):
            users.setdefault(source, []).append(node)
    ready = [node for node in nodes if pending[node] == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for user in users.get(node, []):
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if len(order) != len(nodes):
        raise SystemExit(f'patch makes a loop through {len(nodes) - len(order)} gates')
    index = {node: position for position, node in enumerate(order)}
    patch.order = {node: index[node] for node in patch.order}
    for cell in patch.new_cells:
        patch.new_nets[cell['pins'][cell['output']]] = index[cell['name']]
    for net, (instance, pin) in base.driver.items():
        patch.net_rank[net] = patch.order.get(instance, -1)


def search(library, base, revised, rounds, log, copied):
    base_sim = Simulation(base, HELD)
    revised_sim = Simulation(revised, HELD)
    base_ends = endpoints(base_sim)
    revised_ends = endpoints(revised_sim)
    print(f'base: {len(base.instances)} cells, {len(base_ends)} endpoints; '
          f'revised: {len(revised.instances)} cells, {len(revised_ends)} endpoints', file=log)

    def ignored(key):
        return key[0] == 'port' and key[1].startswith('scan_out')

    changed = {k for k in revised_ends if k in base_ends and not ignored(k)
               and not np.array_equal(revised_ends[k], base_ends[k])}
    added = sorted(k for k in revised_ends if k not in base_ends)
    dropped = sorted(k for k in base_ends if k not in revised_ends and not ignored(k))
    print(f'changed endpoints: {len(changed)}, new: {len(added)}, gone: {len(dropped)}', file=log)
    if dropped:
        print('endpoints of the base that the revision lacks:', dropped[:10], file=log)
        return None

    patch = Patch(base, revised, base_sim, revised_sim, log)
    patch.library = library

    # New registers take their revised names, and their outputs keep their
    # random values, so that logic reading them matches in both netlists.
    new_registers = sorted({name for kind, name in added if kind in ('next', 'clear', 'preset')})
    for name in new_registers:
        instance = revised.instances[name]
        output_pins = {}
        for pin, revised_net in instance.pins.items():
            if pin not in instance.cell.outputs:
                continue
            # Net names of the two netlists mean different things, so the new
            # output gets a name of its own.
            net = f'eco_register_{len(patch.new_flops)}_{pin.lower()}'
            output_pins[pin] = net
            patch.values[net] = revised_sim.values[revised_net]
            patch.net_rank[net] = -1
            patch.by_signature[signature(revised_sim.values[revised_net])] = net
        patch.new_flops.append({'name': name, 'master': instance.cell.name, 'outputs': output_pins,
                                'inputs': {}})

    # Mismatch of each endpoint, in patterns
    target = {k: revised_ends[k] for k in changed}
    current = {k: base_ends[k] for k in changed}
    mismatch = {k: popcount(target[k] ^ current[k]) for k in changed if k not in copied}
    difference = np.zeros(netlist_module.WORDS, dtype=np.uint64)
    for k in mismatch:
        difference |= target[k] ^ current[k]
    keep = ~difference
    print(f'mismatching patterns: {sum(mismatch.values())}, differing in {popcount(difference)} '
          f'of {netlist_module.WORDS * 64} patterns', file=log)

    targeted(patch, changed, mismatch, target, current, base_ends, ignored, copied, log)
    difference = np.zeros(netlist_module.WORDS, dtype=np.uint64)
    for k in mismatch:
        if mismatch[k]:
            difference |= target[k] ^ current[k]
    keep = ~difference

    # Revised nets that the base lacks, in the fan-in of changed endpoints
    wanted = set()
    stack = []
    for key in sorted(changed):
        for instance_name, pin, net in endpoint_pins(revised, key):
            if net is not None:
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in wanted or constant(net) is not None:
            continue
        value = revised_sim.net(net)
        if signature(value) in patch.by_signature:
            continue
        wanted.add(net)
        driver = revised.driver.get(net)
        if driver is None or driver[0] == '':
            continue
        instance = revised.instances[driver[0]]
        if instance.cell.sequential or instance.cell.buses:
            continue
        for pin in instance.cell.inputs:
            if pin in instance.pins:
                stack.append(instance.pins[pin])
    candidates = {}
    for net in sorted(wanted):
        value = revised_sim.net(net)
        for polarity, shown in ((net, value), ):
            candidates.setdefault(signature(shown & keep), []).append(polarity)
    print(f'revised nets missing in the base: {len(wanted)}', file=log)

    # Base pins in the fan-in of changed endpoints
    def fan_in_pins():
        pins = []
        seen = set()
        stack = []
        for key in sorted(changed):
            if mismatch.get(key, 0) == 0:
                continue
            for instance_name, pin, net in endpoint_pins(base, key):
                stack.append((instance_name, pin))
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            pins.append(item)
            net = patch.pin_net(*item) if item[0] else item[1]
            if net is None or constant(net) is not None:
                continue
            driver = base.driver.get(net)
            if driver is None or driver[0] == '':
                continue
            instance = base.instances[driver[0]]
            if instance.cell.sequential or instance.cell.buses:
                continue
            for pin in instance.cell.inputs:
                stack.append((driver[0], pin))
        return pins

    for round_number in range(rounds):
        remaining = sum(mismatch.values())
        if remaining == 0:
            break
        best = None
        for instance_name, pin in fan_in_pins():
            if instance_name == '':
                continue
            net = patch.pin_net(instance_name, pin)
            if net is None or constant(net) is not None:
                continue
            value = patch.base_value(net)
            for option in candidates.get(signature(value & keep), []):
                option_value = revised_sim.net(option)
                if np.array_equal(option_value, value):
                    continue
                gates, leaves = set(), set()
                try:
                    patch.plan(option, gates, leaves)
                except KeyError:
                    continue
                limit = patch.order.get(instance_name, 1 << 30)
                if any(patch.rank_of(leaf) >= limit for leaf in leaves):
                    continue
                changed_nets, touched, overlay = patch.propagate(instance_name, pin, option_value)
                gain = 0
                worse = False
                for key in keys_of(patch, touched):
                    if ignored(key) or key in copied:
                        continue
                    after = endpoint_value(patch, key, changed_nets, overlay)
                    if key in mismatch:
                        before_bits = mismatch[key]
                        after_bits = popcount(after ^ target[key])
                        if after_bits > before_bits:
                            worse = True
                            break
                        gain += before_bits - after_bits
                    elif key in base_ends and not np.array_equal(after, base_ends[key]):
                        worse = True
                        break
                if worse or gain == 0:
                    continue
                score = (gain, -len(gates))
                if best is None or score > best[0]:
                    best = (score, instance_name, pin, option, changed_nets, touched, overlay)
        if best is None:
            break
        (gain, cost), instance_name, pin, option, changed_nets, touched, overlay = best
        new_net = patch.build(option)
        patch.rewires[(instance_name, pin)] = new_net
        net_before = base.instances[instance_name].pins.get(pin)
        patch.loads[net_before] = [l for l in patch.loads.get(net_before, []) if l != (instance_name, pin)]
        patch.loads.setdefault(new_net, []).append((instance_name, pin))
        for net, value in changed_nets.items():
            patch.values[net] = value
        for key in keys_of(patch, touched):
            if key in mismatch:
                current[key] = endpoint_value(patch, key, {}, {})
                mismatch[key] = popcount(current[key] ^ target[key])
        patch.index_nets()
        print(f'round {round_number}: {instance_name}/{pin} onto {new_net} ({option}), {gain} patterns mended, '
              f'{-cost} gates, {sum(mismatch.values())} left', file=log)

    # Cone copies for what is left, and the inputs of new registers
    for key in sorted(k for k in changed if mismatch.get(k, 1) > 0):
        for instance_name, pin, net in endpoint_pins(revised, key):
            if instance_name == '':
                raise SystemExit(f'port {pin} needs a cone copy, which this script does not do')
            base_net = patch.build(net) if net is not None else None
            if base_net != patch.pin_net(instance_name, pin):
                patch.rewires[(instance_name, pin)] = base_net
        print(f'cone copy for {key}', file=log)
    for flop in patch.new_flops:
        instance = revised.instances[flop['name']]
        for pin in instance.cell.inputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            if pin in instance.cell.clock_pins:
                flop['inputs'][pin] = {'clock': net}
            else:
                flop['inputs'][pin] = patch.build(net)

    # Gates whose loads have all moved away
    load_count = {net: len(loads) for net, loads in base.loads.items()}
    for instance_name, pin in patch.rewires:
        net = base.instances[instance_name].pins.get(pin)
        load_count[net] -= 1
    for (instance_name, pin), net in patch.rewires.items():
        load_count[net] = load_count.get(net, 0) + 1
    for cell in patch.new_cells:
        for pin, net in cell['pins'].items():
            if pin != cell['output']:
                load_count[net] = load_count.get(net, 0) + 1
    for flop in patch.new_flops:
        for pin, net in flop['inputs'].items():
            if not isinstance(net, dict):
                load_count[net] = load_count.get(net, 0) + 1
    removed = []
    stack = [base.instances[i].pins.get(p) for i, p in patch.rewires]
    while stack:
        net = stack.pop()
        if net is None or load_count.get(net, 0) > 0 or net in base.outputs:
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] == '' or driver[0] in removed:
            continue
        instance = base.instances[driver[0]]
        if instance.cell.sequential or instance.cell.buses:
            continue
        if any(load_count.get(instance.pins.get(p), 0) > 0 for p in instance.cell.outputs if instance.pins.get(p)):
            continue
        removed.append(driver[0])

        # A removed gate whose pin was moved frees the new net, since the
        # base net lost that load when the pin moved.
        for pin in instance.cell.inputs:
            input_net = patch.pin_net(driver[0], pin)
            if input_net is not None and constant(input_net) is None:
                load_count[input_net] -= 1
                stack.append(input_net)

    return {
        'patch': patch,
        'changed_endpoints': sorted('/'.join(k) for k in changed),
        'new_endpoints': ['/'.join(k) for k in added],
        'cells': patch.new_cells,
        'flops': patch.new_flops,
        'rewires': [{'instance': i, 'pin': p, 'net': n,
                     'was': base.instances[i].pins.get(p)} for (i, p), n in sorted(patch.rewires.items())
                    if i not in removed],
        'removed': removed,
    }


def verify(library, base, revised, patch, removed):
    patched = copy.copy(base)
    patched.instances = dict(base.instances)
    for name in removed:
        del patched.instances[name]
    for (instance_name, pin), net in patch.rewires.items():
        if instance_name in removed:
            continue
        instance = copy.copy(patched.instances[instance_name])
        instance.pins = dict(instance.pins)
        instance.pins[pin] = net
        patched.instances[instance_name] = instance
    for cell in patch.new_cells + [dict(flop, pins={**flop['outputs'], **{p: (n['clock'] if isinstance(n, dict) else n)
                                                                          for p, n in flop['inputs'].items()}})
                                   for flop in patch.new_flops]:
        instance = netlist_module.Instance(library[cell['master']], cell['name'])
        instance.pins = dict(cell['pins'])
        patched.instances[instance.name] = instance
    patched.driver = {}
    patched.loads = {}
    for instance in patched.instances.values():
        for pin, net in instance.pins.items():
            if pin.split('[')[0] in instance.cell.outputs:
                patched.driver[net] = (instance.name, pin)
            else:
                patched.loads.setdefault(net, []).append((instance.name, pin))
    for port in patched.inputs:
        patched.driver[port] = ('', port)
    patched_ends = endpoints(Simulation(patched, HELD))
    revised_ends = endpoints(Simulation(revised, HELD))
    return sorted('/'.join(k) for k in revised_ends
                  if not (k[0] == 'port' and k[1].startswith('scan_out'))
                  and (k not in patched_ends or not np.array_equal(patched_ends[k], revised_ends[k])))


def word(text):
    return '{' + text + '}'


def write_tcl(path, result):
    with open(path, 'w') as out:
        out.write('# Logic patch, written by eco/find_patch.py\n\n')
        out.write('set eco_cells {\n')
        for cell in result['cells']:
            pins = ' '.join(f'{pin} {word(net)}' for pin, net in cell['pins'].items())
            out.write(f'  {{{word(cell["name"])} {cell["master"]} {{{pins}}}}}\n')
        out.write('}\n\nset eco_registers {\n')
        for flop in result['flops']:
            pins = []
            clock = ''
            for pin, net in list(flop['inputs'].items()) + list(flop['outputs'].items()):
                if isinstance(net, dict):
                    clock = f'{pin} {word(net["clock"])}'
                else:
                    pins.append(f'{pin} {word(net)}')
            out.write(f'  {{{word(flop["name"])} {flop["master"]} {{{" ".join(pins)}}} {{{clock}}}}}\n')
        out.write('}\n\nset eco_rewires {\n')
        for rewire in result['rewires']:
            out.write(f'  {{{word(rewire["instance"])} {word(rewire["pin"])} {word(rewire["net"])}}}\n')
        out.write('}\n\nset eco_removed {\n')
        for name in result['removed']:
            out.write(f'  {word(name)}\n')
        out.write('}\n')


if __name__ == '__main__':
    sys.exit(main())
