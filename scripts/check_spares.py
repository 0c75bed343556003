#!/usr/bin/env python3
# ==============================================================================
# check_spares.py : spare cells of the routed block, location table
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

SHARE_MIN_PCT   = 0.8
SHARE_MAX_PCT   = 1.2
TILE_COLUMNS    = 4
TILE_ROWS       = 3
TILE_FREE_SHARE = 0.25
TILE_MAX_SHARE  = 0.20
RASTER_UM       = 0.5
FILL_PATTERN    = re.compile(r"^(FILLER|DECAP)")
TIE_PATTERN     = re.compile(r"^TIE(HI|LO)x\d+_")
REGISTER        = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_BUFFER    = re.compile(r"^(BUF|INV|HB)[^_]*_ASAP7_75t_[A-Z]+$")
CORE_CLOCK_PORT = "clk"
AXI_GATE        = "u_axi_gate"
AXI_SPARE       = "_sdfh_axi_"


class CheckError(Exception):
    pass


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, condition, message):
        print(("PASS  " if condition else "FAIL  ") + message)
        if not condition:
            self.count += 1


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path.read_text()


def tcl_settings(path):
    """Values of plain 'set name value' lines."""
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise CheckError(f"no 'set {name}' in {path}")
    return settings[name]


def read_lef(paths):
    """Size of each macro and the direction and use of each pin."""
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pins[macro][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[macro][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def def_statements(text, section):
    """Statements of a DEF section, each joined onto one line."""
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no {section} section")
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{section}: {len(statements)} statements, the header gives {match.group(1)}")
    return statements


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"no UNITS line in {path}")
    scale = float(units.group(1))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise CheckError(f"no ROW lines in {path}")
    x0 = min(int(x) for x, *_ in rows) / scale
    y0 = min(int(y) for _, y, *_ in rows) / scale
    x1 = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows) / scale
    row_height = sorted({int(y) for _, y, *_ in rows})
    y1 = (row_height[-1] + (row_height[-1] - row_height[-2])) / scale

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else "",
            "pins": {},
        }

    nets = {}
    for statement in def_statements(text, "NETS"):
        match = re.match(r"^- (\S+)((?: \( \S+ \S+(?: \+ SYNTHESIZED)? \))*)", statement)
        if not match:
            raise CheckError(f"unparsed net: {statement[:80]}")
        name = match.group(1)
        connections = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", match.group(2))
        nets[name] = connections
        for owner, pin in connections:
            if owner != "PIN":
                if owner not in components:
                    raise CheckError(f"net {name} names an unknown component {owner}")
                components[owner]["pins"][pin] = name
    return {"core": (x0, y0, x1, y1), "components": components, "nets": nets}


def read_list(path):
    """Spare cells that the placement stage created, by name and master."""
    spares = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != 4:
                raise ValueError
            float(words[2])
            float(words[3])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        spares[words[0]] = words[1]
    if not spares:
        raise CheckError(f"{path} lists no spare cell")
    return spares


