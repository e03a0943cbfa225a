// -----------------------------------------------------------------------------
// konini_bpd_tb_core.svh    core ports: resets, rounds and weight beats
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Modes
  // ===========================================================================
  localparam int FEED_OFF      = 0;
  localparam int FEED_PERIODIC = 1;
  localparam int FEED_STREAM   = 2;
  localparam int FEED_RANDOM   = 3;

  localparam int READY_HIGH    = 0;
  localparam int READY_LOW     = 1;
  localparam int READY_SWEEP   = 2;
  localparam int READY_RANDOM  = 3;

  localparam int ENGINE_UNKNOWN  = 0;
  localparam int ENGINE_DISABLED = 1;
  localparam int ENGINE_ENABLED  = 2;

  // Cycles allowed between the end of a step and the swap that starts the next
  localparam int SWAP_GRACE = 32;

  // ===========================================================================
  // State
  // ===========================================================================
  longint      core_cycle;
  longint      ring_cycle;

  // reset windows, counted in rising edges of each clock
  bit          core_fall_valid;
  bit          core_port_low;
  longint      core_fall_edge;
  longint      core_rise_edge;
  bit          core_armed;
  bit          ring_fall_valid;
  bit          ring_port_low;
  longint      ring_fall_edge;
  longint      ring_rise_edge;
  bit          ring_armed;

  // round feeder
  int          feed_mode;
  int          feed_total;
  int          feed_next;
  int          feed_period;
  int          feed_gap_max;
  longint      feed_base;
  longint      feed_due;
  bit          feed_waiting;
  logic [31:0] feed_round [0:255];
  longint      round_accept_edge [0:255];
  int          rounds_accepted;
  int          round_wait_cycles;
  int          overrun_cycles;
  longint      syn_accept_edge;
  bit          probe_pending;
  bit          probe_waiting;
  longint      probe_accept_edge;
  logic [31:0] probe_round;

  // engine as the bench knows it
  int          engine_state;
  longint      enable_edge;
  int          priming_bound;

  // weight beats
  bit          beat_open;
  int          beat_total;
  int          beat_count;
  int          beat_per_step;
  logic [63:0] beat_expect [0:4095];
  longint      last_beat_edge [0:63];
  int          steps_done;
  bit          wt_flush_ok;
  bit          wt_must_idle;
  bit          wt_previous_valid;
  bit          wt_previous_taken;
  logic [55:0] wt_previous_data;

  // matcher readiness
  int          ready_mode;
  int          ready_percent;
  longint      ready_low_from;
  longint      ready_low_until;
  int          long_low_beat;
  int          long_low_cycles;
  int          sweep_index;
  int          sweep_base;
  int          sweep_left;
  bit          sweep_low;
  int          ready_low_cycles;

  // sticky events and single-cycle syn_valid
  longint      tag_error_edges [$];
  longint      overrun_edges [$];
  longint      poke_edge;

  // ===========================================================================
  // Edge counters
  // ===========================================================================
  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
  end

  // ===========================================================================
  // Reset windows
  // ===========================================================================
  // A reset takes effect on the second or third edge after the port falls and
  // is released on the fourth or fifth edge after it rises, so outputs are
  // checked low from the third edge up to the third edge after the rise.
  function automatic bit core_in_reset(input longint edge_now);
    return core_fall_valid && edge_now >= core_fall_edge + 3 &&
           (core_port_low || edge_now <= core_rise_edge + 3);
  endfunction

  function automatic bit core_reset_near(input longint edge_now);
    return core_fall_valid && edge_now >= core_fall_edge + 1 &&
           (core_port_low || edge_now <= core_rise_edge + 8);
  endfunction

  function automatic bit ring_in_reset(input longint edge_now);
    return ring_fall_valid && edge_now >= ring_fall_edge + 3 &&
           (ring_port_low || edge_now <= ring_rise_edge + 3);
  endfunction

  task automatic core_reset_assert();
    rst_n           = 1'b0;
    core_fall_edge  = core_cycle;
    core_fall_valid = 1;
    core_port_low   = 1;
    engine_state    = ENGINE_UNKNOWN;
    wt_flush_ok     = 1;
    feed_mode       = FEED_OFF;
  endtask

  task automatic core_reset_release();
    rst_n          = 1'b1;
    core_rise_edge = core_cycle;
    core_port_low  = 0;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n      = 1'b0;
    ring_fall_edge  = ring_cycle;
    ring_fall_valid = 1;
    ring_port_low   = 1;
    ring_mark_cut();
  endtask

  task automatic ring_reset_release();
    ring_rst_n     = 1'b1;
    ring_rise_edge = ring_cycle;
    ring_port_low  = 0;
  endtask

  // After a core reset the engine is disabled, the case is abandoned and
  // syn_ready must come back.
  task automatic core_reset_settle();
    while (core_cycle < core_rise_edge + 8) begin
      @(negedge clk);
    end
    beat_open    = 0;
    wt_flush_ok  = 0;
    wt_must_idle = 1;
    engine_state = ENGINE_DISABLED;
    feed_mode    = FEED_OFF;
    feed_waiting = 0;
  endtask

  // Waits until a packet may start in the first ring cycle after the release.
  task automatic ring_reset_settle();
    while (ring_cycle < ring_rise_edge + 5) begin
      @(posedge ring_clk);
    end
  endtask

  // ===========================================================================
  // Matcher readiness
  // ===========================================================================
  // The sweep holds each pair of a high time and a low time, both of one to
  // three cycles, for four rounds before moving to the next pair, and starts at
  // another pair in every step. Short highs keep the skid buffer near its stall
  // threshold, so the lows meet the registered stall at every phase of the
  // beat stream.
  function automatic bit ready_decide(input longint edge_now);
    bit decision;

    if (edge_now >= ready_low_from && edge_now < ready_low_until) begin
      return 1'b0;
    end
    case (ready_mode)
      READY_HIGH:   decision = 1'b1;
      READY_LOW:    decision = 1'b0;
      READY_RANDOM: decision = ($urandom_range(99, 0) < ready_percent);
      default: begin
        if (sweep_left == 0) begin
          if (sweep_low) begin
            sweep_index = (sweep_index + 1) % 36;
            sweep_low   = 0;
            sweep_left  = (sweep_index / 4) % 3 + 1;
          end else begin
            sweep_low  = 1;
            sweep_left = sweep_index / 12 + 1;
          end
        end
        sweep_left = sweep_left - 1;
        decision   = !sweep_low;
      end
    endcase
    return decision;
  endfunction

  task automatic sweep_restart(input int step);
    sweep_index = (step * 13 + sweep_base) % 36;
    sweep_low   = 1;
    sweep_left  = 0;
  endtask

  // ===========================================================================
  // Syndrome rule
  // ===========================================================================
  // Latest edge at which step 'step' may still be waiting for its swap. Beyond
  // it the window of that step is no longer pending and syn_ready must be high.
  function automatic longint step_start_bound(input int step);
    longint bound;
    longint complete;

    complete = round_accept_edge[5 * step + 9];
    if (step == 0) begin
      bound = enable_edge + priming_bound;
    end else if (steps_done >= step) begin
      bound = last_beat_edge[step - 1];
    end else begin
      return 64'h7fff_ffff_ffff_ffff;
    end
    if (complete > bound) begin
      bound = complete;
    end
    return bound + SWAP_GRACE;
  endfunction

  task automatic syn_rule(input longint edge_now, input logic ready_seen);
    int next_round;
    int window;

    if (core_reset_near(edge_now)) begin
      return;
    end
    if (engine_state == ENGINE_DISABLED && ready_seen !== 1'b1) begin
      fail("syn_ready low while the engine is disabled");
    end
    if (engine_state != ENGINE_ENABLED || ready_seen === 1'b1) begin
      return;
    end
    next_round = rounds_accepted + 1;
    if (next_round < 15 || next_round % 5 != 0) begin
      fail($sformatf("syn_ready low before round %0d, which completes no window", next_round - 1));
    end
    window = (next_round - 10) / 5;
    if (edge_now > step_start_bound(window - 1)) begin
      fail($sformatf("syn_ready low before round %0d although window %0d is no longer pending",
                     next_round - 1, window - 1));
    end
  endtask

  // ===========================================================================
  // Beat checker
  // ===========================================================================
  task automatic beat_take(input logic [55:0] data, input longint edge_now);
    int step;
    int index;

    if (!beat_open) begin
      fail($sformatf("weight beat %014h accepted with none expected", data));
      return;
    end
    if (beat_count >= beat_total) begin
      fail($sformatf("weight beat %014h beyond the %0d expected", data, beat_total));
      return;
    end
    step  = beat_count / beat_per_step;
    index = beat_count % beat_per_step;
    if (data !== beat_expect[beat_count][55:0]) begin
      fail($sformatf("weight beat %0d (step %0d, beat %0d): expected %014h, seen %014h",
                     beat_count, step, index, beat_expect[beat_count][55:0], data));
      return;
    end
    if (index == 0) begin
      first_beat_edge[step] = edge_now;
    end
    if (data[55]) begin
      last_beat_edge[step] = edge_now;
      steps_done           = step + 1;
      if (ready_mode == READY_SWEEP) begin
        sweep_restart(step + 1);
      end
    end
    beat_count = beat_count + 1;
    if (long_low_beat >= 0 && beat_count == long_low_beat) begin
      ready_low_until = edge_now + long_low_cycles;
      long_low_beat   = -1;
    end
  endtask

  // ===========================================================================
  // Core tick
  // ===========================================================================
  // Every core input is driven at the falling edge and every output sampled
  // there, so a transfer at the next rising edge is known in this tick and no
  // ordering between bench and design processes matters.
  task automatic core_tick();
    longint      edge_now;
    logic        ready_seen;
    logic        valid_seen;
    logic [55:0] data_seen;
    bit          ready_drive;
    bit          beat_taken;
    bit          round_taken;
    bit          probe_taken;

    // a clock that starts high in a randomized start falls at time zero
    if ($realtime == 0.0) begin
      return;
    end
    edge_now   = core_cycle;
    ready_seen = syn_ready;
    valid_seen = wt_valid;
    data_seen  = wt_data;

    // ports held in reset
    if (!core_armed && core_fall_valid && edge_now >= core_fall_edge + 3) begin
      core_armed = 1;
    end
    if (core_in_reset(edge_now)) begin
      if (ready_seen !== 1'b0) begin
        fail("syn_ready high while the core is in reset");
      end
      if (valid_seen !== 1'b0) begin
        fail("wt_valid high while the core is in reset");
      end
    end
    if (core_fall_valid && !core_port_low && edge_now == core_rise_edge + 8 && ready_seen !== 1'b1) begin
      fail("syn_ready still low eight cycles after the core reset was released");
    end

    // weight port
    ready_drive = ready_decide(edge_now);
    wt_ready    = ready_drive;
    if (!core_armed) begin
      syn_valid = 1'b0;
      syn_data  = $urandom;
      return;
    end
    if (!ready_drive) begin
      ready_low_cycles = ready_low_cycles + 1;
    end
    if (wt_previous_valid && !wt_previous_taken && !wt_flush_ok && !core_reset_near(edge_now)) begin
      if (valid_seen !== 1'b1) begin
        fail("wt_valid fell without a transfer");
      end else if (data_seen !== wt_previous_data) begin
        fail($sformatf("wt_data changed from %014h to %014h while waiting for wt_ready",
                       wt_previous_data, data_seen));
      end
    end
    if (wt_must_idle && valid_seen !== 1'b0 && !core_reset_near(edge_now)) begin
      fail("wt_valid high while the engine is disabled");
    end
    beat_taken = valid_seen && ready_drive;
    if (beat_taken) begin
      beat_take(data_seen, edge_now + 1);
    end
    wt_previous_valid = valid_seen;
    wt_previous_taken = beat_taken;
    wt_previous_data  = data_seen;

    // syndrome port
    if (!feed_waiting && !probe_waiting) begin
      if (probe_pending) begin
        probe_waiting = 1;
        probe_pending = 0;
      end else if (feed_mode != FEED_OFF && feed_next < feed_total && edge_now >= feed_due) begin
        feed_waiting = 1;
      end
    end
    syn_valid = feed_waiting || probe_waiting;
    if (feed_waiting) begin
      syn_data = feed_round[feed_next];
    end else if (probe_waiting) begin
      syn_data = probe_round;
    end else begin
      syn_data = $urandom;
    end
    syn_rule(edge_now, ready_seen);

    // A poke raises syn_valid for one cycle against a low syn_ready, which
    // sets OVERRUN at a known edge and takes no round.
    if (edge_now == poke_edge && !feed_waiting && !probe_waiting) begin
      if (ready_seen !== 1'b0) begin
        fail("syn_ready not low at the single-cycle syn_valid");
      end
      syn_valid = 1'b1;
      syn_data  = feed_round[feed_next];
      overrun_cycles = overrun_cycles + 1;
      overrun_edges.push_back(edge_now + 1);
    end
    if (feed_waiting && ready_seen !== 1'b1) begin
      round_wait_cycles = round_wait_cycles + 1;
      if (engine_state == ENGINE_ENABLED) begin
        overrun_cycles = overrun_cycles + 1;
        overrun_edges.push_back(edge_now + 1);
      end
    end
    round_taken = feed_waiting && ready_seen === 1'b1;
    probe_taken = probe_waiting && ready_seen === 1'b1;
    if (round_taken || probe_taken) begin
      syn_accept_edge = edge_now + 1;
    end
    if (round_taken && engine_state == ENGINE_ENABLED && feed_next > 0 &&
        feed_round[feed_next][31:24] != feed_round[feed_next - 1][31:24] + 8'd1) begin
      tag_error_edges.push_back(edge_now + 1);
    end
    if (round_taken) begin
      round_accept_edge[feed_next] = edge_now + 1;
      feed_next       = feed_next + 1;
      rounds_accepted = rounds_accepted + 1;
      feed_waiting    = 0;
      case (feed_mode)
        FEED_PERIODIC: feed_due = feed_base + longint'(feed_next) * feed_period;
        FEED_RANDOM:   feed_due = edge_now + 1 + $urandom_range(feed_gap_max, 0);
        default:       feed_due = edge_now + 1;
      endcase
    end
    if (probe_taken) begin
      probe_accept_edge = edge_now + 1;
      probe_waiting     = 0;
    end
  endtask

  always @(negedge clk) begin
    core_tick();
  end

  // ===========================================================================
  // Waits
  // ===========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_beats(input int count);
    while (beat_count < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_rounds(input int count);
    while (rounds_accepted < count) begin
      @(negedge clk);
    end
  endtask

  // Presents one round on syn_data outside any case and returns its edge.
  task automatic probe_round_send(output longint accepted);
    probe_round       = $urandom;
    probe_accept_edge = -1;
    probe_pending     = 1;
    while (probe_pending || probe_waiting) begin
      @(negedge clk);
    end
    accepted = probe_accept_edge;
  endtask
