#!/usr/bin/env python3

import argparse
import collections
import importlib.util
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
import tempfile

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def default_old_lib(corner):
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib",
                        f"sg13g2_stdcell_{corner}.lib")


def default_new_lib(corner):
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib",
                        f"sg13g2_stdcell_{corner}.lib")


def default_lef():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")


def default_gds():
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")


class InputError(Exception):
    pass


# liberty reading

class Group:
    __slots__ = ("type", "args", "attrs", "cattrs", "groups", "line")

    def __init__(self, gtype, args, line):
        self.type = gtype
        self.args = args
        self.attrs = []     # (name, value) simple attributes, in order
        self.cattrs = []    # (name, [args]) complex attributes
        self.groups = []
        self.line = line

    def attr(self, name, default=None):
        for key, value in self.attrs:
            if key == name:
                return value
        return default

    def cattr(self, name):
        for key, value in self.cattrs:
            if key == name:
                return value
        return None

    def sub(self, gtype):
        return [g for g in self.groups if g.type == gtype]


_TOKEN = re.compile(r"""
    (?P<ws>(?:[ \t\r\n]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<str>"(?:[^"\\]|\\.|\\\r?\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
""", re.S | re.X)


def _tokens(text, path):
    pos, line, n = 0, 1, len(text)
    match = _TOKEN.match
    while pos < n:
        m = match(text, pos)
        if not m:
            raise InputError(f"{path}:{line}: cannot read Liberty near {text[pos:pos + 40]!r}")
        kind = m.lastgroup
        chunk = m.group(kind)
        if kind == "str":
            yield "str", re.sub(r"\\\r?\n", "", chunk[1:-1]), line
        elif kind in ("punct", "word"):
            yield kind, chunk, line
        line += chunk.count("\n")
        pos = m.end()


def parse_liberty(path):
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as err:
        raise InputError(f"cannot read {path}: {err}")
    toks = list(_tokens(text, path))
    i = 0

    def fail(msg):
        line = toks[min(i, len(toks) - 1)][2] if toks else 0
        raise InputError(f"{path}:{line}: {msg}")

    def parse_body(group):
        nonlocal i
        while i < len(toks):
            kind, tok, line = toks[i]
            if tok == "}" and kind == "punct":
                i += 1
                return
            if kind not in ("word", "str"):
                fail(f"unexpected {tok!r}")
            name = tok
            i += 1
            if i >= len(toks):
                fail("unexpected end of file")
            kind2, tok2, _ = toks[i]
            if kind2 == "punct" and tok2 == ":":
                i += 1
                parts = []
                while i < len(toks) and not (toks[i][0] == "punct" and toks[i][1] in ";}"):
                    parts.append(toks[i][1])
                    i += 1
                if i < len(toks) and toks[i][1] == ";":
                    i += 1
                group.attrs.append((name, " ".join(parts)))
            elif kind2 == "punct" and tok2 == "(":
                i += 1
                args, cur = [], []
                while i < len(toks) and not (toks[i][0] == "punct" and toks[i][1] == ")"):
                    k3, t3, _ = toks[i]
                    if k3 == "punct" and t3 == ",":
                        args.append(" ".join(cur))
                        cur = []
                    else:
                        cur.append(t3)
                    i += 1
                if cur or args:
                    args.append(" ".join(cur))
                i += 1  # ')'
                if i < len(toks) and toks[i][0] == "punct" and toks[i][1] == "{":
                    i += 1
                    sub = Group(name, args, line)
                    group.groups.append(sub)
                    parse_body(sub)
                else:
                    if i < len(toks) and toks[i][0] == "punct" and toks[i][1] == ";":
                        i += 1
                    group.cattrs.append((name, args))
            else:
                fail(f"expected ':' or '(' after {name!r}")
        if group.type != "__root__":
            fail(f"group {group.type}({','.join(group.args)}) not closed")

    root = Group("__root__", [], 0)
    parse_body(root)
    libs = root.sub("library")
    if not libs:
        raise InputError(f"{path}: no library group")
    return libs[0]


# boolean functions

class BoolExpr:
    # ! and postfix ' invert, ^ is xor, & * and juxtaposition are and, | + are or

    def __init__(self, text):
        self.text = text
        self.toks = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'^&*|+()]", text.replace("\\\"", ""))
        rest = re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'^&*|+()\s]", "", text)
        if rest:
            raise ValueError(f"cannot read function {text!r}")
        self.pos = 0
        self.tree = self._or()
        if self.pos != len(self.toks):
            raise ValueError(f"cannot read function {text!r}")

    def _peek(self):
        return self.toks[self.pos] if self.pos < len(self.toks) else None

    def _or(self):
        node = self._and()
        while self._peek() in ("|", "+"):
            self.pos += 1
            node = ("or", node, self._and())
        return node

    def _and(self):
        node = self._xor()
        while True:
            tok = self._peek()
            if tok in ("&", "*"):
                self.pos += 1
                node = ("and", node, self._xor())
            elif tok is not None and (tok in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", tok)):
                node = ("and", node, self._xor())  # juxtaposition
            else:
                return node

    def _xor(self):
        node = self._unary()
        while self._peek() == "^":
            self.pos += 1
            node = ("xor", node, self._unary())
        return node

    def _unary(self):
        tok = self._peek()
        if tok == "!":
            self.pos += 1
            node = ("not", self._unary())
        elif tok == "(":
            self.pos += 1
            node = self._or()
            if self._peek() != ")":
                raise ValueError(f"unbalanced parenthesis in {self.text!r}")
            self.pos += 1
        elif tok in ("0", "1"):
            self.pos += 1
            node = ("const", tok == "1")
        elif tok is not None and re.match(r"[A-Za-z_]", tok):
            self.pos += 1
            node = ("var", tok)
        else:
            raise ValueError(f"cannot read function {self.text!r}")
        while self._peek() == "'":
            self.pos += 1
            node = ("not", node)
        return node

    def variables(self, node=None, out=None):
        node = self.tree if node is None else node
        out = set() if out is None else out
        if node[0] == "var":
            out.add(node[1])
        elif node[0] != "const":
            for child in node[1:]:
                self.variables(child, out)
        return out

    def evaluate(self, env, node=None):
        node = self.tree if node is None else node
        op = node[0]
        if op == "var":
            return env[node[1]]
        if op == "const":
            return node[1]
        if op == "not":
            return not self.evaluate(env, node[1])
        a, b = self.evaluate(env, node[1]), self.evaluate(env, node[2])
        return (a and b) if op == "and" else (a or b) if op == "or" else (a != b)


def truth_table(expr, names):
    bits = []
    for k in range(1 << len(names)):
        env = {name: bool((k >> j) & 1) for j, name in enumerate(names)}
        bits.append("1" if expr.evaluate(env) else "0")
    return "".join(bits)


def bool_equal(a_text, b_text):
    try:
        a, b = BoolExpr(a_text), BoolExpr(b_text)
    except ValueError:
        return None
    names = sorted(a.variables() | b.variables())
    if len(names) > 16:
        return None
    return truth_table(a, names) == truth_table(b, names)


def bool_canon(text):
    if text is None:
        return ""
    try:
        expr = BoolExpr(text)
    except ValueError:
        return "txt:" + re.sub(r"\s+", "", text)
    names = sorted(expr.variables())
    table = truth_table(expr, names)
    # drop variables the function does not depend on
    keep = []
    for j, name in enumerate(names):
        step = 1 << j
        if any(table[k] != table[k ^ step] for k in range(len(table))):
            keep.append(name)
    if keep != names:
        table = truth_table(expr, keep)
    return ",".join(keep) + ":" + table


# library

_UNIT_NS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0, "10ns": 10.0, "1us": 1e3}
_CAP_PF = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}


def _floats(args):
    out = []
    for arg in args:
        for part in arg.replace("\\", " ").split(","):
            part = part.strip().strip('"').strip()
            if part:
                out.append(float(part))
    return out


class Table:

    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values
        size = 1
        for axis in axes:
            size *= len(axis)
        if size != len(values):
            raise InputError(f"table has {len(values)} values for axes of sizes {[len(a) for a in axes]}")

    @staticmethod
    def _index(axis, x):
        # outside the axis the first or last segment is used, which extrapolates as OpenSTA does
        n = len(axis)
        if n < 2 or x <= axis[0]:
            return 0
        if x >= axis[-1]:
            return n - 2
        lo, hi = 0, n - 1
        while hi - lo > 1:
            mid = (lo + hi) // 2
            if x >= axis[mid]:
                lo = mid
            else:
                hi = mid
        return lo

    def lookup(self, point):
        xs = []
        for var in self.variables:
            if var not in point:
                raise KeyError(var)
            xs.append(point[var])
        extrap = False
        for axis, x in zip(self.axes, xs):
            if len(axis) > 1 and (x < axis[0] - 1e-12 or x > axis[-1] + 1e-12):
                extrap = True
        if not self.axes:
            return self.values[0], False
        if len(self.axes) == 1:
            axis, x = self.axes[0], xs[0]
            if len(axis) == 1:
                return self.values[0], extrap
            i = self._index(axis, x)
            x0, x1 = axis[i], axis[i + 1]
            t = (x - x0) / (x1 - x0)
            return (1 - t) * self.values[i] + t * self.values[i + 1], extrap
        if len(self.axes) == 2:
            a1, a2 = self.axes
            n2 = len(a2)

            def v(i, j):
                return self.values[i * n2 + j]
            x1, x2 = xs
            if len(a1) == 1 and len(a2) == 1:
                return self.values[0], extrap
            if len(a1) == 1:
                j = self._index(a2, x2)
                t = (x2 - a2[j]) / (a2[j + 1] - a2[j])
                return (1 - t) * v(0, j) + t * v(0, j + 1), extrap
            if len(a2) == 1:
                i = self._index(a1, x1)
                t = (x1 - a1[i]) / (a1[i + 1] - a1[i])
                return (1 - t) * v(i, 0) + t * v(i + 1, 0), extrap
            i, j = self._index(a1, x1), self._index(a2, x2)
            d1 = (x1 - a1[i]) / (a1[i + 1] - a1[i])
            d2 = (x2 - a2[j]) / (a2[j + 1] - a2[j])
            value = ((1 - d1) * (1 - d2) * v(i, j) + d1 * (1 - d2) * v(i + 1, j)
                     + d1 * d2 * v(i + 1, j + 1) + (1 - d1) * d2 * v(i, j + 1))
            return value, extrap
        raise InputError("three-dimensional tables are not handled")


TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
                "fall_constraint", "rise_power", "fall_power", "power", "retaining_rise", "retaining_fall",
                "retain_rise_slew", "retain_fall_slew", "ocv_sigma_cell_rise", "ocv_sigma_cell_fall",
                "ocv_sigma_rise_transition", "ocv_sigma_fall_transition", "receiver_capacitance1_rise",
                "receiver_capacitance1_fall", "receiver_capacitance2_rise", "receiver_capacitance2_fall",
                "output_current_rise", "output_current_fall", "compact_ccs_rise", "compact_ccs_fall"}
FUNCTION_ATTRS = {"function", "three_state", "next_state", "clocked_on", "clocked_on_also", "clear", "preset",
                  "enable", "enable_also", "data_in", "state_function", "x_function", "internal_node"}
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "clock_gating"}
CAP_ATTRS = {"capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
             "fall_capacitance_range", "max_capacitance", "min_capacitance", "max_transition",
             "min_transition", "max_fanout", "min_fanout", "fanout_load"}
