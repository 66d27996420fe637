#!/usr/bin/env python3
"""Plans ECO 3 on release 1.4's routed top: the gate list on spare cells, and the core reset tree split so that
the registers that feed the SRAM pin registers take the edge-aligned reset. Writes one connection a line."""
import argparse
import math
import re
import sys
from collections import defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
FANOUT = 8
DEPTH_COST = 40.0
UPPER_GROUP = 5
BUFFER_CELLS = ("sg13g2_buf_", "sg13g2_inv_")


class PlanError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|track_tile)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name] = (match.group(1), pins)
    if not cells:
        raise PlanError(f"no cells in {path}")
    return cells


def read_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    begin = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for match in pattern.finditer(text, begin, end):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Design:
    def __init__(self, cells, places):
        self.cells = cells
        self.places = places
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        if name not in self.cells:
            raise PlanError(f"no cell {name}")
        pins = self.cells[name][1]
        if pin not in pins:
            raise PlanError(f"no pin {name}/{pin}")
        return pins[pin]

    def place(self, name):
        if name not in self.places:
            raise PlanError(f"{name} is not placed")
        return self.places[name]

    def is_tie_low(self, net):
        source = self.driver.get(net)
        return source is not None and self.master(source[0]) == "sg13g2_tielo"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Plan:
    """the connections of the change, with the load count of every net as the change leaves it"""

    def __init__(self, design):
        self.design = design
        self.connections = []
        self.count = {net: len(loads) for net, loads in design.loads.items()}
        self.moved = {}
        self.spares_used = {}
        self.gate_loads = set()

    def connect(self, cell, pin, net):
        key = (cell, pin)
        old = self.moved.get(key, self.design.cells[cell][1].get(pin))
        if old is not None and pin not in OUTPUTS:
            self.count[old] = self.count.get(old, 0) - 1
        if pin not in OUTPUTS:
            self.count[net] = self.count.get(net, 0) + 1
        self.moved[key] = net
        self.connections.append((cell, pin, net))

    def room(self, net):
        return FANOUT - self.count.get(net, 0)

    def take_spare(self, function, near, masters):
        best = None
        for name, (x, y) in self.design.places.items():
            if not name.startswith("spare_g") or f"_{function}_" not in name or name in self.spares_used:
                continue
            if self.design.master(name) not in masters:
                continue
            d = distance((x, y), near)
            if best is None or d < best[0]:
                best = (d, name)
        if best is None:
            raise PlanError(f"no {function} spare left near {near[0]:.0f} {near[1]:.0f}")
        self.spares_used[best[1]] = function
        return best[1]


FUNCTIONS = {
    "mux": ("mux", {"sg13g2_mux2_1"}),
    "buf": ("buf", {"sg13g2_buf_4"}),
    "inv": ("inv", {"sg13g2_inv_4"}),
    "nand2": ("simple", {"sg13g2_nand2_1"}),
    "nor2": ("simple", {"sg13g2_nor2_1"}),
    "nand3": ("simple", {"sg13g2_nand3_1"}),
    "a21oi": ("cplx", {"sg13g2_a21oi_1"}),
    "a22oi": ("cplx", {"sg13g2_a22oi_1"}),
    "o21ai": ("cplx", {"sg13g2_o21ai_1"}),
    "reg": ("reg", {"sg13g2_sdfrbpq_1"}),
}


def read_gates(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] not in ("gate", "cut", "free", "split", "avoid"):
            raise PlanError(f"{path}:{number}: unreadable line")
        entries.append((number, words))
    return entries


def resolve(plan, reference, near=None):
    design = plan.design
    if reference.startswith("@"):
        cell, pin = reference[1:].rsplit("/", 1)
        return design.net(cell, pin)
    if reference == "tie1":
        # the nearest tie-high net with room, of the release's own ties
        best = None
        for net, (cell, pin) in design.driver.items():
            if design.master(cell) != "sg13g2_tiehi" or plan.room(net) < 1:
                continue
            d = distance(design.place(cell), near)
            if best is None or d < best[0]:
                best = (d, net)
        if best is None:
            raise PlanError("no tie-high net with room")
        return best[1]
    return "eco3_" + reference


