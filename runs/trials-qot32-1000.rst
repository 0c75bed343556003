============================================
Trials of qot32 at the 1,000 MHz grade
============================================

1 Runs
======

Each trial ran the flow of ``qot32`` from synthesis to the final database at
1,000 MHz on the frozen floorplan of release 3.0, in a build folder of its
own (``build/qot32_t0`` to ``build/qot32_t2``; t3 in ``build/qot32``), at
four threads a stage. The table below gives the flow's own figures: setup at
SS and hold at FF on its OpenROAD extraction, the mean insertion delay at SS
without derates and skew with OCV from the clock trim's report. Paths at the
table macros are estimates on their typical models.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 10 10 10 10 10

   * - Run
     - Commit and change
     - Placed setup (ps), utilization
     - Tree, global route setup (ps)
     - Routed setup, hold (ps)
     - Mean insertion, core and register clock (ps)
     - Skew with OCV (ps)
     - Cells and taps routed (um2)
   * - qot32-t0
     - ``7dd6a72``: 1,000 MHz constraints in synthesis and layout, ``qot``'s
       estimates and margins of 240, 85 and 50 ps
     - +23.5, 53.4%
     - +47.8, +56.3
     - +62.0, +7.7
     - 352.0, 419.5
     - 70.2, 72.8
     - 7,929.1
   * - qot32-t1
     - ``e73ab95``: estimates fitted on t0, margins of 130, 75 and 45 ps
     - +13.3, 53.4%
     - +23.8, +49.1
     - +57.4, not kept
     - 363.8, 418.4
     - 75.3, 74.4
     - 7,916.4
   * - qot32-t2
     - trunk repeaters every 50 um
     - as t1
     - +52.8, +55.6
     - +56.3, +7.8
     - 351.2, 404.0
     - 74.5, 70.6
     - 7,940.4
   * - qot32-t3
     - ``8af23af``: register clock branch bias of 18 ps
     - as t1
     - +11.4, +59.9
     - +56.8, +7.9
     - 350.3, 427.6
     - 74.3, 75.2
     - 7,944.6

The fast-corner report of t1 was not kept. On every trial the ECO stage found
nothing to repair.

2 Cause of each change
======================

**t0.** Synthesis at 1,000 ps mapped the banks' adders and the list's
compares for speed (47,583 cells against 46,589, 6,018 SLVT cells against
3,131), and every path group that the 3.0 database failed at 1,000 ps
passed. The sign-off's timing checks passed at both grades (setup +61.8 ps
and hold +7.7 ps at 1,000 MHz, setup +238.3 ps at 850 MHz). The correlation
of t0 with its fitted estimates gave these losses over the endpoints within
200 ps of the worst routed slack, from which the margins of t1 were derived.

.. code-block:: text

   RESULT 1 PASS: placement estimate delay +1.79 % (mean abs 1.91 %), C -0.00 %; global-route estimate delay +1.25 % (mean abs 1.25 %), C -0.00 % (limit 5 %)
   RESULT 2 PASS: margins placement 240 ps (needs 115.9), clock tree 85 ps (needs 65.6), global route 50 ps (needs 34.0)

**t1.** The fitted estimates price the clock wires 28% more resistive
(3.56e-2 to 4.56e-2 kohm/um), and on the new placement the builder's tree
came out with 60 leaf buffers against 85 and 14.5 ps later before the
trunk's trim (387.9 against 373.4 ps). The trunk's flavour trim took back
18.6 ps with every repeater in SL, and the core clock's mean stayed 13.8 ps
over its target, which fails the insertion limit.

.. code-block:: text

   Trim of core_clk: mean 387.9 ps, target 350.0 ps, 5 candidate cells
     mean now 369.3 ps, predicted 369.2 ps
   Clock latency at the slow corner after the skew trim, extraction, without derates
     core_clk      363.8 ps, target  350.0 ps

**t2.** One repeater fewer (every 50 um) gave back 11.1 ps, and the core
clock came to 351.2 ps. The register clock's gate then hung at an
upper-level tree buffer, where extraction read the branch 16.5 ps below the
tree step's estimate, and its mean came out 16.0 ps short; the routed trim
has one cell on that branch to work with.

.. code-block:: text

   axi_clk gate hung at clkbuf_leaf_10_clock_trunk6208/Y (265.4 ps), 25.0 ps late
   axi_clk gate hung at clkbuf_2_0__f_clock_trunk6208/Y (233.0 ps), -10.2 ps late
     axi_clk       404.0 ps, target  420.0 ps

**t3.** The branch bias was raised by the 16.5 ps that t2 measured. The
gate then hung at a leaf buffer, extraction read the branch 1.9 ps above the
estimate, and the mean came out 7.6 ps over its target. The bias is thus
measured on one placement, and t2 and t3 disagree on the branch's error by
18.4 ps because the hang moved.

3 Not run
=========

No second placement was tried with the settings of t3. The trials' own
checks other than the clock report, the correlation of t1 to t3 and their
sign-off runs were not made; the release build, which reproduces t3, is
judged by them in the release record.
