=================================
Second route: grid vias and pads
=================================

Run ``route-2`` fixed the two faults of ``route-1``.

- The technology LEF asks for two cuts where a via meets a wire 1.4 um wide or more (``MINIMUMCUT 2
  WIDTH 1.4`` on Metal1 to Metal5). The via stacks drawn over the turned state RAMs were single cuts. The
  grid script now draws one array per strap crossing (48 Via4 and 8 TopVia1 cuts).
- Each bond pad touched its pad's pin along an edge only, and extraction does not join shapes that only
  touch. A short TopMetal2 wire now crosses each joint, and the port pin straddles it.

The same run gave each supply pad its own straps to its ring and each SRAM clock pin its own buffer from
higher in the tree, so that the macros are clocked 0.5 to 0.7 ns ahead of their registers for their input
hold. Sign-off timing of the routed, extracted layout (``--only slack,electrical``):

==================== ========== ========== ==========
Figure               slow       typical    fast
==================== ========== ========== ==========
setup WNS (ns)       +1.114     +3.350     +4.449
hold WNS (ns)        +0.199     +0.106     +0.051
==================== ========== ========== ==========

The three modes give the same figures. Router violations and antenna violations are 0, and global
routing ended with one track of overflow on one gcell edge, which detailed routing resolved.

The project's EM check fails on this grid, at 204.5% of its 70% limit over 202 items. The Via4 arrays on
the turned state RAMs carry up to 1.42 mA each against 0.0144 mA a cut, and the 4-cut TopVia1 of the
unturned SRAMs' straps reach 105%. The currents come from a fallback activity scaled to the plan's 60 mW,
so the figures are estimates. The project's drop estimate is 0.79% on VDD and 0.61% on VSS, against 1.6%.
