==========================
qot block specification
==========================

1 Design
========

The queue-occupancy tracker ``qot`` watches the enqueue and dequeue events of one
400G egress port and reports which flows fill a queue when it runs deep. It
keeps a byte count for each flow that it holds in a table of 1,024 entries, a
sorted list of the largest occupants, and a total for each of 32 queues. When
an enqueue takes a queue's total across its threshold, the list is copied with
a time stamp into a ring of ten snapshots, which drains on a 64-bit telemetry
stream. Registers sit behind AXI4-Lite at half the core clock.

The block is one flat level on ASAP7 with about 46,000 cells at synthesis and
nine SRAM macros. It closes at 1,000 MHz and at 850 MHz, the two speed grades
of one database (section 14), at SS, 0.63 V, 100 C with OCV, and for hold at
FF as well. What is seen at the ports and registers is specified in the
qot interface specification, and this document gives the architecture,
floorplan, clocking and budgets behind it.

The data flow runs as follows. Each event port registers its event and hashes
the 37-bit key {queue, flow} to a 10-bit table index. The events accepted in
one cycle form a group, which the issue unit steers through a crossbar to the
eight banks of the table. Each bank reads its entry, adds or subtracts, and
writes back, forwarding the new word to the next operation on the same row.
The per-queue totals are updated at issue. The banks' results return through a
second crossbar on two lanes to the list, which takes both results in one
update. A crossing copies the list into a shadow register, which writes it to
the ring one word a cycle, and the ring is read out on the telemetry port.

2 Units
=======

Each unit is one module in its own file. The units are listed below with the
cell count estimated for ``LIST_DEPTH`` 24 before synthesis and the count of
the first synthesis at that depth (run synth-1), both before scan insertion and
repair.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 18

   * - Unit
     - Function
     - Estimate
     - synth-1
   * - ``qot_ingress`` (two)
     - port register, hash of the key to the table index
     - 1,000
     - 246 (123 each)
   * - ``qot_issue``
     - group buffer, split and merge flags, refresh pointer, crossbar to the
       eight banks, table clearing after reset
     - 2,500
     - 1,584
   * - ``qot_bank`` (eight)
     - read, add or subtract, saturation, write back and forwarding around a
       ``qot_table_ram`` wrapper of ``fakeregfile_128x64``
     - 8,000
     - 9,591 (1,180 to 1,221 each)
   * - ``qot_result``
     - crossbar from eight banks to two result lanes
     - 1,500
     - 944
   * - ``qot_topk``
     - sorted list of ``LIST_DEPTH`` entries, two results per update
     - 16,000
     - 13,483
   * - ``qot_qstats``
     - per-queue totals, crossing detection, per-queue collision counters
     - 7,000
     - 7,757
   * - ``qot_snapshot``
     - shadow, ring writer and reader, telemetry output, around a
       ``qot_ring_ram`` wrapper of ``fakeram_256x64``
     - 4,000
     - 5,230
   * - ``qot_csr``
     - AXI4-Lite slave on ``axi_clk``, configuration registers, counters,
       interrupt
     - 5,000
     - 5,995
   * - ``qot_clkrst``
     - two ``qot_reset_sync``, the ``axi_clk`` divider with its
       ``qot_clock_gate``, the time stamp
     - 300
     - 205
   * - ``qot``
     - logic of the top level, outside the units
     -
     - 738

The first synthesis gives 45,773 cells, of which 8,782 are registers and
5,119 (11.2%) are SLVT cells. Its netlist takes 8,551 um2, which is 5,662 um2
of standard cells and 2,889 um2 for the nine macros at their Liberty area. The
macros' abstracts measure 2,949 um2, which is the figure that the floorplan
uses.

3 Pipeline
==========

The pipeline is listed below by cycle, numbered as in the qot interface
specification (section 3). A group is accepted in cycle *a* and issues its
step in cycle *s*, where *s* = *a* + 3 unless an earlier group holds the issue
stage.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Cycle
     - Unit
     - Work
   * - *a*
     - ports
     - enqueue and dequeue accepted, forming one group
   * - *a* + 1
     - ``qot_ingress``
     - port register holds the event; hash computed
   * - *a* + 2
     - ``qot_issue``
     - group register or group buffer (bypassed when empty); same-bank and
       same-entry flags
   * - *s* >= *a* + 3
     - ``qot_issue``
     - bank request registers and the step register hold the step; the macro
       read address is launched and read at the end of the cycle
   * - *s* + 1
     - ``qot_bank``
     - macro read data, forwarding, ownership compare, add or subtract,
       saturation
   * - *s* + 1
     - ``qot_qstats``
     - totals updated at the end of cycle *s*; crossing flag registered
   * - *s* + 2
     - ``qot_bank``
     - new word register, written to the macro at the end of the cycle
   * - *s* + 3
     - ``qot_result``
     - lane registers
   * - *s* + 4
     - ``qot_topk``
     - the list holds the step's update
   * - *s* + 5
     - ``qot_snapshot``
     - the shadow holds the list of cycle *s* + 4 when the step's crossing was
       taken

An accepted event reaches the list seven cycles after acceptance without
contention, against the eight that the statement of work allows.

Two loops must close in one cycle. In ``qot_bank`` the new word of one
operation is forwarded to the next operation on the same row, and every
operation whose write has not reached the macro before its read is covered,
because a read and a write of one row at the same edge are never relied on.
In ``qot_topk`` both results are compared with every entry, so each entry sees
two 32-bit magnitude compares of {count, index}, two 10-bit index matches and
the two-way insert.

The only stall is the split of a group whose events fall in one bank at
different rows. The group buffer absorbs it behind the registered ready, which
depends on the buffer's free space alone.

4 Table, list and snapshot rules
================================

The rules are defined in the qot interface specification, sections 5 to 10,
and the reference model in ``model/qot_model.py`` executes them. Their
architectural consequences are summarized here.

The events of a group are applied in a fixed order, so the table, the list and
every snapshot follow from the port handshakes alone. The enqueue comes first
within a group, a same-entry pair merges into one bank operation, and a
same-bank pair is split into two steps. The list is updated once per step, not
once per event, because a split and an unsplit group must give a defined list
each. A testbench knows each group's banks from the hash, so it can follow
the steps. A refresh pointer sweeps the table in the dequeue lane of every step
that leaves it free, so an entry pushed out of the list returns once its turn
comes, even when its flow has no events.

A list entry in the ring holds {flow, queue, count} in 59 bits, without the
index, which follows from the hash. The header has bit 63 set and entry words
have it clear, so a receiver finds the next header after a packet cut by a core
reset.

5 Clocks and resets
===================

The clocks are listed below. None of them is asynchronous to another.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 1176.5 ps (850 MHz) or 1000 ps (1,000 MHz)
     - func
   * - ``axi_clk``
     - generated on the output of the divider's clock gate, edges 1, 2, 5 of
       ``core_clk``
     - 2353 ps (425 MHz) or 2000 ps (500 MHz)
     - func
   * - ``scan_clk``
     - port ``clk``
     - 10 ns (100 MHz)
     - shift

``axi_clk`` is ``core_clk`` through a ``qot_clock_gate`` enabled by the toggle
flop ``axi_toggle``, so it has one high phase of ``core_clk`` in every two
cycles. ``axi_phase`` is driven by the toggle and is high in the cycle before
an ``axi_clk`` edge. The toggle has no reset and runs through both resets.
Each synchronized reset is also held for one more cycle, and in the first
cycle in which either synchronized reset is low while its held copy is high,
the toggle loads 0. That
can delay one ``axi_clk`` edge, never advance one, so no ``axi_clk`` period is
shorter than two core periods and a master that uses ``axi_phase`` as its clock enable
is never clocked faster than its paths allow. The load gives the toggle a
known phase at the end of either reset, including a reset held from power-up
and one after a scan test.

``rst_n`` and ``s_axi_aresetn`` each pass a two-flop ``qot_reset_sync`` on
``core_clk`` and become the active-high synchronous resets ``core_reset`` and
``axi_reset``. No ASAP7 scan flop has an asynchronous reset, so every other
flop resets synchronously. In ``test_mode`` the synchronizers are bypassed.
``axi_reset`` is stretched in the core domain by a two-bit shift register,
loaded while the synchronized register reset or its held copy is high and
shifted at each ``axi_clk`` edge, so that it spans at least two ``axi_clk``
edges after the toggle's load. Any start state of the shift register empties
in two ``axi_clk`` edges. The AXI handshake output flops clear at the first
``axi_clk`` edge of the reset and the rest of the register domain at the
second, because an AXI ready output
driven by an ``axi_clk`` flop cannot take a core-clock reset late in its cycle.
``enq_ready``, ``deq_ready`` and ``tlm_valid`` are gated by ``core_reset`` after
their flops, so they fall at the assertion edge.

At power-up both resets must have been asserted and released before the first
event, since tracking reads the configuration registers. A domain whose pin
stays high from power-up is never reset, so its flops and outputs hold
unknown values, in silicon as in a four-state simulation, until its own reset
comes. The divider does not depend on either domain, since either reset gives
it its phase.

A core reset clears all tracking state, then writes every table row to zero
in 128 cycles, all banks at once. A register reset returns the AXI slave and
the configuration registers to their defaults while tracking runs on. The
behaviour of each reset at the ports is specified in the qot interface
specification, section 13.

All status, counter and sticky bits live in the core domain, and a register
write reaches it as a pulse of one core cycle. Paths between the core and
register domains are timed as synchronous, one core cycle in either direction.

5.1 Register clock gates
------------------------

Most registers of the block keep their value in most cycles. Each group of
eight bits or more that does not load in every cycle is clocked through its
own ``qot_clock_gate``, a wrapper of the kit's ``ICGx1_ASAP7_75t_L``, whose
enable is latched while the clock is low. The gate's enable is the load
condition that the RTL gives the group in the cycle of the load, its
synchronous reset included, so the group still takes its reset value in the
first cycle of a reset. Behind the gate the group loads at every gated edge,
and its hold multiplexer is removed. The gates of the register unit's
address, data and threshold registers sit on ``axi_clk``, all others on
``core_clk``.

