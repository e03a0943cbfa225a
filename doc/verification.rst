..
   -----------------------------------------------------------------------------
   verification.rst    Konini-BPD testbench, own checks and open weaknesses
   -----------------------------------------------------------------------------

=========================
Konini-BPD verification
=========================

1 Testbench
===========

The top-level testbench ``tb/konini_bpd_tb.sv`` drives only the ports. It
configures and loads the engine through the ring, feeds syndrome rounds from
``tests/cases/*/rounds.hex`` and compares every weight beat with the reference
model's ``beats.hex``, bit-exact, with a count and order check. The vectors are
written by ``model/make_cases.py``. The runs are listed below, each a
``+test=`` entry of ``design.json``.

========================  ==============================================================
Run                       Content
========================  ==============================================================
``workload``              four steps at one round per 1,000 cycles, ring at 100 MHz,
                          figures ``step_cycles``, ``iteration_cycles``,
                          ``conflict_cycles``, and the activity for power
``conflicts``             two-, three-, four- and sixteen-way bank hits, disables during
                          the serves (DR-3)
``backpressure``          ``wt_ready`` low for one to three cycles at every phase, and
                          for 2,000 cycles across a round (DR-4, DR-5)
``resets``                each reset alone in mid-traffic, the first access after each,
                          100 ns pulses, both together from random points (DR-6)
``bridge``                a ring or core reset in each ring cycle of a register and a
                          store transfer (SR-2)
``ring``                  hop counts, responses, refusals, round tags, dropped packets,
                          a packet cut by a ring reset (SR-3)
``limits``                ``RECORDS = 256``, ``RECORDS = 1``, ``ITERATIONS = 1`` (DR-1)
``reenable``              disable in mid-step, raised priors, expected beats of a fresh
                          run (SR-1)
``random``                random records with conflicts on every slot, two seeds
``stepfull``              ``wt_ready`` held low from the last one to three beats of a
                          step until the next step's emitting pass has been held, the
                          held beats taken on consecutive edges after the release
``stepbusy,itercycles``   ``wt_ready`` held low from the enable with up to six steps
                          outstanding, ``STATUS.STEP_BUSY`` at rest and after the
                          release (section 7), then ``wt_ready`` held low for 70,000
                          cycles and ``ITERATION_CYCLES`` saturated (section 8)
========================  ==============================================================

The RTL asserts in ``bpd_edge_store`` that no macro is read and written in one
cycle (DR-1), and Verilator evaluates the assertion in every run.

2 Own checks
============

The checks below are the project's own. Each has a failure case that CI or
``make`` runs to show that it can fail.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Content
     - Failure case
   * - ``scripts/run_xcheck.sh``
     - four-state Icarus run, no control output unknown after reset
     - ``tests/cases/xcheck_bad``
   * - ``scripts/run_lanes5.sh``
     - RTL at ``LANES = 5`` against the model (DR-9)
     - one changed expected beat
   * - ``scripts/check_floorplan.tcl``
     - outline equal to the frozen one, utilization, keep-outs, pin sides
       and layers, macro orientation, chains, M7 channels
     - ``tests/cases/floorplan_damage.tcl``
   * - ``tests/test_model.py``
     - model rules, workload size, scheduler check, reproduction of the
       vectors
     - a conflicting order
   * - ``scripts/scan_shift_sim.py``
     - a random pattern shifted through all 17 chains of the final netlist in
       Icarus, with cell models from the kit's Liberty
     - ``tests/cases/scan_shift_gated``, a chain whose clock gate is shut
   * - ``scripts/xcheck_netlist.sh``
     - the four-state run of ``tb/xcheck_tb.v`` on the final netlist
     - a copy of the netlist with ``wt_valid`` driven from an undriven net
   * - ``scripts/check_vt_mix.py``
     - SLVT at most 25% of the kit cells of the final netlist
     - ``tests/cases/vt_mix_over``, 37.5% SLVT
   * - ``scripts/check_floorplan.tcl`` on the final database
     - the placed-design checks above, on the filled and routed block
     - ``tests/cases/floorplan_damage.tcl``
   * - ``scripts/check_m7_channels.py``
     - the two M7 channels hold a third of the tracks, no signal wire, via or
       strap in the final DEF, and no M7 shape in the LEF
     - copies of the DEF and the LEF with one M7 wire and one obstruction in
       a channel, written by the script's ``--damage``
   * - ``tests/cases/proofs/*.sby``
     - the three mutant proofs of section 3
     - a task of each file that must fail
   * - ``scripts/ir_map.py``
     - drop maps and worst places of sign-off's IR solve, a report
     - ``tests/cases/ir_map_bad``, a truncated voltage file

``make signoff`` runs the last seven, with their failure cases, through
``scripts/final_checks.sh``, which keys each result as in ``signoff/pending``.
The constraints set no slew limit on clock paths, so there is no own clock
slew check; sign-off's ``clocks`` and ``electrical`` checks judge the clock
slews against Liberty.

3 Mutants
=========

``signoff`` draws the mutants. The counts below are from the runs
``build/mutwork-signoff`` (seed 1) and ``build/mutwork-signoff-s2`` (seed 2),
both with ``--only lock,design,bench,mutants``. Survivors are named by their
number in ``mutants/mutants.csv``.

====  ===========  =============  ==================
Seed  All modules  Control logic  Survivors
====  ===========  =============  ==================
1     29 of 30     18 of 20       numbers 20, 97, 99
2     28 of 30     20 of 20       numbers 4, 27
====  ===========  =============  ==================

No bench check kills a survivor, because none of them changes what the
specification defines at the ports. The survivors and the evidence for each
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Mutant
     - Effect
     - Evidence
   * - ``bpd_conflict_detector.v`` line 175, ``g1_first_q`` not cleared by
       reset or disable (20)
     - The flag stays set for one cycle after the clearing edge, since the
       stage valid and the stall registers clear on that edge. It gates only
       the G2 slot registers of the lanes. After a disable they take one
       extra load, which the first group after the next enable overwrites.
       A core reset that follows moves it into C1 data registers whose valid
       bit is clear, and the weight output, the store and the scatter
       crossbar use lane data only under those valid bits.
     - ``tests/cases/proofs/g1_first_reload.sby`` proves, for the detector
       and a lane, that a free flag in the cycle after a clearing edge
       changes no valid bit of the lane and no data while valid. The stall
       registers are free apart from their clear, and both lanes start from
       zeros. Its task ``any_cycle`` frees the flag in every cycle and fails.
   * - ``bpd_ring_bridge.v`` lines 133 and 134, ``req_seen_q`` stuck at 0
       (97) or its reset inverted (27)
     - The core serves the request again in every cycle while the
       synchronized request is high. A repeated write sets the same value,
       a repeated store writes the same record and ``ENABLE`` rises once. A
       register read returns the value of the last serve before the ring
       half takes the result instead of the first, later within the same
       transfer.
     - Survivor. The interface lets a transfer complete up to 8 ``ring_clk``
       cycles after the packet ends and does not say in which cycle of that
       window a read samples, so no port check can tell the two apart. A
       test needs that cycle to be specified.
   * - ``bpd_ring_node.v`` line 147, one delay-line stage without reset
       (99)
     - In reset the stage takes the stage before it, which is clear from the
       first reset edge, so it is clear from the second. A one-edge reset
       would leave one valid byte in the line.
     - ``tests/cases/proofs/reset_length.sby`` proves that in functional
       mode the synchronized reset lasts at least two clock edges, for any
       timing of the reset pin. Its task ``bypass`` lets test mode drive the
       reset from the pin and fails.
   * - ``bpd_weight_output.v`` line 154, entry 2 shift (4)
     - The stall request keeps the three-entry buffer from receiving a beat
       while full, so the shift into the top entry never acts at ``LANES =
       4``. With the buffer not full, the mutant shifts a beat into the top
       entry, which is empty and is written again before it is read.
     - ``tests/cases/proofs/output_shift.sby`` makes the mutant from the RTL
       (the comparison in the shift select of entry 2 becomes ``!=``) and
       proves that it and the output stage as built agree at every port, the
       data word whenever it is valid, with the stall as the sequencer's
       registered backpressure request. It assumes that a group never
       arrives in the cycle in which the emit flag rises; that rests on the
       sequencer, which loads the flag when a pass starts, stages ahead of
       the pass's first group, and is not proven. Its task ``free_stall``
       ignores the backpressure request and fails. The same comparison
       inverted in entry 1 fails the proof at step 13 (run by hand once).

The proofs are run from the root with ``sby -f FILE --prefix
build/proofs/NAME``, where each failing task is expected to fail. They use
the cell models of ``tests/models/asap7_cells.v``. ``make signoff`` runs the
three files through ``scripts/final_checks.sh`` under the key
``mutant_proofs``. CI runs ``output_shift.sby`` alone (about 20 s), since the
first takes about 9 minutes. In the runs under ``build/mutwork/proofs`` the
task ``after_clear`` passed in about 8 minutes and ``functional`` in under a
second, and ``any_cycle`` and ``bypass`` failed as expected, at steps 8 and
13. ``with_stall`` passed in 16 s and ``free_stall`` failed at step 13.

While the proof of ``output_shift.sby`` was written, a monitor outside the
repository counted the rises of the emit flag over the ten bench runs of
``design.json`` then in use (333 rises). None came with a group in C1, and in
none was the output buffer full, so no run started an emitting pass with the
matcher holding the buffer full. The run ``stepfull`` was added for that
case. It holds ``wt_ready`` low from the last three, two or one beats of a
step until the next step has swapped in and its emitting pass has been held
(``BACKPRESSURE_CYCLES`` rising over 200 cycles), and fails unless each of
these is seen at the ports. The held beats leave on consecutive edges after
the release, and ``ITERATION_CYCLES`` stays at 254. The run passed in
``build/signoff-stepfull`` (``--only design,bench,coverage``, bench 15 of 15
items). With one held beat flipped in a copy of ``tests/cases/workload`` it
failed on that beat.

4 Not covered
=============

Saturation at 65,535 is tested for ``ITERATION_CYCLES`` and
``BACKPRESSURE_CYCLES`` only (section 8). ``TAG_ERRORS``, ``STEPS`` and
``CONFLICT_CYCLES`` would need more than 65,535 events in one run. No run
holds an iteration of exactly 65,535 or 65,536 cycles. The figures of the
workload run rest on the typical-only SRAM model.

5 Release 1.2 bench
===================

5.1 Tests
---------

Release 1.2's testbench is ``tb/`` with ``eco/tb.patch`` applied, in the
patched copy ``build/eco1``. ``design.json`` is unchanged, so the new checks
sit inside the eleven existing runs, which take 18.9 s together.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Release 1.2 checks
   * - ``test=workload``
     - Alias reads of 0x13 to 0x18 at random intervals through the run. The
       interval reads and a final read sum to the totals, the weights stay
       bit-exact and the step stays at 4,066 cycles.
   * - ``test=conflicts``, ``test=backpressure``
     - The same interval reads under conflicts and matcher stalls. Every
       ``STATUS`` sticky bit that is set is seen once. Reads of 0x03 to 0x08
       twice give the same value, and the alias then returns it and clears it.
   * - ``test=limits``
     - Sweeps that move each register's event one core cycle against an
       alias read, so that the read meets the event in its serving cycle. No
       event is lost or counted twice, a counter reads 1 after a read that met
       its event, a sticky bit stays set, and ``ITERATION_CYCLES`` holds the
       iteration that ended in the serving cycle.
   * - ``test=resets``
     - An alias read during ``rst_n`` is refused, and one in the first packet
       after it reads 0. A served ``STEPS`` alias read whose response a ring
       reset drops loses its value. An alias read sent inside the ring reset
       is dropped and clears nothing.
   * - ``test=ring``
     - Writes and stores to 0x13 to 0x18 are refused and clear nothing. Alias
       reads while disabled are accepted and clear.
   * - every run
     - ``IDENT`` reads 0x4B14.

The model's register file (``eco/model.patch``) gains the aliases and the
revision, with tests in ``tests/test_model.py`` that CI runs in the copy.

5.2 Alias checks on mutated RTL
-------------------------------

Each check that release 1.2 adds to the testbench was run against a copy of
``rtl/bpd_config.v`` with one hand edit, built as the sign-off bench is built
and run with the eleven sign-off plusarg sets. The table below gives, for each
edit, the run in which the new check fired and its failing line. Other runs of
the same mutant may stop on other checks, new or old. The same-cycle sweeps in
``+test=limits`` stop at the first failing point, so each of those edits
touches one register only. The same eleven runs pass on the unmutated RTL, with
18.9 s of simulation in all.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Mutation of ``bpd_config.v``
     - Run
     - Failing line
   * - TAG_ERRORS alias read clears to zero and drops the tag error of the
       serving cycle
     - ``test=limits``
     - ``TAG_ERRORS alias reads 0, then 0, around one event``
   * - STATUS alias read clears OVERRUN to zero and drops the overrun of the
       serving cycle
     - ``test=limits``
     - ``STATUS.OVERRUN alias reads 0, then 0, around one event``
   * - CONFLICT_CYCLES alias read clears to zero and drops the stall of the
       serving cycle
     - ``test=limits``
     - ``CONFLICT_CYCLES alias reads 10, then 374, where one step gives 383``
   * - BACKPRESSURE_CYCLES alias read clears to zero and drops the stall of
       the serving cycle
     - ``test=limits``
     - ``BACKPRESSURE_CYCLES alias reads 21, then 0, with wt_ready low one
       cycle longer than for 21``
   * - ITERATION_CYCLES alias read clears to zero and drops the iteration
       that ends in the serving cycle
     - ``test=limits``
     - ``ITERATION_CYCLES alias reads 0, then 0, around one iteration of 262
       cycles``
   * - STATUS alias read clears both sticky bits to zero and drops the events
       of the serving cycle
     - ``test=limits``
     - ``STATUS.TAG_ERROR alias reads 0, then 0, around one event``
       (the polled runs pass, because no polled read met an event in its
       serving cycle)
   * - STATUS alias read never clears OVERRUN
     - ``test=conflicts``
     - ``STATUS alias read 1 shows OVERRUN with no event since the read
       before`` (also ``test=backpressure``, and ``test=limits`` on the
       OVERRUN sweep)
   * - Every alias read clears the STATUS sticky bits
     - ``test=conflicts``
     - ``STATUS alias read 0 misses OVERRUN set between core edges -1 and
       16785`` (also ``test=backpressure``)
   * - A read of 0x05 also clears STEPS
     - ``test=workload``
     - ``register 05 reads 0001, then 0000 with the engine quiet`` (also
       ``test=conflicts`` and ``test=backpressure``)
   * - A read of 0x15 never clears STEPS
     - ``test=resets``
     - ``STEPS reads 3 after a served alias read whose response the ring
       reset dropped``
   * - A write to 0x14 is accepted
     - ``test=ring``
     - ``ring packet 255 (header 00, 4 bytes) accepted, expected refused``
       (stage alias writes)
   * - A store to 0x13 is accepted
     - ``test=ring``
     - ``ring packet 254 (header 10, 11 bytes) accepted, expected refused``
       (stage alias writes)
   * - Any command to 0x14 clears TAG_ERRORS, refused writes and stores
       included
     - ``test=ring``
     - ``counters changed by refused alias writes and stores``

Note that the sticky check of the STATUS alias reads is now made before the
closing read-back of STATUS. Made after it, the read-back reported a bit left
set (``register 03 reads 000b after its alias read, expected 0003``) and the
sticky check itself never failed. The check can meet a dropped event of the
serving cycle only by chance in the polled runs, so the sweeps in
``+test=limits`` cover that case.

5.3 Mutants of release 1.2
--------------------------

Sign-off's ``mutants`` check of the ECO configuration draws from the patched
RTL and runs the patched bench. In run 19 it caught 29 of 30 mutants over
all modules and 19 of 20 in control logic. The survivors were numbers 20
(``bpd_conflict_detector.v`` line 175) and 99 (``bpd_ring_node.v`` line
147), which also survive release 1.1's draw. Number 97, ``bpd_ring_bridge.v``
line 133 with ``req_seen_q`` stuck at 0, survives release 1.1's bench and is
caught by the patched ``test=ring``, since a transfer served twice clears an
alias's register twice.

6 Release 2.0
=============

Release 2.0's testbench is release 1.2's, now in ``tb/`` itself, and
``design.json`` keeps ``clk`` at 1.0 ns, so sign-off's bench runs of both
configurations are those of release 1.2. The checks below were added for
the grade and for the port gates' reset copies. Each was seen to fail on a
bad input, as listed.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - What it shows
     - Failure case
   * - ``scripts/run_bench_grade.sh``, ``test=resets`` and
       ``test=workload`` at 0.909 ns (CI)
     - The bench's resets of 100 ns (110 cycles) and the workload pass at
       the grade's clock. Sign-off's clock probe reads 0.910 ns, the 1 ps
       time step's rounding.
     - A test name that the bench refuses fails.
   * - ``tests/cases/proofs/reset_copies.sby`` (CI and own checks)
     - Each copy of the core reset synchronizer's last stage equals
       ``reset_n`` from the first clock edge on, in both modes, for any
       reset pin waveform.
     - The task ``power_on`` asserts it before the first edge and fails.
   * - ``scripts/equiv_reset_sync.sh`` (CI)
     - ``reset_n`` of the new synchronizer is equivalent to release 1.2's
       unit, with the registers matched by name.
     - A copy with the bypass select inverted fails.
   * - ``scripts/compare_pins.py`` (own checks)
     - The PIN sections of the new LEF equal release 1.2's.
     - A copy with ``syn_valid`` moved by 0.192 um fails.

Coverage and mutants ran on the new RTL in CI (run of commit ``71b4372``):
100% of lines and 99.3% of branches, the two uncovered branches being the
test-mode arms of the synchronizer's output selects
(``rtl/bpd_reset_sync.v`` lines 51 and 67), which the bench never drives;
29 of 30 and 19 of 20 mutants caught, with release 1.2's survivors 20
(``bpd_conflict_detector.v`` line 175) and 99 (``bpd_ring_node.v`` line 147).

7 Release 2.1
=============

Release 2.1 adds one test to the bench of ``design.json`` and one to the
five-lane bench, each in a file of its own (``tb/konini_bpd_tb_busy.svh``,
``tb/konini_bpd_tb_records.svh``) selected from the unlocked top files, and
one model test. Each fails on release 2.0's sources, as listed.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - What it shows
     - Failure case
   * - Bench ``test=stepbusy`` (sign-off ``bench``, CI)
     - With ``wt_ready`` held low from the enable and rounds offered back to
       back, ``STATUS`` at rest has ``STEP_BUSY`` set, for four and six
       windows at ``RECORDS = 1`` and ``ITERATIONS = 2``, for three windows,
       for ``RECORDS = 2`` and for ``ITERATIONS = 1``, and reads it clear
       once every beat is taken. ``OVERRUN`` is expected exactly when a
       round waited on ``syn_ready``.
     - Release 2.0's ``bpd_sequencer.v`` reads 0x000B with four windows and
       0x002B with six (expected 0x001B and 0x003B). The other three cases
       pass on it, so they show the bit set but do not catch the fault.
   * - Five-lane bench ``test=records_reset`` (``scripts/run_lanes5.sh``,
       CI)
     - ``RECORDS`` reads 204 after the resets, 205 is refused and 204
       accepted, and an engine enabled without a ``RECORDS`` write emits
       255 beats a step with base indices 0 to 1,016 once each and the last
       flag on the last beat only.
     - Release 2.0's ``bpd_config.v`` reads 256. With the register checks
       taken out, the beat check fails alone: beat 254 carries no last flag.
   * - Model test ``test_records_reset_value_is_largest_in_range`` (CI)
     - The model's ``RECORDS`` reset value is 256 at four lanes and 204 at
       five.
     - Release 2.0's model gives 256 at five lanes.

The two bench tests build their own degree-one records, whose posteriors
follow from the prior and the offset alone, so they check ``STATUS``, the
register and the beat framing but not the arithmetic. ``records_reset``
loads fillers at addresses 204 to 255, on a detector that no record uses.
The locked ``run_budget_ns`` gives an unlisted test 10 us, so both top files
replace the watchdog for their new test (100 us and 250 us). Coverage and
mutants with the new test ran in sign-off's release build (section 9 of the
release notes).

8 Release 2.2
=============

Release 2.2 adds the test ``itercycles`` (``tb/konini_bpd_tb_itercycles.svh``)
to the bench and to the five-lane bench, and a model test. The bench top takes
a list of tests separated by commas, run in order under the sum of their
watchdog budgets, so ``itercycles`` follows ``stepbusy`` in one run and
``design.json`` keeps its twelve runs. Each check fails on release 2.1's
sources, as listed.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - What it shows
     - Failure case
   * - Bench ``test=stepbusy,itercycles`` (sign-off ``bench``, CI)
     - With ``RECORDS = 1``, ``ITERATIONS = 2`` and one group that takes a
       bank twice (four windows) or three times (six windows), ``wt_ready``
       is held low for 70,000 cycles from the enable while rounds are
       offered back to back. The conflict stall puts the hold ahead of the
       first read of a step's last iteration, so the iteration before it
       lasts about 69,900 cycles. After the release every beat must equal
       the model's, ``ITERATION_CYCLES`` must read 65,535, its alias 65,535
       and then the register 0, and ``BACKPRESSURE_CYCLES`` must read
       65,535.
     - Release 2.1's ``bpd_sequencer.v`` reads 4,399 with four windows and
       4,387 with six.
   * - Five-lane bench ``test=itercycles`` (``scripts/run_lanes5.sh``, CI)
     - The same hold at ``LANES = 5``, with the 16 edges of address 0 spread
       over the five lanes and one bank taken twice.
     - Release 2.1's ``bpd_sequencer.v`` reads 4,418.
   * - Model test ``test_iteration_cycles_saturates`` (CI)
     - The model records an iteration of 69,935 or 65,536 cycles as 65,535.
     - Release 2.1's model reads 69,935.

The value 65,535 is not taken from the model, which supplies the beats only.
It rests on where the conflict stall and the hold fall in the pipeline, so a
change there would make the test fail rather than pass unseen. A failure of
``stepbusy`` ends the run before ``itercycles`` starts. The hold is counted
from the edge at which the bench sees the ``ENABLE`` write answered, and
``wt_ready`` is low from before the write. The test was run in
``build/tb-itercycles`` with ``signoff run signoff/konini_bpd.toml --only
design,bench,coverage,mutants``: bench 16 of 16 items, 100% of lines, 99.3%
of branches, mutants 96.7% and 95% with the survivors 20 and 99. In the
sign-off runs of release 2.2 (``runs/r32_release22.rst``) the run
``test=stepbusy,itercycles`` also passed on the synthesis and the final
netlists from each of four register start states (sign-off ``gatesim``).
