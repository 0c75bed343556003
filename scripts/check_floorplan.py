#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ==============================================================================

import argparse
import bisect
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION_PCT        = 53.0
UTILIZATION_TOLERANCE  = 1.0
SPARE_PREFIX           = "spare_"
ASPECT_RATIO           = 1.4
ASPECT_TOLERANCE       = 0.1
TABLE_COUNT            = 8
RING_PLACEMENTS        = ("north_centre", "east_edge")
SIGNAL_LAYERS          = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS           = ["M8", "M9"]
SUPPLY_PIN_LAYER       = "M9"
CORNER_PORTS           = ["clk", "rst_n"]
CHAIN_COUNT            = 16
TAP_REACH              = 30.0
FENCE_MARGIN           = 2.0
STRAY_SHARE            = 0.01
ASYNCHRONOUS_PORTS     = ["rst_n", "s_axi_aresetn"]

# Port name patterns by die edge
PIN_EDGES = [
    (r"enq_.*",                "west"),
    (r"deq_.*",                "east"),
    (r"s_axi_.*",              "north"),
    (r"tlm_.*|irq|axi_phase",  "north"),
    (r"scan_.*|test_mode",     "south"),
]

DEF_ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

SEQUENTIAL   = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP    = re.compile(r"^SDF[HL]x\d+_")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)[^_]*_ASAP7")
INVERTER     = re.compile(r"^INV")