The gated groups are listed below by unit, with the enable of each gate and
the cycles in which a group loads, derived from the RTL for the workload (1.78
updates a cycle) and for an idle block (clock running, refresh on, no events
and no register access). One gate serves one list position, queue, bank,
entry or word, so no gate drives more than 125 registers. Where several gates
share an enable, they are clones placed near their own registers.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 32 18

   * - Unit
     - Group
     - Gates
     - Enable
     - Loads (workload; idle)
   * - ``qot_topk``
     - list position, 70 bits
     - ``LIST_DEPTH``
     - core reset, a select other than the position's own entry, or a valid
       entry that nothing selects
     - positions that an update moves or rewrites; never
   * - ``qot_snapshot``
     - shadow position 0 to ``LIST_DEPTH`` - 1, 60 bits
     - ``LIST_DEPTH``
     - ``take`` or ``shadow_busy``
     - 26 cycles a snapshot; never
   * - ``qot_snapshot``
     - last shadow position, 60 bits
     - 1
     - ``take``
     - once a snapshot; never
   * - ``qot_snapshot``
     - crossing queue pipeline, 15 bits
     - 1
     - ``crossing_valid``, or a crossing in the first two stages
     - crossings; never
   * - ``qot_snapshot``
     - ring write pointer, 9 bits
     - 1
     - core reset or ``shadow_busy``
     - 25 cycles a snapshot; never
   * - ``qot_snapshot``
     - ring read pointer and word, 14 bits
     - 1
     - core reset or ``read_issue``
     - 25 cycles a snapshot; never
   * - ``qot_snapshot``
     - output buffer place, 65 bits
     - 3
     - a pop, or the place at or above ``buffer_count``
     - most cycles; every cycle
   * - ``qot_qstats``
     - queue total, 24 bits
     - 32
     - core reset, or the step's enqueue or dequeue on the queue
     - about 2 steps in 32; never
   * - ``qot_qstats``
     - queue collision counter, 16 bits
     - 32
     - core reset, counter clear, or a collision on the queue
     - collisions and counter clears; never
   * - ``qot_csr``
     - threshold byte, 8 bits (``axi_clk``)
     - 96
     - ``axi_reset_late``, or a write of the queue's threshold with the
       byte's strobe
     - writes; never
   * - ``qot_csr``
     - write address, data and strobes, 37 bits (``axi_clk``)
     - 1
     - ``write_ready``
     - writes; never
   * - ``qot_csr``
     - read address, 10 bits (``axi_clk``)
     - 1
     - ``read_ready``
     - reads; never
   * - ``qot_csr``
     - read data, 32 bits (``axi_clk``)
     - 1
     - ``axi_reset_late`` or ``read_pending``
     - reads; never
   * - ``qot_csr``
     - event counter, 32 bits
     - 7
     - core reset, counter clear, or an increment of the counter
     - events of its kind; never
   * - ``qot_ingress``
     - event register, 51 bits
     - 1 each
     - ``accept``
     - accepted events; never
   * - ``qot_issue``
     - group buffer entry, 125 bits
     - 3
     - ``incoming_valid`` and the entry's write select
     - groups that wait; never
   * - ``qot_issue``
     - step enqueue, step dequeue, 51 bits each
     - 2
     - ``issue_enq``; ``issue_deq``
     - issued steps; never
   * - ``qot_issue``
     - refresh pointer, 10 bits
     - 1
     - core reset or ``refresh_issued``
     - about one cycle in ten; every cycle
   * - ``qot_result``
     - lane word, 75 bits
     - 2
     - core reset, or the event or list valid that the lane takes
     - lane 0 at each enqueue, lane 1 in most cycles; lane 1 every cycle
   * - ``qot_bank``
     - operation word, 109 bits
     - 1 each
     - core reset, or a request to the bank
     - about one step in four; one cycle in eight
   * - ``qot_bank``
     - new word and its event flags, 81 bits
     - 1 each
     - core reset, table clearing, or an operation in the bank
     - about one step in four; one cycle in eight
   * - ``qot_bank``
     - written word, 60 bits
     - 1 each
     - ``result_forward``
     - about one step in four; one cycle in eight

The block has 259 register gates, 160 on ``core_clk`` and 99 on ``axi_clk``,
and 8,503 registers behind them. The output buffer places and lane 1 load in
most cycles, and they keep their gates because a gate costs less than the 65
or 75 hold multiplexers that it replaces.

A data field is gated by its valid only where every reader of the field
qualifies it by that valid, so the ports see the same values in every cycle
as without the gates. The valid, collision and saturation flags, the macro
write enable ``result_write`` and ``result_forward`` stay free. The shadow no
longer shifts outside a snapshot, which changes only the ring's write data
while the ring is not written. A gate that opens more often than its group
changes (the list position rewritten in place, for example) costs power only.

These groups stay on the free clock:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Reason
   * - time stamp, 40 bits
     - advances in every cycle once the block is operational
   * - valid, ready and pending flags, group pointers and counts, bank request
       rows (7 bits), crossing queue (5 bits), write word (5 bits)
     - below eight bits
   * - reset synchronizers, held resets, divider and reset stretch
     - keep their structure (section 5)
   * - table and ring macro gates, ``axi_clk`` gate
     - keep their structure

Each register gate's test enable is ``scan_en``. In shift mode every gate is
open and each gated register shifts on ``scan_clk``. In capture
(``scan_en`` = 0, ``test_mode`` = 1) the functional enables act, so the
enable logic is tested like any other logic. The macro gates and the
``axi_clk`` gate keep ``test_mode`` as their test enable. ``scan_en`` must be
held low in functional use: an unknown ``scan_en`` makes every closed gate
unknown.

Every gate is a sink of its clock's tree, and its registers are reached
through a branch of their own, which the tree stage builds first. The tree
builder then balances each gate as a sink with the delay of the gate and of
its branch, so that the gate's clock pin arrives that much earlier and its
registers arrive with the free ones at the insertion delay of section 9.3. A
gate whose registers are still expected more than 15 ps from the free ones is
hung again on a tree buffer near it (4 or 5 of 160 gates in each of four
passes in run release-1.1, the same few moving back and forth). The enable
paths end at the gates' ``ENA`` pins and are timed against the gate's clock
pin, which arrives that much earlier than the registers. They are reported as
the path groups ``gate_enable`` and ``axi_gate_enable``, and section 9.1 gives
their budget. A gate latches its enable while the clock is low, so an enable
that settles within the cycle gives no glitch on the gated clock.

6 Scan
======

Every flop is a scan flop, stitched into 16 chains of about 550 flops each.
In shift mode (``scan_en`` = 1, ``test_mode`` = 1) ``test_mode`` opens the
two macro wrappers' gates and the ``axi_clk`` gate, ``scan_en`` opens every
register gate (section 5.1), and ``test_mode`` bypasses both reset
synchronizers, so every flop shifts on ``scan_clk``. The RTL ties
``scan_out`` to 0, leaves ``scan_in`` unused and uses ``scan_en`` only at the
register gates.
Scan flops are swapped in after the floorplan, and the chains are stitched by
location after a first global placement. Within a chain the flops of one
register gate follow each other, so that a shift path crosses between two
gated branches only once per gate and the hold repair on scan inputs stays
small. The spare flops join no chain in release 1.1. From release 1.2 three
of them are registers and have joined chains 1, 2 and 6 (section 13.3).

The ASAP7 scan flops have an inverted output only, so data inverts at every
stage of a chain. The scan shift simulation and any pattern set account for
the parity of each chain's length. A load of 550 flops at 100 MHz takes 5.5 us.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a landscape rectangle of about 1.4 to 1, sized for 53%
utilization of cells and macros over the core. The areas are derived below
from the standard cells of the first synthesis (run synth-1) and the macros'
abstracts. Scan flops are 0.073 um2 larger than the flops that they replace.
Placement adds buffers, tie cells and the scan-enable tree, for which 7% of the
scan netlist's area is allowed. The taps and end caps are estimated from the
rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells of the first synthesis
     - 5,662
   * - scan flops in place of plain flops
     - 640
   * - buffers, tie cells and scan-enable tree, 7% of the two above
     - 441
   * - taps and end caps
     - 110
   * - eight ``fakeregfile_128x64``, 8.36 x 33.60 um
     - 2,247
   * - one ``fakeram_256x64``, 16.72 x 42.00 um
     - 702
   * - total
     - 9,802
   * - core at 53%
     - 18,494

A core of that area at 1.4 to 1 measures 160.9 by 114.9 um. Its height is
rounded to a multiple of 2.16 um (eight rows), so that the pins of the macros
on the north edge stay on M4 tracks, and its width to a multiple of 0.432 um
(whole sites and M5 tracks) at the same area. That gives 2,992 placement sites
of 0.054 um by 424 rows of 0.27 um, a core of 161.568 by 114.480 um
(18,496 um2) with an aspect ratio of 1.41. The die adds a margin of 2.16 um on
every side for pins, which gives 165.888 by 118.800 um. The first placement
(run place-1) fills the core to 52.9%.

The netlist of run synth-3, with the reset bypass kept as written, has
5,434 um2 of cells, which gives a core of 157.68 by 114.48 um (1.38:1) on a
die of 162.00 by 118.80 um, filled to 52.9% at placement (run route-2). That
outline was frozen with the RTL, and its die of 19,246 um2 is a goal of the
specification (at most 19,250 um2). The floorplan stage takes it as given and
repeats the derivation only as a check: the frozen core must hold the
netlist at hand at no more than 54%, or the stage stops. The floorplan check
compares the die with the frozen outline and requires a placed utilization of
at most 54%. The chip has placed the block, so the outline stays as it is when
a change makes the netlist smaller, and the utilization falls. The register
clock gates of section 5.1 remove the hold multiplexers in this way: the
placed utilization went from 53.0% to 52.4% (run release-1.1). The routed
block grew from 53.9% to 55.5%, since the gates' branch buffers and the hold
repair between gated branches added more than the multiplexers freed.

The outline of 177.984 by 126.900 um planned before synthesis rested on an
estimate of 9,000 um2 of cells, where the synthesized cells with their
allowances take 6,853 um2.

7.2 Macros
----------

The eight table macros stand in four facing pairs. A table macro has all its
signal pins on one long side, so the two macros of a pair face each other
across a channel that holds the logic of both banks. That logic is fenced into
the channel and a strip 6 um deep in front of it. Two pairs sit flush with the
south core edge and two with the north core edge, symmetric about the vertical
centre line, so every bank is at the same distance from the centre. The north
pairs have the orientations of the south pairs. The ring macro stands at the
north edge on the centre line, near the telemetry pins. Every macro has a
keep-out of 1.5 um.

Along the north edge, the spaces between the core edges, the pairs and the
ring and the channels inside the pairs take equal shares of the free width,
rounded down to whole sites. That gives 18.522 um for the channels and the
spaces at the core edges, and 18.66 um on either side of the ring.

The positions are listed below in core coordinates (lower-left corner, um).
The floorplan script finds the macros by query and places them by this rule.

.. list-table::
   :header-rows: 1

   * - Macro
     - x
     - y
     - Orientation
     - Pins face
   * - table, bank 0
     - 18.522
     - 0.000
     - MY
     - east
   * - table, bank 1
     - 45.404
     - 0.000
     - R0
     - west
   * - table, bank 2
     - 107.804
     - 0.000
     - MY
     - east
   * - table, bank 3
     - 134.686
     - 0.000
     - R0
     - west
   * - table, bank 4
     - 18.522
     - 80.880
     - MY
     - east
   * - table, bank 5
     - 45.404
     - 80.880
     - R0
     - west
   * - table, bank 6
     - 107.804
     - 80.880
     - MY
     - east
   * - table, bank 7
     - 134.686
     - 80.880
     - R0
     - west
   * - ring
     - 72.424
     - 72.480
     - R0
     - west

The pair centres lie 44.64 um either side of the centre line at
x = 80.784 um.

7.3 Logic, pins and clock entry
-------------------------------

The band between the two macro rows, from y = 33.6 to 80.88 um, holds most of
the logic. The enqueue lane sits at its west end and the dequeue lane at its
east end, and the issue logic, the result crossbar, the list and the totals
fill the band between them. The snapshot logic sits below and beside the ring.
The registers sit in the north-west, below the AXI pins. The south-west corner
is kept free for the clock entry.

