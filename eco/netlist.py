"""Flat gate-level netlists of sky130_fd_sc_hd cells and their simulation
with random words, for finding the logic that a revision changes."""

import hashlib
import re

import numpy as np

ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.state_pins = {}
        self.clock_pins = set()
        self.gate_enable = None
        self.buses = {}

    @property
    def sequential(self):
        return self.next_state is not None or self.gate_enable is not None


def read_liberty(paths):
    cells = {}
    token = re.compile(r'\s*(cell|pin|bus|ff|latch|statetable|function|next_state|clear|preset|direction|'
                       r'clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin|clock|data_in|enable|'
                       r'bus_type|bit_from|bit_to|type)\s*(\(([^)]*)\)|:\s*"?([^";]*)"?\s*;)')
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        types = {}
        type_name = None
        skip_depth = None
        for line in open(path):
            match = token.match(line) if skip_depth is None else None
            if match:
                key = match.group(1)
                argument = (match.group(3) if match.group(3) is not None else match.group(4) or '').strip().strip('"')
                if key == 'type' and match.group(3) is not None:
                    type_name = argument
                    types[type_name] = [0, 0]
                elif key in ('bit_from', 'bit_to') and type_name and cell is None:
                    types[type_name][0 if key == 'bit_from' else 1] = int(argument)
                elif key == 'cell':
                    cell = Cell(argument)
                    cells[cell.name] = cell
                    cell_depth = depth
                elif key in ('pin', 'bus') and cell is not None:
                    pin = argument
                    pin_depth = depth
                    if key == 'bus':
                        cell.buses[pin] = None
                elif key == 'bus_type' and cell is not None and pin in cell.buses:
                    cell.buses[pin] = types.get(argument, [0, 0])
                elif key == 'direction' and pin is not None:
                    if argument == 'input':
                        cell.inputs.append(pin)
                    elif argument == 'output':
                        cell.outputs.setdefault(pin, None)
                elif key == 'function' and pin is not None:
                    cell.outputs[pin] = argument
                elif key == 'next_state':
                    cell.next_state = argument
                elif key == 'clear':
                    cell.clear = argument
                elif key == 'preset':
                    cell.preset = argument
                elif key == 'ff' and cell is not None:
                    names = [n.strip().strip('"') for n in argument.split(',')]
                    cell.state_pins = {names[0]: False, names[1]: True}
                elif key == 'clock_gate_enable_pin' and pin is not None:
                    cell.gate_enable = (cell.gate_enable or []) + [pin]
                elif key == 'clock_gate_test_pin' and pin is not None:
                    cell.gate_enable = (cell.gate_enable or []) + [pin]
            if re.match(r'\s*test_cell\s*\(', line):
                skip_depth = depth
            depth += line.count('{') - line.count('}')
            if skip_depth is not None:
                if depth <= skip_depth:
                    skip_depth = None
                continue
            if cell is not None and depth <= cell_depth:
                cell = None
            if pin is not None and depth <= pin_depth:
                pin = None
    for cell in cells.values():
        for pin, function in list(cell.outputs.items()):
            if function in cell.state_pins:
                cell.outputs[pin] = ('state', cell.state_pins[function])
        if cell.next_state is not None or cell.gate_enable is not None:
            cell.clock_pins = {pin for pin in cell.inputs if pin in ('CLK', 'CLK_N', 'GATE_N')} - set(cell.gate_enable or [])
    return cells


def compile_expression(text):
    if text in ('1', '0'):
        value = text
        return lambda pins: ONES if value == '1' else np.uint64(0)
    python = text.replace('!', ' ~').strip().replace('*', '&').replace('+', '|')
    python = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'pins["\1"]', python)
    code = compile(python, text, 'eval')
    return lambda pins: eval(code, {}, {'pins': pins})


# Verilog

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}
        # register names without synthesis's type suffix, to the names in the file
        self.real_name = {}

    def real(self, name):
        return self.real_name.get(name, name)


REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]*_$')


def clean(name):
    """Name as the layout database spells it: an escaped identifier keeps
    its brackets behind backslashes, and a bit of a bus keeps them bare."""
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].strip().replace('[', '\\[').replace(']', '\\]')
    return name


