Runs
====

One row for each run that decided something. Each has a short record beside this page. Slack figures are at the slow corner (SS) unless the row says otherwise, and hold is at the fast corner (FF).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 8,566 (seg), 4,724 (top)
   * - `r02 <r02_top_sram_position.rst>`_
     - top
     - trial global route
     - +9.5
     - 0
     -
     - 3,017 then 20 edges
     -
     -
   * - `r03 <r03_first_placement.rst>`_
     - both
     - placement
     - +13.7 (seg), +9.5 (top)
     - 0
     - not run
     - 0 (seg)
     -
     -
   * - `r04 <r04_partition_signoff.rst>`_
     - partition
     - routed, whole sign-off
     - +11.6
     - 0
     - +7.8
     - 0
     - 0
     - 12,256
   * - `r05 <r05_top_signoff.rst>`_
     - top
     - routed, whole sign-off
     - -8.3
     - -75
     - -40.0 (shift, SS)
     - 0
     - 0
     - 7,017
   * - `r06 <r06_partition_width.rst>`_
     - partition
     - routed, whole sign-off, SIGNOFF PASS
     - +25.6
     - 0
     - +9.5
     - 0
     - 0
     - 12,315
   * - `r07 <r07_top_closure.rst>`_
     - top
     - routed, whole sign-off, SIGNOFF OPEN (mutants)
     - +10.3
     - 0
     - +11.2
     - 0
     - 0
     - 7,083
   * - `r08 <r08_b0_eco.rst>`_
     - both, B0
     - ECO on the routed A0 layouts
     - +25.6 (seg), +11.7 (top, flow)
     - 0
     - +4.5 (seg), +6.3 (top, flow), 10 ps uncertainty
     - 0
     - 0
     - 12,315 (seg), 7,111 (top)
   * - `r09 <r09_clean_signoff.rst>`_
     - both, A0 and B0
     - clean ``make signoff`` and release runs
     - +25.6 (seg), +10.3 (top), both revisions
     - 0
     - +9.5 / +4.5 (seg), +11.2 / +6.2 (top), A0 / B0
     - 0
     - 0
     - 12,315 (seg), 7,083 / 7,111 (top)
   * - `r10 <r10_clean_signoff.rst>`_
     - both, A0 and B0
     - clean ``make signoff``, open only on listed items
     - +25.6 (seg), +10.3 (top), both revisions
     - 0
     - +9.5 / +4.5 (seg), +11.2 / +6.2 (top), A0 / B0
     - 0
     - 0
     - 12,315 (seg), 7,083 / 7,111 (top)
   * - `r11 <r11_c0_eco.rst>`_
     - top, C0
     - functional ECO on the routed B0 top
     - +11.7 (flow)
     - 0
     - +6.3 (flow), 10 ps uncertainty
     - 0
     - 0
     - 7,117
   * - `r12 <r12_clean_signoff.rst>`_
     - both, A0, B0 and C0
     - clean ``make signoff``, C0 failing only on items open in A0 and B0
     - +25.6 (seg), +10.3 (top), every revision
     - 0
     - +9.5 / +4.5 (seg), +11.2 / +6.2 / +6.2 (top), A0 / B0 / C0
     - 0
     - 0
     - 12,315 (seg), 7,083 / 7,111 / 7,117 (top)
   * - `r13 <r13_c0_wrap_faults.rst>`_
     - top, C0
     - C0 ECO with the epoch-wrap clear and the ``CNT_MERGED`` low byte, and its sign-off run
     - +10.8
     - 0
     - +6.2, 10 ps uncertainty
     - 0
     - 0
     - 7,126
   * - `r14 <r14_clean_signoff.rst>`_
     - both, A0, B0 and C0
     - clean ``make signoff``, C0 open only on the partition's ``tool:`` rows
     - +25.6 (seg), +10.3 / +10.3 / +10.8 (top), A0 / B0 / C0
     - 0
     - +9.5 / +4.5 (seg), +11.2 / +6.2 / +6.2 (top), A0 / B0 / C0
     - 0
     - 0
     - 12,315 (seg), 7,083 / 7,111 / 7,126 (top)
   * - `r15 <r15_d0_spares.rst>`_
     - both, D0, and A0 to C0 again
     - D0 spare stage, then clean ``make signoff``: D0 SIGNOFF PASS at both levels
     - +25.6 (seg), +10.8 (top), D0
     - 0
     - +4.5 (seg), +6.2 (top), D0, with 10 ps uncertainty
     - 0
     - 0
     - 12,386 (seg), 7,242 (top), D0
   * - `r16 <r16_mutant_proofs.rst>`_
     - top mutants, partition D0 drop
     - proofs of the top's survivors at 180 times their time-out (none decided); the drop analysis run on changed fill
     -
     -
     -
     -
     -
     -
   * - `r17 <r17_release_1_3.rst>`_
     - both, A0 to D0
     - clean ``make signoff`` and release runs of every configuration: layouts and verdicts as r15
     - +25.6 (seg), +10.8 (top), D0
     - 0
     - +4.5 (seg), +6.2 (top), D0, with 10 ps uncertainty
     - 0
     - 0
     - 12,386 (seg), 7,242 (top), D0
   * - `r18 <r18_e0_stage.rst>`_
     - both, E0
     - E0 swap stage on D0's routed layouts (flow figures; sign-off in r19)
     - +10.0 (seg), +11.3 (top), flow
     - 0
     - +4.65 (seg), +6.33 (top), flow
     - 0
     - 0
     - 12,386 (seg), 7,242 (top), unchanged
   * - `r19 <r19_release_1_4.rst>`_
     - both, A0 to E0
     - clean ``make signoff`` of all five revisions and E0's release runs: E0 PASS at both levels, ``timer-difference-e0`` open at the top
     - +10.0 (seg), +2.7 (top), E0
     - 0
     - +4.4 (seg), +6.2 (top), E0, with 10 ps uncertainty
     - 0
     - 0
     - 12,386 (seg), 7,242 (top), E0
   * - `r20 <r20_f0.rst>`_
     - top, F0 (E0's partition signed off again)
     - F0's top laid out again from the corrected RTL, port ECO, sign-off of the F0 top and of E0's partition
     - +15.0 (top), F0; +10.0 (seg), E0
     - 0
     - +7.4 (top), +4.4 (seg), with 10 ps uncertainty
     - 0
     - 0
     - 12,386 (seg), 8,058 (top), F0
   * - `r21 <r21_f0_mutants.rst>`_
     - top, F0 (E0's partition signed off again)
     - testbench run ``late_start``, F0's mutant draw again (26 of 30), release run of F0's top and clean ``make signoff`` of F0's two levels
     - +15.0 (top), F0; +10.0 (seg), E0
     - 0
     - +7.4 (top), +4.4 (seg), with 10 ps uncertainty
     - 0
     - 0
     - 12,386 (seg), 8,058 (top), F0
