===========================
Lane count from synthesis
===========================

The first synthesis of the whole chip (runs ``synth-lanes8`` and ``synth-lanes6``, slow corner, hierarchy
kept for counting) gave these cell counts, pads and macros included:

=================== ============ ============
Unit                8 lanes      6 lanes
=================== ============ ============
correlator bank     24,655       18,312
peak search         2,818        2,740
input stage         5,014        4,951
demodulator         5,093        4,903
hop controller      1,957        1,937
host interface      2,267        2,264
test (TAP, BSR,     1,335        1,303
MBIST, control)
whole chip          44,425       37,689
=================== ============ ============

The plan's 31,000 cells assumed about 2,400 cells a lane. A lane came out at 2,846 cells, with four 9x8
multipliers, 295 flip-flops and a synchronous clear on every flip-flop for MBIST. Six lanes come nearest
the plan, so ``LANES`` was set to 6.

The search then takes 27 passes of 64 cycles. The workload run measures 1,745 cycles from the first
sample read to the state write-back, against the 1,200 cycles that the plan set for 8 lanes. The search
still ends at sample 366 of the slot, well before the next pattern read at sample 384. The goal stays
open in the pending list.

Not tried: a three-multiplier rotation in the lanes, and dropping the synchronous clear from lane
registers that every pass reloads. Either would lower the count without changing the function.

Back to 8 lanes
===============

The whole sign-off run ``signoff-1`` at 6 lanes left the search goal as its only functional miss, and the
specification's ceiling on cells is 62,000, twice the plan. ``LANES`` went back to 8 before RTL freeze.
The vectors of the top-level bench changed only in the expected ``SEARCH_CYCLES``.

=================================== ============ ============
Figure                              6 lanes      8 lanes
=================================== ============ ============
cells after synthesis, with pads    37,743       43,717
  and macros
search, first read to write-back    1,745        1,173
core side at 56% utilization        1,550 um     1,610 um
=================================== ============ ============

The 8-lane synthesis count comes from run ``synth-lanes8b``; the search figure from the workload run of
the top-level bench.
