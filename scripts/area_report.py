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
                             InputError, gate_fanout, load_design, read_netlist, rst_table)
import cell_origin  # noqa: E402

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


# ------------------------------------------------------------------------------
# Cells added after synthesis
# ------------------------------------------------------------------------------

def area_of(master, sizes):
    return sizes[master][0] * sizes[master][1]


def origin_line(origin, sizes):
    routed = origin.steps[-1].cells
    added = sum(area_of(routed[name], sizes) for name in origin.classes)
    change = sum(area_of(after, sizes) - area_of(before, sizes) for before, after in origin.resized.values())
    return (f"area-report: {len(origin.classes)} logic cells added after synthesis ({added:.1f} um2), "
            f"{len(origin.resized)} synthesized cells resized ({change:+.1f} um2), "
            f"{len(origin.reasons)} added cells in others")


def origin_tables(origin, sizes, synth_netlist):
    routed = origin.steps[-1].cells
    summary, masters = cell_origin.class_summary(origin, sizes)
    logic_area = sum(area_of(master, sizes) for master in routed.values())
    tables = [f".. Read also: synthesized netlist {synth_netlist}, stage DEFs "
              + " ".join(step.path for step in origin.steps), ""]

    # Rules
    rule_rows = [[cls, ", ".join(stages), f"``{cell_origin.rule_pattern(pattern)}``",
                  cell_origin.FUNCTIONS[function]]
                 for cls, stages, pattern, function in cell_origin.RULES]
    tables.append(rst_table(
        "Rules that class a logic cell that the synthesized netlist lacks. A cell takes the first "
        "rule that the stage where it first appears, its instance name and its function all fit, "
        "and goes to others when none does. Tie cells, macros, taps, fill and decap are left out.",
        ["Class", "First stage", "Instance name", "Function"], rule_rows, text_columns=4))

    # Classes
    added_count = sum(entry[0] for entry in summary.values())
    added_area = sum(entry[1] for entry in summary.values())
    class_rows = []
    for cls in cell_origin.CLASSES:
        count, area, delay, stages = summary[cls]
        first = ", ".join(f"{stage} {stages[stage]}" for stage in cell_origin.STAGES if stages[stage])
        class_rows.append([cls, count, f"{area:.1f}", f"{100 * area / logic_area:.1f}", delay, first or "-"])
    class_rows.append(["All added cells", added_count, f"{added_area:.1f}",
                       f"{100 * added_area / logic_area:.1f}",
                       sum(entry[2] for entry in summary.values()), ""])
    tables.append(rst_table(
        "Logic cells added after synthesis, by the flow step that made them, with their share of the "
        "routed logic area, their delay cells (HB) and the stage where they first appear.",
        ["Class", "Cells", "Area (um2)", "Logic area (%)", "Delay cells", "First stage and cells"],
        class_rows))

    master_rows = [[cls, master, count, f"{area:.1f}"]
                   for (cls, master), (count, area) in sorted(
                       masters.items(), key=lambda item: (cell_origin.CLASSES.index(item[0][0]), -item[1][1],
                                                          item[0][1]))]
    tables.append(rst_table("Added cells by class and master.", ["Class", "Master", "Cells", "Area (um2)"],
                            master_rows or [["none", "", 0, "0.0"]], text_columns=2))

    # Others
    others = cell_origin.others_summary(origin, sizes)
    if others:
        other_rows = [[f"``{pattern}``", stage, reason, count, f"{area:.1f}"]
                      for (pattern, stage, reason), (count, area) in sorted(others.items())]
        tables.append(rst_table("Added cells in others, by instance name pattern (N for a number).",
                                ["Instance name", "First stage", "Reason", "Cells", "Area (um2)"],
                                other_rows, text_columns=3))
    else:
        tables.append("Every added cell fits a rule, so others is empty.\n")

    # Resizing
    resizes = {kind: [0, 0.0, 0.0] for kind in cell_origin.RESIZES}
    for before, after in origin.resized.values():
        entry = resizes[cell_origin.resize_class(before, after, sizes)]
        entry[0] += 1
        entry[1] += area_of(before, sizes)
        entry[2] += area_of(after, sizes)
    resize_rows = [[kind, count, f"{before:.1f}", f"{after:.1f}", f"{after - before:+.1f}"]
                   for kind, (count, before, after) in resizes.items() if count]
    total = [sum(entry[index] for entry in resizes.values()) for index in range(3)]
    resize_rows.append(["All resized cells", total[0], f"{total[1]:.1f}", f"{total[2]:.1f}",
                        f"{total[2] - total[1]:+.1f}"])
    tables.append(rst_table(
        "Synthesized cells that the routed block keeps by name with another master, by the change "
        "from the synthesized master to the routed one. Scan swap is a plain flop made a scan "
        "flop. A Vt swap changes between the LVT (L) and SLVT (SL) twins.",
        ["Change", "Cells", "Area before (um2)", "Area after (um2)", "Change (um2)"], resize_rows))

    # Stage walk
    synthesized_area = sum(area_of(master, sizes) for master in origin.synthesized.values())
    walk_rows = [["synthesis", "", "", "", "", "", "", "", len(origin.synthesized), f"{synthesized_area:.1f}"]]
    for step in origin.steps:
        added = sum(area_of(step.cells[name], sizes) for name in step.added)
        removed = sum(area_of(master, sizes) for _, master in step.removed)
        change = sum(area_of(after, sizes) - area_of(before, sizes) for _, before, after in step.changed)
        area = sum(area_of(master, sizes) for master in step.cells.values())
        walk_rows.append([step.stage, cell_origin.STAGES[step.stage], len(step.added), f"{added:.1f}", len(step.removed), f"{removed:.1f}",
                          len(step.changed), f"{change:+.1f}", len(step.cells), f"{area:.1f}"])
    tables.append(rst_table(
        "Logic cells from the synthesized netlist through each stage database: cells that the stage "
        "adds and removes, cells whose master it changes, and what it leaves.",
        ["Stage", "Script", "Added", "Area (um2)", "Removed", "Area (um2)", "New master", "Change (um2)",
         "Logic cells", "Logic area (um2)"], walk_rows, text_columns=2))
    return "\n".join(tables)


