# qot: per-flow queue-occupancy tracker

`qot` tracks the enqueue and dequeue events of one 400G egress port of a
25.6 Tb/s switch. It keeps a byte count for each flow in a 1,024-entry table
of eight SRAM banks, keeps a sorted list of the 24 largest occupants, and when
a queue's total crosses its threshold it copies the list, time-stamped, into a
ring of ten snapshots that drains on a 64-bit telemetry stream. Registers sit
behind AXI4-Lite at half the core clock. The block is one flat level on ASAP7
with nine SRAM macros, closed at 850 MHz at SS, 0.63 V, 100 C with OCV.

![Routed qot block](doc/images/qot_routed.png)

The picture shows the routed block of run release-1.1
(`make readme-picture`). The table macros stand in facing pairs at the north
and south edges with the ring macro between the north pairs, and the clock
enters at the south-west corner.

**Status: signed off, release 1.1.** Each release is named by the commit that
it was built from, and its run record gives both verdicts of a clean rebuild
of that commit.

| Release | Commit | Run record | What changed |
|---|---|---|---|
| 1.0 | `24876ce` | `runs/release-1.0.rst` | first signed-off block: insertion delay trimmed to its targets, register clock divider phased by either reset, hand-off views checked |
| 1.1 | `ef2e3b4` | `runs/release-1.1.rst` | register clock gates on 96% of the flops, spare cells, hand-off views that OpenSTA times as the sign-off does, the clock spread trimmed on the extracted block |

From a clean checkout of `ef2e3b4` with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` rebuilt the block from the RTL, passed
every own check and gave SIGNOFF PASS, and `signoff run signoff/qot.toml
--release` then gave SIGNOFF PASS with every planted fault caught (run
release-1.1). Later commits hold records and documents only. The figures
below come from that run unless the table names another.

## Targets and results

Each figure below names the run and the commit that made it; the runs are
recorded in `runs/`. The 1.0 column repeats the release 1.0 figure where 1.1
changed it. Figures that rest on the macros' typical-only models are marked
as estimates.

| Target | Specification | Release 1.1 (release-1.1, `ef2e3b4`) | Release 1.0 (full5, `ac7a5ac`) |
|---|---|---|---|
| Core clock | 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup slack +127.5 ps at SS, hold +8.3 ps at FF | +114.6 ps, +8.2 ps |
| Register clock | 425 MHz, divided from the core clock | setup +268.6 ps at SS, hold +10.0 ps at FF (`make paths`) | +315.8 ps, +9.5 ps |
| Gate enables | timed as a path group | setup +137.1 ps at SS, hold +56.4 ps at FF on `core_clk`; setup +1789.7 ps on `axi_clk` (`make paths`) | no register gates |
| Scan shift | 100 MHz | setup +343.8 ps at SS, hold +7.2 ps at FF | +328.2 ps, met |
| Throughput | at least 1.75 updates per cycle | 1.781 (workload run) | 1.781 |
| Cells | about 49,000 planned, 1.5 times that at most | 40,796 at synthesis, 50,605 routed | 42,514, 48,918 |
| Register clock gating | registers of eight bits or more that do not load in every cycle behind a gate | 259 gates; 8,503 of 8,832 flops (96.3%) behind a register gate | none |
| Power | registers and clock network at least 25% below 14.2 mW | 32.84 mW on the workload, of which registers 3.47 and clock network 2.95 mW, together 6.42 mW, 54.8% below (estimate) | 40.93 mW; 10.13 and 4.07 mW |
| Idle power | clock running, no events, no register access | 20.41 mW by an own simulation of the routed netlist (`make idle-power`), of which registers 0.99 and clock network 1.65 mW (estimate) | 30.83 mW; registers 9.03, clock network 4.02 mW |
| Cell area, utilization | frozen die 162.00 x 118.80 um (at most 19,250 um2) | 19,246 um2; 6,962 um2 of cells; 52.4% placed, 55.5% routed | 6,677 um2; 53.0% placed, 53.9% routed |
| Spare cells | about 1% of the cells, spread, kept through repair and fill | 490 in 49 groups, inputs tied (`make spares-check`) | none |
| SLVT share | at most 35% of cells | 6.24% at synthesis, 4.65% routed, over logic cells (taps, fill, decap and tie cells apart) | 5.82%, 6.01% |
| Insertion delay | 350 ps core, 420 ps register clock, mean within 10 ps, every sink within 40 ps | 350.2 ps (sinks 334.8 to 362.5) and 420.4 ps (416.1 to 424.6) at SS | 350.8 ps, 420.2 ps |
| Skew | 80 ps over every sink of a clock | 27.7 and 8.5 ps nominal, 76.1 and 74.2 ps with OCV | 19.3 and 4.6 ps, 66.5 and 63.1 ps |
| Routing | signals on M2 to M7, M8 and M9 for power | 0 overflow, 0 router and DRC violations, LVS clean | same |
| Static IR drop | 2% per rail | 0.50% fed over every M9 strap, 0.57% over every second strap (estimates) | 0.47%, 0.53% |
| Four-state reset | no control output unknown after reset | none, RTL and routed netlist, four sequences | same |
| Equivalence | routed netlist equal to the RTL | proved by the sign-off (`rtl`, `equiv`) and by the project's own run on the routed netlist | same |
| Hand-off views | OpenSTA on the views gives the sign-off's worst slacks within 2 ps, or the difference listed | within 1.1 ps but shift hold, listed with its cause (`make views-sta`) | setup up to 24 ps off |
| RC fit to extraction | delay and total C within 5% | delay +0.12% and +0.99%, C -3.32% and -1.98% (placement, global route; fitted on route-1) | +1.25% and +1.18%, -0.03% and -0.23% |
| Stage setup margins | stated for placement, tree, global route | 205, 85 and 40 ps stated; 196.8, 67.4 and 31.3 ps needed | 205, 65 and 25 ps; 170.8, 23.7 and 13.7 ps |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 97.9%; 30 of 30 and 19 of 20 | 100% and 98.2%; 29 of 30 and 20 of 20 |

The power and area figures, before and after, are split by group in
`runs/power/`, from `make power-breakdown`, `make idle-power` and
`make area-report` on the builds of release-1.0 and release-1.1. The worst
routed path of each path group, with where its delay goes, is in
`runs/release-1.1-paths.rst`, and the correlation of the wire estimates with
extraction, fitted on route-1 and checked on release-1.1, in
`doc/correlation.rst`.

The cell area rose by 285 um2 (4.3%) although the gates removed 146 um2 of
hold multiplexers from the logic. The gates' own branches added 658 clock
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
`SIGNOFF_FLAGS=--record` records the sign-off's figures. `make
power-breakdown`, `make idle-power` and `make area-report` measure the power
by group, the idle power and the area of a routed build.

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

## Open items

No sign-off check is open, and `signoff/pending` is empty. These weaknesses
are known and stay listed:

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
