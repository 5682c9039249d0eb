.. ============================================================================
.. r22_job_done_eco.rst : job-done ECO layouts of both grades
.. ============================================================================

==========================================
R22: job-done ECO on release 1.3's top
==========================================

Release 1.4 adds the job-done interrupt to release 1.3's routed top of
both grades as a metal-only ECO from the spare cells of the control band
(Ventotene-GPE Specification, section 14). This run rebuilt release 1.3's
tiles and tops with ``make tile-final tile-views top-final top-views``
(``THREADS=6``, and ``GRADE=1250``), built the ECO top of each grade with
``make eco-top eco-views``, signed off all six configurations whole with
``signoff run signoff/<configuration>.toml --record``, one run at a time,
and ran the ECO's own checks (``make eco-checks`` target by target) on both
ECO tops. The ECO layouts are those of commit c22851b (flow, generator and
mapping tables). The checks ran on commit 296d5f8 with the changes that
this record is committed with (the DRC seeds and their parallel runs). Both
release 1.3 top DEFs came out byte for byte as R21's (SHA-256 ``d2393e7f…`` and
``2c453507…``), which the ECO's start check requires.

The six sign-off lines::

    SIGNOFF PASS gpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS gpe_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS gpe_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpe_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS gpe_top_1250_eco: 31 passed; not applicable: antenna, rebuilt, record

1. Mapping and layout change
============================

``scripts/eco_spare_map.py`` wrote the committed mapping tables from
release 1.3's final netlist and DEF of each grade. Both grades use the
same 34 spares (6 flops, 28 gates) of the band's groups, and ``make
eco-map-check`` wrote each table again and found it equal. The ECO stage
lines of the two grades::

    eco connect: 128 spare pins and 5 cut pins moved, 89 nets touched
    eco route: 26454 nets held, 89 nets to route
    eco route: 0 violations left
    def splice PASS: 89 routed nets from build/top_eco/2_route_scratch.def in build/top_eco/2_route.def

    eco connect: 128 spare pins and 5 cut pins moved, 90 nets touched
    eco route: 27217 nets held, 90 nets to route
    eco route: 0 violations left
    def splice PASS: 90 routed nets from build/top_1250_eco/2_route_scratch.def in build/top_1250_eco/2_route.def

The whole ECO, from the start check to the GDS, took about 1.5 minutes a
grade. The touched nets, all routed again, are given by class in the table
below. A tapped net is a net of release 1.3 that gained a spare input, a
cut net one that lost a pin to a spare's output.

=====================================  ========  ========
Touched nets                           1,060     1,250
=====================================  ========  ========
New nets (``eco_*``)                   34        34
Tapped and cut nets of release 1.3     37        38
Clock leaves with a new sink           6         6
Spare tie nets                         12        12
Total, as ``nets_rerouted``            89        90
=====================================  ========  ========

The spares used and left are given by type in the table below, for both
grades. The regular groups were not needed. Of the band, ``b00`` and
``b01`` (register block) give 10 cells each, ``b02`` 6, ``b03`` 4, and
``b04`` and ``b05`` (crossings) 2 each.

=============  =========  ====  ====  ==============
Type           In band    Used  Left  Regular groups
=============  =========  ====  ====  ==============
SDFHx1         12         6     6     54
INVxp67        30         6     24    54
NAND2xp5       18         3     15    54
NOR2xp67       18         6     12    27
NAND3x1        12         2     10    0
NOR3x1         12         1     11    0
AOI22xp5       6          2     4     0
OAI22xp5       6          1     5     0
AO22x1         6          4     2     0
AO21x1         6          1     5     27
OA21x2         6          2     4     27
BUFx2          6          0     6     27
Total          138        34    104   270
=============  =========  ====  ====  ==============

.. image:: r22_eco_spares.png
   :width: 600
   :alt: used spares of the band and the ECO's new wires, 1,060 MHz top

The picture (``make eco-picture``) shows the 1,060 MHz top's band with the
used spares and the new nets highlighted: the register block groups
``b00`` and ``b01`` top left and right, the crossing groups ``b04`` and
``b05`` in the middle and the control groups ``b02`` and ``b03`` at the
bottom, over the first SRAM. The long wires are the clock leaves and the
taps of the register block.

