..
   -----------------------------------------------------------------------------
   design_review.rst    faults found in the plan and their cover
   -----------------------------------------------------------------------------

===========================
Konini-BPD design review
===========================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it: normal operation, limits, errors and mode changes, and the area,
timing, clock and power budgets. Each fault below was shown with a failing
case and fixed in the plan before the RTL was written. A second reading of the
plan added the faults SR-1 to SR-3. The last column names the bench run, own
check or flow run that covers each fix. Bench runs are the ``+test=`` runs of
``tb/konini_bpd_tb.sv``.

2 Findings
==========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-1
     - high
     - With 256 records, F1 of the next iteration read the macro that C2 was
       still writing, so a single-port macro lost the read or the write.
     - F1 of the next iteration starts the cycle after the last C2 write. The
       swap falls in the free cycle before the next G1. An iteration is
       ``RECORDS + 6`` cycles.
     - ``workload`` and ``limits`` (``RECORDS = 256``) bit-exact, and the RTL
       assertion in ``bpd_edge_store`` that no macro is read and written in
       one cycle.
   * - DR-2
     - medium
     - The swap that ended a step loaded the syndromes about 800 cycles before
       the fifth new round of the next window arrived.
     - The last iteration ends without a swap. The swap that starts the next
       step waits for its window and loads the syndromes.
     - ``workload`` over four consecutive steps at one round per 1,000 cycles,
       bit-exact.
   * - DR-3
     - high
     - A registered stall froze the read register while one more read was in
       flight. In a conflict the second slot's request was overwritten by the
       next group.
     - Two-word read skid per lane. Per-slot G1 and S1 input registers and
       gather hold registers, held while a group is served.
     - ``conflicts`` with two-, three- and four-way hits, including the last
       group of a pass and the priming pass, and ``backpressure``, both
       bit-exact.
   * - DR-4
     - high
     - A long ``wt_ready`` low in the last iteration let a new round shift
       into the window before the delayed swap took it.
     - The intake keeps a pending copy of a completed window. ``syn_ready``
       drops only while a window is pending and the next round would complete
       another.
     - ``backpressure`` with a 2,000-cycle ``wt_ready`` low, checking
       ``syn_ready``, ``OVERRUN`` and that no round is lost.
   * - DR-5
     - medium
     - A two-entry skid buffer lost a beat when ``wt_ready`` stayed low two
       cycles, since the registered stall lands two edges after the buffer
       fills.
     - The skid buffer is sized from the stall loop, at least three entries.
     - ``backpressure`` with ``wt_ready`` low for one, two and three cycles at
       every phase of the output, with a count and order check.
   * - DR-6
     - medium
     - No ASAP7 scan flop has an asynchronous clear, so asynchronously reset
       flops either leave the chains or stop being asynchronous.
     - Reset synchronizers of non-scan flops, bypassed in test mode. Every
       other flop is reset synchronously, gate enables are forced on during
       reset, and the handshake outputs are gated.
     - ``resets``, the four-state Icarus run and the scan shift simulation.
   * - DR-7
     - medium
     - C1 as first drawn needed about 1,015 ps at SS LVT against about
       886 ps. Its clamp can never act.
     - G2 does the ``min1`` compare and the decremented select. The posterior
       has no clamp, and the model asserts the range.
     - Placed timing at SS with the C1 paths in the run record, and the
       model's range assertion over every case.
   * - DR-8
     - medium
     - M1 with the swap write-through needed about 875 ps at SS LVT, with no
       fallback since one cycle is fixed.
     - No write-through. S1 registers the entry one-hot, and the read and
       compare cone may use SLVT.
     - Placed timing at SS with the M1 paths in the run record.
   * - DR-9
     - low
     - At ``LANES = 5`` the numbering ``4a + l`` gave two records one number,
       and five posteriors did not fit a beat of four.
     - Hyperedge ``LANES x a + l``, dense beats of four, ``RECORDS x LANES``
       at most 1,024.
     - Elaboration and the own ``LANES = 5`` run against the model
       (``make lanes5``).
   * - DR-10
     - low
     - South-edge pins on M4 or M6 run against their layers' direction.
     - South-edge pins on M5, west and east pins on M4 or M6.
     - CI floorplan check of pin sides and layers.
   * - DR-11
     - low
     - Macro area from the Liberty rather than the LEF put the starting
       utilization at 49%.
     - The outline is sized with the LEF area.
     - CI utilization check at the floorplan.
   * - DR-12
     - low
     - With X stabilizers numbered before Z ones, the detectors of one Y error
       fall into one bank in every round, and no conflict-free order exists.
     - Row-major stabilizer order, X and Z interleaved.
     - ``workload`` reports zero conflict cycles, and the model's scheduler
       checks its own order.
   * - DR-13
     - low
     - An M7 channel flush with the die edge leaves the outer macro of a pair
       with no M7 or M8 stack above it.
     - The channels sit over the macro-pair columns, with the M6 straps under
       them sized for the macros.
     - Static IR drop at sign-off with the channels in place, and the CI check
       of the M7 reservation.
   * - SR-1
     - high
     - After a disable and a re-enable, the priming pass merged the initial
       messages a second time into next state left by the last step, so the
       first window's weights were wrong without any error.
     - Every enable clears the next state of all detectors before the priming
       pass.
     - ``reenable``, which disables in mid-step, loads raised priors and
       expects the beats of a fresh run.
   * - SR-2
     - high
     - The reset synchronizer's output fell at any clock phase and drove
       synchronous resets and port gates, so reset skew could raise a bridge
       request with cleared address bits.
     - Two plain flops after the synchronizer register the assertion too. Only
       that signal drives synchronous resets, gate enables and port gates.
     - ``resets`` with each reset in every cycle of a bridge transfer, and the
       crossing check at sign-off.
   * - SR-3
     - medium
     - A ring node released from reset in mid-packet took a data byte as a
       header, so framing was lost along the ring.
     - A packet is one unbroken run of valid. Runs of the wrong length are
       dropped. After reset a node drops bytes until valid has been low,
       tracked by a register without reset.
     - ``ring`` and ``resets`` with a ring reset in mid-packet and recovery at
       the next packet.

