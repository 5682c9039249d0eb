.. ============================================================================
.. r06_tile_signoff.rst : first full pass of the tile to sign-off
.. ============================================================================

=====================================
R06: tile to GDS and sign-off
=====================================

The tile was taken from its placed database through the clock tree, repair at
SS and FF, global and detailed routing, fill and GDS, and the sign-off command
ran whole on it (``signoff run signoff/gpe_tile.toml``).

The first whole run (commit before 387b0c5, flow then uncommitted) failed four
checks::

    OPEN  structure    fail unread_input: 39 unread inputs not listed
    OPEN  electrical   fail port_buffers: scan_out[0] .. scan_out[3] meet logic with no buffer
    OPEN  drc          fail rule/V0.M1.AUX.3: 4 markers
    OPEN  ir           fail drop/VDD: 0.537 % (at most 0.5); drop/VSS: 0.541 %

The causes and fixes:

- The backward pass reads only the d half of the pair word, and every word is
  canonical (below p < 2^31), so bit 31 of each half has no reader. These 39
  inputs are listed with their reasons, and the RTL is unchanged.
- The scan outputs came straight from flops. The clock-tree stage now puts a
  buffer on each port.
- The M1 via markers came from router wires on M1. Detailed routing starts at M2.
- The drop was highest at the clock root, under M5 straps 10.8 um apart. The
  straps are now 8.1 um apart, and the floorplan keeps the M5 pins clear of them.

The second whole run passed every check except ``record``, which needed the
figures in ``runs/signoff.csv``. After a run with ``--record`` (commit 0db3dfb),
the whole run ended::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS gpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

============================== ============= =============
Figure                         First run     Passing run
============================== ============= =============
Setup slack, SS (ps)           +39.1         +40.0
Hold slack, FF (ps)            +10.3         +10.1
IR drop (% of supply)          0.541         0.467
Router violations              4 (DRC)       0
Placed cells                   not recorded  16,338
Utilization                    not recorded  76.1%
Clock skew / clock slew (ps)   not recorded  13.0 / 30.6
Power at TT, workload (mW)     5.08          5.15
============================== ============= =============

The mean register arrival from the tile's clock pin is 164 ps at SS, 120 ps
at TT and 95 ps at FF, read from the timing views without an input driver;
the top balances its own registers to it. The ECO stage (``flow/tile/eco.tcl``)
was tried once on a scratch copy and is not part of the flow, since nothing
was left to fix. After routing, 1,123 of the 1,124 slice registers are within
2 um of their sites (99.9%).

.. image:: ../doc/images/gpe_tile_routed.png
   :width: 400
   :alt: routed gpe_tile, 67.6 x 42.1 um

The routed tile of the passing run, drawn from its final DEF by
``make tile-picture``: multiplier A in the north half, B in the south half,
exchange inputs on the north edge and outputs on the south edge.
