..
   -----------------------------------------------------------------------------
   r17_release12.rst    read-and-clear ECO and release 1.2
   -----------------------------------------------------------------------------

====================================================
Runs 17 to 20: the read-and-clear ECO, release 1.2
====================================================

Release 1.2 adds the read-and-clear aliases of the status bits and counters
(interface, section 5) as an ECO on release 1.1's final database. The base's
RTL, constraints and flow are release 1.1's, and ``make signoff`` rebuilds
its database. The RTL, model and testbench changes are patches in ``eco/``
that ``eco/make_copy.sh`` applies to a copy of the checkout in
``build/eco1``, where the base's synthesis script writes the copy's netlist.
The ECO itself is a script stage on ``build/flow/6_final.odb``.

Runs 17, 18 and 20 ran the ECO stages on release 1.1's final database from
run 16 (SHA-256 ``83d2888c...``), in a development copy. Run 19 is the
release build, in two parts. Part 1 was ``make signoff`` in a clean clone of
commit ``415dc04`` with ``build/`` linked to an empty folder and 12 threads.
It rebuilt and signed off release 1.1 and ran the ECO's copy, insert and
route stages. Run 20 then showed that a setup round after the route meets
the setup aim (section "Setup aim"), so part 1 was stopped after its route
stage, the clone was moved to commit ``bfdce6a``, which adds that round and
its views and changes nothing of the base or of the insert and route
stages, and part 2 was ``make eco1-signoff`` in the same clone. The stage
stamps hash the inputs' content, so part 2 reran no base stage and neither
ECO stage that part 1 had finished, and its result is what a clean build of
``bfdce6a`` gives. Part 2's own checks did not start, since the recipe ran
``make -C build/eco1`` inside ``build/eco1`` (fixed in ``63b7a39``), and
``make eco1-check-final`` in the copy ran them. Then ``signoff run
signoff/konini_bpd_eco1.toml --release --out build/signoff-release`` ran in
the copy (``r17/release.txt``).

The ECO
=======

The patch plan, written before the first run, gave the cells one by one:
the decode of the bridge's request registers (serving read, alias page, six
low nibbles, the clear qualified by the core reset and the enable pulse),
a NAND2x2 clear for each register, an AND2 in front of each of the 60 upper
counter bits, an AO21 in front of each counter's bit 0 and each sticky bit,
an AO22 and an inverter in front of each ``ITERATION_CYCLES`` bit, the end
of an iteration rebuilt from the sequencer's registers and its
``front_advance`` net, an OR2 that forces select bit 4 low for alias reads,
and an OR2 that sets the ``IDENT`` revision bit. The estimate in
``signoff/konini_bpd_eco1.toml`` was 160 cells added (about 150 gates and up
to 10 hold delay cells), none removed but fillers, and 400 nets rerouted.

``eco/eco1_insert.tcl`` finds every register by its RTL name and the two
named nets (``core_rst_n``, ``u_sequencer.front_advance``), inserts the
gates with their nets, places each at the mean of the cells it connects,
and legalizes with every start cell locked and every filler taken out. It
routes the changed nets globally, and checks hold and setup of the 83
patched registers on the global-route estimate against the data-pin margin
of 15 ps and the setup margin of 30 ps. ``eco/eco1_route.tcl`` routes in a
session of its own with the rows free of fillers, as the base's router ran,
and then puts back every filler that no new cell overlaps. The finish stage
of the base (``flow/finish.tcl``) fills the gaps and writes the database,
DEF, netlist and GDS before it extracts. ``eco/eco1_extract.tcl`` extracts in
a session of its own, and ``eco/eco1_timing.tcl`` reads that SPEF, one
corner a session.

Development runs
================

Run 17 placed 148 cells with a displacement of at most 1.4 um. The first
routing session stopped in the router's first pass with ``[ERROR DRT-1231]
Pin g_bank[4].u_bank.cur_state_q[25]_reg/SE does not have access point``, a
pin far from the ECO. The same router on release 1.1's unchanged database,
with and without its fillers, stopped on the same pin, after finding 11 to
16 markers of its own in the released layout. Finding the access points
again (``pin_access``) did not help. The route stage therefore routes again
after each such pin with the pin's net taken out: the second attempt stopped
on ``u_config.cfg_records[2]_reg/SI``, and the third routed clean. Both pins
are listed in ``eco/eco1_access_pins.txt``, which ``eco/eco1_route.sh``
starts from, and run 18 and the release routed in one attempt.

