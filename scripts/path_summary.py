#!/usr/bin/env python3
# =============================================================================
# path_summary.py : worst path of each group as reStructuredText
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("event_inputs", "Event inputs", "from the enqueue and dequeue input ports"),
    ("stream_input", "Telemetry ready", "from the telemetry stream's tlm_ready input"),
    ("test_inputs", "Test inputs", "from the scan and test mode input ports, timed in the functional mode"),
    ("core_to_core", "Core to core", "from a core_clk flop to a core_clk flop"),
    ("gate_enable", "Gate enables", "to the enable of a clock gate on core_clk"),
    ("core_to_macro", "Core to macro", "from a core_clk flop to an input of a table or ring macro"),
    ("macro_to_core", "Macro to core", "from a macro output to a core_clk endpoint"),
    ("core_to_outputs", "Core to outputs", "from a core_clk flop to a core_clk output port"),
    ("axi_clk", "axi_clk", "between axi_clk flops and the AXI4-Lite ports"),
    ("axi_gate_enable", "Register gate enables", "to the enable of a clock gate on axi_clk"),
    ("core_to_axi", "core_clk to axi_clk", "launched by core_clk and captured by axi_clk"),
    ("axi_to_core", "axi_clk to core_clk", "launched by axi_clk and captured by core_clk"),
]
CHECKS = [("setup", "slow"), ("hold", "fast")]

# Slack above which a path needs no change, in ps
SETUP_COMFORT = 100.0
HOLD_COMFORT = 30.0

# Shares of the data path that make one cause the dominant one
MACRO_SHARE = 0.2
WIRE_SHARE = 0.25
BUFFER_SHARE = 0.3
HOLD_BUFFER_SETUP = 50.0
LONG_CHAIN = 20
SKEW_COST = 20.0

PATH_FIELDS = ["group", "check", "corner", "slack_ps", "arrival_ps", "required_ps", "launch_latency_ps",
               "capture_latency_ps", "skew_ps", "crpr_ps", "launch_clock", "capture_clock", "start", "end"]


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Report reading
# -----------------------------------------------------------------------------

def number(text, source):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{source}: '{text}' is not a number")


def parse_record(line, source):
    fields = dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)
    absent = [name for name in PATH_FIELDS if name not in fields]
    if absent:
        raise Unreadable(f"{source}: PATH line lacks {', '.join(absent)}")
    for name in PATH_FIELDS:
        if name.endswith("_ps"):
            fields[name] = number(fields[name], source)
    return fields


def parse_stages(lines, source):
    stages = []
    for line in lines:
        found = re.match(r"^\s+(-?[\d.]+)\s+(driver|load)\s+(\S+)\s+(\S+)$", line)
        if not found:
            raise Unreadable(f"{source}: stage line not understood: {line.strip()!r}")
        stages.append({"arrival": number(found.group(1), source), "role": found.group(2),
                       "cell": found.group(3), "pin": found.group(4)})
    if not stages or stages[0]["role"] != "driver" or stages[-1]["role"] != "load":
        raise Unreadable(f"{source}: the stage table does not run from a driver to a load")
    return stages


