================================================================
mutants-2.1: directed test and proofs of the surviving mutants
================================================================

1 Run
=====

The RTL of commit ``7fb9474``, unchanged since ``b8b1cb7``, was given to the
sign-off's mutant check twice, once with its own draw and once with seed 2,
each as a partial run of that check alone, one after the other:

.. code-block:: text

   signoff run signoff/qot_1000.toml --only mutants -j 4 --out build/mutants/draw1
   signoff run signoff/qot_1000.toml --only mutants -j 4 --seed 2 --out build/mutants/draw2

Both passed their bars (26 of 30 over all modules, 14 of 20 in control
logic), in 72 and 76 s of the check. The first draw caught 30 of 30 and 19 of
20, the second 27 of 30 and 20 of 20, where it also replaced one control
mutant as proved equivalent (``qot_issue.sv:102``). Four mutants survived:

.. code-block:: text

   draw 1  note: survivor 95 (control): rtl/qot_bank.sv:251: the value after 'if (core_reset) begin'
                 stuck at 1, in the logic of bank[4].u_bank.result_forward
   draw 2  note: survivor 0 (all): rtl/qot_bank.sv:271: bank[0].u_bank.core_reset inverted in
                 'core_reset | next_forward', in the logic of bank[5].u_bank.result_gate.enable
           note: survivor 11 (all): rtl/qot_reset_sync.sv:28: u_clkrst.u_axi_reset_sync.reset_n_in
                 inverted at pin A of u_clkrst.u_axi_reset_sync.u_pin_inverter
           note: survivor 17 (all): rtl/qot_bank.sv:103: bank[5].u_bank.operation_gate.enable stuck at 1

The seed-2 draw of release 1.1 had also left two mutants of the register
file, named ``qot_csr.sv:170`` and ``qot_csr.sv:184`` after the lines of the
file it drew from. The register file has gained logic since, and today's
draws hold neither of them. Section 2.3 rebuilds both on today's RTL.

2 Answers
=========

Each survivor is rebuilt from a patch in ``tests/mutants`` on a copy of the
RTL, changing only the instance that the sign-off names. The two register
file mutants change the clock gate enable that now holds their load
condition (section 2.3). The table gives the answer and its verdict.

.. list-table::
   :header-rows: 1
   :widths: 8 22 36 14 20

   * - Draw
     - Mutant
     - Change
     - Answer
     - Verdict
   * - 1
     - 95, ``qot_bank.sv:251``
     - reset value of ``result_forward`` stuck at 1, bank 4
     - proof
     - proved
   * - 2
     - 0, ``qot_bank.sv:271``
     - ``core_reset`` inverted in the enable of ``result_gate``, bank 5
     - proof
     - proved
   * - 2
     - 11, ``qot_reset_sync.sv:28``
     - register reset pin not inverted into the test bypass
     - directed test
     - caught
   * - 2
     - 17, ``qot_bank.sv:103``
     - enable of ``operation_gate`` stuck at 1, bank 5
     - proof
     - proved
   * - 2 of 1.1
     - ``qot_csr.sv:170``
     - load of the write decode registers inverted
     - proof
     - proved
   * - 2 of 1.1
     - ``qot_csr.sv:184``
     - load of the read decode registers inverted
     - proof
     - proved

2.1 Register reset from its pin in test mode
--------------------------------------------

In test mode the register reset is taken from ``s_axi_aresetn`` directly, and
the mutant takes it with the wrong polarity. The directed bench
``tests/mutants/axi_reset_pin_tb.sv`` is a capture sequence: ``test_mode``
high and ``scan_en`` low throughout, so that ``axi_clk`` runs on every core
edge. It holds the pin low for six cycles and checks that the handshake
outputs are low, reads ``ID``, ``CTRL``, ``IRQ_ENABLE`` and ``THRESHOLD[3]``
at their reset values, writes other values and reads them back, then pulses
the pin again and reads the reset values once more. It passes on the design
in 82 cycles and fails on the mutant, whose register domain stays in reset
while the pin is high:

.. code-block:: text

   axi-reset-pin: first pin reset: read of 0x000 not taken

