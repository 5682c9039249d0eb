=================================
Ventotene-GPE Integration Notes
=================================

Ventotene-GPE is delivered as one hardened block, ``gpe_top``, which holds
eight hardened instances of ``gpe_tile`` and 16 SRAM macros. The prover die
carries four of these blocks beside its NTT and hash engines. The ports and
registers are specified in the Ventotene-GPE Interface Specification, and the
function, floorplan and budgets in the Ventotene-GPE Specification.

Every measured figure below names the run that produced it and the report
it was read from. The figures of the 1,060 MHz grade come from run R15,
which signed off both grades on the layouts of commit 22e1182; the tile is
that of release 1.0 (runs R06 and R13), and the top differs from it by two
RTL changes for the second grade. The release runs are described in the run
records.

1. Hand-off Views
=================

The views listed in the table below are built by ``make handoff`` from a clean
checkout and the installed tools. None of them is kept in the repository.

==========================  ===============  ==================================================
View                        Levels           Content
==========================  ===============  ==================================================
GDS                         tile, top        Layout, the top merged with the tiles. The SRAM
                                             cells are empty, because the kit has no SRAM
                                             layout.
LEF                         tile, top        Abstract with outline, pins, obstructions and
                                             supply pins
Liberty                     tile, top        Timing models at SS (0.63 V, 100 C) and at FF
                                             (0.77 V, 0 C)
Netlist                     tile, top        Verilog after routing, with scan chains
SPEF                        tile, top        Extracted parasitics at SS and FF
SDC                         tile, top        One file a mode and corner (``func`` and
                                             ``shift``, SS and FF), every port budget a
                                             number, sourcing nothing
DEF                         tile, top        Routed layout with its supply wiring
Database                    tile, top        The final stage's layout database (.odb)
Slice-placement script      tile             The script and its committed map of register sites
Spare-cell list             tile, top        Every spare cell with its name, type, place and
                                             group (section 12.2)
Run records                 tile, top        The run table and a record of each run that
                                             decided something
Manifest                    both             Every delivered file with its SHA-256 checksum and
                                             size, and the commit it was built from
==========================  ===============  ==================================================

The views of the 1,060 MHz grade are in the folders ``gpe_tile`` and
``gpe_top``, and those of the 1,250 MHz grade in ``gpe_tile_1250`` and
``gpe_top_1250``, with one manifest for both. The two grades share the
outline, pin sides and layers, floorplan and supply grid, so sections 3,
4.1, 4.2, 7 and 8 hold for both, apart from the pin places. Section 10
gives the figures in which the second grade differs, section 11 the
interrupt of release 1.2, section 12 the base-layer revision of release
1.3, section 13 the job-done interrupt of release 1.4 and section 14 the
control-logic repair.

The delivered top of each grade is a new layout, placed and routed from its
floorplan, with the outline, pins and ports of releases 1.3 and 1.4. It
holds the job-done interrupt of release 1.4 and the repaired control logic
of section 14, with the register map and function of the Ventotene-GPE
Interface Specification. Every mask of the top is new. The tile is that of
release 1.3.

The die must merge the SRAM layouts into the empty ``fakeram_256x64`` and
``fakeram7_256x32`` cells of the GDS. The databases (.odb) are written by
the layout tool of ``tools/README.rst``, whose schema the installed OpenROAD
cannot read; the DEF files carry the same layouts.

2. Views and Constraints
========================

The constraints that go with each set of views are given in the table below.
The sources in ``constraints/``, which sign-off reads, count the port budgets
from the mean register clock arrival through the sign-off command's helper
(``at_mean_arrival``). The hand-off files are those constraints written out
by the timer from the final layout, after the parasitics, with every budget
resolved to a plain number, so they need no helper. The numbers hold the
clock latencies of one corner, so each mode has an SS and an FF file (for
example ``gpe_top_func_SS.sdc``): an SS file timed at FF was 34 to 158 ps
optimistic on input hold and output setup. Timed alone at its corner, each
file gives every clock's, port's and port group's setup and hold slack
within 0.5 ps of the sign-off constraints (``make handoff-sdc-check``, run
in ``make handoff``).

=====================================  ==================================  ===========================================
Views                                  Constraints                         Use
=====================================  ==================================  ===========================================
Top netlist and SPEF, with the tile's  ``gpe_top_func_SS.sdc`` and the     Timing of the block in each mode, as
Liberty views                          other three of the mode and corner  in sign-off, one corner a session with
                                                                           that corner's SPEF
Top netlist and SPEF, with the tile's  The same files                      Flat timing across the hierarchy, one
netlist and SPEF under each tile                                           corner a session
Tile netlist and SPEF                  ``gpe_tile_func_SS.sdc`` and the    Timing of the tile alone
                                       other three
Top LEF and Liberty views              The die's own constraints           Chip-level timing and placement
=====================================  ==================================  ===========================================

The Liberty views were written from the routed layout with propagated clocks,
one corner a session with that corner's SPEF, from the layout constraints
without the input driver, so the die's own driver is counted once. A Liberty
view holds no timing exception, so the die's constraints must carry those of
the ``func`` and ``shift`` files: the ``scan_in`` multicycles, the 5.0 ns
shift clocks, the asynchronous resets and the asynchronous ``clk`` and
``fclk``.

Read back under a wrapper with the ``func`` constraints, the top's views give
every port's setup and hold slack within 2 ps of flat timing of the same
layout at SS and FF (runs R11 and R15, ``make top-view-check``). The two resets are
the exception. The block bounds ``rst_n`` and ``frst_n`` to their
synchronizers by 943 ps without clock latency, which a Liberty view cannot
hold. The view times them by a setup arc to the clock pin with the clock
insertion taken off, so it reads them 292 ps (``rst_n``) and 69 ps
(``frst_n``) better than the block's own bound at SS (284 and 74 ps in the
1,250 MHz grade, which bounds them by 800 ps). The die must therefore
bound the wire from its reset sources to these pins itself, and must not rely
on the views' reset arcs. The views also carry arcs from ``clk`` to
``scan_out`` whatever ``scan_en`` is, while the block holds ``scan_out`` at 0
in the functional mode, so the die must not time those arcs in that mode.

