r02: top SRAMs moved out of the spine centre
============================================

The plan puts the three top SRAMs in the centre of the spine. The spine is 54 um high and the upright SRAMs are 42 um tall, so in the centre they stand across the whole path of the horizontal top nets, beside the partitions' pin region. A trial global route of the placed top, before commit d725802, left 3,017 gcell edges short of tracks, clustered around the SRAMs and the partition pins.

The SRAMs were moved east of the partitions' pin region (commit d725802), so the buses from the four partitions reach the merge and the register hub without passing them. The same trial global route then left 20 gcell edges short, with the tightest edge at 119% beside the SRAMs, about 2% of the die above capacity. Placed timing still met (r03).

.. list-table::
   :header-rows: 1

   * - SRAM position
     - Overflowing gcell edges
     - Placed WNS at SS
   * - spine centre
     - 3,017
     - not recorded
   * - east of the pin region
     - 20
     - +9.5 ps

Still open: the remaining 20 edges, which the detailed route will show.
