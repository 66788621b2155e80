=====================================
Release 1.0: sign-off runs and record
=====================================

Release 1.0 is commit ``cba8115``. ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of it (run
``release-1.0``) rebuilt the layout, whose routed DEF is byte for byte that of run ``signoff-6``, gave SIGNOFF PASS under the
release bars and passed every own check and self-test on the same layout. Run ``signoff-6``, from a clean
clone of ``d8eaec7``, wrote the figures that the release run compares with; the commits between change
only the extra DRC target, the timed simulations' SDF reader and documents.

Runs
====

``release-1.0``: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``cba8115``, 103 minutes
   ::

       PASS  goals        2 of 2 items passed, 0 s
       PASS  record       20 of 20 items passed, 0 s
       SIGNOFF PASS pager_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

   The strict antenna deck beside it found 0 markers, and every own check and self-test passed, the timed
   TAP and MBIST simulations at both corners among them.

``signoff-6``: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``d8eaec7``, 96 minutes
   Synthesis, the flow, the sealed and filled stream, the whole sign-off run with ``--record``, the strict
   antenna deck beside it and every own check. The routed DEF was byte for byte the one that
   ``make flow-final`` had built in the working tree (md5 ``a337c82f``). The whole run ended::

       PASS  drc          3 of 3 items passed, 1436 s
       PASS  lvs          28 of 28 items passed, 1456 s
       PASS  goals        2 of 2 items passed, 0 s
       SIGNOFF PASS pager_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   Every own check and self-test passed but three: the timed TAP and MBIST simulations at the slow corner
   and the MBIST timed self-test stopped in the SDF reader on a check whose conditioned port has no edge
   (``(HOLD (COND A_MEN A_REN) ...)``), which static timing writes where the rise and fall limits are
   equal. Commit ``cba8115`` reads it; the four timed targets then passed on this run's layout and
   parasitics (``make tap-sim-timed mbist-sim-timed`` and both self-tests, 5 minutes).

