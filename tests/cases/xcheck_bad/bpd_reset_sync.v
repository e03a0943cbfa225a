// -----------------------------------------------------------------------------
// bpd_reset_sync.v    reset synchronizer with an unreset release flop
// -----------------------------------------------------------------------------
// Negative input of the four-state check. The first release stage has lost its
// asynchronous set and only holds its own value, so the reset is clean while
// the port is low and unknown once it is released.
module bpd_reset_sync #(
  parameter GATES = 1
) (
  input  wire             clk,
  input  wire             reset_in_n,
  input  wire             test_mode,
  output wire             reset_n,
  output wire [GATES-1:0] gate_reset_n
);

  reg first_high;
  reg in_reset;
  reg retimed;
  reg in_reset_timed;
  reg gate_in_reset [0:GATES-1];

  always @(posedge clk) begin
    first_high <= first_high;
  end

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= ~first_high;
    end
  end

  always @(posedge clk) begin
    retimed        <= in_reset;
    in_reset_timed <= retimed;
  end

  assign reset_n = test_mode ? reset_in_n : ~in_reset_timed;

  genvar gate;
  generate
    for (gate = 0; gate < GATES; gate = gate + 1) begin : g_gate
      always @(posedge clk) begin
        gate_in_reset[gate] <= retimed;
      end

      assign gate_reset_n[gate] = test_mode ? reset_in_n : ~gate_in_reset[gate];
    end
  endgenerate

endmodule
