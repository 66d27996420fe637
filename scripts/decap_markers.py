#!/usr/bin/env python3
"""Holds a DRC run of a tile with decap cells in its free sites to the run of the release tile."""

import argparse
import glob
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

DECAPS = ("sg13g2_decap_8", "sg13g2_decap_4")
FILLS = ("sg13g2_fill_2", "sg13g2_fill_1")
ORIENTS = ("N", "S", "FN", "FS")
METAL1 = "Metal1"
BIN = 4000
TOLERANCE = 1
SPACING = 180
RAIL = 220
REACH = 300
# a side of a marker takes the first of these kinds among the shapes on which its edge lies
KINDS = ("decap", "wire", "patch", "via", "cell", "rail")


class CheckError(Exception):
    pass


def microns(value):
    return value / 1000.0


def read_lef(paths):
    macros = {}
    vias = {}
    widths = {}
    cut_layers = set()
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        block = name = layer = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if block is None:
                if key == "LAYER" and len(words) == 2:
                    block, name = "layer", words[1]
                elif key == "VIA" and len(words) >= 2:
                    block, name, layer = "via", words[1], None
                    vias[name] = []
                elif key == "VIARULE" or key == "SITE":
                    block, name = "skip", words[1]
                elif key == "MACRO":
                    block, name, layer, pin = "macro", words[1], None, None
                    macros[name] = {"size": None, "rects": [], "origin": (0.0, 0.0)}
                elif words[-1] != ";":
                    block, name = "skip", words[0]
                continue
            if key == "END" and len(words) >= 2 and words[1] == name:
                block = name = None
                continue
            if block == "layer":
                if key == "WIDTH":
                    widths.setdefault(name, round(float(words[1]) * 1000))
                elif key == "TYPE" and words[1].upper() == "CUT":
                    cut_layers.add(name)
            elif block in ("via", "macro"):
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    values = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                    if len(values) < 4:
                        raise CheckError(f"{path}:{number}: unparsed RECT")
                    box = tuple(round(value * 1000) for value in values[-4:])
                    if block == "via":
                        vias[name].append((layer, box))
                    elif layer == METAL1:
                        macros[name]["rects"].append((pin, box))
                elif key == "POLYGON" and block == "macro" and layer == METAL1:
                    raise CheckError(f"{path}:{number}: Metal1 polygons are not read")
                elif block == "macro" and key == "PIN":
                    pin = words[1]
                elif block == "macro" and key == "OBS":
                    pin = "OBS"
                elif block == "macro" and key == "SIZE":
                    macros[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif block == "macro" and key == "ORIGIN":
                    macros[name]["origin"] = (float(words[1]), float(words[2]))
    for name, macro in macros.items():
        if macro["origin"] != (0.0, 0.0):
            raise CheckError(f"macro {name} has an origin off 0 0")
    if METAL1 not in widths:
        raise CheckError("no Metal1 width in the LEF")
    return macros, vias, widths, cut_layers


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return match.group(1)


def generated_vias(text, vias):
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        return
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) < 2:
            continue
        fields = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"unparsed via {words[1]} at {words[index]}")
            key = words[index + 1]
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}.get(key)
            if count is None:
                raise CheckError(f"via {words[1]}: {key} is not read")
            fields[key] = words[index + 2:index + 2 + count]
            index += 2 + count
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields["ROWCOL"])
        enclosure = [int(value) for value in fields["ENCLOSURE"]]
        bottom, _, top = fields["LAYERS"]
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        vias[words[1]] = [
            (bottom, (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])),
            (top, (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])),
        ]


def segment(start, end, width, start_extension, end_extension):
    half = width // 2
    if start[1] == end[1]:
        if start[0] <= end[0]:
            return (start[0] - start_extension, start[1] - half, end[0] + end_extension, end[1] + half)
        return (end[0] - end_extension, start[1] - half, start[0] + start_extension, end[1] + half)
    if start[0] == end[0]:
        if start[1] <= end[1]:
            return (start[0] - half, start[1] - start_extension, end[0] + half, end[1] + end_extension)
        return (start[0] - half, end[1] - end_extension, end[0] + half, start[1] + start_extension)
    raise CheckError(f"diagonal wire from {start} to {end}")