Run 17's sign-off trial failed ``equiv`` on one register,
``u_ring_bridge.xfer_select[4]``. The script had moved every load of that
flop's output, including the NAND2 of the flop's own hold path, so a held
select lost bit 4 during an alias read. The script now leaves the cells
between the flop's output and its own D pin on the flop. The trial also
showed five AND2 clears that drove nothing. The script no longer makes
them and fails on a new net without a load.

Run 18, with both fixes and without ``pin_access``, placed 143 cells. Its
sign-off trial passed ``equiv``, ``rtl`` and ``structure``, and counted
143 cells added, none removed, resized or moved, and 296 nets rerouted.
``frozen`` failed on the 483 removed fillers listed under ``except``: sign-off
counts no filler as a change and refuses an ``except`` name that matches
none, so the list was taken out. The ECO's timing sessions read setup +34.2
ps at SS and hold +11.3 ps at FF, so the setup aim was missed (section
"Setup aim").

Release build
=============

The base's final database and DEF have release 1.1's SHA-256 sums
(``r17/sha256.txt``). The ECO's routed database after the first route
equals run 18's byte for byte, and its final database and DEF equal run
20's, so run 20's layout is the release's. The verdicts were::

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd_eco1: 30 passed; not applicable: lock, antenna, levels, faults

All 16 own checks of release 1.1 and all 12 of the ECO layout passed
(``r17/make_signoff.txt``). The ECO stages took 37 minutes: the two routes
801 and 778 s, the rest under 3 minutes each. The ``frozen`` figures of
sign-off against the estimate are listed below.

=================  ========  ========  =====
Figure             Estimate  Run 19    Bound
=================  ========  ========  =====
``cells_added``    160       145       320
``cells_removed``  0         0         0
``cells_resized``  \-        0         \-
``cells_moved``    0         0         0
``nets_rerouted``  400       313       800
=================  ========  ========  =====

The 145 cells are the 143 of the insert stage and the setup round's two
buffers. They took the sites of 493 fillers (483 and 10), which sign-off
does not count. The 313 rerouted nets are the 145 new nets, the D nets,
sources and select bit 4 that the patch changed, the two nets of the pins
without access, and the nets that the router moved to clear its markers,
some clock trunk nets among them.

The figures below are sign-off's, release 1.1 from run 16's report and
release 1.2 from run 19's.

=====================================  ===================  ===================
Figure                                 Release 1.1          Release 1.2
=====================================  ===================  ===================
Setup slack, func SS                   +38.3 ps             +41.4 ps
Setup slack, func TT                   +184.8 ps            +185.0 ps
Setup slack, func FF                   +257.0 ps            +256.9 ps
Setup slack, shift SS                  +807.1 ps            +806.3 ps
Setup slack, shift TT                  +868.5 ps            +868.0 ps
Setup slack, shift FF                  +901.5 ps            +901.2 ps
Hold slack, func SS                    +32.6 ps             +32.6 ps
Hold slack, func TT                    +21.0 ps             +21.0 ps
Hold slack, func FF                    +11.3 ps             +11.3 ps
Hold slack, shift SS                   +32.6 ps             +32.6 ps
Hold slack, shift TT                   +21.0 ps             +21.0 ps
Hold slack, shift FF                   +11.3 ps             +11.3 ps
Power on the workload, TT              64.20 mW             64.21 mW
Clock power, TT                        3.79 mW              3.79 mW
Static IR drop, VDD                    1.34%                1.34%
Static IR drop, VSS                    1.39%                1.39%
Wire length                            377,664 um           379,422 um
Placed cells                           51,042               51,187
Cell area                              7,299.4 um2          7,312.5 um2
``clk`` skew, port-register skew       41.7, 21.1 ps        41.7, 21.2 ps
=====================================  ===================  ===================

