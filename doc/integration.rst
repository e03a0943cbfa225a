..
   -----------------------------------------------------------------------------
   integration.rst    Konini-BPD notes for chip integration
   -----------------------------------------------------------------------------

===============================
Konini-BPD integration notes
===============================

1 Block
=======

Konini-BPD is delivered as one flat hard macro named ``konini_bpd``. The
controller places eight copies, one per logical patch, and chains their
configuration rings. The ports, registers and ring packets are defined in the
interface specification, and the port budgets in the locked limits of
``signoff/konini_bpd.limits.toml``.

Every figure below names the run that produced it. Run 10 is the signed-off
run of the closure work (SIGNOFF PASS, ``runs/r09_closure_margin.rst``). It
differs from run 8, the first signed-off run, in its power grid (M8 straps at
10.8 um in place of 21.6 um) and its hold repair, and both runs have the same
outline and pins. Run 11 is release 1.0 (``doc/release_notes.rst``), built
from an empty ``build/``. Its final database and DEF are byte for byte those
of run 10, and its SPEF differs only in the date line, so every run 10 figure
below is also a figure of release 1.0.
Section 11 gives the source of each figure and the command that measures it
on a new build.

2 Views
=======

The hand-off views are built by ``make views`` from the final database into
``build/flow/views/``. They are listed below.

===========================  ===================================================
View                         Use
===========================  ===================================================
GDS                          layout of the block with its kit cells and macros
LEF                          abstract with pins, obstructions and the two free
                             M7 channels
Liberty, SS and FF           timing models, each written in a session of its
                             own from an SDC without ``set_driving_cell``,
                             with the die area and ``VDD`` and ``VSS`` as
                             ``pg_pin``
netlist                      final Verilog netlist with scan chains
SPEF                         parasitics of the final database
SDC                          ``constraints/func.sdc`` and ``constraints/shift.sdc``
===========================  ===================================================

3 Outline and pins
==================

3.1 Outline
-----------

The LEF gives the block as ``CLASS BLOCK`` with ``SIZE 184.12 BY 131.52``
(24,215.5 um2, ratio 1.400) and its origin at the lower left corner. The
outline is frozen, so it is the same in every run from run 8 on. All
coordinates in these notes are in um from that origin, with the block in R0.

3.2 Signal pins
---------------

Every signal pin is a 0.024 x 0.084 um shape on the die edge. Pins sit on a
0.096 um pitch along the edge. The pin placer does not keep the bits of a
bus in index order, so the top takes the position of each bit from the LEF.
The pins of the LEF of run 10, equal to run 8's, are listed below by edge
and layer. The range is the span of the pin shapes along the edge.

======================================  ======  ======  =====  ========================
Ports                                   Dir     Edge    Layer  Range (run 10)
======================================  ======  ======  =====  ========================
``syn_data[31:0]``                      in      west    M4     y 64.224 to 67.416
``syn_valid``                           in      west    M4     y 67.200 to 67.224
``syn_ready``                           out     west    M4     y 66.432 to 66.456
``wt_data[55:42]``, ``wt_data[39:0]``   out     east    M4     y 63.360 to 68.856
``wt_data[41:40]``                      out     east    M4     y 44.064 to 44.184
``wt_valid``                            out     east    M4     y 67.200 to 67.224
``wt_ready``                            in      east    M4     y 67.968 to 67.992
``clk``                                 in      south   M5     x 47.520 to 47.544
``scan_in[16:0]``                       in      south   M5     x 47.616 to 49.176
``ring_clk``                            in      south   M5     x 49.248 to 49.272
``rst_n``                               in      south   M5     x 90.816 to 90.840
``ring_rst_n``                          in      south   M5     x 91.008 to 91.032
``ring_in_data[7:0]``                   in      south   M5     x 91.584 to 93.336
``ring_in_valid``                       in      south   M5     x 92.352 to 92.376
``ring_out_data[7:0]``                  out     south   M5     x 91.104 to 94.008
``ring_out_valid``                      out     south   M5     x 93.504 to 93.528
``scan_en``                             in      south   M5     x 92.640 to 92.664
``test_mode``                           in      south   M5     x 93.600 to 93.624
``scan_out[16:0]``                      out     south   M5     x 90.432 to 94.104
======================================  ======  ======  =====  ========================

