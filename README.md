# qot: per-flow queue-occupancy tracker

`qot` tracks the enqueue and dequeue events of one 400G egress port of a
25.6 Tb/s switch. It keeps a byte count for each flow in a 1,024-entry table
of eight SRAM banks, keeps a sorted list of the 24 largest occupants, and when
a queue's total crosses its threshold it copies the list, time-stamped, into a
ring of ten snapshots that drains on a 64-bit telemetry stream. Registers sit
behind AXI4-Lite at half the core clock. The block is one flat level on ASAP7
with nine SRAM macros, closed at 850 MHz at SS, 0.63 V, 100 C with OCV.

![Routed qot block](doc/images/qot_routed.png)

The picture shows the routed block of release 1.2, the ECO database of run
release-1.2, made by that release's `make readme-picture` on its ECO
database. The table macros stand in
facing pairs at the north and south edges with the ring macro between the
north pairs, and the clock enters at the south-west corner.

**Status: signed off, release 1.2.** Each release is named by the commit that
it was built from, and its run record gives the verdicts of a clean rebuild
of that commit.

| Release | Commit | Run record | What changed |
|---|---|---|---|
| 1.0 | `24876ce` | `runs/release-1.0.rst` | first signed-off block: insertion delay trimmed to its targets, register clock divider phased by either reset, hand-off views checked |
| 1.1 | `ef2e3b4` | `runs/release-1.1.rst` | register clock gates on 96% of the flops, spare cells, hand-off views that OpenSTA times as the sign-off does, the clock spread trimmed on the extracted block |
| 1.2 | `a861686` | `runs/release-1.2.rst` | interrupt bit `IRQ_STATUS.SATURATED` with `IRQ_ENABLE[2]`, `ID` 0x514F_5402, made as a metal-only ECO on 37 spare cells of 1.1 |

The delivered block is the ECO database of release 1.2: the cells, pins,
outline, power grid and M8 and M9 of 1.1, with the masks M2 to M7 and V1 to
V6 changed to wire 37 spare cells. Its sources are now folded into `rtl/`,
`model/`, `tb/` and `tests/cases/`, so that the RTL describes the function of
1.2 and the testbench is the released one of 1.2; `make` builds a new
database from them, which is not a release.

Release 1.2 is rebuilt by `make release-1.2`: it checks out commit `a861686`
as a detached work tree under `build/release-1.2/source` and runs that
commit's own `make signoff` there, with a build folder of its own. No locked
files stand beside that copy, so its lock check has nothing to compare, and
the run reproduces the figures of release 1.2 without signing it off again.
From a clean checkout of `a861686` beside the locked files, with an empty
build folder, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for
the base and the ECO configuration, and `signoff run --release` then gave
SIGNOFF PASS for both with every planted fault caught (run release-1.2).
The figures below come from that run unless the table names another.

## Targets and results

Each figure below names the run and the commit that made it; the runs are
recorded in `runs/`. The 1.1 column gives the release 1.1 figures, which the
base of release-1.2 reproduced; the 1.0 figures are in
`runs/release-1.1.rst`. Figures that rest on the macros' typical-only models
are marked as estimates.

