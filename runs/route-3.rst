====================================================
Third route: the misses of the first whole run
====================================================

Runs ``route-3a`` to ``route-3d`` worked through what the whole sign-off run ``signoff-1`` left open, and
ended in the layout of the second whole run, ``signoff-2``. Each was judged by the sign-off checks that it
concerned, run alone on a frozen copy of the layout.

Chip reset crossing
===================

``signoff-1`` reported the pin reset reaching 5,793 ``clk`` registers past ``reset_sync`` in ``func``:

::

    rst_n to core.carrier_state_ram.dout[0]: stage 1 of 2 (core.carrier_state_ram.dout[0]) must feed
    one flip-flop of its own clock and nothing else

Synthesis had merged the test-mode bypass of ``reset_sync`` into the logic behind it, as an ``a21oi``
with ``rst_n`` on one input and the synchronizer's output on another, so holding ``test_mode`` low no
longer cut the pin off. The bypass is now a kept ``sg13g2_mux2_1`` in the RTL. The layout's own
constraints leave ``test_mode`` free, and the pin reset then reached every register through the
multiplexer under the 8.5 ns bound, so repair strung the reset tree into a chain of about 30 buffers.
The shift mode and the layout's constraints therefore hold ``rst_n`` released, since a chain in reset
cannot shift and no sign-off mode times a capture through the bypass.

Bond pad joints
===============

The TopMetal2 joints of ``route-2`` broke the Metal5 top layer on 44 nets, and extraction left the port
off the same nets. A Metal5 wire now runs from the pad pin into the bond pad and out past its corner, and
the port pin sits on that stub and reaches 0.3 um into the bond pad. A first version, with the pin on the
stub alone, passed extraction but left 44 opens in the routing trace (``route-3a``).

Density
=======

The kit's density check on the filled stream of ``route-2`` failed GatPoly (12.2% against 15%) and the
central 800 um windows of Metal2 and Metal3 (23.1% and 24.6% against 25%). The gaps between cells now
take decap cells before detailed routing (79,553 of them), the outer device fill gives GatPoly 60% of its
bands, and the metal fill ends with the 1.0 um minimum tile. The region tiler of the layout tool replaced
the Python grid of boxes, which took up to 17 minutes a layer, and draws all layers in 2 minutes.

Lanes and clock trees
=====================

``LANES`` went back to 8 (see *Lane count from synthesis*), and the core grew to 1,610 um. Each clock pad
now drives one root buffer, at the core centre for ``clk``. The tree builder then spent skew on timing,
and the ``clk`` flops spread over 0.71 ns at the slow corner; with its skew bounded at 0.3 ns they spread
over 0.27 ns, with the same slack (``route-3c`` against ``route-3d``, the project's clock report).

Figures
=======

========================================= =================== ===================
Figure                                    before              after
========================================= =================== ===================
registers reached by ``rst_n`` in func    5,793               0
port nets open or partly extracted        44                  0
signal nets above Metal5                  44                  0
pad macro views missing                   3                   0
GatPoly density                           12.2%               17.0%
Metal2 and Metal3, worst 800 um window    23.1%, 24.6%        above 25%
search, first read to write-back          1,745 cycles        1,173 cycles
``clk`` flop skew, slow corner            0.71 ns             0.27 ns
metal fill of all layers                  about 40 minutes    2 minutes
========================================= =================== ===================

The flow's own final report shows -2.12 ns on the TDO output and 1.6 pF on each port net, because its
extraction counts the bond pad's plates, which the sign-off extraction leaves out. Setup of ``clk`` in
that report is +1.38 ns and hold +0.03 ns. Not checked in these runs: DRC other than density, LVS and
power, which the whole run ``signoff-2`` covers.
