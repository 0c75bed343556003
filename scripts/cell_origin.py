#!/usr/bin/env python3
# ==============================================================================
# cell_origin.py : cells added after synthesis, by flow step
# ==============================================================================

import re
from collections import Counter, defaultdict
from pathlib import Path

from power_breakdown import (MACRO_CELL, PHYSICAL_CELL, InputError, net_connections,
                             read_def_components, read_netlist)

# ------------------------------------------------------------------------------
# Stages and rules
# ------------------------------------------------------------------------------

# Saved stage databases in flow order, with the script that writes each
STAGES = {
    "floorplan":    "flow/floorplan.tcl",
    "scan_swap":    "flow/scan_swap.tcl",
    "pdn":          "flow/pdn.tcl",
    "global_place": "flow/place.tcl",
    "place":        "flow/place.tcl",
    "cts_func":     "flow/cts.tcl",
    "cts":          "flow/cts_shift.tcl",
    "global_route": "flow/route.tcl",
    "route":        "flow/route.tcl",
    "filled":       "flow/finish.tcl",
    "trimmed":      "flow/clock_trim.tcl",
    "final":        "flow/eco.tcl",
}

CLASSES = ("design repair", "port buffers", "scan chains", "spares", "clock tree",
           "setup repair", "hold repair", "others")

# An added cell takes the class of the first rule that its first stage, its
# name and its function all fit. repair_design and repair_timing both name
# their buffers rebuffer; in global_route and final, where both run, such a
# buffer counts as setup repair.
RULES = (
    ("design repair", ("global_place", "place"), r"(rebuffer|load_slew)\d+", "repeater"),
    ("design repair", ("global_route", "final"), r"load_slew\d+", "repeater"),
    ("port buffers",  ("place",), r"(input|output)\d+|port_buffer\d*", "port"),
    ("scan chains",   ("place",), r"scan_enable_buffer_\d+(_\d+)?", "repeater"),
    ("scan chains",   ("place",), r"scan_out_inverter_\d+", "port"),
    ("spares",        ("place",), r"spare_\d+_[a-z0-9]+(_axi)?_\d+", "unloaded"),
    ("clock tree",    ("cts_func",),
     r"(clkbuf|clkinv)_.*|(clock_trunk|clock_trim|clock_leaf|clock_branch|macro_clock|axi_clock_delay)\d*", "clock"),
    ("setup repair",  ("cts_func", "global_route", "final"), r"rebuffer\d+", "repeater"),
    ("setup repair",  ("cts_func", "global_route", "final"), r"(remap|clone)\d+", "logic"),
    ("hold repair",   ("cts_func", "cts", "global_route", "final"), r"hold\d+", "repeater"),
)

FUNCTIONS = {
    "repeater": "buffer, inverter or delay cell",
    "port":     "buffer or inverter at a port, through at most 8 more",
    "unloaded": "no load on any output",
    "clock":    "on the clock network traced from clk",
    "logic":    "combinational cell",
}

DELAY_CELL = re.compile(r"^HB\d")
MASTER     = re.compile(r"^(.*)_ASAP7_75t_([A-Z]+)$")
DRIVE      = re.compile(r"^(.*?)x(\d*)(?:p(\d+))?(f?)$")
PORT_REACH = 8


def is_logic(master):
    return not (MACRO_CELL.match(master) or PHYSICAL_CELL.match(master))


def name_pattern(name):
    return re.sub(r"\d+", "N", name)


def rule_pattern(pattern):
    return pattern.replace("\\d+", "N").replace("\\d*", "N")


# ------------------------------------------------------------------------------
# Stage walk
# ------------------------------------------------------------------------------

class StageStep:
    def __init__(self, stage, path):
        self.stage   = stage
        self.path    = path
        self.added   = []
        self.removed = []
        self.changed = []
        self.cells   = {}


