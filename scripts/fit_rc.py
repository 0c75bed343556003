#!/usr/bin/env python3
# ==============================================================================
# fit_rc.py : estimate wire values fitted to extraction
# ==============================================================================

import argparse
import re
import sys
import zlib
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

GENERATOR = "scripts/fit_rc.py"

# A layer or via set whose share of the estimate is smaller keeps its value
MIN_SHARE = 0.005


def fail(message):
    print(f"fit_rc: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# SPEF totals
# ------------------------------------------------------------------------------

# Total capacitance (pF) and the sum of the resistors (ohm) of every net. The
# capacitance is the D_NET total, couplings included.
def spef_totals(path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    units = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if section == "map" and word[1:].isdigit():
                    names[word] = line.split(None, 1)[1].strip()
                elif word in ("*C_UNIT", "*R_UNIT"):
                    _, value, unit = line.split()
                    units[word] = (float(value), unit.upper())
                elif word == "*NAME_MAP":
                    section = "map"
                elif word == "*D_NET":
                    _, key, total = line.split()
                    net = names.get(key, key)
                    capacitance[net] = float(total)
                    resistance[net] = 0.0
                    section = "net"
                elif word == "*RES":
                    section = "res"
                elif word == "*END":
                    section = None
                elif section == "map":
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        fail(f"{path}: units {units}, not 1 PF and 1 OHM")
    if not capacitance:
        fail(f"{path} holds no nets")
    return capacitance, resistance


def read_all(paths, threads):
    with ProcessPoolExecutor(max_workers=threads) as pool:
        return dict(zip(paths, pool.map(spef_totals, paths)))


# ------------------------------------------------------------------------------
# Values in force
# ------------------------------------------------------------------------------

def tcl_value(text, name):
    match = re.search(rf"^set\s+{re.escape(name)}\s+\{{([^}}]*)\}}", text, re.M)
    if not match:
        fail(f"no {name} in the technology set-up")
    return match.group(1).split()


# Values as the technology set-up gives them, or as an estimate file sets them
def values_in_force(tech_path, estimates_path):
    tech = Path(tech_path).read_text()
    values = {"layer": {}, "via": {}, "power": {}}
    fields = tcl_value(tech, "layer_rc")
    for index in range(0, len(fields), 3):
        values["layer"][fields[index]] = (float(fields[index + 1]), float(fields[index + 2]))
    fields = tcl_value(tech, "via_rc")
    for index in range(0, len(fields), 2):
        values["via"][fields[index]] = float(fields[index + 1])
    fields = tcl_value(tech, "power_layer_rc")
    for index in range(0, len(fields), 2):
        values["power"][fields[index]] = float(fields[index + 1])
    resistance, capacitance = map(float, tcl_value(tech, "wire_rc_signal"))
    values["signal"] = (resistance, capacitance, resistance, capacitance)
    values["clock"] = tuple(map(float, tcl_value(tech, "wire_rc_clock")))
    if not estimates_path:
        return values

    text = Path(estimates_path).read_text()
    for kind in ("layer", "via", "power"):
        for name, value in re.findall(rf"^set\s+rc_{kind}\((\w+)\)\s+(\{{[^}}]*\}}|\S+)", text, re.M):
            numbers = tuple(float(x) for x in value.strip("{}").split())
            values[kind][name] = numbers if kind == "layer" else numbers[0]
    for kind in ("signal", "clock"):
        match = re.search(rf"^set\s+rc_wire_{kind}\s+\{{([^}}]*)\}}", text, re.M)
        if not match:
            fail(f"{estimates_path} sets no rc_wire_{kind}")
        values[kind] = tuple(float(x) for x in match.group(1).split())
    return values


# ------------------------------------------------------------------------------
# Least squares with the total held
# ------------------------------------------------------------------------------

# Minimizes the squared error over the nets while the summed estimate equals
# the extracted total. Columns are scaled to one before the solve.
def constrained_fit(matrix, target, total):
    scale = np.abs(matrix).sum(axis=0)
    scale[scale == 0] = 1.0
    scaled = matrix / scale
    sums = scaled.sum(axis=0)
    count = scaled.shape[1]
    system = np.zeros((count + 1, count + 1))
    system[:count, :count] = 2.0 * scaled.T @ scaled
    system[:count, count] = sums
    system[count, :count] = sums
    right = np.concatenate([2.0 * scaled.T @ target, [total]])
    solution = np.linalg.solve(system, right)
    return solution[:count] / scale


def predict(names, sensitivity, values, size):
    return sum((sensitivity[name] * values[name] for name in names), np.zeros(size))


# Fits the named values of one quantity. sensitivity[name] holds each net's
# change per unit of the value, and fixed the part of the estimate that the
# named values leave. A value that comes out at 0 or below keeps the value
# in force and the others are fitted again.
def fit_values(names, sensitivity, fixed, extracted, total, in_force, notes):
    free = list(names)
    while free:
        held = fixed + predict([n for n in names if n not in free], sensitivity, in_force, len(fixed))
        matrix = np.column_stack([sensitivity[name] for name in free])
        fitted = dict(zip(free, constrained_fit(matrix, extracted - held, total - held.sum())))
        worst = min(free, key=lambda name: fitted[name])
        if fitted[worst] > 0:
            return {**in_force, **fitted}
        notes.append(f"  {worst} fits at {fitted[worst]:.4g} and keeps {in_force[worst]:.4g}")
        free.remove(worst)
    return dict(in_force)


def vector(table, nets):
    return np.array([table.get(net, 0.0) for net in nets])


# Change of every net per unit of each value, from the run with that value
# raised by its step
def sensitivities(spef, estimate, names, steps, nets):
    base_c, base_r = (vector(table, nets) for table in spef[(estimate, "base")])
    result = {"c": {}, "r": {}}
    for name in names:
        changed_c, changed_r = (vector(table, nets) for table in spef[(estimate, name)])
        resistance_step, capacitance_step = steps[name]
        if capacitance_step > 0:
            result["c"][name] = (changed_c - base_c) / capacitance_step
        if resistance_step > 0:
            result["r"][name] = (changed_r - base_r) / resistance_step
    return {"c": base_c, "r": base_r}, result


# ------------------------------------------------------------------------------
# Estimate file
# ------------------------------------------------------------------------------

def write_estimates(path, values, source, description):
    lines = [
        f"# Generated by {GENERATOR} from the extraction of {source}; do not edit",
        "",
        *[f"# {line}" for line in description],
        "",
        "# Routing layers: resistance, capacitance",
    ]
    for layer in sorted(values["layer"]):
        resistance, capacitance = values["layer"][layer]
        lines.append(f"set rc_layer({layer})  {{{resistance:.5e} {capacitance:.5e}}}")
    lines += ["", "# Vias"]
    for via in sorted(values["via"]):
        lines.append(f"set rc_via({via})    {values['via'][via]:.5e}")
    lines += ["", "# Power layers, resistance only"]
    for layer in sorted(values["power"]):
        lines.append(f"set rc_power({layer})  {values['power'][layer]:.5e}")
    lines += [
        "",
        "# Placement estimates: horizontal resistance and capacitance, then vertical",
        "set rc_wire_signal {" + " ".join(f"{x:.5e}" for x in values["signal"]) + "}",
        "",
        "# Clock wires for estimators that price them apart; placement estimates",
        "# of the clock trunks follow the layer values",
        "set rc_wire_clock  {" + " ".join(f"{x:.5e}" for x in values["clock"]) + "}",
        "",
        "foreach layer [lsort [array names rc_layer]] {",
        "  set_layer_rc -layer $layer -resistance [lindex $rc_layer($layer) 0] \\",
        "    -capacitance [lindex $rc_layer($layer) 1]",
        "}",
        "foreach via [lsort [array names rc_via]] {",
        "  set_layer_rc -via $via -resistance $rc_via($via)",
        "}",
        "foreach layer [lsort [array names rc_power]] {",
        "  set_layer_rc -layer $layer -resistance $rc_power($layer) -capacitance 0",
        "}",
        "set_wire_rc -signal \\",
        "  -h_resistance [lindex $rc_wire_signal 0] -h_capacitance [lindex $rc_wire_signal 1] \\",
        "  -v_resistance [lindex $rc_wire_signal 2] -v_capacitance [lindex $rc_wire_signal 3]",
        "set_wire_rc -clock -resistance [lindex $rc_wire_clock 0] -capacitance [lindex $rc_wire_clock 1]",
        "",
    ]
    Path(path).write_text("\n".join(lines))


# ------------------------------------------------------------------------------
# Wire delays
# ------------------------------------------------------------------------------

# Sum over the loads of each net of the Elmore delay from its driver, in
# ohm pF, with couplings grounded and each load's input capacitance from the
# pin table. Nets with loops are timed over a spanning tree.
def wire_delays(path, pin_loads):
    names = {}
    delays = {}
    section = None
    net = None

    def finish():
        drivers = [node for node, kind in pins if kind == "driver"]
        loads = [node for node, kind in pins if kind == "load"]
        if len(drivers) != 1 or not loads:
            return
        neighbours = {}
        for first, second, value in resistors:
            neighbours.setdefault(first, []).append((second, value))
            neighbours.setdefault(second, []).append((first, value))
        parent = {drivers[0]: (None, 0.0)}
        order = [drivers[0]]
        for node in order:
            for other, value in neighbours.get(node, ()):
                if other not in parent:
                    parent[other] = (node, value)
                    order.append(other)
        downstream = dict(capacitance)
        for node in reversed(order):
            above, _ = parent[node]
            if above is not None:
                downstream[above] = downstream.get(above, 0.0) + downstream.get(node, 0.0)
        delay = {drivers[0]: 0.0}
        for node in order[1:]:
            above, value = parent[node]
            delay[node] = delay[above] + value * downstream.get(node, 0.0)
        delays[net] = sum(delay.get(node, 0.0) for node in loads)

    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word.startswith("*") and not word[1:2].isdigit():
                if word == "*NAME_MAP":
                    section = "map"
                elif word == "*D_NET":
                    net = names.get(fields[1], fields[1])
                    pins, capacitance, resistors = [], {}, []
                    section = "net"
                elif word in ("*CONN", "*CAP", "*RES"):
                    section = word[1:].lower()
                elif word == "*END":
                    finish()
                    section = None
                elif word == "*I" and section == "conn":
                    node, direction = fields[1], fields[2]
                    if direction == "O":
                        pins.append((node, "driver"))
                    else:
                        cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                        load = pin_loads.get((cell, node.rpartition(":")[2]), 0.0) * 1e-3
                        capacitance[node] = capacitance.get(node, 0.0) + load
                        pins.append((node, "load"))
                elif word == "*P" and section == "conn":
                    pins.append((fields[1], "driver" if fields[2] == "I" else "load"))
                elif section == "map":
                    section = None
            elif section == "map":
                names[word] = fields[1]
            elif section == "cap":
                if len(fields) == 3:
                    capacitance[fields[1]] = capacitance.get(fields[1], 0.0) + float(fields[2])
                elif len(fields) == 4:
                    for node in fields[1:3]:
                        capacitance[node] = capacitance.get(node, 0.0) + float(fields[3])
            elif section == "res" and len(fields) == 4:
                resistors.append((fields[1], fields[2], float(fields[3])))
    if not delays:
        fail(f"{path} gives no wire delays")
    return delays


# ------------------------------------------------------------------------------
# Least-squares step
# ------------------------------------------------------------------------------

def least_squares(arguments):
    prefix = arguments.sensitivity
    steps = {}
    with open(f"{prefix}.steps.tsv") as table:
        next(table)
        for line in table:
            name, resistance_step, capacitance_step = line.split("\t")
            steps[name] = (float(resistance_step), float(capacitance_step))
    layers = [name for name in steps if re.fullmatch(r"M\d+", name)]
    if not layers or "vias" not in steps or not {"h", "v"} <= set(steps):
        fail(f"{prefix}.steps.tsv lacks layers, vias or directions")
    clock_nets = set(Path(f"{prefix}.clock_nets.txt").read_text().split())

    files = {("extraction", "-"): arguments.extraction}
    for estimate, names in (("global_routing", ["base", "vias"] + layers),
                            ("placement", ["base", "vias", "h", "v"] + layers)):
        for name in names:
            files[(estimate, name)] = f"{prefix}.{estimate}.{name}.spef"
    for path in files.values():
        if not Path(path).exists():
            fail(f"missing {path}")
    totals = read_all(list(files.values()), arguments.threads)
    spef = {key: totals[path] for key, path in files.items()}

    in_force = values_in_force(arguments.tech, arguments.estimates)
    fitted = {kind: (dict(value) if isinstance(value, dict) else value)
              for kind, value in in_force.items()}
    extracted_c, extracted_r = spef[("extraction", "-")]
    summary = [f"Fit of the estimates to {arguments.extraction}", ""]
    notes = []
    counts = {}

    # Global-route estimate: per-layer values and one scale on the vias
    nets = sorted(set(spef[("global_routing", "base")][0]) & set(extracted_c))
    counts["global_routing"] = len(nets)
    base, sensitivity = sensitivities(spef, "global_routing", layers + ["vias"], steps, nets)
    target = {"c": vector(extracted_c, nets), "r": vector(extracted_r, nets)}
    whole = {"c": target["c"].sum(), "r": target["r"].sum()}
    current = {"c": {layer: in_force["layer"][layer][1] for layer in layers},
               "r": {layer: in_force["layer"][layer][0] for layer in layers}}
    current["r"]["vias"] = 1.0
    held_out = np.array([zlib.crc32(net.encode()) % 2 == 1 for net in nets])

    summary.append(f"Global-route estimate, {len(nets)} nets")
    result = {}
    for quantity in ("c", "r"):
        names = []
        for name, values in sensitivity[quantity].items():
            share = (values * current[quantity][name]).sum() / base[quantity].sum()
            if share >= MIN_SHARE:
                names.append(name)
            else:
                summary.append(f"  {quantity.upper()} of {name} keeps its value, "
                               f"{100 * share:.2f} % of the estimate")
        fixed = base[quantity] - predict(names, sensitivity[quantity], current[quantity], len(nets))
        result[quantity] = fit_values(names, sensitivity[quantity], fixed, target[quantity],
                                      whole[quantity], current[quantity], notes)
        after = fixed + predict(names, sensitivity[quantity], result[quantity], len(nets))
        summary.append(f"  {quantity.upper()} total: extracted {whole[quantity]:.6g}, "
                       f"in force {base[quantity].sum():.6g}, fitted {after.sum():.6g}")

        # Fitted on one half of the nets and judged on the other
        kept = ~held_out
        half = fit_values(names, {n: v[kept] for n, v in sensitivity[quantity].items()},
                          fixed[kept], target[quantity][kept], target[quantity][kept].sum(),
                          current[quantity], [])
        judged = fixed[held_out] + predict(names, {n: v[held_out] for n, v in sensitivity[quantity].items()},
                                           half, int(held_out.sum()))
        summary.append(f"  {quantity.upper()} on the held-out half: "
                       f"{100 * (judged.sum() / target[quantity][held_out].sum() - 1):+.2f} %")

    for layer in layers:
        fitted["layer"][layer] = (result["r"][layer], result["c"][layer])
    via_scale = result["r"]["vias"]
    fitted["via"] = {via: value * via_scale for via, value in in_force["via"].items()}
    summary.append("  layer   R in force   R fitted     C in force   C fitted")
    for layer in layers:
        summary.append(f"  {layer:<6s}  {in_force['layer'][layer][0]:.4e}   {fitted['layer'][layer][0]:.4e}   "
                       f"{in_force['layer'][layer][1]:.4e}   {fitted['layer'][layer][1]:.4e}")
    summary.append(f"  vias scaled by {via_scale:.4f}")

    # Placement estimate: horizontal and vertical wire values, with the clock
    # trunks' layers and the vias as fitted above
    nets = sorted(set(spef[("placement", "base")][0]) & set(extracted_c))
    counts["placement"] = len(nets)
    base, sensitivity = sensitivities(spef, "placement", layers + ["vias", "h", "v"], steps, nets)
    target = {"c": vector(extracted_c, nets), "r": vector(extracted_r, nets)}
    whole = {"c": target["c"].sum(), "r": target["r"].sum()}
    estimated = set(nets)
    missing = [net for net in extracted_c if net not in estimated]
    summary.append("")
    summary.append(f"Placement estimate, {len(nets)} nets; {len(missing)} extracted nets have no estimate "
                   f"and hold {1000 * sum(extracted_c[net] for net in missing):.1f} fF")
    h_r, h_c, v_r, v_c = in_force["signal"]
    current = {"c": {"h": h_c, "v": v_c}, "r": {"h": h_r, "v": v_r}}
    layer_moves = {"c": {layer: fitted["layer"][layer][1] - in_force["layer"][layer][1] for layer in layers},
                   "r": {layer: fitted["layer"][layer][0] - in_force["layer"][layer][0] for layer in layers}}
    layer_moves["r"]["vias"] = via_scale - 1.0
    placed = {}
    for quantity in ("c", "r"):
        moved = [name for name in layer_moves[quantity] if name in sensitivity[quantity]]
        fixed = base[quantity] + predict(moved, sensitivity[quantity], layer_moves[quantity], len(nets)) \
            - predict(["h", "v"], sensitivity[quantity], current[quantity], len(nets))
        placed[quantity] = fit_values(["h", "v"], sensitivity[quantity], fixed, target[quantity],
                                      whole[quantity], current[quantity], notes)
        after = fixed + predict(["h", "v"], sensitivity[quantity], placed[quantity], len(nets))
        summary.append(f"  {quantity.upper()} total: extracted {whole[quantity]:.6g}, "
                       f"in force {base[quantity].sum():.6g}, fitted {after.sum():.6g}")
    fitted["signal"] = (placed["r"]["h"], placed["c"]["h"], placed["r"]["v"], placed["c"]["v"])
    summary.append(f"  horizontal  R {h_r:.4e} -> {fitted['signal'][0]:.4e}   C {h_c:.4e} -> {fitted['signal'][1]:.4e}")
    summary.append(f"  vertical    R {v_r:.4e} -> {fitted['signal'][2]:.4e}   C {v_c:.4e} -> {fitted['signal'][3]:.4e}")

    # Clock wires by the ratio of extracted to estimated length over the
    # clock nets
    is_clock = np.array([net in clock_nets for net in nets])
    clock_values = []
    for quantity in ("r", "c"):
        length = sum(values[is_clock] for name, values in sensitivity[quantity].items() if name != "vias")
        if length.sum() <= 0:
            fail("the clock nets have no estimated length")
        clock_values.append(target[quantity][is_clock].sum() / length.sum())
    fitted["clock"] = tuple(clock_values)
    summary.append(f"  clock wires, {int(is_clock.sum())} nets: R {fitted['clock'][0]:.4e}  C {fitted['clock'][1]:.4e}")
    summary += notes

    description = [
        "Resistance in kohm/um and capacitance in fF/um, fitted by least squares over",
        f"{counts['global_routing']} nets (global route) and {counts['placement']} nets (placement)",
        "to the platform's extraction rules. Vias in kohm each.",
    ]
    write_estimates(arguments.output, fitted, arguments.source, description)
    summary.append("")
    summary.append(f"Written: {arguments.output}")
    Path(arguments.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


# ------------------------------------------------------------------------------
# Delay-ratio step
# ------------------------------------------------------------------------------

# The least-squares resistance matches the summed resistors of each net, but
# not where they sit: the placement estimate has no vias and spreads their
# resistance along the wire. Every resistance of an estimate is therefore
# scaled by one ratio, which makes its summed Elmore wire delay over all loads
# equal to that of extraction. The capacitance stays as fitted.
def delay_ratio(arguments):
    pin_loads = {}
    with open(arguments.pin_loads) as table:
        next(table)
        for line in table:
            cell, pin, capacitance = line.split("\t")
            pin_loads[(cell, pin)] = float(capacitance)
    paths = [arguments.extraction, arguments.placement_spef, arguments.global_routing_spef]
    for path in paths:
        if not Path(path).exists():
            fail(f"missing {path}")
    with ProcessPoolExecutor(max_workers=arguments.threads) as pool:
        extracted, placed, routed = pool.map(wire_delays, paths, [pin_loads] * len(paths))

    fitted = values_in_force(arguments.tech, arguments.estimates)
    summary = [f"Wire delay ratio against {arguments.extraction}", ""]
    ratios = {}
    for name, estimated in (("placement", placed), ("global_routing", routed)):
        nets = [net for net in estimated if net in extracted]
        extracted_sum = sum(extracted[net] for net in nets)
        estimated_sum = sum(estimated[net] for net in nets)
        ratios[name] = extracted_sum / estimated_sum
        summary.append(f"  {name:<15s} {len(nets):6d} nets, Elmore sum {estimated_sum:.6g} against "
                       f"{extracted_sum:.6g} ohm pF, resistance scaled by {ratios[name]:.4f}")

    routed_ratio = ratios["global_routing"]
    placed_ratio = ratios["placement"]
    fitted["layer"] = {layer: (resistance * routed_ratio, capacitance)
                       for layer, (resistance, capacitance) in fitted["layer"].items()}
    fitted["via"] = {via: resistance * routed_ratio for via, resistance in fitted["via"].items()}
    h_r, h_c, v_r, v_c = fitted["signal"]
    fitted["signal"] = (h_r * placed_ratio, h_c, v_r * placed_ratio, v_c)
    clock_r, clock_c = fitted["clock"]
    fitted["clock"] = (clock_r * placed_ratio, clock_c)

    description = [
        "Resistance in kohm/um and capacitance in fF/um, fitted by least squares to the",
        "platform's extraction rules. The resistance of each estimate is then scaled to",
        f"the extracted Elmore wire delay: placement by {placed_ratio:.4f}, global route by",
        f"{routed_ratio:.4f}. Vias in kohm each.",
    ]
    write_estimates(arguments.output, fitted, arguments.source, description)
    summary.append("")
    summary.append(f"Written: {arguments.output}")
    with open(arguments.summary, "a") as text:
        text.write("\n" + "\n".join(summary) + "\n")
    print("\n".join(summary))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    first = steps.add_parser("least-squares")
    first.add_argument("--sensitivity", required=True, help="prefix of the sensitivity run")
    first.add_argument("--estimates", default="", help="estimate file in force for that run")

    second = steps.add_parser("delay-ratio")
    second.add_argument("--estimates", required=True, help="least-squares estimate file")
    second.add_argument("--placement-spef", required=True)
    second.add_argument("--global-routing-spef", required=True)
    second.add_argument("--pin-loads", required=True)

    for step in (first, second):
        step.add_argument("--extraction", required=True, help="SPEF of the routed database")
        step.add_argument("--tech", required=True)
        step.add_argument("--source", required=True, help="database named in the output")
        step.add_argument("--output", required=True)
        step.add_argument("--summary", required=True)
        step.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    if arguments.step == "least-squares":
        least_squares(arguments)
    else:
        delay_ratio(arguments)


if __name__ == "__main__":
    main()
