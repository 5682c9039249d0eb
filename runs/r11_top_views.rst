.. ============================================================================
.. r11_top_views.rst : the top's views read back against flat timing
.. ============================================================================

===================================================
R11: the top's views read back against flat timing
===================================================

``make top-view-check`` read the top's abstract (``gpe_top.lef``) and
Liberty views (``gpe_top_SS.lib``, ``gpe_top_FF.lib``) of the R10 layout
back under a generated wrapper with one port per LEF pin, which instantiates
``gpe_top`` as a black box and takes the ``func`` constraints unchanged.
Each corner ran in a session of its own, and each was compared port by port
with flat timing of the same layout: the routed top's netlist and parasitics
with each tile's netlist and parasitics under its instance, read by sta, also
one corner a session. Both sessions count the port budgets from the clock
edge at the port, because a black box shows no register arrival to take a
mean of, so the figures below are port-edge slacks and a negative one is no
violation.

The worst port of each group is given in the table below, in ps, with the
largest difference of view minus flat over the group (positive where the
view is optimistic).

===================  ==============  ==============  ==========  ==============  ==============  ==========
Port group           SS setup, view  SS setup, flat  View-flat   FF hold, view   FF hold, flat   View-flat
===================  ==============  ==============  ==========  ==============  ==============  ==========
``s_axis_tdata``     543.9           543.5           +0.4        -146.0          -145.3          -0.7
``s_axis_tvalid``    399.1           398.5           +0.6        -160.9          -160.1          -0.8
``s_axis_tready``    -99.2           -97.8           -1.4        247.6           247.2           +0.4
``m_axis_tdata``     -7.5            -6.1            -1.4        239.9           239.4           +0.4
``m_axis_tready``    415.8           415.2           +0.6        -163.6          -162.4          -1.2
``m_axis_tvalid``    23.3            24.6            -1.2        240.2           239.7           +0.5
``hwdata``           947.7           947.6           +0.0        -39.0           -38.9           -0.1
``hrdata``           569.9           570.5           -0.6        101.7           101.5           +0.1
``scan_in[31:0]``    2758.1          2757.9          +0.2        -137.9          -137.2          -0.7
``rst_n``            1185.8          874.5           +311.2      none            none
``frst_n``           955.0           887.4           +67.7       none            none
===================  ==============  ==============  ==========  ==============  ==============  ==========

All 934 pins are in the LEF and in both Liberty views, with the design's
directions. Every data port agrees with flat timing within +0.6 ps (view
optimistic) and -2.1 ps (view pessimistic) at SS and FF, against a tolerance
of 2 ps, and the check passes::

    view check: PASS, 934 ports at SS and FF

The two resets are reported and not judged. The ``func`` constraints bound
``rst_n`` and ``frst_n`` to their synchronizers by 943 ps without clock
latency, which no Liberty view can hold: the view times them by a setup arc
to the clock pin with the clock insertion taken off, and so reads them about
one insertion delay (311 ps for ``clk``, 68 ps for ``fclk`` at SS) better.
The integration notes tell the die to bound these wires itself.

In the ``func`` mode no path reaches ``scan_out``, because ``scan_en`` holds
the chain end gates closed, so flat timing has none. The views were written
from the layout constraints, which leave ``scan_en`` free, and carry arcs
from ``clk`` to ``scan_out`` whatever ``scan_en`` is (setup -1,678 ps at SS
against the 2.0 ns output budget, counted from the port edge). In the die's
functional mode these outputs are constant and their arcs must not be timed.

The self-test (``make top-view-check-selftest``) reads a copy of the SS view
with the ``m_axis_tvalid`` pin removed and the ``s_axis_tvalid`` setup
lowered by 30 ps, and fails as it must, naming both. The shift mode was not
compared.
