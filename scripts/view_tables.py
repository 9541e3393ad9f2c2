#!/usr/bin/env python3
"""Pin and port timing tables of the hand-off views, and the pin-side check.

    view_tables.py check PINS_TSV
    view_tables.py pins PINS_TSV --run TEXT -o FILE
    view_tables.py timing VIEWS_DIR --run TEXT -o FILE

PINS_TSV is the pin list that flow/views_check.tcl reads back from the
abstract. VIEWS_DIR holds the timing models and the logs of their check.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DESIGN = "road_finder"
CORNERS = ("ss", "tt", "ff")
SUPPLY_LAYER = "met5"
CLOCK_SLEW = 0.08

# Expected edge of every signal port, first match wins
EDGES = [
    (r"hit_", "west"),
    (r"road_", "east"),
    (r"s_axi_|axi_clk$|axi_rst_n$", "north"),
    (r"clk$|rst_n$|scan_en$|test_mode$|scan_in\[|scan_out\[", "south"),
]

# Port groups of the timing table, with the specification's budget in func
TIMING_GROUPS = [
    ("Hit inputs", r"hit_(data|valid)\[", "input", "4.0 ns"),
    ("Hit ready", r"hit_ready\[", "output", "4.0 ns"),
    ("Road ready", r"road_ready$", "input", "4.5 ns"),
    ("Road outputs", r"road_(data\[|valid$)", "output", "4.5 ns"),
    ("AXI4-Lite inputs", r"s_axi_", "input", "10 ns"),
    ("AXI4-Lite outputs", r"s_axi_", "output", "10 ns"),
    ("Scan inputs, chains 0 to 14", r"scan_in\[([0-9]|1[0-4])\]", "input", "none in func (4.0 ns held)"),
    ("Scan outputs, chains 0 to 14", r"scan_out\[([0-9]|1[0-4])\]", "output", "none in func (4.0 ns held)"),
    ("Scan input, chain 15", r"scan_in\[15\]", "input", "none in func (10 ns held)"),
    ("Scan output, chain 15", r"scan_out\[15\]", "output", "none in func (10 ns held)"),
]


def read_pins(path):
    outline = None
    pins = defaultdict(lambda: {"shapes": []})
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "outline":
            outline = (float(fields[1]), float(fields[2]))
            continue
        name, direction, use, layer = fields[:4]
        box = tuple(float(value) for value in fields[4:8])
        pins[name]["direction"] = direction
        pins[name]["use"] = use
        pins[name]["shapes"].append((layer, box))
    if outline is None or not pins:
        sys.exit("%s: no outline or no pins" % path)
    return outline, pins


def edge_of(box, outline):
    width, height = outline
    x_low, y_low, x_high, y_high = box
    sides = []
    if x_low <= 0.0:
        sides.append("west")
    if x_high >= width:
        sides.append("east")
    if y_low <= 0.0:
        sides.append("south")
    if y_high >= height:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def expected_edge(name):
    for pattern, edge in EDGES:
        if re.match(pattern, name):
            return edge
    return None


def position(box, edge):
    # Distance of the pin centre from the south-west corner along its edge
    x_low, y_low, x_high, y_high = box
    if edge in ("west", "east"):
        return (y_low + y_high) / 2
    return (x_low + x_high) / 2


def check(args):
    outline, pins = read_pins(args.pins)
    failures = 0
    counts = defaultdict(int)
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                print("pin %s: supply shapes on %s, expected %s only" % (name, sorted(layers), SUPPLY_LAYER))
                failures += 1
            counts["supply on %s" % SUPPLY_LAYER] += 1
            continue
        want = expected_edge(name)
        edges = {edge_of(box, outline) for _, box in pin["shapes"]}
        if want is None or edges != {want}:
            print("pin %s: on %s, expected %s" % (name, sorted(edges), want))
            failures += 1
            continue
        counts[want] += 1
    summary = ", ".join("%d %s" % (count, key) for key, count in sorted(counts.items()))
    print("pins: %s; outline %.2f x %.2f um" % (summary, outline[0], outline[1]))
    if "supply on %s" % SUPPLY_LAYER not in counts:
        print("pins: no supply pins")
        failures += 1
    print("PIN SIDES %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def bus_index(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(pins, outline):
    """Rows of the pin table: the hit ports by plane, every other bus whole."""
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, index = bus_index(name)
        if base in ("hit_data", "hit_valid", "hit_ready"):
            plane = index // 16 if base == "hit_data" else index
            key = "Plane %d: ``hit_data[%d:%d]``, ``hit_valid[%d]``, ``hit_ready[%d]``" % (
                plane, 16 * plane + 15, 16 * plane, plane, plane)
        elif base in ("scan_in", "scan_out"):
            continue
        elif index is None:
            key = "``%s``" % base
        else:
            key = "``%s[%d:0]``" % (base, max(bus_index(other)[1] for other in pins if bus_index(other)[0] == base))
        groups[key].append(name)
    rows = []
    for key, names in groups.items():
        layer, box = pins[names[0]]["shapes"][0]
        edge = edge_of(box, outline)
        places = sorted(position(pins[name]["shapes"][0][1], edge) for name in names)
        pitch = min((b - a for a, b in zip(places, places[1:])), default=None)
        across, along = box[2] - box[0], box[3] - box[1]
        size = (along, across) if edge in ("west", "east") else (across, along)
        rows.append((edge, places[0], key, layer, places[-1], pitch, len(names), size))
    order = {"west": 0, "east": 1, "north": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return rows


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        for cell in row[1:]:
            lines.append("     - %s" % cell)
    lines.append("")
    return lines


def pins_table(args):
    outline, pins = read_pins(args.pins)
    lines = [".. Generated by scripts/view_tables.py (make views-doc) from the abstract of %s. Do not edit." % args.run, ""]
    lines.append("Outline %.2f x %.2f um (%s). Positions are pin centres in um along the edge, from the "
                 "south-west corner." % (outline[0], outline[1], args.run))
    lines.append("")
    rows = []
    for edge, first, key, layer, last, pitch, count, size in pin_rows(pins, outline):
        span = "%.2f" % first if count == 1 else "%.2f to %.2f" % (first, last)
        rows.append([key, edge, layer, "%.2f x %.2f" % size, span, "%.2f" % pitch if pitch else ""])
    lines += rst_table(["Ports", "Edge", "Layer", "Width x depth", "Position", "Pitch"], rows,
                       [40, 8, 8, 14, 20, 10])

    lines.append("Scan ports, south edge:")
    lines.append("")
    rows = []
    for chain in range(16):
        entry = []
        for base in ("scan_in", "scan_out"):
            layer, box = pins["%s[%d]" % (base, chain)]["shapes"][0]
            entry.append("%.2f" % position(box, edge_of(box, outline)))
        rows.append([str(chain), "``axi_clk``" if chain == 15 else "``clk``", entry[0], entry[1], layer])
    lines += rst_table(["Chain", "Clock", "``scan_in`` x", "``scan_out`` x", "Layer"], rows)

    lines.append("Supply pins:")
    lines.append("")
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layer = pin["shapes"][0][0]
        boxes = [box for _, box in pin["shapes"]]
        centres = sorted((box[1] + box[3]) / 2 for box in boxes)
        width = boxes[0][3] - boxes[0][1]
        rows.append(["``%s``" % name, layer, str(len(boxes)), "%.2f" % width,
                     "%.2f to %.2f" % (min(box[0] for box in boxes), max(box[2] for box in boxes)),
                     "%.2f to %.2f" % (centres[0], centres[-1]),
                     "%.2f" % min(b - a for a, b in zip(centres, centres[1:]))])
    lines += rst_table(["Net", "Layer", "Straps", "Width", "x extent", "y of centres", "Pitch"], rows)

    straps = sorted(box for pin in pins.values() if pin["use"] in ("POWER", "GROUND") for _, box in pin["shapes"])
    straps.sort(key=lambda box: box[1])
    gap = min(upper[1] - lower[3] for lower, upper in zip(straps, straps[1:]))
    lines.append("Neighbouring straps leave %.2f um of free met5 between them, and the block's edges keep "
                 "%.2f um (west), %.2f um (east), %.2f um (south) and %.2f um (north) free of met5." % (
                     gap, min(box[0] for box in straps), outline[0] - max(box[2] for box in straps),
                     straps[0][1], outline[1] - straps[-1][3]))
    lines.append("")
    Path(args.output).write_text("\n".join(lines))
    return 0


def liberty_clock(text, clock):
    """Insertion delay range and minimum period of one clock pin of a model."""
    start = text.index('pin("%s")' % clock)
    block = text[start:text.index("pin(", start + 5)]
    figures = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        part = block[block.index("timing_type : %s" % kind):]
        template, values = re.search(r'cell_rise\((\w+)\) \{\s*values\("([^"]+)"', part).groups()
        axis = re.search(r'lu_table_template\(%s\) \{[^}]*index_1\("([^"]+)"' % template, text).group(1)
        slews = [float(value) for value in axis.split(",")]
        nearest = min(range(len(slews)), key=lambda index: abs(slews[index] - CLOCK_SLEW))
        figures[kind] = float(values.split(",")[nearest])
    period = re.search(r'timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"', block)
    figures["minimum_period"] = float(period.group(1))
    return figures


def read_port_slacks(log):
    slacks = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"^port (\S+)\s+(\w+)\s+setup (\S+) hold (\S+)", line)
        if match:
            name, direction, setup, hold = match.groups()
            slacks[name] = (direction, float(setup), float(hold))
    if not slacks:
        sys.exit("%s: no port slacks" % log)
    return slacks


def timing_table(args):
    views = Path(args.views)
    slacks = {corner: read_port_slacks(views / "logs" / ("check_timing_%s.log" % corner)) for corner in CORNERS}
    lines = [".. Generated by scripts/view_tables.py (make views-doc) from the timing models of %s. Do not edit." % args.run, ""]
    rows = []
    for title, pattern, direction, budget in TIMING_GROUPS:
        names = [name for name, entry in slacks["ss"].items() if entry[0] == direction and re.match(pattern, name)]
        if not names:
            sys.exit("no ports for %s" % title)
        worst = lambda corner, column: min(slacks[corner][name][column] for name in names)
        rows.append([title, budget, "%.2f" % worst("ss", 1), "%.2f" % worst("ss", 2), "%.2f" % worst("ff", 2)])
    lines += rst_table(["Ports", "Budget", "Setup slack, ss", "Hold slack, ss", "Hold slack, ff"], rows,
                       [34, 22, 15, 15, 14])

    lines.append("Clock insertion delay inside the block, from the models' clock tree paths at the table's "
                 "clock transition nearest %.2f ns, and the models' minimum period:" % CLOCK_SLEW)
    lines.append("")
    rows = []
    for clock in ("clk", "axi_clk"):
        for corner in CORNERS:
            text = (views / ("%s_%s.lib" % (DESIGN, corner))).read_text()
            figures = liberty_clock(text, clock)
            rows.append(["``%s``" % clock, corner, "%.2f" % figures["min_clock_tree_path"],
                         "%.2f" % figures["max_clock_tree_path"], "%.2f" % figures["minimum_period"]])
    lines += rst_table(["Clock", "Corner", "Earliest, ns", "Latest, ns", "Minimum period, ns"], rows)
    Path(args.output).write_text("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check")
    command.add_argument("pins")
    command = commands.add_parser("pins")
    command.add_argument("pins")
    command.add_argument("--run", required=True)
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("timing")
    command.add_argument("views")
    command.add_argument("--run", required=True)
    command.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    return {"check": check, "pins": pins_table, "timing": timing_table}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
