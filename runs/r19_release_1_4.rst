r19: clean sign-off of A0 to E0, and release runs of E0
========================================================

Release 1.4 adds revision E0, the threshold swaps of run r18 on D0's routed layouts. This run is the clean ``make signoff`` of all five revisions on the final stage, with E0's release runs beside it.

Clean run
---------

``make signoff SIGNOFF_RECORD="cxd_seg cxd_seg_b0 cxd_seg_d0 cxd_seg_e0 cxd_top cxd_top_b0 cxd_top_c0 cxd_top_d0 cxd_top_e0"`` ran on a fresh clone of commit a3ec900 with an empty build folder in 4 h 19 min (15,537 s): 15 min for the layouts of A0 to E0, 48 min for the four partition runs side by side, 85 min for the D0 and E0 tops, 85 min for the A0, B0 and C0 tops, and 26 min for the project's checks. The four partition runs together took all 47 GB of memory and 14 GB of swap at their peak, but none was stopped. CI's dry run and E0's release run of the partition ran beside the D0 and E0 tops, and E0's release run of the top was started beside the last three and stopped by the machine's out-of-memory killer a few minutes in, so it ran again after them. Later commits change the documents, the timer difference's guard test (which now also covers output and latch setup checks) and the hold-buffer check's label for E0, and no stage. The summary::

    signoff:   layouts                    PASS   884 s
    signoff:   signoff-cxd_seg            PASS  2876 s
    signoff:   signoff-cxd_seg_d0         PASS  2906 s
    signoff:   signoff-cxd_seg_e0         PASS  2908 s
    signoff:   signoff-cxd_seg_b0         OPEN  2911 s
    signoff:   signoff-cxd_top_d0         PASS  5017 s
    signoff:   signoff-cxd_top_e0         PASS  5069 s
    signoff:   signoff-cxd_top_c0         OPEN  5060 s
    signoff:   signoff-cxd_top            OPEN  5063 s
    signoff:   signoff-cxd_top_b0         OPEN  5085 s
    signoff:   test-classify-a0           FAIL     0 s
    signoff:   test-histogram-wrap-a0     FAIL     1 s
    signoff:   test-merged-count-a0       FAIL     0 s
    signoff:   checks-e0                  FAIL   126 s
    signoff: 41 passed, 8 not passed

    SIGNOFF PASS cxd_seg_e0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cxd_top_e0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The other seven verdicts are run r17's: PASS for the partition's A0 and D0 and the top's D0, OPEN for the partition's B0 (``frozen`` and ``goals``), the top's A0 (``mutants``), B0 (``mutants``, ``levels``) and C0 (``levels``). The eight not passed are those four OPEN runs, the three unit tests on A0's RTL, which are listed misses, and ``checks-e0``, whose ``timer-difference-e0`` failed (below).

All nine DEF files equal those of the working build, and the A0 to D0 ones those of runs r15 and r17 (md5 24600f92 for the partition's A0 and B0, 6376f075 for its D0, c4e23c66, 99d484e9, a1dd1898 and 102d5e0c for the top's A0, B0, C0 and D0). E0's are 963f24f2 and 875d3b49, as in run r18 and in CI. The partition's B0 ``tool:`` rows stopped as before.