def route_shapes(words, special, widths, rule_widths, vias, cut_layers):
    """Metal1 shapes of one NETS or SPECIALNETS statement, as (kind, box)."""
    shapes = []
    rule = None
    routing = False
    layer = None
    width = 0
    point = None
    extension = 0
    joined = False
    virtual = False
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                word = "NEW"
                index += 1
            elif key == "NONDEFAULTRULE":
                rule = words[index + 2]
                index += 3
                continue
            elif key == "SHAPE" and routing:
                index += 3
                continue
            else:
                routing = False
                index += 2
                continue
        if not routing and word != "NEW":
            index += 1
            continue
        if word == "NEW":
            routing = True
            layer = words[index + 1]
            index += 2
            if special:
                width = int(words[index])
                index += 1
            else:
                width = rule_widths.get((rule, layer), widths.get(layer, 0))
            point = None
            joined = False
            virtual = False
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise CheckError(f"unparsed point {' '.join(values)} in {words[1]}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point_extension = int(values[2]) if len(values) == 3 else (0 if special else width // 2)
            if point is not None and joined and not virtual and layer == METAL1:
                shapes.append(("wire", segment(point, (x, y), width, extension, point_extension)))
            point = (x, y)
            extension = point_extension
            joined = True
            virtual = False
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:close])
            if layer == METAL1:
                shapes.append(("patch", (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)))
            index = close + 1
            continue
        if word == "VIRTUAL":
            virtual = True
            index += 1
            continue
        if word == "TAPER":
            width = widths.get(layer, 0)
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            if word == "STYLE" and layer == METAL1:
                raise CheckError(f"Metal1 wire style in {words[1]} is not read")
            index += 2
            continue
        if point is None or word not in vias:
            raise CheckError(f"unparsed word {word} in {words[1]}")
        if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            if words[index + 1] != "N":
                raise CheckError(f"via {word} in {words[1]} is turned")
            index += 1
        metals = []
        for via_layer, box in vias[word]:
            if via_layer in cut_layers:
                continue
            if via_layer not in metals:
                metals.append(via_layer)
            if via_layer == METAL1:
                shapes.append(("via", (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])))
        if layer in metals and len(metals) == 2:
            layer = metals[1 - metals.index(layer)]
            width = rule_widths.get((rule, layer), widths.get(layer, 0))
        joined = True
        index += 1
    return shapes


