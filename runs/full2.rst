======================================
full2: whole sign-off of route-2, PASS
======================================

1 Run
=====

The whole sign-off ran on the routed block of route-2 in both modes at the SS,
TT and FF corners, with ``--record``. Its verdict was the first pass.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS qot: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

2 Figures
=========

The main figures of the report are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional, SS
     - +79.5 ps
   * - Setup slack, shift, SS
     - +265.3 ps
   * - Hold slack, worst of both modes, FF
     - +7.6 ps
   * - Static drop, worst rail
     - 0.47%
   * - Power on the workload
     - 41.0 mW, of which 23.1 mW in the macros
   * - Clock slew at the registers, TT
     - 25.1 ps
   * - DRC and router violations
     - 0 and 0
   * - Mutants caught
     - 29 of 30, and 20 of 20 in control logic
   * - Cells placed, utilization
     - 49,118, 53.9%

The sign-off's ``clock_skew_ns`` of 101 ps spans both clocks, whose
insertion delays differ by design (321 and 415 ps). Per clock, the project's
clock report gives 22.5 and 3.0 ps nominal and 67.2 and 64.5 ps with OCV,
under the specification's 80 ps.

The drop was computed with the supply fed over every M9 strap of the block,
the sign-off's default for a block without named sources.

3 Changes since full1
=====================

Each failure of full1 was mended at its cause, as its record says: the reset
bypass is built from kept kit cells, every port has a buffer, the shift
constraints bound the reset pins, shift hold is repaired after the tree, each
synchronizer's first stage shifts into its own second stage, the structure
allowances carry their reasons, and the bench waits for the reset to act
before it judges the outputs of a random start.
