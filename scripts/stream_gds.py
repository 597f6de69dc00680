#!/usr/bin/env python3
"""Stream a level's DEF to GDS with the kit's cell layouts."""

import argparse
import collections
import os
import re
import sys
import tempfile
import time

import klayout.db as db

# The reader always notes that the DEF's unit (1 nm) is not the kit's (0.25 nm)
EXPECTED_WARNINGS = re.compile(r"DEF UNITS does not match reader DBU")
ROUTE_KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP"}
BOUNDARY = db.LayerInfo(100, 0)


def read_logged(layout, path, options):
    """Read a file and return the reader's warnings, which KLayout prints on stdout."""
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile(mode="w+") as caught:
        os.dup2(caught.fileno(), 1)
        os.dup2(caught.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            for number, original in enumerate(saved, 1):
                os.dup2(original, number)
                os.close(original)
        caught.seek(0)
        return [line.strip() for line in caught if line.strip()]


def def_usage(path):
    """Masters of the components, and how often each via is placed in the wiring."""
    masters, vias = collections.Counter(), collections.Counter()
    section = None
    via_after_point = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)(?:\s+[NSEW]|\s+F[NSEW])?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(path) as text:
        for line in text:
            words = line.split(None, 1)
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1].strip() == section:
                section = None
                continue
            if section == "COMPONENTS":
                if found := component.match(line):
                    masters[found.group(1)] += 1
            elif section and ")" in line:
                for found in via_after_point.finditer(line):
                    name = found.group(1)
                    if name in ROUTE_KEYWORDS:
                        continue
                    columns, rows = found.group(2), found.group(3)
                    vias[name] += int(columns) * int(rows) if columns else 1
    return masters, vias


def cell_content(cell, scale):
    """Flattened shapes and texts of a cell by layer, in the units of another layout."""
    layout = cell.layout()
    content = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index)).transformed(scale)
        texts = sorted(str(text) for text in db.Texts(cell.begin_shapes_rec(index)).transformed(scale).each())
        if not region.is_empty() or texts:
            content[(info.layer, info.datatype)] = (region, texts)
    return content


def same_content(first, second):
    """Whether two cells, possibly of different layouts, draw the same shapes and texts."""
    here = cell_content(first, db.ICplxTrans())
    there = cell_content(second, db.ICplxTrans(second.layout().dbu / first.layout().dbu))
    if here.keys() != there.keys():
        return False
    for key, (region, texts) in here.items():
        other_region, other_texts = there[key]
        if texts != other_texts or not (region ^ other_region).is_empty():
            return False
    return True


def merge_file(layout, path, errors):
    """Read a GDS into the layout. Only empty placeholder cells take its content, and a cell
    that already has content must be drawn the same in the file, or the merge fails."""
    incoming = db.Layout()
    incoming.read(path)
    taken, duplicates = [], 0
    for cell in incoming.each_cell():
        if not layout.has_cell(cell.name):
            continue
        existing = layout.cell(cell.name)
        if existing.is_ghost_cell():
            taken.append(cell.name)
        elif same_content(existing, cell):
            duplicates += 1
        else:
            errors.append(f"cell {cell.name} of {path} differs from the one already in the layout")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    return taken, duplicates


def lef_sizes(paths):
    """SIZE of each LEF macro, in um."""
    sizes, name = {}, None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell libraries, read only if used")
    parser.add_argument("--abstract", action="append", default=[], help="macro with no layout, kept as its outline")
    parser.add_argument("--block", action="append", default=[], help="macro left empty for a later merge")
    args = parser.parse_args()
    started = time.time()
    errors = []

    # DEF usage
    masters, placed_vias = def_usage(args.def_file)
    print(f"{args.def_file}: {sum(masters.values())} components of {len(masters)} masters, "
          f"{sum(placed_vias.values())} vias of {len(placed_vias)} kinds")

    # Read the DEF
    # LEF paths in the kit's technology file count from the DEF's folder, so they
    # are replaced by absolute ones, and no LEF beside the DEF is read.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    for warning in read_logged(layout, args.def_file, options):
        print(f"reader: {warning}")
        if not EXPECTED_WARNINGS.search(warning):
            errors.append(f"DEF reader: {warning}")
    if not layout.has_cell(args.top):
        sys.exit(f"FAIL no cell {args.top} in {args.def_file}")
    top = layout.cell(args.top)

    # Vias
    placements = collections.Counter()
    for instance in top.each_inst():
        placements[instance.cell.name] += instance.size()
    for via, count in sorted(placed_vias.items()):
        name = options.lefdef_config.via_cellname_prefix + via
        if not layout.has_cell(name) or layout.cell(name).bbox().empty():
            errors.append(f"via {via} has no geometry")
            continue
        cuts = [layout.get_info(index).name for index in layout.layer_indexes()
                if not layout.cell(name).shapes(index).is_empty() and layout.get_info(index).name.startswith("V")]
        if not cuts:
            errors.append(f"via {via} has no cut")
        if placements[name] != count:
            errors.append(f"via {via} is placed {placements[name]} times in the GDS and {count} in the DEF")
    print(f"vias: {sum(placed_vias.values())} placed in the DEF, "
          f"{sum(placements[options.lefdef_config.via_cellname_prefix + via] for via in placed_vias)} in the GDS")

    # Clear the LEF views of the cells
    for master in masters:
        if not layout.has_cell(master):
            errors.append(f"master {master} was not read from the LEF")
            continue
        cell = layout.cell(master)
        cell.clear()
        cell.ghost_cell = True

    # Cell layouts
    used = set(masters) - set(args.abstract) - set(args.block)
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        provides = {cell.name for cell in library.each_cell()} & used
        if not provides:
            print(f"library {path}: no cell used")
            continue
        taken, duplicates = merge_file(layout, path, errors)
        print(f"library {path}: {len(taken)} cells taken, {duplicates} already present and equal")

    # Macros without layout
    sizes = lef_sizes(args.lef)
    for master in args.abstract:
        if master not in masters:
            continue
        cell = layout.cell(master)
        if not cell.is_empty():
            errors.append(f"macro {master} is listed as abstract but a library drew it")
            continue
        if master not in sizes:
            errors.append(f"macro {master} has no SIZE in the LEFs given")
            continue
        width, height = sizes[master]
        cell.shapes(layout.layer(BOUNDARY)).insert(db.DBox(0, 0, width, height))
        cell.ghost_cell = False
        print(f"macro {master}: no layout in the kit, kept as its {width:g} x {height:g} um outline, "
              f"{masters[master]} placed")

    # Every used cell drawn
    for master in sorted(used):
        if layout.has_cell(master) and layout.cell(master).is_empty():
            errors.append(f"master {master} has no layout in any library given")
    for master in args.block:
        if master in masters:
            print(f"block {master}: {masters[master]} placed, left for the merge")

    # Copy the top's tree alone, which leaves the libraries' unused cells behind
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    for master in args.block:
        if result.has_cell(master):
            result.cell(master).ghost_cell = False
    names = collections.Counter(re.sub(r"\$\d+$", "", cell.name) for cell in result.each_cell())
    for name, count in names.items():
        if count > 1:
            errors.append(f"cell {name} appears {count} times in the output")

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
