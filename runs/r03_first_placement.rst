r03: first placement of both levels
===================================

Both levels were placed at full size with 16 lanes (the RTL of r01), scan flops swapped in after the floorplan, clock gates, 5% derates on cells and nets, 10% on the typical-only SRAMs and 21 ps of setup uncertainty, with ideal clocks. The top was placed with the placed partition's timing view, so paths inside the partitions are not in its figure.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS at SS
     - TNS
     - Cells after repair
     - SLVT share
     - Utilization
   * - ``cxd_seg``
     - +13.7 ps
     - 0
     - 59,185
     - 6.8%
     - 63%
   * - ``cxd_top``
     - +9.5 ps
     - 0
     - 39,294
     - 11.6%
     -

The worst partition path runs from the correlator's post-processor magnitude register to its threshold compare (15 gates). The worst top path starts at the ``dfs_ready`` port, whose register lies 117 um from its pin. With the derates removed the partition's slack rises to 43.1 ps, which shows that the derates are applied.

Sign-off's early run passed (SIGNOFF PARTIAL) on both placed levels. Not checked: clock tree, hold, routing and shift-mode timing, which the next runs add.