PIN_ATTRS = {"direction", "clock", "pg_type", "signal_type", "test_output_only", "nextstate_type",
             "clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_obs_pin",
             "clock_gate_out_pin", "is_pad", "three_state"}
POWER_VALUE_ATTRS = {"cell_leakage_power", "value"}


class Library:
    def __init__(self, path):
        self.path = path
        self.root = parse_liberty(path)
        self.name = self.root.args[0] if self.root.args else "?"
        self.revision = (re.search(r"Revision:\s*([^\s$]+)", self.root.attr("revision", "") or "")
                         or re.search(r"(.*)", self.root.attr("revision", "?") or "?")).group(1)
        tu = (self.root.attr("time_unit", "1ns") or "1ns").strip('"').replace(" ", "").lower()
        if tu not in _UNIT_NS:
            raise InputError(f"{path}: time_unit {tu!r} not handled")
        self.time_ns = _UNIT_NS[tu]
        cap = self.root.cattr("capacitive_load_unit") or ["1", "pf"]
        unit = cap[1].strip().strip('"').lower() if len(cap) > 1 else "pf"
        if unit not in _CAP_PF:
            raise InputError(f"{path}: capacitive_load_unit {cap} not handled")
        self.cap_pf = float(cap[0]) * _CAP_PF[unit]
        self.templates = {}
        for gtype in ("lu_table_template", "power_lut_template", "output_current_template"):
            for g in self.root.sub(gtype):
                variables = []
                for k in (1, 2, 3):
                    v = g.attr(f"variable_{k}")
                    if v:
                        variables.append(v.strip('"'))
                axes = []
                for k in range(1, len(variables) + 1):
                    idx = g.cattr(f"index_{k}")
                    axes.append(_floats(idx) if idx else None)
                self.templates[g.args[0].strip('"') if g.args else ""] = (variables, axes)
        self.cells = collections.OrderedDict()
        for g in self.root.sub("cell"):
            self.cells[g.args[0].strip('"')] = g

    def table(self, group):
        tname = group.args[0].strip('"') if group.args else "scalar"
        if tname == "scalar":
            variables, axes = [], []
        else:
            if tname not in self.templates:
                raise InputError(f"{self.path}:{group.line}: template {tname} not defined")
            variables, taxes = self.templates[tname]
            axes = []
            for k, tax in enumerate(taxes, 1):
                own = group.cattr(f"index_{k}")
                axes.append(_floats(own) if own else tax)
            if any(a is None for a in axes):
                raise InputError(f"{self.path}:{group.line}: table without index")
        values = _floats(group.cattr("values") or [])
        if not axes and len(values) != 1:
            raise InputError(f"{self.path}:{group.line}: scalar table with {len(values)} values")
        return Table(variables, axes, values)

    def pins(self, cell):
        out = collections.OrderedDict()

        def walk(g):
            for sub in g.groups:
                if sub.type == "pin":
                    for name in sub.args:
                        out[name.strip('"')] = sub
                elif sub.type in ("bus", "bundle"):
                    walk(sub)
        walk(self.cells[cell])
        return out

    def pg_pins(self, cell):
        return {g.args[0].strip('"'): g for g in self.cells[cell].sub("pg_pin")}

    def area(self, cell):
        a = self.cells[cell].attr("area")
        return float(a) if a is not None else None


# cell views

def _tgroup_key(g, seen):
    # keyed by what survives a recharacterisation, the when condition by its truth table
    parts = [g.type]
    for attr in ("related_pin", "related_pg_pin", "timing_type", "timing_sense", "related_output_pin"):
        v = g.attr(attr)
        if v is not None:
            parts.append(f"{attr}={v.strip(chr(34))}")
    when = g.attr("when")
    if when is not None:
        parts.append("when=" + bool_canon(when.strip('"')))
    key = "[" + ",".join(parts) + "]"
    seen[key] += 1
    if seen[key] > 1:
        key += f"#{seen[key]}"
    return key


def flatten_cell(lib, cell):
    out = {}
    g = lib.cells[cell]

    def put(key, kind, value):
        out[key] = (kind, value)

    def walk(group, prefix, ctx):
        seen = collections.Counter()
        for name, value in group.attrs:
            v = value.strip('"') if isinstance(value, str) else value
            key = prefix + (name,)
            if ctx == "cell" and name == "area":
                put(key, "area", float(v))
            elif name in FUNCTION_ATTRS and name != "three_state" or (name == "three_state"):
                put(key, "function", v)
            elif name == "when":
                put(key, "function", v)
            elif ctx in ("pin",) and name in PIN_ATTRS:
                put(key, "pin", v)
            elif name in CAP_ATTRS:
                put(key, "cap", v)
            elif name in POWER_VALUE_ATTRS and ctx in ("cell", "leakage_power"):
                put(key, "power", v)
            else:
                put(key, "other", v)
        for name, args in group.cattrs:
            key = prefix + (name,)
            if ctx == "table" and name in ("values",):
                continue  # handled by the table reader
            if ctx == "table" and name.startswith("index_"):
                put(key, "axis", tuple(_floats(args)))
            elif name in CAP_ATTRS:
                put(key, "cap", tuple(a.strip('"') for a in args))
            else:
                put(key, "other", tuple(a.strip('"') for a in args))
        for sub in group.groups:
            if sub.type == "pin":
                for pname in sub.args:
                    pname = pname.strip('"')
                    put(prefix + ("pin", pname), "pinset", "pin")
                    walk(sub, prefix + ("pin", pname), "pin")
            elif sub.type == "pg_pin":
                pname = sub.args[0].strip('"')
                put(prefix + ("pg_pin", pname), "pinset", "pg_pin")
                walk(sub, prefix + ("pg_pin", pname), "pg_pin")
            elif sub.type in ("bus", "bundle"):
                pname = sub.args[0].strip('"')
                put(prefix + (sub.type, pname), "pinset", sub.type)
                walk(sub, prefix + (sub.type, pname), "pin")
            elif sub.type in STATE_GROUPS:
                key = prefix + (sub.type + "(" + ",".join(a.strip('"') for a in sub.args) + ")",)
                put(key, "function", "group")
                walk(sub, key, "state")
            elif sub.type in ("timing", "internal_power", "leakage_power"):
                key = prefix + (_tgroup_key(sub, seen),)
                put(key, "arc" if sub.type == "timing" else "power", "group")
                walk(sub, key, sub.type)
            elif sub.type in TABLE_GROUPS:
                key = prefix + (sub.type,)
                tname = sub.args[0].strip('"') if sub.args else "scalar"
                put(key + ("template",), "axis", tname)
                try:
                    table = lib.table(sub)
                    put(key + ("axes",), "axis", tuple(tuple(a) for a in table.axes))
                    kind = "power" if ctx in ("internal_power", "leakage_power") else "values"
                    put(key + ("values",), kind, tuple(table.values))
                except InputError as err:
                    put(key + ("values",), "other", f"unreadable: {err}")
            elif sub.type == "test_cell":
                walk(sub, prefix + ("test_cell",), "cell")
            else:
                key = prefix + (sub.type + "(" + ",".join(a.strip('"') for a in sub.args) + ")",)
                put(key, "other", "group")
                walk(sub, key, sub.type)
    walk(g, (), "cell")
    return out


FATAL = ("cells", "pins", "function", "area")


class Findings:
    def __init__(self):
        self.items = []   # (category, cell, text)

    def add(self, category, cell, text):
        self.items.append((category, cell, text))

    def by(self, category):
        return [i for i in self.items if i[0] == category]

    def fatal(self):
        return [i for i in self.items if i[0] in FATAL]


def _fmt(v):
    if isinstance(v, tuple):
        return "(" + ", ".join(str(x) for x in v) + ")"
    return repr(v) if isinstance(v, str) else str(v)


def _rel(a, b):
    try:
        fa = [float(x) for x in (a if isinstance(a, tuple) else (a,))]
        fb = [float(x) for x in (b if isinstance(b, tuple) else (b,))]
    except (TypeError, ValueError):
        return None
    if len(fa) != len(fb):
        return None
    worst = 0.0
    for x, y in zip(fa, fb):
        if x != y:
            worst = max(worst, abs(y - x) / max(abs(x), 1e-30))
    return worst


def check_function_names(lib, findings, label):
    for cell, g in lib.cells.items():
        names = set(lib.pins(cell)) | set(lib.pg_pins(cell))
        for sub in g.groups:
            if sub.type in STATE_GROUPS:
                names.update(a.strip('"') for a in sub.args)
                if sub.type == "statetable":
                    for a in sub.args:
                        names.update(a.strip('"').split())
        for pin in lib.pins(cell).values():
            node = pin.attr("internal_node")
            if node:
                names.add(node.strip('"'))

        def walk(group, where):
            for name, value in group.attrs:
                if name in FUNCTION_ATTRS - {"internal_node"} or name == "when":
                    text = value.strip('"')
                    try:
                        unknown = sorted(BoolExpr(text).variables() - names)
                    except ValueError:
                        findings.add("function", cell, f"{label}: {where}/{name} {text!r} cannot be read as a function")
                        continue
                    if unknown:
                        findings.add("function", cell, f"{label}: {where}/{name} {text!r} refers to {unknown}, "
                                                       "not a pin of the cell")
            for sub in group.groups:
                if sub.type in TABLE_GROUPS:
                    continue
                tag = sub.type + ("(" + ",".join(a.strip('"') for a in sub.args) + ")" if sub.args else "")
                walk(sub, where + "/" + tag)
        walk(g, "")


