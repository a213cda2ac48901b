r21: F0's mutant bar and its sign-off
=====================================

Run r20 left F0's top open on the mutant check alone, with 25 of the 30 mutants of its own draw caught (83.3%, at least 85%). This run added a testbench run for the first of the five survivors, measured F0's draw again in a release run, and signed off F0's two levels (E0's partition and F0's top) with ``make signoff`` on a fresh clone.

The survivors
-------------

The five survivors of run r20 and the analysis of each are in ``tb/README.rst`` (section F0's draw). Only the first can show at the ports in a run of bounded length. It is bit 14 of pattern 1's last counted start stuck at 0 (``top_classify.sv:226``), which matters only once a counted start has bit 14 set, 2\ :sup:`14` sample periods (786,432 cycles) after a core reset. The second is an equivalent term, and the other three are in A0's partition RTL and stay as analysed for A0.

The test
--------

The run ``late_start`` leaves the channel silent and ``thru_clk`` still until ``TIMESTAMP`` reads 16,392, then sends three pulses 20 sample periods apart in subchannel 5 and expects exactly one alert of pattern 1 (``PRI_MIN`` 16, ``PRI_MAX`` 24, count 3) with a start 40 to 80 sample periods after that reading. With the mutant, the second pulse reads an interval 16,384 too long and starts a new count. F0's list of runs adds it (``eco/f0.mk``), so F0's top runs ten and the earlier tops keep their nine.

Before any sign-off run, the sign-off command's mutated model of run r20 (its ``mutated.v``) was built with the new testbench as the command builds it, and run with mutant 1 on::

    late start: TIMESTAMP 16392 at cycle 786918
    ERROR cycle 790730: CNT_ALERT after three pulses of pattern 1 (0x0020): read 0x00000000, expected 0x00000001
    ERROR cycle 790746: pattern 1 count after its alert (0x005c): read 0x00000001, expected 0x00000000
    ERROR cycle 790746: 0 alerts for three pulses of pattern 1
    BENCH FAIL: 3 errors

F0's RTL passes the same run (alert 0xa400200000403604, start 16,438) in 90.5 s, 790,806 cycles.

Release run in the working build
--------------------------------

``signoff run signoff/cxd_top_f0.toml --release`` ran in the working build on commit 2495097, on run r20's layout (DEF md5 519a4300), beside the clean run below. It took 3 h 1 min and gave SIGNOFF FAIL with 29 checks passed, ``lock``, ``levels`` and ``record`` among them. The mutant check met both bars and failed only on the row that listed the old miss::

    FAIL  mutants      2 of 3 items passed, 9684 s
            fail pending/*: nothing fails under the pending row cxd_top_f0:mutants: remove the row

The mutant score is 26 of 30 (86.7%) over all modules, with mutant 1 caught by ``test=late_start``, and 20 of 20 in control logic. Survivors 2, 10, 13 and 19 remain, as analysed. Commit c9d4dd3 removed the row. Every figure equals run r20's, so the record file is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20
     - Run r21
   * - Mutants over all modules
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - Mutants in control logic
     - 20 of 20
     - 20 of 20
   * - Bench runs, together
     - 68 s, 9 runs
     - 162 s, 10 runs (``late_start`` 101.8 s)
   * - Longest run
     - 146,138 cycles
     - 790,806 cycles
   * - Time of bench, coverage, gate-level and mutant checks
     - 623, 1,403, 2,667 and 7,592 s
     - 1,182, 1,604, 5,299 and 9,684 s
   * - Setup at SS, hold at FF
     - +15.0 ps, +7.4 ps
     - +15.0 ps, +7.4 ps
   * - Lines and branches covered
     - 99.3%, 98.1%
     - 99.3%, 98.1%

The bench is now four times over the command's 40 s aim, and the gate-level simulation takes twice as long as before. Both stay shorter than the DRC check, which sets the length of the whole run.

Clean run
---------

``make signoff SIGNOFF_GROUPS='"cxd_seg_e0" "cxd_top_f0"'`` ran on a fresh clone of commit 2495097 with an empty build folder, beside the working copy, so that ``lock`` compares the locked limits. The layouts of A0 to F0 took 2,356 s, and every one of the ten DEF files equals run r20's (md5 24600f92 for the partition's A0 and B0, 6376f075 and 963f24f2 for its D0 and E0, c4e23c66, 99d484e9, a1dd1898, 102d5e0c, 875d3b49 and 519a4300 for the top's A0 to F0). E0's partition gave SIGNOFF PASS with 30 checks passed, ``lock`` and ``record`` among them, in 5,053 s.

The run of F0's top had started when the release run above showed the stale row. Since this run would fail on it too, it was stopped, the clone was moved to commit c9d4dd3, whose only change to the inputs is that row, and ``make signoff SIGNOFF_GROUPS='"cxd_top_f0"'`` ran in the same build folder. Its layouts step found nothing to redo (35 s), and F0's top gave SIGNOFF PASS with 30 checks passed, ``lock``, ``levels`` and ``record`` among them, in 10,888 s::

    PASS  mutants      2 of 2 items passed, 9616 s
    PASS  drc          3 of 3 items passed, 10865 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cxd_top_f0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The four survivors are the same as in the release run. The project's checks followed in the same ``make signoff`` (43 passed, 13 not passed)::

    checks-f0 PASS 119
    equiv-f0 PASS 35
    equiv-f0-bad PASS 557
    check-scan-f0 PASS 46
    check-xreset-f0 PASS 0
    test-model-f0 PASS 1

F0's six unit testbench targets pass as well. Of the 13 not passed, six are the listed misses of the unit testbenches on A0's and C0's RTL. Seven (``checks``, ``checks-b0``, ``checks-c0``, ``checks-d0``, ``checks-e0``, ``leakage-d0`` and ``timer-difference``) fail because they read the sign-off reports of A0 to E0, which this run did not make, for example::

    check-ir-sum: FAIL no whole sign-off run of cxd_seg (build/signoff/cxd_seg/report.json is missing); no whole sign-off run of cxd_top (build/signoff/cxd_top/report.json is missing)

Every other check of A0 to E0 passes, so these seven say nothing of the design and stand as run r19 measured them.

A second release run of F0's top in the working build, on commit c9d4dd3, gave SIGNOFF PASS with 30 checks passed, ``lock``, ``levels`` and ``record`` among them (mutants 26 of 30 in 9,421 s). E0's partition keeps its release run of run r19 (PASS, 30 checks passed).

Partition B0
------------

The ``tool:`` rows of partition B0 were tried again (``--only frozen,goals``), and the frozen check stopped as before with "frozen.start is the final layout itself".

Not run
-------

The other eight configurations were not signed off again: A0 to E0 are unchanged (the same DEF files and testbench runs), and their verdicts are run r19's. No CI dry run was made.
