======================================
release-2.0-rebuild: release 2.0 again
======================================

1 Run and verdicts
==================

Release 2.0 was rebuilt from its commit with the command that the README
names for it:

.. code-block:: text

   make release-2.0 THREADS=4

It checked out ``982bdca`` as a detached work tree under
``build/release-2.0/source`` and ran that commit's ``make signoff
RUN_NAME=release-2.0-rebuild THREADS=4 SIGNOFF_FLAGS=--record`` there, with an
empty build folder of its own. The run built release 1.2's views from its
commit and the 2.0 block from the RTL to the GDS at 1,000 MHz, then ran every
own check and the sign-off of both grades. It took about 40 minutes and ended
with exit 0:

.. code-block:: text

   SIGNOFF PASS qot_1000: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Release 2.0's ``make signoff`` passed 29 checks in each configuration. The difference
is the lock check, which had nothing to compare because no locked files stand
beside the work tree. The run therefore reproduces release 2.0 and does not
sign it off again. The record check wrote each configuration's 15 figures
into the work tree's ``runs/signoff.csv`` instead of comparing them, and those
rows equal the ones that release 2.0 committed, value for value. The 29
figures that the run collected into the work tree's ``runs/figures.csv``
equal release 2.0's but for the run name.

The release runs with their release bars, the own equivalence proof of the
routed netlist and the document generators of release 2.0 were not repeated
on the rebuild.

2 Figures compared
==================

