..
   -----------------------------------------------------------------------------
   r12_clock_scan.rst    clock tree and scan chains rebuilt, trial build
   -----------------------------------------------------------------------------

==============================================
Run 12: clock tree and scan chains rebuilt
==============================================

Run 12 is the first full build of release 1.1's flow: ``make signoff`` in a
clean clone at commit ``3c79fb6``, with ``build/`` linked to an empty folder
and 12 threads. Release 1.0 is run 11's database (commit ``a863d59``), which
was still at hand and matched the SHA-256 of ``r11/sha256.txt``, so it was
measured as built rather than rebuilt. Both are measured by the same scripts
on their final databases, and each table names its method.

Release 1.0 measured
====================

``scripts/clock_tree_report.tcl`` reads the late rising-edge arrival (with
the constraints' 5% OCV derate) at every register clock pin of the final
database with its SPEF. ``scripts/hold_classes.tcl`` classes each hold buffer
by the endpoint that it feeds and each scan hop by the clock gates above its
two flops, at FF in both modes. The reports are ``r12/rel1_clock_tree.txt``
and ``r12/rel1_hold_classes.txt``.

The tree builder took the 352 clock gates for macros. It built them a tree of
their own (four gates to a leaf, leaves up to 84 um across), built a subtree
below every gate, and then balanced the 831 ungated registers to the deepest
gated branch. Gated registers sit 8 to 15 buffer levels below the port, the
ungated ones 16 to 17. The balance lands in one chain because the builder
delays the whole ungated tree at its root: 11 BUFx16f (``delaybuf_130`` to
``delaybuf_140``) and the root buffer, placed at the south edge beside the
entry buffer, add 251 ps at SS and 156 ps at FF. 69 more delay buffers sit in
shorter chains inside the gates' tree.

The gates lie 3.5 to 64 um from their registers' centre (the intake gates
furthest). Inside one gate's branch the registers agree within 2.3 ps on
average. Across branches their means spread by 75.6 ps at SS, so the skew is
almost all between branches.

The table below gives the tree at SS and FF.

=========================  ==========  ==========  ==========  ==========
Release 1.0, final         Mean SS     Skew SS     Mean FF     Skew FF
=========================  ==========  ==========  ==========  ==========
``clk``, 9,727 registers   422.8 ps    76.9 ps     257.5 ps    53.7 ps
``ring_clk``, 299          131.8 ps    9.8 ps      81.6 ps     8.0 ps
=========================  ==========  ==========  ==========  ==========

The 13,551 hold buffers divide as follows. Nearly every scan hop carries
one, and the hops across gates carry the large delay cells.

============================  =======  =====  =====  =====  =====
Endpoint class                Buffers  HB1    HB2    HB3    HB4
============================  =======  =====  =====  =====  =====
Scan hop within one branch    2,738    1,977  739    19     3
Scan hop across branches      7,280    991    1,480  1,585  3,224
Scan hop from a port          25       0      2      5      18
Data pin                      3,508    1,384  968    547    609
============================  =======  =====  =====  =====  =====

Scan-input slack at FF does not fall with the launching flop's load: its mean
is 28.7 ps at a fanout of 2 (8,225 hops) and 37.2 ps at 9 to 16. Hops across
branches have a capture-minus-launch skew of 0.0 ps on average, -18.3 ps at
the tenth percentile and -43.2 ps at worst. From global routing to extraction
the classes lost the amounts below (mean, tenth percentile, worst), which set
the hold margins of release 1.1.

============================  ========  ===============  ========
Class                         Mean      10th percentile  Worst
============================  ========  ===============  ========
Scan hop within one branch    -1.1 ps   -2.2 ps          -7.1 ps
Scan hop across branches      -0.5 ps   -4.0 ps          -17.6 ps
Data pin                      +0.4 ps   -4.2 ps          -16.6 ps
Scan hop from a port          -6.9 ps   -21.3 ps         -21.6 ps
============================  ========  ===============  ========

Changes
=======

The RTL, constraints and placement are those of release 1.0, and run 12's
placed database (``3_place.odb``) has the SHA-256 of run 11's. The flow
changes from the clock tree on.

- Clock gates at their registers (``flow/cts.tcl``). Each gate moves to the
  centre of what it drives. A gate of up to 24 registers drives them itself,
  on ICGx2 or ICGx4. A larger gate becomes ICGx8DC and drives a BUFx12 leaf
  for each k-means cluster of about 16 registers. The builder is told to
  leave these 708 nets alone, so it builds one tree to the gates' clock pins
  and one to the ungated registers.
