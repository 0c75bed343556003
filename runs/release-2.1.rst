===========================
release-2.1: qot release
===========================

1 Run
=====

Release 2.1 is commit ``88ec112``. A fresh clone of it, placed beside the
locked files so that the lock check compares them, was built with an empty
build folder and judged by these commands, four threads a stage, one after
the other:

.. code-block:: text

   make signoff RUN_NAME=release-2.1 THREADS=4 SIGNOFF_FLAGS=--record
   signoff run signoff/qot_1000.toml --release --out build/signoff/release_1000
   signoff run signoff/qot.toml --release --out build/signoff/release

``make signoff`` built release 1.2's views from its commit, rebuilt the
block from the RTL to the GDS at 1,000 MHz, ran every own check, then the
sign-off of each grade with ``--record`` and the views of each grade timed
alone. It ended with exit 0. The routed block equals that of trial C1
(``runs/trials-2.1.rst``) in every clock, timing and power figure. After
the release runs, on the same build: ``make power-breakdown`` and ``make
idle-power`` at ``GRADE=1000`` and ``GRADE=850``, ``make area-report``,
``make integration-doc RUN_NAME=release-2.1 GRADE=1000``, ``make
correlation-doc FIT_RUN=release-2.0-rebuild CHECK_RUN=release-2.1`` and
``make readme-picture``.

