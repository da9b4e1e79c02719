=========================
Silverbell-EQ interface
=========================

Silverbell-EQ takes bursts of two-branch samples on an AXI4-Stream input and returns one packet of
decisions per decoded burst on an AXI4-Stream output, both on ``core_clk``. An AHB-Lite slave on
``fabric_clk`` holds the settings, the status and the burst counters. The decision values are those
of the reference model (``silverbell_model``), and the processing behind them is described in
*Silverbell-EQ specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 13 52

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock, 7.5 ns
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - Core reset, active low, synchronized inside on both edges
   * - ``fabric_clk``
     - 1
     - in
     -
     - Fabric clock, 15 ns, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - 1
     - in
     - ``fabric_clk``
     - Fabric reset, active low, asserted asynchronously, released synchronously
   * - ``s_axis_tdata``
     - 48
     - in
     - ``core_clk``
     - Sample: branch 0 I [11:0], branch 0 Q [23:12], branch 1 I [35:24], branch 1 Q [47:36],
       signed
   * - ``s_axis_tuser``
     - 4
     - in
     - ``core_clk``
     - Training code [2:0] (0 to 7) and modulation [3] (0 = 16QAM, 1 = 32QAM), read on the first
       beat of a burst only
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``core_clk``
     - Sample valid
   * - ``s_axis_tlast``
     - 1
     - in
     - ``core_clk``
     - Last beat of the burst
   * - ``s_axis_tready``
     - 1
     - out
     - ``core_clk``
     - Block accepts the beat
   * - ``m_axis_tdata``
     - 24
     - out
     - ``core_clk``
     - Decision word
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``core_clk``
     - Decision valid
   * - ``m_axis_tlast``
     - 1
     - out
     - ``core_clk``
     - Last decision of the packet (symbol period 0)
   * - ``m_axis_tready``
     - 1
     - in
     - ``core_clk``
     - Receiver accepts the decision
   * - ``ahb_hsel``
     - 1
     - in
     - ``fabric_clk``
     - Slave select
   * - ``ahb_haddr``
     - 8
     - in
     - ``fabric_clk``
     - Byte address
   * - ``ahb_htrans``
     - 2
     - in
     - ``fabric_clk``
     - Transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - ``fabric_clk``
     - Write (1) or read (0)
   * - ``ahb_hsize``
     - 3
     - in
     - ``fabric_clk``
     - Transfer size, only word (2) is accepted
   * - ``ahb_hwdata``
     - 32
     - in
     - ``fabric_clk``
     - Write data
   * - ``ahb_hready``
     - 1
     - in
     - ``fabric_clk``
     - Previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``fabric_clk``
     - Transfer done
   * - ``ahb_hresp``
     - 1
     - out
     - ``fabric_clk``
     - 0 = OKAY, 1 = ERROR
   * - ``ahb_hrdata``
     - 32
     - out
     - ``fabric_clk``
     - Read data
   * - ``scan_mode``
     - 1
     - in
     - static
     - Test mode, 0 in mission mode
   * - ``scan_en``
     - 1
     - in
     - static in func
     - Scan shift enable, also opens the clock gates
   * - ``scan_in``
     - 8
     - in
     - shift clocks
     - Chain inputs (chain 7 starts in the ``fabric_clk`` domain)
   * - ``scan_out``
     - 8
     - out
     - shift clocks
     - Chain outputs (all chains end in the ``core_clk`` domain)

Every input is read except ``ahb_hwdata[31:8]`` and ``ahb_htrans[0]`` (SEQ is taken as NONSEQ). No
port accepts a transfer while the logic behind it is in reset.


Sample stream
=============

A burst is the sequence of beats up to and including the beat with ``s_axis_tlast`` high. Beat n
is symbol period n, counting from 0. TUSER and the settings (ENABLE, RELIABILITY_SHIFT and
NOISE_FLOOR) are captured on the first beat and stay with the burst until its last decision, so a
later register write never affects a burst that has started.

The block holds two input buffers and fills them in turn (A, B, A, ...). A dropped burst does not
take a turn, so the burst after it goes into the same buffer, which is free as soon as the dropped
burst has ended. ``s_axis_tready`` follows these rules:

* It is low while the core is in reset, and after a core reset until the core holds a complete
  settings word.
* Between bursts it is high only when ENABLE is 1 and the next buffer in turn is free. A buffer is
  free once the trellis has finished the burst in it, or as soon as a dropped burst in it has ended.
