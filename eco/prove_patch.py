"""Proof of a logic patch by satisfiability, endpoint by endpoint.

Random values rarely reach a decoder of a wide code (a register address
with a strobe and a data bit), so a patch that passes on random patterns may
still be wrong there. Each endpoint that the patch can reach is written, in
the patched base and in the revised netlist, as one combinational miter over
the shared sources (register states by register name, memory outputs and
ports), and Yosys's SAT solver proves the two equal or returns a
counterexample. The counterexamples go back into the patterns of the search.
"""

import os
import re
import subprocess

from netlist import constant, endpoint_pins

# Seconds that the solver may take on one endpoint; a time-out is no proof
TIMEOUT = 300


def liberty_expression(text, operand):
    """Verilog of a Liberty function, with each pin name given by operand()."""
    text = text.replace('!', ' ~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', lambda m: operand(m.group(1)), text)
    # Liberty's juxtaposition is an AND: a space between two operands
    text = re.sub(r'([\w)\]])\s+(?=[~\w(])', r'\1 & ', text)
    return text


class Writer:
    """Combinational cones of one netlist, as Verilog assignments."""

    def __init__(self, netlist, prefix, held, sources):
        self.netlist = netlist
        self.prefix = prefix
        self.held = held
        self.sources = sources
        self.wires = {}
        self.lines = []

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = f's{len(self.sources)}'
        return self.sources[key]

    def net(self, net):
        """Verilog operand of a net's value, writing its cone on first use."""
        if net is None:
            return "1'b0"
        value = constant(net)
        if value is not None:
            return "1'b1" if value[0] else "1'b0"
        if net in self.wires:
            return self.wires[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.wires:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.wires[current] = "1'b0"
                stack.pop()
                continue
            instance_name, pin = driver
            if instance_name == '':
                if current in self.held:
                    self.wires[current] = "1'b1" if self.held[current] else "1'b0"
                else:
                    self.wires[current] = self.source(current)
                stack.pop()
                continue
            instance = self.netlist.instances[instance_name]
            cell = instance.cell
            if cell.sequential or cell.buses or not cell.outputs:
                if cell.state_pins:
                    output = cell.outputs[pin]
                    name = self.source(instance_name)
                    self.wires[current] = f'~{name}' if output[1] else name
                else:
                    self.wires[current] = self.source(f'{instance_name}/{pin}')
                stack.pop()
                continue
            pending = [instance.pins.get(p) for p in cell.inputs
                       if instance.pins.get(p) is not None and constant(instance.pins.get(p)) is None
                       and instance.pins.get(p) not in self.wires]
            if pending:
                stack.extend(pending)
                continue
            wire = f'{self.prefix}{len(self.wires)}'
            expression = liberty_expression(cell.outputs[pin], lambda p: self.net(instance.pins.get(p)))
            self.lines.append(f'  wire {wire} = {expression};')
            self.wires[current] = wire
            stack.pop()
        return self.wires[net]

    def endpoint(self, key):
        """Verilog of an endpoint's function, as netlist.endpoints takes it."""
        kind, name = key
        if kind in ('port', 'macro'):
            (_, _, net), = endpoint_pins(self.netlist, key)
            return self.net(net)
        instance = self.netlist.instances[name]
        cell = instance.cell
        if kind == 'enable':
            return '(' + ' | '.join(self.net(instance.pins.get(p)) for p in cell.gate_enable) + ')'
        text = {'next': cell.next_state, 'clear': cell.clear, 'preset': cell.preset}[kind]
        return '(' + liberty_expression(text, lambda p: self.net(instance.pins.get(p))) + ')'


def reached_endpoints(netlist, start_nets):
    """Endpoints whose combinational fan-in holds one of the start nets."""
    keys = set()
    seen = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for instance_name, pin in netlist.loads.get(net, []):
            if instance_name == '':
                keys.add(('port', pin))
                continue
            instance = netlist.instances[instance_name]
            cell = instance.cell
            if cell.next_state is not None:
                keys.add(('next', instance_name))
                for kind, text in (('clear', cell.clear), ('preset', cell.preset)):
                    if text and pin in re.findall(r'\w+', text):
                        keys.add((kind, instance_name))
            elif cell.gate_enable is not None:
                if pin in cell.gate_enable:
                    keys.add(('enable', instance_name))
            elif cell.buses:
                keys.add(('macro', f'{instance_name}/{pin}'))
            else:
                for output in cell.outputs:
                    stack.append(instance.pins.get(output))
    return keys


def prove(patched, revised, keys, held, workdir, log):
    """Proves each endpoint of keys equal in both netlists. Returns a dict of
    failing keys, each with a counterexample (source name to 0 or 1) or None
    where the solver gave no answer."""
    os.makedirs(workdir, exist_ok=True)
    sources = {}
    left = Writer(patched, 'b', held, sources)
    right = Writer(revised, 'r', held, sources)
    checks = []
    for key in sorted(keys):
        checks.append((key, left.endpoint(key), right.endpoint(key)))
    names = {value: key for key, value in sources.items()}
    path = os.path.join(workdir, 'miter.v')
    with open(path, 'w') as out:
        out.write('// Miter of the patched base and the revised netlist, written by eco/prove_patch.py\n')
        ports = [f'input {name}' for name in sources.values()] + [f'output ok{i}' for i in range(len(checks))]
        out.write('module miter (\n  ' + ',\n  '.join(ports) + '\n);\n')
        out.write('\n'.join(left.lines + right.lines) + '\n')
        for index, (_, a, b) in enumerate(checks):
            out.write(f'  assign ok{index} = ({a}) == ({b});\n')
        out.write('endmodule\n')
    script = [f'read_verilog {path}', 'hierarchy -top miter', 'proc', 'opt_clean']
    for index in range(len(checks)):
        script.append(f'log PROVE {index}')
        script.append(f'sat -prove ok{index} 1 -show-inputs -timeout {TIMEOUT}')
    with open(os.path.join(workdir, 'prove.ys'), 'w') as out:
        out.write('\n'.join(script) + '\n')
    run = subprocess.run(['yosys', '-s', os.path.join(workdir, 'prove.ys')],
                         capture_output=True, text=True)
    text = run.stdout + run.stderr
    with open(os.path.join(workdir, 'prove.log'), 'w') as out:
        out.write(text)
    blocks = re.split(r'^PROVE (\d+)\s*$', text, flags=re.M)
    answers = {}
    for number, body in zip(blocks[1::2], blocks[2::2]):
        answers[int(number)] = body
    failures = {}
    proved = 0
    for index, (key, _, _) in enumerate(checks):
        body = answers.get(index)
        if body is not None and 'SUCCESS!' in body and 'FAIL' not in body:
            proved += 1
            continue
        model = None
        if body is not None and 'FAIL' in body:
            model = {}
            for name, value in re.findall(r'^\s*\\(s\d+)\s+(\d+)\s', body, flags=re.M):
                model[names[name]] = int(value) & 1
        failures[key] = model
    print(f'proof: {proved} of {len(checks)} endpoints equal, {len(failures)} not '
          f'({sum(1 for m in failures.values() if m is None)} without an answer)', file=log)
    if run.returncode != 0 and not failures:
        failures[('proof', 'yosys')] = None
    return failures
