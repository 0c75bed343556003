#!/usr/bin/env python3
# =============================================================================
# tech_setup.py : technology set-up from the installed ASAP7 platform
# =============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Choices
# -----------------------------------------------------------------------------

# The first flavour gives the flip-flops, clock buffers, ties, taps and fill.
FLAVOURS = [("LVT", "L"), ("SLVT", "SL")]

CORNERS = {
    "slow":    "WC",
    "fast":    "BC",
    "typical": "TC",
}

# Macros of qot; a derivative names its own with --macros
MACROS = ["fakeregfile_128x64", "fakeram_256x64"]

CLOCK_GATE = "ICGx1_ASAP7_75t_L"

SIGNAL_LAYERS    = ["M2", "M3", "M4", "M5", "M6", "M7"]
PIN_ACCESS_LAYER = "M1"
POWER_LAYERS     = ["M8", "M9"]

CTS_BUFFERS  = ["BUFx4", "BUFx8", "BUFx12", "BUFx16f"]
HOLD_BUFFERS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
FILL_CELLS   = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4",
                "DECAPx6", "DECAPx10"]
TAP_CELL     = "TAPCELL"
TIE_HIGH     = ("TIEHIx1", "H")
TIE_LOW      = ("TIELOx1", "L")

# Barred cells, each with its reason. Every pattern must match kit cells.
DONT_USE = [
    ("DFFHQx4_*",           "no scan twin (Q output, SDFHx4 has QN)"),
    ("DFFLQx4_*",           "no scan twin (Q output, SDFLx4 has QN)"),
    ("DFFASRHQNx1_*",       "asynchronous set and clear, no scan twin"),
    ("DHLx*",               "latch, no scan twin"),
    ("DLLx*",               "latch, no scan twin"),
    ("ICGx2*",              "clock gate other than the one instantiated"),
    ("ICGx3*",              "clock gate other than the one instantiated"),
    ("ICGx4*",              "clock gate other than the one instantiated"),
    ("ICGx5*",              "clock gate other than the one instantiated"),
    ("ICGx6*",              "clock gate other than the one instantiated"),
    ("ICGx8*",              "clock gate other than the one instantiated"),
    ("ICGx1_ASAP7_75t_SL",  "clock gate other than the one instantiated"),
    ("DFF*_ASAP7_75t_SL",   "flip-flops and clock pins in the first flavour only"),
    ("SDF*_ASAP7_75t_SL",   "flip-flops and clock pins in the first flavour only"),
    ("*xp33_*",             "weakest drive, slew-bound at 0.63 V on long nets"),
]

# Synthesis also keeps out the scan flip-flops, which scan insertion swaps
# in later, and the delay cells, which only hold repair may place.
SYNTH_DONT_USE = [
    ("SDF*",                "scan flip-flop, placed by scan insertion"),
    ("HB*",                 "delay cell, for hold repair only"),
]


# -----------------------------------------------------------------------------
# Kit queries
# -----------------------------------------------------------------------------

def fail(message):
    print(f"tech_setup: error: {message}", file=sys.stderr)
    sys.exit(1)