def read_stages(paths, routed):
    """Logic cells of each stage DEF in flow order; the last must be the routed DEF."""
    order = list(STAGES)
    steps, last_index = [], -1
    for path in paths:
        stage = Path(path).stem
        if stage not in STAGES:
            raise InputError(f"stage DEF {path}: {stage} is not a stage of the flow ({' '.join(order)})")
        if order.index(stage) <= last_index:
            raise InputError(f"stage DEF {path} is out of flow order ({' '.join(order)})")
        last_index = order.index(stage)
        if not Path(path).is_file():
            raise InputError(f"missing stage DEF {path}")
        components, _ = read_def_components(path)
        step = StageStep(stage, path)
        step.cells = {name: master for name, master in components.items() if is_logic(master)}
        steps.append(step)
    if not steps:
        raise InputError("no stage DEFs")
    routed_logic = {name: master for name, master in routed.items() if is_logic(master)}
    if steps[-1].cells != routed_logic:
        raise InputError(f"the last stage DEF {steps[-1].path} does not hold the routed block's logic cells")
    return steps


def walk(synthesized, steps):
    """Fills each step's added, removed and changed cells; returns the first stage of every added name."""
    previous = synthesized
    first_stage = {}
    for step in steps:
        for name, master in step.cells.items():
            if name not in previous:
                step.added.append(name)
                if name not in synthesized:
                    first_stage.setdefault(name, step.stage)
            elif previous[name] != master:
                step.changed.append((name, previous[name], master))
        step.removed = [(name, master) for name, master in previous.items() if name not in step.cells]
        previous = step.cells
    return first_stage


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Later repair may put buffers or delay cells between a port buffer and its
# port, so the port is looked for through a few of them on either side.
def reaches_port(name, instances, liberty, connections, ports):
    def is_port(net):
        return re.sub(r"\[\d+\]$", "", net) in ports

    def repeater(cell_name):
        lib = liberty.get(instances[cell_name][0])
        return lib is not None and lib.is_repeater()

    lib = liberty[instances[name][0]]
    upstream = connections.pins[name].get(lib.inputs()[0], [])
    downstream = connections.pins[name].get(lib.outputs()[0], [])
    for _ in range(PORT_REACH):
        if any(is_port(net) for net in upstream + downstream):
            return True
        drivers = [driver for net in upstream for driver, _ in connections.drivers.get(net, [])]
        upstream = [net for driver in drivers if repeater(driver)
                    for net in connections.pins[driver].get(liberty[instances[driver][0]].inputs()[0], [])]
        loads = [load for net in downstream for load, _ in connections.loads.get(net, [])]
        downstream = [net for load in loads if len(loads) == 1 and repeater(load)
                      for net in connections.pins[load].get(liberty[instances[load][0]].outputs()[0], [])]
    return False


def cell_function(name, master, liberty, instances, connections, ports, network):
    """The functions of the rules that a cell fits."""
    lib = liberty.get(master)
    if lib is None:
        raise InputError(f"cell {master} of {name} has no Liberty")
    fits = set()
    if lib.is_repeater():
        fits.add("repeater")
        if reaches_port(name, instances, liberty, connections, ports):
            fits.add("port")
    if lib.kind == "logic":
        fits.add("logic")
    outputs = [net for pin in lib.outputs() for net in connections.pins.get(name, {}).get(pin, [])]
    if not any(connections.loads.get(net) for net in outputs):
        fits.add("unloaded")
    if name in network.cells:
        fits.add("clock")
    return fits


def classify_added(first_stage, routed, liberty, instances, ports, network):
    """Class of every added logic cell of the routed block, and the reason for each in 'others'."""
    connections = net_connections(instances, liberty)
    classes, reasons = {}, {}
    for name, master in routed.items():
        if name not in first_stage:
            continue
        stage = first_stage[name]
        fits = cell_function(name, master, liberty, instances, connections, ports, network)
        named = [rule for rule in RULES if re.fullmatch(rule[2], name)]
        staged = [rule for rule in named if stage in rule[1]]
        matched = [rule for rule in staged if rule[3] in fits]
        if matched:
            classes[name] = matched[0][0]
            continue
        classes[name] = "others"
        if not named:
            reasons[name] = "name fits no rule"
        elif not staged:
            reasons[name] = f"name of {named[0][0]}, first seen in {stage}"
        else:
            reasons[name] = f"name of {staged[0][0]}, not a {FUNCTIONS[staged[0][3]]}"
    return classes, reasons


