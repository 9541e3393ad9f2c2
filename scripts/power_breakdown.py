#!/usr/bin/env python3
"""Sign-off's power of the road finder by instance class, clock-tree level and unit."""

import argparse
import csv
import json
import os
import sys
from collections import defaultdict

CLASS_ORDER = [
    ("sram", "SRAMs, by their Liberty"),
    ("flop_gated", "flops behind a clock gate"),
    ("flop_free", "flops on the free-running clock"),
    ("clock_gate", "clock gates"),
    ("clock_buffer", "clock buffers and inverters"),
    ("buffer_reset", "buffers on reset"),
    ("buffer_scan_enable", "buffers on scan enable"),
    ("buffer_test_mode", "buffers on test mode"),
    ("buffer_map_control", "buffers on map clears and buffer selects"),
    ("buffer_level0_bits", "buffers on level-0 bits to the seed lanes"),
    ("buffer_high_fanout", "buffers on other nets of 200 loads or more"),
    ("buffer_ordinary", "buffers on ordinary nets"),
    ("buffer_clock", "buffers on nets that a clock feeds"),
    ("logic", "logic"),
    ("tie", "ties"),
    ("physical", "taps, fill, decap, diodes"),
]
CLASS_TITLES = dict(CLASS_ORDER)

# Sign-off's groups, as the timer forms them: macros, then cells that drive a
# clock net, then sequential cells, then the rest
SIGNOFF_GROUPS = [("clock", "clock"), ("sequential", "sequential"), ("combinational", "combinational"),
                  ("macro", "macro"), ("pad", "pad")]
GROUP_OF_CLASS = {"sram": "macro", "clock_gate": "clock", "clock_buffer": "clock",
                  "flop_gated": "sequential", "flop_free": "sequential"}

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASS_COLUMNS = ["name", "master", "unit", "class", "cause", "level"]


def fail(message):
    print("power_breakdown: %s" % message, file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            fail("%s lacks the columns %s" % (path, ", ".join(columns)))
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row.values() or None in row:
            fail("%s:%d: wrong number of fields" % (path, number))
    return rows


def milliwatts(value):
    return "%.3f" % (round(value * 1e3, 3) + 0.0)


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        cells = ["%-*s" % (widths[0], row[0])] + ["%*s" % (widths[column], row[column]) for column in range(1, len(row))]
        return "  ".join(cells)

    print(line(header))
    print("-" * len(line(header)))
    for row in rows:
        print(line(row))


class Sums:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, power):
        self.cells += 1
        self.internal += power[0]
        self.switching += power[1]
        self.leakage += power[2]

    @property
    def total(self):
        return self.internal + self.switching + self.leakage

    def row(self, name, whole):
        return [name, "{:,}".format(self.cells), milliwatts(self.internal), milliwatts(self.switching),
                milliwatts(self.leakage), milliwatts(self.total), "%.1f" % (round(100.0 * self.total / whole, 1) + 0.0)]


