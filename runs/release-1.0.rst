=========================
release-1.0: qot release
=========================

1 Run
=====

Release 1.0 is commit ``24876ce``. A fresh checkout of it
with an empty build folder was built and judged by these two commands, one
after the other:

.. code-block:: text

   make signoff RUN_NAME=release-1.0 THREADS=4
   signoff run signoff/qot.toml --release --out build/signoff/release

``make signoff`` rebuilt the block from the RTL to the GDS, ran every own
check, wrote and checked the hand-off views, and ran the sign-off with its
record check against the figures of full5. Both commands ended with exit 0,
and ``signoff/pending`` is empty.

2 Verdicts
==========

The sign-off of ``make signoff`` compared its figures with the record and ran
the six planted faults that are not kept for a release.

.. code-block:: text

   PASS  faults       6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qot: 29 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels

The release run applied the release bars and ran all eight planted faults.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qot: 29 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels

The two commands took 78 minutes together on four threads a stage.

The own checks of ``make signoff`` gave these results.

.. code-block:: text

   33 passed, 0 failed                                   (floorplan and scan targets)
   core_clk  7943 17 337.5 350.8 356.8 19.3 66.5 40.2 350.0 pass
   axi_clk    857  0 417.6 420.2 422.1  4.6 63.1 25.6 420.0 pass
   scan-shift: PASS: 16 chains, 26369 scan_out bits checked (0 wrong, 0 unknown)
   reset-x: PASS: 4 reset sequences, 11 control outputs (RTL)
   reset-x: PASS: 4 reset sequences, 11 control outputs (routed netlist)
   SLVT share of logic cells 6.01 % routed, 5.82 % at synthesis, limit 35 % met
   View check model_fast: 0 faults                        (and 11 other view checks)
   RESULT 1 PASS: placement estimate delay +1.25 %, C -0.03 %; global-route estimate delay +1.18 %, C -0.23 %
   RESULT 2 PASS: margins placement 205 ps (needs 170.8), clock tree 65 ps (needs 23.7), global route 25 ps (needs 13.7)
   ir_every2: PASS  ir  2 of 2 items passed                (drop 0.53 %)

3 Figures
=========

The run rebuilt the same block as full5: the sign-off's figures equal the
record of full5, and the generated integration tables and correlation report
differ from full5's only in the run named. The figures of the README's table
are therefore those of both runs, listed below as this run gave them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional, SS
     - +114.6 ps
   * - Hold slack, worst of both modes, FF
     - +8.2 ps
   * - Setup slack, shift, SS
     - +328.2 ps
   * - Insertion delay at SS, ``core_clk`` and ``axi_clk``
     - 350.8 and 420.2 ps
   * - Skew with OCV, ``core_clk`` and ``axi_clk``
     - 66.5 and 63.1 ps
   * - Die area
     - 19,246 um2
   * - SLVT share of logic cells, routed
     - 6.01%
   * - Power on the workload (estimate)
     - 40.9 mW
   * - Static drop, every M9 strap and every second one (estimates)
     - 0.47% and 0.53%
   * - Throughput
     - 1.781 updates a cycle

The worst routed path of each group is that of ``runs/full5-paths.rst``; the
release run's own path reports gave the same paths and slacks.

4 Not run and estimates
=======================

The lock check had no locked copy to compare with in a checkout outside the
project's tree, and is not applicable. The power, the drop and the macros'
timing at SS and FF rest on the macros' typical-only models and are
estimates. The drop assumes ideal sources on the M9 straps. The GDS of the
views is the routed GDS, listed by its sha256 in the manifest and not
compared further. In the session that writes the fast timing model, whose
constraints have no input driving cell, the worst hold slack is -3.4 ps.
