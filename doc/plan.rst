Beryl-CXD plan
==============

Beryl-CXD is the coexistence and radar detector of a Wi-Fi 7 access point in the 6 GHz band. It watches the 320 MHz channel, which the channelizer delivers as four 80 MHz segments, and finds the other users of the band. Wi-Fi frames are found by their short training field, LTE and NR cells by their primary sync signal, and radar by its pulses. Each segment has a partition of its own that measures power, runs the detectors and describes every pulse it sees. The top merges the pulses of the four segments, searches their repetition interval, classifies radar patterns and raises DFS alerts for the MAC's spectrum agent. A 272-bit soft-bit bus of the Wi-Fi receiver crosses the block on a clock of its own.

The block is built in ASAP7 at 1.44 GHz as two levels, with about 285,000 cells and 19 SRAMs. What you see at its ports and registers is specified in `Beryl-CXD interface <interface.rst>`__. The chip team's view is in `Beryl-CXD integration notes <integration.rst>`__.

The sizes below began as planning figures. Each run that confirms or replaces one is recorded in runs/, and every measured figure names its run.

Levels and names
----------------

The sign-off limits refer to these names, so they must not change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level (module and sign-off configuration)
     - ``cxd_top``
   * - Segment partition (module and sign-off configuration)
     - ``cxd_seg``, placed as ``u_seg0`` to ``u_seg3`` for segments 0 to 3
   * - Sign-off limits
     - ``signoff/cxd_top.limits.toml``, ``signoff/cxd_seg.limits.toml``
   * - Modes
     - ``func``, ``shift``
   * - Clocks
     - ``core_clk``, ``cfg_clk``, ``thru_clk``
   * - Throughput figures printed by the workload run
     - ``FIGURE corr_refs_milli N``, ``FIGURE corr_lanes N``

``cxd_seg`` is instantiated without a parameter override. Its lane count ``LANES`` takes its default from the design package ``cxd_pkg``. A partition does not know which segment it serves, so the top writes the segment field into every event and descriptor that leaves a partition.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Clock
     - Period
     - Source
     - Clocks
   * - ``core_clk``
     - 694.4 ps
     - port (1.44 GHz, three times the 480 MS/s channelizer rate)
     - the partitions and every top unit except the AXI4-Lite slave
   * - ``cfg_clk``
     - 1388.9 ps
     - ``core_clk`` through a clock gate that opens every second cycle
     - the AXI4-Lite slave and its registers
   * - ``thru_clk``
     - 833.3 ps
     - port, asynchronous to the others
     - the two pass-through stages only

Configuration clock
~~~~~~~~~~~~~~~~~~~

``cfg_clk`` is ``core_clk`` passed through the ``cxd_clock_gate`` wrapper, whose ICG cell opens in every second cycle. It is therefore synchronous to ``core_clk``, and paths between the two clocks are timed as ordinary paths without a synchronizer. In the SDC it is a generated clock (divide by 2) on the output of that gate, never on a register. The test enable of the same ICG forces the gate open in shift mode, so ``cfg_clk`` flops shift on ``core_clk``.

The phase of the division comes from outside. The chip's clock divider drives ``cfg_phase``, a ``core_clk`` input that is high in the cycle before each edge of the AXI master's 720 MHz clock. A flop without reset samples ``cfg_phase`` and drives the gate's enable, so a ``cfg_clk`` edge follows at core edge *n* + 1 whenever ``cfg_phase`` was high at core edge *n*. The block's ``cfg_clk`` edges are then the master's edges, and no reset can stop ``cfg_clk`` or change its rate. The timing that the chip must meet is given in the integration notes, section Clocks.

Two rules keep the 2:1 crossing exact:

* A one-cycle strobe from ``cfg_clk`` logic acts on the ``core_clk`` side only in the cycle in which the gate enable is high, so it is acted on once although it is seen on two core edges.
* An event from ``core_clk`` logic to ``cfg_clk`` logic is held in a flag until the ``cfg_clk`` side has taken it, so an event in the cycle between two ``cfg_clk`` edges is not lost.

``thru_clk`` shares no logic with the other two clocks.

Clock trees
~~~~~~~~~~~

Each level's clock tree is built once, in A0, and B0 keeps it unchanged. The figures below come from ``make check-clock-tree`` on the layouts of runs r06 and r07 (logs ``build/checks/clock_tree.LEVEL.MODE.CORNER.log``), in mode ``func``. The clean sign-off runs r09 and r10 rebuilt both layouts to the same DEF files, so the figures are also their own. Insertion delay runs from the clock port to the clock pins of the registers, earliest to latest. At the top it includes the partitions' own trees, read from the partition's timing view, so the top's ``core_clk`` figures reach every register of the block. The skew columns are the timer's clock skew (``report_clock_skew``) for setup and for hold checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Insertion delay
     - Setup skew
     - Hold skew
   * - ``cxd_seg``
     - ``core_clk``
     - SS
     - 249.4 to 323.6 ps
     - 157.6 ps
     - 90.9 ps
   * - ``cxd_seg``
     - ``core_clk``
     - FF
     - 155.3 to 199.4 ps
     - 101.6 ps
     - 52.7 ps
   * - ``cxd_top``
     - ``core_clk``
     - SS
     - 372.5 to 482.7 ps
     - 177.3 ps
     - 121.6 ps
   * - ``cxd_top``
     - ``core_clk``
     - FF
     - 225.3 to 296.4 ps
     - 114.2 ps
     - 70.8 ps
   * - ``cxd_top``
     - ``cfg_clk``
     - SS
     - 380.1 to 459.6 ps
     - 60.7 ps
     - -27.3 ps
   * - ``cxd_top``
     - ``cfg_clk``
     - FF
     - 228.5 to 271.7 ps
     - 44.2 ps
     - -15.9 ps
   * - ``cxd_top``
     - ``thru_clk``
     - SS
     - 290.7 to 347.5 ps
     - 56.9 ps
     - -39.8 ps
   * - ``cxd_top``
     - ``thru_clk``
     - FF
     - 184.9 to 217.5 ps
     - 42.4 ps
     - -25.2 ps

Mode ``shift`` gives the same insertion delays, and only the top's ``core_clk`` skew at FF differs, by less than 1 ps (113.4 and 70.7 ps). The port budgets count from the mean arrival at the registers, which the integration notes give for each clock (section Port budgets).

Resets
~~~~~~

Each clock has an active-low reset port: ``core_rst_n``, ``cfg_rst_n`` and ``thru_rst_n``. A reset synchronizer (``cxd_reset_sync``, three flops) in the port's domain samples the port as data, so assertion and release both reach the logic on a clock edge. Only the synchronizer output drives resets, clock-gate enables and the partitions' ``rst_n``. Nothing else in the block sees a reset port. This keeps an asynchronous assertion from reaching flops as data or clock-gate enables in mid-cycle, which could leave flops metastable, cut a gated clock pulse short or disturb the SRAM controls.

Every other flop has a synchronous reset, since no ASAP7 scan flop has an asynchronous one. ``cxd_clock_gate`` opens while its domain's reset is asserted, so the reset reaches every gated flop. The ``cfg_clk`` gate is the exception and follows ``cfg_phase`` alone. The partition gets ``rst_n`` as a registered, synchronous input from the top.

The minimum reset lengths are 32 ``core_clk``, 8 ``cfg_clk`` and 8 ``thru_clk`` cycles. They cover the synchronizer's three cycles, the registered ``rst_n`` into the partitions and every pipeline and handshake that the reset must clear. Because assertion is taken on a clock edge, a reset has no effect unless its clock runs. What each reset does alone, and how long the ports refuse transfers after it, is specified in the interface, section Clocks and resets.

Modes
~~~~~

Mode ``func`` runs the three clocks above with ``scan_en`` and ``test_mode`` low. Mode ``shift`` shifts every scan chain at 100 MHz on ``core_clk`` and ``thru_clk`` with both high. ``test_mode`` forces every clock gate open and replaces each reset synchronizer's output by its reset port. A chain never mixes ``thru_clk`` and ``core_clk`` flops, and a chain that passes from ``cfg_clk`` to ``core_clk`` flops gets a lockup latch there. ``scan_en`` and ``test_mode`` are static nets with their own buffer trees and pass no flop on their way into a partition, so they never join a chain. The chain numbering is in the integration notes, section Scan.

Data flow in a partition
------------------------

A partition takes one 24-bit complex sample every 12 cycles over a valid/ready interface. The four 20 MHz subchannels of the segment are interleaved, so each subchannel delivers a sample every 48 cycles (30 MS/s).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Work
   * - ``seg_intake``
     - Takes the samples, checks the subchannel tag, keeps the power envelope of each subchannel and decimates each subchannel 4:1 (sum of four, programmable shift, rounded and saturated to 8-bit I and Q).
   * - ``seg_stf``
     - Autocorrelates each subchannel at lag 24 (0.8 us) for the Wi-Fi short training field, normalized by the envelope. One datapath is shared by the four subchannels, and the lagged raw samples are kept in history bank 0.
   * - ``seg_corr``
     - Correlates decimated samples against LTE and NR primary sync references with ``LANES`` lanes. Each lane is a complex multiply-accumulate of an 8-bit sample by a 4-bit tap in every cycle. Samples are kept in history bank 1 and taps in the reference RAM.
   * - ``seg_pulse``
     - Detects pulses on each subchannel's envelope with hysteresis and measures their width. It writes a 64-bit descriptor (timestamp, width, peak power, subchannel) to the pulse history RAM and sends it on ``desc_``.
   * - ``seg_decide``
     - Turns STF, sync and pulse detections into 64-bit events, queues them for ``evt_`` and counts what it drops.
   * - ``seg_regs``
     - Serves the ``cfg_`` request bus with the partition's registers and RAM windows.