The specification allows M4 or M6 on the west and east edges. Run 10 uses M4
alone. ``wt_data[41:40]`` are tied low inside the block, because they are the
low bits of the base index (interface specification, section 3), and they
sit apart from the rest of the bus. The north edge has no pin.

3.3 Layers
----------

The block routes signals on M2 to M7 and has no signal wire on M1, M8 or M9
(run 10: 531 um of signal wire on M7). M8 and M9 carry the supply grid alone.
The LEF gives the block's own shapes on M1 to M9 as obstructions, and has
none in the two M7 channels of section 4.

4 M7 channels
=============

Two full-height M7 channels are left to the top for the readout buses that
cross the engine array. ``flow/floorplan.tcl`` derives them from the M7
tracks (x = 0.016 + 0.064 k um, k = 0 to 2,876). Each channel holds
ceil(2,877 / 6) = 480 tracks, centred over one macro-pair column (22.724 um
from the west edge and from the east edge), and its edges lie half a track
outside its first and last track. The two channels are listed below.

========  ====================  ====================  ==============  ======
Channel   x (um)                Track centres (um)    Track index k   Tracks
========  ====================  ====================  ==============  ======
west      7.344 to 38.064       7.376 to 38.032       115 to 594      480
east      146.032 to 176.752    146.064 to 176.720    2282 to 2761    480
========  ====================  ====================  ==============  ======

Both channels run from y = 0 to 131.520 and hold 960 of the 2,877 M7 tracks
(33.4%). In the DEF of run 10 they are M7 routing blockages. The views remove
those blockages before the abstract is written, and the LEF of run 10 has no
M7 shape in either channel. Outside the channels the block's M7 straps (10.8
um pitch) and signal wires are LEF obstructions. The block's M8 and M9 supply
straps cross the channels above M7.

5 Power
=======

5.1 Supply pins
---------------

The block is fed from above alone. Its only supply pins are nine ``VDD`` and
nine ``VSS`` stripes on M9, each 1.6 um wide and running from y = 0.261 to
131.499. Their positions in the LEF of run 10, the same as in run 8, are
listed below (left edge of each stripe).

=========  =============================================================  =========
Net        x of the left edge (um)                                        Pitch
=========  =============================================================  =========
``VSS``    3.2, 24.8, 46.4, 68.0, 89.6, 111.2, 132.8, 154.4, 176.0        21.6 um
``VDD``    6.4, 28.0, 49.6, 71.2, 92.8, 114.4, 136.0, 157.6, 179.2        21.6 um
=========  =============================================================  =========

A mirrored copy (MY) has its stripes at 184.12 um less their right edges.
Its ``VDD`` stripes then lie 0.12 um east of the places where a copy in R0
has ``VSS``, and the reverse.

5.2 Grid of the block
---------------------

The straps of the block's grid are listed below, from ``flow/settings.tcl``.
M5 and M7 run north to south, M6 and M8 east to west, and M9 north to south.

=====  ========  =========  ===================  ===================
Layer  Width     Spacing    Pitch, run 8         Pitch, run 10
=====  ========  =========  ===================  ===================
M5     0.120 um  0.072 um   5.4 um               5.4 um
M6     0.288 um  0.096 um   2.7 um               2.7 um
M7     0.544 um  0.544 um   10.8 um              10.8 um
M8     1.600 um  1.600 um   21.6 um              10.8 um
M9     1.600 um  1.600 um   21.6 um              21.6 um
=====  ========  =========  ===================  ===================

