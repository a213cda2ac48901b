r15: D0 spare cells, and a clean sign-off of A0, B0, C0 and D0
==============================================================

D0 adds groups of spare cells to the empty sites of B0's routed partition and C0's routed top (plan, section Spare cells). The stage was written after the reading of the plan's section (review rows 38 to 47) and went through four forms before it met the reach with the partition inside its utilization band. Its final form was then signed off on its own, and ``make signoff`` ran on a fresh clone of commit 1cef34f with an empty build folder, now with D0 among its configurations.

Stage
-----

The first form put one group at each point of the 15 um lattice and required its centre within 2.5 um of the point. It stopped on 12 of 62 groups::

    eco: group 31 stands 18.11 um from its point at 86.79 56.79 um
    Error: d0.tcl, 317 eco: a group's centre stands over 2.5 um from its point

These points lay in an SRAM, past the last row or in the SRAMs' pin channels, which the stage had not yet kept free. With the reach measured from every logic cell instead, 3,343 cells were still over 17.5 um away (25.97 um at the worst, along the SRAMs' edges). The stage now keeps the lattice's groups out of every placement blockage (review row 41), sends a point with no logic within 3 um to the centre of the logic that it covers, measures each cell's distance to the farthest cell of its nearest group (row 42), and adds groups one at a time where they bring the most cells still out of reach within 15.5 um. A group added for logic inside a pin channel may stand there. That first met the reach with 86 groups of 12 cells in the partition, 80.2 um\ :sup:`2`, which took the utilization to 63.52%, over the band.

Trials of the group count alone (the stage cut short after placement, partition):

.. list-table::
   :header-rows: 1

   * - Pitch
     - Mix
     - Lattice groups
     - Added groups
     - Groups
     - Spare area
   * - 15 um
     - 12 cells
     - 62
     - 24
     - 86
     - 80.2 um\ :sup:`2`
   * - 14 um
     - 12 cells
     - 70
     - 23
     - 93
     - 86.8 um\ :sup:`2`
   * - 14 um
     - 11 cells, no ``OR2``
     - 70
     - 20
     - 90
     - 76.1 um\ :sup:`2`
   * - 16 um
     - 11 cells, no ``OR2``
     - 57
     - 29
     - 86
     - 72.8 um\ :sup:`2`
   * - 15 um
     - 11 cells, no ``OR2``
     - 62
     - 22
     - 84
     - 71.0 um\ :sup:`2`

The last row was taken: the ``OR3`` serves for an ``OR2`` with one input left on the tie-low net, and the partition ends at 63.49% utilization. The top takes 137 groups, 9 of them added. In the partition, 7 of the 22 added groups stand in a pin channel, for logic that the flow placed there.

Result of the stage
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Groups, cells
     - 84, 924
     - 137, 1,507
   * - Largest distance to the farthest cell of a group (``make check-spares``)
     - 17.25 um
     - 17.50 um
   * - Start cells moved, resized, removed (``make check-eco-size-d0``)
     - 0, 0, 0
     - 0, 0, 0
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Setup at SS in the flow, start to D0
     - +21.32 to +21.21 ps
     - +11.47 to +11.29 ps
   * - Hold at FF in the flow, start to D0
     - +4.78 ps, unchanged
     - +6.33 ps, unchanged
   * - ``final.def`` md5
     - 6376f075
     - 102d5e0c

The setup figures fall by 0.1 to 0.2 ps from the tie wires' coupling on extraction. The working build and the clean clone below gave the same DEF files.

Sign-off of D0
--------------

The partition's D0 was first signed off on its own in the working build, with ``--record`` (43 min), while the clean run below began::

    SIGNOFF PASS cxd_seg_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check starts from B0's ``final.def`` and keeps logic, clock tree, ports, pins, pin order, outline and placement, and every item reads 0 changes. A first trial of the check alone had named the spares in ``except``, which the command refused::

    FAIL  frozen       7 of 8 items passed, 92 s
            fail listed: 1 frozen.except names that match no change: spare_*

