// -----------------------------------------------------------------------------
// konini_bpd_lanes5_tb.sv    testbench top for five lanes
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module konini_bpd_lanes5_tb #(
  parameter integer LANES = 5
);

  `include "konini_bpd_tb_main.svh"
  `include "konini_bpd_tb_records.svh"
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
  task automatic run_test();
    case (test_name)
      "lanes5":        test_lanes5();
      "records_reset": begin
        budget_restart(250_000.0);
        test_records_reset();
      end
      "itercycles":    begin
        budget_restart(100_000.0);
        test_itercycles();
      end
      default:         fail({"unknown test ", test_name});
    endcase
  endtask

  // ===========================================================================
  // Design
  // ===========================================================================
  konini_bpd #(
    .LANES (LANES)
  ) dut (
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
