.. ============================================================================
.. r14_grade_endpoints.rst : endpoints of the 1,250 MHz grade and their fixes
.. ============================================================================

=========================================================
R14: endpoints of the 1,250 MHz grade, classes and fixes
=========================================================

At 800 ps every path loses 143 ps against the 943 ps of the 1,060 MHz grade.
Before any change, ``make endpoint-list`` listed every func setup endpoint
at SS under 173 ps (143 ps and a margin of 30 ps) on the routed layouts of
release 1.0 (commit 46d6d54, rebuilt bit for bit at commit fe759b3): the
tile alone, the top with the tile's timing view, and flat timing across the
hierarchy. Each endpoint is listed once, by its worst path, and sorted into
one class by ``scripts/endpoint_classes.py``. No endpoint was left in the
class "other". The script also lists the worst path from every input port
and through every tile pin, to find causes hidden behind a worse path at
the same endpoint. The shift mode, at 5.0 ns in both grades, was not listed.

1. Classes at 943 ps
====================

The classes of the tile alone and of the top are given in the table below,
with their slack at 943 ps and, less 143 ps, at 800 ps. Flat timing gave
the same classes, eight times for the tile's, and no path that crosses a
tile's edge as the worst path of an endpoint.

=====  ===================================================  =========  ========  ========
Level  Class                                                Endpoints  943 ps    800 ps
=====  ===================================================  =========  ========  ========
tile   ``gpe_modmul`` stage 1, ``a_q``/``b_q`` to           242        +29.8     -113.2
       ``partial_q``
tile   stage 6, ``carry_r`` to ``result_q``                 62         +35.5     -107.5
tile   stage 2, ``partial_q`` to ``product_r``              66         +43.1     -99.9
tile   sequencer's operand select into ``a_q``/``b_q``      118        +43.6     -99.3
tile   stage 4, ``factor_q`` to ``upper_r``                 37         +46.0     -97.0
tile   exchange send into ``exch_out_data``                 64         +49.1     -93.9
tile   input port to a clock gate enable                    4          +50.8     -92.2
tile   prefix write data                                    30         +55.7     -87.3
tile   ``rst_n`` synchronous reset                          61         +61.4     -81.6
tile   lane outputs                                         98         +81.8     -61.2
tile   lane inputs into port registers                      256        +90.8     -52.2
tile   ``scan_out`` in ``func``                             4          +109.8    -33.2
tile   sequencer to clock gate enables                      3          +154.5    +11.5
top    ``s_axis_tvalid`` to the feeder's port clock gate    1          +25.1     -118.0
top    ``u_ctrl.batches_loaded`` increment                  8          +36.2     -106.8
top    ``port_data`` to ``noncanon_event``                  1          +37.8     -105.2
top    ``m_axis_tready`` to the collector's state and       22         +41.7     -101.3
       output clock gates
top    reduction into the lane registers                    324        +62.4     -80.6
top    ``s_axis_tvalid`` to feeder and control state        13         +70.7     -72.3
top    configuration word to ``config_seed``                29         +93.2     -49.8
top    ``m_axis_tready`` to the control counters            65         +95.9     -47.1
top    core reset fan-out                                   61         +101.0    -42.0
top    ``u_ctrl.batches_done`` increment                    2          +107.9    -35.1
top    ``s_axis_tdata`` and ``tlast`` to the port register  157        +154.7    +11.7
top    tile reset pipeline to the tile's ``rst_n``          2          +158.5    +15.5
=====  ===================================================  =========  ========  ========

Two causes stood behind worse paths. Tile 0's ``out_valid`` reaches
``u_ctrl.load_phase`` with 664 ps of top logic and route after the tile pin
(+103.7 ps flat at 943 ps, so -39.3 ps at 800 ps), and 105 more tile
endpoints are reached from ``rst_n`` within its 250 ps allowance.

``make port-shares`` measured each tile port group on the same layouts,
split at the tile's edge. Every lane group fits 772 ps (800 ps less 28 ps
of uncertainty) with at least 271 ps to spare; ``rst_n`` fits with 16 ps.
The lane port classes of the tile come from the 943 ps allowances of its
constraints, not from the layout. The measured shares and the split derived
from them are in the Ventotene-GPE Specification, section 11.3.

