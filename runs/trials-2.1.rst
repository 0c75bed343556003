=====================================
Trials of release 2.1, power recovery
=====================================

1 Runs
======

Each trial ran the whole flow at 1,000 MHz from the synthesized netlist of
release 2.0, which synthesis reproduces exactly, in a build folder of its own
and four threads a stage. The layout scripts took each lever through an
environment setting, and the levers that were kept are written into the
scripts of this release. The cells' power is the workload estimate of the
routed database at the typical corner (``make power-estimate STAGE=final``),
except for the first series, which took the router's own play of the
workload's ports with placement estimates (section 2). Skew is with OCV, at
SS, and the insertion delay is the mean arrival without derates; the targets
are 350 and 420 ps within 10 ps, skew at most 80 ps, own target 78 ps.

2 Clock tree series, before the reference extraction
====================================================

These trials ran with the estimates fitted to the router's own extraction,
which also timed the routed reports. Release 2.0's flow (t0) gave 11.85 mW
by this estimate (the sign-off: 11.745 mW).

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Change from t0
     - Cells (mW)
     - Clock network (mW)
     - Insertion, core and register clock (ps)
     - Skew, core and register clock (ps)
   * - t0
     - flow of release 2.0
     - 11.85
     - 3.72
     - 351.6, 417.9
     - 78.7, 78.4
   * - tA
     - gate branches may use ``BUFx4`` and ``BUFx8``
     - 11.87
     - 3.68
     - 350.6, 420.3
     - 77.1, 72.5
   * - tC
     - gate branches with clusters of up to 64 sinks and a 60 ps edge
     - 11.48
     - 3.30
     - 350.7, 422.2
     - 78.2, 73.9
   * - tF
     - power aims of placement and repair (the workload's ports)
     - 11.67
     - 3.74
     - 350.5, 422.3
     - 77.7, 73.4
   * - tG
     - setup repair and placement give spare slack to area and power
     - 11.80
     - 3.68
     - 351.0, 419.4
     - 72.7, 79.7
   * - tH
     - tC, tF and tG together
     - 11.17
     - 3.27
     - 350.3, 422.0
     - 76.2, 88.6
   * - tJ
     - one leaf buffer behind every register gate
     - 10.90
     - 2.38
     - 350.0, 428.5
     - 97.5, 76.5
   * - tK
     - leaves of at most 32 sinks within 40 um, driven by the gate itself
     - 11.14
     - 2.88
     - 395.5, 445.6
     - 102.7, 78.2

The builder's branches hold their clusters at 15 to 25 sinks whatever the
cluster settings, and the setup repair after the tree sizes their buffers
to ``BUFx12f``, so tC gained only 0.37 mW. Leaves of the flow's own (tJ,
tK) took up to 1.3 mW off the clock network, but a gate that drives several
leaves itself is slow and uneven, and the tree missed its insertion and
skew. Trials tM to tT and u1, u2 ran with a set-up whose don't-use list had
been edited by hand to free the larger clock gates for a trial of gate
sizes; the repairs then put in SLVT gates of up to ``x5p33``, and all of
these trials are void.

3 Series on the reference extraction
====================================

