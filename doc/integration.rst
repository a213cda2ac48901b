Beryl-CXD integration notes
===========================

Beryl-CXD is delivered as a hardened block, ``cxd_top``, that contains four copies of the hardened segment partition ``cxd_seg``. It takes the four 80 MHz segments of the channelizer on the west, passes the Wi-Fi receiver's soft-bit bus from west to east, sends events and DFS alerts to the MAC's spectrum agent on the east, and is configured over AXI4-Lite from the north. The behaviour at the ports is specified in `Beryl-CXD interface <interface.rst>`__, and the structure behind it in `Beryl-CXD plan <plan.rst>`__.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - Clock
     - Frequency
     - Source in the chip
     - Used for
   * - ``core_clk``
     - 1.44 GHz
     - the chip's core clock, three times the 480 MS/s channelizer rate
     - samples, events, alerts, ``cfg_phase``, and every partition
   * - ``cfg_clk``
     - 720 MHz
     - made inside the block from ``core_clk`` and ``cfg_phase``
     - the AXI4-Lite port
   * - ``thru_clk``
     - 1.2 GHz
     - the Wi-Fi receiver's clock, asynchronous to ``core_clk``
     - the soft-bit pass-through only

``cfg_clk`` has no port. The block gates ``core_clk`` so that it passes every second edge, and ``cfg_phase`` selects which. You drive ``cfg_phase`` from the chip's clock divider, the same divider that makes the AXI master's 720 MHz clock:

* ``cfg_phase`` sampled high at core edge *n* gives a ``cfg_clk`` edge at core edge *n* + 1.
* It must be high in every second ``core_clk`` cycle and low in the others. Two high cycles in a row would give ``cfg_clk`` edges at the full 1.44 GHz.
* The ``cfg_clk`` edges at *n* + 1 must be the AXI master's 720 MHz edges.
* ``cfg_phase`` has the 380 ps input budget of the other ``core_clk`` inputs.

.. list-table:: ``cfg_phase`` and ``cfg_clk``
   :header-rows: 1

   * - ``core_clk`` edge
     - *n*
     - *n* + 1
     - *n* + 2
     - *n* + 3
   * - ``cfg_phase`` sampled
     - 1
     - 0
     - 1
     - 0
   * - ``cfg_clk`` edge
     -
     - yes
     -
     - yes
   * - AXI master edge
     -
     - yes
     -
     - yes

If the two phases disagree, an AXI input keeps 694 - 625 - 21 = 48 ps inside the block instead of 743 ps, and transfers fail although the block's own timing passes. No reset stops ``cfg_clk`` or changes its rate, because the flop that samples ``cfg_phase`` has no reset.

Resets
------

The three reset ports are active low and asynchronous to the block. Each is synchronized in its own domain by three flops, and the logic sees both assertion and release only through that synchronizer. A reset therefore takes effect only while its clock runs: keep ``core_clk`` running for ``core_rst_n``, ``core_clk`` with ``cfg_phase`` toggling for ``cfg_rst_n``, and ``thru_clk`` for ``thru_rst_n``, for the whole minimum length.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Port
     - Minimum low time
     - Effect of this reset alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Resets the partitions and all ``core_clk`` logic of the top, with every configuration register, counter, queue and FIFO. RAM contents are kept, and the histogram clears itself in the 256 cycles after release. An AXI access waiting on the ``core_clk`` side ends with SLVERR. ``cfg_clk`` keeps running.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)
     - Resets the AXI4-Lite slave. An access in progress is abandoned without a response. The ``core_clk`` side completes and discards the request that it holds, and the slave takes no new address until that is done. Configuration registers keep their values.
   * - ``thru_rst_n``
     - 8 ``thru_clk`` cycles
     - Clears the control bits of both pass-through stages. Data bits have no reset.

While a domain is in reset, and at the first 12 edges of its clock that sample its reset port high (3 in the synchronizer, 8 of hold, 1 in the ready register), its ports accept no transfer (``smp_ready``, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low, ``evt_valid`` and ``dfs_valid`` low). The interface, section Clocks and resets, is the normative text.

