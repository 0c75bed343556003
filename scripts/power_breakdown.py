#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : sign-off power of the routed block by group
# ==============================================================================

import argparse
import gzip
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

GROUPS = ("clock", "register", "combinational", "macro", "macro_fixed", "physical")
GROUP_TITLES = {
    "clock":         "Clock network",
    "register":      "Registers",
    "combinational": "Combinational",
    "macro":         "Macros, Liberty",
    "macro_fixed":   "Macros, fixed",
    "physical":      "Physical cells",
}
SIGNOFF_FIGURES = {
    "clock":         "clock_power_mw",
    "register":      "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro":         "macro_power_mw",
}
TOLERANCE_MW = 0.01
CLOCK_PORT   = "clk"

# Unit instances and their modules, in the plan's order. Synthesis keeps the
# unit instance name as the prefix of every cell; cells of the top level have
# none.
UNITS = (
    ("u_enq", "qot_ingress"), ("u_deq", "qot_ingress"), ("u_issue", "qot_issue"),
    *((f"bank[{index}].u_bank", "qot_bank") for index in range(8)),
    ("u_result", "qot_result"), ("u_topk", "qot_topk"), ("u_qstats", "qot_qstats"),
    ("u_snapshot", "qot_snapshot"), ("u_csr", "qot_csr"), ("u_clkrst", "qot_clkrst"),
    ("qot", "qot"),
)
TOP_UNIT      = "qot"
SHARED_CLOCK  = "clock tree, shared"
NO_UNIT       = "no unit"
PHYSICAL_ROW  = "physical cells"
UNIT_RULE = (
    "A synthesized cell or macro belongs to the unit whose instance name begins its own name, "
    "and a cell without such a prefix to the top level (qot). An added cell on the clock network "
    "belongs to the unit of the register, macro and clock gate clock pins that it reaches, or to "
    "'clock tree, shared' where these lie in more than one unit; spare flops are left out of "
    "that count. Any other added cell belongs to the unit that holds most of its load pins, an "
    "added load counting for the unit that its own loads give in the same way. On a tie, or "
    "without a load in a unit, it takes the unit of most of its drivers (clock pins and tie "
    "cells left out). A tie left after that goes to the first unit in the plan's order, and a "
    "cell with neither loads nor drivers in a unit to 'no unit'. Tap, fill, decap and tie cells "
    "stay in the physical row.")

MACRO_CELL    = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
FILL_CELL     = re.compile(r"^(FILLER|DECAP)")
TAP_CELL      = re.compile(r"^TAPCELL")
TIE_CELL      = re.compile(r"^TIE(HI|LO)")
CLOCK_NAME    = re.compile(r"^(clkbuf_|clkinv_|clock_|axi_clock_)")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class LibertyCell:
    def __init__(self, name):
        self.name      = name
        self.pins      = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind      = "logic"
        self.gate_clock = None
        self.gate_out  = None

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    # Buffers and inverters: one input, one output that is the input or its
    # complement
    def is_repeater(self):
        if self.kind != "logic" or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return False
        source = self.inputs()[0]
        function = self.functions.get(self.outputs()[0], "").replace(" ", "").strip("()")
        return function in (source, f"!{source}", f"({source})'", f"{source}'", f"!({source})")


GROUP_START = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE   = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.readlines()
        except OSError as error:
            raise InputError(f"cannot read Liberty {path}: {error}")
        depth, cell, cell_depth, pin, pin_depth = 0, None, None, None, None
        for line in lines:
            match = GROUP_START.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell, cell_depth = LibertyCell(name), depth
                    cells[name] = cell
                elif cell and kind in ("pin", "bus") and pin is None:
                    pin, pin_depth = name, depth
                elif cell and kind == "ff":
                    cell.kind = "flop" if cell.kind == "logic" else cell.kind
                elif cell and kind == "latch" and cell.kind == "logic":
                    cell.kind = "latch"
            elif cell:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell.kind = "gate"
                    elif pin is not None and key == "direction":
                        cell.pins[pin] = value
                    elif pin is not None and key == "function":
                        cell.functions[pin] = value
                    elif pin is not None and key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif pin is not None and key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock = pin
                    elif pin is not None and key == "clock_gate_out_pin" and value == "true":
                        cell.gate_out = pin
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise InputError("no cells in the Liberty files")
    for cell in cells.values():
        if cell.kind == "gate" and (cell.gate_clock is None or cell.gate_out is None):
            raise InputError(f"clock gate {cell.name} has no clock or output pin in its Liberty")
    return cells