In run 10 the M8 straps lie in twelve ``VSS`` and ``VDD`` pairs across the
whole width, each pair 4.8 um tall, from y = 3.47 + 10.8 k to 8.27 + 10.8 k
um (k = 0 to 11), as read from its DEF. Run 8 had six pairs at 21.6 um.

5.3 Connection to the top grid
------------------------------

The top must connect as follows.

- A top ``VDD`` or ``VSS`` strap on M9 lies on each of the 18 pin stripes
  along its full length, with the stripe's net. Over the block the top's M9
  therefore has the block's 21.6 um pitch and offsets.
- The block has no supply pin on M8, so the top's M8 takes no current into
  the block. It stops at the outline, or keeps the LEF spacing to the block's
  M8 straps where it crosses.

The static IR drop of section 5.4 was solved with an ideal supply over every
M9 pin shape. Any drop of the top's grid down to the pins adds to it.

5.4 Static IR drop
------------------

The limit is 2% per rail (14 mV at TT), with the specification's estimate of
4 mW per SRAM at full access. Because the drops of the block and the top add,
the top's grid may spend at the block's pins only what the block leaves of
the 2%. In run 10 the block uses 66.9% of the limit on ``VDD`` and 69.5% on
``VSS``. The figures of the sign-off command are listed below.

=====  ===================  =================  =================  ====================
Run    Power grid           ``VDD`` drop       ``VSS`` drop       Left to the top
=====  ===================  =================  =================  ====================
8      M8 at 21.6 um        1.88% (13.15 mV)   1.97% (13.79 mV)   0.12 and 0.03 points
                                                                  (0.85 and 0.21 mV)
10     M8 at 10.8 um        1.34% (9.36 mV)    1.39% (9.73 mV)    0.66 and 0.61 points
                                                                  (4.64 and 4.27 mV)
=====  ===================  =================  =================  ====================

In runs 8 and 10 the worst drop on ``VDD`` is at the top row of cells
beside ``sram_clock_tap_3`` (157.788, 131.22) and on ``VSS`` beside
``sram_clock_tap_1`` (26.298, 131.49). Both lie at the north edge under the
M7 channels, where the north SRAM pairs draw their current
(``runs/r09/ir_VDD_run10.png`` and ``ir_VSS_run10.png``). Every figure in this table is an estimate (section 10).

6 Clocks
========

6.1 Clock ports
---------------

The two clocks are listed below. They are asynchronous in every mode and
both enter on the south edge.

==============  ==========  ==========  ===================================
Clock           func        shift       Domain
==============  ==========  ==========  ===================================
``clk``         1.0 ns      10 ns       core pipeline, intake, output
``ring_clk``    10 ns       10 ns       ring node and ring half of the bridge
==============  ==========  ==========  ===================================

The port budgets of the constraints are taken from the register nearest the
clock's mean arrival, not from the clock port. The Liberty views carry the
block's insertion in their port arcs, so the top times the ports with them.

6.2 Insertion delay and skew at the port registers
--------------------------------------------------

Port registers are of two kinds. An input-port register has its D or SI
input reached from an input port through combinational logic alone. An
output-port register drives an output port through combinational logic
alone. A register can be of both kinds. The reset ports reach only their
synchronizers' asynchronous pins in func mode, and ``scan_en`` and
``test_mode`` are held low there, so none of them adds a register.

The insertion delay is the arrival of the clock's active edge at the
register's clock pin, measured from the block's clock port. It is the mean
of the early and late arrival, as in the constraints' port budgets. Skew is
the largest less the smallest insertion delay of the group, and the group
``all`` is the union of the other two. The figures were
measured in func mode with propagated clocks and the extracted parasitics of
run 10, by ``scripts/port_clocks.tcl``, and are listed below.

