# qot: per-flow queue-occupancy tracker

`qot` tracks the enqueue and dequeue events of one 400G egress port of a
25.6 Tb/s switch. It keeps a byte count for each flow in a 1,024-entry table
of eight SRAM banks, keeps a sorted list of the 24 largest occupants, and when
a queue's total crosses its threshold it copies the list, time-stamped, into a
ring of ten snapshots that drains on a 64-bit telemetry stream. Registers sit
behind AXI4-Lite at half the core clock. The block is one flat level on ASAP7
with nine SRAM macros, closed at 850 MHz at SS, 0.63 V, 100 C with OCV.

![Routed qot block](doc/images/qot_routed.png)

The picture shows the routed block of run route-2 (`make readme-picture`).
The table macros stand in facing pairs at the north and south edges with the
ring macro between the north pairs, and the clock enters at the south-west
corner.

**Status: signed off.** `signoff run signoff/qot.toml` gave SIGNOFF PASS on
the routed block of run route-2, with every check passed in both modes at SS,
TT and FF (runs full2 and full3; full3 is `make signoff`, with the recorded
figures compared). The project's own checks passed on the same block.

## Targets and results

Each figure names the run that made it; the runs are recorded in `runs/`.
Sign-off figures come from `signoff run signoff/qot.toml` (run full2), the
others from the flow's reports and the project's own checks on the same
routed block.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup slack +79.5 ps at SS, hold +7.6 ps at FF | full2 |
| Register clock | 425 MHz, divided from the core clock | setup slack +282.1 ps at SS, hold +10.2 ps at FF | route-2 |
| Scan shift | 100 MHz | setup and hold met in shift at SS, TT and FF | full2 |
| Throughput | at least 1.75 updates per cycle | 1.781 | full2 (workload run) |
| Cells | about 49,000 planned, 98,000 ceiling | 42,491 at synthesis, `LIST_DEPTH` 24 | synth-3 |
| SLVT share | at most 35% of cells | 7.6% at synthesis | synth-3 |
| Outline | about 1.4:1 at 53% utilization | core 157.68 x 114.48 um (1.38:1), 52.9% placed | route-2 |
| Insertion delay | 350 ps core, 420 ps register clock | 320.8 ps and 415.1 ps at SS | route-2 |
| Skew | 80 ps | 22.5 ps and 3.0 ps nominal, 67.2 and 64.5 ps with OCV | route-2 |
| Routing | signals on M1 to M7, M8 and M9 for power | 0 overflow, 0 router and DRC violations, LVS clean | full2 |
| Power | (for the drop: 1.5 mW a table macro, 2 mW the ring) | 41.0 mW on the workload | full2 |
| Static IR drop | 2% per rail | 0.47%, fed over every M9 strap | full2 |
| RC fit to extraction | delay and total C within 5% | delay +0.03% and +0.63%, C -1.25% and -1.25% (placement, global route) | route-2 |
| Stage setup margins | stated for placement, tree, global route | 205, 45 and 20 ps; no endpoint that passes with them fails after routing | route-2 |

The insertion delays are 29 and 5 ps under their targets; the clock check
takes a target as met within half the skew limit (40 ps).

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the reference model's tests, the sign-off's function checks (lock,
design, bench, coverage and mutants), the flow through placement with its
floorplan and scan checks, the equivalence of the placed netlist with the RTL,
and the early sign-off of the placed layout, in about 20 minutes. `make`
builds through placement, `make gds` to the finished GDS, `make signoff`
rebuilds everything and runs the whole sign-off with the project's own checks
(floorplan, clock, scan shift, four-state reset and RC correlation), and
`make views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF and
SDC) under `build/views`.

The project needs the sign-off command `signoff`, which judges the block, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). Only a
`SIGNOFF PASS` of `signoff run signoff/qot.toml` signs the block off.
`build/` is a work folder that the flow fills; nothing in it is committed.

## RTL freeze

The RTL is frozen at commit `ae21146`, with `LIST_DEPTH` 24: 42,491 cells at
synthesis, a die of 162.00 x 118.80 um and a core of 157.68 x 114.48 um at
52.9% utilization. A later change to `rtl/` needs a reason from a report, a
review or a failing test.

## Open items

No sign-off check is open, and `signoff/pending` is empty. These weaknesses
are known and stay listed:

- One mutant survives (`qot_csr.sv:184`, the read select inverted). It
  changes the read only for a master that moves ARADDR while ARVALID is high
  before the handshake, which AXI forbids and the specification leaves
  undefined, so no test of a legal master can catch it (29 of 30 and 20 of 20
  caught). Branch coverage is 98.2%; three branches of the register unit and
  the totals are not reached.
- The insertion delays are 29 ps (core) and 5 ps (register clock) under their
  targets; the clock check accepts a target within half the skew limit.
- The sign-off's `clock_skew_ns` of 101 ps spans both clocks, whose
  insertion delays differ by design. Per clock the skew is 67.2 and 64.5 ps
  with OCV, against 80 ps.
- The static drop was computed with the supply fed over every M9 strap, since
  the chip's bump positions are not known here.
- The register clock divider has no reset of its own. A four-state gate-level
  simulation that holds `s_axi_aresetn` low from time zero keeps `axi_phase`
  unknown; the register reset pin must be seen high for one clock edge before
  it is asserted (integration notes, section on resets).
- The stage margins rest on one routed run; `make correlate` checks them again
  on every run.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros and of the kit cells that the RTL instantiates |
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
