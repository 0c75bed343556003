#!/usr/bin/env python3
# ==============================================================================
# integration_tables.py : integration note tables from layout and sign-off
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
import tempfile
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

GENERATOR = "scripts/integration_tables.py"
NUMBER = r"-?\d+(?:\.\d+)?"
EDGE_ORDER = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")

# Pin shape offsets turned by the pin's orientation
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"integration-tables: FAIL: {message}", file=sys.stderr)
        sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input {path}")
    return path.read_text()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def unescape(name):
    return name.replace("\\", "")


def bus_base(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def bus_name(base, bits):
    if bits == [None]:
        return base
    return f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]"


def um(value):
    return f"{value:.3f}"


# ==============================================================================
# Routed DEF
# ==============================================================================

class Def:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = defaultdict(list)
        self.connections = {}
        self.net_of_terminal = {}
        self.net_lines = {}
        self.lines = None
        self.read()

    def fail(self, number, message):
        raise InputError(f"{self.path}:{number}: {message}")

    def read(self):
        if not Path(self.path).is_file():
            raise InputError(f"missing input {self.path}")
        with open(self.path) as stream:
            self.lines = stream.read().split("\n")
        handlers = {"COMPONENTS": self.read_components, "PINS": self.read_pins,
                    "BLOCKAGES": self.read_blockages, "SPECIALNETS": self.read_special,
                    "NETS": self.read_nets}
        passed_over = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"}
        simple = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID"}
        index = 0
        ended = False
        while index < len(self.lines):
            line = self.lines[index].strip()
            number = index + 1
            if not line or line.startswith("#"):
                index += 1
                continue
            keyword = line.split()[0]
            if keyword in handlers or keyword in passed_over:
                end = self.section_end(index, keyword)
                if keyword in handlers:
                    handlers[keyword](index + 1, end)
                index = end + 1
                continue
            if keyword == "UNITS":
                found = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if not found:
                    self.fail(number, f"unparsed line: {line}")
                self.scale = float(found.group(1))
            elif keyword == "DIEAREA":
                found = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if not found:
                    self.fail(number, f"unparsed line (only a rectangular die is read): {line}")
                self.die = [int(value) for value in found.groups()]
            elif keyword == "ROW":
                found = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
                if not found:
                    self.fail(number, f"unparsed line: {line}")
                self.rows.append([int(value) for value in found.groups()])
            elif keyword == "END" and line == "END DESIGN":
                ended = True
            elif keyword not in simple:
                self.fail(number, f"unparsed line: {line}")
            index += 1
        if self.scale is None or self.die is None:
            raise InputError(f"{self.path}: no UNITS or no DIEAREA")
        if not ended:
            raise InputError(f"{self.path}: no END DESIGN, the file is cut short")
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if not getattr(self, "seen_" + section, False):
                raise InputError(f"{self.path}: no {section} section")

    def section_end(self, start, keyword):
        for index in range(start + 1, len(self.lines)):
            if self.lines[index].strip() == f"END {keyword}":
                setattr(self, "seen_" + keyword, True)
                return index
        self.fail(start + 1, f"{keyword} has no END {keyword}")

    def microns(self, value):
        return value / self.scale

    # Statements of a section, each as (first line number, joined text)
    def statements(self, start, end):
        text = []
        first = None
        for index in range(start, end):
            line = self.lines[index].strip()
            if not line:
                continue
            if first is None:
                first = index + 1
                if not line.startswith("- "):
                    self.fail(first, f"unparsed line: {line}")
            text.append(line)
            if line.endswith(";"):
                yield first, " ".join(text)
                text = []
                first = None
        if text:
            self.fail(first, "statement without its closing ';'")

    def read_components(self, start, end):
        form = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))? ;")
        for number, text in self.statements(start, end):
            found = form.fullmatch(text)
            if not found:
                self.fail(number, f"unparsed component: {text}")
            name, master, status, x, y, orientation = found.groups()
            if status is None:
                self.fail(number, f"component {name} is not placed")
            self.components[unescape(name)] = (master, int(x), int(y), orientation)

    def read_pins(self, start, end):
        head = re.compile(r"- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (INPUT|OUTPUT|INOUT) \+ USE (\S+)")
        shape = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
        place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;")
        for number, text in self.statements(start, end):
            found = head.match(text)
            if not found:
                self.fail(number, f"unparsed pin: {text}")
            rest = text[found.end():].strip()
            if not rest.startswith("+ PORT "):
                self.fail(number, f"pin {found.group(1)} has no single PORT")
            rest = rest[len("+ PORT "):]
            shapes = []
            while True:
                part = shape.match(rest)
                if not part:
                    break
                shapes.append((part.group(1), *[int(value) for value in part.groups()[1:]]))
                rest = rest[part.end():].strip()
            location = place.fullmatch(rest)
            if not shapes or not location:
                self.fail(number, f"unparsed pin shapes or placement: {text}")
            x, y = int(location.group(2)), int(location.group(3))
            turn = ORIENTATIONS[location.group(4)]
            placed = []
            for layer, x0, y0, x1, y1 in shapes:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = sorted(x + corner[0] for corner in corners)
                ys = sorted(y + corner[1] for corner in corners)
                placed.append((layer, xs[0], ys[0], xs[1], ys[1]))
            name = unescape(found.group(1))
            self.pins[name] = {"net": unescape(found.group(2)), "special": bool(found.group(3)),
                               "direction": found.group(4), "use": found.group(5),
                               "shapes": placed, "line": number}

    def read_blockages(self, start, end):
        routing = re.compile(r"- LAYER (\S+)(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
        placement = re.compile(r"- PLACEMENT( \+ SOFT| \+ PARTIAL \S+)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
        for number, text in self.statements(start, end):
            found = routing.fullmatch(text)
            if found:
                self.blockages.append(("routing", found.group(1), *[int(v) for v in found.groups()[1:]]))
                continue
            found = placement.fullmatch(text)
            if found:
                kind = (found.group(1) or " + HARD").strip("+ ").lower()
                self.blockages.append((f"placement, {kind}", "", *[int(v) for v in found.groups()[1:]]))
                continue
            self.fail(number, f"unparsed blockage: {text}")

    def read_special(self, start, end):
        head = re.compile(r"- (\S+)((?: \( \S+ \S+ \))*) \+ USE (POWER|GROUND)")
        wire = re.compile(r"(?:\+ ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN|DRCFILL|RING|COREWIRE) "
                          r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
        via = re.compile(r"(?:\+ ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN|DRCFILL|RING|COREWIRE) "
                         r"\( (-?\d+) (-?\d+) \) [A-Za-z]\w*")
        for number, text in self.statements(start, end):
            found = head.match(text)
            if not found:
                self.fail(number, f"unparsed special net: {text[:120]}")
            net = unescape(found.group(1))
            body = text[found.end():].rstrip(" ;").strip()
            parts = re.split(r" (?=NEW |\+ ROUTED )", body) if body else []
            for part in parts:
                part = part.strip()
                shape = wire.fullmatch(part)
                if shape:
                    layer, width, kind = shape.group(1), int(shape.group(2)), shape.group(3)
                    x0, y0 = int(shape.group(4)), int(shape.group(5))
                    x1 = x0 if shape.group(6) == "*" else int(shape.group(6))
                    y1 = y0 if shape.group(7) == "*" else int(shape.group(7))
                    self.special[net].append((layer, width, kind, x0, y0, x1, y1))
                elif not via.fullmatch(part):
                    self.fail(number, f"unparsed special wire of {net}: {part}")

    # Connections of every net; routes are read later, for the clock trunk only
    def read_nets(self, start, end):
        index = start
        while index < end:
            line = self.lines[index].strip()
            if not line:
                index += 1
                continue
            if not line.startswith("- "):
                self.fail(index + 1, f"unparsed line: {line}")
            first = index
            header = [line]
            while not header[-1].endswith(";") and index + 1 < end:
                following = self.lines[index + 1].strip()
                if following.startswith("(") and "+" not in header[-1]:
                    header.append(following)
                    index += 1
                else:
                    break
            last = index
            while not self.lines[last].strip().endswith(";"):
                last += 1
                if last >= end:
                    self.fail(first + 1, "net without its closing ';'")
            text = " ".join(header)
            found = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)", text)
            if not found:
                self.fail(first + 1, f"unparsed net: {text[:120]}")
            net = unescape(found.group(1))
            terminals = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", found.group(2))]
            self.connections[net] = terminals
            self.net_lines[net] = (first, last)
            for terminal in terminals:
                self.net_of_terminal[terminal] = net
            index = last + 1

    # Routed length of one net by layer, in um
    def route_lengths(self, net):
        first, last = self.net_lines[net]
        text = " ".join(self.lines[index].strip() for index in range(first, last + 1))
        body = text.split(" + ROUTED ", 1)
        if len(body) != 2:
            self.fail(first + 1, f"net {net} is not routed")
        lengths = Counter()
        for part in body[1].rstrip(" ;").split(" NEW "):
            tokens = part.split()
            if not tokens or not re.fullmatch(r"M\d+", tokens[0]):
                self.fail(first + 1, f"unparsed route of {net}: {part}")
            index = 1
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
            points = []
            while index < len(tokens):
                token = tokens[index]
                if token == "(" and ")" in tokens[index:]:
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3) or not points and "*" in values[:2]:
                        self.fail(first + 1, f"unparsed point in the route of {net}: {part}")
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                elif token == "RECT" and tokens[index + 1:index + 2] == ["("] and len(tokens) >= index + 7:
                    index += 7
                elif token == "MASK":
                    index += 2
                elif re.fullmatch(r"[A-Za-z]\w*", token):
                    index += 1
                else:
                    self.fail(first + 1, f"unparsed route of {net}: {part}")
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[tokens[0]] += self.microns(abs(x1 - x0) + abs(y1 - y0))
        return lengths

    # Pins: name, direction, layer, box in um, nearest edge and position along it
    def signal_pins(self):
        x0, y0, x1, y1 = [self.microns(value) for value in self.die]
        pins = []
        for name, pin in self.pins.items():
            if pin["special"] or pin["use"] in SUPPLY_USES:
                continue
            if len(pin["shapes"]) != 1:
                raise InputError(f"{self.path}:{pin['line']}: signal pin {name} has {len(pin['shapes'])} shapes")
            layer, *box = pin["shapes"][0]
            left, bottom, right, top = [self.microns(value) for value in box]
            cx, cy = (left + right) / 2, (bottom + top) / 2
            gaps = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
            edge = min(gaps, key=gaps.get)
            along = cy if edge in ("west", "east") else cx
            pins.append({"name": name, "direction": pin["direction"].lower(), "layer": layer,
                         "edge": edge, "along": along, "size": (right - left, top - bottom),
                         "centre": (cx, cy), "gap": gaps[edge]})
        if not pins:
            raise InputError(f"{self.path}: no signal pins")
        return pins

    def core(self):
        if not self.rows:
            raise InputError(f"{self.path}: no rows")
        ys = sorted({row[1] for row in self.rows})
        height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else None
        if not height:
            raise InputError(f"{self.path}: the row height cannot be told from one row")
        left = min(row[0] for row in self.rows)
        right = max(row[0] + row[2] * row[4] for row in self.rows)
        return [self.microns(v) for v in (left, ys[0], right, ys[-1] + height)]


# ==============================================================================
# Functional constraints
# ==============================================================================

BUDGET_COMMANDS = re.compile(r"\b(set_input_delay|set_output_delay|set_load|set_driving_cell|create_clock|"
                             r"create_generated_clock|set_max_delay|set_min_delay|set_false_path|"
                             r"set_multicycle_path|set_case_analysis|set_clock_latency|set_input_transition|"
                             r"set_clock_uncertainty|set_timing_derate)\b")


def tcl_commands(text, path):
    pending = ""
    first = 0
    for number, raw in enumerate(text.split("\n"), 1):
        if not pending:
            stripped = raw.strip()
            if not stripped or stripped.startswith("#"):
                continue
            first = number
        if raw.rstrip().endswith("\\"):
            pending += raw.rstrip()[:-1] + " "
            continue
        pending += raw + "\n"
        depth = 0
        escaped = False
        for char in pending:
            if escaped:
                escaped = False
            elif char == "\\":
                escaped = True
            elif char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
        if depth == 0:
            yield first, pending.strip()
            pending = ""
    if pending:
        raise InputError(f"{path}:{first}: command without its closing brace or bracket")


def tcl_words(command, where):
    words = []
    index = 0
    while index < len(command):
        if command[index].isspace():
            index += 1
            continue
        prefix = ""
        if command.startswith("{*}", index):
            prefix = "{*}"
            index += 3
        opening = command[index]
        if opening in "{[":
            closing = "}" if opening == "{" else "]"
            depth = 0
            for end in range(index, len(command)):
                if command[end] == opening:
                    depth += 1
                elif command[end] == closing:
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise InputError(f"{where}: unbalanced {opening}")
            word = command[index + 1:end] if opening == "{" else command[index:end + 1]
            words.append((prefix, opening, word))
            index = end + 1
        elif opening == '"':
            end = command.index('"', index + 1)
            words.append((prefix, '"', command[index + 1:end]))
            index = end + 1
        else:
            end = index
            depth = 0
            while end < len(command) and (depth or not command[end].isspace()):
                depth += {"[": 1, "]": -1}.get(command[end], 0)
                end += 1
            words.append((prefix, "", command[index:end]))
            index = end
        if words[-1][1] and index < len(command) and not command[index].isspace():
            raise InputError(f"{where}: unparsed word after {words[-1][2][:40]}")
    return words


class Constraints:
    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.inputs = {name for name, direction in ports.items() if direction in ("input", "inout")}
        self.outputs = {name for name, direction in ports.items() if direction in ("output", "inout")}
        self.time_unit = None
        self.clocks = {}
        self.variables = {}
        self.numbers = {}
        self.names = {}
        self.budgets = defaultdict(dict)
        self.uncertainty = {}
        self.derates = []
        self.propagated = False
        self.read(read_text(path))
        for clock in self.clocks.values():
            if clock["port"] and clock["port"] not in ports:
                raise InputError(f"{path}: clock {clock['name']} is defined on {clock['port']}, which the DEF lacks")

    def fail(self, number, message):
        raise InputError(f"{self.path}:{number}: {message}")

    def read(self, text):
        for number, command in tcl_commands(text, self.path):
            where = f"{self.path}:{number}"
            words = tcl_words(command, where)
            name = words[0][2]
            handler = getattr(self, "command_" + name, None)
            if handler is None:
                self.fail(number, f"unparsed command: {command.splitlines()[0]}")
            handler(number, words[1:])
        if self.time_unit is None:
            raise InputError(f"{self.path}: no set_units -time")
        if not self.clocks:
            raise InputError(f"{self.path}: no clock")

    def time(self, value, number):
        if isinstance(value, str) and value.startswith("$"):
            value = self.numbers.get(value[1:].lstrip(":"), value)
        try:
            return float(value) * self.time_unit
        except (TypeError, ValueError):
            self.fail(number, f"not a time: {value}")

    @staticmethod
    def options(words, flags, valued):
        found = {}
        rest = []
        index = 0
        while index < len(words):
            prefix, kind, text = words[index]
            if not kind and text in flags:
                found[text] = True
            elif not kind and text in valued:
                if index + 1 == len(words):
                    raise InputError(f"option {text} without its value")
                found[text] = words[index + 1]
                index += 1
            else:
                rest.append(words[index])
            index += 1
        return found, rest

    # Ports named by a word: $variable, [get_ports ...], [all_inputs], [all_outputs]
    def port_set(self, word, number):
        prefix, kind, text = word
        if prefix:
            self.fail(number, f"unexpected {{*}} before {text}")
        if not kind and text.startswith("$"):
            value = self.variables.get(text[1:])
            if not isinstance(value, set):
                self.fail(number, f"{text} holds no ports")
            return value
        if kind != "[":
            self.fail(number, f"unparsed object list: {text}")
        inner = tcl_words(text[1:-1], f"{self.path}:{number}")
        command = inner[0][2]
        if command == "all_inputs":
            flags, rest = self.options(inner[1:], {"-no_clocks"}, set())
            if rest:
                self.fail(number, f"unparsed object list: {text}")
            clocks = {clock["port"] for clock in self.clocks.values()}
            return set(self.inputs - clocks) if "-no_clocks" in flags else set(self.inputs)
        if command == "all_outputs" and len(inner) == 1:
            return set(self.outputs)
        if command == "get_ports" and len(inner) == 2:
            found = set()
            for pattern in inner[1][2].split():
                matched = self.match_ports(pattern)
                if not matched:
                    self.fail(number, f"get_ports {pattern} matches no port of the DEF")
                found |= matched
            return found
        self.fail(number, f"unparsed object list: {text}")

    def match_ports(self, pattern):
        expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
        found = {name for name in self.ports if re.fullmatch(expression, name)}
        if not found and "[" not in pattern:
            found = {name for name in self.ports if re.fullmatch(expression + r"\[\d+\]", name)}
        return found

    def clock_reference(self, words, number):
        for index, (prefix, kind, text) in enumerate(words):
            if prefix == "{*}" and text.startswith("$"):
                value = self.variables.get(text[1:])
                if not (isinstance(value, tuple) and value[0] == "mean"):
                    self.fail(number, f"{text} holds no clock reference")
                return value, words[:index] + words[index + 1:]
            if not kind and text == "-clock":
                clock = words[index + 1][2]
                return ("edge", clock), words[:index] + words[index + 2:]
        self.fail(number, "no clock for the delay")

    def budget(self, ports, key, value):
        for port in ports:
            self.budgets[port][key] = value

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------

    def command_set_units(self, number, words):
        found, rest = self.options(words, set(), {"-time", "-capacitance", "-resistance", "-voltage",
                                                  "-current", "-power"})
        if rest or "-time" not in found:
            self.fail(number, "set_units without -time")
        scale = {"ps": 1.0, "ns": 1000.0}.get(found["-time"][2])
        if scale is None:
            self.fail(number, f"time unit {found['-time'][2]} is not read")
        if "-capacitance" in found and found["-capacitance"][2] != "fF":
            self.fail(number, "capacitance unit other than fF is not read")
        self.time_unit = scale

    def command_create_clock(self, number, words):
        found, rest = self.options(words, {"-add"}, {"-name", "-period", "-waveform"})
        if "-name" not in found or "-period" not in found or len(rest) != 1:
            self.fail(number, "unparsed create_clock")
        ports = self.port_set(rest[0], number)
        if len(ports) != 1:
            self.fail(number, "a clock on other than one port")
        name = found["-name"][2]
        period = self.time(found["-period"][2], number)
        high = period / 2
        if "-waveform" in found:
            edges = found["-waveform"][2].split()
            if len(edges) != 2:
                self.fail(number, "waveform other than one rise and one fall is not read")
            high = self.time(edges[1], number) - self.time(edges[0], number)
        self.clocks[name] = {"name": name, "port": next(iter(ports)), "period": period, "high": high,
                             "source": f"port ``{next(iter(ports))}``", "master": None}

    def command_create_generated_clock(self, number, words):
        found, rest = self.options(words, {"-add"}, {"-name", "-source", "-master_clock", "-edges", "-divide_by"})
        if "-name" not in found or "-master_clock" not in found or len(rest) != 1:
            self.fail(number, "unparsed create_generated_clock")
        master = self.clocks.get(found["-master_clock"][2])
        if master is None:
            self.fail(number, f"master clock {found['-master_clock'][2]} is not defined before")
        if "-edges" in found:
            edges = [int(edge) for edge in found["-edges"][2].split()]
            if len(edges) != 3:
                self.fail(number, "edges other than three are not read")
            period = (edges[2] - edges[0]) * master["period"] / 2
            high = (edges[1] - edges[0]) * master["period"] / 2
            derived = f"edges {', '.join(map(str, edges))} of ``{master['name']}``"
        elif "-divide_by" in found:
            factor = int(found["-divide_by"][2])
            period, high = factor * master["period"], factor * master["period"] / 2
            derived = f"``{master['name']}`` divided by {factor}"
        else:
            self.fail(number, "generated clock without -edges or -divide_by")
        target = rest[0][2]
        inside = not target.startswith("[get_ports")
        port = None if inside else next(iter(self.port_set(rest[0], number)))
        name = found["-name"][2]
        self.clocks[name] = {"name": name, "port": port, "period": period, "high": high,
                             "source": f"inside the block, {derived}" if inside else f"port ``{port}``, {derived}",
                             "master": master["name"]}

    def command_set(self, number, words):
        if len(words) != 2:
            self.fail(number, "unparsed set")
        name = words[0][2].lstrip(":")
        prefix, kind, text = words[1]
        # A period, plain or from another variable, as a speed grade sets it
        if not kind and re.fullmatch(r"[-+]?\d+(\.\d*)?", text):
            self.numbers[name] = text
            return
        if not kind and text.startswith("$") and text[1:].lstrip(":") in self.numbers:
            self.numbers[name] = self.numbers[text[1:].lstrip(":")]
            return
        # A name, such as the ring macro's that a derivative's file sets
        if not kind and re.fullmatch(r"[A-Za-z_]\w*", text):
            self.names[name] = text
            return
        if not kind and text.startswith("$") and text[1:].lstrip(":") in self.names:
            self.names[name] = self.names[text[1:].lstrip(":")]
            return
        if kind == "{" and not text.strip():
            self.variables[name] = "objects"
            return
        if kind != "[":
            self.fail(number, f"unparsed value of {name}")
        inner = tcl_words(text[1:-1], f"{self.path}:{number}")
        command = inner[0][2]
        if command == "get_ports":
            self.variables[name] = self.port_set(words[1], number)
        elif command == "at_mean_arrival" and len(inner) == 2:
            clock = inner[1][2]
            if clock not in self.clocks:
                self.fail(number, f"at_mean_arrival of an undefined clock {clock}")
            self.variables[name] = ("mean", clock)
        elif command == "get_lib_cells" and len(inner) == 2:
            self.variables[name] = ("cells", self.cell_patterns(inner[1], number))
        else:
            self.fail(number, f"unparsed value of {name}: {text[:60]}")

    # Library cell patterns: one word, or a [list ...] of words that may name
    # a variable set to a name
    def cell_patterns(self, word, number):
        prefix, kind, text = word
        if kind == "[":
            inner = tcl_words(text[1:-1], f"{self.path}:{number}")
            if inner[0][2] != "list" or any(part[1] for part in inner[1:]):
                self.fail(number, f"unparsed cell list: {text[:60]}")
            patterns = [part[2] for part in inner[1:]]
        elif kind:
            patterns = text.split()
        else:
            patterns = [text]
        resolved = []
        for pattern in patterns:
            def substitute(found):
                variable = found.group(1).lstrip(":")
                if variable not in self.names:
                    self.fail(number, f"cell pattern {pattern} names an unset variable {variable}")
                return self.names[variable]
            resolved.append(re.sub(r"\$((?:::)?\w+)", substitute, pattern))
        return resolved

    # Loops and conditions may only find objects or switch on propagated clocks
    def control(self, number, words):
        body = " ".join(word[2] for word in words)
        found = BUDGET_COMMANDS.search(body)
        if found:
            self.fail(number, f"{found.group(1)} inside a loop or condition is not read")
        if "set_propagated_clock" in body:
            self.propagated = True

    command_foreach = control

    # The one condition read is whether a speed grade or a derivative has
    # set a variable, its period or its ring macro; the branch taken is read
    # as commands.
    def command_if(self, number, words):
        condition = words[0][2] if words else ""
        found = re.fullmatch(r"\[info exists (?:::)?(\w+)\]", condition.strip())
        if not found:
            self.control(number, words)
            return
        exists = found.group(1) in self.numbers or found.group(1) in self.names
        if len(words) == 4 and words[2][2] == "else":
            branch = words[1] if exists else words[3]
        elif len(words) == 2:
            branch = words[1] if exists else None
        else:
            self.fail(number, "unparsed if")
        if branch is not None:
            self.read_commands(branch[2], number)

    def read_commands(self, text, number):
        for inner, command in tcl_commands(text, f"{self.path}:{number}"):
            words = tcl_words(command, f"{self.path}:{number}")
            handler = getattr(self, "command_" + words[0][2], None)
            if handler is None:
                self.fail(number, f"unparsed command: {command.splitlines()[0]}")
            handler(number, words[1:])

    def command_unset(self, number, words):
        for word in words:
            if word[2] != "-nocomplain":
                self.numbers.pop(word[2].lstrip(":"), None)
                self.names.pop(word[2].lstrip(":"), None)

    # A speed grade's file reads the common constraints beside it
    def command_source(self, number, words):
        if len(words) != 1:
            self.fail(number, "unparsed source")
        text = words[0][2]
        found = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", text)
        if not found:
            return
        path = Path(self.path).parent / found.group(1)
        if not path.is_file():
            self.fail(number, f"sourced file {path} is missing")
        outer = self.path
        self.path = path
        try:
            for inner, command in tcl_commands(path.read_text(), path):
                words = tcl_words(command, f"{path}:{inner}")
                handler = getattr(self, "command_" + words[0][2], None)
                if handler is None:
                    self.fail(inner, f"unparsed command: {command.splitlines()[0]}")
                handler(inner, words[1:])
        finally:
            self.path = outer

    def command_set_clock_uncertainty(self, number, words):
        found, rest = self.options(words, {"-setup", "-hold"}, set())
        if len(rest) != 2 or rest[1][2] != "[all_clocks]" or len(found) != 1:
            self.fail(number, "set_clock_uncertainty other than -setup or -hold on all clocks is not read")
        check = "setup" if "-setup" in found else "hold"
        self.uncertainty[check] = self.time(rest[0][2], number)

    def command_set_timing_derate(self, number, words):
        found, rest = self.options(words, {"-early", "-late", "-cell_delay", "-net_delay"}, set())
        if len(rest) not in (1, 2) or ("-early" in found) == ("-late" in found):
            self.fail(number, "unparsed set_timing_derate")
        kind = "cells" if "-cell_delay" in found else "nets" if "-net_delay" in found else "all"
        scope = "all"
        if len(rest) == 2:
            value = self.variables.get(rest[1][2].lstrip("$"))
            if not (isinstance(value, tuple) and value[0] == "cells"):
                self.fail(number, "derate on objects other than library cells is not read")
            scope = " ".join(cell.split("/")[-1] for cell in value[1])
        self.derates.append((scope, kind, "early" if "-early" in found else "late", float(rest[0][2])))

    def command_set_case_analysis(self, number, words):
        if len(words) != 2:
            self.fail(number, "unparsed set_case_analysis")
        self.budget(self.port_set(words[1], number), "case", words[0][2])

    def command_set_driving_cell(self, number, words):
        found, rest = self.options(words, set(), {"-lib_cell", "-pin"})
        if "-lib_cell" not in found or len(rest) != 1:
            self.fail(number, "unparsed set_driving_cell")
        self.budget(self.port_set(rest[0], number), "driver", found["-lib_cell"][2])

    def command_set_load(self, number, words):
        if len(words) != 2:
            self.fail(number, "set_load with options is not read")
        self.budget(self.port_set(words[1], number), "load", float(words[0][2]))

    def port_delay(self, number, words, direction):
        reference, words = self.clock_reference(words, number)
        found, rest = self.options(words, {"-max", "-min"}, set())
        if len(found) != 1 or len(rest) != 2:
            self.fail(number, f"set_{direction}_delay other than one of -max or -min is not read")
        ports = self.port_set(rest[1], number)
        wrong = ports - (self.inputs if direction == "input" else self.outputs)
        if wrong:
            self.fail(number, f"set_{direction}_delay on {sorted(wrong)[0]}, which is no {direction}")
        bound = "max" if "-max" in found else "min"
        for port in ports:
            if self.budgets[port].get("clock", reference) != reference:
                self.fail(number, f"{port} is timed against a second clock, which the tables cannot show")
        self.budget(ports, f"{direction}_{bound}", self.time(rest[0][2], number))
        self.budget(ports, "clock", reference)

    def command_set_input_delay(self, number, words):
        self.port_delay(number, words, "input")

    def command_set_output_delay(self, number, words):
        self.port_delay(number, words, "output")

    def command_set_max_delay(self, number, words):
        found, rest = self.options(words, {"-ignore_clock_latency"}, {"-from", "-to"})
        if "-from" not in found or len(rest) != 1:
            self.fail(number, "set_max_delay other than -from ports is not read")
        ends = ""
        if "-to" in found:
            ends = " to the registers" if "all_registers" in found["-to"][2] else f" to {found['-to'][2]}"
        if "-ignore_clock_latency" in found:
            ends += ", clock latency ignored"
        self.budget(self.port_set(found["-from"], number), "max_delay", (self.time(rest[0][2], number), ends))

    def command_set_false_path(self, number, words):
        found, rest = self.options(words, {"-hold", "-setup"}, {"-from"})
        if "-from" not in found or rest or len(found) != 2:
            self.fail(number, "set_false_path other than -setup or -hold from ports is not read")
        check = "hold" if "-hold" in found else "setup"
        self.budget(self.port_set(found["-from"], number), f"no_{check}", True)


# ==============================================================================
# Clock reports
# ==============================================================================

def read_clock_report(path):
    text = read_text(path)
    lines = text.split("\n")
    title = re.fullmatch(r"Clock arrivals at the (\w+) corner, rising edge, in ps", lines[0].strip())
    if not title:
        raise InputError(f"{path}:1: unparsed title: {lines[0]}")
    header = "clock sinks macros earliest mean latest skew with OCV slew target verdict"
    row = re.compile(rf"(\S+)\s+(\d+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+"
                     rf"({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(pass|fail|-)")
    clocks = {}
    seen_header = False
    seen_own_target = False
    for number, line in enumerate(lines[1:], 2):
        line = line.strip()
        if not line:
            continue
        if " ".join(line.split()) == header:
            seen_header = True
            continue
        found = row.fullmatch(line)
        if found:
            if not seen_header:
                raise InputError(f"{path}:{number}: clock row before the header")
            values = found.groups()
            clocks[values[0]] = {"sinks": int(values[1]), "macros": int(values[2]),
                                 "earliest": float(values[3]), "mean": float(values[4]),
                                 "latest": float(values[5]), "skew": float(values[6]),
                                 "skew_ocv": float(values[7]), "slew": float(values[8]),
                                 "target": float(values[9]), "verdict": values[10]}
            continue
        # The plan's own skew target, which the report states but does not judge
        if re.fullmatch(rf"Own target, skew with OCV of at most {NUMBER} ps \(not judged\)", line):
            seen_own_target = True
            continue
        if seen_own_target and re.fullmatch(rf"\S+\s+{NUMBER} ps, (met|missed by {NUMBER} ps)", line):
            continue
        if re.fullmatch(r"\S+ (earliest|latest) sinks", line):
            continue
        if re.fullmatch(rf"{NUMBER}\s+(macro|register)\s+\S+", line):
            continue
        if line.startswith("Skew is latest less earliest arrival"):
            continue
        raise InputError(f"{path}:{number}: unparsed line: {line}")
    if not clocks:
        raise InputError(f"{path}: no clock rows")
    return title.group(1), clocks


# ==============================================================================
# Sign-off reports
# ==============================================================================

class SignoffReport:
    def __init__(self, path):
        self.path = path
        try:
            self.data = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not JSON ({error})")
        for key in ("figures", "checks", "inputs"):
            if not isinstance(self.data.get(key), dict):
                raise InputError(f"{path}: no {key}")

    def figure(self, name):
        value = self.data["figures"].get(name)
        if not isinstance(value, (int, float)):
            raise InputError(f"{self.path}: no figure {name}")
        return float(value)

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict) or "items" not in check:
            raise InputError(f"{self.path}: no check {name}")
        if check.get("status") not in ("pass", "fail"):
            raise InputError(f"{self.path}: check {name} did not run ({check.get('status')})")
        return check

    def item(self, check, pattern, text_pattern):
        for item in self.check(check)["items"]:
            if re.fullmatch(pattern, item.get("name", "")):
                found = re.fullmatch(text_pattern, item.get("text", ""))
                if not found:
                    raise InputError(f"{self.path}: unparsed {check} item {item['name']}: {item.get('text')}")
                return item["name"], found, item.get("status")
        raise InputError(f"{self.path}: no {check} item {pattern}")

    # Hash that the run recorded for the file at path
    def macro_masters(self):
        names = {item["name"].split("/", 1)[1] for item in self.check("macros")["items"]
                 if item.get("name", "").startswith("lef/")}
        if not names:
            raise InputError(f"{self.path}: the macros check lists no macro")
        return names

    def input_hash(self, path):
        target = Path(path).resolve()
        for name, value in self.data["inputs"].items():
            if Path(name).resolve() == target:
                return value
        raise InputError(f"{self.path}: the run lists no input {path}")

    # Drop on each rail and the supplies that the run assumed
    def drops(self, nets):
        text = rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)"
        rails = {}
        for net in nets:
            _, found, status = self.item("ir", f"drop/{re.escape(net)}", text)
            rails[net] = {"pct": float(found.group(1)), "limit": float(found.group(2)),
                          "mv": float(found.group(3)), "x": float(found.group(5)),
                          "y": float(found.group(6)), "status": status}
        feeds = {}
        for note in self.check("ir").get("notes", []):
            for net, count, layer in re.findall(r"(\w+) over its (\d+) pin shapes on (M\d+)", note):
                feeds[net] = ("pins", int(count), layer)
            for net, count in re.findall(r"(\w+) at the (\d+) points of power\.sources", note):
                feeds[net] = ("points", int(count), None)
        for net in nets:
            if net not in feeds:
                raise InputError(f"{self.path}: the ir check does not say how {net} was fed")
        return rails, feeds


