..
   -----------------------------------------------------------------------------
   release_notes.rst    Konini-BPD releases 1.0 to 2.0
   -----------------------------------------------------------------------------

==================================
Konini-BPD release notes
==================================

Sections 1 to 5 cover release 1.0, section 6 release 1.1, section 7 release
1.2 and section 8 release 2.0.

1 Release
=========

Release 1.0 of ``konini_bpd`` is run 11: ``make signoff`` in a clean clone
of the repository at commit ``a863d59``, with ``build/`` linked to an empty
folder, at 12 threads, followed by ``signoff run signoff/konini_bpd.toml
--release`` in the same clone. The two verdict lines were::

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The run's record is ``runs/r11_release.rst``.

2 What is signed off
====================

Run 11 signs off ``konini_bpd`` in the modes ``func`` and ``shift`` at the
SS, TT and FF corners, as the locked limits of
``signoff/konini_bpd.limits.toml`` set them, inside the frozen outline of
184.120 x 131.520 um. The main figures of run 11 are listed below. They
equal run 10's, whose final database run 11 reproduced byte for byte.

=================================  ==========================================
Figure                             Run 11
=================================  ==========================================
Clock                              1.0 ns at SS with 5% OCV
Setup slack, func SS               +27.1 ps (design margin +20 ps)
Hold slack, FF                     +10.6 ps (design margin +10 ps)
Step of 16 iterations              4,066 cycles (limit 4,300), bench
Static IR drop                     1.34% on VDD, 1.39% on VSS (limit 2%)
Power on the workload, TT          65.9 mW
Placed cells                       62,231
Router and DRC markers             0 and 0
Own checks of ``make signoff``     15 of 15 passed
=================================  ==========================================

Since commit ``a863d59`` the repository has gained a proof of the
output-stage mutant survivor and the bench run ``stepfull``. Neither
changes a design, constraint or flow file, and run 11 did not run them. CI
runs both.

``signoff/pending`` holds no row: no check fails.

3 Views
=======

``make views`` writes the views below into ``build/flow/views/`` from the
final database. The LEF and the two Liberty files are committed in
``views/`` and listed under ``[[rebuilt]]`` in ``signoff/konini_bpd.toml``,
so that the sign-off command holds them equal to those of each build. The
GDS, the netlist, the SPEF and the SDC are build products and are not
committed. The SHA-256 sums are those of run 11's files.

=============================  ===========  ==================================================================
View                           Committed    SHA-256 of run 11's file
=============================  ===========  ==================================================================
``konini_bpd.lef``             yes          ``ff50c1e7ae5f4a99aac57e02998e383c74c69ac8f57e3d5c703ffc99324292a4``
``konini_bpd_SS.lib``          yes          ``2e6cc5705e9e4e22d708e71679940907725c3b695540e714fb7a0f919fca5695``
``konini_bpd_FF.lib``          yes          ``6550f71a693ccf02f5f2f246921198a5bfc3680c29cd7a29ccf232bdaab884ac``
``konini_bpd.v`` (netlist)     no           ``7ad9c1903fbddf193737b3d9fd4f70706820cc03aff53c9df44afb9f48e39b6a``
``konini_bpd.spef``            no           ``338e6592edc3abac3efd71547db27c439d8c4bf5d3c3fc949bf1c09de4b64bea``
``konini_bpd.sdc``             no           ``7ebd0b8f7c6c805b6da55f2bd14b4c7f9e7a9970131124ac02c86a4898d21661``
``6_final.gds``                no           ``d3c3e088083650f14465d5ce63c45160de1f878dc6754c15ee12e4de130a44a0``
=============================  ===========  ==================================================================

The committed LEF and Liberty files are byte for byte those of run 11, and
the sign-off check ``rebuilt`` passed on them (3 of 3). The SPEF and the GDS
carry date stamps, so their sums change with each build even when nothing
else in them does. ``runs/r11/sha256.txt`` holds the sums above and those of
the final database and its DEF.

4 What was read in the views
============================

Each view was read once as the top level reads it, with
``scripts/read_views.py views/konini_bpd.lef views/konini_bpd_SS.lib
views/konini_bpd_FF.lib`` on run 11's views and by reading the files. Its
output is in ``runs/r11/read_views.txt``.

The LEF and the Liberty files read as listed below.

=====================  =========================================================
Item                   Read
=====================  =========================================================
LEF outline            ``SIZE 184.12 BY 131.52``, class ``BLOCK``, 152 pins
``syn_*``              34 pins on the west edge, M4
``wt_*``               58 pins on the east edge, M4
``ring_*``, clocks,    ``ring_in_*`` (9), ``ring_out_*`` (9), ``clk``,
resets, scan, test     ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*`` (35)
                       and ``test_mode`` on the south edge, M5
Supply pins            ``VDD`` and ``VSS`` each as nine full-height M9 straps
                       (y = 0.261 to 131.499), ``VSS`` from x = 3.2 and ``VDD``
                       from x = 6.4, at 21.6 um
M7 channels            no M7 pin or obstruction rectangle overlaps either
                       channel of the integration notes, section 4
Obstructions           metal M1 to M9, and the threshold implant layers (LVTN
                       to SLVTP), which ``write_abstract_lef`` adds and a
                       router ignores
Liberty cell           ``konini_bpd``, ``is_macro_cell``, area 24,215.462 um2
                       (the footprint), ``VDD`` and ``VSS`` as ``pg_pin`` under
                       ``voltage_map`` (0.63 V at SS, 0.77 V at FF)
``clk``, ``ring_clk``  ``min_clock_tree_path`` and ``max_clock_tree_path``
                       arcs, the block's insertion delay
``syn_*``              ``setup_rising`` and ``hold_rising`` to ``clk`` on
                       ``syn_valid`` and the 32 ``syn_data`` bits,
                       ``rising_edge`` from ``clk`` on ``syn_ready``
``wt_*``               ``rising_edge`` from ``clk`` on ``wt_valid`` and 54
                       ``wt_data`` bits, none on ``wt_data[41:40]``, which are
                       tied low, ``setup_rising`` and ``hold_rising`` on
                       ``wt_ready``
``ring_*``             ``setup_rising`` and ``hold_rising`` to ``ring_clk`` on
                       the nine ``ring_in_*`` pins, ``rising_edge`` from
                       ``ring_clk`` on the nine ``ring_out_*`` pins,
                       ``setup_rising`` alone on ``ring_rst_n``