- Branch balance. The builder balances the gates' clock pins, not their
  registers, so three passes feed the 48 large gates and the root of the
  ungated tree again through BUFx12f taps, towards the mean arrival of the
  small gates' registers at SS.
- Scan restitch (``flow/restitch.tcl``). After the SRAM taps and before any
  repair, the chains are dealt again from whole leaves in west-to-east
  strips, latest leaf first, between the placement's port buffers. Buffers
  left without a load are removed and counted.
- Repair in a session of its own (``flow/cts_repair.tcl``), since the
  resizer crashed after the restitch's removals in the same session. Hold is
  repaired by class: scan inputs to 14 ps, other data pins to 15 ps and paths
  from ports to 32 ps, at the tree and at global routing.
- ECO margins of 30 ps setup and 11 ps hold (the release gate plus the offset
  between the ECO and sign-off on release 1.0), an RVT swap of the launching
  flop of a scan hop, and a failure when stuck under the design margins.

Tree attempts
=============

Each variant below was built from release 1.0's placed database up to the
end of the tree stage. The figures are the flow's own ``CLOCK`` lines (late
arrival on placement estimates, 9,727 ``clk`` register pins), so they read
higher than the final figures, as release 1.0's own line shows.

==  =========================================================  ========  =========  =========
ID  Variant                                                    Mean SS   Spread SS  Spread FF
==  =========================================================  ========  =========  =========
0   Release 1.0 (run 11's tree stage)                          435.5 ps  70.7 ps    50.6 ps
1   Gates moved to their registers and upsized                 369.9 ps  75.6 ps    46.2 ps
2   1, with the builder's gate clusters at 16 and 25 um        346.9 ps  95.3 ps    55.2 ps
3   Small gates drive their registers, large ones a leaf       304.1 ps  168.0 ps   100.5 ps
4   3, late large gates fed earlier, one pass, 0.3 ps/um       298.5 ps  106.3 ps   76.5 ps
5   4 at 1.2 ps/um                                             301.3 ps  111.7 ps   74.7 ps
6   3, every gate and ungated leaf moved both ways, 2 passes   325.8 ps  129.4 ps   78.2 ps
7   3, ungated registers on leaves of their own                315.8 ps  162.7 ps   93.0 ps
8   3, large gates and the ungated root, three passes          303.5 ps  95.2 ps    55.0 ps
9   8, with the builder's gate clusters at 8 and 30 um         305.3 ps  98.1 ps    59.7 ps
==  =========================================================  ========  =========  =========

Variant 8 is the flow of this run. In variants 1 and 2 the builder still built a
subtree below every gate, since the nets were named with escaped brackets
that it did not find. Variant 4 built at 6 threads in place of 12 gave a
spread of 63.3 ps, so part of the spread follows the builder's own result at
a given thread count. In variant 8 the kinds of branch agree in their means
(285 to 318 ps at SS), and the spread comes from inside them: the 256 small
gates of the bank entries spread 49.6 ps across one another, and the
builder's tree of ungated registers spreads 59.4 ps inside itself.

Tree and global routing
=======================

Run 12 reproduced variant 8 at the tree stage. The restitch kept 9,278 of
9,995 scan hops on one leaf and dealt the 717 others from the later leaf to
the earlier one where the leaves' means allowed (``r12/scan_restitch.txt``).
It removed 27 buffers that the old chains had left without a load, and none
was left. The flow's own figures at the two stages are listed below beside
release 1.0's (late arrival, placement estimates at the tree and routed wire
estimates at global routing).

===================================  ===================  ===================
Figure                               Release 1.0          Run 12
===================================  ===================  ===================
``clk`` mean, spread at SS, tree     435.5, 70.7 ps       303.2, 97.2 ps
``clk`` mean, spread at FF, tree     263.8, 50.6 ps       184.1, 55.3 ps
Hold buffers after the tree          11,084               4,622
``clk`` mean, spread at SS, GRT      451.2, 78.3 ps       313.9, 102.0 ps
Setup at SS after GRT repair         +29.1 ps             +24.9 ps
Hold at FF after GRT repair          +20.0 ps             +14.0 ps
Placed cells after GRT               62,206               52,729
Hold buffers after GRT               13,551               5,324
Cell area after GRT                  14,218 um2           13,129 um2
Global route wire length             456,390 um           466,927 um
Global route overflow                0                    0
===================================  ===================  ===================

``scripts/hold_classes.tcl`` on the global-routed database divides the
5,324 hold buffers as follows (``r12/run12_hold_classes_grt.txt``).

