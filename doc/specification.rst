..
   -----------------------------------------------------------------------------
   specification.rst    Konini-BPD block specification
   -----------------------------------------------------------------------------

===========================================
Konini-BPD belief-propagation weight engine
===========================================

1 Design
========

Konini-BPD computes soft weights for the matcher of a quantum error-correction
controller. It runs offset min-sum belief propagation on a flooding schedule
over the detector error model of a distance-5 surface-code patch and sends one
posterior weight per fault hyperedge to the matcher at the end of every window
step. The block is hardened in ASAP7 as one flat macro that runs at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C), and from release 2.0 also at a 1.1 GHz
grade. The controller places eight copies, one
per logical patch, on a shared configuration ring.

The top module and the sign-off level are both named ``konini_bpd``. The
sizing parameter ``LANES`` selects the number of hyperedge lanes. It is 4 in
the implemented block and may be set to 5, which holds 1,280 hyperedges.
Every figure below is for ``LANES = 4`` unless stated otherwise.

The port list, the registers and the ring packets are defined in the interface
specification (``doc/interface.rst``). This document covers the algorithm,
the micro-architecture, clocking and the physical plan.

This is release 2.0, the block built again with release 1.2's function and
signed off at 1.0 GHz and at 1.1 GHz from one database (section 13).
Sections 2 to 11 describe release 1.1, section 12 the read-and-clear aliases
of release 1.2, which were made as an ECO on release 1.1's database and are
now part of the RTL.

2 Algorithm
===========

2.1 Window and detectors
------------------------

A window holds ten syndrome rounds of 24 detectors. Detector ``s`` of window
round ``r`` has index ``24r + s`` (0 to 239). Window round 0 is the oldest
round of the window. Within a round the stabilizers are numbered row by row as
they lie on the rotated lattice, with X and Z types interleaved. The
conflict-free record order of the workload depends on that order.

Indices 240 to 255 exist in the check-state register file. Their syndrome bit
is always 0, and filler records may point at them.

Window ``k`` holds rounds ``5k`` to ``5k + 9``, counted from the first round
accepted after the engine is enabled. Window 0 is complete when the tenth round
is accepted, and each later window is complete five rounds after the one
before. A step processes one complete window. It runs ``ITERATIONS``
iterations (1 to 16, 16 after reset) and emits the posteriors of its last
iteration.

2.2 Number formats
------------------

All quantities use a 0.5-nat LSB and saturate. The formats are listed below.

==========================  ================================  ====================
Quantity                    Format                            Range
==========================  ================================  ====================
prior                       6-bit unsigned                    0 to 63
message (both directions)   6-bit sign-magnitude              -31 to 31
posterior                   10-bit two's complement           -120 to 183 reached
check state                 syndrome, parity, min1, min2      1 + 1 + 5 + 5 bits
==========================  ================================  ====================

In a message, bit 5 is the sign and bits 4 to 0 the magnitude. Zero is always
encoded as positive (bit 5 clear). The offset of the min-sum rule is one LSB.

2.3 Per-edge update
-------------------

Each detector holds its syndrome bit and two check states, the current one and
the next one. Each check state is a sign parity and the two smallest message
magnitudes, ``min1 <= min2``. In each iteration every hyperedge ``v`` with
prior ``P``, detectors ``c[j]`` and stored messages ``m[j]`` (``j`` from 0 to
the degree ``k`` minus 1, ``k`` from 1 to 4) is processed as follows.

1. ``M = min2(c[j])`` when ``|m[j]| = min1(c[j])``, else ``M = min1(c[j])``
   (current state).
2. The check-to-variable magnitude is ``q[j] = max(0, M - 1)``.
3. Its sign is ``syndrome(c[j]) xor parity(c[j]) xor sign(m[j])``. A zero
   magnitude is positive.
4. The posterior is ``L = P + q[0] + ... + q[k-1]`` with the signs applied.
   With ``P <= 63`` and ``|q[j]| <= 30`` it lies within -120 to 183, so the
   10-bit saturation never acts and no clamp is built. The reference model
   asserts the range.
5. The new message is ``n[j] = sat6(L - q[j])``, saturated to -31 to 31.
6. ``n[j]`` is written back into the record, and merged into the next state
   of ``c[j]``.

