=====================================================================
Release 2.1: no grid via inside a VDD pad, and mu tested at its bounds
=====================================================================

Release 2.1 keeps release 2.0's RTL, floorplan, placement and signal routing. Its power grid draws no
TopVia2 inside a VDD pad, and two checks that release 2.0 lacked now run: the kit's main DRC deck with the
kit's pad cells and SRAMs as drawn, and a bench case that steps mu to both ends of its range.

The layout fault
================

The straps that join each supply pad to its ring drew a TopVia2 array wherever a strap crossed the pad's
rail on the other top layer. The VDD pad (``sg13g2_IOPadVdd``) has rails on TopMetal1 and TopMetal2 at its
core side and joins them with TopVia2 of its own on a 2 um grid, so the strap's array, on a 1.96 um pitch,
fell among the pad's cuts. Merged cuts broke the width rule and near ones the space rule, at all six VDD
pads (19 arrays of 16 cuts).

Sign-off's ``drc`` passed release 2.0, since it takes the kit's pad cells and SRAMs as black boxes: it
checks their pins and the spacing of other metal to them, not the shapes inside them. The kit's extra
deck, which ``make drc-extra`` runs on the whole stream, holds no TopVia2 width or space rule.

The kit's main deck, with the kit's cells as drawn, on release 2.0's filled stream (routed DEF sha256
``88252586...``, all tables, four threads, 3,599 s)::

    release-2.0-main: 2053 rules, 1462 markers
      TV2.b: 908 markers (pager_chip 558, sg13g2_IOPadVdd:m0 154, sg13g2_IOPadVdd:r0 154, sg13g2_IOPadVdd:r90 42)
      TV2.a: 518 markers (pager_chip 518)
      metal1_pin_Offgrid: 36 markers (sg13g2_Clamp_P15N15D 8, RM_IHPSG13_1P_BLDRV:r90 4, RM_IHPSG13_1P_BLDRV:m135 4, ...)

The 36 off-grid markers lie on Metal1 pin shapes inside the kit's own cells, the 30 mA output pad's clamp
and the SRAMs' bit-line drivers; they were the same on every stream checked here.

A strap now meets a pad's rail on its own layer where the pad has one there, and takes a via to the other
layer's rail only where the pad has none on the strap's layer: the VSS pad has a TopMetal1 rail alone at
its core side, with no TopVia2 under it, and its TopMetal2 straps still meet it through arrays of their
own. The routed DEF differs from release 2.0's only in the 19 arrays and their two via definitions; the
placement and every signal wire are the same, and so is every sign-off figure.

The checks that it lacked
-------------------------

``make drc-main``
   The kit's main deck on the whole filled stream, with the kit's cells as drawn, beside the sign-off run
   in ``make signoff``. No marker is allowed.

``make drc-floorplan``
   In the landing checks: the placed layout (global placement) streamed without its standard cells and
   signal nets, which still overlap there, with the flow's stream script and the kit's cells. The stream
   holds the pad ring, the bond pads, the SRAMs and the power grid, and the deck runs its back-end rules;
   only the kit's cells draw on device layers there. On release 2.0's placed layout (commit ``190cdda``)::

       drc-floorplan: 1773 rules, 1426 markers
         TV2.b: 908 markers (pager_chip 558, sg13g2_IOPadVdd:m0 154, sg13g2_IOPadVdd:r0 154, sg13g2_IOPadVdd:r90 42)
         TV2.a: 518 markers (pager_chip 518)
       drc-floorplan: FAIL, 1426 markers

   On release 2.1's, 0 markers, 302 s on eight threads.

``make drc-main-selftest``
   The kit's VDD pad alone passes (0 markers). With a TopVia2 array of 8 x 2 cuts drawn over its rail,
   as the old grid drew it, it fails on ``TV2.a`` (28) and ``TV2.b`` (74).

Both checks leave out the deck's off-grid rules, which judge each shape alone and mark only the 36 pin
shapes above; sign-off's ``drc`` runs them on the project's shapes.

The bench gap
=============

No test reached the peak search's mu saturation at its bounds. Every detected burst of the workload's case
leaves mu where it was, and the correlator unit cases step it to -184 and -36, far past or short of a
bound. Moving the lower bound's test in ``rtl/peak_search.sv`` from ``mu_sum < -9'sd128`` to
``< -9'sd129`` passed every landing check, though a sum of -129 then wraps to +127.

The model's case generator has a second scenario, ``mu_limits`` (``tests/cases/mu_limits``). Channels
150 and 33 are saved with mu of -65 and +64, and their bursts, 3.6 samples late and 3.6 early, put each
search's best hypothesis at t = +4 and -4, where the neighbour outside the range counts as 0, so mu steps
by -64 and +64 to sums of -129 and +128. The bench replays the case after the ``random_phase`` run's own
part and compares the results, the state words and the soft symbols with the model; the workload's case is
unchanged. The correlator unit test has the same two bounds (``unit_mu_low``, ``unit_mu_high``).

On the RTL with the changed bound, in a build of the bench outside the repository::

    1225013 ns ERROR hop 0: timing state 150 is 808080802080807f, model 8080808020800180
    1375713 ns ERROR hop 0: 13 of 14 symbol words differ from the model
    BENCH FAIL 12 errors in run random_phase

and the unit test::

    ERROR unit_mu_low cycle 1181: mu 127, expected -128

With the upper bound's test moved to ``> 9'sd128`` instead, ``unit_mu_high`` fails (mu -128, expected
127). The ``random_phase`` run takes 2.3 s against 1.1 s. The RTL is unchanged.