3 Release 1.1 plan
==================

The plan of release 1.1, which rebuilds the ``clk`` tree and the scan chains
to recover the hold buffers and clock power of release 1.0, was reviewed in
the same way. Its findings are listed below. The run records are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Run or record that covers it
   * - CS-1
     - high
     - A scan hop between two flops on one leaf, with no skew, has about
       +14.6 ps of hold at FF. Repairing every hop to +10 ps plus the 8 to
       12 ps that the worst paths lost from global routing to extraction
       keeps a buffer on nearly every hop, however the chains are stitched.
     - The loss from global routing to extraction was measured by class on
       release 1.0 (``scripts/hold_classes.tcl``). Each class is repaired to
       +10 ps plus the tenth percentile of its own loss: scan inputs 14 ps,
       other data pins 15 ps, paths from ports 32 ps. Hops between leaves run
       from the later clock to the earlier one.
     - Hold reports by class at the tree and final stages, and hold buffers
       by class in the release record.
   * - CS-2
     - high
     - A scan hop fed straight from the previous flop has no cell for the
       ECO to swap, so the ECO stopped at "stuck" and passed on endpoints
       under the design margin. Its margins (+20 and +10 ps) lay below
       release 1.0's sign-off (+27.1 and +10.6 ps).
     - At a scan input fed straight from a flop, the launching flop becomes
       its RVT twin where every path from it has 40 ps of setup to spare. The
       ECO's margins are the release gate plus the offset between the ECO and
       sign-off on release 1.0 (30 and 11 ps). Stuck with an endpoint under
       the design margins fails the stage.
     - The ECO log of the release run, and sign-off hold and setup at or
       above the gate.
   * - CS-3
     - medium
     - A restitch after the tree with the placement stitch as written ties
       the new chain heads to the ``scan_in`` ports' own nets and moves
       ``scan_out`` off its buffer, so the 34 port buffers drive nothing. A
       restitch after the tree's hold repair leaves buffers on hops that no
       longer exist.
     - ``flow/restitch.tcl`` runs in the tree stage after the SRAM taps and
       before any repair. Chain heads take the input buffer's net and chain
       tails drive the output buffer. Buffers left without a load are removed
       and counted. The placement stitch stays for pin placement and the CI
       chain check.
     - The tree stage's restitch report, sign-off's electrical check and the
       scan shift simulation of every chain.
   * - CS-4
     - medium
     - Release 1.0's hold buffers by class and its clock power were on no
       record, and its tree figures came from two methods (sign-off 393 and
       71 ps, the tree stage 419.7 and 79.1 ps in run 8).
     - Both releases are measured by the same scripts on their final
       databases (``scripts/clock_tree_report.tcl``,
       ``scripts/hold_classes.tcl``, ``scripts/port_clocks.tcl``) and power
       by sign-off. Release 1.0's final database of run 11 was still at hand
       and matched its recorded SHA-256, so it was measured as built.
     - The before-and-after table of the release record, each figure naming
       its method.
   * - CS-5
     - medium
     - Lower insertion moves the port registers' clocks earlier, so a top
       balanced to release 1.0 loses hold at the matcher and setup on
       ``syn_*``.
     - The port-register insertion is treated as an interface change. It is
       measured at SS and FF with ``scripts/port_clocks.tcl`` on both
       releases, and the integration notes, the release notes and the views
       are brought up to date.
     - Port clock report of both releases in the release record, and the
       integration notes (section 6.2).

