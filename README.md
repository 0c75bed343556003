# qot: per-flow queue-occupancy tracker

`qot` tracks the enqueue and dequeue events of one 400G egress port of a
25.6 Tb/s switch. It keeps a byte count for each flow in a 1,024-entry table
of eight SRAM banks, keeps a sorted list of the 24 largest occupants, and when
a queue's total crosses its threshold it copies the list, time-stamped, into a
ring of ten snapshots that drains on a 64-bit telemetry stream. Registers sit
behind AXI4-Lite at half the core clock. The block is one flat level on ASAP7
with nine SRAM macros. One database serves two speed grades, closed at
1,000 MHz and at 850 MHz at SS, 0.63 V, 100 C with OCV.

Its derivative `qot32` keeps the 32 largest occupants, the top of the
statement of work's sizing range, in a ring of 256 rows of two words. It is
`qot` in function, ports, clocks, modes, table, hash, pipeline and
throughput, built from the same RTL units and the same stage scripts, with
its own outline. Since release 3.1 it also serves both speed grades from
one database, closed at 1,000 MHz (section `qot32` below).

![Routed qot block](doc/images/qot_routed.png)

The picture shows the routed block of release 2.1 from run release-2.1
(`make readme-picture`). The table macros stand in facing pairs at the north
and south edges with the ring macro between the north pairs, and the clock
enters at the south-west corner.

**Status: signed off, release 3.2: `qot` of release 2.1 and `qot32` of
release 3.1, each at 1,000 MHz and at 850 MHz.** Each
release is named by the commit that it was built from, and its run record
gives the verdicts of a clean rebuild of that commit.

| Release | Commit | Run record | What changed |
|---|---|---|---|
| 1.0 | `24876ce` | `runs/release-1.0.rst` | first signed-off block: insertion delay trimmed to its targets, register clock divider phased by either reset, hand-off views checked |
| 1.1 | `ef2e3b4` | `runs/release-1.1.rst` | register clock gates on 96% of the flops, spare cells, hand-off views that OpenSTA times as the sign-off does, the clock spread trimmed on the extracted block |
| 1.2 | `a861686` | `runs/release-1.2.rst` | interrupt bit `IRQ_STATUS.SATURATED` with `IRQ_ENABLE[2]`, `ID` 0x514F_5402, made as a metal-only ECO on 37 spare cells of 1.1 |
| 2.0 | `982bdca` | `runs/release-2.0.rst` | the 1,000 MHz grade on one database with the 850 MHz grade; the 1.2 change folded into the RTL; every pin on its 1.2 track; spare flops on both clocks; skew trimmed with OCV |
| 2.1 | `88ec112` | `runs/release-2.1.rst` | power and area recovered on the 2.0 outline: register gate leaves built by the flow, power aims and recovery, the flow timed on OpenROAD's extraction, a clock model at placement, the routed netlist's proof and the mutant answers in `make signoff` |
| 3.0 | `f6d32fe` | `runs/release-3.0.rst` | the derivative `qot32` (32-entry list, ring of 256 rows of two words, `ID` 0x5133_3201) from the same RTL units and stage scripts by configuration; `qot`'s database unchanged from 2.1 |
| 3.1 | `4d98f74` | `runs/release-3.1.rst` | `qot32` closed at 1,000 MHz and signed off at both grades from one database, on 3.0's outline, pins, abstract and function; its directed saturation bench; `qot`'s database unchanged from 2.1, compared by sha256 |
| 3.2 | `d21cfd7` | `runs/release-3.2.rst` | the flow's global-route and scan-shift tree gates judge the worst path of all groups, and a planted miss shows the global-route gate stopping the flow (`route-planted`); every cell ceiling checked at twice the plan; both databases as in 3.1, `qot`'s compared by sha256 with 2.1's |

