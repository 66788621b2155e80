==============================================
Third whole sign-off run: SIGNOFF PASS
==============================================

Run ``signoff-3`` judged the layout of commit ``a2a74ab`` (fill tiles on grid rasters, Metal2 and Metal3
at the 0.42 um fill spacing, the 7.5 um joint stub), frozen as a copy, in all three modes and all three
corners, with ``--record``. It took 24 minutes on 12 jobs and ended:

::

    PASS  drc          3 of 3 items passed, 1192 s
    PASS  lvs          28 of 28 items passed, 1422 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS pager_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================= ============ ============ ============
Figure                  slow         typical      fast
======================= ============ ============ ============
setup WNS (ns)          +1.096       +3.330       +4.418
hold WNS (ns)           +0.158       +0.089       +0.046
======================= ============ ============ ============

The three modes give the same slack, but for 0.03 ps of hold in ``shift``. The worst setup path is the TDO
output, an offset register on its own branch; the worst hold path is a state arbiter register into the
timing state RAM's data input, which the early SRAM clock leaves 46 ps.

================================= ===============================================
Figure                            ``signoff-3``
================================= ===============================================
power at the search window        61.97 mW (typical corner)
static drop                       0.34% VDD, 0.29% VSS (limit 1.6%)
EM at 1.25 times peak             58.0% of the LEF limit (``make em-check``)
DRC markers                       0 (722 Pad.fR markers inside the kit's pad cells not counted)
coverage                          98.4% of lines, 95.7% of branches
mutants                           86.7% of 30, control 95% of 20
cells after synthesis, placed     43,663, 49,351
utilization                       57.8% routed
================================= ===============================================

The project's own checks passed on the same frozen layout: reset simulation on the RTL and the routed
netlist, scan shift through the three chains in two and four states, TAP and MBIST simulations, clock
report, utilization and pads, TM2.bR and EM, each with its self-test. The stream first held an unplaced
fill cell as a second top cell, which the TopMetal2 check refused; the stream written without it is
identical under ``pager_chip`` (empty XOR on every layer), and the check then passed. The kit's extra DRC
rules were not run, as the configuration leaves them out for a design of over 10,000 cells.
