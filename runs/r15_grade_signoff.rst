.. ============================================================================
.. r15_grade_signoff.rst : sign-off of both speed grades
.. ============================================================================

==========================================
R15: sign-off of both speed grades
==========================================

With the fixes of R14 in place, both grades were built from commit 22e1182
and signed off with ``make signoff-1250 SIGNOFF_FLAGS=--record`` and
``make signoff SIGNOFF_FLAGS=--record``, which run the whole sign-off of
each level and the project's own checks on the final layouts. The clock
slew check was added after the first of the two runs started, and ran on
its own on the same layouts. Every check passed at both levels of both
grades::

    SIGNOFF PASS gpe_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpe_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS gpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 1,060 MHz tile is the release 1.0 tile bit for bit (the same DEF): the
threshold step found no path under its margin at 943 ps. The 1,060 MHz top
changed only by the two RTL fixes of R14.

1. Before and after
===================

The figures of each level are given in the table below for release 1.0
(R13), the 1,060 MHz grade of this run and the 1,250 MHz grade. Slack is
sign-off's, setup at SS and hold at FF. Cells are the placed logic cells of
the final DEF, fillers and taps aside, and at the top the top's own. The
SLVT share is that of the routed netlist (``make check-slvt-final``). Power
is sign-off's, on the workload at TT, and the IR drop the worse rail's.

==========================  ==============  ==============  ==============
Figure                      1.0 (R13)       1,060 MHz       1,250 MHz
==========================  ==============  ==============  ==============
Tile setup slack            +40.0 ps        +40.0 ps        +24.3 ps
Tile hold slack at FF       +10.1 ps        +10.1 ps        +10.9 ps
Tile cells                  16,338          16,338          16,601
Tile SLVT share             0.20% (synth.)  0.06%           2.11%
Tile cell area              2,089.4 um²     2,089.4 um²     2,148.0 um²
Tile power                  5.147 mW        5.147 mW        6.296 mW
Tile IR drop (limit)        0.467% (0.5%)   0.467% (0.5%)   0.462% (0.7%)
Top setup slack             +23.0 ps        +50.6 ps        +22.5 ps
Top hold slack at FF        +3.1 ps         +1.8 ps         +0.2 ps
Top cells, own              23,289          23,183          23,901
Top SLVT share              0.00%           0.00%           0.00%
Top cell area, own          3,370.3 um²     3,400.9 um²     3,470.3 um²
Block power                 174.5 mW        174.7 mW        207.9 mW
Top IR drop (limit)         1.721% (2.5%)   1.399% (2.5%)   1.788% (2.3%)
Batch                       818 cycles      818 cycles      818 cycles,
                                                            654.4 ns
==========================  ==============  ==============  ==============

At 1,060 MHz the top's setup slack rose from +23.0 to +50.6 ps, because the
feeder's port gate no longer waits for ``s_axis_tvalid`` (the binding path
of 1.0). The 1,250 MHz top's worst setup path is ``m_axis_tready`` into an
output clock gate's enable (+22.5 ps), and its worst hold path a scan shift
hop between two collector FIFO entries (+0.2 ps at FF), which the layout
repaired to exactly its constraint.

2. Own checks
=============

The project's own checks on the final layouts are given in the table below.

===========================================  ==============================  ==============================
Check                                        1,060 MHz                       1,250 MHz
===========================================  ==============================  ==============================
Flat timing, ``func``, setup SS / hold FF    +29.8 / +2.1 ps                 +17.6 / +0.2 ps
Flat timing, ``shift``, setup SS / hold FF   +677.9 / +5.4 ps                +562.5 / +5.9 ps
SLVT share, tile / top                       0.06% / 0.00%                   2.11% / 0.00%
Scan shift, tile / top                       4 / 33 chains pass              4 / 33 chains pass
Four-state, and its gate self-test           Pass                            Pass
Slice registers within 2 um                  99.9% (1,123 of 1,124)          99.0% (1,113 of 1,124)
Views read back against flat timing          Pass, 934 ports at SS and FF    Pass, 934 ports at SS and FF
Hold buffers at the top                      210 (174 on the stream inputs)  234 (200 on the stream inputs)
Flop clock slew, tile / top at SS            41.1 / 46.0 ps                  43.8 / 49.0 ps
Floorplan check, both levels                 Pass                            Pass
===========================================  ==============================  ==============================

3. Not checked
==============

The DRC deck ran on sign-off's draw of 107 of the top's 533 windows in each
grade; further seeds ran on the 1,250 MHz top afterwards (R17). The SRAM clock pins reach
117.8 ps of slew at SS in the 1,250 MHz top and are reported, not judged.
The hold margins at the top are thin in both grades (+1.8 and +0.2 ps at FF
in sign-off, +2.1 and +0.2 ps in flat timing).
