..
   -----------------------------------------------------------------------------
   r21_release20.rst    1.1 GHz grade and release 2.0
   -----------------------------------------------------------------------------

=============================================
Runs 21 to 28: the 1.1 GHz grade, release 2.0
=============================================

Release 2.0 builds the block again from release 1.2's RTL, with the
read-and-clear aliases synthesized with the rest, and signs one database off
twice: ``signoff/konini_bpd.toml`` at 1.0 GHz and
``signoff/konini_bpd_1g1.toml`` at 1.1 GHz (909 ps at SS). The flow builds and
repairs at 909 ps. Setup endpoints are counted by path class with
``scripts/endpoint_classes.tcl`` at SS in functional mode, against 0 ps and
against the design margin of +20 ps. Its classes are the conflict detector
to the gather registers, the scatter crossbar to the banks' read-modify-write
registers, SRAM outputs to the lanes, the sequencer's registered stall and
swap enables to their loads, paths from or to a port, and the rest.

Gap at 909 ps (run 21)
======================

Release 1.2's final database, timed with its sign-off SPEF at 909 ps, has
141 failing endpoints. Its worst path is the one that release 1.2 already
named: the scan flop ``u_conflict.f3_bank_q[2]`` (SDFHx1, fanout 9, 149 ps),
a NAND3x1 at fanout 8 (95 ps) and a NOR2x1 at fanout 7 (104 ps), launched
from a gate copy 42 ps later in the tree than the capturing bank's gate.
The same database gives +41.4 ps at 1,000 ps, sign-off's figure, so the
script and sign-off agree (``r21/classes_release12_at1000.txt``).

Run 21 then synthesized and placed the folded RTL with release 1.2's flow
unchanged but for the period (commit ``497ef11``), through global routing,
12 threads. The table gives failing endpoints and those under the margin,
with the worst slack of each class (ps). Placement and the tree before
repair time on the placement estimate, the repaired stages on their own
estimate.

.. list-table:: Setup endpoints by class at 909 ps, SS, func
   :header-rows: 1

   * - Class
     - Release 1.2, extracted
     - Run 21, placed
     - Run 21, tree
     - Run 21, tree repaired
     - Run 21, global route repaired
   * - conflict to gather
     - 117 / 168, -49.6
     - 0 / 0
     - 4 / 15, -16.3
     - 0 / 0
     - 0 / 0
   * - scatter to bank
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - SRAM to lane
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - stall and swap enables
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ports
     - 6 / 9, -10.6
     - 0 / 0
     - 32 / 38, -326.9
     - 3 / 8, -6.4
     - 1 / 9, -4.6
   * - other
     - 18 / 24, -34.5
     - 0 / 0
     - 43 / 66, -28.2
     - 0 / 0
     - 0 / 0
   * - worst slack
     - -49.6
     - +69.0
     - -326.9
     - -6.4
     - -4.6

The script loads SS alone, as sign-off does. The flow's own stage lines load
SS and FF together, which moves the port budgets' reference, and read -13.1
and -11.0 ps for the last two columns (``r21/slack_lines.txt``).

The worst path of each class is in ``r21/classes_*.txt``. In release 1.2's
database the class "other" is led by the path into the swap enable register
(``g_lane[0].u_store.f2_head_q[6]`` to ``u_sequencer.g_col[3].swap_col_q``,
-34.5 ps), through a BUFx2 at fanout 6 (104 ps) and a NAND2x1 at 10 fF
(95 ps). The worst port path is ``wt_ready`` to the weight output's entry
gate enable (-10.6 ps).

