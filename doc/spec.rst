=============================
Ventotene-GPE Specification
=============================

Ventotene-GPE computes the grand product of a permutation argument over the
BabyBear field, p = 15 * 2^27 + 1 (0x78000001), in ASAP7 at 1.06 GHz. The
engine is one top level, ``gpe_top``, that holds eight instances of a hardened
logic-only tile, ``gpe_tile``, together with the stream feeder, the output
collector, the exchange network, the control and register block and 16 SRAM
macros. Each tile owns 256 rows of every 2,048-row batch and needs one field
inversion per batch. The multiplier depth ``MUL_STAGES`` is 6.

The main figures are listed in the table below. Each measured figure names the
run that produced it. Figures marked as estimates rest on planning data or on
the typical-only SRAM models. The README keeps the targets against the
measured results, with their commits.

=============================  ==============================  ==========================================
Item                           Value                           Kind
=============================  ==============================  ==========================================
Core clock ``clk``             1.06 GHz (943 ps)               target
Core clock, second grade       1.25 GHz (800 ps)               target, section 11
Fabric clock ``fclk``          500 MHz, asynchronous           target
Batch                          2,048 rows                      fixed
Batch time, tile schedule      814 cycles (bound 900)          derived, section 2.1
Batch time, whole engine       818 cycles (bound 900)          workload run of the sign-off bench
Inversion                      223 cycles (bound 230)          derived, section 2.2
Tile size                      14,032 cells, 2,266 registers   tile flow, synthesis at 943 ps
                               (14,330 at 800 ps)
Top level, own logic           14,617 cells (14,641 at 800     top flow, synthesis
                               ps)
Tile outline                   67.608 x 42.120 um              tile flow, floorplan
Die                            121.392 x 402.570 um            top flow, floorplan
Power                          120 to 180 mW                   estimate
Static IR drop                 3% per rail                     target
SLVT share                     28% of cells per level          target
=============================  ==============================  ==========================================

1. Function
===========

1.1 Grand product
-----------------

Every value is a canonical 32-bit word below p. Row r of a job receives
z_r = SEED * prod(n_j / d_j) mod p, where the product runs over all earlier
rows j of the job, across batches. The numerator and denominator prefixes are
kept as separate fractions. A tile multiplies numerators and denominators on
its two multipliers and inverts a single denominator product per batch.
Every result is fully reduced and bit-exact against the reference model.

A batch is 2,048 rows. Tile t (0 to 7) owns batch rows 256t to 256t + 255 and
splits them into eight segments c of 32 contiguous rows. Batch row r is
256t + 32c + k with k from 0 to 31. The order in which rows cross the two
streams is given in the Ventotene-GPE Interface Specification, section 2.

1.2 Carry and jobs
------------------

A job carries the fraction (C_N, C_D) from batch to batch. At the start of a
job the carry is (SEED mod p, 1). With the rows of a batch numbered 0 to 2,047
in batch order and every input word already reduced, tile t forms the
inversion operand

   G_t = C_D * prod(d_j for j < 256(t + 1)) mod p.

When G_t is not zero, row r of the batch gives

   z_r = C_N * prod(n_j for j < r) * inverse(C_D * prod(d_j for j < r)) mod p,

and when G_t is zero every result of tile t in the batch is 0. After the
batch the carry becomes (C_N * prod n, C_D * prod d) over all 2,048 rows. A
job starts at its first accepted input beat, where the core latches SEED and
JOB_BATCHES. With JOB_BATCHES = N greater than 0 the job ends after N batches
and the next accepted beat starts a new job. With JOB_BATCHES = 0 the job
ends only at a core reset. A SEED of p or more is reduced modulo p without a
flag.

1.3 Zero denominators
---------------------

A denominator that is 0 modulo p makes G_t zero for its tile and every
later tile, and the carry denominator zero for every later batch of the job.
Because Fermat inversion of zero gives zero, all those results are 0 until
the job ends. This is the defined behaviour, the model matches it, and the
accepted beat sets the sticky ZERO_DEN flag.

1.4 Reduction and framing
-------------------------

An input word w of p or more (numerator or denominator) is replaced by w - p
or w - 2p at the feeder and sets the sticky NONCANON flag. The engine counts
its beats, and a batch is always 256 input beats. A tlast that disagrees
with that count sets the sticky FRAMING flag and has no other effect.

2. Batch Schedule
=================

2.1 Phases
----------

D is the multiplier pipeline depth, ``MUL_STAGES``, accepted from 4 to 6 and
built at 6. The tile sequencer runs the phases listed in the table below, for
input always valid and output always ready. The planned total of each depth
is given in the last row for comparison.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 6 6 6

   * - Phase
     - Work in each tile
     - Cycles
     - D=4
     - D=5
     - D=6
   * - Load
     - 256 beats. Multiplier A steps the eight numerator segment chains and
       B the eight denominator chains, one row a cycle. The pair goes to the
       pair SRAM and the exclusive numerator segment prefix to the prefix
       SRAM.
     - 256
     - 256
     - 256
     - 256
   * - Segment tree
     - The last chain results drain, and three levels combine the segment
       totals into the tile total T = (T_N, T_D), the segment offsets and the
       denominator suffix products.
     - 4D + 7
     - 23
     - 27
     - 31
   * - Exchange
     - Three-level prefix across the tiles (section 4). The received levels
       are multiplied into the tile total, and the last product is the
       inversion operand G = E_D * T_D.
     - 3D + 9
     - 21
     - 24
     - 27
   * - Inversion and start values
     - G^(p-2) on multiplier A (section 2.2). Multiplier B meanwhile forms
       the exclusive prefix E_N and the segment offsets. A and B then form
       the eight segment start values, four each.
     - 37D + 5
     - 153
     - 190
     - 227
   * - Backward
     - 256 rows. A steps W = W * d down each segment and B forms
       z = prefix * W. One beat of eight results a cycle.
     - 259 + 2D
     - 267
     - 269
     - 271
   * - Phases
     -
     - 536 + 46D
     - 720
     - 766
     - 812
   * - Batch at the tile ports
     - The phases and one cycle for each of the tile's input and output port
       registers, with the next batch's first beat in the cycle after the
       last ``out_valid``. Measured by the tile test (tests/tile).
     - 538 + 46D
     - 722
     - 768
     - 814
   * - Planned
     - Total of the architecture plan, for comparison.
     - 539 + 48D
     - 731
     - 779
     - 827

The throughput figure is printed by the workload run as
``FIGURE batch_cycles N``: the cycles from the first accepted input beat of
its first batch to the last accepted output beat of its last batch, both
edges counted, divided by the number of batches and rounded up, with input
always valid and output always ready. One batch alone therefore gives 818
cycles (726 at D = 4). At full rate the next batch's first beat is accepted
at the edge that takes the last output beat of the batch before, so the
batches start 817 cycles apart (725 at D = 4). The figure adds the top's own
stream and control registers to the tile batch. The measured figures are
given in the table below.

=====  ==============  ===================================================
D      batch_cycles    Run
=====  ==============  ===================================================
4      726             Workload run of the depth test (tests/depth)
5      772             Workload run of the bench built at MUL_STAGES 5
6      818             Workload run of the sign-off bench
=====  ==============  ===================================================

The bound is 900 cycles at every accepted depth, or 2.28 rows a cycle, and
depth 6 gives 2.50. Batches do not overlap, because the load and backward
phases both use both multipliers and both SRAMs in every cycle. The input
stream's tready is therefore low outside the load phase.

2.2 Inversion
-------------

The inverse is G^(p-2) by Fermat. The exponent p - 2 = 0x77FFFFFF is formed by
a fixed addition chain of 37 dependent multiplies on multiplier A, 30 of them
squarings and 7 general multiplies. Each step issues D cycles after the
previous one, taking the previous result straight from the multiplier output.
The inverse can be used 37D + 1 cycles after its operand G, which is 149, 186
and 223 cycles at depths 4, 5 and 6 against the plan's 37D + 4. The bound is
230 cycles at every accepted depth, and the tile asserts it in simulation. One
more cycle a step would give 260 cycles at depth 6, so the multiplier must
return its result to its operand registers with no extra stage.

The chain is given in the table below. The exponent column gives the power of
G held after the step, in hexadecimal. Three registers of the tile keep
intermediate powers (the power register holds G at the start and the inverse
at the end).

=======  =======================================  ==========  ================
Steps    Operation                                Exponent    Kept in
=======  =======================================  ==========  ================
0 - 7    8 squarings of G                         0x100       temp A (step 7)
8        times G                                  0x101       temp B
9        temp A squared                           0x200
10 - 16  7 squarings                              0x10000
17       times temp B                             0x10101
18 - 20  3 squarings                              0x80808     temp A (step 20)
21 - 25  5 squarings                              0x1010100
26       times G                                  0x1010101   temp B
27       times temp A                             0x1090909   power register
28       temp B squared                           0x2020202   temp A
29       times power register                     0x30B0B0B   temp B
30       temp A squared                           0x4040404
31       times temp B                             0x70F0F0F   temp A
32 - 35  4 squarings                              0x70F0F0F0
36       times temp A                             0x77FFFFFF  power register
=======  =======================================  ==========  ================

2.3 Multiplier depth
--------------------

Four stages meet the stage budget of section 8.1, so the depth is a choice
of size and latency. It is set within 4 to 6 to come nearest the planned
26,000 cells a tile. The first synthesis of the tile alone (LVT and RVT
cells, SS corner) gave the counts in the table below.

=====  ==========  ==========  ============================
D      Cells       Registers   Tile batch (section 2.1)
=====  ==========  ==========  ============================
4      12,636      1,959       722
5      12,760      2,098       768
6      13,241      2,233       814
=====  ==========  ==========  ============================

No depth comes near the plan, and depth 6 is nearest, so ``MUL_STAGES`` is 6.
The planned tile size is corrected to about 14,000 cells. The design is not
padded to reach the plan. With the ``tile_id`` strap registered and scan and
port logic in place, the flow's synthesis gives 14,032 cells, 2,266 registers
and 1,715.1 um² of cell area.

