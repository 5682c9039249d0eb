========================================
Ventotene-GPE Interface Specification
========================================

Ventotene-GPE takes (n, d) pairs on a 512-bit AXI4-Stream, returns eight
grand-product results a beat on a 256-bit AXI4-Stream, and is configured over
AHB-Lite on the fabric clock. The function is specified in the Ventotene-GPE
Specification, section 1. This document gives what is seen at the ports and
registers of ``gpe_top`` and ``gpe_tile``.

1. Top-Level Ports
==================

The ports of ``gpe_top`` are listed in the table below. The stream outputs are
registered. Both resets are active low and asynchronous at the port.

=================  ===  =====  =====  ==============================================
Port               Dir  Width  Clock  Description
=================  ===  =====  =====  ==============================================
``clk``            in   1             Core clock, 943 ps
``rst_n``          in   1             Core reset
``fclk``           in   1             Fabric clock, 2.0 ns, asynchronous to ``clk``
``frst_n``         in   1             Fabric reset
``s_axis_tdata``   in   512    clk    Input pairs, one per tile (section 2.1)
``s_axis_tvalid``  in   1      clk
``s_axis_tready``  out  1      clk    Registered
``s_axis_tlast``   in   1      clk    Checked only (section 2.4)
``m_axis_tdata``   out  256    clk    Results, one per tile (section 2.2)
``m_axis_tvalid``  out  1      clk
``m_axis_tready``  in   1      clk
``m_axis_tlast``   out  1      clk    1 on output beat 255 of every batch
``hsel``           in   1      fclk
``haddr``          in   8      fclk   Byte address of a word register
``htrans``         in   2      fclk
``hwrite``         in   1      fclk
``hsize``          in   3      fclk   Word (2) only
``hburst``         in   3      fclk   Ignored
``hprot``          in   4      fclk   Ignored
``hready``         in   1      fclk
``hwdata``         in   32     fclk
``hreadyout``      out  1      fclk
``hresp``          out  1      fclk   0 OKAY, 1 ERROR
``hrdata``         out  32     fclk
``irq``            out  1      fclk   Interrupt, registered (section 3.5). Added in
                                      release 1.2
``scan_en``        in   1      both   Scan shift enable, test enable of the ICGs
``scan_in``        in   33     both   Chains 0 to 31 on ``clk``, 32 on ``fclk``
``scan_out``       out  33     both   As ``scan_in``
=================  ===  =====  =====  ==============================================

Chain 4t + k runs through chain k of tile t. Before scan insertion the RTL
connects ``scan_out[4t+k]`` to tile t's ``scan_out[k]`` and ties
``scan_out[32]`` to 0. After insertion every chain leaves the top through an
AND gate with ``scan_en``, so ``scan_out`` reads 0 while ``scan_en`` is 0, as
in the RTL.

2. Streams
==========

2.1 Input stream
----------------

A beat transfers when ``s_axis_tvalid`` and ``s_axis_tready`` are both 1 at a
rising edge of ``clk``. Bits [64t+31:64t] of ``s_axis_tdata`` carry n and bits
[64t+63:64t+32] carry d of tile t. A batch is 256 beats, counted by the engine
from beat 0. Beat b carries, for every tile, tile row 32 * (b mod 8) +
floor(b / 8), which is position floor(b / 8) of segment b mod 8, so
consecutive beats feed consecutive segments. The batch row is 256t plus the
tile row.

``s_axis_tready`` comes from a register. It is 1 in a cycle when, in the
cycle before, all of the following held: the core reset was released both at
the output of its synchronizer and inside the core (section 4.2), the core
held a configuration, the tiles were in the load phase of a batch, and beat
255 of the batch, by the engine's own count, was not being accepted. The
first beat of a job is also held off while the core's copy of CONFIG_PENDING
is 1 (section 5.1). From that beat on the job is started, and CONFIG_PENDING
no longer affects its loads. Because the ready is computed one cycle ahead, it
falls in the cycle after beat 255 is accepted, and it can stay 1 for one cycle
after the core's copy of CONFIG_PENDING rises. Software must therefore wait
for CONFIG_PENDING to read 0 before it offers the first beat of a job. The
lanes take every beat that the port register passes on, so the feeder needs
no skid entry. The first beat of the next batch can be accepted while up to
six output beats of the previous batch still wait in the collector (five in
its FIFO and the one offered on ``m_axis_tdata``).