It reads spares whose outputs are open as no change of the logic, and a filled row as no change of the placement, so the configurations give no ``except``. The goals read 924 cells added (at most 924) and 0 resized, with 0 moved, 0 removed and 176 nets rerouted. The B0 partition's own ``frozen`` check still stops on its identical start (``signoff/pending``), so D0 is the first revision of the partition whose ECO goals sign-off measures.

The top's D0 had its figures recorded by two runs limited to the checks that give them (``--only bench,size,placement,routing,power,slack,exceptions,constrained --record``, then ``--only bench,goals --record`` for ``corr_throughput``, which the first left out), because the release run compares with the record and refuses to start without one. Its whole sign-off is the clean run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition B0
     - Partition D0
     - Top C0
     - Top D0
   * - Setup WNS at SS
     - +25.6 ps
     - +25.6 ps
     - +10.8 ps
     - +10.8 ps
   * - Hold at FF, 10 ps uncertainty
     - +4.5 ps
     - +4.5 ps
     - +6.2 ps
     - +6.2 ps
   * - Static drop on VDD
     - 0.57%
     - 0.70%
     - 1.21%
     - 1.21%
   * - Placed cells (sign-off)
     - 68,912
     - 69,836
     - 44,957
     - 46,464
   * - Cell area
     - 12,315 um2
     - 12,386 um2
     - 7,126 um2
     - 7,242 um2
   * - Mutants
     - 28 of 30
     - 28 of 30
     - 26 of 30
     - 26 of 30

The partition's drop on VDD rose from 4.00 to 4.92 mV, at the clock buffer ``u_pulse.u_history.u_ram_clock9934`` in the top row beside the pulse history SRAM, where group 81, one of the groups added for logic out of the lattice's reach, now stands. The partition's power is the same in both runs (39.62 mW), and the voltages on the rail below that buffer's row are unchanged (0.699979 V), so the change lies in the top row's rail beside the SRAM. The cause was not found, and the drop stays under the partition's 1% (VSS 0.57%, unchanged).


The project's checks of D0 (``make checks-d0`` and the rest)
------------------------------------------------------------

The D0 checks of the clean run all pass (``build/signoff/summary`` and ``build/checks/d0/results``)::

    checks-d0:   check-clock-slew-d0        PASS   25 s
    checks-d0:   check-flat-timing-d0       PASS   39 s
    checks-d0:   check-vt-share-d0          PASS    1 s
    checks-d0:   check-utilization-d0       PASS    1 s
    checks-d0:   check-hold-buffers-d0      PASS    2 s
    checks-d0:   check-clock-tree-d0        PASS   16 s
    checks-d0:   check-ir-sum-d0            PASS    1 s
    checks-d0:   check-eco-size-d0          PASS    3 s
    checks-d0:   check-spares               PASS   11 s
    checks-d0:   check-eco-size-d0-bad      PASS    1 s
    checks-d0:   check-spares-bad           PASS    7 s
    signoff:   equiv-d0                   PASS    37 s
    signoff:   equiv-d0-bad               PASS    71 s
    signoff:   check-scan-d0              PASS    36 s
    signoff:   check-xreset-d0            PASS     0 s

