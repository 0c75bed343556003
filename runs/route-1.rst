=======================================
route-1: first routed block and its GDS
=======================================

1 Run
=====

The RTL of commit ``5bd6648`` was synthesized again (synth-2, 43,842 cells,
10.9% SLVT) and taken through every stage to the GDS with the flow of commit
``f2d534f``: floorplan, scan swap, power grid, placement and stitching, clock
tree and repair, global and detailed routing, fill and the GDS merge.

2 Results
=========

The core is 159.84 by 114.48 um (1.40:1) on a die of 164.16 by 118.80 um, and
the finished utilization is 53.6%. The figures of each stage, with the
estimates of that stage and extraction from routing on, are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup core_clk, SS (ps)
     - Setup axi_clk, SS (ps)
     - Hold core_clk, FF (ps)
     - Hold axi_clk, FF (ps)
   * - placement
     - +79.1
     - +421.9
     - -
     - -
   * - clock tree
     - +104.7
     - +347.0
     - +10.0
     - +9.9
   * - global route
     - +90.1
     - +317.1
     - +9.0
     - +10.6
   * - finished
     - +108.8
     - +332.8
     - +4.6
     - +9.1

Global routing ended with no overflow and detailed routing with no violation
and no antenna net. The clock report of the finished block at SS gives the
figures below.

.. code-block:: text

   clock       sinks macros earliest     mean   latest     skew with OCV   target
   core_clk     7942     17    307.4    322.7    327.8     20.4     63.9    350.0
   axi_clk       857      0    390.3    392.9    394.8      4.5     62.2    420.0

The insertion delay lands 27 ps under each target. The tree was trimmed to
345 and 412 ps on placement estimates, and the trunk on M6 and M7 came out
faster after extraction than the platform's layer values predict.

The scan shift simulation of the routed netlist passed 26,370 bits through
the 16 chains with none wrong, and the four-state reset check left no control
output unknown after release.
