=============================
Ventotene-GPE Design Review
=============================

The architecture was reviewed before design work by reviewers who had no part
in it and who worked concrete cases through it: area and pins against the
floorplan, timing budgets across the hierarchy and corners, the clock and
power plans, and the design's own hazards. A second review covered the
interface of the register block and the two clock domains. Reading the
signed-off design later found the items DR-17 to DR-24: checks that did not
cover what they claimed, timing exceptions without a proof, and hold repair
well beyond its need. Every fault found is listed in section 1 with the fix
now in the Ventotene-GPE Specification and Ventotene-GPE Interface
Specification, the test or run that covers it and the state of that test or
run.

The testbench runs named below are runs of the top-level testbench, selected
by the plusarg ``test=NAME``. The status of every check, and the weaknesses
that the mutant analysis found, are given in section 3.

1. Findings
===========

The findings are listed in the table below. Severity is high where results
would be wrong or a target missed in normal operation, medium where a
reset, an error case or a corner of the interface would go wrong, and low
where a budget or structure was unsound without a functional fault.

.. list-table::
   :header-rows: 1
   :widths: 7 28 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and status
   * - DR-01
     - The SRAM simulation models of the platform OR every write into the old
       word and start unknown. The second batch reads the OR of two batches,
       so every simulation fails.
     - high
     - The project writes its own models of both macros (plain overwrite,
       unknown read while ce_in is low) and uses them in every simulation.
     - ``test=workload``, two batches writing different data to the same SRAM
       addresses. Passes on RTL, and on the synthesized and final netlists of
       both levels in sign-off's gate-level simulation (R06, R08).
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
       Both pass on RTL.
   * - DR-03
     - SRAM clock pins and top registers balanced to the tile clock pin run
       one tile insertion delay (about 250 to 300 ps at SS) ahead of the tile
       registers. SRAM read data into the tile and about 1,400 top-to-tile
       bits miss hold.
     - high
     - Top registers are balanced to the arrival at the tile registers. The
       SRAM clock pins alone run early by a fixed 80 to 100 ps at SS, inside
       a window of about 35 to 180 ps, and the tile constraints state it.
     - Flat timing across the hierarchy at SS and FF after the first routed
       top, and the top's hold buffer count in runs/. Flat timing passes in
       both modes at SS and FF, and the SRAM clocks run early by 80.4 to
       99.1 ps at SS (R10). The hold buffers are covered by DR-21.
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
       ``test=backpressure``, the stall run of the depth test at depths 4
       and 6. All pass on RTL.
   * - DR-05
     - A fabric reset one cycle after the handshake raises its request
       clears the held word on the same edge, and the core captures a mix of
       old and new SEED bits. A core reset does the same to the report.
     - high
     - Only the request and acknowledge flags of the handshake are reset. The
       held data has no reset, and the receiver gets the old word or the new
       one.
     - ``test=cdc_resets`` (a reset of each side in each cycle of a transfer
       in each direction). Passes on RTL.
   * - DR-06
     - With 120 to 180 mW on the die, SRAM columns at 8 to 11 W/mm² and one
       feed point a bump, the top's drop scales to 2.7 to 3.7%, over its
       share of the 3% limit.
     - high
     - Feed points along the M9 straps under each 16 um pad, denser M7 and M8
       over the SRAM columns, a derived power estimate, and the limit shared
       as 2.5% top and 0.5% tile.
     - ``signoff run`` ir at the tile and top levels, with the power sources
       of the top configuration. Passes: 0.467% in the tile (R06) and 1.36% at
       the top (R08).
   * - DR-07
     - Tile 0 seeds its chains with the carry and also multiplies the carry
       from exch_in_l1 into its exclusive prefix. Row 0 gives SEED squared
       and every later tile is wrong.
     - medium
     - Tile 0 uses exch_in_l1 only as its chain seed, and its exclusive
       prefix stays (1, 1).
     - ``test=jobs`` (SEED other than 1 over several batches and jobs),
       ``test=model_vectors``. Both pass on RTL.
   * - DR-08
     - The internal fabric reset outlasts frst_n by two fclk edges. A write
       in that window was answered OKAY with no wait state and dropped.
     - medium
     - Replaced by the fix of DR-15.
     - ``test=fabric_reset`` (a write and a read in the first cycle after
       frst_n rises, checked by read-back). Passes on RTL.
   * - DR-09
     - A gated flop whose enable is 0 or unknown during reset sees no clock
       edge and misses its synchronous reset (m_axis_tvalid unknown after
       power-up, a stale exchange valid after a core reset mid-exchange).
     - medium
     - The clock gate wrapper forces its enable on while its domain's reset
       is asserted.
     - ``test=core_reset`` with core resets mid-exchange and mid-inversion,
       which passes on RTL, and the four-state simulation, which checks
       every clock gate (DR-17) and passes on RTL.
   * - DR-10
     - Eight 42 um lanes and seven 10 um channels need 406 um before the
       north band and margins, more than the 405 um die then planned.
     - medium
     - Channels of 6 um (at most 10 um) and a north band of about 15 um. The
       die is derived from the synthesized tile and is 121.392 x 402.570 um.
     - The floorplan check in CI. The tile passes every item. The top passes
       the outline and every channel (6.024 um between tiles) but fails its
       die size item, which still compares against the plan's 180 x 400 um.
   * - DR-11
     - Nine top chains through tiles with four chains each forced chains in
       series, one of about 4,200 flops beside one of 500.
     - low
     - 33 top chains, chain 4t + k through chain k of tile t with a share of
       the top's clk flops, and chain 32 on fclk.
     - The scan shift simulation through every chain, and the chain lengths
       in the floorplan check. The placed tile's chains (566, 567, 566 and
       567 flops) pass both. The top's chains are not stitched yet.
   * - DR-12
     - The stage budget of 780 ps left out SDFHx1 clock-to-Q of up to 88 ps,
       setup of 25 ps, 5% on the unshared clock and the synchronous reset
       gate.
     - low
     - The stage budget is about 750 ps of logic at SS, derived in the
       Ventotene-GPE Specification, section 8.1.
     - Placed timing at SS with scan flops, clock gates, 5% OCV and
       uncertainty. The placed tile meets it with ideal clocks (tile flow,
       detailed placement: WNS +35.9 ps, TNS 0). Before the ``tile_id``
       strap was registered inside the tile, the strap's decode missed by
       19.3 ps. Routed, sign-off timing passes: tile +40.0 ps (R06), top
       +25.6 ps (R08).
   * - DR-13
     - Software writes SEED, the AHB write completes, and streaming starts
       at once. The core still holds the old SEED or JOB_BATCHES and starts
       the job with them.
     - high
     - CONFIG_PENDING is set by every write to SEED or JOB_BATCHES until the
       core acknowledges the latest values. Software starts a job only after
       it reads 0, and the core holds off the first beat of a new job while
       its copy is 1.
     - ``test=jobs``. Passes on RTL.
   * - DR-14
     - A batch completes between the reads of CARRY_NUM and CARRY_DEN, so
       software reads a numerator and a denominator of two different
       batches.
     - medium
     - A CARRY_NUM read loads a shadow of CARRY_DEN, which the next
       CARRY_DEN read returns. The read order is specified.
     - ``test=jobs``. Passes on RTL.
   * - DR-15
     - AHB writes during a fabric reset were accepted and lost, and the rule
       for the window after frst_n rises needed the raw reset in the register
       block.
     - medium
     - The response is decided by the synchronized fabric reset alone. While
       it is asserted every transfer gets the two-cycle ERROR response and
       has no effect.
     - ``test=fabric_reset``. Passes on RTL.
   * - DR-16
     - After a fabric reset alone, one section of the architecture let the core
       keep its configuration and another reset SEED to 1. The seed of the
       running and the next job was undefined.
     - medium
     - A running job continues with its latched values. No new job starts
       until the core holds the reset configuration.
     - ``test=fabric_reset``. Passes on RTL.

   * - DR-17
     - A clock gate without its reset override is closed in reset, because
       its enable comes from reset logic and is 0, so the flops behind it
       never see the reset edge. Where the enable is unknown instead,
       four-state simulation takes the unknown gated clock for an edge and
       resets the flops anyway. The four-state run passed with the override
       removed from every gate.
     - medium
     - The four-state simulation checks every clock gate cell, found by its
       module. Once the domain's reset has lasted its minimum length, the
       gate's latched enable must be 1 while that reset is held and never
       unknown afterwards. A run that finds no gate, or a gate it cannot
       check, fails.
     - ``make fourstate`` passes on RTL (463 gates checked).
       ``make fourstate-gate-selftest`` ties the carry register's gate out of
       reset and fails, naming ``u_exchange.u_carry_gate``, while no control
       output goes unknown. ``make fourstate-selftest`` still fails as it
       must on ``m_axis_tlast``.
   * - DR-18
     - The multicycles on ``scan_in`` in the functional mode (setup 5, hold
       4 on ``clk``, setup 2, hold 1 on ``fclk``) had no proof. A scan flop
       whose scan input reached its data while ``scan_en`` is low would
       change results within one cycle, untimed.
     - medium
     - The multicycles stay, with the bench run ``scan_noise`` as their
       check: two jobs of the workload with ``scan_en`` at 0 and every
       ``scan_in`` bit drawn at random at each edge of ``clk`` and ``fclk``,
       whose results must be bit-identical to the model.
     - ``test=scan_noise`` passes on RTL and, in sign-off's gate-level
       simulation, on the synthesized and final netlists of both levels.
       ``make scan-noise-selftest`` fails it on a patch that lets
       ``scan_in[5]`` into the stream. It is a test over drawn stimuli, not
       a proof.
   * - DR-19
     - The multicycles on ``scan_out`` in the functional mode rested on the
       ports being read only while shifting, which nothing checked. A
       receiver sampling at the ``clk`` rate would see chain ends that
       settle up to 1.3 ns after the edge.
     - medium
     - The tile's ``scan_out`` is timed in one ``clk`` cycle with a 600 ps
       budget, as for the lane outputs. Each top chain leaves through an
       AND with ``scan_en``, so no functional path reaches the top's
       ``scan_out``. Both multicycles are removed.
     - Sign-off timing of both levels in both modes, with no exception on
       the chain ends, and the scan shift simulation of all 33 top chains
       through the chain end gates (``make scan-top``). Both pass (R10).
   * - DR-20
     - The ``scan_en`` multicycles of the flow constraints (setup 5, hold 4
       to ``clk`` flops, 4,000 ps to ``fclk`` flops) had no check. A clock
       edge before ``scan_en`` has settled lets some flops shift while
       others capture. The scan shift bench changed ``scan_en`` 2.5 ns
       before an edge.
     - medium
     - The shift protocol is stated: clocks stopped low, ``scan_en``
       changed at least one shift period before the next rising edge. The
       scan shift bench follows it and asserts at every edge of ``clk`` and
       ``fclk`` that ``scan_en`` has been stable for 4.715 ns and 4.0 ns.
     - ``make scan-tile`` and ``make scan-top`` pass with the assertion.
       ``make scan-selftest`` fails it on a bench that restarts the clocks 1
       ns after the change, while every chain passes.
   * - DR-21
     - The top carried 4,828 hold buffers, about a sixth of its placed
       cells. The tree and route stages repaired every path to 10 ps and
       padded ends that already met it, scan hops crossed between gated
       branches, stream data needed 40 ps to its port registers, and the
       tile registers ran 7 to 14 ps ahead of the top's.
     - low
     - A margin only on paths into a tile, no padding, hold repaired on the
       extracted layout, chains that finish one clock net before the next,
       delay cells as the stream ports' buffers, and a buffer at each early
       tile clock pin to balance the tiles to the top at SS and FF
       (Ventotene-GPE Specification, sections 5.4, 6.4 and 8.3).
     - ``make top-hold-classes`` sorts the buffers by the paths they serve.
       4,828 before (R08 layout), 416 after (R10), with sign-off hold and
       flat timing passing at FF in both modes.
   * - DR-22
     - The outline was fixed at RTL freeze, but no limit held it, so a
       later flow change could grow the die unseen.
     - low
     - The locked limits hold the die area of each level as a goal: at most
       2,848 um² for the tile and 48,869 um² for the top.
     - Sign-off's goals check at both levels. The tile is 2,847.65 um² and
       the top 48,868.8 um² (R10).
   * - DR-23
     - The floorplan check matched figures within tolerances that the
       specification did not state, so the check, not the specification,
       set what passes.
     - low
     - Each tolerance is stated with its reason in the Ventotene-GPE
       Specification, section 6.5, which the script cites.
     - ``make fpcheck-tile fpcheck-top fpcheck-selftest`` pass with
       unchanged values (tile 12 items, top 26, self-test 33).
   * - DR-24
     - The surviving mutants were listed as 7, 28, 93 and 105 here and as
       7, 27, 93 and 106 elsewhere, and no list named the run it came from.
     - low
     - Every list is taken from one named mutant run (section 3.2), and
       the tile's survivors, listed nowhere before, are analysed too.
     - The mutant runs of the top and the tile in R10; the release run R13
       draws the same mutants and finds the same survivors.
   * - DR-25
     - The top's timing views were handed off without being read back. A
       view optimistic at a port would hide a miss in the chip's timing.
     - medium
     - The top's LEF and Liberty are timed under a wrapper with the
       functional constraints, one corner a session, and compared port by
       port with flat timing of the same layout. A port more than 2 ps
       optimistic fails.
     - ``make top-view-check`` passes at SS and FF (R11), and its self-test
       fails on a view with a pin removed and one setup lowered. The two
       asynchronous resets are reported and not judged, because their bound
       ignores clock latency, which no view can hold.
   * - DR-26
     - A whole sign-off run draws 107 of the top's 533 DRC windows, so most
       of the top's layout was never checked by the deck.
     - medium
     - The DRC check is run under further seeds on the release layout until
       their draws together cover the die, and any marker is fixed at its
       cause.
     - Sixteen draws on the release layout passed with no violation and
       covered 346 of the 533 windows: 299 of the 383 that hold the top's
       own cells and 47 of the 150 wholly over a tile or an SRAM (R12).
       Full coverage was not reached and stays open.

