==========================================================
release-3.2: the flow's stage gates, databases as released
==========================================================

1 Run
=====

Release 3.2 is commit ``d21cfd7``. It changes the flow and its checks, not
the blocks: the global-route stage's two slack procedures and the scan-shift
tree stage's worst-hold line take the worst path by slack over every path
group, where they took the first of one path per group, which the timer
returns in group order (design review R82 to R84); the target
``route-planted`` joins both blocks' own checks; the locked limits set a
size ratio of 1.0 in every configuration; release 1.2's ECO files are kept
in ``eco/release-1.2`` outside the build. Its databases are those of
release 3.1: ``qot`` of release 2.1 and ``qot32`` of release 3.1.

A fresh clone beside the locked files, with an empty build folder, was
judged by these commands, four threads a stage:

.. code-block:: text

   make signoff RUN_NAME=release-3.2 THREADS=4 SIGNOFF_FLAGS=--record
   signoff run signoff/qot_1000.toml --release --out build/signoff/release_1000
   signoff run signoff/qot.toml --release --out build/signoff/release
   signoff run signoff/qot32_1000.toml --release --out build/signoff/release_qot32_1000
   signoff run signoff/qot32.toml --release --out build/signoff/release_qot32

Order of the parts. The clone was made at ``eb186c9`` (the stage fix, on
the copied lock), where ``make BLOCK=qot gds``, ``make BLOCK=qot32 gds``,
``make release-1.2-views``, ``make release-3.0-views`` and ``make
BLOCK=qot qot-equality`` ran, some of them side by side. The clone was then
moved to ``d21cfd7``, whose further changes (the planted target, the kept
ECO files, comments and documents) are inputs of no stage, and ``make
signoff`` ran in the same build folder, redoing only what make found
changed; it ended with exit 0 after 3,754 s. The four ``--release`` runs
ran one at a time: those of ``qot`` once ``make signoff`` had passed
``qot``, beside ``qot32``'s own checks and sign-off; those of ``qot32``
after ``make signoff`` had ended.

2 Verdicts
==========

.. code-block:: text

   make signoff:
   SIGNOFF PASS qot_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot32_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS qot32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   --release (lock 3 of 3, faults 12 of 12, record 17 of 17 in each):
   SIGNOFF PASS qot_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (568 s)
   SIGNOFF PASS qot: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (601 s)
   SIGNOFF PASS qot32_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels (466 s)
   SIGNOFF PASS qot32: 30 passed; not applicable: frozen, antenna, rebuilt, levels      (671 s)

The size check of each ``--release`` run, now with the size ratio of 1.0
that the locked limits set:

.. code-block:: text

   qot, qot_1000:      40605 cells (at most 98000), buffers and ties aside; 98000 planned
   qot32, qot32_1000:  47377 cells (at most 94000), buffers and ties aside; 94000 planned

3 Databases against the releases
================================

``make qot-equality`` in this build (``qot`` against a build of release
2.1's commit ``88ec112``):

.. code-block:: text

   synth/qot.v       7f351a1468bc7315...  7f351a1468bc7315...  EQUAL
   layout/final.def  6d55f99331416b24...  6d55f99331416b24...  EQUAL
   layout/final.v    00cd7427e13a7651...  00cd7427e13a7651...  EQUAL

``qot32``'s files in this build:

.. code-block:: text

   synth/qot32.v     fb156b61f7481d25eb6c72f651682fe589942511dd0447dabb395d797619c637
   layout/final.def  b2bf8f502f9c1411c4a643484c8ae2c86ac8d853b517fefcead504b0dbfef9ea
   layout/final.v    082e00b07559e72b8e58a35c1f0b0d3813d030ee738348c766f6d38d1802bdce

The routed DEF begins with the 16 digits that release 3.1's record gives
(``b2bf8f502f9c1411``); that record holds no other digest of ``qot32``,
and release 3.1's build was not kept, so the comparison of ``qot32`` rests
on that prefix and on its figures. Every figure of both blocks' own checks
(29 of ``qot`` in ``runs/figures.csv``, 29 of ``qot32`` in
``runs/figures-qot32.csv``) equals release 3.1's but for the run's name,
the correlation's errors and margins among them, and each sign-off's
``record`` check found its figures equal to those recorded in
``runs/signoff.csv``, which the run left unchanged.

The fix changes no database, since neither block misses at either gate.
After repair at global route the stage logs ``qot``'s core_clk at +72.9
and axi_clk at +87.7 ps, and ``qot32``'s at +59.9 and +83.8 ps; its hold
line, now the worst of all groups, reads +9.3 and +9.7 ps; the near-met
gate, now on the worst setup path of all groups, let both pass. The shift
tree stage's worst hold of all groups ends at +10.0 ps on both (186 and
260 hold buffers).

4 The global-route stage's gate
===============================

``make route-planted`` copies the tree's database into a scratch folder,
puts delay buffers, marked don't-touch with their nets, ahead of the
register that ends the worst ``core_clk`` path until its slack at the
placement estimates lies below -1,100 ps, longer than the cycle, and runs
the global-route stage on the copy. It passes only when the stage stops
with FLW 73, the near-met gate at -25 ps, reporting at least the worst
clock's miss after repair.

Before the fix it was run on ``qot32``'s tree database with the stage's
slack procedures as they were at ``a69b4d7`` (in a scratch copy of the
project, otherwise at the target's commit): the stage repaired the copy to
a ``core_clk`` miss of 822.5 ps, did not stop, routed it in detail (0
violations) and exited 0, and the target failed:

.. code-block:: text

   slow_data_chain: 14 stages of HB4xp67_ASAP7_75t_L ahead of u_qstats.total[2]$_SDFF_PP0_/D, path slack -1150.2 ps
   route-planted: global-route stage 31 s, exit 0
   Timing at global route, after repair
     axi_clk    worst slack      61.2 ps ...
     core_clk   worst slack    -822.5 ps ...
     hold worst slack 10.4 ps
   route-planted: failed: the stage went on to detailed routing;

The hold figure of 10.4 ps there is that of the first group; the worst,
which the fixed procedure reads on the same copy, is 9.3 ps. In this run,
with the fix:

.. code-block:: text

   qot   (u_snapshot.buffer[21] D, 15 stages, -1163.8 ps planted)
     core_clk   worst slack    -992.7 ps after repair
     [ERROR FLW-0073] Setup misses by 992.7 ps at global route.
   qot32 (u_qstats.total[2] D, 14 stages, -1150.2 ps planted)
     core_clk   worst slack    -822.5 ps after repair
     [ERROR FLW-0073] Setup misses by 822.5 ps at global route.

A first form of the planted miss, weak cells of the same footprint held
don't-touch on one path, did not serve: repair at global route took it
from -184.6 to +42.8 ps through the cells around the path, so it never
reached the gate.

5 Own checks
============

Every own check of both blocks passed with the figures of release 3.1
(``runs/release-3.1.rst`` sections 3 and 4 give their lines), and
``route-planted`` as above. ``eco-planted`` on ``qot32``: ``core_clk``
-48.8 ps before, +1.9 ps after, 889 cells touched, 0 rule violations.
``mutant-checks``: ``qot`` 6 of 6 survivors answered, ``qot32`` 1 of 1.

CI: ``bash .ci/run`` in a fresh clone of ``cc2de19`` with an empty HOME
passed in 349 s, beside this run's sign-off of ``qot``.
