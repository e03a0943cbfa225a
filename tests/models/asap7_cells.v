// -----------------------------------------------------------------------------
// asap7_cells.v    behavioural models of kit cells for own simulations
// -----------------------------------------------------------------------------
// Used by the project's own Icarus and Verilator runs. The sign-off bench takes
// its cell models from the Liberty instead, so this file is not in design.json.

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open_q;

  // Latch transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule

module DFFHQNx1_ASAP7_75t_L (
  output reg  QN,
  input  wire D,
  input  wire CLK
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  output reg  QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

endmodule