============  ======  =========  =====================================  =====================================
Clock         Group   Registers  SS: min, mean, max, skew (ps)          FF: min, mean, max, skew (ps)
============  ======  =========  =====================================  =====================================
``clk``       input   222        359.9, 386.0, 415.1, 55.2              213.6, 233.3, 256.7, 43.1
``clk``       output  73         375.3, 391.8, 426.9, 51.6              225.0, 238.2, 261.6, 36.6
``clk``       all     239        359.9, 387.3, 426.9, 67.0              213.6, 234.3, 261.6, 48.0
``ring_clk``  input   122        116.9, 122.2, 125.5, 8.7               71.8, 76.2, 78.4, 6.7
``ring_clk``  output  11         116.6, 118.4, 124.7, 8.1               71.5, 73.3, 78.1, 6.7
``ring_clk``  all     132        116.6, 121.9, 125.5, 8.9               71.5, 75.9, 78.4, 6.9
============  ======  =========  =====================================  =====================================

The same figures of run 10 by port are listed below.

============  ==================  ======  =========  ======================  ======================
Clock         Port                Group   Registers  SS: min to max (ps)     FF: min to max (ps)
============  ==================  ======  =========  ======================  ======================
``clk``       ``syn_data``        input   57         359.9 to 413.6          213.6 to 256.7
``clk``       ``syn_valid``       input   17         408.9 to 413.6          251.9 to 256.7
``clk``       ``wt_ready``        input   141        375.3 to 415.1          225.0 to 256.4
``clk``       ``scan_in[15:0]``   input   16         382.0 to 414.0          234.3 to 254.3
``clk``       ``syn_ready``       output  2          411.4 to 412.5          254.9 to 256.5
``clk``       ``wt_data``         output  54         375.3 to 415.1          225.0 to 256.4
``clk``       ``wt_valid``        output  2          408.7 to 412.5          251.3 to 256.5
``clk``       ``scan_out[15:0]``  output  16         381.0 to 426.9          232.9 to 261.6
``ring_clk``  ``ring_in_data``    input   29         118.8 to 125.4          73.7 to 78.3
``ring_clk``  ``ring_in_valid``   input   114        116.9 to 125.5          71.8 to 78.4
``ring_clk``  ``scan_in[16]``     input   1          122.0                   76.7
``ring_clk``  ``ring_out_data``   output  8          116.6 to 120.2          71.5 to 75.1
``ring_clk``  ``ring_out_valid``  output  2          117.2 to 120.7          72.1 to 76.4
``ring_clk``  ``scan_out[16]``    output  1          124.7                   78.1
============  ==================  ======  =========  ======================  ======================

The earliest ``clk`` port register in run 10 is
``u_intake.rounds_q[209]_reg`` and the latest
``g_bank[1].u_bank.g_entry[2].nxt_state_q[5]_reg``, a scan chain tail, at
both corners. The functional ``clk`` ports alone span 359.9 to 415.1 ps at
SS. Run 8 gave figures within 6 ps of these.

Release 1.1 changes these figures, and the change is one of the interface.
Its ``clk`` tree reaches the registers some 130 ps earlier at SS, and its
spread over the port registers is narrower. The figures of release 1.1's
final database (run 15, whose flow the release commit holds; record
``runs/r14_release11.rst``), measured by the same script, are listed below
beside release 1.0's.

============  ======  =======================  =======================  =======================  =======================
Clock         Group   Release 1.0 SS (ps)      Release 1.1 SS (ps)      Release 1.0 FF (ps)      Release 1.1 FF (ps)
============  ======  =======================  =======================  =======================  =======================
``clk``       input   359.9 to 415.1, 386.0    244.7 to 271.8, 257.5    213.6 to 256.7, 233.3    151.9 to 170.3, 159.7
``clk``       output  375.3 to 426.9, 391.8    232.6 to 262.0, 254.5    225.0 to 261.6, 238.2    143.7 to 164.9, 157.8
``clk``       all     359.9 to 426.9, 387.3    232.6 to 271.8, 256.4    213.6 to 261.6, 234.3    143.7 to 170.3, 159.0
``ring_clk``  all     116.6 to 125.5, 121.9    117.5 to 126.4, 122.5    71.5 to 78.4, 75.9       72.1 to 78.7, 76.1
============  ======  =======================  =======================  =======================  =======================