The pins are placed on the edges listed below, on M4 on the west and east
edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west, along the band
     - enqueue port
   * - east, along the band
     - dequeue port
   * - north, from the west pair to the ring
     - AXI ports, ``s_axi_aresetn``
   * - north, over the ring and the space east of it
     - telemetry port, ``irq``, ``axi_phase``
   * - south, west end
     - ``clk``, ``rst_n``
   * - south, between the south pairs
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, each chain's
       input beside its output

No other pin lies within 20 um of the core's south-west corner.

The clock enters at the south-west corner from the chip's spine. The clock
trunk runs on M7 north from the pin to the lower edge of the band, on M6 east
along it to the centre line, and on M7 north to the centre of the register
mass, where the tree branches. The divider and its clock gate sit at the end of
the trunk, so ``axi_clk`` starts from the same point as the core tree.

Signals route on M1 to M7, with M1 used for pin access only. M8 and M9 carry
power alone.

8 Power grid
============

The grid is built from the layers below. The M9 straps are the block's supply
pins, and the integration places its own vias onto them. The pitches are those
of one VDD and VSS pair.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Width (um)
     - Pitch (um)
   * - M1
     - horizontal
     - cell rails
     - as in the cells
     - 0.54
   * - M2
     - horizontal
     - rails over M1
     - 0.018
     - 0.54
   * - M5
     - vertical
     - straps over cells and macros
     - 0.12
     - 4.32
   * - M6
     - horizontal
     - straps
     - 0.288
     - 8.64
   * - M7
     - vertical
     - sparse straps to M8
     - 0.288
     - 21.6
   * - M8
     - horizontal
     - mesh
     - 0.64
     - 21.6
   * - M9
     - vertical
     - mesh, supply pins
     - 0.64
     - 21.6

The macros' supply pins are M4 stripes across their full width. The M5 straps
cross every macro and connect to each stripe, two pairs over a table macro and
four over the ring, and carry the macro current up to M6. Signals still route
on M5 to M7 over the macros. The straps take about 6% of the M5 and M6 tracks
and 3% of M7.

The static drop may reach 2% of the supply on each rail. Half of it is
budgeted to the rails and the M5 and M6 straps and half to M7 to M9, and the
sign-off measures the whole drop from the M9 pins.

9 Budgets
=========

9.1 Timing
----------

The budgets below are those of the 850 MHz grade, whose core period is
1176.5 ps; section 14.1 gives them at 1,000 MHz. The uncertainty is 35 ps
for setup and 10 ps for hold.
OCV is 5% on cells and nets and 10% on the macros, whose Liberty is typical
only. The table macro reads in 218 ps typical, 240 ps with its derate (an
estimate). ``axi_clk`` has an insertion delay 70 ps longer than ``core_clk``
(420 against 350 ps). The budgets that follow are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Time for logic and wire
   * - core flop to core flop
     - 1176 - 35 = 1141 ps
   * - macro read data to the new word register (stage *s* + 1)
     - 1141 - 240 = 901 ps (estimate)
   * - core flop to macro input, 50 ps setup
     - 1141 - 50 = 1091 ps (estimate)
   * - event or telemetry input to its port register
     - 1176 - 530 - 35 = 611 ps
   * - core flop to an output with 470 ps outside
     - 1176 - 470 - 35 = 671 ps
   * - AXI input to its ``axi_clk`` flop, or flop to AXI output
     - 2352 - 1180 - 35 = 1137 ps
   * - ``axi_clk`` flop to core flop
     - 1176 - 35 - 70 = 1071 ps
   * - core flop to ``axi_clk`` flop
     - 1176 - 35 + 70 = 1211 ps
   * - reset pin to its synchronizer
     - 1176 ps maximum delay, no hold check
   * - core flop to a clock gate enable, 40 to 60 ps setup, gate hung 60 to
       110 ps early
     - 1141 - 60 - 110 = 971 ps at least

An AXI output launched by a core flop would have 1176 - 1180 ps, and an AXI
input-to-output path would need 2360 of the 2352 ps, so every AXI port has its
own ``axi_clk`` flop. On the core-to-``axi_clk`` paths the later capture clock
asks for 80 ps of hold, which the hold repair meets with delay cells. The
macros' 50 ps hold is met the same way on their inputs.

After the first placement (run place-1), with ideal clocks at SS, the worst
setup slack is +102 ps on ``core_clk`` and +319 ps on ``axi_clk``. Both are
estimates, because they include the paths through the macros, which are timed
with the typical-only model and its derate.

9.2 Throughput
--------------

On uniformly hashed traffic with both ports always valid, a group splits with
probability 1/8 - 1/1024 = 0.124, so a group takes 1.124 cycles on average and
the block takes 2 / 1.124 = 1.78 updates a cycle, against 1.75 required. The
refresh uses free lanes only and costs no cycle.

9.3 Clock tree and cells
------------------------

Insertion delay is 350 ps on ``core_clk`` and 420 ps on ``axi_clk``. Skew is
at most 80 ps over every sink of a clock, the macro clock pins behind their
clock gates included, so no macro gets an early tap. The ports are timed
against each clock's mean arrival, so a chip that balances its spine to the
targets clocks the outside registers at those times. The clock report judges
each clock at SS after extraction: its mean arrival within 10 ps of the
target, every sink's arrival without derates within 40 ps of it, and skew
with OCV of at most 80 ps. The sinks are the clock pins of the registers and
macros, those behind register gates included; a gate's own clock pin is not a
sink, since it arrives early by design.

The clock tree stage trims the insertion delay on the arrivals that
extraction is expected to give, since the trunk, routed with double spacing,
arrives at 0.90 of its estimate. A trim stage on the extracted routed block
then swaps trunk and ``axi_clk`` tree buffers between their L and SL twins,
which share footprint and pins, to bring each mean as close to its target as
the swaps allow. Ahead of that, and once more after it, the stage narrows the
spread of each clock by swapping the buffers above its earliest sinks from SL
to L and those above its latest sinks from L to SL, keeping a swap only when
the spread falls. The routed wires stay as they are.

SLVT cells make up at most 35% of the cells, and LVT cells are unrestricted.
The share is counted over the logic cells of the final routed netlist, taps,
fill, decap and tie cells apart, and also at synthesis.

9.4 Macro power
---------------

The sign-off power takes 1.5 mW for each table macro and 2 mW for the ring, as
the specification states, and adds the internal power that the macros' Liberty
gives for their clock pins, 1.345 pJ for each rising and each falling edge of
``rclk``, ``wclk`` and the ring's ``clk``. The figures below are estimates that
rest on that typical-only model.

.. list-table::
   :header-rows: 1

   * - Macro
     - Stated
     - Clock pins, ungated
     - Clock pins, gated, workload
   * - table, each
     - 1.5 mW
     - 4 x 1.345 pJ x 850 MHz = 4.57 mW
     - 0.22 x 4.57 = 1.0 mW
   * - ring
     - 2.0 mW
     - 2 x 1.345 pJ x 850 MHz = 2.29 mW
     - near 0
   * - all nine
     - 14.0 mW
     - 38.9 mW
     - about 8 mW

Each macro clock is gated by its access through ``qot_clock_gate``. Under the
workload a bank sees 1.78 / 8 = 0.22 reads and as many writes a cycle, and the
ring is clocked only while a snapshot is written or read. An idle block still
refreshes one entry a cycle, which clocks each bank's ``rclk`` in one cycle out
of eight. The grid is sized for the ungated figures, so the analysis is
conservative.

10 Sizing parameter
===================

``LIST_DEPTH`` sets the depth of the list and the size of a snapshot, and moves
the cell count more than any other choice. The statement of work accepts 16 to
32. Ten slots of ``LIST_DEPTH`` + 1 words must fit in the 256 words of the ring,
which holds only up to a depth of 24 (250 words), so the range is 16 to 24 and
elaboration fails outside it. The derivative ``qot32`` of section 16 takes the
depth of 32 on a ring of two words a row.

The depth is 24, the largest that the ring allows. The first synthesis at that
depth (run synth-1) gives 45,773 cells, below the 49,000 planned, so the
planned size is corrected to about 46,000 cells at synthesis. No function is
cut and no cell is added to make up the difference. In that run the list takes
about 560 cells per entry and the shadow holds about 60 flops per entry, so a
depth of 16 would save about 5,000 cells.

11 Verification
===============

11.1 Reference model and cases
------------------------------

The Python reference model ``model/qot_model.py`` executes the rules of the qot
interface specification. It takes groups with their acceptance cycles and
register writes by cycle, and gives the table, totals, list, snapshots,
telemetry words, counters and registers. Its own tests in
``model/test_model.py`` check it against examples worked by hand from the
rules.

``model/make_cases.py`` writes the directed cases in ``tests/cases/``. A case
file holds one item per line, as listed below. Lines starting with ``#`` are
comments. All numbers are hexadecimal except the count of a ``W`` line, and
the queue in a register name is decimal.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``T q value``
     - write ``THRESHOLD[q]`` before operational cycle 0
   * - ``G ef eq el df dq dl``
     - present one group in one cycle, enqueue then dequeue fields, ``-``
       for an absent event
   * - ``W n``
     - n idle cycles
   * - ``E word``
     - next expected telemetry word, 16 digits
   * - ``C NAME value``
     - expected register value at the end

The first ``G`` or ``W`` line is operational cycle 0, so the bench holds
``rst_n`` low while it writes the thresholds and ``CTRL.REFRESH_EN`` = 0. Every
case keeps ``tlm_ready`` high, spaces its groups so that each issues in its
earliest cycle, and spaces its crossings so that none meets a busy shadow
unless the case says so. Every case obeys the event-order rule, with a packet
identified by its flow, queue and length, and the model's tests check that of
every committed case. In the cases, a dequeue that collides or takes a count
below zero belongs to a packet whose enqueue collided earlier, and a total is
held at zero only after it was held at full scale. The bench reads the ``C``
registers once every expected word has been taken and the block is idle. The
cases cover the list pattern of a full list (unsplit and split, each with and
without a crossing), same-entry merges, count and total saturation at both
ends, collisions, a snapshot with fewer than ``LIST_DEPTH`` valid entries, and
the end of the shadow's busy window.

11.2 Testbench runs
-------------------

The self-checking testbench is written from the qot interface specification by
an engineer other than the RTL's author. It compares every telemetry word and
register with the reference model, binds ``qot_event_order_check`` in every
run, and runs in the simulator and in Verilator within 40 s for all runs. The
runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - ``test=workload``
     - sustained uniform traffic on both ports, printing
       ``FIGURE updates_per_cycle N.NNN`` and giving the activity for power
   * - ``test=core_reset``
     - core reset alone in mid-traffic; handshakes around the assertion and
       release; an event in operational cycle 0; totals saturating at zero
       while the old bytes drain
   * - ``test=axi_reset``
     - register reset alone with a read and a write outstanding; ``axi_clk``
       edge spacing; ``axi_phase``; an access in the first cycle after release
   * - ``test=tlm_cut``
     - core reset in the middle of a packet under back-pressure and at full
       rate
   * - ``test=list_order``
     - the review's split and unsplit pattern with and without a crossing,
       merged groups, and row 0 of every bank after a split group
   * - ``test=snapshot``
     - shadow busy window, ten full slots, short lists, packet order
   * - ``test=registers``
     - every register and byte lane, W1C against a set, counter clear against
       increments, write and read together, back-to-back requests
   * - ``test=refresh``
     - a flow pushed out of the list returns through the refresh
   * - ``test=random`` (three seeds)
     - random phases of traffic, back-pressure, both resets and register
       accesses
   * - ``test=case``
     - every case of ``tests/cases/``, each from a core reset, against the
       words that the model wrote

