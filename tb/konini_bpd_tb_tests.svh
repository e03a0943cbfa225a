// -----------------------------------------------------------------------------
// konini_bpd_tb_tests.svh    test sequences selected by +test
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Setup
  // ===========================================================================

  function automatic real run_budget_ns(input string name);
    case (name)
      "workload":     return 300_000.0;
      "conflicts":    return 150_000.0;
      "backpressure": return 200_000.0;
      "resets":       return 250_000.0;
      "bridge":       return 400_000.0;
      "ring":         return 150_000.0;
      "limits":       return 450_000.0;
      "reenable":     return 300_000.0;
      "random":       return 200_000.0;
      "stepfull":     return 250_000.0;
      "lanes5":       return 400_000.0;
      default:        return 10_000.0;
    endcase
  endfunction

  task automatic bench_init();
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    syn_valid       = 1'b0;
    syn_data        = 32'h0;
    wt_ready        = 1'b1;
    ring_in_valid   = 1'b0;
    ring_in_data    = 8'h00;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 17'h0;

    core_cycle      = 0;
    ring_cycle      = 0;
    core_fall_valid = 1;
    core_port_low   = 1;
    core_fall_edge  = 0;
    core_rise_edge  = 0;
    core_armed      = 0;
    ring_fall_valid = 1;
    ring_port_low   = 1;
    ring_fall_edge  = 0;
    ring_rise_edge  = 0;
    ring_armed      = 0;

    feed_mode         = FEED_OFF;
    feed_total        = 0;
    feed_next         = 0;
    feed_period       = 0;
    feed_gap_max      = 0;
    feed_base         = 0;
    feed_due          = 0;
    feed_waiting      = 0;
    rounds_accepted   = 0;
    round_wait_cycles = 0;
    overrun_cycles    = 0;
    probe_pending     = 0;
    probe_waiting     = 0;
    probe_accept_edge = -1;
    probe_round       = 32'h0;
    syn_accept_edge   = -1;

    engine_state      = ENGINE_UNKNOWN;
    enable_edge       = 0;
    priming_bound     = 0;

    beat_open         = 0;
    beat_total        = 0;
    beat_count        = 0;
    beat_per_step     = 1;
    steps_done        = 0;
    wt_flush_ok       = 1;
    wt_must_idle      = 0;
    wt_previous_valid = 0;
    wt_previous_taken = 0;
    wt_previous_data  = 56'h0;

    ready_mode        = READY_HIGH;
    ready_percent     = 100;
    ready_low_from    = 0;
    ready_low_until   = 0;
    poke_edge         = -1;
    long_low_beat     = -1;
    long_low_cycles   = 0;
    sweep_index       = 0;
    sweep_base        = 0;
    store_lenient     = 0;
    sweep_left        = 0;
    sweep_low         = 0;
    ready_low_cycles  = 0;

    packet_count      = 0;
    ring_queue.delete();
    ring_pending.delete();
    ring_staging      = '0;
    out_busy          = 0;
    out_id            = 0;
    out_length        = 0;
    out_data          = '0;
    dut_lanes         = 4;

    for (int index = 0; index < 1280; index++) begin
      shadow_valid[index] = 0;
      shadow_store[index] = 64'h0;
    end
    set_iterations  = 16;
    set_records     = 256;
    case_tag_errors = 0;
    tag_pattern     = 0;
    alias_polling   = 0;
    poll_stop       = 0;
    alias_clear_totals();
  endtask

  // Both resets are held from time zero for the minimum length and released
  // at unrelated times.
  task automatic power_on_reset();
    stage = "power-on reset";
    #(100.0 + 0.003 + 0.01 * $urandom_range(300, 0));
    core_reset_release();
    #(0.01 * $urandom_range(500, 0));
    ring_reset_release();
    core_reset_settle();
    ring_reset_settle();
    wt_must_idle = 1;
  endtask

  // ===========================================================================
  // Helpers
  // ===========================================================================
  function automatic real ring_edge_time(input longint edge_number);
    return ring_offset + ring_half + real'(edge_number - 1) * ring_period;
  endfunction

  // Returns in the tick that drove the header of packet 'id'.
  task automatic ring_wait_sent(input int id);
    do begin
      @(negedge ring_clk);
      #(0.003);
    end while (packet_state[id] == PACKET_QUEUED);
  endtask

  // PRIMED and STEP_BUSY are left out where the specification does not fix them.
  task automatic status_expect(input logic [15:0] mask, input logic [15:0] expected);
    logic [15:0] value;

    reg_read(REG_STATUS, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS reads %04h, expected %04h under mask %04h", value, expected, mask));
    end
  endtask

  task automatic check_register_defaults();
    stage = "register defaults";
    reg_expect(REG_CONTROL, 16'h0000);
    reg_expect(REG_ITERATIONS, 16'd16);
    reg_expect(REG_RECORDS, 16'd256);
    reg_expect(REG_STATUS, 16'h0000);
    reg_expect(REG_TAG_ERRORS, 16'h0000);
    reg_expect(REG_STEPS, 16'h0000);
    reg_expect(REG_CONFLICT_CYCLES, 16'h0000);
    reg_expect(REG_ITERATION_CYCLES, 16'h0000);
    reg_expect(REG_BACKPRESSURE_CYCLES, 16'h0000);
    reg_expect(REG_IDENT, {8'h4B, IDENT_REVISION, 4'(dut_lanes)});
    set_iterations = 16;
    set_records    = 256;
  endtask

  // Store writes that were in flight at a reset may or may not have landed.
  task automatic store_forget_unconfirmed(input int first_id);
    for (int id = first_id; id < packet_count; id++) begin
      if (packet_store_index[id] >= 0 && !(packet_state[id] == PACKET_ANSWERED && packet_accepted[id])) begin
        shadow_valid[packet_store_index[id]] = 0;
      end
    end
  endtask

  // Configuration, store and one complete run with few ring round trips.
  task automatic case_run_quick();
    stage = {"quick run ", case_name};
    if (engine_state != ENGINE_DISABLED) begin
      engine_disable();
    end
    if (set_iterations != case_iterations) begin
      reg_set(REG_ITERATIONS, 16'(case_iterations));
      set_iterations = case_iterations;
    end
    if (set_records != case_records) begin
      reg_set(REG_RECORDS, 16'(case_records));
      set_records = case_records;
    end
    store_sync();
    ready_mode = READY_HIGH;
    case_enable(FEED_STREAM, 0);
    case_wait_done();
    engine_disable();
  endtask

  // ===========================================================================
  // workload
  // ===========================================================================
  task automatic test_workload();
    longint span;
    longint worst;
    int     value;

    case_load("workload");
    case_configure();
    ready_mode    = READY_HIGH;
    alias_polling = 1;
    $display("FIGURE active_start_ns %0d", longint'($realtime));
    case_enable(FEED_PERIODIC, 1000);
    case_wait_polled();
    $display("FIGURE active_end_ns %0d", longint'(wait_done_time));

    stage = "workload figures";
    if (round_wait_cycles != 0) begin
      fail($sformatf("rounds waited %0d cycles for syn_ready at one round per 1,000 cycles", round_wait_cycles));
    end
    worst = 0;
    for (int step = 0; step < case_steps; step++) begin
      span = last_beat_edge[step] - round_accept_edge[5 * step + 9];
      note($sformatf("step %0d: %0d cycles from round %0d to the last beat", step, span, 5 * step + 9));
      if (span > worst) begin
        worst = span;
      end
    end
    $display("FIGURE step_cycles %0d", worst);
    register_total(REG_ITERATION_CYCLES, value);
    $display("FIGURE iteration_cycles %0d", value);
    register_total(REG_CONFLICT_CYCLES, value);
    $display("FIGURE conflict_cycles %0d", value);
    case_check_end(1);
  endtask

  // ===========================================================================
  // conflicts
  // ===========================================================================
  task automatic test_conflicts();
    alias_polling = 1;
    case_load("conflicts");
    if (case_stall_per_pass == 0) begin
      fail("case conflicts has no bank conflict");
    end
    case_run(FEED_STREAM, 0, READY_HIGH, 100);
    case_run(FEED_RANDOM, 40, READY_RANDOM, 50);

    // disables landing across the priming pass, the iterations and the beats,
    // most of them while a group is being served
    for (int point = 0; point < 20; point++) begin
      stage = $sformatf("disable during a conflict order, %0d", point);
      ready_mode = READY_HIGH;
      case_enable(FEED_STREAM, 0);
      wait_cycles(11 + 37 * point);
      engine_disable();
    end
    case_run(FEED_PERIODIC, 90, READY_SWEEP, 0);

    // every slot position on every bank, and groups of sixteen slots on one
    // bank, the last group of the pass among them
    case_load("random_wide");
    case_run(FEED_STREAM, 0, READY_HIGH, 100);

    // disables that land in the long serves of the crowded groups, each
    // followed by a re-enable, then a full run
    for (int point = 0; point < 12; point++) begin
      stage = $sformatf("disable during a sixteen-slot serve, %0d", point);
      ready_mode = READY_HIGH;
      case_enable(FEED_STREAM, 0);
      wait_cycles(20 + 13 * point + $urandom_range(6, 0));
      engine_disable();
    end
    case_run(FEED_RANDOM, 25, READY_RANDOM, 60);
  endtask

  // ===========================================================================
  // backpressure
  // ===========================================================================
  // A wt_ready low of 'cycles' starts after beat 'beat' of a case run with
  // rounds every 'period' cycles. Returns once that beat is in.
  task automatic long_low_run(input int beat, input int cycles, input int period);
    case_configure();
    ready_mode      = READY_HIGH;
    long_low_beat   = beat;
    long_low_cycles = cycles;
    case_enable(FEED_PERIODIC, period);
    wait_beats(beat);
  endtask

  task automatic sweep_check();
    if (case_backpressure == 0) begin
      fail("the wt_ready sweep never set the backpressure stall");
    end
  endtask

  task automatic test_backpressure();
    int          value;
    logic [15:0] status;

    // Lows of one to three cycles over every phase of the beat stream. The
    // conflict-free full store gives one beat per cycle, which is what fills
    // the skid buffer, so every pass there must set the stall.
    alias_polling = 1;
    case_load("limits_full");
    for (int pass = 0; pass < 3; pass++) begin
      stage      = $sformatf("wt_ready sweep on limits_full, %0d", pass);
      sweep_base = pass * 11;
      case_run(FEED_STREAM, 0, READY_SWEEP, 0);
      sweep_check();
    end
    case_load("conflicts");
    stage      = "wt_ready sweep on conflicts";
    sweep_base = 7;
    case_run(FEED_RANDOM, 30, READY_SWEEP, 0);

    // a long low on the conflict-heavy order holds window 1 pending
    stage = "long wt_ready low, conflicts";
    long_low_run(10, 2000, 20);
    wait_rounds(case_rounds);
    wait_cycles(20);
    if (core_cycle + 200 > ready_low_until) begin
      fail("the long wt_ready low did not cover the last round");
    end
    status = 16'h0000;
    status[ST_ENABLED]        = 1'b1;
    status[ST_PRIMED]         = 1'b1;
    status[ST_STEP_BUSY]      = 1'b1;
    status[ST_WINDOW_PENDING] = 1'b1;
    reg_expect(REG_STATUS, status);
    case_wait_done();
    case_check_end(0);

    case_load("random_small");
    stage      = "wt_ready sweep on random_small";
    sweep_base = 20;
    case_run(FEED_STREAM, 0, READY_SWEEP, 0);
    sweep_base = 0;

    // A long low in the last iteration of step 0, with a round every 50
    // cycles. Window 1 completes while step 0 is held, and the round that
    // would complete window 2 must then wait on syn_ready.
    stage = "long wt_ready low, pending window";
    long_low_run(10, 2000, 50);
    wait_rounds(15);
    wait_cycles(400);
    if (core_cycle + 400 > ready_low_until || overrun_cycles == 0) begin
      fail("the long wt_ready low did not hold a window pending against the next one");
    end
    status[ST_OVERRUN] = 1'b1;
    reg_expect(REG_STATUS, status);
    reg_expect(REG_STEPS, 16'd0);
    case_wait_done();
    if (last_beat_edge[0] <= round_accept_edge[14]) begin
      fail("step 0 ended before window 1 was complete");
    end
    case_check_end(0);
    read_register(REG_BACKPRESSURE_CYCLES, value);
    if (value < long_low_cycles - 16 || value > ready_low_cycles + 64) begin
      fail($sformatf("BACKPRESSURE_CYCLES %0d with wt_ready low for %0d cycles, one run of %0d",
                     value, ready_low_cycles, long_low_cycles));
    end
    note($sformatf("BACKPRESSURE_CYCLES %0d, syn_valid waited %0d cycles on syn_ready", value, overrun_cycles));

    // rounds as fast as syn_ready takes them against a slow matcher
    stage = "overrun";
    case_run(FEED_STREAM, 0, READY_RANDOM, 30);
    if (overrun_cycles == 0) begin
      fail("syn_ready never dropped while rounds streamed in");
    end
  endtask

  // ===========================================================================
  // resets
  // ===========================================================================
  // Core reset of minimum length at a random phase, with a round waiting on
  // syn_ready, a request refused and one forwarded while it lasts, and a
  // register read in the first ring packet that can see the release.
  task automatic core_reset_checked(input logic [7:0] refused_address, input logic [7:0] first_address,
                                    input logic [15:0] first_value);
    int     refused_id;
    int     forward_id;
    int     first_id;
    real    fall_time;
    longint fall_ring;
    longint release_edge;

    ring_drain();
    @(negedge clk);
    #(0.003 + 0.01 * $urandom_range(99, 0));
    fall_time = $realtime;
    fall_ring = ring_cycle;
    core_reset_assert();
    ring_mark_either();
    while (core_cycle < core_fall_edge + 4) begin
      @(negedge clk);
    end
    #(0.1);
    syn_accept_edge = -1;
    if (!feed_waiting && !probe_waiting) begin
      probe_round   = $urandom;
      probe_pending = 1;
    end

    // ring traffic while the core is in reset
    ring_wait_edge(fall_ring + 1);
    reg_post(0, CMD_READ, refused_address, 16'hA55A, REFUSE, 1, refused_id);
    reg_post(2, CMD_WRITE, REG_ITERATIONS, 16'd5, EITHER, 1, forward_id);
    #(fall_time + 100.0 - $realtime);
    core_reset_release();
    release_edge = core_rise_edge;

    // first accesses
    while (core_cycle < release_edge + 5) begin
      @(negedge clk);
    end
    #(0.1);
    reg_post(0, CMD_READ, first_address, 16'hA55A, ACCEPT, 1, first_id);
    core_reset_settle();
    wait_cycles(2);
    if (syn_accept_edge < release_edge + 5 || syn_accept_edge > release_edge + 8) begin
      fail($sformatf("waiting round accepted at core edge %0d, reset released after edge %0d",
                     syn_accept_edge, release_edge));
    end
    ring_wait(first_id);
    ring_wait(refused_id);
    ring_wait(forward_id);
    if (packet_value[first_id] !== first_value) begin
      fail($sformatf("register %02h reads %04h in the first packet after the core reset, expected %04h",
                     first_address, packet_value[first_id], first_value));
    end
    check_register_defaults();
  endtask

  task automatic ring_mark_either();
    for (int id = 0; id < packet_count; id++) begin
      if (packet_state[id] == PACKET_QUEUED || packet_state[id] == PACKET_SENT) begin
        packet_accept[id] = EITHER;
      end
    end
  endtask

  // Ring reset of minimum length cutting a register read, with a byte run that
  // lasts past the release and must be dropped whole.
  task automatic ring_reset_in_traffic();
    int  cut_id;
    int  run_id;
    int  next_id;
    real fall_time;

    ring_drain();
    reg_post(0, CMD_READ, REG_ITERATIONS, 16'hA55A, ACCEPT, 1, cut_id);
    ring_wait_sent(cut_id);
    #(0.01 * $urandom_range(250, 0));
    fall_time = $realtime;
    ring_reset_assert();
    ring_staging = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    ring_post(30, 1, REFUSE, run_id);
    packet_absent[run_id] = 1;
    reg_post(0, CMD_READ, REG_ITERATIONS, 16'hA55A, ACCEPT, 1, next_id);
    #(fall_time + 100.0 - $realtime);
    ring_reset_release();
    ring_wait(next_id);
    if (packet_value[next_id] !== 16'(set_iterations)) begin
      fail($sformatf("ITERATIONS reads %0d after the ring reset, set to %0d", packet_value[next_id], set_iterations));
    end
  endtask

  // Ring reset with the line idle, and a packet whose header is taken in the
  // first ring cycle that is out of reset for either release edge.
  task automatic ring_reset_first_packet();
    int  id;
    real fall_time;

    ring_drain();
    @(negedge ring_clk);
    #(0.003 + 0.01 * $urandom_range(999, 0));
    fall_time = $realtime;
    ring_reset_assert();
    #(fall_time + 100.0 - $realtime);
    ring_reset_release();
    ring_wait_edge(ring_rise_edge + 4);
    reg_post(0, CMD_READ, REG_ITERATIONS, 16'hA55A, ACCEPT, 0, id);
    ring_wait(id);
    if (packet_header[id] != ring_rise_edge + 5) begin
      fail($sformatf("first packet after the ring reset driven in ring cycle %0d, release after %0d",
                     packet_header[id], ring_rise_edge));
    end
    if (packet_value[id] !== 16'(set_iterations)) begin
      fail($sformatf("ITERATIONS reads %0d after the ring reset, set to %0d", packet_value[id], set_iterations));
    end
  endtask

  // Ring reset of minimum length with the headers of three packets in the
  // delay line and a fourth arriving. Only the third is served here, and none
  // of them may leave after the release.
  task automatic ring_reset_full_line(input int variant);
    int  ids [0:3];
    real fall_time;

    ring_drain();
    reg_post(1, CMD_WRITE, REG_ITERATIONS, 16'd3, EITHER, 1, ids[0]);
    reg_post(2, CMD_READ, REG_IDENT, 16'h1234, EITHER, 1, ids[1]);
    reg_post(0, CMD_READ, REG_RECORDS, 16'hA55A, EITHER, 1, ids[2]);
    reg_post(3, CMD_WRITE, REG_RECORDS, 16'd2, EITHER, 1, ids[3]);
    ring_wait_sent(ids[1 + variant]);
    #(0.01 * $urandom_range(250, 0));
    fall_time = $realtime;
    ring_reset_assert();
    foreach (ids[index]) begin
      packet_absent[ids[index]] = 1;
    end
    #(fall_time + 100.0 - $realtime);
    ring_reset_release();
    ring_reset_settle();
    ring_drain();
    foreach (ids[index]) begin
      if (packet_state[ids[index]] != PACKET_ABSENT) begin
        fail($sformatf("%s left the engine after the ring reset", packet_name(ids[index])));
      end
    end
    reg_expect(REG_RECORDS, 16'(set_records));
  endtask

  // Ring reset that takes effect after the core has served an alias read of
  // STEPS and before its response leaves, so the value is lost. An alias read
  // sent inside the reset is dropped and clears nothing, and one in the first
  // packet after the release finds STEPS clear.
  task automatic ring_reset_alias_cut();
    int          cut_id;
    int          inside_id;
    int          first_id;
    int          conflicts;
    real         fall_time;

    ring_drain();
    reg_expect(REG_STEPS, 16'(case_steps));
    read_register(REG_CONFLICT_CYCLES, conflicts);
    if (conflicts == 0) begin
      fail("no CONFLICT_CYCLES to keep through the ring reset");
    end
    reg_post(0, CMD_READ, ALIAS_STEPS, 16'hA55A, EITHER, 1, cut_id);
    ring_wait_sent(cut_id);

    // served within eight ring cycles after the packet ends
    ring_wait_edge(packet_header[cut_id] + 12);
    fall_time = $realtime;
    ring_reset_assert();
    reg_post(0, CMD_READ, ALIAS_CONFLICT_CYCLES, 16'hA55A, EITHER, 3, inside_id);
    packet_absent[inside_id] = 1;
    #(fall_time + 100.0 - $realtime);
    ring_reset_release();

    ring_wait_edge(ring_rise_edge + 4);
    reg_post(0, CMD_READ, ALIAS_STEPS, 16'hA55A, ACCEPT, 0, first_id);
    ring_wait(first_id);
    if (packet_header[first_id] != ring_rise_edge + 5) begin
      fail($sformatf("first packet after the ring reset driven in ring cycle %0d, release after %0d",
                     packet_header[first_id], ring_rise_edge));
    end
    if (packet_state[cut_id] != PACKET_ABSENT || packet_state[inside_id] != PACKET_ABSENT) begin
      fail("a read cut by the ring reset left the engine");
    end
    if (packet_value[first_id] !== 16'h0000) begin
      fail($sformatf("STEPS reads %0d after a served alias read whose response the ring reset dropped",
                     packet_value[first_id]));
    end
    reg_expect(REG_CONFLICT_CYCLES, 16'(conflicts));
  endtask

  // Both resets of minimum length, a few ns apart in either order, from
  // wherever the engine happens to be.
  task automatic both_resets_random(input int first_store_id);
    real    core_fall;
    real    ring_fall;
    real    gap;
    bit     ring_first;

    @(negedge clk);
    #(0.003 + 0.01 * $urandom_range(99, 0));
    gap        = 0.01 * $urandom_range(3000, 0);
    ring_first = $urandom_range(1, 0);
    if (ring_first) begin
      ring_fall = $realtime;
      ring_reset_assert();
      #(gap);
      core_fall = $realtime;
      core_reset_assert();
      ring_mark_either();
      #(ring_fall + 100.0 - $realtime);
      ring_reset_release();
      #(core_fall + 100.0 - $realtime);
      core_reset_release();
    end else begin
      core_fall = $realtime;
      core_reset_assert();
      ring_mark_either();
      #(gap);
      ring_fall = $realtime;
      ring_reset_assert();
      #(core_fall + 100.0 - $realtime);
      core_reset_release();
      #(ring_fall + 100.0 - $realtime);
      ring_reset_release();
    end
    core_reset_settle();
    ring_reset_settle();
    ring_drain();
    store_forget_unconfirmed(first_store_id);
    check_register_defaults();
  endtask

  task automatic test_resets();
    int first_id;

    case_load("random_small");

    // core reset alone, in the middle of step 1
    stage = "core reset in mid-traffic";
    case_configure();
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    case_enable(FEED_RANDOM, 30);
    wait_beats(case_beats_per_step + case_beats_per_step / 2);
    core_reset_checked(ALIAS_STEPS, REG_IDENT, {8'h4B, IDENT_REVISION, 4'(dut_lanes)});
    stage = "run after the core reset";
    case_run(FEED_STREAM, 0, READY_HIGH, 100);

    // core reset alone while idle and disabled
    // The counters hold the run here, and the core reset clears them, so the
    // alias read in the first packet after it must find them clear.
    stage = "core reset while disabled";
    engine_disable();
    core_reset_checked(ALIAS_TAG_ERRORS, ALIAS_STEPS, 16'h0000);

    // ring reset alone, cores running
    stage = "ring reset in mid-traffic";
    case_configure();
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    case_enable(FEED_RANDOM, 30);
    wait_beats(case_beats_per_step / 2);
    ring_reset_in_traffic();
    stage = "ring reset, first packet";
    ring_reset_first_packet();
    for (int variant = 0; variant < 2; variant++) begin
      stage = $sformatf("ring reset, packets in the delay line, %0d", variant);
      ring_reset_full_line(variant);
    end
    stage = "run through the ring resets";
    case_wait_done();
    ready_mode = READY_HIGH;
    case_check_end(0);
    reg_expect(REG_CONTROL, 16'h0001);
    reg_expect(REG_RECORDS, 16'(case_records));
    stage = "ring reset after an alias read was served";
    ring_reset_alias_cut();

    // both resets from random points of a run
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      stage = $sformatf("both resets in a run, %0d", repeat_index);
      case_configure();
      ready_mode    = READY_RANDOM;
      ready_percent = 60;
      case_enable(FEED_RANDOM, 20);
      wait_cycles($urandom_range(1500, 0));
      reg_post(0, CMD_READ, REG_STATUS, 16'hA55A, EITHER, -1, first_id);
      wait_cycles($urandom_range(20, 0));
      both_resets_random(packet_count);
      stage = $sformatf("run after both resets, %0d", repeat_index);
      case_run(FEED_STREAM, 0, READY_HIGH, 100);
    end

    // both resets in the middle of a store load
    stage = "both resets in a store load";
    engine_disable();
    for (int index = 0; index < case_store_size; index++) begin
      shadow_valid[index] = 0;
    end
    first_id      = packet_count;
    store_lenient = 1;
    fork
      store_sync();
      begin
        wait_cycles(200 + $urandom_range(800, 0));
        both_resets_random(first_id);
      end
    join
    store_lenient = 0;
    stage = "run after the store load reset";
    case_run(FEED_RANDOM, 10, READY_RANDOM, 80);
  endtask

  // ===========================================================================
  // bridge
  // ===========================================================================
  // One reset of one kind placed 'offset' ring cycles and 'phase' ns after the
  // header of a register or store write, then a full run of the small case.
  task automatic bridge_point(input bit core_kind, input bit store_kind, input int offset, input real phase);
    int          id;
    int          read_id;
    int          length;
    int          index;
    longint      header;
    longint      fall_edge;
    longint      first_seen;
    longint      refuse_end;
    logic [63:0] garbage;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    real         fall_time;

    stage  = $sformatf("%s reset at %0d + %0.1f ns in a %s write", core_kind ? "core" : "ring", offset, phase,
                       store_kind ? "store" : "register");
    length = store_kind ? 11 : 4;
    old_value = 16'(set_iterations);
    new_value = (old_value == 16'd15) ? 16'd14 : 16'd15;
    index  = 1;
    garbage = case_store[index][63:0] ^ 64'h0000_0000_0000_002A;
    ring_drain();
    wait_cycles(20);

    if (store_kind) begin
      store_post(0, index % case_lanes, index / case_lanes, garbage, ACCEPT, 1, id);
      packet_store_index[id] = index;
    end else begin
      reg_post(0, CMD_WRITE, REG_ITERATIONS, new_value, ACCEPT, 1, id);
    end
    ring_wait_sent(id);
    header = packet_header[id];
    ring_wait_edge(header + offset);
    #(phase - 0.1);
    fall_time = $realtime;
    fall_edge = ring_cycle;

    if (!core_kind) begin
      ring_reset_assert();
      if (packet_state[id] == PACKET_QUEUED || packet_state[id] == PACKET_SENT) begin
        // the node's flops are reset from the fourth edge after the fall at the latest
        if (fall_edge + 4 <= header + length) begin
          packet_absent[id] = 1;
        end else if (fall_edge + 2 >= header + RING_DELAY + length) begin
          packet_may_cut[id] = 0;
          packet_accept[id]  = ACCEPT;
        end
      end
    end else begin
      core_reset_assert();
      ring_mark_either();
      first_seen = fall_edge + 1;
      while (ring_edge_time(first_seen) <= fall_time + 3.0) begin
        first_seen++;
      end
      if (packet_state[id] == PACKET_SENT || packet_state[id] == PACKET_QUEUED) begin
        if (first_seen + 2 <= header + length) begin
          packet_accept[id] = REFUSE;
        end else if (fall_time > ring_edge_time(header + RING_DELAY)) begin
          packet_accept[id] = ACCEPT;
        end
      end

      // a request that ends while the ring node must see the reset
      ring_wait_edge(header + length);
      refuse_end = ring_cycle + 1 + 1 + 4;
      if (refuse_end >= first_seen + 2 && ring_edge_time(refuse_end) < fall_time + 100.0 + 5.0 + ring_period) begin
        reg_post(0, CMD_READ, REG_IDENT, 16'hA55A, REFUSE, 1, read_id);
      end
    end

    if ($realtime < fall_time + 100.0) begin
      #(fall_time + 100.0 - $realtime);
    end
    if (core_kind) begin
      core_reset_release();
      core_reset_settle();
      ring_wait_edge(ring_cycle + 4);
    end else begin
      ring_reset_release();
      ring_reset_settle();
    end
    ring_drain();

    // outcome against the registers and the store
    if (!store_kind) begin
      if (core_kind) begin
        reg_expect(REG_CONTROL, 16'h0000);
        reg_expect(REG_ITERATIONS, 16'd16);
        reg_expect(REG_RECORDS, 16'd256);
      end else begin
        reg_read(REG_ITERATIONS, value);
        if (packet_state[id] == PACKET_ANSWERED) begin
          if (value !== (packet_accepted[id] ? new_value : old_value)) begin
            fail($sformatf("ITERATIONS %0d after a write answered %s", value,
                           packet_accepted[id] ? "accepted" : "refused"));
          end
        end else if (value !== old_value && value !== new_value) begin
          fail($sformatf("ITERATIONS %0d after a cut write of %0d over %0d", value, new_value, old_value));
        end
        set_iterations = int'(value);
      end
    end else begin
      if (packet_state[id] == PACKET_ANSWERED && packet_accepted[id]) begin
        shadow_store[index] = garbage;
      end else if (core_kind || packet_state[id] != PACKET_ANSWERED) begin
        shadow_valid[index] = 0;
      end
    end
    if (core_kind) begin
      set_iterations = 16;
      set_records    = 256;
    end
    case_run_quick();
  endtask

  task automatic test_bridge();
    case_load("limits_small");
    case_configure();
    for (int kind = 0; kind < 2; kind++) begin
      for (int packet = 0; packet < 2; packet++) begin
        int length;

        length = packet ? 11 : 4;
        // every ring cycle from the header to the end of the response, with
        // the phase walked through the ring cycle and so through the core cycles
        for (int offset = 0; offset <= length + RING_DELAY; offset++) begin
          bridge_point(kind, packet, offset, 0.103 + 0.77 * ((offset + 5 * kind) % 13));
        end
      end
    end
  endtask

  // ===========================================================================
  // ring
  // ===========================================================================
  task automatic test_ring();
    int          id;
    int          first_id;
    int          second_id;
    logic [15:0] value;
    logic [7:0]  unknown [0:10];
    logic [7:0]  read_only [0:6];
    logic [63:0] garbage;

    // values after reset, then the small case's store
    check_register_defaults();
    case_load("limits_small");
    store_sync();
    garbage = 64'hC3A5_5A3C_0F0F_F00F;

    // unknown and read-only addresses
    stage = "refused addresses";
    unknown = '{8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h10, 8'h1F, 8'h40, 8'h80, 8'hFF};
    foreach (unknown[index]) begin
      reg_read_refused(unknown[index]);
      reg_refused(unknown[index], 16'h0001);
    end
    read_only = '{REG_STATUS, REG_TAG_ERRORS, REG_STEPS, REG_CONFLICT_CYCLES, REG_ITERATION_CYCLES,
                  REG_BACKPRESSURE_CYCLES, REG_IDENT};
    // values that ITERATIONS and RECORDS would both take
    foreach (read_only[index]) begin
      reg_refused(read_only[index], 16'h0000);
      reg_refused(read_only[index], 16'hFFFF);
      reg_refused(read_only[index], 16'd5);
    end
    check_register_defaults();

    // value ranges
    stage = "register ranges";
    reg_refused(REG_ITERATIONS, 16'd0);
    reg_refused(REG_ITERATIONS, 16'd17);
    reg_refused(REG_ITERATIONS, 16'd32);
    reg_refused(REG_ITERATIONS, 16'hFFFF);
    reg_expect(REG_ITERATIONS, 16'd16);
    reg_set(REG_ITERATIONS, 16'd1);
    reg_expect(REG_ITERATIONS, 16'd1);
    reg_set(REG_ITERATIONS, 16'd16);
    reg_expect(REG_ITERATIONS, 16'd16);
    reg_set(REG_ITERATIONS, 16'd9);
    reg_expect(REG_ITERATIONS, 16'd9);
    reg_refused(REG_RECORDS, 16'd0);
    reg_refused(REG_RECORDS, 16'(1024 / dut_lanes + 1));
    reg_refused(REG_RECORDS, 16'd257);
    reg_refused(REG_RECORDS, 16'd512);
    reg_refused(REG_RECORDS, 16'hFFFF);
    reg_expect(REG_RECORDS, 16'd256);
    reg_set(REG_RECORDS, 16'd1);
    reg_expect(REG_RECORDS, 16'd1);
    reg_set(REG_RECORDS, 16'(1024 / dut_lanes));
    reg_expect(REG_RECORDS, 16'(1024 / dut_lanes));
    reg_set(REG_RECORDS, 16'd100);
    reg_expect(REG_RECORDS, 16'd100);
    reg_expect(REG_CONTROL, 16'h0000);

    // forwarding with every hop count, none of it served here
    stage = "hop forwarding";
    for (int hop = 1; hop < 8; hop++) begin
      reg_post(hop, CMD_WRITE, REG_ITERATIONS, 16'd3, EITHER, -1, id);
      reg_post(hop, CMD_READ, REG_IDENT, 16'h1234, EITHER, -1, id);
      store_post(hop, 0, 0, garbage, EITHER, -1, id);
      ring_staging       = '0;
      ring_staging[7:0]  = ring_header(CMD_WRITE, hop) | 8'h60;
      ring_staging[15:8] = REG_ITERATIONS;
      ring_staging[23:16] = 8'd4;
      ring_post(4, -1, EITHER, id);
    end
    ring_drain();
    reg_expect(REG_ITERATIONS, 16'd9);

    // header bits 5 and 6 in requests served here
    stage = "header bits";
    ring_staging        = '0;
    ring_staging[7:0]   = ring_header(CMD_READ, 0) | 8'h20;
    ring_staging[15:8]  = REG_RECORDS;
    ring_staging[31:16] = 16'hA55A;
    ring_post(4, -1, ACCEPT, id);
    ring_wait(id);
    if (packet_value[id] !== 16'd100) begin
      fail($sformatf("RECORDS reads %0d through a request with bit 5 set", packet_value[id]));
    end
    ring_staging        = '0;
    ring_staging[7:0]   = ring_header(CMD_WRITE, 0) | 8'h40;
    ring_staging[15:8]  = REG_ITERATIONS;
    ring_staging[31:16] = 16'd40;
    ring_post(4, -1, REFUSE, id);
    ring_drain();

    // responses pass unchanged and are not served
    stage = "responses pass";
    for (int hop = 0; hop < 8; hop++) begin
      for (int command = 0; command < 3; command++) begin
        ring_staging        = '0;
        ring_staging[7:0]   = ring_header(command, hop) | 8'h80 | ((hop % 2) ? 8'h40 : 8'h00);
        ring_staging[15:8]  = (command == CMD_STORE) ? 8'h00 : REG_ITERATIONS;
        ring_staging[31:16] = 16'd2;
        ring_staging[87:32] = garbage[63:8];
        ring_post(command_length(command), -1, EITHER, id);
      end
    end
    ring_drain();
    reg_expect(REG_ITERATIONS, 16'd9);

    // wrong lengths and the reserved command, here and further on
    stage = "dropped packets";
    for (int hop = 0; hop < 3; hop++) begin
      int lengths [0:11];
      int commands [0:11];

      lengths  = '{3, 5, 20, 1, 2, 3, 5, 8, 4, 10, 12, 4};
      commands = '{CMD_WRITE, CMD_WRITE, CMD_WRITE, CMD_READ, CMD_READ, CMD_READ, CMD_READ, CMD_READ,
                   CMD_STORE, CMD_STORE, CMD_STORE, CMD_RESERVED};
      for (int index = 0; index < 12; index++) begin
        ring_staging        = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        ring_staging[7:0]   = ring_header(commands[index], hop) | ((hop == 2) ? 8'h80 : 8'h00);
        ring_staging[15:8]  = (commands[index] == CMD_STORE) ? 8'h00 : REG_ITERATIONS;
        ring_staging[23:16] = (commands[index] == CMD_STORE) ? 8'h00 : 8'd2;
        ring_staging[31:24] = 8'h00;
        ring_post(lengths[index], -1, EITHER, id);
      end
      ring_staging        = '0;
      ring_staging[7:0]   = ring_header(CMD_RESERVED, hop);
      ring_staging[15:8]  = 8'h00;
      ring_staging[23:16] = 8'h00;
      ring_staging[87:24] = garbage;
      ring_post(11, -1, EITHER, id);
    end
    ring_drain();
    reg_expect(REG_ITERATIONS, 16'd9);

    // a second packet ending five ring cycles after the first; the
    // specification gives no spacing that is always refused
    stage = "busy bridge";
    reg_post(0, CMD_WRITE, REG_ITERATIONS, 16'd5, ACCEPT, -1, first_id);
    reg_post(0, CMD_WRITE, REG_ITERATIONS, 16'd11, EITHER, 1, second_id);
    ring_wait(second_id);
    reg_expect(REG_ITERATIONS, packet_accepted[second_id] ? 16'd11 : 16'd5);
    note($sformatf("second register write one idle cycle after the first: %s",
                   packet_accepted[second_id] ? "accepted" : "refused"));
    reg_post(0, CMD_READ, REG_IDENT, 16'hA55A, ACCEPT, -1, first_id);
    reg_post(0, CMD_READ, REG_RECORDS, 16'hA55A, EITHER, 1, second_id);
    ring_wait(second_id);
    if (packet_accepted[second_id] && packet_value[second_id] !== 16'd100) begin
      fail($sformatf("RECORDS reads %0d in a read that followed another closely", packet_value[second_id]));
    end

    // ends exactly nine ring cycles apart are both served
    stage = "bridge spacing";
    reg_post(0, CMD_WRITE, REG_ITERATIONS, 16'd6, ACCEPT, -1, first_id);
    reg_post(0, CMD_WRITE, REG_RECORDS, 16'd200, ACCEPT, 5, second_id);
    ring_wait(second_id);
    reg_expect(REG_ITERATIONS, 16'd6);
    reg_expect(REG_RECORDS, 16'd200);

    // store lanes that do not exist
    stage = "store lanes";
    for (int lane = dut_lanes; lane < dut_lanes + 4; lane++) begin
      store_post(0, lane, 0, garbage, REFUSE, -1, id);
    end
    store_post(0, 255, 0, garbage, REFUSE, -1, id);
    store_post(0, 128 + dut_lanes, 0, garbage, REFUSE, -1, id);
    ring_drain();

    // Ring reset cutting a store write, with a byte run that lasts past the
    // release. The run ends one or two cycles later than four cycles after the
    // earliest release, so for either release edge one variant leaves exactly a
    // register write behind it, which the engine must still drop.
    for (int variant = 0; variant < 2; variant++) begin
      longint rise_edge;
      longint run_start;
      int     run_length;
      real    fall_time;

      stage = $sformatf("ring reset in a packet, variant %0d", variant);
      reg_set(REG_ITERATIONS, 16'd7);
      ring_drain();
      store_post(0, 0, 0, garbage, ACCEPT, 1, id);
      ring_wait_sent(id);
      fall_time = $realtime;
      first_id  = id;
      ring_reset_assert();
      packet_absent[first_id] = 1;
      rise_edge = ring_cycle;
      while (ring_edge_time(rise_edge + 1) < fall_time + 100.0) begin
        rise_edge++;
      end
      run_start  = packet_header[first_id] + 12;
      run_length = int'(rise_edge + 7 + variant - run_start + 1);
      ring_staging = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      ring_staging[8 * (run_length - 4) +: 32] = {16'd2, REG_ITERATIONS, ring_header(CMD_WRITE, 0)};
      ring_post(run_length, 1, REFUSE, id);
      packet_absent[id] = 1;
      reg_post(0, CMD_READ, REG_ITERATIONS, 16'hA55A, ACCEPT, 1, second_id);
      #(fall_time + 100.0 - $realtime);
      ring_reset_release();
      ring_wait(second_id);
      if (ring_rise_edge != rise_edge || packet_header[id] != run_start) begin
        fail("byte run not placed as planned around the ring reset");
      end
      if (packet_value[second_id] !== 16'd7) begin
        fail($sformatf("ITERATIONS reads %0d after bytes that ran past the ring reset", packet_value[second_id]));
      end
    end

    // the small case runs on the store that all the refused writes met
    stage = "enabled refusals";
    case_configure();
    ready_mode = READY_HIGH;
    case_enable(FEED_STREAM, 0);
    store_post(0, 0, 0, garbage, REFUSE, -1, id);
    store_post(0, 1, 0, garbage, REFUSE, -1, id);
    reg_refused(REG_ITERATIONS, 16'd3);
    reg_refused(REG_RECORDS, 16'd2);
    reg_set(REG_CONTROL, 16'h0001);
    reg_read(REG_STATUS, value);
    if (value[ST_ENABLED] !== 1'b1 || value[15:6] !== 10'h0 || value[ST_TAG_ERROR] !== 1'b0) begin
      fail($sformatf("STATUS reads %04h while enabled", value));
    end
    case_wait_done();
    case_check_end(1);
    reg_expect(REG_ITERATIONS, 16'(case_iterations));
    reg_expect(REG_RECORDS, 16'(case_records));
    case_run(FEED_RANDOM, 5, READY_RANDOM, 70);

    // skipped, repeated and wrapping round tags
    stage = "round tags";
    tag_pattern = 1;
    case_run(FEED_STREAM, 0, READY_HIGH, 100);
    tag_pattern = 0;

    // status after disable keeps the counters
    engine_disable();
    status_expect(16'b1111_1111_1110_1101, {12'h0, overrun_cycles > 0, 3'b100});
    reg_expect(REG_STEPS, 16'(case_steps));
    reg_expect(REG_TAG_ERRORS, 16'(case_tag_errors));

    // the aliases take no write and no store
    stage = "alias writes";
    for (logic [7:0] address = ALIAS_STATUS; address <= ALIAS_BACKPRESSURE; address++) begin
      reg_refused(address, 16'h0000);
      reg_refused(address, 16'hFFFF);
      store_post(0, int'(address), int'(address), garbage, REFUSE, -1, id);
    end
    ring_drain();
    test_alias_disabled();
  endtask

  // Alias reads while disabled return the counts of the last run and clear
  // them. PRIMED stays set until the next enable.
  task automatic test_alias_disabled();
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] counts [0:5];

    stage = "alias reads while disabled";
    reg_read(REG_STATUS, status);
    if (status[ST_TAG_ERROR] !== 1'b1 || status[ST_ENABLED] !== 1'b0) begin
      fail($sformatf("STATUS reads %04h after a disabled run with tag errors", status));
    end
    for (int index = 1; index < 6; index++) begin
      reg_read(REG_STATUS + 8'(index), counts[index]);
    end
    if (counts[1] != 16'(case_tag_errors) || counts[2] != 16'(case_steps) || counts[4] == 0) begin
      fail("counters changed by refused alias writes and stores");
    end
    reg_expect(ALIAS_STATUS, status);
    reg_expect(REG_STATUS, status & ~16'h000C);
    for (int index = 1; index < 6; index++) begin
      reg_expect(ALIAS_STATUS + 8'(index), counts[index]);
      reg_expect(REG_STATUS + 8'(index), 16'h0000);
      reg_expect(ALIAS_STATUS + 8'(index), 16'h0000);
    end
    reg_expect(ALIAS_STATUS, status & ~16'h000C);
  endtask

  // ===========================================================================
  // limits
  // ===========================================================================
  task automatic test_limits();
    case_load("limits_full");
    case_run(FEED_STREAM, 0, READY_HIGH, 100);
    case_load("limits_small");
    case_run(FEED_STREAM, 0, READY_HIGH, 100);
    case_run(FEED_RANDOM, 20, READY_SWEEP, 0);
    case_load("iterations_one");
    case_run(FEED_STREAM, 0, READY_HIGH, 100);
    case_run(FEED_RANDOM, 20, READY_SWEEP, 0);
    test_alias_sweeps();
  endtask

  // ===========================================================================
  // reenable
  // ===========================================================================
  task automatic test_reenable();
    case_load("workload");
    case_configure();
    ready_mode = READY_HIGH;
    case_enable(FEED_STREAM, 0);
    stage = "workload part way";
    wait_beats(case_beats_per_step + case_beats_per_step / 2);
    ready_mode = READY_LOW;
    wait_cycles(20);
    if (wt_valid !== 1'b1) begin
      fail("wt_valid low with beats left in the step and wt_ready low");
    end
    engine_disable();
    if (wt_valid !== 1'b0) begin
      fail("wt_valid still high after the disable");
    end
    ready_mode = READY_HIGH;
    reg_expect(REG_STEPS, 16'd1);
    status_expect(16'b0000_0000_0010_1101, {12'h0, overrun_cycles > 0, 3'b000});

    stage = "reenable_b";
    case_load("reenable_b");
    case_configure();
    case_enable(FEED_PERIODIC, 200);
    reg_expect(REG_STEPS, 16'd0);
    status_expect(16'b1111_1111_1111_1101, 16'h0001);
    case_wait_done();
    case_check_end(1);
  endtask

  // ===========================================================================
  // random
  // ===========================================================================
  bit random_traffic_stop;

  // Register reads and harmless writes while a case runs. STEPS must lie
  // between the steps seen before the request and after its response.
  task automatic random_ring_traffic();
    int          steps_before;
    logic [15:0] value;

    while (!random_traffic_stop) begin
      case ($urandom_range(4, 0))
        0: begin
          steps_before = steps_done;
          reg_read(REG_STEPS, value);
          if (int'(value) < steps_before || int'(value) > steps_done) begin
            fail($sformatf("STEPS reads %0d between %0d and %0d completed steps", value, steps_before, steps_done));
          end
        end
        1: begin
          reg_read(REG_STATUS, value);
          if (value[ST_ENABLED] !== 1'b1 || value[15:6] !== 10'h0 ||
              (case_tag_errors == 0 && value[ST_TAG_ERROR] !== 1'b0)) begin
            fail($sformatf("STATUS reads %04h while enabled", value));
          end
        end
        2: begin
          reg_read(REG_TAG_ERRORS, value);
          if (int'(value) > case_tag_errors || int'(value) > rounds_accepted) begin
            fail($sformatf("TAG_ERRORS reads %0d after %0d rounds", value, rounds_accepted));
          end
        end
        3: reg_refused(REG_ITERATIONS, 16'($urandom_range(16, 1)));
        default: reg_set(REG_CONTROL, 16'h0001);
      endcase
      wait_cycles($urandom_range(400, 0));
    end
  endtask

  // One run of the case loaded last with random feed, readiness and ring
  // traffic. A disable at a random point restarts the whole case when asked.
  task automatic random_pass(input int pass, input bit first, input bit restart, input int tags);
    int feed;
    int gap;
    int ready;
    int percent;

    stage   = $sformatf("random pass %0d on %s", pass, case_name);
    feed    = first ? FEED_STREAM : $urandom_range(FEED_RANDOM, FEED_PERIODIC);
    gap     = $urandom_range(200, 1);
    ready   = first ? READY_HIGH : $urandom_range(READY_RANDOM, READY_SWEEP);
    percent = $urandom_range(95, 15);
    tag_pattern = tags;
    case_configure();
    ready_mode    = ready;
    ready_percent = percent;
    case_enable(feed, gap);

    if (restart) begin
      wait_cycles($urandom_range(1200, 0));
      engine_disable();
      ready_mode = ready;
      case_enable(feed, gap);
    end

    random_traffic_stop = 0;
    fork
      random_ring_traffic();
      begin
        case_wait_done();
        random_traffic_stop = 1;
      end
    join
    ready_mode = READY_HIGH;
    case_check_end(ready == READY_HIGH);
    tag_pattern = 0;
  endtask

  task automatic test_random();
    case_load("random_small");
    for (int pass = 0; pass < 7; pass++) begin
      random_pass(pass, pass == 0, pass == 2 || pass == 4, (pass == 6) ? 2 : 0);
    end

    case_load("random_wide");
    random_pass(7, 0, 1, 0);
    random_pass(8, 0, 0, 1);
  endtask

  // ===========================================================================
  // stepfull
  // ===========================================================================
  // Cycles in which the emitting pass of a step must have been held by beats
  // of the step before, summed over the holds of one run.
  longint stepfull_held;
  int     stepfull_holds;

  // wt_ready falls when 'left' beats of step 'step' remain and stays low until
  // the emitting pass of the next step has been held. Rounds stream in, so the
  // round that completes window step + 2 waits on syn_ready until the swap
  // that starts step step + 1, and its acceptance dates that swap.
  task automatic stepfull_hold(input int step, input int left, input int after);
    int          hold_beat;
    int          round;
    int          count;
    longint      hold_edge;
    longint      limit;
    longint      swap_edge;
    longint      emit_edge;
    longint      first_done;
    longint      second_start;
    longint      release_edge;
    longint      taken [0:2];
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] status;

    hold_beat = (step + 1) * case_beats_per_step - left;
    round     = 5 * (step + 2) + 9;
    stage     = $sformatf("wt_ready hold at the end of step %0d, %0d beats left", step, left);
    if (round >= case_rounds || left < 1 || left > 3 || beat_count >= hold_beat) begin
      fail($sformatf("hold after beat %0d of case %s cannot be placed", hold_beat, case_name));
    end

    // hold from the beat
    long_low_beat   = hold_beat;
    long_low_cycles = 1_000_000;
    wait_beats(hold_beat);
    wait_cycles(2);
    if (long_low_beat != -1 || beat_count != hold_beat) begin
      fail("wt_ready hold did not start at the planned beat");
    end
    hold_edge = ready_low_until - long_low_cycles + 1;
    if (after == READY_HIGH && wt_valid !== 1'b1) begin
      fail($sformatf("wt_valid low as the hold starts with %0d beats of step %0d left", left, step));
    end

    // swap of the next step inside the hold
    limit = hold_edge + 2 * (case_records + 6) + 64;
    while (rounds_accepted <= round && core_cycle < limit) begin
      @(negedge clk);
    end
    if (rounds_accepted <= round) begin
      fail($sformatf("round %0d still waits on syn_ready %0d cycles into the hold, so step %0d never started behind the held beats of step %0d",
                     round, core_cycle - hold_edge, step + 1, step));
    end
    swap_edge = round_accept_edge[round];
    if (swap_edge - round_accept_edge[round - 1] < 2) begin
      fail($sformatf("round %0d did not wait on syn_ready, so the swap that starts step %0d is not dated",
                     round, step + 1));
    end
    if (swap_edge - 4 + (case_iterations - 1) * (case_records + 6) <= hold_edge) begin
      fail($sformatf("step %0d may have begun its emitting pass before the hold", step + 1));
    end
    if (wt_valid !== 1'b1 || beat_count != hold_beat) begin
      fail($sformatf("no beat of step %0d waiting when step %0d started", step, step + 1));
    end

    // emitting pass held by the full output
    emit_edge = swap_edge + (case_iterations - 1) * (case_records + 6) + 16;
    while (core_cycle < emit_edge) begin
      @(negedge clk);
    end
    reg_read(REG_BACKPRESSURE_CYCLES, first);
    first_done = core_cycle;
    wait_cycles(200);
    second_start = core_cycle;
    reg_read(REG_BACKPRESSURE_CYCLES, second);
    if (longint'(second) - longint'(first) < second_start - first_done - 2) begin
      fail($sformatf("BACKPRESSURE_CYCLES rose by %0d over at least %0d cycles after the non-emitting passes of step %0d, so its emitting pass was not held",
                     longint'(second) - longint'(first), second_start - first_done, step + 1));
    end
    reg_expect(REG_STEPS, 16'(step));
    status = 16'h0000;
    status[ST_ENABLED]        = 1'b1;
    status[ST_PRIMED]         = 1'b1;
    status[ST_OVERRUN]        = overrun_cycles > 0;
    status[ST_STEP_BUSY]      = 1'b1;
    status[ST_WINDOW_PENDING] = 1'b1;
    status_expect(16'h003F, status);
    if (wt_valid !== 1'b1 || beat_count != hold_beat) begin
      fail($sformatf("beats of step %0d no longer waiting at the end of the hold", step));
    end

    // release
    ready_mode = after;
    @(negedge clk);
    #(0.1);
    ready_low_until = 0;
    release_edge    = core_cycle + 2;
    stepfull_held   = stepfull_held + (release_edge - emit_edge);
    stepfull_holds  = stepfull_holds + 1;
    note($sformatf("step %0d held from edge %0d, step %0d swapped by edge %0d, released at edge %0d (BACKPRESSURE_CYCLES %0d to %0d)",
                   step, hold_edge, step + 1, swap_edge, release_edge, first, second));

    // The held beats leave on consecutive edges, and with three left they
    // filled the three-entry buffer.
    if (after == READY_HIGH) begin
      count = 0;
      while (count < left && core_cycle < release_edge + 8) begin
        @(negedge clk);
        #(0.1);
        if (beat_count > hold_beat + count) begin
          taken[count] = core_cycle + 1;
          count++;
        end
      end
      for (int index = 0; index < left; index++) begin
        if (index >= count || taken[index] != release_edge + index) begin
          fail($sformatf("held beat %0d of step %0d not accepted on edge %0d after the release",
                         hold_beat + index, step, release_edge + index));
        end
      end
    end
  endtask

  task automatic stepfull_end(input bit ready_high_otherwise);
    int value;

    case_wait_done();
    ready_mode = READY_HIGH;
    case_check_end(0);
    stage = {"end of holds on ", case_name};
    read_register(REG_ITERATION_CYCLES, value);
    if (value != case_records + 6) begin
      fail($sformatf("ITERATION_CYCLES %0d with the output full through the non-emitting passes, expected RECORDS + 6 = %0d",
                     value, case_records + 6));
    end
    if (case_backpressure < stepfull_held - 8 * stepfull_holds) begin
      fail($sformatf("BACKPRESSURE_CYCLES %0d below the %0d cycles in which emitting passes were held",
                     case_backpressure, stepfull_held));
    end
    if (ready_high_otherwise && case_backpressure > ready_low_cycles + 64) begin
      fail($sformatf("BACKPRESSURE_CYCLES %0d with wt_ready low for only %0d cycles",
                     case_backpressure, ready_low_cycles));
    end
  endtask

  task automatic test_stepfull();
    case_load("workload");
    if (case_steps < 3 || !case_conflict_free || case_beats_per_step < 3 || case_iterations < 2) begin
      fail("case workload no longer suits the step-boundary holds");
    end
    case_configure();

    // three and two beats left, wt_ready high otherwise
    stage          = "stepfull, wt_ready high";
    stepfull_held  = 0;
    stepfull_holds = 0;
    ready_mode     = READY_HIGH;
    case_enable(FEED_STREAM, 0);
    stepfull_hold(0, 3, READY_HIGH);
    stepfull_hold(1, 2, READY_HIGH);
    stepfull_end(1);

    // one beat left inside a wt_ready sweep
    stage          = "stepfull, wt_ready sweep";
    stepfull_held  = 0;
    stepfull_holds = 0;
    sweep_base     = 5;
    ready_mode     = READY_SWEEP;
    case_enable(FEED_STREAM, 0);
    stepfull_hold(0, 1, READY_SWEEP);
    stepfull_end(0);
    sweep_base = 0;
  endtask

  // ===========================================================================
  // lanes5
  // ===========================================================================
  // Selected only by the five-lane top, because the sign-off bench has four lanes.
  task automatic test_lanes5();
    case_load("lanes5");
    case_run(FEED_STREAM, 0, READY_HIGH, 100);
    case_run(FEED_RANDOM, 40, READY_SWEEP, 0);
  endtask
