======================================
Release 1.4: the project's bond pad
======================================

Release 1.4 replaces the platform's bond pad with ``pager_bondpad`` in all 60 pad positions, as a
metal-only revision of release 1.3's routed database. The RTL is release 1.3's patched copy, unchanged.
``pad/bondpad.py`` draws the pad and writes its abstract, netlist, Liberty view and model, and
``eco/bondpad/revision.tcl`` swaps the master of the 60 bond pads and nothing else. The pad itself is
described in *Pager chip specification*, Bond pad of release 1.4.

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``a02ff60`` (run ``release-1.4-2``,
112 minutes) rebuilt releases 1.2 and 1.3 to their records, applied the revision and judged
release 1.4. Its ``make signoff`` ended with status 2, on two own checks that could not read the new pad's
LEF (see Own checks below); everything else passed:

::

    signoff 1.6d: pager_chip_bondpad (block, ihp-sg13g2)
    PASS  frozen       7 of 7 items passed, 129 s
            note: base_layers: frozen.except allows 120 changes
    PASS  ir           2 of 2 items passed, 805 s
    PASS  routing      6 of 6 items passed, 836 s
    OPEN  mutants      1 of 2 items passed, 953 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  lvs          29 of 29 items passed, 1117 s
    PASS  drc          3 of 3 items passed, 1137 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pager_chip_bondpad (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The mutant row is release 1.3's, worded for this configuration: the draw over the same RTL keeps the same
five survivors, and ``make eco-mutant-proofs`` proves them equivalent.

The first run, ``release-1.4`` from ``c0c6c61`` (120 minutes), gave the same sign-off verdict and
figures, and its comparison with release 1.3's stream, strict antenna deck and extra DRC rules passed. Its EM check then failed on the new
neck line, before judging the neck: the line took each pad's current as the current through its outline,
and stopped because the six outlines of each rail passed 24.2 of the rail's 38.1 mA (at 1.25 times).
Release 1.4's pin shapes let the IR analysis feed part of each rail beside the pads, where release 1.3's
six full plates had taken all of it. Commit ``a02ff60`` judges each neck at its whole rail's current,
which bounds any pad's share, and keeps the outline currents in the report. On run ``release-1.4``'s files
it gave the same figures as below. That run's own checks were stopped there, and run ``release-1.4-2``
started from the fixed commit.

Rebuild and revision
====================

Each stage held its start to the record of the release before it:

::

    routed DEF sha256 653aa7c4e1dbb3f27e29ad3e064c39395177a5b5b3a844dda2948fea83b09ad5, recorded 653aa7c4...
    BASE LAYERS DIGEST 33a5c49ec6cd8300bc00dcf51c783ef0aae8a385f272df137d74603744b164fd
    ECO START PASS
    routed DEF sha256 1f8032a6d8d2e84fd2c720ea8385c8e2a0bff084fe97b14aef6e8daf81c4e4c7, recorded 1f8032a6...
    BASE LAYERS DIGEST 33a5c49ec6cd8300bc00dcf51c783ef0aae8a385f272df137d74603744b164fd
    ECO START PASS
    [INFO FLW-0984] Revision: 60 bond pads now pager_bondpad.

Both runs built the same three routed DEFs. The revision's list of changes holds one line a pad, such as
``swap IO_BOND_pad_adc_clk bondpad_70x70 pager_bondpad MXR90 70000 685000``. Release 1.4's routed DEF has
sha256 ``41e854a6b5f7b7f0ec82710ecb554d6087fc45f93e16b7755e5e3a21ee4508c7``, the same as the working
tree's before the run. It differs from release 1.3's in the 60 masters alone.

The pad rules
=============

The kit's recommended pad rules, by deck, on release 1.3's filled stream (run ``release-1.3``, the extra
deck by hand) and on release 1.4's (this run):

============== =========== ================ ================
Rule           Deck        Release 1.3      Release 1.4
============== =========== ================ ================
``Pad.fR_M2``  main        398, not counted 0
``Pad.fR_M3``  main        60, not counted  0
``Pad.fR_M4``  main        60, not counted  0
``Pad.fR_M5``  main        60, not counted  0
``Pad.fR_TM1`` main        60, not counted  0
``Pad.fR_TM2`` main        84, not counted  0
``Pad.kR``     extra       576              0
``Pad.d1R``    extra       8                0
All others     both        0                0
============== =========== ================ ================

Sign-off's DRC noted the 722 ``Pad.fR`` markers of release 1.3 as lying in a cell that is not the
project's. On release 1.4 it counts every marker in ``pager_bondpad``, and found none.

The extra deck ran on release 1.4's whole filled stream beside the sign-off run, 272 rules in 6,239 s on
three threads, and found no marker (``drc-extra: PASS, no marker``). Run ``release-1.4``'s deck gave the
same in 6,690 s.

The trial stream of ``make pad-trial`` puts a bond pad under each kind of pad-row cell that the ring holds
(``sg13g2_IOPadIn``, ``IOPadOut16mA``, ``IOPadOut30mA``, ``IOPadIOVdd``, ``IOPadIOVss``, ``IOPadVdd``,
``IOPadVss``), with fillers between them, inside a seal ring. Both decks find no marker on or within 7 um
of ``pager_bondpad``. With the platform pad, the same trial gives ``Pad.kR`` (144), ``Pad.d1R`` (1) and
``Pad.fR`` on Metal2 to TopMetal2 (115), which ``make pad-trial-selftest`` expects. The main deck also
finds 12 ``metal1_pin_Offgrid`` markers inside the kit's ``sg13g2_IOPadOut30mA`` with either pad, none
near a bond pad. Sign-off reads the kit's pad cells as black boxes and does not count them.

The opening
===========

The passivation opening is 65.73 x 58.73 um. In the cell's own frame it spans x 2.135 to 67.865 and
y 2.135 to 60.865 um, centred at (35.0, 31.5), which is 3.5 um from the cell's centre towards the die
edge. Its inner edge lies 15.135 um from the pad-row cells' Activ (``Pad.d1R`` asks 11.2 um), and its
outer edge stays where the platform pad's was. ``doc/pinout.rst`` gives each of the 60 openings in die
coordinates, from this run's layout.

Capacitance and current
=======================

``make pad-capacitance`` bounds the pad's capacitance to the substrate, with full floating sheets in
place of any fill under it, at 132.0 fF by the kit's nominal figures and 143.3 fF by its maximum ones
(122.8 and 133.7 fF without fill). Both are within the 0.16 pF that the constraints add at each port,
which therefore stay as they are. The flow's own extraction, which reads the abstract's plates as wires
over the substrate, now puts 0.365 pF on each port net, against 1.620 pF with the platform pad's six
plates.

The EM report's neck line (``make em-check`` on this run's IR currents) puts the whole rail's current at
1.25 times the analysed power, 38.125 mA, through one pad's neck. That is 3.4% of the TopMetal2 limit
across its 70 um (1,120 mA) and 4.5% of the limit of its 105 TopVia2 cuts (850.5 mA), against 70%. The
six pads' outlines pass 24.2 mA of VDD's 38.1 mA and 24.5 mA of VSS's, the most 6.0 mA at
``IO_BOND_pad_vdd_e0``. The grid's worst item stays at 37.1% of the limit (VDD, Via1). ``make
em-neck-selftest`` fails a neck drawn 0.446 um wide, which has no TopVia2 left, and one pinched to that
width at 192.7% of the TopMetal2 limit.

