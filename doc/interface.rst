..
   -----------------------------------------------------------------------------
   interface.rst    Konini-BPD ports, registers and ring packets
   -----------------------------------------------------------------------------

====================
Konini-BPD interface
====================

1 Ports
=======

Konini-BPD has a syndrome input on the west edge, a weight output on the east
edge and a configuration ring on the south edge. All ports of the block are
listed below.

=====================  =====  =====  ============  ================================================
Port                   Dir    Width  Clock         Function
=====================  =====  =====  ============  ================================================
``clk``                in     1                    Core clock, 1.0 GHz
``rst_n``              in     1      async         Core reset, active low
``syn_valid``          in     1      ``clk``       Syndrome round valid
``syn_ready``          out    1      ``clk``       Syndrome round ready
``syn_data``           in     32     ``clk``       Round tag [31:24], detector bits [23:0]
``wt_valid``           out    1      ``clk``       Weight beat valid
``wt_ready``           in     1      ``clk``       Weight beat ready
``wt_data``            out    56     ``clk``       Weight beat, see section 3
``ring_clk``           in     1                    Ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``         in     1      async         Ring reset, active low
``ring_in_valid``      in     1      ``ring_clk``  Ring input byte valid
``ring_in_data``       in     8      ``ring_clk``  Ring input byte
``ring_out_valid``     out    1      ``ring_clk``  Ring output byte valid
``ring_out_data``      out    8      ``ring_clk``  Ring output byte
``scan_en``            in     1      static        Scan shift enable, 0 in functional mode
``test_mode``          in     1      static        Test mode, 0 in functional mode
``scan_in``            in     17     both          Scan chain inputs, 0 to 15 on ``clk``, 16 on ``ring_clk``
``scan_out``           out    17     both          Scan chain outputs
=====================  =====  =====  ============  ================================================

Both handshakes on ``clk`` follow the usual valid and ready rule. A transfer
takes place at a rising edge of ``clk`` at which valid and ready are both
high. Once raised, ``wt_valid`` stays high with stable ``wt_data`` until the
transfer, except when a reset or a disable flushes the output. The ring has no
ready, so a byte on ``ring_in`` is taken in every ``ring_clk`` cycle in which
``ring_in_valid`` is high.

2 Syndrome intake
=================

Each syndrome round is one transfer on ``syn_data``. Bit ``s`` of ``[23:0]``
is the syndrome bit of stabilizer ``s`` of that round, and ``[31:24]`` is the
round tag.

While the engine is disabled, ``syn_ready`` is high and rounds are accepted
and discarded. While it is enabled, the first round accepted after the enable
is round 0. Window ``k`` (rounds ``5k`` to ``5k + 9``) is complete when its
last round is accepted. The intake then keeps a pending copy of the window
until the swap that starts the window's step takes it, so the rounds of the
next window keep arriving.

``syn_ready`` drops only while a window is pending and the next round would
complete another one. No round is lost or shifted in that case. If
``syn_valid`` is high in a cycle in which ``syn_ready`` is low for this
reason, ``STATUS.OVERRUN`` is set.

The round tag is checked as follows. The first round after an enable sets the
expected tag to its own tag plus one. Each later round whose tag differs from
the expected one sets ``STATUS.TAG_ERROR`` and counts in ``TAG_ERRORS``. The
round is used in the window as usual, and the expected tag becomes its tag plus
one (modulo 256). A skipped tag and a repeated tag are both reported this way.

3 Weight output
===============

The last iteration of each step emits one beat per group of four hyperedges,
in hyperedge order. The fields of a beat are listed below.

===========  ================================================================
Bits         Field
===========  ================================================================
9:0          Posterior of hyperedge ``base``, 10-bit two's complement
19:10        Posterior of hyperedge ``base + 1``
29:20        Posterior of hyperedge ``base + 2``
39:30        Posterior of hyperedge ``base + 3``
49:40        Base index, four times the beat number within the step
54:50        Window tag, the step number ``k`` since the enable, modulo 32
55           Last beat of the step
===========  ================================================================