``scan_*``             ``scan_in[15:0]`` and ``scan_out[15:0]`` timed to
                       ``clk``, ``scan_in[16]`` and ``scan_out[16]`` to
                       ``ring_clk``, no arc on ``scan_en`` and ``test_mode``
``rst_n``              ``setup_rising`` alone to ``clk``
=====================  =========================================================

The Liberty views are written from the func constraints, which hold
``scan_en`` and ``test_mode`` low and cut hold on the reset ports. They
therefore carry no shift-mode timing and no hold arc at the resets, and the
top times scan shift from its own constraints. The ports are characterised
without the constraints' port driver, so the hold arcs give the block's own
requirement: at FF, ``syn_valid`` must stay 192.1 ps after ``clk`` at the
block's pin (falling data), against 261.8 ps of maximum insertion on
``clk``. In that session the SDC's zero minimum input delay leaves
``syn_valid`` to ``u_intake.pending_valid_q_reg`` 8.4 ps short of hold at
FF. Sign-off, with the driver, passes hold on the same path. A top register
that launches ``syn_valid`` on a clock near the block's mean insertion at FF
(234 ps, integration notes section 6.2) meets the arc with some 60 ps to
spare. That figure is worked out from the views and was not run at a top.

5 Known limitations
===================

The limitations below stand in release 1.0. None of them fails a check of
the sign-off command, and each is stated where its figures are used.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - Effect
   * - Typical-only SRAM model
     - ``fakeram_256x64`` has one Liberty view at the typical corner. The
       constraints derate it by 10% on both sides at SS and FF, so every
       path through a macro, and the SRAM share of the power (54.6 of 65.9
       mW in run 11), rest on that view and on the specification's 4 mW per
       SRAM. The static IR drop is an estimate on the same basis.
   * - SRAM black boxes in DRC and LVS
     - The macros have no drawn layout. DRC checks spacing and shorts to
       their pin and obstruction metal, and LVS compares their pins, but
       nothing inside them is checked.
   * - Sampled DRC windows
     - The drc check runs the deck on 54 of the die's 266 windows of 10 um
       a draw. Run 11's own draw and four more seeds cover 134 of the 266
       windows, and nine draws of the same layout 157
       (``runs/r11_release.rst``). The other 109 were never checked.
   * - Mutant survivor, ``bpd_ring_bridge.v`` lines 133 and 134
     - ``req_seen_q`` stuck at 0 or its reset inverted. A register read
       then returns the value of the last serve within its transfer window
       rather than the first. The interface does not fix the sampling cycle
       inside that window, so no port check can tell them apart. Open.
   * - Mutant survivors with proofs
     - ``bpd_conflict_detector.v`` line 175, ``bpd_ring_node.v`` line 147
       and ``bpd_weight_output.v`` line 154 change no port, as proven by
       the files in ``tests/cases/proofs``. The last proof assumes that no
       group meets the cycle in which the emit flag rises, which rests on
       the sequencer and is not proven.
   * - Thin hold margin
     - Hold at FF is +10.6 ps against the design margin of +10 ps. A top
       that times the block flat can read hold inside it a few ps worse than
       the block alone.
   * - Clock tree
     - ``clk`` spreads 71 ps over its register pins at SS. The worst setup
       path loses 67 ps to skew between the ungated and the gated branches.
   * - Hold buffers
     - 13,551 hold buffers, about one a scan hop, make up most of the gap
       between the 44,513 cells at synthesis and the 62,231 placed.
   * - Views in func mode
     - The Liberty views carry no shift-mode timing and no hold arc at the
       resets (section 4).

6 Release 1.1
=============

6.1 Release
-----------

Release 1.1 keeps release 1.0's RTL, constraints, placement and testbench,
and rebuilds the ``clk`` tree, the scan chains after the tree, the hold
repair and the ECO (``runs/r12_clock_scan.rst`` and
``runs/r14_release11.rst``). Release 1.0 stays buildable: run 11 rebuilt it
from commit ``a863d59`` byte for byte, and its final database is the
baseline of every comparison in those records.

Release 1.1 is ``make signoff`` in a clean clone of the repository at
commit ``c5bf399``, with ``build/`` linked to an empty folder, at 12
threads, followed by ``signoff run signoff/konini_bpd.toml --release`` in
the same clone. The two verdict lines were::

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``rebuilt`` passed 5 of 5 and ``record`` 20 of 20, and all 16 own checks
passed. The release build reproduced run 15's final database and DEF byte
for byte (section 6.4), so run 15's measurements are the release's. At
commit ``c5bf399`` ``runs/signoff.csv`` still held release 1.0's figures;
``--record`` rewrote it in the clone with the release's, and a later commit
holds them. The run's record is ``runs/r14_release11.rst``.

6.2 What changed
----------------

- Clock gates sit at the centre of their registers. A gate of more than 24
  registers is cloned, one copy for each cluster of about 16 registers, on
  the gate's own enable and on its registers' scan enable net. Every gate
  drives its registers directly, and gates whose registers see more than 60
  ps of clock slew at SS on the placement estimate are sized up.
- The tree builder balances the 660 gates and copies as its sinks. A branch
  balance feeds the roots of the ungated trees towards the gated registers'
  mean, and an ungated register more than 30 ps off it moves to a nearer
  leaf. No balancing chain is longer than two buffers (release 1.0: twelve
  BUFx16f, 251 ps).
- The scan chains are stitched again after the tree, leaf by leaf, between
  the same port buffers: the same 17 chains and ports.
- Hold is repaired per endpoint class to the design margin plus what that
  class loses from global routing to extraction. The ECO works to 30 ps of
  setup and 11 ps of hold, may swap the launching flop of a scan hop to RVT
  and a flop that drives a pin over the slew limit to SLVT, and fails when
  it ends stuck under the design margins.
- ``make views`` writes Liberty views of the ``shift`` mode at SS and FF
  beside the ``func`` ones.

6.3 What is signed off
----------------------

The main figures of the release build are listed below beside release
1.0's. Each comes from sign-off, except the hold buffers and the ``clk``
insertion and skew, which are ``scripts/hold_classes.tcl`` and
``scripts/clock_tree_report.tcl`` on the final database with its SPEF.

=====================================  ===================  ===================
Figure                                 Release 1.0          Release 1.1
=====================================  ===================  ===================
Setup slack, func SS                   +27.1 ps             +38.3 ps
Hold slack, FF, both modes             +10.6 ps             +11.3 ps
Power on the workload, TT              65.9 mW              64.2 mW
Clock power, TT                        5.41 mW              3.79 mW
Static IR drop, VDD and VSS            1.34%, 1.39%         1.34%, 1.39%
Placed cells                           62,231               51,042
Hold buffers                           13,551               3,568
``clk`` mean insertion, skew at SS     422.8, 76.9 ps       274.1, 45.0 ps
``clk`` port-register skew at SS       not recorded         21.1 ps (limit 50)
Router and DRC markers                 0 and 0              0 and 0
Own checks of ``make signoff``         15 of 15 passed      16 of 16 passed
=====================================  ===================  ===================

