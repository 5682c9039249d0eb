.. ============================================================================
.. r21_release.rst : release run of release 1.3
.. ============================================================================

===============================
R21: release run of release 1.3
===============================

Release 1.3 is commit 27c8919. The run cloned it into an empty folder with
a copy of the locked files beside it and an empty build folder, and ran the
two grades' sign-off targets side by side in the same clone, at the
default of six threads each, then ``make handoff``. Each target rebuilt
its tile and its top from the RTL, ran the whole sign-off of the two with
``--release``, one after the other, and every own check of ``make signoff``.
The steps are listed in the table below.

=================================================  ========================================
Step                                               Result
=================================================  ========================================
``make signoff SIGNOFF_FLAGS=--release``           SIGNOFF PASS for ``gpe_tile`` (28
                                                   checks) and ``gpe_top`` (31), every own
                                                   check passing, exit 0
``make signoff-1250 SIGNOFF_FLAGS=--release``      SIGNOFF PASS for ``gpe_tile_1250``
                                                   (28) and ``gpe_top_1250`` (31),
                                                   every own check passing, exit 0
``make handoff``                                   Both grades with a spare cell list of
                                                   each level, 79 files with
                                                   ``MANIFEST.txt``; all 16 hand-off
                                                   constraint files within 0.5 ps of
                                                   the sign-off constraints, exit 0
=================================================  ========================================

The sign-off lines of the four runs::

    SIGNOFF PASS gpe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpe_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS gpe_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpe_top_1250: 31 passed; not applicable: frozen, antenna, rebuilt

The record check compared each run with ``runs/signoff.csv`` of the release
commit and passed (16 to 18 of 16 to 18 items). That file held the
1,250 MHz top's figures from before the clock split of commit 4a6da86 (a
setup slack of +17.3 ps against this layout's +17.0 ps); commit 8882b8f
renewed them after the release commit. The tops passed the three interrupt
faults::

    PASS  faults       3 of 3 items passed

The final DEFs of all four levels are byte for byte those of run R20, whose
figures therefore stand for this release (runs/r20_revision.rst).

1. Own checks
=============

The own checks of ``make signoff`` passed in both grades, as listed in the
table below (the figures are those of R20, the layouts being the same).

==============================================  ======================  ======================
Check                                           1,060 MHz               1,250 MHz
==============================================  ======================  ======================
SLVT share, tile / top (``check-slvt-final``)   0.06% / 0.00%           1.43% / 0.00%
Floorplan, placed and routed, tile / top        19 / 33 items, twice    19 / 33 items, twice
(spares and pin tables included)
Scan shift, tile / top, lengths of release 1.2  4 / 33 chains           4 / 33 chains
Four-state, ``irq`` known and 0 after reset     pass                    pass
Flat timing, both modes, SS and FF              pass                    pass
Slice registers within 2 um, routed             100.0%                  98.3%
Views read back against flat timing             935 ports               935 ports
Hold classes: top hold buffers                  616                     671
Clock slew of every clock pin, SS and FF        pass                    pass
SRAM clock offset window                        16 pins in it           16 pins in it
RTL equivalence against release 1.2             equivalent              equivalent
Self-tests (flat timing, views, clock slew,     each fails on its bad   the same
SRAM offset, four-state gate and ``irq``,       input
RTL equivalence)
==============================================  ======================  ======================

The run took 113 minutes (01:36 to 03:29) on 15 cores: the 1,060 MHz target 101 minutes
(01:36 to 03:17), the 1,250 MHz target 95 minutes beside it, and the
hand-off 12 minutes after them. Beside it, on the same machine, ran the
1,250 MHz top's whole sign-off with ``--record`` and the last own checks of
R20, and a landing check (``make ci``) of a clean clone, which passed.

2. Hand-off
===========

``make handoff`` wrote the four folders ``gpe_tile``, ``gpe_top``,
``gpe_tile_1250`` and ``gpe_top_1250``, each with its database, DEF, GDS,
LEF, Liberty at SS and FF, netlist, SPEF, the constraints of each mode and
corner and its spare cell list, and the slice script and map and the run
records. The spare lists hold 204 cells in 17 groups for each tile and 474
cells in 33 groups for each top. The manifest begins::

    # Hand-off manifest of gpe_tile and gpe_top
    # Grades: 1060 MHz (gpe_tile, gpe_top), 1250 MHz (gpe_tile_1250, gpe_top_1250)
    # Generated by scripts/handoff_manifest.py. Do not edit.
    # Commit: 27c8919c88ef7ce5af6d0462a8b09750609fefe0
    # Working tree: clean
    # Files: 79, 960379038 bytes

The run records in the hand-off are those of the release commit, which end
at R19; R20 and R21 were committed after it.

3. Not run
==========

Not run here: further DRC draws beyond sign-off's 107 of the top's 533
windows, and any placed or routed trial of a change on the spares. The
own checks and sign-off runs ran as listed; none was skipped.
