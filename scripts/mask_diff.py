#!/usr/bin/env python3
# ==============================================================================
# mask_diff.py : mask layer, DEF and abstract comparison of an ECO
# ==============================================================================

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time
import traceback
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path
from xml.etree import ElementTree

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

JOBS_MAX       = 4
LIST_LIMIT     = 20
METAL_OR_VIA   = re.compile(r"^[MV]\d+(\..+)?$")
PURPOSE_SUFFIX = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET",
                  "blockage": ".BLOCKAGE"}
ORIENTATIONS   = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_STATUS  = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLACEMENT      = {"PLACED", "FIXED", "COVER", "UNPLACED"}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def check(self, condition, text):
        self.say(("  pass  " if condition else "  fail  ") + text)
        if not condition:
            self.failures.append(text)
        return condition

    def names(self, title, names):
        names = sorted(names)
        if not names:
            return
        shown = names[:LIST_LIMIT]
        more = f" (and {len(names) - len(shown)} more)" if len(names) > len(shown) else ""
        self.say(f"        {title}: {' '.join(shown)}{more}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def require_file(path, what):
    if path is None or not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(path)

# ==============================================================================
# Layer names from the technology files
# ==============================================================================

def layer_names(technology):
    """GDS layer/datatype to name: the name in the DEF layer map, else one
    made from the layer properties file (cell layers such as FIN)."""
    tree = ElementTree.parse(technology)
    names = {}

    properties_name = tree.findtext("layer-properties_file")
    if properties_name:
        properties = require_file(technology.parent / properties_name.strip(),
                                  "layer properties file")
        for entry in ElementTree.parse(properties).iter("properties"):
            source = (entry.findtext("source") or "").strip()
            match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
            if not match or not words:
                continue
            suffix = ""
            if len(words) > 1 and words[-1].lower() in PURPOSE_SUFFIX:
                suffix = PURPOSE_SUFFIX[words.pop().lower()]
            names[(int(match.group(1)), int(match.group(2)))] = "_".join(words).upper() + suffix

    layer_map = tree.findtext("reader-options/lefdef/layer-map") or ""
    pairs = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map)
    if not pairs:
        raise CheckError(f"{technology} holds no DEF layer map")
    for name, layer, datatype in pairs:
        names[(int(layer), int(datatype))] = name.strip()
    return names


def technology_lef(technology):
    """Technology LEF named by the KLayout technology, relative to the flow."""
    tree = ElementTree.parse(technology)
    entry = (tree.findtext("reader-options/lefdef/lef-files") or "").strip()
    if not entry:
        return None
    flow_home = os.environ.get("FLOW_HOME")
    candidates = [Path(flow_home) / entry] if flow_home else []
    candidates += [parent / entry for parent in technology.parents]
    for candidate in candidates:
        if candidate.is_file():
            return candidate.resolve()
    return None

# ==============================================================================
# GDS comparison
# ==============================================================================

# Both layouts are read once and shared with the worker processes by fork.
LAYOUTS = None
STORE = None


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, expected one")
    return tops[0]


