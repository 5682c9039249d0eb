.. ============================================================================
.. r02_tile_strap.rst : placed tile timing and the tile_id strap
.. ============================================================================

===========================================
R02 and R03: placed tile and the strap path
===========================================

The first placed tile at depth 6 (R02, RTL of commit 4ac0acc) missed setup
at SS by 19.3 ps, with ideal clocks and placement wires. Every one of the
ten worst paths started at the ``tile_id`` strap, which was not registered
in the tile, and ran through about twelve cells of its decode into the
multiplier operands and the prefix write data::

    tile_id[2] -> prefix_wdata[25]      -19.26
    tile_id[2] -> u_mul_a.a_q[27]       -15.74
    tile_id[2] -> u_mul_a.a_q[13]       -14.81

The strap is tied by the top and never changes, but it carried the lane
port budget of 600 ps. The fix samples the strap every cycle into a register
inside the tile (commit e16439e), so the decode starts from a flop. No
timing exception was added.

============== ============ ============
Figure         R02          R03
============== ============ ============
WNS (ps)       -19.3        +35.9
TNS (ps)       -160.0       0.0
Worst path     strap decode multiplier A partial products
Placed cells   15,248       15,350
Slices in 2 um 100%         100%
============== ============ ============

The worst paths of R03 are the multiplier's first stage, from the operand
registers into the byte-slice partial products (``u_mul_a.b_q[18]`` to
``u_mul_a.partial_q[2][38]``, +35.9 ps). The clock tree, hold and routing
were not run in these placements.