The layout constraints (``gpe_top_flow.sdc``, ``gpe_tile_flow.sdc``) serve
synthesis and layout only and are not for sign-off. They leave ``scan_en``
free, so that the layout times it and repairs hold on the shift paths.

With the tile's netlist and SPEF under each tile instance, the flat timing
check (``make top-flat-timing``, one mode and one corner a session) gives a
func setup slack of +29.8 ps at SS and a hold slack of +2.1 ps at FF, and in
the shift mode a hold slack of +5.4 ps at FF (run R15, flat timing logs of
the top).

3. Outline, Pins and Layers
===========================

3.1 Top
-------

The block is a rectangle of 121.392 x 402.570 um (run R10, top LEF). The pin
sides are given in the table below. Pins on the west and east edges are on M4
and pins on the north and south edges on M5. Each pin is 0.084 x 0.024 um on
M4 and 0.024 x 0.084 um on M5 (top LEF).

=====  =====  ===============================================================
Edge   Layer  Ports
=====  =====  ===============================================================
West   M4     ``s_axis_tdata``, each tile's 64 bits in bit order level with
              its lane (tile 0 in the north), ``s_axis_tvalid``,
              ``s_axis_tready`` and ``s_axis_tlast`` at the north end, ``clk``
              (y = 201.276 um) and ``rst_n`` (y = 200.076 um) at the middle
East   M4     ``m_axis_tdata``, each tile's 32 bits in bit order level with its
              lane, ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast``
              at the north end
North  M5     ``fclk`` (x = 30.732 um), ``frst_n``, the AHB-Lite ports and
              ``irq`` (release 1.2), between x = 30.7 and 39.5 um
South  M5     ``scan_en``, ``scan_in[32:0]``, ``scan_out[32:0]``, between
              x = 58.2 and 64.5 um
=====  =====  ===============================================================

The input stream comes from a DMA across the die. The output stream goes to
the NTT engine, which abuts the block on the east.

3.2 Tile
--------

The tile is a rectangle of 67.608 x 42.120 um (run R06, tile LEF). Its pin
sides are given in the table below. The die does not reach these pins, which
the top joins inside the block.

=====  =====  ===============================================================
Edge   Layer  Ports
=====  =====  ===============================================================
West   M4     ``clk`` (middle), ``in_valid``, ``in_pair``, ``pair_*``
East   M4     ``out_valid``, ``out_result``, ``out_stall``, ``prefix_*``
North  M5     ``exch_in_l1``, ``exch_in_l2``, ``exch_in_l3``
South  M5     ``exch_out``, ``rst_n``, ``scan_en``, ``tile_id``, ``scan_in``,
              ``scan_out``
=====  =====  ===============================================================

3.3 Routing layers and obstructions
-----------------------------------

The layers of each level are given in the table below. The routed layers are
those that carry signal wire in the sign-off report of each level.

=====  ================  ==================  ====================  =================================
Level  Signal routing    Supply              Supply pins           LEF obstruction
=====  ================  ==================  ====================  =================================
Tile   M2 to M6 (R06)    M1, M2 rails, M5    M6 straps (the LEF    M1 to M6 over the whole outline
                         and M6 straps       also lists the M5
                                             straps)
Top    M2 to M7 (R10)    M1 to M9, M8 and    M9 straps             M1 to M9 over the whole outline
                         M9 power only
=====  ================  ==================  ====================  =================================

The top's LEF obstructs M1 to M9 over the whole outline, so the die must not
route any wire across the block on M1 to M9. Signals reach the block only at
its edge pins on M4 and M5, and the supply only at its M9 straps.

4. Power
========

4.1 Supply pins and upper straps
--------------------------------

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Its M9
straps are its supply pins, and the M8 straps below them are internal. Both
layers are given in the table below (run R10, top DEF and LEF). Coordinates
are strap centres from the block's lower left corner.

=====  ==========  ======  =======  =====================================================
Layer  Direction   Net     Width    Placement
=====  ==========  ======  =======  =====================================================
M9     vertical    VDD     1.6 um   Six straps at x = 4.446, 16.946, 54.446, 66.946,
                                    104.446 and 116.946 um, from y = 1.071 to 401.499 um
M9     vertical    VSS     1.6 um   Four straps at x = 29.446, 41.946, 79.446 and
                                    91.946 um, from y = 1.071 to 401.499 um
M8     horizontal  VDD     1.6 um   Every 5.4 um from y = 5.130 um, 74 straps
M8     horizontal  VSS     1.6 um   Every 5.4 um from y = 2.430 um, 74 straps
=====  ==========  ======  =======  =====================================================

The M9 straps stand in pairs of one net, 12.5 um apart and 50 um from the
next pair of that net, with each pair centred under a column of bumps. Below
M8 the grid joins the tiles' M6 supply pins from M7, and denser M5 to M7
straps carry the SRAM current up to M8.

4.2 Bumps assumed by the IR-drop figure
---------------------------------------

The static IR drop was computed with ideal supplies at feed points on the M9
straps under an assumed bump array, given in the table below (generated from
the power grid by ``make top-bump-sources`` and read by the ir check of run
R10). The VSS array lies half a pitch
off the VDD array in both directions. Each bump is a 16 um pad, and its feed
points are on every M9 strap of its net under the pad, at the pad centre and
6 um to either side along the strap, kept 1 um inside the block.

======  =======  =========================  =================================  =====  ===========
Rail    Pitch    Pad columns, x (um)        Pad rows, y (um)                   Pads   Feed points
======  =======  =========================  =================================  =====  ===========
VDD     50 um    10.696, 60.696, 110.696    Nine, from 1.285 every 50          27     150
VSS     50 um    35.696, 85.696             Eight, from 26.285 every 50        16     96
======  =======  =========================  =================================  =====  ===========

