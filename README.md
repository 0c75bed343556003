# qot: per-flow queue-occupancy tracker

`qot` tracks the enqueue and dequeue events of one 400G egress port of a
25.6 Tb/s switch. It keeps a byte count for each flow in a 1,024-entry table
of eight SRAM banks, keeps a sorted list of the 24 largest occupants, and when
a queue's total crosses its threshold it copies the list, time-stamped, into a
ring of ten snapshots that drains on a 64-bit telemetry stream. Registers sit
behind AXI4-Lite at half the core clock. The block is one flat level on ASAP7
with nine SRAM macros, closed at 850 MHz at SS, 0.63 V, 100 C with OCV.

![Routed qot block](doc/images/qot_routed.png)

The picture shows the routed block of run full5 (`make readme-picture`). The
table macros stand in facing pairs at the north and south edges with the ring
macro between the north pairs, and the clock enters at the south-west corner.

**Status: signed off, release 1.0.** Each release is named by the commit that
it was built from, and its run record gives both verdicts of a clean rebuild
of that commit.

| Release | Commit | Run record | What changed |
|---|---|---|---|
| 1.0 | `24876ce` | `runs/release-1.0.rst` | first signed-off block: insertion delay trimmed to its targets, register clock divider phased by either reset, hand-off views checked |

From a clean checkout of `24876ce`, `make signoff` rebuilt the block from the
RTL and passed every own check, and both its sign-off and
`signoff run signoff/qot.toml --release` gave SIGNOFF PASS, with every planted
fault caught and the figures equal to the record (run release-1.0). The
figures below were first made by run full5 from a clean checkout of
`ac7a5ac`, which the release run reproduced.

## Targets and results

Each figure below names the run and the commit that made it; the runs are
recorded in `runs/`. Figures that rest on the macros' typical-only models are
marked as estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup slack +114.6 ps at SS, hold +8.2 ps at FF | full5, `ac7a5ac` |
| Register clock | 425 MHz, divided from the core clock | setup +315.8 ps at SS, hold +9.5 ps at FF | full5, `ac7a5ac` (`make paths`) |
| Scan shift | 100 MHz | setup +328.2 ps at SS, hold met at every corner | full5, `ac7a5ac` |
| Throughput | at least 1.75 updates per cycle | 1.781 | full5, `ac7a5ac` (workload run) |
| Cells | about 49,000 planned, 1.5 times that at most | 42,514 at synthesis, 48,918 placed | full5, `ac7a5ac` |
| SLVT share | at most 35% of cells | 5.82% at synthesis, 6.01% routed, over logic cells (taps, fill, decap and tie cells apart) | full5, `ac7a5ac` |
| Outline | frozen die 162.00 x 118.80 um (at most 19,250 um2) at 53% | 19,246 um2; core 157.68 x 114.48 um; 53.0% placed | full5, `ac7a5ac` |
| Insertion delay | 350 ps core, 420 ps register clock, mean within 10 ps, every sink within 40 ps | 350.8 ps (sinks 337.5 to 356.8) and 420.2 ps (417.6 to 422.1) at SS | full5, `ac7a5ac` |
| Skew | 80 ps over every sink of a clock | 19.3 and 4.6 ps nominal, 66.5 and 63.1 ps with OCV | full5, `ac7a5ac` |
| Routing | signals on M2 to M7, M8 and M9 for power | 0 overflow, 0 router and DRC violations, LVS clean | full5, `ac7a5ac` |
| Power | 1.5 mW a table macro, 2 mW the ring | 40.9 mW on the workload (estimate) | full5, `ac7a5ac` |
| Static IR drop | 2% per rail | 0.47% fed over every M9 strap, 0.53% over every second strap (estimates) | full5, `ac7a5ac` |
| Four-state reset | no control output unknown after reset | none, RTL and routed netlist, four sequences | full5, `ac7a5ac` |
| RC fit to extraction | delay and total C within 5% | delay +1.25% and +1.18%, C -0.03% and -0.23% (placement, global route; fitted on route-1) | full5, `ac7a5ac` |
| Stage setup margins | stated for placement, tree, global route | 205, 65 and 25 ps stated; 170.8, 23.7 and 13.7 ps needed | full5, `ac7a5ac` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 98.2%; 29 of 30 and 20 of 20 | full5, `ac7a5ac` |