* Once the first beat of a burst has been accepted, it stays high up to and including the TLAST
  beat. A burst never stalls after it starts.

The burst length N decides what happens to a burst:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Beats
     - Outcome
   * - 1 to 86
     - Dropped: no decisions, BURSTS_DROPPED counts it. The burst ends before its training sequence.
   * - 87 to 160
     - Decoded with N decisions.
   * - 161 or more
     - Truncated: the first 160 samples are decoded, the rest are accepted and discarded,
       BURSTS_TRUNCATED counts it and every decision carries the truncated flag.

Every burst that ends, decoded or dropped, gets a burst number: the number of bursts that ended
before it since the last core reset, modulo 32. The first burst after a core reset has number 0.
Because a dropped burst takes a number, the decoder sees a gap in the numbers of the packets
wherever bursts were dropped.


Decision stream
===============

Each decoded burst gives one packet of N words (N at most 160), newest symbol first: the first word
is symbol period N-1 and the last, with ``m_axis_tlast`` high, is period 0. Packets leave in the
order in which their bursts arrived.

Once ``m_axis_tvalid`` is high, the word is held until ``m_axis_tready`` takes it. Backpressure
stalls the traceback, and no word is lost or repeated. The only exception is a core reset, which
can end a packet early (see the section *Resets*).

Decision word
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Content
   * - 4:0
     - Label
     - Symbol label, subset [4:3] and point within the subset [2:0], as in the label table of
       *Silverbell-EQ specification*, section *Constellations and set partition*
   * - 8:5
     - Reliability
     - Compare margin of the symbol's subset decision, 0 to 15. Always 0 for periods N-1 and N-2.
   * - 16:9
     - Index
     - Symbol period k, 0 to 159
   * - 17
     - Modulation
     - Modulation of the burst (0 = 16QAM, 1 = 32QAM)
   * - 18
     - Truncated
     - 1 if the burst had more than 160 beats
   * - 23:19
     - Burst number
     - Burst number modulo 32

Bit 2 is always 0 for 16QAM, because a 16QAM subset has four points. Every other bit carries
information for some burst.


Registers
=========

The registers are 32 bits wide at byte offsets on ``ahb_haddr``. Unlisted bits read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 16 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x53424551
     - Block identifier ("SBEQ")
   * - 0x04
     - CTRL
     - RW
     - 0x00000001
     - [0] ENABLE, [5:4] RELIABILITY_SHIFT
   * - 0x08
     - NOISE_FLOOR
     - RW
     - 0x00000010
     - [7:0] noise floor added to both covariance pivots
   * - 0x0C
     - STATUS
     - RO
     - 0x00000000
     - [0] SETTINGS_PENDING, [1] CORE_LOADED
   * - 0x10
     - BURSTS_DECODED
     - RO
     - 0x00000000
     - [15:0] packets whose TLAST word has been accepted
   * - 0x14
     - BURSTS_DROPPED
     - RO
     - 0x00000000
     - [15:0] bursts of fewer than 87 beats
   * - 0x18
     - BURSTS_TRUNCATED
     - RO
     - 0x00000000
     - [15:0] bursts of more than 160 beats
   * - 0x1C
     - LANES
     - RO
     - ``LANES``
     - [2:0] lanes of the trellis (2 by default)

.. list-table:: Fields
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - ENABLE
     - 1 lets new bursts in. With 0, ``s_axis_tready`` stays low between bursts, and bursts already
       accepted are still decoded and sent.
   * - RELIABILITY_SHIFT
     - Scales the reliability. A margin is the metric gap shifted right by 4 + RELIABILITY_SHIFT.
   * - SETTINGS_PENDING
     - 1 while a settings transfer to the core is queued or in flight.
   * - CORE_LOADED
     - 1 when the latest status from the core says that it holds a complete settings word.

The slave has no wait states. A transfer is taken when ``ahb_hsel`` and ``ahb_hready`` are high and
``ahb_htrans`` is NONSEQ or SEQ. An IDLE or BUSY transfer gets a zero-wait OKAY and changes nothing.
Only a word access (``ahb_hsize`` = 2) with ``ahb_haddr[1:0]`` = 0 to a listed offset is OKAY, and
so is a write only to a RW register. Any other transfer (narrow, misaligned, unmapped, or a write to
a RO register) gets the two-cycle ERROR response: ``ahb_hreadyout`` low with ``ahb_hresp`` high,
then both high. It changes nothing. ``ahb_hrdata`` is meaningful only in the data phase of an OKAY
read.