The bench also builds in Verilator 5.046 (``--binary --timing``, 17 s) and
gives the same two results there.

2.2 Table bank mutants
----------------------

The three bank mutants change registers that nothing reads while they
differ. The reset value of ``result_forward`` loads the written word during a
core reset, but every reset starts the table clearing, which forces the new
word to zero. The other two load the operation or result registers in cycles
where no valid, forward or write qualifies them. Each of the three moves the
macro's write row or data while its write enable is low.

The project's equivalence checker was tried first, with the flow's own
equivalence job (``make mutant-equiv``): the design's synthesized netlist
(40,769 cells) against the design's RTL, then against each mutant's RTL. The
netlist was proved equal to the design in 7 s. Against each mutant the
checker ended NOT EQUIVALENT within 50 s, at a pin of the mutated bank's
macro, since it compares a macro's pins in every cycle. The table gives the
pin and the frame of each difference.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Mutant
     - Macro pin
     - Frame
   * - ``bank4_result_forward_reset``
     - ``bank[4].u_bank.table_ram.sram.wdata_in[54]``
     - 350
   * - ``bank5_result_gate_reset``
     - ``bank[5].u_bank.table_ram.sram.waddr_in[6]``
     - 6
   * - ``bank5_operation_gate_on``
     - ``bank[5].u_bank.table_ram.sram.waddr_in[6]``
     - 534

In the traces of the first such runs the write enable of that macro was low
in the frame that differs, in two of them during a core reset. The job can
hold an input constant but cannot qualify a macro pin by its enable, so
SymbiYosys stands in for these three.

The proof (``tests/mutants/bank_equiv.sv``) puts the design's and the
mutant's bank side by side behind the block's own ingress and issue units,
with the ports, ``refresh_enable`` and ``core_reset`` free in every cycle and
``scan_en`` held low. The macro is cut out of both banks, which read one
shared free word. Both banks power up in one arbitrary state. From then on
it asserts in every cycle that

- the result fields are equal under the valids that qualify them in
  ``qot_result``, the bank's only reader, and
- the macro's read enable and write enable are equal, the read row while
  reading, and the write row and data while writing.

Equal macro commands keep the two macros' contents equal, which is what the
shared read word stands for. Eighteen lemmas on the two banks' registers,
each also proved, close the induction. They allow ``result_forward`` to differ in
the first cycle after a core reset and ``far_hit`` in the first two. Yosys
turns the clock gates into enables (``formalff -declockgate``), and yices
proves the claims by induction of depth 3. A cover run of depth 4 must then
show the banks' registers differ in some cycle, so that no proof stands on a
mutant that is not in effect.

.. code-block:: text

   bank4_result_forward_reset  proof PROVED, the mutant changes the bank's registers (2 s)
   bank5_result_gate_reset     proof PROVED, the mutant changes the bank's registers (2 s)
   bank5_operation_gate_on     proof PROVED, the mutant changes the bank's registers (2 s)

The design against itself proves in 1 s and leaves the cover unreached.

2.3 Register file mutants of release 1.1
----------------------------------------

Of these two only the names and a summary were kept: they change the write
strobe or the read select only for a master that moves its address or
strobes around the handshake. The draw's report, with the mutant numbers and
the exact changes, was not kept. In ``rtl/qot_csr.sv`` of release 1.1
(commit ``ef2e3b4``) line 170 is the ``end`` of the block of the pending
flags and line 184 the write decode of ``IRQ_STATUS``. The first holds no
expression to mutate, and every change to the second would show in a legal
write, so neither fits the summary. Both numbers fit the register file of release
1.0 (commit ``24876ce``), before the register clock gates, whose own draw had
left line 184 as "the read select inverted". The table gives both lines and
today's logic that holds the same function.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Name
     - Release 1.0 line
     - Today
     - Today's line
   * - ``qot_csr.sv:170``
     - ``if (write_ready) begin``, the load of the write decode registers
     - line 177
     - ``.enable (write_ready),`` of ``write_gate``
   * - ``qot_csr.sv:184``
     - ``if (read_ready) begin``, the load of the read decode registers
     - line 196
     - ``.enable (read_ready),`` of ``read_gate``

