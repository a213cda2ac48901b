Beryl-CXD interface
===================

Beryl-CXD receives the 320 MHz channel as four 80 MHz segments, looks in each for Wi-Fi short training fields, LTE and NR primary sync signals and pulses, and reports what it finds as 64-bit events. Pulses that look like radar raise DFS alerts. This document gives everything that can be seen at the ports and registers of the top level ``cxd_top`` and of the segment partition ``cxd_seg``. A testbench can be written from it alone.

All widths are in bits, all times in cycles of the named clock, and all registers are 32 bits wide. Signed values are two's complement. A reserved field reads as 0 and ignores writes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``core_clk``
     - 1.44 GHz (694.4 ps)
     - port
     - partitions and all top logic except the AXI4-Lite slave
   * - ``cfg_clk``
     - 720 MHz (1388.9 ps)
     - ``core_clk`` gated every other cycle, phase from ``cfg_phase``
     - AXI4-Lite slave
   * - ``thru_clk``
     - 1.2 GHz (833.3 ps), asynchronous
     - port
     - the two pass-through stages

``cfg_phase`` is a ``core_clk`` input from the chip's clock divider. It must be high in every second ``core_clk`` cycle. A ``cfg_clk`` rising edge occurs at core edge *n* + 1 exactly when ``cfg_phase`` was sampled high at core edge *n*. The AXI master's 720 MHz edges must therefore coincide with core edges *n* + 1, and ``cfg_phase`` is given the same 380 ps input budget as the other ``core_clk`` inputs. ``cfg_phase`` passes a flop that no reset touches, so no reset stops or changes ``cfg_clk``.

Each clock has an active-low reset port. Every reset is synchronized in its own domain, assertion and release alike, by three flops clocked by that domain's clock. Only the synchronizer output drives resets, clock-gate enables and the partitions' ``rst_n``. In ``test_mode`` the synchronizer output is replaced by the reset port.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What a reset of this domain alone does
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Resets every partition and all top ``core_clk`` logic, including every configuration register (top and partition), counter, queue and FIFO. RAM contents are kept, but the histogram is cleared (see `Histogram clear`_). An AXI access that is waiting on the ``core_clk`` side ends with SLVERR. An access that reaches the ``core_clk`` side while it is in reset also ends with SLVERR. Such a write may still have been performed, which only the reference RAM shows. ``cfg_clk`` keeps running.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)
     - Resets the AXI4-Lite slave only. An access in progress is abandoned without a response. The ``core_clk`` side completes and discards any request that it holds, and the slave accepts no new address until that is done. Configuration registers keep their values.
   * - ``thru_rst_n``
     - 8 ``thru_clk`` cycles
     - Clears the control bits of both pass-through stages. Data bits have no reset.

While a domain is in reset, and at the first 12 edges of its clock that sample its reset port high (3 in the synchronizer, 8 of hold, 1 in the ready register), no port of that domain accepts a transfer: ``smp_ready``, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low, and ``evt_valid`` and ``dfs_valid`` are low. A transfer offered in any later cycle is accepted by the usual rules.

Modes
-----

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both are 1, every clock gate is forced open, each reset synchronizer output is replaced by its port, and the scan chains shift at 100 MHz on ``core_clk`` and ``thru_clk``. Chains 0 to 31 run through the partitions (chains 8*k* to 8*k* + 7 through ``u_seg``\ *k*), chains 32 to 37 through top ``core_clk`` and ``cfg_clk`` flops, and chains 38 and 39 through the ``thru_clk`` flops.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     -
     - core clock and its reset
   * - ``cfg_phase``
     - in
     - 1
     - ``core_clk``
     - marks the ``core_clk`` cycle before each ``cfg_clk`` edge
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - reset of the AXI4-Lite slave
   * - ``thru_clk``, ``thru_rst_n``
     - in
     - 1, 1
     -
     - pass-through clock and its reset
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 4, 4
     - ``core_clk``
     - one handshake per segment, bit *k* for segment *k*
   * - ``smp_data``
     - in
     - 96
     - ``core_clk``
     - segment *k* in bits [24*k* + 23 : 24*k*]: I in the upper 12 bits, Q in the lower 12, both signed
   * - ``smp_sub``
     - in
     - 8
     - ``core_clk``
     - subchannel tag of segment *k* in bits [2*k* + 1 : 2*k*]
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - out, in, out
     - 1, 1, 64
     - ``core_clk``
     - events to the spectrum agent
   * - ``dfs_valid``, ``dfs_ready``, ``dfs_data``
     - out, in, out
     - 1, 1, 64
     - ``core_clk``
     - DFS alerts to the spectrum agent
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     -
     -
     - ``cfg_clk``
     - AXI4-Lite slave: ``awaddr`` and ``araddr`` 16, ``wdata`` and ``rdata`` 32, ``wstrb`` 4, ``bresp`` and ``rresp`` 2, and the valid and ready of each channel
   * - ``thru_in_data``, ``thru_in_ctrl``
     - in
     - 256, 16
     - ``thru_clk``
     - soft-bit bus from the demapper
   * - ``thru_out_data``, ``thru_out_ctrl``
     - out
     - 256, 16
     - ``thru_clk``
     - the same bus, two ``thru_clk`` cycles later, to the LDPC decoder
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - shift
     - scan chains

Sample input
~~~~~~~~~~~~