# ------------------------------------------------------------------------------
# Netlist and DEF
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[(){},.;:\[\]]|\S")


def plain(name):
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"\s+", "", name)


def read_netlist(path, top=None):
    """Instances of the first (or named) module: name -> (cell, {pin: [nets]})."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = list(re.finditer(r"\bmodule\s+(\S+?)\s*[(;]", text))
    if not modules:
        raise InputError(f"{path}: no module")
    chosen = [m for m in modules if top is None or m.group(1) == top]
    if not chosen:
        raise InputError(f"{path}: no module {top}")
    start = chosen[0].end()
    end = text.find("endmodule", start)
    if end < 0:
        raise InputError(f"{path}: module {chosen[0].group(1)} has no endmodule")
    body = text[start:end]
    header_end = body.find(";")
    ports = {plain(word) for word in re.findall(r"\\\S+|[\w$]+", body[:header_end])}

    instances = {}
    declarations = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in declarations:
            continue
        if first == "assign":
            raise InputError(f"{path}: assign statements are not supported: {statement[:80]}")
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            raise InputError(f"{path}: unparsed statement: {statement[:120]}")
        cell, name = tokens[0], plain(tokens[1])
        pins, index = {}, 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise InputError(f"{path}: unparsed connection of {name}: {statement[:120]}")
            pin = tokens[index + 1]
            index += 3
            nets, level = [], 0
            while not (tokens[index] == ")" and level == 0):
                token = tokens[index]
                if token == "{":
                    level += 1
                elif token == "}":
                    level -= 1
                elif token != ",":
                    nets.append(plain(token))
                index += 1
            pins[pin] = nets
            index += 1
        if name in instances:
            raise InputError(f"{path}: instance {name} comes twice")
        instances[name] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances, ports


def read_def_components(path):
    """Components of a DEF: name -> master, with the die, rows and units."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise InputError(f"{path}: no units, die area or components")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unparsed component: {statement.strip()[:120]}")
        components[plain(words[1]).replace("\\", "")] = words[2]
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components read, header says {section.group(1)}")
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    return components, {"units": int(units.group(1)),
                        "die": [int(value) for value in die.groups()], "rows": rows}


class Connections:
    def __init__(self):
        self.pins    = {}
        self.drivers = defaultdict(list)
        self.loads   = defaultdict(list)


def net_connections(instances, liberty):
    """Pins of each instance, and the driver and load pins of each net."""
    connections = Connections()
    for name, (cell, pins) in instances.items():
        connections.pins[name] = pins
        lib = liberty.get(cell)
        for pin, nets in pins.items():
            direction = lib.pins.get(pin, "input") if lib else "input"
            for net in nets:
                side = connections.drivers if direction == "output" else connections.loads
                side[net].append((name, pin))
    return connections


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

class ClockNetwork:
    def __init__(self):
        self.cells      = set()
        self.gates      = {}
        self.register_sinks = {}
        self.macro_sinks = set()
        self.data_sinks = []
        self.nets       = set()


