.. ============================================================================
.. r18_interrupt_eco.rst : interrupt ECO on the routed top of both grades
.. ============================================================================

===================================================
R18: interrupt ECO on the routed top of both grades
===================================================

Release 1.2 adds INT_ENABLE, INT_STATUS and the ``irq`` output to the
register block as a functional ECO on the routed top of release 1.1, in both
grades (Ventotene-GPE Specification, section 12). The frozen tops were
those of release 1.1, whose final DEFs matched the checksums of run R16
(``make eco-frozen-check``). The ECO was built with ``make eco-top`` and
``make GRADE=1250 eco-top``, and each ECO top was signed off whole with
``signoff run signoff/gpe_top_eco.toml --record`` and its 1,250 MHz twin,
on commit da8ddf7.

1. Filler trial
===============

The frozen top is filled: every free site holds a filler. The first build
removed 197 fillers under its 46 new cells and placed 21 fillers in the
gaps left. A first trial with ``--only frozen,goals`` showed that the
frozen check counts no filler::

    FAIL  frozen       2 of 6 items passed, 73 s
            fail ports: 1 changes: irq (added)
            pass placement: 0 changes
            fail pins: 1 changes: irq (added)
            fail pin_order: 1 changes: irq (added)
            fail clock_tree: 6 changes: u_ahb_regs.batch_done$_SDFF_PP0_ (added), ...
            pass cells_added: 46 (at most 200)
    figures: cells_added=46 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=90

The removed fillers are therefore not excepted, and the goals count logic
cells as planned: none moved, none removed and at most 200 added. Only
``irq`` (port, pin and pin order) and the six new flops (clock tree) are
excepted by name.

2. First sign-off and fixes
===========================

The first whole run of the 1,060 MHz ECO top failed two checks::

    FAIL  placement    3 of 4 items passed
            fail legal: check_placement: overlap (2): eco_irq_hold10718 (HB1xp67_ASAP7_75t_R)
                  overlaps ECO_FILLER_1465_512 (FILLERxp5_ASAP7_75t_R), ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: hwdata[0],
                  hwdata[1], hwdata[2], hwdata[3]

The port buffers of ``hwdata`` are delay cells (HB1xp67), which the script
did not take for buffers, so the new logic joined the port nets ahead of
them. The script now takes the net behind a BUF or HB port buffer. The
hold repair placed its delay cells among the fillers of the first refill,
which it had not read, and now reads the occupancy again before each round.
With the inputs behind their delay cells no hold buffer was needed at
all. The 1,060 MHz build then had one net over its slew limit (the NOR4 that
drives the write decode of INT_ENABLE into nine pins), so a net driven by a
new cell that misses a limit now gets a buffer after its driver.

3. Result
=========

The figures of the two ECO builds are given in the table below. Slack of
the new paths is the layout step's own, on its extraction, over every path
through a new cell. Sign-off figures are from the whole runs.

===============================  ======================  ======================
Figure                           1,060 MHz               1,250 MHz
===============================  ======================  ======================
irq pin (M5, north edge)         x = 39.468 um           x = 90.732 um
Logic cells added                42                      40
Logic cells removed, moved       0, 0                    0, 0
Cells resized                    0                       0
Fillers removed / added          190 / 16                181 / 13
Nets rerouted (sign-off)         81                      78
New paths, setup at SS           +519.7 ps (hrdata[0])   +550.8 ps (hrdata[0])
New paths, hold at FF            +12.0 ps (int_enable)   +16.1 ps (batch_done)
Hold / slew buffers              0 / 1                   0 / 0
fclk leaves that gained a flop   3                       3
Top setup slack (sign-off)       +50.6 ps                +22.5 ps
Top hold slack at FF             +1.8 ps                 +0.2 ps
Top cells, own                   23,225                  23,941
Top cell area, own               3,406.0 um²             3,475.3 um²
===============================  ======================  ======================

The added cells of the 1,060 MHz top are listed by type below. The
1,250 MHz top has one OR3 fewer, one OR2 more and no slew buffer, because
its synthesis at 800 ps mapped the decode a little differently.

==========================  =====  ==================================================
Cell                        Count  Names
==========================  =====  ==================================================
SDFHx1                      6      ``u_ahb_regs.int_enable[3:0]$_SDFFE_PP0P_``,
                                   ``u_ahb_regs.batch_done$_SDFF_PP0_``,
                                   ``u_ahb_regs.irq$_SDFF_PP0_``
OR2x2                       5      ``eco_irq_hrdata_or_0`` to ``_3``, one of the cones
INVxp67                     8      cones
AO32x1                      4      write data of INT_ENABLE
Other gates                 17     cones (decode, BATCH_DONE, irq): NOR2xp67 (3),
                                   OR3x1, OAI22xp5, NOR4xp25, NAND4xp25 (2 each),
                                   OR5x1, OAI21xp5, OA21x2, NAND2xp5, AOI21xp5,
                                   A2O1A1O1Ixp25
BUFx2                       2      ``eco_irq_port_buffer``, one slew buffer
==========================  =====  ==================================================

Both ECO tops passed every check of the whole sign-off run but ``levels``,
which needs a run of the tile on the same GDS: the tile's GDS had been
streamed again from the same DEF by the flow, and ``make signoff`` runs the
tile first. The worst setup and hold paths of both tops are those of the
frozen tops, so the ECO left the released figures as they were. The
sign-off's frozen check passed with its exceptions, and its goals::

    PASS  frozen       7 of 7 items passed
            note: ports: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  goals        5 of 5 items passed
    figures: cells_added=42 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=81

The mutant run of the frozen testbench on the patched RTL left two new
survivors in the new logic: the write decode of INT_STATUS inverted in its
clear (7) and the write decode of INT_ENABLE inverted (108). The testbench
additions of the ECO test both, and the release run gives the result.

The picture shows the new cells (highlighted) among the register block's
cells at the north edge of the 1,060 MHz top, with the fillers hidden
(``build/top_eco/eco_cells.png``).

.. image:: r18_eco_cells.png
   :width: 600

4. DRC over the new cells
=========================

Sign-off's DRC runs on a draw of 107 of the die's 533 windows. Each draw's
windows were read from its window clips and placed on the die's 13 x 41 grid
by their centre, as in R17, and compared with the windows that hold a new
cell or the ``irq`` pin. The DRC check alone was run for this, each with its
own output folder::

    signoff run signoff/gpe_top_eco.toml --only drc -j 3 --out .../eco_default
    signoff run signoff/gpe_top_1250_eco.toml --only drc [--seed 1] -j 3 --out ...

The results are given in the table below. The new cells of the 1,250 MHz top
reach one window that its default draw leaves out, which the draw of seed 1
covers.

==============  =========  ==================================  ======  ===============
ECO top         Draw       Windows with new cells, covered     DRC     Unjudged marks
==============  =========  ==================================  ======  ===============
1,060 MHz       default    (2, 40), (3, 40), (4, 40): all 3     PASS    172,663
1,250 MHz       default    (7, 39), (8, 40), (9, 40) of 4       PASS    173,354
1,250 MHz       seed 1     (7, 40), the fourth                  PASS    174,801
==============  =========  ==================================  ======  ===============

Every window that holds a new cell was therefore checked without a judged
violation. The rest of the die's windows stand as in release 1.1 (R12, R17).

5. Not checked here
===================

The project's own checks on the ECO tops (flat timing, scan shift,
four-state, floorplan, clock slew, views, hold classes, SLVT share) and the
testbench additions run in the release run.