def apply_gates(plan, entries, report):
    design = plan.design
    outputs = {}
    gates = [words for _, words in entries if words[0] == "gate"]
    # spares are taken nearest to the cells whose pins they read, in the list's order
    for words in gates:
        name, function = words[1], words[2]
        if function not in FUNCTIONS:
            raise PlanError(f"gate {name}: no spare function {function}")
        points = []
        for pin_ref in words[3:]:
            reference = pin_ref.split("=", 1)[1]
            if reference.startswith("@"):
                points.append(design.place(reference[1:].rsplit("/", 1)[0]))
            elif reference in outputs:
                points.append(design.place(outputs[reference][0]))
        if not points:
            raise PlanError(f"gate {name} reads no release pin to place it by")
        near = centre(points)
        spare = plan.take_spare(FUNCTIONS[function][0], near, FUNCTIONS[function][1])
        outputs[name] = (spare, near)
    for words in gates:
        name = words[1]
        spare, near = outputs[name]
        fields = []
        for pin_ref in words[3:]:
            pin, reference = pin_ref.split("=", 1)
            if reference == "-":
                continue
            old = design.cells[spare][1].get(pin)
            if old is None or not design.is_tie_low(old):
                raise PlanError(f"{spare}/{pin} is not on a tie")
            net = resolve(plan, reference, design.place(spare))
            if reference.startswith("@") and plan.room(net) < 1:
                raise PlanError(f"gate {name}: {net} has no room for another load")
            plan.connect(spare, pin, net)
            plan.gate_loads.add(net)
            fields.append(f"{pin}={net}")
        plan.connect(spare, output_pin(design, spare), "eco3_" + name)
        x, y = design.place(spare)
        report.append(f"  {name:<16} {spare:<22} {design.master(spare):<16} at {x:7.1f} {y:6.1f}  "
                      f"{distance((x, y), near):6.1f} um from its inputs  {' '.join(fields)}")
    for _, words in entries:
        if words[0] != "free":
            continue
        cell, pin = words[1].rsplit("/", 1)
        design.net(cell, pin)
        plan.connect(cell, pin, "-")
        report.append(f"  free {cell}/{pin}")
    for _, words in entries:
        if words[0] != "cut":
            continue
        pattern, pin = words[1].rsplit("/", 1)
        cells = sorted(cell for cell in design.cells if re.fullmatch(pattern, cell))
        if not cells:
            raise PlanError(f"cut {words[1]}: no such cell")
        for cell in cells:
            net = resolve(plan, words[2], design.place(cell))
            if plan.room(net) < 1:
                raise PlanError(f"cut {cell}/{pin}: no room on {net}")
            plan.connect(cell, pin, net)
            report.append(f"  cut {cell}/{pin} -> {net}")
    plan.outputs = outputs
    return outputs


def output_pin(design, spare):
    master = design.master(spare)
    if master.startswith("sg13g2_sdf"):
        return "Q"
    if master.startswith(("sg13g2_buf", "sg13g2_mux")):
        return "X"
    return "Y"


class Tree:
    """the core reset tree from its root net through buffers and inverters, with each net's parity and sinks"""

    def __init__(self, design, root):
        self.design = design
        self.root = root
        self.parent = {}
        self.children = defaultdict(list)
        self.sinks = defaultdict(list)
        self.parity = {root: 0}
        self.depth = {root: 0}
        self.driver_cell = {}
        stack = [root]
        while stack:
            net = stack.pop()
            for cell, pin in design.loads[net]:
                master = design.master(cell)
                if pin == "A" and master.startswith(BUFFER_CELLS):
                    out = design.cells[cell][1].get("X") or design.cells[cell][1].get("Y")
                    self.parent[out] = net
                    self.children[net].append(out)
                    self.driver_cell[out] = cell
                    self.parity[out] = self.parity[net] ^ (1 if master.startswith("sg13g2_inv") else 0)
                    self.depth[out] = self.depth[net] + 1
                    stack.append(out)
                else:
                    self.sinks[net].append((cell, pin))

    def nets(self):
        return list(self.parity)


def take_driver(plan, near):
    # a spare buffer, or a spare multiplexer whose select stays tied low, whichever is nearer; a buffer within
    # 200 um more is still preferred for its drive
    options = []
    for function, master, penalty in (("buf", "sg13g2_buf_4", 0.0), ("mux", "sg13g2_mux2_1", 200.0)):
        for name, point in plan.design.places.items():
            if name.startswith("spare_g") and f"_{function}_" in name and name not in plan.spares_used \
                    and plan.design.master(name) == master:
                options.append((distance(point, near) + penalty, name, function))
    if not options:
        raise PlanError("no spare buffer or multiplexer left")
    _, name, function = min(options)
    plan.spares_used[name] = function
    return name


