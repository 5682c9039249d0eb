.. ============================================================================
.. r04_top_handshake_pins.rst : top placement and the stream handshake pins
.. ============================================================================

===========================================
R04: top placement and the handshake pins
===========================================

The top was placed on the floorplan of eight lanes with the placed tile's
abstract and timing view (commit 4663c1d). In the first placement the AXI4
stream handshake pins stood at the middle of the west and east edges, while
the batch control that they feed sits in the north band. The path from
``m_axis_tready`` to ``u_ctrl.batches_done`` then missed setup by 188 ps.

The handshake pins (``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``) were moved to the
north end of their edges, next to the band. The data buses stay spread over
the lanes they serve.

=============== ============== ==============
Figure          Pins mid-edge  Pins north end
=============== ============== ==============
WNS (ps)        -188           +41.2
TNS (ps)        not recorded   0.0
Overflow        not recorded   0.099
=============== ============== ==============

Die 121.392 x 402.570 um, channels 6.024 um, north band 15.23 um. Clocks are
ideal and the tile's timing view comes from the placed tile, so these figures
are estimates. The first placement's TNS and overflow were not kept.