def trace_clock(instances, liberty, port=CLOCK_PORT):
    """Cells reached from the clock port through repeaters and clock gates.

    Each register sink records the clock gates between it and the port."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        lib = liberty.get(cell)
        for pin, nets in pins.items():
            direction = lib.pins.get(pin, "input") if lib else "input"
            if direction == "input" and len(nets) == 1:
                loads[nets[0]].append((name, pin))
    network = ClockNetwork()
    if port not in loads:
        raise InputError(f"the clock port {port} drives no cell")
    queue = deque([(port, ())])
    network.nets.add(port)
    while queue:
        net, gates = queue.popleft()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            lib = liberty.get(cell)
            if MACRO_CELL.match(cell):
                network.macro_sinks.add((name, pin))
                continue
            if lib is None:
                raise InputError(f"cell {cell} of {name} on the clock network has no Liberty")
            if lib.kind == "gate" and pin == lib.gate_clock:
                network.cells.add(name)
                network.gates[name] = gates
                for out in pins.get(lib.gate_out, []):
                    if out not in network.nets:
                        network.nets.add(out)
                        queue.append((out, gates + (name,)))
            elif lib.kind in ("flop", "latch") and pin in lib.clock_pins:
                network.register_sinks[name] = gates
            elif lib.is_repeater():
                network.cells.add(name)
                for out in pins.get(lib.outputs()[0], []):
                    if out not in network.nets:
                        network.nets.add(out)
                        queue.append((out, gates))
            else:
                network.data_sinks.append((name, pin))
    return network


def gate_fanout(instances, liberty, network):
    """Register and macro clock pins that each clock gate drives, directly or
    through repeaters, without a further gate."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        lib = liberty.get(cell)
        if lib is None:
            continue
        for pin in lib.outputs():
            for net in pins.get(pin, []):
                drivers[net] = name
    fanout = {gate: {"registers": 0, "macros": 0} for gate in network.gates}
    for name, gates in network.register_sinks.items():
        if gates:
            fanout[gates[-1]]["registers"] += 1
    for name, pin in network.macro_sinks:
        net = instances[name][1][pin][0]
        driver = drivers.get(net)
        while driver is not None and driver not in network.gates:
            if driver not in network.cells:
                driver = None
                break
            cell, pins = instances[driver]
            source = pins.get(liberty[cell].inputs()[0], [None])[0]
            driver = drivers.get(source)
        if driver is not None:
            fanout[driver]["macros"] += 1
    return fanout


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

def group_of(name, cell, liberty, network):
    if MACRO_CELL.match(cell):
        return "macro"
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if name in network.cells:
        return "clock"
    lib = liberty.get(cell)
    if lib is None:
        raise InputError(f"cell {cell} of {name} has no Liberty")
    if lib.kind == "gate":
        raise InputError(f"clock gate {name} is not reached from port {CLOCK_PORT}")
    if lib.kind in ("flop", "latch"):
        return "register"
    return "combinational"


def classify(instances, components, liberty, network):
    groups = {}
    for name, cell in components.items():
        if name in instances and instances[name][0] != cell:
            raise InputError(f"{name} is {instances[name][0]} in the netlist and {cell} in the DEF")
        if name not in instances and not PHYSICAL_CELL.match(cell):
            raise InputError(f"{name} ({cell}) is in the DEF but not in the netlist")
        groups[name] = group_of(name, cell, liberty, network)
    missing = sorted(set(instances) - set(components))
    if missing:
        raise InputError(f"{len(missing)} netlist instances are not in the DEF, first {missing[0]}")
    return groups


def read_instance_power(path):
    """Rows of a power table: instance -> (cell, internal, switching, leakage, total) in W."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read power table {path}: {error}")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: header is not {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path} line {number}: unparsed line: {line[:120]}")
        try:
            values = tuple(float(value) for value in fields[2:])
        except ValueError:
            raise InputError(f"{path} line {number}: unparsed number: {line[:120]}")
        if fields[0] in rows:
            raise InputError(f"{path} line {number}: instance {fields[0]} comes twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# The sign-off adds a fixed power for each macro instance, set in its
# configuration, to the Liberty figure, and its instance table leaves it out.
def read_macro_power(path):
    config, seen = {}, set()
    pending = [Path(path)]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        try:
            data = tomllib.loads(current.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"cannot read sign-off configuration {current}: {error}")
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(Path(include) if Path(include).is_absolute()
                           else current.parent.parent / include)
        for cell, value in ((data.get("power") or {}).get("macro_mw") or {}).items():
            if not isinstance(value, (int, float)):
                raise InputError(f"{current}: macro_mw.{cell} is not a number")
            config[cell] = float(value)
    return config


def sum_by_group(power_rows, groups, macro_mw):
    """Power in mW by group, and the count of each group's instances."""
    extra = sorted(set(power_rows) - set(groups))
    missing = sorted(set(groups) - set(power_rows))
    if extra or missing:
        raise InputError(f"power table and layout differ: {len(extra)} instances only in the table"
                         f" (first {extra[:1]}), {len(missing)} only in the layout (first {missing[:1]})")
    totals = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    counts = dict.fromkeys(GROUPS, 0)
    for name, (_, internal, switching, leakage, total) in power_rows.items():
        sums = totals[groups[name]]
        for index, value in enumerate((internal, switching, leakage, total)):
            sums[index] += value * 1e3
        counts[groups[name]] += 1
        if groups[name] == "macro":
            fixed = macro_mw.get(power_rows[name][0], 0.0)
            totals["macro_fixed"][3] += fixed
            counts["macro_fixed"] += fixed > 0
    return totals, counts


