#!/usr/bin/env python3
"""Copies of a DEF with spares broken on purpose: one group taken out, one spare register's reset left open."""

import argparse
import os
import re
import sys


def replace_section(text, name, entries):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"break spares: no {name} section")
    body = "".join(entry + ";\n" for entry in entries)
    return text[:match.start()] + f"{name} {len(entries)} ;\n" + body + text[match.end(1):]


def entries(text, name):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"break spares: no {name} section")
    return [entry for entry in match.group(1).split(";\n") if entry.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.def_file).read()
    os.makedirs(args.out, exist_ok=True)

    components = entries(text, "COMPONENTS")
    nets = entries(text, "NETS")
    groups = sorted({m.group(1) for entry in components for m in [re.match(r"\s*- spare_(g\d+)_", entry)] if m})
    if len(groups) < 2:
        sys.exit("break spares: fewer than two spare groups")
    group = groups[len(groups) // 2]
    kept = [entry for entry in components if not re.match(rf"\s*- spare_{group}_", entry)]
    kept_nets = [entry for entry in nets if not re.match(rf"\s*- spare_{group}_tie_\d+_net\b", entry)]
    broken = replace_section(replace_section(text, "COMPONENTS", kept), "NETS", kept_nets)
    with open(os.path.join(args.out, "group_removed.def"), "w") as file:
        file.write(broken)
    print(f"break spares: group {group} taken out ({len(components) - len(kept)} cells)")

    register = next((m.group(1) for entry in components for m in [re.match(r"\s*- (spare_g\d+_reg_\d+) ", entry)] if m), None)
    if register is None:
        sys.exit("break spares: no spare register")
    pin = f"( {register} RESET_B )"
    opened = [entry.replace(pin, "") for entry in nets]
    if opened == nets:
        sys.exit(f"break spares: {register} RESET_B is on no net")
    with open(os.path.join(args.out, "input_open.def"), "w") as file:
        file.write(replace_section(text, "NETS", opened))
    print(f"break spares: {register} RESET_B left open")


if __name__ == "__main__":
    main()
