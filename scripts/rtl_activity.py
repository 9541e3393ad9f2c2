#!/usr/bin/env python3
"""Register and SRAM activity on a simulated run of the RTL.

Reads a VCD of the testbench's run and the synthesized netlist. For every
register group (the flops of one RTL register in one instance) it counts the
core clock cycles in which any of its bits takes a new value, and says
whether a clock gate drives its flops' clock pins. For every SRAM wrapper it
counts the cycles in which each port is enabled, sampled at the rising edge
of the core clock.

Usage: rtl_activity.py VCD NETLIST OUT.txt [--bench-top NAME]

The run fails when the VCD has no core clock or no SRAM wrapper, or when a
flop of the netlist finds no signal in the VCD.
"""
import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__(?:s?df|s?edf)\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def split_path(name):
    """Split a hierarchical name at dots that are not inside brackets."""
    parts, depth, cur = [], 0, ""
    for ch in name:
        if ch == "[":
            depth += 1
        elif ch == "]":
            depth -= 1
        if ch == "." and depth == 0:
            parts.append(cur)
            cur = ""
        else:
            cur += ch
    parts.append(cur)
    return parts


def read_flops(netlist):
    """Flops of the netlist: (scope tuple, register, bit or None, clock net)."""
    text = open(netlist).read()
    flops = []
    for m in FLOP.finditer(text):
        cell, inst, body = m.group(1), m.group(2), m.group(3)
        if "dlclkp" in cell or "dlx" in cell:
            continue
        name = inst.lstrip("\\")
        name = re.sub(r"\$_\w+_$", "", name)
        pins = {p: n.strip().lstrip("\\") for p, n in PIN.findall(body)}
        clock = pins.get("CLK") or pins.get("CLK_N")
        parts = split_path(name)
        leaf = parts[-1]
        bm = re.match(r"^(.*)\[(\d+)\]$", leaf)
        reg, bit = (bm.group(1), int(bm.group(2))) if bm else (leaf, None)
        flops.append((tuple(parts[:-1]), reg, bit, clock))
    return flops


