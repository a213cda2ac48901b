r01: first full-size synthesis and the lane count
=================================================

Both levels were synthesized at the slow corner (SS, LVT first, RVT and SLVT allowed, fakeram views last) with every register kept, from the RTL of commit d725802 with the correlator of commit 7170488. The partition was also synthesized at 8 and 20 lanes to find the cost of one lane.

.. list-table::
   :header-rows: 1

   * - Level
     - Lanes
     - Standard cells
     - Flops
     - Standard-cell area
   * - ``cxd_seg``
     - 8
     - 38,001
     -
     -
   * - ``cxd_seg``
     - 16
     - 50,379
     - 16,877
     - 8,566 um2
   * - ``cxd_seg``
     - 20
     - 57,288
     -
     -
   * - ``cxd_top``
     -
     - 27,651
     - 9,346
     - 4,724 um2

One lane costs about 1,600 cells. The whole design (four partitions and the top) comes to 229,167 cells at 16 lanes and about 257,000 at 20. The requirements ask for about 285,000 cells with 6 to 20 lanes, so ``LANES`` was set to 20, the largest accepted value and the one nearest the target. The design is not padded to reach the figure. The shortfall against the planned 65,000 cells a partition comes from the lanes (about 1,100 cells each, against the planned 2,800), which need no more logic for their function.

At 20 lanes the job budget is 30 jobs a batch and the correlator tests 7.5 references against every decimated sample.

Not checked in this run: timing beyond the synthesis estimate, which placement measures (r03).