Each entry gives the range and then the mean. The mean ``clk`` insertion at
the port registers falls by 130.9 ps at SS and 75.3 ps at FF, and their skew
narrows from 67.0 to 39.2 ps at SS and from 48.0 to 26.6 ps at FF. The
earliest ``clk`` port register is now
``g_lane[3].u_lane.g_slot[3].g2_c2v_sign_q_reg``, a scan chain tail, and
the latest ``u_conflict.f3_bank_q[30]_reg`` at SS. ``ring_clk`` moves by
less than 1 ps. A top that was balanced to release 1.0 must balance ``clk``
to each copy again from the views of release 1.1. Left as it was, the
block's registers would be clocked about 130 ps earlier than the top
expects at SS, which costs setup on ``syn_*`` and hold at the matcher on
``wt_*``. Run 13's figures, from a tree that has since changed, are in
``runs/r12/port_clocks.txt``; release 1.1's are in
``runs/r14/port_clocks.txt``.

7 Resets
========

Each reset port is asynchronous, active low, and drives its own synchronizer.
The synchronizer asserts the reset in its domain on the second or third rising
clock edge after the port falls and releases it on the fourth or fifth edge
after the port rises. Both clocks must run while either reset is asserted. The
minimum lengths, from the interface specification (section 7), are listed
below.

=================  ==========  ========================  =========================================
Reset              Minimum     In cycles (func)          Behaviour while asserted
=================  ==========  ========================  =========================================
``rst_n``          100 ns      100 ``clk``, 10           ``syn_ready`` and ``wt_valid`` low, the
                               ``ring_clk``              engine disabled, the store kept. The ring
                                                         forwards, and requests for this copy are
                                                         refused
``ring_rst_n``     100 ns      10 ``ring_clk``           ``ring_out_valid`` low and bytes in the
                                                         node lost. The core keeps running
both               100 ns      as above                  as each alone
=================  ==========  ========================  =========================================

A start from power-up runs as follows.

1. Start ``clk`` and ``ring_clk``, with ``scan_en`` and ``test_mode`` low.
2. Assert ``rst_n`` and ``ring_rst_n`` together on every copy and hold them
   for at least 100 ns with both clocks running.
3. Release both. Each copy takes its first ring packet that starts after the
   release with ``ring_in_valid`` low before it, and its first syndrome round
   as soon as ``syn_ready`` is high. Rounds are discarded while the engine is
   disabled.
4. Load the hyperedge store and the ``ITERATIONS`` and ``RECORDS`` registers
   of each copy through the ring while it is disabled, then write
   ``CONTROL.ENABLE = 1``. Hold ``syn_valid`` low from sending the
   ``ENABLE`` write until its response returns. The first round accepted
   after that is round 0.

The constraints bound the path from each reset port to its synchronizer to
one core period (1.0 ns) in func mode. In shift mode the synchronizers are
bypassed, and each reset port has an input budget of 3.0 ns
(``signoff/konini_bpd.toml``).

8 Configuration ring
====================

8.1 Chain of eight copies
-------------------------

The eight copies form one ring. Each copy's ``ring_out_valid`` and
``ring_out_data`` drive the next copy's ``ring_in_valid`` and
``ring_in_data``. The host drives the first copy and receives from the
eighth. A request with ``HOP = h`` (h = 0 to 7) is served by the copy h
places after the host, so the copies need no identity strap. Every copy
delays every byte by exactly 16 ``ring_clk`` cycles, so a packet returns to
the host 8 x 16 = 128 ``ring_clk`` cycles (12.8 us at 100 MHz) after it
entered, plus any registers that the top adds. A ring reset of one copy
drops the bytes in its node, and the next copy drops the truncated rest of
that packet (interface specification, sections 4 and 8).

8.2 Timing between copies
-------------------------