A merge of a message with magnitude ``a`` and sign ``b`` into a check state
sets ``parity = parity xor b``. If ``a < min1``, then ``min2 = min1`` and
``min1 = a``. Otherwise, if ``a < min2``, then ``min2 = a``. A merge of a
magnitude equal to ``min1`` therefore leaves ``min1 = min2``.

Slots at or beyond the degree (``j >= k``) request no detector, add nothing
to the posterior, merge nothing and write a zero message.

2.4 Swap, initial messages and the priming pass
-----------------------------------------------

A swap copies the next state of every detector into its current state and
clears the next state to parity 0 and ``min1 = min2 = 31``. The swap that
starts a step also loads the syndrome bits of the step's window.

The initial message of an edge is ``+min(P, 31)``. The last iteration of a
step writes back and merges the initial messages instead of the new ones, so
that the next step starts from the right state without an extra pass. It ends
without a swap. The swap that starts the next step waits until that step's
window is complete.

Each time the engine is enabled it first clears the next state of every
detector (parity 0, ``min1 = min2 = 31``), and then runs a priming pass. The
priming pass reads every record, writes back its initial messages and merges
them into the next state. It emits nothing. The clear makes a re-enabled
engine independent of any state left by an earlier run or by a change of the
priors while disabled.

The sequence after an enable is therefore: clear, priming pass, then for each
window ``k``: wait for the window, swap with syndrome load, ``ITERATIONS``
iterations separated by swaps, and the output of the last iteration.

2.5 Bit exactness
-----------------

The output beats depend only on the records, the register settings and the
syndrome rounds. Stalls from bank conflicts, from the matcher's ``wt_ready``
and from the ring change the timing only. The reference model
(``model/bpd_model.py``) implements sections 2.1 to 2.4 and is bit-exact to the
RTL.

3 Records
=========

A record is one 64-bit word of the hyperedge store. Its fields are listed
below.

=========  ======================================================
Bits       Field
=========  ======================================================
5:0        prior ``P``
13:6       detector index of slot 0
21:14      detector index of slot 1
29:22      detector index of slot 2
37:30      detector index of slot 3
43:38      message of slot 0
49:44      message of slot 1
55:50      message of slot 2
61:56      message of slot 3
63:62      degree minus one
=========  ======================================================

A detector index selects bank ``index[3:0]`` and entry ``index[7:4]``. The
write-back copies the prior, the four indices and the degree unchanged and
replaces the four messages.

``RECORDS`` (1 to 256, with ``RECORDS x LANES`` at most 1,024) is the number
of addresses in use in every lane. Hyperedge ``LANES x a + l`` is the record
at address ``a`` of lane ``l``. A filler record, used to complete a
conflict-free schedule, has prior 0, degree 1 and one of the unused detectors
240 to 255. The matcher ignores the weights of filler hyperedges.

4 Units
=======

The design is split into the modules below, one per file in ``rtl/``. Vendor
cells sit behind the four wrappers at the end of the table.

==========================  ===================================================
Module                      Function
==========================  ===================================================
``konini_bpd``              Top level, wiring, clock gates, reset synchronizers
``bpd_sequencer``           Step and iteration counters, record address,
                            clear and priming pass, iteration barrier,
                            registered stall and swap fan-out
``bpd_syndrome_intake``     West handshake, 240-bit window of the last ten
                            rounds, pending copy of a completed window, round
                            tag check
``bpd_edge_store``          Per lane. Ping-pong pair of 256x64 SRAMs with a
                            two-word read skid and the store load port
``bpd_lane``                Per lane. Record decode, check-to-variable
                            messages, posterior, new messages, write-back
                            record
``bpd_conflict_detector``   Pairwise bank compare of the 16 slots, per-bank
                            counts
``bpd_gather_crossbar``     Bank gather ports to slots
``bpd_scatter_crossbar``    Slots to bank merge ports, one slot per bank per
                            cycle in slot order
``bpd_check_bank``          16 instances. State of 16 detectors, one gather
                            port, one read-merge-write port, swap, clear and
                            syndrome load
``bpd_weight_output``       East handshake, skid buffer, beat packing, window
                            tag
``bpd_ring_node``           Ring clock domain. Framing, forwarding, hop-count
                            decode, packet assembly and response
``bpd_ring_bridge``         Four-phase request and acknowledge between
                            ``ring_clk`` and ``clk``