2.2 Output stream
-----------------

Output beat b of a batch carries, for every tile, tile row
32 * (b mod 8) + 31 - floor(b / 8), because the backward pass runs down each
segment. Bits
[32t+31:32t] of ``m_axis_tdata`` are the result of tile t, and
``m_axis_tlast`` is 1 on beat 255. Results leave in batch order, and a low
``m_axis_tready`` of any length loses and repeats no result.

2.3 Worked example
------------------

The rows carried by four beats of a batch are given in the table below for
tile 0 and tile 7.

====  ==============  =============  =============  ===============  ==============
Beat  Input segment,  Input row,     Input row,     Output row,      Output row,
      position        tile 0         tile 7         tile 0           tile 7
====  ==============  =============  =============  ===============  ==============
0     0, 0            0              1792           31               1823
1     1, 0            32             1824           63               1855
8     0, 1            1              1793           30               1822
255   7, 31           255            2047           224              2016
====  ==============  =============  =============  ===============  ==============

2.4 Checks on the input
-----------------------

Each accepted beat is checked as listed in the table below. The checks are
independent, and one beat can set several flags.

==================================  ======================================  ==========
Condition on an accepted beat       Action                                  Flag
==================================  ======================================  ==========
A word w is p or more               w replaced by w - p or w - 2p           NONCANON
A d is 0 modulo p (0, p or 2p)      Results as in the Specification,        ZERO_DEN
                                    section 1.3
tlast = 1 on a beat other than 255  None                                    FRAMING
tlast = 0 on beat 255               None                                    FRAMING
==================================  ======================================  ==========

The reduced values of the extreme words are 0 for p (0x78000001), 0 for 2p
(0xF0000002) and 268435453 for 0xFFFFFFFF. A d equal to p therefore sets both
NONCANON and ZERO_DEN.

3. Register Block
=================

3.1 Transfers
-------------

The registers are 32-bit words at byte addresses ``haddr[7:0]``. A transfer
is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1. A valid transfer
completes with zero wait states and OKAY, except around a fabric reset
(section 4.3). A transfer with ``hsize`` other
than 2 or with ``haddr[1:0]`` not 0 gets the two-cycle ERROR response
(``hreadyout`` 0 with ``hresp`` 1, then ``hreadyout`` 1 with ``hresp`` 1) and
has no effect. Addresses from 0x20 to 0xFC read 0 and ignore writes, with
OKAY (from 0x18 up before release 1.2). A read right after a write to the same
register returns the new value.

``hrdata`` is not registered. In the data phase of a read that completes
with OKAY it is driven from the address-phase registers and the register file
through the read multiplexer. It is 0 in every other cycle, both cycles of an
ERROR response included.

3.2 Register map
----------------

The registers are listed in the table below. RO fields ignore writes. W1C
fields clear when 1 is written to them.

=======  ================  ======  ==========  ===============================================
Address  Name              Access  Reset       Description
=======  ================  ======  ==========  ===============================================
0x00     SEED              RW      0x00000001  Seed of the next job, any value, reduced modulo
                                               p at the job start
0x04     JOB_BATCHES       RW      0x00000000  Batches in a job, 0 for no end
0x08     STATUS            mixed   0x00000010  Flags and state (section 3.3)
0x0C     BATCHES_DONE      RO      0x00000000  Batches completed in the current job, or in the
                                               last one
0x10     CARRY_NUM         RO      0x00000000  C_N after the last completed batch. A read
                                               loads the CARRY_DEN shadow.