# ------------------------------------------------------------------------------
# Resizing
# ------------------------------------------------------------------------------

def drive_of(master):
    """Function, drive strength and threshold flavour of a cell name, or None."""
    match = MASTER.match(master)
    if not match:
        return None
    base, flavour = match.groups()
    drive = DRIVE.match(base)
    if not drive:
        return None
    family, whole, fraction, fast = drive.groups()
    if not whole and not fraction:
        return None
    strength = int(whole or 0) + (int(fraction) / 10 ** len(fraction) if fraction else 0.0)
    return family, strength, fast, flavour


def resize_class(before, after, sizes):
    if re.match(r"^DFF", before) and re.match(r"^SDF", after):
        return "scan swap"
    old, new = drive_of(before), drive_of(after)
    if old is None or new is None or old[0] != new[0]:
        return "function change"
    flavour = ""
    if old[3] != new[3]:
        flavour = "Vt swap to SLVT" if new[3] == "SL" else "Vt swap to LVT" if new[3] == "L" else "Vt swap"
    size = ""
    if (new[1], new[2]) != (old[1], old[2]):
        area_old, area_new = sizes[before][0] * sizes[before][1], sizes[after][0] * sizes[after][1]
        if new[1] > old[1] or (new[1] == old[1] and area_new > area_old):
            size = "upsized"
        else:
            size = "downsized"
    if size and flavour:
        return f"{size}, {flavour}"
    return size or flavour or "function change"


# Order of the resize rows
RESIZES = ("scan swap", "upsized", "downsized", "Vt swap to SLVT", "Vt swap to LVT",
           "upsized, Vt swap to SLVT", "upsized, Vt swap to LVT",
           "downsized, Vt swap to SLVT", "downsized, Vt swap to LVT", "function change")


# ------------------------------------------------------------------------------
# Origin of the routed block's cells
# ------------------------------------------------------------------------------

class Origin:
    def __init__(self):
        self.synthesized = {}
        self.steps       = []
        self.first_stage = {}
        self.classes     = {}
        self.reasons     = {}
        self.resized     = {}


def trace_origin(synth_netlist, stage_defs, routed, liberty, instances, ports, network):
    if not Path(synth_netlist).is_file():
        raise InputError(f"missing synthesized netlist {synth_netlist}")
    origin = Origin()
    synthesized, _ = read_netlist(synth_netlist)
    origin.synthesized = {name: cell for name, (cell, _) in synthesized.items() if is_logic(cell)}
    origin.steps = read_stages(stage_defs, routed)
    origin.first_stage = walk(origin.synthesized, origin.steps)
    routed_logic = origin.steps[-1].cells
    origin.classes, origin.reasons = classify_added(origin.first_stage, routed_logic, liberty,
                                                    instances, ports, network)
    origin.resized = {name: (master, routed_logic[name]) for name, master in origin.synthesized.items()
                      if name in routed_logic and routed_logic[name] != master}
    return origin


def class_summary(origin, sizes):
    """Count, area, delay cells and first stages of each class."""
    summary = {cls: [0, 0.0, 0, Counter()] for cls in CLASSES}
    masters = defaultdict(lambda: [0, 0.0])
    routed = origin.steps[-1].cells
    for name, cls in origin.classes.items():
        master = routed[name]
        area = sizes[master][0] * sizes[master][1]
        entry = summary[cls]
        entry[0] += 1
        entry[1] += area
        entry[2] += bool(DELAY_CELL.match(master))
        entry[3][origin.first_stage[name]] += 1
        masters[(cls, master)][0] += 1
        masters[(cls, master)][1] += area
    return summary, masters


def others_summary(origin, sizes):
    rows = defaultdict(lambda: [0, 0.0])
    routed = origin.steps[-1].cells
    for name, reason in origin.reasons.items():
        master = routed[name]
        key = (name_pattern(name), origin.first_stage[name], reason)
        rows[key][0] += 1
        rows[key][1] += sizes[master][0] * sizes[master][1]
    return rows