A step emits ``ceil(RECORDS x LANES / 4)`` beats. Posterior fields beyond the
last hyperedge of the last beat are zero. ``wt_ready`` may be held low for any
time. The engine then stalls, and the next window waits in the intake as
section 2 describes.

4 Configuration ring
====================

4.1 Framing
-----------

The engines of the controller form a ring, each ``ring_out`` driving the next
engine's ``ring_in``. The host sends packets into the first engine and receives
them back from the last. A packet is one unbroken run of cycles with
``ring_in_valid`` high, with at least one cycle of ``ring_in_valid`` low
before the next packet. The first byte is the header.

Every engine delays every byte by exactly 16 ``ring_clk`` cycles. A byte on
``ring_in`` in cycle ``n`` leaves on ``ring_out`` in cycle ``n + 16``, changed
as described below, or is dropped (``ring_out_valid`` low in that cycle).

4.2 Header
----------

The header fields are listed below.

======  =============  ===========================================================
Bits    Field          Meaning
======  =============  ===========================================================
2:0     ``HOP``        Engines still to pass before the target engine
4:3     ``CMD``        0 register write, 1 register read, 2 store write, 3 reserved
5       reserved       Sent as 0, forwarded unchanged
6       ``ACCEPTED``   Set in a response when the request was carried out
7       ``RESPONSE``   0 for a request, 1 for a response
======  =============  ===========================================================

A request sent with ``HOP = h`` is served by the engine ``h`` places after the
host. An engine forwards a request with ``HOP`` not zero with ``HOP``
decremented. It serves a request that arrives with ``HOP = 0`` and forwards it
as a response, with ``RESPONSE`` set, ``ACCEPTED`` giving the outcome and the
other header bits unchanged. Responses pass every engine unchanged. The engines
therefore need no identity strap.

4.3 Packets
-----------

The packet formats are listed below. Multi-byte values are sent low byte first.

==================  ======  ========================================================
Command             Bytes   Contents after the header
==================  ======  ========================================================
register write      4       register address, data [7:0], data [15:8]
register read       4       register address, two bytes that the response replaces
store write         11      lane, record address, record [7:0] to record [63:56]
==================  ======  ========================================================

In the response to an accepted register read, bytes 2 and 3 carry the register
value. In every other response the bytes after the header are forwarded
unchanged.

An engine drops every byte of a run whose length is not the length of its
header's command, or whose command is 3. This applies to requests and responses
and to packets for any engine. A truncated or overlong packet is therefore
removed by the first engine that receives it, and framing recovers at the next
packet.

After its ring reset ends, an engine drops bytes until it has seen
``ring_in_valid`` low for one cycle. The input valid is tracked in a register
without reset for that purpose, so a packet that was in progress during the
reset is dropped whole and the next one is taken.

4.4 Outcome of a request
------------------------

An engine serves a request when the packet has ended, through the bridge to
the core clock domain. A packet ends at the first ``ring_clk`` edge at which
``ring_in_valid`` is low after it. The core handles each transfer that reaches it exactly
once, in a single ``clk`` cycle called the serving cycle (``xfer_valid`` high
at the core half of the bridge). In that cycle it decides the outcome and
takes the read data from the register's value, and a write or a
read-and-clear takes effect at the edge that ends the cycle. The response
carries ``ACCEPTED`` set only if all of the following hold.

- The core reset is not asserted, as seen by the ring node when the packet ends.
- The previous transfer through the bridge has completed.
- The core acknowledges the transfer before the header leaves the engine.
- The core accepts the request, as given in the table of section 5 and below.

A request that the core refuses changes nothing in the core. The core accepts a store write
only while the engine is disabled and the lane number is below ``LANES``. It
writes the record into both macros of the lane at the record address. It
accepts a register read of any address in the register table and a register
write as given there. A value out of range, a read-only or unknown address, and
a write to a configuration register or the store while the engine is enabled
are refused.

With ``clk`` at 1.0 GHz a transfer completes within 8 ``ring_clk`` cycles
after the packet ends. Two packets served by one engine are both served if the
second ends at least 9 ``ring_clk`` cycles after the first, so store writes
sent back to back with one idle cycle between them are all accepted. A packet
that ends while the previous transfer is still in progress is refused.

