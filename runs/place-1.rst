===================================
place-1: first placement at 850 MHz
===================================

1 Run
=====

The synthesized netlist of synth-1 was taken through the floorplan, the scan
flop swap, the power grid, timing-driven global placement, scan stitching,
repair and detailed placement, from commit ``eb62a0b``.

2 Outline
=========

The plan assumed 9,000 um2 of cells and a core of 178 by 127 um. The real
netlist has 5,662 um2 of standard cells, so the core was derived again: the
cells, 640 um2 for the scan flops, a 7% allowance for placement buffers, ties
and the scan-enable tree, 110 um2 of taps and 2,949 um2 of macros at 53%
give 18,496 um2. The core is 161.568 by 114.480 um (1.41:1) and the die
165.888 by 118.800 um. The placed utilization is 52.9%.

3 Timing
========

Placed timing at SS with ideal clocks, scan flops, clock gates, 5% OCV, 35 ps
of uncertainty and 10% on the macros is shown below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst slack (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``core_clk``
     - +102.2
     - 0
     - 0
   * - ``axi_clk``
     - +319.0
     - 0
     - 0

The worst ``core_clk`` path runs from a bank's operation register through the
length add, which synthesis built as a ripple chain of full adders, and the
saturation logic into the bank's result register. The worst ``axi_clk`` path
runs from the core reset synchronizer through the read multiplexer of the
register unit into ``s_axi_rdata``.

The floorplan check passed all 32 of its checks on this placement, and each of
its checks was seen to fail on a deliberately broken input.
