=========================================
Runs eco-1 to eco-3: first ECO databases
=========================================

The first ECO of release 1.2 was built on the routed database of release
1.1, rebuilt from the committed sources in the working tree (its netlist has
the sha256 of release-1.1's, 7cea6b6f...). Each run below is the ECO stage
(``make eco-layout``) with the sign-off of ``signoff/qot_eco.toml`` on its
result, run by check groups while the testbench patch was written.

1 eco-1
=======

The stage took 36 spares and routed 83 touched nets in 26 s, with no router
or antenna violation. The flow's reports on the extracted ECO database gave
setup +118.8 ps on ``core_clk`` and +275.4 ps on ``axi_clk`` at SS, hold
+9.0 and +10.0 ps at FF, and a core skew with OCV of 77.6 ps. The sign-off
passed placement, grid, macros, structure, crossings, parasitics, electrical,
slack, corners, frozen and LVS, and failed equivalence::

    FAIL  equiv        5 of 6 items passed, 624 s
            fail registers: 66 of 8803 registers' next states differ from the
            synthesised netlist: bank[5].u_bank.result[0], bank[5].u_bank.result[14], ...

The testbench on the ECO netlist failed every run (gatesim 13 of 24, all 12
final-netlist runs), for example ``COLLISIONS read 0x9, expected 0x0``. The
patched testbench passed on the patched RTL, with coverage and mutants
within their bars (mutants 30 of 30 and 19 of 20, the one survivor the
known ``qot_bank.sv:251``).

Cause: the stage inserted ``irq_status[2]`` into chain 6 after
``bank[5].u_bank.near_hit`` and moved the input of ``rebuffer3868`` onto the
new flop, taking it for a shift hold buffer. It is a repair buffer of
``near_hit`` that also drives 60 inputs of bank 5's word select (design
review R33). A second finding, R34, was a slew of 326.2 ps against 320 ps on
the read data of bit 1, whose new inverter had been hung ahead of its hold
buffer.

Fix: the scan path is followed only through buffers and hold buffers, and
the new flop takes it over from the first net past which it carries nothing
else, so only ``far_hit``'s scan input moved. The inverter of bit 1 takes
the net after the hold buffer. The patch also gives the sha256 of the base
netlist, and the stage stops on a different base::

    [ERROR FLW-0134] The base netlist's sha256 is 7cea6b6f...; the patch was
    written for 0cea6b6f...

2 eco-2
=======

On the fixed database the testbench on both netlists passed (gatesim 24 of
24). Equivalence still failed on one register::

    FAIL  equiv        5 of 6 items passed, 675 s
            fail registers: 1 of 8803 registers' next states differ from the
            synthesised netlist: u_csr.s_axi_rdata[0]

Cause: bit 0 cleared the whole read data at the control block's index 0.
That equals the RTL for every address that the slave decodes, where one
select at a time is set, but not for every state of the selects, which the
proof compares register by register. Fix: the control block's bit enters
the read data's OR at ``u_csr._04181_`` through the inverted
``read_select_control``, and the patch now blocks that input at index 0
alone (two NAND2, one of them an inverter with joined inputs), as the RTL
does. The ECO takes 37 spares.

3 eco-3
=======

The whole sign-off of ``signoff/qot_eco.toml`` on the fixed database passed
every check but two that could not pass yet: ``record``, since
``runs/signoff.csv`` had no row of the ECO before its first ``--record``, and
the planted fault, whose build wrote its output over its input. The fault's
build was corrected and caught alone (``eco_cell_moved``: "the command exited
with 2 and printed 'instances moved: 1'")::

    PASS  equiv        6 of 6 items passed, 467 s
    PASS  mutants      2 of 2 items passed, 486 s
    PASS  frozen       15 of 15 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 598 s
    PASS  rtl          7 of 7 items passed, 1024 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL qot_eco (not signed off): 29 passed; failed: faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.1
     - eco-3
   * - Setup slack, SS
     - +127.5 ps
     - +127.5 ps
   * - Hold slack, FF, functional
     - +8.3 ps
     - +8.3 ps
   * - Hold slack, FF, shift
     - +7.2 ps
     - +6.7 ps
   * - Power on the workload, TT
     - 32.84 mW
     - 32.84 mW
   * - Static drop
     - 0.50%
     - 0.50%
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - Nets rerouted
     - -
     - 86

The project's own equivalence run of the ECO netlist against the patched
RTL was inconclusive after 884 s, since neither the synthesis hints nor the
search paired the three new registers with spare flops under their cell
names. The stage now writes the register name that the patch gives each
flop, and the run reads a copy of the netlist so named: equivalent in 22 s.
With that, every own check of the ECO passed on this database in the working
tree (floorplan, spares, clock report with core skew 77.6 ps with OCV, scan
shift through 16 chains of 548 to 550 flops, four-state reset on the
patched RTL and the ECO netlist, SLVT share, paths, views and their checks,
LEF equal to 1.1's, masks M2 to M7 and V1 to V6, and equivalence).