``clk`` must run at its rated period (1.0 ns, or 909 ps for the 1.1 GHz
grade) while a request for this engine is on the ring or in transfer. At the
rated clocks the core always acknowledges in time. A request that the core
acknowledges late, as with ``clk`` stopped, is reported refused but may still
be carried out when ``clk`` runs.

A ring reset that takes effect at the edge that ends a packet, or earlier,
drops the packet. One that takes effect later finds its transfer in progress.

A transfer that is cut by a core reset is reported refused. A store write may
then still have been carried out. A read of an alias may have been served as
well, but the reset clears its register in any case.

5 Registers
===========

The registers are 16 bits wide. The register map of release 1.2 is listed
below. It is the map of release 1.1 with two additions, the read-and-clear
aliases at 0x13 to 0x18 and the revision field of ``IDENT``. Counters saturate
at 65,535. They are cleared when ``ENABLE`` changes from 0 to 1 and by a read
of their alias.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - read, write
     - 0x0000
     - [0] ``ENABLE``. Always writable. A write takes bit 0 of any value.
       Other bits read 0
   * - 0x01
     - ``ITERATIONS``
     - read, write
     - 16
     - [4:0] iterations per step, 1 to 16. Writable only while disabled
   * - 0x02
     - ``RECORDS``
     - read, write
     - 256 (204 at ``LANES = 5``)
     - [8:0] records per lane, 1 to 256, with ``RECORDS x LANES`` at most
       1,024. Writable only while disabled. The reset value is the largest
       in range
   * - 0x03
     - ``STATUS``
     - read
     - 0x0000
     - [0] ``ENABLED``, [1] ``PRIMED``, [2] ``TAG_ERROR``, [3] ``OVERRUN``,
       [4] ``STEP_BUSY``, [5] ``WINDOW_PENDING``
   * - 0x04
     - ``TAG_ERRORS``
     - read
     - 0
     - Rounds with an unexpected tag
   * - 0x05
     - ``STEPS``
     - read
     - 0
     - Steps whose last beat was accepted
   * - 0x06
     - ``CONFLICT_CYCLES``
     - read
     - 0
     - Stall cycles caused by bank conflicts
   * - 0x07
     - ``ITERATION_CYCLES``
     - read
     - 0
     - Longest iteration that is not the last of its step, in ``clk`` cycles
       from its first record read to the first record read of the next. The
       first record read of a step's last iteration may wait for
       backpressure, and that wait counts in the iteration before it
   * - 0x08
     - ``BACKPRESSURE_CYCLES``
     - read
     - 0
     - Stall cycles caused by the weight output. At ``LANES = 5`` this
       includes the hold of the last iteration for surplus posteriors
   * - 0x0F
     - ``IDENT``
     - read
     - 0x4B10 + ``LANES``
     - [15:8] 0x4B, [7:4] revision, [3:0] ``LANES``. The revision is 1 in
       release 1.2 and 0 in release 1.1
   * - 0x13
     - ``STATUS`` alias
     - read and clear
     - 0x0000
     - Reads as ``STATUS``. Clears ``TAG_ERROR`` and ``OVERRUN``
   * - 0x14
     - ``TAG_ERRORS`` alias
     - read and clear
     - 0
     - Reads as ``TAG_ERRORS`` and clears it
   * - 0x15
     - ``STEPS`` alias
     - read and clear
     - 0
     - Reads as ``STEPS`` and clears it
   * - 0x16
     - ``CONFLICT_CYCLES`` alias
     - read and clear
     - 0
     - Reads as ``CONFLICT_CYCLES`` and clears it
   * - 0x17
     - ``ITERATION_CYCLES`` alias
     - read and clear
     - 0
     - Reads as ``ITERATION_CYCLES`` and clears it
   * - 0x18
     - ``BACKPRESSURE_CYCLES`` alias
     - read and clear
     - 0
     - Reads as ``BACKPRESSURE_CYCLES`` and clears it

Writes to ``ITERATIONS`` and ``RECORDS`` are checked against the range on
all 16 bits, so a write with a bit set above the field is refused.

