.. ============================================================================
.. r24_control_repair.rst : layouts of the repaired control logic
.. ============================================================================

================================================
R24: layouts of the repaired top control logic
================================================

Release 1.4's job-done change is merged into the sources (commit 0bf9cc2),
and four faults of the top's ``clk`` control logic are repaired in the RTL
(commit dc374c3). The tile is unchanged. This run laid out the top of both
grades again from its floorplan, with ``make tile-final tile-views
top-final top-views`` (``THREADS=6``, and ``GRADE=1250``), ran ``make
signoff SIGNOFF_FLAGS=--record`` and ``make signoff-1250
SIGNOFF_FLAGS=--record`` (the whole sign-off of tile and top, then every
own check), and signed off all four configurations once more with
``--record`` on the final testbench. The layouts are those of commit
fe5db76 (flow), and the sign-off runs read the testbench of commit
8d0c575. Both tiles came out byte for byte as release 1.3's (SHA-256
``2cc9dc04…`` and ``207cd5d2…``).

The four sign-off lines::

    SIGNOFF PASS gpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gpe_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS gpe_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gpe_top_1250 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

The tops' only open item is the outline goal of the locked limits
(``die_area_um2`` at most 44,000 um², against 48,868.8 um² at release
1.3's outline), which belongs to the area recovery and is listed in
``signoff/pending``. SIGNOFF OPEN is not a sign-off: no top of this run is
signed off, and no release is made from it.

1. Faults and tests
===================

Each fault has a test of the top-level testbench, chained onto an existing
run, so the bench keeps its twelve runs. Each test was run in Verilator on release 1.4's RTL (with the job-done
patch applied) and on the repaired RTL. The lines below are
from release 1.4's RTL at 943 ps.

``report_hold`` (run ``fabric_reset``), the report word after a long
fabric reset::

    ERROR 2296.7 ns [report_hold]:    CARRY_NUM read 2a51650f, expected one of (1 3dd7f15e 5333da91) (1 316ef6a3 361ecb7c) (0 00000000 00000000)
    ERROR 2310.7 ns [report_hold]: report after the fabric reset: BATCHES_DONE 1, carry 2a51650f 37518ab8; B, the newest batch, gives 1, 3dd7f15e 5333da91
    ERROR 2310.7 ns [report_hold]: INT_STATUS 00000001 after the fabric reset, expected 3: BATCH_DONE, and JOB_DONE from J1's batch

``job_start_pending`` (run ``cdc_resets``), the first beat of a job near
the fabric reset's setting of CONFIG_PENDING::

    ERROR 129.8 ns [job_start_pending]: s_axis_tready 0 at cycle 138, inside the load after beat 0 of the batch
    ERROR 1014.3 ns [job_start_pending]: s_axis_tready 0 at cycle 1075, inside the load after beat 1 of the batch

``busy_meetings`` (run ``backpressure``), STATUS read in every ``fclk``
cycle of three-batch jobs at full rate::

    ERROR 894.7 ns [busy_meetings]: STATUS read 00000000 at 892.7 ns: BUSY is 0, a batch has been in progress since 118.5 ns
    busy meetings: 5 in 2 jobs of three batches, largest phase gap 0.496 ns, clk period 0.943 ns

``core_reset_streams`` (run ``random``), ``rst_n`` falling in a load and in
an output::

    ERROR 216.6 ns [core_reset_streams]: input beat accepted at cycle 230 during the core reset (fall 226, rise 15)
    ERROR 1709.1 ns [core_reset_streams]: output beat 360 transferred at cycle 1811, edge 4 after rst_n fell

On the repaired RTL each test passes, and the two streams transfer at
edges 1 to 3 after the fall and not after. The six fault entries of the
top configurations (three of the interrupt, three of the job-done logic,
rebased onto the merged RTL) are each caught by the bench in both grades.
The bench's mutants and coverage are as before: 28 of 30 and 18 of 20
mutants caught, with the survivors 8, 27, 94 and 107 of earlier releases,
and 99.9% of lines and 99.7% of branches.

2. SRAM clock offset at 1,250 MHz
=================================

