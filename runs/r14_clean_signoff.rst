r14: clean sign-off of A0, B0 and C0 with C0's wrap fixes
=========================================================

``make signoff`` ran on a fresh clone of commit dc17b00 with an empty build folder, with ``SIGNOFF_RECORD`` naming all five configurations. Before the C0 sign-off run began, the clone was brought to commit 1c53939, which differs only in ``signoff/pending`` (the stale C0 mutant row removed, run r13) and in no file that a layout or a check reads. It took 3 h 37 min (12,996 s): 7 min for the layouts of A0, B0 and C0, 40 min for the two partition runs side by side, 82 min for the two top runs side by side, 73 min for C0, and 13 min for the project's checks. During its first two hours the sign-off run of C0 in run r13 and a dry run of CI on another clone ran beside it, so the partition and top runs shared the machine.

Every A0 and B0 layout came out as in runs r09, r10 and r12 (``final.def`` md5 24600f92 for the partition at both revisions, c4e23c66 for the A0 top, 99d484e9 for the B0 top), and the C0 top as in run r13 and in CI (a1dd1898).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open items
   * - ``cxd_seg``
     - SIGNOFF PASS
     - none
   * - ``cxd_seg_b0``
     - SIGNOFF OPEN
     - frozen, goals (``tool:`` rows)
   * - ``cxd_top``
     - SIGNOFF OPEN
     - mutants
   * - ``cxd_top_b0``
     - SIGNOFF OPEN
     - mutants, levels (the partition's B0 is open)
   * - ``cxd_top_c0``
     - SIGNOFF OPEN
     - levels (the partition's B0 is open)

::

    SIGNOFF PASS cxd_seg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cxd_seg_b0 (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cxd_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cxd_top_b0 (not signed off): 28 passed; open: mutants, levels; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN cxd_top_c0 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

With ``--record`` the ``record`` check is not applicable, so each configuration counts one passed check fewer than in run r12. C0's own draw of mutants caught 26 of 30, so its mutant check passes, and ``levels`` is its only open item, which comes from the partition's ``tool:`` rows.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition A0 and B0
     - Top A0
     - Top B0
     - Top C0
   * - Setup WNS at SS
     - +25.6 ps
     - +10.3 ps
     - +10.3 ps
     - +10.8 ps
   * - Hold WNS at FF, 5 / 10 ps uncertainty
     - +9.5 / +4.5 ps
     - +11.2 ps
     - +6.2 ps
     - +6.2 ps
   * - Static drop, worst rail
     - 0.57%
     - 1.21%
     - 1.21%
     - 1.21%
   * - Placed cells (sign-off)
     - 68,912
     - 44,402
     - 44,804
     - 44,957
   * - Cell area
     - 12,315 um2
     - 7,083 um2
     - 7,111 um2
     - 7,126 um2
   * - Cells added, resized, moved against the start
     -
     -
     - 402, 85, 71
     - 153, 0, 12
   * - Lines and branches covered
     - 98.9%, 98.1%
     - 99.2%, 98.1%
     - 99.2%, 98.1%
     - 99.2%, 98.1%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 24 of 30, 20 of 20
     - 24 of 30, 20 of 20
     - 26 of 30, 20 of 20 (its own draw)

The project's checks of the three revisions all passed, and the three unit testbenches fail on A0's RTL, as ``signoff/pending`` lists (``build/signoff/summary``)::

    signoff:   checks-c0                  PASS    91 s
    signoff:   equiv-c0                   PASS    11 s
    signoff:   equiv-c0-bad               PASS   408 s
    signoff:   test-classify              PASS     0 s
    signoff:   test-classify-a0           FAIL     0 s
    signoff:   test-histogram-wrap        PASS     1 s
    signoff:   test-histogram-wrap-a0     FAIL     1 s
    signoff:   test-merged-count          PASS     0 s
    signoff:   test-merged-count-a0       FAIL     0 s
    signoff: 26 passed, 7 not passed

The seven not passed are the four sign-off runs that are OPEN and the three listed misses of A0 and B0. C0's flat timing with B0's partition meets setup by +1.51 ps at SS and hold by +4.78 ps at FF, its drop with the partition's is 1.783% on VDD and 1.428% on VSS, its hold buffers are 4.97% of the top's cell area, and its SLVT share is 20.1%.

Not run: the release runs (``--release``) of any configuration.