An elaboration at ``LIST_DEPTH`` 25 must fail. A four-state simulation of the
RTL and of the routed netlist checks that no control output is unknown after
reset in four sequences: both pins low from time zero, each pin alone low from
time zero with the other high, and a pulse after a released start. In the
one-pin sequences only the outputs of the reset domain and ``axi_phase`` are
judged, since the other domain is never reset. Each sequence is run again from
random two-state start states, whose traces must equal the four-state run's.
A scan shift simulation passes data through every chain.

12 Sign-off
===========

The sign-off command runs with the configuration in ``signoff/`` and the
locked limits. It checks the testbench on the RTL and netlists with coverage
and mutants, equivalence, clock-domain crossings, timing in every mode at the
slow and fast corners with extracted parasitics and 5% OCV, port budgets and
skew, electrical rules, placement, routing, antennas, the power grid and static
drop, DRC and LVS.

The project's own scripts cover the rest: the scan shift simulation, the
four-state reset check, insertion delay, skew, utilization, SLVT share, the
floorplan and scan targets, and the two measured results of the final routed
run. The first is the fit of per-layer R and C for the placement and global
route estimates, whose mean delay error on the 500 worst setup paths and total
net capacitance must each be within 5% of extraction. The second is a stated
setup margin for placement, clock tree synthesis and global routing, such that
no endpoint that passes at a stage fails after routing with extraction.
Figures that rest on the macros' typical-only models are reported as
estimates.

13 Release 1.2 ECO
==================

Release 1.2 adds the interrupt bit ``IRQ_STATUS.SATURATED`` with its enable
``IRQ_ENABLE[2]`` and reads ``ID`` as 0x514F_5402 (interface specification,
sections 11 and 12). The base layers of release 1.1 are fixed, so the change
is made as a metal-only ECO on the spare cells that 1.1 placed (section 7.3).
The RTL, the flow's scripts and the testbench of 1.1 stay as they are and
still rebuild the 1.1 database exactly. The change to the RTL, the reference
model and the testbench is a patch in ``eco/`` that is applied to a copy
under the build folder, and the ECO is a scripted stage on the routed 1.1
database with its own sign-off configuration, ``signoff/qot_eco.toml``, which
includes the same limits.

For release 2.0 these patches were folded into ``rtl/``, ``model/``,
``tb/`` and ``tests/cases/``, and the ECO's stage, patches and
configuration were retired with them (section 14). The files that this
section names stand in commit ``a861686``, which ``make release-1.2``
rebuilds.

13.1 Change of function
-----------------------

Only ``qot_csr`` changes. The RTL change is listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 50

   * - Register or signal
     - Domain
     - Reset
     - Change
   * - ``irq_enable[2]``
     - register
     - ``axi_reset_late``, 0
     - new flop, written with bits 1:0 from ``write_data[2]``
   * - ``irq_clear[2]``
     - core
     - ``core_reset``, 0
     - new flop, the W1C pulse of bit 2, formed as for bits 1:0
   * - ``irq_status[2]``
     - core
     - ``core_reset``, 0
     - new flop, set by ``saturation_event``, cleared by ``irq_clear[2]``;
       a set wins
   * - ``saturation_event``
     - core
     -
     - OR of both lanes' ``event_valid & saturation`` and
       ``total_saturations[1:0]``, the increments of ``COUNT_SATURATIONS``
       and ``TOTAL_SATURATIONS``
   * - ``irq``
     - core
     - ``core_reset``, 0
     - OR over all three bits of ``irq_status & irq_enable``
   * - read data bits 0 to 2
     - register
     - ``axi_reset_late``, 0
     - ``ID`` bits 1:0 become 2'b10; bit 2 of ``IRQ_ENABLE`` and of
       ``IRQ_STATUS`` (the latter masked by ``core_visible``) is read

Each change of the read data keeps the RTL's form, an OR of the blocks'
words under their selects, for every value of the selects, so that it holds
register by register in the equivalence proof and not only for the address
decodes that the slave can reach. Bit 0 therefore blocks the control block's
bit at index 0 where that block enters the OR, not the whole read data.

The old tests pass on the patched copy except where the specification
changed: the testbench patch expects the new ``ID`` value, and two directed
cases that hold a saturation now expect ``IRQ_STATUS`` to read 6 in place of
2. The patched testbench adds these checks within its twelve runs.

- ``ID`` reads 0x514F_5402 at the start of every run.
- ``IRQ_ENABLE[2]`` is written and read back under each byte strobe, keeps
  its value through a core reset and clears in a register reset.
- ``SATURATED`` is predicted in every cycle from each of the two counters'
  events, with ``irq`` compared each cycle against the registered OR of all
  three enabled bits.
- A W1C of bit 2 is swept across a set one cycle before, in and after its
  cycle, with and without ``COUNTER_CLEAR`` in the same cycle.
- Each reset alone is applied in mid-traffic with ``SATURATED`` and
  ``IRQ_ENABLE[2]`` set, followed by reads of ``ID``, ``IRQ_ENABLE`` and
  ``IRQ_STATUS`` and a W1C at the first cycle that the slave takes.

A set while a saturation counter is held at its largest value cannot be
reached in simulation (it takes 2^32 events), so that row of the
specification rests on the RTL, where the set does not look at the counter.

13.2 Gates on spare cells
-------------------------

The patch is written in ``eco/patch.tcl`` as gates of the spare types, each
with its inputs named by nets of the 1.1 database. The ECO stage takes for
each gate the free spare of its type nearest to a named cell of the logic
that it joins, releases the spare's inputs from their tie cell and connects
them. No cell is added, removed, moved or resized, and any timing repair may
use only spare cells and wiring. The five cones need 34 gates and three
flops, as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Cone
     - Gates
     - Built near
   * - ``irq_enable[2]`` and its hold multiplexer
     - 4 and a flop
     - ``irq_enable[1]``
   * - ``irq_clear[2]``
     - 4 and a flop
     - ``write_select_irq_status``, beside the pulse of bits 1:0
   * - ``irq_status[2]`` and ``saturation_event``
     - 7 and a flop
     - ``irq_status[1]``, the lane flops and ``total_saturations``
   * - ``irq``
     - 3
     - ``irq``
   * - read data bits 0 to 2
     - 16
     - ``read_index``, and the gates that form ``s_axi_rdata[2:0]``

1.1 placed 490 spares in 49 groups (section 7.3). The patch takes 37 of
them: 14 NOR2, 8 INV, 7 NAND2, 2 AO22, 2 AOI22, 1 OAI22 and 3 SDFH, from
nine groups. The read data cone alone takes six NOR2 from four groups.
Groups 30, 31, 37, 38 and 42 keep no INV or NOR2, and group 30 keeps only its
BUF, OAI22 and SDFH, so a later repair near these cones has BUF, NAND2 (an
inverter with its inputs joined), OAI22, AO22 and SDFH cells at hand, and INV
and NOR2 cells in the groups about 16 um further out. Each gate takes the
nearest free spare on its own, so a cone spreads over several groups, and the
longest reach from a spare to the nearest cell on one of its nets is about
73 um. The spares taken, their places, the gates they serve, their reach and
the spares left by type are listed in the integration notes (section 12),
generated from the ECO run.

13.3 Clocks and scan
--------------------

The spare flops hang on leaves of the core clock tree, so ``irq_clear[2]``
and ``irq_status[2]`` keep the leaf of the spare that they take. The
register-domain flop ``irq_enable[2]`` has its clock pin moved onto the
``axi_clk`` leaf net that clocks ``irq_enable[1:0]``, which its spare lies
about 10 um from. Each new flop joins the scan chain of the chain flop
nearest to it on its own clock net, directly after that flop, and takes that
flop's scan enable. The new flop takes over the path to the next scan input
from the first net past which the path carries nothing else: hold buffers
that serve the scan path alone stay behind the new flop, and a buffer that
also drives logic stays where it is, with only the scan input beyond it
moved. Three chains therefore grow by one flop, and
their inversion from scan input to scan output changes, which the scan chain
description and the integration notes give. In capture the new flops take
their functional inputs, as every flop does.

13.4 Layers
-----------

The router may change M1 to M7 and the vias V1 to V6 on the touched nets and
their neighbours. The power layers M8 and M9, the vias above M7, the pad
layer, the power grid and every base layer (cells, fill and taps in their
places) stay as in 1.1. The sign-off configuration holds them under
``[frozen]``, and an own script compares the GDS of 1.1 and of the ECO layer
by layer and lists the masks that changed.

13.5 Sign-off of the ECO
------------------------

On the ECO database every check passes as on the base: the testbench on the
patched RTL and on both netlists, coverage and mutants, equivalence with the
synthesized patched RTL and the project's own equivalence run, timing in both
modes at every corner, the clocks at the targets of 1.0 with the new sinks,
DRC, LVS, the grid and the drop, and every own check (scan shift through the
new flops, the four-state reset check on the patched RTL and the ECO
netlist, the spare check with the spares used and left, the floorplan and
the views). The hand-off views of 1.2 come from the ECO database, and their
LEF equals that of 1.1 in pins and outline.

The ECO's own targets are that no cell is added, removed, moved or resized
(goals of the configuration), that only M1 to M7 and V1 to V6 change, that
the LEF equals 1.1's in pins and outline, and that the patch stays on the
base it was written for: the stage compares a digest of the base netlist with
the one in the patch and stops on a difference. ``make signoff`` builds the
base, runs its own checks and its sign-off, then builds the ECO on it and
runs the ECO's own checks and sign-off.

14 Release 2.0, the 1,000 MHz grade
===================================

Release 2.0 closes the block at 1,000 MHz with the function of release 1.2,
in the outline and pins of 1.2, so that one database serves both speed
grades (interface specification, section 14). The change of 1.2 is part of
the RTL now, and every layer may change. The flow builds at 1,000 MHz and
the same database is signed off twice, by ``signoff/qot_1000.toml`` at
1,000 MHz and by ``signoff/qot.toml`` at 850 MHz.

Only changes within the cycle are allowed: adder and comparator form,
threshold voltage, sizing, placement and useful skew. The interface
specification fixes the cycle of every visible result, so a change of
pipeline depth would be a change of specification and is not made.

14.1 Budget
-----------