The correlation document was made again later, to give release 2.0's
placement loss beside 2.1's, and every endpoint of both was listed in
``runs/placement-loss``. For 2.1 the layout was rebuilt by ``make gds`` at
four threads from commit ``0de88be``, whose flow is that of ``88ec112``;
its correlation gave every figure that run release-2.1 had given. For 2.0
the layout was rebuilt by ``make gds`` of commit ``982bdca`` at four
threads, and correlated with ideal clocks at placement, as 2.0 placed it
(``CLOCK_MODEL=0``, 2.0's margins), which gave the margins of run
release-2.0-rebuild (367.6, 57.5 and 38.2 ps needed) and its 604
endpoints:

.. code-block:: text

   make placement-loss-list LOSS_RUN=release-2.1
   make placement-loss-list CORRELATE_LAYOUT=build/release-2.0/source/build/layout \
     CORRELATE_DIR=build/correlate-2.0 CLOCK_MODEL=0 \
     STAGE_MARGINS='place:380 cts:85 global_route:45' LOSS_RUN=release-2.0-rebuild
   make correlation-doc FIT_RUN=release-2.0-rebuild CHECK_RUN=release-2.1 \
     EARLIER_LOSS=release-2.0-rebuild=build/correlate-2.0/correlation.rpt=runs/placement-loss/release-2.0-rebuild.csv

A first run of the same commands on ``7fcafe1`` stopped in two own checks:
the worst-path report on the unread address inputs, which OpenROAD's
extraction leaves without parasitics (fixed in ``88ec112``), and, late in
the run, on a full disk that the trials' build folders had filled, which
left the 850 MHz sign-off and the planted faults of the 1,000 MHz one
without space. The 1,000 MHz sign-off of that run passed every other check
with the figures below. The release run above started again from an empty
build folder.

2 Verdicts
==========

.. code-block:: text

   make signoff:
   SIGNOFF PASS qot_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   qot_1000 --release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 235 s
         note: survivor 95 (control): rtl/qot_bank.sv:251: the value after
         'if (core_reset) begin' stuck at 1, in the logic of bank[4].u_bank.result_forward
   PASS  clocks       13 of 13 items passed, 357 s
   PASS  faults       11 of 11 items passed, 44 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qot_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   qot --release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 41 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qot: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check of both configurations passed in both runs. The sign-off's
figures: setup +86.7 ps at SS at 1,000 MHz (functional) and +151.7 ps at
850 MHz (scan shift; functional +263.2 ps), hold +8.2 ps at FF, workload
power 37.431 and 32.006 mW, cell area 6,862.6 um2, drop 0.50% and 0.43%.

3 Own checks
============

Every own check of ``make signoff`` passed. Its lines:

.. code-block:: text

   check-floorplan   33 passed, 0 failed; utilization 52.4 %; 16 chains, none inverting, 548 to 551 flops
   spares-check      504 spare cells, 0.99 % of 50680 placed logic cells; spare flops on both clocks:
                     49 on the core clock port, 14 on the register clock gate
   clock-check       core_clk 7994 sinks, 17 macros  335.2  349.5  358.0  22.8  73.2  pass
                     axi_clk   872 sinks             422.6  426.6  430.1   7.5  75.5  pass
                     own target 78.0 ps (not judged): met on both clocks
   scan-shift        PASS: 16 chains, 548 to 551 flops a chain (8786), 26494 scan_out bits checked
                     (0 wrong, 0 unknown), 70288 flop bits checked (0 wrong, 0 unknown)
   reset-x           PASS: 4 reset sequences, 11 control outputs, 8 random start states a sequence
   reset-x-netlist   PASS: the same on the routed netlist
   vt-share          SLVT share of logic cells 3.90 % routed, 8.27 % at synthesis
   paths, paths-850  24 paths each (runs/release-2.1-paths.rst, runs/release-2.1-paths-850.rst)
   views             every view check 0 faults; manifest written
   lef-compare       pass: size 162 BY 118.8, 320 pins, sha256 of the LEF equal to release 1.2's
   correlate         RESULT 1 PASS: placement delay +2.00 %, C -1.17 %; global route delay +1.31 %,
                     C -0.76 % (limit 5 %)
                     RESULT 2 PASS: margins placement 240 ps (needs 235.0), clock tree 85 ps
                     (needs 55.6), global route 50 ps (needs 48.0)
   ir-sparse         every second M9 strap: 0.565 % at 1,000 MHz, 0.481 % at 850 MHz
   equiv-routed      Verdict: EQUIVALENT (exit 0) after 6 s
   mutant-checks     PASS, 6 of 6 survivors answered
   views-sta-1000    12 compared, 0 faults, tolerance 2.0 ps; shift hold known (+18.5, +8.3, +3.3 ps)
   views-sta-850     12 compared, 0 faults, tolerance 2.0 ps; shift hold known

The views' shift hold differs by up to 18.5 ps at SS (2.0: 5.1 ps). As
before, OpenSTA on the views passes no edge through a register gate held
open by ``scan_en`` and reads the better hold; the sign-off's figure stands.

4 Figures at 2.0 and 2.1
========================

The 2.0 figures are those of its rebuild from its commit (run
release-2.0-rebuild), where the clocks are restated on OpenROAD's
extraction. Power figures are estimates at the typical corner on the
macros' typical-only models.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 2.0 at 1,000 MHz
     - 2.1 at 1,000 MHz
     - 2.1 at 850 MHz (2.0)
   * - Setup at SS, hold at FF (sign-off)
     - +115.8 ps, +8.8 ps
     - +86.7 ps, +8.2 ps
     - +151.7 ps, shift (+240.1 ps); functional +263.2 ps
   * - Cells' workload power: clock network, registers, combinational
     - 3.785, 4.054, 3.906 mW; 11.745 mW
     - 2.713, 4.101, 3.710 mW; 10.524 mW (10.4% lower)
     - 2.309, 3.491, 3.160 mW; 8.961 mW (10.005 mW)
   * - Macros' Liberty power
     - 10.434 mW
     - 10.434 mW
     - 9.046 mW (9.046 mW)
   * - Workload power, total
     - 38.653 mW
     - 37.431 mW
     - 32.006 mW (33.052 mW)
   * - Cells' idle power
     - 3.625 mW
     - 3.333 mW
     - 2.847 mW (3.103 mW)
   * - Idle power, total
     - 23.99 mW
     - 23.69 mW
     - 20.33 mW (20.58 mW)
   * - Logic cell area (area report); sign-off's cell area
     - 6,927.8 um2; 6,956.3 um2
     - 6,834.2 um2; 6,862.6 um2
     - the same database
   * - Placed, routed utilization
     - 52.7%, 55.5%
     - 52.4%, 55.0%
     - the same database
   * - Cells added after synthesis
     - 11,115, 1,104.5 um2
     - 11,696, 1,023.9 um2
     - the same database
   * - Clock tree cells
     - 999, 262.4 um2, 3.597 mW
     - 689, 135.0 um2, 2.505 mW
     - 2.132 mW
   * - Hold repair cells
     - 2,972, 199.6 um2
     - 3,399, 235.6 um2
     - the same database
   * - Insertion at SS, core and register clock
     - 352.1, 418.6 ps
     - 349.5, 426.6 ps
     - the same database
   * - Skew nominal, with OCV
     - 25.4 and 15.4 ps; 78.3 and 79.1 ps
     - 22.8 and 7.5 ps; 73.2 and 75.5 ps
     - the same database
   * - Placement, tree and global route margins needed
     - 367.6, 57.5, 38.2 ps
     - 235.0, 55.6, 48.0 ps
     - the same database
   * - RC fit, delay and C (placement, global route)
     - +2.37%, 0.00%; +1.81%, 0.00% (fitted on it)
     - +2.00%, -1.17%; +1.31%, -0.76%
     - the same database
   * - Spares
     - 506, 65 flops
     - 504, 63 flops (14 on ``axi_clk``)
     - the same database
   * - SLVT share routed
     - 6.06%
     - 3.90%
     - the same database
   * - Static drop, every strap and every second strap
     - 0.48%, 0.534%
     - 0.50%, 0.565%
     - 0.43%, 0.481%
   * - Scan chains
     - 16 of 549 to 550 flops
     - 16 of 548 to 551 flops, none inverting
     - the same database

The 2.0 rebuild's nominal skews are those of its clock report on the
reference extraction (``runs/release-2.0-rebuild.rst``, section 6).
The power by unit and by class of added cells is in
``runs/power/release-2.1`` and ``runs/power/release-2.0-rebuild``. The
clock tree's power fell by 1.09 mW at 1,000 MHz, the combinational cells'
by 0.20 mW, and the registers' rose by 0.05 mW with the slower edges of the
leaves.

5 Targets of the release
========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Result
     - Verdict
   * - Cells' workload power at 1,000 MHz at most 10.57 mW
     - 10.524 mW
     - met
   * - Cells' workload power at 850 MHz lower
     - 8.961 against 10.005 mW
     - met
   * - Macros' Liberty power not higher
     - 10.434 mW, equal
     - met
   * - Total workload power lower
     - 37.431 against 38.653 mW
     - met
   * - Cells' idle power lower, at both grades
     - 3.333 and 2.847 mW against 3.625 and 3.103 mW
     - met
   * - Logic cell area not above 2.0's, placed utilization within 54%
     - 6,834.2 um2, 52.4%
     - met
   * - Placement margin at most 100 ps
     - 235.0 ps needed, 240 stated
     - missed; three attempts, open (plan section 15.4)
   * - Skew with OCV at most 78 ps on both clocks
     - 73.2 and 75.5 ps
     - met
   * - Every limit, own check and both release sign-offs
     - all pass
     - met

6 Not checked here
==================

The global route log holds no RSZ-9990 cell (review row R54). Shift hold
of the leaves at FF is judged by the sign-off alone (review row R50). The
placement loss above 100 ps by class and cause is in section 4 of the
correlation document.
