#!/usr/bin/env python3
"""Where the cell area and global-route wire of a road finder netlist go, by class, unit and net."""

import argparse
import csv
import json
import re
import sys
import time
from collections import Counter, defaultdict

CELL_LIBRARY = "sky130_fd_sc_hd__"
HIGH_FANOUT = 200
ROUTING_LAYERS = ("met1", "met2", "met3", "met4")

UNIT_ORDER = ["hit_ingress", "binner", "level0_map", "level1_map", "map_ram_glue", "event_sync", "buffer_ctrl",
              "seed_lanes", "seed_serializer", "level1_engine", "level2_engine", "level3_engine", "read_slice",
              "arbiter", "queue", "queue_ram_glue", "output", "csr", "csr_crossing", "axi_slave", "top_level",
              "ports", "other"]

CLASS_ORDER = ["flop", "clock_gate", "logic", "data_buffer", "clock_buffer", "tie", "diode"]
CLASS_TITLES = {
    "flop": "flops and latches",
    "clock_gate": "clock gates",
    "logic": "logic",
    "data_buffer": "data buffers and inverters",
    "clock_buffer": "clock buffers and inverters",
    "tie": "ties",
    "diode": "antenna diodes",
}

# Causes of layout-added cells, as instance_classes.tcl names them
CAUSE_TITLES = {
    "antenna_diode": "antenna diodes",
    "timing_buffer": "timing-driven buffering and sizing",
    "repair_remap": "logic rebuilt by repair",
    "slew_repair": "slew, load and length repair",
    "fanout_split": "high-fanout split",
    "port_buffer": "port buffers",
    "hold": "hold repair",
    "clock_tree": "clock tree",
    "antenna_buffer": "antenna repair buffers",
    "scan_stitch": "scan stitching",
    "tie": "ties",
}
CAUSE_ORDER = list(CAUSE_TITLES.values())
PREFIX_PATTERN = re.compile(r"^(clkbuf_leaf_|clkbuf_own|clkbuf_|clkinv|clkload|scan_out_buffer_|cluster_buffer_|ANTENNA_|[A-Za-z_]*?)_?\d")

NET_CLASS_TITLES = {
    "clock": "clock",
    "reset": "reset",
    "scan_enable": "scan enable",
    "test_mode": "test mode",
    "map_control": "map clears and buffer selects",
    "level0_bits": "level-0 bits to seed lanes",
    "high_fanout": "high fanout",
    "ordinary": "rest",
}
ROOT_CLASS_ORDER = list(NET_CLASS_TITLES.values())


class InputError(Exception):
    pass


def fail(message):
    print("area_breakdown: %s" % message, file=sys.stderr)
    sys.exit(1)


def micrometres_squared(area):
    return area / 1e6


# Tables of instance_classes.tcl

def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    if not rows or any(column not in rows[0] for column in columns):
        raise InputError("%s is empty or lacks the columns %s" % (path, ", ".join(columns)))
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise InputError("%s:%d: wrong number of fields" % (path, number))
    return rows