3. Units
========

Every unit is one SystemVerilog module in its own file. SRAMs, clock gates,
synchronizers and reset synchronizers are reached only through wrappers. The
units are listed in the table below.

=====  ==========================================  ================================================================
Level  Module                                      Function
=====  ==========================================  ================================================================
tile   ``gpe_modmul`` (two instances)              32 x 32 Montgomery multiplier, D stages, one issue a cycle,
                                                   canonical result. Every factor of R cancels before a value
                                                   leaves the tile.
tile   ``gpe_tile_seq``                            Phase sequencer, addition-chain schedule, SRAM addressing,
                                                   stall handling
tile   ``gpe_tile_regs``                           Working registers: segment accumulators, totals, offsets,
                                                   suffix products, start values, inversion temporaries,
                                                   exchange values
tile   ``gpe_tile``                                Port registers, strap register, SRAM read-data hold
                                                   registers, operand multiplexers
top    ``gpe_in_feeder``                           AXI4-Stream slave with a registered tready, port register,
                                                   reduction modulo p, zero and range detection, lane registers
top    ``gpe_out_collector``                       Result FIFO of 8 entries, AXI4-Stream master, tlast
top    ``gpe_exchange``                            Exchange hop registers, carry register, seed register of
                                                   tile 0
top    ``gpe_ctrl``                                Reset broadcast, batch and job sequencing, stall broadcast,
                                                   configuration copy, report word
top    ``gpe_ahb_regs``                            AHB-Lite slave and register file on ``fclk``
top    ``gpe_cdc_handshake``                       Four-phase transfer of a held word, used in both directions
top    ``gpe_sram_pair``, ``gpe_sram_prefix``      Wrappers of ``fakeram_256x64`` and ``fakeram7_256x32``
both   ``gpe_clock_gate``                          Wrapper of ICGx1_ASAP7_75t_R, enable forced on while the
                                                   domain's reset is asserted
both   ``gpe_sync``, ``gpe_reset_sync``            Two-flop synchronizer, reset synchronizer
=====  ==========================================  ================================================================

The SRAMs are simulated, at RTL and on netlists, by the project's own models
of both macros. They write by plain overwrite, read X while ce_in is low and
start with unknown contents. The models that come with the platform OR each
write into the old word and cannot be used.

4. Exchange Network and Carry
=============================

The tiles combine their totals on their multipliers. The network at the top
level is wiring and one register stage on each hop. Each tile has one
output, ``exch_out``, three inputs, ``exch_in_l1`` to ``exch_in_l3``, and a
strap, ``tile_id``, tied by the top. The transfers of each level are listed in
the table below. Unused inputs are tied to 0.

=====  =======================
Level  Transfers
=====  =======================
1      0→1, 2→3, 4→5, 6→7
2      1→2, 1→3, 5→6, 5→7
3      3→4, 3→5, 3→6, 3→7
=====  =======================

A receiving tile multiplies the received fraction into both its exclusive
prefix and the inclusive value that it will send. Tile t sends its inclusive
prefix once it has received the levels of the trailing one bits of t: tiles 0,
2, 4 and 6 at once, tiles 1 and 5 after level 1, tile 3 after levels 1 and 2,
and tile 7 after all three. Values at the ports are in normal form (the
product of the n and the product of the d, modulo p). Inside the tile the
total is kept with a power of R equal to the number of trailing ones of
``tile_id``. Each Montgomery product with a received value lowers the power by
one, and the value sent is normal. A level that a tile does not receive is
taken as R, the Montgomery one.

The carry enters at tile 0 on ``exch_in_l1``. Tile 0 uses it only to seed its
first numerator and denominator segment chains. Every prefix includes the
carry, tile 0's exclusive prefix stays (1, 1), and the carry is not
multiplied in a second time. The carry passes from tile 7's ``exch_out``
through two registers in ``gpe_exchange``, the carry register and the register
that drives tile 0's ``exch_in_l1``, because it crosses the height of the die
and is needed only at the next batch's load. While no job runs, the second
register follows (SEED mod p, 1) from the core's configuration copy, and the
first accepted beat of a job raises only its valid bit.

The longest hop, from tile 3 to tile 7 across four lanes, is estimated at
about 745 ps of the 915 ps left after uncertainty. Every input is
valid-qualified, and the register stage on each hop changes no function. The
port budgets are given in section 8.2.

5. Clocks, Resets, Modes and Test
=================================

5.1 Clocks and modes
--------------------

The clocks and modes are listed in the table below. The clocks are
asynchronous to each other in every mode.

=====  ======  ==========  ==========  =================================
Mode   Clock   Period      Frequency   Notes
=====  ======  ==========  ==========  =================================
func   clk     0.943 ns    1.06 GHz    core, tiles, streams, SRAMs
func   fclk    2.0 ns      500 MHz     AHB-Lite and register file
shift  clk     5.0 ns      200 MHz     scan_en = 1 by case analysis
shift  fclk    5.0 ns      200 MHz     scan_en = 1 by case analysis
=====  ======  ==========  ==========  =================================

The setup uncertainty is 28 ps and the hold uncertainty 8 ps. Clock gates (an
ICG with test enable on ``scan_en``) cover the multiplier stages, register
file entries, port registers and stream buffers.

5.2 Resets
----------

Each reset port enters a reset synchronizer of two flops on its clock.
The core reset is then registered once more in ``gpe_ctrl``, in one register
for the top's own ``clk`` logic (``core_rst_n``) and one beside each tile
(``tile_rst_n[7:0]``), so that all ``clk`` flops see it in the same cycle.
The registers of ``s_axis_tready`` and ``m_axis_tvalid`` also take the
synchronizer's output, so they fall one edge earlier and no stream transfers
at the edge at which the core logic takes its reset values (Ventotene-GPE
Interface Specification, section 4.2).
The fabric reset's synchronizer output resets the register block directly.
It also turns a transfer that is in its data phase when it asserts into the
ERROR response, so no AHB-Lite transfer completes with OKAY at the edge at
which the registers take their reset values (Ventotene-GPE Interface
Specification, section 4.3).
Every flop is a scan flop and has a synchronous reset, except that the
registers listed in the table below have no reset. They are defined by their
inputs.

==========================================  ===============================================
Registers without reset                     Reason
==========================================  ===============================================
Reset synchronizer flops                    They sample the asynchronous reset port
``core_rst_n``, ``tile_rst_n[7:0]``         They carry the reset itself
``tile_id_q`` in the tile                   The strap is sampled every cycle, in reset or
                                            not, so its decode is valid from the first edge
Held and captured words of                  A reset mid-transfer must not mix old and new
``gpe_cdc_handshake``                       bits (section 5.3)
AHB address-phase registers                 Loaded from the bus every cycle
Two flops of the AHB ERROR response         Loaded from the address phase every cycle
==========================================  ===============================================

The clock gate wrapper opens while its domain's reset is asserted to let the
synchronous reset reach the gated flops. SRAM contents are not read before
they are written in a batch and need no reset.

A reset of one domain leaves the other running. What each reset does, alone
and together, and the minimum reset lengths are specified in the
Ventotene-GPE Interface Specification, section 4.

5.3 Crossings
-------------

Every crossing is a ``gpe_sync`` or a ``gpe_cdc_handshake``. The
configuration travels to the core and the report travels to the fabric side
as one word each. The handshake resets only its request and acknowledge
flags and leaves the held data without reset. A reset of either side during
a transfer delivers the old word or the new one, not a mix, and the flags
return to idle.

After a source-side reset the handshake waits 15 source cycles before it
sends again, so that the late acknowledge of an interrupted transfer is never
taken for the acknowledge of a new one. A destination reset during a transfer
can deliver the same word twice, once before and once after the reset.

5.4 Scan
--------

The top has 33 chains. Chain 4t + k (k from 0 to 3) runs through chain k of
tile t and a share of the top's own ``clk`` flops, and chain 32 holds the
``fclk`` flops. No chain mixes clocks or ends on the first stage of a
synchronizer. Scan flops are swapped in after the floorplan and the chains are
stitched by location after the first global placement. The four chains of
the placed tile hold 566, 567, 566 and 567 flops (tile flow, scan stitch).

At the top a chain takes every flop of one clock net (one clock gate's
branch) before it moves to the next, so that few shift hops cross between
gated branches, whose skew would need hold buffers. Each top chain leaves
through an AND gate with ``scan_en``, so ``scan_out`` is 0 in the
functional mode and no functional path reaches it. While shifting, both
clocks run at 5.0 ns, and ``scan_en`` changes only with the clocks stopped
low, at least one shift period before the next rising edge of ``clk`` or
``fclk``. The layout lets ``scan_en`` settle for five ``clk`` periods
(4.715 ns) at the ``clk`` flops and 4.0 ns at the ``fclk`` flops. In the
functional mode ``scan_in`` reaches no function.

6. Floorplan and Physical Plan
==============================

6.1 Tile
--------

The tile is a rectangle as tall as one SRAM, 156 rows of 0.27 um, of which
the outer two are margin for the rails. Its width follows from the starting
utilization of 62%, as derived in the table below from the synthesized cell
area.

=====================================  ===============
Quantity                               Value
=====================================  ===============
Cell area (synthesis)                  1,715.1 um²
Core area at 62%                       2,766 um²
Core height, 154 rows                  41.58 um
Core width, 1,232 sites                66.528 um
Side margins, 10 sites each            2 x 0.54 um
Outline                                67.608 x 42.120 um
Utilization at floorplan               62.0%
=====================================  ===============

The plan's width of about 130 um came from 26,000 cells. Data flows west to
east. The stream input and the pair SRAM are on the west edge, the two
multipliers fill the middle as two bands (A north, B south), and the prefix
SRAM and the results are on the east edge. Exchange inputs enter on the north
edge, from tiles with lower numbers, and the exchange output leaves on the
south edge. The pin sides are listed in the table below. Pins on the west
and east edges are on M4 and pins on the north and south edges on M5.

