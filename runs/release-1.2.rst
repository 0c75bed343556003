===========================
release-1.2: qot release
===========================

1 Run
=====

Release 1.2 is commit ``a861686``. A fresh checkout of it, placed beside the
locked files so that the lock check compares them, was built with an empty
build folder and judged by these commands. Each release run started once
``make signoff`` had recorded its configuration, the base's while
``make signoff`` went on with the ECO:

.. code-block:: text

   make signoff RUN_NAME=release-1.2 THREADS=4 SIGNOFF_FLAGS=--record
   signoff run signoff/qot.toml --release --out build/signoff/release
   signoff run signoff/qot_eco.toml --release --out build/signoff/release_eco

``make signoff`` rebuilt the 1.1 base from the RTL to the GDS, ran every own
check of the base and its sign-off with ``--record``, then applied the
patches to a copy of the sources, synthesized the patched RTL, ran the ECO
stage on the routed base, wrote the ECO's GDS and views, ran every own check
of the ECO and its sign-off with ``--record``, and timed both sets of views
alone against their sign-off reports. It ended with exit 0 after 5,132 s
(86 minutes). The base netlist had the sha256 that the ECO's patch names,
so the base rebuilt exactly.

2 Verdicts
==========

The two sign-offs of ``make signoff`` gave:

.. code-block:: text

   SIGNOFF PASS qot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

with every check of the ECO's configuration passing, among them:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       15 of 15 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 95 (control): qot_bank.sv:251: the value after
         'if (core_reset) begin' stuck at 1, in the logic of bank[4].u_bank.result_forward
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=86

The release runs gave:

.. code-block:: text

   qot, 1,288 s:
   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qot: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   qot_eco, 1,089 s:
   PASS  lock         2 of 2 items passed
   PASS  frozen       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qot_eco: 31 passed; not applicable: antenna, rebuilt, levels

The lock check compared the project's copies with the locked files in every
run (2 or 3 items), unlike release 1.1, whose checkout stood outside the
project's tree.

3 Own checks
============

Every own check of both halves of ``make signoff`` passed. The base's lines
equal those of release-1.1. The ECO's summary lines follow.

