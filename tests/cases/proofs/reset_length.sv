// -----------------------------------------------------------------------------
// reset_length.sv    synchronized reset lasts two clock edges
// -----------------------------------------------------------------------------
module reset_length (
  input wire clk,
  input wire reset_in_n,
  input wire test_mode
);

  wire reset_n;

  bpd_reset_sync u_sync (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .test_mode  (test_mode),
    .reset_n    (reset_n)
  );

  // Power-on reset over the first four edges
  reg [2:0] edges_q = 3'd0;
  reg [2:0] seen_q;

  always @(posedge clk) begin
    if (edges_q != 3'd7) begin
      edges_q <= edges_q + 3'd1;
    end
    seen_q <= {seen_q[1:0], reset_n};
  end

  always @(*) begin
    if (edges_q < 3'd4) begin
      assume (!reset_in_n);
    end
  end

  // Functional mode, or scan test with the synchronizer bypassed
  always @(*) begin
`ifdef BYPASS
    assume (test_mode);
`else
    assume (!test_mode);
`endif
  end

  // No edge sees the reset alone between two edges that do not
  always @(*) begin
    if (edges_q == 3'd7) begin
      assert (seen_q != 3'b101);
    end
  end

endmodule
