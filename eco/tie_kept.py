#!/usr/bin/env python3
"""Kept buffers whose input the revision ties to the other constant, and
registers that the base holds and the revision loads with a constant.

The base holds spare enables of the revision's logic in buffers that synthesis
keeps (instances named *.u_keep), tied to a constant. Where the revised netlist
ties such an input to the other constant, the base netlist for the patch search
gets that constant on the pin, and the layout gets a new tie cell and the pin
moved onto it, so that the search sees only the remaining change. A register that the base
holds at its reset value (its D on its own Q) and that the revision loads with
a constant is treated the same way, on its D pin.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r'(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', re.S)


def instances(text):
    found = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ('module', 'input', 'output', 'wire'):
            continue
        found[name.lstrip('\\').strip()] = (master, dict(PIN.findall(body)))
    return found


def tie_values(cells):
    values = {}
    for master, pins in cells.values():
        if master.startswith('sky130_fd_sc_hd__conb_'):
            if 'HI' in pins:
                values[pins['HI']] = 1
            if 'LO' in pins:
                values[pins['LO']] = 0
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--revised', required=True)
    parser.add_argument('--base-synth', required=True,
                        help='the base as synthesized, for kept buffers that layout took out')
    parser.add_argument('--out', required=True)
    parser.add_argument('--tcl', required=True)
    arguments = parser.parse_args()

    base_text = open(arguments.base).read()
    base = instances(base_text)
    revised = instances(open(arguments.revised).read())
    base_ties = tie_values(base)
    revised_ties = tie_values(revised)
    synthesized = instances(open(arguments.base_synth).read())

    # Pins to tie: the kept buffer's own input where layout kept it, else
    # the inputs that its output drove in the synthesized base, since layout
    # joins a buffer of a constant to the constant
    ties = []
    for name, (master, pins) in sorted(revised.items()):
        if not name.endswith('.u_keep'):
            continue
        for pin, net in pins.items():
            if net not in revised_ties:
                continue
            value = revised_ties[net]
            if name in base:
                ties.append((name, pin, value))
                continue
            if name not in synthesized:
                sys.exit(f'{name}: not in the synthesized base')
            output = synthesized[name][1].get('X')
            loads = [(load, load_pin) for load, (_, load_pins) in synthesized.items()
                     for load_pin, load_net in load_pins.items() if load_net == output and load != name]
            if not loads:
                sys.exit(f'{name}: its output drives nothing in the synthesized base')
            for load, load_pin in loads:
                if load not in base:
                    sys.exit(f'{name}: load {load} is not in the layout netlist')
                ties.append((load, load_pin, value))

    # Registers that the synthesized base holds (D on its own Q) and that the
    # revision loads with a constant: the base's name may carry another type
    # suffix of synthesis.
    suffix = re.compile(r'\$_[A-Z0-9_]*_$')
    by_register = {suffix.sub('', name): name for name, (master, _) in base.items()
                   if re.match(r'sky130_fd_sc_hd__s?df', master)}
    for name, (master, pins) in sorted(revised.items()):
        if not re.match(r'sky130_fd_sc_hd__s?df', master) or pins.get('D') not in revised_ties:
            continue
        base_name = by_register.get(suffix.sub('', name))
        if base_name is None:
            continue
        held = synthesized.get(base_name)
        if held is None or held[1].get('D') is None or held[1].get('D') != held[1].get('Q'):
            continue
        ties.append((base_name, 'D', revised_ties[pins['D']]))

    lines = ['# Tie changes of kept buffers and held registers, written by eco/tie_kept.py', '']
    count = 0
    for name, pin, value in ties:
        base_net = base[name][1].get(pin)
        if base_net is None:
            sys.exit(f'{name}: no pin {pin} in the base')
        if base_ties.get(base_net) == value:
            continue
        # The constant goes onto this one pin of the instance in the base
        pattern = re.compile(r'(\S+\s+\\?' + re.escape(name) + r'\s*\(.*?\.' + pin + r'\s*\(\s*)'
                             + re.escape(base_net) + r'(\s*\))', re.S)
        base_text, replaced = pattern.subn(r"\g<1>1'b" + str(value) + r'\g<2>', base_text, count=1)
        if replaced != 1:
            sys.exit(f'{name}/{pin}: pin not found in the base netlist')
        tie_pin = 'HI' if value else 'LO'
        lines.append(f'lappend eco_cells {{eco_tie_{count} sky130_fd_sc_hd__conb_1 {{{tie_pin} eco_tie_net_{count}}}}}')
        lines.append(f'lappend eco_rewires {{{{{name}}} {pin} eco_tie_net_{count}}}')
        print(f'tie: {name}/{pin} from {base_net} to {value}')
        count += 1
    print(f'tie: {count} pins of kept buffers and held registers tied anew')
    open(arguments.out, 'w').write(base_text)
    open(arguments.tcl, 'w').write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
