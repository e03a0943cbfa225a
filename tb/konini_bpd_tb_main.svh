// -----------------------------------------------------------------------------
// konini_bpd_tb_main.svh    testbench body shared by both bench tops
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic        clk;
  logic        rst_n;
  logic        syn_valid;
  logic        syn_ready;
  logic [31:0] syn_data;
  logic        wt_valid;
  logic        wt_ready;
  logic [55:0] wt_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  // ===========================================================================
  // Run control
  // ===========================================================================
  string  test_name;
  string  stage;
  bit     failed;
  real    clk_half;
  real    ring_half;
  real    ring_period;
  real    ring_offset;
  real    watchdog_ns;
  int     seed;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, stage %s, %0.3f ns)", reason, test_name, stage, $realtime);
    end
    $finish;
  endtask

  task automatic note(input string text);
    if (!failed) begin
      $display("note: %s (%0.3f ns)", text, $realtime);
    end
  endtask

  `include "konini_bpd_tb_core.svh"
  `include "konini_bpd_tb_ring.svh"
  `include "konini_bpd_tb_case.svh"
  `include "konini_bpd_tb_tests.svh"
  `include "konini_bpd_tb_alias.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // The ring clock starts with an odd offset so that no ring edge meets a
  // core edge, and reset edges placed by the tests never meet either.
  initial begin
    real period_ns;
    real ring_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_ns)) begin
      ring_ns = 10.0;
    end
    clk_half    = period_ns / 2.0;
    ring_period = ring_ns;
    ring_half   = ring_ns / 2.0;
    ring_offset = 0.37;
    clk         = 1'b0;
    ring_clk    = 1'b0;

    fork
      forever begin
        #(clk_half);
        clk = ~clk;
      end
      begin
        #(ring_offset);
        forever begin
          #(ring_half);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  initial begin
    failed = 0;
    stage  = "power-on reset";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    void'($urandom(seed));

    bench_init();
    watchdog_ns = run_budget_ns(test_name);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    power_on_reset();
    read_ident();

    run_test();

    stage = "end of run";
    ring_drain();
    repeat (50) @(negedge clk);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end
