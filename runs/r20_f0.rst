r20: F0, the corrected top laid out again
=========================================

Revision F0 corrects three functional faults of the top: a pulse over many subchannels that the merge split into several merged pulses, the AXI slave's hang after it took W and AR together, and a ``CNT_MERGED`` clear that met a close (plan, section Revision F0). This run built F0's top around E0's partition, signed off E0's partition again and F0's top, and ran the project's checks of F0. The machine had been replaced, so the working build was made again from the committed files first.

Working build
-------------

``make gds b0 c0 d0 e0`` rebuilt A0 to E0 in an empty build folder. All nine DEF files equal those of runs r15, r17 and r19 (md5 24600f92 for the partition's A0 and B0, 6376f075 and 963f24f2 for its D0 and E0, c4e23c66, 99d484e9, a1dd1898, 102d5e0c and 875d3b49 for the top's A0 to E0).

RTL and tests
-------------

``eco/f0.patch`` changes C0's copy of the RTL, the reference model and the model's self-test. The merge keeps eight open merged pulses instead of four, the AXI slave raises ``awready`` while AR is held if W is held too, and a ``CNT_MERGED`` clear that meets a close writes that record at address 0, counts it as the one record available and empties the start queue. Two model tests that filled four slots to force a close by need now fill eight, and the top testbench's check of an early close now opens nine merged pulses, which closes one early with either slot count.

Three unit testbenches were written from the failing cases and the interface specification alone, and each fails on C0's RTL and passes on F0's::

    test-merge-order-c0    fault_order 20, fixed_orders 24, random_orders 196, partial 48, phases 56: BENCH FAIL, 344 errors
    test-axi-order-c0      w_with_ar 5, random 18 (each a hang after W and AR were taken at one edge): BENCH FAIL, 23 errors
    test-merged-clear-c0   clear_meet 6 (the trial whose clear meets the close): BENCH FAIL, 6 errors
    test-merge-order, test-axi-order, test-merged-clear on F0's RTL: BENCH PASS

The failing merge order of C0 gives exactly five MERGED events with masks 0x000C, 0x0001, 0x0010, 0x0002 and 0xFFE0. The first form of ``merged_clear_tb`` assumed four open merged pulses and stopped in its set-up on F0's RTL, and it was changed to place the clear on the second close by need, with no check changed. C0's classifier and wrap unit tests pass on F0's RTL, and so do the model's self-test (28 of 28) and the top testbench's runs in the sign-off command.

A reading of the changed merge against the requirements and the plan's section alone gave rows 56 to 65 of the design review. None needed a change of the RTL. The interface now states the merge's claim with its conditions: one descriptor per subchannel, ``MERGE_GAP`` of at least 2, at most 8 - *n*/2 other merged pulses open, and ``PRI_MIN`` of at least 2 for a wide pulse to be counted once.

Layout
------

Synthesis of F0's top gives 31,708 cells (9,926 registers, 7,029 um2) against C0's 27,580 (9,346, 6,454 um2). The flow's stages then laid the top out under B0's constraints with E0's partition views, in ``build/flow/cxd_top_f0_base``.

.. list-table::
   :header-rows: 1

   * - Form
     - Setup at SS (flow)
     - Hold at FF (flow)
     - Flat timing
     - What changed after it
   * - 1: the patch for the AXI slave and ``CNT_MERGED`` alone, to try the stages
     - +10.73 ps
     - +10.91 ps
     - not run
     - The merge's change was added.
   * - 2: all three corrections
     - +14.32 ps
     - +7.88 ps
     - setup -3.20 ps at SS, hold -15.36 ps at FF
     - 788 of the 990 signal pins had moved along their edges from E0's, so the floorplan now keeps E0's pins (``flow/keep_pins.tcl``).
   * - 3: E0's pins kept
     - +8.75 ps
     - +8.34 ps
     - as form 2
     - Flat timing reads the port paths against the mean clock arrival of the whole block, which the flow can't see. B0's ECO, which asks the hold of the top's ``core_clk`` outputs 40 ps further for this reason, was run on the routed top.
   * - 4: with B0's ECO
     - +10.07 ps
     - +7.64 ps
     - setup -1.88 ps (``dfs_ready`` to ``u_alert.u_output.out_data[24]``), hold +4.65 ps
     - The ECO now also asks the setup from ``evt_ready`` and ``dfs_ready`` 15 ps further (``eco/f0.tcl``).
   * - 5: F0's port ECO
     - +17.56 ps
     - +7.56 ps
     - setup +4.37 ps at SS, hold +4.65 ps at FF
     - Kept.