Frozen check and stream comparison
==================================

From this run's sign-off, against release 1.3's routed DEF: ``base_layers``, ``clock_tree``, ``ports``,
``pins``, ``pin_order`` and ``outline`` pass with 0 changes, and ``listed`` finds every one of the 60 bond
pads named under ``except`` among the changes. The frozen check counts each swap as a pad removed and a
pad added in its base layers (120 changes under ``except``), and none as a resized cell, so
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0, as the goals ask, and
``nets_rerouted`` is 0.

``make stream-compare`` compared release 1.4's filled stream with release 1.3's, 58 layer and datatype
pairs:

::

    pads: 60 boxes of bondpad_70x70 and pager_bondpad at the same places, 294000 um2
    9/0 72 72 60 0 changed inside the pads
    10/0 4530073 4530253 60 0 changed inside the pads
    10/22 665968 721010 55042 0 changed inside the pads
    41/0 60 60 60 0 changed inside the pads
    ...
    134/0 3192 3252 0 0 equal in area, polygon counts differ
    changed layers, all inside the pads: 9/0 10/0 10/22 29/0 30/0 30/22 41/0 49/0 50/0 50/22 66/0 67/0 67/22 125/0 126/0 126/22 133/0 134/25
    STREAM COMPARE PASS: 18 of 58 layers changed, all on metal, via, passivation or dfpad and inside the 60 pads