def read_def(path, macros, vias, widths, cut_layers):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or units.group(1) != "1000":
        raise CheckError(f"{path} is not in units of 1 nm")
    vias = dict(vias)
    generated_vias(text, vias)
    rule_widths = {}
    rules = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if rules:
        for statement in rules.group(1).split(";"):
            words = statement.split()
            if len(words) < 2:
                continue
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    rule_widths[(words[1], words[index + 1])] = int(words[index + 3])

    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not placed:
            raise CheckError(f"{path}: component {words[1]} is not placed")
        if words[2] not in macros:
            raise CheckError(f"{path}: no LEF macro {words[2]}")
        if placed.group(3) not in ORIENTS:
            raise CheckError(f"{path}: component {words[1]} is turned {placed.group(3)}")
        components[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3),
                                statement.split("+", 1)[1].strip())

    nets = section(text, "NETS", path)
    signal = []
    for statement in nets.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for kind, box in route_shapes(words, False, widths, rule_widths, vias, cut_layers):
            signal.append((kind, box, words[1]))
    rails = []
    for statement in section(text, "SPECIALNETS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for kind, box in route_shapes(words, True, widths, rule_widths, vias, cut_layers):
            rails.append(("rail", box, words[1]))
    return {"components": components, "signal": signal, "rails": rails, "nets": nets}


def placed_rects(macro, x, y, orient):
    width, height = macro["size"]
    for pin, (x0, y0, x1, y1) in macro["rects"]:
        if orient == "N":
            yield pin, (x + x0, y + y0, x + x1, y + y1)
        elif orient == "FS":
            yield pin, (x + x0, y + height - y1, x + x1, y + height - y0)
        elif orient == "FN":
            yield pin, (x + width - x1, y + y0, x + width - x0, y + y1)
        else:
            yield pin, (x + width - x1, y + height - y1, x + width - x0, y + height - y0)


class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for column in range(box[0] // BIN, box[2] // BIN + 1):
            for row in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[(column, row)].append((box, item))

    def near(self, box):
        seen = set()
        for column in range(box[0] // BIN, box[2] // BIN + 1):
            for row in range(box[1] // BIN, box[3] // BIN + 1):
                for entry in self.bins.get((column, row), ()):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry


def overlap(first, second, gap=0, strict=False):
    if strict:
        return (first[0] - gap < second[2] and second[0] < first[2] + gap and
                first[1] - gap < second[3] and second[1] < first[3] + gap)
    return (first[0] - gap <= second[2] and second[0] <= first[2] + gap and
            first[1] - gap <= second[3] and second[1] <= first[3] + gap)


def read_markers(folder, top):
    """Markers of a run_drc.py folder as (category, points, shape), and the categories that the deck wrote."""
    if not os.path.isdir(folder):
        raise CheckError(f"no DRC run folder {folder}")
    runs = sorted(glob.glob(os.path.join(folder, "drc_run_*.log")))
    if not runs:
        raise CheckError(f"{folder} holds no runner log")
    runner = open(runs[-1]).read()
    for line in runner.splitlines():
        if "exception" in line.lower() or "Traceback" in line:
            raise CheckError(f"{runs[-1]}: {line.strip()}")
    if "Total DRC Run time" not in runner:
        raise CheckError(f"{runs[-1]}: the run did not finish")
    tables = sorted(glob.glob(os.path.join(folder, "*.log")))
    tables = [path for path in tables if path not in runs]
    if not tables:
        raise CheckError(f"{folder} holds no table logs")
    for path in tables:
        text = open(path).read()
        if not re.search(r"KLayout DRC run for tables '.*' completed", text):
            raise CheckError(f"{path} did not complete")
    reports = glob.glob(os.path.join(folder, "*_full.lyrdb")) or glob.glob(os.path.join(folder, "*.lyrdb"))
    if len(reports) != 1:
        raise CheckError(f"{folder} holds {len(reports)} merged reports, not one")
    root = ElementTree.parse(reports[0]).getroot()
    categories = set()
    for category in root.find("categories").iter("category"):
        categories.add(category.findtext("name").strip("'"))
    places = {top: [("r0", 0, 0)]}
    for cell in root.find("cells").iter("cell"):
        name = cell.findtext("name")
        for reference in cell.iter("ref"):
            match = re.fullmatch(r"(r0|m0) \*1 (-?[0-9.e+-]+),(-?[0-9.e+-]+)", reference.findtext("trans").strip())
            if reference.findtext("parent") != top or not match:
                raise CheckError(f"{reports[0]}: cell {name} is placed as {reference.findtext('trans')}")
            places.setdefault(name, []).append((match.group(1), round(float(match.group(2)) * 1000),
                                                round(float(match.group(3)) * 1000)))
    markers = []
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        if cell not in places:
            raise CheckError(f"{reports[0]}: marker {category} in cell {cell} with no placement")
        for value in item.iter("value"):
            text = value.text or ""
            numbers = [round(float(number) * 1000) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
            if not numbers or len(numbers) % 2:
                raise CheckError(f"{reports[0]}: unparsed marker {text}")
            for mirror, dx, dy in places[cell]:
                points = [(x + dx, (-y if mirror == "m0" else y) + dy) for x, y in zip(numbers[0::2], numbers[1::2])]
                markers.append((category, tuple(points), text.split(":")[0]))
    return markers, categories, reports[0]


def edge_distance(points):
    (ax, ay), (bx, by), (cx, cy), (dx, dy) = points

    def point_to_edge(px, py, x0, y0, x1, y1):
        length = (x1 - x0) ** 2 + (y1 - y0) ** 2
        share = 0.0 if length == 0 else max(0.0, min(1.0, ((px - x0) * (x1 - x0) + (py - y0) * (y1 - y0)) / length))
        return math.hypot(px - x0 - share * (x1 - x0), py - y0 - share * (y1 - y0))

    return min(point_to_edge(ax, ay, cx, cy, dx, dy), point_to_edge(bx, by, cx, cy, dx, dy),
               point_to_edge(cx, cy, ax, ay, bx, by), point_to_edge(dx, dy, ax, ay, bx, by))


def on_boundary(x, y, box):
    if not (box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE):
        return False
    return min(abs(x - box[0]), abs(x - box[2]), abs(y - box[1]), abs(y - box[3])) <= TOLERANCE


def side(edge, shapes):
    (x0, y0), (x1, y1) = edge
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    probe = (int(x) - TOLERANCE, int(y) - TOLERANCE, int(x) + TOLERANCE + 1, int(y) + TOLERANCE + 1)
    found = [item for box, item in shapes.near(probe) if on_boundary(x, y, box)]
    if not found:
        return ("none", "no Metal1 shape", None)
    return min(found, key=lambda item: KINDS.index(item[0]))


def distance(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def interior(box, row_bottom, row_top):
    """A cell's Metal1 without the part in its rails, which the fill has as well."""
    clipped = (box[0], max(box[1], row_bottom + RAIL), box[2], min(box[3], row_top - RAIL))
    return clipped if clipped[1] < clipped[3] else None


def decap_gds(path, macros):
    """Metal1 of the decap cells in the kit's GDS against their LEF macros."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    lines = []
    for name in DECAPS:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"{path} has no cell {name}")
        drawn = db.Region(cell.begin_shapes_rec(layout.layer(8, 0))).merged()
        scale = layout.dbu * 1000
        lef = db.Region()
        for _, box in macros[name]["rects"]:
            lef.insert(db.Box(*(round(value / scale) for value in box)))
        difference = (drawn ^ lef.merged()).area() * layout.dbu * layout.dbu
        lines.append(f"{name}: GDS Metal1 {drawn.area() * layout.dbu ** 2:.4f} um2, "
                     f"LEF Metal1 {lef.merged().area() * layout.dbu ** 2:.4f} um2, differ by {difference:.4f} um2")
        if difference > 0:
            raise CheckError(f"{name}: GDS and LEF Metal1 differ by {difference:.4f} um2")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--probe-def", required=True)
    parser.add_argument("--probe-drc", required=True, help="run_drc.py folder of the probe GDS")
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--release-drc", required=True, help="run_drc.py folder of the release GDS")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cell-gds", help="kit GDS, whose decap Metal1 is held to the LEF")
    parser.add_argument("--top", default="track_tile")
    parser.add_argument("--examples", type=int, default=2, help="examples of each pair of sides")
    args = parser.parse_args()

    try:
        macros, vias, widths, cut_layers = read_lef(args.lef)
        for name in DECAPS + FILLS:
            if name not in macros:
                raise CheckError(f"no LEF macro {name}")
        gds_lines = decap_gds(args.cell_gds, macros) if args.cell_gds else []
        probe = read_def(args.probe_def, macros, vias, widths, cut_layers)
        release = read_def(args.release_def, macros, vias, widths, cut_layers)
        probe_markers, probe_categories, probe_report = read_markers(args.probe_drc, args.top)
        release_markers, release_categories, release_report = read_markers(args.release_drc, args.top)
    except CheckError as error:
        print(f"DECAP MARKERS FAIL: {error}")
        return 1
    failures = []
    for line in gds_lines:
        print(line)

    # cells and routes of the release
    spacer = set(DECAPS + FILLS)
    site_width = macros["sg13g2_fill_1"]["size"][0]
    kept = {name: entry for name, entry in release["components"].items() if entry[0] not in spacer}
    moved = [name for name, entry in kept.items() if probe["components"].get(name) != entry]
    added = [name for name, entry in probe["components"].items() if entry[0] not in spacer and name not in kept]
    masters = Counter(entry[0] for entry in probe["components"].values() if entry[0] in spacer)
    release_masters = Counter(entry[0] for entry in release["components"].values() if entry[0] in spacer)

    def free_sites(counts):
        return sum(count * macros[name]["size"][0] // site_width for name, count in counts.items())

    print(f"cells: {len(kept)} of the release, {len(moved)} moved or changed, {len(added)} added")
    print(f"nets: {'equal to' if probe['nets'] == release['nets'] else 'differ from'} the release's NETS section")
    print("free sites: release " + ", ".join(f"{release_masters[name]} {name}" for name in FILLS) +
          f", {free_sites(release_masters)} sites")
    print("free sites: probe " + ", ".join(f"{masters[name]} {name}" for name in DECAPS + FILLS) +
          f", {free_sites(masters)} sites, {free_sites({name: masters[name] for name in FILLS})} of them plain fill")
    if moved or added:
        failures.append(f"{len(moved)} release cells moved or changed, {len(added)} cells added")
    if probe["nets"] != release["nets"]:
        failures.append("the routes differ from the release")
    if free_sites(masters) != free_sites(release_masters):
        failures.append("the probe fills another number of sites than the release")

    # metal1 of the probe by source
    shapes = Index()
    signal = Index()
    decaps = {}
    for kind, box, net in probe["signal"]:
        shapes.add(box, (kind, f"{kind} of net {net}", net))
        signal.add(box, (kind, net))
    for kind, box, net in probe["rails"]:
        shapes.add(box, ("rail", net, net))
    neighbours = Index()
    for name, (master, x, y, orient, _) in probe["components"].items():
        macro = macros[master]
        outline = (x, y, x + macro["size"][0], y + macro["size"][1])
        if master in DECAPS:
            body = []
            for pin, box in placed_rects(macro, x, y, orient):
                full_width = box[0] == outline[0] and box[2] == outline[2]
                if full_width:
                    shapes.add(box, ("rail", pin, pin))
                else:
                    shapes.add(box, ("decap", f"{master} {name} {pin}", name))
                    body.append((pin, box, interior(box, outline[1], outline[3])))
            decaps[name] = (master, outline, body)
        elif master not in FILLS:
            for pin, box in placed_rects(macro, x, y, orient):
                shapes.add(box, ("cell", f"{pin} of {name} ({master})", name))
                inner = interior(box, outline[1], outline[3])
                if inner:
                    neighbours.add(inner, f"{pin} of {name} ({master})")

    # the outline rule, and shorts, which the deck cannot see
    breaking = Counter()
    shorted = Counter()
    for name, (master, outline, body) in decaps.items():
        if any(overlap(outline, box, SPACING, strict=True) for box, _ in signal.near(
                (outline[0] - SPACING, outline[1] - SPACING, outline[2] + SPACING, outline[3] + SPACING))):
            breaking[master] += 1
        if any(overlap(box, other) for _, box, _ in body for other, _ in signal.near(box)):
            shorted[master] += 1
    print("outline rule: " + ", ".join(f"{breaking[name]} of {masters[name]} {name}" for name in DECAPS) +
          f" have signal Metal1 within {microns(SPACING):.2f} um of their outline")
    print("shorts: " + ", ".join(f"{shorted[name]} {name}" for name in DECAPS) +
          " touch or overlap signal Metal1")
    if sum(shorted.values()):
        failures.append(f"{sum(shorted.values())} decap cells short to signal Metal1")

    # how near the decap's own Metal1 off the rails comes to signal Metal1 and to the neighbours' Metal1
    bands = (SPACING, 200, 220, REACH)
    signal_near = Counter()
    closest = []
    neighbour_closest = None
    inside = Counter()
    depth = 0
    for name, (master, outline, body) in decaps.items():
        entered = [min(other[2] - outline[0], outline[2] - other[0])
                   for other, _ in signal.near(outline) if overlap(outline, other, strict=True)]
        if entered:
            inside[master] += 1
            depth = max([depth] + entered)
        for pin, _, inner in body:
            if inner is None:
                continue
            window = (inner[0] - REACH, inner[1] - REACH, inner[2] + REACH, inner[3] + REACH)
            for other, (kind, net) in signal.near(window):
                gap = distance(inner, other)
                if gap < REACH:
                    signal_near[next(band for band in bands if gap < band)] += 1
                    closest.append((gap, other, kind, net, master, name, pin))
            for other, label in neighbours.near(window):
                gap = distance(inner, other)
                if neighbour_closest is None or gap < neighbour_closest[0]:
                    neighbour_closest = (gap, label, master, name, pin)
    closest.sort(key=lambda entry: entry[0])
    print("inside the outline: " + ", ".join(f"{inside[name]} {name}" for name in DECAPS) +
          f" have signal Metal1 inside their outline, as deep as {microns(depth):.3f} um")
    lower = 0
    band_text = []
    for band in bands:
        band_text.append(f"{signal_near[band]} under {microns(band):.2f} um" if lower == 0 else
                         f"{signal_near[band]} from {microns(lower):.2f} to {microns(band):.2f} um")
        lower = band
    print("decap Metal1 to signal Metal1: " + ", ".join(band_text))
    for gap, other, kind, net, master, name, pin in closest[:args.examples * 2]:
        centre = ((other[0] + other[2]) / 2, (other[1] + other[3]) / 2)
        print(f"closest {microns(gap):.3f} um at ({microns(centre[0]):.3f}, {microns(centre[1]):.3f}): "
              f"{kind} of net {net} against {pin} of {master} {name}")
    if neighbour_closest:
        gap, label, master, name, pin = neighbour_closest
        print(f"decap Metal1 to the neighbours' Metal1 off the rails: closest {microns(gap):.3f} um, "
              f"{label} against {pin} of {master} {name}")
    if signal_near[SPACING]:
        failures.append(f"{signal_near[SPACING]} pairs of decap and signal Metal1 under {microns(SPACING):.2f} um")

    # markers against the release run
    if probe_categories != release_categories:
        failures.append(f"the runs wrote other rule categories ({len(probe_categories)} against "
                        f"{len(release_categories)})")
    print(f"reports: {probe_report} against {release_report}")
    release_set = Counter((category, points) for category, points, _ in release_markers)
    probe_counts = Counter(category for category, _, _ in probe_markers)
    release_counts = Counter(category for category, _, _ in release_markers)
    new = []
    for category, points, shape in probe_markers:
        if release_set[(category, points)] > 0:
            release_set[(category, points)] -= 1
        else:
            new.append((category, points, shape))
    new_counts = Counter(category for category, _, _ in new)
    print(f"{'rule':<12} {'probe':>8} {'release':>8} {'new':>8}")
    for category in sorted(set(probe_counts) | set(release_counts) | {"M1.b"}):
        print(f"{category:<12} {probe_counts[category]:>8} {release_counts[category]:>8} {new_counts[category]:>8}")
    if new:
        failures.append(f"{len(new)} markers that the release run does not have")

    # new markers by the shapes on either side
    pairs = Counter()
    touched = defaultdict(set)
    shown = Counter()
    examples = []
    for category, points, shape in sorted(new, key=lambda marker: (marker[1][0][1], marker[1][0][0])):
        if shape != "edge-pair" or len(points) != 4:
            pairs[(category, "not an edge pair", "")] += 1
            continue
        first = side(points[0:2], shapes)
        second = side(points[2:4], shapes)
        first, second = sorted((first, second), key=lambda item: KINDS.index(item[0]) if item[0] in KINDS else 99)
        pairs[(category, first[0], second[0])] += 1
        for item in (first, second):
            if item[0] == "decap":
                touched[category].add(item[2])
        if shown[(category, first[0], second[0])] < args.examples:
            shown[(category, first[0], second[0])] += 1
            x = min(point[0] for point in points)
            y = min(point[1] for point in points)
            examples.append(f"{category} at ({microns(x):.3f}, {microns(y):.3f}), "
                            f"{microns(edge_distance(points)):.3f} um: {first[1]} ({first[0]}) "
                            f"against {second[1]} ({second[0]})")
    for (category, first, second), count in sorted(pairs.items()):
        print(f"new {category}: {count} between {first} and {second}")
    for category, names in sorted(touched.items()):
        kinds = Counter(decaps[name][0] for name in names)
        print(f"new {category}: touch {len(names)} decap cells (" +
              ", ".join(f"{kinds[name]} {name}" for name in DECAPS) + ")")
    for line in examples:
        print("example " + line)

    if failures:
        for failure in failures:
            print(f"fail {failure}")
        print("DECAP MARKERS FAIL")
        return 1
    print("DECAP MARKERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
