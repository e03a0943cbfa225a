// -----------------------------------------------------------------------------
// bpd_scatter_crossbar.v    edge slots to bank merge ports
// -----------------------------------------------------------------------------
module bpd_scatter_crossbar #(
  parameter integer SLOTS  = 16,
  parameter integer RANK_WIDTH = 4
) (
  input  wire                    clk,
  input  wire                    core_rst_n,
  input  wire                    cfg_enable,
  input  wire                    scan_en,

  input  wire                    stall,

  input  wire                    group_valid,
  input  wire [SLOTS-1:0]        slot_valid,
  input  wire [SLOTS*6-1:0]      slot_message,
  input  wire [SLOTS*8-1:0]      slot_index,
  input  wire [SLOTS*RANK_WIDTH-1:0] slot_rank,

  output reg  [15:0]             merge_valid,
  output reg  [63:0]             merge_entry,
  output reg  [95:0]             merge_message,

  output wire                    more_next
);

  reg                     c2_valid_q;
  reg  [SLOTS-1:0]        c2_slot_valid_q;
  reg  [SLOTS*6-1:0]      c2_message_q;
  reg  [SLOTS*8-1:0]      c2_index_q;
  reg  [SLOTS*RANK_WIDTH-1:0] c2_rank_q;
  reg  [SLOTS-1:0]        c2_serve_q;
  reg  [RANK_WIDTH-1:0]       s1_phase_q;
  reg                     s1_more_q;

  reg  [SLOTS-1:0]        first_serve;
  reg  [SLOTS-1:0]        later_hit;
  reg  [SLOTS-1:0]        serve_ahead;
  reg  [SLOTS-1:0]        beyond;
  reg                     match;

  wire                    conflict;
  wire                    more_after;
  wire [RANK_WIDTH-1:0]       phase_next;
  wire [RANK_WIDTH:0]         phase_ahead;
  wire                    c2_clk;


  // ---------------------------------------------------------------------------
  // S1 input registers
  // ---------------------------------------------------------------------------

  always @(*) begin : conflict_check
    integer slot;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      first_serve[slot] = slot_valid[slot] & (slot_rank[slot*RANK_WIDTH +: RANK_WIDTH] == {RANK_WIDTH{1'b0}});
      later_hit[slot]   = slot_valid[slot] & (slot_rank[slot*RANK_WIDTH +: RANK_WIDTH] != {RANK_WIDTH{1'b0}});
    end
  end

  assign conflict = |later_hit;

  // A group that has served its last slot drops out, so a backpressure
  // stall after it merges nothing twice.
  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      c2_valid_q <= 1'b0;
      c2_serve_q <= {SLOTS{1'b0}};
      s1_phase_q <= {RANK_WIDTH{1'b0}};
      s1_more_q  <= 1'b0;
    end else if (!stall) begin
      c2_valid_q <= group_valid;
      c2_serve_q <= first_serve;
      s1_phase_q <= {RANK_WIDTH{1'b0}};
      s1_more_q  <= group_valid & conflict;
    end else if (s1_more_q) begin
      c2_serve_q <= serve_ahead;
      s1_phase_q <= phase_next;
      s1_more_q  <= more_after;
    end else begin
      c2_valid_q <= 1'b0;
      c2_serve_q <= {SLOTS{1'b0}};
    end
  end

  bpd_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      ((~stall & group_valid) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always @(posedge c2_clk) begin
    c2_slot_valid_q <= slot_valid;
    c2_message_q    <= slot_message;
    c2_index_q      <= slot_index;
    c2_rank_q       <= slot_rank;
  end

  // ---------------------------------------------------------------------------
  // Serve order, one slot per bank and cycle
  // ---------------------------------------------------------------------------

  assign phase_next  = s1_phase_q + {{(RANK_WIDTH-1){1'b0}}, 1'b1};
  assign phase_ahead = {1'b0, s1_phase_q} + {{(RANK_WIDTH-1){1'b0}}, 2'd2};

  always @(*) begin : serve_order
    integer slot;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      serve_ahead[slot] = c2_valid_q & c2_slot_valid_q[slot] & (c2_rank_q[slot*RANK_WIDTH +: RANK_WIDTH] == phase_next);
      beyond[slot]      = c2_valid_q & c2_slot_valid_q[slot] & ({1'b0, c2_rank_q[slot*RANK_WIDTH +: RANK_WIDTH]} >= phase_ahead);
    end
  end

  assign more_after = |beyond;

  assign more_next = !stall ? (group_valid & conflict) : (s1_more_q & more_after);

  always @(*) begin : merge_request
    integer bank;
    integer slot;
    for (bank = 0; bank < 16; bank = bank + 1) begin
      merge_valid[bank]          = 1'b0;
      merge_entry[bank*4 +: 4]   = 4'd0;
      merge_message[bank*6 +: 6] = 6'd0;
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin
        match                      = c2_serve_q[slot] & (c2_index_q[slot*8 +: 4] == bank[3:0]);
        merge_valid[bank]          = merge_valid[bank] | match;
        merge_entry[bank*4 +: 4]   = merge_entry[bank*4 +: 4] | ({4{match}} & c2_index_q[slot*8+4 +: 4]);
        merge_message[bank*6 +: 6] = merge_message[bank*6 +: 6] | ({6{match}} & c2_message_q[slot*6 +: 6]);
      end
    end
  end

endmodule
