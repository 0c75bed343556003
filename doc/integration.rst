=======================
qot integration notes
=======================

1 Block
=======

``qot`` is a flat ASAP7 block with nine SRAM macros that tracks per-flow queue
occupancy for one 400G egress port. It has one clock pin, takes enqueue events
on its west edge and dequeue events on its east edge, and has its AXI4-Lite
register port, telemetry stream and interrupt on its north edge. The behaviour
at every port and the register map are specified in the qot interface
specification. These notes give what the chip needs to place, connect, clock,
reset and supply the block.

Section 14 gives the derivative ``qot32``, with its own outline, pins,
macros, power and drop, and what differs from ``qot`` for the chip.

One layout serves two speed grades, 1,000 MHz and 850 MHz (qot interface
specification, section 14). ``signoff/qot_1000.toml`` signs it off at
1,000 MHz and ``signoff/qot.toml`` at 850 MHz, each with its own functional
constraints, and the hand-off views carry a timing model and constraints for
each grade. The tables of sections 2, 3, 4, 7, 8 and 9 are generated from the
routed block, the functional constraints of the 1,000 MHz grade, its clock
reports and the sign-off run that the power and drop tables name, which was
made on the same layout and constraints.

2 Outline and pins
==================

The outline is a rectangle with its origin at the lower-left corner of the
die. Its size and the placement rows of the core are given below.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Every signal pin is one shape on the die edge. The pins are listed below by
edge, with each bus in one row that gives the range of its bits' positions
along the edge. The position of every bit is in the abstract LEF.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

The south-west corner holds only ``clk`` and ``rst_n``, so that the chip can
bring its clock to the pin without crossing other pins.

3 Port budgets
==============

Every port is timed in the functional mode against the budgets below, which
the functional constraints set. An input delay is the part of the cycle that
the chip uses before the block's capturing edge, and an output delay the part
that the chip needs after the block's launching edge. Both count from the
clock as it arrives at the block's registers on average, not from the ``clk``
pin (section 4.1). The chip's own flops on these paths must therefore be
clocked in step with the block's registers, which see the clock one insertion
delay (section 4.3) after the pin.

.. include:: integration_tables.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

The budgets are the same absolute times at both grades. The reset pins are
asynchronous and are bounded only by a maximum delay to their synchronizers,
one core period of the grade (1000 ps at 1,000 MHz, 1176.5 ps at 850 MHz). ``scan_en`` and ``test_mode`` are held low in the
functional mode, and the chip must hold them low outside scan test. In scan
shift every port has the budget that the qot interface specification gives
in section 2, against ``scan_clk`` on ``clk``.

The AXI ports are timed against ``axi_clk``, which the block makes from
``core_clk`` and which never leaves it. An AXI master on the chip's core clock
uses ``axi_phase`` as its clock enable, as the qot interface specification
describes in section 3.

4 Clocks
========

4.1 Definitions
---------------

The functional constraints of the 1,000 MHz grade define the clocks below;
at 850 MHz ``core_clk`` has a period of 1176.5 ps and ``axi_clk`` of 2353 ps.
None of them is asynchronous to another, and the chip provides only the core
clock, on ``clk``.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The block was closed with the uncertainty and variation below, at the slow and
fast corners with extracted parasitics.

.. include:: integration_tables.rst
   :start-after: .. begin settings
   :end-before: .. end settings

4.2 Clock entry
---------------

The clock enters at the ``clk`` pin on the south edge near the south-west
corner. A trunk of strong buffers carries it from there to the centre of the
register mass, where the tree starts. The trunk of the routed block is listed
below stage by stage, with the routed length of each driven net by layer.

.. include:: integration_tables.rst
   :start-after: .. begin trunk
   :end-before: .. end trunk

4.3 Insertion delay and skew
----------------------------

