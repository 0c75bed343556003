==================================================================
route-2: fitted RC, port buffers, shift hold and kept reset bypass
==================================================================

1 Run
=====

The RTL of commit ``ae21146``, whose reset synchronizers build their test
bypass from kept kit cells, was synthesized again (synth-3: 42,491 cells,
8,782 registers, 8,323 um2 with macros, 7.6% SLVT) and taken to the GDS with
the flow of commit ``7a80906``. The flow now buffers every port, repairs shift
hold after the tree with the shift constraints, shifts each synchronizer's
first stage into its own second stage, and estimates wires with the RC fitted
on route-1.

2 Results
=========

The core is 157.68 by 114.48 um (1.38:1) on a die of 162.00 by 118.80 um, and
placement reached 52.9% utilization. The finished block gives the figures
below, each at its corner after extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - core_clk
     - axi_clk
   * - Setup slack at SS (ps)
     - +55.6
     - +282.1
   * - Hold slack at FF (ps)
     - +7.4
     - +10.2
   * - Insertion delay at SS (ps), target
     - 320.8, 350
     - 415.1, 420
   * - Skew at SS, nominal and with OCV (ps)
     - 22.5, 67.2
     - 3.0, 64.5

Global routing ended with no overflow and detailed routing, antenna repair and
fill with no violation. The floorplan check passed 32 of 32, the scan shift
simulation of the routed netlist passed 26,370 bits through 16 chains, and
the four-state reset check passed.

3 Correlation
=============

The fitted values of ``flow/rc_estimate.tcl`` were fitted on route-1 and
never tuned on route-2. Estimated and extracted parasitics were compared on the
finished database, so that both see the same netlist, over the 500 worst setup
paths at SS.

.. code-block:: text

   estimate               values     delay mean  mean abs   total C (pF)        C error
   placement estimate     platform     -0.64 %    1.02 %    56.803 /   59.542   -4.60 %
   placement estimate     fitted       +0.03 %    0.80 %    58.799 /   59.542   -1.25 %
   global-route estimate  platform     +1.42 %    1.43 %    61.994 /   61.289   +1.15 %
   global-route estimate  fitted       +0.63 %    0.66 %    60.522 /   61.289   -1.25 %

Both results are within 5%. The placement estimate leaves out 758 nets that
case analysis holds constant (1.75 pF); counted as zero they take its total
capacitance error to -4.06%. At the placement database itself, whose netlist
still lacks the clock tree and the hold buffers, the same paths read 9.1%
fast, which is why placement carries the largest margin.

No endpoint of route-2 fails after routing. Each stated margin covers the
largest loss of slack, from the stage to the routed block, over the 3,576
endpoints within 200 ps of the worst routed slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - Stated margin (ps)
     - Largest loss in the window (ps)
   * - placement
     - 205
     - 197.3
   * - clock tree
     - 45
     - 34.3
   * - global route
     - 20
     - 14.7

The placement margin is set by the event-port input paths, which gain hold
buffers after placement. The margins rest on one routed run and are checked
again on every run by ``make correlate``.
