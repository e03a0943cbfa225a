// -----------------------------------------------------------------------------
// reset_copies.sv    port gate resets equal the synchronized reset
// -----------------------------------------------------------------------------
module reset_copies (
  input wire clk,
  input wire reset_in_n,
  input wire test_mode
);

  wire       reset_n;
  wire [1:0] gate_reset_n;

  bpd_reset_sync #(
    .GATES (2)
  ) u_sync (
    .clk          (clk),
    .reset_in_n   (reset_in_n),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .gate_reset_n (gate_reset_n)
  );

  // Edges since power-on
  reg [1:0] edges_q = 2'd0;

  always @(posedge clk) begin
    if (edges_q != 2'd3) begin
      edges_q <= edges_q + 2'd1;
    end
  end

  // Every copy equals reset_n once a clock edge has loaded the copies. Before
  // that the flops hold their power-on values, which may differ.
  always @(*) begin
`ifdef FROM_POWER_ON
    assert (gate_reset_n == {2{reset_n}});
`else
    if (edges_q != 2'd0) begin
      assert (gate_reset_n == {2{reset_n}});
    end
`endif
  end

endmodule