0x14     CARRY_DEN         RO      0x00000000  The C_D that belongs to the last CARRY_NUM read
0x18     INT_ENABLE        RW      0x00000000  Interrupt enables (section 3.5), release 1.2
0x1C     INT_STATUS        W1C     0x00000000  Interrupt status (section 3.5), release 1.2
=======  ================  ======  ==========  ===============================================

3.3 STATUS
----------

The fields of STATUS are listed in the table below. Bits 31 to 5 read 0.

===  ==============  ======  =====  ======================================================
Bit  Field           Access  Reset  Description
===  ==============  ======  =====  ======================================================
0    ZERO_DEN        W1C     0      A d that is 0 modulo p was accepted
1    NONCANON        W1C     0      An input word of p or more was accepted
2    FRAMING         W1C     0      tlast disagreed with the beat count
3    BUSY            RO      0      A batch is in progress in the core, from its first
                                    accepted input beat to its last accepted output beat.
                                    A read shows the core's state of at most 2 ``clk``
                                    and 3 ``fclk`` cycles before
4    CONFIG_PENDING  RO      1      The core does not yet hold the latest SEED and
                                    JOB_BATCHES (section 5.1)
===  ==============  ======  =====  ======================================================

The sticky flags are set in the core at the accepted beat and reach STATUS
within 16 ``fclk`` cycles of it. They travel in the report word of section
5.2, which is sent after each batch's last output beat and whenever a flag
event is pending. In RTL simulation of the testbench the delay from the beat
to STATUS was 9.9 to 11.5 ``fclk`` cycles. The core keeps a flag event until a
report word takes it. A core reset loses the events that the core has not yet
sent, which belong to work that the reset abandons: those of every beat
accepted after ``rst_n`` falls and of beats accepted up to 2 ``clk`` cycles
before it (longer while the report crossing is busy, in its 15-cycle wait
after an earlier core reset, or held by a fabric reset), as it can lose a
report (section 3.5).

3.4 Report registers
--------------------

BATCHES_DONE, CARRY_NUM and CARRY_DEN are taken together in the core, as one
word, when the last output beat of a batch (the one with ``m_axis_tlast``) is
accepted, and the registers take them together when the word arrives
(section 5.2).
BATCHES_DONE counts within the job and is 1 after the first batch of a job.
The carry is in normal form, as in the Specification, section 1.2. To read a
consistent carry, CARRY_NUM is read first and CARRY_DEN second. A CARRY_DEN
read returns the denominator captured by the last CARRY_NUM read, whatever
updates came between the two reads.

3.5 Interrupt
-------------

The interrupt registers and the ``irq`` output were added in release 1.2, and
JOB_DONE with its enable in release 1.4. Firmware can wait on ``irq`` instead
of polling STATUS. The fields of INT_ENABLE are listed in the table below.
Bits 31 to 5 read 0 and ignore writes.

===  ==================  ======  =====  ================================================
Bit  Field               Access  Reset  Description
===  ==================  ======  =====  ================================================
0    ZERO_DEN_ENABLE     RW      0      STATUS bit 0 (ZERO_DEN) drives ``irq``
1    NONCANON_ENABLE     RW      0      STATUS bit 1 (NONCANON) drives ``irq``
2    FRAMING_ENABLE      RW      0      STATUS bit 2 (FRAMING) drives ``irq``
3    BATCH_DONE_ENABLE   RW      0      INT_STATUS bit 0 (BATCH_DONE) drives ``irq``
4    JOB_DONE_ENABLE     RW      0      INT_STATUS bit 1 (JOB_DONE) drives ``irq``,
                                        release 1.4
===  ==================  ======  =====  ================================================

The fields of INT_STATUS are given in the table below. Bits 31 to 2 read 0
and ignore writes.

===  ==============  ======  =====  ======================================================
Bit  Field           Access  Reset  Description
===  ==============  ======  =====  ======================================================
0    BATCH_DONE      W1C     0      Sticky. Set in the ``fclk`` cycle in which the report
                                    registers (section 3.4) take an update, which is one
                                    for every completed batch except as in section 5.3
