.. ============================================================================
.. r20_revision.rst : base-layer revision of release 1.3, both grades
.. ============================================================================

==================================================
R20: base-layer revision of release 1.3
==================================================

Release 1.3 takes the interrupt into the RTL, adds spare cells to both
levels, holds every clock pin to 60 ps and repairs hold with a margin
(Ventotene-GPE Specification, sections 6.4, 8.3, 12 and 13). This run built
both levels of both grades from the RTL with
``make tile-final tile-views top-final top-views THREADS=6`` (and
``GRADE=1250``), signed off each of the four configurations whole with
``signoff run signoff/<configuration>.toml --record``, one run at a time,
and ran every own check of ``make signoff`` on the final layouts. The tiles
are those of commit ff84b45, the 1,060 MHz top that of commit 7dd81b3 and
the 1,250 MHz top that of commit 4a6da86; the fixes between them are given
in section 7. For the figures before the revision, release 1.2 (commit
e22cf73) was built again in a clone of its own (``make tile-final
tile-views top-final THREADS=4`` in each grade, the tops without the ECO,
whose clock trees the ECO left as they were), and the revision's clock-slew,
SRAM offset and hold class scripts read those layouts.

The four sign-off lines::

    SIGNOFF PASS gpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpe_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS gpe_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record

1. Lock and merge
=================

The merge of the interrupt into ``rtl/gpe_ahb_regs.sv`` and
``rtl/gpe_top.sv`` is commit b285ea5. Every whole run of this record
passed the lock check (``PASS lock 3 of 3 items passed``) against the
lock that holds release 1.2's testbench.

The merged RTL was compared with release 1.2's patched sources by
``make rtl-equivalence``. The target takes ``rtl/`` from commit e22cf73
with git, applies that commit's ``eco/interrupt/rtl.patch`` exactly, and
runs the equivalence checker in both directions with every register paired
by name. On this run's commit it passed: both directions equivalent, with
5,213 registers paired by name, none by another name and none unpaired.

The 24 SRAM and clock gate instances are compared at their pins. The check
assumes no glitch on a clock or reset. Its self-test
(``make rtl-equivalence-selftest``, 32 s) applies each of the three
interrupt faults of the top configurations to a copy of the RTL and finds
each one not equivalent.

2. Spare cells
==============

The spares were created from the committed plan tables
(Ventotene-GPE Specification, section 13). Counts are from the final DEFs.
Logic cells are all placed cells but taps, fillers, tiles, SRAMs and
spares; at the top they are the top's own.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Tile, 1,060     Tile, 1,250     Top, 1,060      Top, 1,250
=====================================  ==============  ==============  ==============  ==============
Groups (regular + control band)        17              17              27 + 6          27 + 6
Spare gates                            136             136             342             342
Spare flops                            34              34              66              66
Tie cells                              34              34              66              66
Spare cell area                        23.3 um²        23.3 um²        53.1 um²        53.1 um²
Logic cells at the final layout        16,127          17,109          23,323          24,087
Spare gates and flops per logic cell   1.05%           0.99%           1.75%           1.69%
=====================================  ==============  ==============  ==============  ==============

The floorplan check (``make fpcheck-tile``, ``make fpcheck-top`` on the
placed layouts and ``make fpcheck-tile-routed``, ``make fpcheck-top-routed``
on the final DEFs) passed in both grades with every group item. On the final
DEFs of the 1,250 MHz grade::

    PASS tile spare groups: 17 groups, 204 of 204 planned cells with their masters
    PASS tile spare placement: 204 of 204 FIXED within 2 um of their sites
    PASS tile spare inputs: 391 of 391 inputs of 170 gates and flops driven by spare tie cells
    PASS tile spare outputs: 170 of 170 outputs of 170 gates and flops unloaded
    PASS tile spare scan: 204 spare cells, 0 connections to a scan chain
    PASS tile spare clocks: 173 clock nets from clk, 34 spare clock pins, 0 spare pins on a clock net or untied
    PASS top spare groups: 33 groups, 474 of 474 planned cells with their masters
    PASS top spare placement: 474 of 474 FIXED within 2 um of their sites
    PASS top spare inputs: 957 of 957 inputs of 408 gates and flops driven by spare tie cells
    PASS top spare outputs: 408 of 408 outputs of 408 gates and flops unloaded
    PASS top spare scan: 474 spare cells, 0 connections to a scan chain
    PASS top spare clocks: 536 clock nets from clk fclk, 66 spare clock pins, 0 spare pins on a clock net or untied