The worst routed path of each path group, with where its delay goes, is in
`runs/full5-paths.rst`, and the correlation of the wire estimates with
extraction, fitted on route-1 and checked on release-1.0, in
`doc/correlation.rst`.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the reference model's tests, the sign-off's function checks (lock,
design, bench, coverage and mutants), the flow through placement with its
floorplan and scan checks, the equivalence of the placed netlist with the RTL,
and the early sign-off of the placed layout, in about 20 minutes.

`make` builds through placement and `make gds` to the finished GDS.
`make signoff` rebuilds everything and runs the whole sign-off together with
the project's own checks: floorplan and scan targets, clock insertion and
skew, scan shift simulation, four-state reset check of the RTL and of the
routed netlist, SLVT share, worst paths by group, hand-off views, RC
correlation with its stage margins, and the drop with a sparser supply feed.
`SIGNOFF_FLAGS=--record` records the sign-off's figures.

The project needs the sign-off command `signoff`, which judges the block, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). Only a
`SIGNOFF PASS` of `signoff run signoff/qot.toml` signs the block off.
`build/` is a work folder that the flow fills; nothing in it is committed.

## Hand-off views

`make views` writes the hand-off views of the signed-off database into
`build/views` and reads each one back against the routed block:

| View | Files |
|---|---|
| Layout | `qot.gds` |
| Abstract | `qot.lef` |
| Timing models | `qot_slow.lib`, `qot_typical.lib`, `qot_fast.lib`, each written in a session of its own |
| Netlist | `qot.v` |
| Parasitics | `qot_slow.spef`, `qot_typical.spef`, `qot_fast.spef` |
| Constraints | `qot_func.sdc`, `qot_shift.sdc` |

`manifest.rst` lists each file with its corner or mode, its sha256 and the
commit it was built from. The macros have one typical Liberty model used at
every corner, so the macros' timing at SS and FF, the power and the drop are
estimates; no port of the timing models has a path through a macro. The
integration notes (`doc/integration.rst`) give the outline, pins, port
budgets, clocks, resets, supplies, power and drop in tables.

## RTL

The RTL was frozen at commit `ae21146`, with `LIST_DEPTH` 24. It has changed
once since, at `055d5ea`, where the register clock divider takes a known phase
from either reset (design review R16, with R17 to R23 from the review of the
changed section). A later change to `rtl/` needs a reason from a report, a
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
- In the four-state reset sequences that hold one pin low from time zero
  with the other high, only the outputs of the domain that was reset and
  `axi_phase` are judged. The other domain is never reset, and its outputs
  stay unknown, in silicon as in simulation; the interface specification
  requires both resets before the first event.
- The clock tree stage predicts the `axi_clk` branch 5 to 16 ps apart from
  extraction from run to run. The flavour trim on the extracted block takes
  it up, within the range of its candidate buffers.
- The stage margins rest on the routed runs so far; the clock tree margin
  was raised from 45 to 65 ps after full4 missed it on one scan input path.
  `make correlate` judges them again on every run.
- In the session that writes the fast timing model, without the input driving
  cell, the worst hold slack is -3.4 ps (release-1.0); the signed-off
  constraints, with the driving cell, give +8.2 ps. OpenSTA reading the views' netlist and SPEF
  gives hold up to 17 ps lower than the router's timer on hold-buffered input
  paths (seen on route-2's views); the views check compares against the
  router's timer.
- The drop was computed with ideal sources on the M9 straps, since the chip's
  bump positions are not known here; the chip must connect every strap.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros and of the kit cells that the RTL instantiates |
| `tb/` | self-checking testbench and the port event-order checker |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, scan shift and four-state reset benches, planted faults |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | technology set-up, the layout stages, margins and views |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, correlation, design review |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the four tools |
