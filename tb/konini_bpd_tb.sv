// -----------------------------------------------------------------------------
// konini_bpd_tb.sv    self-checking testbench of the engine
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module konini_bpd_tb;

  `include "konini_bpd_tb_main.svh"
  `include "konini_bpd_tb_busy.svh"
  `include "konini_bpd_tb_itercycles.svh"

  // ===========================================================================
  // Watchdog of unlisted tests
  // ===========================================================================
  // run_budget_ns gives a test that it does not list 10 us, which is too short
  // for the tests below, so their watchdog is replaced. The main sequence calls
  // this, and its only child process at that point is the watchdog it forked.
  // The new watchdog reads only module variables. A task argument held by the
  // forked process would become a Verilator dynamic scope, which changes how
  // the whole bench module is emitted and makes its C++ build much longer.
  task automatic budget_restart(input real budget_ns);
    disable fork;
    watchdog_ns = budget_ns;
    fork
      begin
        #(watchdog_ns - $realtime);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none
  endtask

  // ===========================================================================
  // Test selection
  // ===========================================================================
  function automatic real test_budget(input string name);
    case (name)
      "stepbusy":   return 100_000.0;
      "itercycles": return 200_000.0;
      default:      return run_budget_ns(name);
    endcase
  endfunction

  // A run may name several tests with commas between them (+test=a,b). They
  // run in order, under the sum of their budgets, which keeps the number of
  // bench runs within sign-off's twelve.
  task automatic run_test();
    string names [$];
    int    start;
    real   budget;

    start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end
    budget = 0.0;
    foreach (names[index]) begin
      budget += test_budget(names[index]);
    end
    if (budget != run_budget_ns(test_name)) begin
      budget_restart(budget);
    end
    foreach (names[index]) begin
      run_one(names[index]);
    end
  endtask

  task automatic run_one(input string name);
    case (name)
      "workload":     test_workload();
      "conflicts":    test_conflicts();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "bridge":       test_bridge();
      "ring":         test_ring();
      "limits":       test_limits();
      "reenable":     test_reenable();
      "random":       test_random();
      "stepfull":     test_stepfull();
      "stepbusy":     test_stepbusy();
      "itercycles":   test_itercycles();
      default:        fail({"unknown test ", name});
    endcase
  endtask

  // ===========================================================================
  // Design
  // ===========================================================================
  konini_bpd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .syn_valid      (syn_valid),
    .syn_ready      (syn_ready),
    .syn_data       (syn_data),
    .wt_valid       (wt_valid),
    .wt_ready       (wt_ready),
    .wt_data        (wt_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