1.1 Speed grade at 1,250 MHz
----------------------------

The plan's speed grade at 1,250 MHz (``clk`` at 800 ps) was reviewed in the
same way, against the grade's limits and the figures of the release 1.0
layouts, taking the slack at 800 ps as the slack at 943 ps less 143 ps. The
findings are listed in the table below, with DR-27, which the grade's
first build found (R14). R14 holds the endpoint list and the fix of each
class, and R15 the grade's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 28 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and status
   * - SG-1
     - ``m_axis_tready`` reaches the collector's ``read_index`` and output
       clock gate enables with +42.6 ps at 943 ps, so -100 ps at 800 ps.
       The plan listed only ``s_axis_tvalid``, and an enable from a
       register cannot work, because the output register must load in the
       cycle in which ``m_axis_tready`` is seen.
     - high
     - ``m_axis_tready`` is the last select of the collector's load, which
       is formed for both of its values from registered state. The output
       clock gates and the FIFO stay as they are. Hold multiplexers in
       place of the gates were built and missed by 164 ps at the clock
       tree stage (R14).
     - The grade's top in ``func`` at SS: the path is +28.1 ps in the
       routed top's flow timing, and sign-off's slack check passes (R15).
       The bench runs ``backpressure`` and ``stalls`` pass on the locked
       testbench.
   * - SG-2
     - The plan's table of binding paths was incomplete: ``noncanon_event``
       (+37.8 ps), the feeder reduction into the lane registers (+62.4 ps)
       and tile stages 2 and 6 (+37 and +36 ps) all fail at 800 ps. Stage 1
       takes 816 ps with clock-to-Q, and skewing its capture clock by 38 ps
       moves the miss into stage 2.
     - high
     - Every SS endpoint under 173 ps at 943 ps is listed first, by class,
       for the tile, the top and flat timing (``make endpoint-list``), and
       each class gets its fix. Synthesis for 800 ps closed all but four
       classes. The multiplier's stages stay as built, and a layout step
       moves the slowest cells of the register paths under a margin to
       SLVT (2.1% of the tile's cells).
     - The endpoint list and the fix of each class in R14. The tile at
       +20.0 ps placed and +24.3 ps at sign-off, and sign-off of both
       levels of the grade (R15).
   * - SG-3
     - No locked check held the 230-cycle inversion bound: a register in
       the tile's operand multiplexers makes the inversion 260 cycles and
       the batch about 860, which pass the 900-cycle bound, and the RTL
       constant of the bound could move with the change.
     - medium
     - The grade's locked limits bound the batch at 665 ns (831 cycles),
       which leaves no room for a register in the result-to-operand loop.
       The loop gets none, and the batch stays at 818 cycles (654.4 ns).
     - The ``batch_ns`` goal of both levels of the grade, and the tile's
       inversion assertion in every run of the locked testbench (R15).
   * - SG-4
     - The tile and top port split used the top's fixed 600 ps share
       (250 ps for ``rst_n``), which leaves the tile 172 ps at 800 ps,
       while the released tile needs 190 to 230 ps at ``in_valid``,
       ``exch_in_l1``, ``out_result`` and ``scan_out`` (576 ps at
       ``rst_n``).
     - medium
     - The split is derived from the route delays measured on the release
       1.0 layouts (``make port-shares``): top 460 ps and tile 312 ps for
       every lane group, and ``rst_n`` kept at 250 ps, whose share the top
       uses 157 ps of. Every exchange leg fits with its one hop register.
     - Flat timing of the grade at SS and FF in both modes, and the views'
       read-back check of the grade (R15).
   * - DR-27
     - ``s_axis_tvalid`` reached the feeder's port clock gate enable through
       logic (+25.1 ps at 943 ps). At 800 ps the gate's clock pin, about
       200 ps ahead of the registers, and its 63 ps of setup left the path
       -126.8 ps at the clock tree stage of the grade's first build (R14),
       one of the two top paths that synthesis and repair could not close
       (the other is SG-1).
     - high
     - The gate's enable is the registered ``tready`` alone. The port
       register loads in every ready cycle, and ``port_valid``, which
       every reader already qualifies by, marks the beats. No cycle changes
       at the port (commit 22e1182).
     - The gate's enable now starts at a register, and the top's setup
       slack at 1,060 MHz rose from +23.0 to +50.6 ps (R15). The bench runs
       ``backpressure``, ``workload`` and ``random`` on the locked
       testbench, and the mutant runs, pass.

1.2 Interrupt ECO
-----------------

The plan's interrupt ECO for release 1.2 (Ventotene-GPE Specification,
section 12.2) was reviewed against the statement of work, the Ventotene-GPE
Interface Specification, the released RTL and flow scripts and the sign-off
command's description of its frozen check. The findings are listed in the
table below. R18 holds the ECO of both grades and the release run R19 its
sign-off. From release 1.3 the interrupt is part of the RTL, and the ECO's
configurations, frozen check and own checks are no longer built
(section 1.3).