Each segment is an ordinary valid/ready interface. A sample is transferred at a rising ``core_clk`` edge at which both ``smp_valid[k]`` and ``smp_ready[k]`` are high. The channelizer interleaves the four subchannels of a segment in the order 0, 1, 2, 3 and sends at most one sample of a segment in any 12 consecutive cycles. A sample that comes sooner waits in the segment's queue of 13 samples, and ``smp_ready`` is low while that queue is full. ``smp_ready`` is high while no sample waits, and once the queue is full it can stay low until the queue has room for four. The subchannel tag is checked against the expected order. A sample whose tag is not the expected one is still processed under its own tag, the expected tag then follows it, and the partition's tag error counter and flag are set.

Events and alerts
~~~~~~~~~~~~~~~~~

``evt_*`` and ``dfs_*`` are ordinary valid/ready outputs. A word is transferred at a rising ``core_clk`` edge at which valid and ready are both high. Valid stays high and the data stays unchanged until the word is taken. ``dfs_ready`` may be held low for at most 32 consecutive cycles. Alerts then wait in an 8-entry queue at the east edge (the output and skid registers included), and an alert that finds 8 held is dropped and counted in ``CNT_ALERT_OVF``. A word taken in the same cycle does not make room.

The alert latency is the number of ``core_clk`` cycles from the rising edge at which the top's boundary register first samples a partition's ``desc_valid`` high to the rising edge at which ``dfs_valid`` is first high for the alert that this descriptor raises. It is at most 12 cycles while ``dfs_ready`` is high and no other descriptor arrived in the previous 8 cycles.

Event words
^^^^^^^^^^^

Bits [63:60] give the type. For partition events, bits [59:58] hold the segment, inserted by the top, and bits [57:56] the subchannel. Timestamps count sample periods (see `Timebase`_).

.. list-table::
   :header-rows: 1

   * - Type
     - Source
     - Fields
   * - 1 (STF)
     - partition
     - [55:24] timestamp of the sample that completed the detection, [23:0] STF metric *M*
   * - 2 (SYNC)
     - partition
     - [55:24] timestamp of the correlation output, [23:19] reference, [18:14] lane, [13:0] min(\|y\|\ :sup:`2` >> 26, 16383)
   * - 3 (PULSE)
     - partition
     - [55:24] start timestamp, [23:8] width, [7:0] peak power bits [23:16]
   * - 4 (MERGED)
     - top
     - [59:44] subchannel mask, [43:28] merged width (saturated at 65535), [27:0] start timestamp bits [27:0]

The top forwards the events of the four partitions and its own by round robin over the five sources. The top's MERGED events wait in a 4-word queue, and one that finds it full is dropped and sets ``STATUS`` [3].

Event bandwidth
^^^^^^^^^^^^^^^