The die's bumps must feed the M9 straps at least as densely. If they lie
elsewhere, the top's drop must be computed again with their feed points.

4.3 IR-drop budget
------------------

The static drop limit is 3% per rail from the bump feed points to the cells.
The drops of the two levels add, and the limit is shared as 2.5% in the top
grid and 0.5% in the tile grid, so the whole 3% is taken by the block. The
drop ahead of the feed points, in the package, the bumps and the die's own
wiring to them, is outside this limit and was not analysed. The shares and
the worst static drops measured on the workload at TT are given in the table
below (sign-off reports, ir check).

======  ======  ==================  ======  ==================  ===========  ===============
Rail    Share   Top grid (R15)      Share   Tile grid (R15)     Both         Left of 3%
        top                         tile
======  ======  ==================  ======  ==================  ===========  ===============
VDD     2.5%    0.841% (5.89 mV)    0.5%    0.368% (2.58 mV)    1.209%       1.791%
VSS     2.5%    1.399% (9.79 mV)    0.5%    0.467% (3.27 mV)    1.866%       1.134%
======  ======  ==================  ======  ==================  ===========  ===============

The sum is taken over the worst point of each level, which need not lie in
the same place, so it bounds the drop from above.

4.4 Power
---------

On the workload at TT the block draws 174.7 mW, of which 169.1 mW is in the
macros (run R15, sign-off power check). The eight tiles count with 5.147 mW
each from their own run. The SRAMs count with their Liberty power and a
stated 6 mW for each 256x64 macro and 4 mW for each 256x32 macro, so the
total is an estimate.

5. Clocks
=========

5.1 Clocks and modes
--------------------

The clocks to provide are listed in the table below. ``clk`` and ``fclk``
are asynchronous to each other, and no phase relation between them is
assumed.

=====  ======  ==========  =======================================
Clock  Mode    Period      Use
=====  ======  ==========  =======================================
clk    func    0.943 ns    Core, streams and SRAMs
fclk   func    2.0 ns      AHB-Lite
clk    shift   5.0 ns      Scan shift, ``scan_en`` = 1
fclk   shift   5.0 ns      Scan shift, ``scan_en`` = 1
=====  ======  ==========  =======================================

5.2 Insertion delay
-------------------

The port budgets of section 6 count from the mean clock arrival at the
block's port registers, the registers that a port drives or that drive a
port. That arrival from the clock pin, and the largest deviation of a port
register from it, are given in the table below for each corner (run R15,
sign-off report, clocks check, ``func`` mode). The shift mode has the same trees and the
same figures.

=====  ======  =======================  ============================  ==============
Clock  Corner  Mean arrival at port     Largest deviation from the    Port registers
               registers (ps)           mean (ps)
=====  ======  =======================  ============================  ==============
clk    SS      339.7                    19.9                          901
clk    TT      252.8                    15.1                          901
clk    FF      204.6                    15.0                          901
fclk   SS      84.7                     1.2                           176
fclk   TT      61.4                     1.3                           176
fclk   FF      48.3                     1.3                           176
=====  ======  =======================  ============================  ==============

The deviation of each port register from the mean is timed inside the block.
The die's tree should therefore reach the block's ``clk`` pin earlier than the
die's own flops on the stream interfaces by the mean arrival of ``clk`` above,
and the ``fclk`` pin earlier than the AHB-Lite flops by that of ``fclk``, at
every corner. Any difference between the die's clock at those flops and the
block's mean comes out of the outside budget, of setup on one side and of
hold on the other. The two trees need not be balanced to each other.

The Liberty views also carry a minimum and a maximum clock-tree path for
``clk`` and ``fclk``. They are not the figure to balance to, because the
budgets count from the mean at the port registers. The arrivals inside the block, at the tile registers and at the
SRAM clock pins, are given in the Ventotene-GPE Specification, section 6.4.

6. Port Timing
==============

The port budgets that the block is built to are given in the table below,
counted from the mean arrival of section 5.2. The die's logic must meet the
complementary budgets, and both the minimum and the maximum.

==============  =====  =============  ======================  =================================
Ports           Mode   Max outside    Min outside             Reason
==============  =====  =============  ======================  =================================
``s_axis_*``    both   470 ps         0                       The DMA is across the die
``m_axis_*``    both   380 ps         0                       The NTT engine abuts the block
AHB-Lite        both   1.0 ns         0                       Fabric bus on ``fclk``
``scan_in``     both   2.0 ns         0                       Tester, 5.0 ns shift period
``scan_out``    shift  2.0 ns         0                       Tester, 5.0 ns shift period
==============  =====  =============  ======================  =================================

The stream outputs, ``s_axis_tready`` among them, come from registers.
``hrdata`` does not. It is driven from the AHB address-phase registers and
the register file through the read multiplexer, within the 1.0 ns output
budget. ``hreadyout`` and ``hresp`` come from the two registers of the ERROR
response. The resets are asynchronous and enter their own synchronizers,
which the block times from the pin within one ``clk`` period (943 ps, and
800 ps in the 1,250 MHz grade).

7. Reset and Configuration
==========================

Both resets are active low, asynchronous at the port and synchronized
inside, so they may be asserted and released in either order. Their minimum
lengths and release are given in the Ventotene-GPE Interface Specification,
section 4.1, and the effect of each in section 4.2. After power-up, the block
is brought into operation as follows:

1. Run ``clk`` and ``fclk`` at their functional periods, with ``scan_en`` at 0.
2. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``frst_n`` low for at
   least 4 ``fclk`` cycles, with each clock running.
3. Release both resets.
4. Start AHB-Lite transfers from the third ``fclk`` rising edge after
   ``frst_n`` rises. Earlier ones get the ERROR response (Interface
   Specification, section 4.3).
