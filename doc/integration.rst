=======================
qot integration notes
=======================

1 Block
=======

``qot`` is a flat ASAP7 block of about 49,000 cells and nine SRAM macros that
tracks per-flow queue occupancy for one 400G egress port. It takes enqueue
events from the buffer manager on its west edge and dequeue events from the
egress scheduler on its east edge. It sends snapshots of its largest occupants
on a 64-bit telemetry stream and raises ``irq`` from its north edge, and it is
configured over AXI4-Lite. Port timing, the register map and the behaviour at
every port are specified in the qot interface specification. These notes cover
what the chip must provide and connect.

2 Clocks
========

The block has one clock pin, ``clk``, and three clocks defined on it. None of
them is asynchronous to another. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 16 28

   * - Clock
     - Defined on
     - Period
     - Insertion
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 1176 ps
     - 350 ps
     - func
   * - ``axi_clk``
     - output pin of the divider's clock gate, edges 1, 2, 5 of ``core_clk``
     - 2352 ps
     - 420 ps
     - func
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     -
     - shift

The chip brings the core clock to the south-west corner of the block from its
spine. The insertion delays count from the ``clk`` pin to the sinks, and the
skew inside the block is at most 80 ps over every sink of a clock. ``axi_clk``
is made inside the block and never leaves it, so the chip provides no second
clock.

3 Register clock phase
======================

The AXI4-Lite master runs on the core clock and uses ``axi_phase`` as its clock
enable. It samples the AXI outputs of the block and changes its own AXI outputs
only at core edges that end a cycle in which ``axi_phase`` is high. Its paths
then have the 1180 ps that the block leaves outside on each side of the
``axi_clk`` period. ``axi_phase`` itself is a core-clock output with a 470 ps
budget.

The phase is fixed by the register reset. ``axi_phase`` can stay low for one
extra core cycle at the start of a register reset, and is otherwise strictly
alternating, so a master that follows it never sees two ``axi_clk`` edges less
than two core cycles apart. The divider has no reset of its own, so
``axi_phase`` is unknown in a four-state simulation until the first register
reset. The divider takes its phase in the first cycle in which the
synchronized register reset is seen asserted, so a gate-level simulation must
hold ``s_axi_aresetn`` high for at least one clock edge before asserting it. A
netlist held in register reset from time zero keeps ``axi_phase`` unknown.

4 Resets
========

``rst_n`` resets the core domain and ``s_axi_aresetn`` the register domain.
Both are asynchronous and active low, and each is synchronized inside the block
by two flops on ``core_clk``. The constraints bound each pin's path to its
synchronizer by a maximum delay of 1176 ps and exclude it from hold checks. The
chip may assert and release either reset at any time, and should hold a reset
low for at least two core cycles so that the synchronizer sees it. The register
reset is stretched inside the block to two ``axi_clk`` edges.

Both resets must be asserted after power-up and after every scan test, because
both leave flops in an unknown state, the ``axi_clk`` divider included. The
configuration registers survive a core reset, so software can write thresholds
while the core is held in reset. A core reset keeps the event ports' ready low
for the reset and 128 cycles of table clearing after it.

5 Event ports and the order checker
===================================

The buffer manager and the scheduler must keep the event-order rule of the qot
interface specification (section 4.2). A packet's dequeue must not be
presented until its enqueue has been accepted, also across a core reset. The
checker ``qot_event_order_check`` (``tb/qot_event_order_check.sv``) asserts the
rule at the ports. Its ports carry the names of the block's event ports, so it
can be bound to every instance, for example in a chip testbench:

.. code-block:: systemverilog

   bind qot qot_event_order_check event_order_check (.*);

The checker keeps every accepted enqueue as {flow, queue, length} until a
dequeue of the same three values is taken. It reports a violation in every
cycle in which a dequeue is presented with no such enqueue accepted in an
earlier cycle. It is never reset, because the packets stay in the buffer across
a core reset of the block. A packet is known to it only by flow, queue and
length, so it cannot tell apart two waiting packets of one flow with equal
lengths.

6 Telemetry and interrupt
=========================

The telemetry receiver takes packets of ``LIST_DEPTH`` + 1 words, a header
with bit 63 set followed by the entry words, with ``tlm_last`` on the last
word. It may hold ``tlm_ready`` low for any time. The block then keeps up to
ten snapshots in its ring and drops later crossings, which it counts in
``SNAPSHOTS_DROPPED``. A core reset can cut a packet, which then ends without
``tlm_last``, and the receiver resynchronizes on the next header. Event traffic
never waits for telemetry.

``irq`` is an active-high level from a core-domain flop. It is the OR of the
enabled ``IRQ_STATUS`` bits and falls one core cycle after software clears
them.

7 Scan
======

Every flop is a scan flop, in 16 chains between ``scan_in[15:0]`` and
``scan_out[15:0]``. In shift mode ``scan_en`` and ``test_mode`` are 1 and
``scan_clk`` runs at 100 MHz on ``clk``. ``test_mode`` opens every clock gate
and bypasses the reset synchronizers, so the reset pins reach the flops
directly. In functional mode both are held at 0.

The RTL has no scan logic and ties ``scan_out`` to 0. The chains are stitched
by location in the layout, so their order and lengths are known only from the
routed netlist. The ASAP7 scan flops
have an inverted output only, so data inverts at every stage of a chain and a
pattern must follow each chain's parity.

8 Pins
======

The pins stand on the edges below. The constraints drive every input through a
``BUFx4_ASAP7_75t_L`` and load every output with 10 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - south, west end
     - M5
     - ``clk``, ``rst_n``
   * - west
     - M4
     - ``enq_*``
   * - east
     - M4
     - ``deq_*``
   * - north
     - M5
     - ``s_axi_*``, ``s_axi_aresetn``, ``axi_phase``, ``tlm_*``, ``irq``
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The die measures about 183.4 by 132.3 um, and the first placed netlist fixes
the final outline.

9 Macros
========

The block holds nine SRAM macros from the ASAP7 kit, listed below. Their
Liberty models are typical only, so their timing and power figures are
estimates. Each macro clock is gated by its access inside the block.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.60
     - counter table, one bank of 128 rows each
   * - ``fakeram_256x64``
     - 1
     - 16.72 x 42.00
     - snapshot ring of ten slots

The simulation models in ``sim/`` are the project's own, with exactly the pins
of the macros' abstracts, because the kit's models have other ports.

10 Power
========

The block's supply pins are its M9 straps, VDD and VSS, running north to south
across the whole block at a pitch of 21.6 um per pair. The chip's grid connects
to them with its own vias. Signals never route above M7.

The block's grid keeps the static drop within 2% of the supply on each rail,
measured from the M9 pins. In the chip the drop of the chip's own grid down to
those pins adds to it, so the chip must share its drop limit between the two
levels and budget its own part separately.

The sign-off power counts 1.5 mW for each table macro and 2 mW for the ring,
plus the internal power of their clock pins, 1.345 pJ for each edge. Ungated,
the clock pins would add 4.6 mW for each table macro and 2.3 mW for the ring.
With the clocks gated by access, the table macros take about 1 mW each under
full traffic. These are estimates from the typical-only models.

11 Hand-off
===========

The hand-off holds the GDS, the LEF abstract, Liberty timing views at the slow
and fast corners, the netlist, the SPEF and the SDC by mode, all built by the
repository's Makefile from the routed block. The SDC defines ``axi_clk`` on the
divider's clock gate inside the block, so a chip-level analysis that reads the
netlist finds it without further constraints.
