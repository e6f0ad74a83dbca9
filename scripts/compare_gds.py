#!/usr/bin/env python3
# ============================================================================
# compare_gds.py - two layouts compared mask by mask
# ============================================================================

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Masks a metal-only change may touch: routing metals and the vias between
# them. Every other layer (wells, fins, gates, diffusion, contacts, V0,
# threshold and marker layers) is a base layer.
METAL = re.compile(r"^(M[1-9]|V[1-9]|Pad)$")


def layer_names(path):
    names = {}
    text = open(path).read()
    for layer, datatype, name, purpose in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", text):
        names[(int(layer), int(datatype))] = (name, purpose)
    return names


def compare(old_path, new_path, names, top_name=None):
    """Rows (layer, datatype, name, purpose, base, shapes old, new, xor polygons, xor area um2)."""
    layouts = []
    for path in (old_path, new_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() if top_name is None else layout.cell(top_name) for layout in layouts]
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("COMPARE_THREADS", "4"))
    rows = []
    for key in keys:
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        name, purpose = names.get(key, ("?", "?"))
        polygons = difference.count()
        area = difference.area() * layouts[0].dbu ** 2 if polygons else 0.0
        rows.append((key[0], key[1], name, purpose, not METAL.match(name),
                     regions[0].count(), regions[1].count(), polygons, area))
    return rows


def report(rows, label):
    print(f"{'layer':>9s}  {'name':10s} {'purpose':9s} {'kind':5s} {'shapes before':>13s} "
          f"{'shapes after':>12s} {'xor polygons':>12s} {'xor um2':>10s}")
    for layer, datatype, name, purpose, base, before, after, polygons, area in rows:
        print(f"{layer:>5d}/{datatype:<3d}  {name:10s} {purpose:9s} {'base' if base else 'metal':5s} {before:13d} "
              f"{after:12d} {polygons:12d} {area:10.4f}")
    changed = sorted({name for _, _, name, _, base, _, _, polygons, _ in rows if polygons and not base})
    broken = sorted({f"{name} {purpose}" for _, _, name, purpose, base, _, _, polygons, _ in rows if polygons and base})
    same = sorted({name for _, _, name, _, base, _, _, polygons, _ in rows if not base} - set(changed))
    print(f"{label}: masks changed: {', '.join(changed) or 'none'}")
    print(f"{label}: metal and via masks unchanged: {', '.join(same) or 'none'}")
    if broken:
        print(f"{label}: FAIL base layers changed: {', '.join(broken)}")
        return 1
    base_layers = sum(1 for row in rows if row[4])
    print(f"{label}: PASS {base_layers} base layer/datatypes unchanged, {len(changed)} masks changed")
    return 0


def moved_copy(source, target):
    """A copy with one standard cell instance of the top moved by a site."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name.endswith("_ASAP7_75t_L") and not instance.cell.name.startswith(("TAPCELL", "FILL")):
            name = instance.cell.name
            instance.transform(db.Trans(db.Vector(int(round(0.054 / layout.dbu)), 0)))
            layout.write(target)
            return name
    raise RuntimeError("no standard cell instance in the top cell")


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files layer by layer")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) for the layer names")
    parser.add_argument("--selftest", metavar="FOLDER", help="also compare against a copy with a moved cell")
    args = parser.parse_args()
    for path in (args.old, args.new, args.layers):
        if not os.path.isfile(path):
            print(f"compare gds: FAIL no file {path}")
            return 1
    names = layer_names(args.layers)
    start = time.time()
    status = report(compare(args.old, args.new, names), "compare gds")
    print(f"compare gds: {time.time() - start:.0f} s")
    if args.selftest:
        os.makedirs(args.selftest, exist_ok=True)
        broken = os.path.join(args.selftest, "moved_cell.gds")
        cell = moved_copy(args.new, broken)
        print(f"compare gds selftest: one {cell} moved by 0.054 um in {broken}")
        failed = report(compare(args.new, broken, names), "compare gds selftest")
        print(f"compare gds selftest: {'PASS the comparison fails' if failed else 'FAIL the comparison passes'}"
              " on the moved cell")
        status |= 0 if failed else 1
    return status


if __name__ == "__main__":
    sys.exit(main())
