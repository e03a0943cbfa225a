// -----------------------------------------------------------------------------
// bpd_syndrome_intake.v    syndrome rounds, window and pending copy
// -----------------------------------------------------------------------------
module bpd_syndrome_intake (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         cfg_enable,
  input  wire         scan_en,

  input  wire         syn_valid,
  input  wire [31:0]  syn_data,
  output reg          syn_ready_q,

  input  wire         window_take,
  output wire [239:0] window,
  output wire         window_pending,

  output reg          ev_tag_error_q,
  output reg          ev_overrun_q
);

  reg  [215:0] rounds_q;
  reg  [239:0] pending_q;
  reg          pending_valid_q;
  reg  [3:0]   rounds_left_q;
  reg  [7:0]   expected_tag_q;
  reg          tag_seen_q;

  wire         accept;
  wire         complete;
  wire         pending_d;
  wire [3:0]   rounds_left_d;
  wire         rounds_clk;
  wire         pending_clk;

  // ---------------------------------------------------------------------------
  // Round count
  // ---------------------------------------------------------------------------

  // Window 0 completes with the tenth round and every later one five rounds on
  assign accept        = syn_valid & syn_ready_q & cfg_enable;
  assign complete      = accept & (rounds_left_q == 4'd1);
  assign pending_d     = complete | (pending_valid_q & ~window_take);
  assign rounds_left_d = complete ? 4'd5 : (accept ? rounds_left_q - 4'd1 : rounds_left_q);

  // Ready drops only while a second window would complete behind a pending one
  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      pending_valid_q <= 1'b0;
      rounds_left_q   <= 4'd10;
      syn_ready_q     <= 1'b1;
    end else begin
      pending_valid_q <= pending_d;
      rounds_left_q   <= rounds_left_d;
      syn_ready_q     <= ~(pending_d & (rounds_left_d == 4'd1));
    end
  end

  // ---------------------------------------------------------------------------
  // Last nine rounds and the pending window
  // ---------------------------------------------------------------------------

  bpd_clock_gate u_rounds_gate (
    .clk         (clk),
    .enable      (accept | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rounds_clk)
  );

  always @(posedge rounds_clk) begin
    rounds_q <= {syn_data[23:0], rounds_q[215:24]};
  end

  bpd_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (complete | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // Round 0 of the window, the oldest, sits in the low bits
  always @(posedge pending_clk) begin
    pending_q <= {syn_data[23:0], rounds_q};
  end

  assign window         = pending_q;
  assign window_pending = pending_valid_q;

  // ---------------------------------------------------------------------------
  // Round tag check and events
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      tag_seen_q     <= 1'b0;
      ev_tag_error_q <= 1'b0;
      ev_overrun_q   <= 1'b0;
    end else begin
      ev_tag_error_q <= accept & tag_seen_q & (syn_data[31:24] != expected_tag_q);
      ev_overrun_q   <= syn_valid & ~syn_ready_q;
      if (accept) begin
        tag_seen_q <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      expected_tag_q <= syn_data[31:24] + 8'd1;
    end
  end

endmodule