def load_design(netlist, def_path, liberty_paths):
    liberty = read_liberty(liberty_paths)
    instances, _ = read_netlist(netlist)
    components, floorplan = read_def_components(def_path)
    network = trace_clock(instances, liberty)
    groups = classify(instances, components, liberty, network)
    return liberty, instances, components, floorplan, network, groups


def clock_summary(instances, network, groups):
    named = [name for name, group in groups.items() if CLOCK_NAME.match(name) and group != "clock"]
    lines = [f"clock network traced from port {CLOCK_PORT}: {len(network.cells)} cells "
             f"({len(network.gates)} clock gates), {len(network.nets)} nets, "
             f"{len(network.register_sinks)} register and {len(network.macro_sinks)} macro clock pins"]
    if network.data_sinks:
        lines.append(f"clock nets reach {len(network.data_sinks)} pins that are not clock pins, "
                     f"first {network.data_sinks[0]}: their cells are not counted as clock network")
    if named:
        lines.append(f"{len(named)} cells with clock-tree names are not on a traced clock net, "
                     f"first {named[0]}")
    return lines


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# The top level is a unit of the name and module of the block's top.
def name_top_unit(top):
    global UNITS, TOP_UNIT, UNIT_RULE
    UNITS = (*(unit for unit in UNITS if unit[0] != TOP_UNIT), (top, top))
    UNIT_RULE = UNIT_RULE.replace(f"top level ({TOP_UNIT})", f"top level ({top})")
    TOP_UNIT = top


def synthesized_unit(name):
    for unit, _ in UNITS:
        if name.startswith(unit + "."):
            return unit
    if "." in name:
        raise InputError(f"synthesized cell {name} has no unit prefix of the plan")
    return TOP_UNIT


def assign_units(components, synthesized, added, instances, liberty, network):
    """Unit of every routed instance, by the rule stated in UNIT_RULE."""
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    connections = net_connections(instances, liberty)
    order = [unit for unit, _ in UNITS]
    units = {}
    for name, cell in components.items():
        if PHYSICAL_CELL.match(cell):
            units[name] = PHYSICAL_ROW
        elif name in synthesized or MACRO_CELL.match(cell):
            units[name] = synthesized_unit(name)

    def outputs(name):
        lib = liberty[instances[name][0]]
        return [net for pin in lib.outputs() for net in connections.pins[name].get(pin, [])]

    # Clock cells: units of the clock pins below them, through repeaters
    reach = {}

    def clock_reach(name):
        if name in reach:
            return reach[name]
        reach[name] = set()
        found = set()
        for net in outputs(name):
            for load, _ in connections.loads.get(net, []):
                if load in network.cells and load not in network.gates:
                    found |= clock_reach(load)
                elif load in network.gates or load in network.register_sinks or MACRO_CELL.match(
                        instances[load][0]):
                    if units.get(load) in order:
                        found.add(units[load])
        reach[name] = found
        return found

    # Most common unit, the first in plan order on a tie, and whether it tied
    def majority(candidates):
        counts = Counter(unit for unit in candidates if unit in order)
        if not counts:
            return None, False
        tied = [unit for unit in order if counts[unit] == max(counts.values())]
        return tied[0], len(tied) > 1

    # Loads are followed downstream and drivers upstream in separate passes,
    # so that neither pass meets a cell that the other has left half done.
    by_loads = {}

    def load_unit(name):
        if name in units:
            return units[name], False
        if name not in added:
            return None, False
        if name in network.cells:
            found = clock_reach(name)
            units[name] = found.pop() if len(found) == 1 else SHARED_CLOCK if found else NO_UNIT
            return units[name], False
        if name not in by_loads:
            by_loads[name] = (None, False)
            by_loads[name] = majority(load_unit(load)[0] for net in outputs(name)
                                      for load, _ in connections.loads.get(net, []))
        return by_loads[name]

    def unit_of(name):
        if name in units:
            return units[name]
        if name not in added:
            return None
        unit, tied = load_unit(name)
        if name in units:
            return units[name]
        units[name] = None
        if unit is None or tied:
            lib = liberty[instances[name][0]]
            driver_unit, _ = majority(unit_of(driver) for pin in lib.inputs() if pin not in lib.clock_pins
                                      for net in connections.pins[name].get(pin, [])
                                      for driver, _ in connections.drivers.get(net, []))
            unit = driver_unit or unit
        units[name] = unit or NO_UNIT
        return units[name]

    for name in components:
        unit_of(name)
    return units