A hop from one copy to the next is a path on ``ring_clk``, so all copies
must run on the one ``ring_clk`` of the top. Each copy is signed off with 5
ns of the 10 ns period outside it on every ring port, with a minimum of 0.
The budgets are listed below.

=================  ===========  ==========  ======  ====================================
Ports              Direction    Budget      Mode    Source
=================  ===========  ==========  ======  ====================================
``ring_in_*``      input        0 to 5 ns   func    ``signoff/konini_bpd.limits.toml``
``ring_out_*``     output       0 to 5 ns   func    ``signoff/konini_bpd.limits.toml``
``ring_in_*``      input        0 to 5 ns   shift   ``signoff/konini_bpd.toml``
``ring_out_*``     output       0 to 5 ns   shift   ``signoff/konini_bpd.toml``
=================  ===========  ==========  ======  ====================================

A hop therefore holds the sending copy's clock to output, the top's wire and
the receiving copy's setup, less the skew of the top's ``ring_clk`` between
the two copies and the uncertainty. The share that run 10 takes of a hop is
listed below, from its Liberty views (``views/``) at the 4 fF load of the
constraints.

========================================  =====================  =====================
Figure (run 10 Liberty)                   SS                     FF
========================================  =====================  =====================
``ring_out_*`` clock to output            282.3 to 401.8 ps      160.4 to 230.9 ps
``ring_in_*`` setup, worst bit            450.6 ps               242.9 ps
``ring_in_*`` hold, worst bit             78.7 ps                49.3 ps
``ring_in_*`` input capacitance           11.4 to 15.0 fF        11.5 to 15.1 fF
========================================  =====================  =====================

At SS the two copies take 852.3 ps of the 10 ns period. At FF the shortest
clock to output exceeds the largest hold by 111.0 ps, before the top's wire
delay, so the receiving copy's ``ring_clk`` may lag the sending copy's by
less than that, less the top's hold uncertainty. A ring input loads the
sending copy with more than the 4 fF of the constraints, so the top times
each hop at its real load with the views.

9 Test
======

``test_mode`` and ``scan_en`` are low in functional use. In scan shift both
are high, ``clk`` and ``ring_clk`` run at 100 MHz, and 17 chains run from
``scan_in[i]`` to ``scan_out[i]``, 16 on ``clk`` and one (chain 16) on
``ring_clk``. The scan flops have only an inverting output, so every chain
inverts at each flop. The scan ports have half of their clock's period as
budget in both modes. In test mode the reset pins bypass the synchronizers.

10 Estimates
============

The fakeram SRAM has a typical-only Liberty view, and its power is the
specification's estimate of 4 mW at full access. The figures below rest on
that model and are estimates.

- The static IR drop of section 5.4 and the share left to the top, which use
  the specification's 4 mW per SRAM.
- The power on the workload (run 10: 65.9 mW at TT, 54.6 mW of it in the
  SRAMs).
- Every timing path that passes through a macro. The constraints derate the
  macro by 10% on both sides.

No path between a port and a port register passed through a macro in run 8,
where this was looked for once, so the figures of sections 6 and 8 do not
rest on the SRAM model. Run 10 has the same netlist between ports and
registers, and the search was not repeated on it. The pin,
channel and grid positions of sections 3 to 5 are read from the layout.

11 Sources of the figures
=========================

Each figure comes from the build of its run, as listed below. Paths are
relative to ``build/`` of that run. ``make signoff`` writes the views and the
sign-off report.

========================================  ===========================================================
Figures                                   Source
========================================  ===========================================================
Outline, pins, obstructions, M9 pins      ``flow/views/konini_bpd.lef``
M7 channels                               ``flow/logs/2_1_floorplan.log`` and ``BLOCKAGES`` in
                                          ``flow/6_final.def``
Static IR drop                            items ``drop/VDD`` and ``drop/VSS`` of the ``ir`` check in
                                          ``signoff/konini_bpd/report.json``
