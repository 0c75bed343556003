=====================================================
full-qot32-1: qot32 on floorplan A, routed to the GDS
=====================================================

1 Run
=====

The netlist of qot32's first synthesis (RTL of commit ``a8555dd``, 46,589
cells) was taken from the floorplan to the GDS in ``build/qot32/layout`` by
``make BLOCK=qot32 gds``, with four threads a stage and eight in the router's
stages. The outline is frozen at floorplan A (die 176.256 by 125.280 um, ring
R0 flush with the east and north core edges), and the stage scripts are
qot's, with qot32's own settings file. Margins and wire estimates are still
qot's values. The flow of commit ``ed169b2`` gave the final database, and a
second build from that commit gave the same ``final.def`` (sha256
``21938d2f8ba58036``). The figures below come from the flow's reports unless
a sign-off folder is named.

2 Results by stage
==================

Each stage is timed at SS and FF with the estimate that it has, in the
functional mode. Placement has the clock model and no hold figures. The
figures of the stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Stage
     - Estimate
     - Setup core_clk, axi_clk at SS (ps)
     - Hold core_clk, axi_clk at FF (ps)
     - Utilization
     - Overflow, DRC
   * - placement
     - placement, clock model
     - +17.7, +337.3
     - -
     - 52.9%
     - -
   * - clock tree and shift hold
     - placement
     - +97.9, +268.5
     - +10.0, +10.1
     - 54.8%
     - -
   * - global route, after repair
     - global route
     - +80.5, +257.1
     - +8.8, +10.0
     - -
     - 0, -
   * - detailed route
     - extraction
     - +106.6, +310.3
     - +6.3, +9.6
     - 55.3%
     - 0, 0
   * - final, after trims and ECO
     - extraction
     - +106.6, +301.8
     - +5.9, +9.6
     - 55.3%
     - 0, 0

No stage had a failing endpoint, so every total negative slack is 0. The
worst routed ``core_clk`` path runs from the read data of bank 2's table
macro into ``bank[2].u_bank.result[25]``, and the worst ``axi_clk`` path
from the core reset synchronizer into ``s_axi_rdata[31]``, as in ``qot``.
The shift stage's hold repair took the shift hold from -34.2 ps (53
endpoints) to +10.0 ps with 277 delay cells. The ECO stage found nothing
to repair and kept the trimmed database as the final one.

.. code-block:: text

   Global route overflow: 0
   Global route overflow after repair: 0
   Detailed route: 0 violations, 0 antenna nets
   Rule check after fill: 0 violations
   Nothing to repair: the routed design is kept as it is.

The routed netlist has 57,457 logic cells (46,558 at synthesis), of which
1,385 or 2.41% are SLVT, against 6.72% at synthesis (``make BLOCK=qot32
vt-share``). The cells and taps take 7,849.8 um2 before fill. At placement
the static drop was estimated at 0.96% on VDD and 1.07% on VSS.

3 Clocks
========

The clock report of the final database at SS, after extraction, gives the
lines below.

.. code-block:: text

   clock       sinks macros earliest     mean   latest     skew with OCV     slew   target  verdict
   core_clk     9109     17    334.0    349.7    364.6     30.6     77.7     55.1    350.0  pass
   axi_clk       870      0    413.8    419.5    423.8     10.0     74.9     22.2    420.0  pass

   Own target, skew with OCV of at most 78.0 ps (not judged)
     core_clk       77.7 ps, met
     axi_clk        74.9 ps, met

At FF the means are 214.7 and 260.3 ps, the nominal spreads 41.3 and
5.8 ps, and the skews with OCV 67.9 and 45.9 ps. Before the trims, on the
extracted routed block, ``core_clk`` had a skew with OCV of 87.9 ps and a
mean of 347.4 ps, and ``axi_clk`` 77.4 and 418.0 ps.

4 Skew of core_clk
==================

