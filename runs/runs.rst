=======================
qot implementation runs
=======================

1 Runs
======

Each run below was made from the commit named in its record. Slack is the
worst setup slack at SS with 5% OCV and 35 ps uncertainty, TNS the total
negative setup slack, and hold the worst hold slack at FF, each with the
estimate of the stage that was reached. Area is the standard-cell area
without macros. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 10 10 10 10 10

   * - Run
     - Stage reached
     - WNS core_clk (ps)
     - WNS axi_clk (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-1
     - synthesis
     - -123.8
     - -
     - -39,133
     - -
     - -
     - -
     - 5,662
   * - place-1
     - placement
     - +102.2
     - +319.0
     - 0
     - -
     - -
     - -
     - 6,718
   * - synth-2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 5,570
   * - route-1
     - GDS
     - +108.8
     - +332.8
     - 0
     - +4.6
     - 0
     - 0
     - 6,751
   * - full1
     - sign-off of route-1
     - +116.8
     - -
     - 0
     - -27.8 (shift)
     - 0
     - 0
     - 6,751
   * - synth-3
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 5,434
   * - route-2
     - GDS
     - +55.6
     - +282.1
     - 0
     - +7.4
     - 0
     - 0
     - 6,672
   * - full2
     - sign-off of route-2, PASS
     - +79.5
     - -
     - 0
     - +7.6
     - 0
     - 0
     - 6,672
   * - full3
     - make signoff of route-2, PASS, figures compared with the record
     - +79.5
     - -
     - 0
     - +7.6
     - 0
     - 0
     - 6,672
   * - route-3
     - sign-off of a working-tree build, PASS; global route margin missed
     - +88.6
     - -
     - 0
     - +8.4
     - 0
     - 0
     - 6,667
   * - full4
     - make signoff from a clean checkout; sign-off PASS, clock tree margin missed
     - +107.0
     - -
     - 0
     - +7.4
     - 0
     - 0
     - 6,701
   * - full5
     - make signoff from a clean checkout, PASS, recorded
     - +114.6
     - -
     - 0
     - +8.2
     - 0
     - 0
     - 6,677
   * - release-1.0
     - make signoff and the release sign-off from a clean checkout, PASS
     - +114.6
     - -
     - 0
     - +8.2
     - 0
     - 0
     - 6,677
   * - gated-1
     - make signoff of the gated block in the working tree; sign-off FAIL (faults, record), four own checks failed
     - +133.5
     - -
     - 0
     - +8.5
     - 0
     - 0
     - 7,207
   * - release-1.1
     - make signoff with --record and the release sign-off from a clean checkout, PASS
     - +127.5
     - -
     - 0
     - +8.3
     - 0
     - 0
     - 6,962
   * - eco-1
     - ECO on the 1.1 database; sign-off FAIL (equivalence of bank 5, testbench on the ECO netlist)
     - +127.5
     - +275.4
     - 0
     - +9.0
     - 0
     - 0
     - 6,962
   * - eco-2
     - ECO with the scan insertion fixed; sign-off FAIL (equivalence of s_axi_rdata[0])
     - +127.5
     - -
     - 0
     - -
     - 0
     - 0
     - 6,962
   * - eco-3
     - ECO with bit 0 fixed; sign-off FAIL only on record and a fault's build, own checks PASS
     - +127.5
     - -
     - 0
     - +6.7
     - 0
     - 0
     - 6,962
   * - release-1.2
     - make signoff with --record and both release sign-offs from a clean checkout, PASS (base and ECO)
     - +127.5
     - +275.4
     - 0
     - +6.7
     - 0
     - 0
     - 6,962
   * - t0
     - 1,000 MHz trial, routed; sign-off timing PASS at both grades, own skew miss on axi_clk
     - +110.1
     - +170.4
     - 0
     - +9.7
     - 0
     - 0
     - 7,152
   * - t1
     - 1,000 MHz trial with spare flops on both clocks, routed
     - +113.6
     - +195.7
     - 0
     - +5.7
     - 0
     - 0
     - 7,070
   * - t3
     - 1,000 MHz, trim of skew with OCV; clock report 76.6 and 77.3 ps
     - +113.8
     - +190.8
     - 0
     - +5.6
     - 0
     - 0
     - 7,070
   * - t4
     - 1,000 MHz with every pin of release 1.2; clock report 78.7 and 78.4 ps
     - +102.7
     - +140.3
     - 0
     - +9.7
     - 0
     - 0
     - -
   * - t2
     - register gate rehang at 6 ps on axi_clk, stopped after the tree
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-2.0-rebuild
     - make release-2.0, make signoff of release 2.0 from its commit in a work tree, PASS at both grades, figures as released
     - +115.8
     - +140.3
     - 0
     - +8.8
     - 0
     - 0
     - 6,956
   * - release-2.1
     - make signoff and signoff --release of 88ec112 from a clean clone, SIGNOFF PASS at both grades, cells' power 10.524 mW
     - +86.7
     - +128.1
     - 0
     - +8.2
     - 0
     - 0
     - 6,863
   * - fp-A
     - qot32, ring upright at the east edge, placement and global route of the placed block
     - +30.0
     - +363.4
     - 0
     - -
     - 0
     - -
     - 7,353
   * - fp-B
     - qot32, ring on its long side at the north edge, placement and global route of the placed block
     - +59.1
     - +392.3
     - 0
     - -
     - 0
     - -
     - 7,335
   * - full-qot32-1
     - qot32 on floorplan A, GDS; sign-off slack and electrical pass
     - +106.6
     - +301.8
     - 0
     - +5.9
     - 0
     - 0
     - 7,850
   * - release-3.0
     - qot32 from a clean checkout, GDS, SIGNOFF PASS with release bars; qot rebuilt equal to release-2.1
     - +106.6
     - +301.8
     - 0
     - +5.9
     - 0
     - 0
     - 7,850
   * - qot32-t0
     - qot32 at 1,000 MHz, final database; sign-off timing passes at both grades
     - +62.0
     - +155.4
     - 0
     - +7.7
     - 0
     - 0
     - 7,929
   * - qot32-t1
     - qot32 with its own estimates and margins, final database; core_clk mean 13.8 ps over its target
     - +57.4
     - +157.5
     - 0
     - -
     - 0
     - 0
     - 7,916
   * - qot32-t2
     - qot32 with the shorter trunk, final database; axi_clk mean 16.0 ps short
     - +56.3
     - +124.9
     - 0
     - +7.8
     - 0
     - 0
     - 7,940
   * - qot32-t3
     - qot32 with the register clock branch bias, final database; clock and sign-off timing pass
     - +56.8
     - +130.3
     - 0
     - +7.9
     - 0
     - 0
     - 7,945

2 Records
=========

The runs that decided something have a record of their own.

- ``synth-1.rst``: first synthesis at full size, cell count per unit and the
  choice of ``LIST_DEPTH``.
- ``place-1.rst``: first placement, outline correction and placed timing.
- ``route-1.rst``: first routed block, clock tree and GDS.
- ``full1.rst``: first whole sign-off, its failures and their fixes.
- ``route-2.rst``: routed block with fitted RC, port buffers and shift hold,
  and the correlation of the estimates with extraction.
- ``full2.rst``: whole sign-off of route-2, the first pass. ``make signoff``
  repeated it as full3, with the project's own checks and the record check,
  and passed again.
- ``full5.rst``: the block rebuilt after the review of route-2, with the
  clock insertion delays at their targets, the revised register clock divider,
  the frozen outline and the stage margins in one file, signed off from a
  clean checkout. It also records route-3 and full4, whose margins missed.
- ``release-1.0.rst``: release 1.0, the run of ``make signoff`` and of the
  sign-off with its release bars from a clean checkout of its commit.
- ``gated-1.rst``: first sign-off of the block with register clock gates and
  spare cells, its failures in the project's own checks and their fixes, and
  its power against release 1.0.
- ``release-1.1.rst``: release 1.1, the run of ``make signoff`` and of the
  sign-off with its release bars from a clean checkout of its commit, with
  every README figure at 1.0 and 1.1. ``release-1.1-paths.rst`` gives its
  worst path of each group, and ``power/`` the power, idle power and area of
  the builds of release-1.0 and release-1.1.
- ``eco-1.rst``: the first ECO databases of release 1.2 (eco-1 to eco-3),
  the two equivalence failures and the review finding behind them, and
  their fixes.
- ``release-1.2.rst``: release 1.2, the run of ``make signoff`` over the base
  and the ECO and of both sign-offs with their release bars from a clean
  checkout of its commit, with every README figure at 1.1 and 1.2.
  ``release-1.2-paths.rst`` gives the worst path of each group of the ECO
  database.
- ``trials-2.0.rst``: the trials of the 1,000 MHz grade (t0 to t2), the
  clock skew with OCV and the trims and rehang that were tried on it.
- ``release-1.2-rebuild.rst``: release 1.2 rebuilt from its commit with
  ``make release-1.2`` after the fold, and its figures against the release
  record.
- ``release-2.0.rst``: release 2.0, the run of ``make signoff`` and of both
  configurations' sign-off with their release bars from a clean checkout of
  its commit, with each figure at 1.2 (850 MHz) and at 2.0 (1,000 and
  850 MHz). ``release-2.0-paths.rst`` and ``release-2.0-paths-850.rst`` give
  the worst path of each group at each grade, and ``power/release-2.0`` the
  power, idle power and area of the build (``power/release-1.2`` the idle
  power of release 1.2's rebuilt ECO database).
- ``release-2.0-rebuild.rst``: release 2.0 rebuilt from its commit with
  ``make release-2.0``, its figures against the release record, the cells
  added after synthesis by class, power by unit, the clocks, fit and margins
  restated on OpenROAD's extraction, and the endpoints that lose most from
  placement by cause. ``power/release-2.0-rebuild`` holds its area, power
  and idle power reports.
- ``trials-2.1.rst``: the trials of release 2.1 on the clock tree, the power
  aims, the recovery and the clock model at placement, with figures before
  and after, and those held back after the review.
- ``mutants-2.1.rst``: the surviving mutants of both draws and the test or
  proof that answers each.
- ``release-2.1.rst``: release 2.1 (commit ``88ec112``), both verdicts of
  each grade, the own checks' lines, and the figures of 2.0 and 2.1 at both
  grades. ``release-2.1-paths.rst`` and ``release-2.1-paths-850.rst`` give
  the worst path of each group, and ``power/release-2.1`` the power by unit
  and class, idle power and area.
- ``floorplan-qot32.rst``: the two placements of qot32's ring (fp-A and
  fp-B) through placement and global route, and the choice of A.
- ``full-qot32-1.rst``: qot32 on the frozen floorplan A to the GDS, its
  figures by stage, the clock tree settings that brought its skew within
  the limit, and its sign-off checks.
- ``release-3.0.rst``: release 3.0 (commit ``f6d32fe``), the verdicts of
  all three configurations, ``qot``'s database equal to release 2.1's, the
  own checks' lines of ``qot32`` and its figures beside ``qot`` 2.1's at
  850 MHz. ``release-3.0-qot32-paths.rst`` gives ``qot32``'s worst path of
  each group, ``power/release-3.0-qot32`` its power by unit and class, idle
  power and area, and ``figures-qot32.csv`` the figures of its own checks.
- ``trials-qot32-1000.rst``: qot32 at 1,000 MHz, trials qot32-t0 to
  qot32-t3, with the cause of each change. ``release-3.0-qot32-paths-1000.rst``
  gives the worst path of each group of release 3.0's database with the
  1,000 MHz constraints, the grade's shortfall.
- ``release-3.1.rst``: release 3.1 (commit ``4d98f74``), ``qot32`` at
  both grades from one database, the verdicts of all four configurations,
  ``qot`` equal to release 2.1, ``qot32``'s own checks and figures beside
  3.0's. ``release-3.1-qot32-paths.rst`` and
  ``release-3.1-qot32-paths-850.rst`` give its worst path of each group.
- ``release-3.2.rst``: release 3.2 (commit ``d21cfd7``), the flow's stage
  gates on the worst path of all groups, the verdicts of all four
  configurations, both databases against releases 2.1 and 3.1, and the
  global-route gate's planted check before and after the fix.
- ``placement-loss/release-2.1.csv`` and
  ``placement-loss/release-2.0-rebuild.csv``: every endpoint that loses
  more than 100 ps of setup slack from placement to the routed block, with
  its class, cause, loss and routed slack (``make placement-loss-list``),
  as section 4 of the correlation document summarizes them.
