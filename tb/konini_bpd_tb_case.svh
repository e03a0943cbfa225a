// -----------------------------------------------------------------------------
// konini_bpd_tb_case.svh    test cases: loading, configuration and checks
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Case files
  // ===========================================================================
  // Arrays are one bit wider than the data, and that bit is set beforehand, so
  // a short or long file shows up as a wrong line count.
  string       case_root;
  string       case_name;
  logic [31:0] case_param [0:15];
  logic [64:0] case_store [0:1279];
  logic [32:0] case_round [0:255];
  logic [63:0] case_beat  [0:4095];
  int          case_lanes;
  int          case_records;
  int          case_iterations;
  int          case_rounds;
  int          case_beats;
  int          case_steps;
  int          case_beats_per_step;
  int          case_store_size;
  int          case_conflict_free;
  int          case_stall_per_pass;
  int          case_tag_errors;
  int          case_backpressure;
  int          tag_pattern;

  // store contents as the bench has loaded them
  logic [63:0] shadow_store [0:1279];
  bit          shadow_valid [0:1279];

  // registers as the bench has set them
  int          set_iterations;
  int          set_records;

  function automatic int lines_read33(input int limit);
    for (int index = 0; index < limit; index++) begin
      if (case_round[index][32]) begin
        return index;
      end
    end
    return limit;
  endfunction

  // Stall cycles that one pass of the case needs at S1: every group whose
  // busiest bank has n slots holds the pipeline n - 1 cycles.
  function automatic int stall_per_pass();
    int total;
    int count [0:15];
    int busiest;

    total = 0;
    for (int address = 0; address < case_records; address++) begin
      for (int bank = 0; bank < 16; bank++) begin
        count[bank] = 0;
      end
      for (int lane = 0; lane < case_lanes; lane++) begin
        logic [63:0] record;

        record = case_store[case_lanes * address + lane][63:0];
        for (int slot = 0; slot <= int'(record[63:62]); slot++) begin
          count[record[6 + 8 * slot +: 4]]++;
        end
      end
      busiest = 0;
      for (int bank = 0; bank < 16; bank++) begin
        if (count[bank] > busiest) begin
          busiest = count[bank];
        end
      end
      total += busiest - 1;
    end
    return total;
  endfunction

  task automatic case_load(input string name);
    string folder;
    int    count;
    int    windows;

    case_name = name;
    stage     = {"loading case ", name};
    folder    = {case_root, "/", name, "/"};
    for (int index = 0; index < 16; index++) begin
      case_param[index] = 32'hFFFF_FFFF;
    end
    for (int index = 0; index < 1280; index++) begin
      case_store[index] = {1'b1, 64'h0};
    end
    for (int index = 0; index < 256; index++) begin
      case_round[index] = {1'b1, 32'h0};
    end
    for (int index = 0; index < 4096; index++) begin
      case_beat[index] = 64'h8000_0000_0000_0000;
    end
    $readmemh({folder, "params.hex"}, case_param);
    $readmemh({folder, "store.hex"}, case_store);
    $readmemh({folder, "rounds.hex"}, case_round);
    $readmemh({folder, "beats.hex"}, case_beat);

    case_lanes          = int'(case_param[0]);
    case_records        = int'(case_param[1]);
    case_iterations     = int'(case_param[2]);
    case_rounds         = int'(case_param[3]);
    case_beats          = int'(case_param[4]);
    case_steps          = int'(case_param[5]);
    case_beats_per_step = int'(case_param[6]);
    case_store_size     = int'(case_param[7]);
    case_conflict_free  = int'(case_param[8]);

    // parameters against the interface rules
    if (case_param[8] === 32'hFFFF_FFFF) begin
      fail({folder, "params.hex is missing or short"});
    end
    if (case_lanes != dut_lanes) begin
      fail($sformatf("case %s is for LANES = %0d, the engine has %0d", name, case_lanes, dut_lanes));
    end
    if (case_records < 1 || case_records > 256 || case_records * case_lanes > 1024 ||
        case_iterations < 1 || case_iterations > 16 || case_store_size != case_records * case_lanes) begin
      fail($sformatf("case %s: RECORDS %0d, ITERATIONS %0d, store %0d out of range",
                     name, case_records, case_iterations, case_store_size));
    end
    if (case_beats_per_step != (case_store_size + 3) / 4 || case_beats != case_steps * case_beats_per_step ||
        case_steps < 1 || case_steps > 63 || case_rounds > 255 || case_beats > 4095) begin
      fail($sformatf("case %s: %0d beats of %0d per step over %0d steps disagree with the store",
                     name, case_beats, case_beats_per_step, case_steps));
    end
    windows = (case_rounds >= 10) ? (case_rounds - 10) / 5 + 1 : 0;
    if (windows != case_steps) begin
      fail($sformatf("case %s: %0d rounds complete %0d windows, not %0d", name, case_rounds, windows, case_steps));
    end

    // line counts
    if (case_store[case_store_size - 1][64] || (case_store_size < 1280 && !case_store[case_store_size][64])) begin
      fail({folder, "store.hex does not hold RECORDS x LANES lines"});
    end
    count = lines_read33(256);
    if (count != case_rounds) begin
      fail($sformatf("%srounds.hex holds %0d lines, params say %0d", folder, count, case_rounds));
    end
    if (case_beat[case_beats - 1][63] || !case_beat[case_beats][63]) begin
      fail({folder, "beats.hex does not hold N_BEATS lines"});
    end

    // beat framing fields against the interface
    for (int index = 0; index < case_beats; index++) begin
      logic [63:0] beat;
      int          step;
      int          position;

      beat     = case_beat[index];
      step     = index / case_beats_per_step;
      position = index % case_beats_per_step;
      if (beat[49:40] !== 10'(4 * position) || beat[54:50] !== 5'(step % 32) ||
          beat[55] !== (position == case_beats_per_step - 1) || beat[63:56] !== 8'h00) begin
        fail($sformatf("%sbeats.hex line %0d: base, tag or last field wrong (%014h)", folder, index, beat[55:0]));
      end
    end

    // round tags count from zero
    for (int index = 0; index < case_rounds; index++) begin
      if (case_round[index][31:24] !== 8'(index)) begin
        fail($sformatf("%srounds.hex line %0d carries tag %0d", folder, index, case_round[index][31:24]));
      end
    end

    case_stall_per_pass = stall_per_pass();
    if (case_conflict_free != (case_stall_per_pass == 0)) begin
      fail($sformatf("case %s: conflict-free flag %0d, but one pass needs %0d stall cycles",
                     name, case_conflict_free, case_stall_per_pass));
    end
    case_tag_errors = 0;
    note($sformatf("case %s: RECORDS %0d, ITERATIONS %0d, %0d rounds, %0d steps of %0d beats, %0d stall cycles per pass",
                   name, case_records, case_iterations, case_rounds, case_steps, case_beats_per_step,
                   case_stall_per_pass));
  endtask

  // Pattern 1 starts near the wrap, then skips two tags and repeats one.
  // Pattern 2 repeats one tag throughout. The rounds themselves are unchanged,
  // so the beats are too.
  task automatic tags_disturb();
    logic [7:0] tag;
    logic [7:0] expected;

    for (int index = 0; index < case_rounds; index++) begin
      tag = 8'hFD + 8'(index);
      if (index >= 4) begin
        tag = tag + 8'd2;
      end
      if (index >= 6) begin
        tag = tag - 8'd1;
      end
      if (tag_pattern == 2) begin
        tag = 8'h5A;
      end
      feed_round[index][31:24] = tag;
      if (index > 0 && tag != expected) begin
        case_tag_errors++;
      end
      expected = tag + 8'd1;
    end
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================
  task automatic engine_disable();
    stage        = "disable";
    feed_mode    = FEED_OFF;
    wt_flush_ok  = 1;
    engine_state = ENGINE_UNKNOWN;
    reg_set(REG_CONTROL, 16'h0000);
    wait_cycles(2);
    beat_open    = 0;
    wt_flush_ok  = 0;
    wt_must_idle = 1;
    engine_state = ENGINE_DISABLED;
  endtask

  // Writes only the records that differ from what the store holds, since the
  // priming pass replaces every message anyway. One idle cycle between store
  // writes is only guaranteed at a 10 ns ring clock, so at any other period,
  // or around resets, refused writes are sent again.
  bit store_lenient;

  task automatic store_sync();
    int ids [$];
    int indices [$];
    int id;
    bit lenient;

    stage   = {"store load ", case_name};
    lenient = store_lenient || ring_period < 9.99 || ring_period > 10.01;
    for (int pass = 0; pass < 8; pass++) begin
      ids.delete();
      indices.delete();
      for (int index = 0; index < case_store_size; index++) begin
        if (!shadow_valid[index] || shadow_store[index] !== case_store[index][63:0]) begin
          store_post(0, index % case_lanes, index / case_lanes, case_store[index][63:0],
                     lenient ? EITHER : ACCEPT, (pass == 0) ? -1 : 12, id);
          packet_store_index[id] = index;
          ids.push_back(id);
          indices.push_back(index);
        end
      end
      if (ids.size() == 0) begin
        return;
      end
      ring_wait(ids[ids.size() - 1]);
      ring_drain();
      for (int entry = 0; entry < ids.size(); entry++) begin
        if (packet_state[ids[entry]] == PACKET_ANSWERED && packet_accepted[ids[entry]]) begin
          shadow_store[indices[entry]] = case_store[indices[entry]][63:0];
          shadow_valid[indices[entry]] = 1;
        end else begin
          shadow_valid[indices[entry]] = 0;
        end
      end
    end
    fail("store writes still refused after eight passes");
  endtask

  task automatic case_configure();
    stage = {"configure ", case_name};
    if (engine_state != ENGINE_DISABLED) begin
      engine_disable();
    end
    reg_set(REG_ITERATIONS, 16'(case_iterations));
    reg_set(REG_RECORDS, 16'(case_records));
    set_iterations = case_iterations;
    set_records    = case_records;
    store_sync();
  endtask

  // Arms the checker and the feeder, then enables. Feeding starts once the
  // response has shown that the enable has been carried out.
  task automatic case_enable(input int mode, input int period);
    if (engine_state != ENGINE_DISABLED) begin
      engine_disable();
    end
    stage = {"enable ", case_name};
    for (int index = 0; index < case_beats; index++) begin
      beat_expect[index] = case_beat[index];
    end
    for (int index = 0; index < case_rounds; index++) begin
      feed_round[index] = case_round[index][31:0];
    end
    case_tag_errors = 0;
    if (tag_pattern != 0) begin
      tags_disturb();
    end
    beat_total        = case_beats;
    beat_per_step     = case_beats_per_step;
    beat_count        = 0;
    steps_done        = 0;
    feed_total        = case_rounds;
    feed_next         = 0;
    feed_waiting      = 0;
    rounds_accepted   = 0;
    round_wait_cycles = 0;
    overrun_cycles    = 0;
    ready_low_cycles  = 0;
    sweep_restart(0);
    wt_must_idle      = 0;
    beat_open         = 1;
    priming_bound     = case_records + 16 + 2 * case_stall_per_pass;
    alias_clear_totals();
    reg_set(REG_CONTROL, 16'h0001);
    enable_edge  = core_cycle;
    engine_state = ENGINE_ENABLED;
    feed_period  = period;
    feed_gap_max = period;
    feed_base    = core_cycle + 2;
    feed_due     = feed_base;
    feed_mode    = mode;
    stage        = {"run ", case_name};
  endtask

  task automatic case_wait_done();
    stage = {"run ", case_name};
    wait_rounds(case_rounds);
    wait_beats(case_beats);
    wait_cycles(64);
  endtask

  // ===========================================================================
  // Status checks
  // ===========================================================================
  task automatic read_register(input logic [7:0] address, output int value);
    logic [15:0] word;

    reg_read(address, word);
    value = int'(word);
  endtask

  // Counters and STATUS at the end of a case that ran to completion.
  task automatic case_check_end(input bit ready_was_high);
    int          value;
    int          iteration_cycles;
    int          conflict_cycles;
    logic [15:0] status;
    int          passes;

    stage = {"end of ", case_name};
    register_total(REG_STEPS, value);
    if (value != case_steps) begin
      fail($sformatf("STEPS %0d at the end of %0d steps", value, case_steps));
    end
    register_total(REG_TAG_ERRORS, value);
    if (value != case_tag_errors) begin
      fail($sformatf("TAG_ERRORS %0d, expected %0d", value, case_tag_errors));
    end
    status = 16'h0000;
    status[ST_ENABLED]   = 1'b1;
    status[ST_PRIMED]    = 1'b1;
    status[ST_TAG_ERROR] = case_tag_errors > 0;
    status[ST_OVERRUN]   = overrun_cycles > 0;
    register_total(REG_STATUS, value);
    if (16'(value) !== status) begin
      fail($sformatf("STATUS %04h at the end of the case, expected %04h", value, status));
    end

    register_total(REG_ITERATION_CYCLES, value);
    iteration_cycles = value;
    if (case_iterations == 1) begin
      if (value != 0) begin
        fail($sformatf("ITERATION_CYCLES %0d with one iteration per step", value));
      end
    end else if (case_conflict_free && ready_was_high) begin
      if (value != case_records + 6) begin
        fail($sformatf("ITERATION_CYCLES %0d, expected RECORDS + 6 = %0d", value, case_records + 6));
      end
    end else if (value < case_records + 6 + (ready_was_high ? case_stall_per_pass : 0)) begin
      fail($sformatf("ITERATION_CYCLES %0d below RECORDS + 6 and the G1 stalls (%0d)",
                     value, case_records + 6 + case_stall_per_pass));
    end

    register_total(REG_CONFLICT_CYCLES, value);
    conflict_cycles = value;
    passes = 1 + case_iterations * case_steps;
    if (case_conflict_free) begin
      if (value != 0) begin
        fail($sformatf("CONFLICT_CYCLES %0d on a conflict-free order", value));
      end
    end else if (ready_was_high) begin
      if (value < passes * case_stall_per_pass || value > 2 * passes * case_stall_per_pass) begin
        fail($sformatf("CONFLICT_CYCLES %0d outside %0d to %0d (%0d passes of %0d)", value,
                       passes * case_stall_per_pass, 2 * passes * case_stall_per_pass, passes,
                       case_stall_per_pass));
      end
    end else if (value == 0) begin
      fail("CONFLICT_CYCLES is zero on an order with conflicts");
    end

    // At five lanes an address gives more posteriors than a beat holds, so the
    // output holds the last iteration for at least the surplus beats of a step.
    register_total(REG_BACKPRESSURE_CYCLES, value);
    if (ready_was_high && (value < case_steps * (case_beats_per_step - case_records) ||
                           value > 2 * case_steps * (case_beats_per_step - case_records))) begin
      fail($sformatf("BACKPRESSURE_CYCLES %0d with wt_ready high throughout, %0d surplus beats per step",
                     value, case_beats_per_step - case_records));
    end
    case_backpressure = value;
    note($sformatf("%s done: ITERATION_CYCLES %0d, CONFLICT_CYCLES %0d, BACKPRESSURE_CYCLES %0d, %0d cycles of syn_valid waiting",
                   case_name, iteration_cycles, conflict_cycles, value, overrun_cycles));
  endtask

  // Runs the case loaded last from enable to its last beat.
  task automatic case_run(input int mode, input int period, input int ready, input int percent);
    case_configure();
    ready_mode    = ready;
    ready_percent = percent;
    case_enable(mode, period);
    case_wait_polled();
    ready_mode = READY_HIGH;
    case_check_end(ready == READY_HIGH);
  endtask