2. Frozen check and goals
=========================

The first ECO layout of the 1,060 MHz top was checked alone with
``signoff run signoff/gpe_top_eco.toml --only frozen,goals --out
build/signoff_first/frozen_eco``::

    PASS  frozen       7 of 7 items passed, 107 s
            pass ports: 0 changes
            pass base_layers: 0 changes
            pass outline: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 6 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=89

The check counted no filler and no cell of any kind added, removed, moved
or resized. The six excepted spare flops are the clock tree's only
changes. The goals of the limits file that need other checks
(``bench_batch_cycles``, ``die_area_um2``) had no figure in that partial
run. The whole runs of both grades passed the same items, with
``nets_rerouted`` 89 and 90.

3. Fixes on the way
===================

The first 1,060 MHz ECO layout passed every sign-off item but
``electrical`` (and ``levels`` and ``record``, see section 9)::

    fail slew/func/SS: 5 pins over; worst scan_out_gate_32/A 0.9947 ns (at most 0.32), spare_b00_nor0/B 0.8912 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst spare_b01_sdff0/QN 55.83 fF (at most 46.08)

The mapping had put the three ``fclk`` flops between chain 32's last net
and its ``scan_en`` gate at the south edge. Release 1.3's last flop of
chain 32 (``u_report_cdc.dst_data[45]``) sits beside the band, 400 um north
of that gate, and reaches it through eight repeaters, so the chain ran from
the last repeater back up to the band and down again, and
``spare_b01_sdff0`` drove 400 um of wire. The generator now walks back from
the gate through the repeaters (buffers and hold buffers) to the flop and
places the spare flops between that flop and the first repeater
(``load_slew8502`` in the 1,060 MHz top, ``load_slew8897`` in the 1,250 MHz
top), which drives the long wire as before. On the new layout sign-off's
``electrical`` passed 13 of 13 items in both grades.

Two more changes came from the 1,250 MHz netlist. Its repeaters of chain 32
include a hold buffer (``HB1xp67``), which the walk now passes like a
buffer. Its address register ``u_ahb_regs.data_address[2]`` has no net of
the true polarity, so the INT_STATUS read decode was written on the
registers' inverted outputs alone (``NOR3`` of bits 2 to 0 and ``NAND3`` of
bits 5 to 3), which both grades now use.

4. Timing
=========

Sign-off's slack and flat timing of the ECO tops against release 1.3's
tops, from the whole runs of this record and ``make top-flat-timing`` on
both, are given in the table below.

=====================================================  ============  ============  ============  ============
Figure                                                 1,060, 1.3    1,060, ECO    1,250, 1.3    1,250, ECO
=====================================================  ============  ============  ============  ============
Sign-off setup at SS (``setup_slack_ns``)              +66.7 ps      +66.7 ps      +17.0 ps      +18.5 ps
Sign-off hold at FF, both modes (``hold_slack_ns``)    +7.0 ps       +5.6 ps       +4.9 ps       +4.9 ps
Flat setup, ``func`` at SS                             +22.4 ps      +22.4 ps      +6.0 ps       +8.3 ps
Flat hold at FF, ``func`` / ``shift``                  +8.0 / +8.1   +6.6 / +6.6   +8.1 / +8.1   +6.9 / +6.9
Path through ``m_axis_tready``, flat, ``func`` at SS   +60.3 ps      +60.7 ps      +6.0 ps       +8.3 ps
Timed endpoints                                        26,883        26,907        26,883        26,907
Excepted endpoints                                     758           762           758           762
Power on the workload at TT                            174.29 mW     174.30 mW     208.96 mW     208.97 mW
=====================================================  ============  ============  ============  ============

