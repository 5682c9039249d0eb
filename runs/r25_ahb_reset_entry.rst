.. ============================================================================
.. r25_ahb_reset_entry.rst : layouts of the repaired register block
.. ============================================================================

==================================================
R25: layouts of the repaired AHB-Lite reset entry
==================================================

The register block gave OKAY to an AHB-Lite transfer whose address phase
was sampled at the second ``fclk`` edge after ``frst_n`` falls, although
its data phase ends at the third edge, where every register takes its
reset value. A read returned the value from before the reset and a write
was lost. The address-phase registers were loaded with the synchronized
reset as it stood before the sampling edge, and ``hreadyout`` and
``hresp`` came from those registers alone. Commit 953610f adds the
synchronized reset in the data phase to the response, so that transfer
gets the two-cycle ERROR response with ``hrdata`` 0. No flop is added and
the release side is unchanged. The tiles are unchanged.

This run laid out the top of both grades again from its floorplan with
``make tile-final tile-views top-final top-views`` (``THREADS=6``, and
``GRADE=1250``), then ran ``make signoff SIGNOFF_FLAGS=--record`` and
``make signoff-1250 SIGNOFF_FLAGS=--record``: the whole sign-off of tile
and top, then every own check. The layouts are those of commit d189469
and the sign-off runs read the testbench of commit 17f0c7a. Both tiles
came out byte for byte as release 1.3's (SHA-256 ``2cc9dc04…`` and
``207cd5d2…``). The final top DEFs are ``14b6f2c0…`` (1,060 MHz) and
``ef54f521…`` (1,250 MHz).

The four sign-off lines::

    SIGNOFF PASS gpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gpe_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS gpe_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gpe_top_1250 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

The tops' only open item is the outline goal of the locked limits
(``die_area_um2`` at most 44,000 um², against 48,868.8 um² at release
1.3's outline), which belongs to the deferred area recovery and is listed
in ``signoff/pending``. No top of this run is signed off.

1. The test
===========

``ahb_reset_entry``, chained onto the ``fabric_reset`` run of both grades,
reads and writes each of the eight registers with a word transfer sampled
at exactly the second ``fclk`` edge after ``frst_n`` falls, alone and after
a transfer at the first edge, with ``frst_n`` falling at a seeded point of
the ``fclk`` cycle (32 fabric resets). On the RTL before the repair (commit
05f10a1) the run fails::

    ERROR 17738.7 ns [...]: AHB  read 00 at fclk 8869: OKAY, expected ERROR
    ERROR 17740.7 ns [...]: SEED read sampled at edge 2 after frst_n fell: data phase (hreadyout hresp hrdata) 1 0 346e108c to edge 3; expected 0 1 00000000 to edge 3, 1 1 00000000 to edge 4
    ERROR 17878.7 ns [...]: AHB write 00 at fclk 8939: OKAY, expected ERROR
    BENCH FAIL: 20 errors

On the repaired RTL it passes in both grades, and the bench passes 16 of
16 items on the RTL and the netlists. Mutants are 28 of 30 and 18 of 20,
with the survivors 8, 27, 94 and 107 of earlier runs. No mutant of these
draws falls in the new response terms. Coverage is 99.9% of lines and
99.7% of branches, and the six fault entries are each caught.

2. Flat setup at 1,250 MHz
==========================

The first 1,250 MHz layout of the repaired RTL (flow constraints as in
R24) passed sign-off's own timing in the flow at +0.02 ps, but flat timing
at SS failed::

    u_out_collector.g_output[7].u_output_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)  968.13  973.68   -5.54 (VIOLATED)
    u_ctrl.batches_done[21]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R) 1037.61 1040.81   -3.20 (VIOLATED)

Both paths start at ``m_axis_tready``, whose pin is near lane 0, and end
at lane 7's output clock gate or a count register after a 340 um wire.
Flat timing launches the input from the mean register arrival with the
tiles' registers counted (364.7 ps), the top from its own (359.2 ps), so
the flat path is 5.5 ps worse, as R20 found for the stream inputs. The
routed repair had closed the path to exactly zero. Two changes of the
routed repair were tried on the same global route and did not close it: a
setup margin of 10 ps (+1.0 ps in the flow) and gate cloning with cell
moves (+1.0 ps). Commit d189469 gives ``m_axis_tready`` the stream inputs'
layout margin of 12 ps in the grade's flow constraints, so every stage
repairs it against 392 ps of input delay; the sign-off constraints keep
380 ps. The layout from the floorplan then gave +8.5 ps of flat setup at
SS.

3. Before and after
===================

R24 is the layout of the RTL before the repair. Slack is sign-off's, at SS
for setup and at FF for hold.

======================================  ==============  ==============  ===============  ===============
Figure                                  1,060 MHz, R24  R25             1,250 MHz, R24   R25
======================================  ==============  ==============  ===============  ===============
Top setup slack at SS                   +70.7 ps        +70.6 ps        +20.2 ps         +11.9 ps
Top hold slack at FF                    +6.9 ps         +7.3 ps         +6.1 ps          +7.3 ps
Flat setup at SS, func                  +22.4 ps        +22.4 ps        +17.2 ps         +8.5 ps
Flat hold at FF, func / shift           +8.0 / +8.0 ps  +8.1 / +8.1 ps  +8.1 / +8.3 ps   +8.1 / +8.3 ps
SRAM clock early, SS                    88.5 to 93.4    86.5 to 93.9    83.8 to 97.9     82.3 to 97.5
SRAM clock early, FF                    at least 49.4   at least 45.7   at least 51.1    at least 46.1
Worst clock pin, SS / FF                52.7 / 38.4 ps  52.7 / 45.0 ps  52.3 / 41.7 ps   50.0 / 44.3 ps
Top hold buffers                        728             516             389              670
Top synthesized cells                   14,679          14,674          14,781           14,758
Top placed logic cells                  23,963          23,708          24,075           24,675
Top cell area                           3,539.6 um²     3,525.2 um²     3,576.0 um²      3,649.1 um²
Top power at TT                         174.3 mW        174.6 mW        208.9 mW         209.1 mW
Top IR drop, worse rail                 1.417%          1.535%          1.687%           1.607%
Top chain lengths                       716 or 717,     as R24          716 or 717,      as R24
                                        397                             397
Batch cycles                            818             818             818              818
======================================  ==============  ==============  ===============  ===============

The 1,060 MHz top has 516 hold buffers, 421 of them on the stream inputs,
against R24's 728 with 636 there. The 1,250 MHz top has 670, 618 of them
on the stream inputs, against R24's 389. The netlists differ only in the
register block, so the count moves this much between layouts of nearly
the same netlist. The 1,250 MHz top's setup slack at SS fell from +20.2 to
+11.9 ps, on the stream inputs, which the layout repairs against 12 ps
more input delay than sign-off, and its cell area grew 2%.

4. Not run, and weaknesses
==========================

- DRC of each top ran on sign-off's draw of 107 of its 533 windows, with no
  further seed.
- The SRAM figures rest on typical-only models and the kit has no LVS deck,
  as before.
- The bench's register model takes the reset values at the ``fclk`` edge
  at which ``frst_n`` is driven low, two edges before the RTL does. No
  transfer of the other tests completes in those edges, because the bench
  holds its transfer queue during a fabric reset, and the new test checks
  its own transfers outside the model. A read that completes in those
  edges would be checked against the reset values.
- The write at the first edge after the fall is checked for its OKAY
  response alone. Its effect lasts one cycle, until the reset, and no
  register shows it afterwards.