The insertion delay counts from the ``clk`` pin to the clock pins of the
registers and macros, those behind the register clock gates included. A
gate's own clock pin is not a sink, since each gate is hung early in the tree
by the delay of the gate and of its branch. The arrivals of the routed block with extracted
parasitics are given below for both corners. Skew is the spread of the
arrivals without derates, and skew with OCV is the latest late-derated arrival
less the earliest early-derated one. The target and the verdict apply at the
slow corner only.

.. include:: integration_tables.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

5 Resets
========

The block has one asynchronous, active-low reset pin for each domain. Each pin
passes its own two-flop synchronizer on ``core_clk``, and the block holds a
copy of each synchronized reset for one more cycle. The pins and what the chip
must give them are listed below. The rules are those of the qot interface
specification, section 13, where *E*, *D*, *F*, *R1* and *R2* are defined.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 24 16

   * - Pin
     - Domain
     - Assertion seen inside
     - Release seen inside
     - Minimum low time
   * - ``rst_n``
     - core: tracking state, counters, ``IRQ_STATUS``, telemetry
     - ``core_reset`` asserts at edge *E*, two or three core edges after the
       pin falls
     - ``core_reset`` falls two or three core edges after the pin rises, and
       cycle *D* is the first cycle in which it is low
     - three core edges with ``test_mode`` low
   * - ``s_axi_aresetn``
     - register: AXI slave, ``CTRL``, ``IRQ_ENABLE``, ``THRESHOLD[q]``
     - ``axi_reset_sync`` asserts two or three core edges after the pin
       falls
     - cycle *F* is the first core cycle in which ``axi_reset_sync`` is low
       again
     - two ``axi_clk`` rising edges, and three core edges with ``test_mode``
       low

The table below gives what the block does when each pin is asserted alone and
when both are.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Case
     - At the assertion
     - While asserted
     - At and after the release
   * - ``rst_n`` alone
     - ``enq_ready``, ``deq_ready`` and ``tlm_valid`` fall at *E*. Transfers
       taken from the pin's fall up to *E* leave no trace in the tracking
       state. Telemetry words taken before *E* are valid words, and a packet
       cut at *E* ends without ``tlm_last``.
     - The table, list, totals, counters, ``IRQ_STATUS``, ring and its
       pointers, shadow, time stamp, group buffer, pipeline and refresh
       pointer are cleared. Core registers read 0 and ``irq`` is low from
       the cycle after *E*. ``CTRL``, ``IRQ_ENABLE`` and ``THRESHOLD[q]``
       keep their values and can be written, and the AXI slave works
       throughout.
     - From cycle *D* the block writes every table row to zero, all eight
       banks at once, in 128 cycles with ready low. Operational cycle 0 is
       *D* + 128, and an event presented in it is taken. ``axi_phase`` is low
       in cycle *F* + 1 (*F* = *D*), which can delay one ``axi_clk`` edge by
       one core cycle.
   * - ``s_axi_aresetn`` alone
     - At *R1*, the first ``axi_clk`` edge with ``axi_reset`` asserted,
       ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
       and ``s_axi_rvalid`` fall. A response whose handshake completes at *R1*
       is delivered and one still pending is withdrawn. Every request taken up
       to *R1* is performed.
     - No request is taken and every AXI ready and valid is low. At *R2*
       ``CTRL`` returns to 1, ``IRQ_ENABLE`` to 0 and every ``THRESHOLD[q]``
       to 0xFF_FFFF, overriding a write taken at *R1*, and ``irq`` falls one
       core cycle later. Tracking runs on with the new values.
     - ``axi_phase`` is low in cycle *F* + 1, which can delay one ``axi_clk``
       edge by one core cycle. A two-bit stretch keeps ``axi_reset`` asserted
       over the next two ``axi_clk`` rising edges, in cycles *F* + 3 and
       *F* + 5 when no other release intervenes. The slave is then idle, and a
       request presented in the first ``axi_clk`` cycle after is taken at a
       later edge.
   * - both
     - The pins are independent, and either may be asserted while the other
       is active. Each domain behaves as in its own row.
     - Tracking is held in reset and the configuration registers return to
       their reset values.
     - Each release delays the next ``axi_clk`` edge by at most one core
       cycle, and two releases in successive cycles delay it by two. Two
       ``axi_clk`` edges are never less than two core cycles apart, so a
       master that follows ``axi_phase`` loses no cycle.

