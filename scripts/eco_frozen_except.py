#!/usr/bin/env python3
"""Write the [frozen] exceptions of revision B's sign-off configuration.

The list is the cells that the ECO removed and its new register, read from
the ECO report, and the base cells that its legalization moved, found by
comparing the placements of the two DEFs, so that a new base layout gives a
new list.
"""
import argparse
import re
import sys


def placements(def_file):
    places = {}
    inside = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            line = line.strip()
            if inside and line.startswith("- "):
                name, master = line.split()[1:3]
                if re.search(r"__(fill|tapvpwrvgnd|decap)_", master):
                    continue
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    places[name] = match.group(2, 3, 4)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    args = parser.parse_args()

    names = []
    section = None
    register = None
    with open(args.report) as report:
        for line in report:
            match = re.match(r"clock: (\S+) on leaf buffer", line)
            if match:
                register = match.group(1)
            if re.match(r"^\w+:", line):
                section = line.split(":")[0]
                continue
            if section == "removed" and line.startswith("  "):
                names.append(line.split()[0])
    if register is None or not names:
        sys.exit("eco_frozen_except: no removed cells or no new register in " + args.report)
    names.append(register)

    before = placements(args.base_def)
    after = placements(args.eco_def)
    if not before or not after:
        sys.exit("eco_frozen_except: no placed components in the DEFs")
    moved = sorted(name for name, place in before.items() if name in after and after[name] != place)
    names.extend(moved)

    quoted = ['"%s"' % name.replace("\\", "\\\\") for name in names]
    rows = []
    for index in range(0, len(quoted), 2):
        rows.append("  " + ", ".join(quoted[index:index + 2]))
    block = "except = [\n" + ",\n".join(rows) + "\n]\n"

    with open(args.config) as config:
        text = config.read()
    text, count = re.subn(r"except = \[\n.*?\n\]\n", lambda _: block, text, count=1, flags=re.S)
    if count != 1:
        sys.exit("eco_frozen_except: no except list in " + args.config)
    with open(args.config, "w") as config:
        config.write(text)
    print("eco_frozen_except: %d names, %d of them moved cells" % (len(names), len(moved)))


if __name__ == "__main__":
    main()
