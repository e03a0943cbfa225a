..
   -----------------------------------------------------------------------------
   release_notes.rst    Konini-BPD release 1.0
   -----------------------------------------------------------------------------

=============================
Konini-BPD release 1.0 notes
=============================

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

6 Release 1.1, in preparation
=============================

Release 1.1 keeps release 1.0's RTL, constraints, placement and testbench,
and rebuilds the ``clk`` tree, the scan chains after the tree and the hold
repair (``runs/r12_clock_scan.rst``). Release 1.0 stays buildable: run 11
rebuilt it from commit ``a863d59`` byte for byte, and its final database of
run 11 is the baseline of every comparison in that record.

Release 1.1 is an interface change. Its ``clk`` tree reaches the port
registers 107.6 ps earlier at SS and 63.6 ps earlier at FF than release
1.0's, with a wider spread (integration notes, section 6.2). A top that was
balanced to release 1.0 must balance the clock to each copy again from
release 1.1's views. The views of release 1.1 add Liberty files of the
``shift`` mode at SS and FF (``konini_bpd_shift_SS.lib`` and
``konini_bpd_shift_FF.lib``, same cell name, library names with
``_shift``). Read on run 13's build, they carry the scan ports' arcs and
hold arcs at both resets, and no arc on ``scan_en`` or ``test_mode``, which
both modes hold by case analysis. They are committed with the release
build, together with the SHA-256 of each view.

The trial build of run 13 passed every check but the port-register skew on
``clk`` and ``rebuilt``. Release 1.1 is not released.