While ``evt_ready`` is high, the top sends one event word in every cycle in which a source holds a word, and the round robin gives each of the *n* sources that hold words every *n*-th word. A partition whose event queue stays full therefore delivers 1/*n* event per cycle, with its events at most *n* cycles apart: 1 event per cycle alone, 1/2 beside one other source, 1/3 beside two, and 1/4 with all four partitions' event queues full and no MERGED event waiting (16 events of each partition in any 64 consecutive cycles).

The boundary keeps this rate because the top's receiving queue of each partition's events holds 5 words and raises its ready as soon as no more than 1 word will be stored. The words that this ready releases arrive 4 cycles later (two flops each way, see `Handshakes across the boundary`_), before the queue has run empty whenever the round robin serves it at most every second cycle. A single source is served in every cycle. When ``evt_ready`` rises after a stall that filled its receiving queue, the words that the top holds may be followed by at most 2 cycles without a word while the receiving queue refills, and the rest follows at 1 event per cycle.

DFS alert word
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - 0xA
   * - [59:58]
     - pattern (0 to 3)
   * - [57:56]
     - 0
   * - [55:40]
     - subchannel mask of the merged pulse so far
   * - [39:8]
     - merged start timestamp
   * - [7:0]
     - merged width, saturated at 255

AXI4-Lite
~~~~~~~~~

The slave handles one access at a time. A write needs both the address and the data channel, and W may be accepted before AW. Once AW or W is held, no AR is accepted. At an edge at which the slave is idle and holds no channel, it accepts every one of AW, W and AR that is offered. A held AR blocks AW and W, except that the other half of a write whose AW or W was accepted at the same edge as AR is still accepted. The write is then served first, and the read after it. Only full-word writes are performed: a write with ``wstrb`` other than 0xF changes nothing and is answered SLVERR. ``awprot`` and ``arprot`` are not present. An address in 0xA000 to 0xFFFF is answered SLVERR (reads return 0). These two SLVERR cases are answered by the slave itself, so they complete during a core reset. Writes to read-only or unused addresses inside the map, and to the read-only RAM windows, change nothing and are answered OKAY. Bits [1:0] of an address are ignored.

.. list-table::
   :header-rows: 1

   * - Address range
     - Target
   * - 0x0000 to 0x1FFF
     - top registers and top RAM windows
   * - 0x2000 + 0x2000 *k*, 8 KiB
     - partition *k* (``u_seg``\ *k*), offset in ``cfg_addr``

Segment partition ports
-----------------------

Every port but ``core_clk``, ``scan_en`` and ``test_mode`` has a flop right behind it on both sides of the boundary. ``rst_n`` is synchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous active-low reset
   * - ``smp_valid``, ``smp_ready``, ``smp_data``, ``smp_sub``
     - in, out, in, in
     - 1, 1, 24, 2
     - samples, credit rule below
   * - ``ts_count``
     - in
     - 32
     - timestamp
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 13, 32
     - register request, one cycle
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - register answer, one cycle
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - out, in, out
     - 1, 1, 64
     - pulse descriptors, credit rule below
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - out, in, out
     - 1, 1, 64
     - events, credit rule below
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

Handshakes across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because ready and valid each pass two flops, the boundary uses a receiving queue rule instead of a same-cycle handshake. The sender sends a word in a cycle by raising valid for that cycle only, and may do so only when the ready that it has registered is high. Every word sent is taken. The receiver keeps ready high only while its queue has room for at least 4 more words, which covers the words in flight. The rule holds for ``smp_`` (top to partition) and for ``desc_`` and ``evt_`` (partition to top).

The top holds a partition's ``desc_ready`` low only in a core reset. The top's receiving queue enters the reset one cycle before the partition does, so the partition sees ``desc_ready`` low for one cycle before its own reset clears its descriptor queue, and ``desc_ready`` is high again before the partition's ports open. Nothing else holds it low. The merge takes a descriptor from a receiving queue in every cycle in which the round robin reaches it (see `Merge`_), and neither ``evt_ready`` nor ``dfs_ready`` back-pressure, an AXI access to the histogram or the merged history, the histogram clear after a core reset, an epoch change, nor any register setting (``CTRL`` [0] included) stops it. A partition sends at most one descriptor in 12 cycles, because its pulse detector describes at most one pulse per raw sample, and the round robin reaches each receiving queue within 4 cycles, so a receiving queue never stores 2 descriptors and its ready stays high. A descriptor thus never waits in the partition's descriptor queue for ``desc_ready``, and ``CNT_DESC_DROP`` stays 0 in the top level.

Register requests
~~~~~~~~~~~~~~~~~

The top raises ``cfg_req`` for one cycle with ``cfg_write``, ``cfg_addr`` (byte address, bits [1:0] ignored) and ``cfg_wdata``. The partition answers with ``cfg_ack`` high for one cycle, with ``cfg_rdata`` holding the read data, or 0 for a write. At most one request is outstanding. An address that the map does not use reads 0 and ignores writes.

Data flow and arithmetic
------------------------

The reference model follows these rules exactly, and the testbench compares events against it.

Timebase
~~~~~~~~

``ts_count`` counts sample periods of 48 ``core_clk`` cycles from core reset and wraps at 2\ :sup:`32`. It reaches every partition with the same delay. A raw sample is stamped with the ``ts_count`` seen by its partition in the cycle it leaves the intake queue. A sample taken at core edge *t* is stamped floor((*u* - *t*\ :sub:`0`) / 48), where *u* is *t*, or the *u* of the segment's previous sample plus 12 where that is later, and *t*\ :sub:`0` is the first ``core_clk`` edge that samples ``core_rst_n`` high.

Intake and envelope
~~~~~~~~~~~~~~~~~~~

For each subchannel *s* and raw sample *x* = *I* + j*Q* (12-bit each), the power is *p* = *I*\ :sup:`2` + *Q*\ :sup:`2` (24 bits, unsigned). The envelope is updated once per sample of its subchannel:

``env = env + ((p - env) >>> ENV_SHIFT)``

with the difference taken as a signed 25-bit value and ``>>>`` an arithmetic shift (rounding towards minus infinity). ``env`` is 24 bits and starts at 0.

Decimator
~~~~~~~~~

Each subchannel's samples are taken in groups of four, counted from its first sample after reset. The sums *SI* and *SQ* of a group (14 bits, signed) give the decimated sample

``d = sat8((S + 2^(DEC_SHIFT - 1)) >>> DEC_SHIFT)``

for each of I and Q, where ``DEC_SHIFT`` is 1 to 7 and ``sat8`` saturates to -128 .. 127. ``DEC_SHIFT`` = 0 gives ``sat8(S)``. The decimated sample carries the timestamp of the last raw sample of its group.

Short-training detector
~~~~~~~~~~~~~~~~~~~~~~~

The detector works on *u* = *x* >>> 4 (8-bit I and Q) at the raw sample rate of each subchannel, with lag 24 and a window of 24:

* ``c[n] = u[n] * conj(u[n-24])``, complex, 17 bits a part
* ``C[n] = C[n-1] + c[n] - c[n-24]``, the sum of the last 24 products
* ``M[n] = |Re C[n]| + |Im C[n]|``
* the condition holds when ``M[n] * 4096 >= STF_THR * 24 * env[n]``, with ``env[n]`` the envelope after sample *n*

Samples before the first sample of a subchannel after reset count as 0. An STF event is raised when the condition has held for exactly ``STF_HOLD`` consecutive samples of the subchannel. The count then restarts only after the condition fails once. The event carries *M* of that sample, saturated to 24 bits.

Correlator
~~~~~~~~~~

The correlator compares decimated samples with up to 32 references of 128 complex taps. A tap holds 4-bit signed I and Q. For decimated sample index *m* of a subchannel the output is

``y[m] = sum over k = 0 .. 127 of x[m - 127 + k] * conj(h[k])``

and the window power is ``P[m] = sum over k = 0 .. 127 of |x[m - 127 + k]|^2``. Samples before the first of the subchannel count as 0.

Work is done in batches. Batch *b* of a subchannel holds its decimated samples *bL* to *bL* + *L* - 1, where *L* = ``LANES``. A batch is ready when subchannel 3 completes it. The job budget of a batch is *B* = floor(3*L*/2) jobs, and a job tests one reference against the *L* outputs of one subchannel in the batch. The enabled references *r*\ :sub:`1` < *r*\ :sub:`2` < ... < *r*\ :sub:`N` (from ``CORR_REF_EN``, read when the batch is ready) give the job list of 4*N* pairs in the order (*r*\ :sub:`1`, 0), (*r*\ :sub:`1`, 1), (*r*\ :sub:`1`, 2), (*r*\ :sub:`1`, 3), (*r*\ :sub:`2`, 0) and so on. If 4*N* <= *B*, every pair is run in every batch. Otherwise *B* pairs are run, starting at the rotation pointer, which then advances by *B* modulo 4*N*. Each pair is then tested in a share *B* / (4*N*) of the batches. The pointer returns to 0 when ``CORR_REF_EN`` changes. With 16 lanes, *B* is 24 and six references are tested against every sample.