At power-up, and after every scan test, both pins must have been asserted and
released before the first event is presented, because tracking reads ``CTRL``
and ``THRESHOLD[q]`` of the register domain. A domain whose pin stays high from
power-up is never reset and its outputs stay unknown. Either release gives the
``axi_clk`` divider its phase. In a four-state simulation with a pin held low
from time zero, ``axi_phase`` is unknown until cycle *F* + 1 of the first
release and the register domain until *F* + 3.

``scan_en`` and ``test_mode`` must be held low in functional use. ``scan_en``
is the test enable of the 259 register clock gates (qot block specification,
section 5.1), so an unknown or floating ``scan_en`` makes every closed gate
unknown and lets its registers load where they must hold. Each gated register
group takes the core reset or ``axi_reset_late`` through its gate's enable, so
after the reset sequences above every gate's enable is known.

6 Event order
=============

The buffer manager and the scheduler must keep the event-order rule of the qot
interface specification, section 4.2. A packet's dequeue must not be presented
on the dequeue port until its enqueue has been accepted on the enqueue port,
also across a core reset, and an enqueue and the dequeue of the same packet in
one cycle break the rule. The block does not detect a broken rule, which
leaves wrong counts in its table and totals.

The checker ``qot_event_order_check`` in ``tb/qot_event_order_check.sv``
asserts the rule at the block's ports in simulation. Its ports carry the names
and widths of the block's ``clk`` and event ports, so one bind statement in the
chip testbench attaches it to every instance of ``qot``:

.. code-block:: systemverilog

   bind qot qot_event_order_check event_order_check (.*);

The checker samples the ports at the falling edge of ``clk``, so a gate-level
chip testbench must have them settled by the middle of the cycle. It keeps
every accepted enqueue as {flow, queue, length} until a dequeue of the same
three values is taken. In every cycle in which a dequeue is presented with no
such enqueue waiting, it prints a line that starts with ``ERROR event order``
and counts one in its variable ``violations``. The assertion's own action
replaces the simulator's error, so the chip testbench must check that
``violations`` is 0 at the end of every test, through the instance path
``<qot instance>.event_order_check.violations``.

The checker is never reset, because the packets stay in the buffer across a
core reset. It knows a packet only by flow, queue and length, so it cannot
tell apart two waiting packets with equal values and checks a necessary
condition of the rule only.

7 Physical integration
======================

7.1 Supply pins
---------------

The block's supply pins are its M9 straps, VDD and VSS, which run north to
south over the whole core. They are listed below. The chip's grid must connect
every strap of both nets with its own vias, because the sign-off computes the
static drop with every strap as an ideal source (section 9).

.. include:: integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

7.2 Layers
----------

The block's own grid, from the cell rails up to the M9 straps, is given below.

.. include:: integration_tables.rst
   :start-after: .. begin grid
   :end-before: .. end grid

Signals route on M2 to M7, and M1 carries only the cells' rails and pin
access. M8 and M9 carry the supply grid alone. The routed signal wire of each
layer is given below.

.. include:: integration_tables.rst
   :start-after: .. begin layers
   :end-before: .. end layers

7.3 Keep-outs
-------------

The abstract LEF obstructs every layer from M1 to M9 over the whole outline,
so the chip routes nothing across the block and reaches it only at its pins.
The keep-outs inside the block are listed below for reference, and the chip
sees none of them.

.. include:: integration_tables.rst
   :start-after: .. begin keepouts
   :end-before: .. end keepouts

8 Power
=======

The sign-off computes the power of the routed block at the typical corner
from the switching activity of one testbench run over its whole length. The
run is ``test=workload``, which drives both event ports with sustained,
uniformly hashed traffic (the qot block specification, section 11.2). The
figures are listed below.

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