# ==============================================================================
# Other inputs
# ==============================================================================

def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for number, line in enumerate(read_text(path).split("\n"), 1):
            words = line.split()
            if line.startswith("MACRO "):
                if len(words) != 2:
                    raise InputError(f"{path}:{number}: unparsed line: {line}")
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                found = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", " ".join(words))
                if not found:
                    raise InputError(f"{path}:{number}: unparsed line: {line}")
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
        if macro is None or macro not in sizes:
            raise InputError(f"{path}: no MACRO with a SIZE")
    return sizes


# Feed points of a sign-off configuration, by net, as (layer, x, y)
def read_feed_points(path, nets):
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: not TOML ({error})")
    sources = config.get("power", {}).get("sources", {})
    points = {}
    for net in nets:
        listed = sources.get(net)
        if not listed or not all(isinstance(point, list) and len(point) == 3 for point in listed):
            raise InputError(f"{path}: no power.sources.{net} of [layer, x, y] points")
        points[net] = [(layer, float(x), float(y)) for layer, x, y in listed]
    return points


def read_setting(path, name):
    found = re.findall(rf"^\s*set\s+{name}\s+({NUMBER})\s*$", read_text(path), re.M)
    if len(found) != 1:
        raise InputError(f"{path}: expected one 'set {name} NUMBER', found {len(found)}")
    return float(found[0])