A job takes exactly 128 cycles and jobs follow each other with no idle cycle. With an even ``LANES`` the *B* jobs of a batch fill exactly the *L* x 192 cycles until the next batch is ready, so the correlator keeps pace. Choose an even ``LANES``: an odd one leaves the budget 2 to 5% short of 3 x ``LANES`` / 8 references per sample. A job that has not started when the batch after next is ready is not run, and sets the overrun flag and counter.

The enable mask of a batch is the ``CORR_REF_EN`` value one cycle before the batch is ready, and the rotation pointer returns to 0 in the cycle after ``CORR_REF_EN`` changes. Clearing ``CTRL`` [2] stops only the taking of new batches: jobs already queued still run and report, and the skip rule applies to every batch. A job has started when its 128 cycles begin. SYNC results are defined only while subchannel tags arrive in order, because a tag error can leave a batch's samples stale or not yet written.

A job's output *m* is a peak when ``|y[m]|^2 > CORR_THR * P[m]``. Each job raises at most one SYNC event, for its largest peak (the lowest lane among equals). The lane field is *m* - *bL*.

Pulse detector
~~~~~~~~~~~~~~

Each subchannel's envelope drives a detector with hysteresis. While idle, a sample with ``env >= PULSE_HI`` starts a pulse, and its timestamp is the start. While in a pulse, the peak is the largest envelope seen, and a sample with ``env < PULSE_LO`` ends it. The width is the end sample's timestamp minus the start, saturated at 65535. A pulse of width at least ``PULSE_MINW`` gives a descriptor. The sample that starts a pulse counts towards its peak. The sample that ends a pulse counts towards its peak, and a sample that starts a pulse cannot end it.

.. list-table:: Pulse descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - [63:32]
     - start timestamp
   * - [31:16]
     - width in sample periods
   * - [15:4]
     - peak envelope bits [23:12]
   * - [3:2]
     - segment (0 from the partition, inserted by the top)
   * - [1:0]
     - subchannel

A descriptor is written to the pulse history RAM and sent on ``desc_``. A pulse also gives a PULSE event if those are enabled. A pulse narrower than ``PULSE_MINW`` gives no PULSE event either.

Event queue
~~~~~~~~~~~

Each detection source (STF, SYNC, PULSE) has a one-word holding register. One word per cycle moves into a 16-word event queue, PULSE first, then SYNC, then STF. A detection that finds its holding register full, or a word that finds the queue full, is dropped and counted in ``CNT_EVT_DROP``. A descriptor that finds the 8-word descriptor queue full is dropped and counted in ``CNT_DESC_DROP``, but is still written to the pulse history.

Merge
~~~~~

The top takes descriptors from the four partitions' receiving queues by round robin, one per cycle. The round robin starts at partition 0 after a core reset. In each cycle it serves the first partition from its pointer on whose receiving queue holds a descriptor, and the pointer moves to the partition after it. A merged pulse holds the subchannel mask, the earliest start *S*, the latest end *E* (start plus width of each descriptor), and the highest peak. Its width is *E* - *S*. A descriptor with subchannel *c* and interval [*s*, *e*] is folded into an open merged pulse when subchannel *c* - 1 or *c* + 1 is in its mask and [*s*, *e*] overlaps or touches [*S*, *E*]. If it matches several open merged pulses, they are joined into one with it. Otherwise it opens a new one. There are eight open merged pulses. A merged pulse closes when ``ts_count`` passes *E* + ``MERGE_GAP``, or, if a descriptor needs a new one and all eight are open, the one with the earliest *E* closes first. A closed merged pulse is written to the merged pulse history and, if enabled, gives a MERGED event.

No two pieces of one pulse that are open at the same time hold neighbouring subchannels, since the later of two neighbouring descriptors folds into the piece that holds the other. A pulse over *n* neighbouring subchannels that gives one descriptor on each, all overlapping or touching one another, is therefore open as at most *n*/2 pieces, rounded up, and gives exactly one merged pulse in every arrival order while at most 8 - *n*/2 other merged pulses are open and ``MERGE_GAP`` is at least 2. Its pieces reach the classifier before they join. Their starts lie within one sample period of each other, so with ``PRI_MIN`` of at least 2 every piece after the first counted one is coincident with it (see `Classifier`_), and the pulse is counted once.

