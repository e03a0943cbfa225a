..
   -----------------------------------------------------------------------------
   r09_closure_margin.rst    full build with design margins
   -----------------------------------------------------------------------------

=============================================
Runs 9 and 10: full build with design margins
=============================================

Both runs are ``make signoff`` in one clean clone of the repository at 12
threads, with ``build/`` linked to an empty folder. Run 9 at commit
``4f3327e`` built every stage from synthesis and ended in SIGNOFF FAIL on a
naming fault. Run 10 is ``make signoff`` again in the same clone at commit
``bba7d4d``, which changed only the finish stage, so synthesis through the
ECO were kept and the finish stage, the views, the sign-off command and the
own checks ran again. Run 10 gave SIGNOFF PASS and every own check passed.

Changes
=======

The changes below were made after run 8, each for a cause seen in its
reports.

- **Outline.** The die is taken from ``flow/settings.tcl`` (184.120 x
  131.520 um) instead of being derived from the synthesized area, and
  ``scripts/check_floorplan.tcl`` fails unless the die equals it. Its damaged
  case widens the die by 0.108 um, and the check fails.
- **Hold buffers on setup paths.** Run 8's worst setup path ran through
  ``hold5600`` (HB4xp67, 129 ps), which the resizer had put on the QN net of
  ``u_conflict.f3_bank_q[45]_reg`` for the scan hop and for a short path.
  OpenROAD's hold repair buffers a driver for all of its failing loads and
  judges setup by the best of their slacks, so a critical load rides along
  with a scan input. Hold is now repaired by ``repair_hold_at_loads``
  (``flow/backend_common.tcl``): a buffer goes in front of one load pin, the
  endpoint or the nearest pin back along the short path whose setup slack
  covers a pessimistic cost of the cell plus the margin. On run 8's placed
  tree, 77% of the 10,263 endpoints within 15 ps of hold were scan inputs.
- **Margins.** Setup repair runs to 30 ps after the tree and after global
  routing, hold to 15 and 20 ps, and the ECO to the design margins of the
  specification (section 11), +20 ps setup and +10 ps hold.
- **IR drop.** Run 8's drop map (``r09/ir_VDD_run8.png``,
  ``r09/ir_VSS_run8.png``, drawn by ``scripts/ir_map.py`` from sign-off's
  solve) puts the worst terminals in the top rows of the north SRAM pairs,
  under the M7 channels. The SRAMs gave about 9 of the 13.8 mV there, since
  their current reaches them on M7 from the M8 crossings beside the channels
  and the last M8 strap lay 18 um below the north edge. The centre, packed at
  a place density of 0.62, dropped 3.3 mV at most. M8 carries no signal, so
  it now runs at 10.8 um instead of 21.6 um. On run 8's placement with the
  grid regenerated, OpenROAD's solver gave 1.34% and 1.39%.
- **Net names (run 10).** See run 9 below.

Run 9
=====