``bpd_config``              Control and status registers, store load port
``bpd_sram_256x64``         Wrapper of ``fakeram_256x64``
``bpd_clock_gate``          Wrapper of the ICG cell
``bpd_sync``                Two-flop synchronizer of non-scan flops
``bpd_reset_sync``          Reset synchronizer with registered assertion
==========================  ===================================================

5 Pipeline
==========

5.1 Stages
----------

In each cycle the lanes issue the records at one address, so ``4 x LANES``
edge slots move together as a group. Slot ``4l + j`` is position ``j`` of
lane ``l``. The stages are listed below. Registers of a stage carry its name
as a prefix (``g2_``, ``c1_`` and so on).

=====  ========================================================  ==========================
Stage  Work                                                      Registered at
=====  ========================================================  ==========================
F1     Record address and read enable                            SRAM inputs
F2     SRAM read (218 ps typical, plus 10% derate)               two-word read skid
F3     Slot decode, pairwise bank compare, per-bank counts       bank request register
G1     Bank gather port, 16:1 entry read                         bank gather register
G2     Gather crossbar, ``min1`` compare, decremented select     slot register in the lane
C1     Check-to-variable signs, posterior sum                    lane
C2     New messages, write-back record, posterior to output      write SRAM inputs, output
S1     Scatter crossbar, slot to bank                            bank merge register
M1     Read-merge-write of the next state in one cycle           check state
=====  ========================================================  ==========================

5.2 Iteration timing
--------------------

The lanes read one macro of their pair and write the other during an
iteration, and the two swap roles at every iteration. F1 of the next iteration
starts in the cycle after the last C2 write of the current one, because the
macro just written is the one read next. Counted in cycles without a stall, the
first record of an iteration is in F1 at cycle 0 and the last at
``RECORDS - 1``. The last write is at cycle ``RECORDS + 5``, the last merge at
``RECORDS + 7`` and the next F1 at ``RECORDS + 6``. The swap falls in the
cycle ``RECORDS + 8``, between the last merge and the first G1 of the next
iteration at ``RECORDS + 9``. An iteration is therefore ``RECORDS + 6``
cycles, 262 for a full window, against a limit of 264. No macro is read and
written in the same cycle, and the RTL asserts it.

The swap, and the clear before a priming pass, are decoded one cycle ahead and
replicated per bank column. They take effect in cycle 2 of the pass that
follows, counted like F1 above, which is before its first G1.

5.3 Bank conflicts
------------------

F3 compares the bank numbers of all slot pairs and counts how many slots of
the group hit each bank. The count travels with the group. A group whose
largest count ``n`` exceeds 1 stays in G1 for ``n`` cycles. In each of them
every bank serves the lowest-numbered slot that still waits for it, and the
served slot's result is kept in its gather hold register at G2. F1 to G1 hold
for the ``n - 1`` extra cycles, and the stages behind G1 run on with empty
cycles, because the bank gather registers still feed the group ahead when the
first extra read lands.

The same group serves its merges again at S1, where every bank takes one slot
per cycle in slot order from per-slot pending flags. F1 to C2 hold for the
``n - 1`` extra cycles. S1 and M1 never hold, and a served slot clears its
pending flag, so no merge repeats. Merges commute, so the serve order changes
no result.

5.4 Stalls
----------

Every stall is registered. A stall register output reaches the pipeline
registers it holds, and the SRAM enables, in the next cycle, through
clock-gate enables and replicated stall registers (one per lane and one per
bank column). The stall causes are a group that still has slots to serve in G1
or in S1, and backpressure from the weight output. The check-state write ports
see a stall only through the swap and the clear, which wait for a cycle of the
pass that is not held.

One SRAM read is still in flight when a stall lands, and a disabled macro does
not hold its output, so each lane keeps that word in the second entry of its
two-word read skid.

The weight output requests the backpressure stall from the occupancy of its
skid buffer and the beat it takes in the same cycle, never from ``wt_ready``
directly. The buffer has three entries at ``LANES = 4`` and four at
``LANES = 5``, because beats keep arriving until the registered stall lands.
Backpressure holds the pipeline only in the last iteration of a step, the one
that emits posteriors. The sequencer, its counters, the swap and the clear hold
while the front of the pipeline is stalled, so a stall shifts the timing and
changes no result.

The replicated stall and swap registers carry the ``keep`` attribute, one
register per ``always`` block, so that synthesis does not merge them.

5.5 Weight output
-----------------