With qot's settings the first pass ended at a ``core_clk`` skew with OCV of
80.6 ps, over the limit of 80 ps. The nominal spread was 33.7 ps against
22.8 ps on ``qot``'s routed block. Three of the largest register gates
(``u_issue``, four leaves of 31 flops each behind one branch buffer) hung
directly below the root were left 15 to 18 ps early by the hang, whose
tolerance is 15 ps, and their leaves were already on the slowest master
within the leaf edge. At the late end stood the macro clock pins and a
``u_topk`` leaf. The trims on the extracted block swap flavours only, and
the builder's tree is of L cells, so every buffer above the earliest sinks
was already slow and the trims could only narrow the late end, which then
ran out of L cells too.

Two changes were needed, each in qot32's settings (``closure``): the
builder's trees of SL cells, which gives the trims room at the early end,
and a delay stage at the clock pin of each register gate left more than
8 ps early by its hang (33 gates). The passes are compared below; each ran
the whole flow from the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Pass
     - Settings against qot's
     - Skew with OCV, core and register clock (ps)
     - Mean, core and register clock (ps)
     - Setup core_clk at SS, hold at FF (ps)
   * - 1
     - none
     - 80.6, 78.4
     - 352.7, 428.6
     - +110.6, +6.9
   * - 2
     - hang tolerance 10 ps, ``axi_clk`` branch bias 1.5 ps
     - 86.6, 78.5
     - 354.1, 420.0
     - +96.3, +7.1
   * - 3
     - delay stages for gates over 8 ps early, bias 1.5 ps
     - 82.0, 77.3
     - 352.5, 421.6
     - +88.8, +6.5
   * - 4
     - as 3, with the macro gates hung as register gates, aimed 10 ps late
     - 88.4, 77.6
     - 353.7, 420.0
     - +113.3, +8.0
   * - 5
     - SL tree cells and delay stages, bias 1.5 ps (taken)
     - 77.7, 74.9
     - 349.7, 419.5
     - +106.6, +5.9
   * - 6
     - SL tree cells, bias 1.5 ps
     - 86.5, 77.3
     - 351.3, 422.7
     - +107.4, +7.6

At a tolerance of 10 ps (pass 2) and at 13 ps, which was run through the
tree stage only, 20 to 77 gates moved in every pass of the hang, since the
tree buffers' arrivals lie about 20 ps apart, and the spread grew. Hanging
the macro gates (pass 4) moved more gates in turn. A wider leaf edge of
55 ps and a sizing of the branch buffers, also run through the tree stage
only, left the largest leaf offset at 19.3 ps, as before. None of these was
kept.

The ``axi_clk`` branch came out 8.5 ps later after extraction than the tree
expected with qot's bias of 10 ps (pass 1), so qot32's bias is 1.5 ps. In
passes 2 and 5 it then came out 2.5 and 4.3 ps earlier than expected, so
the bias is known only to about 5 ps. The trims brought the mean to
419.5 ps.

5 Sign-off checks
=================

``signoff run signoff/qot32.toml --only slack,electrical --out
build/qot32/check_final`` on the final database passed both checks
(SIGNOFF PARTIAL, as with any ``--only``). Its worst figures are listed
below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold at SS and TT (ps)
   * - func
     - +106.6
     - +6.0
     - +20.3, +14.0
   * - shift
     - +86.1
     - +6.0
     - +20.6, +14.0

The worst shift setup path runs from ``rst_n`` into ``s_axi_rdata[31]``.
The electrical check found no pin over its slew or capacitance limit in
either mode at any corner, and a buffer at every port.

6 Unchecked
===========

The sign-off's configuration reads ``final.def`` alone, so its timing and
electrical checks ran on the final database only. The placed database was
judged by ``--early`` and the routed intermediate stages by the flow's own
reports. The ECO stage found nothing to repair, so its repair and
rerouting are untried on qot32. The stage margins and wire estimates are
still qot's, and the correlation of qot32's routed block with its stage
estimates is not part of this run. The hand-off views, the spare cells, the
scan shift simulation, the equivalence of the routed netlist and the power
by workload were not run here. The ``axi_clk`` bias rests on three passes
that disagree by up to 13 ps.
