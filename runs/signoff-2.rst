=============================================
Second whole sign-off run: 8 lanes, filled
=============================================

Run ``signoff-2`` judged the layout of ``route-3d`` (8 lanes, 1,610 um core, 2,330 um die) with its sealed
and filled stream, in all three modes and corners, in 31 minutes on 8 jobs. 28 checks passed, among them
equiv, rtl, crossings, routing, parasitics, macros, LVS, power and IR, which the first whole run had
failed or not reached. Two failed:

::

    FAIL  drc          3 of 10 items passed, 1849 s
        fail rule/Pad.fR_M5: 44 of '6.9. Pad.fR_M5 : Min. recommended M5 exit length is 7.0 um'
        fail rule/TM2Fil.c: 2 of '5.26. TM2Fil.c : Min. TopMetal2:filler space to TopMetal2 is 3.0 um'
        fail rule/metal3_filler_Offgrid: 545272 of '3.1 metal3_filler_Offgrid: ...'
    ERROR record       0 of 1 items passed, 0 s

- The region tiler chose its own origin for each free polygon, which put 1.78 million fill tiles off the
  5 nm grid. Each tile size now fills in four rasters from grid origins, shifted by half a pitch.
- The two TopMetal2 tiles stood under 3 um from the slanted shapes of a corner cell, where sizing cuts the
  corners a little short. The keep-out grows by 0.1 um.
- The kit's Pad.fR wants 7 um of metal wherever metal leaves a pad opening, and the bond pad joint's stub
  left it by 0.8 um. The stub now leaves by 7.5 um, into the 10 um gap between bond pads.
- ``record`` wants a run with ``--record``; the next whole run carries it.

================================= ===============================================
Figure                            ``signoff-2``
================================= ===============================================
setup WNS, slow, every mode       +1.121 ns
hold WNS, fast, every mode        +0.046 ns
power at the search window        61.97 mW (typical corner)
static drop                       0.34% VDD, 0.29% VSS (limit 1.6%)
coverage                          98.4% of lines, 95.7% of branches
mutants                           86.7% of 30, control 95% of 20
cells after synthesis             43,663
utilization                       57.8% routed
router violations                 0
================================= ===============================================

The project's EM check on this run's currents gives 58.0% of the technology LEF's limit at 1.25 times
the peak (Via1 to Via4 under a VSS strap), against 70%. The kit's density check passed on the stream
before these fill changes, with GatPoly at 17.0%; the grid origins lower the Metal1 to Metal5 fill by
0.5 to 2.5 points of the die, which the next run's DRC judges.