class Design:
    def __init__(self, instances_path, nets_path, summary_path):
        self.cells = {}
        self.nets = {}
        try:
            for row in read_table(instances_path, ["name", "master", "area_um2", "unit", "class", "cause", "net"]):
                row["area"] = round(float(row["area_um2"]) * 1e6)
                row["kind"] = area_class(row)
                self.cells[row["name"]] = row
            for row in read_table(nets_path, ["net", "driver", "unit", "root", "source", "class", "clock", "pins",
                                              "loads", "load_units"]):
                row["loads"] = int(row["loads"])
                row["load_units"] = Counter({unit: int(count) for unit, count in
                                             (item.rsplit(":", 1) for item in row["load_units"].split(",") if item)})
                self.nets[row["net"]] = row
        except ValueError as error:
            raise InputError("cannot read the instance or net table: %s" % error)
        for name, row in self.nets.items():
            if row["root"] not in self.nets or row["class"] not in NET_CLASS_TITLES:
                raise InputError("net %s has root %s and class %s, which the net table lacks"
                                 % (name, row["root"], row["class"]))
        self.input = None
        self.sizes = {}
        self.tracks = {}
        try:
            summary = open(summary_path)
        except OSError as error:
            raise InputError("cannot read %s: %s" % (summary_path, error.strerror))
        with summary:
            for number, line in enumerate(summary, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[0] == "input":
                        self.input = fields[1]
                    elif fields[0] == "master":
                        self.sizes[fields[1]] = round(float(fields[2]) * 1e6)
                    elif fields[0] == "track":
                        self.tracks[fields[1]] = (fields[2], int(fields[3]), float(fields[4]))
                    else:
                        raise ValueError
                except (IndexError, ValueError):
                    raise InputError("%s:%d: cannot parse line" % (summary_path, number))
        if self.input is None:
            raise InputError("%s names no input" % summary_path)
        for name, cell in self.cells.items():
            if cell["net"] and cell["net"] not in self.nets:
                raise InputError("cell %s serves net %s, which the net table lacks" % (name, cell["net"]))

    def added(self, cell):
        return self.cells[cell]["cause"] != "synthesis"

    def is_added_buffer(self, cell):
        return self.added(cell) and self.cells[cell]["kind"] in ("data_buffer", "clock_buffer")

    def driver_name(self, net):
        row = self.nets[net]
        if not row["driver"]:
            return "none"
        return row["driver"] if row["driver"] in self.cells else "port"


def area_class(row):
    kind = row["class"]
    if kind.startswith("flop_"):
        return "flop"
    if kind.startswith("buffer_"):
        return "data_buffer"
    if kind == "physical":
        return "diode" if "__diode_" in row["master"] else "excluded"
    return kind


def read_wire(path):
    lengths = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if number == 1 and fields[0] != "grt:":
                continue
            if len(fields) != 4 or fields[0] != "grt:":
                raise InputError("%s:%d: cannot parse wire length line" % (path, number))
            try:
                lengths[fields[1].replace("\\", "")] = float(fields[2])
                int(fields[3])
            except ValueError:
                raise InputError("%s:%d: cannot parse wire length line" % (path, number))
    return lengths


def other_prefix(name):
    hierarchy = name.rsplit(".", 1)[0] if "." in name else "(top) " + re.sub(r"\d+", "N", name)
    return re.sub(r"\[\d+\]", "[*]", hierarchy)


def prefix_of(name):
    match = PREFIX_PATTERN.match(name)
    if match:
        return match.group(1) or name
    return name


# Report sections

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


def count_text(value):
    return "{:,}".format(value)


def area_text(value):
    return "{:,.1f}".format(micrometres_squared(value))


def class_totals(design, result):
    classes = {name: [0, 0] for name in CLASS_ORDER}
    excluded = [0, 0]
    srams = []
    counted = []
    for name, cell in design.cells.items():
        kind = cell["kind"]
        if kind == "excluded":
            excluded[0] += 1
            excluded[1] += cell["area"]
        elif kind == "sram":
            srams.append(name)
        else:
            classes[kind][0] += 1
            classes[kind][1] += cell["area"]
            counted.append(name)
    total = [sum(value[0] for value in classes.values()), sum(value[1] for value in classes.values())]
    sram_area = sum(design.cells[name]["area"] for name in srams)

    rows = [[CLASS_TITLES[name], count_text(classes[name][0]), area_text(classes[name][1]),
             "%.1f" % (100.0 * classes[name][1] / total[1] if total[1] else 0)] for name in CLASS_ORDER]
    rows.append(["total", count_text(total[0]), area_text(total[1]), "100.0"])
    rows.append(["SRAM macros (apart)", count_text(len(srams)), area_text(sram_area), ""])
    rows.append(["taps, fill, decap (apart)", count_text(excluded[0]), area_text(excluded[1]), ""])
    table("1. Cell area by class", ["class", "cells", "um2", "%"], rows)

    result["classes"] = {name: {"cells": value[0], "um2": micrometres_squared(value[1])} for name, value in classes.items()}
    result["total"] = {"cells": total[0], "um2": micrometres_squared(total[1])}
    result["srams"] = {"cells": len(srams), "um2": micrometres_squared(sram_area), "names": sorted(srams)}
    result["excluded"] = {"cells": excluded[0], "um2": micrometres_squared(excluded[1])}
    return counted, total


def unit_totals(design, counted, total, result):
    synthesized = defaultdict(lambda: [0, 0])
    added = defaultdict(lambda: [0, 0])
    other_prefixes = defaultdict(lambda: [0, 0])
    for name in counted:
        cell = design.cells[name]
        bucket = added if design.added(name) else synthesized
        bucket[cell["unit"]][0] += 1
        bucket[cell["unit"]][1] += cell["area"]
        if cell["unit"] == "other":
            if design.added(name):
                source = design.nets[cell["net"]]["source"] if cell["net"] else ""
                prefix = "added, root driver in " + (other_prefix(source) if source in design.cells else "none")
            else:
                prefix = other_prefix(name)
            other_prefixes[prefix][0] += 1
            other_prefixes[prefix][1] += cell["area"]
    rows = []
    sums = [0, 0]
    units = {}
    for unit in UNIT_ORDER:
        own, extra = synthesized.get(unit, [0, 0]), added.get(unit, [0, 0])
        if own[0] == 0 and extra[0] == 0:
            continue
        cells, area = own[0] + extra[0], own[1] + extra[1]
        sums[0] += cells
        sums[1] += area
        units[unit] = {"synthesized_cells": own[0], "synthesized_um2": micrometres_squared(own[1]),
                       "added_cells": extra[0], "added_um2": micrometres_squared(extra[1]),
                       "cells": cells, "um2": micrometres_squared(area)}
        rows.append([unit, count_text(own[0]), area_text(own[1]), count_text(extra[0]), area_text(extra[1]),
                     count_text(cells), area_text(area)])
    if sums != total:
        fail("unit totals (%d cells, %d nm2) do not add up to the class totals (%d cells, %d nm2)"
             % (sums[0], sums[1], total[0], total[1]))
    rows.append(["total", "", "", "", "", count_text(sums[0]), area_text(sums[1])])
    table("2. Cell area by unit (added cells attributed to the unit of their root driver)",
          ["unit", "synth cells", "synth um2", "added cells", "added um2", "cells", "um2"], rows)
    if other_prefixes:
        rows = [[prefix, count_text(value[0]), area_text(value[1])]
                for prefix, value in sorted(other_prefixes.items(), key=lambda item: -item[1][1])]
        table("   Prefixes in 'other'", ["prefix", "cells", "um2"], rows)
    result["units"] = units
    result["other_prefixes"] = {prefix: {"cells": value[0], "um2": micrometres_squared(value[1])}
                                for prefix, value in other_prefixes.items()}


def added_causes(design, counted, result):
    causes = defaultdict(lambda: [0, 0])
    tie_names = 0
    for name in counted:
        if not design.added(name):
            continue
        cell = design.cells[name]
        if cell["cause"] == "tie":
            key = ("ties", "conb")
        elif cell["cause"] in CAUSE_TITLES:
            key = (CAUSE_TITLES[cell["cause"]], prefix_of(name))
        else:
            key = ("other: " + prefix_of(name), prefix_of(name))
        causes[key][0] += 1
        causes[key][1] += cell["area"]
        if name.startswith("u_"):
            tie_names += 1
    rows = []
    total = [0, 0]
    for key in sorted(causes, key=lambda key: (CAUSE_ORDER.index(key[0]) if key[0] in CAUSE_ORDER else len(CAUSE_ORDER),
                                               key[1])):
        value = causes[key]
        total[0] += value[0]
        total[1] += value[1]
        rows.append([key[0], key[1], count_text(value[0]), area_text(value[1])])
    rows.append(["total", "", count_text(total[0]), area_text(total[1])])
    table("3. Cells added by layout, by cause", ["cause", "prefix", "cells", "um2"], rows)

    names = Counter()
    for name, cell in design.cells.items():
        if name.startswith("u_"):
            names["u_*"] += 1
            if cell["kind"] == "sram":
                names["sram"] += 1
        elif re.fullmatch(r"_\d+_", name):
            names["_NNNN_"] += 1
    print("   Names: %s u_* cells, counting %s SRAM macros and %s ties that layout named after their load, "
          "and %s _NNNN_ cells" % (count_text(names["u_*"]), count_text(names["sram"]), count_text(tie_names),
                                   count_text(names["_NNNN_"])))
    result["added_causes"] = [{"cause": key[0], "prefix": key[1], "cells": value[0], "um2": micrometres_squared(value[1])}
                              for key, value in causes.items()]
    result["added_total"] = {"cells": total[0], "um2": micrometres_squared(total[1])}
    result["names"] = {"u_cells": names["u_*"], "u_srams": names["sram"], "u_named_added_ties": tie_names,
                       "numbered_cells": names["_NNNN_"]}


def scan_growth(design, counted, result):
    growth = defaultdict(lambda: [0, 0])
    missing = Counter()
    for name in counted:
        cell = design.cells[name]
        short = cell["master"][len(CELL_LIBRARY):]
        if cell["kind"] != "flop" or not re.match(r"s(df|edf)", short):
            continue
        twin = CELL_LIBRARY + short[1:]
        if twin not in design.sizes:
            missing[cell["master"]] += 1
            continue
        growth[(short, short[1:])][0] += 1
        growth[(short, short[1:])][1] += design.sizes[cell["master"]] - design.sizes[twin]
    rows = [["%s -> %s" % key, count_text(value[0]), area_text(value[1])] for key, value in sorted(growth.items())]
    total = [sum(value[0] for value in growth.values()), sum(value[1] for value in growth.values())]
    rows.append(["total", count_text(total[0]), area_text(total[1])])
    table("   Flop growth by the scan swap", ["scan master -> plain twin", "flops", "um2 added"], rows)
    for master, count in sorted(missing.items()):
        print("   scan master without a plain twin: %s (%d flops)" % (master, count))
    result["scan_growth"] = {"flops": total[0], "um2": micrometres_squared(total[1]),
                             "by_master": {"%s->%s" % key: {"flops": value[0], "um2": micrometres_squared(value[1])}
                                           for key, value in growth.items()},
                             "without_twin": dict(missing)}


def root_nets(design, counted, result):
    per_root = defaultdict(lambda: [0, 0])
    for name in counted:
        if design.is_added_buffer(name):
            cell = design.cells[name]
            per_root[cell["net"]][0] += 1
            per_root[cell["net"]][1] += cell["area"]
    classes = {name: [0, 0, 0] for name in ROOT_CLASS_ORDER}
    details = []
    for root_net, value in per_root.items():
        net = design.nets[root_net]
        name = NET_CLASS_TITLES[net["class"]]
        classes[name][0] += value[0]
        classes[name][1] += value[1]
        classes[name][2] += 1
        details.append({"net": root_net, "driver": design.driver_name(root_net), "class": name, "unit": net["unit"],
                        "cells": value[0], "um2": micrometres_squared(value[1]), "loads": net["loads"]})
    added_buffers = sum(value[0] for value in per_root.values())
    rows = [[name, count_text(value[2]), count_text(value[0]), area_text(value[1])] for name, value in classes.items()]
    rows.append(["total", count_text(len(per_root)), count_text(added_buffers),
                 area_text(sum(value[1] for value in classes.values()))])
    table("4. Added buffers and inverters by root net class", ["class", "root nets", "cells", "um2"], rows)

    details.sort(key=lambda item: -item["um2"])
    rows = [[item["net"], item["driver"], item["class"], item["unit"], count_text(item["loads"]), count_text(item["cells"]),
             "%.1f" % item["um2"]] for item in details[:20]]
    table("   Root nets with the most added area",
          ["root net", "root driver", "class", "unit", "loads", "cells", "um2"], rows)
    high = [item for item in details if item["class"] == "high fanout"]
    if high:
        rows = [[item["net"], item["unit"], count_text(item["loads"]), count_text(item["cells"]), "%.1f" % item["um2"]]
                for item in sorted(high, key=lambda item: -item["loads"])]
        table("   Other nets with %d loads or more" % HIGH_FANOUT, ["root net", "unit", "loads", "cells", "um2"], rows)
    result["root_classes"] = {name: {"root_nets": value[2], "cells": value[0], "um2": micrometres_squared(value[1])}
                              for name, value in classes.items()}
    result["root_nets"] = details


def wire_classes(design, lengths, result):
    unknown = [net for net in lengths if net not in design.nets or not int(design.nets[net]["pins"])]
    if unknown:
        fail("%d nets of the wire file are not in the layout, for example %s" % (len(unknown), unknown[0]))
    missing = sorted(net for net, row in design.nets.items() if int(row["pins"]) and net not in lengths)

    classes = defaultdict(float)
    counts = Counter()
    high = defaultdict(float)
    own = defaultdict(float)
    pairs = defaultdict(float)
    for net, length in lengths.items():
        row = design.nets[net]
        root_net = row["root"]
        loads = design.nets[root_net]["loads"]
        if row["clock"] == "1":
            key = "clock"
        else:
            name = NET_CLASS_TITLES[row["class"]]
            key = name if name in ("reset", "scan enable", "test mode") else None
            if key is None and loads >= HIGH_FANOUT:
                key = "high fanout"
                high[root_net] += length
        if key is None:
            units = row["load_units"]
            if not units:
                key = "nets without loads"
            elif set(units) == {row["unit"]}:
                key = "own unit"
                own[row["unit"]] += length
            else:
                # A net with loads in several units is split between the pairs by load count
                key = "between units"
                weight = sum(units.values())
                for unit, count in units.items():
                    pairs[(row["unit"], unit)] += length * count / weight
        classes[key] += length
        counts[key] += 1

    total = sum(lengths.values())
    rows = []
    for key in ("clock", "reset", "scan enable", "test mode", "high fanout", "own unit", "between units",
                "nets without loads"):
        if counts[key]:
            rows.append([key, count_text(counts[key]), "{:,.0f}".format(classes[key]),
                         "%.1f" % (100.0 * classes[key] / total)])
    rows.append(["total (sum of the file's per-net lengths)", count_text(len(lengths)), "{:,.0f}".format(total), "100.0"])
    table("5. Global-route wire by net class", ["class", "nets", "um", "%"], rows)
    print("   The total is the sum of the file's per-net lengths, not the router's own total wire length.")
    print("   Signal nets with no length in the file: %s%s" % (
        count_text(len(missing)), " (for example %s)" % ", ".join(missing[:5]) if missing else ""))

    rows = []
    for net, length in sorted(high.items(), key=lambda item: -item[1]):
        source = design.nets[net]["source"] or "none"
        rows.append([net, source, count_text(design.nets[net]["loads"]), "{:,.0f}".format(length)])
    if rows:
        table("   Nets of %d loads or more (whole buffer tree)" % HIGH_FANOUT, ["root net", "source", "loads", "um"], rows)
    rows = [[unit, "{:,.0f}".format(length)] for unit, length in sorted(own.items(), key=lambda item: -item[1])]
    table("   Each unit's own nets", ["unit", "um"], rows)
    ordered = sorted(pairs.items(), key=lambda item: -item[1])
    rows = [["%s -> %s%s" % (key[0], key[1], " (share of mixed nets)" if key[0] == key[1] else ""),
             "{:,.0f}".format(length)] for key, length in ordered[:25]]
    table("   Nets between units, top 25 ordered pairs (a net with several load units is split by load count)",
          ["driver unit -> load unit", "um"], rows)

    # Tracks that the die offers
    rows = []
    capacity = 0.0
    tracks_json = {}
    for layer in ROUTING_LAYERS:
        if layer not in design.tracks:
            fail("no tracks for %s in the layout" % layer)
        direction, count, span = design.tracks[layer]
        length = count * span
        capacity += length
        tracks_json[layer] = {"direction": direction, "tracks": count, "um": length}
        rows.append([layer, direction, count_text(count), "{:,.1f}".format(span), "{:,.0f}".format(length)])
    rows.append(["total", "", "", "", "{:,.0f}".format(capacity)])
    table("   Tracks of the die, met1 to met4", ["layer", "direction", "tracks", "um each", "um"], rows)
    print("   Global routes use %.1f%% of the die's met1 to met4 tracks (%s of %s um)."
          % (100.0 * total / capacity, "{:,.0f}".format(total), "{:,.0f}".format(capacity)))

    result["wire"] = {
        "total_um": total,
        "nets": len(lengths),
        "classes": {key: {"nets": counts[key], "um": classes[key]} for key in classes},
        "high_fanout": dict(high),
        "own_unit": dict(own),
        "between_units": [{"driver": key[0], "load": key[1], "um": length} for key, length in ordered],
        "nets_without_length": len(missing),
        "nets_without_length_names": missing,
        "tracks": tracks_json,
        "track_um": capacity,
        "track_share": total / capacity,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--wire")
    parser.add_argument("--label", default="")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    started = time.time()
    try:
        design = Design(arguments.instances, arguments.nets, arguments.summary)
        lengths = read_wire(arguments.wire) if arguments.wire else None
        if lengths is not None and not design.tracks:
            fail("--wire needs a layout, and %s is a netlist" % design.input)

        result = {"label": arguments.label, "input": design.input, "cells": len(design.cells), "nets": len(design.nets)}
        print("%s: %s, %s cells, %s nets" % (arguments.label or "design", design.input,
                                             count_text(len(design.cells)), count_text(len(design.nets))))
        counted, total = class_totals(design, result)
        unit_totals(design, counted, total, result)
        has_added = any(design.added(name) for name in counted)
        if has_added:
            added_causes(design, counted, result)
        scan_growth(design, counted, result)
        if has_added:
            root_nets(design, counted, result)
        if lengths is not None:
            wire_classes(design, lengths, result)
    except InputError as error:
        fail(str(error))

    result["seconds"] = round(time.time() - started, 1)
    print()
    print("Run time %.1f s" % result["seconds"])
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump(result, output, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