During the last iteration of a step, C2 passes the posteriors of each address
to the weight output. It packs them into dense beats of four posteriors in
hyperedge order, so that beat ``b`` holds hyperedges ``4b`` to ``4b + 3`` and
carries base index ``4b``. A step emits ``ceil(RECORDS x LANES / 4)`` beats.
The last beat sets ``last`` and fills unused posterior fields with zero. At
``LANES = 4`` every address gives exactly one beat. At ``LANES = 5`` an address gives five
posteriors and a beat takes four, so the weight output holds the last
iteration for about a fifth of its addresses.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are listed below. They are asynchronous in every mode.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Clock
     - func
     - shift
     - Function
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Core pipeline, intake, output, core half of the bridge
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring node, ring half of the bridge

Clock gating uses ``ICGx*_ASAP7_75t_*`` cells behind ``bpd_clock_gate``, with
the test enable on ``scan_en``. Gate enables are forced on while the domain's
reset is asserted, so that synchronous resets reach gated registers.

6.2 Resets
----------

Each reset port drives its own ``bpd_reset_sync``. Its first two flops have an
asynchronous set or clear and release the reset on a clock edge. Two plain
flops follow, so that assertion also reaches the logic on a clock edge. Only
that registered signal drives synchronous resets, clock-gate enables during
reset and the port gates. In test mode the synchronizer is bypassed by the
reset pin. No ASAP7 scan flop has an asynchronous clear, so every other flop is
reset synchronously.

The core reset takes effect two to three ``clk`` cycles after ``rst_n`` falls
and is released four to five cycles after ``rst_n`` rises. The ring reset
behaves alike in ``ring_clk`` cycles. What each reset clears, its minimum
length and the port behaviour are given in the interface specification.

6.3 Modes
---------

The two sign-off modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 12 14 36

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
     - SDC
   * - func
     - 1.0 ns
     - 10 ns
     - 0
     - 0
     - ``constraints/func.sdc``
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1
     - ``constraints/shift.sdc``

Every flop except the reset and crossing synchronizers is a scan flop
(``SDFH*``, whose only output is ``QN``, so chains invert). Chains 0 to 15 are
on ``clk`` and chain 16 on ``ring_clk``, stitched by location within each
clock domain. No chain ends on a synchronizer's first stage. The scan ports
exist in the RTL with ``scan_out`` tied low until insertion.

6.4 Clock-domain crossings
--------------------------

Only the bridge crosses between ``clk`` and ``ring_clk``. The request, the
acknowledge and each domain's reset state cross through ``bpd_sync``. The
transfer words cross as held data, qualified by the synchronized request or
acknowledge, and are stable from before the request rises until after the
acknowledge falls.

7 Memories
==========

Each lane has two ``fakeram_256x64`` macros (16.72 x 42.0 um, 702.24 um2 in
the LEF, pins on the left edge on M4, obstruction M1 to M4). One is read and
one written in each iteration. Their Liberty is typical only (218 ps clock to
output, 50 ps setup and hold), so they get a 10% derate, and every figure that
rests on them is an estimate. The macros' clock pins are tapped early from the
register tree to cover the 50 ps hold instead of buffering every input.

The store load port writes a record into both macros of a lane at the same
address, so that the priming pass may start from either.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle with width to height 1.4:1 at 48% starting
utilization. Macro area is taken from the LEF (8 x 702.24 = 5,618 um2). The
first estimate in the plan was 7,500 um2 of standard cells and a core of
27,300 um2 (196 x 140 um). The flow computes the outline from the synthesized
netlist, and the figures of the first synthesis are recorded in section 10.

8.2 Placement of units
----------------------

Each lane's macro pair sits in one corner (lane 0 north-west, lane 1
north-east, lane 2 south-west, lane 3 south-east), flush with both die edges.
Within a pair the two macros face each other across a 12 um channel, which
holds the SRAM input registers and hold buffers. Each lane's datapath lies
between its pair and the centre. The 16 check banks form a 4 x 4 array in the
centre, with the crossbars between them and the lanes. The syndrome intake sits
at the west edge between lanes 0 and 2, the weight output at the east edge
between lanes 1 and 3, and the ring node, bridge and configuration at the south
edge between lanes 2 and 3.

8.3 Pins and layers
-------------------

Pins follow the data flow. The pin plan is listed below.

