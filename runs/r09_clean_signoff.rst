r09: clean sign-off of A0 and B0, release 1.0
==============================================

``make signoff SIGNOFF_RECORD="cxd_seg_b0 cxd_top_b0"`` ran once on a fresh clone of commit a43a337, with an empty build folder. It built A0 of both levels from the RTL to GDS, ran the B0 ECO on both (run r08), ran the sign-off command on the four configurations, A0 and B0 of a level side by side, and then the project's own checks of both revisions. Both A0 layouts came out the same as those of runs r06 and r07 (``final.def`` md5 24600f92 for the partition, c4e23c66 for the top).

The release runs (``signoff run signoff/NAME.toml -j 4 --release``) were made beside it on the same build, each into its own folder (``build/release/NAME``): the partition's A0 from a43a337, its B0 from 601cb8a, and the tops' from 938e2a7. These commits differ from a43a337 only in ``signoff/``. A run can't both record and apply the release bars, so the B0 configurations were recorded in the main run and given their release runs afterwards, against that record.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Wall time
     - Release run
     - What failed
   * - ``cxd_seg``
     - SIGNOFF PASS
     - 54 min
     - SIGNOFF PASS
     - nothing
   * - ``cxd_seg_b0``
     - SIGNOFF FAIL, then OPEN on ``tool:`` rows
     - 55 min, then 50 min
     - SIGNOFF FAIL
     - frozen, goals (see below)
   * - ``cxd_top``
     - SIGNOFF FAIL
     - 103 min
     - SIGNOFF FAIL, on mutants only (97 min)
     - levels (configuration), mutants (open)
   * - ``cxd_top_b0``
     - stopped for memory, then SIGNOFF FAIL by hand
     - 13 min, then 100 min
     - SIGNOFF FAIL, on the open mutants and levels (90 min)
     - levels (stale partition report), mutants (open)

::

    SIGNOFF PASS cxd_seg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cxd_seg_b0 (not signed off): 27 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    ERROR frozen       0 of 1 items passed, 21 s
            error run: frozen.start is the final layout itself
    ERROR goals        1 of 3 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...

The partition's B0 failed only where the sign-off command can't serve it. The ECO found no hold or transition miss in the partition against its B0 targets, so it changed nothing, and the partition's B0 DEF is the same file as A0's. The frozen check refuses a start that equals the final layout, and the ECO-size goals take their figures from that check alone. Both stand in ``signoff/pending`` as ``tool:`` rows, and ``make check-eco-size-b0`` stands in for them (0 cells added, resized or moved of 68,916; clock network, flops and SRAMs unchanged). Every other check of the partition's B0 passed, hold with 10 ps of uncertainty by +4.5 ps at FF and the data transition at 118 ps against 120 ps.

Both tops pass every check but two. Each meets setup by +10.3 ps at SS and hold by +11.2 ps (A0) and +6.2 ps (B0, 10 ps uncertainty) at FF, with drop 1.21% on VDD, coverage 99.2% of lines and 98.1% of branches, and DRC and LVS clean. The B0 top's frozen check finds logic, clock tree, ports, pins, pin order and outline unchanged, and its goals pass (402 cells added of at most 1,332, 85 resized of at most 2,220).

::

    SIGNOFF FAIL cxd_top (not signed off): 28 passed; failed: levels; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail cxd_seg: build/signoff/cxd_seg_b0/report.json says FAIL
    SIGNOFF FAIL cxd_top_b0 (not signed off): 28 passed; failed: levels; open: mutants; not applicable: antenna, rebuilt, faults, record

The mutant score is the open item of ``signoff/pending``: 24 of 30 (80%) against 85%, with control logic 20 of 20, at both revisions.

The A0 top's ``levels`` check failed on its configuration. It named no report for the partition, and the check found the B0 partition's run, whose GDS is the same file as A0's, and which had failed on the ``tool:`` items. The configuration now names ``build/signoff/cxd_seg/report.json`` (commit 938e2a7). The A0 top's release run, made with it, passes ``levels`` and every other check but the open mutant score, which the release bars fail::

    SIGNOFF FAIL cxd_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The B0 top's first run was stopped 13 minutes in by the kernel's out-of-memory handler (``Out of memory: Killed process 16567 (python3) ... anon-rss:13015116kB``), when the release run of the partition's B0 was started beside the two top runs. It was run again by hand with ``--record``, with a 16 GB swap file added. That run read the partition's B0 report when it started, before the partition's repeated run had replaced it, and its ``levels`` check failed on the old verdict. ``signoff run signoff/cxd_top_b0.toml --only levels`` on the repeated report gives::

    OPEN  levels       0 of 1 items passed, 26 s
            fail cxd_seg: build/signoff/cxd_seg_b0/report.json says OPEN [open: listed at the block's level]

The B0 top's release run then read the same report::

    SIGNOFF FAIL cxd_top_b0 (not signed off): 29 passed; failed: mutants, levels; not applicable: antenna, rebuilt, faults

Every release run thus fails only on items that ``signoff/pending`` lists, or that follow from them.

The project's checks
--------------------

``make signoff`` ran the project's checks after the sign-off runs. Figures are A0 first, then B0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing``, ``-b0``
     - pass: setup +2.04 / +1.45 ps (func, SS), hold +1.74 / +4.78 ps (func, FF); across the boundary setup +154.90 ps, hold +39.06 / +34.06 ps; both modes, SS and FF, four copies with their own parasitics
   * - ``check-clock-slew``, ``-b0``
     - pass: 73.0 ps worst (partition), 69.5 ps (top), limit 100 ps
   * - ``check-vt-share``, ``-b0``
     - pass: SLVT 7.5% (partition), 20.5% / 20.1% (top), 9.3% of the design
   * - ``check-utilization``, ``-b0``
     - pass: 63.2%, channels 9.99 um
   * - ``check-hold-buffers``, ``-b0``
     - pass: 2.48% (partition), 4.57% / 4.98% (top), 2.74% / 2.79% of the design
   * - ``check-clock-tree``, ``-b0``
     - pass: insertion and skew in the README's table
   * - ``check-ir-sum``, ``-b0``
     - pass: VDD 1.783%, VSS 1.428%; the B0 check failed in the run (its reports were missing while the B0 runs were repeated) and passed on the finished reports
   * - ``check-eco-size-b0``
     - pass: partition 0 added, 0 resized, 0 moved; top 402 (0.91%), 85 (0.19%), 71 moved up to 0.594 um; clock network, flops, SRAMs and partitions unchanged
   * - ``equiv``, ``equiv-b0``
     - pass, both levels
   * - ``check-scan``, ``check-xreset``, ``check-floorplan-*``, ``check-flow-*``
     - pass

Each bad-input target refused its input, as it must.

Hand-off
--------

``make handoff`` then gathered the views of both revisions and levels from the same build, without rebuilding a layout: 11 files for each level of A0 and 14 for each level of B0, with 292 pins in the partition's pin order and 990 in the top's.

Stage times
-----------

From ``build/signoff/summary`` of the run, in seconds: layouts of A0 and B0, 472 (synthesis to GDS, ECOs and views included); partition pair, 3,220 and 3,285 side by side; top pair, 6,150 for A0 and 772 for B0 (stopped); checks, 791 in all, of which equivalence of A0 and B0 with their bad inputs 299 and ``checks-b0`` 213. The whole command took 10,698 s (2 h 58 min) with a peak of 19.3 GB in one process.
