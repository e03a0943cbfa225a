// -----------------------------------------------------------------------------
// bpd_sync.v    two-flop level synchronizer
// -----------------------------------------------------------------------------
module bpd_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  wire stage1_n;

  // Non-scan flops, kept out of the chains. Two inverting stages restore the polarity.
  DFFHQNx1_ASAP7_75t_L u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  DFFHQNx1_ASAP7_75t_L u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (q)
  );

endmodule
