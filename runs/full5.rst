=====================================================
full5: clean rebuild after the closure review, PASS
=====================================================

1 Run
=====

A fresh checkout of commit ``ac7a5ac`` with an empty build folder was built
from the RTL to the GDS and signed off by

.. code-block:: text

   make signoff RUN_NAME=full5 SIGNOFF_FLAGS=--record THREADS=4

in 55 minutes. The routed block is the first of the revised RTL and flow. The
sign-off gave SIGNOFF PASS and every own check passed, so ``make signoff``
ended with exit 0. The run wrote ``runs/signoff.csv`` and ``runs/figures.csv``.

.. code-block:: text

   PASS  crossings    3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qot: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels, record

The lock check had nothing to compare in a checkout outside the project's
tree, and the two faults planted only at a release did not run.

2 Changes since route-2
=======================

A review of the signed-off block of route-2 found four faults. Each was fixed
at its cause.

The clock report judged the insertion delay by its mean only, within half the
skew limit, and the ports are timed against that mean. Route-2's core clock
arrived at 320.8 ps on average against 350 ps, its earliest sink at 309.4 ps.
The report now judges each clock's mean within 10 ps of its target, every sink
within 40 ps and skew with OCV up to 80 ps, and it fails route-2's block:

.. code-block:: text

   clock       sinks macros earliest     mean   latest     skew with OCV     slew   target  verdict
   core_clk     7942     17    309.4    320.8    331.9     22.5     67.2     34.2    350.0  miss (mean, sinks)
   axi_clk       857      0    413.3    415.1    416.3      3.0     64.5     31.2    420.0  pass

The tree was trimmed on estimates of the trunk that were 10% slow, since the
trunk is routed with double spacing, and the ``axi_clk`` gate was hung before
the trim. The clock tree stage now trims on the expected extracted arrivals
and in that order, and a trim stage on the extracted routed block swaps
trunk and ``axi_clk`` tree buffers between their L and SL twins.

The register clock divider had no reset and loaded its phase only at the
start of a register reset, so with both reset pins low from time zero the
routed netlist kept ``axi_phase`` unknown. The toggle now loads 0 after either
synchronized reset falls (design review R16, R17 to R23 from the review of the
changed section). The four-state reset check runs on the RTL and on the
routed netlist in four sequences, and the routed netlist of route-2 fails the
three sequences that start at time zero on ``axi_phase``.

The SLVT share was counted at synthesis only, and the run record gave no
routed path. Both now come from the routed block (sections 4 and 5).

The outline was frozen at 162.00 by 118.80 um (19,246 um2, goal at most
19,250 um2). The floorplan takes it as given, and its derivation now checks
that it gives 53% within one point: 53.0% for this netlist.

Two runs before this one missed a stated setup margin in ``make correlate``.
In the working tree with the flow of ``36bceb4`` (route-3, not signed off as
a clean build), global route lost 20.1 ps against 20 ps stated. The clean
build full4 (commit ``97162b2``, margins 205, 45 and 25 ps) gave SIGNOFF PASS
but ``make signoff`` failed, because the clock tree stage lost 60.5 ps against
45 ps on a scan input path into an ``axi_clk`` flop that took hold buffers
after the tree. The margins now stand in ``flow/margins.tcl`` at 205, 65 and
25 ps, and the tree and global route stages repair to them.

3 Figures
=========

The main figures of this run and of the previous signed-off run are listed
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (full2)
     - full5
   * - Setup slack, functional, SS
     - +79.5 ps
     - +114.6 ps
   * - Setup slack, shift, SS
     - +265.3 ps
     - +328.2 ps
   * - Hold slack, worst of both modes, FF
     - +7.6 ps
     - +8.2 ps
   * - Insertion delay at SS, ``core_clk`` and ``axi_clk``
     - 320.8 and 415.1 ps
     - 350.8 and 420.2 ps
   * - Sinks at SS, earliest to latest
     - 309.4 to 331.9 ps, 413.3 to 416.3 ps
     - 337.5 to 356.8 ps, 417.6 to 422.1 ps
   * - Skew at SS, nominal and with OCV
     - 22.5 and 67.2 ps, 3.0 and 64.5 ps
     - 19.3 and 66.5 ps, 4.6 and 63.1 ps
   * - Sign-off ``clock_skew_ns``, both clocks
     - 101 ps
     - 76.1 ps
   * - Cells at synthesis
     - 42,491
     - 42,514
   * - SLVT share of logic cells, synthesis and routed
     - 7.6% at synthesis (all cells)
     - 5.82% and 6.01%
   * - Utilization, placed and finished
     - 52.9%, 53.9%
     - 53.0%, 53.9%
   * - Power on the workload (estimate)
     - 41.0 mW
     - 40.9 mW, 23.0 mW of it in the macros
   * - Static drop, every M9 strap and every second one (estimate)
     - 0.47%, not run
     - 0.47% and 0.53%
   * - Throughput
     - 1.781 updates a cycle
     - 1.781 updates a cycle
   * - Coverage, lines and branches
     - 100% and 98.2%
     - 100% and 98.2%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - RC fit, delay and total C (placement, global route)
     - +0.03% and +0.63%, -1.25% and -1.25%
     - +1.25% and +1.18%, -0.03% and -0.23%
   * - Stage margins stated, and needed
     - 205, 45, 20 ps; 197.3, 34.3, 14.7 ps
     - 205, 65, 25 ps; 170.8, 23.7, 13.7 ps

The trim stage found the core clock at 350.8 ps and left it, and moved
``axi_clk`` from 427.8 to 420.2 ps with one delay stage and five tree buffers
changed to SL. The surviving mutant is the one known before
(``qot_csr.sv:184``).

The power and the drop rest on the macros' typical-only models and are
estimates.

4 SLVT share
============

The share is counted by ``make vt-share`` over logic cells: every standard
cell except taps, fill, decap and tie cells. Macros have no flavour and are
left out. The routed netlist omits taps and fill, which are counted from the
DEF for the second line of each netlist.

.. code-block:: text

   routed netlist build/layout/final.v
     SLVT share of logic cells            6.01 % by count    4.47 % by area
     SLVT share of all instances          4.85 % by count    3.01 % by area
   synth netlist build/synth/qot.v
     SLVT share of logic cells            5.82 % by count    3.88 % by area
     SLVT share of all instances          5.81 % by count    2.51 % by area

The bound of 35% is met at both stages.

5 Worst routed paths
====================

The worst setup path at SS and the worst hold path at FF of every group are
listed below from ``make paths`` on the routed block with its extraction.
The section is generated by ``scripts/path_summary.py``, and its suggestions
for what to try next follow fixed rules from each path's make-up.

.. include:: full5-paths.rst

6 Not run
=========

The planted faults of the reset check of the netlist and of the RC
correlation run only under ``--release`` and were not run here. The lock
check had no locked copy to compare with.