5. Write SEED and JOB_BATCHES, in either order. They cross to the core
   together, and every write sets CONFIG_PENDING and is followed by a
   transfer of the latest values (Interface Specification, section 5.1).
6. Read STATUS until CONFIG_PENDING (bit 4) reads 0.
7. Offer the first beat of the job on the input stream.

A job that needs the reset values (SEED = 1, JOB_BATCHES = 0, a job without
end) can skip step 5 but not step 6. For every later job, the writes and the
wait for CONFIG_PENDING must be complete before the first beat of that job is
offered, and the configuration must not be written while that beat is
offered (Interface Specification, section 8). After a core reset alone,
``s_axis_tready`` stays 0 until the core holds its configuration again, and
software waits for CONFIG_PENDING to read 0 before it offers a beat.

A fabric reset can be asserted while the bus is busy. A transfer whose
address phase is sampled at the first ``fclk`` rising edge after ``frst_n``
falls still completes with OKAY, and a write takes effect. Every later
transfer gets the ERROR response with ``hrdata`` 0 and no effect, up to the
second edge after ``frst_n`` rises. The registers, ``irq`` and CONFIG_PENDING
take their reset values at the third edge after the fall (Interface
Specification, section 4.3). A bus master must therefore count a transfer
that got ERROR as not made.

At full rate a batch takes 818 ``clk`` cycles in both grades (run R15,
workload run of the sign-off bench), 771 ns at 1,060 MHz and 654 ns at
1,250 MHz. The carry is read as CARRY_NUM and then CARRY_DEN
(Interface Specification, section 3.4), and the sticky flags are cleared by
writing 1 to their bits (section 3.3).

8. Scan
=======

8.1 Chains
----------

The block has 33 scan chains on the south edge, listed in the table below,
with the same lengths in both grades. Chain lengths are those that the scan
shift simulation of all 33 chains traced on the stitched netlists of run
R24. Chain 4t + k runs through chain k of tile t (566 or 567 flops) and then
149 or 150 of the top's own ``clk`` flops.

===========  =====  =====================  =========  ========================================
Chains       Clock  Ports                  Flops      Notes
===========  =====  =====================  =========  ========================================
0 to 31      clk    ``scan_in[31:0]``,     716 or     717 flops on chains 1, 3, 5, 9, 13, 17,
                    ``scan_out[31:0]``     717        21, 25 and 29
32           fclk   ``scan_in[32]``,       397        The top's ``fclk`` flops
                    ``scan_out[32]``
===========  =====  =====================  =========  ========================================

No chain mixes clocks. ``scan_en`` is common to all chains and is the test
enable of every clock gate, which it holds open while it is 1. No spare
flop is on a chain (section 12.2). The lengths of earlier releases are
given in section 14.2.

8.2 Shift protocol
------------------

A shift runs as follows:

1. With both clocks low, set ``scan_en`` to 1 at least one shift period
   (5.0 ns) before the next rising edge of ``clk`` or ``fclk``.
2. Run both clocks at 5.0 ns. Each ``scan_in`` may settle up to 2.0 ns after
   a rising edge, and each ``scan_out`` is valid in the last 2.0 ns before the
   next one (section 6).
3. With both clocks low, set ``scan_en`` to 0 at least 5.0 ns before the next
   rising edge of either clock.

The 5.0 ns margin on ``scan_en`` is needed because the layout times it to
settle within 4.715 ns (five ``clk`` periods) at the ``clk`` flops and within
4.0 ns at the ``fclk`` flops. The sign-off modes hold ``scan_en`` constant and
do not time its changes.

In the functional mode ``scan_en`` is 0 and the ``scan_in`` ports have no
effect on the function, which the ``func`` constraints' multicycles on them
rest on (Ventotene-GPE Specification, section 8.2). Each chain leaves the
block through an AND gate with ``scan_en``, so ``scan_out`` is 0 in the
functional mode, as in the RTL, and no functional path reaches it.

9. Estimates and Checks Not Made
================================

The figures and checks listed in the table below rest on estimates or were
not made.

======================================  ==================================================
Item                                    State
======================================  ==================================================
SRAM timing                             The SRAM Liberty models are typical only and are
                                        derated by 10% at every corner. The SRAM clock
                                        offsets, the SRAM port budgets of the tile and
                                        every hold margin into or out of an SRAM are
                                        estimates.
SRAM power                              Liberty power plus the stated 6 and 4 mW a macro,
                                        so the block's power and IR drop are estimates
Glitch power                            Not counted. The activity comes from a run
                                        without cell delays.
DRC at the top                          The deck runs on a drawn sample of the top's
                                        windows. Sixteen draws on the release 1.0 layout
                                        covered 346 of its 533 windows (R12), and eight on
                                        the 1,250 MHz top 285 (R17), with no violation.
                                        The 1,060 MHz top of release 1.1 ran on one draw
                                        of 107 windows. The rest were not checked at the
                                        top.
DRC markers of stock rules              Markers in rules that the kit's own blocks also
                                        break are not judged (161,268 to 179,560 markers
                                        in 14 rules at the top a draw, R17)
LVS                                     The kit has no LVS deck. Metal and vias were traced
                                        to the cells' pins and no device was extracted.
                                        At the top the tiles were traced to their pins and
                                        checked in their own run.
SRAMs in DRC and LVS                    Black boxes without layout, taken as their LEF pins
Antenna rules, fault coverage           Not checked at either level. No test patterns were
                                        generated.
Scan capture                            Only shifting was simulated, with the ``scan_en``
                                        protocol asserted at every clock edge. The
                                        ``scan_in`` multicycles rest on the bench run
                                        ``scan_noise``, a test over drawn stimuli.
Reset arcs of the views                 The views time ``rst_n`` and ``frst_n`` by a setup
                                        arc to the clock pin, not by the block's bound
                                        without clock latency (section 2)
IR drop                                 Static only, with ideal supplies at the assumed
                                        feed points of section 4.2