The first layouts of the repaired RTL (flow of commit e3cc0b0) passed
every check of the 1,060 MHz grade, and every check of the 1,250 MHz grade
but the SRAM clock offset, which came out 66.0 to 98.6 ps early at SS
against the window of 80 to 100 ps. The prefix SRAMs of lanes 0 to 2 were
late by 19 to 29 ps in the clock tree stage, in every tuning pass. The
taps near them arrive only 5 to 12 ps before the aim, and the early trunk
nets lie 50 to 120 um away. A first stage at either end of such a branch
leaves one long wire over the slew aim, so the tuner kept a late tap.

Three changes were tried, each in a scratch build of the 1,250 MHz top:

=============================================  ================================
Change                                         SRAM clock early, SS / FF
=============================================  ================================
Flow as released (first layout)                66.0 to 98.6 / 36.0 to 61.9 ps
16 taps and a third tuning round               lane 0's prefix SRAM still 33 ps
                                               late in the clock tree stage
10 taps, three rounds, and the first stage     84.7 to 100.5 / 50.7 to 60.8 ps
also half way between the tap and the pin
The same, with the regular-Vt buffers in the   83.8 to 97.9 / 51.1 to 60.6 ps
routed sizing of the first stages
=============================================  ================================

The last is the flow of commit fe5db76. The main build reproduced the
scratch build's final DEF byte for byte (``203fa546…``).

3. Before and after
===================

Release 1.4's figures are those of run R22 (release 1.3's top and the ECO
top, which release 1.4 delivers). Slack is sign-off's, at SS for setup and
at FF for hold.

======================================  ====================  ==============  ====================  ===============
Figure                                  1,060 MHz, R22        R24             1,250 MHz, R22        R24
                                        (1.3 / ECO top)                       (1.3 / ECO top)
======================================  ====================  ==============  ====================  ===============
Top setup slack at SS                   +66.7 / +66.7 ps      +70.7 ps        +17.0 / +18.5 ps      +20.2 ps
Top hold slack at FF                    +7.0 / +5.6 ps        +6.9 ps         +4.9 / +4.9 ps        +6.1 ps
Flat hold at FF, func and shift         +8.0 / +6.6 ps        +8.0 ps         +8.1 / +6.9 ps        +8.1 ps
Flat setup at SS, func                  +22.4 ps (R20)        +22.4 ps        +6.0 ps (R20)         +17.2 ps
SRAM clock early, SS                    84.4 to 94.3 ps       88.5 to 93.4    88.5 to 96.5 ps       83.8 to 97.9
SRAM clock early, FF                    at least 47.4 ps      at least 49.4   at least 48.2 ps      at least 51.1
Worst clock pin, SS / FF                52.7 / 42.5 ps        52.7 / 38.4     50.0 / 46.0 ps        52.3 / 41.7 ps
Top hold buffers                        616                   728             671                   389
Top synthesized cells                   14,480 / 14,489       14,679          14,594 / 14,576       14,781
Top placed logic cells                  23,323                23,963          24,087                24,075
Top cell area                           3,486.0 um²           3,539.6 um²     3,540.9 um²           3,576.0 um²
Top timed / excepted endpoints          26,883 / 758          27,171 / 762    26,883 / 758          27,171 / 762
Top power at TT                         174.3 mW              174.3 mW        209.0 mW              208.9 mW
Top IR drop, worse rail                 1.270%                1.417%          1.821%                1.687%
Top chain lengths                       714 or 715, 394       716 or 717,     714 or 715, 394       716 or 717,
                                        (ECO: 718, 397)       397             (ECO: 717, 397)       397
Batch cycles                            818                   818             818                   818
======================================  ====================  ==============  ====================  ===============

The repaired report word adds 64 carry flops and two flags at the top
(``report_carry``, ``report_last_of_job``, ``output_done``), which is most of
the 69 more ``clk`` flops on the chains; the other three are the job-done
flops of release 1.4. Chain 32 takes the three job-done ``fclk`` flops.

4. Not run, and weaknesses
==========================

- DRC of each top ran on sign-off's draw of 107 of its 533 windows, with no
  further seed, so most windows over the new top's wiring were not drawn.
- The SRAM figures rest on typical-only models and the kit has no LVS deck,
  as before.
- The scan checks compare with the lengths traced on these layouts, so they
  guard later layouts, not this one.
- The report's loss window of 3 ``clk`` cycles and the other cycle counts
  that the interface specification now states were derived from the RTL;
  the bench checks the loss window only through its sweep of a core reset
  from 4 cycles before to 50 after a batch's last output beat.