2. First build at 800 ps
========================

The tile and the top were then built with the 1.0 RTL and the grade's
constraints, so that synthesis targets 800 ps. Most classes closed without
a change of structure, because synthesis for the shorter clock and the
layout's repair shortened them. The paths that still failed are given in
the table below, from the flow's own timing.

==================================================  =========================  ==========
Path                                                Stage                      Slack (ps)
==================================================  =========================  ==========
tile ``u_mul_b.b_q[9]`` to ``partial_q[1][38]``     placement                  -13.8
tile ``u_seq.step[0]`` to ``u_mul_b.b_q[23]``       placement                  -6.6
tile ``exch_in_l3[64]`` to a level gate enable      global route               -18.9
tile ``in_valid`` to ``u_in_pair_gate`` enable      global route               -8.9
top ``s_axis_tvalid`` to ``u_port_gate`` enable     clock tree / final         -126.8 / -103.5
top ``m_axis_tready`` to ``g_output[7]`` gate       clock tree                 -72.7
==================================================  =========================  ==========

Every other path of the top held +31.6 ps or more at the clock tree stage.
The tile's register paths were +10 ps at global route, with 1.1% SLVT.

3. Fix by class
===============

The fix chosen for each class is given in the table below. "Synthesis"
means that the path closed once the constraints gave 800 ps, with no
change of structure. Sign-off figures of the grade are in R15.

===================================================  ============================================
Class                                                Fix
===================================================  ============================================
Multiplier stages 1, 2, 4 and 6, operand select,     Synthesis, and SLVT on the slowest cells of
exchange send, prefix write data                     the register paths under a margin, by a
                                                     layout step after placement, the clock
                                                     tree and global route (section 11.5 of the
                                                     specification). The six stages stay as
                                                     they are.
Tile input port to a clock gate enable, lane         Port split derived from the measured route
inputs and outputs, ``scan_out``                     delays: top 460 ps, tile 312 ps.
Tile ``rst_n``                                       Split kept (top 250 ps, tile 522 ps): the
                                                     reset tree synthesized for 800 ps fits.
``s_axis_tvalid`` to the feeder's port clock gate    The gate's enable is the registered
                                                     ``ready``. The port register loads in every
                                                     ready cycle, and ``port_valid`` marks the
                                                     cycles that carry a beat.
``m_axis_tready`` to the collector                   The load is formed for both values of
                                                     ``m_axis_tready``, which is its last
                                                     select. The FIFO and its depth stay.
Feeder flags, reduction, ``batches_loaded``,         Synthesis.
``batches_done``, ``config_seed``, control
counters, core reset fan-out, stream data, tile
reset pipeline, tile 0's ``out_valid``
===================================================  ============================================

Neither RTL change alters a cycle at any port: the batch stays at 818
cycles, and the interface specification is unchanged. Both apply to both
grades.

4. Changes that were built and not kept
=======================================

Two deeper changes were built and measured, and set aside because the
smaller fixes above closed the same paths.

- A multiplier whose partial product stage ends in carry-save form (radix-4
  Booth rows reduced by 3:2 compressors to a sum and a carry word), so that
  the carry propagates once, in the product sum. It passed the bench, the
  equivalence proof and the mutants, and the tile reached +40 ps at
  placement with 288 SLVT cells instead of 861. It added 70 registers and a
  new slice map, and the SLVT step closes the 1.0 multiplier within 2.1%
  SLVT.
- A top with two output slots in the collector, a copy stage in front of
  the feeder's lane registers, counters in two halves and one reset
  register a lane. It closed at +3.6 ps with the 1.0 tile views, but added
  2,392 cells and one cycle a batch (819), left 27 hold misses of -2.4 ps
  at FF in sign-off on the copy stage, and let one more mutant survive.
  Hold multiplexers in place of the collector's output clock gates, as
  first planned, missed by 164 ps at the clock tree stage: the tree from
  ``m_axis_tready`` to 256 flops alone took about 190 ps.

5. Not run
==========

The endpoint list covers setup at SS in the ``func`` mode. The FF and TT
setup lists and the shift mode were not run. Hold enters only through the
port shares, at FF. Two register-to-register causes at one endpoint show as
one, the worse.