=====  =================================================================
Edge   Ports
=====  =================================================================
West   ``clk`` (middle), ``in_valid``, ``in_pair``, ``pair_*``
East   ``out_valid``, ``out_result``, ``out_stall``, ``prefix_*``
North  ``exch_in_l1``, ``exch_in_l2``, ``exch_in_l3``
South  ``exch_out``, ``rst_n``, ``scan_en``, ``tile_id``, ``scan_in``,
       ``scan_out``
=====  =================================================================

The tile routes on M1 to M6. Its grid has M1 and M2 rails and M5 and M6
straps, and its supply pins are its M6 straps.

6.2 Register slices
-------------------

The multiplier pipeline registers, the operand and result registers and the
exchange port registers are placed by a slice-placement script in bit-ordered
columns, from a committed map, before global placement, and the logic is
placed around them. At least 95% of these registers must lie within 2 um of
their scripted sites after routing. The floorplan check in CI measures the
figure after placement, and a project script measures it after routing.

6.3 Top
-------

The top stacks eight lanes from north to south, tile 0 in the north. A lane
holds, from west to east, the feeder column, the pair SRAM, the tile, the
prefix SRAM and the collector column. The pair SRAM is mirrored (MY) and its
pins face east against the tile's west edge, and the prefix SRAM keeps its
pins on the west (R0), against the tile's east edge. The die follows from the
tile outline of section 6.1. Its width is derived in the first table below
and its height in the second. Macro corners are placed on a grid of 0.432 um
across and 0.048 um up, so the planned 4.0 um gaps grow slightly.

========================  ==========
West to east              Width, um
========================  ==========
Core margins (two)        2.160
Feeder column             10.152
Pair SRAM                 16.720
Gap for wires and hold    4.016
Tile                      67.608
Gap for wires and hold    4.104
Prefix SRAM               8.360
Collector column          8.272
Die                       121.392
========================  ==========

========================================  ===========
South to north                            Height, um
========================================  ===========
Core margins (two)                        2.160
South margin                              6.024
Seven lane pitches of 48.144              337.008
Top lane, 42.144                          42.144
North band                                15.234
Die                                       402.570
========================================  ===========

A lane is 42.144 um, the tile height rounded up to the 0.048 um grid, and the
channels between lanes are 6.0 um (6.024 um between tiles), against a limit
of 10 um. They hold exchange registers, repeaters and hold buffers. The plan's
die of about 180 x 400 um came from a tile of 130 um. The north band holds
``gpe_ahb_regs``, the crossings and ``gpe_ctrl``. The top routes signals up to
M7 and crosses the tiles on M7 only. M8 and M9 carry power only. The pin sides
of the top are listed in the table below.

=====  ==================================================================
Edge   Ports
=====  ==================================================================
West   ``s_axis_tdata``, each tile's word level with its lane,
       ``s_axis_tvalid``, ``s_axis_tready`` and ``s_axis_tlast`` at the
       north end, ``clk`` and ``rst_n`` at the middle
East   ``m_axis_tdata``, each tile's result level with its lane,
       ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast`` at the
       north end
North  AHB-Lite, ``fclk``, ``frst_n``
South  ``scan_en``, ``scan_in``, ``scan_out``
=====  ==================================================================

6.4 Clock tree and SRAM clock offset
------------------------------------

The top clock tree balances the top's own registers to the arrival at the
tile registers, which is the tile clock pin plus the tile's insertion delay
from its timing view. Balancing them to the tile clock pin would put them one
tile insertion delay ahead of the tile registers and fail hold on every input
of the tile. The plan estimated that delay at 250 to 300 ps at SS. The routed
tile's timing views, written without an input driver, give the mean register
arrival from the tile's clock pin in the table below (run R06).

======  ===============================
Corner  Tile insertion delay (ps)
======  ===============================
SS      164.0
TT      119.5
FF      95.0
======  ===============================

The tree builder leaves the tile registers 10 to 15 ps ahead of the top's
own registers, which is inside its skew bound but costs hold from a tile
into the top, and port hold in flat timing, whose mean arrival counts the
tile registers too. Each tile clock pin that is early therefore gets a
buffer of its own, sized so that its registers meet the mean of the top's
registers at SS. In the routed top the tile registers are reached at 344.7
ps at SS (340.3 to 348.3 ps over the eight tiles) and the top's own clk
registers at 345.9 ps, and at FF at 198.0 and 200.9 ps. The SRAM clock pins
run 80.4 to 99.1 ps early at SS and 45.6 to 57.7 ps at FF (top flow, final
stage, run R10).

The SRAM clock pins alone are clocked early by a fixed 80 to 100 ps at SS. The
window is bounded below by the SRAM input hold of 50 ps at every corner, which
needs about 35 ps of early clock at FF, and above by the hold of the read data
into the tile, about 180 ps at SS. The tile constraints state the offset in
their SRAM port delays (section 8.2). The SRAM models are typical only and are
derated by 10%. The window and all figures that rest on the SRAM timing are
therefore estimates.

From release 1.3 every pin of every clock tree is held to 60 ps of slew, at
SS and FF in both modes: the buffers and clock gates, the tile clock pins,
the SRAM clock pins and the register clock pins. The constraints of both
levels and both grades state it (``set_max_transition 60 -clock_path``), so
that sign-off's electrical check judges it too, and ``make clock-slew``
reads every clock-tree pin of the final layouts of both levels and fails on
any pin over 60 ps. The trees are built to the same figure. The tree builder
aims at the register clock pins alone, so the flow sizes up the driver of
every clock net whose pins are over 50 ps on estimated wires (55 ps on
extracted wires in the detailed route stage). A routed net can reach some
of its loads over a detour, so that they stay over the aim with the driver
at its largest size. In the top's detailed route stage such a net gets a
BUFx12f ahead of the loads over the aim, placed at their centre and routed
incrementally; the 1,250 MHz top of run R20 has one, ahead of five clock
gates of the output collector that had reached 62.7 ps at SS.

An SRAM clock pin is 25 fF, about 56 register clock pins, and only a strong
buffer right at the pin keeps it under 60 ps at SS. Such a buffer is 40 to
50 ps faster than the single BUFx4 of releases 1.0 to 1.2, whose SRAM pins
reached 117.8 ps at SS in the 1,250 MHz top. Each SRAM clock branch is
therefore two stages: a fixed BUFx12f at the SRAM pin and a first stage ahead
of it whose tap, cell (BUFx2 to BUFx12f or an HB delay cell) and place are
tuned so that the pin is 90 ps ahead of its lane's tile registers at SS, with
every pin of the branch under 50 ps on estimated wires. The first stage is
sized again on extracted wires after the detailed route. ``make
sram-offset`` judges the final offsets of all 16 SRAM clock pins against the
window (80 to 100 ps early at SS, at least 40 ps at FF).

The output register's clock gates take their enable from ``m_axis_tready``,
which reaches the gates of the southern lanes over about 350 um of wire, and
each gate's clock pin lies one gated branch ahead of its registers. An RVT
gate needs about 60 ps of setup at SS, an LVT one about 45 ps. After setup
repair in the clock tree stage, every clock gate whose enable has less than
30 ps of setup slack at SS takes the LVT cell of the same drive. If it is
still short, a delay cell ahead of its clock pin moves the gate and its
registers later, by no more than 25 ps past the mean register arrival. The
gates and their slacks before and after are reported in
``clock_tree_gates.txt``.
At 1,250 MHz these choices leave some enables short at the clock tree
stage's estimate (five of the eight output gates, by up to 88 ps, in run
R20); the setup repair on the global routes meets them, and sign-off's
worst setup path of that top does not end at a clock gate.

6.5 Floorplan tolerances
------------------------

The floorplan check in CI compares the placed layouts with the figures of
sections 5.4 and 6.1 to 6.3. The figures that it matches within a tolerance
are given in the table below, and each tolerance is derived after it.

==================================  ==============================  ================================
Figure                              Tolerance                       Reason
==================================  ==============================  ================================
Tile height, the SRAM's 42.0 um     One row, 0.27 um                Whole rows
Tile starting utilization, 62%      1.5 points either way           Placement density
Spread of the tile's four chains    10% of the longest chain        Shift time
Die outline of section 6.3          10% in each direction           Channel limit
``clk`` (tile and top) and          5% of the edge length from      Clock and reset trees
``rst_n`` (top) at the middle of    the middle
the west edge
==================================  ==============================  ================================

The tile height is a whole number of rows, so it matches the SRAM height to
within one row at best. A taller tile would set the lane height in place of
the SRAMs. At 157 rows (42.39 um) every lane would be 0.288 um taller and the
die 2.3 um taller.

The flow rounds the core width up to whole sites, which lowers the starting
utilization by less than 0.1 point. The tolerance therefore only guards
against a floorplan built at another utilization. From floorplan to detailed
placement the utilization of the tile rises by a factor of 1.16 (62.0% to
71.9% by the floorplan check on the layout of run R06), so a start 1.5 points
high still places at 73.6%, under the tile's placement density of 76%. A
start 1.5 points low widens the tile by 1.6 um.

The four chains of the tile hold 2,266 flops between them. With a spread of
at most 10% of the longest chain, the longest holds at most 612 flops
(2,266 / 3.7) against 567 for an even split. The longest top chain, which adds
up to 150 top flops, then holds at most 762 flops against 717, and every scan
pattern shifts at most 6.3% longer.

The die outline is derived from the tile in section 6.3. Seven channels
widened from 6.024 um to their limit of 10 um would add 27.8 um, 6.9% of the
height, which the tolerance of 10% admits. One lane more or fewer changes the
height by 48.144 um (12.0%) and is rejected. Across the die, 10% is 12.1 um,
less than the width of the pair SRAM column.

A clock pin within 5% of the middle of its edge is at least 45% of the edge
length from either end, so the tree reaches both ends of the level over
lengths that differ by at most a tenth of the edge. At the top this is
20.1 um, which keeps ``clk`` and ``rst_n`` level with lanes 3 and 4 or the
channel between them. In the tile it is 2.1 um.

7. Power Grid and IR Drop
=========================

The power estimate is derived in the table below. The logic figure is an
estimate until the workload run gives the activity.

