=====================================
synth-1: first synthesis at full size
=====================================

1 Run
=====

The whole RTL was synthesized at ``LIST_DEPTH`` 24 with LVT and SLVT cells at
SS, registers kept and clock gates kept, from the RTL of commit ``5bd6648``
with the functional constraints.

2 Size
======

The netlist has 45,773 cells and 8,782 registers, with 8,551 um2 of area, of
which 5,662 um2 are standard cells and 2,889 um2 the nine macros by their
Liberty area. SLVT cells are 5,119, or 11.2% of the
cells, against the limit of 35%. The cells per unit are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``qot_topk``
     - 13,483
     - 1,680
   * - ``qot_bank`` (eight)
     - 9,591
     - 2,080
   * - ``qot_qstats``
     - 7,757
     - 1,288
   * - ``qot_csr``
     - 5,995
     - 1,087
   * - ``qot_snapshot``
     - 5,230
     - 1,750
   * - ``qot_issue``
     - 1,584
     - 587
   * - ``qot_result``
     - 944
     - 158
   * - ``qot_ingress`` (two)
     - 246
     - 104
   * - ``qot_clkrst``
     - 205
     - 48
   * - top-level glue
     - 738
     - 0

3 Decision
==========

``LIST_DEPTH`` is the largest size that the ring allows, and the block still
falls 3,200 cells short of the planned 49,000. ``LIST_DEPTH`` therefore stays
at 24, and the planned size is corrected to about 46,000 cells at synthesis.
No logic is added to reach a size.

Synthesis reports a worst slack of -123.8 ps with ideal clocks and wire loads
by fan-out alone, before any repair. The placed run that follows (place-1)
shows the estimate to be pessimistic.
