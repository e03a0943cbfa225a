// -----------------------------------------------------------------------------
// bpd_conflict_detector.v    bank compare, serve order and gather requests
// -----------------------------------------------------------------------------
module bpd_conflict_detector #(
  parameter integer SLOTS  = 16,
  parameter integer RANK_WIDTH = 4
) (
  input  wire                     clk,
  input  wire                     core_rst_n,
  input  wire                     cfg_enable,
  input  wire                     scan_en,

  input  wire                     stall,
  input  wire                     front_stall,

  input  wire                     group_valid,
  input  wire [SLOTS-1:0]         slot_valid,
  input  wire [SLOTS*8-1:0]       slot_index,

  output wire [SLOTS*RANK_WIDTH-1:0]  f3_rank,
  output reg  [15:0]              gather_valid,
  output reg  [63:0]              gather_entry,

  output reg  [SLOTS-1:0]         g1_served_q,
  output reg  [SLOTS*4-1:0]       g1_bank_q,
  output reg                      g1_first_q,

  output wire                     more_next
);

  reg  [SLOTS*RANK_WIDTH-1:0] rank;
  reg  [SLOTS-1:0]        first_serve;
  reg  [SLOTS-1:0]        later_hit;
  reg  [RANK_WIDTH-1:0]       count;
  reg                     hit;
  reg                     earlier;

  reg                     f3_valid_q;
  reg  [SLOTS-1:0]        f3_slot_valid_q;
  reg  [SLOTS*4-1:0]      f3_bank_q;
  reg  [SLOTS*4-1:0]      f3_entry_q;
  reg  [SLOTS*RANK_WIDTH-1:0] f3_rank_q;
  reg  [SLOTS-1:0]        f3_serve_q;
  reg  [RANK_WIDTH-1:0]       g1_phase_q;
  reg                     g1_more_q;

  reg  [SLOTS-1:0]        serve_ahead;
  reg  [SLOTS-1:0]        beyond;
  reg                     match;

  wire                    conflict;
  wire                    more_after;
  wire [RANK_WIDTH-1:0]       phase_next;
  wire [RANK_WIDTH:0]         phase_ahead;
  wire                    f3_clk;
  wire                    g1_clk;

  wire [SLOTS*4-1:0]      slot_bank;
  wire [SLOTS*4-1:0]      slot_entry;

  // ---------------------------------------------------------------------------
  // F3 pairwise bank compare
  // ---------------------------------------------------------------------------

  // The rank of a slot is the number of lower valid slots on its bank, which
  // is also the G1 and S1 cycle in which its bank serves it.
  genvar i;
  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : g_split
      assign slot_bank[i*4 +: 4]  = slot_index[i*8 +: 4];
      assign slot_entry[i*4 +: 4] = slot_index[i*8+4 +: 4];
    end
  endgenerate

  always @(*) begin : rank_count
    integer slot;
    integer other;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      count   = {RANK_WIDTH{1'b0}};
      earlier = 1'b0;
      for (other = 0; other < slot; other = other + 1) begin
        hit     = slot_valid[other] & (slot_bank[other*4 +: 4] == slot_bank[slot*4 +: 4]);
        count   = count + {{(RANK_WIDTH-1){1'b0}}, hit};
        earlier = earlier | hit;
      end
      rank[slot*RANK_WIDTH +: RANK_WIDTH] = count;
      first_serve[slot]           = slot_valid[slot] & ~earlier;
      later_hit[slot]             = slot_valid[slot] & earlier;
    end
  end

  assign conflict = |later_hit;

  // ---------------------------------------------------------------------------
  // G1 input registers
  // ---------------------------------------------------------------------------

  // The serve flags of a cycle are decided one cycle ahead, which keeps the
  // rank compare out of the bank read path.
  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      f3_valid_q <= 1'b0;
      f3_serve_q <= {SLOTS{1'b0}};
      g1_phase_q <= {RANK_WIDTH{1'b0}};
      g1_more_q  <= 1'b0;
    end else if (!front_stall) begin
      f3_valid_q <= group_valid;
      f3_serve_q <= first_serve;
      g1_phase_q <= {RANK_WIDTH{1'b0}};
      g1_more_q  <= group_valid & conflict;
    end else if (!stall) begin
      f3_serve_q <= serve_ahead;
      g1_phase_q <= phase_next;
      g1_more_q  <= more_after;
    end
  end

  bpd_clock_gate u_f3_gate (
    .clk         (clk),
    .enable      ((~front_stall & group_valid) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (f3_clk)
  );

  always @(posedge f3_clk) begin
    f3_slot_valid_q <= slot_valid;
    f3_rank_q       <= rank;
    f3_bank_q       <= slot_bank;
    f3_entry_q      <= slot_entry;
  end

  assign f3_rank = f3_rank_q;

  // ---------------------------------------------------------------------------
  // G1 serve order
  // ---------------------------------------------------------------------------

  // The stall is registered, so the lookahead asks whether any slot is still
  // waiting after the cycle that follows this one.
  assign phase_next  = g1_phase_q + {{(RANK_WIDTH-1){1'b0}}, 1'b1};
  assign phase_ahead = {1'b0, g1_phase_q} + {{(RANK_WIDTH-1){1'b0}}, 2'd2};

  always @(*) begin : serve_order
    integer slot;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      serve_ahead[slot] = f3_valid_q & f3_slot_valid_q[slot] & (f3_rank_q[slot*RANK_WIDTH +: RANK_WIDTH] == phase_next);
      beyond[slot]      = f3_valid_q & f3_slot_valid_q[slot] & ({1'b0, f3_rank_q[slot*RANK_WIDTH +: RANK_WIDTH]} >= phase_ahead);
    end
  end

  assign more_after = |beyond;

  assign more_next = !front_stall ? (group_valid & conflict) : (!stall ? more_after : g1_more_q);

  // Gather request of every bank
  always @(*) begin : gather_request
    integer bank;
    integer slot;
    for (bank = 0; bank < 16; bank = bank + 1) begin
      gather_valid[bank]         = 1'b0;
      gather_entry[bank*4 +: 4]  = 4'd0;
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin
        match                     = f3_serve_q[slot] & (f3_bank_q[slot*4 +: 4] == bank[3:0]);
        gather_valid[bank]        = gather_valid[bank] | match;
        gather_entry[bank*4 +: 4] = gather_entry[bank*4 +: 4] | ({4{match}} & f3_entry_q[slot*4 +: 4]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Served slots, for the G2 crossbar
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      g1_served_q <= {SLOTS{1'b0}};
      g1_first_q  <= 1'b0;
    end else if (!stall) begin
      g1_served_q <= f3_serve_q;
      g1_first_q  <= f3_valid_q & (g1_phase_q == {RANK_WIDTH{1'b0}});
    end
  end

  bpd_clock_gate u_g1_gate (
    .clk         (clk),
    .enable      ((~stall & f3_valid_q) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (g1_clk)
  );

  always @(posedge g1_clk) begin
    g1_bank_q <= f3_bank_q;
  end

endmodule
