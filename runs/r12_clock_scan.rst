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
6   3, every gate and ungated leaf moved both ways, two passes 325.8 ps  129.4 ps   78.2 ps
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
5,324 hold buffers as follows (``r12/hold_classes_grt.txt``).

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