The workload run still takes 4,066 cycles a step and 254 an iteration, its
weights are bit-exact, and the patched bench's 11 runs passed on RTL, on the
copy's netlist and on the final netlist (``gatesim``). Sign-off's mutants on
the patched RTL left two survivors, numbers 20 and 99 of the draw. Number 97,
``bpd_ring_bridge.v`` line 133 with ``req_seen_q`` stuck at 0, which no
release 1.1 test caught, is caught by the patched ``test=ring``: a repeated
serve of an alias read clears the register twice.

DRC windows
-----------

Sign-off's deck ran on 54 of the die's 266 windows, with 0 violations.
``scripts/eco_drc_windows.py`` finds each drawn window's box from the cuts in
its GDS and lists the ECO cells and rerouted net segments in it
(``r17/drc_windows.txt``). 39 of the 54 windows hold ECO content. They hold
62 of the 145 ECO cells and a segment of 206 of the 314 nets whose wiring
differs between the two DEFs (sign-off counts 313). The drawn windows cover
38.5% of the box spanned by the ECO cells' origins, (29.6, 69.7) to (78.6,
101.0) um. The other ECO cells lie in windows that no draw of this run
checked.

Pictures and paths
------------------

``r17/layout_run19.png`` is the final layout as the finish stage draws it
(placed cells, M4 to M7 signal wiring, the SRAM outlines).
``r17/eco_zoom.png`` shows the ECO's cells and their nets over the
configuration block (``make -C build/eco1 eco1-record``). The worst setup
paths at SS and hold paths at FF of both layouts, in both modes, are in
``r17/worst_paths_*.txt`` (``scripts/worst_paths.tcl``, excerpts).

Setup aim
=========

The aim was setup at SS no worse than release 1.1's +38.3 ps by more than 1
ps. In run 18 the worst path was release 1.1's own, from
``u_conflict.f3_serve_q[15]`` to ``g_bank[10].u_bank.g1_gather_q[1]``, at
+34.2 ps. None of its nets was rerouted. Against release 1.1's path (both
from ``scripts/worst_paths.tcl``), the delays that grew are those of the
NAND2x1 ``_66162_`` (77.4 to 79.5 ps) and of the INVx1 ``_66181_`` (103.7 to
104.9 ps, and 0.6 ps more on its input wire). The NAND2x1 sits at (78.5,
57.2) um and drives a 47 um wire to the inverter at (31.5, 77.5) um, across
the configuration block where the new cells sit (x 44 to 79 um, y 70 to 95
um), and the new wires beside it add coupling. Three attempts were made:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Attempt
     - Setup at SS
     - Nets rerouted
     - Note
   * - Run 17: access points found again before routing
     - +37.1 ps
     - 294
     - 148 cells, with the two faults above
   * - Run 18: stored access points
     - +34.2 ps
     - 296
     - 143 cells
   * - Run 20: run 18 and a setup round
     - +41.4 ps
     - 313 (run 19)
     - 145 cells

The setup round (``eco/eco1_setup.tcl``) reads the routed ECO layout with an
extraction of its own, and gives each path under 40 ps at SS a BUFx6f beside
its slowest gate, which then drives the buffer alone. On run 18 it found two
paths, at +34.2 and +39.2 ps, whose slowest gates were the NOR2x1
``_66222_`` (114.3 ps) and ``_62862_`` (139.8 ps), each driving a net of
high fanout. The two buffers are placed with every other cell locked and
routed by the route stage again before the finish stage writes the
database. Run 20 was run 18's routed database with this round, in
development. The flow runs it in every build since commit ``418fb35``.

What was not checked
====================

- The DRC deck ran on sign-off's drawn windows only. 83 of the 145 ECO cells
  lie outside them (section "DRC windows").
- The insert stage takes the clear's reset from the root net ``core_rst_n``,
  which also gates ``wt_valid`` and ``syn_ready``. Their clock-to-output path
  through the core reset is 14.5 ps slower at SS (run 18: slack at
  ``wt_valid`` 207.1 to 192.6 ps), and their Liberty arcs grow by 10 to 16
  ps. A buffered branch of the reset would avoid it. It was found after the
  release build had started and is listed in the release notes.
- The router's own markers on release 1.1's unchanged database (11 to 16 in
  its first pass) were not traced; sign-off's ``routing`` and ``drc`` pass on
  both layouts.