.. list-table::
   :header-rows: 1
   :widths: 7 28 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and status
   * - EC-1
     - The frozen top's final database is filled, so the plan's free sites
       do not exist: six SDFHx1 flops and about 40 gates need about 350
       sites, at least 175 fillers must go, and a step that removes and
       refills every filler removes and adds thousands of cells, which
       fails goals of 20 removed and 200 added if the check counts filler.
     - high
     - Each new cell is placed at the nearest run of filler sites, only the
       fillers under it are removed, and only the gaps they leave are
       filled again. A first ``--only frozen,goals`` trial showed that the
       check counts no filler, so the goals count logic cells and no filler
       is excepted.
     - The frozen check and the goals of both ECO configurations: 42 and 40
       logic cells added, none removed or moved, with 190 and 181 fillers
       removed and 16 and 13 placed (R18). Passes in R19.
   * - EC-2
     - Taking the new read gates from the resynthesized cone changes the
       final gates of ``hrdata[3:0]``, so at least four released cells are
       removed and the placement check fails. A slew repair on an ``fclk``
       leaf that gains clock pins resizes a clock-tree cell, which nothing
       excepts.
     - high
     - The ECO only adds: the read terms, kept as a net of their own in the
       patched RTL, are ORed into the released drivers of ``hrdata[3:0]``
       ahead of their port buffers, and no logic cell is removed. Repair
       acts only on nets driven by new cells and on new loads, never on a
       clock net, and the new flops join existing leaves without a resize.
     - The frozen check (placement and clock tree, with the six flops
       excepted), the goals (0 removed, 0 resized) and the equivalence
       checks of the ECO netlist against the resynthesized patched RTL and
       the patched RTL, in both grades (R18, R19).
   * - EC-3
     - With BATCH_DONE and its enable set, ``frst_n`` falls after an
       ``fclk`` edge, the reset synchronizer asserts the internal reset two
       edges later and ``irq`` falls at the third edge, so ``irq`` is 1 for
       two to three cycles with ``frst_n`` low, against the plan's "0 while
       the fabric reset is asserted".
     - medium
     - ``irq`` is 0 from the third ``fclk`` rising edge after ``frst_n``
       falls until the reset is released, as the other fabric registers
       (Ventotene-GPE Interface Specification, section 4.2).
     - The testbench's interrupt monitor checks the rule at every ``fclk``
       edge of every run, and ``test=irq_resets`` asserts ``frst_n`` with
       ``irq`` high. ``irq`` falls at exactly the third edge. Passes.
   * - EC-4
     - ``rst_n`` falls so that the core reset lands just after a batch's
       last output beat is accepted: the report is pending, the reset
       clears it, no report word crosses, and BATCHES_DONE, the carry and
       BATCH_DONE never update although all 256 output beats were taken.
       Firmware that waits on the interrupt hangs. Release 1.1 behaves the
       same way.
     - medium
     - The ``clk`` cells are frozen, so the case is specified: a core reset
       from two ``clk`` cycles before a batch's last output beat is
       accepted until its report transfer completes can lose that report
       and BATCH_DONE, and firmware treats a core reset as the end of the
       job (Ventotene-GPE Interface Specification, section 3.5).
     - ``test=irq_window``: a core reset at every ``clk`` offset from 4
       cycles before to 50 after the last output beat. The report and
       BATCH_DONE were lost together at an offset of two cycles before, and
       arrived whole from one cycle before on, never one without the other.
       Passes.