def parse_path_text(lines, source):
    path = {"pins": {}, "lines": lines, "edges": [], "terms": {}}
    for line in lines:
        tokens = line.split()
        if "clock" in tokens and "edge)" in tokens:
            found = re.match(r"^\s+([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)$", line)
            if not found:
                raise Unreadable(f"{source}: clock edge line not understood: {line.strip()!r}")
            path["edges"].append(number(found.group(2), source))
            continue
        found = re.match(r"^\s+([-\d.]+)\s+[-\d.]+\s+[v^]?\s*(input external delay|output external delay|"
                         r"clock uncertainty|library setup time|library hold time)$", line)
        if found:
            path["terms"][found.group(2)] = number(found.group(1), source)
            continue
        marker = next((index for index, token in enumerate(tokens) if token in ("^", "v")), None)
        if marker is None or marker + 1 >= len(tokens):
            continue
        values = tokens[:marker]
        pin = tokens[marker + 1]
        if len(values) == 5:
            path["pins"][pin] = {"fanout": int(values[0]), "cap": number(values[1], source),
                                 "slew": number(values[2], source), "line": line.rstrip()}
        elif len(values) in (1, 2, 3):
            path["pins"].setdefault(pin, {"fanout": None, "cap": None, "line": line.rstrip()})
        else:
            raise Unreadable(f"{source}: path line not understood: {line.strip()!r}")
    if len(path["edges"]) != 2:
        raise Unreadable(f"{source}: expected a launch and a capture clock edge, found {len(path['edges'])}")
    if not any(re.search(r"slack \((MET|VIOLATED)\)", line) for line in lines):
        raise Unreadable(f"{source}: the path has no slack line")
    return path


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    sections = re.split(r"^={78}\nGroup (\S+), (\w+), (\w+) corner\n={78}\n", text, flags=re.MULTILINE)
    if len(sections) < 4:
        raise Unreadable(f"{path}: no group sections")
    tail = sections[-1]
    found = {}
    for index in range(1, len(sections), 4):
        name, check, corner, body = sections[index:index + 4]
        source = f"{path} ({name}, {check})"
        lines = body.split("\n")
        record_lines = [line for line in lines if line.startswith("PATH ")]
        if len(record_lines) != 1:
            raise Unreadable(f"{source}: expected one PATH line, found {len(record_lines)}")
        record = parse_record(record_lines[0], source)
        if (record["group"], record["check"], record["corner"]) != (name, check, corner):
            raise Unreadable(f"{source}: PATH line names {record['group']}, {record['check']}, {record['corner']}")
        try:
            first = lines.index("Stages") + 2
            last = lines.index("Path")
        except ValueError:
            raise Unreadable(f"{source}: no Stages or Path part")
        stage_lines = [line for line in lines[first:last] if line.strip()]
        path_lines = lines[last + 1:]
        if index + 4 >= len(sections):
            path_lines = [line for line in path_lines if not line.startswith("WORST ")]
        record["stages"] = parse_stages(stage_lines, source)
        record["path"] = parse_path_text(path_lines, source)
        if abs(record["stages"][-1]["arrival"] - record["arrival_ps"]) > 0.15:
            raise Unreadable(f"{source}: the last stage arrives at {record['stages'][-1]['arrival']} ps, "
                             f"the path at {record['arrival_ps']} ps")
        found[(name, check)] = record
    worst = []
    for line in tail.split("\n"):
        if not line.startswith("WORST "):
            continue
        fields = dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)
        if not {"clock", "check", "corner", "slack_ps", "group"} <= fields.keys():
            raise Unreadable(f"{path}: WORST line not understood: {line!r}")
        if fields["group"] == "none":
            raise Unreadable(f"{path}: the worst {fields['check']} path of {fields['clock']} lies in no group")
        worst.append(fields)
    return found, worst


# -----------------------------------------------------------------------------
# Delay analysis
# -----------------------------------------------------------------------------

def cell_family(cell):
    return re.sub(r"(x[\dp]+f?)?_ASAP7_75t_\w+$", "", cell)


def is_hold_buffer(cell):
    return cell.startswith("HB")


def is_buffer(cell):
    return re.match(r"^(BUF|INV)", cell) is not None


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def count(number, noun, plural=None):
    return f"{number} {noun if number == 1 else plural or noun + 's'}"


def article(word):
    return "an" if word[0] in "aeiou" else "a"


def ps(value):
    return f"{value + 0.0:.1f} ps".replace("-0.0 ps", "0.0 ps")


def longest_run(cells):
    """Longest series of one cell family; inverters and buffers between them do not break it."""
    best, run = [], []
    for item in cells:
        if is_buffer(item["cell"]) and run:
            continue
        if run and cell_family(run[-1]["cell"]) == cell_family(item["cell"]):
            run.append(item)
        else:
            run = [item]
        if len(run) > len(best):
            best = list(run)
    return best