The counters live in the core, wrap at 2^16 and are cleared by a core reset. The fabric side shows
snapshots that the core sends continually, so a read can lag the core. A read whose address phase
starts 32 ``fabric_clk`` cycles or more after a count has last changed or a core reset has ended,
with the ``fabric_clk`` period at least the ``core_clk`` period, returns the final count. A read
never returns an older value than an earlier read, except across a reset.
BURSTS_DROPPED and BURSTS_TRUNCATED count a burst when its TLAST beat is accepted. A truncated burst
is counted in BURSTS_TRUNCATED and, once its packet has been sent, in BURSTS_DECODED.


Settings
========

A write to CTRL or NOISE_FLOOR that changes a settings bit starts a transfer of the complete
settings word {NOISE_FLOOR, RELIABILITY_SHIFT, ENABLE} to the core, or queues one if a transfer is
in flight, and the newest register values are sent next. A write that changes no bit may start a
transfer or not. The core either keeps its previous complete word or takes a new complete word,
never a mix of the two.

SETTINGS_PENDING reads 1 in a read whose address phase is in or after the data phase of such a
write, and stays 1 until the core holds the newest word. It falls within 8 ``core_clk`` plus 8
``fabric_clk`` cycles of the end of the write's data phase (180 ns at the nominal clocks), or within
16 ``core_clk`` plus 15 ``fabric_clk`` cycles (345 ns) when the write queues behind a transfer in
flight. When a read of STATUS returns SETTINGS_PENDING = 0 and CORE_LOADED = 1, the core holds
the values that the registers had when that read was made, and every burst whose first beat is
accepted after the read uses them.


Resets
======

The minimum assertion of ``core_rst_n`` is 8 ``core_clk`` cycles and 4 ``fabric_clk`` cycles, and
that of ``fabric_rst_n`` is 4 ``fabric_clk`` cycles and 4 ``core_clk`` cycles, with both clocks running (*Silverbell-EQ specification*, section *Clocks,
resets and modes*). Either reset can be asserted at any time, alone or with the other.

Core reset
----------

``core_rst_n`` passes a synchronizer of four flops, so the core sees it a few cycles late. By the
fourth ``core_clk`` edge after the pin falls (the fifth when it falls too close to an edge to be
sampled by it), ``s_axis_tready`` and ``m_axis_tvalid`` are low, ``m_axis_tlast``
and ``m_axis_tdata`` are 0, and the rest of the core is in reset. Beats accepted before that belong to a burst that is lost anyway. The
reset discards every burst in the core: the one arriving, those stored or estimated, the one in the
trellis and the one in the traceback. A packet in progress ends with ``m_axis_tvalid`` falling and
no TLAST word. The counters and the burst numbering restart at 0.

After the pin rises the core leaves reset at the fourth edge (the fifth when it rises too close to
an edge to be sampled by it), requests the settings from the fabric
and keeps ``s_axis_tready`` low until it holds them. It loads only a word that the fabric takes from
its registers after the core has left reset, so the word holds every write whose data phase ended
before the pin rose. If the registers hold ENABLE = 1, ``s_axis_tready`` rises within 17
``core_clk`` cycles plus 8 ``fabric_clk`` cycles of the pin rising (247.5 ns at the nominal clocks),
later only if the fabric is in reset. The AHB side keeps working during a core reset
and its registers keep their values. CORE_LOADED and the counters read their old values until the
first snapshot after the reset arrives.

The core cannot tell the remainder of a burst that was cut by the reset from a whole burst, so
after every core reset it discards the beats up to and including the next TLAST. The first beat of
that burst is accepted under the same rule as any first beat (ENABLE = 1 and buffer A free, which
it is after a reset). The discarded burst gets no number, no count and no decisions. The next burst
is decoded normally and has number 0. Power-up is a core reset, so the first burst after it is
discarded too.

Fabric reset
------------

A fabric reset returns every register to its reset value. While ``fabric_rst_n`` is low the slave
drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY and takes no transfer. The counter registers and
CORE_LOADED read 0 until the first snapshot after the reset arrives, after which they show the
core's counts, which a fabric reset does not clear. That first snapshot may have been taken before
the reset.

