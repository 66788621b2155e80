======================================
Mutant proofs: the time sign-off gives
======================================

Releases 1.2 and 1.3 leave the mutant bar open alone, at 25 of the 30 mutants of the main draw against
the 26 that the bar asks, with survivors 9, 25, 26, 27 and 29 (*Design review*, row T1). Sign-off's
configuration key ``patience`` multiplies every tool's time-out, and both configurations set it to 3.
These runs tried a larger value before the bar is left open as a limit of the tool.

Runs
====

Each run was ``signoff run CONFIG --only mutants -j 7 --out OWN_FOLDER`` on the configuration with only
``patience`` changed, from the working tree of ``f433a9d`` (the design, the bench and the draw of the
landed commit), with the two configurations of a value side by side on the 15 cores. Sign-off was
version 1.6d.

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 10 10 28

   * - Run
     - Configuration
     - patience
     - Duration
     - Caught
     - Survivors
   * - ``mutants-p3``
     - ``pager_chip`` (release 1.2)
     - 3
     - 490 s
     - 25 of 30, 19 of 20
     - 9, 25, 26, 27, 29; 92 (control)
   * - ``mutants-p3``
     - ``pager_chip_irq_polarity`` (release 1.3)
     - 3
     - 511 s
     - 25 of 30, 19 of 20
     - 9, 25, 26, 27, 29; 92 (control)
   * - ``mutants-p10``
     - ``pager_chip`` (release 1.2)
     - 10
     - 463 s
     - 25 of 30, 19 of 20
     - 9, 25, 26, 27, 29; 92 (control)
   * - ``mutants-p10``
     - ``pager_chip_irq_polarity`` (release 1.3)
     - 10
     - 484 s
     - 25 of 30, 19 of 20
     - 9, 25, 26, 27, 29; 92 (control)

The durations are the check's own, from its report. In every run two others of the main draw were proved
equivalent (5 and 31) and one was set aside (7), as in runs ``release-1.3`` and ``release-1.3-2``.

What the proofs reached
=======================

Sign-off prints each survivor with its place and change and no reason. Each survivor has two proof logs
in ``mutants/proofs``: the equivalence proof on the whole-chip model (``proofN.log``), and a second proof
on a smaller model (``spreadN.log``). The command line beside each log gives its CPU limit.

- **The limits did not change.** At both values every survivor's equivalence proof ran under a CPU limit
  of 20 s and its second proof under 19 s, and the runs' command lines differ only in their folders and in
  which bench run was last. The key is read: ``patience = "x"`` gives ``SIGNOFF ERROR: patience must be
  a number``. The mutants check took no longer at 10 than at 3.
- **The proofs went no further.** The second proofs reached the same frame at 10 as at 3, within two
  seconds of CPU of each other. The equivalence proofs of 9, 25, 26 and 29 printed nothing before the
  limit at either value. That of 27 goes through its 8 frames in 0.01 s, so its preparation takes
  nearly the whole limit: it reached its frame limit at 10 and was stopped at the CPU limit at 3,
  where runs ``release-1.3`` and ``release-1.3-2``, also at 3, reached the frame limit.
  At 10 the main configuration gave:

  .. list-table::
     :header-rows: 1
     :widths: 8 46 46

     * - Mutant
       - Equivalence proof (20 s CPU)
       - Second proof (19 s CPU)
     * - 9
       - stopped at the CPU limit, nothing printed
       - frame 32 at 14.7 s, stopped at the CPU limit (frame 32 at 15.3 s at 3)
     * - 25
       - stopped at the CPU limit, nothing printed
       - frame 57 at 17.3 s, stopped at the CPU limit (frame 57 at 17.6 s at 3)
     * - 26
       - stopped at the CPU limit, nothing printed
       - counterexample in its model at frame 56, 6.8 s (the same at 3, 5.9 s)
     * - 27
       - frame limit: no output failed in 7 frames, limit of 8 frames reached (at 3 it stopped at the CPU
         limit with nothing printed)
       - frame 30 at 14.6 s, stopped at the CPU limit (frame 30 at 14.9 s at 3)
     * - 29
       - stopped at the CPU limit, nothing printed
       - frame 22 at 14.0 s, stopped at the CPU limit (frame 22 at 14.8 s at 3)

  The release 1.3 configuration gave the same verdicts at both values, with the second proofs at frames
  18 (9), 42 (25), 32 (27) and 24 (29), a counterexample at frame 62 for 26, and the frame limit for 27's
  equivalence proof at 10 (the CPU limit at 3).