``signoff/pending`` holds no row: no check fails.

6.4 Views
---------

``make views`` writes the views below into ``build/flow/views/``. The LEF
and the four Liberty files are committed in ``views/`` and listed under
``[[rebuilt]]``, so that sign-off holds them equal to those of each build.
The SHA-256 sums are those of the release build's files.

===========================  ===========  ==================================================================
View                         Committed    SHA-256 of the release build's file
===========================  ===========  ==================================================================
``konini_bpd.lef``           yes          ``358c7bea4e2ce5457c338dd419e0c255e789d57d1fc42d2f3669aaab9930dca6``
``konini_bpd_SS.lib``        yes          ``f96a01ecf9eb9d4894d2f0ced01b6adeffec71dbc75da8c6170558c83932c4c3``
``konini_bpd_FF.lib``        yes          ``32b10dc78b1944b3301a56b91fc78df148c1355682ec32d49a5717bc9e74717f``
``konini_bpd_shift_SS.lib``  yes          ``ae56d4b3de90653c298e300f43de1e8ab37f3c6b821a6a30a2700c5ff2f4e73b``
``konini_bpd_shift_FF.lib``  yes          ``cce4860216445e974279cacd129d686f54ce02c1cfc8d54fed94b3194917597c``
``konini_bpd.v`` (netlist)   no           ``dc9cc4a581c3aa03e96583c98c6ae933482fb0d823f70306d8f9a6059e3fd234``
``konini_bpd.spef``          no           ``9e55096f6003a83c46f6dea6266391522c70f88585cd95ee00710aebef779bd7``
``konini_bpd.sdc``           no           ``fccba0b4b43194c8204dbfd99b9940bb81b168edff47703379850d8fcca0ca74``
``6_final.gds``              no           ``ba499dea91d7751d54f86245778cfec7d4b005ebd69c9f7af7f4b8f46cc061b4``
===========================  ===========  ==================================================================

The committed LEF and Liberty files are byte for byte those of the release
build. Its final database and DEF have the SHA-256 sums of run 15's, so the
release reproduced run 15's layout. The SPEF and the GDS carry date stamps,
so their sums change with each build. ``runs/r16/sha256.txt`` holds the sums
above and those of the final database and its DEF.

6.5 What was read in the views
------------------------------

``scripts/read_views.py`` read the LEF and all four Liberty files of the
release (``runs/r14/read_views.txt``). The LEF reads as release 1.0's: the
same outline, 152 pins on the same edges and layers, nine M9 straps a rail
and no M7 shape in either channel. The ``func`` views carry the arcs that
section 4 lists. The ``shift`` views (``konini_bpd_shift_SS.lib`` and
``konini_bpd_shift_FF.lib``, the same cell name, library names with
``_shift``) add hold arcs at both resets and the arcs from ``rst_n`` and
``ring_rst_n`` to the outputs they clear, and carry the scan ports' arcs;
``scan_en`` and ``test_mode`` have no arc in either mode, since both modes
hold them by case analysis. In the FF view, the hold arc on ``syn_valid``
is now 96.8 ps (falling data; release 1.0: 192.1 ps), since the clock
reaches the port registers earlier.

6.6 Interface change
--------------------

Release 1.1 is an interface change. Its ``clk`` tree reaches the port
registers 130.9 ps earlier at SS and 75.3 ps earlier at FF than release
1.0's, and their skew narrows from 67.0 to 39.2 ps at SS
(``scripts/port_clocks.tcl``, integration notes section 6.2). A top that was
balanced to release 1.0 must balance ``clk`` to each copy again from release
1.1's views. ``ring_clk`` moves by less than 1 ps.

6.7 Known limitations
---------------------

The limitations of section 5 stand, except those below, which change.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - In release 1.1
   * - Clock tree
     - ``clk`` skew is 45.0 ps at SS by ``scripts/clock_tree_report.tcl``
       (41.7 ps by sign-off), against the project's aim of 40 ps; the
       mean insertion is 274.1 ps. What limits it is the builder's balance
       of the gates' clock pins (record ``runs/r14_release11.rst``).
   * - Hold buffers
     - 3,568, of them 1,852 on scan hops within one branch, against 13,551
       in release 1.0.
   * - Thin hold margin
     - Hold at FF is +11.3 ps against the design margin of +10 ps.
   * - Views in func mode
     - Closed: the ``shift`` views carry the shift-mode timing and the hold
       arcs at the resets. The ``func`` views still carry neither.
   * - Gate copies
     - The netlist has 660 clock gates where the RTL has 352: the 48 gates
       of more than 24 registers became 356, one per cluster of registers.
       Sign-off's ``equiv`` proves each as an enable. A tool that maps gates one to one between the RTL and the
       netlist must allow clock-gate cloning.

7 Release 1.2
=============

7.1 Release
-----------

Release 1.2 adds the read-and-clear aliases 0x13 to 0x18 of ``STATUS`` and
the five counters, and the revision field of ``IDENT`` (interface, section
5), as an ECO on release 1.1's final database. Release 1.1 is the base of
the checkout: its RTL, constraints and flow scripts are as released, and
``make signoff`` rebuilds its database, whose SHA-256 the release build
reproduced (section 7.4). The RTL, model and testbench changes are the
patches ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``, which
``eco/make_copy.sh`` applies to a copy of the checkout in ``build/eco1``.
The copy is synthesized by the base's script, and the ECO stages
(``eco/eco1_*.tcl``) patch release 1.1's final database. The sign-off
configuration is ``signoff/konini_bpd_eco1.toml``, run in the copy.

Release 1.2 is run 19 (``runs/r17_release12.rst``). ``make signoff`` in a
clean clone of commit ``415dc04``, with ``build/`` linked to an empty folder
and 12 threads, rebuilt and signed off release 1.1 and ran the ECO's first
stages. The clone was then moved to commit ``bfdce6a``, which adds the
setup round of section 7.2 and changes neither the base nor those stages,
and ``make eco1-signoff`` finished release 1.2 from the stage stamps. Then
``signoff run signoff/konini_bpd_eco1.toml --release`` ran in the copy. The
verdict lines were::

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd_eco1: 30 passed; not applicable: lock, antenna, levels, faults