Every descriptor is passed to the classifier with the merged values so far, in the cycle after it was folded.

Subchannel *c* of segment *g* is global subchannel 4*g* + *c*, so subchannel 3 of one segment is next to subchannel 0 of the next. Timestamps are ordered by the sign of their 32-bit difference, so comparisons survive the wrap. A join keeps the lowest slot. A new merged pulse takes the lowest free slot, and a merged pulse can be folded into until it closes. A close by need takes the lowest slot among equal earliest ends, and a descriptor that needs a new merged pulse takes a slot that closes by gap in the same cycle instead. A merged pulse into which a descriptor folds does not close by gap in that cycle. At most one merged pulse closes by gap in a cycle, lowest slot first, so the history order of merged pulses that expire together is free. While ``CTRL`` [0] is 0, descriptors are still taken and counted, and each opens a merged pulse of its own.

Classifier
~~~~~~~~~~

Four patterns are programmed with a width range, an interval range and a pulse count. For each pattern the classifier keeps the start *T* of the last pulse that it counted and a count *n*. A descriptor's merged values (start *S*, width *W*) pass pattern *p* when the pattern is enabled, its merged pulse has not been counted for *p*, and *W* lies in the width range. Then *d* = *S* - *T*, taken modulo 2\ :sup:`32` as a number from 0 to 2\ :sup:`32` - 1:

* if *d* < ``PRI_MIN`` or *d* >= 2\ :sup:`32` - 2\ :sup:`18`, or if *W* is 65,535 and *d* >= 2\ :sup:`31`, the pulse is taken as coincident with the last one and nothing changes;
* if ``PRI_MIN`` <= *d* <= ``PRI_MAX`` and *d* is within ``PRI_TOL`` of a valid candidate interval (or ``CAND_BYPASS`` is set), *n* increments;
* otherwise *n* becomes 1.

In the last two cases *T* becomes *S* and the merged pulse is marked as counted for *p*. When *n* reaches the pattern's count, a DFS alert is raised and *n* returns to 0. A join keeps the marks of all joined merged pulses, including those set by the descriptor of the cycle before. *T* is 0 after reset. Writes to a pattern's registers leave its *T* and *n* as they are. *n* is 8 bits and wraps, so a pattern whose count is 0 raises no alert until *n* wraps. *W* is compared before saturation. When one descriptor passes several patterns, each raises its own alert, lowest pattern first.

This is the rule of revision C0. A *d* of 2\ :sup:`32` - 2\ :sup:`18` or more is a start at most 2\ :sup:`18` sample periods (8.7 ms) before *T*. It is coincident because a later merged pulse can start before a counted one, but not by more than 65,536 sample periods. A descriptor whose width is below 65,535 reaches the classifier at most one sample period after its end *e* was stamped (24 cycles), and ``ts_count`` was already at or past *T* when *T* was counted. Its merged pulse ends at *E* >= *e* and starts at *S* = *E* - *W*, and it passes only with *W* <= 65,534, so *S* lies at most 65,536 sample periods before *T*. ``MERGE_GAP`` does not enter, since it keeps a merged pulse open but does not move its end. The window of 2\ :sup:`18` holds this bound four times over. A partition saturates its width at 65,535, so a merged pulse of that width can start any time before *T*. For it every *d* of 2\ :sup:`31` or more stays coincident, as in A0 and B0. Every other *d* is an interval after *T*, so a passing pulse after a quiet spell longer than ``PRI_MAX`` starts a new count (*n* = 1, *T* = *S*), at any time after reset, except in the windows listed below.

Revisions A0 and B0 take *d* as a signed 32-bit value, so every *d* of 2\ :sup:`31` or more is coincident there, whatever *W*. As a result, once a pattern has counted nothing for 2\ :sup:`31` sample periods (71.6 s), it takes every pulse as coincident and raises no alert until ``ts_count`` comes within 2\ :sup:`31` of *T* again, up to 71.6 s later. The same holds from 71.6 s to 143.2 s after a core reset for a pattern that has counted nothing. For every *d* below 2\ :sup:`31` the three revisions agree.

The modular *d* still aliases in C0, because *T* carries no age:

* A passing pulse that starts within 2\ :sup:`18` sample periods before *T* + *k* 2\ :sup:`32`, or less than ``PRI_MIN`` after it (*k* >= 1), is coincident. A radar that first appears in such a window, 8.7 ms plus ``PRI_MIN`` long and once every 143.2 s after the last count, is ignored until its pulses leave the window, at most 8.7 ms plus ``PRI_MIN`` (10.9 ms at most). In A0 and B0 the pattern is blind for the whole upper half of each 143.2 s instead.
* A passing pulse with *d* between ``PRI_MIN`` and ``PRI_MAX`` after *T* + *k* 2\ :sup:`32` (*k* >= 1) continues the old count *n* instead of starting at 1, so a pattern that stopped at *n* = count - 1 can raise an alert at the first pulse in that window, at most 2.2 ms long once every 143.2 s. A0 and B0 have the same window.
* After a core reset *T* is 0 while ``ts_count`` starts at 0, so a pulse that passes less than ``PRI_MIN`` sample periods after the reset is coincident, in every revision.

Interval search
~~~~~~~~~~~~~~~