============================  =======  =====  =====  =====  =====
Endpoint class                Buffers  HB1    HB2    HB3    HB4
============================  =======  =====  =====  =====  =====
Scan hop within one branch    1,343    1,343  0      0      0
Scan hop across branches      393      367    22     4      0
Scan hop from a port          35       13     4      2      16
Data pin                      3,553    2,293  506    655    99
============================  =======  =====  =====  =====  =====

Of the 9,402 scan hops inside one gate's branch, 8,060 need no buffer. The
1,342 that take one sit just under the 14 ps margin without it, and an HB1
covers them. The data pins take about as many buffers as in release 1.0
(3,553 against 3,508), since their short paths are the design's own. The
aim of 4,000 hold buffers therefore cannot be met at the design margin with
this netlist: the data class alone holds 3,553 at +15 ps, and the scan hops
that the tree leaves under +14 ps add about 1,770. The reachable count at
these margins is about 5,300.

Run 12 sign-off
===============

Detailed routing took 1,745 s against release 1.0's 6,358 s and ended with 0
violations. The ECO reached setup +39.5 ps and hold +11.1 ps in one round of
swaps: 12 cells to SLVT for setup, 1 for slew and 70 to RVT for hold, 4 of
them launching flops of scan hops. ``make signoff`` then gave::

   SIGNOFF FAIL konini_bpd (not signed off): 26 passed; failed: clocks,
   rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 72.841 ps (at most 60),
           g_bank[2].u_bank.g_entry[4].nxt_state_q[1]_reg/CLK;
           1061 of 10026 pins over

``rebuilt`` fails as it must: the committed views are still release 1.0's,
and the shift views were not yet committed. The slew failure is a fault of
the new tree. The bank-entry gates drove their eleven registers from ICGx2,
which gave up to 108 ps of clock slew at SS, while the ICGx4 gates of 13 to
24 registers read 30 to 60 ps. Every gate of up to 24 registers now drives
them on ICGx4 (commit ``35e78f8``), and run 13 builds that flow. Every other
check passed, among them ``slack``, ``equiv``, ``lvs``, ``drc``, ``ir`` and
``power``, and the scan shift simulation of all 17 restitched chains passed
among the own checks.

Run 13
======

Run 13 is ``make signoff`` in a clean clone at commit ``35e78f8``, which
drives the small gates' registers from ICGx4, with ``build/`` linked to an
empty folder and 12 threads. The slowest register clock pin at the tree
stage read 60.8 ps at SS (run 12: up to 108 ps). Global routing left setup
at +29.2 ps and hold at +14.0 ps, with 53,329 cells and 5,921 hold buffers.

The ECO then stopped, as it now must::

   ECO: round 3, 0 setup and 4 hold endpoints within margin
   ECO: stuck, no cell left to swap on the endpoints within margin
   ECO: 2 endpoints under the design margins
   ECO: stuck with endpoints under the design margins

The stage's failure had been seen once before, on a damaged copy of the
ECO run on release 1.0's routed database with the hold design margin raised
to 20 ps and every swap barred (``ECO: 1042 endpoints under the design
margins``, exit 1). With its own settings the ECO took release 1.0's routed
database to setup +37.0 ps and hold +11.1 ps in two rounds. In run 13 both
endpoints were scan hops across branches at +8.7 ps of hold at FF, from
``g_bank[9]`` entries (clock at 153 ps) to ``g_bank[4]`` entries (186 ps).
Their HB1 was already RVT from round 1, so the walk reached the launching
flop one cell back, where the flop swap was not allowed. Commit ``4ff1809``
allows it there, and ``make signoff`` was run again in the same clone after
``git pull``, so the stages up to detailed routing stood as built and the ECO
and everything after it ran again.

The tool's own lines for run 13 were::

   SIGNOFF FAIL konini_bpd (not signed off): 26 passed; failed: clocks,
   rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.062995 ns (at most 0.05),
           u_intake.pending_q[35]_reg/CLK at 0.2028, mean 0.2658;
           11 of 235 port registers over
           fail port_skew/func/TT/clk: 0.052814 ns (at most 0.05),
           u_intake.pending_q[35]_reg/CLK at 0.1473, mean 0.2001;
           3 of 235 port registers over

