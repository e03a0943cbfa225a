// -----------------------------------------------------------------------------
// konini_bpd_lanes5_tb.sv    testbench top for five lanes
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module konini_bpd_lanes5_tb #(
  parameter integer LANES = 5
);

  `include "konini_bpd_tb_main.svh"

  // ===========================================================================
  // Test selection
  // ===========================================================================
  task automatic run_test();
    case (test_name)
      "lanes5": test_lanes5();
      default:  fail({"unknown test ", test_name});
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
