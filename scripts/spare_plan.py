#!/usr/bin/env python3
"""Choose free sites for spare groups or decap cells in a routed DEF."""

import argparse
import math
import re
import sys
from collections import defaultdict

FUNCTIONS = {
    "reg": ["sg13g2_sdfrbpq_1"],
    "mux": ["sg13g2_mux2_1"],
    "buf": ["sg13g2_buf_4"],
    "inv": ["sg13g2_inv_4"],
    "cplx": ["sg13g2_a22oi_1", "sg13g2_o21ai_1", "sg13g2_a22oi_1", "sg13g2_a21oi_1"],
    "simple": ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nand3_1"],
}
TIE = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_LOADS = 8
DECAPS = ["sg13g2_decap_8", "sg13g2_decap_4"]
NOT_JUDGED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "spare_")


class PlanError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    vias = {}
    layers = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise PlanError(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            kind = re.search(r"CLASS\s+(\S+)", body)
            if not size or not kind:
                raise PlanError(f"macro {match.group(1)} in {path} has no size or class")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\S+)", pin.group(2))
                use = re.search(r"USE\s+(\S+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                      "class": kind.group(1), "pins": pins}
        for match in re.finditer(r"^Via\s+(\S+).*?\n(.*?)^\s*END \1", text, re.S | re.M | re.I):
            rects = []
            layer = None
            for line in match.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == "Metal1":
                    rects.append(tuple(float(value) for value in words[1:5]))
            vias[match.group(1)] = rects
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", match.group(2), re.M)
            if width:
                layers[match.group(1)] = float(width.group(1))
    return macros, vias, layers


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path, macros, vias):
    try:
        text = open(path).read()
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise PlanError(f"{path} has no units or die area")
    units = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        rows.append({"name": match.group(1), "x": int(match.group(3)), "y": int(match.group(4)),
                     "orient": match.group(5), "count": int(match.group(6)), "step": int(match.group(7))})
    if not rows:
        raise PlanError(f"{path} has no rows")
    components = section(text, "COMPONENTS")
    if components is None:
        raise PlanError(f"{path} has no components")
    cells = []
    for entry in components.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise PlanError(f"unparsed component: {entry[:80]}")
        name, master, rest = match.groups()
        if master not in macros:
            raise PlanError(f"{name}: master {master} is in no LEF")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise PlanError(f"{name} is not placed")
        cells.append({"name": name, "master": master, "status": place.group(1),
                      "x": int(place.group(2)), "y": int(place.group(3)), "orient": place.group(4)})
    blockages = []
    block_text = section(text, "BLOCKAGES") or ""
    for match in re.finditer(r"- PLACEMENT( \+ SOFT)?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block_text):
        if not match.group(1):
            blockages.append(tuple(int(match.group(i)) for i in range(2, 6)))
    def_vias = {}
    via_text = section(text, "VIAS") or ""
    for match in re.finditer(r"- (\S+)(.*?);", via_text, re.S):
        def_vias[match.group(1)] = match.group(2)
    nets = section(text, "NETS")
    if nets is None:
        raise PlanError(f"{path} has no nets")
    return {"units": units, "die": tuple(int(die.group(i)) for i in range(1, 5)), "rows": rows, "cells": cells,
            "blockages": blockages, "nets": nets, "def_vias": def_vias}


def metal1_shapes(design, vias, width):
    """Metal1 rectangles of the routed signal nets, in database units."""
    units = design["units"]
    half = int(round(width * units / 2))
    shapes = []
    via_rects = {name: [tuple(int(round(value * units)) for value in rect) for rect in rects]
                 for name, rects in vias.items()}
    token = re.compile(r"\(|\)|[^\s()]+")
    for net in design["nets"].split(";"):
        if "ROUTED" not in net:
            continue
        routing = net[net.index("+ ROUTED") + len("+ ROUTED"):]
        for element in re.split(r"\bNEW\b", routing):
            words = token.findall(element)
            if not words:
                continue
            layer = words[0]
            point = None
            previous = None
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    point = (x, y)
                    if previous is not None and layer == "Metal1":
                        x1, x2 = sorted((previous[0], point[0]))
                        y1, y2 = sorted((previous[1], point[1]))
                        shapes.append((x1 - half, y1 - half, x2 + half, y2 + half))
                    previous = point
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                    if layer == "Metal1":
                        shapes.append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                    index = close + 1
                elif word in ("MASK", "TAPERRULE", "STYLE"):
                    index += 2
                elif word in ("TAPER", "VIRTUAL", "+", "SHAPE", "FIXED", "COVER", "ROUTED", "NOSHIELD"):
                    index += 1
                elif word in via_rects:
                    if point is None:
                        raise PlanError(f"via {word} without a point")
                    for rect in via_rects[word]:
                        shapes.append((point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3]))
                    index += 1
                elif word in design["def_vias"]:
                    if "Metal1" in design["def_vias"][word]:
                        raise PlanError(f"generated via {word} on Metal1 in a signal route is not handled")
                    index += 1
                elif re.fullmatch(r"(Metal|TopMetal|Via|TopVia)\d+\S*", word):
                    if not word.startswith(("Metal", "TopMetal")):
                        raise PlanError(f"unknown via {word}")
                    layer = word
                    index += 1
                else:
                    raise PlanError(f"unparsed route word {word!r}")
    return shapes


