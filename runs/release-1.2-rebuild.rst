======================================
release-1.2-rebuild: release 1.2 again
======================================

1 Run
=====

Release 1.2 was rebuilt from its commit with the command that the README
names for it, after its sources had been folded into the tree:

.. code-block:: text

   make release-1.2 THREADS=4

It checked out ``a861686`` as a detached work tree under
``build/release-1.2/source`` and ran that commit's ``make signoff`` there,
with an empty build folder of its own. That run ended after 100 minutes with
every own check of the base and the ECO passing, ``SIGNOFF PASS`` for the
base, and ``SIGNOFF FAIL`` for the ECO on the check ``record`` alone, since
at that commit ``runs/signoff.csv`` has no row for the ECO (its release run
recorded them, and they were committed after it). The command now passes
``--record`` as the release run did, and the ECO's sign-off was run again so
in the same work tree:

.. code-block:: text

   SIGNOFF PASS qot: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS qot_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

No locked files stand beside the work tree, so the lock check had nothing to
compare (not applicable), and these verdicts reproduce release 1.2 without
signing it off again.

2 Figures
=========

Every figure below equals that of the release record of 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.2
     - release-1.2-rebuild
   * - Setup at SS, hold at FF, base and ECO (sign-off)
     - +127.5 ps; +7.2 and +6.7 ps
     - +127.5 ps; +7.2 and +6.7 ps
   * - Throughput
     - 1.781 updates a cycle
     - 1.781 updates a cycle
   * - Cells at synthesis, base and patched RTL
     - 40,787 and 40,407
     - 40,787 and 40,407
   * - Cell area routed
     - 6,962 um2
     - 6,962.1 um2
   * - Workload power
     - 32.84 mW
     - 32.84 mW
   * - Static drop, every strap and every second strap
     - 0.50%, 0.57%
     - 0.50%, 0.57%
   * - Insertion delay at SS, core and register clock
     - 350.2 and 420.4 ps
     - 350.2 and 420.4 ps
   * - Skew with OCV, base and ECO
     - 76.1 and 74.2 ps; 77.6 and 74.2 ps
     - 76.1 and 74.2 ps; 77.6 and 74.2 ps
   * - SLVT share routed
     - 4.65%
     - 4.65%
   * - Masks changed, nets rerouted by the ECO
     - M2 to M7 and V1 to V6, 86
     - M2 to M7 and V1 to V6, 86
   * - Abstract
     - 162 x 118.8 um, 320 pins
     - 162 x 118.8 um, 320 pins
   * - Mutants, control mutants
     - 100%, 95%
     - 100%, 95%

The hand-off views of this run (``build/release-1.2/source/build/eco/views``)
are the reference of the LEF comparison of release 2.0.
