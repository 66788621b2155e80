===================================
First placement: ADC observe cells
===================================

The first placement of the full design (run ``place-1``, slow corner, ideal clocks, estimated wires)
missed setup by 15.79 ns, with a TNS of -247.7 ns over 16 endpoints. Every failing path ran from an ADC
pin to the boundary-scan register:

.. code-block:: text

   Startpoint: adc_q[0] (input port clocked by adc_clk)
   Endpoint: core.u_boundary_scan.shift_register[13]$_DFFE_PN0P_
                                     -15.793   slack (VIOLATED)

The observe cells of the ADC bus took the pins directly. A pin carries a 22.5 ns input delay against
``adc_clk``, and the path into a TCK register is a crossing that the specification bounds at 8.5 ns, so
no constraint could meet it, and a false path would leave the crossing unbounded. The ``clk`` domain
itself met timing with 0.89 ns to spare.

The observe cells now read the ADC capture register, which follows the pins at each ``adc_clk`` edge.
The path is then an ordinary register crossing.

=============== ============ ============
Figure          place-1      place-2
=============== ============ ============
WNS (ns)        -15.793      +1.014
TNS (ns)        -247.692     0.000
hold, pre-tree  -0.703       -0.675
utilization     55.7%        55.7%
=============== ============ ============

The worst setup path of ``place-2`` is the read of ``sample_ram_1`` into its output register
(6.9 ns access). Hold is repaired after the clock tree.
