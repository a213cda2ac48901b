r04: first whole sign-off of the routed partition
=================================================

The partition was taken through the clock tree, routing and fill with the flow of commit 5583015 and then given a whole sign-off run (``signoff run signoff/cxd_seg.toml -j 4``, 44 minutes). The run before it, with ``--only slack,electrical,clocks``, had failed on slew: 328 pins over 160 ps at SS, worst the scan enable pins of the correlator's history staging word (336 ps), and three input ports (``cfg_req``, ``desc_ready``, ``evt_ready``) met logic with no buffer. The flow then buffered its inputs and repaired the held test nets after each timing repair (commit 2035ee8), which cleared both.

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], cfg_addr[1]
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed
    figures: synth_cells=56918 die_area_um2=27309 cell_area_um2=12256 power_mw=39.009
             setup_slack_ns=0.011571 hold_slack_ns=0.007849

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (slew run)
     - After (whole run)
   * - Setup slack at SS
     - +12.9 ps
     - +11.6 ps
   * - Worst hold
     - +8.2 ps
     - +7.8 ps
   * - Pins over 160 ps at SS
     - 328
     - 0

The unread low address bits are ignored by the specification, so they are now listed under ``[[allow]]`` with that reason (commit e117acd). The mutant score stands in ``signoff/pending``. The record check needs a recorded run, which has not been made. The drop check passed at the partition's 1% share. The DRC deck ran on 62 of 308 windows, which is the command's own sampling.
