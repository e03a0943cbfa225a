..
   -----------------------------------------------------------------------------
   r11_release.rst    release 1.0 build and sign-off
   -----------------------------------------------------------------------------

===========================
Run 11: release 1.0 build
===========================

Run 11 is ``make signoff`` in a clean clone of the repository at commit
``a863d59``, with ``build/`` linked to an empty folder and 12 threads,
followed in the same clone by ``signoff run signoff/konini_bpd.toml
--release --out build/signoff-release``. The clone's working tree stayed
clean: ``--record`` rewrote ``runs/signoff.csv`` with the figures it already
held.

Changes since run 10
====================

Only the views stage changed. ``write_timing_model`` gave the Liberty cell
the summed area of its instances (14,009.752 um2, without a closing
semicolon) and listed ``VDD`` and ``VSS`` as plain inputs. ``flow/views.tcl``
now writes the footprint (24,215.462 um2) and turns the supplies into
``pg_pin`` groups under a ``voltage_map`` at the corner's voltage, and stops
unless all four edits are made. The committed Liberty views were written by
the new script from run 10's database.

Result
======

The tool's own lines::

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen,
   antenna, levels, faults, record
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 54 of the die's 266 windows; --seed draws others

The release bars, run after it in the same clone::

   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults
   PASS  record       20 of 20 items passed, 0 s

``lock`` is not applicable in a clone without the lock folder beside it, and
``record`` writes figures without comparing them. All 15 own checks of
``scripts/final_checks.sh`` passed (``r11/final_checks_run11.txt``).

Every stage ran from an empty ``build/``, and the figures equal those of run
10 to the last digit. The final database (``6_final.odb``) and its DEF have
the SHA-256 sums of run 10's, the netlist and the LEF too, and the SPEF and
the GDS differ only in their date stamps (``r11/sha256.txt``). The flow
repeats exactly at a fixed thread count, so run 10's worst paths
(``r09/worst_paths.txt``) and drop maps are run 11's.

The main figures are listed below.

=====================================  =========================================
Figure                                 Run 11
=====================================  =========================================
Setup slack, func SS and FF            +27.1 ps and +260.0 ps
Setup slack, shift SS and FF           +804.9 ps and +901.3 ps
Hold slack, SS and FF (both modes)     +32.3 ps and +10.6 ps
Static IR drop, VDD and VSS            1.34% and 1.39% (9.7 mV)
Power on the workload, TT              65.9 mW, 54.6 mW of it in the SRAMs
Placed cells                           62,231 (44,513 at synthesis)
Cell area                              8,503 um2
Router and DRC markers                 0 and 0
``clk`` insertion and skew at SS       393 ps mean, 71 ps
Die                                    184.120 x 131.520 um, 24,215.46 um2
=====================================  =========================================

The stage times are listed below (``build/flow/reports/runtime_*.txt``).

=====================  ========
Stage                  Time
=====================  ========
Synthesis              54 s
Floorplan, scan, grid  12 s
Placement              161 s
Clock tree             461 s
Global routing         653 s
Detailed routing       6,358 s
ECO                    256 s
Finish                 167 s
Views                  184 s
=====================  ========

DRC draws
=========

The drc check of sign-off draws 54 of the die's 266 windows of 10 um. On
run 11's database it was run four more times, each with its own ``--out``
(``signoff run signoff/konini_bpd.toml --only drc --seed N --out
build/signoff-drc-seedN`` for N = 6 to 9). Each draw passed, in about 890 s.
The windows of each are in ``r11/drc_draws.txt``, written by
``scripts/drc_windows.py``.

======================  ========  ===========  ==============
Draw                    Windows   Violations   Stock markers
======================  ========  ===========  ==============
sign-off run (default)  54        0            41,587
seed 6                  54        0            40,353
seed 7                  54        0            43,528
seed 8                  54        0            41,035
seed 9                  54        0            43,331
======================  ========  ===========  ==============

The five draws on run 11 cover 134 of the 266 windows. With seeds 2 to 5,
drawn on run 10's byte-identical database, nine draws cover 157 windows.
The other 109 were never checked. Stock markers lie in rules that stock
blocks break too, and the command does not judge them.

Not checked here
================

The SRAMs are black boxes in DRC and LVS and have typical-only timing and
power, so paths through them, the IR drop and the power are estimates at the
specification's 4 mW per SRAM. No top level was built around the views.

Files
=====

- ``r11/signoff_run11.txt``: the sign-off command's lines of ``make
  signoff``.
- ``r11/release_run11.txt``: the command's lines with ``--release``.
- ``r11/final_checks_run11.txt``: the own checks.
- ``r11/sha256.txt``: SHA-256 of the views, the GDS, the final database
  and the DEF.
- ``r11/drc_draws.txt``: windows and markers of the five DRC draws.
- ``r11/read_views.txt``: ``scripts/read_views.py`` on the built views.
- ``r11/layout_release.png``: the final database, drawn by
  ``flow/picture.tcl`` with ``CHECKPOINT=6_final.odb`` under Xvfb and
  reduced to 700 pixels wide.
