#!/usr/bin/env python3
"""Takes the wiring of the routed nets from one DEF into another and leaves every other net as it was."""
import argparse
import sys


class SpliceError(Exception):
    pass


def nets_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SpliceError(f"{path} has no NETS section")
    return start, end


def statements(body):
    # each net from its "- name" to the semicolon that ends it
    entries = {}
    order = []
    position = 0
    while True:
        begin = body.find("\n    - ", position)
        if begin < 0:
            begin = body.find("\n- ", position)
        if begin < 0:
            break
        close = body.find(";", begin)
        if close < 0:
            raise SpliceError("a net statement has no end")
        statement = body[begin:close + 1]
        name = statement.split()[1]
        if name in entries:
            raise SpliceError(f"net {name} appears twice")
        entries[name] = statement
        order.append(name)
        position = close + 1
    return entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edit", required=True, help="DEF with every net's connections and the held wiring")
    parser.add_argument("--wires", required=True, help="DEF in which the router wired the listed nets")
    parser.add_argument("--nets", required=True, help="names of the nets that the edit left unwired, one a line")
    parser.add_argument("--freed", help="names of wired nets of the edit that the router wired again")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rewired", help="writes the freed nets whose wiring the router changed, one a line")
    args = parser.parse_args()
    try:
        with open(args.nets) as handle:
            routed = [line.strip() for line in handle if line.strip()]
        if not routed:
            raise SpliceError(f"{args.nets} names no net")
        freed = []
        if args.freed:
            with open(args.freed) as handle:
                freed = [line.strip() for line in handle if line.strip()]
        with open(args.edit) as handle:
            edit = handle.read()
        with open(args.wires) as handle:
            wires = handle.read()
        start, end = nets_section(edit, args.edit)
        edit_entries, order = statements(edit[start:end])
        wire_start, wire_end = nets_section(wires, args.wires)
        wire_entries, _ = statements(wires[wire_start:wire_end])

        body = edit[start:end]
        rewired = []
        for name in routed + freed:
            if name not in edit_entries:
                raise SpliceError(f"{name} is not a net of {args.edit}")
            if name not in wire_entries:
                raise SpliceError(f"{name} is not a net of {args.wires}")
            if name in freed:
                if "+ ROUTED" not in edit_entries[name]:
                    raise SpliceError(f"{name} was freed but has no wiring in {args.edit}")
            elif "+ ROUTED" in edit_entries[name]:
                raise SpliceError(f"{name} is already wired in {args.edit}")
            if "+ ROUTED" not in wire_entries[name]:
                raise SpliceError(f"{name} has no wiring in {args.wires}")
            if name in freed and edit_entries[name].split() != wire_entries[name].split():
                rewired.append(name)
            body = body.replace(edit_entries[name], wire_entries[name], 1)
        with open(args.out, "w") as handle:
            handle.write(edit[:start] + body + edit[end:])
        if args.rewired:
            with open(args.rewired, "w") as handle:
                handle.write("".join(f"{name}\n" for name in sorted(rewired)))
    except (OSError, SpliceError) as error:
        print(f"splice: FAIL {error}")
        return 1
    print(f"splice: {len(routed)} nets wired, {len(freed)} wired again ({len(rewired)} changed), "
          f"{len(order) - len(routed) - len(freed)} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