1.3 Base-layer revision
-----------------------

The plan's base-layer revision for release 1.3 was reviewed in the same way
by a reviewer who had no part in it, against the statement of work, the
sign-off command's description of spare cells and metal-only changes, and
the flow scripts, constraints and run records of release 1.2. The findings
are listed in the table below. R20 is the revision's run record and R21 its
release run.

.. list-table::
   :header-rows: 1
   :widths: 7 28 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and status
   * - SP-1
     - One slew limit on the clock paths covers the flop, tile and SRAM
       clock pins, and the flop pins are built to 60 ps, so the limit is
       60 ps. The SRAM clock pins of the 1,250 MHz top reach 117.8 ps at
       SS (R15). An SRAM clock pin is about 25 fF, and at SS only a BUFx6f
       or BUFx12f at the pin stays under 60 ps. That buffer is 40 to 50 ps
       faster than the BUFx4 that drives the pin, so the SRAM clocks would
       run 130 to 140 ps early against the 80 to 100 ps that the tile's
       SRAM port delays assume. Taking the SRAM clocks from other taps to
       win the time back spread the offsets over 34 to 115 ps and needed
       1,661 hold buffers (R10).
     - high
     - All clock paths are limited to 60 ps in the constraints
       (``set_max_transition -clock_path``). Each SRAM clock branch has two
       stages: a fixed strong buffer at the SRAM clock pin and a first
       stage ahead of it, tuned within the slew limit. The window stays 80
       to 100 ps early at SS and at least 40 ps at FF (Ventotene-GPE
       Specification, section 6.4).
     - ``make clock-slew`` on the final tiles and tops of both grades, with
       all 16 SRAM clock pins judged at SS and FF in both modes.
       ``make sram-offset`` judges the SRAM clock window.
       ``make top-flat-timing`` at SS and FF in both modes, and the top's
       hold buffers by class (``make top-hold-classes``) against release
       1.2's 210 and 234, in the revision's run record R20. Status: every
       clock pin within 60 ps and the SRAM window met in both grades (R20,
       after the fixes listed there, and R21); the hold buffers grew to
       616 and 671.
   * - SP-2
     - Spares created during global placement exist when scan is stitched.
       The top's stitcher takes every SDFH cell and stops on a flop clocked
       by neither ``clk`` nor ``fclk``, so a spare flop with its clock tied
       stops the top flow. In the tile the spares are threaded into the
       chains and break them. Spares created later fail the floorplan
       check's item that puts every cell with a scan input on a chain.
     - high
     - Spares are created after scan stitching, at the top in a step after
       the stitch and in the tile ahead of the legalization of detailed
       placement, so no stitcher sees them. The floorplan check's chain
       item leaves ``spare_*`` cells out.
     - The floorplan check with the spares present, in CI
       (``make fpcheck-tile``, ``make fpcheck-top``) and on the routed
       layouts. The scan shift runs ``make scan-tile`` and
       ``make scan-top`` with the chain lengths of release 1.2 (chain 32
       at 394 flops). The floorplan check's self-test case with a spare
       flop stitched into a tile chain, which must fail. Status: passes in
       both grades (R20, R21).
   * - SP-3
     - Release 1.2's difference was 6 flops and 36 gates of 15 types with
       97 gate inputs. On two-input gates it needs about 61 merges and
       inverters for the non-inverting cells, about 70 to 80 gates in all.
       The planned 40 spare gates of the control band give 35 to 45
       merges, so a change of the interrupt's size could not be built from
       them.
     - medium
     - The band's count and types (NAND3, NOR3, AOI22, OAI22 and a
       multiplexer added) are derived by mapping release 1.2's difference
       onto the spare types.
     - A trial mapping of release 1.2's difference onto the band's spares,
       with the number of spares used of each type, in the revision's run
       record R20. Status: 62 gates and 6 flops of the band's 138 cells
       (R20); the mapping was not placed or routed.
   * - SP-4
     - The merge changes ``gpe_ahb_regs.sv``, ``gpe_top.sv`` and both
       testbench files, which the lock held as release 1.1's, so the first
       landing fails the lock check and no locked file can be mended.
       Rebuilds of earlier releases fail the same check once the testbench
       is locked again.
     - medium
     - The lock holds release 1.2's testbench (release 1.1's with the
       interrupt tests merged, as release 1.2 applied them), the model's
       vectors and the 15 unchanged RTL files. ``gpe_ahb_regs.sv`` and
       ``gpe_top.sv`` leave it. The merged RTL is proved equal to release
       1.2's patched sources (Ventotene-GPE Specification, section 12.3).
       Releases 1.0 to 1.2 stay buildable from their commits, and their
       sign-off fails only the lock check.
     - The lock check in CI on the first landing
       (``signoff run --only lock``), which passes on the merged sources
       (commit b285ea5). ``make rtl-equivalence`` gives EQUIVALENT in both
       directions, with 5,213 registers paired by name and 24 boxes
       compared at their pins, and its self-test finds each of the three
       interrupt faults unequal. Status: passed (R20, R21). The proof is
       retired since the control-logic repair, whose RTL differs from
       release 1.2's by design (Ventotene-GPE Specification, section 12.3).
   * - SP-5
     - Detailed placement releases FIRM cells to PLACED, and later
       legalizations in the clock-tree and routing stages move cells: 11 of
       the 1,124 slice registers of the 1,250 MHz tile ended more than 2 um
       from their sites (R15). At that rate about 2 of 200 spares would
       leave their sites and fail the group check.
     - low
     - Spares are created FIXED, and the floorplan check reads their status
       and fails on a spare that is not FIXED or lies more than 2 um from
       its planned site.
     - The floorplan check on the routed layouts of both grades, and its
       self-test case with a spare moved 3 um, which must fail. Status: all
       spares FIXED within 2 um of their sites at both levels of both
       grades (R20, R21).