def sum_by_unit(power_rows, groups, units, classes, macro_mw):
    """Power in mW by unit and by class of added cells, each split by group."""
    columns = ("cells", "clock", "register", "combinational", "macro", "physical", "total", "added")
    by_unit = defaultdict(lambda: dict.fromkeys(columns, 0.0))
    by_class = defaultdict(lambda: dict.fromkeys(columns, 0.0))
    matrix = defaultdict(float)
    for name, (cell, _, _, _, total) in power_rows.items():
        power = total * 1e3
        group = groups[name]
        if group == "macro":
            power += macro_mw.get(cell, 0.0)
        row_class = (classes[name] if name in classes else "macros" if group == "macro"
                     else PHYSICAL_ROW if group == "physical" else "synthesized cells")
        for entry in (by_unit[units[name]], by_class[row_class]):
            entry["cells"] += 1
            entry[group] += power
            entry["total"] += power
        if name in classes:
            by_unit[units[name]]["added"] += power
            matrix[(units[name], classes[name])] += power
    return by_unit, by_class, matrix


def unit_rows(by_unit, grand_total):
    rows = []
    names = [*(unit for unit, _ in UNITS), SHARED_CLOCK, NO_UNIT, PHYSICAL_ROW]
    modules = dict(UNITS)
    for unit in names:
        entry = by_unit.get(unit)
        if entry is None:
            continue
        rows.append([unit, modules.get(unit, ""), int(entry["cells"]), f"{entry['clock']:.3f}",
                     f"{entry['register']:.3f}", f"{entry['combinational']:.3f}", f"{entry['macro']:.3f}",
                     f"{entry['physical']:.3f}", f"{entry['total']:.3f}",
                     f"{100 * entry['total'] / grand_total:.1f}", f"{entry['added']:.3f}"])
    sums = {key: sum(entry[key] for entry in by_unit.values()) for key in
            ("cells", "clock", "register", "combinational", "macro", "physical", "total", "added")}
    rows.append(["Total", "", int(sums["cells"]), *(f"{sums[key]:.3f}" for key in
                 ("clock", "register", "combinational", "macro", "physical", "total")), "100.0",
                 f"{sums['added']:.3f}"])
    return rows


def class_rows(by_class, grand_total, class_names):
    rows = []
    for name in ("synthesized cells", *class_names, "macros", PHYSICAL_ROW):
        entry = by_class.get(name)
        if entry is None:
            continue
        rows.append([name, int(entry["cells"]), f"{entry['clock']:.3f}", f"{entry['register']:.3f}",
                     f"{entry['combinational']:.3f}", f"{entry['macro']:.3f}", f"{entry['physical']:.3f}",
                     f"{entry['total']:.3f}", f"{100 * entry['total'] / grand_total:.1f}"])
    sums = [sum(entry[key] for entry in by_class.values()) for key in
            ("cells", "clock", "register", "combinational", "macro", "physical", "total")]
    rows.append(["Total", int(sums[0]), *(f"{value:.3f}" for value in sums[1:]), "100.0"])
    return rows


