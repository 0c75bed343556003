# qot: per-flow queue-occupancy tracker

`qot` tracks the enqueue and dequeue events of one 400G egress port of a
25.6 Tb/s switch. It keeps a byte count for each flow in a 1,024-entry table
of eight SRAM banks, keeps a sorted list of the 24 largest occupants, and when
a queue's total crosses its threshold it copies the list, time-stamped, into a
ring of ten snapshots that drains on a 64-bit telemetry stream. Registers sit
behind AXI4-Lite at half the core clock. The block is one flat level on ASAP7
with nine SRAM macros, closed at 850 MHz at SS, 0.63 V, 100 C with OCV.

![Routed qot block](doc/images/qot_routed.png)

The picture shows the routed block of run route-1 (`make readme-picture`):
the table macros stand in facing pairs at the north and south edges, the ring
macro between the north pairs, and the clock enters at the south-west corner.

**Status: not signed off.** The open items stand in `signoff/pending` and in
the table below.

## Targets and results

Each figure names the run that made it; the runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1176.5 ps) at SS | setup slack +108.8 ps at SS, hold +4.6 ps at FF | route-1 |
| Register clock | 425 MHz, divided | setup slack +332.8 ps at SS, hold +9.1 ps at FF | route-1 |
| Throughput | at least 1.75 updates per cycle | 1.781 | bench, fn1 |
| Cells | about 49,000 planned, 98,000 ceiling | 43,842 at synthesis, `LIST_DEPTH` 24 | synth-2 |
| SLVT share | at most 35% of cells | 10.9% at synthesis | synth-2 |
| Outline | about 1.4:1 at 53% | core 159.84 x 114.48 um (1.40:1), 53% placed | route-1 |
| Insertion delay | 350 ps core, 420 ps register clock | 322.7 ps and 392.9 ps at SS | route-1 |
| Skew | 80 ps | 63.9 ps and 62.2 ps with OCV | route-1 |
| Routing | signals M1 to M7 | 0 overflow, 0 router violations | route-1 |
| Static IR drop | 2% per rail | see sign-off | full1 |
| RC fit to extraction | within 5% (delay, total capacitance) | open | - |
| Stage setup margins | stated for placement, tree, global route | open | - |

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the reference model's tests, the sign-off's function checks (lock,
design, bench, coverage and mutants), the flow through placement with its
floorplan and scan checks, the equivalence of the placed netlist with the RTL,
and the early sign-off of the placed layout. `make` builds through placement,
`make gds` to the finished GDS, `make signoff` rebuilds everything and runs the
whole sign-off with the project's own checks, and `make views` writes the
hand-off views.

The project needs the sign-off command `signoff`, which judges the block, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). Only a `SIGNOFF PASS` of
`signoff run signoff/qot.toml` signs the block off.

`build/` is a work folder that the flow fills; nothing in it is committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros and of the clock gate cell |
| `tb/` | self-checking testbench and the port event-order checker |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, scan shift and four-state reset benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | technology set-up and the layout stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the four tools |