Insertion delay and skew                  ``scripts/port_clocks.tcl`` on ``flow/6_final.odb`` and
                                          ``flow/6_final.spef``
Ring hop figures                          ``flow/views/konini_bpd_SS.lib`` and ``konini_bpd_FF.lib``
========================================  ===========================================================

The insertion delays of one corner are measured from the root of the
repository with the command below (``VIEW=FF`` for the fast corner).
``BACKEND_DIR`` takes the run-time Liberty copies, and ``THREADS`` sets the
thread count.

::

   CHECKED=build/flow/6_final.odb SPEF=build/flow/6_final.spef VIEW=SS \
     openroad -exit -no_init scripts/port_clocks.tcl > port_clocks_SS.txt

The script fails with an ``FLW`` error on a missing or unreadable input, an
unknown corner, a port register without a propagated clock, or a clock
without input-port or output-port registers. It prints the table of section
6.2 by port and group, and one line for every port register.

12 Release 1.2
==============

Release 1.2 changes the register map only (interface, sections 5 and 8).
Its views are in ``views_eco1/`` and have release 1.1's outline, pins,
layers, M7 channels and M9 supply pins. The new cells sit on sites that
fillers held, and no start cell moved. The clock tree's cells and sinks are
release 1.1's, but the router of the ECO rerouted some clock trunk nets
around the new wires. ``scripts/port_clocks.tcl`` on run 19's final
database and SPEF (the release build, ``runs/r17/port_clocks.txt``) gives the
port-register insertion below against release 1.1's (run 15).

================================  ===================  ===================
Port registers, mean arrival      Release 1.1          Release 1.2
================================  ===================  ===================
``clk`` at SS, skew               256.4 ps, 39.2 ps    256.5 ps, 39.2 ps
``clk`` at FF, skew               159.0 ps, 26.6 ps    159.0 ps, 26.5 ps
``ring_clk`` at SS, skew          122.5 ps, 9.0 ps     123.2 ps, 8.7 ps
``ring_clk`` at FF, skew          76.1 ps, 6.6 ps      76.6 ps, 6.6 ps
================================  ===================  ===================

A top balanced to release 1.1 needs no change of its clock tree for
release 1.2: the means move by at most 0.7 ps. The Liberty views' arcs move
by less than 1 ps, except those of ``wt_valid`` and ``syn_ready``. Both
outputs are gated by the core reset, whose root net now also feeds the
alias clear, and their clock-to-output arcs grow by 10 to 16 ps (slack at
``wt_valid`` 192.6 ps at SS, against 207.1 ps in release 1.1). The
Liberty and LEF headers name ``build/flow/7_eco.odb``, since the base's view
script writes the flow folder's name; the ECO's database is
``build/eco/7_eco.odb`` in the patched copy ``build/eco1``.

13 Releases 2.0 to 2.2
======================

Release 2.0 is the same block at a second speed grade of 1.1 GHz, built as
one database and signed off at 1.0 GHz and at 1.1 GHz. It keeps release
1.2's outline, signal pins, M7 channels and register map, so either grade
takes the same slot. Releases 2.1 and 2.2 are laid out again with faults
mended, with the same clocks, budgets, outline and pins. Release 2.2's port
figures are those of section 13.3.

13.1 Clocks and port budgets
----------------------------

The clocks of both grades are listed below.

==============  =============  =============  ==========
Clock           func, 1.0 GHz  func, 1.1 GHz  shift
==============  =============  =============  ==========
``clk``         1.0 ns         909 ps         10 ns
``ring_clk``    10 ns          10 ns          10 ns
==============  =============  =============  ==========

The neighbours of the block run on ``clk``, so its port budgets keep their
share of the period. They are listed below at both clocks, with a minimum
of 0 on every port. The budgets at 1.0 GHz are those of
``signoff/konini_bpd.limits.toml``, and those at 1.1 GHz those of
``signoff/konini_bpd_1g1.limits.toml`` and ``signoff/konini_bpd_1g1.toml``.