def compare_revisions(old, new, findings, ratios):
    oc, nc = set(old.cells), set(new.cells)
    for cell in sorted(oc - nc):
        findings.add("cells", cell, f"only in {old.revision} ({old.path})")
    for cell in sorted(nc - oc):
        findings.add("cells", cell, f"only in {new.revision} ({new.path})")
    for cell in [c for c in old.cells if c in nc]:
        a, b = flatten_cell(old, cell), flatten_cell(new, cell)
        for key in sorted(set(a) | set(b), key=lambda k: tuple(map(str, k))):
            ka, va = a.get(key, (None, None))
            kb, vb = b.get(key, (None, None))
            kind = ka or kb
            where = "/".join(key)
            if ka is None or kb is None:
                side = f"only in the new ({new.revision})" if ka is None else f"only in the old ({old.revision})"
                value = vb if ka is None else va
                if kind == "pinset":
                    findings.add("pins", cell, f"{value} {key[-1]} {side}")
                elif kind == "function":
                    findings.add("function", cell, f"{where} = {_fmt(value)} {side}")
                elif kind == "pin":
                    findings.add("pins", cell, f"{where} = {_fmt(value)} {side}")
                elif kind == "arc" and key[-1].startswith("[timing"):
                    findings.add("arcs", cell, f"timing arc {where} {side}")
                elif kind in ("values", "power"):
                    findings.add("other" if kind == "values" else "power", cell, f"{where} {side}")
                elif kind == "cap":
                    findings.add("capacitance", cell, f"{where} = {_fmt(value)} {side}")
                elif kind == "axis":
                    findings.add("axes", cell, f"{where} = {_fmt(value)} {side}")
                else:
                    findings.add("other", cell, f"{where} = {_fmt(value)} {side}")
                continue
            if va == vb:
                continue
            if kind == "area":
                findings.add("area", cell, f"area {va} -> {vb}")
            elif kind == "function":
                same = bool_equal(va, vb)
                if same:
                    findings.add("syntax", cell, f"{where}: {va!r} -> {vb!r} (same function)")
                elif same is None:
                    findings.add("function", cell, f"{where}: {va!r} -> {vb!r} (could not be read as a function)")
                else:
                    findings.add("function", cell, f"{where}: {va!r} -> {vb!r} (DIFFERENT function)")
            elif kind == "pin":
                findings.add("pins", cell, f"{where}: {va!r} -> {vb!r}")
            elif kind == "cap":
                if key[-1].endswith("_capacitance_range") and len(va) == 2 and len(vb) == 2:
                    try:
                        (olo, ohi), (nlo, nhi) = [float(x) for x in va], [float(x) for x in vb]
                        ratios["range_hi"].append((cell, where, nhi / ohi))
                        ratios["range_lo"].append((cell, where, nlo / olo))
                        if olo == ohi:
                            ratios["range_degenerate_old"].append((cell, where, 1.0))
                    except (ValueError, ZeroDivisionError):
                        pass
                rel = _rel(va, vb)
                findings.add("capacitance", cell, f"{where}: {_fmt(va)} -> {_fmt(vb)}"
                             + (f" (max rel. change {rel * 100:.2f}%)" if rel is not None else ""))
            elif kind == "axis":
                findings.add("axes", cell, f"{where}: {_fmt(va)} -> {_fmt(vb)}")
            elif kind in ("values", "power"):
                if not isinstance(va, tuple) or not isinstance(vb, tuple):
                    try:
                        va, vb = (float(va),), (float(vb),)
                    except (TypeError, ValueError):
                        findings.add("other", cell, f"{where}: {_fmt(va)} -> {_fmt(vb)}")
                        continue
                if len(va) != len(vb):
                    findings.add("axes", cell, f"{where}: {len(va)} -> {len(vb)} values")
                    continue
                rs = [y / x for x, y in zip(va, vb) if abs(x) > 1e-12 and x * y > 0]
                if rs:
                    ratios[key[-2] if kind == "values" else "power"].append((cell, where, statistics.mean(rs)))
            else:
                findings.add("other", cell, f"{where}: {_fmt(va)} -> {_fmt(vb)}")
        # table values that did not change at all still count as ratio 1
        for key, (kind, va) in a.items():
            if kind == "values" and b.get(key, (None, None))[1] == va:
                ratios[key[-2]].append((cell, "/".join(key), 1.0))


# lef and gds

