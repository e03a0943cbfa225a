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