The 1,060 MHz ECO's worst hold moved from a register path (+7.0 ps,
unchanged) to ``hwdata[16]`` into ``u_ahb_regs.seed[16]`` at +5.6 ps. That
register is a sink of ``clknet_leaf_5_fclk``, one of the leaves that gained
a spare flop and were routed again, and the port's budget is taken against
the register clock arrival. The figure stays above the +2 ps that release
1.3 set. The worst path through ``m_axis_tready`` (ME-4) ends where it
ended in release 1.3, in ``u_out_collector.g_output[6].u_output_gate.u_icg``
at 1,060 MHz and in ``u_ctrl.batches_done[28]`` at 1,250 MHz, and
``m_axis_tready`` gained no load and no endpoint. Its slack moved by +0.4
and +2.3 ps. Flat setup of the 1,250 MHz ECO top at SS (+8.3 ps) is that
path. The flat figures of release 1.3's tops come from ``make
top-flat-timing`` run on them in this record.

The six new ends are listed in the table below, from flat timing with each
mode's constraints: setup at SS and hold at FF. The ``shift`` setup figures
follow the 5 ns shift period. ``spare_b05_sdff0`` is the crossing's
destination, bounded by one ``clk`` period (its setup is the smaller of
the crossing bound and its ``fclk`` paths), with no hold relation to
``clk``.

====================  ================  ================  ================  ================
D pin of              1,060 setup SS    1,060 hold FF     1,250 setup SS    1,250 hold FF
====================  ================  ================  ================  ================
``spare_b02_sdff0``   +202.7 ps         +50.9 ps          +29.7 ps          +60.7 ps
``spare_b03_sdff0``   +350.5 ps         +65.6 ps          +251.2 ps         +53.5 ps
``spare_b04_sdff0``   +237.3 ps         +42.3 ps          +340.1 ps         +45.0 ps
``spare_b05_sdff0``   +740.0 ps         +48.4 ps          +602.1 ps         +50.8 ps
``spare_b00_sdff0``   +762.3 ps         +34.1 ps          +785.5 ps         +25.3 ps
``spare_b01_sdff0``   +785.3 ps         +27.1 ps          +795.1 ps         +23.4 ps
====================  ================  ================  ================  ================

The ``func`` figures are given; ``shift`` gave the same hold and more
setup on every end. The tightest new end is the 1,250 MHz batch mark
(+29.7 ps), whose path runs through ``job_active``'s next-state logic,
which the mark taps. The scan hops into the spare flops' SI pins and from
the last ones into the chains are inside the flat ``shift`` hold at FF
(+6.6 and +6.9 ps, the worst of all ends).

5. Clock leaves
===============

Each used flop is clocked from the leaf of its domain whose buffer is
nearest. The leaves that gained a sink, with the flop's clock pin slew and
the leaf's worst sink after the ECO, are given in the table below, from
``make eco-clock-slew`` (``func``; ``shift`` gave the same).

====================  ==========================  =====  ===================  ==========================  =====  ===================
Spare flop            Leaf, 1,060 MHz             Sinks  Pin / worst, SS, FF  Leaf, 1,250 MHz             Sinks  Pin / worst, SS, FF
====================  ==========================  =====  ===================  ==========================  =====  ===================
``spare_b02_sdff0``   ``clknet_leaf_49_clk``      17     39.0 / 39.1, 20.7    ``clknet_leaf_44_clk``      19     42.2 / 42.2, 22.8
``spare_b03_sdff0``   ``clknet_leaf_45_clk``      18     25.1 / 25.1, 14.1    ``clknet_leaf_29_clk``      17     42.5 / 42.5, 22.7
``spare_b04_sdff0``   ``clknet_leaf_48_clk``      18     41.0 / 41.0, 21.8    ``clknet_leaf_43_clk``      19     42.8 / 42.8, 23.1
``spare_b05_sdff0``   ``clknet_leaf_6_fclk``      29     35.1 / 35.4, 20.6    ``clknet_leaf_7_fclk``      29     35.5 / 35.5, 20.3
``spare_b00_sdff0``   ``clknet_leaf_5_fclk``      27     35.5 / 35.7, 20.4    ``clknet_leaf_5_fclk``      26     34.9 / 34.9, 20.1
``spare_b01_sdff0``   ``clknet_leaf_8_fclk``      32     38.6 / 38.7, 21.8    ``clknet_leaf_8_fclk``      28     35.4 / 35.4, 20.5
====================  ==========================  =====  ===================  ==========================  =====  ===================