=====================================  ===============
Source                                 Power
=====================================  ===============
Eight pair SRAMs, 6 mW each            48 mW
Eight prefix SRAMs, 4 mW each          32 mW
Logic of the tiles and top (estimate)  40 to 100 mW
Total (estimate)                       120 to 180 mW
=====================================  ===============

Over the die of 0.0489 mm² this is 2.5 to 3.7 W/mm². The SRAM columns run
hotter, at 6 mW on 16.72 x 42 um (8.5 W/mm²) and 4 mW on 8.36 x 42 um
(11.4 W/mm²). The static IR-drop limit is 3% per rail. The drops of the two
levels add, and the limit is shared as 2.5% at the top and 0.5% in the tile.

The supply rails are VDD and VSS. The top grid has M7 straps that join the
tiles' M6 supply pins, M5 straps over the SRAMs, denser M7 and M8 straps over
the SRAM columns, and M8 and M9 for power only. The block is fed from a bump
array of 50 um pitch for each rail, centred on the die, with the VSS array
half a pitch off the VDD array in both directions. Each bump is a 16 um pad,
and its feed points lie along the M9 straps under the pad rather than at a
single point, to keep the top's drop within its share.

8. Budgets
==========

8.1 Stage budget
----------------

The logic allowed in one register-to-register stage at SS is derived in the
table below. The 5% derate applies to the data path and to the unshared part
of the clock path, taken here as about 100 ps (an estimate).

=====================================================  ===========
Item                                                   ps
=====================================================  ===========
Period                                                 943
Setup uncertainty                                      -28
Setup of the capturing flop                            -25
Derate on the unshared clock, 5% of about 100 ps       -5
Left for clock-to-Q and logic, before data derate      885
Divided by 1.05 for the data derate                    843
SDFHx1 clock-to-Q                                      -88
Logic, the synchronous reset gate included             about 750
=====================================================  ===========

8.2 Ports
---------

The top's port budgets are the specification's targets: the input stream has
an input delay of 470 ps, because the DMA is across the die, the output
stream an output delay of 380 ps, because the NTT engine abuts the block, and
AHB-Lite 1.0 ns each way on ``fclk``. The stream ports are registered in the
feeder and collector. ``hrdata`` is driven from the AHB address-phase
registers and the register file through the read multiplexer.

Every tile port except the scan ports is registered inside the tile. The
tile's port delays are taken from the mean clock arrival, to which the top
balances its own registers (section 6.4), and are given in the table below.

==========================================  ========  ========  ================================================
Tile ports                                  Max, ps   Min, ps   Derivation
==========================================  ========  ========  ================================================
``in_valid``, ``in_pair``, ``out_stall``,   600       0         943 less 28 uncertainty leaves 915. The top
``exch_in_l*``, ``tile_id``                                     keeps 600 for clock-to-Q (95) and route across
                                                                up to two lanes, and the tile keeps 315.
``out_valid``, ``out_result``,              600       0         As the inputs
``exch_out``
``rst_n``                                   250       0         The top's reset pipeline ends in a register
                                                                beside each tile (95 clock-to-Q, 155 route),
                                                                so the tile keeps 665 for its reset tree.
``pair_rdata``, ``prefix_rdata``            205       96        Max 218 x 1.1 - 40 + 5: SRAM clock-to-Q with
                                                                10% derate, the least early offset (FF) and
                                                                5 of wire. Min 218 x 0.9 - 100, the largest
                                                                early offset (SS).
``pair_*`` and ``prefix_*`` outputs         160       -15       Setup 55 + 100 + 5 (SRAM setup with derate,
                                                                the largest early offset, wire). Hold 40 - 55,
                                                                so data must reach the pin 15 after the edge.
``scan_in``, and ``scan_out`` in            2600      0         The top's scan port budget of 2000 and up to
the ``shift`` mode                                              600 of route across the die
``scan_out`` in the ``func`` mode           600       0         Into the scan input of a top flop, as for the
                                                                lane outputs
==========================================  ========  ========  ================================================

In the ``func`` mode the scan inputs of both levels have multicycle paths
(setup 5, hold 4 on ``clk``, setup 2, hold 1 for the ``fclk`` chain of the
top), because they carry data only while shifting. In that mode
``scan_en`` is 0, and the equivalence proof of the stitched, placed tile
netlist against the RTL, which reads no scan input, holds ``scan_en`` at 0,
so no scan input reaches any register or output in that mode. The bench run
``scan_noise`` shows the same in simulation: it drives every ``scan_in``
bit at random in every cycle and must give bit-identical results, and
sign-off runs it on the RTL and on the synthesized and final netlists of
both levels. The tile's ``scan_out`` is timed in one ``clk`` cycle in the
``func`` mode, and the top's ``scan_out`` is held at 0 there by its chain
end gates, so neither has an exception. The ``shift`` mode times every
chain end at 5000 ps with no exception.

8.3 Hold
--------

Hold is checked with the specification's 8 ps of uncertainty and 5% OCV at FF.
Sign-off must find at least 2 ps of hold slack at FF in both modes, in the
tile and in the top of both grades, and so must flat timing. Paths that end in
a tile get 10 ps more in the flow's constraints (hold uncertainty of 18 ps at
the tile clock pins), because the tile's timing view reads hold at its inputs
a few ps better than flat timing through the tile's netlist.

The layout's own estimate of hold at FF is better than sign-off's, because
sign-off extracts the routed layout again, with its own resistance for each
via layer. Read into the layout tool, sign-off's parasitics gave sign-off's
slack within 0.2 ps at every end of the top where the layout's own estimate
had been the better one. The layout therefore repairs hold to a margin above
zero, and ends that meet the margin get no padding. The gap was measured end
by end on the routed 1,060 MHz layouts, as the layout's slack at FF less
sign-off's, and the margins are derived from it in the table below.

=====  ============  ==============  ===============  ==========
Level  Layout, ps    Sign-off, ps    Largest gap, ps  Margin, ps
=====  ============  ==============  ===============  ==========
Tile   11.7          10.1            2.7              10
Top    1.6           -0.2            5.3              8
=====  ============  ==============  ===============  ==========

The top's largest gaps are on the stream inputs, whose port registers sit at
the end of a long gated clock branch. Its margin of 8 ps is the 2 ps target,
the 5.3 ps gap and 0.7 ps for the spread from one layout to the next. The
margin is kept on the extracted wires of the detailed route, where the gap
was measured. The clock tree and global route repair to zero, because their
estimates put many ends under the margin that extraction puts above it.
With the margin on the global routes as well, the 1,060 MHz top took 624
hold buffers, against 427 with the margin on the extracted wires alone and
274 with no margin.

The tile repairs to 10 ps in both of its rounds, at the clock tree and on
the global routes. Its 2.7 ps gap, the 2 ps target and 4 to 6 ps for flat
timing, which can read hold inside a block worse than the block alone, add
up to 8.7 to 10.7 ps. On the 1,060 MHz layouts flat timing read the tile's
ends at most 1.1 ps worse than the tile alone (``func`` mode, FF), and none
under 12.1 ps, so the 10 ps keep about 4 ps more than these layouts need.

With these margins, sign-off and flat timing found the hold slack at FF
given in the table below (run R20), each the worse of the two modes.

=========  ========  =======  ==============  ===============
Grade      Tile, ps  Top, ps  Flat func, ps   Flat shift, ps
=========  ========  =======  ==============  ===============
1,060 MHz  10.8      7.0      8.0             8.1
1,250 MHz  8.8       4.9      8.1             8.1
=========  ========  =======  ==============  ===============

The hold buffers on the extracted wires cost the 1,250 MHz top setup slack
on the paths from ``s_axis_tvalid`` to the feeder's beat registers, and
flat timing reads those paths 9.3 ps worse than sign-off: it launches the
stream inputs from the mean register arrival with the tiles' registers
counted, and reads the capturing clock a few ps earlier on the flow's
extraction. The 1,250 MHz layout therefore repairs setup on the stream
inputs against 482 ps of input delay instead of the budget's 470 ps (its
flow constraints only), which gave +6.0 ps in flat timing where 470 ps had
given -0.4 ps (R20). ``m_axis_tready`` is repaired against 392 ps instead
of 380 ps for the same reason, because flat timing read it to the
collector's output clock gates 5.5 ps worse than the top with the tiles'
views (R25). The buffer at every signal port of the top carries
dont_touch from the clock tree stage on, so that no setup repair removes it
together with the delay cells ahead of it.

Stream data is held for no time after the mean clock arrival, so a path
from ``s_axis_tdata`` to its port register needs about 40 ps at FF (8 ps of
uncertainty, the register's hold time and 5% late on a clock path of about
200 ps). The port buffer of each of these inputs is therefore a delay cell
(HB3xp67) that covers most of it.

8.4 Area and threshold voltage
------------------------------

The engine holds 8 x 14,032 + 14,617 = 126,873 cells by synthesis at
943 ps (129,281 at 800 ps) and 16 SRAM macros. The plan's 224,000 rested on 26,000 cells a tile and 16,000 for
the top's own logic. SLVT cells are at most 28% of the cells at each level,
measured by a project script. LVT cells are unrestricted.

9. RTL Freeze
=============

The RTL and the simulation models were frozen at commit e16439e. The first
full pass of both levels to GDS and sign-off called for no further RTL
change: the inputs without a reader (bit 31 of canonical words, the n half
of the pair word read back, htrans[0]) are listed in the sign-off
configurations with their reasons. A later RTL change must cite the report,
review finding or failing test that calls for it. There are five since:

- The pair of changes of section 11.6 (commit 22e1182), which timing at
  800 ps called for (run R14).
- The interrupt of section 12, added by ECO in release 1.2 and merged into
  the RTL in release 1.3.
- The job-done source of section 14 (commit 0bf9cc2), release 1.4's patches
  of the RTL, testbench and four-state test applied to the sources. The
  function is that of release 1.4 (Ventotene-GPE Interface Specification,
  section 3.5), which a top built from the RTL must carry, and the
  testbench's tests ``job_done_sources``, ``job_done_jobs`` and
  ``job_done_resets`` check it on the RTL.
