===================================
full1: first whole sign-off, routed
===================================

1 Run
=====

The whole sign-off ran on the routed block of route-1 in both modes at the SS,
TT and FF corners. It passed 22 checks, among them DRC, LVS, placement, grid,
routing, clocks, SDC, exceptions, constraints, equivalence, the RTL
comparison, power, IR drop, coverage of the bench and mutants. Power on the
workload was 41.0 mW and the worst static drop 0.83%.

2 Failures
==========

The report's failing lines are quoted below, shortened.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 4 constant outputs ...: s_axi_bresp[0], ...
           fail unread_input: 13 unread inputs ...: s_axi_araddr[0], ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 128 ports meet logic with no buffer or pad between
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.027824 ns, s_axi_aresetn to
                u_clkrst.u_axi_reset_sync.reset_first/D; 36 of 18260 endpoints miss
   FAIL  crossings    2 of 3 items passed
           fail reset/rst_n: rst_n to bank[0].u_bank.near_hit: stage 1 of 2 ...
                and 4221 more
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed2: telemetry word taken
                while the core is in reset ... ERROR cycle 1
   ERROR coverage     the RTL does not build alone (INVx1_ASAP7_75t_L)
   ERROR record       runs/signoff.csv has no row for qot

3 Causes and fixes
==================

- Structure. The AXI responses are always OKAY and no register reads the
  byte offset of an address or byte 3 of the write data. These are listed in
  the configuration with their reasons.
- Crossings. Synthesis had merged the test-mode bypass of each reset
  synchronizer into the reset logic of every flop, so the pin reached 4,224
  flops past its synchronizer with test_mode held at 0. The select is now
  built from kit cells that synthesis keeps.
- Coverage. The run read the RTL while that change was being made, and its
  model list was from before it. A later coverage run on the new RTL passed.
- Slack in shift. The reset pins had no asynchronous bound in the shift
  constraints, and the flow repaired hold with the functional constraints
  alone, in which the register-domain flops are timed against axi_clk. In
  shift their budgets count from the mean arrival of scan_clk, about 70 ps
  earlier.
- Port buffers. The flow placed no buffer at the ports.
- Gatesim. From a random start state, the bench judged the telemetry port in
  the first cycle, before the reset had acted.
- Record. No figures had been recorded yet.