# ==============================================================================
# Tables
# ==============================================================================

def list_table(name, header, rows, widths=None):
    lines = [f".. begin {name}", "", ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else "\\-"
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    lines += ["", f".. end {name}", ""]
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


def pin_groups(pins):
    groups = defaultdict(list)
    for pin in pins:
        base, bit = bus_base(pin["name"])
        groups[(base, pin["direction"], pin["edge"], pin["layer"])].append((bit, pin))
    ordered = []
    for (base, direction, edge, layer), members in groups.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        positions = [pin["along"] for _, pin in members]
        ordered.append({"base": base, "bits": [bit for bit, _ in members], "direction": direction,
                        "edge": edge, "layer": layer, "low": min(positions), "high": max(positions),
                        "members": [pin for _, pin in members]})
    ordered.sort(key=lambda group: (EDGE_ORDER.index(group["edge"]), group["base"], group["direction"]))
    return ordered


def bit_order(group):
    if len(group["members"]) < 2:
        return ""
    positions = [pin["along"] for pin in group["members"]]
    axis = "y" if group["edge"] in ("west", "east") else "x"
    steps = [b - a for a, b in zip(positions, positions[1:])]
    if all(step > 0 for step in steps):
        return f"bit {min(group['bits'])} at lowest {axis}"
    if all(step < 0 for step in steps):
        return f"bit {max(group['bits'])} at lowest {axis}"
    return "not in bit order"


def outline_table(layout):
    x0, y0, x1, y1 = [layout.microns(v) for v in layout.die]
    cx0, cy0, cx1, cy1 = layout.core()
    pins = layout.signal_pins()
    shapes = sorted({(pin["layer"], round(pin["size"][0], 3), round(pin["size"][1], 3)) for pin in pins})
    supply = [name for name, pin in layout.pins.items() if pin["special"] or pin["use"] in SUPPLY_USES]
    rows = [["Die", f"({um(x0)}, {um(y0)}) to ({um(x1)}, {um(y1)})", f"{um(x1 - x0)} x {um(y1 - y0)} um"],
            ["Core (placement rows)", f"({um(cx0)}, {um(cy0)}) to ({um(cx1)}, {um(cy1)})",
             f"{um(cx1 - cx0)} x {um(cy1 - cy0)} um"],
            ["Signal pins", f"{len(pins)} pins on " + " and ".join(sorted({s[0] for s in shapes})),
             ", ".join(f"{layer} {w:.3f} x {h:.3f} um" for layer, w, h in shapes)],
            ["Supply ports", ", ".join(sorted(supply)), "straps on " + ", ".join(
                sorted({shape[0] for name in supply for shape in layout.pins[name]["shapes"]}))]]
    return list_table("outline", ["Item", "Coordinates (um)", "Size"], rows, [22, 40, 38])


def pins_table(groups):
    rows = []
    for group in groups:
        axis = "y" if group["edge"] in ("west", "east") else "x"
        if group["low"] == group["high"]:
            position = f"{axis} = {um(group['low'])}"
        else:
            position = f"{axis} = {um(group['low'])} to {um(group['high'])}"
        rows.append([literal(bus_name(group["base"], group["bits"])), group["direction"], group["edge"],
                     group["layer"], position, bit_order(group)])
    return list_table("pins", ["Port", "Dir", "Edge", "Layer", "Position (um)", "Bit order"], rows,
                      [26, 8, 8, 8, 28, 22])


def budget_text(budget):
    clock = "none"
    if "clock" in budget:
        clock = budget["clock"][1]
    elif budget.get("clock_source"):
        clock = ", ".join(budget["clock_source"])
    def pair(kind):
        high, low = budget.get(f"{kind}_max"), budget.get(f"{kind}_min")
        if high is None and low is None:
            return ""
        if high is None or low is None:
            return f"{'max' if low is None else 'min'} only"
        return f"{high:g} / {low:g}"
    notes = []
    if budget.get("clock_source"):
        notes.append("clock input of " + ", ".join(budget["clock_source"]))
    if "case" in budget:
        notes.append(f"held at {budget['case']} (case analysis)")
    if "max_delay" in budget:
        value, ends = budget["max_delay"]
        notes.append(f"max delay {value:g} ps{ends}")
    if budget.get("no_hold"):
        notes.append("hold not checked")
    if budget.get("no_setup"):
        notes.append("setup not checked")
    load = budget.get("load")
    return [clock, pair("input"), pair("output"), budget.get("driver", ""),
            "" if load is None else f"{load:g}", ", ".join(notes)]


def budgets_table(groups, constraints):
    clock_ports = defaultdict(list)
    for clock in constraints.clocks.values():
        if clock["port"]:
            clock_ports[clock["port"]].append(clock["name"])
    rows = []
    for group in groups:
        texts = []
        for pin in group["members"]:
            budget = dict(constraints.budgets.get(pin["name"], {}))
            if pin["name"] in clock_ports:
                budget["clock_source"] = clock_ports[pin["name"]]
            timed = ("clock" in budget or "case" in budget or "max_delay" in budget
                     or "clock_source" in budget)
            if not timed:
                raise InputError(f"{constraints.path}: port {pin['name']} has no budget, case or bound")
            for kind in ("input", "output"):
                if (budget.get(f"{kind}_max") is None) != (budget.get(f"{kind}_min") is None):
                    raise InputError(f"{constraints.path}: port {pin['name']} has only one {kind} delay bound")
            texts.append(tuple(budget_text(budget)))
        # Bits of one bus with different budgets get a row each
        runs = []
        for bit, text in zip(group["bits"], texts):
            if runs and runs[-1][1] == text:
                runs[-1][0].append(bit)
            else:
                runs.append(([bit], text))
        for bits, text in runs:
            rows.append([literal(bus_name(group["base"], bits)), group["direction"], *text])
    return list_table("budgets", ["Port", "Dir", "Clock", "Input delay max / min (ps)",
                                  "Output delay max / min (ps)", "Driving cell", "Load (fF)", "Other"],
                      rows, [20, 6, 10, 12, 12, 16, 7, 17])


def clocks_table(constraints):
    references = defaultdict(set)
    for budget in constraints.budgets.values():
        if "clock" in budget:
            references[budget["clock"][1]].add(budget["clock"][0])
    words = {"mean": "mean clock arrival at the block's registers", "edge": "clock edge at the port"}
    rows = []
    for clock in constraints.clocks.values():
        counted = " and ".join(words[kind] for kind in sorted(references.get(clock["name"], ())))
        rows.append([literal(clock["name"]), clock["source"], f"{clock['period']:g}",
                     f"{1e6 / clock['period']:.0f} MHz",
                     f"{clock['high']:g}", counted or "no port budget"])
    return list_table("clocks", ["Clock", "Defined on", "Period (ps)", "Frequency", "High (ps)",
                                 "Port budgets count from"], rows, [12, 30, 10, 10, 10, 28])


def settings_table(constraints):
    rows = []
    for check in ("setup", "hold"):
        if check not in constraints.uncertainty:
            raise InputError(f"{constraints.path}: no {check} uncertainty")
        rows.append([f"Clock uncertainty, {check}", f"{constraints.uncertainty[check]:g} ps, every clock"])
    derates = defaultdict(dict)
    for scope, kind, side, value in constraints.derates:
        derates[(scope, kind)][side] = value
    if not derates:
        raise InputError(f"{constraints.path}: no timing derate")
    for (scope, kind), sides in derates.items():
        what = f"{kind}" if scope == "all" else f"{kind} of {', '.join(literal(c) for c in scope.split())}"
        rows.append([f"Derate, {what}", f"early {sides.get('early', 1.0):g}, late {sides.get('late', 1.0):g}"])
    rows.append(["Clocks after the tree", "propagated" if constraints.propagated else "ideal"])
    return list_table("settings", ["Setting", "Value"], rows, [40, 60])


def trunk_table(layout, clock_port):
    pin = layout.pins.get(clock_port)
    if pin is None:
        raise InputError(f"{layout.path}: no pin {clock_port}")
    net = layout.net_of_terminal.get(("PIN", clock_port))
    if net is None:
        raise InputError(f"{layout.path}: pin {clock_port} is on no net")
    layer, *box = pin["shapes"][0]
    location = f"({um(layout.microns((box[0] + box[2]) / 2))}, {um(layout.microns((box[1] + box[3]) / 2))})"
    stage = (f"pin {literal(clock_port)}", layer, location)
    driver = ("PIN", clock_port)
    rows = []
    buffers = 0
    while True:
        loads = [terminal for terminal in layout.connections[net] if terminal != driver]
        routed = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(layout.route_lengths(net).items())
                           if length >= 0.05)
        rows.append([*stage, f"{literal(net)}: {routed}"])
        if len(loads) != 1 or not re.fullmatch(r"clock_(trunk|trim)\d+", loads[0][0]):
            break
        instance = loads[0][0]
        master, x, y, _ = layout.components[instance]
        stage = (literal(instance), master, f"({um(layout.microns(x))}, {um(layout.microns(y))})")
        driver = (instance, "Y")
        net = layout.net_of_terminal.get(driver)
        if net is None:
            raise InputError(f"{layout.path}: trunk buffer {instance} drives no net from Y")
        buffers += 1
    if buffers == 0:
        raise InputError(f"{layout.path}: no trunk buffer (clock_trunk or clock_trim) behind pin {clock_port}")
    for instance, _ in loads:
        master, x, y, _ = layout.components[instance]
        rows.append([f"{literal(instance)}, tree root", master,
                     f"({um(layout.microns(x))}, {um(layout.microns(y))})", ""])
    return list_table("trunk", ["Stage", "Layer or cell", "Location (um)", "Driven net, routed length by "
                                "layer (um)"], rows, [30, 20, 18, 32])


