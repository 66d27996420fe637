#!/usr/bin/env python3
"""Holds a placed or routed DEF of track_tile or primula_enc to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 62.0
TILE_ASPECT = 1.5
TOP_ASPECT = 2.0
CHANNEL_MAX = 20.0
KEEPOUT = 300.0
TOP_LAYER = {"track_tile": "Metal4", "primula_enc": "Metal5"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHAINS = {"track_tile": {0: "clk_core", 1: "clk_core"},
          "primula_enc": {8: "clk_core", 9: "clk_core", 10: "clk_reg"}}
SLICE = re.compile(r"(?:^|[./])slice_([xyz])_([0-9]+)\[([0-9]+)\]")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "class": None}
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def statements(text):
    """Splits a DEF section body into '- ... ;' statements."""
    for chunk in re.split(r";\s*\n", text):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].strip()


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(2) if match else ""


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError("DEF has no units or die area")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(v) / scale for v in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    design["rows"] = rows

    components = {}
    for body in statements(section(text, "COMPONENTS")):
        words = body.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", body)
        if not place:
            raise CheckError(f"component without placement: {words[0]}")
        status, x, y, orient = place.groups()
        location = (int(x) / scale, int(y) / scale) if x is not None else None
        components[unescape(words[0])] = {"master": words[1], "status": status, "at": location, "orient": orient}
    design["components"] = components

    pins = {}
    for body in statements(section(text, "PINS")):
        name = unescape(body.split()[0])
        net = re.search(r"\+ NET (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        layer = re.search(r"\+ LAYER (\S+)", body)
        pins[name] = {"net": unescape(net.group(1)) if net else None, "use": use.group(1) if use else "SIGNAL",
                      "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
                      "layer": layer.group(1) if layer else None}
    design["pins"] = pins

    nets = {}
    wires = []
    for body in statements(section(text, "NETS")):
        name = unescape(body.split()[0])
        connections = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])]
        nets[name] = connections
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [^)]*\))+)", body):
            coords = [tuple(p.split()) for p in re.findall(r"\( ([^)]*) \)", points)]
            wires.append((name, layer, coords))
    design["nets"] = nets
    design["wires"] = wires

    special = []
    for body in statements(section(text, "SPECIALNETS")):
        name = body.split()[0]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)[^(]*((?: \( [^)]*\))+)", body):
            coords = [tuple(p.split()) for p in re.findall(r"\( ([^)]*) \)", points)]
            special.append((name, layer, int(width) / scale, coords))
    design["special"] = special

    blockages = {"placement": [], "routing": defaultdict(list)}
    for body in statements(section(text, "BLOCKAGES")):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if not rect:
            raise CheckError(f"unparsed blockage: {body[:60]}")
        box = [int(v) / scale for v in rect.groups()]
        layer = re.match(r"LAYER (\S+)", body)
        if layer:
            blockages["routing"][layer.group(1)].append(box)
        elif body.startswith("PLACEMENT") and "SOFT" not in body and "PARTIAL" not in body:
            blockages["placement"].append(box)
    design["blockages"] = blockages

    core = None
    if rows:
        core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), None]
    design["core_rows"] = core
    return design


def settings(level):
    path = f"flow/{level}.tcl"
    if not os.path.isfile(path):
        raise CheckError(f"no settings {path}")
    values = {}
    for line in open(path):
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip("{}\" ")
    return values


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(component, macros):
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF size for {component['master']}")
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return [x, y, x + width, y + height]


def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def check(args):
    report = Report()
    level = args.level
    values = settings(level)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    if level == "primula_enc":
        lefs += [os.path.join(sram, f"RM_IHPSG13_{kind}_256x32_c2_bm_bist.lef") for kind in ("1P", "2P")]
        lefs.append(args.block_lef)
    macros = read_lef(lefs)
    design = read_def(args.def_file)
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    for name, component in components.items():
        if component["at"] is None:
            raise CheckError(f"{name} is not placed")
        if component["master"] not in macros:
            raise CheckError(f"no LEF for {component['master']} ({name})")

    # outline
    if level == "track_tile":
        aspect = die_height / die_width
        report.result("aspect", abs(aspect - TILE_ASPECT) <= 0.02,
                      f"die {die_width:.2f} x {die_height:.2f} um, height over width {aspect:.3f} (target {TILE_ASPECT})")
    else:
        aspect = die_width / die_height
        report.result("aspect", abs(aspect - TOP_ASPECT) <= 0.15,
                      f"die {die_width:.2f} x {die_height:.2f} um, width over height {aspect:.3f} (about {TOP_ASPECT})")

    rows = design["rows"]
    if not rows:
        raise CheckError("DEF has no rows")
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows),
            max(r[1] for r in rows) + 3.78]

    blocks = {n: c for n, c in components.items() if macros[c["master"]]["class"] == "BLOCK"}
    cells = {n: c for n, c in components.items()
             if macros[c["master"]]["class"] == "CORE" and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap"))}

    def cell_area(items):
        return sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in items)

    # utilization, which the specification sets on the routed design; a placed design is held to it
    # after the growth that the clock tree and repair still add
    tolerance = 1.0 if args.routed else args.place_tolerance
    growth = 1.0 if args.routed else args.place_growth

    def projection(routed):
        return "" if args.routed else f", {routed:.1f}% with {100.0 * (growth - 1.0):.0f}% growth to routing"

    if level == "track_tile":
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100.0 * cell_area(cells.values()) / core_area
        routed = utilization * growth
        report.result("utilization", abs(routed - TARGET_UTILIZATION) <= tolerance,
                      f"core {utilization:.1f}%{projection(routed)} (target {TARGET_UTILIZATION:.0f} +- {tolerance:g})")
    else:
        tiles = sorted((c["at"][0], n) for n, c in blocks.items() if c["master"] == "track_tile")
        band_bottom = max(box_of(blocks[n], macros)[3] for _, n in tiles)
        band = [core[0], band_bottom, core[2], core[3]]
        band_area = (band[2] - band[0]) * (band[3] - band[1])
        taken = 0.0
        for name, component in blocks.items():
            box = box_of(component, macros)
            if box[1] >= band_bottom:
                taken += (box[2] - box[0]) * (box[3] - box[1])
        taken += KEEPOUT * KEEPOUT
        band_cells = [c for c in cells.values() if c["at"][1] >= band_bottom]
        utilization = 100.0 * cell_area(band_cells) / (band_area - taken)
        routed = utilization * growth
        report.result("utilization", abs(routed - TARGET_UTILIZATION) <= tolerance,
                      f"band {utilization:.1f}% of {band_area - taken:.0f} um2 free{projection(routed)} "
                      f"(target {TARGET_UTILIZATION:.0f} +- {tolerance:g})")

    # routing layers
    top_layer = values.get("signal_layers", "").split("-")[-1]
    report.result("layers_setting", top_layer == TOP_LAYER[level],
                  f"signal layers {values.get('signal_layers')} (top {TOP_LAYER[level]})")
    allowed = LAYERS[:LAYERS.index(TOP_LAYER[level]) + 1]
    high = sorted({layer for _, layer, _ in design["wires"] if layer not in allowed})
    report.result("layers_wires", not high,
                  f"{len(design['wires'])} signal wire segments, none above {TOP_LAYER[level]}" if not high
                  else f"signal wires on {', '.join(high)}")

    # pins by edge
    pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in pins.items() if p["at"] is None]
    if unplaced:
        raise CheckError(f"unplaced pins: {', '.join(unplaced[:5])}")

    def edge(pin):
        x, y = pin["at"]
        near = {"south": abs(y - die[1]), "north": abs(y - die[3]), "west": abs(x - die[0]), "east": abs(x - die[2])}
        return min(near, key=near.get)

    wrong = []
    if level == "track_tile":
        for name, pin in pins.items():
            want = "south" if name.startswith("adc_") else "north"
            if edge(pin) != want:
                wrong.append(f"{name} on {edge(pin)}")
        clock = pins.get("clk_core")
        if clock is None:
            raise CheckError("no clk_core pin")
        if abs(clock["at"][0] - (die[0] + die_width / 2)) > 0.01 * die_width:
            wrong.append(f"clk_core at x {clock['at'][0]:.2f}, not at the middle")
    else:
        tiles = sorted((c["at"][0], n) for n, c in blocks.items() if c["master"] == "track_tile")
        spans = [box_of(blocks[n], macros) for _, n in tiles]
        for name, pin in pins.items():
            match = re.match(r"adc_(?:sin|cos)(\d)\[", name)
            if name.startswith("adc_"):
                if edge(pin) != "south":
                    wrong.append(f"{name} on {edge(pin)}")
                elif match and not spans[int(match.group(1))][0] <= pin["at"][0] <= spans[int(match.group(1))][2]:
                    wrong.append(f"{name} not under tile {match.group(1)}")
            elif edge(pin) != "west":
                wrong.append(f"{name} on {edge(pin)}")
    report.result("pins", not wrong, f"{len(pins)} signal pins on their edges" if not wrong
                  else f"{len(wrong)} pins off their edge: {'; '.join(wrong[:6])}")

    # macros
    if level == "primula_enc":
        turned = [n for n, c in blocks.items() if c["orient"] != "N"]
        report.result("macro_orientation", not turned, f"{len(blocks)} macros, all R0" if not turned
                      else f"not R0: {', '.join(turned)}")

        tiles = sorted((c["at"][0], n) for n, c in blocks.items() if c["master"] == "track_tile")
        boxes = [box_of(blocks[n], macros) for _, n in tiles]
        gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
        level_rows = len({round(b[1], 3) for b in boxes}) == 1
        report.result("channels", len(boxes) == 4 and level_rows and all(0 <= g <= CHANNEL_MAX for g in gaps),
                      f"{len(boxes)} tiles in a row, channels {', '.join(f'{g:.2f}' for g in gaps)} um "
                      f"(at most {CHANNEL_MAX:g})")

        margins = {"south": boxes[0][1] - core[1], "west": boxes[0][0] - core[0], "east": core[2] - boxes[-1][2]}
        wanted = {"south": 30.0, "west": 40.0, "east": 40.0}
        off = [f"{side} {margins[side]:.2f}" for side in margins if abs(margins[side] - wanted[side]) > 3.78]
        report.result("margins", not off, ", ".join(f"{side} {value:.2f} um" for side, value in margins.items())
                      + " (30, 40 and 40 within a row)" if not off else f"margins off: {', '.join(off)}")

        placement = design["blockages"]["placement"]
        corner = [core[2] - KEEPOUT, core[3] - KEEPOUT, core[2], core[3]]
        found = [b for b in placement if all(abs(b[i] - corner[i]) < 0.5 for i in range(4))]
        layers = [layer for layer in LAYERS[:5] if any(all(abs(b[i] - corner[i]) < 0.5 for i in range(4))
                                                         for b in design["blockages"]["routing"].get(layer, []))]
        report.result("keepout_blockages", bool(found) and len(layers) == 5,
                      f"placement blockage {'found' if found else 'missing'} at the north-east corner, "
                      f"routing blockages on {', '.join(layers) or 'no layer'}")
        inside = [n for n, c in components.items() if overlaps(box_of(c, macros), corner)]
        report.result("keepout_cells", not inside, "no instance in the keep-out" if not inside
                      else f"{len(inside)} instances in the keep-out: {', '.join(inside[:5])}")
        crossing = set()
        for net, layer, coords in design["wires"]:
            points = []
            last = None
            for point in coords:
                if len(point) < 2:
                    continue
                # a '*' repeats the coordinate of the point before it
                x = last[0] if point[0] == "*" and last else point[0]
                y = last[1] if point[1] == "*" and last else point[1]
                last = (x, y)
                points.append((int(x) / design["scale"], int(y) / design["scale"]))
            for x, y in points:
                if corner[0] < x < corner[2] and corner[1] < y < corner[3]:
                    crossing.add(net)
        report.result("keepout_wires", not crossing, "no signal wire in the keep-out" if not crossing
                      else f"{len(crossing)} nets in the keep-out: {', '.join(sorted(crossing)[:5])}")
        grid = 0
        for net, layer, width, coords in design["special"]:
            for point in coords:
                if len(point) >= 2 and point[0] != "*" and point[1] != "*":
                    x, y = int(point[0]) / design["scale"], int(point[1]) / design["scale"]
                    if corner[0] + width < x < corner[2] - width and corner[1] + width < y < corner[3] - width:
                        grid += 1
        report.result("keepout_grid", grid == 0, "the grid stops at the keep-out" if not grid
                      else f"{grid} supply shapes inside the keep-out")

        srams = [n for n, c in blocks.items() if c["master"] != "track_tile"]
        east = [n for n in srams if box_of(blocks[n], macros)[2] > corner[0]]
        report.result("sram_keepout", len(srams) == 8 and not east,
                      f"{len(srams)} SRAMs, all west of the keep-out" if not east
                      else f"east of the keep-out's west edge: {', '.join(east)}")

        # lower row: learning table 0 at the west end and the correction tables; north row: learning 1 to 3
        lane = {}
        for name in srams:
            match = re.search(r"u_lane(\d+)\.u_(cor|learn)_ram", name)
            if match:
                lane[(match.group(2), int(match.group(1)))] = box_of(blocks[name], macros)
        faults = []
        if len(lane) != 8:
            faults.append(f"{len(lane)} SRAMs named by lane")
        else:
            lower = [lane[("learn", 0)]] + [lane[("cor", k)] for k in range(4)]
            north = [lane[("learn", k)] for k in range(1, 4)]
            if len({round(b[1], 3) for b in lower}) != 1:
                faults.append("the lower row is not level")
            if len({round(b[1], 3) for b in north}) != 1:
                faults.append("the north row is not level")
            if min(b[1] for b in north) < max(b[3] for b in lower):
                faults.append("the north row is not above the lower row")
            if lane[("learn", 0)][0] > min(b[0] for b in lower):
                faults.append("learning table 0 is not at the west end")
            xs = [lane[("cor", k)][0] for k in range(4)]
            if xs != sorted(xs):
                faults.append("correction tables out of track order")
            if min(b[1] for b in lower) < band_bottom:
                faults.append("the lower row reaches down among the tiles")
        report.result("sram_rows", not faults, "learning table 0 and the correction tables 0 to 3 in the lower row, "
                      "learning tables 1 to 3 in the north row" if not faults else "; ".join(faults))

    # scan chains, traced through the netlist
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    port_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if macros[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def domain(inst):
        term = (inst, "CLK")
        for _ in range(32):
            net = pin_net.get(term)
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return unescape(source[1])
            master = components[source[0]]["master"]
            term = (source[0], "CLK" if "CLK" in macros[master]["pins"] else "A")
        return None

    flops = [n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")]
    domains = {n: domain(n) for n in flops}

    def source_of(net):
        """The driver of a net, seen back through buffers and inverters."""
        for _ in range(64):
            source = driver(net)
            if source is None or source[0] == "PIN":
                return source
            master = components[source[0]]["master"]
            if not re.match(r"sg13g2_(buf|inv|dlygate)", master):
                return source
            inputs = [p for p, d in macros[master]["pins"].items() if d == "INPUT"]
            net = pin_net.get((source[0], inputs[0])) if inputs else None
            if net is None:
                return None
        return None

    def first_stage(inst):
        source = source_of(pin_net.get((inst, "D"), ""))
        foreign = source is None or source[0] == "PIN"
        if source and source[0] != "PIN":
            master = components[source[0]]["master"]
            foreign = master.startswith("sg13g2_tie") or (source[0] in domains and domains[source[0]] != domains[inst])
        if not foreign:
            return False
        readers = [c for c in nets.get(pin_net.get((inst, "Q"), ""), [])
                   if c[0] != "PIN" and c[1] != "SCD" and macros[components[c[0]]["master"]]["pins"].get(c[1]) == "INPUT"]
        # a register held at a constant, which synthesis keeps by name, feeds logic; a first stage feeds a second
        return len(readers) == 1 and readers[0][0] in domains and readers[0][1] == "D"

    def reached(net):
        """Loads of a net, seen through buffers and inverters that repair put in."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.append((inst, pin))
                    continue
                master = components[inst]["master"]
                if re.match(r"sg13g2_(buf|inv|dlygate)", master) and macros[master]["pins"].get(pin) == "INPUT":
                    out = [p for p, d in macros[master]["pins"].items() if d == "OUTPUT"]
                    if out and (inst, out[0]) in pin_net:
                        todo.append(pin_net[(inst, out[0])])
                elif macros[master]["pins"].get(pin) == "INPUT":
                    found.append((inst, pin))
        return found

    chained = set()
    problems = []
    lengths = []
    for chain, want in CHAINS[level].items():
        net = port_net.get(f"scan_in[{chain}]")
        if net is None or f"scan_out[{chain}]" not in port_net:
            problems.append(f"chain {chain} has no scan port net")
            continue
        order = []
        while True:
            loads = reached(net)
            if ("PIN", f"scan_out[{chain}]") in loads:
                break
            nexts = [inst for inst, pin in loads if pin == "SCD" and inst in domains]
            if len(nexts) != 1:
                problems.append(f"chain {chain} breaks after {len(order)} flops ({len(nexts)} SCD loads from {net})")
                break
            order.append(nexts[0])
            net = pin_net.get((nexts[0], "Q"))
            if net is None or len(order) > len(flops):
                problems.append(f"chain {chain} has no way on after {nexts[0]}")
                break
        if not problems or not problems[-1].startswith(f"chain {chain} "):
            others = sorted({domains[i] for i in order if domains[i] != want}, key=str)
            if others:
                problems.append(f"chain {chain} leaves {want} for {', '.join(map(str, others))}")
            if order and first_stage(order[-1]):
                problems.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
            lengths.append(f"{chain}:{len(order)}")
        chained.update(order)
    # spare registers have every input on a tie cell and join a chain only when a fix takes them
    def tied_spare(inst):
        if not inst.startswith("spare_"):
            return False
        for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
            source = driver(pin_net.get((inst, pin), ""))
            if source is None or source[0] == "PIN" or not components[source[0]]["master"].startswith("sg13g2_tie"):
                return False
        return True

    spares = [n for n in flops if n not in chained and tied_spare(n)]
    outside = [n for n in flops if n not in chained and n not in spares]
    if outside:
        problems.append(f"{len(outside)} scan flops in no chain, such as {outside[0]}")
    plain = [n for n, c in components.items() if re.match(r"sg13g2_dfr|sg13g2_dll|sg13g2_dlh", c["master"])]
    if plain:
        problems.append(f"{len(plain)} registers are no scan flops, such as {plain[0]}")
    stages = sum(1 for n in flops if first_stage(n))
    report.result("scan", not problems, f"chains {' '.join(lengths)} (chain:flops), one domain each, "
                  f"none of {stages} synchronizer first stages at an end, {len(spares)} tied spare registers off the chains"
                  if not problems else "; ".join(problems[:5]))

    # slice registers
    if level == "track_tile":
        slices = {}
        for name, component in components.items():
            match = SLICE.search(name)
            if match:
                word, stage, bit = match.group(1), int(match.group(2)), int(match.group(3))
                width = macros[component["master"]]["size"][0]
                slices[name] = (word, stage, bit, component["at"][0] + width / 2, component["at"][1], component["status"])
        if not slices:
            raise CheckError("no slice registers in the DEF")
        columns = defaultdict(list)
        for name, (word, stage, bit, x, y, status) in slices.items():
            columns[(word, bit)].append((x, y, stage, name, status))
        out = []
        loose = [n for n, s in slices.items() if s[5] not in ("FIXED", "FIRM", "COVER")]
        centre = {}
        for key, members in columns.items():
            xs = sorted(m[0] for m in members)
            centre[key] = xs[len(xs) // 2]
            out += [m[3] for m in members if abs(m[0] - centre[key]) > 0.5]
            by_stage = sorted(members, key=lambda m: m[2])
            out += [b[3] for a, b in zip(by_stage, by_stage[1:]) if b[1] < a[1]]
        width_xy = 1 + max([b for (w, b) in columns if w in "xy"], default=-1)
        order = []
        for bit in range(width_xy):
            order += [("x", bit), ("y", bit)]
        order += sorted([k for k in columns if k[0] == "z"], key=lambda k: k[1])
        order = [k for k in order if k in centre]
        unordered = [f"{a[0]}[{a[1]}]" for a, b in zip(order, order[1:]) if centre[b] <= centre[a]]
        ok = not out and not loose and not unordered
        report.result("slices", ok,
                      f"{len(slices)} slice registers in {len(columns)} columns, 0 out of column, all fixed" if ok
                      else "; ".join(part for part in (
                          f"{len(set(out))} out of column, such as {', '.join(sorted(set(out))[:3])}" if out else "",
                          f"{len(loose)} not fixed, such as {loose[0]}" if loose else "",
                          f"columns out of order at {', '.join(unordered[:4])}" if unordered else "") if part))
        if args.reference:
            before = read_def(args.reference)["components"]
            moved = [n for n in slices if n in before and before[n]["at"] != components[n]["at"]]
            report.result("slices_moved", not moved, "no slice register moved since the reference" if not moved
                          else f"{len(moved)} slice registers moved, such as {moved[0]}")

    print(f"{report.passed} passed, {report.failed} failed")
    return report.failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["track_tile", "primula_enc"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", default="build/track_tile/track_tile.lef")
    parser.add_argument("--routed", action="store_true", help="hold utilization within one point")
    parser.add_argument("--place-tolerance", type=float, default=5.0)
    parser.add_argument("--place-growth", type=float, default=1.0,
                        help="cell area growth from placement to the routed design")
    parser.add_argument("--reference", help="an earlier DEF whose slice registers must not have moved")
    args = parser.parse_args()
    try:
        ok = check(args)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_floorplan could not run: {error!r}")
        print("0 passed, 1 failed")
        sys.exit(1)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