def matrix_rows(matrix, class_names):
    rows = []
    for unit in [*(unit for unit, _ in UNITS), SHARED_CLOCK, NO_UNIT]:
        values = [matrix.get((unit, name), 0.0) for name in class_names]
        if any(values):
            rows.append([unit, *(f"{value:.3f}" for value in values), f"{sum(values):.3f}"])
    totals = [sum(value for (_, name), value in matrix.items() if name == column) for column in class_names]
    rows.append(["Total", *(f"{value:.3f}" for value in totals), f"{sum(totals):.3f}"])
    return rows


def check_unit_sums(by_unit, totals):
    """The unit rows must hold every group's power once."""
    for group, keys in (("clock", ["clock"]), ("register", ["register"]),
                        ("combinational", ["combinational"]), ("macro", ["macro", "macro_fixed"]),
                        ("physical", ["physical"])):
        units_sum = sum(entry[group] for entry in by_unit.values())
        groups_sum = sum(totals[key][3] for key in keys)
        if abs(units_sum - groups_sum) > 1e-6:
            raise InputError(f"{group} power of the unit rows is {units_sum:.6f} mW, "
                             f"of the groups {groups_sum:.6f} mW")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def rst_table(title, columns, rows, text_columns=1):
    widths = [max(len(str(row[index])) for row in [columns, *rows]) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(width) if index < text_columns else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([title, "", rule, line(columns), rule, *(line(row) for row in rows), rule, ""])


def breakdown_rows(totals, counts, reference=None):
    total = sum(values[3] for values in totals.values())
    rows = []
    for group in GROUPS:
        internal, switching, leakage, power = totals[group]
        row = [GROUP_TITLES[group], counts[group], f"{internal:.3f}", f"{switching:.3f}",
               f"{leakage:.3f}", f"{power:.3f}", f"{100 * power / total:.1f}" if total else "0.0"]
        if reference is not None:
            figure = reference.get(group)
            if group == "macro":
                figure = None
            elif group == "macro_fixed":
                figure = reference["macro"]
            row.append("" if figure is None else f"{figure:.3f}")
        rows.append(row)
    sums = [sum(values[index] for values in totals.values()) for index in range(4)]
    row = ["Total", sum(count for group, count in counts.items() if group != "macro_fixed"), *(f"{value:.3f}" for value in sums), "100.0"]
    if reference is not None:
        row.append(f"{reference['total']:.3f}")
    rows.append(row)
    return rows


def unit_tables(origin, class_order, by_unit, by_class, matrix, total, args):
    class_names = [name for name in class_order if name in by_class]
    others = sorted({re.sub(r"\d+", "N", name) for name in origin.reasons})
    tables = [
        f".. Read also: synthesized netlist {args.synth_netlist}, stage DEFs "
        + " ".join(step.path for step in origin.steps), "",
        rst_table(
            "Workload power by unit of the plan, split by group. The macro column holds the Liberty "
            "and the fixed macro power, and the last column the part of the unit's power in cells "
            "added after synthesis.",
            ["Unit", "Module", "Cells", "Clock (mW)", "Registers (mW)", "Combinational (mW)",
             "Macros (mW)", "Physical (mW)", "Total (mW)", "Share (%)", "Added cells (mW)"],
            unit_rows(by_unit, total), text_columns=2),
        textwrap.fill(UNIT_RULE, 88), "",
        rst_table(
            "Workload power by the flow step that made the cells. Synthesized cells are those that "
            "the synthesized netlist names, resized ones included. A cell's switching power is that "
            "of the net that it drives, wire and load pins included, so most of a removed buffer's "
            "switching power moves to the cell that drives it.",
            ["Cells", "Count", "Clock (mW)", "Registers (mW)", "Combinational (mW)", "Macros (mW)",
             "Physical (mW)", "Total (mW)", "Share (%)"],
            class_rows(by_class, total, class_names)),
        rst_table("Workload power of the added cells by unit and class (mW).",
                  ["Unit", *class_names, "Total"], matrix_rows(matrix, class_names)),
    ]
    if others:
        tables.append(f"Added cells in others, by name: {', '.join(f'``{name}``' for name in others)}.\n")
    return "\n".join(tables)


def main():
    parser = argparse.ArgumentParser(description="sign-off power by group")
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--report",    required=True, help="the sign-off's report.json")
    parser.add_argument("--config",    required=True, help="the sign-off's configuration")
    parser.add_argument("--netlist",   required=True)
    parser.add_argument("--top",       default=TOP_UNIT, help="the block's top module, the unit of its top level")
    parser.add_argument("--def",       required=True, dest="def_path")
    parser.add_argument("--liberty",   required=True, nargs="+")
    parser.add_argument("--output",    required=True, help="RST table")
    parser.add_argument("--synth-netlist", help="synthesized netlist, for power by unit and added cells")
    parser.add_argument("--stage-defs", nargs="+", help="stage DEFs in flow order, the routed one last")
    args = parser.parse_args()
    if bool(args.synth_netlist) != bool(args.stage_defs):
        parser.error("--synth-netlist and --stage-defs go together")
    name_top_unit(args.top)

    try:
        try:
            figures = json.loads(Path(args.report).read_text())["figures"]
            signoff = {group: float(figures[key]) for group, key in SIGNOFF_FIGURES.items()}
            signoff["total"] = float(figures["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise InputError(f"no power figures in {args.report}: {error!r}")
        liberty, instances, components, _, network, groups = load_design(args.netlist, args.def_path,
                                                                         args.liberty)
        macro_mw = read_macro_power(args.config)
        power_rows = read_instance_power(args.instances)
        totals, counts = sum_by_group(power_rows, groups, macro_mw)
        origin = None
        if args.synth_netlist:
            # cell_origin imports this module, so it is loaded once this one is complete
            import cell_origin
            _, ports = read_netlist(args.netlist)
            origin = cell_origin.trace_origin(args.synth_netlist, args.stage_defs, components, liberty,
                                              instances, ports, network)
            units = assign_units(components, origin.synthesized, origin.classes, instances, liberty, network)
            by_unit, by_class, matrix = sum_by_unit(power_rows, groups, units, origin.classes, macro_mw)
            check_unit_sums(by_unit, totals)
    except InputError as error:
        print(f"power-breakdown: FAIL: {error}")
        sys.exit(1)

    for line in clock_summary(instances, network, groups):
        print(line)
    total = sum(values[3] for values in totals.values())
    difference = total - signoff["total"]
    columns = ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
               "Share (%)", "Sign-off (mW)"]
    rows = breakdown_rows(totals, counts, signoff)
    table = rst_table("Workload power by group, from the sign-off's instance table.", columns, rows)
    source = (f"instances {args.instances}, report {args.report}, netlist {args.netlist}, "
              f"DEF {args.def_path}")
    fixed = ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(macro_mw.items())) or "none"
    notes = (f"The sum of the instances and the fixed macro power is {total:.4f} mW and the sign-off "
             f"reports {signoff['total']:.4f} mW (difference {difference:+.4f} mW, limit "
             f"{TOLERANCE_MW} mW). The fixed macro power is the sign-off configuration's "
             f"figure for each macro instance ({fixed}), which the instance table leaves out. "
             "The sign-off column gives the sign-off's own groups. Its macro figure, on the "
             "second macro row, holds both macro rows. Tie cells count as physical cells.")
    output = Path(args.output)
    output.unlink(missing_ok=True)
    print(table)
    print(notes)
    if abs(difference) > TOLERANCE_MW:
        print(f"power-breakdown: FAIL: instance sum {total:.4f} mW against sign-off {signoff['total']:.4f} mW")
        sys.exit(1)
    extra = ""
    if origin:
        extra = "\n" + unit_tables(origin, cell_origin.CLASSES, by_unit, by_class, matrix, total, args)
        print(extra)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f".. Generated by scripts/power_breakdown.py; do not edit\n"
                      f".. Read: {source}\n\n{table}\n{textwrap.fill(notes, 88)}\n{extra}")
    print(f"power-breakdown: PASS: {total:.3f} mW in {len(groups)} instances, written {output}")


if __name__ == "__main__":
    # cell_origin imports this module by name; run as a script, it must find
    # this copy, so that its InputError is the one that main catches.
    sys.modules.setdefault("power_breakdown", sys.modules[__name__])
    main()