.. code-block:: text

   eco-floorplan     33 passed, 0 failed (base placement);
                     PASS  no cell added, removed, resized, moved, flipped or unfixed (0 of 109219)
                     PASS  320 ports with their nets, layers and places as in the base
   eco-spares-check  PASS  every one of the 37 used spares is a spare of the DEF with its master and place
                     PASS  every unused spare data input driven by a tie cell (0 not)
                     PASS  every used spare output drives a load (0 not)
                     spares used, left: AO22 2, 47; AOI22 2, 47; BUF 0, 49; INV 8, 41;
                     NAND2 7, 91; NOR2 14, 84; OAI22 1, 48; SDFH 3, 46; total 37, 453
   eco-clock-check   core_clk  7991 sinks, 17 macros  334.9  350.2  362.5  27.6  77.6  pass
                     axi_clk    858 sinks             416.1  420.4  424.6   8.5  74.2  pass
   eco-scan-shift    PASS: 16 chains, 548 to 550 flops a chain (8786), 26430 scan_out bits
                     checked (0 wrong, 0 unknown), 70288 flop bits checked (0 wrong, 0 unknown)
   eco-reset-x       PASS: 4 reset sequences, 11 control outputs, 8 random start states a sequence
   eco-reset-x-netlist  PASS: the same on the ECO netlist
   eco-vt-share      SLVT share of logic cells 4.65 % routed
   eco-paths         22 paths of run release-1.2-eco (runs/release-1.2-paths.rst)
   eco-views         every view check 0 faults; manifest written
   lef-compare       PASS  abstract qot size 162 BY 118.8, 320 pins (equal to 1.1's)
   mask-diff         PASS  changed mask layers M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 (12 of 42);
                     86 nets rerouted
   eco-equiv         eco_register_names: 3 spare flops renamed; equiv: exit 0 after 30 s,
                     Verdict: EQUIVALENT
   eco-views-sta     12 compared, 0 faults, tolerance 2.0 ps; shift hold at every corner
                     listed with its cause (+12.90, +4.08 and +2.52 ps)

The SLVT share at synthesis that eco-vt-share prints (7.39%) is that of the
patched RTL's synthesis, which serves only the equivalence proofs; the
routed cells are those of 1.1.

After ``make signoff``, the drop with a sparser feed (every second M9 strap)
was run by hand on the ECO's build for the integration tables, with the
commands of the base's ``ir-sparse`` pointed at ``signoff/qot_eco.toml``
(``scripts/ir_sources.py --config signoff/qot_eco.toml --every 2``, then the
sign-off's power and drop checks on that configuration): PASS, 0.567% of
drop, as on the base.

4 Figures at 1.1 and 1.2
========================

Each figure of the README is given below at both releases. The 1.1 figures
are those of run release-1.1; the base of release-1.2 reproduced them.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - 1.1
     - 1.2
   * - Setup slack at SS, hold slack at FF (core clock)
     - +127.5 ps, +8.3 ps
     - +127.5 ps, +8.3 ps
   * - Register clock setup at SS, hold at FF (``make paths``)
     - +268.6 ps, +10.0 ps
     - +275.4 ps, +10.0 ps
   * - Gate enables, setup at SS, hold at FF
     - +137.1 ps, +56.4 ps
     - +137.1 ps, +56.4 ps
   * - Scan shift setup at SS, hold at FF
     - +343.8 ps, +7.2 ps
     - +343.4 ps, +6.7 ps
   * - Throughput
     - 1.781 updates a cycle
     - 1.781 updates a cycle
   * - Cells routed
     - 50,605
     - 50,605
   * - Flops routed (spare flops among them), behind a register gate
     - 8,832 (49), 8,503 (96.3%)
     - 8,832 (46), 8,503 (96.3%)
   * - Workload power
     - 32.84 mW
     - 32.84 mW
   * - Cell area, routed utilization
     - 6,962 um2, 55.5%
     - 6,962 um2, 55.5%
   * - Spare cells
     - 490, all tied
     - 37 used, 453 left
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - Masks changed, nets rerouted
     - -
     - M2 to M7 and V1 to V6, 86
   * - SLVT share routed
     - 4.65%
     - 4.65%
   * - Insertion delay at SS, core and register clock
     - 350.2 ps, 420.4 ps
     - 350.2 ps, 420.4 ps
   * - Skew nominal, with OCV
     - 27.7 and 8.5 ps, 76.1 and 74.2 ps
     - 27.6 and 8.5 ps, 77.6 and 74.2 ps
   * - Static drop, every strap and every second strap
     - 0.50%, 0.57%
     - 0.50%, 0.57%
   * - Scan chains
     - 16 of 548 to 549 flops, none inverting
     - 16 of 548 to 550 flops, chains 1, 2 and 6 inverting
   * - Coverage, mutants
     - 100%, 97.9%; 30 of 30, 19 of 20
     - 100%, 97.9%; 30 of 30, 19 of 20
   * - Views in OpenSTA against the sign-off
     - within 1.1 ps, shift hold listed
     - within 0.4 ps, shift hold listed

The register clock's worst setup path in the ECO's paths is another one of
the same group (core to register clock, 275.4 ps), since the ECO changed the
read data's gates of bits 0 to 2. The shift hold at FF fell by 0.5 ps on the same path as in 1.1, from
``s_axi_wdata[8]`` into ``write_data[8]``. In the sign-off's report its
input delay starts from a register's clock arrival, ``u_snapshot.write_lap``
at 202.9 ps in the ECO against ``u_snapshot.shadow[788]`` at 203.4 ps in the
base; the ECO changed the loads of two clock leaf nets. The
router also moved three nets that the ECO did not touch
(``bank[4].u_bank._0187_``, ``bank[5].u_bank._1036_`` and the gated clock
net ``clknet_0_u_csr__00287_`` of counter 4).

5 Not checked
=============

Idle power was not measured again for 1.2; the three new flops and 34 gates
add no clock gate and no macro. The correlation of the wire estimates with
extraction and the stage margins are the base's, since the ECO adds no
estimate. The drop assumes ideal sources on the M9 straps, and the macros'
power and timing rest on their typical-only models. A saturation event while
a saturation counter is held at its largest value is not reached by any
test.
