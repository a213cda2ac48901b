r12: clean sign-off of A0, B0 and C0
====================================

``make signoff`` ran on a fresh clone of commit c29a6ec with an empty build folder, with ``SIGNOFF_RECORD=cxd_top_c0`` so that the new C0 configuration recorded its figures in runs/signoff.csv. It adds the C0 ECO (run r11) on the B0 top, the C0 sign-off run after the two top runs, and the C0 checks. It took 3 h 52 min (13,915 s) with a peak of 19.1 GB in one process. During its first hour a sign-off run of C0 on the older build (stopped after 70 minutes, when the two top runs began, to leave them the memory), the C0 steps of CI on another clone and the hand-off on the older build ran beside it.

Every A0 and B0 layout came out as in runs r09 and r10 (``final.def`` md5 24600f92 for the partition at both revisions, c4e23c66 for the A0 top, 99d484e9 for the B0 top), and the C0 top as in run r11 and in the CI check on another clone (b12a6433).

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
     - 82 min
     - mutants
   * - ``cxd_top_b0``
     - SIGNOFF OPEN
     - 82 min
     - mutants, levels (the partition's B0 is open)
   * - ``cxd_top_c0``
     - SIGNOFF FAIL
     - 82 min
     - mutants, levels, neither listed for C0 when the run started

::

    SIGNOFF PASS cxd_seg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cxd_seg_b0 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN cxd_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN cxd_top_b0 (not signed off): 29 passed; open: mutants, levels; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL cxd_top_c0 (not signed off): 28 passed; failed: mutants; open: levels; not applicable: antenna, rebuilt, faults, record

C0 fails only on items that A0 and B0 have open: the mutant score and the partition's open verdict. The C0 rows of ``signoff/pending`` were written after the run, from its figures, so the verdict with them is OPEN. The run was not repeated.

::

    FAIL  mutants      1 of 2 items passed, 4459 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
            note: survivor 1 (all): rtl/top_classify.sv:226: u_classify.last_start[46] stuck at 0 (Yosys's $dff, pin Q, bit 14 of 32)
    OPEN  levels       0 of 1 items passed, 0 s
            fail cxd_seg: build/signoff/cxd_seg_b0/report.json says OPEN [open: listed at the block's level]
    PASS  frozen       5 of 5 items passed, 271 s
    PASS  goals        4 of 4 items passed, 0 s

The six survivors are those of A0 and B0, at the same places of the patched RTL (line 226 of the patched ``top_classify.sv`` is line 218 of A0's). The ``frozen`` check against B0's DEF found the clock tree, ports, pins, pin order and outline unchanged, and gave the ECO's size: 44 cells added of at most 448, none resized or removed, 1 moved and 163 nets rerouted. The equivalence check with the patched RTL's synthesis, the RTL check, the testbench on RTL and the gate-level runs of the bench all passed on C0.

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
     - +10.3 ps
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
     - 44,848
   * - Cell area
     - 12,315 um2
     - 7,083 um2
     - 7,111 um2
     - 7,117 um2
   * - Lines and branches covered
     - 98.9%, 98.1%
     - 99.2%, 98.1%
     - 99.2%, 98.1%
     - 99.2%, 98.1%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 24 of 30, 20 of 20
     - 24 of 30, 20 of 20
     - 24 of 30, 20 of 20

The project's checks of the three revisions all passed (``build/signoff/summary``), with the classifier unit testbench passing on C0 and failing on A0, as listed::

    checks-c0:   check-clock-slew-c0        PASS   26 s
    checks-c0:   check-flat-timing-c0       PASS   38 s
    checks-c0:   check-ir-sum-c0            PASS    1 s
    checks-c0:   check-eco-cone-c0          PASS    5 s
    checks-c0:   check-eco-cone-bad         PASS    6 s
    signoff:   equiv-c0                   PASS    12 s
    signoff:   equiv-c0-bad               PASS   426 s
    signoff:   test-classify              PASS     0 s
    signoff:   test-classify-a0           FAIL     0 s

C0's flat timing with B0's partition meets setup by +1.46 ps at SS and hold by +4.78 ps at FF, and across the boundary by +154.90 ps and +34.06 ps, as B0 does. Its drop with the partition's is 1.783% on VDD and 1.428% on VSS, its hold buffers 4.97% of the top's cell area, and its SLVT share 20.1%.

Not run: the release runs (``--release``) of any configuration, and a second C0 run with its pending rows in place.
