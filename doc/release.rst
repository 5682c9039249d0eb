==================================
Ventotene-GPE Release Notes
==================================

Ventotene-GPE is a permutation grand-product engine over the BabyBear field
(p = 15 x 2^27 + 1) for a zero-knowledge prover accelerator, hardened in
ASAP7 in two speed grades, 1.06 GHz and 1.25 GHz. The block ``gpe_top`` takes one (n, d) pair per tile and
beat on a 512-bit AXI4-Stream, computes the running product of n/d over
batches of 2,048 rows on eight hardened ``gpe_tile`` partitions with 16
SRAMs, and returns eight fully reduced results per beat on a 256-bit
AXI4-Stream. An AHB-Lite register block on the fabric clock holds the seed,
the batch count, the sticky flags and the interrupt. Its function and ports are specified
in the Ventotene-GPE Specification and the Ventotene-GPE Interface
Specification, and its use on the die in the Ventotene-GPE Integration
Notes.

1. Release 1.4
==============

Release 1.4 adds a job-done interrupt to the register block in both speed
grades: INT_ENABLE bit 4 (JOB_DONE_ENABLE), INT_STATUS bit 1 (JOB_DONE,
sticky, write 1 to clear) and ``irq`` as the OR over five sources
(Ventotene-GPE Interface Specification, section 3.5). Firmware that runs a
job of many batches can wait for one ``irq`` at the job's end instead of
counting BATCHES_DONE. The base layers of release 1.3 are committed to
masks, so the change is a metal-only ECO on release 1.3's routed top of
each grade, built from the spare cells of the control band: no cell of the
top is added, removed, moved or resized, and the tile, the SRAMs and the
fill are as released in 1.3. The method is in the Ventotene-GPE
Specification, section 14, and what changes for the chip in the
Ventotene-GPE Integration Notes, section 13.

1.1 Release
-----------

Release 1.4 is commit 83b4e33. Run R23 built it from a clean clone with an
empty build folder and the installed tools, and ran the steps listed in the
table below.

===================================================  ==========================================
Step                                                 Result
===================================================  ==========================================
``make signoff SIGNOFF_FLAGS=--release``             SIGNOFF PASS for ``gpe_tile``,
                                                     ``gpe_top`` (release 1.3) and
                                                     ``gpe_top_eco``, every own check passing
``make signoff-1250 SIGNOFF_FLAGS=--release``        SIGNOFF PASS for ``gpe_tile_1250``,
                                                     ``gpe_top_1250`` (release 1.3) and
                                                     ``gpe_top_1250_eco``, every own check
                                                     passing
``make handoff``                                     Both grades from the ECO tops, with the
                                                     spare cell lists, the changed-mask lists
                                                     and the manifest
===================================================  ==========================================

The final DEFs of all six levels are byte for byte those of run R22, on
which ``runs/signoff.csv`` was renewed with ``--record``, and release 1.3's
two tops are byte for byte R21's. Nothing is listed in ``signoff/pending``.

1.2 Changes from release 1.3
----------------------------

The changes are listed in the table below. No file of the RTL, the
testbench or the constraints of release 1.3 changed: the change is a set of
patches in ``eco/job_done/`` that make applies to a copy of the sources in
the build folder.

