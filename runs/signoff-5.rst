=====================================================================
Fifth whole sign-off run: bond pad loads, release bars, strict antennas
=====================================================================

Run ``signoff-5`` judged the layout that ``make flow-final flow-gds`` built after the bond pad's
capacitance was added to every port's load (commit ``1fea18f`` and the port monitor's strobe phase,
``cfea3eb``), frozen as a copy, in all three modes and corners, with ``--release``. Synthesis read the new
loads, so the netlist and the layout are new: 43,849 cells after synthesis against 43,663 before. The run
took 30 minutes on 8 jobs and ended:

::

    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 1062, recorded as 1068 (within 0.02)
            fail setup_slack_ns: 0.66046, recorded as 1.0955 (within 0.17)
    SIGNOFF FAIL pager_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but ``record`` passed. That one compares the run's figures with the row that ``signoff-3``
recorded, and the new layout moved two of them: the worst setup path is now an SRAM read, not TDO, and six
fewer endpoints fall under exceptions in the new netlist. The run was made without ``--record``; the next
whole run records the new figures.

Bond pad load
=============

The SDC now loads every output with 10.16 pF and every input with 0.16 pF (*Pager chip specification*, I/O
and board loads). TDO's setup slack at the slow corner, from ``signoff run --only slack,electrical``:

=============================================== ================= ===================
Layout                                          without the load  with the load
=============================================== ================= ===================
``signoff-3``'s layout                          +1.096 ns         +0.795 ns
this layout                                     --                +0.763 ns
=============================================== ================= ===================

No output's timing needed a fix.

Timing
======

================ ============ ============ ============ ============ ============ ============
Mode             setup slow   setup typ    setup fast   hold slow    hold typ     hold fast
================ ============ ============ ============ ============ ============ ============
func             +0.660       +3.117       +4.275       +0.096       +0.052       +0.017
shift            +0.763       +3.117       +4.275       +0.096       +0.052       +0.017
mbist            +0.660       +3.117       +4.275       +0.096       +0.052       +0.017
================ ============ ============ ============ ============ ============ ============

All figures in ns. The worst setup path in ``func`` and ``mbist`` at the slow corner is a read of
``sample_ram_0`` into its read register (B_DOUT[31]), in ``shift`` the TDO output. The worst hold path is
a state arbiter register into the byte mask of the timing state RAM (A_BM[4]), 17 ps at the fast corner.

Other figures
=============

================================= ===============================================
Figure                            ``signoff-5``
================================= ===============================================
power at the search window        62.99 mW (typical corner)
static drop                       0.33% VDD (3.97 mV), 0.29% VSS (3.51 mV), limit 1.6%
DRC markers                       0 (722 Pad.fR markers inside the kit's pad cells not counted)
coverage                          98.4% of lines, 95.7% of branches
mutants                           93.3% of 30, control 95% of 20
cells after synthesis, placed     43,849, 49,945
utilization                       58.2% routed
die                               5,428,900 um2 (the goal's limit)
================================= ===============================================

Antennas into the pad cells
===========================

``make antenna-check`` ran the kit's antenna deck in its strict form on this run's stream: 0 markers in
31 rule categories. A probe copy of the deck that counts no diffusion at all marked 4,645 gates over the
chip, none of them at an output pad's input: the 682 markers in the pad ring stand at 62 places 118 to
122 um into the 31 input pad cells, on the receivers whose net is the bond pad itself, which the pad's own
diodes protect. So no core net into an output pad's input is over the kit's ratio even without the pad
cell's own diffusion, and no diode was added.

Own checks on the same layout
=============================

``make own-checks OWN_RESULTS=build/release_4 SIGNOFF_FULL=build/signoff/full5`` (84 minutes) passed every
check and self-test but one: the clock report found the ``clk`` flop skew at 0.831 ns at the slow corner,
over the specification's target of 0.5 ns (0.274 ns in ``signoff-3``). The latest registers were the read
registers of ``sample_ram_0``, 0.6 ns after the mean. Their branch hung from ``clkbuf_3_5_0_clk_root``, an
``sg13g2_buf_1`` that the tree builder had sized for one nearby load; the SRAM clock advance then hung the
clock buffers of three SRAMs on the same net, and their wire put 0.12 pF on that buffer, with 0.77 ns of
slew at its output. The fix, in the next commit, gives such a driver the strength of a trunk buffer
(``sg13g2_buf_8``), and keeps every clock buffer's size through the later repairs, which had also taken
clock buffers down. On the layout it gives, the ``clk`` flop skew is 0.163 ns slow and 0.069 ns fast,
setup WNS +0.763 ns (TDO) and hold WNS +0.045 ns at the fast corner (``signoff run --only
slack,electrical,clocks``); run ``signoff-6`` judges that layout.
