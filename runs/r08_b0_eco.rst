r08: B0 hold and transition ECO
===============================

B0 takes the A0 layouts of both levels as they stand and meets the figures of the late change in the requirements (section Late change, and the after-ECO column of section Targets): hold uncertainty of 10 ps at SS and FF in every mode, and a data transition limit of 120 ps. The clock transition limit stays at 100 ps, and setup must still meet at SS. The ECO (``eco/b0.tcl``, ``make b0``) runs on each level's routed A0 database, the partition first, and the top then reads the B0 partition's views. RTL, floorplan, macros, flops, pins and the clock tree are held. Only data cells are added or resized, with legalization moves nearby.

Frozen drivers
--------------

A flop, an SRAM output, a partition output or a clock cell can't be resized in B0, so every net that one of them drives must already meet 120 ps in A0. The ECO counts the nets over 120 ps by the kind of driver before it repairs anything. On both A0 layouts the count was 0 for every kind (``eco_start: nets over 120 ps by driver: flop 0 sram 0 partition 0 port 0 logic 0``). The A0 flow had already repaired the nets of registers to a tighter limit than the 160 ps of A0, so no frozen driver needed a change.

First ECO
---------

The first ECO repaired hold 6 ps past the B0 limit, as the A0 flow does, and let the legalizer place the repair cells around cells that were only marked as unchangeable. The project's checks refused it on two counts:

- ``make check-eco-size-b0`` failed the top: 12 output flops of ``u_alert.u_output`` had moved by up to 0.108 um, although no flop may move. The legalizer moves cells that are only marked as unchangeable when it makes room for new ones.
- The partition took 1,442 hold buffers in shift mode and its utilization rose to 63.6%, outside 63% within 0.5 points (``make check-utilization-b0``).

The partition's sign-off on its A0 layout with the B0 constraints had read hold at +4.5 ps (FF), and flat timing across the levels read the partition's worst hold at +4.78 ps, as the partition alone does. The 6 ps margin therefore only bought buffers.

Fix
---

The ECO now repairs hold 3 ps past the B0 limit, and gives every held cell (clock network, flops, SRAMs, partitions) the locked placement status until the repairs end, then restores its status before the rows are filled. At the top the core-clock outputs (``smp_ready``, ``evt_valid``, ``evt_data``, ``dfs_valid``, ``dfs_data``) are repaired 40 ps further in the functional mode, since flat timing reads them against a partition register's clock and takes about 39 ps more clock pessimism at FF than the top alone.

Result
------

Figures from the ECO's logs and the project's checks on the build of the clean sign-off run (run r09, commit a43a337). Slack is the flow's, on its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, A0
     - Partition, B0
     - Top, A0
     - Top, B0
   * - Setup at SS (flow)
     - +21.32 ps
     - +21.32 ps
     - +12.29 ps
     - +11.71 ps
   * - Hold at FF, func, 10 ps uncertainty (flow)
     - +4.78 ps
     - +4.78 ps
     - +6.33 ps
     - +6.33 ps
   * - Hold misses against the repair target
     - 0
     -
     - 36 (``dfs_data[61]`` worst, -9.1 ps against the 40 ps output target)
     -
   * - Cells added, resized, moved (limit 3%, 5%)
     -
     - 0, 0, 0
     -
     - 402 (0.91%), 85 (0.19%), 71 (up to 0.594 um)
   * - Clock network, flops, SRAMs, partitions changed
     -
     - none
     -
     - none
   * - Hold-buffer share of cell area (under 7%)
     - 2.48%
     - 2.48%
     - 4.57% (2.74% of the design)
     - 4.98% (2.79% of the design)
   * - SLVT share of cells (at most 32%)
     - 7.5%
     - 7.5%
     - 20.5% (9.3% of the design)
     - 20.1% (9.3% of the design)
   * - Partition utilization (63%)
     - 63.2%
     - 63.2%
     -
     -
   * - Worst clock transition (100 ps)
     - 73.0 ps
     - 73.0 ps
     - 69.5 ps
     - 69.5 ps

The partition needs no B0 change: the ECO found no hold or transition miss against its targets, and its B0 DEF is the same file as its A0 DEF. Flat timing of the B0 layouts with the B0 constraints (``make check-flat-timing-b0``: both modes, SS and FF, all four partition copies with each copy's own parasitics) passes with setup +1.45 ps (func, SS) and hold +4.78 ps (func, FF).

The sign-off of both B0 configurations is in run r09.