The farthest logic cell from a regular group is 11.6 um in the tile and
30.9 um at the top, whose goal is 30 um; the top's farthest cells are the
output port buffers on the east edge at mid-lane (``make spare-plan`` on
this run's placements, whose tables were not committed: the flow reads the
tables of commit e755543).

The scan shift runs (``make scan-tile``, ``make scan-top``) traced every
chain at release 1.2's length in both grades: the tile's chains at 566,
567, 566 and 567 flops and the top's 33 chains at 714 or 715 flops and
chain 32 at 394, with the 66 spare flops off the chains.

2.1 What sign-off made of them
------------------------------

``signoff run ... --only structure,equiv,rtl,constrained,crossings,electrical``
ran with its own ``--out`` on the first layouts with spares (commit
e755543, 1,060 MHz, tile and top). Every one of the six checks passed at
both levels and none gave a note about a spare cell; the output of that run
was not kept. The whole runs of this record give the same six checks on the
final layouts, read from their reports:

- structure: passed; no unlisted unread input, undriven net or constant
  output. The spares' open outputs and tied inputs gave no finding.
- equiv and rtl: passed. The registers compared are the logic's (2,266 in
  the tile, the chains' flops); the spare flops, which drive nothing, are
  not among them.
- constrained: passed; no register without a clock. The spare flops'
  clock pins are tied low and carry no clock, and the check reported none.
- crossings: passed, no unlisted crossing.
- electrical: passed; no pin over its slew or capacitance limit.
- size: sign-off counts the synthesized cells, so its cell count does not
  include the spares.

The sign-off area figure (``cell_area_um2``) includes the spares, which
are 23.3 um² in each tile and 53.1 um² at the top.

2.2 Pictures
------------

``make spare-pictures`` draws one group of each level from the final DEF,
cells only, the group highlighted. The tile's group ``t08`` (two rows) and
the top's control-band group ``b00`` (three rows), 1,060 MHz:

.. image:: r20_spare_group_tile.png
   :width: 45%

.. image:: r20_spare_group_top.png
   :width: 45%

3. Trial mapping onto the control band
======================================

Release 1.2's interrupt difference (R18: 6 flops and 36 gates of 15 types,
97 gate inputs) was mapped onto the spare types by ``make spare-mapping``
(the mapping of each type is in the Ventotene-GPE Specification, section
13.3). On a regular group's types alone it takes 88 gates. On the band's
types it takes 62 gates and 6 flops of the band's 138 cells:

==========  ====  =======  ====
Type        Used  In band  Left
==========  ====  =======  ====
SDFH        6     12       6
INV         19    30       11
NAND2       12    18       6
NOR2        11    18       7
NAND3       6     12       6
NOR3        5     12       7
AOI22       2     6        4
OAI22       3     6        3
MUX         0     6        6
AO21        1     6        5
OA21        1     6        5
BUF         2     6        4
Total       68    138      70
==========  ====  =======  ====

The mapping is a count by type. It was not placed or routed: which group
each cell would come from, and the wires, were not tried.

4. Clock slew and the SRAM clock offset
=======================================

``make clock-slew`` judges every pin of the clock trees at SS and FF in both
modes. The worst pin of each class is given in the table below, at SS and
FF, the worse of the two modes, before (release 1.2, rebuilt) and after
(this run). Release 1.2 had 34 pins over 60 ps in the 1,060 MHz grade and
13 in the 1,250 MHz grade, its 1,060 MHz tile among them.