The flow met every stage, and the sign-off command failed gatesim, equiv,
rtl, structure, crossings, power, ir and parasitics on one cause::

   ERROR: Cannot add cell `\hold_load10000' because a signal with the same
   name was already created at .../layout/final.v:54281.7-54281.21!
   fail SS: 13322 of 62792 loaded nets have no or partial parasitics

``insert_buffer`` numbers buffers and nets apart, so 13,531 names such as
``hold_load10000`` named both a hold buffer and an unrelated net. The
database keeps them apart, and Verilog does not. The finish stage now gives
each such net a suffix before anything is written. The own scan shift and
four-state checks failed on the same netlist, and the IR map had no solve to
read.

Run 10
======

The tool's own lines::

   SIGNOFF PASS konini_bpd: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 609 s
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 831 s

``lock`` was not applicable in the clone, which has no lock folder beside it;
``signoff run signoff/konini_bpd.toml --only lock`` passes in the working
checkout. The goal on ``die_area_um2`` (24,215 to 24,216 um2) is among the
four goals passed, at 24,215.46 um2. ``record`` wrote ``runs/signoff.csv``.

The figures of runs 8 and 10 are compared below. Slack, IR drop, power and
wire length are the sign-off command's. Hold buffers are the instances named
``hold*`` in the final database, and those on critical paths have less than
50 ps of setup slack at their output, both counted by
``scripts/hold_buffers.tcl`` on the final database with the flow's SPEF.

=====================================  ===================  ===================
Figure                                 Run 8                Run 10
=====================================  ===================  ===================
Setup slack, func SS                   +5.7 ps              +27.1 ps
Setup slack, func FF                   +252.3 ps            +260.0 ps
Setup slack, shift SS                  +802.4 ps            +804.9 ps
Setup slack, shift FF                  +899.1 ps            +901.3 ps
Hold slack, func SS                    +19.6 ps             +32.3 ps
Hold slack, func FF                    +3.9 ps              +10.6 ps
Hold slack, shift SS                   +19.6 ps             +32.3 ps
Hold slack, shift FF                   +3.9 ps              +10.6 ps
Static IR drop, VDD                    1.88% (13.1 mV)      1.34% (9.4 mV)
Static IR drop, VSS                    1.97% (13.8 mV)      1.39% (9.7 mV)
Hold buffers                           7,143                13,551
Hold buffers on critical paths         57                   33
Placed cells                           55,821               62,231
Cell area                              8,163 um2            8,503 um2
Power on the workload, TT              65.8 mW              65.9 mW
Wire length                            358,607 um           363,390 um
Router and DRC markers                 0 and 0              0 and 0
``clk`` skew at SS                     73 ps                71 ps
SLVT and RVT cells                     16 and 1             52 and 13
Die                                    24,215.46 um2        24,215.46 um2
=====================================  ===================  ===================

Both design margins are met, each by a little: setup by 7.1 ps and hold by
0.6 ps. The IR drop is 0.41 points under its 1.8% aim.

The stage figures of run 9, which run 10 kept, are listed below (SS unless
stated, from ``build/flow/logs``).

=====================================  =========================================
Stage                                  Result
=====================================  =========================================
Placement, ideal clocks                setup +119.5 ps
Clock tree and repair (425 s)          setup +28.3 ps; hold +15.0 ps at FF;
                                       11,084 hold buffers, 9 on paths under
                                       50 ps; 59,737 cells
Global routing and repair (698 s)      setup +29.1 ps; hold +20.0 ps at FF;
                                       2,467 more hold buffers; overflow 0
Detailed routing (5,985 s)             0 violations after 22 passes
ECO (298 s)                            setup +7.1 ps and hold +7.8 ps at FF
                                       before; 51 cells to SLVT for setup, 1
                                       for slew, 13 to RVT for hold; +29.0 ps
                                       and +10.0 ps after
=====================================  =========================================

Setup fell 22 ps from the global-route estimate to extraction, where run 8
gained 2 ps, and the ECO's flavour swaps took it back.

Hold buffers
============

The new repair nearly doubles the hold buffers, because each scan input now
takes its own delay cell instead of sharing one with the functional loads of
the flop before it. The extra cells are small (cell area +4%, and the power
on the workload rose by 0.05 mW). The buffers on paths under 50 ps of setup
slack fell from 57 to 33 but did not vanish: the repair places a buffer only
where the setup slack covers its cost plus 30 ps, and global and detailed
routing took up to 22 ps of that afterwards. The worst setup path of run 10
(``r09/worst_paths.txt``) runs from ``u_conflict.f3_serve_q[12]_reg`` to
``g_bank[8].u_bank.g1_gather_q[8]_reg`` and carries two HB1xp67 (29 and 24
ps), in front of its last gate and its D pin, which short paths to the same
register needed for hold.

Clock skew on the worst path
============================

On run 8's worst path the capture clock arrived 39 ps before the launch
clock. On run 10's it arrives 67 ps before: the launch register hangs on the
ungated register tree, which the tree builder delays through a chain of 11
buffers (``delaybuf_130`` to ``delaybuf_140``) to balance it against the
gated branches, and the capture register sits behind the gather clock gate
of bank 8 with two levels below it. The ``clk`` tree still spreads 70.7 ps
over its 9,727 register pins at SS. Balancing the gated branches more
closely would give setup and hold margin at once, and it was not tried here.

Release bars
============

With the views of run 10 committed and listed under ``[[rebuilt]]``, the
clone was brought to commit ``08e2252`` and ``signoff run
signoff/konini_bpd.toml --release`` was run on run 10's build
(``r09/release_trial_run10.txt``)::

   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults

This is a trial on a build that two commits made, not the release run, which
starts from an empty ``build/``.

DRC draws
=========

The ``drc`` check of sign-off runs its deck on 54 of the die's 266 windows
of 10 um. On run 10's database it was run four more times, each with its own
``--out`` (``signoff run signoff/konini_bpd.toml --only drc --seed N --out
build/signoff-drc-seedN`` for N = 2 to 5). Every draw passed, and the
windows and markers of each are in ``r09/drc_draws.txt``, written by
``scripts/drc_windows.py``, which reads each window's centre from its small
shapes.

======================  ========  ===========  ==============
Draw                    Windows   Violations   Stock markers
======================  ========  ===========  ==============
sign-off run (default)  54        0            41,587
seed 2                  54        0            42,486
seed 3                  54        0            40,006
seed 4                  54        0            42,878
seed 5                  54        0            41,808
======================  ========  ===========  ==============

The five draws cover 133 of the 266 windows. Stock markers lie in rules that
stock blocks break too, and the command does not judge them.

Not checked here
================

Half of the die's windows were never drawn for DRC. The SRAMs are black boxes in DRC and LVS and have typical-only timing
and power, so the IR drop and power figures are estimates at the
specification's 4 mW per SRAM.

Files
=====

- ``r09/signoff_run10.txt``: the sign-off command's lines of run 10.
- ``r09/final_checks_run10.txt``: the own checks of run 10.
- ``r09/worst_paths.txt``: the worst setup path (func, SS) and hold path
  (func, FF) of run 10.
- ``r09/release_trial_run10.txt``: the command's lines with ``--release``
  on run 10's build.
- ``r09/drc_draws.txt``: the windows and markers of five DRC draws on run
  10's database.
- ``r09/layout_final.png``: run 10's final database, drawn by
  ``flow/picture.tcl`` with ``CHECKPOINT=6_final.odb`` under Xvfb and reduced
  to 700 pixels wide.
- ``r09/ir_VDD_run8.png``, ``r09/ir_VSS_run8.png``, ``r09/ir_VDD_run10.png``,
  ``r09/ir_VSS_run10.png``: static drop maps drawn by ``scripts/ir_map.py``
  from the sign-off command's solves of runs 8 and 10.
