..
   -----------------------------------------------------------------------------
   r32_release22.rst    release 2.2, a new layout for the iteration count
   -----------------------------------------------------------------------------

=================================
Run 32: release 2.2, a new layout
=================================

Release 2.2 builds the block again with one fault of release 2.1 mended
(``doc/design_review.rst``, section 7). ``bpd_sequencer`` counted an
iteration's length in 16 bits without a limit, so an iteration stretched past
65,535 cycles by a long ``wt_ready`` low was recorded modulo 65,536 in
``ITERATION_CYCLES``. The count now stops at 65,535. The fix adds a 16-input
AND term to the count's enable, so the block was built again from synthesis
rather than by an ECO on release 2.1. No ECO script or patch of release 2.1
is left unused by this layout.

Fault and test
==============

The bench test ``itercycles`` holds ``wt_ready`` low for 70,000 cycles from
the enable, with ``RECORDS = 1``, ``ITERATIONS = 2`` and one group that takes
a bank more than once. The conflict stall of that group runs into cycle 0 of
the step's last pass, where backpressure holds the first read, so the wait
counts in the iteration before, which lasts about 69,900 cycles. On release
2.1's ``bpd_sequencer.v`` the bench reads:

.. code-block:: text

   BENCH FAIL ITERATION_CYCLES reads 4399 after wt_ready was low for 70000 cycles from the enable, expected 65535 (test stepbusy,itercycles, stage itercycles reads, itercycles_twice, 93190.370 ns)
   BENCH FAIL ITERATION_CYCLES reads 4387 after wt_ready was low for 70000 cycles from the enable, expected 65535 (test itercycles, stage itercycles reads, itercycles_thrice, 73790.370 ns)
   BENCH FAIL ITERATION_CYCLES reads 4418 after wt_ready was low for 70000 cycles from the enable, expected 65535 (test itercycles, stage itercycles reads, itercycles_lanes5, 73890.370 ns)

The second line came from a build with the two cases in the other order,
since the bench stops at its first failure. With the fix every case reads
65,535, then 65,535 from the alias and 0 from the register, and
``BACKPRESSURE_CYCLES`` reads 65,535:

.. code-block:: text

   note: itercycles itercycles_twice: wt_ready low for 70000 cycles, ITERATION_CYCLES 65535, alias 65535, then 0, BACKPRESSURE_CYCLES 65535
   note: itercycles itercycles_thrice: wt_ready low for 70000 cycles, ITERATION_CYCLES 65535, alias 65535, then 0, BACKPRESSURE_CYCLES 65535
   BENCH PASS
   LANES5 PASS test itercycles at LANES = 5 (1 s)

The other counts that a stall can stretch were read in the RTL. The event
counters of ``bpd_config`` already stop at 65,535, the pass cycle count
advances only with the front of the pipeline, and the step, beat, group,
skid and tag counts follow events, not cycles. None needed a change.

Build
=====

Run 32 ran in a clean clone of commit ``f07cf90`` (the RTL and model fix)
with ``build/`` linked to an empty folder under ``/var/cache`` and 12
threads, from synthesis through the views, with no stage run twice. The
views were committed (``b7147e2``). Synthesis gave 45,009 cells (release
2.1: 45,424). The stages took 78 minutes (runtime reports), 35 of them in
detailed routing, which ended with 0 violations. The repaired slack at SS,
909 ps, and the hold slack at FF, on each stage's own estimate:

===================  =========  ==========
Stage                Setup      Hold at FF
===================  =========  ==========
Placement            +18.5 ps   +0.6 ps
Tree, repaired       +36.7 ps   +14.0 ps
Global route         +8.2 ps    +8.7 ps
Global route, rep.   +30.9 ps   +14.0 ps
ECO round 1          +26.9 ps   +9.6 ps
ECO round 2          +32.6 ps   +11.1 ps
===================  =========  ==========

The tree stage cloned 48 gates into 308 more copies, and no cluster went
over the 40 registers of the largest gate master. Lines of each stage are in
``r32/stage_lines.txt``.

ECO
===

The ECO's first round found 2 setup endpoints within its 30 ps margin at SS
and 4 hold endpoints within 11 ps at FF. It made 27 cells SLVT for setup, 1
for slew and 1 clock driver for clock slew, and 2 cells RVT for hold. The
second round found nothing, and the final gate read the database at SS and
at FF, each alone (``r32/eco_stage.txt``):

.. code-block:: text

   ECO: round 2, 0 setup and 0 hold endpoints within margin
   ECO: clean
   ECO CHECK: 0 endpoints under 20.0 ps (final_setup at SS)
   ECO CHECK: 0 endpoints under 10.0 ps (final_hold at FF)
   ECO: no endpoint under the design margins

Sign-off
========