1    JOB_DONE        W1C     0      Sticky. Set in the ``fclk`` cycle in which the report
                                    registers take the update of a job's last batch,
                                    release 1.4
===  ==============  ======  =====  ======================================================

A job's last batch is the batch loaded when the core's own count of loaded
batches reaches the JOB_BATCHES value that the core took at the job's start.
The core marks that batch at its last input beat, and the mark travels with
the batch's report (section 5.2). BATCH_DONE is set for every batch, the last
one included, so the update of a job's last batch sets both bits at the same
edge. A job started with JOB_BATCHES 0 has no last batch and never sets
JOB_DONE. It runs until a core reset, which sets nothing. A write to
JOB_BATCHES during a job leaves the job's last batch where it was, because the
core counts against its own copy from the job's start, and the new value
applies to the next job.

Each bit of INT_STATUS is cleared only by a write of 1 to it or by the fabric
reset. A set and a clear of a bit in the same ``fclk`` cycle leave it set, as
for the STATUS flags. A write of 1 to one bit leaves the other as it is.

``irq`` is the output of a register on ``fclk``. At every rising edge it
loads the OR, over the five sources (the three flags, BATCH_DONE and
JOB_DONE), of the source AND its enable bit, so it follows a change of a
source or of INT_ENABLE one ``fclk`` cycle later. After a write of 1 that
clears the only active source, ``irq`` falls one cycle after the source does.
The latency bounds are given in the table below, counted in ``fclk`` cycles.

==================================================  ==============================
From                                                ``irq`` is 1 within
==================================================  ==============================
The accepted input beat that sets an enabled flag   17 cycles (16 to STATUS, plus 1)
The accepted last output beat of a batch, with      17 cycles (16 to BATCH_DONE,
BATCH_DONE_ENABLE set                               plus 1)
The accepted last output beat of a job's last       17 cycles (16 to JOB_DONE,
batch, with JOB_DONE_ENABLE set (release 1.4)       plus 1)
==================================================  ==============================

A write to INT_ENABLE or INT_STATUS takes effect at the ``fclk`` rising edge
that ends its data phase, and ``irq`` follows at the next rising edge.

A core reset whose ``rst_n`` falls less than 3 ``clk`` cycles before the last
output beat of a batch is accepted, or later until that batch's report has
reached the registers, can lose the report. Every last output beat accepted
after ``rst_n`` falls is inside this window (section 4.2). BATCHES_DONE, the
carry and BATCH_DONE of that batch are then never updated, although all 256
output beats were taken. Because the job-end mark travels in the report,
JOB_DONE of a job's last batch is lost with it. Firmware must treat a core
reset as the end of the job and must not wait for BATCH_DONE or JOB_DONE of a
batch that was in flight at the core reset. Outside that window each batch's
report, its BATCH_DONE and, for a job's last batch, its JOB_DONE arrive whole,
merged with later batches only as in section 5.3, or, for a batch that the
core reset abandoned, not at all.

4. Resets
=========

4.1 Lengths and release
-----------------------

Each reset port enters a two-flop synchronizer on its own clock. The minimum
lengths and release of the two resets are given in the table below. The
clock of a reset must run while the reset is low.

==========  ====================  ==================================================
Reset       Minimum low time      Internal reset
==========  ====================  ==================================================
``rst_n``   8 ``clk`` cycles      Asserted and released on the second ``clk`` rising
                                  edge after the port changes, then pipelined with
                                  equal latency to the tiles and the top's ``clk``
                                  logic
``frst_n``  4 ``fclk`` cycles     Asserted and released on the second ``fclk``
                                  rising edge after the port changes
==========  ====================  ==================================================

No port accepts a transfer while the logic behind it is in reset. The
streams take their last transfer one ``clk`` edge before the core logic takes
its reset values (section 4.2). The last AHB-Lite transfer that completes
with OKAY ends one ``fclk`` edge before the registers take theirs
(section 4.3).

