===================================
Release 1.3: the irq_polarity ECO
===================================

Release 1.3 adds ``IRQ_MASK.active_low`` (bit 15), which makes the ``irq`` pin active low, as the
metal-only ECO ``irq_polarity`` on release 1.2's routed database (*Pager chip interface*, Interrupt).
Release 1.2's RTL and scripts stay as they were. ``eco/irq_polarity`` holds the RTL, model, bench and
proof-miter change as a patch, which make applies to a copy of the sources, and the ECO script.

``make signoff ECO_SIGNOFF_FLAGS=--record`` from a clean clone of ``93a03b2`` (run ``release-1.3``,
170 minutes) rebuilt release 1.2, held it to its record, applied the ECO and judged both layouts:

::

    signoff 1.6d: pager_chip (block, ihp-sg13g2)
    OPEN  mutants      1 of 2 items passed, 960 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN pager_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: pager_chip_irq_polarity (block, ihp-sg13g2)
    PASS  frozen       6 of 6 items passed, 151 s
    OPEN  mutants      1 of 2 items passed, 962 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN pager_chip_irq_polarity (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Both configurations leave the mutant bar open alone, each with its own ``tool:`` row. The main draw over
the patched RTL holds release 1.2's five survivors, which ``make eco-mutant-proofs`` proved equivalent on
the patched RTL, and no other. The control draw caught 19 of 20.

Run release-1.3-2 from the landed commit
========================================

``make signoff`` from a clean clone of ``05dc11f``, which holds the power report's fix (run
``release-1.3-2``, 197 minutes, with the kit's extra DRC rules on three threads beside it), compared
both configurations with their records instead of writing them:

::

    signoff 1.6d: pager_chip (block, ihp-sg13g2)
    OPEN  mutants      1 of 2 items passed, 955 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN pager_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    ECO START PASS

    signoff 1.6d: pager_chip_irq_polarity (block, ihp-sg13g2)
    PASS  frozen       6 of 6 items passed, 205 s
    OPEN  mutants      1 of 2 items passed, 1041 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN pager_chip_irq_polarity (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    BASE LAYERS XOR PASS: 21 base layers equal

The routed DEFs equal run ``release-1.3``'s byte for byte (release 1.2 ``653aa7c4...``, the ECO
``1f8032a6...``), and the survivors of both draws are again 9, 25, 26, 27 and 29, with 92 in the control
draw. Every own check and self-test passed on both layouts, the power report on the ECO's among them, with
the figures of *Power report of run release-1.3*; the run's ``make signoff`` ended with status 0. The only
make errors in its log are those that the reset and scan self-tests provoke on their broken inputs.

Record
======

Release 1.4 starts from a rebuild of this layout, which must match these two hashes exactly: the sha256 of
the ECO's routed DEF, and the digest of its filled stream's base layers, as ``flow/base_layers.py`` defines
it. Both were measured on the rebuild of run ``release-1.3-2``. The digest equals release 1.2's, since the
ECO changed metal and vias alone. The revision stage of release 1.4 reads both lines below.

::

    def_sha256  1f8032a6d8d2e84fd2c720ea8385c8e2a0bff084fe97b14aef6e8daf81c4e4c7
    base_layers 33a5c49ec6cd8300bc00dcf51c783ef0aae8a385f272df137d74603744b164fd

The ECO stage
=============

The stage first holds the rebuilt release 1.2 to its record (*Release 1.2: spare cells and record*):

::

    routed DEF sha256 653aa7c4e1dbb3f27e29ad3e064c39395177a5b5b3a844dda2948fea83b09ad5, recorded 653aa7c4e1dbb3f27e29ad3e064c39395177a5b5b3a844dda2948fea83b09ad5
    BASE LAYERS DIGEST 33a5c49ec6cd8300bc00dcf51c783ef0aae8a385f272df137d74603744b164fd
    ECO START PASS

It then takes the free spare group nearest the touched logic, ``spare_3_6``, 117.8 um from it, and
rewires five of its cells. In functions of the patched RTL:

============================ ============================================================================
Spare                        Use
============================ ============================================================================
``spare_3_6_flop_0``         ``irq_active_low``: reset 0 by the core reset, on the ``clk`` tree and in
                             scan chain 1 as before
``spare_3_6_mux2``           its next value: write data bit 15 on an ``IRQ_MASK`` write, else itself
``spare_3_6_xor2``           the ``irq`` pad register's next value, inverted while the bit is set
``spare_3_6_inv_0``,         the bit joins bit 15 of the ``IRQ_MASK`` read, ahead of the read data
``spare_3_6_aoi21``          register
============================ ============================================================================

The script's list of changes (``eco_changes.txt``):

::

    connect spare_3_6_mux2/A1 core.u_host_interface.u_spi_slave.access_wdata\[15\] (was spare_3_6_low_1)
    connect spare_3_6_mux2/S core.u_host_interface._1411_ (was spare_3_6_low_1)
    connect spare_3_6_flop_0/D irq_active_low_next (was spare_3_6_low_0)
    connect spare_3_6_xor2/A core.u_host_interface._1796_ (was spare_3_6_low_2)
    connect core.u_host_interface._3619_/A1 irq_pending_polarity_n (was core.u_host_interface._1796_)
    connect spare_3_6_inv_0/A core.u_host_interface._1384_ (was spare_3_6_low_1)
    connect spare_3_6_aoi21/A1 core.u_host_interface._1095_ (was spare_3_6_low_2)
    connect core.u_host_interface._3206_/B irq_mask_value15_n (was core.u_host_interface._1384_)

With the connections of the spares' own new nets, 16 pins changed and 13 nets lost their wires:
the four new nets, the flop's ``Q`` net, the three tie nets of the group, write data bit 15, the
``IRQ_MASK`` write and read selects, the inverted pending level and the read value's bit 15. The router
drew them again and rerouted two neighbours, 15 nets in all. The read select goes from 7 to 8 loads, the
fanout limit, and no net needed the group's buffer. The sign-off run proved the ECO'd netlist equal to the
patched RTL's synthesis (equiv) and to the patched RTL (rtl).

Frozen check and XOR
====================

From the ECO's sign-off run, against release 1.2's routed DEF:

::

    base_layers pass 0 changes
    clock_tree  pass 0 changes
    ports       pass 0 changes
    pins        pass 0 changes
    pin_order   pass 0 changes
    outline     pass 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (goals of 0), nets_rerouted 15

``make eco-xor`` compared the base layers of the two filled streams, every layer but metal and via, in
KLayout's deep mode:

::

    digests equal
    layer, polygons in the reference and the compared stream, differing pieces
    1/0 5699476 5699476 0
    5/0 4084628 4084628 0
    6/0 17667306 17667306 0
    ...
    189/4 144836 144836 0
    235/4 265 265 0
    BASE LAYERS XOR PASS: 21 base layers equal

The ECO's routed DEF has sha256 ``1f8032a6d8d2e84fd2c720ea8385c8e2a0bff084fe97b14aef6e8daf81c4e4c7``, the
same as the working tree's ECO stage built before the run.

The density check, the kit's DRC deck and the strict antenna deck passed on the ECO's stream.

The new paths
=============

``make eco-paths`` times the worst path through each used spare's output with the extraction of the ECO's
sign-off run, the func constraints and their derates:

::

    eco_paths slow setup spare_3_6_flop_0/Q             +6.659 ns to core.u_host_interface.u_host_registers.irq$_DFFE_PN0P_/D
    eco_paths slow worst +0.425 ns
    eco_paths fast setup spare_3_6_inv_0/Y              +6.481 ns to core.u_host_interface.u_host_registers.access_rdata[15]$_DFFE_PN0P_/D
    eco_paths fast hold  spare_3_6_mux2/X               +0.283 ns to spare_3_6_flop_0/D
    eco_paths fast hold  spare_3_6_xor2/X               +0.294 ns to core.u_host_interface.u_host_registers.irq$_DFFE_PN0P_/D
    eco_paths fast hold  spare_3_6_aoi21/Y              +0.304 ns to core.u_host_interface.u_host_registers.access_rdata[15]$_DFFE_PN0P_/D
    eco_paths fast hold  spare_3_6_flop_0/Q             +0.135 ns to spare_3_6_flop_1/SCD
    eco_paths fast worst +0.135 ns

The closest path is the flop's scan shift into its neighbour, which the ECO did not change; of the new
functional paths the closest holds by 0.283 ns at the fast corner, and setup keeps over 6.4 ns at both
corners. The sign-off slack check, over every path, gives the same worst figures as release 1.2's.

Own checks
==========

In run ``release-1.3-2`` every own check and self-test passed on both layouts. In run ``release-1.3``,
every own check and self-test passed on release 1.2's rebuilt layout. On the ECO's layout every one passed
but ``make power-report``, which stopped before reading anything: the ECO's sign-off run also reads release
1.2's DEF, as its frozen start, and the report refused a run with two final DEFs among its inputs. Commit
``81b36e8`` takes the configuration's frozen start out of that count. The report then passed on this run's
files (*Power report of run release-1.3*). The ECO's own checks also ran from a copy of the run's results
beside it and gave the same verdicts. Among them:

- ``make spare-check``: 51 groups, 765 cells, used 5 (``spare_3_6_aoi21``, ``flop_0``, ``inv_0``,
  ``mux2``, ``xor2``), farthest logic cell 126.6 um.
- ``make scan-sim``: chains of 163, 3,158 and 3,158 flops shift in two and four states, the ECO's flop
  among them.
- ``make eco-mutant-proofs``: the five proofs pass on the patched RTL, and the ECO's draw has no other
  survivor.
- ``make eco-bench-selftest``: the patched bench fails 20 new checks on release 1.2's RTL, and no other.
- ``make eco-start-check-selftest`` and ``make base-layers-selftest``: a DEF with one cell moved fails the
  start check; a moved fill shape, a moved cell, a changed cell and a new base layer fail the XOR.
- The timed TAP and MBIST runs at both corners, ``views-check`` and the gate check pass on the ECO's
  netlist and extraction.

Every other figure of release 1.3 equals release 1.2's: 37.16 mW at the peak, the same drop and current
density, and the same setup and hold at every corner and mode (*Release 1.2: spare cells and record*).

The kit's extra DRC rules
=========================

``make drc-extra`` ran the kit's extra rules on the ECO's filled stream from run ``release-1.3``, in
7,950 s on three threads; that stream differs from run ``release-1.3-2``'s only in the date fields of its
library and cell headers:

::

    drc-extra: 856 rules, 584 markers
      Pad.kR: 576 markers (bondpad_CDNS_701964819630:r0 144, :r90 144, :m0 144, :m45 144)
      Pad.d1R: 8 markers (bondpad_70x70:r0 3, :r90 3, :m0 1, :m45 1)
    drc-extra: FAIL, 584 markers

These are release 1.0's 584 markers of the two recommended pad rules, all inside the platform's bond pad
cells, and no other (*Release 1.0: sign-off runs and record*).