All 16 own checks of release 1.1 and all 12 of the ECO layout passed. The
base's final database and DEF have release 1.1's SHA-256 sums, and the
ECO's final database and DEF equal those of development run 20.

7.2 What changed
----------------

- 143 new cells decode the served read of an alias from the bridge's
  request registers, clear the register in the serving cycle and keep an
  event of that cycle. An OR2 forces select bit 4 low for reads of the
  aliases, so that the read multiplexer of release 1.1 serves them, and an
  OR2 sets the revision bit of ``IDENT``.
- A setup round after the route gives the two paths under 40 ps at SS a
  BUFx6f each beside their slowest gate. The new wires had cost the worst
  path 4.1 ps of coupling (runs/r17_release12.rst).
- No flop, clock gate or clock buffer was added, and no start cell moved or
  changed. The new cells sit on sites that fillers held.
- The clock tree's cells and sinks are release 1.1's. The router rerouted
  some clock trunk nets around the new wires (section 7.3).

7.3 What is signed off
----------------------

Sign-off's ``frozen`` check compares the final layout with
``build/flow/6_final.odb`` and keeps its ports, pins, pin order, outline,
placement and clock tree: 145 cells added, none removed, resized or moved,
and 313 nets rerouted, against bounds of 320, 0, 0 and 800 (twice the
estimate of 160 cells and 400 nets). ``equiv`` proves the final netlist
against the copy's netlist register by register. The main figures are
listed below beside release 1.1's, both from sign-off.

=====================================  ===================  ===================
Figure                                 Release 1.1          Release 1.2
=====================================  ===================  ===================
Setup slack, func SS                   +38.3 ps             +41.4 ps
Hold slack, FF, both modes             +11.3 ps             +11.3 ps
Power on the workload, TT              64.20 mW             64.21 mW
Static IR drop, VDD and VSS            1.34%, 1.39%         1.34%, 1.39%
Placed cells                           51,042               51,187
Wire length                            377,664 um           379,422 um
Router and DRC markers                 0 and 0              0 and 0
Workload step, iteration               4,066, 254 cycles    4,066, 254 cycles
=====================================  ===================  ===================

Every other slack of both modes at SS, TT and FF is within 1 ps of release
1.1's (``runs/r17_release12.rst``). ``signoff/pending`` holds no row.

7.4 Views
---------

The ECO database's views are written by the base's view script into
``build/eco1/build/eco/views/``. The LEF and the four Liberty files are
committed in ``views_eco1/`` and listed under the ECO configuration's
``[[rebuilt]]``, while ``views/`` keeps release 1.1's under the base
configuration. The sums are those of run 19's files (``runs/r17/sha256.txt``).

===========================  ===========  ==================================================================
View                         Committed    SHA-256 of the release build's file
===========================  ===========  ==================================================================
``konini_bpd.lef``           yes          ``09845abf5e5dd66d39913d391004d6d00b30e1e176b3255629cefa8ac35f2316``
``konini_bpd_SS.lib``        yes          ``0297070c8401e407a8ee184e66d8d74aedf5ddb7975ca4700acda04f9094984e``
``konini_bpd_FF.lib``        yes          ``a348e765689772bbead0e7e6e405604ee868c81e350e7d319a9fc29d8e517d93``
``konini_bpd_shift_SS.lib``  yes          ``89e0b44f218e2ce74fac03f6689e86309f203891fe28d8cb92d95cdc79a8c3ae``
``konini_bpd_shift_FF.lib``  yes          ``be8f873639a388e172908293ab02e4c96f46b60737c68e6f4949fc3790d2cb80``
``konini_bpd.v`` (netlist)   no           ``d7a8b7d21c5042704370c446841fc47e33735e23f1d6e0367506a9a02534794f``
``konini_bpd.spef``          no           ``40f123ab25d0ace7b162f1b104fd518145dba212e8046d3ca040d685ccb398c7``
``konini_bpd.sdc``           no           ``fccba0b4b43194c8204dbfd99b9940bb81b168edff47703379850d8fcca0ca74``
``7_eco.gds``                no           ``582bfe557f2e0c9d506ebcf27767a3da3a9fa2673aae22763161cf98e0d23551``
===========================  ===========  ==================================================================

The SDC is release 1.1's. The headers of the LEF and Liberty files name
``build/flow/7_eco.odb``, because the base's view script writes the flow
folder's name. The ECO's database is ``build/eco/7_eco.odb`` in the copy.

7.5 Known limitations
---------------------

The limitations of sections 5 and 6.7 stand, except those below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - In release 1.2
   * - Reset-path output arcs
     - The alias clear is qualified by the core reset taken from the root
       net ``core_rst_n``, which also gates ``wt_valid`` and ``syn_ready``.
       The extra load makes their clock-to-output path through the core
       reset 14.5 ps slower at SS (slack at ``wt_valid`` 207.1 to 192.6 ps,
       run 18), and their Liberty arcs grow by 10 to 16 ps. Taking the reset
       from a buffered branch of ``core_rst_n`` would avoid it.
   * - Router markers of the released layout
     - OpenROAD's detailed router finds 11 to 16 markers of its own in
       release 1.1's layout and stops on two pins it finds no access point
       for (DRT-1231). The ECO routes those two pins' nets again
       (``eco/eco1_access_pins.txt``). Sign-off's ``routing`` and ``drc``
       pass on both layouts.
   * - Removed fillers
     - Sign-off counts no filler as a change, so ``[frozen] except`` lists
       none. The removed fillers are in the ECO stage's reports.
   * - Mutants
     - The ECO configuration draws its mutants from the patched RTL. Its
       draw left survivors 20 (``bpd_conflict_detector.v`` line 175) and 99
       (``bpd_ring_node.v`` line 147) without a test. Number 97
       (``bpd_ring_bridge.v`` line 133, ``req_seen_q`` stuck at 0), a
       survivor of release 1.1, is caught by the patched ``test=ring``.
   * - Hold margin
     - Hold at FF stays at +11.3 ps, 1.3 ps over the design margin.

8 Release 2.0
=============

8.1 Release
-----------

