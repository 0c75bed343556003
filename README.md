# qot: per-flow queue-occupancy tracker

`qot` tracks the enqueue and dequeue events of one 400G egress port of a
25.6 Tb/s switch. It keeps a byte count for each flow in a 1,024-entry table
of eight SRAM banks, keeps a sorted list of the 24 largest occupants, and when
a queue's total crosses its threshold it copies the list, time-stamped, into a
ring of ten snapshots that drains on a 64-bit telemetry stream. Registers sit
behind AXI4-Lite at half the core clock. The block is one flat level on ASAP7
with nine SRAM macros. One database serves two speed grades, closed at
1,000 MHz and at 850 MHz at SS, 0.63 V, 100 C with OCV.

![Routed qot block](doc/images/qot_routed.png)

The picture shows the routed block of release 2.0 from run release-2.0
(`make readme-picture`). The table macros stand in facing pairs at the north
and south edges with the ring macro between the north pairs, and the clock
enters at the south-west corner.

**Status: signed off, release 2.0, at 1,000 MHz and at 850 MHz.** Each
release is named by the commit that it was built from, and its run record
gives the verdicts of a clean rebuild of that commit.

| Release | Commit | Run record | What changed |
|---|---|---|---|
| 1.0 | `24876ce` | `runs/release-1.0.rst` | first signed-off block: insertion delay trimmed to its targets, register clock divider phased by either reset, hand-off views checked |
| 1.1 | `ef2e3b4` | `runs/release-1.1.rst` | register clock gates on 96% of the flops, spare cells, hand-off views that OpenSTA times as the sign-off does, the clock spread trimmed on the extracted block |
| 1.2 | `a861686` | `runs/release-1.2.rst` | interrupt bit `IRQ_STATUS.SATURATED` with `IRQ_ENABLE[2]`, `ID` 0x514F_5402, made as a metal-only ECO on 37 spare cells of 1.1 |
| 2.0 | `982bdca` | `runs/release-2.0.rst` | the 1,000 MHz grade on one database with the 850 MHz grade; the 1.2 change folded into the RTL; every pin on its 1.2 track; spare flops on both clocks; skew trimmed with OCV |

The delivered block is the database of release 2.0, signed off at
1,000 MHz by `signoff/qot_1000.toml` and at 850 MHz by `signoff/qot.toml`.
Its function is that of 1.2, with `ID` 0x514F_5402, and its outline and every
pin equal those of 1.2, so the chip places it where 1.2 stood; every layer
changed. From a clean checkout of `982bdca` beside the locked files, with an
empty build folder, `make signoff SIGNOFF_FLAGS=--record` passed every own
check and gave SIGNOFF PASS for both configurations, and `signoff run
--release` then gave SIGNOFF PASS for both with every planted fault caught
(run release-2.0). Later commits hold records and documents, and two fixes
to the generators of the correlation document and the integration tables,
which stopped on lines that the release's trim log and clock report had
gained; they read the build's reports and change no stage of it, and they
made `doc/correlation.rst` and `doc/integration_tables.rst` from the release
build. The
figures below come from that run unless the table names another.

Release 1.2 is rebuilt by `make release-1.2`: it checks out commit `a861686`
as a detached work tree under `build/release-1.2/source` and runs that
commit's own `make signoff` there, with a build folder of its own. No locked
files stand beside that copy, so its lock check has nothing to compare, and
the run reproduces the figures of release 1.2 without signing it off again
(run release-1.2-rebuild, `runs/release-1.2-rebuild.rst`).

## Targets and results

Each figure below names the run that made it; the runs are recorded in
`runs/`. Release 2.0 is given at both grades, beside release 1.2 at
850 MHz; the figures of earlier releases are in their run records. Figures
that rest on the macros' typical-only models are marked as estimates.

