.. ============================================================================
.. r23_release.rst : release run of release 1.4
.. ============================================================================

===============================
R23: release run of release 1.4
===============================

Release 1.4 is commit 83b4e33. The run cloned it into an empty folder with
a copy of the locked files beside it and an empty build folder. It built
both grades' tiles, release 1.3's tops and the ECO tops side by side
(``make GRADE=1060`` and ``make GRADE=1250`` of the prerequisites of
``make signoff``, six threads each), then ran ``make signoff
SIGNOFF_FLAGS=--release``. Once that target's third whole sign-off had
ended, it started ``make signoff-1250 SIGNOFF_FLAGS=--release`` beside the
1,060 MHz own checks, so that no two whole sign-off runs overlapped. Then
it ran ``make handoff``. The steps are listed in the table below.

=================================================  ========================================
Step                                               Result
=================================================  ========================================
``make signoff SIGNOFF_FLAGS=--release``           SIGNOFF PASS for ``gpe_tile`` (28
                                                   checks), ``gpe_top`` (31) and
                                                   ``gpe_top_eco`` (32), every own check
                                                   passing, exit 0
``make signoff-1250 SIGNOFF_FLAGS=--release``      SIGNOFF PASS for ``gpe_tile_1250``
                                                   (28), ``gpe_top_1250`` (31) and
                                                   ``gpe_top_1250_eco`` (32), every own
                                                   check passing, exit 0
``make handoff``                                   Both grades from the ECO tops, with
                                                   the spare cell lists and the
                                                   changed-mask lists, 89 files with
                                                   ``MANIFEST.txt``; all 16 hand-off
                                                   constraint files within 0.5 ps of
                                                   the sign-off constraints, exit 0
=================================================  ========================================

The sign-off lines of the six runs::

    SIGNOFF PASS gpe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpe_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS gpe_top_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS gpe_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpe_top_1250: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS gpe_top_1250_eco: 32 passed; not applicable: antenna, rebuilt

The record check compared each run with ``runs/signoff.csv`` of the release
commit, renewed in R22, and passed (16 to 18 of 16 to 18 items). The ECO
tops passed the frozen check (7 of 7 items, with the six spare flops
excepted as clock sinks), the goals (no cell added, removed, moved or
resized; ``nets_rerouted`` 89 and 90) and the three job-done faults::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 6 changes
    PASS  goals        6 of 6 items passed
            note: nets_rerouted = 89, with no bound
    PASS  faults       3 of 3 items passed

The 1,250 MHz ECO top's goals list passed 7 of 7 items, with
``nets_rerouted`` 90. The final DEFs of all six levels are byte for byte
those of run R22 (SHA-256, first 16 digits, in the table below), whose
figures therefore stand for this release (``runs/r22_job_done_eco.rst``).
The two release 1.3 tops are also R21's, as the ECO's start check
requires.

==================  ==================  ==================
Level               1,060 MHz           1,250 MHz
==================  ==================  ==================
``gpe_tile``        2cc9dc048b18ca7a    207cd5d22ad159d0
``gpe_top`` (1.3)   d2393e7f858270ff    2c453507e725d6bf
ECO top (1.4)       f65286ff5a2cd6d5    bc058ce2d8e2e643
==================  ==================  ==================

1. Own checks
=============

The own checks of ``make signoff`` passed in both grades, on release
1.3's tops and on the ECO tops, as listed in the tables below (the figures
are those of R22, the layouts being the same).

==============================================  ======================  ======================
Check on the tile and release 1.3's top         1,060 MHz               1,250 MHz
==============================================  ======================  ======================
SLVT share, tile / top (``check-slvt-final``)   0.06% / 0.00%           1.43% / 0.00%
Floorplan, placed and routed, tile / top        pass, spare groups and  pass, the same
(spares and pin tables included)                pin tables included
Scan shift, tile / top, lengths of release 1.2  4 / 33 chains           4 / 33 chains
Four-state, ``irq`` known and 0 after reset     pass                    pass
Flat timing, func setup SS / hold FF            +22.4 / +8.0 ps         +6.0 / +8.1 ps
Flat timing, shift hold FF                      +8.1 ps                 +8.1 ps
Slice registers within 2 um, routed             100.0%                  98.3%
Views read back against flat timing             935 ports               935 ports
Hold classes: top hold buffers, worst hold FF   616, +8.0 ps            671, +8.0 ps
Clock slew of every clock pin, SS and FF        pass                    pass
SRAM clock offset window                        16 pins in it           16 pins in it
RTL equivalence against release 1.2             equivalent              equivalent
Self-tests (flat timing, views, clock slew,     each fails on its bad   the same
SRAM offset, four-state gate and ``irq``,       input
RTL equivalence)
==============================================  ======================  ======================

