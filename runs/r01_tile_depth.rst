.. ============================================================================
.. r01_tile_depth.rst : first tile synthesis and the multiplier depth
.. ============================================================================

=====================================
R01: first tile synthesis, MUL_STAGES
=====================================

The tile was synthesized alone at each accepted multiplier depth, on the SS
corner with LVT and RVT cells and a 943 ps clock, to set MUL_STAGES nearest
the planned 26,000 cells a tile. The RTL was that of commit 4ac0acc.

======== ====== ========= ===================== =====================
Depth    Cells  Registers Worst reg-to-reg (ps) Batch cycles (tile)
======== ====== ========= ===================== =====================
4        12,636 1,959     +71                   722
5        12,760 2,098     +79                   768
6        13,241 2,233     +84                   814
======== ====== ========= ===================== =====================

No depth comes near the estimate. The multiplier itself is 3,700 to 3,800
cells at every depth, and depth changes the tile by only about 600 cells.
Depth 6 is nearest and was chosen. The planned tile size is corrected to
about 14,000 cells instead of padding the design, and the tile outline
and die follow from it (67.6 um instead of about 130 um of tile width).

The cost of depth 6 is 46 cycles a batch against depth 5. The workload run
measures 818 cycles a batch at depth 6 against the bound of 900, and the
inversion finishes 223 cycles after its operand against the bound of 230.

Not checked in this run: timing with scan flops, wires or clock tree.