Spare cells                             Tied and not timed (section 12.2). A spare put to
                                        use is timed only by the sign-off of the change
                                        that uses it.
======================================  ==================================================

10. The 1,250 MHz Grade
=======================

The second speed grade runs ``clk`` at 800 ps and is otherwise the same
block: the same RTL, outline, floorplan, supply grid, ``fclk``, shift mode
and port budgets in ns, and the same pin sides, layers and order. The pin
places along the edges differ, because the pins were placed for each
grade's netlist: the north group lies 51.264 um further east (``fclk`` at
x = 81.996 um), the ``m_axis_tdata`` pins up to 20.4 um and the
``s_axis_tdata`` pins up to 8.7 um from their places in the 1,060 MHz grade
(final DEFs of both grades). Each grade's LEF gives its pins. Release 1.1
stated that the grades share their pins, which was wrong.
Its views are in the folders ``gpe_tile_1250``
and ``gpe_top_1250``. The figures in which it differs are given below, from
its sign-off run R15 (sign-off reports of ``gpe_tile_1250`` and
``gpe_top_1250``, and the project's own checks).

10.1 Clocks and insertion delay
-------------------------------

``clk`` runs at 0.8 ns in the ``func`` mode, and the resets and every
crossing between ``clk`` and ``fclk`` are bounded by 800 ps. The mean clock
arrival at the block's port registers, from which the port budgets of
section 6 count, is given in the table below (sign-off report, clocks check,
``func`` mode; the shift mode has the same trees).

=====  ======  =======================  ============================  ==============
Clock  Corner  Mean arrival at port     Largest deviation from the    Port registers
               registers (ps)           mean (ps)
=====  ======  =======================  ============================  ==============
clk    SS      335.8                    21.6                          901
clk    TT      245.9                    15.0                          901
clk    FF      196.1                    11.3                          901
fclk   SS      88.7                     0.9                           176
fclk   TT      65.2                     0.9                           176
fclk   FF      51.9                     0.9                           176
=====  ======  =======================  ============================  ==============

The die's tree should reach the block's ``clk`` pin earlier than its own
stream flops by the mean arrival above, as in section 5.2. The layout lets
``scan_en`` settle for six ``clk`` periods (4.8 ns) at the ``clk`` flops, so
the shift protocol of section 8.2 holds unchanged.

10.2 Timing
-----------

The block meets the port budgets of section 6 at 800 ps, with a setup
slack of +22.5 ps at SS and a hold slack of +0.2 ps at FF in sign-off. Flat
timing through the tiles' netlists gives +17.6 ps of setup at SS and +0.2 ps
of hold at FF in the ``func`` mode, and +5.9 ps of hold at FF in the shift
mode. The top's views read back within 2 ps of flat timing at every port at
SS and FF, with the resets reported and not judged, as in section 2 (view
check of R15). The tile's lane ports are split 460 ps for the top and
312 ps for the tile (Ventotene-GPE Specification, section 11.3), which
concerns the block's inside only.

10.3 Power and IR drop
----------------------

On the workload at TT the block draws 207.9 mW, with the SRAMs counted at
7.08 and 4.72 mW a macro (their 6 and 4 mW scaled with the clock) and each
tile at 6.296 mW from its own run. The IR-drop limit of 3% per rail is
shared as 2.3% in the top grid and 0.7% in the tile grid in this grade. The
measured drops are given in the table below, with the bumps of section 4.2.

======  ======  ==================  ======  ==================  ===========  ===============
Rail    Share   Top grid            Share   Tile grid           Both         Left of 3%
        top                         tile
======  ======  ==================  ======  ==================  ===========  ===============
VDD     2.3%    0.826% (5.78 mV)    0.7%    0.458% (3.20 mV)    1.284%       1.716%
VSS     2.3%    1.788% (12.5 mV)    0.7%    0.462% (3.23 mV)    2.250%       0.750%
======  ======  ==================  ======  ==================  ===========  ===============

10.4 Clock slew
---------------

The flop clock pins reach at most 49.0 ps of slew at SS in the top and
43.8 ps in the tile (``make clock-slew``, limit 60 ps at SS and FF). The SRAM
clock pins, driven by their own early buffers, reach 117.8 ps at SS and
54.9 ps at FF. Sign-off times the SRAMs with these slews through their
typical-only views, so the SRAM clock timing is an estimate. From release
1.3 the SRAM clock pins are held to 60 ps as well (section 12.1).

11. Release 1.2: Interrupt
==========================

Release 1.2 adds an interrupt output to ``gpe_top`` in both grades, so that
firmware can wait for a batch or a flag instead of polling STATUS. The
change was made as a functional ECO on the routed top of release 1.1
(Ventotene-GPE Specification, section 12.2). In release 1.2 the tile, the
SRAMs and every ``clk`` cell are as released in 1.1, and so are the views
of ``gpe_tile``. Release 1.3 keeps the interrupt's pin, budget and function
as given here, with the interrupt built from the RTL and both levels laid
out again (section 12).

11.1 What changes at the block
------------------------------

The changes seen by the chip are listed in the table below.

=======================  ==========================================================
Item                     Change
=======================  ==========================================================
``irq``                  New output on ``fclk``, from a register, 0 after the fabric
                         reset (Ventotene-GPE Interface Specification, section 3.5)
Pin                      North edge, M5, 0.024 x 0.084 um, one pitch (0.096 um) east
                         of ``hwrite``: x = 39.468 um in the 1,060 MHz grade and
                         x = 90.732 um in the 1,250 MHz grade (top LEF)
Budget                   Output, 1.0 ns max and 0 min outside, against ``fclk``, in
                         ``func`` and ``shift``, as the other AHB-Lite ports
Registers                INT_ENABLE (0x18) and INT_STATUS (0x1C); 0x20 to 0xFC
                         still read 0
``hrdata[3:0]``          Reads of 0x18 and 0x1C return the new registers. Each bit
                         passes one more OR gate ahead of its port buffer
Scan chain 32            394 flops (388 before), with the six new flops ahead of
                         ``scan_out[32]``
=======================  ==========================================================

The views that change are those of ``gpe_top``: the LEF (the ``irq`` pin),
the Liberty models at SS and FF (the ``irq`` arcs and the ``hrdata[3:0]``
arcs), the netlist, the SPEF, the DEF, the GDS, the database and the
constraints of each mode and corner (the ``irq`` budget). Release 1.2
delivers the ECO's patches of the RTL, testbench, tests and constraints in
the folder ``eco``. Release 1.3 has no such folder, because its RTL and
constraints hold the interrupt.

11.2 What stays as it was
-------------------------

The sign-off command's frozen check compared each ECO top with the frozen
top's final DEF of release 1.1 (run R18). No logic cell was moved, removed
or resized, no pin but ``irq`` was added or moved, the pin order and the
outline are unchanged, and the clock tree kept its cells, places and sinks
apart from the six new flops. The ECO added 42 logic cells at 1,060 MHz and
40 at 1,250 MHz, removed only fillers under them (190 and 181) and filled
the gaps left (16 and 13 fillers). It rerouted 81 and 78 nets. The
insertion delays, the port budgets of every other port and the figures of
sections 5, 6 and 10 are those of release 1.1.

This comparison holds between releases 1.1 and 1.2 alone. Release 1.3
keeps the outline, pins and port budgets of release 1.2 but synthesizes,
places and routes both levels again, so its layout is new throughout
(section 12).

12. Release 1.3: Base-Layer Revision
====================================

Release 1.3 is a revision of the block's base layers in both grades. The
interrupt of release 1.2 is part of the RTL (Ventotene-GPE Specification,
section 12.3), both levels carry spare cells for a later fix in the metal
layers alone, all clock-tree pins are held to 60 ps of slew, and hold is
repaired with a margin. In each grade release 1.3 is a drop-in replacement
for release 1.2: the die keeps its floorplan, its wiring to the block, its
port budgets and its software, and takes the new GDS of all layers.

12.1 What changes for the chip
------------------------------

The changes seen by the chip are listed in the table below.

==========================  ==============================================================
Item                        Change
==========================  ==============================================================
GDS                         Every layer of both levels is new, the base layers included,
                            so the die's next tape-out is a base-layer tape-out that takes
                            the block's whole GDS
Views                       All views of section 1 are built again from the new layouts.
                            The outlines and pins in the LEF are those of release 1.2
Timing views                The Liberty arcs, the clock-tree paths and the mean arrivals
                            of sections 5.2 and 10.1 change with the new layouts. The die
                            must time the block with the views of release 1.3 and balance
                            its trees to that release's mean arrivals
Spare cells                 Present at both levels, fixed and tied, and listed in the
                            hand-off (section 12.2)
Clock slew                  At most 60 ps at every clock-tree pin at SS and FF in both
                            modes, the SRAM clock pins included
Hold                        Sign-off hold slack at FF of at least +2 ps at every level of
                            both grades, and in flat timing across the hierarchy
==========================  ==============================================================

Release 1.2 limited the slew at the flop clock pins only, and its SRAM clock
pins reached 117.8 ps at SS in the 1,250 MHz top (section 10.4). Release 1.3
limits all clock paths to 60 ps in its constraints
(``set_max_transition -clock_path``), and the project's clock-slew check
judges each pin of each clock tree (buffers, clock gates, tile, SRAM and
register clock pins) at SS and FF in both modes. An SRAM clock pin is
about 25 fF, so only a strong buffer at the pin meets 60 ps at SS, and such
a buffer alone would clock the SRAM earlier than its window. Each SRAM
clock branch therefore has two stages: a fixed strong buffer at the SRAM
clock pin and a first stage ahead of it that the tree's tuning chooses
within the slew limit. The SRAM clock pins stay early against the tile
registers by 80 to 100 ps at SS and by at least 40 ps at FF, which a check
of the SRAM clock offsets judges (Ventotene-GPE Specification, section
6.4). The SRAM models are still typical only, so the SRAM clock timing
stays an estimate (section 9).

12.2 Spare cells
----------------

Each level carries groups of spare cells, so that a later fix can be made
in the metal and via layers alone. The groups are spread on a regular pitch
over the standard-cell area of the tile and of the top's own logic, and the
top's north band holds a denser set near ``gpe_ahb_regs``, ``gpe_ctrl`` and
the crossings, sized for a change as large as the interrupt of release 1.2.
A group holds flops and logic gates of the types that the level uses,
together with the tie cells that hold its inputs. The groups are named as
given in the table below.

==============  =====  =====================================================
Groups          Level  Place
==============  =====  =====================================================
t00, t01, ...   tile   Over the tile's standard-cell area
g00, g01, ...   top    Over the top's standard-cell area, outside the tiles
                       and SRAMs
b00, b01, ...   top    The control band in the north band
==============  =====  =====================================================

Each spare cell is an instance named ``spare_<group>_<cell>`` (for example
``spare_t03_nand0`` or ``spare_b01_tielo``). A later change finds the spares
by a name query for ``spare_*`` in the netlist, the DEF or the database, and
in the hand-off's spare-cell list of each level, whose columns are given in
the table below.

=======  ====================================================================
Column   Content
=======  ====================================================================
Name     Instance name, ``spare_<group>_<cell>``
Type     Cell master, for example ``NAND2xp5_ASAP7_75t_R``
x, y     Placement origin of the cell in um from the level's lower left
         corner, as in the DEF (columns ``x_um`` and ``y_um``)
Orient   Orientation, as in the DEF
Status   Placement status, FIXED
Group    Group name
=======  ====================================================================

The top's list of release 1.4 has a further column, ``use`` (section 13.2).

The spares are created after scan stitching and placed with FIXED status,
so that no later legalization moves them. All inputs of a spare are tied to
tie cells of its group, and all outputs are left open. The clock pins of
the spare flops are tied low, so no spare flop is a sink of a clock tree,
and a flop put to use must be connected to a clock leaf of its domain. No
spare is on a scan chain, and a flop put to use stays off the chains
unless the change stitches it in. The spares are not timed while they are
tied, and they are counted apart from the logic cells in all figures until
a change uses them.

12.3 What stays as it was
-------------------------

The items listed in the table below are those of release 1.2 in each grade.

==========================  ==============================================================
Item                        Release 1.3 against release 1.2
==========================  ==============================================================
Outlines                    Tile 67.608 x 42.120 um, top 121.392 x 402.570 um (section 3)
Signal pins                 The same names, edges, layers, places, shapes and order at
                            both levels, each grade with its own places (section 10).
                            ``irq`` is at x = 39.468 um (1,060 MHz) and 90.732 um
                            (1,250 MHz) on the north edge, on M5
Ports and port budgets      The same ports and the budgets of section 6, ``irq``
                            included (section 11.1)
Function and registers      As specified in the Ventotene-GPE Interface Specification,
                            INT_ENABLE and INT_STATUS included
Clocks and modes            Section 5.1
Reset and configuration     Section 7
Scan                        The chains of release 1.2 (section 14.2) and the shift
                            protocol of section 8.2
==========================  ==============================================================

The top's signal pins are placed from tables written from release 1.2's
final DEF of each grade, and the pins of both levels are compared with such
tables, so a pin that differs in any of these items fails the floorplan
check (Ventotene-GPE Specification, section 12.3).

13. Release 1.4: Job-Done Interrupt
===================================

Release 1.4 adds a fifth interrupt source to ``gpe_top`` in both grades,
JOB_DONE, which is set when the report of a job's last batch reaches the
register block, so that firmware can wait for the end of a job. The change
is a metal-only ECO on the routed top of release 1.3, made from the spare
cells of the control band (Ventotene-GPE Specification, section 14). In
each grade release 1.4 is a drop-in replacement for release 1.3. The die
keeps its floorplan, its wiring to the block, its port budgets and the
block's base layers, and takes new masks of the block's metal and via
layers only. The hand-off delivers in its place the top of section 14,
which holds the same function in a new layout of all masks.

13.1 What changes for the chip
------------------------------

The changes seen by the chip are listed in the table below.

==========================  ==============================================================
Item                        Change
==========================  ==============================================================
Masks                       The metal and via layers that a layer-by-layer XOR of the top
                            GDS of releases 1.3 and 1.4 finds changed. Only M1 to M9 and
                            V1 to V8 can differ. The base layers are those of release 1.3
Registers                   INT_ENABLE bit 4 (JOB_DONE_ENABLE) and INT_STATUS bit 1
                            (JOB_DONE), both 0 after the fabric reset, and ``irq`` as the
                            OR of five sources (Ventotene-GPE Interface Specification,
                            section 3.5)
``hrdata[1]``,              Each passes two more gates ahead of its port buffer, which
``hrdata[4]``               carry the read terms of the new bits
Scan chains                 Chain 32 holds 397 flops, and chain 1 (1,060 MHz) or chain 2
                            (1,250 MHz) three more than in release 1.3 (section 13.3)
Views of ``gpe_top``        The netlist, DEF, SPEF, GDS, database and Liberty models are
                            written again from the ECO layout. The die must time the block
                            with the views of release 1.4
Spare-cell list             The top's list of release 1.4 has the column ``use``
                            (section 13.2)
==========================  ==============================================================

With JOB_DONE_ENABLE at 0, ``irq`` behaves as in release 1.3, but
INT_STATUS bit 1 still reads 1 after the update of a job's last batch, until
firmware clears it. Firmware that compares the whole of INT_STATUS with a
value must mask bit 1 or clear it. A write to INT_ENABLE now sets or clears
JOB_DONE_ENABLE from bit 4, which release 1.3 ignored, so firmware that
writes all ones to INT_ENABLE enables JOB_DONE as well.

13.2 Spare cells in use
-----------------------

The ECO uses 6 flops and 28 gates of the control band's groups b00 to b05.
Every other spare of both levels stays tied, FIXED and unused, as in
release 1.3 (section 12.2). A used spare keeps its name,
``spare_<group>_<cell>``, because the sign-off's frozen check compares cells
by name and would count a renamed spare as one cell removed and one added.
A later change that finds spares by a name query for ``spare_*`` therefore
finds the used ones too, and must read the spare-cell list to tell them
apart.

The top's spare-cell list of release 1.4 is written by
``scripts/spare_list.py`` from the final DEF and the ECO's mapping table.
Its last column, ``use``, holds the function of each used spare, for example
``u_ahb_regs.job_done register (fclk)``, and is empty for every other spare.
The tile's lists have no such column, because no ECO changed the tile. The
SLVT share and the floorplan check count the used spares as logic cells.
The delivered top uses no spare, and its list has no ``use`` column
(section 14).

13.3 Scan chains
----------------

The chain lengths that change for the test program are given in the table
below. The other chains keep the lengths of release 1.3 (section 14.2).

=====  =====  =========  ===========  ===========
Chain  Clock  Grade      Release 1.3  Release 1.4
=====  =====  =========  ===========  ===========
1      clk    1,060 MHz  715          718
2      clk    1,250 MHz  714          717
32     fclk   Both       394          397
=====  =====  =========  ===========  ===========

The three new flops of chain 32 sit at its end, ahead of ``scan_out[32]``,
in the order of the report's job-end mark, JOB_DONE and JOB_DONE_ENABLE.
The three ``clk`` flops sit between two flops of the chain that passes the
control band, chain 1 in the 1,060 MHz top and chain 2 in the 1,250 MHz
top. Each added flop passes the chain on from its inverted output, so both
chains return their data in the opposite polarity to release 1.3. The shift
protocol of section 8.2 is unchanged.

13.4 What stays as it was
-------------------------

The items listed in the table below are those of release 1.3 in each grade.

==========================  ==============================================================
Item                        Release 1.4 against release 1.3
==========================  ==============================================================
Outlines                    Tile 67.608 x 42.120 um, top 121.392 x 402.570 um (section 3)
Signal pins                 The same names, edges, layers, places, shapes and order at
                            both levels, each grade with its own places
Ports and port budgets      The same ports and the budgets of section 6
Layers and cells            Every layer but M1 to M9 and V1 to V8, and every cell of the
                            top, none added, removed, moved or resized
Tile, SRAMs and fill        As released in 1.3, with the tile's views unchanged
Clock trees                 The same cells at the same places. Six leaves gain one spare
                            flop each as a sink and are routed again
Clocks and modes            Section 5.1
Reset and configuration     Section 7
==========================  ==============================================================

The sign-off's frozen check compares each release 1.4 top with release
1.3's final DEF of its grade. It keeps the ports, base layers, outline,
pins, pin order and clock tree, with the six used spare flops alone
excepted as new clock sinks, and its goals allow no cell added, removed,
moved or resized.

14. Control-Logic Repair
========================

The delivered top of each grade is built from RTL that holds the job-done
interrupt of release 1.4, four repairs of the core's ``clk`` control logic
and one of the AHB-Lite port at the fabric reset's entry (Ventotene-GPE
Specification, section 9). It is synthesized, placed and routed again from
its floorplan (run R25), with the outline, pins,
ports and port budgets of releases 1.3 and 1.4, and its tile is release
1.3's, byte for byte. Every mask of the top is new, so the top is not a
metal-only change against release 1.4. In each grade the die keeps its
floorplan, its wiring to the block and its port budgets, and takes the
block's whole GDS.

