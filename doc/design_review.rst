=====================
qot design review
=====================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. The findings that held are listed below with their failing case, severity,
the fix taken into the specification and the test or run that covers them.
Findings R12 to R15 come from a second review of the plan. R16 comes from a
review of the signed-off block, whose fix changed the register clock divider,
and R17 to R23 from the review of the changed clocking and reset section that
followed. R24 to R32 come from the review of the register clock gating plan
(plan section 5.1), made before the RTL changed, from the statement of work,
the interface specification and plan sections 5, 6 and 9.3. That review was made apart from the change, from the statement of
work and the changed sections alone (plan section 5 and interface
specification section 13), working the reset edges and the divider's phases
cycle by cycle.

R33 to R40 come from the review of the release 1.2 ECO (plan section 13)
against the statement of work and interface specification sections 6 and 11
to 13. It was made on the RTL change, the gate patch, the ECO stage and its
outputs, and the netlists of release 1.1 and of the ECO. The set and W1C clear
of ``SATURATED`` in one core cycle, with and without ``COUNTER_CLEAR``, each
reset alone in mid-traffic with an access in the first cycle after it, and the
polarity of every 1.1 net that the gate patch names were worked through on
both netlists and agree with the RTL change. The next state of each new flop
and of ``irq`` is 0 while its reset is asserted, whatever its other inputs,
so an unknown flop clears at reset. The rows below are what did not hold.

