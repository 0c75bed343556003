=============================================
release-3.1: qot32 at 1,000 MHz, qot unchanged
=============================================

1 Run
=====

Release 3.1 is commit ``4d98f74``. A fresh clone of it, beside the locked
files, with an empty build folder, was judged by these commands, four
threads a stage:

.. code-block:: text

   make signoff RUN_NAME=release-3.1 THREADS=4 SIGNOFF_FLAGS=--record
   signoff run signoff/qot_1000.toml --release --out build/signoff/release_1000
   signoff run signoff/qot.toml --release --out build/signoff/release
   signoff run signoff/qot32_1000.toml --release --out build/signoff/release_qot32_1000
   signoff run signoff/qot32.toml --release --out build/signoff/release_qot32

Order of the parts. ``make signoff`` was first started at commit
``a10382a``. Its ``qot_1000`` sign-off failed in ``faults``: the planted
change of ``qot``'s routed DEF (new in this release) ran ``make
qot-equality`` in the sign-off's copy of the project, which holds only the
files that a fault needs, and make rebuilt release 2.1's reference there
and failed without the fault. The run was stopped, the fault was fixed in
``4d98f74`` (sign-off configurations only), the clone was moved to it and
``make signoff`` was run again in the same build folder, redoing every
stage whose inputs changed; it ended with exit 0 after 5,688 s. Beside it,
``make release-3.0-views`` and release 2.1's reference build for
``qot-equality`` ran at its start, and ``make BLOCK=qot32 views`` while
``qot``'s sign-offs ran, each before ``make signoff`` reached it. The four
``--release`` runs ran one at a time: those of ``qot`` once ``make
signoff`` had passed ``qot``, beside ``qot32``'s own checks; those of
``qot32`` after ``make signoff`` had ended. After it, at the same commit:
``make BLOCK=qot32 power-breakdown`` and ``idle-power`` at both grades,
``area-report``, ``placement-loss-list LOSS_RUN=release-3.1-qot32``,
``integration-doc RUN_NAME=release-3.1`` and ``readme-picture``.
``make release-3.0`` was not run.

2 Verdicts
==========

.. code-block:: text

   make signoff:
   SIGNOFF PASS qot_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot32_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   --release (lock 3 of 3, faults 12 of 12, record 17 of 17 in each):
   SIGNOFF PASS qot_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (722 s)
   SIGNOFF PASS qot: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (796 s)
   SIGNOFF PASS qot32_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels (671 s)
   SIGNOFF PASS qot32: 30 passed; not applicable: frozen, antenna, rebuilt, levels      (677 s)

3 qot unchanged
===============

``make qot-equality`` in this build:

.. code-block:: text

   synth/qot.v       7f351a1468bc7315...  7f351a1468bc7315...  EQUAL
   layout/final.def  6d55f99331416b24...  6d55f99331416b24...  EQUAL
   layout/final.v    00cd7427e13a7651...  00cd7427e13a7651...  EQUAL

The 30 figures of ``qot``'s own checks in ``runs/figures.csv`` equal
release 3.0's but for the run's name, and ``runs/signoff.csv`` kept
``qot``'s rows. The planted line in the routed DEF was caught in both
``qot`` configurations.

4 Own checks of qot32
=====================

Every own check passed. ``qot32``'s final DEF has the sha256 of trial
qot32-t3 (``b2bf8f502f9c1411``).