Release 2.0 is the block built again at a second speed grade of 1.1 GHz
(909 ps at SS, 0.63 V, 100 C), from release 1.2's RTL, with the read-and-clear
aliases synthesized with the rest. One database is signed off twice:
``signoff/konini_bpd.toml`` at 1.0 GHz against the block's limits, and
``signoff/konini_bpd_1g1.toml`` at 1.1 GHz against the grade's. The function,
register map, ``IDENT`` revision 1, latencies and cycle counts are release
1.2's, and so are the outline, the signal and supply pins, the SRAM places and
the two M7 channels (specification, section 13). Releases 1.0, 1.1 and 1.2
are rebuilt from their own commits (``a863d59``, ``c5bf399``, and ``415dc04``
moved to ``bfdce6a``, as their records say).

Release 2.0 is run 28 (``runs/r21_release20.rst``). Its flow ran in a
clean clone with ``build/`` linked to an empty folder and 12 threads, and
the clone was moved to each commit that changed a stage before that stage
ran, so the layout is the one that commit ``f56c0f3`` builds. The views
were committed (``08cf0df``), and ``make signoff`` in the same clone, from
the stage stamps, signed off both configurations and ran the own checks.
After the run table of sign-off was committed (``91356b7``), ``signoff run
--release`` ran for both configurations in the clone. The verdict lines
were::

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd_1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS konini_bpd_1g1: 29 passed; not applicable: lock, frozen, antenna, levels, faults

All 21 own checks passed (``scripts/final_checks.sh``), each with its failure
case, and ``make signoff`` ended with ``signoff exit 0, 1.1 GHz grade exit 0,
own checks exit 0``.

8.2 What changed
----------------

- The constraints take the ``clk`` period from ``CLK_PERIOD_PS`` and derive
  the port budgets from it (specification, section 13.4).
- Repair may size scan flops once they are inserted. In release 1.2 the
  worst path started at an SDFHx1 at fanout 9, which no repair could size.
- Every port buffer stands at its pin, and the intake's registers are kept
  in the band between the west macro pairs, so that the enables of its
  clock gates stay short after 45% of the period outside.
- Signal pins are placed from release 1.2's LEF, so the PIN sections of the
  LEF equal release 1.2's (own check ``pins_release12``).
- The port gates of ``syn_ready`` and ``wt_valid`` take their own copies of
  the core reset synchronizer's last stage, which closes release 1.2's open
  item on the reset's root net (section 8.3).
- The global-route repair keeps slews 15% inside the limit, and the ECO
  makes the driver of a clock pin over 66 ps of slew at SS SLVT.
- No pipeline stage, RTL restructuring or useful skew was needed: after these
  changes every path class met the repair margin of 30 ps at global route
  (runs 24 and 25).

8.3 What is signed off
----------------------

Both configurations read the same database, GDS, netlist and SDC files, and
differ in the ``clk`` period of the functional mode, the port budgets that
follow from it, the SRAM power for the IR drop (4.0 and 4.4 mW a macro) and
the workload's clock for power. The main figures are listed below beside
release 1.2's, all from sign-off.

==========================  ====================  ====================  ====================
Figure                      Release 1.2, 1.0 GHz  Release 2.0, 1.0 GHz  Release 2.0, 1.1 GHz
==========================  ====================  ====================  ====================
Setup slack, func SS        +41.4 ps              +117.2 ps             +30.5 ps
Setup slack, func TT        +185.0 ps             +241.8 ps             +191.7 ps
Setup slack, func FF        +256.9 ps             +309.3 ps             +259.3 ps
Setup slack, shift SS       +806.3 ps             +818.6 ps             +727.6 ps
Setup slack, shift TT       +868.0 ps             +874.9 ps             +783.9 ps
Setup slack, shift FF       +901.2 ps             +905.3 ps             +814.3 ps
Hold slack, func SS         +32.6 ps              +14.2 ps              +14.2 ps
Hold slack, func TT         +21.0 ps              +6.3 ps               +6.3 ps
Hold slack, func FF         +11.3 ps              +1.9 ps               +1.9 ps
Hold slack, shift SS        +32.6 ps              +14.2 ps              +14.2 ps
Hold slack, shift TT        +21.0 ps              +6.3 ps               +6.3 ps
Hold slack, shift FF        +11.3 ps              +1.9 ps               +1.9 ps
Power on the workload, TT   64.21 mW              64.23 mW              70.49 mW
Power in the SRAMs          54.56 mW              54.56 mW              59.89 mW
Power outside the SRAMs     9.64 mW               9.66 mW               10.60 mW
Clock power                 3.79 mW               3.81 mW               4.19 mW
Workload energy             1,823.0 nJ            1,823.6 nJ            1,823.1 nJ
Static IR drop, worst rail  1.39%                 1.40%                 1.53%
clk skew                    41.7 ps               59.0 ps               59.0 ps
Port skew                   21.2 ps               33.8 ps               33.8 ps
Placed cells                51,187                51,240                51,240
Wire length                 379,422 um            396,413 um            396,413 um
==========================  ====================  ====================  ====================