def require(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def liberty_cells(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", read_text(path), re.M)


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def glob_match(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(regex, name) is not None


def make_list(values):
    return " ".join(str(value) for value in values)


def tcl_list(values):
    return "{" + make_list(values) + "}"


# -----------------------------------------------------------------------------
# Liberty files by corner
# -----------------------------------------------------------------------------

def corner_libraries(platform, config, macros):
    library_dir = platform / "lib" / "NLDM"
    libraries = {}
    for role, corner in CORNERS.items():
        match = re.search(rf"^export {corner}_NLDM_LIB_FILES_T\s*=\s*((?:.*\\\n)*.*)$",
                          config, re.M)
        if not match:
            fail(f"no {corner}_NLDM_LIB_FILES_T in the platform's config.mk")
        templates = re.findall(r"\$\(LIB_DIR\)/(\S+)", match.group(1))
        files = []
        for _, tag in FLAVOURS:
            for template in templates:
                files.append(require(library_dir / template.replace("PLACEHOLDER", tag)))
        for macro in macros:
            files.append(require(library_dir / f"{macro}.lib"))
        libraries[role] = files
    return libraries


# -----------------------------------------------------------------------------
# Wire resistance and capacitance
# -----------------------------------------------------------------------------

def platform_rc(platform):
    text = require(platform / "setRC.tcl").read_text()
    layers = re.findall(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)",
                        text, re.M)
    vias = re.findall(r"^set_layer_rc -via (\S+) -resistance (\S+)", text, re.M)
    wires = dict((kind, (resistance, capacitance)) for kind, resistance, capacitance in
                 re.findall(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)",
                            text, re.M))
    if not layers or not vias or set(wires) != {"signal", "clock"}:
        fail("setRC.tcl has no per-layer, via or wire values")
    named = [layer for layer, _, _ in layers]
    for layer in [PIN_ACCESS_LAYER] + SIGNAL_LAYERS:
        if layer not in named:
            fail(f"setRC.tcl has no value for {layer}")
    return layers, vias, wires


# The platform gives the power layers no resistance, which stops the drop
# analysis; take the extraction rules' value at minimum width.
def power_layer_resistance(platform):
    text = require(platform / "rcx_patterns.rules").read_text()
    values = []
    for layer in POWER_LAYERS:
        number = layer.lstrip("M")
        match = re.search(rf"^Metal {number} RESOVER 0\nDIST count \d+ width \S+\n"
                          rf"\S+ \S+ \S+ (\S+)", text, re.M)
        if not match:
            fail(f"no resistance for {layer} in the extraction rules")
        values.append((layer, match.group(1)))
    return values


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7"))
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--macros", nargs="+", default=MACROS)
    arguments = parser.parse_args()
    macros = arguments.macros

    platform = Path(arguments.platform)
    out = Path(arguments.out)
    config = require(platform / "config.mk").read_text()
    primary_tag = FLAVOURS[0][1]

    # Views
    tech_lef = require(platform / "lef" / "asap7_tech_1x_201209.lef")
    cell_lefs = [require(platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
                 for _, tag in FLAVOURS]
    cell_gds = [require(platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds")
                for _, tag in FLAVOURS]
    macro_lefs = [require(platform / "lef" / f"{macro}.lef") for macro in macros]
    libraries = corner_libraries(platform, config, macros)

    # Cells of the kit
    timed_cells = set()
    for path in libraries["slow"]:
        timed_cells.update(liberty_cells(path))
    physical_cells = set()
    for path in cell_lefs:
        physical_cells.update(lef_macros(path))
    for macro, path in zip(macros, macro_lefs):
        if macro not in lef_macros(path) or macro not in timed_cells:
            fail(f"{macro} lacks a LEF or a slow Liberty view")

    # Cell lists
    def cell(base, tag=primary_tag):
        return f"{base}_ASAP7_75t_{tag}"

    cts_buffers = [cell(base) for base in CTS_BUFFERS]
    hold_buffers = [cell(base) for base in HOLD_BUFFERS]
    fill_cells = [cell(base) for base in FILL_CELLS]
    tap_cell = cell(TAP_CELL)
    tie_high = [cell(TIE_HIGH[0]), TIE_HIGH[1]]
    tie_low = [cell(TIE_LOW[0]), TIE_LOW[1]]
    for name in cts_buffers + hold_buffers + [tie_high[0], tie_low[0], CLOCK_GATE]:
        if name not in timed_cells:
            fail(f"{name} is not in the slow Liberty")
    for name in fill_cells + [tap_cell]:
        if name not in physical_cells:
            fail(f"{name} is not in the cell LEF")

    # Barred cells
    barred = {}
    for pattern, reason in DONT_USE + SYNTH_DONT_USE:
        matches = sorted(name for name in timed_cells if glob_match(pattern, name))
        if not matches:
            fail(f"don't-use pattern {pattern} matches no kit cell")
        barred[pattern] = matches
    for name in cts_buffers + hold_buffers + [tie_high[0], tie_low[0], CLOCK_GATE]:
        for pattern, _ in DONT_USE:
            if glob_match(pattern, name):
                fail(f"{name} is needed but barred by {pattern}")
    dont_use = [pattern for pattern, _ in DONT_USE]
    synth_dont_use = [pattern for pattern, _ in SYNTH_DONT_USE]

    # Wires
    layer_rc, via_rc, wire_rc = platform_rc(platform)
    power_rc = power_layer_resistance(platform)
    layer_values = [value for entry in layer_rc for value in entry]
    via_values = [value for entry in via_rc for value in entry]
    power_values = [value for entry in power_rc for value in entry]

    # Variables, in the order written
    variables = [
        ("platform_dir",       [platform]),
        ("tech_lef",           [tech_lef]),
        ("cell_lefs",          cell_lefs),
        ("macro_lefs",         macro_lefs),
        ("cell_gds",           cell_gds),
        ("macro_cells",        macros),
        ("libs_slow",          libraries["slow"]),
        ("libs_fast",          libraries["fast"]),
        ("libs_typical",       libraries["typical"]),
        ("dont_use_cells",     dont_use),
        ("synth_dont_use_cells", synth_dont_use),
        ("clock_gate_cell",    [CLOCK_GATE]),
        ("cts_buffers",        cts_buffers),
        ("hold_buffers",       hold_buffers),
        ("tie_high_cell",      tie_high),
        ("tie_low_cell",       tie_low),
        ("fill_cells",         fill_cells),
        ("tap_cell",           [tap_cell]),
        ("pin_access_layer",   [PIN_ACCESS_LAYER]),
        ("signal_layers",      SIGNAL_LAYERS),
        ("min_routing_layer",  [SIGNAL_LAYERS[0]]),
        ("max_routing_layer",  [SIGNAL_LAYERS[-1]]),
        ("power_layers",       POWER_LAYERS),
        ("layer_rc",           layer_values),
        ("via_rc",             via_values),
        ("wire_rc_signal",     list(wire_rc["signal"])),
        ("wire_rc_clock",      list(wire_rc["clock"])),
        ("power_layer_rc",     power_values),
    ]
    single = {"platform_dir", "tech_lef", "clock_gate_cell", "tap_cell",
              "pin_access_layer", "min_routing_layer", "max_routing_layer"}

    # Write
    out.mkdir(parents=True, exist_ok=True)
    width = max(len(name) for name, _ in variables) + 1
    tcl_lines = ["# Generated by flow/tech_setup.py from the installed platform; do not edit",
                 "# layer_rc: layer, resistance, capacitance; via_rc and power_layer_rc: name, resistance"]
    make_lines = list(tcl_lines)
    for name, values in variables:
        if name in single:
            tcl_value = str(values[0])
        else:
            tcl_value = tcl_list(values)
        tcl_lines.append(f"set {name.ljust(width)}{tcl_value}")
        make_lines.append(f"{name.upper().ljust(width)}:= {make_list(values)}")
    (out / "tech.tcl").write_text("\n".join(tcl_lines) + "\n")
    (out / "tech.mk").write_text("\n".join(make_lines) + "\n")

    # Summary
    print(f"platform          {platform}")
    print(f"flavours          {', '.join(name for name, _ in FLAVOURS)} (flip-flops and clock buffers in {FLAVOURS[0][0]})")
    for role in CORNERS:
        print(f"{role + ' Liberty':<18}{len(libraries[role])} files, macros typical only")
    print(f"timed cells       {len(timed_cells)} in the slow Liberty")
    for pattern, reason in DONT_USE:
        print(f"  don't use       {pattern:<20} {len(barred[pattern]):>3} cells  {reason}")
    for pattern, reason in SYNTH_DONT_USE:
        print(f"  synthesis only  {pattern:<20} {len(barred[pattern]):>3} cells  {reason}")
    print(f"clock gate        {CLOCK_GATE}")
    print(f"clock buffers     {make_list(cts_buffers)}")
    print(f"hold buffers      {make_list(hold_buffers)}")
    print(f"ties              {make_list(tie_high)}, {make_list(tie_low)}")
    print(f"tap, fill         {tap_cell}, {len(fill_cells)} fill cells")
    print(f"signal layers     {make_list(SIGNAL_LAYERS)}, {PIN_ACCESS_LAYER} for pin access only")
    print(f"power layers      {make_list(POWER_LAYERS)}")
    print(f"wire RC           signal {make_list(wire_rc['signal'])}, clock {make_list(wire_rc['clock'])}")
    print(f"written           {out / 'tech.tcl'}, {out / 'tech.mk'}")


if __name__ == "__main__":
    main()