The table gives the 1,000 MHz grade. Registers and the clock network draw
6.81 mW of the total at 1,000 MHz and 5.80 mW at 850 MHz, against 14.20 mW
at 850 MHz before the register clock gates (release 1.0); the block draws
32.01 mW in all at 850 MHz (``make power-breakdown GRADE=850``, run
release-2.1). With the clock running and no events or register access, the
block draws 23.69 mW at 1,000 MHz and 20.33 mW at 850 MHz, of which the
cells draw 3.33 and 2.85 mW and the rest is the macros', by the project's
own simulation of the routed netlist (``make idle-power``, run release-2.1).
The power by unit and by the step that added each cell is in
``runs/power/release-2.1``.

The activity comes from a simulation without cell delays, so glitch power is
not included. Each macro counts with the power that the qot block
specification states for it (section 9.4), which the sign-off does not split
into internal, switching and leakage power, and with the internal power of its
clock pins from its typical-only Liberty model. The power figures are
therefore estimates.

9 Static drop
=============

The sign-off computes the static drop of each rail from the power of section
8, with the supplies as ideal sources on the M9 straps. A second run of the
same power and drop checks feeds each net only at every second strap, to show
the margin that remains with half the connections. It is made by
``make ir-sparse``. Both are listed below.

.. include:: integration_tables.rst
   :start-after: .. begin drop
   :end-before: .. end drop

Only the feed at every strap is signed off, so the chip must connect every
strap (section 7.1). The drop of the chip's own grid down to the straps adds to
the block's, so the chip must share the drop limit between the two levels. The
drop rests on the estimated power and is an estimate too.

10 Hand-off
===========

The views of release 2.1 below are built from the routed database by ``make
views`` into ``build/views``. The layout, abstract, netlist, parasitics and
shift constraints serve both grades; the functional constraints and the
timing models come once for each grade. The abstract equals that of release
1.2 in outline and pins (``make lef-compare``, run release-2.1). The macros
have typical-only Liberty models, so every figure that rests on them is an
estimate, in particular the timing of paths through the macros at the slow
and fast corners, their power and the static drop.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - View
     - File
     - Content
   * - Layout
     - ``qot.gds``
     - The routed block merged with the cells' layouts. The kit has no layout
       for the two macro masters, so their cells are empty.
   * - Abstract
     - ``qot.lef``
     - Outline, pins and the obstruction of every occupied layer (section
       7.3).
   * - Timing models
     - ``qot_1000_slow.lib``, ``qot_1000_typical.lib``,
       ``qot_1000_fast.lib``, and ``qot_850_*.lib`` alike
     - One Liberty model for each grade and corner, each written in a
       session of its own from the grade's functional constraints without
       their driving cell. ``scan_en`` and ``test_mode`` have no arcs,
       because the functional mode holds them. No arc depends on the period,
       so the two grades' models differ only in their names.
   * - Netlist
     - ``qot.v``
     - The routed netlist without the cells that have no signal pins (fill,
       decap and tap cells).
   * - Parasitics
     - ``qot_slow.spef``, ``qot_typical.spef``, ``qot_fast.spef``
     - One SPEF for each corner, from the extraction that the sign-off
       times with (OpenROAD's, with the cut resistances of the technology
       set-up). The kit's extraction rules hold one model, so the three carry
       the same values.
   * - Constraints
     - ``qot_func_1000.sdc``, ``qot_func_850.sdc``, ``qot_shift.sdc``
     - The functional constraints of each grade and the scan shift
       constraints, written flat for the routed netlist. ``axi_clk`` is
       defined on the divider's clock gate inside the block, so a chip
       analysis that reads the netlist finds it.

The delivered netlist, parasitics and constraints of each grade, timed in
OpenSTA one mode and corner in a session each, give the sign-off's worst
setup and hold slack of every mode and corner within the check's 2 ps at
both grades (run release-2.1, ``make views-sta-1000`` and ``make
views-sta-850``), but for hold in shift mode. There ``scan_en`` holds every
register gate's test enable at 1, OpenSTA passes no rising edge through a
gate so held, and the registers behind the register gates go untimed, so
OpenSTA reads shift hold up to 18.5 ps better than the sign-off (5.1 ps on
release 2.0). The chip should use the sign-off's shift hold of +8.2 ps at
FF, which times those registers.

