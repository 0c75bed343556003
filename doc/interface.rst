===========================
qot interface specification
===========================

1 Design
========

The queue-occupancy tracker ``qot`` receives the enqueue and dequeue events of
one 400G egress port and keeps a byte count for every flow that it holds in a
table of 1,024 entries. It keeps a sorted list of up to ``LIST_DEPTH`` large
occupants and, when a queue's total crosses its threshold, sends a copy of the
list with a time stamp on a 64-bit telemetry stream. Registers are reached over
AXI4-Lite at half the core clock.

``LIST_DEPTH`` is a parameter of the top module ``qot`` with a default of 24.
Elaboration fails for a value outside 16 to 24. The derivative ``qot32`` holds
32 entries on a wider ring and differs from ``qot`` only as section 15 states.
Everything that can be seen at
the ports and registers is specified here, and a testbench can be written from
this document alone. The architecture, floorplan and budgets are given in the
qot block specification.

2 Ports
=======

The ports are listed in the table below. A budget is the input or output delay
allowed outside the block, relative to the port's clock. The edge is the side
of the block outline on which the pin is placed.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 14 10 34

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - south-west
     - core clock ``core_clk`` (850 or 1,000 MHz, section 14), and scan clock ``scan_clk`` in shift
   * - ``rst_n``
     - in
     - 1
     - none
     - one core period max delay
     - south-west
     - core reset, asynchronous, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - none
     - one core period max delay
     - north
     - register reset, asynchronous, active low
   * - ``enq_valid``, ``enq_ready``
     - in, out
     - 1, 1
     - core_clk
     - 530, 470
     - west
     - enqueue handshake
   * - ``enq_flow``, ``enq_queue``, ``enq_len``
     - in
     - 32, 5, 14
     - core_clk
     - 530
     - west
     - enqueue event (flow ID, queue, length in bytes)
   * - ``deq_valid``, ``deq_ready``
     - in, out
     - 1, 1
     - core_clk
     - 530, 470
     - east
     - dequeue handshake
   * - ``deq_flow``, ``deq_queue``, ``deq_len``
     - in
     - 32, 5, 14
     - core_clk
     - 530
     - east
     - dequeue event
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - 1180
     - north
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - 1180
     - north
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - 1180
     - north
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - 1180
     - north
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - 1180
     - north
     - read data
   * - ``axi_phase``
     - out
     - 1
     - core_clk
     - 470
     - north
     - high in the core cycle that ends on an ``axi_clk`` rising edge
   * - ``tlm_valid``, ``tlm_ready``
     - out, in
     - 1, 1
     - core_clk
     - 470, 530
     - north
     - telemetry handshake
   * - ``tlm_last``, ``tlm_data``
     - out
     - 1, 64
     - core_clk
     - 470
     - north
     - last word of a packet, telemetry word
   * - ``irq``
     - out
     - 1
     - core_clk
     - 470
     - north
     - interrupt, active-high level
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan_clk
     - 4000 (530 in func)
     - south
     - scan enable, which also opens every register clock gate, and test
       mode, which opens the macro and ``axi_clk`` gates and bypasses the
       reset synchronizers. Both must be held low in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan_clk
     - 4000 (530, 470 in func)
     - south
     - scan chain inputs and outputs

Every AXI input is captured by an ``axi_clk`` flop and every AXI output is
driven by an ``axi_clk`` flop, with no combinational path through the block.
``enq_ready`` and ``deq_ready`` always carry the same value. ``irq`` is driven by
a core-domain flop. ``scan_out`` carries a defined value only in shift mode.
The PROT signals of AXI4-Lite are not provided.

3 Clocks and cycle numbering
============================

``core_clk`` is the clock on ``clk``. Cycle *c* is the interval between core
clock edges *c* and *c* + 1. A transfer in cycle *c* has valid and ready high in
cycle *c* and is taken at the edge that ends it.

The register clock ``axi_clk`` is made inside the block from ``core_clk`` and
has one rising edge every two core cycles, each at a core edge. ``axi_phase``
is high in the core cycle that ends on an ``axi_clk`` rising edge. An AXI
master on ``core_clk`` uses ``axi_phase`` as its clock enable. It samples the
AXI outputs and changes its own AXI outputs only at core edges that end a cycle
with ``axi_phase`` high, which gives its paths the two core periods of an
``axi_clk`` period. The phase is continuous except after the release of
either reset, which can delay the next ``axi_clk`` edge by one core cycle
(sections 13.2 and 13.3), so a master must follow ``axi_phase`` rather than
keep a phase of its own.