The mutants are taken to be ``write_ready`` inverted in the load of
``write_strobe``, and ``read_ready`` inverted in the load of one read select,
which the summary does not name. Inverted is the only kind that fits. Stuck
at 0 loses every write or read, and stuck at 1 only adds loads in cycles
where nothing reads the registers, which no master can see. The gating of
release 1.1 removed the hold multiplexers, so the load condition of each
group is now the enable of its clock gate. ``csr_write_load_inverted.patch``
and ``csr_read_load_inverted.patch`` invert that enable, so that all eight
write decode registers, or the five read selects and the read index, load at
every register clock edge but the one that ends the ready cycle. Each old
mutant changed one register of such a group.

2.4 Legal stimulus and proof
----------------------------

The decode registers are read only in the register clock cycle after the
handshake, under ``write_pending`` or ``read_pending``. A mutant's registers
then hold the bus of the edge before the handshake edge, at which the request
was first seen with its VALID high and READY low. AXI requires the master to
present the same address, data and strobes at the handshake edge, so both
copies read the same values, and no legal AXI4-Lite stimulus can tell either
mutant from the design. The summary speaks of a master that moves its
payload after the handshake, but the difference needs one that moves it
while its VALID waits for READY, before the handshake edge. A master that
moves it after the handshake, which AXI allows, is within the proof below.

The proof (``tests/mutants/csr_equiv.sv``) puts the design's and the
mutant's ``qot_csr`` side by side. Every input is shared and free in every
core cycle, both resets included, and ``scan_en`` is held low, as the qot
interface specification requires in functional use (section 2). A register
clock edge
ends every core cycle in which a free input asks for one, so that edges may
come at every core edge, as in capture, or farther apart than the divider
spaces them, and ``axi_phase`` is free too. At each register clock edge the
master keeps to the AXI rules: a VALID that was high at the last edge with
its READY low is high again, with ``AWADDR``, ``WDATA`` and ``WSTRB``, or
``ARADDR``, unchanged. Both copies start in one arbitrary state in which the
slave is idle, as every register reset leaves it, with the decode registers
free in each copy. The proof asserts that every output of ``qot_csr`` is
equal in every core cycle. Lemmas, each also proved, close the induction:

- the handshake, configuration and core-domain registers are equal,
- the decode registers are equal in the cycles that read them, and
- in a ready cycle, a copy that does not load at the handshake edge holds
  the decode of the bus at the last edge.

Yosys turns the gates on the register clock, which are themselves on a
gated clock, into enables in a second pass of ``formalff -declockgate``, and
yices proves the claims by induction of depth 3. A cover run of depth 4 must
show the decode registers part after a cycle in which they were equal.

.. code-block:: text

   csr_write_load_inverted  proof PROVED, the mutant changes the decode registers but no
                            output for a master that keeps the AXI rules (10 s)
   csr_read_load_inverted   proof PROVED, the mutant changes the decode registers but no
                            output for a master that keeps the AXI rules (8 s)

Further runs were made by hand, with ``sby`` on copies of the proof's job
and harness changed as the table says, to see what the proof rests on. They
are not part of ``make mutant-checks``.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Run
     - Result
   * - The design against itself
     - proved in 5 s, cover unreached
   * - VALID rule left out, only the payload held stable
     - both proved (7 s and 6 s), so a master that drops VALID, as one in
       reset may, is covered too
   * - Every master rule and lemma left out, bounded check of depth 8
     - both differ at step 4, see below
   * - One decode register at a time with its load inverted, as in release
       1.0, with a lemma of its own
     - all 14 proved (8 write, 6 read, 4.5 to 10.1 s), each cover reached

Without the master rules the write mutant shows with a write to 0x128
(``THRESHOLD[10]``) with ``WSTRB`` 0100, whose address and strobes move to
0x000 and 0000 at the handshake edge. The design then writes nothing and the
mutant writes byte 2 of ``THRESHOLD[10]``. The read mutant shows with
``ARADDR`` 0x03C moved to 0x018 at the handshake edge, where the design
returns ``COUNTER_CLEAR`` (0) and the mutant the time stamp.