The timing models are written from the functional constraints without their
driving cell, so each arc starts from an ideal edge at the pin. Their hold
figures apply with the chip's own driver at each input. The signed-off hold
slack assumes every input driven by a ``BUFx4_ASAP7_75t_L`` with 10 fF on the
port, as the specification's port budgets give. A chip that drives an input
with a sharper edge than that buffer's at FF must time hold at that input
with its own driver.

11 Spare cells
==============

Spare cells for later metal-only changes stand in 49 groups of ten on a grid
over the core, clear of the macros, their halos and the clock entry corner:
two ``NAND2xp5``, two ``NOR2xp67``, ``INVx2``, ``BUFx2``, ``AOI22xp5``,
``OAI22xp5``, ``AO22x1`` (the kit has no two-input multiplexer) and one
``SDFHx1`` scan flop, all LVT. The groups that lie over the register
clock's sinks (14 in release 2.1, 16 in 2.0) hold a second ``SDFHx1`` on
``axi_clk``, so a later change in
the register domain needs no clock pin moved and no clock net rerouted. Every
input is tied low through the group's own tie cells, every output is open,
and the spare flops join no scan chain. The cells are named
``spare_NN_KIND_I`` (the register clock's flops ``spare_NN_sdfh_axi_10``)
and are kept through repair and fill. ``make spares-check`` counts and
locates them on the routed block and traces each spare flop's clock; their
locations in run release-2.1 are listed below.

.. include:: spares.rst

12 Release 2.0
==============

Release 2.0 is a new layout of the block with the function of release 1.2,
``ID`` reading 0x514F_5402, in the outline of 1.2 with every signal pin on
the layer, track and place of 1.2. The chip places it where 1.2 stood, and
its supply connection to the M9 straps and its keep-outs are as before. Every
layer inside the block changed.

``signoff/qot_1000.toml`` signs the block off at 1,000 MHz and
``signoff/qot.toml`` at 850 MHz. The changes for the chip are listed below.

* Timing views: one Liberty model for each grade and corner,
  ``qot_1000_*.lib`` and ``qot_850_*.lib``, and functional constraints for
  each grade, ``qot_func_1000.sdc`` and ``qot_func_850.sdc``, in place of
  1.2's ``qot_*.lib`` and ``qot_func.sdc``. A chip analysis takes the files
  of the grade that it closes. The port budgets are the same absolute times
  as in 1.2; the reset pins' bound is one core period of the grade.
* Timing: worst setup slack at SS +115.8 ps at 1,000 MHz and +240.1 ps at
  850 MHz, hold at FF +8.8 ps, by the sign-off (1.2: +127.5 and +8.3 ps at
  850 MHz). Clock insertion 351.6 ps on ``core_clk`` and 417.9 ps on
  ``axi_clk`` at SS (1.2: 350.2 and 420.4 ps), skew with OCV 78.7 and
  78.4 ps (1.2: 77.6 and 74.2 ps).
* Power (estimates, typical corner, ``runs/power/release-2.0``): 38.65 mW on
  the workload at 1,000 MHz and 33.05 mW at 850 MHz (1.2: 32.84 mW); idle
  23.99 mW at 1,000 MHz and 20.58 mW at 850 MHz (1.2: 20.41 mW). Static
  drop 0.48% at 1,000 MHz and 0.41% at 850 MHz fed over every M9 strap.
  The supply budget of the chip must take the 1,000 MHz figures for the
  faster bin.
* Spare cells: 506 in 49 groups, all unused and tied, with 16 spare flops
  on ``axi_clk`` beside the 49 on ``clk`` (section 11). 1.2 had 453 left
  after its ECO, with spare flops on ``clk`` only. A later ECO must take its
  spares from the list of this release (``doc/spares.rst``).
* Scan chains: 16 chains of 549 to 550 flops, none inverting, as built by
  the flow; 1.2's chains 1, 2 and 6 had one more flop each from its ECO and
  inverted from scan input to scan output. The chip's scan patterns must be
  generated again from this netlist.
* Function and ``ID``: unchanged from 1.2, with ``ID`` reading 0x514F_5402,
  ``IRQ_STATUS.SATURATED`` and ``IRQ_ENABLE[2]``; the testbench of 1.2
  passes on it unchanged.
* Outline, pins, supply pins, keep-outs: unchanged. The abstract is the
  same file as 1.2's, with the same sha256, since its obstructions cover
  whole occupied layers (``make lef-compare``, run release-2.0).
* Netlist, parasitics and GDS: new, since every layer inside the block
  changed.

13 Release 2.1
==============

Release 2.1 is a new layout of the block with the function, ``ID``
(0x514F_5402), outline, pins, clocks and port budgets of release 2.0. The
chip places it where 2.0 stood, with the same supply connection and
keep-outs, and the abstract is the same file (``make lef-compare``, run
release-2.1). The cells inside were placed, clocked and sized again for
power: the register gates of the core clock drive their flops through leaf
buffers that the flow builds, and slack beyond the tree's margin went to
smaller cells. The changes for the chip are listed below.

* Timing views: new models and constraints of both grades, with the same
  file names as 2.0. Worst setup slack at SS +86.7 ps at 1,000 MHz and
  +151.7 ps at 850 MHz, hold at FF +8.2 ps, by the sign-off (2.0:
  +115.8, +240.1 and +8.8 ps). Clock insertion 349.5 and 426.6 ps at SS,
  skew with OCV 73.2 and 75.5 ps (2.0 on the same extraction: 352.1 and
  418.6 ps, 78.3 and 79.1 ps).
* Power (estimates, typical corner, ``runs/power/release-2.1``): 37.43 mW
  on the workload at 1,000 MHz and 32.01 mW at 850 MHz (2.0: 38.65 and
  33.05 mW); idle 23.69 and 20.33 mW (2.0: 23.99 and 20.58 mW).
  Static drop 0.50% and 0.43% fed over every M9 strap.
* Spare cells: 504 in 49 groups, 63 of them flops, 14 on ``axi_clk`` (2.0:
  506 and 65). A later ECO takes its spares from ``doc/spares.rst`` of this
  release.
* Scan chains: 16 chains of 548 to 551 flops, none inverting (2.0: 549 to
  550). The chip's scan patterns must be generated again from this
  netlist.
* Netlist, parasitics and GDS: new, since every layer inside the block
  changed.

14 qot32
========

14.1 Block
----------

``qot32`` is the derivative of ``qot`` whose list holds the 32 largest
occupants, for ports whose telemetry asks for them. Its function, ports,
port budgets, clocks, modes, resets, table, hash, issue schedule and
throughput are those of ``qot``, and sections 3 to 6 of these notes hold for
it unchanged; its own behaviour is section 15 of the qot interface
specification. Since release 3.1 one database serves both speed grades, as
for ``qot``: ``signoff/qot32_1000.toml`` signs it off at 1,000 MHz, with
``core_clk`` at 1000 ps and ``axi_clk`` at 2000 ps, and
``signoff/qot32.toml`` at 850 MHz, with 1176.5 and 2353 ps. Release 3.0
signed it off at 850 MHz alone (section 15 gives what changed). Release 3.1
delivers it beside ``qot`` of release 2.1, which is unchanged. The tables of
this section are generated from ``qot32``'s routed block, its functional
constraints of the 1,000 MHz grade, its clock reports and its sign-off run
at that grade (``make BLOCK=qot32 integration-doc``, into
``doc/integration_tables_qot32.rst``).

The two blocks are built from one set of RTL units and differ in their top
module and ring wrapper. Both ring wrappers are modules named
``qot_ring_ram``, so a chip that simulates or synthesizes both blocks must
compile each block's RTL in a library of its own, or use the delivered
netlists. The top parameters other than ``LIST_DEPTH`` fix each block's
ring row width and ``ID`` and must not be overridden.

14.2 What differs from qot
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``qot`` (release 2.1)
     - ``qot32`` (release 3.1)
   * - ``LIST_DEPTH``
     - 24
     - 32
   * - ``ID``, ``PARAMS``
     - 0x514F_5402, 0x0008_0A18
     - 0x5133_3201, 0x0008_0A20
   * - Telemetry packet
     - 25 words, ``tlm_last`` on the 25th
     - 33 words, ``tlm_last`` on the 33rd; header *n* up to 32 in bits
       53:48
   * - Shadow busy after list cycle *t*; earliest next crossing taken
     - *t* + 1 to *t* + 25; *t* + 26
     - *t* + 1 to *t* + 17; *t* + 18
   * - Ring macro
     - ``fakeram_256x64``, 256 rows of one word
     - ``fakeram_256x128``, 256 rows of two words, 16.72 x 84.00 um
   * - Die
     - 162.000 x 118.800 um
     - 176.256 x 125.280 um
   * - Grades
     - 1,000 and 850 MHz
     - 1,000 and 850 MHz
   * - Power for the drop, ring macro
     - 2 mW at 850 MHz
     - 4 mW at 850 MHz, 4.706 mW at 1,000 MHz
   * - Hand-off file names
     - ``qot.*``, ``qot_1000_*.lib``, ``qot_850_*.lib``,
       ``qot_func_1000.sdc``, ``qot_func_850.sdc``
     - ``qot32.*``, ``qot32_1000_*.lib``, ``qot32_850_*.lib``,
       ``qot32_func_1000.sdc``, ``qot32_func_850.sdc``

The telemetry handshake is that of ``qot`` for each word. The ring is read
a row of two words at a time, and the odd word waits in a row buffer, so
``tlm_valid`` stays high and ``tlm_data`` and ``tlm_last`` stay stable under
back-pressure on either word of a row. A core reset between the two words
of a row cuts the packet as in ``qot``: it ends without ``tlm_last``. A chip
that parses packets must take the word count from the header's *n* and
``tlm_last``, never from a fixed 25.

14.3 Outline and pins
---------------------

The outline is a rectangle with its origin at the lower-left corner of the
die. The pins keep ``qot``'s edges (enqueue west, dequeue east, AXI,
telemetry, interrupt and ``axi_phase`` north, test ports south, ``clk`` and
``rst_n`` at the south-west corner) on a pin table of the block's own, so
their positions differ from ``qot``'s. The position of every bit is in the
abstract LEF, ``qot32.lef``.