4 Release 1.2 plan
==================

The plan of release 1.2, which adds read-and-clear aliases of the status bits
and counters as an ECO on release 1.1's database, was read against the
register block, the ring bridge, the flow scripts and release 1.1's records.
The faults below were fixed in the plan before the patch and the ECO script
were written. The last column names the run or record that covers each fix;
the release 1.2 record is ``runs/r17_release12.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - high
     - Routing the changed nets before repairing timing leaves any hold
       buffer that the repair adds unrouted, since finish only fills and
       writes. Repairing on extracted parasitics in the session that writes
       the database drops the router's patches, which brings back spacing and
       enclosure markers and counts every patched net as rerouted. Hold moved
       by up to 20 ps from the global-route estimate to extraction in run 15.
     - ``eco/eco1_insert.tcl`` inserts, places and repairs hold on the
       global-route estimate with new cells only, to the data-pin margin of
       15 ps. ``eco/eco1_route.tcl`` routes in a session of its own, and the
       finish stage writes the database, DEF and GDS before it extracts.
       Timing is read by ``eco/eco1_timing.tcl``, one corner a session, on a
       SPEF from the extraction-only session ``eco/eco1_extract.tcl``. The
       setup round ``eco/eco1_setup.tcl`` works on an extraction of the
       routed layout, and its buffers are routed by the route stage again
       before the finish stage writes.
     - The ECO stage logs, and sign-off's ``routing``, ``drc`` and ``slack``
       on the ECO layout in the release run.
   * - ECO-2
     - medium
     - The base configuration compares ``views/`` with the views that the
       base build writes. Once ``views/`` holds release 1.2's files, whose
       LEF obstructions include the ECO's wires, the base fails ``rebuilt``.
     - Release 1.1's views stay in ``views/`` under the base configuration,
       and release 1.2's go in ``views_eco1/`` under the ECO configuration's
       ``[[rebuilt]]``.
     - ``rebuilt`` of both configurations in the release run.
   * - ECO-3
     - medium
     - ``flow/synth.tcl`` writes ``build/flow/1_synth.v``. Run on the patched
       RTL from the checkout, it overwrites the base netlist, so the base is
       rebuilt from release 1.2's RTL, or the base's ``equiv`` compares
       release 1.1's layout with release 1.2's netlist.
     - ``eco/make_copy.sh`` copies the checkout to ``build/eco1`` and applies
       only the RTL, model and testbench patches there. The copy is
       synthesized by the base's script inside the copy, and the ECO
       configuration, run in the copy, names the copy's netlist as
       ``files.synth``.
     - SHA-256 of the base's final database against release 1.1's, and
       ``equiv`` of both configurations in the release run.
   * - ECO-4
     - medium
     - Clearing a counter by a write loses every event between the read and
       the write, at least 9 ``ring_clk`` cycles apart, and during a matcher
       stall ``BACKPRESSURE_CYCLES`` loses up to that many counts an
       interval. No port check could show that no event is lost.
     - Read-and-clear aliases at 0x13 to 0x18 return the value and clear it
       in the cycle in which the core serves the read, and an event of that
       cycle is kept. A served read whose response a ring reset abandons
       loses its value, as the interface states.
     - Bench runs of the patched testbench: interval reads of every alias
       under traffic and stalls that sum to the model's totals, and the
       same-cycle and reset cases.
   * - ECO-5
     - medium
     - The finish stage renames nets that share a name with an instance.
       With ``5_3_eco.odb`` as the ``[frozen]`` start, every renamed net
       counts twice in ``nets_rerouted`` with no wire changed.
     - The ECO starts from release 1.1's final database, whose nets are
       already renamed. The fillers under new cells are not listed under
       ``[frozen] except``: sign-off counts no filler as a change and refuses
       an ``except`` name that matches none (run 18), as the configuration's
       comment says.
     - The ``frozen`` figures of the release run against the ECO's estimate.