Correlator throughput
~~~~~~~~~~~~~~~~~~~~~

The correlator works in batches. A batch holds ``LANES`` new decimated samples of every subchannel and is ready when subchannel 3 completes it. For each batch the job table runs up to a fixed budget of jobs, one job for each pair of enabled reference and subchannel. In a job every lane receives the same tap in a cycle, while the window of samples that the lanes see moves by one sample per cycle. After 128 cycles the lanes hold ``LANES`` consecutive correlation outputs of 128 taps. The next job's first window is loaded while the current job runs, so the lanes never wait. One post-processing unit compares each output's squared magnitude with a programmable multiple of its window power and reports the peaks.

The number of references that the lanes can test against every sample follows from the sample rate:

* A subchannel yields a decimated sample every 4 x 48 = 192 cycles, so a batch arrives every ``LANES`` x 192 cycles.
* Testing *R* references against all four subchannels takes 4 x *R* jobs of 128 cycles in each batch.
* With the lanes busy in every cycle, 4 x *R* x 128 = ``LANES`` x 192.

Hence *R* = 3 x ``LANES`` / 8, and the job budget *B* = 4 x *R* = 3 x ``LANES`` / 2. At 16 lanes the budget is 24 jobs, and six references (three LTE and three NR roots) are tested against every decimated sample.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Batch time (cycles)
     - Job budget *B*
     - References per sample *R*
   * - 6
     - 1,152
     - 9
     - 2.25
   * - 8
     - 1,536
     - 12
     - 3
   * - 12
     - 2,304
     - 18
     - 4.5
   * - 16
     - 3,072
     - 24
     - 6
   * - 20
     - 3,840
     - 30
     - 7.5

When more references are enabled than the budget holds, the job table rotates through them from batch to batch, which keeps the average where *R* is not an integer. A job that has not started when the batch after next is ready is skipped, and a sticky overrun flag and a counter record it. The exact rotation and test rate are specified in the interface, section Correlator. Note that the budget is rounded down for an odd ``LANES``, which loses half a job per batch and leaves the rate 2 to 5% below 3 x ``LANES`` / 8. Choose an even value.

The workload run of the testbench prints the measured references per decimated sample (times 1000) and the lane count as ``FIGURE corr_refs_milli`` and ``FIGURE corr_lanes``. Sign-off holds the measured rate to at least 3 x ``LANES`` / 8.

Data flow at the top
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Work
   * - ``top_ingress``
     - Input registers at the west edge and register slices that carry each segment's samples to its partition.
   * - ``top_timebase``
     - Counts sample periods (48 cycles) and broadcasts the count on ``ts_count`` to every partition with equal delay.
   * - ``top_merge``
     - Takes descriptors from the four partitions by round robin and merges the pieces of one pulse that fall in neighbouring subchannels (up to 16 for a wide pulse). A merged pulse keeps its subchannel mask, earliest start, latest end and highest peak, and its width is latest end minus earliest start. A descriptor that matches several open merged pulses joins them into one. Every descriptor is passed on at once with the merged values so far, and the merged record is written to the history when the merged pulse closes.
   * - ``top_classify``
     - Checks each descriptor's merged values against the four programmed patterns and the candidate intervals. A merged pulse is counted once per pattern, at the first descriptor whose merged values pass, and may raise a DFS alert on ``dfs_``. A pulse that starts less than ``PRI_MIN`` after the last counted one changes nothing, and a join keeps the counted marks of every merged pulse joined.
   * - ``top_pri``
     - Writes closed merged pulses to the merged pulse history, forms arrival differences against earlier pulses, updates the interval histogram and refreshes the candidate table from its peaks.
   * - ``top_events``
     - Forwards the events of the four partitions and the top to ``evt_`` by round robin over the five sources.
   * - ``top_regs``
     - The AXI4-Lite slave on ``cfg_clk``, the top registers and a ``core_clk`` request bus to each partition with one request outstanding.
   * - ``top_thru``
     - The two pass-through stages on ``thru_clk``: stage A at the west edge and stage B at the east edge.

The merge and classifier rules, including when a merged pulse closes, are specified exactly in the interface, sections Merge and Classifier.

Alert path
~~~~~~~~~~

A descriptor that leaves a partition must raise its DFS alert within 12 cycles when nothing competes for the path (the exact start and end points are in the interface, section Events and alerts). The path is a fixed pipeline:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Total
   * - Top input register behind the partition boundary
     - 1
     - 1
   * - Round robin and merge match
     - 2
     - 3
   * - Classifier
     - 3
     - 6
   * - Alert register
     - 1
     - 7
   * - Transport to the east-edge output register
     - 2
     - 9
   * - Margin
     - 3
     - 12

The count holds while ``dfs_ready`` is high. While it is low, alerts wait in a queue at the east edge that covers the ready round trip and the longest low time that the interface allows, and an alert that finds it full is counted. The interval search and the histogram run beside this path and only update the candidate table, so they never lengthen it.

Histogram loop
~~~~~~~~~~~~~~

The interval histogram is a single-port RAM. A bin update reads the bin in one cycle and writes it in the next, so at most one update completes every two cycles. When an update meets the bin written in the cycle before, the write data is forwarded instead of the RAM word. The loop from the write-data register through the forward mux and the 12-bit saturating increment back to that register must close in one ``core_clk`` cycle. It is the tightest loop of the design. To keep the epoch logic out of it, a flag registered a cycle early blocks the forward across an epoch change, so a single gate enters the loop.

After a core reset the histogram clears all 256 bins before it takes its first difference, so no count of a departed radar survives. Arrival differences wait in a queue, and when it is full the oldest pulse's remaining differences are dropped and counted.

Memories
--------

Every SRAM is an ASAP7 fakeram macro behind a wrapper of the project (``cxd_ram_64x256``, ``cxd_ram_256x128``, ``cxd_ram_256x64``, ``cxd_ram_256x32``) with a simulation model of its own. The master names are the kit's and mix ``fakeram7_`` and ``fakeram_``, so scripts find the macros by their list of masters.

.. list-table::
   :header-rows: 1
   :widths: 20 17 6 11 26 20

   * - Instance
     - Macro
     - Count
     - Words x bits
     - Contents
     - Access
   * - History bank 0, each partition
     - ``fakeram7_64x256``
     - 4
     - 64 x 256
     - raw samples for the STF lag and window
     - 1 write and up to 3 reads per 48 cycles
   * - History bank 1, each partition
     - ``fakeram7_64x256``
     - 4
     - 64 x 256
     - decimated samples, 16 a word, a ring of 256 per subchannel
     - a read about every 14 cycles, a write every 48
   * - Reference RAM, each partition
     - ``fakeram_256x128``
     - 4
     - 256 x 128
     - 32 references of 8 words, 16 taps a word (4-bit I and Q)
     - a read every 16 cycles, software writes
   * - Pulse history, each partition
     - ``fakeram_256x64``
     - 4
     - 256 x 64
     - ring of the last 256 descriptors
     - a write per pulse, software reads
   * - Merged pulse history, top
     - ``fakeram_256x64``
     - 2
     - 256 x 128 in two macros
     - 128-bit merged pulse records
     - a write per merged pulse, reads by the interval search
   * - Interval histogram, top
     - ``fakeram7_256x32``
     - 1
     - 256 x 32
     - 12-bit count and 20-bit epoch tag per bin
     - an update every 2 cycles

That is 16 macros in the partitions and 3 at the top, 19 in all.

The fakerams have no write mask. A sample or a 32-bit software write enters a wide word by staging or by read-merge-write, and the interface gives the order wherever software and hardware meet on one word (sections Top RAM access order and Partition RAM access order).

The fakeram Liberty views are typical-only. Every figure that rests on them (SRAM timing, power and area) is therefore an estimate, and timing derates the SRAMs by 10% instead of the 5% used for cells.

Ports
-----