| Target | Specification | Release 1.2 (release-1.2, `a861686`) | Release 1.1 (release-1.1, `ef2e3b4`) |
|---|---|---|---|
| Core clock | 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | as 1.1 | setup slack +127.5 ps at SS, hold +8.3 ps at FF |
| Register clock | 425 MHz, divided from the core clock | setup +275.4 ps at SS, hold +10.0 ps at FF (paths of the ECO database) | setup +268.6 ps at SS, hold +10.0 ps at FF (`make paths`) |
| Gate enables | timed as a path group | as 1.1, but +1789.3 ps on `axi_clk` | setup +137.1 ps at SS, hold +56.4 ps at FF on `core_clk`; setup +1789.7 ps on `axi_clk` (`make paths`) |
| Scan shift | 100 MHz | setup +343.4 ps at SS, hold +6.7 ps at FF | setup +343.8 ps at SS, hold +7.2 ps at FF |
| Throughput | at least 1.75 updates per cycle | 1.781 (workload run of the patched testbench) | 1.781 (workload run) |
| Cells | about 49,000 planned, 1.5 times that at most | 50,605 routed, as 1.1; the patched RTL alone synthesizes to 40,407 for the equivalence proofs | 40,796 at synthesis, 50,605 routed |
| Register clock gating | registers of eight bits or more that do not load in every cycle behind a gate | as 1.1; the three new one-bit registers are not gated | 259 gates; 8,503 of 8,832 flops (96.3%) behind a register gate |
| Power | registers and clock network at least 25% below 14.2 mW | 32.84 mW on the workload (estimate) | 32.84 mW on the workload, of which registers 3.47 and clock network 2.95 mW, together 6.42 mW, 54.8% below (estimate) |
| Idle power | clock running, no events, no register access | not measured again | 20.41 mW by an own simulation of the routed netlist (`make idle-power`), of which registers 0.99 and clock network 1.65 mW (estimate) |
| Cell area, utilization | frozen die 162.00 x 118.80 um (at most 19,250 um2) | as 1.1 | 19,246 um2; 6,962 um2 of cells; 52.4% placed, 55.5% routed |
| Spare cells | about 1% of the cells, spread, kept through repair and fill | 37 used by the ECO, 453 left, unused ones still tied (spare check of the ECO database) | 490 in 49 groups, inputs tied (`make spares-check`) |
| Metal-only ECO | no cell added, removed, moved or resized; base layers, M8, M9 and the grid as in 1.1 | 0, 0, 0 and 0 (`signoff` frozen and goals); masks M2 to M7 and V1 to V6 changed, 86 nets rerouted (mask comparison of release 1.2); LEF equal to 1.1's | - |
| SLVT share | at most 35% of cells | 4.65% routed, as 1.1 | 6.24% at synthesis, 4.65% routed, over logic cells (taps, fill, decap and tie cells apart) |
| Insertion delay | 350 ps core, 420 ps register clock, mean within 10 ps, every sink within 40 ps | 350.2 ps (sinks 334.9 to 362.5) and 420.4 ps (416.1 to 424.6) at SS | 350.2 ps (sinks 334.8 to 362.5) and 420.4 ps (416.1 to 424.6) at SS |
| Skew | 80 ps over every sink of a clock | 27.6 and 8.5 ps nominal, 77.6 and 74.2 ps with OCV | 27.7 and 8.5 ps nominal, 76.1 and 74.2 ps with OCV |
| Routing | signals on M2 to M7, M8 and M9 for power | as 1.1 | 0 overflow, 0 router and DRC violations, LVS clean |
| Static IR drop | 2% per rail | 0.50% fed over every M9 strap, 0.57% over every second strap (estimates) | 0.50% fed over every M9 strap, 0.57% over every second strap (estimates) |
| Four-state reset | no control output unknown after reset | none, patched RTL and ECO netlist, four sequences | none, RTL and routed netlist, four sequences |
| Equivalence | routed netlist equal to the RTL | ECO netlist proved equal to the patched RTL by the sign-off (`rtl`, `equiv`) and by the project's own run | proved by the sign-off (`rtl`, `equiv`) and by the project's own run on the routed netlist |
| Hand-off views | OpenSTA on the views gives the sign-off's worst slacks within 2 ps, or the difference listed | within 0.4 ps but shift hold, listed with its cause | within 1.1 ps but shift hold, listed with its cause (`make views-sta`) |
| RC fit to extraction | delay and total C within 5% | as 1.1; the ECO adds no estimate | delay +0.12% and +0.99%, C -3.32% and -1.98% (placement, global route; fitted on route-1) |
| Stage setup margins | stated for placement, tree, global route | as 1.1 | 205, 85 and 40 ps stated; 196.8, 67.4 and 31.3 ps needed |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 97.9%; 30 of 30 and 19 of 20, on the patched RTL and testbench | 100% and 97.9%; 30 of 30 and 19 of 20 |

The ECO of release 1.2 adds no cell, so its area, power and clock gating are
those of 1.1 to within the new wires. The power and area figures of release
1.0 and 1.1 are split by group in
`runs/power/`, from `make power-breakdown`, `make idle-power` and
`make area-report` on the builds of release-1.0 and release-1.1. The worst
routed path of each path group, with where its delay goes, is in
`runs/release-1.2-paths.rst` (the ECO database) and
`runs/release-1.1-paths.rst`, and the correlation of the wire estimates with
extraction, fitted on route-1 and checked on release-1.1, in
`doc/correlation.rst`.

