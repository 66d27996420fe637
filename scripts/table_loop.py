#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

PLAN = 13
LIMIT = 14
TRACKS = 4
SOURCE = re.compile(r"(?:^|\.)u_observer\.observer_(?:angle|velocity)\[")
CORRECTION = re.compile(r"(?:^|\.)u_input\.correction\[")
TILE_OUTPUTS = ("trk_valid", "trk_angle", "trk_velocity", "trk_residual", "trk_status")
TILE_INPUTS = ("cor_valid", "cor_angle")

# the lane's correction entries and their fill bookkeeping hold the word of an earlier lookup. A position
# takes an entry only after the tag compare on its own sector, which lies on the direct path, so paths
# through these registers carry older positions and are cut.
LANE_STATE = re.compile(r"(?:^|\.)u_lane\d\.(?:entry_\w+|most_recent|fill_\w+|lookup_\w+)(?:\[|\$|$)")

# a filled word waits one cycle in cor_capture before its entry holds it, and a later position in the same
# sector takes it from there into word_29. The position that looked it up takes it straight to edge 32.
FILL_BYPASS = (re.compile(r"\.cor_capture\["), re.compile(r"\.word_29\["))

# the table SRAMs are only read on the loop, and their write pins serve the register port
MACRO_READ = re.compile(r"_(?:ADDR|MEN|REN)$")


