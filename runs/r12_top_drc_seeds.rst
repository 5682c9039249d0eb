.. ============================================================================
.. r12_top_drc_seeds.rst : DRC of the top under further seeds
.. ============================================================================

==========================================
R12: DRC of the top under further seeds
==========================================

The top's die is 533 DRC windows of about 9.3 x 9.8 um (13 columns by 41
rows), and a sign-off run checks 107 of them, drawn by its seed. The DRC
check alone was run on the release layout under further seeds, each with its
own output folder::

    signoff run signoff/gpe_top.toml --only drc --seed N -j 4 --out .../seedN

The layout was that of the working tree's build at commit eb1db93, whose
final DEF is byte for byte the one of the release run R13 (commit 46d6d54);
the two GDS files differ only in the date fields of their headers. Each
run's windows were read from the window clips that the check wrote, placed
on the 13 x 41 grid by their centre. Two draws of 106 windows point to one
edge window whose clip was placed in its neighbour, so the counts below may
be short by a few windows.

The draws are given in the table below, the default draw first (the whole
sign-off run of R10, the same as in R13), with the windows that each added.

=========  ========  ===========  =========  ======
Seed       Windows   New windows  Covered    DRC
=========  ========  ===========  =========  ======
default    107       107          107        PASS
1          107       48           155        PASS
2          106       36           191        PASS
3          107       22           213        PASS
4          107       18           231        PASS
5          107       14           245        PASS
6          106       18           263        PASS
7          107       14           277        PASS
8          107       13           290        PASS
9          107       7            297        PASS
100        107       6            303        PASS
101        107       13           316        PASS
102        107       9            325        PASS
200        107       7            332        PASS
201        107       7            339        PASS
202        107       7            346        PASS
=========  ========  ===========  =========  ======

Every draw passed with no violation (``drc_violations`` 0), so no marker
needed a fix. Between 172,914 and 179,520 markers a draw lie in the 14 rules
that the kit's own blocks break too, which the check does not judge. Each
run took 13 to 21 minutes at four cores.

Together the 16 draws covered 346 of the 533 windows (65%). The draws are
not uniform: 17 windows were in every one of the first six, and the last
draws added only 6 to 13 windows each. They favour the windows that hold
the top's own cells. Of the 383 windows that hold any of the top's own core
area, 299 (78%) were checked, and of the 150 windows that lie wholly over a
tile or an SRAM, 47 (31%). Over a tile the top has only its M7 routing and
its M5 to M9 grid, and the tile's own run checks every one of its windows
(R06, R13). The SRAMs have no layout and are checked at their LEF pins.

The 187 windows never drawn lie all over the die: between 20 and 28 in
every band of five rows, and most in the columns of the tiles (x from 19 to
93 um). Full coverage by draws was not reached in the time given to it, and
this stays open.