Port budgets
------------

Each budget is the part of the clock period that the chip takes outside the block: the delay from the launching edge to an input pin, or from an output pin to the capturing edge. The block uses the rest, less 21 ps of setup uncertainty. Budgets count from the mean clock arrival at the block's own registers, so the block's clock insertion delay is not charged to them. The registers on port paths lie within 5% of the period or 30 ps of the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 12 14 24

   * - Interface
     - Edge
     - Clock
     - Period
     - Budget
     - Left to the block
   * - Samples (``smp_*``)
     - west
     - ``core_clk``
     - 694.4 ps
     - 280 ps
     - 393 ps
   * - Events and alerts (``evt_*``, ``dfs_*``)
     - east
     - ``core_clk``
     - 694.4 ps
     - 380 ps
     - 293 ps
   * - AXI4-Lite (``s_axi_*``)
     - north
     - ``cfg_clk``
     - 1388.9 ps
     - 625 ps
     - 743 ps
   * - Pass-through in (``thru_in_*``)
     - west
     - ``thru_clk``
     - 833.3 ps
     - 415 ps
     - 397 ps
   * - Pass-through out (``thru_out_*``)
     - east
     - ``thru_clk``
     - 833.3 ps
     - 415 ps
     - 397 ps
   * - Every other port in ``func``
     - north, west
     - its domain's clock
     -
     - 380 ps
     -
   * - Every port in ``shift``
     -
     - 100 MHz
     - 10 ns
     - 2.5 ns
     -

``cfg_phase`` and ``core_rst_n`` count on ``core_clk``, ``cfg_rst_n`` on ``cfg_clk`` and ``thru_rst_n`` on ``thru_clk``. The resets are synchronized, so their budget only bounds the first synchronizer stage and has no effect on function. Hold is checked with zero outside delay on every port. In ``func`` the chain ports are false paths, and ``scan_en`` and ``test_mode`` are held at 0. B0 keeps every budget, and checks hold with 10 ps of uncertainty instead of 5 ps.

The two pass-through stages are the neighbour's pipeline stages placed in this block. Stage A stands at the west edge and stage B at the east edge, and the bus leaves the block two ``thru_clk`` cycles after it enters.

The mean arrivals after the clock port, measured in the top's whole run r07, are:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 436.3 ps
     - 324.2 ps
     - 261.3 ps
   * - ``cfg_clk``
     - 424.9 ps
     - 316.6 ps
     - 255.3 ps
   * - ``thru_clk``
     - 318.2 ps
     - 243.8 ps
     - 201.1 ps

The Liberty views count their arcs from the clock pins, so you see this delay when you time the chip. Each view also gives its corner's insertion delay as the minimum and maximum clock tree path of ``core_clk`` and ``thru_clk``, which your clock tree can balance against. The trees' full insertion delay and skew are in the plan, section Clock trees.

Some port paths keep little margin inside the block, so take the budgets as limits, not as estimates. In run r07 the tightest port paths are:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Port
   * - Setup at SS, inputs
     - +10.3 ps
     - ``cfg_phase``
   * - Setup at SS, outputs
     - +97.6 ps
     - ``evt_data``
   * - Hold at FF, inputs
     - +23.9 ps
     - ``dfs_ready``
   * - Hold at FF, outputs
     - +49.9 ps
     - ``dfs_data``

Flat timing of the top with its partitions (``make check-flat-timing``), which counts from the mean over every register of the block, leaves +2.0 ps of setup at SS from ``dfs_ready`` and +1.7 ps of hold at FF at ``dfs_data``.

The SDC files find the register at the mean arrival with ``at_mean_arrival``, a procedure of the sign-off environment that they source, so they can be read only where that environment is installed. Elsewhere, give the same budgets against a clock whose edge falls at the mean arrival in the table above.

Scan
----