4.2 What each reset does
------------------------

The effect of each reset, alone and together, is given in the table below.

===============  ===================================================================
Reset            Effect
===============  ===================================================================
Core alone       The batch in progress is abandoned. ``s_axis_tready`` and
                 ``m_axis_tvalid`` fall at the third ``clk`` edge after ``rst_n``
                 falls (edge 1 being the first after the fall), which is the last
                 edge at which either stream can transfer and the one before the
                 core logic takes its reset values. They stay 0 while the internal
                 reset is asserted and afterwards until the core holds a
                 configuration. The
                 collector FIFO is emptied and a partly sent output batch is
                 dropped. The core's configuration copy is cleared and the core
                 asks the fabric side for it again, which sets CONFIG_PENDING. The
                 next accepted beat is beat 0 of a new job. The fabric side keeps
                 its registers, INT_ENABLE, BATCH_DONE, JOB_DONE and ``irq``
                 included.
Fabric alone     The registers take their reset values at the third ``fclk`` edge
                 after ``frst_n`` falls (edge 1 being the first after the fall),
                 INT_ENABLE, BATCH_DONE, JOB_DONE and ``irq`` included.
                 CONFIG_PENDING is set at the same edge, and the configuration
                 SEED = 1, JOB_BATCHES = 0 is sent to the core. AHB-Lite
                 transfers sampled from edge 2 on get the ERROR response
                 (section 4.3). A
                 running job continues with its latched values and its output.
                 A job whose first beat is accepted up to the third ``clk`` edge
                 after CONFIG_PENDING is set may start with the old values. No
                 later job starts until the core holds the reset configuration.
Both             Both of the above. The first job can start only after the core
                 holds the configuration and CONFIG_PENDING is 0. To run with
                 other values, software writes SEED and JOB_BATCHES after the
                 resets and waits until CONFIG_PENDING reads 0 (section 5.1).
===============  ===================================================================

Like every fabric register, ``irq`` is cleared through the reset
synchronizer. It is 0 from the third ``fclk`` rising edge after ``frst_n``
falls until the reset is released, and it can stay 1 at the first two edges.

4.3 AHB-Lite around a fabric reset
----------------------------------

The response is decided by the synchronized internal reset alone. A
transfer gets the two-cycle ERROR response and has no effect when the
internal reset is asserted in the cycle before the edge that samples its
address phase or in its data phase. ``hrdata`` is 0 in both cycles. The
outcome of a transfer by the ``fclk`` rising edge that samples its address
phase is given in the table below, with edge 1 the first after ``frst_n``
falls and edges R1, R2 and R3 the first three after it rises.

================  ========  ==========================================================
Address phase     Response  Effect
================  ========  ==========================================================
Edge 1 or before  OKAY      Normal. A read returns the value from before the reset,
                            and a write takes effect at the edge that ends its data
                            phase (edge 2 at the latest)
Edge 2 to R2      ERROR     None. The data phase of the edge 2 transfer ends at
                            edge 3, where the registers, ``irq`` and CONFIG_PENDING
                            take their reset values
Edge R3 or later  OKAY      Normal
================  ========  ==========================================================

A write that completes with OKAY has therefore taken effect before the
registers are reset.

5. Crossings
============

5.1 Configuration
-----------------

SEED and JOB_BATCHES cross from ``fclk`` to ``clk`` together, as one 64-bit
word, through a four-phase handshake. CONFIG_PENDING is set by the fabric
reset, by every write to SEED or JOB_BATCHES, and whenever the core asks for
the configuration after a core reset (a level through a two-flop
synchronizer). It clears when the core has acknowledged a transfer of the
latest values. With both clocks running and no reset asserted, CONFIG_PENDING
reads 0 within 31 ``fclk`` cycles of the last write to SEED or JOB_BATCHES or
of the release of either reset. The core accepts the first beat of a new job
only while it holds a configuration and its synchronized copy of
CONFIG_PENDING is 0. CONFIG_PENDING never stops a job whose first beat has
been accepted. Software starts a job only after CONFIG_PENDING reads 0.