.. include:: integration_tables_qot32.rst
   :start-after: .. begin outline
   :end-before: .. end outline

.. include:: integration_tables_qot32.rst
   :start-after: .. begin pins
   :end-before: .. end pins

14.4 Clocks
-----------

The port budgets are those of ``qot`` (section 3), the same absolute times
at both grades. The clocks of the 1,000 MHz grade and the settings that the
block was closed with are below, followed by the clock trunk and the
insertion delay of the routed block.

.. include:: integration_tables_qot32.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_tables_qot32.rst
   :start-after: .. begin settings
   :end-before: .. end settings

.. include:: integration_tables_qot32.rst
   :start-after: .. begin trunk
   :end-before: .. end trunk

.. include:: integration_tables_qot32.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

14.5 Physical integration
-------------------------

The supply pins are the block's M9 straps, which the chip's grid must
connect every one of, as for ``qot``. The grid, the layers and the
keep-outs are listed below. The ring macro stands upright at the east edge,
flush with the east and north core edges, with its pins facing west to the
logic; the table macros stand in facing pairs at the north and south edges
west of it. The abstract obstructs every layer over the whole outline.

.. include:: integration_tables_qot32.rst
   :start-after: .. begin supply
   :end-before: .. end supply

.. include:: integration_tables_qot32.rst
   :start-after: .. begin grid
   :end-before: .. end grid