``release``: ``signoff run signoff/pager_chip.toml --release`` on the same clone and layout, 34 minutes
   ::

       PASS  record       20 of 20 items passed, 0 s
       SIGNOFF PASS pager_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

   A run with ``--release`` and ``--record`` together is refused ("CI and releases compare figures with
   the record; write it in a run of your own"), so the record and the release are two runs.

Figures against the README's table
==================================

Timing of run ``signoff-6``, in ns:

================ ============ ============ ============ ============ ============ ============
Mode             setup slow   setup typ    setup fast   hold slow    hold typ     hold fast
================ ============ ============ ============ ============ ============ ============
func             +0.763       +3.117       +4.274       +0.185       +0.104       +0.045
shift            +0.763       +3.117       +4.274       +0.185       +0.104       +0.045
mbist            +0.763       +3.117       +4.274       +0.185       +0.104       +0.045
================ ============ ============ ============ ============ ============ ============

The worst setup path at the slow corner is the TDO output into 10.16 pF in every mode; the worst setup
path inside the core is a read of ``sample_ram_0`` into its read register, +1.373 ns. The worst hold path
is a state arbiter register into the byte mask of the timing state RAM, 45 ps at the fast corner.

=================================== ================================= ===============================================
Target                              Specification's limit             Measured, run ``signoff-6`` unless named
=================================== ================================= ===============================================
cells                               62,000                            43,849 after synthesis, 49,263 placed
utilization                         56% at placement                  55.2% placed, 57.9% routed (``make utilization``)
die                                 5,428,900 um2                     5,428,900 um2
search cycles                       1,200                             1,173
coverage                            90% lines and branches            98.4% and 95.7%
mutants                             85% of 30, 70% of 20              93.3% and 95%
power at the search window          about 60 mW planned               62.96 mW, typical corner
static drop                         1.6% a rail                       0.33% VDD (4.00 mV), 0.29% VSS (3.53 mV)
EM at 1.25 times peak               70% of the LEF limit              52.3% (Via1 to Via4 under a VDD strap)
MBIST power                         below the functional peak         51.72 mW against 64.07 mW by the project's
                                                                      own method, ratio 0.807
clk flop skew                       0.5 ns                            0.163 ns slow, 0.069 ns fast
SRAM clock advance                  about 0.7 ns                      0.472 to 0.742 ns slow
DRC, LVS                            clean                             0 markers (722 Pad.fR markers inside the
                                                                      kit's pad cells not counted); LVS pass
strict antenna deck                 the kit's ratio                   0 markers in 31 rule categories
=================================== ================================= ===============================================

Own checks
==========

On the layout of ``signoff-6`` and its whole run: reset simulation on the RTL and the routed netlist,
scan shift through the three chains (163, 3,094 and 3,094 flops) in two and four states, TAP and MBIST
on the routed netlist without delays, the gate check (both reset synchronizers release at the second
edge after each of the 16 ``rst_n`` rises of ``+test=resets``; no gated clock rose behind a closed gate,
with each of the ten gates closed for over 159,000 edges), EM, TM2.bR, the power unit and MBIST power,
the power report, the clock report, utilization and pads, the antenna deck's self-test, the views and
the pinout, each with its self-test.

Timed simulations, with the sign-off extraction's delays, in four states, 0 timing-check violations:

============== ======== ====================================================================
Run            Corner   Result
============== ======== ====================================================================
TAP            slow     pass, 137 checks of the TAP, IDCODE and boundary scan at a 100 ns TCK
TAP            fast     pass
MBIST          slow     pass at the 8.5106 ns clock, done after 357.1 us, status 00000011
                        (run and done, no fail) read through the TAP, all seven SRAMs
MBIST          fast     pass, the same
stuck bit      slow     a copy of the SRAM model reads bit 9 of one hop pattern word as 0: the
                        run ends with done and fail (status 00000111) read through the TAP
============== ======== ====================================================================

What could not be annotated is printed by each run as a miss: the 16 supply pads, whose models have no
specify block; the 13 wires from the output pads into the ports; and the 44 port nets, timed without
their extracted wire, which runs through a bond pad node that the netlist lacks.

Hand-off views
==============

``make views`` wrote these from the layout of ``signoff-6`` and its SPEF, and ``make views-check`` read
each once:

================================== ============= ===============================================================
View                               Bytes         Read by, and what it printed
================================== ============= ===============================================================
``pager_chip.gds``                 119,460,110   KLayout: top cell ``pager_chip``, (0, 0) to (2330, 2330) um
``pager_chip.lef``                 13,511        OpenROAD: macro ``pager_chip``, block, 2330 x 2330 um, 48 pins
                                                 over 60 bond pads, obstructions on Metal1 to TopMetal2
``pager_chip.v``                   10,870,787    OpenSTA: 49,314 cells linked, as in the layout
``pager_chip_physical.v``          18,234,317    OpenROAD: 148,358 cells linked, as in the layout
``pager_chip_slow_1p08V_125C.lib`` 97,003        OpenSTA: 44 signal pins; tdo 5.29 ns after the falling TCK
``pager_chip_typ_1p20V_25C.lib``   97,091        OpenSTA: tdo 3.28 ns
``pager_chip_fast_1p32V_m40C.lib`` 98,197        OpenSTA: tdo 2.29 ns
``pager_chip_*.spef``              53,264,381    OpenROAD, on the physical netlist: every driver annotated but
                                   each          the 4 supply ports
``pager_chip_<mode>.sdc``          8,462 to      OpenSTA, from another folder, for func, shift and mbist: clk
                                   8,463         at 8.5106, 50 and 8.5106 ns
================================== ============= ===============================================================

Not run, or not run to the end
==============================

- The kit's extra DRC rules: the sign-off run leaves them out for a design of over 10,000 cells.
  ``make drc-extra`` ran them once to the end on the release stream, streamed and filled in the working tree
  from the routed DEF that ``signoff-6`` judged (sha256 ``004a3dd3``), in 7,476 s on four threads: 856 rules, **584 markers**, all of two recommended rules and
  all in the platform's bond pad cells. They are not fixed, and stand open:

  - ``Pad.kR`` (TopVia2 under the pad opening, not recommended since packaging may damage it), 576
    markers: the 144 TopVia2 cuts under the opening of the platform's ``bondpad_70x70`` layout, in each
    of its four orientations on the ring. The fix is a bond pad of the project's own that joins TopMetal2
    to the lower plates outside the opening.
  - ``Pad.d1R`` (pad opening to Activ at least 11.2 um, recommended), 8 markers: the opening's edge lies
    8.1 um from the Activ of the kit's I/O cell that the bond pad abuts, on one edge in each
    orientation. The fix is the same own bond pad with its opening drawn 3.1 um further from the I/O
    cell.
- The kit's DRC main table on the same stream, with the front-end and back-end rules off, ran alongside
  an earlier trial of the extra rules and found 2,828 off-grid markers on the Metal1 pin layer, all in
  the kit's SRAM macros: 768 in the macros' own cells and 2,048 in the two turned state RAMs, whose pin
  shapes leave the 5 nm grid when turned, and 12 in the pad cells' clamps. The pin layer carries labels
  and is not made; the sign-off run's DRC, which counts the drawn layers, has 0 markers.
