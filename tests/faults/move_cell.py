#!/usr/bin/env python3
# ==============================================================================
# move_cell.py : faulty layout copies for the mask comparison
# ==============================================================================

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path


def fail(message):
    print(f"move_cell: error: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing input {path}")
    return path.read_text()

# ------------------------------------------------------------------------------
# DEF: one component moved by whole sites
# ------------------------------------------------------------------------------

def cell_def(arguments):
    text = read(arguments.def_file)
    pattern = re.compile(r"(?m)^(\s*-\s+" + re.escape(arguments.cell)
                         + r"\s+\S+[^;\n]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)")
    match = pattern.search(text)
    if match is None:
        fail(f"{arguments.def_file} has no placed component {arguments.cell}")
    x, y = int(match.group(2)), int(match.group(4))

    # Site width from the row that holds the cell
    row = re.search(rf"(?m)^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+{y}\s+\S+\s+DO\s+\d+\s+BY\s+\d+"
                    rf"\s+STEP\s+(\d+)\s+\d+", text)
    if row is None:
        fail(f"no row at y {y} for {arguments.cell}")
    step = int(row.group(1)) * arguments.sites

    moved = x + step
    text = text[:match.start(2)] + str(moved) + text[match.end(2):]
    arguments.output.write_text(text)
    print(f"move_cell: {arguments.cell} moved from x {x} to {moved} "
          f"({arguments.sites} site of {row.group(1)}) into {arguments.output}")

# ------------------------------------------------------------------------------
# GDS: one instance of the top cell shifted
# ------------------------------------------------------------------------------

def load_gds(path):
    import klayout.db as database
    if not path.is_file():
        fail(f"missing input {path}")
    layout = database.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return database, layout, tops[0]


def cell_gds(arguments):
    database, layout, top = load_gds(arguments.gds)

    # Instance names are kept as property 1 by the DEF reader
    found = [instance for instance in top.each_inst()
             if instance.property(arguments.property) == arguments.cell]
    if len(found) != 1:
        fail(f"{len(found)} instances named {arguments.cell} in {arguments.gds}")
    instance = found[0]
    step = round(arguments.step_um * arguments.sites / layout.dbu)
    before = instance.trans
    instance.transform(database.Trans(database.Vector(step, 0)))
    layout.write(str(arguments.output))
    print(f"move_cell: {arguments.cell} ({instance.cell.name}) shifted from {before} "
          f"to {instance.trans} into {arguments.output}")

# ------------------------------------------------------------------------------
# DEF and GDS: one wire of a net shifted across its direction
# ------------------------------------------------------------------------------