The table below takes the worst setup path of each group of release 1.2
(run release-1.2, 850 MHz) and moves it to a period of 1000 ps at the same
layout. Paths inside one core clock domain lose the 176.5 ps of the shorter
period, ``axi_clk`` paths lose 353 ps and the crossings, which have one core
period, lose 176.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Group
     - 850 MHz (ps)
     - 1,000 ps (ps)
     - Cause and lever
   * - Macro to core (estimate)
     - +118.8
     - -57.7
     - The table macro's read data arrives 240 ps after its clock (typical
       model with its derate), and the bank's update adder follows: ten full
       adders in ripple (465 ps) with the MAJI carry chain behind the read
       data. Levers: a faster adder form from synthesis at the 1,000 ps
       clock, and SLVT on the carry chain.
   * - Core to core
     - +129.0
     - -47.5
     - The same adder, started from the bank's operation register. Same
       levers.
   * - Gate enables
     - +137.1
     - -39.4
     - The top-k list's OAI221 compare chain into a list gate's enable, and
       the gate's clock pin, which is hung 110 to 147 ps ahead of its flops.
       Levers: comparator form and SLVT; a later gate clock (useful skew)
       only as far as the gate's own flops allow.
   * - Event inputs
     - +258.7
     - +82.2
     - No lever needed.
   * - Core to outputs
     - +263.0
     - +86.5
     - No lever needed.
   * - Test inputs
     - +326.1
     - +149.6
     - No lever needed.
   * - Core to macro (estimate)
     - +460.4
     - +283.9
     - No lever needed.
   * - ``core_clk`` to ``axi_clk``
     - +275.4
     - +98.9
     - The worst of 1.2 runs from ``scan_in[2]`` to a scan input, timed at
       the core budget. The worst flop-to-flop crossing of trial t1 has
       +289.8 ps. No lever needed.
   * - ``axi_clk`` to ``core_clk``
     - +276.8
     - +100.3
     - No lever needed.
   * - ``axi_clk``
     - +605.1
     - +252.1
     - No lever needed.
   * - Register gate enables
     - +1789.3
     - +1436.3
     - Two core periods, as ``axi_clk``. No lever needed.
   * - ``tlm_ready``
     - -
     - +121.1
     - In no group of the path tables. The input's budget of 530 ps leaves
       435 ps at 1,000 MHz, and it was the worst setup path of the sign-off
       on trial t0 at both grades (+121.1 ps at 1,000 MHz). No lever needed.
   * - Reset pins
     - -
     - +835.7
     - Held to one core period by a maximum delay (trial t1). No lever
       needed.

The 1,000 MHz budgets that follow from section 9.1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Time for logic and wire
   * - core flop to core flop
     - 1000 - 35 = 965 ps
   * - macro read data to the new word register
     - 965 - 240 = 725 ps (estimate)
   * - event or telemetry input to its port register
     - 1000 - 530 - 35 = 435 ps
   * - core flop to an output with 470 ps outside
     - 1000 - 470 - 35 = 495 ps
   * - AXI input to its ``axi_clk`` flop, or flop to AXI output
     - 2000 - 1180 - 35 = 785 ps
   * - ``axi_clk`` flop to core flop
     - 1000 - 35 - 70 = 895 ps
   * - core flop to ``axi_clk`` flop
     - 1000 - 35 + 70 = 1035 ps
   * - reset pin to its synchronizer
     - 1000 ps maximum delay, no hold check
   * - core flop to a clock gate enable, 60 ps setup, gate clock up to
       176 ps ahead of the launching flop's (trial qot32-t0)
     - 965 - 60 - 176 = 729 ps at least

Hold is timed at FF and does not depend on the period. The hold buffers of
the register gates' branches stand on short paths, and the repair after the
tree inserts them with the setup margin of the stage, so that a hold buffer
on a setup-critical path shows as a setup miss at that stage.

The die is frozen and the floorplan check's ceiling of 54% placed
utilization stays. Release 1.2 placed 52.4%, which leaves about 290 um2 of
cell growth for the levers below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Lever
     - Gain
     - Area
   * - Synthesis to the 1,000 ps clock
     - At 850 MHz synthesis had about 237 ps to spare by its own estimate and
       traded it for area. At 1,000 ps it builds the adders and compares for
       speed: placed slack +58.4 ps at 1,000 ps against +63.6 ps at 1176.5 ps
       for release 1.2.
     - +22 um2 at synthesis, +66 um2 placed (run t1)
   * - SLVT, at most 35% of cells
     - Synthesis and repair take SLVT where a path needs it: 8.27% at
       synthesis and 7.49% routed (run t1), against 4.65% routed in 1.2.
     - none; leakage rises
   * - Sizing in the repair after the tree and at global route
     - Repair to the stage margins of 85 and 40 ps.
     - part of the placed growth
   * - Useful skew on gate enables
     - Not needed: gate enables have +113.6 ps (run t1).
     - none
   * - RTL: adder or comparator form
     - Not needed: no path report at 1,000 MHz calls for it.
     - none

No RTL change is made for the grade, since no path report of the trials
calls for one.

14.2 Trials
-----------

Each trial ran the whole flow at 1,000 MHz from synthesis, and was judged at
placement first (ideal clocks at SS, with scan flops, clock gates, OCV and
uncertainty) and then on the routed block. The figures are the flow's own
reports, whose extraction gives about 10% more wire capacitance than the
sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Run
     - Change
     - Placed setup (ps)
     - Placed utilization
     - Routed setup, hold (ps)
     - Skew with OCV, core and register clock (ps)
   * - t0
     - The 1.2 flow with the 1,000 MHz constraints
     - +62.9
     - 52.7%
     - +110.1, +9.7
     - 78.7, 83.4
   * - t1
     - Spare flops on both clocks (section 14.3)
     - +58.4
     - 52.8%
     - +113.6, +5.7
     - 78.6, 80.0
   * - t1, trim
     - Lower register clock tree opened to the spread trim (section 14.3)
     - as t1
     - as t1
     - as t1
     - 78.6, 79.8
   * - t3
     - Skew with OCV trimmed itself (section 14.3)
     - as t1
     - as t1
     - +113.8, +5.6
     - 76.6, 77.3
   * - t4
     - Every pin on its track of release 1.2 (section 14.4); skew trim
       that thins shared extremes
     - as t1
     - as t1
     - +102.7, +9.7
     - 78.7, 78.4
   * - t2
     - Register gates of ``axi_clk`` hung again at 6 ps from the free
       sinks instead of 15
     - as t1
     - as t1
     - stopped at the tree
     - gates moved back and forth on every pass, skew 127.5 ps at FF

The sign-off's timing of t0 passed at both grades, with setup +121.1 ps and
hold +9.3 ps at 1,000 MHz (run t0, timing checks only).

14.3 Clocks and spares
----------------------

The insertion delay targets stay at 350 and 420 ps, and skew with OCV at
80 ps, judged by the clock report as in section 9.3. That measure takes the
late arrival of the latest sink against the early arrival of the earliest,
without reconvergence credit, so each sink's own late and early arrivals
already differ by 47.5 to 56.8 ps on ``core_clk`` and 62.8 to 68.7 ps on
``axi_clk`` at these targets (run t1). The OCV derates thus add 54.6 and
68.1 ps to the nominal spread, and the limit of 80 ps leaves that spread 25
and 12 ps. The own target is 78 ps on both clocks, which leaves 23 and 10 ps.
The clock report judges the limit and prints the own target beside it. A
trim of the nominal spread reaches 24.0 and 11.7 ps (run t1), which misses
the own target by 0.6 and 1.8 ps, because the sinks with the extreme late
and early arrivals need not be the nominal ones. The last step of the trim
therefore works on skew with OCV itself: with the derates loaded, it swaps
the buffers above the latest late sinks from L to SL and those above the
earliest early sinks from SL to L, keeping a swap only when the skew falls,
and the mean trim then brings each mean back to its target. Run t3 gives
76.6 and 77.3 ps, with the means at 350.3 and 419.9 ps. With the pins of
release 1.2 (section 14.4) the tree came out with a wider spread, and the
trim left 81.2 ps on ``core_clk`` (run t4, first pass), because several
gated branches shared its earliest arrival and no single swap moved it. The
trim therefore also keeps a swap that holds the skew with fewer sinks at its
end, and leaves the buffers above both ends to the mean trim. Run t4 then
gives 78.7 and 78.4 ps, within the limit and 0.7 and 0.4 ps over the own
target, which stays open.

Every spare group that lies over the register clock's sinks, grown by 8 um,
holds a second spare flop on ``axi_clk``, hung on the divider gate's output
before the tree is built. A later change in the register domain then finds
a flop on its own clock and needs no clock pin moved and no clock net
rerouted on the upper layers. Run t1 has 504 spares, 1.00% of the cells, 14
of them flops on ``axi_clk``; with the pins of 1.2 (run t4 and the release)
the register clock's sinks cover 16 groups, and there are 506 spares. The spare check traces every spare flop's clock
back through the tree.

14.4 Sign-off of both grades
----------------------------

``make signoff`` builds the block once at 1,000 MHz and runs every own check
of release 1.2 on it, then both sign-off configurations. The hand-off views
carry a timing model and functional constraints for each grade, and the
worst paths, views timed alone, the sparse-feed drop and the power are
reported for each grade. The LEF must equal 1.2's in pins and outline,
which ``make signoff`` checks on the views against the LEF of release 1.2,
rebuilt from its commit (``make release-1.2-views``). The pin placer assigns
tracks from the netlist, so on the new netlist it moved 265 pins off their
1.2 tracks (run t3). Every signal pin is therefore placed from a table of
1.2's pins, generated from that release's routed DEF.

At 1,000 MHz the macros' stated power is 8 x 1.765 + 2.353 = 16.5 mW, and
their clock pins, ungated, would draw 4 x 1.345 pJ x 1,000 MHz = 5.38 mW for
each table and 2.69 mW for the ring, 45.7 mW together, above the 38.9 mW of
section 9.4 for which the grid was sized. The sign-off's drop of release 2.0
at 1,000 MHz, with the grade's macro power and the workload's gated clocks,
is the figure that the limit of 2% judges.

15 Release 2.1, power and area recovery
=======================================

Release 2.1 keeps what the chip sees of release 2.0: the outline, every pin,
the function, ``ID``, the clocks, the port budgets and the limits of both
grades. It recovers the power and area that the 1,000 MHz closure and the
flow's repairs left in the cells, and makes the placement's timing predict
the routed block. No RTL changes: the levers below are all in the layout,
and the locked testbench and its workload stay as they are.

The figures of 2.0 in this section come from its rebuild from its commit
(run release-2.0-rebuild), measured with this release's reports. Power is
the sign-off's workload power at the typical corner on the macros'
typical-only models, so every power figure is an estimate.

15.1 Where the power goes
-------------------------

The cells draw 11.745 mW of the 38.653 mW at 1,000 MHz (run
release-2.0-rebuild): clock network 3.785 mW, registers 4.054 mW and
combinational cells 3.906 mW. The macros' Liberty power, 10.434 mW, follows
their clock gates, and their fixed figures of 16.473 mW are the limits'.
By the step that made the cells, the table below gives the largest items.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Cells
     - Count
     - Power (mW)
     - Report line
   * - Clock tree buffers, of which 795 SLVT ``BUFx12f``
     - 999
     - 3.597
     - power breakdown, class clock tree; area report, clock tree by master
   * - Register gate branches (leaf and inner buffers behind the 259 gates)
     - 897
     - 2.315
     - clock tree cells named after a gated net
   * - Flip-flops, clock-pin internal power for the most part
     - 8,851
     - 3.983
     - power breakdown, synthesized registers
   * - Design repair buffers of timing-driven placement
     - 2,874
     - 1.340
     - power breakdown, class design repair
   * - Setup repair after the tree
     - 3,240
     - 0.493
     - class setup repair
   * - Hold repair delay cells
     - 2,972
     - 0.183
     - class hold repair