def read_vcd(path, top, wanted_scopes):
    """Header, then change times of every signal under top (by scope)."""
    scopes = []
    ids = defaultdict(list)          # id -> [(scope, name, msb, lsb)]
    by_name = {}                     # (scope, name) -> (id, msb, lsb)
    f = open(path)
    for line in f:
        tok = line.split()
        if not tok:
            continue
        if tok[0] == "$scope":
            scopes.append(tok[2])
        elif tok[0] == "$upscope":
            scopes.pop()
        elif tok[0] == "$var":
            width, code, name = int(tok[2]), tok[3], tok[4]
            msb, lsb = width - 1, 0
            if len(tok) > 6 and tok[5].startswith("["):
                r = tok[5].strip("[]").split(":")
                msb, lsb = int(r[0]), int(r[-1])
            if scopes[:len(top)] == top:
                scope = tuple(scopes[len(top):])
                ids[code].append((scope, name))
                by_name[(scope, name)] = (code, msb, lsb, width)
        elif tok[0] == "$enddefinitions":
            break
    return f, ids, by_name


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("vcd")
    ap.add_argument("netlist")
    ap.add_argument("out")
    ap.add_argument("--bench-top", default="road_finder_tb")
    args = ap.parse_args()

    flops = read_flops(args.netlist)
    if not flops:
        sys.exit("rtl_activity: no flops in the netlist")
    top = [args.bench_top, "dut"]
    f, ids, by_name = read_vcd(args.vcd, top, None)

    clk = by_name.get(((), "clk"))
    axi_clk = by_name.get(((), "axi_clk"))
    if clk is None or axi_clk is None:
        sys.exit("rtl_activity: no clk or axi_clk in the VCD")

    # the signals to follow: every register of the netlist, SRAM port enables
    groups = defaultdict(list)       # (scope, reg) -> [(bit, clock)]
    for scope, reg, bit, clock in flops:
        groups[(scope, reg)].append((bit, clock))
    follow = {}                      # code -> list of group keys
    missing = []
    for key in groups:
        hit = by_name.get(key)
        if hit is None:
            missing.append(key)
            continue
        follow.setdefault(hit[0], []).append(key)
    srams = sorted({s for (s, n) in by_name if n in ("p0_en", "p1_en") and s and s[-1].startswith("u_") and "_ram_" in s[-1]})
    if not srams:
        sys.exit("rtl_activity: no SRAM wrapper in the VCD")
    port_codes = {}
    for s in srams:
        for port in ("p0_en", "p1_en", "p0_we"):
            port_codes[by_name[(s, port)][0]] = (s, port)

    # clock gates: the enable of every clock_gate instance
    gates = sorted(s for (s, n) in by_name if n == "enable" and s and s[-1].startswith("u_") and "gate" in s[-1])
    for g in gates:
        port_codes.setdefault(by_name[(g, "enable")][0], (g, "enable"))
    gate_alias = defaultdict(list)
    for g in gates:
        gate_alias[by_name[(g, "enable")][0]].append(g)

    # walk the changes; a group changes in a cycle when one of its bits does
    value = {}
    changed_at = defaultdict(set)    # group key -> set of edge numbers
    edges = {"clk": 0, "axi_clk": 0}
    high = defaultdict(int)          # (sram, port) -> edges at which the port is 1
    time = 0
    pending = []
    clk_code, axi_code = clk[0], axi_clk[0]

    def settle():
        # a timestep's changes: clock edges first, then the rest
        rose = {"clk": False, "axi_clk": False}
        for code, val in pending:
            if code == clk_code and val == "1" and value.get(code) != "1":
                rose["clk"] = True
            if code == axi_code and val == "1" and value.get(code) != "1":
                rose["axi_clk"] = True
        if rose["clk"]:
            # enables as they stand at the edge, before this step's changes
            for code, (s, port) in port_codes.items():
                if value.get(code) == "1":
                    high[(s, port)] += 1
                    for g in gate_alias.get(code, []):
                        if (g, "enable") != (s, port):
                            high[(g, "enable")] += 1
            edges["clk"] += 1
        if rose["axi_clk"]:
            edges["axi_clk"] += 1
        for code, val in pending:
            if code in follow and value.get(code) != val and code in value:
                for key in follow[code]:
                    changed_at[key].add((time, edges["clk"], edges["axi_clk"]))
            value[code] = val
        pending.clear()

    for line in f:
        if not line.strip():
            continue
        c = line[0]
        if c == "#":
            settle()
            time = int(line[1:])
        elif c in "01xzXZ":
            pending.append((line[1:].strip(), c))
        elif c in "bB":
            v, code = line[1:].split()
            pending.append((code, v))
        elif c in "rR":
            pass
        elif line.startswith("$"):
            continue
    settle()

    n_clk, n_axi = edges["clk"], edges["axi_clk"]
    if n_clk == 0:
        sys.exit("rtl_activity: the core clock never rose")

    out = open(args.out, "w")
    out.write("# Register and SRAM activity of the RTL on one simulated run, written by scripts/rtl_activity.py\n")
    out.write(f"# core clock edges {n_clk}, register clock edges {n_axi}\n")
    out.write(f"# flops {len(flops)}, register groups {len(groups)}, groups without a signal in the VCD {len(missing)}\n")
    out.write("\n## SRAM ports: share of core clock edges with the port enabled\n")
    out.write(f"{'sram':28s} {'p0_en':>8s} {'p0_we':>8s} {'p1_en':>8s}\n")
    for s in srams:
        row = [high[(s, p)] / n_clk for p in ("p0_en", "p0_we", "p1_en")]
        out.write(f"{'.'.join(s):28s} {row[0]:8.3f} {row[1]:8.3f} {row[2]:8.3f}\n")

    out.write("\n## Clock gates: share of core clock edges with the gate's enable at 1\n")
    grouped = defaultdict(list)
    for g in gates:
        key = re.sub(r"\[\d+\]", "[*]", ".".join(g))
        grouped[key].append(high[(g, "enable")] / n_clk)
    out.write(f"{'gate':60s} {'count':>6s} {'mean':>7s} {'max':>7s}\n")
    for key in sorted(grouped):
        v = grouped[key]
        out.write(f"{key:60s} {len(v):6d} {sum(v) / len(v):7.3f} {max(v):7.3f}\n")

    out.write("\n## Register groups: flops, clock, gated, share of its clock's edges with a new value\n")
    out.write(f"{'group':70s} {'flops':>6s} {'clock':>8s} {'gated':>6s} {'loads':>7s}\n")
    unit_rows = defaultdict(lambda: [0, 0.0, 0])
    rows = []
    for key, bits in groups.items():
        scope, reg = key
        clocks = {c for _, c in bits}
        clock = clocks.pop() if len(clocks) == 1 else "mixed"
        domain = "axi_clk" if clock == "axi_clk" or (clock and "axi" in clock.split(".")[-1]) else "clk"
        gated = clock not in ("clk", "axi_clk")
        if key in missing:
            share = None
        else:
            n = n_axi if domain == "axi_clk" else n_clk
            share = len({t for t in changed_at[key]}) / n if n else None
        rows.append((".".join(scope + (reg,)), len(bits), domain, gated, share))
        unit = ".".join(scope[:2]) if scope else "(top)"
        u = unit_rows[unit]
        u[0] += len(bits)
        u[2] += len(bits) if gated else 0
        if share is not None:
            u[1] += share * len(bits)
    rows.sort(key=lambda r: -r[1])
    for name, nb, domain, gated, share in rows:
        s = "   n/a" if share is None else f"{share:7.3f}"
        out.write(f"{name:70s} {nb:6d} {domain:>8s} {'yes' if gated else 'no':>6s} {s}\n")

    out.write("\n## By unit: flops, flops behind a gate, flop-weighted share of edges with a new value\n")
    for unit, (nb, wsum, ng) in sorted(unit_rows.items(), key=lambda kv: -kv[1][0]):
        out.write(f"{unit:50s} {nb:6d} {ng:6d} {wsum / nb:7.3f}\n")
    if missing:
        out.write("\n## Groups with no signal in the VCD\n")
        for key in missing:
            out.write(".".join(key[0] + (key[1],)) + "\n")
    out.close()
    if missing:
        print(f"rtl_activity: {len(missing)} register groups have no signal in the VCD, listed in {args.out}")
        sys.exit(1)


if __name__ == "__main__":
    main()