The top's ports are grouped by edge below. Widths, protocols and words are specified in the interface, section Top-level ports, and the port budgets in the integration notes, section Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 30

   * - Interface
     - Edge
     - Clock
     - Ports
   * - Samples, 4 segments
     - west
     - ``core_clk``
     - ``smp_valid``, ``smp_ready``, ``smp_data``, ``smp_sub``
   * - Pass-through in
     - west
     - ``thru_clk``
     - ``thru_in_data``, ``thru_in_ctrl``, ``thru_clk``, ``thru_rst_n``
   * - Events
     - east
     - ``core_clk``
     - ``evt_valid``, ``evt_ready``, ``evt_data``
   * - DFS alerts
     - east
     - ``core_clk``
     - ``dfs_valid``, ``dfs_ready``, ``dfs_data``
   * - Pass-through out
     - east
     - ``thru_clk``
     - ``thru_out_data``, ``thru_out_ctrl``
   * - AXI4-Lite
     - north
     - ``cfg_clk``
     - ``s_axi_*``
   * - Clock, resets and phase
     - north
     - ``core_clk``
     - ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``
   * - Test
     - north
     - shift at 100 MHz
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The partition has 292 pins: ``core_clk``, ``rst_n``, one sample lane (``smp_``), ``ts_count``, the register request bus (``cfg_``), descriptors (``desc_``), events (``evt_``) and 8 scan chains. Every partition port except ``core_clk``, ``scan_en`` and ``test_mode`` has a flop right behind it on both sides of the boundary. Ready and valid therefore each arrive two cycles late, and a valid/ready interface that crosses the boundary uses the receiving queue rule of the interface, section Handshakes across the boundary, so no word is lost or repeated.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A flop stands right behind every functional partition port on both sides of the boundary, so a path across the boundary runs from a flop of one level to a flop of the other, and the period is split between the two. The partition's constraints (``constraints/cxd_seg.func.sdc`` and ``cxd_seg.shift.sdc``, repeated in ``signoff/cxd_seg.toml``) give each side half of it, counted from the partition's mean register clock arrival:

.. list-table::
   :header-rows: 1

   * - Mode
     - Inputs, max
     - Inputs, min
     - Outputs, max
     - Outputs, min
   * - ``func``
     - 347 ps
     - 0
     - 347 ps
     - 0
   * - ``shift``
     - 2.5 ns
     - 0
     - 2.5 ns
     - 0

Neither level's sign-off times a path across the boundary whole. The partition's run times its own side against these budgets, and the top's run sees the partition only through its timing view. Flat timing (``make check-flat-timing``) links both levels' final netlists, reads both levels' parasitics and times each path whole, so it measures how the period is really split. The margin that the partition keeps is its own slack at the port in its whole run r06. The margin that the top keeps is the flat slack through the partition pin less the partition's slack at the same port. The flat figures come from the check's sessions on the layouts of runs r06 and r07 (``build/checks/flat_timing.MODE.CORNER.log`` and ``.paths``), which list the five worst paths across the boundary in each mode and corner. Runs r09 and r10 rebuilt both layouts to the same DEF files.

.. list-table::
   :header-rows: 1

   * - Budget
     - Partition keeps (r06)
     - Top keeps
     - Worst flat path across the boundary
   * - Inputs, max, ``func`` at SS
     - 74.4 ps (``ts_count``), 66.1 ps at the chain inputs
     - 65.1 ps (``evt_ready`` of ``u_seg2``)
     - +154.9 ps into ``u_seg2/evt_ready_in``
   * - Outputs, max, ``func`` at SS
     - 128.1 ps (``evt_data``)
     - 48.9 ps (``cfg_rdata[19]`` of ``u_seg2``)
     - +178.0 ps from ``u_seg2/cfg_rdata[19]``
   * - Inputs, min, at FF
     - 14.6 ps (``smp_data``)
     - 21.5 ps (``smp_data[11]`` of ``u_seg3``)
     - +47.3 ps into ``u_seg2`` (``smp_sub[0]``)
   * - Outputs, min, at FF
     - 42.8 ps (``desc_data``)
     - -25.8 ps (``cfg_rdata[13]`` of ``u_seg3``)
     - +39.1 ps from ``u_seg3/cfg_rdata[13]``
   * - Outputs, min, at SS
     - 86.2 ps (``desc_data``)
     - -72.6 ps (``cfg_rdata[13]`` of ``u_seg3``)
     - +58.5 ps from ``u_seg3/cfg_rdata[13]``
   * - Inputs, max, ``shift`` at SS
     - 7.22 ns (``scan_in``)
     - -0.31 ns (``scan_in[0]`` of ``u_seg2``)
     - +6.91 ns into ``u_seg2`` from ``scan_in[16]``

The five worst paths that the check lists at FF are all partition outputs, so the input row at FF comes from a flat session of the same layouts and constraints that read the slack through every partition pin of the top. That session also confirms the other rows, with no pin on which the top keeps more than 2.1 ps less than the table shows.

The maximum budgets stand. At SS each side keeps at least 48 ps of its 347 ps, and the flat paths across the boundary meet setup by 154.9 ps or more. The worst flat figures of the check, setup +2.0 ps at SS from ``dfs_ready`` and hold +1.7 ps at FF at ``dfs_data``, are the top's own east-edge port paths and do not cross the boundary.

The minimum output budget of 0 is not kept on the top's side. The top registers that take partition outputs (``u_regs.seg_rdata`` and the receive queues of ``u_merge`` and ``u_events``) stand close to the pins, and their clock arrives later than the clock that the partition's own run assumes at its outputs. They therefore need the partition's outputs to stay stable about 26 ps (FF) and 73 ps (SS) longer than the budget asks. Hold across the boundary is met only because the partition's outputs are slower than their budget requires, by 42.8 ps or more at FF, and only flat timing shows it. Run flat timing after any hold or transition repair that shortens a partition's output paths, as the B0 ECO may.

In ``shift`` the partition's chain ports run straight to the block's own scan ports, with no flop in the top. The top's side of those paths is the chip's 2.5 ns plus about 0.3 ns of the top's wires, which overruns the partition's 2.5 ns, but the 10 ns shift period absorbs it. The minimum budgets are those of ``func``, and the chain inputs add hold paths across the boundary, which meet by +41.3 ps at FF, with 19.8 ps kept by the top (the flat session above).

Floorplan
---------

The outline is a 2:1 rectangle. The four partitions sit 2x2 and touch the outer edges of the die, and a horizontal spine between the two rows holds the top logic, the top SRAMs and the pass-through bus. A plain vertical channel separates the left and right partitions.

The partition is one hardened block placed four times:

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
   * - ``u_seg0``
     - top left
     - R0
   * - ``u_seg1``
     - top right
     - MY
   * - ``u_seg2``
     - bottom left
     - MX
   * - ``u_seg3``
     - bottom right
     - R180

The partition's pins all lie on its edge toward the spine, near the end toward the die centre. With the four orientations above every partition meets the top's centre block with wires of equal length.

Outline
~~~~~~~

With partition width *Wp*, partition height *Hp*, channel width *c* and spine height *S*, the die measures

::

   W = 2 Wp + c
   H = W / 2 = 2 Hp + S

so the spine height is fixed by the other three, *S* = *Wp* + *c* / 2 - 2 *Hp*. The channel must be at most 12 um, and the plan uses 10 um. The partition area fixes *Wp* x *Hp*, and the remaining freedom is traded between *Hp* and *S*. Both have lower bounds, derived in the next two sections.

.. list-table:: First sizes
   :header-rows: 1

   * - Size
     - Value
     - Reason
   * - Partition area
     - 25,000 um\ :sup:`2`
     - cells and macros at 63% utilization
   * - *Hp*
     - 100 um
     - reference RAM (84 um upright) and a wiring band below it
   * - *Wp*
     - 250 um
     - area / *Hp*
   * - *c*
     - 10 um
     - at most 12 um
   * - *S*
     - 55 um
     - *Wp* + *c* / 2 - 2 *Hp*, at least the 46 um the spine needs
   * - Die
     - 510 x 255 um
     - *W* = 2 x 250 + 10, *H* = 2 x 100 + 55

*S* is sensitive to *Hp*. At the same area, *Hp* = 98 um gives *S* = 64 um and *Hp* = 102 um gives 46 um, so *Hp* can grow by about 2 um before the spine falls below its bound.

The final outline follows from the routed partition at 20 lanes (runs r06 and r07).

.. list-table::
   :header-rows: 1

   * - Size
     - Final
     - Derivation
   * - *Hp*
     - 100.44 um
     - as planned, 372 rows
   * - *Wp*
     - 281.61 um
     - 17,624 um\ :sup:`2` of routed cells, taps and SRAMs at 63% of the core, with a 0.54 um core margin
   * - *c*
     - 9.99 um
     - mirrored partitions' pins on the top's M3 tracks, partition pitch 291.6 um (27 M7 strap pitches)
   * - *S*
     - 85.86 um
     - die height less 2 *Hp*
   * - Die
     - 573.21 x 286.74 um, 0.1644 mm\ :sup:`2`
     - *W* = 2 *Wp* + *c*, *H* = *W* / 2 on the row grid

The partition was first drawn 271.89 um wide, which met 63% at placement. Repair, the clock tree and the hold buffers then filled 65.5% of its core, so it was widened by 9.72 um (run r06).

Partition
~~~~~~~~~

Utilization counts cells and macros against the partition's core area and is planned at 63%. The partition's four macros cover 5,219 um\ :sup:`2` (two 64x256 banks of 1,556 um\ :sup:`2`, the reference RAM of 1,404 um\ :sup:`2` and the pulse history of 702 um\ :sup:`2`). At 16 lanes about 65,000 cells are planned. With a mean cell area of about 0.16 um\ :sup:`2`, which still has to be taken from synthesis, the cells cover about 10,400 um\ :sup:`2`, and the partition needs (10,400 + 5,219) / 0.63, or about 25,000 um\ :sup:`2`.

At 20 lanes synthesis gives 56,807 logic cells per partition, 18,938 of them registers (run r06). The routed partition holds 12,315 um\ :sup:`2` of cells, 90 um\ :sup:`2` of taps and 5,219 um\ :sup:`2` of SRAMs, and fills 63.2% of its 280.53 x 99.36 um core.