Since the proofs went no further at 10 than at 3, no larger value was tried. Both configurations keep
``patience = 3``: a larger value reaches neither the proofs' limits nor their verdicts, and would only
lengthen the other checks' time-outs. CI runs its mutants check at 3 as before.

Excerpts of the logs
====================

``mutants-p10``, ``pager_chip``; the equivalence proofs of 9, 25, 26 and 29 printed nothing before the
limit::

    proof9.log.cmd:   prlimit --cpu=20 ...
    spread9.log.cmd:  prlimit --cpu=19 ...
    spread9.log:      32 : ... 36 29 59 56 58 36 47 29 51 42 70 78 31 22 25 26 48 75 791  123  891  14.71 sec
    spread25.log:     57 : ... 44 38 41 37 31 25 18 14 13 11 9 10 7 6 5 4 4 3 5 13 8 1100  114  235  17.32 sec
    spread26.log:     Output 0 of miter "spread" was asserted in frame 56.  Time =     6.83 sec
    proof27.log:      No output failed in 7 frames.  Time =     0.01 sec
                      Reached limit on the number of timeframes (8).
    spread27.log:     30 : ... 40 66 49 66 61 54 65 53 45 38 41 32 36 43 27 25 56 70 934  282  1015  14.64 sec
    spread29.log:     22 : ... 34 26 22 51 38 43 36 26 40 32 74 52 61 56 56 55 46 98 1750  41  1795  13.95 sec

``mutants-p3``, ``pager_chip``::

    proof9.log.cmd:   prlimit --cpu=20 ...
    spread9.log:      32 : ... 37 29 59 56 58 36 47 29 52 42 70 78 31 22 25 26 48 75 842  169  946  15.25 sec
    spread25.log:     57 : ... 44 38 41 37 31 25 18 14 13 11 9 10 7 6 5 4 4 3 5 13 8 1100  114  235  17.58 sec
    spread26.log:     Output 0 of miter "spread" was asserted in frame 56.  Time =     5.91 sec
    proof27.log:      (empty)
    spread27.log:     30 : ... 214 69 49 66 61 54 65 53 45 38 41 32 36 43 27 25 56 70 936  531  1026  14.92 sec
    spread29.log:     22 : ... 40 30 29 55 41 54 38 29 41 33 75 72 95 83 74 67 58 104 1795  51  1800  14.78 sec

``mutants-p10``, ``pager_chip_irq_polarity``::

    spread9.log:      18 : ... 63 65 66 262 284 315 183 140 43 37 24 30 24 13 13 11 24 799  53  1411  13.22 sec
    spread25.log:     42 : ... 86 113 97 118 103 73 58 56 40 80 68 53 30 82 18 32 13 1932  114  265  16.85 sec
    spread26.log:     Output 1 of miter "spread" was asserted in frame 62.  Time =     3.20 sec
    proof27.log:      Reached limit on the number of timeframes (8).
    spread27.log:     32 : ... 58 25 24 30 13 15 12 11 42 25 144 28 18 29 29 29 26 209 989  212  1250  14.75 sec
    spread29.log:     24 : ... 106 137 166 222 189 206 228 160 84 76 45 51 49 93 202 631  202  756  15.27 sec

Outcome
=======

The bar is not met in either configuration, and no survivor was settled, so no mutant was replaced. Both
``tool:`` rows now name the values tried and these verdicts: ``patience`` does not reach the CPU limits of
sign-off's mutant proofs, which stay at 20 s and 19 s. ``make mutant-proofs`` and
``make eco-mutant-proofs`` stand in as before, and no release run was made.