Every clock pin of both ECO tops is within 60 ps at SS and FF in both
modes. The worst pins are clock buffer inputs, at 49.0 and 50.0 ps at SS
and 42.5 and 46.0 ps at FF (1,060 and 1,250 MHz). The SRAM clock offsets stayed in their window
(``make eco-sram-offset`` passed in both grades).

6. Scan chains
==============

``make eco-scan-top`` traced and shifted every chain of the routed ECO
netlists with the mapping table, so that the six listed spare flops are
chain flops and any other spare in a chain fails::

    trace spare map: eco/job_done/spare_map.csv, used spares 34, scan flops among them 6: spare_b00_sdff0 on chain 32, spare_b01_sdff0 on chain 32, spare_b02_sdff0 on chain 1, spare_b03_sdff0 on chain 1, spare_b04_sdff0 on chain 1, spare_b05_sdff0 on chain 32
    scan lengths PASS (top): 33 chains as in release 1.4

The chains that changed are given in the table below. The parity of both
flips, because each added flop passes the chain on from its inverted
output.

=====  =====  =========  ===========  ===========  ==============
Chain  Clock  Grade      Release 1.3  Release 1.4  Parity 1.3/1.4
=====  =====  =========  ===========  ===========  ==============
1      clk    1,060 MHz  715          718          1 / 0
2      clk    1,250 MHz  714          717          0 / 1
32     fclk   Both       394          397          0 / 1
=====  =====  =========  ===========  ===========  ==============

The routed netlists hold three clock gate cells that the scan simulation
had no model for (``ICGx1_ASAP7_75t_L``, ``ICGx2_ASAP7_75t_R``); they were
added to ``sim/`` as copies of the existing behavioural gate. The first
1,250 MHz run expected the three clk flops on the wrong chain; its shift
passed on every chain, and the run was repeated with chain 2.

7. Changed masks
================

``make eco-mask-diff`` compared release 1.3's and the ECO's top GDS of each
grade layer by layer (``scripts/mask_diff.py``). Only metal and via layers
differ, as given in the table below (XOR area in um² and merged regions).
Every base layer, V0 included, and every cell placement are equal.

=====  ===================  ===================
Layer  1,060 MHz            1,250 MHz
=====  ===================  ===================
M2     3.554 (539)          3.719 (554)
V1     0.136 (420)          0.136 (421)
V2     0.257 (794)          0.268 (826)
M3     4.474 (456)          4.458 (496)
V3     0.121 (279)          0.141 (327)
M4     10.350 (166)         8.955 (219)
V4     0.057 (99)           0.084 (146)
M5     1.015 (60)           5.043 (95)
V5     0.021 (27)           0.048 (63)
M6     4.685 (16)           4.012 (32)
V6     0.006 (6)            0.015 (15)
M7     0.044 (3)            1.739 (7)
=====  ===================  ===================

The script's self-test (``make eco-mask-diff-selftest``) fails a case with a
moved cell and passes a metal-only case. Each run on the full tops took
about 2.5 minutes with four processes.

8. DRC on the changed windows
=============================

Sign-off's DRC checks a draw of 107 (or 106) of the top's 533 windows of
about 9.3 x 9.8 um. ``scripts/drc_windows.py`` places each changed region of
the mask XOR on that grid and each window clip of a DRC run by its centre,
and lists the windows with a changed shape that no run drew. The whole
runs of this record drew 9 of the 16 such windows of the 1,060 MHz top and
15 of the 32 of the 1,250 MHz top.

Further seeds were chosen by their draws. A run with ``--only drc --seed
N`` writes its window clips within a few minutes, so runs of seeds 3 to 40
(1,060 MHz) and 1 to 60 (1,250 MHz, not all reached) were stopped once
their clips were written, and their draws were read. Those stopped runs
checked nothing. The fewest seeds whose draws, with the whole run's, hold
every changed window were then run whole with ``make eco-drc-windows``,
which now lists them (``ECO_DRC_SEEDS_1060``, ``ECO_DRC_SEEDS_1250``). The
windows are given below, as column and row from the south-west corner,
with the run that first drew each.