R41 onwards come from the review of the 1,000 MHz grade (plan section 14)
against the statement of work and interface specification sections 3, 13 and
14. It was made on the RTL of release 2.0, whose one change is the folded 1.2
change in ``qot_csr``, the constraints of both grades, the path table and
clock report of the routed trial t1, and the sign-off timing of t0 at both
grades. Trial t1 was also timed again with OpenSTA at both grades, and no
trial was rerun. The following was worked through and holds. The generated
register clock (edges 1, 2 and 5 of ``core_clk``) gives the paths between the
two clocks one core period in either direction, 1,000 ps, which the read data
(section 11.1) and a configuration write used by the next step (section 12)
both need. In t1 the worst is +289.8 ps from ``core_clk`` to ``axi_clk`` and
+215.9 ps back, with hold at +27.3 and +30.8 ps. The divider's phase after a
core reset alone, a register reset alone, and both released together or in
successive cycles, agrees with sections 13.2 and 13.3 cycle by cycle, with no
``axi_clk`` period shorter than two core cycles. Hold at FF of t1 is the same
under the constraints of both grades (+5.7 ps worst, crossings as above, the
divider's gate enable +113.8 ps), the reset pins are excluded from hold by
design in both modes, and shift hold is +10.7 ps. Every enable of a register
gate on ``axi_clk`` comes from ``axi_clk`` flops and has two core periods
(+1442.6 ps), the core gate enables, the list gates among them, have +113.6 ps
against the gate's early clock, and every gate is the kit's latch-based gate,
whose output cannot glitch on an enable that meets setup and hold. The
constraints of the 1,000 MHz grade keep the port budgets in absolute time and
bound the reset pins to 1,000 ps, t1 holds spare flops on both clocks (14 on
``axi_clk``), and the throughput target is stated per cycle, so the bench's
figure serves both grades.

J1 to J6 come from the review of the plan of the derivative ``qot32``
against the statement of work, the limits of ``qot32`` and the interface
specification, snapshot RTL, floorplan script and sign-off configuration of
release 2.1. R56 onwards come from the review of the interface specification
section 15, the block specification section 16 and every RTL change of
``qot32`` against release 2.1, made apart from that work. It worked through
a snapshot unit testbench of its own, 36 runs of 200,000 cycles at depths 16,
17, 24, 25, 31 and 32 on the two-word ring and 16 and 24 on the one-word
ring, with random lists, crossings, back-pressure and resets (at depth 32
about 5,000 snapshots a run, 190 core resets between the two words of a row,
300 during a shadow write, 455 crossings at *t* + 17 dropped and 396 at *t* +
18 taken, 287 ring wraps up to row 169). The following holds. The guard
elaborates ``qot`` at 16 and 24 only and ``qot32`` at 16 to 32, and stops a
top with the other block's row width in the ring wrapper. ``ID`` and
``PARAMS`` read 0x514F_5402 and 0x0008_0A18 on ``qot`` and 0x5133_3201 and
0x0008_0A20 on ``qot32``. The word and entry counters are five bits up to a
depth of 31 and six at 32, with *n* in bits 53:48 and bit 53 zero in
``qot``. The snapshot unit at depth 24 and one word a row was proved equal
to release 2.1's by an equivalence run of its own. Every new register of
eight bits or more is behind a gate that opens on ``scan_en``. The ring's
LEF agrees with the plan's claims on its size, pins and supply stripes.

K1 to K6 come from the review of the plan of ``qot32``'s 1,000 MHz grade
against the statement of work, the locked limits of that grade and the
records of release 3.0. R69 onwards come from the review of plan section 17
and of every change made for that grade, made apart from that work: the
constraints, design description and sign-off configuration of the grade,
``qot32``'s layout settings, margins and estimates, the clock tree stage,
the release, abstract comparison and equality targets, and the directed
saturation bench with its target and planted fault. It was made on the
builds of trials t0 to t3, the correlation report of t0, the path records
of the release 3.0 database at both grades and the timing-only sign-off
runs of that database and of t0. No flow or sign-off was run for the
review. The following was worked through and holds. The constraints of the
grade set the 1,000 ps period and the ring's macro before they read
``qot``'s file, which clears both at its end. The locked limits agree with
plan section 17 (1.765 and 4.706 mW for the drop, a 1,000 ps bound on the
reset pins, a size ratio of 1.0, a die goal of 22,085 um2 that the die of
22,081.4 um2 meets and a die one site wider, 22,088.1 um2, fails) and
relax no target of the statement of work. The two ``qot32`` configurations
differ only in their limits, design description, functional constraints
and the grade of the fast model's planted fault, as ``qot``'s two do. The
figures of sections 17.1 and 17.3 and the table of section 17.5 agree with
the path records, the sign-off runs and the flow's reports. The change to
the clock tree stage gives ``qot`` its 45 um trunk spacing as before. The
saturation bench takes queue 12's collision counter through 65,540
collisions to 0xFFFF, fails on the planted wrap, and its coverage step
fails on an unreached arm and on a missing or garbled coverage file.

R82 to R84 come from a search of every stage and check script for the
fault of R69, a path taken as the worst that is only the first of one path
for each path group; the search read every call of ``find_timing_paths``
under ``flow/``, ``scripts/`` and ``tests/``. The calls restricted to one
clock's group (``-path_group``) and those that walk every path were found
to be sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``s_axi_aresetn`` carried the 1180 ps AXI budget into a synchronizer on
       ``core_clk``, whose next edge comes 1176 ps after launch, so the path
       failed by 39 ps before any wire. An AXI output from a core flop and an
       AXI input-to-output path failed the same way.
     - serious
     - Both resets are asynchronous, bounded by a maximum delay into their
       synchronizers and excluded from hold. Every AXI input and output has
       its own ``axi_clk`` flop.
     - early run of the constraints in CI; sign-off timing in ``func`` at the
       slow and fast corners
   * - R2
     - The event ports' registered ready stayed high for two or three edges
       after ``rst_n`` fell, so a transfer was taken at the edge at which the
       port register was reset.
     - serious
     - ``enq_ready``, ``deq_ready`` and ``tlm_valid`` are gated by the
       synchronized reset, and the specification defines the window in which
       transfers are discarded. For AXI, see R15.
     - ``test=core_reset``
   * - R3
     - If the divider's reset value closed the ``axi_clk`` gate, the register
       domain saw no edge during its reset, its synchronous resets never acted
       and a pending response survived the reset.
     - serious
     - The divider runs during the register reset and its phase is defined at
       the start of the reset (R13). Both resets are required after a scan
       test.
     - ``test=axi_reset``; four-state reset check
   * - R4
     - A core reset cleared a total of 200,000 bytes in mid-traffic, and as
       the old bytes drained the 24-bit total wrapped to 16,577,216, above any
       threshold.
     - serious
     - Totals hold at 0 and at full scale, and each saturation is counted.
     - ``test=core_reset``
   * - R5
     - A core reset after 12 of 25 words of a packet cleared the ring, and the
       next packet followed without a marker, so the receiver saw one packet
       of 37 words.
     - serious
     - Headers have bit 63 set and entry words have it clear. A cut packet
       ends without ``tlm_last``.
     - ``test=tlm_cut``
   * - R6
     - A full list held B at 1,500 and lowest C at 600. A group enqueuing
       1,000 for new flow A and dequeuing 1,500 from B left C in the list when
       unsplit and removed it when split by one bank, so a per-event bench
       failed a correct design.
     - serious
     - The list is updated once per step, removing every old copy before
       inserting the step's results. A split group is two steps.
     - ``test=list_order`` with the four list-pattern cases, split and
       unsplit, with and without a crossing
   * - R7
     - A list entry with its index took 69 bits against a 64-bit ring word,
       and at a depth of 32 ten slots needed 330 of the 256 ring words.
     - serious
     - Entry words carry {flow, queue, count} in 59 bits. ``LIST_DEPTH`` is
       limited to 16 to 24 and elaboration fails outside it.
     - ``test=snapshot``; elaboration at 25, which must fail; cell count of
       the first synthesis with its depth
   * - R8
     - The table macro's Liberty gives 1.345 pJ per clock edge, 4.6 mW per
       macro ungated on top of the stated 1.5 mW, about three times the macro
       current that the grid was planned for.
     - serious
     - The stated figures are kept and the analysis stays conservative. Every
       macro clock is gated by its access.
     - sign-off power and static drop on the routed block with the activity
       of ``test=workload``
   * - R9
     - A 50 ps early clock tap for the macros left 30 ps of the 80 ps skew
       for about 9,500 flops.
     - minor
     - No early tap. Skew covers every sink, macro clock pins included, and
       macro hold is met by delay on their inputs.
     - skew script on the routed block
   * - R10
     - The planned outline of 172 by 123 um held 11,950 um2 at 56.5%, not
       53%.
     - minor
     - The core is sized from 22,550 um2 at 1.4 to 1 and corrected from the
       first placed netlist.
     - floorplan check in CI
   * - R11
     - The plan named Verilator as the only simulator of the bench, while the
       team's simulator is another one and the sign-off runs the bench in
       Verilator.
     - minor
     - The bench runs in both.
     - bench runs in CI and in the sign-off
   * - R12
     - Flow X put 10,000 bytes into queue 3, which then paused. 24 flows of
       other queues reached 20,000 bytes, pushed X out of the list and drained
       to 128 bytes each. A 64-byte enqueue then crossed queue 3's threshold,
       and the snapshot showed none of the flows of queue 3.
     - serious
     - A refresh pointer reads one table entry in every step whose dequeue
       lane is free and sends the result to the list like any other, so an
       idle table is swept in 1,024 cycles (``CTRL.REFRESH_EN``).
     - ``test=refresh``; the same case in the model's tests
   * - R13
     - With the ``axi_clk`` gate held open during a register reset,
       ``axi_clk`` and ``axi_phase`` ran at 850 MHz while timed at 425 MHz,
       and a master using ``axi_phase`` as its enable was clocked too fast.
     - serious
     - The divider keeps dividing during the reset. Its toggle is forced to 0
       only in the first cycle of the reset, which can delay one edge, never
       advance one, and the register reset is stretched over two ``axi_clk``
       edges.
     - ``test=axi_reset``, which checks the spacing of ``axi_clk`` edges
   * - R14
     - After a core reset the scheduler sent the dequeue of packet P in the
       first ready cycle, while P's enqueue still waited in the buffer
       manager. The total saturated at 0, and the enqueue then left 64 bytes
       and a table entry that nothing removed.
     - serious
     - A packet's dequeue must not be presented before its enqueue has been
       accepted, also across a core reset. The checker
       ``qot_event_order_check`` asserts it at the ports.
     - checker bound in every bench run, ``test=core_reset`` and
       ``test=workload`` among them
   * - R15
     - A core-clock reset gating ``s_axi_awready`` had -39 ps of slack, and an
       ``axi_clk`` ready flop cleared only one ``axi_clk`` edge after the
       reset, so a write was taken while the slave was being reset and lost.
     - serious
     - The AXI handshake output flops clear at the first ``axi_clk`` edge of
       the reset and the rest of the register domain one edge later. A
       transfer taken at that edge is performed and its response is lost.
     - ``test=axi_reset``; ``test=registers``
   * - R16
     - A chip's power-on reset holds ``rst_n`` and ``s_axi_aresetn`` low from
       time zero. The divider's toggle, which has no reset, loaded 0 only in
       the cycle after the synchronized register reset rose, and a held copy
       that was unknown at time zero never showed that rise. In a four-state
       simulation of the netlist ``axi_phase``, ``axi_clk`` and every
       register-domain output stayed unknown, and the chip's own reset
       simulation would never have left X. The RTL check passed only because
       an ``if`` on an unknown condition takes a known branch.
     - serious
     - The toggle loads 0 in the first cycle after either synchronized reset
       falls, found by a held copy of each, in place of R13's load at the
       start of the register reset. The register reset's stretch became a
       shift register that any start state empties in two ``axi_clk`` edges.
       Edges are still never less than two core cycles apart.
     - four-state reset check of the RTL and of the routed netlist in
       ``make signoff``, with both pins and each pin alone low from time zero
       and a pulse; the bench's ``axi_phase`` check of cycle *F* + 1 in every
       run
   * - R17
     - With ``rst_n`` alone low from time zero, the core domain released and
       began tracking while ``CTRL`` and ``THRESHOLD[q]`` of the never-reset
       register domain were unknown, so the first crossing decision and
       ``tlm_valid`` became unknown, although the text said that only the
       unreset domain was unknown.
     - serious
     - Both resets must have been asserted and released before the first
       event after power-up or a scan test (interface specification 13.3).
     - four-state reset check: in the one-pin sequences, only the outputs of
       the reset domain and ``axi_phase`` are expected known, and no event
       is presented
   * - R18
     - A one-cycle ``s_axi_aresetn`` pulse fell between the edges of a master
       clocked by ``axi_phase``, so the master never saw the reset, while the
       slave withdrew its pending response at *R1*; the master then waited
       for it forever.
     - serious
     - The pin must be held low over at least two ``axi_clk`` rising edges,
       as AXI asks of an interface reset. The block's stretch still covers a
       shorter pulse on its own side.
     - specification only for the master; ``test=axi_reset`` and the random
       runs still give one-cycle pulses, which the block's side handles
   * - R19
     - Both pins released together, with the synchronizers resolving one edge
       apart, gave two load cycles in a row and a ``axi_clk`` period of four
       core cycles, where the text promised a delay of one cycle.
     - minor
     - The text states that each release delays the next edge by at most one
       core cycle and two releases in successive cycles by two.
     - bench phase check, which allows a double low only in a recorded
       cycle *F* + 1
   * - R20
     - The text did not say how long the four-state simulation stays unknown
       after a reset from time zero, nor that the handshake flops clear on an
       unknown clock only after the first known ``axi_clk`` edge.
     - minor
     - Interface specification 13.3 gives the unknown windows: ``axi_phase``
       up to cycle *F* + 1, the register domain up to the ``axi_clk`` edge
       at *F* + 3.
     - four-state reset check, judged after those windows
   * - R21
     - ``axi_reset`` named both the synchronizer's output and the stretched
       reset, the shift register's output bit and its load priority were not
       given, and with shift ahead of load the second edge after release fell
       outside the reset.
     - minor
     - Interface specification 13.2 names ``axi_reset_sync``,
       ``axi_reset_held`` and ``axi_reset``, gives the load ahead of the
       shift, and the edges at *F* + 3 and *F* + 5.
     - ``test=axi_reset``: the AXI outputs stay low until two ``axi_clk``
       edges after *F*
   * - R22
     - A pin released in the cycle in which ``test_mode`` fell, with the
       synchronizer holding scan data, gave no falling edge of the
       synchronized reset, so the toggle was never loaded and neither domain
       was reset.
     - minor
     - Each pin must be held low over at least three core edges with
       ``test_mode`` low (interface specification 13.3).
     - specification only; the scan shift simulation does not exit into
       functional mode
   * - R23
     - The text left open whether a write taken at *R1* needed both its
       address and its data handshake, and the plan's wording on the load
       condition could be read as either the synchronized reset or its held
       copy.
     - editorial
     - Interface specification 11.1 already has ``s_axi_awready`` and
       ``s_axi_wready`` rise together, so a write is taken whole. The plan
       names the condition as a synchronized reset low while its held copy is
       high.
     - ``test=registers``
   * - R24
     - Two enables were named by a valid's register output, while the group
       loads from that valid's next value. A crossing on queue 7 after one on
       queue 3 found the crossing queue pipeline closed in the cycle of
       ``crossing_valid``, so the telemetry header named queue 3. A lone
       enqueue result found the lane word closed, and the list took the stale
       entry again.
     - serious
     - Every enable is the load condition in the cycle of the load: the
       pipeline opens on ``crossing_valid`` or a crossing in its first two
       stages, and each lane on the valid that it takes.
     - ``test=workload`` fails with either enable taken one cycle late and
       passes with the fix; the whole bench passes on the gated RTL
   * - R25
     - The shift constraints hold ``scan_en`` at 1, and OpenSTA passes no
       rising edge through a gate whose test enable is held at 1. The flow's
       shift hold repair lifted only ``test_mode``, so about 8,500 registers
       behind the register gates had no shift hold check before sign-off.
     - serious
     - The shift hold repair lifts the case on ``scan_en`` as well (plan
       section 6); sign-off times shift with both cases in place.
     - the tree stage's shift hold repair; sign-off shift hold at FF
   * - R26
     - The interface specification said that ``test_mode`` opens every clock
       gate, so a capture bench written from it would expect every register
       to load on each capture pulse.
     - minor
     - The port table says that ``scan_en`` opens the register gates and
       ``test_mode`` the macro and ``axi_clk`` gates, and that both are held
       low in functional use.
     - specification only
   * - R27
     - "Register reset" in the threshold and read data enables could be read
       as ``axi_reset``, which rises one ``axi_clk`` edge before the groups'
       own reset ``axi_reset_late``. With the hold multiplexer gone, every
       threshold would load the last write data between the two edges, and an
       enqueue in that window could cross a wrong threshold.
     - minor
     - The plan names ``axi_reset_late`` in both enables.
     - ``test=axi_reset`` and ``test=registers``
   * - R28
     - The budgets had no row for enable paths. A gate is hung 60 to 110 ps
       early and needs 40 to 60 ps of setup, and the list position enable is as
       deep as the list's own one-cycle loop.
     - minor
     - Plan section 9.1 gives the enable budget, and the enables are their
       own path groups.
     - ``make paths`` (groups ``gate_enable`` and ``axi_gate_enable``) and
       sign-off setup at SS
   * - R29
     - In simulation and in silicon an unknown ``scan_en`` makes every closed
       gate unknown, and a gated group then loads a value where the block
       would hold.
     - minor
     - The interface specification requires ``scan_en`` and ``test_mode``
       low in functional use; every core enable holds the core reset and
       every register enable ``axi_reset_late``, so they are known after the
       required reset sequences.
     - four-state reset check of the RTL and the routed netlist
   * - R30
     - The loads column and two reasons for free groups did not match the
       RTL: lane 1 and the output buffer load in most cycles, the bank words
       load one idle cycle in eight from refresh, and the refresh pointer
       advances in about one workload cycle in ten.
     - minor
     - The column is corrected; the refresh pointer is gated, and the output
       buffer and lane 1 keep their gates in place of their hold
       multiplexers.
     - idle and workload power by gate group (release record)
   * - R31
     - Widths and counts did not add up: the new word has 81 bits with its
       flags, the list and shadow gates follow ``LIST_DEPTH``, and no total
       was given.
     - editorial
     - The table gives exact widths, parametric counts and the totals of 259
       gates and 8,503 registers.
     - synthesis cell report
   * - R32
     - Section 9.3 judged every sink within 40 ps, while a gate's clock pin
       arrives 60 to 110 ps early by design.
     - minor
     - Section 9.3 states that the sinks are the register and macro clock
       pins, those behind register gates included, and not the gates' own
       clock pins.
     - clock report of every routed run
   * - R33
     - The ECO stage put ``irq_status[2]`` (``spare_38_sdfh_9``) into chain 6
       after ``bank[5].u_bank.near_hit`` and moved the input of
       ``rebuffer3868`` onto the new flop's output, taking it for a shift hold
       buffer. It is the repair buffer of ``near_hit`` and drives 60 inputs
       of bank 5's current-word select besides ``far_hit``'s scan input. The
       forwarded term of bit 0 of the current word is
       ``near_hit & result[14]`` in the 1.1 netlist and
       ``irq_status[2] & result[14]`` in the ECO netlist. For two steps on
       one bank 5 entry in successive cycles (interface specification
       section 12), the second reads those bits as 0 in place of the first
       step's word while ``SATURATED`` is 0. While it is 1, every bank 5
       operation ORs the last result word into the word that it reads. The
       frozen table of the ECO's sign-off configuration lists
       ``rebuffer3868`` as an allowed change, and the stage's slow-corner
       report times a path from ``spare_38_sdfh_9`` through ``rebuffer3868``
       into ``bank[5].u_bank.result[34]``. The stage's test for a chain buffer
       (a BUF, HB or INV whose output reaches a scan input) matches 17 buffers
       of the 1.1 netlist that also drive logic.
     - serious
     - Fixed in the ECO stage. It follows the scan path only through
       buffers and hold buffers, and the new flop takes it over from the
       first net past which the path carries nothing else: here only
       ``far_hit``'s scan input moves, and ``rebuffer3868`` stays on
       ``near_hit``. ``far_hit`` replaces ``rebuffer3868`` in the frozen
       table's exceptions (plan section 13.3).
     - run eco-1 failed: equivalence gave 66 registers of bank 5 that differ,
       and the testbench on the ECO netlist failed every run. Run eco-3 on the
       fixed database: equivalence and the testbench on both netlists pass
   * - R34
     - ``read_bit1_data`` takes ``u_csr._00786_`` ahead of the hold buffer
       ``hold9267``, whose output 1.1 had on ``u_csr._04290_/B``. The
       ``NOR5xp2`` ``u_csr._04289_`` then drives a 14 um branch to
       ``spare_31_inv_4``, and the slow-corner report of the ECO database
       gives a max slew of 326.2 ps against the 320 ps limit on
       ``spare_31_inv_4/A`` and ``hold9267/A``, where 1.1 had no violation.
       ``hold9267`` is left without a load, and bit 1 of ``s_axi_rdata``
       loses its delay on the hold path from the core-domain counters. The
       fast-corner report of that database still meets hold in ``func``.
     - serious
     - Fixed: ``read_bit1_data`` takes the net after ``hold9267`` (the net on
       ``u_csr._04290_/B`` in 1.1), so ``u_csr._04289_`` keeps its one short
       load and the hold buffer stays on the path.
     - run eco-3: electrical and slack pass at every corner in both modes
   * - R35
     - The plan says that the patch takes at most two groups' worth of any
       type near one cone. The 36 spares are 15 NOR2, 8 INV, 5 NAND2, 2
       AO22, 2 AOI22, 1 OAI22 and 3 SDFH. The read data cone alone takes 7
       NOR2 from four groups, and the 8 INV come from 8 groups. Groups 20,
       30, 31, 37, 38 and 42 keep no INV or NOR2, and group 30 keeps only its
       BUF, OAI22 and SDFH. The nearest free INV and NOR2 move from 18 and
       19 um of ``irq`` to 34 um, and the nearest INV from 19 to 47 um of
       ``read_index[1]`` and from 4 to 20 um of ``u_csr._04398_``. The
       greedy pick per gate spreads each cone over several groups. The output
       of ``irq_enable[2]`` spans 76 um, and ``read_index2`` sits beside
       ``read_index`` in group 46 while its only load is in group 20, 71 um
       away. Setup still passes
       (the stage's log gives 281.0 ps on ``axi_clk`` and 118.8 ps on
       ``core_clk``). Plan section 13.2 calls the five rows three cones and
       points to a section 13.6 that does not exist.
     - minor
     - Plan section 13.2 now gives the spares used by type, the emptied
       groups, the longest reach and what is left for a repair, without the
       two-group claim, and points to the generated tables in the
       integration notes, section 12.
     - ECO tables of the release run and the spare check on the ECO database
   * - R36
     - Plan section 13.3 says that the integration notes give the changed
       chain inversion, but they give no chain length or polarity at all, and
       their spare cell section and plan section 6 still say that every spare
       output is open and that the spare flops join no chain. In the ECO,
       chains 1, 2 and 6 hold 550 flops and invert from scan input to scan
       output, where 1.1 had 549 and no inversion. A pattern set built from
       the 1.1 chain description loads chain 1 one bit short, with every bit
       after ``irq_enable[0]`` inverted.
     - minor
     - Done: integration notes section 12.3 gives the changed chains with
       their length and inversion and names the three spare flops, with
       ``irq_enable[2]`` on an ``axi_clk`` leaf, and section 11 and plan
       section 6 say that the spare flops join no chain in 1.1 only.
     - scan shift simulation of the ECO netlist with the chain description
       of 1.2 (own check of the release run)
   * - R37
     - Plan section 13.1 names one test change, the new ``ID`` value. It
       names no test of the new function: ``SATURATED`` set by each of the two
       counters, a W1C clear and a set in one core cycle, ``COUNTER_CLEAR``
       and a set in one cycle, a set while a counter is held, ``irq`` from bit
       2, and each reset alone in mid-traffic with ``SATURATED`` and
       ``IRQ_ENABLE[2]`` set and an access in the first cycle after it. Without
       them, mutants of the new logic survive and R33 goes unseen on the
       netlist.
     - minor
     - Done: plan section 13.1 lists the checks of the testbench patch. A set
       while a counter is held cannot be reached in simulation and is listed
       as resting on the RTL.
     - run eco-1: the patched testbench passes on the RTL, mutants 30 of 30
       and 19 of 20; run eco-3: both netlists
   * - R38
     - The gate patch names its signals by generated names of the 1.1
       database (``net3174``, ``net2003``, ``net1997``, ``net4538``,
       ``_4763_``, ``u_csr._03790_`` and others), and the stage stops only
       when a name is missing. A base that is rebuilt with one repair buffer
       more or less renumbers these nets, and the patch then wires other
       signals under the same names without an error.
     - minor
     - Done: the patch gives the sha256 of the 1.1 netlist that its names
       come from, and the stage stops (FLW-0134) when the base differs.
     - ECO stage with a changed digest stops with FLW-0134 (recorded in
       run eco-3's record)
   * - R39
     - The statement of work asks for the ECO's own targets and for
       ``make signoff`` to rebuild every level from a clean checkout, ECOs
       included. Plan section 13 gives no target of the ECO as a figure and
       does not say that ``make signoff`` builds and signs off the ECO after
       the base.
     - minor
     - Done: plan section 13.5 states the targets and the order of
       ``make signoff``.
     - ``make signoff`` from a clean checkout (run release-1.2)
   * - R40
     - Interface specification section 6 gives the cycle of every visible
       effect of a step but not of ``SATURATED``, which is set in cycle *s* + 1
       (a total) or *s* + 3 (a table count) and reads 1 one cycle later.
       Section 11.3 gives it only by reference to the counters.
     - editorial
     - Done: the *s* + 1 and *s* + 3 rows of section 6 say that
       ``SATURATED`` is set.
     - specification only
   * - R41
     - Interface specification section 3 says that the ``axi_clk`` phase is
       continuous except at the start of a register reset. The RTL, as
       sections 13.2 and 13.3 state, loads the toggle in the first cycle
       after either synchronized reset falls. With ``rst_n`` alone released,
       ``core_reset`` low first in cycle *F* and an ``axi_clk`` edge at *F*,
       the next edge comes at *F* + 3 with no register reset. A master that
       counts its phase from its own last register reset, as section 3
       alone allows, takes *F* + 2 as the edge. From then on its AXI outputs
       change 1000 ps before the block samples them, less than the 1180 ps
       budget, and a write whose AWVALID it drops after seeing AWREADY at
       *F* + 4 is not taken by the block at *F* + 5, so its response never
       comes.
     - minor
     - Done: section 3 says that the phase can move after the release of
       either reset (sections 13.2 and 13.3), so a master must follow
       ``axi_phase``.
     - specification only; the bench's ``axi_phase`` check of cycle *F* + 1
       after either reset already holds the RTL to sections 13.2 and 13.3
   * - R42
     - Interface specification section 13.2 asks a master to use
       ``axi_phase`` as its clock enable "or ``axi_clk`` itself" and speaks
       of a master clocked by ``axi_clk``, and the reset table of the
       integration notes (section 5) of a master that follows ``axi_clk``.
       ``axi_clk`` is not a port (section 2) and never leaves the block
       (integration notes, section 3), so no master can use it.
     - editorial
     - Done: both places name ``axi_phase`` alone.
     - specification only
   * - R43
     - Plan section 14.4 and interface specification section 14 require the
       abstract of release 2.0 to equal that of 1.2 in outline and pins, with
       every pin on 1.2's edge and track, because the chip has placed 1.2.
       ``make signoff`` runs no comparison with 1.2's abstract. Its own
       checks are the floorplan, spare, clock, scan shift, four-state reset,
       threshold flavour, path, view, correlation and sparse-feed drop
       checks, and the floorplan check holds only the die size and the edge
       of each pin. The comparison ``lef-compare`` ran in release 1.2 among
       the ECO's checks, which were retired with the ECO. A north pin moved
       by one M5 track in the 1,000 MHz build therefore passes every step of
       ``make signoff``, and the chip's wire to it stays open.
     - serious
     - Done: ``lef-compare`` is an own check of ``make signoff``, after the
       views, and reads release 1.2's views (``make release-1.2-views``).
       It failed at once on 265 pins that the pin placer had moved (trial
       t3), so every signal pin is now placed from a table of 1.2's pins.
     - ``lef-compare`` in ``make signoff`` of the release run, and the
       planted fault ``pin_off_track_in_abstract`` (one pin moved by a
       track), which must fail it
   * - R44
     - The budget of plan section 14.1 and the path table of ``make paths``
       leave out paths that interface specification section 14 bounds.
       ``tlm_ready`` (530 ps) falls in no group, since the event group takes
       ``enq_*`` and ``deq_*`` alone, yet the sign-off timing of t0 gives it
       as the worst setup path of the block at both grades, +121.1 ps at
       1,000 MHz and +297.6 ps at 850 MHz into
       ``u_snapshot.buffer_count[1]``. In t1, timed again, it has +147.3 ps
       there and +146.2 ps into the enable of ``u_snapshot.g_buffer[0]``'s
       gate. The reset pins' maximum delay (1,000 ps) has +835.7 ps for
       ``rst_n`` and +903.1 ps for ``s_axi_aresetn`` in t1, and +210.1 ps
       through the bypass in shift, in no table. The register gate enables
       have no budget row (+1789.3 ps in 1.2, +1442.6 ps in t1). The row for
       ``core_clk`` to ``axi_clk`` (+275.4 ps, +98.9 ps) is 1.2's path from
       ``scan_in[2]`` to the scan input of ``u_csr.threshold[718]``, not a
       path between flops of the two clocks, whose worst in t1 is
       +289.8 ps. The macro rows rest on the typical-only macro model and are
       not marked as estimates.
     - minor
     - Done: ``tlm_ready`` has a group of its own in the path table
       (Telemetry ready). Plan section 14.1 adds ``tlm_ready``, the reset
       pins and the register gate enables to the budget with the trials'
       figures, names the crossing row's path and marks the macro rows as
       estimates. The reset pins get no group in the path table, since
       their hold is not timed and every group reports both checks.
     - ``make paths`` and ``make paths-850`` of the release run; sign-off
       timing at both grades
   * - R45
     - Plan section 9.4 gives the macro power and the grid's basis at
       850 MHz only, and section 14 gives neither. At 1,000 MHz the stated
       figures are 1.765 and 2.353 mW, 16.5 mW for the nine macros against
       14.0 mW, and the Liberty's clock pin power ungated is 4 x 1.345 pJ x
       1,000 MHz = 5.38 mW for a table macro and 2.69 mW for the ring,
       45.7 mW for the nine. Section 9.4 says that the grid is sized for the
       ungated figures (38.9 mW), so the analysis is conservative, which at
       1,000 MHz rests on no figure. The only drop figures are those of
       release 1.2 at 850 MHz (0.50% over every M9 strap, 0.57% over every
       second), and no drop of t0 or t1 at 1,000 MHz has been recorded.
     - minor
     - Done: plan section 14.4 gives the macros' power at 1,000 MHz and
       takes the sign-off's drop at that grade as the judged figure; the
       drop of each grade, from its sign-off and its sparse-feed run, is
       recorded in the release run.
     - sign-off power and drop of the 1,000 MHz configuration; ``make
       ir-sparse`` at both grades
   * - R46
     - Plan sections 1, 5 and 9 give the 850 MHz grade alone. Section 1
       says that the block closes at 850 MHz, section 5 gives ``core_clk`` at
       1176 ps and ``axi_clk`` at 2352 ps with no ``axi_clk`` period shorter
       than 2352 ps, and section 9.1 derives every budget from 1176 ps,
       the reset pins' 1176 ps maximum delay included. At 1,000 MHz the
       periods are 1000 and 2000 ps and the reset bound 1000 ps, and the
       absolute port budgets leave 435 ps for event and telemetry inputs
       (611 ps at 850 MHz), 495 ps for outputs (671 ps), 785 ps for AXI
       (1137 ps), 895 and 1035 ps for the crossings and 758 ps for a core gate
       enable with the gate 147 ps early (section 14.1). Section 14 moves
       1.2's slacks by the period but states none of these budgets and no
       reset bound, and the 850 MHz periods are 1176.5 and 2353 ps in
       interface specification section 14 and in the constraints.
     - minor
     - Done: sections 1 and 5 name both grades with 1176.5 and 2353 ps,
       section 9.1 says that its budgets are the 850 MHz grade's, and
       section 14.1 lists them at 1,000 MHz.
     - specification only; the constraints, which have these values, are
       held by the sign-off's timing and constraint checks at both grades
   * - R47
     - Plan section 14.3 sets an own skew target of 78 ps that no check
       applies (the clock report judges 80 ps), and derives from it nominal
       spreads of 23 and 10 ps, while the trial record of the grade derives
       25 and 12 ps from the 80 ps limit. Its figures for a single sink,
       54.6 ps on ``core_clk`` and 68.1 ps on ``axi_clk``, are the skew with
       OCV less the nominal spread of t1 (78.6 - 24.0 and 79.8 - 11.7 ps).
       Timed again, one sink's late less early arrival in t1 spans 47.5 to
       56.8 ps on ``core_clk`` and 62.8 to 68.7 ps on ``axi_clk``.
     - editorial
     - Done: the clock report prints the own target of 78 ps beside the
       judged limit, with the margin or miss of each clock, and the trim now
       works on skew with OCV itself (76.6 and 77.3 ps in run t3, 78.7 and
       78.4 ps in run t4 with the pins of 1.2, so the own target stays
       open). Plan
       section 14.3 derives both spreads (25 and 12 ps for the limit, 23 and
       10 ps for the own target) and gives the single-sink range of t1.
     - clock report of the release run
   * - R48
     - The functional constraints of the 1,000 MHz grade cite interface
       specification section 6 for the speed grade. Section 6 is the issue
       schedule, and the grades are specified in section 14.
     - editorial
     - Done: the constraints cite section 14.
     - review of the constraints only
   * - R49
     - Plan section 15, lever L4. The clock model puts the gate's early
       latency on its ``CLK`` pin, and a latency set on a pin holds for all
       behind it. In a five-cell test with 350 ps on ``core_clk`` and 293 ps
       on a gate's ``CLK``, the flop behind the gate was captured at 293 ps.
       So every gated register was placed 57 ps early, and a gate enable
       launched by a gated flop was timed with no tightening at all, while
       the routed tree hangs the list gates 110 to 147 ps ahead.
     - serious
     - Tried and held back: giving each gate's ``GCLK`` pin the insertion
       target again times the registers behind it at 350 ps, but the
       placement that followed moved the register clock's skew with OCV to
       81.5, 83.0 and 82.3 ps in three runs (E1 to E3), over the 80 ps
       limit. The model of run C1 stays, with this error listed open: the
       gated registers are placed 57 ps early, and the correlation document
       lists the gate enables' loss by cause.
     - runs E1 to E3 in the trial record; ``make correlate`` of the release
   * - R50
     - The shift constraints hold ``scan_en`` and ``test_mode`` at 1, and
       OpenSTA passes no edge through a clock gate whose test enable is
       constant, so in a plain OpenSTA session nothing behind a gate is
       timed in shift. The leaves of L1 are balanced at SS only; a leaf that
       meets the free sinks at SS arrives about 11.5 ps early at FF (ICG and
       ``BUFx8`` scale by 2.05 from SS to FF, a ``BUFx12f`` stage by 1.72),
       more than the 10 ps hold margin of a shift path between leaves.
     - serious
     - No change of the constraints: the sign-off times the registers behind
       gates whose test enable is held (its own guide on tool traps says
       so), and its shift hold at FF on the extracted block judges these
       paths. The flow's shift stage lifts ``scan_en`` as in R25 and pads
       at 10 ps, and the ECO stage repairs what the routed block still
       misses.
     - sign-off shift hold at FF of the release run, both grades
   * - R51
     - The 367.6 ps placement loss of release 2.0 is 352 ps of delay cells
       that the shift stage put on the AXI address into ``write_select_*``.
       In shift the ``SE`` pin selects ``SI``, so these ``D`` pins are not
       sampled, yet the timer keeps their hold checks. The recovery after
       the tree's setup repair (L3) takes functional slack down to 85 ps,
       and the shift stage's pads then take more of it in a session that
       times shift only.
     - serious
     - Partly done: the global route stage repairs functional setup to its
       margin after the shift stage, and the routed block of run flow-2.1
       meets setup with +87.2 ps, the tree's margin covering its loss.
       A hold exception from the inputs to the scan flops' ``D`` pins in
       shift would need a proof of the scan mux for each flop, and was not
       made; the pads stay, and the placement margin stays open
       (section 15.4).
     - ``make correlate`` of run flow-2.1, result 2 and the loss table
   * - R52
     - The leaf rule does not keep the 45 ps edge that section 15.1
       promises. The script takes 40 sinks within 50 um, not 32 within
       40 um, and the balance of the leaves checks the edge only of the
       sizes that it tries, so a leaf keeps its first size whatever its
       edge. A ``BUFx8`` with 40 sinks at 26.6 fF gives 47.7 ps at SS.
     - minor
     - Partly done: the stage log prints the slowest leaf edge at SS, and
       the plan gives the script's 40 sinks within 50 um. A leaf whose
       first size is over the edge was let take any size within it (run
       E1, with R49's change); that run missed the skew limit, and the
       check is held back. The sign-off's limit is 60 ps at the typical
       corner, which its ``clocks`` check judges.
     - ``cts`` log and clock report of the release; sign-off ``clocks``
   * - R53
     - Lever L1 says that the ``axi_clk`` gates keep the builder's branches,
       but ``flow/cts.tcl`` builds them from ``BUFx6f`` and ``BUFx8`` only,
       on a clock with 1.6 ps of skew to spare in release 2.0.
     - minor
     - Done: the plan states that those branches are the builder's on
       smaller buffers, with the skew risk; the clock report judges them.
     - clock report of the release run
   * - R54
     - Lever L2 prices the router's play of the workload's ports with
       glitches and over at most 2,048 cycles, while the sign-off counts no
       glitches over the whole run; at global route the setup repair may
       also hold early inputs back for glitch power (RSZ-9990), which the
       sign-off does not count.
     - minor
     - Done: L2 is judged only by the sign-off-style estimate (``make
       power-estimate``, no glitches, the whole run), and the plan states
       the window; the route log of the release run is searched for
       RSZ-9990 cells.
     - ``make power-estimate`` of the trials; route log of the release run
   * - R55
     - Section 15: the base of L2 counts design repair twice (the
       combinational cells are 3.906 mW); "most gates are enabled in most
       workload cycles" contradicts section 5.1, where about 35 of the 160
       ``core_clk`` gates load in most cycles; L5 has a gain but no step.
     - editorial
     - Done: the base and the sentence are corrected, and L5 is marked as
       not taken.
     - document only
   * - J1
     - A queue crosses its threshold with all 32 list entries valid: the
       header's *n* field of five bits and the five-bit word counter wrap 32
       to 0, so a receiver reads a header of no entries ahead of 32 entry
       words.
     - serious
     - *n* takes bits 53:48 in both blocks, and every word and entry counter
       is sized from ``LIST_DEPTH`` + 1; bit 53 stays zero in ``qot``.
     - ``qot32`` case ``full_list`` and bench ``test=snapshot``; ``qot``'s
       locked bench; ``qot``'s synthesized netlist equal to release 2.1's
   * - J2
     - The locked bench instantiates ``qot`` at depth 24 and fixes its
       ``ID``, ``PARAMS`` and header, so run on ``qot32`` it either tests
       ``qot`` again or fails at start-up.
     - serious
     - ``qot32`` has its own bench in ``tb_qot32/``, written from its
       specification; it shares only the event-order checker, which holds
       unchanged for both.
     - ``qot32``'s sign-off bench, coverage and mutants; ``qot``'s lock check
   * - J3
     - The ring laid along the north edge turns its M4 supply stripes
       north to south, parallel to the M5 straps, so no via forms, and the
       north row's gaps fall below the shortest row (about 9.6 um against
       14 um).
     - serious if chosen
     - Plan section 16.4: candidate B is taken only with its own supply
       connection, taps and pin access shown at detailed routing.
     - floorplan candidates' record; sign-off ``grid`` and ``ir``
   * - J4
     - Shared stage margins and RC estimates: ``qot32`` has about 1,100 more
       flops on a larger die, and raising a margin for it would change
       ``qot``'s database.
     - minor
     - Margins, estimates and closure settings are kept per block, with
       ``qot``'s unchanged.
     - ``qot``'s database compared stage by stage with release 2.1's flow;
       sign-off ``record``; ``make correlate`` on ``qot32``
   * - J5
     - A second block's bench, coverage, mutants, equivalence and placement
       roughly double the continuous integration's time.
     - minor
     - Its time is budgeted for both blocks at the first landing that adds
       ``qot32``: 20 minutes. In a fresh clone with an empty HOME the
       continuous integration took 513 s, 247 s for ``qot``'s steps and
       266 s for ``qot32``'s, while two layouts ran beside it.
     - the continuous integration's run time
   * - J6
     - The plan used the macros' Liberty areas (275.2 and 1,375.9 um2)
       where their abstracts give 280.9 and 1,404.5 um2, and the sign-off's
       size check allows 1.5 times ``cells``.
     - minor
     - The plan uses the abstracts' areas; ``cells`` stays at twice the
       plan, a ceiling on synthesis settings, and the count of the first
       synthesis is compared with the planned 47,000.
     - plan sections 16.3 and 16.4; the floorplan check's utilization
   * - R56
     - Both ring wrappers are modules named ``qot_ring_ram``, so a chip that
       simulates the RTL of both blocks together fails with a duplicate
       module.
     - minor
     - Not changed: a wrapper chosen by the top's parameter would sit in a
       generate block and rename ``qot``'s ring instance, whose netlist must
       stay release 2.1's. The integration notes state that the two blocks'
       RTL are compiled apart; their netlists are flat and unaffected.
     - integration notes
   * - R57
     - Software that reads only ``ID[7:0]`` takes ``qot32`` (0x01) for
       ``qot`` release 1.1 and leaves ``SATURATED`` unused.
     - minor
     - Interface specification section 11.3: ``ID[31:8]`` names the block
       and ``ID[7:0]`` the release within it.
     - ``qot32`` bench ``test=registers``
   * - R58
     - ``ID`` and the ring row width are parameters of the tops, so a top
       elaborated with ``ID`` = 0 reads 0.
     - minor
     - Not changed in the RTL, since the depth check overrides the row width
       to see the wrapper's guard stop it. The interface specification
       section 15.1 states that only ``LIST_DEPTH`` may be set.
     - ``make depth-check``
   * - R59
     - ``qot32`` at a depth below 32 elaborates, but section 15 gave its busy
       window only for 17 rows.
     - minor
     - Section 15.2 and 15.3 give the rows of a slot and the busy window for
       any depth, ceil((``LIST_DEPTH`` + 1) / 2).
     - the review's snapshot testbench at depths 16 to 32
   * - R60
     - The zero in the odd half of a slot's last row is never sent, so a
       mutant that keeps a stale entry there changes no port, and no test
       can catch it.
     - minor
     - The RTL keeps the zero. Section 15.2 no longer specifies the unsent
       half, and a mutant there is answered by the sign-off's proof that it
       changes no output, or listed with this reason.
     - ``qot32``'s sign-off mutants
   * - R61
     - Section 15.4 said that both words of a row are sent from the row
       buffer, where the even word comes from the macro.
     - editorial
     - Reworded.
     - document only
   * - R62
     - Plan section 16.3 gave ``qot``'s snapshot unit as about 5,200 cells,
       where its synthesis gives 3,838.
     - editorial
     - Corrected to about 3,800.
     - document only
   * - R63
     - Plan section 16.4 put the cells after repair at 53%, where the
       floorplan check holds the placed utilization, so the core of 21,984
       um2 would place at about 50.7%.
     - minor
     - The placed basis of section 7.1: 11,156 um2 and a core of about
       21,049 um2, 172 by 123 um, which the first placement corrects.
     - the first placement of ``qot32``
   * - R64
     - Candidate A at the west edge: every signal pin of the ring lies on its
       west side, so unrotated it faces the die edge, and at the north end it
       covers 50 of the band's 58 um at the lane's end.
     - minor
     - R0 at the east edge and MY at the west, with the lane logic moved
       toward the centre.
     - floorplan candidates' record and pictures
   * - R65
     - Candidate B: the equal shares of plan section 7.2 leave about 9.7 um
       for each channel and space, 6.7 um of row inside the keep-outs, and
       rows under 14 um beside a macro get no taps.
     - minor
     - Added to B's conditions in plan section 16.4.
     - floorplan candidates' record
   * - R66
     - The plan's table named the ring macros where it meant their wrappers.
     - editorial
     - The table names the wrapper files.
     - document only
   * - R67
     - ``qot32``'s cases are kept in ``tests/cases_qot32`` and not under
       ``tests/cases``, where the statement of work keeps the project's test
       inputs.
     - minor
     - Not changed: ``tests/cases`` is the data folder of ``qot``'s locked
       bench and stays as released, so ``qot32``'s cases stand beside it.
     - ``qot``'s sign-off bench; ``qot32``'s ``test=case``
   * - R68
     - Section 13.3 said that the core domain's outputs are known once the
       core reset asserts, but ``tlm_data`` stays unknown until the first
       word, in ``qot`` as in ``qot32``.
     - minor
     - Section 13.3 names the control outputs, and ``tlm_data`` and
       ``tlm_last`` are defined only while ``tlm_valid`` is high.
     - four-state reset check, which judges control outputs
   * - K1
     - The plan argued that ``qot`` closes the same units at 1,000 MHz, but
       the release 3.0 database timed at 1,000 ps fails by about 70 ps on
       table read data, 63 ps in a bank and on a list gate's enable, and 13
       and 5 ps on two telemetry ports, with 229 um2 left under the
       placement ceiling, and ``qot32`` still synthesized at 850 MHz.
     - serious
     - Plan section 17.1 gives the shortfall by path group from the 3.0
       database timed with the 1,000 MHz constraints, synthesis and layout
       of ``qot32`` take ``constraints/qot32_func_1000.sdc``, and section
       17.3 gives each lever its area. No RTL change was needed. Section
       17.1 states the rule for an RTL change and the fallback after three
       missed attempts (R79).
     - path record of the 3.0 database at 1,000 MHz; trial table of plan
       section 17.5, t0 placed at +23.5 ps; sign-off of both grades on the
       release build
   * - K2
     - Margins derived from release 3.0, an 850 MHz closure, would leave the
       first 1,000 MHz run short, values committed after the final run
       change the release build, and a fit judged on its own run passes by
       construction.
     - minor
     - Trial t0 was built with ``qot``'s margins of 240, 85 and 50 ps and
       its estimates. ``qot32``'s estimates were fitted and its margins of
       130, 75 and 45 ps derived on t0, and both were committed before t1.
       One set is stated, for the 1,000 MHz grade. Results 1 and 2 are
       judged on the release build (R75).
     - ``make BLOCK=qot32 correlate`` on the release build
   * - K3
     - A shared stage script changed for ``qot32`` can move ``qot``'s routed
       DEF while its netlist stays equal, and the sign-off's ``record``
       check allows 2%.
     - minor
     - ``make qot-equality`` builds ``88ec112``'s synthesized netlist,
       routed DEF and routed netlist in its own work tree and compares
       their sha256 with this tree's, failing on a difference, a missing
       file or a failed build. It runs among ``qot``'s own checks, gave
       three equal files again after the changes of the tree and ECO
       stages, and a planted line in the routed DEF stands in both ``qot``
       configurations (R72).
     - ``qot-equality`` in the release record
   * - K4
     - ``qot``'s saturation bench deposits into the register file's
       counters only, and the per-queue collision counter's saturation
       needs 65,535 collisions on one queue or a deposit.
     - minor
     - ``tests/saturation_qot32_tb.sv`` and ``make BLOCK=qot32
       saturation-qot32``: the two register file counters are deposited
       near full scale and pushed past it by events, queue 12's collision
       counter is taken to 0xFFFF by 65,540 collisions, and a coverage run
       must reach the held arm of all three. A planted wrap of the
       collision counter stands in both ``qot32`` configurations, and CI
       runs the bench.
     - ``saturation-qot32``, three of three held arms reached; fault
       ``queue_collision_count_wraps`` in both configurations
   * - K5
     - ``make release-3.0`` is release 3.0's whole sign-off, three runs of
       up to 18 GB, and beside a 3.1 sign-off it risks the out-of-memory
       kills of run release-3.0.
     - minor
     - ``make release-3.0-views`` builds only ``qot32``'s hand-off views in
       3.0's work tree, and ``qot32``'s sign-off needs only that.
       ``make release-3.0`` stays apart and must run alone.
     - the release record's run order
   * - K6
     - The size check allows 1.5 times ``cells``, 141,000 cells against a
       plan of 47,000, and a die goal of 22,090 um2 passes a die one site
       wider (22,088.1 um2).
     - minor
     - ``qot32_1000.limits.toml`` sets ``size_ratio`` to 1.0 and the die
       goal to 22,085 um2. The locked limits of the other three
       configurations set ``size_ratio`` to 1.0 as well, so every
       configuration checks twice its plan.
     - sign-off ``size`` and ``goals`` of ``qot32_1000``
   * - R69
     - The ECO stage decides whether to repair from the first path that
       ``find_timing_paths -group_path_count 1`` returns, the first group's
       and not the worst (``setup_slack`` and ``hold_slack`` in
       ``flow/eco.tcl``). On ``qot32`` that group is the reset pins'
       maximum delay at about +850 ps, so with the weak drive on a setup
       path planted alone, ``core_clk`` near -57 ps, the stage reported
       nothing to repair and kept the design. ``eco-planted`` passes only
       because its default also plants the slew fault, and section 17.7's
       "nothing to repair on every trial" shows nothing.
     - serious
     - The stage takes the worst path by slack for setup and hold.
       ``eco-planted`` plants the setup miss alone, which the stage now
       repairs (-44.9 to +2.5 ps on a copy of trial qot32-t0) and which
       fails the target with nothing planted, and it runs among ``qot32``'s
       own checks. ``qot32``'s final DEF and ``qot``'s routed DEF are
       unchanged by the fix (``qot-equality``: three equal files).
     - ``make BLOCK=qot32 eco-planted`` with the setup fault alone and with
       nothing planted; ``qot-equality``
   * - R70
     - The insertion targets are met on one placement only, and not as
       section 17.4 says. In no trial did the tree start below 350 ps, and
       the trim had already turned every trunk repeater to SL (t3: 376.8 ps
       before the trim, 359.8 ps after it with all four, 360.2 ps expected,
       no latency stage). The core mean of 350.3 ps at extraction rests on
       the estimates pricing the tree slow by 9.9 ps, an offset that ran
       from 3.4 to 9.9 ps over the trials, so a tree a few picoseconds
       slower cannot be taken back. The shorter trunk gave back 11.1 ps,
       not the 14.5 ps of section 17.5, and one repeater fewer also narrows
       the trim to about 17 ps. The register clock's mean is set by where
       its gate hangs (404.0 ps at t2, 427.6 ps at t3, one placement), and
       its trim moved it by one cell at most. t1 and t2 missed the 10 ps
       limit in these ways (13.8 ps over, 16.0 ps short).
     - serious
     - Not changed. Sections 17.4 and 17.5 give the figures as measured
       (11.1 ps from the shorter trunk, no latency stage, the offsets of 3.0
       to 10.0 ps, the register clock's hang on t2 and t3), and the
       insertion means stand in the open items with their room on the
       release build. With the offsets seen, t3's tree gives a core mean
       of 350 to 357 ps.
     - ``clock-check`` of the release build and of a second placement
   * - R71
     - Section 17.5 says that at the hang of t2 the bias of 18 ps would
       leave the register clock about 8 ps short. t2 and t3 share one
       placement, the gate moved because the bias moved it, and a linear
       reading of the two trials puts the upper hang at 18 ps near
       420.5 ps (404.0 + 16.5). The open items that the paragraph names are
       listed nowhere, and ``signoff/pending`` is empty.
     - minor
     - Section 17.5 gives both trials' figures without the 8 ps, and the
       register clock's mean, 7.6 ps of its 10 ps, is an open item.
     - document only; ``clock-check`` of the release build
   * - R72
     - ``qot-equality`` has run once, before the commits that changed
       ``flow/cts.tcl`` and ``flow/route.mk``, and it runs only inside
       ``make signoff``, so section 17.9's "again whenever a file under
       ``rtl/``, ``flow/`` or ``constraints/`` changes" does not happen. No
       planted fault shows it failing on a bad input. The tree stage gives
       ``qot`` its 45 um trunk as before, so its database should be
       unchanged, but that is reasoning.
     - minor
     - Run again after the changes of the tree and ECO stages: three equal
       files. A fault that adds one line to the routed DEF stands in both
       ``qot`` configurations and was seen to fail the comparison. Section
       17.9 says that ``make signoff`` and ``make qot-equality`` redo it
       when those files change. Its table goes to the release record.
     - ``qot-equality`` in the release record; its planted fault
   * - R73
     - ``qot32``'s abstract comparison has no planted fault in either
       ``qot32`` configuration, where both of ``qot``'s plant a pin off its
       track. A moved ``deq_ready`` was caught once outside the sign-off
       (one pin of other port shapes), but the ``faults`` check never runs
       it.
     - minor
     - Added to both ``qot32`` configurations: ``enq_valid`` moved in
       ``qot32.lef``, needing the abstract of release 3.0.
     - sign-off ``faults`` of both ``qot32`` configurations
   * - R74
     - CI's early sign-off of ``qot32`` runs ``signoff/qot32.toml`` alone,
       the 850 MHz constraints, on a placement made with the 1,000 MHz
       ones, so the constraints that the flow closes with are never checked
       early in CI.
     - minor
     - CI's ``early-check`` runs both ``qot32`` configurations, the flow's
       grade first, each into its own folder.
     - CI's ``early-check`` step
   * - R75
     - Section 17.6 reads as if results 1 and 2 had been judged, but no
       build after t0 was correlated (t3 has no correlation report). The
       margins were derived with 240, 85 and 50 ps in the flow, and the
       lower repair targets change the losses, so the 10 ps to spare is not
       measured.
     - minor
     - On trial qot32-t3 the tree and global route margins derived on t0
       held (50.8 of 75 ps, 28.3 of 45 ps) and placement needed 325.6 ps
       of 130, the AXI address inputs' shift hold pads inside the window.
       Placement states 335 ps, derived on t3, which changes no database.
       Section 17.6 says so, and that the release build, which reproduces
       t3, does not judge the placement margin independently; it stays in
       the open items.
     - ``make BLOCK=qot32 correlate`` on the release build
   * - R76
     - Trials t0 to t3 decided the estimates, margins, trunk spacing and
       bias, but have no row in the runs table and no record. Section 17.5
       calls them t0 to t3 and "run t0", names that the runs table uses for
       ``qot``'s 2.0 trials. Section 17.1 cites run release-3.0-1000, which
       is neither a run in the table nor the name that its path record
       carries (release-3.0), and the runs' list leaves that record out.
     - minor
     - The trials are qot32-t0 to qot32-t3 in the plan and in one record
       with rows in the runs table, and section 17.1 cites the path record
       and the sign-off's timing checks of the 3.0 database by what they
       are.
     - document only
   * - R77
     - Section 17.1's macro to core slacks (+106.6 and -69.9 ps) and the
       routed setup of t1 to t3, whose worst ``core_clk`` path starts at
       ``bank[0]``'s table macro, rest on the macros' typical-only timing
       view, but are not marked as estimates.
     - minor
     - Sections 17.1 and 17.5 mark them as estimates on the macros'
       typical models.
     - document only
   * - R78
     - Section 17.2 takes ``qot``'s 147 ps for a gate's early clock, which
       is how far the gate's clock runs ahead of its own flops. The budget
       needs how far it runs ahead of the launching flop, and on t0 that is
       up to 175.9 ps
       (``u_issue.group_entry[0].entry_gate``, clock part in the placement
       loss table of its correlation report), so a core flop has 729 ps to
       a gate enable, not at least 758 ps.
     - minor
     - Section 17.2 gives 176 ps from trial qot32-t0 and 729 ps.
     - the placement loss table of the release build's correlation report
   * - R79
     - Section 17 leaves out two conditions of K1: an RTL change only with
       the path report that calls for it, selected by ``qot32``'s
       parameters, keeping every port cycle and run by ``qot32``'s bench,
       and after three missed attempts the 3.0 database staying the 850 MHz
       delivery with the miss listed.
     - minor
     - Section 17.1 states both.
     - document only
   * - R80
     - ``flow/blocks/qot32.mk`` still says that the margins and estimates
       are ``qot``'s until ``qot32``'s routed run measures its own, which
       the fit on t0 has done.
     - editorial
     - Reworded: the margins and estimates are ``qot32``'s own.
     - document only
   * - R81
     - Section 17.3 gives the area of synthesis at 1,000 ps from t0
       (+97.0 um2 placed, 129.1 um2 left) without naming it, where the
       release build t3 places 7,457.1 um2 (+104.2 um2, 121.9 um2 left).
     - editorial
     - Section 17.3 names t0 and gives the placement of t1 to t3,
       7,457.1 um2 and 121.9 um2 left.
     - document only
   * - R82
     - The global-route stage's ``setup_slack`` and ``hold_slack`` take the
       first path of ``find_timing_paths -group_path_count 1``, the reset
       inputs' maximum-delay group with hundreds of ps of slack, so the
       near-met gate (FLW 73) can never stop on a ``core_clk`` or
       ``axi_clk`` miss, and the hold figure that it logs can come from
       the wrong group. A layout that misses at global route is routed in
       detail and only the sign-off reports it.
     - serious
     - Both procedures sort by slack. ``make route-planted`` plants a miss
       that repair cannot mend in a copy of the tree's database and must
       see the stage stop with FLW 73; it failed with the procedures as
       they were (the stage routed on after a miss of 822.5 ps on
       ``qot32``) and passes with the fix.
     - ``make route-planted`` of both blocks; the release run's own checks
   * - R83
     - The scan-shift tree stage's worst-hold line, which decides FLW 65,
       takes its worst from the same unsorted form.
     - serious
     - The line sorts by slack.
     - the release run's shift stage logs
   * - R84
     - The correlation's lookup of one path between a reference path's
       start and end points, and the placement-loss report's lookup of the
       worst path to an endpoint, take the first of one path per group.
       Between two register pins only one group applies on these blocks,
       so no figure is wrong, but the form is the same.
     - minor
     - Both lookups sort by slack.
     - ``make correlate`` in the release run