==================================================  ========  ===========
Ports                                               Edge      Layer
==================================================  ========  ===========
``syn_*``                                           west      M4 or M6
``wt_*``                                            east      M4 or M6
``clk``, ``rst_n``, ``ring_*``, ``scan_*``,         south     M5
``test_mode``
==================================================  ========  ===========

Signals route on M1 to M7. A third of the M7 tracks is reserved for the
controller's readout buses as two full-height channels over the macro-pair
columns, each a sixth of the die width. The block puts no wire or strap in
them, and its LEF shows them free. The supply grid uses M1 rails and straps on
M5 to M9, with M8 and M9 for power alone and the supply pins on M9. The M6
straps under each channel carry the SRAM current sideways to the M7 and M8
stacks beside it.

9 Budgets
=========

9.1 Cycle budget
----------------

Setup has 1,000 ps less 30 ps of uncertainty, clock OCV, the scan flop's setup
and the 5% derate, which leaves about 886 ps for clock-to-output and logic.
M1 is one cycle by architecture and needs about 850 ps at SS (16:1 read, two
5-bit compares, minimum select, entry write). S1 therefore registers the entry
select one-hot, and the read and compare cone may use SLVT. Gather is split
over G1 and G2 because its wires cross up to 130 um. G2 also does the ``min1``
compare and the decremented select, which leaves C1 with the sign and the
five-input sum. ``syn_ready`` and ``wt_valid`` come from flops through the
reset gate only, and ``wt_ready`` reaches only the skid buffer.

9.2 Throughput
--------------

A step is 16 iterations of 262 cycles plus the intake and output latency,
about 4,200 cycles against a limit of 4,300 and a commit period of 5,000
(five rounds of 1.0 us). The measured figures are in section 10.

9.3 Power and IR drop
---------------------

Power at TT is estimated at 32 mW for the SRAMs (4 mW each at full access) and
20 to 30 mW for the logic. The static IR drop must stay within 2% per rail
(14 mV at TT). LVT is the default threshold voltage. SLVT is kept to at most
25% of cells.

10 Measured figures
===================

The figures printed by the testbench workload run are defined below.

============================  ==========================================================  =======
Figure                        Meaning                                                     Limit
============================  ==========================================================  =======
``FIGURE step_cycles``        Worst step, from acceptance of the round that completes a   4,300
                              window to acceptance of its last weight beat, with
                              ``wt_ready`` high and a conflict-free order
``FIGURE iteration_cycles``   Worst full-window iteration, read from the
                              ``ITERATION_CYCLES`` register, conflict-free order          264
``FIGURE conflict_cycles``    Stall cycles from bank conflicts over the workload, read
                              from ``CONFLICT_CYCLES``                                    0
============================  ==========================================================  =======

The workload is a distance-5 rotated surface code over ten rounds with X, Y
and Z data errors and measurement errors (990 hyperedges of degree 1 to 4),
generated and scheduled conflict-free by the model's own code.

11 RTL freeze
=============

The RTL in ``rtl/`` is frozen as of the first full build and sign-off (runs 7
and 8 in ``runs/``). Those runs built the block from this RTL to GDS, and
sign-off found no fault that needs an RTL change: the bench, coverage,
mutants, equivalence, crossings and structure checks pass on it, and run 8
gave SIGNOFF PASS.

The die is 184.120 x 131.520 um (24,215.5 um2), which the synthesized netlist
gives at 48% starting utilization and a 1.4:1 outline. The outline is now
fixed, so the flow takes it as given and reports the utilization that results
from the netlist. After the freeze an
RTL change needs a reason from a report, a review or a failing test, and the
change names that reason in ``doc/design_review.rst`` or in a run record.

The back end works to the design margins below, which lie inside the limits
of section 9. The constraints' uncertainty and OCV stay as they are, and a
design margin that is missed is reported, not waived.

======================================  ==========  ==========
Figure                                  Limit       Margin aim
======================================  ==========  ==========
Worst setup slack, SS, both modes       0 ps        +20 ps
Worst hold slack, FF, both modes        0 ps        +10 ps
Static IR drop, each rail               2.0%        1.8%
======================================  ==========  ==========

Release 1.1 also works to the aims below, which recover the area and power
that release 1.0 spent on its clock tree and on hold buffers. They are the
project's own aims, not limits. Each is judged on the final database, the
clock figures by ``scripts/clock_tree_report.tcl`` over every register clock
pin, and power by sign-off on its workload window at TT. An aim that is
missed is recorded with its best figure and what limits it.

