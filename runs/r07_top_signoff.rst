.. ============================================================================
.. r07_top_signoff.rst : first full pass of the top to sign-off
.. ============================================================================

=====================================
R07 and R08: top to GDS and sign-off
=====================================

The top was taken through scan stitching (33 chains), the clock tree balanced
to the tiles' register arrival, routing on M2 to M7, fill and GDS with the
routed tile merged, and the sign-off command ran whole on it with the tile's
passing run (R06) in place.

The first whole run (commit 514a7a6) passed slack, clocks, drc, lvs, ir and
the rest, and failed four items::

    OPEN  structure  fail unread_input: htrans[0]
    OPEN  crossings  fail other/rst_n: rst_n, frst_n: matches no crossing ...
    OPEN  equiv      fail macros: 32 of 3880 macro inputs differ: u_lane[7].u_tile/scan_in[0] ...
    OPEN  rtl        fail macros: 32 of 3880 macro inputs differ from the RTL ...

The chains had run from each scan_in port through the top's flops into the
tile, so the tile's scan inputs no longer matched the RTL, which ties them to
the ports. The top's flops now follow each tile's chain, between its scan_out
and the port's buffer. htrans[0] is listed as unread with its reason, and the
crossing entry for the resets in the shift mode, which sign-off does not
search, was removed.

The flow's own constraints also needed two fixes, although sign-off's modes
were not affected: the crossing bounds covered the scan-enable pins of the
fclk handshake flops (-1,857 ps from scan_en), and scan_en's hold multicycle
counted clk cycles against fclk flops (-3.6 to -3.9 ns at 284 pins), which
the repair could never meet. The bounds now end on data pins, and scan_en
has a maximum delay into fclk.

The figures before and after are given in the table below.

============================== ================= =============
Figure                         First run         Passing run
============================== ================= =============
Flow setup at SS (ps)          -1,808            +29.6
Flow hold at SS / FF (ps)      -3,616 / -3,872   +13.4 / +4.9
Sign-off setup at SS (ps)      +48.5             +25.6
Sign-off hold at FF (ps)       +9.4              +7.5
Hold buffers at the top        4,475             4,828
SRAM clock early at SS (ps)    80.5 to 100.4     82.5 to 92.7
IR drop (% of supply)          1.48              1.36
Power at TT, workload (mW)     174.7             174.6
============================== ================= =============

The hold buffers (1,141 at the clock tree and 3,687 at global route in the
passing run) sit mostly on the stream inputs, the scan inputs of the shift
paths and the tile exchange outputs; fewer of them is open work.

With ``--record`` (commit 32d9f41) the whole run passed every check, and the
next whole run (R08, commit a039e69), which compares the recorded figures,
ended::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS gpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked in full: the DRC deck ran on 107 of the top die's 533 windows
(sign-off's own draw; ``--seed`` draws others), the SRAMs have no layout in
the kit and are black boxes in DRC and LVS, and the kit has no LVS deck, so
LVS traced metal and vias to the cells' pins without extracting devices.

The project's own checks on the same layouts: flat timing with each tile's
netlist and SPEF (func setup +29.8 ps at SS, hold +4.0 ps at FF; shift hold
+9.4 ps at FF), scan shift through all 33 chains (714 or 715 flops on clk,
388 on fclk), SLVT 0.00% of the top's cells. The top's registers arrive
6.8 ps after the tiles' at SS. The SRAM models are typical only, so the
SRAM clock offsets and the paths through the SRAMs are estimates.
