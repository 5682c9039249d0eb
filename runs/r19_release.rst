.. ============================================================================
.. r19_release.rst : release run of release 1.2
.. ============================================================================

===============================
R19: release run of release 1.2
===============================

Release 1.2 is commit e22cf73. The run cloned it into an empty folder with
a copy of the locked files beside it and an empty build folder, applied the
ECO's patches (``make eco-sources``), and ran the two grades' sign-off
targets side by side in the same clone, five minutes apart and at seven
threads each, then ``make handoff``. Each target rebuilt its tile, its
frozen top and its ECO top from the RTL and ran the whole sign-off of the
three, one after another, and the project's own checks. The steps are
listed in the table below.

=================================================  ========================================
Step                                               Result
=================================================  ========================================
``make signoff SIGNOFF_FLAGS=--release``           SIGNOFF PASS for ``gpe_tile`` (28
                                                   checks), ``gpe_top`` (30) and
                                                   ``gpe_top_eco`` (32), every own check
                                                   passing, exit 0
``make signoff-1250 SIGNOFF_FLAGS=--release``      SIGNOFF PASS for ``gpe_tile_1250``
                                                   (28), ``gpe_top_1250`` (30) and
                                                   ``gpe_top_1250_eco`` (32), every own
                                                   check passing, exit 0
``make handoff``                                   Both grades with the ECO top as
                                                   ``gpe_top``, 79 files with
                                                   ``MANIFEST.txt``; all 16 hand-off
                                                   constraint files within 0.5 ps of
                                                   the sign-off constraints (935 ports
                                                   at the top, ``irq`` among them),
                                                   exit 0
=================================================  ========================================

The sign-off lines of the six runs::

    SIGNOFF PASS gpe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gpe_top_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS gpe_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpe_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gpe_top_1250_eco: 32 passed; not applicable: antenna, rebuilt

The ECO runs passed their frozen check, the goals, the three faults of the
new logic and the record check against R18::

    PASS  frozen       7 of 7 items passed
            note: ports: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  goals        5 of 5 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed

The frozen tops' final DEFs equal release 1.1's (``make eco-frozen-check``),
and the ECO tops' final DEFs are byte for byte those of R18, on which the
whole ECO sign-off with ``--record`` and the DRC draws over the new cells
ran.

1. Figures
==========

The ECO tops' figures are given in the table below, from the sign-off
reports and the own checks of this run.

===========================================  ======================  ======================
Figure                                       1,060 MHz               1,250 MHz
===========================================  ======================  ======================
Logic cells added / removed / moved          42 / 0 / 0              40 / 0 / 0
Cells resized, nets rerouted                 0, 81                   0, 78
Setup slack at SS / hold slack at FF         +50.6 / +1.8 ps         +22.5 / +0.2 ps
Placed cells, own / cell area, own           23,225 / 3,406.0 um²    23,941 / 3,475.3 um²
Power on the workload at TT                  174.7 mW                207.9 mW
Static IR drop, top (limit)                  1.399% (2.5%)           1.788% (2.3%)
Clock slew at flop clock pins, TT            33.2 ps                 34.7 ps
Mutants caught, all / control                28 of 30 / 18 of 20     28 of 30 / 18 of 20
Coverage, lines / branches                   99.9% / 99.7%           99.9% / 99.7%
DRC, LVS, routing violations                 0                       0
Flat timing, func setup SS / hold FF          +29.8 / +2.1 ps         +17.6 / +0.2 ps
Flat timing, shift hold SS / FF              +23.2 / +3.6 ps         +23.3 / +5.9 ps
irq from its clock edge, SS setup / FF hold  +619.5 / +135.0 ps      +672.8 / +118.8 ps
Scan chain 32 (all 33 chains shifted)        394 flops               394 flops
Four-state, irq after reset                  known, 0                known, 0
Floorplan check against the frozen DEF       33 of 33 items          33 of 33 items
Clock slew at flop pins, SS / FF (own)       46.0 / 28.5 ps          49.0 / 30.5 ps
Views against flat timing, 935 ports         within 2 ps             within 2 ps
Hold buffers at the top                      210                     234
SLVT share, top                              0.00%                   0.00%
===========================================  ======================  ======================

The mutants that survive are 8 and 27 (all logic) and 94 and 107 (control),
the same changes as release 1.1's 7, 27, 94 and 107. None is in the new
logic: the two survivors that the frozen testbench left there in R18 are
caught by the interrupt tests.

2. Failed and not run
=====================

A first release run, of commit 3c3b172, passed all three sign-off runs of
the 1,060 MHz grade and every own check but the ECO's four-state run and its
two self-tests::

    build/eco/src/rtl/gpe_pkg.sv is not in ../../gpe_rel12_build/eco/src/rtl
    fourstate FAIL: designs/gpe_top_eco.json unreadable or not on the patched RTL

The patched four-state script resolved the build folder through its link,
which the checks had been written without. It now keeps the link
(``realpath -s``, commit e22cf73), and that run was stopped. This run
started again from a clean clone.

The run took 116 minutes (16:06 to 18:02) on 15 cores: the 1,060 MHz
target 100 minutes, the 1,250 MHz target 103 minutes beside it, and the
hand-off 8 minutes. Not run here: further DRC draws beyond the windows of
the new cells (R18).

The manifest begins::

    # Hand-off manifest of gpe_tile and gpe_top
    # Grades: 1060 MHz (gpe_tile, gpe_top), 1250 MHz (gpe_tile_1250, gpe_top_1250)
    # Generated by scripts/handoff_manifest.py. Do not edit.
    # Commit: e22cf733ffeb4110d1ccfc1821e0603b9274ba44
    # Working tree: clean