Sign-off
========

``release-2.1``, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``22bfd2e``
   SIGNOFF PASS, 29 checks passed, and every own check and self-test on its layout passed, with the kit's
   main deck, its extra rules and the strict antenna deck finding no marker on the filled stream (see Own
   checks). The routed DEF (sha256 ``d1c1199c0fc9dda8...``) equals the one that a build in the working tree
   made at 8 threads, from which the pictures were drawn. ``make signoff`` exited 0 in 10,204 s (170
   minutes). Commits after ``22bfd2e`` change documents, pictures, run records, the tool notes and the
   order in which ``make signoff`` waits for the main deck.

Every sign-off figure equals release 2.0's, and the run wrote the same 18 figures to ``runs/signoff.csv``:
setup +0.761 ns slow (the TDO output), +3.111 typical, +4.278 fast; hold +0.074 fast, +0.139 typical,
+0.244 slow; power 41.117 mW; static IR drop 3.02 mV; 50,023 cells after synthesis, 56,930 placed;
coverage 98.9% of lines and 97.1% of branches; mutants 26 of 30 (the same four survivors) and 19 of 20 in
control logic. The sign-off bench's runs took 38.8 s together while the landing checks ran beside it; the
12 runs of the same bench took 34.5 s one after another on a machine with two other jobs.

Sign-off's summary::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 75 s
    PASS  grid         11 of 11 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  crossings    9 of 9 items passed, 164 s
    PASS  parasitics   3 of 3 items passed, 199 s
    PASS  electrical   28 of 28 items passed, 208 s
    PASS  corners      15 of 15 items passed, 210 s
    PASS  slack        60 of 60 items passed, 210 s
    PASS  clocks       33 of 33 items passed, 743 s
    PASS  constrained  26 of 26 items passed, 744 s
    PASS  exceptions   3 of 3 items passed, 745 s
    PASS  sdc          34 of 34 items passed, 746 s
    PASS  routing      6 of 6 items passed, 1342 s
    PASS  power        5 of 5 items passed, 1785 s
    PASS  macros       27 of 27 items passed, 1945 s
    PASS  bench        17 of 17 items passed, 1952 s
    PASS  coverage     3 of 3 items passed, 1985 s
    PASS  gatesim      24 of 24 items passed, 2056 s
    PASS  rtl          7 of 7 items passed, 2148 s
    PASS  ir           2 of 2 items passed, 2234 s
    PASS  mutants      2 of 2 items passed, 2384 s
    PASS  drc          3 of 3 items passed, 2545 s
    PASS  lvs          29 of 29 items passed, 2667 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pager_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
==========

=================================== ==========================================================================
Own check                           ``release-2.1``
=================================== ==========================================================================
reset, scan, TAP and MBIST sims     pass, self-tests pass
tap-sim-timed, mbist-sim-timed      pass at slow and fast, self-tests pass
gate-check                          pass (112 gates), self-test passes
em-check, tm2-check                 pass (worst 50.2%, neck 5.0%); TM2.bR pass
em-neck-selftest                    pass
power-mbist                         pass (busiest MBIST window 0.344 of the functional peak)
utilization                         pass (54.3% placed, 57.4% routed), self-test passes
power-report                        pass (typical 3.02 / 2.48 mV, fast 3.45 / 2.67 mV, 57.2%), self-test passes
clock-report                        pass (``clk`` flop skew 0.284 ns slow, 0.122 ns fast), self-test passes
views-check                         pass, 13 views read; self-test passes (15 broken views)
pinout-check                        pass, 60 pads; self-test passes
mutant-proofs                       pass, 5 mutants proved equivalent; self-test passes
spare-check                         pass (51 groups, none used, 126.6 um), self-test passes
strict antenna deck                 pass, 0 markers (1,991 s); self-test passes
kit's main deck, cells as drawn     0 markers (3,836 s on four threads); self-test passes
kit's extra DRC rules               0 markers, 272 rules (9,528 s on three threads)
=================================== ==========================================================================

Lines from the run's log::

    drc-main: build/flow/results/ihp-sg13g2/pager_chip/base/6_filled.gds (sha256 77406df6797bc098)
    drc-main: deck ran 3836 s
    drc-main: 398 rules, 0 markers
    drc-main: PASS, no marker
    drc-main-selftest: PASS, the VDD pad passed and the via array among its vias failed TV2.a and TV2.b
    drc-extra: build/flow/results/ihp-sg13g2/pager_chip/base/6_filled.gds (sha256 77406df6797bc098)
    drc-extra: deck ran 9528 s
    drc-extra: 272 rules, 0 markers
    drc-extra: PASS, no marker
    antenna-check chip: PASS, no net over the kit's ratio
    EM PASS: 763051 items, worst 50.2% of the limit (VDD Via1), bond pad neck 5.0% of the limit (VDD TopVia2)
    views-check: PASS, 13 views read; logs in /var/cache/pager-rel23/views_check
    pinout-check: PASS
    mutant-proofs: PASS, 5 mutants proved equivalent
    SPARE CHECK PASS

Landing checks
==============

``.ci/run`` from a clean clone of ``9f51a9d``, with an empty HOME, exited 0 in 1,952 s (32.5 minutes) while
the own checks of run ``release-2.1`` shared the cores. ``drc-floorplan`` took 292 s of it and found no
marker; ``drc-main-selftest`` passed. An earlier dry run from ``81182f9`` exited 0 in 2,776 s while the
sign-off run itself shared the cores.