class Sites:
    """Free sites by row, with the sites that a Metal1 shape or a blockage takes."""

    def __init__(self, design, macros, shapes, spacing, skip_rows=()):
        self.rows = [row for row in design["rows"] if row["name"] not in skip_rows]
        self.rows.sort(key=lambda row: (row["y"], row["x"]))
        units = design["units"]
        self.height = int(round(macros_height(macros) * units))
        self.free = []
        self.clear = []
        for row in self.rows:
            self.free.append(bytearray(b"\x01") * row["count"])
            self.clear.append(bytearray(b"\x01") * row["count"])
        by_y = defaultdict(list)
        for index, row in enumerate(self.rows):
            by_y[row["y"]].append(index)
        self.by_y = by_y
        self.ys = sorted(by_y)
        for cell in design["cells"]:
            master = macros[cell["master"]]
            if cell["master"].startswith("sg13g2_fill"):
                continue
            width = int(round(master["width"] * units))
            height = int(round(master["height"] * units))
            self.take(self.free, cell["x"], cell["y"], cell["x"] + width, cell["y"] + height, 0)
        for box in design["blockages"]:
            self.take(self.free, *box, 0)
        grow = int(round(spacing * units))
        for box in shapes:
            self.take(self.clear, box[0], box[1], box[2], box[3], grow)

    def rows_over(self, y1, y2):
        for y in self.ys:
            if y < y2 and y + self.height > y1:
                yield from self.by_y[y]

    def take(self, sites, x1, y1, x2, y2, grow):
        x1 -= grow
        x2 += grow
        for index in self.rows_over(y1 - grow, y2 + grow):
            row = self.rows[index]
            first = max(0, (x1 - row["x"]) // row["step"])
            last = min(row["count"], -((row["x"] - x2) // row["step"]))
            for site in range(first, last):
                sites[index][site] = 0

    def usable(self, index, site, width, clear):
        if not all(self.free[index][site:site + width]):
            return False
        return not clear or all(self.clear[index][site:site + width])

    def place(self, width_sites, anchor_x, anchor_y, reach):
        """Nearest free run of width_sites to the anchor, by the cell's centre, clear of Metal1 within reach."""
        found = self.nearest(width_sites, anchor_x, anchor_y, True)
        if found is None or found[0] > reach:
            found = self.nearest(width_sites, anchor_x, anchor_y, False)
        if found is None:
            return None
        cost, index, site = found
        for s in range(site, site + width_sites):
            self.free[index][s] = 0
        row = self.rows[index]
        return row["x"] + site * row["step"], row["y"], row["orient"], all(self.clear[index][site:site + width_sites])

    def nearest(self, width_sites, anchor_x, anchor_y, clear):
        best = None
        order = sorted(range(len(self.ys)), key=lambda i: abs(self.ys[i] + self.height // 2 - anchor_y))
        for i in order:
            y = self.ys[i]
            dy = abs(y + self.height // 2 - anchor_y)
            if best is not None and dy >= best[0]:
                break
            for index in self.by_y[y]:
                row = self.rows[index]
                step = row["step"]
                target = int(round((anchor_x - row["x"]) / step - width_sites / 2))
                for offset in range(0, row["count"]):
                    found = None
                    for site in (target - offset, target + offset):
                        if 0 <= site <= row["count"] - width_sites and self.usable(index, site, width_sites, clear):
                            found = site
                            break
                    if found is not None:
                        cx = row["x"] + found * step + width_sites * step // 2
                        cost = abs(cx - anchor_x) + dy
                        if best is None or cost < best[0]:
                            best = (cost, index, found)
                        break
                    if best is not None and offset * step + dy >= best[0]:
                        break
        return best


def macros_height(macros):
    return macros["sg13g2_inv_1"]["height"]


def judged_cells(design, macros):
    units = design["units"]
    centres = []
    for cell in design["cells"]:
        master = macros[cell["master"]]
        if master["class"] != "CORE" or cell["master"].startswith(NOT_JUDGED) or cell["name"].startswith("spare_"):
            continue
        centres.append((cell["x"] + master["width"] * units / 2, cell["y"] + master["height"] * units / 2))
    if not centres:
        raise PlanError("no standard cells to judge")
    return centres


def anchors_on_grid(design, centres, columns, rows, sites):
    """One anchor per grid cell that holds standard cells: the cell nearest to the grid cell's centre."""
    xs = [row["x"] for row in sites.rows]
    x0 = min(xs)
    x1 = max(row["x"] + row["count"] * row["step"] for row in sites.rows)
    y0 = min(row["y"] for row in sites.rows)
    y1 = max(row["y"] for row in sites.rows) + sites.height
    pitch_x = (x1 - x0) / columns
    pitch_y = (y1 - y0) / rows
    members = defaultdict(list)
    for x, y in centres:
        i = min(int((x - x0) // pitch_x), columns - 1)
        j = min(int((y - y0) // pitch_y), rows - 1)
        members[(i, j)].append((x, y))
    anchors = []
    for (i, j) in sorted(members, key=lambda key: (key[1], key[0])):
        cx = x0 + (i + 0.5) * pitch_x
        cy = y0 + (j + 0.5) * pitch_y
        nearest = min(members[(i, j)], key=lambda point: abs(point[0] - cx) + abs(point[1] - cy))
        anchors.append(nearest)
    return anchors, pitch_x, pitch_y


def assign_functions(anchors, centres, counts, reach):
    """Functions per group: cover every cell within reach, then make up the counts far from the others."""
    import numpy
    points = numpy.array(centres)
    places = numpy.array(anchors)
    distance = numpy.abs(points[:, None, 0] - places[None, :, 0]) + numpy.abs(points[:, None, 1] - places[None, :, 1])
    within = distance <= reach
    contents = [[] for _ in anchors]
    for function in ["reg", "mux", "buf", "inv", "cplx", "simple"]:
        chosen = []
        uncovered = numpy.ones(len(points), dtype=bool)
        while uncovered.any():
            gain = (within & uncovered[:, None]).sum(axis=0)
            best = int(numpy.argmax(gain))
            if gain[best] == 0:
                raise PlanError(f"{function}: {int(uncovered.sum())} cells lie beyond every group's reach")
            chosen.append(best)
            uncovered &= ~within[:, best]
        while len(chosen) < counts[function]:
            taken = numpy.array([places[g] for g in chosen])
            gap = (numpy.abs(places[:, None, 0] - taken[None, :, 0]) + numpy.abs(places[:, None, 1] - taken[None, :, 1])).min(axis=1)
            load = numpy.array([len(contents[g]) + chosen.count(g) for g in range(len(anchors))])
            gap = gap - 1e9 * load
            chosen.append(int(numpy.argmax(gap)))
        for group in chosen:
            contents[group].append(function)
    for group, content in enumerate(contents):
        if not content:
            content.append("simple")
    return contents


def plan_spares(args, design, macros, vias, layers):
    units = design["units"]
    skip = set()
    if args.skip_fixed_rows:
        fixed_ys = {cell["y"] for cell in design["cells"] if cell["status"] == "FIXED" and macros[cell["master"]]["class"] == "CORE"}
        skip = {row["name"] for row in design["rows"] if row["y"] in fixed_ys}
    shapes = metal1_shapes(design, vias, layers["Metal1"])
    sites = Sites(design, macros, shapes, args.spacing, skip)
    centres = judged_cells(design, macros)
    columns, rows = (int(value) for value in args.grid.split("x"))
    anchors, pitch_x, pitch_y = anchors_on_grid(design, centres, columns, rows, sites)
    counts = {name: 0 for name in FUNCTIONS}
    for item in args.counts.split(","):
        name, value = item.split("=")
        if name not in counts:
            raise PlanError(f"unknown function {name}")
        counts[name] = int(value)
    contents = assign_functions(anchors, centres, counts, args.function_reach * units)

    step = design["rows"][0]["step"]
    used = defaultdict(int)
    groups = [[] for _ in anchors]
    crossed = 0

    def add(group, function):
        nonlocal crossed
        master = FUNCTIONS[function][used[function] % len(FUNCTIONS[function])]
        used[function] += 1
        index = sum(1 for member in groups[group] if member["function"] == function)
        width = int(round(macros[master]["width"] * units)) // step
        place = sites.place(width, anchors[group][0], anchors[group][1], args.clear_reach * units)
        if place is None:
            raise PlanError(f"no free site for a {function} of group {group}")
        crossed += not place[3]
        groups[group].append({"name": f"spare_g{group:02d}_{function}_{index}", "master": master,
                              "function": function, "place": place[:3],
                              "centre": (place[0] + macros[master]["width"] * units / 2,
                                         place[1] + macros[master]["height"] * units / 2)})

    for group, content in enumerate(contents):
        for function in sorted(content, key=lambda f: -macros[FUNCTIONS[f][0]]["width"]):
            add(group, function)

    # placed spares can sit off their anchors, so each function is topped up where a cell is out of reach
    import numpy
    points = numpy.array(centres)
    places = numpy.array(anchors)
    limit = args.function_limit * units
    for function in FUNCTIONS:
        while True:
            spares = numpy.array([member["centre"] for members in groups for member in members
                                  if member["function"] == function])
            reach = numpy.full(len(points), numpy.inf)
            for first in range(0, len(spares), 256):
                chunk = spares[first:first + 256]
                reach = numpy.minimum(reach, (numpy.abs(points[:, None, 0] - chunk[None, :, 0])
                                              + numpy.abs(points[:, None, 1] - chunk[None, :, 1])).min(axis=1))
            farthest = int(numpy.argmax(reach))
            if reach[farthest] <= limit:
                break
            near = int(numpy.argmin(numpy.abs(places[:, 0] - points[farthest, 0]) + numpy.abs(places[:, 1] - points[farthest, 1])))
            add(near, function)

    lines = []
    summary = defaultdict(int)
    for group, members in enumerate(groups):
        tag = f"spare_g{group:02d}"
        inputs = []
        for member in members:
            summary[member["function"]] += 1
            lines.append(f"cell {member['name']} {member['master']} {' '.join(str(v) for v in member['place'])}")
            for pin, (direction, use) in sorted(macros[member["master"]]["pins"].items()):
                if direction == "INPUT" and use not in ("POWER", "GROUND"):
                    inputs.append(f"{member['name']}/{pin}")
        for k in range(math.ceil(len(inputs) / TIE_LOADS)):
            tie = f"{tag}_tie_{k}"
            width = int(round(macros[TIE]["width"] * units)) // step
            place = sites.place(width, anchors[group][0], anchors[group][1], args.clear_reach * units)
            if place is None:
                raise PlanError(f"no free site for {tie}")
            crossed += not place[3]
            lines.append(f"cell {tie} {TIE} {place[0]} {place[1]} {place[2]}")
            lines.append(f"net {tie}_net {tie}/{TIE_PIN} " + " ".join(inputs[k * TIE_LOADS:(k + 1) * TIE_LOADS]))
            summary["tie"] += 1
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"spare plan: {len(anchors)} groups on a {columns} x {rows} grid of "
          f"{pitch_x / units:.1f} x {pitch_y / units:.1f} um, {len(shapes)} Metal1 shapes, {len(skip)} rows skipped")
    print("spare plan: " + ", ".join(f"{name} {summary[name]}" for name in list(FUNCTIONS) + ["tie"]))
    print(f"spare plan: {crossed} cells under Metal1 routes that the router must clear")


def plan_decap(args, design, macros, vias, layers):
    units = design["units"]
    shapes = metal1_shapes(design, vias, layers["Metal1"])
    sites = Sites(design, macros, shapes, args.spacing)
    widths = [(master, int(round(macros[master]["width"] * units)) // sites.rows[0]["step"]) for master in DECAPS]
    lines = []
    placed = defaultdict(int)
    for index, row in enumerate(sites.rows):
        free = bytearray(a & b for a, b in zip(sites.free[index], sites.clear[index]))
        site = 0
        while site < row["count"]:
            if not free[site]:
                site += 1
                continue
            end = site
            while end < row["count"] and free[end]:
                end += 1
            for master, width in widths:
                while end - site >= width:
                    lines.append(f"cell DECAP_{len(lines)} {master} {row['x'] + site * row['step']} {row['y']} {row['orient']}")
                    placed[master] += 1
                    site += width
            site = end
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"decap plan: {len(shapes)} Metal1 shapes; " + ", ".join(f"{master} {placed[master]}" for master in DECAPS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["spares", "decap"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--grid", default="5x8", help="grid columns x rows over the rows' extent")
    parser.add_argument("--counts", default="reg=8,cplx=40,simple=40,mux=8,inv=12,buf=12")
    parser.add_argument("--function-reach", type=float, default=280.0)
    parser.add_argument("--function-limit", type=float, default=285.0,
                        help="farthest that a standard cell may lie from a placed spare of each function, um")
    parser.add_argument("--clear-reach", type=float, default=20.0,
                        help="farthest from its anchor that a spare looks for sites clear of Metal1, um")
    parser.add_argument("--spacing", type=float, default=0.22, help="Metal1 spacing kept from signal shapes, um")
    parser.add_argument("--skip-fixed-rows", action="store_true", help="keep out of rows that hold fixed cells")
    args = parser.parse_args()
    try:
        macros, vias, layers = read_lefs(args.lef)
        if "Metal1" not in layers:
            raise PlanError("no Metal1 width in the LEFs")
        design = read_def(args.def_file, macros, vias)
        if args.mode == "spares":
            plan_spares(args, design, macros, vias, layers)
        else:
            plan_decap(args, design, macros, vias, layers)
    except PlanError as error:
        print(f"spare plan: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
