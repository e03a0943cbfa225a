..
   -----------------------------------------------------------------------------
   r14_release11.rst    gate cloning, trial build and release 1.1
   -----------------------------------------------------------------------------

=================================================
Runs 14 and 15: gate cloning and release 1.1
=================================================

Run 13 (``r12_clock_scan.rst``) failed sign-off's port-register skew on
``clk``: the intake's pending gate drove 15 BUFx12 leaves over one long net
from an ICGx8DC, and its registers arrived 63.0 ps before the mean at SS. The
flow now clones such gates. Run 14 is ``make signoff`` in a clean clone at
commit ``5d34371`` with ``build/`` linked to an empty folder and 12 threads.
Run 15 is the release build: the same from a clean clone of the release
commit, then ``signoff run signoff/konini_bpd.toml --release`` in that clone.
Release 1.0 is run 11's final database (commit ``a863d59``), measured as
built, as in run 13.

What run 13 showed
==================

``scripts/branch_arrivals.tcl`` gives the late arrival at SS of the
registers below each gate, leaf and tree head. Run on run 13's tree-stage
database (placement estimate) and on its final database with the SPEF
(``r14/run13_branches.txt``), it puts the cause in the tree stage itself,
not in the estimate. The pending gate's registers arrived at 258.1 ps at the
tree against 289.4 ps for the registers of the gates of up to 24 registers
(the balance had found no tree net near the gate late enough to feed it),
and at 241.8 against 280.7 ps in the final database. Inside the branch, the
inputs of the gate's 15 leaves on its one clock net spread over 34.4 ps at
the tree (185.1 to 219.5 ps), so feeding the gate alone could not balance
the branch.

Changes
=======

The RTL, constraints and placement are release 1.0's, and run 14's placed
database has the SHA-256 of run 11's. Only the tree stage (``flow/cts.tcl``)
changed since run 13.

- Gate cloning. A gate of more than 24 registers is cloned, one copy for
  each k-means cluster of about 16 registers, each copy on the gate's own
  enable and test enable and placed among its registers. The 48 large gates
  became 356 gates (308 copies), each driving its registers directly, as the
  304 small gates do. The builder balances every copy as a sink, and the
  BUFx12 leaf level is gone. Sign-off's ``equiv`` proves clock gates as
  enables, and copies of one gate have the same enable.
- Gate sizing by clock slew. A gate whose registers see more than 60 ps of
  clock slew at SS on the placement estimate is sized up one step (ICGx4,
  ICGx5, ICGx6p67DC, ICGx8DC), in up to three rounds. The first round sized
  up nine copies whose registers lie spread along a lane (78.0 ps at SS),
  the second two, the third none (58.7 ps).
- Stray registers. The builder hung the core reset's first synchroniser
  stage, a port register, alone on a net at level 4 of its tree: 46.4 ps
  before the mean at SS on the global-route estimate of development run D2
  below, close to sign-off's 50 ps for port registers. An ungated register
  more than 30 ps off the balance target now moves to the ungated leaf net
  whose arrival, plus 1.2 ps a micron to its driver, is closest to the
  target. In run 14 this moved ``u_core_reset.u_release1`` from 245.4 ps to
  a leaf at 292.3 ps (target 286.4 ps).
- With only the ungated trees left as heads, the branch balance takes
  seconds, and the tree stage fell from 1,888 s (run 13) to 304 s (run 14).

Development runs
================

D1 and D2 ran the tree stage, the repair and global routing on release 1.0's
placed database in a folder of their own. The figures are the flow's own
``CLOCK``, ``SLACK``, ``CELLS`` and ``HOLDBUF`` lines (late arrival, placement
estimates at the tree and routed wire estimates at global routing), beside
run 13's and run 14's at the same stages.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Run 13      D1          D2          Run 14
=====================================  ==========  ==========  ==========  ==========
Change                                 leaves      cloning     + sizing    + strays
``clk`` spread at SS, tree             94.1 ps     62.7 ps     60.5 ps     41.5 ps
``clk`` spread at FF, tree             69.6 ps     37.7 ps     37.7 ps     26.9 ps
Slowest clock pin slew at SS, tree     60.8 ps     78.0 ps     58.7 ps     58.7 ps
``clk`` spread at SS, global route     106.4 ps    67.0 ps     65.2 ps     43.6 ps
Slowest clock pin slew, global route   66.1 ps     84.0 ps     65.5 ps     64.3 ps
Hold buffers at global routing         5,921       3,580       3,573       3,559
Cells at global routing                53,329      51,031      51,022      51,008
Setup at SS after repair               +29.2 ps    +30.3 ps    +31.6 ps    +32.0 ps
=====================================  ==========  ==========  ==========  ==========