Every figure of the record release-2.0 (sections 3 and 4) was read again
from the rebuild's reports, sign-off reports and the measurements of
sections 3 to 5 below. All are equal. The only difference is the count of
passed checks in section 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-2.0
     - release-2.0-rebuild
   * - Setup at SS, hold at FF (sign-off), 1,000 MHz
     - +115.8 ps, +8.8 ps
     - +115.8 ps, +8.8 ps
   * - Setup at SS (shift; functional), hold at FF, 850 MHz
     - +240.1 ps (+292.3 ps), +8.8 ps
     - +240.1 ps (+292.3 ps), +8.8 ps
   * - Worst path setup, ``core_clk`` and ``axi_clk``, 1,000 and 850 MHz
     - +102.7 and +140.3 ps; +279.2 and +316.8 ps
     - +102.7 and +140.3 ps; +279.2 and +316.8 ps
   * - Worst path hold at FF, ``core_clk`` and ``axi_clk``
     - +9.7 and +9.9 ps
     - +9.7 and +9.9 ps
   * - Throughput
     - 1.781 updates a cycle
     - 1.781 updates a cycle
   * - Cells at synthesis (flow; sign-off's count)
     - 40,769 (40,760)
     - 40,769 (40,760)
   * - Flops, behind a register gate
     - 8,851, 8,503 (96.1%)
     - 8,851, 8,503 (96.1%)
   * - Cell area, routed and placed utilization
     - 6,956 um2, 55.5% and 52.7%
     - 6,956.3 um2, 55.5% and 52.7%
   * - Spare cells
     - 506, all tied; 65 flops, 16 on ``axi_clk``
     - 506, all tied; 65 flops, 16 on ``axi_clk``
   * - SLVT share, routed and at synthesis
     - 6.06%, 8.27%
     - 6.06%, 8.27%
   * - Insertion delay at SS, ``core_clk`` and ``axi_clk``
     - 351.6 and 417.9 ps
     - 351.6 and 417.9 ps
   * - Skew nominal, with OCV
     - 26.0 and 15.0 ps, 78.7 and 78.4 ps
     - 26.0 and 15.0 ps, 78.7 and 78.4 ps
   * - Static drop, every strap and every second strap, 1,000 and 850 MHz
     - 0.48% and 0.534%, 0.41% and 0.455%
     - 0.48% and 0.534%, 0.41% and 0.455%
   * - Workload power; registers and clock network, 1,000 MHz
     - 38.65 mW; 7.84 mW
     - 38.65 mW; 7.84 mW
   * - Workload power; registers and clock network, 850 MHz
     - 33.05 mW; 6.68 mW
     - 33.05 mW; 6.68 mW
   * - Idle power, 1,000 and 850 MHz
     - 23.99 and 20.58 mW
     - 23.99 and 20.58 mW
   * - Scan chains
     - 16 of 549 to 550 flops, none inverting
     - 16 of 549 to 550 flops, none inverting
   * - RC fit, delay and C (placement, global route)
     - +1.60% and +1.69%, -3.12% and -1.79%
     - +1.60% and +1.69%, -3.12% and -1.79%
   * - Stage margins stated, needed
     - 380, 85, 45 ps; 369.7, 55.1, 41.8 ps
     - 380, 85, 45 ps; 369.7, 55.1, 41.8 ps
   * - Views against the sign-off, both grades
     - within 1.7 ps but shift hold (+5.07 ps, known)
     - within 1.7 ps but shift hold (+5.07 ps, known)
   * - Abstract against release 1.2
     - 162 x 118.8 um, 320 pins, same LEF sha256
     - 162 x 118.8 um, 320 pins, same LEF sha256
   * - Coverage, mutants
     - 100%, 97.9%; 30 of 30, 19 of 20
     - 100%, 97.9%; 30 of 30, 19 of 20

The own checks printed the same lines as in the release run (floorplan 33
passed, spares, clock check, scan shift, both reset checks, views, LEF
comparison, correlation, sparse grid). The insertion delay, skew, fit and
margin rows are those of the flow at ``982bdca``, which timed the routed
stages on the router's own extraction. Section 6 restates them on OpenROAD's
extraction.

3 Cells added after synthesis
=============================

The area report of this tree walks the synthesized netlist through every
stage database of the rebuild and classes each cell that the routed block
adds:

.. code-block:: text

   make area-report POWER_LAYOUT_DIR=build/release-2.0/source/build/layout \
        POWER_SYNTH_NETLIST=build/release-2.0/source/build/synth/qot.v POWER_DIR=build/record20/power

The 11,115 added cells hold 1,104.5 um2, 15.9% of the routed logic area of
6,927.8 um2. Delay cells (HB) are counted in every class, since design repair
and the port buffers use them as well.

=============  ======  ==========  ==============  ===========  ==============================================
Class           Cells  Area (um2)  Logic area (%)  Delay cells  First stage
=============  ======  ==========  ==============  ===========  ==============================================
design repair   2,874       238.6             3.4          398  global placement 2,863, placement 11
port buffers      298        19.8             0.3          142  placement
scan chains       225        55.6             0.8            2  placement
spares            506        59.4             0.9            0  placement
clock tree        999       262.4             3.8            0  clock tree
setup repair    3,240       269.0             3.9          115  clock tree
hold repair     2,972       199.6             2.9        2,971  clock tree 1,678, shift hold 136, global route 1,158
others              1         0.0             0.0            0  placement (``scan_out_inverter_N``)
All            11,115     1,104.5            15.9        3,628
=============  ======  ==========  ==============  ===========  ==============================================

Of the clock tree's 262.4 um2, 208.6 um2 are 795 SLVT ``BUFx12f`` cells. Of
the synthesized cells, 12,087 were kept with another master: the scan swap of
8,786 flops adds 649.8 um2 and the resizes of the repairs 21.8 um2. The
logic cells grow from 40,738 (5,320.0 um2) at synthesis to 50,063
(6,927.8 um2) routed, and no stage after global route adds or removes one.

4 Power by unit and class
=========================

The power breakdown reads the sign-off's instance tables of the rebuild at
each grade and reconciles with their totals (difference below 0.0001 mW):

.. code-block:: text

   make power-breakdown GRADE=1000 POWER_LAYOUT_DIR=build/release-2.0/source/build/layout \
        POWER_SYNTH_NETLIST=build/release-2.0/source/build/synth/qot.v \
        POWER_SIGNOFF_DIR=build/release-2.0/source/build/signoff/qot_1000 POWER_DIR=build/record20/power
   make power-breakdown GRADE=850 ... POWER_SIGNOFF_DIR=build/release-2.0/source/build/signoff/qot

The workload power by the step that made the cells is given below. The cells
added after synthesis draw 5.75 mW at 1,000 MHz, of which the clock tree takes
3.60 mW and design repair 1.34 mW. The hold repair's 2,972 cells draw
0.18 mW.

=================  =======  ==============  =============
Cells                Count  1,000 MHz (mW)  850 MHz (mW)
=================  =======  ==============  =============
synthesized cells   38,948           5.993          5.104
design repair        2,874           1.340          1.140
port buffers           298           0.065          0.055
scan chains            225           0.003          0.003
spares                 506           0.072          0.061
clock tree             999           3.597          3.067
setup repair         3,240           0.493          0.420
hold repair          2,972           0.183          0.156
others                   1           0.000          0.000
macros                   9          26.907         23.046
physical cells      59,706           0.000          0.000
Total              109,778          38.653         33.052
=================  =======  ==============  =============

The power by unit of the plan follows, with the macros and the added cells
that each unit holds. The eight banks are summed in one row (3.21 to
3.39 mW each at 1,000 MHz). An added cell takes the unit of the pins that it
serves, and a clock buffer that serves several units goes to the shared row.

==================  =======  ==============  ===========  ================  ==============
Unit                  Cells  1,000 MHz (mW)  Macros (mW)  Added cells (mW)    850 MHz (mW)
==================  =======  ==============  ===========  ================  ==============
bank, eight units    11,749          26.428       23.507             1.075          22.623
u_snapshot            5,289           4.893        3.400             0.720           4.183
u_topk               15,054           2.105        0.000             1.005           1.795
u_issue               1,894           1.233        0.000             0.492           1.049
u_qstats              7,050           1.004        0.000             0.451           0.856
clock tree, shared       65           0.895        0.000             0.895           0.761
u_result              1,532           0.766        0.000             0.302           0.651
qot (top level)         565           0.378        0.000             0.250           0.322
u_csr                 5,710           0.374        0.000             0.231           0.320
u_deq                   208           0.186        0.000             0.102           0.159
u_enq                   227           0.171        0.000             0.082           0.146
no unit                 518           0.126        0.000             0.126           0.108
u_clkrst                211           0.093        0.000             0.020           0.079
physical cells       59,706           0.000        0.000             0.000           0.000
Total               109,778          38.653       26.907             5.752          33.052
==================  =======  ==============  ===========  ================  ==============

The row without a unit holds the 506 spares (0.072 mW) and 12 clock tree
cells that reach only spare flops (0.055 mW). The reports hold the same tables split by group and the added cells'
power by unit and class.

5 Idle power
============

Idle power was measured on the rebuild's routed netlist with each grade's
typical parasitics of the sign-off:

.. code-block:: text

   make idle-power GRADE=1000 POWER_LAYOUT_DIR=build/release-2.0/source/build/layout \
        POWER_SIGNOFF_DIR=build/release-2.0/source/build/signoff/qot_1000 \
        POWER_DIR=build/record20/power IDLE_DIR=build/record20/power/idle_1000
   make idle-power GRADE=850 ... POWER_SIGNOFF_DIR=build/release-2.0/source/build/signoff/qot \
        IDLE_DIR=build/record20/power/idle_850

Both runs annotated 206,496 of 206,496 pins and gave release 2.0's figures to
the last digit.

===============  ==============  =============
Group            1,000 MHz (mW)  850 MHz (mW)
===============  ==============  =============
Clock network             2.122          1.814
Registers                 1.170          0.998
Combinational             0.333          0.291
Macros, Liberty           3.887          3.479
Macros, fixed            16.473         14.000
Total                    23.985         20.582
===============  ==============  =============

The reports of sections 3 to 5 are in ``power/release-2.0-rebuild`` (area,
breakdown and idle power at each grade).

6 Restated on the reference extraction
======================================

The routed stages of this tree are timed on OpenROAD's extraction, as the
sign-off is. On the routed block it reads 59.19 pF of wire, against 65.19 pF
from the router's own extraction that release 2.0's flow used. The rebuild's
``final.odb`` and ``final.def`` were copied to ``build/record20/layout`` and
the final stage's report was run at the slow and the fast corner as the
route stage runs it, with the 1,000 MHz constraints. The SPEF that it
extracted equals the sign-off's, but for its date line.

The clock figures and slacks move by 1.8 ps at most, except setup at SS on
``core_clk``, which gains 6.4 ps. Both clocks still meet their targets and
the limit of 80 ps with OCV. The own target of 78 ps with OCV is now missed by
0.3 ps on ``core_clk`` and by 1.1 ps on ``axi_clk``.

.. code-block:: text

   clock       sinks macros earliest     mean   latest     skew with OCV     slew   target  verdict
   core_clk     7994     17    339.4    352.1    364.8     25.4     78.3     29.8    350.0  pass
   axi_clk       874      0    410.8    418.6    426.2     15.4     79.1     27.7    420.0  pass

The table gives both extractions at each corner.

===========================================  ================  =================
Figure, ``core_clk`` and ``axi_clk`` (ps)    Router's          OpenROAD's
===========================================  ================  =================
Insertion delay at SS, mean                  351.6, 417.9      352.1, 418.6
Skew at SS, nominal                          26.0, 15.0        25.4, 15.4
Skew at SS, with OCV                         78.7, 78.4        78.3, 79.1
Own target of 78 ps with OCV, missed by      0.7, 0.4          0.3, 1.1
Setup at SS                                  +102.7, +140.3    +109.1, +141.3
Hold at SS                                   +30.9, +32.9      +29.1, +33.0
Insertion delay at FF, mean                  222.2, 263.8      222.8, 264.7
Skew at FF, with OCV                         55.2, 49.6        55.4, 50.3
Setup at FF                                  +245.3, +281.2    +246.1, +281.2
Hold at FF                                   +9.7, +9.9        +8.8, +9.7
===========================================  ================  =================

Hold at FF on ``core_clk`` now equals the sign-off's +8.8 ps. Setup at SS on
``core_clk`` (+109.1 ps) still lies 6.7 ps below the sign-off's +115.8 ps on
the same parasitics, at the same endpoint. The flow's report removes no
clock reconvergence pessimism (0.0 on the paths examined), which is the
likely cause. This was not examined further.

The fit and the stage margins were restated on the same extraction by ``make
fit-rc correlate`` on the rebuild's stage databases, into
``build/correlate-2.0``. The estimates were refitted on this routed block
(placement resistance scaled by 0.8321, global route by 0.8213) and judged
against it:

.. code-block:: text

   RESULT 1 PASS: placement estimate delay +2.37 % (mean abs 2.37 %), C -0.00 %; global-route
            estimate delay +1.81 % (mean abs 1.83 %), C +0.00 % (limit 5 %)
   RESULT 2 PASS: margins placement 380 ps (needs 367.6), clock tree 85 ps (needs 57.5),
            global route 45 ps (needs 38.2)

====================================  =========================  ========================
Figure                                Release 2.0, router's      Refit, OpenROAD's
====================================  =========================  ========================
Worst routed slack, endpoints in 200  102.8 ps, 4,068            109.1 ps, 4,054
Placement estimate delay, C           +1.60%, -3.12%             +2.37%, -0.00%
Global route estimate delay, C        +1.69%, -1.79%             +1.81%, +0.00%
Margins needed, stated 380, 85, 45    369.7, 55.1, 41.8 ps       367.6, 57.5, 38.2 ps
====================================  =========================  ========================

The platform's values, kept as the fit's starting point, read 11.0% more C
than OpenROAD's extraction at global route and 3.1% more at placement. The
fit's total C matches by construction, since it was fitted on the block that
it is judged on. Only its held-out half checks it (C +0.16%, R +0.09% at
global route).

7 Placement loss by class and cause
===================================

The correlation's endpoint table holds 604 endpoints that lose more than
100 ps of setup slack from placement (fitted estimates) to the routed block.
The worst routed setup path of each was traced at SS on OpenROAD's
extraction, for its startpoint and the cell delay (input to output pin) of
the delay cells (HB) on it, and a script of this run classed them. An endpoint is a register gate enable (pin ENA of a clock gate),
a macro input (a pin of an ``.sram`` instance), an output port or a register.
Its cause is the hold buffers when their delay is at least half the loss,
else the port reference when the path starts at a port, else an early gate
clock for a gate enable, else other. The window holds the endpoints within
200 ps of the worst routed slack of 109.1 ps.

============  =====================  =====  ==========  ============  ===================
Cause         Class                  Count  In window   Largest loss  Mean HB delay (ps)
============  =====================  =====  ==========  ============  ===================
hold buffers  register                 217         144      367.6 ps                160.9
hold buffers  macro input              170          22      193.7 ps                134.5
hold buffers  register gate enable      23           5      170.6 ps                119.7
early clock   register gate enable      45           8      228.3 ps                  3.5
port          register gate enable       2           2      147.2 ps                 17.4
other         register                 147          41      186.7 ps                 12.3
All                                    604         222      367.6 ps                103.5
============  =====================  =====  ==========  ============  ===================

No output port loses more than 100 ps. The hold buffers explain 410 of the 604
endpoints and 171 of the 222 in the window. In every class the loss arises
between placement and the clock tree stage (a mean of 108 to 174 ps), while
the later stages move it by less than 16 ps.

The worst endpoints of each group follow, with loss, routed slack and HB
delay in ps.

==================  ==========================================  ===============================  =====  ======  =====
Group               Endpoint                                    Startpoint                        Loss  Routed     HB
==================  ==========================================  ===============================  =====  ======  =====
hold, register      ``u_csr.write_select_irq_enable``           ``s_axi_awaddr[5]``              367.6   192.8  352.3
hold, register      ``u_csr.write_select_ctrl``                 ``s_axi_awaddr[5]``              363.9   206.3  360.5
hold, register      ``u_csr.read_ready``                        ``s_axi_wvalid``                 322.6   306.2  256.0
hold, macro         ``u_snapshot.ring_ram.sram/wd_in[31]``      ``u_snapshot.shadow_busy``       193.7   231.7  204.0
hold, macro         ``bank[1].u_bank.table_ram.sram/ren_in``    ``u_csr.refresh_enable``         189.1   334.8  138.3
hold, gate          ``u_snapshot.g_buffer[1]`` gate             ``tlm_ready``                    170.6   117.8   92.4
early clock         ``bank[1].u_bank.operation_gate``           ``u_csr.refresh_enable``         228.3   348.4    0.0
early clock         ``u_issue.refresh_gate``                    core reset synchronizer          200.8   445.6    0.0
port                ``u_deq.event_gate``                        ``deq_valid``                    147.2   110.1    0.0
other               ``u_issue.read_select[0]``                  core reset synchronizer          186.7   439.2    0.0
other               ``bank[2].u_bank.operation[18]``            ``u_issue.step_deq[18]``         168.4   588.8   51.6
==================  ==========================================  ===============================  =====  ======  =====

The routed path of ``u_csr.write_select_irq_enable`` carries six delay cells
(three ``HB4xp67``, one ``HB2xp67``, two ``HB1xp67``) worth 352.3 ps at SS,
or 352.8 ps with the wires into them.
Four were added by the functional hold repair of the clock tree stage on
placement estimates and two by the shift stage's repair. The setup path at
SS, in part:

.. code-block:: text

        1    0.6   26.8   76.3 1740.4 v hold12102/Y (HB4xp67_ASAP7_75t_L)
        2    1.9   33.4   54.0 1794.5 v hold12103/Y (HB2xp67_ASAP7_75t_L)
        1    1.4   21.1   41.2 1835.6 v u_csr._07358_/Y (OR3x1_ASAP7_75t_L)
        1    0.4   23.7   75.6 1911.3 v hold12130/Y (HB4xp67_ASAP7_75t_L)
        4    2.4   36.0   39.8 1951.0 v hold12131/Y (HB1xp67_ASAP7_75t_L)
        2    1.2   77.9   45.2 1996.3 ^ u_csr._07359_/Y (NOR4xp25_ASAP7_75t_L)
        1    0.8   37.7   29.0 2025.3 v u_csr._07360_/Y (NOR4xp25_ASAP7_75t_L)
        1    0.4   23.7   79.7 2105.0 v hold12517/Y (HB4xp67_ASAP7_75t_L)
        1    0.6   13.5   27.4 2132.4 v hold12518/Y (HB1xp67_ASAP7_75t_L)
  ...
                               192.8   slack (MET)

Its worst hold path at FF (from ``s_axi_awaddr[4]``) ends at +67.6 ps, with
the 10 ps of hold uncertainty already taken. About 68 ps of the padding,
counted at FF, is therefore not needed by the routed block's hold check.

The early gate clocks are the gates' own clock pins. At SS the tree reaches
those of the 45 gates between 219.8 and 272.9 ps (mean 243.0 ps), that is
77 to 130 ps before the registers' target of 350 ps, while placement times
them with ideal clocks. The other cause is spread over several register groups:
61 endpoints from ``u_snapshot.slots_used`` to ``u_snapshot.shadow`` (none in
the window), 25 from ``u_issue.step_deq`` to the banks' ``operation``, 22 on
``u_csr.counter`` (all in the window), 15 from ``u_result.lane`` and 9 from
the core reset synchronizer, which has the three largest losses. These paths
carry little hold delay, and the loss again arises at the clock tree stage.
Only one of them (``u_issue.read_select[0]``, launched 21.9 ps after and
captured 33.7 ps before the target) was traced to its clock arrivals.

The delay of the delay cells counts every HB cell on the path, those of design
repair and the port buffers too. Each cause rests on the worst setup path
alone.


8 Open
======

- The own skew target of 78 ps with OCV is missed on both clocks, by 0.7
  and 0.4 ps on the router's extraction and by 0.3 and 1.1 ps on
  OpenROAD's. The limit of 80 ps is met.
- Setup at SS from the flow's report on OpenROAD's extraction (+109.1 ps) and
  from the sign-off (+115.8 ps) differ by 6.7 ps on the same parasitics. The
  cause was not checked.
- The refitted estimates were judged on the block that they were fitted on.
- The release runs with their release bars, the own equivalence proof of the
  routed netlist and the document generators were not run on the rebuild.
