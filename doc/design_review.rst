=============================
Ventotene-GPE Design Review
=============================

The architecture was reviewed before design work by reviewers who had no part
in it and who worked concrete cases through it: area and pins against the
floorplan, timing budgets across the hierarchy and corners, the clock and
power plans, and the design's own hazards. A second review covered the
interface of the register block and the two clock domains. Every fault found
is listed in section 1 with the fix now in the Ventotene-GPE Specification
and Ventotene-GPE Interface Specification, and with the test or run that
covers it.

The testbench runs named below are runs of the top-level testbench, selected
by the plusarg ``test=NAME``. Runs marked "not run yet" need a routed design
or a sign-off run, which the first full pass provides. The results of every
run are kept in the README and in runs/.

1. Findings
===========

The findings are listed in the table below. Severity is high where results
would be wrong or a target missed in normal operation, medium where a
reset, an error case or a corner of the interface would go wrong, and low
where a budget or structure was unsound without a functional fault.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The SRAM simulation models of the platform OR every write into the old
       word and start unknown. The second batch reads the OR of two batches,
       so every simulation fails.
     - high
     - The project writes its own models of both macros (plain overwrite,
       unknown read while ce_in is low) and uses them in every simulation.
     - ``test=workload``, two batches writing different data to the same SRAM
       addresses, on RTL. The same run on the netlist is not run yet.
   * - DR-02
     - SEED is written and the core alone is reset. The core's copy returns
       to 1 and nothing sends it again. Row 0 gives 1 while SEED reads back
       5. Power-up with SEED written after both resets fails the same
       way.
     - high
     - A job latches SEED and JOB_BATCHES at its first accepted beat. After
       either reset the configuration is sent again, CONFIG_PENDING shows it,
       and s_axis_tready stays low until the core holds it.
     - ``test=core_reset`` (core reset mid-job, then a new job checked
       against SEED), ``test=both_resets`` (SEED written after both resets).
   * - DR-03
     - SRAM clock pins and top registers balanced to the tile clock pin run
       one tile insertion delay (about 250 to 300 ps at SS) ahead of the tile
       registers. SRAM read data into the tile and about 1,400 top-to-tile
       bits miss hold.
     - high
     - Top registers are balanced to the arrival at the tile registers. The
       SRAM clock pins alone run early by a fixed 80 to 100 ps at SS, inside
       a window of about 35 to 180 ps, and the tile constraints state it.
     - Flat timing across the hierarchy at SS and FF, and the top's hold
       buffer count in runs/. Not run yet.
   * - DR-04
     - A one-cycle output stall in the backward pass. The SRAM output
       register cannot stop, so the word in flight is overwritten, a segment
       multiplies one d twice and skips the one before, and the prefix SRAM
       drops a row.
     - high
     - A one-word hold register at each tile read-data port keeps the word
       that arrives during the stall. The stall holds the address with ce
       high.
     - ``test=stalls`` (stalls of one cycle and of hundreds, from each of the
       eight beat phases and in the first and last backward cycle),
       ``test=backpressure``.
   * - DR-05
     - A fabric reset one cycle after the handshake raises its request
       clears the held word on the same edge, and the core captures a mix of
       old and new SEED bits. A core reset does the same to the report.
     - high
     - Only the request and acknowledge flags of the handshake are reset. The
       held data has no reset, and the receiver gets the old word or the new
       one.
     - ``test=cdc_resets`` (a reset of each side in each cycle of a transfer
       in each direction).
   * - DR-06
     - With 120 to 180 mW on about 0.073 mm², SRAM columns at 8 to 11 W/mm²
       and one feed point a bump, the top's drop scales to 2.7 to 3.7%, over
       its share of the 3% limit.
     - high
     - Feed points along the M9 straps under each 16 um pad, denser M7 and M8
       over the SRAM columns, a derived power estimate, and the limit shared
       as 2.5% top and 0.5% tile.
     - ``signoff run`` ir at the tile and top levels, with the power sources
       of the top configuration. Not run yet.
   * - DR-07
     - Tile 0 seeds its chains with the carry and also multiplies the carry
       from exch_in_l1 into its exclusive prefix. Row 0 gives SEED squared
       and every later tile is wrong.
     - medium
     - Tile 0 uses exch_in_l1 only as its chain seed, and its exclusive
       prefix stays (1, 1).
     - ``test=jobs`` (SEED other than 1 over several batches and jobs),
       ``test=model_vectors``.
   * - DR-08
     - The internal fabric reset outlasts frst_n by two fclk edges. A write
       in that window was answered OKAY with no wait state and dropped.
     - medium
     - Replaced by the fix of DR-15.
     - ``test=fabric_reset`` (a write and a read in the first cycle after
       frst_n rises, checked by read-back).
   * - DR-09
     - A gated flop whose enable is 0 or unknown during reset sees no clock
       edge and misses its synchronous reset (m_axis_tvalid unknown after
       power-up, a stale exchange valid after a core reset mid-exchange).
     - medium
     - The clock gate wrapper forces its enable on while its domain's reset
       is asserted.
     - The four-state simulation (no control output unknown after reset), and
       ``test=core_reset`` with a core reset during the exchange.
   * - DR-10
     - Eight 42 um lanes and seven 10 um channels need 406 um before the
       north band and margins, more than the 405 um die then planned.
     - medium
     - Channels are planned at 6 um (at most 10 um), the north band at about
       15 um, and the die at about 180 x 400 um, derived from synthesis.
     - The floorplan check in CI (outline, channel widths) and the placed
       top.
   * - DR-11
     - Nine top chains through tiles with four chains each forced chains in
       series, one of about 4,200 flops beside one of 500.
     - low
     - 33 top chains, chain 4t + k through chain k of tile t with a share of
       the top's clk flops, and chain 32 on fclk.
     - The scan shift simulation through every chain, and the chain lengths
       in the floorplan check.
   * - DR-12
     - The stage budget of 780 ps left out SDFHx1 clock-to-Q of up to 88 ps,
       setup of 25 ps, 5% on the unshared clock and the synchronous reset
       gate.
     - low
     - The stage budget is about 750 ps of logic at SS, derived in the
       Ventotene-GPE Specification, section 8.1.
     - Placed timing at SS with scan flops, clock gates, 5% OCV and
       uncertainty. Routed timing is not run yet.
   * - DR-13
     - Software writes SEED, the AHB write completes, and streaming starts
       at once. The core still holds the old SEED or JOB_BATCHES and starts
       the job with them.
     - high
     - CONFIG_PENDING is set by every write to SEED or JOB_BATCHES until the
       core acknowledges the latest values. Software starts a job only after
       it reads 0, and the core holds off the first beat of a new job while
       its copy is 1.
     - ``test=jobs``.
   * - DR-14
     - A batch completes between the reads of CARRY_NUM and CARRY_DEN, so
       software reads a numerator and a denominator of two different
       batches.
     - medium
     - A CARRY_NUM read loads a shadow of CARRY_DEN, which the next
       CARRY_DEN read returns. The read order is specified.
     - ``test=jobs``.
   * - DR-15
     - AHB writes during a fabric reset were accepted and lost, and the rule
       for the window after frst_n rises needed the raw reset in the register
       block.
     - medium
     - The response is decided by the synchronized fabric reset alone. While
       it is asserted every transfer gets the two-cycle ERROR response and
       has no effect.
     - ``test=fabric_reset``.
   * - DR-16
     - After a fabric reset alone, one section of the architecture let the core
       keep its configuration and another reset SEED to 1. The seed of the
       running and the next job was undefined.
     - medium
     - A running job continues with its latched values. No new job starts
       until the core holds the reset configuration.
     - ``test=fabric_reset``.

2. Checks That Held
===================

The reviewers also worked through the points below without finding a fault.
They are covered by the tests and runs listed in the table.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Covered by
   * - Batch budget of 731, 779 and 827 cycles at depths 4, 5 and 6
     - ``test=workload`` (``FIGURE batch_cycles``), the depth test
       (tests/depth/run.sh at MUL_STAGES 4 and 6)
   * - Inversion latency 37D + 4, within 230 cycles at depth 6
     - The tile's inversion assertion in every run, the depth test
   * - Arithmetic of every row, including row 0 of a segment, tile and batch,
       and cancellation of the Montgomery factors
     - ``test=model_vectors``, ``test=random``, the tile unit test
       (tests/tile/run.sh)
   * - Exchange schedule and interleaving with stalls mid-round
     - ``test=random``, ``test=stalls``
   * - Zero-denominator behaviour
     - ``test=zero_den``
   * - Reduction of p, 2p and 2^32 - 1, and framing
     - ``test=noncanon_framing``
   * - Pins per edge
     - The floorplan check in CI
   * - Exchange hop in one cycle (about 745 of 915 ps on the longest hop)
     - Placed timing at SS. Routed timing is not run yet.