POWER_HEADER = ["cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of whole"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True, help="table of instance_classes.tcl on the power run's layout")
    parser.add_argument("--power-run", required=True, help="sign-off output folder")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.power_run, "report.json")
    if not os.path.isfile(report_path):
        fail("%s is missing" % report_path)
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        fail("%s has no power figures" % report_path)
    power_rows = read_table(os.path.join(arguments.power_run, "power", "instances.tsv"), POWER_COLUMNS)
    class_rows = read_table(arguments.classes, CLASS_COLUMNS)

    # Join by instance name
    power = {}
    for row in power_rows:
        power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]), row["cell"])
    cells = {row["name"]: row for row in class_rows}
    unmeasured = sorted(name for name in cells if name not in power)
    unknown = sorted(name for name in power if name not in cells)
    # Cells without a signal pin draw no power of their own, so only they may be missing from the power table
    tolerated = [name for name in unmeasured if cells[name]["class"] == "physical"]
    missing = [name for name in unmeasured if cells[name]["class"] != "physical"]
    if missing or unknown:
        fail("%d instances have no power and %d powered instances have no class, for example %s"
             % (len(missing), len(unknown), ", ".join((missing + unknown)[:5])))
    mismatched = [name for name in power if power[name][3] != cells[name]["master"]]
    if mismatched:
        fail("%d instances differ in master between the tables, for example %s" % (len(mismatched), mismatched[0]))

    whole = figures["power_mw"] / 1e3
    table_total = sum(sum(value[:3]) for value in power.values())
    srams = [name for name in cells if cells[name]["class"] == "sram"]
    fixed = whole - table_total
    print("Power of %s: %.2f mW in sign-off's report, %.2f mW in its instance table (%s instances)"
          % (arguments.power_run, whole * 1e3, table_total * 1e3, "{:,}".format(len(power))))
    if tolerated:
        print("Physical cells missing from the power table: %d (for example %s)" % (len(tolerated), tolerated[0]))

    # Sign-off's own groups, and the same groups formed from the classes
    groups = defaultdict(float)
    for name, value in power.items():
        groups[GROUP_OF_CLASS.get(cells[name]["class"], "combinational")] += sum(value[:3])
    groups["macro"] += fixed
    rows = []
    for key, title in SIGNOFF_GROUPS:
        reported = figures.get("%s_power_mw" % key, 0.0)
        rows.append([title, milliwatts(reported / 1e3), milliwatts(groups[key]), milliwatts(groups[key] - reported / 1e3)])
    rows.append(["total", milliwatts(whole), milliwatts(sum(groups.values())), milliwatts(sum(groups.values()) - whole)])
    table("1. Sign-off's groups (mW), as reported and as formed from the instance classes",
          ["group", "report", "classes", "difference"], rows)
    print("   Of the macro group, %.3f mW is not in the instance table: the fixed power of the sign-off "
          "configuration, %.3f mW for each of the %d SRAMs." % (fixed * 1e3, fixed * 1e3 / max(len(srams), 1), len(srams)))
    print("   Internal %.3f, switching %.3f and leakage %.3f mW in the report."
          % (figures.get("internal_power_mw", 0.0), figures.get("switching_power_mw", 0.0),
             figures.get("leakage_power_mw", 0.0)))

    # By class
    by_class = defaultdict(Sums)
    by_level = defaultdict(lambda: defaultdict(Sums))
    by_unit = defaultdict(Sums)
    unit_clock = defaultdict(float)
    for name, value in power.items():
        cell = cells[name]
        by_class[cell["class"]].add(value)
        if cell["level"]:
            by_level[int(cell["level"])][cell["class"]].add(value)
        if cell["class"] not in ("sram", "physical"):
            by_unit[cell["unit"]].add(value)
        if cell["class"] in ("clock_buffer", "clock_gate"):
            unit_clock[cell["unit"]] += sum(value[:3])
    unknown_classes = sorted(set(by_class) - set(CLASS_TITLES))
    if unknown_classes:
        fail("classes without a title: %s" % ", ".join(unknown_classes))
    rows = [by_class[key].row(title, whole) for key, title in CLASS_ORDER if key in by_class]
    fixed_row = ["SRAMs, fixed power of the configuration", "", "", "", "", milliwatts(fixed),
                 "%.1f" % (100.0 * fixed / whole)]
    rows.insert(1, fixed_row)
    total = Sums()
    for sums in by_class.values():
        total.cells += sums.cells
        total.internal += sums.internal
        total.switching += sums.switching
        total.leakage += sums.leakage
    rows.append(["total", "{:,}".format(total.cells), milliwatts(total.internal), milliwatts(total.switching),
                 milliwatts(total.leakage), milliwatts(total.total + fixed), "%.1f" % (100.0 * (total.total + fixed) / whole)])
    table("2. Power by class", ["class"] + POWER_HEADER, rows)
    flops = by_class["flop_gated"].cells + by_class["flop_free"].cells
    for key in ("flop_gated", "flop_free"):
        if by_class[key].cells:
            print("   %s: %.2f uW a flop, %.1f %% of the flops"
                  % (CLASS_TITLES[key], 1e6 * by_class[key].total / by_class[key].cells, 100.0 * by_class[key].cells / flops))

    # Clock tree by level
    rows = []
    for level in sorted(by_level):
        buffers = by_level[level]["clock_buffer"]
        gates = by_level[level]["clock_gate"]
        rows.append([str(level), "{:,}".format(buffers.cells), milliwatts(buffers.total), "{:,}".format(gates.cells),
                     milliwatts(gates.total), milliwatts(buffers.total + gates.total)])
    rows.append(["total", "{:,}".format(by_class["clock_buffer"].cells), milliwatts(by_class["clock_buffer"].total),
                 "{:,}".format(by_class["clock_gate"].cells), milliwatts(by_class["clock_gate"].total),
                 milliwatts(by_class["clock_buffer"].total + by_class["clock_gate"].total)])
    table("3. Clock tree by level from the clock ports (clk and axi_clk; a clock gate counts as a level)",
          ["level", "buffers", "buffer mW", "gates", "gate mW", "mW"], rows)

    # By unit
    rows = [sums.row(unit, whole) + [milliwatts(unit_clock[unit])]
            for unit, sums in sorted(by_unit.items(), key=lambda item: -item[1].total)]
    unit_total = Sums()
    for sums in by_unit.values():
        unit_total.cells += sums.cells
        unit_total.internal += sums.internal
        unit_total.switching += sums.switching
        unit_total.leakage += sums.leakage
    rows.append(unit_total.row("total", whole) + [milliwatts(sum(unit_clock.values()))])
    table("4. Power by unit (SRAMs and physical cells apart, added cells counted to the unit whose net they serve, "
          "so the clock tree of clk and axi_clk counts to ports)", ["unit"] + POWER_HEADER + ["of it clock tree mW"], rows)


if __name__ == "__main__":
    main()