def wire_def(arguments):
    text = read(arguments.def_file)
    start = re.search(r"(?m)^\s*-\s+" + re.escape(arguments.net) + r"\s", text[
        text.index("\nNETS "):])
    if start is None:
        fail(f"{arguments.def_file} has no net {arguments.net}")
    begin = text.index("\nNETS ") + start.start()
    end = text.index(";", begin)
    record = text[begin:end]
    wire = re.search(r"(?:ROUTED|NEW)\s+" + re.escape(arguments.layer)
                     + r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", record)
    if wire is None:
        fail(f"net {arguments.net} has no two-point wire on {arguments.layer}")

    # Across the wire: y of a horizontal one, x of a vertical one
    if wire.group(4) == "*":
        group = 2
    elif wire.group(3) == "*":
        group = 1
    else:
        fail(f"wire {wire.group(0)} is neither horizontal nor vertical")
    value = int(wire.group(group)) + arguments.shift
    record = record[:wire.start(group)] + str(value) + record[wire.end(group):]
    arguments.output.write_text(text[:begin] + record + text[end:])
    print(f"move_cell: net {arguments.net}: '{wire.group(0)}' shifted by {arguments.shift} "
          f"into {arguments.output}")


def wire_gds(arguments):
    database, layout, top = load_gds(arguments.gds)
    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.find_layer(database.LayerInfo(layer, datatype))
    if index is None:
        fail(f"{arguments.gds} has no layer {arguments.layer}")
    shapes = [shape for shape in top.shapes(index).each()
              if shape.property(arguments.property) == arguments.net]
    if not shapes:
        fail(f"net {arguments.net} has no shape on {arguments.layer} in the top cell")
    shape = shapes[0]
    before = str(shape)
    box = shape.bbox()
    step = round(arguments.shift_um / layout.dbu)
    across = database.Vector(0, step) if box.width() >= box.height() else database.Vector(step, 0)
    shape.transform(database.Trans(across))
    layout.write(str(arguments.output))
    print(f"move_cell: net {arguments.net}: {before} shifted by {across} into {arguments.output}")

# ------------------------------------------------------------------------------
# LEF: one pin rectangle shifted
# ------------------------------------------------------------------------------

def pin_lef(arguments):
    text = read(arguments.lef)
    block = re.search(r"(?ms)^\s*PIN\s+" + re.escape(arguments.pin) + r"\s*$(.*?)^\s*END\s+"
                      + re.escape(arguments.pin) + r"\s*$", text)
    if block is None:
        fail(f"{arguments.lef} has no pin {arguments.pin}")
    rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;").search(text, block.start(1),
                                                                          block.end(1))
    if rect is None:
        fail(f"pin {arguments.pin} has no RECT")
    shift = Decimal(arguments.shift_um)
    x1, y1, x2, y2 = (Decimal(value) for value in rect.groups())
    changed = f"RECT  {x1 + shift} {y1} {x2 + shift} {y2} ;"
    arguments.output.write_text(text[:rect.start()] + changed + text[rect.end():])
    print(f"move_cell: pin {arguments.pin}: '{rect.group(0)}' -> '{changed}' into {arguments.output}")

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a copy of a layout file with one fault.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cell-def", help="move one component by whole sites")
    command.add_argument("--def", dest="def_file", required=True, type=Path)
    command.add_argument("--cell", required=True)
    command.add_argument("--sites", type=int, default=1)
    command.add_argument("--output", required=True, type=Path)
    command.set_defaults(run=cell_def)

    command = commands.add_parser("cell-gds", help="shift one instance of the top cell")
    command.add_argument("--gds", required=True, type=Path)
    command.add_argument("--cell", required=True, help="instance name")
    command.add_argument("--sites", type=int, default=1)
    command.add_argument("--step-um", type=float, default=0.054, help="site width")
    command.add_argument("--property", type=int, default=1, help="instance name property")
    command.add_argument("--output", required=True, type=Path)
    command.set_defaults(run=cell_gds)

    command = commands.add_parser("wire-def", help="shift one wire of a net")
    command.add_argument("--def", dest="def_file", required=True, type=Path)
    command.add_argument("--net", required=True)
    command.add_argument("--layer", required=True)
    command.add_argument("--shift", type=int, default=48, help="DEF units")
    command.add_argument("--output", required=True, type=Path)
    command.set_defaults(run=wire_def)

    command = commands.add_parser("wire-gds", help="shift one top-level shape of a net")
    command.add_argument("--gds", required=True, type=Path)
    command.add_argument("--net", required=True)
    command.add_argument("--layer", required=True, help="layer/datatype, e.g. 40/0")
    command.add_argument("--shift-um", type=float, default=0.048)
    command.add_argument("--property", type=int, default=1, help="net name property")
    command.add_argument("--output", required=True, type=Path)
    command.set_defaults(run=wire_gds)

    command = commands.add_parser("pin-lef", help="shift one rectangle of a pin")
    command.add_argument("--lef", required=True, type=Path)
    command.add_argument("--pin", required=True)
    command.add_argument("--shift-um", default="0.001")
    command.add_argument("--output", required=True, type=Path)
    command.set_defaults(run=pin_lef)

    arguments = parser.parse_args()
    for name in ("def_file", "gds", "lef"):
        source = getattr(arguments, name, None)
        if source is not None and source.resolve() == arguments.output.resolve():
            fail("the output would overwrite the input")
    arguments.run(arguments)


if __name__ == "__main__":
    main()