In D2 the earliest register of the whole tree was the stray reset stage,
at 248.8 ps at SS on the global-route estimate, while the gated registers
spanned 270.0 to 314.0 ps (``scripts/branch_arrivals.tcl`` on D2's
global-route database). Run 14 moved it, and its spread at global routing
fell to 43.6 ps.

Run 14
======

Run 14 built every stage from an empty ``build/`` at commit ``5d34371``. The
tree stage took 304 s, detailed routing 1,697 s, and the ECO ended clean
after two rounds (8 cells to SLVT for setup, 8 for slew, 4 to RVT). The
tool's own line::

   SIGNOFF FAIL konini_bpd (not signed off): 26 passed; failed: electrical,
   rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 10 pins over; worst
           u_intake.u_pending_gate.u_icg_clone14/SE 0.3563 ns (at most 0.32),
           u_intake.u_pending_gate.u_icg_clone13/SE 0.356 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst
           u_intake.u_pending_gate.u_icg_clone14/SE 0.3262 ns (at most 0.32)

``clocks`` passed, port skew with it. The electrical failure is a fault of
the cloning: the copies of a gate kept the gate's own scan enable net. The
scan controls are repaired at the start of the tree stage, before any copy
exists, and both modes hold them by case analysis, so no later repair saw
the 14 far pins that the pending gate's copies added to one repaired net.
The same failure shows on the same pins in the ``shift`` rows. Since commit
``f067232`` each copy takes the scan enable net that reaches most of its own
registers, which the repair sized for pins in that place. ``rebuilt`` fails
because the committed views are still release 1.0's.

Run 15
======

Run 15 continued run 14's clone at commit ``f067232``: the stage runner
skipped synthesis to placement, whose inputs were unchanged, and built the
tree stage onwards again (tree 291 s, detailed routing 1,547 s, the ECO
clean after two rounds). Sign-off flagged no scan enable pin of a gate copy
any more. The tool's own line::

   SIGNOFF FAIL konini_bpd (not signed off): 26 passed; failed: electrical,
   rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst place3997/A 0.338 ns (at
           most 0.32), _50262_/A 0.3379 ns (at most 0.32)

The four pins are one net: the scan flop ``g_bank[8].u_bank.g1_gather_q[6]``
(SDFHx1) drives a placement buffer, an inverter and the next flop's scan
input over a long wire. The ECO saw all four over its 300 ps limit and
skipped the driver because it is a flop. Since commit ``a66f3ec`` a flop
becomes SLVT for slew where every path through its outputs keeps 26 ps of
hold slack; this one keeps 64.2 ps at FF.

In the same clone, the stage runner then rebuilt the ECO and what follows
it at commit ``a66f3ec``. The ECO swapped that flop and four other drivers
for slew in its first round and ended clean in its second, and ``signoff
run --only electrical`` passed 13 of 13. The views of this build were
committed (``c5bf399``), and ``make signoff`` in the same clone at that
commit gave::

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna,
   levels, faults, record

All 16 own checks passed. The figures of this build against release 1.0 are
below. Power is sign-off's on its workload window at TT. The tree figures
are ``scripts/clock_tree_report.tcl`` on the final database with its SPEF,
and the hold buffers ``scripts/hold_classes.tcl`` on the same database
(``r14/clock_tree.txt``, ``r14/hold_classes.txt``).