5 Release 2.0 plan
==================

The plan of release 2.0, which builds the same block again for a second
speed grade at 1.1 GHz and signs one database off at both clocks, was read
against the released records and worst paths, the constraints, the locked
testbench and the sign-off rules. The path budgets at 909 ps were recomputed
from release 1.2's routed reports. The faults below were fixed in the plan
before the flow was changed. The last column names the run or record that
covers each fix; the release 2.0 record is ``runs/r21_release20.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - high
     - Sign-off clocks every bench run at the ``clk`` period of
       ``design.json`` (1.0 ns), and its ``power`` check fails when the
       workload's main clock is more than 1% slower than the mode's period
       (1.0 ns against 1.01 x 0.909 = 0.918 ns). The grade's power fails, and
       its IR drop cannot run without that power. A period of 0.909 ns in
       ``design.json`` breaks the 1.0 GHz configuration instead, whose period
       would exceed its target and whose workload would run 9% fast, and every
       bench run at 0.909 ns shifts the bench's conversion between time and
       cycles by 1 ps a cycle.
     - ``design.json`` keeps 1.0 ns. ``konini_bpd_1g1`` runs the workload for
       power with ``+period_ns=0.909`` (``[power] workload``), and every other
       bench run of both configurations stays at 1.0 ns.
     - ``power`` and ``ir`` of ``konini_bpd_1g1`` in the release 2.0 run, with
       the workload's period shown in the power log (release 2.0 run, see
       ``runs/r21_release20.rst``).
   * - SG-2
     - medium
     - An aim of 74.2 mW in total at 1.1 GHz leaves 14.1 mW for logic and
       clock, against 10.6 mW at equal energy per cycle. That is 34% more
       rather than 5%, because 60 mW of the total is SRAM power that the
       implementation cannot change.
     - The aims hold power outside the SRAMs to 9.61 x 1.1 x 1.05 = 11.1 mW
       and clock power to 3.79 x 1.1 x 1.05 = 4.38 mW at TT at 1.1 GHz. The
       total and the workload energy are reported at both clocks.
     - The power figures of both configurations, ``konini_bpd`` at 1.0 GHz
       and ``konini_bpd_1g1`` at 1.1 GHz, in the release 2.0 record.
   * - SG-3
     - medium
     - The integration notes give the 100 ns minimum of ``rst_n`` as 100
       ``clk`` cycles. A controller that counts 100 cycles at 1.1 GHz holds
       the reset for 90.9 ns, 9.1 ``ring_clk`` cycles, under the minimum that
       clears the ring half of the bridge.
     - The minimum stays 100 ns. The integration notes give it as 110 ``clk``
       cycles at 1.1 GHz.
     - Integration notes, section 13. The bench holds every reset for a
       time, not a count of ``clk`` cycles: 100 ns from the asserting edge.
       Sign-off runs it at 1.0 ns in both configurations. CI runs the
       ``resets`` test of the bench that ``konini_bpd_1g1``'s bench check
       builds once more at 0.909 ns (``scripts/run_bench_grade.sh``, step
       ``bench_grade_resets``), and it passes. The bench's 1 ps time step
       rounds the half period to 455 ps, so sign-off's clock probe reads
       0.910 ns there and 100 ns is 109.9 cycles. A run at 0.908 ns (110.1
       cycles) also passed.