================================================  ==============================================
Change                                            Reason and run
================================================  ==============================================
JOB_DONE source, its enable and the job-end       Firmware takes one ``irq`` a job (Interface
mark on the report word's bit 100, taken on the   Specification, section 3.5); the bench's new
registered ``out_first`` (patches of the RTL,     tests and three faults pass on the RTL and
testbench, four-state test and constraints)       both ECO netlists (R22)
34 spares of the control band used (6 flops, 28   The base layers stay as released; the mapping
gates), by a committed mapping table written by   table is checked by regenerating it
``scripts/eco_spare_map.py``                      (``make eco-map-check``)
ECO layout from release 1.3's final database,     No cell added, removed, moved or resized; 89
checked against R21's DEF by checksum; only the   and 90 nets rerouted; only M2 to M7 and V1 to
touched nets routed, every other wire held        V6 changed (R22)
Six used spare flops on the nearest clock leaf    The new flops are clocked, scanned and traced:
of their domain and stitched into chain 1 or 2    chain 1 or 2 and chain 32 three flops longer
and chain 32                                      (R22)
Sign-off configurations ``gpe_top_eco`` and       Frozen ports, base layers, outline, pins, pin
``gpe_top_1250_eco``                              order and clock tree against release 1.3, with
                                                  the six flops excepted by name
Own checks of the ECO tops: mapping table,        Each runs in ``make signoff``; the mask
changed-mask list, DRC of every window with a     script fails on a moved cell, the floorplan
changed shape, and release 1.3's checks on the    check on a used spare off its mapped net
ECO layout
================================================  ==============================================

1.3 Figures
-----------

The figures of both grades are given in the table below, from run R22 on
the ECO layouts of commit c22851b, which run R23 rebuilt byte for byte.
Slack is sign-off's, at SS for setup and FF for hold.

=========================================  ==================  ==================  ==================
Figure                                     Limit               1,060 MHz           1,250 MHz
=========================================  ==================  ==================  ==================
Cells added, removed, moved, resized       0 each              0, 0, 0, 0          0, 0, 0, 0
Nets rerouted                              (recorded)          89                  90
Masks changed                              metal and via       M2 to M7, V1 to V6  M2 to M7, V1 to V6
Top setup, release 1.3 / ECO               >= 0                +66.7 / +66.7 ps    +17.0 / +18.5 ps
Top hold, release 1.3 / ECO                >= +2 ps            +7.0 / +5.6 ps      +4.9 / +4.9 ps
Flat hold of the ECO top, func and shift   >= +2 ps            +6.6 ps             +6.9 ps
New ends, worst setup / hold               >= 0 / >= +2 ps     +202.7 / +27.1 ps   +29.7 / +23.4 ps
``m_axis_tready`` path, release 1.3 / ECO  >= 0                +60.3 / +60.7 ps    +6.0 / +8.3 ps
Worst clock pin, SS / FF                   <= 60 ps            49.0 / 42.5 ps      50.0 / 46.0 ps
Chains that changed (length)               traced and shifted  1: 718, 32: 397     2: 717, 32: 397
Job-done faults                            each fails          3 of 3              3 of 3
DRC windows with a changed shape           each drawn, clean   16 of 16            32 of 32
Power on the workload at TT                (estimate)          174.30 mW           208.97 mW
=========================================  ==================  ==================  ==================

The tile's figures and those of release 1.3's top that the ECO did not
touch are those of release 1.3 (section 2.3).

1.4 Hand-off
------------

``make handoff`` writes both grades into ``build/handoff`` in the folders
``gpe_tile``, ``gpe_top``, ``gpe_tile_1250`` and ``gpe_top_1250``, as
release 1.3 did (section 2.4), with the top's views written from the ECO
layout. Each top folder adds the changed-mask list
(``gpe_top_masks.txt``: layer, XOR area and regions against release 1.3's
GDS; ``gpe_top_mask_regions.csv``: each changed region), and its spare
cell list has the column ``use`` with the function of each used spare.
In run R23 the hand-off held 89 files with its manifest, and all 16
hand-off constraint files were within 0.5 ps of the sign-off constraints.

1.5 Known limitations and open items
------------------------------------

The limitations of release 1.3 (section 2.5) stand, with the changes below.

======================================  ==============================================================
Item                                    State and reason
======================================  ==============================================================
Report lifetime of the job-end mark     The mark, like the carry since release 1.1, is read by the
                                        report handshake at the edge where a batch's held last beat
                                        is accepted. If a flag-only transfer held the handshake
                                        then, the next batch's mark and carry could enter the
                                        report. The bench did not meet that case and no proof
                                        covers it (R22, section 9).
DRC                                     Every window with a changed shape was drawn and clean (R22,
                                        3 and 8 further seeds); the other windows rest on
                                        sign-off's draw of 107 of 533, as in release 1.3.
Hold at FF of the 1,060 MHz top         +5.6 ps, down from +7.0: ``hwdata[16]`` into
                                        ``u_ahb_regs.seed[16]``, on a leaf that gained a spare flop
                                        and was routed again. It stays above the +2 ps of release
                                        1.3.
Control band after the ECO              104 of its 138 spares are left (6 flops, 98 gates); the
                                        regular groups are all unused.
Firmware                                INT_STATUS bit 1 and INT_ENABLE bit 4 now read and write;
                                        firmware that writes all ones to INT_ENABLE enables JOB_DONE
                                        (Integration Notes, section 13.1).
Earlier releases                        Release 1.3 is rebuilt byte for byte by this release's
                                        ``make signoff`` and ``make signoff-1250`` (R23). Releases
                                        1.0 to 1.2 stay buildable from their commits; the lock now
                                        holds release 1.3's RTL and testbench, so their sign-off fails
                                        the lock check, and they were not signed off again under it.
======================================  ==============================================================

2. Release 1.3
==============

Release 1.3 is a revision of the base layers of both levels in both speed
grades, and a drop-in replacement for release 1.2: the same outlines, pins,
ports, port budgets, function and registers. The interrupt of release 1.2
is part of the RTL instead of an ECO, both levels carry spare cells so that
a later fix can be made in the metal layers alone, every clock pin is held
to 60 ps of slew, and hold is repaired with a margin. The design is in the
Ventotene-GPE Specification, sections 6.4, 8.3, 12.3 and 13, and what
changes for the chip in the Ventotene-GPE Integration Notes, section 12.

2.1 Release
-----------

Release 1.3 is commit 27c8919. Run R21 built it from a clean clone with an
empty build folder and the installed tools, and ran the steps listed in the
table below.

===================================================  ==========================================
Step                                                 Result
===================================================  ==========================================
``make signoff SIGNOFF_FLAGS=--release``             SIGNOFF PASS for ``gpe_tile`` and
                                                     ``gpe_top``, every own check passing
``make signoff-1250 SIGNOFF_FLAGS=--release``        SIGNOFF PASS for ``gpe_tile_1250`` and
                                                     ``gpe_top_1250``, every own check passing
``make handoff``                                     Both grades with their spare cell lists
                                                     and the manifest
===================================================  ==========================================

The final DEFs of all four levels are byte for byte those of run R20, on
which ``runs/signoff.csv`` was renewed with ``--record``. Nothing is listed
in ``signoff/pending``.

2.2 Changes from release 1.2
----------------------------

The changes are listed in the table below.

================================================  ==============================================
Change                                            Reason and run
================================================  ==============================================
Interrupt merged into ``rtl/gpe_ahb_regs.sv``,    The next tape-out takes all layers, so the
``rtl/gpe_top.sv``, the testbench, the            interrupt is built from the RTL; proved equal
four-state test and the constraints; the ECO's    to release 1.2's patched sources
patches, scripts and configurations removed       (``make rtl-equivalence``, R20)
Spare cells: 17 groups in the tile, 27 regular    A later fix in the metal layers alone; the
and 6 control-band groups at the top, from        band is sized by mapping release 1.2's
committed plan tables in ``flow/spares``          interrupt onto its types (R20)
``set_max_transition 60 -clock_path`` in all      Every clock pin at most 60 ps at SS and FF;
constraints; two-stage SRAM clock branches; a     release 1.2's SRAM clock pins reached 117.8 ps
clock-net sizing repair in both trees             and their buffers 157.0 ps (R20)
Hold repaired to 8 ps at the top and 10 ps in     Sign-off hold at FF at least +2 ps at every
the tile on the flow's extracted wires            level and in flat timing (R20)
Pin tables from release 1.2 in ``flow/pins``,     Drop-in pins and outlines, checked on every
read by the top's pin step                        layout (floorplan check)
Clock gates of the output collector: LVT cell     The 1,250 MHz enable path from ``m_axis_tready``
or a delay cell ahead of the gate when the        (R20)
enable is short after setup repair
Port buffers kept through the top's repairs       A setup repair removed one and left
                                                  ``s_axis_tdata[511]`` on a gate (R20)
1,250 MHz top: stream inputs repaired against     Flat timing read ``s_axis_tvalid`` 9.3 ps worse
12 ps more input delay in the layout              than sign-off (R20)
Own checks: clock slew of every clock-tree pin,   Each with a self-test that it fails on a bad
SRAM clock offset window, floorplan check with    input, run by ``make signoff``; the floorplan
spares and pin tables (placed and routed), RTL    check's placed run is in CI
equivalence against release 1.2
``make handoff``: a spare cell list of each       How a metal-only ECO finds the spares
level and grade
================================================  ==============================================

2.3 Figures
-----------

The figures of both grades are given in the table below, from run R20 on
the layouts that R21 rebuilt byte for byte. Slack is sign-off's, at SS for
setup and FF for hold. Release 1.2's figures are those of R15 and R19, and
for the clock pins and the SRAM offsets those of release 1.2's layouts built
again in R20.

=========================================  ==================  ==================  ==================
Figure                                     Limit               1,060 MHz           1,250 MHz
=========================================  ==================  ==================  ==================
Tile setup / hold                          >= 0 / >= +2 ps     +34.3 / +10.8 ps    +30.4 / +8.8 ps
Top setup / hold                           >= 0 / >= +2 ps     +66.7 / +7.0 ps     +17.0 / +4.9 ps
Top hold in release 1.2                    (for comparison)    +1.8 ps             +0.2 ps
Flat timing, setup SS / hold FF            >= 0 / >= +2 ps     +22.4 / +8.0 ps     +6.0 / +8.1 ps
Worst clock-tree pin, SS / FF              <= 60 ps            52.7 / 42.5 ps      50.0 / 46.0 ps
Worst clock-tree pin in release 1.2, SS    (for comparison)    106.6 ps            157.0 ps
SRAM clock pins, SS                        <= 60 ps            26.3 ps             26.2 ps
SRAM clock early at SS / FF                80 to 100 / >= 40   84.4 to 94.3 /      88.5 to 96.5 /
                                                               >= 47.4 ps          >= 48.2 ps
Top hold buffers                           (release 1.2: 210   616                 671
                                           and 234)
Spare groups, tile / top                   about 1%            17 / 33             17 / 33
Spare gates and flops per logic cell       about 1%            1.05% / 1.75%       0.99% / 1.69%
Logic cells, tile / top own                (spares apart)      16,127 / 23,323     17,109 / 24,087
Cell area, tile / top own (with spares)    (reported)          2,090.4 / 3,486.0   2,194.9 / 3,540.9
                                                               um²                 um²
Power on the workload at TT                (estimate)          174.3 mW            209.0 mW
Static IR drop, top                        <= 2.5% / <= 2.3%   1.270%              1.821%
Pins and outlines against release 1.2      equal               equal               equal
Scan chain 32                              394 flops           394                 394
=========================================  ==================  ==================  ==================

2.4 Hand-off
------------

``make handoff`` writes both grades into ``build/handoff`` in the folders
``gpe_tile``, ``gpe_top``, ``gpe_tile_1250`` and ``gpe_top_1250``, each with
its database, DEF, GDS, LEF, Liberty at SS and FF, netlist, SPEF, the
constraints of each mode and corner, and the list of its spare cells
(``gpe_tile_spares.csv``, ``gpe_top_spares.csv``: name, type, place,
orientation, status and group, written from the final DEF by
``scripts/spare_list.py``). The ECO's folder of release 1.2 is gone: the
interrupt is in the netlists.

2.5 Known limitations and open items
------------------------------------

The limitations of release 1.2 (section 3.5) stand, with the changes below.

======================================  ==============================================================
Item                                    State and reason
======================================  ==============================================================
Hold buffers at the top                 616 (1,060 MHz) and 671 (1,250 MHz), against 210 and 234 in
                                        release 1.2. Most are delay cells on the stream inputs,
                                        where the 8 ps margin on the layout's extraction needs one or
                                        two a path; they cost the 1,250 MHz stream inputs setup,
                                        which the layout repairs against 12 ps more input delay (R20).
Spare coverage at the top               The farthest logic cell is 30.9 um from a regular group,
                                        against a goal of about 30 um: the output port buffers on
                                        the east edge at mid-lane.
Control band                            Sized by a trial mapping of release 1.2's interrupt, counted
                                        by type (62 gates and 6 flops of 138 cells). No change was
                                        placed or routed on the spares.
DRC                                     Sign-off's draw of 107 of the top's 533 windows in each grade;
                                        no further draw was run on release 1.3.
SRAM figures                            Typical-only models, no layout, no LVS deck in the kit: the
                                        SRAM clock offsets and SRAM paths are estimates.
Mutants                                 Survivors 8, 27, 94 and 107 at the top and 13, 17 and 26 in
                                        the tile, as in release 1.2, each analysed in the design
                                        review.
Core reset near a batch's end           As in release 1.2 (section 3.5).
Earlier releases                        Releases 1.0 to 1.2 stay buildable from their commits; their
                                        sign-off now fails only the lock check, because the lock
                                        holds release 1.2's testbench with the interrupt tests merged.
======================================  ==============================================================

3. Release 1.2
==============

Release 1.2 adds an interrupt to the register block in both speed grades:
INT_ENABLE (0x18), INT_STATUS (0x1C, BATCH_DONE) and the registered output
``irq`` on ``fclk`` (Ventotene-GPE Interface Specification, section 3.5).
It was made as a functional ECO on the routed top of release 1.1, because
the prover die's integration had already placed four copies of that top.
The tile, the SRAMs and every ``clk`` cell are as released, and the frozen
design still rebuilds release 1.1's final DEF byte for byte. The method is
in the Ventotene-GPE Specification, section 12.2, and what changes for the
chip in the Ventotene-GPE Integration Notes, section 11.

3.1 Release
-----------

Release 1.2 is commit e22cf73. Run R19 built it from a clean clone with an
empty build folder and the installed tools, and ran the steps listed in the
table below.

===================================================  ==========================================
Step                                                 Result
===================================================  ==========================================
``make signoff SIGNOFF_FLAGS=--release``             SIGNOFF PASS for ``gpe_tile``,
                                                     ``gpe_top`` and ``gpe_top_eco``, every own
                                                     check passing on the frozen and the ECO
                                                     top
``make signoff-1250 SIGNOFF_FLAGS=--release``        SIGNOFF PASS for ``gpe_tile_1250``,
                                                     ``gpe_top_1250`` and ``gpe_top_1250_eco``,
                                                     every own check passing
``make handoff``                                     Both grades with the ECO top as
                                                     ``gpe_top``, the ECO patches and the
                                                     manifest, 79 files; all 16 constraint
                                                     files within 0.5 ps of the sign-off
                                                     constraints
===================================================  ==========================================

Nothing is listed in ``signoff/pending``. A first release run, of commit
3c3b172, failed the ECO's four-state run on the build folder's link; the
fix is the only change in e22cf73 (R19).

3.2 Changes from release 1.1
----------------------------

The changes are listed in the table below.

================================================  ==============================================
Change                                            Reason and run
================================================  ==============================================
``eco/interrupt``: patches of the RTL             The interrupt, with the frozen sources left as
(``gpe_ahb_regs``, ``gpe_top``), testbench,       they are (``make eco-sources`` applies them to
four-state test and constraints                   a copy)
``flow/eco/interrupt.tcl`` and                    The layout change on the frozen top's final
``scripts/eco_cones.py``                          database of each grade (R18)
``signoff/gpe_top_eco.toml``,                     Sign-off of the ECO tops with the grade's
``gpe_top_1250_eco.toml``                         locked limits, a frozen table, the ECO's goals
                                                  and three faults of the new logic
``make eco-frozen-check``                         The frozen top's final DEF against release
                                                  1.1's checksum
``make eco-checks``                               The project's own checks on the ECO tops
``make handoff``                                  The ECO top is delivered as ``gpe_top``
================================================  ==============================================

3.3 Figures of the ECO
----------------------

The ECO's figures in both grades are given in the table below, from the
release run R19 unless another run is named. Slack is sign-off's, at SS
for setup and FF for hold. The figures of the tiles and of everything the
ECO did not touch are those of release 1.1 (section 4.3).

=========================================  ======================  ======================  ======================
Figure                                     Limit                   1,060 MHz               1,250 MHz
=========================================  ======================  ======================  ======================
Frozen top's final DEF                     release 1.1's           equal                   equal
Logic cells moved / removed / added        0 / 0 / <= 200          0 / 0 / 42              0 / 0 / 40
Fillers removed / added (R18)              (not counted)           190 / 16                181 / 13
Nets rerouted                              (none)                  81                      78
ECO top setup / hold                       >= 0                    +50.6 / +1.8 ps         +22.5 / +0.2 ps
New paths, setup SS / hold FF (R18)        >= 0                    +519.7 / +12.0 ps       +550.8 / +16.1 ps
Flat timing, func setup SS / hold FF       >= 0                    +29.8 / +2.1 ps         +17.6 / +0.2 ps
Scan chain 32                              394 flops               394                     394
Power on the workload at TT                (estimate)              174.7 mW                207.9 mW
=========================================  ======================  ======================  ======================

3.4 Hand-off
------------

``make handoff`` writes both grades into ``build/handoff`` as for release
1.1 (section 4.4), with the ECO top in the folders ``gpe_top`` and
``gpe_top_1250``: database, DEF, GDS, LEF with ``irq``, Liberty at SS and
FF with its arcs, netlist, SPEF and the constraints of each mode and corner
with the ``irq`` budget. The tiles are those of release 1.1. The folder
``eco`` holds the ECO's patches and the frozen top's checksums.

3.5 Known limitations and open items
------------------------------------

The limitations of release 1.1 (section 4.5) stand, with the changes below.

======================================  ==============================================================
Item                                    State and reason
======================================  ==============================================================
Core reset near a batch's end           A core reset from two ``clk`` cycles before a batch's last
                                        output beat is accepted until its report transfer completes
                                        can lose that report and its BATCH_DONE, as in release 1.1.
                                        The clk cells are frozen, so the case is specified and
                                        firmware treats a core reset as the end of the job.
DRC over the ECO                        Every window that holds a new cell was checked without a
                                        judged violation (R18). The other windows stand as in
                                        release 1.1.
Pins of the two grades                  Release 1.1's integration notes stated that the grades share
                                        their pin places. They share sides, layers and order; the
                                        places differ (Ventotene-GPE Integration Notes, section 10).
Mutants                                 The ECO tops' survivors are 8, 27, 94 and 107, the changes of
                                        release 1.1's 7, 27, 94 and 107. None is in the new logic.
======================================  ==============================================================

4. Release 1.1
==============

Release 1.1 adds a 1,250 MHz speed grade (``clk`` at 800 ps, a batch in
654 ns) beside the 1,060 MHz grade of release 1.0. Both grades are built
from one RTL at ``MUL_STAGES`` = 6 and share the outline, floorplan, pins,
SRAMs, ``fclk``, shift mode and port budgets in ns. The grade's derivation
is in the Ventotene-GPE Specification, section 11, and its integration in
the Ventotene-GPE Integration Notes, section 10.

4.1 Release
-----------

Release 1.1 is commit d521c0f. Run R16 built it from a clean clone with an
empty build folder and the installed tools, and ran the steps listed in the
table below.

===================================================  ==========================================
Step                                                 Result
===================================================  ==========================================
``make signoff SIGNOFF_FLAGS=--release``             SIGNOFF PASS for ``gpe_tile`` (28 checks)
                                                     and ``gpe_top`` (30 checks), every own
                                                     check passing
``make signoff-1250 SIGNOFF_FLAGS=--release``        SIGNOFF PASS for ``gpe_tile_1250`` (28
                                                     checks) and ``gpe_top_1250`` (30
                                                     checks), every own check passing
``make handoff``                                     Both grades, 70 files and the manifest;
                                                     all 16 constraint files within 0.5 ps of
                                                     the sign-off constraints
===================================================  ==========================================

The figures were recorded by run R15 (``--record``) on the layouts of commit
22e1182, and the release runs compared them with that record: the four
final layouts were the same files, and every figure the same. Nothing is
listed in ``signoff/pending``.

4.2 Changes from release 1.0
----------------------------

The changes are listed in the table below, each with the run that
decided it.

================================================  ==============================================
Change                                            Reason and run
================================================  ==============================================
Constraints, sign-off configurations, designs     The 1,250 MHz grade: ``clk`` at 800 ps,
and build folders of the second grade             crossings at 800 ps, scan multicycles of six
(``GRADE=1250``)                                  periods, the tile's port split derived from
                                                  measured route delays (R14)
Feeder port clock gate enabled by the registered  ``s_axis_tvalid`` into the gate's enable failed
``tready``                                        by 127 ps at 800 ps (R14)
Collector load with ``m_axis_tready`` as its      ``m_axis_tready`` into the output gates failed
last select                                       by 73 ps at the clock tree stage (R14)
SLVT on the slowest cells of register paths       The multiplier's first stage was 14 to 30 ps
under a margin, a tile layout step                short at placement (R14); 2.1% SLVT closes it
Tile outline frozen at 1,232 sites                The width followed each synthesis; both grades
                                                  share one outline
Flat timing and the views' check read the         Read first, the constraints chose a port
constraints after the parasitics                  budget's reference register off the extracted
                                                  mean: flat port slacks read 9 ps optimistic
Stand-alone hand-off constraints for each mode    The 1.0 files sourced the sign-off helper; an
and corner, checked against sign-off's            SS file timed at FF was up to 158 ps optimistic
Clock slew at every clock tree pin at SS and FF   A project check beside sign-off's check at TT
Endpoint list by class and port shares            Before any fix of the grade (R14)
================================================  ==============================================

At 1,060 MHz the tile is the release 1.0 tile bit for bit, and the top
gains 27.6 ps of setup slack (+23.0 to +50.6 ps) from the feeder change.

4.3 Figures of both grades
--------------------------

The figures of both grades are given in the table below, from run R15 and
reproduced by R16. Slack is sign-off's, at SS for setup and FF for hold.

=========================================  ======================  ======================  ======================
Figure                                     Limit                   1,060 MHz               1,250 MHz
=========================================  ======================  ======================  ======================
Tile setup / hold                          >= 0                    +40.0 / +10.1 ps        +24.3 / +10.9 ps
Top setup / hold                           >= 0                    +50.6 / +1.8 ps         +22.5 / +0.2 ps
Flat timing, func setup SS / hold FF       >= 0                    +29.8 / +2.1 ps         +17.6 / +0.2 ps
Batch                                      900 cycles; 665 ns at   818 cycles (771 ns)     818 cycles (654.4 ns)
                                           1,250 MHz
SLVT share, tile / top                     <= 28%                  0.06% / 0.00%           2.11% / 0.00%
Static IR drop, tile / top                 0.5% / 2.5%;            0.467% / 1.399%         0.462% / 1.788%
                                           0.7% / 2.3% at
                                           1,250 MHz
Power on the workload at TT                (estimate)              174.7 mW                207.9 mW
Cell area, tile / top own                  (none)                  2,089.4 / 3,400.9 um²   2,148.0 / 3,470.3 um²
Placed cells, tile / top own               28,000 / 32,000         16,338 / 23,183         16,601 / 23,901
Hold buffers at the top                    (none)                  210                     234
Slice registers within 2 um                >= 95%                  99.9%                   99.0%
=========================================  ======================  ======================  ======================

4.4 Hand-off
------------

``make handoff`` writes both grades into ``build/handoff``: the folders
``gpe_tile`` and ``gpe_top`` (1,060 MHz) and ``gpe_tile_1250`` and
``gpe_top_1250`` (1,250 MHz), each with the views of section 5.3, the slice
script and map, the run records and one ``MANIFEST.txt``. The constraints
are now written from the final layouts, one file for each mode and corner
(``gpe_top_1250_func_SS.sdc`` and so on), with every port budget a plain
number, and need no file outside the hand-off. Each was timed alone against
the sign-off constraints at its corner, within 0.5 ps at every clock, port
and port group.

4.5 Known limitations and open items
------------------------------------

The limitations of release 1.0 (section 5.4) stand, with the changes below.

======================================  ==============================================================
Item                                    State and reason
======================================  ==============================================================
Hold at the top                         +1.8 ps (1,060 MHz) and +0.2 ps (1,250 MHz) at FF in sign-off,
                                        +2.1 and +0.2 ps in flat timing. The layout repairs hold to
                                        exactly its constraint. 210 and 234 hold buffers remain.
SRAM clock slew                         The SRAM clock pins reach 117.8 ps at SS in the 1,250 MHz top
                                        (reported by ``make clock-slew``, not judged), through the
                                        typical-only SRAM views.
DRC at the top                          Each release 1.1 top ran on sign-off's draw of 107 of the 533
                                        windows. Eight draws on the 1,250 MHz top covered 285 windows
                                        without violation (R17); the 1,060 MHz top had no further
                                        draws.
Tile starting utilization               The 1,250 MHz netlist fills the shared outline at 63.2%
                                        against 62% (within the floorplan check's 1.5 points).
Mutants                                 The top's survivors are numbered 7, 27, 94 and 107 in both
                                        grades' runs, the same changes as 7, 27, 93 and 106 of 1.0.
Databases                               The .odb files are the layout tool's; the installed OpenROAD
                                        cannot read them, and the DEF carries the same layout.
Constraints                             Solved: the hand-off constraints source nothing.
======================================  ==============================================================

5. Release 1.0
==============

5.1 Release
-----------

Release 1.0 is commit 46d6d54. Run R13 built it from a clean clone
with an empty build folder and the installed tools, and ran the following
steps, each of which passed:

================================================  ==========================================
Step                                              Result
================================================  ==========================================
``make signoff SIGNOFF_FLAGS=--record``           Both levels from RTL to GDS, the whole
                                                  sign-off run of each, and the project's own
                                                  checks, all passing
``make handoff``                                  Every view of section 5.3 and its manifest
``signoff run signoff/gpe_tile.toml --release``   SIGNOFF PASS, 28 checks passed
``signoff run signoff/gpe_top.toml --release``    SIGNOFF PASS, 30 checks passed
================================================  ==========================================

Nothing is listed in ``signoff/pending``.

5.2 Figures Against the Targets
-------------------------------

The targets of the statement of work are given in the table below with the
figures of run R13. Slack is sign-off's, at SS (0.63 V, 100 C) for setup and
FF for hold, with 5% OCV, 28 ps setup and 8 ps hold uncertainty.

=========================================  ==========================  ==========================================
Target                                     Limit                       Release 1.0 (run R13)
=========================================  ==========================  ==========================================
Core clock, setup, tile / top              >= 0 at 943 ps              +40.0 / +23.0 ps
Hold at FF, tile / top                     >= 0                        +10.1 / +3.1 ps
Flat timing across the hierarchy           >= 0                        Setup +29.8 ps at SS, hold +1.1 ps (func)
                                                                       and +3.8 ps (shift) at FF
Top views against flat timing              Within 2 ps at every port   +0.6 to -2.1 ps, the resets not judged
Fabric clock                               2.0 ns                      Met in the same runs
Batch time                                 <= 900 cycles               818 cycles
Inversion after its operand                <= 230 cycles               223 cycles (the tile's assertion)
SLVT cells, tile / top                     <= 28%                      0.20% / 0.00% (synthesized)
Tile outline                               <= 2,848 um²                67.608 x 42.120 um, 2,847.65 um²
Top outline                                <= 48,869 um²               121.392 x 402.570 um, 48,868.8 um²
Tile starting utilization                  62%                         62.0%
Channels between tiles                     <= 10 um                    6.024 um
Routing layers, tile / top                 M1 to M6 / M1 to M7, M8     M2 to M6 / M2 to M7 for signals
                                           and M9 for power
Slice registers within 2 um of their       >= 95%                      99.9% (1,123 of 1,124)
sites after routing
Static IR drop, tile / top                 <= 0.5% / <= 2.5% a rail    0.467% / 1.721%
Power on the workload at TT                Estimate 120 to 180 mW      174.5 mW, 169.1 mW in the macros
Cells, tile / top own / all levels         Tile at most 28,000, top    16,338 / 23,289 / 153,993 placed
                                           at most 32,000
DRC, LVS and routing                       None beyond a stock block   0 at both levels
Mutants caught, top / tile                 85% of 30, 70% of 20        28 of 30, 18 of 20 / 27 of 30, 20 of 20
=========================================  ==========================  ==========================================

The SRAM models are typical only and are derated by 10%, so the power, the
IR drop and every figure that rests on the SRAM timing are estimates.

5.3 Hand-off Contents
---------------------

``make handoff`` writes the views listed in the table below into
``build/handoff``, with ``MANIFEST.txt``, which gives every file's SHA-256
checksum and size and the commit that it was built from.

==============================  ==========================================  ==========================================
View                            gpe_tile                                    gpe_top
==============================  ==========================================  ==========================================
Database of the final stage     ``gpe_tile/final.odb``                      ``gpe_top/final.odb``
GDS                             ``gpe_tile/final.gds``                      ``gpe_top/final.gds``, with the tiles
DEF                             ``gpe_tile/final.def``                      ``gpe_top/final.def``
LEF                             ``gpe_tile/gpe_tile.lef``                   ``gpe_top/gpe_top.lef``
Liberty at SS and FF            ``gpe_tile/gpe_tile_SS.lib``,               ``gpe_top/gpe_top_SS.lib``,
                                ``gpe_tile/gpe_tile_FF.lib``                ``gpe_top/gpe_top_FF.lib``
Netlist                         ``gpe_tile/final.v``                        ``gpe_top/final.v``
SPEF at SS and FF               ``gpe_tile/final_SS.spef``,                 ``gpe_top/final_SS.spef``,
                                ``gpe_tile/final_FF.spef``                  ``gpe_top/final_FF.spef``
SDC by mode                     ``gpe_tile_func.sdc``,                      ``gpe_top_func.sdc``,
                                ``gpe_tile_shift.sdc``                      ``gpe_top_shift.sdc``
Slice-placement script and map  ``slices/4_slices.tcl``,                    Not applicable
                                ``slices/make_slice_map.py``,
                                ``slices/slice_map.csv``
Run records                     ``runs/``                                   ``runs/``
==============================  ==========================================  ==========================================

The SDC files source the sign-off command's helper ``/opt/signoff/sdc.tcl``
for the mean clock arrival, from which the port budgets count.

5.4 Known Limitations and Open Items
------------------------------------

The limitations that stand in this release are listed in the table below,
each with its reason.

======================================  ==============================================================
Item                                    State and reason
======================================  ==============================================================
Size                                    About 127,000 synthesized and 154,000 placed cells against the
                                        statement's 224,000. The tile synthesizes to about 14,000
                                        cells at every accepted multiplier depth, because the form of
                                        p makes the reduction cheap. The plan's size was corrected,
                                        and nothing was added to reach it.
SRAM models                             Typical only and derated by 10%. Power, IR drop and the SRAM
                                        clock offsets and port budgets are estimates.
SRAM layout                             The kit has none. The SRAMs are black boxes in DRC and LVS,
                                        checked at their LEF pins, and the die must merge their
                                        layouts.
LVS                                     The kit has no LVS deck. Metal and vias are traced to every
                                        pin and no device is extracted.
DRC at the top                          A sign-off run draws a fifth of the top's 533 windows. Sixteen
                                        draws on the release layout covered 346 of them (299 of the
                                        383 with the top's own cells), all without violation (run
                                        R12); the others were not checked at the top. Markers in the
                                        14 rules that the kit's own blocks break are not judged.
IR drop                                 Static only, with ideal supplies at the assumed bump feed
                                        points. The block takes the whole 3% per rail (2.5% top, 0.5%
                                        tile), so the drop ahead of the bumps must come from the
                                        die's own budget.
Timing views                            The reset arcs cannot hold the block's bound without clock
                                        latency, and the ``scan_out`` arcs stand whatever ``scan_en``
                                        is. The die bounds the resets itself and does not time
                                        ``scan_out`` in the functional mode.
Constraints                             The SDC files source ``/opt/signoff/sdc.tcl``, which a
                                        session that reads them must provide.
Scan                                    Only shifting is simulated. No test patterns or fault
                                        coverage are given. The functional-mode ``scan_in``
                                        multicycles rest on the bench run ``scan_noise``, a test over
                                        drawn stimuli, and on equivalence with ``scan_en`` at 0.
Mutants                                 Mutants 7, 27, 93 and 106 of the top's run and 13, 17 and 26
                                        of the tile's survive the bench, each analysed in the design
                                        review. None changes a result that the specification
                                        defines.
Four-state check                        Every clock gate is on ``clk``, so the check's ``fclk`` side
                                        has no gate to check.
Hold at the top                         416 hold buffers remain, 378 of them on the stream inputs,
                                        which are held for no time after the mean clock arrival.
                                        Flat timing leaves +1.1 ps of hold at FF.
Antenna rules                           The kit has none, so they are not checked.
Glitch power                            Not counted. The workload's activity comes from a run
                                        without cell delays.
======================================  ==============================================================