def read_verilog(path, library):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    widths = {}
    declarations = re.compile(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*(.+)$', re.S)
    for chunk in text.split(';'):
        match = declarations.match(chunk)
        if not match:
            continue
        kind, rng, names = match.groups()
        for name in names.split(','):
            name = clean(name)
            bits = [name]
            if rng:
                high, low = (int(v) for v in rng[1:-1].split(':'))
                bits = [f'{name}[{i}]' for i in range(low, high + 1)]
                widths[name] = (high, low)
            (netlist.inputs if kind == 'input' else netlist.outputs).extend(bits)
    body = text.split(';')
    statement = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$', re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
    for chunk in body:
        match = statement.match(chunk)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire'):
            continue
        cell_name = match.group(1)
        if cell_name not in library:
            continue
        instance = Instance(library[cell_name], clean(match.group(2)))
        for pin, value in connection.findall(match.group(3)):
            value = value.strip()
            if not value:
                continue
            if value.startswith('{'):
                items = [clean(v) for v in value[1:-1].split(',')]
                for index, item in enumerate(items):
                    instance.pins[f'{pin}[{len(items) - 1 - index}]'] = item
            else:
                instance.pins[pin] = clean(value)
        # A register is known by its name without the suffix of the type
        # that synthesis gave it, which a revision may change (a held
        # register is an enable flop, the same register loaded with a
        # constant a plain one).
        if instance.cell.sequential and not instance.cell.gate_enable:
            canonical = REGISTER_SUFFIX.sub('', instance.name)
            if canonical != instance.name and canonical not in netlist.instances \
                    and canonical not in netlist.real_name:
                netlist.real_name[canonical] = instance.name
                instance.name = canonical
        netlist.instances[instance.name] = instance
        for pin, net in instance.pins.items():
            base = pin.split('[')[0]
            if base in instance.cell.outputs:
                netlist.driver[net] = (instance.name, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance.name, pin))
    for port in netlist.inputs:
        netlist.driver[port] = ('', port)
    for port in netlist.outputs:
        netlist.loads.setdefault(port, []).append(('', port))
    return netlist


# Simulation

