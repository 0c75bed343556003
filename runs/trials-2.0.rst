=============================
Trials of the 1,000 MHz grade
=============================

1 Runs
======

Trials t0 to t2 ran the whole flow at 1,000 MHz on the folded sources of
release 1.2 (commits ``3cb722d`` and later), four threads a stage. Figures are
the flow's own reports at SS and FF with its own extraction, except where the
sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 12 12 10 10

   * - Run
     - Change
     - Placed setup, ideal clocks (ps)
     - Routed setup, core and register clock (ps)
     - Routed hold at FF (ps)
     - Routed cell area (um2)
     - Skew with OCV, core and register clock (ps)
   * - t0
     - flow of 1.2 with the 1,000 MHz constraints
     - +62.9
     - +110.1, +170.4
     - +9.7
     - 7,152
     - 78.7, 83.4
   * - t1
     - spare flops on both clocks
     - +58.4
     - +113.6, +195.7
     - +5.7
     - 7,070
     - 78.6, 80.0
   * - t1, trim
     - lower register clock tree open to the spread trim
     - as t1
     - as t1
     - as t1
     - as t1
     - 78.6, 79.8
   * - t3
     - trim of skew with OCV after the spread trim
     - as t1
     - +113.8, +190.8
     - +5.6
     - as t1
     - 76.6, 77.3
   * - t4
     - pins of release 1.2; skew trim that thins shared extremes
     - as t1
     - +102.7, +140.3
     - +9.7
     - as t1
     - 78.7, 78.4
   * - t2
     - register gates of ``axi_clk`` hung again at 6 ps instead of 15
     - as t1
     - stopped after the tree
     - -
     - -
     - 127.5 at FF after the tree

2 Findings
==========

Synthesis at the 1,000 ps clock closed the grade without any other change.
At 850 MHz synthesis had reported about 237 ps to spare and traded it for
area; at 1000 ps it used more SLVT (8.27% of cells, against 6.24%) and 22 um2
more cell area, and the placed slack at 1000 ps (+62.9 ps) equalled that of
release 1.2 at 1176.5 ps (+63.6 ps). The sign-off's timing checks on t0
(``--only timing``) passed at both grades::

   qot_1000: period_ns=1 setup_slack_ns=0.12108 hold_slack_ns=0.009254
   qot:      period_ns=1.1765 setup_slack_ns=0.2 hold_slack_ns=0.009254

t0 missed the clock report's skew limit on ``axi_clk`` (83.4 ps with OCV
against 80). Of the skew with OCV, the late and early arrivals of one sink
differ by 68.1 ps on ``axi_clk`` and 54.6 ps on ``core_clk`` at the 420 and
350 ps targets, so the nominal spread must stay under 12 and 25 ps. The
threshold-flavour trim narrowed the register clock's spread to 16.5 ps on t0
and 12.0 ps on t1.

t1 added a spare flop on ``axi_clk`` to each of the 14 spare groups over the
register clock's sinks. The spare check, which traces each spare flop's
clock, failed on t0 (no flop on the register clock) and passed on t1.

A windowed spread trim, which tried the buffers above every sink within
2 ps of either end of the spread, found the same swaps as the trim of one
sink at each end (24.0 and 12.0 ps on t1) and was dropped. Opening the lower
levels of the register clock tree to the spread trim, with the mean trimmed
on the delay stage and the root only, gave 11.7 ps and 79.8 ps with OCV, and
was kept. In t2 a rehang tolerance of 6 ps on ``axi_clk`` moved 96 of 99
register gates on the second pass and 76 on the third, the free sinks'
mean ran from 459 to 499 ps, and the register clock's skew at FF rose to
127.5 ps, so the change was dropped after the tree.

The nominal spread is not the figure that the clock report judges: the sinks
with the latest late and the earliest early arrival differ from the nominal
extremes. In release 1.2 the same measure gave 48.4 ps above the nominal
spread on ``core_clk``; in t1 it gave 54.6 ps. t3 (the main build at the
commit that added it) ends the trim with a step that works on skew with OCV
itself, with the derates loaded, and then trims each mean back to its
target. Its clock report::

   clock       sinks macros earliest     mean   latest     skew with OCV     slew   target  verdict
   core_clk     7994     17    338.2    350.3    362.0     23.7     76.6     33.3    350.0  pass
   axi_clk       872      0    409.4    419.9    424.5     15.2     77.3     28.7    420.0  pass

   Own target, skew with OCV of at most 78.0 ps (not judged)
     core_clk       76.6 ps, met
     axi_clk        77.3 ps, met

The routed setup and hold of t3 (+113.8 and +5.6 ps by the flow's report)
are those of t1 within 0.2 ps, and the final repair found nothing to do.

The views of t3 failed the comparison with release 1.2's abstract::

   pass  pins 320: added 0, removed 0
   fail  pins with other port shapes: 265
         port shapes: deq_flow[0] deq_flow[10] deq_flow[11] ...

The pin placer had assigned the tracks of each edge anew for the new
netlist. t4 places every signal pin from a table generated from release
1.2's routed DEF, and its 318 signal pins equal 1.2's. The placement that
followed gave a core tree with a wider spread (34.5 ps before the trims),
and the trim of skew with OCV stopped at 81.2 ps on ``core_clk``: its
earliest arrival was shared by several gated branches, so no single swap
moved it. Keeping a swap that holds the skew with fewer sinks at the end,
and leaving buffers above both ends to the mean trim, gave::

   Skew with OCV after the trims: core_clk 78.7 ps, axi_clk 78.4 ps

within the 80 ps limit and 0.7 and 0.4 ps over the own target of 78 ps.
