#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and blocks' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_map(technology_file):
    # Take the LEF/DEF layer map from the platform's technology file.
    text = open(technology_file).read()
    section = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    if not section:
        sys.exit(f"def2gds: FAIL no LEF/DEF section in {technology_file}")
    found = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", section.group(1), re.S)
    if not found or not found.group(1).strip():
        sys.exit(f"def2gds: FAIL no layer map in the LEF/DEF section of {technology_file}")
    entries = re.findall(r"'([^']+)'", found.group(1))
    return db.LayerMap.from_string("\n".join(entries))


def lef_macros(paths):
    # List the macros that the LEF files define.
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"def2gds: FAIL {path} is missing")

    # Read the cell and block layouts into one library layout, merging cells that several of them hold.
    library = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        print(f"def2gds: reading {path}")
        library.read(path, options)
    library_cells = {cell.name: cell.cell_index() for cell in library.each_cell()}

    # Read the DEF with the LEF abstracts, mapped to the platform's layers.
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = library.dbu
    config.layer_map = layer_map(args.tech)
    config.create_other_layers = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    print(f"def2gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    if abs(layout.dbu - library.dbu) > 1e-12:
        sys.exit(f"def2gds: FAIL database units differ, DEF {layout.dbu} against GDS {library.dbu}")

    top_cells = list(layout.top_cells())
    if len(top_cells) != 1:
        sys.exit(f"def2gds: FAIL the DEF gives {len(top_cells)} top cells")
    top = top_cells[0]

    # Replace each abstract with its layout, and stop on a cell that has none.
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    replaced = 0
    macros = lef_macros(args.lef)
    for index in list(top.called_cells()):
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        if cell.name in library_cells:
            cell.clear()
            source = library.cell(library_cells[cell.name])
            mapping = db.CellMapping()
            mapping.for_single_cell_full(layout, cell.cell_index(), library, source.cell_index())
            cell.copy_tree_shapes(source, mapping)
            replaced += 1
        elif allow_empty and allow_empty.fullmatch(cell.name):
            cell.clear()
            print(f"def2gds: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
    if missing:
        for name in sorted(set(missing)):
            print(f"def2gds: FAIL no layout for {name}")
        sys.exit(1)
    print(f"def2gds: {replaced} cells replaced by their layouts")

    # Write the design's own cell as the top, without stray abstracts, and without dates so that a rebuild of the
    # same database gives the same file.
    layout.cleanup()
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"def2gds: wrote {args.out} with top cell {top.name}")


if __name__ == "__main__":
    main()
