// -----------------------------------------------------------------------------
// konini_bpd_tb_records.svh    RECORDS reset value and the step it gives
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Case in place
  // ===========================================================================
  int records_largest;
  bit records_watch;

  function automatic int records_prior(input int detector);
    return 1 + (7 * detector) % 63;
  endfunction

  // Hyperedge h has degree one on detector h mod 255, and every edge of a
  // detector has that detector's prior. The messages then never change, and
  // each check returns min(P, 31) - 1 (at least 0) with the sign of its
  // syndrome bit, or 30 for a detector with a single edge, so the posteriors
  // follow from the rounds without a model run. Addresses from RECORDS up get
  // fillers on detector 255, which no hyperedge of the case uses, so an engine
  // that reads past RECORDS changes no posterior and is caught by the framing.
  task automatic records_case_build();
    int          edges;
    int          users [0:255];
    int          detector;
    int          prior;
    int          check;
    int          hyperedge;
    bit          syndrome;
    logic [63:0] word;

    edges               = dut_lanes * records_largest;
    case_name           = "records_reset";
    case_lanes          = dut_lanes;
    case_records        = records_largest;
    case_iterations     = 16;
    case_rounds         = 15;
    case_steps          = 2;
    case_store_size     = edges;
    case_beats_per_step = (edges + 3) / 4;
    case_beats          = case_steps * case_beats_per_step;
    case_tag_errors     = 0;

    // store
    foreach (users[index]) begin
      users[index] = 0;
    end
    for (int index = 0; index < edges; index++) begin
      detector          = index % 255;
      prior             = records_prior(detector);
      users[detector]   = users[detector] + 1;
      case_store[index] = {1'b0, 2'd0, 18'd0, 6'((prior > 31) ? 31 : prior), 24'd0, 8'(detector), 6'(prior)};
    end
    for (int index = edges; index < 256 * dut_lanes; index++) begin
      case_store[index] = {1'b0, 2'd0, 18'd0, 6'd0, 24'd0, 8'd255, 6'd0};
    end

    // rounds
    for (int index = 0; index < case_rounds; index++) begin
      case_round[index] = {1'b0, 8'(index), 24'($urandom)};
    end

    // beats
    for (int step = 0; step < case_steps; step++) begin
      for (int beat = 0; beat < case_beats_per_step; beat++) begin
        word = 64'h0;
        for (int field = 0; field < 4; field++) begin
          hyperedge = 4 * beat + field;
          if (hyperedge < edges) begin
            detector = hyperedge % 255;
            prior    = records_prior(detector);
            check    = (users[detector] == 1) ? 30 : (((prior > 31) ? 31 : prior) - 1);
            if (check < 0) begin
              check = 0;
            end
            syndrome = (detector < 240) ? case_round[5 * step + detector / 24][detector % 24] : 1'b0;
            word[10 * field +: 10] = 10'(syndrome ? prior - check : prior + check);
          end
        end
        word[49:40] = 10'(4 * beat);
        word[54:50] = 5'(step % 32);
        word[55]    = (beat == case_beats_per_step - 1);
        case_beat[step * case_beats_per_step + beat] = word;
      end
    end

    case_stall_per_pass = stall_per_pass();
    case_conflict_free  = (case_stall_per_pass == 0);
  endtask

  // ===========================================================================
  // Beat framing
  // ===========================================================================
  // The beat on the port just after a rising edge is beat number beat_count,
  // and it stays there at least until the next falling edge, where the bench
  // takes it. Judging it here reports a framing fault ahead of the data
  // compare of that beat. With every beat in order at base 4b and the last
  // flag on beat RECORDS x LANES / 4 - 1 alone, each base index occurs exactly
  // once per step.
  task automatic records_frame_check();
    int          step;
    int          position;
    logic [55:0] data;

    data     = wt_data;
    step     = beat_count / case_beats_per_step;
    position = beat_count % case_beats_per_step;
    if (beat_count >= case_beats) begin
      fail($sformatf("beat with base index %0d offered after the %0d beats of %0d steps",
                     data[49:40], case_beats, case_steps));
    end
    if (data[49:40] !== 10'(4 * position)) begin
      fail($sformatf("beat %0d of step %0d carries base index %0d, expected %0d",
                     position, step, data[49:40], 4 * position));
    end
    if (!data[55] && position == case_beats_per_step - 1) begin
      fail($sformatf("beat %0d of step %0d (base index %0d) has no last flag, so the step runs past %0d beats",
                     position, step, data[49:40], case_beats_per_step));
    end
    if (data[55] && position != case_beats_per_step - 1) begin
      fail($sformatf("last flag on beat %0d of step %0d, expected on beat %0d alone",
                     position, step, case_beats_per_step - 1));
    end
    if (data[54:50] !== 5'(step % 32)) begin
      fail($sformatf("beat %0d of step %0d carries window tag %0d", position, step, data[54:50]));
    end
  endtask

  always @(posedge clk) begin
    #(0.05);
    if (records_watch && wt_valid === 1'b1) begin
      records_frame_check();
    end
  end

  // ===========================================================================
  // records_reset
  // ===========================================================================
  task automatic test_records_reset();
    logic [15:0] value;
    int          stored;

    records_largest = (1024 / dut_lanes < 256) ? 1024 / dut_lanes : 256;

    // reset value and range
    stage = "RECORDS after reset";
    reg_read(REG_RECORDS, value);
    if (value !== 16'(records_largest)) begin
      fail($sformatf("RECORDS reads %0d after reset, expected %0d, the largest value with RECORDS x %0d lanes at most 1,024",
                     value, records_largest, dut_lanes));
    end
    reg_refused(REG_RECORDS, 16'(records_largest + 1));
    reg_expect(REG_RECORDS, 16'(records_largest));
    reg_set(REG_RECORDS, 16'(records_largest));
    reg_expect(REG_RECORDS, 16'(records_largest));

    // A core reset alone then restores the reset value, so that the step
    // below runs on RECORDS as the reset left it. The first ring packet waits
    // until the ring node has seen the release.
    stage = "core reset before the step";
    ring_drain();
    @(negedge clk);
    core_reset_assert();
    #(100.25);
    core_reset_release();
    core_reset_settle();
    ring_wait_edge(ring_cycle + 10);
    reg_expect(REG_RECORDS, 16'(records_largest));

    // store, including the fillers above RECORDS
    records_case_build();
    stored          = case_store_size;
    case_store_size = 256 * dut_lanes;
    store_sync();
    case_store_size = stored;

    // one run on the reset value, ENABLE the only write
    stage         = "records_reset run";
    ready_mode    = READY_HIGH;
    records_watch = 1;
    case_enable(FEED_STREAM, 0);
    case_wait_done();
    records_watch = 0;
    if (steps_done != case_steps || beat_count != case_beats) begin
      fail($sformatf("%0d steps and %0d beats, expected %0d steps of %0d beats",
                     steps_done, beat_count, case_steps, case_beats_per_step));
    end
    case_check_end(1);
    note($sformatf("records_reset done: RECORDS %0d from reset, %0d steps of %0d beats, base indices 0 to %0d",
                   records_largest, case_steps, case_beats_per_step, 4 * (case_beats_per_step - 1)));
  endtask