The tree builder cuts each gate's flops into clusters of 15 to 25 sinks and
drives each with a ``BUFx12f`` or larger, two levels deep, with edges of 15
to 22 ps at the registers. About 35 of the 160 ``core_clk`` gates load in
most workload cycles (section 5.1), and these branches draw the bulk of the
2.3 mW. A leaf of 40 flops within 50 um needs no more than a ``BUFx8`` or
``BUFx10`` for an edge of 45 ps at SS, which stays under the sign-off's
60 ps at the typical corner.

15.2 Levers
-----------

Each lever is named with the report line that calls for it, its expected
gain and its risks. Gains are the power estimate of the stage database at
the typical corner (``make power-estimate``), which came within 0.2% of the
sign-off on release 2.0's routed block.

.. list-table::
   :header-rows: 1
   :widths: 20 24 14 42

   * - Lever
     - Report line
     - Expected gain
     - Risk to hold, skew, insertion and utilization
   * - L1 Register gate branches built by the flow on ``core_clk``: each
       gate's flops cut into leaves of at most 40 sinks within 50 um, each
       driven by a ``BUFx4``, ``BUFx6f`` or ``BUFx8`` sized by its count,
       and a gate with three leaves or more drives them through one branch
       buffer. Once the gates are hung, each leaf takes the size and
       flavour (``BUFx3`` to ``BUFx10``, L or SL) that bring its sinks
       nearest the free sinks' arrival with an edge of at most 45 ps at SS.
     - clock tree, gated branches, 2.315 mW
     - 1.0 to 1.2 mW, 200 um2
     - Skew: a gate's leaves differ in load and reach, so the spread rises
       unless each leaf is balanced. Insertion: the branches are faster or
       slower than the builder's, which the hang of the gates and the
       trims take up. Hold: slower edges at the flops, and leaves balanced
       at SS arrive up to about 12 ps apart at FF. The ``axi_clk`` gates,
       whose spread may be only 10 ps, keep the builder's branches, built
       from ``BUFx6f`` and ``BUFx8`` instead of the trunk's ``BUFx12`` and
       ``BUFx16f``; their skew is judged by the clock report.
   * - L2 Power aims of placement and repair: the router plays the locked
       workload's ports through the netlist and prices power against area
     - combinational cells, 3.906 mW
     - 0.2 mW
     - None to the clocks; placement lines registers up by gate, which may
       lengthen some data paths. The router prices glitches over at most
       2,048 cycles of the run, which the sign-off does not count, so the
       lever is judged only by the estimate of the whole run without
       glitches.
   * - L3 Power recovery after the tree's setup repair: sizes and flavours
       of the cells on paths with slack, down to the stage's setup margin
     - setup slack of the routed block, +102.7 ps on ``core_clk``
     - 0.1 mW
     - Setup slack of the routed block falls toward the margins; hold is
       unchanged, since hold repair follows it. At global route instead,
       it takes slack that the tree's margin must cover.
   * - L4 Clock model at placement: insertion targets as latency, each
       gate's clock pin ahead by its branch, the tree's OCV in the setup
       uncertainty
     - placement loss by cause, early gate clocks and ports
     - prediction, no power
     - Placement times the gate enables 57 ps tighter, so timing-driven
       placement may pull gates toward their enables.
   * - L5 Hold repair off setup-critical paths with fewer delay cells
     - placement loss by cause, hold repair cells
     - 0.05 mW, 60 um2; not taken
     - Hold repair only after the tree's shift stage and at global route was
       tried (run v2) and changed neither the count of delay cells nor the
       power; the pads that set the placement loss are
       required by the shift mode's hold checks (section 15.4).
   * - L6 Synthesis settings
     - synthesized combinational cells, 1.822 mW
     - not tried
     - Every change of the netlist moves the register names that the
       sign-off and the own proof compare; held back for a later release.
   * - L7 RTL: finer register gating and operand isolation
     - flip-flops, 3.983 mW
     - not needed for the target
     - A change of the RTL needs the review and the bench again; L1 to L3
       meet the target without it.

15.3 Insertion delay and skew
-----------------------------

The targets of section 14.3 hold: insertion 350 and 420 ps, each mean within
10 ps, skew with OCV at most 80 ps, own target 78 ps. The tree's expected
arrivals were fitted to the router's extraction; against the reference
extraction the register clock's branch came out 10 ps later and the core
clock's 8 ps later than the tree expected (run u0), so the biases of
``flow/cts.tcl`` move from 20 and 8 ps to 10 and 0 ps.

The leaves of L1 carry the register gates' spread: a gate is hung within
15 ps of the free sinks, and its leaves differ in load and reach. Balancing
each leaf against the free sinks brings the largest offset from 16.8 to
11.3 ps before routing, and the trims on the extracted block do the rest
with flavour swaps, as in section 14.3. Run C1 ends at 73.2 and 75.5 ps
with OCV, within the own target of 78 ps on both clocks, with the means at
349.5 and 426.6 ps.

15.4 Placement margin
---------------------

The placement margin must cover the largest loss of setup slack from
placement to the routed block within 200 ps of the worst routed slack
(``make correlate``, result 2). On release 2.0 that loss is 367.6 ps: the
AXI address into the write selects of the register file, whose path holds
352 ps of delay cells at SS, put in by the hold repair of scan shift. In
shift mode the D pins of these scan flops are still timed for hold against
the tester's inputs at a delay of 0, and the register clock's sinks arrive
70 ps after the core clock's mean at its 420 ps target, so the repair must
pad them. The table of section 4 of the correlation document lists every
endpoint over 100 ps with its cause. The target of this release is a margin
of at most 100 ps. Three attempts were made (``runs/trials-2.1.rst``):

1. The clock model of L4: 282.9 ps needed (run x2, against 367.6 ps).
2. The recovery of L3 moved from global route to the tree's stage, so
   that no step after the tree takes slack from paths that it passed:
   235.0 ps (run C1, against 330.4 ps with the recovery at global route).
3. The AXI registers' clock pins given 180 ps more setup uncertainty at
   placement, the pads of the shift stage that they take: 236.3 ps (run
   D1); the next endpoints, the read data registers of the register file,
   carry pads of their own.

The shift stage's pads stand on any path from a scan flop or an input into
a ``D`` pin whose hold in shift the timer still checks, and placement,
which has no shift timing, can't see them. Behind them in the window of
run release-2.1 stand a register gate enable launched on the register
clock (231.9 ps, early gate clock) and a table macro's read enable
(209.1 ps), so predicting the pads alone would not reach 100 ps (section 4
of the correlation document). The margin stays open with its best figure,
and ``flow/margins.tcl`` states the value that covers it.

15.5 Results
------------

Release 2.1 is commit ``88ec112``, signed off at both grades (run
release-2.1). Against release 2.0 rebuilt and measured with the same
reports (run release-2.0-rebuild):

* The cells draw 10.524 mW on the workload at 1,000 MHz, 10.4% less than
  11.745 mW: the clock network 2.713 mW (3.785), the registers 4.101 mW
  (4.054) and the combinational cells 3.710 mW (3.906). The clock tree's
  cells draw 2.505 mW (3.597), 1.09 mW less, within the 1.0 to 1.2 mW
  expected of L1. The combinational cells draw 0.20 mW less, the gain
  expected of L2 and L3 together; the trials changed several levers at a
  time, so no share of each was measured (Trials of release 2.1, section 3). At
  850 MHz the cells draw 8.961 mW (10.005), and the macros' Liberty power
  is unchanged.
* Logic cell area is 6,834.2 um2 (6,927.8), with 689 clock tree cells of
  135.0 um2 (999, 262.4 um2) and 3,399 hold repair cells of 235.6 um2
  (2,972, 199.6 um2); placed utilization is 52.4%.
* Skew with OCV is 73.2 ps on ``core_clk`` and 75.5 ps on ``axi_clk``,
  within the own target of 78 ps, at insertion delays of 349.5 and
  426.6 ps.
* The placement margin needs 235.0 ps, against the target of 100 ps
  (section 15.4).

The power figures are estimates at the typical corner on the macros'
typical-only models.

16 Derivative qot32
===================

16.1 Design
-----------

``qot32`` is ``qot`` with a list of 32 entries on a ring of 256 rows of two
words (``fakeram_256x128``), for ports whose telemetry asks for the 32 largest
occupants, the top of the sizing range of section 10. Its function is given
in section 15 of the interface specification. Everything else is that of
``qot``: ports, port budgets, clocks, modes, table, hash, issue schedule and
pipeline depth, and so the throughput. It is closed at both grades, the
850 MHz and the 1,000 MHz grade, at the targets of section 9 and the limits
of its own configuration at each grade; for the static IR drop each table
macro draws 1.5 mW at 850 MHz and 1.765 mW at 1,000 MHz, and the ring 4 mW
and 4.706 mW.

The two blocks come from one RTL. The port list and body of the top are one
file that both top modules include, so every unit, instance and register has
the same name in both netlists. The tops differ only by their parameters, as
the table below lists, and each configuration's file list selects its ring
wrapper, the module ``qot_ring_ram`` around its own macro.

.. list-table::
   :header-rows: 1

   * - Parameter or file
     - ``qot``
     - ``qot32``
   * - ``LIST_DEPTH``
     - 24
     - 32
   * - words per ring row
     - 1
     - 2
   * - ``ID``
     - 0x514F_5402
     - 0x5133_3201
   * - ring wrapper, module ``qot_ring_ram``
     - ``rtl/qot_ring_ram.sv`` around ``fakeram_256x64``
     - ``rtl/qot_ring_ram_256x128.sv`` around ``fakeram_256x128``

The elaboration guard of section 10 becomes a check of ``LIST_DEPTH``
against the ring that the configuration selects. The depth must lie in the
range of the statement of work, 16 to 32, and ten slots of
ceil((``LIST_DEPTH`` + 1) / words per row) rows must fit in 256 rows, so
``qot``'s ring allows at most 24 and ``qot32``'s at most 32. At its defaults
``qot`` synthesizes to the netlist of release 2.1.

16.2 Snapshot unit
------------------

The shadow holds the header and 32 entries, 33 words, and shifts by two
positions a cycle while it is busy, so that positions 0 and 1 form the ring
row of each cycle. It writes 17 rows in cycles *t* + 1 to *t* + 17. The odd
word of the last row is forced to zero, since the shadow position behind it
holds a stale entry. The header's count *n* is six bits wide (bits 53:48),
because 32 valid entries need six, and the word and entry counters are sized
from ``LIST_DEPTH`` + 1. In ``qot`` bit 53 stays zero and the five-bit
counters are unchanged.

The reader still counts packet words, so a slot is freed on its last word as
before, but it enables the macro only for the even word of a row. A 64-bit row
buffer behind its own register clock gate takes the odd half of the read data
in the cycle after the read, and the odd word then enters the three-word output
buffer from it. The output buffer and its handshake are those of ``qot``, so
one word a cycle can still be sent, and the ring is read half as often.

The register clock gates follow section 5.1. Shadow positions 0 to 30 shift
and load on ``take`` or ``shadow_busy``, and positions 31 and 32 load only on
``take``. The row buffer has a gate of its own, enabled in the cycle after an
even word's read, so it loads once a row. Its select flag is one bit and runs
free. A core
reset clears the pointers, counts and flags as in ``qot``, and the row
buffer's content is then never sent.