def analyse(record):
    stages = record["stages"]
    path = record["path"]
    launch_edge, capture_edge = path["edges"]
    origin = launch_edge + record["launch_latency_ps"]
    first = stages[0]

    start_kind = "port" if first["cell"] == "port" else \
        "macro" if first["cell"].startswith("fake") else "register"
    external = path["terms"].get("input external delay", 0.0)

    cells = []
    wires = []
    for previous, stage in zip(stages, stages[1:]):
        delay = stage["arrival"] - previous["arrival"]
        if previous["role"] == "driver" and stage["role"] == "load":
            wires.append({"delay": delay, "from": previous["pin"], "to": stage["pin"]})
        elif previous["role"] == "load" and stage["role"] == "driver":
            cells.append({"delay": delay, "cell": stage["cell"], "pin": stage["pin"],
                          "instance": instance_of(stage["pin"]),
                          "fanout": path["pins"].get(stage["pin"], {}).get("fanout")})
        else:
            raise Unreadable(f"{record['group']}: stages {previous['pin']} and {stage['pin']} do not alternate")

    skew_effect = record["skew_ps"] + record["crpr_ps"]
    return {
        "start_kind": start_kind,
        "start_delay": first["arrival"] - origin - external,
        "external": external,
        "data": stages[-1]["arrival"] - origin,
        "cells": cells,
        "wires": wires,
        "cell_total": sum(item["delay"] for item in cells),
        "wire_total": sum(item["delay"] for item in wires),
        "hold_buffers": [item for item in cells if is_hold_buffer(item["cell"])],
        "buffers": [item for item in cells if is_buffer(item["cell"])],
        "run": longest_run(cells),
        "lvt": [item for item in cells if item["cell"].endswith("_ASAP7_75t_L")],
        "skew_effect": skew_effect,
        "skew_cost": -skew_effect if record["check"] == "setup" else skew_effect,
        "crossing": record["launch_clock"] != record["capture_clock"],
        "endpoint_pin": record["end"].rsplit("/", 1)[-1] if "/" in record["end"] else "port",
        "check_time": path["terms"].get(f"library {record['check']} time"),
        "output_external": path["terms"].get("output external delay"),
        "uncertainty": path["terms"].get("clock uncertainty", 0.0),
    }


def where_delay_goes(record, facts):
    sentences = []
    if facts["start_kind"] == "port":
        start = (f"{ps(facts['external'])} of input external delay, {ps(facts['start_delay'])} in the "
                 f"port's drive")
        origin = "the launch clock edge at the port's reference"
    else:
        kind = "macro's" if facts["start_kind"] == "macro" else "launching flop's"
        start = f"{ps(facts['start_delay'])} in the {kind} clock-to-output"
        origin = "the launch clock pin"
    sentences.append(
        f"From {origin} the data path takes {ps(facts['data'])}: {start}, {ps(facts['cell_total'])} in "
        f"{count(len(facts['cells']), 'cell stage')} and {ps(facts['wire_total'])} in the RC delay of "
        f"{count(len(facts['wires']), 'net')}.")
    if facts["hold_buffers"]:
        sentences.append(f"Hold buffers (HB cells) make up {count(len(facts['hold_buffers']), 'stage')} "
                         f"and {ps(sum(item['delay'] for item in facts['hold_buffers']))}.")
    if facts["buffers"]:
        sentences.append(f"Buffers and inverters make up {count(len(facts['buffers']), 'stage')} and "
                         f"{ps(sum(item['delay'] for item in facts['buffers']))}.")
    effect = "adds" if (facts["skew_effect"] >= 0) == (record["check"] == "setup") else "costs"
    sentences.append(
        f"The launch clock arrives {ps(record['launch_latency_ps'])} after its edge and the capture clock "
        f"{ps(record['capture_latency_ps'])}, a skew of {ps(record['skew_ps'])}; with "
        f"{ps(record['crpr_ps'])} of reconvergence credit the clocks' net effect {effect} "
        f"{ps(abs(facts['skew_effect']))} of slack.")
    required = [f"{ps(abs(facts['uncertainty']))} of uncertainty"]
    if facts["check_time"] is not None:
        required.append(f"a library {record['check']} time of {ps(facts['check_time'])}")
    if facts["output_external"] is not None:
        required.append(f"{ps(abs(facts['output_external']))} of output external delay")
    sentences.append("The required time takes " + " and ".join(required) + ".")
    biggest = sorted(facts["cells"], key=lambda item: -item["delay"])[:3]
    if biggest:
        parts = []
        for item in biggest:
            fanout = f", fanout {item['fanout']}" if item["fanout"] else ""
            parts.append(f"{item['instance']} ({item['cell']}{fanout}) {ps(item['delay'])}")
        sentences.append(("The biggest cell stages are " if len(parts) > 1 else "The only cell stage is ")
                         + ", ".join(parts) + ".")
    if facts["wires"]:
        wire = max(facts["wires"], key=lambda item: item["delay"])
        sentences.append(f"The slowest net runs from {wire['from']} to {wire['to']}, {ps(wire['delay'])}.")
    return " ".join(sentences)


