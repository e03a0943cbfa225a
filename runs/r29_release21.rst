..
   -----------------------------------------------------------------------------
   r29_release21.rst    release 2.1, one new layout for three faults
   -----------------------------------------------------------------------------

=================================
Run 29: release 2.1, a new layout
=================================

Release 2.1 builds the block again with three faults of release 2.0 mended
(``doc/design_review.rst``, section 6): the count of outstanding steps behind
``STATUS.STEP_BUSY`` has three bits, ``RECORDS`` resets to its largest value
in range, and the ECO stage times its final database with one corner loaded
and fails on any endpoint under the design margins. The first fix adds one
register and its adder to the netlist at ``LANES = 4``, and the second does
not change it, so the block was built again from synthesis rather than by an
ECO on release 2.0. No ECO script or patch of release 2.0 is left unused by
this layout.

Build
=====

Run 29 ran in a clean clone of commit ``54e3309`` (the RTL fixes) with
``build/`` linked to an empty folder under ``/var/cache`` and 12 threads.
Before the stages they change had run, the clone was moved to ``a917c9b``
(the ECO stage and the ports' hold margin at global route) during global
placement, and to ``4a244ef`` after the tree stage had stopped (below). The
stage stamps hash their inputs' content, so the layout is the one that a
clean clone of ``4a244ef`` builds. The views were committed (``0378bf7``).

The tree stage stopped on its first attempt:

.. code-block:: text

   [ERROR FLW-0902] no clock gate master for 44 registers

A gate of more than 24 registers is cloned, one copy a cluster of about 16,
and the clusters come from k-means on the register places. With the new
placement one cluster of one gate held 44 registers, over the 40 of the
largest gate master. The stage now takes one more cluster while any is over
that load (``flow/cts.tcl``). Every gate that fitted before gets the same
clusters.

The stages took 69 minutes (runtime reports), 32 of them in detailed
routing. The repaired slack at SS, 909 ps, on each stage's own estimate:

===================  =========  ==========  ==========
Stage                Setup      Hold at FF  Cells
===================  =========  ==========  ==========
Tree, repaired       +30.2 ps   +14.0 ps    51,957
Global route         -0.6 ps    +10.0 ps
Global route, rep.   +11.3 ps   +14.0 ps    52,226
ECO round 1          +28.0 ps   +6.6 ps     52,226
ECO round 2          +43.5 ps   +11.1 ps    52,226
===================  =========  ==========  ==========

ECO
===

The ECO's first round found 2 setup endpoints within its 30 ps margin at SS
and 42 hold endpoints within 11 ps at FF, the latter in a session that loads
FF alone. It made 28 cells SLVT for setup, 2 for slew and 1 clock driver for
clock slew, and 39 cells RVT for hold. The second round found nothing, and
the final gate read the database at SS and at FF, each alone:

.. code-block:: text

   ECO: round 2, 0 setup and 0 hold endpoints within margin
   ECO: clean
   ECO CHECK: 0 endpoints under 20.0 ps (final_setup at SS)
   ECO CHECK: 0 endpoints under 10.0 ps (final_hold at FF)
   ECO: no endpoint under the design margins

The hold endpoints of round 1 were data pins of bank 12's
``cur_state_q`` (the worst at +6.6 ps) and a few scan inputs. No port path
was among them. Run 28's worst hold path, from ``scan_in[14]``, read +11.0 ps
in its two-corner ECO session and +1.9 ps at sign-off. The global-route hold
repair now takes port paths to 41 ps in place of 32 (``flow/route.tcl``),
which covers the 9 ps by which that session reads FF hold on a port path
above sign-off.

The ECO sessions warn ``STA-1652`` over 1,000 times while reading the flow's
SPEF, on nodes of nets that carry a hold buffer's instance name. They did so
in the rounds of release 2.0 as well. Sign-off extracts on its own, and its
slack equals the ECO's final figures here (+43.5 ps setup, +11.3 ps hold
against the ECO's +43.5 and +11.1).

Sign-off
========

The first ``make signoff`` ran in the clone at ``0378bf7``, before the bench
tests were committed, and passed for both configurations with all 21 own
checks. It served as a preview, and its figures are those below.

The clone was then moved to ``b61b59c``, which adds the bench tests.
``make signoff`` ran synthesis again, since ``design.json`` is one of its
inputs, and the netlist came out the same, so no other stage ran. Both
configurations passed. Before its own checks had ended, ``signoff run
--release`` was started in the same clone without an ``--out`` of its own,
and it emptied the sign-off folders that the IR map check reads, so those
runs and that ``make signoff`` were stopped. The run table of sign-off was
committed (``af4b52d``). A second attempt ran ``make signoff`` beside both
release runs, each with an ``--out`` folder of its own, and the three ran
out of the machine's 48 GB: the kernel stopped both release runs and the
first configuration of ``make signoff`` (``Out of memory: Killed process``).
``make signoff`` then ran alone from the stamps, beside the release run of
``konini_bpd``. The release run of ``konini_bpd_1g1`` was not run again after the memory stop, so that ``make signoff`` could end within the session's time. Its ``make signoff`` run passed. The verdicts are
in ``r29/make_signoff.txt`` and ``r29/release.txt``:

.. code-block:: text

   SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd_1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The figures below are sign-off's, on the one database, beside release 2.0's
(run 28).

=========================  ============  ============  ============  ============
Figure                     2.0, 1.0 GHz  2.1, 1.0 GHz  2.0, 1.1 GHz  2.1, 1.1 GHz
=========================  ============  ============  ============  ============
Setup slack, func SS       +117.2 ps     +102.0 ps     +30.5 ps      +43.5 ps
Setup slack, shift SS      +818.6 ps     +819.4 ps     +727.6 ps     +728.4 ps
Hold slack, func FF        +1.9 ps       +11.3 ps      +1.9 ps       +11.3 ps
Hold slack, func TT        +6.3 ps       +21.6 ps      +6.3 ps       +21.6 ps
Power on the workload, TT  64.23 mW      64.24 mW      70.49 mW      70.51 mW
Power outside the SRAMs    9.66 mW       9.68 mW       10.60 mW      10.62 mW
Clock power                3.81 mW       3.80 mW       4.19 mW       4.17 mW
Workload energy            1,823.6 nJ    1,824.1 nJ    1,823.1 nJ    1,823.5 nJ
Static IR drop, worst      1.40%         1.39%         1.53%         1.53%
clk skew                   59.0 ps       53.2 ps       59.0 ps       53.2 ps
Port skew                  33.8 ps       27.7 ps       33.8 ps       27.7 ps
Placed cells               51,240        52,251        51,240        52,251
Wire length                396,413 um    393,973 um    396,413 um    393,973 um
=========================  ============  ============  ============  ============

Every aim of release 2.0 is met but the ``clk`` skew of 40 ps, which four
builds have now missed (48.2, 50.7, 59.0 and 53.2 ps). Hold at FF meets the
design margin of +10 ps again. Its worst path runs inside bank 12, from
``g_entry[7].nxt_state_q[6]`` to ``cur_state_q[83]``
(``r29/worst_paths_909_func_FF.txt``). The worst setup path at 909 ps runs
from ``syn_valid`` to a copy of the intake's pending gate
(``u_intake.u_pending_gate.u_icg_clone9/ENA``).

The core reset reaches the output valids with 327.2 ps (``syn_ready``) and
360.6 ps (``wt_valid``) of slack at 1.0 GHz (``r29/reset_paths_1000.txt``),
and their clock-to-output arcs at SS and 5.76 fF are 467.4 and 472.3 ps
rising (``r29/output_arcs.txt``).

Not run or not met
==================

- ``clk`` skew 53.2 ps against the aim of 40 ps.
- ``signoff run signoff/konini_bpd_1g1.toml --release`` was not run to its
  end for release 2.1 (stopped for memory, then left out for time).
  ``make signoff`` signed that configuration off.
- ``ITERATION_CYCLES`` can read a wrapped length. The sequencer's 16-bit
  count of an iteration's length does not saturate. It was found by reading
  the counts of ``bpd_sequencer`` for SB-1 and shown by a probe bench run
  kept outside the repository (a test built like ``stepbusy``, with a bank
  conflict between lanes 0 and 1 and beats from ``model/make_cases.py``).
  With ``RECORDS = 1``, ``ITERATIONS = 2`` and ``wt_ready`` low for 70,000
  cycles, a conflict stall on the last group of an iteration lands on cycle
  0 of the next pass, the step's last iteration, where backpressure then
  holds its first read. That wait counts in the iteration before, which
  lasted 69,935 cycles, and the register read 4,399. A 1,000-cycle hold
  read 935, the true length. Without the conflict the held iteration is the
  last of its step and is not reported, so a conflict-free case reads 7.
  ``BACKPRESSURE_CYCLES`` saturated at 65,535 in the same run. No fix or
  bench test is part of this release.