def driver_input(design, cell):
    return "A0" if design.master(cell).startswith("sg13g2_mux") else "A"


def bisect(nodes, size=FANOUT):
    # halves along the longer side until each part fits one driver
    if len(nodes) <= size:
        return [nodes]
    xs = [point[0] for _, point in nodes]
    ys = [point[1] for _, point in nodes]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    nodes = sorted(nodes, key=lambda node: (node[1][axis], node[1][1 - axis], node[0]))
    parts = math.ceil(len(nodes) / size)
    cut = math.ceil(parts / 2) * len(nodes) // parts
    return bisect(nodes[:cut], size) + bisect(nodes[cut:], size)


def split_reset(plan, tree, is_edge, edge_root, radius, report):
    design = plan.design
    kind = {}

    def sink_kind(cell, pin):
        return "E" if pin == "RESET_B" and is_edge(cell) else "N"

    def subtree(net):
        if net in kind:
            return kind[net]
        kinds = {sink_kind(cell, pin) for cell, pin in tree.sinks[net]}
        for child in tree.children[net]:
            kinds |= subtree(child)
        kind[net] = kinds
        return kinds

    for net in tree.nets():
        subtree(net)
    for net in tree.nets():
        for cell, pin in tree.sinks[net]:
            if pin == "RESET_B" and tree.parity[net]:
                raise PlanError(f"{cell} takes the reset inverted")

    # whole subtrees of edge registers move as they are
    pure_roots = [net for net in tree.nets() if kind[net] == {"E"} and kind[tree.parent.get(net, net)] != {"E"}]
    if kind[tree.root] == {"E"}:
        raise PlanError("the whole tree feeds edge registers")
    pure_nets = set()
    for root in pure_roots:
        stack = [root]
        while stack:
            net = stack.pop()
            pure_nets.add(net)
            stack.extend(tree.children[net])

    # leaf nets of the mixed part take one kind each, by the majority of their sinks
    leaf = [net for net in tree.nets() if net not in pure_nets and not tree.children[net] and tree.sinks[net]]
    role = {}
    for net in leaf:
        edge = sum(1 for cell, pin in tree.sinks[net] if sink_kind(cell, pin) == "E")
        if edge and edge * 2 >= len(tree.sinks[net]):
            role[net] = "E"
    for net in tree.nets():
        if net in pure_nets:
            role[net] = "E"
        else:
            role.setdefault(net, "N")
        # a net that a new gate reads keeps the core reset
        if net in plan.gate_loads and role[net] == "E":
            if net in pure_nets:
                raise PlanError(f"a gate reads {net}, whose registers all take the edge-aligned reset")
            role[net] = "N"

    def place_of_net(net):
        return design.place(tree.driver_cell[net]) if net in tree.driver_cell else None

    base = dict(plan.count)

    # buffers between a net and the tree that will drive it: below the root of a moved subtree, or below the
    # core reset's root
    def edge_depth(net):
        depth = 0
        while net in pure_nets and tree.parent.get(net) in pure_nets:
            net = tree.parent[net]
            depth += 1
        return depth

    def assign():
        # each mover to the nearest net of its kind with room, edge registers first since their hosts are fewer
        plan.count = dict(base)
        movers = []
        for net in tree.nets():
            for cell, pin in tree.sinks[net]:
                if sink_kind(cell, pin) != role[net]:
                    movers.append((cell, pin, net, sink_kind(cell, pin)))
                    plan.count[net] -= 1
        hosts = {"E": [net for net in tree.nets() if role[net] == "E" and not tree.children[net]
                       and tree.parity[net] == 0],
                 "N": [net for net in tree.nets() if role[net] == "N" and tree.parity[net] == 0
                       and net != tree.root]}
        movers.sort(key=lambda m: (m[3] != "E", m[0]))
        moves = []
        failed = []
        far = 0
        for cell, pin, old, sink in movers:
            here = design.place(cell)
            best = None
            for net in hosts[sink]:
                if plan.count[net] >= FANOUT:
                    continue
                d = distance(here, place_of_net(net))
                if d > radius:
                    continue
                # each buffer more on the way costs as much as 40 um of wire, so that a pin keeps its depth
                deeper = edge_depth(net) if sink == "E" else max(0, tree.depth[net] - tree.depth[old])
                cost = d + DEPTH_COST * deeper
                if best is None or cost < best[0]:
                    best = (cost, net, d)
            if best is None:
                failed.append((cell, sink, best))
                continue
            plan.count[best[1]] += 1
            moves.append((cell, pin, best[1], sink))
            far = max(far, best[2])
        return moves, failed, far

    # a leaf net near an edge register without a host takes the edge reset too, until every pin has one
    for attempt in range(200):
        moves, failed, far = assign()
        print(f"eco3 plan: round {attempt}: {sum(1 for f in failed if f[1] == 'E')} edge and "
              f"{sum(1 for f in failed if f[1] == 'N')} other reset pins without a host")
        if not failed:
            break
        flipped = 0
        served = {}
        for cell, sink, _ in failed:
            if sink != "E":
                continue
            here = design.place(cell)
            near = [net for net, room in served.items()
                    if room > 0 and distance(here, place_of_net(net)) <= radius]
            if near:
                served[near[0]] -= 1
                continue
            # the net that displaces the fewest other registers
            options = [(sum(1 for c, p in tree.sinks[net] if sink_kind(c, p) == "N"),
                        distance(here, place_of_net(net)), net) for net in leaf
                       if role[net] == "N" and tree.parity[net] == 0 and net not in plan.gate_loads]
            options = [option for option in options if option[1] <= radius]
            if options:
                displaced, _, net = min(options)
                role[net] = "E"
                served[net] = FANOUT - (len(tree.sinks[net]) - displaced) - 1
                flipped += 1
        if not flipped:
            break
    if failed:
        for cell, sink, best in failed[:20]:
            report.append(f"  no host for {cell} ({sink}): nearest {best}")
        raise PlanError(f"{len(failed)} reset pins find no net of their kind within {radius} um")
    for cell, pin, net, _ in moves:
        plan.moved[(cell, pin)] = net
        plan.connections.append((cell, pin, net))

    # the edge tree above the leaf nets: groups of at most eight by halving the band, level by level, with
    # spare buffers taken from the top level down, so that the long upper nets get the nearest drivers
    # every edge net with registers hangs on it directly, so that the buffer chains of a moved subtree, which
    # served its way from the old root, drop out; a chain buffer left without loads has its output opened
    hosted = {net for _, _, net, kind in moves if kind == "E"}
    children = sorted((net for net in tree.nets() if role[net] == "E" and
                       (any(sink_kind(c, p) == "E" for c, p in tree.sinks[net]) or net in hosted)),
                      key=lambda net: place_of_net(net))
    nodes = [((tree.driver_cell[net],), design.place(tree.driver_cell[net])) for net in children]
    # the top level ends in two drivers beside the root, each taking half the band, so that no single net spans
    # the die
    hierarchy = []
    while True:
        size = FANOUT if not hierarchy else UPPER_GROUP
        if hierarchy and len(nodes) <= 2 * UPPER_GROUP:
            size = math.ceil(len(nodes) / 2)
        groups = bisect(nodes, size)
        hierarchy.append(groups)
        nodes = [(tuple(group), centre([point for _, point in group])) for group in groups]
        if len(nodes) <= 2:
            break
    root_place = design.place(plan.outputs[edge_root][0])
    driver_of = {}
    levels = []
    for level in range(len(hierarchy), 0, -1):
        for index, group in enumerate(hierarchy[level - 1]):
            near = centre([point for _, point in group]) if level < len(hierarchy) else root_place
            # buffers drive the leaf nets' buffers and inverters the long upper nets, in pairs; with an odd count
            # of upper levels the top one is a buffer
            odd_top = (len(hierarchy) - 1) % 2 == 1 and level == len(hierarchy)
            if level == 1 or odd_top:
                spare = take_driver(plan, near)
            else:
                spare = plan.take_spare("inv", near, {"sg13g2_inv_4"})
            driver_of[tuple(group)] = spare
            spread = max(distance(near, point) for _, point in group)
            levels.append((level, index, spare, len(group), spread, distance(near, design.place(spare))))
    for level in range(1, len(hierarchy) + 1):
        for index, group in enumerate(hierarchy[level - 1]):
            spare = driver_of[tuple(group)]
            net = f"eco3_edge_reset_{level}_{index}"
            plan.connect(spare, output_pin(design, spare), net)
            for key, _ in group:
                cell = key[0] if level == 1 else driver_of[key]
                plan.connect(cell, driver_input(design, cell), net)
    for group in hierarchy[-1]:
        top = driver_of[tuple(group)]
        plan.connect(top, driver_input(design, top), "eco3_" + edge_root)
    levels = [f"  level {level} group {index}: {spare} drives {count} within {spread:.0f} um of their centre, "
              f"{offset:.0f} um from it" for level, index, spare, count, spread, offset in sorted(levels)]

    report.append(f"  tree: {len(tree.nets())} nets, {sum(len(s) for s in tree.sinks.values())} sinks, "
                  f"{sum(1 for n in tree.nets() for c, p in tree.sinks[n] if sink_kind(c, p) == 'E')} edge registers")
    report.append(f"  whole edge subtrees moved: {len(pure_roots)} ({len(pure_nets)} nets)")
    report.append(f"  leaf nets given to the edge reset: {sum(1 for n in leaf if role[n] == 'E')} of {len(leaf)}")
    report.append(f"  reset pins moved to a net of their kind: {len(moves)} "
                  f"({sum(1 for m in moves if m[3] == 'E')} edge, {sum(1 for m in moves if m[3] == 'N')} other), "
                  f"farthest {far:.0f} um from the net's driver")
    report.extend(levels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--edge", required=True, help="patterns of the registers that take the edge-aligned reset")
    parser.add_argument("--radius", type=float, default=200.0, help="farthest reset pin from its new net's driver")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = []
    try:
        design = Design(read_netlist(args.netlist), read_places(args.def_path))
        plan = Plan(design)
        entries = read_gates(args.gates)
        for _, words in entries:
            if words[0] == "avoid":
                for name in words[1:]:
                    if name not in design.cells or not name.startswith("spare_g"):
                        raise PlanError(f"avoid: {name} is no spare")
                    plan.spares_used[name] = "avoided"
        patterns = [re.compile(line.split("#", 1)[0].strip()) for line in open(args.edge)
                    if line.split("#", 1)[0].strip()]
        if not patterns:
            raise PlanError(f"no patterns in {args.edge}")
        report.append("gates and cut pins")
        apply_gates(plan, entries, report)
        splits = [words for _, words in entries if words[0] == "split"]
        if len(splits) != 1:
            raise PlanError("the gate list needs exactly one split line")
        root = resolve(plan, splits[0][1])
        edge_root = splits[0][2]

        def is_edge(cell):
            return any(pattern.fullmatch(cell) for pattern in patterns)

        matched = [cell for cell in design.cells if is_edge(cell)]
        if not matched:
            raise PlanError("no register matches the edge patterns")
        for pattern in patterns:
            if not any(pattern.fullmatch(cell) for cell in matched):
                raise PlanError(f"pattern {pattern.pattern} matches no register")
        report.append("")
        report.append("core reset tree split")
        tree = Tree(design, root)
        found = {cell for net in tree.nets() for cell, pin in tree.sinks[net] if pin == "RESET_B" and is_edge(cell)}
        if set(matched) - found:
            raise PlanError(f"{len(set(matched) - found)} edge registers are not on the core reset tree, "
                            f"as {sorted(set(matched) - found)[0]}")
        split_reset(plan, tree, is_edge, edge_root, args.radius, report)
        over = sorted(net for net, count in plan.count.items() if count > FANOUT and (net.startswith("eco3_") or
                      any(cell for cell, pin in plan.connections if plan.moved.get((cell, pin)) == net)))
        if over:
            raise PlanError(f"nets over the fanout limit: {' '.join(over[:10])}")
    except (PlanError, OSError, ValueError) as error:
        print(f"eco3 plan: FAIL {error}")
        print("\n".join(report))
        return 1
    with open(args.out, "w") as handle:
        for cell, pin, net in plan.connections:
            handle.write(f"{cell} {pin} {net}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[-12:]))
    used = sum(1 for function in plan.spares_used.values() if function != "avoided")
    print(f"eco3 plan: {len(plan.connections)} connections, {used} spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
