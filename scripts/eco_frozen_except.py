#!/usr/bin/env python3
"""Write the [frozen] exceptions of revision B's sign-off configuration.

The list is the cells that the ECO removed and its new register, read from
the ECO report, so that a new base layout gives a new list.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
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
    print("eco_frozen_except: %d names from %s" % (len(names), args.report))


if __name__ == "__main__":
    main()
