r11: C0 functional ECO of the classifier
=========================================

C0 corrects the classifier's interval rule on B0's routed top (plan, section Revision C0). The ECO (``eco/c0.tcl``, ``make c0``) reads B0's ``finish.odb``, adds the gates of the new rule in front of twelve classifier registers, and routes and repairs only their nets. These runs were made on the build of run r10 (B0 as released). The last one used ``eco/c0.tcl`` as committed in eccf5f6 but for one comment.

First runs
----------

The first run stopped at the first rewired register::

    [ERROR ODB-0370] Attempt to disconnect term D of dont_touch instance u_classify.two_state\[1\]$_DFF_P_

Every register is held from changes during the ECO, as in B0, so the D pin could not move to the new gate. The ECO now releases each of the twelve registers for the moment of its rewiring and holds it again.

The second run placed and routed the 44 cells of the first rule with no router violation and no loss of slack, but its repairs then ran on the whole top, as B0's do. They found one transition miss on the changed nets and no hold miss, yet the hold repair padded endpoints that meet hold narrowly elsewhere::

    [INFO RSZ-9495] 82 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0132] Resized 3 instances.
    [INFO RSZ-0032] Inserted 34 hold buffers.

A third run held only the nets outside the change, and two hold buffers of B0 (``hold37999``, ``hold41431``) were still resized from BUFx2 to BUFx4, outside the classifier's cone. The structural check (``make check-eco-cone-c0``) refused it. The ECO now holds every cell and net but the new ones while it repairs, so repairs can buffer only the changed nets and resize only the new cells. That run added 45 cells, resized none, and passed the cone check.

Rule change after the reading
-----------------------------

The reading of the specification change (review rows 23 to 30) showed that refusing a merged width of 65,535, the first rule, loses alerts that A0 raises for a pattern whose greatest width is 65,535. The rule now keeps the width range and makes every *d* of 2\ :sup:`31` or more coincident at that width, which costs a shared width test of 5 cells and turns the 12 coincident gates from OA21 into OA31 (41 cells, against 44).

Names and proof
---------------

Sign-off's frozen check read the first netlist with its netlist reader, which refused a cell whose output net had the same name::

    ERROR: Cannot add cell `\c0_ahead_lower' because a signal with the same name was already created

Each new net is now named after its cell with ``_out`` added.

The equivalence checker, with the hints of A0's synthesis, paired no registers and ended without an answer after 480 s (exit 2), since the classifier's logic differs from that synthesis. With the hints of the patched RTL's own synthesis (``build/flow/cxd_top_c0_synth``) it proved the C0 netlist equal to the patched RTL in 8 s. The bad case, the netlist with the window gate of pattern 0's difference turned from NOR3 into OR3, ended without an answer (exit 2) after 431 s, as did the first AND2 of the netlist turned into an OR2 (409 s). At the top the checker does not name a difference that reaches only registers, so ``make equiv-c0-bad`` counts either refusal.

Result
------

Figures from the ECO's log (the flow's own extraction), the project's checks and sign-off's frozen check on the last run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, B0
     - Top, C0
   * - Setup at SS (flow)
     - +11.71 ps
     - +11.71 ps
   * - Hold at FF (flow, 10 ps uncertainty)
     - +6.33 ps
     - +6.33 ps
   * - Nets over 120 ps by driver
     - 0
     - 0 (1 flop net and 1 logic net after the edit, repaired with 3 buffers)
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     -
     - 44, 0, 0, 1 (163 nets rerouted)
   * - Cells in the cone of the twelve registers (``make check-eco-cone-c0``)
     - 619
     - 663
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Flat timing with B0's partition (``make check-flat-timing-c0``)
     - setup +1.45 ps, hold +4.78 ps
     - setup +1.46 ps, hold +4.78 ps
   * - Hold buffers of the top's cell area
     - 4.98%
     - 4.97%
   * - ECO time and peak memory
     -
     - 36 s, 3.0 GB

The ``classify_tb`` unit testbench passes on C0's RTL and fails on A0's with 275 errors in four of its five runs. The reference model's self-test with the C0 rule passes 26 of 26, the committed cases included.

What was not run here: the whole sign-off of C0 and its mutant check, which run r12 records.