Operational cycle 0 is the first cycle in which ``enq_ready`` is high after a
core reset. All cycle numbers below count operational cycles from it. The
40-bit time stamp reads 0 in operational cycle 0 and increments by one every
cycle, so its value in a cycle equals the cycle's number.

4 Event ports
=============

4.1 Handshake
-------------

Each event port is a valid/ready link. Every cycle with valid and ready both
high transfers one event, and the block places no other condition on valid or
on the event fields. The events taken in one cycle form a group of one or two
events, and the enqueue comes first within a group.

Ready is one flop output for both ports and depends only on the free space of
the group buffer and on the block being operational. It never depends on
valid. Outside a core reset and its clearing, ready can be low in a cycle
only while a group that has steps left, or one that would be accepted in
that cycle, issues its first step later than its cycle *a* + 3. In which of
those cycles it is low is free. Ready is low during a core reset and the 128 clearing
cycles that follow it.

4.2 Event-order rule
--------------------

A packet's dequeue must not be presented on the dequeue port until its enqueue
has been accepted on the enqueue port. The rule holds across a core reset,
during which ready stays low for the reset and the clearing while the source
may still hold enqueues. An enqueue and the dequeue of the same packet in one
cycle break the rule.

At the ports a packet is identified by its flow, queue and length. A packet
waits from the cycle after its enqueue is accepted until its dequeue is taken.
Two waiting packets with the same flow, queue and length are interchangeable,
so a dequeue with those values may stand for either of them.

The block does not detect a broken rule. A dequeue that arrives ahead of its
enqueue saturates the total and collides in the table, and the enqueue that
follows leaves bytes that nothing removes. Note that the rule does not exclude
collisions or a count held at zero. The bytes of an enqueue that collided never
reach the table, so the packet's dequeue can collide as well, or take the
count below zero once its key has claimed the entry.

The checker ``qot_event_order_check`` asserts a necessary condition of this
rule at the ports. It is described in the qot integration notes.

5 Hash and table
================

5.1 Hash
--------

The key of an event is ``{queue[4:0], flow[31:0]}``, 37 bits. Its table index is