======================================  ====================================
Figure                                  Aim of release 1.1
======================================  ====================================
Mean ``clk`` insertion, SS              300 ps or less
``clk`` skew, SS                        40 ps or less
Hold buffers                            4,000 or fewer
Placed cells                            53,500 or fewer
Power at TT                             below 65.9 mW
Clock power at TT                       below 5.41 mW
Setup at SS and hold at FF              no worse than +27.1 and +10.6 ps
Static IR drop, each rail               1.8% or less
Outline, router and DRC markers         unchanged outline, 0 markers
======================================  ====================================

12 Release 1.2
==============

12.1 Function
-------------

Release 1.1 clears ``STATUS.TAG_ERROR``, ``STATUS.OVERRUN`` and the five event
counters only when ``ENABLE`` rises. To reach that edge the controller must
first write ``ENABLE = 0``, which drops the records in flight, clears the
intake window and its pending copy, and costs a priming pass after the next
enable. A controller that decodes for a whole computation therefore cannot
acknowledge an error or start a new counting interval without losing windows.
``STEPS`` also saturates after 65,535 steps, which is 0.33 s at the commit
period of 5,000 cycles.

Release 1.2 adds read-only aliases of ``STATUS`` and the five counters at
0x13 to 0x18. A read of an alias returns its register's value and clears the
register in the cycle in which the core serves the read, keeping an event of
that cycle. ``IDENT`` carries the revision, 1, in bits [7:4]. The registers
at 0x03 to 0x08 still read without side effects, the rising ``ENABLE`` still
clears everything, and the rest of release 1.1 is unchanged. The interface
specification gives the aliases and the outcome of each case in which an
alias read meets an event, the enable or a reset.

The change is confined to ``bpd_config``. The clears are decoded from the
transfer word that the core half of the bridge holds while the core serves
the read. The patch adds no flop, so the scan chains and the clock-domain
crossings of section 6 are unchanged.

12.2 ECO method
---------------

Release 1.1 is signed off and frozen, so release 1.2 is made as an ECO on its
database. The base's RTL, constraints and flow scripts stay as released, and
``make`` still rebuilds release 1.1's database from them. The RTL change is
the patch ``eco/rtl.patch``, which ``make`` applies to a copy of the checkout
under ``build/``, with the model and testbench patches ``eco/model.patch``
and ``eco/tb.patch``. The copy is synthesized with the base's synthesis script, so the
base netlist is left untouched.

A script stage then works on release 1.1's final database
(``build/flow/6_final.odb``). It finds the registers and nets of the change
by query and inserts the new logic. The new cells are placed next to their
loads, and every other cell stays where it is, apart from the fillers on the
sites that the new cells take. The changed nets are routed again, and the
router may reroute neighbouring nets where the new wires crowd them. The
sign-off configuration bounds the count of rerouted nets.

The ECO has its own sign-off configuration, ``signoff/konini_bpd_eco1.toml``.
It includes ``signoff/konini_bpd_eco1.limits.toml``, whose limits are the
block's, and adds a ``[frozen]`` table that names the start database and what
must stay as it was, together with the ECO's own targets. ``make signoff``
builds release 1.1 and the ECO and runs both configurations. The limits of
section 9 and the design margins of section 11 apply to the ECO layout, and
the workload's step and weights must not change.

13 Release 2.0: the 1.1 GHz grade
=================================

13.1 Function
-------------

Release 2.0 adds a speed grade at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) to
the block's 1.0 GHz. One database is built at 909 ps and signed off at both
clocks. At 1.1 GHz the block serves a readout at 2.2 GS/s, with the core
still at half the sample clock, and the workload's step of 4,066 cycles takes
3.70 us of the 5 us commit period.

The function is release 1.2's. The read-and-clear aliases of section 12 are
part of ``rtl/``, ``model/`` and ``tb/`` and are synthesized with the rest of
the block, so the patched copy and the ECO stages of section 12.2 are no
longer built. The gates of ``syn_ready`` and ``wt_valid`` take their own
copies of the core reset synchronizer's last stage, so that the reset net's
buffer tree stays out of the output paths. The copies equal the synchronized
reset from the first clock edge on, so the ports behave as in release 1.2.
The register map, ``IDENT`` revision 1, the pipeline depth of
section 5, every latency at the ports and the cycle count of every step stay
as in release 1.2, and release 1.2's testbench checks them unchanged. The
outline of 184.120 x 131.520 um, the pins, the places of the SRAM pairs and
the two M7 channels of section 8 also stay, so that either grade fits the
same slot of the controller.