==========================================  ======  ========  ==========  ==========
Ports                                       Mode    Share     1.0 GHz     1.1 GHz
==========================================  ======  ========  ==========  ==========
``syn_*``, input and output                 both    45%       450 ps      409.05 ps
``wt_*``, input and output                  both    40%       400 ps      363.6 ps
``scan_in[15:0]``, ``scan_out[15:0]``       func    50%       500 ps      454.5 ps
``ring_in_*``, ``ring_out_*``               both    \-        5 ns        5 ns
``rst_n``, ``ring_rst_n`` to synchronizers  func    100%      1.0 ns      909 ps
==========================================  ======  ========  ==========  ==========

The shift-mode budgets of section 9 and of the reset pins (3.0 ns) do not
change.

13.2 Resets
-----------

The minimum length of each reset stays 100 ns, which is 110 ``clk`` cycles
at 1.1 GHz and 10 ``ring_clk`` cycles. A controller that counts the 100
``clk`` cycles of section 7 holds ``rst_n`` for 90.9 ns at 1.1 GHz, 9.1
``ring_clk`` cycles, which is under the minimum that the ring half of the
bridge needs.

13.3 Measured at the ports
--------------------------

The figures below are run 32's, the release 2.2 build, timed with
sign-off's extraction of the final layout (``runs/r32_release22.rst``). The
mean ``clk`` insertion at the port registers is listed with the spread of
each group. The Liberty arcs carry the same clock.

=======================  ===========  ===========  ============  ============
Port group               Mean at SS   Spread, SS   Mean at FF    Spread, FF
=======================  ===========  ===========  ============  ============
``syn_data``             252.2 ps     18.5 ps      157.4 ps      11.1 ps
``syn_valid``            258.1 ps     3.4 ps       161.2 ps      3.3 ps
``wt_ready``             248.0 ps     24.2 ps      153.8 ps      16.0 ps
``wt_data``              247.2 ps     20.2 ps      153.7 ps      16.0 ps
All ``clk`` port groups  250.0 ps     45.3 ps      155.5 ps      32.6 ps
``ring_clk`` ports       143.9 ps     17.1 ps      93.6 ps       13.3 ps
=======================  ===========  ===========  ============  ============

The earliest ``clk`` port register is ``g_lane[2].u_lane.g_slot[1].g2_c2v_sign_q``
(230.9 ps at SS, on a scan output) and the latest
``g_bank[9].u_bank.s1_entry_q[10]`` (276.2 ps, on a scan input). Release
2.1's mean at SS was 250.6 ps, so a top balanced to release 2.1's views sees
the port registers clocked within 1 ps of where they were. Sign-off's port
skew, which it judges against 5% of the period (50 ps at 1.0 GHz, 45.5 ps at
1.1 GHz), is 24.7 ps (release notes, section 10.3).

The core reset reaches ``syn_ready`` and ``wt_valid`` from its own copies
of the synchronizer's last stage. Their clock-to-output arcs at SS and
5.76 fF are listed below beside earlier releases'.

=============  ===============  ===============  ===============  ===============  ===============
Output         Release 1.1      Release 1.2      Release 2.0      Release 2.1      Release 2.2
=============  ===============  ===============  ===============  ===============  ===============
``syn_ready``  515.9, 520.7 ps  525.4, 534.6 ps  482.3, 472.7 ps  467.4, 455.7 ps  442.4, 433.9 ps
``wt_valid``   606.5, 609.1 ps  616.7, 622.9 ps  507.8, 506.2 ps  472.3, 464.0 ps  504.2, 503.3 ps
=============  ===============  ===============  ===============  ===============  ===============

Each cell gives the rise and the fall delay. Release 2.2's ``wt_valid`` arc
is 31.9 ps longer than release 2.1's and shorter than release 2.0's, so a top
that budgeted its matcher inputs on release 2.0's or an earlier release's
arcs keeps its margin, and one that budgeted on release 2.1's must allow the
difference.