The changed layers are the passivation opening (9), ``dfpad`` (41), Metal2 to TopMetal1 and their vias,
the metal fill that now goes under the opening on Metal2 to TopMetal1 (datatype 22) and the pin label on
TopMetal2 (134/25). Every device layer, Metal1 and its fill, and TopMetal2's drawn shape are equal.

Timing
======

Sign-off timing is release 1.3's to the picosecond, since the constraints keep 0.16 pF at each port and
sign-off's extraction leaves the bond pads out. In every mode (``checks/slack_compare.py`` on the two
runs' reports):

=================================== =============== =============== ===============
Worst slack, func mode              Slow            Typical         Fast
=================================== =============== =============== ===============
Setup, release 1.3                  +1.532 ns       +4.254 ns       +5.707 ns
Setup, release 1.4                  +1.532 ns       +4.254 ns       +5.707 ns
Hold, release 1.3                   +0.223 ns       +0.131 ns       +0.062 ns
Hold, release 1.4                   +0.223 ns       +0.131 ns       +0.062 ns
TDO output (setup), release 1.3     +0.782 ns       +3.129 ns       +4.284 ns
TDO output (setup), release 1.4     +0.782 ns       +3.129 ns       +4.284 ns
Output hold (``syn_clk``), 1.3      +7.013 ns       +4.125 ns       +2.704 ns
Output hold (``syn_clk``), 1.4      +7.013 ns       +4.125 ns       +2.704 ns
=================================== =============== =============== ===============

The TDO output is the chip's worst setup path (+0.782 ns). The other figures that differ from release
1.3's run are the IR drop, 2.521 mV against 2.527 mV (VDD, typical corner), and the bench's run time.

Own checks
==========

Every own check and self-test ran on release 1.4's layout and this run's sign-off files, with
``BOND_PAD=pager_bondpad``. All passed but two, which could not read the layout: the clock report's
self-test, whose cases call the clock report's make include alone, and the utilization check, whose LEF
list named only the platform pad. Commit ``ef22779`` puts the bond pad's views into one include that every
own check reads and gives the utilization check the pad's LEF. On this run's files both then passed
(``CLOCK REPORT PASS``, ``clock_bad: PASS``, ``UTILIZATION PASS: placement 55.4%, final 58.0%``,
``utilization_bad: PASS``), and on release 1.3's layout too. The rest, among them:

- ``make stream-compare`` and its self-test, ``make pad-trial`` and its self-test, and ``make
  revision-start-check-selftest`` (a DEF with one cell moved fails).
- ``make em-check``: ``EM PASS: 761758 items, worst 37.1% of the limit (VDD Via1), bond pad neck 4.5% of
  the limit (VDD TopVia2)``, and ``make em-neck-selftest``.
- ``make power-report``: drop 2.52 mV on VDD and 2.09 mV on VSS at the typical corner, 2.84 and 2.26 mV at
  the fast corner, current density at most 37.1% and 42.1% of the limit, as in release 1.3.
- ``make views-check`` (13 views read), ``make pinout-check``, ``make spare-check``, ``make scan-sim``, the
  timed TAP and MBIST runs at both corners, ``make gate-check`` and ``make reset-sim``, each with its
  self-test.
- ``make eco-mutant-proofs``: the five proofs pass on the patched RTL, and this run's draw has no other
  survivor.
- The strict antenna deck: 31 rule categories, 0 markers.

Not checked
===========

- The extra deck's tiles and the sign-off DRC's do not see the bond wire, the package or the probe marks.
- The capacitance is a bound from the kit's extraction rules, not a field solution.
- The pad's neck is judged at the typical-corner IR run's currents times 1.25, not at the fast corner.