Every SRAM stands upright (R0, R180, MX or MY). A turn by 90 degrees is impossible because the gates of a FinFET bit cell run in one direction only, and a turned macro would also put its M4 supply pins parallel to the M5 straps that must cross them. The macro row and the room for the pins therefore come from the upright sizes.

Every fakeram has its signal pins on its left edge on M4, or on its right edge in MY. Upright, the pins therefore face sideways along the row, never toward the spine. Each macro gets a pin channel beside its pin edge, kept free of cells by a soft blockage, where the nets leave the pins and turn toward the logic on the vertical layers M3 and M5. These offer 48.6 tracks per micrometre (pitches 36 and 48 nm). The channel is sized for its macro's signal pins at half of those tracks, that is the pin count divided by 24.3 per micrometre. Every macro also keeps a 2 um keep-out.

.. list-table::
   :header-rows: 1

   * - Macro
     - Width x height (um)
     - Signal pins
     - Pin channel (um)
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 521
     - 21.4
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 267
     - 11.0
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 139
     - 5.7
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 75
     - 3.1

The SRAMs stand in two pairs along the partition's outer edge. In each pair the left macro is placed in R0 with its channel on its left, and the right one in MY with its channel on its right, so the two stand back to back. History bank 1 and the reference RAM form the pair at a third of the width, amid the lane array, so the sample reads enter the lanes on one side of the pair and the tap reads on the other. History bank 0 and the pulse history form the pair at about four fifths of the width, toward the inner end. There intake, STF, pulse detector, event queue and registers sit next to the partition's pins, which take the spine-facing edge from 60 to 98% of the width. With channels and keep-outs the two pairs take about 168 um of the 250 um width, and the lanes fill the rest beside and below them. The first global route of the partition checks the channel widths.

The tallest macro sets the partition height. The reference RAM is 84 um tall upright, so a 100 um partition keeps a band of about 14 um below it (about 50 rows, keep-outs included) for the lanes and the wiring that runs toward the pins.

Spine
~~~~~

The top routes over the partitions on M7 only. M7 is vertical in ASAP7, so every horizontal top net runs in the spine on M2, M4 and M6, and the spine's height is set by that demand, by the top SRAMs and by the pins on the west and east edges, never by cell area.

.. list-table:: Horizontal nets in the spine
   :header-rows: 1

   * - Nets
     - Count
     - Span
   * - Pass-through, stage A to stage B
     - 272
     - whole length
   * - Samples to the partitions (4 x 27, and 4 ready)
     - 112
     - west end to centre
   * - Events and alerts (2 x 65, and 2 ready)
     - 132
     - centre to east end
   * - Partition buses (4 x 292 pins)
     - 1,168
     - centre, mostly vertical

The densest cut lies east of the centre with 404 nets. M4 offers 20.8 and M6 15.6 tracks per micrometre (pitches 48 and 64 nm), and M2 is left to the cells. If half of those tracks are taken for long nets, 18.2 nets fit per micrometre and the cut needs 22 um. The west edge holds 386 pins and the east edge 404, which at every second track of M4 and M6 also need about 22 um. The bound that decides is the top SRAMs, which stand 42 um tall upright and about 46 um with their keep-outs. The 55 um spine leaves about 9 um above and below them together, where nets on M2 and M4 pass the macros, while M6 passes over them.

The spine's centre holds the merge, classifier, interval search, the three top SRAMs, the timebase, the event arbiter and the register hub. Stage A of the pass-through and the sample input registers stand at the west end, and stage B with the event and alert output registers at the east end. The top's 25,000 cells and 1,755 um\ :sup:`2` of macros need about 9,100 um\ :sup:`2` at 63%, a third of the 28,000 um\ :sup:`2` spine.

Channel and north edge
~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite, ``core_clk``, the core and configuration resets, ``cfg_phase`` and the test ports enter in the middle of the north edge, above the channel, and run down to the centre. That is 200 nets, which run in the channel and on M7 over the inner ends of ``u_seg0`` and ``u_seg1``. The 10 um channel alone offers about 640 vertical tracks on M3, M5 and M7, and at half of them it holds 320 nets.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Grid
   * - ``cxd_seg``
     - M2 to M6
     - M1 and M2 rails, M5 straps, M6 straps as supply pins
   * - ``cxd_top``
     - M2 to M7 (M7 only over the partitions)
     - M7 straps on the partitions' M6 pins and the spine's rails, M8 and M9 mesh

Inside a partition, the M5 straps cross the SRAMs to reach their M4 supply pins. The supply enters the top at bump points on M9 in a regular array, and these points are the power sources of the drop analysis.

The static drop limit of 3% per rail is shared between the levels because their drops add: 1% inside a partition and 2% at the top. Each level's analysis adds the SRAM power below to the power of its workload run.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Partition
     - Top
   * - ``fakeram7_64x256``
     - 3
     - 2
     -
   * - ``fakeram_256x128``
     - 3
     - 1
     -
   * - ``fakeram_256x64``
     - 2
     - 1
     - 2
   * - ``fakeram7_256x32``
     - 2
     -
     - 1
   * - Total
     -
     - 11 mW each, 44 mW for four
     - 6 mW

The top's analysis must see the current of the whole block. Each partition is therefore given its measured workload power, its SRAMs included, drawn at its M6 supply pins. Without that, the top mesh would carry only the 6 mW of top SRAMs while 260,000 partition cells and 44 mW of partition SRAMs draw through it.

The workload run gives each routed partition 39.6 mW at TT, of which 27.0 mW are its SRAMs and 7.7 mW its clock (run r06). The top's analysis takes this figure for each of the four partitions. The top's own figure is in run r07.

Timing plan
-----------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with scan flops and clock gates in place from the first placed run. LVT is the main flavour, and SLVT is held to 32% of cells. The clock tree is built once, for both revisions, and meets 100 ps of clock transition at the slow corner.

.. list-table::
   :header-rows: 1

   * - Target
     - A0
     - B0
   * - Setup WNS at SS
     - at least 0
     - at least 0
   * - Setup uncertainty
     - 21 ps
     - 21 ps
   * - Hold uncertainty, SS and FF
     - 5 ps
     - 10 ps
   * - On-chip variation
     - 5% early and late
     - 5% early and late
   * - SRAM derate (typical-only views)
     - 10%
     - 10%
   * - Data transition
     - 160 ps, 120 ps on nets driven by a flop or SRAM output
     - 120 ps
   * - Clock transition
     - 100 ps
     - 100 ps
   * - SLVT share of cells
     - at most 32%
     - at most 32%
   * - Hold buffers
     -
     - under 7% of cell area

B0 is made by an ECO on the routed A0 databases. It adds at most 3% and resizes at most 5% of instances, touches no clock cell, moves cells only to legalize nearby, and keeps setup met. RTL, floorplan, macros, flops and the clock tree are frozen. Flops and SRAMs cannot be resized in the ECO, so A0 already repairs the nets that they drive to 120 ps, and the ECO is left mainly with hold. Every routed A0 run is also reported at the B0 figures, so the size of the ECO is known from the first full pass. The ECO is proven equivalent to the unchanged RTL and signed off again.

The longest wire of the top is the pass-through between stage A at the west edge and stage B at the east edge. It crosses the whole die (about 510 um) in one ``thru_clk`` cycle and is buffered along the spine.

Revision C0
-----------

C0 corrects the classifier's interval rule (interface specification, section Classifier) by a functional ECO on B0's routed top. A0 and B0 take *d* = *S* - *T* as signed, so a pattern that has counted nothing for 71.6 s goes blind for up to 71.6 s. C0 judges *d* as an unsigned interval outside a coincident window of 2\ :sup:`18` sample periods before *T*. A merged width of 65,535, which a partition's saturation can give to a pulse that starts far before *T*, keeps A0's coincident upper half. C0 also removes two wrap faults that feed the classifier through the candidate table. The histogram is cleared again whenever its epoch wraps, and ``CNT_MERGED`` keeps its low byte, the history write address, counting once it is full. The partition, its views and all logic outside these cones stay as in B0. Flops, ports, pins, the clock tree and the outline are unchanged.

The classifier's change needs no new register, because it alters only the next-state functions of the coincident flags. With *d* below 2\ :sup:`31` the C0 judge gives A0's outcomes. With *d* at 2\ :sup:`31` or more, A0 gives coincident and never counts, and C0 gives coincident only inside the window or at a width of 65,535 and never counts either, since such a *d* is above every ``PRI_MAX``. Each coincident flag therefore becomes the A0 flag AND (NOT *d*\ [31] OR *d*\ [30:18] all ones OR *W*\ [15:0] all ones). Every input of the new gates is a register output, so the gates sit beside the registers and take the A0 next-state net as their last input.

.. list-table::
   :header-rows: 1

   * - Logic
     - Gates
     - Cells
   * - New D input of bit 2\ *p* + 1 of ``two_state``, ``two_ahead`` and ``two_two_ahead`` in ``u_classify`` (12 registers)
     - ``OA31`` of the QN of *d*\ [31], the window, the width test and the old D net
     - 12
   * - Window of each difference (``one_state_diff`` for *p* = 0 to 3, ``one_ahead_diff``, ``two_ahead_diff``)
     - ``NOR3`` of ``OR5``, ``OR5`` and ``OR3`` over the QN of *d*\ [30:18]
     - 24
   * - Width test, shared
     - ``NOR3`` of ``OR5``, ``OR5`` and ``OR2`` (``OR5`` and the QN of bit 15) over the QN of ``one_width``\ [15:0]
     - 5

