// -----------------------------------------------------------------------------
// konini_bpd_tb.sv    self-checking testbench of the engine
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module konini_bpd_tb;

  `include "konini_bpd_tb_main.svh"

  // ===========================================================================
  // Test selection
  // ===========================================================================
  task automatic run_test();
    case (test_name)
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
      default:        fail({"unknown test ", test_name});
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