``index = key[9:0] ^ key[19:10] ^ key[29:20] ^ {3'b000, key[36:30]}``

and the entry lies in bank ``index[2:0]`` at row ``index[9:3]``. The examples
below were worked by hand.

.. list-table::
   :header-rows: 1

   * - flow
     - queue
     - index
     - bank, row
   * - 0x0000_0401
     - 0
     - 0x000
     - 0, 0x00
   * - 0x0000_0000
     - 1
     - 0x004
     - 4, 0x00
   * - 0x1234_5678
     - 3
     - 0x242
     - 2, 0x48
   * - 0xFFFF_FFFF
     - 31
     - 0x380
     - 0, 0x70

5.2 Table word
--------------

A table word has the layout below. A free entry is the all-zero word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - zero
   * - 59
     - valid
   * - 58:27
     - flow
   * - 26:22
     - queue
   * - 21:0
     - count, bytes

An entry is owned by key *K* when it is valid and its flow and queue equal
those of *K*.

5.3 Operations
--------------

An operation applies one event of key *K* and length *L* to one entry, with
the outcomes below. The word after the operation is its result.

.. list-table::
   :header-rows: 1
   :widths: 14 22 44 20

   * - Operation
     - Entry before
     - Entry after
     - Counted
   * - enqueue
     - free
     - claimed, valid with owner *K* and count *L*
     -
   * - enqueue
     - owned by *K*
     - count + *L*, held at 4,194,303 (2\ :sup:`22` - 1)
     - a count saturation when the sum exceeds 4,194,303
   * - enqueue
     - owned by another key
     - unchanged
     - a collision
   * - dequeue
     - owned by *K*
     - count - *L*, held at 0, and the entry is freed when the count is 0
     - a count saturation when *L* exceeds the count
   * - dequeue
     - free, or owned by another key
     - unchanged
     - a collision
   * - refresh
     - any
     - unchanged
     -

An enqueue of length 0 claims a free entry with a count of 0, and the entry
stays valid until a dequeue frees it. A dequeue of length 0 frees an owned
entry whose count is 0. Collisions and saturations are counted per event, and
a collision is also counted against the event's queue.

Two events of one group with the same index form a merged pair, even when their
keys differ. The enqueue is applied to the entry and the dequeue to the result,
in one operation, and each event is judged against the word that it sees.

The table behaves as if every step completed before the next one started, so
every operation sees the results of all earlier steps.

6 Issue schedule
================

A group is applied to the table in steps. Every operational cycle issues one
step, which holds up to one enqueue and one dequeue, or a refresh, or nothing.
The step issued in cycle *s* is called step *s*. Groups issue in the order in
which they were accepted, by these rules:

- A group accepted in cycle *a* issues its first step in cycle
  max(*a* + 3, last step of the previous group + 1).
- A group whose two events have different indices in the same bank is split.
  Its enqueue issues in cycle *x* and its dequeue in cycle *x* + 1.
- Every other group is one step. A merged pair is one operation in one step.

The split is the only stall.

The effects of a group become visible in the cycles listed below, with *t* =
*s* + 4 the list cycle of step *s*.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Visible effect
   * - *a*
     - group accepted at the ports
   * - *a* + 1
     - ``ENQ_EVENTS`` and ``DEQ_EVENTS`` count the group's events
   * - *s*
     - step issued, and the totals take its events at the end of the cycle,
       against the thresholds held in cycle *s*
   * - *s* + 1
     - ``TOTAL[q]`` shows the step, and ``TOTAL_SATURATIONS`` counts and
       ``IRQ_STATUS.SATURATED`` is set for a total held at its end
   * - *s* + 3
     - ``COLLISIONS``, ``COUNT_SATURATIONS`` and ``QUEUE_COLLISIONS[q]``
       count, and ``IRQ_STATUS.SATURATED`` is set for a table count held at
       its end
   * - *t* = *s* + 4
     - the list holds the step's update, and a crossing of the step is taken
       or dropped, counted in ``SNAPSHOTS_TAKEN`` or ``SNAPSHOTS_DROPPED`` and
       flagged in ``IRQ_STATUS``
   * - *t* + 1 to *t* + ``LIST_DEPTH`` + 1
     - a taken snapshot is written to the ring and the shadow is busy

A count made in a cycle, and a status bit set in it, show in their
registers from the next cycle on. An
accepted event reaches the list seven cycles after its acceptance cycle when
no group waits ahead of it.

7 Refresh
=========

A refresh pointer *P* of 10 bits is 0 after a core reset. In every operational
cycle *s*, a refresh of index *P* rides in the dequeue lane of step *s* when

- ``CTRL.REFRESH_EN`` is 1 in cycle *s*, and
- step *s* has no dequeue, and
- step *s* has no enqueue, or bank(*P*) differs from the bank of its enqueue.

*P* then increments modulo 1,024. Otherwise *P* holds. A refresh reads the
entry and changes nothing in the table, the totals or the counters. Its result
goes to the list like every other result, which puts back an entry that was
pushed out of the list and has had no event since. An idle block refreshes the
whole table in 1,024 cycles.

8 Per-queue totals and crossings
================================

Each of the 32 queues has a 24-bit total. Every accepted event updates its
queue's total at its own step, collisions included. An enqueue adds *L* and
holds at 16,777,215 (2\ :sup:`24` - 1), and a dequeue subtracts *L* and holds at
0. Each time a total is held at either end, ``TOTAL_SATURATIONS`` counts one.
Reaching a limit exactly is not a saturation. Within one step the enqueue is
applied before the dequeue, also when both belong to the same queue.

A crossing is an enqueue that takes its queue's total from below
``THRESHOLD[q]`` to at or above it. A threshold of 0 never crosses. The reset
value 0xFF_FFFF crosses only when an enqueue takes the total to full scale.
There is at most one crossing per step.

9 List
======

The list holds up to ``LIST_DEPTH`` entries of {index, flow, queue, count},
ordered by count from largest to smallest, and by lower index between equal
counts. The valid entries occupy positions 0 to *n* - 1.

The list is updated once per step with the step's results, which number 0, 1
or 2 and always have different indices. Every list entry whose index equals a
result's index is removed first. Then every result whose entry is valid is
inserted, the list is sorted, and the first ``LIST_DEPTH`` entries are kept. A
merged pair gives one result, the final word. A split group gives one result in
each of its two steps. The list is not the true top ``LIST_DEPTH`` at every
moment, and this rule alone defines it.

The example below shows why the steps matter. A full list holds B at 1,500
bytes and, as its lowest entry, C at 600. One group enqueues 1,000 bytes for a
new flow A and dequeues 1,500 bytes from B, which frees B. The table gives the
list after each step, with L the list before the group.

.. list-table::
   :header-rows: 1

   * - Group
     - List after the group
   * - unsplit, one step
     - L - B + A, full, C kept
   * - split, step of A
     - L + A - C, full
   * - split, step of B
     - L - B - C + A, one position free

10 Snapshots, ring and telemetry
================================

10.1 Snapshots
--------------

A crossing in step *s* is decided in its list cycle *t* = *s* + 4. It is taken
when the shadow is free in cycle *t* and fewer than ten ring slots are in use.
The list of cycle *t* is then copied into the shadow, with a header holding the
time stamp of cycle *t*, the queue of the crossing and the number *n* of valid
list entries. ``SNAPSHOTS_TAKEN`` counts it and ``IRQ_STATUS.TAKEN`` is set.
Otherwise the crossing is dropped, ``SNAPSHOTS_DROPPED`` counts it and
``IRQ_STATUS.DROPPED`` is set. A dropped crossing is never retried.

The shadow writes ``LIST_DEPTH`` + 1 words to the next ring slot, one word a
cycle, at the ends of cycles *t* + 1 to *t* + ``LIST_DEPTH`` + 1. Slot *k*
starts at ring word address *k* x (``LIST_DEPTH`` + 1). The shadow is busy in
cycles *t* + 1 to *t* + ``LIST_DEPTH`` + 1, so a crossing whose list cycle falls
in that window is dropped and one at *t* + ``LIST_DEPTH`` + 2 can be taken.

A slot is in use from its copy until its last word has been read out of the
ring. Ring writes take the single port ahead of telemetry reads. Slots are
used and sent in order. Whether a crossing finds all ten slots in use depends
on telemetry back-pressure and on the ring's internal reads, whose cycle is not
specified. A testbench checks that case by the counts of taken and dropped
crossings and by the order of the packets.

10.2 Telemetry words
--------------------

A packet is a header word followed by ``LIST_DEPTH`` entry words. Entry word *i*
carries list position *i*. Bit 63 tells a header from an entry, so a receiver
can find the next header after a cut packet. The header word has the layout
below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1
   * - 62:54
     - zero
   * - 53:48
     - *n*, valid list entries
   * - 47:45
     - zero
   * - 44:40
     - queue of the crossing
   * - 39:0
     - time stamp of the list cycle *t*

The entry word has the layout below. Entry words at positions *n* and above
are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:59
     - zero
   * - 58:27
     - flow
   * - 26:22
     - queue
   * - 21:0
     - count

The table index is not sent, because it follows from the flow and queue by the
hash.

10.3 Telemetry handshake
------------------------

``tlm_valid``, ``tlm_ready``, ``tlm_data`` and ``tlm_last`` form a valid/ready
stream. Once ``tlm_valid`` is high, it stays high and ``tlm_data`` and
``tlm_last`` stay stable until the word is taken. The only exception is a core
reset, which drops ``tlm_valid`` at its assertion edge. ``tlm_last`` is high on
the last entry word of a packet. A packet cut by a core reset ends without
``tlm_last``. The delay between a crossing and its packet's first word is not
specified, and only the order of the words is.

11 Registers
============

11.1 Access rules
-----------------

The registers are 32 bits wide at word addresses of a 12-bit byte address
space. Address bits 1:0 are ignored. The rules below apply to every access.

- Every response is OKAY (``2'b00``).
- An unmapped address reads as 0. A write to a read-only or unmapped address
  is ignored.
- ``s_axi_wstrb`` selects the bytes written. A W1C or clear bit acts only when
  its byte is selected.
- The slave handles one transaction at a time. ``s_axi_awready`` and
  ``s_axi_wready`` rise together, once both AW and W are valid.
  ``s_axi_arready`` rises once AR is valid while AW and W are not both
  valid, so an idle slave holds every ready low.
- A write is pending when AW and W are both valid with their readies low,
  and a read when AR is valid with ``s_axi_arready`` low.
- When a write and a read are both pending at one ``axi_clk`` edge, the write
  is performed first and the read returns data from after it.
- A write is performed at the ``axi_clk`` edge after the one at which it is
  taken, at which ``s_axi_bvalid`` rises unless a register reset holds it
  low (section 13.2). A configuration
  register holds the new value from that edge, and the
  core domain sees a write to a core register as a pulse in the core cycle that
  begins at that edge.
- ``s_axi_rdata`` holds the value that the register had in the core cycle that
  ends at the ``axi_clk`` edge at which ``s_axi_rvalid`` rises.

11.2 Register map
-----------------

The registers are listed below. The domain tells which reset returns a
register to its reset value (section 13).

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - Address
     - Name
     - Access
     - Domain
     - Contents and reset value
   * - 0x000
     - ``ID``
     - RO
     -
     - 0x514F_5402; [7:0] is the revision (0x01 in release 1.1)
   * - 0x004
     - ``PARAMS``
     - RO
     -
     - [7:0] ``LIST_DEPTH``, [15:8] ring slots (10), [23:16] banks (8);
       0x0008_0A18 for ``LIST_DEPTH`` 24
   * - 0x008
     - ``CTRL``
     - RW
     - register
     - [0] ``REFRESH_EN``, reset 1
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - register
     - [0] ``DROPPED``, [1] ``TAKEN``, [2] ``SATURATED``, reset 0
   * - 0x010
     - ``IRQ_STATUS``
     - RO, W1C
     - core
     - [0] ``DROPPED``, [1] ``TAKEN``, [2] ``SATURATED``, sticky, reset 0
   * - 0x014
     - ``STATUS``
     - RO
     - core
     - [0] ``OPERATIONAL``, [1] ``SHADOW_BUSY``, [7:4] ring slots in use
   * - 0x018
     - ``COUNTER_CLEAR``
     - WO
     - core
     - writing 1 to [0] clears the counters at 0x020 to 0x038 and every
       ``QUEUE_COLLISIONS[q]``; reads 0
   * - 0x020
     - ``ENQ_EVENTS``
     - RO
     - core
     - accepted enqueue events
   * - 0x024
     - ``DEQ_EVENTS``
     - RO
     - core
     - accepted dequeue events
   * - 0x028
     - ``COLLISIONS``
     - RO
     - core
     - collisions of all queues
   * - 0x02C
     - ``COUNT_SATURATIONS``
     - RO
     - core
     - table count saturations
   * - 0x030
     - ``TOTAL_SATURATIONS``
     - RO
     - core
     - per-queue total saturations
   * - 0x034
     - ``SNAPSHOTS_TAKEN``
     - RO
     - core
     - crossings copied to the ring
   * - 0x038
     - ``SNAPSHOTS_DROPPED``
     - RO
     - core
     - crossings dropped
   * - 0x03C
     - ``STAMP_LOW``
     - RO
     - core
     - time stamp [31:0]
   * - 0x100 + 4\ *q*
     - ``THRESHOLD[q]``
     - RW
     - register
     - [23:0] threshold of queue *q*, reset 0xFF_FFFF
   * - 0x200 + 4\ *q*
     - ``TOTAL[q]``
     - RO
     - core
     - [23:0] total of queue *q*
   * - 0x300 + 4\ *q*
     - ``QUEUE_COLLISIONS[q]``
     - RO
     - core
     - [15:0] collisions of events of queue *q*

Bits not listed read as 0. Core-domain registers reset to 0.

11.3 Counters and interrupt
---------------------------

The counters at 0x020 to 0x038 are 32 bits wide and ``QUEUE_COLLISIONS[q]`` is
16 bits wide. Every counter holds at its largest value instead of wrapping. A
counter can count two events in one cycle (one per lane) and counts in the
cycles given in section 6.

``IRQ_STATUS.SATURATED`` is set in every core cycle in which
``COUNT_SATURATIONS`` or ``TOTAL_SATURATIONS`` counts an event, that is, in
which a table count or a per-queue total is held at its end. It is set whether
or not that counter is itself held at its largest value, and reads 1 from the
next core cycle. Like bits 0 and 1, it is cleared by writing 1 to it, and a
write of ``COUNTER_CLEAR`` leaves it unchanged.

``irq`` is the OR over all three bits of ``IRQ_STATUS & IRQ_ENABLE``, registered
in the core domain, so it follows a change of either register one core cycle
later.

Release 1.1 reads ``ID`` as 0x514F_5401, and its bit 2 of ``IRQ_ENABLE`` and
``IRQ_STATUS`` reads 0 and ignores writes. Software tells the blocks apart by
``ID[31:8]`` (0x514F54 for ``qot``, 0x513332 for ``qot32``) and the releases
of one block by ``ID[7:0]``.

12 Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says the order is free, a testbench must accept
either order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Enqueue and dequeue of one group on the same entry
     - One merged operation, enqueue first, one list result (section 5.3).
       Both events are counted.
   * - Enqueue and dequeue of one group in the same bank, different rows
     - Split into two steps, enqueue first. Later groups wait one cycle, and
       the list is updated twice.
   * - Events of successive steps on one entry
     - Each step sees the results of every earlier step.
   * - Enqueue and dequeue of one queue in one group
     - The total takes the enqueue first and the crossing is judged on it.
       The dequeue is applied after.
   * - Refresh and an event of the same step
     - A refresh never shares a step with a dequeue or the bank of an
       enqueue, so they never meet on an entry.
   * - Crossing while the shadow is busy or all ten slots are in use
     - The crossing is dropped and counted and ``IRQ_STATUS.DROPPED`` is set.
       The event itself is applied as usual.
   * - Telemetry back-pressure
     - ``tlm_valid`` holds its word. Slots stay in use, and crossings that find
       ten slots in use are dropped. The event ports never wait for telemetry.
   * - Ring write and telemetry read in one cycle
     - The write takes the port and the read waits. The cycle at which a
       telemetry word appears is free, and the order of words is fixed.
   * - W1C of ``IRQ_STATUS`` and a set of the same bit in one core cycle
     - The set wins and the bit stays 1. For ``SATURATED`` the set is a
       saturation event counted in that cycle.
   * - ``COUNTER_CLEAR`` and a saturation event in one core cycle
     - The clear leaves ``IRQ_STATUS.SATURATED`` alone, so the event sets it,
       and the cleared counter ends at that cycle's increments.
   * - Saturation event while ``COUNT_SATURATIONS`` or ``TOTAL_SATURATIONS``
       holds its largest value
     - The counter stays held and ``IRQ_STATUS.SATURATED`` is set.
   * - ``COUNTER_CLEAR`` and increments in one core cycle
     - Each counter ends at that cycle's increments, so no event is lost.
   * - Write of ``THRESHOLD[q]`` or ``CTRL`` and a step that uses it
     - Step *s* uses the value held in cycle *s*. The new value is held from
       the edge at which the write is performed.
   * - AXI read of a register that the core changes
     - The read returns the value of the core cycle that ends at the edge at
       which ``s_axi_rvalid`` rises.
   * - AXI write and read pending together
     - The write is performed first and the read returns data from after it.
   * - AXI write to a read-only register
     - Ignored, with an OKAY response.
   * - AXI access to a core register during a core reset or clearing
     - Reads return the reset value (0). Writes to ``IRQ_STATUS`` and
       ``COUNTER_CLEAR`` have no effect. The transfer completes normally.

13 Resets
=========

13.1 Core reset alone
---------------------

``rst_n`` is synchronized to ``core_clk``. The core domain is in reset from the
edge *E* at which the synchronized reset ``core_reset`` asserts, two or three
core edges after ``rst_n`` falls. ``enq_ready``, ``deq_ready`` and
``tlm_valid`` fall at *E*. Transfers taken at or before *E* after ``rst_n`` fell
leave no trace in the tracking state, because a core reset clears all of it.
Telemetry words taken before *E* are valid words of their packet.

A core reset clears the table, the list, the totals, the counters,
``IRQ_STATUS``, the ring and its pointers, the shadow, the time stamp, the
group buffer, the pipeline and the refresh pointer. The configuration
registers (``CTRL``, ``IRQ_ENABLE``, ``THRESHOLD[q]``) keep their values and
can be written during the reset. While the core domain is in reset and while it
clears, the core-domain registers read as 0, and ``irq`` is low from cycle
*E* + 1. The AXI slave works throughout.

``core_reset`` falls two or three core edges after ``rst_n`` rises. In the first
cycle *D* in which it is low, the block starts to write every table row to zero,
all eight banks at once, in 128 cycles. Operational cycle 0 is cycle *D* + 128.
An event presented in operational cycle 0 is taken in that cycle and processed
like any other.

13.2 Register reset alone
-------------------------

``s_axi_aresetn`` passes a two-flop synchronizer on ``core_clk`` and becomes
``axi_reset_sync``, which asserts two or three core edges after the pin falls
and is also held one cycle later as ``axi_reset_held``. A two-bit shift
register loads 11 in every cycle in which either of them is high, and
otherwise shifts one place towards its upper bit in each cycle in which
``axi_phase`` is high, so at each ``axi_clk`` edge. The register reset is
``axi_reset`` = ``axi_reset_sync`` or the shift register's upper bit. The pin
must be held low over at least two ``axi_clk`` rising edges, as AXI asks of an
interface reset, so that a master that follows ``axi_phase`` sees
it too. The block's own stretch covers a shorter pulse on its side, but a
master that misses the reset then waits for a response that has been
withdrawn. Let *R1* be the first ``axi_clk`` rising edge at which
``axi_reset`` is asserted and *R2* the next one. The AXI handshake flops clear
on ``axi_reset`` and the rest of the register domain on ``axi_reset`` one
``axi_clk`` edge late.

- At *R1* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
  ``s_axi_bvalid`` and ``s_axi_rvalid`` fall. A response whose handshake
  completes at *R1* is delivered. A response still pending is withdrawn.
- Every request taken at or before *R1* is performed, and none gets a response
  after *R1*. A write to ``IRQ_STATUS`` or ``COUNTER_CLEAR`` then acts in the
  core domain, one taken at *R1* in the core cycle that begins at *R2*, and a
  write to a configuration register is overridden at *R2*.
- At *R2* the rest of the register domain returns to its reset values.
  ``CTRL`` reads 1, ``IRQ_ENABLE`` 0 and every ``THRESHOLD[q]`` 0xFF_FFFF, and
  ``irq`` falls one core cycle later.
- While ``axi_reset`` is asserted, all AXI readies and valids are low and no
  request is taken.
- Tracking runs on. Events, totals, counters, the list and telemetry are not
  affected, apart from the new thresholds and refresh enable.

``axi_clk`` keeps running at half the core clock during both resets. Let *F*
be the first core cycle in which ``axi_reset_sync`` is low after being high.
``axi_phase`` is low in cycle *F* + 1. This can delay one ``axi_clk`` edge by
one core cycle, so successive ``axi_clk`` edges are never less than two core
cycles apart, and ``axi_phase`` continues from the new phase. Each release
delays the next edge by at most one core cycle, and two releases in successive
cycles (of the two resets) delay it by two. ``axi_reset`` stays asserted over
the next two ``axi_clk`` rising edges after cycle *F*, which fall in cycles
*F* + 3 and *F* + 5 when no other release intervenes. A master must use
``axi_phase`` as its clock enable (``axi_clk`` is not a port), so that it
follows the change without losing a cycle of its own.

After ``axi_reset`` falls, the slave is idle with its readies low. A request
presented in the first ``axi_clk`` cycle after the reset is taken at a later
edge and performed normally, against the reset values of the configuration
registers.

13.3 Both resets and scan
-------------------------

The two resets are independent, and either may be asserted while the other is
active. The end of a core reset moves the ``axi_clk`` phase in the same way as
the end of a register reset: in the first core cycle *F* in which
``core_reset`` is low after being high, ``axi_phase`` is low in cycle *F* + 1,
and the register domain carries on without a reset. Either reset thus gives the
divider a known phase, also when it is held from power-up.

Each pin must be held low over at least three core edges with ``test_mode``
low, so that its synchronizer and held copy see the assertion. The
synchronizers sample the pins in ``test_mode`` too, but the block then takes
its resets from the pins directly.

At power-up, and after a scan test, both resets must have been asserted and
released before the first event is presented, because tracking reads the
configuration registers (``CTRL``, ``THRESHOLD[q]``) of the register domain. A
domain whose pin stays high from power-up is never reset, and its outputs are
unknown until it is. The scan leaves every flop, the ``axi_clk`` divider
included, in an unknown state.

In a four-state simulation with a pin held low from power-up, ``axi_phase``
and ``axi_clk`` are unknown until cycle *F* + 1 of the first release, and the
register domain until the first ``axi_clk`` edge after that, at *F* + 3, at
which ``axi_reset`` is still asserted. ``enq_ready``, ``deq_ready`` and ``tlm_valid`` are
known from the edge at which ``core_reset`` first asserts, and ``irq`` from the
edge after it. ``tlm_data`` and ``tlm_last`` are
defined only while ``tlm_valid`` is high.

14 Speed grades
===============

The block is delivered as one layout that serves two speed grades. They differ
only in the core clock's period and in what follows from it, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 850 MHz grade
     - 1,000 MHz grade
   * - ``core_clk`` period
     - 1176.5 ps
     - 1000 ps
   * - ``axi_clk``, divided by 2
     - 425 MHz, 2353 ps
     - 500 MHz, 2000 ps
   * - Reset pins, maximum delay to the synchronizers
     - 1176.5 ps
     - 1000 ps
   * - Power of each table macro and of the ring
     - 1.5 mW and 2 mW
     - 1.765 mW and 2.353 mW

Everything else holds at both grades:

- Timing at SS, 0.63 V, 100 C with 5% OCV on cells and nets and 10% on the
  macros, hold also at FF, with 35 ps of setup and 10 ps of hold uncertainty.
  The scan clock runs at 100 MHz, and in shift mode the reset pins are held
  to 1000 ps.
- The port budgets of section 2 in absolute time: 530 ps input delay on the
  event ports and ``tlm_ready``, 470 ps output delay on the telemetry port,
  ``irq`` and ``axi_phase``, and 1180 ps both ways on AXI4-Lite. The
  neighbouring blocks and the chip's wires are the same for both grades.
- Clock insertion delay of 350 ps on ``core_clk`` and 420 ps on ``axi_clk``,
  with a skew of at most 80 ps over every sink of a clock.
- The outline of 162.00 x 118.80 um, with every pin on the edge and track of
  release 1.2 and the clock at the south-west corner.
- A static IR drop of at most 2% on each rail, with the macro power of the
  grade.
- A throughput of at least 1.75 updates per cycle, and the function of this
  specification, ``ID`` reading 0x514F_5402.

Every result is given by cycle in this specification, so it is the same at
both grades.


15 Derivative qot32
===================

15.1 Design
-----------

``qot32`` is ``qot`` with a list of 32 entries, for ports whose telemetry asks
for the 32 largest occupants. Ten snapshots of 33 words do not fit the
256-word ring of ``qot``, so ``qot32`` keeps its snapshots in a ring of 256
rows of two 64-bit words. Its ports, port budgets, clocks, modes, table, hash,
issue schedule, list rules, registers and resets are those of ``qot``, and
every section of this specification holds for it with ``LIST_DEPTH`` 32,
except where this section says otherwise. It is closed at both grades of
section 14, the 850 MHz and the 1,000 MHz grade.

``LIST_DEPTH`` is a parameter of the top module ``qot32`` with a default of
32, and elaboration fails for a value outside 16 to 32. The top modules have
further parameters that fix the ring's row width and ``ID`` of each block.
They must not be overridden. The table below lists what tells the two
blocks apart at their defaults.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``qot``
     - ``qot32``
   * - ``LIST_DEPTH``, default and range
     - 24, 16 to 24
     - 32, 16 to 32
   * - Ring
     - 256 rows of one word
     - 256 rows of two words
   * - Words of a packet
     - 25
     - 33
   * - Rows of a ring slot
     - 25
     - 17
   * - Shadow busy after list cycle *t*
     - *t* + 1 to *t* + 25
     - *t* + 1 to *t* + 17
   * - ``ID``
     - 0x514F_5402
     - 0x5133_3201
   * - ``PARAMS``
     - 0x0008_0A18
     - 0x0008_0A20
   * - Power of the ring for the IR drop
     - 2 mW
     - 4 mW

15.2 Ring rows and slots
------------------------

A ring row holds two words, the even word of the packet in bits 63:0 and the
odd word in bits 127:64. A slot holds the *W* = ``LIST_DEPTH`` + 1 words of a
packet in *R* = ceil(*W* / 2) rows, 17 at the default depth, and slot *k*
starts at row *R* x *k*, so the ten slots take rows 0 to 169. Row *j* of a
slot holds words 2 x *j* and 2 x *j* + 1 of its packet, word 0 being the
header. When *W* is odd, as at the default depth, the last row holds one
word of the packet, because the ring has no write mask and every write is a
whole row, and its other half is never sent.

15.3 Snapshots
--------------

A crossing is taken or dropped as in section 10.1. The shadow writes the *R*
rows of a taken snapshot to the next ring slot, one row a cycle, at the ends
of cycles *t* + 1 to *t* + *R*, and is busy in those cycles. A crossing whose
list cycle falls in *t* + 1 to *t* + *R* is dropped, and one at *t* + *R* + 1
can be taken. At the default depth these are *t* + 1 to *t* + 17 and *t* +
18. Ring writes take the single port ahead of telemetry reads.

The header's *n* field (bits 53:48) reads 32 when every list entry is valid.
Entry words at positions *n* and above are zero, as in section 10.2.

15.4 Telemetry
--------------

A packet is a header word followed by 32 entry words, and ``tlm_last`` is high
on entry word 31, the packet's 33rd word. The ring is read a row at a time.
The even word of the row is sent first, and the odd word waits in a row
buffer until it is sent. The handshake of section 10.3 holds for each word: with back-pressure
on either word of a row, ``tlm_valid`` stays high and ``tlm_data`` and
``tlm_last`` stay stable until the word is taken. Only the order of the words
is specified, as for ``qot``.

A core reset that asserts while a packet is being sent cuts it as in section
10.3, also between the two words of a row: the packet ends without
``tlm_last``, its remaining words are never sent, and the next packet after
the reset is that of the first crossing taken after it.

15.5 Registers
--------------

``ID`` reads 0x5133_3201, of which [7:0] is the revision (0x01). ``PARAMS``
reads 0x0008_0A20: ``LIST_DEPTH`` 32, ten ring slots and eight banks. Every
other register is that of section 11.

15.6 Grade
----------

``qot32`` is closed at both grades of section 14, at the outline and pins
given in its integration notes. For the static IR drop each table macro
draws 1.5 mW at the 850 MHz grade and 1.765 mW at the 1,000 MHz grade, and
the ring 4 mW and 4.706 mW. Its throughput and every result of this
specification that is given by cycle are those of ``qot``.