In mode ``shift`` both ``scan_en`` and ``test_mode`` are high. ``test_mode`` opens every clock gate and replaces each reset synchronizer's output by its reset port, so the resets act directly during test. Both are static nets with buffer trees of their own. The chains shift at 100 MHz on ``core_clk`` and ``thru_clk``, and ``cfg_clk`` flops shift on ``core_clk`` through their forced-open gate.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Shift clock
   * - 0 to 31
     - the partitions, chains 8\ *k* to 8\ *k* + 7 through ``u_seg``\ *k* (its own chains 0 to 7)
     - ``core_clk``
   * - 32 to 37
     - top ``core_clk`` and ``cfg_clk`` flops
     - ``core_clk``
   * - 38 and 39
     - the pass-through flops
     - ``thru_clk``

A chain never mixes ``thru_clk`` and ``core_clk`` flops. Where a chain passes from ``cfg_clk`` flops to ``core_clk`` flops it has a lockup latch. All 80 scan ports lie on the north edge.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal. In the top's LEF abstract each net's pin holds its 106 M9 straps (1.6 um wide at a 5.4 um pitch, the full height of the die) and the M7 and M8 shapes of the mesh below them. At the top the grid is an M8 and M9 mesh, with M7 straps down to the partitions' M6 supply pins (19 straps a net in each partition).

Connect every M9 strap to the chip's grid. The block's drop analysis takes each M9 strap as an ideal source along its whole length, so its figures hold only where your grid holds every strap at the supply.

The requirements allow a static drop of 3% per rail from the chip's supply to the cells. The levels' own limits are 1% inside a partition and 2% at the top, and the A0 whole sign-off runs measured less. The chip's grid, bumps and package may take the rest:

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (r10)
     - Top (r10)
     - Block (``make check-ir-sum``)
     - Left to the chip
   * - ``VDD``
     - 0.57%
     - 1.21%
     - 1.78%
     - 1.22% (8.5 mV)
   * - ``VSS``
     - 0.57%
     - 0.86%
     - 1.43%
     - 1.57% (11.0 mV)

These shares are A0's, and B0's whole runs (runs r09 and r10) measured the same drop at both levels. Plan with 0.70% for the partition on both rails in every revision. The drop analysis places its rail nodes at the cells' power pins, fill included, and with the partition's fill taken out it reads 4.92 mV (0.70%) in A0, B0 and D0 alike, against 4.00 mV with A0's fill (run r16). The block's sum is then about 1.91% on ``VDD`` and 1.56% on ``VSS``, which leaves the chip 1.09% and 1.44%. Note that the levels' limits alone would take the whole 3%, so the chip's share rests on the measured drop, not on a limit. The drop is static, with the workload run's power at TT, and its SRAM part is an estimate (section Estimates).

Hand-off views
--------------

``make handoff`` gathers each level's views of A0 into ``build/handoff/A0/LEVEL``, from the routed layouts in ``build/flow/LEVEL``, and those of B0 into ``build/handoff/B0/LEVEL``, from the ECO layouts in ``build/flow/LEVEL_b0``. The top's B0 views are written with the B0 partition's views. Those of C0 go to ``build/handoff/C0/LEVEL``: the top from ``build/flow/cxd_top_c0``, written with the B0 partition's views, and the partition, which is B0's, from ``build/flow/cxd_seg_b0``. Those of D0 go to ``build/handoff/D0/LEVEL`` from ``build/flow/LEVEL_d0``, the top's written with the D0 partition's views, and each D0 folder adds the level's spare list (section Revision D0). Those of E0 go to ``build/handoff/E0/LEVEL`` from ``build/flow/LEVEL_e0``, the top's written with the E0 partition's views, and each E0 folder adds the spare list, which is D0's, and the swap list (section Revision E0). Those of F0 go to ``build/handoff/F0/LEVEL``: the top from ``build/flow/cxd_top_f0``, written with the E0 partition's views, and the partition, which is E0's, from ``build/flow/cxd_seg_e0`` with its spare and swap lists (section Revision F0). Each folder holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and use
   * - ``final.gds``
     - Layout. The top's contains the partition's. The kit has no SRAM layout, so the 19 SRAMs are empty cells, and their layout must be merged in before the chip's DRC and LVS.
   * - ``LEVEL.lef``
     - Abstract with outline, signal and supply pins and blockages, for the chip's floorplan and router.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model, one corner a file: setup at SS (0.63 V, 100 C), hold at SS and FF. Each was written in a session of its own corner and without the outside driver, so your driver's delay adds to the arcs.
   * - ``final.v``
     - Netlist, for gate-level simulation, LVS and flat timing. The top's instantiates the partition as ``cxd_seg``, whose netlist is the partition's ``final.v``.
   * - ``final.spef``
     - This level's parasitics only. For flat timing, read the partition's once for each of ``u_seg0`` to ``u_seg3``, as ``make check-flat-timing`` does.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``asap7_margins.sdc``
     - The level's clocks, port budgets and margins in each mode. B0 to F0 add ``LEVEL.func.b0.sdc``, ``LEVEL.shift.b0.sdc`` and ``asap7_b0.sdc``, which read the A0 files of the same folder.
   * - ``LEVEL.pins.csv``
     - Pin order (section Pin order).

