==========================================
Release 1.2: the metal-only ECO's own files
==========================================

Release 1.2 added the count-saturation interrupt and the revision ID to
release 1.1 as a metal-only change on 1.1's spare cells. Its function now
stands in the sources, and the current layout is built from them, so it
needs none of the files below. They are kept as they were at release 1.2's
commit ``a861686``, where they run at the paths given and nowhere else:
this tree's make, its sign-off and its continuous integration read none of
them. ``make release-1.2`` (and ``release-1.2-views``) checks that commit
out into the build folder and runs them there.

=================================  ==========================================  ===================================
File here                          Path at ``a861686``                         Part of the change
=================================  ==========================================  ===================================
``rtl.patch``                      ``eco/rtl.patch``                           RTL, reference model and its tests
``bench.patch``                    ``eco/bench.patch``                         testbench
``patch.tcl``                      ``eco/patch.tcl``                           gates on the spare cells
``flow/eco_spares.tcl``            ``flow/eco_spares.tcl``                     the ECO stage on the routed base
``flow/eco.mk``                    ``flow/eco.mk``                             targets of the ECO's layout
``flow/eco_source.mk``             ``flow/eco_source.mk``                      patched sources
``flow/eco_checks.mk``             ``flow/eco_checks.mk``                      the ECO's own checks
``scripts/eco_source.py``          ``scripts/eco_source.py``                   applies the patches
``scripts/eco_register_names.py``  ``scripts/eco_register_names.py``           register names of the patched RTL
``scripts/eco_tables.py``          ``scripts/eco_tables.py``                   the ECO's generated tables
``scripts/placement_compare.py``   ``scripts/placement_compare.py``            frozen placement against the base
``signoff/qot_eco.toml``           ``signoff/qot_eco.toml``                    sign-off configuration of the ECO
=================================  ==========================================  ===================================

The run record of that release is ``runs/release-1.2.rst``.