``make signoff`` ran in the clone at ``b7147e2``, which adds the bench test
and the views, from the stage stamps. Synthesis ran again because
``design.json`` changed, gave the same netlist, and no other stage ran. Once
the 1.0 GHz configuration had passed, its figures were committed to
``runs/signoff.csv`` (``94e4395``), and ``signoff run signoff/konini_bpd.toml
--release`` ran in a second clone at that commit, whose ``build/`` links to
the same build folder, with an ``--out`` folder of its own, beside the
1.1 GHz configuration of ``make signoff``. The 1.1 GHz figures followed
(``64b87dc``), and that configuration's release run ran beside the own
checks. At most two sign-off runs were active at once. The verdicts are in
``r32/make_signoff.txt`` and ``r32/release.txt``:

.. code-block:: text

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd_1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   final checks: 21 passed, 0 failed
   signoff exit 0, 1.1 GHz grade exit 0, own checks exit 0
   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS konini_bpd_1g1: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The sign-off bench ran 16 of 16 items with the new run
``test=stepbusy,itercycles``. The own proof ``g1_first_reload`` took 781 s
in this ``make signoff`` (258 s in run 29's), with the machine loaded by the
release run and CI.

The figures below are sign-off's, on the one database, beside release 2.1's
(run 29).

=========================  ============  ============  ============  ============
Figure                     2.1, 1.0 GHz  2.2, 1.0 GHz  2.1, 1.1 GHz  2.2, 1.1 GHz
=========================  ============  ============  ============  ============
Setup slack, func SS       +102.0 ps     +115.5 ps     +43.5 ps      +32.6 ps
Setup slack, shift SS      +819.4 ps     +770.9 ps     +728.4 ps     +679.9 ps
Hold slack, func FF        +11.3 ps      +11.1 ps      +11.3 ps      +11.1 ps
Hold slack, func TT        +21.6 ps      +21.4 ps      +21.6 ps      +21.4 ps
Power on the workload, TT  64.24 mW      64.30 mW      70.51 mW      70.57 mW
Power outside the SRAMs    9.68 mW       9.73 mW       10.62 mW      10.68 mW
Clock power                3.80 mW       3.86 mW       4.17 mW       4.24 mW
Workload energy            1,824.1 nJ    1,825.6 nJ    1,823.5 nJ    1,825.1 nJ
Static IR drop, worst      1.39%         1.39%         1.53%         1.53%
clk skew                   53.2 ps       45.6 ps       53.2 ps       45.6 ps
Port skew                  27.7 ps       24.7 ps       27.7 ps       24.7 ps
Placed cells               52,251        51,507        52,251        51,507
Wire length                393,973 um    399,570 um    393,973 um    399,570 um
=========================  ============  ============  ============  ============

Every aim of release 2.1 is met but the ``clk`` skew of 40 ps, which five
builds have now missed (48.2, 50.7, 59.0, 53.2 and 45.6 ps). The flow
settings are release 2.1's, so the changes in slack, skew and cell count come
from a placement that started from a slightly different netlist. The worst
setup path at 909 ps runs from ``syn_valid`` to a copy of the intake's
pending gate (``u_intake.u_pending_gate.u_icg_clone10/ENA``), and the worst
hold path at FF is a scan path in the scatter crossbar, from
``c2_index_q[55]`` to the scan input of ``c2_message_q[30]``
(``r32/worst_paths_909_func_SS.txt``, ``r32/worst_paths_909_func_FF.txt``).
No setup endpoint at 909 ps lies under 20 ps in any path class
(``r32/classes_909.txt``).

The core reset reaches the output valids with 325.8 ps (``syn_ready``) and
312.1 ps (``wt_valid``) of slack at 1.0 GHz (``r32/reset_paths_1000.txt``).
Their clock-to-output arcs at SS and 5.76 fF are 442.4 and 504.2 ps rising
(``r32/output_arcs.txt``). The ``wt_valid`` arc is 31.9 ps longer than
release 2.1's, which the integration notes, section 13.3, state for the top.

Not run or not met
==================

- ``clk`` skew 45.6 ps against the aim of 40 ps.
- No run holds an iteration of exactly 65,535 or 65,536 cycles, and
  ``TAG_ERRORS``, ``STEPS`` and ``CONFLICT_CYCLES`` are not driven to
  saturation.
- The value 65,535 that ``itercycles`` expects is not taken from the model,
  which gives the beats only.

``.ci/run`` with an empty ``HOME`` passed 18 of 18 steps in a clean clone of
``64b87dc`` in 50 minutes, beside the 1.1 GHz release run and the own checks for its first
half. Its ``lanes5`` step printed ``LANES5 PASS test itercycles at LANES = 5``.
The commits after it change only documents and ``runs/``.