14.1 What changes for the chip
------------------------------

The changes seen by the chip are listed in the table below, against
release 1.4.

==========================  ==============================================================
Item                        Change
==========================  ==============================================================
Masks                       Every layer of the top is new, the base layers included. The
                            tile's layers are those of release 1.3
Views of ``gpe_top``        The netlist, DEF, SPEF, GDS, database, Liberty models and
                            constraints are written from the new layout. The outline and
                            pins in the LEF are those of release 1.3. The die must time
                            the block with these views and balance its trees to their
                            mean arrivals (section 5.2)
Spare cells                 None is used. Every spare of both levels is tied, FIXED and
                            on no chain, and the top's list has no ``use`` column
                            (section 12.2)
Scan chains                 Chains 0 to 31 hold 716 or 717 flops and chain 32 holds 397,
                            in both grades (section 14.2)
BUSY                        1 from a batch's first accepted input beat to its last
                            accepted output beat, with no gap where one batch ends at the
                            edge at which the next starts. A read shows the core's state
                            of at most 2 ``clk`` and 3 ``fclk`` cycles before
                            (Ventotene-GPE Interface Specification, section 3.3)
Streams at a core reset     ``s_axis_tready`` and ``m_axis_tvalid`` fall at the third
                            ``clk`` edge after ``rst_n`` falls, which is the last edge at
                            which either stream can transfer (Interface Specification,
                            section 4.2)
