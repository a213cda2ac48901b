r10: clean sign-off with the mended configurations
===================================================

``make signoff`` ran once, as the single command, on a fresh clone of commit aa179fe with an empty build folder. It repeats run r09 with the two fixes that r09 called for: the A0 top's configuration names the A0 partition's own report for ``levels`` (commit 938e2a7), and no other sign-off run was started beside it, so each top read its partition's finished report. No figure was recorded (``SIGNOFF_RECORD`` empty), so each run compared its figures with the record of runs/signoff.csv.

Both A0 layouts came out the same as in runs r06, r07 and r09, and both B0 layouts the same as in r09 (``final.def`` md5 24600f92 for the partition at both revisions, c4e23c66 for the A0 top, 99d484e9 for the B0 top).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Wall time
     - Open items
   * - ``cxd_seg``
     - SIGNOFF PASS
     - 42 min
     - none
   * - ``cxd_seg_b0``
     - SIGNOFF OPEN
     - 42 min
     - frozen, goals (``tool:`` rows)
   * - ``cxd_top``
     - SIGNOFF OPEN
     - 83 min
     - mutants
   * - ``cxd_top_b0``
     - SIGNOFF OPEN
     - 85 min
     - mutants, levels (the partition's B0 is open)

::

    SIGNOFF PASS cxd_seg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cxd_seg_b0 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN cxd_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN cxd_top_b0 (not signed off): 29 passed; open: mutants, levels; not applicable: antenna, rebuilt, faults

Every failure of the run is an item of ``signoff/pending``, or follows from one. The top's mutant check gives the same score at both revisions::

    OPEN  mutants      1 of 2 items passed, 4565 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
            note: survivor 1 (all): rtl/top_classify.sv:218: u_classify.last_start[46] stuck at 0 (Yosys's $dff, pin Q, bit 14 of 32)
            note: survivor 2 (all): rtl/top_pri.sv:446: '~candidate_valid[c]' stuck at 0 in '~candidate_valid[c] | ~candidate_current[c]', in the logic of u_pri.stale

The six survivors are those of r07 and r09 (``tb/README.rst``, section Mutants). The control logic bar passes with 20 of 20.

The partition's B0 is open on ``frozen`` and on the two goals that take their figures from it. Its ECO found no hold or transition miss, so its B0 DEF is A0's, and the sign-off command (version 1.6d) still stops on it::

    OPEN  frozen       0 of 1 items passed, 12 s
            error run: frozen.start is the final layout itself

``make check-eco-size-b0`` stands in (0 cells added, resized or moved of 68,916). The B0 top's ``levels`` check reads that open verdict (``build/signoff/cxd_seg_b0/report.json says OPEN [open: listed at the block's level]``), and passes ``frozen`` and its goals itself: 402 cells added of at most 1,332 and 85 resized of at most 2,220.

Figures
-------

The figures equal those of r09, since the layouts are the same files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition A0
     - Partition B0
     - Top A0
     - Top B0
   * - Setup WNS at SS
     - +25.6 ps
     - +25.6 ps
     - +10.3 ps
     - +10.3 ps
   * - Hold WNS at FF, 5 / 10 ps uncertainty
     - +9.5 ps
     - +4.5 ps
     - +11.2 ps
     - +6.2 ps
   * - Static IR drop, VDD
     - 0.57%
     - 0.57%
     - 1.21%
     - 1.21%
   * - Lines, branches covered
     - 98.9%, 98.1%
     - 98.9%, 98.1%
     - 99.2%, 98.1%
     - 99.2%, 98.1%
   * - Mutants, control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 24 of 30, 20 of 20
     - 24 of 30, 20 of 20
   * - Cell area
     - 12,315 um2
     - 12,315 um2
     - 7,083 um2
     - 7,111 um2

The project's checks
--------------------

All 18 targets that follow the sign-off runs passed, each bad-input target by refusing its input. Figures are A0 first, then B0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing``, ``-b0``
     - setup +2.04 / +1.45 ps (func, SS), hold +1.74 / +4.78 ps (func, FF); across the boundary setup +154.90 ps, hold +39.06 / +34.06 ps; 4 sessions (func and shift, SS and FF) with 4 partition copies each
   * - ``check-clock-slew``, ``-b0``
     - 73.0 ps worst (partition), 69.5 ps (top), limit 100 ps, at SS, TT and FF in both modes
   * - ``check-vt-share``, ``-b0``
     - SLVT 7.5% (partition), 20.5% / 20.1% (top), 9.3% of the design
   * - ``check-utilization``, ``-b0``
     - 63.2%, channels 9.99 um
   * - ``check-hold-buffers``, ``-b0``
     - 2.48% (partition), 4.57% / 4.98% (top), 2.74% / 2.79% of the design
   * - ``check-clock-tree``, ``-b0``
     - insertion and skew as in the README's table
   * - ``check-ir-sum``, ``-b0``
     - VDD 1.783%, VSS 1.428%
   * - ``check-eco-size-b0``
     - partition 0 added, 0 resized, 0 moved; top 402 (0.91%), 85 (0.19%), 71 moved
   * - ``equiv``, ``equiv-b0``
     - both levels equal to the RTL
   * - ``check-scan``, ``check-xreset``, ``check-floorplan-*``, ``check-flow-*``
     - pass

``check-ir-sum-b0``, which failed inside r09 because the B0 reports were being replaced, passed in this run.

``make handoff`` then gathered the views from this build: 11 files for each level of A0 and 14 for each level of B0, with 292 pins in the partition's pin order and 990 in the top's.

Stage times
-----------

From ``build/signoff/summary``, in seconds: layouts of A0 and B0, 436; partition pair, 2,532 and 2,491 side by side; top pair, 4,998 and 5,079 side by side, of which the mutant check took 4,565 and 4,655; the project's checks, 483. The whole command took 8,530 s (2 h 22 min), with a peak of 18.8 GB in one process.

Not run
-------

Release runs (``--release``) were not repeated. Those of r09 ran on the same layouts and configurations and failed only on the items above.
