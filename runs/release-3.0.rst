===========================
release-3.0: qot and qot32
===========================

1 Run
=====

Release 3.0 is commit ``f6d32fe``. It adds the derivative ``qot32`` and
leaves ``qot`` as released in 2.1. A fresh clone of it, placed beside the
locked files so that the lock check compares them, was built with an empty
build folder and judged by these commands, four threads a stage, one after
the other:

.. code-block:: text

   make signoff RUN_NAME=release-3.0 THREADS=4 SIGNOFF_FLAGS=--record
   signoff run signoff/qot32.toml --release --out build/signoff/release_qot32
   signoff run signoff/qot.toml --release --out build/signoff/release
   signoff run signoff/qot_1000.toml --release --out build/signoff/release_1000

The three ``--release`` runs came after ``make signoff`` had ended, one
after the other on the same build. A first try ran them side by side; the
machine's out-of-memory killer stopped all three after 189 to 586 s,
before any had reached a verdict (each killed process held about 5 GB; one
run alone used up to about 18 GB of the machine's 47 GB).
They were then run one at a time into the same folders, which each run
empties first. ``make signoff`` built ``qot`` from the RTL to
the GDS, built release 1.2's views from its commit for the abstract
comparison, ran every own check of ``qot``, its sign-off at both grades
with ``--record`` and the views of each grade timed alone; then it did the
same for ``qot32`` at its one grade, in ``build/qot32``. It ended with
exit 0 after 6,733 s (1 h 52 min). After it, on the same build and at the
same commit: ``make BLOCK=qot32 power-breakdown GRADE=850``, ``idle-power
GRADE=850``, ``area-report`` and ``placement-loss-list
LOSS_RUN=release-3.0-qot32``. The integration tables of ``qot32`` were
made from the same build by ``scripts/integration_tables.py`` of commit
``07f8746``, which reads the ring macro's name in ``qot32``'s constraints
and leaves ``qot``'s tables as they were. The picture of ``qot32``
(``doc/images/qot32_routed.png``) was made from run full-qot32-1, whose
``final.def`` this run rebuilt byte for byte (sha256 ``21938d2f8ba58036``).

``qot`` unchanged
-----------------

In this build ``qot``'s synthesized netlist, routed DEF and routed netlist
have the sha256 of a build of release 2.1's commit ``88ec112`` made with
``make gds`` at four threads on the same machine:

.. code-block:: text

   build/synth/qot.v      7f351a1468bc731567096528c77325a639b7ef9c04f55f7b196f8dd1935632a4
   build/layout/final.def 6d55f99331416b245501dab4bef8c68eff99789b2fd1d9f441e60b7091dd8d13
   build/layout/final.v   00cd7427e13a7651d405767e939901d0ea3b715a271341d082dbfc60a1fe09ca

The two GDS files have the same size and differ in 928 bytes, all in the
time stamps of the stream's header and structures. ``make signoff`` wrote
the same 15 figures of each configuration to ``runs/signoff.csv`` as run
release-2.1 had, so the file did not change, and the ``record`` checks of
the ``--release`` runs compared them. ``tb/`` and ``tests/cases/`` equal
the locked copies (the sign-off's ``lock``), and the abstract equals
release 1.2's (``lef-compare``). The 30 figures that ``make signoff``
collected from ``qot``'s own checks into ``runs/figures.csv`` equal those of
run release-2.1 in every value; only the run's name changed.

2 Verdicts
==========

.. code-block:: text

   make signoff:
   SIGNOFF PASS qot_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. code-block:: text

   qot32 --release (722 s):
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 473 s
         note: survivor 95 (control): rtl/qot_bank.sv:251: the value after
         'if (core_reset) begin' stuck at 1, in the logic of bank[4].u_bank.result_forward
   PASS  clocks       13 of 13 items passed, 623 s
   PASS  faults       10 of 10 items passed, 93 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qot32: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   qot --release (642 s):
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 67 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qot: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   qot_1000 --release (738 s):
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 82 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qot_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check of the three configurations passed in both runs. The
sign-off's figures of ``qot`` are those of run release-2.1. Those of
``qot32``: setup +86.1 ps at SS (scan shift; functional +106.6 ps), hold
+6.0 ps at FF, workload power 34.79 mW, cell area 7,744.5 um2, drop 0.54%,
1.794 updates per cycle, 46,580 cells by the sign-off's count.

3 Own checks
============

Every own check of ``make signoff`` passed for both blocks. The lines of
``qot`` are those of run release-2.1 (``runs/release-2.1.rst``, section
3), figure for figure; those of ``qot32`` are below.

.. code-block:: text

   check-floorplan   33 passed, 0 failed; utilization 52.9 %; core 171.94 x 120.96 um, aspect 1.421;
                     ring macro R0 flush with the east and north core edges, pins facing west;
                     16 chains, none inverting, 618 to 619 flops
   spares-check      582 spare cells, 1.01 % of 57432 placed logic cells; spare flops on both clocks:
                     57 on the core clock port, 12 on the register clock gate
   clock-check       core_clk 9109 sinks, 17 macros  334.0  349.7  364.6  30.6  77.7  pass
                     axi_clk   870 sinks             413.8  419.5  423.8  10.0  74.9  pass
                     own target 78.0 ps (not judged): met on both clocks
   scan-shift        PASS: 16 chains, 618 to 619 flops a chain (9893), 29739 scan_out bits checked
                     (0 wrong, 0 unknown), 79144 flop bits checked (0 wrong, 0 unknown)
   reset-x           PASS: 4 reset sequences, 11 control outputs, 8 random start states a sequence
   reset-x-netlist   PASS: the same on the routed netlist
   vt-share          SLVT share of logic cells 2.41 % routed, 6.72 % at synthesis
   paths             24 paths (runs/release-3.0-qot32-paths.rst)
   views             every view check 0 faults; manifest written
   correlate         RESULT 1 PASS: placement delay +1.26 %, C +1.10 %; global route delay +1.03 %,
                     C +0.29 % (limit 5 %)
                     RESULT 2 PASS: margins placement 240 ps (needs 161.3), clock tree 85 ps
                     (needs 31.3), global route 50 ps (needs 27.7)
   ir-sparse         every second M9 strap (8 of 16 a net): 0.566 %
   equiv-routed      Verdict: EQUIVALENT (exit 0) after 12 s
   mutant-checks     PASS, 1 of 1 survivors answered (qot_bank.sv:251, proof PROVED)
   views-sta-850     12 compared, 0 faults, tolerance 2.0 ps; shift hold known (+13.4, +4.0, +3.9 ps)

The check that a grade's functional constraints set only their period and
ring macro before they read ``qot``'s common file, which the views' models
depend on, was seen to fail on a copy of ``qot32``'s constraints with one
more command. The sign-off's planted faults of ``qot32``'s own checks
(``signoff/qot32.toml``) each turned a passing item into a failing one in
the ``faults`` check, among them a ring macro moved off the east edge for
the floorplan check.

4 qot32 beside qot 2.1 at 850 MHz
=================================

Both blocks at the 850 MHz grade, ``qot`` from this run (equal to run
release-2.1) and ``qot32`` from this run. Power figures are estimates at
the typical corner on the macros' typical-only models.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``qot`` 2.1 at 850 MHz
     - ``qot32`` at 850 MHz
   * - List depth, ring, ``ID``
     - 24, 256 x 64, 0x514F_5402
     - 32, 256 x 128, 0x5133_3201
   * - Setup at SS, hold at FF (sign-off, worst of all modes)
     - +151.7 ps (shift; functional +263.2 ps), +8.2 ps
     - +86.1 ps (shift; functional +106.6 ps), +6.0 ps
   * - Worst functional path at SS
     - ``tlm_ready`` into the telemetry buffer count, +263.7 ps
     - a table macro's read data into a bank's result register, +106.6 ps
   * - Throughput (workload)
     - 1.781 updates per cycle
     - 1.794 updates per cycle
   * - Cells at synthesis; logic cells routed; added after synthesis
     - 40,769; 50,680; 11,696
     - 46,589; 57,457; 12,391
   * - Flops behind a register clock gate
     - 8,503 of 8,849 (96.1%)
     - 9,608 of 9,962 (96.45%)
   * - Die; core
     - 162.000 x 118.800 um (19,246 um2); 157.680 x 114.480 um
     - 176.256 x 125.280 um (22,081 um2); 171.936 x 120.960 um
   * - Logic cell area (area report); sign-off's cell area
     - 6,834.2 um2; 6,862.6 um2
     - 7,715.2 um2; 7,744.5 um2
   * - Placed, routed utilization
     - 52.4%, 55.0%
     - 52.9%, 55.3%
   * - Cells' workload power: clock network, registers, combinational
     - 2.309, 3.491, 3.160 mW; 8.961 mW
     - 2.512, 3.788, 3.615 mW; 9.915 mW
   * - Macros' Liberty power; fixed macro power
     - 9.046 mW; 14 mW
     - 8.875 mW; 16 mW
   * - Workload power, total
     - 32.006 mW
     - 34.790 mW
   * - Idle power: cells; total
     - 2.847 mW; 20.33 mW
     - 3.033 mW; 22.51 mW
   * - Insertion at SS, core and register clock
     - 349.5, 426.6 ps
     - 349.7, 419.5 ps
   * - Skew nominal; with OCV
     - 22.8 and 7.5 ps; 73.2 and 75.5 ps
     - 30.6 and 10.0 ps; 77.7 and 74.9 ps
   * - Placement, tree and global route margins needed (stated 240, 85, 50)
     - 235.0, 55.6, 48.0 ps
     - 161.3, 31.3, 27.7 ps
   * - RC fit, delay and C (placement; global route)
     - +2.00%, -1.17%; +1.31%, -0.76%
     - +1.26%, +1.10%; +1.03%, +0.29%
   * - Spares
     - 504, 63 flops (49 on ``core_clk``, 14 on ``axi_clk``)
     - 582, 69 flops (57 on ``core_clk``, 12 on ``axi_clk``)
   * - SLVT share at synthesis, routed
     - 8.27%, 3.90%
     - 6.72%, 2.41%
   * - Static drop, every strap and every second strap
     - 0.43%, 0.481%
     - 0.54%, 0.566%
   * - Scan chains
     - 16 of 548 to 551 flops, none inverting
     - 16 of 618 to 619 flops, none inverting
   * - Coverage; mutants
     - 100% and 97.9%; 30 of 30 and 19 of 20
     - 100% and 98.0%; 30 of 30 and 19 of 20

``qot``'s power, idle power and area figures are those of run release-2.1
(``runs/power/release-2.1``), whose database this run rebuilt byte for
byte; ``qot32``'s are in ``runs/power/release-3.0-qot32``. ``qot32`` spends
0.95 mW more in its cells, 0.70 mW of it in the list of 32 entries
(``u_topk``, 1.641 to 2.337 mW with its share of the clock) and 0.23 mW in
the snapshot unit's cells, and 1.83 mW more in its macros: 2 mW more of
fixed power for the wider ring and 0.17 mW less of the macros' Liberty
power. Its worst functional path at SS lies inside a bank,
from the table macro's read data, and has 157 ps less slack than ``qot``'s
at the same grade; its worst path of all modes is in scan shift.

5 Targets of qot32
==================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Result
     - Verdict
   * - Clocks, uncertainty and port budgets of ``qot`` at 850 MHz
     - setup +86.1 ps, hold +6.0 ps (sign-off)
     - met
   * - Insertion 350 and 420 ps, mean within 10 ps, every sink within 40 ps
     - 349.7 ps (334.0 to 364.6) and 419.5 ps (413.8 to 423.8)
     - met
   * - Skew with OCV at most 80 ps; own target 78 ps
     - 77.7 and 74.9 ps
     - met
   * - SLVT at most 35% of cells
     - 2.41% routed
     - met
   * - About 1.4:1 at 53%, placed within 54%; pins by edge
     - core 1.42:1, 52.9% placed; every pin on its edge
     - met
   * - Static drop at most 2% per rail
     - 0.54%
     - met
   * - Throughput at least 1.75 updates per cycle
     - 1.794
     - met
   * - About 47,000 cells at synthesis, ceiling 94,000
     - 46,589, the plan corrected to it
     - met
   * - Signals on M1 to M7, no DRC, LVS clean
     - 0 violations, LVS clean
     - met
   * - Correlation within 5%; margins cover every endpoint
     - within 1.3%; 240, 85 and 50 ps cover 161.3, 31.3 and 27.7 ps
     - met
   * - 16 scan chains, none inverting; register gates; spares about 1%
     - 16 chains; 96.45% of flops gated; 582 spares (1.01%) on both clocks
     - met
   * - Coverage and mutant bars; every survivor answered
     - pass; ``qot_bank.sv:251`` proved to change no output
     - met
   * - Every limit and own check; ``--release`` SIGNOFF PASS with the lock
     - all pass
     - met

6 Not checked here
==================

The ECO stage found nothing to repair on ``qot32`` and kept the trimmed
database, so its repair and rerouting have not run on this block. The
sign-off's ``drc`` ran its deck on a draw of windows of each die (its
note), as for ``qot``. The sign-off's ``rtl`` check notes for both blocks
that 5 compare points of the shadow register (``u_snapshot.shadow[48]`` to
``[52]``) rest on 20,000 random cycles and not on a proof; the project's
own proof of the routed netlist against the RTL (``equiv-routed``) ended
EQUIVALENT for both. ``qot32``'s timing models, like ``qot``'s, hold no
arc through a macro. The release runs of the three configurations shared
one build folder; each planted its faults in a copy of its own.