=========================  ============  ===========  ============  ===========
Pins (worst, SS / FF, ps)  1,060 before  1,060 after  1,250 before  1,250 after
=========================  ============  ===========  ============  ===========
Tile, clock port           51.7 / 24.2   44.8 / 21.0  43.4 / 20.5   40.7 / 19.3
Tile, tree cell inputs     62.2 / 32.9   52.7 / 25.3  51.7 / 25.0   47.2 / 25.0
Tile, tree cell outputs    62.1 / 28.3   52.7 / 25.7  51.7 / 26.8   47.2 / 27.5
Tile, register clock pins  41.1 / 27.2   42.5 / 28.1  43.8 / 28.1   45.5 / 30.2
Top, clock port            26.4 / 13.2   35.1 / 16.9  64.2 / 29.7   29.2 / 14.4
Top, tree cell inputs      68.5 / 56.5   49.0 / 42.5  67.3 / 53.8   50.0 / 46.0
Top, tree cell outputs     106.6 / 50.2  48.5 / 27.1  157.0 / 73.0  49.3 / 26.6
Top, tile clock pins       31.5 / 20.9   26.3 / 13.5  11.7 / 6.9    22.9 / 12.2
Top, SRAM clock pins       80.0 / 39.1   26.3 / 15.0  117.8 / 54.9  26.2 / 15.0
Top, register clock pins   46.0 / 28.5   46.8 / 29.4  49.0 / 30.5   41.9 / 29.8
=========================  ============  ===========  ============  ===========

``make sram-offset`` judges the SRAM clock offset window (80 to 100 ps
early at SS, at least 40 ps at FF) on the final report of the top:

=====================  ==========================  ==========================
Grade                  Release 1.2 (rebuilt)       This run
=====================  ==========================  ==========================
1,060 MHz, SS          79.5 to 98.0 ps (2 pins     84.4 to 94.3 ps
                       below the window)
1,060 MHz, FF          43.0 to 56.9 ps             47.4 to 58.6 ps
1,250 MHz, SS          85.8 to 98.5 ps             88.5 to 96.5 ps
1,250 MHz, FF          47.5 to 64.1 ps             48.2 to 60.4 ps
=====================  ==========================  ==========================

5. Hold
=======

Hold is repaired in the top's detailed route stage to 8 ps on the flow's
extracted wires, and in the tile to 10 ps (Ventotene-GPE Specification,
section 8.3). Sign-off's hold slack at FF, before and after:

=====================  ==================  ==================
Level                  Release 1.2 (R15)   This run
=====================  ==================  ==================
Tile, 1,060 MHz        +10.1 ps            +10.8 ps
Tile, 1,250 MHz        +10.9 ps            +8.8 ps
Top, 1,060 MHz         +1.8 ps             +7.0 ps
Top, 1,250 MHz         +0.2 ps             +4.9 ps
Flat, 1,060 MHz        +2.1 ps (func)      +8.0 ps (func), +8.1 ps (shift)
Flat, 1,250 MHz        +0.2 ps (func)      +8.1 ps (func and shift)
=====================  ==================  ==================

