r05: first whole sign-off of the routed top
===========================================

The top was routed with the routed partition's views (flow of commit 6cae611, setup at SS +0.2 ps in the flow after the port registers were pulled to their pins) and given a whole sign-off run. Every open item below is now known. The mutant and DRC checks had not ended when this record was written.

::

    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_seg3.scan_in[7] (core_clk)
            fail other/core_rst_n: cfg_rst_n, thru_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: u_seg1 (cxd_seg) is not at its place in the GDS, u_seg2 ... u_seg3 ...
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 140 pins over; worst load_slew17995/A 0.2019 ns (at most 0.16)
    FAIL  slack        32 of 36 items passed
            fail setup/func/SS: -0.008345 ns, evt_ready to clockgate$_12/ENA; 11 of 20211 endpoints miss
            fail hold/shift/SS: -0.039956 ns, scan_in[34] to u_regs.seg_rdata[20]$_DFF_P_/SI
    FAIL  exceptions   2 of 3 items passed
            fail paths: set_clock_groups at constraints/cxd_top.func.sdc:15 and cxd_top.shift.sdc:9 match no path
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.6923 % (at most 2), 18.8 mV at u_seg3
    PASS  equiv, rtl, bench, coverage, gatesim, clocks, sdc, constrained, routing, placement, macros, grid, power

Diagnosis, and what follows:

* The merged GDS places the mirrored partitions without their orientation, so layout and GDS disagree. The GDS merge must carry each instance's orientation.
* The top's scan inputs run to the partitions with no flop, which is the plan's rule, so they need a crossing entry of the kind ``other`` in functional mode with the reason that they carry no data while ``scan_en`` is 0. The reset entries must be split so that each reset port is taken once.
* The ``thru_clk`` clock group matches no path because nothing crosses. It is removed from both SDCs, since it changes no timing.
* The setup miss is an ``evt_ready`` path into a clock gate enable, and the hold miss a shift-mode path from a scan port. Both need flow work.
* The drop of 2.7% at the top exceeds its 2% share. The mesh above the partitions must be strengthened or the bumps placed closer.
