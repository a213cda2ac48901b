Beryl-CXD design review
=======================

The plan was reviewed by reading, against the requirements alone, in independent passes over the whole plan, ordinary operation, limits and mode changes, and budgets. Each finding was worked through as a concrete case, and rows 16 to 21 come from a second reading done the same way. Rows 22 to 37 cover revision C0. Rows 22 and 25 are the faults that C0 corrects, rows 23 to 30 come from a reading of the classifier's rule and its ECO plan, and rows 31 to 37 from a reading of the two further corrections and their ECO plan, each done the same way before its RTL patch was written. Rows 38 to 47 come from a reading of the plan's section Spare cells (revision D0), done the same way before its stage was written. Rows 48 to 52 come from a reading of the section Revision E0, done the same way after a first form of its stage had run and before the stage was final. Rows 53 to 55 are the faults that F0 corrects, and rows 56 to 65 come from a reading of the changed merge (section Revision F0 of the plan and section Merge of the interface), done the same way after its RTL was written and before the layout. The `Beryl-CXD plan <plan.rst>`__ and the `Beryl-CXD interface <interface.rst>`__ carry every fix below, and the testbench runs are those of the `testbench guide <../tb/README.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``cfg_clk`` had no defined phase. If the block's divider starts on the other ``core_clk`` edge from the AXI master's, an AXI input with 625 ps of outside delay keeps 694 - 625 - 21 = 48 ps, and every transfer fails on the chip while the SDC passes.
     - serious
     - New ``core_clk`` input ``cfg_phase`` from the chip's divider, registered into the gate enable. Its timing is given in the integration notes.
     - Testbench run ``cfg_phase``: register traffic with the gate started in each phase.
   * - 2
     - A core reset alone held the divider's enable flop, so ``cfg_clk`` stopped (an AXI response was repeated or lost) or ran at 1.44 GHz, faster than its logic was closed for.
     - serious
     - The enable flop has no reset and follows ``cfg_phase``. No reset stops or changes ``cfg_clk``.
     - Testbench run ``resets``: core reset alone while an AXI read waits, then an access in the first cycle after it.
   * - 3
     - A wide pulse was classified from its weakest copy. The copy nearest the threshold ends first, opens the merged pulse and goes on with a short width (0.8 us against a 0.9 to 1.1 us pattern), while the 15 stronger copies are folded in unseen, so no alert is raised.
     - serious
     - Every descriptor goes down the alert path with the merged values so far. A merged pulse is counted once, at the first descriptor that passes, and its record is written when it closes.
     - Testbench run ``workload``: a pulse over 16 subchannels, weakest in segment 0, raises its alert once the strongest copy is folded in. Run ``review`` measures the alert latency.
   * - 4
     - Registered valid/ready boundaries lost or repeated words. With flops on both sides, ready and valid each arrive two cycles late, so the top took one event up to four times and the partition popped events that the top never took. With ``dfs_ready`` low, an alert in the fixed pipeline was overwritten.
     - serious
     - The boundary uses a receiving queue with room for the words in flight. Alerts wait in an east-edge queue with an overflow count, and the 12-cycle latency holds while ``dfs_ready`` is high.
     - Testbench run ``backpressure``: random back-pressure on ``evt_`` and ``dfs_`` with loss and repeats counted. Runs ``review`` and ``histogram`` measure the alert latency with ``dfs_ready`` high.
   * - 5
     - The correlator had no job budget. At 8 lanes (three references per sample) with six references enabled, a batch needs 3,072 cycles of work in 1,536, the backlog grows, and after about 14 batches jobs read overwritten samples without a report.
     - serious
     - Exactly 3 x ``LANES`` / 2 jobs per batch. The enabled list rotates when it is longer than the budget, and a sticky overrun flag and a counter record a skipped job.
     - Testbench run ``rotation``: ten references in one partition, checking jobs, rotation pointer and no overrun. Run ``workload`` measures references per sample.
   * - 6
     - Clock-gated flops never saw the synchronous reset, because no handshake opens their gate during reset. The decimator's sum and phase stayed unknown and the four-state check failed.
     - moderate
     - ``cxd_clock_gate`` opens while its domain's reset is asserted (except the ``cfg_clk`` gate).
     - Four-state reset simulation with no control output unknown. Testbench run ``reset_min`` from a random state, on RTL and netlists.
   * - 7
     - One-cycle signals were doubled or lost at the 2:1 crossing. A ``cfg_clk`` request was seen on two ``core_clk`` edges and issued twice, and a one-cycle ``cfg_ack`` in the odd cycle was missed, so the register hub stalled.
     - moderate
     - A ``cfg_clk`` strobe acts only in the cycle in which the gate enable is high. A ``core_clk`` event is held in a flag until the ``cfg_clk`` side takes it.
     - Testbench runs ``axi`` (partition register accesses) and ``reset_min`` (each reset swept over every cycle of a partition access).
   * - 8
     - The histogram's epoch tag survived a core reset, so the bin of a departed radar still read 4,095, and the forward crossed an epoch change, so a new epoch started at 4,095.
     - moderate
     - All 256 bins are cleared after a core reset before any difference is taken. A flag registered a cycle early blocks the forward across an epoch change.
     - Testbench run ``histogram``: core reset alone after a radar train, bins cleared, and the same train again without an early alert. The forward across an epoch change has no directed case yet.
   * - 9
     - Boundary flops on ``scan_en`` and ``test_mode`` put them on the chains, so shift captured functional data in mid-load, or ``scan_en`` arrived two shift cycles late.
     - moderate
     - ``core_clk``, ``scan_en`` and ``test_mode`` pass no flop at the partition boundary and get buffer trees.
     - Scan shift simulation through every chain of both levels.
   * - 10
     - Merging on timestamps alone split a 100 us chirp across a subchannel boundary into two 50 us pulses, and a window wide enough to join them folded a radar pulse into a Wi-Fi frame in another segment.
     - moderate
     - Only a descriptor of a neighbouring subchannel whose interval overlaps or touches the merged one is folded in. A fold that changes the width is classified again.
     - Testbench case ``chirp`` (run ``review``): one merged pulse across the segment 0 to 1 boundary, and a short pulse after a frame stays separate.
   * - 11
     - The B0 transition limit falls on nets whose drivers (flops, SRAM outputs) the ECO may not resize, so each needs an added buffer from the 3% budget, some on the tightest SRAM paths.
     - moderate
     - A0 repairs nets driven by a flop or an SRAM output to 120 ps.
     - Every routed A0 run reports transitions at 120 ps by driver kind. The ECO's run records.
   * - 12
     - The first sizes did not add up. Two 250 um partitions in a 520 um die leave a 20 um channel (limit 12 um), and 2 x 100 + 55 is 255, not 260.
     - minor
     - The plan derives the outline from W = 2 *Wp* + *c* and H = W / 2 = 2 *Hp* + *S*, giving 510 x 255 um with a 10 um channel.
     - Floorplan check script in CI (channel width, outline ratio).
   * - 13
     - The 84 um reference RAM was taken to reach 84 um into a 100 um partition with its pins on a short edge.
     - none
     - No fault as stated, since every fakeram has its pins on a long edge. With row 19 the macro stands upright, 84 um tall, and the partition height is derived with it.
     - Floorplan check script (macro orientation), and the first global route of the partition.
   * - 14
     - The east output registers were taken to need the clock's whole trip from the north pin inside their 380 ps budget.
     - none
     - Port budgets count from the mean clock arrival at the block's registers, so the insertion delay is not charged to them. The port registers must lie within 5% of the period or 30 ps of that mean, which the balanced tree gives.
     - Sign-off's clocks check at every corner.
   * - 15
     - Macro names mix ``fakeram7_*`` and ``fakeram_*``, so a ``fakeram7_*`` query would miss 10 of the 19 macros.
     - none
     - These are the kit's master names. Scripts find macros by their list of masters.
     - Floorplan check script, which counts 19 placed macros by master.
   * - 16
     - One wide radar pulse became four merged pulses because nothing joined open merged pulses. A pulse that ends in all 16 subchannels is reported lowest subchannel first by each partition, and the round robin takes subchannels 0, 4, 8 and 12 first, which opens four.
     - serious
     - A descriptor that matches several open merged pulses joins them into one. The classifier ignores a pulse that starts less than ``PRI_MIN`` after the last counted one, and a join keeps the counted marks.
     - Testbench case ``wide16`` (run ``review``).
   * - 17
     - The asynchronous assertion of a reset reached flops as synchronous data and as clock-gate enables, with metastability, runt gated clock pulses and disturbed SRAM controls as the result.
     - serious
     - Every reset synchronizer is fully synchronous, assertion included. Only its output drives resets, gate enables and the partitions' ``rst_n``, and the minimum reset length (32 core cycles) covers its delay.
     - Testbench run ``reset_min``. Sign-off's crossings check.
   * - 18
     - The merged width was that of the widest piece, so a 70 us chirp across a subchannel boundary measured 35 us and missed a 50 to 100 us pattern. The merged interval was also ambiguous.
     - serious
     - A merged pulse keeps its earliest start and latest end, and its width is their difference.
     - Testbench case ``chirp`` (run ``review``).
   * - 19
     - SRAMs turned by 90 degrees cannot be made in a FinFET process, whose gates run in one direction, and their M4 supply pins would run parallel to the M5 straps.
     - serious
     - SRAMs stand upright only (R0, R180, MX, MY). The macro row, the pin strips and the partition height are derived from the upright sizes.
     - Floorplan check script (macro orientation).
   * - 20
     - The top's drop analysis had no power for the four partitions, only the 6 mW of top SRAMs, while 260,000 cells and 44 mW of partition SRAMs draw through the same mesh.
     - moderate
     - The top's sign-off configuration gives each partition its measured workload power, SRAMs included, drawn at its M6 pins.
     - The top's static drop check in sign-off, once the first full pass reaches it.
   * - 21
     - A reset of one domain alone left a stale answer or a hung AXI access. A cfg reset during a partition read, followed by a read of another register, returned the first register's data. A core reset cleared the request, and the slave waited for its answer forever.
     - serious
     - During a cfg reset the ``core_clk`` side completes and discards the outstanding request, and the slave accepts no address until that is done. After a core reset a pending access ends with SLVERR.
     - Testbench runs ``resets`` and ``reset_min``.
   * - 22
     - The classifier took *d* = *S* - *T* as a signed 32-bit value. After a core reset with no passing pulse for 71.6 s (2\ :sup:`31` sample periods), or after a quiet spell of 71.6 s since the last count, every pulse was coincident, so a radar that appeared was ignored for up to 71.6 s. In-service monitoring of a quiet band is blind for up to half of all time.
     - serious
     - Revision C0, a functional ECO on B0's top: *d* is judged as an unsigned interval outside a coincident window of 2\ :sup:`18` sample periods before *T*, and a width of 65,535 keeps the coincident upper half. A0 and B0 keep the fault, which the integration notes give as an erratum.
     - Unit testbench ``classify_tb`` (``make test-classify``), which fails on the A0 RTL. Model self-test ``test_classifier_after_a_quiet_spell``. ``make equiv-c0``.
   * - 23
     - The reference model kept the A0 rule, so for a pattern whose greatest width is 65,535 it differed from the C0 RTL.
     - moderate
     - The C0 patch puts the same rule in the model's ``_classify``, with a self-test case for each edge. The committed cases are regenerated under the C0 model.
     - ``make test-model-c0``.
   * - 24
     - A test of the two blind cases alone goes only through the stored *T*. A patch that leaves the eight flags of the two ahead paths unchanged, or the width of 65,535, passes it, and the equivalence check proves only that the netlist matches the patched RTL.
     - moderate
     - The unit testbench also drives the window edges, the width of 65,535 and both ahead paths.
     - ``classify_tb`` runs ``window_edges`` and ``width_saturated``.
   * - 25
     - Two other wrap faults can lose or invent an alert after hours of normal running, and each has a fix without new registers outside the classifier: the histogram's epoch tag aliases after 2\ :sup:`20` epochs (10.2 h at the reset ``PRI_EPOCH``), and ``CNT_MERGED`` saturates after 2\ :sup:`32` merged pulses (11.9 h at 100,000 a second), which freezes the history write address.
     - moderate
     - Revision C0 clears the histogram again at each epoch wrap and keeps the low byte of ``CNT_MERGED`` counting once the counter is full. Both paths feed the classifier through the candidate table, and neither needs a new register. A0 and B0 keep both faults, which the integration notes give as errata with workarounds.
     - Unit testbenches ``histogram_wrap_tb`` (``make test-histogram-wrap``) and ``merged_count_tb`` (``make test-merged-count``), which fail on the A0 RTL. Model self-tests ``test_histogram_clear_at_the_epoch_wrap`` and ``test_merged_count_keeps_its_low_byte``. ``make equiv-c0``.
   * - 26
     - Refusing a merged width of 65,535 in every width range would have lost alerts that A0 raises for a pattern whose greatest width is 65,535 and whose pulse starts after *T*.
     - minor
     - C0 keeps the width range and makes every *d* of 2\ :sup:`31` or more coincident at that width, as A0 does.
     - ``classify_tb`` run ``width_saturated``.
   * - 27
     - The specification said that a pulse after a quiet spell of any length starts a new count, which the window that continues an old count after *T* + 2\ :sup:`32` and the ``PRI_MIN`` after reset contradict.
     - minor
     - The rule now names a quiet spell longer than ``PRI_MAX`` and points to the windows.
     - Text only.
   * - 28
     - The bound argument said that every descriptor's end is at most one sample period old, which is false for a saturated width.
     - minor
     - The argument now takes only widths below 65,535, and the width of 65,535 has its own rule.
     - Text only.
   * - 29
     - The spans table gave only the coincident window of the interval rule, not the 2.2 ms window that continues an old count, and left out the comparisons that are exact for every value.
     - minor
     - Both added.
     - Text only.
   * - 30
     - The ECO plan did not define the changed cone exactly: 100 existing QN nets gain a load and 12 old D nets move to a new gate, so a check of new nets alone would fail on a correct ECO.
     - minor
     - The plan lists the nets of the cone, and the structural check allows loads behind a repair buffer on those nets.
     - ``make check-eco-cone-c0`` and its refusal ``make check-eco-cone-bad``.
   * - 31
     - An update that read its bin before the wrap compared the tag with the new epoch 0. A bin last written in epoch 0 of the previous pass (count 100) then passed the test, the update wrote 101 and entered the interval into the candidate table, which the clear does not empty.
     - serious
     - A clear write waits until no update is in the pipeline, and an update that writes while ``clearing`` is set is discarded. ``check_valid`` stays low for it, so it writes 0 and reaches no candidate.
     - ``histogram_wrap_tb`` run ``in_flight``, with the update's read 0, 1 and 2 cycles before the advance.
   * - 32
     - The forward of the last written count crossed the clear. After an update in flight wrote bin 40 and the clear set it to 0, the next difference to bin 40 took the forwarded count and wrote 2 instead of 1. A radar train at one interval makes this the usual case.
     - serious
     - ``clearing`` sets ``epoch_moved``, so the first update after a clear reads the bin from the RAM.
     - ``histogram_wrap_tb`` run ``in_flight``, back-to-back differences to one bin after the clear.
   * - 33
     - The specification said that an update in flight at the wrap kept its count or lost it depending on the clear's progress, which a testbench cannot predict, and gave the clear as 256 cycles, which software reads and the updates in flight lengthen.
     - moderate
     - The specification states that such updates are discarded, that the clear starts at most four cycles after the advance, and that it takes 256 cycles plus one for each software read that it lets in.
     - ``histogram_wrap_tb`` runs ``wrap`` and ``in_flight``.
   * - 34
     - A software read of the histogram that waits out the limit during a clear reads a bin that the clear has not reached, and a bin of tag 0 from the previous pass shows its old count.
     - minor
     - Stated in the specification's RAM access order. It affects only what software reads, not the candidate table.
     - Text only.
   * - 35
     - The planned histogram test advanced the epoch in every cycle, which keeps forwarding off, and had no update in flight at the wrap, so it could not fail on rows 31 and 32.
     - moderate
     - The testbench adds a bin from the previous pass's epoch 0, updates in flight at the advance, a slower epoch at the wrap and back-to-back differences after the clear.
     - ``histogram_wrap_tb`` run ``in_flight``, which fails on an RTL copy without the fixes of rows 31 and 32.
   * - 36
     - Several texts were out of date or stated a rule twice: the spans rows repeated the numbers of the histogram clear and of ``CNT_MERGED``, the plan kept the classifier-only cone and cell counts and a gate table that did not match the ECO script, the closing paragraph of the spans table read as if no window remained, and the step of ``CNT_MERGED`` from 0xFFFFFFFF to 0xFFFFFF00 was not given to software.
     - minor
     - Each rule stands once, the plan gives the ECO as scripted, the classifier's two windows are named as remaining, and the register text gives the step.
     - Text only.
   * - 37
     - An update whose candidate check falls in the cycle after an advance marks its entry as current, although it was counted in the older epoch.
     - none
     - This is A0's behaviour at every advance, not only at the wrap, and it only delays the replacement of that entry by one epoch. No change.
     - None.
   * - 38
     - The first group counts (61 in the partition, 111 at the top) came from a lattice that started 11 um inside the logic at its low edges. With those points 3,528 partition cells and 807 top cells lay farther than 17.5 um from any group (26.4 um at the worst), and a lattice that reaches every cell needs at least 72 and 127 groups, over the budgets of 64 and 120.
     - serious
     - The stage's lattice reaches one pitch past the core on every side, the reach is measured from every logic cell, and groups are added where a cell is still out of reach. The budgets follow the stage's result (84 and 137 groups).
     - ``make check-spares``, D0 stage log (run r15).
   * - 39
     - The reach was derived with a 5.1 kOhm LVT driver, a 20 ps transition and a 69.4 ps budget. The cones that C0 changed are driven from the ``QN`` of RVT scan flops (6.6 kOhm at SS), whose transition after 17.5 um of wire is 61 to 68 ps, so a spare ``AND2x2`` 17.5 um away costs 77.7 ps and a ``NOR2x1`` 85 ps, over the budget. Within 69.4 ps the reach is about 12.8 um, which needs about 136 groups and takes the partition to 63.7% utilization.
     - serious
     - The plan derives the reach from these figures and states the budget that it implies, an eighth of the period (86.8 ps), which 95.8% of the top's and 92.8% of the partition's register inputs have. The ``OR3`` and ``OR5`` need up to 105 ps (92.5% and 90.3%).
     - Plan section Spare cells, from the setup slack of every register input of C0's top and B0's partition at SS.
   * - 40
     - The share of a C0-sized fix counted spares by function alone. C0's eight ``CNT_MERGED`` gates are SLVT and have 11.5 to 14.6 ps of slack at their registers, and two classifier flags 64.6 and 65.5 ps, less than any spare costs. The counts were also wrong (C0 added 153 cells, 117 gates and 36 buffers).
     - moderate
     - The share counts a gate only where the slack through it covers the spare's cost, and the counts are C0's layout's.
     - Plan section Spare cells, from C0's layout and the D0 top's groups (run r15).
   * - 41
     - The lattice's groups went into the empty rows of the SRAMs' pin channels, which the floorplan keeps for the SRAMs' wires with soft blockages. 17 of 72 partition groups and 7 of 127 at the top landed there.
     - moderate
     - The stage maps the free sites around every placement blockage as well, so the lattice's groups stay out of the channels. A further group stands in a channel only where logic that the flow placed there needs it (7 in the partition).
     - D0 stage log (run r15).
   * - 42
     - A 2.5 um allowance between a group's centre and its point could not be met where the point lay past the rows' end, in an SRAM or in a partition at the top (17 partition and 23 top points), and a group's outer cells lie up to 1.7 um from its centre, so measured to each cell some logic was over 17.5 um.
     - moderate
     - The reach is measured to the farthest cell of the nearest group. A point with no logic within 3 um takes the centre of the logic that it covers, and further groups cover what is left.
     - ``make check-spares``, which measures to every cell of a group.
   * - 43
     - The hold-buffer check counted only cells named ``hold``\ *N*, so the spare buffers were never counted, also after a metal-only hold fix had used them, and the check labelled a D0 result as a B0 preview.
     - minor
     - The check counts the spare buffers as hold buffers and knows D0.
     - ``make check-hold-buffers-d0``.
   * - 44
     - The plan said that a spare flop would stand outside every scan chain. A spare scan flop could be stitched into a chain in the base layers.
     - minor
     - The reason is dropped. The frozen clock tree alone rules spare flops out.
     - Text only.
   * - 45
     - The requirements ask that every cell serve the function, and the spares have no function of their own.
     - minor
     - They serve the function's later fixes, which they let be made in metal alone. They are named, listed in the hand-off and counted against their own budget.
     - Hand-off spare lists, ``make check-eco-size-d0``.
   * - 46
     - The 64 lattice origins are only 32 distinct lattices, since a shift by one pitch in x and y maps the even-sum lattice onto itself.
     - none
     - Stated in the plan. The search still finds the best of them.
     - Text only.
   * - 47
     - The reach bounds the distance from a driver to the group, not the wire from the spare to the loads, and assumes routes along the x plus y distance.
     - minor
     - The plan states both assumptions and what a longer route costs (about 1.2 ps per um).
     - Text only.
   * - 48
     - The setup guard rests on D0's differences between the flow's timer and sign-off, but the swaps change drive strengths and slews, and thousands of endpoints end at the guard. The guard leaves 0.8 ps (partition) and 0.7 ps (top) over the largest difference, so a rise of 5 to 9% in it fails sign-off. The path that sets the top's guard (a ``thru_clk`` path across the die) had over 100 ps of slack in D0 and can be spent down to the guard.
     - serious
     - The difference is measured again on E0's own layouts (``make timer-difference-e0``) and must stay within each level's guard. Sign-off's setup at SS judges E0 in the end.
     - ``make timer-difference-e0``, which fails at the top in run r19 (17.6 ps over the 15 ps guard, while sign-off reads +2.7 ps) and stands in ``signoff/pending``, and E0's sign-off runs.
   * - 49
     - A swapped cell that drives a side input of another cell changes that cell's output slew for paths through its other inputs, which the check at the swapped cell's own pins never sees. On a boundary cone this reaches a path with +1.11 ps of flat setup, and the last pass can't repair a path that holds no swapped cell.
     - moderate
     - The stage also watches the outputs of the cells that a swap drives, and keeps D0's master on every cell that drives a side input of a boundary cone (1 in the partition, 1,725 at the top). The last pass repeats until no path below the guard holds a swapped cell, and the stage fails if setup ends below both the guard and D0's figure.
     - E0 stage logs; ``make check-flat-timing-e0``.
   * - 50
     - Hold is not guarded, though a slower flavour's lower input capacitance speeds its driver (the partition's flow hold at FF fell from 4.78 to 4.65 ps), the flow reads hold up to 8 ps more optimistic than sign-off, and scan-shift hold is not timed by the stage. No hold buffer can be added afterwards.
     - moderate
     - No fix in the stage. The change is a fraction of a picosecond per swap, since it comes from the input load alone (0.02 fF for ``INVx1``). Sign-off times hold at SS and FF in both modes with 10 ps uncertainty, and flat timing across the levels checks hold too. A miss would take the swapped loads of the failing path back by hand.
     - E0's sign-off runs and ``make check-flat-timing-e0``.
   * - 51
     - Nothing measured or protected total power, and a slower cell's weaker output slows the input slew of its loads, which raises their internal power. On a net that toggles every other cycle a few percent of a small cell's internal energy cancels a swap's leakage saving.
     - moderate
     - Both E0 configurations hold ``power_mw`` at D0's figure, and ``make leakage-e0`` fails where a level's total power rises.
     - E0's sign-off runs; ``make leakage-e0``.
   * - 52
     - The swap count in the goal could count actions (a cell swapped twice, or swapped and taken back) rather than cells whose master differs from D0, and "logic" kept could be read as masters kept.
     - minor
     - The swap list holds one row for each cell whose master differs from D0, with both masters, and ``make check-eco-size-e0`` compares it with the difference of the two layouts. The frozen check compares logic by connectivity and function, where a swap is a size change.
     - ``make check-eco-size-e0`` and its bad input.
   * - 53
     - A pulse over all 16 subchannels with the same sample phase in every segment, whose end falls between the slots of subchannels 1 and 2, arrives at the merge as global subchannels 2, 6, 10, 14, then 3, 7, 11, 15, then 0. With four open merged pulses, {2,3}, {6,7}, {10,11} and {14,15} fill them, subchannel 0 matches none and forces a close by need, and five MERGED events come out (masks 0x000C, 0x0001, 0x0010, 0x0002, 0xFFE0), each a record of its own.
     - serious
     - F0 keeps eight open merged pulses, which hold every piece of a pulse over up to 16 neighbouring subchannels in every arrival order (plan, section Revision F0).
     - ``make test-merge-order`` (``tb/merge_order_tb.sv``), which fails on C0's RTL (``make test-merge-order-c0``, listed in ``signoff/pending``); the model's self-test.
   * - 54
     - An idle slave offered W (a write to ``MERGE_GAP``) and AR together takes both. The held AR keeps ``awready`` low and the held W keeps the read from starting, so AW offered three edges later is never taken and no access completes until ``cfg_rst_n``.
     - serious
     - ``awready`` also rises while AR is held if W is held too, so the write completes first and the read follows.
     - ``make test-axi-order`` (``tb/axi_order_tb.sv``), which fails on C0's RTL (``make test-axi-order-c0``, listed).
   * - 55
     - A write that clears ``CNT_MERGED`` reaches the register in the cycle of a close by need. The counter reads 1, but the record goes to the address from before the clear, address 0 keeps a record from before it, and the interval search pairs the new record with records from before the clear and not with the next one.
     - moderate
     - The record of that cycle goes to address 0, it queues no difference, the search counts it as the one record available, and a clear empties the start queue.
     - ``make test-merged-clear`` (``tb/merged_clear_tb.sv``), which fails on C0's RTL (``make test-merged-clear-c0``, listed).
   * - 56
     - The pieces of a wide pulse reach the classifier before they join. With the even subchannels first, eight pieces pass one after another, and a merged pulse is counted at its first passing descriptor, so one radar pulse could count eight times and raise a false alert.
     - serious as stated, none with ``PRI_MIN`` of 2 or more
     - No change. The pieces' starts lie within one sample period of each other, so once one is counted the rest have *d* below ``PRI_MIN`` or just below 2\ :sup:`32` and are coincident. The plan and the interface state that ``PRI_MIN`` must be at least 2 sample periods for this.
     - Text only; no test runs ``PRI_MIN`` below 2 with a wide pulse.
   * - 57
     - The bound of *n*/2 pieces takes one descriptor per subchannel. A subchannel whose envelope dips below ``PULSE_LO`` inside the pulse gives two descriptors, and the second can need a ninth merged pulse.
     - moderate
     - No change in the RTL. Two descriptors of one subchannel never touch, since the second pulse can start one sample period after the first ends at the earliest, so folding on the same subchannel would not join them either. The interface states the claim for one descriptor per subchannel.
     - Text only.
   * - 58
     - With ``MERGE_GAP`` of 0 a piece closes by gap in the cycle after it opens, before the piece next to it arrives, so a wide pulse leaves as many records as it has pieces.
     - moderate
     - No change. The interface states that the claim needs ``MERGE_GAP`` of at least 2 sample periods (reset value 8), which covers one sample period of slot spread and the partition's latency.
     - Text only.
   * - 59
     - Merged pulses that expire together close one per cycle, lowest slot first, and a descriptor in between folds into whichever is still open, so the contents of the records depend on which slot each merged pulse took, which the interface did not say.
     - moderate
     - The interface states that a new merged pulse takes the lowest free slot and that a merged pulse can still be folded into until it closes.
     - The model follows the same rule, and the testbench's cases compare every MERGED event with it.
   * - 60
     - The synthesis estimate leaves 3.4 ps on the new comparison and 1.5 ps on the classifier, within the estimate's own error.
     - moderate
     - The margin is judged on the routed top by sign-off at SS, with parasitics and 5% OCV.
     - F0's sign-off run (run r20).
   * - 61
     - A pulse over 16 subchannels can need all eight merged pulses, so one other merged pulse open with a later end makes the close by need take a piece of the wide pulse.
     - minor
     - No change. The interface states the claim for at most 8 - *n*/2 other open merged pulses, rounded down.
     - Text only.
   * - 62
     - Neighbouring descriptors in consecutive cycles: the second is compared before the first has folded.
     - minor
     - No change. The fold stage rebuilds the comparison of the merged pulse that the previous fold rewrote from the previous descriptor and the merged pulses it joined, as in C0, now over eight.
     - ``make test-merge-order`` sends the descriptors of a pulse in consecutive cycles.
   * - 63
     - The alert latency's steps were counted differently in the plan and the review.
     - minor
     - The plan lists the 9 cycles stage by stage.
     - Testbench run ``review`` measures the alert latency.
   * - 64
     - A ``MERGE_GAP`` near 2\ :sup:`31` would break the order of timestamps by sign.
     - none
     - ``MERGE_GAP`` is 16 bits wide.
     - None needed.
   * - 65
     - A second wide pulse that starts within the first one's spread of ends folds into it through a neighbouring subchannel.
     - minor
     - No change, since radar pulse intervals are far longer than one sample period.
     - None.
