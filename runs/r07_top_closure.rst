r07: top with the widened partitions, its grid and its port paths
=================================================================

The top was laid out again around the widened partitions of run r06. The die grew to 573.21 x 286.74 um and the spine to 85.86 um. Three faults of run r05 were taken up at the same time: the static drop of 2.7% against the top's 2% share, the setup misses on the ready inputs of the east edge, and the shift-mode hold misses on the chain inputs.

Static drop
-----------

The drop report of r05 put the worst point of each partition at the middle of its supply pins (``18.8 mV at u_seg3 (417.861, 50.403)``). The sign-off analysis takes a partition's whole current at the middle of each of its M6 supply pins, so that current must spread sideways through the top's grid. The currents of r05 showed most of the drop in the partition's M6 pins between that point and the nearest M7 strap, and in M8 between the M7 crossings and the nearest M9 strap. A resistive model of one partition under the grid (layer resistances of the sign-off run, vias included) ranked the choices: M8 and M9 at a 5.4 um pitch instead of 21.6 um reduced the drop to about a third, and a denser M7 would have gained little more while taking tracks from the wires that cross the partitions. M8 and M9 carry only power, so they were made dense (commit 984d6b7).

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - M8 and M9 straps
     - 1.6 um at 21.6 um
     - 1.6 um at 5.4 um
   * - Static drop at the top
     - 2.69% (VDD), 2.71% (VSS)
     - 1.15% (``signoff run --only ir`` on the layout of commit 984d6b7)

Setup on the east edge
----------------------

Every core register of the top is clocked about 430 ps after the clock port, since the tree must match the partitions' own insertion delay, and the 5% derate then costs each port path about 40 ps. The ready inputs (``evt_ready``, ``dfs_ready``) arrive 380 ps into the 694 ps cycle, and the first layout of the wider die missed setup on them. Each row below is a flow run on the same partition. The figure is the flow's worst setup slack at SS.

.. list-table::
   :header-rows: 1

   * - Change
     - Setup at SS
     - Worst path
   * - Hold repaired 10 ps past its limit
     - -40.1 ps
     - ``dfs_ready`` through the alert count adder, behind a hold buffer
   * - Hold margin 6 ps again, the ready selecting between two counts (RTL), output stages without clock gates
     - -21.3 ps
     - ``evt_ready`` to 128 multiplexer selects, 100 um from the pin
   * - Clock gates again, event outputs 60 um in
     - -4.3 ps
     - classifier window compare, and the event output gates
   * - Synthesis with 60 ps of setup uncertainty at the top
     - -39.3 ps
     - merge compare and gate enables (dropped)
   * - No output clock gates, repair allowed 10% of area for 1% of the period
     - -12.6 ps
     - ``evt_ready`` to the output register's multiplexer
   * - Skid register loaded whenever it is empty (RTL), ready inputs planned 100 ps late in synthesis
     - -36.9 ps
     - ``evt_ready`` to the multiplexer, which stood far from its register
   * - Output registers placed with the gate that feeds them alone
     - +10.4 ps
     - none failing

The last run showed the cause of the misses. The port register placement moved each output register to its place by the pin, but left the multiplexer of its enable by the arbiter, so the ready crossed to the arbiter and the selected word came back (two wire buffers, 54 ps, before the register). With the multiplexer beside its register, the ready paths met.

Shift-mode hold
---------------

A one-corner timing of that layout in shift mode read hold -16.8 ps at SS from ``scan_in[34]`` to the first register of its chain, a path that the functional repair leaves untimed and that the shift-mode repair, with two corners loaded, took as met. Each chain input of the top now gets three buffers before its first register, kept from later repair, and shift-mode hold is repaired once more on the extracted wires (commit 5a94e96). The same path then read +24.7 ps.

The whole sign-off run of this layout follows below.

Whole sign-off
--------------

The top was then given a whole sign-off run with ``--record`` (``signoff run signoff/cxd_top.toml -j 4 --record``, 99 minutes, on commit 3a0c009), after the partition's own whole run on the same GDS (run r06, repeated on commit 984d6b7 with the same figures).

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN cxd_top (not signed off): 28 passed; open: mutants
    figures: setup_slack_ns=0.010314 hold_slack_ns=0.011241 hold_slack_shift_SS_ns=0.02422
             ir_drop_pct=1.212 power_mw=190.27 lines_percent=99.17 branches_percent=98.08

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Setup slack at SS
     - -8.3 ps
     - +10.3 ps
   * - Hold slack, functional (FF)
     - +11.1 ps
     - +11.2 ps
   * - Hold slack, shift (SS)
     - -40.0 ps
     - +24.2 ps
   * - Pins over 160 ps
     - 140
     - 0
   * - Static drop at the top
     - 2.71%
     - 1.21%
   * - Drop of partition and top together
     - 3.10%
     - 1.78% (``make check-ir-sum``)
   * - DRC and LVS
     - fail (GDS merge)
     - pass
   * - Mutants caught
     - 53%
     - 80%

The flat timing of both levels together (``make check-flat-timing``) passes at SS and FF in both modes, worst setup +2.0 ps at SS from ``dfs_ready`` and worst hold +1.7 ps at FF at the ``dfs_data`` outputs. The DRC deck ran on 337 of the die's 1,682 windows, the command's own sample, and found no marker beyond the 313,426 in rules that stock blocks break too. The mutant score stays open in ``signoff/pending``.