==============  ===========================================================
Grade           Windows (column/row: run)
==============  ===========================================================
1,060 MHz       10/37, 2/39, 3/39, 5/39, 7/39, 2/40, 3/40, 4/40, 5/40:
                default; 10/38, 10/39, 6/40: seed 8; 4/39, 6/39, 8/39:
                seed 11; 9/39: seed 14
1,250 MHz       10/34, 11/34, 12/33, 12/34, 10/35, 10/37, 7/39, 8/39, 9/39,
                10/39, 11/39, 12/39, 8/40, 9/40, 10/40: default; 11/35,
                12/35, 12/37, 10/38, 6/39, 6/40, 7/40: seed 2; 9/34,
                10/36, 12/36, 9/38: seed 3; 11/38: seed 6; 9/35: seed 9;
                12/38: seed 16; 12/32: seed 22; 9/36: seed 31; 9/37:
                seed 32
==============  ===========================================================

Every run passed with no violation::

    eco drc seed 8: PASS
    eco drc seed 11: PASS
    eco drc seed 14: PASS
    drc windows PASS: all 16 windows with a changed shape drawn
    eco drc seed 2: PASS
    eco drc seed 3: PASS
    eco drc seed 6: PASS
    eco drc seed 9: PASS
    eco drc seed 16: PASS
    eco drc seed 22: PASS
    eco drc seed 31: PASS
    eco drc seed 32: PASS
    drc windows PASS: all 32 windows with a changed shape drawn

The 1,060 MHz seeds ran one at a time at eight cores (12 to 21 minutes
each), the 1,250 MHz seeds four at a time at four cores each (22 to 25
minutes each), on a machine shared with the other runs of this record.

The 1,060 MHz changes lie in rows 37 to 40, around the band and along the
north edge. The 1,250 MHz band is further east, and its clock leaves and
taps reach down to row 32 over the east lanes, where windows lie over tiles
and SRAMs and are drawn seldom, hence the eight seeds.

9. Failed or not checked
========================

- The first whole run of the first 1,060 MHz ECO layout failed
  ``electrical`` (section 3), ``levels`` and ``record``. ``levels`` failed
  because the tile's GDS had been streamed again since the tile's last
  judged run (its header dates differ); the tile's own whole run in this
  record judged it. ``record`` compared the new top with release 1.2's ECO
  rows of ``runs/signoff.csv``; every row was renewed with ``--record`` in
  this record's runs.
- The first 1,250 MHz scan run expected the three ``clk`` flops on chain 19
  and failed its length check with every chain shifting; chain 2 is right
  and the repeated run passed.
- The DRC of windows without a changed shape rests on the whole runs'
  draws, as for release 1.3. The stopped seed runs that chose the seeds
  checked no rule.
- ``make handoff``, now written from the ECO tops with the changed-mask
  list and the spare lists' ``use`` column, ran once on these layouts at
  commit 3a68803 (89 files in the manifest, every hand-off constraint file
  within 0.5 ps of sign-off's); that hand-off is not a release. The release
  run from a clean clone was not made. The figures of release
  1.3's tops in this record are from its layouts rebuilt here, equal to
  R21's.
- The output-side mark, like the carry of release 1.3, is read by the
  report handshake after the batch's last beat is accepted, and changes
  once the next batch's beat 0 is offered (the carry once it is accepted).
  When a last beat is held while the next batch loads, both can happen at
  the same ``clk`` edge; the word is then right because the handshake loads
  it at that edge. If a flag-only transfer still held the handshake then,
  the report would wait and could carry the next batch's mark and carry.
  The testbench's back-to-back step (``test=job_done_jobs``, each last beat
  held 700 cycles) did not meet that case, and no proof covers it.
- Mutant survivors of the ECO configurations are release 1.3's (8, 27, 94
  and 107), and none of them lies in the job-done logic.