Hold does not depend on the period, so both configurations read the same
hold slack. Hold at FF, +1.9 ps, is under the design margin of +10 ps: the
worst path runs from the scan input port ``scan_in[14]`` to a scan flop's
SI pin. The ECO times SS and FF together, and the port budgets refer to the
mean clock arrival of every loaded corner, so it read +11.0 ps on that path;
sign-off times FF alone. The setup aims hold at both clocks (+30.5 ps at
909 ps, +117.2 ps at 1.0 GHz against release 1.2's +41.4 ps). At 1.1 GHz
the power outside the SRAMs is 10.60 mW and the clock power 4.19 mW (aims
11.1 and 4.38 mW). The grade's power run clocked the workload at 0.909 ns
(its log in ``build/signoff/konini_bpd_1g1/activity/run.log`` reads
``SIGNOFF clock clk 0.910000`` and ``BENCH PASS``), and its energy, 1,823.1
nJ, is within 0.03% of the 1.0 GHz run's.

The core reset now reaches ``syn_ready`` and ``wt_valid`` from the port
gates' own copies of the synchronizer's last stage, which closes release
1.2's open item. At SS with sign-off's extraction and 1,000 ps
(``scripts/reset_paths.tcl``):

=============  ===========  ===========  ===========
Slack          Release 1.1  Release 1.2  Release 2.0
=============  ===========  ===========  ===========
``syn_ready``  247.3 ps     231.8 ps     320.3 ps
``wt_valid``   204.6 ps     189.2 ps     314.5 ps
=============  ===========  ===========  ===========

Their Liberty arcs at SS and 5.76 fF are 482.3 and 507.8 ps (rise) against
release 1.1's 515.9 and 606.5 ps (integration notes, section 13.3).

8.4 Views
---------

The views are written from the one final database and committed in
``views/``, under the ``[[rebuilt]]`` of both configurations. The Liberty
arcs do not depend on the period. The hand-off SDC carries the flow's 909
ps, and a top at 1.0 GHz sets its own period. The sums are those of run
28's files (``runs/r21/sha256.txt``).

The views and their sums are listed below.

===========================  =========  ====================================================================
View                         Committed  SHA-256 of the release build's file
===========================  =========  ====================================================================
``konini_bpd.lef``           yes        ``97b70e273987230d5bd5a99f9093ed8d77015bab0f3339880af11a920ac5761f``
``konini_bpd_SS.lib``        yes        ``44545ad6af5e45aa66829a931233cb104c9d3bc69f0314980a7d1dc716f07e28``
``konini_bpd_FF.lib``        yes        ``1f845b54ffd75a1d877a24670f18cfe1327401d7fa2ece74686dab0f6e96ddc5``
``konini_bpd_shift_SS.lib``  yes        ``0b4c1061df74aa0a8dfa2e53a1c17442bc0b8effe804cf73fdac0141cd0fa619``
``konini_bpd_shift_FF.lib``  yes        ``f9266b71698cc7622d9d6f5400be171d35ec98003246d3001e8f043907f50688``
``konini_bpd.v`` (netlist)   no         ``39cd4b91654038e064513f02ccb72961863ff0569ab6a4d0d9069b82f8f6cc0e``
``konini_bpd.spef``          no         ``b8c577431c2de7939b871351296ab2983a91c1be5a2167f1f2e36ffb95e54514``
``konini_bpd.sdc``           no         ``e6b98f1cd2e3d0707d9d1bc8d6588d0124fd850a6b94e6fb149f0c0077fee595``
``6_final.gds``              no         ``7f5879212c88de403470d72c7d9092cc0fa423dce71e33b81680679881a92bd7``
===========================  =========  ====================================================================

The PIN sections of ``views/konini_bpd.lef`` equal those of release 1.2's
``views_eco1/konini_bpd.lef`` (own check ``pins_release12``), so the
signal and supply pins are in release 1.2's places.

8.5 Known limitations
---------------------

The limitations of sections 5, 6.7 and 7.5 stand, except those below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - In release 2.0
   * - Clock tree
     - ``clk`` skew is 59.0 ps by sign-off against the project's aim of
       40 ps, missed by three builds: run 22 with gates sized to 60 ps of
       slew (48.2 ps), run 27 with 45 ps (50.7 ps, and more clock power) and
       run 28 with 60 ps (59.0 ps). In run 28 the earliest register is one
       that the tree builder hung on a trunk net, 33 ps ahead of the mean
       after the ECO made its driver SLVT for slew, and the latest lie in
       the intake's west band (``runs/r21_release20.rst``).
   * - Reset-path output arcs
     - Closed. The port gates' reset copies make the arcs of ``syn_ready``
       and ``wt_valid`` shorter than release 1.1's (section 8.3).
   * - Views
     - One set of views serves both grades. The Liberty arcs are the same
       at either clock, and the SDC carries 909 ps.
   * - Coverage
     - The test-mode arms of the reset synchronizer's output selects are
       not reached by the bench (99.3% of branches).
   * - Mutants
     - Survivors 20 (``bpd_conflict_detector.v`` line 175) and 99
       (``bpd_ring_node.v`` line 147) stand, as in release 1.2.
   * - Hold margin
     - Hold at FF is +1.9 ps against the design margin of +10 ps, on a
       path from ``scan_in[14]`` (section 8.3). Judging the ECO's hold on
       port paths with FF alone loaded would have found it.
   * - Router markers of the released layout
     - Does not apply: release 2.0 is routed anew, with no ECO routing.

9 Release 2.1
=============

9.1 Release
-----------

Release 2.1 is release 2.0's block built again with three faults mended
(``doc/design_review.rst``, section 6). Its function, register map,
``IDENT`` revision 1, latencies and cycle counts are release 2.0's, except
that ``STATUS.STEP_BUSY`` now stays set with up to six steps outstanding and
that ``RECORDS`` resets to 204 at ``LANES = 5``. The outline, the signal and
supply pins, the SRAM places and the M7 channels are release 1.2's. Both
grades are signed off from one database, as in release 2.0.

Release 2.1 is run 29 (``runs/r29_release21.rst``). Its flow ran in a clean
clone with ``build/`` linked to an empty folder and 12 threads, and the clone
was moved to each commit that changed a stage before that stage ran, so the
layout is the one that commit ``4a244ef`` builds. The views were committed
(``0378bf7``). ``make signoff`` ran in the same clone at ``b61b59c``, which
adds the bench tests, from the stage stamps. Synthesis ran again because
``design.json`` changed, and gave the same netlist, so no other stage ran.
Both configurations passed, but a ``signoff run --release`` started without
a folder of its own emptied the sign-off folders during the own checks, so
that run was stopped. After the run table of sign-off was committed
(``af4b52d``), a second attempt ran ``make signoff`` beside both release
runs, and the three ran out of memory. ``make signoff`` then ran alone from
the stamps, beside ``signoff run --release`` of ``konini_bpd`` with an ``--out``
folder of its own. The release run of ``konini_bpd_1g1`` was not run again after the memory stop, so that ``make signoff`` could end within the session's time. Its ``make signoff`` run passed. The verdict
lines were::

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd_1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

All 21 own checks passed (``scripts/final_checks.sh``), each with its
failure case, and ``make signoff`` ended with ``signoff exit 0, 1.1 GHz grade
exit 0, own checks exit 0``.

9.2 What changed
----------------

- The count of outstanding steps behind ``STATUS.STEP_BUSY`` has three bits.
  The two-bit count wrapped with four steps outstanding.
- ``RECORDS`` resets to the largest value in range, 204 at ``LANES = 5``. The
  netlist at ``LANES = 4`` does not change with it.
- The ECO stage takes the hold endpoints of each round from a session that
  loads FF alone, and times its final database at SS and at FF, each alone.
  It fails, naming each endpoint, when one is under +20 ps of setup at SS or
  +10 ps of hold at FF in either mode, however its rounds end.
- The global-route hold repair takes paths from ports to 41 ps (32 ps in
  release 2.0), since its two-corner session reads FF hold on a port path
  about 9 ps above sign-off.
- Clock-gate cloning takes one more cluster while any cluster is over the
  40 registers of the largest gate. Run 29's placement gave one gate a
  cluster of 44, on which the tree stage stopped.
- The interface specification states the points of section 9.5.

9.3 What is signed off
----------------------

The main figures are listed below beside release 2.0's, all from sign-off on
the one database. Both configurations read the same hold slack.

==========================  ====================  ====================  ====================  ====================
Figure                      Release 2.0, 1.0 GHz  Release 2.1, 1.0 GHz  Release 2.0, 1.1 GHz  Release 2.1, 1.1 GHz
==========================  ====================  ====================  ====================  ====================
Setup slack, func SS        +117.2 ps             +102.0 ps             +30.5 ps              +43.5 ps
Setup slack, func TT        +241.8 ps             +226.1 ps             +191.7 ps             +171.5 ps
Setup slack, func FF        +309.3 ps             +291.0 ps             +259.3 ps             +236.4 ps
Setup slack, shift SS       +818.6 ps             +819.4 ps             +727.6 ps             +728.4 ps
Hold slack, func SS         +14.2 ps              +34.9 ps              +14.2 ps              +34.9 ps
Hold slack, func TT         +6.3 ps               +21.6 ps              +6.3 ps               +21.6 ps
Hold slack, func FF         +1.9 ps               +11.3 ps              +1.9 ps               +11.3 ps
Hold slack, shift FF        +1.9 ps               +11.3 ps              +1.9 ps               +11.3 ps
Power on the workload, TT   64.23 mW              64.24 mW              70.49 mW              70.51 mW
Power outside the SRAMs     9.66 mW               9.68 mW               10.60 mW              10.62 mW
Clock power                 3.81 mW               3.80 mW               4.19 mW               4.17 mW
Workload energy             1,823.6 nJ            1,824.1 nJ            1,823.1 nJ            1,823.5 nJ
Static IR drop, worst rail  1.40%                 1.39%                 1.53%                 1.53%
clk skew                    59.0 ps               53.2 ps               59.0 ps               53.2 ps
Port skew                   33.8 ps               27.7 ps               33.8 ps               27.7 ps
Placed cells                51,240                52,251                51,240                52,251
Wire length                 396,413 um            393,973 um            396,413 um            393,973 um
==========================  ====================  ====================  ====================  ====================

Hold at FF, +11.3 ps, meets the design margin of +10 ps again. Its worst
path now lies inside bank 12. The port limit of the 1.1 GHz grade is
45.5 ps (5% of 909 ps), and the port skew is 27.7 ps at both clocks. The
core reset reaches ``syn_ready`` and ``wt_valid`` with 327.2 and 360.6 ps
of slack at 1.0 GHz, and their Liberty arcs at SS and 5.76 fF are 467.4
and 472.3 ps rising (release 2.0: 482.3 and 507.8 ps), so a top that
budgeted its matcher inputs on release 2.0's arcs keeps its margin. The
port registers' mean ``clk`` arrival at SS is 250.6 ps (release 2.0:
255.3 ps), so a top balanced to release 2.0's views sees the block's port
registers clocked about 5 ps earlier (``runs/r29/port_clocks_SS.txt``).