E0
--

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Partition D0
     - Partition E0
     - Top D0
     - Top E0
   * - Setup at SS
     - +25.6 ps
     - +10.0 ps
     - +10.8 ps
     - +2.7 ps
   * - Hold at FF / SS
     - +4.5 / +15.6 ps
     - +4.4 / +15.3 ps
     - +6.2 / +22.2 ps
     - +6.2 / +21.9 ps
   * - ``leakage_power_mw`` (goal)
     - 0.6083 mW
     - 0.5631 mW (at most 0.5712)
     - 0.5641 mW
     - 0.4377 mW (at most 0.4931)
   * - Standard cells at TT / SS
     - 92.7 / 820.3 uW
     - 47.5 / 496.4 uW
     - 177.4 / 1,282.1 uW
     - 51.0 / 426.0 uW
   * - ``power_mw`` (goal: D0's)
     - 39.620 mW
     - 39.542 mW
     - 190.274 mW
     - 189.721 mW
   * - Worst data transition
     - 118 ps
     - 118 ps
     - 77.4 ps
     - 112 ps
   * - Cells resized, nets rerouted
     - 0, 176
     - 9,560, 0
     - 0, 281
     - 10,126, 0
   * - Static drop on VDD
     - 0.70%
     - 0.70%
     - 1.21%
     - 1.21%

The partition's worst transition is D0's, on a clock gate's scan enable. The top's new worst, 112 ps at the input of a repair buffer (``load_slew12059``), follows a swapped driver. The flow held each swap's loads to 108 ps, and sign-off reads up to 4 ps more.

The top's setup, +2.7 ps, is the most that the guard came to matter. The flow left every swapped path at 15 ps or more, and sign-off reads 12.3 ps less on the worst of them.

``make timer-difference-e0`` repeated run r18's comparison on E0's own layouts and sign-off reports, and failed at the top::

    timer-difference-e0: cxd_seg, all endpoints
    SS setup: 39510 endpoints, flow minus sign-off median -2.11 ps, 99.9% +3.59 ps, max +9.16 ps at u_pulse.history_data[33]$_DFFE_PP_/D (sign-off 365.15, flow 374.31), min -57.32 ps
    difference: PASS, setup at SS within the guard of 10.0 ps at every endpoint
    timer-difference-e0: cxd_top, all endpoints
    SS setup: 20175 endpoints, flow minus sign-off median -2.71 ps, 99.9% +8.29 ps, max +17.61 ps at u_thru.out_data[213]$_DFF_P_/D (sign-off 2.73, flow 20.34), min -47.86 ps
    difference: FAIL setup at SS: the flow reads +17.61 ps more than sign-off at u_thru.out_data[213]$_DFF_P_/D, over the guard of 15.0 ps

The endpoint is the top's worst path in sign-off, a chain of eleven repeaters of the pass-through bus from stage A at the west edge to stage B at the east edge. The stage swapped all eleven (five from SLVT to RVT, four from SLVT to LVT and two from LVT to RVT), each while the flow read the path at 15 ps or more. With the weaker drivers on the long wires, the flow's delays part from sign-off's by 17.6 ps, against 14.3 ps on the same kind of path in D0. Sign-off's setup still reads +2.7 ps, so E0 meets its target, but the guard did not cover E0's own layout, which review row 48 asked of it. The item stands in ``signoff/pending`` as ``timer-difference-e0``, with its first attempt. The next is a top guard from E0's own difference (18 ps) or a guard of its own for the ``thru_clk`` paths across the die, followed by the top's stage, sign-off and a clean run. It was not made in this run, since the sign-off of a top and a clean run take longer than the time left. A trial of the top's stage with an 18 ps guard, not kept, swapped 10,030 cells (an estimated 29.3% of D0's standard-cell leakage against 28.8%) and still all eleven repeaters of that path, which D0 left with ample slack. A larger fixed guard thus chases a difference that grows with each repeater swapped on a long wire.

A second form of the top's stage, also tried and not kept, marks the fan-in of every ``u_thru.out_*`` register back to stage A like a boundary cone, so that the 2,871 cells between the bus's two stages keep D0's masters. It swapped 7,954 cells (an estimated 51.4% of D0's standard-cell leakage at the top, which puts the block near 51%). Sign-off's timing alone on that layout (``--only slack``, with the E0 partition) read::

    figures: period_ns=0.6944 setup_slack_ns=0.010809 hold_slack_ns=0.006241
    SS setup: 20175 endpoints, flow minus sign-off median -2.70 ps, 99.9% +6.75 ps, max +14.27 ps at u_thru.out_data[72]$_DFF_P_/D (sign-off 154.14, flow 168.41), min -47.86 ps
    difference: PASS, setup at SS within the guard of 15.0 ps at every endpoint

Its setup and hold equal D0's, and the largest difference is D0's 14.27 ps again, within the guard. It is the next attempt, and it still needs the top's full sign-off, its release run and a clean ``make signoff``, which did not fit into this run.

Release runs
------------

Both E0 configurations ran with ``--release`` in the working build, whose E0 layouts are the clone's, after the clean run had recorded their figures (copied into ``runs/signoff.csv``):

* Partition E0: SIGNOFF PASS, 30 checks passed, ``lock`` and ``record`` among them (17 of 17 recorded figures within their tolerance). Not applicable: ``antenna``, ``rebuilt``, ``levels``, ``faults``.
* Top E0: SIGNOFF PASS, 31 checks passed, ``lock``, ``levels`` (the E0 partition's PASS) and ``record`` (18 of 18 figures) among them. Not applicable: ``antenna``, ``rebuilt``, ``faults``. Its first start was stopped by the out-of-memory killer (above), and the second ran alone after the clean run's tops.

E0 thus passes its release runs at both levels. Its one open item is the project's ``timer-difference-e0`` at the top, which the sign-off command does not judge.

Project checks
--------------

Every other project check passed and refused its bad input. For E0: ``checks-e0`` (clock transition 73.0 and 69.7 ps, flat timing setup +1.11 ps at SS and hold +4.65 ps at FF, SLVT 1.9% and 4.2% (2.2% of the design), utilization 63.5%, hold buffers 2.56% and 5.17% (2.89% of the design), clock tree, drop 1.912% on VDD for both levels together, stage size, spares with reach 17.25 and 17.50 um, footprints of 247 masters, leakage, and the refusals of the stage size, footprint and timer difference tests), ``equiv-e0`` and ``equiv-e0-bad``, ``check-scan-e0`` and ``check-xreset-e0``. ``make leakage-e0`` read::

    leakage: standard cells at TT: 47.480 uW against 92.701 uW, ratio 0.512
    leakage: standard cells at SS: 496.449 uW against 820.306 uW, ratio 0.605
    leakage: total power (sign-off's power_mw): 39.5421 mW against 39.6200 mW, -0.0779 mW
    leakage: standard cells at TT: 51.018 uW against 177.383 uW, ratio 0.288
    leakage: standard cells at SS: 425.994 uW against 1282.125 uW, ratio 0.332
    leakage: total power (sign-off's power_mw): 189.7214 mW against 190.2741 mW, -0.5527 mW
    leakage-e0: PASS block_e0: standard cells 240.937 uW at TT and 2411.789 uW at SS, SRAMs 2449.100 uW at TT

The hold-buffer check labelled E0's figures as a B0 preview in this run, a label that a later commit corrected. The limit it applied was the same.

The working build then gathered the hand-off views of all five revisions (``make handoff``), E0's with its spare and swap lists.