The delivered `qot` is the database of release 2.1, signed off at
1,000 MHz by `signoff/qot_1000.toml` and at 850 MHz by `signoff/qot.toml`.
Its function, `ID` 0x514F_5402, outline, pins, clocks and port budgets are
those of 2.0, and its abstract is the same file; the cells inside were
placed, clocked and sized again. From a clean checkout of `88ec112` beside
the locked files, with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` passed every own check and gave SIGNOFF PASS for
both configurations, and `signoff run --release` then gave SIGNOFF PASS for
both with every planted fault caught (run release-2.1). Later commits hold
records and documents made from that build. The figures below come from
that run unless the table names another.

Release 2.1 recovered 10.4% of the cells' workload power at 1,000 MHz
(11.745 to 10.524 mW), mostly in the clock network (3.785 to 2.713 mW),
and 93.6 um2 of logic cell area, with skew with OCV now inside the own
target of 78 ps on both clocks. The placement margin's target of 100 ps
stays open (see Open items).

Release 3.0 adds `qot32` and leaves `qot` as released. From a clean
checkout of `f6d32fe` beside the locked files, with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` built both blocks, ran every own check
of each and gave SIGNOFF PASS for `signoff/qot_1000.toml`, `signoff/qot.toml`
and `signoff/qot32.toml`, and `signoff run --release` then gave SIGNOFF PASS
for all three (run release-3.0, `runs/release-3.0.rst`). In that build,
`qot`'s synthesized netlist, routed DEF and routed netlist are byte for byte
those of a build of release 2.1's commit `88ec112`, and its sign-off figures
are those of run release-2.1 (the sign-off's `record` check).

Release 3.2 changes the flow and its checks, not the blocks. From a clean
checkout of `d21cfd7` beside the locked files, with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` passed every own check of both blocks,
`route-planted` among them, and gave SIGNOFF PASS for all four
configurations, and `signoff run --release` then gave SIGNOFF PASS for all
four with every planted fault caught (run release-3.2,
`runs/release-3.2.rst`). `qot`'s synthesized netlist, routed DEF and routed
netlist equal those of release 2.1's build (`qot-equality`), `qot32`'s
routed DEF begins with the 16 digits of its digest that release 3.1's record
gives, and every figure of both
blocks' own checks and sign-offs equals that of release 3.1, so the figures
below, which name runs release-2.1 and release-3.1, hold for release 3.2.

Release 3.0 is rebuilt by `make release-3.0` from commit `f6d32fe`, and
release 2.1 by `make release-2.1` from commit `88ec112`, in the same way as
the two below. `make release-3.0` is 3.0's whole sign-off of both blocks,
about two hours, and must run alone, never beside another sign-off; it was
not run for release 3.1, whose abstract comparison needs only 3.0's views
(`make release-3.0-views`).

Release 1.2 is rebuilt by `make release-1.2`: it checks out commit `a861686`
as a detached work tree under `build/release-1.2/source` and runs that
commit's own `make signoff` there, with a build folder of its own. No locked
files stand beside that copy, so its lock check has nothing to compare, and
the run reproduces the figures of release 1.2 without signing it off again
(run release-1.2-rebuild, `runs/release-1.2-rebuild.rst`). Release 2.0 is
rebuilt in the same way by `make release-2.0` from commit `982bdca`: every
figure came out equal to release 2.0's, and its record measures it again
with the reports of 2.1 (run release-2.0-rebuild,
`runs/release-2.0-rebuild.rst`).

The files of release 1.2's metal-only ECO (its RTL and bench patches, the
gates on the spares, the ECO stage, its make files, scripts and sign-off
configuration) are kept in `eco/release-1.2/` as they were at commit
`a861686`, where they run; the current layout needs none of them, and this
tree's make, sign-off and continuous integration read none of them.

## Targets and results

Each figure below names the run that made it; the runs are recorded in
`runs/`. Release 2.1 is given at both grades, beside release 2.0 at
1,000 MHz as its rebuild from commit `982bdca` measured it (run
release-2.0-rebuild, equal to release-2.0 in every sign-off figure, with
the clocks restated on OpenROAD's extraction); the figures of earlier
releases are in their run records. Figures that rest on the macros'
typical-only models are marked as estimates; power figures are taken at
the typical corner.

| Target | Specification | 2.1 at 1,000 MHz (release-2.1) | 2.1 at 850 MHz (release-2.1) | 2.0 at 1,000 MHz (release-2.0-rebuild) |
|---|---|---|---|---|
| Core clock | 1,000 or 850 MHz at SS, 35 ps setup and 10 ps hold uncertainty, 5% OCV, hold also at FF | setup +86.7 ps at SS, hold +8.2 ps at FF (sign-off, worst of all modes) | setup +151.7 ps at SS (worst of all modes, scan shift's; functional +263.2 ps), hold +8.2 ps at FF (sign-off) | setup +115.8 ps at SS, hold +8.8 ps at FF |
| Paths by group | worst path of each group | `core_clk` setup +87.2 ps (telemetry ready), hold +6.5 ps; `axi_clk` setup +128.1 ps (core to register clock), hold +9.7 ps (`make paths`) | `core_clk` setup +263.7 ps; `axi_clk` setup +304.6 ps (`make paths-850`) | `core_clk` setup +102.7 ps, hold +9.7 ps; `axi_clk` setup +140.3 ps, hold +9.9 ps (release-2.0, the router's extraction) |
| Register clock | half the core clock | 500 MHz | 425 MHz | 500 MHz |
| Scan shift | 100 MHz | setup +151.7 ps at SS, hold +8.2 ps at FF (sign-off's shift mode, the same constraints at both grades) | as at 1,000 MHz | setup +240.1 ps at SS, hold +8.8 ps at FF |
| Throughput | at least 1.75 updates per cycle | 1.781 (sign-off's workload run) | 1.781 | 1.781 |
| Cells | about 49,000 planned at synthesis (ceiling 98,000, twice the plan) | 40,769 at synthesis (40,760 by the sign-off's count); 50,680 logic cells placed, spares among them (spare check); 11,696 cells added after synthesis (`make area-report`) | the same database | 40,769 at synthesis; 11,115 cells added after synthesis |
| Register clock gating | registers of eight bits or more that do not load in every cycle behind a gate | 259 gates; 8,503 of 8,849 flops (96.1%) behind a register gate (`make area-report`) | the same database | 259 gates; 8,503 of 8,851 flops (96.1%) |
| Cells' workload power | release 2.1: at most 10.57 mW at 1,000 MHz, lower at 850 MHz | 10.524 mW: clock network 2.713, registers 4.101, combinational 3.710 mW, 10.4% below 2.0 (estimate, `make power-breakdown GRADE=1000`) | 8.961 mW: clock network 2.309, registers 3.491, combinational 3.160 mW (estimate; 2.0: 10.005 mW) | 11.745 mW: clock network 3.785, registers 4.054, combinational 3.906 mW (estimate) |
| Power | registers and clock network at least 25% below 14.2 mW, compared at 850 MHz; release 2.1: total and macros' power not higher than 2.0's | 37.43 mW on the workload, macros' Liberty power 10.434 mW (estimates, sign-off `power`) | 32.01 mW, of which registers and clock network 5.80 mW, 59.2% below (estimate; 2.0: 33.05 mW) | 38.65 mW, macros' Liberty power 10.434 mW (estimates) |
| Idle power | clock running, no events, no register access; release 2.1: cells lower at both grades | 23.69 mW, of which cells 3.333 mW, registers 1.17 and clock network 1.85 mW (estimate, `make idle-power GRADE=1000`) | 20.33 mW, of which cells 2.847 mW (estimate; 2.0: 20.58 and 3.103 mW) | 23.99 mW, of which cells 3.625 mW (estimate) |
| Cell area, utilization | frozen die 162.00 x 118.80 um (at most 19,250 um2); placed utilization at most 54%; release 2.1: logic cell area not above 2.0's | 19,246 um2; 6,834.2 um2 of logic cells (`make area-report`), 6,862.6 um2 of cells (sign-off); 52.4% placed, 55.0% routed | the same database | 6,927.8 um2 of logic cells, 6,956.3 um2 of cells; 52.7% placed, 55.5% routed |
| Outline and pins | as in 1.2; LEF equal to 1.2's in pins and outline | equal: 162 x 118.8 um, 320 pins, sha256 of the LEF equal to 1.2's (`make lef-compare` against the views of release 1.2 rebuilt from its commit) | the same database | equal |
| Spare cells | about 1% of the cells, spread, kept through repair and fill; spare flops on both clocks | 504 (0.99%), 63 flops: 49 on `core_clk`, 14 on `axi_clk` (`make spares-check`) | the same database | 506 (1.01%), 65 flops, 16 on `axi_clk` |
| SLVT share | at most 35% of cells | 8.27% at synthesis, 3.90% routed (`make vt-share`) | the same database | 8.27% and 6.06% |
| Insertion delay | 350 ps core, 420 ps register clock, mean within 10 ps, every sink within 40 ps | 349.5 ps (sinks 335.2 to 358.0) and 426.6 ps (422.6 to 430.1) at SS (`make clock-check`, OpenROAD's extraction) | the same database | 352.1 ps and 418.6 ps |
| Skew | 80 ps over every sink of a clock; own target 78 ps | 22.8 and 7.5 ps nominal, 73.2 and 75.5 ps with OCV: limit and own target met | the same database | 25.4 and 15.4 ps nominal, 78.3 and 79.1 ps with OCV on OpenROAD's extraction (78.7 and 78.4 ps on the router's, release-2.0) |
| Routing | signals on M1 to M7, M8 and M9 for power | 0 router and DRC violations, LVS clean (sign-off `routing`, `drc`, `lvs`) | the same database | the same |
| Static IR drop | 2% per rail, 1.765 mW a table macro and 2.353 mW for the ring at 1,000 MHz | 0.50% over every M9 strap (sign-off `ir`); 0.565% over every second strap (`make ir-sparse`, estimates) | 0.43% over every strap; 0.481% over every second strap (estimates) | 0.48% and 0.534% |
| Four-state reset | no control output unknown after reset | none, RTL and routed netlist, four sequences (`make reset-x`, `reset-x-netlist`) | the same database | none |
| Scan chains | full scan | 16 chains of 548 to 551 flops, none inverting; shift simulation of the routed netlist passes (`make scan-shift`) | the same database | 16 chains of 549 to 550 flops |
| Equivalence | routed netlist equal to the RTL | sign-off `rtl` and `equiv` pass; the project's own proof of the routed netlist, a step of `make signoff`: EQUIVALENT, exit 0 after 6 s (`make equiv-routed`) | the same database | sign-off passes; own proof EQUIVALENT, by hand |
| Hand-off views | OpenSTA on the views gives the sign-off's worst slacks within 2 ps, or the difference listed | 12 figures compared, 0 faults; shift hold at SS listed with its cause, up to 18.5 ps better on the views (`make views-sta-1000`) | 12 compared, 0 faults, shift hold listed (`make views-sta-850`) | within 1.7 ps but shift hold, +5.1 ps |
| RC fit to extraction | delay and total C within 5%, against OpenROAD's extraction | delay +2.00% and +1.31%, C -1.17% and -0.76% (placement, global route; fitted on release-2.0-rebuild, `make correlate`) | the same database | fitted on it |
| Stage setup margins | stated for placement, tree, global route, measured on the final routed run; release 2.1: placement at most 100 ps | 240, 85 and 50 ps stated; 235.0, 55.6 and 48.0 ps needed (`make correlate`, RESULT 2 PASS); placement target missed, see Open items | the same database | 367.6, 57.5 and 38.2 ps needed (380, 85 and 45 stated) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | sign-off `coverage` and `mutants` pass (RTL and bench those of 2.0); every survivor answered by `make mutant-checks`, 6 of 6 | the same run | 100% and 97.9%; 30 of 30 and 19 of 20 |

The worst routed path of each path group, with where its delay goes, is in
`runs/release-2.1-paths.rst` (1,000 MHz) and `runs/release-2.1-paths-850.rst`;
the power by group, unit and class of added cells, the idle power and the
area of the release build are in `runs/power/release-2.1`, those of 2.0's
rebuild in `runs/power/release-2.0-rebuild`, and the correlation of the
wire estimates with OpenROAD's extraction, fitted on release-2.0-rebuild and
checked on release-2.1, with the placement loss of 2.1 and 2.0 by endpoint
class and cause, in `doc/correlation.rst`; every endpoint of that loss is
listed in `runs/placement-loss`. `runs/release-2.1.rst` gives the verdicts,
the own checks' lines and every figure of 2.0 and 2.1 at both grades.

## qot32

![Routed qot32 block](doc/images/qot32_routed.png)

The picture shows the routed `qot32` of release 3.1 (`make BLOCK=qot32
readme-picture`, run release-3.1). The ring macro stands upright at the east
edge with its pins facing west, the table macros in facing pairs at the
north and south edges west of it, and the clock enters at the south-west
corner.

Release 3.1 closes `qot32` at 1,000 MHz on 3.0's outline, pins, abstract
and function, and signs the one database off at both grades
(`signoff/qot32_1000.toml`, `signoff/qot32.toml`). At 1,000 MHz: setup
+56.8 ps at SS, hold +7.9 ps at FF; insertion 350.3 and 427.6 ps, skew with
OCV 74.3 and 75.2 ps; 47,583 cells at synthesis; SLVT 7.97% routed; drop
0.60% (0.64% every second strap); workload power 41.05 mW, idle 26.42 mW;
correlation RESULT 1 and 2 PASS with margins of 335, 75 and 45 ps. At
850 MHz: setup +186.0 ps (shift; functional +233.3 ps), power 35.09 mW,
idle 22.65 mW. `runs/release-3.1.rst` gives every figure beside 3.0's, and
`runs/trials-qot32-1000.rst` the trials. The table below is release 3.0's
database at 850 MHz.

`qot32` is built by the same commands as `qot` with `BLOCK=qot32`: its top
`rtl/qot32.sv` sets `LIST_DEPTH` 32, two words a ring row and its `ID`, and
selects the ring wrapper `rtl/qot_ring_ram_256x128.sv` of `fakeram_256x128`
through `design_qot32.json`; every other RTL file is shared with `qot`.
`flow/blocks/qot32.mk` and `qot32.tcl` give its build folder
(`build/qot32`), constraints, outline, ring placement, pin table, margins,
wire estimates and closure settings, and `signoff/qot32.toml` signs it off.
Its specification is section 15 of the interface specification and section
16 of the block specification; its bench is `tb_qot32/`, with its cases in
`tests/cases_qot32/`. The figures below come from run release-3.0 unless
the table names another.

| Target | Specification | qot32 at 850 MHz (release-3.0) |
|---|---|---|
| Core clock | 850 MHz at SS, 35 ps setup and 10 ps hold uncertainty, 5% OCV, hold also at FF | setup +86.1 ps at SS (worst of all modes, scan shift's; functional +106.6 ps), hold +6.0 ps at FF (sign-off) |
| Paths by group | worst path of each group | `core_clk` setup +106.6 ps (table read data into a bank's result register), hold +5.9 ps; `axi_clk` setup +301.8 ps (core reset synchronizer to AXI read data), hold +9.6 ps (`make BLOCK=qot32 paths`, `runs/release-3.0-qot32-paths.rst`) |
| Register clock, scan shift | half the core clock; 100 MHz | 425 MHz; shift setup +86.1 ps at SS, hold +6.0 ps at FF (sign-off's shift mode) |
| Throughput | at least 1.75 updates per cycle | 1.794 (sign-off's workload run, `FIGURE updates_per_cycle`) |
| Cells | about 47,000 planned at synthesis (ceiling 94,000) | 46,589 at synthesis (46,580 by the sign-off's count); 57,457 logic cells routed, 12,391 added after synthesis (`make BLOCK=qot32 area-report`) |
| Register clock gating | by the rule of `qot` | 9,608 of 9,962 flops (96.45%) behind a register clock gate (`make BLOCK=qot32 area-report`) |
| Outline, pins | about 1.4:1 at 53% utilization (within 54% placed); enqueue west, dequeue east, AXI, telemetry, interrupt and `axi_phase` north, test south, clock at the south-west corner | die 176.256 x 125.280 um (core 171.936 x 120.960 um, 1.42:1); 52.9% placed, 55.3% routed; 320 pins on their edges (`make BLOCK=qot32 check-floorplan`) |
| Insertion delay | 350 ps core, 420 ps register clock, mean within 10 ps, every sink within 40 ps | 349.7 ps (sinks 334.0 to 364.6) and 419.5 ps (413.8 to 423.8) at SS (`make BLOCK=qot32 clock-check`, OpenROAD's extraction) |
| Skew | 80 ps over every sink of a clock; own target 78 ps | 30.6 and 10.0 ps nominal, 77.7 and 74.9 ps with OCV: limit and own target met |
| SLVT share | at most 35% of cells | 6.72% at synthesis, 2.41% routed (`make BLOCK=qot32 vt-share`) |
| Static IR drop | 2% per rail, 1.5 mW a table macro and 4.0 mW for the ring | 0.54% over every M9 strap (sign-off `ir`); 0.566% over every second strap (`make BLOCK=qot32 ir-sparse`, estimates) |
| Power | no bar | 34.79 mW on the workload, of which cells 9.92 mW (clock network 2.51, registers 3.79, combinational 3.62 mW) and macros 24.88 mW (estimates, `make BLOCK=qot32 power-breakdown`); idle 22.51 mW, of which cells 3.03 mW (`make BLOCK=qot32 idle-power`) |
| Routing | signals on M1 to M7, M8 and M9 for power; no DRC, LVS clean | 0 router and DRC violations, LVS clean (sign-off `routing`, `drc`, `lvs`) |
| Correlation | delay and total C within 5% of OpenROAD's extraction; stated margins cover every endpoint | delay +1.26% and +1.03%, C +1.10% and +0.29% (placement, global route); margins 240, 85 and 50 ps stated, 161.3, 31.3 and 27.7 ps needed (`make BLOCK=qot32 correlate`, RESULT 1 and 2 PASS) |
| Scan, spares | 16 chains, none inverting; spares about 1% with flops on both clocks | 16 chains of 618 to 619 flops, none inverting, shift simulation of the routed netlist passes (`make BLOCK=qot32 scan-shift`); 582 spares (1.01%), 69 flops: 57 on `core_clk`, 12 on `axi_clk` (`make BLOCK=qot32 spares-check`) |
| Four-state reset, equivalence | no control output unknown after reset; routed netlist equal to the RTL | none unknown, RTL and routed netlist, four sequences (`make BLOCK=qot32 reset-x`, `reset-x-netlist`); sign-off `rtl` and `equiv` pass, own proof of the routed netlist EQUIVALENT (`make BLOCK=qot32 equiv-routed`) |
| Hand-off views | OpenSTA on the views gives the sign-off's worst slacks within 2 ps, or the difference listed | 12 figures compared, 0 faults; shift hold listed with its cause, up to 13.4 ps better on the views (`make BLOCK=qot32 views-sta-850`) |
| Coverage, mutants | the sign-off's bars | lines 100%, branches 98.0%; 30 of 30 and 19 of 20 mutants caught, the survivor `qot_bank.sv:251` answered by its proof (`make BLOCK=qot32 mutant-checks`) |

`runs/release-3.0.rst` gives the verdicts, the own checks' lines and the
figures of `qot32` beside those of `qot` 2.1 at 850 MHz, and
`runs/release-3.0-qot32-paths.rst` the worst path of each group. The power
by unit and class, the idle power and the area are in
`runs/power/release-3.0-qot32`, and the floorplan candidates and the first
full run in `runs/floorplan-qot32.rst` and `runs/full-qot32-1.rst`. The 468
endpoints that lose more than 100 ps of setup slack from placement to the
routed block, 12 of them within 200 ps of the worst routed slack, are
listed with their class and cause in
`runs/placement-loss/release-3.0-qot32.csv` (`make BLOCK=qot32
placement-loss-list`): 331 lose it to hold repair cells, at macro inputs
and registers, and 90 gate enables to an early gate clock, the causes that
`qot` has (`doc/correlation.rst`).

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs, for `qot`, the reference model's tests, the depth guard of each
block, the sign-off's function checks (lock, design, bench, coverage and
mutants), the directed saturation bench, the flow through placement with
its floorplan and scan checks, the equivalence of the placed netlist with
the RTL, and the early sign-off of the placed layout; then the function
checks, the directed saturation bench with its coverage, placement,
floorplan check, equivalence and early sign-off at both grades of `qot32`.
In a fresh clone with an empty HOME it took 349 s for commit `cc2de19`,
129 s for `qot`'s steps and 217 s for `qot32`'s, on a machine that was
running the own checks and a sign-off of another build beside it (run
release-3.2). The budget is 20 minutes.

`make` builds `qot` through placement and `make gds` to the finished GDS,
at 1,000 MHz; with `BLOCK=qot32` every target below builds and checks
`qot32` instead, also at 1,000 MHz, in `build/qot32`. `make signoff` signs
off `qot` and then `qot32`. For `qot` it rebuilds everything, builds release 1.2's views
from its commit for the abstract comparison, and runs the project's own
checks: floorplan and scan targets, spare cells on both clocks, clock
insertion and skew, scan shift simulation, four-state reset check of the RTL
and of the routed netlist, SLVT share, worst paths by group at each grade,
hand-off views, the abstract against release 1.2's, RC correlation with its
stage margins and the placement loss by cause, the drop with a sparser
supply feed at each grade, the equivalence proof of the routed netlist
(`equiv-routed`), the tests and proofs of the surviving mutants
(`mutant-checks`) and the global-route stage's stop on a copy of the tree's
database with a planted setup miss that repair cannot mend
(`route-planted`, which must end at the stage's near-met gate), and compares `qot`'s synthesized netlist, routed DEF and
routed netlist by sha256 with a build of release 2.1's commit
(`qot-equality`, redone whenever a file under `rtl/`, `flow/` or
`constraints/` changes). It then runs the sign-off of each grade and, after
it, the views of each grade timed alone in OpenSTA. For `qot32` it runs the
same own checks at both grades, with the abstract compared against release
3.0's views, built from their commit (`make release-3.0-views`), and the
ECO stage's repair shown on a copy of the routed database with a planted
setup miss (`eco-planted`), in place of `qot-equality`.
`SIGNOFF_FLAGS=--record` records the sign-offs' figures. `make
saturation-hold` and `make BLOCK=qot32 saturation-qot32` run the directed
saturation benches. `make power-breakdown GRADE=1000` (or 850), `make
idle-power GRADE=1000` and `make area-report` measure the power by group,
unit and class of added cells, the idle power and the area of a routed
build, and `make power-estimate STAGE=global_route` (or any stage) estimates
the cells' workload power of a stage database for layout trials. `make
placement-loss-list LOSS_RUN=NAME` lists every endpoint that loses more
than 100 ps from placement to the routed block, with its class and cause,
into `runs/placement-loss`.

The project needs the sign-off command `signoff`, which judges the block, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). Only a
`SIGNOFF PASS` of `signoff run signoff/qot_1000.toml` signs the block off at
1,000 MHz, one of `signoff run signoff/qot.toml` at 850 MHz, and those of
`signoff/qot32_1000.toml` and `signoff/qot32.toml` sign off `qot32` at the
two grades. `build/` is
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

`make BLOCK=qot32 views` writes `qot32`'s views of both grades into
`build/qot32/views` with the same checks: `qot32.gds`, `qot32.lef` (equal
to release 3.0's in outline and pins, `make BLOCK=qot32 lef-compare`),
`qot32_1000_slow.lib`, `qot32_1000_typical.lib`, `qot32_1000_fast.lib`,
`qot32_850_*.lib`, `qot32.v`, `qot32_slow.spef`, `qot32_typical.spef`,
`qot32_fast.spef`, `qot32_func_1000.sdc`, `qot32_func_850.sdc` and
`qot32_shift.sdc`, timed alone by `make BLOCK=qot32 views-sta-1000` and
`views-sta-850`. Sections 14 and 15 of the integration notes give what
differs for the chip, with `qot32`'s generated tables in
`doc/integration_tables_qot32.rst`.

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
design review R41 to R48). For release 3.0 the RTL was made
configurable for `qot32` (commits `b9ac073` and `a8555dd`): the top's body
stands in `rtl/qot_top.svh`, which `rtl/qot.sv` and `rtl/qot32.sv` include
with their own parameters; the snapshot unit takes the ring's row width
(`ROW_WORDS`) and has the row buffer behind a generate condition; the
header's *n* takes bits 53:48 and the word and entry counters are sized
from `LIST_DEPTH` + 1 (design review J1); the elaboration guard checks
`LIST_DEPTH` against the selected ring; and `qot_csr` takes `ID` as a
parameter (interface specification, section 15, block specification,
section 16, and design review J1 to J6 and R56 to R68). At its defaults
`qot` synthesizes to the netlist of release 2.1, byte for byte (run
release-3.0). The 1,000 MHz grade of `qot32` needed no RTL change: no path
report of its trials called for one (block specification, section 17, and
design review K1 to K6 and R69 to R81). A later change to `rtl/` needs a
reason from a report, a review or a failing test.

## Open items

No sign-off check is open in any of the four configurations,
`signoff/pending` is empty, and no limit misstates the requirements. These weaknesses are known
and stay listed:

- The placement setup margin misses release 2.1's target of at most
  100 ps: it needs 235.0 ps (run release-2.1, `make correlate`), down from
  367.6 ps on release 2.0 restated. Three attempts were made (qot block
  specification, section 15.4, and `runs/trials-2.1.rst`). The loss is the
  delay cells that the scan shift stage's hold repair puts on paths into
  scan flops' `D` pins, whose hold in shift the timer still checks, mostly
  the AXI inputs and the read data registers of the register file;
  placement has no shift timing and can't see them. Right behind them in
  the window stand other causes: a bank's register gate enable launched on
  the register clock loses 231.9 ps (early gate clock, with a routed clock
  part of 205 ps against its launch) and a table macro's read
  enable 209.1 ps, so a margin of 100 ps needs more than the shift pads
  predicted (`runs/placement-loss/release-2.1.csv`). `flow/margins.tcl`
  states 240 ps.
- The clock model at placement puts each gate's early latency on its clock
  pin, and that latency also holds for the registers behind the gate, which
  are thus timed 57 ps early at placement (review row R49). Correcting it
  moved the register clock's skew with OCV over its limit in three layouts
  (runs E1 to E3), so it is held back. A leaf buffer of the register gate
  branches may keep a first size whose edge is over the 45 ps aim at SS
  (R52); the sign-off's clock slew limit at the typical corner holds.
- Register clock skew with OCV is the limit that these layouts meet by the
  least: its nominal spread must stay near 10 ps, and other placements of
  the same flow gave 78.1 to 83.0 ps (trial record, section 4).
- Every signal pin is placed from a table of release 1.2's pins
  (`flow/pins.txt`, generated from that release's routed DEF). A new port,
  or a pin to be moved, needs the table regenerated or edited, and the
  abstract comparison then fails against 1.2 by design.
- The timing models of the two grades are equal but for their names and
  the functional constraints beside them, since no arc depends on the
  period. The views check tells the grades apart by the clock period of
  each grade's constraints.
- A saturation event while `COUNT_SATURATIONS` or `TOTAL_SATURATIONS` is
  held at its largest value is reached by the directed bench
  `tests/saturation_hold_tb.sv` (`make saturation-hold`), which deposits the
  largest value in the counters after reset, since 2^32 events cannot be
  simulated. The deposit names the counters' register in `qot_csr`, so a
  renamed register stops the bench with an error.
- The sign-off's mutant draws leave survivors that its check still counts,
  since the testbench and the sign-off configuration are locked. Each has
  an answer in `make mutant-checks` (`runs/mutants-2.1.rst`): a capture-mode
  test catches `qot_reset_sync.sv:28`; `qot_bank.sv:251`, `:271` and `:103`
  are proved by SymbiYosys to change no lane and no macro command, and
  `qot_csr.sv:170` and `:184` (named by an earlier draw on release 1.0's
  register file) are proved equal under the AXI4-Lite rules. The proofs
  hold `scan_en` low and treat the clock gates as enables; the project's
  equivalence checker (`tools/README.rst`), tried first, compares the
  macros' pins in every cycle, takes no assumption on the master, and ends
  NOT EQUIVALENT on them. Three saturation branches of
  the counters are not reached by the locked testbench.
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

For `qot32` these weaknesses are known and stay listed:

- Its insertion delay means meet their targets on this placement with
  little to spare: 350.3 ps on `core_clk` and 427.6 ps on `axi_clk`, 7.6 ps
  of the 10 ps allowed (run release-3.1). The builder's tree starts above
  the core target even with every trunk repeater in SL, and the core mean
  meets it only because extraction reads the tree 10.0 ps faster than the
  tree step's estimate, an offset that was 3.0 to 10.0 ps over the trials;
  a slower tree would have nothing left to take it back. The register
  clock's branch bias of 18 ps was measured on one placement, and its
  branch's error moved by 18.4 ps between two passes on that placement as
  its gate's hang moved (trials qot32-t2 and t3, design review R70 and
  R71). No second placement was tried.
- Skew with OCV is 74.3 ps on `core_clk` and 75.2 ps on `axi_clk`, inside
  the own target of 78 ps, with the closure settings of release 3.0 (SL
  tree cells, delay stages at early register gates) and the shorter trunk.
- The placement margin of 335 ps was derived on trial qot32-t3, which the
  release build reproduces byte for byte, so result 2 of the correlation
  does not judge it independently; the margins of the tree and global
  route, derived on trial qot32-t0, hold on it (50.8 of 75 ps, 28.3 of
  45 ps). The need comes from the AXI address inputs' shift hold pads, as
  in `qot`.
- The ECO stage found nothing to repair on `qot32`; its repair path runs
  only on a copy with a planted setup miss (`make BLOCK=qot32 eco-planted`),
  which adds about 970 hold buffers by its hold margin of 5 ps.
- The directed saturation bench deposits `COUNT_SATURATIONS` and
  `TOTAL_SATURATIONS` near full scale by their register's name and reaches
  the collision counter's top on one queue only; the other 32-bit counters
  share the held arm's coverage point and are not tested at their top. Its
  coverage is counted by Verilator, since the simulator builds no coverage
  counts (`tools/README.rst`). The locked bench still reaches 98.0% of
  branches, as the sign-off's coverage check reports.
- The two blocks' RTL must be compiled apart: each has a ring wrapper named
  `qot_ring_ram`, and every other unit is shared by name (design review
  R56). The top parameters other than `LIST_DEPTH` fix each block's ring row
  and `ID` and must not be overridden (R58).
- `make release-3.0`, the full rebuild of release 3.0, was not run for
  releases 3.1 and 3.2; only its views were built from its commit.
- Release 3.2's `qot32` is compared with release 3.1's by the first 16
  digits of its routed DEF's sha256, the only digest that release 3.1's
  record gives, and by every own-check and sign-off figure; its synthesized
  and routed netlists have no digest of 3.1 to compare with (run
  release-3.2). Their full digests are in `runs/release-3.2.rst`.
- `route-planted` judges the global-route gate with one planted miss far
  beyond the bound (a delay chain longer than the cycle); a miss just past
  -25 ps is not planted.
- The ring's behavioural model `sim/fakeram_256x128.v` is the project's
  own; like the kit's model it reads out the row's old content on a write.
  Like the table's, the ring has only a typical timing model, so its
  paths, power and the drop are estimates.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the three SRAM macros and of the kit cells that the RTL instantiates |
| `tb/` | self-checking testbench of `qot` and the port event-order checker |
| `tb_qot32/` | self-checking testbench of `qot32`, which shares the event-order checker |
| `model/` | Python reference model and the generator of `tests/cases/` and `tests/cases_qot32/` |
| `tests/` | generated cases of both blocks, scan shift and four-state reset benches, planted faults |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | technology set-up, the layout stages and views; each block's settings, margins and estimates in `flow/blocks/` |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both blocks, locked limits and open items |
| `doc/` | specification, interface, integration notes, correlation, design review |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the four tools |