def main():
    parser = argparse.ArgumentParser(description="area, utilization and gated flops of a routed block")
    parser.add_argument("--netlist",   required=True)
    parser.add_argument("--def",       required=True, dest="def_path")
    parser.add_argument("--lef",       required=True, nargs="+")
    parser.add_argument("--liberty",   required=True, nargs="+")
    parser.add_argument("--floorplan", required=True, help="floorplan script with the core margin")
    parser.add_argument("--settings",  required=True, help="the block's settings with the frozen die")
    parser.add_argument("--output",    required=True)
    parser.add_argument("--synth-netlist", help="synthesized netlist, for the cells added after synthesis")
    parser.add_argument("--stage-defs", nargs="+", help="stage DEFs in flow order, the routed one last")
    args = parser.parse_args()
    if bool(args.synth_netlist) != bool(args.stage_defs):
        parser.error("--synth-netlist and --stage-defs go together")

    try:
        for path in (args.floorplan, args.settings):
            if not Path(path).is_file():
                raise InputError(f"missing input {path}")
        frozen_die = tcl_value(args.settings, "frozen_die")
        margin = tcl_value(args.floorplan, "core_margin")[0]
        sizes, sites = read_lef_sizes(args.lef)
        liberty, instances, components, floorplan, network, groups = load_design(
            args.netlist, args.def_path, args.liberty)
        unknown = sorted({cell for cell in components.values() if cell not in sizes})
        if unknown:
            raise InputError(f"cells without a LEF size: {' '.join(unknown[:5])}")
        origin = None
        if args.synth_netlist:
            _, ports = read_netlist(args.netlist)
            origin = cell_origin.trace_origin(args.synth_netlist, args.stage_defs, components, liberty,
                                              instances, ports, network)
            stage_masters = {master for step in origin.steps for master in step.cells.values()}
            unknown = sorted((set(origin.synthesized.values()) | stage_masters) - set(sizes))
            if unknown:
                raise InputError(f"cells of the synthesized netlist or stages without a LEF size: "
                                 f"{' '.join(unknown[:5])}")

        # Core
        units = floorplan["units"]
        rows = floorplan["rows"]
        if not rows or len(frozen_die) != 2:
            raise InputError(f"no rows in the DEF or no frozen die in {args.settings}")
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
        f".. Read: netlist {args.netlist}, DEF {args.def_path}, floorplan {args.floorplan}, settings {args.settings}",
        "",
        rst_table("Cells of the routed block.", ["Cells", "Count", "Area (um2)"], cell_rows),
        rst_table("Utilization of the frozen core, cells other than fill and decap with the macros "
                  "over the core, as the floorplan reports it.", ["Item", "Count or size", "Value"],
                  core_rows, text_columns=2),
        rst_table("Flops and latches by the clock gates on their clock path, traced from port clk.",
                  ["Clock", "Flops", "Share (%)"], flop_rows),
        rst_table("Clock gates by what they drive.", ["Gate", "Count"], gate_rows),
    ])
    if origin:
        text += "\n" + origin_tables(origin, sizes, args.synth_netlist)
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
    if origin:
        print(origin_line(origin, sizes))
    print(f"area-report: PASS: utilization {utilization:.1f} %, "
          f"{share(behind_register_gate)} % of flops behind register clock gates, written {output}")


if __name__ == "__main__":
    main()