The clock slew of run 12 is mended (47.2 ps at TT, release 1.0: 46.5 ps).
``rebuilt`` fails because the committed views are still release 1.0's, and
the views of run 13 were not committed, since the flow changes again. The
port skew is a new fault of the tree. By ``scripts/port_clocks.tcl`` the 14
earliest ``clk`` port registers (``r12/port_clocks.txt``) are all
``pending_q`` registers of the intake's pending gate, the ``syn_data`` input
registers and three chain tails among them. That gate drives 15 leaves over
the intake's whole area from one ICGx8DC, whose clock net reached 184 ps of
slew at SS in run 12, and its registers spread 45.5 ps inside the branch.
``scripts/clock_tree_report.tcl`` on run 13's final database puts the
whole branch early, not only its early half: its registers arrive at 241.8
ps on average at SS (218.2 to 257.2), against 287.2 ps for all registers.
The balance had set the gate's clock pin at 109.4 ps on placement
estimates, and the gate's long clock net came out about 40 ps faster once
routed and extracted. It is open. The large gates' clock nets need a buffer
level or tighter leaves, so that their estimate holds, and the balance needs
checking again on routed wire estimates, with the port skew of sign-off's
method.

Every other check passed, and all 16 own checks passed, the scan shift
simulation of the 17 restitched chains among them. The figures of run 13
against release 1.0 are listed below. Power is sign-off's on its workload
window at TT. The tree figures are ``scripts/clock_tree_report.tcl`` on the
final database with its SPEF (late arrival with the 5% derate), and the
hold buffers are ``scripts/hold_classes.tcl`` on the same database.

===================================  =====================  =====================  ================
Figure                               Release 1.0 (run 11)   Run 13                 Aim of 1.1
===================================  =====================  =====================  ================
Placed cells                         62,231                 53,354                 53,500, met
Hold buffers                         13,551                 5,921                  4,000, missed
- scan hop within one branch         2,738                  1,428
- scan hop across branches           7,280                  381
- scan hop from a port               25                     29
- data pin                           3,508                  4,083
Cell area                            8,503.0 um2            7,442.5 um2
``clk`` mean insertion, SS           422.8 ps               287.2 ps               300 ps, met
``clk`` skew, SS                     76.9 ps                109.5 ps               40 ps, missed
``clk`` mean insertion, skew, FF     257.5, 53.7 ps         175.3, 77.9 ps
Longest single-fanout chain          12 buffers (251 ps)    1 buffer
Sign-off mean arrival, skew at SS    392.9, 71.2 ps         265.8, 101.9 ps
Clock slew at TT (sign-off)          46.5 ps                47.2 ps
Power at TT                          65.88 mW               64.07 mW               below 65.9, met
Clock power at TT                    5.41 mW                3.66 mW                below 5.41, met
Setup at SS, func and shift          +27.1, +804.9 ps       +41.3, +810.7 ps       +27.1, met
Hold at FF, func and shift           +10.6, +10.6 ps        +11.2, +11.2 ps        +10.6, met
Setup at TT and FF (func)            +188.4, +260.0 ps      +192.1, +268.0 ps
Hold at SS and TT (func)             +32.3, +22.6 ps        +28.1, +17.8 ps
Static IR drop, VDD and VSS          1.34%, 1.39%           1.35%, 1.40%           1.8%, met
Wire length (sign-off)               363,390 um             374,576 um
Detailed routing time                6,358 s                1,805 s
Router and DRC markers               0, 0                   0, 0                   0, met
===================================  =====================  =====================  ================

The ``clk`` port registers' insertion falls by 107.6 ps at SS and 63.6 ps at
FF, which the integration notes (section 6.2) give as an interface change.
The shift views of run 13 carry hold arcs at both resets and the scan ports'
arcs (``r12/read_views_run13.txt``), and still no arc on ``scan_en`` or
``test_mode``, which both modes hold by case analysis. The FF hold arc on
``syn_valid`` falls from 192.1 to 102.5 ps with the lower insertion.

Open after run 13
=================

- The port skew fault above, and with it release 1.1's release build.
- The ``clk`` skew aim of 40 ps. Nine variants of the tree, three of them
  different methods (the builder's own balance, gates at their registers
  with a leaf level, and the branch balance), left the spread between 94 and
  168 ps at the tree stage. The limit is inside the kinds of branch: the 256
  small gates' clock pins on the builder's tree spread about 50 ps, and the
  builder's tree of ungated registers spreads 58 ps inside itself.
- The hold buffer aim of 4,000. Derived from the classes of run 12 above,
  about 5,300 are reachable at the design margins with this netlist, and run
  13 needs 5,921, of them 4,083 on data pins.
- The tree stage takes 1,888 s, most of it in the balance passes, which time
  every small gate's registers in each pass.