From here the routed reports, trims and estimates use OpenROAD's
extraction, and the estimates are refitted to it (u0 is the flow of 2.0 so
changed). The power is ``make power-estimate`` on the routed block.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 10 12 10 8

   * - Run
     - Change from u0
     - Cells (mW)
     - Clock network (mW)
     - Insertion, core and register clock (ps)
     - Skew, core and register clock (ps)
     - Routed setup, core (ps)
   * - u0
     - flow of 2.0, reference extraction, refitted estimates
     - 11.733
     - 3.797
     - 348.2, 435.7
     - 71.7, 81.9
     - +66.0
   * - v1
     - power aims; builder's branches with clusters of 64
     - 11.236
     - 3.405
     - 360.1, 426.4
     - 78.1, 84.1
     - +93.3
   * - v3
     - power aims; leaves of 32 sinks within 40 um on every gate
     - 10.734
     - 2.761
     - 419.6, 485.6
     - 108.4, 84.3
     - +52.9
   * - v5
     - v3 with a branch buffer ahead of three leaves or more
     - 10.471
     - 2.580
     - 353.1, 419.7
     - 83.8, 75.8
     - +78.9
   * - w1
     - v5 with SLVT branch buffers
     - 10.517
     - 2.685
     - 355.4, 422.6
     - 84.1, 78.3
     - +80.0
   * - w2
     - v5 with gates hung within 8 ps instead of 15
     - 10.733
     - 2.706
     - 354.0, 429.5
     - 105.3, 76.6
     - +66.6
   * - w6
     - leaves; the builder's branch above three leaves or more
     - 10.920
     - 3.089
     - 348.5, 425.4
     - 75.9, 87.6
     - +94.5
   * - x1
     - w6 on ``core_clk`` gates only; ``axi_clk`` gates keep the builder
     - 10.868
     - 2.990
     - 349.7, 422.9
     - 83.3, 81.7
     - +103.0
   * - x2
     - x1 with the clock model at placement
     - 10.984
     - 3.125
     - 349.5, 420.0
     - 74.4, 78.6
     - +105.4
   * - y2
     - x2 with power recovery at global route
     - 10.870
     - 3.127
     - 348.3, 422.0
     - 71.8, 78.9
     - +52.1
   * - A2
     - v5's branch buffers on ``core_clk`` gates only, clock model,
       recovery at global route
     - 10.578
     - 2.839
     - 350.9, 430.5
     - 86.4, 74.2
     - +53.1
   * - A3
     - A2 with leaves of 40 sinks within 50 um
     - 10.464
     - 2.687
     - 355.0, 430.6
     - 81.0, 75.2
     - +50.6
   * - B1
     - A3 with each leaf sized to meet the free sinks, and the tree's
       biases moved to 10 and 0 ps
     - 10.493
     - 2.732
     - 347.7, 425.6
     - 70.3, 75.5
     - +60.5
   * - C1
     - B1 with the recovery after the tree's setup repair instead of at
       global route
     - 10.534
     - 2.714
     - 349.5, 426.6
     - 73.2, 75.5
     - +87.2

B1 met the power and skew targets, but its recovery at global route took up
to 130.6 ps from endpoints that the tree's stage had passed, over the tree's
margin of 85 ps (``make correlate``, result 2 failed). C1 moves the recovery
ahead of the tree's hold repair, where the tree's margin covers it (55.6 ps
needed); the global route then needs 48.0 ps, and its margin goes from 45 to
50 ps. C1 is the flow of release 2.1. Written into the scripts, it gave the
same routed block in the project's own build (run flow-2.1): 6,834.2 um2 of
logic cells, 52.4% placed utilization and a power estimate of 10.534 mW.

Other trials of the series (v2, v4, v6, w3 to w5, w7, x3, y1, y3, z1 to z3,
A1, B2, B3, C2) tried hold repair only at global route, finer leaf sizes,
the builder above two leaves, smaller trunk buffers, placement without its
buffering, higher power prices and recovery in both places; none met power
and skew together.

4 After the review
==================

Review row R49 found that the clock model's latency on a gate's clock pin
also holds for the registers behind the gate, and R52 that a leaf kept its
first size whatever its edge. Both fixes were tried on C1, and a third
attempt at the placement margin (D1) gave the AXI registers' clock pins
180 ps more setup uncertainty at placement, the pads that the shift stage
puts on their inputs.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 12 12 10 10

   * - Run
     - Change from C1
     - Cells (mW)
     - Insertion, core and register clock (ps)
     - Skew, core and register clock (ps)
     - Routed setup, core (ps)
     - Placement loss in the window (ps)
   * - D1
     - AXI registers' clock pins 180 ps later at placement
     - 10.517
     - 346.8, 419.9
     - 69.6, 78.1
     - +68.0
     - 236.3
   * - E1
     - gates' outputs at the insertion target in the clock model (R49);
       leaves kept within their edge (R52)
     - not run
     - 350.2, 423.4
     - 76.0, 81.5
     - +86.4
     - not run
   * - E2
     - E1 with the ``axi_clk`` gates' branches on the trunk's buffers
     - not run
     - 349.4, 430.0
     - 83.8, 83.0
     - +47.8
     - not run
   * - E3
     - R49's change alone
     - not run
     - 351.3, 425.6
     - 72.7, 82.3
     - +95.5
     - not run

D1's largest loss moved to the read data registers of the register file,
whose pads come from the shift stage too, so the attempt gained nothing.
E1 to E3 each placed the block differently, and each left the register
clock's skew with OCV over the 80 ps limit; its nominal spread stayed at
about 10 ps while the OCV part rose. Both fixes are held back, and the
release is C1's flow.