The core keeps working on its current settings. After the release the fabric sends the reset values
(ENABLE = 1, RELIABILITY_SHIFT = 0, NOISE_FLOOR = 16), and bursts that start after the core holds
them use them. Bursts that have already started keep the settings that they captured, and no
decision is lost.

The resend starts at the second ``fabric_clk`` edge after the release, never at the first, because
the word held for the core must not change while the core may still capture a request raised before
the reset. The request passes a two-flop synchronizer, and the core holds the reset values from the
third ``core_clk`` edge after that ``fabric_clk`` edge. If the core held ENABLE = 0 before the reset
and the next input buffer in turn is free, ``s_axis_tready`` therefore rises at the fourth
``core_clk`` edge after the second ``fabric_clk`` edge. A ``core_clk`` edge too close to that
``fabric_clk`` edge to sample the request (within the setup and hold window of the synchronizer's
first flop) is not counted.


Where requests meet
===================

AHB write and read of one register in consecutive cycles
   A read whose address phase is in the data phase of a write to the same register returns the
   value just written. A read followed by a write in the next cycle returns the old value. Two
   writes in consecutive cycles leave the second value.

STATUS read during a settings write
   A read of STATUS whose address phase is in the data phase of a write to CTRL or NOISE_FLOOR
   reads SETTINGS_PENDING = 1.

Settings writes in consecutive cycles
   A write to CTRL followed by a write to NOISE_FLOOR can reach the core as one word or as two. A
   burst that starts between them can get a word with the new CTRL and the old NOISE_FLOOR. To
   change both for the same burst, clear ENABLE first, wait for SETTINGS_PENDING = 0, write both
   and then set ENABLE.

Settings write while a burst is in flight
   A burst whose first beat was accepted before the write's data phase uses the old word to its
   end. A burst whose first beat is accepted after a read of STATUS that shows the transfer has
   finished uses the new word. A burst that starts in between uses either word, decided by the
   cycle in which the core takes the new one. A first beat accepted at the edge at which the core
   takes a new word, or at the next edge, is admitted under the older word's ENABLE and uses the
   new word. Clearing ENABLE during a burst does not cut it short.

Burst arriving while both input buffers are busy
   ``s_axis_tready`` stays low at the burst's first beat. The source holds the beat, as AXI4-Stream
   requires, and it is accepted once the next buffer in turn is free. Nothing is lost or
   reordered.

Decision stream stalled while bursts keep arriving
   The traceback holds its word. The trellis finishes the next burst into the other survivor bank
   and then waits for a free bank. The two input buffers then fill with bursts that wait for the
   trellis, and ``s_axis_tready`` goes low between bursts. At most four bursts are held (one in the
   traceback, one in the second bank and one in each input buffer). When ``m_axis_tready`` returns,
   every packet leaves in order, complete, with no word lost or repeated.

Counter update and AHB read
   The order is free within the snapshot lag given under *Registers*. A read returns a value that
   the counter held at some earlier time, never a mix of two values.

Core reset alone in mid-traffic
   As under *Core reset*. The AHB side is not affected.

Fabric reset alone in mid-traffic
   As under *Fabric reset*. Both streams keep running, and bursts that started before the core
   receives the reset values keep their captured settings.

Both resets together
   The outcome is that of both resets. If the two overlap, the order of assertion and release is
   free: the core ends with the registers' reset values, the counters at 0 and the numbering at 0,
   and the first burst after the core reset is discarded.

Settings transfer in flight at a reset
   At a core reset the core drops its word and reloads the registers' current values. At a fabric
   reset the core keeps its old word or takes the complete word in flight, and then receives the
   reset values. The core never holds a mix.

AHB access in the first cycle after a fabric reset
   A transfer whose address phase is in the first ``fabric_clk`` cycle after ``fabric_rst_n`` rises
   is taken. A write there is kept, and a read returns the register's value.

Burst offered in the first cycle after a core reset
   The first beat waits with ``s_axis_tready`` low until the core has left reset and loaded its
   settings. The block then accepts that burst and discards it up to its TLAST, and the burst after
   it is decoded with number 0.

Burst-number gaps
   A packet's number is one more than the previous packet's number (modulo 32), plus one for each
   burst dropped between them. A core reset restarts the numbering at 0 and the discarded burst
   takes no number, so bursts lost to a core reset show only as a restart of the numbering and a
   packet that ended without TLAST.
