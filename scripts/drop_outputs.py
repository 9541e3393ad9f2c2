#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    head_end = text.index(";") + 1
    head, body = text[:head_end], text[head_end:]
    for port in ports:
        head, count = re.subn(r",\s*\\?%s\b\s*" % re.escape(port), "", head)
        if not count:
            head, count = re.subn(r"\(\s*\\?%s\b\s*,\s*" % re.escape(port), "(", head)
        if not count:
            sys.exit(f"{source}: no port {port} in the module header")
        body, count = re.subn(r"(^\s*)output(\s+(?:\[[^\]]+\]\s*)?\\?%s\b)" % re.escape(port),
                              r"\1wire\2", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"{source}: no output declaration of {port}")
    with open(target, "w") as out:
        out.write(head + body)


if __name__ == "__main__":
    main()