===================================  =====================  =====================  ================
Figure                               Release 1.0 (run 11)   Run 15                 Aim of 1.1
===================================  =====================  =====================  ================
Placed cells                         62,231                 51,042                 53,500, met
Hold buffers                         13,551                 3,568                  4,000, met
- scan hop within one branch         2,738                  1,852
- scan hop across branches           7,280                  376
- scan hop from a port               25                     19
- data pin                           3,508                  1,321
Cell area                            8,503.0 um2            7,299.4 um2
``clk`` mean insertion, SS           422.8 ps               274.1 ps               300 ps, met
``clk`` skew, SS                     76.9 ps                45.0 ps                40 ps, missed
``clk`` mean insertion, skew, FF     257.5, 53.7 ps         169.4, 29.3 ps
Longest single-fanout chain          12 buffers (251 ps)    2 buffers
Sign-off mean arrival, skew at SS    392.9, 71.2 ps         253.7, 41.7 ps
Sign-off port skew, ``clk`` at SS    not recorded           21.1 ps (limit 50)
Clock slew at TT (sign-off)          46.5 ps                44.2 ps
Power at TT                          65.88 mW               64.20 mW               below 65.9, met
Clock power at TT                    5.41 mW                3.79 mW                below 5.41, met
Setup at SS, func and shift          +27.1, +804.9 ps       +38.3, +807.1 ps       +27.1, met
Hold at FF, func and shift           +10.6, +10.6 ps        +11.3, +11.3 ps        +10.6, met
Setup at TT and FF (func)            +188.4, +260.0 ps      +184.8, +257.0 ps
Hold at SS and TT (func)             +32.3, +22.6 ps        +32.6, +21.0 ps
Static IR drop, VDD and VSS          1.34%, 1.39%           1.34%, 1.39%           1.8%, met
Wire length (sign-off)               363,390 um             377,664 um
Detailed routing time                6,358 s                1,547 s
Router and DRC markers               0, 0                   0, 0                   0, met
===================================  =====================  =====================  ================

The outline is release 1.0's, as sign-off's goal and the own floorplan check
show. Run 14's final database, with the scan enable fault, gave 43.5 ps of
``clk`` skew at SS by the same script and 3,559 hold buffers.

The ``clk`` skew aim of 40 ps is missed by 5.0 ps, after four methods: the
builder's own balance (release 1.0, 76.9 ps), gates at their registers with
a leaf level and a branch balance (run 13, 109.5 ps), and gate cloning with
sizing by slew and the stray move (runs 14 and 15, 43.5 and 45.0 ps), with
the variants of ``r12_clock_scan.rst`` between them. What limits it now is
the builder's balance of the 660 gate copies' clock pins. On run 15's
final database the means of the 661 branches spread over 43.6 ps at SS,
while the registers of one branch spread 1.6 ps on average (23.9 ps at
most). Moving each gate to a tree net by its
arrival, as the balance does for the ungated heads, was tried in a coarser
form in run 12's variant 6, which spread the registers by 129.4 ps.

Run 16: release 1.1
===================

Run 16 is ``make signoff`` in a clean clone at commit ``c5bf399`` (run 15's
flow and views), with ``build/`` linked to an empty folder and 12 threads,
followed in the same clone by ``signoff run signoff/konini_bpd.toml
--release --out build/signoff-release``. The tool's own lines
(``r16/make_signoff.txt``, ``r16/release.txt``)::

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen,
   antenna, levels, faults, record
   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults
   PASS  rebuilt      5 of 5 items passed
   PASS  record       20 of 20 items passed

All 16 own checks passed. The tree-stage, routed, ECO and final databases
and the final DEF have the SHA-256 sums of run 15's, the committed LEF and
four Liberty files equal the built ones, and every sign-off figure equals
run 15's but the bench's run time (``r16/sha256.txt``). The figures of run
15 above are therefore the release's. The flow stages took 3,317 s, of them
1,493 s of detailed routing (run 15: 1,547 s; run 15's sign-off and a CI
run shared the machine during part of run 16). The mutant proof
``g1_first_reload`` took 706 s against 215 to 285 s in runs 14 and 15; it
passed.

At commit ``c5bf399`` ``runs/signoff.csv`` still held release 1.0's
figures. ``--record`` rewrote it in the clone, and the next commit holds
the release's. The layout picture is ``r14/layout_run15.png``: run 16's
picture is byte for byte the same file.

Open after release 1.1
======================

- The ``clk`` skew aim of 40 ps: 45.0 ps at SS by the project's script
  (41.7 ps by sign-off). What limits it is above.
- The thin hold margin: +11.3 ps at FF against the +10 ps design margin.
- Release 1.0's limitations that do not depend on the tree (typical-only
  SRAM model, SRAM black boxes in DRC and LVS, sampled DRC windows, the
  ``bpd_ring_bridge.v`` survivor) stand, as listed in the release notes.
