// -----------------------------------------------------------------------------
// xcheck_tb.v    four-state check of the outputs after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  reg         clk;
  reg         rst_n;
  reg         syn_valid;
  reg  [31:0] syn_data;
  reg         wt_ready;
  reg         ring_clk;
  reg         ring_rst_n;
  reg         ring_in_valid;
  reg  [7:0]  ring_in_data;
  reg         scan_en;
  reg         test_mode;
  reg  [16:0] scan_in;
  wire        syn_ready;
  wire        wt_valid;
  wire [55:0] wt_data;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [16:0] scan_out;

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

  // ===========================================================================
  // Clocks and known inputs
  // ===========================================================================
  initial begin
    clk           = 1'b0;
    ring_clk      = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    syn_valid     = 1'b0;
    syn_data      = 32'h0;
    wt_ready      = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 17'h0;
  end

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================
  // Each domain is checked from the fourth rising edge of its clock, by which
  // time its reset has taken effect.
  integer core_edges;
  integer ring_edges;
  integer errors;
  integer beats;
  integer responses;

  initial begin
    core_edges = 0;
    ring_edges = 0;
    errors     = 0;
    beats      = 0;
    responses  = 0;
  end

  always @(posedge clk) core_edges = core_edges + 1;
  always @(posedge ring_clk) ring_edges = ring_edges + 1;

  task report;
    input [8*48-1:0] what;
    begin
      $display("XCHECK FAIL %0s unknown at %0.3f ns", what, $realtime);
      errors = errors + 1;
      if (errors >= 10) begin
        $finish;
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_edges >= 4) begin
      if (^syn_ready === 1'bx) report("syn_ready");
      if (^wt_valid === 1'bx) report("wt_valid");
      if (wt_valid === 1'b1 && ^wt_data === 1'bx) report("wt_data while wt_valid");
      if (wt_valid === 1'b1 && wt_ready === 1'b1) beats = beats + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 4) begin
      if (^ring_out_valid === 1'bx) report("ring_out_valid");
      if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) report("ring_out_data while ring_out_valid");
      if (ring_out_valid === 1'b1) responses = responses + 1;
    end
  end

  // ===========================================================================
  // Ring packets
  // ===========================================================================
  reg [7:0] packet [0:10];

  task send_packet;
    input integer length;
    integer index;
    begin
      for (index = 0; index < length; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = packet[index];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h00;
      repeat (24) @(negedge ring_clk);
    end
  endtask

  task register_packet;
    input [1:0]  command;
    input [7:0]  address;
    input [15:0] value;
    begin
      packet[0] = {3'b000, command, 3'b000};
      packet[1] = address;
      packet[2] = value[7:0];
      packet[3] = value[15:8];
      send_packet(4);
    end
  endtask

  // degree 1, detector 'lane', prior 20, initial message +20
  task store_packet;
    input [7:0] lane;
    reg   [63:0] record;
    integer index;
    begin
      record        = 64'h0;
      record[5:0]   = 6'd20;
      record[13:6]  = lane;
      record[43:38] = 6'd20;
      packet[0] = 8'h10;
      packet[1] = lane;
      packet[2] = 8'h00;
      for (index = 0; index < 8; index = index + 1) begin
        packet[3 + index] = record[8 * index +: 8];
      end
      send_packet(11);
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  integer address;
  integer round;

  initial begin
    #20000.0;
    $display("XCHECK FAIL watchdog, %0d beats and %0d ring bytes seen", beats, responses);
    $finish;
  end

  initial begin
    #100.3;
    rst_n = 1'b1;
    #3.1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    // every register, a small configuration and two steps
    for (address = 0; address < 16; address = address + 1) begin
      register_packet(2'd1, address[7:0], 16'h0000);
    end
    register_packet(2'd0, 8'h02, 16'd1);
    register_packet(2'd0, 8'h01, 16'd2);
    store_packet(8'd0);
    store_packet(8'd1);
    store_packet(8'd2);
    store_packet(8'd3);
    register_packet(2'd0, 8'h00, 16'd1);
    for (round = 0; round < 15; round = round + 1) begin
      @(negedge clk);
      syn_valid = 1'b1;
      syn_data  = {round[7:0], 24'h5A3C96 ^ (round * 24'h01F1E3)};
      while (syn_ready !== 1'b1) @(negedge clk);
    end
    @(negedge clk);
    syn_valid = 1'b0;
    repeat (400) @(negedge clk);
    register_packet(2'd1, 8'h03, 16'h0000);
    register_packet(2'd1, 8'h05, 16'h0000);

    // both resets again, then idle
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (200) @(negedge clk);

    if (beats < 2 || responses < 4 * 24) begin
      $display("XCHECK FAIL only %0d beats and %0d ring bytes seen", beats, responses);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("XCHECK PASS %0d beats, %0d ring bytes, %0d core cycles", beats, responses, core_edges);
    end
    $finish;
  end

endmodule
