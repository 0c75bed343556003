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

The seed-2 draw of the earlier, gated RTL had also left ``qot_csr.sv:170``
and ``qot_csr.sv:184``, which change the write strobe or the read select only
for a master that moves its address or strobes after the handshake. The
register file has gained logic since, and today's seed-2 draw holds neither
of them, so they got no answer here.

2 Answers
=========

Each survivor is rebuilt from a patch in ``tests/mutants`` on a copy of the
RTL, changing only the instance that the sign-off names. The table gives the
answer and its verdict.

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
     - PASS, 4 of 4
     - 6 s
   * - ``make mutant-checks MUTANT_SURVIVORS=tests/mutants/faults.toml``
     - FAIL, 4 misses
     - 16 s
   * - ``make mutant-checks MUTANT_TIMEOUT=1``
     - FAIL, 1 undecided
     - 6 s
   * - ``make mutant-equiv``
     - FAIL, 3 not equivalent
     - 3 min 9 s

The driver was seen to fail on each wrong answer of
``tests/mutants/faults.toml``: a patch made against older text, the register
reset test given to a bank mutant, a proof of a mutant that loses the
enqueue saturation flag, and a proof run on bank 3 for a mutant of bank 4.

.. code-block:: text

   (stale_context): MISS, tests/mutants/faults/stale_context.patch does not apply to the design
   (test_misses_mutant): MISS, test passes on the mutant, mutant not caught
   (proof_finds_difference): MISS, proof COUNTEREXAMPLE, the mutant differs
   (proof_on_other_bank): MISS, proof holds, but the mutant is not seen to change the bank (fail)
   mutant-checks: FAIL, 0 of 4 survivors answered

With a time limit of 1 s the first proof ended as ``proof UNDECIDED
(timeout)`` and the target failed.

4 Not covered
=============

The following is not checked by this run.

- The sign-off still counts all four as survivors, since its benches are the
  locked ones and the new test is not among them.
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
  a pass. Their claim, equal macro pins in every cycle, is false for these
  mutants.