The new build repairs the conflict class and the rest in the tree stage, at
its margin of 30 ps, because repair now works at 909 ps. What it cannot
repair is one port path, ``syn_valid`` to the enable of the intake's round
register gate (``u_intake.u_rounds_gate``), which stays 5 to 13 ps short
(``r21/classes_cts.txt``, ``r21/classes_grt.txt``; the excerpt below is
from the flow's session with both corners):

.. code-block:: text

     1   18.3  148.3   82.7  774.3 ^ syn_valid (in)
     2    2.6   15.3   36.6  810.9 ^ input86/Y (BUFx12f_ASAP7_75t_L)
     ...
     1    9.6   26.3   30.4  928.1 ^ load_slew5081/Y (BUFx6f_ASAP7_75t_L)
     2    6.4   13.9   32.3  960.4 ^ wire5079/Y (BUFx12f_ASAP7_75t_L)
     2   11.4   18.1   24.0  984.4 ^ wire5078/Y (BUFx12f_ASAP7_75t_L)
     2    4.6   11.7   33.1 1017.6 ^ wire5077/Y (BUFx12f_ASAP7_75t_L)
                12.4    1.5 1019.1 ^ u_intake.u_rounds_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
                      -84.1 1005.9   library setup time
                             -13.1   slack (VIOLATED)

The input buffer ``input86`` stood at x = 92 um, 92 um from the pin on the
west edge, so the external BUFx2 drove the long wire (83 ps). The intake's
216 round flops had spread over 130 um towards the banks (centroid at
x = 76 um), and the gate's 14 copies with them (x = 15 to 142 um), so the
enable crossed the die through three repeaters (120 ps) to an ICGx8DC with
84 ps of setup. The path starts 409 ps after the mean clock arrival and ends
at a gate's clock pin, which is about 70 ps ahead of its registers.

Plan of fixes, in the order of the method:

1. Sizing. Scan flops could not be sized at all: ``SDF*`` is kept out of
   synthesis, and the same list bound repair. Repair may now size SDFHx1
   to SDFHx4 once the scan step has swapped the flops.
2. Ports. Each port buffer is placed at its pin after global placement, and
   the intake is kept in the band between the west macro pairs, so that its
   gate enables stay short. The weight output, whose gates take ``wt_ready``,
   gets the same in the east band as a trial.
3. Pins. The pin placer had placed pins by the cells' positions, so any
   change of placement would move them. The pins are now placed from
   release 1.2's LEF (``views_eco1/konini_bpd.lef``).
4. RTL restructuring, useful skew and the conflict detector's placement
   only for a class that steps 1 to 3 leave short.

Development runs 22 to 25
=========================

Run 22 was ``make signoff`` in a clean clone of commit ``ff36578`` (scan
flop sizing, port buffers at their pins, pins from release 1.2's LEF, and a
region for the intake and one for the weight output), 12 threads. It built
the block to GDS and its views. Both configurations failed only
``rebuilt``, since ``views/`` still held release 1.1's views:

.. code-block:: text

   SIGNOFF FAIL konini_bpd (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF FAIL konini_bpd_1g1 (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Sign-off's figures of run 22 are listed below. Setup at 909 ps is +28.3 ps
and at 1,000 ps +110.5 ps; the worst path at 1,000 ps is a port path, whose
budget shrinks by only 55% of the period's 91 ps.

==================================  ================  ================
Figure (sign-off, run 22)           ``konini_bpd``    ``konini_bpd_1g1``
==================================  ================  ================
Setup slack, func SS                +110.5 ps         +28.3 ps
Setup slack, shift SS               +811.1 ps         +720.1 ps
Hold slack, func and shift FF       +11.3 ps          +11.3 ps
Power on the workload, TT           64.29 mW          70.56 mW
Power in the SRAMs                  54.56 mW          59.89 mW
Clock power                         3.85 mW           4.23 mW
Workload energy                     1,825.4 nJ        1,824.9 nJ
Static IR drop, worst rail          1.39%             1.53%
``clk`` skew, port skew             48.2 ps, 26.7 ps  48.2 ps, 26.7 ps
Placed cells                        51,565            51,565
==================================  ================  ================

The grade's power check ran the workload with ``+period_ns=0.909`` ahead of
sign-off's own ``+period_ns=1``; the bench reads the first, and its clock
probe and verdict in ``build/signoff/konini_bpd_1g1/activity/run.log`` were
``SIGNOFF clock clk 0.910000`` and ``BENCH PASS`` (the 1 ps time step rounds
the half period to 455 ps). The activity window was 120,150 to 146,011 ns,
against 148,543 ns at 1.0 ns.

Two things were found in run 22. The regions had done nothing: the intake's
round flops still spread from x = 11 to 144 um, since OpenROAD's placers
keep only the members of a group to a region, and the flow had added the
cells to the region alone. The gain from -6.4 to +15.9 ps at the tree stage
came from the sized scan flops and the port buffers at their pins. The
``clk`` arrivals spread over 49.5 ps at the tree stage (48.2 ps at
sign-off), with the latest registers behind a weight output gate at 59.6 ps
of clock slew.

Runs 23 to 25 ran from placement to global routing with 4 threads, in
development copies, and only judged ideas. Run 23 left out the output
region and ended with run 22's figures, as the regions had no effect. Run
24 put the intake's cells in a group of the west region, and run 25 added a
clock gate slew limit of 45 ps in place of 60 ps. The figures are from the
flow's stage lines (SS and FF loaded together).

====================================  ========  ========  ========
Figure                                Run 22    Run 24    Run 25
====================================  ========  ========  ========
Setup at placement, SS                +81.2     +58.3     +58.3
Setup after the tree, before repair   -337.7    -98.2     -105.1
Setup, tree repaired                  +15.9     +28.6     +28.3
Setup, global route repaired          +24.3     +27.1     +25.0
``clk`` arrival spread at SS          49.5      43.8      40.3
Hold buffers of the tree stage        3,603     3,232     3,564
Cells at global route                 51,540    51,298    51,677
====================================  ========  ========  ========

With the group, the round and pending flops lie within x = 23 to 38 um,
and the worst port path at global route in run 24 is ``syn_valid`` to a copy
of the pending gate at +27.1 ps, with the conflict class at +30.1 ps and the
rest at +33.2 ps or more: every class is at the repair margin of 30 ps. No
class is left for RTL restructuring, useful skew or a placement of the
conflict detector, so none was made. The release build takes both changes
(commit ``db432b4``).

Core reset at the port gates
============================

Release 1.2 left open that its alias clear loaded the root net of the core
reset, which also gates ``syn_ready`` and ``wt_valid``. In run 22 the reset
still reached both outputs through the reset net's buffer tree, which
serves several thousand flops. ``scripts/reset_paths.tcl`` times the path
from the synchronizer's last flop to each output at SS with sign-off's
extraction, at 1,000 ps:

=============  ===========  ===========  ========
Slack, ps      Release 1.1  Release 1.2  Run 22
=============  ===========  ===========  ========
``syn_ready``  247.3        231.8        236.3
``wt_valid``   204.6        189.2        183.6
=============  ===========  ===========  ========

In run 22 the path to ``wt_valid`` ran through a BUFx5 at fanout 12, an
INVx3 at fanout 11 and a NOR2x1 (657.5 ps arrival), and it sets the output's
clock-to-output arc in the Liberty view. The new build did not close the
item by itself, so the port gates now take their own copies of the
synchronizer's last stage (``rtl/bpd_reset_sync.v``, ``GATES``), one for
each output. The copies load the same data as ``u_assert2`` and are out of
the scan chains like it. ``tests/cases/proofs/reset_copies.sby`` proves that
each copy equals ``reset_n`` from the first clock edge on, in both modes
and for any reset pin waveform (its ``power_on`` task, which asserts it
before the first edge, fails as expected), and
``scripts/equiv_reset_sync.sh`` proves ``reset_n`` of the new unit
equivalent to release 1.2's with the registers matched by name (its damaged
copy fails). The bench, coverage and mutants ran in CI on this RTL.

Run 26 was the first release build, at commit ``db432b4``, stopped after
global routing (+25.0 ps at SS, run 25's figures) when the reset change was
made.

Run 27
======

Run 27 was the next release build: ``make views`` in a clean clone of commit
``71b4372`` with ``build/`` linked to an empty folder and 12 threads, then
the views committed (``116c66a``), the clone moved to ``7102535``, which
changes no input of a stage, and ``make signoff``. Its ``konini_bpd``
sign-off failed on one net (``r21/run27_signoff.txt``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 151 s
           fail slew/func/SS: 8 pins over; worst _51136_/A1 0.3257 ns (at most 0.32), _57481_/B1 0.3257 ns (at most 0.32)
   SIGNOFF FAIL konini_bpd (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults, record

The net is driven by an INVx1 at (87, 20) um with 24.2 fF of wire to eight
loads 50 to 60 um away. The ECO had already made it SLVT for slew in its
first round, found it again in its second, and had no other move, since it
only swaps flavours in place. The global-route repair now keeps slews 15%
inside the limit (``flow/route.tcl``).

Run 27 showed two more things, and the ``konini_bpd_1g1`` sign-off was
stopped for the next build. The reset copy that gates ``syn_ready`` sat by
its clock leaf, and its path to the pin ran through a NOR2x1 on 14.2 fF
(80 ps) and an OA21x2 on 9.7 fF (80 ps): the Liberty arc of ``syn_ready`` at
SS and 5.76 fF grew from release 1.1's 515.9 ps to 560.4 ps, while
``wt_valid``'s fell from 606.5 to 483.6 ps (``scripts/output_arcs.py``).
The copy now joins the intake's group. And the clock gates sized to 45 ps
did not narrow the tree: the arrivals spread over 49.9 ps at the tree stage
and 50.7 ps at sign-off, and clock power rose to 4.07 mW at 1.0 GHz against
run 22's 3.85 mW, which scaled to 1.1 GHz (4.48 mW) would miss the grade's
aim of 4.38 mW. The limit went back to 60 ps.

==================================  ========  ========
Figure (sign-off, ``konini_bpd``)   Run 22    Run 27
==================================  ========  ========
Setup slack, func SS                +110.5    +96.0
Hold slack, FF                      +11.3     +11.2
Power on the workload, TT (mW)      64.29     64.50
Clock power, TT (mW)                3.85      4.07
``clk`` skew (ps)                   48.2      50.7
Port skew (ps)                      26.7      24.9
Placed cells                        51,565    51,650
Wire length (um)                    377,256   397,971
==================================  ========  ========

Release build (run 28)
======================

Run 28 is release 2.0. It ran in a clean clone of commit ``a80b98f`` with
``build/`` linked to an empty folder under ``/var/cache`` and 12 threads,
as ``make views``. Before the stages they change had run, the clone was
moved to ``f13b8ac`` (the global-route slew margin, ahead of global routing)
and then to ``ee33a55`` (the gate slew limit of 60 ps; the tree stage and
every later one ran again). The stage stamps hash their inputs' content, so
that build is the one that a clean clone of ``ee33a55`` gives. Its views were
committed (``9080fc9``), the clone moved to that commit, and ``make signoff``
ran from the stamps. The ``konini_bpd`` sign-off then failed ``clocks`` on
one pin, and was stopped:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 225 s
           fail slew/func/TT: 61.391 ps (at most 60), g_lane[0].u_store.write_address_q[0]_reg/CLK; 1 of 10028 pins over

The tree builder had hung that one register on a trunk net, 40 um from its
BUFx16f, beside twelve leaf buffers (68.5 ps at SS). The ECO now makes the
driver of a clock pin over a limit at SS its SLVT twin. At 62 ps it took
seven drivers, five of them clock gates, and hold at FF fell to +3.3 ps, so
the stage stopped under the design margin (commit ``ae1c4a2``). At 66 ps
(``f56c0f3``) it took the trunk buffer alone and ended clean at +30.5 ps
setup and +11.0 ps hold on its own extraction. The clone was moved to each
of those commits and ``make views`` ran the ECO, finish and view stages
again. The new views were committed (``08cf0df``), the clone moved to that
commit, and ``make signoff`` ran from the stamps: no stage ran again, both
configurations were signed off and the own checks ran. After the run table of sign-off was committed
(``91356b7``), ``signoff run --release`` ran for both configurations in the clone
(``r21/release.txt``). The verdict lines were:

.. code-block:: text

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd_1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS konini_bpd_1g1: 29 passed; not applicable: lock, frozen, antenna, levels, faults

All 21 own checks passed (``scripts/final_checks.sh``), each with its failure
case, and ``make signoff`` ended with ``signoff exit 0, 1.1 GHz grade exit 0,
own checks exit 0``.

The flow stages took 54 minutes (runtime reports of run 28). The
global-route repair reached +30.3 ps and the ECO +30.5 ps at SS on the flow's
own estimates, with 141 cells made SLVT for setup, 3 for slew and 1 for
clock slew, and 17 made RVT for hold.

Setup endpoints by class
------------------------

The table gives the endpoints of the final layout under 0 ps and under the
design margin, timed with sign-off's SS extraction at both clocks
(``make record``), beside release 1.2's at 909 ps.

.. list-table:: Setup endpoints by class, SS, func (failing / under +20 ps, worst ps)
   :header-rows: 1

   * - Class
     - Release 1.2 at 909 ps
     - Run 28 at 909 ps
     - Run 28 at 1,000 ps
     - Run 28, worst path at 909 ps
   * - conflict to gather
     - 117 / 168, -49.6
     - 0 / 0, +37.3
     - 0 / 0
     - ``u_conflict.f3_bank_q[60]`` to ``g_bank[15].u_bank.g1_gather_q[0]``
   * - scatter to bank
     - 0 / 0
     - 0 / 0, +114.1
     - 0 / 0
     - ``u_scatter.c2_serve_q[11]`` to ``g_bank[3].u_bank.s1_entry_q[5]``
   * - SRAM to lane
     - 0 / 0
     - 0 / 0, none under +200
     - 0 / 0
     -
   * - stall and swap enables
     - 0 / 0
     - 0 / 0, none under +200
     - 0 / 0
     -
   * - ports
     - 6 / 9, -10.6
     - 0 / 0, +68.2
     - 0 / 0
     - ``wt_ready`` to a copy of the weight output's entry gate
   * - other
     - 18 / 24, -34.5
     - 0 / 0, +30.5
     - 0 / 0
     - ``u_ring_bridge.xfer_select[2]`` to the write data of ``g_lane[0]``'s SRAM
   * - worst slack
     - -49.6
     - +30.5
     - +119.8
     -

The worst path at 1,000 ps in the script (+119.8 ps) and in sign-off
(+117.2 ps) differ by the mean arrival that the port budgets refer to; the
script loads SS alone, and sign-off's timing session its own corner set.
The worst paths are in ``r21/classes_final_909_worst.txt`` (every class,
under +200 ps) and ``r21/worst_paths_*.txt``.

Figures
-------

The figures below are sign-off's: release 1.2 from run 19's report, release
2.0 from run 28's, at 1.0 GHz (``konini_bpd``) and at 1.1 GHz
(``konini_bpd_1g1``) on the one database. Hold does not depend on the period.
Hold at FF, +1.9 ps, misses the design margin of +10 ps on the path from
``scan_in[14]`` to a scan flop: the ECO times SS and FF together and read
+11.0 ps there, since the port budgets refer to the mean arrival of every
loaded corner, while sign-off times FF alone.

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

Power outside the SRAMs is 9.66 mW at 1.0 GHz and 10.60 mW at 1.1 GHz
(aim 11.1 mW), and clock power 4.19 mW at 1.1 GHz (aim 4.38 mW). The
workload's energy is nearly the same at both clocks, since the grade's run
takes the same cycles in less time. The grade's power run clocked the
workload at 0.909 ns and passed (``r21/power_workload_1g1.txt``: the
plusargs, ``SIGNOFF clock clk 0.910000`` and ``BENCH PASS``). The SLVT share is 0.3% of the cells
(own check ``vt_mix``). The IR drop per rail is from the own IR map of each
configuration's solve.

Core reset at the outputs
-------------------------

The core reset's paths to the output valids are timed at SS with sign-off's
extraction (``scripts/reset_paths.tcl``), and the Liberty arcs at 5.76 fF
are read with ``scripts/output_arcs.py`` (``r21/output_arcs.txt``).

=============  ===========  ===========  ===========  ===========
Slack          Release 1.1  Release 1.2  Run 28,      Run 28,
                                         1,000 ps     909 ps
=============  ===========  ===========  ===========  ===========
``syn_ready``  247.3 ps     231.8 ps     320.3 ps     270.3 ps
``wt_valid``   204.6 ps     189.2 ps     314.5 ps     259.9 ps
=============  ===========  ===========  ===========  ===========

Release 1.1's and 1.2's figures are timed alike on their final databases
with their sign-off extraction, at 1,000 ps. The arcs at SS and 5.76 fF,
rise and fall, are listed below.

=============  ===============  ===============  ===============
Output         Release 1.1      Release 1.2      Release 2.0
=============  ===============  ===============  ===============
``syn_ready``  515.9, 520.7 ps  525.4, 534.6 ps  482.3, 472.7 ps
``wt_valid``   606.5, 609.1 ps  616.7, 622.9 ps  507.8, 506.2 ps
=============  ===============  ===============  ===============

Clock tree
----------

Sign-off reads a ``clk`` skew of 59.0 ps (aim 40 ps, release 1.2 41.7 ps),
a mean insertion of 255.8 ps at SS, the slowest clock pin at 59.8 ps of
slew at TT (limit 60 ps) and a port skew of 33.8 ps (limit 50 ps). The
earliest register is ``g_lane[0].u_store.write_address_q[0]`` at 222.1 ps
(``r21/port_clocks_SS.txt``), the one that the tree builder hung on a trunk
net and whose driver the ECO made SLVT, 33 ps ahead of the mean. The aim was
missed by runs 22 (48.2 ps, gates sized to 60 ps of slew), 27 (50.7 ps, 45
ps) and 28 (59.0 ps, 60 ps with the ECO's swap), and stays open.

Pictures and paths
------------------

``r21/layout_run28.png`` is the layout, also the README's. The worst setup
and hold paths by mode and corner at both clocks are in
``r21/worst_paths_*.txt``, the classes in ``r21/classes_final_*.txt``, the
port registers' clocks in ``r21/port_clocks_*.txt``, and the SHA-256 of the
views and the layout in ``r21/sha256.txt``.

What was not run
----------------

The DRC deck ran on sign-off's sample of windows only, as in every release.
The SRAM model is typical only, so every path through an SRAM, the SRAM
power and the IR drop rest on that view and the specification's power per
macro. No run compared the block flat inside a top.