16.3 Size
---------

At synthesis ``qot`` has 40,769 cells, with the list at about 13,400 and the
snapshot unit at about 3,800. The list grows by a third at 32 entries, about
4,500 cells, and the shadow by eight entries of 60 flops with their
multiplexers, about 1,200 cells, so ``qot32`` is planned at about 47,000
cells at synthesis. The configuration's ``cells`` of 94,000 is twice that, a
ceiling on synthesis settings. The count of the first synthesis corrects the
estimate and is neither padded nor cut.

The first synthesis of ``qot32`` (run floorplan-qot32) gives 46,589 cells,
9,893 of them registers, so the planned size is corrected to about 46,600
cells at synthesis. The list has 18,314 cells, 4,960 more than ``qot``'s, and
the snapshot unit 5,145, 1,307 more, both somewhat above the estimates of
4,500 and 1,200, while the other units stay within a few hundred cells of
``qot``'s.

16.4 Outline and macros
-----------------------

The areas below use the macros' abstracts, 8.36 x 33.60 um for a table macro
and 16.72 x 84.00 um for the ring. The cells are taken on the basis of
section 7.1, as placed, since the floorplan check holds the placed
utilization: the 6,509 um2 of cells of ``qot``'s placed block (52.4% of its
core less its macros) scaled by the planned count.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - placed cells
     - 7,504
   * - eight ``fakeregfile_128x64``
     - 2,247
   * - one ``fakeram_256x128``
     - 1,404
   * - total
     - 11,156
   * - core at 53%
     - 21,049

A core of that area at 1.4 to 1 measures about 172 by 123 um. The first
synthesis and placement correct it, and the outline is then frozen at 53%
and about 1.4 to 1 and stated here.

The ring is 84 um tall, two thirds of the core height, and has every signal pin
on M4 along one long side and its supply on horizontal M4 stripes across its
width. Placed unrotated like ``qot``'s ring, at the north edge on the centre
line, it would split the band between the macro rows that holds the lanes,
the crossbar and the list. Two placements are therefore judged:

- A: unrotated at the north end of the east or west core edge, with its pins
  facing the snapshot logic, R0 at the east edge and MY at the west, since
  every signal pin lies on its west side. Its M4 stripes cross the M5 straps,
  which join it to the grid as they join the table macros. The lane pins of
  that edge take the part of the edge below it. At the north end of a core
  about 123 um tall the ring spans y = 39 to 123 um and covers most of the
  band's height at that end, so that edge's lane logic moves toward the
  centre.
- B: laid on its long side along the north edge. Its M4 signal pins then face
  south across their preferred direction, its M4 supply stripes run north to
  south, parallel to the M5 straps, so that no via forms, and the rows
  beside it are shorter than the floorplan's shortest row. With the ring
  taking 84 um of the north edge, the equal shares of section 7.2 leave about
  9.7 um for each channel and space, 6.7 um of row inside the keep-outs, and
  rows under 14 um beside a macro get no taps. This placement is taken only
  with its own supply connection, its taps and clean pin access shown at
  detailed routing.

The table pairs keep ``qot``'s facing-pair arrangement with the banks at equal
distances from the list. The candidates are judged on placed timing at SS
with the clock model, on congestion at global route and on pictures.

The floorplan derives the outline from the first synthesis on the basis of
section 7.1: 6,047 um2 of cells, 721 um2 more for the scan flops, 7% for
repair, 124 um2 of taps and 3,652 um2 of macros give a core of 20,789 um2 at
53%. On the grid of section 7.1 that is a core of 171.936 by 120.960 um
(1.42 to 1) and a die of 176.256 by 125.280 um, which both candidates placed
at 52.9% and 52.8% (run floorplan-qot32). The results of the two candidates
are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, ring upright in the north-east corner
     - B, ring lying at the north edge
   * - ``core_clk`` worst slack at placement, SS
     - +17.7 ps
     - +52.7 ps
   * - ``core_clk`` worst slack at global route
     - +30.0 ps
     - +59.1 ps
   * - global route overflow
     - 0
     - 0
   * - routing demand
     - 17.9% of resources
     - 18.9%
   * - distance of a pair's centre from the pairs' centre line
     - 32.7 um
     - 65.5 um
   * - ring supply
     - M4 stripes to the M5 straps, as the tables
     - a grid of its own, M4 to M6 by stacked vias

Both meet the limit of 5% of the period at placement, and in both the worst
path lies inside one bank, so the difference between them was not taken as an
effect of the ring. Candidate A is taken. Its ring joins the macro grid as the
table macros do and its pins are reached along M4 from the west, where B
needs its own supply grid, has pins that only a via from M5 can reach next
to the ends of its own supply stripes, puts the banks twice as far from the
list and needs 5.6% more routing. The outline of A is frozen: the die of
176.256 by 125.280 um with the ring R0 flush with the east and north core
edges, the table pairs in four equal gaps and channels of 24.354 um west of
it, and the dequeue pins on the east edge below the ring.

16.5 Budgets
------------

The timing budgets, clock targets and port budgets are those of ``qot`` at
850 MHz (section 9.1). The static drop takes 1.5 mW for each table macro and
4 mW for the ring, 16 mW in all against ``qot``'s 14 mW. The paths that grow
with the depth are the list update, whose compares fan out to 32 entries,
and the count of valid entries for the header. Placement at SS with scan,
gates, OCV and uncertainty must come within 5% of the period (58.8 ps) before
the full flow runs, and long paths found there are fixed in the RTL.

16.6 Flow
---------

One set of stage scripts builds both blocks, with a configuration variable
that selects the top, the design description, the outline, the macro
placement, the pin table, the build folder and the constraints' variables.
Stage margins, RC estimates and every closure setting are kept per block, and
``qot``'s keep their values, so its database comes out of the flow
unchanged. ``qot32``'s start from ``qot``'s values and are measured again on
its own routed block.

On the routed ``qot32`` of run release-3.0 the stated margins of 240, 85 and
50 ps cover every endpoint, which needs 161.3, 31.3 and 27.7 ps, and the
wire estimates lie within 1.3% of OpenROAD's extraction in delay and total
capacitance at placement and global route (``make BLOCK=qot32 correlate``),
so ``qot32`` keeps ``qot``'s values in its own files. Its clock tree needed
two closure settings of its own to bring ``core_clk``'s skew with OCV within
78 ps: tree buffers of SL cells and a delay stage at the clock pin of each
register gate that the tree leaves more than 8 ps early (run full-qot32-1).

17 qot32 at the 1,000 MHz grade
===============================

Release 3.1 closes ``qot32`` at 1,000 MHz on the outline, macros, pins and
function of release 3.0, so that one routed database serves both speed
grades, as for ``qot`` since release 2.0. The flow builds ``qot32`` at
1,000 MHz, and the database is signed off by ``signoff/qot32_1000.toml`` at
1,000 MHz and by ``signoff/qot32.toml`` at 850 MHz. The 1,000 MHz grade of
``qot32`` has the clocks, uncertainties, port budgets and clock targets of
``qot``'s (section 14), with the macro power of the drop check scaled to the
clock: 1.765 mW a table macro and 4.706 mW for the ring. ``qot`` stays the
database of release 2.1.

17.1 Shortfall
--------------

The table below gives the worst setup path of each group on the routed
database of release 3.0, at 850 MHz (run release-3.0) and timed again at the
same layout with the 1,000 MHz constraints (the run records' worst paths by
group of the release 3.0 database with the 1,000 MHz constraints). Paths
inside one core clock domain lose the 176.5 ps of the shorter period, and
``axi_clk`` paths 353 ps. Paths that start or end at a macro are estimates,
since the macros have a typical timing model only, which both the flow and
the sign-off derate by 10%.

.. list-table::
   :header-rows: 1
   :widths: 18 11 11 60

   * - Group
     - 850 MHz (ps)
     - 1,000 ps (ps)
     - Path and lever
   * - Macro to core
     - +106.6
     - -69.9
     - A table macro's read data (``rdata_out[39]``, 239.8 ps after its
       clock) through the bank's adder, 27 stages and 741 ps of cells, into
       ``bank[2].u_bank.result[25]``. The adder was mapped for 1,176.5 ps.
       Lever: synthesis at 1,000 ps.
   * - Core to core
     - +113.6
     - -62.9
     - ``bank[3].u_bank.far_hit`` through an OR2 of fanout 39 and the MAJI
       carry chain into ``result[35]``, 26 stages. Same lever.
   * - Gate enables
     - +113.4
     - -63.1
     - A result lane register through the list's OAI221 compare chain into
       the enable of list gate 19, 26 stages, with the gate's clock 126 ps
       ahead of the lane register's. Lever: synthesis at 1,000 ps; SLVT.
   * - Telemetry ready
     - +163.3
     - -13.2
     - ``tlm_ready`` through a buffer of fanout 39 and 130.5 ps of three
       hold buffers into ``u_snapshot.buffer_count[1]``. Lever: the repair
       at 1,000 ps, which does not stack hold buffers on a path that has no
       setup slack for them.
   * - Core to outputs
     - +171.7
     - -4.8
     - The core reset synchronizer's second stage through 11 buffer stages
       (310 ps) of a tree of fanout 24 to ``tlm_valid``. Lever: the repair
       at 1,000 ps.
   * - Event inputs
     - +184.5
     - +8.0
     - No lever needed.
   * - Test inputs, core to macro
     - +323.1, +456.1
     - +146.6, +279.6
     - No lever needed.
   * - ``axi_clk``, register gate enables
     - +693.1, +1839.2
     - +340.1, +1486.2
     - No lever needed.
   * - ``core_clk`` to ``axi_clk``, ``axi_clk`` to ``core_clk``
     - +301.8, +271.7
     - +125.3, +95.2
     - No lever needed.

The sign-off's timing checks of the same database at 1,000 MHz report a
worst setup slack of -69.9 ps, with 1,171 of 20,819 endpoints failing by
19.74 ns in all, and pass hold (sign-off timing checks of the release 3.0
database with the 1,000 MHz configuration). ``qot`` started its
grade 40 to 58 ps short on its internal groups with its ports passing, so
``qot32`` needs its internal groups about 12 to 30 ps faster than ``qot``
did, and two telemetry ports as well.

No change of pipeline depth is allowed, since both benches are locked and
the interface specification fixes the cycle of every result at the ports.
An RTL change is taken only with the path report that calls for it, must
keep every port cycle, must be selected by ``qot32``'s parameters
(``LIST_DEPTH`` above 24 or two-word ring rows) so that ``qot``'s netlist
stays that of release 2.1, and is run by ``qot32``'s bench. If three
different, well-founded attempts miss 1,000 MHz, the database of release 3.0
stays the delivered ``qot32`` at 850 MHz, and the miss is listed with its
best figure and its cause.

17.2 Budgets
------------