A closed merged pulse is written to the merged pulse history, and its start is queued. For each queued start, the differences to the starts of up to ``PRI_DEPTH`` earlier records are formed. A difference *d* updates histogram bin *d* >> ``PRI_SHIFT`` if that is below 256. The queue holds 4 starts. When a start arrives and the queue is full, the oldest start's remaining differences are dropped and counted in ``CNT_DIFF_DROP``.

Earlier records are those written since the last core reset or since ``CNT_MERGED`` was last cleared, taken nearest first. A record with no earlier record queues nothing. A record that closes in the cycle of a clear is the first record after it, so it queues nothing and the next record is paired with it. A clear also empties the start queue. The differences of the starts queued before it that have not read their earlier record by the cycle of the clear are discarded and are not counted in ``CNT_DIFF_DROP``. The start in progress counts as one of the 4 in the queue, and ``CNT_DIFF_DROP`` counts the differences that were not yet formed.

Each bin holds a 12-bit count that saturates at 4095 and a 20-bit epoch tag. A bin whose tag differs from the current epoch counts as 0. The epoch advances at the first sample period end at which at least ``PRI_EPOCH`` periods have been counted since the last advance, so a new value applies to the epoch in progress. Periods are not counted while ``PRI_EPOCH`` is 0. A bin update reads the bin and writes it in the next cycle. Every update whose count is at least ``PRI_PEAK`` enters the bin's interval with that count into the 4-entry candidate table, replacing an entry of the same interval, else an invalid or older-epoch entry, else the entry with the lowest count (lowest index among equals). The interval is ``bin << PRI_SHIFT`` truncated to 16 bits. An entry of an older epoch stays valid for matching, and the epoch counter wraps at 2\ :sup:`20`. In C0 each wrap clears the histogram again, as `Histogram clear`_ describes.

Histogram clear
^^^^^^^^^^^^^^^

After a core reset the histogram writes all 256 bins to count 0, epoch 0, in 256 cycles, before it takes any difference. The epoch starts at 1.

In C0 the histogram also clears all 256 bins in the same way when the epoch advances from 2\ :sup:`20` - 1 to 0. Without it, a bin left unwritten for exactly 2\ :sup:`20` epochs would read its old count again. Bin updates that have read their bin but not yet written it when the epoch wraps are discarded. There are at most two of them, they write count 0, epoch 0, and they do not reach the candidate table. The clear starts once they have left the pipeline, at most four cycles after the advance. It takes 256 cycles plus one for each software read that it lets in, and new differences wait in their queue until it has ended. The first update after a clear reads its bin from the RAM. A0 and B0 clear only after a core reset.

Pass-through
~~~~~~~~~~~~

``thru_out_data`` and ``thru_out_ctrl`` equal ``thru_in_data`` and ``thru_in_ctrl`` delayed by two ``thru_clk`` cycles. After ``thru_rst_n``, ``thru_out_ctrl`` is 0 until the first word after reset has passed both stages.

Spans of timestamps and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timestamps are 32 bits and wrap every 2\ :sup:`32` sample periods (143.2 s), and the histogram's epoch wraps every 2\ :sup:`20` epochs. Each comparison below gives the intended result over the span shown. The last column gives what happens past that span and how often it can occur in normal running. The classifier's interval rule is given in `Classifier`_.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Comparison
     - Holds while
     - Past that span
   * - Pulse width in the partition (end minus start, saturated at 65,535)
     - the pulse is shorter than 2\ :sup:`32` sample periods
     - A pulse of 143.2 s or longer reports its length modulo 2\ :sup:`32`, which can look like a short pulse. It needs a signal that stays above ``PULSE_LO`` for that long. The partition is not changed in C0.
   * - Merge join and close by gap (sign of the 32-bit difference)
     - the timestamps compared are less than 2\ :sup:`31` apart
     - Never passed. A descriptor that would stretch a merged pulse past 2\ :sup:`31` opens a new one, and an open merged pulse closes ``MERGE_GAP`` after its end.
   * - Merged width *E* - *S*, MERGED event width, alert width
     - always, since *E* - *S* < 2\ :sup:`31`
     - The MERGED event's start field holds bits [27:0] and wraps every 8.9 s, so the receiver must extend it.
   * - Classifier width range
     - always
     - A *W* of 65,535 may be saturated. Its start can lie anywhere before *T*, which `Classifier`_ allows for.
   * - Classifier interval *d* = *S* - *T*
     - C0: the last count is less than 2\ :sup:`32` - 2\ :sup:`18` sample periods old. A0 and B0: less than 2\ :sup:`31`.
     - See `Classifier`_. In C0 a coincident window of at most 10.9 ms and a window of at most 2.2 ms that continues the old count, each once every 143.2 s after the last count. In A0 and B0 the pattern is blind for up to 71.6 s in every 143.2 s of quiet, and has the same 2.2 ms window.
   * - Interval search difference to an earlier record
     - the earlier record is less than 2\ :sup:`32` sample periods older
     - A record 143.2 s or more older gives the difference modulo 2\ :sup:`32`, which adds one count to a bin if it falls below 256 << ``PRI_SHIFT``. That needs fewer than ``PRI_DEPTH`` merged pulses in 143.2 s, and each such pair gives a single count.
   * - Histogram epoch tag (20-bit equality)
     - C0: always, since every wrap of the epoch clears the histogram. A0 and B0: the bin was written less than 2\ :sup:`20` epochs ago, or has been written since.
     - Never passed in C0 (`Histogram clear`_). A0 and B0: a bin left unwritten for exactly 2\ :sup:`20` epochs reads its old count again for one epoch, so a single new difference can bring it to ``PRI_PEAK`` and enter the candidate table. At the reset ``PRI_EPOCH`` that is an epoch of 35 ms once every 10.2 h for each bin. At a ``PRI_EPOCH`` of 1 it is one sample period once every 35 ms.
   * - Candidate table age
     - always
     - An entry of an older epoch is replaced before a current one and stays valid for matching, as `Interval search`_ states. Among older entries the lowest index is replaced first, not the oldest.
   * - ``CNT_MERGED`` as the history write address
     - C0: always, since the low byte keeps counting once the counter is full. A0 and B0: fewer than 2\ :sup:`32` merged pulses since the last core reset or clear.
     - A0 and B0: the counter saturates, every later record is written to address 255, and new pulses are paired only with the frozen records below it, so the histogram no longer sees new intervals. That takes 11.9 h at 100,000 merged pulses a second and 119 h at 10,000. Clearing ``CNT_MERGED`` before it reaches 2\ :sup:`31` avoids it, at the cost of the differences between the records before and after each clear and of the differences that the queued starts have not yet formed. Never passed in C0 (`Top registers`_).