5.2 Report and state
--------------------

The report crosses from ``clk`` to ``fclk`` as one word through a second
four-phase handshake. The word holds, from its top bit down, the job-end mark
(release 1.4), an update bit, the ZERO_DEN, NONCANON and FRAMING events
gathered since the last transfer, BATCHES_DONE and the carry. The output side
takes the mark of a batch while its output beat 0 is offered. At the accept
of the batch's last output beat the core takes its BATCHES_DONE, carry and
mark together and holds them until the handshake loads the word, so a word
never holds parts of two batches. A batch that completes before the load
replaces the count and the carry and keeps a mark that is waiting. JOB_DONE is
set only by a word whose update bit and mark are both 1. The word is sent
when the handshake is free and a batch's report or a flag event is pending. A
word with the update bit at 0 carries flag events only and leaves the report
registers as they are. An event that arrives in the cycle of a send stays
pending for the next one. BUSY is registered from the core's count of
batches in flight, which runs one ``clk`` cycle behind both streams, and
crosses through a two-flop synchronizer.

5.3 Handshake resets
--------------------

A reset of either side during a handshake transfer delivers the old word or
the new one, not a mix, and the request and acknowledge flags return to idle.
After a reset of its source side a handshake waits 15 source cycles before it
sends again, so that the late acknowledge of an interrupted transfer is never
taken for a new one. A reset of the destination side during a transfer can
deliver the same word twice, once before and once after the reset. For the
configuration this gives the core its copy again. For the report it means
that flag events and a report from before a fabric reset can appear in the
registers after it.

While a fabric reset is asserted, the report handshake holds the first word
that the core sends, and the registers take it after the release. The
reports of batches that complete after that word, until the handshake is free
again after the release, reach the registers as one update with the newest
batch's BATCHES_DONE and carry. BATCH_DONE is set, and JOB_DONE if one of
those batches ended a job. Flag events and reports that the core produces
while the fabric reset is asserted reach the registers within 14 ``fclk``
cycles of its release.

6. Flags
========

The three sticky flags are set as specified in section 2.4, are cleared only by
a write of 1 to their bit or by the fabric reset, and are not cleared by the
core reset. A core reset does lose the flag events that the core has not yet
sent (section 3.3). A flag set and a clear of it in the same ``fclk`` cycle
leave it set.

7. Tile-Level Contract
======================

7.1 Tile ports
--------------

The ports of ``gpe_tile`` are listed in the table below. All are on ``clk``,
and every port except the scan ports is registered inside the tile. The
``tile_id`` strap is sampled every cycle into a register without reset.
Exchange words
hold the numerator in bits [31:0], the denominator in bits [63:32] and the
valid in bit 64.

==================  ===  =====  ===================================================
Port                Dir  Width  Description
==================  ===  =====  ===================================================
``clk``             in   1      Core clock
``rst_n``           in   1      Synchronous reset from the top, already synchronized
``scan_en``         in   1      Scan enable, test enable of the clock gates
``scan_in``         in   4      Scan chains (unread in RTL)
``scan_out``        out  4      Scan chains (0 in RTL)
``tile_id``         in   3      Strap, tied by the top
``in_valid``        in   1      One pair a beat, load phase only
``in_pair``         in   64     n in [31:0], d in [63:32], canonical
``out_valid``       out  1      One result a beat
``out_result``      out  32     Result
``out_stall``       in   1      Stall from the collector
``exch_in_l1``      in   65     Level 1 exchange input, carry at tile 0
``exch_in_l2``      in   65     Level 2 exchange input
``exch_in_l3``      in   65     Level 3 exchange input
``exch_out``        out  65     Inclusive prefix
``pair_ce``         out  1      Pair SRAM enable
``pair_we``         out  1      Pair SRAM write
``pair_addr``       out  8      Pair SRAM address
``pair_wdata``      out  64     Pair SRAM write data
``pair_rdata``      in   64     Pair SRAM read data
``prefix_ce``       out  1      Prefix SRAM enable
``prefix_we``       out  1      Prefix SRAM write
``prefix_addr``     out  8      Prefix SRAM address
``prefix_wdata``    out  32     Prefix SRAM write data
``prefix_rdata``    in   32     Prefix SRAM read data
==================  ===  =====  ===================================================

