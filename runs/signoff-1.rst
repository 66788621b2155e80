=========================
First whole sign-off run
=========================

Run ``signoff-1`` is the first whole sign-off run, on the routed layout of ``route-2`` (DEF, SPEF and a
GDS with the seal ring but no metal fill yet), frozen in a copy so that later flow runs could not change
it underneath.

Passed: lock, design, size, structure, placement, antenna, electrical, slack (63 of 63 items, every mode
and corner), corners, lvs (27 of 27), bench, grid, clocks, constrained, sdc, exceptions, coverage, power,
gatesim (24 of 24), ir and mutants (28 of 30 and 19 of 20).

Failed, each with its cause:

.. code-block:: text

   FAIL  equiv        fail registers: 5682 of 5792 registers' next states differ from the synthesised netlist
                      note: scan that the synthesised netlist lacks goes in [[inserted]]
   FAIL  rtl          fail outputs: 4 of 13 outputs differ from the RTL: fe_gain[0], fe_gain[1], scan_out[1], scan_out[2]
   FAIL  crossings    fail reset/rst_n: rst_n to core.carrier_state_ram.dout[0]: stage 1 of 2 ...
   FAIL  parasitics   44 of 42926 loaded nets have no or partial parasitics: adc_clk, adc_i[0], ...
   FAIL  routing      fail top_layer: 44 nets above Metal5: adc_clk on TopMetal2 at 140.000 704.000 um, ...
   ERROR macros       error liberty/sg13g2_IOPadIn: its [[macro]] needs a lib
                      error model/bondpad_70x70: macro bondpad_70x70 has no behavioural model

- ``equiv`` and ``rtl``: the configuration did not yet declare the scan that the layout inserts, so the
  scan flops' next states counted as differences. The ``[[inserted]]`` entry now holds ``scan_en`` and
  ``test_mode`` low and leaves the scan outputs out. Not rerun; the 933 RTL registers without a partner
  and the two ``fe_gain`` outputs need that rerun to tell whether anything is left.
- ``parasitics`` and ``routing``: the 44 chip port nets each carry a short TopMetal2 wire across the joint
  of pad pin and bond pad, which the flow added so that extraction would join them. Sign-off counts that
  wire as signal routing above Metal5 and extracts the nets only in part. The bond pads should overlap
  their pads' pins instead, so that no net wire is needed.
- ``crossings``: every entry passes but the chip reset's. The check reports ``rst_n`` reaching the
  registers of the ``clk`` domain past ``reset_sync``, whose test-mode bypass ``func`` holds off by case
  analysis. Not diagnosed yet.
- ``macros``: the pad ring's LEF is named under the input pad's ``[[macro]]`` entry, which then wants a
  Liberty view, and the bond pad's entry wants a Liberty view and a model.

Power, IR drop and electromigration
===================================

The power check took the activity of the workload run between its ``search_start_ns`` and
``search_end_ns`` figures (571.8 to 586.6 us of the run), the search of one slot while the previous slot
replays, on the final netlist with extracted parasitics. It gives 53.5 mW at the typical corner. The ir
check fed each rail at its six supply pads only:

.. code-block:: text

   VDD  Worstcase IR drop: 3.67e-03 V   Percentage drop  : 0.31 %
   VSS  Worstcase IR drop: 3.04e-03 V   Percentage drop  : 0.25 %

The project's EM check (``make em-check EM_CURRENT_DIR=build/signoff/full/ir``) read the same run's
currents for every ring, strap, via and pad connection, at 1.25 times that power:

.. code-block:: text

   layer        items   worst     current        density        limit
   Via1          6391   51.3%       0.074 mA    0.0074 mA/cut   0.0144 mA/cut
   Via4          9475   51.3%       0.074 mA    0.0074 mA/cut   0.0144 mA/cut
   TopVia1       7349   31.8%       0.315 mA    0.0786 mA/cut   0.2470 mA/cut
   TopMetal1     7805    3.1%       1.874 mA     0.4684 mA/um   15.000 mA/um
   TopMetal2     7994    4.4%       2.790 mA     0.6975 mA/um   16.000 mA/um
   EM PASS: 461880 items, worst 51.3% of the limit (VSS Via1)

Every item lies under 70% of the technology LEF's limit. The failure of ``route-2``'s check came from its
fallback activity, which put about 5 mW in each SRAM; the workload puts far less there, and the worst Via4
array on a turned state RAM carries 0.324 mA (46.7%).

Design rules
============

``drc`` had not ended when this record was written: one of the kit's six extra-rule decks was still
running after 75 minutes, and the configuration now leaves them out, as a release of over 10,000 cells
does. The decks that had ended, read from their marker databases:

============== ======== =====================================================================
Deck           Markers  Rules
============== ======== =====================================================================
front end      0
wells          0
back end       722      Pad.fR on Metal2 to TopMetal2, the kit's bond pad against its I/O cell,
                        which sign-off notes and does not count
density        58       M2Fil.h to M5Fil.h, AFil.g, GFil.g, M1.j, M2.j: the GDS had no fill
extra 1 to 5   0
============== ======== =====================================================================

Metal fill was added to the streamed GDS after this run (``flow-gds``) and has not been checked yet.
