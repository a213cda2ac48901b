r18: E0 threshold swaps on D0, from the setup guard to the final stage
======================================================================

Revision E0 recovers leakage on D0 by swapping cells to a slower flavour of the same cell and drive (plan, section Revision E0). This run derived the stage's setup guard, built the stage in three forms on the working build's D0 layouts (those of runs r15 and r17) and checked the last one. Sign-off of E0 is run r19.

Leakage of D0
-------------

``make leakage-d0`` read sign-off's power reports of D0 (run r15, whose figures r17 repeated) and the kit's SS Liberty. Standard cells leak 92.7 uW in each partition and 177.4 uW at the top at TT, and the SRAMs 515.6 and 386.7 uW, which sign-off's ``leakage_power_mw`` takes in. SLVT cells carry 62% of the partition's standard-cell leakage and 90% of the top's. The clock tree is LVT (12.0 and 4.6 uW) and the flops RVT.

Setup guard
-----------

``make timer-difference`` timed D0's routed layouts in the flow's timer, one corner a session with the B0 constraints and D0's parasitics, and read the slack at each of sign-off's endpoints::

    timer-difference: cxd_seg, all endpoints
    SS setup: 39510 endpoints, flow minus sign-off median -2.05 ps, 99.9% +3.64 ps, max +9.16 ps at u_pulse.history_data[33]$_DFFE_PP_/D (sign-off 365.15, flow 374.31), min -45.43 ps
    FF hold: 39510 endpoints, flow minus sign-off median +0.59 ps, 99.9% +4.48 ps, max +7.18 ps at u_pulse.u_history.u_ram/wd_in[33] (sign-off 79.63, flow 86.81), min -16.81 ps
    timer-difference: cxd_top, all endpoints
    SS setup: 20175 endpoints, flow minus sign-off median -2.66 ps, 99.9% +6.75 ps, max +14.27 ps at u_thru.out_data[72]$_DFF_P_/D (sign-off 154.14, flow 168.41), min -47.86 ps
    FF hold: 20177 endpoints, flow minus sign-off median +0.83 ps, 99.9% +7.61 ps, max +14.53 ps at u_thru.out_ctrl[5]$_DFF_P_/D (sign-off 210.95, flow 225.49), min -34.15 ps

The largest setup difference at any endpoint, 9.2 ps in the partition and 14.3 ps at the top (a ``thru_clk`` path across the die), sets the guards of 10 and 15 ps. The top's output ports read up to 6.9 ps more in the flow. ``make timer-difference-bad`` refuses D0's partition against a guard of 5 ps.

Three forms of the stage
------------------------

.. list-table::
   :header-rows: 1

   * - Form
     - Cells swapped, partition / top
     - Taken back by the last pass
     - Setup at SS in the stage (flow), partition / top
     - What changed after it
   * - 1
     - 7,334 / not run
     - 2,511
     - 0.00 ps printed
     - The last pass compared the worst slack in seconds with a guard in ps, so it took back every swap on the worst paths until none was left. It now reads the slack of the worst path in ps.
   * - 2
     - 9,375 / 10,708
     - 246 / 64
     - 10.00 / 6.80 ps
     - A reading of the plan section (review rows 48 to 52). The stage now also watches the outputs of the cells that a swap drives, keeps D0's master on the 1,725 top cells (1 in the partition) that drive a side input of a boundary cone, repeats the last pass until no path below the guard holds a swap, and fails if setup ends below both the guard and D0's own figure. The sign-off goals gained ``power_mw``.
   * - 3, final
     - 9,560 / 10,126
     - 48 / 6
     - 10.00 / 6.80 ps
     -

The top's 6.80 ps is D0's own worst path in a session with SS alone, which holds no swap. The top's stage took 1 min 53 s and the partition's 2 min 33 s on 8 threads. The figures of the final form, from its own extraction with SS and FF in one session, as the earlier revisions were reported:

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Partition D0
     - Partition E0
     - Top D0
     - Top E0
   * - Setup at SS
     - 21.21 ps
     - 10.00 ps
     - 11.29 ps
     - 11.29 ps
   * - Hold at SS / FF
     - 16.57 / 4.78 ps
     - 16.43 / 4.65 ps
     - 22.31 / 6.33 ps
     - 22.02 / 6.33 ps
   * - Nets over 120 ps
     - 0
     - 0
     - 0
     - 0
   * - Cells RVT / LVT / SLVT
     - 70.0 / 22.9 / 7.1%
     - 79.0 / 19.2 / 1.8%
     - 59.4 / 22.9 / 17.8%
     - 75.1 / 21.1 / 3.8%

The partition's hold at FF fell by 0.13 ps, since a slower flavour's input pins load their driver less (review row 50). Applied to sign-off's D0 leakage of each swapped instance, the kit's TT ratio of its two masters gives 47.5 uW for the partition's standard cells (51.2% of D0's) and 51.0 uW for the top's (28.8%). This is an estimate from the table's state means, and sign-off's figure in run r19 is the one that counts.

Checks of the final form
------------------------

* ``make check-eco-size-e0``: 0 cells added, moved or removed at either level, 9,560 and 10,126 resized, each a listed swap to a slower flavour of the same cell, clock network, flops, SRAMs and partitions unchanged. ``make check-eco-size-e0-bad`` refuses a swapped spare, a listed cell left at its D0 master and a moved cell, and names all three.
* ``make check-flavour-lef-e0``: the 247 masters that the stage used, 84 cells, have the same LEF macros in each flavour. ``make check-flavour-lef-bad`` refuses the RVT LEF with one pin of ``INVx1`` moved by 0.001 um.
* ``make check-spares-e0``: 84 and 137 complete groups, reach 17.25 and 17.50 um, as in D0.
* ``make equiv-e0``: both netlists EQUIVALENT, the partition with its RTL and the top with C0's patched RTL, 7 boxes compared at their pins. ``make equiv-e0-bad`` refuses the partition with one ``AND2`` turned into an ``OR2`` (difference at ``cfg_ack``).
* The kit's GDS of the 84 cells was read with KLayout, flavour against flavour, layer by layer. They differ only in GDS layers 97 and 98, the threshold implants. The script that read them was not kept.

Sign-off's frozen check and goals (``--only frozen,goals``) ran once on form 2, with every routing and via layer listed: 18 of 18 items passed at the partition and 24 of 24 at the top, with ``cells_added``, ``cells_removed`` and ``nets_rerouted`` at 0. The goals on figures that only a whole run measures had nothing to read there.

The partition's B0 ``tool:`` rows were tried again before the stage (``--only frozen,goals``, signoff 1.6d). The frozen check stopped with ``frozen.start is the final layout itself``, as before.