| Target | Specification | 2.0 at 1,000 MHz (release-2.0) | 2.0 at 850 MHz (release-2.0) | 1.2 at 850 MHz (release-1.2, `a861686`) |
|---|---|---|---|---|
| Core clock | 1,000 or 850 MHz at SS, 35 ps setup and 10 ps hold uncertainty, 5% OCV, hold also at FF | setup +115.8 ps at SS, hold +8.8 ps at FF (sign-off, worst of all modes) | setup +240.1 ps at SS (worst of all modes, scan shift's), hold +8.8 ps at FF (sign-off) | setup +127.5 ps at SS, hold +8.3 ps at FF |
| Paths by group | worst path of each group | `core_clk` setup +102.7 ps, hold +9.7 ps; `axi_clk` setup +140.3 ps, hold +9.9 ps (`make paths`, flow extraction) | `core_clk` setup +279.2 ps; `axi_clk` setup +316.8 ps (`make paths-850`) | register clock setup +275.4 ps, hold +10.0 ps |
| Register clock | half the core clock | 500 MHz | 425 MHz | 425 MHz |
| Scan shift | 100 MHz | setup +240.1 ps at SS, hold +8.8 ps at FF (sign-off's shift mode, both configurations) | as at 1,000 MHz | setup +343.4 ps at SS, hold +6.7 ps at FF |
| Throughput | at least 1.75 updates per cycle | 1.781 (sign-off's workload run) | 1.781 | 1.781 |
| Cells | about 49,000 planned, 1.5 times that at most | 40,769 at synthesis (40,760 by the sign-off's count); 50,109 logic cells placed, spares among them (spare check) | the same database | 40,796 at synthesis, 50,605 routed |
| Register clock gating | registers of eight bits or more that do not load in every cycle behind a gate | 259 gates; 8,503 of 8,851 flops (96.1%) behind a register gate (`make area-report`) | the same database | 259 gates; 8,503 of 8,832 flops (96.3%) |
| Power | registers and clock network at least 25% below 14.2 mW, compared at 850 MHz | 38.65 mW on the workload, of which registers 4.05 and clock network 3.79 mW (estimate, `make power-breakdown`) | 33.05 mW, of which registers 3.45 and clock network 3.23 mW, together 6.68 mW, 53.0% below (estimate) | 32.84 mW, registers and clock network 6.42 mW (estimate) |
| Idle power | clock running, no events, no register access | 23.99 mW, of which registers 1.17 and clock network 2.12 mW (estimate, `make idle-power`) | 20.58 mW, of which registers 1.00 and clock network 1.81 mW (estimate) | 20.41 mW, measured on the rebuilt ECO database of release-1.2-rebuild with its views' typical parasitics (estimate) |
| Cell area, utilization | frozen die 162.00 x 118.80 um (at most 19,250 um2); placed utilization at most 54% | 19,246 um2; 6,956 um2 of cells (sign-off); 52.7% placed, 55.5% routed | the same database | 19,246 um2; 6,962 um2 of cells; 52.4% placed, 55.5% routed |
| Outline and pins | as in 1.2; LEF equal to 1.2's in pins and outline | equal: 162 x 118.8 um, 320 pins, no pin shape changed (`make lef-compare` against the views of release 1.2 rebuilt from its commit) | the same database | 162 x 118.8 um, 320 pins |
| Spare cells | about 1% of the cells, spread, kept through repair and fill; spare flops on both clocks | 506 (1.01%) in 49 groups, 65 flops: 49 on `core_clk`, 16 on `axi_clk` (`make spares-check`) | the same database | 453 left after the ECO used 37, flops on `core_clk` only |
| SLVT share | at most 35% of cells | 8.27% at synthesis, 6.06% routed (`make vt-share`) | the same database | 4.65% routed |
| Insertion delay | 350 ps core, 420 ps register clock, mean within 10 ps, every sink within 40 ps | 351.6 ps (sinks 338.8 to 364.8) and 417.9 ps (409.8 to 424.8) at SS (`make clock-check`) | the same database | 350.2 ps and 420.4 ps |
| Skew | 80 ps over every sink of a clock; own target 78 ps | 26.0 and 15.0 ps nominal, 78.7 and 78.4 ps with OCV: limit met, own target missed by 0.7 and 0.4 ps | the same database | 27.6 and 8.5 ps nominal, 77.6 and 74.2 ps with OCV |
| Routing | signals on M1 to M7, M8 and M9 for power | 0 router and DRC violations, LVS clean (sign-off `routing`, `drc`, `lvs`) | the same database | as 1.1 |
| Static IR drop | 2% per rail, 1.765 mW a table macro and 2.353 mW for the ring at 1,000 MHz | 0.48% over every M9 strap (sign-off `ir`); 0.534% over every second strap (`make ir-sparse`, estimates) | 0.41% over every strap; 0.455% over every second strap (estimates) | 0.50% and 0.57% |
| Four-state reset | no control output unknown after reset | none, RTL and routed netlist, four sequences (`make reset-x`, `reset-x-netlist`) | the same database | none |
| Scan chains | full scan | 16 chains of 549 to 550 flops, none inverting; shift simulation of the routed netlist passes (`make scan-shift`) | the same database | 16 chains of 548 to 550 flops, chains 1, 2 and 6 inverting |
| Equivalence | routed netlist equal to the RTL | sign-off `rtl` and `equiv` pass; the project's own proof of the routed netlist: EQUIVALENT, exit 0 after 11 s (`make equiv`, by hand on the release build) | the same database | proved by the sign-off and by the project's own run |
| Hand-off views | OpenSTA on the views gives the sign-off's worst slacks within 2 ps, or the difference listed | within 1.7 ps at both grades but shift hold at SS, +5.1 ps, listed with its cause (`make views-sta-1000`, `views-sta-850`) | as at 1,000 MHz | within 0.4 ps but shift hold |
| RC fit to extraction | delay and total C within 5% | delay +1.60% and +1.69%, C -3.12% and -1.79% (placement, global route; fitted on route-1, `make correlate`) | the same database | delay +0.12% and +0.99% |
| Stage setup margins | stated for placement, tree, global route, measured on the final routed run | 380, 85 and 45 ps stated, each covering the loss measured on release-2.0 (`make correlate`, RESULT 2 PASS) | the same database | 205, 85 and 40 ps |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 97.9%; 30 of 30 and 19 of 20 (sign-off `coverage`, `mutants`, on the folded RTL and the locked bench of 1.2) | the same run | 100% and 97.9%; 30 of 30 and 19 of 20 |

The worst routed path of each path group, with where its delay goes, is in
`runs/release-2.0-paths.rst` (1,000 MHz) and `runs/release-2.0-paths-850.rst`;
the power by group, idle power and area of the release build are in
`runs/power/release-2.0`, and the correlation of the wire estimates with
extraction, fitted on route-1 and checked on release-2.0, in
`doc/correlation.rst`. `runs/release-2.0.rst` gives the verdicts and the own
checks' lines of the release run.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the reference model's tests, the sign-off's function checks (lock,
design, bench, coverage and mutants), the directed saturation bench, the flow
through placement with its floorplan and scan checks, the equivalence of the
placed netlist with the RTL, and the early sign-off of the placed layout, in
about 10 minutes.

`make` builds through placement and `make gds` to the finished GDS, at
1,000 MHz. `make signoff` rebuilds everything, builds release 1.2's views
from its commit for the abstract comparison, and runs the project's own
checks: floorplan and scan targets, spare cells on both clocks, clock
insertion and skew, scan shift simulation, four-state reset check of the RTL
and of the routed netlist, SLVT share, worst paths by group at each grade,
hand-off views, the abstract against release 1.2's, RC correlation with its
stage margins and the drop with a sparser supply feed at each grade. It then
runs the sign-off of each grade and, after it, the views of each grade timed
alone in OpenSTA. `SIGNOFF_FLAGS=--record` records the sign-offs' figures.
`make saturation-hold` runs the directed saturation bench, `make equiv
EQUIV_NETLIST=build/layout/final.v EQUIV_DIR=build/equiv_routed` the
project's own equivalence proof of the routed netlist, and `make
power-breakdown GRADE=1000` (or 850), `make idle-power GRADE=1000` and `make
area-report` measure the power by group, the idle power and the area of a
routed build.

The project needs the sign-off command `signoff`, which judges the block, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). Only a
`SIGNOFF PASS` of `signoff run signoff/qot_1000.toml` signs the block off at
1,000 MHz, and one of `signoff run signoff/qot.toml` at 850 MHz. `build/` is
a work folder that the flow fills; nothing in it is committed.

## Hand-off views

`make views` writes the hand-off views of the routed database into
`build/views` and reads each one back against the routed block:

| View | Files |
|---|---|
| Layout | `qot.gds` |
| Abstract | `qot.lef`, equal to release 1.2's in outline and pins |
| Timing models | `qot_1000_slow.lib`, `qot_1000_typical.lib`, `qot_1000_fast.lib` and `qot_850_*.lib`, each written in a session of its own |
| Netlist | `qot.v` |
| Parasitics | `qot_slow.spef`, `qot_typical.spef`, `qot_fast.spef` |
| Constraints | `qot_func_1000.sdc`, `qot_func_850.sdc`, `qot_shift.sdc` |

`manifest.rst` lists each file with its grade, corner or mode, its sha256 and
the commit it was built from. The parasitics come from the extraction that
the sign-off times with, and `make views-sta-1000` and `views-sta-850` time
the delivered netlist, parasitics and constraints of each grade in OpenSTA
against that grade's sign-off. The macros have one typical Liberty model
used at every corner, so the macros' timing at SS and FF, the power and the
drop are estimates; no port of the timing models has a path through a
macro. The integration notes (`doc/integration.rst`) give the outline, pins,
port budgets, clocks, resets, supplies, power and drop in tables, and what
changes for the chip from release 1.2 (section 12).

## RTL

The RTL was frozen at commit `ae21146`, with `LIST_DEPTH` 24. It has changed
three times since. At `055d5ea` the register clock divider takes a known
phase from either reset (design review R16, with R17 to R23 from the review
of the changed section). At `7225fd1` every register group of eight bits or
more that does not load in every cycle is clocked through its own clock
gate, with the load condition that the RTL gave it as the enable (the qot
block specification, section 5.1, and design review R24 to R32). At `b8b1cb7`
the change of release 1.2 to `qot_csr` (interrupt bit `SATURATED` and `ID`
0x514F_5402), which 1.2 had made as patches on a copy, was folded into
`rtl/`, `model/`, `tb/` and `tests/cases/`, and the testbench equals the
locked one of release 1.2 (qot block specification, section 13, and design
review R33 to R40). The 1,000 MHz grade needed no RTL change: no path report
of its trials called for one (qot block specification, section 14, and
design review R41 to R48). A later change to `rtl/` needs a reason from a
report, a review or a failing test.

## Open items

No sign-off check is open in either configuration, `signoff/pending` is
empty, and no limit misstates the requirements. These weaknesses are known
and stay listed:

- Skew with OCV is 78.7 ps on `core_clk` and 78.4 ps on `axi_clk`, within
  the limit of 80 ps but 0.7 and 0.4 ps over the plan's own target of 78 ps
  (the flow's clock report). The measure counts each sink's own late and
  early arrivals, which differ by 47 to 57 ps on `core_clk` and 63 to 69 ps
  on `axi_clk` at the insertion targets, so the nominal spread must stay
  under 23 and 10 ps; the threshold-flavour trims on the routed block reach
  about 25 and 15 ps on this placement (qot block specification, section
  14.3, and `runs/trials-2.0.rst`).
- Every signal pin is placed from a table of release 1.2's pins
  (`flow/pins.txt`, generated from that release's routed DEF). A new port,
  or a pin to be moved, needs the table regenerated or edited, and the
  abstract comparison then fails against 1.2 by design.
- The timing models of the two grades are equal but for their names and
  the functional constraints beside them, since no arc depends on the
  period. The views check tells the grades apart by the clock period of
  each grade's constraints.
- The project's own equivalence proof of the routed netlist is not a step
  of `make signoff`; it was run by hand on the release build (run
  release-2.0), with the command given above.
- A saturation event while `COUNT_SATURATIONS` or `TOTAL_SATURATIONS` is
  held at its largest value is reached by the directed bench
  `tests/saturation_hold_tb.sv` (`make saturation-hold`), which deposits the
  largest value in the counters after reset, since 2^32 events cannot be
  simulated. The deposit names the counters' register in `qot_csr`, so a
  renamed register stops the bench with an error.
- One mutant survives in the sign-off's draw: `qot_bank.sv:251`, the reset
  value of `result_forward` stuck at 1. It changes no output, since every
  core reset starts 128 cycles of table clearing in which the new word is
  forced to zero and nothing reads a forwarded word, and afterwards the flag
  follows its operation; it only adds loads of the written word. No test can
  catch it, and a proof of the mutant's equivalence would settle it. A second
  draw (seed 2) on the gated RTL left three more: `qot_csr.sv:170` and
  `qot_csr.sv:184`, which change the write strobe or the read select only for
  a master that moves its address or strobes after the handshake, which AXI
  forbids, and `qot_reset_sync.sv:28`, which inverts the reset pin only in
  test mode and needs a capture test with the pin driving the reset. The
  testbench is locked, so none got a new test. Three saturation branches of
  the counters are not reached by the locked testbench.
- The flow's own stage reports, clock report and trims use the router's
  extraction, which gives about 10% more wire capacitance than the
  sign-off's; the insertion delays and skews above come from it. The views
  and the sign-off use OpenROAD's extraction.
- In shift, OpenSTA on the views reads hold several ps better than the
  sign-off, because it passes no edge through a register gate held open. The
  difference is listed with its cause, and a listed difference passes the
  views check at any size.
- Idle power is measured with the table refresh running, as `CTRL` resets
  with it on; the macros' fixed power is in both the idle and the workload
  totals.
- In the four-state reset sequences that hold one pin low from time zero
  with the other high, only the outputs of the domain that was reset and
  `axi_phase` are judged. The other domain is never reset, and its outputs
  stay unknown, in silicon as in simulation; the interface specification
  requires both resets before the first event.
- The drop was computed with ideal sources on the M9 straps, since the chip's
  bump positions are not known here; the chip must connect every strap. At
  1,000 MHz the macros' clock pins, ungated, would draw more than the 850 MHz
  figure for which the grid was sized; the judged drop uses the workload's
  gated clocks.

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
