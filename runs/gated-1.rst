=====================================================
gated-1: first sign-off of the gated block, FAIL
=====================================================

1 Run
=====

The working tree of commit ``a51928b``, the first with register clock gates,
spare cells and the new views, was built in the project's build folder and
signed off by

.. code-block:: text

   make signoff RUN_NAME=gated-1

in 72 minutes. The sign-off failed two checks and four own checks
failed, each for a cause in the project's checks or settings, not in the
block. The block itself met every timing, layout and function check.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 95 (control): rtl/qot_bank.sv:251: the value after
         'if (core_reset) begin' stuck at 1, in the logic of bank[4].u_bank.result_forward
   ERROR faults       6 of 7 items passed
         error spares_in_one_corner: the command prints 'no tile holds more
         than 20 % of the spares' without the fault too
   FAIL  record       12 of 17 items passed
         fail power_mw: 32.993, recorded as 40.933 (within 0.819)
   SIGNOFF FAIL qot (not signed off): 28 passed; failed: faults, record

2 Findings
==========

The failures and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Check
     - Cause
     - Fix
   * - faults
     - The spare fault's message is part of a PASS line that the spare
       check prints on every run.
     - The fault expects the check's FAIL line (``50f326c``).
   * - record
     - The figures were recorded for release 1.0; gating lowers the power
       and the cells and raises the cell area.
     - A run with ``--record`` writes the new figures.
   * - scan-shift
     - The 49 spare flops were counted as flops left out of the chains.
     - The check takes the spare list of the placement (``50f326c``,
       ``cae804a``).
   * - views
     - OpenROAD's SPEF ends its lines with a blank, which the parasitics
       check did not parse, and an unannotated input port was queried as a
       pin.
     - Both read as written (``50f326c``).
   * - correlate
     - The stage margins were missed: clock tree 65 ps against 69.2 needed,
       global route 25 ps against 93.6, after an ECO hold repair of 1,052
       buffers that the chains' crossings between gated branches needed.
     - Chains keep each gate's flops together (``c8eac9e``), and the margins
       rise to 85 and 40 ps (``88c0340``).
   * - views-sta
     - In shift, OpenSTA on the views read hold 2.3 to 10.8 ps better than
       the sign-off, since it passes no edge through a gate whose test enable
       is held at 1.
     - Listed with its cause in the views' known differences (``ef2e3b4``).

3 Figures
=========

The figures of the block are given below against release 1.0. Power is the
sign-off's workload power at TT, split by ``make power-breakdown``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.0
     - gated-1
   * - Setup slack at SS, hold slack at FF
     - +114.6 ps, +8.2 ps
     - +133.5 ps, +8.5 ps
   * - Workload power
     - 40.93 mW
     - 32.99 mW
   * - Registers and clock network
     - 10.13 + 4.07 = 14.20 mW
     - 3.45 + 3.04 = 6.49 mW
   * - Combinational logic
     - 3.69 mW
     - 3.46 mW
   * - Cells at synthesis
     - 42,505
     - 40,787
   * - Hold buffers (HB cells) in the routed netlist
     - 2,586
     - 7,992
   * - Utilization of the frozen core, routed
     - 53.9%
     - 56.9%
   * - Flops behind a register clock gate
     - 0%
     - 96.3%

The routed utilization rose because the hold repair added 5,400 buffers on
paths between gated branches, 4,300 of them on scan inputs. Keeping each
gate's flops together in the chains took the total to 4,019 on the same RTL
in a trial layout, which is what the release run builds.