For the chip you need the top's views. The partition's are needed to time the block flat or to check the top's layout with the partitions in place.

Revisions A0 and B0
-------------------

A0 is the routed design, closed to the base targets. B0 is a hold and transition ECO on the frozen A0 layout. It has the same RTL, floorplan, macros, flops, pins, pin order and clock tree, and differs only in data cells that the ECO adds (at most 3% of instances) or resizes (at most 5%). Its sign-off configurations, ``signoff/cxd_seg_b0.toml`` and ``signoff/cxd_top_b0.toml``, start from the A0 layout and check that logic, clock tree, ports, pins, pin order and outline are unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - A0
     - B0
   * - Setup at SS, 21 ps uncertainty
     - at least 0
     - at least 0
   * - Hold at SS and FF in every mode
     - at least 0 with 5 ps uncertainty
     - at least 0 with 10 ps uncertainty
   * - Data transition
     - 160 ps
     - 120 ps
   * - Clock transition at every tree pin
     - 100 ps
     - 100 ps
   * - Hold buffers
     -
     - under 7% of cell area
   * - Constraints
     - ``constraints/LEVEL.MODE.sdc``
     - ``constraints/LEVEL.MODE.b0.sdc``, the A0 file with ``constraints/asap7_b0.sdc``

The LEF abstract, the pin order, the outline and the clock tree are the same in both revisions, so a chip floorplan made with A0's abstract stays valid for B0. The ECO found no hold or transition miss in the partition, so the partition's B0 layout is A0's unchanged. Its B0 Liberty views were written with the B0 constraints, so they are not the same files as A0's. At the top it added 402 hold buffers and resized 85 cells, on the paths to the outputs timed on ``core_clk`` (``evt_*``, ``dfs_*`` and ``smp_ready``), so the top's netlist, GDS, parasitics and Liberty views differ, because the added and resized cells change the wires and the port arcs. Take these four with the B0 constraints, all from ``build/handoff/B0/LEVEL``, and never time one revision's GDS with the other's Liberty.

B0's figures come from run r14, beside A0's, and equal those of runs r09, r10 and r12. The partition's B0 is A0's layout, so every figure of it is A0's, hold aside, which B0 checks with 10 ps of uncertainty (+4.5 ps at FF). The top's B0 meets setup by +10.3 ps at SS and hold by +6.2 ps at FF, with its hold buffers at 4.98% of its cell area and 2.79% of the design's, and its drop unchanged at 1.21% on VDD. Note that the top's mutant score is open in A0 and B0, so the design is not signed off (README, section What is closed and open).

Revision C0
-----------

C0 is a functional ECO on B0's routed top that corrects the classifier's interval rule and two wrap faults of the interval search (erratum below). It keeps B0's partition, floorplan, macros, flops, clock tree, ports, pins and pin order, and B0's targets (10 ps of hold uncertainty, 120 ps of data transition). It adds 117 logic cells in front of registers of the classifier, the histogram clear and its RAM schedule and ``CNT_MERGED``, in front of two clock gate enables and the histogram SRAM's write data, and 36 buffers on their nets, and resizes and removes nothing (plan, section Revision C0). From the B0 top, C0 differs in these views:

