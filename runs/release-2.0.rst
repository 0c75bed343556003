===========================
release-2.0: qot release
===========================

1 Run
=====

Release 2.0 is commit ``982bdca``. A fresh clone of it, placed beside the
locked files so that the lock check compares them, was built with an empty
build folder and judged by these commands, four threads a stage:

.. code-block:: text

   make signoff RUN_NAME=release-2.0 THREADS=4 SIGNOFF_FLAGS=--record
   signoff run signoff/qot_1000.toml --release --out build/signoff/release_1000
   signoff run signoff/qot.toml --release --out build/signoff/release

``make signoff`` built release 1.2's hand-off views from its commit
(``make release-1.2-views``), rebuilt the 2.0 block from the RTL to the GDS
at 1,000 MHz, ran every own check, and then the sign-off of each grade with
``--record`` and the views of each grade timed alone. It ended with exit 0.
The two release runs followed one after the other, once ``make signoff`` had
ended. The release build reproduced the routed database of trial t4
(``runs/trials-2.0.rst``): the same clock, path and area figures.

After the release runs, on the same build: the project's own equivalence
proof of the routed netlist, ``make power-breakdown``, ``make idle-power``
(each at ``GRADE=1000`` and ``GRADE=850``), ``make area-report``, ``make
integration-doc RUN_NAME=release-2.0 GRADE=1000``, ``make correlation-doc
FIT_RUN=route-1 CHECK_RUN=release-2.0`` and ``make readme-picture``. The two
document generators first stopped on lines that the release's trim log and
clock report had gained (the skew trim's passes and the own skew target);
both were fixed in later commits, seen to fail on a changed line, and run
again on the unchanged build. Release 1.2's idle power was measured in the
same build, in its rebuilt work tree, with the ECO database and the typical
parasitics of its views:

.. code-block:: text

   make idle-power POWER_LAYOUT_DIR=build/eco/layout \
        POWER_SPEF=build/eco/views/qot_typical.spef IDLE_DIR=build/power/idle_eco

2 Verdicts
==========

The two sign-offs of ``make signoff`` gave:

.. code-block:: text

   SIGNOFF PASS qot_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release runs gave:

.. code-block:: text

   qot_1000:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 95 (control): rtl/qot_bank.sv:251: the value after
         'if (core_reset) begin' stuck at 1, in the logic of bank[4].u_bank.result_forward
   PASS  faults       11 of 11 items passed, 57 s
   PASS  record       17 of 17 items passed, 0 s
   figures: period_ns=1 setup_slack_ns=0.11577 hold_slack_ns=0.008795 power_mw=38.653
            bench_updates_per_cycle=1.781 cell_area_um2=6956.3 synth_cells=40760
   SIGNOFF PASS qot_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   qot:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: period_ns=1.1765 setup_slack_ns=0.24008 hold_slack_ns=0.008795 power_mw=33.052
   SIGNOFF PASS qot: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check of both configurations passed in both runs (lock,
placement, grid, size, structure, design, bench, macros, crossings,
coverage, equiv, electrical, parasitics, corners, slack, lvs, routing, rtl,
gatesim, power, drc, mutants, ir, exceptions, clocks, constrained, sdc,
goals). The sign-off's deck ran on 41 of the die's 204 windows, as its note
says. The 850 MHz figure of setup slack is the scan shift mode's; the
functional setup slack at SS is +292.3 ps there.

3 Own checks
============

Every own check of ``make signoff`` passed. Its lines:

.. code-block:: text

   check-floorplan   33 passed, 0 failed; utilization 52.7 %; 16 chains, none inverting, 549 to 550 flops
   spares-check      506 spare cells, 1.01 % of 50109 placed logic cells; spare flops on both clocks:
                     49 on the core clock port, 16 on the register clock gate
   clock-check       core_clk 7994 sinks, 17 macros  338.8  351.6  364.8  26.0  78.7  pass
                     axi_clk   874 sinks             409.8  417.9  424.8  15.0  78.4  pass
                     own target 78.0 ps (not judged): missed by 0.7 and 0.4 ps
   scan-shift        PASS: 16 chains, 549 to 550 flops a chain (8786), 26430 scan_out bits
                     checked (0 wrong, 0 unknown), 70288 flop bits checked (0 wrong, 0 unknown)
   reset-x           PASS: 4 reset sequences, 11 control outputs, 8 random start states a sequence
   reset-x-netlist   PASS: the same on the routed netlist
   vt-share          SLVT share of logic cells 6.06 % routed, 8.27 % at synthesis
   paths             24 paths of run release-2.0 (runs/release-2.0-paths.rst)
   paths-850         24 paths of run release-2.0 (runs/release-2.0-paths-850.rst)
   views             every view check 0 faults; manifest written
   lef-compare       PASS  abstract qot size 162 BY 118.8, 320 pins; the LEF's sha256 equals 1.2's
   correlate         RESULT 1 PASS: placement delay +1.60 %, C -3.12 %; global route delay
                     +1.69 %, C -1.79 % (limit 5 %)
                     RESULT 2 PASS: margins placement 380 ps (needs 369.7), clock tree 85 ps
                     (needs 55.1), global route 45 ps (needs 41.8)
   ir-sparse         PASS at 1,000 MHz, 0.534 %; PASS at 850 MHz, 0.455 % (every second M9 strap)
   views-sta-1000    12 compared, 0 faults, tolerance 2.0 ps; shift hold at SS +5.07 ps, known
   views-sta-850     12 compared, 0 faults, tolerance 2.0 ps; shift hold at SS +5.07 ps, known

The own equivalence proof of the routed netlist, run by hand on the release
build (``make equiv EQUIV_NETLIST=build/layout/final.v
EQUIV_DIR=build/equiv_routed``): ``Verdict: EQUIVALENT (exit 0)`` after
11 s, with ``scan_en`` held at 0 and the macros compared at their pins.

4 Figures at 1.2 and 2.0
========================

The 1.2 figures are those of run release-1.2 (850 MHz), which
release-1.2-rebuild reproduced, but for 1.2's idle power, measured in this
run. Power figures are estimates at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.2 at 850 MHz
     - 2.0 at 1,000 MHz
     - 2.0 at 850 MHz
   * - Setup slack at SS, hold at FF (sign-off, worst of all modes)
     - +127.5 ps, +8.3 ps
     - +115.8 ps, +8.8 ps
     - +240.1 ps (shift; functional +292.3 ps), +8.8 ps
   * - Worst path setup, ``core_clk`` and ``axi_clk`` (``make paths``)
     - +127.5 ps (sign-off), +275.4 ps
     - +102.7 ps, +140.3 ps
     - +279.2 ps, +316.8 ps
   * - Hold at FF, ``core_clk`` and ``axi_clk`` (``make paths``)
     - +8.3 ps (sign-off), +10.0 ps
     - +9.7 ps, +9.9 ps
     - +9.7 ps, +9.9 ps
   * - Throughput
     - 1.781 updates a cycle
     - 1.781
     - 1.781
   * - Cells at synthesis
     - 40,796
     - 40,769
     - the same database
   * - Flops, behind a register gate
     - 8,832, 8,503 (96.3%)
     - 8,851, 8,503 (96.1%)
     - the same database
   * - Workload power; registers and clock network
     - 32.84 mW; 6.42 mW
     - 38.65 mW; 7.84 mW
     - 33.05 mW; 6.68 mW (53.0% below 14.2 mW)
   * - Idle power
     - 20.41 mW
     - 23.99 mW
     - 20.58 mW
   * - Cell area, routed utilization
     - 6,962 um2, 55.5%
     - 6,956 um2, 55.5%
     - the same database
   * - Placed utilization
     - 52.4%
     - 52.7%
     - the same database
   * - Spare cells
     - 37 used, 453 left
     - 506, all tied; 65 flops, 16 on ``axi_clk``
     - the same database
   * - SLVT share routed
     - 4.65%
     - 6.06%
     - the same database
   * - Insertion delay at SS, core and register clock
     - 350.2 ps, 420.4 ps
     - 351.6 ps, 417.9 ps
     - the same database
   * - Skew nominal, with OCV
     - 27.6 and 8.5 ps, 77.6 and 74.2 ps
     - 26.0 and 15.0 ps, 78.7 and 78.4 ps
     - the same database
   * - Static drop, every strap and every second strap
     - 0.50%, 0.57%
     - 0.48%, 0.534%
     - 0.41%, 0.455%
   * - Scan chains
     - 16 of 548 to 550 flops, chains 1, 2 and 6 inverting
     - 16 of 549 to 550 flops, none inverting
     - the same database
   * - RC fit, delay and C (placement, global route)
     - +0.12% and +0.99%, -3.32% and -1.98%
     - +1.60% and +1.69%, -3.12% and -1.79%
     - the same database
   * - Stage margins stated, needed
     - 205, 85, 40 ps; 196.8, 67.4, 31.3 ps
     - 380, 85, 45 ps; 369.7, 55.1, 41.8 ps
     - the same database
   * - Views against the sign-off
     - within 0.4 ps but shift hold
     - within 1.7 ps but shift hold (+5.1 ps, listed)
     - within 1.7 ps but shift hold (+5.1 ps, listed)
   * - Coverage, mutants
     - 100%, 97.9%; 30 of 30, 19 of 20
     - 100%, 97.9%; 30 of 30, 19 of 20
     - the same run

The power and area reports are in ``power/release-2.0`` (breakdown and idle
power at each grade, area) and ``power/release-1.2`` (idle power).

5 Open
======

The own skew target of 78 ps with OCV is missed by 0.7 ps on ``core_clk`` and
0.4 ps on ``axi_clk``; the limit of 80 ps is met. The other weaknesses are
listed in the README.