The top's hold buffers by class at FF (``make top-hold-classes``), before
(release 1.2, rebuilt; the count equals R15's 210 and 234) and after:

======================================  ==============  ==============  ==============  ==============
Class (buffers, area)                   1,060 before    1,060 after     1,250 before    1,250 after
======================================  ==============  ==============  ==============  ==============
Stream inputs                           174, 10.66 um²  530, 39.60 um²  200, 12.51 um²  505, 32.02 um²
Exchange                                0               0               0               0
SRAM ports                              0               0               0               0
Shift inside the top                    29, 2.11 um²    63, 4.23 um²    28, 1.94 um²    107, 7.26 um²
Shift between top and tile              0               4, 0.25 um²     0               2, 0.12 um²
Others                                  7, 0.42 um²     19, 1.14 um²    6, 0.35 um²     57, 3.88 um²
Total                                   210, 13.19 um²  616, 45.21 um²  234, 14.80 um²  671, 43.27 um²
Worst hold at FF (layout's extraction)  2.0 ps          8.0 ps          0.2 ps          8.0 ps
======================================  ==============  ==============  ==============  ==============

The buffers tripled: the margin of 8 ps on the stream inputs, where the
port registers' clocks now arrive about at the mean (``clock_vs_mean``
+1.7 and -2.8 ps, against -3.3 and -4.4 ps before), takes one or two more
delay cells on most of the 512 data inputs.

6. Pins and outline
===================

The floorplan check compares each level's final DEF with its committed pin
table (``flow/pins``, written by ``scripts/pin_table.py`` from release
1.1's tile DEF and release 1.2's ECO top DEF of each grade, built from
commit e22cf73). Every pin's name, edge, layer, place, shape and order and
the outline matched in both grades at both levels (item ``pin table``
passed in all eight runs of the check, placed and routed).

6.1 Sign-off and own checks
---------------------------

The figures of each level are given in the table below, from the whole
sign-off runs with ``--record`` (``runs/signoff.csv``) and the own checks of
``make signoff``. Slack is sign-off's, setup at SS and hold at FF. Cells
are the logic cells of the final DEF (spares, taps and fillers aside);
sign-off's cell area includes the spares.

==========================================  ==================  ==================
Figure                                      1,060 MHz           1,250 MHz
==========================================  ==================  ==================
Tile setup / hold                           +34.3 / +10.8 ps    +30.4 / +8.8 ps
Top setup / hold                            +66.7 / +7.0 ps     +17.0 / +4.9 ps
Top's worst setup path                      ``m_axis_tready``   ``m_axis_tready``
                                            to an output        to
                                            clock gate          ``batches_done[28]``
Tile cells / cell area                      16,127 / 2,090.4    17,109 / 2,194.9
                                            um²                 um²
Top cells, own / cell area, own             23,323 / 3,486.0    24,087 / 3,540.9
                                            um²                 um²
Tile power / top power at TT (workload)     5.061 / 174.3 mW    6.393 / 209.0 mW
IR drop, tile / top, worse rail (limit)     0.386% (0.5%) /     0.497% (0.7%) /
                                            1.270% (2.5%)       1.821% (2.3%)
Mutants, top: all / control                 28 of 30 / 18 of    28 of 30 / 18 of
                                            20 (8, 27, 94, 107  20 (the same)
                                            survive)
Mutants, tile: all / control                27 of 30 / 20 of    27 of 30 / 20 of
                                            20 (13, 17, 26      20 (the same)
                                            survive)
Interrupt faults (top)                      3 of 3 fail the     3 of 3
                                            bench
Flat timing, func setup SS / hold FF        +22.4 / +8.0 ps     +6.0 / +8.1 ps
Flat timing, shift hold FF                  +8.1 ps             +8.1 ps
Views read back against flat timing         935 ports, pass     935 ports, pass
Slice registers within 2 um, routed         100.0%              98.3%
SLVT share, tile / top                      0.06% / 0.00%       1.43% / 0.00%
Scan chains traced, tile / top              4 / 33, pass        4 / 33, pass
Four-state, ``irq`` after reset             known, 0            known, 0
DRC, LVS, routing violations                0                   0
==========================================  ==================  ==================

7. Failed and fixed
===================

Each failure of the revision's layouts and checks, in the order met:

- Floorplan check on the routed tile (commit 8bf70bd): the item for the
  placed utilization failed on the 1,250 MHz tile's final DEF (78.8% of
  the core against the placement density of 76%), since the clock tree and
  the repairs add cells after placement. The check now takes ``--routed``
  for a final DEF: every cell must be placed, and the utilization is given
  but not judged there (commit af394ca, with a self-test case of an
  unplaced cell).
