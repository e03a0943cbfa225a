// -----------------------------------------------------------------------------
// konini_bpd_tb_busy.svh    STEP_BUSY while the matcher takes no beat
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Case in place
  // ===========================================================================
  // Every hyperedge has degree one and a detector of its own from 240 up,
  // whose syndrome bit is always 0. Its check then always returns the cleared
  // second minimum less the offset, 30, so the posterior is P + 30 in every
  // iteration and step, and the expected beats need no model run.
  task automatic busy_case_build(input int records, input int iterations, input int windows);
    int          edges;
    logic [5:0]  prior;
    logic [5:0]  message;
    logic [63:0] word;
    int          hyperedge;

    edges               = dut_lanes * records;
    case_name           = $sformatf("stepbusy RECORDS %0d ITERATIONS %0d", records, iterations);
    case_lanes          = dut_lanes;
    case_records        = records;
    case_iterations     = iterations;
    case_rounds         = 5 * windows + 5;
    case_steps          = windows;
    case_store_size     = edges;
    case_beats_per_step = (edges + 3) / 4;
    case_beats          = windows * case_beats_per_step;
    case_tag_errors     = 0;
    if (edges > 16) begin
      fail($sformatf("%0d hyperedges do not fit on the 16 unused detectors", edges));
    end

    // store
    for (int index = 0; index < edges; index++) begin
      prior             = 6'(5 + 3 * index);
      message           = (prior > 6'd31) ? 6'd31 : prior;
      case_store[index] = {1'b0, 2'd0, 18'd0, message, 24'd0, 8'(240 + index), prior};
    end

    // rounds
    for (int index = 0; index < case_rounds; index++) begin
      case_round[index] = {1'b0, 8'(index), 24'($urandom)};
    end

    // beats
    for (int step = 0; step < windows; step++) begin
      for (int beat = 0; beat < case_beats_per_step; beat++) begin
        word = 64'h0;
        for (int field = 0; field < 4; field++) begin
          hyperedge = 4 * beat + field;
          if (hyperedge < edges) begin
            word[10 * field +: 10] = 10'(5 + 3 * hyperedge + 30);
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
    if (!case_conflict_free) begin
      fail($sformatf("case %s has bank conflicts", case_name));
    end
  endtask

  // ===========================================================================
  // stepbusy
  // ===========================================================================
  // Rounds stream in from the enable while wt_ready stays low. Once 'needed'
  // rounds are in and no round has been taken for 100 cycles, every step that
  // started still holds its last beat, so STEP_BUSY must be set. WINDOW_PENDING
  // is judged only when a round is left waiting, since syn_ready drops only
  // while a window is pending.
  task automatic busy_hold(input int records, input int iterations, input int windows, input int needed);
    int          quiet;
    int          taken;
    bit          waiting;
    logic [15:0] expected;
    logic [15:0] mask;
    logic [15:0] value;
    string       point;

    busy_case_build(records, iterations, windows);
    case_configure();
    point = $sformatf("RECORDS %0d, ITERATIONS %0d, %0d rounds", records, iterations, case_rounds);

    // rounds back to back, nothing taken
    ready_mode = READY_LOW;
    case_enable(FEED_STREAM, 0);
    stage = {"stepbusy held, ", point};
    quiet = 0;
    taken = rounds_accepted;
    while (quiet < 100) begin
      @(negedge clk);
      if (rounds_accepted != taken) begin
        taken = rounds_accepted;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    waiting = feed_waiting;
    if (rounds_accepted < needed) begin
      fail($sformatf("only %0d rounds taken with wt_ready low, the case needs %0d to hold its steps",
                     rounds_accepted, needed));
    end

    // With two or more iterations step 0 outlasts the five rounds that
    // complete window 1, so the round after them must wait on syn_ready.
    if (iterations > 1 && overrun_cycles == 0) begin
      fail("no round waited on syn_ready although step 0 outlasts five rounds");
    end

    // status at rest
    expected = 16'h0000;
    expected[ST_ENABLED]        = 1'b1;
    expected[ST_PRIMED]         = 1'b1;
    expected[ST_OVERRUN]        = overrun_cycles > 0;
    expected[ST_STEP_BUSY]      = 1'b1;
    expected[ST_WINDOW_PENDING] = waiting;
    mask = 16'hFFFF;
    mask[ST_WINDOW_PENDING] = waiting;
    reg_read(REG_STATUS, value);
    if (value[ST_STEP_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS reads %04h with STEP_BUSY clear, %0d rounds taken and no beat accepted since the enable (expected %04h under mask %04h)",
                     value, rounds_accepted, expected, mask));
    end
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS reads %04h with %0d rounds taken and wt_ready low, expected %04h under mask %04h",
                     value, rounds_accepted, expected, mask));
    end
    reg_expect(REG_STEPS, 16'h0000);
    note($sformatf("stepbusy %s: STATUS %04h with wt_ready low, %0d rounds taken, %0d cycles of syn_valid waiting",
                   point, value, rounds_accepted, overrun_cycles));

    // release, every beat taken
    stage      = {"stepbusy released, ", point};
    ready_mode = READY_HIGH;
    case_wait_done();
    reg_read(REG_STATUS, value);
    if (value[ST_STEP_BUSY] !== 1'b0) begin
      fail($sformatf("STATUS reads %04h with STEP_BUSY set after the last beat of all %0d steps was accepted",
                     value, case_steps));
    end
    case_check_end(0);
  endtask

  // RECORDS, ITERATIONS, windows fed and rounds that must be taken. The
  // points run from one call, since Verilator copies a task body into its
  // caller at every call and the bench's main process is already one large
  // coroutine.
  localparam int BUSY_POINTS = 5;
  localparam int BUSY_PLAN [0:BUSY_POINTS-1][0:3] = '{
    '{1, 2, 4, 25},
    '{1, 2, 6, 30},
    '{1, 2, 3, 20},
    '{2, 2, 4, 20},
    '{1, 1, 4, 25}
  };

  task automatic test_stepbusy();
    for (int point = 0; point < BUSY_POINTS; point++) begin
      busy_hold(BUSY_PLAN[point][0], BUSY_PLAN[point][1], BUSY_PLAN[point][2], BUSY_PLAN[point][3]);
    end
  endtask