- Four repairs of the top's ``clk`` control logic (commit dc374c3), which
  the testbench's tests ``report_hold``, ``job_start_pending``,
  ``busy_meetings`` and ``core_reset_streams`` call for. The report word
  takes a batch's count, carry and job-end mark together at the accept of
  its last output beat and holds them until the crossing loads it
  (section 14.2). The load window stays open from a job's first accepted
  beat (``accept_first`` and ``loaded_first`` cover the two cycles before
  ``job_active``). The count of batches in flight, from which BUSY is
  registered, runs one cycle behind both streams through ``output_done``.
  ``s_axis_tready`` and ``m_axis_tvalid`` are cleared from the reset
  synchronizer's output ``core_rst_sync_n``, through the ``port_rst_n``
  input of ``gpe_in_feeder`` and ``gpe_out_collector`` (section 5.2).
- One repair of the register block (commit 953610f), which the testbench's
  test ``ahb_reset_entry`` calls for. The AHB-Lite response of a transfer
  in its data phase also takes the synchronized fabric reset, so a transfer
  taken at the edge at which that reset asserts gets the ERROR response
  with ``hrdata`` 0 (section 5.2).

10. Estimates and Measured Figures
==================================

The following figures of this specification are estimates: the power, the
unshared clock path, the exchange hop delay and
every figure that rests on the SRAM timing (the clock offset window, the
SRAM port delays and the hold margins). The cell counts and outlines are
those of the flow's synthesis and floorplan. The batch cycle counts and the
inversion latency are derived from the sequencer and measured by the runs
named in section 2. The verification status, with the tests that were run
and those not run yet, is kept in the Ventotene-GPE Design Review, section 3.

11. Speed Grades
================

11.1 Grades
-----------

The engine is built in two speed grades from one RTL at ``MUL_STAGES`` = 6.
They differ only in the period of ``clk`` and in the budgets derived from it,
and share the outline, floorplan, slice map, SRAMs, ``fclk``, the shift mode
and every port budget in ns. The grades are listed in the table below.

==========================  ==============================  ==============================
Item                        1,060 MHz grade                 1,250 MHz grade
==========================  ==============================  ==============================
``clk`` period              943 ps                          800 ps
Batch, goal                 900 cycles                      665 ns (831 cycles)
Crossings and reset wires   943 ps                          800 ps
SRAM power in sign-off      6 and 4 mW a macro              7.08 and 4.72 mW a macro
IR-drop share, tile / top   0.5% / 2.5%                     0.7% / 2.3%
Constraints                 ``gpe_tile_*.sdc``,             ``gpe_tile_1250_*.sdc``,
                            ``gpe_top_*.sdc``               ``gpe_top_1250_*.sdc``
Sign-off configurations     ``gpe_tile.toml``,              ``gpe_tile_1250.toml``,
                            ``gpe_top.toml``                ``gpe_top_1250.toml``
Build folders               ``build/tile``, ``build/top``   ``build/tile_1250``,
                                                            ``build/top_1250``
==========================  ==============================  ==============================

``make signoff`` builds and signs off the 1,060 MHz grade and
``make signoff-1250`` the 1,250 MHz grade. Any flow target takes
``GRADE=1250`` to build the second grade.

The batch goal of the 1,250 MHz grade leaves room for a few register stages
at the ports and flags (13 cycles over 818), and none for a register in the
multiplier's result-to-operand loop, which would add 37 cycles to every
inversion and break the bound of section 2.2 as well.

11.2 Stage budget at 800 ps
---------------------------

The logic of one register-to-register stage at SS is derived in the table
below, as in section 8.1.

=====================================================  ===========
Item                                                   ps
=====================================================  ===========
Period                                                 800
Setup uncertainty                                      -28
Setup of the capturing flop                            -25
Derate on the unshared clock, 5% of about 100 ps       -5
Left for clock-to-Q and logic, before data derate      742
Divided by 1.05 for the data derate                    707
SDFHx1 clock-to-Q                                      -88
Logic, the synchronous reset gate included             about 620
=====================================================  ===========

Every path of the 1,060 MHz layouts with less than 143 ps of slack at 943 ps
fails at 800 ps unless it changes. Synthesis for the shorter clock and the
layout's threshold step (section 11.5) change most of them. The paths that
need a change of structure are given with their fixes in section 11.6.

11.3 Tile ports
---------------

The tile's port delays at 800 ps are derived from the route delays measured
on the routed 1,060 MHz layouts (``make port-shares``), not scaled from the
943 ps allowances. Period 800 less 28 ps of uncertainty leaves 772 ps between
a top register and a tile register. The measured shares are given in the
table below (ps, SS). For an input the top share is the arrival at the tile
pin from the mean register clock arrival, and the tile need is what the tile
alone needs after the pin, its setup and clock skew included.

==========================  ==========  =========  ==========================
Group                       Top share   Tile need  Worst case
==========================  ==========  =========  ==========================
``in_valid``                167         253        Into a clock gate enable
``in_pair``                 224         208
``out_stall``               336         147        Tile 7, from the control band
``exch_in_l1``              175         245
``exch_in_l2``              262         238        Hop 5 to 7
``exch_in_l3``              251         241        Hop 3 to 7
``rst_n``                   157         600
``out_result``              244         232
``exch_out``                590         205        Tile 7 to the carry register
``out_valid``               664         156        Tile 0 to the control block
``scan_out`` (``func``)     199         205
==========================  ==========  =========  ==========================

The grade's split is given in the table below. Each lane group leaves the top
at least 124 ps over its largest share and the tile 59 ps over its need. The
two long outputs (``exch_out`` of tile 7 into the carry register and
``out_valid`` of tile 0 into the control block) take more than the top's
share. They are timed as they are by the top's sign-off, which reads the
tile's timing view, and by flat timing, and need no allowance in the tile.
Every exchange leg fits with its one hop register, so no leg gets a second
one.

==========================================  ========  ========  ================================
Tile ports                                  Max, ps   Min, ps   Split of 772 ps
==========================================  ========  ========  ================================
``in_valid``, ``in_pair``, ``out_stall``,   460       0         Top 460, tile 312
``exch_in_l*``, ``tile_id``
``out_valid``, ``out_result``,              460       0         Top 460, tile 312
``exch_out``, and ``scan_out`` in
``func``
``rst_n``                                   250       0         Top 250, tile 522
``pair_rdata``, ``prefix_rdata``            205       96        As section 8.2
``pair_*`` and ``prefix_*`` outputs         160       -15       As section 8.2
``scan_in``, ``scan_out`` in ``shift``      2600      0         As section 8.2
==========================================  ========  ========  ================================

``rst_n`` keeps the split of section 8.2, because the reset tree of the tile
synthesized for 800 ps fits 522 ps and the top's measured share is 157 ps.

11.4 SRAM clock offset, crossings and scan
------------------------------------------

The SRAM clock pins stay early by 80 to 100 ps at SS. The window's lower bound
is the SRAM input hold at FF and its upper bound the hold of the read data
into the tile, and neither changes with the period. A read needs about 386 ps
of the 772 ps, and a write 160 ps at the SRAM pins plus the tile's own path,
so the window needs no change. The top's tree balances its own registers to
the tile register arrival as in section 6.4, with the insertion delay read
from the timing views of the grade's tile.

Each crossing between ``clk`` and ``fclk`` and each reset wire is bounded by
one ``clk`` period, 800 ps. In the ``func`` mode the multicycle paths of the
``clk`` scan inputs and of ``scan_en`` are six ``clk`` periods (4.8 ns, inside
the 5.0 ns shift period) for setup and five for hold. The ``fclk`` chain keeps
two ``fclk`` periods.

11.5 Threshold voltage
----------------------

Synthesis and the repair steps use LVT and RVT. After placement, after the
clock tree's setup repair and after global route's setup repair, a layout
step moves the slowest cells of every register path under a margin (20, 20
and 15 ps) to their SLVT twins, worst path first, and stops at 24, 26 and
27% of the logic cells. The twins have the footprint of their masters, so
placement and routes stay as they are. Flops, clock gates and clock buffers
keep their threshold. The step runs in both grades and finds nothing to do
where the paths have the margin.

11.6 Changes of structure for 800 ps
------------------------------------

Two paths of the top needed a change of structure at 800 ps, because each
ran from a stream port through logic into a clock gate's enable. A gate's
clock pin is reached about 200 ps before the registers that it clocks, and
the enable must also meet the gate's setup of about 63 ps, so the few
hundred ps that the port budgets leave were not enough (run R14). Both
changes apply to both grades and change no cycle at any port.

- The feeder's port clock gate is enabled by the registered ``tready``
  alone. The port register loads in every cycle in which ``tready`` is 1,
  whether or not the cycle carries a beat, and ``port_valid``, which the
  lanes, the beat count and the flag checks already qualify by, marks the
  cycles that do.
- The collector's load, which enables the eight output clock gates, is a
  select by ``m_axis_tready`` between two terms formed from registered
  state: the FIFO holds a word, and the FIFO holds a word while
  ``m_axis_tvalid`` is 0. ``m_axis_tready`` is the last select, so its
  path to the gates is a buffer and a multiplexer.

The batch stays at 818 cycles (654.4 ns at 800 ps) and the inversion at 223
cycles, so the multiplier's result-to-operand loop keeps its single stage.

12. Interrupt
=============

12.1 Function and pin
---------------------

The register block raises an interrupt, so that firmware can wait for the
engine instead of polling STATUS. INT_ENABLE (0x18), INT_STATUS (0x1C,
BATCH_DONE) and the registered output ``irq`` are specified in the
Ventotene-GPE Interface Specification, section 3.5. All of the interrupt's
logic is on ``fclk`` in ``gpe_ahb_regs``: six flops (four enables,
BATCH_DONE and ``irq``) with their decode, set and read terms. It adds no
crossing, because BATCH_DONE is set from the report word that the existing
handshake has already delivered on ``fclk``. The six flops are scan flops
on chain 32. The fifth source of release 1.4, JOB_DONE, is part of the RTL
and is specified in section 14.