The ``STATUS`` bits mean the following. ``ENABLED`` follows ``CONTROL.ENABLE``.
``PRIMED`` is set when the priming pass after the latest enable has ended,
and stays set through a disable until the next enable. A disable during the
priming pass leaves ``PRIMED`` clear.
``TAG_ERROR`` and ``OVERRUN`` are sticky until the next enable or a read of
0x13. ``STEP_BUSY`` is set from the swap that starts a step until the step's
last beat is accepted, or until the engine is disabled. ``WINDOW_PENDING``
shows the intake's pending copy.

With ``LANES = 4``, ``IDENT`` reads 0x4B14 in release 1.2 and 0x4B04 in
release 1.1, so a host can tell whether the aliases exist.

Reads of 0x03 to 0x08 have no side effect. A read of an alias returns the
value that a read of its register returns in the same serving cycle, and
clears the register at the edge that ends that cycle. The ``STATUS`` alias
clears only ``TAG_ERROR`` and ``OVERRUN``. Its other bits are not stored in
the register and do not change. An event in the serving cycle is not in the
value read and is kept after the clear, so periodic reads of a counter's alias
count every event once as long as the counter does not saturate between two
reads. The aliases are read-only and are served whether the engine is enabled
or not. A write to 0x13 to 0x18 is refused, as it was in release 1.1, in
which these addresses were unmapped.

Where clears and an event meet on one register in one ``clk`` cycle, the core
reset takes precedence over the clear of a rising ``ENABLE``, which takes
precedence over the clear of an alias read. Only the alias clear keeps an
event of its cycle, as described above. The rising ``ENABLE`` clears in the
cycle after the serving cycle of the ``CONTROL`` write that raised it.
Section 8 gives the outcome of each case.

6 Enable and disable
====================

Writing ``ENABLE = 1`` while disabled starts the engine. It clears the next
check state of every detector, runs the priming pass, starts counting rounds
from 0 and clears the counters and sticky bits.

Writing ``ENABLE = 0`` while enabled stops the engine at once. The records in
flight are dropped, the intake's window and pending copy are cleared, and the
weight output is flushed. The output sees the cleared ``ENABLE`` one cycle
after the edge that ends the serving cycle of the write. ``wt_valid`` is still
high in that cycle, and a beat taken at the edge that ends it is flushed and
not counted in ``STEPS``. The store keeps its records. Their messages may belong to an unfinished iteration, which
the next priming pass overwrites. The counters keep their values.

7 Resets
========

Each reset port is asynchronous and active low. Its synchronizer asserts the
reset in its domain on the second or third rising clock edge after the port
falls, and releases it on the fourth or fifth edge after the port rises. Both
clocks must run while a reset is asserted. Outside a reset, ``ring_clk`` may
stop while no packet is in the engine and no transfer is in progress, and
``clk`` must run as section 4.4 gives. The effect of each reset, and its
minimum length, are listed below.

=================  ==========  =================================================================
Reset              Minimum     Effect
=================  ==========  =================================================================
``rst_n``          100 ns      Clears the pipeline, intake, weight output, registers and the core
                               half of the bridge. The engine is disabled. ``syn_ready`` and
                               ``wt_valid`` are low from the edge at which the reset takes effect
                               until it is released. The store keeps its records. The ring keeps
                               forwarding, and every request served by this engine is refused
                               until the ring node sees the release, at most about 47 ns after
                               ``rst_n`` rises at 1.0 GHz (section 8)
``ring_rst_n``     100 ns      Clears the ring node and the ring half of the bridge. Bytes in the
                               node are lost and ``ring_out_valid`` is low from the edge at which
                               the reset takes effect until it is released. The core keeps
                               running. A transfer in progress is abandoned. A write that the core
                               already performed stays, and so does the clear of an alias read
                               that the core already served
both               100 ns      As each alone
=================  ==========  =================================================================

The minimum lengths cover the synchronizers, the one-cycle flush of the
pipeline, and the bridge, whose other half must see the reset to finish or
refuse a transfer. No port accepts a transfer while the logic behind it is in
reset. The first transfer after a reset ends is accepted as soon as the
respective ready is high, or for the ring, in the first packet that starts
after the release with ``ring_in_valid`` low before it.

