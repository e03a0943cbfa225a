// -----------------------------------------------------------------------------
// g1_first_reload.sv    first-serve flag after a clear reaches no valid data
// -----------------------------------------------------------------------------
module g1_first_reload (
  input wire        clk,
  input wire        core_rst_n,
  input wire        cfg_enable,
  input wire        stall_next,
  input wire        hold_next,
  input wire        init_pass,
  input wire        f2_valid,
  input wire [63:0] f2_record,
  input wire [11:0] other_valid,
  input wire [95:0] other_index,
  input wire [43:0] gather_data,
  input wire        free_first
);

  localparam integer RANK_WIDTH = 4;

  // Stall registers, cleared like the sequencer's and free otherwise
  reg stall_q;
  reg front_stall_q;

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      stall_q       <= 1'b0;
      front_stall_q <= 1'b0;
    end else begin
      stall_q       <= stall_next;
      front_stall_q <= stall_next | hold_next;
    end
  end

  // Marks the cycle that follows a clock edge with reset or disable
  reg cleared_q;

  always @(posedge clk) begin
    cleared_q <= !core_rst_n || !cfg_enable;
  end

  // Conflict detector with lane 0 in slots 0 to 3
  wire [3:0]               slot_valid;
  wire [31:0]              slot_index;
  wire [16*RANK_WIDTH-1:0] f3_rank;
  wire [15:0]              g1_served;
  wire                     g1_first;
  wire [15:0]              gather_valid;
  wire [63:0]              gather_entry;
  wire [63:0]              g1_bank;
  wire                     more_next;

  bpd_conflict_detector #(
    .SLOTS      (16),
    .RANK_WIDTH (RANK_WIDTH)
  ) u_conflict (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .cfg_enable   (cfg_enable),
    .scan_en      (1'b0),
    .stall        (stall_q),
    .front_stall  (front_stall_q),
    .group_valid  (f2_valid),
    .slot_valid   ({other_valid, slot_valid}),
    .slot_index   ({other_index, slot_index}),
    .f3_rank      (f3_rank),
    .gather_valid (gather_valid),
    .gather_entry (gather_entry),
    .g1_served_q  (g1_served),
    .g1_bank_q    (g1_bank),
    .g1_first_q   (g1_first),
    .more_next    (more_next)
  );

  // Lane as built, and a copy whose flag is free after a clear
  wire                    first_free;
  wire [3:0]              valid_b;
  wire [31:0]             index_b;
  wire                    c1_valid_a;
  wire                    c2_write_a;
  wire [63:0]             c2_word_a;
  wire [9:0]              posterior_a;
  wire [3:0]              merge_valid_a;
  wire [23:0]             merge_message_a;
  wire [31:0]             merge_index_a;
  wire [4*RANK_WIDTH-1:0] merge_rank_a;
  wire                    c1_valid_b;
  wire                    c2_write_b;
  wire [63:0]             c2_word_b;
  wire [9:0]              posterior_b;
  wire [3:0]              merge_valid_b;
  wire [23:0]             merge_message_b;
  wire [31:0]             merge_index_b;
  wire [4*RANK_WIDTH-1:0] merge_rank_b;

  assign first_free = cleared_q ? free_first : g1_first;

  bpd_lane #(
    .RANK_WIDTH (RANK_WIDTH)
  ) u_lane_a (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_enable    (cfg_enable),
    .scan_en       (1'b0),
    .stall         (stall_q),
    .front_stall   (front_stall_q),
    .init_pass     (init_pass),
    .f2_valid      (f2_valid),
    .f2_record     (f2_record),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .f3_rank       (f3_rank[0 +: 4*RANK_WIDTH]),
    .g1_served     (g1_served[3:0]),
    .g1_first      (g1_first),
    .gather_data   (gather_data),
    .c1_valid      (c1_valid_a),
    .c2_write      (c2_write_a),
    .c2_word       (c2_word_a),
    .posterior     (posterior_a),
    .merge_valid   (merge_valid_a),
    .merge_message (merge_message_a),
    .merge_index   (merge_index_a),
    .merge_rank    (merge_rank_a)
  );

  bpd_lane #(
    .RANK_WIDTH (RANK_WIDTH)
  ) u_lane_b (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_enable    (cfg_enable),
    .scan_en       (1'b0),
    .stall         (stall_q),
    .front_stall   (front_stall_q),
    .init_pass     (init_pass),
    .f2_valid      (f2_valid),
    .f2_record     (f2_record),
    .slot_valid    (valid_b),
    .slot_index    (index_b),
    .f3_rank       (f3_rank[0 +: 4*RANK_WIDTH]),
    .g1_served     (g1_served[3:0]),
`ifdef ANY_CYCLE
    .g1_first      (free_first),
`else
    .g1_first      (first_free),
`endif
    .gather_data   (gather_data),
    .c1_valid      (c1_valid_b),
    .c2_write      (c2_write_b),
    .c2_word       (c2_word_b),
    .posterior     (posterior_b),
    .merge_valid   (merge_valid_b),
    .merge_message (merge_message_b),
    .merge_index   (merge_index_b),
    .merge_rank    (merge_rank_b)
  );

  // Inputs come from registers on clk
  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable({core_rst_n, cfg_enable, stall_next, hold_next, init_pass, f2_valid, f2_record,
                       other_valid, other_index, gather_data, free_first}));
    end
  end

  // Controls agree in every cycle, and the data wherever the lane marks it
  // valid. During a reset the clock gates are open, so data registers take
  // values that no valid bit qualifies.
  always @(*) begin
    assert ({valid_b, index_b} == {slot_valid, slot_index});
    assert ({c1_valid_b, c2_write_b, merge_valid_b} == {c1_valid_a, c2_write_a, merge_valid_a});
    assert ({merge_index_b, merge_rank_b} == {merge_index_a, merge_rank_a});
    if (c1_valid_a) begin
      assert ({c2_word_b, posterior_b, merge_message_b} == {c2_word_a, posterior_a, merge_message_a});
    end
  end

endmodule