* ``final.gds``, ``final.v`` and ``final.spef`` of the top, since cells and wires were added;
* the top's Liberty views, written again from the C0 layout, although no port arc passes the changed cells;
* nothing in the top's LEF, pin order or constraints, and nothing of the partition.

Software sees two changes. The histogram clears itself for 256 cycles or a little more at each wrap of the epoch, once every 2\ :sup:`20` epochs, and ``CNT_MERGED`` steps from 0xFFFFFFFF to 0xFFFFFF00 instead of saturating (interface specification, sections Histogram clear and Top registers).

A chip floorplan and timing made with B0's top stay valid for C0 apart from the top's internal paths. Take C0's GDS, netlist, parasitics and Liberty together from ``build/handoff/C0``. C0's figures come from run r14: setup +10.8 ps at SS and hold +6.2 ps at FF, flat timing with the partition +1.51 ps and +4.78 ps, a drop of 1.21% on VDD (1.78% with the partition), and hold buffers at 4.97% of the top's cell area. Its sign-off is open on ``levels`` alone, from B0's partition.

The layouts of A0, B0 and C0 hold no spare cells. The C0 change fitted into empty sites of the routed B0 top, so it needs new base layers (every mask), not a metal-only change. D0 adds spare cells for later changes (section Revision D0).

Erratum of A0 and B0
~~~~~~~~~~~~~~~~~~~~

In A0 and B0 the classifier takes the interval to the last counted start of a pattern as a signed number. Once a pattern has counted nothing for 71.6 s (2\ :sup:`31` sample periods), it takes every pulse as coincident and raises no DFS alert until its timestamps come within 71.6 s of the last count again, up to 71.6 s later. A pattern that has counted nothing since a core reset is blind in the same way from 71.6 s to 143.2 s after the reset. In a quiet band, which is the normal state, each pattern is thus blind for up to half of all time (interface specification, section Classifier).

Software can avoid the blind window by a core reset at least every 71 s, for example every 60 s. The reset returns every pattern's last start and the timestamp counter to 0. It costs the following, each time:

* every configuration register, top and partition, must be written again, which takes a few microseconds of AXI writes;
* the histogram is cleared and the candidate table emptied, so a pattern that relies on candidates (``CAND_BYPASS`` clear) counts nothing until ``PRI_PEAK`` differences of one interval have come in again, and a radar already present is reported later by that much;
* events, descriptors and alerts in flight are lost, and event timestamps restart at 0, so software must extend them across the reset.

A0 and B0 have two more faults of the same kind, outside the classifier. Each feeds the classifier through the candidate table, so it can lose or invent a DFS alert after hours of normal running:

* the histogram's epoch tag aliases after 2\ :sup:`20` epochs (10.2 h at the reset ``PRI_EPOCH``), which can bring back an old count and enter a candidate from one difference. A core reset clears the histogram, and a larger ``PRI_EPOCH`` lengthens the wrap at the cost of slower ageing;
* ``CNT_MERGED`` saturates after 2\ :sup:`32` merged pulses (11.9 h at 100,000 a second) and then freezes the history write address. Read it and clear it whenever it passes 2\ :sup:`31`. A clear costs the differences between the records before and after it.

A core reset every 60 s, as above, avoids both as well, since it clears the histogram and ``CNT_MERGED``.

C0 corrects all three. It leaves two short windows of the classifier's rule in every revision, a coincident one of at most 10.9 ms and one of at most 2.2 ms that continues an old count, each once every 143.2 s after a pattern's last count.

Revision D0
-----------

D0 is C0 with spare cells in the base layers of both levels. Its function, ports, pins, pin order, outline, constraints, clock trees and every start cell are those of C0's top and B0's partition. The spare stage adds groups of 11 cells (two ``AND2``, an ``OR3``, an ``OR5``, an ``OA21``, a ``NOR2``, an inverter, two buffers and a tie-high and a tie-low cell) in empty sites, 84 groups in each partition and 137 at the top, and moves, resizes and removes nothing (plan, section Spare cells). Every logic cell has a complete group within 17.5 um. From C0, D0 differs in these views:

