=====================================================
Release 2.0: three RTL faults repaired, a new layout
=====================================================

Release 2.0 repairs three faults that were seen at the chip's ports on release 1.4, and is laid out anew
from the repaired RTL. It keeps what releases 1.3 and 1.4 added: ``IRQ_MASK.active_low`` is now part of
the RTL, and the flow places ``pager_bondpad`` at all 60 pad positions.

The faults
==========

``PATTERN_LEN`` reserved bits
   A write of 0x0405 to ``PATTERN_LEN`` read back as 0x0005 with ``STATUS.pattern_valid`` at 0, so hopping
   never started after ``CTRL.enable``. Writes of 0x7DBD and 0x8200 did the same. ``host_registers``
   decided ``pattern_valid`` from all 16 bits of the write, while the length takes bits 9:0. It now decides
   from bits 9:0.

Check masks cancelled by hop data
   With pattern words of indexes 0 and 1 (``PATTERN_LEN`` 2), ``CHECKER`` read 0x0F96 twelve slots after a
   clear: the pattern tree's final rails were 10 at every check and ``pattern_01`` never set. The leaf
   labels and the mask leaves add up to ``invert_bits`` alone at the final rails, which flipped at every
   check, and these words flip their nibble parity sum at every check too. Swapping the two mask
   registers' roles only moved the fault to the pattern 0, 3, 1, 2. The masks are now two stages of a
   10-bit maximal-length sequence (x^10 + x^7 + 1, 1,023 checks), longer than any pattern, with a
   complement register on its own feedback.

   =========================================== ======================== ========================
   Case (``tests/unit/checkers``)              Release 1.4              Release 2.0
   =========================================== ======================== ========================
   Pattern 0, 1: both final code words         never, from any start    within 12 checks
   Pattern 0, 3, 1, 2: both final code words   within 3 checks          within 13 checks
   Any pattern of 1 to 512 good words          not bounded              ``PATTERN_LEN`` + 10
   Stuck-at faults of the three trees          504, within 10 reads     600, within 8 reads
   A stuck bit of the mask registers           within 4 checks          within 15 checks
   =========================================== ======================== ========================

   The bound over every pattern is computed exhaustively by a script of the unit test's author from the
   sequence, and follows from the longest run of zeros (9) in the sequence shifted against itself. The
   mask registers grow from 4 to 20 bits a tree.

No scan chain in the RTL
   With ``test_mode`` and ``scan_en`` high, ``scan_out`` stayed 0 on all three chains of the RTL: the flow
   swapped the flops for scan flops and stitched the chains after global placement, so the RTL and the
   netlist differed in test mode and their equivalence was proved with scan held off. Every ``clk`` and
   ``adc_clk`` register now shifts in the RTL: each module has its segment, and the core joins the units
   into the chains.

   ===== ========== ========== ====================================================================
   Chain Clock      Registers  Units, from ``scan_in``
   ===== ========== ========== ====================================================================
   0     adc_clk    163        ``adc_clk`` reset synchronizer, ADC capture, FIFO write side
   1     clk        3,116      seven SRAM read registers, correlator bank
   2     clk        3,163      ``clk`` reset synchronizer, MBIST controller, input stage, hop
                               controller, peak search, demodulator, host interface, symbol bank access
   ===== ========== ========== ====================================================================

   The flow no longer inserts scan. The spare flip-flops keep the scan enable, with ``SCD`` and ``D`` on
   ties, and stay off the chains. The equivalence check leaves ``scan_en`` and ``test_mode`` free and
   compares the scan outputs, and the scan trace of ``make scan-sim`` and ``make floorplan-check`` reads
   each chain from the netlist by simulating one shift clock over 128 random words.

Each fault has a bench test that fails on release 1.4's RTL and passes on release 2.0's: the parts
``pattern_length`` and ``check_masks`` of the run ``pattern_parity``, and the part ``scan_chains`` of the
run ``scan_en_func``. On release 1.4's RTL they printed::

    ERROR PATTERN_LEN write 0405: STATUS 0000, pattern_valid 0, expected 1
    ERROR check masks, indexes 0 1: CHECKER 0f96 after 12 slots, not set: pattern_01
    scan chain 0: the single one did not reach scan_out[0] within 3414 clocks, expected after 163
    scan capture: 0 bits of chain 0 follow the ADC bus, expected 16

Synthesis and equivalence
=========================

The scan multiplexers are logic in front of each ``sg13g2_dfrbpq_1``, where earlier releases swapped each
flop for ``sg13g2_sdfrbpq_1`` in the layout. Synthesis keeps 6,542 registers, against 6,477 for release
1.2's RTL, on which releases 1.3 and 1.4 were built. The check masks add 48, ``IRQ_MASK.active_low`` one,
and the chains keep registers that synthesis had removed for want of a reader, such as the lanes'
``magnitude_valid`` but lane 0's. The utilization at placement is 54.3%,
against 55.4% with release 1.2's scan flops.

