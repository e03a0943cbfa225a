// -----------------------------------------------------------------------------
// konini_bpd_tb_itercycles.svh    ITERATION_CYCLES beyond 65,535 cycles
// -----------------------------------------------------------------------------

  // ===========================================================================
  // itercycles
  // ===========================================================================
  // Each case has RECORDS = 1, ITERATIONS = 2 and one group that takes a bank
  // more than once. Its conflict stall runs into cycle 0 of the step's last
  // pass, where backpressure then holds the first read, and that wait counts
  // in the iteration before. Without the conflict the held iteration would be
  // the last of its step, which ITERATION_CYCLES leaves out.
  localparam int ITERCYCLES_HOLD = 70_000;

  task automatic itercycles_hold(input string name);
    longint      released;
    logic [15:0] value;

    case_load(name);
    case_configure();

    // wt_ready low from the enable, rounds back to back
    ready_mode = READY_LOW;
    case_enable(FEED_STREAM, 0);
    stage = {"itercycles held, ", name};
    while (core_cycle < enable_edge + ITERCYCLES_HOLD) begin
      @(negedge clk);
    end
    if (beat_count != 0) begin
      fail($sformatf("%0d beats taken with wt_ready low", beat_count));
    end

    // release, every beat taken
    stage      = {"itercycles released, ", name};
    released   = core_cycle;
    ready_mode = READY_HIGH;
    case_wait_done();
    case_check_end(0);

    // register, alias, register
    stage = {"itercycles reads, ", name};
    reg_read(REG_ITERATION_CYCLES, value);
    if (value !== 16'hFFFF) begin
      fail($sformatf("ITERATION_CYCLES reads %0d after wt_ready was low for %0d cycles from the enable, expected 65535",
                     value, released - enable_edge));
    end
    reg_read(ALIAS_ITERATION_CYCLES, value);
    if (value !== 16'hFFFF) begin
      fail($sformatf("ITERATION_CYCLES alias (17) reads %0d after register 07 read 65535, expected 65535", value));
    end
    reg_read(REG_ITERATION_CYCLES, value);
    if (value !== 16'h0000) begin
      fail($sformatf("ITERATION_CYCLES reads %0d after its alias read, expected 0", value));
    end

    reg_read(REG_BACKPRESSURE_CYCLES, value);
    if (value !== 16'hFFFF) begin
      fail($sformatf("BACKPRESSURE_CYCLES reads %0d after wt_ready was low for %0d cycles from the enable, expected 65535",
                     value, released - enable_edge));
    end
    note($sformatf("itercycles %s: wt_ready low for %0d cycles, ITERATION_CYCLES 65535, alias 65535, then 0, BACKPRESSURE_CYCLES 65535",
                   name, released - enable_edge));
  endtask

  // The cases run from one call, since Verilator copies a task body into its
  // caller at every call.
  task automatic test_itercycles();
    string names [$];

    if (dut_lanes == 5) begin
      names = '{"itercycles_lanes5"};
    end else begin
      names = '{"itercycles_twice", "itercycles_thrice"};
    end
    foreach (names[index]) begin
      itercycles_hold(names[index]);
    end
  endtask