* ``final.gds``, ``final.v``, ``final.spef`` and the Liberty views of both levels, since cells and tie wires were added;
* nothing in either LEF, pin order or constraints.

Take D0's views together from ``build/handoff/D0``. Each level's folder also holds its spare list, ``cxd_seg.spares.csv`` or ``cxd_top.spares.csv``, with each spare's instance, cell, and the x and y of its origin in microns, in the level's own frame. A partition's spares lie at the same place in each of the four copies, turned with the copy (``u_seg0`` R0, ``u_seg1`` MY, ``u_seg2`` MX, ``u_seg3`` R180).

A spare's inputs are tied, so it draws only leakage. The netlist carries the spares, and their outputs are open, so equivalence and timing see no change of the logic.

Metal-only fix
~~~~~~~~~~~~~~

A fix on D0 changes the wiring and cuts from M1 upward and leaves every cell and the base layers below M1 as they are. To make one:

1. Write the change as a netlist edit on the level's D0 database: disconnect the spare's inputs from ``spare_``\ *N*\ ``_low`` or ``spare_``\ *N*\ ``_high``, connect them and the spare's output to the nets that the fix changes, and disconnect the pins that the fix takes off their old nets. Take spares from the group nearest the changed logic, and keep a group's tie cells on the inputs that the fix leaves unused.
2. Route only the changed nets with the router's incremental routing through detailed routing, with every cell locked, as ``eco/d0.tcl`` routes the tie nets. Fill stays as it is.
3. Extract, time both modes at SS and FF, and sign off again. A fix within 17.5 um of its group costs up to 86.8 ps at SS with a two-input spare and up to 105 ps with the ``OR3`` or ``OR5``, so check the slack through the changed cells first.
4. Compare the base layers with D0's GDS. Only M1 and above, and their vias, may differ.

A fix that uses a group takes it out of ``make check-spares``, which then names it and checks the reach of what is left. A fix that needs a register, or more gates than the groups near the change hold, needs a base-layer revision. C0 itself, 153 cells around the classifier and the histogram SRAM, could have taken about 46 of its cells from the spares, where the slack covers each spare's cost (plan, section Spare cells, and the report of ``make spare-share``).

D0 has no spare flop, because a new flop would have to join the frozen clock tree.

Revision E0
-----------

E0 is D0 with cells swapped to a slower threshold flavour of the same cell and drive (SLVT to LVT or RVT, LVT to RVT) wherever the slack allowed, to cut leakage (plan, section Revision E0). Every cell keeps its place, and every wire and via is D0's. The clock trees, flops, spares, tie cells and the cells between a port or partition pin and its first register keep D0's masters. Its function, ports, pins, pin order, outline, constraints and clock trees are D0's. The stage swapped 9,560 cells in the partition and 10,126 at the top. From D0, E0 differs in these views:

* ``final.gds``, in the cells that the swapped instances refer to. The kit's layouts of the 84 cells that E0 swaps differ between flavours only in the two threshold implant layers (GDS layers 97 and 98, read for run r18), so the base layers change there alone;
* ``final.v``, in the masters of the swapped cells, and the Liberty views of both levels, whose delays and leakage follow the new masters;
* nothing in either LEF, pin order, constraints or parasitics. ``final.spef`` is extracted again and carries D0's wires.

Take E0's views together from ``build/handoff/E0``. Each level's folder holds the spare list, which is D0's, and the swap list, ``cxd_seg.swaps.csv`` or ``cxd_top.swaps.csv``, with each swapped instance and its D0 and E0 masters.

A metal-only fix on E0 follows section Metal-only fix with the same spare lists. The spares keep D0's masters, so their delays and the reach of 17.5 um are unchanged. E0's paths carry less slack than D0's, since the swaps spent it down to a guard of 10 ps in the partition and 15 ps at the top, so read the slack through the changed cells on E0's own views, with sign-off's timing, before choosing a spare.

Revision F0
-----------