7.2 Lockstep, load and stall
----------------------------

All eight tiles run the same schedule cycle for cycle. They receive
``in_valid`` and ``out_stall`` in the same cycles (an equal-latency broadcast)
and assert ``out_valid`` in the same cycles. A tile accepts ``in_valid`` from
reset and from the cycle after its last ``out_valid`` of the previous batch.
``in_valid`` may have gaps of any length, during which the load waits, and the
top sends 256 ``in_valid`` beats a batch.

``out_stall`` acts only in the backward pass. ``out_valid`` can be 1 only in
the first cycle in which ``out_stall`` is 1 at the tile port and in the cycle
after (K_STALL = 1). The contract allows K_STALL up to 4, and the collector is
sized for 4. Its FIFO has 8 entries, and it raises its stall request when the
FIFO will hold 2 or more. The 6 free entries then take the beat that arrives
while the broadcast register passes the request on, the beat of the first
stall cycle at the tile port and 4 more. No result is lost or repeated across
a stall of any length that starts in any cycle.

7.3 SRAM ports
--------------

Each SRAM access is synchronous. At a rising edge with ce 1 the word at the
address is written when we is 1, and the old word at the address appears on
the read data after the edge. During a stall the tile holds the address with
ce at 1. Because the SRAM output register cannot be stopped, the word that arrives
during the first stall cycle is kept in a one-word hold register at the read
data port and used when the stall ends. Every SRAM address is written in the
load phase before it is read in the backward phase of the same batch, and no
address is written and read in the same cycle.

7.4 Exchange and carry
----------------------

``exch_out[64]`` is a one-cycle valid pulse that comes with the data. The top
puts exactly one register stage on each hop, and every exchange input is
valid-qualified. The sources and the sending order are in the Specification,
section 4. Values at the exchange ports are in normal form. Tile 0 takes
``exch_in_l1`` as the carry of the batch: it captures the word whenever its
valid is 1 and seeds its first numerator and denominator segment chains with
the latest captured value at the start of each load. ``gpe_exchange`` drives
tile 0's ``exch_in_l1`` with (SEED mod p, 1) at each job start and with tile
7's ``exch_out`` for the next batch of the same job. The carry passes from
tile 7's ``exch_out`` through the carry register to the register that drives
tile 0's ``exch_in_l1``. While no job runs, that register follows
(SEED mod p, 1) from the core's configuration copy with its valid at 0, and
the first accepted beat of a job raises the valid. The valid reaches tile 0
at least one cycle before the batch's first ``in_valid`` there.

7.5 Inversion bound
-------------------

Every inversion finishes within 230 cycles of its operand. The built tile can
use the inverse 37D + 1 cycles after its operand, 223 cycles at depth 6
(Ventotene-GPE Specification, section 2.2). The tile carries a simulation
assertion of the bound.

8. Collisions
=============