The two wrap faults (interface specification, sections Histogram clear and Spans of timestamps and counts) are corrected in the same way, by gates in front of existing registers, clock gate enables and one group of SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Logic
     - Gates
     - Cells
   * - Epoch wrap, the end of a sample period (``phase`` 47) while an advance is due and ``epoch`` is all ones
     - ``OR5``, ``OR3`` and an inverter over the QN of ``epoch_due`` and ``u_timebase.phase``\ [5:0], ``OR5`` over the QN of ``epoch``\ [19:0], and an ``OR5`` with its inverter, giving the wrap and its complement
     - 9
   * - Clear restart: enable of the clock gate of ``clearing`` and ``clear_address``, and their D
     - ``OR2`` of the reset net and the wrap on the reset input of the ``OR2`` that drives the gate's enable, ``OR2`` with the wrap before D of ``clearing``, ``AND2`` with its complement before D of ``clear_address``\ [7:0]
     - 10
   * - Clear write held while an update is in the pipeline
     - ``AND4`` of the clear-write net and the QN of ``update_stage``\ [3:1], and an inverter, which take over every load of the clear-write net and of its complement
     - 2
   * - ``check_valid`` and ``epoch_moved``
     - ``AND2`` with the QN of ``clearing`` before D of ``check_valid``, and ``OR2`` with ``clearing`` AND NOT reset (``NOR2``) before D of ``epoch_moved``
     - 3
   * - Histogram write data, ``wd_in``\ [31:0] of the histogram SRAM
     - ``AND2`` of the old net and ``check_valid``, through one inverter of its QN
     - 33
   * - ``CNT_MERGED``\ [7:0]: D of ``u_cnt_merged.value``\ [7:0]
     - ``AND2`` of the old D net and the complement of full AND ``record_valid`` AND the new bit 8, with full from ``OR5``, ``OR4`` and ``OR3`` over the QN of ``value``\ [31:0]
     - 19

The wrap gives the clear logic a second reset. A clear write waits until no update is in the pipeline, so an update that read its bin before the wrap writes first, and ``check_valid``, now low while ``clearing`` is set, marks it as discarded. Its write then carries 0, like every clear write, because the SRAM's write data is forced to 0 in any write that ``check_valid`` does not mark, and its count never reaches the candidate table. ``clearing`` also sets ``epoch_moved``, so nothing is forwarded across a clear. For ``CNT_MERGED`` the D of bit 8 is 1 at a carry out of a full counter only when no clearing write and no reset meets it, so the old D nets of bits 7 to 0 are forced to 0 in exactly that case and the low byte restarts at 0x00. The clock gates keep their pins and nets.