1.4 Job-done ECO
----------------

The findings on the job-done ECO of release 1.4 (Ventotene-GPE
Specification, section 14) are listed in the table below. Run record R22
holds the ECO layouts of both grades.

.. list-table::
   :header-rows: 1
   :widths: 7 28 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and status
   * - ME-1
     - Bit 100 of the report word crosses from ``clk`` to ``fclk`` in two
       spare flops that keep their spare names. The constraints find the
       destination word of the crossing by the name
       ``*u_report_cdc*dst_data*``, and the sign-off configuration finds
       the held word by ``u_report_cdc.held*``. Neither matches
       ``spare_b05_sdff0`` or ``spare_b04_sdff0``, so the path into the
       new destination flop would be timed as a synchronous path between
       the asynchronous clocks, hold included, and sign-off would not take
       the new held bit for part of the qualified crossing.
     - high
     - The constraint patch adds ``spare_b05_sdff0`` to the
       ``clk``-to-``fclk`` crossing list of the ``func``, ``shift`` and
       flow constraints of both grades, with a maximum delay of one ``clk``
       period and no hold relation. The ECO's sign-off configurations add
       ``spare_b04_sdff0`` to the qualified crossing of the held words
       (Ventotene-GPE Specification, section 14.2).
     - Sign-off's crossings check and timing of both ECO tops, and the
       report tests of the ECO testbench (``test=job_done_sources``,
       ``job_done_jobs`` and ``job_done_resets``), in run record R22.
       Status: passes in both grades (R22): crossings 5 of 5 items, slack
       36 of 36, and the bench on RTL and netlist.
   * - ME-2
     - The six used flops are scan flops. Left with their scan pins tied,
       they would be off every chain and untested. Joined after a chain's
       ``scan_en`` gate, they would drive ``scan_out`` in the functional
       mode. The scan shift checks hold every chain to release 1.2's
       lengths and fail on a spare flop in a chain, so a stitched spare
       fails them unless they know it.
     - high
     - SE of each flop is on the nearest ``scan_en`` net. The three
       ``fclk`` flops go at the end of chain 32, between its last flop and
       the repeaters to its ``scan_en`` gate, in the order destination
       mark, JOB_DONE, JOB_DONE_ENABLE, and chain 32 grows from 394 to 397
       flops. The three ``clk`` flops go
       into the ``clk`` chain hop whose ends are nearest the band (ahead of
       ``u_report_cdc.held[7]`` in the 1,060 MHz top), and that chain
       grows by three. The scan checks take the new lengths and shift the
       flops that the mapping table lists (Ventotene-GPE Specification,
       section 14.4).
     - The scan shift runs of both ECO tops at the new lengths, and flat
       hold in the shift mode at FF, in run record R22. Status: passes
       (R22): chain 32 at 397 and chain 1 (1,060 MHz) at 718 or chain 2
       (1,250 MHz) at 717 flops shift in both grades, and flat hold in
       ``shift`` at FF is +6.6 and +6.9 ps.
   * - ME-3
     - The spare rule renamed a used spare without the prefix, so that the
       chain checks and the cell counts would take it as logic. The frozen
       check compares cells by name, so each renamed spare counts as one
       cell removed and one added, and the 34 used spares fail the goals
       of no cell added and none removed.
     - high
     - Used spares keep their names (Ventotene-GPE Specification, section
       13.4). The ECO's mapping table is the list of used spares. The
       floorplan check holds each of them to its rows (planned master,
       FIXED at its planned site, every signal pin on the table's net),
       and the spare lists, the scan checks and the SLVT count read the
       same table.
     - The frozen check and the goals of both ECO tops, and the floorplan
       check on the routed ECO tops with the mapping table, with its
       self-test case ``top_eco_used_input_off_its_net`` (a used spare's
       input on a net other than the table's), which must fail. Status:
       passes (R22). The frozen check passed 7 of 7 items and the goals
       counted 0 cells added, removed, moved and resized in both grades,
       with 89 and 90 nets rerouted and the clock tree allowing the 6
       listed sinks. The routed floorplan check held all 34 used spares to
       the table in both grades, and the self-test case fails as it
       must.
   * - ME-4
     - ``output_first_of_job`` is taken on ``out_accept`` with
       ``out_first``. Taking the job-end mark in the same way puts
       ``m_axis_tready`` into the new flop's cone, with a new load on the
       port's net and a new endpoint behind it. The collector's load from
       ``m_axis_tready`` was the binding path of the 1,250 MHz grade
       (SG-1), and a metal-only change can resize or add no cell to win
       the time back.
     - medium
     - ``output_last_of_job`` takes the mark while the collector's
       registered ``out_first`` is high. The load-side mark holds over that
       span, because the next batch is loaded only after beat 0 is
       accepted (Ventotene-GPE Specification, section 14.2).
     - Sign-off setup in ``func`` at SS of both ECO tops with the new
       endpoints, and the ``m_axis_tready`` path before and after, in run
       record R22. ``test=job_done_jobs`` holds each last output beat while
       the next batch loads. Status: passes (R22). Sign-off setup at SS is
       +66.7 and +18.5 ps (release 1.3: +66.7 and +17.0 ps), the worst new
       end +202.7 and +29.7 ps, and the ``m_axis_tready`` path is the same
       path as in release 1.3.
   * - ME-5
     - The router moves neighbouring wires and clock trunks of any net
       that it may route. Routing the ECO's nets in release 1.3's database
       would also move wires of nets that the ECO does not touch, clock
       trunks among them, so that changed shapes would spread beyond the
       ECO's nets, and the clock slew and hold of release 1.3 would no
       longer hold for the wires that moved.
     - medium
     - The pins are moved in release 1.3's database and the wires of every
       net whose pins changed are deleted. A scratch session makes every
       other signal net special, with its wires copied as special wires,
       and routes the touched nets alone. Only those nets' wiring is
       spliced into the connected DEF, so every other net's DEF text stays
       as released (Ventotene-GPE Specification, section 14.5).
     - The mask XOR's list of changed shapes, DRC on every window with a
       changed shape, and the clock-slew and hold checks of both ECO tops,
       in run record R22. Status: passes (R22). The 89 and 90 touched nets
       routed with 0 violations, the XOR found only M2 to M7 and V1 to V6
       changed, DRC passed on all 16 and 32 windows with a changed shape
       (the whole run's draw and 3 and 8 further seeds), and every clock
       pin stayed within 60 ps with hold at FF at least +4.9 ps.

1.5 Area recovery
-----------------

The findings on the plan's area recovery (a smaller top outline) are listed
in the table below. The area recovery itself is deferred: the top keeps
release 1.3's outline, and its outline goal of 44,000 um² is an open item
of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 28 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and status
   * - AR-1
     - A checker of the report's lifetime would have to watch
       ``u_report_cdc`` inside the design, which the sign-off bench may not
       reach, and a run that must fail cannot be a bench run.
     - high
     - The report word is held in the core from the accept of a batch's
       last output beat until the crossing loads it (Ventotene-GPE
       Interface Specification, section 5.2), so it has no lifetime bound
       to check. The case is tested from the ports instead.
     - ``test=report_hold`` (chained onto ``fabric_reset``), which fails on
       release 1.4's RTL and passes on the repaired RTL. The project check
       with an ``fclk`` self-test that the plan asked for was not built,
       since the bound it was to watch no longer exists. Status: the bench
       passes in both grades (R24).
   * - AR-2
     - The job-end mark is loaded while beat 0 of the next batch is in the
       output register, and a fabric reset held while a transfer is in
       flight lets the report take the next batch's carry and mark.
     - medium
     - Repaired in the RTL rather than exempted: the count, carry and mark
       of a batch are taken together at its last output accept and held
       (Ventotene-GPE Interface Specification, sections 5.2 and 5.3).
     - ``test=report_hold`` and the job-done tests (``job_done_sources``,
       ``job_done_jobs``, ``job_done_resets``) with the job-done fault of
       the load-side mark. Status: passes in both grades (R24).
   * - AR-3
     - Sign-off's DRC draw favours windows with top-level cells, so full
       coverage of a new outline takes many seeded runs.
     - high
     - Deferred with the area recovery.
     - Open. The layouts of R24 rest on sign-off's own draw of 107 of the
       533 windows of each top, with no further seed.
   * - AR-4
     - ``make signoff`` ran the RTL equivalence against release 1.2's
       sources and held the scan chains to release 1.2's lengths, and the
       merged RTL fails both.
     - medium
     - The equivalence is retired with its reason (Ventotene-GPE
       Specification, section 12.3), and the scan checks hold the chain
       lengths traced on the repaired RTL (chains 0 to 31 at 716 or 717,
       chain 32 at 397).
     - ``make signoff`` and ``make signoff-1250`` in R24. Status: the scan
       checks pass in both grades.
   * - AR-5
     - A width-only cut of the outline would put the outer VDD pads past
       the die edges.
     - medium
     - Deferred with the area recovery. The outline is unchanged, so every
       pad lies inside the die.
     - Open until an outline change. Sign-off's IR check passes on the
       unchanged outline in both grades (R24).

1.6 Control logic of release 1.4
--------------------------------

Reading release 1.4's RTL against the Ventotene-GPE Interface Specification
found the faults in the table below, four in the top's ``clk`` logic and
one in the register block on ``fclk``. Each test fails on the RTL before
its repair and passes on the repaired RTL, and is chained onto an existing
bench run.

.. list-table::
   :header-rows: 1
   :widths: 7 28 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and status
   * - CL-1
     - A report word that waits for the crossing (a fabric reset holding a
       flag-only transfer, or batches completing inside a long fabric
       reset) is formed from live registers when it is loaded, and takes
       one batch's count with the next batch's carry and job-end mark.
       JOB_DONE can be set while a job is still being output.
     - high
     - The count, carry and mark are taken at the batch's last output
       accept and held until the load; a later batch replaces count and
       carry and keeps a waiting mark (Ventotene-GPE Interface
       Specification, sections 3.4, 5.2 and 5.3).
     - ``test=report_hold``. Status: passes (R24).
   * - CL-2
     - ``s_axis_tready`` falls inside a started job's load when the core's
       copy of CONFIG_PENDING rises in the job's first cycles.
     - medium
     - The load window stays open from the job's first accepted beat
       (Ventotene-GPE Interface Specification, sections 2.1 and 5.1).
     - ``test=job_start_pending`` (chained onto ``cdc_resets``). Status:
       passes (R24).
   * - CL-3
     - STATUS.BUSY reads 0 for one read where one batch's last output beat
       and the next batch's first input beat are accepted at one edge.
     - medium
     - The count of batches in flight runs one cycle behind both streams
       (Ventotene-GPE Interface Specification, section 3.3).
     - ``test=busy_meetings`` (chained onto ``backpressure``). Status:
       passes (R24).
   * - CL-4
     - Both streams can transfer at the fourth ``clk`` edge after ``rst_n``
       falls, at which the feeder and the collector take their reset
       values.
     - medium
     - ``s_axis_tready`` and ``m_axis_tvalid`` are cleared from the reset
       synchronizer's output, one edge earlier (Ventotene-GPE Interface
       Specification, sections 4.1 and 4.2).
     - ``test=core_reset_streams`` (chained onto ``random``) and the
       stream monitors of every run. Status: passes (R24).
   * - CL-5
     - An AHB-Lite transfer whose address phase is sampled at the second
       ``fclk`` edge after ``frst_n`` falls, where the internal reset
       asserts, completes with OKAY at the third edge, where every register
       takes its reset value. A read returns the old value and a write is
       lost.
     - medium
     - A transfer in its data phase when the internal reset asserts gets
       the two-cycle ERROR response with ``hrdata`` 0 (Ventotene-GPE
       Interface Specification, sections 4.1 and 4.3).
     - ``test=ahb_reset_entry`` (chained onto ``fabric_reset``). Status:
       passes (R25).

2. Checks That Held
===================

The reviewers also worked through the points below without finding a fault.
The figures of the built design and the tests that cover each point are
given in the table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Covered by, and status
   * - Batch budget, planned at 731, 779 and 827 cycles at depths 4, 5 and
       6. The built tile takes 722, 768 and 814.
     - ``FIGURE batch_cycles`` of the workload run: 726 at depth 4 (depth
       test), 772 at depth 5 and 818 at depth 6 (sign-off bench). The tile
       test at depths 4, 5 and 6. All pass.
   * - Inversion latency within 230 cycles. The built tile can use the
       inverse 37D + 1 cycles after its operand, 223 cycles at depth 6.
     - The tile's inversion assertion in every run, the depth test and the
       tile test at depths 4, 5 and 6. All pass.
   * - Arithmetic of every row, including row 0 of a segment, tile and batch,
       and cancellation of the Montgomery factors
     - ``test=model_vectors``, ``test=random``, the tile test
       (tests/tile/run.sh) and its multiplier test at depths 4, 5 and 6. All
       pass.
   * - Exchange schedule and interleaving with stalls mid-round
     - ``test=random``, ``test=stalls``. Both pass.
   * - Zero-denominator behaviour
     - ``test=zero_den``, run with ``test=noncanon_framing`` in one bench
       run. Passes.
   * - Reduction of p, 2p and 2^32 - 1, and framing
     - ``test=noncanon_framing``, in the same run. Passes.
   * - Pins per edge
     - The floorplan check in CI. Passes at both levels.
   * - Exchange hop in one cycle (about 745 of 915 ps on the longest hop)
     - Placed timing of the top at SS with ideal clocks (top flow, global
       placement: WNS +41.2 ps, TNS 0). Routed, the top's sign-off setup slack is
       +25.6 ps (R08).

3. Verification Status
======================

3.1 Runs
--------

The tests and runs made on the design as built are listed in the table
below. The bench, mutant and coverage figures come from the whole sign-off
runs of the top in run R15, which gave the same figures in both speed
grades, and R24 gave them again on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test or run
     - Result
   * - Top-level testbench, twelve runs (thirteen tests, ``zero_den`` and
       ``noncanon_framing`` in one run), on the RTL of the top and the tile,
       and on the synthesized and final netlists of both levels
     - All pass
   * - Mutants, all
     - Top 28 of 30, tile 27 of 30 caught (bar 85%)
   * - Mutants, control
     - Top 18 of 20, tile 20 of 20 caught (bar 70%)
   * - Coverage
     - 99.9% of lines (806 of 807) and 99.7% of branches (343 of 344). The
       line missed is the default arm of the exchange operand select in
       ``gpe_tile``.
   * - Tile test and multiplier test at depths 4, 5 and 6 (tests/tile)
     - Pass, 12 batches and 40,037 products a depth
   * - Depth test, workload and stalls at depths 4 and 6 (tests/depth)
     - Pass
   * - Four-state simulation (tests/fourstate) and its self-tests
     - Passes with 463 clock gates checked, and fails as it must on an output
       register left out of reset and on a clock gate without its reset
       override. From release 1.3 the run (``make fourstate``) also checks
       that ``irq`` is known and 0 after reset, and
       ``make fourstate-irq-selftest`` must fail it on ``irq`` left out of
       the fabric reset
   * - Bench run ``scan_noise`` and its self-test
     - Passes on RTL and both netlists, and fails as it must on RTL that
       lets a scan input into the stream
   * - Scan shift simulation on the placed tile's four chains (tests/scan),
       with the ``scan_en`` protocol asserted at every clock edge, and its
       self-tests
     - Passes, chains of 566, 567, 566 and 567 flops. The self-tests fail as
       they must on a moved scan input, a truncated netlist and clock edges
       1 ns after ``scan_en`` changes
   * - Floorplan check in CI
     - Passes at both levels (tile 12 of 12 items, top 26 of 26). From
       release 1.3 it also compares the pins with release 1.2's tables and
       checks the spare groups (SP-2, SP-5)
   * - Equivalence of the stitched, placed tile netlist against the RTL,
       ``scan_en`` held at 0
     - Equivalent
   * - Sign-off runs of both levels: testbench on the netlists, equivalence,
       crossings, routed timing in both modes, DRC, LVS, IR drop
     - SIGNOFF PASS at both levels (R10), from a clean clone of the
       release 1.0 commit (R13), and at both levels of both speed grades
       (R15)
   * - Flat timing across the hierarchy (DR-03), one mode and one corner a
       session, and its self-test
     - Passes in both modes at SS and FF (R10, and both grades in R15)
   * - Scan shift simulation of the top's 33 chains on the stitched netlist
       (``make scan-top``)
     - Passes, chains of 714 or 715 flops on ``clk`` and 388 on ``fclk``,
       through the chain end gates. Chain 32 holds 394 flops from release
       1.2 (R19). From release 1.3 the flow stitches the interrupt's flops
       as every other ``fclk`` flop, and chain 32 must keep 394 flops
       (SP-2)
   * - The top's views against flat timing (DR-25), and its self-test
     - Passes at SS and FF (R11, and both grades in R15)
   * - Endpoint list by class at 943 ps for the 1,250 MHz grade (SG-2)
     - Every endpoint under 173 ps in one named class, none in "other" (R14)
   * - Clock slew at every clock tree pin, at SS and FF in both modes, and
       its self-test
     - Flop clock pins within 60 ps at both levels of both grades (R15).
       The SRAM clock pins reach 117.8 ps at SS and are reported. From
       release 1.3 every clock tree pin is judged, the SRAM clock pins
       included (SP-1)
   * - Hand-off constraints timed alone against the sign-off constraints,
       each mode and corner, and the check's self-test
     - Within 0.5 ps at every clock, port and port group
   * - DRC of the top under further seeds (DR-26)
     - Every draw passes, 346 of 533 windows covered (R12)
   * - Interrupt tests ``irq_regs``, ``irq_sources``, ``irq_latency``,
       ``irq_resets`` and ``irq_window``, chained onto five of the twelve
       runs, and the ``irq`` monitor in every run
     - All pass on the patched RTL and the ECO tops' netlists of both
       grades (R19). ``irq`` within 6 to 14 ``fclk`` edges of a flag's
       beat and 5 to 13 of a batch's last beat (bound 17). From release
       1.3 the tests are part of the locked testbench and run on the RTL
       and the netlists of the top in its sign-off
   * - Faults of the interrupt logic: a set that loses to a clear, ``irq``
       from the wrong enable bit, ``irq`` left out of the fabric reset
     - Each fails the bench in both grades (sign-off faults check of the
       ECO configurations, R19). From release 1.3 they are fault entries of
       both top configurations, where each must fail the bench
   * - RTL equivalence against release 1.2's patched sources
       (``make rtl-equivalence``) and its self-test
     - EQUIVALENT in both directions, 5,213 registers paired by name and 24
       boxes compared at their pins. The self-test finds each of the three
       interrupt faults unequal (R20, R21). Retired since the control-logic
       repair (Ventotene-GPE Specification, section 12.3)
   * - The project's own checks on the interrupt at the top: the four-state
       run, the views read back with ``irq`` as a timed port and a pin of
       both views (``make top-view-check``) and scan chain 32
       (``make scan-top``), with their self-tests
     - In release 1.2 they ran on the ECO tops (``make eco-checks``), with
       the frozen start checked against release 1.1, and passed in both
       grades (R19). From release 1.3 they run on the top of each grade in
       ``make signoff``, and the pin tables of the floorplan check and the
       RTL equivalence take the place of the frozen start
   * - Control-logic tests ``report_hold``, ``job_start_pending``,
       ``busy_meetings`` and ``core_reset_streams``, chained onto four of
       the twelve runs, and the stream monitors of every run (CL-1 to CL-4)
     - Each fails on release 1.4's RTL and passes on the repaired RTL. All
       pass on the RTL and the netlists of both grades in sign-off (R24)
   * - Register-block test ``ahb_reset_entry``, chained onto the
       ``fabric_reset`` run (CL-5): each register read and written at the
       second ``fclk`` edge after ``frst_n`` falls, alone and after a
       transfer at the first edge
     - Fails on the RTL before the repair and passes on the repaired RTL.
       Passes on the RTL and the netlists of both grades in sign-off (R25)
   * - Faults of the interrupt and the job-done logic, six fault entries of
       both top configurations
     - Each fails the bench in both grades (R24, R25)
   * - Scan shift of the top's 33 chains at the lengths traced on the
       repaired RTL
     - Passes in both grades, chains of 716 or 717 flops and chain 32 of
       397 (R24)

3.2 Surviving mutants
---------------------

Four mutants survived the testbench in the top's mutant runs of R15, the
same in both grades: 7, 27, 94 and 107, numbered as those runs number them.
They are the same changes as mutants 7, 27, 93 and 106 of R10, drawn under
new numbers after the RTL change of R14. Each was analysed, and none changes a
result that the specification defines. They are weaknesses of the
testbench, listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no run sees it
   * - 7
     - Bit 1 of the report handshake's guard counter stuck at 0
     - The guard matters only if a report followed within 15 cycles of a
       core reset. A batch takes about 770 cycles, so no report can.
   * - 27
     - The reset override of one register-file clock gate in tile 6 stuck
       at 0
     - That register-file entry is always written before it is read, so its
       missed reset is never seen by the bench. The four-state simulation
       checks this class of fault (DR-17), but sign-off's mutant run uses
       the bench alone.
   * - 94
     - The configuration handshake's destination valid stuck at 1 in reset
     - The core re-holds its last word, which equals the fabric side's
       latest while CONFIG_PENDING is 0.
   * - 107
     - ``seed_valid`` in ``gpe_exchange`` stuck at 1
     - Tile 0's level-1 input register follows (SEED mod p, 1) while no job
       runs, so tile 0 captures the same seed either way.

The ECO tops' mutant runs in R19 draw from the patched RTL and leave 8, 27,
94 and 107, the same changes as 7, 27, 94 and 107 above under new numbers,
in both grades. The frozen testbench alone had left two survivors in the
new logic (R18): the write decode of INT_STATUS inverted in its clear (7)
and the write decode of INT_ENABLE inverted (108). The interrupt tests
catch both.

The tile's own mutant runs in R10 and R15 draw from the tile's modules
alone and find the same survivors. Three
of its 30 mutants survived (27 of 30 caught, and 20 of 20 in control logic),
listed in the table below with the reading of the RTL that explains each.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no run sees it
   * - 13
     - ``b_valid`` left out of the register-file write enable of
       multiplier B
     - An idle issue carries the tag TAG_NONE (31), which the enable's tag
       test already refuses. Only in the first cycles after reset, while the
       tag chain holds its reset value 0, does the mutant write register 0,
       which is written again before it is read.
   * - 17
     - The first tree level starts at step D - 2 instead of D
     - The two early issues write level-0 results that the regular issues
       at steps D + 2 and D + 3 write again before the next level reads them,
       so no port sees a change.
   * - 26
     - Bit 6 of the prefix SRAM address inverted
     - The inversion applies to every write and every read alike, so the
       prefix SRAM holds the same rows at other addresses. No test at the
       ports can see it.

3.3 Four-state simulation and the clock gates
---------------------------------------------

The four-state simulation checks that no control output is unknown after
reset. It also checks that each of the 463 clock gates is open at the end of
a minimum-length reset and that its latched enable is never unknown from
then on. Its self-tests show that it fails on an output register left out of
reset, and on the carry register's clock gate without its reset override,
which the control-output check alone passes. The check starts when the
reset has lasted its minimum length, so it samples the open gate at one
edge of each gate. All 463 gates are on ``clk``, so the ``fclk`` side of the
check has no gate to check.
