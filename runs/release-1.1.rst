===========================
release-1.1: qot release
===========================

1 Run
=====

Release 1.1 is commit ``ef2e3b4``. A fresh checkout of it with an empty build
folder was built and judged by these two commands, one after the other:

.. code-block:: text

   make signoff RUN_NAME=release-1.1 THREADS=4 SIGNOFF_FLAGS=--record
   signoff run signoff/qot.toml --release --out build/signoff/release

``make signoff`` rebuilt the block from the RTL to the GDS in 54 minutes, ran
every own check, wrote and checked the hand-off views, ran the sign-off with
``--record``, which wrote ``runs/signoff.csv``, and then timed the views alone
against the sign-off's report. It ended with exit 0. The release run took
24 minutes, caught all nine planted faults, two of them planted only at a
release, and found the figures equal to the record. Both ended with exit 0,
and ``signoff/pending`` is empty.

2 Verdicts
==========

The sign-off of ``make signoff`` gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 95 (control): rtl/qot_bank.sv:251: the value after
         'if (core_reset) begin' stuck at 1, in the logic of bank[4].u_bank.result_forward
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  faults       7 of 7 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qot: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels, record

The release run gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qot: 29 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels

The lock check had nothing to compare in a checkout outside the project's
tree, in both runs.

3 Own checks
============

Each own check of ``make signoff`` passed. Its summary lines follow.

.. code-block:: text

   check-floorplan  PASS  die 162.00 x 118.80 um, frozen outline 162.00 x 118.80 um
                    PASS  utilization 52.4 % (cells 6512, macros 2949, core 18051 um2)
                    PASS  every scan flop in a chain (0 left out)
   spares-check     PASS  490 spare cells, 0.98 % of 50017 placed logic cells (bounds 0.8 to 1.2 %), 98 spare tie cells
                    PASS  every tile at least 25 % clear of the macros holds a spare (0 empty)
                    PASS  no tile holds more than 20 % of the spares
   clock-check      core_clk  7992 sinks, 17 macros  334.8  350.2  362.5  27.7  76.1  pass
                    axi_clk    857 sinks             416.1  420.4  424.6   8.5  74.2  pass
   scan-shift       PASS: 16 chains, 548 to 549 flops a chain (8783), 26369 scan_out bits
                    checked (0 wrong, 0 unknown), 70264 flop bits checked (0 wrong, 0 unknown)
   reset-x          PASS: 4 reset sequences, 11 control outputs, 8 random start states a sequence
   reset-x-netlist  PASS: 4 reset sequences, 11 control outputs, 8 random start states a sequence
   vt-share         SLVT share of logic cells 4.65 % routed, 6.24 % at synthesis
   paths            22 paths of run release-1.1
   views            every view check 0 faults; manifest written
   correlate        RESULT 1 PASS: placement estimate delay +0.12 %, C -3.32 %;
                    global-route estimate delay +0.99 %, C -1.98 % (limit 5 %)
                    RESULT 2 PASS: margins placement 205 ps (needs 196.8),
                    clock tree 85 ps (needs 67.4), global route 40 ps (needs 31.3)
   ir-sparse        PASS  power, PASS  ir: 0.567 % fed over every second strap
   views-sta        12 compared, 0 faults, tolerance 2.0 ps; shift slow and typical
                    hold listed with their cause (+12.81 and +4.02 ps)

The routed netlist was also proved equal to the RTL by the project's own
equivalence run (``make equiv EQUIV_NETLIST=build/layout/final.v``, exit 0
after 29 s), and the power, idle power and area were measured on the same
build by ``make power-breakdown idle-power area-report``. Their outputs are
in ``runs/power/release-1.1``, beside those of release 1.0.

4 Figures at 1.0 and 1.1
========================

Each figure of the README is given below at both releases. The 1.0 figures
are those of run full5, which release-1.0 reproduced, and the power, idle and
area splits of release-1.0's build.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack at SS, hold slack at FF (core clock)
     - +114.6 ps, +8.2 ps
     - +127.5 ps, +8.3 ps
   * - Register clock setup at SS, hold at FF
     - +315.8 ps, +9.5 ps
     - +268.6 ps, +10.0 ps
   * - Gate enables, setup at SS, hold at FF
     - no register gates
     - +137.1 ps, +56.4 ps
   * - Scan shift setup at SS, hold at FF
     - +328.2 ps, met
     - +343.8 ps, +7.2 ps
   * - Throughput
     - 1.781 updates a cycle
     - 1.781 updates a cycle
   * - Cells at synthesis, routed
     - 42,514, 48,918
     - 40,796, 50,605
   * - Flops behind a register gate
     - 0 (0%)
     - 8,503 of 8,832 (96.3%), 259 gates
   * - Workload power
     - 40.93 mW
     - 32.84 mW
   * - Registers, clock network
     - 10.13 mW, 4.07 mW (14.20 mW)
     - 3.47 mW, 2.95 mW (6.42 mW, 54.8% less)
   * - Combinational logic, macros
     - 3.69 mW, 23.04 mW
     - 3.38 mW, 23.04 mW
   * - Idle power (registers, clock network)
     - 30.83 mW (9.03, 4.02 mW)
     - 20.41 mW (0.99, 1.65 mW)
   * - Cell area, placed and routed utilization
     - 6,677 um2, 53.0%, 53.9%
     - 6,962 um2, 52.4%, 55.5%
   * - Spare cells
     - none
     - 490
   * - SLVT share at synthesis, routed
     - 5.82%, 6.01%
     - 6.24%, 4.65%
   * - Insertion delay at SS, core and register clock
     - 350.8 ps, 420.2 ps
     - 350.2 ps, 420.4 ps
   * - Skew nominal, with OCV
     - 19.3 and 4.6 ps, 66.5 and 63.1 ps
     - 27.7 and 8.5 ps, 76.1 and 74.2 ps
   * - Static drop, every strap and every second strap
     - 0.47%, 0.53%
     - 0.50%, 0.57%
   * - RC fit, delay and C (placement, global route)
     - +1.25%, +1.18%; -0.03%, -0.23%
     - +0.12%, +0.99%; -3.32%, -1.98%
   * - Stage margins stated, needed
     - 205, 65, 25 ps; 170.8, 23.7, 13.7 ps
     - 205, 85, 40 ps; 196.8, 67.4, 31.3 ps
   * - Coverage, mutants
     - 100%, 98.2%; 29 of 30, 20 of 20
     - 100%, 97.9%; 30 of 30, 19 of 20
   * - Views in OpenSTA against the sign-off
     - setup up to 24 ps off
     - within 1.1 ps, shift hold listed

The power target, registers and clock network at least 25% below 14.2 mW, is
met on the first attempt at 6.42 mW. The routed cell area rose by 285 um2:
the gates' branches added 658 clock buffers (165 um2), the gates 68 um2, the
spare cells 58 um2 and the hold repair 1,508 hold buffers (105 um2), while
the logic lost 146 um2 of hold multiplexers.

5 Not checked
=============

The drop assumes ideal sources on the M9 straps. The macros' power and
timing rest on their typical-only models. Idle power ran with the table
refresh on. The lock check did not compare, since the checkout stood outside
the project's tree.
