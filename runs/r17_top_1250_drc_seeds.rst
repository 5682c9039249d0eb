.. ============================================================================
.. r17_top_1250_drc_seeds.rst : DRC of the 1,250 MHz top under further seeds
.. ============================================================================

=====================================================
R17: DRC of the 1,250 MHz top under further seeds
=====================================================

As for release 1.0 in R12, the DRC check alone was run on the 1,250 MHz top
under further seeds, each with its own output folder::

    signoff run signoff/gpe_top_1250.toml --only drc --seed N -j 3 --out .../seedN

The layout was that of the working tree's build of R15, whose final DEF is
byte for byte the one of the release run R16 (commit d521c0f). Each draw's
windows were read from its window clips and placed on the die's 13 x 41 grid
by their centre, as in R12. The draws are given in the table below, the
default draw of the whole sign-off run first, with the windows that each
added and the markers in the 14 rules that the kit's own blocks break too,
which the check does not judge.

=========  ========  ===========  =========  ======  ===============
Seed       Windows   New windows  Covered    DRC     Unjudged marks
=========  ========  ===========  =========  ======  ===============
default    107       107          107        PASS    173,335
1          107       45           152        PASS    174,781
2          107       35           187        PASS    179,081
3          107       27           214        PASS    169,241
4          107       21           235        PASS    179,560
5          107       17           252        PASS    173,819
6          107       20           272        PASS    172,167
7          107       13           285        PASS    161,268
=========  ========  ===========  =========  ======  ===============

Every draw passed with no judged violation, so no marker needed a fix. Each
run took 17 to 19 minutes at three cores beside the release run. Together
the eight draws covered 285 of the 533 windows (53%): 259 of the 383 windows
that hold any of the top's own core area (68%) and 26 of the 150 that lie
wholly over a tile or an SRAM (17%). As in R12 the draws favour the windows
with the top's own cells, and the tile's own run checks every window of the
tile. The draws stopped at seed 7 for the release's time; full coverage was
not reached and stays open.