# -----------------------------------------------------------------------------
# Next step, derived from the path
# -----------------------------------------------------------------------------

def chain_text(run):
    family = cell_family(run[0]["cell"])
    kind = "full adders in a ripple carry" if family in ("FA", "HA") else f"{family} cells in series"
    return (f"{len(run)} {kind} ({run[0]['instance']} to {run[-1]['instance']}, "
            f"{ps(sum(item['delay'] for item in run))})")


def skew_lever(record, facts):
    if facts["crossing"]:
        late = "launch" if record["launch_latency_ps"] > record["capture_latency_ps"] else "capture"
        clock = record["launch_clock"] if late == "launch" else record["capture_clock"]
        return (f"the {clock} tree reaches the {late} flop {ps(abs(record['skew_ps']))} after the other clock "
                f"reaches its flop, which every crossing of this direction pays, and only a shorter {clock} "
                f"tree gives it back")
    start = None if facts["start_kind"] == "port" else instance_of(record["start"])
    end = None if facts["endpoint_pin"] == "port" else instance_of(record["end"])
    # Setup loses when the capture clock is early, hold when it is late.
    end_way, start_way = ("later", "earlier") if record["check"] == "setup" else ("earlier", "later")
    moves = []
    if end:
        moves.append(f"{article(end_way)} {end_way} clock leaf for {end}")
    if start:
        noun = "one" if moves else "clock leaf"
        moves.append(f"{article(start_way)} {start_way} {noun} for {start}")
    reference = " against the port's reference arrival" if not (start and end) else ""
    return f"the clocks cost {ps(facts['skew_cost'])}{reference}, so {' or '.join(moves)} would give that back"


def next_setup(record, facts):
    slack = record["slack_ps"]
    data = max(facts["data"], 1e-9)
    causes = []
    if facts["endpoint_pin"] == "SI":
        causes.append(
            f"the endpoint is the scan input of {instance_of(record['end'])}, which carries no data with "
            f"scan_en at 0, so this scan connection matters only in scan shift, where it is timed at the shift "
            f"clock")
    if facts["start_kind"] == "macro" and facts["start_delay"] / data >= MACRO_SHARE:
        lever = ""
        if len(facts["run"]) >= 4:
            lever = (f"; the lever is the {chain_text(facts['run'])} after it, which a carry-select or "
                     f"parallel-prefix adder, or a register right after the macro, would shorten")
        causes.append(f"the macro's clock-to-output is fixed at {ps(facts['start_delay'])} "
                      f"({facts['start_delay'] / data:.0%} of the data path){lever}")
    hold_delay = sum(item["delay"] for item in facts["hold_buffers"])
    if hold_delay >= HOLD_BUFFER_SETUP:
        causes.append(f"{ps(hold_delay)} of the path sits in {count(len(facts['hold_buffers']), 'hold buffer')} "
                      f"({', '.join(item['instance'] for item in facts['hold_buffers'])}), which is the first "
                      f"delay to give back if the setup budget shrinks")
    if facts["wire_total"] / data >= WIRE_SHARE and facts["wires"]:
        wire = max(facts["wires"], key=lambda item: item["delay"])
        causes.append(f"wires take {facts['wire_total'] / data:.0%} of the data path, most on the net "
                      f"from {wire['from']} to {wire['to']}, which placing {instance_of(wire['to'])} nearer "
                      f"its driver or buffering that net on a higher layer would shorten")
    buffer_delay = sum(item["delay"] for item in facts["buffers"])
    fanned = [item for item in facts["buffers"] if (item["fanout"] or 0) >= 10]
    if buffer_delay / data >= BUFFER_SHARE and fanned:
        causes.append(f"{ps(buffer_delay)} goes into the buffer tree of a net of fanout "
                      f"{max(item['fanout'] for item in fanned)}, so a copy of {instance_of(record['start'])} "
                      f"that drives {instance_of(record['end'])} alone would take that tree off the path")
    if len(facts["cells"]) >= LONG_CHAIN:
        causes.append(f"the path runs through {len(facts['cells'])} cell stages, among them "
                      f"{chain_text(facts['run'])}; regrouping that chain into a tree, or moving its "
                      f"{len(facts['lvt'])} LVT stages to SLVT, would shorten it")
    if facts["skew_cost"] >= SKEW_COST:
        causes.append(skew_lever(record, facts))
    if not causes:
        causes.append("no single stage dominates, so the path would be sized stage by stage")
    sentences = [causes[0][0].upper() + causes[0][1:] + "."]
    if slack >= SETUP_COMFORT:
        return f"Nothing is needed at {ps(slack)} of slack. " + sentences[0]
    # A tight path also names the clocks when they cost a share of it.
    if facts["skew_cost"] >= SKEW_COST and len(causes) > 1:
        sentences.append(causes[-1][0].upper() + causes[-1][1:] + ".")
    return " ".join(sentences)