def layer_texts(database, layout, key):
    index = layout.find_layer(database.LayerInfo(*key))
    if index is None:
        return Counter()
    has_text = any(True for cell in layout.each_cell()
                   for _ in cell.shapes(index).each(database.Shapes.STexts))
    if not has_text:
        return Counter()
    texts = database.Texts(layout.top_cell().begin_shapes_rec(index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def compare_layer(task):
    """Flattened XOR of one layer of the top cell, hierarchical unless flat."""
    import klayout.db as database
    global STORE
    key, flat = task
    started = time.time()
    if not flat and STORE is None:
        STORE = database.DeepShapeStore()
        STORE.threads = 1

    regions = []
    texts = []
    for layout in LAYOUTS:
        index = layout.find_layer(database.LayerInfo(*key))
        if index is None:
            regions.append(database.Region())
        elif flat:
            regions.append(database.Region(layout.top_cell().begin_shapes_rec(index)))
        else:
            regions.append(database.Region(layout.top_cell().begin_shapes_rec(index), STORE))
        texts.append(layer_texts(database, layout, key))

    # Merged flat pieces, so that both modes count the same polygons
    difference = regions[0] ^ regions[1]
    difference.flatten()
    difference = difference.merged()
    polygons = difference.count()
    area = difference.area() * LAYOUTS[0].dbu ** 2
    text_difference = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return key, polygons, area, text_difference, time.time() - started


def compare_gds(arguments, names, allowed, report):
    global LAYOUTS
    try:
        import klayout.db as database
    except ImportError as error:
        raise CheckError(f"the KLayout Python module is missing ({error})")

    base_path = require_file(arguments.base_gds, "base GDS")
    eco_path = require_file(arguments.eco_gds, "ECO GDS")
    report.say(f"GDS  base {base_path}  sha256 {sha256(base_path)[:16]}")
    report.say(f"     eco  {eco_path}  sha256 {sha256(eco_path)[:16]}")

    started = time.time()
    layouts = []
    for path in (base_path, eco_path):
        layout = database.Layout()
        layout.read(str(path))
        layouts.append(layout)
    base, eco = layouts
    report.say(f"     read in {time.time() - started:.1f} s")

    base_top = top_cell(base, base_path)
    eco_top = top_cell(eco, eco_path)
    report.check(base_top.name == eco_top.name,
                 f"top cell {base_top.name} (ECO {eco_top.name})")
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base.dbu} and {eco.dbu} um")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    # Layers are spread over worker processes, each one thread
    LAYOUTS = layouts
    tasks = [(key, arguments.flat) for key in keys]
    jobs = max(1, min(arguments.jobs, JOBS_MAX, len(tasks)))
    started = time.time()
    if jobs == 1:
        results = [compare_layer(task) for task in tasks]
    else:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            results = list(pool.imap_unordered(compare_layer, tasks))
    results.sort()
    mode = "flat" if arguments.flat else "hierarchical"
    report.say(f"     {len(keys)} layers compared ({mode} XOR, {jobs} processes) "
               f"in {time.time() - started:.1f} s")

    rows = []
    changed = []
    for key, polygons, area, texts, _ in results:
        name = names.get(key, f"{key[0]}/{key[1]}")
        is_changed = polygons > 0 or texts > 0
        rows.append((name, f"{key[0]}/{key[1]}", area, polygons, texts, is_changed))
        if is_changed:
            changed.append(name)

    report.say()
    width = max(len(row[0]) for row in rows) + 2
    report.say(f"     {'layer':<{width}}{'GDS':<9}{'XOR um2':>14}{'polygons':>10}"
               f"{'texts':>7}  changed")
    for name, number, area, polygons, texts, is_changed in rows:
        report.say(f"     {name:<{width}}{number:<9}{area:>14.6f}{polygons:>10}{texts:>7}  "
                   f"{'yes' if is_changed else 'no'}")
    report.say()

    outside = [name for name in changed if name not in allowed]
    report.check(not outside, f"GDS layers changed outside the allowed list: {len(outside)}")
    report.names("outside the list", outside)
    return rows, changed

# ==============================================================================
# DEF reading
# ==============================================================================

def def_section(text, name, path):
    start = re.search(rf"(?m)^\s*{name}\s+\d+\s*;", text)
    if start is None:
        return None
    end = re.compile(rf"(?m)^\s*END\s+{name}\b").search(text, start.end())
    if end is None:
        raise CheckError(f"{path}: section {name} has no END")
    return text[start.end():end.start()]


def def_records(body, name, path):
    records = {}
    if body is None:
        return records
    for record in re.split(r"(?m)^\s*-\s+", body)[1:]:
        tokens = record.replace(";", " ; ").split()
        if not tokens or tokens[-1] != ";":
            raise CheckError(f"{path}: {name} record {' '.join(tokens[:3])} does not end in ';'")
        if tokens[0] in records:
            raise CheckError(f"{path}: {name} holds {tokens[0]} twice")
        records[tokens[0]] = tokens
    return records


def read_def(path):
    text = require_file(path, "DEF").read_text()
    design = {}
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        match = re.search(rf"(?m)^\s*{keyword}\b([^;]*);", text)
        design[keyword] = " ".join(match.group(1).split()) if match else None
    if design["DIEAREA"] is None:
        raise CheckError(f"{path} has no DIEAREA")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        body = def_section(text, name, path)
        if body is None and name in ("COMPONENTS", "NETS"):
            raise CheckError(f"{path} has no {name} section")
        sections[name] = def_records(body, name, path)
    return design, sections


def via_layers(definitions, technology_lef_path):
    """Layers of every via: DEF via definitions and the technology LEF."""
    layers = {}
    if technology_lef_path is not None:
        text = re.sub(r"#[^\n]*", "", technology_lef_path.read_text())
        for match in re.finditer(r"(?ms)^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text):
            layers[match.group(1)] = set(re.findall(r"\bLAYER\s+(\S+)\s*;", match.group(2)))
    for records in definitions:
        for name, tokens in records.items():
            found = set()
            for position, token in enumerate(tokens[:-1]):
                if token == "LAYERS":
                    found.update(tokens[position + 1:position + 4])
                elif token in ("RECT", "POLYGON") and tokens[position - 1] == "+":
                    found.add(tokens[position + 1])
            layers[name] = found
    return layers

# ------------------------------------------------------------------------------
# Net wiring as a multiset of elements
# ------------------------------------------------------------------------------

def closing(tokens, position, record):
    try:
        return tokens.index(")", position)
    except ValueError:
        raise CheckError(f"net {record}: unbalanced parentheses")


def parse_wiring(tokens, position, special, status, vias, elements, record):
    """One wiring statement group, from the layer after + ROUTED up to the
    next + keyword that is not part of the wiring, or the closing ';'."""
    layer = tokens[position]
    position += 1
    width = None
    if special:
        width = tokens[position]
        position += 1
    shape = style = taper = mask = None
    previous = None
    emitted = False

    def close_statement():
        if previous is not None and not emitted:
            elements.append(("point", status, layer, width, shape, style, taper, previous))

    while True:
        if position >= len(tokens):
            raise CheckError(f"net {record}: wiring does not end")
        token = tokens[position]
        if token == ";":
            close_statement()
            return position
        if token == "+":
            keyword = tokens[position + 1]
            if special and keyword in ("SHAPE", "STYLE"):
                if keyword == "SHAPE":
                    shape = tokens[position + 2]
                else:
                    style = tokens[position + 2]
                position += 3
                continue
            close_statement()
            return position
        if token == "NEW":
            close_statement()
            layer = tokens[position + 1]
            position += 2
            width = None
            if special:
                width = tokens[position]
                position += 1
            shape = style = taper = mask = None
            previous = None
            emitted = False
            continue
        if token == "TAPER":
            taper = "TAPER"
            position += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            value = tokens[position + 1]
            if token == "TAPERRULE":
                taper = value
            elif token == "STYLE":
                style = value
            else:
                mask = value
            position += 2
            continue
        if token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            if virtual:
                position += 1
            end = closing(tokens, position, record)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                raise CheckError(f"net {record}: point {' '.join(values)}")
            if previous is None and "*" in values[:2]:
                raise CheckError(f"net {record}: '*' without a previous point")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            point = (x, y, values[2] if len(values) == 3 else "")
            if previous is not None:
                kind = "virtual" if virtual else "wire"
                elements.append((kind, status, layer, width, shape, style, taper, mask,
                                 *sorted((previous, point))))
                emitted = True
            previous = point
            mask = None
            position = end + 1
            continue
        if token == "RECT":
            end = closing(tokens, position + 1, record)
            values = [int(value) for value in tokens[position + 2:end]]
            if len(values) != 4 or previous is None:
                raise CheckError(f"net {record}: RECT without a point or with {len(values)} values")
            x, y = previous[0], previous[1]
            elements.append(("rect", status, layer, width, shape, mask,
                             x + values[0], y + values[1], x + values[2], y + values[3]))
            emitted = True
            mask = None
            position = end + 1
            continue

        # A via at the current point, after which the path goes on its other metal
        if previous is None:
            raise CheckError(f"net {record}: via {token} without a point")
        orientation = None
        if position + 1 < len(tokens) and tokens[position + 1] in ORIENTATIONS:
            orientation = tokens[position + 1]
        elements.append(("via", status, token, orientation, shape, mask, previous[0], previous[1]))
        emitted = True
        metals = sorted(name for name in vias.get(token, ()) if name != layer and name.startswith("M"))
        layer = metals[-1] if len(metals) == 1 else f"{layer}>{token}"
        mask = None
        position += 2 if orientation else 1


def parse_net(tokens, special, vias):
    name = tokens[0]
    position = 1
    connections = []
    while position < len(tokens) and tokens[position] == "(":
        end = closing(tokens, position, name)
        connections.append(" ".join(tokens[position + 1:end]))
        position = end + 1
    attributes = []
    elements = []
    while position < len(tokens):
        token = tokens[position]
        if token == ";":
            break
        if token != "+" or position + 1 >= len(tokens):
            raise CheckError(f"net {name}: unexpected '{token}'")
        keyword = tokens[position + 1]
        if keyword in WIRING_STATUS:
            position = parse_wiring(tokens, position + 2, special, keyword, vias, elements, name)
        elif special and keyword in ("RECT", "POLYGON", "VIA"):
            end = position + 2
            while tokens[end] not in ("+", ";"):
                end += 1
            elements.append(("special", keyword, " ".join(tokens[position + 2:end])))
            position = end
        else:
            end = position + 2
            while end < len(tokens) and tokens[end] not in ("+", ";"):
                end += 1
            attributes.append(" ".join(tokens[position + 1:end]))
            position = end
    return Counter(connections), Counter(attributes), Counter(elements)


def element_layers(element, vias):
    kind = element[0]
    if kind == "via":
        name = element[2]
        if name not in vias:
            raise CheckError(f"via {name} is defined neither in the DEF nor in the technology LEF")
        return set(vias[name])
    if kind == "special":
        first = element[2].split()[0]
        return set(vias.get(first, {first})) if element[1] == "VIA" else {first}
    return {element[2].split(">")[0]}

# ==============================================================================
# DEF comparison
# ==============================================================================

def placement(tokens):
    """Master, placement status, point and orientation of a component."""
    status = point = orientation = None
    for position, token in enumerate(tokens[:-1]):
        if token == "+" and tokens[position + 1] in PLACEMENT:
            status = tokens[position + 1]
            if status != "UNPLACED":
                point = (int(tokens[position + 3]), int(tokens[position + 4]))
                orientation = tokens[position + 6]
    return tokens[1], status, point, orientation


def compare_def(arguments, allowed, technology_lef_path, report):
    base_path = require_file(arguments.base_def, "base DEF")
    eco_path = require_file(arguments.eco_def, "ECO DEF")
    report.say(f"DEF  base {base_path}  sha256 {sha256(base_path)[:16]}")
    report.say(f"     eco  {eco_path}  sha256 {sha256(eco_path)[:16]}")

    started = time.time()
    base_design, base = read_def(base_path)
    eco_design, eco = read_def(eco_path)
    report.say(f"     read in {time.time() - started:.1f} s")

    details = []

    # Design, units and die area
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        report.check(base_design[keyword] == eco_design[keyword],
                     f"{keyword.lower()} {base_design[keyword]}"
                     + ("" if base_design[keyword] == eco_design[keyword]
                        else f" (ECO {eco_design[keyword]})"))

    # Via definitions
    vias = via_layers([base["VIAS"], eco["VIAS"]], technology_lef_path)
    redefined = [name for name in base["VIAS"].keys() & eco["VIAS"].keys()
                 if base["VIAS"][name] != eco["VIAS"][name]]
    report.check(not redefined, f"via definitions redefined: {len(redefined)}")
    report.names("redefined", redefined)
    added_vias = eco["VIAS"].keys() - base["VIAS"].keys()
    removed_vias = base["VIAS"].keys() - eco["VIAS"].keys()
    report.say(f"  note  via definitions added {len(added_vias)}, removed {len(removed_vias)}")

    # Components
    base_cells = {name: placement(tokens) for name, tokens in base["COMPONENTS"].items()}
    eco_cells = {name: placement(tokens) for name, tokens in eco["COMPONENTS"].items()}
    added = sorted(eco_cells.keys() - base_cells.keys())
    removed = sorted(base_cells.keys() - eco_cells.keys())
    common = base_cells.keys() & eco_cells.keys()
    moved = sorted(name for name in common
                   if base_cells[name][2:] != eco_cells[name][2:])
    resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
    restatused = sorted(name for name in common if base_cells[name][1] != eco_cells[name][1])
    report.say(f"     instances: base {len(base_cells)}, ECO {len(eco_cells)}")
    for title, names in (("added", added), ("removed", removed), ("moved", moved),
                         ("resized", resized)):
        report.check(not names, f"instances {title}: {len(names)}")
        report.names(title, names)
        details += [f"instance {title:<8} {name}" for name in names]
    for name in moved:
        details.append(f"  {name}: {base_cells[name][2]} {base_cells[name][3]} -> "
                       f"{eco_cells[name][2]} {eco_cells[name][3]}")
    for name in resized:
        details.append(f"  {name}: {base_cells[name][0]} -> {eco_cells[name][0]}")
    report.say(f"  note  placement status changed: {len(restatused)}")
    report.names("status changed", restatused)

    # Pins
    added = sorted(eco["PINS"].keys() - base["PINS"].keys())
    removed = sorted(base["PINS"].keys() - eco["PINS"].keys())
    changed = sorted(name for name in base["PINS"].keys() & eco["PINS"].keys()
                     if base["PINS"][name] != eco["PINS"][name])
    report.check(not (added or removed or changed),
                 f"pins {len(base['PINS'])}: added {len(added)}, removed {len(removed)}, "
                 f"changed {len(changed)}")
    for title, names in (("pins added", added), ("pins removed", removed),
                         ("pins changed", changed)):
        report.names(title, names)
        details += [f"{title:<13} {name}" for name in names]

    # Special nets, the power grid
    special_changed = []
    for name in base["SPECIALNETS"].keys() | eco["SPECIALNETS"].keys():
        base_tokens = base["SPECIALNETS"].get(name)
        eco_tokens = eco["SPECIALNETS"].get(name)
        if base_tokens == eco_tokens:
            continue
        if base_tokens is None or eco_tokens is None:
            special_changed.append(name)
            continue
        if parse_net(base_tokens, True, vias) != parse_net(eco_tokens, True, vias):
            special_changed.append(name)
    report.check(not special_changed,
                 f"special nets {len(base['SPECIALNETS'])}: changed {len(special_changed)}")
    report.names("special nets changed", special_changed)
    details += [f"special net changed {name}" for name in sorted(special_changed)]

    # Signal nets
    started = time.time()
    rerouted = []
    connections_only = []
    attributes_only = []
    routing_layers = set()
    for name in sorted(base["NETS"].keys() | eco["NETS"].keys()):
        base_tokens = base["NETS"].get(name)
        eco_tokens = eco["NETS"].get(name)
        if base_tokens == eco_tokens:
            continue
        empty = (Counter(), Counter(), Counter())
        base_net = parse_net(base_tokens, False, vias) if base_tokens else empty
        eco_net = parse_net(eco_tokens, False, vias) if eco_tokens else empty
        status = "changed" if base_tokens and eco_tokens else ("added" if eco_tokens else "removed")
        connections = base_net[0] != eco_net[0]
        if base_net[2] != eco_net[2]:
            rerouted.append((name, status, connections))
            for element in (base_net[2] - eco_net[2]) + (eco_net[2] - base_net[2]):
                routing_layers |= element_layers(element, vias)
        elif connections:
            connections_only.append(name)
        elif base_net[1] != eco_net[1]:
            attributes_only.append(name)
    report.say(f"     nets: base {len(base['NETS'])}, ECO {len(eco['NETS'])}, "
               f"compared in {time.time() - started:.1f} s")
    report.say(f"  note  nets rerouted: {len(rerouted)} "
               f"(added {sum(1 for net in rerouted if net[1] == 'added')}, "
               f"removed {sum(1 for net in rerouted if net[1] == 'removed')})")
    report.names("rerouted", [net[0] for net in rerouted])
    report.say(f"  note  nets with other connections only: {len(connections_only)}, "
               f"other attributes only: {len(attributes_only)}")
    report.names("connections only", connections_only)
    report.names("attributes only", attributes_only)

    layers = sorted(routing_layers)
    report.say(f"  note  layers of the rerouted wiring: {' '.join(layers) or 'none'}")
    outside = [layer for layer in layers if layer not in allowed]
    report.check(not outside, f"DEF routing changed outside the allowed list: {len(outside)}")
    report.names("outside the list", outside)
    return rerouted, connections_only, attributes_only, layers, details

# ==============================================================================
# LEF abstract comparison
# ==============================================================================

def number(token):
    try:
        return str(Decimal(token).normalize())
    except InvalidOperation:
        return token


def lef_statement(tokens, position):
    end = tokens.index(";", position)
    return [number(token) for token in tokens[position:end]], end + 1


def lef_geometry(tokens, position, where):
    """Shapes of a PORT or OBS block up to its END."""
    shapes = []
    layer = None
    while True:
        if position >= len(tokens):
            raise CheckError(f"{where}: geometry without END")
        if tokens[position] == "END":
            return tuple(sorted(shapes)), position + 1
        statement, position = lef_statement(tokens, position)
        keyword = statement[0]
        if keyword == "LAYER":
            layer = " ".join(statement[1:])
        elif keyword == "RECT":
            values = statement[1:]
            prefix = values[:-4]
            x1, y1, x2, y2 = (Decimal(value) for value in values[-4:])
            corners = [str(min(x1, x2).normalize()), str(min(y1, y2).normalize()),
                       str(max(x1, x2).normalize()), str(max(y1, y2).normalize())]
            shapes.append(("RECT", layer, " ".join(prefix + corners)))
        else:
            shapes.append((keyword, layer, " ".join(statement[1:])))


def read_lef(path, macro_name):
    text = re.sub(r"#[^\n]*", "", require_file(path, "LEF").read_text())
    tokens = text.replace(";", " ; ").split()
    macros = [tokens[position + 1] for position, token in enumerate(tokens[:-1])
              if token == "MACRO"]
    if macro_name is None:
        if len(macros) != 1:
            raise CheckError(f"{path} holds {len(macros)} macros, name one with --top")
        macro_name = macros[0]
    if macro_name not in macros:
        raise CheckError(f"{path} holds no macro {macro_name}")

    position = tokens.index("MACRO")
    while tokens[position + 1] != macro_name:
        position = tokens.index("MACRO", position + 1)
    position += 2
    outline = {}
    pins = {}
    obstructions = ()
    while True:
        if position >= len(tokens):
            raise CheckError(f"{path}: macro {macro_name} has no END")
        token = tokens[position]
        if token == "END" and tokens[position + 1] == macro_name:
            break
        if token == "PIN":
            name = tokens[position + 1]
            position += 2
            attributes = []
            ports = []
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PORT":
                    shapes, position = lef_geometry(tokens, position + 1, f"pin {name}")
                    ports.append(shapes)
                else:
                    statement, position = lef_statement(tokens, position)
                    attributes.append(" ".join(statement))
            if name in pins:
                raise CheckError(f"{path}: pin {name} appears twice")
            pins[name] = (attributes, tuple(sorted(ports)))
            position += 2
        elif token == "OBS":
            obstructions, position = lef_geometry(tokens, position + 1, "OBS")
        else:
            statement, position = lef_statement(tokens, position)
            outline.setdefault(statement[0], []).append(" ".join(statement[1:]))
    return macro_name, outline, pins, obstructions


def pin_attribute(attributes, keyword):
    return [item for item in attributes if item.split()[0] == keyword]


def compare_lef(arguments, report):
    base_path = require_file(arguments.base_lef, "base LEF")
    eco_path = require_file(arguments.eco_lef, "ECO LEF")
    report.say(f"LEF  base {base_path}  sha256 {sha256(base_path)[:16]}")
    report.say(f"     eco  {eco_path}  sha256 {sha256(eco_path)[:16]}")
    base_name, base_outline, base_pins, base_obstructions = read_lef(base_path, arguments.top)
    eco_name, eco_outline, eco_pins, eco_obstructions = read_lef(eco_path, arguments.top)

    report.check(base_name == eco_name, f"macro {base_name} (ECO {eco_name})")
    for keyword in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY", "SITE"):
        base_value = base_outline.get(keyword)
        eco_value = eco_outline.get(keyword)
        if base_value is None and eco_value is None:
            continue
        shown = "; ".join(base_value or ["none"])
        report.check(base_value == eco_value,
                     f"{keyword.lower()} {shown}"
                     + ("" if base_value == eco_value else f" (ECO {'; '.join(eco_value or ['none'])})"))
    others = sorted((base_outline.keys() | eco_outline.keys())
                    - {"SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY", "SITE"})
    other_changed = [key for key in others if base_outline.get(key) != eco_outline.get(key)]
    report.say(f"  note  other macro statements changed: {' '.join(other_changed) or 'none'}")

    added = sorted(eco_pins.keys() - base_pins.keys())
    removed = sorted(base_pins.keys() - eco_pins.keys())
    common = base_pins.keys() & eco_pins.keys()
    kind = sorted(name for name in common
                  if any(pin_attribute(base_pins[name][0], keyword)
                         != pin_attribute(eco_pins[name][0], keyword)
                         for keyword in ("DIRECTION", "USE")))
    shapes = sorted(name for name in common if base_pins[name][1] != eco_pins[name][1])
    attributes = sorted(name for name in common if base_pins[name][0] != eco_pins[name][0]
                        and name not in kind)
    report.check(not added and not removed,
                 f"pins {len(base_pins)}: added {len(added)}, removed {len(removed)}")
    report.names("added", added)
    report.names("removed", removed)
    report.check(not kind, f"pins with another direction or use: {len(kind)}")
    report.names("direction or use", kind)
    report.check(not shapes, f"pins with other port shapes: {len(shapes)}")
    report.names("port shapes", shapes)
    report.say(f"  note  pins with other attributes (antenna and the like): {len(attributes)}")
    report.names("attributes", attributes)
    same = base_obstructions == eco_obstructions
    text = (f"obstructions {len(base_obstructions)} shapes"
            + ("" if same else f" (new {len(eco_obstructions)}, different)"))
    if arguments.obstructions == "compare":
        report.check(same, text)
    else:
        report.say(f"  note  {text}; not judged, since every layer may change")
    size = "; ".join(base_outline.get("SIZE", ["none"]))
    return f"abstract {base_name} size {size}, {len(base_pins)} pins"

# ==============================================================================
# Output files
# ==============================================================================

def write_outputs(directory, arguments, report, gds_rows, def_result):
    directory.mkdir(parents=True, exist_ok=True)
    header = f"generated by scripts/mask_diff.py on {time.strftime('%Y-%m-%d %H:%M:%S')}"

    if gds_rows is not None:
        rows = [(name, number, f"{area:.6f}", str(polygons), str(texts),
                 "yes" if changed else "no")
                for name, number, area, polygons, texts, changed in gds_rows]
        titles = ("Layer", "GDS", "XOR area (um2)", "Polygons", "Texts", "Changed")
        widths = [max(len(titles[column]), *(len(row[column]) for row in rows))
                  for column in range(len(titles))]
        rule = "  ".join("=" * width for width in widths)
        lines = [f".. {header}",
                 f".. base {arguments.base_gds}, ECO {arguments.eco_gds}",
                 "", rule, "  ".join(title.ljust(width) for title, width in zip(titles, widths)),
                 rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                  for row in rows]
        lines.append(rule)
        (directory / "mask_layers.rst").write_text("\n".join(lines) + "\n")
        changed = [f"{name:<14}{number}" for name, number, *_, is_changed in gds_rows if is_changed]
        (directory / "changed_layers.txt").write_text(
            f"# {header}\n# mask layers changed: {len(changed)}\n"
            + "".join(line + "\n" for line in changed))

    if def_result is not None:
        rerouted, connections_only, attributes_only, layers, details = def_result
        lines = [f"# {header}",
                 f"# base {arguments.base_def}, ECO {arguments.eco_def}",
                 f"# nets rerouted: {len(rerouted)}",
                 f"# layers of the rerouted wiring: {' '.join(layers) or 'none'}",
                 "# net  status  connections"]
        lines += [f"{name}  {status}  {'changed' if connections else 'same'}"
                  for name, status, connections in rerouted]
        (directory / "rerouted_nets.txt").write_text("\n".join(lines) + "\n")
        (directory / "def_changes.txt").write_text(
            f"# {header}\n# placement, pin and special net differences: {len(details)} lines\n"
            + "".join(line + "\n" for line in details)
            + "".join(f"connections only  {name}\n" for name in connections_only)
            + "".join(f"attributes only   {name}\n" for name in attributes_only))

    (directory / "mask_diff.txt").write_text(f"# {header}\n" + "\n".join(report.lines) + "\n")

# ==============================================================================
# Main
# ==============================================================================

def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Compare the mask layers, DEF and LEF abstract of an ECO with its base.")
    parser.add_argument("--base-gds", type=Path)
    parser.add_argument("--eco-gds", type=Path)
    parser.add_argument("--base-def", type=Path)
    parser.add_argument("--eco-def", type=Path)
    parser.add_argument("--base-lef", type=Path)
    parser.add_argument("--eco-lef", type=Path)
    parser.add_argument("--may-change", nargs="*", default=None, metavar="LAYER",
                        help="metal and via layers that may change (e.g. M1 M2 V1)")
    parser.add_argument("--technology", type=Path,
                        help="KLayout technology file with the layer map "
                             "(default: the ASAP7 one under $FLOW_HOME)")
    parser.add_argument("--tech-lef", type=Path,
                        help="technology LEF with the via definitions "
                             "(default: the one the technology file names)")
    parser.add_argument("--top", help="macro name in the LEF files")
    parser.add_argument("--obstructions", choices=("compare", "report"), default="compare",
                        help="judge the LEF obstructions (a metal-only change) or only report "
                             "them (a full-layer release, which keeps pins and outline)")
    parser.add_argument("--jobs", type=int, default=JOBS_MAX,
                        help=f"worker processes of the GDS comparison, at most {JOBS_MAX}")
    parser.add_argument("--flat", action="store_true",
                        help="flat XOR per layer instead of the hierarchical one (slow)")
    parser.add_argument("--out", type=Path, help="folder of the reports")
    return parser.parse_args()


def pairs(arguments):
    chosen = []
    for kind in ("gds", "def", "lef"):
        base = getattr(arguments, f"base_{kind}")
        eco = getattr(arguments, f"eco_{kind}")
        if (base is None) != (eco is None):
            raise CheckError(f"--base-{kind} and --eco-{kind} go together")
        if base is not None:
            chosen.append(kind)
    if not chosen:
        raise CheckError("nothing to compare: give a GDS, DEF or LEF pair")
    return chosen


def run(arguments, report):
    started = time.time()
    chosen = pairs(arguments)
    summary = []
    gds_rows = def_result = None

    if "gds" in chosen or "def" in chosen:
        if arguments.may_change is None:
            raise CheckError("--may-change is required for a GDS or DEF comparison")
        technology = arguments.technology
        if technology is None:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise CheckError("no --technology and no FLOW_HOME")
            technology = Path(flow_home) / "platforms/asap7/KLayout/asap7.lyt"
        technology = require_file(technology, "KLayout technology file")
        names = layer_names(technology)
        known = set(names.values())
        allowed = set(arguments.may_change)
        for name in sorted(allowed):
            if not METAL_OR_VIA.match(name):
                raise CheckError(f"--may-change names {name}, which is not a metal or via layer")
            if name not in known:
                raise CheckError(f"--may-change names {name}, which the layer map does not know")
        report.say(f"technology {technology}")
        report.say(f"may change {' '.join(sorted(allowed)) or 'nothing'}")

        if "gds" in chosen:
            gds_rows, changed = compare_gds(arguments, names, allowed, report)
            summary.append(f"changed mask layers {' '.join(changed) or 'none'} "
                           f"({len(changed)} of {len(gds_rows)})")
        if "def" in chosen:
            lef_path = arguments.tech_lef or technology_lef(technology)
            lef_path = require_file(lef_path, "technology LEF")
            report.say(f"via definitions from the DEF files and {lef_path}")
            def_result = compare_def(arguments, allowed, lef_path, report)
            summary.append(f"{len(def_result[0])} nets rerouted")

    if "lef" in chosen:
        summary.append(compare_lef(arguments, report))

    report.say(f"run time {time.time() - started:.1f} s")
    return summary, gds_rows, def_result


def main():
    arguments = parse_arguments()
    report = Report()
    gds_rows = def_result = None
    try:
        summary, gds_rows, def_result = run(arguments, report)
        verdict = ("FAIL  " + "; ".join(report.failures)) if report.failures \
            else ("PASS  " + "; ".join(summary))
    except CheckError as error:
        verdict = f"FAIL  mask diff did not complete: {error}"
    except Exception as error:
        traceback.print_exc()
        verdict = f"FAIL  mask diff crashed: {type(error).__name__}: {error}"

    if arguments.out is not None:
        report.lines.append(verdict)
        try:
            write_outputs(arguments.out, arguments, report, gds_rows, def_result)
        except OSError as error:
            verdict = f"FAIL  reports not written to {arguments.out}: {error}"
    print(verdict, flush=True)
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