F0 corrects three functional faults of the top (erratum below) and lays the top out again from the corrected RTL, with B0's targets from the start. Its partition is E0's, unchanged. The top keeps E0's outline, pins, pin order, floorplan, macros and constraints, and every signal pin has E0's shape and place. Its cells, clock tree, scan chains and wires are new, and it holds no spare groups and no threshold swaps, since neither stage was run on it (plan, section Revision F0). From E0, F0 differs in these views:

* the top's ``final.gds``, ``final.v``, ``final.spef`` and Liberty views, and the top's LEF in its obstructions, with the same size and pins;
* nothing in the pin order or constraints, and nothing of the partition, whose views, spare list and swap list are E0's.

Software sees three changes. A pulse over neighbouring subchannels gives one merged pulse in every arrival order, under the conditions that the interface states (section Merge), the slave completes a write whose W came with a read's AR and then serves the read (section AXI4-Lite), and a clear of ``CNT_MERGED`` that meets a close writes that record at address 0 and pairs it first (sections Top registers and Interval search). For the merge's claim, keep ``MERGE_GAP`` at 2 sample periods or more, and ``PRI_MIN`` at 2 or more so that a wide pulse is counted once.

Take F0's views from ``build/handoff/F0``. A metal-only fix at F0's top has no spare cells to draw on, so it needs a base-layer revision, while the partition keeps E0's spares.

Erratum of A0 to E0
~~~~~~~~~~~~~~~~~~~

Every revision before F0 has these three faults at the top:

* A pulse over more than eight neighbouring subchannels can arrive at the merge as five or more pieces with no neighbour among them, depending on where its end falls against each segment's sample slots. The fifth piece forces a close by need, and the pulse leaves as several records, several MERGED events with partial masks and as many counts in ``CNT_MERGED``, and the interval search spends ``PRI_DEPTH`` on differences of 0 between them. Software can join MERGED events whose intervals overlap or touch, and a ``PRI_MIN`` above 1 keeps the classifier from counting the pieces twice.
* The AXI slave hangs if it takes W and AR at the same edge, until ``cfg_rst_n``. Offer AW no later than W, or hold AR back while a write's W waits for its AW.
* A clear of ``CNT_MERGED`` that meets a close writes that record at the address from before the clear and pairs it with records from before it, and the next record does not pair with it. Clear ``CNT_MERGED`` only while no merged pulse is open, that is with every partition's pulse detector off and at least ``MERGE_GAP`` plus 2 sample periods after it was turned off.

Which revision to take
~~~~~~~~~~~~~~~~~~~~~~

Take F0. It corrects the three faults of every earlier revision's top (section Erratum of A0 to E0) and has C0's other corrections, B0's hold and transition targets, E0's partition with its spare cells and threshold swaps, and E0's pins and pin order, so a chip floorplan made with E0 stands. F0 is signed off at both levels, E0's partition and F0's top (run r21, README, table of targets). Its top has no spare cells, and its standard cells leak as the flow leaves them, 229 uW at TT against E0's 51 uW, which raises the block's standard-cell leakage from 241 to 419 uW.

Take E0 only where a chip has been built with it, and then apply the erratum's workarounds. E0 has less setup slack than D0 (+10.0 ps in the partition and +2.7 ps at the top, against +25.6 and +10.8 ps), and one check of its swap stage is open at the top: the flow's timer reads up to 17.6 ps more setup slack than sign-off, over the 15 ps guard that the stage kept, on the pass-through bus's repeaters across the die. Time any later fix on E0 with sign-off's timing, not the flow's.

A0, B0 and C0 stay open on the top's mutant score at A0 and B0 and on the partition's B0 ``tool:`` rows, which C0 inherits. Take A0 or B0 only where a chip has been built with them, and then apply both errata's workarounds.

Pin order
---------

The outline is a 2:1 rectangle with the partitions in the four corners and a horizontal spine between them. Only M7 crosses a partition, so the west and east pins lie within the spine's height, and the north pins in the middle of the north edge above the channel between the upper two partitions.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Pins
   * - west
     - ``smp_valid``, ``smp_ready``, ``smp_data``, ``smp_sub``, ``thru_in_data``, ``thru_in_ctrl``, ``thru_clk``, ``thru_rst_n``
     - 386, on the spine
   * - east
     - ``evt_valid``, ``evt_ready``, ``evt_data``, ``dfs_valid``, ``dfs_ready``, ``dfs_data``, ``thru_out_data``, ``thru_out_ctrl``
     - 404, on the spine
   * - north
     - ``s_axi_*``, ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 200, in the middle
   * - south
     - none
     -

