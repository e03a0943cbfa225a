..
   -----------------------------------------------------------------------------
   r17_release12.rst    read-and-clear ECO and release 1.2
   -----------------------------------------------------------------------------

=================================================
Runs 17 to 19: the read-and-clear ECO, release 1.2
=================================================

Release 1.2 adds the read-and-clear aliases of the status bits and counters
(interface, section 5) as an ECO on release 1.1's final database. The base's
RTL, constraints and flow are release 1.1's, and ``make signoff`` rebuilds
its database. The RTL, model and testbench changes are patches in ``eco/``
that ``eco/make_copy.sh`` applies to a copy of the checkout in
``build/eco1``, where the base's synthesis script writes the copy's netlist.
The ECO itself is a script stage on ``build/flow/6_final.odb``.

Runs 17 and 18 ran the ECO stages on release 1.1's final database from run
16 (SHA-256 ``83d2888c...``), in a development copy. Run 19 is the release
build: ``make signoff`` in a clean clone of commit ``415dc04`` with
``build/`` linked to an empty folder and 12 threads, then ``signoff run
signoff/konini_bpd_eco1.toml --release`` in the clone's ``build/eco1``.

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

RELEASE_SECTION

Setup aim
=========

The aim was setup at SS no worse than release 1.1's +38.3 ps by more than 1
ps. The worst path is release 1.1's own: from ``u_conflict.f3_serve_q[15]``
to ``g_bank[10].u_bank.g1_gather_q[1]``. None of its nets was rerouted.
Against release 1.1's path (both from ``scripts/worst_paths.tcl``), the
delays that grew are those of the NAND2x1 ``_66162_`` (77.4 to 79.5 ps) and
the INVx1 ``_66181_`` (103.7 to 104.9 ps, and 0.6 ps more on its input
wire). The NAND2x1 sits at (78.5, 57.2) um and drives a 47 um wire to the
inverter at (31.5, 77.5) um, across the configuration block where the new
cells sit (x 44 to 79 um, y 70 to 95 um), and the new wires beside it add
coupling. Two attempts were made:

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
   * - Run 18 and the release: stored access points
     - +34.2 ps
     - 296
     - 143 cells

Both are above the design margin of +20 ps, and the difference between them
is where the router put the new wires. A third attempt, a round after the
route that splits or buffers the coupled net with new cells only and routes
it again, was not made in this release. The aim stays open.

What was not checked
====================

- The DRC deck ran on sign-off's drawn windows only; the windows that hold an
  ECO cell or rerouted net are listed in section "Release build".
- The router's own markers on release 1.1's unchanged database (11 to 16 in
  its first pass) were not traced; sign-off's ``routing`` and ``drc`` pass on
  both layouts.