# Each word of a source has its own probability of a 1, so that decoders of
# mostly-zero or mostly-one values (register addresses, constants) see their
# rare codes too. Every salt adds a block of words drawn afresh.
BLOCK = 256
BIASES = np.array([0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97] * (BLOCK // 8))
WEIGHTS = np.uint64(1) << np.arange(64, dtype=np.uint64)
SALTS = ['']
WORDS = BLOCK

# Counterexamples of a proof, each a dict of source names to 0 or 1, added as
# patterns of their own after the random blocks; a source that one does not
# name takes a random bit there.
EXTRA = []


def extra_words():
    return (len(EXTRA) + 63) // 64


def use_salts(salts):
    global WORDS
    SALTS[:] = salts
    WORDS = BLOCK * len(salts) + extra_words()


def add_patterns(models):
    global WORDS
    EXTRA.extend(models)
    WORDS = BLOCK * len(SALTS) + extra_words()


def random_word(name):
    blocks = []
    for salt in SALTS:
        seed = int.from_bytes(hashlib.sha256((salt + name).encode()).digest()[:8], 'little')
        bits = np.random.default_rng(seed).random((BLOCK, 64)) < BIASES[:, None]
        blocks.append((bits.astype(np.uint64) * WEIGHTS).sum(axis=1, dtype=np.uint64))
    if EXTRA:
        seed = int.from_bytes(hashlib.sha256(('extra:' + name).encode()).digest()[:8], 'little')
        bits = np.random.default_rng(seed).random(extra_words() * 64) < 0.5
        for index, model in enumerate(EXTRA):
            if name in model:
                bits[index] = bool(model[name])
        blocks.append((bits.reshape(-1, 64).astype(np.uint64) * WEIGHTS).sum(axis=1, dtype=np.uint64))
    return np.concatenate(blocks)


def constant(net):
    if net in ("1'b1", "1'h1"):
        return np.full(WORDS, ONES, dtype=np.uint64)
    if net in ("1'b0", "1'h0"):
        return np.zeros(WORDS, dtype=np.uint64)
    return None


class Simulation:
    """Values of every net for random register, memory and port values, with
    the given ports held constant."""

    def __init__(self, netlist, held):
        self.netlist = netlist
        self.held = held
        self.values = {}
        self.functions = {}
        self.order = []
        self.sources = {}
        self.run()

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = compile_expression(cell.outputs[pin])
        return self.functions[key]

    def source_value(self, instance, pin):
        cell = instance.cell
        if cell.state_pins:
            value = random_word(instance.name)
            return ~value if cell.outputs[pin][1] else value
        return random_word(f'{instance.name}/{pin}')

    def run(self):
        netlist = self.netlist
        values = self.values
        for port in netlist.inputs:
            if port in self.held:
                values[port] = np.full(WORDS, ONES if self.held[port] else 0, dtype=np.uint64)
            else:
                values[port] = random_word(port)
        pending = {}
        ready = []
        gates = []
        for instance in netlist.instances.values():
            cell = instance.cell
            if cell.sequential or not cell.outputs or cell.buses:
                for pin, net in instance.pins.items():
                    if netlist.driver.get(net) == (instance.name, pin):
                        values[net] = self.source_value(instance, pin)
                        self.sources[net] = (instance.name, pin)
            else:
                gates.append(instance)
        for instance in gates:
            cell = instance.cell
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is not None and constant(net) is None and net not in values:
                    count += 1
            pending[instance.name] = count
        for name, count in pending.items():
            if count == 0:
                ready.append(name)
        waiting = {}
        for name in pending:
            instance = netlist.instances[name]
            for pin in instance.cell.inputs:
                net = instance.pins.get(pin)
                if net is not None and constant(net) is None and net not in values:
                    waiting.setdefault(net, []).append(name)
        while ready:
            name = ready.pop()
            instance = netlist.instances[name]
            self.order.append(name)
            for pin in instance.cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                values[net] = self.evaluate(instance, pin)
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        unresolved = [name for name, count in pending.items() if count > 0]
        if unresolved:
            raise RuntimeError(f'{len(unresolved)} gates in loops or on undriven nets, such as {unresolved[:5]}')

    def pin_values(self, instance, names):
        result = {}
        for pin in names:
            net = instance.pins.get(pin)
            if net is None:
                result[pin] = np.zeros(WORDS, dtype=np.uint64)
            else:
                result[pin] = self.net(net)
        return result

    def net(self, net):
        value = constant(net)
        if value is not None:
            return value
        if net not in self.values:
            # an undriven net reads 0
            return np.zeros(WORDS, dtype=np.uint64)
        return self.values[net]

    def evaluate(self, instance, pin, override=None):
        pins = self.pin_values(instance, instance.cell.inputs)
        if override:
            for name, value in override.items():
                pins[name] = value
        value = self.function(instance.cell, pin)(pins)
        if not isinstance(value, np.ndarray):
            value = np.full(WORDS, value, dtype=np.uint64)
        return value


def endpoints(simulation):
    """Function of every register's next state, clear and preset, every clock
    gate's enable, every macro input and every output port."""
    netlist = simulation.netlist
    result = {}
    for instance in netlist.instances.values():
        cell = instance.cell
        if cell.next_state is not None:
            pins = simulation.pin_values(instance, cell.inputs)
            result[('next', instance.name)] = compile_expression(cell.next_state)(pins)
            for kind, text in (('clear', cell.clear), ('preset', cell.preset)):
                if text:
                    result[(kind, instance.name)] = compile_expression(text)(pins)
        elif cell.gate_enable is not None:
            pins = simulation.pin_values(instance, cell.gate_enable)
            value = np.zeros(WORDS, dtype=np.uint64)
            for pin in cell.gate_enable:
                value = value | pins[pin]
            result[('enable', instance.name)] = value
        elif cell.buses:
            for pin, net in instance.pins.items():
                if netlist.driver.get(net) != (instance.name, pin) and not pin.startswith('clk'):
                    result[('macro', f'{instance.name}/{pin}')] = simulation.net(net)
    for port in netlist.outputs:
        result[('port', port)] = simulation.net(port)
    return result


def endpoint_pins(netlist, key):
    """Instance pins that make up an endpoint, with the net on each."""
    kind, name = key
    if kind == 'port':
        return [('', name, name)]
    if kind == 'macro':
        instance_name, pin = name.rsplit('/', 1)
        return [(instance_name, pin, netlist.instances[instance_name].pins.get(pin))]
    instance = netlist.instances[name]
    cell = instance.cell
    if kind == 'next':
        names = [p for p in cell.inputs if p in re.findall(r'\w+', cell.next_state)]
    elif kind == 'enable':
        names = list(cell.gate_enable)
    else:
        names = [p for p in cell.inputs if p in re.findall(r'\w+', cell.clear if kind == 'clear' else cell.preset)]
    return [(name, pin, instance.pins.get(pin)) for pin in names]


def signature(value):
    return value.tobytes()