``make mutant-equiv`` now also takes both register file mutants. The
equivalence checker, which knows no master rules, ends NOT EQUIVALENT for
them at ``s_axi_rdata[16]`` in frame 22 and ``s_axi_rdata[0]`` in frame 16,
in 39 and 40 s. These verdicts are expected and are not taken as a pass.

3 Commands and run times
========================

The checks are the make target ``mutant-checks`` of ``tools/mutants.mk``,
whose driver is ``scripts/mutant_checks.py``. The table lists each command of
this run with its wall time.

.. list-table::
   :header-rows: 1
   :widths: 58 20 22

   * - Command
     - Result
     - Time
   * - ``make mutant-checks``
     - PASS, 6 of 6
     - 25 s
   * - ``make mutant-checks MUTANT_SURVIVORS=tests/mutants/faults.toml``
     - FAIL, 5 misses
     - 25 s
   * - ``make mutant-checks MUTANT_TIMEOUT=1``
     - FAIL, 5 undecided
     - 10 s
   * - ``make mutant-equiv``
     - FAIL, 5 not equivalent
     - 4 min 23 s

The register file proofs take 5 to 10 s each, and ``make mutant-checks``
took 16 to 25 s in four runs.

The driver was seen to fail on each wrong answer of
``tests/mutants/faults.toml``: a patch made against older text, the register
reset test given to a bank mutant, a proof of a mutant that loses the
enqueue saturation flag, a proof run on bank 3 for a mutant of bank 4, and a
register file proof of a mutant whose read handshake no longer yields to a
waiting write, which a legal master sees.

.. code-block:: text

   (stale_context): MISS, tests/mutants/faults/stale_context.patch does not apply to the design
   (test_misses_mutant): MISS, test passes on the mutant, mutant not caught
   (proof_finds_difference): MISS, proof COUNTEREXAMPLE, the mutant differs
   (proof_on_other_bank): MISS, proof holds, but the mutant is not seen to change the bank's
                          registers (fail)
   (csr_proof_finds_difference): MISS, proof COUNTEREXAMPLE, the mutant differs
   mutant-checks: FAIL, 0 of 5 survivors answered

With a time limit of 1 s every proof ended as ``proof UNDECIDED (timeout)``
and the target failed.

4 Not covered
=============

The following is not checked by this run.

- The sign-off still counts all four as survivors, since its benches are the
  locked ones and the new test is not among them. The two register file
  mutants are in neither of today's draws.
- The proofs hold ``scan_en`` low. Shift is not compared, where the RTL only
  opens every gate and the netlist shifts its chains.
- The macro is abstracted. A read of a row that is written on the same edge,
  which the macro model returns as unknown, is taken as one value for both
  banks. The design does not use that word, since it forwards the row.
- That ``qot_result`` is the bank's only reader, and reads the fields under
  the valids as the proof does, is taken from the RTL by reading, not proved.
- Clock gates are compared as enables, with no glitch or latch timing.
- The test runs on the RTL. A capture on the scan netlist, with the reset pin
  driving the reset, was not run.
- The equivalence checker's verdicts stay NOT EQUIVALENT and are not taken as
  a pass. Their claim, equal macro pins in every cycle, is false for the bank
  mutants, and equal outputs for any master is false for the register file
  mutants.
- Which lines the two register file mutants held rests on the summary and the
  line numbers, which fit the register file of release 1.0 and not that of
  release 1.1. Their draw was not run again, since that would take a
  sign-off run on the old RTL, and the read select of ``qot_csr.sv:184`` is
  not known. The per-register runs by hand cover each register of both
  groups, but are not part of ``make mutant-checks``.
- The register file proofs assume the AXI rules and do not check them, and
  they hold ``scan_en`` low. A start with a transfer already in flight is
  outside them, since the register domain's outputs are unknown until its
  first reset.
- The register clock is an enable of the core clock in the proof, and its
  free edges include every spacing that the divider makes. The divider
  itself and the timing of the gates are not in it.