def next_hold(record, facts):
    slack = record["slack_ps"]
    end = record["end"]
    launch_edge, capture_edge = record["path"]["edges"]
    need = record["required_ps"] - launch_edge - record["launch_latency_ps"]
    terms = []
    if abs(capture_edge - launch_edge) > 0.05:
        terms.append(f"{ps(capture_edge - launch_edge)} between the clock edges")
    if facts["check_time"] is not None:
        terms.append(f"{ps(facts['check_time'])} hold time")
    if facts["output_external"] is not None:
        terms.append(f"{ps(facts['output_external'])} of output external delay")
    terms.append(f"{ps(abs(facts['uncertainty']))} uncertainty")
    terms.append(f"{ps(facts['skew_effect'])} of net clock skew")
    given = f"{ps(facts['data'])} of data delay"
    if facts["start_kind"] == "port":
        given += f" including the {ps(facts['external'])} minimum input delay"
    if facts["hold_buffers"]:
        given += (f", {ps(sum(item['delay'] for item in facts['hold_buffers']))} of it in "
                  f"{count(len(facts['hold_buffers']), 'HB cell')}")
    if need <= 0.0:
        balance = (f"The capture clock arrives early enough that the check needs nothing of the data path "
                   f"({ps(need)}), which gives {given}")
    else:
        balance = f"The check needs {ps(need)} ({', '.join(terms)}) and the path gives {given}"

    if facts["skew_cost"] >= SKEW_COST:
        lever = skew_lever(record, facts)
    elif facts["endpoint_pin"] == "SI":
        lever = (f"the scan connection from {instance_of(record['start'])} has "
                 f"{'no cell' if not facts['cells'] else count(len(facts['cells']), 'cell')} on it, so one "
                 f"HB1xp67 at {end}, which costs nothing in the functional mode, would add margin")
    elif facts["check_time"] is not None and facts["check_time"] >= 30.0:
        lever = (f"the endpoint's own {ps(facts['check_time'])} hold time is most of that, so an HB cell "
                 f"on the net into {end} is the direct way to add margin")
    else:
        lever = f"an HB cell in front of {end} would add margin where the setup slack of that endpoint allows"
    if slack >= HOLD_COMFORT:
        return f"Nothing is needed at {ps(slack)} of slack. {balance}."
    return f"{balance}; {lever}."


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def excerpt(record, facts):
    wanted = {record["start"]} | {item["pin"] for item in sorted(facts["cells"], key=lambda item: -item["delay"])[:3]}
    keep = re.compile(r"^(Startpoint:|Endpoint:)|(data arrival time|data required time|slack \(|external delay|"
                      r"library (setup|hold) time)")
    lines = []
    for line in record["path"]["lines"]:
        tokens = line.split()
        marker = next((index for index, token in enumerate(tokens) if token in ("^", "v")), None)
        pin = tokens[marker + 1] if marker is not None and marker + 1 < len(tokens) else None
        if (keep.search(line) or pin in wanted) and line.rstrip() not in lines:
            lines.append(line.rstrip())
    return lines