Report word                 The BATCHES_DONE, carry and job-end mark of an update are
                            those of one batch, never of two, and an update that merges
                            several batches keeps the job end of any of them (Interface
                            Specification, sections 3.4, 5.2 and 5.3)
A job's first beats         Once a job's first beat is accepted, CONFIG_PENDING no longer
                            holds off its loads (Interface Specification, section 2.1)
AHB-Lite at a fabric reset  A transfer whose address phase is sampled at the second
                            ``fclk`` edge after ``frst_n`` falls gets the ERROR response
                            with ``hrdata`` 0. In release 1.4 it completed with OKAY at
                            the edge at which the registers are reset (section 7 and
                            Interface Specification, section 4.3)
==========================  ==============================================================

14.2 Scan chains
----------------

The chain lengths of the delivered top and of the earlier releases are
given in the table below.

=========  =====  ========================  =====================  =====================
Chains     Clock  Releases 1.2 and 1.3      Release 1.4            Delivered top
=========  =====  ========================  =====================  =====================
0 to 31    clk    714 or 715, with 715 on   As release 1.3, with   716 or 717 (section
                  chains 1, 9, 17 and 25,   chain 1 at 718         8.1)
                  which return their data   (1,060 MHz) or chain
                  inverted                  2 at 717 (1,250 MHz)