C0 adds 117 cells. With their repair buffers they must stay under 1% of the B0 top's 44,804 placed cells (448). ``eco/c0.tcl`` reads B0's ``finish.odb`` with the B0 constraints, holds the clock network, every register and every macro, adds the cells by query on register names and on the structure around them (the clear gate's enable ``OR2`` and the inverter that makes the clear write, each checked before use), places each at the centre of the cells that it connects, and lets the router legalize and route the changed nets incrementally through detailed routing. Hold and transition repairs then run in both modes with every other cell and net held, so no path outside the changed cones gains or changes a cell. The stage writes its own database, netlist, parasitics and views, and the GDS is merged with B0's partition.

The changed cones are the fan-in of the D pins of the registers whose next state C0 changes (the 12 coincident flags, ``clearing``, ``clear_address``, ``histogram_address``, ``histogram_enable``, ``histogram_write``, ``check_valid``, ``epoch_moved`` and ``CNT_MERGED``\ [7:0]), of the enables of their clock gates, and of the histogram SRAM's write data pins. Every one of these registers and pins feeds the classifier. The clear and the write data reach the candidate table through the histogram, ``CNT_MERGED``\ [7:0] reaches it through the history write address, the differences and the histogram, and the classifier's interval test reads the candidate table. Repairs may add buffers only on nets that these cones read.

The proof has three parts. The equivalence checker proves the C0 netlist equal to the patched RTL, and refuses it with one gate changed. A structural comparison with B0's netlist (``make check-eco-cone-c0``) shows that every added, removed or resized cell lies in the changed cones or is a repair buffer on a net that they read, that every other cell with a changed pin is an endpoint's owner, a register at a cone's edge or a load that an added cell now drives, and that each changed register and SRAM reaches a classifier register through the logic (scan pins left out). Unit testbenches cover what a top-level run can't reach. ``make test-classify`` drives the classifier's blind cases and window edges directly, against the stored *T* and through the two ahead paths. ``make test-histogram-wrap`` runs ``top_pri`` through two epoch wraps, with updates in flight at the wrap and a bin that holds a count from the previous pass. ``make test-merged-count`` preloads ``CNT_MERGED`` near its end in ``top_regs`` and follows the history write address through its wrap. Each must fail on the A0 RTL and pass on C0's.

The reference model takes the C0 rules in the same patch, and its self-test gains the blind cases, the epoch wrap and the ``CNT_MERGED`` wrap. The model keeps the epoch unwrapped and does not model the updates discarded at a wrap. The committed cases keep every width below 65,535, every span below 2\ :sup:`31`, the epoch far below 2\ :sup:`20` and ``CNT_MERGED`` small, so the A0 and C0 models give them the same outputs. The C0 model's self-test regenerates them to show it, and the top-level testbench runs them on C0's RTL and netlists unchanged.

``signoff/cxd_top_c0.toml`` keeps B0's limits (120 ps data transition, 10 ps hold uncertainty), names the patched RTL and its synthesis, and starts its ``[frozen]`` check from B0's ``final.def`` with the clock tree, ports, pins, pin order and outline kept. Its goals hold cells added and resized to 1% each of B0's placed cells (448).

Spare cells
-----------

Revision D0 adds spare cells to the base layers of both levels, so that a later functional fix can be made in the metal layers alone. D0 has C0's function. Its partition is B0's routed partition and its top is C0's routed top, each with groups of spare gates placed in empty sites and nothing else changed. No start cell is moved, resized or removed, and the clock tree, the flops, the pins and the outline stay as they are. A0, B0 and C0 are kept as released.

A group holds one set of the mix below with its own tie-high and tie-low cell. A fix takes a spare's inputs off the tie nets and joins them, and its output, to the nets that the fix changes, in M1 and above.

Mix
~~~

The mix follows the fixes that this design has needed. C0's 117 gates were 49 ``AND2`` and one ``AND4`` (43%), 42 wide ORs (27 ``OR5``, 8 ``OR3``, 5 ``OR2`` and 2 ``OR4``), 12 ``OA31``, 8 NORs and 5 inverters, and its repairs added 36 buffers, 153 cells in all. B0's ECO added 402 buffers, all for hold or transition, 377 of them ``BUFx2`` in RVT.

.. list-table:: One group
   :header-rows: 1

   * - Cell
     - Count
     - Sites
     - Takes the place of
   * - ``AND2x2_ASAP7_75t_L``
     - 2
     - 12
     - ``AND2``, and ``AND4`` as three
   * - ``OR3x1_ASAP7_75t_L``
     - 1
     - 6
     - ``OR3``, and ``OR2`` with one input left on the tie-low net
   * - ``OR5x1_ASAP7_75t_L``
     - 1
     - 8
     - ``OR5``, and ``OR4`` the same way
   * - ``OA21x2_ASAP7_75t_L``
     - 1
     - 7
     - ``OA31`` with the ``OR3`` in front, a flag gated by a wide OR
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - 6
     - ``NOR2``, and ``NOR3`` with an ``OR`` in front
   * - ``INVx1_ASAP7_75t_L``
     - 1
     - 3
     - an inverter, the complement of a register output
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - 10
     - a repair or hold buffer, B0's kind
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - 6
     - the group's constants

A group is 11 cells in 58 sites (0.846 um\ :sup:`2`). An ``OR2`` is left out because the ``OR3`` serves for it, and that keeps the partition within its utilization band (section Budget). In each group the tie-high cell drives the ``B`` inputs of the two ``AND2`` and the tie-low cell the other 18 inputs, so every spare output is static (``AND2``, ORs, ``OA21`` and buffers at 0, ``NOR2`` and the inverter at 1). The outputs are left open. The cells are named ``spare_``\ *N*\ ``_``\ *function*, with *N* the group's number and *function* one of ``and2_0``, ``and2_1``, ``or3``, ``or5``, ``oa21``, ``nor2``, ``inverter``, ``buffer_0``, ``buffer_1``, ``tiehi`` and ``tielo``. The tie nets are ``spare_``\ *N*\ ``_high`` and ``spare_``\ *N*\ ``_low``. Every spare carries ``dont_touch``, so that no repair uses or removes it.

The design gets no spare flop. Neither C0 nor B0 added a register, and a spare flop would have to become a sink of the clock tree. Clocked from the start, it would add a load to a leaf net of the frozen tree and toggle in every cycle. Left unclocked, it would join a leaf net only in the fix, which changes that leaf's load and skew and so the frozen tree itself. A fix that needs a register therefore takes a base-layer revision.

Reach
~~~~~

A metal-only fix puts one spare gate between a driver and its loads, so the signal runs out to the group and back. The slowest driver in the cones that C0 changed is the ``QN`` of an RVT scan flop (``SDFHx1_ASAP7_75t_R``). The router's mean signal wire has 32.3 Ohm and 0.173 fF per um. ``make spare-share`` computes the delays from the SS Liberty's tables and writes them to ``build/checks/d0/spare_share.txt``, for a spare that drives the wire back into one flop input, each the worst over input pins and edges. At *L* = 17.5 um the wire adds 27.2 to 29.6 ps to the flop's delay (an effective 8.5 to 9.4 kOhm), and the flop's transition at the spare is 61 to 74 ps. An ``AND2x2`` then takes 35.1 ps and drives the same length back in 9.2 ps, 73.8 ps in all, a ``NOR2x1`` 67.7 ps, an ``OA21x2`` 75.6 ps, the inverter 68.7 ps and a buffer 83.1 ps. Every spare but the ``OR5`` thus fits in an eighth of the period (86.8 ps) at 17.5 um, the ``OR3`` only just (86.2 ps). The ``OR5`` takes 54.0 ps alone and needs 103.7 ps.

These figures replace a first reading of the tables, which took 6.6 kOhm for the flop and so 20.9 ps for the wire, 61 to 68 ps for the transition, 48.1 ps and 8.7 ps (77.7 ps) for the ``AND2x2``, 85 ps for the ``NOR2x1``, and 57.5 ps and up to 81.5 ps alone for the ``OR3`` and ``OR5``, up to 105 ps in all. The 6.6 kOhm is the flop's slope at loads of 3 to 12 fF. From a bare pin to the pin and wire (about 3.5 fF) it averages 8.5 to 9.4 kOhm, so the wire costs 6 to 9 ps more than read. The gates are faster than read, however, and each total that was read comes out lower, so an eighth of the period still holds at 17.5 um.

On C0's top and B0's partition at SS on extracted wires, 95.8% of the top's register inputs and 92.8% of the partition's have 86.8 ps of setup slack, and 92.5% and 90.3% have 105 ps. By the first reading, a tenth of the period (69.4 ps) would allow only about 12.8 um (about 12 um for a buffer by the script's delays), which needs about 136 groups in the partition and takes its utilization to 63.7%, outside its band. The reach is therefore 17.5 um, for a fix that costs up to an eighth of the period. The estimate assumes that the loads lie about as far from the group as the driver does and that the routes follow the x plus y distance. A longer detour costs about 1.4 ps per um.

Every logic cell must have a complete group within 17.5 um, measured along x plus y from the cell's centre to the centre of the farthest cell of that group. A logic cell is any placed cell but fill, taps, macros, partitions and the spares themselves.

Groups
~~~~~~

Groups stand on a lattice of pitch 15 um in x and y whose points with an even sum of indices are used. In the x plus y measure, such a lattice leaves no point farther than 15 um from its nearest lattice point, with half the points of a square grid of the same reach, and a group's cells lie within about 2 um of its centre. The lattice reaches one pitch past the core on every side, and a point gets a group only where a logic cell lies within 15 um of it. Its origin is the one, among 64 offsets a quarter pitch apart (32 distinct lattices), that needs the fewest groups.

A group's cells go into the empty sites of the rows nearest its point, the widest first. In nine groups of ten its cells lie within 2.3 um of its centre, and in every group within 6.5 um. The sites are found by query of the rows, the placed cells and macros, and the placement blockages. The soft blockages beside the SRAMs keep their pin channels for the SRAMs' wires, so the lattice's groups stay out of them. A point with no logic within 3 um lies in a macro, a halo or past the end of the rows, and its group goes to the centre of the logic that the point covers. Along the macros' edges that still leaves cells beyond the reach, so further groups are added one at a time, each where it brings the most of those cells within 15.5 um of its centre, until none is left. Such a group stands in a pin channel only where its point does, because the flow placed logic there. At the top the rows stop at the spine's edges and around the macros' halos, so no group enters a channel between the partitions.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Share
   * - ``cxd_seg``, each
     - 84, 22 of them beside the lattice
     - 924
     - 71.0 um\ :sup:`2`
     - utilization from 63.23% to 63.49%, planned 63% within 0.5 points
   * - ``cxd_top``
     - 137, 9 of them beside the lattice
     - 1,507
     - 115.9 um\ :sup:`2`
     - 1.6% of the top's cell area, none in the channels

The figures are those of the D0 stage on B0's partition and C0's top (run r15). The partition's spares fill its utilization band, so D0's goal allows exactly its 924 cells, and no further cell can be added to the partition's base layers. The top has no utilization target, and its goal allows 160 groups (1,760 cells). No start cell may be resized.

The spare buffers count as hold buffers, since a metal-only hold fix would use them, and every spare counts in the cell area. The partition then has 317.3 um\ :sup:`2` of 12,386.4 um\ :sup:`2` in hold buffers (2.56%) and the top 374.1 um\ :sup:`2` of 7,242.3 um\ :sup:`2` (5.17%), against a limit of 7%. For the whole design the share is 2.89%.

Share of a C0-sized fix
~~~~~~~~~~~~~~~~~~~~~~~

The 153 cells of C0 lie in the spine's centre, and 13 of the D0 top's groups stand within reach of one of them, with 117 spare gates. Matched by function and by place, each C0 cell taking the nearest group within 17.5 um that still has what it needs, the spares could take 50 of C0's cells (9 ``AND2``, 9 ``OR5``, 4 ``OR3``, 3 ``OR2``, 2 ``OR4``, one each of ``OA31``, ``NOR2`` and ``NOR3``, 5 inverters and 15 buffers). A one-gate fix costs its spare's total above, and a fix two gates deep costs 116.7 ps as an ``OA31`` (``OR3`` then ``OA21``), 110.4 ps as a ``NOR3`` and 102.7 ps as an ``AND4``. Counted only where the slack through C0's own cell covers that cost, which leaves out 24 cells, among them the ``CNT_MERGED`` gates (11 to 14 ps of slack) and 8 of the 12 ``OA31``, they could take 46, 30% of the fix. ``make spare-share`` gives these counts in ``build/checks/d0/spare_share.txt``. The first count, with the costs read by hand and 153 ps for every fix two gates deep, took 44 (29%) and no ``OA31``. C0's cells crowd around the classifier's registers and the histogram SRAM's write data, where one group serves many cells, so most of such a fix would still need a base-layer revision. The spares serve small fixes of a few gates anywhere in the design, which is their purpose.

Form
~~~~

``eco/d0.tcl`` runs on each level's routed database, the partition's from B0 and the top's from C0, with the B0 constraints. It removes the fill, locks every start cell, places the groups as above in legal sites of their rows, connects the tie nets, and routes them with the router's incremental routing through detailed routing. It then fills the rows again and writes its own database, netlist, parasitics, views and spare list, and the GDS is merged with the partition's D0 layout. The top's D0 instantiates the partition's D0 views. ``make check-spares`` checks every group's cells, masters and tie nets, that each output is open, and the reach from every logic cell on both levels' D0 layouts. A group that a fix has used fails it, so after such a fix the check reports what is left. ``make equiv-d0`` proves the partition's D0 netlist equal to its RTL and the top's to C0's patched RTL.

Revision E0
-----------

Revision E0 recovers leakage on D0 at both levels before the base layers go out. D0 was closed with RVT flops, an LVT clock tree, logic in all three flavours and SLVT where speed was short, and most of its paths carry slack. E0 swaps cells to the slower flavour of the same cell and drive (SLVT to LVT or RVT, LVT to RVT) wherever the slack allows. Every cell keeps its place, every wire and via stays as routed, and the clock trees and the spare groups keep D0's masters. E0 has C0's function, and D0 and every earlier revision stay as released.

Leakage of D0
~~~~~~~~~~~~~

Sign-off reports leakage at its power corner (TT) as ``leakage_power_mw``, and that figure takes in the SRAMs (0.1289 mW each in their typical-only views). Their leakage can't change in E0, so the SRAMs stand apart below and the targets count standard cells only. ``make leakage-d0`` gives the tables below from sign-off's ``power/instances.tsv`` at TT and from the kit's SS Liberty (0.63 V, 100 C) at SS, where each cell's leakage is the mean over its input states. Sign-off weights the states by the workload's activity, which gives 0.87 (partition) and 0.91 (top) of the state mean at TT.

.. list-table:: Standard-cell leakage of D0 by cell class, uW at TT / SS
   :header-rows: 1

   * - Class
     - ``cxd_seg``, each
     - ``cxd_top``
     - Block (top and four partitions)
   * - Logic
     - 70.5 / 579.6
     - 164.1 / 1,143.9
     - 446.1 / 3,462.3
   * - Flops
     - 8.8 / 91.5
     - 5.5 / 54.5
     - 40.8 / 420.7
   * - Clock tree and clock gates
     - 12.0 / 134.0
     - 4.6 / 55.7
     - 52.4 / 591.6
   * - Hold buffers
     - 0.5 / 8.5
     - 1.8 / 17.1
     - 3.9 / 51.2
   * - Spares
     - 0.9 / 6.7
     - 1.4 / 10.9
     - 4.9 / 37.5
   * - Tie, tap and fill
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - Standard cells
     - 92.7 / 820.3
     - 177.4 / 1,282.1
     - 548.2 / 4,563.3
   * - SRAMs (TT only)
     - 515.6
     - 386.7
     - 2,449.1

.. list-table:: Standard-cell leakage of D0 by flavour, cells and uW at TT / SS
   :header-rows: 1

   * - Flavour
     - ``cxd_seg``, each
     - ``cxd_top``
   * - RVT
     - 51,088, 9.4 / 131.4
     - 30,212, 5.5 / 78.6
   * - LVT
     - 13,561, 25.4 / 278.3
     - 7,205, 12.4 / 133.6
   * - SLVT
     - 5,187, 57.9 / 410.6
     - 9,047, 159.4 / 1,069.9

The flops are RVT already and the clock tree is LVT. SLVT makes up 7.4% of the partition's cells and 19.5% of the top's, but 62% and 90% of their leakage at TT, because an SLVT cell leaks about ten times its LVT twin and a hundred times its RVT twin. The leakage that E0 can reach is that of the SLVT and LVT logic and hold buffers.

What is swapped
~~~~~~~~~~~~~~~

A cell is swapped only to a master of the same cell and drive in a slower flavour. The three flavours' LEF macros of every such cell have the same size, pins, pin shapes and obstructions, and differ only in their threshold implant layer. ``make check-flavour-lef`` shows this for every cell of the kit, and it fails on a copy of the LEF with one pin moved by one grid step (``make check-flavour-lef-bad``). The stage therefore changes no placement and no wire.

These cells keep D0's masters:

- Clock tree buffers and inverters, clock gates and every cell with a pin on a clock net. The trees are frozen, and their insertion delays feed the flat timing and the port budgets.
- Flops and lockup latches, which are the trees' sinks. Almost all are RVT already.
- The spare groups and their tie cells. The reach of 17.5 um (section Spare cells) rests on their delays, and ``make check-spares`` keeps checking them.
- Cells between a port or a partition pin and the first register behind it (section Boundary paths).
- Cells with no timed path in the functional mode, chiefly the buffer trees of ``scan_en`` and ``test_mode``, since no slack can judge their swap.

Swap order and guard
~~~~~~~~~~~~~~~~~~~~

``eco/e0.tcl`` reads D0's routed database with the B0 constraints (21 ps setup uncertainty, 5% OCV) and D0's extracted parasitics, at SS alone. In each round it measures, for every candidate, the setup slack that its next slower master costs at the cell's own output, ranks the candidates by leakage saved (TT) per picosecond of that cost, and then takes them in that order. A swap stays only while the worst setup slack stays at or above the guard at the cell's outputs, at the drivers of its inputs (which see its input load) and at the outputs of the cells that it drives (whose slew it changes for their other inputs too), and while the slew at each of its loads stays within 108 ps. Rounds repeat until none gains, so an SLVT cell can go to LVT in one round and to RVT in a later one. A last pass finds every path that ends below the guard and takes the swapped cells on it back one flavour at a time, until no such path holds a swapped cell. The stage then fails if setup at SS ends below both the guard and D0's own figure. The timer runs on one thread, so the stage repeats exactly.

The guard is the largest amount by which the flow's timer read more setup slack than sign-off at any endpoint of D0's routed layouts (``make timer-difference``, both at SS):

.. list-table:: Flow's timer against sign-off on D0, setup at SS
   :header-rows: 1

   * - Level
     - Endpoints
     - Flow minus sign-off, median
     - Largest, within 100 ps of failing
     - Largest, any endpoint
     - Guard
   * - ``cxd_seg``
     - 39,510
     - -2.1 ps
     - +5.4 ps
     - +9.2 ps
     - 10 ps
   * - ``cxd_top``
     - 20,175
     - -2.7 ps
     - +6.9 ps
     - +14.3 ps, a ``thru_clk`` path across the die
     - 15 ps

The guard takes the largest difference at any endpoint, not only at those near failing in D0, since the swaps bring many more endpoints near the guard. With it, a path that the flow leaves at the guard reads at least 0.8 ps at sign-off on the partition and 0.7 ps at the top. For hold, within 100 ps of failing, the flow read at most 8.2 ps (SS) and 7.2 ps (FF) more than sign-off on the partition and 13.1 and 8.0 ps at the top. A swap slows the data paths through it and reaches others only through a slightly lower input load, so the stage has no hold guard (section Hold). The slew limit of 108 ps keeps the 10% of the 120 ps limit that the B0 ECO kept.

Boundary paths
~~~~~~~~~~~~~~

Flat timing across the levels has +1.11 ps of setup at SS in D0, and neither level alone sees the other half of a path across the boundary. The stage therefore swaps no cell in the cone between a port or a partition pin and the first register behind it, at either level, and no cell that drives a side input of a cone cell, since that changes the cone cell's output slew for the boundary path too. On the partition that leaves out 4,493 cells, 186 of them LVT or SLVT, and on the top 10,765 cells (1,725 of them beside the cones), 2,258 of them LVT or SLVT. The clock trees are unchanged, so the boundary paths of E0 keep D0's delays except where a swapped cell loads a boundary net, and ``make check-flat-timing-e0`` checks every path across the levels at SS and FF after both levels are done.

Hold
~~~~

A slower cell lengthens the data paths through it, so hold on those paths gains. Its input pins, however, load its driver about 3% less (0.579 fF against 0.599 fF for ``INVx1`` at SS), so a hold path that passes that driver on to another load gets a little faster. On the partition the flow's hold at FF went from 4.78 ps in D0 to 4.65 ps in E0 by that alone. The stage does not guard hold, since the change is a fraction of a picosecond and sign-off judges hold at both corners. A swap could also harm hold through the clock, by a changed load on a tree net or a changed sink. No cell with a pin on a clock net is swapped and no flop changes, so every tree net keeps its loads and every clock arrival stays D0's. E0's figures at SS and FF are taken from its own extracted layout after the stage and from sign-off.

Targets
~~~~~~~

E0 must meet, at each level and for the block, standard-cell leakage at TT of at most 60% of D0's, and total power no higher than D0's, together with every target that D0 meets under D0's constraints: setup at SS with 21 ps of uncertainty, hold at SS and FF with 10 ps, 120 ps data and 100 ps clock transition, the port budgets, flat timing across the levels, static drop within each level's share, the SLVT and hold-buffer shares, the spares' reach and the die area. ``signoff/cxd_seg_e0.toml`` and ``signoff/cxd_top_e0.toml`` compare E0 with D0's ``final.def`` with the logic, clock tree, ports, pins, pin order, outline and placement kept and every routing and via layer listed, so that a changed wire fails. Their goals hold cells added, removed and rerouted nets at 0, cells resized at the stage's swap count, ``leakage_power_mw`` at the SRAMs' leakage plus 60% of D0's standard cells (0.5712 mW for the partition, 0.4931 mW for the top), and ``power_mw`` at D0's figure (39.62 and 190.27 mW).

Result
~~~~~~

The stage swapped 9,560 cells in the partition (2,948 SLVT to LVT, 945 SLVT to RVT, 5,667 LVT to RVT) and 10,126 at the top (2,133, 4,975 and 3,018), and took back 48 and 6 swaps in its last pass. Sign-off of E0 (run r19) reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cxd_seg`` D0
     - ``cxd_seg`` E0
     - ``cxd_top`` D0
     - ``cxd_top`` E0
   * - Standard-cell leakage at TT
     - 92.7 uW
     - 47.5 uW (51.2%)
     - 177.4 uW
     - 51.0 uW (28.8%)
   * - Standard-cell leakage at SS
     - 820.3 uW
     - 496.4 uW (60.5%)
     - 1,282.1 uW
     - 426.0 uW (33.2%)
   * - ``leakage_power_mw``, SRAMs in
     - 0.6083 mW
     - 0.5631 mW
     - 0.5641 mW
     - 0.4377 mW
   * - Total power at TT
     - 39.62 mW
     - 39.54 mW
     - 190.27 mW
     - 189.72 mW
   * - Setup at SS
     - +25.6 ps
     - +10.0 ps
     - +10.8 ps
     - +2.7 ps
   * - Hold at FF / SS
     - +4.5 / +15.6 ps
     - +4.4 / +15.3 ps
     - +6.2 / +22.2 ps
     - +6.2 / +21.9 ps
   * - SLVT share of cells
     - 7.4%
     - 1.9%
     - 19.5%
     - 4.2%

The block's standard cells leak 44.0% of D0's at TT (240.9 against 548.2 uW) and 52.9% at SS, so the 60% target is met at each level and for the block with room. At SS the ratio is higher than at TT, because there an SLVT cell leaks about six times its LVT twin and an LVT cell about seven times its RVT twin, against ten and ten at TT. What remains at TT is the clock tree (12.0 and 4.6 uW, LVT and frozen), the flops (8.8 and 5.5 uW, RVT already), and SLVT and LVT logic on paths without the slack for a slower flavour.

The top's setup at sign-off, +2.7 ps, lies on a chain of repeaters of the pass-through bus across the die, eleven of which the stage swapped (five from SLVT to RVT, four from SLVT to LVT and two from LVT to RVT). ``make timer-difference-e0`` measured the difference on E0's own layouts (run r19): the partition stays within its guard (9.16 ps against 10 ps), but at the top the flow reads 17.6 ps more slack on that path than sign-off, over the 15 ps guard. Weaker drivers on long wires widen the gap between the flow's wire delays and sign-off's, which D0's layout did not show. Sign-off passes, but the guard did not cover E0's own layout, so the item is open in ``signoff/pending``. A larger fixed guard only chases that gap, since it grows with each repeater swapped on a long wire (with 18 ps the stage still swapped all eleven). The next attempt keeps D0's masters on the 2,871 cells between the pass-through bus's two stages. Tried on the top (run r19), it reads +10.8 ps at sign-off, D0's own figure, with the largest difference back at 14.27 ps, and leaves the top's standard cells at an estimated 51.4% of D0's.

Views and form
~~~~~~~~~~~~~~

The partition is done first, since the top's E0 times the partition's E0 views. Each level's stage writes its own database, DEF, netlist, parasitics, GDS from the new masters, layout picture, the swap list (``swaps.csv``) and the list of masters that it used, and the partition's timing views for SS, TT and FF, one session per corner. ``make e0`` builds both levels and ``make eco-LEVEL_e0`` one.

Revision F0
-----------

F0 corrects three functional faults of the top that show at its ports, and lays the top out again from the corrected RTL. The partition's RTL is unchanged, so F0 takes E0's partition as it stands.

Merge of a wide pulse
~~~~~~~~~~~~~~~~~~~~~

A descriptor folds only into a merged pulse that holds a neighbouring subchannel and overlaps or touches it in time, and one that matches several merged pulses joins them. Where the end of a wide pulse falls against each segment's sample slots decides the order in which its descriptors arrive, and with four open merged pulses a pulse over all 16 subchannels could arrive as five or more pieces with no neighbour among them, so that the fifth forced a close by need and the pulse left as several records (interface specification, section Merge).

F0 keeps eight open merged pulses. No two pieces of one pulse that are open at the same time hold neighbouring subchannels, since the later of two neighbouring descriptors would have folded into the piece that held the other, and every subchannel gives one descriptor. A pulse over *n* neighbouring subchannels is therefore open as at most *n*/2 pieces, rounded up, which is eight for the whole channel. Such a pulse gives one merged pulse in every arrival order while at most 8 - *n*/2 other merged pulses are open and ``MERGE_GAP`` is at least 2 sample periods. The last descriptor of a pulse reaches the merge within one sample period of slot spread plus the partition's latency of some tens of cycles after the first, so a gap of 2 keeps every piece open until the last one folds.

The pieces of one pulse reach the classifier before they join, each with its own merged values. Their starts lie within one sample period of each other, so once one piece is counted the others are coincident with it whenever ``PRI_MIN`` is at least 2 sample periods, and the pulse is counted once.

The merge keeps its stages and the alert path its 9 cycles: one into the top's input register, two for arbitration with the comparison against every open merged pulse and for the fold, three in the classifier, one to the alert register and two to the east output register. The fold stage rebuilds the comparison of the merged pulse that the previous fold rewrote from the previous descriptor and the merged pulses it joined, so descriptors in consecutive cycles fold as if they came apart. Synthesis of F0's top gives 31,708 cells, 9,926 of them registers, and 7,029 um\ :sup:`2`, against C0's 27,580 cells, 9,346 registers and 6,454 um\ :sup:`2`. The merge takes 556 of the added registers and the classifier, which keeps the counted marks of each merged pulse, 24. Synthesis estimates 14 ps to spare at the clock, on a path from a merged pulse's end to the registered comparison, so the margin is judged on the routed layout.

AXI write data with a read address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An idle slave raises all three readies, so it could take W and AR at one edge. The held AR then kept AW out, and the held W kept the read from starting. In F0 ``awready`` also rises while AR is held, as long as W is held too, which is the rule that ``wready`` already followed for a held AW. Whichever of AW and W comes with AR, the slave completes the write and then serves the read (interface specification, section AXI4-Lite).

CNT_MERGED clear that meets a close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter applies a clear before the close of the same cycle, but the history write address and the interval search's count of records to pair took the state from before the clear. In F0 the record of that cycle goes to address 0, it queues no difference, and the search counts it as the one record available, so the next record pairs with it. A clear also empties the start queue, because a start queued before it would read addresses that records after the clear overwrite (interface specification, sections Top registers and Interval search).

Layout
~~~~~~

The merge's added state is far beyond a functional ECO, so the top is laid out again by the flow's own stages from the corrected RTL, with B0's constraints from the floorplan on, around E0's partition views. Its RTL, model and cases are C0's copy with ``eco/f0.patch`` applied, under ``build/f0``. The floorplan takes every signal pin from E0's top, shape and place, so that the pin order and the chip's routing to the block stand.

The flow closes the top's port paths against the mean clock arrival at the top's own registers, while flat timing across the levels reads them against the mean over the whole block, whose partitions' registers are clocked later. On the first routed F0 top, flat timing read the hold of the alert outputs at -15.4 ps at FF and the setup from ``dfs_ready`` at -3.2 ps at SS, where the top alone read +7.8 and +6.1 ps. A0 met the same difference by B0's ECO, which asks the hold of the top's ``core_clk`` outputs 40 ps further. F0's last stage (``eco/f0.tcl``) is that ECO on F0's routed top, with the setup from ``evt_ready`` and ``dfs_ready`` asked 15 ps further as well. B0's ECO alone left the ``dfs_ready`` path at -1.9 ps flat, and with the setup ask flat timing reads +4.4 ps at SS and hold +4.65 ps at FF.

The F0 top holds no spare groups and no threshold swaps, since neither stage was run on it, and it is signed off with B0's limits. ``make f0`` builds it, with its views, GDS and picture.

Sizing
------

``LANES`` in ``cxd_pkg`` is the one size parameter. The requirements accept 6 to 20, and 16 is planned.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at 16 lanes (planned)
   * - ``cxd_seg``, each
     - about 65,000, of which the lanes about 45,000
   * - ``cxd_top``
     - about 25,000
   * - Block
     - about 285,000

The lanes scale with ``LANES``. At 6 lanes they shrink to about 17,000 cells per partition, which removes about 40% of the block. Each partition and the top are signed off as levels of their own, and both are well within the 110,000 cells that one sign-off level can take on ASAP7. Lower ``LANES`` only if timing or routing of the full-size partition fails, and keep it even.

``LANES`` is 20, the top of its range. Synthesis gave about 229,000 cells in all at 16 lanes, and at 20 lanes it gives 56,807 per partition and 27,619 at the top, 254,847 in all, the nearest to 285,000 (run r01). Placement, scan, the clock trees and repair bring the block to about 69,000 cells per partition and 49,000 at the top, fill left out.

RTL freeze
----------

The RTL is frozen as of commit 0e9f58f, which the whole sign-off runs r06 and r07 were made from. The partition outline is 281.61 x 100.44 um and the die 573.21 x 286.74 um (0.1644 mm\ :sup:`2`), which 63% utilization per partition gives. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, which its commit and its run record name, and coverage is part of every CI run.

Verification
------------

The specification and a reference model come before the RTL. The self-checking testbench is written from the specification alone, independently of the RTL, and compares events, alerts and registers against the model. Its runs are listed in the `testbench guide <../tb/README.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - What it shows
   * - Reference model
     - Computes events, descriptors, alerts and register values from the interface's arithmetic and rules.
   * - Testbench runs
     - Function against the model, on RTL and on the netlists. One run is a sustained workload that measures the correlator throughput and gives the switching activity for power. Others cover each reset alone in mid-traffic, an access in the first cycle after each reset, resets at their minimum length alone and together from a random state, and every cycle of a transfer between the clocks.
   * - Mutants
     - Faults injected in the RTL must be caught by the testbench, from the first landing on which it passes.
   * - Classifier unit testbench
     - The interval rule of C0 at timestamps that a top-level run can't reach, on C0's RTL and, as a listed miss, on A0's.
   * - Coverage
     - From RTL freeze on.
   * - Scan shift simulation
     - A pattern shifted through every chain of both levels comes out intact.
   * - Four-state reset simulation
     - No control output is unknown after reset.
   * - Flat timing
     - The top and the partitions timed together from each level's netlist and parasitics, since each level's own sign-off leaves out the paths across the boundary.
   * - Equivalence
     - The last netlist of the flow against the RTL, each B0 netlist against the unchanged RTL, and the C0 top's netlist against the patched RTL.
   * - Floorplan check
     - The placed design and the flow's settings against the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation and count, chains, routing layers).
   * - Sign-off
     - ``signoff run`` on ``signoff/cxd_seg.toml`` and ``signoff/cxd_top.toml`` for A0 and B0, and on ``signoff/cxd_top_c0.toml`` for C0: timing in every mode and corner, crossings, layout, power grid and static drop, DRC and LVS.

The design is signed off when one run of ``make signoff`` from a clean checkout gives SIGNOFF PASS at every level and the project's own checks above pass. Until then each miss stands in ``signoff/pending`` with its figure.
