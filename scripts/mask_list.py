#!/usr/bin/env python3
"""Compares two GDS files of one top cell layer by layer and lists the masks that differ."""
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

THREADS = 4
TILE_UM = 100.0
METALS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# pins and labels go on their metal's mask; metal fill and the other purposes must stay as released
METAL_PURPOSES = {"drawing", "pin", "label", "text"}


class CheckError(Exception):
    pass


def layer_names(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer properties {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot read {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.split("@")[0].isdigit():
            names[(int(layer), int(datatype.split("@")[0]))] = name
    if not names:
        raise CheckError(f"{path} names no layers")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.total += obj


def xor_area(before, before_top, after, after_top, key):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = before.dbu
    processor.input("a", before, before_top.cell_index(), before.layer(*key))
    processor.input("b", after, after_top.cell_index(), after.layer(*key))
    total = AreaSum()
    processor.output("area", total)
    # a layer that fits in one tile is processed untiled, where _tile is nil
    processor.queue("var x = a ^ b; _output(area, _tile ? (x & _tile).area : x.area)")
    try:
        processor.execute(f"xor {key[0]}/{key[1]}")
    except RuntimeError as error:
        raise CheckError(f"xor of {key[0]}/{key[1]} stopped: {str(error).splitlines()[0]}")
    return total.total * before.dbu * before.dbu


# labels carry no area, so they are compared as string and place
def text_changes(before, before_top, after, after_top, key):
    found = []
    for layout, top in ((before, before_top), (after, after_top)):
        texts = db.Texts(top.begin_shapes_rec(layout.layer(*key)))
        found.append(Counter((text.string, text.x, text.y) for text in texts.each()))
    return sum(((found[0] - found[1]) + (found[1] - found[0])).values())


def mask_of(name):
    return name.split(".")[0]


def allowed(name):
    base, _, purpose = name.partition(".")
    return base in METALS and purpose in METAL_PURPOSES


def order(item):
    key, name = item
    return (METALS.index(mask_of(name)) if allowed(name) else -1, key)


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--layers", default=kit, help="KLayout layer properties of the kit (default: %(default)s)")
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.layers)
        before, before_top = read_gds(args.before)
        after, after_top = read_gds(args.after)
        if before_top.name != after_top.name:
            raise CheckError(f"top cells differ: {before_top.name} and {after_top.name}")
        if abs(before.dbu - after.dbu) > 1e-12:
            raise CheckError(f"database units differ: {before.dbu} and {after.dbu} um")
        keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
        if not keys:
            raise CheckError("no layers in either file")
        loaded = time.time() - start

        # flat xor per layer, texts apart
        rows = []
        for key in keys:
            name = names.get(key, f"{key[0]}/{key[1]}")
            area = xor_area(before, before_top, after, after_top, key)
            texts = text_changes(before, before_top, after, after_top, key)
            rows.append((key, name, area, texts))
    except CheckError as error:
        print(f"mask_list: FAIL {error}")
        return 1

    print(f"mask_list: {before_top.name}, {args.before} against {args.after}")
    print(f"{'layer':<22} {'gds':>7}  {'changed':<7} {'xor um2':>12} {'texts':>6}")
    changed = []
    for key, name, area, texts in rows:
        differs = area > 0 or texts > 0
        print(f"{name:<22} {key[0]:>3}/{key[1]:<3}  {'yes' if differs else 'no':<7} {area:>12.3f} {texts:>6}")
        if differs:
            changed.append((key, name))

    failures = [(key, name) for key, name in changed if not allowed(name)]
    for key, name in failures:
        where = f"{name} ({key[0]}/{key[1]})" if name in names.values() else name
        print(f"mask_list: FAIL {where} differs and is no metal or via at or above Metal1")
    masks = []
    for key, name in sorted(changed, key=order):
        if mask_of(name) not in masks:
            masks.append(mask_of(name))
    print(f"mask_list: {len(keys)} layers, {len(changed)} changed, read in {loaded:.0f} s, "
          f"compared in {time.time() - start - loaded:.0f} s on {THREADS} threads")
    print(f"mask list: {' '.join(masks) if masks else 'none'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