def read_used(path):
    """Spare cells that an ECO took, with master, gate and centre (um)."""
    used = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            x, y = float(words[3]), float(words[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        if words[0] in used:
            raise CheckError(f"{path}:{number}: {words[0]} is listed twice")
        used[words[0]] = {"master": words[1], "gate": words[2], "x": x, "y": y}
    if not used:
        raise CheckError(f"{path} lists no used spare")
    return used


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def keepout_boxes(design, sizes, macro_cells, halo):
    boxes = []
    for name, component in design["components"].items():
        if component["master"] in macro_cells:
            if component["x"] is None:
                raise CheckError(f"macro {name} is not placed")
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((component["x"] - halo, component["y"] - halo,
                          component["x"] + width + halo, component["y"] + height + halo))
    return boxes


def free_share(tile, boxes):
    x0, y0, x1, y1 = tile
    total = free = 0
    y = y0 + RASTER_UM / 2
    while y < y1:
        x = x0 + RASTER_UM / 2
        while x < x1:
            total += 1
            if not any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in boxes):
                free += 1
            x += RASTER_UM
        y += RASTER_UM
    return free / total if total else 0.0


def cell_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_used(components, spares, used, sizes, failures):
    """The ECO's list against the DEF: each entry a spare with its master,
    and its centre inside the cell."""
    unknown = sorted(name for name in used if name not in components)
    foreign = sorted(name for name in used if name in components and name not in spares)
    resized = sorted(name for name in used if name in spares
                     and spares[name]["master"] != used[name]["master"])
    moved = []
    for name in sorted(set(used) & set(spares)):
        component = spares[name]
        if name in resized or component["x"] is None or component["master"] not in sizes:
            continue
        x0, y0, x1, y1 = cell_box(component, sizes)
        if not (x0 - 0.001 <= used[name]["x"] <= x1 + 0.001 and y0 - 0.001 <= used[name]["y"] <= y1 + 0.001):
            moved.append(name)
    wrong = unknown + foreign + resized + moved
    failures.check(not wrong, f"every one of the {len(used)} used spares is a spare of the DEF with its master"
                   f" and place ({len(unknown)} not in the DEF, {len(foreign)} not spares,"
                   f" {len(resized)} other masters, {len(moved)} elsewhere)"
                   + (f": {', '.join(wrong[:5])}" if wrong else ""))
    return set(used) & set(spares)


def clock_root(net, nets, components, pins):
    """Port or cell at the root of a clock net, through buffers and inverters."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = [(owner, pin) for owner, pin in nets.get(net, [])
                   if owner == "PIN" or pins.get(components[owner]["master"], {})
                   .get(pin, {}).get("direction") == "OUTPUT"]
        if len(drivers) != 1:
            return None
        owner, pin = drivers[0]
        if owner == "PIN":
            return ("port", pin)
        master = components[owner]["master"]
        if not CLOCK_BUFFER.match(master):
            return ("cell", owner)
        inputs = [name for name, view in pins[master].items()
                  if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND")]
        net = components[owner]["pins"].get(inputs[0]) if len(inputs) == 1 else None
    return None


def check_flop_clocks(spares, design, pins, failures):
    """Spare flops of the register clock hang on the divider's gate, the rest
    on the core clock port."""
    components, nets = design["components"], design["nets"]
    core, axi, wrong = [], [], []
    for name, component in sorted(spares.items()):
        master = component["master"]
        if not REGISTER.match(master):
            continue
        clock_pins = [pin for pin, view in pins[master].items() if view["use"] == "CLOCK"]
        root = clock_root(component["pins"].get(clock_pins[0]) if clock_pins else None,
                          nets, components, pins)
        if AXI_SPARE in name:
            (axi if root and root[0] == "cell" and AXI_GATE in root[1] else wrong).append(name)
        else:
            (core if root == ("port", CORE_CLOCK_PORT) else wrong).append(name)
    failures.check(core and axi and not wrong,
                   f"spare flops on both clocks: {len(core)} on the core clock port, {len(axi)} on the"
                   f" register clock gate, {len(wrong)} elsewhere"
                   + (f": {', '.join(wrong[:5])}" if wrong else ""))


def check(design, listed, pins, sizes, settings, failures, used=None):
    components, nets = design["components"], design["nets"]
    prefix = settings["prefix"]
    tie_masters = {master for master in pins if TIE_PATTERN.match(master)}

    # Count
    spares = {name: c for name, c in components.items()
              if name.startswith(prefix) and c["master"] not in tie_masters}
    ties = {name for name, c in components.items()
            if name.startswith(prefix) and c["master"] in tie_masters}
    logic = [name for name, c in components.items()
             if not name.startswith(prefix) and c["master"] not in settings["macros"]
             and c["master"] != settings["tap"] and not FILL_PATTERN.match(c["master"])]
    share = 100.0 * len(spares) / len(logic) if logic else 0.0
    failures.check(SHARE_MIN_PCT <= share <= SHARE_MAX_PCT,
                   f"{len(spares)} spare cells, {share:.2f} % of {len(logic)} placed logic cells"
                   f" (bounds {SHARE_MIN_PCT} to {SHARE_MAX_PCT} %), {len(ties)} spare tie cells")

    # Against the placement list
    missing = sorted(set(listed) - set(spares))
    changed = sorted(name for name in set(listed) & set(spares) if listed[name] != spares[name]["master"])
    unlisted = sorted(set(spares) - set(listed))
    failures.check(not missing and not changed and not unlisted,
                   f"every one of the {len(listed)} listed spares kept with its master"
                   f" ({len(missing)} missing, {len(changed)} resized, {len(unlisted)} unlisted)"
                   + (f": {', '.join((missing + changed + unlisted)[:5])}" if missing or changed or unlisted else ""))

    unplaced = sorted(name for name, c in spares.items() if c["status"] not in ("PLACED", "FIXED"))
    failures.check(not unplaced, f"every spare placed ({len(unplaced)} not)")

    # Spares taken by an ECO, whose inputs and outputs are wired
    taken = check_used(components, spares, used, sizes, failures) if used is not None else set()

    # Inputs, clocks and outputs
    untied, unclocked, loaded, idle = [], [], [], []
    for name, component in sorted(spares.items()):
        master = component["master"]
        if master not in pins:
            raise CheckError(f"no LEF view of {master} ({name})")
        for pin, view in pins[master].items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = component["pins"].get(pin)
            connections = nets.get(net, [])
            if view["direction"] == "INPUT":
                drivers = [(owner, owner_pin) for owner, owner_pin in connections
                           if owner != "PIN" and components[owner]["master"] in tie_masters
                           and pins[components[owner]["master"]][owner_pin]["direction"] == "OUTPUT"]
                if view["use"] == "CLOCK":
                    sources = [(owner, owner_pin) for owner, owner_pin in connections
                               if owner == "PIN" or pins[components[owner]["master"]]
                               .get(owner_pin, {}).get("direction") == "OUTPUT"]
                    if net is None or drivers or not sources:
                        unclocked.append(f"{name}/{pin}")
                elif name not in taken and (net is None or not drivers):
                    untied.append(f"{name}/{pin}")
            elif name in taken:
                if net is None or len(connections) < 2:
                    idle.append(f"{name}/{pin}")
            elif net is not None and len(connections) > 1:
                loaded.append(f"{name}/{pin}")
    unused = "unused " if used is not None else ""
    failures.check(not untied, f"every {unused}spare data input driven by a tie cell ({len(untied)} not)"
                   + (f": {', '.join(untied[:5])}" if untied else ""))
    failures.check(not unclocked, f"every spare clock pin on a clock net ({len(unclocked)} not)"
                   + (f": {', '.join(unclocked[:5])}" if unclocked else ""))
    failures.check(not loaded, f"every {unused}spare output unloaded ({len(loaded)} loaded)"
                   + (f": {', '.join(loaded[:5])}" if loaded else ""))
    if used is not None:
        failures.check(not idle, f"every used spare output drives a load ({len(idle)} not)"
                       + (f": {', '.join(idle[:5])}" if idle else ""))

    # Spread
    x0, y0, x1, y1 = design["core"]
    boxes = keepout_boxes(design, sizes, settings["macros"], settings["halo"])
    width, height = (x1 - x0) / TILE_COLUMNS, (y1 - y0) / TILE_ROWS
    counts = Counter()
    for component in spares.values():
        if component["x"] is not None:
            column = min(TILE_COLUMNS - 1, max(0, int((component["x"] - x0) / width)))
            row = min(TILE_ROWS - 1, max(0, int((component["y"] - y0) / height)))
            counts[(column, row)] += 1
    empty, crowded, lines = [], [], []
    for row in reversed(range(TILE_ROWS)):
        cells = []
        for column in range(TILE_COLUMNS):
            tile = (x0 + column * width, y0 + row * height, x0 + (column + 1) * width, y0 + (row + 1) * height)
            free = free_share(tile, boxes)
            count = counts[(column, row)]
            if free >= TILE_FREE_SHARE and count == 0:
                empty.append(f"({column}, {row})")
            if spares and count > TILE_MAX_SHARE * len(spares):
                crowded.append(f"({column}, {row}) {count}")
            cells.append(f"{count:4d} ({100 * free:3.0f} % free)")
        lines.append("  " + "  ".join(cells))
    print(f"Spares per tile of a {TILE_COLUMNS} x {TILE_ROWS} grid, north row first")
    print("\n".join(lines))
    failures.check(not empty, f"every tile at least {100 * TILE_FREE_SHARE:.0f} % clear of the macros holds"
                   f" a spare ({len(empty)} empty" + (f": {', '.join(empty)}" if empty else "") + ")")
    failures.check(not crowded, f"no tile holds more than {100 * TILE_MAX_SHARE:.0f} % of the spares"
                   + (f" ({', '.join(crowded)})" if crowded else ""))

    mix = Counter(c["master"] for c in spares.values())
    flops = sum(count for master, count in mix.items() if REGISTER.match(master))
    failures.check(flops > 0, f"{flops} spare flops among {len(mix)} masters")
    check_flop_clocks(spares, design, pins, failures)

    if used is not None:
        used_mix = Counter(spares[name]["master"] for name in taken)
        print("Spares by master: cells, used, left")
        for master, count in sorted(mix.items()):
            print(f"  {master:<24} {count:5d} {used_mix[master]:5d} {count - used_mix[master]:5d}")
        print(f"  {'total':<24} {len(spares):5d} {len(taken):5d} {len(spares) - len(taken):5d}")
    return spares, mix


# ------------------------------------------------------------------------------
# Location table
# ------------------------------------------------------------------------------

def write_table(path, sources, spares, mix, used=None):
    if used is not None:
        write_eco_table(path, sources, spares, mix, used)
        return
    lines = [f".. Generated by scripts/check_spares.py from {', '.join(sources)}; do not edit.", "",
             ".. begin spare_mix", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 60 40", "",
             "   * - Master", "     - Cells"]
    for master, count in sorted(mix.items()):
        lines += [f"   * - {master}", f"     - {count}"]
    lines += ["   * - Total", f"     - {sum(mix.values())}", "", ".. end spare_mix", "",
              ".. begin spare_locations", "",
              ".. list-table::", "   :header-rows: 1", "   :widths: 34 30 12 12 12", "",
              "   * - Cell", "     - Master", "     - x (um)", "     - y (um)", "     - Orientation"]
    for name, component in sorted(spares.items()):
        lines += [f"   * - {name}", f"     - {component['master']}", f"     - {component['x']:.3f}",
                  f"     - {component['y']:.3f}", f"     - {component['orient']}"]
    lines += ["", ".. end spare_locations", ""]
    Path(path).write_text("\n".join(lines))


# Mix with the spares used and left, the used spares with their gates, and
# the locations of the spares left
def write_eco_table(path, sources, spares, mix, used):
    taken = {name: spares[name] for name in used if name in spares}
    left = {name: component for name, component in spares.items() if name not in taken}
    used_mix = Counter(component["master"] for component in taken.values())
    lines = [f".. Generated by scripts/check_spares.py from {', '.join(sources)}; do not edit.", "",
             ".. begin spare_mix", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 40 20 20 20", "",
             "   * - Master", "     - Cells", "     - Used", "     - Left"]
    for master, count in sorted(mix.items()):
        lines += [f"   * - {master}", f"     - {count}", f"     - {used_mix[master]}",
                  f"     - {count - used_mix[master]}"]
    lines += ["   * - Total", f"     - {sum(mix.values())}", f"     - {len(taken)}", f"     - {len(left)}",
              "", ".. end spare_mix", "",
              ".. begin spare_used", "",
              ".. list-table::", "   :header-rows: 1", "   :widths: 26 28 18 10 10 8", "",
              "   * - Cell", "     - Master", "     - Gate", "     - x (um)", "     - y (um)", "     - Orientation"]
    for name, component in sorted(taken.items()):
        lines += [f"   * - {name}", f"     - {component['master']}", f"     - {used[name]['gate']}",
                  f"     - {component['x']:.3f}", f"     - {component['y']:.3f}", f"     - {component['orient']}"]
    lines += ["", ".. end spare_used", "",
              ".. begin spare_locations", "",
              ".. list-table::", "   :header-rows: 1", "   :widths: 34 30 12 12 12", "",
              "   * - Cell", "     - Master", "     - x (um)", "     - y (um)", "     - Orientation"]
    for name, component in sorted(left.items()):
        lines += [f"   * - {name}", f"     - {component['master']}", f"     - {component['x']:.3f}",
                  f"     - {component['y']:.3f}", f"     - {component['orient']}"]
    lines += ["", ".. end spare_locations", ""]
    Path(path).write_text("\n".join(lines))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--list", required=True, help="spare list written at placement")
    parser.add_argument("--tech", required=True, help="technology settings (tech.tcl)")
    parser.add_argument("--flow", default="flow", help="folder of common.tcl and spares.tcl")
    parser.add_argument("--table", required=True, help="RST location table to write")
    parser.add_argument("--used", help="spares that an ECO took: cell, master, gate, x, y (um)")
    arguments = parser.parse_args()

    failures = Failures()
    try:
        tech = tcl_settings(arguments.tech)
        common_path = Path(arguments.flow) / "common.tcl"
        spares_path = Path(arguments.flow) / "spares.tcl"
        settings = {
            "prefix": setting(tcl_settings(spares_path), "spare_prefix", spares_path)[0] + "_",
            "halo": float(setting(tcl_settings(common_path), "macro_halo", common_path)[0]),
            "macros": set(setting(tech, "macro_cells", arguments.tech)),
            "tap": setting(tech, "tap_cell", arguments.tech)[0],
        }
        lefs = setting(tech, "cell_lefs", arguments.tech) + setting(tech, "macro_lefs", arguments.tech)
        sizes, pins = read_lef(lefs)
        design = read_def(arguments.def_path)
        listed = read_list(arguments.list)
        used = read_used(arguments.used) if arguments.used else None
        spares, mix = check(design, listed, pins, sizes, settings, failures, used)
        sources = [arguments.def_path, arguments.list] + ([arguments.used] if used is not None else [])
        write_table(arguments.table, sources, spares, mix, used)
    except CheckError as error:
        print(f"check_spares: FAIL: {error}")
        sys.exit(1)

    print(f"check_spares: location table {arguments.table}")
    if failures.count:
        print(f"check_spares: FAIL: {failures.count} checks failed")
        sys.exit(1)
    print("check_spares: all checks passed")


if __name__ == "__main__":
    main()