32         fclk   394                       397                    397
=========  =====  ========================  =====================  =====================

The ``clk`` chains hold 69 flops more than in release 1.3 and chain 32
three more, for the registers of the job-done logic and of the held report
word (Ventotene-GPE Specification, sections 9 and 14.2). The chains are
stitched by location on the new layout, so the test program must take the
order and polarity of every chain from the delivered netlist. The shift
protocol of section 8.2 is unchanged.

14.3 What stays as it was
-------------------------

The items listed in the table below are those of releases 1.3 and 1.4 in
each grade.

==========================  ==============================================================
Item                        Delivered top against releases 1.3 and 1.4
==========================  ==============================================================
Outlines                    Tile 67.608 x 42.120 um, top 121.392 x 402.570 um (section 3)
Signal pins                 The same names, edges, layers, places, shapes and order at
                            both levels, each grade with its own places
Ports and port budgets      The same ports and the budgets of section 6
Function and registers      As specified in the Ventotene-GPE Interface Specification,
                            JOB_DONE and JOB_DONE_ENABLE of release 1.4 included
Tile                        Release 1.3's, byte for byte
Clocks and modes            Section 5.1
Reset and configuration     Section 7, apart from the AHB-Lite response at the fabric
                            reset's entry (section 14.1)
Shift protocol              Section 8.2
==========================  ==============================================================

The measured figures of sections 2 to 5 and 10 name the runs on earlier
layouts that gave them. None of them was read again from the layouts of
runs R24 and R25.