.. include:: integration_tables_qot32.rst
   :start-after: .. begin layers
   :end-before: .. end layers

.. include:: integration_tables_qot32.rst
   :start-after: .. begin keepouts
   :end-before: .. end keepouts

14.6 Power and drop
-------------------

The power comes from the sign-off's run of ``qot32``'s own bench at
``test=workload`` at the typical corner, with 1.5 mW for each table macro
and 4.0 mW for the ring as the macros' fixed power, and is an estimate for
the reasons of section 8. With the clock running and no events or register
access, the block draws 22.51 mW, of which the cells draw 3.03 mW (``make
BLOCK=qot32 idle-power``, run release-3.0). The drop is computed as for
``qot`` (section 9).

.. include:: integration_tables_qot32.rst
   :start-after: .. begin power
   :end-before: .. end power

.. include:: integration_tables_qot32.rst
   :start-after: .. begin drop
   :end-before: .. end drop

14.7 Hand-off and spares
------------------------

The views are those of section 10 for the one grade: ``qot32.gds``,
``qot32.lef``, ``qot32_850_slow.lib``, ``qot32_850_typical.lib``,
``qot32_850_fast.lib``, ``qot32.v``, ``qot32_slow.spef``,
``qot32_typical.spef``, ``qot32_fast.spef``, ``qot32_func_850.sdc`` and
``qot32_shift.sdc`` (``make BLOCK=qot32 views``). Timed alone in OpenSTA,
the delivered netlist, parasitics and constraints give the sign-off's
worst slacks within 2 ps but for hold in shift, which OpenSTA reads up to
13.4 ps better for the reason of section 10 (``make BLOCK=qot32
views-sta-850``, run release-3.0); the chip should use the sign-off's shift
hold of +6.0 ps at FF. The scan chains are 16 of 618 to 619 flops, none
inverting, and the block has 582 spare cells, 69 of them flops, 57 on
``clk`` and 12 on ``axi_clk``, in groups as in section 11. ``make
BLOCK=qot32 spares-check`` counts and locates them on the routed block;
their locations in run release-3.0 are listed below.

