#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : shift simulation of the stitched scan chains
# ==============================================================================

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCAN_PORTS     = 16
PROBE_CYCLES   = 8
PERIOD_NS      = 10
REPORT_LIMIT   = 20
BENCH_TOP      = "scan_shift_tb"
DUT_PATH       = f"{BENCH_TOP}.dut"
SEQUENTIAL     = re.compile(r"\balways\s*@\s*\(\s*posedge\b")
ASSIGNMENT     = re.compile(r"^\s*assign\s+(\w+)\s*=\s*(~?)\s*(\w+)\s*;\s*$", re.M)
MODULE         = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
DIRECTION      = re.compile(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
INSTANCE       = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION     = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
NET_ALIAS      = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", re.M)


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Chain description
# ------------------------------------------------------------------------------

# Each line holds chain, position, register and polarity, where the polarity
# tells whether the register holds the scan input bit or its complement.
def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[3] not in ("direct", "inverted"):
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        chain, position = int(fields[0]), int(fields[1])
        register = fields[2].replace("\\", "")
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        flops.append((register, fields[3] == "inverted"))
    if sorted(chains) != list(range(SCAN_PORTS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {SCAN_PORTS - 1}")
    return [chains[chain] for chain in range(SCAN_PORTS)]


# ------------------------------------------------------------------------------
# Cell models and netlist
# ------------------------------------------------------------------------------

# Pin directions of every cell, and the single-input cells that pass their
# input through, inverted or not.
def read_cell_models(paths):
    cells = {}
    for path in paths:
        for name, _, body in MODULE.findall(Path(path).read_text()):
            outputs = [pin for kind, pin in DIRECTION.findall(body) if kind == "output"]
            inputs  = [pin for kind, pin in DIRECTION.findall(body) if kind == "input"]
            passing = None
            match = ASSIGNMENT.search(body)
            if len(inputs) == 1 and len(outputs) == 1 and match \
                    and match.group(1) == outputs[0] and match.group(3) == inputs[0]:
                passing = match.group(2) == "~"
            cells[name] = {
                "outputs":    set(outputs),
                "inputs":     inputs,
                "passing":    passing,
                "sequential": bool(SEQUENTIAL.search(body)),
            }
    return cells


def net_name(text):
    return text.strip().lstrip("\\")


# Driver of every net, net aliases, and the flops of the kit by instance name
def read_netlist(path, cells, kit_cells):
    text = Path(path).read_text()
    drivers, flops = {}, set()
    for master, instance, connections in INSTANCE.findall(text):
        cell = cells.get(master)
        if cell is None:
            continue
        if master in kit_cells and cell["sequential"]:
            flops.add(net_name(instance))
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
        for pin in cell["outputs"]:
            if pin in pins:
                drivers[pins[pin]] = (net_name(instance), master, pin, pins)
    aliases = {net_name(left): net_name(right) for left, right in NET_ALIAS.findall(text)}
    return drivers, aliases, flops


# Walks back from a scan output through buffers and inverters to the flop
# that drives it, and returns that flop and the number of inversions between
# its output pin and the port.
def trace_scan_output(port, drivers, aliases, cells):
    net, inversions, seen = port, 0, set()
    while net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            fail(f"{port}: no driver found for net {net}")
        instance, master, pin, pins = drivers[net]
        cell = cells[master]
        if cell["sequential"]:
            return instance, pin, inversions
        if cell["passing"] is None:
            fail(f"{port}: driven through {instance} ({master}), neither buffer nor inverter")
        inversions += cell["passing"]
        net = pins[cell["inputs"][0]]
    fail(f"{port}: loop at net {net}")


# ------------------------------------------------------------------------------
# Patterns
# ------------------------------------------------------------------------------

# Per chain: alternating bits, a walking one, a walking zero, then random bits,
# each a longest chain long, so that every flop sees every part.
def chain_stream(chain, length):
    draw         = random.Random(chain)
    alternating  = [(chain + cycle) % 2 for cycle in range(length)]
    walking_one  = [1] + [0] * (length - 1)
    walking_zero = [0] + [1] * (length - 1)
    random_bits  = [draw.getrandbits(1) for _ in range(length)]
    return alternating + walking_one + walking_zero + random_bits


def hex_word(bits):
    value = sum(bit << index for index, bit in enumerate(bits))
    return f"{value:0{(len(bits) + 3) // 4}x}"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist",      required=True)
    parser.add_argument("--chains",       required=True)
    parser.add_argument("--cell-models",  required=True)
    parser.add_argument("--models",       nargs="+", required=True)
    parser.add_argument("--physical",     nargs="*", default=[])
    parser.add_argument("--spares",       help="spare cell list of the placement, whose flops join no chain")
    parser.add_argument("--bench",        required=True)
    parser.add_argument("--out",          required=True)
    parser.add_argument("--simulate",     required=True,
                        help="simulator command with {sources} and {top}")
    args = parser.parse_args()
    start = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    for path in [args.netlist, args.chains, args.cell_models, args.bench, *args.models]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    chains = read_chains(args.chains)
    kit_cells = read_cell_models([args.cell_models])
    cells = {**kit_cells, **read_cell_models(args.models)}
    drivers, aliases, netlist_flops = read_netlist(args.netlist, cells, kit_cells)

    # Spare flops stand outside the chains
    if args.spares:
        if not Path(args.spares).is_file():
            fail(f"missing input {args.spares}")
        spares = set()
        for number, line in enumerate(Path(args.spares).read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{args.spares}:{number}: unparsed line '{line}'")
            spares.add(fields[0])
        netlist_flops -= spares

    # Every flop of the netlist in exactly one chain
    described = [register for flops in chains for register, _ in flops]
    unstitched = netlist_flops - set(described)
    unknown = set(described) - netlist_flops
    if unstitched or unknown or len(described) != len(set(described)):
        fail(f"{len(netlist_flops)} flops in the netlist, {len(described)} in the description "
             f"({len(set(described))} distinct); not described: {sorted(unstitched)[:5]}, "
             f"not in the netlist: {sorted(unknown)[:5]}")

    # Output polarity of each chain
    lengths = [len(flops) for flops in chains]
    longest = max(lengths)
    output_inverted = []
    for chain, flops in enumerate(chains):
        port = f"scan_out[{chain}]"
        flop, pin, inversions = trace_scan_output(port, drivers, aliases, cells)
        last_register, last_inverted = flops[-1]
        if flop != last_register:
            fail(f"{port} is driven by {flop}, the description ends chain {chain} on {last_register}")
        if pin != "QN":
            fail(f"{port} is driven by pin {pin} of {flop}, expected QN")
        output_inverted.append((last_inverted + 1 + inversions) % 2 == 1)

    # Stimulus and expected port values
    streams = [chain_stream(chain, longest) for chain in range(SCAN_PORTS)]
    cycles = len(streams[0])
    stimulus, expected, checked = [], [], []
    port_bits = [0] * SCAN_PORTS
    for cycle in range(cycles):
        expect, mask = [], []
        for chain in range(SCAN_PORTS):
            source = cycle - lengths[chain] + 1
            known = source >= 0
            expect.append(streams[chain][source] ^ output_inverted[chain] if known else 0)
            mask.append(int(known))
            port_bits[chain] += known
        stimulus.append(hex_word([streams[chain][cycle] for chain in range(SCAN_PORTS)]))
        expected.append(hex_word(expect))
        checked.append(hex_word(mask))

    # Expected QN of every flop in the last cycles, in description order
    registers, flop_expected = [], []
    for chain, flops in enumerate(chains):
        for position, (register, inverted) in enumerate(flops):
            values = []
            for probe in range(PROBE_CYCLES):
                cycle = cycles - PROBE_CYCLES + probe
                values.append(1 - (streams[chain][cycle - position] ^ inverted))
            registers.append((chain, position, register))
            flop_expected.append(hex_word(values))

    # Generated sources
    (out / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (out / "expected.hex").write_text("\n".join(expected) + "\n")
    (out / "checked.hex").write_text("\n".join(checked) + "\n")
    (out / "flops.hex").write_text("\n".join(flop_expected) + "\n")
    probes = [f"  assign qn[{index}] = {DUT_PATH}.{escaped(register)}.QN;"
              for index, (_, _, register) in enumerate(registers)]
    (out / "scan_layout.sv").write_text("\n".join([
        f"// Generated by scripts/scan_shift.py from {args.chains}; do not edit",
        "",
        "package scan_layout_pkg;",
        f"  localparam int    CHAINS        = {SCAN_PORTS};",
        f"  localparam int    FLOPS         = {len(registers)};",
        f"  localparam int    CYCLES        = {cycles};",
        f"  localparam int    PROBE_CYCLES  = {PROBE_CYCLES};",
        f"  localparam int    REPORT_LIMIT  = {REPORT_LIMIT};",
        f"  localparam real   PERIOD_NS     = {PERIOD_NS}.0;",
        f'  localparam string STIMULUS_FILE = "{out / "stimulus.hex"}";',
        f'  localparam string EXPECTED_FILE = "{out / "expected.hex"}";',
        f'  localparam string CHECKED_FILE  = "{out / "checked.hex"}";',
        f'  localparam string FLOPS_FILE    = "{out / "flops.hex"}";',
        "endpackage",
        "",
        "module scan_flop_outputs (",
        f"  output logic [{len(registers) - 1}:0] qn",
        ");",
        *probes,
        "endmodule",
        "",
    ]))

    # Physical cells have no function and no ports.
    stubs = [f"module {name};\nendmodule\n" for name in args.physical if name not in cells]
    (out / "physical_cells.v").write_text(
        "// Generated by scripts/scan_shift.py: empty physical cells; do not edit\n" + "".join(stubs))

    sources = [out / "scan_layout.sv", Path(args.bench), Path(args.netlist),
               Path(args.cell_models), *map(Path, args.models), out / "physical_cells.v"]
    (out / "sources.f").write_text("".join(f"{Path(path).resolve()}\n" for path in sources))

    # Simulation
    command = shlex.split(args.simulate.format(sources=out / "sources.f", top=BENCH_TOP))
    log_path = out / "simulation.log"
    simulation_start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out).returncode
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    simulation_time = time.time() - simulation_start
    log_text = log_path.read_text()

    # Results
    port_errors = [0] * SCAN_PORTS
    for match in re.finditer(r"^SCAN PORT MISMATCH chain=(\d+) cycle=(\d+) expected=(\S+) got=(\S+)",
                             log_text, re.M):
        print(f"  scan_out[{match.group(1)}] cycle {match.group(2)}: "
              f"expected {match.group(3)}, got {match.group(4)}")
    for match in re.finditer(r"^SCAN PORT ERRORS chain=(\d+) count=(\d+)", log_text, re.M):
        port_errors[int(match.group(1))] = int(match.group(2))
    for match in re.finditer(r"^SCAN FLOP MISMATCH index=(\d+) cycle=(\d+) expected=(\S+) got=(\S+)",
                             log_text, re.M):
        chain, position, register = registers[int(match.group(1))]
        print(f"  chain {chain} position {position} {register} cycle {match.group(2)}: "
              f"QN expected {match.group(3)}, got {match.group(4)}")
    summary = re.findall(r"^SCAN SUMMARY port_bits=(\d+) port_errors=(\d+) port_unknown=(\d+) "
                         r"flop_bits=(\d+) flop_errors=(\d+) flop_unknown=(\d+)$", log_text, re.M)

    print(f"{'chain':>5} {'flops':>6} {'scan_out':>9} {'bits':>6} {'errors':>7}")
    for chain in range(SCAN_PORTS):
        polarity = "inverted" if output_inverted[chain] else "direct"
        print(f"{chain:>5} {lengths[chain]:>6} {polarity:>9} {port_bits[chain]:>6} {port_errors[chain]:>7}")

    if len(summary) != 1:
        fail(f"the simulation printed no summary (exit {status}), log {log_path}")
    port_checked, port_failed, port_unknown, flop_checked, flop_failed, flop_unknown = map(int, summary[0])
    figures = (f"{SCAN_PORTS} chains, {min(lengths)} to {longest} flops a chain ({len(registers)}), "
               f"{cycles} shift cycles at {PERIOD_NS} ns, {port_checked} scan_out bits checked "
               f"({port_failed} wrong, {port_unknown} unknown), {flop_checked} flop bits checked "
               f"({flop_failed} wrong, {flop_unknown} unknown), simulation {simulation_time:.1f} s, "
               f"total {time.time() - start:.1f} s")
    if port_checked != sum(port_bits) or flop_checked != len(registers) * PROBE_CYCLES:
        fail(f"the simulation checked {port_checked} port and {flop_checked} flop bits, "
             f"expected {sum(port_bits)} and {len(registers) * PROBE_CYCLES}; {figures}")
    if status != 0 or port_failed or flop_failed:
        fail(f"{figures}; exit {status}, log {log_path}")
    print(f"scan-shift: PASS: {figures}")


if __name__ == "__main__":
    main()
