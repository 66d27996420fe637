#!/usr/bin/env python3
"""Power of a signed-off level broken down from sign-off's per-instance report: by kind of cell, by unit and by
register group, in mW, as reStructuredText tables."""

import argparse
import collections
import csv
import json
import os
import re
import sys

REPAIR = re.compile(r"(rebuffer|fanout|load_slew|split|wire|remap|max_cap|gate_clone|max_length)\d*")


def kind(instance, cell):
    if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df"):
        return "registers"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock tree " + re.sub(r"^sg13g2_", "", cell)
    if instance.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output)\d+$", instance):
        return "port buffers"
    if REPAIR.match(instance):
        return "repair buffers"
    if instance.endswith("_clock_trim"):
        return "clock trims"
    if re.match(r"sg13g2_(decap|fill|antenna|tie)", cell):
        return "fill, decap, ties and diodes"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell == "track_tile":
        return "tiles"
    if instance.startswith("spare_"):
        return "spares"
    return "logic"


def register_name(instance):
    name = instance.replace("\\", "")
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_\d+$", "", name)
    return name


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of one configuration (build/signoff/NAME)")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX",
                        help="register group by register name, in order; the first match counts")
    parser.add_argument("--units", type=int, default=1, help="module levels that name a unit")
    parser.add_argument("--tile", help="sign-off output folder of the tile, whose power_mw the top counts for each tile")
    parser.add_argument("--tile-count", type=int, default=4)
    parser.add_argument("--json", help="also write the sums here")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    instances_path = os.path.join(args.signoff, "power", "instances.tsv")
    for path in (report_path, instances_path):
        if not os.path.isfile(path):
            sys.exit("power breakdown: %s is missing" % path)
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit("power breakdown: %s has no %s" % (report_path, ", ".join(missing)))

    groups = []
    for entry in args.group:
        name, _, pattern = entry.partition("=")
        groups.append((name, re.compile(pattern)))

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    group_sums = collections.OrderedDict((name, [0, 0.0]) for name, _ in groups)
    total = 0.0
    with open(instances_path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power breakdown: unexpected columns in %s" % instances_path)
        for row in reader:
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            total += values[3]
            entry = kinds[kind(row["instance"], row["cell"])]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            if kind(row["instance"], row["cell"]) != "registers":
                continue
            name = register_name(row["instance"])
            unit = "(top level)"
            parts = name.split(".")[:-1]
            for depth in range(len(parts)):
                if parts[depth].startswith("u_"):
                    unit = ".".join(parts[:depth + 1])
                    if depth + 1 >= args.units or not parts[depth + 1:depth + 2] or not parts[depth + 1].startswith("u_"):
                        break
            units[unit][0] += 1
            units[unit][1] += values[3]
            for group, pattern in groups:
                if pattern.search(name):
                    group_sums[group][0] += 1
                    group_sums[group][1] += values[3]
                    break

    if args.tile:
        with open(os.path.join(args.tile, "report.json")) as handle:
            tile_power = json.load(handle)["figures"]["power_mw"]
        kinds["tiles at their own power"] = [args.tile_count, 0.0, 0.0, 0.0, args.tile_count * tile_power]
        total += args.tile_count * tile_power
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit("power breakdown: instances sum to %.3f mW against power_mw %.3f" % (total, figures["power_mw"]))

    out = []
    out.append(table("Sign-off figures (mW)", ["figure", "mW"],
                     [[name.replace("_power_mw", "").replace("_mw", ""), "%.2f" % figures[name]] for name in needed]))
    rows = [[name, count, "%.2f" % internal, "%.2f" % switching, "%.3f" % leakage, "%.2f" % summed]
            for name, (count, internal, switching, leakage, summed) in sorted(kinds.items(), key=lambda item: -item[1][4])]
    out.append(table("By kind of cell (mW)", ["kind", "cells", "internal", "switching", "leakage", "total"], rows))
    rows = [[unit, count, "%.2f" % summed] for unit, (count, summed) in sorted(units.items(), key=lambda item: -item[1][1])]
    out.append(table("Registers by unit (mW)", ["unit", "registers", "total"], rows))
    if groups:
        rows = [[group, count, "%.3f" % summed] for group, (count, summed) in group_sums.items()]
        out.append(table("Register groups (mW)", ["group", "registers", "total"], rows))
    print("\n".join(out))

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"figures": {name: figures[name] for name in needed}, "kinds": kinds, "units": units,
                       "groups": group_sums}, handle, indent=1)


if __name__ == "__main__":
    main()