The outcome where two requests meet on one address or resource is given in the
table below. Where the order is free, both outcomes are correct and a test
must accept either.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A sticky flag event and a W1C of that flag in the same ``fclk`` cycle
     - Set wins. The flag reads 1 afterwards.
   * - An AHB read of STATUS in the cycle a flag event arrives
     - Order free. The read returns the old or the new value of the flag. A
       read at least 16 ``fclk`` cycles after the beat returns 1, unless a
       core reset lost the event (section 3.3).
   * - One accepted beat with a tlast error, a zero d and a word of p or more
     - Every applicable flag is set (FRAMING, ZERO_DEN and NONCANON).
   * - A report update and a read of BATCHES_DONE, CARRY_NUM or CARRY_DEN in
       the same cycle
     - The read returns the old value. A CARRY_NUM read then loads the old,
       matching denominator into the shadow.
   * - Reports from two batches between a CARRY_NUM read and the CARRY_DEN read
     - CARRY_DEN returns the denominator of the batch that CARRY_NUM returned.
   * - A CARRY_DEN read with no earlier CARRY_NUM read since the fabric reset
     - Returns 0, the shadow's reset value.
   * - A write to SEED or JOB_BATCHES while a configuration transfer is in
       flight
     - CONFIG_PENDING stays 1 and another transfer with the latest values
       follows.
   * - A write to SEED or JOB_BATCHES during a running job
     - The job keeps its latched values. The new values apply to the next job,
       which starts only after the core holds them.
   * - A write to SEED or JOB_BATCHES, or a fabric reset, in the cycles
       around the first beat of a job
     - Order free. CONFIG_PENDING is set at the ``fclk`` edge that ends the
       write's data phase, or at the third ``fclk`` edge after ``frst_n``
       falls. A job whose first beat is accepted up to the third ``clk`` edge
       after that (two for the synchronizer and one for the registered
       ``s_axis_tready``) may start with the old values. Software must not
       write the configuration while it offers the first beat of a job.
   * - A write to a register followed at once by a read of it
     - The read returns the new value.
   * - A write to STATUS that sets BUSY or CONFIG_PENDING bits
     - No effect on the RO bits. The W1C bits act as written.
   * - A core reset during a report transfer, or a fabric reset during a
       configuration transfer
     - The receiving side gets the old word or the new one, never a mix.
   * - A fabric reset during a report transfer
     - The report word can be delivered again after the reset, so its flag
       events and report values can appear after the reset (section 5.3).
   * - Batches that complete while a fabric reset keeps a report word in the
       handshake
     - Their reports reach the registers as one update with the newest
       batch's values (section 5.3).
   * - A core reset during a configuration transfer
     - The core can receive the word again after the reset, which gives it
       its configuration.
   * - A fabric reset during a running job
     - The job and its output continue. The registers read their reset
       values, and the next job waits for the reset configuration.
   * - A core reset while an output batch is partly sent
     - The rest of the batch is dropped and the next output beat is beat 0 of
       a batch of the new job.
   * - An input beat offered in the first cycle after the core reset ends
     - Not accepted. ``s_axis_tready`` stays 0 until the core holds a
       configuration.
   * - An AHB transfer at the fall of ``frst_n``
     - A transfer whose address phase is sampled at the first ``fclk`` edge
       after the fall completes with OKAY, and a write takes effect at the
       second edge. One sampled at the second edge or later gets the ERROR
       response with ``hrdata`` 0 and has no effect. The registers take their
       reset values at the third edge (section 4.3).
   * - An AHB transfer in the first cycle after ``frst_n`` rises
     - ERROR response with no effect (section 4.3).
   * - ``m_axis_tready`` low on the beat that carries ``m_axis_tlast``
     - The beat and tlast are held. The report update waits for the
       acceptance of that beat.
   * - A report update and a write of 1 to INT_STATUS bit 0, or for a job's
       last batch bit 1, in the same ``fclk`` cycle
     - Set wins. BATCH_DONE or JOB_DONE reads 1 afterwards and ``irq`` stays 1
       if enabled.
   * - A write to INT_ENABLE followed at once by a read of it
     - The read returns the new value (bits 4 to 0).
   * - A core reset in the window of section 3.5 around a batch's last output
       beat
     - Order free. The report, BATCH_DONE and, for a job's last batch,
       JOB_DONE of that batch all arrive or none does.
   * - A core reset up to 2 ``clk`` cycles after a flagged beat is accepted,
       or while its event waits for the report crossing
     - The event can be lost, and it is lost for a beat accepted after
       ``rst_n`` falls (section 3.3).
   * - A pair or prefix SRAM address written and read in the same cycle
     - Does not occur (section 7.3). The macro would return the old word.
