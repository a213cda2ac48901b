r16: the top's mutant proofs, and the partition D0's drop
=========================================================

This run looked at two figures of release 1.2 that earlier runs had left unexplained: the six mutants of the top that survive at A0 and B0, and the rise of the partition's VDD drop in D0. Neither changed the design, the draw or any bar.

Proofs of the top's survivors
-----------------------------

The sign-off command replaces a mutant that a proof shows to change no output, and sets aside one that shows only when a clock gate's test pin rises. Both analyses stop at a time-out. The top with its partitions' RTL is about 255,000 synthesized cells, and in runs r07 to r15 only three top mutants were ever replaced as equivalent, number 11 of the draw of 30 and numbers 101 and 107 of the control draw, each a stuck phase or valid test in a partition whose analyses ended in well under a second.

The last top mutant run before this one, in the clean run r15 (``build/signoff/cxd_top/mutants``), gave these lines of ``mutants.csv`` for the six survivors::

    1,all,survived,,"rtl/top_classify.sv:218: u_classify.last_start[46] stuck at 0 (Yosys's $dff, pin Q, bit 14 of 32)"
    2,all,survived,,"rtl/top_pri.sv:446: '~candidate_valid[c]' stuck at 0 in '~candidate_valid[c] | ~candidate_current[c]', in the logic of u_pri.stale"
    10,all,survived,,"rtl/seg_stf.sv:178: u_seg0.u_stf.step[7] stuck at 1 in 'end else if (step[7]) begin', in the logic of u_seg0.u_stf.stage_valid"
    13,all,survived,,"rtl/seg_corr_history.sv:124: the value after 'end else if (dec_valid) begin' stuck at 0, in the logic of u_seg2.u_corr.u_history.pending_read"
    19,all,survived,,rtl/cxd_clock_gate.sv:10: u_seg0.u_corr.u_stamps.g_sub[0].g_entry[0].u_gate.test_enable stuck at 1 at pin SE of u_seg1.u_pulse.u_queue.g_entry[0].u_gate.u_icg
    30,all,survived,,"rtl/top_counter.sv:24: bit 20 of a constant inverted in 'value <= '1;', in the logic of u_regs.u_cnt_alert.value (Yosys's $mux, pin B, bit 20 of 32)"

The command keeps, for each mutant, the command line of its equivalence proof (``proofs/proofN.log.cmd``) and, for each survivor, that of the set-aside analysis (``proofs/spreadN.log.cmd``). The proof is a sequential equivalence check of the mutated design against the original under a CPU limit of 20 s (``prlimit --cpu=20``), and the set-aside analysis a property check under 71 s. Their logs in r15 read as follows.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof (``proofN.log``)
     - Set-aside analysis (``spreadN.log``)
   * - 1, ``last_start`` bit 14
     - empty: ended by the CPU limit
     - 18 frames at 56.6 s, then ended by the CPU limit
   * - 2, ``~candidate_valid``
     - empty: ended by the CPU limit
     - 18 frames at 56.5 s, then ended by the CPU limit
   * - 10, ``step[7]``
     - empty: ended by the CPU limit
     - ``Output 0 of miter "spread" was asserted in frame 38``: the change reaches more than a RAM's idle pins
   * - 13, ``pending_read``
     - empty: ended by the CPU limit
     - empty: ended by the CPU limit before the first frame
   * - 19, clock gate test enable
     - empty: ended by the CPU limit
     - empty: ended by the CPU limit before the first frame
   * - 30, ``CNT_ALERT`` bit 20
     - empty: ended by the CPU limit
     - ``Output 0 of miter "spread" was asserted in frame 25``: the change reaches more than a RAM's idle pins

No proof found a difference, so none of the analyses of ``tb/README.rst`` (section Mutants) was shown wrong. Every survivor was undecided by time-out, and the set-aside analysis decided only mutants 10 and 30 (not of a set-aside kind).

The ``patience`` key of a configuration multiplies every time-out of the command, so the time that a survivor's proof needs was measured before choosing it. The mutant check of A0's top was started again (``signoff run signoff/cxd_top.toml --only mutants -j 4``, stopped once its proofs had run), and the inputs of each proof were copied as the command wrote them. Every one of its 53 proofs, of caught mutants and survivors alike, ran to the 20 s limit. The proofs of survivors 2, 10 and 13, whose analysis says that they change no output, and the set-aside analysis of survivor 19, the only one of a set-aside kind, were then run with their saved command lines and a CPU limit of 3,600 s, 180 times the command's own:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Analysis
     - CPU time
     - Outcome
   * - 2, ``~candidate_valid``
     - proof
     - 3,599 s, 0.97 GB
     - no counterexample in 7 frames, then ended by the limit, undecided
   * - 10, ``step[7]``
     - proof
     - 3,598 s, 1.01 GB
     - no counterexample in 7 frames, then ended by the limit, undecided
   * - 13, ``pending_read``
     - proof
     - 3,598 s, 1.16 GB
     - no counterexample in 7 frames, then ended by the limit, undecided
   * - 19, clock gate test enable
     - set-aside analysis
     - 3,600 s
     - still at frame 39, ended by the limit, undecided