The budgets of ``qot`` at 1,000 MHz (section 14.1) hold for ``qot32``
unchanged, since the ports, clocks, budgets and clock targets are the same.
They are listed below by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Time for logic and wire
   * - core flop to core flop
     - 1000 - 35 = 965 ps
   * - macro read data to a bank's new word register
     - 965 - 240 = 725 ps (estimate)
   * - event or telemetry input to its port register
     - 1000 - 530 - 35 = 435 ps
   * - core flop to an output with 470 ps outside
     - 1000 - 470 - 35 = 495 ps
   * - AXI input to its ``axi_clk`` flop, or flop to AXI output
     - 2000 - 1180 - 35 = 785 ps
   * - ``axi_clk`` flop to core flop
     - 1000 - 35 - 70 = 895 ps
   * - core flop to ``axi_clk`` flop
     - 1000 - 35 + 70 = 1035 ps
   * - reset pin to its synchronizer
     - 1000 ps maximum delay, no hold check
   * - core flop to a clock gate enable, 60 ps setup, gate clock up to
       176 ps ahead of the launching flop's (trial qot32-t0)
     - 965 - 60 - 176 = 729 ps at least

The register clock crossing keeps one core period in each direction at
1,000 / 2,000 ps. ``axi_clk`` is high for one core phase in every two core
cycles (section 5), so a core flop that launches at a core edge is captured
at the next ``axi_clk`` edge no sooner than one core period later, and the
70 ps between the insertion targets of 420 and 350 ps is charged to the
crossing from ``axi_clk`` and credited to the one into it.

17.3 Area
---------

Release 3.0 placed 7,352.9 um2 of cells and taps and 3,651.6 um2 of macros in
a core of 20,797.4 um2, 52.9% (run release-3.0). The floorplan check's
ceiling of 54% allows 11,230.6 um2, so 226.1 um2 of cells is left for the
levers. The die, the macros and the pins are frozen. The table below gives
the cost of each lever on the trials of section 17.5. With ``qot32``'s own
estimates the placement holds 7,457.1 um2, 53.4%, and leaves 121.9 um2
(trials qot32-t1 to t3).

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Lever
     - Gain
     - Area
   * - Synthesis to the 1,000 ps clock
     - Synthesis maps the adders and compares for speed: 47,583 cells at
       synthesis against 46,589, with 6,018 SLVT cells against 3,131. Placed
       slack +23.5 ps at 1,000 ps, against +17.7 ps at 1,176.5 ps for
       release 3.0 (trial qot32-t0).
     - +82.7 um2 at synthesis, +97.0 um2 placed (53.4%, trial qot32-t0),
       leaving 129.1 um2
   * - SLVT, at most 35% of cells
     - Taken by synthesis and repair where a path needs it.
     - none; leakage rises
   * - Repair to the stage margins after the tree and at global route
     - Sizing and buffering of the paths that placement leaves short.
     - 2.0 to 2.5 points of utilization after placement, as in release 3.0
   * - RTL: adder, comparator or pipeline form
     - Not needed: no path report of the trials calls for one.
     - none

17.4 Clock tree
---------------

The insertion targets stay at 350 and 420 ps, with the mean within 10 ps
and every sink within 40 ps, and skew with OCV at 80 ps over every sink,
with the own target of 78 ps. Each sink's own late and early arrivals
differ by about 55 ps on ``core_clk`` and 68 ps on ``axi_clk`` at these
targets (section 14.3), so the own target leaves a nominal spread of about
23 and 10 ps. Release 3.0 met it by 0.3 ps on ``core_clk`` with the
closure settings of section 16.6, tree buffers of SL cells and a delay
stage at each register gate that the tree leaves more than 8 ps early. Both
settings stay, as do the trunk ratio, the gates' hang offsets and the
branch biases of ``qot32``'s settings.

The latency of the builder's tree below the trunk depends on the placement.
The tree step adds latency stages only while the expected mean is below the
target, and the trunk's repeaters are the only cells that take back a tree
that comes out slow, by their flavour, about 18 ps over five of them. With
``qot32``'s own estimates (section 17.6) the builder's tree came out 14.5 ps
later than on the placement with ``qot``'s (387.9 against 373.4 ps before
the trunk's trim), and ``core_clk``'s mean stayed 13.8 ps over its target
with every repeater in SL (trial qot32-t1). The trunk of ``qot32``
therefore takes a repeater every 50 um instead of 45, one fewer on its
140.6 um, which gave back 11.1 ps (376.8 ps before the trim, trial
qot32-t2). The tree still starts above the target: with every repeater in
SL the tree step expects 360.2 ps, and no latency stage is added. The mean
meets its target on the routed block (350.3 ps) because extraction reads
the tree 10.0 ps faster than the tree step's estimate. That offset was 3.0,
6.1, 9.4 and 10.0 ps on trials t0 to t3, so a tree a few ps slower than
t3's would have nothing left to take it back, and the setting is listed
with the open items.

17.5 Trials
-----------

Each trial ran the flow at 1,000 MHz from synthesis on the frozen floorplan
of release 3.0, and was judged at placement first (SS with the clock model,
scan flops, clock gates, OCV and uncertainty), where it had to come within
5% of the period (50 ps), and then on the routed block. The figures are the
flow's own reports.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 10 12 22

   * - Run
     - Change
     - Placed setup (ps), utilization
     - Routed setup, hold (ps)
     - Mean insertion, core and register clock (ps)
     - Skew with OCV, core and register clock (ps)
   * - t0
     - The 3.0 flow with the 1,000 MHz constraints in synthesis and
       layout, ``qot``'s estimates and margins
     - +23.5, 53.4%
     - +62.0, +7.7
     - 352.0, 419.5
     - 70.2, 72.8
   * - t1
     - ``qot32``'s estimates fitted on t0, margins of 130, 75 and 45 ps
       derived on t0 (section 17.6)
     - +13.3, 53.4%
     - +57.4, not kept
     - 363.8, 418.4
     - 75.3, 74.4
   * - t2
     - Trunk repeaters every 50 um (section 17.4)
     - as t1
     - +56.3, +7.8
     - 351.2, 404.0
     - 74.5, 70.6
   * - t3
     - Register clock branch bias of 18 ps for the new estimates
     - as t1
     - +56.8, +7.9
     - 350.3, 427.6
     - 74.3, 75.2

The trials are named qot32-t0 to qot32-t3 in the run records. The routed
setup and hold above are the flow's own extraction at SS and FF; paths at
the table macros are estimates on their typical models.
The sign-off's timing checks of t0 passed at both grades, with setup
+61.8 ps and hold +7.7 ps at 1,000 MHz and setup +238.3 ps at 850 MHz (run
t0, timing checks only). In every trial the worst routed setup paths are
those that the 3.0 database failed at 1,000 ps (section 17.1), now with
positive slack, so no RTL change was taken.

The trials show that the builder's tree moves with the placement. With the
new estimates (t1) it came out 14.5 ps later before any trim, of which the
shorter trunk gave back 11.1 ps (t2). The register clock's gate is hung on
the core tree, and the hang itself moves with the tree: on one placement and
one tree, the gate hung at an upper-level tree buffer with the bias of
1.5 ps (t2), where extraction read the register clock's mean 16.5 ps below
the tree step's estimate, and at a leaf buffer with the bias of 18 ps (t3),
where it read 1.9 ps above it and the mean came out 7.6 ps over its target.
The routed trim moves that mean by the flavour of one cell, a few ps. The
bias of 18 ps is thus measured on one placement, and the two passes that
disagree (t2 and t3) are listed with the open items.

17.6 Margins and estimates
--------------------------

The first trial (t0) started from ``qot``'s stage margins of 240, 85 and
50 ps and its wire estimates, since ``qot``'s placement need rose from 197 to
370 ps when it moved to 1,000 MHz. ``qot32``'s estimates were then fitted on
the routed block of t0 (``make BLOCK=qot32 fit-rc``) and its margins derived
there with them (``make BLOCK=qot32 correlate``): over the endpoints within
200 ps of the worst routed slack, placement lost up to 115.9 ps, the tree
65.6 ps and global route 34.0 ps. The margins of 130, 75 and 45 ps, each 10
to 14 ps over the loss measured on t0, were committed before the trials
that use them. On trial qot32-t3 the tree and global route needed 50.8 and
28.3 ps of them, but placement needed 325.6 ps. The AXI address inputs into
the register file's write selects carry about 350 ps of hold pads that the
shift stage adds for scan shift, which placement can't time, as in ``qot``
(section 15.4), and on t3 their routed slack of 211.8 ps (303.1 ps on t0)
put them inside the window. The placement margin is therefore stated at
335 ps, derived on t3. Placement has no timing repair, so that figure
changes no database. Results 1 and 2 of the correlation are judged on the
release build, which was never fitted on, but the release build reproduces
t3, so the placement margin is not judged there independently of the run
that it was derived on. One set is stated, for the 1,000 MHz grade that the
flow closes.

17.7 ECO stage
--------------

The scripted ECO stage times the trimmed routed block with its extraction
and repairs only what fails. Its test for work takes the worst path by
slack over every path group, as the global-route stage's near-met gate and
the scan-shift tree stage's hold line do. On every trial of ``qot32`` the stage found nothing to repair, so its repair
path is shown on a copy of the routed database with a planted setup miss
(``make BLOCK=qot32 eco-planted``): 18 cells on one path into a bank's
result register swapped to slower cells of the same footprint. The target
must see the miss, the repair touch cells, the routing come out clean and
no setup, hold or slew violation remain. On a copy of trial qot32-t0 the
stage took ``core_clk`` from -44.9 to +2.5 ps with 977 cells touched, most
of them hold buffers that its hold margin of 5 ps adds. The target runs
among ``qot32``'s own checks, so the release record gives it on the release
build.

The global-route stage's gate is shown in the same way (``make
route-planted``, among both blocks' own checks): a chain of delay buffers
longer than the cycle, marked don't-touch, goes ahead of the register that
ends the worst ``core_clk`` path in a copy of the tree's database, and the
stage must stop at its near-met bound of -25 ps (FLW 73) after repair,
reporting at least the worst clock's miss, rather than route the copy in
detail.

17.8 Verification
-----------------

``qot32``'s bench of release 3.0 is locked and unchanged. Its directed
saturation bench (``make BLOCK=qot32 saturation-qot32``) reaches the three
counter saturation branches that the locked bench leaves unreached: the
register file's ``COUNT_SATURATIONS`` and ``TOTAL_SATURATIONS``, whose
values are deposited near full scale and pushed over it by events, and the
16-bit collision counter of one queue in the queue statistics unit, which
65,540 collisions take to 0xFFFF and hold there. The bench checks the held
value, ``IRQ_STATUS.SATURATED`` and ``irq`` for the first two, and the held
value, the neighbouring queues and the absence of an interrupt for the
third. A planted fault that lets the collision counter wrap is caught by it
in both configurations of ``qot32``.

17.9 Sign-off of both grades
----------------------------

``make signoff`` builds ``qot32`` once at 1,000 MHz and runs every own check
of release 3.0 on it, at both grades where the check depends on the period:
the worst paths by group, the views of both grades timed alone, the
sparse-feed drop and the power. The abstract must equal release 3.0's, which
the own check compares with the views of release 3.0 built from its commit
(``make release-3.0-views``). ``qot``'s synthesized netlist, routed DEF and
routed netlist are compared by sha256 with those of a build of release 2.1's
commit (``make qot-equality``). The comparison runs among ``qot``'s own
checks in ``make signoff``, and its stamp is redone whenever a file under
``rtl/``, ``flow/`` or ``constraints/`` or a compared file changes, so that
``make qot-equality`` after a change of a shared script compares again. It
was seen to fail on a routed DEF with one more comment line.