==============================================  ======================  ======================
Check on the ECO top                            1,060 MHz               1,250 MHz
==============================================  ======================  ======================
Start: release 1.3's DEF against R21's          d2393e7f858270ff        2c453507e725d6bf
checksum
Mapping tables written again and compared       equal                   equal
ECO files (``eco-top-files``)                   10 files                10 files
Flat timing, func setup SS / hold FF            +22.4 / +6.6 ps         +8.3 / +6.9 ps
Flat timing, shift hold FF                      +6.6 ps                 +6.9 ps
Scan shift, lengths of release 1.4              33 chains; 1: 718,      33 chains; 2: 717,
                                                32: 397                 32: 397
Four-state, ``irq``, INT_ENABLE and INT_STATUS  pass; self-test finds   pass; the same
known after reset                               an unknown JOB_DONE
Floorplan with the mapping table                34 of 34 used spares    34 of 34 used spares
                                                held, 440 unused tied   held, 440 unused tied
Clock slew of every clock pin, SS and FF        pass                    pass
Views read back against flat timing             935 ports               935 ports
Hold classes: worst hold FF                     +6.5 ps                 +6.9 ps
SLVT share, tile / top                          0.06% / 0.00%           1.43% / 0.00%
SRAM clock offset window                        16 pins in it           16 pins in it
Changed masks (``eco-mask-diff``)               12 layers, metal and    12 layers, metal and
                                                via only                via only
DRC of every window with a changed shape        16 of 16 drawn, seeds   32 of 32 drawn, seeds
                                                8, 11, 14 PASS          2, 3, 6, 9, 16, 22,
                                                                        31, 32 PASS
==============================================  ======================  ======================

The run took 201 minutes (11:48 to 15:09) on 15 cores: the builds of
both grades 17 minutes side by side, the three 1,060 MHz sign-off runs 39
minutes, its own checks 86 minutes (to 14:10) beside the 1,250 MHz
sign-off runs, and the 1,250 MHz target to 14:59, the last half hour of
it in the eight DRC seeds, four at a time at four cores each. The
hand-off took 9 minutes after them. Beside the own checks, a landing
check (``.ci/run``) of a clean clone of the same commit passed in 916
seconds.

2. Hand-off
===========

``make handoff`` wrote the four folders ``gpe_tile``, ``gpe_top``,
``gpe_tile_1250`` and ``gpe_top_1250``. Each tile folder holds the tile's
database, DEF, GDS, LEF, Liberty at SS and FF, netlist, SPEF, the
constraints of each mode and corner and its spare cell list, as in release
1.3. Each top folder holds the same views written from the ECO top, the
changed-mask list (``gpe_top_masks.txt``, 12 layers, metal and via only,
against release 1.3's top GDS, with ``gpe_top_mask_regions.csv``) and the
spare cell list with the column ``use``: 474 spares, 34 of them with their
function and 440 unused. The slice script and map and the run records are
beside them. The manifest begins::

    # Hand-off manifest of gpe_tile and gpe_top
    # Grades: 1060 MHz (gpe_tile, gpe_top), 1250 MHz (gpe_tile_1250, gpe_top_1250)
    # Generated by scripts/handoff_manifest.py. Do not edit.
    # Commit: 83b4e336d277f1596d9512bfe3ce87577c21f917
    # Working tree: clean
    # Files: 89, 915222016 bytes

The run records in the hand-off are those of the release commit, which end
at R22; R23 was committed after it.

3. A first attempt, stopped
===========================

A first run of the same steps started at 10:28 from its own clone of the
same commit. Its builds ended at 10:43 with the same six final DEFs as
above, and its sign-off runs of ``gpe_tile``, ``gpe_top``,
``gpe_top_eco``, ``gpe_tile_1250`` and ``gpe_top_1250`` passed. The
machine's disk then filled, with the stopped seed runs of R22's DRC seed
choice (42 GB) still on it. The 1,250 MHz ECO top's sign-off stopped with
``No space left on device`` in its bench compilation. The 1,060 MHz flat
timing self-test, which ran in the same minutes, failed too: its bad run
did not end in the failure that the self-test expects. Its detailed log was removed
with the build folder, so its cause is taken to be the full disk but was not
read; in the run above it passed. Every run of the attempt was then ended.
The old folders were removed, and the run above started again at 11:48
from a new clone with an empty build folder. No figure of this record
comes from the first attempt.

4. Not run
==========

Not run here: DRC of windows without a changed shape beyond sign-off's
draws (the ECO's changed windows were drawn by ``make eco-drc-windows``
with its seeds, as in R22), and the report-lifetime case of the job-end
mark, which neither the bench nor a proof covers (R22, section 9). The own
checks and sign-off runs ran as listed; none was skipped.