The reduction steps ahead of each proof alone took between 231 and 497 s of CPU, since the proof's first line appeared only then, so the command's 20 s ends every proof of this top before it starts. Survivors 1 and 30 change an output (a start bit that is set after 2\ :sup:`14` sample periods, and the value at which ``CNT_ALERT`` saturates), so no proof can replace them. A patience of 180 would therefore decide none of the six, and it would lengthen each top run by about 53 x 20 s x 179 / 4, some 13 hours, since every proof of this top, caught or not, runs to its limit. No patience is set in the top configurations, so CI's top mutant run and ``make signoff`` keep their time, and the score stays 24 of 30 at A0 and B0.

This was the fifth attempt at the top's bar, after four rounds of tests that took the score from 16 to 20, 24 and 24 (with the control draw from 19 to 20 of 20), and it is the last. The six survivors stay in ``signoff/pending`` with their reasons. C0 and D0, whose draw differs, meet the bar (26 of 30) and keep it.

The partition D0's drop
-----------------------

In run r15 the partition's worst VDD drop rose from 4.00 mV (0.57%) in B0 to 4.92 mV (0.70%) in D0, at the clock buffer ``u_pulse.u_history.u_ram_clock9934`` (``BUFx12f``) at the left end of the top row beside the pulse history SRAM, where spare group 81 stands, with the same power (39.62 mW). The grid did not change. The special nets of the two DEF files are identical byte for byte (33,532 VDD and 33,033 VSS elements, the same followpins, straps and via arrays), group 81 took the sites of 31 fill cells and nothing else, the 3,177 tap cells and the row-end cells are unchanged, and every start cell keeps its master, place and orientation. The analysis gives each instance its own power by name, fill and taps none. The 924 spares draw 0.86 uW in all, and the buffer 26.48 uW in B0 and 26.49 uW in D0.

What changed is the analysis's model of the same rail. It puts its M1 nodes at the power pins of the cells along a rail, fill included, and lumps each followpin's V1 via array onto those nodes. The spare stage removes the fill and places it again (``eco/d0.tcl``, ``remove_fillers`` and ``filler_placement``), and this moved the fill of row 98.82 um by one site. With B0's fill, the M1 nodes on the VDD rail at y = 99.09 um stand 36 nm off the M2 nodes, so the vias become slanted links up to 0.18 um long, which carry a quarter of the buffer's current (8.6 uA) beside the metal. With D0's fill the nodes line up, and the current flows in M1 and M2 alone. M1 and M2 in parallel have 27.9 Ohm per um, so the buffer's 37.8 uA over the 3.74 um to the strap's via stack at x = 271.03 um drops 3.95 mV, and the D0 model puts 3.89 mV on that stretch, the B0 model 3.01 mV. D0's figure is thus the closer one.

The analysis's own script (``ir/VDD.tcl`` of each run) was run again on copies of the partition's database with the layout changed, each about a minute:

.. list-table::
   :header-rows: 1

   * - Layout analysed
     - Drop at the buffer (mV)
     - V1 links at the buffer's rail, straight ones in parentheses
   * - B0 as signed off
     - 3.995
     - 44 (0)
   * - D0 as signed off
     - 4.919
     - 22 (22)
   * - D0 with group 81 taken out
     - 4.919
     - 22 (22)
   * - D0 with B0's fill and cells in the five top rows from x = 265.73 um
     - 3.996
     - 44 (0)
   * - B0 with its fill kept and D0's 924 spares added, the freed sites filled again
     - 3.470
     - 43 (0)
   * - B0 without fill
     - 4.917
     - 22 (22)
   * - D0 without fill
     - 4.919
     - 22 (22)

The same grid and the same currents thus read 3.47, 4.00 or 4.92 mV with the fill alone. VSS shows the same effect in both revisions: its worst drop, 4.00 mV (0.57%) at ``u_corr.u_taps.u_ram.u_ram_clock9933``, reads 4.92 mV without fill in B0 and in D0. Elsewhere the drop map moved by more than 0.5 mV only at the four cells at the left end of the buffer's rail segment, and the mean drop of both rails is unchanged (0.161 mV).

The cause is therefore in the analysis, not in the spare stage, and the stage is unchanged. Since no fill placement makes the figure more accurate, the partition's drop should be read as about 4.92 mV (0.70%) on both rails in A0, B0 and D0. That is under the partition's 1% share, and the sum with the top's drop becomes about 1.91% at A0, B0 and C0 in place of the 1.78% that ``make check-ir-sum`` reads from the sign-off reports, under the 3% limit. The top's own analysis was not run again in this way, so it is not known whether the top's figure moves with its fill as well. The per-link via resistances were not extracted.
