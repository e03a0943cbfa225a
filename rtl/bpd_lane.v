// -----------------------------------------------------------------------------
// bpd_lane.v    hyperedge lane datapath
// -----------------------------------------------------------------------------
module bpd_lane #(
  parameter integer RANK_WIDTH = 4
) (
  input  wire                 clk,
  input  wire                 core_rst_n,
  input  wire                 cfg_enable,
  input  wire                 scan_en,

  input  wire                 stall,
  input  wire                 front_stall,
  input  wire                 init_pass,

  // F3 record decode
  input  wire                 f2_valid,
  input  wire [63:0]          f2_record,
  output wire [3:0]           slot_valid,
  output wire [31:0]          slot_index,
  input  wire [4*RANK_WIDTH-1:0]  f3_rank,

  // G2 gathered check state
  input  wire [3:0]           g1_served,
  input  wire                 g1_first,
  input  wire [43:0]          gather_data,

  // C2 results
  output wire                 c1_valid,
  output wire                 c2_write,
  output wire [63:0]          c2_word,
  output wire [9:0]           posterior,
  output wire [3:0]           merge_valid,
  output wire [23:0]          merge_message,
  output wire [31:0]          merge_index,
  output wire [4*RANK_WIDTH-1:0]  merge_rank
);

  reg                 f3_valid_q;
  reg  [63:0]         f3_record_q;
  reg                 g1_final_q;
  reg  [63:0]         g1_record_q;
  reg  [4*RANK_WIDTH-1:0] g1_rank_q;
  reg                 g2_valid_q;
  reg  [39:0]         g2_record_q;
  reg  [4*RANK_WIDTH-1:0] g2_rank_q;
  reg                 c1_valid_q;
  reg  [9:0]          c1_posterior_q;
  reg  [23:0]         c1_c2v_q;
  reg  [39:0]         c1_record_q;
  reg  [4*RANK_WIDTH-1:0] c1_rank_q;

  wire [3:0]          g2_c2v_sign;
  wire [19:0]         g2_c2v_magnitude;
  wire [9:0]          c1_sum;
  wire [23:0]         c1_c2v;
  wire [23:0]         c2_message;
  wire [3:0]          c2_slot_valid;
  wire [4:0]          initial_magnitude;

  wire                f3_clk;
  wire                g1_clk;
  wire                g2_clk;
  wire                c1_clk;

  // ---------------------------------------------------------------------------
  // F3 record decode
  // ---------------------------------------------------------------------------

  assign slot_valid[0] = f2_valid;
  assign slot_valid[1] = f2_valid & (f2_record[63:62] >= 2'd1);
  assign slot_valid[2] = f2_valid & (f2_record[63:62] >= 2'd2);
  assign slot_valid[3] = f2_valid & (f2_record[63:62] == 2'd3);
  assign slot_index    = f2_record[37:6];

  // ---------------------------------------------------------------------------
  // G1 stage record
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      f3_valid_q <= 1'b0;
    end else if (!front_stall) begin
      f3_valid_q <= f2_valid;
    end
  end

  bpd_clock_gate u_f3_gate (
    .clk         (clk),
    .enable      ((~front_stall & f2_valid) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (f3_clk)
  );

  always @(posedge f3_clk) begin
    f3_record_q <= f2_record;
  end

  // ---------------------------------------------------------------------------
  // G2 stage record, loaded in every serve cycle of the group in G1
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      g1_final_q <= 1'b0;
    end else if (!stall) begin
      g1_final_q <= f3_valid_q & ~front_stall;
    end
  end

  bpd_clock_gate u_g1_gate (
    .clk         (clk),
    .enable      ((~stall & f3_valid_q) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (g1_clk)
  );

  always @(posedge g1_clk) begin
    g1_record_q <= f3_record_q;
    g1_rank_q   <= f3_rank;
  end

  // ---------------------------------------------------------------------------
  // G2 minimum select, one gather hold register per slot
  // ---------------------------------------------------------------------------

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_slot
      reg        g2_c2v_sign_q;
      reg  [4:0] g2_c2v_magnitude_q;
      wire [5:0] message;
      wire       sign_parity;
      wire [4:0] min1;
      wire [4:0] min2;
      wire [4:0] min1_less;
      wire [4:0] min2_less;
      wire       equal;
      wire       slot_clk;

      assign message     = g1_record_q[38+6*j +: 6];
      assign sign_parity = gather_data[11*j+10];
      assign min1        = gather_data[11*j+5 +: 5];
      assign min2        = gather_data[11*j +: 5];

      // Offset applied to both candidates ahead of the compare result
      assign min1_less = (min1 == 5'd0) ? 5'd0 : min1 - 5'd1;
      assign min2_less = (min2 == 5'd0) ? 5'd0 : min2 - 5'd1;
      assign equal     = (message[4:0] == min1);

      bpd_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((~stall & (g1_served[j] | g1_first)) | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        g2_c2v_sign_q      <= sign_parity ^ message[5];
        g2_c2v_magnitude_q <= equal ? min2_less : min1_less;
      end

      assign g2_c2v_sign[j]              = g2_c2v_sign_q;
      assign g2_c2v_magnitude[5*j +: 5] = g2_c2v_magnitude_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      g2_valid_q <= 1'b0;
    end else if (!stall) begin
      g2_valid_q <= g1_final_q;
    end
  end

  bpd_clock_gate u_g2_gate (
    .clk         (clk),
    .enable      ((~stall & g1_final_q) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (g2_clk)
  );

  // Degree, detector indices and prior
  always @(posedge g2_clk) begin
    g2_record_q <= {g1_record_q[63:62], g1_record_q[37:0]};
    g2_rank_q   <= g1_rank_q;
  end

  // ---------------------------------------------------------------------------
  // C1 signs and posterior sum
  // ---------------------------------------------------------------------------

  // Each negative term is its one's complement plus a carry-in of one
  assign c1_sum = {4'd0, g2_record_q[5:0]}
                + ({10{g2_c2v_sign[0]}} ^ {5'd0, g2_c2v_magnitude[4:0]})
                + ({10{g2_c2v_sign[1]}} ^ {5'd0, g2_c2v_magnitude[9:5]})
                + ({10{g2_c2v_sign[2]}} ^ {5'd0, g2_c2v_magnitude[14:10]})
                + ({10{g2_c2v_sign[3]}} ^ {5'd0, g2_c2v_magnitude[19:15]})
                + {9'd0, g2_c2v_sign[0]}
                + {9'd0, g2_c2v_sign[1]}
                + {9'd0, g2_c2v_sign[2]}
                + {9'd0, g2_c2v_sign[3]};

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_signed
      assign c1_c2v[6*j +: 6] = g2_c2v_sign[j] ? 6'd0 - {1'b0, g2_c2v_magnitude[5*j +: 5]} : {1'b0, g2_c2v_magnitude[5*j +: 5]};
    end
  endgenerate

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      c1_valid_q <= 1'b0;
    end else if (!stall) begin
      c1_valid_q <= g2_valid_q;
    end
  end

  bpd_clock_gate u_c1_gate (
    .clk         (clk),
    .enable      ((~stall & g2_valid_q) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always @(posedge c1_clk) begin
    c1_posterior_q <= c1_sum;
    c1_c2v_q       <= c1_c2v;
    c1_record_q    <= g2_record_q;
    c1_rank_q      <= g2_rank_q;
  end

  // ---------------------------------------------------------------------------
  // C2 new messages and write-back record
  // ---------------------------------------------------------------------------

  assign c2_slot_valid[0] = 1'b1;
  assign c2_slot_valid[1] = (c1_record_q[39:38] >= 2'd1);
  assign c2_slot_valid[2] = (c1_record_q[39:38] >= 2'd2);
  assign c2_slot_valid[3] = (c1_record_q[39:38] == 2'd3);

  assign initial_magnitude = c1_record_q[5] ? 5'd31 : c1_record_q[4:0];

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_message
      wire [9:0] c2v;
      wire [9:0] difference;
      wire [8:0] negated;
      wire [4:0] positive_magnitude;
      wire [4:0] negative_magnitude;
      wire [5:0] new_message;
      wire [5:0] message;

      // Both signs of the difference are formed at once, so the saturation
      // select waits for one adder only.
      assign c2v        = {{4{c1_c2v_q[6*j+5]}}, c1_c2v_q[6*j +: 6]};
      assign difference = c1_posterior_q - c2v;
      assign negated    = c2v[8:0] - c1_posterior_q[8:0];

      assign positive_magnitude = (difference[8:5] != 4'd0) ? 5'd31 : difference[4:0];
      assign negative_magnitude = (negated[8:5] != 4'd0) ? 5'd31 : negated[4:0];
      assign new_message        = difference[9] ? {1'b1, negative_magnitude} : {1'b0, positive_magnitude};

      assign message = !c2_slot_valid[j] ? 6'd0 : (init_pass ? {1'b0, initial_magnitude} : new_message);

      assign c2_message[6*j +: 6] = message;
    end
  endgenerate

  assign c2_write = c1_valid_q & ~stall;
  assign c2_word  = {c1_record_q[39:38], c2_message, c1_record_q[37:0]};

  assign c1_valid      = c1_valid_q;
  assign posterior     = c1_posterior_q;
  assign merge_valid   = c2_slot_valid & {4{c1_valid_q}};
  assign merge_message = c2_message;
  assign merge_index   = c1_record_q[37:6];
  assign merge_rank    = c1_rank_q;

endmodule
