#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

import numpy as np

FUNCTIONS = {
    "reg": ("sg13g2_sdfrbpq_1",),
    "cplx": ("sg13g2_a22oi_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"),
    "simple": ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nand3_1"),
    "mux": ("sg13g2_mux2_1",),
    "inv": ("sg13g2_inv_4",),
    "buf": ("sg13g2_buf_4",),
}
TIE = "sg13g2_tielo"
TIE_LOADS = 8
SPARE = re.compile(r"spare_g(\d{2,})_([a-z]+)_(\d+)$")
UNJUDGED = re.compile(r"sg13g2_(?:fill|decap)_|sg13g2_antennanp$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
COMPONENT_KEYS = {"SOURCE", "EEQMASTER", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "MASKSHIFT", "PROPERTY"}
LEF_BLOCKS = {"PROPERTYDEFINITIONS", "UNITS", "SPACING", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
SUPPLY = {"POWER", "GROUND"}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        found = 0
        macro = pin = skip = None
        in_port = in_obs = False
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"

            # outside a macro
            if macro is None:
                if skip:
                    if words[0] == "END" and len(words) > 1 and words[1] == skip:
                        skip = None
                elif words[0] == "MACRO":
                    if len(words) != 2:
                        raise CheckError(f"{where}: unparsed MACRO line")
                    macro = words[1]
                    macros[macro] = {"class": None, "size": None, "pins": {}}
                    found += 1
                elif words[0] in LEF_BLOCKS and words[-1] != ";":
                    skip = words[1] if words[0] in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") else words[0]
                elif words == ["END", "LIBRARY"]:
                    break
                elif words[-1] != ";":
                    raise CheckError(f"{where}: unparsed line '{line.strip()[:60]}'")
                continue

            # inside a macro
            entry = macros[macro]
            if words[0] == "MACRO":
                raise CheckError(f"{where}: MACRO {macro} is not closed")
            if words[0] == "END":
                name = words[1] if len(words) > 1 else None
                if name is None:
                    in_port = in_obs = False
                elif pin is not None and name == pin:
                    pin = None
                elif name == macro:
                    macro = None
                continue
            if words[0] == "PORT":
                in_port = True
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "PIN" and not in_obs:
                if len(words) != 2:
                    raise CheckError(f"{where}: unparsed PIN line")
                pin = words[1]
                entry["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and not in_port:
                if words[0] == "DIRECTION":
                    entry["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE":
                    entry["pins"][pin]["use"] = words[1]
            elif pin is None and not in_obs:
                if words[0] == "CLASS" and entry["class"] is None:
                    entry["class"] = words[1]
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{where}: unparsed SIZE of {macro}")
                    entry["size"] = (float(words[1]), float(words[3]))
        if macro is not None:
            raise CheckError(f"{path}: MACRO {macro} is not closed")
        if skip:
            raise CheckError(f"{path}: {skip} is not closed")
        if not found:
            raise CheckError(f"{path} holds no MACRO")
    return macros


def sections(text, name, required=True):
    # patterns start at a newline rather than a multiline ^, which is far slower on a large DEF
    starts = list(re.finditer(rf"\n[ \t]*{name}[ \t]+(\d+)[ \t]*;", text))
    if not starts:
        if required:
            raise CheckError(f"DEF has no {name} section")
        return None, 0
    if len(starts) > 1:
        raise CheckError(f"DEF has {len(starts)} {name} sections")
    end = re.compile(rf"\n[ \t]*END[ \t]+{name}\b").search(text, starts[0].end())
    if not end:
        raise CheckError(f"DEF has no END {name}")
    return text[starts[0].end():end.start()], int(starts[0].group(1))


def statements(body, name):
    length = len(body)
    position = 0
    nonspace = re.compile(r"\S")
    while True:
        start = nonspace.search(body, position)
        if not start:
            return
        begin = start.start()
        if body[begin] != "-" or begin + 1 >= length or not body[begin + 1].isspace():
            raise CheckError(f"{name}: unparsed text '{body[begin:begin + 60].strip()}'")
        end = body.find(";", begin)
        while end != -1 and not (body[end - 1].isspace() and (end + 1 == length or body[end + 1].isspace())):
            end = body.find(";", end + 1)
        if end == -1:
            raise CheckError(f"{name}: statement without ';' at '{body[begin:begin + 60].strip()}'")
        yield body[begin + 1:end]
        position = end + 1


def connections(statement, section):
    """Net name and (component, pin) pairs ahead of the first net option."""
    option = re.search(r"(?<=\s)\+(?=\s)(?!\s+SYNTHESIZED\b)", statement)
    head = statement[:option.start()] if option else statement
    words = head.split()
    if not words or words[0] == "MUSTJOIN":
        raise CheckError(f"{section}: unparsed net '{head.strip()[:60]}'")
    pairs = []
    index = 1
    while index < len(words):
        if words[index] != "(":
            raise CheckError(f"{section}: unparsed connection in {words[0]} at '{words[index]}'")
        try:
            close = words.index(")", index)
        except ValueError:
            raise CheckError(f"{section}: open connection in {words[0]}")
        inside = words[index + 1:close]
        if len(inside) != 2 and inside[2:] != ["+", "SYNTHESIZED"]:
            raise CheckError(f"{section}: unparsed connection ( {' '.join(inside)} ) in {words[0]}")
        pairs.append((unescape(inside[0]), unescape(inside[1])))
        index = close + 1
    return unescape(words[0]), pairs


def read_def(path):
    try:
        text = "\n" + open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    if not re.search(r"\n[ \t]*END[ \t]+DESIGN\b", text):
        raise CheckError("DEF has no END DESIGN")
    units = re.search(r"\n[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text)
    if not units:
        raise CheckError("DEF has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    area = re.search(r"\n[ \t]*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not area:
        raise CheckError("DEF has no DIEAREA")
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    die = (min(c[0] for c in corners), min(c[1] for c in corners),
           max(c[0] for c in corners), max(c[1] for c in corners))

    # components
    body, declared = sections(text, "COMPONENTS")
    components = {}
    for statement in statements(body, "COMPONENTS"):
        words = statement.split()
        if len(words) < 2:
            raise CheckError(f"COMPONENTS: unparsed '{statement.strip()[:60]}'")
        name = unescape(words[0])
        if name in components:
            raise CheckError(f"COMPONENTS: {name} appears twice")
        status = at = orient = None
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise CheckError(f"COMPONENTS: unparsed '{' '.join(words[index:index + 4])}' in {name}")
            key = words[index + 1]
            index += 2
            if key in ("PLACED", "FIXED", "COVER"):
                point = words[index:index + 5]
                if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                    raise CheckError(f"COMPONENTS: unparsed placement of {name}")
                try:
                    at = (int(point[1]) / scale, int(point[2]) / scale)
                except ValueError:
                    raise CheckError(f"COMPONENTS: unparsed placement of {name}")
                status, orient = key, point[4]
                index += 5
            elif key == "UNPLACED":
                status = key
            elif key not in COMPONENT_KEYS:
                raise CheckError(f"COMPONENTS: unknown option + {key} in {name}")
            while index < len(words) and words[index] != "+":
                if key in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    raise CheckError(f"COMPONENTS: unparsed '{words[index]}' after + {key} in {name}")
                index += 1
        components[name] = (words[1], status, at, orient)
    if len(components) != declared:
        raise CheckError(f"COMPONENTS declares {declared} and holds {len(components)}")

    # nets
    body, declared = sections(text, "NETS")
    if re.search(r"\+\s+SUBNET\b", body):
        raise CheckError("NETS holds a SUBNET, which this check does not read")
    nets = {}
    for statement in statements(body, "NETS"):
        name, pairs = connections(statement, "NETS")
        if name in nets:
            raise CheckError(f"NETS: {name} appears twice")
        nets[name] = pairs
    if len(nets) != declared:
        raise CheckError(f"NETS declares {declared} and holds {len(nets)}")

    # supply nets, which may be left out
    special = {}
    body, declared = sections(text, "SPECIALNETS", required=False)
    if body is not None:
        for statement in statements(body, "SPECIALNETS"):
            name, pairs = connections(statement, "SPECIALNETS")
            special[name] = pairs
        if len(special) != declared:
            raise CheckError(f"SPECIALNETS declares {declared} and holds {len(special)}")

    return {"die": die, "components": components, "nets": nets, "special": special}


def ring(column, row, radius):
    if radius == 0:
        return [(column, row)]
    keys = [(column + step, row - radius) for step in range(-radius, radius + 1)]
    keys += [(column + step, row + radius) for step in range(-radius, radius + 1)]
    keys += [(column - radius, row + step) for step in range(1 - radius, radius)]
    keys += [(column + radius, row + step) for step in range(1 - radius, radius)]
    return keys


def nearest(points, targets):
    """Manhattan distance from every point to its nearest target, and which target that is."""
    distance = np.full(len(points), np.inf)
    which = np.full(len(points), -1)
    if not len(points) or not len(targets):
        return distance, which
    low = np.minimum(points.min(0), targets.min(0))
    span = np.maximum(points.max(0), targets.max(0)) - low
    side = max(math.sqrt(max(span[0], 1.0) * max(span[1], 1.0) / len(targets)), 1.0)

    buckets = defaultdict(list)
    for number, key in enumerate(map(tuple, np.floor((targets - low) / side).astype(int).tolist())):
        buckets[key].append(number)
    buckets = {key: np.array(members) for key, members in buckets.items()}
    members = defaultdict(list)
    for number, key in enumerate(map(tuple, np.floor((points - low) / side).astype(int).tolist())):
        members[key].append(number)
    reach = int(span.max() / side) + 2

    # a target r rings out is more than r - 1 bucket sides away, and the search ends when that passes the worst
    for (column, row), group in members.items():
        group = np.array(group)
        found = []
        worst = np.inf
        radius = 0
        while radius <= reach and (radius - 1) * side < worst:
            added = [buckets[key] for key in ring(column, row, radius) if key in buckets]
            if added:
                found += added
                chosen = np.concatenate(found)
                gaps = np.abs(points[group, None, :] - targets[None, chosen, :]).sum(2)
                best = gaps.argmin(1)
                distance[group] = gaps[np.arange(len(group)), best]
                which[group] = chosen[best]
                worst = distance[group].max()
            radius += 1
    return distance, which


def parse_counts(text):
    counts = {}
    for part in text.split(","):
        function, _, figure = part.partition("=")
        function = function.strip()
        if function not in FUNCTIONS or not figure.strip().isdigit() or function in counts:
            raise CheckError(f"--count '{part}' is not FUNCTION=NUMBER with a function of {', '.join(FUNCTIONS)}")
        counts[function] = int(figure)
    missing = [f for f in FUNCTIONS if f not in counts]
    if missing:
        raise CheckError(f"--count has no figure for {', '.join(missing)}")
    return counts


def listing(items, limit=3):
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return f"({len(items)}) {'; '.join(items[:limit])}{more}"


def read_used(path):
    # spare names from the reg and gate lines of a change's gate list
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] in ("reg", "gate"):
                names.add(words[2])
    if not names:
        raise CheckError(f"{path} names no spare")
    return names


def check(args):
    counts = parse_counts(args.count)
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    nets = design["nets"]
    die = design["die"]
    faults = defaultdict(list)

    unknown = sorted({c[0] for c in components.values() if c[0] not in macros})
    if unknown:
        raise CheckError(f"masters missing from the LEF: {', '.join(unknown[:5])}")
    for master in {c[0] for c in components.values()}:
        if macros[master]["size"] is None or macros[master]["class"] is None:
            raise CheckError(f"LEF gives no SIZE or CLASS for {master}")

    def centre(component):
        master, _, at, orient = component
        width, height = macros[master]["size"]
        if orient in TURNED:
            width, height = height, width
        return at[0] + width / 2, at[1] + height / 2

    def area(names):
        return sum(macros[components[n][0]]["size"][0] * macros[components[n][0]]["size"][1] for n in names)

    # spares and ties by name; spares that a change has taken are judged apart
    used = read_used(args.used) if args.used else set()
    used_spares = {}
    spares = {}
    ties = {}
    for name, (master, status, at, orient) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or (match.group(2) not in FUNCTIONS and match.group(2) != "tie"):
            faults["naming"].append(f"{name} is not spare_g<NN>_<function>_<k>")
            continue
        group, function = match.group(1), match.group(2)
        wanted = (TIE,) if function == "tie" else FUNCTIONS[function]
        if master not in wanted:
            faults["naming"].append(f"{name} is {master}, not {' or '.join(wanted)}")
            continue
        if at is None:
            faults["placement"].append(f"{name} is {status or 'without placement'}")
        elif not (die[0] <= at[0] <= die[2] and die[1] <= at[1] <= die[3]):
            faults["placement"].append(f"{name} at ({at[0]:.2f}, {at[1]:.2f}) is off the die")
        if name in used:
            used_spares[name] = (group, function)
            continue
        (ties if function == "tie" else spares)[name] = (group, function)
    missing = sorted(set(used) - set(used_spares))
    if missing:
        faults["used"].append(f"{missing[0]} of the change is no spare of this layout")

    # groups
    groups = defaultdict(list)
    for name, (group, _) in list(spares.items()) + list(ties.items()) + list(used_spares.items()):
        groups[group].append(name)
    print(f"groups {len(groups)} (want {args.groups})")
    for group in sorted(groups, key=int):
        placed = [centre(components[n]) for n in groups[group] if components[n][2] is not None]
        if placed:
            xs, ys = [p[0] for p in placed], [p[1] for p in placed]
            where = (f"centre ({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f}), "
                     f"spans {max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f} um")
        else:
            where = "not placed"
        print(f"  g{group}  {len(groups[group]):3d} cells  {where}")
        if not any(n in spares or n in used_spares for n in groups[group]):
            faults["groups"].append(f"g{group} holds tie cells only")
    if len(groups) != args.groups:
        faults["groups"].insert(0, f"{len(groups)} groups, not {args.groups}")

    # functions
    print("functions")
    for function, masters in FUNCTIONS.items():
        names = [n for n, s in spares.items() if s[1] == function]
        split = ", ".join(f"{m} {sum(1 for n in names if components[n][0] == m)}" for m in masters)
        print(f"  {function:<7s}{len(names):4d} (at least {counts[function]})  {split}")
        if len(names) < counts[function]:
            faults["count"].append(f"{function} has {len(names)} spares, under {counts[function]}")
    print(f"  tie    {len(ties):4d}  {TIE} {len(ties)}")

    # connections of spares and ties
    pin_nets = defaultdict(list)
    for net, pairs in nets.items():
        for component, pin in pairs:
            if component != "PIN" and component not in components:
                raise CheckError(f"net {net} connects {component}, which is not a component")
            if component in spares or component in ties or component in used_spares:
                pin_nets[(component, pin)].append(net)
    for (component, pin), on in pin_nets.items():
        if pin not in macros[components[component][0]]["pins"]:
            faults["connection"].append(f"{component} has no pin {pin} (net {on[0]})")
        elif len(on) > 1:
            faults["connection"].append(f"{component} {pin} is on {len(on)} nets")

    def pins_of(name, direction):
        return [p for p, info in macros[components[name][0]]["pins"].items()
                if info["use"] not in SUPPLY and info["direction"] == direction]

    tie_nets = {}
    for tie, (group, _) in ties.items():
        for pin, info in macros[components[tie][0]]["pins"].items():
            if info["use"] in SUPPLY and (tie, pin) in pin_nets:
                faults["connection"].append(f"{tie} {pin} is on the signal net {pin_nets[(tie, pin)][0]}")
        outputs = pins_of(tie, "OUTPUT")
        if len(outputs) != 1:
            raise CheckError(f"{TIE} has {len(outputs)} signal outputs in the LEF")
        on = pin_nets.get((tie, outputs[0]), [])
        if not on:
            continue
        if on[0] != f"{tie}_net":
            faults["ties"].append(f"{tie} drives {on[0]}, not {tie}_net")
        if on[0] in tie_nets:
            faults["ties"].append(f"{on[0]} has two tie drivers")
        tie_nets[on[0]] = (tie, group)
    unused = sorted(t for t in ties if (t, pins_of(t, "OUTPUT")[0]) not in pin_nets)

    loads = {}
    for net, (tie, group) in tie_nets.items():
        others = [(c, p) for c, p in nets[net] if c != tie]
        loads[net] = len(others)
        if len(others) > TIE_LOADS:
            faults["ties"].append(f"{net} has {len(others)} loads, over {TIE_LOADS}")
        for component, pin in others:
            if component == "PIN":
                faults["ties"].append(f"{net} reaches the port {pin}")
            elif component in ties:
                faults["ties"].append(f"{net} reaches the tie cell {component}")
            elif component in used_spares:
                continue
            elif component not in spares:
                faults["ties"].append(f"{net} feeds {component} {pin}, which is no spare")
            elif spares[component][0] != group:
                faults["ties"].append(f"{net} of g{group} is shared with g{spares[component][0]} ({component} {pin})")
    for net in nets:
        match = re.match(r"spare_g(\d{2,})_tie_\d+_net$", net)
        if match and net not in tie_nets:
            faults["ties"].append(f"{net} has no tie cell of g{match.group(1)} driving it")

    for spare, (group, _) in sorted(spares.items()):
        for pin, info in macros[components[spare][0]]["pins"].items():
            on = pin_nets.get((spare, pin), [])
            if info["use"] in SUPPLY:
                if on:
                    faults["connection"].append(f"{spare} {pin} is on the signal net {on[0]}")
            elif info["direction"] == "INPUT":
                if not on:
                    faults["inputs"].append(f"{spare} {pin} is not tied")
                elif on[0] not in tie_nets:
                    faults["inputs"].append(f"{spare} {pin} is on {on[0]}, which no tie cell drives")
                elif tie_nets[on[0]][1] != group:
                    faults["inputs"].append(f"{spare} {pin} is tied from g{tie_nets[on[0]][1]} ({on[0]})")
            elif info["direction"] == "OUTPUT":
                if on and len(nets[on[0]]) > 1:
                    others = [f"{c} {p}" for c, p in nets[on[0]] if c != spare]
                    faults["outputs"].append(f"{spare} {pin} drives {on[0]} with {others[0]}")
            else:
                faults["connection"].append(f"{spare} {pin} has direction {info['direction']} in the LEF")

    # a used spare drives logic from its output
    for spare in sorted(used_spares):
        outputs = pins_of(spare, "OUTPUT")
        on = pin_nets.get((spare, outputs[0]), []) if outputs else []
        if not on or len(nets[on[0]]) < 2:
            faults["used"].append(f"{spare} of the change drives nothing")
    if used_spares:
        taken = defaultdict(int)
        for _, function in used_spares.values():
            taken[function] += 1
        print(f"used by the change {len(used_spares)}: " + ", ".join(f"{f} {taken[f]}" for f in FUNCTIONS if taken[f]))

    # supply nets may name spares only by their supply pins
    for net, pairs in design["special"].items():
        for component, pin in pairs:
            if component == "PIN":
                continue
            if component in spares or component in ties:
                info = macros[components[component][0]]["pins"].get(pin)
                if info is None or info["use"] not in SUPPLY:
                    faults["connection"].append(f"{component} {pin} is on the supply net {net}")
                continue

            # a pattern such as ( * VDD! ) joins only the cells that have the pin
            if any(mark in component for mark in "*?["):
                for name in fnmatch.filter(list(spares) + list(ties), component):
                    info = macros[components[name][0]]["pins"].get(pin)
                    if info is not None and info["use"] not in SUPPLY:
                        faults["connection"].append(f"{name} {pin} is on the supply net {net}")

    tied = sum(loads.values())
    print(f"tie nets {len(tie_nets)}, {tied} spare inputs, at most {max(loads.values(), default=0)} loads a net"
          + (f", {len(unused)} tie cells unused ({unused[0]})" if unused else ""))

    # reach of the standard cells
    judged = [n for n, c in components.items()
              if c[2] is not None and macros[c[0]]["class"] == "CORE" and not UNJUDGED.match(c[0])
              and not n.startswith("spare_")]
    unplaced = sum(1 for n, c in components.items() if c[2] is None and not n.startswith("spare_"))
    if not judged:
        raise CheckError("DEF holds no standard cells to judge")
    points = np.array([centre(components[n]) for n in judged])
    print(f"standard cells judged {len(judged)}" + (f" ({unplaced} others not placed)" if unplaced else ""))

    short = {"any group" if f == "group" else f for f in args.short.split(",")} if args.short else set()

    def farthest(label, names, limit):
        names = [n for n in names if components[n][2] is not None]
        if not names:
            faults["reach"].append(f"no placed spare for {label}")
            print(f"  {label:<10s}none placed")
            return
        targets = np.array([centre(components[n]) for n in names])
        distance, which = nearest(points, targets)
        worst = int(distance.argmax())
        cell = judged[worst]
        x, y = points[worst]
        target = names[which[worst]]
        print(f"  {label:<10s}{cell} at ({x:.2f}, {y:.2f}) is {distance[worst]:.1f} um from {target} "
              f"(at most {limit:g})")
        if distance[worst] > limit:
            beyond = int((distance > limit).sum())
            text = f"{beyond} cells over {limit:g} um from {label}, farthest {cell} at {distance[worst]:.1f} um"
            if label in short:
                print(f"  listed short: {text}")
            else:
                faults["reach"].append(text)
        elif label in short:
            faults["reach"].append(f"{label} is listed short but every cell is within {limit:g} um")

    print("farthest standard cell")
    farthest("any group", list(spares), args.group_reach)
    for function in FUNCTIONS:
        farthest(function, [n for n, s in spares.items() if s[1] == function], args.function_reach)

    spare_area = area(spares)
    print(f"area spares {spare_area:.1f} um2, with tie cells {spare_area + area(ties):.1f} um2")

    for rule, items in faults.items():
        print(f"fail {rule} {listing(items)}")
    if faults:
        print(f"SPARES FAIL: {', '.join(faults)}")
        return False
    print(f"SPARES PASS: {len(groups)} groups, {len(spares)} spares, {len(ties)} tie cells")
    return True


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="standard cell LEF, then any block LEFs")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--count", required=True, help="least spares by function, as reg=20,cplx=60,...")
    parser.add_argument("--group-reach", type=float, required=True, help="um from every standard cell to a group")
    parser.add_argument("--function-reach", type=float, required=True,
                        help="um from every standard cell to each function")
    parser.add_argument("--used", help="gate list of a change whose spares are judged as used")
    parser.add_argument("--short", help="functions (or group, for any spare) that a change leaves out of reach of some cells, as group,reg")
    args = parser.parse_args()
    try:
        ok = check(args)
    except CheckError as error:
        print(f"fail: {error}")
        print("SPARES FAIL: the check could not run")
        return 1
    except Exception as error:
        print(f"fail: {error!r}")
        print("SPARES FAIL: the check stopped")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
