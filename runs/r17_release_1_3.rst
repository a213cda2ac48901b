r17: clean sign-off of A0, B0, C0 and D0, and release runs of every revision
============================================================================

Release 1.3 takes the design of release 1.2 unchanged. Run r16 set no ``patience`` for the tops and changed no layout, so this run repeats the clean ``make signoff`` of r15 on the current scripts and adds a release run of every configuration, C0's first among them.

Clean run
---------

``make signoff SIGNOFF_RECORD="cxd_seg cxd_seg_b0 cxd_seg_d0 cxd_top cxd_top_b0 cxd_top_c0 cxd_top_d0"`` ran on a fresh clone of commit 1c67ca0 with an empty build folder in 4 h 27 min (16,040 s): 11 min for the layouts of A0, B0, C0 and D0, 63 min for the three partition runs side by side, 84 and 87 min for the two pairs of top runs, and 22 min for the project's checks. The release runs of the working build ran beside it, so that up to three top runs shared the machine and the swap reached 10 GB. The clone stood outside the folder that holds the locked limits, so its ``lock`` checks had nothing to compare and count as not applicable. The release runs below compared the lock and passed it. The summary::

    signoff:   layouts                    PASS   672 s
    signoff:   signoff-cxd_seg_d0         PASS  3675 s
    signoff:   signoff-cxd_seg            PASS  3720 s
    signoff:   signoff-cxd_seg_b0         OPEN  3773 s
    signoff:   signoff-cxd_top_b0         OPEN  5027 s
    signoff:   signoff-cxd_top            OPEN  5039 s
    signoff:   signoff-cxd_top_d0         PASS  5186 s
    signoff:   signoff-cxd_top_c0         OPEN  5219 s
    signoff:   test-classify-a0           FAIL     0 s
    signoff:   test-histogram-wrap-a0     FAIL     1 s
    signoff:   test-merged-count-a0       FAIL     1 s
    signoff: 33 passed, 7 not passed

    SIGNOFF PASS cxd_seg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cxd_seg_b0 (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cxd_seg_d0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cxd_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cxd_top_b0 (not signed off): 27 passed; open: mutants, levels; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF OPEN cxd_top_c0 (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS cxd_top_d0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The seven not passed are the four runs that are OPEN on items that ``signoff/pending`` lists, and the three unit tests on A0's RTL, which are listed misses. Every project check passed and refused its bad input, with the figures of r15 (the flat timing's figure files are identical), so the verdicts are r15's. All seven DEF files equal r15's (md5 24600f92 for the partition's A0 and B0, 6376f075 for its D0, c4e23c66, 99d484e9, a1dd1898 and 102d5e0c for the top's A0, B0, C0 and D0), every recorded figure came out as in the record file, which the run left unchanged, and of the 89 to 105 figures of each report only the bench's time differs. At B0's top it read 42 s against 37 s in r15, with the note ``the runs took 42 s in all; over 40 s makes gatesim and mutants slow``, because three top runs shared the machine, and its ``bench`` check passed. The partition's B0 ``tool:`` rows were tried again in this run, and its ``frozen`` check stopped as before with ``frozen.start is the final layout itself``.

The top's mutants at A0 and B0, after run r16's attempt, are the six survivors of r15 at the same places, and C0 and D0 keep 26 of 30 with r15's four survivors::

    1,all,survived,,"rtl/top_classify.sv:218: u_classify.last_start[46] stuck at 0 (Yosys's $dff, pin Q, bit 14 of 32)"
    2,all,survived,,"rtl/top_pri.sv:446: '~candidate_valid[c]' stuck at 0 in '~candidate_valid[c] | ~candidate_current[c]', in the logic of u_pri.stale"
    10,all,survived,,"rtl/seg_stf.sv:178: u_seg0.u_stf.step[7] stuck at 1 in 'end else if (step[7]) begin', in the logic of u_seg0.u_stf.stage_valid"
    13,all,survived,,"rtl/seg_corr_history.sv:124: the value after 'end else if (dec_valid) begin' stuck at 0, in the logic of u_seg2.u_corr.u_history.pending_read"
    19,all,survived,,rtl/cxd_clock_gate.sv:10: u_seg0.u_corr.u_stamps.g_sub[0].g_entry[0].u_gate.test_enable stuck at 1 at pin SE of u_seg1.u_pulse.u_queue.g_entry[0].u_gate.u_icg
    30,all,survived,,"rtl/top_counter.sv:24: bit 20 of a constant inverted in 'value <= '1;', in the logic of u_regs.u_cnt_alert.value (Yosys's $mux, pin B, bit 20 of 32)"

Release runs
------------

Each configuration ran once with ``--release -j 4`` in the working build, on r15's layouts, which equal this run's, and compared its figures with the record file.

* ``cxd_seg --release``: SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` among them::

      SIGNOFF PASS cxd_seg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* ``cxd_seg_b0 --release``: SIGNOFF FAIL on the two ``tool:`` rows, which the release bars do not allow::

      ERROR frozen       0 of 1 items passed, 14 s
              error run: frozen.start is the final layout itself [open: tool: ...]
      ERROR goals        1 of 3 items passed, 0 s
              error cells_added: this run measured no figure cells_added; ...
              error cells_resized: this run measured no figure cells_resized; ...
      SIGNOFF FAIL cxd_seg_b0 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

* ``cxd_seg_d0 --release``: SIGNOFF PASS, 30 checks passed::

      SIGNOFF PASS cxd_seg_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults

* ``cxd_top --release``: SIGNOFF FAIL on ``mutants`` alone (74 min for the mutants)::

      FAIL  mutants      1 of 2 items passed, 4440 s
              fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent); see .../mutants/mutants.csv [open: ...]
      SIGNOFF FAIL cxd_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

* ``cxd_top_b0 --release``: the first run was killed by the kernel's out-of-memory handler as its mutant check started, while the clean run's two top runs, the A0 top's release run and D0's partition release run shared the machine. It was started again, and the second run stopped on a full disk, where the machine's build folders had filled it while four runs wrote their reports (``power`` and ``ir`` ended with ``no space left on device``). The D0 top's release run, which ran beside it, lost its ``drc`` check the same way. Space was freed and both were started again. The third run of B0's top gave SIGNOFF FAIL on the two open items (85 min)::

      FAIL  mutants      1 of 2 items passed, 4496 s
              fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent); see .../mutants/mutants.csv [open: ...]
      FAIL  levels       0 of 1 items passed, 0 s
              fail cxd_seg: build/signoff/cxd_seg_b0/report.json says OPEN [open: listed at the block's level]
      SIGNOFF FAIL cxd_top_b0 (not signed off): 29 passed; failed: mutants, levels; not applicable: antenna, rebuilt, faults
* ``cxd_top_c0 --release``, C0's first release run: SIGNOFF FAIL on ``levels`` alone, which reads the partition's B0 report, and 30 checks passed, the mutants (26 of 30) among them (82 min)::

      FAIL  levels       0 of 1 items passed, 0 s
              fail cxd_seg: build/signoff/cxd_seg_b0/report.json says OPEN [open: ...]
      SIGNOFF FAIL cxd_top_c0 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
* ``cxd_top_d0 --release``: the first run lost its ``drc`` check to the full disk (above). The second gave SIGNOFF PASS, 31 checks passed, ``lock``, ``record`` and ``drc`` among them (85 min)::

      SIGNOFF PASS cxd_top_d0: 31 passed; not applicable: antenna, rebuilt, faults

Every revision has now had a release run on release 1.3's layouts. D0 passes at both levels, and A0, B0 and C0 fail on exactly the items that their ordinary runs leave open, none else. In run r15 it gave SIGNOFF PASS with 31 checks passed.

Not run or not checked
----------------------

* No metal-only fix was tried on D0.
* The top's drop analysis was not repeated without fill, so it is not known whether the top's figure moves with its fill as the partition's does (run r16).
* ``make handoff`` was not run again; the hand-off folders of release 1.2 came from the same layouts.