``irq`` is placed on the north edge one pitch (0.096 um) east of the last
AHB-Lite pin (``hwrite``), on M5 with the shape of the AHB-Lite pins
(0.024 x 0.084 um). It lies at x = 39.468 um in the 1,060 MHz grade and at
x = 90.732 um in the 1,250 MHz grade. It has the AHB-Lite output budget of
1.0 ns max and 0 min against ``fclk`` in both modes. Adding it moved no
other pin.

12.2 Release 1.2
----------------

Release 1.2 added the interrupt as a functional ECO on the routed top of
release 1.1 in each grade, because the prover die had already placed four
copies of that top. The changed sources were patches of the released RTL,
testbench and constraints. The layout change placed the synthesized
difference on filler sites beside the released cells (42 logic cells at
1,060 MHz and 40 at 1,250 MHz), moved or removed no logic cell, and joined
the new flops to the north end of chain 32, which grew from 388 to 394
flops. What it changed for the chip is given in the Ventotene-GPE
Integration Notes, section 11.

12.3 Release 1.3
----------------

From release 1.3 the interrupt is part of the RTL and is synthesized, placed
and routed with the rest of the top. Release 1.3's ``gpe_ahb_regs.sv`` and
``gpe_top.sv`` are release 1.2's patched sources with one difference: the
keep attribute that held the four read terms as a net of their own for the
ECO is removed. Release 1.3's testbench with its interrupt tests and ``irq``
monitor, its four-state run and its constraints are those of release 1.2.

The RTL equivalence against release 1.2's patched sources is retired. The
top's control logic, repaired as listed in section 9, differs from every
earlier release by design, and the merge that the proof guarded is done.
The three faults of the interrupt logic are listed in the table below. Each
is a fault entry of both top sign-off configurations, and the bench must
fail on it.

===============================================  ==============================================
Fault patch (``tests/cases``)                    Change
===============================================  ==============================================
``interrupt_fault_set_loses.patch``              A write of 1 to INT_STATUS bit 0 clears
                                                 BATCH_DONE in the cycle that sets it
``interrupt_fault_wrong_enable.patch``           BATCH_DONE drives ``irq`` through INT_ENABLE
                                                 bit 0 instead of bit 3
``interrupt_fault_irq_without_reset.patch``      ``irq`` is left out of the fabric reset
===============================================  ==============================================

The top's signal pins are placed from committed tables, one for each grade
(``flow/pins/gpe_top.csv`` and ``gpe_top_1250.csv``), which
``scripts/pin_table.py`` wrote from the final DEF of release 1.2's ECO top of
that grade. The tile's pins are placed by the tile flow and compared with
tables written in the same way from release 1.2's tile, which is release
1.1's (``flow/pins/gpe_tile.csv`` and ``gpe_tile_1250.csv``). The floorplan
check compares each level with its table (the outline, and each pin's name,
direction, edge, layer, place, shape and order along its edge) and fails on
any difference, so ``irq`` keeps the places of section 12.1.

13. Spare Cells
===============

13.1 Groups
-----------

Both levels carry groups of spare cells, so that a functional change after
routing can be made in the metal layers alone. A regular group holds ten
logic cells and two tie cells, listed in the table below. The masters are
RVT, the threshold of most of the logic at both levels, at the drive that
the placed logic of the level uses most for each function. They are the
same at both levels and in both grades.

=======================  ================  ======================  ===============================
Cells                    Function          Master                  Use
=======================  ================  ======================  ===============================
``sdff0``, ``sdff1``     Scan flop         ``SDFHx1``              New register, can join a chain
``inv0``, ``inv1``       Inverter          ``INVxp67``             Polarity, select complement
``nand0``, ``nand1``     NAND2             ``NAND2xp5``            Any function with the others
``nor0``                 NOR2              ``NOR2xp67``            Any function with the others
``ao0``                  AND-OR            ``AO21x1``              Enable terms, read multiplexing
``oa0``                  OR-AND            ``OA21x2``              Clear and hold terms
``buf0``                 Buffer            ``BUFx2``               Fanout or a long new wire
``tielo``                Tie low           ``TIELOx1``             Every flop input, clock included
``tiehi``                Tie high          ``TIEHIx1``             Every gate input
=======================  ================  ======================  ===============================

The flop clock pins are tied low, so no spare flop is a sink of a clock
tree and none is timed while it is tied. Outputs are left open. The gates,
tie cells and tie nets carry dont_touch, so that the repair steps leave
them alone. The flops do not, because the clock tree builder stops on a
dont_touch flop once a change hangs it on a clock.

13.2 Pitch and Sites
--------------------

Every logic cell must lie within 20 um of a regular group in the tile and
within 30 um at the top. The tile's groups stand in three rows of six, five
and six, each row offset by half the pitch from its neighbours. The top's
regular groups stand three across the die in each of the nine strips free
of macros (the south margin, the seven channels and the north band), on
the feeder side, the middle and the collector side. A group fills two
abutted rows, the flops and the low tie in the lower one. It is put on the
legal row sites nearest its point on the pitch, clear of well taps, macro
keep-outs and the slice sites of section 6.2 by at least one site. The
figures are given in the table below, with the distances measured from the
placed logic of the 1,060 MHz grade when the plan tables were written
(commit e755543). On the layouts of run R20 the farthest logic cells are
11.6 um and 30.9 um from a group.

==================================  ==================  ==================
Figure                              Tile                Top
==================================  ==================  ==================
Regular groups                      17                  27
Pitch across x up                   11.1 x 13.9 um      39.7 x 48.7 um
Farthest logic cell from a group    11.6 um             31.0 um
Control band groups                 None                6
Spare logic cells                   170                 408
Tie cells                           34                  66
Logic cells at placement, 1,060     15,348 (1.11%)      21,064 (1.94%)
Logic cells at placement, 1,250     15,815 (1.07%)      21,198 (1.92%)
==================================  ==================  ==================

The top's farthest cells are 1 um beyond the goal, the output port buffers
on the east edge at mid-lane. The sites of each level and grade are the committed plan
tables in ``flow/spares``, written by ``make spare-plan`` with
``flow/spares/spare_plan.py`` from the tile's stitched placement and the
top's global placement. The flow reads the committed tables, so a change of
floorplan, rows or logic mix needs the tables made again. The tile's sites
are the same in both grades. The top's band groups follow the placed logic
of each grade.

13.3 Control Band Set
---------------------

The control band holds six more groups, sized so that a change of the size
of the interrupt of section 12 can be built from them alone. Release 1.2's
interrupt difference (run R18) was 6 flops and 36 gates of 15 types with 97
gate inputs. On a regular group's types it takes 88 gates. The band adds
NAND3, NOR3, AOI22, OAI22 and a multiplexer, and each difference type is
built from them as given in the table below. An OAI21 is an OAI22 and an
AOI21 an AOI22 with the B pins joined.

==================  =====  ===================================
Type in R18         Cells  Built from
==================  =====  ===================================
INV                 8      INV
NAND2               1      NAND2
NAND4               2      NAND3, INV, NAND2
OR3                 2      NOR3, INV
OR5                 1      NOR3, NOR2, NAND2
OAI21               1      OAI22
NOR2                3      NOR2
NOR4                2      NOR3, INV, NOR2
AOI21               1      AOI22
AO32                4      NAND3, two NAND2
OR2                 5      NOR2, INV
A2O1A1O1I           1      AO21, AOI22
OAI22               2      OAI22
OA21                1      OA21
BUF                 2      BUF
==================  =====  ===================================

The difference then takes 62 gates and 6 flops. A band group holds, for
each type, half again its use spread over the six groups, rounded up, and
at least one cell. The kit has no two-input multiplexer cell, so the
band's multiplexer is an ``AO22x1``, whose inverted select comes from an
inverter of the group. A band group is listed in the table below. It fills
three abutted rows.

======  ===================  =========  ========  =============
Type    Master               Per group  In band   Used by R18
======  ===================  =========  ========  =============
SDFH    ``SDFHx1``           2          12        6
INV     ``INVxp67``          5          30        19
NAND2   ``NAND2xp5``         3          18        12
NOR2    ``NOR2xp67``         3          18        11
NAND3   ``NAND3x1``          2          12        6
NOR3    ``NOR3x1``           2          12        5
AOI22   ``AOI22xp5``         1          6         2
OAI22   ``OAI22xp5``         1          6         3
MUX     ``AO22x1``           1          6         0
AO21    ``AO21x1``           1          6         1
OA21    ``OA21x2``           1          6         1
BUF     ``BUFx2``            1          6         2
Ties    ``TIELOx1``,         2          12        None
        ``TIEHIx1``
======  ===================  =========  ========  =============

Two groups stand 4 um either side of the placed centre of each of
``gpe_ahb_regs``, ``gpe_ctrl`` and the crossings (``u_config_cdc``,
``u_report_cdc`` and the synchronizers), held inside the band.

13.4 Creation and Naming
------------------------

