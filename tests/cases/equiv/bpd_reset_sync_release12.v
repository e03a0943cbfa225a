// -----------------------------------------------------------------------------
// bpd_reset_sync_release12.v    release 1.2 reset synchronizer, for equivalence
// -----------------------------------------------------------------------------
module release12_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_n
);

  wire first_high;
  wire in_reset;
  wire retimed_n;
  wire in_reset_timed;

  // Asynchronous assertion, synchronous release
  DFFASRHQNx1_ASAP7_75t_L u_release1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_in_n),
    .RESETN (1'b1),
    .QN     (first_high)
  );

  DFFASRHQNx1_ASAP7_75t_L u_release2 (
    .CLK    (clk),
    .D      (first_high),
    .SETN   (1'b1),
    .RESETN (reset_in_n),
    .QN     (in_reset)
  );

  // The cleared stage changes at any phase when reset asserts. Two plain flops
  // retime that edge, so every synchronous reset and port gate sees it on one clock edge.
  DFFHQNx1_ASAP7_75t_L u_assert1 (
    .CLK (clk),
    .D   (in_reset),
    .QN  (retimed_n)
  );

  DFFHQNx1_ASAP7_75t_L u_assert2 (
    .CLK (clk),
    .D   (retimed_n),
    .QN  (in_reset_timed)
  );

  // Scan test drives the reset from its pin
  assign reset_n = test_mode ? reset_in_n : ~in_reset_timed;

endmodule
