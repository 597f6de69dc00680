#!/usr/bin/env python3
"""Merge hardened blocks' GDS into a streamed parent."""

import argparse
import collections
import re
import sys
import time

import klayout.db as db

from stream_gds import lef_sizes, same_content


def own_content(cell):
    """A cell's own shapes by layer and its instances, without descending."""
    layout = cell.layout()
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            texts = sorted(str(text) for text in db.Texts(cell.shapes(index)).each())
            shapes[(info.layer, info.datatype)] = (db.Region(cell.shapes(index)), texts)
    instances = sorted((instance.cell.name, str(instance.cplx_trans), instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
                       for instance in cell.each_inst())
    return shapes, instances


def tree_difference(first, second):
    """Cells of second's tree that first's tree does not hold alike, compared cell by cell.
    Both layouts must have the same database unit."""
    differ = []
    here = {first.layout().cell(index).name: first.layout().cell(index) for index in first.called_cells()} | {first.name: first}
    for index in list(second.called_cells()) + [second.cell_index()]:
        cell = second.layout().cell(index)
        if cell.name not in here:
            differ.append(f"{cell.name} missing")
            continue
        (shapes, instances), (other_shapes, other_instances) = own_content(here[cell.name]), own_content(cell)
        if instances != other_instances or shapes.keys() != other_shapes.keys():
            differ.append(cell.name)
        elif any(texts != other_shapes[key][1] or not (region ^ other_shapes[key][0]).is_empty()
                 for key, (region, texts) in shapes.items()):
            differ.append(cell.name)
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True, help="the parent streamed with its blocks left empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS")
    parser.add_argument("--lef", action="append", default=[], help="the blocks' LEF views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()
    errors = []

    layout = db.Layout()
    layout.read(args.source)
    if not layout.has_cell(args.top):
        sys.exit(f"FAIL no cell {args.top} in {args.source}")
    top = layout.cell(args.top)
    sizes = lef_sizes(args.lef)
    blocks = dict(entry.split("=", 1) for entry in args.block)

    for name, path in blocks.items():
        # Block and placeholder
        block = db.Layout()
        block.read(path)
        roots = [cell.name for cell in block.top_cells()]
        if roots != [name]:
            errors.append(f"{path} has top cells {roots}, the instances' master is {name}")
            continue
        if block.cell(name).is_empty():
            errors.append(f"{path}: cell {name} is empty")
            continue
        if not layout.has_cell(name):
            errors.append(f"{args.top} places no {name}")
            continue
        placeholder = layout.cell(name)
        if not placeholder.is_empty():
            errors.append(f"{name} already has content in {args.source}")
            continue
        placeholder.ghost_cell = True
        copies = sum(instance.size() for instance in top.each_inst() if instance.cell_index == placeholder.cell_index())

        # Cells that both files hold must be drawn the same
        shared, unlike = 0, []
        for cell in block.each_cell():
            if cell.name != name and layout.has_cell(cell.name):
                shared += 1
                if not same_content(layout.cell(cell.name), cell):
                    unlike.append(cell.name)
        errors += [f"cell {cell} differs between {args.source} and {path}" for cell in unlike]
        print(f"{name}: {copies} copies, {sum(1 for _ in block.each_cell())} cells in {path}, "
              f"{shared} also in {args.source}, {len(unlike)} of them different")

        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, options)
        merged = layout.cell(name)

        # Merged cell against the block and its LEF
        if merged.is_empty():
            errors.append(f"cell {name} is empty after the merge")
            continue
        if name not in sizes:
            errors.append(f"no LEF SIZE for {name}")
        else:
            width, height = sizes[name]
            box = merged.dbbox()
            if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.width() - width) > 1e-6 or abs(box.height() - height) > 1e-6:
                errors.append(f"cell {name} spans {box} um, its LEF {width:g} x {height:g} um")
            else:
                print(f"{name}: bounding box {box} um equals the LEF size {width:g} x {height:g} um")
        if block.dbu != layout.dbu:
            errors.append(f"{path} has a unit of {block.dbu:g} um, {args.source} {layout.dbu:g} um")
        elif differ := tree_difference(merged, block.cell(name)):
            errors.append(f"merged {name} differs from {path} in {', '.join(differ[:5])}")
        else:
            print(f"{name}: every cell of its tree holds the same shapes and instances as in {path}")

    # Output tree
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    names = collections.Counter(re.sub(r"\$\d+$", "", cell.name) for cell in result.each_cell())
    errors += [f"cell {name} appears {count} times" for name, count in names.items() if count > 1]
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    errors += [f"cell {name} is empty" for name in empty]

    if errors:
        for error in errors:
            print(f"FAIL {error}")
        sys.exit(f"FAIL {len(errors)} errors, {args.out} not written")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells, {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