8 Order of simultaneous requests
================================

The outcome where requests meet on one resource is listed below.

======================================================  ======================================================
Case                                                    Outcome
======================================================  ======================================================
Two or more slots of one group on one bank              Served in slot order, one per cycle at G1 and at S1.
                                                        The pipeline holds meanwhile. Results are unchanged
Two slots of one record on one detector                 Both read the same current state and both merge.
                                                        The reference model does the same
Store or configuration write while enabled              Refused, nothing changes
``CONTROL`` write while enabled                         Accepted. ``ENABLE = 0`` stops the engine at once
Register read while enabled                             Accepted, value of the serving cycle (section 4.4)
A window completes while the previous one is pending    Cannot happen. ``syn_ready`` is held low instead and
                                                        ``OVERRUN`` is set
A round arrives while the engine is disabled            Accepted and discarded
Skipped or repeated round tag                           Round used, ``TAG_ERROR`` set, ``TAG_ERRORS`` counts
Packet for this engine while its bridge is busy         Refused
Packet for this engine during a core reset              Refused
Ring reset in the middle of a packet, or taking         That packet is dropped whole at this engine. The next
effect at the edge that ends it                         engine drops the truncated part it received
Ring reset that takes effect after the edge that        The transfer is in progress and is abandoned
ends a packet for this engine                           (section 7)
Core reset in the middle of a step                      Step abandoned, ``wt_valid`` low, engine disabled
``wt_ready`` low during the last iteration              Pipeline stalls. Beats keep their order and count
0x13 read, tag error or overrun in the serving cycle    Value read is from before the event. A sticky bit
                                                        whose event falls in that cycle stays set, and the
                                                        other is cleared
0x14 read, tag error in the serving cycle               Value read is from before the event. ``TAG_ERRORS``
                                                        reads 1 afterwards
0x15 read, last beat of a step accepted in the          Value read is from before the event. ``STEPS`` reads
serving cycle                                           1 afterwards
0x16 read, conflict stall in the serving cycle          Value read is from before the event.
                                                        ``CONFLICT_CYCLES`` reads 1 afterwards
0x17 read, an iteration ends in the serving cycle       Value read is from before the event.
                                                        ``ITERATION_CYCLES`` then holds that iteration's
                                                        length, whether or not it exceeds the value cleared
0x18 read, backpressure stall in the serving cycle      Value read is from before the event.
                                                        ``BACKPRESSURE_CYCLES`` reads 1 afterwards
Alias read and the clear of a rising ``ENABLE`` in one  The enable clear takes precedence. The two never meet
cycle                                                   through the ring, because the enable clears in the
                                                        cycle after the serving cycle of the ``CONTROL``
                                                        write and the bridge serves one transfer at a time
Alias read for this engine during a core reset          Refused, and the read clears nothing. The reset has
                                                        already cleared every counter and sticky bit
Alias read cut by a core reset                          Reported refused. The register is cleared by the
                                                        reset, whether or not the core served the read
Alias read just after a core reset ends                 Refused, clearing nothing, while the ring node still
                                                        sees the core in reset. The core half signals its
                                                        release one ``clk`` cycle after its synchronizer
                                                        releases, through a two-flop synchronizer on
                                                        ``ring_clk``: about 47 ns after ``rst_n`` rises at
                                                        worst at 1.0 GHz, with one ``ring_clk`` cycle for a
                                                        first stage that resolves late. A request whose
                                                        packet ends at the sixth ``ring_clk`` edge after
                                                        ``rst_n`` rises, or later, is served as usual
Ring reset in the middle of an alias read packet, or    That packet is dropped whole and nothing is cleared
taking effect at the edge that ends it
Ring reset during the transfer of an alias read, or     The core serves the read and the register stays
while its response leaves the engine                    cleared, but the value is lost. The response is
                                                        dropped, or cut short and dropped by the next engine
Alias read just after a ring reset ends                 Served as usual in the first packet that starts
                                                        after the release with ``ring_in_valid`` low
                                                        before it. A packet in progress at the release is
                                                        dropped whole and clears nothing
======================================================  ======================================================