def read_lef(path):
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as err:
        raise InputError(f"cannot read {path}: {err}")
    macros = collections.OrderedDict()
    macro = pin = skip = None
    depth_port = 0
    for raw in lines:
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        head = words[0].upper()
        if skip is not None:
            if head == "END" and len(words) > 1 and words[1] == skip:
                skip = None
            continue
        if macro is None:
            if head in ("PROPERTYDEFINITIONS", "SITE", "UNITS", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE",
                        "SPACING") and len(words) >= 1:
                skip = words[1] if head in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and len(words) > 1 \
                    else head
                continue
            if head == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"size": None, "pins": collections.OrderedDict(), "class": None}
            continue
        m = macros[macro]
        if pin is not None:
            if head in ("PORT",):
                depth_port += 1
            elif head == "END" and len(words) == 1 and depth_port:
                depth_port -= 1
            elif head == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif head == "DIRECTION" and not depth_port:
                m["pins"][pin][0] = " ".join(w for w in words[1:] if w != ";").upper()
            elif head == "USE" and not depth_port:
                m["pins"][pin][1] = words[1].upper()
            continue
        if head == "PIN" and len(words) > 1:
            pin = words[1]
            m["pins"][pin] = [None, "SIGNAL"]
        elif head == "SIZE":
            try:
                m["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise InputError(f"{path}: cannot read SIZE of {macro}: {line}")
        elif head == "CLASS" and len(words) > 1:
            m["class"] = " ".join(w for w in words[1:] if w != ";")
        elif head == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return macros


_GDS_READER = r'''
import json, sys
try:
    import klayout.db as db
except ImportError:
    import pya as db
path = sys.argv[-1] if len(sys.argv) > 1 and sys.argv[-1].endswith(('.gds', '.gds2', '.gz', '.oas')) else GDS_PATH
ly = db.Layout()
ly.read(path)
out = {"dbu": ly.dbu, "cells": {}}
boundary = [ly.find_layer(189, 4), ly.find_layer(189, 0), ly.find_layer(235, 0)]
for cell in ly.each_cell():
    labels = []
    pin_shapes = {}
    for li in ly.layer_indexes():
        info = ly.get_info(li)
        it = cell.begin_shapes_rec(li)
        while not it.at_end():
            s = it.shape()
            if s.is_text():
                t = s.text.transformed(it.trans())
                labels.append([s.text_string, info.layer, info.datatype, t.x * ly.dbu, t.y * ly.dbu])
            it.next()
    for lab in labels:
        pl = ly.find_layer(lab[1], 2)
        on_pin = None
        if pl is not None:
            reg = db.Region(cell.begin_shapes_rec(pl))
            p = db.Point(int(round(lab[3] / ly.dbu)), int(round(lab[4] / ly.dbu)))
            on_pin = any(poly.inside(p) or poly.bbox().contains(p) for poly in reg.each()) if not reg.is_empty() else False
        lab.append(on_pin)
    box = None
    for li in boundary:
        if li is not None:
            b = db.Region(cell.begin_shapes_rec(li)).bbox()
            if not b.empty():
                box = [b.left * ly.dbu, b.bottom * ly.dbu, b.right * ly.dbu, b.top * ly.dbu]
                break
    out["cells"][cell.name] = {"labels": labels, "boundary": box,
                               "parents": [ly.cell(p).name for p in cell.each_parent_cell()],
                               "top": cell.is_top()}
print("GDSJSON" + json.dumps(out))
'''


def read_gds(path):
    if not os.path.isfile(path):
        raise InputError(f"GDS {path} not found")
    code = _GDS_READER.replace("GDS_PATH", repr(path))
    tries = []
    if importlib.util.find_spec("klayout") is not None:
        tries.append([sys.executable, "-c", code, path])
    py = os.environ.get("PYTHON_EXE")
    if py:
        tries.append([py, "-c", code, path])
    tries.append(["python3", "-c", code, path])
    script = None
    errors = []
    for cmd in tries + [None]:
        if cmd is None:
            script = tempfile.NamedTemporaryFile("w", suffix=".py", delete=False)
            script.write(code)
            script.close()
            cmd = ["klayout", "-b", "-r", script.name]
        try:
            res = subprocess.run(cmd, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as err:
            errors.append(f"{cmd[0]}: {err}")
            continue
        finally:
            if script is not None:
                os.unlink(script.name)
        for line in res.stdout.splitlines():
            if line.startswith("GDSJSON"):
                return json.loads(line[7:]), " ".join(cmd[:1] + (["-b", "-r"] if cmd[0] == "klayout" else ["-c"]))
        errors.append(f"{cmd[0]}: exit {res.returncode}: {res.stderr.strip()[-300:]}")
    raise InputError("cannot read the GDS with klayout: " + " | ".join(errors))


def lib_direction(pin_group):
    return (pin_group.attr("direction") or "?").strip('"').lower()


def compare_lef(lib, lef, findings, area_tol):
    lc, mc = set(lib.cells), set(lef)
    for cell in sorted(lc - mc):
        findings.add("cells", cell, "in the Liberty, no MACRO in the LEF")
    for cell in sorted(mc - lc):
        findings.add("cells", cell, f"MACRO in the LEF (CLASS {lef[cell]['class']}), not in the Liberty")
    checked = 0
    power_names = set()
    for cell in [c for c in lib.cells if c in mc]:
        checked += 1
        m = lef[cell]
        area = lib.area(cell)
        if m["size"] is None:
            findings.add("area", cell, "LEF MACRO has no SIZE")
        elif area is None:
            findings.add("area", cell, "Liberty cell has no area")
        else:
            lef_area = m["size"][0] * m["size"][1]
            if abs(lef_area - area) > area_tol:
                findings.add("area", cell, f"LEF SIZE {m['size'][0]:g} x {m['size'][1]:g} = {lef_area:.4f} um2, "
                                           f"Liberty area {area:g}")
        lpins = {n: lib_direction(g) for n, g in lib.pins(cell).items() if lib_direction(g) != "internal"}
        fpins = {n: d for n, (d, use) in m["pins"].items() if use not in ("POWER", "GROUND")}
        for p in sorted(set(lpins) - set(fpins)):
            findings.add("pins", cell, f"pin {p} ({lpins[p]}) in the Liberty, not a signal pin in the LEF")
        for p in sorted(set(fpins) - set(lpins)):
            findings.add("pins", cell, f"signal pin {p} ({fpins[p]}) in the LEF, not in the Liberty")
        for p in sorted(set(fpins) & set(lpins)):
            ld, fd = lpins[p], (fpins[p] or "?").split()[0].lower()
            if ld != fd:
                findings.add("pins", cell, f"pin {p}: Liberty direction {ld}, LEF DIRECTION {fpins[p]}")
        lpg = set(lib.pg_pins(cell))
        fpg = {n for n, (d, use) in m["pins"].items() if use in ("POWER", "GROUND")}
        if lpg and lpg != fpg:
            findings.add("info", cell, f"power pins: Liberty pg_pin {sorted(lpg)}, LEF {sorted(fpg)} (not a failure)")
        power_names.update(fpg)
    if not any(lib.pg_pins(c) for c in lib.cells):
        findings.add("info", "(all cells)", f"the Liberty has no pg_pin groups; the LEF's power pins "
                                            f"{sorted(power_names)} are not compared (not a failure)")
    return checked


def compare_gds(lib, gds, findings, area_tol, power_names=("VDD", "VSS")):
    cells = gds["cells"]
    lc = set(lib.cells)
    gc = set(cells)
    for cell in sorted(lc - gc):
        findings.add("cells", cell, "in the Liberty, no cell in the GDS")
    for cell in sorted(gc - lc):
        if cells[cell]["top"]:
            findings.add("cells", cell, "top cell in the GDS, not in the Liberty")
        else:
            findings.add("info", cell, "sub-cell in the GDS, not in the Liberty (not a failure)")
    checked = 0
    for cell in [c for c in lib.cells if c in gc]:
        checked += 1
        g = cells[cell]
        pg = set(lib.pg_pins(cell)) or set(power_names)
        lpins = {n for n, grp in lib.pins(cell).items() if lib_direction(grp) != "internal"}
        pin_labels = collections.defaultdict(list)
        other = []
        for text, layer, dtype, x, y, on_pin in g["labels"]:
            if dtype == 25:   # text purpose of a metal, where the pin labels are
                pin_labels[text].append((layer, on_pin))
            else:
                other.append(f"{text}@{layer}/{dtype}")
        glabels = {t for t in pin_labels if t not in pg}
        for p in sorted(lpins - glabels):
            findings.add("pins", cell, f"pin {p} in the Liberty, no pin label in the GDS")
        for p in sorted(glabels - lpins):
            findings.add("pins", cell, f"pin label {p} in the GDS ({sorted({l for l, _ in pin_labels[p]})}), "
                                       "not a pin in the Liberty")
        off = sorted(t for t, ls in pin_labels.items() if any(o is False for _, o in ls))
        if off:
            findings.add("info", cell, f"label(s) {off} not on a pin shape of their metal (not a failure)")
        missing_pg = sorted(pg - set(pin_labels))
        if missing_pg and lpins:
            findings.add("info", cell, f"no label for power pin(s) {missing_pg} (not a failure)")
        if other:
            findings.add("info", cell, f"other texts {other} (not pin labels, not a failure)")
        box = g["boundary"]
        area = lib.area(cell)
        if box is None:
            findings.add("area", cell, "GDS cell has no prBoundary (189/4, 189/0) shape")
        elif area is not None:
            w, h = box[2] - box[0], box[3] - box[1]
            if abs(w * h - area) > area_tol:
                findings.add("area", cell, f"GDS prBoundary {w:g} x {h:g} = {w * h:.4f} um2, Liberty area {area:g}")
    return checked


# cells

def _print_section(title, items, limit=None):
    print(f"\n== {title}: {len(items)}")
    if not items:
        print("   (none)")
        return
    shown = items if limit is None else items[:limit]
    for _, cell, text in shown:
        print(f"   {cell}: {text}")
    if limit is not None and len(items) > limit:
        print(f"   ... {len(items) - limit} more (--all to list them)")


def _print_grouped(title, items, limit):
    print(f"\n== {title}: {len(items)}")
    if not items:
        print("   (none)")
        return
    groups = collections.OrderedDict()
    for _, cell, text in items:
        m = re.match(r"(?:(.*?)/)?([^/:]+?)(?: = |: )(.*)$", text)
        attr = m.group(2) if m else text
        change = m.group(3) if m else ""
        change = re.sub(r"\[timing[^\]]*\]|\[internal_power[^\]]*\]", "[..]", change)
        groups.setdefault((attr, change), []).append(cell)
    rows = sorted(groups.items(), key=lambda kv: -len(kv[1]))
    for (attr, change), cells in rows[:limit]:
        uniq = list(dict.fromkeys(cells))
        cl = ", ".join(uniq[:6]) + (f", ... ({len(uniq)} cells)" if len(uniq) > 6 else "")
        print(f"   {attr}: {change}  x{len(cells)}  [{cl}]")
    if len(rows) > limit:
        print(f"   ... {len(rows) - limit} more kinds (--all to list them)")


def cmd_cells(args):
    pairs = []
    if args.old_lib or args.new_lib:
        if not (args.old_lib and args.new_lib) or len(args.old_lib) != len(args.new_lib):
            raise InputError("--old-lib and --new-lib go in pairs")
        pairs = list(zip(args.old_lib, args.new_lib))
    else:
        pairs = [(default_old_lib(c), default_new_lib(c)) for c in (args.corner or CORNERS)]
    limit = None if args.all else args.limit
    fatal_total = 0
    newest = None
    summary = []
    for old_path, new_path in pairs:
        old, new = Library(old_path), Library(new_path)
        newest = newest or new
        print(f"### Liberty revisions: {old.name} rev {old.revision} ({old_path})")
        print(f"###                 -> {new.name} rev {new.revision} ({new_path})")
        print(f"    cells: {len(old.cells)} -> {len(new.cells)}; units: time {old.time_ns:g} ns / {new.time_ns:g} ns, "
              f"capacitance {old.cap_pf:g} pF / {new.cap_pf:g} pF")
        if old.time_ns != new.time_ns or old.cap_pf != new.cap_pf:
            print("    NOTE: the two revisions use different units; table ratios below are in each file's own unit")
        f = Findings()
        ratios = collections.defaultdict(list)
        compare_revisions(old, new, f, ratios)
        check_function_names(old, f, f"old ({old.revision})")
        check_function_names(new, f, f"new ({new.revision})")
        _print_section("cells only in one revision", f.by("cells"), limit)
        _print_section("pin differences (names, kinds, directions, pin attributes)", f.by("pins"), limit)
        _print_section("function differences (function, three_state, when, ff/latch/statetable groups)",
                       f.by("function"), limit)
        _print_section("area differences", f.by("area"), limit)
        _print_grouped("function text changed, same function (checked by truth table)", f.by("syntax"),
                       limit or 1000)
        caps = f.by("capacitance")
        print(f"\n== pin capacitance / limit differences: {len(caps)}")
        if not caps:
            print("   (none)")
        else:
            per_attr = collections.defaultdict(list)
            for _, cell, text in caps:
                m = re.match(r"(.*)/([^/:]+): (.*) -> (.*?)(?: \(max rel. change ([0-9.]+)%\))?$", text)
                if m:
                    per_attr[m.group(2)].append((float(m.group(5) or 0), cell, text))
                else:
                    per_attr["(added/removed)"].append((0.0, cell, text))
            for attr, rows in sorted(per_attr.items()):
                rows.sort(reverse=True)
                ncell = len({c for _, c, _ in rows})
                print(f"   {attr}: {len(rows)} pins in {ncell} cells, largest change {rows[0][0]:.2f}%")
                for rel, cell, text in rows[: (3 if limit else len(rows))]:
                    print(f"      {cell}: {text}")
        hi, lo = ratios.get("range_hi", []), ratios.get("range_lo", [])
        if hi:
            hs, ls = sorted(r for _, _, r in hi), sorted(r for _, _, r in lo)
            print(f"   rise/fall_capacitance_range: {len(hi)} ranges changed; {len(ratios.get('range_degenerate_old', []))} "
                  f"were a single value (lo = hi) in {old.revision}")
            print(f"      {new.revision} upper bound / {old.revision} upper: median {statistics.median(hs):.4f}, "
                  f"from {hs[0]:.4f} to {hs[-1]:.4f}")
            print(f"      {new.revision} lower bound / {old.revision} lower: median {statistics.median(ls):.4f}, "
                  f"from {ls[0]:.4f} to {ls[-1]:.4f}")
            print("      (OpenSTA times a load with the upper bound on the late side and the lower bound on the early "
                  "side, so these\n       change delays although the delay tables do not)")
        _print_grouped("timing-arc set differences (added/removed arcs, type, sense)", f.by("arcs"), limit or 1000)
        _print_grouped("table axis / template differences", f.by("axes"), limit or 1000)
        _print_grouped("other attribute differences", f.by("other"), limit or 1000)
        def fp_classes(lib):
            cls = collections.defaultdict(set)
            for name, cell in lib.cells.items():
                cls[(cell.attr("cell_footprint") or "").strip('"')].add(name)
            return {frozenset(v) for v in cls.values()}
        changed = sorted(sorted(x) for x in fp_classes(new) - fp_classes(old))
        print(f"\n== cell_footprint classes whose members changed (in_place_swap_mode "
              f"{(new.root.attr('in_place_swap_mode') or '-').strip(chr(34))}): {len(changed)}")
        for members in changed:
            print(f"   now one footprint: {', '.join(members)}")
        if not changed:
            print("   (none: footprints renamed only)")
        pw = f.by("power")
        if pw:
            _print_grouped("power group differences", pw, limit or 1000)
        print("\n== table values, ratio new/old (mean over each table's entries; cells' mean)")
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
                     "fall_constraint", "power"):
            rows = ratios.get(kind, [])
            if not rows:
                continue
            percell = collections.defaultdict(list)
            for cell, _, r in rows:
                percell[cell].append(r)
            cm = sorted((statistics.mean(v), c) for c, v in percell.items())
            allr = [r for _, _, r in rows]
            print(f"   {kind:16s} tables {len(rows):5d}  mean {statistics.mean(allr):.4f}  "
                  f"cells' means from {cm[0][0]:.4f} ({cm[0][1]}) to {cm[-1][0]:.4f} ({cm[-1][1]}), "
                  f"median {statistics.median([m for m, _ in cm]):.4f}")
        nf = len(f.fatal())
        fatal_total += nf
        summary.append(f"{old.name}: {old.revision} -> {new.revision}: "
                       f"{len(f.by('cells'))} cell-set, {len(f.by('pins'))} pin, {len(f.by('function'))} function, "
                       f"{len(f.by('area'))} area differences; {len(f.by('syntax'))} same-function rewrites, "
                       f"{len(caps)} capacitance/limit changes, {len(f.by('arcs'))} arc-set, "
                       f"{len(f.by('axes'))} table-axis, {len(f.by('other'))} other attribute differences")
        print()
    views = []
    if newest is not None and (args.lef or args.gds) and not args.no_views:
        if args.lef:
            lef = read_lef(args.lef)
            f = Findings()
            n = compare_lef(newest, lef, f, args.area_tol)
            print(f"### LEF {args.lef} ({len(lef)} macros) against {newest.path} ({len(newest.cells)} cells), "
                  f"{n} in both")
            _print_section("cells only in one", f.by("cells"), limit)
            _print_section("signal pin differences (names, directions)", f.by("pins"), limit)
            _print_section("area differences (SIZE w x h against area)", f.by("area"), limit)
            _print_section("notes", f.by("info"), limit)
            fatal_total += len(f.fatal())
            views.append(f"LEF: {len(f.by('cells'))} cell-set, {len(f.by('pins'))} pin, {len(f.by('area'))} area "
                         f"differences over {n} cells")
            print()
        if args.gds:
            gds, how = read_gds(args.gds)
            f = Findings()
            n = compare_gds(newest, gds, f, args.area_tol)
            print(f"### GDS {args.gds} ({len(gds['cells'])} cells, read with {how}) against {newest.path}, "
                  f"{n} in both")
            _print_section("cells only in one", f.by("cells"), limit)
            _print_section("pin label differences (labels on metal text layers x/25, VDD/VSS left out)",
                           f.by("pins"), limit)
            _print_section("area differences (prBoundary 189/4 against area)", f.by("area"), limit)
            _print_section("notes", f.by("info"), limit)
            fatal_total += len(f.fatal())
            views.append(f"GDS: {len(f.by('cells'))} cell-set, {len(f.by('pins'))} pin, {len(f.by('area'))} area "
                         f"differences over {n} cells")
            print()
    print("### SUMMARY")
    for line in summary + views:
        print("   " + line)
    if fatal_total:
        print(f"RESULT: FAIL, {fatal_total} difference(s) in cells, pins, directions, functions or area")
        return 1
    print("RESULT: PASS, no cell differs in pins, directions, functions or area")
    return 0


# timing report

class Line:
    __slots__ = ("fanout", "cap", "slew", "delay", "time", "edge", "desc", "inst", "pin", "cell", "kind", "role")

    def __init__(self):
        self.fanout = self.cap = self.slew = self.delay = self.time = None
        self.edge = self.desc = self.inst = self.pin = self.cell = None
        self.kind = "other"
        self.role = None


class Path:
    def __init__(self):
        self.start = self.end = self.group = self.ptype = None
        self.check = None
        self.check_value = None
        self.slack = None
        self.arrival = []
        self.required = []
        self.unparsed = []
        self.index = 0


KNOWN_LINES = ("clock source latency", "clock network delay", "input external delay", "output external delay",
               "clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
               "library recovery time", "library removal time", "max_delay", "min_delay", "data arrival time",
               "data required time", "slack", "time borrowed", "time given to startpoint", "open edge",
               "data check", "clock gating", "path delay", "common path pessimism")
_NUM = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def parse_report(path):
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as err:
        raise InputError(f"cannot read {path}: {err}")
    paths = []
    for k, chunk in enumerate(re.split(r"^(?=Startpoint:)", text, flags=re.M)):
        if not chunk.startswith("Startpoint:"):
            continue
        p = Path()
        p.index = len(paths) + 1
        p.start = re.match(r"Startpoint:\s*(\S+)", chunk).group(1)
        m = re.search(r"^Endpoint:\s*(\S+)", chunk, re.M)
        p.end = m.group(1) if m else "?"
        m = re.search(r"^Path Group:\s*(.+)$", chunk, re.M)
        p.group = m.group(1).strip() if m else "?"
        m = re.search(r"^Path Type:\s*(\S+)", chunk, re.M)
        p.ptype = m.group(1) if m else "max"
        m = re.search(r"(-?\d+\.\d+)\s+slack", chunk)
        p.slack = float(m.group(1)) if m else None
        header = re.search(r"^(.*Description)\s*$", chunk, re.M)
        if not header:
            raise InputError(f"{path}: path {p.index} has no column header")
        cols = []
        for hm in re.finditer(r"\S+", header.group(1)):
            cols.append((hm.group(0), hm.end()))
        numcols = [(name, end) for name, end in cols if name != "Description"]
        body = chunk[header.end():]
        part = p.arrival
        for raw in body.splitlines():
            if not raw.strip() or raw.startswith("---"):
                continue
            if "data arrival time" in raw and part is p.arrival:
                part = p.required
                continue
            if "data required time" in raw:
                if part is p.required and p.required:
                    break
                continue
            ln = Line()
            lead = re.match(r"(?:\s*-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?(?=\s|$))*", raw)
            head, desc = raw[:lead.end()], raw[lead.end():].strip()
            for nm in _NUM.finditer(head):
                end = nm.end()
                name = min(numcols, key=lambda c: abs(c[1] - end))[0]
                value = float(nm.group(0))
                if name == "Fanout":
                    ln.fanout = int(value)
                elif name == "Cap":
                    ln.cap = value
                elif name == "Slew":
                    ln.slew = value
                elif name in ("Delay", "Incr"):
                    ln.delay = value
                elif name == "Time":
                    ln.time = value
            ln.desc = desc
            m = re.match(r"([v^])\s+(.*)$", desc)
            if m:
                ln.edge, rest = ("r" if m.group(1) == "^" else "f"), m.group(2)
            else:
                rest = desc
            m = re.match(r"(\S+)\s+\(([^()]+)\)$", rest)
            if m and ln.edge:
                name, cell = m.group(1), m.group(2)
                if cell in ("in", "out", "inout"):
                    ln.kind = "port_" + cell
                    ln.pin, ln.cell = name, None
                else:
                    ln.cell = cell
                    if "/" in name:
                        ln.inst, ln.pin = name.rsplit("/", 1)
                    else:
                        ln.inst, ln.pin = name, ""
                    ln.kind = "driver" if ln.cap is not None else "pin"
            else:
                lower = rest.lower()
                if not any(k in lower for k in KNOWN_LINES) and not re.fullmatch(r"clock \S+ \((rise|fall) edge\)", lower):
                    p.unparsed.append(raw.rstrip())
                for check in ("setup", "hold", "recovery", "removal"):
                    if f"library {check} time" in lower:
                        p.check = check
                        p.check_value = ln.delay
                if "input external delay" in lower:
                    ln.kind = "input_delay"
                if "output external delay" in lower:
                    ln.kind = "output_delay"
                    p.check = p.check or "output"
            part.append(ln)
        classify_roles(p)
        paths.append(p)
    return paths


def classify_roles(p):
    role = "clock"
    lines = p.arrival
    for k, ln in enumerate(lines):
        if role == "clock":
            if ln.kind == "input_delay":
                role = "data"
                ln.role = "data"
                continue
            if ln.kind == "pin":
                nxt = lines[k + 1] if k + 1 < len(lines) else None
                if nxt is not None and nxt.kind == "driver" and nxt.inst == ln.inst:
                    ln.role = "clock"
                    role = "data"
                    continue
        ln.role = role
    for ln in p.required:
        ln.role = "capture"


# netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.inst = {}   # name -> (cell, {pin: net})
        self._sinks = None
        try:
            text = open(path, encoding="utf-8", errors="replace").read()
        except OSError as err:
            raise InputError(f"cannot read {path}: {err}")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
        ident = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
        stmt = re.compile(r"(" + ident + r")\s+(" + ident + r")\s*\((\s*\..*?)\)\s*;", re.S)
        conn = re.compile(r"\.\s*(" + ident + r")\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
        for m in stmt.finditer(text):
            cell, name = m.group(1).strip(), m.group(2).strip()
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for c in conn.finditer(m.group(3)):
                net = c.group(2).strip()
                pins[c.group(1).strip().lstrip("\\")] = net.lstrip("\\").strip()
            self.inst[name.lstrip("\\")] = (cell.lstrip("\\"), pins)

    def sinks(self, net):
        if net is None:
            return []
        if self._sinks is None:
            self._sinks = collections.defaultdict(list)
            for name, (cell, pins) in self.inst.items():
                for pin, n in pins.items():
                    self._sinks[n].append((name, pin))
        return self._sinks.get(net, [])

    def net_of(self, inst, pin):
        if inst is None:
            return pin  # a port's net carries its name
        entry = self.inst.get(inst)
        return entry[1].get(pin) if entry else None

    def pins_on(self, inst, net):
        entry = self.inst.get(inst)
        if not entry or net is None:
            return []
        return [p for p, n in entry[1].items() if n == net]


# arcs and checks

def _sense_ok(sense, in_edge, out_edge):
    if in_edge is None or sense in (None, "non_unate"):
        return True
    if sense == "positive_unate":
        return in_edge == out_edge
    if sense == "negative_unate":
        return in_edge != out_edge
    return True


COMB_TYPES = (None, "combinational", "combinational_rise", "combinational_fall", "three_state_enable",
              "three_state_disable", "three_state_enable_rise", "three_state_enable_fall",
              "three_state_disable_rise", "three_state_disable_fall", "preset", "clear")


def find_arcs(lib, cell, rel_pin, out_pin, in_edge, out_edge, sequential_edge=None):
    if cell not in lib.cells:
        return None, f"cell {cell} not in {os.path.basename(lib.path)}"
    pins = lib.pins(cell)
    if out_pin not in pins:
        return None, f"pin {out_pin} not on {cell}"
    found = []
    for g in pins[out_pin].sub("timing"):
        rel = (g.attr("related_pin") or "").strip('"').split()
        if rel_pin not in rel:
            continue
        ttype = (g.attr("timing_type") or "combinational").strip('"')
        sense = (g.attr("timing_sense") or "").strip('"') or None
        if sequential_edge is not None or ttype in ("rising_edge", "falling_edge"):
            if ttype not in ("rising_edge", "falling_edge"):
                continue
            if in_edge is not None and ttype != ("rising_edge" if in_edge == "r" else "falling_edge"):
                continue
        else:
            if ttype not in COMB_TYPES:
                continue
            if ttype.endswith("_rise") and out_edge != "r" or ttype.endswith("_fall") and out_edge != "f":
                continue
            if ttype == "preset" and out_edge != "r" or ttype == "clear" and out_edge != "f":
                continue
            if not _sense_ok(sense, in_edge, out_edge):
                continue
        dtab = "cell_rise" if out_edge == "r" else "cell_fall"
        if not g.sub(dtab):
            continue
        found.append(g)
    if not found:
        return None, f"no {rel_pin}->{out_pin} {'rise' if out_edge == 'r' else 'fall'} arc on {cell}"
    return found, None


def eval_arc(lib, groups, slew_ns, load_pf, out_edge, pick):
    best = None
    extrap = False
    dname = "cell_rise" if out_edge == "r" else "cell_fall"
    tname = "rise_transition" if out_edge == "r" else "fall_transition"
    for g in groups:
        point = {"input_net_transition": slew_ns / lib.time_ns, "total_output_net_capacitance": load_pf / lib.cap_pf,
                 "input_transition_time": slew_ns / lib.time_ns}
        d, x1 = lib.table(g.sub(dname)[0]).lookup(point)
        t, x2 = (lib.table(g.sub(tname)[0]).lookup(point) if g.sub(tname) else (None, False))
        d *= lib.time_ns
        t = t * lib.time_ns if t is not None else None
        extrap = extrap or x1 or x2
        if best is None or pick(d, best[0]) == d and d != best[0]:
            best = (d, t)
    return best[0], best[1], extrap


def find_constraint(lib, cell, data_pin, clk_pin, check, clk_edge):
    if cell not in lib.cells:
        return None, f"cell {cell} not in {os.path.basename(lib.path)}"
    pins = lib.pins(cell)
    if data_pin not in pins:
        return None, f"pin {data_pin} not on {cell}"
    want = f"{check}_{'rising' if clk_edge == 'r' else 'falling'}"
    found = [g for g in pins[data_pin].sub("timing")
             if clk_pin in (g.attr("related_pin") or "").strip('"').split()
             and (g.attr("timing_type") or "").strip('"') == want]
    if not found:
        return None, f"no {want} check {clk_pin}->{data_pin} on {cell}"
    return found, None


def eval_constraint(lib, groups, rel_slew, con_slew, data_edge):
    tab = "rise_constraint" if data_edge == "r" else "fall_constraint"
    vals, extrap = [], False
    for g in groups:
        if not g.sub(tab):
            continue
        point = {"related_pin_transition": rel_slew / lib.time_ns, "constrained_pin_transition": con_slew / lib.time_ns}
        v, x = lib.table(g.sub(tab)[0]).lookup(point)
        vals.append(v * lib.time_ns)
        extrap = extrap or x
    if not vals:
        return None, False
    return max(vals), extrap   # the larger requirement is the binding one, for setup and hold alike


# paths

def read_derates(report):
    sdc = os.path.join(os.path.dirname(os.path.abspath(report)), "effective.sdc")
    early = late = 1.0
    if os.path.isfile(sdc):
        for line in open(sdc, errors="replace"):
            m = re.match(r"\s*set_timing_derate\s+(.*)$", line)
            if not m:
                continue
            words = m.group(1).split()
            if any(w in ("-cell_check", "-net_delay") and "-cell_delay" not in words for w in words):
                continue
            if any(not w.startswith("-") and not _NUM.fullmatch(w) for w in words):
                continue  # a derate on an instance, cell or net is not the design's
            try:
                value = float(words[-1])
            except ValueError:
                continue
            if "-early" in words:
                early = value
            if "-late" in words:
                late = value
    return early, late, sdc if os.path.isfile(sdc) else None


def pin_cap(lib, cell, pin, edge, minmax):
    # OpenSTA loads a net with the upper end of a capacitance range on the late side and the lower end on
    # the early side, so a range that widens changes delays although the delay tables do not
    if cell not in lib.cells:
        return None
    g = lib.pins(cell).get(pin)
    if g is None:
        return None
    rf = "rise" if edge == "r" else "fall"
    rng = g.cattr(f"{rf}_capacitance_range")
    if rng:
        lo, hi = _floats(rng)[:2]
        return (hi if minmax == "max" else lo) * lib.cap_pf
    v = g.attr(f"{rf}_capacitance") or g.attr("capacitance")
    return float(v) * lib.cap_pf if v is not None else None


class Stage:
    def __init__(self):
        self.role = self.inst = self.cell = self.rel = self.out = self.in_edge = self.out_edge = None
        self.slew = self.load = self.reported = None
        self.d_old = self.d_new = self.t_old = self.t_new = None
        self.slew2 = self.load2 = self.d_new2 = self.t_new2 = None   # with the new pin capacitances
        self.load_note = None
        self.flags = []
        self.error = None
        self.kind = "arc"


def load_change(netlist, old, new, drv_inst, drv_pin, edge, minmax, counters):
    if netlist is None:
        return 0.0, "no netlist"
    net = netlist.net_of(drv_inst, drv_pin)
    sinks = netlist.sinks(net)
    if net is None or not sinks:
        return 0.0, "net not found"
    delta, unknown = 0.0, 0
    for inst, pin in sinks:
        if inst == drv_inst and pin == drv_pin:
            continue
        cell = netlist.inst[inst][0]
        if cell not in old.cells:
            continue  # macros keep their own libraries
        if lib_direction(old.pins(cell).get(pin) or Group("", [], 0)) not in ("input", "inout"):
            continue
        a, b = pin_cap(old, cell, pin, edge, minmax), pin_cap(new, cell, pin, edge, minmax)
        if a is None or b is None:
            unknown += 1
            continue
        delta += b - a
    return delta, (f"{unknown} sink pin(s) without capacitance" if unknown else None)


def path_stages(p, old, new, netlist, cap_scale, counters):
    late_side = p.ptype != "min"
    stages = []
    for part in (p.arrival, p.required):
        # the capture clock is timed on the other side, early for a setup check and late for hold
        side = late_side if part is p.arrival else not late_side
        pick = max if side else min
        minmax = "max" if side else "min"
        dslew = 0.0          # change of the slew on the net last driven (new pin caps), ns
        pin_dslew = {}       # input-pin line -> slew change
        for k, ln in enumerate(part):
            if ln.kind == "pin":
                pin_dslew[k] = dslew
            if ln.kind == "port_in":
                dslew = 0.0
                counters["ports"] += 1
            if ln.kind != "driver":
                continue
            st = Stage()
            st.role, st.inst, st.cell, st.out, st.out_edge = ln.role, ln.inst, ln.cell, ln.pin, ln.edge
            st.load = ln.cap * cap_scale
            st.reported = ln.delay
            prev = part[k - 1] if k > 0 else None
            if prev is not None and prev.kind == "pin" and prev.inst == ln.inst:
                st.rel, st.slew, st.in_edge = prev.pin, prev.slew, prev.edge
                st.slew2 = prev.slew + pin_dslew.get(k - 1, 0.0)
            elif prev is not None and prev.kind in ("driver", "port_in") and prev.slew is not None:
                st.slew, st.in_edge = prev.slew, prev.edge
                st.slew2 = prev.slew + dslew
                if netlist is None:
                    st.flags.append("pin?")
                else:
                    net = netlist.net_of(prev.inst if prev.kind == "driver" else None, prev.pin)
                    cands = [c for c in netlist.pins_on(ln.inst, net) if c != ln.pin]
                    if len(cands) == 1:
                        st.rel = cands[0]
                    elif len(cands) > 1:
                        st.flags.append(f"pins {'/'.join(cands)} on one net: worst taken")
                        st.rel = cands
                    else:
                        st.flags.append("pin not found in netlist")
            else:
                st.error = "no input slew before this stage in the report"
            dl, note = load_change(netlist, old, new, ln.inst, ln.pin, ln.edge, minmax, counters)
            st.load2 = st.load + dl
            st.load_note = note
            if st.error is None:
                evaluate_stage(st, old, new, pick, counters)
            if st.error is None and st.t_new2 is not None and st.t_old is not None:
                dslew = st.t_new2 - st.t_old
            else:
                dslew = 0.0
            stages.append(st)
            if st.error:
                counters["missing"] += 1
                counters["missing_cells"][st.cell] += 1
            counters["stages"] += 1
        if part is p.arrival:
            data_dslew = dslew
        else:
            capture_dslew = dslew
    # endpoint check
    con = Stage()
    con.kind = "check"
    con.role = "check"
    end_pin = next((ln for ln in reversed(p.arrival) if ln.kind in ("pin", "port_out")), None)
    cap_pin = None
    if end_pin is not None and end_pin.kind == "pin":
        cap_pin = next((ln for ln in reversed(p.required) if ln.kind == "pin" and ln.inst == end_pin.inst), None)
    reported = (-p.check_value if p.check in ("setup", "recovery") else p.check_value) \
        if p.check_value is not None else None
    if p.check in ("setup", "hold", "recovery", "removal") and end_pin is not None and end_pin.kind == "pin" \
            and cap_pin is None and reported is not None:
        # a max or min delay that ignores clock latency shows no clock pin, so the related transition is solved
        # from the reported check in the old Liberty
        clk = _clock_pin(old, end_pin.cell)
        if clk is not None:
            rs = _solve_related_slew(old, end_pin.cell, end_pin.pin, clk, p.check, end_pin.slew, end_pin.edge, reported)
            if rs is not None:
                cap_pin = Line()
                cap_pin.inst, cap_pin.pin, cap_pin.edge, cap_pin.slew = end_pin.inst, clk, "r", rs
                con.flags.append("related slew solved from the reported check")
    if cap_pin is not None and cap_pin.slew is None:
        # an ideal clock shows no transition at its pin, and OpenSTA then uses the ideal clock transition,
        # which is 0 unless set
        cap_pin.slew = 0.0
        con.flags.append("ideal clock: related slew 0 (set_clock_transition not read)")
    if end_pin is not None and end_pin.slew is None:
        end_pin.slew = 0.0
        con.flags.append("no constrained slew in the report: 0 used")
    if p.check in ("setup", "hold", "recovery", "removal") and end_pin is not None and cap_pin is not None:
        con.inst, con.cell, con.out, con.rel = end_pin.inst, end_pin.cell, end_pin.pin, cap_pin.pin
        con.in_edge, con.out_edge = cap_pin.edge, end_pin.edge
        con.slew, con.load = cap_pin.slew, end_pin.slew      # related, constrained transitions
        con.slew2, con.load2 = cap_pin.slew + capture_dslew, end_pin.slew + data_dslew
        con.reported = reported
        con.flags.insert(0, p.check)
        vals = []
        for lib, rs, cs in ((old, con.slew, con.load), (new, con.slew, con.load), (new, con.slew2, con.load2)):
            groups, err = find_constraint(lib, con.cell, con.out, con.rel, p.check, con.in_edge)
            if groups is None:
                con.error = err
                break
            v, x = eval_constraint(lib, groups, rs, cs, con.out_edge)
            if v is None:
                con.error = f"no {'rise' if con.out_edge == 'r' else 'fall'}_constraint table"
                break
            vals.append(v)
            if x and "x" not in con.flags:
                con.flags.append("x")
        if con.error is None:
            con.d_old, con.d_new, con.d_new2 = vals
        else:
            counters["missing"] += 1
            counters["missing_cells"][con.cell] += 1
        counters["checks"] += 1
    elif p.check == "output" or (end_pin is not None and end_pin.kind == "port_out"):
        con.error = "endpoint is an output port: no library check"
        con.kind = "none"
    else:
        con.error = f"check {p.check} at {end_pin.desc if end_pin else '?'}: not evaluated"
        counters["missing"] += 1
        counters["checks"] += 1
    return stages, con


def _clock_pin(lib, cell):
    if cell not in lib.cells:
        return None
    for name, g in lib.pins(cell).items():
        if (g.attr("clock") or "").strip('"') == "true":
            return name
    return None


def _solve_related_slew(lib, cell, pin, clk, check, con_slew, data_edge, target):
    groups, err = find_constraint(lib, cell, pin, clk, check, "r")
    if groups is None:
        return None

    def f(x):
        v, _ = eval_constraint(lib, groups, x, con_slew, data_edge)
        return None if v is None else v - target
    grid = [0.0] + [0.005 * k for k in range(1, 101)]
    prev_x, prev_v = None, None
    for x in grid:
        v = f(x)
        if v is None:
            return None
        if abs(v) < 1e-7:
            return x
        if prev_v is not None and (prev_v < 0) != (v < 0):
            lo, hi, flo = prev_x, x, prev_v
            for _ in range(60):
                mid = (lo + hi) / 2
                fm = f(mid)
                if (fm < 0) == (flo < 0):
                    lo, flo = mid, fm
                else:
                    hi = mid
            return (lo + hi) / 2
        prev_x, prev_v = x, v
    return None


def _arc_value(lib, st, rels, slew, load, pick):
    if rels is None:
        use = []
        if st.cell in lib.cells:
            for pname, pg in lib.pins(st.cell).items():
                if lib_direction(pg) == "input":
                    g, _ = find_arcs(lib, st.cell, pname, st.out, st.in_edge, st.out_edge)
                    if g:
                        use.append((pname, g))
        if use and "worst over inputs" not in st.flags:
            st.flags.append("worst over inputs")
        err = f"no arc to {st.out} on {st.cell} in {os.path.basename(lib.path)}"
    else:
        use, err = [], None
        for r in rels:
            g, err = find_arcs(lib, st.cell, r, st.out, st.in_edge, st.out_edge)
            if g is None:
                g2, _ = find_arcs(lib, st.cell, r, st.out, None, st.out_edge)
                if g2:
                    g = g2
                    if "sense?" not in st.flags:
                        st.flags.append("sense?")
            if g:
                use.append((r, g))
    if not use:
        return None, err
    best, extrap = None, False
    for r, groups in use:
        d, t, x = eval_arc(lib, groups, slew, load, st.out_edge, pick)
        extrap = extrap or x
        if best is None or (pick(d, best[0]) == d and d != best[0]):
            best = (d, t, r, len(groups))
    return best + (extrap,), None


def evaluate_stage(st, old, new, pick, counters):
    rels = st.rel if isinstance(st.rel, list) else [st.rel] if st.rel else None
    res = []
    for lib, slew, load in ((old, st.slew, st.load), (new, st.slew, st.load), (new, st.slew2, st.load2)):
        r, err = _arc_value(lib, st, rels, slew, load, pick)
        if r is None:
            st.error = err
            return
        res.append(r)
        if r[4] and "x" not in st.flags:
            st.flags.append("x")
    (st.d_old, st.t_old, r_old, n_old, _), (st.d_new, st.t_new, _, n_new, _), (st.d_new2, st.t_new2, _, _, _) = res
    if rels is None or len(rels) > 1:
        st.rel = r_old
    if max(n_old, n_new) > 1:
        st.flags.append(f"{max(n_old, n_new)} arcs")


def _r(a, b):
    return b / a if a not in (None, 0) and b is not None else None


def _f(v, w=7, d=4):
    return f"{v:{w}.{d}f}" if v is not None else " " * (w - 1) + "-"


def cmd_paths(args):
    old_path = args.old_lib or default_old_lib(args.corner)
    new_path = args.new_lib or default_new_lib(args.corner)
    old, new = Library(old_path), Library(new_path)
    cap_scale = {"ff": 1e-3, "pf": 1.0}[args.report_cap_unit]  # report Cap -> pF
    paths = parse_report(args.report)
    if not paths:
        raise InputError(f"{args.report}: no path")
    total = len(paths)
    if args.order == "slack":
        paths = sorted(paths, key=lambda p: (p.slack if p.slack is not None else 1e9, p.index))
    paths = paths[: args.n]
    netlist = Netlist(args.netlist) if args.netlist else None
    against = {}
    if args.against:
        for q in parse_report(args.against):
            against.setdefault((q.start, q.end, q.group, q.ptype), q)
    early, late, sdc = read_derates(args.report) if not args.no_derate else (1.0, 1.0, None)
    counters = collections.Counter()
    counters["missing_cells"] = collections.Counter()
    percell = collections.defaultdict(lambda: {"n": 0, "data": 0, "clock": 0, "r1": [], "r2": [], "rr": [],
                                                "r2a": [], "r2c": [], "rra": [], "rrc": [],
                                                "d_old": 0.0, "d_new": 0.0, "d_new2": 0.0})
    print(f"### paths: {args.report}")
    print(f"    {total} paths in the report, {len(paths)} taken "
          f"({'worst slack first' if args.order == 'slack' else 'in report order'})"
          + (f"; the report holds fewer than the {args.n} asked for" if total < args.n else ""))
    print(f"    old {old.revision}: {old_path}\n    new {new.revision}: {new_path}")
    print(f"    units: Liberty time {old.time_ns:g} ns, capacitance {old.cap_pf:g} pF (both files); report Cap read as "
          f"{args.report_cap_unit}, times in ns")
    print(f"    netlist: {args.netlist or '(none: worst input taken where the report shows no input pin; no load change)'}")
    print(f"    derates from {sdc or '(none)'}: early {early:g}, late {late:g} (used only for the predicted slack change)")
    if args.against:
        print(f"    against: {args.against}")
    print("    per stage: instance/pin (cell), arc; slew (ns) and load (fF) from the report; delay 0.1.3, 0.1.4 and ratio "
          "at that slew and load;\n      transition 0.1.3, 0.1.4; then 0.1.4 again at its own pin capacitances "
          "(load', with the slew change carried along the path): load', delay', ratio';\n      rep = the report's "
          "delay (incl. wire, derate, effective capacitance)" + (", and in the against report" if args.against else ""))
    print("    flags: x = outside the table (extrapolated), N arcs = worst of N conditional arcs, "
          "sense? = report's edges not unate as in the Liberty, worst over inputs = related pin unknown")
    summary_rows = []
    for p in paths:
        stages, con = path_stages(p, old, new, netlist, cap_scale, counters)
        q = against.get((p.start, p.end, p.group, p.ptype))
        qd = {}
        if q is not None:
            qd = {(ln.role, ln.inst, ln.pin): ln for ln in q.arrival + q.required if ln.kind == "driver"}
        print(f"\n--- path {p.index}: group {p.group}, {p.ptype}, slack {p.slack}  {p.start} -> {p.end}")
        sums = {r: [0.0, 0.0, 0.0, 0.0, 0.0] for r in ("clock", "data", "capture")}  # old, new, new2, rep, rep_against
        for st in stages:
            arc = f"{st.rel if st.rel else '?'}{'^' if st.in_edge == 'r' else 'v' if st.in_edge else ''}->" \
                  f"{st.out}{'^' if st.out_edge == 'r' else 'v'}"
            name = f"{st.inst}/{st.out} ({st.cell})"
            qa = qd.get((st.role, st.inst, st.out))
            rep = f"rep {_f(st.reported)}" + (f" {_f(qa.delay)} (cap {qa.cap:.3f})" if qa is not None else "")
            if st.error:
                print(f"  {st.role:7s} {name} {arc}  ARC NOT FOUND: {st.error}  {rep}")
                continue
            ratio, ratio2 = _r(st.d_old, st.d_new), _r(st.d_old, st.d_new2)
            print(f"  {st.role:7s} {name} {arc}  slew {_f(st.slew)} load {st.load / cap_scale:8.3f}  "
                  f"delay {_f(st.d_old)} {_f(st.d_new)} {_f(ratio, 6, 4)}  tran {_f(st.t_old)} {_f(st.t_new)}  "
                  f"load' {st.load2 / cap_scale:8.3f} delay' {_f(st.d_new2)} {_f(ratio2, 6, 4)}  {rep}"
                  + (f"  [{', '.join(st.flags)}]" if st.flags else "")
                  + (f"  (load': {st.load_note})" if st.load_note and netlist is not None else ""))
            s = sums[st.role]
            s[0] += st.d_old
            s[1] += st.d_new
            s[2] += st.d_new2
            s[3] += st.reported or 0.0
            s[4] += qa.delay if qa is not None else 0.0
            pc = percell[st.cell]
            pc["n"] += 1
            pc["clock" if st.role in ("clock", "capture") else "data"] += 1
            side = "c" if st.role == "capture" else "a"
            pc["r1"].append(ratio)
            pc["r2"].append(ratio2)
            pc["r2" + side].append(ratio2)
            if qa is not None and st.reported:
                pc["rr"].append(qa.delay / st.reported)
                pc["rr" + side].append(qa.delay / st.reported)
            pc["d_old"] += st.d_old
            pc["d_new"] += st.d_new
            pc["d_new2"] += st.d_new2
        if con.kind == "check":
            if con.error:
                print(f"  check   {con.inst}/{con.out} ({con.cell}) {p.check}: NOT FOUND: {con.error}  "
                      f"rep {_f(con.reported)}")
            else:
                qc = (-q.check_value if p.check in ("setup", "recovery") else q.check_value) \
                    if (q is not None and q.check_value is not None) else None
                print(f"  check   {con.inst}/{con.out} ({con.cell}) {p.check} {con.rel}{'^' if con.in_edge == 'r' else 'v'}"
                      f"->{con.out}{'^' if con.out_edge == 'r' else 'v'}  related slew {_f(con.slew)}, constrained slew "
                      f"{_f(con.load)}  value {_f(con.d_old)} {_f(con.d_new)} {_f(_r(con.d_old, con.d_new), 6, 4)}  "
                      f"value' {_f(con.d_new2)}  rep {_f(con.reported)}" + (f" {_f(qc)}" if qc is not None else "")
                      + (f"  [{', '.join(f for f in con.flags if f != p.check)}]" if len(con.flags) > 1 else "")
                      + ("" if con.slew2 is None else f"  (related/constrained slew' {con.slew2:.4f}/{con.load2:.4f})"))
        else:
            print(f"  check   {con.error}")
        n_missing = sum(1 for s in stages if s.error) + (1 if con.kind == "check" and con.error else 0)
        arr = [sums["clock"][i] + sums["data"][i] for i in range(5)]
        print("  totals, library values (not derated)          0.1.3    0.1.4  ratio   0.1.4'  ratio'   "
              "rep" + ("   rep(against)" if q is not None else ""))
        for role, label, vals in (("clock", "launch clock cells", sums["clock"]),
                                  ("data", "data path cells (incl. clock->Q)", sums["data"]),
                                  ("capture", "capture clock cells", sums["capture"]),
                                  ("arr", "arrival cells (launch clock + data)", arr)):
            print(f"    {label:42s} {_f(vals[0], 8)} {_f(vals[1], 8)} {_f(_r(vals[0], vals[1]), 6)} {_f(vals[2], 8)} "
                  f"{_f(_r(vals[0], vals[2]), 6)} {_f(vals[3], 8)}" + (f" {_f(vals[4], 8)}" if q is not None else ""))
        if con.kind == "check" and not con.error:
            print(f"    {('library ' + p.check):42s} {_f(con.d_old, 8)} {_f(con.d_new, 8)} "
                  f"{_f(_r(con.d_old, con.d_new), 6)} {_f(con.d_new2, 8)} {_f(_r(con.d_old, con.d_new2), 6)}")
        late_arr = late if p.ptype == "max" else early
        early_cap = early if p.ptype == "max" else late
        has_chk = con.kind == "check" and not con.error

        def dslack(i):
            d_arr = (arr[i] - arr[0]) * late_arr
            d_cap = (sums["capture"][i] - sums["capture"][0]) * early_cap
            d_chk = ((con.d_new if i == 1 else con.d_new2) - con.d_old) if has_chk else 0.0
            return (d_cap - d_chk - d_arr) if p.ptype == "max" else (d_arr - d_cap - d_chk)
        pred1, pred2 = dslack(1), dslack(2)
        actual = (q.slack - p.slack) if (q is not None and q.slack is not None and p.slack is not None) else None
        print(f"    predicted slack change (derated): {pred1:+.4f} ns from the tables alone, {pred2:+.4f} ns with "
              f"the 0.1.4 pin capacitances"
              + (f"; actual {actual:+.4f} ns (slack {q.slack} in the against report)" if actual is not None else "")
              + ("; not in the against report" if args.against and q is None else "")
              + (f"; {n_missing} stage(s) not evaluated" if n_missing else ""))
        summary_rows.append((p, sums, arr, con, pred1, pred2, actual, n_missing))
    unparsed = [(p.index, line) for p in paths for line in p.unparsed]
    if unparsed:
        print(f"\n### {len(unparsed)} report line(s) not understood")
        for index, line in unparsed:
            print(f"  path {index}: {line}")
    print("\n### per path (library cell delay sums, ns; dS = slack change)")
    print(f"  {'#':>3} {'group':12s} {'type':4s} {'slack':>8} {'data13':>8} {'data14':>8} {'data14p':>8} {'arr13':>8} "
          f"{'arr14':>8} {'arr14p':>8} {'chk13':>7} {'chk14p':>7} {'dS tab':>7} {'dS cap':>7} {'dS act':>7} miss  endpoint")
    for p, sums, arr, con, pred1, pred2, actual, miss in summary_rows:
        print(f"  {p.index:3d} {p.group[:12]:12s} {p.ptype:4s} {p.slack if p.slack is not None else float('nan'):8.4f} "
              f"{_f(sums['data'][0], 8)} {_f(sums['data'][1], 8)} {_f(sums['data'][2], 8)} {_f(arr[0], 8)} "
              f"{_f(arr[1], 8)} {_f(arr[2], 8)} {_f(con.d_old, 7)} {_f(con.d_new2, 7)} {pred1:+7.4f} {pred2:+7.4f} "
              f"{(f'{actual:+7.4f}' if actual is not None else '      -')} {miss:4d}  {p.end}")
    print("\n### per cell (stages on the paths above)")
    print("    ratio = 0.1.4/0.1.3 at the report's slew and load (mean, min, max); ratio' = 0.1.4 at its own pin "
          "capacitances over 0.1.3,\n    on the arrival side (launch clock + data) and on the capture clock; rep = "
          "reported delay, against report over this one, same sides; share = of the 0.1.3 cell delay summed here")
    print(f"  {'cell':26s} {'count':>5} {'data':>5} {'clock':>5} {'ratio':>7} {'min':>7} {'max':>7} {'ratio_pa':>8} "
          f"{'ratio_pc':>8} {'rep_a':>7} {'rep_c':>7} {'sum13':>8} {'share':>6}")
    tot = sum(v["d_old"] for v in percell.values()) or 1.0

    def mean_or(xs):
        xs = [x for x in xs if x is not None]
        return statistics.mean(xs) if xs else None

    for cell, v in sorted(percell.items(), key=lambda kv: -kv[1]["d_old"]):
        r1 = [r for r in v["r1"] if r is not None]
        print(f"  {cell:26s} {v['n']:5d} {v['data']:5d} {v['clock']:5d} {statistics.mean(r1):7.4f} {min(r1):7.4f} "
              f"{max(r1):7.4f} {_f(mean_or(v['r2a']), 8)} {_f(mean_or(v['r2c']), 8)} "
              f"{_f(mean_or(v['rra']))} {_f(mean_or(v['rrc']))} {v['d_old']:8.4f} "
              f"{v['d_old'] / tot * 100:5.1f}%")
    allr = [r for v in percell.values() for r in v["r1"] if r is not None]
    allr2 = [r for v in percell.values() for r in v["r2"] if r is not None]
    print(f"\n### counts: {counters['stages']} cell stages, {counters['checks']} library checks, "
          f"{counters['missing']} not evaluated (arc or check not found)"
          + (": " + ", ".join(f"{c} x{n}" for c, n in counters["missing_cells"].most_common()) if counters["missing"] else "")
          + f"; {counters['ports']} input-port lines (no cell arc); {len(unparsed)} report lines not understood")
    if allr:
        print(f"    stage delay ratio 0.1.4/0.1.3 at the same slew and load: mean {statistics.mean(allr):.4f}, "
              f"min {min(allr):.4f}, max {max(allr):.4f}; with the 0.1.4 pin capacitances: mean "
              f"{statistics.mean(allr2):.4f}, min {min(allr2):.4f}, max {max(allr2):.4f}")
    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        out = {"report": args.report, "old": old_path, "new": new_path, "against": args.against, "paths": [],
               "cells": {}, "missing": counters["missing"], "stages": counters["stages"]}
        for p, sums, arr, con, pred1, pred2, actual, miss in summary_rows:
            out["paths"].append({"index": p.index, "group": p.group, "type": p.ptype, "slack": p.slack,
                                 "start": p.start, "end": p.end, "sums": sums, "arrival": arr,
                                 "check": [p.check, con.d_old, con.d_new, con.d_new2, con.reported],
                                 "predicted_slack_change_tables": pred1, "predicted_slack_change_caps": pred2,
                                 "actual_slack_change": actual, "missing": miss})
        for cell, v in percell.items():
            out["cells"][cell] = {"count": v["n"], "data": v["data"], "clock": v["clock"],
                                  "ratio": statistics.mean([r for r in v["r1"] if r is not None]),
                                  "ratio_caps": statistics.mean([r for r in v["r2"] if r is not None]),
                                  "ratio_reported": statistics.mean(v["rr"]) if v["rr"] else None,
                                  "ratio_caps_arrival": statistics.mean(v["r2a"]) if v["r2a"] else None,
                                  "ratio_caps_capture": statistics.mean(v["r2c"]) if v["r2c"] else None,
                                  "ratio_reported_arrival": statistics.mean(v["rra"]) if v["rra"] else None,
                                  "ratio_reported_capture": statistics.mean(v["rrc"]) if v["rrc"] else None,
                                  "sum_old": v["d_old"], "sum_new": v["d_new"], "sum_new_caps": v["d_new2"]}
        with open(args.json, "w") as fh:
            json.dump(out, fh, indent=1)
    return 1 if unparsed else 0


# selftest

def _rename_pin(src, dst, cell, pin, new_pin):
    text = open(src, encoding="utf-8", errors="replace").read()
    m = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not m:
        raise InputError(f"cell {cell} not in {src}")
    start = m.end()
    depth, i = 1, start
    while depth and i < len(text):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
        i += 1
    body = text[start:i]
    body2 = re.sub(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)", f"pin ({new_pin})", body)
    if body2 == body:
        raise InputError(f"pin {pin} not on {cell}")
    body2 = re.sub(r"(related_pin\s*:\s*\")" + re.escape(pin) + r"(\")", r"\g<1>" + new_pin + r"\2", body2)
    with open(dst, "w") as fh:
        fh.write(text[:start] + body2 + text[i:])


def cmd_selftest(args):
    ok = True

    def check(name, cond, detail=""):
        nonlocal ok
        print(f"  {'ok  ' if cond else 'FAIL'} {name}" + (f": {detail}" if detail else ""))
        ok = ok and bool(cond)

    print("### selftest: table lookup")
    t = Table(["input_net_transition", "total_output_net_capacitance"], [[0.0, 1.0, 3.0], [0.0, 2.0]],
              [0.0, 2.0, 1.0, 3.0, 5.0, 7.0])
    # f(s, c) on the grid: (0,0)=0 (0,2)=2 (1,0)=1 (1,2)=3 (3,0)=5 (3,2)=7
    v, x = t.lookup({"input_net_transition": 0.5, "total_output_net_capacitance": 1.0})
    check("bilinear inside", abs(v - 1.5) < 1e-12 and not x, f"{v}")
    v, x = t.lookup({"input_net_transition": 4.0, "total_output_net_capacitance": 3.0})
    check("extrapolation past the upper corner (last segment)", abs(v - 10.0) < 1e-12 and x, f"{v}")
    v, x = t.lookup({"input_net_transition": -1.0, "total_output_net_capacitance": -2.0})
    check("extrapolation below the lower corner (first segment)", abs(v - (-3.0)) < 1e-12 and x, f"{v}")
    t1 = Table(["x"], [[1.0, 2.0]], [10.0, 20.0])
    check("one-dimensional extrapolation", abs(t1.lookup({"x": 3.0})[0] - 30.0) < 1e-12)
    print("### selftest: functions")
    check("A' equals !A", bool_equal("A'", "!A"))
    check("(SCE*SCD)+(SCE'*D) equals (SCE*SCD)+(!SCE*D)", bool_equal("(SCE*SCD)+(SCE'*D)", "(SCE*SCD)+(!SCE*D)"))
    check("A&B differs from A|B", bool_equal("A&B", "A|B") is False)
    check("juxtaposition is and", bool_equal("A B", "A&B"))
    check("xor binds tighter than and", bool_equal("A*B^C", "A*(B^C)"))
    new_lib = args.new_lib or default_new_lib(args.corner)
    base = args.workdir or tempfile.mkdtemp(prefix="compare_liberty_selftest_")
    os.makedirs(base, exist_ok=True)
    bad = os.path.join(base, "renamed_pin_" + os.path.basename(new_lib))
    _rename_pin(new_lib, bad, args.cell, args.pin, args.pin + "_RENAMED")
    cmd = [sys.executable, os.path.abspath(__file__), "cells", "--old-lib", new_lib, "--new-lib", bad, "--no-views",
           "--limit", "10"]
    print(f"### selftest: a copy of the Liberty with pin {args.cell}/{args.pin} renamed to {args.pin}_RENAMED")
    print("    $ " + " ".join(cmd))
    res = subprocess.run(cmd, capture_output=True, text=True)
    keep = [ln for ln in res.stdout.splitlines()
            if ln.startswith(("== pin", "== function", "RESULT", "### Liberty")) or args.cell in ln]
    for ln in keep[:20]:
        print("    | " + ln)
    print(f"    exit status {res.returncode}")
    check("cells fails (exit 1) on the renamed pin", res.returncode == 1 and args.cell in res.stdout)
    cmd2 = [sys.executable, os.path.abspath(__file__), "cells", "--old-lib", new_lib, "--new-lib", new_lib,
            "--no-views"]
    res2 = subprocess.run(cmd2, capture_output=True, text=True)
    check("cells passes (exit 0) on the Liberty against itself", res2.returncode == 0,
          res2.stdout.strip().splitlines()[-1] if res2.stdout.strip() else res2.stderr.strip()[-200:])
    if not args.keep:
        shutil.rmtree(base, ignore_errors=True) if not args.workdir else os.unlink(bad)
    print("SELFTEST " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1



def main(argv=None):
    ap = argparse.ArgumentParser(
        description="Compares the standard-cell Liberty of two revisions, and the new one with the LEF and GDS.",
        epilog="cells exits 1 when a cell differs in pins, directions, functions or area, and 2 when an input "
               "cannot be read. paths exits 1 when a report line cannot be read.")
    sub = ap.add_subparsers(dest="cmd", required=True)
    c = sub.add_parser("cells", help="compare cell views (revisions, LEF, GDS)",
                       description="Compares every cell of two Liberty files (area, pins, directions, functions, "
                                   "ff/latch/statetable groups, pin capacitances, arcs, table axes, other attributes; "
                                   "table values only as ratios), then the new one with a LEF and a GDS.")
    c.add_argument("--old-lib", action="append", help="old Liberty (repeat, paired with --new-lib)")
    c.add_argument("--new-lib", action="append", help="new Liberty (repeat, paired with --old-lib)")
    c.add_argument("--corner", action="append", help=f"corner(s) for the default folders (default: {', '.join(CORNERS)})")
    c.add_argument("--lef", default=None, help=f"LEF to check the new Liberty against (default {default_lef()})")
    c.add_argument("--gds", default=None, help=f"GDS to check the new Liberty against (default {default_gds()})")
    c.add_argument("--no-views", action="store_true", help="compare the Liberty revisions only, no LEF/GDS")
    c.add_argument("--area-tol", type=float, default=1e-3, help="area tolerance, um2 (default 0.001)")
    c.add_argument("--limit", type=int, default=40, help="lines per section (default 40)")
    c.add_argument("--all", action="store_true", help="list every difference")
    p = sub.add_parser("paths", help="evaluate the arcs of the paths of a timing report in both revisions",
                       description="Evaluates every cell stage, clock-to-Q arc and endpoint check of the paths of a "
                                   "report_checks -fields {slew cap fanout} report in both Liberty revisions, at the "
                                   "report's slews and loads (Cap in fF), and again at the new pin capacitances.")
    p.add_argument("--report", required=True)
    p.add_argument("-n", type=int, default=20, help="number of paths (default 20)")
    p.add_argument("--order", choices=("slack", "report"), default="slack",
                   help="take the worst-slack paths first (default) or the report's order")
    p.add_argument("--corner", default="slow_1p08V_125C")
    p.add_argument("--old-lib")
    p.add_argument("--new-lib")
    p.add_argument("--netlist", help="Verilog netlist of the reported design: finds the input pin of each stage")
    p.add_argument("--against", help="the same paths timed with the new Liberty: shows the actual slack change")
    p.add_argument("--report-cap-unit", choices=("ff", "pf"), default="ff")
    p.add_argument("--no-derate", action="store_true", help="do not read set_timing_derate from effective.sdc")
    p.add_argument("--json", help="write the per-path and per-cell figures to this file")
    s = sub.add_parser("selftest", help="check the script, and show it failing on a Liberty with a renamed pin")
    s.add_argument("--corner", default="slow_1p08V_125C")
    s.add_argument("--new-lib")
    s.add_argument("--cell", default="sg13g2_nand2_1")
    s.add_argument("--pin", default="B")
    s.add_argument("--workdir", help="folder for the bad copy (default: a new temporary folder)")
    s.add_argument("--keep", action="store_true", help="keep the bad copy")
    args = ap.parse_args(argv)
    try:
        if args.cmd == "cells":
            if not args.no_views:
                args.lef = args.lef or default_lef()
                args.gds = args.gds or default_gds()
            return cmd_cells(args)
        if args.cmd == "paths":
            return cmd_paths(args)
        return cmd_selftest(args)
    except InputError as err:
        print(f"compare_liberty: error: {err}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