The equivalence check proved the placed netlist equal to the RTL with scan free in 65 s.

Sign-off
========

Three runs of ``make signoff SIGNOFF_FLAGS=--record``, each from a clean clone, built the layout, signed
it off with the kit's extra DRC rules and the strict antenna deck beside the run, and ran every own check
on it. Each wrote its figures to ``runs/signoff.csv``; the file holds those of ``release-2.0-3``.

``release-2.0``, from ``578f70e``
   SIGNOFF PASS, 29 checks passed. The own checks then failed in four places, all of one cause but the
   last. The tree builder had put the TDO flop's clock inverter alone on a ``tck`` leaf buffer. The TDO
   branch script moves that flop onto its own branch off the ``tck`` pad and removed the inverter it left
   without a load, but not the leaf buffer above it, which stayed with no load and no wire. Sign-off does
   not object to a driver without a load, but the timed TAP and MBIST simulations and the views check
   stop on a driver without parasitics::

       timed_sim: FAIL, build/h_timed/tap/slow/sta.log: 1 connected drivers without parasitics, such as clkbuf_leaf_16_tck_root/X
       views-check: FAIL spef typ_1p20V_25C: unannotated drivers that are neither supplies nor open outputs: ['clkbuf_leaf_16_tck_root/X']

   The gate check's self-test could no longer find the ``test_mode`` pin of the ``clk`` reset
   synchronizer, whose port list the scan ports had realigned::

       gate-check-selftest: FAIL, 0 lines changed in reset_rtl/source/pager_core.sv

   Commit ``90fa5f3`` removes the old clock drivers up the tree while each fed the TDO flop alone, and
   lets the self-test's edit take any spacing. On the fixed layout the self-test passed in the working
   tree.

``release-2.0-2``, from ``90fa5f3``
   SIGNOFF PASS, 29 checks passed, on a layout with the leaf buffer gone (56,930 placed cells against
   56,939). Its routed DEF (sha256 ``88252586...``) equals the one that a build in the working tree made at 8
   threads, from which the pictures and the pinout were drawn. Every own check that it ran passed, the
   timed TAP and MBIST simulations at both corners, the power report, the clock report, utilization and
   the views check among them. The run stopped in the views check's self-test, before the pinout, mutant
   proof and spare checks, and before the kit's extra DRC rules ended. The views check's self-test, the
   pinout check and its self-test, the spare check and its self-test and the neck check's self-test were
   then run by hand on this run's files, with the scripts of ``bdb6a81``, and each passed.

``release-2.0-3``, from ``bdb6a81``
   SIGNOFF PASS, 29 checks passed, and every own check and self-test on its layout passed, with the kit's
   extra DRC rules finding no marker (see Own checks). Its routed DEF is ``release-2.0-2``'s, sha256
   ``88252586955248a3...``, byte for byte, so it signs off the layout that the pictures and the pinout
   show. Commits after ``90fa5f3`` change documents, pictures and run records only. The extra DRC deck
   ran on five threads (``DRC_EXTRA_SIGNOFF_THREADS=5`` on the command line) instead of three. The run
   took 175 minutes; ``make signoff`` exited 0.

Sign-off's summary in run ``release-2.0-3``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 97 s
    PASS  electrical   28 of 28 items passed, 104 s
    PASS  slack        60 of 60 items passed, 110 s
    PASS  corners      15 of 15 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  crossings    9 of 9 items passed, 134 s
    PASS  grid         11 of 11 items passed, 153 s
    PASS  constrained  26 of 26 items passed, 658 s
    PASS  clocks       33 of 33 items passed, 661 s
    PASS  exceptions   3 of 3 items passed, 661 s
    PASS  sdc          34 of 34 items passed, 690 s
    PASS  routing      6 of 6 items passed, 1345 s
    PASS  bench        17 of 17 items passed, 1356 s
    PASS  coverage     3 of 3 items passed, 1442 s
    PASS  power        5 of 5 items passed, 1494 s
    PASS  macros       27 of 27 items passed, 1545 s
    PASS  gatesim      24 of 24 items passed, 1549 s
    PASS  ir           2 of 2 items passed, 1722 s
    PASS  mutants      2 of 2 items passed, 1799 s
    PASS  lvs          29 of 29 items passed, 1892 s
    PASS  rtl          7 of 7 items passed, 1913 s
    PASS  drc          3 of 3 items passed, 2008 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pager_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant bar, open as a limit of the tool in releases 1.1 to 1.4, passes: the draw over the repaired RTL
leaves 4 of 30 survivors. Two are release 1.4's 9 and 26 again, which ``make mutant-proofs`` proves
equivalent, and the design review's row F8 argues the other two::

    note: survivor 6 (all): rtl/halfband_decimator.sv:177: core.u_input_stage.u_halfband_second.even_i is never reset
    note: survivor 9 (all): rtl/state_arbiter.sv:96: bit 0 of a constant inverted in 'end else if (srst) begin', ...
    note: survivor 10 (all): rtl/clock_gate.sv:14: core.u_peak_search.u_slot_gate.open_enable stuck at 1
    note: survivor 27 (all): rtl/carrier_nco.sv:102: bit 0 of a constant inverted in 'load_pending <= 1'b0;', ...

