=================================
Ventotene-GPE Integration Notes
=================================

Ventotene-GPE is delivered as one hardened block, ``gpe_top``, which contains
eight hardened instances of ``gpe_tile`` and 16 SRAM macros. The prover die
carries four such engines. These notes give what chip integration needs to
place, connect, clock, power, test and drive the block. Ports and registers
are specified in the Ventotene-GPE Interface Specification and the function,
floorplan and budgets in the Ventotene-GPE Specification.

1. Hand-off Views
=================

The views listed in the table below are built by the Makefile from a clean
checkout and the installed tools. None of them is kept in the repository.

==========================  ===============  ==================================================
View                        Levels           Content
==========================  ===============  ==================================================
GDS                         tile, top        Layout, the top merged with the tiles and SRAMs
LEF                         tile, top        Abstract: outline, pins, obstructions, supply pins
Liberty                     tile, top        Timing models at SS (0.63 V, 100 C) and at FF
Netlist                     tile, top        Verilog after routing, with scan chains
SPEF                        tile, top        Extracted parasitics at SS and FF
SDC                         tile, top        One file a mode, ``func`` and ``shift``
Databases                   tile, top        Routed layout databases
Slice-placement script      tile             The script and its committed map of register sites
Run records                 tile, top        The runs table and a record of each run that
                                             decided something (runs/)
==========================  ===============  ==================================================

2. Outline, Pins and Layers
===========================

The block is a rectangle of 121.392 x 402.570 um (top flow, floorplan). The
outline that counts is the one in the LEF. The pin sides are given in the
table below. Pins on the west and east edges are on M4, and pins on the north
and south edges are on M5.

=====  ============================================================================
Edge   Ports
=====  ============================================================================
West   ``s_axis_tdata`` (each tile's 64 bits level with its lane, tile 0 in the
       north), ``s_axis_tvalid``, ``s_axis_tready`` and ``s_axis_tlast`` at the
       north end, ``clk`` and ``rst_n`` at the middle
East   ``m_axis_tdata`` (each tile's 32 bits level with its lane),
       ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast`` at the north end
North  AHB-Lite ports, ``fclk``, ``frst_n``
South  ``scan_en``, ``scan_in``, ``scan_out``
=====  ============================================================================

The block routes signals up to M7 and uses M8 and M9 for its power grid, so
chip routing must not cross it on M1 to M9. The input stream comes from a DMA
across the die and the output stream goes to the NTT engine that abuts the
block on the east.

3. Clocks, Resets and Port Timing
=================================

The clocks to provide are listed in the table below. ``clk`` and ``fclk``
are asynchronous to each other. No phase relation between them is assumed.

=====  ======  ==========  =======================================
Clock  Mode    Period      Notes
=====  ======  ==========  =======================================
clk    func    0.943 ns    Core, streams and SRAMs
fclk   func    2.0 ns      AHB-Lite
clk    shift   5.0 ns      Scan shift, ``scan_en`` = 1
fclk   shift   5.0 ns      Scan shift, ``scan_en`` = 1
=====  ======  ==========  =======================================

Both resets are active low and may be asserted and released at any time,
because each has its own synchronizer. Each clock must run while its reset is
low, and the minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``fclk``
cycles for ``frst_n``. The effect of each reset is specified in the
Ventotene-GPE Interface Specification, section 4.

The port budgets that the block is built to are given in the table below.
The surrounding logic must meet the complementary budgets.

==============  ================================  ==================================
Ports           Budget taken outside the block    Reason
==============  ================================  ==================================
``s_axis_*``    470 ps of the 943 ps period       The DMA is across the die
``m_axis_*``    380 ps of the 943 ps period       The NTT engine abuts the block
AHB-Lite        1.0 ns each way of 2.0 ns         Fabric bus
==============  ================================  ==================================

The stream outputs, including ``s_axis_tready``, come from registers.
``hrdata`` does not. It is driven from the AHB address-phase registers and
the register file through the read multiplexer, within the 1.0 ns output
budget. ``hreadyout`` and ``hresp`` are decoded from the two registers of
the ERROR response. In the ``func`` mode the block's SDC gives the scan ports
multicycle paths, for the reason given in the Ventotene-GPE Specification,
section 8.2.

4. Power
========

The block has one supply, VDD, and one ground, VSS. The power is estimated at
120 to 180 mW, of which 80 mW is in the SRAMs at 6 mW for each 256x64 macro
and 4 mW for each 256x32 macro. These figures are estimates until the workload
run gives the activity.

Each rail is fed from a bump array at 50 um pitch, centred on the outline,
with the VSS array half a pitch off the VDD array in both directions. Over
121.392 x 402.570 um this gives 27 VDD bumps in three columns of nine and 16
VSS bumps in two columns of eight. Each bump is a 16 um pad, and its feed
points lie along the M9 straps of its rail under the pad. The static IR-drop
limit of 3% per rail is shared as 2.5% in the top grid and 0.5% in the tile
grid, and covers the drop from the bumps to the cells. The package and chip drop to the
bumps is outside that limit.

5. Scan
=======

The block has 33 scan chains, all shifted in the ``shift`` mode with
``scan_en`` = 1. The chains are listed in the table below. Chain lengths
follow from the placed design. Each tile contributes 566 or 567 flops to each
of its four chains (tile flow, scan stitch). The top's share follows from the
top's scan stitch.

=============  ======  =======================================================
Chains         Clock   Content
=============  ======  =======================================================
0 to 31        clk     Chain 4t + k runs through chain k of tile t and a share
                       of the top's own ``clk`` flops
32             fclk    The top's ``fclk`` flops
=============  ======  =======================================================

No chain mixes clocks. Clock gates are transparent while ``scan_en`` is 1.

6. Operation
============

6.1 Starting a job
------------------

A job is started as follows:

1. Write SEED and JOB_BATCHES (JOB_BATCHES = 0 for a job without end).
2. Read STATUS until CONFIG_PENDING (bit 4) reads 0.
3. Stream the batches on the input stream, 256 beats a batch, and take the
   results from the output stream.

The job starts at its first accepted beat. With JOB_BATCHES greater than 0
the next accepted beat after the last batch starts a new job with the values
then held. A change of SEED or JOB_BATCHES for the next job is therefore
written, and CONFIG_PENDING awaited, before the first beat of that job is
offered. Because ``s_axis_tready`` is registered, it can still be 1 for one
cycle after a write has raised the core's copy of CONFIG_PENDING, and a beat
offered then would start the job with the old values. A job without end is
ended by a core reset. BUSY (bit 3) is 1 while a batch is in progress.

A batch takes 818 cycles of ``clk`` at full rate (workload run of the
sign-off bench), against a bound of 900.

6.2 Reading the carry and the flags
-----------------------------------

BATCHES_DONE, CARRY_NUM and CARRY_DEN are updated together when the last
output beat of a batch is accepted. Read CARRY_NUM first and then CARRY_DEN,
which returns the denominator that belongs to the numerator just read. The
sticky flags ZERO_DEN, NONCANON and FRAMING in STATUS are cleared by writing 1
to their bits.

7. Status
=========

The sign-off status of each level, the measured figures and the checks that
are still open are kept in the README.