def insertion_table(reports, constraints):
    rows = []
    for corner, clocks in reports:
        for name, clock in clocks.items():
            if name not in constraints.clocks:
                raise InputError(f"clock report of the {corner} corner names {name}, which the SDC lacks")
            verdict = {"pass": "pass", "fail": "fail", "-": "not judged"}[clock["verdict"]]
            rows.append([literal(name), corner, f"{clock['sinks']} ({clock['macros']})",
                         f"{clock['earliest']:.1f}", f"{clock['mean']:.1f}", f"{clock['latest']:.1f}",
                         f"{clock['skew']:.1f}", f"{clock['skew_ocv']:.1f}", f"{clock['slew']:.1f}",
                         f"{clock['target']:.1f}", verdict])
        for name in constraints.clocks:
            if name not in clocks:
                raise InputError(f"clock report of the {corner} corner has no row for {name}")
    return list_table("insertion", ["Clock", "Corner", "Sinks (macro pins)", "Earliest (ps)", "Mean (ps)",
                                    "Latest (ps)", "Skew (ps)", "Skew with OCV (ps)", "Slowest slew (ps)",
                                    "Target mean (ps)", "Verdict"], rows,
                      [10, 7, 10, 9, 8, 8, 8, 9, 9, 9, 8])


def pitch_of(values):
    values = sorted(set(round(value, 4) for value in values))
    steps = Counter(round(b - a, 3) for a, b in zip(values, values[1:]))
    return steps


