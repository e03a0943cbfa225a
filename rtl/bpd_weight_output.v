// -----------------------------------------------------------------------------
// bpd_weight_output.v    beat packing and east skid buffer
// -----------------------------------------------------------------------------
module bpd_weight_output #(
  parameter integer LANES = 4
) (
  input  wire             clk,
  input  wire             core_rst_n,
  input  wire             cfg_enable,
  input  wire             scan_en,

  input  wire             stall,
  input  wire             emit,
  input  wire             group_valid,
  input  wire [LANES*10-1:0] posteriors,
  input  wire [8:0]       records,

  input  wire             wt_ready,
  output reg              wt_valid_q,
  output wire [55:0]      wt_data,

  output wire             backpressure_next,
  output reg              ev_step_done_q
);

  // Five lanes give up to two beats per address
  localparam integer MAX_PUSH = (LANES > 4) ? 2 : 1;
  localparam integer DEPTH    = (LANES > 4) ? 4 : 3;

  reg  [7:0]  group_count_q;
  reg  [2:0]  occupancy_q;
  reg  [7:0]  beat_q;
  reg  [4:0]  tag_q;

  wire        push;
  wire        last_group;
  wire [1:0]  beat_count;
  wire [40:0] beat0;
  wire [40:0] beat1;
  wire        pop;
  wire [2:0]  filled;
  wire [2:0]  filled_after;
  wire [40:0] head;
  wire [DEPTH*41-1:0] entries;

  // ---------------------------------------------------------------------------
  // Posteriors of the last pass
  // ---------------------------------------------------------------------------

  assign push       = group_valid & ~stall & emit;
  assign last_group = ({1'b0, group_count_q} == records - 9'd1);

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      group_count_q <= 8'd0;
    end else if (push) begin
      group_count_q <= last_group ? 8'd0 : group_count_q + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat packing
  // ---------------------------------------------------------------------------

  generate
    if (LANES == 4) begin : g_direct
      assign beat_count = {1'b0, push};
      assign beat0      = {last_group, posteriors};
      assign beat1      = 41'd0;
    end else begin : g_gearbox
      // Up to three posteriors wait for the next address. They sit in the
      // upper fields of the register, next to the incoming ones.
      reg  [1:0]            left_count_q;
      reg  [29:0]           left_q;
      wire [LANES*10+29:0]  joined;
      wire [LANES*10+29:0]  stream;
      wire [3:0]            total;
      wire [1:0]            full_beats;
      wire [1:0]            beats;
      wire [1:0]            remainder;
      wire [29:0]           rest;
      wire [1:0]            empty;
      wire [1:0]            free;
      wire [29:0]           left_d;

      assign joined     = {posteriors, left_q};
      assign empty      = 2'd3 - left_count_q;
      assign stream     = joined >> (10 * empty);
      assign total      = {2'b00, left_count_q} + LANES[3:0];
      assign full_beats = total[3:2];
      assign beats      = last_group ? full_beats + {1'b0, (total[1:0] != 2'd0)} : full_beats;
      assign remainder  = last_group ? 2'd0 : total[1:0];
      // A remainder is left only when a single beat went out
      assign rest       = stream[69:40];
      assign free       = 2'd3 - remainder;
      assign left_d     = rest << (10 * free);

      assign beat_count = push ? beats : 2'd0;
      assign beat0      = {last_group & (beats == 2'd1), stream[39:0]};
      assign beat1      = {last_group, stream[79:40]};

      always @(posedge clk) begin
        if (!core_rst_n || !cfg_enable) begin
          left_count_q <= 2'd0;
        end else if (push) begin
          left_count_q <= remainder;
        end
      end

      always @(posedge clk) begin
        if (push) begin
          left_q <= left_d;
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  // Entry 0 drives the port. The registered stall lands one cycle after
  // the request, so the request leaves room for one more push.
  assign backpressure_next = emit & ({1'b0, occupancy_q} + {2'b00, beat_count} + MAX_PUSH[3:0] > DEPTH[3:0]);

  // wt_ready arrives late, so every decision is made for both outcomes and
  // the transfer only selects between them.
  assign pop            = wt_valid_q & wt_ready;
  assign filled         = occupancy_q + {1'b0, beat_count};
  assign filled_after   = filled - 3'd1;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      reg  [40:0] entry_q;
      wire [40:0] above;
      wire [40:0] shifted;
      wire [40:0] written;
      wire        write0;
      wire        write1;
      wire        shift_write0;
      wire        shift_write1;
      wire        entry_clk;

      if (i + 1 < DEPTH) begin : g_above
        assign above = entries[(i+1)*41 +: 41];
      end else begin : g_top
        assign above = 41'd0;
      end

      // Beats go in at the occupancy, one place lower when the head leaves
      assign write0       = (beat_count != 2'd0) & (occupancy_q == i);
      assign write1       = (beat_count == 2'd2) & (occupancy_q + 3'd1 == i);
      assign shift_write0 = (beat_count != 2'd0) & (occupancy_q == i + 1);
      assign shift_write1 = (beat_count == 2'd2) & (occupancy_q == i);

      assign written = write0 ? beat0 : beat1;
      assign shifted = shift_write0 ? beat0 : (shift_write1 ? beat1 : above);

      bpd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (pop | write0 | write1 | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= pop ? shifted : written;
      end

      assign entries[i*41 +: 41] = entry_q;
    end
  endgenerate

  assign head = entries[40:0];

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      occupancy_q    <= 3'd0;
      wt_valid_q     <= 1'b0;
      beat_q         <= 8'd0;
      tag_q          <= 5'd0;
      ev_step_done_q <= 1'b0;
    end else begin
      occupancy_q    <= pop ? filled_after : filled;
      wt_valid_q     <= pop ? (filled_after != 3'd0) : (filled != 3'd0);
      ev_step_done_q <= pop & head[40];
      if (pop) begin
        beat_q <= head[40] ? 8'd0 : beat_q + 8'd1;
        tag_q  <= head[40] ? tag_q + 5'd1 : tag_q;
      end
    end
  end

  assign wt_data = {head[40], tag_q, beat_q, 2'b00, head[39:0]};

endmodule