From 1.0 to 1.1 the cell area rose by 285 um2 (4.3%) although the gates
removed 146 um2 of hold multiplexers from the logic. The gates' own branches added 658 clock
buffers (165 um2), the gates 68 um2, the spare cells 58 um2, and the hold
repair 1,508 hold buffers (105 um2) on paths between gated branches. The
outline stays as the chip placed it.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the reference model's tests, the sign-off's function checks (lock,
design, bench, coverage and mutants), the flow through placement with its
floorplan and scan checks, the equivalence of the placed netlist with the RTL,
and the early sign-off of the placed layout, in about 20 minutes.

`make` builds through placement and `make gds` to the finished GDS.
`make signoff` rebuilds everything and runs the whole sign-off together with
the project's own checks: floorplan and scan targets, spare cells, clock
insertion and skew, scan shift simulation, four-state reset check of the RTL
and of the routed netlist, SLVT share, worst paths by group, hand-off views,
RC correlation with its stage margins, the drop with a sparser supply feed,
and, after the sign-off, the views timed alone in OpenSTA.
`make release-1.2` rebuilds release 1.2 from its commit (see above).
`SIGNOFF_FLAGS=--record` records the sign-off's figures. `make
power-breakdown`, `make idle-power` and `make area-report` measure the power
by group, the idle power and the area of a routed build.

The project needs the sign-off command `signoff`, which judges the block, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). Only a
`SIGNOFF PASS` of `signoff run signoff/qot.toml` signs the block off.
`build/` is a work folder that the flow fills; nothing in it is committed.

## Hand-off views

`make views` writes the hand-off views of the routed database into
`build/views` and reads each one back against the routed block (those of
release 1.2 come from its commit, `make release-1.2-views`):

| View | Files |
|---|---|
| Layout | `qot.gds` |
| Abstract | `qot.lef` |
| Timing models | `qot_slow.lib`, `qot_typical.lib`, `qot_fast.lib`, each written in a session of its own |
| Netlist | `qot.v` |
| Parasitics | `qot_slow.spef`, `qot_typical.spef`, `qot_fast.spef` |
| Constraints | `qot_func.sdc`, `qot_shift.sdc` |

`manifest.rst` lists each file with its corner or mode, its sha256 and the
commit it was built from. The parasitics come from the extraction that the
sign-off times with, and `make views-sta` times the delivered netlist,
parasitics and constraints in OpenSTA against the sign-off's worst slacks. The macros have one typical Liberty model used at
every corner, so the macros' timing at SS and FF, the power and the drop are
estimates; no port of the timing models has a path through a macro. The
integration notes (`doc/integration.rst`) give the outline, pins, port
budgets, clocks, resets, supplies, power and drop in tables.

## RTL

The RTL was frozen at commit `ae21146`, with `LIST_DEPTH` 24. It has changed
twice since. At `055d5ea` the register clock divider takes a known phase from
either reset (design review R16, with R17 to R23 from the review of the
changed section). At `7225fd1` every register group of eight bits or more
that does not load in every cycle is clocked through its own clock gate, with
the load condition that the RTL gave it as the enable (the qot block
specification, section 5.1, and design review R24 to R32). The testbench is
the one of release 1.0 and was not changed for the gates. A later change to
`rtl/` needs a reason from a report, a review or a failing test.

Release 1.2 made its change of `qot_csr`, of the reference model and of the
testbench as patches on a copy, written from the interface specification
(qot block specification, section 13, and design review R33 to R40). Those
patches are now applied to `rtl/`, `model/`, `tb/` and `tests/cases/`, and
the testbench equals the locked one of release 1.2.

## Open items

No sign-off check is open in either configuration, and `signoff/pending` is
empty. These weaknesses are known and stay listed. The first ones come from
the ECO of release 1.2:

- The patch took 37 spares, each the nearest free one of its type, so its
  cones spread over nine groups and the longest reach from a spare to a cell
  that it joins is 73 um. Groups 30, 31, 37, 38 and 42 keep no INV or NOR2, so
  a later change near the register file has BUF, NAND2, OAI22, AO22 and SDFH
  cells at hand and INV and NOR2 cells one group further out (integration
  notes, section 12).
- The core clock's skew with OCV rose from 76.1 to 77.6 ps of 80 with the new
  sinks (the flow's clock report).
- The ECO changes twelve masks, M2 to M7 and V1 to V6. M6, M7, V5 and V6
  change because the two clock leaf nets that lost and gained the moved
  flop's clock pin were routed anew.
- The router also rerouted three nets that the ECO did not touch, one of
  them the gated clock net `clknet_0_u_csr__00287_` of counter 4. Hold in
  shift at FF fell from +7.2 to +6.7 ps on the same path as in 1.1
  (`s_axi_wdata[8]` to `write_data[8]`): in the sign-off's report the
  input delay starts from a register clock arrival 0.5 ps earlier than in
  1.1, after the ECO changed the loads of two clock leaf nets.
- Chains 1, 2 and 6 are one flop longer and now invert from scan input to
  scan output; a pattern set for 1.2 must use its chain description.
- The spare flops keep their cell names in the layout. The sign-off's
  equivalence pairs them by itself; the project's own equivalence run was
  inconclusive so and reads a copy of the netlist in which they carry the
  register names that the patch gives them.
- The floorplan check judges the placement stage and runs on the base's
  placement; on the ECO it is joined by a cell-by-cell comparison of the
  placement with 1.1, and the chain rules are judged by the scan shift run.
- A saturation event while `COUNT_SATURATIONS` or `TOTAL_SATURATIONS` is
  held at its largest value sets `SATURATED` in the RTL, but 2^32 events
  cannot be simulated, so no test reaches it.

- One mutant survives in the release run's draw: `qot_bank.sv:251`, the
  reset value of `result_forward` stuck at 1. It changes no output, since
  every core reset starts 128 cycles of table clearing in which the new word
  is forced to zero and nothing reads a forwarded word, and afterwards the flag
  follows its operation; it only adds loads of the written word. No test can
  catch it, and a proof of the mutant's equivalence would settle it. A second
  draw (seed 2) on the gated RTL left three more: `qot_csr.sv:170` and
  `qot_csr.sv:184`, which change the write strobe or the read select only for
  a master that moves its address or strobes after the handshake, which AXI
  forbids, and `qot_reset_sync.sv:28`, which inverts the reset pin only in
  test mode and needs a capture test with the pin driving the reset. The
  testbench is locked for the gating change, so none got a new test. Branch
  coverage is 97.9%; three saturation branches of the counters are not
  reached.
- The core clock's skew with OCV is 76.1 ps against 80. The trim on the
  extracted block can slow a branch only where its buffers are SL and speed
  it only where they are L: the builder drives the gated branches with SL
  buffers and the earliest free sinks with L buffers, so the spread stops at
  27.7 ps. Swapping the gated branches to L after the tree broke its balance
  (spread 89 ps) and was dropped.
- The flow's own stage reports, clock report and trims use the router's
  extraction, which gives about 10% more wire capacitance than the
  sign-off's; the insertion delays and skews above come from it. The views
  and the sign-off use OpenROAD's extraction.
- In shift, OpenSTA on the views reads hold up to 12.8 ps better than the
  sign-off, because it passes no edge through a register gate held open. The
  difference is listed with its cause, and a listed difference passes the
  views check at any size.
- The routed cell area rose by 4.3%, mostly by the gates' branch buffers and
  the hold repair between gated branches; the placed utilization fell from
  53.0% to 52.4%.
- Idle power is measured with the table refresh running, as `CTRL` resets
  with it on; the macros' fixed power of 14 mW is in both the idle and the
  workload totals.
- In the four-state reset sequences that hold one pin low from time zero
  with the other high, only the outputs of the domain that was reset and
  `axi_phase` are judged. The other domain is never reset, and its outputs
  stay unknown, in silicon as in simulation; the interface specification
  requires both resets before the first event.
- The clock tree stage predicts the `axi_clk` branch 5 to 16 ps apart from
  extraction from run to run (more with the gates, hence a bias of 20 ps).
  The flavour trim on the extracted block takes it up, within the range of
  its candidate buffers.
- The stage margins rest on the routed runs so far; the tree and global
  route margins were raised to 85 and 40 ps for the gated block.
  `make correlate` judges them again on every run.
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
