#!/usr/bin/env python3
# ==============================================================================
# area_report.py : cell counts, area, utilization and gated flops
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (FILL_CELL, MACRO_CELL, PHYSICAL_CELL, TAP_CELL, TIE_CELL,  # noqa: E402
                             InputError, gate_fanout, load_design, rst_table)

DIVIDER_GATE = re.compile(r"^u_clkrst\.")


def read_lef_sizes(paths):
    sizes, sites = {}, {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        name, kind = None, None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name, kind = words[1], words[0]
            elif name and words and words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}: unparsed size of {name}: {line.strip()}")
                (sizes if kind == "MACRO" else sites)[name] = size
            elif name and words[:2] == ["END", name]:
                name = None
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes, sites


def tcl_value(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\{{[^}}]*\}}|\S+)\s*$", Path(path).read_text(), re.M)
    if not match:
        raise InputError(f"{path}: no setting {name}")
    try:
        return [float(word) for word in match.group(1).strip("{}").split()]
    except ValueError:
        raise InputError(f"{path}: unparsed setting {name}: {match.group(1)}")


def main():
    parser = argparse.ArgumentParser(description="area, utilization and gated flops of a routed block")
    parser.add_argument("--netlist",   required=True)
    parser.add_argument("--def",       required=True, dest="def_path")
    parser.add_argument("--lef",       required=True, nargs="+")
    parser.add_argument("--liberty",   required=True, nargs="+")
    parser.add_argument("--floorplan", required=True, help="floorplan script with the frozen die")
    parser.add_argument("--output",    required=True)
    args = parser.parse_args()

    try:
        if not Path(args.floorplan).is_file():
            raise InputError(f"missing input {args.floorplan}")
        frozen_die = tcl_value(args.floorplan, "frozen_die")
        margin = tcl_value(args.floorplan, "core_margin")[0]
        sizes, sites = read_lef_sizes(args.lef)
        liberty, instances, components, floorplan, network, groups = load_design(
            args.netlist, args.def_path, args.liberty)
        unknown = sorted({cell for cell in components.values() if cell not in sizes})
        if unknown:
            raise InputError(f"cells without a LEF size: {' '.join(unknown[:5])}")

        # Core
        units = floorplan["units"]
        rows = floorplan["rows"]
        if not rows or len(frozen_die) != 2:
            raise InputError("no rows in the DEF or no frozen die in the floorplan")
        row_height = sites[rows[0][0]][1]
        core = (min(row[1] for row in rows) / units, min(row[2] for row in rows) / units,
                max(row[1] + row[3] * row[5] for row in rows) / units,
                max(row[2] for row in rows) / units + row_height)
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        frozen_core = (frozen_die[0] - 2 * margin, frozen_die[1] - 2 * margin)
        die = floorplan["die"]
        die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
        if any(abs(a - b) > 0.001 for a, b in zip((core_width, core_height, *die_size),
                                                  (*frozen_core, *frozen_die))):
            raise InputError(f"core {core_width:.3f} x {core_height:.3f} um in die {die_size[0]:.3f} x "
                             f"{die_size[1]:.3f} um is not the frozen core {frozen_core[0]:.3f} x "
                             f"{frozen_core[1]:.3f} um in die {frozen_die[0]:.2f} x {frozen_die[1]:.2f} um")
        core_area = core_width * core_height
    except InputError as error:
        print(f"area-report: FAIL: {error}")
        sys.exit(1)

    # Cells
    kinds = {"logic": [0, 0.0], "tap": [0, 0.0], "fill": [0, 0.0], "tie": [0, 0.0], "macro": [0, 0.0]}
    for name, cell in components.items():
        width, height = sizes[cell]
        kind = ("macro" if MACRO_CELL.match(cell) else "tap" if TAP_CELL.match(cell)
                else "fill" if FILL_CELL.match(cell) else "tie" if TIE_CELL.match(cell) else
                "fill" if PHYSICAL_CELL.match(cell) else "logic")
        kinds[kind][0] += 1
        kinds[kind][1] += width * height
    fill_count = sum(1 for cell in components.values() if cell.startswith("FILLER"))
    decap_count = kinds["fill"][0] - fill_count
    std_area = sum(kinds[kind][1] for kind in ("logic", "tap", "fill", "tie"))

    # Utilization as the floorplan's report takes it: every cell but fill and
    # decap, with the macros, over the core
    placed_area = kinds["logic"][1] + kinds["tap"][1] + kinds["tie"][1]
    utilization = 100 * (placed_area + kinds["macro"][1]) / core_area

    # Flops by clock gate
    fanout = gate_fanout(instances, liberty, network)
    divider = [gate for gate in network.gates if DIVIDER_GATE.match(gate)]
    macro_gates = [gate for gate, load in fanout.items()
                   if gate not in divider and load["registers"] == 0 and load["macros"] > 0]
    register_gates = [gate for gate, load in fanout.items()
                      if gate not in divider and load["registers"] > 0]
    idle_gates = [gate for gate in network.gates if gate not in divider + macro_gates + register_gates]
    flops = [name for name, (cell, _) in instances.items()
             if cell in liberty and liberty[cell].kind in ("flop", "latch")]
    unclocked = [name for name in flops if name not in network.register_sinks]
    behind_divider = behind_register_gate = 0
    for name, gates in network.register_sinks.items():
        if any(gate in register_gates for gate in gates):
            behind_register_gate += 1
        elif any(gate in divider for gate in gates):
            behind_divider += 1
    core_domain = len(network.register_sinks) - behind_divider - behind_register_gate
    flop_count = len(flops)

    def share(count):
        return f"{100 * count / flop_count:.2f}" if flop_count else "0.00"

    cell_rows = [
        ["Logic cells (no tap, fill, decap or tie)", kinds["logic"][0], f"{kinds['logic'][1]:.1f}"],
        ["Tap and end cap cells", kinds["tap"][0], f"{kinds['tap'][1]:.1f}"],
        ["Tie cells", kinds["tie"][0], f"{kinds['tie'][1]:.1f}"],
        ["Fill cells", fill_count, ""],
        ["Decap cells", decap_count, ""],
        ["Fill and decap cells", kinds["fill"][0], f"{kinds['fill'][1]:.1f}"],
        ["All standard cells", sum(kinds[k][0] for k in ("logic", "tap", "fill", "tie")), f"{std_area:.1f}"],
        ["Macros", kinds["macro"][0], f"{kinds['macro'][1]:.1f}"],
    ]
    core_rows = [
        ["Core (rows), frozen", f"{core_width:.3f} x {core_height:.3f} um", f"{core_area:.1f} um2"],
        ["Cells counted (logic, taps, ties)", f"{kinds['logic'][0] + kinds['tap'][0] + kinds['tie'][0]}",
         f"{placed_area:.1f} um2"],
        ["Macros", f"{kinds['macro'][0]}", f"{kinds['macro'][1]:.1f} um2"],
        ["Utilization", "", f"{utilization:.1f} %"],
    ]
    flop_rows = [
        ["core_clk, no clock gate", core_domain, share(core_domain)],
        ["axi_clk, behind the divider gate", behind_divider, share(behind_divider)],
        ["Behind a register clock gate", behind_register_gate, share(behind_register_gate)],
        ["Not reached from port clk", len(unclocked), share(len(unclocked))],
        ["All flops and latches", flop_count, "100.00"],
    ]
    gate_rows = [
        ["Divider gate (axi_clk)", len(divider)],
        ["Macro clock gates", len(macro_gates)],
        ["Register clock gates", len(register_gates)],
        ["Gates that drive no register or macro", len(idle_gates)],
    ]
    text = "\n".join([
        ".. Generated by scripts/area_report.py; do not edit",
        f".. Read: netlist {args.netlist}, DEF {args.def_path}, floorplan {args.floorplan}",
        "",
        rst_table("Cells of the routed block.", ["Cells", "Count", "Area (um2)"], cell_rows),
        rst_table("Utilization of the frozen core, cells other than fill and decap with the macros "
                  "over the core, as the floorplan reports it.", ["Item", "Count or size", "Value"],
                  core_rows, text_columns=2),
        rst_table("Flops and latches by the clock gates on their clock path, traced from port clk.",
                  ["Clock", "Flops", "Share (%)"], flop_rows),
        rst_table("Clock gates by what they drive.", ["Gate", "Count"], gate_rows),
    ])
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(text)
    if len(divider) != 1:
        print(f"area-report: FAIL: {len(divider)} divider gates under u_clkrst, expected 1")
        sys.exit(1)
    if unclocked:
        print(f"area-report: FAIL: {len(unclocked)} flops are not reached from port clk, first {unclocked[0]}")
        sys.exit(1)
    print(f"area-report: PASS: utilization {utilization:.1f} %, "
          f"{share(behind_register_gate)} % of flops behind register clock gates, written {output}")


if __name__ == "__main__":
    main()