class Failures:
    def __init__(self):
        self.count = 0
        self.passed = 0

    def check(self, condition, message):
        print(("PASS  " if condition else "FAIL  ") + message)
        if condition:
            self.passed += 1
        else:
            self.count += 1


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def tcl_settings(path):
    """Values of plain 'set name value' lines."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def block_settings(path):
    """Outline, macro masters and ring placement of the block."""
    if not Path(path).is_file():
        raise SystemExit(f"check_floorplan: no block settings {path}")
    settings = tcl_settings(path)
    missing = [name for name in ("frozen_die", "table_master", "ring_master", "ring_placement")
               if len(settings.get(name, [])) != (2 if name == "frozen_die" else 1)]
    if missing:
        raise SystemExit(f"check_floorplan: {path} sets no {', '.join(missing)}")
    if settings["ring_placement"][0] not in RING_PLACEMENTS:
        raise SystemExit(f"check_floorplan: {path}: unknown ring placement {settings['ring_placement'][0]}")
    return {
        "frozen_die": tuple(float(value) for value in settings["frozen_die"]),
        "table_master": settings["table_master"][0],
        "ring_master": settings["ring_master"][0],
        "ring_placement": settings["ring_placement"][0],
    }


def read_lef_sizes(paths):
    """Sizes of cells and sites, and the edge that holds each block's pins."""
    sizes, classes, pin_sides = {}, {}, {}
    for path in paths:
        macro, pin_use, pin_x, width = None, None, [], None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                macro, pin_x = words[1], []
            elif words[0] == "MACRO":
                macro, pin_x = words[1], []
            elif macro and words[0] == "SIZE":
                width = float(words[1])
                sizes[macro] = (width, float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "USE":
                pin_use = words[1]
            elif macro and words[0] == "RECT" and pin_use == "SIGNAL":
                pin_x.extend([float(words[1]), float(words[3])])
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                if pin_x and width:
                    pin_sides[macro] = "west" if min(pin_x) < 0.1 else \
                        "east" if max(pin_x) > width - 0.1 else "inner"
                macro = None
            elif words[0] == "OBS":
                pin_use = None
    return sizes, classes, pin_sides


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = numbers

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        design["site"] = match.group(1)
        x, y, count, step = (int(value) for value in match.groups()[1:])
        rows.append((x, y, x + count * step))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": placement.group(1) if placement else "UNPLACED",
            "x": int(placement.group(2)) if placement else None,
            "y": int(placement.group(3)) if placement else None,
            "orientation": placement.group(4) if placement else None,
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pins[words[1]] = {
            "net": words[words.index("NET") + 1],
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\w+)", statement)),
            "location": (int(location.group(1)), int(location.group(2))) if location else None,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = defaultdict(set)
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            routed_layers[words[1]].add(layer)
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = defaultdict(set)
    for statement in def_statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        special_layers[name].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    design["special_layers"] = special_layers
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def box_of(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side_after(side, orientation):
    flipped = DEF_ORIENTATION.get(orientation, "R0") in ("MY", "R180")
    if side in ("west", "east") and flipped:
        return "east" if side == "west" else "west"
    return side


def nearest_edge(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.nets = design["nets"]
        self.net_of_pin = {}
        for net, connections in self.nets.items():
            for owner, pin in connections:
                self.net_of_pin[(owner, pin)] = net
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def master(self, name):
        return self.components[name]["master"] if name in self.components else ""

    def forward(self, net):
        """Loads reached from a net through buffers and inverters, with the
        inversion count of each."""
        found, queue, seen = [], deque([(net, 0)]), {net}
        while queue:
            current, inversions = queue.popleft()
            for owner, pin in self.nets.get(current, []):
                master = self.master(owner)
                if owner == "PIN":
                    found.append(("PIN", pin, inversions))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = self.net_of_pin.get((owner, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + bool(INVERTER.match(master))))
                elif master:
                    found.append((owner, pin, inversions))
        return found


def trace_chain(netlist, scan_in, scan_out_names):
    """Flops from a scan input to a scan output, and the inversions on the way."""
    chain, inversions, visited = [], 0, set()
    net = netlist.port_net.get(scan_in)
    while net:
        steps = [(owner, pin, count) for owner, pin, count in netlist.forward(net)
                 if (pin == "SI" and SCAN_FLOP.match(netlist.master(owner)))
                 or (owner == "PIN" and pin in scan_out_names)]
        if len(steps) != 1:
            return chain, inversions, None, f"{len(steps)} successors after {chain[-1] if chain else scan_in}"
        owner, pin, count = steps[0]
        inversions += count
        if owner == "PIN":
            return chain, inversions, pin, ""
        if owner in visited:
            return chain, inversions, None, f"loop at {owner}"
        visited.add(owner)
        chain.append(owner)
        inversions += 1
        net = netlist.net_of_pin.get((owner, "QN"))
    return chain, inversions, None, f"open after {chain[-1] if chain else scan_in}"


def synchronizer_first_stages(netlist, ports):
    stages = set()
    for port in ports:
        net = netlist.port_net.get(port)
        for owner, pin, _ in netlist.forward(net) if net else []:
            if pin == "D" and SEQUENTIAL.match(netlist.master(owner)):
                stages.add(owner)
    return stages


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_settings(failures, flow, tech):
    common = tcl_settings(flow / "common.tcl")
    floorplan = tcl_settings(flow / "floorplan.tcl")
    place = (flow / "place.tcl").read_text()

    failures.check(floorplan.get("target_utilization") == [str(UTILIZATION_PCT / 100)],
                   f"floorplan sized for {UTILIZATION_PCT} % utilization")
    failures.check(floorplan.get("aspect_ratio") == [str(ASPECT_RATIO)],
                   f"floorplan aspect ratio {ASPECT_RATIO}")
    layers = [f"M{index}" for index in range(int(tech["min_routing_layer"][0][1:]),
                                             int(tech["max_routing_layer"][0][1:]) + 1)]
    failures.check(layers == SIGNAL_LAYERS, f"signal layers {layers[0]}..{layers[-1]}")
    failures.check(tech.get("power_layers") == POWER_LAYERS,
                   f"power layers {' '.join(tech.get('power_layers', []))}")
    failures.check("set_routing_layers -signal $min_routing_layer-$max_routing_layer" in place,
                   "placement routes signals on the technology's signal layers")
    failures.check(common.get("scan_chain_count") == [str(CHAIN_COUNT)],
                   f"flow stitches {CHAIN_COUNT} chains")
    failures.check(common.get("asynchronous_ports") == ASYNCHRONOUS_PORTS,
                   "flow knows the asynchronous reset ports")
    return common, floorplan


def check_outline(failures, design, sizes, block, units):
    die = [value / units for value in design["die"]]
    die_size = (die[2] - die[0], die[3] - die[1])
    frozen_die = block["frozen_die"]
    failures.check(all(abs(size - frozen) < 0.001 for size, frozen in zip(die_size, frozen_die)),
                   f"die {die_size[0]:.2f} x {die_size[1]:.2f} um, frozen outline"
                   f" {frozen_die[0]:.2f} x {frozen_die[1]:.2f} um")
    row_height = sizes[design["site"]][1]
    core = (min(row[0] for row in design["rows"]) / units, min(row[1] for row in design["rows"]) / units,
            max(row[2] for row in design["rows"]) / units, max(row[1] for row in design["rows"]) / units + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if component["master"] in (block["table_master"], block["ring_master"]):
            macro_area += width * height
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    failures.check(utilization - UTILIZATION_PCT <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.1f} % (cells {cell_area:.0f}, macros {macro_area:.0f},"
                   f" core {core_area:.0f} um2)")
    failures.check(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                   f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.3f}")
    return die, core


def check_macros(failures, design, sizes, pin_sides, core, block, halo, min_row, mouth_depth, units):
    components = design["components"]
    table_master, ring_master = block["table_master"], block["ring_master"]
    tables = {name: c for name, c in components.items() if c["master"] == table_master}
    rings = {name: c for name, c in components.items() if c["master"] == ring_master}
    failures.check(len(tables) == TABLE_COUNT and len(rings) == 1,
                   f"{len(tables)} table macros and {len(rings)} ring macro")
    if not tables or len(rings) != 1:
        return
    macros = {**tables, **rings}
    failures.check(all(c["status"] == "FIXED" for c in macros.values()), "macros fixed")
    boxes = {name: box_of(c, sizes, units) for name, c in macros.items()}
    tolerance = 0.002

    # Facing pairs flush with the south and north edges
    sides = {name: pin_side_after(pin_sides[table_master], c["orientation"]) for name, c in tables.items()}
    pairs = []
    for name, box in boxes.items():
        if name not in tables or sides[name] != "east":
            continue
        partners = [other for other, other_box in boxes.items() if other in tables
                    and sides[other] == "west" and abs(other_box[1] - box[1]) < tolerance
                    and other_box[0] > box[2]]
        if partners:
            partner = min(partners, key=lambda other: boxes[other][0])
            pairs.append((name, partner))
    south = [pair for pair in pairs if abs(boxes[pair[0]][1] - core[1]) < tolerance]
    north = [pair for pair in pairs if abs(boxes[pair[0]][3] - core[3]) < tolerance]
    failures.check(len(pairs) == 4 and len(south) == 2 and len(north) == 2,
                   f"table macros in {len(pairs)} facing pairs, {len(south)} flush south, {len(north)} flush north")

    # Mirror symmetry about the vertical centre line of the core, or of the
    # part west of a ring on the east edge
    ring_name = next(iter(rings))
    ring = boxes[ring_name]
    if block["ring_placement"] == "north_centre":
        centre, mirrored, label = core[0] + core[2], boxes, "macros symmetric about the vertical centre line"
    else:
        centre = core[0] + core[2] - (ring[2] - ring[0])
        mirrored = {name: box for name, box in boxes.items() if name in tables}
        label = "table macros symmetric about the vertical centre line west of the ring"
    unmatched = [name for name, box in mirrored.items()
                 if not any(abs(centre - other_box[2] - box[0]) < tolerance and abs(other_box[1] - box[1]) < tolerance
                            and macros[other]["master"] == macros[name]["master"]
                            for other, other_box in mirrored.items())]
    failures.check(not unmatched, label + (f" (not: {', '.join(unmatched)})" if unmatched else ""))

    # Each pair's two banks in its channel and the strip in front of it; the
    # fences guide global placement only, so legalization may push a few out.
    strays = bank_cells = 0
    for west, east in pairs:
        low = boxes[west][1] - mouth_depth - FENCE_MARGIN
        high = boxes[west][3] + mouth_depth + FENCE_MARGIN
        channel = (boxes[west][2] - FENCE_MARGIN, low, boxes[east][0] + FENCE_MARGIN, high)
        for macro in (west, east):
            bank = ".".join(macro.split(".")[:-2]) + "."
            cells = [c for name, c in components.items() if name.startswith(bank) and c["x"] is not None
                     and c["master"] not in (table_master, ring_master)]
            strays += sum(1 for c in cells if not overlaps(box_of(c, sizes, units), channel))
            bank_cells += len(cells)
    failures.check(bank_cells > 0 and strays <= STRAY_SHARE * bank_cells,
                   f"bank logic in the channels of the pairs ({strays} of {bank_cells} cells"
                   f" over {FENCE_MARGIN} um outside)")

    # Ring at the north edge between the north pairs, or upright in the
    # north-east corner with its pins to the west, east of every pair
    if block["ring_placement"] == "north_centre":
        between = len(north) == 2 and min(boxes[p[1]][2] for p in north) < ring[0] \
            and ring[2] < max(boxes[p[0]][0] for p in north)
        failures.check(abs(ring[3] - core[3]) < tolerance and between,
                       f"ring macro at the north edge between the north pairs ({ring[0]:.2f}, {ring[1]:.2f})")
    else:
        orientation = DEF_ORIENTATION.get(rings[ring_name]["orientation"], rings[ring_name]["orientation"])
        facing = pin_side_after(pin_sides[ring_master], rings[ring_name]["orientation"])
        east_of_pairs = all(box[2] < ring[0] for name, box in boxes.items() if name in tables)
        failures.check(abs(ring[2] - core[2]) < tolerance and abs(ring[3] - core[3]) < tolerance
                       and orientation == "R0" and facing == "west" and east_of_pairs,
                       f"ring macro {orientation} flush with the east and north core edges, pins facing {facing},"
                       f" east of the pairs ({ring[0]:.2f}, {ring[1]:.2f})")

    # Overlaps, keep-outs and rows
    names = list(boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    failures.check(not overlapping, "macros overlap nothing")
    reach = halo - tolerance
    keep_outs = [(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach) for box in boxes.values()]
    intruders = [name for name, c in components.items() if name not in macros and c["x"] is not None
                 and any(overlaps(box_of(c, sizes, units), keep_out) for keep_out in keep_outs)]
    failures.check(not intruders, f"no cell inside a macro's {halo} um halo"
                   + (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))
    short = [row for row in design["rows"] if (row[2] - row[0]) / units < min_row]
    failures.check(not short, f"no row piece shorter than {min_row} um ({len(short)})")


def check_taps(failures, design, sizes, classes, units):
    """Every cell within reach of a tap along the wells at its bottom and top
    edges; a tap serves both wells of its own row."""
    row_height = round(sizes[design["site"]][1] * units)
    taps = defaultdict(list)
    cells = []
    for component in design["components"].values():
        kind = classes.get(component["master"], "")
        if component["x"] is None or kind.startswith("BLOCK"):
            continue
        width = sizes[component["master"]][0] * units
        centre = component["x"] + width / 2
        if kind == "CORE WELLTAP":
            taps[component["y"]].append(centre)
        else:
            cells.append((centre, component["y"]))
    for row in taps.values():
        row.sort()

    def reach(x, y):
        best = float("inf")
        for row_y in (y, y - row_height):
            row = taps.get(row_y, [])
            index = bisect.bisect_left(row, x)
            for neighbour in row[max(index - 1, 0):index + 1]:
                best = min(best, abs(neighbour - x))
        return best

    far = 0
    for x, y in cells:
        if max(reach(x, y), reach(x, y + row_height)) > TAP_REACH * units:
            far += 1
    failures.check(far == 0, f"every cell within {TAP_REACH:.0f} um of a tap along both wells ({far} not)")


def check_pins(failures, design, die, corner_length, units):
    die_microns = [value / units for value in die]
    wrong, missing = [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            missing.append(name)
            continue
        location = (pin["location"][0] / units, pin["location"][1] / units)
        edge = nearest_edge(location, die_microns)
        if name in CORNER_PORTS:
            if location[0] - die_microns[0] > corner_length or location[1] - die_microns[1] > corner_length:
                wrong.append(f"{name} not at the south-west corner")
            continue
        expected = next((side for pattern, side in PIN_EDGES if re.fullmatch(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} has no edge")
        elif edge != expected:
            wrong.append(f"{name} on the {edge} edge, not {expected}")
        elif edge in ("south", "west") and location[0] - die_microns[0] < corner_length \
                and location[1] - die_microns[1] < corner_length:
            wrong.append(f"{name} in the south-west corner")
    failures.check(not missing, f"every port placed ({len(missing)} unplaced)")
    failures.check(not wrong, "ports on their edges" + (f": {'; '.join(wrong[:5])}" if wrong else ""))

    signal_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    supply_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    failures.check(signal_layers <= set(SIGNAL_LAYERS), f"signal pins on {' '.join(sorted(signal_layers))}")
    failures.check(supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins on {' '.join(sorted(supply_layers))}")
    above = sorted(net for net, layers in design["routed_layers"].items() if layers & set(POWER_LAYERS))
    failures.check(not above, "no signal wire on the power layers" + (f" ({above[0]})" if above else ""))
    power_nets = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    failures.check(all(POWER_LAYERS[-1] in design["special_layers"].get(net, set()) for net in power_nets),
                   "supply nets reach the top power layer")


def check_scan(failures, design, common):
    netlist = Netlist(design)
    chain_in, chain_out, enable = common["scan_in_port"][0], common["scan_out_port"][0], common["scan_enable_port"][0]
    scan_outputs = {f"{chain_out}[{index}]" for index in range(CHAIN_COUNT)}
    flops = {name for name, c in design["components"].items()
             if SCAN_FLOP.match(c["master"]) and not name.startswith(SPARE_PREFIX)}
    plain = [name for name, c in design["components"].items()
             if SEQUENTIAL.match(c["master"]) and not SCAN_FLOP.match(c["master"])]
    failures.check(not plain, f"{len(flops)} scan flops, {len(plain)} registers without scan")

    first_stages = synchronizer_first_stages(netlist, ASYNCHRONOUS_PORTS)
    failures.check(len(first_stages) == len(ASYNCHRONOUS_PORTS),
                   f"{len(first_stages)} synchronizer first stages found")

    lengths, stitched, faults = [], set(), []
    for index in range(CHAIN_COUNT):
        chain, inversions, end, fault = trace_chain(netlist, f"{chain_in}[{index}]", scan_outputs)
        lengths.append(len(chain))
        stitched.update(chain)
        if fault:
            faults.append(f"chain {index}: {fault}")
        elif end != f"{chain_out}[{index}]":
            faults.append(f"chain {index} ends on {end}")
        elif inversions % 2:
            faults.append(f"chain {index} inverts")
        if chain and chain[-1] in first_stages:
            faults.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
    failures.check(not faults, f"{CHAIN_COUNT} chains from {chain_in} to {chain_out}, none inverting,"
                   " none ending on a synchronizer's first stage" + (f": {'; '.join(faults[:4])}" if faults else ""))
    failures.check(stitched == flops, f"every scan flop in a chain ({len(flops - stitched)} left out)")
    # The stitch deals the flops out to within one, and each synchronizer's
    # second stage then follows its first, which can move one flop from the
    # shortest chain to the longest
    spread = 1 + 2 * len(first_stages)
    failures.check(max(lengths) - min(lengths) <= spread,
                   f"chains balanced, {min(lengths)} to {max(lengths)} flops (at most {spread} apart)")

    reached = {(owner, pin) for owner, pin, _ in netlist.forward(netlist.port_net.get(enable, ""))}
    unreached = [flop for flop in flops if (flop, "SE") not in reached]
    failures.check(not unreached, f"{enable} reaches every SE pin through buffers"
                   + (f" ({len(unreached)} not)" if unreached else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed design against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--tech", required=True, help="technology settings (tech.tcl)")
    parser.add_argument("--flow", required=True, help="folder of the layout scripts")
    parser.add_argument("--settings", help="the block's settings, by default flow/blocks/DESIGN.tcl"
                                           " for the DEF's design")
    arguments = parser.parse_args()

    failures = Failures()
    tech = tcl_settings(arguments.tech)
    flow = Path(arguments.flow)
    common, floorplan = check_settings(failures, flow, tech)

    lefs = tech["cell_lefs"] + tech["macro_lefs"]
    sizes, classes, pin_sides = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    block = block_settings(arguments.settings or flow / "blocks" / f"{design['name']}.tcl")
    units = design["units"]
    unknown = sorted(({c["master"] for c in design["components"].values()} | {design.get("site")}) - set(sizes))
    failures.check(not unknown, "every cell has a LEF size" + (f" ({unknown[0]})" if unknown else ""))
    if unknown:
        return 1

    die, core = check_outline(failures, design, sizes, block, units)
    check_macros(failures, design, sizes, pin_sides, core, block, float(common["macro_halo"][0]),
                 float(common["min_row_length"][0]), float(floorplan["mouth_depth"][0]), units)
    check_taps(failures, design, sizes, classes, units)
    check_pins(failures, design, design["die"], float(floorplan["corner_length"][0]), units)
    check_scan(failures, design, common)

    print(f"{failures.passed} passed, {failures.count} failed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