The LEF abstract of each revision gives every pin's exact layer and position.

The die is 573.21 x 286.74 um. The west and east pins lie on the spine between 101.44 and 185.30 um from the south edge, on M4 and M6. The north pins lie in one row from 264.40 to 308.75 um from the west edge on every third M7 track, centred on the channel between the upper partitions, with ``core_clk`` nearest the centre. Each partition is 281.61 x 100.44 um, with its pins on the edge that faces the spine. In the partition's own frame (R0) its 292 pins lie on the south edge on M3, from 169.0 to 275.9 um from its west edge.

``make handoff`` writes each level's pin order from its LEF abstract as ``LEVEL.pins.csv``. It has one line a signal pin with the columns ``pin``, ``direction``, ``edge``, ``layer``, ``x_um`` and ``y_um`` (the pin's centre from the level's lower-left corner), edge by edge (west, north, east, south) in the order of position. The top has 990 signal pins and the partition 292. The file is the same for A0 and B0.

Estimates
---------

The SRAMs are the kit's fakeram macros, whose Liberty views are typical only. Timing uses the typical view at every corner, with a 10% derate on the SRAM cells instead of the 5% of the logic. These figures rest on the fakeram views and are estimates:

* the slack of every path that starts or ends at an SRAM, at both levels and in both revisions
* the block's power, 39.6 mW per partition (27.0 mW of it in SRAMs, run r06) and 190.3 mW in all (run r07), whose SRAM part is what the Liberty views and the fixed SRAM powers of the sign-off limits give
* the static drop and the chip's share of it (section Power)
* the outline and the SRAM pin channels, which follow the fakeram abstracts, and the SRAM layout, which the GDS holds as empty cells

What the views leave out
------------------------

The views, and the sign-off runs behind them, do not cover the items below. Check them at the chip, or accept them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What is left out
   * - Timing inside the block
     - The top's Liberty views model the block at its ports. Timing inside, the partitions' included, is folded into their arcs and cannot be re-timed from them. The top's sign-off timed the partitions through the partition's Liberty view, not flat.
   * - Paths across the partition boundary
     - Only flat timing (``make check-flat-timing``) times them whole. On A0 they meet setup by +154.9 ps at SS and hold by +39.1 ps at FF, and hold rests on the partition's own output margin (plan, section Partition port budgets). On B0, with 10 ps of hold uncertainty, they meet setup by +154.9 ps at SS and hold by +34.1 ps at FF (``make check-flat-timing-b0``, run r09).
   * - Crosstalk and noise
     - No crosstalk delay or noise analysis was run at either level. One set of extraction rules serves every corner.
   * - Antenna
     - The kit has no antenna rules, so no antenna check was run. Check the merged chip.
   * - DRC
     - The deck ran on a sample of windows (64 of 319 in the partition, 337 of 1,682 at the top), markers in the rules that stock blocks break too were not judged, and the SRAMs were black boxes.
   * - LVS
     - The kit has no LVS deck. The metal and vias of the GDS were traced to the cells' pins, no device was extracted, and the top's check stopped at the partition's pins.
   * - Drop and electromigration
     - The drop analysis is static with ideal sources on the M9 straps. No dynamic drop was analysed, and no electromigration limit was judged.
   * - Power
     - Switching activity comes from a simulation without cell delays, so glitch power is left out.
   * - Equivalence
     - The netlists are proved equal to the RTL with ``scan_en`` and ``test_mode`` at 0 and without ``scan_out``. Scan shifting is shown by simulation (``make check-scan``), not by proof.
   * - Clock domain crossings
     - Mode ``shift`` was not searched. The reset and chain input crossings are listed with a reason and not verified, and Gray coding, pulse widths and data stability are left to the testbench.