6 Release 2.1 plan
==================

Release 2.1 mends three faults of release 2.0 in one new layout of the same
block. Each fault was reproduced before its fix, and each fix has a test that
fails on release 2.0's sources and passes on release 2.1's. The release 2.1
record is ``runs/r29_release21.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SB-1
     - medium
     - At ``LANES = 4`` with ``RECORDS = 1``, ``ITERATIONS = 2`` and
       ``wt_ready`` held low, four steps are outstanding once four windows
       are in: one beat on ``wt_data``, two in the skid buffer and a step
       held in its last iteration. The two-bit count of outstanding steps in
       ``bpd_sequencer`` wraps to 0, and ``STATUS`` reads 0x000B with
       ``STEP_BUSY`` clear.
     - The count has three bits. Every outstanding step but the two newest
       has a beat in the skid buffer, which holds three beats (four at
       ``LANES = 5``), so at most six are outstanding. The other counts of
       outstanding work (skid occupancy, beat and group counts, the gearbox
       remainder) stay within their widths.
     - Bench test ``stepbusy``.
   * - SB-2
     - low
     - At ``LANES = 5``, ``RECORDS`` resets to 256, outside its own range.
       An engine enabled without a ``RECORDS`` write runs 1,280 hyperedges,
       emits 320 beats a step, and the 10-bit base index wraps after beat
       255.
     - ``RECORDS`` resets to the largest value in range, 204 at
       ``LANES = 5`` and 256 at ``LANES = 4``, in the RTL and the model. The
       netlist at ``LANES = 4`` is unchanged by this fix.
     - Test ``records_reset`` of the five-lane bench
       (``scripts/run_lanes5.sh``) and the model test
       ``test_records_reset_value_is_largest_in_range``.
   * - SB-3
     - medium
     - When each of the ECO's six rounds swaps a cell, the stage ends with
       ``ECO: misses left after 6 rounds`` and exit 0. The last round's swaps
       are never timed, and nothing judges the design margins, so an
       endpoint under them reaches sign-off without a report.
     - However the rounds end, the final database is timed at SS and at FF,
       each alone as sign-off does, and the stage fails naming every endpoint
       under +20 ps setup at SS or +10 ps hold at FF, in both modes
       (``flow/eco_check.tcl``). The hold endpoints of each round come from
       the same one-corner timing at FF.
     - The ECO stage's own final gate (``flow/eco_check.tcl`` and the end
       of ``flow/eco_rounds.sh``) and the ECO logs of runs 29 and 32
       (``runs/r29/eco_stage.txt``, ``runs/r32/eco_stage.txt``).

7 Release 2.2 plan
==================

Release 2.2 mends one fault of release 2.1 in a new layout of the same block.
The fault was reproduced before its fix, and its test fails on release 2.1's
sources and passes on release 2.2's. The release 2.2 record is
``runs/r32_release22.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - IC-1
     - low
     - At ``LANES = 4`` with ``RECORDS = 1``, ``ITERATIONS = 2``, one bank
       taken twice by the 16 detectors of address 0 and ``wt_ready`` held low
       for 70,000 cycles from the enable, the iteration before a step's last
       one waits for backpressure and lasts 69,935 cycles. The 16-bit length
       count in ``bpd_sequencer`` wraps, and ``ITERATION_CYCLES`` reads 4,399
       where the counters saturate at 65,535.
     - The length count stops at 65,535, in the RTL and the model. It is the
       only count of cycles that a stall can stretch. The event counters of
       ``bpd_config`` already saturate, the pass cycle count advances only
       with the front of the pipeline, and the step, beat, group and tag
       counts follow events, not cycles.
     - Bench test ``itercycles`` at ``LANES = 4`` and in the five-lane bench
       (``scripts/run_lanes5.sh``), and the model test
       ``test_iteration_cycles_saturates``.
