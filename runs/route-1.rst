=====================
First detailed route
=====================

The first pass through the clock tree, global and detailed routing (run ``route-1``) completed in under
a minute but did not close:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Violations left: 16320 Minimum Cut on Via4, 1632 Minimum Cut on TopVia1.
   [ERROR RCX-0577] 44 faults of the layout; no parasitics are kept.

All 17,952 markers are minimum-cut rules on the power grid's via arrays, where wide straps meet, and
the 44 open nets are the chip's port nets, whose metal did not join the pad pins and the bond pads.
Signal routing itself ended with 14 markers before the grid's were counted. Both faults are in the grid
and pad scripts, not in the placement.

Not run yet: extraction, sign-off timing of the routed layout, the grid's IR and EM at the workload's
power.