.. include:: spares_qot32.rst

15 Release 3.1
==============

Release 3.1 is a new layout of ``qot32`` at 1,000 MHz with the function,
``ID`` (0x5133_3201), outline, pins and abstract of release 3.0, whose LEF it
equals in outline and pins (``make BLOCK=qot32 lef-compare``, run
release-3.1). The chip places it where 3.0 stood, with the same supply
connection and keep-outs. The changes for the chip are listed below.

* Timing views: models and constraints of both grades,
  ``qot32_1000_*.lib`` with ``qot32_func_1000.sdc`` and ``qot32_850_*.lib``
  with ``qot32_func_850.sdc``, in place of 3.0's 850 MHz set. The port
  budgets are the same absolute times at both grades. Worst setup slack at
  SS +56.8 ps at 1,000 MHz and +186.0 ps at 850 MHz, hold at FF +7.9 ps
  (3.0: +86.1 and +6.0 ps at 850 MHz). Insertion 350.3 and 427.6 ps, skew
  with OCV 74.3 and 75.2 ps.
* Power (estimates, typical corner, ``runs/power/release-3.1-qot32``):
  41.05 mW on the workload at 1,000 MHz and 35.09 mW at 850 MHz (3.0:
  34.79 mW); idle 26.42 and 22.65 mW (3.0: 22.51 mW). Static drop 0.60%
  at 1,000 MHz with 1.765 mW a table macro and 4.706 mW for the ring. The
  chip's supply budget must take the 1,000 MHz figures for the faster bin.
* Spare cells: 582, 69 of them flops, 57 on ``clk`` and 12 on ``axi_clk``,
  at new places (``doc/spares_qot32.rst``).
* Scan chains: 16 of 618 to 619 flops, none inverting, on a new netlist;
  the scan patterns must be generated again.
* Netlist, parasitics and GDS: new, since every layer inside the block
  changed.