13.2 Clocks
-----------

The clocks of both grades are listed below. Only the functional period of
``clk`` changes.

============  ====================  ====================  ==========
Clock         func, 1.0 GHz grade   func, 1.1 GHz grade   shift
============  ====================  ====================  ==========
``clk``       1.0 ns                909 ps                10 ns
``ring_clk``  10 ns                 10 ns                 10 ns
============  ====================  ====================  ==========

Uncertainty stays 30 ps for setup and 10 ps for hold, with 5% OCV and the
SRAM's 10% derate, in both grades and both modes.

13.3 Port budgets
-----------------

The neighbours of the block run on ``clk``, so the budgets on ``clk`` are
shares of its functional period. They are listed below with their values at
909 ps. Every minimum delay is 0.

==========================================  ==========  ====================  ==========
Ports or paths                              Mode        Budget                At 909 ps
==========================================  ==========  ====================  ==========
``syn_*``, input and output                 both        45% of the period     409.05 ps
``wt_*``, input and output                  both        40% of the period     363.6 ps
``scan_in[15:0]``, ``scan_out[15:0]``       func        50% of the period     454.5 ps
``ring_in_*``, ``ring_out_*``               both        5 ns                  5 ns
``rst_n``, ``ring_rst_n`` to synchronizers  func        one period            909 ps
Crossings between ``clk`` and ``ring_clk``  both        one period            909 ps
==========================================  ==========  ====================  ==========

In shift mode the scan ports take half of the 10 ns shift clock and the reset
pins 3 ns, as in release 1.2.

13.4 Constraints and sign-off
-----------------------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` take the functional
``clk`` period in ps from the variable ``CLK_PERIOD_PS`` and derive every
budget and bound of section 13.3 from it. They stop with an error when it is
not set. Each sign-off configuration sets it for both modes, and the flow
builds and repairs at ``clk_period_ps`` of ``flow/settings.tcl`` (909)
unless the environment sets another value. The two configurations are listed
below.

=================================  =================  ======================================
Configuration                      ``CLK_PERIOD_PS``  Limits
=================================  =================  ======================================
``signoff/konini_bpd.toml``        1000               ``signoff/konini_bpd.limits.toml``
``signoff/konini_bpd_1g1.toml``    909                ``signoff/konini_bpd_1g1.limits.toml``
=================================  =================  ======================================

``design.json`` keeps ``clk`` at 1.0 ns, so every bench run of both
configurations is clocked at 1.0 ns. Only the grade's workload for power runs
at 0.909 ns (``+period_ns=0.909`` under ``[power] workload`` of
``konini_bpd_1g1``), because sign-off's power check needs the workload's main
clock within 1% of the mode's period.

13.5 Resets
-----------

The minimum length of each reset, alone or together, stays 100 ns
(interface specification, section 7). At 1.1 GHz that is 110 ``clk`` cycles.

13.6 Power and IR drop
----------------------

The static IR drop is computed with 4.4 mW per SRAM macro, the 4 mW at full
access of section 9.3 scaled to 1.1 GHz. The limit stays 2% per rail.

13.7 Margins and aims
---------------------

At 909 ps the back end works to the design margins of section 11 and to the
aims below. The power aims cover only the part of the power that the
implementation changes. Release 1.2 (run 19) used 9.61 mW outside the SRAMs
(64.21 mW less 54.6 mW in the SRAMs) and 3.79 mW in the clock on the
workload at TT, and placed 51,187 cells. The aims scale these to 1.1 GHz
and allow 5% more power and 10% more cells. Power is taken at TT on the
grade's workload at 1.1 GHz, and the total and the workload energy are
reported at both clocks.

======================================  ====================================
Figure                                  Aim at 1.1 GHz
======================================  ====================================
Worst setup slack, SS, both modes       +20 ps or more
Worst hold slack, FF, both modes        +10 ps or more
Power outside the SRAMs, TT             11.1 mW or less (9.61 x 1.1 x 1.05)
Clock power, TT                         4.38 mW or less (3.79 x 1.1 x 1.05)
Placed cells                            56,300 or fewer
SLVT share of cells                     under 25%
Static IR drop, each rail               1.8% or less
======================================  ====================================