The other comparisons (``PULSE_MINW``, the candidate windows of ``PRI_TOL``, the epoch period count and the number of earlier records) are exact for every value. In A0 and B0 the epoch tag and ``CNT_MERGED`` rows can lose or invent a DFS alert after hours of normal running, since the candidate table feeds the classifier. C0 corrects both. The two windows of the classifier row remain in every revision, and the interval search row adds single counts, which reach ``PRI_PEAK`` alone only when it is 1.

Top registers
-------------

Offsets are from 0x0000. RW registers reset to the value given. Counters are 32 bits, saturate at 0xFFFFFFFF and are cleared by a write of any value. In C0, ``CNT_MERGED`` is the exception: its low byte is the next write address of the merged history, so when the counter would pass 0xFFFFFFFF its upper 24 bits stay set and its low byte carries on from 0x00. It then reads 0xFFFFFF00 to 0xFFFFFFFF and no longer gives the number of merged pulses, and software that takes differences of it must allow for the step from 0xFFFFFFFF to 0xFFFFFF00. In a cycle in which a write and a hardware event meet on the same register, the write is applied first and then the event: a counter becomes the amount counted in that cycle (1 for most counters, up to 4 for ``CNT_ALERT`` and ``CNT_ALERT_OVF``, and up to 16 for ``CNT_DIFF_DROP``, which counts a dropped start's remaining differences at once), and a W1C flag stays set if it was set in that cycle.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x43584401
     -
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x7
     - [0] merge enable, [1] classifier enable, [2] interval search enable, [3] MERGED events enable, [4] ``CAND_BYPASS``
   * - 0x0008
     - ``TIMESTAMP``
     - RO
     - 0
     - current ``ts_count``
   * - 0x000C
     - ``MERGE_GAP``
     - RW
     - 8
     - [15:0] sample periods
   * - 0x0010
     - ``PRI_CFG``
     - RW
     - 0x0004_0080
     - [3:0] ``PRI_SHIFT``, [8:4] ``PRI_DEPTH`` (1 to 16), [27:16] ``PRI_PEAK``
   * - 0x0014
     - ``PRI_EPOCH``
     - RW
     - 0x0010_0000
     - sample periods per epoch
   * - 0x0018
     - ``PRI_TOL``
     - RW
     - 2
     - [15:0] sample periods
   * - 0x001C
     - ``STATUS``
     - W1C
     - 0
     - [0] alert overflow, [1] difference dropped, [2] merged pulse closed early, [3] event dropped at the top
   * - 0x0020
     - ``CNT_ALERT``
     - counter
     - 0
     - alerts raised
   * - 0x0024
     - ``CNT_ALERT_OVF``
     - counter
     - 0
     - alerts dropped at the east queue
   * - 0x0028
     - ``CNT_DIFF_DROP``
     - counter
     - 0
     - differences dropped
   * - 0x002C
     - ``CNT_MERGED``
     - counter
     - 0
     - merged pulses closed
   * - 0x0030
     - ``CNT_DESC``
     - counter
     - 0
     - descriptors received
   * - 0x0034
     - ``EPOCH``
     - RO
     - 1
     - current epoch
   * - 0x0040 + 16 *p*
     - ``PAT_WIDTH``
     - RW
     - 0
     - [15:0] least width, [31:16] greatest width
   * - 0x0044 + 16 *p*
     - ``PAT_PRI``
     - RW
     - 0
     - [15:0] ``PRI_MIN``, [31:16] ``PRI_MAX``
   * - 0x0048 + 16 *p*
     - ``PAT_COUNT``
     - RW
     - 0
     - [7:0] pulses needed, [31] enable
   * - 0x004C + 16 *p*
     - ``PAT_STATE``
     - RO
     - 0
     - [7:0] current count *n*
   * - 0x0080 + 4 *i*
     - ``CAND``
     - RO
     - 0
     - candidate *i*: [15:0] interval, [27:16] count, [31] valid
   * - 0x0800 + 4 *b*
     - histogram
     - RO
     -
     - bin *b*: [11:0] count (0 when the tag is stale), [31:12] stored tag
   * - 0x1000 + 16 *r* + 4 *w*
     - merged history
     - RO
     -
     - record *r*, word *w*: 0 start, 1 end, 2 [15:0] mask, 3 [11:0] peak

``CNT_HIST_WPTR`` is not provided: the merged history is a ring whose next write address is ``CNT_MERGED`` modulo 256. A write to ``CNT_MERGED`` restarts the ring at address 0, and a merged pulse that closes in the cycle of that write is written at address 0, so ``CNT_MERGED`` then reads 1.

Top RAM access order
~~~~~~~~~~~~~~~~~~~~

The histogram and the merged history are single-port. Hardware has priority. A software read waits for a cycle that hardware does not use, and is given one within 64 cycles, because the interval search, the 256-cycle clear included, leaves a free cycle after at most 32 busy cycles whenever software is waiting. A histogram read also waits until no update of a bin is pending. A read returns the word as it is in the cycle the read is made, so a bin read that waits behind an update returns the updated count. A histogram read made during a clear can return a bin's count from before the clear.

Partition registers
-------------------

Offsets are ``cfg_addr`` values. The same counter and W1C rules apply as at the top.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     -
     - [7:0] ``LANES``, [15:8] job budget *B*, [31:16] 0xC5D0
   * - 0x004
     - ``CTRL``
     - RW
     - 0x7F
     - [0] intake, [1] STF, [2] correlator, [3] pulse detector, [4] STF events, [5] SYNC events, [6] PULSE events
   * - 0x008
     - ``DSP``
     - RW
     - 0x0603
     - [2:0] ``ENV_SHIFT``, [10:8] ``DEC_SHIFT``
   * - 0x00C
     - ``STF``
     - RW
     - 0x1008
     - [3:0] ``STF_THR``, [15:8] ``STF_HOLD`` (0 acts as 1)
   * - 0x010
     - ``CORR_THR``
     - RW
     - 0x2000
     - [15:0]
   * - 0x014
     - ``CORR_REF_EN``
     - RW
     - 0x3F
     - one bit per reference
   * - 0x018
     - ``PULSE_HI``
     - RW
     - 0x10000
     - [23:0]
   * - 0x01C
     - ``PULSE_LO``
     - RW
     - 0x8000
     - [23:0]
   * - 0x020
     - ``PULSE_MINW``
     - RW
     - 1
     - [15:0]
   * - 0x024
     - ``STATUS``
     - W1C
     - 0
     - [0] tag error, [1] correlator overrun, [2] event dropped, [3] descriptor dropped
   * - 0x028
     - ``CNT_TAG_ERR``
     - counter
     - 0
     - samples with an unexpected tag
   * - 0x02C
     - ``CNT_OVERRUN``
     - counter
     - 0
     - jobs not run
   * - 0x030
     - ``CNT_EVT_DROP``
     - counter
     - 0
     - events dropped
   * - 0x034
     - ``CNT_DESC_DROP``
     - counter
     - 0
     - descriptors not sent
   * - 0x038
     - ``CNT_JOBS``
     - counter
     - 0
     - correlator jobs completed
   * - 0x03C
     - ``CNT_DEC``
     - counter
     - 0
     - decimated samples, all subchannels
   * - 0x040
     - ``CNT_SMP``
     - counter
     - 0
     - raw samples accepted
   * - 0x044
     - ``PULSE_WPTR``
     - RO
     - 0
     - [7:0] next pulse history entry
   * - 0x048
     - ``CORR_ROT``
     - RO
     - 0
     - [6:0] rotation pointer
   * - 0x800 + 8 *e*
     - pulse history
     - RO
     -
     - entry *e*: +0 descriptor bits [31:0], +4 bits [63:32]
   * - 0x1000 + 16 *w* + 4 *j*
     - reference RAM
     - RW
     - not reset
     - word *w*, bits [32*j* + 31 : 32*j*]; tap *k* of reference *r* is byte *k* mod 16 of word 8*r* + *k* / 16, with I in bits [7:4] and Q in [3:0]

The correlator's throughput in references per decimated sample is ``CNT_JOBS`` x ``LANES`` / ``CNT_DEC`` over whole batches.

Partition RAM access order
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference RAM has no write mask, so a 32-bit write reads the 128-bit word, merges the new bits and writes it back. The correlator's reads have priority and leave a free cycle at least every 16 cycles, so a software access completes within 40 cycles. A job that reads a word while software rewrites it uses the old or the new word, whichever the RAM holds in the cycle of its read, so a reference changed during a job may be tested half old and half new. Software that needs a clean change clears the reference's bit in ``CORR_REF_EN`` first and waits one batch.

The pulse history is written by hardware, which has priority. A software read that meets a write waits one cycle, and then reads the entry as written.

The two history banks are used by hardware alone and have no software window.

Disabled units
~~~~~~~~~~~~~~

While ``CTRL`` [0] is 0, samples are still taken at the port and paced, then dropped before the tag check and ``CNT_SMP``, and every unit holds its state. Clearing ``CTRL`` [1] restarts every subchannel of the short-training detector as after reset (sums, hold counts and history warm-up). Clearing ``CTRL`` [3] in the middle of a pulse drops that pulse with no descriptor and no event. The event enables ``CTRL`` [4] to [6] are sampled when a detection is made, and a disabled source's detections are neither queued nor counted as drops.