def supply_pins_table(layout, nets):
    rows = []
    for net in nets:
        pin = layout.pins.get(net)
        if pin is None or not (pin["special"] or pin["use"] in SUPPLY_USES):
            raise InputError(f"{layout.path}: no supply pin {net}")
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            raise InputError(f"{layout.path}: supply pin {net} lies on {sorted(layers)}")
        boxes = [[layout.microns(v) for v in shape[1:]] for shape in pin["shapes"]]
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        centres = sorted((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in boxes)
        widths = {round(box[2] - box[0] if vertical else box[3] - box[1], 3) for box in boxes}
        spans = {(round(box[1], 3), round(box[3], 3)) if vertical else (round(box[0], 3), round(box[2], 3))
                 for box in boxes}
        steps = pitch_of(centres)
        axis, other = ("x", "y") if vertical else ("y", "x")
        position = f"{axis} = {um(centres[0])} to {um(centres[-1])}"
        if len(steps) == 1:
            position += f", every {um(next(iter(steps)))}"
        elif steps:
            position += ", irregular"
        rows.append([literal(net), pin["use"].lower(), next(iter(layers)), len(boxes),
                     ", ".join(um(width) for width in sorted(widths)),
                     "; ".join(f"{other} = {um(a)} to {um(b)}" for a, b in sorted(spans)), position])
    return list_table("supply", ["Net", "Use", "Layer", "Straps", "Width (um)", "Extent (um)", "Centres (um)"],
                      rows, [8, 8, 7, 7, 10, 24, 36])


def grid_table(layout, nets):
    shapes = defaultdict(lambda: defaultdict(list))
    for net in nets:
        if net not in layout.special:
            raise InputError(f"{layout.path}: no special wiring of {net}")
        for layer, width, kind, x0, y0, x1, y1 in layout.special[net]:
            if kind == "DRCFILL" or width == 0:
                continue
            vertical = x0 == x1
            centre = layout.microns(x0 if vertical else y0)
            shapes[(layer, kind, "vertical" if vertical else "horizontal", layout.microns(width))][net].append(centre)
    rows = []
    for (layer, kind, direction, width), by_net in sorted(shapes.items(), key=lambda item: (int(item[0][0][1:]),
                                                                                          item[0][1])):
        pitches = set()
        counts = []
        for net in nets:
            centres = by_net.get(net, [])
            counts.append(f"{net} {len(set(round(c, 4) for c in centres))}")
            steps = pitch_of(centres)
            if steps:
                pitches.add(steps.most_common(1)[0][0])
        use = "cell rails" if kind == "FOLLOWPIN" else "straps"
        rows.append([layer, direction, use, f"{width:.3f}",
                     ", ".join(um(pitch) for pitch in sorted(pitches)) if pitches else "",
                     ", ".join(counts)])
    if not rows:
        raise InputError(f"{layout.path}: no supply stripes")
    return list_table("grid", ["Layer", "Direction", "Use", "Width (um)", "Pitch of one net (um)",
                               "Lines of each net"], rows, [8, 12, 12, 10, 20, 38])


def layers_table(report, layout, nets):
    supply_layers = defaultdict(set)
    for net in nets:
        for layer, width, kind, *_ in layout.special.get(net, []):
            if width and kind != "DRCFILL":
                supply_layers[layer].add("rails" if kind == "FOLLOWPIN" else "straps")
    pin_layers = defaultdict(set)
    for name, pin in layout.pins.items():
        special = pin["special"] or pin["use"] in SUPPLY_USES
        for shape in pin["shapes"]:
            pin_layers[shape[0]].add("supply" if special else "signal")
    names = sorted({re.fullmatch(r"wire_length_(M\d+)_um", key).group(1)
                    for key in report.data["figures"] if re.fullmatch(r"wire_length_(M\d+)_um", key)},
                   key=lambda layer: int(layer[1:]))
    if not names:
        raise InputError(f"{report.path}: no wire_length_M*_um figures")
    rows = []
    for layer in names:
        length = report.figure(f"wire_length_{layer}_um")
        rows.append([layer, f"{length:,.0f}", ", ".join(sorted(supply_layers.get(layer, ()))),
                     ", ".join(sorted(pin_layers.get(layer, ())))])
    return list_table("layers", ["Layer", "Signal wire (um)", "Supply grid", "Pins"], rows, [10, 25, 30, 35])


def keepouts_table(layout, sizes, halo, masters):
    missing = sorted(masters - set(sizes))
    if missing:
        raise InputError(f"no LEF given for the macro {missing[0]}")
    rows = []
    boxes = []
    for name, (master, x, y, orientation) in sorted(layout.components.items()):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = layout.microns(x), layout.microns(y)
        boxes.append((name, x0, y0, x0 + width, y0 + height))
        rows.append([f"{literal(name)}, {master}, {orientation}", "",
                     f"({um(x0)}, {um(y0)}) to ({um(x0 + width)}, {um(y0 + height)})",
                     f"placement, halo of {halo:g} um"])
    if not boxes:
        raise InputError(f"{layout.path}: no instance of " + ", ".join(sorted(sizes)))
    for kind, layer, *box in layout.blockages:
        x0, y0, x1, y1 = [layout.microns(value) for value in box]
        item = "Blockage"
        for name, mx0, my0, mx1, my1 in boxes:
            if x0 < mx1 and mx0 < x1 and y0 < my1 and my0 < y1:
                item = f"Blockage at {literal(name)}"
        keepout = f"{layer} routing" if kind == "routing" else kind
        rows.append([item, layer, f"({um(x0)}, {um(y0)}) to ({um(x1)}, {um(y1)})", keepout])
    return list_table("keepouts", ["Item", "Layer", "Area (um)", "Keep-out"], rows, [42, 7, 33, 18])


def power_table(report, run):
    _, total, _ = report.item("power", "total", rf"({NUMBER}) mW on the run (.+), mode (\S+), corner (\S+)")
    _, period, _ = report.item("power", r"period/.+",
                               rf"the workload (.+) runs (\S+) at ({NUMBER}) ns, and the mode (\S+) signs it off "
                               rf"at ({NUMBER}) ns")
    workload = report.figure("workload_ns")
    cycle = float(period.group(3))
    figures = {name: report.figure(name) for name in (
        "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
        "pad_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_energy_nj",
        "bench_updates_per_cycle")}
    total_mw = figures["power_mw"]
    groups = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                            "macro_power_mw", "pad_power_mw"))
    if abs(groups - total_mw) > 0.01 * total_mw:
        raise InputError(f"{report.path}: power groups add up to {groups:.2f} mW, not {total_mw:.2f} mW")
    kinds = sum(figures[name] for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    rows = [["Total", f"{total_mw:.2f} mW"],
            ["Clock network", f"{figures['clock_power_mw']:.2f} mW"],
            ["Registers", f"{figures['sequential_power_mw']:.2f} mW"],
            ["Combinational logic", f"{figures['combinational_power_mw']:.2f} mW"],
            ["Macros", f"{figures['macro_power_mw']:.2f} mW"]]
    if figures["pad_power_mw"]:
        rows.append(["Pads", f"{figures['pad_power_mw']:.2f} mW"])
    rows += [["Internal", f"{figures['internal_power_mw']:.2f} mW"],
             ["Switching", f"{figures['switching_power_mw']:.2f} mW"],
             ["Leakage", f"{figures['leakage_power_mw']:.2f} mW"],
             ["Not split into internal, switching and leakage", f"{total_mw - kinds:.2f} mW"],
             ["Activity", f"bench run {literal(total.group(2))}, mode {total.group(3)}, corner {total.group(4)}"],
             ["Simulated time", f"{workload:.1f} ns, {workload / cycle:.0f} cycles of {cycle:g} ns on "
                                f"{literal(period.group(2))}"],
             ["Energy over the simulated time", f"{figures['workload_energy_nj']:.1f} nJ"],
             ["Sustained event rate of the bench", f"{figures['bench_updates_per_cycle']:.3f} updates per cycle"],
             ["Sign-off run", run]]
    return list_table("power", ["Figure", "Value"], rows, [45, 55])


def strap_centres(layout, net):
    return sorted(layout.microns((shape[1] + shape[3]) / 2) for shape in layout.pins[net]["shapes"])


# Which of a net's straps the feed points lie on
def fed_straps(layout, net, points):
    centres = strap_centres(layout, net)
    width = min(layout.microns(shape[3] - shape[1]) for shape in layout.pins[net]["shapes"])
    layers = {shape[0] for shape in layout.pins[net]["shapes"]}
    fed = set()
    for layer, x, _ in points:
        near = [index for index, centre in enumerate(centres) if abs(x - centre) <= width / 2]
        if layer not in layers or not near:
            raise InputError(f"a feed point of {net} at x = {x} lies on no {net} strap")
        fed.add(near[0])
    return sorted(fed), len(centres)


def drop_table(full, sparse, sparse_points, run, sparse_run, layout, nets):
    rows = []
    for report, name, points in ((full, run, None), (sparse, sparse_run, sparse_points)):
        pct = report.figure("ir_drop_pct")
        mv = report.figure("ir_drop_mv")
        rails, feeds = report.drops(nets)
        worst = max(rails.values(), key=lambda rail: rail["pct"])
        if abs(worst["pct"] - pct) > 0.01 or abs(worst["mv"] - mv) > 0.1:
            raise InputError(f"{report.path}: ir_drop figures ({pct} %, {mv} mV) are not the worst rail's")
        limits = {rail["limit"] for rail in rails.values()}
        patterns = set()
        layers = set()
        counts = []
        total_points = 0
        for net in nets:
            kind, count, layer = feeds[net]
            straps = len(layout.pins[net]["shapes"])
            layers |= {shape[0] for shape in layout.pins[net]["shapes"]}
            if kind == "pins":
                if count != straps or layer not in layers:
                    raise InputError(f"{report.path}: {net} fed over {count} {layer} pin shapes, the DEF has "
                                     f"{straps}")
                patterns.add("every")
                counts.append(f"{net} {count}")
                continue
            if points is None or len(points[net]) != count:
                raise InputError(f"{report.path}: {net} fed at {count} points, the configuration given lists "
                                 f"{0 if points is None else len(points[net])}")
            fed, total = fed_straps(layout, net, points[net])
            if len(fed) == total:
                patterns.add("every")
            elif fed == list(range(fed[0], total, 2)) and fed[0] < 2:
                patterns.add("every second")
            else:
                patterns.add("some")
            counts.append(f"{net} {len(fed)} of {total}")
            total_points += count
        pattern = patterns.pop() if len(patterns) == 1 else "some"
        feed = f"{pattern} {'/'.join(sorted(layers))} strap: {', '.join(counts)}"
        if total_points:
            feed += f", at {total_points} points along them"
        cells = [f"{rails[net]['pct']:.2f} % ({rails[net]['mv']:.2f} mV) at "
                 f"({rails[net]['x']:.1f}, {rails[net]['y']:.1f})" for net in nets]
        rows.append([feed[0].upper() + feed[1:], *cells, ", ".join(f"{limit:g} %" for limit in sorted(limits)), name])
    return list_table("drop", ["Feed (ideal sources)", *[f"{net}, worst drop at (x, y) um" for net in nets],
                               "Limit", "Run"], rows, [30, 24, 24, 8, 14])


# ==============================================================================
# Main
# ==============================================================================

def consistent(report, path):
    expected = report.input_hash(path)
    actual = sha256(path)
    if expected != actual:
        raise InputError(f"{report.path} was run on another {path} (sha256 {expected[:12]}), "
                         f"not on the present one ({actual[:12]})")


def main():
    parser = Parser(description="Tables of the integration notes from the routed block and its sign-off.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--slow-clocks", required=True, help="clock report of the routed block, slow corner")
    parser.add_argument("--fast-clocks", required=True, help="clock report of the routed block, fast corner")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--sparse", required=True, help="report.json of the run fed at every second strap")
    parser.add_argument("--sparse-config", required=True, help="sign-off configuration of that run")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF of each macro master")
    parser.add_argument("--settings", required=True, help="layout settings that hold macro_halo")
    parser.add_argument("--run", required=True, help="name of the sign-off run, as the documents cite it")
    parser.add_argument("--sparse-run", help="name of the sparse-feed run, by default the name in its report")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        for path in [args.def_path, args.sdc, args.slow_clocks, args.fast_clocks, args.signoff, args.sparse,
                     args.sparse_config, args.settings] + args.macro_lef:
            if not Path(path).is_file():
                raise InputError(f"missing input {path}")
        if not args.run.strip():
            raise InputError("--run is empty")

        full = SignoffReport(args.signoff)
        sparse = SignoffReport(args.sparse)
        sparse_run = args.sparse_run or sparse.data.get("name")
        if not sparse_run:
            raise InputError(f"{args.sparse}: no run name; give --sparse-run")
        # The tables set the layout beside the runs' figures, so both runs must have
        # read exactly this DEF, and the sign-off run this SDC.
        consistent(full, args.def_path)
        consistent(sparse, args.def_path)
        consistent(full, args.sdc)
        for report in (args.slow_clocks, args.fast_clocks):
            if os.path.getmtime(report) < os.path.getmtime(args.def_path):
                raise InputError(f"{report} is older than {args.def_path}, so it reports an earlier layout")

        layout = Def(args.def_path)
        pins = layout.signal_pins()
        ports = {pin["name"]: pin["direction"] for pin in pins}
        constraints = Constraints(args.sdc, ports)
        slow = read_clock_report(args.slow_clocks)
        fast = read_clock_report(args.fast_clocks)
        sizes = read_macro_sizes(args.macro_lef)
        halo = read_setting(args.settings, "macro_halo")
        sparse_points = read_feed_points(args.sparse_config, args.nets)
        groups = pin_groups(pins)

        tables = [outline_table(layout), pins_table(groups), budgets_table(groups, constraints),
                  clocks_table(constraints), settings_table(constraints), trunk_table(layout, args.clock_port),
                  insertion_table([slow, fast], constraints), supply_pins_table(layout, args.nets),
                  grid_table(layout, args.nets), layers_table(full, layout, args.nets),
                  keepouts_table(layout, sizes, halo, full.macro_masters()), power_table(full, args.run),
                  drop_table(full, sparse, sparse_points, args.run, sparse_run, layout, args.nets)]
    except InputError as error:
        print(f"integration-tables: FAIL: {error}", file=sys.stderr)
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"integration-tables: FAIL: unreadable input ({type(error).__name__}: {error})", file=sys.stderr)
        return 1

    sources = [args.def_path, args.sdc, args.slow_clocks, args.fast_clocks, args.signoff, args.sparse,
               args.sparse_config, args.settings] + args.macro_lef
    head = (f".. Generated by {GENERATOR} from {', '.join(sources)} for sign-off run {args.run} "
            f"and run {sparse_run}; do not edit.\n\n")
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=output.parent, prefix=output.name + ".")
    with os.fdopen(handle, "w") as stream:
        stream.write(head + "\n".join(tables))
    os.chmod(temporary, 0o644)
    os.replace(temporary, output)
    print(f"integration-tables: wrote {output} ({len(tables)} tables) for run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
