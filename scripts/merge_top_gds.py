#!/usr/bin/env python3
# ============================================================================
# merge_top_gds.py - block GDS merged into the top's routed layout
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def cell_content(layout, cell):
    """Shapes by layer, in um, and child instances of one cell, comparable
    across layouts."""
    shapes = {}
    for index in layout.layer_indexes():
        found = sorted(str(shape.dtext if shape.is_text() else shape.dpolygon)
                       for shape in cell.shapes(index).each())
        if found:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = found
    children = sorted((layout.cell(inst.cell_index).name, str(inst.dcplx_trans)) for inst in cell.each_inst())
    return shapes, children


def main():
    parser = argparse.ArgumentParser(description="block GDS merged into the top's routed layout")
    parser.add_argument("top_def", help="routed DEF of the top")
    parser.add_argument("top", help="top cell name")
    parser.add_argument("block_gds", help="GDS of the block as delivered")
    parser.add_argument("out", help="merged GDS")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the top: technology, cells, block")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the kit's cells")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # Relative LEF paths would be taken from the DEF's folder.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.top_def, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL layout: no cell {args.top} in {args.top_def}")
        return 1

    # Cells of the DEF other than its vias stand for LEF masters. Their
    # layout comes from the kit's GDS and the block's GDS, each read on its
    # own, so that a cell name found in two of them is compared before one
    # copy of it is used.
    placeholders = {cell.name for cell in layout.each_cell()
                    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")}
    sources = [(args.top_def, layout)]
    for path in args.gds + [args.block_gds]:
        source = db.Layout()
        source.read(path)
        sources.append((path, source))
    block_tops = [cell.name for cell in sources[-1][1].top_cells()]

    faults = [f"{path} has a database unit of {source.dbu} um, the top {layout.dbu} um"
              for path, source in sources if abs(source.dbu - layout.dbu) > 1e-9]
    owner = {}
    shared = 0
    for path, source in sources:
        for cell in source.each_cell():
            if source is layout and (cell.cell_index() == top.cell_index() or cell.name in placeholders):
                continue
            if cell.name in owner:
                shared += 1
                first_path, first = owner[cell.name]
                if cell_content(first, first.cell(cell.name)) != cell_content(source, cell):
                    faults.append(f"cell {cell.name} differs between {first_path} and {path}")
            else:
                owner[cell.name] = (path, source)
    for name in sorted(placeholders - set(owner)):
        faults.append(f"cell {name} of the top has no layout in any GDS")

    merged = db.Layout()
    merged.dbu = layout.dbu
    copies = {}

    # Layers by number and datatype alone, since the DEF reader names them
    # and a GDS does not
    def layer_of(source, index):
        info = source.get_info(index)
        return merged.layer(db.LayerInfo(info.layer, info.datatype))

    def copy(name):
        if name in copies:
            return copies[name]
        _, source = owner[name]
        original = source.cell(name)
        target = merged.create_cell(name)
        copies[name] = target
        for inst in original.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = copy(source.cell(inst.cell_index).name).cell_index()
            target.insert(array)
        for index in source.layer_indexes():
            if not original.shapes(index).is_empty():
                target.shapes(layer_of(source, index)).insert(original.shapes(index))
        return target

    result = merged.create_cell(args.top)
    for index in layout.layer_indexes():
        if not top.shapes(index).is_empty():
            result.shapes(layer_of(layout, index)).insert(top.shapes(index))
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name not in owner:
            continue
        array = inst.cell_inst.dup()
        array.cell_index = copy(name).cell_index()
        result.insert(array)

    # One copy of each name: a reader that met two would have renamed one
    # with a $ suffix.
    names = [cell.name for cell in merged.each_cell()]
    renamed = [name for name in names if re.search(r"\$\d+$", name)]
    if len(set(names)) != len(names) or renamed:
        faults.append(f"cell names occur more than once: {renamed[:5]}")
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected only {args.top}")

    placed = [inst for inst in result.each_inst() if merged.cell(inst.cell_index).name in block_tops]
    if len(placed) != 1:
        faults.append(f"{len(placed)} placements of the block's cell {block_tops} in the top")
    merged.write(args.out)

    where = (f"{block_tops[0]} at {placed[0].dcplx_trans}" if len(placed) == 1 else "block not placed once")
    print(f"{'FAIL' if faults else 'PASS'} layout: {args.top} with {where}, "
          f"{len(names)} cells of unique names, {shared} names found in two inputs and compared, "
          f"{len(faults)} faults")
    for fault in faults[:10]:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