.. code-block:: text

   check-floorplan  utilization 53.4 %; 16 chains, none inverting, 618 to 619 flops
   spares-check     582 spare cells, 1.00 % of 58459; 57 flops on core_clk, 12 on axi_clk
   clock-check      core_clk 9109 sinks  337.1  350.3  362.6  25.5  74.3  pass
                    axi_clk   870 sinks  424.0  427.6  431.0   6.9  75.2  pass
   scan-shift       PASS: 16 chains, 29739 scan_out bits, 79144 flop bits, 0 wrong
   reset-x(-netlist) PASS: 4 sequences, 11 control outputs, RTL and routed netlist
   vt-share         SLVT 7.97 % routed, 12.66 % at synthesis (limit 35 %)
   paths, paths-850 runs/release-3.1-qot32-paths.rst, runs/release-3.1-qot32-paths-850.rst
   views            0 faults; lef-compare: PASS abstract qot32 176.256 x 125.28, 320 pins
   correlate        RESULT 1 PASS: placement delay +3.20 %, C -0.03 %; global route +1.67 %, -0.11 %
                    RESULT 2 PASS: margins 335 (needs 325.6), 75 (50.8), 45 (28.3) ps
   ir-sparse        every second strap: 0.640 % at 1,000 MHz, 0.545 % at 850 MHz
   equiv-routed     EQUIVALENT
   mutant-checks    PASS, 1 of 1 survivors answered
   eco-planted      core_clk -48.8 ps before, +1.9 ps after; 889 cells touched; 0 rule violations
   views-sta        12 compared, 0 faults at each grade; shift hold known (+4.5 ps)

The placement margin was derived on trial qot32-t3, which this build
reproduces, so result 2 does not judge it independently.

5 qot32 at both grades beside 3.0
=================================

Figures of the sign-off unless named; power at the typical corner on the
macros' typical-only models.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 at 1,000 MHz
     - 3.1 at 850 MHz
     - 3.0 at 850 MHz
   * - Setup at SS (worst mode), functional; hold at FF
     - +56.8, +56.8; +7.9 ps
     - +186.0 (shift), +233.3; +7.9 ps
     - +86.1 (shift), +106.6; +6.0 ps
   * - Insertion, core and register clock; skew with OCV
     - 350.3, 427.6; 74.3, 75.2 ps
     - same database
     - 349.7, 419.5; 77.7, 74.9 ps
   * - Cells at synthesis; logic cells routed; added after synthesis
     - 47,583; 58,484; 12,125
     - same
     - 46,589; 57,457; 12,391
   * - Logic cell area; placed, routed utilization
     - 7,810.0 um2; 53.4%, 55.8%
     - same
     - 7,715.2 um2; 52.9%, 55.3%
   * - Cells' workload power: clock, registers, combinational
     - 3.012, 4.484, 4.495 mW (11.99)
     - 2.564, 3.817, 3.831 mW (10.21)
     - 2.512, 3.788, 3.615 mW (9.92)
   * - Workload power, total; idle power, total (cells)
     - 41.05 mW; 26.42 mW (3.71)
     - 35.09 mW; 22.65 mW (3.17)
     - 34.79 mW; 22.51 mW (3.03)
   * - Static drop, every strap; every second strap
     - 0.60%; 0.64%
     - 0.51%; 0.545%
     - 0.54%; 0.566%
   * - Throughput
     - 1.794 updates per cycle
     - 1.794
     - 1.794

At 850 MHz the cells draw 0.29 mW more than 3.0's: synthesis at 1,000 ps
gives 994 more cells, whose synthesized cells draw 0.19 mW more (5.81
against 5.62 mW), and the clock tree 0.10 mW more (2.27 against
2.17 mW); setup repair (0.46 against 0.35 mW) and design repair
(1.25 against 1.33 mW) nearly cancel. By class, the added cells are
design repair 3,321 (255.2 um2), port buffers 299, scan 275, spares 582,
clock tree 671 (131.6 um2), setup repair 2,725 (212.8 um2) and hold repair
4,227 (296.1 um2), against 3,393, 299, 237, 582, 689, 2,986 and 4,172 in
3.0 (``runs/power/release-3.1-qot32``).

The remaining spread of ``core_clk`` runs from a bank's result register
and the issue unit's group buffer (337.1 ps) to the queue statistics
totals (362.6 ps), 25.5 ps nominal; the derates add 48.8 ps. That of
``axi_clk`` is 6.9 ps nominal within the register file, and the derates
add 68.3 ps.

CI: ``bash .ci/run`` in a fresh clone of ``6c6998a`` with an empty HOME
passed in 916 s.
