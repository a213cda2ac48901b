r13: C0 gains the histogram clear at the epoch wrap and the CNT_MERGED low byte
===============================================================================

Run r12 left two wrap faults open in every revision, because C0 was held to the classifier's own cone: the histogram's epoch tag after 2\ :sup:`20` epochs, and ``CNT_MERGED`` as the history write address after 2\ :sup:`32` merged pulses. Both feed the classifier through the candidate table, so C0 now corrects them too (plan, section Revision C0), and its cone check takes the cones of every changed register and shows that each of them reaches a classifier register. These runs were made on the build of run r12, whose A0 and B0 layouts are those of runs r09 and r10.

Reading before the patch
------------------------

The specification change and the gate plan were read before the RTL patch was written (design review, rows 31 to 37). The reading ran the planned RTL in a unit simulation and showed two serious faults in it. An update in flight at the wrap compared a bin's tag with the new epoch 0, so a bin of count 100 from epoch 0 of the previous pass came back as 101 and entered the candidate table. The forward of the last written count also crossed the clear, so the next difference to a bin that the clear had set to 0 counted 2. The plan's first form, which held the clear only in the cycle of an update's write, was replaced by one in which a clear write waits for an empty update pipeline, the updates in flight are discarded (``check_valid`` low while ``clearing`` is set, so they write 0 and reach no candidate), and ``clearing`` sets ``epoch_moved``. The histogram testbench gained the run ``in_flight`` for both cases. It fails on the plan's first form with 13 errors.

ECO
---

The first ECO run of the new gates (``eco/c0.tcl``, before the reading's fixes) placed and routed 113 cells with no router violation. Timing after the edit read -109 ps at SS, on eight ``CNT_MERGED`` bits whose counter logic now has one more gate and longer wires::

    0 |  0 |  0 |  0 | 0 | 0 | +0.0% |  -52.230 | -451.5 | 8 | u_regs.u_cnt_merged.value\[0\]$_DFF_P_/D
    final | 0 | 30 | 11 | 0 | 13 | +0.0% | 11.696 | 0.0 | 0 | u_alert.u_output.out_data\[27\]$_DFFE_PP_/D

The repair, limited to the changed nets and the new cells, sized the new gates and added buffers on their nets, and setup came back to B0's +11.7 ps. The final form adds the pipeline test of the clear write, whose five loads (the RAM schedule's enable, write and address logic, and the clear's clock gate) move behind it, and the gates of ``check_valid`` and ``epoch_moved``: 117 gates in all, 153 cells with the repairs.

The equivalence checker proved the C0 netlist equal to the patched RTL in 8 s at the first try, with the hints of the patched RTL's synthesis. With a window gate changed it gave no proof (exit 2, 413 s), which ``make equiv-c0-bad`` counts as a refusal.

The cone check at first refused five cells: four new gates in front of ``check_valid`` and ``epoch_moved`` and behind the clear write, whose registers were not yet named as changed, and one repair buffer on the QN net of ``CNT_MERGED`` bit 25, which that net gained as a new load and which now also drives the counter's own logic. The registers of the RAM schedule (``histogram_address``, ``histogram_enable``, ``histogram_write``), ``check_valid`` and ``epoch_moved`` were added to the changed registers, since their next state changes with the clear write, and the check now accepts an added buffer whose input goes back through added buffers to a net that the cone reads. It refuses a resized register of the register file and a changed register that feeds no classifier register (``CNT_DESC`` bit 0), and it leaves the scan pins out of the feeding test, since the chains link every register.

Result
------

Figures from the ECO's log (the flow's own extraction) and the project's checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, B0
     - Top, C0 of run r11
     - Top, C0 now
   * - Setup at SS (flow)
     - +11.71 ps
     - +11.71 ps
     - +11.47 ps
   * - Hold at FF (flow, 10 ps uncertainty)
     - +6.33 ps
     - +6.33 ps
     - +6.33 ps
   * - Cells added, resized, removed against B0 (``make check-eco-cone-c0``)
     -
     - 44, 0, 0
     - 153, 0, 0
   * - Nets rerouted
     -
     - 163
     - 125 lost their wires and were routed again, with the new nets
   * - Changed registers and other pins in the check, cone cells after the ECO
     -
     - 12 and 0, 663
     - 41 and 32, 1,143
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0
   * - Flat timing with B0's partition (``make check-flat-timing-c0``)
     - setup +1.45 ps, hold +4.78 ps
     - setup +1.46 ps, hold +4.78 ps
     - setup +1.51 ps, hold +4.78 ps
   * - Hold buffers of the top's cell area
     - 4.98%
     - 4.97%
     - 4.97%
   * - ``final.def`` md5
     - 99d484e9
     - b12a6433
     - a1dd1898

The unit testbenches pass on C0's RTL and fail on A0's: ``classify_tb`` with 275 errors, ``histogram_wrap_tb`` with 37 and ``merged_count_tb`` with 320. The model self-test with the C0 rules passes 28 of 28, the committed cases included, and fails the three new cases on the A0 model.

The partition's ``tool:`` row for the frozen check was tried again (``signoff run signoff/cxd_seg_b0.toml --only frozen``). The command, still version 1.6d, stops as before with 'frozen.start is the final layout itself'.

Sign-off of C0
--------------

``signoff run signoff/cxd_top_c0.toml -j 4 --record`` on this build, from commit dc17b00, took 76 min::

    FAIL  mutants      2 of 3 items passed, 4071 s
            fail pending/*: nothing fails under the pending row cxd_top_c0:mutants: remove the row
    PASS  drc          3 of 3 items passed, 4567 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL cxd_top_c0 (not signed off): 28 passed; failed: mutants; open: levels

The patch changes the RTL that the mutant check draws from, so C0's draw of 30 is its own. It caught 26 (86.7%, the bar is 85%) and 20 of 20 in control logic, so the pending row that carried A0's score over to C0 was stale, and the check fails on it. The row was removed. With it gone the verdict is OPEN on ``levels`` alone, which the clean run r14 shows. Every other check passed: setup +10.8 ps at SS, hold +6.2 ps at FF and +22.2 ps at SS, worst data transition 76.9 ps, a drop of 1.21%, 0 DRC violations, and sign-off's frozen check with 153 cells added, 0 resized or removed and 12 moved (454 nets rerouted), within the goals of 448. ``make check-ir-sum-c0`` then gave 1.78% on VDD with the partition.

What was not run here: the release bars, and the whole ``make signoff``, which run r14 records.