9.4 Views
---------

The views are written from the one final database and committed in
``views/``, under the ``[[rebuilt]]`` of both configurations. The sums are
those of run 29's files (``runs/r29/sha256.txt``). The PIN sections of
``views/konini_bpd.lef`` equal those of release 1.2's
``views_eco1/konini_bpd.lef`` (own check ``pins_release12``).

===========================  =========  ====================================================================
View                         Committed  SHA-256 of the release build's file
===========================  =========  ====================================================================
``konini_bpd.lef``           yes        ``7c95b4947b05495a1ddadc8493a43df52df9233ad4f330961984b999421a8802``
``konini_bpd_SS.lib``        yes        ``5787547622bc75b5957360c94d0b413d6c398e15d92edb4acfcd7bb2bb99c53a``
``konini_bpd_FF.lib``        yes        ``06eb72ee67a1fd45b650e687571c1868ee8b0c0cfda194ad74ae2d0426526bcb``
``konini_bpd_shift_SS.lib``  yes        ``a1d4f075ab6e1f1761d91a26b077a0ce4c3941b06275c4a99eb61b6773f7bf0f``
``konini_bpd_shift_FF.lib``  yes        ``40f3bdddeac1dd5aaf939f42494662e971ef0d234b34cfad8852000305293c8c``
``konini_bpd.v`` (netlist)   no         ``cae587fcc0aadc0364ec6d5abb57b89896161bbd4bfdae93e5486d41927f024a``
``konini_bpd.spef``          no         ``b7c8277f0fe1d5afec93955841086999696343fde9472cd1c42cd390fe610cd2``
``konini_bpd.sdc``           no         ``3905f7c8749f60c768326e201c515d2a7ce3b044022d2fed8ef8993208079284``
``6_final.gds``              no         ``91460b64cbc67a648b28e715f3e8ea1be8a893783ea76c4005aaba90c6c6e298``
===========================  =========  ====================================================================

9.5 Interface statements
------------------------

The interface specification and the integration notes now state, without
change to the design: the count of ``ITERATION_CYCLES`` under backpressure,
the ``clk`` period that a request in flight needs and when ``ring_clk`` may
stop, the range check of ``ITERATIONS`` and ``RECORDS`` writes on all 16
bits and ``CONTROL``'s bit 0, ``STEP_BUSY`` and ``PRIMED`` after a disable,
the bound on refusals after a core reset, where a packet ends against a ring
reset, the output's last cycle after a disable, the host's wait for round 0
after the enable, and the port-skew limit of each grade.

9.6 Known limitations
---------------------

The limitations of section 8.5 stand, except those below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - In release 2.1
   * - Hold margin
     - Closed. Hold at FF is +11.3 ps against the design margin of +10 ps.
   * - Clock tree
     - ``clk`` skew is 53.2 ps by sign-off against the project's aim of
       40 ps, missed by four builds (runs 22, 27, 28 and 29).
   * - Release run of the 1.1 GHz grade
     - ``signoff run signoff/konini_bpd_1g1.toml --release`` has not run to
       its end on release 2.1. ``make signoff`` signed the grade off.

10 Release 2.2
==============

10.1 Release
------------

Release 2.2 is release 2.1's block built again with one fault mended
(``doc/design_review.rst``, section 7). Its function, register map,
``IDENT`` revision 1, latencies and cycle counts are release 2.1's, except
that ``ITERATION_CYCLES`` saturates at 65,535 where release 2.1 recorded an
iteration longer than that modulo 65,536. The outline, the signal and supply
pins, the SRAM places and the M7 channels are release 1.2's. Both grades are
signed off from one database.