class CheckError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_liberty(paths):
    group = re.compile(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;')
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty {path}")
        text = strip_comments(open(path).read()).replace("\\\n", " ")
        stack = []
        cell = None
        for match in group.finditer(text):
            kind, name, close, key, value = match.groups()
            if kind:
                stack.append((kind, name.strip()))
                if kind == "cell":
                    cell = {"in": set(), "out": set(), "clock": set(), "async": set(), "sequential": False}
                    cells[name.strip()] = cell
                elif cell is not None and kind in ("ff", "latch", "statetable", "memory"):
                    cell["sequential"] = True
            elif close:
                if stack and stack.pop()[0] == "cell":
                    cell = None
            elif cell is not None and stack:
                value = value.strip().strip('"')
                kind, name = stack[-1]
                base = name.split("[")[0]
                if kind in ("pin", "bus") and key == "direction":
                    if value == "input":
                        cell["in"].add(base)
                    elif value == "output":
                        cell["out"].add(base)
                elif kind in ("pin", "bus") and key in ("clock", "clock_gate_clock_pin") and value == "true":
                    cell["clock"].add(base)
                elif kind in ("ff", "latch") and key in ("clocked_on", "enable"):
                    cell["clock"].update(re.findall(r"\w+", value))
                elif kind in ("ff", "latch") and key in ("clear", "preset"):
                    cell["async"].update(re.findall(r"\w+", value))
                elif kind == "pin" and key == "signal_type" and value in ("test_scan_in", "test_scan_enable"):
                    cell["async"].add(base)
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


def tokens(text):
    return re.findall(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\[[^\]]*\]|\d+|[(){},.;=:]", text)


def read_netlist(path, module):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    ports = {}
    widths = {}
    instances = []
    inside = False
    statement = []
    for word in tokens(strip_comments(open(path).read())) + [";"]:
        if word != ";" and word != "endmodule":
            statement.append(word)
            continue
        if word == "endmodule":
            inside = False
            statement = []
            continue
        if statement and statement[0] == "module":
            inside = statement[1] == module
            statement = []
            continue
        statement, words = [], statement
        if not inside or not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            width = None
            names = words[1:]
            if names and names[0].startswith("["):
                high, low = (int(v) for v in names[0][1:-1].split(":"))
                width = (high, low)
                names = names[1:]
            for name in names:
                if name != ",":
                    name = name.lstrip("\\")
                    widths[name] = width
                    if words[0] != "wire":
                        ports[name] = words[0]
        elif words[0] == "assign" and "=" in words:
            split = words.index("=")
            instances.append(("assign", f"assign{len(instances)}", {"Y": words[1:split], "A": words[split + 1:]}))
        elif len(words) > 2 and words[2] == "(":
            instances.append((words[0], words[1].lstrip("\\"), connections(words[3:-1])))
    if not instances:
        raise CheckError(f"{path}: module {module} not found or empty")
    return {"ports": ports, "widths": widths, "instances": instances}


def connections(words):
    pins = {}
    index = 0
    while index < len(words):
        if words[index] == ".":
            pin = words[index + 1]
            depth = 0
            start = index + 2
            index = start
            while True:
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            pins[pin] = words[start + 1:index]
        index += 1
    return pins


def bits(expression, widths):
    nets = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if word in "{},":
            index += 1
            continue
        if "'" in word:
            index += 1
            continue
        name = word.lstrip("\\")
        if index + 1 < len(expression) and expression[index + 1].startswith("[") and not word.startswith("\\"):
            nets.append(f"{name}{expression[index + 1]}")
            index += 2
            continue
        width = widths.get(name)
        if width:
            step = -1 if width[0] >= width[1] else 1
            nets.extend(f"{name}[{b}]" for b in range(width[0], width[1] + step, step))
        else:
            nets.append(name)
        index += 1
    return nets


def loops(successors):
    # registers on a loop of two or more registers, by Tarjan's components without recursion
    index, lowlink, stack, on_stack, found = {}, {}, [], set(), set()
    counter = 0
    for root in successors:
        if root in index:
            continue
        work = [(root, iter(successors[root]))]
        index[root] = lowlink[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            child = next(children, None)
            if child is not None:
                if child not in successors:
                    continue
                if child not in index:
                    index[child] = lowlink[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(successors[child])))
                elif child in on_stack:
                    lowlink[node] = min(lowlink[node], index[child])
                continue
            work.pop()
            if work:
                lowlink[work[-1][0]] = min(lowlink[work[-1][0]], lowlink[node])
            if lowlink[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                if len(component) > 1:
                    found.update(component)
    return found


class Graph:
    def __init__(self, netlist, cells, blocks=()):
        self.widths = netlist["widths"]
        self.loads = defaultdict(list)
        self.stages = {}
        self.looped = set()
        for cell, name, pins in netlist["instances"]:
            if cell in blocks:
                continue
            if cell == "assign":
                for number, (target, value) in enumerate(zip(bits(pins["Y"], self.widths), bits(pins["A"], self.widths))):
                    node = (f"{name}.{number}", False)
                    self.loads[value].append(node)
                    self.stages[node[0]] = (False, [target])
                continue
            if cell not in cells:
                raise CheckError(f"cell {cell} of {name} not in the Liberty files")
            info = cells[cell]
            stage = info["sequential"] or not info["out"] or cell.startswith("RM_")
            inputs = [net for pin, expr in pins.items() if pin in info["in"] and pin not in info["clock"]
                      and pin not in info["async"] and (not cell.startswith("RM_") or MACRO_READ.search(pin))
                      for net in bits(expr, self.widths)]
            outputs = [net for pin, expr in pins.items() if pin in info["out"] for net in bits(expr, self.widths)]
            node = (name, stage)
            for net in inputs:
                self.loads[net].append(node)
            self.stages[name] = (stage, outputs)

    def port_nets(self, names):
        return [net for name in names for net in bits([name], self.widths)]

    def registers_from(self, nets, cut):
        # registers reached through combinational logic, and every net on the way
        reached = set()
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, stage in self.loads.get(net, ()):
                if stage:
                    if not cut(name):
                        reached.add(name)
                else:
                    pending.extend(self.stages[name][1])
        return reached, seen

    def depth(self, sources, sink_nets, cut):
        # least and most register stages from the sources to the sink nets
        sink_nets = set(sink_nets)
        successors = {}
        ends = {}
        pending = list(sources)
        while pending:
            register = pending.pop()
            if register in successors:
                continue
            following, seen = self.registers_from(self.stages[register][1], cut)
            # a register that holds its value feeds itself, which adds no stage
            following.discard(register)
            following -= set(sources)
            if FILL_BYPASS[0].search(register):
                following = {name for name in following if not FILL_BYPASS[1].search(name)}
            ends[register] = bool(seen & sink_nets)
            successors[register] = following
            pending.extend(following)

        # registers on a loop hold state rather than pipeline a sample, so paths through them are cut
        looped = loops(successors)
        successors = {register: following - looped for register, following in successors.items()}
        self.looped |= looped

        useful = {register for register, end in ends.items() if end and register not in looped}
        growing = True
        while growing:
            growing = False
            for register, following in successors.items():
                if register not in useful and register not in looped and following & useful:
                    useful.add(register)
                    growing = True
        low, high, longest = {}, {}, {}

        def visit(register):
            if register in high:
                return
            counts = [(0, 0, None)] if ends[register] else []
            for following in sorted(successors[register] & useful):
                visit(following)
                counts.append((low[following] + 1, high[following] + 1, following))
            low[register] = min(count[0] for count in counts)
            high[register], _, longest[register] = max((count[1], count[2] or "", count[2]) for count in counts)

        sys.setrecursionlimit(100000)
        reaching = [register for register in sources if register in useful]
        for register in reaching:
            visit(register)
        if not reaching:
            return None
        path = [max(reaching, key=lambda register: (high[register], register))]
        while longest[path[-1]]:
            path.append(longest[path[-1]])
        return min(low[r] for r in reaching), max(high[r] for r in reaching), path


def main():
    parser = argparse.ArgumentParser(description="register stages of the table loop, observer to correction")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--expect", type=int, help="stage count that every track's loop must equal, as after an ECO")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        tile = read_netlist(args.tile_netlist, "track_tile")
        top = read_netlist(args.top_netlist, "primula_enc")
        for port in TILE_OUTPUTS + TILE_INPUTS:
            if port not in tile["ports"]:
                raise CheckError(f"track_tile has no port {port}")

        # tile: observer registers to each trk_* port, cor_* inputs to the correction register
        tile_graph = Graph(tile, cells)
        observers = [name for name in tile_graph.stages if SOURCE.search(name) and tile_graph.stages[name][0]]
        if not observers:
            raise CheckError("no observer_angle or observer_velocity registers in the tile netlist")
        never = lambda name: False
        first, _ = tile_graph.registers_from(tile_graph.port_nets(TILE_INPUTS), never)
        corrections = {name for name in first if CORRECTION.search(name)}
        if not corrections or first != corrections:
            raise CheckError(f"cor_* do not load the correction register alone: {sorted(first)[:4]}")
        print(f"track_tile: {len(observers)} observer registers, cor_* load {len(corrections)} correction registers")
        inside = {}

        # top: each trk_* port of tile k to the cor_* pins of the same tile
        top_graph = Graph(top, cells, blocks={"track_tile"})
        tiles = {name: pins for cell, name, pins in top["instances"] if cell == "track_tile"}
        cut_names = {name for name in top_graph.stages if LANE_STATE.search(name)}
        if not cut_names:
            raise CheckError("no lane state registers found to cut, so their names have changed")
        failed = []
        summary = []
        for track in range(TRACKS):
            pins = tiles.get(f"u_tile{track}")
            if pins is None:
                raise CheckError(f"primula_enc has no u_tile{track}")
            inputs = [net for port in TILE_INPUTS for net in bits(pins.get(port, []), top["widths"])]
            if not inputs:
                raise CheckError(f"u_tile{track} has no cor_* connection")
            totals = []
            for port in TILE_OUTPUTS:
                nets = bits(pins.get(port, []), top["widths"])
                captures, _ = top_graph.registers_from(nets, never)
                outside = top_graph.depth(sorted(captures), inputs, lambda name: name in cut_names)
                if outside is None:
                    continue
                if port not in inside:
                    inside[port] = tile_graph.depth(observers, tile_graph.port_nets([port]), never)
                if inside[port] is None:
                    continue
                low = inside[port][0] + outside[0] + 2
                high = inside[port][1] + outside[1] + 2
                totals.append((low, high))
                if high >= max(t[1] for t in totals):
                    longest = outside[2]
                print(f"track {track} {port}: tile {inside[port][0]}..{inside[port][1]}, "
                      f"top {outside[0] + 1}..{outside[1] + 1}, correction 1, total {low}..{high}")
            if not totals:
                failed.append(track)
                summary.append(f"track {track} no path")
                continue
            low = min(t[0] for t in totals)
            high = max(t[1] for t in totals)
            summary.append(f"track {track} {low}..{high}")
            if high > LIMIT:
                failed.append(track)
                print(f"track {track}, longest in the top: " + " > ".join(longest))
            elif args.expect is not None and (low, high) != (args.expect, args.expect):
                failed.append(track)
                print(f"track {track}: {low}..{high} stages, expected {args.expect}")
        print(f"registers cut: {len(cut_names)} lane state by name, {len(top_graph.looped)} top and "
              f"{len(tile_graph.looped)} tile on loops")
    except (CheckError, OSError, ValueError) as error:
        print(f"TABLE LOOP FAIL: {error}")
        return 1

    verdict = "FAIL" if failed else "PASS"
    print(f"TABLE LOOP {verdict}: {', '.join(summary)} register stages (limit {LIMIT}, plan {PLAN})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