Flat timing of both D0 levels meets setup by +1.11 ps at SS (C0 with B0's partition: +1.51 ps) and hold by +4.78 ps at FF. The drop sum is 1.915% on VDD (0.703% + 1.212%) and 1.428% on VSS. The hold-buffer share, with the spare buffers counted, is 2.56% in the partition, 5.17% at the top and 2.89% of the design. SLVT is 7.4% of the partition's cells and 19.5% of the top's. The partition's utilization is 63.49%, inside 63% within 0.5 points. ``check-spares-bad`` took group 33 out of the partition and the check refused it::

    spares: beyond: u_corr.u_jobs.accept_mask\[3\]$_DFFE_PP_ at 22.90 um
    check: FAIL 874 logic cells beyond 17.5 um; 83 groups, 913 spare cells, largest distance 22.98 um (limit 17.5 um)

``check-eco-size-d0-bad`` adds a buffer that is not a spare, resizes one start cell and moves another by a site, and the check names all three. Both equivalence proofs of D0 passed at the first try (18 s and 9 s of the checker), and the partition's with one gate changed was refused. The scan shift ran through every chain of both D0 netlists with A0's chain orders.

Clean run
---------

``make signoff`` ran on a fresh clone of commit 1cef34f with an empty build folder in 3 h 59 min (14,347 s): 9 min for the layouts of A0, B0, C0 and D0, 45 min for the three partition runs side by side, 80 min for each pair of top runs, and 25 min for the project's checks. The working build's D0 sign-off and release runs ran beside it, and for about an hour the two top runs with D0's top release run took the machine's swap up to 14 GB. Every configuration recorded its figures, and the record file came out identical to the one that the working build's D0 runs had written::

    signoff:   signoff-cxd_seg_b0         OPEN  2612 s
    signoff:   signoff-cxd_seg            PASS  2640 s
    signoff:   signoff-cxd_seg_d0         PASS  2675 s
    signoff:   signoff-cxd_top_b0         OPEN  4750 s
    signoff:   signoff-cxd_top            OPEN  4821 s
    signoff:   signoff-cxd_top_d0         PASS  4769 s
    signoff:   signoff-cxd_top_c0         OPEN  4814 s
    signoff: 33 passed, 7 not passed

    SIGNOFF PASS cxd_seg_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cxd_top_d0: 30 passed; not applicable: antenna, rebuilt, faults, record

The seven not passed are the four A0, B0 and C0 runs that are OPEN, on the items that ``signoff/pending`` lists, and the three unit tests on A0's RTL, which are listed misses. Every other check passed. The A0, B0 and C0 layouts came out as in runs r09 to r14 (``final.def`` md5 24600f92, c4e23c66, 99d484e9 and a1dd1898), and D0's as in the working build.

Release runs
------------

The release runs ran in the working build on the same layouts, after each level's figures had been recorded there.

* ``cxd_seg_d0 --release``: SIGNOFF PASS, 30 checks passed, with the ``record`` check comparing the figures with the record file (41 min).
* ``cxd_top_d0 --release``, first run: SIGNOFF FAIL on ``record`` alone, 30 checks passed (79 min, while the clean run's two top runs shared the machine)::

      fail listed: 1 figures are not in runs/signoff.csv (--record writes them): corr_throughput
      SIGNOFF FAIL cxd_top_d0 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

  The runs that recorded the top's figures had left out the ``goals`` check, which computes ``corr_throughput``. A run of ``bench`` and ``goals`` with ``--record`` wrote it, and the release run was repeated.
* ``cxd_top_d0 --release``, second run: SIGNOFF PASS, 31 checks passed, ``record`` among them (83 min)::

      SIGNOFF PASS cxd_top_d0: 31 passed; not applicable: antenna, rebuilt, faults

Not run or not checked
----------------------

* No metal-only fix was tried on D0. The procedure in the integration notes (section Revision D0) is untried, and no check compares D0's base layers with a later layout.
* The reach's delay figures (the flop's 61 to 68 ps transition at the spare, the gates' 48.1, 8.7, 85, 57.5 and 81.5 ps) come from the reading of the plan's section, from the kit's SS Liberty tables. The driver's 6.6 kOhm, the wire's cost and the slack shares were computed again here, the gate delays were not.
* The share of a C0-sized fix (44 of C0's 153 cells) comes from a one-off analysis of C0's layout, the slack through each of C0's cells at SS and the D0 top's groups, which the project does not keep as a script.
* The cause of the partition's higher drop on VDD was not found.
* No release run of A0, B0 or C0 was repeated (A0 and B0 in run r09, C0 none).