The spares are created after scan stitching, so that no stitcher takes a
spare flop. In the tile they are created ahead of the legalization of
detailed placement, and at the top at the end of the scan stitch, before
the clock tree stage's legalization. Each is FIXED at its site, so that no
later legalization moves it. The stitchers skip every cell named
``spare_*``, and so do the scan chain checks, unless an ECO's mapping table
lists the cell as used. Every chain keeps its length (the tile's
566, 567, 566 and 567 flops, the top's chain 32 with 397). The SLVT share
and the threshold swap count the logic cells without the spares, and the
SLVT check reports the spares on a line of their own.

A spare is named ``spare_<group>_<cell>``. The tile's groups are ``t00`` to
``t16``, the top's regular groups ``g00`` to ``g26`` and the band's groups
``b00`` to ``b05``. The cells take the names of section 13.1 and, in the
band, ``nandt`` (NAND3), ``nort`` (NOR3), ``aoi``, ``oai`` and ``mux``,
numbered from 0. The tie nets of a group are ``spare_<group>_low`` and
``spare_<group>_high``.

A metal-only ECO finds the spares of a function by instance name and
master (for example ``spare_b*_nandt*`` for the band's NAND3 cells), takes
a free cell of a group near the logic that it joins, and moves its inputs
from the tie net to the new nets. A used spare keeps its name, because the
sign-off's frozen check compares cells by name and counts a renamed cell as
one cell removed and one added. The ECO's mapping table lists the spares
that it uses, and the floorplan check, the scan chain checks, the spare
lists and the SLVT count read it to take those spares as logic. A used flop
is hung on a clock leaf and, if it is scanned, stitched into a chain.
Release 1.4's ECO (section 14) is the first such change.

14. Job-Done ECO
================

JOB_DONE, the interrupt source of release 1.4, is part of the RTL. The top
of each grade is built from its floorplan with the job-done logic
synthesized, placed and routed with the rest, and it uses no spare cell.
Release 1.4 built the same function as a metal-only ECO on release 1.3's
routed top. The ECO's method (section 14.1), its spare flops (section 14.2)
and sections 14.3 to 14.6 describe that layout, which the ECO flow
(``flow/eco``) builds at commit 83b4e33 (release 1.4). ``make signoff``,
the hand-off and CI do not build it.

14.1 Function and method
------------------------

JOB_DONE is set when the report of a job's last batch reaches the register
block. JOB_DONE (INT_STATUS bit 1), its enable JOB_DONE_ENABLE (INT_ENABLE
bit 4) and the ``irq`` output, the OR of five sources, are specified in the
Ventotene-GPE Interface Specification, section 3.5. The logic is in
``gpe_ctrl`` on ``clk``, in the report crossing and in ``gpe_ahb_regs`` on
``fclk`` (section 14.2).

Release 1.4's ECO is built from release 1.3's spare cells alone. No cell of
the top is added, removed, moved or resized, and the tile, the SRAMs and the
fill stay as released in 1.3. The ECO's changes to release 1.3's RTL,
testbench, four-state test and constraints are patches in
``eco/job_done``, which ``make eco-sources`` applies to a copy in
``build/eco/src``. A patch that does not apply exactly, with no fuzz or
offset, stops the build. The steps for each grade are listed in the table
below.

====  ========================  ======================================================
Step  Target                    Work
====  ========================  ======================================================
1     ``make eco-sources``      RTL, testbench, tests and constraints of release 1.3
                                copied and patched
2     ``make eco-synth``        Patched RTL synthesized with release 1.3's top script,
                                libraries and tile views, the reference of the
                                sign-off equivalence
3     ``make eco-map-check``    Mapping tables written again from the spare logic and
                                release 1.3's final netlist and DEF, and compared with
                                the committed ones (section 14.3)
4     ``make eco-top``          Release 1.3's final DEF checked against its checksum,
                                then connect, route, splice, final database, netlist,
                                parasitics, reports and GDS (section 14.5)
5     ``make eco-mask-diff``    Layer-by-layer XOR of release 1.3's top GDS and the
                                ECO's (section 14.6)
====  ========================  ======================================================

14.2 Job-end mark and report bit 100
------------------------------------

The core marks the last batch of a job in ``gpe_ctrl`` on ``clk``.
``batch_last_of_job`` is loaded at each batch's last loaded input beat with
the term that ends the job, which is true when ``job_active`` falls at that
beat, that is when the core's count of loaded batches reaches its own copy
of a non-zero JOB_BATCHES. A job starts at a batch's first beat, so
``job_active`` is always set at a batch's last beat, and its fall there
marks the job's end.

``output_last_of_job`` takes ``batch_last_of_job`` while the output
collector's registered ``out_first`` is high, that is while beat 0 of the
batch's output is offered. It is not taken on ``out_accept``, as
``output_first_of_job`` is, because ``out_accept`` contains
``m_axis_tready``, which would then gain a load and a new endpoint
(Ventotene-GPE Design Review, finding ME-4). The load-side mark holds over
that span, because the next batch is loaded only after beat 0 is accepted.

Bit 100 of the report word, which has 101 bits, is ``report_last_of_job``.
It takes ``output_last_of_job`` at the accept of the batch's last output
beat, in the cycle in which ``report_carry`` takes the batch's carry and
``batches_done`` its count. All three hold until the report handshake loads
the word, and the load clears the mark, so a word never holds parts of two
batches. A batch whose last output beat is accepted while an earlier
report still waits replaces the count and the carry and keeps the waiting
mark, so that a job's end survives the merged update of the Ventotene-GPE
Interface Specification, section 5.3. When the accept and the load fall in
the same cycle, the waiting word is loaded and the new report takes its own
mark alone.

The report handshake carries bit 100 as it carries the others.
``u_report_cdc.held[100]`` on ``clk`` takes it when the handshake loads its
held word, and ``u_report_cdc.dst_data[100]`` on ``fclk`` captures it on the
synchronized request. Like the rest of both words, the two flops have no
reset (section 5.2). The crossing keeps its qualified scheme, and the
constraints and the sign-off configurations find both flops by the names of
their words.

In ``gpe_ahb_regs`` on ``fclk``, JOB_DONE is set by a report update whose
bit 100 is 1, in the same cycle as BATCH_DONE, and is cleared by a write of
1 to INT_STATUS bit 1. A set wins over a clear in the same cycle.
JOB_DONE_ENABLE is written with INT_ENABLE bit 4. The fabric reset clears
both. The next state of ``irq`` is the OR of the five sources, each ANDed
with its enable, and reads return JOB_DONE on ``hrdata[1]`` of INT_STATUS
and JOB_DONE_ENABLE on ``hrdata[4]`` of INT_ENABLE.

The registers of the job-done logic are listed in the table below, with the
spare flop that holds each in release 1.4's ECO layout.

================================  =====  ====================  ===============
Register                          Clock  ECO spare flop        Reset
================================  =====  ====================  ===============
``u_ctrl.batch_last_of_job``      clk    ``spare_b02_sdff0``   ``core_rst_n``
``u_ctrl.output_last_of_job``     clk    ``spare_b03_sdff0``   ``core_rst_n``
``u_ctrl.report_last_of_job``     clk    None                  ``core_rst_n``
``u_report_cdc.held[100]``        clk    ``spare_b04_sdff0``   None
``u_report_cdc.dst_data[100]``    fclk   ``spare_b05_sdff0``   None
``u_ahb_regs.job_done``           fclk   ``spare_b00_sdff0``   Fabric reset
``u_ahb_regs.job_done_enable``    fclk   ``spare_b01_sdff0``   Fabric reset
================================  =====  ====================  ===============

The ECO's bit 100 is ``output_last_of_job`` itself, with no
``report_last_of_job``. Its spare flops do not match the names of the
words, so the ECO's constraint patch adds ``spare_b05_sdff0`` to the
``clk``-to-``fclk`` crossing list of the ``func``, ``shift`` and flow
constraints of both grades, with a maximum delay of one ``clk`` period
without clock latency and no hold relation, and the ECO's sign-off
configurations add ``spare_b04_sdff0`` to the qualified crossing of the held
words (ME-1).

The testbench's tests ``job_done_sources``, ``job_done_jobs`` and
``job_done_resets``, chained onto three of its runs, check the function.
The three faults of the job-done logic, listed in the table below, are
fault entries of both top sign-off configurations, and the bench must fail
on each. The four-state run must fail with JOB_DONE left out of the fabric
reset (``make fourstate-job-done-selftest``).

=======================================  ===================================================
Fault patch (``tests/cases``)            Change
=======================================  ===================================================
``job_done_fault_every_batch.patch``     JOB_DONE is set by the report of every batch
``job_done_fault_wrong_enable.patch``    JOB_DONE drives ``irq`` through INT_ENABLE bit 3
                                         instead of bit 4
``job_done_fault_next_batch.patch``      The report word takes the load-side mark, so a
                                         batch whose last output beat waits while the next
                                         batch loads carries the next batch's mark
=======================================  ===================================================

14.3 Mapping onto spares
------------------------

``eco/job_done/spare_logic.py`` writes the next-state functions of the six
registers that have a spare flop in section 14.2 in the types of the control
band (section 13.3). The spare flops have only an inverted output, so every
register is read inverted and its D pin takes the true next state. The logic
takes 6 flops and 28 gates, all from the band's groups, with the register
block in ``b00`` and ``b01``, the control in ``b02`` and ``b03`` and the
crossing in ``b04`` and ``b05``.

Each signal of release 1.3 that the logic reads is named by its function,
either as a pin of a named register (``job_active`` and its D pin,
``port_valid`` and ``port_expect_last`` of the feeder, the D pin of
``irq``) or as an expression of register outputs and ports (``out_first``,
the core and fabric resets, the handshake's load and capture terms, the AHB
write, read and address registers, ``hwdata[1]``, ``hwdata[4]`` and
``scan_en``). ``scripts/eco_spare_map.py`` simulates release 1.3's final
netlist on 32,768 patterns of register and port values, takes the nets
that equal the expression on every pattern, and connects the one nearest
to the spare that reads it. A constant comes from the group's tie-high net.
For each function the generator picks the first free cell of the type in
the group that the logic names.

Three pins of release 1.3's cells move to new nets (cuts), listed in the
table below. The net that a pin leaves keeps its name and is read by the
spare logic, so each released term reaches its pin through the new gate.

==============================  ====================  ====================  =====================
Cut pin                         1,060 MHz cell        1,250 MHz cell        New driver
==============================  ====================  ====================  =====================
``irq`` register, D             ``u_ahb_regs.irq``    ``u_ahb_regs.irq``    ``spare_b00_mux0``
``hrdata[1]`` port buffer, A    ``output609``         ``output609``         ``spare_b00_nand0``
``hrdata[4]`` port buffer, A    ``rebuffer4800``      ``output624``         ``spare_b01_nand1``
==============================  ====================  ====================  =====================

The generator writes two tables for each grade. The mapping table
(``spare_map.csv``, ``spare_map_1250.csv``) holds one row for each pin of
each used spare, with its master, function and net. The reconnection table
(``reconnect.csv``, ``reconnect_1250.csv``) holds each pin of a released
cell that moves, with its old and new net, which are the three cuts and the
two scan stitches of section 14.4. Both grades use the same spares, which are listed
in the table below by group and function.

=====  ==========  =======  ========================================================
Group  Cell        Type     Function
=====  ==========  =======  ========================================================
b00    ``sdff0``   SDFH     JOB_DONE register
b00    ``ao0``     AO21     JOB_DONE not held (cleared, or low)
b00    ``oa0``     OA21     JOB_DONE set, inverted
b00    ``oai0``    OAI22    JOB_DONE next state, with the fabric reset
b00    ``nor0``    NOR2     JOB_DONE and its enable
b00    ``mux0``    AO22     ``irq`` next state with the fifth source
b00    ``inv0``    INV      JOB_DONE, true polarity
b00    ``nandt0``  NAND3    INT_STATUS bit 1 read term, inverted
b00    ``inv1``    INV      ``hrdata[1]`` of release 1.3, inverted
b00    ``nand0``   NAND2    ``hrdata[1]`` with the INT_STATUS term
b01    ``sdff0``   SDFH     JOB_DONE_ENABLE register
b01    ``inv0``    INV      JOB_DONE_ENABLE, true polarity
b01    ``mux0``    AO22     JOB_DONE_ENABLE next state
b01    ``nandt0``  NAND3    Address bits 5 to 3 not all 0
b01    ``nort0``   NOR3     Address bits 2 to 0 all 1
b01    ``nor0``    NOR2     A read with address bits 5 to 3 at 0
b01    ``nor1``    NOR2     A read with JOB_DONE_ENABLE set
b01    ``nand0``   NAND2    INT_ENABLE bit 4 read term, inverted
b01    ``inv1``    INV      ``hrdata[4]`` of release 1.3, inverted
b01    ``nand1``   NAND2    ``hrdata[4]`` with the INT_ENABLE term
b02    ``sdff0``   SDFH     ``batch_last_of_job`` register
b02    ``nor0``    NOR2     Batch's last input beat loaded
b02    ``inv0``    INV      The same, inverted
b02    ``oa0``     OA21     Job-end term (``job_active`` falls), inverted
b02    ``mux0``    AO22     ``batch_last_of_job`` load multiplexer, inverted
b02    ``nor1``    NOR2     ``batch_last_of_job`` next state, with the core reset
b03    ``sdff0``   SDFH     ``output_last_of_job`` register
b03    ``inv0``    INV      ``out_first``
b03    ``mux0``    AO22     ``output_last_of_job`` load multiplexer, inverted
b03    ``nor0``    NOR2     ``output_last_of_job`` next state, with the core reset
b04    ``sdff0``   SDFH     ``held[100]`` register
b04    ``aoi0``    AOI22    ``held[100]`` next state
b05    ``sdff0``   SDFH     ``dst_data[100]`` register
b05    ``aoi0``    AOI22    ``dst_data[100]`` next state
=====  ==========  =======  ========================================================

The ECO uses 34 of the band's 138 logic cells. The count of each type is
given in the table below.

======  ====  =======
Type    Used  In band
======  ====  =======
SDFH    6     12
INV     6     30
NAND2   3     18
NOR2    6     18
NAND3   2     12
NOR3    1     12
AOI22   2     6
OAI22   1     6
MUX     4     6
AO21    1     6
OA21    2     6
BUF     0     6
======  ====  =======

The used spares keep their names (section 13.4 and ME-3), and the mapping
table is the list of them. The floorplan check
(``scripts/fp_check.py --spare-map``) holds each used spare to its rows,
which give the planned master, FIXED at its planned site, and the net of
every signal pin. The unused spares are judged by the tie, output, chain
and clock items of release 1.3. ``scripts/spare_list.py`` writes each used
spare's function into a ``use`` column of the ECO top's spare list, the
scan shift simulation shifts the listed flops as chain flops, and the SLVT
share counts the used spares as logic cells. ``make eco-map-check`` writes
both tables again and fails on any difference from the committed ones.

14.4 Clocks and scan
--------------------

The clock pin of each used flop leaves its group's tie-low net for the leaf
of its domain whose driving buffer is nearest. No clock cell is added or
resized, so each of these leaves gains one sink and is routed again with
the other touched nets (section 14.5). The leaves are given in the table
below.

=====================  =====  ========================  ========================
Spare flop             Clock  Leaf, 1,060 MHz           Leaf, 1,250 MHz
=====================  =====  ========================  ========================
``spare_b02_sdff0``    clk    ``clknet_leaf_49_clk``    ``clknet_leaf_44_clk``
``spare_b03_sdff0``    clk    ``clknet_leaf_45_clk``    ``clknet_leaf_29_clk``
``spare_b04_sdff0``    clk    ``clknet_leaf_48_clk``    ``clknet_leaf_43_clk``
``spare_b05_sdff0``    fclk   ``clknet_leaf_6_fclk``    ``clknet_leaf_7_fclk``
``spare_b00_sdff0``    fclk   ``clknet_leaf_5_fclk``    ``clknet_leaf_5_fclk``
``spare_b01_sdff0``    fclk   ``clknet_leaf_8_fclk``    ``clknet_leaf_8_fclk``
=====================  =====  ========================  ========================

The six flops are stitched into the chains of their clocks (ME-2). The SE
pin of each takes the nearest ``scan_en`` net. The three ``fclk`` flops go
at the end of chain 32, in the order destination mark (``b05``), JOB_DONE
(``b00``) and JOB_DONE_ENABLE (``b01``), so chain 32 grows from 394 to 397
flops. Release 1.3's last flop of that chain sits near the band and reaches
the chain's ``scan_en`` gate at the south edge through a string of
repeaters, so the spare flops go between that flop and the first repeater
(``load_slew8502`` in the 1,060 MHz top, ``load_slew8897`` in the 1,250 MHz
top), which then drives the long wire from the last spare flop. The three ``clk``
flops, in the order batch mark (``b02``), output mark (``b03``) and held
mark (``b04``), go into the hop of a ``clk`` chain whose ends are nearest
the band, ahead of ``u_report_cdc.held[7]`` on chain 1 in the 1,060 MHz top (715 to
718 flops) and of ``u_ctrl.carry_report[63]`` on chain 2 in the 1,250 MHz
top (714 to 717 flops). Each added flop passes the chain on from its inverted output, so both
chains return their data in the opposite polarity to release 1.3.

The three flops of each chain hang on three different leaves, so the hops
between them cross clock nets, where the chains of section 5.4 keep to one
clock net as long as they can. Hold in the shift mode on these hops is
checked by sign-off and by flat timing at FF.

14.5 Routing
------------

The layout change starts from release 1.3's final top DEF of the grade,
which must match the SHA-256 that the release run R21 gave
(``eco/job_done/release_top.sha256``) byte for byte, because a different
start means that the released flow has changed. The router moves
neighbouring wires and clock trunks of any net that it may route, so the
ECO routes its own nets in a session where every other wire is a fixed
shape (ME-5):

1. ``flow/eco/1_connect.tcl`` reads release 1.3's final database, moves each
   mapped spare pin and each pin of the reconnection table onto its net,
   creates the new nets (named ``eco_*``) and deletes the wires of every
   net whose pins changed, because those wires reach pins that left the
   net. These are the new nets, the tapped and cut nets (the clock leaves
   and ``scan_en`` nets of section 14.4 among them) and the spare tie
   nets, 89 nets in the 1,060 MHz top. The step writes a DEF and the list
   of touched nets.
2. ``flow/eco/2_route.tcl`` reads that DEF in a scratch session, makes every
   other signal net special with its wires copied as special wires (26,454
   nets in the 1,060 MHz top) and routes the touched nets on M2 to M7. A
   violation left fails the step. The 89 nets of the 1,060 MHz top routed
   with 0 violations in a few seconds.
3. ``scripts/def_splice.py`` takes only the touched nets' wiring from the
   scratch session's DEF into the connected DEF. It fails if a net's pins
   differ between the two or if a net of more than one pin is unrouted.
   Every other net's DEF text stays as released.
4. ``flow/eco/3_final.tcl`` writes the database, the netlist and the
   parasitics at SS, TT and FF, and reports the stage's timing summary, hold
   ends, clock skew, the paths into and out of each used spare flop at each
   corner, the path through ``m_axis_tready`` and the used spares by
   function. The GDS is streamed from the final DEF as for release 1.3.

14.6 Sign-off
-------------

Each grade's ECO is signed off by its own configuration,
``signoff/gpe_top_eco.toml`` and ``gpe_top_1250_eco.toml``, with the
grade's locked limits, the patched RTL and testbench and the patched
``func`` and ``shift`` constraints. The equivalence check proves the ECO
netlist against the resynthesized patched RTL of step 2. The qualified
crossing includes ``spare_b04_sdff0`` (section 14.2). The testbench runs
the job-done tests of section 14.2, and the three job-done faults of that
section are fault entries of both ECO configurations.

The frozen check compares the ECO's final DEF with release 1.3's final DEF
of the grade and keeps the ports, base layers, outline, pins, pin order and
clock tree. Only the six used spare flops are excepted, as new sinks of the
clock trees. The goals allow no cell added, removed, moved or resized, and
record the number of nets rerouted. A first run of the frozen check and
goals alone (``--only frozen,goals``) on the first 1,060 MHz ECO layout
counted 0 cells added, 0 removed, 0 moved, 0 resized and 89 nets rerouted.
All seven frozen items passed, and the clock tree allowed the 6 listed
sinks.

``scripts/mask_diff.py`` lists the changed masks by a layer-by-layer XOR
of release 1.3's top GDS and the ECO's, with the windows that hold a
changed shape. Only M1 to M9 and V1 to V8 may differ. A difference in any
other layer fails, and so do a layer that the kit's layer maps do not name
and an input that cannot be read. DRC runs on every window that holds a
changed shape: ``make eco-drc-windows`` runs sign-off's DRC under the
further seeds that the grade needs, whose draws together with the whole
run's hold every such window, and ``scripts/drc_windows.py`` fails on a
changed window that no run drew.
