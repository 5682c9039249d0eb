.. ============================================================================
.. r10_top_hold.rst : hold repair of the top at its causes
.. ============================================================================

=========================================
R10: hold repair of the top at its causes
=========================================

The routed top of R08 carried 4,828 hold buffers, about a sixth of its
28,793 placed cells. ``make top-hold-classes`` sorts them by the paths that
they serve, from the startpoints and endpoints through each buffer, and
reads the worst FF hold slack of the ends that they serve and the mean clock
arrival of those ends' registers against their clock's mean. On the R08
layout, rebuilt from commit fc67c43, it gave::

    class                         buffers   area_um2  worst_hold_ps clock_vs_mean_ps
    stream inputs                    1875     129.48           41.5             -0.6
    exchange                          976      57.61           47.5             -1.9
    SRAM ports                        103       6.01           60.0                -
    shift inside the top             1369      85.76           14.8              1.9
    shift between top and tile         18       1.05           51.7              1.4
    others                            487      28.66           17.8              0.6
    total                            4828     308.57

The ends that the buffers served held 15 to 60 ps of hold slack at FF, so
most buffers padded ends that needed none. Reading the hold paths at FF
before repair gave four causes:

- The clock tree and global route stages repaired every path to 10 ps and,
  by default, padded ends that met it narrowly: 3,326 of the buffers came
  from the last pass at global route, on 429 ends. The margin's reason,
  hold inside a tile reading worse in flat timing than through its view,
  applies only to paths that end in a tile.
- Scan chains were stitched by location alone and hopped between gated
  branches of the collector and the feeder, whose skew each hop carried.
- Stream data is held for no time after the mean clock arrival. With 8 ps of
  uncertainty, the register's hold time and 5% late on a clock path of about
  200 ps at FF, a port-to-register path needs about 40 ps, and the stream
  port registers, behind one clock gate whose branch spans the die, were
  clocked 10 to 15 ps after the mean.
- The tree left the tile registers 7 ps ahead of the top's own at both SS
  and FF, which costs hold from a tile into the top, and port hold in flat
  timing, whose mean arrival counts the tile registers too.

Each cause was fixed in the flow (Ventotene-GPE Specification, sections 5.4,
6.4 and 8.3): 10 ps more hold uncertainty only at the tile clock pins in the
flow's constraints, hold repair to the constraints with no padding, a final
repair of the few setup and hold misses on the extracted layout, chains that
finish one clock net before the next, a delay cell (HB3xp67) as the port
buffer of each stream data input, and a buffer at each early tile clock pin,
sized so that the tile registers meet the top's mean at SS.

The steps are given in the table below, each on a trial build of the full
top with the flow's own timing at its final stage.

===================================================  ============  ============  ================================
Step                                                 Hold buffers  FF hold (ps)  Note
===================================================  ============  ============  ================================
R08 layout                                           4,828         +4.9
Margin only into tiles, misses only, repair on       1,324         +0.5
extracted wires
Chains finish one clock net before the next          857           +0.7
Delay cells at the stream ports (commit 6a5a3dc)     191           +2.3          Flat timing -6.7 ps at FF: tile
                                                                                 registers 10.4 ps early
Tile clock buffers (commit 80b9e59)                  402           +2.1          Flat timing passes
SRAM clocks fed from other taps on routed wires      1,661         +0.3          Dropped: SRAM clocks 34 to 115
                                                                                 ps early, setup -2.9 ps
Chain end gates, port buffer, setup repair on        416           +1.2          This run
extracted wires, constraints read again on them
===================================================  ============  ============  ================================

The buffers by class after the fix (``make top-hold-classes``, R10)::

    class                         buffers   area_um2  worst_hold_ps clock_vs_mean_ps
    stream inputs                     378      28.75           25.5             -6.8
    exchange                            0       0.00              -                -
    SRAM ports                          0       0.00              -                -
    shift inside the top               13       0.89           10.1              3.5
    shift between top and tile          5       0.34           29.5                -
    others                             20       1.40            6.8              8.7
    total                             416      31.38

The stream inputs keep 378 buffers: ``s_axis_tvalid`` and ``s_axis_tlast``,
which fan out to control logic, have no delay cell as their port buffer, and
some data bits need more than one delay cell gives.

The figures of the top before and after are given in the table below, from
the whole sign-off run of the top (R08 before, R10 after), the flat timing
check, one mode and one corner a session (``make top-flat-timing``), and the
flow's final stage for the clock balance.

===================================================  ==============  ==============
Figure                                               Before (R08)    After (R10)
===================================================  ==============  ==============
Hold buffers                                         4,828           416
Placed cells, top's own                              28,793          23,289
Cell area, top's own (um²)                           3,719.1         3,370.3
Power on the workload at TT (mW)                     174.6           174.5
Worst hold at FF, sign-off (ps)                      +7.5            +3.1
Worst hold at FF, flat timing, func / shift (ps)     +4.0 / +9.4     +1.1 / +3.8
Worst setup at SS, sign-off (ps)                     +25.6           +23.0
Top registers after the tile registers, SS / FF      6.8 / 6.6       1.2 / 2.9
(ps)
Clock skew at the top's registers (ps)               35.8            52.7
Static IR drop, worst rail                           1.36%           1.72%
===================================================  ==============  ==============

The flat figures before were read with both corners in one session, which
gave the fast corner delays a few percent off. Power hardly moves, because
169 mW of it is in the macros. The worst static drop moved to a root branch
buffer of the clock tree at (10.4, 127.4) um, midway between two rows of
VSS bumps, and is within the top's share of 2.5%. The clock skew grew with
the tile clock buffers, and every port register stays within 21 ps of the
mean (sign-off clocks check).

The whole sign-off runs passed on the tile at commit 9dff60f and on the top
at commit eb1db93 (the tile's layout is that of R06, unchanged)::

    SIGNOFF PASS gpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two trial runs failed on the way. The first whole run of the top failed
``electrical`` (``scan_out[32]`` driven by its chain end gate with no port
buffer), and the next build missed setup by 14.6 ps at SS, which the flow
had read as met: the constraints find the mean clock arrival when they are
read, and the flow had read them before extraction. Both are fixed in this
run.