Sign-off's ``rtl`` check proves 20,704 of its 21,231 compare points; the other 527, products of the
correlator lanes, rest on 20,000 random cycles.

=========================================== ================== ==================
Figure (sign-off)                           Release 1.4        Release 2.0
=========================================== ================== ==================
Setup, slow corner (the TDO output)         +0.782 ns          +0.761 ns
Setup, typical and fast corners             +3.129, +4.284 ns  +3.111, +4.278 ns
Hold, fast, typical and slow corners        +0.062, +0.131,    +0.074, +0.139,
                                            +0.223 ns          +0.244 ns
Power at the peak workload, typical         37.16 mW           41.12 mW
Static IR drop (sign-off)                   2.52 mV            3.02 mV
Cells after synthesis (sign-off's count)    42,215             50,023
Placed cells                                48,942             56,930
Mutants caught                              25 of 30           26 of 30
Coverage, lines and branches                98.5%, 95.9%       98.9%, 97.0%
=========================================== ================== ==================

The scan multiplexers add 3.96 mW at the peak: a multiplexer in front of each of the 6,279 ``clk``
registers, where release 1.4's scan flops held it inside the cell.

Own checks
==========

=================================== ============================== =================================== ===============================
Own check                           ``release-2.0``                ``release-2.0-2``                   ``release-2.0-3``
=================================== ============================== =================================== ===============================
reset, scan, TAP and MBIST sims     pass, self-tests pass          pass, self-tests pass               pass, self-tests pass
tap-sim-timed, mbist-sim-timed      stopped on the leaf buffer     pass at slow and fast, self-tests   pass at slow and fast,
                                                                   pass                                self-tests pass
gate-check                          pass, self-test failed         pass, self-test passes (112 gates)  pass, self-test passes
em-check, tm2-check                 pass (worst 50.1%, neck 5.0%)  pass (worst 50.2%, neck 5.0%)       pass (worst 50.2%, neck 5.0%)
em-neck-selftest                    pass                           pass, by hand on its files          pass
power-mbist                         pass                           pass (14.44 against 41.94 mW)       pass
utilization                         pass (54.3%, 57.4%)            pass (54.3%, 57.4%)                 pass (54.3%, 57.4%)
power-report                        pass (fast 3.45 mV, 57.1%)     pass (fast 3.45 mV, 57.2%)          pass (fast 3.45 mV, 57.2%)
clock-report                        pass (clk skew 0.279 ns slow)  pass (clk skew 0.284 ns slow)       pass (clk skew 0.284 ns slow)
views-check                         failed on the leaf buffer      pass; self-test passes, by hand     pass, self-test passes
pinout-check                        pass                           pass, self-test passes, by hand     pass, self-test passes
mutant-proofs                       pass                           not reached                         pass, self-test passes
spare-check                         pass                           pass, self-test passes, by hand     pass, self-test passes
strict antenna deck                 pass, 0 markers                pass, 0 markers                     pass, 0 markers (1,625 s)
kit's extra DRC rules               0 markers, 272 rules, 10,257 s not ended when the run stopped      0 markers, 272 rules, 10,203 s
=================================== ============================== =================================== ===============================

"By hand" marks the checks that ran on run ``release-2.0-2``'s files after the run had stopped, with the
scripts of ``bdb6a81``; run ``release-2.0-3`` repeats them inside ``make signoff`` on the same routed DEF.

Lines from run ``release-2.0-3``'s log for the checks that run ``release-2.0-2`` had not finished::

    views-check: PASS, 13 views read; logs in /var/cache/pager-rel22/views_check
    views-check-selftest: PASS, the check failed all 15 broken views
    pinout-check: 60 pads in doc/pinout.rst, 60 in the floorplan
    pinout-check: PASS
    pinout-check-selftest: PASS, every broken table and stream failed
    mutant-proofs: PASS, 5 mutants proved equivalent
    mutant-proofs-selftest: PASS, 6 output changes, an undecided proof, a time-out and a missing tool failed
    groups 51 of 51 planned
    used 0
    farthest logic cell core.u_hop_controller._3253_ at 126.6 um from its nearest group (limit 150 um)
    SPARE CHECK PASS
    spare_bad: PASS
    em_neck_bad: PASS
    drc-extra: build/flow/results/ihp-sg13g2/pager_chip/base/6_filled.gds (sha256 afb5559d9f2d8c6a)
    drc-extra: deck ran 10203 s
    drc-extra: 272 rules, 0 markers
    drc-extra: PASS, no marker
    EM PASS: 763070 items, worst 50.2% of the limit (VDD Via1), bond pad neck 5.0% of the limit (VDD TopVia2)
    antenna-check chip: 31 rule categories, 0 markers
    antenna-check chip: PASS, no net over the kit's ratio
