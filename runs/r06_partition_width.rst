r06: partition widened to 63% utilization, whole sign-off
==========================================================

The routed partition of run r04 filled 65.5% of its core, against the 63% of the specification: placement met 63%, and repair, the clock tree and the hold buffers added the rest. The partition was therefore widened by 9.72 um to 281.61 um, its height kept at 100.44 um (commit 0cada3e). The width follows from the routed cell area of r04 (17,624 um\ :sup:`2` of cells, taps and SRAMs) at 63%, rounded so that the partition, the new 9.99 um channel and the partition pitch of 291.6 um stay on the top's track and strap grids. Nothing else of the partition changed.

The partition was then routed again and given a whole sign-off run with ``--record`` (``signoff run signoff/cxd_seg.toml -j 4 --record``, 46 minutes, on commit 5e1336e), which recorded its figures in ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cxd_seg: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: die_area_um2=28285 core_area_um2=27873 cell_area_um2=12315 utilisation_pct=63.24
             power_mw=39.619 setup_slack_ns=0.025588 hold_slack_ns=0.009508 ir_drop_pct=0.571

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (271.89 um wide)
     - r06 (281.61 um wide)
   * - Utilization of the core
     - 65.5%
     - 63.2%
   * - Setup slack at SS
     - +11.6 ps
     - +25.6 ps
   * - Hold slack (FF)
     - +7.8 ps
     - +9.5 ps
   * - Static drop
     - 0.41%
     - 0.57%
   * - Lines and branches covered
     -
     - 98.9%, 98.1%
   * - Mutants caught (all, control)
     - 80%
     - 93.3%, 95.0%
   * - Workload power
     - 39.0 mW
     - 39.6 mW

Three mutants survived, none of them in a way that a short run can show (``tb/README.rst``, section Mutants). The DRC deck ran on 64 of the die's 319 windows, the command's own sample, and found no marker beyond the 26,218 in rules that stock blocks break too. The project's own utilization check now holds the partition to 63% within half a point, where it allowed three points before.