def table(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def write_rst(records, worst, run, reports, title):
    out = [f".. Generated by scripts/path_summary.py from {' and '.join(Path(path).name for path in reports)} "
           f"of run {run}; do not edit by hand.", "", title, "=" * len(title), ""]
    out.append(f"The worst setup path of each group is taken at the slow corner and the worst hold path at "
               f"the fast corner, on the routed database of run {run} with its extracted parasitics. Each "
               f"group's paths are captured by one clock, so the worst slack of a clock is the least of its "
               f"groups'. Wire delay below is the RC delay of the nets alone, and the load that the wires put on "
               f"their drivers is part of the cell delays.")
    out.append("")
    out.append(f"The table lists the worst slack of each group in run {run}.")
    out.append("")
    rows = [["Group", "Setup (ps)", "Hold (ps)", "Setup startpoint", "Setup endpoint"]]
    for name, label, _ in GROUPS:
        setup = records[(name, "setup")]
        hold = records[(name, "hold")]
        rows.append([label, f"{setup['slack_ps']:.1f}", f"{hold['slack_ps']:.1f}",
                     f"``{setup['start']}``", f"``{setup['end']}``"])
    out += table(rows)
    out.append("")
    out.append("The worst path of each clock falls in these groups:")
    out.append("")
    for fields in worst:
        out.append(f"- {fields['clock']} {fields['check']} at the {fields['corner']} corner, "
                   f"{fields['slack_ps']} ps, group {fields['group']}")
    out.append("")

    for name, label, description in GROUPS:
        out += [label, "-" * len(label), "", f"Paths {description}.", ""]
        for check, corner in CHECKS:
            record = records[(name, check)]
            facts = analyse(record)
            out.append(f"{check.capitalize()} at the {corner} corner: slack {ps(record['slack_ps'])}, "
                       f"from ``{record['start']}`` ({record['launch_clock']}) to ``{record['end']}`` "
                       f"({record['capture_clock']}), data arrival {ps(record['arrival_ps'])} against "
                       f"{ps(record['required_ps'])} required.")
            out += ["", ".. code-block:: text", ""]
            out += ["   " + line for line in excerpt(record, facts)]
            out += ["", where_delay_goes(record, facts), ""]
            sentence = next_setup(record, facts) if check == "setup" else next_hold(record, facts)
            out += [f".. next-step: {name} {check}", "", f"*Next to try.* {sentence}", ""]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="path report of the slow corner")
    parser.add_argument("--fast", required=True, help="path report of the fast corner")
    parser.add_argument("--run", required=True, help="name of the run that made the reports")
    parser.add_argument("--title", default="Worst paths by group")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        records = {}
        worst = []
        for report, (check, corner) in ((arguments.slow, CHECKS[0]), (arguments.fast, CHECKS[1])):
            found, worst_lines = read_report(report)
            wrong = [key for key in found if key[1] != check]
            if wrong:
                raise Unreadable(f"{report}: holds {wrong[0][1]} paths, expected {check} at the {corner} corner")
            missing = [name for name, _, _ in GROUPS if (name, check) not in found]
            if missing:
                raise Unreadable(f"{report}: no section for group(s) {', '.join(missing)}")
            if len(worst_lines) != 2:
                raise Unreadable(f"{report}: expected two WORST lines, found {len(worst_lines)}")
            records.update(found)
            worst += worst_lines
        text = write_rst(records, worst, arguments.run, [arguments.slow, arguments.fast], arguments.title)
    except Unreadable as fault:
        print(f"path_summary: FAIL: {fault}")
        return 1

    Path(arguments.output).write_text(text)
    for name, _, _ in GROUPS:
        for check, corner in CHECKS:
            record = records[(name, check)]
            facts = analyse(record)
            print(f"SUMMARY group={name} check={check} corner={corner} slack_ps={record['slack_ps']:.1f} "
                  f"cells_ps={facts['cell_total']:.1f} wires_ps={facts['wire_total']:.1f} "
                  f"start_ps={facts['start_delay']:.1f} skew_effect_ps={facts['skew_effect']:.1f} "
                  f"stages={len(facts['cells'])}")
    print(f"path_summary: {len(records)} paths of run {arguments.run} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