Release 2.2 is run 32 (``runs/r32_release22.rst``), laid out from commit
``f07cf90``, with its views and bench test at ``b7147e2``. Its sign-off
verdict lines are::

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd_1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS konini_bpd_1g1: 29 passed; not applicable: lock, frozen, antenna, levels, faults

All 21 own checks of ``make signoff`` pass (``scripts/final_checks.sh``),
each with its failure case.

10.2 What changed
-----------------

- The sequencer's count of an iteration's length stops at 65,535, so
  ``ITERATION_CYCLES`` saturates like the other counters. The model clamps
  an iteration's length the same way.
- The bench has the test ``itercycles``, at four lanes in the run
  ``test=stepbusy,itercycles`` and at five lanes in
  ``scripts/run_lanes5.sh``. The bench top takes a list of tests separated
  by commas.

10.3 What is signed off
-----------------------

The main figures are listed below beside release 2.1's, all from sign-off on
the one database. Both configurations read the same hold slack.

==========================  ====================  ====================  ====================  ====================
Figure                      Release 2.1, 1.0 GHz  Release 2.2, 1.0 GHz  Release 2.1, 1.1 GHz  Release 2.2, 1.1 GHz
==========================  ====================  ====================  ====================  ====================
Setup slack, func SS        +102.0 ps             +115.5 ps             +43.5 ps              +32.6 ps
Setup slack, func TT        +226.1 ps             +235.7 ps             +171.5 ps             +181.1 ps
Setup slack, func FF        +291.0 ps             +301.3 ps             +236.4 ps             +246.7 ps
Setup slack, shift SS       +819.4 ps             +770.9 ps             +728.4 ps             +679.9 ps
Hold slack, func SS         +34.9 ps              +34.8 ps              +34.9 ps              +34.8 ps
Hold slack, func TT         +21.6 ps              +21.4 ps              +21.6 ps              +21.4 ps
Hold slack, func FF         +11.3 ps              +11.1 ps              +11.3 ps              +11.1 ps
Hold slack, shift FF        +11.3 ps              +11.1 ps              +11.3 ps              +11.1 ps
Power on the workload, TT   64.24 mW              64.30 mW              70.51 mW              70.57 mW
Power outside the SRAMs     9.68 mW               9.73 mW               10.62 mW              10.68 mW
Clock power                 3.80 mW               3.86 mW               4.17 mW               4.24 mW
Workload energy             1,824.1 nJ            1,825.6 nJ            1,823.5 nJ            1,825.1 nJ
Static IR drop, worst rail  1.39%                 1.39%                 1.53%                 1.53%
clk skew                    53.2 ps               45.6 ps               53.2 ps               45.6 ps
Port skew                   27.7 ps               24.7 ps               27.7 ps               24.7 ps
Placed cells                52,251                51,507                52,251                51,507
Wire length                 393,973 um            399,570 um            393,973 um            399,570 um
==========================  ====================  ====================  ====================  ====================

Hold at FF, +11.1 ps, meets the design margin of +10 ps. Its worst path is
a scan path inside the scatter crossbar, from ``c2_index_q[55]`` to the scan
input of ``c2_message_q[30]`` (``runs/r32/worst_paths_909_func_FF.txt``).
The worst setup path at 909 ps runs from ``syn_valid`` to a copy of the
intake's pending gate (``u_intake.u_pending_gate.u_icg_clone10/ENA``), as in
release 2.1. The port limit of the 1.1 GHz grade is 45.5 ps (5% of
909 ps), and the port skew is 24.7 ps at both clocks. The core reset reaches
``syn_ready`` and ``wt_valid`` with 325.8 and 312.1 ps of slack at 1.0 GHz
(``runs/r32/reset_paths_1000.txt``). Their Liberty arcs at SS and 5.76 fF
are 442.4 and 504.2 ps rising (release 2.1: 467.4 and 472.3 ps), so a top
that budgeted its matcher inputs on release 2.1's ``wt_valid`` arc loses
31.9 ps there, while one that budgeted on release 2.0's (507.8 ps) keeps its
margin (``runs/r32/output_arcs.txt``). The port registers' mean ``clk``
arrival at SS is 250.0 ps (release 2.1: 250.6 ps,
``runs/r32/port_clocks_SS.txt``).

10.4 Views
----------

The views are written from the one final database and committed in
``views/``, under the ``[[rebuilt]]`` of both configurations. The sums are
those of run 32's files (``runs/r32/sha256.txt``). The PIN sections of
``views/konini_bpd.lef`` equal those of release 1.2's
``views_eco1/konini_bpd.lef`` (own check ``pins_release12``).

===========================  =========  ====================================================================
View                         Committed  SHA-256 of the release build's file
===========================  =========  ====================================================================
``konini_bpd.lef``           yes        ``f12e2f686e8774778fba67e18472b94cd142831587c6e00832baad9a9a931671``
``konini_bpd_SS.lib``        yes        ``5692a06dabd77518b1490100b0b3134b96ed5311af14fedb4eda810a52133f58``
``konini_bpd_FF.lib``        yes        ``e24989fce9a59ac4168187795650fa960697e0f62994c980344204e49fcc7dbb``
``konini_bpd_shift_SS.lib``  yes        ``7369bdaf4e323d08ffc6d5346f89a098ed9aab807d112a730ee68d87514e2de5``
``konini_bpd_shift_FF.lib``  yes        ``938b5366885633e66526f450c011b66c58abc3649954497d83e6a0364ab3a959``
``konini_bpd.v`` (netlist)   no         ``bbd6068349f0c5ea2acd4f2aa4b888b4ef57c5806244949b94542b8e43a0c5ce``
``konini_bpd.spef``          no         ``7686dfc8e89973dc69ee317a8b439150d94abbebd3e068c1934ea84215e64fe4``
``konini_bpd.sdc``           no         ``241bc1dad5ef98f3fb1f53716bb34c76dbc3c95faf58e5a8f19fe5c6dbc29e0b``
``6_final.gds``              no         ``a9972ad82ea79967b8f1895efe88b9b75854d09112fc1451c6e24b1237132865``
===========================  =========  ====================================================================

10.5 Known limitations
----------------------

The limitations of section 8.5 stand, except those below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - In release 2.2
   * - Hold margin
     - Closed. Hold at FF is +11.1 ps against the design margin of +10 ps.
   * - Clock tree
     - ``clk`` skew is 45.6 ps by sign-off against the project's aim of
       40 ps, missed by five builds (runs 22, 27, 28, 29 and 32).
   * - Release runs
     - Closed. ``signoff run --release`` passed for both configurations.