- First 1,250 MHz top (the tops of commit b2eaaac, the tiles of commit
  ff84b45): sign-off failed one check::

      FAIL  electrical   12 of 13 items passed
              fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tdata[511]

  The clock tree stage's hold repair put a delay cell ahead of the port's
  buffer (an HB3 cell), and the global route stage's setup repair removed
  both, which left the port on an AND2. The 1,060 MHz top of the same
  commit kept all its port buffers. Commit 7dd81b3 sets dont_touch on the
  buffer at each signal port (924 cells) before the repairs. A first
  version of that fix also took the supply nets for port nets and would
  have kept every buffer and delay cell of the top; it was stopped in the
  clock tree stage and corrected before any layout was made with it. With
  the fix, no port of either top meets logic without a buffer.
- Second 1,250 MHz top (commit 7dd81b3): sign-off passed (setup +8.9 ps,
  hold +5.9 ps), but flat timing failed at SS in ``func`` with -0.4 ps, on
  ``s_axis_tvalid`` to ``u_in_feeder.beat[5]``. Flat timing launches the
  stream inputs from the mean register arrival with the tiles' registers
  counted (351.4 ps, against 347.6 ps in sign-off with the tiles' views),
  and reads the capturing register's clock 4 ps earlier on the flow's
  extraction: 9.3 ps in all on that path. Commit 631e2fe has the layout
  repair the 1,250 MHz stream inputs against 482 ps of input delay instead
  of the budget's 470 ps (the flow's constraints only). The third layout
  has +5.9 ps in flat timing and +17.3 ps in sign-off (the final layout,
  below: +6.0 and +17.0 ps).
- Third 1,250 MHz top (commit 631e2fe): sign-off passed (setup +17.3 ps,
  hold +4.9 ps, recorded) and flat timing passed, but the clock-slew check
  failed: the leaf ``clknet_leaf_13_clk``, driven by a BUFx24 (the largest
  size), reached five clock gates of the output collector over a detour of
  the routed net at up to 62.7 ps at SS and 62.0 ps at FF. The repair could
  only size the driver. Commit 4a6da86 gives such a net, in the detailed
  route stage, a buffer ahead of its loads over the aim, placed at their
  centre, and routes it incrementally. The fourth layout has one such
  buffer (5 of the leaf's 11 loads behind it), and every clock pin is
  within 60 ps. The 1,060 MHz top has no such net: its final DEF is the
  same byte for byte with and without the change.
- The top's clock-gate step (commit bad3148) does not reach its aim at
  1,250 MHz: after the LVT cell and the delay cell, five of the eight
  output gates' enables were still short at the clock tree stage's
  estimate, by up to 88.0 ps (``clock_tree_gates.txt``). The global route
  stage's setup repair met them; sign-off's worst setup path of the
  1,250 MHz top is ``m_axis_tready`` to ``u_ctrl.batches_done[28]`` at
  +17.3 ps, and no gate enable is below it. At 1,060 MHz one gate took a
  delay cell and reached +48.6 ps.

8. Not checked
==============

- DRC at the top ran on sign-off's draw of 107 of its 533 windows in each
  grade; no further draw was run on these layouts.
- The trial mapping is a count of cells by type; it was not placed,
  routed or timed.
- The figures before the revision are from release 1.2's frozen tops built
  again, not from its ECO tops, whose clock trees differ only by the six
  new flops on ``fclk`` leaves.
- The output of the first ``--only`` run on the spares was not kept
  (section 2.1).
- The top's hold buffers grew from 210 and 234 to 616 and 671, most of
  them on the stream inputs, where the 8 ps margin on the flow's wires is
  met by delay cells. Their area (45.2 and 43.3 um²) is small against the top's
  cell area, but each input path now carries one or two delay cells.
- The top's farthest logic cell is 30.9 um from a regular group, against a
  goal of about 30 um.
- The SRAM models are typical only, so the SRAM clock offsets and the paths
  through the SRAMs are estimates, as in release 1.2.
- Sign-off's electrical check reads the clock paths against 60 ps through
  the constraints. Its report names the worst pin of each corner, which
  was a data pin in every run here, so the clock pins' figures are the own
  check's, on the flow's extraction.
