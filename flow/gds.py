#!/usr/bin/env python3
# ==============================================================================
# gds.py : final DEF merged with the cell layouts into GDS
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"gds: error: {message}", file=sys.stderr)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--technology", required=True, type=Path,
                        help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--gds", nargs="+", required=True, type=Path,
                        help="cell layouts")
    parser.add_argument("--empty", default="",
                        help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True, type=Path)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    for path in [arguments.def_file, arguments.technology, *arguments.lef, *arguments.gds]:
        if not path.is_file():
            fail(f"missing input {path}")

    # DEF with the technology's layer map, and the LEF files named here
    # rather than the technology's, whose paths count from the DEF's folder
    technology = db.Technology()
    technology.load(str(arguments.technology))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path.resolve()) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    # Routing and placement blockages are the router's, not mask shapes
    options.lefdef_config.produce_blockages = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"the DEF holds no cell {arguments.top}")

    # Cells used by the design, from the LEF abstracts until replaced
    macros = set()
    for path in arguments.lef:
        macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.each_child_cell()}
    abstracts = used & macros

    # Cell layouts replace the abstracts of the same name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    found = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(str(path))
        found |= {cell.name for cell in library.each_cell()}
        layout.read(str(path), merge)

    empty_pattern = re.compile(arguments.empty) if arguments.empty else None
    missing = []
    emptied = []
    for name in sorted(abstracts - found):
        if empty_pattern and empty_pattern.fullmatch(name):
            layout.cell(name).clear()
            emptied.append(name)
        else:
            missing.append(name)
    if missing:
        fail(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != arguments.top:
            cell.prune_cell()

    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells after the merge")

    layout.write(str(arguments.output))
    print(f"gds: {arguments.output}: {len(used)} cells used, "
          f"{len(abstracts & found)} from cell layouts, empty: {', '.join(emptied) or 'none'}")


if __name__ == "__main__":
    main()