Form 2's failing paths were the alert outputs (``u_alert.u_output.out_data[46]`` to ``dfs_data[46]``, TNS -669.8 ps over the outputs at FF) and the input ``dfs_ready`` to the alert output register, where sign-off's own timing of the top read +7.8 ps hold and +6.1 ps setup. The top's own registers are clocked at a mean of 249.9 ps at FF, while the block's mean, which the partitions' registers dominate, lies later. The port ECO added 194 buffers and resized 45 cells of the laid-out top (md5 051ea6ca, the same in forms 3 and 4). The kept layout has 56,156 cells (LVT 22.6%, RVT 59.1%, SLVT 18.4%), 0 router violations, and its DEF is md5 519a4300.

Checks of F0
------------

Every project check of F0 passes on the kept layout: the flow gate, equivalence of the routed top with its patched RTL (and the refusal of a changed gate), scan shift through every chain of the F0 top and its E0 partitions, clock transition at every tree pin (73.3 ps at the top), flat timing (above), SLVT share (20.0% of the top's cells, 4.7% of the design's), utilization and channels (9.99 um), hold buffers (4.31% of the top's cell area, 2.81% of the design's), clock insertion and skew, the four-state reset check on F0's RTL, the model's self-test and the six unit tests.

Sign-off
--------

E0's partition ran whole with ``--record`` (4,483 s): SIGNOFF PASS, 29 checks passed, with run r19's figures, so its rows of ``runs/signoff.csv`` did not change. F0's top ran whole with ``--record`` (8,698 s, beside CI's dry runs)::

    FAIL  mutants      1 of 2 items passed, 7592 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 1 (all): f0/rtl/top_classify.sv:226: u_classify.last_start[46] stuck at 0
            note: survivor 2 (all): f0/rtl/top_pri.sv:458: '~candidate_valid[c]' stuck at 0 in '~candidate_valid[c] | ~candidate_current[c]'
            note: survivor 10 (all): f0/rtl/seg_stf.sv:178: u_seg0.u_stf.step[7] stuck at 1
            note: survivor 13 (all): f0/rtl/seg_corr_history.sv:124: the value after 'end else if (dec_valid) begin' stuck at 0
            note: survivor 19 (all): f0/rtl/cxd_clock_gate.sv:10: ... test_enable stuck at 1 at pin SE of u_seg1.u_pulse.u_queue.g_entry[0].u_gate.u_icg
    figures: ... power_mw=191.32 period_ns=0.6944 setup_slack_ns=0.015029 hold_slack_ns=0.007364 timed_endpoints=43822 ...
    SIGNOFF FAIL cxd_top_f0 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, ``levels`` among them with E0's partition. Setup reads +15.0 ps at SS, hold +7.4 ps at FF and +25.1 ps at SS, data transition at most 99.7 ps, the drop 1.21% on VDD (``make check-ir-sum-f0``: 1.912% with the partition), DRC and router violations 0, lines and branches 99.3% and 98.1%, control-logic mutants 20 of 20. ``leakage_power_mw`` reads 0.6159 mW, of which the standard cells take 229 uW at TT against E0's 51 uW, since F0's top has no swaps, and ``power_mw`` 191.32 mW against E0's 189.72 mW.

F0's RTL gives a draw of mutants of its own. Its five survivors are mutants of lines that A0's draw also left alive (``signoff/pending``, ``cxd_top:mutants``, whose five attempts ended in run r16): the last start of a pattern with bit 14 stuck at 0, which shows only after 2\ :sup:`14` sample periods, the redundant term of the interval search, two that change no output by the analysis in ``tb/README.rst`` and the clock gate's test enable. No test was added for them in this run. A test that preloads the timebase beyond 2\ :sup:`14` sample periods would reach the first, and each try at the top costs a mutant check of about two hours. The miss stands in ``signoff/pending`` as ``cxd_top_f0:mutants``, so F0 is not signed off.

The partition's B0 ``tool:`` rows were tried again (``--only frozen,goals``) and stopped as before: ``frozen.start is the final layout itself``.

What was not run
----------------

No clean ``make signoff`` of release 1.5 on a fresh clone was run: it takes over four hours, and A0 to E0 are unchanged from run r19. Their figures and verdicts are run r19's. No release run of F0 was made, and F0's top sign-off was not run again after ``cxd_top_f0:mutants`` was listed.

CI
--

Two dry runs of ``.ci/run`` with an empty home folder on fresh clones: commit a57e66b, with F0's top before its kept pins and port ECO, passed 63 of 63 steps in 4,563 s beside E0's partition sign-off, and commit 652f974 passed 64 of 64 in 4,599 s beside F0's top sign-off. The top's mutants in the background set the wall time.
